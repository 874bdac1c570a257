.. ----------------------------------------------------------------------
.. r16_release.rst: release run of release 1.0
.. ----------------------------------------------------------------------

R16 Release run of release 1.0
==============================

Run
---

``make signoff SKIP_REPORT_METRICS=1 SIGNOFF_ARGS=--release`` in a clean
clone of commit 180c17f, the release commit (frozen RTL of
60776f4), with an empty environment (``env -i``, an empty home folder
and a PATH of /usr/local/bin, /usr/bin and /bin) and sign-off command
1.6d, from 04:05 to 06:20, with make's exit status 0. Stages run on 8
threads and detailed routing on 12, as the Makefile pins them. Without
``--record``, the ``record`` check compares the run with the committed
``runs/signoff.csv`` (R15's); with ``--release``, the sign-off command
judges the release bars, and its report gives ``"release": true``.
``make signoff`` builds the hand-off views (``make views``) and runs
their check and its bad-input case before the sign-off command, so that
``rebuilt`` compares the committed ``views/`` with views built in this
run.

Stage times: synthesis to placement 10 minutes, clock tree 8, global
route 28, detailed routing 28 on 12 threads, route ECO 21, fill, final
report and GDS 5, and 33 for the sign-off command's extraction, the
views, the sign-off command (1,204 s to its last check) and the project
scripts.

Verdict lines
-------------

::

    VIEWS CHECK PASSED
    SIGNOFF PASS konya_ddce: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    PASS scan_cells: 14 cell pairs, 56000 comparisons
    PASS scan_trace: 8 chains, 11594 scan flops
    PASS scan_shift: 8 chains, 6520 cycles, 11594 scan flops, 2 runs, 88 s
    PASS scan_broken_link: both broken netlists rejected
    PASS four-state: 1023 core and 91 ring cycles checked, no unknown output
    FLOORPLAN CHECK PASSED
    SLVT share 6.36%, limit 35%
    Clock fast: register mean 285.8 ps, SRAM clocks early by 84.3 to 117.9 ps
    SRAM paths into    worst setup    38.7 ps (slow)  worst hold    57.2 ps (fast)  estimate
    SRAM paths out of  worst setup   398.7 ps (slow)  worst hold    91.1 ps (fast)  estimate

The views case (``make views-case``) failed the check as it must, on a
LEF without ``m_axis_tlast`` and a slow model that gives VDD as a ground
pin. The views check gave:

::

    LEF: 174 signal pins, supply pins VSS VDD
    konya_ddce_slow.lib: 174 pins, supply pins VSS primary_ground VDD primary_power
    konya_ddce_fast.lib: 174 pins, supply pins VSS primary_ground VDD primary_power
    Compared the 174 ports of konya_ddce.v with konya_ddce.lef, konya_ddce_sim.v, konya_ddce_slow.lib, konya_ddce_fast.lib
    LEF SIZE 262.008 x 163.728 um, 42898.05 um2, frozen die area 42897.9 to 42898.2 um2
    Pin edges of 174 LEF pins checked
    konya_ddce_func.sdc read on konya_ddce.v, 0 warnings
    konya_ddce_shift.sdc read on konya_ddce.v, 0 warnings
    konya_ddce_slow.lib linked in a top: 174 pins, each with a timing arc; with zero port budgets, worst setup slack 691.8 ps, hold 54.0 ps
    konya_ddce_fast.lib linked in a top: 174 pins, each with a timing arc; with zero port budgets, worst setup slack 761.3 ps, hold 19.6 ps

Against R15
-----------

R16 repeats R15 exactly. The final database ``6_final.odb``, the
synthesized netlist and the routed database are identical byte for byte
to R15's. The two GDS files differ only in the date fields of the
library and of its 175 structures (the GDS records BGNLIB and BGNSTR),
and KLayout's layout comparison (``LayoutDiff``) finds them equal. Every
figure of the sign-off report equals R15's, the RTL simulation's run
time aside. The route ECO again found 15 hold endpoints at 3.43 ps,
changed 59 nets with 30 cells, and left 6.04 ps on its extraction.

=============================  ==============  ==============
Figure                         R15             R16
=============================  ==============  ==============
Setup slack, SS, func          +8.3 ps         +8.3 ps
Hold slack, FF, SS, TT         +6.0, +9.4,     +6.0, +9.4,
                               +9.0 ps         +9.0 ps
Cell area                      11,064.7 um²    11,064.7 um²
Wire length                    384,737 um      384,737 um
Power, workload, TT            78.43 mW        78.43 mW
Static IR drop, VDD and VSS    1.29%, 1.02%    1.29%, 1.02%
Clock slew, TT                 47.0 ps         47.0 ps
Port skew, core_clk, SS        35.9 ps         35.9 ps
Mutants (all, control)         28/30, 20/20    28/30, 20/20
DRC                            0, 92 windows   0, 92 windows
=============================  ==============  ==============

The sign-off run's DRC draw judged the same 92 windows as R15's (``make
drc-windows`` on both folders gives a union of 92).

DRC windows
-----------

Each draw leaves the clips of the windows that it judged. ``make
drc-windows`` placed them on the die's grid of 27 x 17 windows for R16's
own draw and the eight draws ``--seed 1`` to ``8`` on R15's GDS, which
equals R16's. Every draw passed with no marker in a judged rule.
Excerpt:

::

    Judged by at least one of 9 draws: 246 of 459
    Draws per window: min 0, max 8
    Map, north row first, west on the left: draws that judged each window ('.' none)
    row 16 ..........31....3....1.1...
    row 15 .....11...51....41..1.1..1.
    row 14 .....31...41....51......312
    row 13 .....52...221..14.......344
    row 12 .....1...15.....6..1.1..343
    row 11 ...11.....5.....22...4..652
    row 10 ......2...51....11...6..856
    row  9 2.....1...421...6...151.655
    row  8 ......1...32.1.13...142.453
    row  7 .23431634334133447654566574
    row  6 466152673455575342433363565
    row  5 542.54266454115443543453534
    row  4 1316.6321646555624333353511
    row  3 .1326462.12324.332.44223623
    row  2 157432661.........1..24342.
    row  1 .6642632.............3431..
    row  0 1.1214...............222...
    Not placed, counted for no window: .../drc_seed5/drc/window90.gds: no via shape
    Not placed, counted for no window: .../drc_seed5/drc/window91.gds: vias within 0.55 um of window (18, 2) and 0.60 um of (17, 2)
    Not placed, counted for no window: .../drc_seed7/drc/window91.gds: no via shape
    DRC WINDOWS: 213 of 459 not judged

The draw favours the logic band (rows 3 to 7). Of the 213 windows that
no draw judged, 108 lie mostly over SRAMs, 27 are the whole keep-out
(columns 9 to 17, rows 0 to 2), and 78 lie elsewhere, most of them along
the west, south and east edges, west of the SRAM wall (columns 0 to 2,
rows 8 to 16) and in the bank channels of columns 13 and 21. Three
clips, at the keep-out, hold no via or lie on a window edge, and are
counted for no window. The draws ``--seed 6`` to ``8`` (2 threads each,
about 32 minutes each, beside R16) added 16 windows to the 230 of the
first six, so that more draws cover the rest slowly; none was run beyond
them. The item stays open as the row ``drc-window-coverage`` in
``signoff/pending``.

Not done
--------

- The windows that no draw judged were not checked (above).
- No SoC flow other than OpenROAD read the timing models.
