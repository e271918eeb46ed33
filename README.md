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

![routed top, four partitions in one row with the collector SRAMs in the channels](runs/scfr_top_final.png)

![routed partition, lane-0 and lane-1 SRAM columns on the west and east edges](runs/scfr_part_final.png)

The specification is `doc/plan.rst`. Ports, registers and the stream at the pins are in
`doc/interface.rst`, the review findings and the tests that cover them in
`doc/design_review.rst`, and the hand-off in `doc/integration.rst`. Runs are recorded in
`runs/` (`runs/runs.rst` is the table, `runs/backend_first.rst` the first full pass).

## State

The design is not signed off. RTL freeze is declared at commit c058721, with the
outline fixed from that RTL's synthesis (partition 103.032 x 212.22 um, block
472.056 x 236.22 um, 111,509 um2; `doc/plan.rst`, Area and outline). The first full pass
took the partition from the RTL just before the freeze (commit 72a75fe) to GDS and a whole
`signoff` run (OPEN, with the gate-level failure that led to the freeze's one RTL change).
Both levels were then built from the frozen RTL on the frozen outline, in a build tree of
their own (`BUILD=build/freeze`), with the flow of commits 53cb1f2 to dfe7a08, taken to
GDS and signed off whole; the figures below are from that build unless named otherwise,
all on 2026-12-21 and 22 (`runs/backend_first.rst`). Stages of that build were not rerun
after later edits to their scripts that leave their steps unchanged (route settings that
are off by default, and the top's use of stored access points in detailed routing).

Closed at this commit: both levels reach GDS at full size from `make` (the top with the
first-pass routing settings below), `signoff` ran whole at both levels, and the project's
own checks run in `make signoff`. The frozen partition's whole run is OPEN: 26 checks
pass and the one miss, 0.8 ps of hold on one scan input, is in `signoff/pending`. The
frozen top's whole run ended SIGNOFF FAIL: 18 checks pass (among them bench, coverage,
gatesim, equiv, rtl, power, goals), mutants and levels are open, and structure,
crossings, routing, ir, drc, lvs, slack, clocks, electrical and record fail. Every miss of the top
stands in `signoff/pending` with its figure; structure and crossings failed that run for
missing configuration entries, which commit dfc71a9 adds (both then pass alone). The
top does not route yet (Open items), so its routing, LVS, electrical, clock and timing
figures are those of a layout with 188,347 router violations.

| target | limit | measured | source |
|---|---|---|---|
| payload throughput | at least 7,750 symbols per 1,000 cycles | 7,750 | bench run `workload`, sign-off `bench` at both levels |
| latency, every symbol | at most 600 cycles | 466 (`workload`), 556 (`overflow`), 347 (`halfrate`) | bench, commit c058721 |
| receive clock 1.1 GHz at SS | setup and hold slack >= 0, extracted, 5% OCV | frozen partition: setup +13.8 ps, hold -0.8 ps (SS, one scan input) and +2.2 ps (FF); top: setup -288.6 ps, hold -134.0 ps (SS) and -207.8 ps (FF), the same in flat timing of the whole block | `runs/backend_first.rst` |
| SLVT share | at most 28% of cells | partition 19.9%, top 2.0% of the final netlists (frozen build) | `scripts/slvt_share.py`, `runs/backend_first.rst` |
| outline | 2:1, channels at most 12 um | frozen at 472.056 x 236.22 um (1.998:1), widest channel 12.000 um; first pass on 471.858 x 236.22 um | `make check-floorplan-final` on the frozen top |
| static IR drop | at most 3% per rail: 2.25% top, 0.75% partition | partition 0.645% (sign-off); top: sign-off at the bump points VSS 2.35% (open), VDD within 2.25%; `make ir-top` with the pad model of `flow/ir_top.tcl` VDD 0.83%, VSS 0.86% | sign-off `ir`, `make ir-top` |
| withdrawn SRAM shape | in no netlist | none in the synthesized and final netlists of both levels (frozen build) | `scripts/check_withdrawn.py` |
| partition size | about 28,000 cells (estimate) | 71,736 synthesized cells, 79,174 placed and routed at FIR_TAPS = 2 | sign-off `size` and `placement` |
| testbench coverage | 90% of lines and branches | partition 100% and 96.6% (frozen RTL), top 100% and 97.8% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | partition 29 and 16, top 27 of 30 and 13 of 20 (open) | sign-off `mutants` |
| scan | chains of one clock, at most 1,000 flops, shift at 200 MHz | partition 12 chains of 584 at most, top 8 own chains of 838 at most; the shift simulation passes through every chain of the frozen partition's final netlist (and fails on a broken chain); through all 56 chains of the frozen top with the four partitions (33,825 flops) | `make scan-sim-part`, `make scan-sim-top` |
| buffer read latency | the 256x128 shape's | 2 cycles, address sampled to data registered, on every read | `make buffer-latency` |

## Open items

- The top does not route. Its global route leaves about 84,000 overflows, almost all
  over the partitions, where the top has only M7 (vertical): the collector's select
  chain hands about 200 bits from one column's channel to the next, and its stages sit in
  the channels at mid-height. The first pass reached GDS with a one-pass detailed route
  that leaves 188,347 violations, so the top's routing, DRC, LVS and its timing after
  extraction are not meaningful yet (`runs/backend_first.rst`). The fix is a floorplan
  change: the chain's stages in the north band, where horizontal routing is free.
- The top's clock tree spreads its registers over 244 ps at the slow corner (640 to
  884 ps) after the tree, from the tree builder's balance of 59 clock gates against the
  free registers, and over 460 ps (601.5 to 1,061.3 ps) on the congested routing
  (`make clock-report-top`); the SRAMs are clocked up to 131 ps after the registers that
  drive them, and legalization in the full channels undid most of the hold repair.
- The partition misses hold by 0.8 ps on one scan input (`signoff/pending`); an ECO on
  the routed database is to come.
- The partition is about 2.6 times the plan's estimate of 28,000 cells and above the
  specification's planned 56,000 (the size check allows 84,000). The look-ahead and FIR
  need about 16 complex multipliers per partition.
- The top's control-mutant bar is open (`signoff/pending`): the seven survivors change
  no output or need 65,536 events.
- The carried field drifts along a block, so the error-vector magnitude grows from about
  9% to 25% across the payload at 30 dB SNR (`runs/model.rst`). With FIR_TAPS = 2 the
  FIR cancels only one neighbour of the dispersion.
- The four-state reset check does not catch a clock gate that ignores its reset (the
  two-state bench does).

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the `signoff` function checks (lock, design, bench, coverage, mutants) at both
levels, the model's self-tests, the testbench runs from zeros, from all ones and from
random values, the unit benches, the four-state reset check, the partition's flow through
placement with the flow's own checks, the floorplan and scan check, the withdrawn-shape
check and `signoff --early` at both levels, with the partition's views taken from
placement. From a clean checkout of commit dfe7a08, with an empty HOME, `.ci/run` passed in 31 minutes on this machine while the back end ran beside it.

`make` builds both levels to GDS and the hand-off views (`make handoff` writes them to
`build/handoff`), and `make signoff` runs `signoff` at both levels and then the project's
own checks of what the command doesn't measure: flat timing of the whole block in
OpenSTA, the SLVT share, the clock report (insertion delay and skew per clock and level,
and at each port's registers), the floorplan and scan check, the withdrawn shape in every
netlist, the shift simulation through every chain, the buffer read latency, the top's IR
with the bump model and the four-state reset check, each with a self-test on a bad input.
`make help` lists the stage targets. Without further settings the top stops in its
global route stage, since it misses setup by more than 25 ps there and does not route
(Open items). The first pass reached its GDS with

    ROUTE_ALLOW_CONGESTION=1 ROUTE_CONGESTION_ITERATIONS=0 ROUTE_REPAIR_ROUNDS=0 \
    ROUTE_STOP_PS=-500 ROUTE_END_ITER=1 ROUTE_ALLOW_VIOLATIONS=1 make final-top

(see `flow/global_route.tcl` and `flow/detail_route.tcl`).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3.11, GNU make,
GNU time and the ASAP7 platform at `$FLOW_HOME/platforms/asap7`, from which
`scripts/make_kit.py` builds the released kit under `build/kit` at build time.
