Reference model runs
====================

The bit-exact Python model of the SCFR block lives in ``model/scfr_model``. It has the
partition arithmetic (``arith.py``, ``partition.py``), the block-level cycle model of the
distributor, read schedule, commit timing, collector and counters (``block.py``,
``registers.py``) and the stimulus channel (``channel.py``). The testbench vectors in
``tests/cases`` are written by ``model/gen_vectors.py``. Every figure below was produced
with python3 3.11, and the studies use numpy only for the floating-point reference.
Worker counts are fixed at eight processes.

Tap count
---------

FIR_TAPS is 2. The sizing rule takes the tap count whose partition comes nearest the
estimate of 28,000 cells, and the synthesized datapath came to 69,477 cells with 2 taps,
73,997 with 3, 77,963 with 4 and 82,422 with 5 (synthesis figures, not repeated here).
The default is set in ``scfr_part``, ``scfr_part_datapath``, ``scfr_fir``,
``scfr_anchor_search``, ``scfr_config``, ``scfr_distributor`` and ``scfr_top``, and as
FIR_TAPS in ``gen_vectors.py`` and ``evm_study.py``.

With two taps the main tap is c = 0, so y[n] = h0 E[n] + h1 E[n-1] and the output stream
no longer lags the input. A two-tap causal FIR cancels only one side of the dispersion.
The dispersion run's set is the main tap 251 and one post-cursor tap (0, -25j), which
cancels the earlier neighbour, while the later neighbour stays (see the EVM study).

The generator writes every coefficient set as a main tap with post-cursor and pre-cursor
taps, and ``partition.place_taps`` puts them around index c, so all runs build for
FIR_TAPS 2 to 5 (``--taps N --out DIR``). We generated all eleven runs for 3, 4 and 5
into ``build/verif2``. Before the stimulus changes of the mutant work below, the
FIR_TAPS = 3 files equalled the previously committed vectors byte for byte (expect.hex
compared on its old 40 digits).

Read schedule choice
--------------------

The specification lets a partition issue the read of buffer word b as soon as input word
b >> 1 has been accepted 12 edges earlier, and it also fixes the datapath latency for every
symbol pair. The two conflict when the input pauses inside a lead-in, because the common
gain needs the FIR output y[m* + c] (up to pair 16, input word 4) before out[0] may leave.
The model therefore gates the first read of every block on input word 4: buffer word b is
read only when input word max(b >> 1, 4) was accepted at least 12 edges before. Output
data do not depend on this choice. We ran the overflow and pauses runs without the gate
and got the same expected words and counters, because the drop decisions move by 2 read
slots (54 and 62 against the limit of 56) and stay on the same side.

The RTL gates its first read on input word 4 in the same way (``scfr_read_control``), so
the model and the RTL issue every read at the same edge. Before the gate, a debug copy of
the bench showed the RTL reading each block 4 edges ahead of the model in steady traffic,
and outputs, counters and drops still agreed in every run of that time. The pauses run now
holds a block that fails without the gate (section New runs).

Vectors
-------

Command: ``python3 model/gen_vectors.py`` (all runs, about 3 s). Each run directory has a
README.txt naming the generator and its own command.

============  ======  ====  =====  =======  ===========================================
run           cycles  ops   words  dropped  counters SYMERR / SATURATE / ANCHOR / DROP
============  ======  ====  =====  =======  ===========================================
anchors       3,306   14    2,232  none     2,729 / 0 / 4 / 0
cfg_reset     2,218   14    1,488  none     1,320 / 0 / 0 / 0
commit        2,604   27    1,860  none     4,004 / 0 / 0 / 0
dispersion    2,506   7     1,488  none     1,650 / 0 / 0 / 0
errors        3,122   16    1,240  none     1,578 / 31 / 0 / 0
extremes      1,706   10    992    none     5,197 / 181 / 0 / 0
halfrate      2,864   4     1,182  none     1,209 / 0 / 0 / 0
overflow      5,370   9     4,148  28, 29   2,706 / 0 / 0 / 2
pauses        2,880   4     1,172  none     1,161 / 0 / 0 / 0
rx_reset      2,804   9     2,042  none     1,108 / 0 / 0 / 0
tx_reset      2,008   5     1,286  none     1,152 / 0 / 0 / 0
workload      3,370   5     2,604  none     2,225 / 0 / 0 / 0
============  ======  ====  =====  =======  ===========================================

The counters are those read after the traffic has drained, before the clears that some
runs add at the end. The twelve runs total 34,758 cycles. The overflow run is the only
one above 3,500 cycles: at the full input rate the backlog grows 16 cycles a rotation,
and the first block is dropped only at block 28. Six blocks of 31-in-32 traffic follow the drops,
where the partitions freed by the drops finish blocks before the collector reaches their
end. A debug copy of the bench counted two rotation compares there that start before the
previous block's last word is issued, which no run reached before. In the rx_reset run, section A holds 1,050
words. With two taps the dispersion run leaves 1,650 decision errors against 502 with
three.

Counters are read by AXI after the traffic has drained. The model refuses any counter
read or clear that an event could still reach (an event is placed at its buffer read and
may appear up to 90 edges later), so every expected value is free of races.

Each run directory holds these files, one value a line:

=============  ======  ==========================================================
file           digits  content
=============  ======  ==========================================================
counts.hex     32      cycles, ops, expected words, words in section A
in.hex         61      {3'b0, in_valid, in_data[239:0]}, line c sampled at edge c
ops.hex        32      edge, opcode, param, address, data
expect.hex     48      [191:160] completing input edge, [159:128] first symbol's
                       input edge, [127:0] out_data
restarts.hex   8       index in expect.hex of a block's first word that must leave
                       in the cycle after the previous block's last word
=============  ======  ==========================================================

The completing input edge is the accept edge of the last input word that the output
word needs. Output word i of a block needs input words up to 4 + i of the block whatever
the lag, because y[n] equalizes symbol n - c but needs the field of symbol n. The first
symbol's edge is that of input word (32 + 8i - c) / 8, rounded down, which is the same
word for c = 0 and the word before for c = 1 or 2.

Latency
-------

The bench keeps FIGURE max_latency_cycles measured from the first symbol's input edge,
now printed in every run, and adds FIGURE max_latency_from_complete_cycles. A word fails
if it leaves more than 600 cycles after the later of its two input edges, and, in runs
without input pauses, also if it leaves more than 600 cycles after its first symbol's
edge. With two taps both edges are the same word, so the two figures agree and every run
holds the 600-cycle limit from the first symbol.

Command: ``tests/run_bench.sh``, on the RTL of commit 5b58b4d, whose first read of a
block waits for input word 4. The FIR_TAPS = 3 column is older. It comes from the RTL
before that gate, which read every block 4 edges earlier, and was not rerun.

============  ========================  ==============================
run           FIR_TAPS = 2, first       FIR_TAPS = 3 before the gate,
              symbol and completion     first symbol / from completion
============  ========================  ==============================
workload      466                       464 / 463
rx_reset      466                       464 / 463
cfg_reset     466                       464 / 463
tx_reset      466                       464 / 463
pauses        466                       488 / 463
overflow      556                       554 / 553
commit        467                       465 / 464
errors        467                       1,088 / 464
anchors       466                       464 / 463
extremes      466                       464 / 463
dispersion    467                       465 / 464
halfrate      347                       not run
============  ========================  ==============================

With two taps the two figures are equal in every run. The FIR_TAPS = 3 column comes from
a copy of the RTL with its defaults at 3 in ``build/verif2/root3``, run with this bench on
``python3 model/gen_vectors.py --taps 3 --out build/verif2/cases_final3``. All eleven runs
of that time passed there too. The errors run's 1,000-cycle pause lands inside one output
word and gives 1,088 cycles from the first symbol but 464 from completion, so the rule
passes it while the first-symbol figure is still reported.

The rule was seen to fail. With the FIR_TAPS = 3 bench, workload failed when every
first-symbol edge of its expect.hex was moved 150 cycles earlier (601 cycles at word
130), and errors, a pause run, failed when both edges were moved 200 cycles earlier
(601 from completion) but passed with only the first-symbol edge moved, as it should.

Block restarts
--------------

The bench also checks that the collector starts a block without a bubble. The model
marks a block's first word in restarts.hex when its lane word was read by its partition
at least 16 edges before the last read of the previous delivered block of the same
segment (``block.RESTART_MARGIN``). Every partition has the same latency, so that word
was written as long before, and it must leave in the cycle after the previous block's
last word. The runs mark 164 restarts, and the bench checked 160 of them (the other four
fall in section A of the rx_reset run after the reset), each without a gap. The
smallest read margin between consecutive delivered blocks in the runs is 62 edges, so
every such block start is marked. The check was seen to fail on the top-level mutant that never
starts a block directly after the last word of the previous one (20 errors in
workload, "starts a block at edge 595, 2 cycles after the previous block's last word").

New runs
--------

Two additions answer review rows S3 and C4 of the SCFR design review. The RTL passes all
twelve runs.

- ``halfrate`` (seed 112) sends ``in_valid`` every other cycle from edge 0 for nine blocks
  and 70 words (1,186 words), and then nothing. A partition reads a block in 512 cycles
  and gets one every 992, so its reads never wait for a word and a block leaves at the
  pace of its partition's writes. Symbols already in the pipeline must leave without
  more input, which a datapath that holds would not do, and the last partial block must
  drain. All 1,182 expected words left, the 9 marked block starts followed the previous
  block without a gap, and the latency was 347 cycles against the model's estimate of
  368.
- ``pauses`` gains block 8 with lead-in symbols 1 to 25 on the middle ring, an
  inner-ring anchor at symbol 26 in input word 3, and a 200-cycle pause after its input
  word 2. The generator stops if the model does not find m* = 26. The run now has 2,880
  cycles and 1,161 decision errors, and its latency stays at 466 cycles.

Without the gain rule the new block fails. We copied ``rtl/`` to
``build/verif3/rtl_nogate`` and restored the old read condition there
(``read_issue = read_phase && (readable_now > {1'b0, read_word[7:1]})``), then ran
``SCFR_BENCH_BUILD=build/verif3/tb_nogate SCFR_BENCH_RTL=build/verif3/rtl_nogate
tests/run_bench.sh pauses halfrate``. ``SCFR_BENCH_RTL`` selects the RTL folder of the
script. The partition's own assertion stopped pauses:

.. code-block:: text

   [1727000] %Error: scfr_part_datapath.sv:298: Assertion failed in scfr_tb.dut.u_part0.u_datapath.gain_ready_at_first_output: 'assert' failed.

Built again with ``--no-assert``, the bench compared every word and found all 124 words
of block 8 wrong, each symbol scaled by another gain:

.. code-block:: text

   ERROR at rx edge 2280: output mismatch at word 992 of section - (block 8, word 0 in block), out edge 2280: expected 30cfcfcff0f030d1301033f011efcf10 got 38cbccc6efee39ce35153af014eec90f
   SUMMARY test pauses: 1172 words after the last rx reset, 0 before it, 124 mismatches, ...

On the same copy, the pauses vectors of commit 5b58b4d and the halfrate run passed, the
latter at 339 cycles.

Anchor study
------------

Command: ``python3 model/anchor_study.py`` (FIR_TAPS = 2, 10,000 blocks, 19 s), then
``--taps 3`` (10,000 blocks) and ``--taps 5 --blocks 2000``.

========  ======  =============  ===========================  ===================
FIR_TAPS  blocks  anchor events  blocks exact up to rotation  anchor index m*
========  ======  =============  ===========================  ===================
2         10,000  0              10,000                       1 to 12, mean 1.98
3         10,000  0              10,000                       1 to 12, mean 1.98
5         2,000   0              2,000                        2 to 10, mean 2.92
========  ======  =============  ===========================  ===================

Two and three taps give the same figures, because both search the anchor from symbol 1
and the noise-free blocks equalize exactly either way. The four output rotations came
out 2,513, 2,530, 2,533 and 2,424 times, and no block raised a SAT or SYMERR event. Note
that noise-free 16-QAM at s^2 = 20 gives integer intensities and products, so this
stimulus has no front-end rounding at all.

EVM and widths
--------------

Command: ``python3 model/evm_study.py`` (FIR_TAPS = 2, 400 blocks a case, 4,000 blocks a
width case, 14 s), and ``python3 model/evm_study.py --taps 3`` for the second column.
EVM is the rms error of the payload (y[32] to y[1023]) over the rms grid amplitude, after
removing each block's best quarter turn. The floating-point reference runs the same
algorithm (ratios, carried field, FIR, anchor and common gain) once on the quantized
front-end samples and once on the exact field. The SNR is symbol energy over noise
(noise 0.316 per component for 30 dB). Dispersion is a neighbour tap of 0.1j on both
sides. With two taps it is equalized by the committed set 251, (0, -25j) in s1.8, and
with three by (0, -25j), 251, (0, -25j).

=============================  ==========  ===================  ==================  =================================  ======================
case                           bit-exact   float, quantized in  float, exact in     wrong decisions, model / float     bit-exact, FIR_TAPS 3
=============================  ==========  ===================  ==================  =================================  ======================
no dispersion, noise-free      1.03 %      0.00 %               0.00 %              0 / 0 of 396,800                   1.03 %
taps 0.1j, noise-free          24.43 %     29.38 %              20.62 %             33,279 / 13,576                    14.56 %
taps 0.1j, SNR 30 dB           26.30 %     26.80 %              21.55 %             55,993 / 17,882                    18.76 %
no dispersion, SNR 30 dB       18.14 %     14.25 %              6.27 %              19,680 / 0                         18.12 %
=============================  ==========  ===================  ==================  =================================  ======================

With three taps the exact-input float reference reached 2.84 % and 6.95 % on the two
dispersed cases and made 0 and 70 wrong decisions. With two taps the later neighbour is
left in every symbol and in the single-symbol anchor, so even the exact-input float
reference stays at about 21 %. The undispersed cases do not depend on the tap count.

Model EVM in percent along the payload, by eighths (FIR_TAPS = 2):

===============================  ====  ====  ====  ====  ====  ====  ====  ====
case                             1     2     3     4     5     6     7     8
===============================  ====  ====  ====  ====  ====  ====  ====  ====
no dispersion, noise-free        0.5   0.7   0.8   1.0   1.1   1.2   1.3   1.4
taps 0.1j, noise-free            21.3  22.4  23.3  23.8  24.6  25.4  26.5  27.7
taps 0.1j, SNR 30 dB             22.1  23.1  24.1  25.4  26.6  28.0  29.3  30.5
no dispersion, SNR 30 dB         8.5   11.1  13.8  16.5  18.9  21.0  23.1  25.3
===============================  ====  ====  ====  ====  ====  ====  ====  ====

The error grows along the block as a random walk. The carried field multiplies 1,000
ratios, each made from an intensity and a product rounded to whole LSBs, and with s^2 = 20
an inner-ring product is only about 40 LSBs. The floating-point algorithm on the same
quantized samples drifts just as much, while on the exact field it stays at the level set
by the noise and the single-symbol anchor. The cost therefore lies in the 10-bit
front-end format and the free-running recursion, not in the internal widths. Stimulus
whose intensities and products are exact integers (the first case and the anchor study)
hides it.

Widths on the dispersed stimulus, largest unsaturated magnitude of a component, with the
FIR_TAPS = 3 figures where they differ:

=====  ======  ================  ======================  ================  ======================
stage  limit   noise-free        saturated (noise-free)  SNR 30 dB         saturated (30 dB)
=====  ======  ================  ======================  ================  ======================
r      32,767  18,428            0                       23,546            0
P2     32,767  19,705            0                       23,767            0
R4     32,767  20,850            0                       22,537            0
E      511     698               772                     744               294
y      2,047   2,208 (2,278)     122 (69)                2,208 (2,333)     62 (53)
G      32,767  30,027 (21,438)   0                       31,053 (23,140)   0
=====  ======  ================  ======================  ================  ======================

The ratio, pair and four-symbol products never saturated in 8,000 dispersed blocks and
keep about half a bit of headroom (a ratio of 9 against a limit of 16). The carried field
E and the FIR output y do saturate. Their nominal peak is a field magnitude of 5.09 s
(364 LSBs), but the amplitude drift above takes it past 511 late in some blocks. The
gain G comes within 0.08 bits of its limit with two taps, against 0.50 bits with three.
No SAT event was raised, because only the ratio
stage reports one.

Stream latency
--------------

Command: ``python3 model/stream_study.py`` (FIR_TAPS = 2, 12,000 edges a stream, 1.4 s),
and ``--taps 3`` for the figures in brackets. The read schedule is exact. Output edges
are estimated from the latency budget: read issue to collector write 80 + 6 cycles,
collector read to ``out_data`` 6 cycles, and 4 cycles for the rotation decision.

=====================  ===========  ============  ======================  ======================
stream                 input words  output words  latency min/max         last input, last output
=====================  ===========  ============  ======================  ======================
half rate              6,000        5,996         122 / 368 (124 / 370)   11,998, 12,322
31 in 32               11,625       11,621        122 / 487 (123 / 488)   11,998, 12,483
=====================  ===========  ============  ======================  ======================

Every input word but the first four left, the last partial block included, and no symbol
exceeded 600 cycles. These latencies are estimates. The testbench measures the RTL.

Self-tests
----------

Command: ``python3 tests/model/test_model.py`` (11 tests, 1.6 s): the RECIP bound
(R within 2 LSBs of 2^(12+e)/x for every 10-bit operand and 28,000 24-bit operands), clean blocks
decoded up to one rotation for FIR_TAPS 2, 3 and 5, the anchor landing on (t, t), the tap
placement for FIR_TAPS 2 to 5, the drop rule against an edge-by-edge count of read slots
(blocks 28 to 31 dropped at the full rate), and the vector files (format, counts, even op
edges, the two input edges of every expected word, restarts.hex, and three runs
regenerated byte for byte).

Each check was seen to fail on a bad input. The first four faults below were run when
the tests were written, against copies of the model and of the vectors in
``build/model``. The last three were run now, against copies in ``build/verif2/fault``
and the model itself (restored afterwards):

=============================================  =============================================
fault                                          failing tests
=============================================  =============================================
RECIP seed 5 raised by 40                      Reciprocal (2), regenerated vectors (6)
drop limit 64 instead of 56                    DropRule
FIR Q rounding shift 7 instead of 6            CleanBlock, regenerated vectors (6)
one hex digit of commit/expect.hex             regenerated vectors (commit/expect.hex)
main tap placed at index 0                     CleanBlock, TapPlacement
completing edge one input word late (pauses)   formats (pauses)
restarts.hex naming word 0 (workload)          formats (workload)
=============================================  =============================================

The vector copy is selected with ``SCFR_CASES=<directory>``.

Mutants
-------

Commands: ``signoff run signoff/scfr_top.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/so/top`` and the same for ``scfr_part`` with ``--out build/so/part``.
The survivors of the first run at FIR_TAPS = 2 were answered with these stimulus and
bench changes, each tried on the mutant first with the sign-off's own compiled bench:

- anchors: a lead-in without an anchor in each of the four partitions (ANCHOR = 4, so
  a partition's lost anchor event shows), and after the drain a SYMERR clear followed by
  a read of all four counters (a write elsewhere must not clear ANCHOR), then an ANCHOR
  clear. errors adds a SATURATE clear and overflow a DROP clear, each followed by reads
  of all four counters.
- overflow: six more blocks after the drops (above), and a five-cycle pause where a
  partition issues the last read of a block under backlog while its next block arrives,
  for a block in each buffer slot. The pause also covers a read schedule 4 edges earlier,
  as the RTL had before its first read waited for input word 4.
- errors: two more intensity glitch groups near the end of blocks 4 and 8, after which
  the next block's rotation is decided on 3 matches against 2, among them lead-in values
  beyond +32 whose negation must count as -48.
- extremes: anchors whose common gain depends on the reciprocal's low correction product
  (block 0) and on the rounding bit of the real gain at a small ``|y_a|^2`` (block 5), found
  by a search with an emulation of the RTL's gain pipeline.
- dispersion: input pauses after words 8 and 20 of blocks 5 and 8, long enough for the
  partition's reads to catch up, so that a gap inside a block meets the nonzero
  post-cursor tap.
- bench: the block restart check above.

=========  =================  ==================  ===============  ========================
level      all, before        all, after          control, before  control, after
=========  =================  ==================  ===============  ========================
top        25 of 30           27 of 30 (26)       11 of 20         13 of 20 (14), fails
partition  26 of 30           29 of 30 (26)       16 of 20         17 of 20 (14)
=========  =================  ==================  ===============  ========================

The bars are in brackets. Coverage after the changes: top lines 100 % (883 of 883) and
branches 99.4 % (330 of 332), partition lines 100 % (461 of 461) and branches 98.7 %
(154 of 156). The top control draw stays one short, because by our reading of the RTL
seven of its survivors cannot change an output in any run that the specification
allows:

- 91, select chain ``word_valid`` without reset: the stage before it is reset, and a
  receive reset reaches the logic for at least three edges even for a one-cycle pulse,
  so the flop is 0 from the second reset edge on.
- 94, partition 2 ``delay_first`` without reset: the line shifts every cycle and drains
  within its 30 stages, long before the first pair of a new block can reach it.
- 96, collector column 0 write enable without ``symbol_valid``: lane symbols arrive in
  runs of two, so an idle cycle never sits at slot 3.
- 97, SATURATE ``clear_first`` without reset: it can only clear a count that the reset
  has just zeroed.
- 101, partition 0 interim ``anchor_symbol`` of 31: it is overwritten before
  ``anchor_found`` rises, and the gain capture needs ``anchor_found``.
- 103, ANCHOR counter carry: needs 65,536 anchor events, at most one a block.
- 104, collector slot gate without its reset term: the slot registers have no reset, and
  every slot is reloaded before its word is written.

We swept an rx reset of two cycles over 21 points of a block period for 91, 94, 96, 97,
101 and 104, and none failed. The three top survivors of the other draw are 11 (an
extra read of partition 2's collector SRAM whose data nothing takes), 23 (the input
buffer's write address and data loaded while the write enable is low) and 18 (bit 6 of
DROP, which needs 64 drops, about 512 blocks or 63,500 cycles at the full rate). The
partition's survivors are 10 (the look-ahead's lane-1 ratio register clocked in gap
cycles, where the partition's held symbols give the same ratio again), 90 (the gain
capture's valid and found terms, which hold for every lead-in pair because the lead-in is
read without a gap), 99 (an even input word also writing banks 2 and 3 of lane 1, which
the odd word rewrites before any read, while the drop rule keeps the old block read by
then) and 100 (``out_first`` without reset, which drains during the reset).

With the twelve runs, on the RTL of commit 5b58b4d, we ran the same commands with
``--out build/so/v3_top`` and ``--out build/so/v3_part``:

=========  ===========  =======================  ===================  =====================
level      all          control                  lines                branches
=========  ===========  =======================  ===================  =====================
top        27 of 30     13 of 20 (14), fails     100 % (884 of 884)   99.4 % (332 of 334)
partition  29 of 30     16 of 20 (14)            100 % (462 of 462)   98.7 % (156 of 158)
=========  ===========  =======================  ===================  =====================

The top's survivors are the same ten as above, so the pending row for its control draw
stands. The partition's survivors are 10 (all) and 90, 98, 99 and 109 (control), as in
the run of ``build/so/part`` before these changes, which gave 28 of 30 and 16 of 20. The
difference in the first draw is mutant 28, which this time the tool set aside and
replaced, not a change of the stimulus. The bench passed every run at both levels, in
0.76 s of simulation for the twelve runs at the top and 0.71 s at the partition, with
the maximum latency between 347 (halfrate) and 556 cycles (overflow).

Four of the top's control survivors (91, 94, 97 and 104) are lost resets. Sign-off starts
each mutant run from zeros and again from all ones, but the bench held its power-up reset
for 18 edges, which flushes every start value long before the first word. The bench
therefore takes ``+power_up=pulse``. The three reset pins are high from the start, the
clocks run two rx edges on whatever the registers hold, and one pulse then asserts all three
resets between rx edges -3 and -2, so that a = r in every domain. That is the shortest reset
the SCFR interface allows (section Resets). The release edge is that of the held reset, so
the vectors are unchanged. No output is judged before the reset acts, and from the same
section the bench then requires:

- ``out_valid`` at 0 from edge a+5 up to edge r+5, where word 0 is accepted, and every word
  after that equal to the model's;
- every AXI ready and valid output at 0, and both responses known, at ``cfg_clk`` edges a+4
  to r+5;
- ``pt_out`` at 0 at ``tx_clk`` edges a+4 to r+6, and from r+7 on the ``pt_in`` of two edges
  before.

The twelve runs of ``designs/scfr_top.json`` keep the held reset, because the RTL's
assertions arm only after eight reset edges in a row. The pulse runs as an extra bench in
``signoff/scfr_top.toml`` from random start values (``+test=rx_reset +power_up=pulse
+verilator+rand+reset+2 +verilator+seed+2``), which sign-off uses in its coverage and
mutants checks, not in its bench check and not at a release. It is also the run ``pulse`` of
``tests/run_bench.sh``, which ``make ci`` runs from zeros, from all ones and from seed 2.

Each new check was seen to fail on a copy of the RTL with one fault (``build/faults``, the
bench built as ``tests/run_bench.sh`` builds it and run with ``+test=rx_reset
+power_up=pulse``):

===========================================  ================  =================================================================
fault                                        start             first error
===========================================  ================  =================================================================
north pass-through stage without reset       all ones, seed 2  ``pt_out is ... at tx edge a + 4 of the power-up pulse``
collector ``out_valid`` without reset        all ones          ``out_valid is 1 at edge 2, after the power-up pulse took effect``
configuration write ready at 1 in reset      zeros             ``AXI outputs not idle at cfg edge a + 4 of the power-up pulse``
===========================================  ================  =================================================================

On the RTL of commit b35a854 with the pulse, we ran the commands above with ``--out
build/so/top`` and ``--out build/so/part``. The partition's configuration has no pulse run,
and its bench changed only by the new option. ``build/so/top_base`` is the top's run on
the same commit before the change.

=============  =============  ====================  ==================  =====================  ====================
level          all            control               lines               branches               bench
=============  =============  ====================  ==================  =====================  ====================
top, before    27 of 30       13 of 20 (14), fails  100 % (914 of 914)  97.8 % (350 of 358)    12 runs pass
top, after     27 of 30       13 of 20 (14), fails  100 % (914 of 914)  99.4 % (356 of 358)    12 runs pass
partition      29 of 30       16 of 20              100 % (470 of 470)  97.1 % (165 of 170)    12 runs pass
=============  =============  ====================  ==================  =====================  ====================

The draw and the survivors are those of the runs before. The six branches that the pulse
adds are the assertions' arming counters seeing a reset shorter than eight edges, and
without the pulse run the top's branches are 97.8 %. The extra bench counts neither at a
release nor in the bench check, so the bench column is the design file's twelve runs.

The pulse kills none of the seven. We also compiled the bench with the mutated netlist that
sign-off wrote in ``build/so/top_base/mutants`` and ran the unmutated top and each of the
seven after the pulse from eight random starts (seeds 1 to 8). Every run passed, so no start
value separates them. With ``+power_up=pulse`` and all ones, all eight failed, the unmutated
top among them (below). The reasons:

- 91: ``word_valid`` loads a valid mark that is itself reset. Even a pulse clears the top
  at edges a+4 and a+5, so the value that the lost reset keeps at a+4 reaches registers
  that are still in reset, and from a+5 on its input is 0.
- 97: without its reset ``clear_first`` follows a clear request during the reset. Its only
  effect is to clear the low half of the SATURATE count at r+6 and the high half at r+7,
  where the reset has just set both and the event count to 0.
- 94: the delay line has 29 stages and keeps shifting during the reset, so its stale first
  marks have left it 29 edges after a+5. The first pair of the new stream enters it 40
  edges after the partition's release at r+6 (edge 43 in the pulse run). The stale marks
  come with no valid pair and only reload the output gain and threshold, which every
  block loads again before its first pair.
- 104: the slot register has no reset at all, and every slot is loaded again before the
  SRAM write that takes it.
- 96, 101 and 103 keep their reasons above.

The control figure is unchanged, so the pending row stands as written.

Miss: from all ones the pulse loses block 0. The run ``pulse`` fails on the unmodified RTL
from all ones (``SCFR_BENCH_START=ones tests/run_bench.sh pulse``). Every word of section A
mismatches, the first at out edge 235, and the bench stops at its limit of 200 errors:

.. code-block:: text

   ERROR at rx edge 235: output mismatch at word 0 of section A (block 0, word 0 in block), out edge 235: expected 2f16f5ce0a333017cc0c15d10e1015d4 got f2ee2f3313f034f237d033f1f0efed32

The distributor judges a block's first word with ``busy``, its copy of the partitions'
``dist_busy``, which is a plain flop. Word 0 is accepted at r+5 and judged at r+6 with the
copy loaded at r+5, which holds ``dist_busy`` as it was after edge r+4. The partitions are
cleared only from edge a+5, so with a = r the copy holds the flags from before the reset.
A debug copy of the bench showed all four at 1 and ``drop_event`` set at edge r+6, so
block 0 was dropped and DROP counted one. The SCFR interface allows no such drop: after a
receive reset no partition has reads left (section Drops), and the word at r+5 is word 0
of block 0 (section Requests that meet). A reset of one cycle or more clears the copy in
time. Block 0 goes to partition 0, so a random start passes only when that partition's
flag was 0 before the pulse. By the same reading a pulse in mid-traffic drops the first block after
it whenever partition 0's ``dist_busy`` was 1 before the pulse, which by the drop rule's
count is the case for about 400 of every 496 cycles at the full input rate. The bench's
reset ops last at least one cycle, so no run makes a pulse in mid-traffic, and that case
was not simulated.

Fix: the distributor now counts a partition as busy only once it has sent that partition a
block since reset (``served`` in ``rtl/top/scfr_distributor.sv``). A partition is busy only
while it holds a block, so the rule drops nothing that the old one kept in any run that
starts from a reset of a cycle or more. With the fix, ``pulse``, ``rx_reset``, ``workload``
and ``drop_turn`` pass from zeros, from all ones and from seed 2. The sign-off configuration
carries the random start alone, because a run that fails with no
mutant on stops both the coverage and the mutants check. With the all-ones pulse as a
second extra run (``--out build/so/top_ones``) both ended in ERROR and gave no figures.

The bench makes no AXI access in the first cycle after the pulse. Shown at the first
``cfg_clk`` edge after the pin rises, which is edge a+1, an access gets READY at a+2 and
its handshake at a+3, where the reset takes effect, and the RTL drops it without a
response. A trial of the bench that made the access (a write and a read) saw both
handshakes at a+3 and neither response within 128 cycles, and the run's own writes came
late. The interface document's rule for the first cycle after a configuration reset
(handshake at r+6) does not hold for a pulse, and the document does not say whether such a
transfer is abandoned or must complete.

On the RTL of commit fad1336, after the distributor's ``served`` flags, we ran the top
again with ``signoff run signoff/scfr_top.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/so_mut``:

=====  ========  ====================  ==================  ====================  ============
level  all       control               lines               branches              bench
=====  ========  ====================  ==================  ====================  ============
top    27 of 30  13 of 20 (14), fails  100 % (924 of 924)  99.4 % (358 of 360)   12 runs pass
=====  ========  ====================  ==================  ====================  ============

The mutants check took 455 s. Its control survivors are the same seven. In the other draw
11 and 18 survive as before, and 24 (the write gate of partition 0's lane-0 input buffer
with its enable stuck at 1) stands where 23 stood. Without the pulse run the branches are
97.8 %. The pulse run passed with no mutant on, or the check would have stopped. On the
same commit ``tests/run_bench.sh`` passed its 14 runs from zeros, with ``phase_selftest``
and the input buffer's unit bench, and a maximum latency of 560 cycles (drop_turn).

We then read each survivor's change, as the report gives it, against the SCFR interface
(sections Sample stream, Resets and Counters) for an input that the specification allows
and that shows the change at an output. We found none, for these reasons:

- 91, ``chain_rst_n`` stuck at 1 in the reset of the select chain's ``word_valid``. The
  flop then loads the valid mark of the last hop at every edge. That mark is itself reset
  from the first reset edge a+4, so the flop differs only in the cycle after a+4. Its
  loads (``out_valid``, ``out_phase_restart``, the rotation queue's pop and
  ``rho_active``) are all cleared at a+5 as well, because even a pulse holds the top in
  reset at a+4 and a+5. ``out_data`` is loaded through its gate during the reset, and
  ``word_valid`` does not select its value. From a+5 on both netlists hold the same state.
- 94, partition 2's ``delay_first`` without reset. The line keeps shifting during the
  reset, and the last stale mark enters it at the partition's first reset edge a+5, so
  all have left by a+34. The first pair of a new stream reaches the line at r+46 at the
  earliest. In between, a stale mark only reloads the output gain and threshold and
  raises ``col_first`` without ``col_valid``, which the collector ignores, and the first
  pair of the next block loads the gain and threshold again.
- 96, collector column 0 writing at ``position`` 3 without ``symbol_valid``. The partition
  sends each lane word as two pairs on consecutive cycles, starting at pair 0 of a block,
  and every later stage only delays them. ``position`` 3 therefore always follows a valid
  ``position`` 2 in the next cycle. A receive reset clears the column from a+4 to r+5 and
  the partition, whose ``col_valid`` is then 0, from a+5 to r+6, so no run is cut in a way
  that the column sees.
- 97, SATURATE's ``clear_first`` without reset. During the reset it follows the clear
  request, because ``clear_seen`` is held at 0. Every register that reads it is reset up
  to r+5, and at r+6 and r+7 the extra clear meets a low half, a high half and an event
  count that the reset has just set to 0, with no carry. From r+6 on ``clear_first`` is
  the same in both. A clear written during the receive reset leaves the count at 0 either
  way, as the SCFR interface requires (section Requests that meet).
- 101, partition 0's anchor search writing 31 to ``anchor_symbol`` while no anchor is
  found. That happens only while ``anchor_found`` is 0, and every step that sets
  ``anchor_found`` also writes ``anchor_symbol``. The gain capture needs ``anchor_found``,
  and the capture flops, which load ``anchor_target`` bit 0 while the reset holds their
  gate open, load it again at the second reset edge with the symbol cleared. After a pulse
  the gain's first stage can keep a value from that first edge, but the next capture
  pushes it ahead of its own data, and the gain register loads only the captured value.
- 103, ANCHOR's ``carry`` stuck at 0 at the high half. The carry rises only when the low
  half wraps, after 65,536 events since a reset or clear. An event is a block without an
  anchor, at most one a block, and a partition takes 512 cycles a block, so the four
  partitions give at most 4 events in 512 cycles and the carry needs 8,388,608 cycles.
  Each mutant run's script limits it to 10 s of CPU (``ulimit -S -t 10`` in
  ``build/so_mut/mutants/bench0``), and the compiled bench simulated at most 66 us a
  second in these runs, which is about 730,000 cycles in 10 s.
- 104, the reset term of the gate on slot 0 of column 0's lane 1. The slot has no reset,
  so it then keeps its value through the reset instead of loading the partition's symbol.
  After every reset the column counts from ``position`` 0, and slot 0 of each word is
  loaded at the word's own ``position`` 0, before the write at ``position`` 3 takes it.

So the top's control draw stays at 13 of 20. No bench case or option was added, and the
pending row gives these reasons.

We also ran the sign-off's compiled mutant bench (``build/so_mut/mutants/bench0``, with
``+signoff_mutant=N``) on two trial cases made with ``model/gen_vectors.py``'s ``Run`` and
kept only in ``build/exp``. Each has a 12-cycle receive reset, a SATURATE clear shown 4
edges after the reset starts, so that the request reaches the counters inside the reset,
and intensity glitches before and after it. The unmutated top and 91, 94, 96, 97, 101 and
104 all passed, and 102 and 95 failed, as a check that the option selects a mutant. A clear
whose request spans the release could not be placed: the op sequencer runs one access at
a time, and an access that has not finished at the release collides with the bench's own
access in the first cycle after the reset. Trials of the same kind with resets of two and
three cycles failed on the unmutated top (section Not checked).

Four-state reset check
----------------------

Command: ``python3 scripts/reset_xcheck.py`` (about 3 s, files in ``build/xcheck``,
``--build`` and ``--rtl`` select other folders). It compiles ``scfr_top`` from ``rtl/``,
the models in ``sim/`` and ``tests/xcheck/reset_xcheck_tb.sv`` with Icarus 13.0
(``iverilog -g2012 -gsupported-assertions``) and runs ``vvp -n``. Icarus stops at the
design's concurrent assertions unless told otherwise. ``-gno-assertions`` and
``-gsupported-assertions`` both compile the design, and we use the second because it
leaves out only the concurrent assertions and keeps the datapath's immediate one. The
Icarus 12.0 in ``/usr/bin`` cannot parse that labelled assertion, and the script then
fails.

The bench drives every input but the clocks to X for four cycles and then asserts the
three resets together, with ``scan_en`` and ``test_mode`` at 0. ``in_valid``,
``in_data`` and ``pt_in`` stay X until edge r+2 after the release. Traffic at 31 valid
cycles in 32 with random data follows, with a few AXI accesses. Then each reset comes
alone:

- an 8-cycle receive reset in an output burst after 200 words, with ``in_valid`` and
  ``in_data`` X from the assertion to edge r+2;
- a 10-cycle configuration reset with an AXI write in flight and every AXI input X,
  then a write and a read shown at the first ``cfg_clk`` edge after the release;
- a 12-cycle transmit reset with ``pt_in`` X.

From 8 edges of its own clock after the power-up reset to the end of the run, every
sampled edge must show known values on ``out_valid``, the AXI ready and valid outputs,
``pt_out``, and the partition ports at the top (``dist_valid``, ``dist_first``,
``dist_busy``, ``col_valid``, ``col_first``, ``sts_*``) with the distributor's
``block_valid``, ``block_dropped`` and ``drop_event``. The bench also requires the
output words after the receive reset to number the words accepted after it less the
four of the first lead-in, and both transfers after the configuration reset to finish.
The script passes only when the compile prints nothing, ``vvp`` returns 0, every phase
is reported, no other line appears and the last line is ``XCHECK PASS``.

On the RTL it passed with 1,301 output words, 210 before the receive reset and 1,089
after it for 1,093 words accepted. We tried three faults on copies of ``rtl/`` in
``build/verif3``, each with ``python3 scripts/reset_xcheck.py --rtl build/verif3/COPY
--build build/verif3/xcheck/NAME``:

==============  ===============================================================  ==========================================
copy            change                                                           result
==============  ===============================================================  ==========================================
rtl_noreset     ``scfr_write_control`` without the reset of ``written`` and      FAIL, ``out_valid`` X from edge 34, no word
                ``started``
rtl_gatedcount  ``written`` and ``started`` clocked through a gate on            FAIL on the word count only (496 words
                ``write_enable`` whose ``reset_active`` is tied to 0             after the reset for 2,439 accepted)
rtl_badgate     ``scfr_clock_gate`` with ``ENA = enable``                        PASS
==============  ===============================================================  ==========================================

The first line of the first failure:

.. code-block:: text

   XCHECK ERROR at rx edge 34: out_valid is 000000000000000x
   RESET XCHECK FAIL: 13 problems, see build/verif3/xcheck/noreset/run.log

The wrapper fault of review row R8 is not seen in four states. In this RTL every valid
mark, counter and state register is clocked without a gate, and the gates carry data,
configuration and rotation-count registers only. At power-up the gate enables are still
unknown at the first reset edge, and Icarus takes the unknown gated clock as a rising
edge, so the gated registers load their reset values even through a gate that would stay
shut in silicon. The two-state bench catches that copy in every run we tried (rx_reset,
cfg_reset and tx_reset), where the first word of block 0 already leaves as zeros.

Not checked
-----------

- Output timing, event timing and the collector SRAM overwrite margin are budget
  estimates in the model, not cycle-exact. The bench's restart check rests on the read
  schedule, which is exact, and on equal partition latencies.
- The bench takes a word as section B as soon as the rx reset pin rises. A word may still
  leave up to edge a+4, so with a reset of three cycles or fewer a word that leaves after
  the pin has risen fails the bench although the RTL behaves. We saw this in a sweep over
  reset points with a one-cycle reset, where every point passed with two cycles, and later
  in output bursts with two and three cycles (``ERROR at rx edge 655: output mismatch at
  word 0 of section B``, reset from edge 652 to 654). The runs use eight.
- The pass-through is left to the testbench, and the tx_reset run's expected words are
  the plain receive stream.
- A receive-reset pulse (a = r) in mid-traffic. Before the distributor's ``served`` flags it
  dropped, by reading the RTL, the first block after it whenever partition 0 was busy
  before it (section Mutants); the bench's reset ops last at least one cycle, so the fix is
  shown only for the power-up pulse.
- The rx_reset run resets at one point of the stream. The rtl_gatedcount copy above, whose
  collector write progress keeps its count through a receive reset, passed rx_reset and
  workload in the two-state bench.
