SCFR release 1.0
================

Release 1.0 is the hand-off of the SCFR block on ASAP7 with the memory release that
withdraws ``fakeram_256x128``: the partition ``scfr_part`` (placed four times) and the top
``scfr_top``. This note says what is delivered, from which commit and build, what the
sign-off command found at each level, and what stays open.

Commit and builds
-----------------

The scripts, RTL and documents are those of the commit that carries this note. The views
and figures come from these builds:

=============  ==============================================================  ==========================================
level          build                                                           scripts
=============  ==============================================================  ==========================================
``scfr_part``  ``build``, from an empty tree, 2026-12-25, RTL of d4249d7       b33471f (the same netlist, ECO figures
                                                                               and views as the builds before)
``scfr_top``   ``build/t7``, 2026-12-25 and 26, RTL of d4249d7 with dadff80    87080b1 to the detailed route, e51f22e
               as a functional ECO, with the partition of ``build``            for the ECO's first round, 8dcb832 for its
                                                                               cleanup
=============  ==============================================================  ==========================================

The top of d4249d7 was routed; its ECO stage, which also takes in dadff80, left 5 router
violations on 4 nets after its first round and cleanup (one real short in the north-east
corner, three spacings against its own edge obstructions), so it has no finish stage or
sign-off run (``runs/closure.rst``, thirteenth to fifteenth rounds).

Sign-off verdicts
-----------------

``scfr_part``: ``signoff run signoff/scfr_part.toml --record`` ended ``SIGNOFF PASS
scfr_part: 29 passed`` (``runs/signoff_part.txt``).

``scfr_top``: the top of d4249d7 has no sign-off run yet. The last top signed off in part,
from the RTL before d4249d7 (``build/t3``, no longer held), ended ``SIGNOFF FAIL`` with 21
checks passed and ``electrical``, ``clocks`` and ``mutants`` open
(``runs/signoff_top_eco2.txt``).

Release runs
------------

``scfr_part``: ``signoff run signoff/scfr_part.toml -j 4 --release`` on the partition build
ended ``SIGNOFF PASS scfr_part: 30 passed; not applicable: frozen, antenna, levels,
faults``, with ``rebuilt`` finding the committed views equal to the build's
(``runs/signoff_part_release.txt``).

``scfr_top``: not run. With the control mutants open a release run cannot pass. Release
1.0 is therefore not complete at the top.

Delivered
---------

- RTL (``rtl/``), constraints of both modes (``constraints/``), the flow (``flow/``,
  ``Makefile``) and the sign-off configuration (``signoff/``).
- The partition's abstract and Liberty views at SS and FF, committed under ``views/`` and
  compared with the build at every sign-off run (``[[rebuilt]]``).
- ``make handoff``: GDS, abstract, Liberty at SS and FF, netlist, SPEF, SDC and pin table of
  each level with a manifest (``doc/integration.rst``, Hand-off views). GDS, netlists and
  SPEF are not committed; the manifest gives each file's SHA-256 and the command that makes
  it.
- ``doc/integration.rst`` for the chip's integration, ``doc/interface.rst`` for the ports,
  registers and pin order, ``runs/handoff.rst`` for the hand-off analyses.

Pending rows
------------

``signoff/pending`` holds the items that sign-off may find open, each with its reason:

- ``scfr_top:mutants:control``: 13 of 20 control mutants caught, 14 needed. Six survivors
  change no output under inputs that the specification allows (registers that every receive
  reset clears or flushes before an output reads them, a write enable that the two-cycle
  symbol runs never reach idle, an interim anchor always overwritten), and one needs 65,536
  anchor events, about 8.4 million cycles, against the 730,000 that a mutant run's CPU limit
  allows.
- ``scfr_top:electrical``: slew and capacitance on the top after ECO round 2, mostly the
  pass-through's south stages driving their M7 runs directly.
- ``scfr_top:clocks``: port skew of the west-edge ``in_data`` registers and the slew of
  four clock pins far from their last buffer.

Known limits
------------

The carried field runs free along each block from samples rounded to 10 bits, so it
drifts along the block. At 20.3 LSB a unit the drift is largest on a clean channel, where
the rounding of I and D is systematic and the field's amplitude error grows linearly
along the block. The bit-exact model's payload EVM and share of wrong payload decisions,
without dispersion, with the reset set and FIR_TAPS = 2, by SNR and by the channel's
intensity unit (``python3 model/drift_study.py``, 1,000 blocks a case; SCFR block
specification, section Known weaknesses):

==========  =============  ===============  ===========  =============
SNR         EVM, 20.3 LSB  wrong, 20.3 LSB  EVM, 20 LSB  wrong, 20 LSB
==========  =============  ===============  ===========  =============
noise-free  54%            57%              1.0%         0
60 dB       45%            49%              6.2%         0
50 dB       18%            5.2%             15%          1.8%
40 dB       17%            3.8%             17%          3.3%
35 dB       17%            3.9%             17%          4.2%
30 dB       18%            4.3%             18%          4.6%
==========  =============  ===============  ===========  =============

The remedy, a decision-directed tracking of the common gain over the payload, is not
built.

- With FIR_TAPS = 2 the FIR cancels only the post-cursor neighbour, and the pre-cursor
  stays: with neighbour taps of 0.1j on both sides the bit-exact payload EVM is 24.43%
  noise-free and 26.30% at 30 dB, against 14.56% and 18.76% with three taps, and the
  bench's ``dispersion`` run counts 1,650 decision errors against 502 (SCFR block
  specification, section FIR; ``runs/model.rst``).
- The partition holds about 79,000 cells, about 2.6 times the plan's estimate.
