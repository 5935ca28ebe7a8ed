# slough-nrx

slough-nrx is the neural OFDM receiver engine of a 5G baseband test chip. It
replaces channel estimation, equalization and demapping with one learned
network: an INT8 embedding, eight residual depthwise-separable layers over a
tile of 14 symbols by 120 subcarriers, and an LLR output layer with eight LLRs
per resource element. It is built in ASAP7 at 1.125 GHz as one top level
(`slough_nrx`), one head partition (`nrx_head`) and four lane partitions
(`nrx_lane`), with 19 SRAMs.

![The assembled design (main, r36): the head column (green) on the west side, the four lanes (blue) with their SRAMs (orange), and the top's own cells in the crossbar band between them; made by `make overview`](runs/pictures/overview.png)

Release 1.0 is tag `v1.0` on commit 25e3070. Its release run r33 is one
`make signoff SIGNOFF_FLAGS=--release` in a clean clone of that commit,
begun with an empty build folder and run to its end without a restart
(6 hours 7 minutes). Every level gives SIGNOFF PASS in `signoff run --release`:
the lane and the head (29 checks each) and the top built on them (30
checks). The design as a whole is **not signed off**, because the project's
own flat timing and floorplan checks still miss targets. Flat timing across
both levels meets setup and hold in both modes at SS, TT and FF, but misses
the 100 ps clock skew with 142.9 ps, and the head's sinks span 66.5 ps behind
its clock pin against the plan's 60 ps window. The top's own registers arrive
35 ps after the partitions' and spread over 121.5 ps by themselves, and each
partition's sinks span about 95 ps in the flat reading, where the 5% derates
on the 200 ps to each partition pin take about 37 ps. The release's `clk`
pin stands 46.6 um east of the middle of the south edge, in the channel
between the lane columns, and the floorplan check fails it.
Every level of r33 came out the same as the first release run r30 on the same
commit, final DEF for DEF; r30 was finished by later makes after the
out-of-memory killer stopped it (the r30 and r33 run records).

After the release, main (from 9ef2dba) puts the `clk` pin on the channel's
westmost M7 track, 42.0 um east of the middle, moves the clock divider beside
the clock's entry, and hangs late leaves of the top's trees on nearer tree
nets (r34, after r31 and r32a). The floorplan check holds the pin to the
specification's place, the M7 track nearest the middle of the south edge, so
main's pin fails it too. The middle lies over lane 3, where the top's global
router has no capacity for it: with the pin there, the router ran `clk`
along the lane's south edge into the same channel and left 99 gcell edges in
overflow (r36b study). The scan shift simulates the scan flops and the cone of
their clock, scan-in and scan-enable pins only, which brought the top's 24
chains from 54 minutes (r33, r35) to 6 minutes (r36).

r36 built main from an empty build folder on a new machine, with `make lane
head` at a50cf23 and then `make signoff SIGNOFF_FLAGS=--release` at c140637
in the same clone, whose partition stages were then current. It took 4 hours
43 minutes in all. Every level gives SIGNOFF PASS with the release bars, and
the hand-off, the bump check, scan shift, the four-state run and the latency
bench pass. Flat timing fails on the `clk` skew (132.6 ps) and the head's
window, and final-check on the `clk` pin's place. The skew target has now been
missed by six attempts, the best being 117.3 ps (r23 study), and the head's
window stays at 66.5 ps. Every miss is listed in `signoff/pending` with its
cause. The RTL is frozen (see the implementation
plan) but for the lane's select copies, which the freeze allows for a path
that the extracted report shows failing.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty,
with scan flops and clock gates in. Every figure below is from the release run
r33 on commit 25e3070 (tag `v1.0`), where r30 on the same commit gave the same
figures; where main (r36, commit c140637, from an empty build folder) differs, its
figure follows. Level figures are from the `signoff --release` runs on
extracted parasitics; flat figures from `make flat-timing` on all final
netlists and SPEF; the others
from the own script named. Figures marked (est.)
rest on the typical-only SRAM model. Earlier figures are in `runs/runs.rst`
and the run records.

| target | specification | measured | run |
|---|---|---|---|
| `signoff` verdict | SIGNOFF PASS at every level | lane, head and top pass, with the release bars (29, 29 and 30 checks); main passes at every level too (r36) | r33; r36 |
| setup, 888.9 ps clock | no negative slack | lane +5.3 ps, head +15.3 ps, top +49.5 ps (`signoff`); main's top +44.1 ps | r33; r36 |
| hold | no negative slack | lane +8.97 ps, head +4.56 ps, top +6.35 ps (`signoff`, FF); main's top +4.11 ps | r33; r36 |
| flat timing, both modes | setup and hold met | setup +17.5 ps (SS); hold +4.4 ps (SS), +6.1 ps (TT), +3.2 ps (FF); main: setup +17.3 ps, hold +2.5, +9.1 and +4.1 ps | r33, `make flat-timing`; r36 |
| insertion delay | 595 ps (714 ps on `clk_ctl`) | `clk` 500.1 ps, `clk_ctl` 506.9 ps (flat, SS); main: 494.0 ps and 509.4 ps | r33, `make flat-timing`; r36 |
| skew | 100 ps | **`clk` 142.9 ps** (best 117.3 ps, r23 study); `clk_ctl` 89.4 ps; main: **`clk` 132.6 ps**, `clk_ctl` 86.4 ps | r33, `make flat-timing`; r36 |
| clock window inside a partition | at most 60 ps wide, derates included (plan) | lanes 57.4 ps, **head 66.5 ps**; main the same | r33, `make flat-timing`; r36 |
| clock pin slew at TT | at most 60 ps | lane 41.3 ps, head 43.5 ps, top 31.5 ps (`signoff`); main's top 28.5 ps | r33; r36 |
| routing, DRC, LVS | no violation | pass at every level (`signoff`); the top's repair stage removes two grid via arrays that failed DRC in its first run (r28) | r33 |
| global routing overflow | none | 0 at every level | r33 |
| static IR drop | 2.0% top, 1.0% partitions | top 0.82%, lane 0.60%, head 0.61% (`signoff`, est.); main's top 0.82% | r33; r36 |
| power at the workload | | whole design 235.3 mW; lane 46.0 mW, head 45.1 mW (`signoff`, est.); main 235.5 mW | r33; r36 |
| tile time | at most 93,750 cycles | 85,656 cycles at `PW_MACS` = 12, first beat to last LLR beat | r33, the bench's `workload` run in `signoff` |
| six tiles (one slot) | at most 562,500 cycles | 480,276 cycles at `PW_MACS` = 12 | r33, the bench's `workload` run in `signoff` |
| head read from the farthest bank | at most 8 cycles | 6 cycles on the final netlists | r33, `make latency-netlist` |
| halo write | at most 5 cycles | 3 cycles on the final netlists | r33, `make latency-netlist` |
| weight broadcast | same cycle in all four lanes | 0 mismatched cycles on the final netlists | r33, `make latency-netlist` |
| scan | full scan, every chain shifts | 24 chains through the top and 4 in each partition shift on the final netlists; main: the same, the top's chains in 349 s | r33, `make scan-shift SCAN_STAGE=6_final`; r36 |
| cells | about 122,000 (the specification's estimate) | 325,569 synthesized: lane 59,941 (x4), head 80,514, top 5,291 | r33 (`signoff`) |
| utilization, lane / head | 52% / 54% | 52.6% / 54.3% | r33, `make final-check` |
| die area | lane 24,112, head 26,337, top 156,765 um2 | 24,111.8, 26,336.4 and 156,764.2 um2 | r33 (`signoff` goals) |
| SLVT share | at most 25% | lane 1.9%, head 1.6%, top 0.7%; main's top 0.8% | r33, `make final-check`; r36 |
| outline | within 1.2:1 | 432.000 x 362.880 um (1.190:1) | r33, `make final-check` |
| channels | at most 12 um | 10.368 um, all four | r33, `make final-check` |
| clock pin | middle of the south edge | **46.6 um east of the middle**; main: **42.0 um east** (the check asks for the M7 track nearest the middle, 0.032 um from it) | r33, `make final-check`; r36 |
| coverage | 90% of lines and branches | lane 100% and 99.5%, head 100% and 100%, top 100% and 99.3% (`signoff`) | r33 |
| mutants | 85% of 30, 70% of 20 in control logic | lane 93.3% and 100%, head 100% and 95%, top 93.3% and 100% (`signoff`) | r33 |

The cell count is 2.7 times the specification's estimate, and within the
plan's corrected sizes (lane about 60,000, head about 81,000, top about 6,000
of its own). Most of the excess over the estimate is in units that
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
| `make signoff` | every level from the RTL to GDS, `signoff run` at every level, the hand-off views and the own scripts on the final databases, overlapped where their inputs allow (at 8 threads a flow run and from an empty build folder, 6 hours 7 minutes in r33 and 4 hours 43 minutes in r36, whose partitions were built by `make lane head` first); each step's verdict is in `build/signoff_status` |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars in every `signoff run` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level in `build/handoff/` |
| `make bumps` | the top's bump feed points for the IR-drop analysis |
| `make final-check` | the floorplan and scan targets on every routed level |
| `make flat-timing` | flat timing across both levels, every corner and mode, with insertion, skew, the worst paths and the slack through each partition port group |
| `make latency-netlist` | the latency bench on the final netlists |
| `make scan-shift SCAN_STAGE=6_final` | scan shift through every chain of every level on the final netlists |
| `make pictures` | the routed layout picture of every level in `runs/pictures/` |

`make signoff` needs the machine to itself. In its partition phase the head's
detailed route (13.4 GB) and the lane's ECO (12.3 GB) run side by side, and
the top's `signoff` run takes about 16 GB more; on a 47 GB machine with no
swap, a study run beside it had the head's router killed (r30). In r33 the
r34 study's runs went beside it at the lowest CPU priority and first in line
for the out-of-memory killer, and the release run went through; its own
scripts, one after another beside the top's `signoff` run, ended it (about
115 minutes after the top was built). Since then the long own scripts run
side by side and the top's `signoff` run takes 12 cores: in r36 they ended 50
minutes after the top was built (69 in r35).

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
  lane, and the scan shift's cone on a toy level and partition
  (`make scan-cone-case`).

The lane is placed in full rather than stopped after global placement,
because the keep-out and SLVT checks judge the legal placement after Vt
recovery, and a global placement fails both. The top's synthesis normally
reads the partitions' views, which CI does not build. When the two were
compared, the netlist on black boxes was the same, byte for byte, as the one
on the partitions' views. The top's early run then has no Liberty for the
partitions, so paths into and out of them are not judged there. The head's flow beyond synthesis, the top's flow and the scan shifts
of the head and of the top's 24 chains run in `make signoff` only, and the
planted scan faults (`make scan-shift-fault`) by hand.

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
