r16: every clock gate drives its registers, hold repair without the scan enable, and repair rounds on global routes
=================================================================================================================

r16 rebuilds both partitions from their r14 and r15 placements (the RTL, the
synthesis and every stage up to detailed placement are unchanged, so their
databases and stamps were kept) with the tree, global-route and ECO stages of
commit 6136d45, on 8 threads each. r16a and r16b were tries of the same day on
the lane and the head, and r16c is the run that the figures below come from.

Where r15 lost its setup
------------------------

The r15 lane's worst path at the flow's final report (SS) ran from the weight
registers into the depthwise partial sums::

    320.5  clock network delay (propagated)    wt_data_q[132], launch
    251.7  clock network delay (propagated)    g_engine[0].partial_q[12], capture
    -18.2  slack (VIOLATED)

The weight registers hung directly on copies of the weight gate, an ICGx3 in
LVT, whose 85 ps of delay and 40 ps of clock slew put them 13 ps after the
registers' mean, routed. The other gates had a root buffer and two BUFx24 below
each copy, built by the tree builder (1,715 BUFx24 in the lane, about 800 um2
or 4.6 points of utilization), which made the gates' clock inputs switch up to
125 ps ahead of their registers and left the port paths into the gate enables
short of time.

The global-route stage had repaired setup to +15.0 ps, and its own report then
read -24.6 ps: hold repair, legalization (cells moved up to 19 um) and the
incremental route of the repaired nets took it back.

Changes
-------

- Every gate copy (at most 24 registers within 30 um) is an ICGx5 in SLVT and
  drives its registers directly. The tree is built on the clock net alone, so
  the tree builder takes each gate's clock input as a sink. A first try (r16b)
  removed the builder's buffers below the gates with odb after the tree, and
  repair then crashed in both partitions (``ORD-2018``, signal 11) on a pin
  that the timer still held.
- The late-branch moves run once and the early-leaf pads twice. A second round
  of moves after the pads made the latest registers later (head, 277.9 to
  294.1 ps), since a moved input loads the net that it joins.
- Hold is repaired in the functional mode and again with the scan enable held
  high. The scan enable is no longer left free, which had timed it into every
  SE pin, a check that sign-off never makes. The hold endpoints were still
  mostly scan inputs, whose hold check does not depend on the scan enable.
- The global-route stage repairs again on the new routes, up to three rounds,
  until setup holds 5 ps.

Results after the tree
----------------------

From ``6_1_cts.log`` (estimated wires, SS)::

    nrx_lane
    [INFO FLW-0030] 723 clock gates drive their registers directly, 0 gated nets get a tree
    [INFO FLW-0022] 753 leaf nets, 7140 registers from 246.9 to 283.4 ps, mean 266.6 ps
    [INFO FLW-0027] 7140 registers from 255.9 to 284.6 ps, mean 267.7 ps, after 119 delay buffers
    nrx_head
    [INFO FLW-0030] 463 clock gates drive their registers directly, 0 gated nets get a tree
    [INFO FLW-0022] 652 leaf nets, 7870 registers from 237.7 to 285.3 ps, mean 263.8 ps
    [INFO FLW-0027] 7870 registers from 252.5 to 280.1 ps, mean 266.8 ps, after 296 delay buffers

.. list-table:: After the tree and at global route, SS (flow reports)
   :header-rows: 1

   * - figure
     - r14a / r15 lane
     - r16c lane
     - r14b head
     - r16c head
   * - registers after the pin (ps)
     - 306.3 to 331.7 (r14a)
     - 255.9 to 284.6
     - 278.1 to 310.0
     - 252.5 to 280.1
   * - hold endpoints, buffers after the tree
     - 2,714 and 3,884 (r15)
     - 1,424 and 2,758
     - 5,486 buffers
     - 2,643 and 4,870
   * - utilization after the tree
     - 57.2% (r15)
     - 52.1%
     - not kept
     - 53.4%
   * - setup after the tree
     - +5.2 ps (r15)
     - +11.6 ps
     - +10.2 ps
     - +10.1 ps
   * - setup at global route
     - -24.6 ps (r15)
     - +11.8 ps (first round)
     - +14.5 ps
     - +14.3 ps (first round)
   * - utilization at global route
     - 58.4% (r15)
     - 53.1%
     - 56.8% (final)
     - 54.2%

r16a, on the lane alone, changed only the gates fed from a port (ICGx5 in SLVT)
and hold repair. It reached 304.3 to 331.8 ps after the tree, with 2,717 hold
endpoints and 3,836 hold buffers, and 57.2% utilization, the same as r15 within
a few buffers. So the scan enable had not been the cause of the hold buffers:
the scan inputs' hold check does not depend on it. r16a was stopped at global
route in favour of r16c.

The second hold repair of r16a and r16c, with the scan enable held high, found
nothing to repair after the tree and at global route (``RSZ-0033 No hold
violations found`` in all four runs). OpenSTA passes no edge through a clock
gate whose test enable is held high, so that pass timed no register behind a
gate. The flow now repairs hold in the functional mode only; the runs' databases
are the same as they would be without that pass.

Routing and the ECO stage
-------------------------

Both partitions routed with no violation. The ECO stage of 6136d45 still routed
every signal net again from its guides in each pass that changed anything::

    nrx_lane
    [INFO FLW-0041] setup pass (func mode), routed: setup 0.9 ps (TNS 0.0), hold 22.5 ps (TNS 0.0)
    [INFO FLW-0042] setup pass (func mode): 3362 cells not locked around the placer, 2 nets touched
    [INFO FLW-0041] setup pass (func mode), routed again: setup 5.5 ps (TNS 0.0), hold 22.5 ps (TNS 0.0)
    [INFO FLW-0041] hold pass (func mode), routed: setup 5.5 ps (TNS 0.0), hold -2.3 ps (TNS -2.3)
    [INFO FLW-0042] hold pass (func mode): 3565 cells not locked around the placer, 408 nets touched
    [INFO FLW-0041] hold pass (func mode), routed again: setup -2.3 ps (TNS -3.3), hold 8.1 ps (TNS 0.0)
    [INFO FLW-0042] shift pass (shift mode): 3361 cells not locked around the placer, 0 nets touched

These passes read the slow and fast corners together. The final report with
the slow corner alone, as sign-off reads it, gives +4.7 ps of setup on the
weight gate's enable (``runs/excerpts/r16c_lane_timing_SS.txt``), and +8.1 ps
of hold at FF. The weight registers now launch 242 ps after the pin, where r15
launched them at 320 ps.

The head's ECO was killed by the kernel for memory in its hold pass (15.7 GB,
with four other runs on the machine). It was run again as r17 on r16c's routed
head with the ECO of 1238e5c.

The ECO of 7992b70 and later routes only the touched nets. On a copy of the
routed lane with 40 buffers added, and no extraction in the session, it routed
clean in 29 minutes on 3 threads: the first attempt stopped on a pin that a new
cell had taken (``DRT-1231``, an SE pin on a scan enable net), and with that
net's wires removed the first iteration left 75 violations and the fourth none.
In the real passes (r17 head, the top study) the router stopped on kept wires
that it read as broken, and each pass fell back to routing every net::

    [WARNING FLW-0047] ECO pass setup failed with the touched nets routed alone: it runs again with every net routed

The ECO extracts the routed block in the same session before repair, and the
earlier record of the stage found the router's patches gone after extraction.
That is the likely difference, and it has not been tried yet.

Sign-off of the lane
--------------------

``signoff run signoff/nrx_lane.toml`` on r16c (from a worktree of 1238e5c, so the
lock check had no lock to read)::

    PASS  lvs          7 of 7 items passed
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row nrx_lane:slack: remove the row
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M5: 1 in .../routing/violations.txt: VSS and wt_data[132] at 102.822 0.219 um
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    figures: ... setup_slack_ns=0.004677 hold_slack_ns=0.008069 ...
    SIGNOFF FAIL nrx_lane (not signed off): 23 passed; failed: routing, slack, clocks, electrical, record

Slack, clocks and electrical failed only because their pending rows no longer
failed; the rows are removed. The one routing marker is the router's own, at the
pin of ``wt_data[132]`` on the south edge beside a VSS shape; the KLayout deck
passes there. The route stage had left no marker, and the ECO's two full
reroutes left this one after 20 iterations each.

A route repair stage after the ECO (``flow/route_fix.tcl``) removes the wires of
the nets in the last marker report and routes them again in a session without
extraction. On r16c's ECO database it first stopped on an untouched SE pin
(``DRT-1231``, ``u_residual/g_slot[1].g_byte[8].value[7]``), routed that net as
well, and ended after 20 iterations with seven markers, all between VSS and the
same pin (end-of-line keep-outs on M4 and the M5 spacing). The stage now keeps
the ECO's database when it would leave more markers than it found. The cause is
the pin's place beside the supply shape, which a floorplan change can remove;
that has not been tried.

The top on the r14 views (r16t)
-------------------------------

A study of the top's flow on the r14 partitions' views: its tree stage of
cda0ef8 and the global-route rounds, then the ECO stage of 1238e5c on its
routed database. The walk that moves registers off branch nets now walks the
divided clock's tree as well, and moved one register there (the register file
flop that had 88.7 ps of clock slew at TT in r14)::

    [INFO FLW-0028] 3 registers moved from branch nets to leaf nets
    [INFO FLW-0028] 1 registers moved from branch nets to leaf nets

The warning that five registers hung on the partition trunk counted the
partitions' own clock pins, which the trunk drives by design, and is gone.
``signoff run --only slack,clocks`` on the study's first final database passed
the clocks check, and missed shift-mode hold on the same register-file
endpoints as r14::

    fail hold/shift/SS: -0.030089 ns (at least 0), s_axil_arvalid to u_regs/read_ready_q$_SDFF_PN0_/D; 4 of 4550 endpoints miss
    fail hold/shift/FF: -0.036755 ns (at least 0), s_axil_rready to u_regs/rvalid_q$_SDFFE_PN0P_/D; 8 of 4550 endpoints miss

Its ECO had read +13.4 ps in the shift pass. A session on the same database
with the shift constraints found the path unconstrained: OpenSTA passes no edge
through a clock gate whose test enable is held high, so every register behind
the divider's gate was untimed. With the gates' test enables set to 0 after the
constraints, the same session read -40.4 ps on that path. The ECO's shift pass
does this from 7992b70, and on the study it read::

    [INFO FLW-0041] shift pass (shift mode), routed: setup 3448.2 ps (TNS 0.0), hold -36.4 ps (TNS -151.8)
    [INFO FLW-0041] shift pass (shift mode), repaired (estimated wires on changed nets): setup 3442.0 ps (TNS 0.0), hold 10.3 ps (TNS 0.0)

With the rows removed, ``signoff run signoff/nrx_lane.toml --record`` from the
main checkout gave (``runs/excerpts/r16c_lane_signoff.txt``)::

    OPEN  routing      5 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN nrx_lane (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top study's final database (ECO of 1238e5c, every pass falling back to a
full route) read +56.3 ps of setup at SS and +10.1 ps of hold at FF in the
flow's report. ``signoff run --only slack,clocks,routing,electrical,drc,lvs,ir``
passed slack, clocks, routing, electrical, IR (0.44% on VDD, 0.43% on VSS) and
LVS (``runs/excerpts/r16t_top_signoff_partial.txt``), where the last three had
not been run on any top since r11 (IR 2.60%, two shorts at the north pins).
Their pending rows are removed. The study's DRC was stopped after about 70
minutes, unfinished, to give the machine to the head's sign-off.

.. list-table:: r16 against r14 and r15 (SS unless named)
   :header-rows: 1

   * - figure
     - before
     - r16
   * - lane setup, final
     - -18.2 ps (r15), -31.3 ps (r14a)
     - +4.7 ps (``signoff``)
   * - lane hold at FF, final
     - +5.4 ps (r15)
     - +8.1 ps (``signoff``)
   * - lane utilization, final
     - 58.4% (r15)
     - 53.1% (``make final-check``)
   * - lane ``signoff``
     - not run since r11
     - OPEN, one router marker
   * - top shift-mode hold at FF
     - -35.7 ps (r14)
     - passes (study on the r14 views)
   * - top clock pin slew at TT
     - 88.7 ps (r14)
     - passes (study)
   * - top static IR drop
     - 2.60% (r11)
     - 0.44% (study)

The head's ECO was finished from its setup pass's database with the hold and
shift passes of 6136d45 and the rest of that flow by make. Both passes routed
every net again and ended with no marker::

    [INFO FLW-0041] hold pass (func mode), routed: setup 14.4 ps (TNS 0.0), hold -3.0 ps (TNS -6.0)
    [INFO FLW-0042] hold pass (func mode): 4675 cells not locked around the placer, 635 nets touched
    [INFO FLW-0041] shift pass (shift mode), routed: setup 3639.8 ps (TNS 0.0), hold 3.4 ps (TNS 0.0)
    [INFO FLW-0042] shift pass (shift mode): 4390 cells not locked around the placer, 68 nets touched
    [INFO FLW-0041] shift pass (shift mode), routed again: setup 3643.3 ps (TNS 0.0), hold 3.0 ps (TNS 0.0)

Its final report reads +19.0 ps of setup at SS and +3.0 ps of hold at FF, and
``make final-check`` passes every target (utilization 54.3% against 54%).

``signoff run signoff/nrx_head.toml --record`` from the main checkout
(``runs/excerpts/r16c_head_signoff.txt``)::

    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row nrx_head:slack: remove the row
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL nrx_head (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed; the one failed item is the pending row for r14's hold
miss, which the head no longer fails. The row is removed.

Run again without the row (``runs/excerpts/r16c_head_signoff.txt``)::

    SIGNOFF PASS nrx_head

Not done in r16: a top on the r16 partitions, flat timing, and the lane's pin
beside the supply shape.
