# Konya-DDCE

Konya-DDCE is the delay-Doppler channel estimator of a two-antenna OTFS test
modem. It captures the 32 guard rows of every 128 x 64 frame on both antennas,
transforms each row along time with one shared 64-point radix-2² FFT, finds the
four strongest paths per antenna, refines each path's Doppler to 1/16 bin with
its complex gain, and sends eight 64-bit path records per frame on an
AXI4-Stream. It is one flat ASAP7 hard macro, `konya_ddce`, with eight
`fakeram_256x128` SRAMs, timed at 889 ps (1.125 GHz) on `core_clk`, with a
configuration ring on its own 100 MHz `ring_clk`.

![Placement](runs/placement.png)

Placement of run R08 after the clock tree (the RTL before freeze) (`runs/placement.png`, drawn by
`scripts/placement_picture.py`): the SRAM wall (dark blue) along the north
edge as four facing pairs, the PLL keep-out (pink, south) and the ring-pin
gap (pink, north). Transform in blue, refinement bank in mauve, path search
in green, captures in gold, record output in orange, ring and crossings in
grey. No routed layout has been drawn yet, because no run has finished
routing. The logic band's densities are 46.2% (west), 56.1% (middle, over
the keep-out) and 48.1% (east).

The design is not signed off. No run has yet carried the design through
detailed routing to a whole sign-off run. Run R10, `make signoff` from a
clean checkout of the frozen RTL, stopped at the Makefile's 300-minute
limit for detailed routing with 12 violations left; the logic checks ran
on its database after global route and pass. The open items stand in
`signoff/pending` and below.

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
| Frame period (sustained workload) | at most 9,375 cycles | 9,375 | CI rehearsal, `signoff --only bench` | 5f5977c |
| Latency, last window sample to last record | at most 8,600 cycles | 6,377 | CI rehearsal, `signoff --only bench` | 5f5977c |
| Stall run (30% tready low) | records identical | identical | CI rehearsal, `+test=stall +seed=1` | 5f5977c |
| RTL coverage (lines, branches) | 90% each | 98.7%, 97.4% | CI rehearsal, `signoff --only coverage` | 5f5977c |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | CI rehearsal, `signoff --only mutants` | 5f5977c |
| Setup slack, SS, func, 889 ps | not negative | +0.03 ps after global route (flow estimate) | R10 | 5f5977c |
| Hold slack, FF | not negative | +10.0 ps after global route (flow estimate with its 10-ps margin) | R10 | 5f5977c |
| Global-route overflow | none | 0 (14.5% of resources) | R10 | 5f5977c |
| Detailed routing violations | none | 12 when the 300-minute limit stopped iteration 10 | R10 | 5f5977c |
| SRAM clock lead at FF (finding R8) | at least 60 ps | 66.0 to 90.4 ps after the tree (placement parasitics) | R10 | 5f5977c |
| Starting utilization | 53% | 53.0% | CI rehearsal, `make check-floorplan` | 5f5977c |
| Outline | W = 1.6 H, fixed at freeze | 262.008 x 163.728 um (42,898 um²), frozen | R10 floorplan | 5f5977c |
| `LANES` | 2 to 4, nearest 50,000 cells | 2 (62,913 cells synthesized) | R01, R10 | 5f5977c |
| Scan chains | 8, by domain, none ending on a synchronizer | 7 x 1,629 to 1,630 on `core_clk`, 185 on `ring_clk` | R10 | 5f5977c |
| Scan shift through every chain | no mismatch | 40,602 bits, none (netlist after global route of R05) | `scripts/scan_shift.sh` | 0652d79 |
| SLVT share | at most 35% of cells | 7.12% (placed) | CI rehearsal, `make check-vt` | 5f5977c |
| No control output unknown after reset (Icarus, four-state) | none unknown | none in 1,023 core and 91 ring cycles | `make four-state` | 60776f4 |
| Logic checks on the R10 database after global route | pass | size, equiv, rtl, structure, crossings, gatesim, placement, macros pass (rtl with one constant compare point on random cycles) | scratch `signoff run --only` | 5f5977c |
| Setup and hold after extraction, both modes | no negative slack | not run yet | | |
| Static IR drop | at most 3% | not run yet | | |
| DRC, LVS | clean | not run yet | | |

## Status

Closed at this landing: scan (eight chains stitched by location after global
placement, the synchronizer first stages left as plain flops, every clock
gate's test enable on `scan_en`) with its own shift simulation and a floorplan
check that traces the chains; the clock tree step (SRAM clock pins hung early
on the tree, gated branches balanced and reported at both corners, port
register branches moved to the register mean, constraints read again before
repair); the flow through routing, fill and GDS in the Makefile, and
`make signoff`; coverage in CI; crossings listed for the sign-off command;
the complex multipliers' registers kept under their RTL names.

Closed since: the RTL freeze (the `rtl` check passes on R10's database
after global route), the four-state run, which had not compiled under
Icarus since commit b54a03e and was not run in that time, and the
`views` target for the hand-off views.

Open:

- No run has finished detailed routing yet. R10 (clean checkout of the
  frozen RTL) was stopped by the 300-minute limit in iteration 10 with 12
  violations; iterations 6 to 8 ran on one thread for about 25 minutes
  each and fixed one violation between them
  (runs/r10_frozen_rtl_pass.rst). The next pass is to end the router's
  iterations once the count stops falling and clear the rest by a scripted
  ECO stage on the routed database.
- A whole `make signoff` from a clean checkout has not run to the end, so
  timing after extraction, power, IR drop, DRC and LVS have no figure yet,
  and `signoff/pending` holds no row from a whole run.
- `make views` (abstract LEF, Liberty at each corner, links to the final
  netlist, SPEF and GDS) was tried only on R10's database after global
  route with placement parasitics; it has not run on a final database.
- The scan shift simulation last ran on the netlist after global route of
  R05 (commit 0652d79), not on the frozen netlist.

## Known weaknesses

- The search's unit vectors never give two back-to-back cells that both
  enter the top-four list, so its forwarding path is tested only by the
  top-level runs. A probe with such vectors passed on the design and failed
  on a copy without the forwarding.
- Two mutants over all modules and three in control logic survive (CI
  rehearsal of 5f5977c): a power-stage offset register (12) whose inverted
  bit also feeds its own hold path, so it toggles on every gated edge and
  is read an odd number of edges after each load, where the value is
  right; the lost reset of a valid flag (20) that clears itself within the
  four-cycle minimum reset pulse; two status-handshake details (104, 105)
  that only make the status copy fresher; and an overrun decision (109)
  that needs a second tuser on one antenna inside a pending pair, which
  the interface leaves undefined. These were read from the RTL and the
  mutated netlist, not proved; the sign-off command's proof of 12 did not
  finish. Mutant 110 of earlier draws is now set aside by the command's
  rule.
- The `skew` run's check of a commit landing inside a pair window relies on
  a lead of 34 cycles measured from the ports. If the crossing's latency
  changes, the run still passes on either whole set but may stop covering
  that case.
- The committed set returns to its defaults one ring edge after an offer
  falls. This is safe because the core finishes a copy within about 4.4 ns,
  well inside the 10 ns ring period; a faster ring clock would need a
  longer hold-off.
- About 8,800 hold buffers are added after the tree (8,778 in R10), most
  of them on scan links (5,346 in R05), whose direct `QN` to `SI` paths
  are shorter than the hold time, 8 ps of uncertainty and the flow's
  10-ps margin. They cost about 8% of the standard-cell area and crowd M2,
  where most detailed-routing violations lie.
- The SRAM clock pins lead the register mean by up to 90 ps at the fast
  corner and 154 ps at the slow one (R10), more than the 60 ps needed,
  which is taken from the setup of the SRAM inputs.
- The scan shift simulation is two-state and zero-delay: it does not show
  shift-mode timing, and runs both clocks in phase.
- `runs/signoff.csv` does not exist yet: `make signoff SIGNOFF_ARGS=--record`
  writes it at the first whole run, and the `record` check fails until
  then.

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
| `make gds` | synthesis, floorplan, placement, scan stitching, clock tree, routing, fill and GDS into `build/flow` |
| `make signoff` | `make gds`, then `signoff run signoff/konya_ddce.toml` (every check, both modes, slow and fast corners) and the project's own scripts: scan shift and its bad-input case, four-state reset run, floorplan and scan check and SLVT share on the final database, and the clock report at both corners |
| `make place`, `make cts`, `make global-route`, `make route`, `make final` | the flow up to that stage; each stage reruns when the content of its inputs changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-final` | the same check and the SLVT share on the final database |
| `make scan-shift` | traces the eight chains of the final netlist and shifts through all of them |
| `make clock-report` | register, gated-branch and SRAM clock arrivals of the routed design at both corners |
| `make unit` | the unit testbenches |
| `make check-vt` | SLVT share of the placed cells, at most 35% |
| `make four-state` | Icarus reset run from unknown inputs; no control output may stay unknown |
| `make views` | abstract LEF and Liberty timing models of the final layout at both corners, with links to its netlist, SPEF and GDS, into `build/views` |

`build/` holds every generated file and is never committed. A clean checkout ran `.ci/run` to the end in 15 minutes on 8
threads (commit b134163, while R10 was in detailed routing on the same machine).
