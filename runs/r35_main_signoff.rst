r35: ``make signoff`` on main, with the own scripts side by side
================================================================

Main after the release (r34's clock pin, divider and late leaves, 9ef2dba)
had been run only in parts: its top (r34) was built on copies of the
release's partitions with their stamps held out of the make. r35 runs the
command of the sign-off on a fresh clone of main at 40ada01::

    make signoff SIGNOFF_FLAGS=--release

40ada01 adds two changes that bear on the run's length only:

- ``make signoff`` runs the hand-off, final-check and the bump check one after
  another as before, and then scan shift, the four-state run, flat timing and
  the latency bench side by side (each in its own work folder), beside the
  top's ``signoff`` run, which now takes 12 cores. In r33 the own scripts ran
  one after another and ended the run 115 minutes after the top's build.
- The ECO stage's detailed route reads the pin without an access point
  (DRT-1231) from the log of the attempt that failed. It read the last 300
  lines of the log, so in r33's lane hold pass two of its six attempts found
  the pin of the attempt before, whose net had already lost its wires, and
  failed again on the same pin. A net with no wires left now sends the pass
  to route every net.

The build folder was not empty: it began as a copy of r33's build folder
(commit 25e3070). The stages are stamped by content (the stamp of a stage
holds the hash of each file and setting that it reads and of the stamp before
it), so the make kept every stage whose inputs were the same as in r33 and
built the rest again. It kept both partitions' synthesis, floorplan, scan,
power grid, placement, tree, global route and detailed route, and built again
both partitions' ECO stage and everything after it (its inputs
``flow/eco.tcl`` and ``flow/eco_clock.tcl`` have changed since 25e3070), and
the top from synthesis on. The run took 8 threads a flow run, ``signoff -j 4``
for the partitions and ``-j 12`` for the top; the CI check of 40ada01 (passed)
ran beside it for its first 43 minutes at the lowest CPU priority.

Timeline
--------

- 18:16: the make starts with both partitions' ECO stages.
- 19:29 and 19:50: the head's and the lane's final databases. Each final DEF
  is the same as r33's, byte for byte. The lane's hold pass took 54 minutes
  (62 in r33): it failed on the same three pins without an access point as
  in r33, but routed each pin's net again once, in three failed attempts
  instead of five, and its fourth attempt ended as r33's sixth did::

      [WARNING FLW-0045] u_depthwise/g_ring\[0\].ring\[107\]$_DFF_P_/SI has no access point: u_depthwise/_0602_ is routed again
      [WARNING FLW-0045] u_depthwise/g_ring\[1\].ring\[101\]$_DFF_P_/D has no access point: u_depthwise/g_ring\[1\].ring\[109\] is routed again
      [WARNING FLW-0045] u_depthwise/g_ring\[2\].ring\[108\]$_DFF_P_/D has no access point: u_depthwise/g_ring\[2\].ring\[116\] is routed again
      [INFO FLW-0041] hold pass (func mode), routed again: setup 13.8 ps (TNS 0.0), hold 9.0 ps (TNS 0.0)

- 20:32 and 21:05: the head's and the lane's ``signoff run --release``, both
  ``SIGNOFF PASS`` with 29 checks, with the same figures and surviving mutants
  as r33.
- 19:53 to 21:25: the top, from synthesis to its final database. Its final DEF
  is the same as r34's, byte for byte.
- 21:26 to 21:36: the hand-off (``HANDOFF PASS``), final-check (every item
  passes at every level, the ``clk`` pin 42.0 um from the middle) and the bump
  check.
- From 21:36, side by side: the four-state run (``FOUR-STATE PASS``, 21:37),
  the latency bench on the final netlists (``LATENCY PASS``, 21:54), flat
  timing (22:10; fails, below) and scan shift through every chain of every
  level on the final netlists (``SCAN PASS``, 24 chains at the top, 22:30).
- 22:34: the top's ``signoff run --release``, ``SIGNOFF PASS`` with 30
  checks (68 minutes, 91 in r33), with the figures of r34: setup +44.1 ps at
  SS, hold +4.11 ps at FF, 235.5 mW (estimate, on the typical-only SRAM
  model), and the same two surviving mutants as r33.

Flat timing is the same as r34's, figure for figure::

    corner mode       setup   setup_tns  count      hold    hold_tns  count  insertion     skew  verdict
    SS     func        17.3         0.0      0       2.5         0.0      0      494.0    132.6  FAIL
    SS     shift     1982.2         0.0      0       2.5         0.0      0      509.4    148.0  PASS
    TT     func       152.9         0.0      0       9.1         0.0      0      383.4     91.8  PASS
    TT     shift     2358.7         0.0      0       9.1         0.0      0      391.4     99.8  PASS
    FF     func       225.5         0.0      0       4.1         0.0      0      322.1     78.5  PASS
    FF     shift     2561.5         0.0      0       4.1         0.0      0      326.1     82.5  PASS

    Reasons
      SS func: inside u_head 66.5 ps wide (mean 211.6 ps), at most 60
      SS func: clk skew 132.6 ps, at most 100

The make's own summary is in ``runs/excerpts/r35_make_signoff.txt``, the
three ``signoff`` runs' verdict lines in ``r35_lane_release_signoff.txt``,
``r35_head_release_signoff.txt`` and ``r35_top_release_signoff.txt``, and the
flat timing summary in ``r35_flat_timing.txt`` (all in ``runs/excerpts``).

Reading
-------

Every level passes ``signoff run --release`` in one ``make signoff`` of main,
and of the own scripts only flat timing fails, on the two targets that stand
in ``signoff/pending`` (the ``clk`` skew, 132.6 ps against 100, and the head's
window, 66.5 ps against 60). Final-check passes at every level, with the
``clk`` pin in its place. The final DEF of every level is the one that r33
(partitions) and r34 (top) made; the two changes of 40ada01 changed no
result.

The top's ``signoff`` run and the own scripts ended 69 minutes after the
top's final database (115 in r33). With the lane's hold pass 8 minutes
shorter, an empty build folder would take about 5 hours 15 minutes on this
machine (r33's 6 hours 7 minutes less the two savings); that is an estimate,
since r35 itself began with the partitions routed.

``make pictures`` and ``make overview`` on r35 changed two pictures: the
routed top (``runs/pictures/slough_nrx_route.png``, the same file as r34's
``runs/pictures/r34_slough_nrx_route.png``) and the overview
(``runs/pictures/overview.png``); the partitions' pictures are the same as
before.
