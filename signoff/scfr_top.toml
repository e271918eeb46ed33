include = ["signoff/scfr_top.limits.toml", "signoff/scfr_top.bumps.toml"]
design = "designs/scfr_top.json"
patience = 6
# cfg_clk is rx_clk divided by two outside the block with rising edges aligned, and the SDC times the two together.
related_clocks = [["rx_clk", "cfg_clk"]]

[vars]
# The build tree; make passes BUILD as -D build=... so that a second tree can be signed off beside the first.
build = "build"
# Where the partition's own sign-off run lies, which the levels check reads.
reports = "build/signoff"

[files]
synth = "$build/scfr_top_rtl/synth.v"
odb = "$build/scfr_top/final.odb"
gds = "$build/scfr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scfr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scfr_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "scfr_part"
lef = "$build/scfr_part/scfr_part.lef"
gds = "$build/scfr_part/final.gds"
report = "$reports/scfr_part/report.json"
lib = { slow = "$build/scfr_part/scfr_part_slow.lib", typical = "$build/scfr_part/scfr_part_typical.lib", fast = "$build/scfr_part/scfr_part_fast.lib" }

# BENCHES
# The top's bench once more after a pulse power-up from random start values, so that a
# register left out of the reset can show what it held. The design file's twelve runs keep
# the held power-up reset, which the RTL's assertions need before they arm. The design file
# holds no more than twelve, so cfg_held, with AXI VALIDs held through configuration resets,
# and ties, with tied rotation match counts, run here too.
[[extra_bench]]
top = "scfr_tb"
files = ["tests/tb/scfr_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=rx_reset +power_up=pulse +verilator+rand+reset+2 +verilator+seed+2", "+test=cfg_held", "+test=ties"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY (doc/interface.rst, Configuration port)"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "every write is a full word and wstrb is ignored; the registers hold bits 9:0 and 25:16 of a word (doc/interface.rst, Register map)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.stage1", "u_rx_reset_sync.stage2"]
modes = ["func"]
reason = "the receive reset is asserted asynchronously and released through its two-flop synchronizer (doc/plan.rst, Clocks, resets and modes)"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1", "u_cfg_reset_sync.stage2", "u_rx_cfg_reset_sync.stage1", "u_rx_cfg_reset_sync.stage2"]
modes = ["func"]
reason = "the configuration reset is released through a two-flop synchronizer in cfg_clk and one in rx_clk, for the configuration registers on each clock (doc/plan.rst, Clocks, resets and modes)"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_reset_sync.stage1", "u_tx_reset_sync.stage2"]
modes = ["func"]
reason = "the transmit reset is asserted asynchronously and released through its two-flop synchronizer (doc/plan.rst, Clocks, resets and modes)"

# PORT BUDGETS
# The locked entries bind the interfaces. These cover the rest: clocks, resets and the
# scan ports in the functional mode, and every non-scan port in the shift mode, with the
# tightest of the interface budgets.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in on the floorplan and the chains stitched after global placement, so the synthesized netlist has neither; scan_out is rewired from the RTL's constant to each chain's last flop"
