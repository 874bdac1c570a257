.. ----------------------------------------------------------------------
.. release_notes.rst: Konya-DDCE release notes
.. ----------------------------------------------------------------------

==============================
Konya-DDCE Release Notes
==============================

Konya-DDCE is released as one flat ASAP7 hard macro, ``konya_ddce``, with
the views listed in the Konya-DDCE Integration Notes, section 7, the
Konya-DDCE Specification, the Konya-DDCE Interface and the Python
reference model.


1. Release 1.0
==============

1.1 Contents
------------

Release 1.0 is commit 180c17f of this repository. It holds:

- the RTL of ``konya_ddce``, frozen at commit 60776f4, with its unit
  testbenches, the top-level testbench and the Python reference model;
- the constraints of the ``func`` and ``shift`` modes, the floorplan and
  the flow from the RTL to the GDS (``make gds``);
- the sign-off configuration with the locked limits, the project's own
  checks and ``make signoff``, which builds every result from the
  committed files;
- the hand-off views built by ``make views`` (Konya-DDCE Integration
  Notes, section 7), of which the abstract LEF and the slow and fast
  timing models are committed in ``views/``; the GDS, netlists, SPEF and
  plain SDC are built, not committed;
- the Konya-DDCE Specification, Interface, Integration Notes and Design
  Review, and the run records in ``runs/``.

Against the views of earlier commits, the timing models give the supply
pins VDD and VSS as ``pg_pin`` groups (primary power and primary ground)
with a voltage map at each model's nominal voltage, in place of plain
input pins, and ``make views`` links each model with the abstract LEF in
a top that holds one instance of the macro.

The commit after 180c17f adds the record of the release run, the count
of the DRC windows that the draws judged (``make drc-windows``) and the
documents' release figures. It changes no RTL, constraint, flow setting
or committed view.


1.2 Release run
---------------

Run R16 is the release run of commit 180c17f: a clean checkout with an
empty environment, ``make signoff SKIP_REPORT_METRICS=1
SIGNOFF_ARGS=--release`` with the thread counts that the Makefile pins
(8 a stage, 12 for detailed routing), from 04:05 to 06:20, make's exit
status 0 (run record of R16). Without ``--record``, the ``record`` check
compared the run with the committed ``runs/signoff.csv`` and passed;
``make views`` and its check passed inside ``make signoff``, and the
``rebuilt`` check found the committed LEF and timing models equal to
the ones just built. Its verdict line:

::

    SIGNOFF PASS konya_ddce: 30 passed; not applicable: frozen, antenna, levels, faults

Every project script passed: scan shift through the eight chains of the
final netlist (11,594 flops) and its broken-link case, the four-state
reset run, the floorplan, keep-out and chain check, the SLVT share
(6.36%) and the clock report. R16 built the final database of R15 byte
for byte, and every figure of the sign-off report equals R15's.

1.3 Figures
-----------

=========================================  =====================================
Figure                                     Release 1.0 (R16)
=========================================  =====================================
Clock                                      889 ps (1.125 GHz) on ``core_clk``,
                                           10 ns on ``ring_clk``
Setup slack, slow corner, both modes       +8.3 ps
Hold slack, fast, slow, typical corner     +6.0, +9.4, +9.0 ps
Frame period, latency                      9,375 and 6,377 cycles
Outline                                    262.008 x 163.728 um (42,898.05 um²)
Standard-cell area                         11,064.7 um², 76,935 placed cells
Power at the workload (estimate)           78.43 mW, 45.28 mW of it SRAMs
Static IR drop (estimate)                  1.29% (VDD), 1.02% (VSS)
Clock slew, port skew                      47.0 ps, 35.9 ps
RTL coverage, mutants                      98.7% lines, 97.4% branches;
                                           28 of 30, 20 of 20
=========================================  =====================================

1.4 Open at release
-------------------

Release 1.0 is not signed off in one respect: DRC on the whole die. The
sign-off command's deck judges a draw of 92 of the die's 459 windows in
each run, ``--release`` too. Nine draws on the release layout (R16's
own and ``--seed`` 1 to 8 on R15's GDS, whose shapes equal R16's) passed and together
judged 246 windows; the other 213, 108 of them mostly over SRAMs, the 27
of the keep-out and 78 elsewhere, were never drawn and have not been
checked (row ``drc-window-coverage`` in ``signoff/pending``, counted by
``make drc-windows``, R16 record).

After the release, the flow's own KLayout deck was run on a clip of each
of the 459 windows of the release GDS, cut as the sign-off command cuts
its own, with the SRAMs drawn as their LEF pins (``make drc-whole``,
R18). It found no marker outside the SRAM pins in a rule that the
command does not count as stock. The 3,216 markers inside the SRAM pins
(M4.S.2 and M4.S.3) lie where the abstract's own M4 signal pins end
24 nm short of its supply stripes. This stand-in is the flow's deck and
not the sign-off command's check, and it judges neither density nor LVS,
so the row stays open.


2. Release 1.1
==============

2.1 Contents
------------

Release 1.1 is commit 493ed20 of this repository. It rebuilds release
1.0's layout from the same frozen RTL (commit 60776f4), the same locked
testbench, and the same constraints, outline, keep-out and pin map, with
a new clock tree and scan order, and commits the views of the new
layout. Against release 1.0 it changes:

- the scan order: once the clock tree is built, each domain's flops are
  taken in the order of a walk down its tree, so that consecutive flops
  share a leaf net wherever they can, and a branch otherwise
  (``flow/scan_restitch.tcl``). The chains stay eight, by domain, of
  the same lengths, none ending on a synchronizer. Chains 0 and 7 still
  come out inverted at ``scan_out`` (Konya-DDCE Integration Notes,
  section 5);
- the clock tree: the tree builder builds it of SLVT BUFx12 with SLVT
  clock gates; once it is built, the buffers below the clock gates go
  back to LVT and the leaf buffers become LVT BUFx6f
  (``flow/cts_post.tcl``). The levels above the gates and the delay
  buffers that balance the branches keep SLVT;
- the timing models: every signal pin names VDD and VSS as its related
  power and ground pins, which the views check requires;
- the project's scripts: the whole-die DRC stand-in (``make drc-whole``),
  the measures of the clock tree and the hold repair (``make
  hold-buffers``, ``clock-tree``, ``clock-estimate`` and
  ``power-groups``) and the SoC-side port timing read from the models
  (``make soc-timing``), each with a case that fails on a bad input.

The commits after 493ed20 add the records of the runs and the
documents' release 1.1 figures. They change no RTL, constraint, flow
setting or committed view.

2.2 Runs
--------

R22 is the recording run: commit 27a68b5, ``make signoff
SIGNOFF_ARGS=--record`` with an empty environment and the Makefile's
pinned threads. Its stages up to placement came from a build of the
same stage inputs, which the Makefile's content stamps found equal. It
passed every check but ``rebuilt``, which compared release 1.0's views
with its own as the plan expects, and every project script. Release
commit 493ed20 is 27a68b5 with R22's ``runs/signoff.csv`` and its LEF
and timing models (``make views-commit``), and changes nothing that the
build reads.

R23 is the release run: a clean checkout of 493ed20 with an empty
environment and an empty build folder, ``make signoff
SKIP_REPORT_METRICS=1 SIGNOFF_ARGS=--release``, from 19:55 to 21:25 (90 minutes), make's exit status 0. Its verdict
line:

::

    SIGNOFF PASS konya_ddce: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` found the committed LEF and timing models equal to the ones
just built, ``record`` found all 17 figures equal to the committed
``runs/signoff.csv``, and ``lock`` found the project's locked files equal
to the lock. Every project script passed: the views check and its case,
scan shift through the eight chains (11,594 flops) and its broken-link
case, the four-state run, the floorplan, keep-out and chain check, the
SLVT share (8.01%) and the clock report. R23's final database
(``6_final.odb``) equals R22's byte for byte, as do its databases after
placement, the tree, global route and routing, and its final netlist;
the two GDS files differ only in their dates, and ``strmcmp`` found
their layouts equal (run record of R23).

2.3 Figures before and after
----------------------------

Each figure of release 1.0 is from R16, each of release 1.1 from R22,
which R23 repeated (section 2.2). Hold buffers, power groups and the
tree's figures come from ``make hold-buffers``, ``power-groups`` and
``clock-tree`` on each run's final database and sign-off folder.

=========================================  ====================  ====================  ==========
Figure                                     Release 1.0 (R16)     Release 1.1 (R22)     Target
=========================================  ====================  ====================  ==========
Hold buffers in the final netlist          12,830                2,435                 5,700
Standard-cell area                         11,064.7 um²          10,197.4 um²          10,650 um²
Logic power, workload, TT (estimate)       33.15 mW              30.77 mW              32.0 mW
Clock group of that power                  12.08 mW              10.29 mW              --
``core_clk`` register mean, SS / FF        457.6 / 285.8 ps      402.3 / 258.4 ps      350 ps (SS)
Register arrival spread, SS                93.4 ps               109.2 ps              60 ps
SRAM clock lead, FF (estimate)             84.3 to 117.9 ps      84.1 to 96.9 ps       60 ps
Setup slack, SS, both modes                +8.3 ps               +16.9 ps              0
Hold slack, FF / SS / TT                   +6.0 / +9.4 / +9.0    +8.0 / +33.8 / +17.6  0
Power at the workload (estimate)           78.43 mW              76.04 mW              --
Clock slew, TT                             47.0 ps               57.1 ps               60 ps
Port skew, ``core_clk``, SS                35.9 ps               42.6 ps               44.45 ps
Static IR drop, VDD / VSS (estimate)       1.29% / 1.02%         1.06% / 0.89%         3%
Placed cells                               76,935                66,532                --
SLVT share                                 6.36%                 8.01%                 35%
=========================================  ====================  ====================  ==========

Three targets of release 1.1 are met: hold buffers, area and logic
power. Two are missed and stand in ``signoff/pending`` with their
attempts: the register mean (402.3 ps against 350 ps; the best whole run,
R20, gave 396.2 ps with an SLVT tree that cost 1.8 mW over release 1.0)
and the arrival spread (109.2 ps against 60 ps, wider than release
1.0's). What holds both is the tree's depth of 11 to 15 cells and the
coarse balance of 241 gated branches against the free ones (R17, R22).

2.4 SoC-side timing change
--------------------------

Release 1.1 is an interface timing change. Its ``core_clk`` register
mean is 55.3 ps lower at the slow corner and 27.4 ps lower at the fast
one, and the models' arcs move with it (Konya-DDCE Integration Notes,
section 3.5, ``make soc-timing``):

=================================  ==========  ==========  ==========  ==========
Figure (ps after the edge at pin)  1.0 slow    1.1 slow    1.0 fast    1.1 fast
=================================  ==========  ==========  ==========  ==========
Register mean                      457.6       402.3       285.8       258.4
Latest sample arrival              1,086.2     1,021.9     1,051.6     1,000.1
Sample held until                  341.6       263.8       227.9       188.1
Earliest record output change      524.0       478.1       333.5       308.9
Latest record output change        619.2       553.8       371.9       342.8
=================================  ==========  ==========  ==========  ==========

A SoC tree balanced to release 1.0's register mean brings the macro's
registers 55 ps earlier than its own flops at the slow corner, which
takes hold margin from the SoC's flops on the record outputs and setup
margin from the sample inputs. The SoC re-balances its tree to release
1.1's register mean and re-times the ports with release 1.1's models.
By the port budgets a sample must now reach its pin about 402 + 355 =
757 ps after the edge at the pin (813 ps in 1.0), and the records are
valid by about 402 + 449 = 851 ps (907 ps in 1.0), at the slow corner.

2.5 Open at release
-------------------

- DRC on the whole die, as for release 1.0 (section 1.4): the sign-off
  command judged 92 of the 459 windows in R22 and R23. ``make
  drc-whole`` ran the flow's deck on a clip of each of the 459 windows
  of R22's GDS, with the SRAMs drawn as their LEF pins: no marker
  outside the SRAM pins in a rule that the command does not count as
  stock, and 3,216 markers inside the SRAM pins (1,072 M4.S.2 and 2,144
  M4.S.3, where the abstract's own M4 pins end short of its supply
  stripes), as on release 1.0 (R23 record). The stand-in is the flow's
  deck and not the sign-off command's check, and judges neither density
  nor LVS, so the row ``drc-window-coverage`` stays open.
- The register mean and the spread miss their targets (section 2.3).
- Clock slew at TT (57.1 ps) and port skew at SS (42.6 ps) pass with 2.9
  and 1.9 ps to spare, against 13.0 and 8.6 ps in release 1.0.
- The free registers kept R20's arrivals to 0.1 ps after the lower
  levels went to LVT; why was not traced (R22 record).
- The route ECO's retry on a pin without access point (DRT-1231) is not
  in the flow (R20 record); R22's ECO did not meet that error.


3. Release 1.2
==============

3.1 Contents
------------

Release 1.2 corrects a function of release 1.1 as an ECO on its routed
database. In release 1.1 a pair that opened in the cycle in which a bank
set was freed, by a pending pair that its ``tuser`` closed or by a frame
dropped as incomplete, was judged on the next parity alone. When the
engine still held that parity, the pair was dropped as an overrun and its
frame was lost although the freed bank set could take it. Release 1.2's
opening takes the next parity if its bank set is free, and otherwise the
other one if that is free or freed in the same cycle; only when both are
held is it an overrun (Konya-DDCE Interface, section 8; Konya-DDCE
Specification, section 3.1). No register, port or port timing changes.

The frozen RTL, testbench, constraints and flow stay as release 1.1 has
them, so that ``make`` still rebuilds release 1.1. Release 1.2 is the
following on top:

- ``eco/rtl.patch``, the sequencer's bank choice, and the bench, model
  and unit-test patches (``eco/tb.patch``, ``eco/model.patch``,
  ``eco/unit.patch``), which ``make eco-sources`` applies to copies in
  the build folder. The directed case joins the ``overrun`` run;
- ``make eco-synth``, the patched RTL through the frozen synthesis, which
  the ECO's ``equiv`` check compares with the final netlist;
- ``eco/eco_diff.py`` (``make eco-change``), which finds the gate change
  on release 1.1's final netlist. Nets of the two netlists are matched by
  the function of their fan-in over the registers and the sequencer's
  inputs, and the change's own signals (the held bank sets, the bank set
  taken, the accept term) are built as a few gates on nets of release
  1.1 that carry the signals they need. Nets and pins of release 1.1 are
  then moved onto them one substitution at a time, each taking the
  compared points nearer to the patched netlist, until all 174 points
  (the sequencer's register inputs, its clock gate and its outputs) are
  equal on two draws of 16,384 patterns;
- ``eco/eco_apply.tcl`` (``make eco-final``, ``eco-gds``), which applies
  the change to release 1.1's ``6_final.odb`` with every start cell held,
  places the new cells among fillers taken out where they must make room,
  repairs only new cells, routes the nets that changed, and hands the
  result to the frozen flow's finishing steps;
- ``signoff/konya_ddce_eco.toml``, the ECO's configuration with the
  locked limits, the patched RTL, a ``[frozen]`` table whose start is
  release 1.1's final database (ports, pins, pin order, outline, clock
  tree and placement kept), the goal ``cells_moved`` = 0 and its own
  views in ``views/eco/``.

3.2 The change
--------------

The difference between the two netlists was counted before any layout
work (``make eco-change``, R24). 67 of the 174 compared points differ:
the bank, window-complete, next-parity, pair-parity and pair-drop
registers, the 40 constant-set registers, the overrun counter and the
outputs ``open``, ``open_parity`` and ``stop`` to the captures. The
change that makes them equal is the following.

=====================================  ===============================================
Figure                                 Release 1.2 (R24)
=====================================  ===============================================
Cells added                            11 (3 for the held bank sets and the bank set
                                       taken, 4 for the accept term, 2 for the
                                       constant-set enables, 1 AOI22, 1 inverter)
Cells removed                          4, under the configuration's ``except``
Cells resized or moved                 0
Nets whose wires were taken off        31
Nets rerouted (``frozen``'s figure)    64
Fillers taken out and placed           15 and 30
Registers added or removed             0
Clock tree                             unchanged (``frozen``: ``clock_tree``)
=====================================  ===============================================

The first routed ECO missed setup by 118.9 ps at the slow corner. Its
accept term was built from the held bank sets, whose frees pass the
pairing window's counter compare, and was joined in series with the old
cone, on the path from ``tuser`` through ``open`` to the captures'
enables. A timeout never meets an opening, so the accept term is now
built from the frees that can (a closing restart and an incomplete drop)
in SLVT gates, and its AND merges with the AOI21 that it fed into one
AOI22. Setup is then +3.9 ps at the slow corner (R24 record).

3.3 Figures before and after
----------------------------

Each figure of release 1.1 is from R22, each of release 1.2 from R24, the
ECO's first whole sign-off run (run record of R24).

=========================================  ====================  ====================
Figure                                     Release 1.1 (R22)     Release 1.2 (R24)
=========================================  ====================  ====================
Setup slack, SS, both modes                +16.9 ps              +3.9 ps
Hold slack, FF / SS / TT                   +8.0 / +33.8 / +17.6  +8.0 / +33.8 / +17.6
Standard-cell area                         10,197.4 um²          10,198.1 um²
Power at the workload (estimate)           76.04 mW              76.04 mW
Clock group of that power                  10.29 mW              10.29 mW
Static IR drop, VDD (estimate)             1.06%                 1.06%
Clock slew, TT                             57.1 ps               57.1 ps
Port skew, ``core_clk``, SS                42.6 ps               42.6 ps
``core_clk`` register mean, SS / FF        402.3 / 258.4 ps      402.2 / 258.3 ps
Register arrival spread, SS                109.2 ps              109.2 ps
Hold buffers in the final netlist          2,435                 2,435
Placed cells                               66,532                66,539
=========================================  ====================  ====================

The SoC sees a change of function only. ``make soc-timing`` on release
1.2's models gives every SoC-side figure of the Integration Notes,
section 3.5, within 0.1 ps of release 1.1's.

3.4 Status
----------

Release 1.2 is not yet released. R24 built release 1.1 from the frozen
flow (its final database equal to R22's byte for byte), applied the ECO
and ran the ECO's configuration and every project script on its layout:
every check but ``rebuilt`` and ``record`` passed, which had no committed
views and no ``runs/signoff.csv`` row of the ECO yet. Its views were then
committed, and the recording sign-off of the same layout (``signoff run
signoff/konya_ddce_eco.toml --record``) ended with::

    SIGNOFF PASS konya_ddce_eco: 30 passed; not applicable: antenna, levels, faults, record

Commit 92d5932 adds its ``runs/signoff.csv`` rows and is the release
commit. The clean release run of that commit, which must give SIGNOFF
PASS with ``--release`` on both configurations and final databases equal
to R24's, is still to come.

3.5 Scan enable timing
----------------------

Until run R25 neither sign-off mode timed ``scan_en``: ``func`` held it
at 0 and ``shift`` at 1 by case analysis, and the timing models gave it
no arc. The ``shift`` mode now times the pin to the SE pin of every scan
flop and clock gate at its 1,600-ps budget, and the models hold its setup
and hold arcs against both clocks (Konya-DDCE Specification, section
8.2; Konya-DDCE Integration Notes, section 3.3). Timed so, the flow's
tree of the pin, one path of 258 buffers 35 levels deep, missed by
2,411.6 ps at the slow corner on release 1.1's layout (the flow's
extraction).

The ``scan_en`` tree ECO, applied by ``make signoff`` to release 1.1's
layout and to the functional ECO's, feeds the buffers at every sixth
level of that path, 45 of 258, from nine new ``BUFx8``. It adds 9 cells,
removes, resizes and moves none, and takes the wires off 38 nets; the
sign-off's ``frozen`` check counts 71 nets rerouted on release 1.1's
layout and finds no change of ports, pins, outline, clock tree or
placement. Both configurations then gave SIGNOFF PASS with ``--record``
(R25), and every project script passed on both layouts. The figures
before and after are given in the following table.

=========================================  ==========  ==========  ==========  ==========
Figure                                     1.1 (R22)   1.1 + tree  1.2 (R24)   1.2 + tree
                                                       (R25)                   (R25)
=========================================  ==========  ==========  ==========  ==========
``scan_en`` setup slack, ``shift``, SS     not timed   +854.8 ps   not timed   +854.0 ps
``scan_en`` hold slack, ``shift``, FF      not timed   +126.0 ps   not timed   +126.2 ps
Setup slack, SS, ``func``                  +16.9 ps    +16.6 ps    +3.9 ps     +3.9 ps
Hold slack, FF                             +8.0 ps     +8.0 ps     +8.0 ps     +8.0 ps
Standard-cell area (um²)                   10,197.4    10,199.0    10,198.1    10,199.6
Placed cells                               66,532      66,541      66,539      66,548
Power at the workload (estimate, mW)       76.04       76.05       76.04       76.05
Clock slew, TT                             57.1 ps     57.1 ps     57.1 ps     57.1 ps
Port skew, ``core_clk``, SS                42.6 ps     42.8 ps     42.6 ps     42.8 ps
``core_clk`` register mean, SS             402.3 ps    402.5 ps    402.2 ps    402.6 ps
Hold buffers in the final netlist          2,435       2,435       2,435       2,435
=========================================  ==========  ==========  ==========  ==========

``make soc-timing`` on the new models of release 1.1's layout gives every
SoC-side figure within 0.2 ps of R22's. With R25's figures and views
committed (76f1af8), ``signoff run --release`` of both configurations on
R25's build gave SIGNOFF PASS, 31 passed each. That build was made from
the committed files, not from a clean checkout.


4. Known weaknesses
===================

The following weaknesses were found by probes, mutants and reading of the
design and its flow. None of them fails a check of the sign-off.

- The search's unit vectors never give two back-to-back cells that both
  enter the top-four list, so its forwarding path is tested only by the
  top-level runs. A probe with such vectors passed on the design and failed
  on a copy without the forwarding.
- Two mutants of the default draw survive, both over all modules; every
  mutant of the control draw is caught since the testbench reads the
  status registers at stated times (104, 105) and sends a second ``tuser``
  inside a pending pair (109). The two survivors were read from the RTL,
  not proved equivalent:

  - 12, the offset register ``base`` of the refinement's power stage with
    its output inverted. Its enable is a hold multiplexer, so the inverted
    value toggles on every gated edge after a load. Its only reader takes
    it exactly 8 + 2i gated edges after the load for lane i, always an
    even number, and loads are at least 64 gated edges apart, so the value
    read is right. Only ``scan_en`` at 1, which opens every clock gate, would
    show it, and ``scan_en`` is held at 0 in ``func``.
  - 20, the lost reset of ``out_valid`` in the search's power stage. The
    flag clears itself by the third internal reset edge, since the stage
    before it is reset and the enable is forced high in reset, and the
    specified minimum reset pulse of four ``core_clk`` cycles gives four such
    edges. Only a shorter pulse than the Interface allows would show it.

- The check that catches mutant 105 rests on two of about twenty status
  reads in the ``misalign`` run. It is exact in simulation, but a change of
  the testbench's ring timing can move those reads and stop it catching
  the mutant.
- Release 1.1 only: a pair closed by a second ``tuser`` on its opening
  antenna frees its bank set but does not give its parity back, so the
  next pair takes the other parity and is dropped as an overrun if that
  bank set is still held, although the freed one could take it, and a
  restart after the partner's ``tuser`` loses its frame the same way.
  Release 1.2 corrects both (section 3).
- Release 1.2: mutant 101 of the control draw survives the testbench
  (R24, ``mutants``: 19 of 20 in control, 28 of 30 over all). It changes
  the timeout's give-back of the next parity. Under release 1.2's rule the
  next parity only orders two free bank sets, and a probe of three seeds
  found the same openings and counters at the sequencer's ports with and
  without the mutant; that it cannot be seen at the macro's ports was
  reasoned, not proved. The sequencer's unit test with ``eco/unit.patch``
  catches it (``make eco-unit``).
- Release 1.2: the testbench's vectors cannot tell a constant set stored
  under the next parity from one stored under the parity taken when the
  two sets give the same records, so that mistake is caught by the unit
  test alone. The first episode of the directed case lands a commit
  between the two ``tuser`` of the closed pair with about seven cycles of
  margin on each side, measured by a probe; a change of the crossing's
  latency can move it.
- Release 1.2: an opening in the cycle in which the engine frees its bank
  set is still an overrun, as in release 1.1, since the engine's free
  takes effect at the next edge (Interface, section 8). Setup slack is
  +3.9 ps at the slow corner (R24), down from +16.9 ps, on the path from
  ``tuser`` through the new accept term to the captures' enables.
- Release 1.2: ``eco/eco_apply.tcl`` holds every start cell with
  ``set_dont_touch``, so a repair that must buffer a new net in front of a
  start cell stops (``RSZ-3006`` in a trial change), and fillers placed
  after a second legalization can overlap the restored ones
  (``DPL-0005``) or, being held, cannot be taken out (``ODB-0362``, a
  trial of the ``scan_en`` tree ECO, R25). Neither change that the
  project applies needs the repair (0 buffers, R24 and R25); the script
  is left as R24 ran it.
- The ``scan_en`` tree ECO moves the inputs of only one buffer level in
  six. Moving all 258 rerouted 215 nets, and the router then stopped on a
  scan flop's SI pin beside a rerouted SE pin (``DRT-1231``, "does not
  have access point"), with or without the fillers (R25). The cause in
  the router was not traced.
- The ``skew`` run's check of a commit landing inside a pair window relies on
  a lead of 34 cycles measured from the ports. If the crossing's latency
  changes, the run still passes on either whole set but may stop covering
  that case.
- The committed set returns to its defaults one ring edge after an offer
  falls. This is safe because the core finishes a copy within about 4.4 ns,
  well inside the 10 ns ring period; a faster ring clock would need a
  longer hold-off.
- The final netlist holds 12,830 hold buffers (R16, ``make
  hold-buffers``; 11,404 were given before, counting the names at the
  top of the netlist alone), 9,836 of them on scan links, 9,630 on links
  whose flops hang on different branches of the tree (R17). They cost
  about 8% of the standard-cell area. Release 1.1 orders the chains
  along the tree and holds 2,435 (R22), 423 of them on scan links.
- The timing models hold one clock-to-output arc per output, from the
  late path of their corner, so the earliest output change that they
  give is 42.8 ps (slow) and 26.3 ps (fast) later than the layout's, which
  is optimistic for the SoC's hold on the record outputs (Integration
  Notes, section 3.5). Their setup and hold arcs are scalars taken with a
  sharp input edge.
- With ``scan_en`` held at 1, the ``shift`` mode of the sign-off timed
  3,882 endpoints against 24,617 in ``func``, and had a hold check on 282
  of the 6,596 scan links that R16 repaired (R17). The cause was not
  traced. Since R25 the mode leaves ``scan_en`` free and times both
  inputs of every scan flop; the endpoint count of each mode was not
  taken again.
- Releases 1.0 and 1.1 as released time ``scan_en`` in no mode, and
  their timing models give it no arc. On release 1.1's layout its tree,
  one path of 258 buffers, misses the 1,600-ps shift budget by 2,411.6 ps
  at the slow corner (R25, the flow's extraction), so SE pins far along
  the path can settle after the first shift edge. Release 1.0's path was
  not measured. The layouts that ``make signoff`` now builds carry the
  ``scan_en`` tree ECO (section 3.5).
- The SE pins of the 185 ``ring_clk`` flops have no hold check in
  ``shift``: their paths from ``scan_en`` are a crossing, bounded to one
  shift period from the ``core_clk`` edge, and the crossing scheme drops
  hold. A form that timed them against ``ring_clk`` as well needed an
  exception with ``-through``, which the sign-off's exception check
  cannot find a path for (R25).
- The SRAM clock pins lead the register mean by up to 118 ps at the fast
  corner and 190 ps at the slow one (R15, routed), more than the 60 ps
  needed, which is taken from the setup of the SRAM inputs (+38.7 ps
  left at the slow corner in R15, an estimate). In release 1.1 they lead
  by up to 96.9 and 134.9 ps, and the SRAM inputs keep +30.1 ps (R22,
  an estimate).
- The scan shift simulation is two-state and zero-delay: it does not show
  shift-mode timing, and runs both clocks in phase.
- Hold slack after extraction is +6.0 ps at the fast corner (R15; +8.0 ps
  in release 1.1, R22). The
  route ECO repairs to 8 ps on the extracted main routing, but its
  rerouting took the worst endpoint from 9.6 to 6.0 ps without a change
  to its cells, and the cause was not traced (R15 record). The estimates
  before routing run up to 16 ps optimistic, so a layout change can
  bring a miss back, which the ECO's extraction then shows and repairs.
- The timing models were linked in a top on OpenROAD alone (``make
  views``). No other SoC flow has read them. The signal pins of release
  1.0's models name no related supply pin; release 1.1's name VDD and
  VSS.
