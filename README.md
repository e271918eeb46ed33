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

![placed top on the new floorplan, each fenced unit in its own colour, four partitions in one row](runs/scfr_top_bands.png)

![routed partition, lane-0 and lane-1 SRAM columns on the west and east edges](runs/scfr_part_final.png)

The specification is `doc/plan.rst`. Ports, registers and the stream at the pins are in
`doc/interface.rst`, the review findings and the tests that cover them in
`doc/design_review.rst`, and the hand-off in `doc/integration.rst`. Runs are recorded in
`runs/` (`runs/runs.rst` is the table, `runs/backend_first.rst` the first full pass).

## State

RTL freeze was declared at commit c058721, with the outline fixed from that RTL's
synthesis (partition 103.032 x 212.22 um, block 472.056 x 236.22 um, 111,509 um2;
`doc/plan.rst`, Area and outline). Two review cases were answered after it in the top's
RTL alone (`doc/design_review.rst`, rows S4 and S5): the output `out_phase_restart` marks
the first block after a drop or a receive reset, and every reset synchronizer has two
plain flops after its asynchronous stages. The partition's RTL and netlist are unchanged
by them.

The partition is signed off. On 2026-12-23 it was built again from an empty tree (`build`,
a new machine) by `make THREADS=8 part` with the committed scripts of commit bbca3f8, and its
whole `signoff` run with `--record` ended `SIGNOFF PASS scfr_part: 29 passed` (the `record`
item is not applicable in a recording run), with the figures of `runs/signoff.csv` unchanged.
Its SS and FF timing views now carry the partition's derates on their setup and hold values
(`runs/closure.rst`, seventh round) and are committed under `views/` (`make views-part`) with
the abstract, which did not change; the `rebuilt` check of that run found them equal to the
ones of that build. On 2026-12-24 its stages from the detailed route on were built again on
the scripts of commit 29e81a9, and its ECO stage again on those of 4d771d1, which wrote the
same database: its abstract, Liberty views, final netlist and DEF came out the same as that
build's, byte for byte, and a whole `signoff run --record` on them ended
`SIGNOFF PASS scfr_part: 29 passed` again, figures unchanged (`runs/closure.rst`, ninth round).

The top is not signed off, and no ECO of its routed layout has ended clean. In the eighth
round (`runs/closure.rst`, figures from `build/t3`, the make flow at commit 48f28c5 and the
ECO scripts of the commit after it) the top's detailed route was run again with a rule
that passes up to 25 router markers to the ECO stage: it repeated the seventh round's trial
exactly, 2 markers on one net (`net6766`, an M6 short into partition 2's edge), setup
-106.7 ps at SS and hold -20.4 ps (SS) and -25.4 ps (FF) on extracted wires. The worst
setup paths were the rotation stores' tail clock-gate enables, whose buffer chains doubled
back along the south band (599 um of wire for a 316 um way); the ECO stage now reorders
such chains (20 of 326), after which its repair read +2.1 ps of setup and +3.0 ps of hold
on estimates, with 70 hold buffers. The ECO now reads the route stage's SPEF, since
extracting in its own session left its router 1.2 million violations and broken nets. Its
detailed route then ended with 7 and, with the guides of its rerouted nets kept off the
partitions' edges, 3 markers, all where a net drops from M7 over a partition to M6 at its
upright edge; `net6766` kept its guides, which stack M4 to M7 inside partition 2. An ECO
that moves the marked nets' guides out of the partitions below M7 then routed clean (no
router or antenna violation, 70 hold buffers), but read -4.3 ps of setup at SS and -0.2 ps
of hold at FF on extracted wires, so the stage failed; with 10 ps of setup and 6 ps of hold kept
in hand by its repair (commit de1e732) the top's ECO again routed clean and met hold at both
corners (+12.0 ps SS, +2.1 ps FF), and missed setup at SS by 32.0 ps on the distributor's
`block_dropped` to the read sequencer's `queue_dropped` paths, where a reordered chain
leaves a BUFx3 driving its longest hop (the reordering keeps each buffer's size). In the
ninth round (`runs/closure.rst`) the cause of that miss was read: a rewired net loses its
extracted parasitics, so the repair timed it as bare pins (2.2 fF against 40 fF extracted).
The ECO stage now runs in rounds (`flow/eco_rounds.sh`), each starting from the last
round's routed database and extraction, and orders buffer chains by timed delay. Its
runs on those scripts end their route with 7 violations at partition 0's east edge; on the
extracted wires of the last one (commit ef2c450) setup misses by 6.5 ps at SS on one path
(`compare_partition[1]` to `match_q[57]`; the `block_dropped` paths are mended) and hold
passes (+12.1 ps SS, +1.9 ps FF). Its second round did not start, because the rounds script
looked for the error message in the wrong log (fixed after ef2c450).
The top's `signoff/pending` rows keep the frozen top's figures.

The layout below is the top placed on the seventh round's floorplan, and beside it the overflow
left after the global route's 30 congestion iterations:

![placed top, seventh round: rotation lanes spread over the lower halves of the channels beside partition 2](runs/scfr_top_place_seventh.png)

![global-route overflow after 30 iterations, 12 gcells in the south band under partition 1](runs/scfr_top_congestion_seventh.png)

| target | limit | measured | source |
|---|---|---|---|
| payload throughput | at least 7,750 symbols per 1,000 cycles | 7,750 | bench run `workload`, sign-off `bench` at both levels |
| latency, every symbol | at most 600 cycles | 466 (`workload`), 556 (`overflow`), 560 (`drop_turn`), 347 (`halfrate`) | bench on the RTL of this commit |
| receive clock 1.1 GHz at SS | setup and hold slack >= 0, extracted, 5% OCV | partition (sign-off, `build`): setup +13.8 ps (SS), hold +12.5 ps (SS), +2.2 ps (FF); top not signed off (frozen top: setup -288.6 ps, hold -134.0 ps at SS, -207.8 ps at FF); `build/t3` (commit 48f28c5): -3.3 ps of setup and +3.7 ps (SS) and -6.2 ps (FF) of hold at global route, -106.7 ps of setup at SS and -20.4 ps (SS) and -25.4 ps (FF) of hold after the detailed route on extracted wires; after the ECO (routed clean, commit de1e732) -32.0 ps of setup at SS and +12.0 ps (SS) and +2.1 ps (FF) of hold, extracted (the ECO before it: -4.3 ps and -0.2 ps at FF) | `runs/closure.rst` |
| SLVT share | at most 28% of cells | partition 19.9% (`build/s4`); top 2.0% (frozen build) | `scripts/slvt_share.py` |
| outline | 2:1, channels at most 12 um | 472.056 x 236.22 um (1.998:1), widest channel 12.000 um on the frozen top; partition 21,865 um2 against its goal of 21,866 (sign-off `goals`, `build/s4`); the block's outline is unchanged, 111,509 um2 against 111,510, and its goal was not judged in this round | `make check-floorplan-final`, sign-off `goals` |
| static IR drop | at most 3% per rail: 2.25% top, 0.75% partition | partition 0.645% (sign-off, `build/s4`); top: sign-off VDD 1.42%, VSS 1.09% with the new grid put onto the frozen routed top (a database for the drop alone), against 2.25% and 2.35% on the frozen grid | sign-off `ir`, `runs/ir_top_floorplan.rst` |
| withdrawn SRAM shape | in no netlist | none in the synthesized and final partition netlists (`build/s4`) and the new top's synthesized netlist | `scripts/check_withdrawn.py` |
| partition size | about 28,000 cells (estimate) | 71,736 synthesized cells, 79,174 placed and routed at FIR_TAPS = 2 | sign-off `size` and `placement` |
| testbench coverage | 90% of lines and branches | partition 100% and 97.1%, top 100% and 97.8% | sign-off `coverage` (`--only` at the top) |
| mutants | 26 of 30, 14 of 20 in control | partition 29 and 16, top 27 of 30 and 13 of 20 (open) | sign-off `mutants` |
| scan | chains of one clock, at most 1,000 flops, shift at 200 MHz | partition 12 chains of 584 at most; the shift simulation passes through every chain of the fresh partition's final netlist (`build/s4`), and passed through all 56 chains of the frozen top with its partitions | `make scan-sim-part`, `make scan-sim-top` |
| buffer read latency | the 256x128 shape's | 2 cycles, address sampled to data registered, on every read | `make buffer-latency` |

## Open items

- The top's ECO has not ended clean (`runs/closure.rst`, eighth and ninth rounds): the last
  run that routed clean in `build/t3` (commit de1e732) met hold and missed setup at SS by
  32.0 ps on `block_dropped` to `queue_dropped` (the run before it: -4.3 ps setup, -0.2 ps
  hold at FF); the runs of the ECO rounds (commits 29e81a9 and ef2c450) left 7 router
  violations at partition 0's east edge, where nets come down from M7 on the first track
  over the partition, and -6.5 ps of setup at SS on one path; no round has yet started from
  a previous round's database. The causes lie
  earlier in the flow and were not changed there: the bands' pass leaves repair buffers in
  an order that doubles back (`flow/fences.tcl`), and the global route stacks vias inside a
  partition's edge gcells (`flow/global_route.tcl`); the ECO mends both on the nets it
  reroutes.
- The tree stage's last legalizations undo its repair: +0.4 ps of setup at SS after the
  repair, -247.1 ps after them (`runs/closure.rst`, seventh round).
- The partition's timing views now carry its derates on their setup and hold values
  (`runs/closure.rst`, seventh round); on the sixth round's development top that brought
  the views within 10 ps of flat timing on 28 of 48 slack groups at SS and 46 of 48 at FF.
  Output setup stays 14 ps optimistic at SS (the view is written with an ideal clock slew)
  and the `cfg_*` inputs' setup up to 62 ps optimistic at SS (scalar checks against the
  data's slew); the comparison on a routed top (`make liberty-vs-flat`) has not been run.
- `reset_pulses` fails on the RTL, a listed miss of `tests/run_bench.sh`: after a receive
  reset pulse in an output burst the input buffer's assertion `read_two_cycles` fires, and
  without assertions the last SYMERR read gives 14 against the model's 13, not traced.
- The interface document does not say what happens to an AXI access whose handshake falls
  on the edge where a configuration reset pulse takes effect; the RTL drops it without a
  response (`runs/model.rst`, Mutants).
- The top's sign-off, flat timing of the whole block, the comparison of the partition's
  Liberty views with flat timing and the clock report on a routed top wait for a top that
  routes.
- The top's control-mutant bar is open (`signoff/pending`): the seven survivors change no
  output under inputs that the specification allows, which simulation over every bench case
  and 72 random runs of 30,000 cycles confirmed, and one needs 65,536 anchor events.
- The partition is about 2.6 times the plan's estimate of 28,000 cells and above the
  specification's planned 56,000 (the size check allows 84,000). The look-ahead and FIR
  need about 16 complex multipliers per partition.
- The carried field drifts along a block, so the error-vector magnitude grows from about
  9% to 25% across the payload at 30 dB SNR (`runs/model.rst`). With FIR_TAPS = 2 the
  FIR cancels only one neighbour of the dispersion.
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
random values, the unit benches, the four-state reset check, the reset structure check on the
synthesized top, the partition's flow through placement with the flow's own checks, the
floorplan and scan check, the withdrawn-shape check and `signoff --early` at both levels,
with the partition's views taken from placement, and then the pin-order self-test.
From clean clones of commits abf2c83 and 66d3592 on a new machine, with an empty HOME, `.ci/run`
passed in 24 minutes each; later commits change records, documents and the south pass-through
stage's fence (`flow/regions.tcl`), which CI does not build.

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
`make help` lists the stage targets. Without further settings the top stops in its
global route stage, since it misses setup by more than 25 ps there and does not route
(Open items). The first pass reached its GDS with

    ROUTE_ALLOW_CONGESTION=1 ROUTE_CONGESTION_ITERATIONS=0 ROUTE_REPAIR_ROUNDS=0 \
    ROUTE_STOP_PS=-500 ROUTE_END_ITER=1 ROUTE_ALLOW_VIOLATIONS=1 make final-top

(see `flow/global_route.tcl` and `flow/detail_route.tcl`). `make views` writes the
partition's abstract and timing views that are committed under `views/`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11, GNU make,
GNU time and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`, from which
`scripts/make_kit.py` builds the released kit under `build/kit` at build time.
