.. ----------------------------------------------------------------------
.. r25_scan_enable.rst: scan_en timed in shift, its tree rebuilt by ECO
.. ----------------------------------------------------------------------

R25 scan_en timed in shift, and the scan_en tree ECO on both layouts
====================================================================

Run
---

An empty build folder, commit 8456b69 with the documents of this record
still unwritten, sign-off command 1.6d, the Makefile's pinned threads.
``make gds`` built release 1.1 again, and its final database equals R22's
(``sha1sum`` 071df569c6995292). ``make eco-gds`` applied the release 1.2
functional ECO on it as R24 did (11 cells added, 4 removed, wires taken
off 31 nets, 15 fillers out and 30 placed). ``make se-tree-gds`` and
``make eco-se-tree-gds`` then applied the ``scan_en`` tree ECO to both
final databases. Each configuration's extraction, ``make views`` and the
views' commit came next, then ``signoff run ... --record`` on both
configurations and the project's scripts on both layouts, with the
commands of ``make signoff`` and ``make eco-signoff`` run by hand so that
the two layouts ran side by side.

The gap
-------

``constraints/konya_ddce_func.sdc`` held ``scan_en`` at 0 and
``constraints/konya_ddce_shift.sdc`` held it at 1, each by
``set_case_analysis``, so the pin started no path in either mode, and the
input delays set on it acted on nothing. ``make scan-enable`` with the
constraints of commit f31b0d1 on release 1.1's final database (the
flow's own extraction)::

    Mode func, konya_ddce_func.sdc: 11835 SE pins (11594 scan flops, 241 clock gates)
    func  setup slow no path from scan_en
    func  hold  fast no path from scan_en
    Mode shift, konya_ddce_shift.sdc: 11835 SE pins (11594 scan flops, 241 clock gates)
    shift setup slow no path from scan_en
    shift hold  fast no path from scan_en

    report_checks -from [get_ports scan_en] -path_delay max -corner slow
    No paths found.

    report_checks -from [get_ports scan_en] -path_delay min -corner fast
    No paths found.

The same four lines stood at the other corner of each check. The
timing models were written with the pin held at 0 too, so
``pin("scan_en")`` had a capacitance and no arc.

The shift mode now leaves the pin free, and every SE pin and clock gate
test enable is timed against ``core_clk`` at the 1,600-ps budget. Its
paths to the ``ring_clk`` flops, chain 7 and the ring's clock gates, are
a crossing that starts 1,600 ps into the period, so they have a bound of
their own, ``set_max_delay 4000 -ignore_clock_latency -from [get_ports
scan_en] -to [get_clocks ring_clk]``, and lose their hold check with the
other crossings. A first form referenced the pin to both clocks and
bounded the paths seen from the other clock with ``-through [get_ports
scan_en]``. ``signoff run --early`` failed it::

    FAIL  exceptions   2 of 3 items passed, 130 s
            fail paths: 2 of 18 exceptions match no path in any mode: set_max_delay at constraints/konya_ddce_shift.sdc:103, ...

The installed timer returns no path for ``find_timing_paths -from CLOCK
-through X -to CLOCK`` once the timing has been updated, on a two-flop
netlist too, although the exception itself binds. The form with
``-through`` was dropped; the plain bound passes ``--early``.

Timed so, the flow's tree misses by far. ``make scan-enable`` with the
new constraints on the same database::

    shift setup slow  11835 of 11835 SE pins timed, worst slack  -2411.6 ps at u_path_search/u_power.square_carry[15]$_DFF_P_/SE
    shift setup fast  11835 of 11835 SE pins timed, worst slack   -530.6 ps at u_path_search/u_power.square_carry[15]$_DFF_P_/SE
    shift hold  slow  11650 of 11835 SE pins timed, worst slack     50.3 ps at u_fft/u_twiddle1.cosine_two_q[6]$_SDFF_PP0_/SE
    shift hold  fast  11650 of 11835 SE pins timed, worst slack     32.9 ps at u_fft/u_twiddle1.cosine_two_q[6]$_SDFF_PP0_/SE

The 185 SE pins without a hold check are those of the ``ring_clk``
flops. The bound to them missed by 1,875.7 ps at the slow corner.

Cause
-----

The flow's placement repair buffered the pin's 11,835 loads along one
path across the die: a hold buffer at the pin (``hold7228``), then 258
buffers in 35 levels, each driving a group of about 45 SE pins near it
and the next buffer. The flow's constraints drop the setup of
``scan_en`` ("the shift mode times it at 4 ns", which it did not), so no
stage ever sized that path against a required time. The only earlier
figure, about 0.55 ns in R02, was taken before the repair built it.

The ECO
-------

``eco/scan_enable_tree.tcl`` reads a final database, walks the tree from
the pin and writes a change file for ``eco/eco_apply.tcl``. The
buffers at every sixth level of the path take their input from a new
tree, and each keeps up to five levels of the path behind it. The groups
of SE pins stay where they are. On both layouts::

    Present tree: 258 buffers in 35 levels after hold7228, 11835 SE pins
    45 of the 258 buffers, one level in 6, take their input from the new tree
    Level 1: 8 new buffers, each driving 5 to 6
    Level 2: 1 new buffers, each driving 8 to 8
    Top buffer se_tree_2_0 on net net7227

Two versions failed before this one:

- All 258 buffers fed from a tree of 41 buffers, with the top level on
  the hold buffer's output: the ``BUFx2`` hold buffer reached a 308-ps
  slew, the ECO's repair added two buffers, and the second legalization
  stopped on a held filler (``ODB-0362``), the fault listed in the
  Release Notes, section 4. A top buffer behind the hold buffer mended it.
- With that, the change took the wires off 215 nets, every SE net of the
  path, and the router stopped in its third iteration on a scan flop's
  SI pin beside a rerouted SE pin::

      [ERROR DRT-1231] Pin u_fft/u_pair2_bf2ii.out_im\[1\]$_DFF_P_/SI does not have access point

  It stopped the same way with every filler taken out for the routing,
  so the fillers were not the cause. Feeding one level in six reroutes
  38 nets, and the router ended with no violation on both layouts.

A trial run of the routing beside the functional ECO's was stopped, since
two routers need about 57 GB.

=====================================  ==================  ==================
Figure                                 Release 1.1 + tree  Release 1.2 + tree
=====================================  ==================  ==================
Cells added / removed / resized        9 / 0 / 0           9 / 0 / 0
Start cells moved                      0                   0
Wires taken off nets                   38                  38
Fillers taken out / placed             14 / 11             14 / 11
Router violations after the ECO        0                   0
=====================================  ==================  ==================

After
-----

``make scan-enable`` on the sign-off layout and extraction of each
configuration (``SIGNOFF_DIR=build/signoff_views``, and
``build/eco/signoff_views`` for release 1.2)::

    shift setup slow  11835 of 11835 SE pins timed, worst slack    854.8 ps at u_const_cdc/committed_set[5]$_SDFFCE_PP0P_/SE
    shift setup fast  11835 of 11835 SE pins timed, worst slack   1411.0 ps at u_const_cdc/committed_set[5]$_SDFFCE_PP0P_/SE
    shift hold  slow  11650 of 11835 SE pins timed, worst slack    220.9 ps at u_window_buffer/ref_rsp_data[14]$_SDFF_PN0_/SE
    shift hold  fast  11650 of 11835 SE pins timed, worst slack    126.0 ps at u_window_buffer/ref_rsp_data[14]$_SDFF_PN0_/SE

The ``func`` lines still read "no path from scan_en", since that mode
holds the pin at 0. The worst path to a ``core_clk`` pin at the slow
corner, ``report_checks -from [get_ports scan_en]``, now passes nine
buffers::

    1600.00 2029.43 ^ input external delay
      61.18 2120.57 ^ hold7228/Y (BUFx2_ASAP7_75t_L)
     111.11 2231.68 ^ se_tree_2_0/Y (BUFx8_ASAP7_75t_L)
      74.05 2305.73 ^ se_tree_1_4/Y (BUFx8_ASAP7_75t_L)
     106.76 2412.49 ^ place6495/Y (BUFx5_ASAP7_75t_L)
     ...
     162.67 3083.36 ^ place6454/Y (BUFx3_ASAP7_75t_L)
      35.38 3118.74 ^ u_path_search/u_reorder.u_clock_gate.u_icg/SE (ICGx1_ASAP7_75t_SL)
    ...
            1096.37   slack (MET)

==================================  ==============  ==============  ==============
Figure, shift mode                  Before (flow)   1.1 + tree      1.2 + tree
==================================  ==============  ==============  ==============
Setup to ``core_clk`` pins, SS      -2,411.6 ps     +1,096.4 ps     +1,096.4 ps
Bound to ``ring_clk`` pins, SS      -1,875.7 ps     +854.8 ps       +854.0 ps
Setup, FF                           -530.6 ps       +1,411.0 ps     +1,410.6 ps
Hold, FF                            +32.9 ps        +126.0 ps       +126.2 ps
Buffers on the longest path         36              9               9
==================================  ==============  ==============  ==============

The "before" column rests on the flow's own extraction of release 1.1's
final database, the others on the sign-off command's.

The timing models of both layouts now hold ``scan_en``'s setup and hold
arcs against both clocks (slow corner: setup 784.7 ps to ``core_clk``,
920.0 ps to ``ring_clk``), and ``make views`` found 174 pins with a
timing arc in each. ``make soc-timing`` on release 1.1's new models gives
every figure of the Integration Notes' table within 0.2 ps of R22's.

Sign-off
--------

The views of each configuration were built from the extraction of a
``--only parasitics`` run and committed, and then each configuration ran
whole with ``--record`` (``signoff run signoff/konya_ddce.toml -j 7
--record``, and the same for ``signoff/konya_ddce_eco.toml``)::

    PASS  frozen       6 of 6 items passed, 193 s
    PASS  slack        36 of 36 items passed, 171 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS konya_ddce: 30 passed; not applicable: antenna, levels, faults, record

    SIGNOFF PASS konya_ddce_eco: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` found no change of ports, pins, pin order, outline, clock tree
or placement against the flow's final database, counted 9 cells added and
71 nets rerouted on release 1.1's layout, and 20 added, 4 removed (the
functional ECO's ``except`` list) and 100 rerouted on release 1.2's. The
``shift`` mode's slack rose to +624.3 ps of setup (SS) and stayed at
+8.0 ps of hold (FF), and the sign-off now times 61,073 endpoints, against
49,238 in R22, since ``shift`` times both inputs of every scan flop.

==========================================  =================  =================
Figure                                      1.1 + tree         1.2 + tree
==========================================  =================  =================
Setup slack, ``func``, SS                   +16.6 ps           +3.9 ps
Setup slack, ``shift``, SS                  +624.3 ps          +624.3 ps
Hold slack, FF / SS / TT                    +8.0/+33.7/+17.5   +8.0/+33.7/+17.5
Standard-cell area                          10,199.0 um²       10,199.6 um²
Placed cells                                66,541             66,548
Power at the workload, TT (estimate)        76.05 mW           76.05 mW
Static IR drop, VDD (estimate)              1.06%              1.06%
Clock slew, TT                              57.1 ps            57.1 ps
Port skew, ``core_clk``, SS                 42.8 ps            42.8 ps
==========================================  =================  =================

The project's scripts on both layouts, with the commands of ``make
signoff`` and ``make eco-signoff``::

    PASS scan_shift: 8 chains, 6520 cycles, 11594 scan flops, 2 runs, 107 s
    PASS scan_broken_link: both broken netlists rejected
    PASS four-state: 1023 core and 91 ring cycles checked, no unknown output
    FLOORPLAN CHECK PASSED
    SLVT share 8.01%, limit 35%
    Clock slow: register mean 402.5 ps, SRAM clocks early by 119.2 to 135.1 ps
    Clock fast: register mean 258.4 ps, SRAM clocks early by 84.1 to 97.0 ps
    SRAM paths into    worst setup    30.4 ps (slow)  worst hold    37.2 ps (fast)  estimate
    2435 hold buffers lie on the worst hold paths of 15001 endpoints.
    All                               198807   stock 195591, not stock 0, SRAM pins 3216
    DRC WHOLE-DIE PASSED

These are release 1.1's layout's lines; release 1.2's gave the same
verdicts, with an SLVT share of 8.02%, a register mean of 402.6 and
258.5 ps and 198,817 whole-die markers, none outside the SRAM pins in a
rule that is not stock. The hold buffers now lie on the worst paths of
15,001 endpoints, against 3,351 in R24, for the same reason.

Release bars
------------

With the figures and views committed (76f1af8), both configurations ran
again on the same layouts with ``--release`` and their own folders
(``--out build/release/...``)::

    SIGNOFF PASS konya_ddce: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS konya_ddce_eco: 31 passed; not applicable: antenna, levels, faults

``record`` found every figure equal to ``runs/signoff.csv`` and
``rebuilt`` the committed views equal to the ones just built.

Not run in R25
--------------

No test patterns were generated and the scan shift simulation is still
two-state and zero-delay, so the ``scan_en`` timing rests on static
timing alone. The ``ring_clk`` SE pins have no hold check (the crossing
scheme), and their setup is held to one shift period from the
``core_clk`` edge, not to the ``ring_clk`` edge. Releases 1.0 and 1.1 as
released (commits 180c17f and 493ed20) keep the untimed pin and the
36-buffer path. The ``--release`` runs below used R25's build, which was
made from the committed files in an emptied folder, not from a clean
checkout.
