# Awasa-XIP

Awasa-XIP is the decrypting execute-in-place flash cache of a secure wireless
microcontroller, built as one flat hard block on IHP SG13G2 at 120 MHz. Two
AHB-Lite read ports share one lookup per core cycle into a 32 KiB four-way
cache held in nine SRAM macros. Missing lines are read from an octal DDR flash
through the flash PHY in its own 50 MHz clock, and decrypted with AES-128 in
counter mode on their way into the cache. Keys, address windows and flush
commands arrive as packets on a 32-bit configuration stream.

![Routed design](doc/images/awasa_xip_final.png)

The picture shows the streamed GDS of the frozen level from release run R11
(commit 0a56d1a): eight data macros in two columns, the tag macro at the
south end of the spine, the logic in the spine and the north band below the
AHB and configuration pins, and the TopMetal1 and Metal5 supply stripes over
everything.

![Clock network](doc/images/awasa_xip_clock_tree.png)

The second picture draws R11's clock network over Metal1, TopMetal1 and the
SRAM outlines, one straight line from each clock driver to each of its
loads: red for the top tree from the port to the clock gates and
stand-ins, blue for the subtree drivers and middle buffers, thin green for
the leaves to the registers, violet for the SRAM branch and orange for the
useful-skew buffers, with dark-red squares on the clock gates and
stand-ins (plan section 10). Since release 2.1 no leaf spans more than
400 um and no middle net more than 600 um (half perimeter at the clock tree
stage), and gates whose registers spread along the spine are cloned.

**Status.** Release 3.0 is in development and **not signed off**. The
latest signed-off release is 2.1 (release run R11, commit 0a56d1a), summed
up in the next section, and it stays buildable: `git checkout 0a56d1a` and
`make signoff RECORD=1` on an empty build folder.

Release 3.0 opens a new base revision with spare cells and takes a key lock
on the configuration stream (interface section 7.4) as a third, metal-only
level (plan section 15). The RTL stays frozen at 739994a; the key lock is a
patch in `eco/` that make applies to a copy. The levels are:

| level | start | kit | change |
|---|---|---|---|
| `awasa_xip` | RTL | installed | 91 spare clusters placed after global placement, 37 of them with a spare flop |
| `awasa_xip_eco` | `awasa_xip` final database | updated | kit-update repairs, no spare touched |
| `awasa_xip_meco` | `awasa_xip_eco` final database | updated | key lock on 19 spare cells, metal and via layers only |

The release run of release 3.0 has not been made. Development run D2
(runs/spare_cells.rst) built all three levels from the RTL at commits
adae8b3 (base and ECO) and 203fcaf (metal-only level) and found three
misses, each addressed in a later commit that run D3 then checked:

- Frozen level: every check passes but the power goals, 20.28 mW against
  18.6 mW and 5.22 mW of clock against 4.0 mW. A spare flop in every one of
  the 91 clusters, each on a full-rate ungated subtree, cost 2.1 mW (0.44 mW
  in the flops, the rest in their subtrees and a top tree of 70
  `sg13g2_buf_16` against R11's 38). Since b7c5fa8 only the 37 clusters
  around control logic hold a flop.
- ECO level: setup -0.101 ns at the slow corner (`ahbc_haddr[11]` to
  `ahbc_hrdata[30]_reg`, 9 endpoints), which the ECO's repair could take
  only from -0.388 to -0.109 ns, and the frozen check's clock tree item,
  since the ECO sized two subtree drivers from `sg13g2_buf_8` to
  `sg13g2_buf_16`. Since 73a9812 the frozen level's post-route repair keeps
  0.25 ns of setup margin, and since 757b91e and 77f1b22 subtree drivers
  are sized up at 100 ps at the slow corner.
- Metal-only level: the patch took 19 spares within 78 um of the parser's
  decode cells and routed its 45 nets with every other net held (0 router
  violations, 46,662 untouched nets unchanged), on Metal1 to Metal4 and
  Via1 to Via3. The lock paths have +0.340 ns of setup at the slow corner
  and +0.200 ns of hold at the fast corner. Its sign-off passed 29 checks,
  among them frozen, equivalence with the patched RTL's own synthesis, rtl,
  the patched bench, gate simulation, DRC and LVS, and failed only on the
  slack and power that it inherits from the ECO level; its own checks pass.

Run D3 (commit 77f1b22, runs/spare_cells.rst) shows the power fix working:
the frozen level's sign-off passed 29 checks with 18.44 mW (clock
3.67 mW; release 2.1: 18.20 and 3.60 mW; goals 18.6 and 4.0 mW), setup
+0.111 ns, hold +0.051 ns and DRC, with 37 spare flops, 7 stand-ins and
109 top-tree sinks as in release 2.1, and its own checks pass (floorplan
with the spares, largest distance 151.2 um; scan shift of chains of 585,
584 and 249 flops; 759 hold cells, 0.798%; reset run). It failed the
record (no release 3.0 row yet) and the port skew, by 17 ps:
`c_demand_addr[17]_reg` arrives 0.517 ns after the mean of the port registers at the slow corner (22 of
2,534 over 0.5 ns). Its clock passes `clkbuf_4_1_0_clk`, a top-tree
buffer that the first post-route repair round turned from `sg13g2_buf_16`
into `sg13g2_buf_8`: the round's step that swaps overloaded buffers for the
strong buffer took it for its fanout of 12. D3's kit-update ECO then met
setup (+0.060 ns in its own timing, from -0.152 ns) but sized that same
buffer for 0.250 ns at the typical corner, which the frozen check's clock
tree item does not allow. Since e7a44cc the step swaps only a weaker
buffer; no routed run of that fix has been made. D3's ECO level met
setup (+0.066 ns) and its power goals (18.86 and 3.82 mW), and also left
one repair buffer at 306.7 fF against 300 fF, and D3's metal-only route
stopped with two Metal2 spacing faults between the lock flops' reset leaf,
which the flow routes again whole, and a held neighbour. These are the
next work, before the release run.

The table compares D3 with release 2.1 (R11); the figures are the sign-off
command's. D3's ECO level passed 29 checks and failed the frozen check's
clock tree item, the capacitance item and the record.

| figure | R11 frozen | D3 frozen | R11 ECO | D3 ECO |
|---|---|---|---|---|
| spare gates, flops, ties | none | 819, 37, 273 | none | 819, 37, 273 |
| utilization | 56.30% | 56.72% (56.37% without spares) | 56.41% | 56.84% |
| setup slack, slow, `func` | +0.108 ns | +0.111 ns | +0.132 ns | +0.066 ns |
| hold slack, fast | +0.080 ns | +0.051 ns | +0.063 ns | +0.058 ns |
| hold cells | 537 (0.582%) | 759 (0.798%) | 538 | not read |
| workload power, clock network | 18.20, 3.60 mW | 18.44, 3.67 mW | 18.60, 3.74 mW | 18.86, 3.82 mW |
| clock skew, port skew figure, `clk`, slow | 0.810, 0.506 ns | 0.989, 0.678 ns | 0.880, 0.546 ns | 0.909, 0.579 ns |
| instances changed by the ECO | | | 0.861% | 0.973% |
| chains 0 to 7, chain 8 | 581, 242 | 585 or 584, 249 | as frozen | as frozen |

The rest of D2 passed: on the frozen level the sign-off's equivalence, rtl,
slack (+0.009 ns setup, +0.080 ns hold), clocks, electrical, DRC, LVS, IR
drop and gate simulation, and the own checks (floorplan with the spare
section, largest distance from logic to a cluster 156.8 um against 180 um;
scan shift of all nine chains of 592 to 251 flops; 603 hold cells, 0.629%;
four-state reset run); on the ECO level every check but the two above and
the power goals, with 1,183 spares unchanged. The
patched testbench passes its twelve runs on the patched RTL, with coverage
of 99.6% of lines and 29 of 30 mutants killed, and fails on the base RTL.

### Release 2.1 (signed off)

Release 2.1 bounds the register clock subtrees in span, moves
and clones clock gates toward their registers (plan section 10.2), times
the PHY domain's scan enables with one test clock on both clock pins and
repairs hold in `shift` (integration notes, section 3), and was built in one
run from an empty build folder.

- Both levels are **signed off: SIGNOFF PASS** in release run R11, which
  ran `make signoff RECORD=1` at commit 0a56d1a on a clean clone with an
  empty build folder, with no stop, from 03:17 to 06:04. Every own check
  passes on both levels.
- Frozen level `awasa_xip`: setup +0.108 ns at the slow corner in `func`,
  hold +0.080 ns at the fast corner in both modes, workload power 18.20 mW
  (goal 18.6 mW), 3.60 mW of it in the clock network (goal 4.0 mW), clock
  edges 100.3 ps at the typical corner.
- ECO level `awasa_xip_eco` (the late kit update): setup +0.132 ns, hold
  +0.063 ns, 18.60 mW (goal 19.0 mW), 3.74 mW in the clock network (goal
  4.1 mW), clock edges 107.5 ps against 150 ps. It changed 0.861% of the
  instances (the sign-off's count; 0.906% in the own census), sized no
  clock buffer, and its frozen check passes with no exception.
- `signoff run --release` gave **SIGNOFF PASS** on the frozen level (31
  passed, the record compared). On the ECO level a first `--release` run
  was started before R11 had written the ECO level's record, compared the
  figures with release 2.0's and failed on the record alone; run again
  once the rows were written, it gave **SIGNOFF PASS** (32 passed).
- The hand-off views of both levels were written and checked on R11's
  databases (runs V16 and V17): the models lie within 2.19 ps of the
  block at every corner in both modes on the frozen level and within
  2.82 ps on the ECO level, and all 16 bad cases fail as expected.
- The clock network costs 0.57 mW more than release 2.0's at the frozen
  level (3.60 against 3.03 mW), mostly in the top tree, which serves 109
  sinks against 96 with 38 `sg13g2_buf_16` against 30 (plan section 10.4).
  Both levels keep their power goals.

Release 2.1 is the commit that first records run R11 in this README. The
commits after 0a56d1a change documents, the run tables (runs/signoff.csv
holds the rows that R11 wrote), the pictures and the clock report's script
and target; no input of a flow stage changed. Release 2.0 (runs R9 and R10) is rebuilt by `git checkout
21348b6` and `make signoff RECORD=1` on an empty build folder: it signed
off the frozen level and failed the ECO level on two clock edges (156.16
ps), and it was never built in one run. Release 1.2 (run R4) is rebuilt
from e5a8e96 the same way and signed off both levels; runs R3b and R4
showed its databases to be the same files from one build to the next. The
RTL is frozen at commit 739994a throughout.

## Release 2.1 against release 2.0

The table compares the release runs at both levels. Power, slack, clock
edges at the typical corner, insertion delay and skew are the sign-off
command's (skew is its spread of register clock arrivals in `func` at the
slow corner, useful skew included). Clock cells, capacitance, the slow and
fast clock edges and the longest leaf net (its extracted wire capacitance
over the capacitance per um) come from `make clock-report` on each final
database with that sign-off run's extracted parasitics (`CLOCK_SPEF_DIR`);
for R9 and R10 the report's script was run on their databases at commit
04a4376, since their build folders were made by older Makefiles.

| figure | R9 frozen | R11 frozen | R10 ECO | R11 ECO |
|---|---|---|---|---|
| workload power | 17.61 mW | 18.20 mW | 17.97 mW | 18.60 mW |
| clock network power | 3.03 mW | 3.60 mW | 3.14 mW | 3.74 mW |
| clock buffers `buf_16` / `buf_8` / `buf_4` | 94 / 392 / 609 | 66 / 414 / 744 | 94 / 392 / 609 | 66 / 414 / 744 |
| clock gates and clones | 100 | 113 | 100 | 113 |
| clock pin / wire capacitance | 22.50 / 44.59 pF | 22.79 / 45.58 pF | 22.50 / 44.59 pF | 22.79 / 50.13 pF |
| clock edges at register pins, typical | 143.0 ps | 100.3 ps | 156.2 ps | 107.5 ps |
| clock edges at register pins, slow / fast | 194 / 112 ps | 165 / 62 ps | 211 / 122 ps | 171 / 66 ps |
| longest leaf net | 1,643 um | 577 um | 1,808 um | 635 um |
| insertion delay, `clk`, slow | 1.938 ns | 2.108 ns | 2.011 ns | 2.191 ns |
| skew, `clk`, slow | 0.542 ns | 0.810 ns | 0.571 ns | 0.880 ns |
| setup slack, slow, `func` | +0.073 ns | +0.108 ns | +0.230 ns | +0.132 ns |
| hold slack, both modes | +0.080 ns | +0.080 ns | +0.066 ns | +0.063 ns |
| hold cells | 142 (0.154%) | 537 (0.582%) | 142 (0.153%) | 538 (0.583%) |
| utilization | 56.13% | 56.30% | 56.21% | 56.41% |

R11's hold cells include 46 buffers of the hold repair in `shift`, which
release 2.0 did not time between the clocks. The clock tree stage's
functional hold repair added 94 against release 2.0's 11, and the repair
rounds the rest; why the bounded subtrees call for more hold cells was not
read path by path. The frozen level leaves
the ECO room on its clock edges: 100.3 ps against the 137 ps that the ECO's
9.2% rise allows (plan section 10.2).

## Targets and results

The tables give each target of the specification against the figures of
release run R11 at both levels; runs/runs.rst lists every run and its
commit. Setup and hold figures are those of the sign-off command.

### Frozen level `awasa_xip`

| target | specification | measured (run R11) | status |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 120 MHz (8.333 ns), WNS >= 0 | +0.108 ns | met |
| PHY clock | 50 MHz | met | met |
| hold, every corner and mode | >= 0 | +0.080 ns at the fast corner | met |
| scan shift timing | 25 MHz, both clocks as one test clock | setup +25.098 ns, hold +0.080 ns | met |
| hit latency | at most 5 cycles | 5 | met |
| miss latency | at most 6 cycles after the PHY edge | 6 (only where a PHY edge meets a clk edge) | met, no margin |
| hit throughput, both ports | at least 0.99 words per cycle | 0.9966 | met |
| workload power | goal 18.6 mW | 18.20 mW | met |
| clock network power | goal 4.0 mW | 3.60 mW | met |
| utilization | 56% at RTL freeze | 55.35% placed, 56.30% routed | met |
| outline | 3:2, at most 3,580,538 um2 | 2,317.5 x 1,545 um | met |
| pins | AHB and configuration north, PHY south | floorplan check on the final database | met |
| routing layers | Metal1 to TopMetal1 | routing check; no shape on TopMetal2 | met |
| static IR drop | 2% per rail | 0.078% (0.93 mV) at 18.2 mW | met |
| hold buffers | under 8% of cell area | 537 hold cells, 0.582% of cell area | met |
| antennas | clean | no fault | met |
| slew, capacitance, fanout | Liberty and SDC | met | met |
| clock edges | 150 ps at the typical corner | 100.3 ps | met |
| DRC, LVS | clean, no waiver | DRC (kit deck, 2,424 s) and LVS pass | met |
| estimate against extraction | within 0.2 ns at the slow corner | -0.336 ns at global route, -0.193 ns routed before repair: 0.143 ns | met |
| SRAM clock advance (review finding DR10) | about 0.7 ns at the slow corner | 0.798 ns after the tree, no delay buffer | met |
| timing models against the block | within 10 ps at the ports | within 2.19 ps at every corner in both modes (run V16, on R11's database) | met |

### ECO level `awasa_xip_eco`

| target | specification | measured (run R11) | status |
|---|---|---|---|
| core clock, slow corner, 5% OCV, updated kit | WNS >= 0 | +0.132 ns | met |
| hold, every corner and mode | >= 0 | +0.063 ns at the fast corner | met |
| scan shift timing | 25 MHz | setup +25.099 ns, hold +0.063 ns | met |
| workload power | goal 19.0 mW | 18.60 mW | met |
| clock network power | goal 4.1 mW | 3.74 mW | met |
| banned delay gates | none left | none | met |
| instances changed | at most 6% | 0.861% (the sign-off's count of 155 added, 186 resized, 51 moved; 0.906% in the own census) | met |
| hold buffers | under 8% of cell area | 538 hold cells, 0.583% | met |
| utilization | 56% within 2 points | 56.41% | met |
| macros, pins, pin order, outline, clock tree | kept | frozen check, no exception | met |
| clock edges | 150 ps at the typical corner | 107.5 ps | met |
| slew, capacitance, fanout | Liberty and SDC | met | met |
| static IR drop | 2% per rail | 0.082% (0.98 mV) at 18.6 mW | met |
| DRC, LVS | clean, no waiver | DRC (kit deck, 2,512 s) and LVS pass | met |
| timing models against the block | within 10 ps at the ports | within 2.82 ps at every corner in both modes (run V17, on R11's database) | met |

### Metal-only level `awasa_xip_meco` (development run D2, not signed off)

The metal-only level has the ECO level's limits. The table gives its figures
in run D2, whose ECO level it inherits (Status above).

| target | specification | measured (run D2) | status |
|---|---|---|---|
| changed masks | metal and via layers only | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 | met |
| base layers, placement, ports, pins, pin order, outline | kept | frozen check passes | met |
| cells added, removed, resized or moved | none | none (applier's check and frozen check) | met |
| untouched nets | wiring kept | 46,662 nets held, none changed (own wire check) | met |
| function | the patched RTL | equivalence with its own synthesis, rtl, patched bench and gate simulation pass | met |
| key-lock paths, slow corner | setup >= 0 | +0.340 ns | met |
| key-lock paths, fast corner | hold >= 0 | +0.200 ns | met |
| core clock, slow corner, updated kit | WNS >= 0 | -0.101 ns, the ECO level's AHB paths | missed |
| workload power | goal 19.0 mW | 20.77 mW | missed |
| clock network power | goal 4.1 mW | 5.43 mW | missed |
| spares used | within reach of the parser | 19, at most 78 um from the decode cells | met |
| DRC, LVS | clean, no waiver | pass (DRC 2,946 s) | met |
| own checks | floorplan, scan shift, reset, hold cells, applier and wire-check cases | pass | met |

## Layout of the repository

| path | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench (12 runs) |
| model/ | Python reference model, Murphi protocol models |
| tests/ | unit tests, own checks and their bad cases (tests/cases/) |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their settings |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification (plan, interface, protocol, models, design review) |
| runs/ | runs table and run records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses Yosys (with read_slang),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick (for the
picture), Python 3 with pytest, rumur (for `make model`) and the IHP SG13G2
kit in `$PDK_ROOT`.

## Use

The test command is `make ci`. It runs the sign-off command's function checks
(lock, design, bench, coverage, mutants), the patched testbench on the
patched RTL, the reference model's tests, the unit tests, the flow through
global placement, the spare clusters and scan stitching, the early
sign-off of the placed database, the floorplan check with its bad cases, the
flow's own stop checks with their bad cases, the stage check on an empty
flow folder, and the scan shift simulation.

| command | what it does |
|---|---|
| `make ci` | everything that runs on each landing, about 15 minutes on 4 cores (a clean clone with an empty HOME at commit 60e35a8) |
| `make place` | synthesis to detailed placement |
| `make stream` | the whole flow to the routed, repaired, filled database and its GDS, about 70 minutes on 8 cores |
| `make signoff` | all three levels: `make stream`, the feed points, the frozen level's `signoff run` and own checks, beside them the ECO rounds on `ECO_CORES`, then the ECO level's `signoff run` and own checks with the metal-only ECO built beside them, then the metal-only level's `signoff run` and own checks; for the first two levels 114 minutes on 15 cores in run R3 and 166 in R11; `RECORD=1` writes runs/signoff.csv |
| `make signoff-frozen`, `make signoff-eco`, `make signoff-meco` | one level's sign-off and own checks |
| `make spares` | the spare clusters after global placement, with their report in build/flow/reports/spares.rpt |
| `make meco` | the key lock applied to the ECO level's final database (eco/key_lock.gates), the touched nets routed with every other net held, the wire check and the timing of every corner, with the record in build/flow/meco/reports/meco.rpt; `make meco-selftest` runs the bad cases of the applier and the wire check |
| `make meco-sources`, `make meco-bench`, `make meco-synth` | the patched RTL and testbench copies, the patched testbench through the sign-off's bench check, and the patched RTL's own synthesis (the metal-only level's equivalence reference) |
| `make views` | the hand-off views of a level (GDS, LEF, netlists, SPEF by corner, Liberty models by mode and corner, SDCs, pin order) |
| `make views-check` | each timing model against the block's own port timing in its mode, and the bad cases (`views-check-selftest`) |
| `make views-eco`, `make views-check-eco`, `make views-meco`, `make views-check-meco` | the same for the ECO and metal-only levels |
| `make picture` | the README's picture from the streamed GDS |
| `make clock-report` | for a stage's database (`CLOCK_DB=`, the clock tree stage's by default, or the global route's): clock cells by size and role, clock pin and wire capacitance, the five longest leaf, middle and driver nets of the register subtrees, and at the typical, slow and fast corners the worst clock pin slew, register clock arrivals and skew of `clk` and `phy_clk`, and setup and hold slack; on global routes for a global route database, with its overflow, on a sign-off run's extraction with `CLOCK_SPEF_DIR=` its parasitics folder (for a final database), else on the placement estimate; the worst register clock pin apart from clock gate pins; with `ACTIVITY=` a sign-off run's activity file, the workload power estimate at the typical corner; `make clock-report-selftest` runs its bad cases |
| `make clock-picture` | the built clock network over the streamed GDS, a line from each clock driver to each of its loads coloured by the driver's role, in doc/images/awasa_xip_clock_tree.png; `make clock-picture-selftest` runs its bad cases |
| `make model` | the Murphi protocol models, outside CI |
| `make workload-report` | clock gate enables and SRAM accesses of the workload run, with the flops behind each gate from a final netlist (`WORKLOAD_NETLIST`), in build/reports/workload.rpt; `make workload-report-selftest` runs its bad cases |

`make signoff` runs these own checks on the frozen level's final database
after its sign-off, whatever the verdict: the floorplan check (utilization,
macros, keep-outs, pins, layers, chains, and the spares: the mix of each
cluster, ties, `dont_touch`, the clock and chain of each spare flop, and the
farthest logic cell from a cluster against 180 um), the scan shift simulation of all
nine chains, the hold-cell area against 8% of cell area, and a four-state
Icarus run from unknown inputs through both resets in which no functional
output may stay unknown. On the ECO level it runs the same floorplan, scan
and reset checks, and its own: instance changes against 6% of the frozen
cells, no banned cell, no spare changed, hold cells under 8% of cell area,
and utilization. On the metal-only level it runs the floorplan check with
the used spares named, the scan shift, the reset run and the hold cells,
and the bad cases of the patch applier and of the wire check, which holds
every net that the patch did not touch to its start. The clock tree stage
fails on a spare flop behind a clock gate or on the other clock's tree.
Each check is seen to fail on its bad cases in the same target. The SDC sets
no clock-path transition limit, so no clock slew script is needed. In run
R11 all of them passed on both levels, each with its bad cases: on the
frozen level the floorplan check (56.30%), the scan shift of all nine
chains, 537 hold cells (0.582%) and the four-state reset run (88 output
bits); on the ECO level the same floorplan, scan and reset checks (56.41%),
the kit test and the census checks (0.906% of the instances changed, no
banned cell, no pin or macro changed, hold cells at 0.583%).

The picture and report targets read built databases and never run a
stage. A database of the flow folder must be up to date with its stage at
the given `THREADS`, since a stage's digest holds the thread count, or the
target stops with `FAIL: stage ... is out of date` or `FAIL: stage ...
output missing`. `STAGE_CHECK=1` gives this check for any stage target
(`make stream STAGE_CHECK=1`), and `make stage-check-selftest` shows it
failing on an empty flow folder without writing there.

`build/` is a link to a folder under /var/cache and is not committed.

## Known weaknesses

- Release 3.0 is not signed off. Run D2 missed the frozen level's power
  goals and the ECO level's setup and clock tree items (Status above). The
  fixes since then (flops only in the 37 control clusters, 0.25 ns of
  post-route setup margin, subtree drivers to 100 ps) are checked by run D3
  in this session only as far as its own timing reports; no sign-off run of
  them has been made.
- Spare gate outputs are open, so the base router runs Metal2 over some of
  them: on D2's ECO database 25 inverters, 16 multiplexers and 7 XORs had no
  room for a via on the output, and the patch applier skips them. The base
  keeps no access room over spare outputs.
- The reach rule of the floorplan check leaves buffers and antenna diodes
  out, since the repairs stand them along long wires after the spares are
  placed: two repair buffers of D2 lay 235 and 238 um from a cluster.
  Distances are straight lines between centres, not routed wire.
- Only the clusters around control logic hold a spare flop (37 of 91), for
  power; a metal change that needs a register elsewhere must wire further.
- The patched RTL sets the lock as the plan says, but uses a second flop to
  drop the key lock's error pulse at the `cfg_error` port, and marks a key
  write after the lock malformed at its payload words instead of clearing
  `header_ok`, since the header decode is the configuration input's critical
  path (plan section 15.5). The ports see what interface section 7.4 gives.
- The `[frozen]` table's `layers` key names the layers that must stay
  unchanged, as the sign-off command reads it (Via4 and above); the changed
  masks, Metal1 to Metal4 and Via1 to Via3, are listed by the wire check in
  the metal-only record.
- The gate-level patch names decode cells of this base's synthesis, found
  by simulating the parser's cones; a new synthesis would rename them, and
  the patch would have to be written again.
- A scan shift that changes the lock (review finding DR16) is stated in the
  interface and integration notes but not tested, since the RTL bench has
  no chains.
- The metal-only route holds every other net as special wiring, so a
  spacing fault against a held net cannot be mended by moving that net. A
  tapped net is routed again whole: in run D3 the lock flops' reset leaf
  (7 loads) met a held neighbour in two Metal2 spacing faults, and the
  route stopped, as on a scratch database (trial M4). A tie net may end
  with no load once its spares are taken.
- The hand-off views of the metal-only level (run D2) fail their check on
  `cfg_error`'s earliest clock-to-output: the model is 22 to 59 ps later
  than the block at every corner in both modes, against 10 ps. Since the
  key lock, two flops meet at that port through a multiplexer
  (`cfg_error_reg` and the lock-taken flop); why the model's earliest arc
  is later than the block's was not traced. The other ports are within the
  bound.
- In D2's build folder an aborted command rebuilt three early stages at
  another thread count, so the stamps there no longer chain; D2's report
  and picture targets were not run (runs/spare_cells.rst, section 3).
- The clock pins of the clock gates see slower edges than the registers:
  225 ps at the typical corner on the ECO level and 213 ps on the frozen
  level (`u_miss_seq.g_fill_buffer[1].g_halfword[12].u_gate.u_cell/CLK`,
  `make clock-report` on R11's extracted parasitics), on the top tree's
  leaf nets, which the tool's tree builder sizes. The sign-off's clock-edge
  check counts register clock pins (4,890), so it does not judge them;
  their output edges are restored by the subtree drivers.
- Register clock skew at the slow corner grew from 0.542 ns (R9) to
  0.810 ns (R11), useful skew included, with the later arrivals below the
  moved and cloned gates. Setup and hold are met at every corner and mode,
  but the spread was not broken down by cause.
- The clock network costs 0.57 mW more than release 2.0's (3.60 against
  3.03 mW frozen), mostly in the top tree, which has 109 sinks on `clk`
  against 96 and 38 `sg13g2_buf_16` against 30. A bound of 1,200 um on a
  gate's register spread gave 130 sinks, one more H-tree level and
  4.27 mW on the estimate (trial K26), so the bound and the driver split
  are tuned to stay under 128 sinks; a later RTL change that adds clock
  gates could cross that step.
- The hold repair in `shift` rests on the chip driving one test clock on
  both clock pins, with `phy_clk` 0 to 0.43 ns after `clk` (integration
  notes, section 3). R11's last repair round left 0.081 ns of hold from
  `phy_clk` into `clk` and 0.490 ns the other way in the flow's own timing.
- The register subtrees' span bounds hold at the clock tree stage on the
  placement estimate. After routing, the longest leaf net reads 577 um and
  the longest middle net 897 um on the extracted wire capacitance of the
  frozen level, since routes detour; the sign-off's clock edges (100.3 ps)
  keep the ECO room all the same.
- Global route holds back nothing on Metal5 (flow/settings/route.tcl): with
  5% one overflow stayed at a single gcell of the east channel mouth.
  Detailed routing of R11 ended with no violation, but that gcell has no
  reserve on Metal5.
- The ECO level's timing and electrical checks close on four rules of its
  repair stage (plan section 14.3): a strong buffer at each weak driver on
  a long extracted route, no pin swaps, a slew guard at SRAM inputs and,
  since run R10, a load guard at SRAM outputs. They answer what the trials
  showed: a changed net is routed again, and the repair sees only its
  placement estimate, which for the net that joins the west column's pairs
  was 0.101 pF against 0.167 pF routed. Nets that the ECO changes are still
  judged by their estimate until the next round extracts them, so a third
  kit update on this database could meet the same effect on another net.
- A stricter copy of the kit's antenna deck, which counts a diode only
  from the layer where it joins, run by hand on the GDS of R3 and of R4
  (runs/release_run.rst, section 7), flags gates inside three SRAM macros
  at cumulative ratios of 200.24 to 200.76 against 200 on the frozen level,
  and one (200.27) on the ECO level, each on a net without a diode. The
  kit's deck and the sign-off command pass both levels. The probe is not
  part of `make signoff` and has no bad case.
- Own flow reports count antenna diodes as fanout, so they list a few
  nets over the Liberty fanout limit of 8; the sign-off command counts
  diodes as capacitance only, and passes them.
- Runs R1 to R11 built the frozen stages on 8 threads, and the ECO rounds
  of R3, R4, R9, R10 and R11 ran on 8 threads. Trial K30's clock tree on 8
  threads equals R11's, and K32's global route on 8 threads too; R3b ran 8
  threads on seven cores and gave R4's databases. Other thread counts for
  the routing and repair stages were not tried.
- The clock report's power is an estimate: placement parasitics, the
  typical corner, the frozen kit's views at both levels, and the workload
  activity of a sign-off run, with each clock tree net given the activity
  of its port or clock gate (a gate clone its gate's). It read 6.57 mW of
  clock power on R4's final database against 6.68 mW signed off, and with
  R11's extracted parasitics and activity (`CLOCK_SPEF_DIR`) 3.597 mW on
  R11's frozen database, as signed off.
- The ports' `hrdata` registers (64 flops) are not behind a clock gate
  although they hold their value at 92% to 94% of the workload's edges; a
  gate would save an estimated 0.3 mW but put an enable on the AHB input
  path (plan section 10.7). The power goals are met without it.
- In runs R1 and R2 the updated kit was written from the kit's own
  standard-cell Liberty, a later revision than the flow platform's that the
  frozen level is built and signed off with. On R2's frozen database the
  revision alone reads -0.08 ns against +0.13 ns at the slow corner. Since
  commit 73b8b67 the kit is written from the platform's Liberty. ECO views
  built with that revision fail the model check on the earliest
  clock-to-output (run V3, on run E2's database), since its pin capacitance
  ranges give the block's minimum paths lighter loads than a model's single
  table holds.
- Two mutants survive and are argued equivalent. The abort register's early
  release (survivor 21) breaks the rule of the core to PHY protocol document
  (section 3, Abort), but only in the register's own state: a prefetch is
  written only after every older fill has ended, so no other entry can be an
  abort candidate while the aborted one is live, and no port shows the
  difference. The bench may not reach inside the design, so the rule cannot
  be asserted there. The key-needed flag of a keyed entry (survivor 100)
  breaks no stated rule, since such an entry always owns the AES engine and
  no start can be issued. The RTL keeps both terms.
- The miss latency of 6 cycles is met with no margin where a PHY edge meets
  a core edge; the RTL bench cannot show metastability.
- `scan_out` may be unknown in operation after reset, since six chains end
  on data flops without reset; the interface states that it is defined only
  in shift.
- The chip grid's strap pitch and width in doc/integration.rst are an
  assumption of this block.
- The timing models carry no derate or uncertainty. VDD and VSS appear in
  them as plain input pins. No mode times `test_mode`, which the block
  does not read. The `shift` SDC leaves `phy_rst_n` free, so the `shift`
  models carry its recovery and removal although the chip holds both resets
  high in shift.
