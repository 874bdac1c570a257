.. ----------------------------------------------------------------------
.. r24_eco_1_2.rst: first whole run of the release 1.2 ECO
.. ----------------------------------------------------------------------

R24 First whole run of the release 1.2 ECO
==========================================

Run
---

Release 1.1 built again from the frozen flow (``make gds``, empty
environment, the Makefile's pinned threads), then the ECO of commits
24d975b to 00853db: ``make eco-change``, ``make eco-gds`` and ``make
eco-signoff``, sign-off command 1.6d. The build folder was empty at the
start.

Detailed routing of release 1.1 was killed by the kernel's out-of-memory
handler 31 minutes in (``Command terminated by signal 9``, peak 27.8 GB),
when a first version of ``eco/eco_diff.py`` took 23 GB beside it. That
version tried a cheapest-first order of substitutions, which did not
converge; the order was dropped and the script now caps its own address
space at 6 GB. Routing was started again from the global-route database
and ended as in R22::

    Route ECO: 0 violations and 2.52 ps of hold before, 0 after; written to 5_2_route.odb
    Route ECO: worst hold 7.99 ps on the extracted ECO routing, written to 5_2_route.odb

The final database equals R22's (``sha1sum`` 071df569c6995292, as in the
R23 record), so the ECO starts from release 1.1 itself.

Function
--------

The bench on the patched sources (``signoff run signoff/konya_ddce_eco.toml
--only lock,design,bench``) passed its 16 items, the ``overrun`` run with
both episodes of the directed case in 1.61 s. The same patched bench on
release 1.1's RTL, through a configuration whose design file names
``rtl/``, failed the ``overrun`` run alone::

    ERROR cycle 56035: OVERRUN_COUNT reads 02, expected 01
    ERROR cycle 74933: FRAME_COUNT reads 05, expected 06
    ERROR cycle 75011: OVERRUN_COUNT reads 03, expected 01
    ERROR cycle 76828: frame 6 record 0 is 205459731bcd66f8, expected 189419331fcc6537
    ...
    ERROR cycle 92845: 2 frames still expected, the next is frame 0 at record 0
    BENCH FAIL 13 errors

In the first episode release 1.1 drops the pair that the closing restart
opens (``OVERRUN_COUNT`` 2), in the second the pair after the incomplete
frame (``FRAME_COUNT`` 5, ``OVERRUN_COUNT`` 3), and the records of frames 6
and 1 never come. Besides the directed case, the bench patch changes the
watchdog (the ``overrun`` run now ends near cycle 91,200) and two lines of
the ``skew`` run, which now opens frame 2 while antenna 0 still writes
frame 4's window; no expectation of another run rests on release 1.1's
rule. ``make eco-model`` (49 tests) and ``make eco-unit`` passed; the
patched unit test fails on release 1.1's RTL (``restart in window: 1
antenna openings, expected 3``).

The gate change
---------------

``make eco-change`` compared 174 points of the sequencer (its register
inputs, its clock gate's enables and its outputs) on 16,384 patterns;
67 differ. The change's signals were built on nets of release 1.1 found
by function (``~next_parity`` on ``u_sequencer/_0000_``, ``opening`` on
``_0308_``, ``dropping[0]`` and ``[1]`` on ``_0455_`` and ``_0488_``,
``~incomplete_drop`` on ``_0426_`` and the others in
``build/eco/change_report.txt``), and six substitutions made every point
equal::

    step 1: u_sequencer/_0445_ accept_p1_n
    step 2: u_sequencer/_0438_ accept_p0_n
    step 3: u_sequencer/_0252_ accept
    step 4: u_sequencer/_0872_ A take_n
    step 5: u_sequencer/_0998_ A take_n
    step 6: u_sequencer/_0895_ A accept_p1_n

The change adds 11 cells and removes 4 (``_0596_``, ``_0873_``, ``_0884_``,
whose outputs nothing reads any more, and ``_0597_``, the AOI21 that
became an AOI22). The ECO's ``equiv`` and ``rtl`` checks passed on the
netlist with the change and without placement (30 s and 11 minutes) before
any layout work, and again on the routed database.

Timing of the change
--------------------

The first routed ECO added 8 cells and removed 3. It routed with no
violation, but the sign-off timing missed setup at the slow corner::

    fail setup/func/SS: -0.11894 ns (at least 0), u_capture_1/stage_user$_SDFF_PP0_/QN to
      u_capture_1/stage[0][5]$_DFFE_PP_/D; 471 of 24536 endpoints miss, by 34.04 ns in all

The path ran from a capture's ``tuser`` stage through the pairing
window's counter compare (``_0760_``, ``_0762_``, ``_0778_``, ``_0958_``,
the frees of ``dropping``) into the new held bank sets and accept term
(two gates), and on through the old accept cone (``_0597_``, ``_0603_``,
``_0607_``, ``_0608_``) to the captures' enables. Release 1.1's worst path
(+16.9 ps) enters the same cone at ``_0603_``, and its ``_0597_`` input came
from ``_0596_`` at 645 ps; the new term came 141 ps later. A timeout never
meets an opening (it needs a pending pair and no restart, an opening
needs no pending pair or a restart), so the accept term was rebuilt from
the frees that can: ``busy_both = ~busy0 NOR ~busy1``, ``restart_n =
NAND3(pair_pending, tuser of the opening antenna, ~pair_drop)``,
``blocked_n = NAND3(busy_both, ~incomplete_drop, restart_n)`` and
``accept = opening AND blocked_n``, in SLVT, with the AND merged into the
AOI21 that it fed. The eco script's own timing on estimated parasitics
had given +36 ps for the first version, which the extraction did not
bear out, so the change was judged on the sign-off extraction alone.

==================================  ==============  ==============
Figure                              First ECO       R24 ECO
==================================  ==============  ==============
Cells added / removed               8 / 3           11 / 4
Wires taken off nets                22              31
Router violations after the ECO     0               0
Setup slack, func, SS               -118.9 ps       +3.9 ps
Hold slack, func, FF                +8.0 ps         +8.0 ps
==================================  ==============  ==============

Sign-off
--------

``make eco-signoff``::

    PASS  frozen       7 of 7 items passed, 133 s
            note: placement: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  rtl          7 of 7 items passed, 707 s
    PASS  gatesim      24 of 24 items passed, 657 s
    PASS  slack        36 of 36 items passed, 116 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for konya_ddce_eco: run once with --record, and commit it
    SIGNOFF FAIL konya_ddce_eco (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults

``rebuilt`` failed because ``views/eco`` did not exist yet; the views of
this run were then committed (``make eco-views-commit``, commit 00853db).
``frozen`` counts 64 nets rerouted, of which the script took the wires off
31 (the nets of the change and of the cells that moved aside for the new
ones); the other 33 were rerouted by the router around them. The 11 new
cells took the places of 15 fillers, and 30 fillers were placed again.
Fillers are not counted by ``frozen``'s placement keep. Coverage was
98.7% of lines and 97.4% of branches, mutants 28 of 30 (survivors 12 and
20, as in releases 1.0 and 1.1) and 19 of 20 in control (survivor 101,
the timeout's give-back of the next parity; see the Release Notes,
section 4). No mutant of the control draw lies on a line that the patch
changed: 92, which inverts ``pair_release`` in ``dropping``, which the new
held bank sets read, is caught by the ``full_scale`` run, and of the
default draw 28, on the write of ``set_pilot_scale`` under the parity taken,
is caught.

The project's scripts on the ECO's layout::

    PASS scan_shift: 8 chains, 6520 cycles, 11594 scan flops, 2 runs, 78 s
    PASS four-state: 1023 core and 91 ring cycles checked, no unknown output
    FLOORPLAN CHECK PASSED
    SLVT share 8.02%, limit 35%
    Clock slow: register mean 402.2 ps, SRAM clocks early by 119.1 to 134.8 ps
    Clock fast: register mean 258.3 ps, SRAM clocks early by 84.0 to 96.9 ps
    SRAM paths into    worst setup    30.1 ps (slow)  worst hold    37.3 ps (fast)  estimate
    2435 hold buffers lie on the worst hold paths of 3351 endpoints.
    All                               198804   stock 195588, not stock 0, SRAM pins 3216
    DRC WHOLE-DIE PASSED

The whole-die stand-in (``make drc-whole`` on the ECO's GDS, 1,157 s on
8 threads) found, as on release 1.1, no marker outside the SRAM pins in a
rule that is not stock, and the 3,216 M4.S.2 and M4.S.3 markers at the
SRAM abstracts' pin edges. The sign-off command's own deck judged the
same draw of 92 of the 459 windows.

Recording sign-off
------------------

With R24's views committed (00853db), the sign-off command ran once more
on the same layout with ``--record`` and its own folder
(``signoff run signoff/konya_ddce_eco.toml -j 6 --record --out
build/eco/signoff_record``)::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS konya_ddce_eco: 30 passed; not applicable: antenna, levels, faults, record

``rebuilt`` found the committed views equal to the ones just built.
Commit 92d5932 adds the 15 figures to ``runs/signoff.csv``.

Not run in R24
--------------

The clean release run of 92d5932 is still to come. ``make signoff`` on
release 1.1 was not run again in R24: its final database is R22's, whose
record stands. The project's scripts ran on the ECO's layout through
``make eco-signoff``, not through a whole ``make signoff``.
