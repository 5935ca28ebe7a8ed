r36: the scan shift's cone, the clock pin held to the middle, main from empty
============================================================================

Cause
-----

Two faults in the sign-off flow:

- The top's scan shift simulated all 24 chains through the five partitions on
  the whole final netlists in one Icarus run. It took 54 minutes in r33 and in
  r35 against a limit of 3600 s, and it timed out in a clean-checkout ``make
  signoff`` of aacb3c4 on a machine of the same kind::

      STRUCTURE slough_nrx 1349 scan flops on 4 chains, 20 chains through 5 partitions
      simulation slough_nrx: 3600 s wall
      SCAN FAIL slough_nrx simulation timed out after 3600 s

  With SE at 1 every scan flop loads SI, so the logic that only feeds D pins
  cannot change what the chains shift, yet it made up most of each
  simulation's events.
- The floorplan check accepted the ``clk`` pin anywhere within 10% of the
  south edge's length from its middle. That allowance is the project's own;
  the specification puts the pin at the middle. Main's pin, 42.0 um east,
  passed it.

Change
------

- ``scripts/scan_shift/scan_cone.py`` cuts the level's netlist and its
  partitions' netlists down to the scan flops and the fan-in cone of their
  CLK, SI and SE pins and of the ``scan_out`` ports. The cone is walked back
  through every other cell with all of its inputs (clock gates with their
  enable, SRAMs and non-scan flops included) and across the partition
  boundaries both ways until nothing more is reached. Each kept scan flop's D
  pin is left open. The cut is exact as long as no scan flop sees a clock edge
  with SE other than 1, and the scan flop models of the shift
  (``make_cells.py --scan-enable-check``) now fail the run at such an edge.
  ``SCAN_CONE=0`` simulates the whole netlists for comparison.
- A second planted fault ties one scan flop's SE low (``run_scan.sh LEVEL
  enable``), beside the moved chain link (``fault``); ``make scan-shift-fault``
  runs both at every level.
- A toy level and partition (``tests/cases/scan_cone``, ``make
  scan-cone-case``, in CI) fix which instances the cut keeps: a gate on a D
  pin goes, a partition output that the parent uses as a clock is kept with
  the parent's driver of the partition input behind it, and so is a scan
  enable that a partition passes through by an assign. Toy netlists built to
  break the cut showed that last case cut wrongly when the partition's output
  port was declared after its input (c140637 fixes it; the case fails on
  15be53a).
- The limits are 400 s for a partition and 1800 s for the top, about five
  times the longest partition's and the top's times in r36's ``make signoff``
  (81 s and 349 s, below). The first cut of this change had 300 s for a
  partition, set from the placed databases' times.
- ``scripts/check_floorplan.tcl`` requires the ``clk`` pin on the track of its
  layer nearest to the middle of the south edge.
- The clock divider's comment now says when the reset entry skips a
  ``clk_ctl`` edge: only when clk edge 1 of the reset is a ``clk_ctl`` edge,
  and then at clk edge 5. No logic changed.

Scan shift before and after
---------------------------

Wall time of the simulation alone, from ``run_scan.sh``'s own line. The
partitions' databases were run both ways by ``run_scan.sh`` in a second
checkout, beside r36's partition and top builds, so the machine was loaded
but not equally for every pair; the top's cut run is r36's own, beside its
signoff run, flat timing and the latency bench.

.. list-table::
   :header-rows: 1

   * - netlist
     - whole (s)
     - cut (s)
     - instances kept
   * - nrx_lane, placed (chains stitched)
     - 324
     - 53
     - 7,662 of 60,976
   * - nrx_head, placed (chains stitched)
     - 440
     - 64
     - 7,967 of 82,766
   * - nrx_lane, final
     - 213
     - 62
     - 11,152 of 361,762 (fill included)
   * - nrx_head, final
     - 240
     - 57
     - 13,746 of 473,538 (fill included)
   * - slough_nrx, final, 24 chains
     - 1,484, by hand on r36's databases from 17:27, mostly after r36 ended (the whole step took 54 minutes in r33 and r35)
     - 349
     - 1,899 of 1,045,205 at the top

Every run printed the same verdict both ways, for example::

    SCAN PASS nrx_head chains 4 lengths 1967 1968 1967 1968
    SCAN PASS slough_nrx chains 24 lengths 337 337 337 338 1967 1968 1967 1968 1785 1785 ...

The planted faults were caught with the cut on both partitions' placed
databases::

    SCAN FAIL nrx_lane wrong samples 0 894 0 0 on chains 0 to 3
    FAULT CAUGHT nrx_lane fault
    SCAN FAIL scan enable 0 at a clock edge of nrx_scan_tb.dut.u_pointwise/g_mac[11].acc_carry[27]$_DFF_P_
    FAULT CAUGHT nrx_lane enable

and on r36's final netlists of every level (``run_scan.sh LEVEL fault`` and
``enable``, by hand beside r36's signoff run), for example at the top::

    SCAN FAIL slough_nrx wrong samples 0 174 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 on chains 0 to 23
    FAULT CAUGHT slough_nrx fault
    SCAN FAIL scan enable 0 at a clock edge of nrx_scan_tb.dut.u_station/data_q[95]$_DFF_P_
    FAULT CAUGHT slough_nrx enable

The run
-------

The machine was new and its build folders empty. In one clean clone of main,
``make lane head`` built both partitions at a50cf23 (12:54 to 15:36), and
``make signoff SIGNOFF_FLAGS=--release`` then ran at c140637 in the same
folder (15:36 to 17:37). No stage input of the partitions differs between the
two commits, so the second make kept every partition stage and went on with
the partitions' signoff runs and the top from synthesis. The run took 8
threads a flow run, ``signoff -j 4`` for the partitions and ``-j 12`` for the
top; the r36b study below, two CI checks and the comparison runs above ran
beside it at lower priority.

- 15:27 and 15:32: the lane's and the head's final databases (2 hours 33
  and 2 hours 38 minutes from empty; 2 hours 56 and 2 hours 42 in r33). The lane's hold
  pass failed on the same three pins without an access point as r35 and ended
  as r35's did::

      [INFO FLW-0041] hold pass (func mode), routed again: setup 13.8 ps (TNS 0.0), hold 9.0 ps (TNS 0.0)

- 16:20 and 16:35: the head's and the lane's ``signoff run --release``, both
  ``SIGNOFF PASS`` with 29 checks.
- 15:36 to 16:47: the top, from synthesis to its final database (92 minutes
  in r35).
- 16:47 to 16:55: the hand-off (``HANDOFF PASS``), final-check and the bump
  check (passes). Final-check fails on the ``clk`` pin alone::

      FAIL pin_sides: pins off their side: 1 (clk is 42.016 um from the middle of the south edge, its nearest M7 track 0.032 um)

- From 16:55, side by side: the four-state run (``FOUR-STATE PASS``, 16:56),
  scan shift through every chain of every level (``SCAN PASS``, 17:05, 10
  minutes for all three levels), the latency bench on the final netlists
  (``LATENCY PASS``, 17:10) and flat timing (17:20; fails, below).
- 17:36: the top's ``signoff run --release``, ``SIGNOFF PASS`` with 30
  checks (49 minutes, 68 in r35), with the verdict lines and figures of r35:
  setup +44.1 ps at SS, hold +4.11 ps at FF, 235.5 mW (estimate, on the
  typical-only SRAM model). The partitions' runs also match r35's line for
  line but for their times. The make ended at 17:37, 4 hours 43 minutes
  after the first make began and 50 minutes after the top's final database
  (69 in r35).

The make's own summary is in ``runs/excerpts/r36_make_signoff.txt``, the
``signoff`` runs' verdict lines in ``r36_lane_release_signoff.txt``,
``r36_head_release_signoff.txt`` and ``r36_top_release_signoff.txt``, the
scan shift in ``r36_scan_shift.txt``, the floorplan check's pin line in
``r36_final_check_clock_pin.txt`` and flat timing in ``r36_flat_timing.txt``
(all in ``runs/excerpts``). ``make pictures`` and ``make overview`` on r36
wrote every picture in ``runs/pictures`` byte for byte as before.

Flat timing is the same as r35's, figure for figure::

    Flat timing of slough_nrx, one session per corner and mode (ps)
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

The final reports read as r35's: setup +5.3 ps (lane), +15.3 ps (head) and
+44.1 ps (top) at SS.

Study r36b: the pin at the middle
---------------------------------

r36's top floorplan was copied with ``clk`` moved by ``place_pin -layer M7``
to the track 0.032 um west of the middle of the south edge, and the top's own
stages ran from scan insertion through the tree and global routing in a build
folder of their own (``NRX_BUILD``), on r36's partition views. The pin stands
over lane 3 (93.3 to 257.5 um), where the top's global router has no capacity for
it. The tree stage put the partition pins 14 ps later than r36's
(271.5 to 278.4 ps against 257.7 to 264.7 ps). Global routing then found no
way north from the pin: it ran ``clk`` along lane 3's south edge into the
channel and, after its 50 extra iterations, left 99 gcell edges in overflow,
all of them on ``clk``, between 215.5 and 257.1 um and within 15.4 um of the
edge (``runs/excerpts/r36b_global_route.txt``)::

    M4              896125        196862           21.97%             1 /  0 / 72
    M5              860554         81398            9.46%             0 /  1 / 14
    M6              552333         57821           10.47%             1 /  0 /  1
    M7              481886           708            0.15%             0 /  1 / 12
    Total          4888001        723380           14.80%             2 /  2 / 99

r36's own global routing of the same top, with the pin in the channel, has
none. The study was stopped after global routing. The floorplan check passes
the moved pin::

    PASS pin_sides: 3 sides, 51 south, 116 north, 200 west, clk 0.032 um from the middle (its nearest M7 track 0.032 um)

Reading
-------

The top's scan shift now takes 349 s beside the rest of ``make signoff``,
under a fifth of its 1800 s limit, and the three levels' shifts together took
10 minutes (54 minutes in r35). The head's 81 s is a fifth of the 400 s now
set for a partition (r36 ran with 300 s). The whole and the cut runs
gave the same verdicts, and both planted faults are caught.

Main keeps its ``clk`` pin on the channel's westmost M7 track, 42.0 um east
of the middle. The middle lies over lane 3, and r36b shows that the router
cannot leave the pin there but along the lane's edge into the same channel.
Final-check now fails on that offset, which ``signoff/pending`` lists
(``clock_pin``), and the README's table marks it as a miss.

Not checked: r36b was not detail-routed, timed or signed off.
