SCFR integration notes
======================

The SCFR block rebuilds the optical field of one wavelength and equalizes it. The chip
places four of them, one per wavelength, and they share nothing. Each is delivered as one
hard block, ``scfr_top``, with its four partitions (``scfr_part``, instances ``u_part0`` to
``u_part3``) and 40 SRAMs inside. It is built on ASAP7 with the memory release that
withdraws ``fakeram_256x128``.

The partition is signed off; the top is not. The partition's figures come from its
signed-off build in ``build/t7`` (*(partition build)*: built from an empty tree on the
scripts of 2318b3a, with the netlist and views of the builds before it byte for byte),
whose whole sign-off run ended ``SIGNOFF PASS``. The top's figures, unless a row says
otherwise, come from ``build/t3`` after its second ECO round (*(top build)*: the RTL before
d4249d7; ``runs/closure.rst``, tenth round), whose sign-off run passed timing, routing,
DRC, LVS and IR and left ``electrical``, ``clocks`` and the control mutants open
(``runs/signoff_top_eco2.txt``). That layout is no longer held, and its RTL has the two
faults that d4249d7 and dadff80 repair. The top of the present RTL is laid out in
``build/t7`` (``runs/closure.rst``, sixteenth round); its final layout will replace the
top build's figures here.

Outline and placement
---------------------

The outline is 2:1 and was fixed at RTL freeze from the synthesized partition at 54%
utilization (SCFR block specification, section Area and outline).

======================  ===============================================  ==============================================
item                    value                                            run
======================  ===============================================  ==============================================
block outline           472.056 x 236.22 um, 111,509 um2 (1.998:1)       locked goal; ``make check-floorplan-final`` (frozen build)
partition outline       103.032 x 212.22 um                              locked goal
partition origins       x = 12, 127.008, 242.016 and 357.024 um, y = 12  top build's final DEF
                        um, all R0
channels                12.000 um, the widest                            ``make check-floorplan-final`` (frozen build)
top cells               24,862, 4,057.4 um2                              finish stage (top build)
partition cells         79,174, 10,735.2 um2 each                        finish stage (partition build)
cells over all levels   289,837                                          top's sign-off run, ``placement`` (top build)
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
add its delay to every arc. NAME below is ``scfr_top`` or ``scfr_part``. In the frozen build, ``out_valid`` left the top 1,032.7 ps
after ``rx_clk`` in the slow view and 691.9 ps in the fast one (smallest load), and the
partition's ``col_valid`` 379.8 ps and 229.3 ps, so each view has its own corner. The top's
views of the final layout are written once it signs off.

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
views follow once the top signs off. The partition's abstract obstructs M1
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
level's final DEF to them; it passes on the final DEFs of the top build and the partition
build. ``runs/pins_scfr_top.csv`` and ``runs/pins_scfr_part.csv`` list every pin of the
frozen build (``make pin-tables``).

The spans below are those of the top build's final DEF (``scripts/pin_table.py``; top
build). Pins are 0.024 um wide on M5 and 0.192 um long on M4.

=========================================  =====  ===============================================
group                                      edge   span
=========================================  =====  ===============================================
``in_data[0]`` to ``in_valid``             west   y = 94.908 to 140.988 um, 0.192 um pitch, M4
``rx_clk``, ``rx_rst_n``                   west   y = 94.812 and 84.924 um, M4
``pt_in[0]`` to ``pt_in[319]``             south  x = 147.804 to 209.052 um, 0.192 um pitch, M5
``pt_out[0]`` to ``pt_out[319]``           north  the x of ``pt_in``, M5
``out_*``                                  east   y = 224.844 to 232.912 um, M4 and M6
``s_axi_*``, ``cfg_clk``, ``cfg_rst_n``    north  x = 116.988 to 145.788 um, M5
``scan_*``, ``tx_clk``, ``tx_rst_n``       south  x = 12.060 to 440.988 um, M5
=========================================  =====  ===============================================

The chip should keep the pass-through bus in the same bit order on both sides, because
the block carries it straight across on M7. ``out_phase_restart`` is in the ``out_*``
group at y = 231.084 um.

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
within its 30 ps of setup and 10 ps of hold uncertainty, so any skew between the two pins
comes straight off those paths' margin. The block's constraints leave no other allowance
for it. In the top's layout after its detailed route (``build/t7``, route stage database
and extraction, before the ECO; ``scripts/clock_report.tcl``, ``runs/clock_report_t7_route.txt``) the ``cfg_clk`` registers are
clocked 22.8 ps (SS) and 46.4 ps (FF) before the mean ``rx_clk`` register. ``tx_clk`` shares no
logic with the other two. Timing uses 5% OCV. In the shift mode every clock runs at
200 MHz.

==================================================  ===================  ===================  ==========================
figure                                              slow (SS)            fast (FF)            run
==================================================  ===================  ===================  ==========================
``rx_clk``, pin to the top's registers (mean)       637.6 ps             407.4 ps             top's sign-off run (top build)
``cfg_clk``, pin to its registers (mean)            582.8 ps             347.4 ps             top's sign-off run (top build)
``tx_clk``, pin to its registers (mean)             318.8 ps             198.8 ps             top's sign-off run (top build)
``rx_clk`` spread over the top's registers          546.7 to 767.7 ps    344.4 to 478.2 ps    ``make clock-report-top`` (top build)
``rx_clk``, partition pin                           295.9 to 306.1 ps    205.9 to 214.5 ps    ``make clock-report-top`` (top build)
``rx_clk``, partition pin to its registers (view)   258.6 to 316.1 ps    165.7 to 206.0 ps    partition views (partition build)
``rx_clk``, port registers from the mean            -37.4 to +65.7 ps    -30.4 to +32.5 ps    ``make clock-report-top`` (top build)
==================================================  ===================  ===================  ==========================

The skew that the chip may spend between the ``rx_clk`` and ``cfg_clk`` pins is the
worst slack of the paths between the two clocks. A ``cfg_clk`` edge early at the pin takes
its skew off the setup of the paths from ``rx_clk`` to ``cfg_clk`` and off the hold of the
paths back; a late edge takes it off the other two. On the same database and extraction
(``scripts/clock_report.tcl``, section RX_CLK AND CFG_CLK PIN SKEW ALLOWANCE):

==============================  ===================  ===================
allowance                       slow (SS)            fast (FF)
==============================  ===================  ===================
``cfg_clk`` early               94.3 ps (hold)       5.2 ps (hold)
``cfg_clk`` late                42.4 ps (hold)       38.7 ps (hold)
==============================  ===================  ===================

Setup leaves 307.1 ps (SS) and 550.3 ps (FF) from ``rx_clk`` to ``cfg_clk`` and 396.3 ps
and 672.7 ps back, so hold binds each way. These figures come before the ECO's hold repair,
which adds delay to the hold-bound paths, and are read again (``make clock-report-top``) on
the final layout of that top.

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
0 to 47     ``rx_clk``   48     583 or 584 each  partitions' stitch stage (partition build)
48 to 53    ``rx_clk``   6      841 or 842 each  top's stitch stage (top build)
54          ``cfg_clk``  1      159              top's stitch stage (top build)
55          ``tx_clk``   1      642              top's stitch stage (top build)
==========  ===========  =====  ===============  ========================================

A shift therefore takes 842 cycles, at 200 MHz 4.21 us. The shift simulation passed
through all 56 chains of the frozen build (33,825 flops, ``make scan-sim-top``); it has
not been run on the top build.


Power
-----

The block's supply pins are ``VDD`` and ``VSS`` on M9, 94 straps each, 1.5 um wide, 5 um
apart, the two nets interleaved 2.5 um apart and running north to south over the whole
height (top build, final DEF, ``scripts/pin_table.py``). The partitions use M1 to M6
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
one partition                   111.7 mW           sign-off power, sustained workload (partition build)
whole block                     541.6 mW           sign-off power of the top (top build)
==============================  =================  ===============================================

At the sign-off's power corner (TT, 0.7 V) the whole block draws about 0.77 A from each
rail (541.6 mW at 0.7 V; top build).

========================================  ==============  ==============  ================================================
analysis                                  VDD             VSS             run
========================================  ==============  ==============  ================================================
partition, at its pins                    0.601%          0.645%          partition's sign-off run (partition build)
top, sign-off at the bump points          1.459%          1.090%          top's sign-off run (top build)
top, pad model of ``flow/ir_top.tcl``     0.83%           0.86%           ``make ir-top`` (frozen build)
========================================  ==============  ==============  ================================================

Sign-off's figures are the ones that count; the pad model is the project's own estimate
and was not run on the top build. The top's figures rest on the SRAMs' estimate of 3 mW.
With the partition's own drop added, VDD reaches 2.060% and VSS 1.735% of the 3%.


Vt mix
------

At most 28% of the cells of each level are SLVT. LVT is the main flavour for flops and
clock buffers.

=============  =====  =====  =====  =====================================
level          LVT    RVT    SLVT   run
=============  =====  =====  =====  =====================================
``scfr_part``  20.5%  59.6%  19.9%  ``scripts/slvt_share.py`` (partition build)
``scfr_top``   42.2%  54.5%  3.3%   ``scripts/slvt_share.py`` (top build)
block          \-     \-     18.7%  both levels, four partitions (341,558 cells)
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

- The top is not signed off. The layout of the present RTL has no final database yet
  (``runs/closure.rst``, sixteenth round). The last top signed off in part, from older
  RTL, left ``electrical`` (1,650 pins over the slew limit and 129 over capacitance at SS),
  ``clocks`` (port skew 65.7 ps against 45.45 ps, clock slew 80.8 ps at TT against 60 ps)
  and the control mutants (13 of 20, 14 needed) open (``signoff/pending``).
- The skew allowance between ``rx_clk`` and ``cfg_clk`` at the pins (section Clocks) is
  read before the ECO's hold repair, on the route stage of the present top.
- The top's views, its hand-off package and the comparison of the partition's views with
  flat timing (``make liberty-vs-flat``) wait for the top's sign-off.
- The flow's SPEF takes the via resistance of the technology LEF, which has none, while
  sign-off's extraction sets its own. The views and the SPEF of the hand-off therefore
  carry slightly less resistance than sign-off times with.
