SCFR integration notes
======================

The SCFR block rebuilds the optical field of one wavelength and equalizes it. The chip
places four of them, one per wavelength, and they share nothing. Each is delivered as one
hard block, ``scfr_top``, with its four partitions (``scfr_part``, instances ``u_part0`` to
``u_part3``) and 40 SRAMs inside. It is built on ASAP7 with the memory release that
withdraws ``fakeram_256x128``.

The design is not signed off yet. The figures below come from the frozen build, which
took the RTL of commit c058721 (RTL freeze) to GDS at both levels with the flow of commits
53cb1f2 to dfe7a08 (``BUILD=build/freeze``, recorded in ``runs/backend_first.rst``). The
top of that build does not route, so its timing, routing and IR figures stand for a
layout that will change. Every figure that the final build will replace is marked
*(frozen build)* and is to be filled in from the final build's runs, named the same way.


Outline and placement
---------------------

The outline is 2:1 and was fixed at RTL freeze from the synthesized partition at 54%
utilization (SCFR block specification, section Area and outline).

======================  ===============================================  ==============================================
item                    value                                            run
======================  ===============================================  ==============================================
block outline           472.056 x 236.22 um, 111,509 um2 (1.998:1)       locked goal; ``make check-floorplan-final`` (frozen build)
partition outline       103.032 x 212.22 um                              locked goal
partition origins       x = 12, 127.008, 242.016 and 357.024 um, y = 12  frozen top's final DEF
                        um, all R0
channels                12.000 um, the widest                            ``make check-floorplan-final`` (frozen build)
top cells               26,186, 4,029.3 um2                              finish stage (frozen build)
partition cells         79,174, 10,735.2 um2 each                        finish stage (frozen build)
cells over all levels   289,753                                          frozen top's sign-off run (frozen build)
======================  ===============================================  ==============================================

The partitions stand in one row, west to east in rotation order. The collector SRAMs of
partition k stand in the channel east of it, upright and with their pins facing west.
The top routes signals on M2 to M7, and over the partitions on M7 only. M8 and M9 carry
the block's supply grid (section Power). The LEF abstract obstructs every layer from M1
to M9 over the whole block apart from its pins, so the chip routes around the block and
lands its bumps on the M9 supply pins.


Hand-off views
--------------

``make handoff`` rebuilds whatever is out of date and writes the views below to
``build/handoff``. ``make handoff-pack`` packs a built tree as it stands. Each Liberty
view is written in an OpenROAD session of its own corner, from the functional SDC without
its driving cell. With both corners loaded in one session, the fast view would take the
slow clock-to-output and hide hold misses at the chip level, and the driving cell would
add its delay to every arc. NAME below is ``scfr_top`` or ``scfr_part``. In the frozen build, ``out_valid`` leaves the top 1,032.7 ps
after ``rx_clk`` in the slow view and 691.9 ps in the fast one (smallest load), and the
partition's ``col_valid`` 379.8 ps and 229.3 ps, so each view has its own corner.

=============================================  ==============================================================
file                                           view
=============================================  ==============================================================
``NAME.gds``                                   layout; the top's holds the partitions and the SRAM cells
``NAME.lef``                                   abstract with pins, obstructions and supply pins
``NAME_ss.lib``                                timing model, SS, 0.63 V, 100 C
``NAME_ff.lib``                                timing model, FF, 0.77 V, 0 C
``NAME.v``                                     gate-level netlist; the top's instantiates ``scfr_part`` four times
``NAME_ss.spef``, ``NAME_ff.spef``             parasitics of the level's own nets
``NAME.func.sdc``, ``NAME.shift.sdc``          constraints of each mode
``NAME_pins.csv``                              every pin with edge, layer and centre, from the final DEF
``MANIFEST.tsv``                               size, SHA-256, the run and the commits behind every file
=============================================  ==============================================================

- ASAP7 ships one extraction rule set, so the SPEF of both corners is the same
  extraction (equal SHA-256 in the manifest), as in sign-off.
- The top's SPEF covers the top's nets. For flat timing, read each partition's SPEF
  under its instance (``read_spef -path u_part0``).
- The SDC files source the port-budget helper of the sign-off installation
  (``/opt/signoff/sdc.tcl``), which sets each port's delay from the mean clock arrival
  at its registers. A chip flow that times the block by its Liberty views needs neither.
- The partition's Liberty views are checked against the layout that they describe.
  ``make liberty-vs-flat`` times every path between a top register and a partition pin
  twice in the functional mode at SS and FF, once with the top's netlist and SPEF and the
  view of the corner, and once flat with both levels' netlists and SPEF. It fails where
  the worst setup or hold slack of a pin group (``dist_*`` inputs of ``u_part0``, for
  example) differs by more than 10 ps, the hold uncertainty. Pins wired to a top port
  (``scan_in``, ``scan_out``, ``rx_clk``) are left out, since their budgets count from
  the mean clock arrival at each session's own registers. It has not yet been run on a
  routed top.
- The SRAM's Liberty view is typical only. Every timing figure through an SRAM, in these
  views too, is an estimate that carries a 10% derate on the macro's delays.
- The manifest names, for each file, the log of the run that wrote it and the commit, or
  range of commits, that holds every source file exactly as that run read it (from the
  stage stamps). It notes an input that changed after the run, and a view with no stamp.

Packed from the frozen build (``make handoff-pack BUILD=build/freeze
HANDOFF=build/handoff_freeze``), the manifest gives commit 53cb1f2 up to the packing
checkout for both levels' GDS, netlists, SPEF and pin tables, 43f2b3d up to it for the
partition's views, and no commit for the top's views, which that build made before they
had a stamp.

View names in the sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's abstract and its Liberty views at SS and FF are committed under ``views/``
(``views/scfr_part.lef``, ``views/scfr_part_ss.lib``, ``views/scfr_part_ff.lib``), written
by ``make views`` from the routed partition with a first line that names the generator. The
partition's sign-off configuration has one ``[[rebuilt]]`` entry for each, so that every
sign-off run shows that the committed views are those of the layout it judges. The top's
views follow once the top is routed and signed off. The partition's abstract obstructs M1
to M5 over its whole area and leaves M6 open: the top covers each partition with an M6
routing obstruction of its own, because the global router takes a block's M6 obstruction as
blocking M7 too (``runs/closure.rst``, third round). A level that places the partition must
do the same.
GDS, netlists and SPEF are not committed.


Pins
----

The samples enter on the west edge, the equalized symbols leave on the east edge, the
AXI4-Lite port is on the north edge, and the pass-through enters on the south edge and
leaves on the north edge. The order and the edges of every pin group, both levels, are
given in the SCFR interface, section Pin order, and ``make check-pin-order`` holds each
level's final DEF to them. ``runs/pins_scfr_top.csv`` and ``runs/pins_scfr_part.csv`` list
every pin of the frozen build.

The spans below are those of the frozen build's final DEF (frozen build).

=========================================  =====  ===============================================
group                                      edge   span
=========================================  =====  ===============================================
``in_data[0]`` to ``in_valid``             west   y = 94.908 to 140.988 um, 0.192 um pitch, M4
``rx_clk``, ``rx_rst_n``                   west   y = 94.716 and 94.812 um, M4
``pt_in[0]`` to ``pt_in[319]``             south  x = 205.308 to 266.556 um, 0.192 um pitch, M5
``pt_out[0]`` to ``pt_out[319]``           north  the x of ``pt_in``, M5
``out_*``                                  east   y = 122.556 to 156.444 um, M4
``s_axi_*``, ``cfg_clk``, ``cfg_rst_n``    north  x = 110.556 to 203.292 um, M5
``scan_*``, ``tx_clk``, ``tx_rst_n``       south  x = 12.060 to 440.988 um, M5
=========================================  =====  ===============================================

The chip should keep the pass-through bus in the same bit order on both sides, because
the block carries it straight across on M7. The frozen build has no ``out_phase_restart``
pin yet. It joins the ``out_*`` group, so the east span is to be filled from the final
build.

Every input goes into a flop next to its pin and every output comes from a flop.
``s_axi_bready`` and ``s_axi_rready`` are the exception. They also reach the response
flops through one gate inside the block, because AXI forbids a response that waits for
READY, so their input delay budget covers that gate as well. The port budgets in function
are:

=========================================================  ===========  ===========  ============
interface                                                  clock        input delay  output delay
=========================================================  ===========  ===========  ============
``in_valid``, ``in_data``                                  ``rx_clk``   360 ps
``out_valid``, ``out_data``, ``out_phase_restart``         ``rx_clk``                410 ps
``s_axi_*``                                                ``cfg_clk``  1,000 ps     1,000 ps
``pt_in``, ``pt_out``                                      ``tx_clk``   500 ps       500 ps
=========================================================  ===========  ===========  ============

Each budget counts from the mean clock arrival at the port's registers. In the shift mode
the scan ports have 2.0 ns of input and output delay.


Clocks
------

===========  ========  =======================================================
clock        period    source
===========  ========  =======================================================
``rx_clk``   0.909 ns  receive clock
``cfg_clk``  1.818 ns  ``rx_clk`` divided by two outside the block, rising edges aligned
``tx_clk``   1.000 ns  transmit clock, asynchronous to both
===========  ========  =======================================================

The chip divides ``cfg_clk`` from ``rx_clk`` and must deliver both to the block's pins
with their rising edges aligned. The block times every path between them as synchronous,
within its 30 ps of setup and 10 ps of hold uncertainty, and builds both trees to the same
register arrival, so any skew between the two pins comes straight off those paths'
margin. The block's constraints leave no other allowance for it. ``tx_clk`` shares no
logic with the other two. Timing uses 5% OCV. In the shift mode every clock runs at
200 MHz.

==================================================  ===================  ===================  ==========================
figure                                              slow (SS)            fast (FF)            run
==================================================  ===================  ===================  ==========================
``rx_clk``, pin to the top's registers (mean)       735.1 ps             469.9 ps             finish stage (frozen build)
``cfg_clk``, pin to its registers (mean)            766.7 ps             439.7 ps             finish stage (frozen build)
``tx_clk``, pin to its registers (mean)             163.8 ps             98.6 ps              finish stage (frozen build)
``rx_clk`` spread over the top's registers          601.5 to 1,061.3 ps  381.0 to 770.3 ps    ``make clock-report-top`` (frozen build)
``rx_clk``, partition pin to its registers (view)   258.6 to 316.1 ps    165.7 to 206.0 ps    partition views (frozen build)
==================================================  ===================  ===================  ==========================

The skew that the chip may spend between the ``rx_clk`` and ``cfg_clk`` pins is the
worst slack of the paths between the two clocks, at each corner. It is to be filled from
the final build's sign-off run, because the frozen top misses hold by 134.0 ps (SS) and
207.8 ps (FF) on its own scan paths and leaves no such margin.


Resets
------

``rx_rst_n``, ``cfg_rst_n`` and ``tx_rst_n`` are active low, may be asserted
asynchronously and in any order, and are released through a synchronizer in their own
domain inside the block. Each can be used alone, and the chip needs no sequence between
them or against the clocks, provided each clock runs while its reset is released. A
receive reset keeps the configuration, and a configuration reset keeps the error counters
and the datapath running with the reset values. No port accepts a transfer while the
logic behind it is in reset. The SCFR interface, section Resets, gives what each reset
does at the ports and the edge at which each port accepts its first transfer after the
release. With ``test_mode`` at 1 the reset pins drive the block's resets directly.


Scan
----

The block has 56 scan chains on ``scan_in`` and ``scan_out`` (south edge), each of one
clock domain and at most 1,000 flops. The chain numbering is given in the SCFR
interface, section Scan. In the shift mode the chip drives ``scan_en`` and ``test_mode`` to
1 and runs every clock at 200 MHz, and in function it holds both at 0. Every clock gate
takes its test enable from ``scan_en``.

==========  ===========  =====  ===============  ========================================
chains      clock        count  flops            run
==========  ===========  =====  ===============  ========================================
0 to 47     ``rx_clk``   48     583 or 584 each  partitions' stitch stage (frozen build)
48 to 53    ``rx_clk``   6      837 or 838 each  top's stitch stage (frozen build)
54          ``cfg_clk``  1      157              top's stitch stage (frozen build)
55          ``tx_clk``   1      640              top's stitch stage (frozen build)
==========  ===========  =====  ===============  ========================================

A shift therefore takes 838 cycles, at 200 MHz 4.19 us. The shift simulation passes
through all 56 chains of the frozen build (33,825 flops, ``make scan-sim-top``).


Power
-----

The block's supply pins are ``VDD`` and ``VSS`` on M9, 59 straps each, 1.6 um wide, 8 um
apart, the two nets interleaved 4 um apart and running north to south over the whole
height (frozen build, final DEF, ``runs/pins_scfr_top.csv``). The partitions use M1 to M6
with their supply pins on M6, and the top adds M7 straps down to them with M8 and M9
across the block.

Bumps
~~~~~

The top's IR analysis assumes this bump pattern, and the chip must give the block at
least as dense a feed:

- each rail's bumps stand 40 um apart in both directions,
- the other rail's bumps are offset by half a pitch (20 um),
- each bump feeds the M9 straps under its 16 um pad, at points every micron along them.

``signoff/scfr_top.bumps.toml`` lists those points (2,277 in all), written by
``make bumps`` from the model in ``flow/ir_top.tcl``. If the top's share is missed with this
pattern, the chip will be asked for a finer bump pitch over the block.

Loads and drop
~~~~~~~~~~~~~~

Static IR drop is at most 3% per rail in total, shared between the levels because their
drops add: 2.25% for the top (bumps to partition pins) and 0.75% inside each partition.

==============================  =================  ===============================================
load                            power              basis
==============================  =================  ===============================================
SRAM                            3 mW each          estimate for IR analysis, the locked limits' value
SRAMs, whole block              120 mW             40 SRAMs
one partition                   111.8 mW           sign-off power, sustained workload (frozen build)
whole block                     539.0 mW           sign-off power of the top (frozen build)
==============================  =================  ===============================================

At the sign-off's power corner (TT, 0.7 V) the whole block draws about 0.77 A from each
rail (frozen build).

========================================  ==============  ==============  ================================================
analysis                                  VDD             VSS             run
========================================  ==============  ==============  ================================================
partition, at its pins                    at most 0.645%  at most 0.645%  partition's sign-off run (frozen build)
top, sign-off at the bump points          within 2.25%    2.35%           top's sign-off run (frozen build), open
top, pad model of ``flow/ir_top.tcl``     0.83%           0.86%           ``make ir-top`` (frozen build)
========================================  ==============  ==============  ================================================

The top's figures rest on a layout whose routing has not closed, and on the SRAMs'
estimate of 3 mW. They are to be filled from the final build.


Vt mix
------

At most 28% of the cells of each level are SLVT. LVT is the main flavour for flops and
clock buffers.

=============  =====  =====  =====  =====================================
level          LVT    RVT    SLVT   run
=============  =====  =====  =====  =====================================
``scfr_part``  20.5%  59.6%  19.9%  ``make check-slvt`` (frozen build)
``scfr_top``   38.8%  59.3%  2.0%   ``make check-slvt`` (frozen build)
=============  =====  =====  =====  =====================================


Memory release
--------------

The release withdraws ``fakeram_256x128``. The flow never reads the installed platform
directly. ``scripts/make_kit.py`` copies it to ``build/kit`` at build time, removes the
withdrawn shape's LEF, Liberty and Verilog model, fails if the name is still found in the
copy, and records what it removed in ``build/kit/release.json``. Every stage reads that
copy. The input buffers are rebanked onto ``fakeregfile_128x64``, eight per partition and
eight in the collector. ``make check-withdrawn`` fails on any netlist at either level that
instantiates the withdrawn shape, and found none in the synthesized and final netlists of
the frozen build.


Demapper contract
-----------------

The output stream is specified in the SCFR interface, sections Sample stream and Phase
restarts. What the demapper must handle:

- The field's absolute phase is not observable, so the output carries an unknown
  rotation by a multiple of 90 degrees, which the demapper resolves as usual.
- Each block is turned to match the block delivered before it, so one rotation holds
  from one phase restart to the next.
- ``out_phase_restart`` is 1 with ``out_valid`` on word 0 of the first block after a
  receive reset and of the first block after one or more dropped blocks. At each such
  word the demapper must resolve the phase anew.
- ``out_valid`` comes as bursts of 124 words a block. It is 0 between blocks, during
  input pauses and after traffic ends, and a dropped block leaves a gap of its 124
  words. A word's latency is at most 600 cycles, and 7.75 payload symbols a cycle leave at
  the front end's highest rate.
- A block without a qualifying anchor (counted in CNT_ANCHOR), or one whose field is
  upset near its end, can leave the next block turned without a mark.


Open items
----------

- The top does not route. Its global route leaves about 84,000 overflows over the
  partitions, so its timing, clock, IR, DRC and LVS figures above stand for a layout that
  will change (``runs/backend_first.rst``).
- The frozen top misses setup by 288.6 ps and hold by 134.0 ps (SS) and 207.8 ps (FF),
  and its ``rx_clk`` registers spread over 460 ps on the routed wires.
- The partition misses hold by 0.8 ps on one scan input (``signoff/pending``).
- The top's VSS drop at the bump points is 2.35% against its 2.25%.
- The skew allowance between ``rx_clk`` and ``cfg_clk`` at the pins is not stated yet
  (section Clocks).
- ``out_phase_restart`` is not in the frozen build. Its pin position, the port
  registers' figures and the views with it come from the final build.
- The flow's SPEF takes the via resistance of the technology LEF, which has none, while
  sign-off's extraction sets its own. The views and the SPEF of the hand-off therefore
  carry slightly less resistance than sign-off times with.
- The views are not yet committed, so the ``[[rebuilt]]`` entries of section View names
  in the sign-off configuration are not in place.
