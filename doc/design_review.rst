.. ----------------------------------------------------------------------
.. design_review.rst: review findings on the Konya-DDCE plan
.. ----------------------------------------------------------------------

==============================
Konya-DDCE Design Review
==============================

Before design work began, the plan was reviewed against the requirements
by working concrete cases through it: the data flow and its hazards,
limits and mode changes, and area, pin and timing budgets. Each fault was
kept only with a failing case. The plan was then fixed, and the
Konya-DDCE Specification and Interface carry the fixes.

Tests are named by their testbench run (``+test=NAME``), and runs of the
flow by their record in ``runs/``. Every testbench run named here passes
(``signoff run --only bench``).


1. Findings on the plan
=======================

The findings on the plan are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The SRAM clock is not gated. On the first stalled edge it reads the
       held address again and overwrites the word that the gated
       read-data register has not yet taken, so the reader gets one
       sample twice and loses the one before. Antenna 0's records leave
       while antenna 1 is read, and a stalled run cannot match.
     - Serious
     - While ``pipe_en`` is low, each reader drives the address one step
       behind its address register, with ``ce_in`` high, so the waiting
       word is read again.
     - ``stall`` and ``ready_pulse`` (one-cycle drop at each record)
   * - R2
     - Processing waited for both windows of a parity, and only the
       frame's last read freed it. With no frame on antenna 1, no record
       ever leaves again. A few cycles of skew split the overrun decision
       between the antennas.
     - Serious
     - Pairing window of 16 cycles, overrun decided once per pair, and a
       frame missing either window dropped and counted.
     - ``misalign`` (antenna 1 missing, skew of 17 cycles),
       ``skew`` (skew inside the window), ``overrun``
   * - R3
     - A clipped tone at Doppler bin 1 (every sample at ±32,767 on I and
       Q) reaches 92,679 after the first twiddle against a 17-bit limit,
       and 333,491 at bin 1 against 19 bits.
     - Serious
     - One more bit after each twiddle multiplier (17, 18, 19, 19, 20
       bits) and cell power ``(I² + Q²) >> 6``.
     - The model's full-scale test and ``full_scale``
   * - R4
     - Eight 16.72-um SRAMs with four 20-um channels and the ring gap
       need more than 233.8 um, against an outline 232 to 236 um wide.
     - Serious
     - 14-um channels (about 390 M3 and 290 M5 tracks for 540 nets) and a
       10-um ring gap, about 210 um in all.
     - Run R03 (wall of 8 SRAMs, 14-um channels, 10-um gap, inside a
       262-um outline) and the floorplan check in CI
   * - R5
     - Only ``w`` was latched at the frame start. The threshold is used at
       about cycle 2,210 and the pilot scale until about 5,870. A commit
       in between gave one frame a mixed set.
     - Moderate
     - The committed set is stable until acknowledged, the core copies it
       in one cycle with ``pipe_en`` low, and the whole set is latched
       per parity at frame opening.
     - ``commit``
   * - R6
     - After a core reset the constants must cross again (at least two
       ring cycles), and a ``tuser`` in the first cycle after release
       finds no window start.
     - Moderate
     - Release latency specified for each reset, earlier samples and ring
       bytes ignored, and no frame opened until the core holds a valid
       set.
     - ``core_reset`` and ``ring_reset``, each with an access in the first
       cycle after the reset
   * - R7
     - With both clocks at 4 ns in ``shift``, a 4.5-ns ring budget cannot
       be met.
     - Moderate
     - The ring budget binds only in ``func``. Every port is held to 40%
       of the period in ``shift``.
     - Sign-off timing in ``shift`` at both corners, run R12 (``slack``
       passes in both modes)
   * - R8
     - A 60-ps SRAM clock offset built from buffers shrinks to about
       35 ps at the fast corner, against the SRAM's 50-ps hold.
     - Moderate
     - At least 60 ps at the fast corner (about 100 ps at the slow one),
       input setup budgeted with it, and channel room for hold buffers.
     - Hold at the fast corner on the SRAM inputs after clock tree
       synthesis, with the offset reported at both corners, run R12
       (lead of 81.0 to 118.4 ps at the fast corner, routed and
       extracted, ``make clock-report``)
   * - R9
     - At ``LANES`` = 4 the east third holds about 2,900 um² of cells,
       55% before repair.
     - Moderate
     - ``LANES`` is still set by the first cell count. Region density is
       checked at placement, and the search and bank boundary moves west
       as needed.
     - Region densities of run R03 (41.0%, 52.3% and 40.5% at
       ``LANES`` = 2)
   * - R10
     - Each lane's sum lasts one cycle before the next pass overwrites it,
       so one shared power stage loses ``LANES`` - 1 results.
     - Minor
     - One result register per lane, loaded at the end of each pass.
     - ``workload`` with four paths on each antenna
   * - R11
     - A core reset after five records leaves 13 records between two
       ``tlast``.
     - Minor
     - The record receiver is reset with the core, as the Interface and
       the Integration Notes state.
     - ``core_reset``, which checks that no record follows until the
       next complete frame


2. Later cases
==============

Four more faults were found when the fixed plan was worked through again
for the specification. They are given in the following table. Their
fixes change the architecture and have not yet had the same independent
review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Frames open for both antennas on antenna 0's ``tuser``. With
       ``w`` = 96 and antenna 1 ten cycles late, antenna 1's last ten
       window samples of frame ``f`` (rows 118 to 127 of slot 63) are
       counted as samples 0 to 9 of frame ``f + 1``. Frame ``f`` is
       incomplete on antenna 1 and frame ``f + 1`` is shifted.
     - Serious
     - Each antenna switches its counters, parity and window start on its
       own ``tuser``. The first ``tuser`` of the pair decides parity,
       constants and overrun.
     - ``skew`` with antenna 1 ten cycles late at ``w`` = 96 and ten
       cycles early at ``w`` = 0
   * - L2
     - A frame's bank set is freed at its last refinement read, but its
       last gain is formed some 70 cycles later. If frame ``f + 2`` opens
       in that gap, it latches its own pilot scale into the same parity's
       register, and frame ``f``'s last record is scaled by it.
     - Moderate
     - The pilot scale travels with each path to the gain stage.
     - ``commit`` with a different pilot scale on consecutive frames
       while tready stalls hold the earlier frame's last paths
   * - L3
     - A ring reset is released during byte 2 of a packet. The node takes
       ``ADDR`` as ``HOP`` and ``DATA`` as ``ADDR``, and with packets sent
       back to back every later packet is misframed by one byte.
     - Moderate
     - A packet is one unbroken run of ``ring_in_valid`` with idle cycles
       between packets. After a reset the node ignores its input until it
       has seen ``ring_in_valid`` low.
     - ``ring_reset`` with the release inside a packet
   * - L4
     - The core sends one request for the committed set when its reset
       is released. If the ring is still in reset, the request is lost,
       the core never gets a set and the capture stays disabled.
     - Serious
     - The core requests the committed set whenever its active set is
       invalid and the handshake is idle.
     - ``dual_reset`` with ``+first=core`` and ``+first=ring``, no
       commit afterwards


3. Release 1.1 plan
===================

The plan of release 1.1 lowers the ``core_clk`` insertion delay and the
number of hold buffers. It was worked through in the same way against
release 1.0 (run R16), and the faults are given in the following table.
The fixes stand in the plan. What ran on release 1.1 is given after the
table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The recording run writes ``runs/signoff.csv`` in its own
       checkout, and a clean checkout of the same commit still holds the
       file of release 1.0. Release 1.1 lowers the cell area by about 5%
       and the power by about 2%, beyond the 2% of the ``record`` check,
       and moves the arcs of the timing models by more than 100 ps, beyond
       what ``rebuilt`` allows. The clean ``--release`` run therefore
       fails.
     - Serious
     - The recording run comes first, and its ``runs/signoff.csv`` and
       views are committed as the release commit. The clean
       ``--release`` run is then made on that commit, and its final
       database must equal the recording run's.
     - ``signoff run --record``, then ``signoff run --release`` on the
       release commit (``record`` and ``rebuilt`` checks), and the two
       final databases compared byte for byte
   * - D2
     - An SoC balanced on the 457.6-ps register mean of release 1.0
       takes release 1.1 with about 350 ps. By the port budgets at the
       slow corner, the latest sample arrival at the pin moves from about
       813 to 705 ps after the edge at the pin, and the records are valid
       by about 799 instead of 907 ps. The SoC's share of each input
       path shrinks by about 108 ps, and the outputs change earlier
       against the SoC's flops, which costs hold there at the fast
       corner.
     - Serious
     - Release 1.1 is declared an interface timing change. The
       Integration Notes give the SoC-side figures of both releases at
       the slow and fast corners and ask the SoC to re-balance its tree
       and re-time with the models of release 1.1.
     - The timing models of release 1.1 from ``make views``, read into
       their own column of the SoC-side timing table (Integration Notes,
       section 3.5)
   * - D3
     - The flow's GDS holds each SRAM as an empty cell. The vias of the
       SRAM grid land on the 0.096-um M4 supply stripes, which the deck's
       M4 width rules would flag, but the sign-off command takes markers
       inside an abstract's pins as the abstract's own. The sign-off
       report does not name the stock rule list, so the rules that stock
       blocks break too cannot be told from the others.
     - Serious
     - The SRAM pins are drawn into a copy of the GDS, and markers inside
       them are listed apart. The stock rule list is read at run time
       from the place that the command's help names. A bad-input case
       places a violation over an SRAM.
     - ``make drc-whole`` and ``make drc-whole-case``
   * - D4
     - The kit's delay cells ``HB1xp67`` to ``HB4xp67`` all match the
       flow's ``*xp*`` don't-use pattern, and the chain check traces
       links through BUF and INV cells only. One delay cell in place of
       several buffers is therefore not available as the plan is
       written, and ``BUFx2`` is the smallest repair cell.
     - Moderate
     - The plan states the choice: delay cells are allowed for hold
       repair alone, must be shown clean at detailed routing, and the
       chain check is extended to trace them.
     - ``make hold-buffers``, and the chain check of ``make check-final``
       extended to delay cells
   * - D5
     - 5,704 fewer ``BUFx2`` save 416 um², which leaves 10,649 um² of
       cells against the planned 10,500 um². The hold buffers draw less
       than 1 mW of the planned 1.75-mW cut in power.
     - Moderate
     - The cell area target is 10,650 um². The logic power target is
       32.0 mW, with the clock tree's group reported beside it. The total
       power target, which the other two fix, is dropped.
     - ``goals`` and ``power`` checks of ``signoff run``, and
       ``make hold-buffers``
   * - D6
     - The hold margins of the stages before routing do not cover the
       worst error of their estimates. The estimates are optimistic on
       every path, so those stages repair too little.
     - Minor
     - The plan asks for the cause of the optimism, and each change's
       correlation is confirmed on its own routed database.
     - ``make hold-correlation`` on the routed database of each change

On release 1.1 the following ran:

- D1: the recording run R22 (``--record``) on commit 27a68b5, the release
  commit 493ed20 with its ``runs/signoff.csv`` and views, and the clean
  ``--release`` run R23 on 493ed20, whose final database was compared
  with R22's (run record of R23).
- D2: the timing models of R22, read by ``make soc-timing`` into release
  1.1's column of the Integration Notes, section 3.5; the register mean
  fell by 55.3 ps, not the planned 107.6 ps, since the 350-ps target was
  missed (402.3 ps, R22).
- D3: ``make drc-whole`` on the GDS of release 1.0 (R18) and of release
  1.1 (R22's GDS, R23 record); ``make drc-whole-case`` failed as it must
  (R18).
- D4: not run. Release 1.1 did not allow the delay cells: its hold repair
  met the hold buffer target with ``BUFx2`` alone (2,435 buffers, R22),
  and the chain check was not extended.
- D5: the ``goals`` and ``power`` checks of R22 and ``make hold-buffers``
  and ``make power-groups`` on R22 (cell area 10,197.4 um², logic
  30.77 mW).
- D6: ``make hold-correlation`` on R22, the routed database of the
  released change (hold at the fast corner 9.29 ps after the tree and
  14.81 ps at global route, estimates, against 2.52 ps on the extracted
  main routing, which the route ECO took to 7.99 ps). It was not run on
  R20, and the trials of R19 and R21 were not routed.


4. Release 1.2 plan
===================

The plan of release 1.2 corrects the bank choice of a pair that opens in
the cycle in which a bank set is freed, as a functional ECO on release
1.1's routed database. It was worked through against release 1.1 (runs
R22 and R23), and the faults are given in the following table. The fixes
stand in the plan. What ran on release 1.2 is given after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The engine holds parity 1 and a pair is accepted on parity 0, so
       the next parity is 1. Antenna 0 restarts 300 cycles later, after
       its partner's ``tuser`` and before its window is written. The pair
       on parity 0 is dropped as incomplete in that cycle, but the new
       opening is judged on parity 1, which is held, so its frame is lost
       as an overrun while bank set 0 is free. A fix of the closing second
       ``tuser`` alone covers the rarer form of the loss, since almost
       every restart comes after the pairing window.
     - Serious
     - An opening whose next parity is held takes the other bank set if
       it is free or freed in that cycle, by a closed pair or by an
       incomplete drop. It is an overrun only when both bank sets are
       held. Both rows of the Interface's section 8 change.
     - ``+test=overrun``, both episodes of its directed case
   * - E2
     - ``open``, ``open_parity`` and ``stop`` leave the sequencer into
       both captures, so about 60 sequencer registers and 54 per capture
       have a different next-state cone. Copying whole cones brings in
       the 64 first-stage and 40 constant-set multiplexers and the row and
       slot counters, well over 100 cells, for a change of a few gates.
       Copying only the sequencer's cones leaves the captures with release
       1.1's parity and fails ``equiv``.
     - Serious
     - The patch is the smallest gate change, found net by net on
       function against release 1.1's netlist, and proved by ``equiv``
       and ``rtl``. Its size is counted before any target is set.
     - ``make eco-change`` (its report), the ``equiv`` and ``rtl`` checks
       of the ECO's configuration
   * - E3
     - The bench already has twelve runs, the most that the sign-off
       command's ``design`` check allows, so a thirteenth run for the
       directed case fails that check in CI and at the release.
     - Moderate
     - The directed case joins the ``overrun`` run, which already holds
       the engine on one bank set.
     - The ``design`` and ``bench`` checks of both configurations in CI
   * - E4
     - With ``--release`` any item on the pending list fails, so a missed
       goal of the ECO's configuration cannot stand with SIGNOFF PASS.
       The nets that the change touches are measured by no check, so a
       goal on them cannot be judged, and cell bounds set before the
       difference was counted have no basis.
     - Moderate
     - The configuration holds only the bound that a release must meet
       (no start cell moved). The cells added and removed and the nets
       rerouted are given from the counted difference, and a miss stands
       as a project row in ``signoff/pending``.
     - The ``frozen`` and ``goals`` checks of the ECO's configuration;
       the ECO's run record
   * - E5
     - ``frozen`` compares the place of every start cell. An upsized
       start cell that legalization moves by one site fails ``placement``
       and ``cells_moved``, and holding it locked fails legality instead.
     - Moderate
     - Start cells are held from sizing in the ECO's repair, so only new
       cells are sized or buffered. A start cell that is resized or
       removed anyway is listed under ``except`` with its reason.
     - ``eco/eco_apply.tcl``, which fails when a start cell moves, and the
       ``frozen`` check

On release 1.2 the following ran (run record of R24):

- E1: the ``overrun`` run with both episodes of the directed case passed
  on release 1.2's RTL and on its synthesized and final netlists
  (``bench``, ``gatesim``), and failed on release 1.1's RTL with
  ``OVERRUN_COUNT`` at 2 and then 3 against 1.
- E2: ``make eco-change`` counted 67 of 174 points that differ and a change
  of 11 cells added and 4 removed; ``equiv`` and ``rtl`` passed on the
  netlist with the change before any layout work, and on the routed
  database.
- E3: ``design`` passed with twelve runs on both configurations.
- E4: the ECO's configuration holds the goal ``cells_moved`` = 0 alone;
  ``frozen`` gave 0 moved and 64 nets rerouted, of which the script took
  the wires off 31. No project row was needed.
- E5: ``eco/eco_apply.tcl`` held every start cell from sizing and
  resized none; the 4 removed cells stand under ``except``, and ``frozen``
  passed with them.
