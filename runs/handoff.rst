Hand-off analyses
=================

The analyses of the hand-off, from the signed-off builds. The partition's come from the
build of 2026-12-24 in ``build`` (its stages from the detailed route on made by the make flow
on the scripts of commit 29e81a9, its ECO stage again on 4d771d1 with the same database;
``runs/closure.rst``, ninth round) and from the whole sign-off run made on it with
``signoff run signoff/scfr_part.toml -D build=build --record -j 4``, which ended
``SIGNOFF PASS scfr_part: 29 passed``. The top is not signed off; its section gives the
figures of its first routed layout (see Open below).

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

The top, ``scfr_top`` (not signed off)
--------------------------------------

From the top of ``build/t3`` after its second ECO round (``runs/closure.rst``, tenth
round) and the whole sign-off run made on it with ``signoff run signoff/scfr_top.toml -D
build=build/t3 --record -j 8`` (``runs/signoff_top_eco2.txt``), which ended ``SIGNOFF
FAIL`` on ``electrical``, ``clocks`` and ``mutants``. These figures describe that layout;
the round that repairs the open checks changes it.

Static IR (sign-off's ``ir`` check, at the 3,672 VDD and 4,554 VSS points of the bump model
in ``signoff/scfr_top.bumps.toml``, limit 2.25% per rail):

=====  =======  =======  =============================================================
rail   drop     mV       worst point
=====  =======  =======  =============================================================
VDD    1.459%   10.2     collector SRAM of column 3, lane 1 (467.834, 207.24 um)
VSS    1.090%   7.63     ``u_part3`` (408.54, 118.353 um)
=====  =======  =======  =============================================================

Added to the partition's own drop, VDD reaches 2.060% and VSS 1.735%, against 3% in all.

Vt mix of the final netlist (``scripts/slvt_share.py build/t3/scfr_top/final.v``): 24,862
cells, 13,539 RVT (54.5%), 10,491 LVT (42.2%), 832 SLVT (3.3%). Over the block, with the
four partitions' final netlists: 341,558 cells, 63,732 SLVT (18.7%).

Power at the workload (sign-off's ``power`` check, the same run and corner as the
partition's, each partition counted with its own run's 111.7 mW): 541.6 mW in all, of
which the macros (partitions and SRAMs) 519.5 mW, internal 59.3 mW, switching 10.2 mW,
clock 9.0 mW and leakage 1.1 mW; 1,910 nJ over the workload's 3,526.9 ns.

Latency and throughput (sign-off's ``bench`` check): the same figures as the partition's,
466 cycles on ``workload`` and 347 to 560 over the runs, 7,750 symbols per 1,000 cycles.

Gate-level simulation (sign-off's ``gatesim`` check): 24 of 24 items passed, the
synthesized and the final netlist of the top with the partitions' netlists.

Timing (sign-off's ``slack`` check): setup +11.8 ps at SS (``compare_partition[1]`` to the
rotation's ``match_q[57]``), hold +2.9 ps at FF and +11.6 ps at SS; mode ``shift`` setup
+2.40 ns at SS. Flat timing of the whole block in the functional mode at SS
(``make flat-timing``): setup +11.8 ps, hold +10.1 ps.

Open
----

- The top has no signed-off layout: the figures of its section above are those of the
  layout after ECO round 2, which sign-off did not pass.
