SCFR block specification
========================

The SCFR block rebuilds the optical field of one wavelength from a delay-interferometer
front end and removes residual chromatic dispersion with a short complex FIR. Each symbol
arrives as a 10-bit intensity and the I and Q products of two balanced interferometers. We
turn each product into a ratio of consecutive fields, carry the field from symbol to
symbol, equalize it and scale it onto the 16-QAM grid. The chip carries four blocks, one
per wavelength, each receiving 8 GBd 16-QAM.

The block runs at 1.1 GHz on ASAP7 and has two levels. The partition ``scfr_part`` is
placed four times (``u_part0`` to ``u_part3``). The top ``scfr_top`` holds the
distributor, the collector and its SRAMs, the configuration port, the error counters and
the transmit pass-through. Every SRAM is a ``fakeregfile_128x64`` (128 words of 64 bits,
one read and one write port), eight per partition and eight in the collector, 40 in all.
The memory release withdraws ``fakeram_256x128``. A build-time script makes a run-time
copy of the ASAP7 platform without that shape, and the flow reads only that copy.

The ports, the registers and the stream seen at the pins are specified in the SCFR
interface document. This document covers the units behind them.


Data flow
---------

The front end delivers one word of eight symbols per cycle, marked by ``in_valid``. The
distributor cuts the accepted words into blocks of 128 words (1,024 symbols). Block j
holds words 124j to 124j+127, and its first four words repeat the last four of block j-1.
These 32 symbols are the block's lead-in and the other 992 are its payload. Block j goes
to partition j mod 4. The four shared words are written into both partitions in the same
cycle to avoid stalling the input.

A partition works on one block at a time in two lanes. Lane 0 takes the even block
symbols and lane 1 the odd ones. Every symbol of the block, lead-in included, passes
through the ratio, the look-ahead, the carried field, the FIR and the common gain, and
leaves the partition as an 8-bit I/Q pair.

The collector stores each partition's output, one SRAM per lane, aligns the block's
90-degree rotation with the previous block, and sends the payload in stream order as
words of eight symbols, 124 words per block.

The payload rate is 8 x 992/1,024 = 7.75 symbols a cycle. The front end keeps
``in_valid`` high for at most 31 cycles in any 32. At that rate four blocks (496 new
words) arrive in 512 cycles, which equals the 256 read slots of two cycles that a
partition needs for one block. The partition has no slack at the highest allowed rate,
and a front end that breaks the rule builds a backlog of 16 cycles per rotation, which the
drop rule bounds.


Partition units
---------------

=======================  ==================================================================  ========================================
unit                     function                                                            pipeline
=======================  ==================================================================  ========================================
input buffer (per lane)  two blocks of the lane's symbols in four banks                      one read per lane every two cycles, two-cycle read
reciprocal (per lane)    1/I[n-1] of the previous symbol's intensity                         normalise, seed table, one Newton step
ratio (per lane)         r[n] = D[n] x 1/I[n-1]                                              multiply, then shift, round and saturate
look-ahead               products of two and four consecutive ratios across both lanes       feed-forward, multiply then round per product
carried field            E[n] = R4[n] x E[n-4] in four interleaved chains                    loop of two cycles
FIR (per lane)           ``FIR_TAPS`` complex taps on the field sequence                     taps, adder tree, round and saturate
anchor and common gain   one anchor on the equalized lead-in, one gain per block             ring test, reciprocal, gain, FIR outputs in a delay line
output                   gain multiply, round to 8-bit I and Q, error test                   registered at the east edge
control                  block start, lead-in count, read schedule, per-block configuration  valid marks travel with the data
=======================  ==================================================================  ========================================

Every stage after the buffer read carries a valid mark and never holds. The datapath from
the read register to the ``col_*`` port has one fixed latency for every symbol pair, at
most 70 cycles. From the issue of a buffer read to the last ``col_*`` output of that
word takes at most 80 cycles. The datapath itself (``scfr_part_datapath``) takes 54 cycles
at FIR_TAPS = 2 and 55 at 3 to 5, most of them in the gain's delay line.

Input buffer
~~~~~~~~~~~~

Lane L holds lane symbols q = 0 to 511, where lane symbol q is block symbol 2q+L. Input
word i gives each lane its symbols 4i to 4i+3. We store them as buffer word 2i (lane
symbols 4i and 4i+1) and buffer word 2i+1 (4i+2 and 4i+3), the earlier symbol in bits
29:0 and bits 63:60 unused. Buffer word b goes to bank b mod 4 at address
{slot, b >> 2}, where the slot (address bit 6) is the parity of the blocks that this
partition has received since reset. One write port per bank suffices because the two
words of one input word always fall in two different banks.

Reads issue on even edges only (the read slots, counted from edge 0 of the interface,
r+5), one word per lane, both lanes together, in order and block after block with no gap.
A partition alone has its first read slot two edges after the last edge at which it
samples ``rst_n`` low. The read of buffer word b may issue at edge c only if input word
b >> 1 was accepted at the top input at an edge t with c >= t + 12, and it issues at the
first read slot that allows it. The partition's input register loads that word at t + 4,
and the read waits at least eight edges after that. The macro returns the old word when
one address is read and written at one edge, and this margin keeps every read clear of
its own write.

The first read of a block waits longer. It issues only once input word 4 of the block is
readable too (``scfr_read_control``), so the lead-in and the words that the common gain
needs are read without a gap. The gain's delay line has a fixed length and relies on
this. A pause inside the first five words would otherwise let out[0] reach the gain
multiplier before a late anchor (m* up to 31) has given the gain.

The read takes two cycles. The address register loads at the slot edge, the macro samples
the address at the next edge, and the 4:1 bank select feeds the read register at the
edge after that. The word's two symbols enter the datapath on consecutive cycles, lower
symbol first. Symbol pairs (lane 0, lane 1) therefore arrive in runs of two cycles.

Reciprocal and ratio
~~~~~~~~~~~~~~~~~~~~

The reciprocal normalises its argument with a leading-one detector, takes a 12-bit seed
from a 32-entry table indexed by the five bits below the leading one, and refines it with
one Newton step (two multiplies). The ratio stage multiplies each component of the
product by the reciprocal, shifts back by the exponent, rounds and saturates. A saturated
ratio raises ``sts_sat`` for its lane.

Look-ahead and carried field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The carried-field loop advances two symbols a cycle and returns in two cycles. Each
update must therefore reach four symbols back. The look-ahead depth is the two lanes times the two
loop cycles. The look-ahead forms P2[n] = r[n] r[n-1] and then R4[n] = P2[n] P2[n-2]
outside the loop, and the loop computes E[n] = R4[n] E[n-4].

The four chains (n mod 4) are interleaved. Lane 0 carries chains 0 and 2 and lane 1
carries chains 1 and 3. A pair of symbols enters the loop each cycle, alternating between
chains (0, 1) and chains (2, 3). Each chain updates every other cycle. The first loop
cycle holds the complex multiply of the chain's field by R4. The second adds, rounds,
saturates and selects between the start value (n < 4) and the chain state. When a loop
slot carries no valid pair the chains keep their state. Reads come only in even cycles, so
the pairs keep their phase in the loop across any gap.

The next block's start value enters the loop in the cycle after the previous block's
last symbol. A bubble at the block boundary would build backlog at the highest input rate.

FIR
~~~

Each lane computes its outputs y[n] with ``FIR_TAPS`` complex taps from the field of both
lanes. The FIR is causal with its main tap at c = (FIR_TAPS - 1) div 2, so y[n] is the
equalized symbol n - c and the output stream lags the input by c symbols. Every output of
a block then needs only that block's own fields, and the lead-in supplies the history for
the payload.

``FIR_TAPS`` is 2 (section Cell counts and FIR_TAPS), so the main tap comes first
(c = 0), y[n] = h0 E[n] + h1 E[n-1] and the output does not lag the input. Two causal
taps cancel only the interference from the earlier neighbour (the post-cursor). The later
neighbour's interference stays in every symbol and in the anchor.

Anchor and common gain
~~~~~~~~~~~~~~~~~~~~~~

The absolute phase of the field cannot be observed. We start all four chains at block
symbol 0 from one value, set by the ring of I[0] at 45 degrees, and never re-anchor a
single chain. The phase and scale of the whole block are then fixed by one common gain,
fitted after the FIR on one equalized lead-in symbol (the anchor). Inner-ring and
corner-ring symbols of 16-QAM lie at 45 degrees up to a multiple of 90, and the anchor is
the first candidate whose intensity falls on one of those rings. The FIR outputs
wait in a delay line long enough for the gain to be known before out[0] reaches the gain
multiplier. The length is fixed and holds only because the lead-in enters the datapath
without a gap (section Input buffer).

A per-chain re-anchor on slicer decisions does not work here. Before the FIR the field
still carries dispersion and does not sit on the grid. Slicing one chain corrupts that
chain alone, and the four chains drift apart.

Output
~~~~~~

The output stage multiplies each FIR output by the gain, rounds to 8-bit I and Q, clamps
to -127 to 127 and tests the payload symbols against the decision levels. Pair m of the
block (out[2m], out[2m+1]) leaves on ``col_data`` with ``col_valid``, and ``col_first``
marks pair 0. All 512 pairs of a block leave in order.

Control
~~~~~~~

The partition latches ``cfg_*`` when it issues the first read of a block, and every unit
uses the set of the block that its current symbol belongs to. The drop test
(``dist_busy``) counts the read slots still to issue, as given in the interface
document.


Arithmetic
----------

Rounding means adding half an LSB and then shifting right (floor). Saturation clamps to
the stated range. The Python model and the RTL are bit-exact to this section.

Formats
~~~~~~~

===========================  ====================  ========================================
quantity                     format                range and reason
===========================  ====================  ========================================
intensity I                  u10                   front end
product D (each component)   s10                   front end
ratio r, products P2 and R4  s4.11                 magnitude at most 16 (intensity range)
field E                      s5.4                  magnitude about sqrt(I), at most 32
coefficient h                s1.8                  main tap 1.0, side taps below 2
FIR output y                 s5.6                  field range with two more fraction bits
gain G                       s3.12                 about 16/F, in range for a field unit F >= 2
partition output             s8, clamped to +-127  decision levels +-16 and +-48
===========================  ====================  ========================================

Widths
~~~~~~

The ratio is r[n] = E[n]/E[n-1], so \|r[n]\| = sqrt(I[n]/I[n-1]). The intensity is at
most 1,023 and we clamp the divisor at 4, which bounds \|r\| by sqrt(1023/4), about 16.
The products telescope, \|P2[n]\| = sqrt(I[n]/I[n-2]) and \|R4[n]\| = sqrt(I[n]/I[n-4]),
so the same bound holds for them and all three fit s4.11. For a clean 16-QAM field the
ratio stays between 1/3 and 3 (corner ring against inner ring), but a dispersed field
passes near zero intensity, and widths taken from the clean case overflow there. A
measurement outside the bound (noise, or a product that does not match the intensities)
saturates in the ratio stage and is counted.

A one-LSB change of D moves r by 1/I[n-1], at least 1/1,023. Eleven fraction bits put the
rounding error of each stage at 2^-12, a quarter of that step or less.

The field magnitude is about sqrt(I), at most 32, which sets five integer bits. At the
default field unit (F = 4.5) one field LSB is 1/72 of a constellation unit, while one
output LSB is 1/16. Rounding in the loop therefore stays below the output resolution.
The FIR keeps the field's range and adds two fraction bits so that its rounding stays
below the field LSB. The gain is 16/F for an inner anchor (3.6 at the default), and
s3.12 holds it for F >= 2.

Inside each stage the words grow with every product and sum, as the cascaded stages of
"VLSI architecture for 4-D depth filtering" (Section 4.3, Table 4) grow their output
words by about four bits a stage. We keep the full width through each stage and round
once at its output, to the width that the range bound above allows.

=============  ============================  ==========  ======
stage          operands                      full width  kept
=============  ============================  ==========  ======
ratio          s10 x 13-bit reciprocal       23 bits     s4.11
P2, R4         s4.11 x s4.11, complex        33 bits     s4.11
carried field  s4.11 x s5.4, complex         27 bits     s5.4
FIR (5 taps)   s1.8 x s5.4, complex, summed  24 bits     s5.6
gain           s3.12 x s5.6, complex         29 bits     8 bits
=============  ============================  ==========  ======

Every block restarts with zero history, as the recursions in "VLSI architecture for 4-D
depth filtering" (Section 4.1) restart with zero initial conditions at each boundary. The
FIR sees E[m] = 0 for m < 0, and the look-ahead takes the ratio of every symbol before
the block as 1. A block's output then depends only on the block's 1,024 symbols.

Reciprocal
~~~~~~~~~~

RECIP(x, W) for 1 <= x <= 2^W - 1 returns (R, e) with R close to 2^(12+e)/x:

- e = floor(log2 x), and M = floor(x 2^(11-e)), a 12-bit value from 2,048 to 4,095.
- i = (M >> 6) & 31, and SEED[i] = floor((2 x 4096 x 64 + (65 + 2i)) / (2 (65 + 2i))).
- t = M SEED[i], u = 2^24 - t (positive, 26 bits signed), R = (SEED[i] u) >> 23.

Ratio and look-ahead
~~~~~~~~~~~~~~~~~~~~

For symbol n, x = max(I[n-1], 4) and (R, e) = RECIP(x, 10). Each component of D[n] gives
rr = (Dr R + 2^e) >> (1 + e), saturated to 16 bits. If either component of symbol n >= 1
saturates, the symbol raises one SATURATE event on its lane. The ratio of symbol 0 is never used and
raises no event.

The look-ahead uses reff[n] = r[n] for n >= 1 and reff[n] = (2048, 0) otherwise. The
complex product cmul(a, b) rounds each component as (x + 2^10) >> 11 and saturates it to
16 bits.

- P2[n] = cmul(reff[n], reff[n-1]), with reff[-1] = (2048, 0).
- R4[n] = cmul(P2e[n], P2e[n-2]), with P2e[k] = P2[k] for k >= 0 and (2048, 0) for k < 0.

Start value and carried field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring of an intensity Ival, with the intensity unit U of the block's set, is inner if
Ival < 4U, corner if 2 Ival >= 33U, and middle otherwise. The start amplitude is
A = F k, saturated to 511, with F the field unit in 1/16 and k = 1, 2 or 3 for the inner,
middle or corner ring of I[0]. The start value is Estart = (A, A).

E[n] = fmul(R4[n], E[n-4]) for n >= 4 and fmul(R4[n], Estart) for n < 4, where fmul is
the complex product rounded per component as (x + 2^10) >> 11 and saturated to
-512 to 511. E[0] equals Estart because R4[0] is 1.

FIR arithmetic
~~~~~~~~~~~~~~

With taps h[k] (s1.8) and T = ``FIR_TAPS``, the accumulators are
acc_r = sum(hr Er - hi Ei) and acc_i = sum(hr Ei + hi Er) over k = 0 to T-1, taking
E[n-k]. Each component of y[n] is (acc + 32) >> 6, saturated to -2,048 to 2,047.

Anchor and gain
~~~~~~~~~~~~~~~

The candidates are the equalized symbols m = T-1-c to 31, the first whose FIR output has
a full history. The anchor m* is the first candidate whose ring (from I[m]) is inner or
corner. If none qualifies, m* = 31 with the inner ring and one ANCHOR event is raised for
the block. We use symbol 31 and not symbol 0 because the choice of symbol 0 would have to
be made at symbol 0, 16 cycles before the last candidate's ring is known.

With Y = y[m* + c] and t = 16 (inner) or 48 (corner):

- Q = Yr^2 + Yi^2, x = max(Q, 1), and (R, e) = RECIP(x, 24).
- N = (t (Yr + Yi), t (Yr - Yi)), which is t (1 + j) times the conjugate of Y.
- Each component of G is N R 2^(6-e) if e <= 6, and (N R + 2^(e-7)) >> (e-6) otherwise,
  saturated to 16 bits.

G approximates 2^18 t (1 + j)/Y, so the anchor leaves at (t, t).

Output and errors
~~~~~~~~~~~~~~~~~

For every n = 0 to 1,023, out[n] is the complex product G y[n] (Gr yr - Gi yi,
Gr yi + Gi yr), each component rounded as (x + 2^17) >> 18 and clamped to -127 to 127.

The decision level of an output value v is -48 for v < -32, -16 for v < 0, +16 for
v < 32, and +48 otherwise. A payload symbol (n >= 32) raises one SYMERR event if
\|v - level(v)\| exceeds the block's threshold for I or for Q.


Top units
---------

===============  ===================================  ========================================
unit             place                                function
===============  ===================================  ========================================
distributor      west and south channels              input register, block cutter, lead-in duplication, drop test, per-partition set registers, one stage below each partition
collector        vertical channels and north channel  lane writers, one SRAM per lane per partition, rotation alignment and phase restart mark, 4:1 partition select along the north channel, output register
configuration    north channel                        AXI4-Lite slave on ``cfg_clk``, staged and committed sets, counter read-out
counters         north channel                        SYMERR, SATURATE, ANCHOR and DROP on ``rx_clk``
pass-through     south and north channels             two register stages on ``tx_clk``
clock and reset  per domain                           reset synchronizers and clock gates, behind wrappers
===============  ===================================  ========================================

Distributor
~~~~~~~~~~~

A word accepted at the west edge passes the input register, the cutter register, a
stage in the south channel and the stage below its partition, and is seen at the
partition's ``dist_*`` ports four edges after it was accepted. The four shared words go to
both partitions in the same cycle. When a block starts, the distributor copies the
committed set into the partition's set registers, which drive its ``cfg_*`` ports until
the next block for that partition starts. The drop test uses the partition's
``dist_busy`` register and passes each drop to the collector through a queue of depth 8.

Collector
~~~~~~~~~

The lane writer of partition p and lane L packs four output symbols into a 64-bit word
(symbol k at bits 16k+15:16k, the earliest at k = 0) and writes it at address lane symbol
index >> 2. Words 0 to 3 hold the lead-in (out[0] to out[31]) and words 4 to 127 the
payload. A collector SRAM holds one block of one lane, and no word may be overwritten
before it has been read. The next block of the same partition arrives at least 512 cycles
later under the rate rule. The testbench compares every output word with the model, and
an early overwrite shows there as a mismatch.

The collector reads one word from each lane of the selected partition per cycle, which
gives eight symbols in stream order. It reads a word only after it has been written and
after the previous block's last word has left, and holds ``out_valid`` low otherwise. In
steady state a block leaves in one burst of 124 cycles.

Rotation alignment
~~~~~~~~~~~~~~~~~~

Each block is anchored up to a multiple of 90 degrees. The lead-in outputs out[8] to
out[31] of block j+1 (lane words 1 to 3) are the same stream symbols as out[1000] to
out[1023] of block j (lane words 125 to 127). The first lead-in word is left out because
its FIR history is zero-filled.

- The decision code of a symbol is (level(I), level(Q)).
- rot(1, (I, Q)) = (-Q, I), a turn of 90 degrees counter-clockwise, and rot(d) is rot(1)
  applied d times. Outputs are clamped to +-127, so negation is exact.
- For d = 0 to 3, count[d] is the number of the 24 pairs (a from block j+1, b from block
  j) with code(rot(d, a)) = code(b). D is the d with the largest count, the smallest d on
  a tie.
- rho(j+1) = (rho(j) + D) mod 4. The first block delivered after a receive reset has
  rho = 0. A block whose previous block was dropped keeps the rho of the last delivered
  block.

Output word i (0 to 123) of a block carries symbol k = rot(rho, out[32 + 8i + k]) for
k = 0 to 7. Even k comes from lane 0, word 4+i, slot k/2, and odd k from lane 1, word
4+i, slot (k-1)/2. Since out[n] is the equalized symbol n - c, symbol k of word i stands
for block symbol 32 + 8i + k - c.

A delivered block whose previous block in the stream was not delivered is a phase
restart: the first block after a receive reset, and the first delivered block after one
or more dropped blocks. It is compared with nothing, so its quarter turn against the
stream before it is arbitrary. Its word 0 leaves with ``out_phase_restart`` at 1, and
every other word with 0. The blocks after it are compared and turned as usual.

- The read sequencer raises a keep event instead of a compare for a block whose
  predecessor was not delivered (its ``predecessor_kept`` flag is 0 after a reset and
  after it skips a dropped block).
- The rotation stage writes the keep event as a restart bit into the block's rotation
  queue entry, beside its rho.
- The output stage takes both with the block's first word and registers the restart bit
  beside ``out_valid``. The flop is reset and loaded every cycle, so it is 0 whenever
  ``out_valid`` is 0.

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

Register writes go to a staged set. A write to COMMIT copies the staged set into the
committed set, which is held in ``rx_clk`` registers. The distributor attaches the
committed set to each block that it starts. Each block is equalized with one whole set,
and a change takes effect at one block boundary in stream order. The committed
registers take a commit's set 17 edges after the first edge that shows the write (c0),
and the distributor samples them two edges after a block's first word, which gives the
c0 + 16 rule of the interface document. The commit crosses into ``rx_clk`` as a toggle.
The committed set's ``rx_clk`` copy is reset by the configuration reset, synchronized
into ``rx_clk``.

Every AXI4-Lite output comes from a flop, because 1,000 ps of input delay plus 1,000 ps
of output delay exceeds the 1,818 ps period. The other ``s_axi_*`` inputs go into a flop
first. BREADY and RREADY are the exception to the rule that every top input is
registered next to its pin. They also reach the BVALID and RVALID flops through one
gate, because AXI forbids a response that waits for READY. Registered, they would end a
response one cycle after its handshake, and a master that keeps READY high would take a
second response. The gate fits in the 818 ps that the 1,000 ps input delay leaves.

Counters
~~~~~~~~

Up to eight error events can arrive in one cycle. We count them on ``rx_clk`` in the top
and read the counts over the synchronous crossing. A one-cycle ``cfg_clk`` strobe is
seen on two ``rx_clk`` edges, so no signal from ``cfg_clk`` into ``rx_clk`` is taken as a
one-cycle event. A counter clear is a request one ``cfg_clk`` cycle long, and the counter
takes it on its rising edge only. A configuration reset drives the requests to 0, which
clears nothing, so a configuration reset alone keeps the counts.

Pass-through
~~~~~~~~~~~~

``pt_in`` is registered in the south channel, crosses the die on M7 over the partitions
and is registered again in the north channel before ``pt_out``. It uses ``tx_clk`` only
and shares no logic with the rest of the block.


Clocks, resets and modes
------------------------

===========  ========  ========  ========================================
clock        pin edge  period    use
===========  ========  ========  ========================================
``rx_clk``   west      0.909 ns  datapath, distributor, collector, counters, partitions
``cfg_clk``  north     1.818 ns  AXI4-Lite port and register file
``tx_clk``   south     1.000 ns  pass-through only
===========  ========  ========  ========================================

``cfg_clk`` is ``rx_clk`` divided by two outside the block with rising edges aligned. It
arrives on its own pin so that the AXI4-Lite port has its clock at the boundary. Paths
between the two are timed as synchronous, and both trees are built to the same target
insertion delay. The offset of the ``cfg_clk`` registers from the mean ``rx_clk`` register,
and the skew the chip may spend between the two pins, are given once, in the integration
notes, section Clocks. ``tx_clk`` is asynchronous to both. Uncertainty is 30 ps for setup and 10 ps for
hold, with 5% OCV. Every partition port is registered on both sides, and each side gets
half the period. The partitions' clock latency is matched to the top's ``rx_clk`` tree.

The partition's tree is built by ``flow/cts.tcl`` with the tree builder, BUFx12 buffers on
M4 and up. The SRAMs' clock pins leave the clock net before the tree is built, and each
SRAM then gets a BUFx16f on the leaf net nearest its pins, so that it is clocked with the
registers that drive it rather than on an early tree of its own. Each clock pin drives a
BUFx16f just inside the edge.

The top's tree is built from the placement by ``flow/cts_top.tcl``. Every sink leaves its
clock's net, and each clock pin drives a BUFx16f root just inside the edge.

- A binary trunk along the south band feeds the four partitions' ``rx_clk`` pins at one
  arrival, with repeaters at most 120 um apart and no stage at any pin.
- Binary trees along the bands feed taps every 30 um. The top's sinks are grouped: each
  clock gate is cloned once for each 60 um run of its registers and stands at the run's
  centroid, free registers hang on a BUFx12 a run, and each SRAM's two clock pins on a
  BUFx16f beside its pin edge. Each group is fed from its nearest tap, and the tree builder
  grows only the trees below the group roots.
- A group farther than 45 um from its tap is fed by repeaters every 45 um. A branch whose
  group stands across the partitions' row from its tap, as the pass-through's north stage
  does from the ``tx_clk`` root, climbs the upright channel that gives the shorter path, and
  no clock repeater stands over a partition, an SRAM or an SRAM's strip: the arrivals that
  the balancing reads are those of the wire that is routed, and the branch is made of
  buffer stages that scale between the corners as the padding stages do.
- A partition's registers count as clocked at its pin's arrival plus the insertion delay
  that its Liberty view states (midway between ``min_clock_tree_path`` and
  ``max_clock_tree_path``). That sets the target at the slow corner, and BUFx4 stages at
  each group root bring the group to within half a stage of it. Each SRAM is brought to the
  mean arrival of the registers that drive it.
- ``cfg_clk`` gets a common run of BUFx12 stages after its root and the same group stages,
  so that its registers meet ``rx_clk``'s. ``tx_clk`` has a small tree of its own.

The SDC is read again after the tree, so that the port budgets count from the registers'
mean arrival, and repair runs with propagated clocks.

Each domain has an active-low reset pin (``rx_rst_n``, ``cfg_rst_n``, ``tx_rst_n``) that
may fall at any time. All flops but the synchronizers' first two reset synchronously,
because ASAP7's scan flops have no asynchronous reset, and the clock gates take the reset
as an enable. Both must see the reset change at a clock edge, on assertion as well as on
release. The synchronizer (``scfr_reset_sync``, one per domain and one more for the
configuration reset on ``rx_clk``) therefore has four flops:

- ``stage1`` and ``stage2`` are cleared asynchronously by the pin and load 1, then
  ``stage1``, on the domain's clock. They are the crossing, and they stay off the scan
  chains.
- ``stage3`` and ``stage4`` are plain flops behind them. ``stage2`` falls at any time on
  assertion, so ``stage3`` may go metastable there as well as on release, and
  ``stage4`` drives the synchronizer's output.
- In test mode the output is the pin itself and scan controls the resets.

The output is low after edge a+2 up to edge r+4, with a the last edge of the domain's
clock before the pin falls and r the last before it rises. ``rx_rst_n_q``, one more flop,
resets every ``rx_clk`` register of the top and drives the partitions' ``rst_n``, which
the partition registers once more. The other domains use the output directly.

=====================  =========================  ====================================
registers              cleared at edges           first action after the release
=====================  =========================  ====================================
top, ``rx_clk``        a+4 to r+5                 input word accepted at edge r+5
partitions             a+5 to r+6                 their first word arrives at r+9
``cfg_clk``            a+3 to r+4                 READY rises at r+5, handshake at r+6
committed set          a+3 to r+4 (``rx_clk``)
pass-through           a+3 to r+4                 ``pt_in`` sampled at r+5
=====================  =========================  ====================================

Every enabled group of 16 or more flops is clocked through
``scfr_clock_gate`` (an ICGx1 with its test enable on ``scan_en``). The gate opens while
its domain is in reset, so that registers behind a closed gate still see the reset.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and
every clock runs at 200 MHz (5.0 ns). Each scan chain holds one clock domain and at most
1,000 flops, 12 chains per partition and 8 in the top.


Floorplan
---------

The four partitions stand in one row, west to east in rotation order, inside a 2:1
outline. Every top region is a channel of at most 12 um: the south, north, west and east
edge channels, and one vertical channel between neighbouring partitions.

- The samples enter on the west edge at mid-height. The distributor's 240-bit bus runs
  east along the south channel, with a stage below each partition, and enters each
  partition's south edge on M5.
- The collector's SRAM pair of partition k stands upright in the vertical channel east of
  it (the east edge channel for partition 3), flush with the next partition (the core's
  east edge) and pins facing west. The 3.6 um beside it holds the lane writers and pin
  access.
- The collector's select chain runs east along the north channel to the output register
  at the east edge. The configuration block and the counters sit in the north channel
  below the AXI4-Lite pins, and the ``cfg_*`` and ``sts_*`` buses run along it into each
  partition's north edge.
- The pass-through enters at the south edge, is registered in the south channel, crosses
  on M7 over the partitions and is registered again in the north channel. M7 is the only
  layer that the top may use over a partition.

The top has no horizontal layer over a partition, so every top net that joins two vertical
channels runs through a band, and each unit of the top stands in one region
(``flow/regions.tcl``):

- each collector column (its write control and lane writers) in its SRAM pair's channel,
  beside and below the pair; the pair's write-mask pins share one tie cell of each kind;
- the read sequencer in the north band between the select chain's stages 1 and 2;
- the rotation unit split by lane, its lane 0 (with the count pipeline) in the lower part
  of the channel between partitions 2 and 3 and its lane 1 in the channel between
  partitions 1 and 2, the lanes joined only by lane 1's matches of the middle count group
  and its last partial counts; its rotation queue with the output register;
- the distributor's front end in the west channel and the pass-through stages at their
  pins, as above.

The core reaches the east edge of the outline, so that partition 3's SRAM pair, flush with
it, has the same 3.6 um beside it as the other pairs. The top's scan chains follow one path
through the bands and channels, and ``scan_en`` has a buffer for each run of at most 150
loads along a band or channel.

The SRAM (8.36 x 33.6 um) has all its signal pins on one long edge on M4 and blocks M1 to
M4. Inside the partition the eight input-buffer SRAMs stand upright in two columns of four
(4 x 33.6 = 134.4 um of the 151 um height). Lane 0 is on the west edge, mirrored (MY), and
lane 1 on the east edge (R0), so both pin edges face the logic between them and the M5
straps cross the SRAMs' M4 supply stripes. A turned SRAM would be 33.6 um wide and put its
M4 pins across the routing direction.

=========  =====  ========================================
level      edge   pins
=========  =====  ========================================
top        west   ``in_valid``, ``in_data``, ``rx_clk``, ``rx_rst_n``
top        east   ``out_valid``, ``out_data``, ``out_phase_restart``
top        north  ``s_axi_*``, ``cfg_clk``, ``cfg_rst_n``, ``pt_out``
top        south  ``pt_in``, ``tx_clk``, ``tx_rst_n``, ``scan_*``, ``test_mode``
partition  south  ``dist_*`` between the SRAM columns, ``rx_clk``, ``rst_n``, scan
partition  north  ``cfg_*``, ``sts_*``
partition  east   ``col_*`` above the lane-1 column
=========  =====  ========================================

Partitions route on M1 to M6. The top routes signals up to M7 and uses M8 and M9 for
power.


Power grid
----------

Each partition has M1 rails, M2 and M5 straps, and M6 straps that serve as its supply
pins. Straps over the SRAMs connect their M4 supply pins on M5. The top adds M7 straps
that connect down to the partition pins, with M8 and M9 carrying the supply across the
block.

Static IR drop is at most 3% per rail in total. The drops of the two levels add, and we
split it as 2.25% for the top (bumps to partition pins) and 0.75% inside a partition.
The top carries the whole block's current, and the partition is fed over its whole M6
grid. The 40 SRAMs at 3 mW each draw 120 mW over 349 x 175 um, about 1.96 W/mm2 before
any logic. The M8 and M9 straps are sized for about 4 W/mm2. On the synthesized outline
(111,462 um2) the same 120 mW is about 1.08 W/mm2. The bump feed model is given in the
integration notes.

SLVT cells are at most 28% of the cells at each level. LVT is the main flavour, for flops
and clock buffers too.


Budgets
-------

Latency
~~~~~~~

The latency limit of 600 cycles and the edges it is counted from are given in the SCFR
interface, section Sample stream. With FIR_TAPS = 2 the last input word that an output
word needs is also the word holding its first symbol.

The first payload word of a block waits longest, because a block leaves in one burst of
124 cycles while its input arrived at about one word a cycle. At 31 valid cycles in 32,
with block j's first word accepted at t0:

==========================================================================  =========  =========
step                                                                        cycles     at most
==========================================================================  =========  =========
last buffer read, 16 + 2 x 255 after t0 (the first read waits for word 4)   526        526
partition, read issue to last ``col_*`` output, mostly the gain delay line   about 60   80
collector write                                                             6          6
collector read, partition select, rotation, output register                 about 6    about 6
first payload word leaves 123 cycles before the last                        -123       -123
its first symbol arrived in word 4 (c = 0), at about t0 + 4                 -4         -4
latency of the first payload word                                           about 471  about 491
==========================================================================  =========  =========

The front end may break the rate rule, and a block whose partition still has more than
56 read slots to issue when its first word arrives is dropped. A block that is kept then
starts its reads at most about 113 cycles after its first word (56 slots of two cycles,
plus the slot parity), instead of 16 cycles after it. That adds at most 97 cycles, about
568 with the estimates and about 588 at the bounds, within the 600-cycle limit. The same
holds when the previous block was also late, because at the full input rate both the
blocks and their bursts follow each other every 124 cycles.

The testbench on the RTL of commit d215cb5 measured these maxima:

==========  ==============  ========================================
run         max latency     note
==========  ==============  ========================================
workload    466 cycles      31 valid cycles in 32, 7,750 payload symbols per 1,000 cycles
overflow    556 cycles      full input rate until blocks 28 and 29 are dropped
others      467 cycles      in commit, dispersion and errors, 466 in the other six runs
==========  ==============  ========================================

Buffer read
~~~~~~~~~~~

The read takes two cycles from the registered address to the read register. The first
cycle carries the address to the macro, which needs 50 ps of setup. The second starts
with the macro's clock-to-output of 218 ps, which we derate by 10% to 240 ps because the
macro's Liberty view is typical only. Of the 909 ps period less 30 ps of uncertainty,
639 ps remain for the 4:1 bank select, the wire to the read register and its setup, and
the 5% OCV is taken from that.

Carried-field loop
~~~~~~~~~~~~~~~~~~

The loop takes two cycles, with the 10 x 16 complex multiply in the first and the sum,
rounding, saturation and start-value select in the second. Its result is the multiplicand
of the same chain two cycles later, and the loop has no spare stage.

Throughput
~~~~~~~~~~

The block delivers 7.75 payload symbols a cycle, 8.525 GBd at 1.1 GHz against the 8 GBd
needed. This holds only with no bubble at the block restart, in the partition or in the
collector.

Area and outline
~~~~~~~~~~~~~~~~

We fix the 2:1 outline at RTL freeze from the synthesized partition at 54% utilization
(cells and macros over the core). RTL freeze is declared with the commit that adds
``PART_OUTLINE ?= 103.032 212.22`` to the Makefile, and from it the floorplan takes that
outline instead of following each synthesis (``flow/floorplan.tcl``). The synthesized
figures below are from that commit's RTL; the first estimate is the plan's.

==========================  ==============================  ===========================  ===================================
item                        cells                           macros                       outline
==========================  ==============================  ===========================  ===================================
partition, first estimate   about 3,650 um2 (28,000 cells)  2,250 um2 (8 x 8.36 x 33.6)  about 72 x 151 um
partition, at freeze        9,362 um2 (about 71,600 cells)  2,247 um2                    103.032 x 212.22 um
top, first estimate         11,000 cells of its own         8 SRAMs in the channels      about 349 x 175 um
top, at freeze              about 17,000 cells of its own   8 SRAMs in the channels      472.056 x 236.22 um, 111,509 um2
==========================  ==============================  ===========================  ===================================

Four partitions of width W and height H in one row, with 12 um channels around and
between them, give a block 4W + 60 wide and H + 24 high. The block is 2:1 when
4W + 60 = 2(H + 24), that is H = 2W + 6. The core holds A = (cells + SRAMs)/0.54, and a
margin m = 0.54 um lies round it, so the core is u wide and 2u + 2m + 6 high with
u = (sqrt((2m + 6)^2 + 8A) - 2m - 6)/4.

- The synthesized partition gives A = (9,362 + 2,247)/0.54, about 21,498 um2, and
  u = 101.92 um.
- W = u + 2m = 103.00 um, rounded up to the 0.054 um site, is 103.032 um.
- H = 2W + 6 = 212.064 um, rounded up to the 0.27 um row, is 212.22 um.
- Four partitions and 12 um channels give 4W + 60 = 472.128 um by H + 24 = 236.22 um.
  The floorplan rounds each partition's origin down to the 48 nm track grid of M4 and M5,
  so the three inner channels come out 24 nm under 12 um and the block is
  472.056 x 236.22 um (1.9984:1), or 111,509 um2, against about 349 x 175 um in the first
  estimate (``make floorplan-top``, ``outline:`` line of its log).

The first full pass (``runs/backend_first.rst``) was built before the freeze, on the
outline that the synthesis of commit 860bd4e gave: partition 102.978 x 212.22 um, block
471.858 x 236.22 um.

The die area is a goal, not a limit. After placement the partition's cells and SRAMs fill
55.5% of its core, and the top's own cells fill 14.9% of the channel area.

IR drop and Vt
~~~~~~~~~~~~~~

=========================  ============  ========================================
item                       limit         basis
=========================  ============  ========================================
static IR drop, top        2.25%         bumps to partition pins, whole block's current
static IR drop, partition  0.75%         fed over its M6 grid
SLVT share, each level     28% of cells  LVT for flops and clock buffers
=========================  ============  ========================================


Cell counts and FIR_TAPS
------------------------

The FIR taps move the partition's size most, and the throughput does not depend on
them. ``FIR_TAPS`` is a parameter of ``scfr_part`` from 2 to 5. We chose it from the first
synthesis as the value whose partition comes nearest to 28,000 cells, which is 2.

The counts are first-synthesis counts from Yosys with ``flow/synth.tcl``. The datapath
alone (``scfr_part_datapath``) was synthesized once for each tap count, with
``-G FIR_TAPS=N`` added to ``read_slang``, on RTL from before commit d215cb5. The whole
partition was synthesized at FIR_TAPS = 3, also before that commit, and at FIR_TAPS = 2 in
the flow run of commit 860bd4e.

========  ==========  ===============  ===========================
FIR_TAPS  main tap c  datapath cells   partition cells
========  ==========  ===============  ===========================
2         0           69,477           71,603 (7,001 flops)
3         1           73,997           75,976 (7,379 flops)
4         1           77,963           not synthesized
5         2           82,422           not synthesized
========  ==========  ===============  ===========================

Each tap adds about 4,300 cells. Even at two taps the partition is about 2.6 times the
plan's estimate of 28,000 cells and above the 56,000 (twice the estimate) that the
specification plans. The sign-off size check allows 1.5 times that, 84,000 cells. The top
has about 17,000 cells of its own (16,425 to 17,074 depending on the run) against the
estimate of 11,000.

The estimate did not hold because the look-ahead and the FIR need about 16 complex
multipliers per partition at 16-bit words. A synthesis at FIR_TAPS = 3 that keeps the
hierarchy counts these units:

=============================================  ======  ================
unit                                           count   cells each
=============================================  ======  ================
FIR, both lanes                                1       13,945
look-ahead complex multiply (P2 and R4)        4       6,060
output-stage complex multiply (gain)           2       4,826
common gain                                    1       5,544
common gain reciprocal                         1       2,193
carried field                                  2       3,900
ratio                                          2       about 2,100
ratio reciprocal                               2       1,842
=============================================  ======  ================

Two taps cost dispersion compensation, since they cancel only the post-cursor neighbour
(section FIR). The model's EVM study (neighbour taps of 0.1j on both sides, payload EVM,
reference model runs) gives:

=======================================================  ===========  ===========
case                                                     2 taps       3 taps
=======================================================  ===========  ===========
bit-exact, noise-free                                    24.43%       14.56%
bit-exact, SNR 30 dB                                     26.30%       18.76%
floating point on the exact field, SNR 30 dB             21.55%       6.95%
decision errors (SYMERR) in the bench run dispersion     1,650        502
=======================================================  ===========  ===========


Known weaknesses
----------------

The carried field runs free along the whole block, and every ratio comes from samples
rounded to 10 bits. The rounding errors add up along the block, and the field drifts. On a
clean channel the rounding of I and D is systematic whenever the intensity unit of the
channel is not a whole number of LSBs, and the field's amplitude error then grows linearly
along the block. Without dispersion, with the reset set and FIR_TAPS = 2, the model gives
this payload EVM and share of wrong payload decisions (nearest grid point after the
block's best quarter turn), by SNR and by the channel's intensity unit
(``python3 model/drift_study.py``, 1,000 blocks a case):

==========  =============  ===============  ===========  =============
SNR         EVM, 20.3 LSB  wrong, 20.3 LSB  EVM, 20 LSB  wrong, 20 LSB
==========  =============  ===============  ===========  =============
noise-free  54%            57%              1.0%         0
60 dB       45%            49%              6.2%         0
50 dB       18%            5.2%             15%          1.8%
40 dB       17%            3.8%             17%          3.3%
35 dB       17%            3.9%             17%          4.2%
30 dB       18%            4.3%             18%          4.6%
==========  =============  ===============  ===========  =============

At 20.3 LSB a unit the drift is largest on a clean channel, where the EVM grows from 14%
in the first eighth of the payload to 75% in the last. At exactly 20 LSB every intensity
and product of a clean channel is a whole number, and the drift almost vanishes. At
20.1 LSB the same run gives 8.5% noise-free and 22% at 60 dB. From 40 dB down the unit
hardly matters, and each of the three gives 17% to 18%.

A floating-point model of the same algorithm on the same rounded samples drifts in the
same way (14.25% at 30 dB and 20 LSB, against 18.14% bit-exact in the same run), while on
the exact field it stays at 6.27% (``python3 model/evm_study.py``). The internal widths are therefore not
the cause. We plan a decision-directed tracking of the common gain over the payload as the
remedy. It is not built.
