Runs
====

Every run below is at SS with 5% derates and 27 ps setup uncertainty, scan
flops and clock gates in, on 8 threads. Runs up to r06 have ideal clocks; from
r07 on the clocks are propagated through the built tree, with placement
parasitics unless the WNS says otherwise. Area is the standard-cell area of the
level at the stage reached (taps included, macros and fill not). DRC is the
router's violation count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - change
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - cells
   * - r01a
     - nrx_lane
     - ``PW_MACS`` 16, -noabc
     - detailed placement
     - +12.1
     - 0
     - not run
     - not run
     - not run
     - 8,885
     - 65,698
   * - r01b
     - nrx_lane
     - ``PW_MACS`` 16, ``ABC_AREA``
     - detailed placement
     - -70.2
     - -5,288
     - not run
     - not run
     - not run
     - 9,719
     - 79,254
   * - r01c
     - nrx_head
     - first full RTL
     - detailed placement
     - +35.4
     - 0
     - not run
     - not run
     - not run
     - 11,261
     - 81,064
   * - r01d
     - slough_nrx
     - on r01a and r01c
     - detailed placement
     - +15.0
     - 0
     - not run
     - not run
     - not run
     - 1,449
     - 13,439
   * - r02
     - nrx_lane
     - ``PW_MACS`` 12
     - detailed placement
     - +29.3
     - 0
     - not run
     - not run
     - not run
     - 8,327
     - 61,184
   * - r02b
     - slough_nrx
     - on r02
     - detailed placement
     - -24.5
     - -95.1
     - not run
     - not run
     - not run
     - 1,537
     - 13,968
   * - r03
     - nrx_lane
     - default ABC script (study)
     - detailed placement
     - +7.5
     - 0
     - not run
     - not run
     - not run
     - 7,417
     - 51,844
   * - r04a
     - nrx_lane
     - Vt recovery, width solved again
     - detailed placement
     - +18.1
     - 0
     - not run
     - not run
     - not run
     - 8,313
     - 61,024
   * - r04b
     - nrx_head
     - Vt recovery
     - detailed placement
     - +16.1
     - 0
     - not run
     - not run
     - not run
     - 11,263
     - 81,072
   * - r05
     - slough_nrx
     - on r04a and r04b
     - detailed placement
     - +19.4
     - 0
     - not run
     - not run
     - not run
     - 1,468
     - 13,539
   * - r06a
     - nrx_head
     - tlast register with reset
     - detailed placement
     - +18.0
     - 0
     - not run
     - not run
     - not run
     - 11,264
     - 81,116
   * - r06b
     - slough_nrx
     - on r04a and r06a
     - detailed placement
     - +14.9
     - 0
     - not run
     - not run
     - not run
     - 1,457
     - 13,507
   * - r07a
     - nrx_lane
     - first clock tree (LVT, nearest-leaf SRAM clocks)
     - clock tree
     - -86.2
     - -22,984
     - 9,765 buffers
     - not run
     - not run
     - 9,463
     - 72,328
   * - r07b
     - nrx_lane
     - SLVT tree, gate padding, SRAM clocks by arrival
     - clock tree
     - +4.2
     - 0
     - 5,507 buffers
     - not run
     - not run
     - 9,239
     - 69,232
   * - r07c
     - nrx_head
     - as r07b
     - clock tree
     - +8.6
     - 0
     - 8,307 buffers
     - not run
     - not run
     - 12,145
     - 90,329
   * - r08a
     - nrx_lane
     - scan enable buffered, 20 router iterations
     - GDS
     - -7.1 (extracted)
     - -19.6
     - +5.5 SS, +0.3 FF
     - 0
     - 9
     - 9,307
     - 69,054
   * - r08b
     - nrx_head
     - as r08a, 80% of each layer for global routing
     - GDS
     - -68.1 (global route)
     - -1,067
     - see r10
     - 0
     - 28
     - 12,428
     - 92,944
   * - r09
     - slough_nrx
     - own trunk, partition and group balancing
     - global route
     - -93.8 (after tree)
     - -1,454
     - 7 buffers
     - 303,316
     - not run
     - 1,702
     - 16,530
   * - r11a
     - nrx_lane
     - pins on the band edge (M5), tie cell per load, port buffers
     - GDS
     - -37.9 (extracted)
     - -780.6
     - +11.7 SS, +2.9 FF
     - 0
     - 0
     - 9,439
     - 73,452
   * - r11b
     - nrx_head
     - west column, 42 rows; pins on M4, as r11a
     - GDS
     - -31.8 (extracted)
     - -234.6
     - +8.2 SS, -4.4 FF
     - 0
     - 1
     - 12,489
     - 98,762
   * - r11c
     - slough_nrx
     - head column, lanes around the crossbar band
     - GDS
     - -18.3 (extracted)
     - -206.0
     - +24.5 SS, +5.3 FF
     - 0
     - 13
     - 1,554
     - 18,963
   * - r12a
     - nrx_lane
     - clock gate copies, gates fed from a port left single
     - clock tree (stopped)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r12b
     - nrx_lane
     - clock gate copies with their enable's last cell, ties of up to 8 loads, repair margins
     - detailed route; ECO crashed
     - -18.2 (global route), -16.7 (extracted)
     - -127.4 (global route)
     - -0.5 (extracted, SS and FF)
     - 0
     - 0
     - not run
     - 64,824 (placement)
   * - r12c
     - nrx_lane
     - as r12b, the reset at 488.9 ps inside
     - GDS
     - +2.4 (global route), -1.2 (extracted), -11.6 (final, SS alone)
     - -48.0
     - +2.7 FF (final); shift -6.8 repaired by the ECO
     - 0
     - 0 (route), 3 (ECO func)
     - not run
     - 64,824 (placement)
   * - r12d
     - nrx_head
     - clock gate copies with their enable's last cell, ties of up to 8 loads, repair margins, ECO
     - GDS
     - -4.9 (signoff, SS)
     - -48.9
     - +4.7 FF
     - 0
     - 1 (router), 25,523 (signoff, patches lost)
     - 13,001
     - 89,384 (placement)
   * - r13
     - nrx_lane, nrx_head
     - clean rebuild of the r12 flow, the top's grid in a script of its own
     - cut off during placement (machine shut down)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not reached
     - not reached
   * - r14a
     - nrx_lane
     - registers balanced after the tree (late branches moved up, early leaves padded), SRAM clock buffers, ECO setup pass at SS alone
     - GDS
     - +5.2 (tree), -4.6 (global route), -10.3 (routed), -31.3 (final, SS alone)
     - -223.7
     - +3.6 FF (final)
     - 0
     - 0
     - 10,142 (global route)
     - 73,700 (global route)
   * - r14b
     - nrx_head
     - as r14a
     - GDS, ``signoff``
     - +10.2 (tree), +14.5 (global route), +10.8 (signoff)
     - 0
     - -1.25 FF (signoff, 1 endpoint)
     - 0
     - 0 (router), DRC passes
     - 12,960
     - 99,260 (final)
   * - r15
     - nrx_lane
     - as r14a, gates fed from a port drive their registers directly, ECO keeps its input when setup gets worse
     - GDS
     - +5.2 (tree), -24.6 (global route), -18.6 (routed), -18.2 (final, SS alone)
     - -42.8
     - +5.4 FF (final)
     - 0
     - 0 (route)
     - 9,906 (tree)
     - 72,106 (tree)
   * - r16a
     - nrx_lane
     - as r15, gates fed from a port as ICGx5 in SLVT, hold repair without the scan enable
     - stopped at global route
     - +4.5 (tree)
     - 0
     - 2,717 endpoints, 3,836 buffers (tree)
     - not run
     - not run
     - not kept
     - not kept
   * - r16b
     - nrx_lane, nrx_head
     - every gate copy drives its registers, builder's buffers removed with odb after the tree
     - crashed in repair after the tree (ORD-2018, signal 11)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not reached
     - not reached
   * - r16c
     - nrx_lane
     - tree on the clock net alone, every gate copy an ICGx5 in SLVT driving its registers, repair rounds at global route (flow of 6136d45)
     - GDS
     - +11.6 (tree), +11.8 (global route), +0.9 (routed), +4.7 (``signoff``)
     - 0
     - +8.1 FF (``signoff``)
     - 0
     - 0 (route), 1 (after the ECO, ``signoff`` OPEN)
     - 9,101
     - 59,892 (synthesis)
   * - r16c
     - nrx_head
     - as r16c lane (ECO ended by the kernel for memory, finished from its setup pass)
     - GDS
     - +10.1 (tree), +14.3 (global route), +16.7 (routed), +19.0 (final, SS alone)
     - 0
     - +3.0 FF (final)
     - 0
     - 0 (route and ECO)
     - 12,504 (54.3%)
     - not read
   * - r16t
     - slough_nrx
     - the top's tree of cda0ef8 (clk_ctl registers onto leaf nets) on the r14 views, a study
     - final database
     - +0.7 (tree), +1.2 (global route), +52.0 (routed), +56.3 (final, SS alone)
     - 0
     - +10.1 FF (final, ECO of 1238e5c); ``signoff`` slack passes
     - 0
     - 0 (route), routing and LVS pass in ``signoff``
     - not read
     - not read
   * - r20
     - nrx_lane
     - south pins kept 0.1 um off the M5 strap pairs, SRAM clocks at the registers' mean plus 10 ps (flow of 48db19b, ECO of 89112d1)
     - stopped in the ECO
     - +17.6 (placement), +4.5 (tree), +12.4 (global route), -25.6 (routed, extracted)
     - -419.4 (routed)
     - +17.1 SS (routed)
     - 0
     - 0 (route)
     - not kept
     - not kept
   * - r21
     - slough_nrx
     - the top's flow of 65fe368 on the r16c partitions
     - GDS, flat timing
     - +22.3 (final, SS alone); flat +5.5
     - 0
     - +6.2 FF (final); flat +24.3 SS, +3.9 FF
     - 0
     - 0 (route)
     - not read
     - not read
   * - r22
     - slough_nrx
     - study: the ECO with each pass's extraction in a session of its own, on the r21 route
     - final database
     - +39.1 (routed), +39.2 (ECO)
     - 0
     - shift -32.6 to +10.4 (SS and FF)
     - 0
     - 0 (every pass routed its touched nets alone)
     - not read
     - not read
   * - r23
     - slough_nrx
     - study: r22 with the top's ECO clock pass (partition pins and clk_ctl leaves balanced on extracted wires)
     - GDS, flat timing
     - +39.1 (ECO); flat +5.5
     - 0
     - flat +24.3 SS, +3.9 FF
     - 0
     - 0
     - not read
     - not read
   * - r20
     - nrx_head
     - as r20 lane; ECO from ee25b5a (incremental global route allows congestion)
     - GDS, ``signoff`` PASS
     - +17.8 (placement), +10.1 (tree), +14.3 (global route), +14.0 (routed), +15.3 (``signoff``)
     - 0
     - +4.56 FF (``signoff``)
     - 0
     - 0 (route and ECO)
     - 12,492 (54.3%)
     - 80,514 (synthesis)
   * - r24
     - nrx_lane
     - as r20 lane, with three registered copies of each engine's channel select (commit 7060111)
     - GDS; ``signoff`` failed only on a pending row that no longer failed (removed), and its second run did not finish
     - +13.9 (placement), +6.7 (tree), +12.9 (global route), +4.4 (routed), +13.8 (ECO), +5.3 (final report)
     - 0
     - +9.0 FF (ECO and final report)
     - 0
     - 0 (route and ECO)
     - 9,116 (52.6%)
     - not read
   * - r26
     - slough_nrx
     - the top's flow of f6c935f (far registers, ECO clock pass) on the r24 lane and the r20 head
     - unfinished (ECO when the pass ended; its databases did not survive the change of machine)
     - +33.0 (routed), +54.8 (ECO setup pass)
     - 0
     - +6.3 FF (routed, hold pass)
     - 0
     - not read
     - not read
     - not read
   * - r27
     - nrx_head
     - the r20 head rebuilt from commit d6a603e on a new machine
     - GDS, ``signoff`` PASS
     - as r20 at every stage; +15.3 (``signoff``)
     - 0
     - +4.56 FF (``signoff``)
     - 0
     - 0 (route and ECO)
     - as r20
     - 80,514 (synthesis)
   * - r27
     - nrx_lane
     - the r24 lane rebuilt from commit d6a603e on a new machine
     - GDS and views; its products were removed by a stamp fault a minute into its ``signoff`` run, which was stopped
     - as r24 at every stage; +5.3 (final report)
     - 0
     - +9.0 FF (final report)
     - 0
     - 0 (route and ECO)
     - as r24
     - not read
   * - r28
     - nrx_lane
     - the r27 lane rebuilt from synthesis (checkouts of 2c510dd and 1733e2f, the same flow files), restarted at the ECO in a new session
     - GDS and views, ``signoff`` PASS
     - as r24 at every stage; +5.3 (``signoff``)
     - 0
     - +8.97 FF (``signoff``)
     - 0
     - 0 (route and ECO)
     - 9,116 (52.6%)
     - 59,941 (synthesis)
   * - r28
     - slough_nrx
     - the top's flow of 1733e2f (the ECO clock pass's 15 ps threshold) on the r28 lane and the r27 head
     - GDS; ``signoff`` FAIL on DRC alone (V7.AUX.1, 7 cuts of one grid via array at the south pin zone); flat timing fails on skew (142.9 ps) and the head's window
     - +1.1 (tree), +16.7 (global route), +33.0 (routed), +54.8 (ECO setup pass), +49.5 (``signoff``); flat +17.5
     - 0
     - +6.35 FF (``signoff``); flat +4.4 SS, +3.2 FF
     - 0
     - 0 (route and ECO)
     - 1,240 (top's own cells)
     - 5,291 (synthesis)
   * - r29
     - slough_nrx
     - study on the r28 route: the ECO clock pass pads the partition pins up to the mean of the top's own registers (4 threads, stopped after the clock pass)
     - clock pass, flat timing at SS
     - +36.0 (clock pass); flat +17.3
     - 0
     - flat +22.0 SS
     - 0
     - 0 (clock pass)
     - not read
     - not read
   * - r28b
     - slough_nrx
     - the r28 top's fix stage onward again with the top's repair stage of 0edd09e (two grid via arrays removed)
     - GDS, ``signoff`` PASS
     - as r28; +49.5 (``signoff``)
     - 0
     - +6.35 FF (``signoff``)
     - 0
     - 0
     - as r28
     - as r28
   * - r33
     - all
     - ``make signoff SIGNOFF_FLAGS=--release`` again in a fresh clone of 25e3070 (tag v1.0) with an empty build folder, in one ``make`` (11:39 to 17:46); the r34 study ran beside it at the lowest priority
     - ``signoff --release`` PASS at every level (lane and head 29 checks, top 30); own scripts as r30: flat timing fails on skew (142.9 ps) and the head's window, final-check on the ``clk`` pin's place, the rest pass; release 1.0 (tag v1.0) in one run
     - as r30, the same final DEF at every level; +5.3 lane, +15.3 head, +49.5 top (``signoff``)
     - 0
     - +8.97 lane, +4.56 head, +6.35 top FF (``signoff``)
     - 0
     - 0
     - as r30
     - as r30
   * - r34
     - slough_nrx
     - late leaves of the top's trees hung on nearer tree nets at the tree stage, and the ECO's clock pass no longer follows a ``clk_ctl`` leaf far after the median, on the r31 pin place and the r32a divider move (branch ``clkpin``, a84f4a3; on main as 9ef2dba), on the r28 lane and r27 head (from the tree stage)
     - GDS, final-check PASS (``clk`` 42.0 um from the middle), flat timing FAIL (skew 132.6 ps, the head's window), setup and hold met; ``signoff --release`` PASS (30 checks); adopted
     - +44.1 (final report); flat +17.3
     - 0
     - +23.6 SS, +4.1 FF (final report); flat +2.5 SS, +9.1 TT, +4.1 FF
     - 0
     - 0 (router)
     - not read
     - as r30
   * - r35
     - all
     - ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of main at 40ada01 (the r34 flow, the own scripts side by side, the ECO route's access-point fix), its build folder a copy of r33's: stages kept where their inputs matched by content, both partitions built again from the ECO stage and the top from synthesis (18:16 to 22:34)
     - ``signoff --release`` PASS at every level (lane and head 29 checks, top 30); own scripts: flat timing fails on skew (132.6 ps) and the head's window, final-check and the rest pass; every final DEF the same as r33's (partitions) and r34's (top)
     - +5.3 lane, +15.3 head, +44.1 top (``signoff``); flat +17.3
     - 0
     - +8.97 lane, +4.56 head, +4.11 top FF (``signoff``); flat +2.5 SS, +9.1 TT, +4.1 FF
     - 0
     - 0
     - as r33 (lane, head), r34 (top)
     - as r33 and r34
   * - r36
     - all
     - on a new machine from an empty build folder in one clean clone: ``make lane head`` at a50cf23 (12:54 to 15:36), then ``make signoff SIGNOFF_FLAGS=--release`` at c140637 (15:36 to 17:37), with the scan shift's cone and the floorplan check holding ``clk`` to the middle of the south edge
     - ``signoff --release`` PASS at every level (lane and head 29 checks, top 30); own scripts: flat timing fails on skew (132.6 ps) and the head's window, final-check on the ``clk`` pin's place (42.0 um from the middle), the rest pass; scan shift of the top's 24 chains 349 s (54 minutes before); pictures the same as r35's
     - +5.3 lane, +15.3 head, +44.1 top (final reports); flat +17.3
     - 0
     - +8.97 lane, +4.56 head, +4.11 top FF (``signoff``); flat +2.5 SS, +9.1 TT, +4.1 FF
     - 0
     - 0
     - as r35
     - as r35
   * - r36b
     - slough_nrx
     - study: r36's top floorplan with ``clk`` on the M7 track 0.032 um west of the middle of the south edge, over lane 3, through the tree and global routing on r36's partition views
     - global routing: 99 gcell edges in overflow, all on ``clk``, along lane 3's south edge into the channel; stopped there
     - not read
     - not read
     - not read
     - 99
     - not run
     - not read
     - as r36
   * - r32b
     - slough_nrx
     - study: the clock divider's registers and logic moved beside the clock's entry into the band before the top's tree, on the released floorplan, on the r30 lane and head (from the tree stage)
     - GDS, flat timing FAIL (skew 141.9 ps, ``clk_ctl`` skew 102.6 ps, the head's window), final-check FAIL (``clk`` pin, as r30); no ``signoff`` run
     - +60.9 (final report); flat +17.3
     - 0
     - +25.7 SS, +10.3 FF (final report); flat +4.3 SS, +11.1 TT, +5.6 FF
     - 0
     - 0 (router)
     - not read
     - as r30
   * - r32a
     - slough_nrx
     - study: as r32b, on the r31 pin place (42.0 um from the middle), on the r28 lane and r27 head (from the tree stage)
     - GDS, final-check PASS, flat timing FAIL (setup -36.5 ps into the register file, ``clk_ctl`` skew 150.2 ps, ``clk`` skew 132.0 ps); no ``signoff`` run
     - -36.5 (final report and flat)
     - -401.4
     - +25.0 SS, +4.1 FF (final report); flat +3.9 SS, +9.9 TT, +4.1 FF
     - 0
     - 0 (router)
     - not read
     - as r30
   * - r31
     - slough_nrx
     - study: ``clk`` on the channel's westmost south track (42.0 um from the middle), built from the floorplan on copies of the r28 lane and r27 head
     - GDS, ``make final-check`` PASS, flat timing FAIL; ``signoff`` stopped after 31 minutes
     - +77.0 (final report); flat +17.3
     - 0
     - +17.9 SS (final report); flat -8.8 SS, -1.3 TT, -2.4 FF
     - 0
     - 0
     - not read
     - as r28
   * - r30
     - all
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 25e3070 with an empty build folder; the head's detailed route was killed by the out-of-memory killer (r31 ran beside it) and the head and top were resumed by ``make head`` and ``make top`` in the same folder
     - ``signoff --release`` PASS at every level (lane and head 29 checks, top 30), after a second ``make signoff SIGNOFF_FLAGS=--release`` in the same folder; own scripts: flat timing fails on skew (142.9 ps) and the head's window, final-check on the ``clk`` pin's place, the rest pass; release 1.0 (tag v1.0)
     - as r28 (lane), r27 (head) and r28b (top), same final DEF at every level; +5.3 lane, +15.3 head, +49.5 top (``signoff``)
     - 0
     - +8.97 lane, +4.56 head, +6.35 top FF (``signoff``)
     - 0
     - 0
     - as r28 (lane), r27 (head)
     - as r28 and r27

Records: r01 (synthesis script), r02 (``PW_MACS``), r03 (ABC speed script),
r04 (Vt recovery), r05 (top placement), r07 (clock tree of the partitions), r08
(partitions through routing and GDS), r09 (the top's clock tree and global
routing), r10 (first full sign-off runs of the partitions), r11 (the head as a west
column and the first routed top, with sign-off at every level), r12 (clock gate copies, the
reset's budget and the ECO stage), r14 (registers balanced after the tree, r14
and r15), r16 (gates drive their registers, repair rounds and the ECO's routing), r20
(pins off the straps, SRAM clocks, the lane's select copies and the top's clock
pass, r20 to r26), r27 (the partitions rebuilt on a new machine), r28 (the lane signed off, the top on both signed-off partitions, and the r29 clock study), r30 (the first release run, and the r31 study of the clock pin's place), r32 (the clock divider beside the clock's entry, studies r32a and r32b), r33 (the release run again, in one ``make``), r34 (late leaves hung nearer, with the ``clk`` pin in its window), r35 (``make signoff`` on main), r36 (the scan shift's cone and the clock pin held to the middle, main from an empty build folder, and the r36b study of the pin at the middle). r06 is the same flow on the RTL with the
reset tlast register, which the placement figures come from. Its worst top path is
again the write-address decode (+14.9 ps, ``s_axil_awaddr[7]`` to
``u_regs/wdata_q[38]``).
