.. ----------------------------------------------------------------------
.. r14_route_eco_hold_margin.rst: whole run with the route ECO at 8 ps
.. ----------------------------------------------------------------------

R14 Whole run with the route ECO repairing hold to 8 ps
=======================================================

Run
---

``make signoff SKIP_REPORT_METRICS=1 SIGNOFF_ARGS=--record`` in a clean
clone of commit 704af27, with an empty environment and sign-off command
1.6d, from 20:46 to 22:50. It is the first whole run in which the route
ECO changed the database: the ECO extracted the main routing in a session
of its own and repaired hold to a margin of 8 ps (R13 record). The stages
up to detailed routing repeat R13 exactly (9,027 hold buffers at the
tree, 3,790 at global route, router iterations 17,165 down to 0).

Route ECO
---------

::

    Route ECO: worst hold 3.43 ps on the extracted main routing
    [INFO RSZ-0046] Found 15 endpoints with hold violations.
    Route ECO: hold repair changed or moved the pins of 100 nets (55 cells new or moved)
    Route ECO: 0 violations and 3.43 ps of hold before, 0 after; written to 5_2_route.odb
    Route ECO: worst hold 5.79 ps on the extracted ECO routing, written to 5_2_route.odb

Its router ran 22 minutes on 12 threads (iterations: 115, 71, 69, 0
violations), and the whole ECO 24 minutes, inside its hour.

Sign-off
--------

::

    SIGNOFF PASS konya_ddce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS scan_shift: 8 chains, 6520 cycles, 11594 scan flops, 2 runs, 95 s
    PASS scan_broken_link: both broken netlists rejected
    PASS four-state: 1023 core and 91 ring cycles checked, no unknown output
    FAIL chain 0 does not run from scan_in[0] to scan_out[0]
    FAIL chain 1 does not run from scan_in[1] to scan_out[1]
    FAIL chain 6 does not run from scan_in[6] to scan_out[6]
    FAIL 3594 scan flops are on no chain
    FLOORPLAN CHECK FAILED: 4 findings
    Clock fast: register mean 285.8 ps, SRAM clocks early by 81.7 to 117.9 ps

make ended with status 2. The sign-off command passed every check, with
these figures against R13's:

=======================  ==========  ==========
Figure                   R13         R14
=======================  ==========  ==========
Setup slack, SS          +8.5 ps     +9.2 ps
Hold slack, FF           +3.4 ps     +5.8 ps
Hold slack, TT and SS    --          +9.0, +9.3 ps
Cell area                11,063.7    11,064.9 um²
Power, workload, TT      78.43 mW    78.43 mW
Mutants (all, control)   28/30,      28/30,
                         17/20       20/20
=======================  ==========  ==========

The mutant figures differ because R14 runs the testbench with the status
and second-``tuser`` checks (commit 09c1648), which R13 did not have.

Diagnosis
---------

The final chain check traces each scan link through buffers and inverters
named ``BUF*`` and ``INV*``. Eight scan links now start at an
``HB4xp67_ASAP7_75t_L`` delay cell (for example ``hold19447`` before
``u_fft/u_pair1_bf2i.u_feedback.g_tap[12].value[10]``), so three chains
appear broken there. The scan shift simulation of the same netlist passed
through all eight chains, so the chains are whole. The flow bars every
``*xp*`` cell, and each of its stages applies that list itself; the ECO's
own session did not, and its repair took the delay cell.

Fix and what was not run
------------------------

The ECO now applies the flow's don't-use list before its repair. That fix
has not been run. Since the session's remaining time could not hold
another whole run, the ECO's hold margin is set back to 0, where on this
design the ECO does nothing and the flow gives R13's database. The SLVT
share of ``make check-final`` did not run in R14, as the chain check
before it failed.
