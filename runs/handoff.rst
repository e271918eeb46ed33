Hand-off analyses
=================

The analyses of the hand-off, from the signed-off builds. The partition's come from the
build of 2026-12-24 in ``build`` (its stages from the detailed route on made by the make flow
on the scripts of commit 29e81a9, its ECO stage again on 4d771d1 with the same database;
``runs/closure.rst``, ninth round) and from the whole sign-off run made on it with
``signoff run signoff/scfr_part.toml -D build=build --record -j 4``, which ended
``SIGNOFF PASS scfr_part: 29 passed``. The top is not signed off; its analyses are not made
(see Open below).

The partition, ``scfr_part``
----------------------------

Static IR (sign-off's ``ir`` check, its own grid and sources, limit 0.75% per rail):

=====  =======  =======  ====================================================
rail   drop     mV       worst point
=====  =======  =======  ====================================================
VDD    0.601%   4.21     ``clkbuf_leaf_158_rx_clk_regs`` (91.584, 125.55 um)
VSS    0.645%   4.52     ``clkbuf_leaf_158_rx_clk_regs`` (91.584, 125.82 um)
=====  =======  =======  ====================================================

Vt mix of the final netlist (``scripts/slvt_share.py build/scfr_part/final.v``, limit 28%
SLVT): 79,174 cells, 47,185 RVT (59.6%), 16,264 LVT (20.5%), 15,725 SLVT (19.9%).

Power at the workload (sign-off's ``power`` check: bench run ``test=workload``, mode
``func``, TT, ``rx_clk`` at 0.909 ns, activity on 100% of 265,720 pins): 111.7 mW in all,
of which the macros 72.5 mW, combinational 21.7 mW, sequential 12.2 mW, clock 5.4 mW and
leakage 1.3 mW; 394.1 nJ over the workload's 3,526.9 ns.

Latency and throughput (sign-off's ``bench`` check on the RTL of that build, every run of
the bench passing): the worst latency of any symbol is 466 cycles on ``workload``, between
347 (``halfrate``) and 560 (``drop_turn``) over the runs, against at most 600; payload
throughput 7,750 symbols per 1,000 cycles in every run, against at least 7,750.

Gate-level simulation (sign-off's ``gatesim`` check): the synthesized and the final netlist
each pass all 12 bench runs (``workload``, ``rx_reset``, ``cfg_reset``, ``tx_reset``,
``pauses``, ``drop_turn``, ``commit``, ``errors``, ``anchors``, ``extremes``,
``dispersion``, ``halfrate``), each from three random initial states (seeds 1 to 3) and
from all ones (24 items).

Timing (sign-off's ``slack`` check, extracted, at the sign-off corners): setup +13.8 ps at
SS in mode ``func`` (``u_lookahead.previous_ratio1[20]`` to ``u_pair0.imag_low_1[23]``),
hold +2.2 ps at FF, +13.2 ps at SS (``scan_in[5]`` to a scan input); mode ``shift`` setup
+2.12 ns at SS.

Open
----

- The top has no signed-off layout, so its IR, Vt mix, power and gate-level simulation on a
  final netlist, and the block's totals (four partitions and the top), are not given here.
