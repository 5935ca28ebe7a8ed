# slough-nrx

slough-nrx is the neural OFDM receiver engine of a 5G baseband test chip. It
replaces channel estimation, equalization and demapping with one learned
network: an INT8 embedding, eight residual depthwise-separable layers over a
tile of 14 symbols by 120 subcarriers, and an LLR output layer with eight LLRs
per resource element. It is built in ASAP7 at 1.125 GHz as one top level
(`slough_nrx`), one head partition (`nrx_head`) and four lane partitions
(`nrx_lane`), with 19 SRAMs.

![The assembled design (r14): the head column (green) on the west side, the four lanes (blue) with their SRAMs (orange), and the top's own cells in the crossbar band between them; made by `make overview`](runs/pictures/overview.png)

The design is **not signed off**. The partitions were rebuilt in this pass
(runs/ records r20 to r24): the lane's south pins now keep 0.1 um off the M5
strap pairs (the r16c lane's one router marker was a pin wire 36 nm from a VSS
strap), each SRAM's clock lands at the registers' mean plus 10 ps instead of
35 to 43 ps after it, each lane engine keeps three registered copies of its
channel to select the pointwise scale and shift (the r20 lane missed setup by
25.6 ps behind the single select), and the ECO extracts each pass's database in
a session of its own, so that it routes only the nets that it touched. The r20
head was signed off with `signoff run` (see the table below and
`runs/signoff.csv`). The r24 lane's sign-off run failed only on a pending row
that no longer failed, and its second run did not finish. Both partitions were
then rebuilt from the repository on a new machine (r27) and came out figure for
figure as r24 and r20; the rebuilt head was signed off again, and the rebuilt
lane's products were removed by a stamp fault, since mended, before its
sign-off run ended (runs/ record r27). The top has not been signed off on them: a study
of the top on the r16c partitions (r21, r23) met flat setup and hold in both
modes at SS, TT and FF, and missed the 100 ps skew with 117.3 ps after a new
clock pass in the top's ECO that balances the partitions' clock pins on
extracted wires (146.8 ps before it). The top's tree now also gives each
register far from its leaf buffer a buffer of its own. A top on the r24 lane
and the r20 head (r26) was started and did not finish. Every miss is
listed in `signoff/pending`. The RTL is frozen (see the implementation plan)
but for the lane's select copies, which the freeze allows for a path that the
extracted report shows failing.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty,
with scan flops and clock gates in. Partition figures are from their `signoff`
runs on extracted parasitics; flat figures from `make flat-timing` on all final
netlists and SPEF. Figures marked (est.) rest on the typical-only SRAM model or
on views written before routing.

| target | specification | measured | run |
|---|---|---|---|
| clock, setup | 888.9 ps | lane -37.9 ps (62 endpoints), head -31.8 ps (22 endpoints); top -18.3 ps (flow report); flat -37.9 ps | r11 (commit 1a814be) |
| clock, setup | 888.9 ps | head +10.8 ps (`signoff`); lane -18.2 ps (flow report at SS, r15; -31.3 ps in r14a) | r14b, r14a, r15 (flow of 292d367; r15 0957fe8) |
| clock, setup | 888.9 ps | lane +4.7 ps (`signoff`, SS); head +19.0 ps (`signoff`, SS); top +56.3 ps (flow report, study on the r14 views; `signoff` slack passes) | r16c (flow of 6136d45), r16t |
| clock, setup | 888.9 ps | lane +5.3 ps (flow's final report, SS; +13.8 ps in the ECO), not signed off; head +15.3 ps (`signoff`, SS) | r24 lane (commit 7060111) and its rebuild r27, r20 head (ECO of ee25b5a) |
| hold | no negative slack | lane +2.9 ps (FF), head -4.4 ps (FF, 2 endpoints), top +5.3 ps (FF, flow report); flat func -4.5 ps (FF), shift -33.9 ps (SS, 2 endpoints) | r11 (commit 1a814be) |
| hold | no negative slack | head -1.25 ps (FF, 1 of 16,007 endpoints, `signoff`); lane +5.4 ps (FF, flow report) | r14b, r15 |
| hold | no negative slack | lane +8.1 ps (`signoff`, FF); head +2.95 ps (`signoff`, FF); top passes in both modes at SS, TT and FF (`signoff`, study on the r14 views) | r16c, r16t |
| hold | no negative slack | lane +9.0 ps (flow's final report, FF), not signed off; head +4.56 ps (`signoff`, FF) | r24 and r27, r20 |
| flat timing, functional | setup and hold met | setup +7.0 ps, hold +0.6 ps at SS (TT and FF not read in this pass); shift-mode hold -59.7 ps at SS | r14, `make flat-timing` |
| flat timing | setup and hold met, both modes | setup +5.5 ps, hold +24.3 ps at SS, +15.3 ps at TT, +3.9 ps at FF, both modes (study of the top on the r16c partitions) | r23, `make flat-timing` |
| routing, DRC, LVS | no violation | head: no router marker, DRC and LVS pass; lane: no router marker (not signed off) | r14b, r14a |
| clock pin slew at TT | at most 60 ps | head passes (70.4 ps in r12, 176.8 ps in r11) | r14b |
| clock pin slew at TT | at most 60 ps | lane passes; top study passes (88.7 ps in r14) | r16c, r16t |
| routing | no router violation | lane 0, head 0, top 0 (13 in r11) | r14 |
| routing, DRC, LVS | no violation | lane: one router marker (M5 spacing at the pin of `wt_data[132]`), DRC and LVS pass; top study: routing and LVS pass | r16c, r16t |
| routing, DRC, LVS | no violation | lane: 0 nets in router violations after the ECO (flow), DRC and LVS not judged; head: routing, DRC and LVS pass (`signoff`) | r24 and r27, r20 |
| global routing overflow | none | lane 0, head 0, top 0 | r14 |
| tile time | at most 93,750 cycles | 85,656 cycles | bench `workload` |
| six tiles (one slot) | at most 562,500 cycles | 480,276 cycles | bench `workload` |
| head read from the farthest bank | at most 8 cycles | 6 cycles on the final netlists | r14 (r11 the same), `make latency-netlist` |
| halo write | at most 5 cycles | 3 cycles on the final netlists | r14 (r11 the same), `make latency-netlist` |
| weight broadcast | same cycle in all four lanes | 0 mismatched cycles on the final netlists | r14 (r11 the same), `make latency-netlist` |
| cells, lane | about 23,000 (`PW_MACS` = 12) | 59,891 synthesized, 53,621 logic cells after routing (buffers and ties aside) | r11 |
| cells, head | about 18,000 | 80,514 synthesized, 72,078 logic cells after routing | r11 |
| utilization, lane / head | 52% / 54% | 58.6% (global route) / 56.8% (final): hold buffers at the scan inputs | r14a, r14b |
| utilization, lane / head | 52% / 54% | lane 53.1%, head 54.3% (final, both pass) | r16c, `make final-check` |
| utilization, lane / head | 52% / 54% | lane 52.6%, head 54.3% (final, both pass) | r24, r20, `make final-check` |
| SLVT share | at most 25% | lane 2.7%, head 1.5%, top 0.7% after routing | r11 |
| outline | within 1.2:1 | 432.000 x 362.880 um (1.190:1) | r11 |
| channels | at most 12 um | 10.368 um, all four | r11 |
| insertion delay | 595 ps (714 ps on `clk_ctl`) | flat 516.8 ps; `clk_ctl` 574.7 ps (SS) | r14 (flow of 292d367), `make flat-timing` |
| insertion delay | 595 ps (714 ps on `clk_ctl`) | flat 481.5 ps; `clk_ctl` 496.7 ps (SS, study of the top on the r16c partitions) | r23, `make flat-timing` |
| skew | 100 ps | flat 122.5 ps (`clk_ctl` 121.8 ps), SS; 218.1 ps in r11 | r14, `make flat-timing` |
| skew | 100 ps | flat 117.3 ps (146.8 ps before the top's ECO clock pass, r21); `clk_ctl` 89.4 ps passes (SS, study of the top on the r16c partitions) | r23, `make flat-timing` |
| register arrival inside a partition | within the plan's 270 to 320 ps | lane 306.3 to 331.7 ps, head 278.1 to 310.0 ps after the pin (after the tree, estimated wires) | r14a, r14b |
| register arrival inside a partition | within the plan's 270 to 320 ps | lane 255.9 to 284.6 ps, head 252.5 to 280.1 ps after the pin (after the tree, estimated wires): a narrower spread, but earlier than the plan's window | r16c |
| register arrival inside a partition | a window at most 60 ps wide, derates included (restated in the plan) | flat, r16c partitions: lanes 71.3 ps, head 82.8 ps wide, the SRAMs the latest sinks (r21); slow views of r24 and r20, registers and SRAMs: lane 207.0 to 250.6 ps, head 210.9 to 253.6 ps behind the pin (r16c: 205.6 to 258.2 and 210.0 to 268.7 ps) | r21, r24, r20 |
| coverage | 90% of lines and branches | 99.9% lines, 99.1% branches | CI |
| static IR drop | 2.0% top, 1.0% partitions | top 2.60%, lane 0.64%, head 0.43% (est., typical-only SRAM power) | r11 |
| static IR drop | 2.0% top, 1.0% partitions | top 0.44% VDD, 0.43% VSS (study on the r14 views); lane passes `signoff` (est., typical-only SRAM power) | r16t, r16c |
| power at the workload | | whole design 232.2 mW; lane 45.91 mW, head 42.44 mW (est.) | r11 |

The cell counts are far over the plan. Most of the excess is in units that
`PW_MACS` does not scale (the requantizers, the window and parameter
registers), and in the -noabc synthesis script, which costs 15% of the lane's
cells (r03). At 275 um wide the head left no room for the crossbar at the die
centre, and the top's global routing overflowed by 303,316 gcell edges (r09);
as a 42-row column on the west side it leaves the crossbar band between the
lanes' inner corners, and the top routes with no overflow (r11).

## Using it

Tools needed: the `signoff` command (the project's sign-off tool),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Yosys, KLayout, Verilator 5, Icarus Verilog and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the test command, as CI runs it (see below) |
| `make verify` | the RTL part of the above |
| `make lane`, `make head` | one partition to GDS, its timing report with extracted parasitics and its views |
| `make top` | the top to GDS on the partitions' views |
| `make signoff` | every level from the RTL to GDS, the hand-off views, `signoff run` at every level and the own scripts on the final databases (hours) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level in `build/handoff/` |
| `make bumps` | the top's bump feed points for the IR-drop analysis |
| `make final-check` | the floorplan and scan targets on every routed level |
| `make flat-timing` | flat timing across both levels, every corner and mode, with insertion and skew |
| `make latency-netlist` | the latency bench on the final netlists |
| `make scan-shift SCAN_STAGE=6_final` | scan shift through every chain of every level on the final netlists |
| `make pictures` | the routed layout picture of every level in `runs/pictures/` |

Results land in `build/`, which is never committed. The flow stages keep a
database each (`build/LEVEL/*.odb`) and a stamp beside it
(`build/LEVEL/stamps/`) that holds the hash of every file and setting the stage
reads and the stamp of the stage before. A run restarts from the stage whose
inputs changed in content, so a fresh checkout, or a `build/` restored from an
earlier run, redoes nothing that is still current, whatever the dates of its
files.

### What CI runs

`.ci/run` installs the Debian packages that the checks need (the EDA tools
come with the machine) and runs `make test`, with four jobs side by side:

- the model checks, the vector check, the latency bench, the four-state run
  and the testbench's white-box checks on the head and the lanes
  (`make white-box`, built with `WHITE_BOX`). `make white-box-fault`, which
  is run by hand and not in CI, applies the eight mutants that survived the
  mutant runs of the top and the partitions (design review rows M1 to M8)
  and sees the bench fail on each. It builds the bench once for each mutant
  and took 8 min 41 s with two cores (2 min 3 s for two mutants);
- `signoff run --only lock,design,bench` at every level, with mutants and
  coverage at the top;
- the lane's flow through detailed placement, with the stage checks and the
  guards;
- the head's synthesis, and the top's synthesis with the partitions as black
  boxes that take the ports of their RTL;
- `signoff run --early` on the lane's placed database and on the netlists of
  the head and the top;
- the floorplan and scan check and the scan shift simulation on the placed
  lane.

The lane is placed in full rather than stopped after global placement,
because the keep-out and SLVT checks judge the legal placement after Vt
recovery, and a global placement fails both. The top's synthesis normally
reads the partitions' views, which CI does not build. When the two were
compared, the netlist on black boxes was the same, byte for byte, as the one
on the partitions' views. The top's early run then has no Liberty for the
partitions, so paths into and out of them are not judged there. The head's flow beyond synthesis, the top's flow and the scan shifts
of the head and of the top's 24 chains run in `make signoff` only.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the implementation plan, the interface specification, the design review, the integration notes |
| `rtl/` | Verilog: `common/`, `lane/`, `head/`, `top/` |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors (committed with their generator) and bad inputs for own checks |
| `tb/` | the top-level testbench and the simulation models of the SRAMs and the clock gate |
| `tests/latency/` | the latency bench around the top-level bench |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `scripts/` | own checks (floorplan and scan, four-state run, scan shift, flat timing, gate-level latency, bumps) |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions, open items |
| `runs/` | the table of runs and a record of each deciding run |
