Closure
=======

This record follows the first full pass (``backend_first.rst``). The partition was built
again from an empty tree (``BUILD=build/s4``) with the committed scripts, an ECO stage
closed its one hold miss, and its whole ``signoff`` run passed. The top's floorplan, clock
tree and grid were designed again, and the two open review cases were answered in the
RTL. All runs were made on 2026-12-22 with OpenROAD 26Q2, ``THREADS`` pinned per run (8
for the partition's stages, 4 to 6 for the top's trials), on a machine shared with other
jobs.

Review cases S4 and S5
----------------------

Both are rows of ``doc/design_review.rst``.

* S4, a dropped block left the output at an arbitrary quarter turn. The new output
  ``out_phase_restart`` marks the first word of the first block after a receive reset and
  after one or more drops (``doc/interface.rst``, Sample stream). The bench compares the
  mark with the model's ``phase_restarts.hex`` and, independently of the model, finds each
  delivered block's turn against the transmitted symbols in ``sent.hex`` and fails on a
  change of turn without a mark. The directed case ``drop_turn`` drops blocks 28, 29, 34
  and 35, and its delivered blocks turn at both restarts. On the RTL before the change
  (a scratch wrapper that ties the mark low) the run fails::

      ERROR at rx edge 4431: block 28 of section - comes out turned by 180 degrees ... the
      block before by 90 (24 of its last 24 match), and out_phase_restart did not mark it
      SUMMARY rotation: 34 blocks judged ..., 0 phase restarts seen (3 wrong), 0 turn
      changes at a mark, 2 without one, 0 not judged

  On the committed RTL every run passes from zeros, all ones and seed 2, and ``drop_turn``
  sees its three marks at words 0, 3,472 and 3,968 with two turn changes at marks. The
  rotation check judges a change only where the last 24 symbols of the block before and
  the first 24 of the block both match at their turns in 22 or more places, since a block
  with no anchor or a corrupted field may turn without a mark (``doc/interface.rst``).
  Under noise a block's last 24 decisions can fall under that bound, so an unmarked turn
  after a drop is then caught by the mark check against the model alone. That is listed
  as a weakness.
* S5, the synchronizers' asynchronously cleared output reached synchronous resets and
  clock-gate overrides directly. ``scripts/check_reset_structure.py`` (``make
  reset-structure``) follows each asynchronously cleared flop's output with ``test_mode``
  and ``scan_en`` held at 0, and fails where it reaches a gate, a clock-gate enable or a
  flop other than through buffers into two plain flops. On the frozen netlists it found
  1,141 paths (640 from the transmit synchronizer, 364 from the receive one after one plain
  flop, 70 and 67 from the two configuration ones). Each synchronizer now has two plain
  flops after its two asynchronous stages, and the check passes on the new synthesized
  netlist. Its self-test holds a planted netlist with three bad paths, one without an
  asynchronous flop and one that can't be parsed, and each fails as it must. The reset
  bench runs, the configuration unit bench and the four-state reset simulation were
  brought to the new reset table of ``doc/interface.rst`` and pass.

The latency and throughput goals hold on the new RTL: 7,750 payload symbols per 1,000
cycles in ``workload``, at most 466 cycles there, 556 in ``overflow`` and 560 in
``drop_turn``.

Partition
---------

The fresh tree repeated the frozen build stage by stage: the same synthesized netlist
(byte for byte), the same global-route figures (setup 0.0 ps, hold 18.5 ps slow and 5.1 ps
fast after two repair rounds) and the same routed timing. Detailed routing took 28 minutes
and 23 GB at 8 threads. The scripts that the partition's stages read changed afterwards
only in branches for the top, so the stages of ``build/s4`` up to ``route.odb`` were kept
(``make -o``) rather than run again. A second empty tree (``build/s5``) was then routed with
the scripts of commit 67b9423: its synthesized netlist, scan chains and placed DEF are
byte-identical to ``build/s4``'s, its routed SPEF differs in the date line alone, and its
routed timing report is identical. The two ``route.odb`` files differ in their bytes, which
was not traced further.

The hold miss on ``scan_in[5]`` had a cause in the flow. The flow's stages read the SDC
before any parasitics, so the port budgets, which count from the register nearest the
mean clock arrival, took another reference register than sign-off, and the flow timed the
path 7.7 ps better than sign-off did. Read after the SPEF, the flow gives -0.84 ps at the
slow corner in a session of that corner alone, as sign-off does. The finish stage now
reads the SDC again on the extracted wires.

``flow/eco.tcl`` is the ECO stage between ``route.odb`` and ``final``. It extracts as the
finish stage does, reads the SDC after the SPEF, and mends hold first by slower flavours of
the path's cells, which keep their footprint and every wire. Only a miss that is still
under 1 ps after the swaps takes new cells and incremental routing. On the partition one
swap closed it::

    corner setup before  setup after  hold before   hold after
    slow        13.8 ps      13.8 ps      -1.5 ps      12.5 ps
    fast       243.6 ps     243.6 ps       1.8 ps       2.2 ps
    1 cells swapped to RVT, no cell added, no wire changed
      input12668 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R

Two attempts before it failed and are kept out of the stage. Incremental routing of 58 hold
buffers took 24.7 GB in the router's first pass. Holding the untouched nets as special
wires kept it at 10.9 GB but crashed the router (signal 11 in ``dbITerm::setAccessPoint``).
The first database that the swap path wrote lost three router patches on M2, because
extraction drops them from the session's database, and sign-off's ``lvs`` failed on them
(``gds/wires``). The swaps now go onto a fresh copy of ``route.odb``.

The partition's views from the ECO database are byte-identical to those before it. Its
whole ``signoff`` run with ``--record`` (at commit ae467b1, tree ``build/s4``) ended::

    SIGNOFF PASS scfr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ==============  ==============
figure (sign-off)          frozen build    ``build/s4``
=========================  ==============  ==============
setup, SS                  +13.8 ps        +13.8 ps
hold, SS                   -0.84 ps        +13.2 ps
hold, TT                   not recorded    +8.7 ps
hold, FF                   +2.2 ps         +2.2 ps
setup, shift SS            +2,121.0 ps     +2,121.0 ps
IR drop                    0.645%          0.645%
placed cells               79,174          79,174
verdict                    OPEN (26 pass)  PASS (28 pass)
=========================  ==============  ==============

On the same tree the project's checks read: ``make scan-sim-part`` shifts through all 12
chains of the final netlist, ``make clock-report-part`` puts the registers at 276.7 to
319.9 ps at the slow corner (43.1 ps of skew) and the SRAM clock pins at 310.5 to 325.1 ps,
and the withdrawn shape is in none of the synthesized and final netlists.

Top grid and IR
---------------

Sign-off's ``ir`` read VSS 2.35% at the bump points on the frozen top, against 2.25%,
while ``flow/ir_top.tcl`` read 0.86%. The difference was the load. The script gave each
partition 43.7 mW (2 W/mm2, an estimate) and each collector SRAM 3 mW, while sign-off takes
the partition's own sign-off power (111.76 mW, 72.5 mW of it in its eight SRAMs) and gives
each SRAM its Liberty power plus 3 mW (9.06 mW). In all, 215 mW against 539 mW. The feed
(the same pad-model points) and the resistances were the same. With sign-off's loads the
script reads 15.59 and 16.31 mV on the frozen top, within 0.2 mV of sign-off at every
partition, and it now takes them. Its figure stands as the project's model beside
sign-off's, and sign-off's is the one that counts.

The worst nodes are the partitions' own terminals, on their centre lines. About 6 mV of
the drop lay on the partitions' M6 pins, because the nearest M7 strap stood 0.25 to 2.6 um
off the centre line (115.008 um of partition pitch is not a multiple of 5.4 um). The top's
M7 straps are now 0.416 um every 4.792 um, 1/24 of the partition pitch, with a VDD and a
VSS strap 0.256 um either side of every partition's centre line, and M8 and M9 1.5 um every
5 um. M7 use fell from 20% to 17%. On the frozen routed top with the new grid put in place
sign-off read VDD 1.42% and VSS 1.09% (``runs/ir_top_floorplan.rst``). That database
serves the drop alone, since its signal routing was laid around the old straps.

Top clock tree
--------------

``flow/cts_top.tcl`` now builds the top's tree from the placement (``doc/plan.rst``, Clocks,
resets and modes). On the frozen placement:

===================================  ======================  ======================
figure (ps)                          frozen tree             new tree
===================================  ======================  ======================
rx registers after the tree, SS      640 to 884 (mean 755)   551 to 586 (mean 568)
rx registers after the tree, FF      401 to 607              357 to 388
partition pins, SS                   463 to 480, 8 to 15     280, no stage
                                     BUFx4 at each
top minus partition registers, SS    not recorded            +0.4 (FF -15.5)
port registers against their mean    up to 109               within 18
SRAMs against their registers        -50 to +131             within 7
hold endpoints and buffers           2,788 and 2,445         2,553 and 2,465
global route, setup and hold SS      -184.9 and -65.5        -32.2 and +1.5
===================================  ======================  ======================

The hold buffers were not cut. Of the fast-corner misses before repair, the skew-driven
ones fell from 537 to 78 and the 128 on ``out_data`` went. The rest come from the SRAMs'
own hold requirement (515), from input ports (440, where the hold check has no common path
between the port's reference register and the capturing register) and from scan inputs
(648, nearly all within 10 ps). ``cfg_clk`` follows ``rx_clk`` within +10 and -23 ps after
the tree, because its BUFx12 run is cell delay and ``rx_clk``'s trunk mostly wire.

Top floorplan
-------------

The frozen top's global route left 84,494 overflows, almost all over the partitions, where
the top has only M7 (vertical). Nets between cells in two vertical channels at mid-height
were routed straight across a partition. The floorplan now fences the top's units from
``flow/regions.tcl`` (exclusive regions, members by flop and clock-gate name, and the
gates whose every load lies in the unit):

* the collector's select chain, one stage above each vertical channel in the north band,
  with the collector SRAMs turned MX so that their read-data pins face it;
* the rotation unit in the outer 24 rows of the south band under partitions 2 and 3;
* the distributor's input register, cutter, first channel stage and control in the west
  channel beside the ``in_data`` pins;
* the output register in the east channel below partition 3's SRAM pair, beside the
  ``out_*`` pins;
* both pass-through stages in the outer 20 rows under their pins, the bus centred on
  partition 1.

Cells that repair or the tree put inside a fence join its group before every legalization
(``flow/fences.tcl``), and the top's legalizer may move a cell 60 um across and 120 um up
or down, since repair buffers long wires where they run, over the partitions. The floorplan
check holds every unit's flops to their fence and each fence to its band, and each SRAM's
pin edge to open channel, and fails on planted faults at both levels
(``make check-floorplan-selftest``). It fails the frozen top on its fences and on the SRAMs'
orientation.

Each trial was judged at the first pattern route (``ROUTE_CONGESTION_ITERATIONS=0``, no
repair rounds), on the same netlist and partition views:

===============================================  ==========  =========================
floorplan                                        overflow    setup SS at global route
===============================================  ==========  =========================
frozen, no fences                                84,494      -184.9 ps
chain, rotation (north band, two boxes),         73,256      not reached (stopped)
output and pass-through fenced, old tree
rotation in the south band, distributor front    52,429      -458.2 ps
end in the west channel, new tree
as above, and each collector column and the      71,021      -690.9 ps
read sequencer fenced, cutter in the south band
===============================================  ==========  =========================

The committed floorplan is the third row's, the best measured. The fourth made it worse
(overflow on M3 and M5, the vertical layers below M7, rose from 8,503 to 25,850) and was
taken out. A placement blockage in the vertical channels below the SRAM pairs was tried
first and dropped: the placer counted the blockages as fixed area inside every region,
set each region's target density below zero and diverged (GPL-0305).

On the committed floorplan the remaining overflow lies over partition 1 (5,876 horizontal
and 2,929 vertical), in the south band (4,212) and over partitions 2 and 3. Of the overflow
on gcells with no capacity, 18,926 lies on the nets of repair buffers, 1,013 on
``dist_data`` and 1,006 on the lane writers' read data. The tree stage reached +1.4 ps of
setup and +19.3 and +5.0 ps of hold (2,736 hold buffers), but legalization in the west
channel then moved input-register cells up to 60 um from their pins: ``in_data[121]`` missed
setup by 635.2 ps and about 20 more inputs by 75 to 190 ps. The input register's hold
buffers (about five a bit at the fast corner) crowd the 46 um of channel beside the pins.

Pictures: ``scfr_top_bands.png`` (the placed top, power grid and fill hidden, each fence's
cells in a colour of its own) and ``scfr_top_congestion.png`` (the first pattern route of
the same database).

Later reading of the committed floorplan
----------------------------------------

Two readings on the committed floorplan's databases, with no change to the design or flow:

* Global route with the full 50 congestion iterations (``flow/global_route.tcl`` on the
  tree stage's database, repair rounds off, 6 threads) ran for about three hours in its maze
  iterations (148 iterations logged over its passes) without ending, and was stopped. The
  remaining overflow cannot be settled by the router's iterations alone; the floorplan causes
  listed above stay the work to do.
* The input register's hold (``in_data[121]`` after the tree, placement parasitics, before
  hold repair): -148.1 ps at FF. Its clock arrives at 580.1 ps against 436.4 ps at the
  reference register of the mean arrival, whereas at SS it arrives 35 ps before that
  reference. The branch to the input register has one long wire (96.4 ps into ``clkpad339``
  at FF, 106.3 ps at SS, nearly the same at both corners), and the reference's branch four
  BUFx4 padding stages (13 ps each at FF, 26 ps at SS). Padding made of cells and branches
  made of wire scale differently between corners, so a tree balanced at SS is 144 ps apart at
  FF; that gap is what the five hold buffers a bit on the inputs pay for. The fix to make is
  in ``flow/cts_top.tcl``: drive the long branch wires with strong buffers at short spacing,
  so that every branch is balanced with the same kind of stage.

Not done
--------

* The top was not routed in detail and not signed off in this round. Its
  ``signoff/pending`` rows still carry the frozen top's figures, and its sign-off IR figure
  comes from the new grid put onto the frozen routed top.
* Flat timing and the clock report were not run on a new top, since none was routed.
* The causes still open at the top: nets of repair buffers and of the collector's read data
  routed across partitions, the south band's horizontal load, the input register's hold
  buffers beside the ``in_data`` pins (an earlier clock at the input register would cut
  them, within the port-skew limit of 45.5 ps), and ``cfg_clk``'s spread against
  ``rx_clk`` between corners.

Third round: the router's view of the partitions
------------------------------------------------

Both levels were built again from an empty tree on a new machine (``BUILD=build``, commit
d1f8af4 and the top-only edits that became 8f23adc). The partition's netlist, placement,
routing and ECO came out as before (ECO: hold -1.5 to +12.5 ps at SS with one swap), and its
whole run ended ``SIGNOFF PASS scfr_part: 28 passed`` again; ``--record`` rewrote
``runs/signoff.csv`` with the same figures. Its abstract and its SS and FF timing views are
now committed under ``views/`` (``make views``) and sign-off's ``rebuilt`` check compares
them with each new build (3 of 3 passed, run ``build/so_rebuilt``).

M7 over the partitions
~~~~~~~~~~~~~~~~~~~~~~

The first pattern route of the new floorplan (rotation unit in a vertical channel, below)
left 156,362 overflows, 108,670 of them on M3, the overflow of the vertical layers lying over
partition 1 at zero capacity across its whole height and over the span of the pass-through
bus. The bus has nowhere else to go, so the router had no M7 there. Its resource table said
as much: M7 offered 515,534 track-gcells, where the die holds about 3.0 million, the same
share as M4 and M5, which the partitions do block. A small case with the four partitions
alone on the top's outline gave:

==========================================  ==================  ==========
partition abstract                          M7 resource         M6
==========================================  ==================  ==========
M1 to M6 obstructed whole (as written)      650,427             664,271
no M6 obstruction                           3,046,288           1,529,677
no obstruction                              3,046,288           2,755,017
M1 to M5 whole, M6 drawn as its shapes      1,502,664           1,080,083
==========================================  ==================  ==========

FastRoute takes a macro's obstruction on one layer as blocking the layer above it too,
gcell by gcell; the power pins on M6, which are pins and not obstructions, do not count.
Removing shapes from the database's master had no effect (its boxes can't be destroyed once
read), which cost four runs before the small case settled it. Two fixes were tried first:

* M6 drawn as the partition's own wires in the abstract, with the top kept off M6 over the
  partitions by a region adjustment. The top then had 1,210,195 of M7, but the partition's M6
  wires touch most gcells over its middle, and over partition 1 the bus still found no M7:
  the first pattern route left 113,830 overflows, 90,174 on M7 (``build/t3p``).
* CUGR, OpenROAD's second global router, which keeps M7 open over an M6 obstruction. It left
  11,194 units of wire overflow on 13,447 nets (``build/t3c``), but drawn straight over the
  partitions on nets it had not resolved, with -1,310.0 ps of setup on such nets of the
  collector columns, and the flow's first repair round stopped on a net it had not connected
  (``RSZ-0074``, ``build/t3r``).

The fix that stands takes the M6 obstruction out of the partition's abstract (M1 to M5 stay
obstructed whole) and gives the top a routing obstruction on M6 over each partition
(``flow/regions.tcl``), which FastRoute does not extend upwards; in the small case that left
M6 blocked (654,266) and M7 whole (3,046,288), and a net crossed a partition in a straight
235 um. The detailed router sees the same obstruction, so the partition's M6 wires stay
clear of the top's. On the rebuilt top (``build/scfr_top``, tree stage, ``build/g0``) M7 offers
2,451,509, and the first pattern route left:

=====  ==========  ====================================================
layer  overflow    where
=====  ==========  ====================================================
M2     3,751       south band under partition 1, and over partitions 2, 3
M3     1,913       the rotation unit's channel
M4     6,122       over partitions 2 and 3 (zero capacity)
M5     1,310       the rotation unit's channel
M6     14,171      over partitions 0 to 3 (zero capacity)
M7     1,085
total  28,352      against 52,429 on the second round's floorplan
=====  ==========  ====================================================

In the router's congestion report (19,374 units over its gcells), 12,838 is horizontal over
the partitions at zero capacity (5,348 over partition 2, 4,782 over partition 3), nets that the pattern route draws straight across
and that the congestion iterations must move into a band. The rest lies in the rotation
unit's channel (3,783, vertical), the south band under partition 1 (1,489) and the north band
above it (643). Setup at SS read -373.2 ps on these routes, hold -3.1 ps at SS and -20.5 ps at
FF, before any repair round.

Floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~

* The rotation unit (4,796 cells, 777 um2) moved from the south band into the lower part of
  the channel between partitions 2 and 3 (``flow/regions.tcl``; 56% of its fence). Its ports
  are narrow, but its stores meet in wide selects that ran along the band. Nets crossing each
  partition's centre line through the south band fell from 252, 276, 429 and 292 to 267, 275,
  256 and 129 (``build/t1``, placed).
* Repair buffers that stand over a partition, or on nets that cross one at mid-height with no
  pin in a band, are moved to the band on their side before each legalization
  (``flow/fences.tcl``). Nets crossing a partition at mid-height fell from 258 to 6; the north
  band took the rest (crossings 44, 317, 357 and 258).
* Port buffers and their hold buffers stand at the pins, outside the core, until legalized.
  The fence test read their position there, so they joined no group, and the legalizer moved
  the input register's buffers out of the west channel into the bands: ``in_data[121]`` went
  from the pin to a hold buffer at y = 11.3 um, a port buffer at y = 227.6 um and back to its
  register at mid-height (625 ps of setup). The test now clamps the position into the core.
  After the tree's legalization the worst setup went from -597.3 to -175.7 ps at SS.

Pictures: ``scfr_top_bands.png`` shows this placement (``build/t3``), power grid and fill
hidden, each fence in its own colour, and ``scfr_top_congestion.png`` CUGR's global route of
that placement after the tree (``build/t3c``, drawn by ``flow/top_images.tcl`` as of 13122d1,
when it routed with CUGR). The same picture of FastRoute's route after the
obstruction fix reads every partition as full, since their horizontal capacity is zero, and
was not kept.

Clock tree
~~~~~~~~~~

Groups farther than 45 um from their tap are fed through BUFx16f repeaters at that pitch,
and the sample input register is clocked 25 ps before the rest. With the routed partition's
views the partitions' registers stand at 568.3 ps at SS (pins at 280.1 to 280.9 ps), 181
padding stages brought 102 groups to them, and before hold repair the worst hold was -93.5 ps
at SS and -72.9 ps at FF, against -148.1 ps at FF on ``in_data[121]`` before. Hold repair
still inserted 2,942 buffers (``build/scfr_top``, tree stage).

Timing after the tree
~~~~~~~~~~~~~~~~~~~~~~

Setup at SS after the tree's legalization, placement parasitics (``build/t3``):

=============================================================  =========  ==========
class                                                          worst      endpoints
=============================================================  =========  ==========
select chain to ``scan_out`` (a chain ends in the north band)  -174.1 ps  1
column write control to the lane writers' slot gate enables    -113.6 ps  6
read sequencer to the rotation unit                            -81.4 ps   4
rotation unit to the output register (``rho_queue``)           -78.4 ps   68
rotation unit's own count                                      -75.5 ps   2
=============================================================  =========  ==========

The last three come from the rotation unit's move away from the read sequencer and the
output register. Each is for the global-route stage's repair rounds. On the rebuilt top the
tree stage read -174.2 ps of setup at SS after legalization, with 3,091 hold buffers.

Not done in this round
~~~~~~~~~~~~~~~~~~~~~~

A global route of the rebuilt top with the 50 congestion iterations and three repair rounds
(``flow/global_route.tcl``, 8 threads) was started at 22:13 and was in its 24th iteration at
23:00, when this record was written; it reports no overflow until it ends, and its result is
not known. The top was not routed in detail, signed off, timed flat or given a clock report. Its
``signoff/pending`` rows keep the frozen top's figures beside this round's. The top's control
mutants stay at 13 of 20: every survivor was simulated against the unmutated top over every
bench case from zeros and from ones and 72 random runs of 30,000 cycles, and none changed an
output under inputs that the specification allows (``signoff/pending``). The random runs also
found that a receive-reset pulse that falls and rises between two clock edges fires the
partition's assertion ``read_two_cycles`` (``rtl/part/scfr_input_buffer.sv``) a few edges after
the partition leaves reset, because its ``$past`` looks back across the reset. Whether the
outputs then match the model was not checked.

Fourth round: the top's floorplan by unit
-----------------------------------------

All runs of this round were made on 2026-12-23 on the same machine and tree as the third
(``BUILD=build``), with the partition's routed views unchanged. Trials ran the committed
stage scripts from a scratch worktree into their own folders (``build/trA`` to ``build/trG``),
and each was judged at the first pattern route (``ROUTE_CONGESTION_ITERATIONS=0``, no repair
rounds), as before.

What the third round left
~~~~~~~~~~~~~~~~~~~~~~~~~

The global route of the third round's top with the 50 congestion iterations was run again
from its tree stage (``build/g1``, 8 threads, repair rounds off). After its 50 iterations the
router began a second series of 50, the sign that overflow remained, and it was stopped in
that series after 80 minutes. Reading the first pattern route's congestion report net by net
(``build/g0``) gave the causes:

* Units that the floorplan left unfenced spread over two channels at mid-height. The four
  collector columns' write controls had all been pulled into the channel between partitions
  2 and 3, beside the read sequencer, and the lane writers of columns 0 and 1 spread into the
  next channel (for example 37 of column 0's lane-0 flops between partitions 1 and 2); the
  read sequencer itself stood half in each of those two channels. 380 nets had pins at
  mid-height in two channels, which the router's Steiner trees join straight across a
  partition, where the top has no horizontal layer.
* The scan stitcher bisected the whole outline into six regions and snaked through each,
  so every turn of a snake crossed a partition (for example ``u_collector.u_rotation.count[2]``
  to ``u_collector.u_output.out_data[88]``, from one channel to the next at mid-height).
* 128 tie cells for each collector pair's write-mask pins were placed in the north band,
  each with a net down to its pin.

Changes
~~~~~~~

* Each collector column (write control, lane writers, and the tie cells and gates that only
  its SRAM pair reads) is fenced in its own channel, beside and below the pair; the read
  sequencer stands in the north band between chain stages 1 and 2 (``flow/regions.tcl``).
* The rotation unit is split by lane: each lane's code stores, selects and matches stand in
  a channel of their own, lane 0 with the count pipeline between partitions 2 and 3, lane 1
  between partitions 1 and 2. Only lane 1's matches of the middle count group and its last
  partial counts (32 nets) pass between them. Its queue (``rho_*``, ``restart_queue``), which
  turns every output word, stands with the output register. In one channel, squeezed below
  column 2, the unit's upright overflow had doubled (7,089 against 3,783, ``build/trA``).
* Each collector SRAM's 64 write-mask pins share one tie cell of each kind
  (``flow/floorplan.tcl``, the top alone; 504 tie cells fewer).
* The top's chains follow one path through the bands and channels, east along the south
  band, up the east channel and west along the north band, down each vertical channel and
  back (``SCAN_ORDER=bands`` in ``flow/scan_stitch.tcl``, set by the Makefile for the top).
* A clock gate that the tree stage moves to one run of its registers leaves its fence, and
  the fences give it the group of the region it then stands in (``flow/cts_top.tcl``). Kept in
  its own, each store gate of the split rotation unit went back to lane 0's channel and drove
  lane 1's run across partition 2: the first trial read 326,506 units of horizontal overflow
  on those clock nets over partition 2 (``build/trC``).
* The tree stage repairs a second time after legalization (``flow/cts.tcl``): on ``build/trD``
  setup went from -56.6 to -252.9 ps at SS in legalization and back to -65.3 ps, hold to
  +7.5 and +5.0 ps.
* The pass-through nets are kept from placement repair (``keep_passthrough`` in
  ``flow/fences.tcl``). The estimate takes the average wire, 32 ohm/um where M7 has 13, and
  the timing-driven placement had buffered each of the 320 bits four times along its line
  over partition 1; the bands then held those 1,281 buffers under partition 1, where the
  south band overflowed (4,956 units, ``build/trE``). Without them the south band reads 12
  (``build/trF``). The global-route stage takes the mark off, so that its repair judges the
  nets on their routed layers.
* ``scan_en`` is split before the timing-driven placement into runs of at most 150 loads
  along each band and channel, each with a BUFx16f at its centroid (44 buffers). Slew repair
  had strung it into one chain of about 80 BUFx12f, 5.37 ns against its 5 ns bound at the
  first global route (-373.5 ps, ``build/trD``).
* The M6 obstruction over each partition is made in the floorplan stage, before the grid.
  Made afterwards in the third round, it let pdngen draw 79 of the top's M6 straps across the
  partitions, over the partitions' own M6 supply pins; the floorplan
  check's ``layers`` item had failed on it (``VDD M6 over a partition``) since that round.
* The core reaches the die's east edge (``flow/floorplan.tcl``), where partition 3's SRAM pair
  stands flush with it, so that the strip beside that pair is 3.6 um wide as in the channels
  between partitions, against 2.6 um with the core's 0.54 um margin there (2,149 and 2,645
  upright overflows in that strip in ``build/trF`` and ``build/trE``). A first try moved the row
  of partitions 1.008 um west instead; it made the east edge channel 13.0 um, over the plan's
  12 um, and the floorplan check's ``channels`` item failed on it (``build/scfr_top``, below).
* The floorplan check holds the new units to their fences (columns in a channel, the
  sequencer in the north band, both rotation lanes in vertical channels, the queue with the
  output), and ``scripts/congestion_map.py`` draws the router's congestion report over the
  macros.

Trials
~~~~~~

=========  ===============================================  ==========  ==============
run        floorplan and flow                               overflow    setup SS, GRT
=========  ===============================================  ==========  ==============
g0         third round (committed at b7a82db)               28,352      -373.2 ps
trA        columns and sequencer fenced, rotation whole     22,273      -803.8 ps
trB        as trA, sequencer in the rotation's channel      stopped     DPL-0017
trC        rotation split by lane, its queue at the         14,794      not read
           output, SRAM ties and scan path order
trD        gates leave their fence, second repair           16,246      -373.5 ps
trE        pass-through kept from detail-place repair       16,189      -363.0 ps
trF        kept from the timing-driven placement too        12,974      -557.7 ps
g2         ``scan_en`` split, row 1.008 um west (a43bce3,   4,295       -22.0 ps
           east edge channel 13.0 um)
g3         ``scan_en`` split, core to the east edge         9,420       -86.1 ps
           (this round's committed floorplan)
=========  ===============================================  ==========  ==============

``trB`` stopped in the detailed placement, which found no site for a sequencer flop
(``DPL-0017``). ``trE`` kept the pass-through nets from repair only from the detailed placement on, after
the timing-driven placement had buffered them, and changed nothing; ``trF`` keeps them
from global placement on. ``trC``'s setup was not read, since its clock nets crossed
partition 2 (above). A trial with gain-based buffering (``repair_design -buffer_gain``) for
``scan_en`` stopped in the detailed placement (``RSZ-0149``, the option is deprecated, then
``EST-0104``), and the split took its place. Worst setup at the global route of ``trD`` to
``trF`` was ``scan_en``; at ``g2`` and ``g3`` it is not.

``g2`` and ``g3`` are the first pattern routes of the make flow's own tree stages
(``build/scfr_top`` on commit a43bce3 and ``build/h/scfr_top`` on this round's last floorplan),
routed again without congestion iterations for this table. ``g3`` left overflow in two spots of
the south band under partition 1, at both ends of the pass-through stage, where the stage's
320 flops, the partition's 240 distributor registers and the input hold buffers of
``pt_in`` (about three a bit, 505 hold buffers under partition 1) stand together; ``g2`` had none
there. The tree stage of ``build/h`` ended at -51.2 ps of setup at SS and +12.3 and -10.2 ps of
hold at SS and FF after its second repair.

Pictures: ``scfr_top_bands.png`` shows the placed top of ``build/h/scfr_top``, power
grid and fill hidden, each fence in its own colour: the select chain's stages and the
collector columns and read sequencer in greens, the rotation lanes yellow, the output
register cyan, the distributor's front end red, the pass-through stages magenta.
``scfr_top_congestion.png`` is ``g3``'s congestion report drawn by
``scripts/congestion_map.py`` (``make image-congestion-top`` draws the global-route stage's own).

Global route with the congestion iterations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The make flow's global-route stage (``make global-route-top``, 50 congestion iterations, 8
threads) on ``build/scfr_top`` (a43bce3, the row 1.008 um west) took the 4,295 overflows of its
first pattern route to 228 in its 50 iterations (1 h 20 min), and stopped there as it must
(``GRT-0116``: M6 162, M4 59, M2 4 and M7 3). The 228 lie on 259 nets, one to seven gcells
each, all horizontal over a partition at mid-height and most between 160 and 200 um, the
height of the SRAM pairs: nets whose upright run beside a pair found its strip full and
jogged across the partition to M7 (for example read data of column 2's lane-0 SRAM). What
the strips beside the pairs carry (the pair's 200 or so signal pins, the column's cells
placed among them, the read data up to the north band) is the next cause to work on; the
stage's repair rounds did not run, and no database of this route was written.

The same stage on this round's committed floorplan (``build/h/scfr_top``, core to the east
edge) did not end within its 50 iterations: after the 49th the router took the non-default
rule off a clock net (``GRT-0273``, ``tx_clk_trunk6696``), the sign that overflow remained,
and began another 50, which were at their 49th at 07:02 when this record was closed, after
2 h 50 min in the router; its result is not known. A second run from the same tree stage with
``ROUTE_ALLOW_CONGESTION=1`` (``build/h2``) and a trial with each collector column fenced below
its pair alone, so that the strips beside the pairs carry wires only (``build/trS``, the rotation
lanes 12 um shorter; its tree stage read -137.2 ps of setup and +17.9 and +3.9 ps of hold),
were in their iterations too, with no result.

Not done in this round
~~~~~~~~~~~~~~~~~~~~~~

The top was not routed in detail, signed off, timed flat or given a clock report; its
``signoff/pending`` rows keep the frozen top's figures. The top's hand-off views, the release
runs and the hand-off analyses wait for a signed-off top.

Fifth round: strips, scan order, trees and reset copies
--------------------------------------------------------

All runs of this round were made on 2026-12-23 on the same machine. The partition was built
again from an empty tree (``BUILD=build/f``, commit 44aa344, 8 threads, 70 minutes to its
views); its whole ``signoff`` run and a ``signoff --release`` run both ended
``SIGNOFF PASS scfr_part: 30 passed``, with the figures of ``runs/signoff.csv`` unchanged,
and the ``rebuilt`` check found its views equal to the committed ones. The top's trials ran
from scratch worktrees into their own folders (``build/trT`` to ``build/trW``) on that
partition's views, and the make flow's own stages into ``build/g`` (the partition and kit
linked to ``build/f``).

CI on the last commit of the fourth round failed in the partition's floorplan check
(``orientation``: lane 1's SRAMs off the east edge). The core of the partition had been moved
to its east edge with the top's by mistake; the partition's margin is restored (44aa344), and
the check passes on the new partition (``build/f``).

Causes read from the fourth round's runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The strips beside the SRAM pairs held the columns' cells as well as the pairs' wires. Net
  by net, 200 to 330 nets local to a channel crossed each height of a pair, 176 of them in the
  east edge channel between cells in the strip and cells below it (``build/trS``).
* Hold repair after the tree put 3,407 buffers in (``build/trT``): on scan inputs whose chain
  changed clock gate at almost every link (the rotation stores 849 and the lane writers 533
  endpoints within 5 ps at FF), on ``pt_in`` (320 bits: the tree builder, given ``tx_clk``
  whole after the port's net had been buffered as a long wire, clocked the south stage 75 ps
  after the north one at SS), and on ``in_data`` (240 bits). Legalizing them packed the
  rotation lanes into a third of their rows at full density, and the channel between
  partitions 2 and 3 overflowed upright (3,549 at the first pattern route of ``trT``).
* The output register's fence overlapped the last collector column's by 10 um once the
  columns were fenced lower, and the placer packed the output register into a third of its
  fence.
* One flop after the synchronizer drove every rx synchronous reset and clock-gate override of
  the top. From wherever it stood, its net spanned the block, and the far clock gates' enables,
  due a setup time (90 ps) before the gates' early clocks, missed by 87 ps after the tree
  (``build/f`` before its restart).

Changes
~~~~~~~

* Each strip between a partition and the SRAM pair beside it is a fence of its own, holding
  the pair's tie cells alone, and the columns stand below the pairs, 36 um up from the pair's
  foot (``flow/regions.tcl``). A placement blockage there made the global placer miscount the
  room of every fence (``GPL-0301``, 256% in a rotation lane), so a fence holds the strip
  instead. The output register's fence ends below the column's.
* The floorplan check fails on two fences that overlap and on any cell but a tie cell in a
  strip; its self-test plants both.
* The top's chains keep the flops of one clock gate together within each band and channel,
  in walking order, with the gates' runs in the order of their mean positions
  (``flow/scan_stitch.tcl``). Links that change gate fell from 2,528 to 112, and the chains'
  wire length did not change.
* ``tx_clk`` is built like ``rx_clk`` and ``cfg_clk``: its runs hang on group buffers fed from
  its root, and the south stage, which samples ``pt_in``, is balanced 25 ps ahead of the north
  one (``flow/cts_top.tcl``).
* The top's rx reset flop is kept once for each unit, fenced with it (``rtl/top/scfr_top.sv``,
  ``rtl/top/scfr_collector.sv``); the copies are loaded on the same edge, so the design's
  behaviour is unchanged, and the bench's ``rx_reset`` and ``workload`` runs pass. The tree
  gives the copies groups of their own, balanced 60 ps ahead of the target.
* The top's global route keeps 30% of M2 and M3 back, against 50% and 40% at the partition.

A trial that fed the sample input register from the rx root through padding stages, to give
it the lead of the pass-through stage, was taken back: balanced at SS with 15 stages, it came
250 ps early at FF, and the next stage's hold took 2,002 buffers (``build/trV``).

Trials
~~~~~~

=========  ===============================================  ==========  ============  ==========
run        change                                           hold bufs   setup, tree   overflow
=========  ===============================================  ==========  ============  ==========
trS        columns below the pairs (fourth round's trial)   not read    -137.2 ps     6,190
trT        strips fenced for ties                           3,407       -66.3 ps      10,763
trU        scan order by gate, tx_clk built, input lead     424 + 148   -34.5 ps      5,511
trV        as trU, output fence apart from the column       2,002       -85.2 ps      (iterated)
g          make flow, input register fed from the trunk,    1,786 + 276 -128.7 ps     (stopped)
           reset copies in free-register runs
trW        reset copies in groups of their own, 60 ps lead  872 + 168   -25.7 ps      (iterated)
=========  ===============================================  ==========  ============  ==========

Setup is the tree stage's final figure at SS on placement parasitics; overflow is the first
pattern route (no congestion iterations, no repair).

The bench's new power-up run (``pulse``: the resets asserted between two edges after two
edges on the start values) found that after such a pulse from all ones the distributor
dropped block 0: its copy of the partitions' busy flags, a flop behind partitions that
leave reset two edges after the top, still held the flags from before the pulse. The
distributor now counts a partition as busy only once it has sent it a block since reset
(commit 81e13fe, ``runs/model.rst``, Mutants). The bench passes every run from zeros, all
ones and a random start on that RTL. The top's layout runs of this round were made on the
RTL before that fix (66a9d5a); the fix adds four flops and a gate to the distributor.

Global route with the congestion iterations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``trWi`` is the global-route stage (``flow/global_route.tcl`` of 66a9d5a, 4 threads) on
``trW``'s tree stage, which is the make flow's tree stage of ``build/g`` on commit 66a9d5a and
gave the same figures at 8 threads (-25.7 ps of setup at SS, +16.9 ps and -24.7 ps of hold at
SS and FF). It wrote its congestion report every five iterations:

==========  =====  =====  ===  =====  =====  ===  ===  ===  ===  ===
iteration   5      10     15   20     25     30   35   40   45   50
overflow    1,310  1,157  967  1,022  1,216  758  599  580  486  301
==========  =====  =====  ===  =====  =====  ===  ===  ===  ===  ===

After 50 iterations 301 remain: 153 over partition 3's east edge beside the east edge channel,
between 80 and 180 um (the output register and the last column below the SRAM pair), 117 over
partition 1 at its west edge beside the pair of column 0 and in the north band's mouth there,
and 20 in the north band. All are horizontal. ``scfr_top_congestion_iterated.png`` draws that
report over the placed top of ``build/g``. The make flow's own stage on ``build/g`` was in its
40th iteration when this record was closed, 3 h 10 min after it began; its result is not
known. The fourth round's floorplan had ended its 50 iterations with 228 on the row-shifted
trial and with more than that on the committed one.

Not done in this round
~~~~~~~~~~~~~~~~~~~~~~

The top does not yet route: 301 overflows after the iterations are the best figure, so the
top was not routed in detail, signed off, timed flat or given a clock report, and its
``signoff/pending`` rows keep the frozen top's figures. The remaining overflow lies beside the
east edge channel, which holds the output register, the rotation queue and the last column
with the ``out_*`` pins, and beside the pair of column 0, and is the next cause to read net by
net. ``pt_in`` still takes hold buffers at FF (320 endpoints within 5 ps after the tree of
``build/g``): the port's reference register is a south-stage flop, so the stage's lead over the
north stage buys no margin, and the clock's own derate (5% of about 180 ps) and uncertainty
exceed the path from pin to register. ``in_data`` has the same at FF (240 endpoints), where the
input register's branch, wire-heavy, comes 72 ps after the reference at FF though balanced at
SS.
