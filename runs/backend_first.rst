Back end, first full pass
=========================

Both levels were taken from the committed RTL of commit 72a75fe through the Makefile's
stages to GDS with the flow of commit 43f2b3d, and ``signoff`` was run on each whole. The
runs were made on 2026-12-21 with ``THREADS=8``, on a machine shared with other jobs,
OpenROAD 26Q2 and KLayout 0.30.8. Times are wall-clock from GNU time. The flow's timing
is the functional mode with the scan controls free; sign-off's is each mode with its case
analysis.

Stages after placement
----------------------

=========================  ====================  ============================================
script                     reads, writes         work
=========================  ====================  ============================================
``flow/cts.tcl``           place.odb, cts.odb    input port buffers, SRAM clock pins off the
                                                 net, clock tree, a BUFx16f root driver at
                                                 each clock pin, SRAMs on the register tree,
                                                 SDC read again, setup and hold repair
``flow/cts_top.tcl``       (the top, in cts)     partition clock trunk, partition and top
                                                 registers brought to one arrival, cfg_clk
                                                 padded to rx_clk's arrival
``flow/global_route.tcl``  cts.odb, grt.odb      global route, up to three rounds of repair
                                                 with incremental rerouting
``flow/detail_route.tcl``  grt.odb, route.odb    detailed route, antennas, extraction
``flow/finish.tcl``        route.odb, final.*    fill, checks, netlist, DEF, SPEF, GDS, picture
``flow/abstract.tcl``      final.odb, views      LEF abstract and one Liberty view a session
=========================  ====================  ============================================

Partition
---------

``make part`` from the placed database (71,603 synthesized cells, 7,001 scan flops in 12
chains).

==================  ===========  ==========  ============  ==========  ===============
stage               setup slow   TNS slow    hold slow     hold fast   time
==================  ===========  ==========  ============  ==========  ===============
placed, ideal       -44.0 ps     -1,306.8    -9.6 ps       -13.4 ps    (placement)
tree, repaired      -2.4 ps      -6.4        17.6 ps       2.6 ps      396 s
global route        0.0 ps       0.0         14.3 ps       5.0 ps      1,243 s
detailed, extract.  7.5 ps       0.0         6.1 ps        -7.4 ps     1,672 s, 23.7 GB
==================  ===========  ==========  ============  ==========  ===============

- Clock tree: 318 input buffers, 535 clock buffers, 12 delay buffers from the tree
  builder's balancing; registers clocked at 315.9 to 358.4 ps at the slow corner (mean
  338.0 ps) and 198.1 to 226.3 ps at the fast one. Each SRAM's clock buffer hangs on the
  leaf net nearest its pins; the SRAMs are clocked 3 to 34 ps after the registers that
  drive their inputs. Hold repair at the tree inserted 3,041 buffers, and 110 more in two
  rounds at global route.
- Global route: no overflow; M2 42%, M3 45%, M4 12%, M5 18%, M6 6% of the resources.
  444,698 um of wire. Detailed route: 0 violations after its last pass.
- Final: 81,228 cells without fill, taps and SRAMs, 10,834.9 um2; LVT 20.8%, RVT 60.6%,
  SLVT 18.6%. Core utilization 61% with SRAMs.
- Views: ``scfr_part.lef`` and ``scfr_part_{slow,typical,fast}.lib``, each Liberty view in
  a session of its own corner; the slow view states 270.0 to 339.3 ps from the rx_clk pin
  to the registers, the fast one 171.3 to 214.4 ps.

.. image:: scfr_part_final.png
   :width: 210

Sign-off of the partition (first pass): ``signoff run signoff/scfr_part.toml --record``,
verdict OPEN, 25 checks pass, ``gatesim`` and ``slack`` open (``signoff/pending``), not
applicable: frozen, antenna (the kit has no antenna rules), rebuilt, levels, goals,
faults, record (written by this run to ``runs/signoff.csv``).

==========================  =====================================================
figure                      value
==========================  =====================================================
setup, func and shift, SS   +7.5 ps (func), +2,106.5 ps (shift)
hold, SS                    +8.2 ps in both modes
hold, FF                    -6.3 ps in both modes, 4 of 14,622 endpoints: the SRAM
                            read enables of ``g_lane[1]``
rx_clk mean arrival, SS      314.0 ps
static IR drop              0.544% (3.8 mV) against 0.75%
power                       112.1 mW, 72.5 mW of it the SRAMs' 3 mW estimate
wire                        331,195 um, 742,763 vias, 0 router violations
DRC                         0 violations (20,911 markers in rules that stock blocks
                            break, not judged; 49 of 242 windows)
LVS                         pass (traced metal and vias to the cells' pins; the
                            kit has no LVS deck)
mutants                     29 of 30, 16 of 20 in control
coverage                    100% of lines, 98.7% of branches
==========================  =====================================================

``gatesim`` failed in all 24 runs (12 bench runs, synthesized and final netlist) from
seed 2 and from all ones: the top's read-sequencer assertion ``queue_room`` fired at the
first edge, before the reset had reached its registers, which stopped the run. The frozen
RTL arms each assertion after eight edges of reset (``doc/design_review.rst``, C5).

Partition, frozen RTL
~~~~~~~~~~~~~~~~~~~~~

``make part BUILD=build/freeze`` from commit c058721 with the flow of commit 53cb1f2 (the
delay cells in hold repair, the SRAM clocks matched to their registers). The routing
stages ran before ``ROUTE_*`` settings were added to ``flow/global_route.tcl`` and
``flow/detail_route.tcl``; those settings are off by default, so the scripts as committed
take the same steps.

==================  ===========  ==========  ============  ==========  ===============
stage               setup slow   TNS slow    hold slow     hold fast   time
==================  ===========  ==========  ============  ==========  ===============
placed, ideal       -49.0 ps     -1,284.2    -9.7 ps       -14.6 ps    (placement)
tree, repaired      -2.3 ps      -11.0       18.4 ps       -1.3 ps
global route        0.0 ps       0.0         18.5 ps       5.1 ps
detailed, extract.  13.8 ps      0.0         6.9 ps        0.4 ps      1,698 s, 23.0 GB
==================  ===========  ==========  ============  ==========  ===============

Final: 79,174 cells without fill, taps and SRAMs, 10,735.2 um2, SLVT 19.9%, with 1,530
HB4xp67 delay cells from hold repair (3,151 buffers in the first pass); detailed
route 0 violations.

Its whole sign-off run (``signoff run signoff/scfr_part.toml -D build=build/freeze``)
passed 25 checks and failed three: ``slack`` and ``gatesim`` on rows of
``signoff/pending`` that no longer failed (the first pass's FF hold and gate-level rows),
``slack`` on the one new miss below, and ``record`` on the wire length (314,744 um against
the first pass's 331,195 um). ``gatesim`` passed all 24 runs from every start. The
pending rows were brought to this partition and the run was repeated with ``--record``;
its verdict is in the README.

==========================  =====================================================
figure                      value
==========================  =====================================================
setup, SS                   +13.8 ps (func), +2,121.0 ps (shift)
hold, SS                    -0.8 ps in both modes, 1 of 14,622 endpoints:
                            ``scan_in[5]`` to an SI pin through its input buffer
hold, FF                    +2.2 ps in both modes
rx_clk mean arrival, SS      292.6 ps
static IR drop              0.645% against 0.75%
power                       111.8 mW
wire                        314,744 um, 723,074 vias, 0 router violations
DRC, LVS                    0 violations; pass
coverage                    100% of lines, 96.6% of branches
mutants                     29 of 30, 16 of 20 in control
synthesized cells           71,736
==========================  =====================================================

Top
---

Two top runs were made. The first took the first-pass partition's views; its global
route showed the congestion described below, and its detailed route was stopped in the
router's own pin access after 50 minutes. The top that reached GDS was built from the
frozen RTL on the frozen outline with the frozen partition's views
(``make final-top BUILD=build/freeze``) and the first-pass settings
``ROUTE_ALLOW_CONGESTION=1 ROUTE_CONGESTION_ITERATIONS=0 ROUTE_REPAIR_ROUNDS=0
ROUTE_STOP_PS=-500 ROUTE_END_ITER=1 ROUTE_ALLOW_VIOLATIONS=1``.

==================  ===========  ==========  ============  ==========  ===============
stage               setup slow   TNS slow    hold slow     hold fast   time
==================  ===========  ==========  ============  ==========  ===============
placed, ideal       -44.7 ps     -535.5      -9.4 ps       -62.9 ps    451 s global
tree, repaired      -26.3 ps     -35.4       5.1 ps        1.9 ps      717 s
tree, legalized     -142.9 ps    -1,729.0    -40.3 ps      -28.8 ps
global route        -184.9 ps    -20,563.8   -65.5 ps      -55.7 ps    149 s
one-pass detailed   -288.6 ps    -26,978.6   -134.0 ps     -200.6 ps   2,889 s, 19.3 GB
==================  ===========  ==========  ============  ==========  ===============

Clock trees. The tree builder balanced the top's 59 clock gates against the free
registers with 113 delay buffers, which put the top's registers at 640.4 to 884.1 ps at the
slow corner (mean 755.2 ps) and 401.2 to 606.7 ps at the fast one. The partitions' trunk
then took 15, 13, 10 and 8 BUFx4 stages at the pins of ``u_part0`` to ``u_part3``: their
pins at 462.9 to 479.6 ps and their registers, by the views' insertion delay, at 750.3 to
766.9 ps. ``cfg_clk`` got BUFx4 stages after its root until its registers stood at 757.2
to 767.8 ps, and ``tx_clk`` (pass-through only) at 156.9 to 182.8 ps. The SRAMs were
clocked 50 ps before to 131 ps after the registers that drive them. Hold repair with the
delay cells brought both corners to +5.1 and +1.9 ps, and legalization in the full
channels then moved cells enough to lose 117 ps of setup and 45 ps of hold.

Final: 26,186 cells of the top's own without fill, taps and SRAMs, 4,029.3 um2; LVT
38.8%, RVT 59.3%, SLVT 2.0%. The one pass of detailed routing left 188,347 violations.
Timing is the flow's, on the extracted wires of that routing.

Congestion. Global routing left 84,494 overflows. Almost all of them lie over the
partitions, where the top has M7 alone (vertical) and no horizontal layer: the collector's
select chain hands about 200 bits from one column's channel to the next, so every stage
crosses a partition 103 um wide, and the chain's stages were placed in the vertical
channels at mid-height rather than in the north band. A global route of the first top's
tree without congestion iterations, sorted by place, put 26,956 overflows horizontal over
the partitions, 13,530 vertical over them, 6,542 in the vertical channels and 195 in the
bands. The first-pass settings let the layout
go on with that congestion; closing it needs the chain's stages in the north band, where
horizontal routing is free, or a chain that does not cross partitions.

Sign-off of the top: ``signoff run signoff/scfr_top.toml -D build=build/freeze -D
reports=build/signoff_freeze``, whole, with the partition's run of the frozen build for
the levels check. Verdict SIGNOFF FAIL: 18 checks pass, mutants (control 13 of 20) and
levels (the partition's run is OPEN) are open, and ten fail. Figures: power 539.0 mW,
coverage 100% of lines and 97.8% of branches, mutants 27 of 30, core utilization 85.0%,
289,753 cells over all levels.

=================  ==========================================================================
check              result
=================  ==========================================================================
passed             lock, size, design, bench, coverage, gatesim (24 of 24 runs from every start), equiv, rtl,
                   placement, macros, grid, power, parasitics, corners, sdc, constrained,
                   exceptions (17)
structure          failed: 4 constant AXI response outputs and 16 unread write-data and
                   strobe inputs with no [[allow]] entry; with the entries (commit dfc71a9)
                   ``--only structure,crossings`` passes both
crossings          failed: 339 crossings with no entry (the three reset synchronizers, and
                   paths between rx_clk and cfg_clk, which the SDC times together);
                   passes with ``related_clocks`` and the reset entries
electrical         198 pins over the slew limit (worst 1.48 ns at SS), 3 over capacitance
slack              setup -288.6 ps (SS, a clock-gate enable), output setup -56.2 ps
                   (pt_out), hold -134.0 ps (SS), -180.9 ps (TT), -207.8 ps (FF) on
                   scan-path SI pins, output hold -6.2 ps (FF, out_data)
clocks             port skew 109.4 ps at SS (limit 45.5 ps); clock slew 190 ps at TT
ir                 VSS 2.35% at the 2,277 bump points (limit 2.25%), VDD within it
lvs                100 shorts from the one-pass routing, VDD to VSS among them
routing            39 of 43 items, 188,347 router violations
drc                26 of 29 rule items, 6,983 judged violations (M2 to M7 width and spacing)
record             no row for the top in ``runs/signoff.csv``
=================  ==========================================================================

Project checks on the frozen build
----------------------------------

``make -k`` of the ``make signoff`` checks with ``BUILD=build/freeze``:

======================  =====================================================================
check                   result
======================  =====================================================================
flat timing             fails: func setup -288.6 ps and hold -134.0 ps (SS), setup +66.2 ps
                        and hold -207.8 ps (FF, 953 endpoints, 77 inside partitions); shift
                        hold -134.0 (SS) and -207.8 ps (FF); 99.79% of drivers annotated
SLVT share              passes: partition 19.9% of 79,174 cells, top 2.0% of 26,186
clock report            written for both levels; partition registers 276.7 to 319.9 ps at SS
                        (skew 43.1 ps), SRAM clock pins 310.5 to 325.1 ps, port registers
                        within -15.6 and +26.7 ps of the mean; top rx_clk registers 601.5 to
                        1,061.3 ps at SS on the routed wires (skew 459.8 ps), partition pins
                        460.8 to 480.1 ps, cfg_clk 762.6 to 772.0 ps, tx_clk 152.2 to 176.0 ps
floorplan and scan      passes every item at both levels: partition utilization 60.7%; top
                        472.056 x 236.22 um (1.998:1), widest channel 12.000 um, 56 chains
                        (48 through partitions), longest 838 flops
withdrawn shape         passes: none in the four synthesized and final netlists
shift simulation        passes through the 12 chains of the partition and the 56 chains of the
                        top with its partitions (33,825 flops, 1,739 shift cycles)
buffer read latency     passes: 1,112 reads, each 2 cycles from address to registered data
top IR, bump model      passes: pad model VDD 0.83%, VSS 0.86%; one point a bump 1.10% (VSS)
four-state reset        passes: no control output unknown after any reset
self-tests              each check fails on its bad input (a 500 ps clock, a missing or
                        sparse SPEF, a 30% SLVT netlist, a placed database without a tree, a
                        rotated SRAM with a long and a mixed chain, a withdrawn instance, a
                        broken chain, bumps 160 um apart with one point each)
hand-off                ``make handoff`` wrote GDS, LEF, Liberty (ss, ff), netlist, SPEF and
                        SDC of both levels
======================  =====================================================================

The first top IR self-test, with pad bumps 80 um apart, did not break the limit (2.01% on
VDD), so it was no bad input; one feed point a bump 160 um apart reads 12.95%.
