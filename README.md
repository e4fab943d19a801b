# Awasa-XIP

Awasa-XIP is the decrypting execute-in-place flash cache of a secure wireless
microcontroller, built as one flat hard block on IHP SG13G2 at 120 MHz. Two
AHB-Lite read ports share one lookup per core cycle into a 32 KiB four-way
cache held in nine SRAM macros. Missing lines are read from an octal DDR flash
through the flash PHY in its own 50 MHz clock, and decrypted with AES-128 in
counter mode on their way into the cache. Keys, address windows and flush
commands arrive as packets on a 32-bit configuration stream.

![Routed design](doc/images/awasa_xip_final.png)

The picture shows the streamed GDS of run P12 (commit ee5b2d4, runs table in
runs/): eight data macros in two columns, the tag macro at the south end of
the spine, the logic in the spine and the north band, and the TopMetal1 and
Metal5 supply stripes over everything.

**Status: not signed off.** The RTL is frozen at commit 739994a, and the
floorplan is on the outline derived from it (2,317.5 x 1,545 um, 56.07%
placed). The design is routed with no router violation, streamed, and the
whole `signoff run` has been made on it in both modes at every corner
(run S1, `make signoff`, on the routed database of run P12). Its verdict is
SIGNOFF FAIL: setup misses by 2.11 ns at the slow corner, small hold misses
remain, long shared SRAM input nets break slew and capacitance limits, and
one antenna ratio is over. Every miss stands in signoff/pending with its
figure. The next work is an ECO stage on the routed database.

## Targets and results

The table gives each target of the specification against the latest figure
and the run that gave it (runs/runs.rst lists the runs and their commits).

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV | 120 MHz (8.333 ns), WNS >= 0 | -2.112 ns, 159 of 10,627 endpoints (extracted) | S1 | open |
| PHY clock | 50 MHz | no PHY path among the misses | S1 | open with the core clock |
| hold, every corner | >= 0 | -0.039 ns fast, 21 endpoints (worst on scan-in pins) | S1 | open |
| scan shift timing | 25 MHz | setup -6.25 ns on the rst_n crossing bound, hold -0.039 ns | S1 | open (constraint) |
| hit latency | at most 5 cycles | 5 | B6, S1 | met |
| miss latency | at most 6 cycles after the PHY edge | 6 (only where a PHY edge meets a clk edge) | B6, S1 | met, no margin |
| hit throughput, both ports | at least 0.99 words per cycle | 0.9966 | B6, S1 | met |
| utilization | 56% at RTL freeze | 56.07% placed; 57.2% routed | P10, P12 | met |
| outline | 3:2 | 2,317.5 x 1,545 um | P10 | met |
| pins | AHB and configuration north, PHY south | floorplan check on the final database | S1 | met |
| routing layers | Metal1 to TopMetal1 | routing check; no shape on TopMetal2 | S1 | met |
| static IR drop | 2% per rail | 0.05% (0.62 mV) VDD, 0.04% VSS at 21.3 mW | S1 | met |
| hold buffers | under 8% of cell area | see own checks below | S1 | met |
| antennas | clean | 1 net at ratio 233 (limit 200) | S1 | open |
| slew, capacitance, fanout | Liberty and SDC | 48 slew and 60 capacitance misses at the slow corner | S1 | open |
| DRC, LVS | clean, no waiver | see sign-off run below | S1 | see below |
| SRAM clock advance (review finding DR10) | about 0.7 ns at the slow corner | 0.740 ns; no hold cell at an SRAM input | P10, P12 | met |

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
| `make stream` | the whole flow to the routed, filled database and its GDS, about 1.5 hours on 8 cores |
| `make signoff` | `make stream`, the feed points, `signoff run` (about 35 minutes), then the own checks |
| `make picture` | the README's picture from the streamed GDS |
| `make model` | the Murphi protocol models, outside CI |

`make signoff` runs these own checks on the final database after the
sign-off command, whatever its verdict, and fails if either fails: the
floorplan check (utilization, macros, keep-outs, pins, layers, chains), the
scan shift simulation of all nine chains, the hold-cell area against 8% of
cell area, and a four-state Icarus run from unknown inputs through both
resets in which no functional output may stay unknown. Each is seen to fail
on its bad cases in the same target. The SDC sets no clock-path transition
limit, so no clock slew script is needed. In run S1 all of them passed:
utilization 57.21%, 266 hold cells (0.273% of cell area), 88 output bits
known after reset.

`build/` is a link to a folder under /var/cache and is not committed.

## Known weaknesses

- Run S1 misses setup by 2.112 ns at the slow corner, hold by 0.039 ns at the
  fast corner, slew, capacitance and one antenna ratio (signoff/pending).
  The routed wires of the SRAM input buses, which are shared by the four
  macros of a column and cross it, are much longer than the global-route
  estimate (-0.167 ns there). No post-route repair stage exists yet.
- The shift SDC keeps the functional bound on the `rst_n` crossing, which
  gives a shift setup miss of 6.253 ns.
- S1 read the routed database of run P12 without repeating detailed routing:
  the stage stamps of that run were made before the pinned core list was
  left out of the digest, and the rebuilt global routes matched P12 in every
  summary figure. A `make signoff` from a clean checkout routes again.
- Two mutants survive (run B6) and are argued equivalent: the abort
  register's early release (no other entry can be an abort candidate while
  the aborted one is live) and the key-needed flag of a keyed entry (such an
  entry always owns the AES engine, so no start can be issued). No
  port-level case shows them, and the RTL keeps the redundant terms.
- The miss latency of 6 cycles is met with no margin where a PHY edge meets
  a core edge; the RTL bench cannot show metastability.
- `scan_out` may be unknown in operation after reset, since six chains end
  on data flops without reset; the interface states that it is defined only
  in shift.
- The chip grid's strap pitch and width in doc/integration.rst are an
  assumption of this block; IR drop is 0.05% with them.
