.. ----------------------------------------------------------------------
.. r15_last_flow_whole.rst: whole run of the last flow, ECO at 8 ps
.. ----------------------------------------------------------------------

R15 Whole run with the mended route ECO at 8 ps
================================================

Run
---

``make signoff SKIP_REPORT_METRICS=1 SIGNOFF_ARGS=--record`` in a clean
clone of commit 5c7fa20 (frozen RTL of 60776f4), with an empty
environment and sign-off command 1.6d, from 23:49 to 02:09, with make's
exit status 0. Stages run on 8 threads and detailed routing on 12, as
the Makefile pins them. The commit carries the locked outline goal
(``die_area_um2``) and sets the route ECO's hold margin to 8 ps, with the
ECO barring the flow's don't-use cells, which R14 lacked.

Stage times: synthesis to placement 11 minutes, clock tree 8, global
route 29 (21 of them in hold repair), detailed routing 37 on 12 threads
(iterations 17,165, 1,716, 1,023, 31, 1, 1, 0 violations), route ECO 24,
fill, final report and GDS 5, sign-off command 21, project scripts 5.
Every stage up to the route ECO repeats R13 and R14 exactly (9,027 hold
buffers after the tree, 3,790 at global route).

Route ECO
---------

::

    Route ECO: worst hold 3.43 ps on the extracted main routing
    [INFO RSZ-0046] Found 15 endpoints with hold violations.
    Route ECO: hold repair changed or moved the pins of 59 nets (30 cells new or moved)
    Route ECO round 1: 0 violations before, 0 after
    Route ECO: 0 violations and 3.43 ps of hold before, 0 after; written to 5_2_route.odb
    Route ECO: worst hold 6.04 ps on the extracted ECO routing, written to 5_2_route.odb

With the don't-use list applied, the repair used 30 cells where R14's
used 55, none of them a delay cell. Its router ran iterations of 91, 69,
69 and 0 violations. The 3.43 ps before the repair is the slow corner's
worst hold, not the fast corner's (below).

Sign-off
--------

::

    SIGNOFF PASS konya_ddce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS scan_trace: 8 chains, 11594 scan flops
    PASS scan_shift: 8 chains, 6520 cycles, 11594 scan flops, 2 runs, 82 s
    PASS scan_broken_link: both broken netlists rejected
    PASS four-state: 1023 core and 91 ring cycles checked, no unknown output
    FLOORPLAN CHECK PASSED
    SLVT share 6.36%, limit 35%
    Clock fast: register mean 285.8 ps, SRAM clocks early by 84.3 to 117.9 ps

The final chain check passed, and ``goals`` held the die to the locked
outline (42,898.05 um²). The figures against R13, the last run with the
ECO doing nothing, are given in the following table.

=============================  ==============  ==============
Figure                         R13             R15
=============================  ==============  ==============
Setup slack, SS, func          +8.5 ps         +8.3 ps
Hold slack, FF                 +4.2 ps         +6.0 ps
Hold slack, SS                 +3.4 ps         +9.4 ps
Hold slack, TT                 --              +9.0 ps
Hold buffers in the netlist    --              11,404
Cell area                      11,063.7 um²    11,064.7 um²
Wire length                    384,726 um      384,737 um
Power, workload, TT            78.43 mW        78.43 mW
Static IR drop, VDD and VSS    1.29%, 1.02%    1.29%, 1.02%
Clock slew, TT                 47.0 ps         47.0 ps
Port skew, core_clk, SS        36.2 ps         35.9 ps
Mutants (all, control)         28/30, 17/20    28/30, 20/20
DRC                            0, 92 windows   0, 92 windows
=============================  ==============  ==============

Earlier records and the README gave R12's and R13's +3.4 ps as the fast
corner's hold. The sign-off command's figure ``hold_slack_ns`` is the
worst over all corners, and in R13 that was the slow corner (FF +4.2 ps,
from ``make hold-correlation`` on R13's database). The ECO's own
extraction sees the same 3.43 ps at the slow corner.

Hold margins by stage
---------------------

The flow repairs hold three times, each on its own parasitics: after the
tree on placement estimates (``HOLD_SLACK_MARGIN`` 10 ps), at global route
on global-route estimates (15 ps), and in the route ECO on the extracted
main routing (8 ps). ``make hold-correlation`` times the 20 worst
endpoints of the sign-off view (functional mode, fast corner, the
sign-off command's extraction) at each stage, each in a session of its
own with only the fast corner loaded, and gives the estimate less the
extracted figure per endpoint.

::

    Stage                                    Worst     <0     <5    <10    <15
    tree     after the tree, estimated        5.25      0      0    103   4438
    global   at global route, estimated      13.38      0      0      0     46
    main     main routing, extracted          4.17      0      1     37   1108
    final    final, extracted                 6.04      0      0     28   1086
    signoff  final, sign-off view             6.04      0      0     27   1084

    Stages             Paths   Count      Min   Median      Max
    tree - signoff     same       14     3.53     5.42    15.72
    global - signoff   all        20     6.14     8.03    15.63
    main - signoff     all        20    -0.28    -0.01     3.60
    final - signoff    all        20     0.00     0.00     0.00

The estimates after the tree and at global route are optimistic by a
median of 5 and 8 ps, and by up to 16 ps, so a margin of 10 and 15 ps there
leaves a few endpoints short once extracted. The 15 ps at global route was
set after R11, where a 10-ps margin left one scan link 1.5 ps short at
sign-off. The flow's extraction of the final layout, which the ECO's
session also uses, equals the sign-off view's on all 20 endpoints, and
that of the main routing differs by under 0.3 ps on 19 of them, so the
ECO repairs on the figures that sign-off judges. It was asked for 8 ps,
and sign-off gives 6.04 ps, because the worst endpoint,
``u_capture_0/stage[0][2]/D``, fell from 9.63 ps on the main routing to
6.04 ps after the ECO without a change to its cells. The cause was not
traced. The ECO's margin of 8 ps was chosen from R14, where it gave
+5.8 ps with a clean reroute, and it leaves room for the few picoseconds
that a macro's hold can lose in flat timing at the top. At the slow corner (``make hold-correlation HOLD_CORNER=slow``) the estimates
are further off, which is why the slow corner held the worst hold
before the ECO::

    Stage                                    Worst     <0     <5    <10    <15
    tree     after the tree, estimated       11.45      0      0      0      3
    global   at global route, estimated      15.57      0      0      0      0
    main     main routing, extracted          3.43      0      1     11     17
    signoff  final, sign-off view             9.40      0      0      3      8

    Stages             Paths   Count      Min   Median      Max
    tree - signoff     same       12    11.16    15.54    22.52
    global - signoff   same       19     7.77    12.62    18.34

Both stages before routing repair at all corners, so their margins would
have to cover up to 23 ps to leave nothing to the ECO, at the cost of
more hold buffers on paths that extraction shows to need none. The flow
keeps 10 and 15 ps there and lets the ECO, on extracted parasitics,
repair the few endpoints that remain.

DRC draws
---------

Besides the sign-off run's own draw, five draws ran on R15's GDS
(``signoff run signoff/konya_ddce.toml --only drc --seed N --out
build/drc_seedN -j 2``, N = 1 to 5), two and then three side by side,
each in 25 to 30 minutes. All passed with no marker in a judged rule.
Each report says that the deck ran on 92 of the die's 459 windows but
not which, so the union of the six draws cannot be counted. This stands
as a project row in ``signoff/pending``.

Views
-----

``make views`` was run on R15's final layout, with the parasitics of
``signoff run --only parasitics``, after the run (the views target came
in a later commit, 364427d). Its check passed, and ``make views-case``
saw it fail on a LEF without ``m_axis_tlast``::

    Compared the 174 ports of konya_ddce.v with konya_ddce.lef, konya_ddce_sim.v, konya_ddce_slow.lib, konya_ddce_fast.lib
    LEF SIZE 262.008 x 163.728 um, 42898.05 um2, frozen die area 42897.9 to 42898.2 um2
    Pin edges of 174 LEF pins checked
    VIEWS CHECK PASSED

The LEF and both timing models from it are committed in ``views/``.
``make clock-report`` with the SRAM path section (commit 247229d) gave,
on R15's database: setup +38.7 ps into the SRAMs and +398.7 ps out of
them at the slow corner, hold +57.2 and +91.1 ps at the fast corner,
all estimates.

What was not run
----------------

The ``rebuilt`` check was not applicable in this run, since
``[[rebuilt]]`` came in with the views. The committed views equal the
ones built from R15 (``signoff run --only rebuilt``), but no whole run
has yet compared them.
