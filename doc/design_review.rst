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
