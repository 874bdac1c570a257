.. ----------------------------------------------------------------------
.. r13_signoff_repeat_route_eco_probes.rst: repeat of R12, route ECO cause
.. ----------------------------------------------------------------------

R13 Repeat of the sign-off run, and the cause of the route ECO's failure
=========================================================================

Run
---

``make signoff SKIP_REPORT_METRICS=1 SIGNOFF_ARGS=--record`` in a clean
clone of commit d66b118 (the flow of R12, ff12ba5, with documentation
changes only) on a newly installed machine, with an empty environment and
sign-off command 1.6d. It started at 17:53, reached the GDS at 19:16 and
ended with make's exit status 0 at about 19:45.

::

    SIGNOFF PASS konya_ddce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS scan_shift: 8 chains, 6520 cycles, 11594 scan flops, 2 runs, 85 s
    PASS scan_broken_link: both broken netlists rejected
    PASS four-state: 1023 core and 91 ring cycles checked, no unknown output
    FLOORPLAN CHECK PASSED
    SLVT share 6.36%, limit 35%
    Clock fast: register mean 287.1 ps, SRAM clocks early by 81.0 to 118.4 ps

The run repeats R12 exactly: the same hold buffers at the tree (9,027),
the same router iterations (17,165, 1,716, 1,023, 31, 1, 1, 0), and a
``runs/signoff.csv`` equal to R12's, byte for byte (setup +8.5 ps, hold
+3.4 ps, 78.43 mW, 11,064 um²). Detailed routing took 31 minutes, as
another job shared the machine.

DRC on other windows
--------------------

The deck checks 92 of the die's 459 windows of 10 um in each run. It was
run again on R13's GDS with ``signoff run --only drc --seed N`` for
seeds 1 to 8, each drawing 92 windows (15 minutes a draw on two threads,
55 on one). Every draw passed with no marker in a judged rule. The draws overlap, and the union of the windows that
they covered was not counted, so part of the die is still unchecked.

Route ECO probes
----------------

The route ECO's detailed route had twice taken every net up again
(R11's trial). Four probes on copies of R13's routed database, each in
a fresh session, found the cause.

=====  ==============================================  ===================
Probe  Session                                         Router, iteration 0
=====  ==============================================  ===================
E1     ECO of d66b118 with a hold margin of 8 ps:      691,081 violations
       extraction, hold repair (15 endpoints, 55       at 30%, stopped
       cells new or moved, 100 nets), router
E2     database read, router only                      36 at 30%, 69 at
                                                       the end
E3     as E1 up to the router, guides counted          (not routed)
E4     database read, extraction, router               691,755 at 30%,
                                                       stopped
E5     ECO of commit b478aef (extraction in its own    115, then 71, 69
       session), hold margin 8 ps                      and 0
=====  ==============================================  ===================

E3 showed that the incremental global route keeps the guides: 693,784
guides on 77,134 nets before, 693,971 on 77,146 after. The router itself
works on a loaded database (E2). What sets it off is OpenRCX's extraction
in the same session (E4). How the extraction changes what the router
reads was not looked into.

The ECO now extracts the main routing in a session of its own
(``flow/route_eco_extract.tcl``), reads that SPEF for each corner, and
extracts its own result only after writing the database. With the cause
gone, its hold margin is raised from 0 to 8 ps, since R12 and R13 left
only 3.4 ps of hold (15 endpoints under 8 ps).

Probe E5 ran that ECO on 8 threads on a copy of R13's routed database::

    [INFO RSZ-0046] Found 15 endpoints with hold violations.
    Route ECO: hold repair changed or moved the pins of 100 nets (55 cells new or moved)
    Route ECO round 1: 0 violations before, 0 after
    Route ECO: 0 violations and 3.43 ps of hold before, 0 after; written to 5_2_route.odb
    Route ECO: worst hold 5.79 ps on the extracted ECO routing, written to 5_2_route.odb

Its router took 22 minutes: about ten minutes for each of its first two
iterations, which work over the whole die, and under two for the rest.
The hold repair aims at 8 ps on the parasitics that it estimates for the
new nets, and the extracted result is 5.79 ps. The ECO's time limit is
raised from 30 minutes to an hour. Run R14 is the first whole run with
the ECO at work.
