r33: the release run again, in one ``make``
============================================

The first release run (r30) began on an empty build folder but did not go
through in one ``make``: the out-of-memory killer stopped the head's
detailed route while a study ran beside it, and the head, the top and the
signoff runs were finished by later makes in the same folder. r33 runs the
same command again on the same commit, 25e3070 (tag ``v1.0``), in a fresh
clone whose ``build`` is an empty folder, and lets it run to its end::

    make signoff SIGNOFF_FLAGS=--release

It ran from 11:39 to 17:46 (6 hours 7 minutes), 8 threads a flow run, ``signoff -j
4`` for the partitions and ``-j 8`` for the top. Beside it, at the lowest
CPU priority and first in line for the out-of-memory killer, ran the r34
study's top build, flat timing and ``signoff`` run, and one CI check; the
machine's memory never ran out.

Timeline
--------

- 11:40: both partitions synthesized; their netlists are the same as r30's.
- 14:21 and 14:35: the head's and the lane's final databases; each level's
  final DEF is the same as r30's, byte for byte (r30's was in turn the same as
  r27's head and r28's lane, line for line but for source paths). Final
  reports: lane setup +5.3 ps at SS, hold +9.0 ps at FF; head setup
  +15.3 ps, hold +4.6 ps.
- 15:16 and 15:43: the head's and the lane's ``signoff run --release``,
  both ``SIGNOFF PASS`` with 29 checks, with the same mutant scores as r30
  (lane 93.3% and 100%, head 100% and 95%).
- 15:51: the top's final database, the same DEF as r30's, byte for byte;
  its ``signoff run --release`` started, with the hand-off and the own
  scripts one after another beside it.
- 16:00 to 16:02: the hand-off (``HANDOFF PASS``, its log and GDS hierarchy
  report the same as r30's but for the build folder's path), final-check
  (fails ``pin_sides`` only, ``clk`` 46.624 um from the middle) and the bump
  check (passes).
- 16:02 to 16:58: scan shift through every chain of every level on the final
  netlists (``SCAN PASS``, 24 chains at the top), and the four-state run
  (``FOUR-STATE PASS``), with the same logs as r30's but for wall times.
- 17:22: the top's ``signoff run --release``, ``SIGNOFF PASS`` with 30
  checks, the same checks, figures and surviving mutants as r30 (setup
  +49.5 ps at SS, hold +6.35 ps at FF, IR drop 0.82%, 235.3 mW, estimates on
  the typical-only SRAM model).
- 16:58 to 17:29: flat timing, the same summary as r30's: setup and hold met
  at every corner and mode (setup +17.5 ps, hold +4.4, +6.1 and +3.2 ps at
  SS, TT and FF), fails at SS in the functional mode on the ``clk`` skew
  (142.9 ps) and the head's window (66.5 ps).
- 17:29 to 17:46: the latency bench on the final netlists, ``LATENCY PASS``
  with 6, 3 and 0 cycles, as r30.

The make's own summary (``runs/excerpts/r33_make_signoff.txt``)::

    nrx_lane: passed
    nrx_head: passed
    slough_nrx: passed
    handoff: passed
    final-check: failed
    bumps-check: passed
    scan-shift: passed
    four-state-netlist: passed
    flat-timing: failed
    latency-netlist: passed
    signoff: some steps failed

The two steps that failed are the open targets of release 1.0, as in r30:
the ``clk`` pin's place (final-check) and the clock skew and the head's window
(flat timing). Release 1.0 thus comes from one uninterrupted ``make signoff``
on a clean checkout, with every level passing ``signoff run --release``. The
run took 6 hours 7 minutes, of which the hand-off and the own scripts after
the top's build took about 115 minutes (scan shift 54, flat timing 31, the
latency bench 18); the figure in the README's command table comes from this
run.
