include = ["signoff/scfr_top.limits.toml", "signoff/scfr_top.bumps.toml"]
design = "designs/scfr_top.json"
patience = 6

[vars]
# The build tree; make passes BUILD as -D build=... so that a second tree can be signed off beside the first.
build = "build"
# Where the partition's own sign-off run lies, which the levels check reads.
reports = "build/signoff"

[files]
synth = "$build/scfr_top/synth.v"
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
