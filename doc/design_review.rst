Design review
=============

The plan was read against the requirements by readers who had no part in it.
Each row is a failing case that they showed, the fix now in the implementation
plan or the interface specification, and the test or run that covers it. A
second reading of the plan (rows S1 to S5) worked through mode changes, resets
and the workload. A third reading (rows F1 to F5) took the revised floorplan, in
which the head is a column on the west side and the lanes ring the crossbar
band, and counted pins, tracks, wires and clock stages against it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - ``m_axis_tready`` low for 10,000 cycles in the unload/load overlap. A
       fixed read schedule loses LLR beats, and layer 0 of the next tile
       overwrites the buffer still being unloaded. A gap in ``s_axis_tvalid``
       makes a load slot write an empty word.
     - serious
     - LLR output FIFO with credits. Unload reads only with a credit, load
       writes only for an embedded RE. Load and unload stall independently.
       The next tile's layers wait for the last unload read.
     - bench run ``stalls``
   * - R2
     - The register file answers OKAY to a commit while the head takes the
       first beat of a tile in the same cycle. Commit and embedding reads then
       meet on the weight SRAM.
     - serious
     - One arbiter in the head decides commit against tile start. A commit is
       taken only while disabled and idle, and the write response waits for
       the answer (OKAY or SLVERR).
     - bench run ``commit``
   * - R3
     - A hardened lane cannot tell that it is lane 0 or 3. With random SRAM
       contents the outer halo columns feed wrong data into the tile's edge
       subcarriers.
     - serious
     - Static input ``lane_index``, tied per instance. The window fetch zeroes
       columns beyond the tile, and the crossbar never wraps halo traffic.
     - bench run ``edges``; gate-level runs from random starts (not run yet)
   * - R4
     - Embedding and LLR need 1,664 weight bits every 4 cycles, and the weight
       SRAM gives 512. The overlap phase then takes 21,840 cycles and a tile at
       ``PW_MACS`` = 12 misses 93,750 cycles.
     - serious
     - The embedding and LLR sets (about 2,700 bits) are held in head
       registers, copied from the SRAM.
     - ``FIGURE tile_cycles`` of the workload run; bench run ``update``
   * - R5
     - Top registers clocked at about 350 ps against partition registers at
       570 ps: 220 ps of flat skew and hold misses at about 1,740 boundary
       endpoints.
     - serious
     - Top registers balanced to the partitions' mean register arrival within
       50 ps. Partition interior 270 to 320 ps, pin budget 250 ps.
     - flat insertion and skew script on the routed design (not run yet)
   * - R6
     - A channel's depthwise and pointwise parameter rows sat in one SRAM pair
       at one address, so a 16-cycle preload needed 32 reads.
     - moderate
     - The two tap SRAMs are read at separate addresses in the preload, with
       the pointwise sets in rows 128 to 255 of tap SRAM 0.
     - workload run (distinct sets in every channel and layer)
   * - R7
     - At ``PW_MACS`` = 12 or 24 a fixed layer length in the top ends a layer
       before the lanes finish, and the RE period is not a whole number of
       cycles.
     - moderate
     - A layer ends when all four lanes report done. The broadcast is a
       16-cycle rotation whatever ``PW_MACS`` is, and each lane schedules its
       own bank slots.
     - lane unit runs at 12, 16 and 24; bench at the chosen value
   * - R8
     - Forcing the divider's gate open in reset gives one ``clk_ctl`` period of
       888.9 ps that no timing run sees.
     - moderate
     - The divider keeps dividing through reset, and a reset-entry pulse can
       only lengthen one period.
     - bench run ``reset``; four-state run (``make four-state``)
   * - R9
     - A 32-bit bias of 0x7FFF_FFF0 plus a sum of 20 wraps and saturates to
       -128 where the model gives 127.
     - moderate
     - Biases are 24 bits, sign-extended.
     - bench run ``saturate``
   * - R10
     - The head's west edge lay on the die edge, and every port needs a buffer.
     - moderate
     - A strip of about 10 um west of the head holds the port buffers.
     - own floorplan check (pin sides) on the placed top
   * - R11
     - signoff's utilisation_pct counts the SRAMs (43% of a lane's core), so 52%
       by that figure is impossible.
     - moderate
     - Utilization is standard-cell area over the core less macros and halos,
       measured by our own script.
     - own floorplan check (utilization) in CI
   * - R12
     - A 100 um lane is 370.37 rows, so mirrored copies land off the top's
       rows and tracks.
     - moderate
     - Partition outlines on an 8.64 um by 1.728 um grid.
     - own floorplan check (outline grid)
   * - R13
     - The locked cell counts are twice the plan's, so the size check would pass
       a lane of 69,000 cells that cannot fit its outline.
     - moderate
     - No change. The locked figure is a ceiling. Size is held by the planned
       counts, the utilization target and the die area that joins the limits
       at RTL freeze.
     - cell counts per level in the README; the miss is listed as open
   * - S1
     - New embedding and LLR weights are committed between tiles, but the copy
       into head registers was made at the start of a load phase that had
       already begun, so the next tile is embedded with the old weights.
     - serious
     - The copy is made after every reset and every accepted commit, once the
       engine is enabled, and ``s_axis_tready`` stays low until it is complete.
     - bench run ``update``
   * - S2
     - A reset of the engine in mid-tile leaves the sender mid-tile, and every
       later tile straddles two real tiles.
     - serious
     - ``s_axis_tlast`` must be on beat 840. An early ``tlast`` discards the
       partial load and a missing one drops beats through the next ``tlast``.
       Both set a STATUS bit.
     - bench run ``framing``
   * - S3
     - Clearing CTRL.enable in mid-load stops ``s_axis_tready``, the tile never
       completes, and every later commit is refused.
     - serious
     - CTRL.enable blocks only the first beat of a tile. A started tile
       completes, after which commits are taken.
     - bench run ``commit``
   * - S4
     - ``ctl_phase`` could mark the cycle after a ``clk_ctl`` edge instead of
       the one before it, which halves the AXI4-Lite window of a neighbour that
       gates its clock with it.
     - moderate
     - ``ctl_phase`` is high in the ``clk`` cycle that ends at a ``clk_ctl``
       rising edge. The bench drives AXI4-Lite from ``ctl_phase`` alone.
     - every bench run (AXI4-Lite timing taken from ``ctl_phase``)
   * - S5
     - The workload was one tile. It tested neither sustained throughput nor
       the overlap of unload and load, nor the interlock that keeps layer 0 of
       tile t+1 from overwriting tile t.
     - moderate
     - The workload is six tiles back to back, held to 562,500 cycles, and a
       run stalls the LLR stream until the next load has finished.
     - bench runs ``workload`` and ``stalls``
   * - F1
     - The lanes' broadcast and halo pins sat on their east edges, so 602
       nets (206 broadcast, 2 x 140 halo, 116 AXI4-Lite) had to run down the
       10.368 um channel between lanes 0 and 1 into the band, against about
       472 usable vertical tracks. M7 over a lane cannot take them sideways.
     - serious
     - Every lane port is on the lane's south edge, in the east 120 um, on M5,
       facing the band. The channel keeps only the top's own north and south
       pins, which now run on M7 over the lanes.
     - own floorplan check (pin sides); top global routing (r11)
   * - F2
     - The clock budget does not add up at its own figures. The lane's clock
       view spans 203 to 336 ps from its pin, against a window of 270 to 320
       ps. Balanced on the mean, the lane pin lands at 276 ps (budget 250) and
       its latest register at 612 ps (cap 595).
     - moderate
     - None in this pass. The partition trees must be narrowed before the
       budget can be restated. The miss is listed under ``clock_tree``.
     - flat timing (insertion and skew)
   * - F3
     - The top's pins were placed before its grid, whose M5, M6 and M7 straps
       run out to the die's edges, so about 14 north pins would land on a
       strap.
     - moderate
     - The top's pins are on M4 (west) and M7 (north and south), with every
       M7 strap pair excluded from the pin windows. M4 has no straps.
     - top detailed routing and LVS (r11)
   * - F4
     - The outline held only for lane areas within about 1% of the measured
       one: 0.6% less rounded the lane to 16 rows and broke the head column's
       height, 1.5% more broke the 1.2:1 aspect.
     - moderate
     - The lane is fixed at 17 rows and only its width is solved, and the top
       floorplan stops with both figures when the head and the lanes and band
       differ in height. The aspect margin stays small (3.456 um of width).
     - top floorplan stage
   * - F5
     - The head's clock pin may land anywhere in its 120 um east window, up to
       60 um from the band's centre line, which makes its trunk branch about
       55 ps longer than the lanes'.
     - minor
     - None in this pass. The trunk adds a middle stage for the head, and the
       lanes are padded to match.
     - top clock tree (r11)
