r30: the first release run, and a study of the clock pin's place (r31)
=====================================================================

r30: ``make signoff`` from a clean checkout
-------------------------------------------

``make signoff`` now overlaps its steps (25e3070): each partition's ``signoff
run`` starts once the partition is built, the top's run follows both, and the
hand-off views and own scripts run beside the top's run, each step leaving its
exit status in ``build/signoff_status``. Before that change the three
``signoff`` runs alone took about three hours one after another.

The release run began at 01:19 in a fresh clone of 25e3070 whose ``build``
was an empty folder, as ``make signoff SIGNOFF_FLAGS=--release`` (8 threads a
flow run, ``signoff -j 4`` for the partitions). Both partitions' synthesized
netlists were the same as r27's, line for line, but for the source paths in
their attributes.

At 03:28 the kernel's out-of-memory killer stopped the head's detailed route,
60% into its first iteration::

    Out of memory: Killed process 17339 (openroad.bin) total-vm:14506036kB, anon-rss:13401200kB
    make[1]: *** [Makefile:114: build/nrx_head/6_3_route.odb] Error 1

At that moment the machine (47 GB, no swap) held the head's router (13.4 GB),
the lane's ECO (12.3 GB), and the r31 study below: the top's ``signoff`` run
(a 8.9 GB Python process and a 7.3 GB OpenROAD) and its flat timing (3.7 GB).
The release run alone peaks at about 26 GB in its partition phase; the study
was the cause. ``make signoff`` went on with the lane (``-k``), and the top
and the own scripts could not start without the head.

The lane went on to the end in the first ``make`` (its ECO's hold pass again
spent most of its time on pins without an access point, 80 minutes here under
the load), and its final DEF and netlist were the same as r28's, line for line
but for source paths, as was its final report (setup +5.3 ps at SS). Its
``signoff`` run with the release bars passed every check
(``runs/excerpts/r30_lane_release_signoff.txt``)::

    SIGNOFF PASS nrx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``make`` then ended as the new orchestration should, with every step that
could not run counted as failed (``runs/excerpts/r30_make_signoff.txt``)::

    nrx_lane: passed
    nrx_head: did not run
    slough_nrx: did not run
    handoff: did not run
    ...
    signoff: some steps failed

The head was resumed by ``make head`` in the same checkout and build folder,
which redid its detailed route onward (the content stamps kept synthesis to
global routing). Its final DEF and report were again the same as r27's. Its
``signoff`` run with the release bars, started by hand in the same checkout
(``signoff run signoff/nrx_head.toml --release -j 4``), passed every check
(``runs/excerpts/r30_head_release_signoff.txt``)::

    SIGNOFF PASS nrx_head: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +15.3 ps at SS and hold +4.56 ps at FF, as r27. ``make top`` then
built the top in the same folder (05:34 to 06:48, 8 threads, beside the head's signoff run). Its repair stage
removed the same two grid via arrays as in r28b, and its final DEF and report were the
same as r28b's, line for line but for source paths. The top's ``signoff`` run
had not yet run on this build when the session that built it ended.

The second ``make signoff SIGNOFF_FLAGS=--release`` ran in the same clone and
build folder from 07:14 to 09:26 (two hours twelve minutes). The content
stamps left every built stage in place, so it ran the three ``signoff`` runs
with the release bars, the hand-off views and the own scripts
(``runs/excerpts/r30_make_signoff.txt``, second part)::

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

The partitions passed again with the release bars (29 checks each), and the
top, on them, passed its ``signoff`` run with the release bars
(``runs/excerpts/r30_top_release_signoff.txt``)::

    SIGNOFF PASS slough_nrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +49.5 ps at SS, hold +6.35 ps at FF, IR drop 0.82% and 235.3 mW
for the whole design at the workload (estimates, on the typical-only SRAM
model), as in r28b. Among the levels' figures, only the head's mutant score
differs from its r27 run: 100% of 30 and 95% of 20 in control logic, against
93.3% and 90% in r27's run without the release bars. The sample is the same;
three mutants that survived there (numbers 2, 21 and 91) are caught here, by
the bench's ``edges``, ``commit`` and ``framing`` runs. What in the release
bars makes the difference was not looked into.

The two own scripts that failed are the two open targets:

- ``make final-check`` fails only ``pin_sides`` at the top (``clk`` is
  46.624 um from the middle of the south edge, against 43.2 um);
- ``make flat-timing`` (``runs/excerpts/r30_flat_timing.txt``) meets setup and
  hold at every corner and mode, and fails at SS in the functional mode on the
  clk skew (142.9 ps) and the head's window (66.5 ps), the same figures as r28.

The hand-off, the four-state run, scan shift through all 24 chains, the
latency bench on the netlists (6, 3 and 0 cycles) and the bump check passed.
``make pictures`` and ``make overview`` in the clone made the routed pictures
of every level and the README's overview again. The routed top's picture
differs from the committed one, which was made on r28 before its repair
stage, and replaces it; the lane's and the head's routed pictures and the
overview came out the same, byte for byte. The placement pictures were not
made again.

Release 1.0 is the tag ``v1.0`` on 25e3070. The run began on an empty folder,
but it did not go through in one ``make``: the head and the top were built by
``make head`` and ``make top`` after the kill, and the signoff runs by the
second ``make signoff``. The design is not signed off: the clock skew, the
head's window and the ``clk`` pin's place stay in ``signoff/pending``.

r31 study: ``clk`` on the channel's westmost track
--------------------------------------------------

The floorplan check finds ``clk`` 46.6 um east of the middle of the south
edge in r28, against 10% of the edge (43.2 um). The pin zone is the channel
between the lane columns, which lies east of the die's middle because the head
column stands on the west side. The study (branch ``clkpin``, da0bb80) puts
``clk`` on the channel's westmost M7 track at the south edge and the other
south pins east of it::

    clk on M7 at 258.016 um, 42.016 um from the middle of the south edge
    50 pins on M7, one every 2 tracks from 259.552 um

The top was built from its floorplan on copies of the r28 lane and the r27
head (8 threads, 73 minutes). ``make final-check`` then passed every item of
the top, ``pin_sides`` among them::

    PASS pin_sides: 3 sides, 51 south, 116 north, 200 west, clk 42.016 um from the middle (at most 10% of the edge)

The top's final report read setup +77.0 ps and hold +17.9 ps at SS, and its
repair stage removed the same two grid via arrays as in r28b. The clock came
out worse. At the tree stage the partition pins moved by 0.9 ps, and the
divider's gate 4 ps later (502.2 ps against 498.2 ps). Routed, the ECO's clock
pass found lane 2's pin 16.6 ps ahead of the head's, over its 15 ps
threshold, and its one delay buffer overshot::

    [INFO FLW-0052] clock pass, routed: u_lane2/clk registers at 419.6 ps (pin at 196.0 ps)
    [INFO FLW-0053] u_lane2/clk: 1 delay buffers for 22.2 ps behind the latest partition
    [INFO FLW-0052] clock pass, routed again: u_lane2/clk registers at 446.2 ps (pin at 222.6 ps)

``make flat-timing`` (``runs/excerpts/r31_study_flat_timing.txt``) failed at
every corner::

    corner mode       setup   setup_tns  count      hold    hold_tns  count  insertion     skew  verdict
    SS     func        17.3         0.0      0      -8.8       -11.0      3      521.9    162.4  FAIL
    TT     func       232.2         0.0      0      -1.3        -1.7      2      406.7    116.9  FAIL
    FF     func       298.5         0.0      0      -2.4        -7.1      6      343.0     94.7  FAIL

against r28's hold of +4.4, +6.1 and +3.2 ps and skew of 142.9 ps. The latest
sinks are the divider's three registers (521.9 ps, against 500.1 ps in r28),
``clk_ctl`` skew rose from 89.4 to 106.6 ps, and the head's weight outputs to
the station missed hold by 2.1 ps at SS. The top's ``signoff`` run was stopped
after 31 minutes (sdc, macros and routing had passed), and the study is not
adopted.

The flat timing script gave only the worst hold slack, not its path, and the
worst hold path was not a boundary path. The study's databases, timed again
at SS in the functional mode with a report of the worst paths that the script
now prints (``Worst paths``), name it::

    Worst paths, hold
          slack  startpoint                                           endpoint                                             where (clock)
           -8.8  scan_in[3]                                           u_clock_div/phase$_DFF_P_/SI                         top (clk)
           -2.1  u_head/u_weights/wt_data_q[197]$_DFF_P_/QN           u_station/data_q[197]$_DFF_P_/D                      u_head > top (clk)

The scan input into the clock divider's phase register misses because that
register is the latest sink of the design (521.9 ps late), so the miss comes
from the same cause as the skew.

What it shows: the pin's place can meet the check, but a new pin place
re-seeds the top's tree, and the tree and the ECO's clock pass are not robust
to it. The pass's pad is one coarse delay buffer that overshot here by 10 ps
(and by 9 ps in r26), and the divider's registers have no balancing of their
own. Both need fixing before the pin can move without losing the flat hold.
