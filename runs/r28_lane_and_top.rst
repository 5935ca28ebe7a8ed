r28: the lane signed off, the top on both signed-off partitions, and a clock study (r29)
=========================================================================================

The r27 lane lost its products to a stamp fault before its sign-off ended, and
was rebuilt from synthesis in a checkout of 2c510dd. That build stopped after
detailed routing when the session ended. Its build folder survived, so a
``make lane`` in the same checkout (moved to 1733e2f, whose changes are records
only) restarted at the ECO. A second ``make lane`` and ``make head`` then ran no
stage, and ``make top`` built the top on the final lane and head (8 threads,
63 minutes from synthesis to GDS).

The lane
--------

The ECO, final database and views came out as r24 and r27, figure for figure::

    [INFO FLW-0041] setup pass (func mode), routed again: setup 13.8 ps (TNS 0.0), hold 22.5 ps (TNS 0.0)
    [INFO FLW-0041] hold pass (func mode), routed again: setup 13.8 ps (TNS 0.0), hold 9.0 ps (TNS 0.0)
    [INFO FLW-0041] shift pass (shift mode), routed again: setup 3526.6 ps (TNS 0.0), hold 9.0 ps (TNS 0.0)
    final report: setup_wns_ps 5.3 (SS), hold_wns_ps 9.0 (FF)

The hold pass again met three pins without an access point (``FLW-0045``) and
took 50 of the ECO's 70 minutes. ``signoff run signoff/nrx_lane.toml -j 4
--record`` from the main checkout passed every check
(``runs/excerpts/r28_lane_signoff.txt``)::

    SIGNOFF PASS nrx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It read setup +5.3 ps at SS and hold +8.97 ps at FF. Its mutant run passed with
two survivors in its notes (an SRAM enable stuck at 1, and the weight gate's
reset term inverted). The head's r27 run lists four. The six have better tests
since (design review, rows M3 to M8).

The top
-------

The top's flow is that of f6c935f with the ECO clock pass's 15 ps threshold
(dc76aee), run for the first time. At the tree stage, on estimated wires, the
partition pins read 256.7 to 263.8 ps and the top's registers 491.6 ps against
the partitions' 485.2 ps. Routed and extracted, the ECO's clock pass read::

    [INFO FLW-0052] clock pass, routed: u_head/clk registers at 437.0 ps (pin at 207.9 ps)
    [INFO FLW-0052] clock pass, routed: u_lane1/clk registers at 424.8 ps (pin at 201.2 ps)
    [INFO FLW-0052] clock pass, routed: u_lane3/clk registers at 429.5 ps (pin at 205.9 ps)

No partition was 15 ps behind the latest, so no pin got a buffer (r26 had put
one at lane 1 for 12.2 ps and overshot by 9 ps). The final report read setup
+49.5 ps at SS and hold +6.3 ps at FF, with no router violation after the
route or any ECO pass.

``make flat-timing`` on the final netlists and SPEF of all levels
(``runs/excerpts/r28_flat_timing.txt``) met setup and hold in both modes at
every corner and failed at SS on the clock budget::

    SS     func        17.5         0.0      0       4.4         0.0      0      500.1    142.9  FAIL
    TT     func       232.3         0.0      0       6.1         0.0      0      391.2    103.5  PASS
    FF     func       309.9         0.0      0       3.2         0.0      0      330.5     83.2  PASS
      FAIL inside u_head 66.5 ps wide (mean 211.7 ps), at most 60
      FAIL clk skew 142.9 ps, at most 100

The skew went from 117.3 ps (r23 study) to 142.9 ps. The top's 1,092 own
registers on clk arrive 35 ps after the partitions' registers (a mean of 438.1
against 402.8 ps), and span 121.5 ps by themselves, from the reset
synchronizer's first stage (378.4 ps early, moved by the tree stage's far
register buffer from 517.2 to 474.9 ps estimated) to the divider's phase
register (500.1 ps late). The tree stage balanced the top's registers against
the partitions on estimated wires, where the trunks to the partition pins read
about 55 ps longer than routed and the registers' own subtrees about 23 ps
longer. The clock pass evens out the pins among themselves only, so the
offset stayed. Each partition's sinks alone span 94 to 95 ps with the derates,
of which about 37 ps is the derates on the top's 200 ps to the pin.

The own checks on the r28 databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make final-check``
     - lane and head pass every item; the top passes all but ``pin_sides``
       (``clk`` 46.6 um from the middle of the south edge, against 43.2 um)
   * - ``make bumps-check``
     - passes
   * - ``make four-state-netlist``
     - passes (31 signals known for 200 cycles after a 16-cycle reset)
   * - ``scripts/scan_shift/run_scan.sh`` on the final databases
     - lane (4 chains of 1,785) and head (4 chains of 1,967 and 1,968) pass
   * - ``make flat-timing``
     - fails on skew and the head's window, as above
   * - ``make latency-netlist``
     - passes: head read 6 cycles (8 at most), halo write 3 (5 at most), no
       mismatched broadcast cycle
   * - ``scripts/scan_shift/run_scan.sh slough_nrx``
     - passes: 24 chains (337 to 338 flops in the top, 1,785 in each lane,
       1,967 and 1,968 in the head)

The ``clk`` pin has stood in the middle of the south pin row, at the south end
of the channel between the lane columns, since the top's pins moved into the
channel's ends (the router blocks M7 over the partitions). That row lies east
of the die's middle, because the head column takes the west side. The
floorplan check had not been run on a routed top since then.

r29: the clock pass aimed at the top's registers (study)
--------------------------------------------------------

In a study build (4 threads, not a deciding run for the flow), the clock pass
took as its target the later of the latest partition and the mean of the top's
own clk registers, and padded the partition pins up to it::

    [INFO FLW-0059] clock pass, routed: 1092 top registers on clk at 468.5 ps (mean)
    [INFO FLW-0053] u_head/clk: 1 delay buffers for 31.5 ps behind the latest partition or the top registers
    [INFO FLW-0053] u_lane1/clk: 2 delay buffers for 43.6 ps behind the latest partition or the top registers
    [INFO FLW-0052] clock pass, routed again: u_head/clk registers at 458.2 ps (pin at 229.1 ps)
    [INFO FLW-0052] clock pass, routed again: u_lane3/clk registers at 474.2 ps (pin at 250.6 ps)

Flat timing on the netlist and SPEF of that pass, with the r28 partitions
(``runs/excerpts/r29_study_flat_timing.txt``), read 122.1 ps of skew, setup
+17.3 ps and hold +22.0 ps at SS. The top's own registers (121.5 ps) now set
the skew, and the pins arrive at 236.0 to 271.5 ps against the plan's 250 ps.
The change trades the skew for the pin budget, so it is not in the flow. The
study was stopped after its clock pass.

.. list-table:: r28 against earlier runs (SS unless named)
   :header-rows: 1

   * - figure
     - before
     - r28
   * - lane, ``signoff``
     - r24 failed on a stale pending row; r27 products lost
     - SIGNOFF PASS, setup +5.3 ps, hold +8.97 ps (FF)
   * - flat setup, SS
     - +5.5 ps (r23 study)
     - +17.5 ps
   * - flat hold, SS / TT / FF
     - +24.3 / +15.3 / +3.9 ps (r23 study)
     - +4.4 / +6.1 / +3.2 ps
   * - flat clk skew
     - 117.3 ps (r23 study)
     - 142.9 ps (r29 study: 122.1 ps)
   * - flat clk insertion
     - 481.5 ps (r23 study)
     - 500.1 ps
   * - window inside a partition
     - lanes 71.3 ps, head 82.8 ps (r21)
     - lanes 57.4 ps, head 66.5 ps

The top's sign-off
------------------

``signoff run signoff/slough_nrx.toml -j 8 --record`` on the r28 top passed 28
checks, among them slack (setup +49.5 ps at SS, hold +6.35 ps at FF), clocks,
routing, LVS and IR drop (0.82%), and failed on DRC alone::

    FAIL  drc          3 of 4 items passed, 4588 s
            fail rule/V7.AUX.1: 7 of 'V7 must be inside M7 and M8' at (261.77, 5.50) in slough_nrx, (261.84, 5.50) in slough_nrx, (261.92, 5.50) in slough_nrx and 4 more; stock blocks have none
            note: the deck ran on 326 of the die's 1628 windows; --seed draws others

The seven cuts are one via array of the supply grid. The pin zones keep M5 to
M7 straps 5.4 um clear of the die's edge, and pdngen cut the VDD M7 strap back
to 5.47 um, 30 nm inside the VDD M8 strap (3.7 to 5.5 um). It still joined the
two with an array one cut high, whose cuts stick out of both straps. A scan
of the grid's 97,993 vias found two such arrays, one in a window that the deck
did not sample. The top's repair stage (``flow/slough_nrx/route_fix.tcl``,
0edd09e) now removes every supply via whose cut lies outside its own metal on
either layer, after the shared router repair. On the r28 route it removed the
two arrays, and the final database holds 97,991 vias with none of the kind.
The strap still joins M8 at each of its other crossings. The cause is in the
grid itself, and the next build of the top should end the keep-out where no
strap is left overlapping by less than a via (5.6 um clears the M8 strap at
5.5 um), which the repair stage would then find nothing to do for.

The top's fix, final, GDS and report stages were run again with the repair
stage (``make top`` at 0edd09e, which redid no stage of the partitions), and
``signoff run signoff/slough_nrx.toml -j 8 --record`` passed every check
(``runs/excerpts/r28b_top_signoff.txt``)::

    PASS  drc          3 of 3 items passed, 4392 s
    SIGNOFF PASS slough_nrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those of the first run (setup +49.5 ps, hold +6.35 ps, IR
0.82%). The deck again ran on 326 of the die's 1,628 windows. This run's
mutant simulations (23:58 to 00:05) started after the tests for the
partitions' survivors were merged into the checkout that the run reads, so
they read the new edges case's weights and expected LLRs with the bench that
the run had compiled before the merge. The unmutated design passes both, and
the mutants check passed, but that check's inputs were mixed.

The partitions' and the top's sign-off runs above read the bench as it was
before the tests for the six survivors. With the new bench, ``signoff run
--only design,bench`` passed at all three levels, and ``--only mutants`` at
both partitions, where the head's survivors 2, 21 and 91 are now caught and the
head's 107 and the lane's 12 and 13 are caught only by the white-box checks.
No full sign-off run has read the new bench.
