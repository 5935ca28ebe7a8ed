r34: late leaves hung nearer, on the r31 pin place (third attempt at the clock pin)
==================================================================================

Cause
-----

The ``clk`` pin's place has been tried twice. On the channel's westmost
south track (42.0 um from the middle of the south edge, within the floorplan
check's 10%), r31 lost the flat hold through the clock divider, and r32a,
which also moved the divider beside the clock's entry, held the flat hold but
missed setup into the register file by 36.5 ps (r32 record). r32a's miss had
one cause, read on its databases: one ``clk_ctl`` leaf of nine AXI4-Lite
handshake registers at the north end of the channel between the lane columns
hung from a branch buffer about 150 um away, behind a repair buffer. Its
registers were already late at the tree stage, in the tree stage's own
latency report::

    581.5 source latency u_regs/write_ready_q$_SDFF_PN0_/CLK ^

against a mean of 515.4 ps for the gate's 257 registers, and 584 ps after
routing, where the ECO's clock pass padded the other eleven leaves toward it
and moved the divided clock's mean that the AXI4-Lite port budgets count from.

Change
------

Two changes on top of r32a (branch ``clkpin``, a84f4a3):

- At the top's tree stage (``flow/slough_nrx/cts.tcl``, ``LATE LEAVES``),
  each leaf of the tree builder (a buffer that drives registers only) whose
  registers' mean lies more than 20 ps after the mean of its clock's top
  registers is hung on the tree net that lands that mean nearest the
  clock's, with the same search as for far registers (the four nearest nets
  in each 20 ps band ahead); it stays where it was unless a net is nearer.
- In the ECO's clock pass (``flow/eco_clock.tcl``), the late end that the
  ``clk_ctl`` leaves are padded toward is taken over the leaves within 25 ps
  of the median leaf; a later leaf is named in a warning (FLW-0063) and not
  followed.

The top was built again from its tree stage on the same floorplan and
placement as r32a, on copies of the r28 lane and r27 head (whose final
databases are the same as the release run r30's), with ``make top`` at 8
threads, run at the lowest priority beside the release run r33 (83 minutes).
The partitions' stamps were kept out of the make (``-o`` on their views and
GDS), and were the same after it as before.

Results
-------

The tree stage moved both late ``clk_ctl`` leaves and none of ``clk``::

    [INFO FLW-0059] 9 registers on clkbuf_leaf_2_clk_ctl, late: 577.1 ps, now 515.8 ps against a mean of 515.4 ps (8 nets tried)
    [INFO FLW-0059] 24 registers on clkbuf_leaf_3_clk_ctl, late: 535.5 ps, now 516.1 ps against a mean of 515.4 ps (8 nets tried)
    [INFO FLW-0062] 2 late leaves hung on other tree nets

Routed, the ``clk_ctl`` leaves stayed together, no leaf was an outlier (no
FLW-0063), and none needed a pad; the old rule would have padded none
either::

    [INFO FLW-0055] clk_ctl: 12 leaves, means up to 507.9 ps; 0 leaves below 477.9 ps padded

The partition pins came out as in r32a, and the pass's one delay buffer on
lane 2 overshot again (416.1 ps before, 443.4 ps after, against the head's
436.8 ps). The router left no violation at any stage, the repair stage
removed the same two grid via arrays as before, and the top's final report
read setup +44.1 ps and hold +23.6 ps at SS, hold +4.1 ps at FF.

``make final-check``'s script on the final database passed every item::

    PASS pin_sides: 3 sides, 51 south, 116 north, 200 west, clk 42.016 um from the middle (at most 10% of the edge)

Flat timing (``scripts/flat_timing/run.sh``, one corner a process, on this
worktree's netlists and SPEF; ``runs/excerpts/r34_flat_timing.txt``):

.. list-table:: flat timing at SS, functional mode (ps)
   :header-rows: 1

   * - figure
     - r30 (release)
     - r32a
     - r34
   * - setup
     - +17.5
     - -36.5
     - +17.3
   * - hold (SS / TT / FF)
     - +4.4 / +6.1 / +3.2
     - +3.9 / +9.9 / +4.1
     - +2.5 / +9.1 / +4.1
   * - ``clk`` insertion and skew
     - 500.1, 142.9
     - 494.9, 132.0
     - 494.0, 132.6
   * - the top's own registers, span
     - 121.5
     - 113.8
     - 110.9
   * - ``clk_ctl`` insertion and skew
     - 506.9, 89.4
     - 584.2, 150.2
     - 509.4, 86.4
   * - the head's window
     - 66.5
     - 66.5
     - 66.5
   * - ``pin_sides`` (final-check)
     - FAIL, 46.6 um
     - PASS, 42.0 um
     - PASS, 42.0 um

Flat timing passes at TT and FF in both modes and fails at SS in the
functional mode on the ``clk`` skew (132.6 ps) and the head's window
(66.5 ps), as r30 does, with every partition pin within its 250 ps (215.1 to
240.7 ps). The worst hold at SS is the head's weight outputs into the
station, +2.5 ps (``u_head/u_weights/wt_data_q[142]`` to
``u_station/data_q[142]``); the latest ``clk`` sink is now one of the
crossbar's lane 2 write registers (494.0 ps), no longer the divider. With the
divider now at the south side of the band, its phase register's path to the
``ctl_phase`` port at the north edge is the worst setup path at TT
(+152.9 ps, against +232.3 ps for the worst at TT in r30) and at FF; at SS it
is not among the ten worst.

r34 meets the ``clk`` pin's place with every flat setup and hold met and both
clock skews at or below r30's. Its ``signoff run --release`` on the top, run
at the lowest priority beside r33 with 4 jobs (3 hours 36 minutes), passed
every check (``runs/excerpts/r34_top_release_signoff.txt``)::

    SIGNOFF PASS slough_nrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +44.1 ps at SS, hold +4.11 ps at FF, clock pin slew 28.5 ps at TT,
IR drop 0.82% and 235.5 mW for the whole design (estimates, on the
typical-only SRAM model), and the same two surviving mutants as r30. r34 is
adopted on main as 9ef2dba, whose flow files are those of a84f4a3; 4fb29f5
then corrects a comment only. The release 1.0 databases (r30,
and r33 on the same commit) keep the old pin place; the next release run
takes this one.

The routed top's picture (``runs/pictures/r34_slough_nrx_route.png``, made by
``flow/picture.py --routed`` from the final DEF as ``make pictures`` does)
shows the south pins from the channel's west end.
