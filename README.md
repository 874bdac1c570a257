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

Placement of run R03: SRAM wall (dark blue) flush with the north edge as four
facing pairs, keep-out for the PLL (pink, south) and the ring-pin gap (pink,
north). Transform in blue, refinement bank in mauve, path search in green,
captures in gold, record output in orange, ring and crossings in grey.

## Targets and measured figures

Figures come from the runs named; the run records are in `runs/`. Figures
that rest on the SRAM's typical-only view carry its 10% derate and are
estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Frame period (sustained workload) | at most 9,375 cycles | 9,375 | `signoff --only bench`, `+test=workload` | a564f8c |
| Latency, last window sample to last record | at most 8,600 cycles | 6,377 | `signoff --only bench`, `+test=workload` | a564f8c |
| Stall run (30% tready low) | records identical | identical | `+test=stall +seed=1` | a564f8c |
| Placed setup slack, SS, func, 889 ps | no worse than -44 ps (milestone) | +16.1 ps (estimate); +12.9 ps, TNS 0 on the CI placement of 5ab3421 | R03; CI rehearsal | a564f8c, 5ab3421 |
| Starting utilization | 53% | 53.1% | R03 | a564f8c |
| Outline | W = 1.6 H | 262.278 x 163.920 um | R03 | a564f8c |
| `LANES` | 2 to 4, nearest 50,000 cells | 2 (63,395 cells) | R01, R03 | a564f8c |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | CI rehearsal, `signoff --only mutants` | 5ab3421 |
| RTL coverage (lines, branches) | 90% each | 98.7%, 97.4% | `signoff --only coverage` | ad82f93 |
| Early sign-off on the placed database, both modes | lock, sdc, constrained, exceptions, taps pass | pass | CI rehearsal, `signoff run --early` | ad82f93 |
| Setup and hold after extraction, both modes | no negative slack | not run yet | | |
| Static IR drop | at most 3% | not run yet | | |
| SLVT share | at most 35% of cells | 8.16% (5,079 of 62,249, placed) | CI rehearsal, `make check-vt` | 5ab3421 |
| No control output unknown after reset (Icarus, four-state) | none unknown | none in 1,023 core and 91 ring cycles | `make four-state` | 5ab3421 |
| DRC, LVS | clean | not run yet | | |

## Status

Closed at this landing: the full-size RTL with every unit and all eight SRAMs,
the bit-exact model and its tests, the twelve-run testbench (all pass, both
FIGURE lines printed), the mutant bars, the constraints of both modes, the
floorplan of the plan and the flow through detailed placement with scan flops,
and placed setup timing at the slow corner.

Open: clock tree, routing, GDS and the full sign-off (`make signoff`), scan
chain stitching and its shift simulation, coverage in CI, IR drop and the
RTL freeze. Every check of the CI subset passes, so `signoff/pending` and
`tb/pending` hold no row yet; the whole sign-off run has not been made.

## Known weaknesses

- The search's unit vectors never give two back-to-back cells that both
  enter the top-four list, so its forwarding path is tested only by the
  top-level runs. A probe with such vectors passed on the design and failed
  on a copy without the forwarding.
- Two mutants over all modules and three in control logic survive: a
  power-stage offset register whose inverted bit is read only at fixed
  phases, the lost reset of a valid flag that clears itself within the
  four-cycle minimum reset pulse, two status-handshake details that only
  make the status copy fresher, and an overrun decision that needs a second
  tuser on one antenna inside a pending pair, which the interface leaves
  undefined.
- The `skew` run's check of a commit landing inside a pair window relies on
  a lead of 34 cycles measured from the ports. If the crossing's latency
  changes, the run still passes on either whole set but may stop covering
  that case.
- The committed set returns to its defaults one ring edge after an offer
  falls. This is safe because the core finishes a copy within about 4.4 ns,
  well inside the 10 ns ring period; a faster ring clock would need a
  longer hold-off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `konya_ddce.sv` is the top |
| `model/` | bit-exact Python reference model, its tests and the vector generator |
| `tb/` | top-level testbench, SRAM simulation model, generated vectors |
| `tests/` | case descriptions (`tests/cases/`) and unit testbenches (`tests/unit/`) |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow |
| `flow/` | ORFS settings and the floorplan, power grid, scan and check hooks |
| `scripts/` | own checks and tools (floorplan check, unit tests, stage stamps, pictures) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs these tools on the machine:

- `signoff`, the sign-off command, which judges the project (only SIGNOFF PASS
  is signed off);
- OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD and
  Yosys with `read_slang`;
- Verilator 5, Python 3.11.

## Commands

| Command | Does |
|---|---|
| `.ci/run` | the test command: installs what is missing, then `make ci` |
| `make ci` | lock, design, bench and mutants by `signoff`, the model's tests, the unit tests, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the SLVT share |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make unit` | the unit testbenches |
| `make check-vt` | SLVT share of the placed cells, at most 35% |
| `make four-state` | Icarus reset run from unknown inputs; no control output may stay unknown |

`build/` holds every generated file and is never committed. A clean
checkout ran `.ci/run` to the end in 22 minutes on 8 threads (commit
5ab3421).
