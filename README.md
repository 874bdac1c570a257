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

Routed layout of run R22, the recording run of release 1.1, drawn from
its GDS by `scripts/layout_picture.py`.
The eight SRAMs stand along the north edge as four facing pairs, each with
its pin edge drawn lighter. Grey shading gives the density of the standard
cells (fill, decap and tap cells left out) in the logic band and the bank
channels. The hatched box is the PLL keep-out, the marks on the die edge are
the pins by interface, and the power grid is not drawn.

## Status

**Layouts.** `make signoff` builds and signs off two layouts, release
1.1's and the release 1.2 functional ECO on it (below). Each carries the
`scan_en` tree ECO (`make se-tree-gds`, `make eco-se-tree-gds`), in which
nine added `BUFx8` feed every sixth level of the pin's buffer path and no
start cell moves.

**Release 1.2** is in progress and not released. It corrects the bank
choice of a pair that opens in the cycle in which a bank set is freed
(Konya-DDCE Interface, section 8) as a functional ECO on release 1.1's
routed database: the frozen RTL, testbench, constraints and flow stay as
release 1.1 has them, the change is a patch in `eco/` with a script on
top, and `make signoff` now builds release 1.1, applies the ECO (`make
eco-gds`) and signs off both layouts, each with its own configuration
(`signoff/konya_ddce.toml`, `signoff/konya_ddce_eco.toml`). Run R24 built
release 1.1 again (final database equal to R22's byte for byte), found
the change on function (`make eco-change`: 67 of 174 points differ; 11
cells added, 4 removed, none resized or moved), routed it with no
violation and ran the ECO's configuration and every project script on
its layout: every check passed but `rebuilt` and `record`, which had no
committed views and no `runs/signoff.csv` row of the ECO yet. With
the views committed, the recording sign-off of R24's layout (`signoff
run signoff/konya_ddce_eco.toml --record`) ended with `SIGNOFF PASS
konya_ddce_eco: 30 passed`, and commit 92d5932 adds its
`runs/signoff.csv` rows: it is the release commit of release 1.2. The
clean release run of 92d5932 (`make signoff SIGNOFF_ARGS=--release`
from an empty build folder, both configurations) is still to come, so
release 1.1 stays the current release.
Record: `runs/r24_eco_1_2.rst`; release notes: Konya-DDCE Release Notes,
section 3.

| Target of release 1.2 | Limit | Release 1.2 (R24) |
|---|---|---|
| Directed case (`overrun` run) | fails on 1.1, passes on 1.2 | 1.1's RTL: `OVERRUN_COUNT` 02 against 01, frame lost; 1.2's RTL and the ECO's final netlist (`gatesim`): pass |
| Start cells moved (`frozen`, goal `cells_moved`) | 0 | 0, met |
| Registers added or removed | 0 | 0, met |
| Clock tree | unchanged | unchanged (`frozen`), met |
| Cells added and removed | the counted difference, plus repair with its reason | 11 and 4, the counted difference; no repair, met |
| Nets rerouted | given with their cause | wires taken off 31 nets of the change; `frozen` counts 64, with the router's neighbours |
| Setup and hold slack, every corner, extracted | not negative | setup +3.9 ps (SS), hold +8.0 ps (FF), met |
| Clock slew TT, port skew SS | at most 60 ps, 44.45 ps | 57.1 ps, 42.6 ps, as release 1.1 |

**Release 1.1** is commit 493ed20, the current release, and `make
signoff` on it rebuilds it alone. It rebuilds
release 1.0's layout from the same frozen RTL, testbench and constraints
with the scan chains ordered along the clock tree once the tree is built
(`flow/scan_restitch.tcl`) and a tree whose levels above the clock gates
are SLVT and whose lower levels are LVT, with BUFx6f leaves
(`flow/cts_post.tcl`). Its recording run R22 (commit 27a68b5, `make
signoff SIGNOFF_ARGS=--record`) passed every check but `rebuilt`, which
compared release 1.0's views with its own, and every project script;
release commit 493ed20 adds R22's `runs/signoff.csv`, LEF and timing
models and changes nothing that the build reads. Its release run R23,
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of 493ed20
with an empty environment and an empty build folder, ended with
`SIGNOFF PASS konya_ddce: 30 passed` under the release bars (`rebuilt` finding the committed views equal to the ones just built and `record` finding all 17 figures equal to `runs/signoff.csv`), with every project script passing. Its final database equals R22's byte for byte, and the two GDS files differ only in their dates.
Records: `runs/r22_release_1_1_record.rst`, `runs/r23_release_1_1.rst`;
release: Konya-DDCE Release Notes, section 2. To rebuild release 1.1,
check out commit 493ed20 and run `make signoff`.

**Release 1.0** is commit 180c17f. Its release run R16,
`make signoff SIGNOFF_ARGS=--release` from a clean checkout of that
commit with an empty environment, ended with `SIGNOFF PASS konya_ddce:
30 passed` under the release bars, with every project script passing,
and rebuilt R15's final database byte for byte. Records:
`runs/r16_release.rst`, `runs/r15_last_flow_whole.rst`; release:
Konya-DDCE Release Notes, section 1. To rebuild release 1.0, check out
commit 180c17f and run `make signoff`.

Neither release is tagged: each is named by its commit.

Release 1.1's targets, against release 1.0, each measured by the
project's scripts on each release's recording run:

| Target of release 1.1 | Limit | Release 1.0 (R16) | Release 1.1 (R22) |
|---|---|---|---|
| Hold buffers in the final netlist (`make hold-buffers`) | at most 5,700 | 12,830 | 2,435, met |
| Standard-cell area | at most 10,650 um² | 11,064.7 um² | 10,197.4 um², met |
| Logic power, workload, TT (`make power-groups`, *estimate*) | at most 32.0 mW | 33.15 mW (clock group 12.08) | 30.77 mW (clock group 10.29), met |
| `core_clk` register mean, SS (`make clock-report`) | at most 350 ps | 457.6 ps | 402.3 ps, missed |
| Register arrival spread, SS | at most 60 ps | 93.4 ps | 109.2 ps, missed |
| SRAM clock lead, FF (*estimate*) | at least 60 ps | 84.3 to 117.9 ps | 84.1 to 96.9 ps, met |
| Hold slack, FF / SS / TT, extracted | not negative | +6.0 / +9.4 / +9.0 ps | +8.0 / +33.8 / +17.6 ps |
| Setup slack, SS, extracted | not negative | +8.3 ps | +16.9 ps |

The two misses stand in `signoff/pending` (rows `release-1.1-insertion`
and `release-1.1-spread`) with their best figures and the three
attempts that missed each: the SLVT tree (R20, 396.2 ps, spread
97.1 ps), the rebuilt trunk (R19, an estimate at global route) and the
buffer sizes and lower levels of R21 and R22. The spread is wider than
release 1.0's. Release 1.1 lowers the register mean and so changes the
macro's timing as the SoC sees it: the SoC re-balances its tree and
re-times with release 1.1's models (Konya-DDCE Integration Notes,
section 3.5). The records of the work are `runs/r17_clock_and_hold_1_0.rst`
(measures of release 1.0), `runs/r19_clock_tree_trials.rst`,
`runs/r20_first_candidate_1_1.rst`, `runs/r21_clock_tree_power_trials.rst`
and the two above.

**RTL freeze.** The RTL is frozen at commit 60776f4, and an RTL change
needs a reason from a report, a review or a failing test. The outline that
the 53% starting utilization gives for the frozen netlist, 262.008 x
163.728 um, stands in the Konya-DDCE Specification, section 7.1, and in
the locked limits as a goal.

**Open.** Neither release is signed off for DRC on the whole die, and
release 1.1 misses two of its own targets (above).

- DRC: each draw of the sign-off deck judges 92 of the die's 459
  windows, a `--release` run too. Nine draws on the release layout
  passed and together judged 246 windows (`make drc-windows`, R16
  record). In place of the command, `make drc-whole` runs the flow's own
  deck on a clip of every one of the 459 windows, cut as the command
  cuts its own, and lists its markers by rule and window. On release 1.0
  it found no marker outside the SRAM pins in a rule that the command
  does not count as stock (R18); on release 1.1, `make drc-whole` on R22's GDS, the layout of release 1.1, found the same: 0 markers outside the SRAM pins in a rule that is not stock, and the 3,216 M4.S.2 and M4.S.3 markers of the SRAM abstracts' pin edges (R23 record). It is the flow's deck, not the sign-off
  command's check, and it judges neither density nor LVS (row
  `drc-window-coverage` in `signoff/pending`).
- The `--release` runs of both layouts (R25, SIGNOFF PASS, 31 checks
  each) used a build made from the committed files in an emptied
  folder, not from a clean checkout.
- Mutants 12 and 20 survive; both were read as equivalent under the
  Interface's rules, not proved. These and the other known weaknesses
  are listed in the Konya-DDCE Release Notes, section 4.

## Targets and measured figures

Each figure comes from the run named, whose record is in `runs/`. Rows
marked *estimate* rest on the SRAM's views, an abstract with one typical
characterization: its delays, setup and hold times, pin capacitances and
internal power are the same at every corner (taken with a 10% derate), it
has no leakage figure, and its layout is a black box (Konya-DDCE
Specification, section 9.1).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with `--release`, 31 checks, both configurations, every project script passing | R25 | 76f1af8 |
| Frame period (sustained workload) | at most 9,375 cycles | 9,375 | R25, `bench` | 8456b69 |
| Latency, last window sample to last record | at most 8,600 cycles | 6,377 | R25, `bench` | 8456b69 |
| Stall run (30% tready low) | records identical | identical | R25, `bench` | 8456b69 |
| RTL coverage (lines, branches) | 90% each | 98.7%, 97.4% | R25, `coverage` | 8456b69 |
| Mutants caught | 85% of all, 70% in control | 28 of 30 (93.3%), 20 of 20 (100%) | R25, `mutants` | 8456b69 |
| Setup slack, SS, both modes, 889 ps, extracted | not negative | +16.6 ps (`shift` +624.3 ps) | R25, `slack` | 8456b69 |
| Hold slack, worst corner (FF), both modes, extracted | not negative | +8.0 ps (SS +33.7, TT +17.5) | R25, `slack` | 8456b69 |
| `scan_en` to every SE pin, `shift`, at its 1,600-ps budget | setup and hold not negative | setup +854.8 ps (SS), hold +126.0 ps (FF); 11,835 SE pins timed for setup, 11,650 for hold | R25, `make scan-enable` | 8456b69 |
| Setup slack of SRAM paths, SS (*estimate*) | not negative | +30.4 ps in, +334.9 ps out | R25, `make clock-report` | 8456b69 |
| Hold slack of SRAM paths, FF (*estimate*) | not negative | +37.2 ps in, +112.7 ps out | R25, `make clock-report` | 8456b69 |
| SRAM clock lead at FF, finding R8 (*estimate*) | at least 60 ps | 84.1 to 97.0 ps | R25, `make clock-report` | 8456b69 |
| Clock slew, TT | at most 60 ps | 57.1 ps | R25, `clocks` | 8456b69 |
| Port skew, `core_clk`, SS | at most 44.45 ps | 42.8 ps | R25, `clocks` | 8456b69 |
| Global-route overflow | none | 0 | R25 (flow equal to R22's) | 8456b69 |
| Detailed routing violations | none | 0 (six iterations, then the route ECO; the `scan_en` tree ECO's routing left none) | R25, `routing` | 8456b69 |
| DRC | clean | no marker in a judged rule on the draw of 92 of 459 windows; the flow's deck on all 459 windows: 0 markers outside stock rules beyond the 3,216 at the SRAM abstracts' pin edges, on both layouts | R25, `drc`, `make drc-whole` | 8456b69 |
| LVS (metal and vias traced to cell pins; the kit has no deck) | clean | 0 shorts, 0 of 66,760 nets open | R25, `lvs` | 8456b69 |
| Static IR drop (*estimate*) | at most 3% | 1.06% | R25, `ir` | 8456b69 |
| Power, workload, TT (*estimate*) | figure | 76.0 mW (SRAMs 45.3 mW, logic 30.8 mW) | R25, `power` | 8456b69 |
| Outline | fixed at freeze, 42,897.9 to 42,898.2 um² | 262.008 x 163.728 um (42,898.05 um²) | R25, `goals` | 8456b69 |
| Starting utilization | 53% | 53.0% | R22 | 27a68b5 |
| `LANES` | 2 to 4, nearest 50,000 cells | 2 (62,913 cells synthesized) | R01, R22 | 27a68b5 |
| Scan chains | 8, by domain, none ending on a synchronizer | 7 x 1,629 to 1,630 on `core_clk`, 185 on `ring_clk`, ordered along the tree | R25, `check_floorplan.tcl` | 8456b69 |
| Scan shift through every chain of the final netlist | no mismatch | 8 chains, 11,594 flops, none | R25, `scripts/scan_shift.sh` | 8456b69 |
| SLVT share | at most 35% of cells | 8.01% (final) | R25, `check_vt.tcl` | 8456b69 |
| No control output unknown after reset (Icarus, four-state) | none unknown | none in 1,023 core and 91 ring cycles | R25, `make four-state` | 8456b69 |
| Standard-cell area | figure | 10,199 um², 2,435 of its cells hold buffers | R25, `make hold-buffers` | 8456b69 |
| Hand-off views | built and consistent | LEF, Liberty SS and FF with `pg_pin` supplies, related supply pins and `scan_en` arcs, netlists, SPEF, SDC; check passed, each model linked in a top with an arc on every one of 174 pins; committed views rebuilt equal | R25, `make views`, `rebuilt` | 8456b69 |

Release 1.0's figures (R16, commit 180c17f) are in the Konya-DDCE
Release Notes, section 1.3, and section 2.3 sets the two releases side
by side.

## Commands

| Command | Does |
|---|---|
| `.ci/run` | the test command: checks every tool that CI calls, installs the distribution's where missing, then `make ci` |
| `make ci` | lock, design, bench, coverage and mutants by `signoff`, then lock, design and bench on the ECO's configuration with the patches applied, the model's tests and the sequencer's unit test on the patched copies, the unit tests, the flow through placement with scan stitching, `signoff run --early` on the placed database, the floorplan and scan check with its two bad-input cases, and the SLVT share |
| `make gds` | synthesis, floorplan, placement, scan stitching, clock tree, global and detailed routing (detailed routing on 12 threads, the rest on 8), the route ECO stage, fill and GDS into `build/flow`: release 1.1's layout |
| `make signoff` | `make gds` and `make se-tree-gds`, the sign-off command's extraction and `make views`, then `signoff run signoff/konya_ddce.toml` (every check, both modes, slow, typical and fast corners) and the project's own scripts on that layout: scan shift and its bad-input case, four-state reset run, floorplan and scan check and SLVT share on the final database, the clock report, hold buffers and the whole-die DRC stand-in; then `make eco-se-tree-gds` and `make eco-signoff` |
| `make se-tree-gds`, `make eco-se-tree-gds` | the `scan_en` tree ECO (`eco/scan_enable_tree.tcl` writes the change, `eco/eco_apply.tcl` applies and routes it) on release 1.1's final database into `build/se_tree/flow`, or on the functional ECO's into `build/eco/se_tree/flow`, then the frozen flow's fill, final and GDS steps |
| `make scan-enable` | paths from `scan_en` to every SE pin in each mode at both corners, on a sign-off run's layout and extraction (`SIGNOFF_DIR`), with the constraints of `SCAN_ENABLE_SDC` |
| `make eco-sources`, `make eco-model`, `make eco-unit` | copies of `rtl/`, `tb/` and `model/` with the patches of `eco/` in `build/eco/src`, and the model's tests and the sequencer's unit test on them |
| `make eco-synth`, `make eco-change` | the patched RTL through the frozen synthesis, and the gate change that makes release 1.1's final netlist equal to it in function (`eco/eco_diff.py`, report in `build/eco/change_report.txt`) |
| `make eco-final`, `make eco-gds` | the change on release 1.1's final database (`eco/eco_apply.tcl`: new cells placed with every start cell held, only new cells repaired, changed nets routed), then the frozen flow's fill, final and GDS steps into `build/eco/flow` |
| `make eco-signoff` | on the ECO's layout with the `scan_en` tree ECO: its extraction and views, `signoff run signoff/konya_ddce_eco.toml`, and the same project scripts as `make signoff`; `make eco-views-commit` copies its LEF and timing models to `views/eco/` |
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
| `make soc-timing` | the SoC-side port timing of the Integration Notes, section 3.5, read from the timing models in `views/` (or `SOC_TIMING_VIEWS`); `make soc-timing-case` shows it failing on a fast model without `m_axis_tready` |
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

A clean checkout ran `.ci/run` to the end in 15 minutes (904 s) on 8 threads with an empty home folder and the lock beside it (commit 8456b69, the constraints and scripts of R25), with the ECO configuration's lock, design and bench, its model tests and its unit test in it.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | Konya-DDCE Specification: function, formats, schedule, clocks, floorplan, test, estimates |
| `doc/interface.rst` | Konya-DDCE Interface: ports, streams, registers, resets, ring |
| `doc/integration.rst` | Konya-DDCE Integration Notes: outline, pins, power, clocks, port timing, ring, scan, views |
| `doc/design_review.rst` | Konya-DDCE Design Review: findings on the plan and the runs that cover them |
| `doc/release_notes.rst` | Konya-DDCE Release Notes: release 1.0, its run and figures, what is open, known weaknesses |
| `runs/runs.rst` | table of implementation runs, with a record of each |
