#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scfr_model import arith, block, channel, partition, registers  # noqa: E402
from scfr_model.registers import Op  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
FIR_TAPS = 2

MILD_NOISE = 0.3  # per component, field units: about 30 dB SNR
DISPERSION = ((-1, 0.1j), (1, 0.1j))
OP_SPACING = 32  # rx edges between AXI ops
READY_EDGES = 11  # a word accepted at edge t is counted readable by its partition at t + 11
GATE_SLACK = 4  # edges between input words 0 and 4 of a block at the full rate
CYCLE_GOAL = 3500
OVERFLOW_CYCLE_GOAL = 5500  # a drop needs about 28 blocks at the full input rate
DROP_TURN_CYCLE_GOAL = 6000
RESET_SERIES_CYCLE_GOAL = 9000
LATE_ANCHOR = 26  # in input word 3 of the block, after the lead-in pause


def taps(main, post=(), pre=()):
    """A coefficient set for FIR_TAPS taps, main tap at c (see partition.place_taps)."""
    return partition.place_taps(FIR_TAPS, main, post, pre)


def inverse_taps():
    """Inverse of DISPERSION in s1.8: main tap 251, -25j on each neighbour that fits.
    The post-cursor tap cancels the earlier neighbour, a pre-cursor tap the later one."""
    return taps((251, 0), post=((0, -25),), pre=((0, -25),))


def spaced(first, count):
    """count AXI op edges from first, OP_SPACING apart."""
    return [first + OP_SPACING * index for index in range(count)]


INNER = (1 + 1j, -1 + 1j, -1 - 1j, 1 - 1j)  # by quadrant
CORNER = tuple(3 * point for point in INNER)
MIDDLE = (3 + 1j, 1 + 3j, -1 + 3j, -3 + 1j, -3 - 1j, -1 - 3j, 1 - 3j, 3 - 1j)

FILES = """\
Files of each run directory, one hex value a line:

counts.hex          cycles, ops, expected words, words in section A (8 digits each)
in.hex              61 digits a cycle: {3'b0, in_valid, in_data[239:0]}, line c
                    for rx edge c. The testbench releases the reset pins just
                    after edge -3, so the first word is accepted at edge 2 and
                    every line before it has in_valid at 0
ops.hex             32 digits: edge [127:96], opcode [95:88], param [87:64],
                    address [63:32], data [31:0]; a reset's param is its
                    length r - a in cycles, and 0 is a receive reset pulse
                    between edges a and a + 1
expect.hex          48 digits a word: [191:160] accept edge of the last input word
                    that the word needs (the one completing its data), [159:128]
                    accept edge of the input word carrying its first symbol,
                    [127:0] out_data
restarts.hex        8 digits: index in expect.hex of a block's first word that must
                    leave in the cycle after the previous block's last word (see
                    block.RESTART_MARGIN); the file may be empty
sections.hex        8 digits, only in runs with more than one receive reset: index
                    in expect.hex of the first word after each receive reset, in
                    reset order (the first is the section A count of counts.hex)
phase_restarts.hex  8 digits: index in expect.hex of a word that leaves with
                    out_phase_restart at 1, that is the first word of the first block
                    after a receive reset and of the first delivered block after a
                    drop; every other word leaves with it at 0
sent.hex            8 digits, one line per line of expect.hex in the same order: the
                    transmitted 16-QAM points of the eight stream symbols that the
                    word's output symbols 0 to 7 equalize, symbol k in bits
                    [4k+3:4k], the I level in the low two bits and the Q level in the
                    high two, level 0 to 3 for -3, -1, +1, +3. Output symbol k of
                    word i of a block j equalizes stream symbol 992j + 32 + 8i + k - c
                    (c = (FIR_TAPS - 1) div 2), with stream symbols counted from the
                    first word accepted after the start or the receive reset that
                    opens the word's section. These are the points before the
                    channel, so the output need not decide on them where a run adds
                    noise, overwrites samples (errors, extremes) or leaves a block
                    without an anchor (anchors). An off-grid point (the errors run
                    sends some) is coded per component x as level 0 if x < -2, 1 if
                    x < 0, 2 if x < 2 and 3 otherwise. Every output symbol equalizes
                    a transmitted symbol, and the generator stops with an error
                    otherwise, so no fill code exists.
"""

PARTS_FILE = """\
parts.hex           8 digits, only in a run joined from several runs: the section of
                    expect.hex that opens each part, in order, the first being 0.
                    The testbench looks for input pauses part by part and lifts the
                    first-symbol latency limit only in a part that pauses, as it does
                    in that part's own run. A pause that ends at the first word of a
                    part is not counted.
"""


def level_code(value):
    """sent.hex level of one component of a transmitted point."""
    if value < -2:
        return 0
    if value < 0:
        return 1
    if value < 2:
        return 2
    return 3


def sent_word(symbols, first):
    """sent.hex value of the eight transmitted points from symbols[first]."""
    if first < 0 or first + 8 > len(symbols):
        raise ValueError("output symbols %d to %d have no transmitted symbol" % (first, first + 7))
    word = 0
    for k in range(8):
        point = symbols[first + k]
        word |= (level_code(point.real) | (level_code(point.imag) << 2)) << (4 * k)
    return word


class Run:
    """Stimulus, ops and expected results of one testbench run."""

    def __init__(self, name, seed, description):
        self.name = name
        self.description = description
        self.rng = random.Random(seed)
        self.valid = [False] * block.FIRST_WORD_EDGE  # words before it are discarded
        self.sent = 0
        self.ops = []
        self.taps = ()
        self.noise = MILD_NOISE
        self.symbol_edits = {}  # stream symbol -> transmitted point
        self.sample_edits = {}  # stream symbol -> (intensity, I, Q), None keeps a value
        self.cycle_goal = CYCLE_GOAL
        self.overload = False  # in_valid may stay high for 32 cycles and more
        self.random_samples = False  # random intensities and products in place of the channel's
        self.axi_spacing = OP_SPACING
        self.parts = []  # first section of each part of a joined run (parts.hex)
        self.result = None

    # TRAFFIC

    def idle(self, cycles):
        self.valid.extend([False] * cycles)

    def words(self, count, full_rate=False, pauses=None):
        """Send count words at 31 in 32 cycles (or every cycle), with idle cycles
        after given stream words (pauses: stream word -> cycles)."""
        pauses = pauses or {}
        sent = 0
        while sent < count:
            if not full_rate and len(self.valid) % 32 == 31:
                self.valid.append(False)
                continue
            self.valid.append(True)
            word = self.sent
            self.sent += 1
            sent += 1
            if word in pauses:
                self.idle(pauses[word])

    def half_rate(self, count):
        """Send count words, one every other cycle."""
        for _ in range(count):
            self.valid.extend([True, False])
            self.sent += 1

    def fill_until(self, edge):
        """31-in-32 traffic up to (not including) the given edge."""
        while len(self.valid) < edge:
            valid = len(self.valid) % 32 != 31
            self.valid.append(valid)
            self.sent += valid

    def idle_as_blocks_are_read(self, first_block):
        """Pause the input where a partition issues the last read of a block while its
        next block is arriving, so that the next block's readable count must survive the
        end of the previous one with no word counted in that cycle. This is done for a
        block in each of the two buffer slots. The pause also covers a read schedule up
        to GATE_SLACK edges ahead of the model's, which is where a partition that does
        not wait for input word 4 reads. Returns the block indices used."""
        used = []
        for slot in range(2):
            cycles = [[(40, 0, 0)] * 8 if valid else None for valid in self.valid]
            blocks = block.run(cycles, [], FIR_TAPS).segments[0].blocks
            for record in blocks[first_block:]:
                following = [b for b in blocks if b.index == record.index + block.PARTITIONS]
                if (record.dropped or (record.index // block.PARTITIONS) % 2 != slot
                        or len(record.reads) < block.READS_PER_BLOCK or not following):
                    continue
                edge = record.reads[-1] - READY_EDGES - GATE_SLACK
                if following[0].first_edge < edge and self.valid[edge]:
                    self.valid[edge:edge] = [False] * (GATE_SLACK + 1)
                    used.append(record.index)
                    break
            else:
                raise ValueError("%s: no block end in slot %d with its successor arriving"
                                 % (self.name, slot))
        return used

    def stream_words(self):
        return self.sent

    def edge_of_word(self, word):
        count = -1
        for edge in range(len(self.valid)):
            if self.valid[edge]:
                count += 1
                if count == word:
                    return edge
        raise ValueError("%s: word %d not sent" % (self.name, word))

    def block_edge(self, index):
        return self.edge_of_word(block.NEW_WORDS * index)

    def stream_symbol(self, index, n):
        """Stream symbol of block symbol n of block index (before any rx reset)."""
        return 8 * block.NEW_WORDS * index + n

    def lead_in(self, rng, index, first_anchor, anchor_point):
        """Lead-in of block index with middle-ring symbols 1 to first_anchor - 1 and
        anchor_point at first_anchor. Later lead-in symbols stay random."""
        for n in range(1, 32):
            symbol = self.stream_symbol(index, n)
            if n < first_anchor:
                self.symbol_edits[symbol] = rng.choice(MIDDLE)
            elif n == first_anchor:
                self.symbol_edits[symbol] = anchor_point

    def turns_against_sent(self):
        """Quarter turn of each delivered block against the transmitted points, keyed by
        (segment, block): (turn, symbols that match at it, symbols). The turn is the one
        that maps most of the block's sliced output symbols onto them, as the testbench
        judges it."""
        counts = {}
        for word in self.result.expect:
            tally = counts.setdefault((word.segment, word.block), [0] * 5)
            for k in range(8):
                bits = word.data >> (16 * k)
                output = (channel.signed(bits, 8), channel.signed(bits >> 8, 8))
                decision = arith.decision_code(output)
                point = self.symbols[word.symbol_index + k]
                sent = (16 * int(point.real), 16 * int(point.imag))
                for turn in range(4):
                    tally[turn] += arith.rotate(turn, decision) == sent
                tally[4] += 1
        turns = {}
        for key, tally in counts.items():
            best = tally[:4].index(max(tally[:4]))
            turns[key] = (best, tally[best], tally[4])
        return turns

    def anchor_of(self, index):
        """Anchor index m* that the model found for block index."""
        records = [b for segment in self.result.segments for b in segment.blocks
                   if b.index == index and b.result is not None]
        return records[0].result.anchor_index

    # OPS

    def op(self, edge, opcode, addr=0, data=0, param=0):
        if edge % 2 and opcode < registers.OP_RX_RESET:
            raise ValueError("%s: op at odd edge %d" % (self.name, edge))
        self.ops.append(Op(edge, opcode, param, addr, data))

    def write(self, edge, addr, data):
        self.op(edge, registers.OP_WRITE, addr, data)

    def read(self, edge, addr, expected=None):
        self.op(edge, registers.OP_READ, addr, expected)

    def write_set(self, edges, taps=None, scale=None, thresh=None):
        """Staged writes, one per edge in order: scale, thresh, then the taps."""
        values = []
        if scale is not None:
            values.append((registers.SCALE, registers.encode_scale(*scale)))
        if thresh is not None:
            values.append((registers.THRESH, thresh))
        for k, tap in enumerate(taps or ()):
            values.append((registers.coef_address(k), registers.encode_coef(tap)))
        if len(values) != len(edges):
            raise ValueError("%s: %d writes for %d edges" % (self.name, len(values), len(edges)))
        for edge, (addr, data) in zip(edges, values):
            self.write(edge, addr, data)

    def counter_reads(self, edge):
        for offset, addr in enumerate(registers.COUNTERS):
            self.read(edge + OP_SPACING * offset, addr)
        return edge + OP_SPACING * len(registers.COUNTERS)

    def quiet_counter_reads(self, reset_edge, addresses):
        """Counter reads from the first cfg_clk edge after an rx reset pulse at reset_edge,
        each expected 0: its handshake comes before the first buffer read of the new
        stream, so no event of that stream can have been counted yet."""
        segment = [s for s in self.result.segments if s.cleared == reset_edge + 1][0]
        first_read = min(b.reads[0] for b in segment.blocks if b.reads)
        edge = block.even_at_least(reset_edge + 1)
        for addr in addresses:
            if edge + AXI_HANDSHAKE >= first_read:
                raise ValueError("%s: read of 0x%03x at %d after the pulse at %d is not taken "
                                 "before the first read of the new stream at %d"
                                 % (self.name, addr, edge, reset_edge, first_read))
            self.read(edge, addr, 0)
            edge += self.axi_spacing
        later = [op.edge for op in self.ops
                 if op.edge > reset_edge and op.opcode >= registers.OP_RX_RESET]
        if later and min(later) < edge:
            raise ValueError("%s: the reads after the pulse at %d run into the reset at %d"
                             % (self.name, reset_edge, min(later)))

    # MODEL

    def cycles(self):
        count = 8 * self.stream_words()
        symbols = channel.random_symbols(self.rng, count)
        for index, point in self.symbol_edits.items():
            symbols[index] = point
        fields = channel.field(symbols, taps=self.taps, noise_sigma=self.noise, rng=self.rng)
        samples = channel.front_end(fields)
        if self.random_samples:
            # Half of the intensities below 32, where most ratios saturate
            samples = [(self.rng.randrange(channel.INTENSITY_MAX + 1) >> self.rng.choice((0, 5)),
                        self.rng.randrange(channel.PRODUCT_MIN, channel.PRODUCT_MAX + 1),
                        self.rng.randrange(channel.PRODUCT_MIN, channel.PRODUCT_MAX + 1))
                       for _ in samples]
        for index, sample in self.sample_edits.items():
            samples[index] = tuple(old if new is None else new
                                   for old, new in zip(samples[index], sample))
        self.symbols = symbols
        self.fields = fields
        cycles = []
        position = 0
        for valid in self.valid:
            if valid:
                cycles.append(samples[position:position + 8])
                position += 8
            else:
                cycles.append(None)
        return cycles

    def finish(self, final_reads=True, clears=()):
        """Drain, read the counters, and run the model for the expected results.
        Each counter in clears is then cleared in turn, and all four are read after
        every clear."""
        self.ops.sort(key=lambda op: op.edge)
        rng_state = self.rng.getstate()
        cycles = self.cycles()
        first = block.run(cycles, self.ops, FIR_TAPS)
        last_read = max(read for segment in first.segments for b in segment.blocks
                        for read in b.reads)
        drained = max(first.last_output_edge, last_read + block.EVENT_WINDOW,
                      len(self.valid)) + 32
        drained += drained % 2
        last_op = max((op.edge for op in self.ops), default=0)
        edge = block.even_at_least(max(drained, last_op + OP_SPACING))
        if final_reads:
            edge = self.counter_reads(edge)
        for addr in clears:
            self.write(edge, addr, 0)
            edge = self.counter_reads(edge + OP_SPACING)
        self.idle(edge + OP_SPACING - len(self.valid))
        self.ops.sort(key=lambda op: op.edge)
        self.rng.setstate(rng_state)
        self.cycles_list = self.cycles()
        self.result = block.run(self.cycles_list, self.ops, FIR_TAPS)
        for index, op in enumerate(self.ops):
            if op.opcode in (registers.OP_READ, registers.OP_READ_AFTER_TRAFFIC):
                value = self.result.read_values[index]
                if op.data is not None and op.data != value:
                    raise ValueError("%s: read of 0x%03x at %d expects %d, model gives %d"
                                     % (self.name, op.addr, op.edge, op.data, value))
                op.data = value
        self.check()

    def check(self):
        edges = [op.edge for op in self.ops]
        if edges != sorted(edges):
            raise ValueError("%s: ops out of edge order" % self.name)
        axi = [op for op in self.ops if op.opcode < registers.OP_RX_RESET]
        for before, after in zip(axi, axi[1:]):
            # The testbench shows a read and the write after it at one edge together
            if (after.edge == before.edge
                    and (before.opcode, after.opcode) == (registers.OP_READ, registers.OP_WRITE)):
                continue
            if after.edge - before.edge < self.axi_spacing:
                raise ValueError("%s: AXI ops at %d and %d too close"
                                 % (self.name, before.edge, after.edge))
        window = sum(self.valid[:32])
        for edge in range(32, len(self.valid) + 1):
            if window == 32 and not self.overload:
                raise ValueError("%s: 32 valid cycles end at edge %d" % (self.name, edge - 1))
            if edge < len(self.valid):
                window += self.valid[edge] - self.valid[edge - 32]
        if len(self.valid) > self.cycle_goal:
            raise ValueError("%s: %d cycles" % (self.name, len(self.valid)))

    # FILES

    def write_files(self, directory, command):
        """Write the run's vector files (formats in FILES)."""
        os.makedirs(directory, exist_ok=True)
        result = self.result
        with open(os.path.join(directory, "in.hex"), "w") as handle:
            for samples in self.cycles_list:
                if samples is None:
                    handle.write("%061x\n" % 0)
                else:
                    handle.write("%061x\n" % ((1 << 240) | channel.pack_word(samples)))
        with open(os.path.join(directory, "ops.hex"), "w") as handle:
            for op in self.ops:
                handle.write("%08x%02x%06x%08x%08x\n" % (
                    op.edge, op.opcode, op.param, op.addr, (op.data or 0) & 0xFFFFFFFF))
        with open(os.path.join(directory, "expect.hex"), "w") as handle:
            for word in result.expect:
                handle.write("%08x%08x%032x\n" % (word.last_input_edge, word.first_input_edge,
                                                    word.data))
        with open(os.path.join(directory, "restarts.hex"), "w") as handle:
            for index, word in enumerate(result.expect):
                if word.restart:
                    handle.write("%08x\n" % index)
        with open(os.path.join(directory, "phase_restarts.hex"), "w") as handle:
            for index, word in enumerate(result.expect):
                if word.phase_restart:
                    handle.write("%08x\n" % index)
        with open(os.path.join(directory, "sent.hex"), "w") as handle:
            for word in result.expect:
                handle.write("%08x\n" % sent_word(self.symbols, word.symbol_index))
        if len(result.sections) > 1:
            with open(os.path.join(directory, "sections.hex"), "w") as handle:
                for index in result.sections:
                    handle.write("%08x\n" % index)
        if self.parts:
            with open(os.path.join(directory, "parts.hex"), "w") as handle:
                for section in self.parts:
                    handle.write("%08x\n" % section)
        with open(os.path.join(directory, "counts.hex"), "w") as handle:
            handle.write("%08x%08x%08x%08x\n" % (
                len(self.cycles_list), len(self.ops), len(result.expect), result.section_a))
        with open(os.path.join(directory, "README.txt"), "w") as handle:
            handle.write(
                "Generated by model/gen_vectors.py (%s); do not edit.\n%s\n\n%s%s"
                % (command, self.description, FILES, PARTS_FILE if self.parts else ""))

    def summary(self):
        result = self.result
        blocks = [b for segment in result.segments for b in segment.blocks]
        latency = [w.output_edge - w.first_input_edge for w in result.expect]
        complete = [w.output_edge - max(w.first_input_edge, w.last_input_edge)
                    for w in result.expect]
        return {
            "run": self.name,
            "cycles": len(self.cycles_list),
            "ops": len(self.ops),
            "words": len(result.expect),
            "section_a": result.section_a,
            "blocks": len(blocks),
            "dropped": [b.index for b in blocks if b.dropped],
            "turns": [b.turn for b in blocks if b.turn is not None],
            "counters": result.counters,
            "latency_estimate": max(latency) if latency else 0,
            "complete_estimate": max(complete) if complete else 0,
        }


# RUNS

def workload():
    run = Run("workload", 101, "Sustained 31-in-32 input over 21 blocks, 16-QAM with mild noise.")
    run.read(0, registers.ID)
    run.words(block.NEW_WORDS * 21 + block.LEAD_IN_WORDS)
    run.finish()
    return run


def rx_reset():
    run = Run("rx_reset", 102, "Receive reset in mid-traffic (sections A and B of expect.hex); "
              "a committed set survives it; a word is accepted in the first cycle after it.")
    values = FIR_TAPS + 1
    run.write_set(spaced(64, values), taps=taps((250, 2), post=((-6, 5), (3, 1)), pre=((4, -3),)),
                  thresh=10)
    run.write(max(192, 64 + OP_SPACING * values), registers.COMMIT, 0)
    run.words(block.NEW_WORDS * 8 + 60)
    reset_edge = len(run.valid) + (len(run.valid) % 2)
    length = 8
    restart = reset_edge + length + block.RESET_TO_FIRST_WORD
    if restart % 32 == 31:
        reset_edge += 2
        restart += 2
    run.op(reset_edge, registers.OP_RX_RESET, param=length)
    run.fill_until(restart)  # words in the reset window are discarded
    run.words(block.NEW_WORDS * 8 + block.LEAD_IN_WORDS)
    if not run.valid[restart]:
        raise ValueError("rx_reset: no word at the first edge after the reset")
    run.finish()
    return run


def cfg_reset():
    run = Run("cfg_reset", 103, "Configuration reset in mid-traffic: blocks from the reset "
              "edge + 16 take the defaults; an AXI read in the first cycle after it.")
    values = FIR_TAPS + 2
    run.write_set(spaced(0, values), taps=taps((246, -4), post=((-5, 7), (2, -3)), pre=((6, 9),)),
                  scale=(21, 74), thresh=9)
    run.write(max(160, OP_SPACING * values), registers.COMMIT, 0)
    run.words(block.NEW_WORDS * 12 + block.LEAD_IN_WORDS)
    first_edges = [run.block_edge(j) for j in range(13)]
    reset_edge = first_edges[6] + 48
    length = 10
    run.op(reset_edge, registers.OP_CFG_RESET, param=length)
    run.read(reset_edge + length + 2, registers.SCALE)
    run.read(reset_edge + length + 2 + OP_SPACING, registers.COEF_BASE)
    run.write_set([first_edges[8] + 40], thresh=7)
    run.write(first_edges[10] - 40, registers.COMMIT, 0)
    for t in first_edges:
        if abs(t - reset_edge) < 24:
            raise ValueError("cfg_reset: reset too close to a block start")
    run.finish()
    return run


# Configuration resets as (block, length r - a in rx edges, THRESH value of the held write),
# each at the even rx edge (a cfg_clk edge) this far into the block's input. Length 1 from an
# even edge is a pulse between two cfg_clk edges, so r = a in cfg_clk edges.
CFG_HELD_RESETS = ((2, 1, 0x5A), (4, 8, 0xA5))
CFG_HELD_OFFSET = 48


def cfg_held():
    run = Run("cfg_held", 117, "AXI write and read held through configuration resets in "
              "mid-traffic, a pulse between two cfg_clk edges (r = a) and a reset of four "
              "cfg_clk cycles. For each, a read and a write of THRESH are shown from cfg_clk "
              "edge a+1 and held until their handshakes at r+6, where the read returns the "
              "reset value; the write is then read back.")
    run.write(0, registers.THRESH, 0x21)
    run.words(block.NEW_WORDS * 6 + block.LEAD_IN_WORDS)
    for block_index, length, value in CFG_HELD_RESETS:
        reset_edge = block.even_at_least(run.block_edge(block_index) + CFG_HELD_OFFSET)
        if not run.valid[reset_edge + length + 1]:
            reset_edge += 2
        if not run.valid[reset_edge + length + 1]:
            raise ValueError("cfg_held: no word in the first cycle after the reset at %d"
                             % reset_edge)
        held_edge = reset_edge + 2
        run.op(reset_edge, registers.OP_CFG_RESET, param=length)
        run.read(held_edge, registers.THRESH, registers.THRESH_RESET)
        run.write(held_edge, registers.THRESH, value)
        run.read(held_edge + OP_SPACING, registers.THRESH, value)
    run.finish()
    return run


def tx_reset():
    run = Run("tx_reset", 104, "Transmit reset in mid-traffic; receive traffic goes on unchanged.")
    run.words(block.NEW_WORDS * 10 + 50)
    run.op(run.block_edge(5) + 70, registers.OP_TX_RESET, param=12)
    run.finish()
    return run


def pauses():
    run = Run("pauses", 105, "Input pauses after words 2, 40 and 100 of blocks, before a "
              "block, and traffic ending in mid-block. Block 8 has its only anchor late in "
              "the lead-in (m* = 26) and a 200-cycle pause after its word 2, so its reads "
              "must wait for word 4 or the gain comes too late for out[0].")
    new = block.NEW_WORDS
    gaps = {
        2 * new + 2: 300,
        3 * new + 2: 10,
        4 * new + 40: 50,
        5 * new + 100: 400,
        7 * new - 1: 30,
        8 * new + 2: 200,
    }
    run.lead_in(random.Random(1050), 8, LATE_ANCHOR, INNER[2])
    run.words(9 * new + 60, pauses=gaps)
    run.finish()
    if run.anchor_of(8) != LATE_ANCHOR:
        raise ValueError("pauses: block 8 anchors at %d, not %d" % (run.anchor_of(8), LATE_ANCHOR))
    return run


def overflow():
    run = Run("overflow", 106, "in_valid high every cycle until blocks are dropped, then "
              "31-in-32 traffic; the output skips the dropped blocks in order. Partitions "
              "freed by the drops finish blocks before the collector reaches their end, so "
              "rotation compares start before the previous block's last word leaves. Short "
              "pauses as a partition finishes a block under backlog, and a DROP clear.")
    run.cycle_goal = OVERFLOW_CYCLE_GOAL
    run.overload = True
    new = block.NEW_WORDS
    run.words(29 * new + 20, full_rate=True)
    run.idle_as_blocks_are_read(16)
    run.idle(80)
    run.words(6 * new + 40)
    run.finish(clears=(registers.CNT_DROP,))
    return run


def drop_turn():
    run = Run("drop_turn", 113, "Two overload episodes: in_valid high every cycle until blocks "
              "28 and 29 are dropped, a pause that keeps blocks 30 and 31, full rate again until "
              "blocks 34 and 35 are dropped, then 31-in-32 traffic ending in mid-block. The last "
              "delivered block before each drop and the first after it anchor on different "
              "quadrants, so the output turns against the transmitted points by a quarter turn "
              "at block 30 and by a half turn at block 36 (blocks 28 and 32 of the output), each "
              "marked by out_phase_restart. No noise, so every block decides right at its edges "
              "and both turns are judged. Short pauses as a partition finishes a block under "
              "backlog, and a DROP clear.")
    run.overload = True
    run.cycle_goal = DROP_TURN_CYCLE_GOAL
    run.noise = 0.0
    new = block.NEW_WORDS
    dropped = [28, 29, 34, 35]

    # last block before each drop and first after it, each with its anchor quadrant
    episodes = ((27, 0, 30, 1), (33, 1, 36, 3))
    rng = random.Random(1130)
    for before, before_quadrant, after, after_quadrant in episodes:
        run.lead_in(rng, before, rng.randrange(1, 20), INNER[before_quadrant])
        run.lead_in(rng, after, rng.randrange(1, 20), CORNER[after_quadrant])

    run.words(29 * new + 20, full_rate=True)
    run.idle_as_blocks_are_read(16)
    # Blocks 30 and 31 then start with 53 read slots to issue, within the drop threshold
    # of 56, and blocks 34 and 35 with 61 and 59
    run.idle(12)
    run.words(5 * new, full_rate=True)
    run.words(3 * new + 40)
    run.finish(clears=(registers.CNT_DROP,))

    blocks = [b for segment in run.result.segments for b in segment.blocks]
    if [b.index for b in blocks if b.dropped] != dropped:
        raise ValueError("drop_turn: blocks %s dropped, not %s"
                         % ([b.index for b in blocks if b.dropped], dropped))
    # Without noise every block matches at its turn in all its symbols, so the testbench
    # judges each turn change, marked or not
    turns = run.turns_against_sent()
    weak = [key[1] for key, (_, matches, symbols) in turns.items() if matches != symbols]
    if weak:
        raise ValueError("drop_turn: blocks %s match the transmitted points only in part" % weak)
    changes = []
    delivered = sorted(turns)
    for previous, current in zip(delivered, delivered[1:]):
        change = (turns[current][0] - turns[previous][0]) % 4
        if change:
            changes.append((current[1], change))
    if changes != [(30, 1), (36, 2)]:
        raise ValueError("drop_turn: the output turns at (block, quarter turns) %s" % changes)
    return run


def commit():
    run = Run("commit", 107, "A set written in parts around block starts, commits at exactly "
              "t_first - 16 (applies) and t_first - 15 (does not), a set with every tap "
              "nonzero, and read-back of the staged registers.")
    new = block.NEW_WORDS
    run.words(5 * new + 50)
    run.idle(1)  # blocks from here start on odd edges
    run.words(5 * new - 50)
    run.idle(1)  # and on even edges again
    run.words(5 * new + block.LEAD_IN_WORDS)
    edges = [run.block_edge(j) for j in range(15)]
    if edges[4] % 2 or not edges[8] % 2 or edges[12] % 2:
        raise ValueError("commit: block start parities not as planned")

    # scale and thresh before block 2 starts, the taps after it
    full = taps((248, 6), post=((-12, -22), (5, 3)), pre=((10, -25), (-4, 2)))
    run.write_set(spaced(edges[2] - 64, 2) + spaced(edges[2] + 2, FIR_TAPS),
                  taps=full, scale=(21, 74), thresh=10)
    run.write(edges[4] - 16, registers.COMMIT, 0)
    readback = edges[4] + 16
    for offset, addr in enumerate((registers.SCALE, registers.THRESH, registers.coef_address(0),
                                   registers.coef_address(1), registers.coef_address(2),
                                   registers.coef_address(3), registers.COMMIT, registers.ID)):
        run.read(readback + OP_SPACING * offset, addr)
    second = taps((260, -10), post=((14, 9), (-3, 2)), pre=((-8, 12),))
    run.write_set(spaced(min(edges[7] - 31, edges[8] - 15 - OP_SPACING * FIR_TAPS), FIR_TAPS),
                  taps=second)
    run.write(edges[8] - 15, registers.COMMIT, 0)
    run.write_set(spaced(edges[10] - 48, FIR_TAPS + 2), taps=taps((256, 0)), scale=(20, 72),
                  thresh=12)
    run.write(edges[12] - 16, registers.COMMIT, 0)
    run.write_set([edges[12] + 32], thresh=30)  # staged only, never committed
    run.read(edges[12] + 64, registers.THRESH)
    run.finish()
    return run


def errors():
    run = Run("errors", 108, "Off-grid symbols and intensity glitches in consecutive and "
              "simultaneous cycles across lanes and partitions, glitches that leave a "
              "rotation decided on few matches, counter reads after traffic drains, and "
              "SYMERR and SATURATE cleared by writes.")
    new = block.NEW_WORDS
    off_grid = (2 + 1j, -2 + 3j, 3 - 2j, -1 - 2j, 2 + 2j, -2 - 2j, 1 + 2j, -3 + 2j)
    for index, n in ((2, 868), (3, 612), (4, 356), (5, 100), (9, 100), (9, 101)):
        for k in range(8):
            run.symbol_edits[run.stream_symbol(index, n + k)] = off_grid[k]
    # The groups at symbol 910 of blocks 4 and 8 upset the end of a partition-0 block, so
    # that the next block's rotation is decided on few matching decisions, among them
    # values beyond +32 whose negation the compare must place at -48.
    glitched = []
    for index, n in ((3, 900), (4, 644), (5, 388), (6, 700), (7, 444), (8, 188), (4, 910),
                     (8, 910)):
        glitched += [run.stream_symbol(index, n - 1 + k) for k in range(4)]
    for symbol in glitched:
        run.sample_edits[symbol] = (0, None, None)
    run.words(6 * new + 60)
    pause_start = len(run.valid)
    run.idle(1000)
    edge = pause_start + 700
    edge += edge % 2
    edge = run.counter_reads(edge)
    run.write(edge, registers.CNT_SYMERR, 0)
    run.read(edge + OP_SPACING, registers.CNT_SYMERR, 0)
    run.read(edge + 2 * OP_SPACING, registers.CNT_SATURATE)
    run.words(4 * new - 60 + block.LEAD_IN_WORDS)
    run.finish(clears=(registers.CNT_SATURATE,))
    return run


def anchors():
    run = Run("anchors", 109, "Early anchor (symbol 1 after a corner symbol 0), late anchors "
              "at symbols 30 and 31, a lead-in without an anchor in each partition, "
              "anchors on every quadrant so that the rotation alignment turns, and "
              "clears of SYMERR and ANCHOR after traffic.")
    run.noise = 0.0
    rng = random.Random(1090)
    count = 18
    run.symbol_edits[run.stream_symbol(1, 0)] = CORNER[2]
    run.lead_in(rng, 1, 1, INNER[1])
    run.lead_in(rng, 2, 30, CORNER[3])
    run.lead_in(rng, 3, 31, INNER[0])
    for index in range(4, 8):
        run.lead_in(rng, index, 32, None)
    for index in range(8, count):
        quadrant = (index * 3) % 4
        points = INNER if index % 2 else CORNER
        run.lead_in(rng, index, rng.randrange(1, 20), points[quadrant])
    run.words(new_words(count))
    run.finish(clears=(registers.CNT_SYMERR, registers.CNT_ANCHOR))
    return run


# Pairs of quarter turns that tie for the most matches, one pair a block from block 1 on
TIE_PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
TIE_MATCHES = (6, 6, 3, 2)  # the tied pair, then the other two turns
ZERO_PRODUCT = 960  # block symbol whose zero product clears the rest of the block's field


def ties():
    run = Run("ties", 118, "Blocks whose lead-in outputs 8 to 31 match the previous block's "
              "last outputs equally often at two quarter turns, for each of the six pairs, "
              "so that the rotation alignment must take the smaller turn of the pair.")
    run.noise = 0.0
    rng = random.Random(1180)
    count = len(TIE_PAIRS) + 2

    # A zero product at ZERO_PRODUCT of the block before clears its field from there, so
    # its last 24 outputs all decide on +16 +16j. The anchor at symbol 1 puts INNER[q]
    # on +16 +16j, so turn d of the lead matches exactly where the sent point is
    # INNER[q - d].
    expected = {}
    for index, pair in enumerate(TIE_PAIRS, start=1):
        run.sample_edits[run.stream_symbol(index - 1, ZERO_PRODUCT)] = (None, 0, 0)
        quadrant = index % 4
        run.lead_in(rng, index, 1, INNER[quadrant])
        turns = pair + tuple(turn for turn in range(4) if turn not in pair)
        expected[index] = [TIE_MATCHES[turns.index(turn)] for turn in range(4)]
        points = []
        for turn in range(4):
            points += [INNER[(quadrant - turn) % 4]] * expected[index][turn]
        points += [rng.choice(CORNER + MIDDLE) for _ in range(block.LEAD_IN - 8 - len(points))]
        rng.shuffle(points)
        for n, point in enumerate(points, start=8):
            run.symbol_edits[run.stream_symbol(index, n)] = point
    run.words(new_words(count))
    run.finish()

    records = {b.index: b for b in run.result.segments[0].blocks}
    for index, pair in enumerate(TIE_PAIRS, start=1):
        counts = block.rotation_counts(records[index].result, records[index - 1].result)
        if counts != expected[index] or records[index].turn != pair[0]:
            raise ValueError("ties: block %d matches %s at turns 0 to 3 and takes turn %s, "
                             "expected %s and turn %d"
                             % (index, counts, records[index].turn, expected[index], pair[0]))
    return run


def new_words(blocks):
    return block.NEW_WORDS * blocks + block.LEAD_IN_WORDS


def extremes():
    run = Run("extremes", 110, "Intensities 0, 1 to 4 and 1023, products at +511 and -512, "
              "a tiny and a zero anchor field, anchors that exercise the gain's rounding, "
              "and a coefficient set that saturates the FIR.")
    new = block.NEW_WORDS

    def put(index, n, sample):
        run.sample_edits[run.stream_symbol(index, n)] = sample

    put(1, 0, (1023, 511, -512))
    put(1, 2, (0, -512, 511))
    for n in range(40, 200):
        put(1, n, (n % 5, (511, -512, 300, -300)[n % 4], (-512, 511, 0, 5)[n % 4]))
    for n in range(300, 340):
        put(1, n, (1023, 511 if n % 2 else -512, -512 if n % 3 else 511))
    for n in range(32, 1024, 7):
        put(2, n, (1023, 511, 511))
    put(3, 0, (40, 10, 0))
    put(3, 1, (40, 1, 0))
    put(4, 0, (40, 10, 0))
    put(4, 1, (40, 0, 0))
    # Anchors whose gain needs the reciprocal's low correction bits (block 0) and the
    # rounding bit of the real gain at a small |y_a|^2 (block 5)
    put(0, 0, (40, 10, 0))
    put(0, 1, (40, -38, -49))
    put(5, 0, (40, 10, 0))
    put(5, 1, (40, -5, 15))
    for n in range(500, 520):
        put(5, n, (n - 500, 511, -512))
    run.words(8 * new + block.LEAD_IN_WORDS)
    hot = taps((-512, 511), post=((511, -512), (511, 511)), pre=((511, 511), (-512, -512)))
    run.write_set(spaced(run.block_edge(5) - 160, FIR_TAPS), taps=hot)
    run.write(run.block_edge(6) - 16, registers.COMMIT, 0)
    first = max(run.block_edge(7) + 32 - OP_SPACING * FIR_TAPS, run.block_edge(6) + 16)
    run.write_set(spaced(first, FIR_TAPS), taps=taps((256, 0)))
    run.write(first + OP_SPACING * FIR_TAPS, registers.COMMIT, 0)
    run.finish()
    return run


# Receive resets by length r - a and edge a after the first word of the section they end.
# Block 0 of a section leaves a word every 4 cycles, as its partition writes it, and the
# later blocks in bursts. The edges put a + 1 to a + 4 on block 0's word 40, on the middle
# of block 1, on its last word, and on its last word and block 2's first word.
RESET_POINTS = (261, 658, 721, 722)
SHORT_RESETS = tuple((length, point) for point in RESET_POINTS for length in (1, 2, 3))
RESET_PULSES = tuple((0, point) for point in RESET_POINTS)


def reset_series(name, seed, description, resets):
    run = Run(name, seed, description)
    run.cycle_goal = RESET_SERIES_CYCLE_GOAL
    start = block.FIRST_WORD_EDGE
    for length, offset in resets:
        reset_edge = start + offset
        restart = reset_edge + length + block.RESET_TO_FIRST_WORD
        if restart % 32 == 31:
            reset_edge += 1
            restart += 1
        run.op(reset_edge, registers.OP_RX_RESET, param=length)
        run.fill_until(restart)  # words in the reset window are discarded
        start = restart
    run.words(block.NEW_WORDS * 2 + block.LEAD_IN_WORDS)
    run.finish()
    return run


def short_resets():
    return reset_series("short_resets", 113, "Receive resets of one, two and three cycles, "
                        "each while the output sends a block, at four points of the block "
                        "stream (sections A to M of expect.hex); a word is accepted in the "
                        "first cycle after each.", SHORT_RESETS)


def reset_pulses():
    return reset_series("reset_pulses", 114, "Receive reset pulses between two edges (r = a), "
                        "each while the output sends a block, at the four points of "
                        "short_resets (sections A to E of expect.hex); a word is accepted in "
                        "the first cycle after each.", RESET_PULSES)


# Receive reset pulses between two edges in a stream that raises SYMERR and SATURATE events
# in most cycles. Each pulse is placed at an edge a after the first word of the section that
# it ends, or on the ANCHOR event of that section's block 2 (offset None), and its pin falls
# the given ps after edge a for the given width. Reads issue at even offsets from the first
# word, so at an even offset the partitions issue a read at edge a + 4, the edge before
# their first cleared edge, and at an odd offset they do not.
PULSE_PLAN = (
    (301, 100, 200),
    (None, 477, 290),
    (305, 5, 895),
    (None, 400, 120),
    (300, 100, 200),
    (302, 477, 290),
    (304, 850, 50),
    (306, 200, 600),
)
PULSE_ANCHOR_BLOCK = 2
# Edges from the issue of a block's read of buffer word 8 to the edge that loads its
# sts_anchor pulse, in the RTL. The specification leaves this open, so only the placement
# of the pulses that carry an ANCHOR event into the clear rests on it.
ANCHOR_EVENT_DELAY = 5
PULSE_PAUSE = 16  # idle cycles after word 0 of a section, so that it reads after the counter reads
QUIET_READ_SPACING = 10  # read op edges that the testbench shows back to back
AXI_HANDSHAKE = 4  # a read shown at edge e is taken at e + 4
PULSE_COUNTERS_CYCLE_GOAL = 4000


def pulse_counters():
    run = Run("pulse_counters", 115, "Receive reset pulses between two edges (r = a) in 31-in-32 "
              "traffic of random intensities and products with THRESH = 0, so that SYMERR and "
              "SATURATE events arrive in most cycles, and with no anchor in the lead-in of every "
              "other block (sections A to I of expect.hex). The pins fall at several phases of the "
              "cycle, given in the reset op's data as the fall after edge a ([15:0]) and the width "
              "([31:16]) in ps. Four pulses come where the partitions issue a buffer read at edge "
              "a + 4, the edge before their first cleared edge, and two where partition 2 loads an "
              "ANCHOR event into sts_anchor at edge a + 4. That placement rests on the RTL's delay "
              "from the read of buffer word 8 to sts_anchor, which the specification leaves open. "
              "All four counters are read from the first cfg_clk edge after each pulse, in an "
              "order that turns from pulse to pulse, and must read 0, since every read is taken "
              "before the first buffer read of the new stream. Each section but the first pauses "
              "for %d cycles after its word 0, so that its first block starts after those reads. "
              "The totals are read after traffic." % PULSE_PAUSE)
    run.random_samples = True
    run.noise = 0.0
    run.axi_spacing = QUIET_READ_SPACING
    run.cycle_goal = PULSE_COUNTERS_CYCLE_GOAL
    run.write(0, registers.THRESH, 0)
    run.write(OP_SPACING, registers.COMMIT, 0)
    run.idle(2 * OP_SPACING)
    rng = random.Random(1150)
    unit = partition.default_block_set(FIR_TAPS).iunit
    counters = list(registers.COUNTERS)
    pulses = []  # (edge a, read issue expected at a + 4, anchor block or None)

    def without_anchor(first):
        """Lead-ins of the even blocks from stream word first on, all on the middle ring."""
        blocks = (run.stream_words() - first + block.NEW_WORDS - 1) // block.NEW_WORDS
        for index in range(0, blocks, 2):
            for n in range(1, partition.LEAD_IN):
                symbol = 8 * (first + block.NEW_WORDS * index) + n
                if symbol < 8 * run.stream_words():
                    run.sample_edits[symbol] = (rng.randrange(4 * unit, (33 * unit + 1) // 2),
                                                None, None)

    def anchor_read(origin, index):
        """Model edge of the ANCHOR event of block index of the section from origin (its
        read of buffer word 8), with the section's traffic carried on at 31 in 32."""
        accept = [edge for edge in range(origin, len(run.valid)) if run.valid[edge]]
        edge = len(run.valid)
        while len(accept) < block.NEW_WORDS * index + block.BLOCK_WORDS:
            if edge % 32 != 31:
                accept.append(edge)
            edge += 1
        reads = block.schedule_reads(accept, block.NEW_WORDS * index, block.BLOCK_WORDS, origin,
                                     None)
        return reads[2 * block.GATE_WORD]

    for offset, fall, width in PULSE_PLAN:
        origin = len(run.valid)
        first = run.stream_words()
        if pulses:
            run.words(1)
            run.idle(PULSE_PAUSE)
        if offset is None:
            reset_edge = anchor_read(origin, PULSE_ANCHOR_BLOCK) + ANCHOR_EVENT_DELAY - 4
        else:
            reset_edge = origin + offset
        if (reset_edge + block.RESET_TO_FIRST_WORD) % 32 == 31:
            raise ValueError("pulse_counters: no word at edge %d after the pulse at %d"
                             % (reset_edge + block.RESET_TO_FIRST_WORD, reset_edge))
        run.op(reset_edge, registers.OP_RX_RESET, param=0, data=(width << 16) | fall)
        run.fill_until(reset_edge + 1)
        without_anchor(first)
        run.fill_until(reset_edge + block.RESET_TO_FIRST_WORD)  # discarded or cleared
        pulses.append((reset_edge, (reset_edge - origin) % 2 == 0,
                       PULSE_ANCHOR_BLOCK if offset is None else None))
    first = run.stream_words()
    run.words(1)
    run.idle(PULSE_PAUSE)
    run.words(block.NEW_WORDS * 3 + block.LEAD_IN_WORDS - 1)
    without_anchor(first)
    run.finish()

    # Placement against the model's read schedule
    for number, (reset_edge, read_before, anchor_block) in enumerate(pulses):
        segment = run.result.segments[number]
        reading = any(reset_edge + 4 in b.reads for b in segment.blocks)
        if reading != read_before:
            raise ValueError("pulse_counters: read issue at edge %d is %s, planned %s"
                             % (reset_edge + 4, reading, read_before))
        if anchor_block is not None:
            record = segment.blocks[anchor_block]
            if (not record.result.anchor_event
                    or record.reads[2 * block.GATE_WORD] + ANCHOR_EVENT_DELAY != reset_edge + 4):
                raise ValueError("pulse_counters: the pulse at %d misses the ANCHOR event of "
                                 "block %d" % (reset_edge, anchor_block))

    # A read taken within a few edges of the clear cannot show an event that leaks through
    # it, so the read order turns from pulse to pulse, and a pulse on an ANCHOR event never
    # reads CNT_ANCHOR first.
    for number, (reset_edge, _, anchor_block) in enumerate(pulses):
        order = counters[number % 4:] + counters[:number % 4]
        if anchor_block is not None and order[0] == registers.CNT_ANCHOR:
            raise ValueError("pulse_counters: pulse %d on an ANCHOR event reads CNT_ANCHOR first"
                             % number)
        run.quiet_counter_reads(reset_edge, order)
    run.ops.sort(key=lambda op: op.edge)
    run.check()
    return run


# Parts of rx_resets in order, each after the first opened by a receive reset at rest
RX_RESETS_PARTS = ("rx_reset", "short_resets", "reset_pulses", "pulse_counters")
PART_RESET = 8
RX_RESETS_CYCLE_GOAL = 18500


def rx_resets():
    run = Run("rx_resets", 116, "The runs rx_reset, short_resets, reset_pulses and pulse_counters "
              "in one run, in that order, each part after the first opened by a receive reset of "
              "%d cycles at rest (parts.hex gives the first section of each part). rx_reset plays "
              "first from the power-up, unchanged. Each later part is the traffic and the ops of "
              "its own run moved by a multiple of 32 edges, which keeps its 31-in-32 pattern and "
              "its cfg_clk phase, so that its first word is accepted in the first cycle after the "
              "reset. Before that reset the configuration is written back to its defaults and "
              "committed where the part before changed it, and the writes that the part's own run "
              "makes ahead of its traffic (THRESH and COMMIT in pulse_counters) are made, at their "
              "own spacing and ending at least %d edges before the reset. Every part's expected "
              "words, restart and phase marks, transmitted points, read schedule and counter reads "
              "are those of its own run moved by the same edges, and the generator stops "
              "otherwise. The counters are read at rest after each part's traffic, as in its own "
              "run, before the next reset clears them." % (PART_RESET, OP_SPACING))
    run.axi_spacing = QUIET_READ_SPACING
    run.cycle_goal = RX_RESETS_CYCLE_GOAL
    parts = [RUNS[name]() for name in RX_RESETS_PARTS]
    cycles = []
    symbols = []
    shifts = []
    quiet = []
    for number, part in enumerate(parts):
        first_valid = next(edge for edge, samples in enumerate(part.cycles_list)
                           if samples is not None)
        last_valid = max(edge for edge, samples in enumerate(part.cycles_list)
                         if samples is not None)
        own_ops = [Op(op.edge, op.opcode, op.param, op.addr, op.data) for op in part.ops]
        # Counter reads in traffic are those after a pulse, which its own run expects 0 by
        # quiet_counter_reads' rule and not from the model; the rule is checked again below
        quiet.extend(op for op in own_ops if op.opcode == registers.OP_READ
                     and op.addr in registers.COUNTERS and op.edge < last_valid)
        if number == 0:
            shift = 0
        else:
            # Defaults back where the part before changed them
            timeline = registers.ConfigTimeline(run.ops, FIR_TAPS)
            defaults = registers.staged_defaults(FIR_TAPS)
            restore = [(addr, value) for addr, value in sorted(defaults.items())
                       if timeline.staged[addr] != value]
            if restore or timeline.set_for_block(len(cycles) + 100000) \
                    != partition.default_block_set(FIR_TAPS):
                restore.append((registers.COMMIT, 0))
            edge = block.even_at_least(max(op.edge for op in run.ops) + OP_SPACING)
            for addr, value in restore:
                run.write(edge, addr, value)
                edge += OP_SPACING
            # The part's writes ahead of its traffic, then the reset, which its first word
            # follows in the first cycle after it ends
            ahead = [op for op in own_ops if op.edge < first_valid]
            if any(op.opcode >= registers.OP_RX_RESET for op in ahead):
                raise ValueError("rx_resets: %s resets before its first word" % part.name)
            lead = first_valid - block.RESET_TO_FIRST_WORD - PART_RESET  # reset edge - shift
            if ahead:
                span = max(op.edge for op in ahead) - min(op.edge for op in ahead)
                shift = edge + span + OP_SPACING - lead
            else:
                shift = edge - lead
            shift += -shift % 32
            reset_edge = shift + lead
            if ahead:
                ahead_shift = reset_edge - OP_SPACING - max(op.edge for op in ahead)
                ahead_shift -= ahead_shift % 2
                if min(op.edge for op in ahead) + ahead_shift < edge:
                    raise ValueError("rx_resets: the writes of %s meet the ones before"
                                     % part.name)
                for op in ahead:
                    op.edge += ahead_shift - shift  # moved by shift below
            run.op(reset_edge, registers.OP_RX_RESET, param=PART_RESET)
            run.parts.append(sum(op.opcode == registers.OP_RX_RESET for op in run.ops))
        if any(samples is not None for samples in part.cycles_list[:first_valid]):
            raise ValueError("rx_resets: %s sends before its first word" % part.name)
        if any(samples is not None for samples in cycles[shift + first_valid:]):
            raise ValueError("rx_resets: %s starts inside the part before" % part.name)
        del cycles[shift + first_valid:]
        cycles.extend([None] * (shift + first_valid - len(cycles)))
        cycles.extend(part.cycles_list[first_valid:])
        symbols.extend(part.symbols)
        for op in own_ops:
            op.edge += shift
            run.ops.append(op)
        run.ops.sort(key=lambda op: op.edge)
        shifts.append(shift)
    run.parts.insert(0, 0)

    # Model over the whole run
    run.cycles_list = cycles
    run.valid = [samples is not None for samples in cycles]
    run.symbols = symbols
    modelled = [op for op in run.ops if not any(op is read for read in quiet)]
    run.result = block.run(cycles, modelled, FIR_TAPS)
    for index, op in enumerate(modelled):
        if op.opcode == registers.OP_READ:
            op.data = run.result.read_values[index]
    for op in quiet:
        segment = [s for s in run.result.segments if s.cleared <= op.edge][-1]
        first_read = min(b.reads[0] for b in segment.blocks if b.reads)
        if op.data != 0 or segment.cleared < op.edge - 64 \
                or op.edge + AXI_HANDSHAKE >= first_read:
            raise ValueError("rx_resets: the read of 0x%03x at %d is not taken between a "
                             "pulse and the first read of the new stream" % (op.addr, op.edge))
    run.check()

    # Each part against its own run
    segment = 0
    symbol_base = 0
    for part, shift, first_section in zip(parts, shifts, run.parts):
        own = part.result
        joined = run.result.segments[segment:segment + len(own.segments)]
        if first_section != segment or len(joined) != len(own.segments):
            raise ValueError("rx_resets: %s opens at section %d, planned %d"
                             % (part.name, segment, first_section))
        for mine, theirs in zip(joined, own.segments):
            if len(mine.expect) != len(theirs.expect):
                raise ValueError("rx_resets: %s section %d differs from its own run"
                                 % (part.name, theirs.expect[0].segment if theirs.expect else -1))
            for word, original in zip(mine.expect, theirs.expect):
                same = (word.data == original.data and word.restart == original.restart
                        and word.phase_restart == original.phase_restart
                        and word.first_input_edge == original.first_input_edge + shift
                        and word.last_input_edge == original.last_input_edge + shift
                        and sent_word(symbols, word.symbol_index)
                        == sent_word(part.symbols, word.symbol_index - symbol_base))
                if not same:
                    raise ValueError("rx_resets: %s block %d word %d differs from its own run"
                                     % (part.name, original.block, original.word))
            if [(b.dropped, [read - shift for read in b.reads], b.turn) for b in mine.blocks] \
                    != [(b.dropped, b.reads, b.turn) for b in theirs.blocks]:
                raise ValueError("rx_resets: %s blocks differ from their own run" % part.name)
        own_reads = [(op.edge + shift, op.addr, op.data) for op in part.ops
                     if op.opcode == registers.OP_READ]
        joined_reads = [(op.edge, op.addr, op.data) for op in run.ops
                        if op.opcode == registers.OP_READ and own_reads
                        and own_reads[0][0] <= op.edge <= own_reads[-1][0]]
        if joined_reads != own_reads:
            raise ValueError("rx_resets: the reads of %s differ from its own run" % part.name)
        segment += len(own.segments)
        symbol_base += len(part.symbols)
    return run


def dispersion():
    run = Run("dispersion", 111, "Residual dispersion (neighbour taps 0.1j) with mild noise, "
              "equalized by the committed inverse FIR set (one side only with two taps), "
              "with input pauses inside blocks so that the FIR history spans a gap.")
    run.taps = DISPERSION
    run.write_set(spaced(0, FIR_TAPS), taps=inverse_taps())
    run.write(OP_SPACING * FIR_TAPS, registers.COMMIT, 0)
    run.idle(max(128, OP_SPACING * (FIR_TAPS + 1)))
    new = block.NEW_WORDS
    run.words(new_words(12), pauses={5 * new + 8: 60, 8 * new + 20: 100})
    run.finish()
    return run


def halfrate():
    run = Run("halfrate", 112, "Steady input at half rate (in_valid every other cycle) over "
              "nine blocks, then traffic ending in mid-block. Every word must leave within "
              "the latency limit of its completing input word and the tail must drain.")
    run.half_rate(9 * block.NEW_WORDS + 70)
    run.finish()
    return run


RUNS = {function.__name__: function for function in (
    workload, rx_reset, cfg_reset, cfg_held, tx_reset, pauses, overflow, commit, errors,
    anchors, ties, extremes, dispersion, halfrate, drop_turn, short_resets, reset_pulses,
    pulse_counters, rx_resets)}


def main():
    global FIR_TAPS
    default_taps = FIR_TAPS
    parser = argparse.ArgumentParser(description="Write the testbench vectors of tests/cases.",
                                     epilog=FILES,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("runs", nargs="*", default=sorted(RUNS), help="run names (default all)")
    parser.add_argument("--out", default=CASES, help="directory of the run directories")
    parser.add_argument("--taps", type=int, default=FIR_TAPS,
                        help="FIR_TAPS of the vectors (2 to 5; the RTL default is %d)" % FIR_TAPS)
    arguments = parser.parse_args()
    FIR_TAPS = arguments.taps
    total = 0
    for name in arguments.runs:
        run = RUNS[name]()
        run.write_files(os.path.join(arguments.out, name), "python3 model/gen_vectors.py %s%s"
                        % (name, "" if arguments.taps == default_taps else " --taps %d" % arguments.taps))
        summary = run.summary()
        total += summary["cycles"]
        print("%-10s cycles %5d ops %3d words %5d (A %4d) blocks %2d dropped %s "
              "latency_est %3d/%3d counters %s" % (
                  name, summary["cycles"], summary["ops"], summary["words"],
                  summary["section_a"], summary["blocks"], summary["dropped"],
                  summary["latency_estimate"], summary["complete_estimate"],
                  summary["counters"]))
    print("total cycles %d" % total)


if __name__ == "__main__":
    main()
