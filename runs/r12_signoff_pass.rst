.. ----------------------------------------------------------------------
.. r12_signoff_pass.rst: clean-checkout run to SIGNOFF PASS
.. ----------------------------------------------------------------------

R12 Clean-checkout run to SIGNOFF PASS
======================================

Run
---

``make signoff SKIP_REPORT_METRICS=1 SIGNOFF_ARGS=--record`` in a clean
clone of commit ff12ba5 (frozen RTL of 60776f4), with an empty
environment, started at 15:19 and ended at 16:55 with make's exit status
0: the sign-off command and every project script passed. It carries the
three fixes that R11's misses called for (runs/r11_first_whole_signoff.rst):
M7 straps in the power grid, long clock leaves split by location, and a
15-ps hold margin at global route.

Stage times: synthesis to placement 8 minutes, clock tree 6, global
route 26 (of which 19 in hold repair), detailed routing 25 on 12
threads, route ECO 1, fill, final report and GDS 4, sign-off command 16,
project scripts 9.

Clock tree
----------

::

    Clock: reorder words span 222.9-255.4 x 65.6-97.7 um (middle 70%)
    Clock: 128 reorder word gates and root buffers spread over the array
    Clock: non-default rule taken off 482 nets below clock gates
    Clock: leaf clknet_4_7_0_ring_clk (9 loads over 96.1 um) split 1 + 8
    Clock: 16 long leaf nets split
    [INFO RSZ-0032] Inserted 9027 hold buffers.
    worst slack max -0.24
    worst slack min 5.25

Eight of the 16 split leaves are ring_clk leaves. The register mean at
the slow corner after the tree's step was 533 ps with placement
parasitics, against 464 ps in R11; the SRAM pair buffers took four rounds
to lead the registers by 65 ps at the fast corner. The cause of the
higher estimate was not looked into; on the routed design the clock
report below gives 459 ps, as R11's gave 421.

Global and detailed route
-------------------------

Global route: no overflow, 14.27% of the resources, 500,814 um. The
repair with the 15-ps hold margin added 3,790 hold buffers (391 in R11 at
10 ps) and ended at +0.069 ps of setup and +15.0 ps of hold on estimated
parasitics.

=========  ==========  ===========  ==========
Iteration  Violations  Elapsed      CPU
=========  ==========  ===========  ==========
0          17,165      7.5 min      81.4 min
1          1,716       8.8 min      94.6 min
2          1,023       3.9 min      41.1 min
3          31          1.5 min      14.9 min
4          1           0.1 min      0.4 min
5          1           0.0 min      0.1 min
end        0           0.3 min      2.6 min
=========  ==========  ===========  ==========

::

    Route ECO: 0 violations after the main iterations
    Route ECO: worst hold 3.43 ps on the extracted main routing
    Route ECO: nothing to do

Sign-off
--------

::

    PASS  lock, placement, size, structure, grid, design, equiv, parasitics,
          electrical, slack, corners, macros, crossings, lvs, constrained,
          clocks, exceptions, sdc, bench, coverage, power, rtl, routing,
          ir, gatesim, drc, mutants, goals
    PASS  drc          3 of 3 items passed, 923 s
            note: the deck ran on 92 of the die's 459 windows; --seed draws others
            note: 52646 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  clocks       16 of 16 items passed
            slew/func/TT: 47.044 ps (at most 60), u_path_search/u_reorder.buffer[929]$_DFF_P_/CLK; 0 of 11602 pins over
    PASS  ir           drop/VDD 1.2851 % (at most 3), drop/VSS 1.0229 %
    PASS  lvs          0 shorts, 0 of 77137 nets open
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    figures: setup_slack_ns=0.008495 hold_slack_ns=0.003427 power_mw=78.43 cell_area_um2=11064
             wire_length_um=3.8473e+05 clock_latency_ns=0.4589 clock_skew_ns=0.0937 port_skew_ns=0.0362
             ir_drop_pct=1.285 logic_cells=59288
    SIGNOFF PASS konya_ddce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command's DRC deck ran on 92 of the die's 459 windows, drawn
by its default seed; the other 367 windows were not run.

Project scripts
---------------

::

    PASS scan_trace: 8 chains, 11594 scan flops
    PASS scan_shift: 8 chains, 6520 cycles, 11594 scan flops, 2 runs, 91 s
    PASS scan_broken_link: both broken netlists rejected
    PASS four-state: 1023 core and 91 ring cycles checked, no unknown output
    FLOORPLAN CHECK PASSED        (final database; routed signal nets 77134, 1233333 wire shapes read)
    SLVT share 6.36%, limit 35%
    Clock slow: register mean 458.9 ps, SRAM clocks early by 136.1 to 191.0 ps
    Clock fast: register mean 287.1 ps, SRAM clocks early by 81.0 to 118.4 ps

The keep-out wire case (an M3 wire drawn across the keep-out) made the
floorplan check fail on the final database, as it must.
