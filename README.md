# Awasa-XIP

Awasa-XIP is the decrypting execute-in-place flash cache of a secure wireless
microcontroller, built as one flat hard block on IHP SG13G2 at 120 MHz. Two
AHB-Lite read ports share one lookup per core cycle into a 32 KiB four-way
cache held in nine SRAM macros. Missing lines are read from an octal DDR flash
through the flash PHY in its own 50 MHz clock, and decrypted with AES-128 in
counter mode on their way into the cache. Keys, address windows and flush
commands arrive as packets on a 32-bit configuration stream.

![Routed design](doc/images/awasa_xip_final.png)

The picture shows the streamed GDS of the frozen level from release run R9
(commit 73408ca): eight data macros in two columns, the tag macro at the
south end of the spine, the logic in the spine and the north band below the
AHB and configuration pins, and the TopMetal1 and Metal5 supply stripes over
everything.

![Clock network](doc/images/awasa_xip_clock_tree.png)

The second picture draws R9's clock network over Metal1, TopMetal1 and the
SRAM outlines, one straight line from each clock driver to each of its
loads: red for the top tree from the port to the clock gates and
stand-ins, blue for the subtree drivers and middle buffers, thin green for
the leaves to the registers, violet for the SRAM branch and orange for the
useful-skew buffers, with dark-red squares on the clock gates and
stand-ins (plan section 10). The long blue lines are the drivers of gates
whose registers spread along the spine.

**Status.** Release 2.0 rebuilds the clock network for power (plan section
10), times `scan_en` in the `shift` mode and sets power goals in both
levels' sign-off configurations.

- The frozen level `awasa_xip` is **signed off: SIGNOFF PASS** in release
  run R9, and every own check passes. Setup is met at the slow corner in
  `func` by +0.073 ns, hold at the fast corner by +0.080 ns, and `shift` at
  every corner. Its workload power is 17.61 mW (goal 18.6 mW), 3.03 mW of
  it in the clock network (goal 4.0 mW), against 21.29 and 6.68 mW in
  release 1.2.
- The ECO level `awasa_xip_eco` (the late kit update, release run R10) is
  **not signed off: SIGNOFF FAIL** on one check. Two clock pins of the code
  port's stream buffer reach 156.16 ps at the typical corner against 150 ps
  (clocks). Their leaf buffer is already the largest and spans 700 um, so
  the ECO cannot mend it; the fix belongs to the frozen level's clustering
  and needs a new release run (signoff/pending, runs/release_run.rst
  section 9.5). Every other check passes (30), among them setup +0.230 ns
  at the slow corner on the updated kit, hold +0.066 ns, the frozen check
  with no exception, DRC and LVS, and every own check. Its power is
  17.97 mW (goal 19.0 mW), 3.14 mW in the clock network (goal 4.1 mW). The
  ECO changed 0.685% of the instances, sized no clock buffer and added no
  hold cell.
- R9 ran `make signoff RECORD=1` at commit 73408ca on the build folder of
  run R8, which had stopped in its third repair round on a fault of the
  round's early exit. Every stage before the repair rounds is R8's, built at
  commit 8ccf1f2 from a clean checkout on an empty build folder, and none
  of their inputs changed; the first repair round of R9 gave R8's database
  again, byte for byte. R10 took the ECO level at commit 21348b6, with an
  SRAM output guard that R9's ECO level called for, on a copy of R9's build
  folder. No single run of release 2.0 started from an empty folder and
  reached the end (runs/release_run.rst, section 9). Since 21348b6 the
  commits change documents, the run tables, one views bad case's expected
  message and one comment.

Release 2.0 is the commit that first records runs R9 and R10 in this
README; later commits change only documents and the run tables. Release
1.2 recorded run R4 (commit 2c55e91, built at e5a8e96), release 1.1 run R3
(commit 657e678) and release 1.0 (commit 2d2f416) run R2. An earlier
release is rebuilt from its commit: `git checkout e5a8e96` and `make
signoff RECORD=1` on an empty build folder give release 1.2's databases,
which runs R3b and R4 showed to be the same files from one build to the
next. The RTL is frozen at commit 739994a throughout.

## Release 2.0 against release 1.2

The table compares the release runs at both levels. Power figures are the
sign-off command's, on the workload at the typical corner with extracted
parasitics, and clock power counts the clock buffers and gates. Clock cells
and capacitance come from `make clock-report` on each final database
(placement estimate at the typical corner, the frozen kit's views at both
levels). Insertion delay is the mean register clock arrival at the slow
corner and skew the sign-off's spread of register arrivals, both in `func`.

| figure | R4 frozen | R9 frozen | R4 ECO | R10 ECO |
|---|---|---|---|---|
| workload power | 21.29 mW | 17.61 mW | 21.69 mW | 17.97 mW |
| clock network power | 6.68 mW | 3.03 mW | 6.82 mW | 3.14 mW |
| SRAM macro power | 6.46 mW | 6.46 mW | 6.46 mW | 6.46 mW |
| clock buffers `buf_16` / `buf_8` / `buf_4` | 1,490 / 6 / 75 | 94 / 392 / 609 | 1,491 / 5 / 75 | 94 / 392 / 609 |
| clock pin / wire capacitance | 41.28 / 49.37 pF | 22.50 / 44.59 pF | 41.29 / 49.37 pF | 22.50 / 44.59 pF |
| insertion delay, `clk`, slow | 2.089 ns | 1.938 ns | 2.152 ns | 2.011 ns |
| skew, `clk`, slow | 0.489 ns | 0.542 ns | 0.501 ns | 0.571 ns |
| clock pin slew, typical | 146.5 ps | 143.0 ps | 107.0 ps | 156.2 ps |
| setup slack, slow, `func` | +0.132 ns | +0.073 ns | +0.248 ns | +0.230 ns |
| hold slack | +0.077 ns | +0.080 ns | +0.064 ns | +0.066 ns |
| utilization | 57.47% | 56.13% | 57.53% | 56.21% |
| hold cells | 194 (0.196%) | 142 (0.154%) | 194 (0.196%) | 142 (0.153%) |

## Targets and results

The tables give each target of the specification against the figures of
release runs R9 (frozen level) and R10 (ECO level); runs/runs.rst lists
every run and its commit. Setup and hold figures are those of the sign-off
command.

### Frozen level `awasa_xip`

| target | specification | measured (run R9) | status |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 120 MHz (8.333 ns), WNS >= 0 | +0.073 ns | met |
| PHY clock | 50 MHz | met | met |
| hold, every corner and mode | >= 0 | +0.080 ns at the fast corner | met |
| scan shift timing | 25 MHz | setup +3.120 ns, hold +0.080 ns | met |
| hit latency | at most 5 cycles | 5 | met |
| miss latency | at most 6 cycles after the PHY edge | 6 (only where a PHY edge meets a clk edge) | met, no margin |
| hit throughput, both ports | at least 0.99 words per cycle | 0.9966 | met |
| workload power | goal 18.6 mW | 17.61 mW | met |
| clock network power | goal 4.0 mW | 3.03 mW | met |
| utilization | 56% at RTL freeze | 55.35% placed, 56.13% routed | met |
| outline | 3:2, at most 3,580,538 um2 | 2,317.5 x 1,545 um | met |
| pins | AHB and configuration north, PHY south | floorplan check on the final database | met |
| routing layers | Metal1 to TopMetal1 | routing check; no shape on TopMetal2 | met |
| static IR drop | 2% per rail | 0.058% (0.70 mV) at 17.6 mW | met |
| hold buffers | under 8% of cell area | 142 hold cells, 0.154% of cell area | met |
| antennas | clean | no fault | met |
| slew, capacitance, fanout | Liberty and SDC | met | met |
| clock edges | 150 ps at the typical corner | 143.0 ps | met |
| DRC, LVS | clean, no waiver | DRC (kit deck, 1,825 s) and LVS pass | met |
| estimate against extraction | within 0.2 ns at the slow corner | -0.034 ns at global route, -0.272 ns routed before repair: 0.238 ns | not met |
| SRAM clock advance (review finding DR10) | about 0.7 ns at the slow corner | 0.807 ns after the tree, no delay buffer | met |
| timing models against the block | within 10 ps at the ports | within 2.13 ps at every corner in both modes (run V14, on R9's database) | met |

### ECO level `awasa_xip_eco`

| target | specification | measured (run R10) | status |
|---|---|---|---|
| core clock, slow corner, 5% OCV, updated kit | WNS >= 0 | +0.230 ns (start on the frozen database -0.388 ns) | met |
| hold, every corner and mode | >= 0 | +0.066 ns at the fast corner | met |
| scan shift timing | 25 MHz | setup +2.919 ns | met |
| workload power | goal 19.0 mW | 17.97 mW | met |
| clock network power | goal 4.1 mW | 3.14 mW | met |
| banned delay gates | none left | none | met |
| instances changed | at most 6% | 0.685% (own census; the sign-off counts 108 added, 158 resized, 39 moved) | met |
| hold buffers | under 8% of cell area | 142 hold cells, 0.153% (none added) | met |
| utilization | 56% within 2 points | 56.21% | met |
| macros, pins, pin order, outline, clock tree | kept | frozen check, no exception | met |
| clock edges | 150 ps at the typical corner | 156.16 ps at 2 of 4,890 clock pins | not met (pending) |
| slew, capacitance, fanout | Liberty and SDC | met | met |
| static IR drop | 2% per rail | 0.061% (0.73 mV) at 18.0 mW | met |
| DRC, LVS | clean, no waiver | DRC (kit deck, 2,088 s) and LVS pass | met |
| timing models against the block | within 10 ps at the ports | within 2.36 ps at every corner in both modes (run V15, on R10's database) | met |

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
(lock, design, bench, coverage, mutants), the reference model's tests, the
unit tests, the flow through global placement and scan stitching, the early
sign-off of the placed database, the floorplan check with its bad cases, the
flow's own stop checks with their bad cases, the stage check on an empty
flow folder, and the scan shift simulation.

| command | what it does |
|---|---|
| `make ci` | everything that runs on each landing, about 15 minutes on 8 cores |
| `make place` | synthesis to detailed placement |
| `make stream` | the whole flow to the routed, repaired, filled database and its GDS, about 70 minutes on 8 cores |
| `make signoff` | both levels: `make stream`, the feed points, the frozen level's `signoff run` and own checks, beside them the ECO rounds on `ECO_CORES`, then the ECO level's `signoff run` and own checks; 114 minutes on 15 cores in run R3, 176 in R4 beside another build, about 125 for R8 and R9 together; `RECORD=1` writes runs/signoff.csv |
| `make signoff-frozen`, `make signoff-eco` | one level's sign-off and own checks |
| `make views` | the hand-off views of a level (GDS, LEF, netlists, SPEF by corner, Liberty models by mode and corner, SDCs, pin order) |
| `make views-check` | each timing model against the block's own port timing in its mode, and the bad cases (`views-check-selftest`) |
| `make views-eco`, `make views-check-eco` | the same for the ECO level |
| `make picture` | the README's picture from the streamed GDS |
| `make clock-report` | for a stage's database (`CLOCK_DB=`, the clock tree stage's by default, or the global route's): clock cells by size and role, clock pin and wire capacitance, the five longest leaf, middle and driver nets of the register subtrees, and at the typical, slow and fast corners the worst clock pin slew, register clock arrivals and skew of `clk` and `phy_clk`, and setup and hold slack; on global routes for a global route database, with its overflow, else on the placement estimate; with `ACTIVITY=` a sign-off run's activity file, the workload power estimate at the typical corner; `make clock-report-selftest` runs its bad cases |
| `make clock-picture` | the built clock network over the streamed GDS, a line from each clock driver to each of its loads coloured by the driver's role, in doc/images/awasa_xip_clock_tree.png; `make clock-picture-selftest` runs its bad cases |
| `make model` | the Murphi protocol models, outside CI |
| `make workload-report` | clock gate enables and SRAM accesses of the workload run, with the flops behind each gate from a final netlist (`WORKLOAD_NETLIST`), in build/reports/workload.rpt; `make workload-report-selftest` runs its bad cases |

`make signoff` runs these own checks on the frozen level's final database
after its sign-off, whatever the verdict: the floorplan check (utilization,
macros, keep-outs, pins, layers, chains), the scan shift simulation of all
nine chains, the hold-cell area against 8% of cell area, and a four-state
Icarus run from unknown inputs through both resets in which no functional
output may stay unknown. On the ECO level it runs the same floorplan, scan
and reset checks, and its own: instance changes against 6% of the frozen
cells, no banned cell, hold cells under 8% of cell area, and utilization.
Each check is seen to fail on its bad cases in the same target. The SDC sets
no clock-path transition limit, so no clock slew script is needed. In runs
R9 and R10 all of them passed on both levels, each with its bad cases: on
the ECO level the floorplan check (56.21%), the scan shift of all nine
chains, the four-state reset run, the kit test and the census checks
(0.685% of the instances changed, no banned cell, hold cells at 0.153%).

The picture and report targets read built databases and never run a
stage. A database of the flow folder must be up to date with its stage at
the given `THREADS`, since a stage's digest holds the thread count, or the
target stops with `FAIL: stage ... is out of date` or `FAIL: stage ...
output missing`. `STAGE_CHECK=1` gives this check for any stage target
(`make stream STAGE_CHECK=1`), and `make stage-check-selftest` shows it
failing on an empty flow folder without writing there.

`build/` is a link to a folder under /var/cache and is not committed.

## Known weaknesses

- The ECO level misses the clock-edge limit at two registers (156.16 ps
  against 150 ps at the typical corner, run R10). The subtree clustering
  halves a gate's registers by location without bounding a cluster's span,
  and left one leaf of the code port's stream buffer with registers 700 um
  apart, which meets the limit on the frozen level (143.0 ps) but not with
  the updated kit's capacitance. signoff/pending lists it.
- The global route estimate missed the routed timing by more than the
  plan's 0.2 ns: -0.034 ns at global route against -0.272 ns routed before
  repair in R8 (release 1.2: +0.015 and +0.073 ns). The post-route repair
  closes the gap.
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
- Runs R1 to R9 built the frozen stages on 8 threads, and the ECO rounds
  of R3, R4, R9 and R10 ran on 8 threads. The clock tree trials ran the clock
  tree and global route stages on 4 threads and gave the same reports as
  R5 and R8 on 8 threads; R3b ran 8 threads on seven cores and gave R4's
  databases. Other thread counts for the routing and repair stages were
  not tried.
- Release run R9 continued R8's build folder at commit 73408ca after the
  fix of the third repair round; it did not start from an empty folder.
  Every stage before the repair rounds is R8's, built at 8ccf1f2 from an
  empty folder, and their inputs did not change; the first repair round
  gave R8's database again, byte for byte (runs/release_run.rst, section
  9).
- Seven subtree buffers, of the four AHB stream buffer gates and of the
  L2 request gate, miss the 120 ps sizing limit even at the largest size
  and stay `sg13g2_buf_16` at 0.145 to 0.197 ns at the slow corner on the
  estimate, about 0.13 ns at the typical corner: under the sign-off's 150
  ps for clock pins, but with less room than the rest of the tree.
- The clock report's power is an estimate: placement parasitics, the
  typical corner, the frozen kit's views at both levels, and the workload
  activity of release run R4's sign-off, with each clock tree net given the
  activity of its port or clock gate. It read 6.57 mW of clock power on
  R4's final database against 6.68 mW signed off.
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
  them as plain input pins. The `shift` mode times `scan_en` against `clk`
  into the core domain only, and leaves the checks of its 251 loads in the
  PHY domain out, since an arrival at the 10 ns port budget cannot meet the
  8.333 ns crossing bound there. No mode times `test_mode`, which the block
  does not read. The `shift` SDC leaves `phy_rst_n` free, so the `shift`
  models carry its recovery and removal although the chip holds both resets
  high in shift.
