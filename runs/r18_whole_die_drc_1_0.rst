.. ----------------------------------------------------------------------
.. r18_whole_die_drc_1_0.rst: whole-die DRC of release 1.0
.. ----------------------------------------------------------------------

R18 Whole-die DRC of release 1.0
================================

1. Run
------

The sign-off command judges DRC on a draw of 92 of the die's 459
windows, and nine draws on the release layout left 213 windows never
judged (R16). ``make drc-whole`` runs the flow's own KLayout deck
(``platforms/asap7/drc/asap7.lydrc``) on a clip of every one of the 459
windows instead. The clips are cut from a copy of the GDS in which the
pin shapes are merged into the drawn layers and each of the eight SRAMs,
an empty cell in the flow's GDS, is drawn as the 486 shapes of its 269
LEF pins, supplies included, as the sign-off command draws it.

Each clip is cut as the sign-off command cuts its own. It holds every
drawn shape that touches the 10-um window widened by 0.6 um, whole, and
the shapes of the tap cell placed nearest the clip's centre, so that the
latch-up rule finds a tap. The deck runs flat on one thread, with its
mode, tiling, thread and verbosity lines dropped, on four clips at a
time. A marker counts for a clip when it touches the clip's window, as
the command counts it. It is then placed in the window that holds its
centre, and a marker found by two clips is counted once. The stock
rules, the window and the margin are read from the sign-off command at
run time.

The run was made on the release 1.0 GDS of R16, with R16's own draw and
the draws ``--seed 1`` to ``8`` on R15's GDS, whose shapes equal R16's:

::

    make drc-whole \
      DRC_GDS=<R16 build>/flow/results/asap7/konya_ddce/base/6_final.gds \
      DRC_RUNS="<R16 build>/signoff/konya_ddce <R15 build>/drc_seed1 ... drc_seed8"

It ran from 15:22 to 16:11 on four threads. The lines of its report
are:

::

    Clips        459 of 27 x 17 windows, 0.6 um margin, nearest TAPCELL*, 4 at a time, 20 min each
    Stock rules  48, STOCK of /opt/signoff/signoff/asap7.py
    Run time     2927 s in all, 11464 s of deck runs, slowest clip 64 s (window 24, 7)
    Rules        258 in the reports, 197874 markers after merging the clips
    DRC WHOLE-DIE PASSED

The largest process held 0.5 GB resident.

2. Result
---------

No marker lies outside the SRAM pins in a rule that is not stock, in any
of the 459 windows. The table below gives the markers by window class.

============================  ========  ========  ==========  ==========
Window class                  Windows   Stock     Not stock   SRAM pins
============================  ========  ========  ==========  ==========
Judged by the draws           246       130,677   0           1,416
Never judged, over SRAMs      108       31,126    0           1,480
Never judged, keep-out        27        0         0           0
Never judged, elsewhere       78        32,855    0           320
All                           459       194,658   0           3,216
============================  ========  ========  ==========  ==========

The markers fall in the rules below. Every rule in the stock class is
one that the sign-off command counts as stock.

===============  ==========  ========  ========  ============
Rule             Class       Markers   Judged    Never judged
===============  ==========  ========  ========  ============
M4.S.2           SRAM pins   1,072     474       598
M4.S.3           SRAM pins   2,144     942       1,202
GATE.ACTIVE.S.4  stock       162       162       0
GATE.S.1         stock       33        33        0
LIG.LISD.S.7     stock       20        20        0
LIG.S.4-5        stock       11,602    11,138    464
M1.S.2           stock       12,056    11,595    461
M1.S.4-5         stock       1         1         0
M1.S.6           stock       218       210       8
M4.S.3           stock       59        59        0
M4.S.4           stock       31        31        0
M4.S.5           stock       2,480     2,396     84
M5.S.5           stock       188       164       24
V0.S.1           stock       246       244       2
V1.S.4           stock       2,338     2,259     79
V2.M3.AUX.2      stock       17,768    13,498    4,270
V4.M5.AUX.2      stock       46,302    29,257    17,045
V5.M6.AUX.2      stock       9,524     6,382     3,142
V6.M7.AUX.2      stock       39,004    22,785    16,219
V7.M8.AUX.2      stock       52,626    30,443    22,183
===============  ==========  ========  ========  ============

The 27 windows of the keep-out hold no marker.

3. Markers in the SRAM pins
---------------------------

All 3,216 markers inside SRAM pins are the abstract's own, 402 in each
of the eight SRAMs. Each lies on the pin edge of the macro, 0.024 and
0.048 um in from it, where the M4 signal pins (0 to 0.024 um) end
0.024 um short of the 0.096-um M4 supply stripes (from 0.048 um). The
gap is below the 0.040-um tip spacing of M4. M4.S.2 marks the 67 pins
of each SRAM that face a stripe, and M4.S.3 the pins on the tracks
beside them. No top-level wire is involved. Over the SRAMs, the via
arrays of the power grid give 38,656 markers in V4.M5.AUX.2 to
V7.M8.AUX.2, which are stock rules.

4. Margins and cut edges
------------------------

1,193 markers lie only in the margin of a clip and are not found by the
clip of the window that holds them, so they are listed in
``margin_only.txt`` and not judged. Apart from 109 GATE.S.1 markers,
every one lies within 0.1 um of the clip's outer edge, where a polygon
built from several shapes is cut short. They fall in GATE.S.1 (343),
GCUT.AUX.1 (502), M4.W.5 (124), M4.S.5 (108), M2.A.1 (51),
V1.M2.EN.2 (51), M1.A.1 (6), M2.S.2 (3), M2.S.6 (3), M3.A.1 (1) and
M3.W.1 (1). The sign-off command does not count them either, because
they do not touch the clip's window.

5. Checks of the script
-----------------------

The clips match the sign-off command's. The reports of the 92 clips of
R16's own draw and of this run's clips of the same windows hold the same
items, for all 92. The clip of window (10, 8) also equals R16's on all
28 layers.

The bad-input case, ``make drc-whole-case``, adds two M3 wires 12 nm
apart in the keep-out and two M5 wires 12 nm apart over an SRAM. It runs
only those two windows, and a run on part of the die never passes. It
failed as it must, in 29 s:

::

    FAIL M3.S.1 at (130.046, 14.500) in window (13, 1), never judged, keep-out
    FAIL M5.S.1 at (40.032, 118.500) in window (4, 12), never judged, over SRAMs
    FAIL M5.S.1 at (40.044, 118.500) in window (4, 12), never judged, over SRAMs
    DRC WHOLE-DIE FAILED: 3 markers in 2 rules that are not stock: M3.S.1 M5.S.1

The stops were each run once on window (10, 8), by hand, and each
ended with exit status 2. A time-out of 6 s, a limit of 0.2 GB for one
clip, a limit of 0.3 GB for the whole run and a deck that raises an
error gave:

::

    DRC WHOLE-DIE FAILED: the deck on .../window_10_8.gds ran past 0.1 minutes and was stopped
    DRC WHOLE-DIE FAILED: the deck on .../window_10_8.gds grew to 0.2 GB, past 0.2 GB, and was stopped
    DRC WHOLE-DIE FAILED: the script and its deck runs held 0.5 GB, past 0.3 GB, and were stopped
    DRC WHOLE-DIE FAILED: klayout ended with status 1 on .../window_10_8.gds; see .../window_10_8.log

``make drc-windows`` still gives 246 of 459 windows judged on the nine
draws, and ``make drc-windows-case`` still fails its copied clips.

6. First attempt in deep mode
-----------------------------

The script first ran the deck once on the whole copy, in deep mode as
the flow's ``drc`` target runs it, on two threads, beside the case on
two more. Neither finished. Both stopped in the first of the two
ACTIVE.LUP.1 statements (line 186 of the deck), which grows every gate
area of one implant by 30 um and keeps what reaches no tap:

::

    "not_interacting" in: deck.drc:186
    DRC WHOLE-DIE FAILED: klayout ended with status -9; see build/drc_whole/deck.log

The deck reached that statement after 17 minutes and then ran without a
further line for over an hour. The kernel stopped the case's KLayout at
24.3 GB resident, and the release run was stopped by hand after 84
minutes at 33 GB. On the whole die the 30-um sizing merges the gate
areas of every row into regions that span the logic band. The clips
replace that run because they bound the region that the rule sees, as
in the sign-off command, and so their latch-up verdict is the
command's. A tiled flat run was not chosen, because tile borders shorter
than 30 um would misjudge the latch-up rule.

7. Not checked
--------------

- The stand-in is the flow's deck and not the sign-off command's check.
  It does not judge density or LVS, and it does not hold the GDS to the
  database.
- A rule that reaches further than the 0.6-um margin sees only the
  clip, as in the sign-off command. The latch-up rule sees one tap per
  clip, the nearest, so a clip could fail it where the die would not.
  None did.
- A marker inside the extent of an SRAM's pins on their layer is taken
  as the abstract's, as the sign-off command takes it. The extent of the
  M4 pins covers almost the whole SRAM, so an M4 marker of the top's own
  wiring over an SRAM would be listed apart rather than failed. All
  3,216 such markers were placed on the pin edge of their SRAM
  (section 3), so none of them comes from the top's wiring.
- The case runs two windows, not the whole die.
