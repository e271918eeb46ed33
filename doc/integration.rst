SCFR integration notes
======================

The SCFR block is delivered as one hard block, ``scfr_top``, with its four partitions and
40 SRAMs inside. It is built on ASAP7 with the memory release that withdraws
``fakeram_256x128``, and no netlist at any level instantiates that shape. The chip places
four instances, one per wavelength, and they share nothing.

The outline is 2:1 and is fixed at RTL freeze from the synthesized partition at 54%
utilization. From the flow run of commit 860bd4e it is 471.858 x 236.22 um (1.998:1), a
die area of 111,462 um2, against about 349 x 175 um in the first estimate. RTL freeze has
not been declared, so the chip should plan with this outline but expect it to move with
the synthesized partition until then. The derivation is in the SCFR block specification,
section Area and outline.


Hand-off views
--------------

The hand-off views are listed below. ``make handoff`` writes them to ``build/handoff``
from the routed databases, the partition's own views (``scfr_part.gds``, ``.lef``,
``_ss.lib``, ``_ff.lib``) and SDC files beside the top's. Each Liberty view is written in a
session of its own corner, from the functional SDC without a driving cell on the clock.

=========================  ===================================================
file                       view
=========================  ===================================================
``scfr_top.gds``           layout, partitions included
``scfr_top.lef``           abstract with pins, obstructions and supply pins
``scfr_top_ss.lib``        timing model, SS, 0.63 V, 100 C
``scfr_top_ff.lib``        timing model, FF, 0.77 V, 0 C
``scfr_top.v``             top netlist, instantiating ``scfr_part`` four times
``scfr_part.v``            partition netlist
``scfr_top.spef``          top parasitics
``scfr_part.spef``         partition parasitics
``scfr_top.func.sdc``      constraints, function mode
``scfr_top.shift.sdc``     constraints, scan shift mode
=========================  ===================================================

The SRAM's Liberty view is typical only. Every timing figure through an SRAM, in these
views too, is an estimate that carries a 10% derate on the macro's delays.


Pins
----

The samples enter on the west edge, the equalized symbols leave on the east edge, the
AXI4-Lite port is on the north edge, and the pass-through enters on the south edge and
leaves on the north edge. The order of ``in_data``, ``pt_in`` and ``pt_out`` is given in
the SCFR interface, section Pin order, and the LEF holds the position of every pin. The
chip should keep the pass-through bus in the same bit order on both sides, because the
block carries it straight across on M7.

Every input goes into a flop next to its pin and every output comes from a flop.
``s_axi_bready`` and ``s_axi_rready`` are the exception. They also reach the response
flops through one gate inside the block, because AXI forbids a response that waits for
READY, so their input delay budget covers that gate as well. The port budgets in function
are:

============================  ===========  ===========  ============
interface                     clock        input delay  output delay
============================  ===========  ===========  ============
``in_valid``, ``in_data``     ``rx_clk``   360 ps
``out_valid``, ``out_data``   ``rx_clk``                410 ps
``s_axi_*``                   ``cfg_clk``  1,000 ps     1,000 ps
``pt_in``, ``pt_out``         ``tx_clk``   500 ps       500 ps
============================  ===========  ===========  ============

In the shift mode the scan ports have 2.0 ns of input and output delay.


Clocks
------

===========  ========  =======================================================
clock        period    source
===========  ========  =======================================================
``rx_clk``   0.909 ns  receive clock
``cfg_clk``  1.818 ns  ``rx_clk`` divided by two outside the block, rising edges aligned
``tx_clk``   1.000 ns  transmit clock, asynchronous to both
===========  ========  =======================================================

The chip divides ``cfg_clk`` from ``rx_clk`` and delivers both to the block's pins with
their rising edges aligned. The block times every path between them as synchronous and
builds both trees to the same insertion delay, so any skew between the two pins comes
straight off those paths' margin. ``tx_clk`` shares no logic with the other two. The
block's constraints carry 30 ps of setup uncertainty and 10 ps of hold uncertainty, and
its timing uses 5% OCV.
In the shift mode every clock runs at 200 MHz.


Resets
------

``rx_rst_n``, ``cfg_rst_n`` and ``tx_rst_n`` are active low, may be asserted
asynchronously and in any order, and are released through a synchronizer inside the
block. Each can be used alone. A receive reset keeps the configuration, and a
configuration reset keeps the error counters and the datapath running with the reset
values. The SCFR
interface, section Resets, gives what each reset does at the ports.


Power and IR drop
-----------------

The block's supply pins are on M9. The partitions use M1 to M6, and the top routes
signals up to M7 with M8 and M9 for power.

Static IR drop is at most 3% per rail, split as 2.25% for the top (bumps to partition
pins) and 0.75% inside each partition. We analyse the top with this bump feed model:

- each rail's bumps are 40 um apart,
- the two rails are offset by half a pitch (20 um),
- each bump is modelled as feed points spread over its 16 um pad on M9.

If the top's share is missed with this model, we will ask the chip for a finer bump
pitch over the block.

==============================  ================  =============================================
load                            power             basis
==============================  ================  =============================================
SRAM                            3 mW each         estimate for IR analysis
SRAMs, whole block              120 mW            40 SRAMs
logic                           not yet measured  activity of the sustained bench workload
==============================  ================  =============================================


Scan
----

The block has 56 scan chains on ``scan_in`` and ``scan_out``, south edge, each of one
clock domain and at most 1,000 flops. The chain numbering is given in the SCFR interface,
section Scan. In the shift mode the chip drives ``scan_en`` and ``test_mode`` to 1 and
runs every clock at 200 MHz, and in function it holds both at 0. With ``test_mode`` at 1
the reset pins drive the block's resets directly. Every clock gate takes its test enable
from ``scan_en``.
