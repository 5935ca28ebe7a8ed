r11: the head as a west column, and the first routed top
=========================================================

The top's global routing overflowed by 303,316 gcell edges in r09, because the
head (275 um wide at 11 rows) pushed the crossbar to the east edge and the lanes'
buses ran along the 8.64 um channels. We changed the floorplan, not the RTL:

- the head is a column on the west side, 42 rows tall (72.576 x 362.880 um),
  with every port but the streams on its east edge facing the band;
- the lanes keep 17 rows (164.160 x 146.880 um) and form a ring of two rows
  around a crossbar band of 8 rows (69.12 um), which holds the top's logic;
- every lane port is on the lane's band edge, on M5;
- the die is 432.0 x 362.88 um (1.19:1).

The same run took in the fixes that r10 asked for in the partitions: port pins
off the M6 supply straps (M4 and M5 only), one tie cell per load, a buffer at
every port, and a global-route adjustment of 0.20 in both partitions. The
revised floorplan was reviewed (design review rows F1 to F5) before the
partitions were routed.

Pins
----

Three placements failed on the way and each decided a rule:

- The lanes' broadcast and halo pins on their east edges would have sent 602
  nets down the 10.368 um channel between the lanes (review row F1). They
  moved to the band edge.
- With all 635 lane pins in the east 120 um of that edge, the lane's global
  routing overflowed along the edge::

      M3   635267   257177   40.48%   0 /  4 / 178
      Total 2510109 692626   27.59%   9 /  7 / 419
      [ERROR GRT-0116] Global routing finished with congestion.

  The pins now spread over the whole edge, and the partitions keep 80% of each
  layer for global routing. An attempt with M3 pins as well failed at the top,
  since M3 keeps the platform's tracks and a mirrored lane moved them off the
  top's grid (``MPL-0005 Couldn't align pin u_lane1/halo_out_wdata[91]``).
- The top's pin placer offers no slot over a partition
  (``PPL-0110 Constraint has 116 pins, but only 67 available slots``), so the
  116 AXI4-Lite pins stand one M7 track apart in the channel between lanes 0
  and 1, clear of the M7 straps.

Global routing of the top
-------------------------

A trial global route of the placed top (scratch session, the stage's keep-out
and adjustment) left two nets over lane 3 after 10 congestion iterations, whose
repair buffers had been placed on either side of the lane (576 gcell edges).
With 50 iterations the detour through the band was found::

    M2   931055   231757   24.89%   0 / 0 / 0
    M7   548942     2190    0.40%   0 / 0 / 0
    Total 4962308 711585   14.34%   0 / 0 / 0

The top's stage now runs 50 iterations, and its own global routing gave no
overflow either (14.5% usage, M7 at 0.3%).

Clock tree of the top
---------------------

The trunk now runs from the clock pin over lane 3 on M7 to a root in the band,
then to a hub at the band's centre and one stage at each partition pin. The
top was balanced on the partitions' views after their trees. A delay buffer at
the lane 1 and 2 pins overshot the others by 57 ps (partition means 575 to
632 ps); a buffer that overshoots by more than the gap it closes is now taken
out again::

    [INFO FLW-0031] u_head/clk clock pin at 334.9 ps, its registers at 575.6 ps
    [INFO FLW-0031] u_lane0/clk clock pin at 278.5 ps, its registers at 566.0 ps
    [INFO FLW-0031] u_lane1/clk clock pin at 271.5 ps, its registers at 559.0 ps
    [INFO FLW-0032] 1092 registers behind wire4807/A at 560.8 ps against the partitions' 565.1 ps
    [INFO FLW-0032] 257 registers behind u_clock_div/u_gate/u_icg/CLK at 563.7 ps against the partitions' 565.1 ps

In the functional mode scan_in and scan_out had set the top's worst setup
(-49.8 ps); their setup is now waived in that mode, with hold kept. Hold repair
at global route reported -215 ps at a ``clk_ctl`` register's scan input: with
SS and FF loaded together the divided clock took the slow corner's latency at
FF. Sign-off, one corner at a time, sees no such path.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - nrx_lane
     - nrx_head
     - slough_nrx
   * - cells after global-route repair
     - 73,452
     - 98,762
     - 18,963
   * - router violations after 20 iterations
     - 0
     - 1 (M4 spacing at a tap SRAM pin)
     - 13 (at channel edges and north pins)
   * - setup WNS / TNS at SS, extracted (ps)
     - -37.9 / -780.6
     - -31.8 / -234.6
     - -18.3 / -206.0
   * - hold WNS at SS / FF, extracted (ps)
     - +11.7 / +2.9
     - +8.2 / -4.4
     - +24.5 / +5.3
   * - utilization after routing (own check)
     - 55.0%
     - 54.7%
     -
   * - static IR drop (signoff, est.)
     - 0.64%
     - 0.43%
     - see below

The partitions' sign-off runs (``-j 4``)::

    SIGNOFF FAIL nrx_lane (not signed off): 21 passed; failed: routing, drc, lvs, record; open: slack, clocks, electrical
    SIGNOFF FAIL nrx_head (not signed off): 19 passed; failed: ir, drc, lvs, record; open: size, routing, slack, clocks, electrical

Every failure there is a pending row that no longer fails (lvs, drc, ir, the
lane's routing) or the record of r10's figures; the rows and the record were
updated. What stays open:

- slack: lane -37.9 ps on 62 endpoints (``wt_index_hot`` to the window), head
  -31.8 ps on 22 (LLR channels to a dot product) and -4.4 ps hold at FF;
- electrical: 5 and 13 pins between 0.32 and 0.36 ns of slew (1.4 ns and
  1,121 pins in r10, from one tie cell driving up to 265 loads);
- clocks: clock-pin slew at TT, 60.7 ps on one lane register and 176.8 ps on
  375 head registers, against 60 ps;
- the head's size, and one router marker in the head.

The top's run (``-j 6``) failed these checks, each now a pending row:

- structure and crossings: the AXI4-Lite response bits that are always 0, and
  ``scan_in``, which the run took as asynchronous once its functional setup was
  waived. Both are now listed with their reasons, and a rerun of the two
  checks passed (``--only structure,crossings``).
- slack: setup -18.3 ps at SS on 34 endpoints (lane 2's halo send to the
  crossbar), and shift-mode hold -20.5 to -29.1 ps on 2 to 4 endpoints
  (``s_axil_arvalid`` to ``u_regs/read_ready_q``).
- electrical: 25 pins over the slew limit, worst 0.407 ns.
- clocks: 133 ps of clock-pin slew at TT on the reset synchronizer, which hangs
  on the trunk's root net.
- routing and lvs: the 13 router markers, among them two north pins
  (``s_axil_rdata[20]``, ``[21]``) shorted to the M6 straps at the die's edge.
- ir: 2.60% on VDD and 2.44% on VSS against 2.0%, at lane 2::

      fail drop/VDD: 2.5956 % (at most 2), 18.2 mV at u_lane2 (318.839, 84.988)

- drc: 8 markers at those two north pins (``M6 may not bend``, M7 and V6
  spacing).
- levels: open while the partitions are not PASS.
- record: the top had no row in ``runs/signoff.csv``; its figures are now
  recorded.

::

    SIGNOFF FAIL slough_nrx (not signed off): 19 passed; failed: structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical, levels, record

The top's own registers have 96 ps of skew and 564 ps of latency in that run;
the design's power at the workload is 232.2 mW (est., typical-only SRAM model).

A scripted ECO on the routed head was tried in a scratch folder: repair on
extracted parasitics took setup to +6.5 ps and hold to +5.0 ps with 45
buffers, but detailed routing after a full global route rerouted the whole
block (1.4 million violations in the first iteration) and was stopped. No ECO
stage is in the flow yet.

Own scripts on the final databases
----------------------------------

- Scan shift: every chain of every level, the top's 24 through the partitions'
  netlists (``SCAN PASS slough_nrx chains 24``, 1,640 s).
- Latency on the final netlists: head read 6 cycles (limit 8), halo write 3
  (limit 5), broadcast 0 mismatched cycles.
- Floorplan check: every target passes but the lane's utilization (55.0%
  against 52%, accepted up to 54%).
- Four-state run on the synthesized netlists: FAIL, every lane's
  ``halo_out_valid`` unknown from cycle 12 after reset. The cause is gate-model
  pessimism at the pointwise MACs' ``active`` flop, not a missing reset that the
  RTL relies on; with every flop started at 0, or at 1, the netlist run passes
  and matches the RTL run cycle for cycle.
- Flat timing (ps)::

      corner mode       setup   setup_tns  count      hold    hold_tns  count  insertion     skew
      SS     func       -37.9     -2762.6    271      10.1         0.0      0      661.3    218.1
      SS     shift     2468.2         0.0      0     -33.9       -53.8      2      661.3    218.1
      TT     func       157.8         0.0      0       5.0         0.0      0      539.7    167.0
      FF     func       235.8         0.0      0      -4.5        -4.5      2      477.7    163.9

  In the shift mode hold misses on 2 to 4 endpoints at every corner (-33.9,
  -22.0 and -12.3 ps at SS, TT and FF); the top repairs hold in the functional
  mode only. The setup misses are the lanes' own. Flat insertion (661.3 ps against 595)
  and skew (218.1 ps against 100) miss because the registers inside a
  partition spread over about 185 ps, and the partition pins sit at 271 to
  335 ps against the plan's 250.
