# Konya-DDCE

Konya-DDCE is the delay-Doppler channel estimator of a two-antenna OTFS test
modem. It captures the 32 guard rows of every 128 x 64 frame on both antennas,
transforms each row along time with one shared 64-point radix-2² FFT, finds the
four strongest paths per antenna, refines each path's Doppler to 1/16 bin with
its complex gain, and sends eight 64-bit path records per frame on an
AXI4-Stream. It is one flat ASAP7 hard macro, `konya_ddce`, with eight
`fakeram_256x128` SRAMs, timed at 889 ps (1.125 GHz) on `core_clk`, with a
configuration ring on its own 100 MHz `ring_clk`.

![Routed layout](runs/layout.png)

Routed layout of run R15, whose shapes the release run R16 repeats, drawn
from its GDS by `scripts/layout_picture.py`.
The eight SRAMs stand along the north edge as four facing pairs, each with
its pin edge drawn lighter. Grey shading gives the density of the standard
cells (fill, decap and tap cells left out) in the logic band and the bank
channels. The hatched box is the PLL keep-out, the marks on the die edge are
the pins by interface, and the power grid is not drawn.

## Status

**Release 1.0** is commit 180c17f. Its release run R16,
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of that
commit with an empty environment, built the frozen RTL to GDS, built and
checked the hand-off views, and ended with `SIGNOFF PASS konya_ddce: 30
passed` under the release bars (every check of the sign-off command in
both modes at the slow, typical and fast corners, `rebuilt` finding the
committed views equal to the ones just built, and `record` finding the
figures equal to `runs/signoff.csv`), with every project script passing:
scan shift through all eight chains of the final netlist and its
bad-input case, the four-state reset run, the floorplan, keep-out and
chain check with the SLVT share on the final database, and the clock
report. R16 rebuilt R15's final database byte for byte. Records:
`runs/r16_release.rst`, `runs/r15_last_flow_whole.rst`; release:
Konya-DDCE Release Notes, section 1. To rebuild release 1.0, check out
commit 180c17f and run `make signoff`.

**Release 1.1** (clock tree and hold recovery) is in work and not
released; the committed views and `runs/signoff.csv` are still release
1.0's. Its first candidate, commit 1e19d6b, orders the scan chains along
the clock tree once the tree is built (`flow/scan_restitch.tcl`) and
builds the tree of SLVT buffers and clock gates. Its whole run R20
passed every check of the sign-off command but `rebuilt`, which fails as
the release plan expects until the new views are committed, and every
project script. The whole-die DRC stand-in also passed on R20's GDS
(`make drc-whole`, no marker outside stock rules beyond the SRAM
abstracts' pin edges in any of the 459 windows). The following table
gives release 1.1's targets against R16 and R20.

| Target of release 1.1 | Limit | R16 (1.0) | R20 (1e19d6b) |
|---|---|---|---|
| Hold buffers in the final netlist (`make hold-buffers`) | at most 5,700 | 12,830 | 2,296 |
| Standard-cell area | at most 10,650 um² | 11,064.7 um² | 10,296 um² |
| Logic power, workload, TT (*estimate*) | at most 32.0 mW | 33.15 mW (clock 12.08) | 34.92 mW (clock 14.45), missed |
| `core_clk` register mean, SS | at most 350 ps | 457.6 ps | 396.2 ps, missed |
| Register arrival spread, SS | at most 60 ps | 93.4 ps | 97.1 ps, missed |
| SRAM clock lead, FF (*estimate*) | at least 60 ps | 84.3 to 117.9 ps | 83.9 to 96.7 ps |
| Hold slack, FF / SS / TT, extracted | not negative | +6.0 / +9.4 / +9.0 ps | +3.9 / +21.2 / +13.6 ps |
| Setup slack, SS, extracted | not negative | +8.3 ps | +17.5 ps |

The three misses stand in `signoff/pending`. The records are
`runs/r17_clock_and_hold_1_0.rst` (measures of release 1.0),
`runs/r19_clock_tree_trials.rst` (trials at the tree stage and global
route) and `runs/r20_first_candidate_1_1.rst`. R16 holds 12,830 hold
buffers: the 11,404 given before counted the names at the top of the
netlist alone.

**RTL freeze.** The RTL is frozen at commit 60776f4, and an RTL change
needs a reason from a report, a review or a failing test. The outline that
the 53% starting utilization gives for the frozen netlist, 262.008 x
163.728 um, stands in the Konya-DDCE Specification, section 7.1, and in
the locked limits as a goal.

**Open.** Release 1.0 is not signed off for DRC on the whole die.

- DRC: each draw of the sign-off deck judges 92 of the die's 459
  windows, a `--release` run too. Nine draws on the release layout
  passed and together judged 246 windows (`make drc-windows`, R16
  record). In place of the command, `make drc-whole` runs the flow's own
  deck on a clip of every one of the 459 windows, cut as the command
  cuts its own, and lists its markers by rule and window. On release 1.0
  it found no marker outside the SRAM pins in a rule that the command
  does not count as stock (R18). It is the flow's deck, not the sign-off
  command's check, and it judges neither density nor LVS (row
  `drc-window-coverage` in `signoff/pending`).
- Mutants 12 and 20 survive; both were read as equivalent under the
  Interface's rules, not proved. These and the other known weaknesses
  are listed in the Konya-DDCE Release Notes, section 2.

## Targets and measured figures

Each figure comes from the run named, whose record is in `runs/`. Rows
marked *estimate* rest on the SRAM's views, an abstract with one typical
characterization: its delays, setup and hold times, pin capacitances and
internal power are the same at every corner (taken with a 10% derate), it
has no leakage figure, and its layout is a black box (Konya-DDCE
Specification, section 9.1).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks, every project script passing | R16 | 180c17f |
| Frame period (sustained workload) | at most 9,375 cycles | 9,375 | R16, `bench` | 180c17f |
| Latency, last window sample to last record | at most 8,600 cycles | 6,377 | R16, `bench` | 180c17f |
| Stall run (30% tready low) | records identical | identical | R16, `bench` | 180c17f |
| RTL coverage (lines, branches) | 90% each | 98.7%, 97.4% | R16, `coverage` | 180c17f |
| Mutants caught | 85% of all, 70% in control | 28 of 30 (93.3%), 20 of 20 (100%) | R16, `mutants` | 180c17f |
| Setup slack, SS, both modes, 889 ps, extracted | not negative | +8.3 ps | R16, `slack` | 180c17f |
| Hold slack, worst corner (FF), both modes, extracted | not negative | +6.0 ps (SS +9.4, TT +9.0) | R16, `slack` | 180c17f |
| Setup slack of SRAM paths, SS (*estimate*) | not negative | +38.7 ps in, +398.7 ps out | R16, `make clock-report` | 180c17f |
| Hold slack of SRAM paths, FF (*estimate*) | not negative | +57.2 ps in, +91.1 ps out | R16, `make clock-report` | 180c17f |
| SRAM clock lead at FF, finding R8 (*estimate*) | at least 60 ps | 84.3 to 117.9 ps | R16, `make clock-report` | 180c17f |
| Clock slew, TT | at most 60 ps | 47.0 ps | R16, `clocks` | 180c17f |
| Port skew, `core_clk`, SS | at most 44.45 ps | 35.9 ps | R16, `clocks` | 180c17f |
| Global-route overflow | none | 0 | R16 | 180c17f |
| Detailed routing violations | none | 0 (six iterations, then the route ECO) | R16, `routing` | 180c17f |
| DRC | clean | no marker in a judged rule on nine draws of 92 of 459 windows; 246 windows judged, 213 never drawn; the flow's deck on all 459 windows: no marker outside stock rules beyond the SRAM abstracts' pin edges | R16 and `--seed` 1 to 8 on R15's GDS (same shapes), `make drc-windows`; R18, `make drc-whole` | 180c17f |
| LVS (metal and vias traced to cell pins; the kit has no deck) | clean | 0 shorts, 0 of 77,150 nets open | R16, `lvs` | 180c17f |
| Static IR drop (*estimate*) | at most 3% | 1.29% (VDD), 1.02% (VSS) | R16, `ir` | 180c17f |
| Power, workload, TT (*estimate*) | figure | 78.4 mW (SRAMs 45.3 mW) | R16, `power` | 180c17f |
| Outline | fixed at freeze, 42,897.9 to 42,898.2 um² | 262.008 x 163.728 um (42,898.05 um²) | R16, `goals` | 180c17f |
| Starting utilization | 53% | 53.0% | R16 | 180c17f |
| `LANES` | 2 to 4, nearest 50,000 cells | 2 (62,913 cells synthesized) | R01, R16 | 180c17f |
| Scan chains | 8, by domain, none ending on a synchronizer | 7 x 1,629 to 1,630 on `core_clk`, 185 on `ring_clk` | R16, `make check-final` | 180c17f |
| Scan shift through every chain of the final netlist | no mismatch | 8 chains, 11,594 flops, none | R16, `make scan-shift` | 180c17f |
| SLVT share | at most 35% of cells | 6.36% (final) | R16, `make check-final` | 180c17f |
| No control output unknown after reset (Icarus, four-state) | none unknown | none in 1,023 core and 91 ring cycles | R16, `make four-state` | 180c17f |
| Standard-cell area | figure | 11,065 um², 12,830 of its cells hold buffers | R16, `make hold-buffers` | 180c17f |
| Hand-off views | built and consistent | LEF, Liberty SS and FF with `pg_pin` supplies, netlists, SPEF, SDC; check passed, each model linked in a top; committed views rebuilt equal | R16, `make views`, `rebuilt` | 180c17f |

## Commands

| Command | Does |
|---|---|
| `.ci/run` | the test command: checks every tool that CI calls, installs the distribution's where missing, then `make ci` |
| `make ci` | lock, design, bench, coverage and mutants by `signoff`, the model's tests, the unit tests, the flow through placement with scan stitching, `signoff run --early` on the placed database, the floorplan and scan check with its two bad-input cases, and the SLVT share |
| `make gds` | synthesis, floorplan, placement, scan stitching, clock tree, global and detailed routing (detailed routing on 12 threads, the rest on 8), the route ECO stage, fill and GDS into `build/flow` |
| `make signoff` | `make gds`, the sign-off command's extraction and `make views`, then `signoff run signoff/konya_ddce.toml` (every check, both modes, slow, typical and fast corners) and the project's own scripts: scan shift and its bad-input case, four-state reset run, floorplan and scan check and SLVT share on the final database, and the clock report |
| `make place`, `make cts`, `make global-route`, `make route`, `make final` | the flow up to that stage; each stage reruns when the content of its inputs changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `make check-final` | the placed or final design against the floorplan and scan targets, with bad-input cases, and the SLVT share |
| `make scan-shift` | traces the eight chains of the final netlist and shifts through all of them |
| `make clock-report` | register, gated-branch and SRAM clock arrivals of the routed design at both corners, and the worst slack of SRAM paths |
| `make hold-correlation` | hold of the worst endpoints as each stage estimated it and as sign-off extracted it |
| `make pin-map` | edge, layer, extent and pitch of each interface's pins, the supply pins and the keep-out |
| `make drc-windows` | places the window clips of the sign-off DRC draws in `DRC_RUNS` on the die and counts the windows judged (`PYTHON_EXE` with the `klayout` module); `make drc-windows-case` shows it failing on a draw of copies of one clip |
| `make drc-whole` | the flow's KLayout deck on a clip of every window of the final GDS, with the SRAMs drawn as their LEF pins, markers listed by rule and window (4 clips at a time, `DRC_THREADS`); `make drc-whole-case` shows it failing on planted markers in two windows that no draw judged |
| `make hold-buffers`, `make clock-tree`, `make clock-estimate`, `make power-groups` | hold buffers by what they repair, the clock trees' levels and insertion, the estimates before routing against the extraction, and workload power by group, on the final database with the sign-off folder's extraction (`MEASURE_SIGNOFF`); `make measures-case` shows two of them failing without it |
| `make views` | every hand-off view into `build/views` and the check that holds them to each other and to the specification; `make views-case` shows the check failing on a LEF without one pin |
| `make unit`, `make four-state`, `make check-vt`, `make cells` | unit testbenches, Icarus reset run from unknown inputs, SLVT share, cells by unit |

`build/` holds every generated file and is never committed.

## Tools

The project needs these tools on the machine:

- `signoff`, the sign-off command, which judges the project (only SIGNOFF PASS
  is signed off);
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD and
  Yosys with `read_slang`, and KLayout;
- Verilator 5.046 or later (unit tests; Debian's 5.032 lacks a warning
  that they turn off), Icarus Verilog 13 (four-state run and scan cell
  models), Python 3, and a Python with the `klayout` module and NumPy for the
  layout picture.

A clean checkout ran `.ci/run` to the end in 18 minutes (1,072 s) on 8 threads with an empty home folder (commit 43ab888).

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Konya-DDCE Specification: function, formats, schedule, clocks, floorplan, test, estimates |
| `doc/interface.rst` | Konya-DDCE Interface: ports, streams, registers, resets, ring |
| `doc/integration.rst` | Konya-DDCE Integration Notes: outline, pins, power, clocks, port timing, ring, scan, views |
| `doc/design_review.rst` | Konya-DDCE Design Review: findings on the plan and the runs that cover them |
| `doc/release_notes.rst` | Konya-DDCE Release Notes: release 1.0, its run and figures, what is open, known weaknesses |
| `runs/runs.rst` | table of implementation runs, with a record of each |
