include = "signoff/scfr_part.limits.toml"
design = "designs/scfr_part.json"
patience = 4

[vars]
# The build tree; make passes BUILD as -D build=... so that a second tree can be signed off beside the first.
build = "build"

[files]
synth = "$build/scfr_part/synth.v"
odb = "$build/scfr_part/final.odb"
gds = "$build/scfr_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scfr_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scfr_part.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset comes registered from the top's synchronizer and has no bypass of its own; test_mode stays a port so that the four partitions keep the scan interface of doc/interface.rst"

# PORT BUDGETS
# Partition ports face registers in the top on the other side, so each side gets half
# of the receive period in the functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in on the floorplan and the chains stitched after global placement, so the synthesized netlist has neither; scan_out is rewired from the RTL's constant to each chain's last flop"

# COMMITTED VIEWS
# make views writes them from the routed partition, each with a first line that names its generator
[[rebuilt]]
committed = "views/scfr_part.lef"
built = "$build/views/scfr_part.lef"

[[rebuilt]]
committed = "views/scfr_part_ss.lib"
built = "$build/views/scfr_part_ss.lib"

[[rebuilt]]
committed = "views/scfr_part_ff.lib"
built = "$build/views/scfr_part_ff.lib"
