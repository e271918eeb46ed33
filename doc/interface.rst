SCFR interface
==============

The block takes eight symbols per cycle from the front end on ``rx_clk`` and sends eight
equalized symbols per cycle to the demapper. An AXI4-Lite port on ``cfg_clk`` carries
the configuration and the error counters, and a 320-bit transmit bus passes through on
``tx_clk``. Every top input goes into a flop with no logic after its pin, except
``s_axi_bready`` and ``s_axi_rready`` (section Configuration port), and every top output
comes straight from a flop. The arithmetic behind the output values is given in the SCFR
block specification.


Top ports
---------

=====================  ===  =====  ============  =====  ========================================
port                   dir  width  clock         edge   meaning
=====================  ===  =====  ============  =====  ========================================
``rx_clk``             in   1                    west   receive clock, 1.1 GHz
``rx_rst_n``           in   1      asynchronous  west   receive reset, active low
``cfg_clk``            in   1                    north  ``rx_clk`` / 2, rising edges aligned
``cfg_rst_n``          in   1      asynchronous  north  configuration reset, active low
``tx_clk``             in   1                    south  transmit clock, 1.0 GHz, asynchronous
``tx_rst_n``           in   1      asynchronous  south  transmit reset, active low
``in_valid``           in   1      ``rx_clk``    west   ``in_data`` holds a word
``in_data``            in   240    ``rx_clk``    west   eight input symbols
``out_valid``          out  1      ``rx_clk``    east   ``out_data`` holds a word
``out_data``           out  128    ``rx_clk``    east   eight equalized symbols
``out_phase_restart``  out  1      ``rx_clk``    east   with ``out_valid``, word 0 of a block not aligned to the block before it
``s_axi_awaddr``       in   12     ``cfg_clk``   north  write byte address
``s_axi_awvalid``      in   1      ``cfg_clk``   north  write address valid
``s_axi_awready``      out  1      ``cfg_clk``   north  write address ready
``s_axi_wdata``        in   32     ``cfg_clk``   north  write data
``s_axi_wstrb``        in   4      ``cfg_clk``   north  ignored, every write is a full word
``s_axi_wvalid``       in   1      ``cfg_clk``   north  write data valid
``s_axi_wready``       out  1      ``cfg_clk``   north  write data ready
``s_axi_bresp``        out  2      ``cfg_clk``   north  write response, always OKAY
``s_axi_bvalid``       out  1      ``cfg_clk``   north  write response valid
``s_axi_bready``       in   1      ``cfg_clk``   north  write response ready
``s_axi_araddr``       in   12     ``cfg_clk``   north  read byte address
``s_axi_arvalid``      in   1      ``cfg_clk``   north  read address valid
``s_axi_arready``      out  1      ``cfg_clk``   north  read address ready
``s_axi_rdata``        out  32     ``cfg_clk``   north  read data
``s_axi_rresp``        out  2      ``cfg_clk``   north  read response, always OKAY
``s_axi_rvalid``       out  1      ``cfg_clk``   north  read data valid
``s_axi_rready``       in   1      ``cfg_clk``   north  read data ready
``pt_in``              in   320    ``tx_clk``    south  transmit bus
``pt_out``             out  320    ``tx_clk``    north  ``pt_in`` two cycles later
``scan_en``            in   1                    south  scan shift enable, 0 in function
``test_mode``          in   1                    south  reset bypass for scan, 0 in function
``scan_in``            in   56     its chain     south  scan chain inputs
``scan_out``           out  56     its chain     south  scan chain outputs
=====================  ===  =====  ============  =====  ========================================


Symbol formats
--------------

============  ===============  ==================================================
bus           bits             field
============  ===============  ==================================================
``in_data``   30i+9 : 30i      symbol i intensity, unsigned (i = 0 to 7, 0 earliest)
``in_data``   30i+19 : 30i+10  symbol i I product, signed
``in_data``   30i+29 : 30i+20  symbol i Q product, signed
``out_data``  16k+7 : 16k      symbol k I, signed, -127 to 127 (k = 0 to 7, 0 earliest)
``out_data``  16k+15 : 16k+8   symbol k Q, signed, -127 to 127
============  ===============  ==================================================

The output decision levels are -48, -16, 16 and 48.


Sample stream
-------------

A word is accepted at an ``rx_clk`` edge at which ``in_valid`` is 1 and the receive
domain is out of reset. Accepted words are numbered w = 0, 1, 2 and so on from the last
receive reset, and symbol s = 8w + i is symbol i of word w. The front end keeps
``in_valid`` at 1 for at most 31 cycles in any 32.

Block j is words 124j to 124j+127. Its block symbol n (0 to 1,023) is stream symbol
992j + n. Symbols 0 to 31 are its lead-in and 32 to 1,023 its payload. Blocks go to the
partitions in turn (block j to partition j mod 4).

For every delivered block, in block order, the block sends 124 words with ``out_valid``
at 1. Symbol k of word i (0 to 123) is rot(rho, out[32 + 8i + k]) of that block, as
defined in the block specification (sections Arithmetic and Rotation alignment).
``out_valid`` is 0 in every other cycle.

- The output equalizes stream symbol 992j + 32 + 8i + k - c, with
  c = (FIR_TAPS - 1) div 2, so the output stream lags the input by c symbols. With
  FIR_TAPS = 2, c is 0 and there is no lag (section Output symbols and transmitted
  symbols).
- The lead-in of block 0 never reaches the output.
- Every block is turned to match the block delivered before it, except the blocks that
  ``out_phase_restart`` marks (section Phase restarts).
- Output word i of block j needs input words up to 124j + 4 + i. A word leaves at the
  rx edge that loads it into the output register. Every output word leaves within 600
  cycles of the edge that accepted the last input word it needs. In a
  stream without input pauses it also leaves within 600 cycles of the edge that
  accepted the input word holding the stream symbol that its symbol 0 equalizes (the
  same word when c is 0).
- With the front end at its highest rate, the block delivers 7.75 payload symbols a cycle
  (7,750 per 1,000 cycles) over whole block periods.

Output symbols and transmitted symbols
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Output symbol k of word i of block j equalizes stream symbol s = 992j + 32 + 8i + k - c.
That is symbol s mod 8 of accepted word s div 8, so a check can slice ``out_data`` into
eight symbols (I in bits 16k+7:16k, Q in bits 16k+15:16k+8) and compare symbol k with the
point that the transmitter sent as stream symbol s. With c = 0, output word i of block j
carries the eight symbols of input word 124j + 4 + i in the same order. The block's
payload leaves in block symbol order 32 to 1,023, and the 32 lead-in symbols never leave.

The anchor puts the grid at 16 output LSBs a unit, so a transmitted 16-QAM point x
(components -3, -1, +1 and +3) stands for the output value 16 x turned by a multiple of
90 degrees, and the output decision levels -48, -16, +16 and +48 stand for -3, -1, +1
and +3. Residual dispersion that the FIR does not cancel, noise and the drift along a
block move the output values off these points. The block specification, section Known
weaknesses, gives the payload EVM and the share of wrong payload decisions that result.

Phase restarts
~~~~~~~~~~~~~~

The collector turns each delivered block by the quarter turn that best matches its
lead-in decisions to the last 24 payload decisions of the block delivered before it
(block specification, section Rotation alignment). A block that has no delivered block
right before it in the stream is compared with nothing and keeps the rotation of the last
delivered block, or rotation 0 after a receive reset. Its quarter turn against the
transmitted stream is therefore arbitrary. ``out_phase_restart`` marks these blocks:

- It is 1 together with ``out_valid`` on word 0 of the first block delivered after a
  receive reset, and of the first block delivered after one or more dropped blocks.
- It is 0 on every other word, and in every cycle in which ``out_valid`` is 0.
- It comes from a flop beside ``out_valid`` and ``out_data`` and leaves in the same cycle
  as the word it marks.

Each later block is aligned to the block before it as usual. From a marked word up to
the next mark, the output therefore keeps one rotation against the transmitted points,
and the demapper must resolve the phase anew at every mark. This holds as long as each
block's lead-in decisions and the previous block's last decisions agree at its best turn.
A block without a qualifying anchor (CNT_ANCHOR) or with its field upset near its end
(for example by a corrupted intensity) can leave the next block turned without a mark.

Pauses and end of traffic
~~~~~~~~~~~~~~~~~~~~~~~~~

``in_valid`` may stay low for any number of cycles, before or inside a block. An output
word leaves once the input words it needs have arrived, without waiting for later input.
With c >= 1 the last word it needs is the one after the word holding its symbol 0, so a
pause between those two words adds its length to the word's latency from its symbol 0.

A block starts only once its input word 4 has arrived, so a pause inside its first five
words delays the whole block. No payload word is delayed by this, since the first one
needs word 4 anyway.

When traffic ends, every output word whose input words have arrived leaves. With c >= 1
the last c symbols of the stream stay behind, since their outputs need the next input
word.

Drops
~~~~~

A front end that keeps the rate rule never causes a drop. If it breaks the rule, the
backlog grows by 16 cycles per rotation of four blocks, and blocks may be dropped.

Let R_p(e) be the number of lane-word read slots that partition p still has to issue at
edges after edge e, for all blocks whose first word its input register has loaded at or
before e (256 slots per block). Block j, whose first word is accepted at edge t, is
dropped if R_p(t-1) > 56, with p = j mod 4.

- None of the dropped block's words reach partition p, and DROP counts one.
- Its first four words still complete block j-1 (as that block's words 124 to 127), if
  block j-1 is kept.
- The output leaves out the block's 124 words and keeps stream order otherwise.
- The next delivered block keeps the rotation of the last delivered block without a
  compare, so its quarter turn against the stream before the gap is arbitrary. Its
  word 0 leaves with ``out_phase_restart`` at 1 (section Phase restarts).
- Every delivered word stays within the 600-cycle latency limit.


Configuration port
------------------

The port is AXI4-Lite with a 12-bit byte address and 32-bit data. Every write is a
full-word write (``wstrb`` is ignored), and every response is OKAY. Accesses are
word-aligned, and the effect of an unaligned address is not specified.

The slave registers ``awvalid``, ``wvalid``, ``arvalid``, the addresses and the write data
at every ``cfg_clk`` edge, and drives every output from a flop. It accepts a write's
address and data together. ``bready`` and ``rready`` also reach the BVALID and RVALID
flops through one gate, because AXI forbids a response that waits for READY. They are the
only top inputs with logic before their first flop. A channel is idle from the edge that
takes its response. Let k be the ``cfg_clk`` edge at which the VALIDs of a transfer on an
idle channel are first registered at 1 (both ``awvalid`` and ``wvalid`` for a write).
For VALIDs registered before the edge that takes the previous response, k is that edge.
The transfer then runs as follows:

=======================  ===================================================  ============================================
``cfg_clk`` edge         write channel                                        read channel
=======================  ===================================================  ============================================
k + 1                    ``awready`` and ``wready`` rise                      ``arready`` rises
k + 2                    handshake, register written, ``bvalid`` rises        handshake, ``rdata`` loaded, ``rvalid`` rises
k + 8                    ``bvalid`` rises, for COMMIT instead of k + 2
first with READY at 1    ``bvalid`` falls                                     ``rvalid`` falls
=======================  ===================================================  ============================================

The READY outputs are high for exactly one cycle. A channel takes no new transfer until
its response has been taken, and with ``bready`` and ``rready`` held at 1 each channel
completes one transfer every three ``cfg_clk`` cycles. A write to COMMIT keeps the write
channel busy until its late response. The two channels are independent. Around a
configuration reset the timing changes as section Resets gives.

==========  ===================  ===================  ===============================================  ========================================
address     name                 access               reset                                            fields
==========  ===================  ===================  ===============================================  ========================================
0x000       ID                   read only            0x5CF0_0000 + FIR_TAPS (0x5CF0_0002 as built)
0x010       SCALE                staged               0x0048_0014                                      [9:0] intensity unit U (20), [23:16] field unit F in 1/16 (72, that is 4.5)
0x014       THRESH               staged               0x0000_000C                                      [7:0] decision error threshold in output LSBs
0x020 + 4k  COEF k (k = 0 to 4)  staged               tap c 0x0000_0100, others 0                      [9:0] I, [25:16] Q, s1.8. Taps k >= FIR_TAPS read 0 and ignore writes
0x040       COMMIT               write only, reads 0                                                   any write commits the staged set
0x100       CNT_SYMERR           read, write clears   0                                                decision errors
0x104       CNT_SATURATE         read, write clears   0                                                saturated ratios
0x108       CNT_ANCHOR           read, write clears   0                                                blocks without a qualifying anchor
0x10C       CNT_DROP             read, write clears   0                                                dropped blocks
==========  ===================  ===================  ===============================================  ========================================

Other addresses read 0 and ignore writes. Bits outside the fields read 0 and ignore
writes. A read of a staged register returns the staged value. With FIR_TAPS = 2 the main
tap is COEF 0, so COEF 0 resets to 0x0000_0100 and COEF 1 to 0.

Commit
~~~~~~

Let c0 be the ``rx_clk`` edge (also a ``cfg_clk`` rising edge) at which ``awvalid`` and
``wvalid`` of a COMMIT write are first both seen at 1, with no earlier write outstanding,
or, with an earlier write outstanding, the edge that takes its response, if that is
later.
The new committed set is used by every block whose first word is accepted at an edge
t >= c0 + 16, and by no block with t < c0 + 16. The set copied holds the staged values
of every write whose ``awvalid`` rose before c0. A block keeps its set until its last
symbol has left, and each block is equalized with one whole set.

Counters
~~~~~~~~

The four counters run on ``rx_clk``, are 32 bits wide and stop at 2^32 - 1. A receive
reset clears them, and so does any write to their address. A configuration reset alone
keeps them. A clear reaches ``rx_clk`` as a request one ``cfg_clk`` cycle long, raised at
the write's handshake, and the counter takes it once, on its rising edge.

============  ================  ========================================
counter       counts per cycle  event
============  ================  ========================================
CNT_SYMERR    0 to 8            a payload symbol more than THRESH from its decision level in I or Q
CNT_SATURATE  0 to 8            a symbol (n >= 1) whose ratio saturates, lead-in included
CNT_ANCHOR    0 to 4            a block with no inner-ring or corner-ring candidate
CNT_DROP      0 or 1            a dropped block, counted within four rx edges of its first word
============  ================  ========================================

Apart from DROP, a block raises events only for the symbols that it has read, and it
reads none before its input word 4 has arrived.


Pass-through
------------

``pt_out`` repeats ``pt_in`` two ``tx_clk`` cycles later. A value sampled at edge e
appears at ``pt_out`` after edge e+1. The pass-through has no other function and shares
nothing with the other clock domains.


Resets
------

Each reset pin is active low and may fall at any time. Its synchronizer passes both the
fall and the rise to the logic at edges of the domain's clock, so a reset takes effect a
few edges after the pin falls. No port accepts a transfer while the logic behind it is in
reset. Below, edge a is the last edge of the domain's clock before a reset pin falls, and
edge r the last before it rises. A pulse between two edges (r = a) is a whole reset too.

===============  ==================================================  ========================================
reset            registers cleared at these edges of their clock     first transfer after the release
===============  ==================================================  ========================================
``rx_rst_n``     top a+4 to r+5, partitions a+5 to r+6                input word accepted at ``rx_clk`` edge r+5
``cfg_rst_n``    ``cfg_clk`` registers a+3 to r+4 (``cfg_clk``)      READY at ``cfg_clk`` edge r+5, handshake at r+6
``cfg_rst_n``    committed set a+3 to r+4 (``rx_clk``)                new commits, section Commit
``tx_rst_n``     both pass-through stages a+3 to r+4                 ``pt_in`` sampled at ``tx_clk`` edge r+5
===============  ==================================================  ========================================

Receive reset alone (``rx_rst_n``):

- It clears the distributor, the partitions, the collector, the four counters and every
  word in flight, and keeps the staged and committed sets.
- Input words at edges a+3 to r+4 are discarded. A word accepted at edge a+1 or a+2
  enters the distributor and is cleared with it, so no word after edge a is ever output.
- ``out_valid`` and ``out_phase_restart`` are 0 after edge a+4 until the first word of
  the new stream, and the counters read 0 from edge a+4 until events of the new stream
  arrive. The AXI port keeps working.
- The words that left before the reset are a prefix of the stream that would have come
  without it.
- Words are accepted again from ``rx_clk`` edge r+5, which becomes edge 0, and are
  numbered from 0. The first delivered block has rotation 0, and its word 0 leaves with
  ``out_phase_restart`` at 1.

Configuration reset alone (``cfg_rst_n``):

- It returns the staged and committed sets to their reset values and keeps the counters.
  The datapath keeps running.
- ``awready``, ``wready`` and ``arready`` are 0 at every ``cfg_clk`` edge from a+3 to
  r+5, so the port takes no transfer while its registers are cleared. ``bvalid`` and
  ``rvalid`` are 0 from edge a+4 to r+6.
- A transfer with k <= a (k as in section Configuration port) keeps the timing of that
  section, so its handshake comes at edge a+2 at the latest. A handshake at edge a+1 or
  a+2 takes place, and the reset then returns what it wrote to the reset value. A
  response not taken by edge a+3 is lost.
- A transfer with k from a+1 to r+4 whose VALIDs are held is taken at ``cfg_clk`` edge
  r+6 (READY rises at r+5), with its response and its effect. A read of a staged
  register taken there returns its reset value, and a write taken there holds after the
  reset. A transfer with a later k follows the table in section Configuration port.
- Every block whose first word is accepted at an ``rx_clk`` edge t >= a + 16 uses the
  reset values, and blocks with t < a keep the set they had (a counted in ``rx_clk``
  edges here).

Transmit reset alone (``tx_rst_n``):

- It clears both pass-through stages. ``pt_out`` still carries the values sampled up to
  ``tx_clk`` edge a+1, is 0 after edge a+3, and stays 0 until it carries the value
  sampled at edge r+5, after edge r+6.
- ``pt_in`` is passed again from the value sampled at ``tx_clk`` edge r+5.

A receive reset and a configuration reset together act as both.


Requests that meet
------------------

====================================================================  ========================================
case                                                                  outcome
====================================================================  ========================================
a write and a read of one register accepted in the same cycle         The read returns the old value. For a counter that is the count before the clear.
COMMIT against a block start                                          The c0 + 16 rule decides (section Commit).
a staged write whose ``awvalid`` rises at or after c0 of a COMMIT     Not part of that commit. It joins the next one.
a counter read against an increment                                   The read returns the count as it stands before the handshake edge.
a counter clear against events in the same rx cycle                   The count after that cycle equals that cycle's events. The clear lands within three rx edges of the write handshake, and events before the edge at which it lands are cleared.
a counter at 2^32 - 1 with more events                                It stays at 2^32 - 1.
an AXI write or read during a configuration reset                     No handshake at ``cfg_clk`` edges a+3 to r+5. A transfer with k from a+1 to r+4 whose VALIDs are held is taken at r+6 with its response and its effect (k as in section Configuration port). A response not taken by edge a+3 is lost (section Resets).
an AXI access in the first cycle after a configuration reset          Handshake at ``cfg_clk`` edge r + 6, the earliest possible. After a pulse (r = a) that cycle begins at edge a+1, and an access shown there is also taken at r+6.
an AXI access during a receive reset                                  Accepted. A counter reads 0, and a clear written then leaves it at 0. A COMMIT follows the c0 + 16 rule for the blocks after the release.
a configuration reset against a block start                           Blocks with t >= a + 16 use the reset values and blocks with t < a the old set. For a <= t < a + 16 either whole set may be used.
a configuration reset against a COMMIT                                The reset values win for every block with t >= a + 16.
an input word at an edge from a+1 to r+4 of a receive reset           Never output. The first word at edge r+5 is word 0.
an input word in the first cycle that accepts words                   Accepted as word 0 of block 0.
``pt_in`` during a transmit reset                                     Values sampled at ``tx_clk`` edges a+2 to r+4 are not passed, and ``pt_out`` is 0 after edge a+3 until it carries the value sampled at r+5.
a dropped block's first four words                                    They still complete the previous block.
the four shared words of two blocks                                   Written into both partitions in the same cycle, with no stall.
====================================================================  ========================================


Partition ports
---------------

``scfr_part`` has the parameter ``FIR_TAPS`` (2 to 5, default 2). Every port is on
``rx_clk`` and registered on both sides, and each side gets half the period.

==========================  =======  =============  =====  ========================================
port                        dir      width          edge   meaning
==========================  =======  =============  =====  ========================================
``rx_clk``                  in       1              south  clock
``rst_n``                   in       1              south  synchronous reset, active low, the top's receive reset two registers after its synchronizer
``dist_valid``              in       1              south  a block word for this partition, four edges after the top accepted it
``dist_first``              in       1              south  with ``dist_valid``, word 0 of a block
``dist_data``               in       240            south  the input word, as ``in_data``
``dist_busy``               out      1              south  loaded at edge e with R_p(e) > 56, counted after that edge's read issue, where a block counts from the edge after its first word is loaded
``cfg_coef``                in       20 x FIR_TAPS  north  tap k at [20k+9:20k] I and [20k+19:20k+10] Q, s1.8
``cfg_iunit``               in       10             north  intensity unit U
``cfg_funit``               in       8              north  field unit F in 1/16
``cfg_thresh``              in       8              north  decision error threshold
``sts_symerr``              out      2              north  per lane, one cycle per SYMERR event
``sts_sat``                 out      2              north  per lane, one cycle per SATURATE event
``sts_anchor``              out      1              north  one cycle per block with no qualifying anchor
``col_valid``               out      1              east   a pair of output symbols
``col_first``               out      1              east   with ``col_valid``, pair 0 of a block
``col_data``                out      32             east   [15:0] out[2m] (lane 0), [31:16] out[2m+1] (lane 1), I in the low byte of each
``scan_en``, ``test_mode``  in       1              south  as at the top
``scan_in``, ``scan_out``   in, out  12             south  the partition's chains
==========================  =======  =============  =====  ========================================

The distributor drives ``cfg_*`` with the set of the partition's current block from the
block's start until the next block for the partition starts. The partition latches them
when it issues the block's first read. The top takes ``dist_busy`` into a register at
edge e+1 and uses it to judge a first word accepted at edge e+1.


Scan
----

The block has 56 scan chains, each of one clock domain and at most 1,000 flops.

=============  ===============================  ===========
chains         contents                         clock
=============  ===============================  ===========
12k to 12k+11  partition k, its chains 0 to 11  ``rx_clk``
48 to 53       top                              ``rx_clk``
54             top                              ``cfg_clk``
55             top                              ``tx_clk``
=============  ===============================  ===========

In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and every clock runs at
200 MHz. ``test_mode`` makes each reset synchronizer pass its pin straight through, so
the resets follow the reset pins during test. The two asynchronously cleared flops of
each synchronizer are not on a chain, and its two plain flops are. In function both are
0. The chains are stitched in the layout database. In the RTL the top's own ``scan_out``
bits are tied to 0, and the partition chains connect straight to the partitions' scan
ports.


Pin order
---------

The pins follow the data flow, and the floorplan script places them from this order. The
three wide buses that the chip routes straight to the block (``in_data``, ``pt_in`` and
``pt_out``) have a fixed order and pitch, so that the chip can draw them as straight
wires. Every other group has an edge and a layer, and the pin placer chooses each pin's
place in the group's span with at least two routing tracks between pins. The tables below
are the binding statement, and ``make check-pin-order`` holds the final DEF of each level to
them (the script reads this section).

- ``name[a:b]`` is the bus in index order from bit a to bit b, ``name[a:b:s]`` every
  s-th bit of it, and ``*`` stands for any name. Every pin of the layout belongs to
  exactly one row.
- The order runs along the edge. In an ordered row the pins lie in the order listed, and
  the pitch is the distance between the centres of neighbouring pins, in um.
- A row centred on the edge has its middle within 1 um of the middle of the edge, and one
  centred at a coordinate within 1 um of it.
- Straight above means that each pin has the x of the pin with the same index in the
  named bus.
- "free" leaves the order, the pitch or the position to the pin placer.
- Horizontal pins (west and east edges) are on M4, vertical ones (south and north) on M5,
  except the odd output bits, which are on M6. The supply pins are straps over the whole
  area of the level, so their edge is "area".

Block top (``scfr_top``)
~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  =====  =====  ==============  =====  ==================================
pins                                           edge   layer  order           pitch  position
=============================================  =====  =====  ==============  =====  ==================================
``in_data[0:239]``, ``in_valid``               west   M4     south to north  0.192  centred on the edge
``rx_clk``, ``rx_rst_n``                       west   M4     free            free   within 10 um below ``in_data[0]``
``pt_in[0:319]``                               south  M5     west to east    0.192  centred at 178.524 um
``pt_out[0:319]``                              north  M5     west to east    0.192  straight above ``pt_in[0:319]``
``out_data[0:126:2]``                          east   M4     south to north  0.096  free
``out_valid``, ``out_phase_restart``           east   M4     south to north  0.096  free
``out_data[1:127:2]``                          east   M6     south to north  0.128  free
``s_axi_*``, ``cfg_clk``, ``cfg_rst_n``        north  M5     free            free   west of ``pt_out[0]``
``tx_clk``, ``tx_rst_n``, ``test_mode``        south  M5     free            free   west of ``pt_in[0]``
``scan_*``                                     south  M5     free            free   free
``VDD``, ``VSS``                               area   M9     free            free   free
=============================================  =====  =====  ==============  =====  ==================================

Symbol 0 of an input word is therefore the southmost, and ``in_valid`` follows
``in_data[239]`` at the same pitch. The pass-through crosses the block on straight M7
tracks, so the chip should keep its bit order on both sides. Its buses are centred on
partition 1 (x = 127.008 to 230.040 um), clear of the vertical channels, whose M7 tracks
carry the channels' own traffic. The output pins stand on
the east edge beside the north channel, from 0.6 um above partition 3's north edge, next
to the output register at the end of the select chain. The channel's 12 um of edge hold
65 pins a layer at two tracks' pitch, so the even bits of ``out_data`` are on M4 and the
odd bits on M6, each in index order from south to north, and ``out_valid`` and
``out_phase_restart`` follow ``out_data[126]`` on M4.
The scan pins take the south edge outside the corner channels on both sides of ``pt_in``,
so that each partition's chains leave the block below it. The check holds the span of
``scan_*`` to its edge and layer only, because its bounds come from the placed macros.

Partition (``scfr_part``)
~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================================  =====  =====  =====  =====  ========
pins                                                           edge   layer  order  pitch  position
=============================================================  =====  =====  =====  =====  ========
``dist_*``, ``rx_clk``, ``rst_n``, ``scan_*``, ``test_mode``   south  M5     free   free   free
``cfg_*``, ``sts_*``                                           north  M5     free   free   free
``col_*``                                                      east   M4     free   free   free
``VDD``, ``VSS``                                               area   M6     free   free   free
=============================================================  =====  =====  =====  =====  ========

The south and north pins lie between the two SRAM columns, and the ``col_*`` pins on the
east edge above the lane-1 column, where the collector SRAMs of the top face them. The
check holds these groups to their edge and layer, and not to the span between the
columns.
