slough-nrx integration notes
============================

slough-nrx is delivered as one hard macro, the top ``slough_nrx``, built from
four copies of the lane partition ``nrx_lane`` and one head partition
``nrx_head``. These notes give what chip integration needs to place, feed,
clock and time the block. Ports, protocols and registers are in the interface
specification, and the floorplan and budgets are derived in the implementation
plan.

Hand-off views
--------------

``make signoff`` (or ``make handoff`` after ``make lane head top``) writes the
views of every level into ``build/handoff/LEVEL/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - levels
   * - layout
     - ``LEVEL.gds`` (cells, SRAM abstracts empty)
     - all
   * - abstract
     - ``LEVEL.lef`` (M1 to M6 blocked, supply pins on M6)
     - partitions
   * - timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - partitions
   * - clock latency
     - ``LEVEL_clock_slow.txt`` and the other corners (mean, least and
       greatest arrival at the registers)
     - partitions
   * - netlist
     - ``LEVEL.v`` (no fill, decap or tap cells)
     - all
   * - parasitics
     - ``LEVEL.spef`` (OpenRCX, one rule set)
     - all
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - all

Each Liberty model is written in a session that has only its own corner
loaded, from an SDC without driving cells, so that no arc carries another
corner's delays or a driver's delay. The SRAMs have a typical model only, so
every figure that depends on an SRAM arc is an estimate.

How the top is assembled
------------------------

The partitions are built first, each from its own netlist through floorplan,
scan, power grid, placement, clock tree, routing and extraction. The top then
reads their LEF and Liberty views as macros and places them as the plan shows:
the head as a column on the west side, behind a strip for the stream ports'
buffers, and the four lanes in a ring east of it, lanes 0 and 1 above the
crossbar band (R0 and MY) and lanes 3 and 2 below it (MX and R180). The top's
own logic (crossbar, stations, sequencer, register file, clock divider and
reset synchronizer) fills the band, the channels and the strip. Every lane port
sits on the lane's band edge, and the head's crossbar, broadcast, load and
sequencer ports on its east edge facing the band.

Signals cross the partitions on M7 only. The top blocks M1 to M6 over each
partition, 2 um inside its edge, so the partitions' pins stay reachable and an
abstract written at any stage serves. The top's power grid runs M7 to M9 over
the partitions and reaches down to their M6 supply pins through M6-M7 vias.

Timing budgets
--------------

Every partition port is registered inside the partition, and the partitions'
SDC files count their port delays from the mean clock arrival at the
partition's own registers.

.. list-table::
   :header-rows: 1

   * - ports
     - inside the partition
     - outside delay (max)
   * - every lane port, head ports but the streams
     - 400 ps
     - 488.9 ps
   * - head ``s_axis_*``, ``m_axis_*``
     - 320 ps
     - 568.9 ps

The minimum outside delay is 0 everywhere. The top's own ports follow the
budgets of the implementation plan (400 ps outside on the sample stream,
355 ps on the LLR stream, 890 ps on AXI4-Lite against ``clk_ctl``).

Clock
-----

The ``clk`` pin sits at the middle of the south edge on M7, and its wire
crosses lane 3 on M7 to the crossbar band, where the root buffer stands. The
root drives a hub at the band's centre, between the lanes' inner corners, and
the hub drives one BUFx12 at each partition clock pin, with a middle stage on
the way to the head. The top's own registers hang on a tree of their own from
the same pin, whose root is moved up into the band beside the trunk's. Inside
each partition the tree is built from the partition's clock pin, clock gates
are balanced by delay buffers ahead of their inputs, and each SRAM clock pin
joins the register tree where it lands nearest the registers' mean arrival.

The top balances the partitions against each other with delay buffers at their
clock pins, using each partition's mean register latency from its clock view,
and then brings its own registers to the partitions' mean arrival with delay
buffers at the entry of each register group. A delay buffer that would
overshoot the latest partition by more than the gap it closes is taken out
again.

.. list-table::
   :header-rows: 1

   * - segment, SS
     - plan
     - measured, flat on the routed levels (r11)
   * - ``clk`` pin to a partition clock pin
     - at most 250 ps
     - 271 to 335 ps (top tree stage, partitions' views after their trees)
   * - partition clock pin to its registers
     - 270 to 320 ps
     - lane 220 to 362 ps (mean 287), head 215 to 294 ps (mean 241)
   * - registers, mean per partition
     - 520 to 570 ps
     - 534 to 566 ps
   * - top registers, mean
     - the partitions' mean within 50 ps
     - 560 ps against 547 ps
   * - insertion, ``clk``
     - at most 595 ps
     - 661.3 ps
   * - insertion, ``clk_ctl``
     - at most 714 ps
     - 649.0 ps
   * - skew
     - at most 100 ps
     - 218.1 ps

The partitions' own trees spread their registers over about 185 ps, which sets
both misses: balancing the means leaves the latest registers about 95 ps past
the mean. The figures come from ``make flat-timing`` on the final netlists and
SPEF of all levels.

Power and bumps
---------------

The top is fed from bumps on M9. We assume a bump array of 43.2 um by 40 um
with VDD and VSS in a checkerboard, so that each supply has a bump every
61 um along the diagonals. Each bump is taken as a 16 um pad that feeds its own
net's M9 strap at five points along the pad. The feed points are generated
from the top's grid by ``make bumps`` into the top's sign-off configuration.

The static IR-drop budget is 2.0% of the supply for the top grid and 1.0%
inside each partition, with 3.0 mW for each 256x128 SRAM and 1.8 mW for each
256x64 SRAM. A partition is fed over its M6 supply pins in its own analysis.
