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

``make handoff`` collects the views of every level into ``build/handoff/LEVEL/``
from the level's final database, and ``make signoff`` runs it once the flow has
built every level. ``HANDOFF_BUILD`` points it at the ``LEVEL/`` folders of
another complete run. The target fails when an input or a view is missing, when
a view cannot be written, when a Liberty file is not at its own corner and when
the top's GDS does not hold the partitions' own layouts. ``make handoff-fault``
shows each of these failures on a bad input.

The target ran in the release run r30 (commit 25e3070, tag v1.0) on its
final databases, where every view was written and every check passed
(``HANDOFF PASS``). The partitions' LEF, Liberty and clock latency files
written again from the final databases were the same as those in the runs' own
``views/`` folders. The final databases of r30 are the same, DEF for DEF, as
those of the r28 lane, the r27 head and the r28b top, on which the target had
run before. In r33, the release run again in one ``make signoff`` on the
same commit, the target's log and its GDS hierarchy report were the same as
r30's but for the build folder's path. The run column below names the first
release run. Earlier, the target ran on r14 and on a trial set from placed
databases (``HANDOFF_STAGE=place``), where ``make handoff-fault`` caught every
fault.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - levels
     - made by
     - run
   * - layout
     - ``LEVEL.gds``
     - all
     - ``flow/gds.sh`` (KLayout) from ``6_final.def``, with the cells' layouts
       and, at the top, the partitions' own GDS merged in. The SRAM cells are
       empty abstracts.
     - r30
   * - abstract
     - ``LEVEL.lef``
     - all
     - ``write_abstract_lef`` on ``6_final.odb``: ``flow/views.tcl`` for the
       partitions (M1 to M6 blocked, supply pins on M6),
       ``scripts/handoff/top_abstract.tcl`` for the top (every layer that it
       uses blocked)
     - r30
   * - timing model
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - partitions
     - ``write_timing_model`` in ``flow/views.tcl`` on ``6_final.odb`` and
       ``6_final.spef``, one openroad session for each corner
     - r30
   * - clock latency
     - ``LEVEL_clock_slow.txt`` and the other corners
     - partitions
     - ``flow/views.tcl`` (mean, least and greatest clock arrival at the
       registers)
     - r30
   * - netlist
     - ``LEVEL.v``
     - all
     - ``write_verilog`` in ``flow/finish.tcl``, without fill, decap or tap
       cells
     - r30
   * - parasitics
     - ``LEVEL.spef``
     - all
     - OpenRCX in ``flow/finish.tcl`` with the platform's rules
     - r30
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - all
     - the committed SDC of each mode
     - r30

The GDS, netlist, SPEF and SDC files are copied unchanged. The partitions' LEF
and Liberty files are written again from the final database by the flow's own
view script, so that they describe that database whichever stage's views the
top was built on. The log says for each of them whether it matches the file in
the run's own ``views/`` folder. ``build/handoff/manifest.txt`` lists every file
with its size, checksum and what made it.

Each Liberty model is written in a session that has only its own corner
loaded, from an SDC without driving cells, so that no arc carries another
corner's delays or a driver's delay. The hand-off checks that each file is at
the supply of the platform's cells for its corner (0.63 V slow, 0.70 V typical,
0.77 V fast). The SRAMs have a typical model only, so every figure that depends
on an SRAM arc is an estimate.

The ASAP7 platform's OpenRCX rules hold a single extraction corner (one
density model), so every level has one SPEF, and it serves the slow, typical
and fast timing corners alike. ``make handoff`` stops if the rules ever give
more than one.

The top has no Liberty model. It is timed from its netlist, SPEF and SDC.

The SDC files take their port delays from ``at_mean_arrival`` of the sign-off
tools, which counts them from the clock arrival at a register near the
registers' mean. A timer without it must add that mean latency to every port
delay.

``HANDOFF_STAGE=place`` (or ``cts``, ``grt``) makes a trial set from an earlier
stage's databases, for a first integration of the top. The netlist and the
DEF are then written from the stage's database by
``scripts/handoff/estimate.tcl``, the SPEF holds wires estimated from
placement, and the GDS is the placed DEF streamed by ``flow/gds.sh``, without
signal routing. No figure of such a set is a hand-off figure.

Assembled top
~~~~~~~~~~~~~

``scripts/handoff/gds_hierarchy.py`` reads the top's GDS with KLayout and
prints its cell hierarchy. It fails unless the top cell holds four instances
of ``nrx_lane`` and one of ``nrx_head``, each with shapes and placed cells of
its own, and unless each partition cell has exactly the shapes and instances
of that partition's own GDS. Its report is ``build/handoff/gds_hierarchy.txt``.
In r30 it reported::

    slough_nrx/slough_nrx.gds: 202 cells, top cells ['slough_nrx'], dbu 0.00025 um
      slough_nrx: 165691 shapes of its own, box 432.000 x 362.880 um at (0.000, 0.000)
              1 x nrx_head (with layout)
              4 x nrx_lane (with layout)
        nrx_lane: 641614 shapes of its own, box 164.160 x 146.880 um at (0.000, 0.000)
                4 x fakeram_256x128 (empty)
          against nrx_lane/nrx_lane.gds: 641614 shapes, 1068109 instances, the same
        nrx_head: 780329 shapes of its own, box 72.576 x 362.880 um at (0.000, 0.000)
                1 x fakeram_256x128 (empty)
                2 x fakeram_256x64 (empty)
          against nrx_head/nrx_head.gds: 780329 shapes, 1345171 instances, the same
    GDS PASS slough_nrx

The top's DRC and LVS on the merged layout are the ``drc`` and ``lvs`` checks
of the top's sign-off run, which read ``build/slough_nrx/6_final.gds``. The
hand-off does not run them again. Its ``slough_nrx.gds`` is that file
unchanged, so the verdict of the top's sign-off run of the same run applies.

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

Every partition port is registered inside the partition. The partitions' SDC
files count the outside delay of each port from the mean clock arrival at the
partition's own registers, and the inside share is the period less the outside
maximum. The minimum outside delay is 0 everywhere, so each side meets hold on
its own. The clock pin's window is the plan's latency budget at SS.

The tables below are generated by ``scripts/handoff/budgets.py`` from the
partitions' SDC files and the top's, for the modes that the sign-off
configurations list, and from the port lists and instance connections of the
RTL. Where a port group is wired straight to top ports, the last column gives
the top's own budget at those ports, with the checks that the top's SDC leaves
out. The partitions' clock period and uncertainty must equal the top's in
every mode. The clock window comes from the latency budget that flat timing
checks (``scripts/flat_timing/budget.tcl``), because no SDC carries it.
``make handoff-budgets`` writes the tables, and ``make handoff-budgets-check``,
which ``make handoff`` runs, fails when they differ from what the generator
writes now.

.. begin generated budgets

.. Generated by scripts/handoff/budgets.py (make handoff-budgets), not edited by hand.

``nrx_lane``: ``clk`` period 888.9 ps in func, 5000 ps in shift, uncertainty 27 ps for setup and 8 ps for hold in every mode.

.. list-table:: nrx_lane port budgets (ps)
   :header-rows: 1

   * - ports
     - direction
     - bits
     - func: outside, max / min
     - func: inside
     - shift: outside, max / min
     - shift: inside
     - driver or load
     - top side, outside max / min
   * - ``clk``
     - input
     - 1
     - pin at most 250 after the top's ``clk`` port (SS)
     - registers and SRAMs within 60 of each other behind the pin, derates included (SS)
     - no window
     - no window
     - BUFx4_ASAP7_75t_L
     - top port ``clk``
   * - ``rst_n``
     - input
     - 1
     - 400 / 0
     - 488.9
     - 1000 / 0
     - 4000
     - BUFx4_ASAP7_75t_L
     - top logic
   * - ``scan_en`` (held at 0 in func, 1 in shift)
     - input
     - 1
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - BUFx4_ASAP7_75t_L
     - top port ``scan_en``: 400 / 0 in func, 1000 / 0 in shift
   * - ``scan_in``
     - input
     - 4
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - BUFx4_ASAP7_75t_L
     - top port ``scan_in``: 400 / 0 in func (setup not timed), 1000 / 0 in shift
   * - ``scan_out``
     - output
     - 4
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - 5 fF
     - top port ``scan_out``: 400 / 0 in func (setup not timed), 1000 / 0 in shift
   * - ``lane_index``
     - input
     - 2
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - BUFx4_ASAP7_75t_L
     - tied to a constant
   * - ``seq_*``
     - input
     - 6
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - BUFx4_ASAP7_75t_L
     - top logic
   * - ``seq_*``
     - output
     - 1
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - 5 fF
     - top logic
   * - ``wt_*``
     - input
     - 206
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - BUFx4_ASAP7_75t_L
     - top logic
   * - ``bank_in_*``
     - input
     - 140
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - BUFx4_ASAP7_75t_L
     - top logic
   * - ``bank_out_*``
     - output
     - 129
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - 5 fF
     - top logic
   * - ``halo_out_*``
     - output
     - 140
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - 5 fF
     - top logic

``nrx_head``: ``clk`` period 888.9 ps in func, 5000 ps in shift, uncertainty 27 ps for setup and 8 ps for hold in every mode.

.. list-table:: nrx_head port budgets (ps)
   :header-rows: 1

   * - ports
     - direction
     - bits
     - func: outside, max / min
     - func: inside
     - shift: outside, max / min
     - shift: inside
     - driver or load
     - top side, outside max / min
   * - ``clk``
     - input
     - 1
     - pin at most 250 after the top's ``clk`` port (SS)
     - registers and SRAMs within 60 of each other behind the pin, derates included (SS)
     - no window
     - no window
     - BUFx4_ASAP7_75t_L
     - top port ``clk``
   * - ``rst_n``
     - input
     - 1
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - BUFx4_ASAP7_75t_L
     - top logic
   * - ``scan_en`` (held at 0 in func, 1 in shift)
     - input
     - 1
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - BUFx4_ASAP7_75t_L
     - top port ``scan_en``: 400 / 0 in func, 1000 / 0 in shift
   * - ``scan_in``
     - input
     - 4
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - BUFx4_ASAP7_75t_L
     - top port ``scan_in``: 400 / 0 in func (setup not timed), 1000 / 0 in shift
   * - ``scan_out``
     - output
     - 4
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - 5 fF
     - top port ``scan_out``: 400 / 0 in func (setup not timed), 1000 / 0 in shift
   * - ``s_axis_*``
     - input
     - 132
     - 568.9 / 0
     - 320
     - 1000 / 0
     - 4000
     - BUFx4_ASAP7_75t_L
     - top port ``s_axis_*``: 400 / 0 in func, 1000 / 0 in shift
   * - ``s_axis_*``
     - output
     - 1
     - 568.9 / 0
     - 320
     - 1000 / 0
     - 4000
     - 5 fF
     - top port ``s_axis_*``: 400 / 0 in func, 1000 / 0 in shift
   * - ``m_axis_*``
     - output
     - 66
     - 568.9 / 0
     - 320
     - 1000 / 0
     - 4000
     - 5 fF
     - top port ``m_axis_*``: 355 / 0 in func, 1000 / 0 in shift
   * - ``m_axis_*``
     - input
     - 1
     - 568.9 / 0
     - 320
     - 1000 / 0
     - 4000
     - BUFx4_ASAP7_75t_L
     - top port ``m_axis_*``: 355 / 0 in func, 1000 / 0 in shift
   * - ``seq_*``
     - input
     - 18
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - BUFx4_ASAP7_75t_L
     - top logic
   * - ``seq_*``
     - output
     - 6
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - 5 fF
     - top logic
   * - ``wload_*``
     - input
     - 139
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - BUFx4_ASAP7_75t_L
     - top logic
   * - ``wload_*``
     - output
     - 2
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - 5 fF
     - top logic
   * - ``xbar_req_*``
     - output
     - 142
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - 5 fF
     - top logic
   * - ``xbar_rsp_*``
     - input
     - 129
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - BUFx4_ASAP7_75t_L
     - top logic
   * - ``wt_*``
     - output
     - 206
     - 488.9 / 0
     - 400
     - 1000 / 0
     - 4000
     - 5 fF
     - top logic

.. end generated budgets

The top's own ports follow the budgets of the implementation plan. Those that
are wired straight to partition ports stand in the last column above.

Boundary slack in flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` gives, for every partition instance and port group, the
worst setup and hold slack of the paths through the group in the flat design,
taken at the group's loads on the far side of the partition pins. Beside the
slack stands each side's share of the period at the pin, counted from the mean
clock arrival at the partition's registers as the partition SDC counts it. An
input's share is its latest arrival at its first cells inside, which is the
top's part and is held against the outside delay. An output's share is its
latest arrival at its driver inside, which is the partition's part and is held
against the period less the outside delay. A group fails flat timing on
negative slack, and a share over its budget is listed but does not fail. ``boundary.txt`` beside the run's summary takes the
worst over each partition's instances: setup at SS, hold at SS and FF, and the
shares at SS. A group without a timed path, such as a tied input or one that
case analysis holds, shows a dash.

A partition's budgets hold when its own sign-off meets its SDC and none of its
port groups below has negative slack in either mode. ``make handoff-slack
RUN=r30`` writes the tables from the run's ``boundary.txt``. The tables below
come from r30, flat timing on the final netlists and SPEF of every level, where
every group with a timed path has positive setup and hold slack in both modes.
Six groups take more than their share in the shift mode, and the lanes' weight
inputs in the functional mode (515.0 ps against 488.9 ps), with slack to spare.
``make flat-timing-fault``
plants a chain of delay cells at a lane output port and must see that port
group fail.

.. begin generated boundary slack

.. Generated by scripts/handoff/budgets.py (make handoff-slack) from the flat timing run's boundary.txt.

.. list-table:: nrx_lane boundary slack in flat timing, r30 (ps)
   :header-rows: 1

   * - ports
     - direction
     - mode
     - setup, SS
     - hold, SS
     - hold, FF
     - share, SS
     - budget
     - state
   * - ``bank_in_*``
     - input
     - func
     - 285.2
     - 189.3
     - 65.1
     - 357.5
     - 488.9
     - ok
   * - ``bank_out_*``
     - output
     - func
     - 191.6
     - 113.8
     - 67.4
     - 327.1
     - 400.0
     - ok
   * - ``halo_out_*``
     - output
     - func
     - 114.5
     - 76.5
     - 39.6
     - 263.8
     - 400.0
     - ok
   * - ``lane_index``
     - input
     - func
     - -
     - -
     - -
     - -
     - -
     - no path
   * - ``rst_n``
     - input
     - func
     - 50.0
     - 298.6
     - 158.2
     - 363.7
     - 400.0
     - ok
   * - ``scan_en``
     - input
     - func
     - -
     - -
     - -
     - -
     - -
     - no path
   * - ``scan_in``
     - input
     - func
     - -
     - 144.7
     - 81.7
     - -
     - -
     - ok
   * - ``scan_out``
     - output
     - func
     - -
     - 310.6
     - 168.7
     - 281.7
     - 400.0
     - ok
   * - ``seq_*``
     - input
     - func
     - 114.8
     - 262.6
     - 119.8
     - 449.5
     - 488.9
     - ok
   * - ``seq_*``
     - output
     - func
     - 523.9
     - 78.4
     - 55.6
     - 232.8
     - 400.0
     - ok
   * - ``wt_*``
     - input
     - func
     - 70.3
     - 155.4
     - 55.8
     - 515.0
     - 488.9
     - ok, share over
   * - ``bank_in_*``
     - input
     - shift
     - 4396.3
     - 189.3
     - 65.1
     - 357.5
     - 1000.0
     - ok
   * - ``bank_out_*``
     - output
     - shift
     - 4302.7
     - 113.8
     - 67.4
     - 327.1
     - 4000.0
     - ok
   * - ``halo_out_*``
     - output
     - shift
     - 4225.6
     - 76.5
     - 39.6
     - 263.8
     - 4000.0
     - ok
   * - ``lane_index``
     - input
     - shift
     - -
     - -
     - -
     - -
     - -
     - no path
   * - ``rst_n``
     - input
     - shift
     - 4161.1
     - 298.6
     - 158.2
     - 363.7
     - 1000.0
     - ok
   * - ``scan_en``
     - input
     - shift
     - 2217.2
     - 279.9
     - 196.6
     - 1597.8
     - 1000.0
     - ok, share over
   * - ``scan_in``
     - input
     - shift
     - 3359.0
     - 150.6
     - 84.0
     - 1356.8
     - 1000.0
     - ok, share over
   * - ``scan_out``
     - output
     - shift
     - 3470.2
     - 304.7
     - 166.4
     - 281.7
     - 4000.0
     - ok
   * - ``seq_*``
     - input
     - shift
     - 4225.9
     - 262.6
     - 119.8
     - 449.5
     - 1000.0
     - ok
   * - ``seq_*``
     - output
     - shift
     - 4635.0
     - 78.4
     - 55.6
     - 232.8
     - 4000.0
     - ok
   * - ``wt_*``
     - input
     - shift
     - 4181.4
     - 155.4
     - 55.8
     - 515.0
     - 1000.0
     - ok

.. list-table:: nrx_head boundary slack in flat timing, r30 (ps)
   :header-rows: 1

   * - ports
     - direction
     - mode
     - setup, SS
     - hold, SS
     - hold, FF
     - share, SS
     - budget
     - state
   * - ``m_axis_*``
     - input
     - func
     - 190.7
     - 48.7
     - 12.8
     - 402.9
     - 568.9
     - ok
   * - ``m_axis_*``
     - output
     - func
     - 245.6
     - 160.7
     - 79.4
     - 233.0
     - 320.0
     - ok
   * - ``rst_n``
     - input
     - func
     - 89.0
     - 423.2
     - 226.6
     - 433.7
     - 488.9
     - ok
   * - ``s_axis_*``
     - input
     - func
     - 188.7
     - 52.6
     - 11.1
     - 473.0
     - 568.9
     - ok
   * - ``s_axis_*``
     - output
     - func
     - 211.5
     - 208.3
     - 110.0
     - 228.7
     - 320.0
     - ok
   * - ``scan_en``
     - input
     - func
     - -
     - -
     - -
     - -
     - -
     - no path
   * - ``scan_in``
     - input
     - func
     - -
     - 306.7
     - 244.0
     - -
     - -
     - ok
   * - ``scan_out``
     - output
     - func
     - -
     - 423.1
     - 256.2
     - 245.1
     - 400.0
     - ok
   * - ``seq_*``
     - input
     - func
     - 290.6
     - 147.7
     - 45.0
     - 353.0
     - 488.9
     - ok
   * - ``seq_*``
     - output
     - func
     - 548.9
     - 51.6
     - 31.2
     - 277.7
     - 400.0
     - ok
   * - ``wload_*``
     - input
     - func
     - 413.6
     - 145.1
     - 50.3
     - 226.4
     - 488.9
     - ok
   * - ``wload_*``
     - output
     - func
     - 529.4
     - 137.3
     - 85.3
     - 290.1
     - 400.0
     - ok
   * - ``wt_*``
     - output
     - func
     - 489.5
     - 4.4
     - 3.2
     - 320.0
     - 400.0
     - ok
   * - ``xbar_req_*``
     - output
     - func
     - 100.2
     - 134.0
     - 74.5
     - 305.4
     - 400.0
     - ok
   * - ``xbar_rsp_*``
     - input
     - func
     - 321.4
     - 164.6
     - 53.2
     - 344.5
     - 488.9
     - ok
   * - ``m_axis_*``
     - input
     - shift
     - 3650.9
     - 54.6
     - 15.1
     - 1053.9
     - 1000.0
     - ok, share over
   * - ``m_axis_*``
     - output
     - shift
     - 3717.7
     - 154.7
     - 77.1
     - 233.0
     - 4000.0
     - ok
   * - ``rst_n``
     - input
     - shift
     - 4200.1
     - 423.2
     - 226.6
     - 433.7
     - 1000.0
     - ok
   * - ``s_axis_*``
     - input
     - shift
     - 3693.9
     - 58.6
     - 13.4
     - 1078.9
     - 1000.0
     - ok, share over
   * - ``s_axis_*``
     - output
     - shift
     - 3728.5
     - 202.3
     - 107.7
     - 228.7
     - 4000.0
     - ok
   * - ``scan_en``
     - input
     - shift
     - 1784.0
     - 826.7
     - 571.7
     - 2059.6
     - 1000.0
     - ok, share over
   * - ``scan_in``
     - input
     - shift
     - 3379.6
     - 312.7
     - 246.3
     - 1342.1
     - 1000.0
     - ok, share over
   * - ``scan_out``
     - output
     - shift
     - 3439.0
     - 417.1
     - 253.9
     - 245.1
     - 4000.0
     - ok
   * - ``seq_*``
     - input
     - shift
     - 4401.7
     - 147.7
     - 45.0
     - 353.0
     - 1000.0
     - ok
   * - ``seq_*``
     - output
     - shift
     - 4660.0
     - 51.6
     - 31.2
     - 277.7
     - 4000.0
     - ok
   * - ``wload_*``
     - input
     - shift
     - 4524.7
     - 145.1
     - 50.3
     - 226.4
     - 1000.0
     - ok
   * - ``wload_*``
     - output
     - shift
     - 4640.5
     - 137.3
     - 85.3
     - 290.1
     - 4000.0
     - ok
   * - ``wt_*``
     - output
     - shift
     - 4600.6
     - 4.4
     - 3.2
     - 320.0
     - 4000.0
     - ok
   * - ``xbar_req_*``
     - output
     - shift
     - 4211.3
     - 134.0
     - 74.5
     - 305.4
     - 4000.0
     - ok
   * - ``xbar_rsp_*``
     - input
     - shift
     - 4432.5
     - 164.6
     - 53.2
     - 344.5
     - 1000.0
     - ok

.. end generated boundary slack

Clock
-----

The ``clk`` pin is on M7 at the south end of the channel between the lane
columns, and its wire runs up that channel to the crossbar band, where the
root buffer stands. The top's router blocks M7 over the partitions, so the
pins keep to the channel, which lies east of the die's middle because the head
column takes the west side. In release 1.0 (r30) the pin stands in the middle
of the south pin row, 46.6 um east of the south edge's middle; from r34 on it
takes the channel's westmost M7 track, 42.0 um east of the middle, with the
other south pins east of it. The root drives a hub at the band's centre, between
the lanes' inner corners, and the hub drives one BUFx12 at each partition clock
pin, with a middle stage on the way to the head. The top's own registers hang
on a tree of their own from the same pin, whose root is moved up into the band
beside the trunk's, and a register more than 30 um from its leaf buffer gets a
buffer of its own. From r34 on, the clock divider's registers and logic move
beside the clock's entry into the band before the tree is built, and a leaf
whose registers' mean lies more than 20 ps after the mean of its clock's top
registers is hung on a nearer tree net. Inside each partition the tree is built from the
partition's clock pin to the clock gates and the free registers. Each copy of a
clock gate drives its registers directly, late branches move up the tree and
early leaves get delay buffers, and each SRAM clock pin joins the register tree
where it lands nearest the registers' mean arrival plus 10 ps.

The tree stage balances the top's own registers against the partitions'
registers, each taken as its clock pin's arrival plus the mean latency of its
slow clock view, on estimated wires. After routing, the ECO's clock pass reads
the extracted pins again and pads each partition pin that lies 15 ps or more
behind the latest partition with delay buffers ahead of its last trunk buffer. It
pads the ``clk_ctl`` leaves toward the late end of that clock's leaves; from
r34 on, a leaf more than 25 ps after the median leaf is named and not
followed.

.. list-table::
   :header-rows: 1

   * - segment, SS
     - plan
     - flat on the routed levels, r14
     - flat on the routed levels, r28 and r30
     - flat, r34 and r35 (the ``clk`` pin on the channel's westmost track)
   * - ``clk`` pin to a partition clock pin
     - at most 250 ps
     - 218.3 to 232.9 ps
     - 215.3 to 227.2 ps
     - 215.1 to 240.7 ps
   * - partition clock pin to its registers and SRAMs
     - a window at most 60 ps wide
     - not read as a window
     - lanes 57.4 ps, head 66.5 ps wide
     - lanes 57.4 to 57.5 ps, head 66.5 ps wide
   * - top registers, mean
     - the partitions' mean within 50 ps
     - 472.1 ps against 447.0 ps
     - 438.1 ps against 402.8 ps
     - 440.6 ps against 407.8 ps
   * - insertion, ``clk``
     - at most 595 ps
     - 516.8 ps
     - 500.1 ps
     - 494.0 ps
   * - insertion, ``clk_ctl``
     - at most 714 ps
     - 574.7 ps
     - 506.9 ps
     - 509.4 ps
   * - skew, ``clk``
     - at most 100 ps
     - 122.5 ps
     - 142.9 ps
     - 132.6 ps
   * - skew, ``clk_ctl``
     - at most 100 ps
     - 121.8 ps
     - 89.4 ps
     - 86.4 ps

Latency here is the midpoint of the early and the late arrival, and skew is
the latest late arrival less the earliest early one, so it holds the 5%
derates on both sides (about 40 ps at these insertion delays). In r28 each
partition's sinks alone already spread over 94 to 95 ps in that reading, the
earliest sink is a lane 1 register (357.2 ps early) and the latest the clock
divider's phase register in the top (500.1 ps late). The top's own registers
arrive 35 ps after the partitions' registers, because the routed trunks to the
partition pins came out about 55 ps shorter than the tree stage's estimate and
the registers' subtrees only about 23 ps shorter. The figures come from
``make flat-timing`` at SS on the final netlists and SPEF of all levels.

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
