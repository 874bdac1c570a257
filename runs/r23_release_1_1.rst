.. ----------------------------------------------------------------------
.. r23_release_1_1.rst: release run of release 1.1
.. ----------------------------------------------------------------------

R23 Release run of release 1.1
==============================

Run
---

``make signoff SKIP_REPORT_METRICS=1 SIGNOFF_ARGS=--release`` in a clean
clone of release commit 493ed20, with an empty build folder, the lock
folder beside the clone, an empty environment (``env -i``, an empty home
folder and a PATH of /usr/local/bin, /usr/bin and /bin) and sign-off
command 1.6d, on the Makefile's pinned threads (8 a stage, 12 for
detailed routing), without ``--record``. Commit 493ed20 is commit
27a68b5, whose recording run is R22, with R22's ``runs/signoff.csv``,
LEF and timing models. The run started at 19:55 and ended at 21:25 (90 minutes, make's exit
status 0). Detailed routing ended its six iterations with no violation,
and the route ECO took fast-corner hold from 2.52 to 7.99 ps, as in R22.

Verdict
-------

::

    SIGNOFF PASS konya_ddce: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` found the committed LEF and both timing models equal to
the ones that the run built, ``record`` found all 17 figures equal to
the committed ``runs/signoff.csv`` (R22's), and ``lock`` found the
locked files equal to the lock. Every project script passed::

    VIEWS CHECK PASSED
    PASS scan_cells: 14 cell pairs, 56000 comparisons
    PASS scan_trace: 8 chains, 11594 scan flops
    PASS scan_shift: 8 chains, 6520 cycles, 11594 scan flops, 2 runs, 70 s
    PASS scan_broken_link: both broken netlists rejected
    PASS four-state: 1023 core and 91 ring cycles checked, no unknown output
    FLOORPLAN CHECK PASSED
    SLVT share 8.01%, limit 35%
    VT CHECK PASSED
    Clock slow: register mean 402.3 ps, SRAM clocks early by 119.2 to 134.9 ps
    SRAM paths into    worst setup    30.1 ps (slow)  worst hold    37.4 ps (fast)  estimate

Every figure of the sign-off report equals R22's, so the figures of
R22's record stand for release 1.1.

Final database
--------------

The databases of R23 and R22 were compared with ``cmp`` and
``sha1sum`` (first 16 digits)::

    3_place.odb    equal  eba0391c0eaaa6f1
    4_cts.odb      equal  f0f11f06deec5d02
    5_1_grt.odb    equal  99b4677b7c0489c6
    5_2_route.odb  equal  5f6c8142382886bc
    6_final.odb    equal  071df569c6995292
    6_final.v      equal  957a07dfdcb41dee
    6_final.gds    differ fb5dad4f37a4bd41 (R22), c59b3b47c1a449f6 (R23)

The GDS files differ in 1,050 bytes, the dates that the stream-out writes
into each structure; KLayout's ``strmcmp`` compared the two layouts and
found them equal (exit status 0). R23 built its placement from an empty
build folder, where R22 took the stages up to placement from a build of
the same inputs (R22 record), so R23 also shows that those stages give
the same placement.

Whole-die DRC
-------------

The sign-off command's deck judged a draw of 92 of the 459 windows in
R22 and in R23, as it did for release 1.0, so the ``tool:`` row
``drc-window-coverage`` was tried again and stays. In its place, after
R22, ``make drc-whole DRC_THREADS=3`` ran the flow's deck on a clip of
each of the 459 windows of R22's GDS, with R22's own draw as the judged
windows (2,853 s, beside R23's first stages)::

    Class                       Windows    Run    Stock  Not stock  SRAM pins
    judged                           92     92    52782          0        289
    never judged, over SRAMs        129    129    38403          0       2180
    never judged, keep-out           27     27        0          0          0
    never judged, elsewhere         211    211   104385          0        747
    DRC WHOLE-DIE PASSED

The 3,216 markers inside the SRAM pins are 1,072 M4.S.2 and 2,144
M4.S.3, where the SRAM abstract's own M4 pins end short of its supply
stripes, as in release 1.0 (R18). The two M4.S.4 markers that R20 had
on one pin edge are not there. 995 markers lie only in a clip's margin,
outside the clip of their own window, and are not judged there.
