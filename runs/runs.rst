Runs
====

Timing before the ``backend_first`` rows is the slow corner in function mode with ideal
clocks, and the top's timing rests on the partition's abstract, so it is an estimate. The
``backend_first`` rows give sign-off's slack (extracted, propagated clocks, worst mode)
where a whole ``signoff`` run was made, else the flow's own extracted timing. A commit given as
"before d215cb5" or "after d215cb5" is a working tree between commits, with changes that
were committed later. The reference model's runs are recorded in ``model.rst``.

.. list-table::
   :header-rows: 1
   :widths: 11 9 10 15 15 9 8 8 6 6 13

   * - run
     - date
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
   * - synth_first
     - 2026-12-21
     - before d215cb5
     - datapath alone, FIR_TAPS 2 to 5
     - synthesis
     - not timed
     - not timed
     - not timed
     - no route
     - not run
     - 8,992 to 10,697 um2 of cells (69,477 to 82,422 cells)
   * - synth_first
     - 2026-12-21
     - before d215cb5
     - partition, FIR_TAPS 3
     - synthesis
     - not timed
     - not timed
     - not timed
     - no route
     - not run
     - 9,933 um2 of cells (75,976 cells)
   * - synth_first
     - 2026-12-21
     - 860bd4e
     - partition, FIR_TAPS 2
     - synthesis
     - not timed
     - not timed
     - not timed
     - no route
     - not run
     - 9,347 um2 of cells (71,603 cells) and 2,247 um2 of SRAMs
   * - synth_first
     - 2026-12-21
     - 860bd4e
     - top
     - synthesis
     - not timed
     - not timed
     - not timed
     - no route
     - not run
     - 17,074 cells of its own
   * - place_first
     - 2026-12-21
     - before d215cb5
     - partition, FIR_TAPS 3
     - placement, failed the supply check
     - none
     - none
     - none
     - no route
     - not run
     - 105.570 x 217.35 um
   * - place_first
     - 2026-12-21
     - before d215cb5
     - partition, three runs
     - placement
     - -113, -43.6 and -19.2 ps
     - not kept
     - not kept
     - no route
     - not run
     - not kept
   * - place_first
     - 2026-12-21
     - before d215cb5
     - top, seven runs
     - floorplan, power grid or placement, each failed
     - none
     - none
     - none
     - no route
     - not run
     - 472.56 x 236.49 and 472.452 x 236.49 um
   * - place_first
     - 2026-12-21
     - after d215cb5
     - top
     - placement
     - not kept
     - not kept
     - not kept
     - no route
     - not run
     - 472.452 x 236.49 um
   * - place_first
     - 2026-12-21
     - 860bd4e
     - partition
     - placement
     - -13.89 ps
     - -85.88 ps
     - -20.50 ps
     - no route
     - not run
     - 102.978 x 212.22 um, 55.5% of the core
   * - place_first
     - 2026-12-21
     - 860bd4e
     - top
     - placement
     - -18.21 ps
     - -18.21 ps
     - -20.65 ps
     - no route
     - not run
     - 471.858 x 236.22 um (111,462 um2)
   * - place_scan
     - 2026-12-21
     - ef1e532
     - partition
     - placement with scan flops and stitched chains
     - -44.0 ps
     - -1,306.8 ps
     - -9.6 ps (fast -13.4 ps)
     - no route
     - not run
     - 102.978 x 212.22 um, 59.3% of the core, 77,034 cells
   * - place_scan
     - 2026-12-21
     - ef1e532
     - top
     - placement with scan flops and stitched chains
     - -45.3 ps
     - -64.0 ps
     - -9.4 ps (fast -14.8 ps)
     - no route
     - not run
     - 471.858 x 236.22 um, 19,984 cells of its own
   * - backend_first
     - 2026-12-21
     - 72a75fe (RTL), 43f2b3d (flow)
     - partition
     - GDS, views, whole sign-off (OPEN)
     - +7.5 ps
     - 0.0 ps
     - -6.3 ps (FF), +8.2 ps (SS)
     - 0
     - 0 (router and deck)
     - 102.978 x 212.22 um, 81,228 cells
   * - backend_first
     - 2026-12-21
     - c058721 (RTL), 53cb1f2 (flow)
     - partition, frozen RTL
     - GDS, views, whole sign-off
     - +13.8 ps
     - 0.0 ps
     - -0.8 ps (SS), +2.2 ps (FF)
     - 0
     - 0 (router and deck)
     - 103.032 x 212.22 um, 79,174 cells
   * - backend_first
     - 2026-12-21
     - c058721 (RTL), 53cb1f2 to dfe7a08 (flow)
     - top, frozen RTL
     - GDS with one-pass routing, whole sign-off
     - -288.6 ps
     - -26,978.6 ps (flow)
     - -134.0 ps (SS), -207.8 ps (FF)
     - 84,494
     - 188,347 router violations
     - 472.056 x 236.22 um, 26,186 cells of its own

   * - closure
     - 2026-12-22
     - ae467b1 (ECO and sign-off), partition stages of 181f441
     - partition, ``build/s4``
     - GDS, views, ECO, whole sign-off (PASS)
     - +13.8 ps
     - 0.0 ps
     - +13.2 ps (SS), +2.2 ps (FF)
     - 0
     - 0 (router and deck)
     - 103.032 x 212.22 um, 79,174 cells
   * - closure
     - 2026-12-22
     - 76c6c7c (flow), the third floorplan of ``closure.rst``
     - top, ``build/fp2``
     - tree, first pattern route
     - -458.2 ps
     - -16,168.8 ps (flow)
     - +3.0 ps (SS), -0.3 ps (FF)
     - 52,429
     - not routed
     - 472.056 x 236.22 um
   * - closure
     - 2026-12-22
     - 3891bb9, with column, sequencer and cutter fences (taken out)
     - top, ``build/s4``
     - tree, first pattern route
     - -690.9 ps
     - -50,839.6 ps (flow)
     - -23.4 ps (SS), -24.7 ps (FF)
     - 71,021
     - not routed
     - 472.056 x 236.22 um
   * - closure, third round
     - 2026-12-22
     - d1f8af4 with top-only edits (8f23adc)
     - partition, ``build`` (empty tree)
     - GDS, views, ECO, whole sign-off (PASS)
     - +13.8 ps
     - 0.0 ps
     - +12.5 ps (SS), +2.2 ps (FF)
     - 0
     - 0 (router and deck)
     - 103.032 x 212.22 um, 79,174 cells
   * - closure, third round
     - 2026-12-22
     - before 8f23adc, partition views from its tree stage
     - top, ``build/t1``
     - tree, first pattern route (FastRoute)
     - -521.6 ps
     - -67,332.5 ps (flow)
     - +2.2 ps (SS), -20.1 ps (FF)
     - 156,362
     - not routed
     - 472.056 x 236.22 um
   * - closure, third round
     - 2026-12-22
     - before 8f23adc (partition M6 drawn, port buffers fenced)
     - top, ``build/t3p``
     - tree, first pattern route (FastRoute)
     - -322.1 ps
     - -10,274.0 ps (flow)
     - +5.6 ps (SS), -19.4 ps (FF)
     - 113,830
     - not routed
     - 472.056 x 236.22 um
   * - closure, third round
     - 2026-12-22
     - as above, CUGR
     - top, ``build/t3c``
     - tree, global route (CUGR, no repair)
     - -1,310.0 ps (not read)
     - -50,128.7 ps (flow)
     - -76.4 ps (SS), -86.3 ps (FF)
     - 11,194 (wire overflow)
     - not routed
     - 472.056 x 236.22 um
   * - closure, third round
     - 2026-12-22
     - after 13122d1 (M6 obstruction at the top)
     - top, ``build/scfr_top`` (``build/g0``)
     - tree, first pattern route (FastRoute)
     - -373.2 ps
     - -10,192.0 ps (flow)
     - -3.1 ps (SS), -20.5 ps (FF)
     - 28,352
     - not routed
     - 472.056 x 236.22 um
   * - closure, fourth round
     - 2026-12-23
     - before a43bce3 (trial ``build/trF``)
     - top, columns, sequencer and rotation lanes fenced
     - tree, first pattern route (FastRoute)
     - -557.7 ps
     - -20,940.8 ps (flow)
     - +16.5 ps (SS), -3.8 ps (FF)
     - 12,974
     - not routed
     - 472.056 x 236.22 um
   * - closure, fourth round
     - 2026-12-23
     - a43bce3 (row 1.008 um west)
     - top, ``build/scfr_top`` (``build/g2``)
     - tree, first pattern route (FastRoute)
     - -22.0 ps
     - -50.7 ps (flow)
     - -1.1 ps (SS), -1.1 ps (FF)
     - 4,295
     - not routed
     - 472.056 x 236.22 um, east edge channel 13.0 um (over the limit)
   * - closure, fourth round
     - 2026-12-23
     - this round's last floorplan (core to the east edge)
     - top, ``build/h/scfr_top`` (``build/g3``)
     - tree, first pattern route (FastRoute)
     - -86.1 ps
     - -1,359.4 ps (flow)
     - +2.0 ps (SS), -5.0 ps (FF)
     - 9,420
     - not routed
     - 472.056 x 236.22 um
   * - closure, fifth round
     - 2026-12-23
     - 44aa344
     - partition, ``build/f`` (empty tree)
     - sign-off and release runs
     - +13.8 ps
     - 0
     - +2.2 ps (FF)
     - 0
     - 0 judged
     - 21,865 um2
   * - closure, fifth round
     - 2026-12-23
     - before d113e8a (trial ``build/trU``)
     - top, strips fenced, scan by gate, tx_clk built
     - tree, first pattern route (FastRoute)
     - -32.8 ps
     - -601.2 ps (flow)
     - +3.6 ps (SS), -32.0 ps (FF)
     - 5,511
     - not routed
     - 472.056 x 236.22 um
   * - closure, fifth round
     - 2026-12-23
     - 66a9d5a (trial ``build/trWi`` on ``build/g``'s tree)
     - top, reset copies with their own tree groups
     - global route, 50 congestion iterations
     - -25.7 ps (tree)
     - -56.4 ps (tree)
     - +16.9 ps (SS), -24.7 ps (FF), tree
     - 301
     - not routed
     - 472.056 x 236.22 um
   * - closure, sixth round
     - 2026-12-23
     - 6bf4833 (``build/trY``; ``build/trZ`` on its tree with the route settings of 75a3063)
     - top, buffers in their fences, output register in the north band, plain clock nets
     - global route, 15 to 35 congestion iterations
     - -21.1 ps (tree, ``trY``)
     - -40.0 ps (tree)
     - +18.2 ps (SS), +3.4 ps (FF), tree
     - 780 (``trZ``, it. 15)
     - not routed
     - 472.056 x 236.22 um
   * - closure, sixth round
     - 2026-12-23
     - 73504f1 (``build/k``, make flow, 8 threads)
     - top, and loads in two channels split at the band
     - detailed route stopped in its first pass (DRT-0255 beside column 1's SRAM pair)
     - -139.8 ps (global route)
     - -356.4 ps (global route)
     - +8.0 ps (SS), -6.7 ps (FF), global route
     - 126
     - not routed
     - 472.056 x 236.22 um
   * - closure, seventh round
     - 2026-12-23
     - bbca3f8 (``build``, empty tree, make flow, 8 threads)
     - partition, rebuilt; views with the derates' share
     - sign-off, ``SIGNOFF PASS scfr_part: 29 passed`` (``--record``, figures unchanged)
     - +13.8 ps
     - 0.0 ps
     - +12.5 ps (SS), +2.2 ps (FF)
     - 0
     - 0
     - 103.032 x 212.22 um
   * - closure, seventh round
     - 2026-12-23
     - 5f7b29f (``build/t``, committed views, 8 threads)
     - top, sixth round's scripts on a new tree
     - global route stopped (overflow)
     - -304.3 ps (tree)
     - -1,246.6 ps (tree)
     - +16.1 ps (SS), +1.5 ps (FF), tree
     - 891
     - not routed
     - 472.056 x 236.22 um
   * - closure, seventh round
     - 2026-12-23
     - d6ee229 (``build/t``, 6 threads)
     - top, rotation lanes spread over their fences
     - global route stopped (overflow)
     - not recorded
     - not recorded
     - not recorded
     - 286
     - not routed
     - 472.056 x 236.22 um
   * - closure, seventh round
     - 2026-12-23
     - abf2c83 (``build``, make flow, 8 threads)
     - top, clock runs per channel, scan outputs beside their chains' ends, M2 at 0.20
     - detailed route, stopped in its 18th iteration (220 to 240 violations after the 14th to 16th)
     - -207.1 ps (global route)
     - -445.8 ps (global route)
     - +13.3 ps (SS), -5.7 ps (FF), global route
     - 12
     - 240 (router, 16th iteration)
     - 472.056 x 236.22 um
   * - closure, seventh round
     - 2026-12-24
     - c5076f3 (``build/t3``, make flow, 6 threads to global route, 8 for the detailed route)
     - top, south pass-through fence 15 um past its pins
     - detailed route ended with 2 violations (stage stopped)
     - -106.7 ps (detailed route, extracted)
     - -390.7 ps (detailed route)
     - -20.4 ps (SS), -25.4 ps (FF), detailed route
     - 0
     - 2 (router)
     - 472.056 x 236.22 um
   * - closure, eighth round
     - 2026-12-24
     - 48f28c5 (``build/t3``, make flow, 8 threads)
     - top, route stage rerun with the carried markers, then ECOs 3 and 4 (chains reordered, the route stage's SPEF read)
     - ECO detailed route ended with 7 (ECO 3) and 3 (ECO 4) violations, all at partitions' upright edges (stage failed)
     - -106.7 ps (route stage, extracted); +2.1 ps after ECO repair (estimates)
     - -390.7 ps (route stage)
     - -20.4 ps (SS), -25.4 ps (FF), route stage; +3.0 ps after ECO repair (estimates)
     - 0
     - 3 (router, ECO 4)
     - 472.056 x 236.22 um
   * - closure, eighth round
     - 2026-12-24
     - de1e732 (``build/t3``, make flow, 8 threads)
     - top, ECOs 6 and 7: marked nets' guides off the partitions below M7; repair margins 10 ps setup and 6 ps hold (ECO 7)
     - ECO routed clean (0 router and antenna violations), stage failed on setup
     - -4.3 ps (ECO 6), -32.0 ps (ECO 7), extracted
     - -9.1 ps (ECO 6), -193.3 ps (ECO 7)
     - -0.2 ps (FF, ECO 6); +12.0 ps (SS), +2.1 ps (FF), ECO 7
     - 0
     - 0 (router)
     - 472.056 x 236.22 um
   * - closure, ninth round
     - 2026-12-24
     - 29e81a9 (``build/p2``, copied to ``build``, make flow, 8 threads)
     - partition, detailed route to abstract on this round's scripts, then ``signoff --record``
     - SIGNOFF PASS (29 passed); views, netlist and DEF the same as the signed-off build's
     - +13.8 ps (SS, sign-off)
     - 0
     - +12.5 ps (SS), +2.2 ps (FF)
     - 0
     - 0
     - 103.032 x 212.22 um
   * - closure, ninth round
     - 2026-12-24
     - ef2c450 (``build/t3``, make flow, 8 threads)
     - top, ECO round 1 (chains ordered by timed delay, 35 of 326)
     - ECO detailed route ended with 7 violations at partition 0's east edge (stage stopped)
     - -6.5 ps (extracted, route not clean)
     - -6.5 ps
     - +12.1 ps (SS), +1.9 ps (FF)
     - 0
     - 7 (router)
     - 472.056 x 236.22 um
   * - closure, tenth round
     - 2026-12-24
     - 4d771d1 scripts, resumed with 39a6f31 (``build/t3``, 8 threads)
     - top, ECO round 2 from round 1's database
     - routed clean, finish stage, sign-off (SIGNOFF FAIL: electrical, clocks, mutants open)
     - +11.8 ps (SS, sign-off)
     - 0
     - +2.9 ps (FF), +11.6 ps (SS), sign-off
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 472.056 x 236.22 um
   * - closure, tenth round
     - 2026-12-24
     - e06f9cb (``build/t3``, 8 threads)
     - top, ECO round 3 (electrical repair, 415 buffers beside drivers)
     - detailed route stopped by hand near 1,960 violations
     - -26.7 ps (before repair, estimated)
     - \-
     - \-
     - 0
     - about 1,960 (router)
     - 472.056 x 236.22 um
   * - closure, tenth round
     - 2026-12-24
     - bc2531c (``build/t3``, 8 threads)
     - top, ECO round 3 (197 drivers upsized, 218 buffers beside drivers)
     - detailed route at 69 violations, stopped by the kernel for memory (49.0 GB)
     - -26.7 ps (before repair, estimated)
     - \-
     - \-
     - 0
     - 69 (router)
     - 472.056 x 236.22 um
   * - closure, eleventh round
     - 2026-12-25
     - b33471f (``build``, empty tree, make flow, 8 threads)
     - partition of d4249d7, synthesis to abstract, then ``signoff --record`` and ``--release``
     - SIGNOFF PASS (29 passed; 30 with ``--release``); netlist, ECO figures and views unchanged
     - +13.8 ps (SS, sign-off)
     - 0
     - +12.5 ps (SS), +2.2 ps (FF)
     - 0
     - 0
     - 103.032 x 212.22 um
   * - closure, eleventh round
     - 2026-12-25
     - b33471f to cts, 1da1f1d global route, e076584 route (``build/t4``, 8 threads)
     - top of d4249d7, detailed route ended after 12 passes
     - 45 router violations carried to the ECO
     - -156.3 ps (extracted)
     - -960.6 ps
     - -21.6 ps (SS), -71.8 ps (FF)
     - 0
     - 45 (router)
     - 472.056 x 236.22 um
   * - closure, eleventh round
     - 2026-12-25
     - 94314e1 (``build/t4``, 4 threads in its route)
     - top of d4249d7, ECO (pass-through clock balance, 591 hold buffers)
     - detailed route did not converge (3,258 violations after its 3rd pass), stopped; no database
     - \-
     - \-
     - \-
     - \-
     - about 3,300 (router)
     - 472.056 x 236.22 um
   * - closure, twelfth round
     - 2026-12-25
     - 4acb6ab tree and global route (``build/t5``, 8 threads)
     - top of d4249d7, global route with electrical repair
     - 0 overflows, 8 pins over slew at SS
     - -21.9 ps (estimated)
     - -21.9 ps
     - -7.5 ps (SS), -0.3 ps (FF)
     - 0
     - not routed
     - 472.056 x 236.22 um
   * - closure, twelfth round
     - 2026-12-25
     - 4acb6ab (``build/t5``, 8 threads)
     - top of d4249d7, detailed route
     - stopped by the kernel for memory (49.0 GB) in iteration 12, 112 violations after iteration 10
     - \-
     - \-
     - \-
     - 0
     - 112 (router)
     - 472.056 x 236.22 um
   * - closure, twelfth round
     - 2026-12-25
     - 788d82f (``build/t5``, 8 threads)
     - top of d4249d7, detailed route ended after iteration 11
     - 93 router violations carried to the ECO
     - -101.2 ps (extracted)
     - -771.9 ps
     - -14.5 ps (SS), -15.2 ps (FF)
     - 0
     - 93 (router)
     - 472.056 x 236.22 um
   * - closure, twelfth round
     - 2026-12-25
     - f98b287 and two working trees after it (``build/t5``)
     - top of d4249d7, ECO (three runs)
     - router stopped before its first pass on the cut-back guides (DRT-0229)
     - -58.6 ps (estimated, before repair)
     - \-
     - \-
     - \-
     - not routed
     - 472.056 x 236.22 um
   * - closure, twelfth round
     - 2026-12-25
     - 4f01667 (``build/t5``, 4 threads in its route)
     - top of d4249d7, ECO (16 cells resized, 92 hold buffers)
     - route restarted twice on pins without an access point; ended with the session in the first optimization pass of its third start, no database
     - +10.8 ps (estimated, after repair)
     - \-
     - +6.0 ps (estimated)
     - \-
     - 21,666 after the first pass of its third start
     - 472.056 x 236.22 um
   * - closure, thirteenth round
     - 2026-12-25
     - 67b59ff (``build/t5``, 4 threads in its route)
     - top of d4249d7 and dadff80, ECO (functional change, 47 chains, 16 cells resized, 414 hold buffers, every net rerouted)
     - stopped in iteration 22 of its router (45 violations after iteration 21), no database
     - +10.8 ps (estimated, after repair)
     - \-
     - +6.0 ps (estimated)
     - \-
     - 45 after iteration 21 (router)
     - 472.056 x 236.22 um
   * - closure, thirteenth round
     - 2026-12-25
     - after 67b59ff, stage 0's fence moved west of the AXI pins (``build/t6``, 8 threads, not committed)
     - top of d4249d7, global route
     - 2,008 overflows after 30 extra iterations (1,854 on M6), stage stopped
     - not timed (stage stopped)
     - \-
     - \-
     - 2,008
     - not routed
     - 472.056 x 236.22 um
   * - closure, thirteenth round
     - 2026-12-25
     - after 67b59ff, stage 0's fence ended at its channel's east edge (``build/t7``, 8 threads; committed as 87080b1)
     - top of d4249d7, global route with electrical repair
     - 2 overflows after 30 extra iterations, 0 after the repair, 18 pins over slew at SS
     - -135.3 ps (estimated)
     - -449.1 ps
     - +14.3 ps (SS), -1.4 ps (FF)
     - 0
     - not routed
     - 472.056 x 236.22 um
   * - closure, thirteenth round
     - 2026-12-25
     - 87080b1 (``build/t7``, 8 threads, the same fences as committed)
     - top of d4249d7, detailed route ended after iteration 11
     - 73 router violations carried to the ECO, none in the bands
     - -224.8 ps (extracted)
     - -854.4 ps
     - -10.0 ps (SS), -47.2 ps (FF)
     - 0
     - 73 (router)
     - 472.056 x 236.22 um
   * - closure, fourteenth round
     - 2026-12-26
     - 6e95c7f (``build/t7``, 8 threads, router at 4)
     - top of d4249d7 and dadff80, ECO (functional change, 32 chains, 7 cells resized, 100 hold buffers, every net rerouted)
     - stopped in the router's 43rd pass (stubborn tiles), 18 violations, no database
     - +16.2 ps (estimated, after repair)
     - \-
     - +6.0 ps (estimated)
     - \-
     - 18 (router)
     - 472.056 x 236.22 um
   * - closure, fourteenth round
     - 2026-12-26
     - 8977fb8 (``build/t7``, 8 threads)
     - top of d4249d7 and dadff80, ECO with the electrical repair (389 nets, 285 buffers, 107 drivers upsized; 6 cells resized, 113 hold buffers, every net rerouted)
     - first round: route ended after iteration 11 with 101 violations on 56 nets, marker round ended with 182; second round routing when recorded
     - -162.0 ps (extracted, route not clean)
     - -317.5 ps
     - +4.2 ps (SS), -12.3 ps (FF)
     - \-
     - 182 (router, after the marker round)
     - 472.056 x 236.22 um
   * - closure, fifteenth round
     - 2026-12-26
     - b6b29b6 (``build/t7``, 8 threads)
     - top of d4249d7 and dadff80, ECO with edge obstructions, clock wires kept (1,367 nets), 6 chain buffers upsized, 10 delay cells moved
     - route ended after iteration 11 with 135 violations, still at the partitions' edges; marker round 265; the session then stopped on a parse error of a flow file edited while it ran, no database
     - -14.8 ps (estimated, before repair)
     - \-
     - \-
     - \-
     - 265 (router, after the marker round)
     - 472.056 x 236.22 um
   * - closure, fifteenth round
     - 2026-12-26
     - e51f22e (``build/t7``, 8 threads; a copy at 6 threads read the same counts)
     - top of d4249d7 and dadff80, ECO with the edge columns cut and a global route of every net (8 overflows), first round
     - route ended after iteration 11 with 66 violations (61 in the north-east corner), marker round ended with 71; second round stopped
     - -43.3 ps (extracted, route not clean)
     - -169.8 ps
     - +16.3 ps (SS), +2.9 ps (FF)
     - 8
     - 71 (router, after the marker round)
     - 472.056 x 236.22 um
   * - closure, fifteenth round
     - 2026-12-26
     - 8dcb832 (``build/t7``, 4 threads)
     - top of d4249d7 and dadff80, ECO cleanup on the first round's database: 8 cells swapped to SLVT
     - router left 5 violations on 4 nets after 14 passes (3 against the ECO's own edge obstructions, 1 short of ``_00384_`` with partition 3's VSS pin), the same through iteration 30
     - +6.3 ps (extracted wires of the first round, after the swaps)
     - 0.0 ps
     - +16.3 ps (SS), +2.9 ps (FF)
     - \-
     - 5 (router)
     - 472.056 x 236.22 um
   * - closure, fifteenth round
     - 2026-12-26
     - a87c1be with a trial script outside the flow (8 threads)
     - top of d4249d7 and dadff80, the cleanup's database after iteration 11 with the ECO's added obstructions removed and ``_00384_`` given guides over its pins' gcells
     - routed clean after iteration 5; 426 pins over slew or capacitance at SS, 142 at FF; not the ECO stage's result
     - +6.3 ps (extracted)
     - 0.0 ps
     - +16.3 ps (SS), +2.9 ps (FF)
     - \-
     - 0 (router)
     - 472.056 x 236.22 um
   * - closure, sixteenth round
     - 2026-12-27
     - 2318b3a (``build/t7`` from empty, 8 threads)
     - partition, rebuilt
     - GDS and views, the views byte for byte as committed; ``signoff`` ``SIGNOFF PASS``, 29 passed (``signoff_part.txt``)
     - +13.8 ps (sign-off, SS)
     - 0.0 ps
     - +2.2 ps (FF)
     - \-
     - 0
     - 21,865 um2 outline
   * - closure, sixteenth round
     - 2026-12-27
     - 2318b3a (``build/t7`` from empty; 8 threads to global route, 6 for the detailed route)
     - top of d4249d7, rebuilt
     - detailed route, the same figures as the fourteenth round's route stage
     - -224.8 ps (extracted, SS)
     - -854.4 ps
     - -10.0 ps (SS), -47.2 ps (FF)
     - 0 after the global route's repair
     - 73 (router)
     - 472.056 x 236.22 um
   * - closure, sixteenth round
     - 2026-12-27
     - 2318b3a (``build/t7``, 12 threads)
     - top of d4249d7 and dadff80, ECO round 1
     - route 66 markers on 26 nets, as in the fifteenth round's second start; marker round, cleanup and the round after it running at the commit of this row
     - -14.8 ps (SS, after the chain reorder, estimated)
     - -49.7 ps
     - -6.0 ps (SS), -45.2 ps (FF), before the hold repair
     - 8 (global route of every net)
     - 66 (router)
     - 472.056 x 236.22 um

Records: ``closure.rst`` (review cases S4 and S5, the partition's ECO and sign-off, the top's
floorplan, tree and grid), ``backend_first.rst`` (clock trees, routing, GDS and sign-off of both levels),
``place_scan.rst`` (scan in the flow), ``synth_first.rst`` (the first synthesis and the choice of FIR_TAPS = 2) and
``place_first.rst`` (placement of both levels, with the failed runs).
