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

Routed layout of run R12 (`runs/layout.png`, drawn from its GDS by
`scripts/layout_picture.py`): the SRAM wall along the north edge as four
facing pairs, the logic band below it, and the PLL keep-out in the south,
crossed only by the M8 and M9 straps (outlines). M2 red, M3 green, M4
orange, M5 violet, M6 cyan, M7 pink.

**Signed off.** Run R12, `make signoff` from a clean checkout of commit
ff12ba5 with an empty environment, built the design from the frozen RTL
to GDS and ended with `SIGNOFF PASS konya_ddce: 28 passed` (every check
of the sign-off command in both modes at the slow, typical and fast
corners), and every project script passed: scan shift through all eight
chains of the final netlist and its bad-input case, the four-state reset
run, the floorplan, keep-out and scan check with the SLVT share on the
final database, and the clock report. `signoff/pending` is empty. The
sign-off command's DRC deck ran on 92 of the die's 459 windows (its
default draw). Record: `runs/r12_signoff_pass.rst`; figures:
`runs/signoff.csv`. Run R13 repeated it on a new machine with sign-off
command 1.6d, from a clean checkout of d66b118, with the same verdict and
the same figures (`runs/r13_signoff_repeat_route_eco_probes.rst`), and
eight more DRC draws of 92 windows on its GDS passed.

The commit landed last changes only the route ECO stage, the testbench
and documents since R13. At the ECO's hold margin of 0 the stage leaves
R13's routed database as it is, but this commit has not been run whole.
Run R14 (commit 704af27, the ECO repairing hold to 8 ps) gave SIGNOFF
PASS with +5.8 ps of hold, and failed the project's final chain check:
the ECO had used a barred delay cell on eight scan links
(`runs/r14_route_eco_hold_margin.rst`).

**RTL freeze.** The RTL is frozen at commit 60776f4. From it on, an RTL
change needs a reason from a report, a review or a failing test. The
outline that the 53% starting utilization gives for the frozen netlist,
262.008 x 163.728 um (42,898 um²), stands in the specification, section
7.1. The freeze was first declared at d07b1ec; commit 60776f4 changes only
how the multiplier's split rows are written, because the four-state run
could not compile them (see Status), and keeps every register name and
bit: its synthesized netlist (`make synth`) is the same, byte for byte,
as the one that run R10 built from d07b1ec.

## Targets and measured figures

Figures come from the runs named; the run records are in `runs/`. Figures
that rest on the SRAM's typical-only view carry its 10% derate and are
estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R12 | ff12ba5 |
| Frame period (sustained workload) | at most 9,375 cycles | 9,375 | R12, `bench` | ff12ba5 |
| Latency, last window sample to last record | at most 8,600 cycles | 6,377 | R12, `bench` | ff12ba5 |
| Stall run (30% tready low) | records identical | identical | R12, `bench` | ff12ba5 |
| RTL coverage (lines, branches) | 90% each | 98.7%, 97.4% | R12, `coverage` | ff12ba5 |
| Mutants caught | 85% of all, 70% in control | 28 of 30 (93.3%), 20 of 20 (100%) | R14, `mutants` | 704af27 |
| Setup slack, SS, both modes, 889 ps, extracted | not negative | +8.5 ps | R12, `slack` | ff12ba5 |
| Hold slack, FF, both modes, extracted | not negative | +3.4 ps | R12, `slack` | ff12ba5 |
| Clock slew, TT | at most 60 ps | 47.0 ps | R12, `clocks` | ff12ba5 |
| Port skew, `core_clk`, SS | at most 44.45 ps | 36.2 ps | R12, `clocks` | ff12ba5 |
| SRAM clock lead at FF (finding R8) | at least 60 ps | 81.0 to 118.4 ps (routed, extracted) | R12, `make clock-report` | ff12ba5 |
| Global-route overflow | none | 0 (14.3% of resources) | R12 | ff12ba5 |
| Detailed routing violations | none | 0 after six iterations, 25 minutes | R12 | ff12ba5 |
| DRC | clean | pass on nine draws of 92 of 459 windows | R12, R13 (`--seed` 1 to 8) | ff12ba5, d66b118 |
| LVS (metal and vias traced to cell pins; the kit has no deck) | clean | 0 shorts, 0 of 77,137 nets open | R12, `lvs` | ff12ba5 |
| Static IR drop | at most 3% | 1.29% (VDD), 1.02% (VSS) | R12, `ir` | ff12ba5 |
| Power, workload, TT | figure | 78.4 mW | R12, `power` | ff12ba5 |
| Starting utilization | 53% | 53.0% | R12, `make check-final` | ff12ba5 |
| Outline | W = 1.6 H, fixed at freeze | 262.008 x 163.728 um (42,898 um²) | R12 | ff12ba5 |
| `LANES` | 2 to 4, nearest 50,000 cells | 2 (62,913 cells synthesized) | R01, R12 | ff12ba5 |
| Scan chains | 8, by domain, none ending on a synchronizer | 7 x 1,629 to 1,630 on `core_clk`, 185 on `ring_clk` | R12 | ff12ba5 |
| Scan shift through every chain of the final netlist | no mismatch | 8 chains, 11,594 flops, none | R12, `make scan-shift` | ff12ba5 |
| SLVT share | at most 35% of cells | 6.36% (final) | R12, `make check-final` | ff12ba5 |
| No control output unknown after reset (Icarus, four-state) | none unknown | none in 1,023 core and 91 ring cycles | R12, `make four-state` | ff12ba5 |
| Standard-cell area | figure | 11,064 um² | R12 | ff12ba5 |

## Status

Closed: the whole flow from a clean checkout to GDS and SIGNOFF PASS (R12);
scan (eight chains stitched by location, none crossing a domain or ending
on a synchronizer's first stage, every clock gate's test enable on
`scan_en`) with its shift simulation on the final netlist; the clock tree
(SRAM clock pins early by at least 60 ps at the fast corner, gated
branches balanced, port registers moved to the register mean, constraints
read again before repair); coverage in CI; the RTL freeze; the hand-off
views (`make views` ran on R12's final database: abstract LEF, Liberty at
the slow and fast corners, each written in a session of its own).

How the last misses were closed (records in `runs/`):

- R10's detailed routing ran 300 minutes and stopped with 12 violations.
  All its late violations lay beside the 64 clock gates of the row
  reorder buffer, which the placer had packed into 6 x 8 um with their
  root buffers and 128 double-spaced clock nets. Spreading the gates over
  their array and taking the double spacing off the clock nets below the
  gates brought routing to 0 violations in 19 to 25 minutes (R11, R12).
- R11, the first whole sign-off, failed `drc` (via stacks from M5 straight
  to M8), `clocks` (ring_clk leaves of up to 95 um, 81.6 ps at TT) and
  `slack` (one scan link at -1.5 ps of hold). R12 adds M7 straps, splits
  long clock leaves, and keeps 15 ps of hold margin at global route.

Open:

- The DRC deck runs on a draw of 92 of the die's 459 windows. Nine draws
  passed on the same layout (R13); how many windows they covered together
  was not counted, so part of the die has not been checked.
- The route ECO works on a routed database since its extraction moved to
  a session of its own (probes in the R13 record; R14 rerouted clean and
  took hold to +5.8 ps). R14's repair used a barred delay cell, and the
  ECO now bars the flow's don't-use cells, which has not been run. Until
  a whole run shows it, the ECO's hold margin is 0 and sign-off rests on
  R13's +3.4 ps.

## Known weaknesses

- The search's unit vectors never give two back-to-back cells that both
  enter the top-four list, so its forwarding path is tested only by the
  top-level runs. A probe with such vectors passed on the design and failed
  on a copy without the forwarding.
- Two mutants of the default draw survive, both over all modules; every
  mutant of the control draw is caught since the testbench reads the
  status registers at stated times (104, 105) and sends a second `tuser`
  inside a pending pair (109). The two survivors were read from the RTL,
  not proved equivalent:
  - 12, the offset register `base` of the refinement's power stage with
    its output inverted. Its enable is a hold multiplexer, so the inverted
    value toggles on every gated edge after a load. Its only reader takes
    it exactly 8 + 2i gated edges after the load for lane i, always an
    even number, and loads are at least 64 gated edges apart, so the value
    read is right. Only `scan_en` at 1, which opens every clock gate, would
    show it, and `scan_en` is held at 0 in `func`.
  - 20, the lost reset of `out_valid` in the search's power stage. The
    flag clears itself by the third internal reset edge, since the stage
    before it is reset and the enable is forced high in reset, and the
    specified minimum reset pulse of four `core_clk` cycles gives four such
    edges. Only a shorter pulse than the Interface allows would show it.
- The check that catches mutant 105 rests on two of about twenty status
  reads in the `misalign` run. It is exact in simulation, but a change of
  the testbench's ring timing can move those reads and stop it catching
  the mutant.
- A pair closed by a second `tuser` on its opening antenna frees its bank
  set but does not give its parity back (Interface, section 8), so the
  next pair takes the other parity and is dropped as an overrun if that
  bank set is still held, although the freed one could take it.
- The `skew` run's check of a commit landing inside a pair window relies on
  a lead of 34 cycles measured from the ports. If the crossing's latency
  changes, the run still passes on either whole set but may stop covering
  that case.
- The committed set returns to its defaults one ring edge after an offer
  falls. This is safe because the core finishes a copy within about 4.4 ns,
  well inside the 10 ns ring period; a faster ring clock would need a
  longer hold-off.
- About 12,800 hold buffers are added (9,027 after the tree and 3,790 at
  global route with its 15-ps margin in R12), most of them on scan links
  (5,346 in R05), whose direct `QN` to `SI` paths are shorter than the
  hold time, 8 ps of uncertainty and the flow's margin. They cost about
  10% of the standard-cell area.
- The SRAM clock pins lead the register mean by up to 118 ps at the fast
  corner and 191 ps at the slow one (R12, routed), more than the 60 ps
  needed, which is taken from the setup of the SRAM inputs.
- The scan shift simulation is two-state and zero-delay: it does not show
  shift-mode timing, and runs both clocks in phase.
- Hold slack after extraction is +3.4 ps at the fast corner (R12, R13):
  the flow's estimate at global route ran 11.5 ps optimistic on one path
  in R11, so a layout change can bring a hold miss back; the route ECO's
  extraction then shows it before the GDS and repairs it.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `konya_ddce.sv` is the top |
| `model/` | bit-exact Python reference model, its tests and the vector generator |
| `tb/` | top-level testbench, SRAM simulation model, generated vectors |
| `tests/` | case descriptions (`tests/cases/`), unit testbenches (`tests/unit/`), scan shift bench and cell models (`tests/scan/`) |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow |
| `flow/` | ORFS settings and the floorplan, power grid, scan, clock tree and check hooks |
| `scripts/` | own checks and tools (floorplan and scan check, scan shift, clock report, unit tests, stage stamps, pictures) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout pictures |

## Tools

The project needs these tools on the machine:

- `signoff`, the sign-off command, which judges the project (only SIGNOFF PASS
  is signed off);
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD and
  Yosys with `read_slang`, and KLayout;
- Verilator 5, Icarus Verilog 13 (four-state run and scan cell models),
  Python 3.11, and a Python with the `klayout` module for the layout picture.

## Commands

| Command | Does |
|---|---|
| `.ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | lock, design, bench, coverage and mutants by `signoff`, the model's tests, the unit tests, the flow through placement with scan stitching, `signoff run --early` on the placed database, the floorplan and scan check with its two bad-input cases, and the SLVT share |
| `make gds` | synthesis, floorplan, placement, scan stitching, clock tree, global and detailed routing (detailed routing on 12 threads, the rest on 8), the route ECO stage, fill and GDS into `build/flow` |
| `make signoff` | `make gds`, then `signoff run signoff/konya_ddce.toml` (every check, both modes, slow and fast corners) and the project's own scripts: scan shift and its bad-input case, four-state reset run, floorplan and scan check and SLVT share on the final database, and the clock report at both corners |
| `make place`, `make cts`, `make global-route`, `make route`, `make final` | the flow up to that stage; each stage reruns when the content of its inputs changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-final` | the same check on the final database, including signal wires in the keep-out (with a bad-input case that draws one), and the SLVT share |
| `make scan-shift` | traces the eight chains of the final netlist and shifts through all of them |
| `make clock-report` | register, gated-branch and SRAM clock arrivals of the routed design at both corners |
| `make unit` | the unit testbenches |
| `make check-vt` | SLVT share of the placed cells, at most 35% |
| `make four-state` | Icarus reset run from unknown inputs; no control output may stay unknown |
| `make views` | abstract LEF and Liberty timing models of the final layout at both corners, with links to its netlist, SPEF and GDS, into `build/views` |

`build/` holds every generated file and is never committed. A clean checkout ran `.ci/run` to the end in 14 minutes on 8
threads with an empty home folder (commit a70dda2).