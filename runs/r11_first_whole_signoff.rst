.. ----------------------------------------------------------------------
.. r11_first_whole_signoff.rst: first whole sign-off run
.. ----------------------------------------------------------------------

R11 First whole sign-off run
============================

Run
---

``make signoff SKIP_REPORT_METRICS=1 SIGNOFF_ARGS=--record`` in a clean
clone of commit 4396ffc (frozen RTL), with an empty environment, started
at 13:05. Synthesis to global route took 26 minutes, detailed routing 22
minutes, fill, final report and GDS 4 minutes, and the sign-off command 15
minutes. The run went to the end: the first whole sign-off of the design,
verdict FAIL on three checks (``drc``, ``slack``, ``clocks``), and two of
the project's own scripts failed to run (``four-state``,
``check-final``).

Cause of R10's routing tail, and the fix
----------------------------------------

R10's detailed routing report after iteration 5 (``5_route_drc.rpt-5.rpt``)
was read marker by marker: all 81 violations lay within 20 um of
(240, 80) um, and 13 named nets of the form
``clknet_*_u_path_search/u_reorder.g_word[N].u_word_gate.gated_clk``.
The database after the tree showed why:

* the row reorder buffer has a clock gate for each of its 64 words, and
  each word's 32 flops lie across the whole array (206 to 260 by 61 to
  106 um), interleaved by bit, so every word's flops have their centre at
  about (240, 80);
* the placer packed the 64 gates into about 6 x 8 um there, and the tree
  builder put each word's root buffer beside its gate;
* 128 clock nets with the tree's double-spacing rule (gate to root buffer,
  root buffer to four leaf buffers) left that spot. A 30 x 30 um window
  around it held 603 um² of cells (67%), 297 BUFx12 and 70 clock gates.

Commit 4396ffc spreads the 64 gates, each with its root buffer beside it,
on an 8 x 8 grid over the middle 70% of the array before timing repair,
and takes the double-spacing rule off the 482 clock nets below clock
gates (it stays on the free trees). The router stops after its sixth
iteration (``DETAILED_ROUTE_END_ITERATION``), and a route ECO stage
(``flow/route_eco.tcl``) takes up what is left.

Detailed routing
----------------

=========  ==========  ===========  ==========
Iteration  Violations  Elapsed      CPU
=========  ==========  ===========  ==========
0          16,742      6.9 min      74.2 min
1          1,748       7.4 min      79.9 min
2          1,045       3.1 min      31.3 min
3          33          1.4 min      13.3 min
4          0           0.2 min      0.5 min
=========  ==========  ===========  ==========

Detailed routing ended clean after five iterations in 19 minutes on 12
threads, against 300 minutes and 12 violations left in R10. The route ECO
had nothing to do::

    Route ECO: 0 violations after the main iterations
    Route ECO: nothing to do

Global route before it: no overflow, 14.18% of the resources, 505,649 um;
repair there added 391 hold buffers. The tree step added 8,918 hold
buffers.

Sign-off
--------

::

    PASS  lock, placement, size, structure, design, equiv, grid, parasitics,
          electrical, crossings, corners, lvs, macros, constrained,
          exceptions, sdc, bench, coverage, rtl, routing, power, gatesim,
          ir, mutants, goals
    FAIL  slack        34 of 36 items passed, 112 s
            fail hold/func/FF: -0.001543 ns (at least 0), u_refine_bank/g_lane[0].u_lane.im_one_n[9]$_DFF_P_/QN
                 to u_refine_bank/sample_aligned[6]$_DFF_P_/SI; 1 of 24534 endpoints miss, by 0.001543 ns in all
    FAIL  clocks       14 of 16 items passed, 254 s
            fail slew/func/TT: 81.633 ps (at most 60), u_const_cdc/ring_overrun_count[5]$_SDFFE_PP0P_/CLK;
                 29 of 11602 pins over
    FAIL  drc          3 of 5 items passed, 799 s
            fail rule/M6.W.2: 195 of 'Max. vertical width of M6 : 640nm' at (233.04, 67.44) ...
            fail rule/V7.M7.EN.1: 73 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
            note: the deck ran on 92 of the die's 459 windows; --seed draws others
    figures: setup_slack_ns=0.007012 hold_slack_ns=-0.001543 ir_drop_pct=1.81 power_mw=78.075
             clock_skew_ns=0.0898 port_skew_ns=0.0321 wire_length_um=3.8434e+05 logic_cells=59288
    SIGNOFF FAIL konya_ddce (not signed off): 25 passed; failed: drc, slack, clocks

Diagnosis of each miss:

* ``drc``: the markers are the power grid's via stacks. The grid had M5
  straps, M6 straps and M8 straps with no M7, and ``add_pdn_connect
  -layers {M5 M8}`` stacked vias from each M5 strap straight to M8, with
  M6 and M7 landing pads as tall as the 1.6-um M8 strap (an M6 pad of
  0.054 x 1.536 um at (233.013, 66.672) in the database). The fix: M7
  straps (0.544 um, 10.8-um pitch) with connections M6 to M7 and M7 to
  M8, and no direct M5 to M8 stack. On the floorplan database this leaves
  no M6 shape taller than 640 nm and no M7 shape wider than 640 nm, and no
  grid shape below M8 in the keep-out.
* ``clocks``: each ring_clk leaf buffer stood up to 50 um from its 7 to
  12 registers, beside a clock inverter on the same net (for example
  ``clkbuf_4_7_0_ring_clk`` at (141.6, 76.1) um with its registers at
  100 to 105 by 126 to 131 um). These leaves spanned 63 to 95 um. The
  flow times only the slow and fast corners, and the 60-ps clock slew is
  judged at the typical one. The fix: after the tree, any leaf that spans
  more than 60 um is split around its two furthest loads, each half on a
  buffer at its centre (20 leaves on R11's tree, 8 of them ring_clk).
* ``slack``: one scan link, 1.5 ps short of hold at the fast corner. The
  flow's repair at global route kept 10 ps on estimated parasitics. The
  route ECO's own extraction of R11's routed database (OpenRCX with the
  kit's rules, read for each corner) gave the same figure, -1.54 ps. The
  fix: a 15-ps hold margin for the repair at global route.

Project scripts
---------------

::

    PASS scan_trace: 8 chains, 11594 scan flops
    PASS scan_shift: 8 chains, 6520 cycles, 11594 scan flops, 2 runs, 74 s
    PASS scan_broken_link: both broken netlists rejected
    FAIL four-state: no kit cell models          (FLOW_HOME unset)
    Error: check_floorplan.tcl, 161 invalid command name "odb::dbWireShapeItr"

``four-state`` failed because the Makefile did not export ``FLOW_HOME``,
which the clean environment does not set; it is exported now.
``check-final`` had never run on a routed database: its keep-out test of
signal wires used an iterator that this OpenROAD does not provide. It now
reads each wire path by path (1,204,534 shapes of 73,616 nets in 23 s on
R11's final database, pass), and a new case that draws an M3 wire across
the keep-out makes it fail.

Route ECO trial on R11's routed database
----------------------------------------

The ECO stage's hold repair was tried on a copy of R11's
``5_2_route.odb``: it inserted 11 hold buffers (119 nets changed), but
its detailed route, in a new session on the routed database, reported
1,750,000 violations at the end of its first iteration, so the router
took every net up again over the existing wires. The trial was stopped.
The ECO now repairs hold only where extracted slack is negative, stops
after 30 minutes, and keeps its result only when it has no more
violations than the main routing.
