# Awasa-XIP

Awasa-XIP is the decrypting execute-in-place flash cache of a secure wireless
microcontroller, built as one flat hard block on IHP SG13G2 at 120 MHz. Two
AHB-Lite read ports share one lookup per core cycle into a 32 KiB four-way
cache held in nine SRAM macros. Missing lines are read from an octal DDR flash
through the flash PHY in its own 50 MHz clock, and decrypted with AES-128 in
counter mode on their way into the cache. Keys, address windows and flush
commands arrive as packets on a 32-bit configuration stream.

![Placed design](doc/images/awasa_xip_place.png)

The picture shows the placed design of run P7 (commit f7a0ad9, runs table in
runs/): eight data macros in two columns, the tag macro at the south end of
the spine, and the logic in the spine and the north band.

**Status: not signed off.** The design is placed, clock trees are built and
global routing runs without overflow (run P8). Detailed routing, GDS and the
full `signoff` run have not finished; their stages are written.

## Targets and results

The table gives each target of the specification against the latest figure
and the run that gave it (runs/runs.rst lists the runs and their commits).

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV | 120 MHz (8.333 ns), WNS >= 0 | -0.066 ns on global routes after the clock tree | P8 | open |
| PHY clock | 50 MHz | no failing path at placement | P7 | open until routed |
| hold, fast corner | >= 0 | +0.022 ns on global routes | P8 | met before detailed routing |
| hit latency | at most 5 cycles | 5 | B5 | met (RTL) |
| miss latency | at most 6 cycles after the PHY edge | 5 (6 seen in earlier runs) | B5 | met (RTL) |
| hit throughput, both ports | at least 0.99 words per cycle | 0.9966 | B5 | met (RTL) |
| utilization | 56% | 54.8% placed, scan stitched (55.8% before stitching removed the tie cells) | P7 | met within 2 points |
| outline | 3:2 | 2,325 x 1,550 um | P7 | met |
| pins | AHB and configuration north, PHY south | checked by the floorplan check in CI | P7 | met |
| routing layers | Metal1 to TopMetal1 | no routing yet | | open |
| static IR drop | 2% per rail | not run | | open |
| hold buffers | under 8% of cell area | 49 buffers, 0.05% of cell area | P8 | met before detailed routing |
| port budgets, skew, slew | specification | `signoff --early`: sdc, constrained, exceptions pass | P6 | open until routed |
| global-route overflow | none before detailed routing | 0 | P8 | met |
| SRAM clock advance (review finding DR10) | about 0.7 ns at the slow corner | 0.663 ns | P8 | met |
| DRC, LVS, antennas | clean | not run | | open |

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
OpenROAD, OpenSTA, Verilator, KLayout, Python 3 with pytest, rumur (for
`make model`) and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command is `make ci`. It runs the sign-off command's function checks
(lock, design, bench, mutants), the reference model's tests, the unit tests,
the flow through global placement and scan stitching, the early sign-off of
the placed database, the floorplan check with its bad cases, the flow's own
stop checks with their bad cases, and the scan shift simulation.

| command | what it does |
|---|---|
| `make ci` | everything that runs on each landing, about 15 minutes |
| `make place` | synthesis to detailed placement |
| `make signoff` | the whole flow and `signoff run` (not complete: see status) |
| `make model` | the Murphi protocol models, outside CI |

`build/` is a link to a folder under /var/cache and is not committed.

## Known weaknesses

- Three mutants survive the bench within the sign-off bars (run B5): an early
  release of the abort register, the key-needed flag of a fill, and the
  prefetch flag left set after a conversion. No port-level case found so far
  shows them.
- The miss latency of 6 cycles is met with no margin in the worst clock phase.
- The worst placed path is the AHB address input into the lookahead address
  increment (run P7).
- The kit's SRAM Liberty gives max_capacitance in the wrong unit; the flow
  uses run-time copies, sign-off reads the originals.
