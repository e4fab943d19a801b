# Awasa-XIP

Awasa-XIP is the decrypting execute-in-place flash cache of a secure wireless
microcontroller, built as one flat hard block on IHP SG13G2 at 120 MHz. Two
AHB-Lite read ports share one lookup per core cycle into a 32 KiB four-way
cache held in nine SRAM macros. Missing lines are read from an octal DDR flash
through the flash PHY in its own 50 MHz clock, and decrypted with AES-128 in
counter mode on their way into the cache. Keys, address windows and flush
commands arrive as packets on a 32-bit configuration stream.

![Routed design](doc/images/awasa_xip_final.png)

The picture shows the streamed GDS of the frozen level from run R14
(commit d39390d): eight data macros in two columns, the tag macro at the
south end of the spine, the logic in the spine and the north band below the
AHB and configuration pins, and the TopMetal1 and Metal5 supply stripes over
everything.

![Clock network](doc/images/awasa_xip_clock_tree.png)

The second picture draws release 2.1's clock network (run R11) over Metal1, TopMetal1 and the
SRAM outlines, one straight line from each clock driver to each of its
loads: red for the top tree from the port to the clock gates and
stand-ins, blue for the subtree drivers and middle buffers, thin green for
the leaves to the registers, violet for the SRAM branch and orange for the
useful-skew buffers, with dark-red squares on the clock gates and
stand-ins (plan section 10). Since release 2.1 no leaf spans more than
400 um and no middle net more than 600 um (half perimeter at the clock tree
stage), and gates whose registers spread along the spine are cloned.

**Status.** Every SRAM input pin and every standard-cell input that an
SRAM output drives has an antenna diode beside it, placed before the first
global route (plan section 8). The layouts of release run R13 lacked them,
and their GDS broke the antenna rule on the net of the tag macro's
`A_ADDR[5]`: 258 on Metal2 against 200, counted with the SRAM's own wire
and gate, which the abstract lacks, so `check_antennas` and the sign-off
passed it. Release 3.0 was built again with the diodes in run R14
(runs/release_run.rst, section 12): the frozen level from an empty build
folder, its last stages at commit d39390d, and the ECO level's rounds at
3830c0a. The frozen and ECO levels are **signed off: SIGNOFF PASS**, each with its own checks passing. The strict antenna check
(`make check-antenna-strict`, the kit's antenna deck counting a diode or a
driver only from the layer that joins it to the gate) finds no gate over
the limit on the GDS of either level. The metal-only level is **not signed off: SIGNOFF OPEN**, its one
failing check listed in signoff/pending: its route routes a tapped net
again whole, and the new route of `net10683` up to Metal4 removed that
net's Via4 and Metal5 shapes, so the frozen check fails on those two
layers. The testbench is the locked copy that bounds `cfg_ready` low after a key
write at 44 + 1 + 256 + 4 cycles (interface section 7.3) and any sweep at
310 cycles, with which R14's sign-offs ran. No test is built to make a key
write wait the full 44 cycles for the AES engine, and how long the bench's
key writes waited was not measured. Release 2.1 (release run R11, commit
0a56d1a), signed off at both of its levels, stays buildable with `git
checkout 0a56d1a` and `make signoff RECORD=1` on an empty build folder.

![SRAM pin diodes](doc/images/awasa_xip_pin_diodes.png)

The picture above (`make pin-picture`, run R14's frozen GDS) shows 30 by
20 um at the tag macro's pin edge round `A_ADDR[5]`: the macro at the
bottom, its Metal2 pins running up through the 4 um halo, and the diodes
in the first two rows above the halo, with the Metal2 wires from the pins
up to them (Activ, Metal1, Via1 and Metal2 shown).

Release 3.0 opens a new base revision with spare cells, takes a key lock on
the configuration stream (interface section 7.4) as a third, metal-only
level (plan section 15), and changes the RTL once, for review finding DR21:
a read that waited across a window write and then a key write to its slot
was answered with the old window's flash line under the new key, a
configuration that the block never held. A fill that saw a packet take
effect after one of its reads' lookups, and whose slot is rewritten before
its keystream starts, now keeps the slot's previous key (interface
sections 6 and 7.3). The RTL was frozen at 739994a and is changed at
f4e539a; the fix adds about 5,900 um2 at the floorplan. The testbench
patch `eco/config_order_tb.patch` adds the test `config_order` (96 waiting
reads across both packet orders, demand, joined and prefetch fills), which
`make order-bench` runs on the RTL; it fails on the RTL before the fix
(`make order-bench-selftest`, from tests/cases/config_order_unmend.patch).
The `shift` constraints now time the test-clock window of the integration
notes (section 3), 0 to 0.43 ns from `clk` to `phy_clk`, as an uncertainty
on the crossings that it shortens, so the flow's hold repair in `shift`
and the sign-off meet hold between the domains at both ends of it.

| level | start | kit | change |
|---|---|---|---|
| `awasa_xip` | RTL | installed | 92 spare clusters placed after global placement (runs R13 and R14), 37 of them with a spare flop |
| `awasa_xip_eco` | `awasa_xip` final database | updated | kit-update repairs, no spare touched |
| `awasa_xip_meco` | `awasa_xip_eco` final database | updated | key lock on 15 spare cells, metal and via layers only |

### Release 3.0 with the SRAM pin diodes (run R14)

R14 built the stages up to the clock tree at 48380c7 from an empty build
folder, with the same placement as R13 (55.83% utilization), and the later
stages at the commits that mended what its first attempts met
(runs/release_run.rst, section 12). The diodes: 3,123 in the frozen
layout for 3,130 pins, the farthest 19.9 um from its pin, and 108 more of
the antenna repair.

- Frozen level `awasa_xip`: **SIGNOFF PASS** (30 passed; frozen, levels,
  faults and record not applicable, the record written). Setup +0.272 ns
  at the slow corner in `func`, +24.97 ns in `shift`, hold +0.070 ns at
  the fast corner in both modes. Workload power 18.29 mW (goal 18.6 mW),
  3.52 mW of it in the clock network (goal 4.0 mW). Port skew 0.436 ns
  against 0.5 ns, clock-pin slew 92.6 ps at the typical corner, static
  drop 0.048% (0.58 mV). DRC (2,644 s) and LVS pass. The own checks pass,
  each with its bad cases: floorplan (57.33%, 92 spare clusters, farthest
  logic 162.1 um from a cluster against 180 um), scan shift of chains of
  586 or 585 flops and 247, 678 hold cells (0.693% of the cell area), the
  four-state reset run (88 output bits) and the strict antenna check (31
  rules, no gate over the limit). The last repair stage buffered five SRAM
  outputs whose load, pin included, was over 60.8 fF, since the sign-off
  counts the driver pin and the flow's timer does not; the worst SRAM
  output is left at 60.47 fF against 64 fF. The hand-off views were written and checked on R14's database: every model lies within 1.77 ps of the block at every corner in both modes, and the eight bad cases fail as expected.
- ECO level `awasa_xip_eco` (the late kit update): **SIGNOFF PASS** (31
  passed; levels, faults and record not applicable, the record written),
  the frozen check among them with no exception. The first ECO round
  started at -0.109 ns at the slow corner on the updated kit and ended at
  +0.153 ns in its own timing, the second started at +0.035 ns; neither
  sized a clock buffer. Setup +0.162 ns at the slow corner in `func`,
  +24.76 ns in `shift`, hold +0.055 ns at the fast corner. Power
  18.67 mW (goal 19.0 mW), 3.66 mW of it in the clock network (goal
  4.1 mW). Port skew 0.457 ns, clock-pin slew 99.5 ps at the typical
  corner, static drop 0.053% (0.64 mV). DRC (3,526 s, beside the
  metal-only sign-off) and LVS pass. It changed 0.660% of the instances
  by the sign-off's count (0.715% in the own census: 156 added, 151
  resized, 49 moved), and gave a diode to 104 SRAM pins and SRAM-driven gates whose
  nets its buffers changed: 94 idle diodes moved to the new net, 10 new. The own
  checks pass, each with its bad cases: floorplan (57.41%), scan shift,
  reset run, the kit test and the census checks (no banned cell, no pin
  or macro changed, all 1,141 spare cells unchanged, hold cells at
  0.698%), and the strict antenna check (no gate over the limit). The
  hand-off views were not written on R14.
- Metal-only level `awasa_xip_meco`: **SIGNOFF OPEN** (30 passed, the
  frozen check open on two pending items; levels, faults and record not
  applicable, the record written), with DRC in 3,392 s and LVS passing.
  The key lock took 15 spares within 107.2 um of the parser's decode
  cells; its route changed 39 nets with 46,573 held, released none, and
  left no violation. But it routes a tapped net again whole, and
  `net10683` (the `cfg_data[25]` branch that the lock taps) lost its Via4
  and Metal5 shapes to a new route up to Metal4: the frozen check fails on
  `layer/Via4` and `layer/Metal5`. Setup +0.161 ns at the slow corner in
  `func`, hold +0.055 ns, power 18.68 mW (clock 3.66 mW) within the ECO
  level's goals. Its own checks pass when run again by `make meco-own-checks`: floorplan
  (57.41%, 15 spares used), scan shift, reset run and hold cells (0.698%);
  its `meco-selftest` failed once on a stale bad case, which left five
  spare NAND gates free for a patch that now needs five, and passed with
  the case leaving four.

### Release 3.0 before the SRAM pin diodes (run R13)

R13's layouts lack the SRAM pin diodes, and their GDS breaks the antenna
rule as the status above says, at both base levels; its sign-off verdicts
stand for those layouts only.

R13 ran `make signoff RECORD=1` at commit 0387571 on a copy of run R12's
build folder, whose stages up to the third repair round it took as up to
date; R12 itself had started from a clean clone with an empty folder
(runs/release_run.rst, section 11).

- Frozen level `awasa_xip`: **SIGNOFF PASS** (30 passed; frozen, levels,
  faults and record not applicable, the record written). Setup +0.093 ns
  at the slow corner in `func`, +24.97 ns in `shift`, hold +0.059 ns at
  the fast corner in both modes, with hold from `clk` into `phy_clk` timed
  in `shift` at the 0.43 ns late end of the test-clock window. Workload
  power 18.29 mW (goal 18.6 mW), 3.52 mW of it in the clock network (goal
  4.0 mW). Port skew 0.410 ns against 0.5 ns, clock-pin slew 89.1 ps at the
  typical corner, static drop 0.044% (0.53 mV). DRC (2,459 s) and LVS
  pass. The own checks pass, each with its bad cases: floorplan (56.84%,
  92 spare clusters, farthest logic 162.1 um from a cluster against
  180 um), scan shift of chains of 586 or 585 flops and 247, 675 hold cells
  (0.707% of the cell area) and the four-state reset run (88 output bits).
  The hand-off views were written and checked: every model lies within
  1.67 ps of the block at every corner in both modes, and the bad cases
  fail as expected.
- ECO level `awasa_xip_eco` (the late kit update): **SIGNOFF PASS** (31
  passed; levels, faults and record not applicable, the record written),
  the frozen check among them with no exception. The first ECO round
  started at -0.311 ns at the slow corner on the updated kit and ended at
  +0.063 ns in its own timing, the second started at +0.028 ns; neither
  sized a clock buffer, and the load guard sized one `sg13g2_buf_1`. Setup
  +0.026 ns at the slow corner in `func`, +24.76 ns in `shift`, hold
  +0.057 ns at the fast corner. Power 18.66 mW (goal 19.0 mW), 3.64 mW of
  it in the clock network (goal 4.1 mW). Port skew 0.423 ns, clock-pin
  slew 96.3 ps at the typical corner, static drop 0.048% (0.58 mV). DRC
  (2,228 s) and LVS pass. It changed 0.708% of the instances by the
  sign-off's count (130 added, 160 resized, 41 moved; 0.753% in the own
  census). The own checks pass, each with its bad cases: floorplan
  (56.93%), scan shift, reset run, the kit test and the census checks (no
  banned cell, no pin or macro changed, all 1,141 spare cells unchanged,
  hold cells at 0.709%). The hand-off views were written and checked:
  within 1.85 ps of the block at every corner in both modes, the bad cases
  failing as expected.
- Metal-only level `awasa_xip_meco`: **not signed off**. The key lock took
  15 spares within 82.1 um of the parser's decode cells. Its route met one
  Metal2 spacing fault between a held net, `net27990`, and the rerouted
  spare tie net `spare_7_high_1`; the stage released `net27990` and routed
  again in a new session with no violation (42 nets, 46,546 held). But
  `net27990` had Via4 and Metal5 shapes, and its new route up to Metal4
  removed them, so the sign-off's frozen check fails on those two layers
  (signoff/pending). Its other 30 sign-off items pass: equivalence with the
  patched RTL's own synthesis, the patched bench, gate simulation, setup
  +0.028 ns at the slow corner in `func` and hold +0.057 ns, power
  18.66 mW (clock 3.64 mW) within the ECO level's goals, DRC (2,512 s) and
  LVS among them. Its own checks pass when run by their scripts
  (floorplan with 15 spares used, scan shift, reset run, hold cells);
  `make meco-selftest` was not run on R13. In the flow's timing the lock paths
  have +0.130 ns of setup at the slow corner and +0.170 ns of hold at the
  fast corner. Since 16e38e4 a net with wiring above Metal4 is not
  released, and the route stops on such a fault instead; a route that
  clears it on Metal1 to Metal4 is open. The metal-only level's hand-off
  views were not written in R13.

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
RTL of releases 1.2 to 2.1 is the one frozen at commit 739994a.

## Release 3.0 against release 2.1

The table compares release runs R11 and R14 at both base levels (R13's
layouts lack the SRAM pin diodes). The figures are the sign-off command's
(skew is its spread of register clock arrivals in `func` at the slow
corner, useful skew included; the port skew figure is the largest distance
of a port register's arrival from the mean).

| figure | R11 frozen | R14 frozen | R11 ECO | R14 ECO |
|---|---|---|---|---|
| spare gates, flops, ties | none | 828, 37, 276 | none | 828, 37, 276 |
| SRAM pin diodes | none | 3,123 | none | 3,138 |
| utilization | 56.30% | 57.33% | 56.41% | 57.41% |
| setup slack, slow, `func` | +0.108 ns | +0.272 ns | +0.132 ns | +0.162 ns |
| hold slack, both modes | +0.080 ns | +0.070 ns | +0.063 ns | +0.055 ns |
| hold cells | 537 (0.582%) | 678 (0.693%) | 538 (0.583%) | 679 (0.698%) |
| workload power, clock network | 18.20, 3.60 mW | 18.29, 3.52 mW | 18.60, 3.74 mW | 18.67, 3.66 mW |
| insertion delay, `clk`, slow | 2.108 ns | 2.134 ns | 2.191 ns | 2.223 ns |
| skew, port skew figure, `clk`, slow | 0.810, 0.506 ns | 0.726, 0.436 ns | 0.880, 0.546 ns | 0.768, 0.457 ns |
| clock edges at register pins, typical | 100.3 ps | 92.6 ps | 107.5 ps | 99.5 ps |
| instances changed by the ECO | | | 0.861% | 0.660% |
| chains 0 to 7, chain 8 | 581, 242 | 586 or 585, 247 | as frozen | as frozen |

R14's frozen hold cells include 24 buffers of the hold repair in `shift` at
the clock tree stage and 20 in the repair rounds, which time the test-clock
window. The ECO level keeps +0.162 ns of setup at the slow corner against R11's +0.132 ns; its worst path was not broken down.

## Targets and results

The tables give each target of the specification against the figures of
run R14 at all three levels; runs/runs.rst lists every run and its
commit. Setup and hold figures are those of the sign-off command.

### Frozen level `awasa_xip`

| target | specification | measured (run R14) | status |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 120 MHz (8.333 ns), WNS >= 0 | +0.272 ns | met |
| PHY clock | 50 MHz | met | met |
| hold, every corner and mode | >= 0 | +0.070 ns at the fast corner | met |
| scan shift timing | 25 MHz, both clocks as one test clock, `phy_clk` 0 to 0.43 ns after `clk` | setup +24.97 ns, hold +0.070 ns | met |
| hit latency | at most 5 cycles | 5 | met |
| miss latency | at most 6 cycles after the PHY edge | 6 (only where a PHY edge meets a clk edge) | met, no margin |
| hit throughput, both ports | at least 0.99 words per cycle | 0.9966 | met |
| workload power | goal 18.6 mW | 18.29 mW | met |
| clock network power | goal 4.0 mW | 3.52 mW | met |
| utilization | 56% at RTL freeze | 55.83% placed, 57.33% routed (3,123 SRAM pin diodes, 17,000 um2) | met |
| outline | 3:2, at most 3,580,538 um2 | 2,317.5 x 1,545 um | met |
| pins | AHB and configuration north, PHY south | floorplan check on the final database | met |
| routing layers | Metal1 to TopMetal1 | routing check; no shape on TopMetal2 | met |
| static IR drop | 2% per rail | 0.048% (0.58 mV) at 18.3 mW | met |
| hold buffers | under 8% of cell area | 678 hold cells, 0.693% of cell area | met |
| antennas | clean | sign-off antenna item passes; strict antenna check on the GDS, SRAM wires and gates included: no gate over 200 | met |
| slew, capacitance, fanout | Liberty and SDC | met | met |
| clock edges | 150 ps at the typical corner | 92.6 ps | met |
| port skew | 0.5 ns at the port registers | 0.436 ns | met |
| DRC, LVS | clean, no waiver | DRC (kit deck, 2,644 s) and LVS pass | met |
| estimate against extraction (plan) | within 0.2 ns at the slow corner | +0.003 ns at global route, -0.418 ns routed before repair: 0.421 ns | missed by 221 ps; the repair rounds met setup |
| SRAM clock advance (review finding DR10) | about 0.7 ns at the slow corner | 0.684 ns after the tree | met |
| timing models against the block | within 10 ps at the ports | within 1.77 ps at every corner in both modes (R14's database) | met |

### ECO level `awasa_xip_eco`

| target | specification | measured (run R14) | status |
|---|---|---|---|
| core clock, slow corner, 5% OCV, updated kit | WNS >= 0 | +0.162 ns | met |
| hold, every corner and mode | >= 0 | +0.055 ns at the fast corner | met |
| scan shift timing | 25 MHz, `phy_clk` 0 to 0.43 ns after `clk` | setup +24.76 ns, hold +0.055 ns | met |
| workload power | goal 19.0 mW | 18.67 mW | met |
| clock network power | goal 4.1 mW | 3.66 mW | met |
| banned delay gates | none left | none | met |
| instances changed | at most 6% | 0.660% (the sign-off's count; 0.715% in the own census: 156 added, 151 resized, 49 moved) | met |
| hold buffers | under 8% of cell area | 679 hold cells, 0.698% | met |
| utilization | 56% within 2 points | 57.41% | met |
| macros, pins, pin order, outline, clock tree | kept | frozen check, no exception | met |
| spare cells | kept for the metal-only level | 1,141 unchanged | met |
| antennas | clean | sign-off antenna item passes; strict antenna check on the GDS: no gate over 200 | met |
| clock edges | 150 ps at the typical corner | 99.5 ps | met |
| slew, capacitance, fanout | Liberty and SDC | met | met |
| static IR drop | 2% per rail | 0.053% (0.64 mV) at 18.7 mW | met |
| DRC, LVS | clean, no waiver | DRC (kit deck, 3,526 s) and LVS pass | met |
| timing models against the block | within 10 ps at the ports | not written on R14 (R13's database: within 1.85 ps) | not run |

### Metal-only level `awasa_xip_meco` (run R14, not signed off)

The metal-only level has the ECO level's limits.

| target | specification | measured (run R14) | status |
|---|---|---|---|
| changed masks | metal and via layers only, Metal1 to Metal4 and Via1 to Via3 by the plan | Metal1 to Metal4, Via1 to Via3, and Via4 and Metal5 of one tapped net routed again | missed (Via4, Metal5) |
| base layers, placement, ports, pins, pin order, outline | kept | frozen check, those items pass | met |
| untouched nets | wiring kept | 46,573 nets held, none released | met |
| function | the patched RTL | equivalence with its own synthesis, the patched bench and gate simulation pass | met |
| key-lock paths, slow corner | setup >= 0 | +0.260 ns (flow's timing) | met |
| key-lock paths, fast corner | hold >= 0 | +0.150 ns (flow's timing) | met |
| core clock, slow corner, updated kit | WNS >= 0 | +0.161 ns; hold +0.055 ns | met |
| spares used | within reach of the parser | 15, at most 107.2 um from the decode cells | met |
| workload power, clock network | goals 19.0 and 4.1 mW | 18.68, 3.66 mW | met |
| DRC, LVS | clean, no waiver | DRC (kit deck, 3,392 s) and LVS pass | met |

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
(lock, design, bench, coverage, mutants), the key lock's patched testbench
on the patched RTL, the test `config_order` of the testbench patch
eco/config_order_tb.patch on the RTL and its bad case on the RTL before the
DR21 fix, the reference model's tests, the unit tests, the flow through
global placement, the spare clusters and scan stitching, the early
sign-off of the placed database, the floorplan check with its bad cases, the
flow's own stop checks with their bad cases, the stage check on an empty
flow folder, the scan shift simulation, and the strict antenna check's bad
cases.

| command | what it does |
|---|---|
| `make ci` | everything that runs on each landing, about 24 minutes on 7 cores shared with sign-off runs (a clean clone with an empty HOME at commit 3830c0a) |
| `make place` | synthesis to detailed placement |
| `make stream` | the whole flow to the routed, repaired, filled database and its GDS, about 70 minutes on 8 cores |
| `make signoff` | all three levels: `make stream`, the feed points, the frozen level's `signoff run` and own checks, beside them the ECO rounds on `ECO_CORES`, then the ECO level's `signoff run` and own checks with the metal-only ECO built beside them, then the metal-only level's `signoff run` and own checks; for the first two levels 114 minutes on 15 cores in run R3 and 166 in R11; `RECORD=1` writes runs/signoff.csv |
| `make signoff-frozen`, `make signoff-eco`, `make signoff-meco` | one level's sign-off and own checks |
| `make spares` | the spare clusters after global placement, with their report in build/flow/reports/spares.rpt |
| `make meco` | the key lock applied to the ECO level's final database (eco/key_lock.gates), the touched nets routed with every other net held, the wire check and the timing of every corner, with the record in build/flow/meco/reports/meco.rpt; `make meco-selftest` runs the bad cases of the applier and the wire check |
| `make order-bench`, `make order-bench-selftest` | the testbench with eco/config_order_tb.patch applied, built with Verilator on the RTL and run on its test `config_order` (reads that wait across a window write and a key write), which must pass; the selftest runs it on the RTL before the DR21 fix (tests/cases/config_order_unmend.patch), where it must fail |
| `make meco-sources`, `make meco-bench`, `make meco-synth` | the patched RTL and testbench copies, the patched testbench through the sign-off's bench check, and the patched RTL's own synthesis (the metal-only level's equivalence reference) |
| `make views` | the hand-off views of a level (GDS, LEF, netlists, SPEF by corner, Liberty models by mode and corner, SDCs, pin order) |
| `make views-check` | each timing model against the block's own port timing in its mode, and the bad cases (`views-check-selftest`) |
| `make views-eco`, `make views-check-eco`, `make views-meco`, `make views-check-meco` | the same for the ECO and metal-only levels |
| `make picture` | the README's picture from the streamed GDS |
| `make pin-picture` | 30 by 20 um of the streamed GDS at one SRAM pin's edge (`PIN_PICTURE_INST`, `PIN_PICTURE_PIN`; the tag macro's `A_ADDR[5]` by default), with Activ, Metal1, Via1 and Metal2, in doc/images/awasa_xip_pin_diodes.png |
| `make check-antenna-strict`, `make check-antenna-strict-eco` | the kit's antenna deck, changed at run time so that a diode or a driver counts only from the layer that joins it to the gate, on the frozen or ECO level's GDS (SRAM wires and gates included), about 17 minutes on one core (`ANTENNA_CORES`); every gate over a limit is named with its ratio and fails the check, as does an unfinished run; `make check-antenna-strict-selftest` runs its bad cases (a generated gate at 298 on Metal2, and a missing report) |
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
output may stay unknown. Beside the frozen and ECO levels' sign-offs it
runs the strict antenna check on each level's GDS, and fails if either
finds a gate over the limit or does not finish. On the ECO level it runs the same floorplan, scan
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

- Spare gate outputs are open, so the base router runs Metal2 over some of
  them: on D2's ECO database 25 inverters, 16 multiplexers and 7 XORs had no
  room for a via on the output, and the patch applier skips them. The base
  keeps no access room over spare outputs.
- The reach rule of the floorplan check leaves buffers and antenna diodes
  out, since the repairs stand them along long wires after the spares are
  placed: two repair buffers of D2 lay 235 and 238 um from a cluster.
  Distances are straight lines between centres, not routed wire.
- Only the clusters around control logic hold a spare flop (37 of 92 in R13), for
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
- The metal-only route holds every other net as special wiring. A held
  net that the router meets in a violation with a changed net is released
  and routed in a new session, at most twice and 8 nets in all; in run R13
  one such net, `net27990`, had Via4 and Metal5 shapes, and its new route up
  to Metal4 changed those masks. Since 16e38e4 a net with wiring above
  Metal4 is never released, and the stage stops on the violation instead;
  in run R14 no net needed releasing. A tapped net is routed again whole,
  so its wiring above Metal4 goes (R14: `net10683`, see Status), and a tie
  net may end with no load once its spares are taken.
- The timing model writer (OpenSTA's `write_timing_model`) builds one
  clock-to-output arc per clock edge and output edge from one analysis
  side, the latest path, so a port fed by two registers gets the later of
  them. Since the key lock, `cfg_error` is fed by `cfg_error_reg` and the
  lock-taken flop through a multiplexer, and on run D2's metal-only level
  the model's earliest clock-to-output was 22 to 59 ps later than the
  block's, against the views check's 10 ps. The chip must allow that much
  extra hold margin at `cfg_error` on the metal-only level.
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
- Hold between the clocks in `shift` rests on the chip driving one test
  clock on both clock pins with `phy_clk` 0 to 0.43 ns after `clk`
  (integration notes, section 3). The `shift` SDC carries that window as
  an uncertainty between the clocks, and R13's last repair round left
  0.089 ns of hold from `clk` into `phy_clk` at the window's late end and
  0.082 ns from `phy_clk` into `clk` at its early end, in the flow's own
  timing; a chip outside the window is not covered.
- The test `config_order` lives in the testbench patch and runs through
  `make order-bench`, outside the sign-off's bench, whose twelve runs are
  taken. So the sign-off's coverage, mutants and gate simulation do not
  see it, and the base bench never reaches the fill that keeps a previous
  key; the RTL lines of that path are covered by `config_order` alone.
- A fill that keeps its slot's previous key holds `cfg_ready` low until its
  keystream is done. At the clocks of interface section 2.1 that ends
  inside the key write's 256-cycle sweep (about 180 cycles at most, by
  reasoning on the queue of two fills, not measured), so the stated
  `cfg_ready` times hold there; with a much slower `phy_clk` a key write
  would hold `cfg_ready` low longer.
- The last repair stage routes again any net that extraction reads in
  pieces (run R12's `spare_90_low_2`); the ECO rounds and the metal-only
  route have no such step, so a net split that way there would show only
  in that level's parasitics check.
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
- The SRAM pin diodes are judged by distance: each lies within 20 um of
  its pin (centre to centre, Manhattan), and the flow does not check which
  layer the router joins it on. Only the strict antenna check on the GDS
  shows that every SRAM gate is protected in time; it runs after the
  stream, not inside the flow, so a fault it finds needs the flow's last
  stages again. The diodes add 3,123 cells (about 17,000 um2) at the
  frozen level, which took utilization to 57.33%, 0.67 points inside the
  floorplan check's 2-point band round 56%.
- With the diodes the extracted routes came out 0.421 ns worse than global
  route's estimate before the first repair round (plan: within 0.2 ns);
  the repair rounds closed setup, but the gap was not broken down by path.
- Own flow reports count antenna diodes as fanout, so they list a few
  nets over the Liberty fanout limit of 8; the sign-off command counts
  diodes as capacitance only, and passes them.
- Runs R1 to R14 built the frozen stages on 8 threads (R13's last stages on
  seven cores), the ECO rounds of R3, R4, R9, R10 and R11 ran on 8 threads,
  those of R13 on 7 and those of R14 on 6. Trial K30's clock tree on 8 threads equals R11's,
  and K32's global route on 8 threads too; R3b ran 8 threads on seven cores
  and gave R4's databases. Other thread counts for the routing and repair
  stages were not tried, and R13's ECO level was not rebuilt on 8.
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
