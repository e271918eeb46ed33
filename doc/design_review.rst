SCFR design review
==================

Rows R1 to R10 and S1 to S5 are the findings of the plan's design review, each with a case
that fails; the block specification carries each fix. Rows C1 and C2 are later changes of
our own to the architecture, checked the same way. Rows C3 to C5 record later decisions on
the tap count, on the start of a block's reads and on the RTL's assertions. No requirement
was eased.

Bench runs are named as in ``tests/run_bench.sh``. Their figures are recorded with the
runs, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 31 20

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The SRAM is 8.36 x 33.6 um with all 212 signal pins on one long edge on M4, and it
       blocks M1 to M4. Eight upright SRAMs along the partition's 72 um south edge take
       66.9 um and leave 5.1 um for eight pin edges. Turned by 90 degrees they need 269 um,
       and their M4 supply stripes run parallel to the M5 straps.
     - high
     - Two upright columns of four (134.4 of 151 um), lane 0 on the west edge mirrored and
       lane 1 on the east edge, pins facing the logic. ``dist_*`` enters between the
       columns and ``col_*`` leaves above the lane-1 column.
     - floorplan check in CI (orientation, pin sides, keep-outs), partition placement and
       routing runs
   * - R2
     - The rate rule allows pauses of any length. A 10-cycle pause after a block's second
       word makes the partition read word 2 of an older block from the same address. A
       400-cycle pause after word 100 makes the collector, paced for one write every four
       cycles, send words 96 to 123 before they are written. At the end of traffic the
       last partial block never leaves.
     - high
     - The partition reads only words that have been written, and the collector reads
       only written words and holds ``out_valid`` low meanwhile. S3 replaces the first
       form of this fix.
     - bench run ``pauses`` (pauses after words 2, 40 and 100 and at the end of traffic,
       against the model and for latency)
   * - R3
     - Symbol 0 is 3+1j (18.4 degrees). A chain started at 45 degrees slices it to 3+3j,
       and the chain's next outer symbol then slices wrong in turn, so blocks leave the
       lead-in with chains on different rotations or off the grid.
     - high
     - Anchor on the first lead-in symbol on the inner or corner ring, which lies at 45
       degrees up to a multiple of 90. The anchor now fits the common gain after the FIR
       (S1), and C1 sets the rule when none qualifies.
     - model test over many random blocks (every block anchored), bench run ``anchors``
       (early, late and missing anchor)
   * - R4
     - The 40 SRAMs at 3 mW over 349 x 175 um draw 1.96 W/mm2 before any logic. The
       sign-off tool's notes record 2.7% of drop at 1.6 W/mm2 with one feed point a bump
       and bumps 50 um apart, against a top share of 2.0%.
     - high
     - Split 2.25% top and 0.75% partition. Bumps 40 um apart per rail, each modelled as
       feed points over its 16 um pad. M8 and M9 sized for about 4 W/mm2, and the top's
       drop analysed on the floorplan before the outline freeze. A finer bump pitch is
       requested if the top's share is still missed.
     - IR run on the top floorplan with the SRAM load map (``runs/ir_top_floorplan.rst``);
       ``make ir-top`` on the routed top with the same bump model, failing above 2.25%
       (``make ir-top-selftest``: one feed point a bump, 160 um apart, breaks it); sign-off ``ir`` at both
       levels, the top fed at the same bump points (``signoff/scfr_top.bumps.toml``)
   * - R5
     - Error counters on ``cfg_clk`` lose events. A one-cycle event launched on an
       ``rx_clk`` edge that ``cfg_clk`` shares is gone before the next ``cfg_clk`` edge,
       and eight lanes can raise events in one cycle. Counts come out about halved while timing
       passes.
     - medium
     - Count on ``rx_clk`` in the top and read over the synchronous crossing. No
       ``cfg_clk`` signal is taken as a one-cycle event in ``rx_clk``. A counter clear is a
       request one ``cfg_clk`` cycle long that the counter takes on its rising edge, and
       the commit is a toggle.
     - bench run ``errors`` (events in consecutive and simultaneous cycles across lanes and
       partitions, against the model)
   * - R6
     - Coefficients loaded at block start without a commit give a torn set. A block that
       starts between two writes of a three-tap set equalizes 992 symbols with a new tap 0
       and old taps 1 and 2.
     - medium
     - Staged registers and a commit register. The committed set is attached to the next
       block that starts and travels with it through the partition.
     - bench run ``commit`` (a set written in parts around block starts)
   * - R7
     - With three taps and the main tap in the middle, the last payload symbol of block j
       needs the field of symbol 1,024, which only the next partition has.
     - medium
     - Causal FIR. y[n] is the equalized symbol n - c, so the output lags the input by c
       symbols and a block needs only its own fields. With FIR_TAPS = 2 (C3) the main tap
       comes first (c = 0), so no output needs a symbol of the next block by
       construction.
     - model, bench run ``dispersion`` (main tap 251 and post-cursor tap (0, -25j))
   * - R8
     - A synchronous reset never reaches registers behind a closed clock gate. A collector
       lane writer gated by ``col_valid`` stays unknown at power-up and keeps its count
       after a reset in mid-traffic.
     - medium
     - The clock-gate wrapper opens while its domain's reset is asserted.
     - four-state reset simulation (``scripts/reset_xcheck.py``), bench runs ``rx_reset``,
       ``cfg_reset`` and ``tx_reset``, every bench run from all ones and from random values
       (``SCFR_BENCH_START``), sign-off ``gatesim``
   * - R9
     - With ``in_valid`` high every cycle the backlog grows by 16 cycles a rotation. A
       block was dropped only after about 31 rotations, latency passed 600 cycles from
       about rotation 11, and the collector then took block j+4 as block j.
     - medium
     - Drop a block whose partition cannot start it in time (threshold in C2), and pass
       each drop to the collector in block order.
     - bench run ``overflow`` (output order after a drop, latency of every delivered word)
   * - R10
     - The absolute phase is not observable, so two consecutive blocks anchored on
       different quadrants give the demapper a rotation step at every block boundary.
     - medium
     - The collector compares each block's lead-in decisions with the previous block's
       last payload symbols, which are the same symbols, and rotates the block to match.
     - bench runs ``anchors`` (anchors on every quadrant, one rotation at the output),
       ``errors`` (a rotation decided on few matches) and ``ties`` (each pair of turns
       tied for the most matches)
   * - S1
     - Re-anchoring single chains on slicer decisions corrupts a field that still carries
       dispersion. Before the FIR a lead-in symbol does not lie on the grid, so the slicer
       turns and scales one chain alone and the four chains drift apart.
     - high
     - No per-chain re-anchoring. One start value for all four chains at block symbol 0,
       and one common gain fitted on the equalized anchor after the FIR.
     - model's dispersion EVM study, bench run ``dispersion``
   * - S2
     - Ratio widths derived from clean 16-QAM (ratios between 1/3 and 3) overflow on
       dispersed input, where the field passes near zero intensity and the ratio of
       consecutive fields reaches sqrt(1023/4), about 16.
     - high
     - Widths derived from the intensity range with the divisor clamped at 4 (ratio and
       products s4.11), saturation counted.
     - model's saturation count on dispersed stimulus against an unquantized field model,
       bench runs ``dispersion`` and ``extremes``
   * - S3
     - Holding the whole partition datapath while the next word is missing traps symbols
       that have already arrived. They stay in the pipeline until more input comes, and
       at the end of traffic they never leave.
     - high
     - Reads are issued in two-cycle slots only for written words. Every stage carries a
       valid mark and never holds, and the loop keeps its chains on empty slots.
     - model's half-rate latency study, bench runs ``pauses`` and ``halfrate``
   * - S4
     - After a dropped block the collector cannot align the next delivered block, whose
       lead-in repeats the last payload symbols of the dropped one. That block leaves at an
       arbitrary quarter turn, wrong three times in four, and the stream stays there until a
       receive reset with no sign to the demapper.
     - medium
     - ``out_phase_restart`` marks the first word of the first block after a receive reset
       and of the first block delivered after one or more drops. The keep event stores a
       restart bit with the block's rotation entry, and later blocks align to the marked
       one (``doc/interface.rst``, Sample stream).
     - bench runs ``drop_turn``, ``overflow`` and ``rx_reset`` (the mark against
       ``phase_restarts.hex``, and each block's turn against the transmitted symbols of
       ``sent.hex``, independent of the model), bench self-test ``phase_selftest`` (a planted
       quarter turn must fail). In ``drop_turn`` the blocks after two drops leave at another
       turn. The RTL before the change delivers them unmarked at 180 and 0 degrees after
       90 and 180, and the rotation check names both blocks.
   * - S5
     - Each reset synchronizer clears both of its flops asynchronously, and its output fed
       synchronous resets and the clock gates' reset override directly (after one plain flop
       on ``rx_clk``). An assertion at an arbitrary time can leave part of the configuration
       at old values and part at defaults, and can glitch a gated clock. Zero-delay
       simulation and clocked timing both pass.
     - medium
     - Two flops without asynchronous clear follow the two asynchronous stages of every
       synchronizer, and the second drives every synchronous reset and clock-gate override.
       Release takes two edges more (words from edge r+5). The configuration port's two
       READY flops also read the first of them, a full ``cfg_clk`` cycle later, so that
       READY is 0 at the first edge that clears the port.
     - ``make reset-structure`` on the synthesized and final top netlists
       (``scripts/check_reset_structure.py``: 1,141 offending paths in the netlists before the
       change, none after; the READY flops named by ``--lookahead``),
       ``make reset-structure-selftest``, bench runs ``rx_reset``,
       ``cfg_reset`` and ``tx_reset``, ``make reset-xcheck``
   * - C1
     - With the anchor taken after the FIR, the fallback to symbol 0 when no lead-in
       symbol qualifies would be decided only after symbol 31, 16 cycles after symbol 0
       at two symbols a cycle. Symbol 0 would need a 16-cycle look-ahead.
     - medium
     - Fall back to symbol 31 on the inner ring and count the block in CNT_ANCHOR.
     - bench run ``anchors`` (missing anchor), model
   * - C2
     - A kept block may start its reads 128 cycles after its first word, 116 later than
       in steady state. With the partition at its 80-cycle bound the first payload word
       then leaves about 488 + 116 = 604 cycles after its input.
     - high
     - Drop a block when its partition still has more than 56 read slots to issue at the
       block's first word. A kept block then starts within about 113 cycles, and the
       latency stays within about 588 cycles at the bounds (about 568 with the
       estimates, after C4).
     - bench runs ``overflow`` and ``workload`` (latency of every word)
   * - C3
     - The first synthesis puts the partition far above its estimate. With three taps it
       has 75,976 cells, and each tap adds about 4,300. The look-ahead and the FIR need
       about 16 complex multipliers of 16-bit words, and the estimate of 28,000 cells
       did not allow for them.
     - high
     - FIR_TAPS = 2, the value nearest 28,000 cells, which gives 71,603 cells. That is
       still about 2.6 times the estimate and above the planned 56,000, within the size
       check's 84,000. The cost is dispersion compensation, since two causal taps cancel
       only the post-cursor neighbour (EVM 26.3% against 18.8% with three taps at 30 dB
       in the model's dispersion study).
     - first synthesis record, model EVM study, bench run ``dispersion``, the datapath
       unit bench against the model at 2 to 5 taps
   * - C4
     - The common gain's delay line has a fixed length, and the gain needs the FIR output
       of the anchor, up to lead-in symbol 31. A pause inside a block's first five input
       words with a late anchor lets the lead-in reach the datapath with a gap, and out[0]
       leaves the delay line before the gain is known.
     - high
     - A partition starts a block only once input word 4 is readable
       (``scfr_read_control``), so the lead-in and the gain's words are read without a
       gap. This adds 4 cycles to the latency in steady traffic (466 in the ``workload``
       run).
     - bench run ``pauses``: block 8 has its only anchor at lead-in symbol 26 and a
       200-cycle pause after its word 2. Without the rule the datapath's assertion
       ``gain_ready_at_first_output`` fires and all 124 words of the block mismatch.
   * - C5
     - The gate-level runs start every register from random values or all ones. The top's
       read-sequencer assertion ``queue_room`` then fired at the first edge, before the
       reset had reached its registers, in every run from seed 2 and from all ones, and the
       partition's input-buffer assertions did the same on RTL from random starts.
     - medium
     - Each assertion of the top and the partition is checked only once its reset has been
       low for eight edges in a row. The counter that arms it feeds the assertions alone,
       which synthesis removes.
     - every bench run from all ones and from seed 2 in CI (``SCFR_BENCH_START``); on the
       RTL before the change both fail at the first edge; sign-off ``gatesim``
