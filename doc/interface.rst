slough-nrx interface specification
==================================

This is what is seen at the ports and registers of slough-nrx and of its
partitions. The function and the arithmetic are in the implementation plan.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - 
     - south
     - main clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - reset, active low, asynchronous
   * - ``s_axis_tdata``
     - in
     - 128
     - clk
     - west
     - two REs per beat
   * - ``s_axis_tuser``
     - in
     - 2
     - clk
     - west
     - pilot flag of each RE
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - west
     - last beat of a tile
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - west
     - 
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - west
     - 
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - west
     - eight LLRs of one RE
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - west
     - last beat of a tile
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - west
     - 
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - west
     - 
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 16
     - clk_ctl
     - north
     - byte address
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``, ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1
     - clk_ctl
     - north
     - 
   * - ``s_axil_wdata``
     - in
     - 32
     - clk_ctl
     - north
     - 
   * - ``s_axil_wstrb``
     - in
     - 4
     - clk_ctl
     - north
     - 
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1
     - clk_ctl
     - north
     - 
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - clk_ctl
     - north
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_rdata``
     - out
     - 32
     - clk_ctl
     - north
     - 
   * - ``irq``
     - out
     - 1
     - clk_ctl
     - north
     - interrupt, active high, level
   * - ``ctl_phase``
     - out
     - 1
     - clk
     - north
     - high in the ``clk`` cycle that ends at a ``clk_ctl`` rising edge
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     - clk
     - south
     - scan chains

AXI4-Lite has no protection signals here. ``s_axil_*`` inputs are sampled and
outputs change only on ``clk_ctl`` edges. Outside logic finds these edges from
``ctl_phase``: a ``clk`` rising edge is a ``clk_ctl`` edge exactly when
``ctl_phase`` was high in the cycle before it.

Scan chains 0 to 3 are the top's own, 4 to 7 the head's (its chains 0 to 3)
and ``8 + 4k`` to ``11 + 4k`` those of lane ``k``.

Sample stream
-------------

Each beat carries two REs, the earlier in bits 63:0.

.. list-table::
   :header-rows: 1

   * - bits of each 64-bit half
     - field
   * - 15:0
     - received I, signed
   * - 31:16
     - received Q, signed
   * - 47:32
     - least-squares estimate I, signed
   * - 63:48
     - least-squares estimate Q, signed

``s_axis_tuser[0]`` is the pilot flag of the earlier RE and ``s_axis_tuser[1]``
that of the later one. A tile is 840 beats, and ``s_axis_tlast`` is high on
beat 840 alone.

- A beat with ``s_axis_tlast`` before beat 840 ends the tile early. The
  partial load is discarded, STATUS.tlast_early is set, and the next beat
  starts a new tile.
- Beat 840 without ``s_axis_tlast`` discards the load. STATUS.tlast_missing is
  set, and every beat up to and including the next one with ``s_axis_tlast`` is
  accepted and dropped. The beat after it starts a new tile.

``s_axis_tready`` is low while the engine is in reset, while the load is not
armed (the other buffer is still in the layers), while the head's input buffer
is full, while a weight copy is pending or running, and, for the first beat of
a tile only, while CTRL.enable is clear or a commit is pending. Once a tile's
first beat is taken, its other beats are taken whatever CTRL.enable does, and
the tile completes. The head holds one beat. ``s_axis_tready`` is never high in
two cycles in a row, so the stream takes at most one beat every two ``clk``
cycles.

LLR stream
----------

Each beat carries the eight LLRs of one RE, ``l[j]`` in bits ``8j+7:8j``, in
the RE order of the input. ``m_axis_tlast`` is high on the tile's last beat
(RE 1679). ``m_axis_tvalid`` is low in reset. A beat, once valid, stays valid
with the same data until it is taken.

The head keeps up to five LLR beats, four in its output buffer and one on the
port. The unload issues a read only for a free place, so when all five are
waiting it pauses and resumes as beats are taken. No beat is lost, repeated or
reordered, however long ``m_axis_tready`` stays low. When no beat is ready,
``m_axis_tvalid`` is low and ``m_axis_tready`` is ignored.

Registers
---------

The registers sit on ``clk_ctl``. Addresses are byte addresses of 32-bit
words. A write must have every ``s_axil_wstrb`` bit set: a write with any strobe
low changes nothing and is answered SLVERR. An address not listed is answered
SLVERR, and its reads return 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - CTRL
     - RW
     - 0
     - [0] enable, [1] irq_enable
   * - 0x0004
     - STATUS
     - RO, W1C
     - 0
     - [0] busy (RO), [8] tlast_early, [9] tlast_missing, [10] bank_conflict, [16] tile_done
   * - 0x0008
     - DILATION
     - RW
     - 0x5555_5555
     - layer ``L``: bits ``4L+1:4L`` dt, bits ``4L+3:4L+2`` df
   * - 0x000C
     - QSHIFT
     - RW
     - 0
     - [3:0] sample shift, [11:8] estimate shift
   * - 0x0010 to 0x001C
     - WDATA0 to WDATA3
     - RW
     - 0
     - staging row bits 31:0 to 127:96
   * - 0x0020
     - WADDR
     - RW
     - 0
     - [7:0] row, [9:8] target
   * - 0x0024
     - WCOMMIT
     - WO
     - 
     - any write commits the staging row
   * - 0x0028
     - TILES
     - RO
     - 0
     - tiles completed since reset, wrapping
   * - 0x002C
     - ID
     - RO
     - 0x4E52_5801
     - identification

A dilation field of 0 is taken as 1. Bits not listed read 0 and ignore writes.
An address that is not word-aligned counts as not listed. Writes to the
read-only registers (TILES, ID) are answered OKAY and change nothing, and a
read of WCOMMIT returns 0 with OKAY.
STATUS bits 8 to 16 are sticky and are cleared by writing 1. ``busy`` is high
from the first accepted beat of a tile until its last LLR beat is taken (or
until the beat that discards it), and while a weight copy is running or waits
with CTRL.enable set. A copy owed while the engine is disabled does not make it
busy. ``bank_conflict`` is set when two requests meet at a lane bank port (see
below). ``irq`` is CTRL.irq_enable and any of STATUS bits 8 to 16.

Events reach the registers on a fixed schedule, counted from the ``clk`` edge
that takes the beat:

- ``tile_done`` is set, and TILES counts up, on the first ``clk_ctl`` edge at
  least three ``clk`` cycles after the edge that takes a tile's last LLR beat.
- ``tlast_early`` and ``tlast_missing`` are set on the first ``clk_ctl`` edge at
  least four ``clk`` cycles after the edge that takes the offending beat.
- A read of STATUS accepted on ``clk`` edge ``n`` returns ``busy`` as it stood
  after edge ``n - 4``. For a tile, ``busy`` rises with the edge that takes its
  first beat and falls with the edge that takes its last LLR beat, or the beat
  that discards it. A load discarded by its first beat leaves ``busy`` low.

No event is lost, whatever the phase of ``clk_ctl``.

The slave takes one write and one read at a time, and a write and a read to
different registers are independent. It raises ``s_axil_awready`` and
``s_axil_wready`` together on the first ``clk_ctl`` edge that samples both
valids high while no write response is waiting. A response taken on that
edge still counts as waiting. A write takes effect on the ``clk_ctl`` edge that
accepts it. The response to a read, or to a write other than a commit, is valid
from the ``clk_ctl`` edge that accepts it, and a commit's response from the
sixth ``clk_ctl`` edge after that edge. A write to WCOMMIT with a strobe low is
not a commit.

CTRL may be written at any time. CTRL.enable reaches the head two ``clk``
cycles after the ``clk_ctl`` edge that writes it, so the head sees it before
any later AXI4-Lite write can be accepted. Clearing it never stops a tile that
has started, and the next tile's first beat waits until it is set again.
CTRL.irq_enable acts on ``irq`` from the edge that writes it.

The sequencer reads a layer's DILATION field when the layer starts, so a write
while a tile is in flight changes the layers that have not started yet, and a
write before a tile's last beat is taken applies to all of its layers. QSHIFT
is applied when a beat is quantized, in the cycle after it is taken. A write
during a load changes the beats after it, and which beat is the first to use
the new value is not specified. Both should be written while no tile is in
flight.

Weight load
~~~~~~~~~~~

The targets are 0 (pointwise SRAM, all 128 bits), 1 (tap SRAM 0, bits 63:0 of
the staging row) and 2 (tap SRAM 1, bits 63:0). A write to WCOMMIT asks the head
to write the staging row into row WADDR.row of the target. Its write response
waits for the answer: OKAY if the commit was taken, SLVERR if it was refused.

One arbiter in the head, on ``clk``, decides between a commit and the start of a
tile. A commit is taken only while CTRL.enable, as seen on ``clk``, is clear,
no tile is in flight and no weight copy is running. The head decides in the
first cycle in which it sees the request. It is refused
otherwise, and always for target 3. No other register write is accepted
until the commit has been answered, so the staging row and WADDR stay stable.
The head decides on a commit in one ``clk`` cycle, and in the next cycle
``s_axis_tready`` is low at a tile's start. The answer then travels back to
``clk_ctl`` over several cycles, in which a first beat may be accepted again:
a commit is taken only in a disabled engine, and a first beat only in an
enabled one, so the two never both go ahead. When a commit and a first beat
arrive in the same cycle with the engine disabled, the commit is taken and the
beat waits. With the engine enabled the beat is taken and the commit refused.

The head keeps the embedding and LLR weights and parameter sets in registers.
It copies them from the pointwise SRAM (rows 128 to 152) after every reset and
after every accepted commit, once CTRL.enable is set. The copy, once started,
completes even if CTRL.enable is cleared. A commit that arrives while it runs
is refused. ``s_axis_tready`` stays low from
the reset or the commit until the copy is complete, so every tile is embedded
and unloaded with the weights that were committed before its first beat. When
nothing else holds it, a first beat that waits for CTRL.enable is taken on the
fourth ``clk`` edge after the ``clk_ctl`` edge that sets it, or on the 32nd
when that edge starts a weight copy.
The layers read the SRAMs directly. A copy and the layer reads never meet, because
a copy starts only while no tile is in flight, and a tile starts only after the
copy.

Reset
-----

``rst_n`` is the only reset. It resets both clock domains together, so there is
no reset of one domain alone. It is asserted and released at any time and
passes a two-flop synchronizer on ``clk``, which must run throughout. Counting
the ``clk`` edges that sample ``rst_n`` low as 1, 2 and so on:

- The ``clk`` logic is reset by every edge from the third one that samples
  ``rst_n`` low to the second one that samples it high, and runs normally from
  the third edge that samples it high.
- The register file is reset by the ``clk_ctl`` edges among those edges. The
  first of them is ``clk`` edge 3 or 4.
- The divider has no reset and keeps running. At reset entry it clears its
  toggle. When ``clk`` edge 1 is a ``clk_ctl`` edge, the ``clk_ctl`` edge at
  ``clk`` edge 5 is skipped and that period is stretched to three ``clk``
  cycles. Otherwise the cadence is unchanged. No period is ever shortened.
  ``ctl_phase`` follows the divider throughout.
- ``ctl_phase`` is valid from the first ``clk`` edge after power-up. In
  four-state simulation ``clk_ctl`` is unknown until a reset entry that follows
  at least one ``clk`` edge sampling ``rst_n`` high.

The reset clears every control register in both domains. A tile in flight, its
LLR beats, the sequencer's state and a write or read in flight on AXI4-Lite are
lost, and the AXI4-Lite master must not wait for their responses. This includes
a transfer that completes on the first edge that resets the logic behind its
port, because the ready or valid that allowed it was given before that edge.
The registers take their reset values, the LLR output buffer is emptied and a
weight copy is owed. SRAM contents are kept. A commit cut by the reset may or
may not have written its row, so the master repeats it.

The minimum assertion is 16 ``clk`` cycles, which may start at power-up. The
``clk`` logic then sees 16 reset edges and the register file eight. Every
valid, state and handshake register has a synchronous reset, so one reset edge
clears the ``clk`` logic and one ``clk_ctl`` edge the register file, both sides
of the commit handshake included. The synchronizer adds two cycles and the first ``clk_ctl``
edge in reset comes at ``clk`` edge 3 or 4, so 16 cycles leave a wide margin.
Shorter assertions are neither tested nor supported.

While the logic behind a port is in reset, the port accepts no transfer:
``s_axis_tready`` and ``m_axis_tvalid`` are low while the ``clk`` logic is in
reset, and ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq`` are low while the register file
is in reset, up to the first ``clk_ctl`` edge of normal operation. The first
access after reset may come in the first cycle after ``rst_n`` rises. An
AXI4-Lite transfer offered then is accepted on the second ``clk_ctl`` edge of
normal operation. ``s_axis_tready`` rises once the weight copy that follows
reset and enable is complete.

Partition ports
---------------

Every partition port is registered inside the partition, and every partition
output comes straight from a register. The top registers each boundary signal
again on its own side.

nrx_lane
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset (active low)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``lane_index``
     - in
     - 2
     - static position 0 to 3, tied in the top
   * - ``seq_layer_start``
     - in
     - 1
     - one-cycle pulse: start a layer
   * - ``seq_src_buf``
     - in
     - 1
     - buffer read by the layer (0 = A, 1 = B); the other is written. Sampled
       with ``seq_layer_start``
   * - ``seq_dil_t``, ``seq_dil_f``
     - in
     - 2, 2
     - dilations of the layer, 1 to 3, sampled with ``seq_layer_start``
   * - ``seq_done``
     - out
     - 1
     - high from the layer's last local write. Falls on the edge after the one
       that samples ``seq_layer_start``
   * - ``wt_valid``, ``wt_preload``, ``wt_index``
     - in
     - 1, 1, 4
     - weight broadcast control
   * - ``wt_data``
     - in
     - 200
     - weight broadcast data
   * - ``bank_in_valid``, ``bank_in_write``, ``bank_in_addr``, ``bank_in_wdata``
     - in
     - 1, 1, 10, 128
     - bank port request from the crossbar
   * - ``bank_out_valid``, ``bank_out_rdata``
     - out
     - 1, 128
     - bank port read data
   * - ``halo_out_valid``, ``halo_out_east``, ``halo_out_addr``, ``halo_out_wdata``
     - out
     - 1, 1, 10, 128
     - halo write to the west (``halo_out_east`` = 0) or east neighbour

nrx_head
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset (active low)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``s_axis_*``, ``m_axis_*``
     - 
     - 
     - the top's streams, registered in the head
   * - ``seq_enable``
     - in
     - 1
     - CTRL.enable as seen on ``clk``
   * - ``seq_sample_shift``, ``seq_ls_shift``
     - in
     - 4, 4
     - QSHIFT fields
   * - ``seq_load_start``, ``seq_load_buf``
     - in
     - 1, 1
     - pulse: arm the load of the next tile into buffer ``seq_load_buf``
   * - ``seq_load_done``
     - out
     - 1
     - pulse: the armed load is complete and its last write has landed
   * - ``seq_unload_start``, ``seq_unload_buf``
     - in
     - 1, 1
     - pulse: unload the tile in buffer ``seq_unload_buf``
   * - ``seq_unload_read_done``
     - out
     - 1
     - pulse: the unload's last read has returned
   * - ``seq_tile_done``
     - out
     - 1
     - pulse: the last LLR beat of a tile was taken
   * - ``seq_layer_start``, ``seq_layer``
     - in
     - 1, 3
     - pulse: start the broadcast of layer ``seq_layer``
   * - ``seq_layer_stop``
     - in
     - 1
     - pulse: end the broadcast
   * - ``seq_busy``
     - out
     - 1
     - STATUS.busy
   * - ``seq_tlast_early``, ``seq_tlast_missing``
     - out
     - 1, 1
     - pulse: stream framing error
   * - ``wload_req``, ``wload_target``, ``wload_row``, ``wload_data``
     - in
     - 1, 2, 8, 128
     - weight commit request, held until ``wload_ack``
   * - ``wload_ack``, ``wload_ok``
     - out
     - 1, 1
     - commit answer, held until ``wload_req`` falls
   * - ``xbar_req_valid``, ``xbar_req_write``, ``xbar_req_lane``, ``xbar_req_addr``, ``xbar_req_wdata``
     - out
     - 1, 1, 2, 10, 128
     - crossbar request
   * - ``xbar_rsp_valid``, ``xbar_rsp_rdata``
     - in
     - 1, 128
     - crossbar read data, 6 cycles after the request left the head
   * - ``wt_valid``, ``wt_preload``, ``wt_index``, ``wt_data``
     - out
     - 1, 1, 4, 200
     - weight broadcast

The weight commit uses a four-phase handshake between the register file
(``clk_ctl``) and the head (``clk``): ``wload_req`` rises with its fields
stable, the head raises ``wload_ack`` with ``wload_ok``, ``wload_req`` falls,
then ``wload_ack`` falls.

Bank addresses
~~~~~~~~~~~~~~

``bank_in_addr``, ``halo_out_addr`` and ``xbar_req_addr`` carry the buffer in
bit 9 (0 = A, 1 = B) and the word ``w = 36 t + col`` in bits 8:0. In a halo
write the address is already the neighbour's: lane ``k`` sends the output of
its columns 3 to 5 west to columns 33 to 35 of lane ``k - 1``, and that of its
columns 30 to 32 east to columns 0 to 2 of lane ``k + 1``. Lane 0 sends nothing
west and lane 3 nothing east, and the crossbar joins only neighbours (no wrap
from lane 3 to lane 0). Channel ``c`` of an RE is byte ``c`` (bits
``8c+7:8c``) of its word.

Weight broadcast
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``wt_preload``
     - ``wt_data`` bits
     - content
   * - 1
     - 44:0
     - depthwise parameter set of channel ``wt_index``
   * - 1
     - 108:64
     - pointwise parameter set of output channel ``wt_index``
   * - 0
     - 127:0
     - pointwise column ``i = wt_index``: byte ``o`` is ``Wp[o][i]``
   * - 0
     - 199:128
     - taps of channel ``i``: tap ``k`` in bits ``128+8k+7:128+8k``

A layer's broadcast is 16 preload words (``wt_index`` 0 to 15) followed by the
rotation, ``wt_index`` 0, 1, .., 15, 0, .., one word every cycle with
``wt_valid`` high, until ``seq_layer_stop``. At a lane's ports the first preload
word follows ``seq_layer_start`` by six cycles, and the rotation continues after
``seq_done`` until the top stops it. Other bits of ``wt_data`` are not used.

Where requests meet
-------------------

In normal operation the sequencer keeps the head's accesses and the layers
apart in time. The head writes a tile into the lanes only while no layer runs,
and unloads it before the next tile's layers start, so head requests and halo
writes never meet at a bank port, and STATUS.bank_conflict stays clear. The
table gives every outcome all the same.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - resource
     - requests
     - outcome
   * - head weight SRAMs
     - commit and the first beat of a tile
     - decided by the head's arbiter (weight load above)
   * - head weight SRAMs
     - commit while a tile is in flight (load, layer reads or unload)
     - the commit is refused with SLVERR and the tile is not disturbed
   * - head weight SRAMs
     - commit while the weight copy runs
     - the commit is refused with SLVERR, and the copy completes
   * - head weight SRAMs
     - weight copy and layer reads
     - cannot meet, since a copy starts only with no tile in flight
   * - head weight SRAMs
     - weight copy and the first beat of a tile
     - the beat waits until the copy is complete
   * - CTRL
     - a write while the engine is busy
     - takes effect at once. A started tile completes, and a cleared enable
       holds only the next tile's first beat
   * - DILATION, QSHIFT
     - a write while a tile is in flight
     - DILATION from the next layer start, QSHIFT from a beat that is not
       specified (registers above)
   * - any register
     - a read and a write accepted on one edge
     - the read returns the value from before the write. For WCOMMIT it
       returns 0 and for an unlisted address 0 with SLVERR
   * - STATUS
     - a write of 1 and a new event for one bit on one edge
     - the bit stays set, and a read on that edge returns it clear
   * - WCOMMIT
     - a second commit, or any other write, while a commit waits
     - not accepted until the first commit has been answered. Reads are
       served meanwhile
   * - head crossbar port
     - an unload read and a load write in one cycle
     - the read goes first and the write takes the next free cycle. Unload
       reads are at least four cycles apart
   * - lane bank port
     - head request and a halo write in one cycle
     - the head request is served. The halo write is dropped and
       STATUS.bank_conflict is set
   * - lane bank port
     - halo writes from both neighbours in one cycle
     - the one from the west neighbour is served, the other dropped, and
       STATUS.bank_conflict is set
   * - lane bank SRAMs
     - any bank port request and the lane's own layer write
     - the bank port request goes first and the layer write follows in a later
       cycle. Both land
   * - lane bank SRAMs
     - bank port read and the lane's window fetch reads
     - the bank port read is served and both fetch reads wait
   * - lane bank SRAMs
     - bank port write and a window fetch read of the same SRAM
     - the write is served and the fetch read waits
   * - LLR output buffer
     - full (five beats waiting)
     - the unload pauses until a beat is taken. No beat is lost
   * - LLR output buffer
     - empty
     - ``m_axis_tvalid`` is low
   * - sample input buffer
     - full (one beat held)
     - ``s_axis_tready`` is low
