#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import evm_study  # noqa: E402
from scfr_model import channel, partition  # noqa: E402

WORKERS = 4
GRAY = {-3: 0b00, -1: 0b01, 1: 0b11, 3: 0b10}


def block_figures(output, symbols):
    """Squared error per payload symbol, wrong decisions and Gray bit errors after the
    block's best quarter turn (the turn that evm_study.block_errors takes)."""
    wanted = numpy.asarray(symbols, dtype=complex)[evm_study.PAYLOAD - evm_study.LAG]
    best = None
    for turn in range(4):
        rotated = output[evm_study.PAYLOAD] * 1j ** turn
        error = numpy.abs(rotated - wanted) ** 2
        if best is None or error.sum() < best[0].sum():
            best = (error, rotated)
    error, rotated = best
    bits = 0
    wrong = 0
    for value, target in zip(rotated, wanted):
        real = int(min(max(2 * math.floor(value.real / 2) + 1, -3), 3))
        imag = int(min(max(2 * math.floor(value.imag / 2) + 1, -3), 3))
        real_bits = GRAY[real] ^ GRAY[int(target.real)]
        imag_bits = GRAY[imag] ^ GRAY[int(target.imag)]
        wrong += bool(real_bits or imag_bits)
        bits += bin(real_bits).count("1") + bin(imag_bits).count("1")
    return error, wrong, bits


def chunk(arguments):
    seed, count, unit, snr = arguments
    rng = random.Random(seed)
    scale = math.sqrt(unit)
    sigma = 0.0 if snr is None else math.sqrt(10 * unit / 10 ** (snr / 10) / 2)
    block_set = partition.default_block_set(evm_study.FIR_TAPS)
    sums = numpy.zeros(len(evm_study.PAYLOAD))
    drift = numpy.zeros(partition.BLOCK_SYMBOLS)
    block_evm = []
    block_wrong = []
    bits = 0
    for _ in range(count):
        symbols = channel.random_symbols(rng, partition.BLOCK_SYMBOLS + 1)
        fields = channel.field(symbols, scale=scale, noise_sigma=sigma, rng=rng)
        samples = channel.front_end(fields[1:], previous=fields[0])
        result = partition.process_block([s[0] for s in samples], [s[1] for s in samples],
                                         [s[2] for s in samples], block_set,
                                         evm_study.FIR_TAPS)
        output = numpy.array([complex(*v) for v in result.out]) / 16
        error, wrong, block_bits = block_figures(output, symbols[1:])
        sums += error

        # carried field against the channel's field, scaled to agree over the lead-in
        quotient = numpy.array([complex(*v) for v in result.E]) / numpy.asarray(fields[1:])
        quotient /= quotient[:partition.LEAD_IN].mean()
        drift += numpy.log(numpy.abs(quotient)) ** 2

        block_evm.append(error.mean())
        block_wrong.append(wrong)
        bits += block_bits
    return sums, drift, block_evm, block_wrong, bits


def snr_name(snr):
    return "noise-free" if snr is None else "%g dB" % snr


def main():
    parser = argparse.ArgumentParser(
        description="Payload EVM and wrong decisions of the bit-exact model against SNR and "
                    "intensity unit, no dispersion, register reset set.")
    parser.add_argument("--blocks", type=int, default=1000, help="blocks a case")
    parser.add_argument("--units", type=float, nargs="+", default=[20.3, 20.1, 20.0],
                        help="intensity unit of the channel, LSBs (s^2)")
    parser.add_argument("--snr", nargs="+", default=["none", "60", "50", "40", "35", "30"],
                        help="symbol SNR in dB, none for noise-free")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--taps", type=int, default=evm_study.FIR_TAPS, help="FIR_TAPS, 2 to 5")
    arguments = parser.parse_args()
    evm_study.configure(arguments.taps)
    snrs = [None if value == "none" else float(value) for value in arguments.snr]
    per_worker = max(1, arguments.blocks // WORKERS)
    blocks = per_worker * WORKERS
    symbols = blocks * len(evm_study.PAYLOAD)
    print("FIR_TAPS %d, reset set, no dispersion, %d blocks a case, payload symbols 32..1023"
          % (evm_study.FIR_TAPS, blocks))
    print("%-6s %-11s %-17s %-26s %-9s %s" % (
        "unit", "SNR", "EVM (+- 1 se)", "wrong decisions (+- 1 se)", "Gray BER",
        "EVM by eighths of the payload"))
    drifts = []
    with multiprocessing.Pool(WORKERS) as pool:
        for case, (unit, snr) in enumerate((u, s) for u in arguments.units for s in snrs):
            jobs = [(arguments.seed * 100000 + case * 1000 + worker, per_worker, unit, snr)
                    for worker in range(WORKERS)]
            sums = numpy.zeros(len(evm_study.PAYLOAD))
            drift = numpy.zeros(partition.BLOCK_SYMBOLS)
            block_evm = []
            block_wrong = []
            bits = 0
            for part_sums, part_drift, part_evm, part_wrong, part_bits in pool.map(chunk, jobs):
                sums += part_sums
                drift += part_drift
                block_evm += part_evm
                block_wrong += part_wrong
                bits += part_bits
            wrong = sum(block_wrong)
            evm = math.sqrt(sums.sum() / symbols) / evm_study.GRID_RMS
            # standard errors from the spread over blocks, through the square root for EVM
            spread = numpy.std(block_evm, ddof=1) / math.sqrt(blocks)
            evm_error = spread / (2 * math.sqrt(sums.sum() / symbols)) / evm_study.GRID_RMS
            wrong_error = (numpy.std(block_wrong, ddof=1) / math.sqrt(blocks)
                           / len(evm_study.PAYLOAD))
            eighths = " ".join(
                "%5.1f" % (100 * math.sqrt(piece.sum() / (blocks * len(piece)))
                           / evm_study.GRID_RMS)
                for piece in numpy.array_split(sums, 8))
            print("%-6g %-11s %6.2f%% +- %5.2f  %6.2f%% +- %5.2f %8d  %.2e  %s" % (
                unit, snr_name(snr), 100 * evm, 100 * evm_error, 100 * wrong / symbols,
                100 * wrong_error, wrong, bits / (4 * symbols), eighths), flush=True)
            drifts.append((unit, snr, drift[evm_study.PAYLOAD]))

    print("\nAmplitude error of the carried field by eighths of the payload, rms of "
          "ln |E / E_channel| in percent, lead-in mean taken as 1")
    for unit, snr, drift in drifts:
        print("%-6g %-11s %s" % (unit, snr_name(snr), " ".join(
            "%6.1f" % (100 * math.sqrt(piece.sum() / (blocks * len(piece))))
            for piece in numpy.array_split(drift, 8))))


if __name__ == "__main__":
    main()
