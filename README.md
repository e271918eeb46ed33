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
  the reset clears the port (`doc/interface.rst`, Resets).

The top's layout is synthesized from the RTL of d4249d7, which holds every change above but
the last: the three files that dadff80 changes are read as they were at d4249d7, from
`flow/eco_base/`. dadff80 enters the layout in the first round of the ECO stage as a
functional change (`flow/eco_functional.tcl`, one OA21 ahead of each READY flop). Sign-off's
`equiv` and `rtl` checks compare the final netlist with the synthesis of the present RTL.
The partition's netlist is unchanged by these changes; its RTL changed only in an assertion
of the input buffer (d4249d7, 6e279e2), which synthesis ignores.

**Partition: signed off.** Built from an empty tree (`build/t7`) by `make THREADS=8
final-part abstract-part` at commit 2318b3a, with the abstract and timing views byte for
byte as committed under `views/`. `signoff run signoff/scfr_part.toml -D build=build/t7
--record` ended `SIGNOFF PASS scfr_part: 29 passed` (`runs/signoff_part.txt`); the release
run of the same netlist and views at 9fe5fd8 ended `SIGNOFF PASS scfr_part: 30 passed`
(`runs/signoff_part_release.txt`). Its figures are in `runs/signoff.csv`.

**Top: not signed off.** The top is built again from an empty tree in `build/t7` at commit
2318b3a (8 threads to global route, 6 for the detailed route, 12 for the ECO stage). Every
stage through the ECO's first route gave the figures recorded for the earlier `build/t7`
(`runs/closure.rst`, sixteenth round): 0 global-route overflows after the stage's
electrical repair; 73 router markers after the detailed route, with setup -224.8 ps at SS
and hold -47.2 ps at FF on its extraction; and, in the ECO's first round (dadff80 applied,
32 buffer chains reordered, 389 nets over a slew or capacitance limit repaired, the whole
level routed again), 66 markers on 26 nets after its route. The cleanup stage
(`flow/eco_cleanup.tcl`) now holds the two steps that routed that round's database clean in
the fifteenth round: the ECO's edge obstructions taken out, and guides over its pins'
gcells for a marked net that stays in one band (`_00384_`). A cleanup that routes clean
but leaves electrical or timing misses hands its database to the next round, which keeps
every wire it does not touch. At this commit the ECO stage was still running in `build/t7`:
the top has no ECO database, finish stage, sign-off run, flat timing or views yet.

| target | limit | measured | source |
|---|---|---|---|
| payload throughput | at least 7,750 symbols per 1,000 cycles | 7,750 | sign-off `bench` at both levels |
| latency, every symbol | at most 600 cycles | 466 (`workload`), 347 to 560 over the bench runs | sign-off `bench` at both levels |
| receive clock 1.1 GHz | setup and hold slack >= 0, extracted, 5% OCV | partition: setup +13.8 ps (SS), hold +2.2 ps (FF); top: no final layout yet (`build/t7` route stage: setup -224.8 ps at SS, hold -47.2 ps at FF, before the ECO) | partition: sign-off `slack`; top: the route stage's extraction |
| flat timing of the whole block | slack >= 0 | not run on the present top | `make flat-timing` |
| electrical | no slew or capacitance violation | partition: none; top: no final layout yet | sign-off `electrical` |
| clocks | port skew within 5% of the period, clock slew within limit | partition: pass; top: no sign-off run on the present top | sign-off `clocks` |
| SLVT share | at most 28% of cells | partition 19.9% of 79,174; top: no finish stage yet | `scripts/slvt_share.py`, finish stage |
| outline | 2:1, channels at most 12 um | 472.056 x 236.22 um (1.998:1), 111,509 um2 against the goal of 111,510; partition 21,865 um2 against 21,866 | sign-off `goals` (partition; the top's outline is the floorplan's, unchanged) |
| static IR drop | at most 3% per rail: 2.25% top, 0.75% partition | partition 0.601% VDD, 0.645% VSS; top: no sign-off run on the present top | sign-off `ir` |
| power at the workload | reported | partition 111.7 mW; block: no sign-off run on the present top | sign-off `power` |
| withdrawn SRAM shape | in no netlist | none in the synthesized netlists of both levels (the layout's and the present RTL's at the top) and the partition's final netlist, `build/t7`; the top's final netlist waits for its finish stage | `scripts/check_withdrawn.py` |
| partition size | about 28,000 cells (estimate) | 71,736 synthesized cells, 79,174 placed and routed at FIR_TAPS = 2 | sign-off `size` and `placement` |
| testbench coverage | 90% of lines and branches | partition 100% and 97.1%, top 100% and 97.8% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | partition 29 and 16, top 27 of 30 and 13 of 20 (open) | sign-off `mutants` |
| scan | chains of one clock, at most 1,000 flops, shift at 200 MHz | partition 12 chains of 584 at most, every one shifted through in the partition's final netlist; top 56 chains, not yet simulated in a final netlist of the present top | `make scan-sim-part`, `make scan-sim-top` |
| buffer read latency | the 256x128 shape's | 2 cycles, address sampled to data registered, on every read | `make buffer-latency` |

The partition's figures come from `build/t7` at 2318b3a; the top's function figures
(throughput, latency, coverage, mutants) from sign-off's function checks, which read the RTL.

## Deliverables

`make handoff` writes, for each level, the GDS, the LEF abstract, Liberty views at SS and
FF, the gate-level netlist, SPEF, the SDC of both modes and a pin table, with a manifest of
sizes, SHA-256 and the run and commits behind each file (`doc/integration.rst`, Hand-off
views). The partition's abstract and Liberty views are committed under `views/`; the top's
follow its sign-off. `doc/integration.rst` is written for the engineer who places the four
blocks on the chip, and `runs/handoff.rst` holds the hand-off analyses.

## Open items

- The top of the present RTL is not signed off. Its ECO stage in `build/t7` (cleanup, and
  the electrical round after it) had not ended at this commit; the finish stage, sign-off at
  the top, flat timing in every mode and corner, `make liberty-vs-flat`, the clock report
  (the `cfg_clk` offset and the pin skew allowance on the final layout), the shift
  simulation of the top's final netlist, the top's views and `make handoff` follow it. The
  integration notes, section Clocks, give the offset and allowance of the route stage,
  before the ECO's hold repair. The fifteenth round's clean trial of the same database left
  426 pins over a slew or capacitance limit at SS and 142 at FF for that electrical round.
- The ECO's setup Vt swaps in the cleanup stage are judged on the unclean round's
  extraction, whose shorts can make a marked net's wire a little light; the route that
  follows changes only the marked regions' wires, and the cleanup times the result again.
- The top's control-mutant bar: the seven survivors change no output under inputs that the
  specification allows, which simulation over every bench case and 72 random runs of
  30,000 cycles confirmed, and one needs 65,536 anchor events (`signoff/pending`).
- The top's clock tree stage ends with setup -220.7 ps at SS after its last legalizations
  (its repair had reached +0.4 ps before them in the seventh round, `runs/closure.rst`), and
  the detailed route with -224.8 ps; the ECO stage repairs it on the extracted wires.
- In the tenth round the router's own report named 7 markers where the database that it
  wrote has no shape (`runs/closure.rst`); a fresh session routed the same nets clean. The
  cause inside the router was not found.
- The partition's timing views carry its derates; on the sixth round's development top
  (`runs/closure.rst`) output setup read 14 ps optimistic at SS and the `cfg_*` inputs'
  setup up to 62 ps optimistic at SS against flat timing. `make liberty-vs-flat` has not
  been run on a routed top.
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
swaps and the router once more on the round's database, at eight threads, then the ECO's
edge obstructions out and band-local guides for marked nets that stay in one band). A run stopped
between rounds resumes with `ECO_FIRST_ROUND`, which make never sets. `make views` writes the
partition's abstract and timing views that are committed under `views/`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11, GNU make,
GNU time and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`, from which
`scripts/make_kit.py` builds the released kit under `build/kit` at build time.
