.. ----------------------------------------------------------------------
.. interface.rst: Konya-DDCE ports, streams and registers
.. ----------------------------------------------------------------------

==============================
Konya-DDCE Interface
==============================

Konya-DDCE takes two streams of antenna samples on ``core_clk``, sends a
stream of 64-bit path records on ``core_clk``, and is configured and read
over a byte-wide daisy-chained ring on ``ring_clk``. The two clocks are
asynchronous. The arithmetic behind each field is defined in the
Konya-DDCE Specification, section 2.


1. Ports
========

Each data input is taken into a port register in its first flop, and
each output comes straight from a flop. The ports are listed in the
following table. A budget is the part of the clock period used outside
the macro, measured against the mean clock arrival at the port
registers, and applies in ``func``. In ``shift`` every port is budgeted
at 40% of the 4-ns period.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``core_clk``
     - in
     - 1
     -
     - 889 ps period
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - 40% of the period, active low, asynchronous at the pin
   * - ``s0_axis_tdata``, ``s1_axis_tdata``
     - in
     - 32
     - ``core_clk``
     - input 355 ps
   * - ``s0_axis_tvalid``, ``s1_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - input 355 ps
   * - ``s0_axis_tuser``, ``s1_axis_tuser``
     - in
     - 1
     - ``core_clk``
     - input 355 ps
   * - ``m_axis_tdata``
     - out
     - 64
     - ``core_clk``
     - output 440 ps
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - output 440 ps
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - input 440 ps
   * - ``ring_clk``
     - in
     - 1
     -
     - 10 ns period
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - input 4.5 ns, as the ring's data, active low, asynchronous at the
       pin
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - input 4.5 ns
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - input 4.5 ns
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - output 4.5 ns
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - output 4.5 ns
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - 40% of the period in ``shift``
   * - ``scan_in``
     - in
     - 8
     - bit 7 ``ring_clk``, others ``core_clk``
     - 40% of the period
   * - ``scan_out``
     - out
     - 8
     - bit 7 ``ring_clk``, others ``core_clk``
     - 40% of the period, tied low in the RTL

Each input is driven by ``BUFx2_ASAP7_75t_L`` and each output is loaded
with 10 fF. ``scan_en`` is held at 0 in ``func`` and timed in ``shift``,
where its paths to the ``ring_clk`` flops are bounded to one shift period
from the ``core_clk`` edge.


2. Resets
=========

Each reset pin acts only on its clock domain. The pin must be held
low for at least four cycles of its clock with the clock running. Cycle
numbers below count rising edges of the domain's clock after the pin
changes, with the pin changed clear of an edge. The first cycle after a
reset is the cycle that begins at the second edge after the pin rises.
The behaviour of each domain's reset is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 34

   * - Domain
     - ``reset`` inside
     - Ports while in reset
     - First transfer accepted after release
   * - Core (``core_rst_n``)
     - Asserted at the second ``core_clk`` edge after the pin falls,
       released at the second edge after the pin rises.
     - Samples are ignored. ``m_axis_tvalid`` is low from the third edge
       after the pin falls. ``m_axis_tready`` is ignored.
     - A ``tuser`` is accepted only once the core holds a valid constant
       set, that is after the copy of the committed set (section 7). With
       the ring out of reset, a ``tuser`` sampled four ``ring_clk``
       cycles plus eight ``core_clk`` cycles after the pin rises is
       accepted at the latest. A ``tuser`` before the copy, including one
       in the first cycle after the reset, is ignored and not counted.
   * - Ring (``ring_rst_n``)
     - Asserted at the second ``ring_clk`` edge after the pin falls,
       released at the second edge after the pin rises.
     - Ring input is ignored and not forwarded. ``ring_out_valid`` is low
       from the third edge after the pin falls.
     - After release the node ignores its input, and forwards none of it,
       until it has seen ``ring_in_valid`` low. A packet that starts
       after that cycle is accepted. A packet whose first byte comes in
       the first cycle after the reset is ignored. With the ring idle
       through the release, the first byte accepted is the one sampled at
       the fourth rising edge after the pin rises (ring node unit test).

A core reset alone ends the frames in progress, including a record packet
being sent, and clears the counters and noise means that the status
registers show. A ring reset alone returns the ring registers to their
reset values (section 6), while the core keeps its active constants.
Either reset leaves both crossings idle, and the two resets can be
asserted and released in any order (section 8).


3. Sample stream
================

Each antenna has one AXI4-Stream input without ``tready``, because the
capture never applies backpressure. The fields are given in the following
table.

=====================  ======  =============================================
Signal                 Bits    Content
=====================  ======  =============================================
``sN_axis_tdata``      15:0    I, 16-bit two's complement
``sN_axis_tdata``      31:16   Q, 16-bit two's complement
``sN_axis_tvalid``     1       Sample valid
``sN_axis_tuser``      1       Sample 0 of a frame, qualified by ``tvalid``
=====================  ======  =============================================

A frame on one antenna is 8,192 valid samples, slot by slot with the delay
row fastest. Sample ``n = 128 k + r`` is row ``r`` (0 to 127) of slot
``k`` (0 to 63). ``tuser`` comes with ``tvalid`` on sample 0. Cycles with
``tvalid`` low can occur anywhere and are not counted, and a ``tuser``
without ``tvalid`` is ignored. The stream may carry a sample in every
cycle. The capture stores rows ``w`` to ``w + 31`` of each slot, where
``w`` is the frame's window start, and ignores the other rows. Samples
after row 127 of slot 63 and before the next ``tuser`` are ignored.

The sustained rate is one two-antenna frame per 9,375 ``core_clk`` cycles
(8,192 samples at 983.04 MS/s). The two antennas' ``tuser`` of one frame
must arrive within 16 cycles of each other, in either order (section 8).


4. Path record stream
=====================

The record output is an AXI4-Stream master with ``tdata``, ``tvalid``,
``tlast`` and ``tready``. Each record has the layout given in the
following table.

=======  ================================================================
Bits     Field
=======  ================================================================
63       Antenna
62:58    Window row ``j`` (0 to 31)
57:48    Doppler in 1/16 bin, ``(16 d + o_best) mod 1024``, two's complement
47:32    Gain I, 16-bit two's complement
31:16    Gain Q, 16-bit two's complement
15:0     Peak power as a float, 5-bit exponent and 11-bit mantissa
=======  ================================================================

Each processed frame gives exactly eight records, in this order:
antenna 0's list slots 0 to 3, then antenna 1's slots 0 to 3. Each
antenna's kept paths come in descending power. A slot without a kept
path gives a null record, which carries the antenna bit with every other
bit 0. ``m_axis_tlast`` is asserted on the eighth record. A dropped
frame sends no records.

``m_axis_tready`` can be low in any cycle. The records and their order
do not depend on the ``tready`` pattern. Without backpressure, the last
record of a frame leaves no more than 8,600 cycles after the frame's last
window sample, the specification's limit.

The receiver of the record stream must be reset with the core. A core
reset ends a record packet without ``tlast``, and the next record after
the reset is the first of a complete frame (Konya-DDCE Design Review,
finding R11).


5. Configuration ring
=====================

The ring carries packets of exactly three bytes (``HOP``, ``ADDR``,
``DATA``) as one unbroken run of ``ring_in_valid``. Packets are separated
by at least one cycle with ``ring_in_valid`` low. The node forwards each
byte to ``ring_out_data`` two ``ring_clk`` cycles after it arrives (input
register and output register), with ``ring_out_valid`` following
``ring_in_valid``. ``ADDR[7]`` is 1 for a write and 0 for a read, and
``ADDR[6:0]`` is the register address. The node treats ``HOP`` as the
following table gives.

===========  ==============================================================
``HOP``      Action
===========  ==============================================================
0x00         This node is the target. The packet is forwarded with
             ``HOP`` = 0xFF. A read replaces ``DATA`` with the register
             value, and a write stores ``DATA``.
0x01-0xFE    Forwarded with ``HOP`` - 1.
0xFF         Forwarded unchanged (already served).
===========  ==============================================================

A write acts only when its run of ``ring_in_valid`` was exactly three
bytes, which is decided when ``ring_in_valid`` falls. A run of another
length writes nothing, and its bytes are still forwarded, with ``HOP``
changed as the table gives. The ``DATA`` byte that such a run returns is
not defined.


6. Register map
===============

Registers are reached over the ring and are given in the following
table. Other addresses read 0, and writes to them are ignored. Bits
outside a register's field read 0, and writes to them are not stored.

=========  ====================  ======  ======  ===========================================
Address    Name                  Access  Reset   Content
=========  ====================  ======  ======  ===========================================
0x00       ``WINDOW_START``      rw      0x00    [6:0] window start ``w``, values above 96
                                                 act as 96 (staging)
0x01       ``THRESHOLD``         rw      0x40    [7:0] threshold factor, unsigned 4.4
                                                 (staging)
0x02       ``PILOT_SCALE``       rw      0x0F    [4:0] pilot scale ``s`` (staging)
0x03       ``COMMIT``            w, r    0x00    Write: commit the staging set. Read: [0]
                                                 commit pending or a set in flight, the
                                                 core's fetch after a core reset included,
                                                 [1] core constants valid
0x08       ``FRAME_COUNT``       r       0x00    Frames ready for processing, modulo 256
0x09       ``OVERRUN_COUNT``     r       0x00    Pairs dropped by overrun, modulo 256
0x0A       ``MISALIGN_COUNT``    r       0x00    Unpaired ``tuser``, modulo 256
0x0B       ``INCOMPLETE_COUNT``  r       0x00    Incomplete windows, modulo 256
0x0C-0x0F  ``NOISE_MEAN0``       r       0x00    Antenna 0 noise mean of the last processed
                                                 frame, bytes 0 to 3, little endian
0x10-0x13  ``NOISE_MEAN1``       r       0x00    Antenna 1, as ``NOISE_MEAN0``
=========  ====================  ======  ======  ===========================================

The registers from 0x08 up are copies of core registers, which status
transfers bring across while both domains are out of reset. A transfer
takes all the values at one ``core_clk`` edge and holds them until the
ring side has acknowledged, and the ring registers load them at the third
``ring_clk`` edge after that. A read returns the value that the register
holds before the edge that loads the returned ``DATA`` byte into
``ring_out_data``. A value read was therefore taken in the core more than
three ``ring_clk`` cycles, and at most nine ``ring_clk`` cycles plus six
``core_clk`` cycles, before that edge, and the values of one
transfer come from the same ``core_clk`` cycle. The next transfer starts
when the request and the acknowledge have both fallen again, about every
six ``ring_clk`` cycles.

After a ring reset the registers read 0 until the next transfer. After a
core reset the core starts no transfer for 63 cycles, so that a request
cut short by the reset has cleared the ring side first. The first
transfer then takes its values at the 66th ``core_clk`` edge after the
pin rises at the earliest. A core reset alone therefore leaves the values
from before it readable up to the third ``ring_clk`` edge after that
one, and the registers show 0 once that transfer is done. ``COMMIT`` bit
1 is the core's ``active_valid`` synchronized to ``ring_clk``.


7. Frame constants
==================

The window start, threshold factor and pilot scale form one constant
set. A host changes it as follows:

1. Write ``WINDOW_START``, ``THRESHOLD`` and ``PILOT_SCALE``. The staging
   writes do not affect the core.
2. Write ``COMMIT`` (any ``DATA``). The staging set becomes the committed
   set when the crossing next offers it.
3. Read ``COMMIT`` until bit 0 is 0. By then the core has copied the set
   into its active set.

The core stalls its pipeline for one cycle to make the copy, which delays
records by one cycle and changes nothing else. A commit takes effect at
the next frame opening after the copy. A frame that has already opened
keeps the set that it took at its opening up to its last record. A host
should not write the staging registers again while ``COMMIT`` bit 0 is
1, because the order of such a write against the offer cannot be seen
from the ring (section 8).


8. Concurrent requests
======================

The pairing window of the two antennas is 16 cycles. The ``tuser`` of one
antenna pairs with the other's if it arrives 0 to 16 cycles later,
measured at the pins.

A pair's bank set is chosen at its first ``tuser``. A bank set is held
from the opening that takes it until the engine frees it or its frame is
dropped. At an opening, a bank set freed in the same cycle counts as free.
This is the bank set of the pending pair that the opening closes, unless
that pair was an overrun, and that of a frame dropped as incomplete in
that cycle. The opening takes the bank set of the next parity if it is
free, and otherwise the other one if that is free. Only when both are
held is the opening an overrun. After an accepted pair, the next parity
is the one that the pair did not take. Release 1.1 judged an opening on
the next parity alone, which only an incomplete drop on that parity
could free in the same cycle.

Where two requests can meet on one address or resource, the outcome, or
the fact that the order is free, is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Copy of a committed set and a frame opening in the same cycle
     - The opening takes the active set as it was before the copy edge,
       and the set is stored with the bank set that the pair takes. The
       new set applies from the next opening. Both antennas of a pair use
       the set taken at the pair's first ``tuser``. A pair opened by a
       second ``tuser`` on the opening antenna of a pending pair takes the
       set active at that second ``tuser``.
   * - ``COMMIT`` written while a commit is pending
     - One commit results. The committed set is the staging set at the
       edge where the crossing offers it.
   * - ``COMMIT`` written while a set is in flight
     - The commit stays pending and is offered when the handshake is idle
       again. The core copies the two sets in turn, and each frame
       opening uses the set active at that moment.
   * - Staging write while ``COMMIT`` bit 0 is 1
     - A write before the offer joins the pending commit. A later write
       waits for the next commit.
   * - Capture and engine on one bank set
     - They never meet. The capture writes the parity being captured and
       the engine reads the other. An opening never takes a bank set that
       the engine holds, which stays held up to and including the cycle
       in which the engine frees it.
   * - Overrun (an opening while both bank sets are held, as frame
       ``f + 2`` while frame ``f`` holds its bank set)
     - The pair is dropped whole for both antennas: nothing is written, no
       records are sent, ``OVERRUN_COUNT`` advances once, and the next
       parity is not advanced. The other antenna's ``tuser`` within the
       pairing window belongs to the dropped pair. The frame in progress
       is not disturbed. Release 1.1 also dropped an opening whose next
       parity was held although the other bank set was freed in the same
       cycle.
   * - Both antennas' ``tuser`` within 0 to 16 cycles, either first
     - One frame. Each antenna switches its counters, parity and window
       start on its own ``tuser``, so the later antenna's last samples of
       the previous frame still go to that frame. Parity, constants and
       overrun are decided at the first ``tuser`` of the pair. Two
       ``tuser`` in the same cycle pair in the same way.
   * - Skew of 17 cycles or more
     - The pair times out at the end of the 16th cycle after the first
       ``tuser``, so a ``tuser`` 17 or more cycles later finds the bank
       set of an accepted pair free and its parity given back. The frame
       is dropped, the capture that started is stopped and
       ``MISALIGN_COUNT`` advances. The late ``tuser`` opens a new pair,
       which also times out and counts once more. No records are sent for
       either.
   * - A second ``tuser`` on the antenna that opened a pending pair, before
       the other antenna's
     - The pending pair is closed as unpaired and ``MISALIGN_COUNT``
       advances once. Its capture is stopped and, unless it was an
       overrun, its bank set is freed in that cycle. The second ``tuser``
       opens a new pair. A closed pair, unlike one that times out, does
       not give its parity back, so the new pair takes the other parity
       if that bank set is free. If it is held, the new pair takes the
       bank set just freed and is not an overrun. A ``tuser`` of the
       other antenna in the same cycle pairs with the new one.
       Release 1.1 gave the new pair the other parity alone, so it was
       dropped as an overrun while the engine held that parity.
   * - A further second ``tuser`` on the opening antenna of that new pair
     - Each second ``tuser`` closes the pair before it, advances
       ``MISALIGN_COUNT`` once and frees the bank set that the pair took,
       so the next new pair takes that bank set again while the engine
       holds the other.
   * - A second ``tuser`` on the opening antenna of a pair dropped as an
       overrun
     - Nothing is freed, because the dropped pair holds no bank set. The
       new pair is an overrun again if both bank sets are still held, and
       ``OVERRUN_COUNT`` and ``MISALIGN_COUNT`` each advance once.
   * - One antenna sends no frame
     - The other antenna's ``tuser`` times out as above. The engine does not
       wait for the missing window, and later frames are processed
       normally.
   * - ``tuser`` on an antenna before its previous frame's 2,048 window
       samples are written
     - The previous frame is dropped, its capture on the other antenna is
       stopped, ``INCOMPLETE_COUNT`` advances and its bank set is freed in
       the same cycle. The new ``tuser`` opens or pairs as usual. A pair
       that opens in that cycle takes the freed bank set if the bank set
       of the next parity is held, as when an antenna restarts after its
       partner's ``tuser`` while the engine holds the next parity. A
       window of the dropped frame that was complete, or that completes in
       that cycle, does not count for the new frame. Release 1.1 let the
       new pair take the freed bank set only when it had the next parity,
       so after the partner's ``tuser`` the new pair was dropped as an
       overrun while the engine held the next parity.
   * - A second ``tuser`` that closes a pending pair, and the other
       antenna's ``tuser`` before its previous frame's window samples are
       written, in the same cycle
     - Both frames are dropped and both bank sets are freed in that
       cycle. ``MISALIGN_COUNT`` and ``INCOMPLETE_COUNT`` each advance once,
       and the two ``tuser`` open one new pair on the next parity. If the
       closed pair was an overrun, only the incomplete frame's bank set is
       freed, and the new pair takes it.
   * - Frame on a bank set taken again, and the frame queue
     - The frame is ready when both of its own windows are complete, and
       is queued behind the frame that holds the other bank set. The
       engine takes it with the constants stored for its bank set.
   * - ``tuser`` while the core holds no valid constants
     - Ignored and not counted. That antenna's samples are ignored until
       its next accepted ``tuser``.
   * - ``tready`` low and a constants copy in the same cycle
     - Both hold the pipeline. The order is free and the records are
       unchanged.
   * - Ring reset with a commit pending
     - A commit not yet offered is cancelled. A set in flight is either
       copied by the core whole or not copied at all, because the
       committed set returns to its defaults only after the offer has
       been withdrawn. The core never takes a mixed set and keeps its
       active set.
   * - Core reset with a commit pending
     - The commit is not lost. After the release the core requests the
       committed set, and the ring offers the pending commit first, so
       the core ends with the newest committed set. A set that was in
       flight at the reset is copied again.
   * - Core and ring resets overlapping, either released first
     - The core requests the committed set whenever its active set is
       invalid and the handshake is idle, and the request waits while the
       ring is in reset. In either order the core ends with the ring's
       committed set (the defaults after a ring reset), and frames open
       only after that copy (Konya-DDCE Design Review, case L4).
   * - Ring reset in mid-packet
     - The node drops the rest of the packet and forwards nothing until
       it has seen ``ring_in_valid`` low. Downstream nodes see a run
       shorter than three bytes, which writes nothing.
   * - Core reset during a record packet
     - The packet ends without ``tlast``. ``m_axis_tvalid`` stays low
       until the first record of the next complete frame. The receiver
       is reset with the core (section 4).
   * - Status update between reads of one noise mean's bytes
     - Each byte is read when its packet passes the node. A host that
       needs a consistent value reads the four bytes twice and compares,
       because bytes read in separate packets can come from different
       frames.
