slough-nrx implementation plan
==============================

slough-nrx is the neural OFDM receiver engine of the baseband test chip. It
takes one tile of 14 symbols by 120 subcarriers from the FFT front end, embeds
each resource element (RE) into 16 INT8 channels, runs eight residual
depthwise-separable layers over the tile and streams eight INT8 log-likelihood
ratios (LLRs) per RE to the channel decoder. It replaces channel estimation,
equalization and demapping with one learned network.

The block is built in ASAP7 at 1.125 GHz (888.9 ps). It is one top level
(``slough_nrx``), one head partition (``nrx_head``, instance ``u_head``) and
four lane partitions (``nrx_lane``, instances ``u_lane0`` to ``u_lane3``),
with 19 SRAMs. The RTL is Verilog. Synthesis uses OpenROAD-flow-scripts, and
the stages from floorplan to extraction are our own Tcl scripts.

Ports, registers and the rules that verification needs are in the interface
specification. This document gives the function, the
arithmetic, the schedule, the clocks and the physical plan.

Levels and size
---------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - planned cells
     - SRAMs
   * - ``slough_nrx``
     - top
     - about 6,000 own
     - none
   * - ``nrx_head``
     - ``u_head``
     - about 81,000
     - one 256x128, two 256x64
   * - ``nrx_lane``
     - ``u_lane0`` to ``u_lane3``
     - about 60,000 each
     - four 256x128 each

The size parameter is ``PW_MACS``, the number of pointwise MACs per lane. It is
a parameter of ``nrx_lane`` alone, accepted from 12 to 24. The planned cells
are the corrected figures from the first synthesized netlists (r01 to r03):
the requantizers, the window and the parameter registers, which ``PW_MACS``
does not scale, make up most of each partition, and the -noabc synthesis
script adds about 15% to the lane. The first plan's 23,000 and 18,000 had
left those units out. The top instantiates
both partitions without a parameter override, so the default in
``nrx_lane`` is the design's value. The design is built with ``PW_MACS`` = 12.

Function
--------

Tile and data order
~~~~~~~~~~~~~~~~~~~

A tile holds 14 symbols (``t`` = 0 to 13) by 120 subcarriers (``f`` = 0 to
119), 1,680 REs. REs arrive and leave in the order ``n = 120 t + f``.
Each input RE carries four signed 16-bit values (received I and Q, and the
least-squares channel estimate LS I and LS Q) and a pilot flag.

Arithmetic
~~~~~~~~~~

Activations and weights are signed INT8. Every multiply-accumulate uses radix-4
Booth recoding of the activation, carry-save accumulation to 32 bits and one
carry-propagate add per result (Computer Architecture, appendix J, sections J.2
and J.9). Narrowing saturates in two's complement, as in the course notes on
ALU and integer arithmetic (overflow detection).

The functions below are exact, and the reference model implements them bit for
bit.

``sat8(v)``
   ``v`` clamped to -128 .. 127.

``quant(x, s)``
   The input quantizer. ``x`` is a signed 16-bit sample, ``s`` a shift of 0 to
   15. The result is ``sat8((x + r) >> s)`` with ``r = 2^(s-1)`` for ``s`` > 0
   and 0 otherwise, and an arithmetic shift.

``requant(acc, m, s)``
   The requantizer. ``acc`` is the signed 32-bit accumulator, which starts at
   the 24-bit bias sign-extended. ``m`` is an unsigned 16-bit scale and
   ``s`` an unsigned 5-bit shift. The product ``p = acc * m`` is exact (48 bits,
   signed). The result is ``sat8((p + r) >> s)`` with ``r = 2^(s-1)`` for ``s``
   > 0 and 0 otherwise, computed without overflow and shifted arithmetically.
   This rounds half up.

A 24-bit bias plus at most 16 products of two INT8 values stays inside 32 bits,
so the accumulator never wraps. Saturation happens only where a result is
narrowed to INT8.

Embedding
~~~~~~~~~

The head quantizes each RE's inputs: ``in0 = quant(I, QSHIFT.sample)``,
``in1 = quant(Q, QSHIFT.sample)``, ``in2 = quant(LS I, QSHIFT.ls)``,
``in3 = quant(LS Q, QSHIFT.ls)``, and ``in4 = 127`` for a pilot and 0
otherwise. Channel ``c`` (0 to 15) of the embedded RE is::

    x0[c] = requant(be[c] + sum_k We[c][k] * in_k, me[c], se[c])     k = 0..4

Residual layers
~~~~~~~~~~~~~~~

Layer ``L`` (0 to 7) has a time dilation ``dt`` and a frequency dilation
``df``, each 1, 2 or 3 (register DILATION). The filter is a correlation
without a flipped kernel: tap ``k`` (0 to 8) reads the neighbour at ``(t + (k div 3 - 1) dt, f + (k mod 3 -
1) df)``, and a neighbour outside the tile (``t`` outside 0..13 or ``f``
outside 0..119) reads zero. For each RE and channel::

    d[c] = requant(bd[L][c] + sum_k Wd[L][c][k] * x[c](neighbour k), md[L][c], sd[L][c])
    a[c] = max(d[c], 0)
    p[o] = requant(bp[L][o] + sum_i Wp[L][o][i] * a[i], mp[L][o], sp[L][o])    i = 0..15
    y[o] = sat8(x[o] + p[o])

Every layer reads the whole tile of layer ``L`` and writes the whole tile of
layer ``L + 1``.

LLR layer
~~~~~~~~~

After the eighth layer the head computes for each RE, with ``j`` = 0 to 7::

    l[j] = requant(bl[j] + sum_c Wl[j][c] * y[c], ml[j], sl[j])

and sends ``l[0]`` to ``l[7]`` as one 64-bit beat.

Weight memory map
~~~~~~~~~~~~~~~~~

Byte ``n`` of a row is bits ``8n+7:8n``. Bits of a row outside the listed
fields are not read. Weights are written over AXI4-Lite, a row at a time (interface
specification, weight load). A parameter set is a bias (bits 23:0), a scale
(bits 39:24) and a shift (bits 44:40), 45 bits.

.. list-table:: Pointwise weight SRAM, 256 x 128 (target 0)
   :header-rows: 1

   * - rows
     - content
   * - ``16 L + i``
     - column ``i`` of layer ``L``: byte ``o`` is ``Wp[L][o][i]``
   * - 128 + ``k`` (k = 0..4)
     - byte ``c`` is ``We[c][k]``
   * - 133 + ``j`` (j = 0..7)
     - embedding parameter sets of channel ``2j`` (bits 44:0) and ``2j+1`` (bits 108:64)
   * - 141 + ``j`` (j = 0..7)
     - byte ``c`` is ``Wl[j][c]``
   * - 149 + ``j`` (j = 0..3)
     - LLR parameter sets of LLR ``2j`` (bits 44:0) and ``2j+1`` (bits 108:64)

.. list-table:: Tap SRAMs, 256 x 64 each (targets 1 and 2)
   :header-rows: 1

   * - SRAM, rows
     - content
   * - tap SRAM 0, ``16 L + c``
     - byte ``k`` (k = 0..7) is ``Wd[L][c][k]``
   * - tap SRAM 1, ``16 L + c``
     - bits 7:0 are ``Wd[L][c][8]``, bits 52:8 the depthwise parameter set of layer ``L``, channel ``c``
   * - tap SRAM 0, ``128 + 16 L + c``
     - bits 44:0 are the pointwise parameter set of layer ``L``, output channel ``c``

Rows not listed are not read.

Schedule
--------

A tile passes through three phases. The lanes run in lockstep on commands from
the top's sequencer.

Load
   The head accepts two REs per 128-bit beat, embeds one RE every 4 cycles (20
   MACs) and writes each RE's 16 channels as one 128-bit word through the
   crossbar into its owner lane's buffer. An RE within three columns of a lane
   boundary is written into the neighbour lane's halo column too, so a load
   makes 1,680 + 14 x 18 = 1,932 bank writes.

Layers
   Eight layers. Each lane computes its 14 x 30 REs, reading layer ``L`` from
   one buffer and writing layer ``L + 1`` to the other, and sends its edge
   columns to its neighbours' halo columns.

Unload
   The head reads each RE's 16 channels through the crossbar, computes its
   eight LLRs (32 MACs, one RE every 4 cycles) and sends one beat per RE.

Tile ``t`` uses buffer ``t mod 2`` for its load. After eight layers (an even
number) its result is in the same buffer, and the unload reads it there. The
unload of tile ``t`` therefore overlaps the load of tile ``t + 1``, which
fills the other buffer.

Sequencer rules
~~~~~~~~~~~~~~~

- The load of tile ``t + 1`` is armed when the layers of tile ``t`` are done.
  The first load after reset is armed at once.
- The layers of tile ``t`` start when its load is done and the last unload read
  of tile ``t - 1`` has returned, because layer 0 writes the buffer that tile
  ``t - 1`` is unloaded from.
- The unload of tile ``t`` starts when its layers are done. Its reads follow
  those of tile ``t - 1``.
- A layer ends when all four lanes report done. The sequencer then waits 4
  cycles, so that the last halo write has landed, and starts the next layer. It
  does not count a layer's cycles.

Both streams can stall at any time, and load and unload stall independently.
The head issues a load write only for an embedded RE, and an unload read only
with room for its result in the LLR output FIFO (credits). Once issued, a read
returns at its fixed latency.

Lane pipeline
~~~~~~~~~~~~~

Each lane processes its REs column by column: ``t`` = 0 to 13 of local column
3, then of column 4, and so on to column 32.

- Parameter preload: at layer start the head broadcasts each channel's
  depthwise and pointwise parameter sets, one channel a cycle, for 16 cycles.
- Weight rotation: then, until the layer ends, the head broadcasts in each
  cycle one pointwise column ``i`` (128 bits) and the nine taps of channel
  ``i`` (72 bits), with ``i`` rotating 0, 1, .., 15.
- Window fetch reads the nine dilated neighbours of each RE from the input
  buffer (two SRAMs, so two reads a cycle). It gives zero outside the tile in
  time, and lane 0 gives zero west of column 3 and lane 3 east of column 32,
  whatever the SRAMs hold. A lane knows its place from its static input
  ``lane_index``.
- Depthwise unit: ``ceil(PW_MACS / 16)`` engines of 9 MACs. An engine computes
  channel ``i`` of one RE in the cycle in which tap set ``i`` is broadcast,
  requantizes it and applies ReLU.
- Pointwise array: ``PW_MACS`` MACs, output stationary. MAC ``m`` in pass
  ``q`` owns output pair ``n = q PW_MACS + m``, that is output channel ``n mod
  16`` of the lane's RE number ``n div 16``, and accumulates ``Wp[o][i] a[i]``
  as column ``i`` goes by. A pass takes 16 cycles, so an RE costs ``256 /
  PW_MACS`` cycles.
- Requantization, the residual add, the write into the output buffer and the
  halo sends complete the RE. The fakeram has no write mask, so an RE is
  written as a whole 128-bit word once all its 16 channels are known.

Lane scheduling details:

- The depthwise engines start an RE period when the weight register holds
  ``wt_index`` 14, so that channel 0 of the RE meets tap set 0. The rotation
  must run without a gap from the preload to ``seq_layer_stop``, because a
  lane cannot tell a missing word from a late one.
- Depthwise results wait in a small ring of 16-byte slots (2 at
  ``PW_MACS`` = 16, 3 at 12, 5 at 24) until the pointwise passes that read
  them are done.
- An RE's word slot holds its centre word (tap 4) for the residual add, takes
  the 16 output bytes in place and then serves as the write queue. Local
  writes and halo sends leave in RE order, at most one of each per cycle.
- Bank-port requests from the crossbar always win. A window read yields to a
  bank write on its own SRAM and to every bank read, and the lane's own write
  yields to any bank request.
- ``seq_done`` is low after reset, rises when the layer's 420 words are written
  and the halo register is empty, and falls on the edge after the one that
  samples ``seq_layer_start``.

Head scheduling details:

- ``s_axis_tready`` is offered at most every other cycle, because a beat is
  framed in the cycle after it is taken. The embedding takes one beat every 8
  cycles, so this costs no throughput.
- The head schedules its own crossbar port. Unload reads go first and at least
  4 cycles apart, and an RE's owner write goes before its halo write.
- The embedding and LLR sums are held exactly in 25 bits (a 24-bit bias plus at
  most 16 products) and sign-extended to the requantizer's 32-bit input.
- ``m_axis_tready`` is the one input used before a register, since a beat must
  stay valid until it is taken.
- A discarded load leaves the tile count at the beat that discards it. Writes
  already issued stay in the buffer and are overwritten by the next tile. The
  load stays armed and no ``seq_load_done`` is given.

At ``PW_MACS`` = 16 a layer takes about 16 + 420 x 16 + drain = 6,780 cycles
and a tile about 8 x 6,780 + 6,720 = 61,000 cycles between tile starts. At the
design's 12 an RE takes 256 / 12 = 21.3 cycles, a layer about 16 + 420 x 21.3 +
drain = 9,020 cycles and a tile about 8 x 9,020 + 6,720 = 78,900 cycles between
tile starts. From a tile's first beat to its last LLR beat its unload adds
about 6,720 cycles more, which is what the workload run measures. Six
tiles of a 20 MHz carrier at 30 kHz spacing must fit in one 0.5 ms slot, which
is 562,500 cycles, or 93,750 cycles a tile.

Latencies
~~~~~~~~~

Every partition port is registered on both sides.

.. list-table:: Head read of a lane bank (the same for every lane)
   :header-rows: 1

   * - edge
     - register
   * - 0
     - head request register
   * - 1
     - crossbar request register (top)
   * - 2
     - lane bank-port input register
   * - 3
     - SRAM captures the address
   * - 4
     - lane read-data output register
   * - 5
     - crossbar return register (top)
   * - 6
     - head read-data register

The read takes 6 cycles against a bound of 8. The two spare cycles allow one
extra station each way if placement needs them. A halo write takes 3 cycles
(lane halo register, crossbar register, neighbour bank-port register, SRAM
write) against a bound of 5. The weight broadcast reaches all four lanes on the
same edge: head SRAM read (edges 0 to 1), head broadcast register (2), top
broadcast station at the die centre (3), lane weight register (4).

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - wrapper
     - where
     - use
   * - ``fakeram_256x128`` x 1
     - ``nrx_sram_256x128``
     - head
     - pointwise columns, embedding and LLR sets
   * - ``fakeram_256x64`` x 2
     - ``nrx_sram_256x64``
     - head
     - depthwise taps and all parameter sets of the layers
   * - ``fakeram_256x128`` x 4
     - ``nrx_sram_256x128``
     - each lane
     - buffers A and B, two SRAMs each

A lane buffer holds 14 x 36 = 504 words of 16 INT8 channels: the lane's 30
columns plus three halo columns on each side. Word ``w = 36 t + col`` (local
column ``col`` = 0 to 35, owned columns 3 to 32) lies in SRAM ``w mod 2`` of
the buffer, at row ``w div 2``.

Clocks, modes and reset
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - used by
   * - ``clk``
     - port ``clk``, south edge
     - 888.9 ps
     - everything but the AXI4-Lite domain
   * - ``clk_ctl``
     - clock gate in the top, enabled on alternate ``clk`` cycles
     - 1,777.8 ps
     - AXI4-Lite slave and register file
   * - ``clk`` in shift mode
     - port ``clk``
     - 5.0 ns
     - every scan flop

``clk_ctl`` is the output of an integrated clock gate (wrapper
``nrx_clock_gate``) whose enable is a toggle register. In the SDC it is a
generated clock on the gate output with ``clk`` as master and ``-edges {1 2
5}``. Paths between the two clocks are synchronous and timed, and there is no
synchronizer between them. In shift mode the gate's test enable (``scan_en``)
passes every edge, so the whole design shifts on one clock at 200 MHz.

The divider keeps dividing through reset, so a ``clk_ctl`` period never
shortens and the AXI4-Lite registers see their synchronous reset on their own
edges. At reset entry a one-cycle pulse clears the toggle register. Counting
the ``clk`` edges that sample ``rst_n`` low as 1, 2 and so on, this skips the
``clk_ctl`` edge at ``clk`` edge 5, and stretches that one period to three
``clk`` cycles, only when ``clk`` edge 1 is a ``clk_ctl`` edge. Otherwise the
cadence is unchanged. This also gives the toggle a known
value in four-state simulation, once ``rst_n`` has been seen high before its
assertion. Output ``ctl_phase`` is high during each ``clk`` cycle that ends at
a ``clk_ctl`` rising edge.

``rst_n`` is the only asynchronous input. It resets both clock domains
together: the block has no reset of one domain alone. It passes a two-stage
synchronizer (``nrx_reset_sync``) on ``clk``, whose second flop drives the
synchronous reset of every partition and of both clock domains. We add no
further pipeline register, because a third cycle would let a port accept a
transfer after the reset has been seen. The minimum assertion is 16 ``clk``
cycles, which covers the synchronizer and gives the register file eight reset
edges. Reset clears every control register and leaves the SRAM
contents and the datapath registers as they were.

Every clock gate's test enable is driven by ``scan_en``. The modes are ``func``
and ``shift``, with one SDC per mode and level.

Physical plan
-------------

Floorplan
~~~~~~~~~

::

    north: AXI4-Lite, irq, ctl_phase (over the channel between lanes 0 and 1)
    +-+------+--+-----------------+--+-----------------+
    | |      |  | lane 0  (R0)    |ch| lane 1  (MY)    |
    | |      |  +-----------------+--+-----------------+
    |s| head |ch|  crossbar band: crossbar, station,   |
    | |      |  |  sequencer, registers                |
    | |      |  +-----------------+--+-----------------+
    | |      |  | lane 3  (MX)    |ch| lane 2  (R180)  |
    +-+------+--+-----------------+--+-----------------+
    west: streams at the head      south: clk (42.0 um east of the middle, in the channel), rst_n, scan

The four lanes form a ring 0, 1, 2, 3 around the crossbar band, so every pair
of neighbours is adjacent across the centre, and each lane's ports sit at its
inner corner, on the band's edge or in the channel beside it. The head is a
column on the west side, as tall as the die, with its stream pins on its west
edge and its crossbar, broadcast, load and sequencer pins on its east edge,
both in the middle 120 um so that they face the band. A strip west of the head
holds the stream ports' buffers. Both streams use the west edge, AXI4-Lite
enters on the north edge, and the specification puts the clock pin at the
middle of the south edge, which lies over lane 3, so the pin stands on the
channel's westmost M7 track, 42.0 um east of it, and that offset is listed as a
miss. The top outline stays within 1.2:1.

The first cut had the head in the west end of a middle band, with the crossbar
east of it. At the head's synthesized size (80,517 cells, 275 um wide at 11
rows) that pushed the crossbar to the east edge, and the lanes' buses ran along
the 8.64 um channels to reach it: the top's global routing overflowed by
303,316 gcell edges (r09). The column keeps the head on the west side and puts
the band between the lanes' inner corners. The band is 8 rows (69.12 um) tall,
the lanes 17 rows, and the head 42 rows, which sets the die at 432.0 x 362.88
um (1.19:1).

Partition outlines lie on an 8.64 um grid in height and a 1.728 um grid in
width, so that mirrored copies stay on the top's rows and tracks. Channels
between partitions are at most 12 um wide. In each lane the four SRAMs stand on
the outer edge with their pins (M4, left edge) facing open logic. Macros keep
R0 or MY inside a partition, and the partitions are placed R0, MY, MX and R180.

Utilization is standard-cell area (logic, registers, buffers, clock cells and
taps, but no fill or decap) over the partition's core less its macros and their
halos. The targets are 52% in the lanes and 54% in the head. The sizes are
derived from the first placed runs (runs/).

Routing and power
~~~~~~~~~~~~~~~~~

Partitions route M1 to M6, with supply straps up to M6 as their power pins. The
top routes signals up to M7 and carries power on M7 to M9. The static IR-drop
limit of 3% is divided into 2.0% for the top grid and 1.0% inside each
partition. For IR analysis an SRAM takes 3.0 mW (256x128) or 1.8 mW (256x64).

Clock latency budget
~~~~~~~~~~~~~~~~~~~~

Insertion delay is at most 595 ps from the ``clk`` pin to any flop or SRAM
through both levels (714 ps through the divider), and skew at most 100 ps, at
SS. The budget:

.. list-table::
   :header-rows: 1

   * - segment
     - budget at SS
   * - ``clk`` pin to each partition clock pin
     - at most 250 ps
   * - partition clock pin to its registers and SRAM clock pins
     - a window at most 60 ps wide, derates included (first 270 to 320 ps)
   * - top registers
     - the partitions' mean register arrival (about 545 ps) within 50 ps
   * - ``clk_ctl`` gate
     - at most 119 ps more (about 665 ps of 714)

The top's registers are balanced to the partitions' registers, not clocked
early, so that the registered partition boundaries need few hold buffers.
Insertion and skew are measured flat across both levels by our own script.

The window inside a partition is restated from the skew limit. Skew is read
with the 5% derates on both sides: the latest late arrival less the earliest
early one. The top's part of the path, about 220 ps to the partition pins, then
spreads by 0.1 x 220 = 22 ps from the derates alone. With the partition pins
matched within about 10 ps and the top's registers inside the partitions'
spread, 100 ps leaves about 60 ps for the sinks of one partition behind its
pin, derates included. Where that window lies does not bear on skew, since the
top's tree balances the pins against the mean that each partition's slow view
records. The first window, 270 to 320 ps, fixed its place as well, and the r16
trees land earlier: a mean of 189 ps in the lanes and 209 ps in the head behind
their pins (flat, r21).

Port budgets
~~~~~~~~~~~~

Top port delays count from the mean clock arrival at the registers, with a
BUFx4 driver and 5 fF on every port.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside delay
   * - sample stream (``s_axis_*``)
     - ``clk``
     - 400 ps
   * - LLR stream (``m_axis_*``)
     - ``clk``
     - 355 ps
   * - AXI4-Lite (``s_axil_*``, ``irq``)
     - ``clk_ctl``
     - 890 ps
   * - ``ctl_phase``, ``rst_n``
     - ``clk``
     - 400 ps
   * - scan (shift mode)
     - ``clk``
     - 1.0 ns at 5 ns

In the functional mode ``scan_in`` and ``scan_out`` keep only their hold check.
Their setup is waived there, because ``scan_en`` holds every scan flop on its
D input in that mode, which the floorplan check proves for every flop's test
enable.

Every partition port is registered on both sides, so a partition port budget is
a register-to-pin or pin-to-register path. A partition port may use at most 45%
of the period (400 ps) inside the partition, and the top keeps at least 45% for
its side of each boundary path. The head's stream pins have no register on the
top side: the head gives them 320 ps, after the top's port buffers have taken
80 ps of the 489 ps left by the 400 ps outside delay.

Partition port delays
^^^^^^^^^^^^^^^^^^^^^

The partitions' SDC files count their port delays from the mean clock arrival
at the partition's own registers, as the top's do, so that the figures hold
after the tree. A boundary path spends one period of 888.9 ps: 400 ps inside
the partition, 400 ps on the top's side and 88.9 ps for the wire across the
channel and the skew between the two levels. A partition port therefore has
an outside delay of 888.9 - 400 = 488.9 ps.

The head's stream ports leave 320 ps inside. On the sample stream the outside
world takes 400 ps and the top's port buffers 80 ps, which leaves 88.9 ps. On
the LLR stream the outside world takes 355 ps, which leaves 133.9 ps.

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

The minimum outside delay is 0 everywhere, which leaves the hold margin to the
registers on both sides. Partition ports take the top's BUFx4 driver and 5 fF
load. The partitions' timing views are written without the driver, so that the
top does not count it twice.

RTL freeze and outlines
-----------------------

The RTL is frozen from r11 on. A later RTL change needs a reason from a report,
a review or a failing test, and is recorded with it. Two reports already ask
for one. The four-state run on the netlists found the lane's one-hot weight
index unknown after reset (r11), so the index now resets to zero, its clock
gate opening in reset (r12).

The outlines below follow from the measured standard-cell area of each
partition's synthesized netlist, with its scan flops and 8% for the tree and
repair, at the utilization targets (lanes 52%, head 54%), plus the SRAMs and
their halos. The top takes the partitions, three channels, the port strip and
the crossbar band. These are the outline figures for the limits.

.. list-table::
   :header-rows: 1

   * - level
     - cell area (um2): netlist, with scan and growth
     - outline (um)
     - die area (um2)
   * - ``nrx_lane``
     - 7,866.7, 9,058.2
     - 164.160 x 146.880
     - 24,111.8
   * - ``nrx_head``
     - 10,808.4, 12,292.7
     - 72.576 x 362.880
     - 26,336.4
   * - ``slough_nrx``
     - 1,259.0 (own cells, placed)
     - 432.000 x 362.880
     - 156,764.2

After routing (r11) the lane's cells cover 55.0% of its free rows and the
head's 54.7%.

Verification
------------

The reference model (``model/``) computes the network bit for bit and writes
the bench's vectors into ``tests/cases/``. The self-checking top-level testbench
is written from this plan and the interface specification. The partitions are
tested where they stand in the top bench. The bench prints ``FIGURE
tile_cycles N`` from the first sample beat of a tile to its last LLR beat,
which the top's limits hold to 93,750, and a sustained run of six tiles is held
to 562,500 cycles.
