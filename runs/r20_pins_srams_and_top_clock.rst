r20 to r24: pins off the straps, SRAM clocks, the ECO's extraction, the top's clock pass and the lane's select copies
======================================================================================================================

These runs follow r16c, on 8 threads for the partitions and 4 to 6 for the top
studies. Each names the commit of its flow. Figures are at SS with 5% derates
unless they say otherwise.

r20: the lane's pins and the SRAM clocks (lane and head, commits 65fe368, 48db19b, 89112d1)
-----------------------------------------------------------------------------------------------

The r16c lane's one router marker was an M5 spacing between the pin wire of
``wt_data[132]`` and a VSS strap 36 nm away. The pins were placed at the
floorplan, before the grid, and 62 strap pieces reach down to the outer rail
0.25 um from the south edge. In the r16c floorplan the nearest M5 pin overlapped
a strap pair (-0.06 um, ``bank_in_wdata[122]``). The floorplan now keeps every
south pin 0.1 um clear of each of the 31 strap pairs (``flow/straps.tcl`` holds
the strap geometry for both stages); in r20 the nearest pin is 0.108 um from a
strap (``bank_in_wdata[121]``), read from ``4_power.odb`` by a scratch script.

The SRAMs' clock pins were the latest sinks of both partitions: each SRAM's
clock buffer tried the six nearest tree nets, all leaves that switch just ahead
of the registers' mean, and landed 35 to 43 ps after it (r16c tree stage,
``FLW-0024``). On the routed r16c lane the registers arrived from 234.9 to
269.4 ps and the SRAMs from 272.3 to 287.2 ps. The buffer now aims at the mean
plus 10 ps and tries the four nearest nets in each 20 ps band ahead of that
target. The 10 ps stay because the paths into the lane's first bank SRAM had
29.2 ps of setup slack with the later clock::

    r16c  [INFO FLW-0024] u_bank/g_sram\[0\].u_sram/u_ram clock at 306.5 ps against a register mean of 267.7 ps
    r20   [INFO FLW-0024] u_bank/g_sram\[0\].u_sram/u_ram clock at 269.6 ps against a target of 268.7 ps (24 nets tried)
    r20   [INFO FLW-0024] u_weights/u_tap_0/u_ram clock at 280.2 ps against a target of 276.8 ps (24 nets tried)

The r20 lane reached +17.6 ps at placement, +4.5 ps after the tree, +12.4 ps
at global routing and no router marker after detailed routing, and then
-25.6 ps (TNS -419.4 ps, 35 endpoints) on the extracted route::

    u_pointwise/g_lane[0].channel_q[0]$_DFF_P_/QN      299.3
    place2738/Y (BUFx24, fanout 122, 103.3 fF)          357.0
    u_params/place2736/Y (BUFx3)                        481.6   124.6 ps, mostly the wire before it
    u_params/_4300_/Y ... u_requant/u_tree ...
    u_residual/g_lane[0].u_requant/sum_q[22]$_DFF_P_/D 1071.4   -25.6 slack (VIOLATED)

The ECO's setup pass repaired it to +5.2 ps on estimated wires, and the
routed result read -46.3 ps, so the pass handed its input on (``FLW-0043``).
The run was stopped in the hold pass. The cause is the select: one channel
register drives all 21 bits of the 16-way choice of the pointwise scale and
shift. The freeze allows an RTL change to a path that the extracted report
shows failing, and r24 takes it.

r21: the top on the r16c partitions (commit 65fe368)
-------------------------------------------------------

The top's flow on the r16c views, by ``make top`` in a checkout of its own with
the partitions' products held (``make -o``), 6 threads. Its flow report read
+22.3 ps setup at SS and +6.2 ps hold at FF. Every ECO pass's touched-net route
stopped on the kept wires (``checkConnectivity``, 938,758 markers in the first
iteration) and fell back to routing every net.

Flat timing (``make flat-timing``) passed setup (+5.5 ps) and hold (+24.3 ps) at
SS and both modes at TT, and failed on skew::

    Clock clk latency (ps)
      group        sinks       min       max      mean      skew
      top           1092     379.9     468.3     415.1      88.4
      u_head        7870     383.9     472.6     424.8      88.8
      u_lane0       7140     378.3     466.8     418.0      88.6
      u_lane1       7140     349.4     434.7     387.5      85.3
      sram            19     384.0     496.2     437.7     112.2
      all          37541     349.4     496.2     407.8     146.8
    Partition clock pins, clk rise (ps)
      partition    drv_min   drv_max first_min first_max    inside
      u_head         194.8     220.2     201.0     230.5     209.0
      u_lane0        194.0     219.1     211.9     247.0     188.6
      u_lane1        165.2     187.1     183.0     214.9     188.5
      FAIL clk skew 146.8 ps, at most 100
      FAIL clk_ctl skew 100.7 ps, at most 100

Lanes 1 and 2 sat 31 ps ahead of lanes 0 and 3, where the tree stage had read
7 ps on estimated wires. The hub's wires took 10 ps to the middle stages of
lanes 1 and 2 and 26 ps to the others, against 13 and 18 ps estimated (one
session with both the estimate and the extracted SPEF on the final database).
The latest sinks were the head's SRAMs (r16c, before the SRAM change), and
clk_ctl's 257 registers spread over 39 ps (455 to 494 ps), on 13 leaves.

With the window inside each partition restated as a span (see the
implementation plan, clock latency budget), the same run reads lanes 71.3 ps
and head 82.8 ps wide against at most 60 ps, with the SRAMs as the latest
sinks: the new check fails on these partitions.

r22: the ECO's extraction in a session of its own (study on the r21 route, commit 89112d1)
---------------------------------------------------------------------------------------------

Each pass's database is now extracted in a session that only extracts and
writes the SPEF, and the pass reads it. On the r21 top's route, every pass
routed its touched nets alone::

    setup pass: 14 nets touched; 371 markers after the first iteration, 0 after four; setup 39.1 -> 39.2 ps
    shift pass: 55 nets touched; hold -32.6 -> +10.4 ps (routed and extracted again)

With the extraction in the pass's own session (r21), the router had found
2,353 nets with pins that their kept wires no longer reached.

r23: the top's clock pass (study on the r21 route, commit 7060111 with its fix)
----------------------------------------------------------------------------------

The top's ECO now starts with a clock pass at SS on the extracted route
(``flow/eco_clock.tcl``). Each partition's clock pin gets delay buffers until
its registers, the pin's arrival plus the mean that its slow view records, are
within half a buffer of the latest partition's, and the clk_ctl leaves below
20 ps before the latest leaf get one buffer each. A first try put the buffer
between the trunk's last BUFx12 and the pin; it was legalized away from the pin
and added 65 ps (lanes 1 and 2 from 195.5 to 260.3 ps). The buffers now go
ahead of that BUFx12, beside it::

    [INFO FLW-0052] clock pass, routed: u_lane0/clk registers at 431.3 ps (pin at 211.5 ps)
    [INFO FLW-0052] clock pass, routed: u_lane1/clk registers at 415.3 ps (pin at 195.5 ps)
    [INFO FLW-0053] u_lane1/clk: 1 delay buffers for 18.7 ps behind the latest partition
    [INFO FLW-0055] clk_ctl: 13 leaves, means up to 496.1 ps; 8 leaves below 466.1 ps padded
    [INFO FLW-0052] clock pass, routed again: u_head/clk registers at 434.0 ps (pin at 208.3 ps)
    [INFO FLW-0052] clock pass, routed again: u_lane1/clk registers at 435.9 ps (pin at 216.1 ps)
    [INFO FLW-0052] clock pass, routed again: u_lane2/clk registers at 443.9 ps (pin at 224.1 ps)

Flat timing (the same r16c partitions)::

    corner mode       setup   setup_tns  count      hold    hold_tns  count  insertion     skew  verdict
    SS     func         5.5         0.0      0      24.3         0.0      0      481.5    117.3  FAIL
    TT     func       220.3         0.0      0      15.3         0.0      0      382.5     91.4  PASS
    FF     func       290.1         0.0      0       3.9         0.0      0      329.1     87.8  PASS
      ok   clk_ctl skew 89.4 ps, at most 100
      FAIL clk skew 117.3 ps, at most 100
      latest u_lane2/u_bank/g_sram[2].u_sram/u_ram/clk 481.5, earliest u_lane3/u_params/g_channel[3].dw_set[3]$_DFF_P_/CLK 364.2

clk skew fell from 146.8 to 117.3 ps and clk_ctl's from 100.7 to 89.4 ps. The
latest sink is still an r16c SRAM, and the top's own registers reach 470.8 ps
late: the divider's phase register lies 117 um from the leaf buffer that the
tree's leaf walk gave it, the reset synchronizer's first stage 102 um. The top's
tree stage now gives each register more than 30 um from its leaf buffer a
BUFx4 beside it, hung on the tree net that lands it nearest its clock's mean. A
tree-stage run on the r21 placement (study, 4 threads) moved five::

    [INFO FLW-0058] u_clock_div/phase$_DFF_P_, far from its leaf buffer: 535.1 ps, now 458.6 ps against a mean of 477.5 ps (10 nets tried)
    [INFO FLW-0058] u_reset_sync/u_sync/first$_DFF_P_, far from its leaf buffer: 504.9 ps, now 470.8 ps against a mean of 477.5 ps (14 nets tried)

r24: the lane with three copies of the channel select (commit 7060111)
-------------------------------------------------------------------------

The pointwise engine keeps three registered copies of its channel, each
selecting one slice of the scale and shift (scale[7:0], scale[15:8], shift),
marked keep so that synthesis does not merge them (52 lines name them in the
netlist). The bench at the top runs the same tile (85,656 cycles) and workload
(480,280 cycles), by ``signoff run --only lock,design,bench`` on the lane.

From the lane's stages (estimated wires up to global routing, extracted after)::

    [INFO FLW-0027] 7140 registers from 253.8 to 279.3 ps, mean 264.6 ps, after 80 delay buffers
    [INFO FLW-0024] u_bank/g_sram\[0\].u_sram/u_ram clock at 275.5 ps against a target of 274.6 ps (25 nets tried)
    wns_ps 13.9 (placement), 6.7 (tree), 12.9 (global route)
    [INFO FLW-0041] setup pass (func mode), routed: setup 4.4 ps (TNS 0.0), hold 22.5 ps (TNS 0.0)
    [INFO FLW-0041] setup pass (func mode), routed again: setup 13.8 ps (TNS 0.0), hold 22.5 ps (TNS 0.0)
    [INFO FLW-0041] hold pass (func mode), routed again: setup 13.8 ps (TNS 0.0), hold 9.0 ps (TNS 0.0)
    [INFO FLW-0041] shift pass (shift mode), routed again: setup 3526.6 ps (TNS 0.0), hold 9.0 ps (TNS 0.0)
    [INFO FLW-0048] 0 nets in router violations after the ECO

Every ECO pass routed only its touched nets. The hold pass met three pins
without an access point (``FLW-0045``) and routed their nets again, one
detailed-routing round each. The slow view puts the registers and SRAMs 207.0
to 250.6 ps behind the pin (r16c: 205.6 to 258.2 ps). ``make final-check``
passes every target: utilization 52.6%, 1.9% SLVT.

r20 head
--------

The head was rebuilt with the same partition flow (pins and SRAM clocks; its
pins are on M4 on the east and west edges, away from the M5 straps). Its hold
pass put 156 hold buffers at the weight SRAMs' pins, and the incremental global
route stopped on congestion (``GRT-0116``) in the touched-net try and in the
all-net try. The ECO's incremental global route now allows congestion, as the
global-route stage's repair rounds do, and the run was repeated from the ECO::

    [INFO FLW-0041] hold pass (func mode), routed: setup 14.0 ps (TNS 0.0), hold 1.7 ps (TNS 0.0)
    [INFO FLW-0042] hold pass (func mode): 4660 cells not locked around the placer, 606 nets touched
    [INFO FLW-0041] hold pass (func mode), routed again: setup 14.1 ps (TNS 0.0), hold 3.0 ps (TNS 0.0)
    [INFO FLW-0048] 0 nets in router violations after the ECO

``signoff run signoff/nrx_head.toml --record``: SIGNOFF PASS, 28 checks passed,
setup +15.3 ps at SS and hold +4.56 ps at FF (``runs/excerpts/r20_head_signoff.txt``).
The slow view puts its registers and SRAMs 210.9 to 253.6 ps behind the pin
(r16c: 210.0 to 268.7 ps). ``make final-check``: utilization 54.3%, 1.6% SLVT.

r26: the top on the r24 lane and the r20 head (commit f6c935f, unfinished)
-----------------------------------------------------------------------------

``make top`` in a checkout of its own with the partitions' products held, 8
threads. It had reached the ECO's hold pass when this pass ended, so it has no
final database, no flat timing and no sign-off. From its logs::

    [INFO FLW-0058] u_reset_sync/u_sync/first$_DFF_P_, far from its leaf buffer: 517.2 ps, now 474.9 ps against a mean of 491.6 ps (14 nets tried)
    [INFO FLW-0052] clock pass, routed: u_head/clk registers at 437.0 ps (pin at 207.9 ps)
    [INFO FLW-0052] clock pass, routed: u_lane1/clk registers at 424.8 ps (pin at 201.2 ps)
    [INFO FLW-0053] u_lane1/clk: 1 delay buffers for 12.2 ps behind the latest partition
    [INFO FLW-0052] clock pass, routed again: u_lane1/clk registers at 446.2 ps (pin at 222.6 ps)
    [INFO FLW-0041] setup pass (func mode), routed again: setup 54.8 ps (TNS 0.0), hold 25.7 ps (TNS 0.0)

The partitions' register arrivals spread over 12.2 ps before the clock pass and
19.1 ps after it: one buffer for a 12.2 ps gap added 21.4 ps. The pass now pads
only gaps of three quarters of a buffer (15 ps) or more; that change has not
been run.
