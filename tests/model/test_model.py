import os
import random
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from scfr_model import arith, block, channel, partition  # noqa: E402
from gen_vectors import FIR_TAPS  # noqa: E402

CASES = os.environ.get("SCFR_CASES", os.path.join(ROOT, "tests", "cases"))
RUN_NAMES = ("anchors", "cfg_reset", "cfg_held", "commit", "dispersion", "errors", "extremes",
             "halfrate", "overflow", "pauses", "rx_reset", "tx_reset", "workload", "drop_turn",
             "short_resets", "reset_pulses", "ties")
REGENERATED = RUN_NAMES
# Runs whose every block anchors and whose lead-in overlaps decide alike, so that the
# output keeps one rotation against the transmitted points from one phase mark to the next
ALIGNED_RUNS = ("cfg_reset", "cfg_held", "commit", "dispersion", "drop_turn", "halfrate", "overflow",
                "pauses", "rx_reset", "tx_reset", "workload", "short_resets", "reset_pulses")


def section_starts(directory, run, section_a):
    """expect.hex index of the first word after each rx reset."""
    path = os.path.join(directory, run, "sections.hex")
    if os.path.isfile(path):
        with open(path) as handle:
            return [int(line, 16) for line in handle.read().split()]
    return [section_a] if section_a else []


def clean_block(seed, fir_taps=FIR_TAPS):
    rng = random.Random(seed)
    symbols = channel.random_symbols(rng, partition.BLOCK_SYMBOLS)
    samples = channel.front_end(channel.field(symbols))
    result = partition.process_block(
        [s[0] for s in samples], [s[1] for s in samples], [s[2] for s in samples],
        partition.default_block_set(fir_taps), fir_taps)
    return symbols, result


class Reciprocal(unittest.TestCase):

    def check(self, x, width):
        value, e = arith.recip(x, width)
        self.assertEqual(e, x.bit_length() - 1)
        self.assertTrue(2048 <= value <= 4096, (x, value))
        self.assertLess(abs(value - 2 ** (12 + e) / x), 2.0, x)

    def test_intensity_range(self):
        for x in range(1, 1 << 10):
            self.check(x, 10)

    def test_gain_range(self):
        rng = random.Random(7)
        for x in list(range(1, 1 << 13)) + [rng.randrange(1, 1 << 24) for _ in range(20000)]:
            self.check(x, 24)
        self.check((1 << 24) - 1, 24)

    def test_operand_limits(self):
        with self.assertRaises(ValueError):
            arith.recip(0, 10)
        with self.assertRaises(ValueError):
            arith.recip(1 << 10, 10)


class CleanBlock(unittest.TestCase):

    def test_decisions_match_up_to_rotation(self):
        for fir_taps in (2, 3, 5):
            lag = partition.main_tap(fir_taps)
            symbols, result = clean_block(11 + fir_taps, fir_taps)
            wanted = [(int(s.real) * 16, int(s.imag) * 16) for s in symbols]
            misses = [sum(arith.decision_code(arith.rotate(turn, result.out[n])) != wanted[n - lag]
                          for n in range(32, 1024)) for turn in range(4)]
            self.assertEqual(min(misses), 0, (fir_taps, misses))
            self.assertGreater(sorted(misses)[1], 500, (fir_taps, misses))
            self.assertEqual(sum(result.sat) + sum(result.symerr) + result.anchor_event, 0)

    def test_anchor_lands_on_45_degrees(self):
        _, result = clean_block(21)
        target = 16 if result.anchor_ring == arith.RING_INNER else 48
        anchor = result.out[result.anchor_index + partition.main_tap(FIR_TAPS)]
        self.assertLessEqual(abs(anchor[0] - target), 1)
        self.assertLessEqual(abs(anchor[1] - target), 1)

    def test_start_and_first_field(self):
        _, result = clean_block(31)
        self.assertEqual(result.R4[0], arith.ONE)
        self.assertEqual(result.E[0], result.start)
        self.assertIsNone(result.r[0])


class TapPlacement(unittest.TestCase):

    def test_main_tap_at_c(self):
        for fir_taps, wanted in ((2, ((9, 0), (2, 0))), (3, ((1, 0), (9, 0), (2, 0))),
                                 (4, ((1, 0), (9, 0), (2, 0), (3, 0))),
                                 (5, ((4, 0), (1, 0), (9, 0), (2, 0), (3, 0)))):
            taps = partition.place_taps(fir_taps, (9, 0), post=((2, 0), (3, 0)),
                                        pre=((1, 0), (4, 0)))
            self.assertEqual(taps, wanted)
            self.assertEqual(partition.default_block_set(fir_taps).coef,
                             partition.place_taps(fir_taps, (256, 0)))


class DropRule(unittest.TestCase):
    """The block model's drop decisions against an edge-by-edge count of read slots."""

    def stepped(self, accept_edges):
        words = len(accept_edges)
        remaining = [0] * 4
        queues = [[] for _ in range(4)]  # per partition: [block, next b]
        dropped = []
        first_reads = {}
        busy_before = [False] * 4
        pending_first = {}
        for j in range((words + 123) // 124):
            pending_first[accept_edges[124 * j]] = j
        for edge in range(accept_edges[-1] + 1200):
            if edge in pending_first:
                j = pending_first[edge]
                if busy_before[j % 4]:
                    dropped.append(j)
                else:
                    queues[j % 4].append([j, 0])
            for p in range(4):
                for entry in queues[p]:
                    if accept_edges[124 * entry[0]] + 4 == edge:
                        remaining[p] += 256
            if edge >= 2 and edge % 2 == 0:
                for p in range(4):
                    if not queues[p]:
                        continue
                    j, b = queues[p][0]
                    if accept_edges[124 * j] + 4 > edge:
                        continue
                    word = 124 * j + max(b >> 1, 4)
                    if word < words and accept_edges[word] + 12 <= edge:
                        if b == 0:
                            first_reads[j] = edge
                        remaining[p] -= 1
                        queues[p][0][1] += 1
                        if b == 255:
                            queues[p].pop(0)
            busy_before = [remaining[p] > 56 for p in range(4)]
        return dropped, first_reads

    def test_full_rate_overflow(self):
        words = 124 * 34 + 4
        first = block.FIRST_WORD_EDGE
        cycles = [None] * first + [[(40, 0, 0)] * 8 for _ in range(words)]
        result = block.run(cycles, [], FIR_TAPS)
        blocks = result.segments[0].blocks
        dropped = [b.index for b in blocks if b.dropped]
        self.assertEqual(dropped, [28, 29, 30, 31])
        stepped_dropped, first_reads = self.stepped(list(range(first, first + words)))
        self.assertEqual(dropped, stepped_dropped)
        for b in blocks:
            if b.reads:
                self.assertEqual(b.reads[0], first_reads[b.index], b.index)
        self.assertEqual(result.counters["DROP"], 4)
        order = [w.block for w in result.expect]
        self.assertEqual(sorted(set(order)), sorted(set(range(34)) - set(dropped)))
        self.assertEqual(order, sorted(order))
        marks = [(w.block, w.word) for w in result.expect if w.phase_restart]
        self.assertEqual(marks, [(0, 0), (32, 0)])


class VectorFiles(unittest.TestCase):

    def read_lines(self, run, name):
        with open(os.path.join(CASES, run, name)) as handle:
            return handle.read().splitlines()

    def test_runs_present(self):
        for run in RUN_NAMES:
            for name in ("README.txt", "counts.hex", "in.hex", "ops.hex", "expect.hex",
                         "restarts.hex", "phase_restarts.hex", "sent.hex"):
                self.assertTrue(os.path.isfile(os.path.join(CASES, run, name)), (run, name))

    def test_formats(self):
        for run in RUN_NAMES:
            with self.subTest(run=run):
                readme = self.read_lines(run, "README.txt")
                self.assertIn("model/gen_vectors.py", readme[0])
                counts = self.read_lines(run, "counts.hex")
                self.assertEqual(len(counts), 1)
                self.assertRegex(counts[0], r"^[0-9a-f]{32}$")
                n_in, n_ops, n_expect, section_a = (int(counts[0][8 * i:8 * i + 8], 16)
                                                    for i in range(4))
                lines = self.read_lines(run, "in.hex")
                self.assertEqual(len(lines), n_in)
                for line in lines:
                    self.assertRegex(line, r"^[01][0-9a-f]{60}$")
                    if line[0] == "0":
                        self.assertEqual(int(line, 16), 0)
                ops = self.read_lines(run, "ops.hex")
                self.assertEqual(len(ops), n_ops)
                edges = []
                rx_resets = 0
                for line in ops:
                    self.assertRegex(line, r"^[0-9a-f]{32}$")
                    edge = int(line[0:8], 16)
                    opcode = int(line[8:10], 16)
                    self.assertIn(opcode, (0x01, 0x02, 0x03, 0x10, 0x11, 0x12))
                    if opcode < 0x10:
                        self.assertEqual(edge % 2, 0)
                    rx_resets += opcode == 0x10
                    self.assertLess(edge, n_in)
                    edges.append(edge)
                self.assertEqual(edges, sorted(edges))
                expect = self.read_lines(run, "expect.hex")
                self.assertEqual(len(expect), n_expect)
                self.assertLessEqual(section_a, n_expect)
                starts = section_starts(CASES, run, section_a)
                self.assertEqual(len(starts), rx_resets)
                self.assertEqual(starts[:1], [section_a] if rx_resets else [])
                self.assertEqual(starts, sorted(starts))
                bounds = [0] + starts + [n_expect]
                for first, end in zip(bounds, bounds[1:]):
                    section = expect[first:end]
                    first_edges = [int(line[0:8], 16) for line in section]
                    self.assertEqual(first_edges, sorted(first_edges))
                    last_edges = [int(line[0:8], 16) for line in section]
                    self.assertEqual(last_edges, sorted(last_edges))
                lag = partition.main_tap(FIR_TAPS)
                accepted = [edge for edge, line in enumerate(lines) if line[0] == "1"]
                for line in expect:
                    self.assertRegex(line, r"^[0-9a-f]{48}$")
                    last_edge, first_edge = int(line[0:8], 16), int(line[8:16], 16)
                    self.assertIn(last_edge, accepted)
                    self.assertEqual(accepted.index(last_edge) - accepted.index(first_edge),
                                     1 if lag else 0)
                    for k in range(16):
                        byte = int(line[46 - 2 * k:48 - 2 * k], 16)
                        self.assertNotEqual(byte, 0x80)
                restarts = self.read_lines(run, "restarts.hex")
                for line in restarts:
                    self.assertRegex(line, r"^[0-9a-f]{8}$")
                indices = [int(line, 16) for line in restarts]
                self.assertEqual(indices, sorted(set(indices)))
                for index in indices:
                    self.assertTrue(0 < index < n_expect and index not in starts, index)
                marks = self.read_lines(run, "phase_restarts.hex")
                for line in marks:
                    self.assertRegex(line, r"^[0-9a-f]{8}$")
                marks = [int(line, 16) for line in marks]
                self.assertEqual(marks, sorted(set(marks)))
                self.assertTrue(all(0 <= index < n_expect for index in marks), marks)
                self.assertEqual(marks[:1], [0] if n_expect else [])
                for first in starts:
                    if first < n_expect:
                        self.assertIn(first, marks)
                for index in marks:
                    first = max(start for start in [0] + starts if start <= index)
                    self.assertEqual((index - first) % 124, 0, index)
                sent = self.read_lines(run, "sent.hex")
                self.assertEqual(len(sent), n_expect)
                for line in sent:
                    self.assertRegex(line, r"^[0-9a-f]{8}$")

    def test_regenerated_equal(self):
        with tempfile.TemporaryDirectory() as scratch:
            subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_vectors.py"),
                            "--out", scratch] + list(REGENERATED),
                           check=True, stdout=subprocess.DEVNULL)
            for run in REGENERATED:
                names = ["counts.hex", "in.hex", "ops.hex", "expect.hex", "restarts.hex",
                         "phase_restarts.hex", "sent.hex"]
                if os.path.isfile(os.path.join(scratch, run, "sections.hex")):
                    names.append("sections.hex")
                for name in names:
                    with self.subTest(run=run, file=name):
                        with open(os.path.join(scratch, run, name)) as handle:
                            fresh = handle.read()
                        with open(os.path.join(CASES, run, name)) as handle:
                            committed = handle.read()
                        self.assertTrue(fresh == committed, "%s/%s differs from the generator"
                                        % (run, name))



def block_turns(expect, sent, sections):
    """Per output block: (index of its first word, the quarter turn of the output that
    best matches the transmitted points, the fraction of symbols that then match)."""
    bounds = [0] + sections + [len(expect)]
    turns = []
    for first, last in zip(bounds, bounds[1:]):
        for start in range(first, last, 124):
            turns.append(block_turn(expect, sent, start, min(start + 124, last)))
    return turns


def block_turn(expect, sent, start, end):
    counts = [0] * 4
    for index in range(start, end):
        data = int(expect[index][16:], 16)
        points = int(sent[index], 16)
        for k in range(8):
            value = (channel.signed(data >> 16 * k, 8), channel.signed(data >> (16 * k + 8), 8))
            wanted = (points >> 4 * k) & 15
            for turn in range(4):
                real, imag = arith.rotate(turn, value)
                code = (arith.level(real) + 48) // 32 | ((arith.level(imag) + 48) // 32) << 2
                counts[turn] += code == wanted
    best = max(range(4), key=lambda turn: counts[turn])
    return start, best, counts[best] / (8.0 * (end - start))


class PhaseMarks(unittest.TestCase):
    """sent.hex against the expected output, and the phase marks against the rotation."""

    def read_lines(self, directory, run, name):
        with open(os.path.join(directory, run, name)) as handle:
            return handle.read().splitlines()

    def check_run(self, directory, run):
        expect = self.read_lines(directory, run, "expect.hex")
        sent = self.read_lines(directory, run, "sent.hex")
        marks = {int(line, 16) for line in self.read_lines(directory, run, "phase_restarts.hex")}
        section_a = int(self.read_lines(directory, run, "counts.hex")[0][24:32], 16)
        current = None
        for start, turn, matched in block_turns(expect, sent,
                                                section_starts(directory, run, section_a)):
            # A wrong symbol order matches about one point in eight at its best turn
            self.assertGreater(matched, 0.3, (run, start))
            if start in marks:
                current = turn
            self.assertEqual(turn, current, (run, start))

    def test_aligned_runs(self):
        for run in ALIGNED_RUNS:
            with self.subTest(run=run):
                self.check_run(CASES, run)

    def test_lag(self):
        with tempfile.TemporaryDirectory() as scratch:
            subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_vectors.py"),
                            "--out", scratch, "--taps", "3", "workload"],
                           check=True, stdout=subprocess.DEVNULL)
            self.check_run(scratch, "workload")
            readme = self.read_lines(scratch, "workload", "README.txt")
            self.assertIn("gen_vectors.py workload --taps 3", readme[0])


if __name__ == "__main__":
    unittest.main()
