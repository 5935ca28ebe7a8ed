r14: registers balanced on their own arrival, and the ECO's setup pass at SS alone
=================================================================================

r13 was a clean rebuild of the r12 flow with the top's grid in a script of its
own; its machine was shut down during placement, and nothing of it was kept.
r14 rebuilds both partitions from a clean checkout of the flow of commit
292d367 (the RTL and everything up to placement as in r13), on 8 threads each.

Where r12 left the clock
------------------------

The r12 misses of both partitions were port paths into registers clocked 48 to
65 ps ahead of the registers' mean, which the port budgets count from. r12's
report of the spread walked only one level of clock gates. Walked through
every buffer and clock gate, r14's placed lane gave, after the tree builder::

    [INFO FLW-0022] 1374 leaf nets, 7140 registers from 305.3 to 398.4 ps, mean 321.7 ps

The late tail (132 registers from 360 to 398 ps) sat below clock gates that the
tree builder had given two buffer levels of their own, with its delay buffers
ahead of the gate on top; the early side was the registers below gates with no
buffer level. The tree builder treats the 723 gate copies as macros on a tree of
their own (``Clock net "clk" for macros has 723 sinks``, ``Clock net "clk_regs"
for registers has 611 sinks``) and balances the gates' clock pins, not the
registers below them.

Late branches and early leaves
------------------------------

The tree stage now balances the registers themselves, against the mean of all
of them, in two steps:

- a late branch moves up: the clock input of the gate above a late leaf (or of
  its leaf buffer where there is no gate) goes onto the nearest ungated tree net
  whose driver switches earlier by the lateness, within 15 ps, in two rounds;
  buffer chains left driving nothing are removed;
- an early leaf gets BUFx2 delay buffers ahead of its driver, one a round while
  it is more than half a buffer's delay early.

Each SRAM clock pin gets a BUFx4 of its own beside the SRAM, on the ungated tree
net that lands it nearest the mean. Results after the tree, with estimated
wires at SS (``6_1_cts.log``)::

    nrx_lane
    [INFO FLW-0029] 100 moves of late branches, 1 idle buffers removed: registers from 303.0 to 327.3 ps, mean 316.4 ps
    [INFO FLW-0023] leaf balancing round 0: 16 delay buffers of 25.1 ps on average
    [INFO FLW-0027] 7140 registers from 306.3 to 331.7 ps, mean 316.5 ps, after 16 delay buffers
    nrx_head
    [INFO FLW-0022] 1044 leaf nets, 7870 registers from 272.3 to 385.9 ps, mean 294.5 ps
    [INFO FLW-0029] 143 moves of late branches, 15 idle buffers removed: registers from 274.5 to 310.0 ps, mean 288.9 ps
    [INFO FLW-0027] 7870 registers from 278.1 to 310.0 ps, mean 289.6 ps, after 70 delay buffers

.. list-table:: Register clock arrival after the partition's pin, SS, after the tree (ps)
   :header-rows: 1

   * - level
     - r11
     - r12 (one gate level walked)
     - r14, tree builder alone
     - r14, balanced
   * - nrx_lane
     - 220 to 362
     - 285.2 to 321.2
     - 305.3 to 398.4
     - 306.3 to 331.7 (mean 316.5)
   * - nrx_head
     - not reported
     - 271.7 to 329.4
     - 272.3 to 385.9
     - 278.1 to 310.0 (mean 289.6)

The SRAM clock pins land at 303.9 to 317.2 ps in the lane and 285.7 to
289.4 ps in the head (``FLW-0024``). No clock pin is over the tree's 50 ps slew
target at SS on the tree's database (``6_1_tree.odb``, read with
``report_check_types -max_slew`` for this record; data pins are repaired after
that database is written).

A moved gate's clock input switches earlier, so its enable path has less time:
the gating checks are timed and repaired like any other path.

Hold buffers
------------

Hold repair after the tree, with the scan enable free and a margin of 8 ps,
inserted 4,051 buffers in the lane (2,672 endpoints) and 5,486 in the head
(2,956 endpoints), almost all at scan inputs (SI); global routing added 1,026 and
1,266 more. On the lane's tree database at FF, the SI pins' hold slack before
repair falls as follows (count of pins by 5 ps bin of slack)::

    -25: 15   -20: 22   -15: 61   -10: 166   -5: 261   0: 670   5: 2018   10: 1055

About 525 SI pins miss without a margin; the rest of the repaired endpoints are
there because of the 8 ps margin, which the flat timing's 4 to 6 ps of extra
hold pessimism asked for. This is the main cause of the partitions'
utilization (lane 57.6% after the tree and 58.6% after global routing against
49.2% after placement; head 55.9% and 56.8% against 50.6%).

Global routing
--------------

Both partitions globally route with no overflow. Setup at global route: lane
-4.6 ps (TNS -10.8), head +14.5 ps.

Routing and the ECO stage
-------------------------

The lane routes with no router violation. The ECO's setup pass reads the
extracted lane at SS alone and repairs it::

    [INFO FLW-0041] setup pass (func mode), routed: setup -10.3 ps (TNS -40.7), hold 14.7 ps (TNS 0.0)
    [INFO FLW-0041] setup pass (func mode), repaired (estimated wires on changed nets): setup 5.8 ps (TNS 0.0), hold 14.7 ps (TNS 0.0)
    [INFO FLW-0042] setup pass (func mode): 3372 cells not locked around the placer, 38 nets touched

and then, routed again from the guides::

    [INFO FLW-0041] setup pass (func mode), routed again: setup -50.7 ps (TNS -466.2), hold 15.0 ps (TNS 0.0)
    [INFO FLW-0041] hold pass (func mode), routed again: setup -38.4 ps (TNS -315.9), hold 3.6 ps (TNS 0.0)
    [INFO FLW-0042] shift pass (shift mode): 3361 cells not locked around the placer, 0 nets touched

The final lane reads -31.3 ps (TNS -223.7) at SS and +3.6 ps of hold at FF in
the flow's own report (``6_final_slow.txt``, ``6_final_fast.txt``). Before the
ECO, the worst path was ``wt_valid`` into a copy of the weight gate; after its
setup pass, ``rst_n`` into the same copies::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_weight_gate/u_icg_clone10 (rising clock gating-check end-point clocked by clk)
      314.4  clock network delay (propagated)      launch, the registers' mean
      400.0  input external delay
      ... the reset's buffers to load_slew7568, fanout 19 across the lane, 238 ps ...
       94.9  _512__clone10/Y (NAND2x1), the copy of the enable's last cell, with its wire
      189.2  clock network delay (propagated)      capture, at the copy's clock pin
      -51.1  library setup time
      -50.7  slack (VIOLATED)

Two causes: the weight gate's 40 copies had up to two buffer levels of their own
below them, so that their clock pins switched about 125 ps ahead of the mean
that the port budgets count from; and the setup pass's new slew buffer on the
reset's last net was estimated far shorter than it routed. The lane was built
again from its placement as r15 with both fixed (below). r14's lane is kept only
as this record; the top was built on its views, as its last estimate of a
routed lane.

The head (r14)
--------------

The head routes with no router violation, also where the tap SRAMs meet (the
floorplan's 0.96 um between them). Its ECO passes, each routed again from the
guides with no router violation::

    [INFO FLW-0041] setup pass (func mode), routed: setup 6.0 ps (TNS 0.0), hold 5.6 ps (TNS 0.0)
    [INFO FLW-0042] setup pass (func mode): 4358 cells not locked around the placer, 4 nets touched
    [INFO FLW-0041] setup pass (func mode), routed again: setup 0.9 ps (TNS 0.0), hold 5.5 ps (TNS 0.0)
    [INFO FLW-0041] hold pass (func mode), routed: setup 7.6 ps (TNS 0.0), hold -2.7 ps (TNS -8.6)
    [INFO FLW-0042] hold pass (func mode): 4473 cells not locked around the placer, 233 nets touched
    [INFO FLW-0041] hold pass (func mode), routed again: setup 12.0 ps (TNS 0.0), hold 2.8 ps (TNS 0.0)
    [INFO FLW-0041] shift pass (shift mode), routed: setup 3618.8 ps (TNS 0.0), hold 2.8 ps (TNS 0.0)
    [INFO FLW-0042] shift pass (shift mode): 4365 cells not locked around the placer, 18 nets touched
    [INFO FLW-0041] shift pass (shift mode), routed again: setup 3620.5 ps (TNS 0.0), hold -2.3 ps (TNS -2.3)

(The hold and shift passes read SS and FF together; the setup pass SS alone.)
The final head, in the flow's own report with one corner a session, gives
setup +10.8 ps and hold +9.4 ps at SS, and hold -1.2 ps at FF on one endpoint,
``wload_data[54]`` into ``u_weights/staging_q[54]``: a port path whose
capture register is clocked 37 ps after the registers' mean at FF, from which
the port's minimum input delay of zero counts. Repaired with 5 ps of margin on
estimated wires, hold lost about 7 ps once routed in both hold passes.

Sign-off of the head (r14)
--------------------------

``signoff run signoff/nrx_head.toml -j 4 --record`` on the r14 head (flow of
292d367), with the pending list of that commit::

    PASS  electrical   ... fail pending/*: nothing fails under the pending row nrx_head:electrical: remove the row
    PASS  lvs          7 of 7 items passed
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.00125 ns (at least 0), wload_data[54] to u_weights/staging_q[54]$_DFF_P_/D; 1 of 16007 endpoints miss
            fail hold/shift/FF: -0.00125 ns (at least 0), wload_data[54] to u_weights/staging_q[54]$_DFF_P_/D; 1 of 16007 endpoints miss
    FAIL  clocks       ... nothing fails under the pending row nrx_head:clocks: remove the row
    FAIL  routing      ... nothing fails under the pending row nrx_head:routing: remove the row
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    figures: ... cell_area_um2=12960 ... power_mw=46.786 period_ns=0.8889 setup_slack_ns=0.010832 hold_slack_ns=-0.00125 ...
    SIGNOFF FAIL nrx_head (not signed off): 23 passed; failed: routing, clocks, electrical, record; open: slack

Every check that failed did so only because its pending row no longer fails;
the rows for the head's routing, clocks, electrical and record are removed, and
the head now stands open on one item: hold at FF, 1.25 ps on one endpoint.

.. list-table:: Head, signoff (SS unless named)
   :header-rows: 1

   * - item
     - r11
     - r12
     - r14
   * - setup
     - -31.8 ps, 22 endpoints
     - -4.9 ps, 18 endpoints
     - +10.8 ps
   * - hold, FF
     - -4.4 ps
     - +4.7 ps
     - -1.25 ps, 1 endpoint
   * - clock pin slew, TT
     - 176.8 ps
     - 70.4 ps on 2 pins
     - passes
   * - pins over the slew limit
     - 13
     - 5
     - 0
   * - router markers
     - 1
     - 1
     - 0
   * - cell area
     - 12,489 um2
     - 13,001 um2
     - 12,960 um2

The project's floorplan and scan check on the final head passes every item but
utilization (56.8% against 54%; it accepts 49% to 56%).

r15: gates fed from a port drive their registers, and the ECO keeps its input
------------------------------------------------------------------------------

r15 builds the lane again from r14's placement with the flow of 0957fe8. The
weight gate and its 40 copies (and the lane's other port-fed gate) now drive
their registers directly as ICGx3 cells, with no buffer level below them, and
the early-leaf step pads their clock inputs::

    [INFO FLW-0030] 41 gates fed from a port drive their registers directly
    [INFO FLW-0027] 7140 registers from 304.7 to 330.8 ps, mean 316.0 ps, after 56 delay buffers

On the placed lane (tree only, estimated wires) the earliest copy's clock pin
moved from 232 to 275 ps. Setup read +5.2 ps after the tree's repair, -24.6 ps
at global route and -18.6 ps routed and extracted. The worst path is no longer
the gate's enable but the weight data it clocks, into the depthwise partial
sums::

    Startpoint: wt_data_q[132]$_DFF_P_
    Endpoint: u_depthwise/g_engine[0].partial_q[12]$_DFF_P_
      320.4  clock network delay (propagated)   launch, 39.5 ps of clock slew from the ICGx3
      252.4  clock network delay (propagated)   capture (early, derated), +15.0 of pessimism removed
      -18.6  slack (VIOLATED)

With the gate driving 24 registers over up to 30 um itself, the weight
registers launch late, where the tree stage's estimate (wires on M5) put them
at the mean; the capture registers are early. The ECO's setup pass then read
-18.6 ps, +5.3 ps with its 58 repaired nets estimated, and -27.9 ps routed again,
so it passed its input on, as it now does::

    [INFO FLW-0041] setup pass (func mode), routed again: setup -27.9 ps (TNS -51.5), hold 17.9 ps (TNS 0.0)
    [WARNING FLW-0043] setup pass left setup at -27.9 ps, worse than -18.6 ps before it: its input passes on

In both lanes the setup pass's estimate was 24 to 56 ps better than the routed
result: every signal net is routed again from the guides, and its repaired nets
are estimated short. Setup repair that holds once routed, or a smaller reroute,
is the next step for the ECO stage; the weight registers' launch under the
port-fed gates is the next step for the lane's tree.

The top on the r14 views
------------------------

The top was built on the r14 partitions' views (flow of 292d367): its pin
zones and power grid of the previous pass, its own tree, and the ECO stage.
Its tree puts the partition clock pins at 257.8 to 264.9 ps and the partitions'
registers at 515.0 to 537.7 ps (``FLW-0031``, estimated wires); five registers
still hang on the partition trunk's root (``FLW-0034``). Global routing has no
overflow, and detailed routing ends with no router violation: the north-edge
shorts of ``s_axil_rdata[20]`` and ``[21]`` and the lane-edge markers of r11 are
gone. The ECO::

    [INFO FLW-0041] setup pass (func mode), routed: setup 43.7 ps (TNS 0.0), hold 29.6 ps (TNS 0.0)
    [INFO FLW-0041] setup pass (func mode), routed again: setup 53.9 ps (TNS 0.0), hold 22.2 ps (TNS 0.0)
    [INFO FLW-0041] hold pass (func mode), routed: setup 15.3 ps (TNS 0.0), hold -182.2 ps (TNS -789.3)
    [INFO FLW-0042] hold pass (func mode): 9143 cells not locked around the placer, 98 nets touched
    [INFO FLW-0041] hold pass (func mode), routed again: setup -2.9 ps (TNS -2.9), hold -173.5 ps (TNS -327.2)
    [INFO FLW-0041] shift pass (shift mode), routed: setup 3363.8 ps (TNS 0.0), hold 10.4 ps (TNS 0.0)

The hold pass read SS and FF together, where the divided clock's capture path
takes the slow corner's delays up to the divider (the artefact shown in the r12
record), and repaired 98 nets against it. The top's ECO now reads hold with the
fast corner alone (flow of e6bb4b5; not yet run). The final top, one corner a
session in the flow's own report: setup +57.1 ps and hold +22.3 ps at SS, hold
+10.4 ps at FF. The top was not signed off in this pass.

Flat timing on r14
------------------

``make flat-timing`` on the r14 final netlists and SPEF of all three levels; the
SS corner had finished when this record was written (excerpt in
``runs/excerpts/r14_flat_timing_SS_func.txt``)::

    Timing (SS, func)    setup +7.0 ps, hold +0.6 ps
    Timing (SS, shift)   setup +1792.7 ps, hold -59.7 ps (TNS -204.8, 7 endpoints, none on a partition boundary)
    clk      insertion 516.8 ps (at most 595), skew 122.5 ps (at most 100)
    clk_ctl  insertion 574.7 ps (at most 714), skew 121.8 ps (at most 100)
    partition clock pins 218.3 to 232.9 ps after the clock pin (at most 250)
    inside each partition 234.7 to 241.0 ps from its pin to its registers' mean (the plan's window is 270 to 320)

.. list-table:: Flat, SS, functional mode
   :header-rows: 1

   * - item
     - r11
     - r14
   * - setup
     - -37.9 ps
     - +7.0 ps
   * - hold
     - not met at FF (-4.5 ps)
     - +0.6 ps (SS; TT and FF not finished)
   * - insertion (clk)
     - 661.3 ps
     - 516.8 ps
   * - skew (clk)
     - 218.1 ps
     - 122.5 ps
   * - shift-mode hold
     - -33.9 ps
     - -59.7 ps (7 endpoints)

Flat setup passes at SS even though the lane alone misses by 31.3 ps: in the
flat run the reset and ``wt_valid`` arrive from the top's own registers, not at
the budget's 400 ps. Inside each partition the registers spread over about
96 ps in this flat reading (for example lane 0, 407.3 to 504.2 ps), against
25 to 32 ps after the tree with estimated wires; the routed clock wires, not
the estimate, set the skew, and that gap is the next cause to study for class A.

The r15 lane's ECO then went on::

    [INFO FLW-0041] hold pass (func mode), routed: setup -18.6 ps (TNS -82.7), hold -0.4 ps (TNS -0.4)
    [INFO FLW-0041] hold pass (func mode), routed again: setup -21.4 ps (TNS -97.5), hold 5.4 ps (TNS 0.0)
    [INFO FLW-0042] shift pass (shift mode): 3361 cells not locked around the placer, 0 nets touched

and its final database, one corner a session in the flow's own report, gives
setup -18.2 ps (TNS -42.8) and hold +19.0 ps at SS, and hold +5.4 ps at FF. It
has no router violation. It was not signed off in this pass.

Sign-off of the r14 top, in part
--------------------------------

``signoff run signoff/slough_nrx.toml --only routing,slack,clocks,electrical,ir``
on the r14 top (so no sign-off; DRC, LVS and the rest were not run)::

    OPEN  slack        27 of 30 items passed
            fail hold/shift/SS: -0.034653 ns (at least 0), s_axil_arvalid to u_regs/read_ready_q$_SDFF_PN0_/D; 4 of 4550 endpoints miss
            fail hold/shift/TT: -0.029804 ns (at least 0), s_axil_bready to u_regs/bvalid_q$_SDFFE_PN0P_/D; 7 of 4550 endpoints miss
            fail hold/shift/FF: -0.035742 ns (at least 0), s_axil_bready to u_regs/bvalid_q$_SDFFE_PN0P_/D; 7 of 4550 endpoints miss
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row slough_nrx:electrical: remove the row
    OPEN  clocks       11 of 13 items passed
            fail slew/func/TT: 88.652 ps (at most 60), u_regs/ctrl_q[1]$_SDFFE_PN0P_/CLK; 1 of 1349 pins over
    FAIL  routing      5 of 6 items passed
            fail pending/*: nothing fails under the pending row slough_nrx:routing: remove the row

Setup passes at every corner, routing and electrical pass (their rows are
removed). The shift-mode hold misses are the ones the ECO's two-corner shift
pass read as +10.4 ps; flat timing finds the same 7 endpoints (-59.7 ps at SS,
-35.1 ps at TT). The top's ECO now repairs hold with the fast corner alone. The
clock slew miss is on one clk_ctl register of the register file.
