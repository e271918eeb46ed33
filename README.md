# Sinhalite-SCFR

The SCFR block rebuilds the optical field of one wavelength from the intensity and the
two delay-interferometer products of each symbol, anchors it on the 16-QAM grid and
removes residual dispersion with a short complex FIR. Eight symbols a cycle come in at
1.1 GHz and eight equalized symbols a cycle go out, and an AXI4-Lite port on the half-rate
clock carries the coefficients, the constellation scale and the error counters. The block
is built on ASAP7 in two levels. The partition `scfr_part` (two lanes, eight input-buffer
SRAMs) is placed four times, and the top `scfr_top` holds the distributor, the collector
with its eight SRAMs, the configuration port and the transmit pass-through. Every SRAM is
a `fakeregfile_128x64` of the new memory release, 40 in all.

![placed top of build/t7 (87080b1's fences), each fenced unit in its own colour, four partitions in one row; written by flow/top_images.tcl, IMAGE=bands](runs/scfr_top_bands.png)

![routed partition, lane-0 and lane-1 SRAM columns on the west and east edges](runs/scfr_part_final.png)

The specification is `doc/plan.rst`. Ports, registers and the stream at the pins are in
`doc/interface.rst`, the review findings and the tests that cover them in
`doc/design_review.rst`, and the hand-off in `doc/integration.rst`. Runs are recorded in
`runs/` (`runs/runs.rst` is the table, `runs/backend_first.rst` the first full pass).

## State

RTL freeze was declared at commit c058721, with the outline fixed from that RTL's
synthesis (partition 103.032 x 212.22 um, block 472.056 x 236.22 um, 111,509 um2;
`doc/plan.rst`, Area and outline). The top's RTL has changed since then
(`git log c058721..HEAD -- rtl/top`):

- fc66c3c: every reset synchronizer has two plain flops after its asynchronously cleared
  pair, so that its output also changes at a clock edge when the reset is asserted
  (`doc/design_review.rst`, row S5).
- 692a7d0: the output `out_phase_restart` marks the first block after a drop or a receive
  reset, whose quarter turn is arbitrary (`doc/design_review.rst`, row S4).
- aa7d010: each unit of the top and each partition resets from its own kept copy of the
  receive reset flop, placed with it. From one flop the reset net spanned the block and
  missed the far clock gates' enable setup by 87 ps after the tree.
- 81e13fe: the distributor counts a partition as busy only once it has sent it a block
  since reset. After a short reset pulse its copy of the busy flags still held the flags
  from before the reset, and block 0 was dropped.
- d4249d7: the top-side registers of the partitions' status and column
  outputs (and the distributor's busy flags) are cleared with the unit they feed, so that
  nothing of the stream before a receive pulse between two edges reaches a unit already
  out of reset.
- dadff80: the configuration port sets its READY outputs only while the configuration
  reset one `cfg_clk` edge ahead is high, so that no handshake falls on an edge at which
  the reset clears the port (`doc/interface.rst`, Resets). The top's layout takes this
  change as a functional ECO (`flow/eco_functional.tcl`) on the layout of d4249d7, whose
  synthesis reads the three changed files as they were at d4249d7 (`flow/eco_base/`).

The partition's netlist is unchanged by them. Its RTL changed only in an assertion of the
input buffer with d4249d7 and 6e279e2, and synthesis ignores assertions.

**Partition: signed off.** Built again from an empty tree (`build`) by `make THREADS=8 part`
on the RTL of d4249d7, with the same synthesized netlist, ECO figures and views byte for
byte as before. `signoff run signoff/scfr_part.toml --record` ended `SIGNOFF PASS scfr_part:
29 passed` (`runs/signoff_part.txt`, commit 9fe5fd8's configuration, with the composite bench
run `rx_resets`), and `--release` ended `SIGNOFF PASS scfr_part: 30 passed`
(`runs/signoff_part_release.txt`). Its figures are in `runs/signoff.csv`. The committed views
under `views/` are those of that build (sign-off `rebuilt`).

**Top: laid out anew for d4249d7 and dadff80, not signed off.** The top is built by the make
flow into `build/t7` at 8 threads, through the detailed route on 87080b1's flow
(select-chain stage 0's fence ends at its channel's east edge). Global routing left 0
overflows after its electrical repair, and the detailed route ended after iteration 11 with
73 markers, 63 of them within 0.8 um of a partition's upright edge, and setup -224.8 ps at
SS and hold -47.2 ps at FF on its extraction (`runs/closure.rst`, thirteenth round). The ECO
of e51f22e applies dadff80 as a functional change, reorders 32 buffer chains, repairs 389
nets over a slew or capacitance limit, resizes 6 cells and inserts 113 hold buffers, keeps
the wires of the clock nets it does not touch, obstructs the strips that the partitions'
abstract leaves open along their edges, cuts the global router's capacity in the gcell
column at each partition's upright edge and gives every net new guides, then routes the
whole level again. Its first round ended with 66 router markers, 61 of them in the
north band's north-east corner beside the select chain's last stage and 3 at partition
edges (71 after its marker round), and on its extraction setup -43.3 ps at SS and hold
+2.9 ps at FF
(`runs/closure.rst`, fifteenth round). The cleanup stage of 8dcb832 (`flow/eco_cleanup.tcl`)
swapped 8 cells on those paths to SLVT (setup +6.3 ps at SS on the same wires, hold
unchanged) and runs the router once more on that database as it stands, at four threads: its
first pass re-read 5 violations on 4 nets, and its 30 passes left them. Three are spacings against the routing obstructions that the ECO adds at the
partitions' edges, which are not layout shapes; one is a real short: `_00384_`, between two
cells 3 um apart in the north band, is routed on M6 inside partition 3's outline onto its
VSS pin, since the global route takes it there through a band without capacity. The top
therefore has no ECO database, finish stage or sign-off run yet.
The top's figures below are those of the layout of `build/t3`, built from the
RTL before d4249d7 (stages on 48f28c5, ECO rounds on 4d771d1 and 39a6f31, finish on
39a6f31), whose sign-off run (`runs/signoff_top_eco2.txt`) passed 21 checks and ended
`SIGNOFF FAIL` on `electrical` (1,650 pins over the slew limit, 129 over capacitance),
`clocks` (port skew 65.7 ps against 45.45, clock slew 80.8 ps at TT against 60) and
`mutants` (13 of 20 in control, 14 needed). That layout no longer exists, because the
machine that held it was replaced. The ECO scripts that the layout of `build/t4` used and
`build/t7` does not need are kept outside the build in `flow/retired/`: the pass-through's
clock balance (it ran at 94314e1) and the guide cut-back of marked nets (it ran up to
f98b287).

![transmit clock tree of the routed top of d4249d7 (build/t5, route stage): from the pin along the south band, up channel 0-1 and along the north band to the pass-through's north stages; written by flow/top_images.tcl, IMAGE=clock](runs/scfr_top_tx_clock.png)

![routed top after ECO round 2 (build/t3), supplies and fill hidden: fenced units in colour, the pass-through's M7 runs over u_part1](runs/scfr_top_routed_eco2.png)

![routed partition, lane-0 and lane-1 SRAM columns on the west and east edges](runs/scfr_part_final.png)

| target | limit | measured | source |
|---|---|---|---|
| payload throughput | at least 7,750 symbols per 1,000 cycles | 7,750 | sign-off `bench` at both levels (runs above) |
| latency, every symbol | at most 600 cycles | 466 (`workload`), 347 to 560 over the bench runs | sign-off `bench` at both levels (runs above) |
| receive clock 1.1 GHz | setup and hold slack >= 0, extracted, 5% OCV | partition: setup +13.8 ps (SS), hold +2.2 ps (FF); top: setup +11.8 ps (SS), hold +2.9 ps (FF), +11.6 ps (SS) | sign-off `slack`, runs above |
| flat timing of the whole block | slack >= 0 | functional mode at SS: setup +11.8 ps, hold +10.1 ps (`build/t3` after ECO round 2); the shift mode and the TT and FF corners were not run on it | `make flat-timing` |
| electrical | no slew or capacitance violation | partition: none; top: 1,650 pins over slew, 129 over capacitance (open) | sign-off `electrical` |
| clocks | port skew within 5% of the period, clock slew within limit | partition: pass; top: port skew 65.7 ps against 45.45, clock slew 80.8 ps at TT against 60 (open) | sign-off `clocks` |
| SLVT share | at most 28% of cells | partition 19.9% of 79,174; top 3.3% of 24,862 (`build/t3`, finish stage) | `scripts/slvt_share.py`, finish stage |
| outline | 2:1, channels at most 12 um | 472.056 x 236.22 um (1.998:1), 111,509 um2 against the goal of 111,510; partition 21,865 um2 against 21,866 | sign-off `goals` at both levels |
| static IR drop | at most 3% per rail: 2.25% top, 0.75% partition | partition 0.601% VDD, 0.645% VSS; top 1.459% VDD, 1.090% VSS at the bump points | sign-off `ir` (these figures count; the bump model of `make ir-top` is the project's own estimate) |
| power at the workload | reported | partition 111.7 mW; block 541.6 mW (519.5 mW of it in the macros, partitions and SRAMs, as sign-off counts them) | sign-off `power` |
| withdrawn SRAM shape | in no netlist | none in the synthesized and final netlists of both levels (`build/t3` top, `build` partition) | `scripts/check_withdrawn.py` |
| partition size | about 28,000 cells (estimate) | 71,736 synthesized cells, 79,174 placed and routed at FIR_TAPS = 2 | sign-off `size` and `placement` |
| testbench coverage | 90% of lines and branches | partition 100% and 97.1%, top 100% and 97.8% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | partition 29 and 16, top 27 of 30 and 13 of 20 (open) | sign-off `mutants` |
| scan | chains of one clock, at most 1,000 flops, shift at 200 MHz | partition 12 chains of 584 at most, top 56 chains; the shift simulation passes through every chain of the partition's final netlist and passed through all 56 chains of the frozen top | `make scan-sim-part`, `make scan-sim-top` |
| buffer read latency | the 256x128 shape's | 2 cycles, address sampled to data registered, on every read | `make buffer-latency` |

## Deliverables

`make handoff` writes, for each level, the GDS, the LEF abstract, Liberty views at SS and
FF, the gate-level netlist, SPEF, the SDC of both modes and a pin table, with a manifest of
sizes, SHA-256 and the run and commits behind each file (`doc/integration.rst`, Hand-off
views). The partition's abstract and Liberty views are committed under `views/`; the top's
follow its sign-off. `doc/integration.rst` is written for the engineer who places the four
blocks on the chip, and `runs/handoff.rst` holds the hand-off analyses.

## Open items

- The top of d4249d7 and dadff80 is not signed off. The ECO's first round on `build/t7`
  (e51f22e) left 71 router markers, nearly all in the north-east corner, where the select
  chain's last stage and the collector's `out_data` registers crowd the band and the global
  route keeps 8 overflows, and missed setup by 43.3 ps at SS; the cleanup stage (8dcb832)
  brought setup to +6.3 ps by Vt swaps on the same wires, and its router left 5 violations
  on 4 nets after 14 passes: 3 spacings against the ECO's own edge obstructions and a short
  of `_00384_` with partition 3's VSS pin (`runs/closure.rst`, fifteenth round). A trial
  outside the flow that took the added obstructions out and gave `_00384_` guides over its
  two pins' gcells routed clean after 5 passes, with setup +6.3 ps at SS and hold +2.9 ps at
  FF on its extraction and 426 pins over a slew or capacitance limit at SS (142 at FF). The
  cleanup stage is to take those two steps in; the electrical misses then remain. A second whole round, which the stage
  runs when the cleanup does not end clean, routes the whole level again (about two hours).
  Flat timing in every mode and corner, `make liberty-vs-flat`, the clock report's
  `cfg_clk` offset and pin skew allowance, the top's views and `make handoff` wait for the
  top's final layout; the integration notes give the offset and allowance of `build/t7`'s
  route stage, before the ECO. The header comment of `flow/eco_electrical.tcl` names only
  later rounds as running the repair on extracted wires; the global route stage's stamp
  reads that file, so it was left as it is until the top's stages are next rebuilt.
- The ECO's setup Vt swaps in the cleanup stage are judged on the unclean round's
  extraction, whose shorts can make a marked net's wire a little light; the route that
  follows changes only the marked regions' wires.
- The top's control-mutant bar: the seven survivors change no output under inputs that the
  specification allows, which simulation over every bench case and 72 random runs of
  30,000 cycles confirmed, and one needs 65,536 anchor events (`signoff/pending`).
- The router's own report of the ninth round's first ECO round named 7 markers where the
  database that it wrote has no shape (`runs/closure.rst`, tenth round); a fresh session
  routed the same nets clean. The cause inside the router was not found.
- The tree stage's last legalizations undo its repair: +0.4 ps of setup at SS after the
  repair, -247.1 ps after them (`runs/closure.rst`, seventh round); the ECO repairs it.
- The partition's timing views carry its derates; output setup stays 14 ps optimistic at
  SS and the `cfg_*` inputs' setup up to 62 ps optimistic at SS on the sixth round's
  development top; `make liberty-vs-flat` has not been run on a routed top.
- The partition is about 2.6 times the plan's estimate of 28,000 cells and above the
  specification's planned 56,000 (the size check allows 84,000). The look-ahead and FIR
  need about 16 complex multipliers per partition.
- The carried field drifts along a block. At 20.3 LSB an intensity unit the payload EVM is
  54% on a clean channel and 18% at 30 dB, with 57% and 4.3% of the payload decisions wrong;
  at exactly 20 LSB it is 1.0% and 18% (`doc/plan.rst`, Known weaknesses). With
  FIR_TAPS = 2 the FIR cancels only one neighbour of the dispersion.
- The bench's AXI driver takes one access every 10 rx edges, so the counter reads after a
  receive pulse fall at a+5 to a+36, and the first of them cannot yet show an event of the
  old stream. The collector's `col_valid` path from before a pulse shows nothing at the
  ports (`runs/model.rst`, Receive pulses between two edges).
- The bench's rotation check judges a turn only where both blocks' edge symbols match in
  22 of 24 places, so under noise an unmarked turn after a drop is caught by the mark
  check against the model alone.
- With `test_mode` at 1 a receive reset held across one edge lets a stale word out; the
  specification does not define reset length in test mode.
- The four-state reset check does not catch a clock gate that ignores its reset (the
  two-state bench does).

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the `signoff` function checks (lock, design, bench, coverage, mutants) at both
levels, the model's self-tests, the testbench runs from zeros, from all ones and from
random values, the unit benches (the input buffer, the configuration port, and the
partition datapath against the model at each tap count from 2 to 5), the four-state reset
check, the reset structure check on the synthesized top, the partition's flow through
placement with the flow's own checks, the floorplan and scan check, the withdrawn-shape
check and `signoff --early` at both levels, with the partition's views taken from
placement, and then the pin-order self-test.
From a clean clone of commit 082f64c on this machine, with an empty HOME and no earlier
build, `.ci/run` passed in 28 minutes (1,705 s). Its top function checks gave the same
control-mutant figure as before, 13 of 20 with the same seven survivors.

`make` builds both levels to GDS and the hand-off views (`make handoff` writes them to
`build/handoff`), and `make signoff` runs `signoff` at both levels and then the project's
own checks of what the command doesn't measure: flat timing of the whole block in
OpenSTA, the partition's Liberty views against flat timing on the paths that cross a
partition's edge, the SLVT share, the clock report (insertion delay and skew per clock
and level, and at each port's registers), the floorplan and scan check, the withdrawn
shape in every netlist, the shift simulation through every chain, the buffer read
latency, the top's IR with the bump model, the four-state reset check, the reset
structure check and the pin order against `doc/interface.rst`, each with a self-test on a
bad input. `make eco-part` and `make eco-top` run the ECO stage between routing and the
finish stage.
`make help` lists the stage targets. The top's ECO stage runs in rounds
(`flow/eco_rounds.sh`, up to four, each an OpenROAD session of its own); a round that leaves
router markers is first followed by the cleanup stage (`flow/eco_cleanup.tcl`: setup Vt
swaps and the router once more on the round's database, at four threads). A run stopped
between rounds resumes with `ECO_FIRST_ROUND`, which make never sets. `make views` writes the
partition's abstract and timing views that are committed under `views/`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11, GNU make,
GNU time and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`, from which
`scripts/make_kit.py` builds the released kit under `build/kit` at build time.
