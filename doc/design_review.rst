Design review
=============

The plan was read against the requirements by readers who had no part in it.
Each row is a failing case that they showed, the fix now in the implementation
plan or the interface specification, and the test or run that covers it. A
second reading of the plan (rows S1 to S5) worked through mode changes, resets
and the workload. A third reading (rows F1 to F5) took the revised floorplan, in
which the head is a column on the west side and the lanes ring the crossbar
band, and counted pins, tracks, wires and clock stages against it. Rows V1 to
V12 are the places where requests meet on one address or resource, and the
resets, for which the interface specification left the outcome open. Each now
has its rule there and a bench run or assertion that checks it. Rows M1 and M2
are the mutants that survive the top's mutant run, which no test at the ports
can catch. Rows M3 to M8 are the survivors of the partitions' mutant runs (the
head's survivors 2, 21, 91 and 107, the lane's 12 and 13). M3 to M5 show at the
ports and are now caught by the bench's own runs. M6 to M8, like M1 and M2,
change no port and are caught by white-box checks.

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
     - bench runs ``edges`` and ``powerup`` (random start state); on the
       netlists, sign-off's gatesim check (the bench from three random starts
       and from all ones, passed at every level in the release runs r30 and
       r33, and in r35 on main) and
       the latency bench's stalls run from a random start state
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
     - flat insertion and skew script on the routed design, still open
       (``clock_tree`` in the open items, r11)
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
     - bench runs at the RTL's ``PW_MACS`` of 12. No run at 16 or 24 has been
       made, because the bench may not override a parameter
   * - R8
     - Forcing the divider's gate open in reset gives one ``clk_ctl`` period of
       888.9 ps that no timing run sees.
     - moderate
     - The divider keeps dividing through reset, and a reset-entry pulse can
       only lengthen one period.
     - bench runs ``reset`` and ``powerup``, and the clk_ctl period assertion
       in every run; four-state run (``make four-state``)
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
   * - V1
     - CTRL.enable is set and cleared again at once, and a commit arrives
       while the weight copy reads rows 128 to 152 of the pointwise SRAM.
     - serious
     - The commit is refused with SLVERR, and a started copy completes.
     - bench run ``conflicts`` (the refused commit carries a layer row with
       wrong data, and both later tiles are exact)
   * - V2
     - A copy could meet the layer reads, or a tile could start on a copy
       that is still running.
     - moderate
     - They cannot meet: a copy starts only with no tile in flight, and the
       first beat waits for the copy.
     - bench runs ``update``, ``reset`` (copy after reset) and ``powerup``
   * - V3
     - CTRL is written in the layers and the unload, with enable cleared and
       set and irq_enable toggled.
     - moderate
     - A CTRL write takes effect at once. A started tile completes, and a
       cleared enable holds only the next first beat. The head sees enable
       before any later AXI4-Lite write is accepted.
     - bench runs ``conflicts`` and ``commit`` (commits right after each
       enable and disable)
   * - V4
     - DILATION or QSHIFT is written while a tile is in flight.
     - moderate
     - DILATION is read at each layer start, QSHIFT when a beat is quantized,
       so both should be written between tiles.
     - bench run ``conflicts`` (DILATION in the load and in the unload, QSHIFT
       after the last beat)
   * - V5
     - A read and a write of one register are accepted on one edge, for
       every register, WCOMMIT and an unlisted address.
     - minor
     - The read returns the value from before the write.
     - bench run ``registers``
   * - V6
     - A write of 1 to a STATUS bit meets a new event for that bit on one
       edge.
     - moderate
     - The bit stays set, and a read on that edge returns it clear. The event
       latencies are given in clk cycles from the beat.
     - bench run ``conflicts`` (twelve offsets around a framing error, and
       irq at the end of a tile)
   * - V7
     - A register write or a read arrives while a commit waits for its
       answer.
     - moderate
     - Writes wait for the answer, reads are served.
     - bench run ``commit``
   * - V8
     - At a lane bank, a head request meets a halo write, or the bank port
       meets the lane's own layer write or its window fetch reads.
     - moderate
     - The bank port is served first and the lane's own accesses wait. A halo
       write that meets a head request is dropped and sets
       STATUS.bank_conflict, which the sequencer's schedule never allows.
     - every bench run checks that STATUS.bank_conflict stays clear, and the
       lanes' own accesses wait in every layer of ``workload`` and ``edges``,
       whose LLRs are exact. A dropped halo write cannot be made from the
       top's ports
   * - V9
     - At the head's crossbar port, an unload read meets a load write.
     - minor
     - The read goes first and the write takes the next free cycle.
     - bench runs ``workload`` and ``stalls`` (unload and load overlap)
   * - V10
     - The LLR output buffer is full or empty, or the sample input buffer is
       full.
     - moderate
     - A full LLR buffer pauses the unload, an empty one keeps
       ``m_axis_tvalid`` low, and ``s_axis_tready`` is never high in two
       cycles in a row.
     - bench run ``stalls`` (a long stall released with ``m_axis_tready``
       high gives exactly five beats in a row), and the stream assertions in
       every run
   * - V11
     - The reset's synchronizer delay, its effect on each domain and its
       minimum length were not given, so a port could take a transfer while
       the logic behind it was still in reset.
     - serious
     - One reset for both domains, with the edges that reset each domain and
       a minimum of 16 clk cycles derived from the synchronizer, the divider
       and the commit handshake.
     - the reset assertion in every run, which models the synchronizer; bench
       runs ``reset`` (alone, in an idle engine with every register set and
       ``irq`` high, and in mid-traffic on both streams and AXI4-Lite) and
       ``powerup`` (from power-up over a random state, and in each cycle of a
       commit handshake, of a framing event and of an enable), all at 16
       cycles
   * - V12
     - An access is offered in the first cycle after reset.
     - moderate
     - It is accepted on the second clk_ctl edge of normal operation.
     - bench runs ``reset`` and ``powerup``
   * - M1
     - The clock at the gate of one residual byte register (lane 3, word slot
       1, byte 6) is inverted, so the byte is written half a cycle early.
     - minor
     - None in the RTL. The argument at the ports still holds. A slot byte is
       read at least one edge after it is written, and a slot is refilled at
       least five cycles after it retires, so the early write changes no port
       in any cycle. A white-box check in the testbench now catches the
       mutant. The sign-off bench may not reach inside the design, so the
       check is built only with ``WHITE_BOX`` defined, and the top's mutant
       run still counts the mutant as a survivor.
     - the testbench's residual slot check (every slot byte of every lane
       changes only at a rising edge of ``clk``), which fails run
       ``saturate`` on the mutant and passes every run on the RTL. The top
       mutant run lists it as survivor 1 of the draw.
   * - M2
     - The reset value of ``wt_valid_q`` in lane 1 is stuck at 1.
     - minor
     - None in the RTL. The argument at the ports still holds. The one-hot
       weight index is cleared in reset and the lane is idle, so the extra
       valid cycles only rotate the depthwise result ring, whose old contents
       are never read. A white-box check in the testbench now catches the
       mutant. It is built only with ``WHITE_BOX`` defined, as for M1, and
       the top's mutant run still counts the mutant as a survivor.
     - the testbench's weight valid check (``wt_valid_q`` of every lane is low
       after each edge in the lane's reset and otherwise follows
       ``wt_valid`` one cycle late), which fails run ``registers`` on the
       mutant and passes every run on the RTL. The top mutant run lists it
       as survivor 28 of the draw.
   * - M3
     - In the LLR requantizer of the even LLRs, the term ``~triplet[1]`` of
       ``select_two`` in Booth digit 2 is stuck at 0. A scale whose bits 5:3
       are 100 then loses the digit's -2, and the product is 32 times the sum
       too large.
     - moderate
     - None in the RTL. The LLRs at the ports show the fault, but no case gave
       an even LLR such a scale (only LLR 3 of the edges case and LLR 7 of the
       update case had one, and those go through the other requantizer). The
       case generator now gives LLR 0 of the edges case the scale 0x161
       instead of the calibrated 0x171, which changes LLR 0 in 1,197 of the
       case's 1,680 beats.
     - bench run ``edges``, which fails on the mutant at the first LLR beat
       and passes on the RTL. The head's mutant run now counts it as caught
       by ``edges``.
   * - M4
     - The ``commit_wait`` term of the first beat's ready is stuck at 0, so
       with the engine enabled ``s_axis_tready`` is offered to a first beat in
       the cycle after the head decides a commit, which the interface
       specification forbids while a commit is pending.
     - minor
     - None in the RTL. The commit is refused either way, so run ``commit``
       saw only the right answers. The head sees a commit two ``clk`` cycles
       after the ``clk_ctl`` edge that takes WCOMMIT and decides it in that
       cycle. The run now checks ``s_axis_tready`` low in the next cycle for
       each of its commits around single-beat tiles. Enable is cleared and set
       just before them, so that the alternating ready would be high in that
       cycle if the hold were missing.
     - bench run ``commit``, which fails on the mutant and passes on the RTL.
       The head's mutant run now counts it as caught by ``commit``.
   * - M5
     - ``last_q`` is inverted in ``start_next``. After a beat with
       ``s_axis_tlast`` that ends a tile early, ``s_axis_tready`` is offered
       for one cycle whatever CTRL.enable does, so the next tile's first beat
       can be taken with the engine disabled.
     - moderate
     - None in the RTL. No run ended a tile early with the engine disabled and
       the next beat waiting, and after a complete tile ready stays low in
       that cycle anyway. Run ``framing`` now starts a tile, clears enable,
       ends the tile early with ``s_axis_tlast`` and offers the next tile's
       first beat at once, which must not be taken.
     - bench run ``framing``, which fails on the mutant and passes on the RTL.
       The head's mutant run now counts it as caught by ``framing``.
   * - M6
     - ``fill_valid_2`` takes a constant 1 in place of ``fill_valid_1``
       outside reset, so from reset until the next weight copy the first
       embedding weight row is loaded in every cycle from the pointwise read
       register.
     - minor
     - None in the RTL. The first beat waits until the copy after reset is
       complete, and the copy loads the row again from SRAM row 128 at its own
       edge, so the values in between are never used. After a copy the row
       count rests at 25, which selects no row and ends no copy, so the
       mutant changes no port. A white-box check in the testbench now catches
       it, built only with ``WHITE_BOX`` as for M1.
     - the testbench's head weight set check (the embedding and LLR sets
       change only at an edge inside a weight copy), which fails run
       ``powerup`` on the mutant and passes every run on the RTL. The head's
       mutant run still lists it as survivor 107.
   * - M7
     - The chip enable of bank SRAM 3 (buffer B, odd words) in lane 0 is stuck
       at 1, so the SRAM reads the lane's write row in every cycle without an
       access.
     - minor
     - None in the RTL. A write still needs the write enable, which is high
       only for a write at that SRAM, and every reader takes the SRAM's data
       in the cycle after its own read (the window's landing registers and
       the bank port's output register), when the word is the one it asked
       for. Only the SRAM's power changes. A white-box check now catches the
       mutant, built only with ``WHITE_BOX``.
     - the testbench's bank SRAM check (each bank SRAM of every lane is
       enabled exactly in the cycles in which the bank serves an access at
       it), which fails run ``edges`` on the mutant and passes every run on
       the RTL. The lane's mutant run still lists it as survivor 12.
   * - M8
     - The reset term of the weight register's clock gate in lane 0 is
       inverted, so the gate is closed in reset and open in every cycle
       outside it.
     - minor
     - None in the RTL. The broadcast runs without a gap from the preload to
       ``seq_layer_stop``, so in a layer the register takes the same words. In
       reset the one-hot index is not cleared, and outside the layers the
       register follows the head's free-running index. Every reader
       qualifies it with ``wt_valid_q`` or with a signal that follows from it
       (a launch token, a depthwise go or ``act_valid``), none of which is set
       there. Only power changes. A white-box check now catches the mutant,
       built only with ``WHITE_BOX``.
     - the testbench's weight register check (the one-hot index is zero after
       every edge in the lane's reset, and outside reset the register changes
       only at an edge that takes a valid word), which fails run
       ``registers`` on the mutant and passes every run on the RTL. The lane's
       mutant run still lists it as survivor 13.
