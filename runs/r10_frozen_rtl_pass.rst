.. ----------------------------------------------------------------------
.. r10_frozen_rtl_pass.rst: clean-checkout pass of the frozen RTL
.. ----------------------------------------------------------------------

R10 Clean-checkout pass of the frozen RTL
=========================================

Run
---

``make signoff SKIP_REPORT_METRICS=1 SIGNOFF_ARGS=--record`` at 8
threads in a clean clone of commit 5f5977c (RTL of d07b1ec, the frozen
RTL), started at 05:24. The clone was moved to commit 5a73104 during
detailed routing; that commit changes only the pending list and the run
records, which no flow stage reads. Synthesis to global route took 28
minutes. Detailed routing reached the Makefile's 300-minute limit
during its tenth iteration, with 12 violations left, and the run stopped
there (make's exit status 124), so it has no sign-off verdict.

Floorplan, scan and clock tree
------------------------------

::

    Scan: 11594 flops swapped for SDFH, 8 synchronizer first stages kept
    SRAM wall at x = 32.886 um, 1.762 um from the centre, pin edges 0.374 um clear of the M5 straps
    Scan chain 0: 1629 flops   ...   Scan chain 6: 1630 flops
    Scan chain 7: 185 flops
    Clock slow: register mean 463.2 ps, SRAM clocks early by 114.8 to 154.3 ps
    Clock slow: 10331 gated registers, arrival 424.2 to 503.4 ps, mean 464.3 ps
    Clock slow: 1081 free registers, arrival 426.1 to 472.0 ps, mean 452.9 ps
    Clock fast: register mean 280.3 ps, SRAM clocks early by 66.0 to 90.4 ps
    Clock fast: 10331 gated registers, arrival 257.2 to 307.5 ps, mean 280.4 ps
    Clock fast: 1081 free registers, arrival 261.9 to 303.9 ps, mean 278.8 ps

The SRAM clock lead at the fast corner is 66.0 to 90.4 ps, against 68.8
to 124.3 ps in R08, and at the slow corner at most 154.3 ps, against
198.2 ps, so less of the SRAM input setup is spent on it. Repair after
the tree took setup from -78.8 to +2.05 ps and hold from -51.8 to
+5.57 ps at the flow's estimate, with 8,778 hold buffers (9,349 in R08).

Global route
------------

No overflow, 14.48% of the resources, 505,831 um of wire, with the
capacity by layer of ``flow/route_layers.tcl``::

    M2   480282  172153  35.84%  0 / 0 / 0
    M3   824704  211715  25.67%  0 / 0 / 0
    M4   846036  159403  18.84%  0 / 0 / 0

Repair after global route ended at +0.032 ps of setup and +10.003 ps of
hold (the flow's 10-ps margin included) with 540 hold buffers.

Logic checks after global route
-------------------------------

A scratch configuration that differs from ``signoff/konya_ddce.toml``
only in naming ``5_1_grt.odb`` ran the checks that need no routing
(``signoff run --only size,equiv,rtl,structure,crossings,gatesim,placement,macros``)::

    PASS  placement    4 of 4 items passed, 17 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    6 of 6 items passed, 30 s
    PASS  crossings    7 of 7 items passed, 70 s
    PASS  macros       7 of 7 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 77 s
    FAIL  rtl          7 of 8 items passed, 404 s
            fail pending/*: nothing fails under the pending row konya_ddce:rtl: remove the row
            note: not a full proof: 1 of 36391 compare points rest on 20000 random cycles (u_refine_bank.u_power.rows[300])
    PASS  gatesim      24 of 24 items passed, 419 s
    figures: synth_cells=62913 die_area_um2=42898 core_area_um2=42411 cell_area_um2=10805

The ``rtl`` check now passes on the frozen RTL: its only failing item was
the pending row kept for the 57 unproved registers of R08, which commit
5a73104 removes. One compare point, ``rows[300]`` of the refinement power
stage, rests on random cycles: it is constant 0, the sum of two
partial-product terms that never hold together.

Detailed routing
----------------

=========  ==========  ===========  ==========
Iteration  Violations  Elapsed      CPU
=========  ==========  ===========  ==========
0          19,838      26.9 min     193.6 min
1          2,838       40.0 min     260.5 min
2          1,866       30.6 min     180.0 min
3          374         26.2 min     110.5 min
4          155         17.6 min     48.2 min
5          81          15.1 min     23.7 min
6          63          28.9 min     28.3 min
7          62          23.9 min     23.9 min
8          62          24.7 min     24.7 min
9          19          57.2 min     399.3 min
10         12 at 50%   stopped
=========  ==========  ===========  ==========

The first iterations end at R08's figures (19,838 against 21,743 after
iteration 0), so the capacity reserve on M2 and M3 did not shorten the
start as R09's partial figure suggested. The last tens of violations are
spread over M2 to M6 (spacing, end of line, a few shorts). From
iteration 6 on, the router's guide-tile iterations ran on one thread
(CPU time equal to elapsed time) and took 24 to 29 minutes each for one
or two violations fixed::

    Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      4      0      1      0      1      0
    EOL                  2      0      0      1      0      0      0      0
    Metal Spacing        8     12      0      6      0      1      0      1
    Recheck              9      5      0      0      0      0      0      0
    Short                1      1      0      1      0      0      0      0
    eolKeepOut           6      0      0      3      0      0      0      0

Iteration 9, a stubborn-tiles iteration, went back to 7 threads and took
the count from 62 to 19 in 57 minutes. The Makefile's 300-minute limit
stopped iteration 10 at 10:52 with 12 violations::

    make[1]: *** [Makefile:553: do-5_2_route] Terminated
    make: *** [Makefile:135: build/flow/results/asap7/konya_ddce/base/5_route.odb] Error 124

Diagnosis and next step: the router spends most of the last two hours on
a few tens of violations, one thread at a time. The next pass ends the
router's iterations once the count stops falling and clears the rest by
a scripted ECO stage on the routed database (the wires of the nets at
each marker destroyed and routed again), so that the run reaches the
sign-off step within the time of a session.

Not checked here
----------------

No routed database, GDS, extracted timing, power, IR drop, DRC or LVS
came from R10.
