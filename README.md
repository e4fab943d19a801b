# Awasa-XIP

Awasa-XIP is the decrypting execute-in-place flash cache of a secure wireless
microcontroller, built as one flat hard block on IHP SG13G2 at 120 MHz. Two
AHB-Lite read ports share one lookup per core cycle into a 32 KiB four-way
cache held in nine SRAM macros. Missing lines are read from an octal DDR flash
through the flash PHY in its own 50 MHz clock, and decrypted with AES-128 in
counter mode on their way into the cache. Keys, address windows and flush
commands arrive as packets on a 32-bit configuration stream.

![Routed design](doc/images/awasa_xip_final.png)

The picture shows the streamed GDS of clean run C1 (commit f2e9824, runs
table in runs/): eight data macros in two columns, the tag macro at the
south end of the spine, the logic in the spine and the north band, and the
TopMetal1 and Metal5 supply stripes over everything.

**Status: not signed off.** The RTL is frozen at commit 739994a. Clean run
C1 rebuilt the design from an empty build folder at commit f2e9824, through
synthesis, placement, clock trees, routing, three rounds of repair on
extracted parasitics, antenna rounds, fill and GDS, and ran the whole
`signoff run` on it. Its verdict is SIGNOFF FAIL. Setup misses by 0.163 ns at the slow corner
in func, and five `scan_out` ports have no buffer. Every other check passed,
DRC and LVS included, once the pending rows left over from run S1 (antenna,
record) are removed, which is done here. Both misses stand in
signoff/pending with their figures. The ECO level of the late kit update has
scripts, a sign-off configuration and own checks, but has not been run on
C1's database (see below). The commits after f2e9824 (a buffer on every
`scan_out`, the hand-off views, the ECO level) are not yet covered by a
whole run.

## Targets and results

The table gives each target of the specification against the latest figure
and the run that gave it (runs/runs.rst lists the runs and their commits).
Figures marked "flow" come from the flow's own extraction of C1, timed
with the flow's SDC, which leaves the test controls free. The extraction
equals sign-off's (run T5, round 0), but sign-off's mode figures bind.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV | 120 MHz (8.333 ns), WNS >= 0 | -0.163 ns, 17 of 10,627 endpoints (flow: -0.104 ns) | C1 | open |
| PHY clock | 50 MHz | met | C1 | met |
| hold, every corner and mode | >= 0 | met (flow: +0.080 ns at the fast corner) | C1 | met |
| scan shift timing | 25 MHz | met in setup and hold at every corner | C1 | met |
| hit latency | at most 5 cycles | 5 | C1 | met |
| miss latency | at most 6 cycles after the PHY edge | 6 (only where a PHY edge meets a clk edge) | C1 | met, no margin |
| hit throughput, both ports | at least 0.99 words per cycle | 0.9966 | C1 | met |
| utilization | 56% at RTL freeze | 55.39% placed; 57.51% routed | C1 | met |
| outline | 3:2, at most 3,580,538 um2 | 2,317.5 x 1,545 um | C1 | met |
| pins | AHB and configuration north, PHY south | floorplan check on the final database | C1 | met |
| routing layers | Metal1 to TopMetal1 | routing check; no shape on TopMetal2 | C1 | met |
| static IR drop | 2% per rail | 0.06% VDD, 0.08% VSS at 21.2 mW | C1 | met |
| hold buffers | under 8% of cell area | 313 hold buffers, 0.316% of cell area | C1 | met |
| antennas | clean | no fault; one buffer at an SRAM pin | C1 | met |
| slew, capacitance, fanout | Liberty and SDC | met; 5 scan_out ports without a buffer | C1 | open |
| DRC, LVS | clean, no waiver | DRC (kit deck, 1,962 s) and LVS pass | C1 | met |
| estimate against extraction | within 0.2 ns at the slow corner | -0.016 ns at global route, -0.21 ns routed | C1 | met |
| SRAM clock advance (review finding DR10) | about 0.7 ns at the slow corner | 0.721 to 0.752 ns | C1 | met |
| timing models against the block | within 10 ps at the ports | 105 ps under the port load, 0.3 ps unloaded (database of S1) | V1 | open |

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
flow's own stop checks with their bad cases, and the scan shift simulation.

| command | what it does |
|---|---|
| `make ci` | everything that runs on each landing, about 15 minutes on 8 cores |
| `make place` | synthesis to detailed placement |
| `make stream` | the whole flow to the routed, repaired, filled database and its GDS, about 2 hours on 8 cores |
| `make signoff` | `make stream`, the feed points, `signoff run` (about 40 minutes), then the own checks; `RECORD=1` writes runs/signoff.csv |
| `make views` | the hand-off views of a level (GDS, LEF, netlists, SPEF and Liberty models by corner, SDCs, pin order) |
| `make views-check` | each timing model against the block's own port timing, and its bad cases (`views-check-selftest`) |
| `make picture` | the README's picture from the streamed GDS |
| `make model` | the Murphi protocol models, outside CI |

`make signoff` runs these own checks on the final database after the
sign-off command, whatever its verdict, and fails if either fails: the
floorplan check (utilization, macros, keep-outs, pins, layers, chains), the
scan shift simulation of all nine chains, the hold-cell area against 8% of
cell area, and a four-state Icarus run from unknown inputs through both
resets in which no functional output may stay unknown. Each is seen to fail
on its bad cases in the same target. The SDC sets no clock-path transition
limit, so no clock slew script is needed. In clean run C1 all of them
passed: utilization 57.51%, 313 hold cells (0.316% of cell area), 88 output
bits known after reset. `make signoff-eco` signs off the ECO level
(`awasa_xip_eco`, plan section 14) and runs its own checks: instance
changes against 6% of the frozen cells, no banned cell, hold cells under 8%
of cell area, and utilization. `make signoff` does not run it yet.

`build/` is a link to a folder under /var/cache and is not committed.

## Known weaknesses

- Setup misses by 0.163 ns at the slow corner in func (17 endpoints, run C1).
  The paths run from `ahbc_haddr` and the lookup result registers through
  the read-data multiplexer into `ahbc_hrdata` and `ahbs_hrdata`. The four
  hit trees (5.3 to 6.1 mm of wire each) and the column OR nets span both
  macro columns, and the result registers sit 250 to 1,360 um from their
  loads (runs/read_data_path.rst). Repair on extraction stops there
  (RSZ-0062). Moving the registers to their loads (run G3) mended the
  register paths at global route but left the long nets, and was not routed.
- The estimate on global routes now lies 0.19 ns from the extraction in run
  C1 (-0.016 against -0.21 ns), with layer RC fitted to the routed design of
  run P12. The fit has one value per layer, and the nets over the macros
  couple more than its median.
- Clean run C1 took four `make signoff` calls on one build folder that started
  empty. The first three stopped in the new repair stage (RSZ-0074 once
  global routes were in the session, an escaped instance name, a crash in
  getPinGridPositions while rebuffering), and each fix changed only that
  stage, so the stages before it were reused by their stamps (commits
  54ac787, d8e8b93, 29a8b5d, f2e9824).
- Run S2 (the sign-off of C1) ran in a clone with nothing beside it, so its
  lock check was not applicable. `signoff lock` passes in the project's own
  checkout with both locked limits files copied unchanged.
- Five `scan_out` ports meet logic without a buffer in C1, so the electrical
  check fails on them and the timing models differ from the block by up to
  105 ps under the 20 fF port load (run V1). Commit 1973c0e puts a buffer on
  every `scan_out`. No whole run covers that commit yet, and C1 and every
  figure here come from commit f2e9824.
- Two mutants survive and are argued equivalent. The abort register's early
  release (survivor 21) breaks the rule of the core to PHY protocol document
  (section 3, Abort), but only in the register's own state: a prefetch is
  written only after every older fill has ended, so no other entry can be an
  abort candidate while the aborted one is live, and no port shows the
  difference. The bench may not reach inside the design, so the rule cannot
  be asserted there. The key-needed flag of a keyed entry (survivor 100)
  breaks no stated rule, since such an entry always owns the AES engine and
  no start can be issued. The RTL keeps both terms.
- The late kit update (ECO level `awasa_xip_eco`) has its kit script, ECO
  stage, sign-off configuration and own checks, but has not been run on C1's
  database, and its sign-off has not passed.
- The miss latency of 6 cycles is met with no margin where a PHY edge meets
  a core edge; the RTL bench cannot show metastability.
- `scan_out` may be unknown in operation after reset, since six chains end
  on data flops without reset; the interface states that it is defined only
  in shift.
- The chip grid's strap pitch and width in doc/integration.rst are an
  assumption of this block.
- The timing models carry no derate or uncertainty and model the `func` mode
  only. VDD and VSS appear in them as plain input pins.
