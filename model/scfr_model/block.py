from dataclasses import dataclass, field

from . import arith, registers
from .partition import LEAD_IN, process_block, main_tap

PARTITIONS = 4
BLOCK_WORDS = 128
NEW_WORDS = 124
LEAD_IN_WORDS = 4
READS_PER_BLOCK = 256
DROP_THRESHOLD = 56
READ_AFTER_ACCEPT = 12  # read issue edge >= accept edge + 12
GATE_WORD = 4  # the first read of a block waits for input word 4
RESET_TO_FIRST_WORD = 5  # words accepted from release edge + 5
INITIAL_RELEASE_EDGE = -3  # the testbench releases every reset pin just after edge -3
FIRST_WORD_EDGE = INITIAL_RELEASE_EDGE + RESET_TO_FIRST_WORD
OUTPUT_WORDS = NEW_WORDS

# Budget maxima and an assumed collector pipeline. They only place output words and
# counter events in time; the read schedule and the drop rule above are cycle-exact.
READ_TO_COL = 80
COL_TO_SRAM = 6
SRAM_TO_OUT = 6
ROTATION_DECISION = 4
EVENT_WINDOW = 90  # events of a read appear within this many edges
# A block's first payload word read this many edges before the previous block's last
# word was also written that long before, since every partition has the same latency,
# so the collector must send it in the cycle after that last word. The margin covers
# the collector's registered write progress and a first read up to 4 edges early.
RESTART_MARGIN = 16


@dataclass
class BlockRecord:
    """One block of a segment: its words, drop decision, read edges and results."""

    index: int
    partition: int
    first_edge: int  # absolute accept edge of word 0
    words: int  # input words of the block accepted (up to 128)
    dropped: bool
    remaining: int  # R_p(t - 1) at the drop decision
    block_set: object = None
    reads: list = field(default_factory=list)  # absolute issue edges of b = 0.. issued
    result: object = None  # partition.BlockResult, None if nothing was read
    rotation: int = 0
    turn: int = None  # D of the rotation alignment, None if not compared
    output_edges: list = field(default_factory=list)  # estimate per output word


@dataclass
class ExpectWord:
    first_input_edge: int  # absolute accept edge of the word carrying symbol k = 0
    last_input_edge: int  # absolute accept edge of the last input word the word needs
    data: int  # 128-bit out_data
    block: int
    word: int
    segment: int
    output_edge: int  # estimate
    restart: bool = False  # must leave in the cycle after the previous word
    phase_restart: bool = False  # out_phase_restart: not aligned to the block before
    symbol_index: int = 0  # run symbol that output symbol 0 equalizes (8 a valid cycle)


@dataclass
class SegmentResult:
    origin: int  # absolute edge of this segment's edge 0
    cleared: int  # first edge at which the counters belong to this segment
    accept_edges: list
    blocks: list
    expect: list
    events: list  # (absolute edge estimate, counter address, count)


@dataclass
class RunResult:
    fir_taps: int
    segments: list
    expect: list  # section A then section B
    section_a: int  # words in section A (0 without an rx reset)
    sections: list  # expect index of the first word after each rx reset
    counters: dict  # counter name -> value at the end, after the last reset and clear
    read_values: dict  # op index -> expected read data
    last_output_edge: int  # estimate


def even_at_least(edge):
    return edge + (edge & 1)


def remaining_reads(blocks, partition, edge):
    """R_p(edge) on absolute edges: read slots still to issue after edge, over every
    block of the partition whose dist_first was loaded at or before edge."""
    total = 0
    for block in blocks:
        if block.partition != partition or block.dropped:
            continue
        if block.first_edge + 4 > edge:
            continue
        total += READS_PER_BLOCK - sum(1 for read in block.reads if read <= edge)
    return total


def schedule_reads(accept_edges, first_word, words, origin, previous_read):
    """Issue edges of buffer words b = 0..255 that can be issued, absolute."""
    reads = []
    last = previous_read
    for b in range(READS_PER_BLOCK):
        word = max(b >> 1, GATE_WORD)
        if word >= words:
            break
        edge = accept_edges[first_word + word] + READ_AFTER_ACCEPT
        edge = max(edge, origin + 2 if last is None else last + 2)
        edge = origin + even_at_least(edge - origin)
        reads.append(edge)
        last = edge
    return reads


def block_samples(samples, first_word, words):
    chosen = samples[8 * first_word: 8 * (first_word + words)]
    return ([s[0] for s in chosen], [s[1] for s in chosen], [s[2] for s in chosen])


def pack_output(symbols):
    word = 0
    for k, (real, imag) in enumerate(symbols):
        word |= ((real & 0xFF) | ((imag & 0xFF) << 8)) << (16 * k)
    return word


def rotation_counts(current, previous):
    """Matches of the current block's lead-in outputs 8 to 31, turned by 0 to 3 quarter
    turns, with the previous block's last 24 outputs, by decision code."""
    counts = []
    for turn in range(4):
        counts.append(sum(
            arith.decision_code(arith.rotate(turn, current.out[n]))
            == arith.decision_code(previous.out[n + 992])
            for n in range(8, LEAD_IN)))
    return counts


def rotation_turn(current, previous):
    """D: the quarter turn with the most matches, ties to the smaller."""
    counts = rotation_counts(current, previous)
    return counts.index(max(counts))


def run_segment(accept_edges, samples, origin, cleared, config, fir_taps, segment,
                symbol_offset=0):
    """Distributor, partitions and collector for the words of one rx reset period.
    symbol_offset is the run symbol index of the segment's stream symbol 0."""
    lag = main_tap(fir_taps)
    total_words = len(accept_edges)
    blocks = []
    last_read = [None] * PARTITIONS
    events = []

    # DISTRIBUTOR AND READ SCHEDULE
    j = 0
    while NEW_WORDS * j < total_words:
        first_word = NEW_WORDS * j
        partition = j % PARTITIONS
        first_edge = accept_edges[first_word]
        words = min(BLOCK_WORDS, total_words - first_word)
        remaining = remaining_reads(blocks, partition, first_edge - 1)
        block = BlockRecord(j, partition, first_edge, words,
                            remaining > DROP_THRESHOLD, remaining)
        if block.dropped:
            events.append((first_edge + 1, registers.CNT_DROP, 1))
        else:
            block.block_set = config.set_for_block(first_edge)
            block.reads = schedule_reads(accept_edges, first_word, words, origin,
                                         last_read[partition])
            if block.reads:
                last_read[partition] = block.reads[-1]
        blocks.append(block)
        j += 1

    # PARTITION ARITHMETIC AND EVENTS
    for block in blocks:
        if block.dropped or not block.reads:
            continue
        first_word = NEW_WORDS * block.index
        intensity, d_real, d_imag = block_samples(samples, first_word, block.words)
        result = process_block(intensity, d_real, d_imag, block.block_set, fir_taps)
        block.result = result
        for n in range(result.length):
            read = block.reads[n >> 2]
            if result.sat[n]:
                events.append((read, registers.CNT_SATURATE, 1))
            if result.symerr[n]:
                events.append((read, registers.CNT_SYMERR, 1))
        if result.anchor_event:
            events.append((block.reads[GATE_WORD * 2], registers.CNT_ANCHOR, 1))

    # COLLECTOR
    expect = []
    previous = None  # previous block if it was delivered
    rotation = 0
    last_out = None
    for block in blocks:
        if block.dropped:
            previous = None
            continue
        if block.result is None:
            previous = block
            continue
        if previous is not None and previous.result is not None:
            block.turn = rotation_turn(block.result, previous.result)
            rotation = (rotation + block.turn) % 4
        block.rotation = rotation
        first_word = NEW_WORDS * block.index

        def written(sram_word):
            return block.reads[2 * sram_word + 1] + READ_TO_COL + COL_TO_SRAM

        ready = written(3) + SRAM_TO_OUT + ROTATION_DECISION
        if last_out is not None:
            ready = max(ready, last_out + 1)
        restart = (previous is not None and len(previous.reads) == READS_PER_BLOCK
                   and block.reads[2 * LEAD_IN_WORDS + 1] + RESTART_MARGIN <= previous.reads[-1])
        # The first block of the segment and the first after a drop are compared with
        # nothing, so their first word carries the phase mark
        phase_restart = previous is None
        for i in range(min(OUTPUT_WORDS, block.words - LEAD_IN_WORDS)):
            symbols = [arith.rotate(rotation, block.result.out[LEAD_IN + 8 * i + k])
                       for k in range(8)]
            out_edge = max(ready, written(LEAD_IN_WORDS + i) + SRAM_TO_OUT)
            block.output_edges.append(out_edge)
            ready = out_edge + 1
            last_out = out_edge
            # y[n] equalizes symbol n - c but needs the field of symbol n, so the
            # word's data are complete with input word 4 + i whatever the lag
            carrier = first_word + (LEAD_IN + 8 * i - lag) // 8
            completing = first_word + (LEAD_IN + 8 * i + 7) // 8
            expect.append(ExpectWord(accept_edges[carrier], accept_edges[completing],
                                     pack_output(symbols), block.index, i, segment, out_edge,
                                     restart and i == 0, phase_restart and i == 0,
                                     symbol_offset + 8 * first_word + LEAD_IN + 8 * i - lag))
        previous = block

    return SegmentResult(origin, cleared, accept_edges, blocks, expect, sorted(events))


def run(cycles, ops, fir_taps=2):
    """Whole-block model.

    cycles: one entry per rx edge of the bench (in.hex line c is sampled at edge c),
    None for in_valid low or a list of eight (intensity, I product, Q product).
    ops: registers.Op list in edge order. Returns a RunResult.
    """
    config = registers.ConfigTimeline(ops, fir_taps)
    resets = [op for op in ops if op.opcode == registers.OP_RX_RESET]

    # SEGMENTS BETWEEN RX RESETS
    # Words before a segment's start are discarded but still count in the run's symbols.
    # A reset's param is r - a, so 0 is a pulse between two edges.
    bounds = []
    start, cleared = FIRST_WORD_EDGE, 0
    for reset in resets:
        if reset.edge < start:
            raise ValueError("rx reset at edge %d before the previous one's first word at %d"
                             % (reset.edge, start))
        bounds.append((start, cleared, reset.edge + 1))
        start, cleared = reset.edge + reset.param + RESET_TO_FIRST_WORD, reset.edge + 1
    bounds.append((start, cleared, len(cycles)))
    segments = []
    for number, (start, cleared, stop) in enumerate(bounds):
        accept_edges = [edge for edge in range(start, stop) if cycles[edge] is not None]
        samples = [sample for edge in accept_edges for sample in cycles[edge]]
        symbol_offset = 8 * sum(1 for edge in range(start) if cycles[edge] is not None)
        segments.append(run_segment(accept_edges, samples, start, cleared, config, fir_taps,
                                    number, symbol_offset))

    # COUNTERS
    counters = {}
    read_values = dict(config.read_values)
    for index, op in enumerate(ops):
        if op.opcode in (registers.OP_READ, registers.OP_READ_AFTER_TRAFFIC) \
                and op.addr in registers.COUNTERS:
            read_values[index] = counter_value(segments, config, op.addr, op.edge)
    end = len(cycles) + 100000
    for addr, name in registers.COUNTERS.items():
        counters[name] = counter_value(segments, config, addr, end)

    expect = [word for segment in segments for word in segment.expect]
    sections = []
    for segment in segments[:-1]:
        sections.append((sections[-1] if sections else 0) + len(segment.expect))
    section_a = sections[0] if sections else 0
    last_output = max((word.output_edge for word in expect), default=0)
    return RunResult(fir_taps, segments, expect, section_a, sections, counters, read_values,
                     last_output)


def counter_value(segments, config, addr, edge):
    """Counter value read at an edge.

    An event is counted by the read edge of its lane word. The value is refused
    when an event could still be in flight at the read or at a clear, because the
    testbench reads counters only after traffic has drained.
    """
    segment = [s for s in segments if s.cleared <= edge][-1]
    start = segment.cleared
    for clear_edge, clear_addr in config.clears:
        if clear_addr == addr and start <= clear_edge <= edge:
            start = clear_edge
    count = 0
    for event_edge, event_addr, amount in segment.events:
        if event_addr != addr:
            continue
        for boundary in (start, edge):
            if boundary != segment.cleared and boundary - EVENT_WINDOW < event_edge <= boundary + 20:
                raise ValueError("counter 0x%03x at edge %d races an event at edge %d"
                                 % (addr, boundary, event_edge))
        if start < event_edge <= edge:
            count += amount
    return min(count, (1 << 32) - 1)
