.. ----------------------------------------------------------------------
.. specification.rst: Konya-DDCE block specification
.. ----------------------------------------------------------------------

==============================
Konya-DDCE Specification
==============================

Konya-DDCE estimates the delay-Doppler channel of a two-antenna OTFS
receiver. It keeps the 32 guard rows of each frame, transforms each of
them along time with one shared 64-point FFT, finds the four strongest
paths per antenna, refines the Doppler of each path to 1/16 bin together
with its complex gain, and sends eight 64-bit path records per frame. The
block is one flat ASAP7 hard macro, ``konya_ddce``, with eight
``fakeram_256x128`` SRAMs, timed at 889 ps (1.125 GHz) on ``core_clk``.
Its ports, stream formats and registers are given in the Konya-DDCE
Interface.


1. Function and data flow
=========================

1.1 Frame and guard window
--------------------------

A frame contains 128 delay rows by 64 time slots per antenna. Samples
arrive slot by slot with the delay row fastest. Sample ``n = 128 k + r``
is row ``r`` of slot ``k``. The guard window is rows ``w`` to ``w + 31``,
where the window start ``w`` (0 to 96) is a frame constant. Window row
index ``j = r - w`` runs from 0 to 31. Only the 2,048 window samples of
each antenna are stored.

With rectangular windows the symplectic transform of a delay row reduces
to a 64-point DFT along time, as shown in "Low Complexity Implementation
of OTFS Transmitter using Fully Parallel and Pipelined Hardware
Architecture" (Journal of Signal Processing Systems, 2023), section 2,
equation 3. The transform is a radix-2² single-path delay-feedback
pipeline, the structure described in the paper on the radix-2² SDF
pipelined FFT for OFDM, section V.

1.2 Units
---------

The block contains six units, listed below in the order of the data
flow. Cell counts are estimates before the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 16 44 24 16

   * - Unit
     - Function
     - Main state
     - Estimate (cells)
   * - Window capture (two, ``ddce_capture``)
     - Port register, row and slot counters, clip, keeps rows ``w`` to
       ``w + 31``, packs four window rows of one slot into a 128-bit word
     - Three-sample stage, 128-bit word register
     - 2,000
   * - Window buffer (``ddce_window_buffer``)
     - Eight SRAM wrappers, bank select, read select from word to sample,
       registered read data
     - 8 x 256 x 128-bit SRAM
     - 1,500
   * - Doppler transform (``ddce_fft_reader``, ``ddce_fft64``)
     - 64-point radix-2² SDF FFT, decimation in frequency, three stage
       pairs, two pipelined complex multipliers, one sample per cycle
     - 63 complex feedback words
     - 13,000
   * - Path search (``ddce_path_search``)
     - Cell power, noise sum per antenna, Doppler local-maximum test on a
       one-row reorder buffer, top-four list, threshold
     - 64 x 32-bit row buffer
     - 7,500
   * - Refinement bank (``ddce_refine_bank``)
     - ``LANES`` lanes, each a phase generator with a quarter-wave table,
       a 16 x 14 complex multiplier and two 32-bit accumulators, with one
       result register per lane. One shared power and compare stage and
       the gain scaling.
     - 64 accumulator bits per lane
     - 4,000 per lane + 5,000
   * - Control (``ddce_ring_node``, ``ddce_const_cdc``,
       ``ddce_sequencer``, ``ddce_record_out``)
     - Configuration ring node on ``ring_clk``, frame constants and their
       crossing, frame sequencer, global enable, record output with a
       two-entry skid
     - Staging, committed and active constant sets, counters
     - 3,500

The total is about 45,000 cells at ``LANES`` = 3 before scan insertion
and repair. ``LANES`` is set within 2 to 4, after the first synthesis, to
the value that brings the count nearest 50,000 cells.

1.3 Data flow
-------------

Each capture writes whole 128-bit words into the bank of its antenna and
of the frame's parity. When both windows of a frame are complete, the
engine reads antenna 0's 32 rows and then antenna 1's 32 rows into the
transform, one sample per cycle. The path search forms the cell power,
sums it into the antenna's noise mean, tests each cell for a Doppler
local maximum, keeps the four strongest maxima and applies the threshold
when the antenna's last row has been searched. The refinement bank then
reads each kept path's row once per pass and broadcasts each time sample
to every lane. Each lane evaluates the row's spectrum at one of the 16
offsets around the peak. The best offset gives the fractional Doppler
and the gain, and the record output sends the frame's eight records.


2. Formats
==========

The Python reference model in ``model/`` defines the formats, and the
RTL is bit-exact against it. The rules below are the model's rules.
Arithmetic right shifts are used on signed values throughout.

2.1 Capture
-----------

Each 16-bit two's complement component (I and Q) of each input sample
is clipped from -32768 to -32767 at the capture, before it is written to
the SRAM. Everything downstream sees the symmetric range. A window-start
register value above 96 is used as 96.

2.2 Window buffer word
----------------------

A 128-bit word holds four samples of one slot, window rows ``4g`` to
``4g + 3``. Sample ``4g + i`` occupies bits ``[32i+31 : 32i]`` as
``{Q[15:0], I[15:0]}``. The word address is ``{k[5:0], g[2:0]}``. Bit
``k[5]`` selects the SRAM half ``h`` and the SRAM address is
``{k[4:0], g[2:0]}``.

2.3 Transform
-------------

For each window row ``j`` of an antenna, ``x[k]`` (``k`` = 0 to 63) is the
row's time series. The transform is defined on the vector by three stage
pairs on blocks of size ``M`` = 64, 16 and 4, with quarter ``Q = M/4``::

    for each block, for n in 0 .. Q-1:
        a0 = x[n]; a1 = x[n+Q]; a2 = x[n+2Q]; a3 = x[n+3Q]
        s0 = a0 + a2;  s1 = a1 + a3;  d0 = a0 - a2;  d1 = a1 - a3      (BF2I)
        y00 = s0 + s1; y01 = s0 - s1
        y10 = d0 + (-j) d1; y11 = d0 - (-j) d1                          (BF2II)
        out[n] = S(y00); out[n+Q] = S(y01); out[n+2Q] = S(y10); out[n+3Q] = S(y11)

    S(v) = (v + 1) >> 1 on each component (round half up)
    (-j)(a + jb) = b - ja

After the pairs on ``M`` = 64 and ``M`` = 16, but not after the last,
element ``out[n + qQ]`` is multiplied by the twiddle ``W^e`` with
``W = exp(-j 2 pi / 64)`` and ``e = n * [0, 2, 1, 3][q] * (64 / M)``. For
``e = 0`` the element passes unchanged. Otherwise the twiddle is
``C - jS`` with::

    C = min(32767, round(32768 cos(2 pi e / 64)))
    S = min(32767, round(32768 sin(2 pi e / 64)))      round = half away from zero
    re = (a C + b S + 16384) >> 15
    im = (b C - a S + 16384) >> 15                      for the input a + jb

The transform then recurses into each of the four sub-blocks of size
``Q``. The result ``out[m]`` (``m`` = 0 to 63) is the spectrum in
bit-reversed order, with position ``m`` carrying bin ``d = bitrev6(m)``. The
SDF hardware emits ``out[m]`` in stream order ``m`` = 0 to 63.

The word lengths follow from the growth of the full-scale clipped input.
Each stage pair adds two bits and drops one by its scaling, and each
twiddle multiplier can grow a component by the square root of two. The
widths, in two's complement, are given in the following table. The model
asserts that each value fits its width.

=====================  =======
Point                  Width
=====================  =======
Input (after clip)     16
After pair 1           17
After multiplier 1     18
After pair 2           19
After multiplier 2     19
After pair 3 (output)  20
=====================  =======

The output bound is 64 x sqrt(2) x 32,767 / 8 = 370,716, which fits 20
bits. The full-scale clipped tone of the Konya-DDCE Design Review,
finding R3, reaches 92,679 after the first multiplier and 333,491 at bin 1.

2.4 Cell power and noise mean
-----------------------------

The cell power is ``P = (X_re² + X_im²) >> 6``, unsigned 32-bit. It stays
below 2³² for any clipped input. The noise mean of antenna ``a`` is the
sum of ``P`` over the antenna's 2,048 cells shifted right by 11, kept as
32 bits.

2.5 Local maximum, top four and threshold
-----------------------------------------

Cell ``(j, d)`` is a local maximum when, for each cyclic neighbour ``e``
in ``{(d-1) mod 64, (d+1) mod 64}``, either ``P[j][d] > P[j][e]``, or
``P[j][d] == P[j][e]`` and ``d < e``.

The top-four list of an antenna holds the four largest local maxima by
the key (``P`` descending, then index ``64 j + d`` ascending), in that
order. Fewer than four local maxima leave empty slots.

The threshold factor ``T`` is unsigned 4.4 (8 bits). A list entry is kept
when ``16 P > mean x T``, an exact integer compare of 36 bits against 40
bits. An entry that fails, or an empty slot, gives a null record. Kept
entries keep their order, and slot ``i`` of the list becomes record ``i``
of the antenna.

2.6 Phasor table
----------------

The quarter-wave table is ``Tq[i] = floor(8191 sin(2 pi i / 1024) + 0.5)``
for ``i`` = 0 to 256 (``Tq[256] = 8191``). The RTL stores the 256
entries for ``i`` = 0 to 255 and produces 8191 for index 256. For a 10-bit
phase ``phi``, the quadrant is ``u = phi >> 8`` and ``i = phi & 255``.
The 14-bit signed sine and cosine are given in the following table.

========  ===============  ===============
``u``     sin              cos
========  ===============  ===============
0         ``Tq[i]``        ``Tq[256-i]``
1         ``Tq[256-i]``    ``-Tq[i]``
2         ``-Tq[i]``       ``-Tq[256-i]``
3         ``-Tq[256-i]``   ``Tq[i]``
========  ===============  ===============

2.7 Refinement and gain
-----------------------

For a kept path (antenna ``a``, row ``j``, bin ``d``) the offsets are
``o`` = -8 to +7, with offset index ``o_idx = o + 8``. The step is
``(16 d + o) mod 1024`` and the phase of slot ``k`` is
``phi_k = (k x step) mod 1024``. ``x[k]`` is the clipped time sample of
row ``j``, slot ``k``, read from the window buffer::

    re_term = (xI cos + xQ sin + 8) >> 4
    im_term = (xQ cos - xI sin + 8) >> 4
    A_re = sum over k of re_term      (32-bit signed)
    A_im = sum over k of im_term      (32-bit signed)
    power(o) = A_re² + A_im²          (unsigned 64-bit)

The sum of 64 terms, each below 2.4 x 10^7 in magnitude, cannot overflow
the 32-bit accumulators. The best offset has the largest ``power(o)``,
with ties to the lower ``o_idx``. With the frame's pilot scale ``s`` (0
to 31) the gain is ``g = A`` for ``s = 0`` and
``g = (A + (1 << (s-1))) >> s`` otherwise, for the real and imaginary
parts of the best offset's accumulators, saturated to -32,768 to 32,767.

2.8 Record fields
-----------------

The record layout is given in the Konya-DDCE Interface, section 4. Its
fields are computed as follows:

* The Doppler field is ``(16 d + o_best) mod 1024``. Read as 10-bit two's
  complement it is the Doppler in 1/16 bin.
* The power field is a float of the cell power ``P`` of the path. With
  ``E = max(0, msb(P) - 10)`` and ``M = P >> E`` (11 bits), the field is
  ``{E[4:0], M[10:0]}``. ``P = 0`` gives 0.
* A null record carries the antenna bit, and every other bit is 0.

Each processed frame gives exactly eight records: antenna 0's slots 0 to
3, then antenna 1's slots 0 to 3.


3. Frame schedule
=================

3.1 Frame opening
-----------------

A frame opens when a ``tuser`` arrives on either antenna with no pair
pending, or on the antenna that opened the pending pair. At that moment
the sequencer takes, for both antennas, the frame's parity, its
constants and the overrun decision:

* The next parity is the one that the last accepted pair did not take.
  It is 0 for the first pair after a core reset, and a pair dropped by an
  overrun does not advance it. A pair that times out gives its parity
  back, so the next pair takes it again. A pair closed by a second
  ``tuser`` on its opening antenna does not.
* The pair takes the bank set of the next parity if it is free, and
  otherwise the bank set of the other parity if that one is free. A bank
  set freed in the same cycle, by the pair that the ``tuser`` closes or by
  a frame dropped as incomplete, counts as free. If both bank sets are
  held, the pair is dropped as an overrun. Release 1.1 took the next
  parity alone, so a pair was dropped as an overrun while the engine held
  that parity, although the other bank set had just been freed.
* The core's active constant set (window start, threshold factor and
  pilot scale) is copied into the register set of the parity taken and
  stays with the frame to its last record. The pilot scale and the record
  fields travel with each path to the gain stage, and a later frame
  opening cannot change them.

Each antenna switches its own counters, parity and window start on its
own ``tuser``. Samples of the previous frame still arriving on the later
antenna therefore go to the previous frame. The pairing window, the drop
rules and their counters are given in the Konya-DDCE Interface,
section 8.

3.2 Processing order
--------------------

A frame whose two windows are complete is ready, and ``FRAME_COUNT``
advances. The engine takes one ready frame at a time, oldest first. It
starts the transform of antenna 0 at the next cycle in which its
free-running sample counter is 0, reads antenna 0's rows 0 to 31 and
then antenna 1's rows 0 to 31 back to back, each row as ``k`` = 0 to 63.
The refinement of antenna 0 starts when antenna 0's list is ready and
runs while the transform reads antenna 1. The refinement of antenna 1
follows.

A pass reads a path's row once (64 samples) and evaluates ``LANES``
offsets, so a kept path needs ``ceil(16 / LANES)`` passes and a null slot
needs none. Each lane loads its accumulators into its result register at
the end of a pass, and the shared power and compare stage works through
the result registers during the next pass.

The frame's bank set is freed when the last refinement read of antenna 1
has been issued, or, when antenna 1's list has no kept entry, once that
list is ready and antenna 0's refinement reads have been issued. The free
comes 7 to 34 enabled cycles before the frame's last record is presented,
counted at the pins from the last cycle in which a first ``tuser`` finds
the bank set held to the first cycle in which ``m_axis_tvalid`` carries
the record. The next frame can start after that.

3.3 Step table
--------------

The transform takes 2 x 32 x 64 = 4,096 cycles per frame. The refinement
of one antenna with four kept paths takes ``4 x ceil(16/LANES) x 64``
cycles, which is 2,048, 1,536 and 1,024 cycles at ``LANES`` = 2, 3 and 4.
The following table gives the cycle at which each step ends, counted from
the frame's last window sample, with four kept paths on each antenna.

.. list-table::
   :header-rows: 1
   :widths: 58 14 14 14

   * - Step
     - ``LANES`` = 2
     - 3
     - 4
   * - Transform of antenna 0 (2,048 cycles), pipeline, last row searched,
       threshold
     - 2,210
     - 2,210
     - 2,210
   * - Refinement of antenna 0, during the transform of antenna 1
     - 4,320
     - 3,810
     - 3,300
   * - Transform of antenna 1 and its search
     - 4,260
     - 4,260
     - 4,260
   * - Refinement of antenna 1 and the last record
     - 6,440
     - 5,870
     - 5,360

The transform reads antenna 1 directly after antenna 0. The refinement
of antenna 0 starts when antenna 0's list is ready, and the refinement of
antenna 1 starts when both the refinement reads of antenna 0 and antenna
1's list are done. About 160 cycles of fixed delay (start alignment, read
path, transform pipeline and the search's row buffer) follow each
antenna's transform reads. The power and compare of the last pass, the
gain and the record output follow the last refinement read, so the bank
set is freed 27, 25 and 31 enabled cycles before antenna 1's last kept
record is presented at ``LANES`` = 2, 3 and 4, with ``m_axis_tready``
high. When antenna 1 keeps no path and antenna 0's records are already
out, the free comes 4 enabled cycles before antenna 1's first record.
The workload run measures the frame period and latency (section 9).

3.4 Margins
-----------

At 983.04 MS/s a frame of 8,192 samples lasts 8.333 us, which is 9,375
cycles of ``core_clk``. The specification's limits are one two-antenna
frame per 9,375 cycles and at most 8,600 cycles from a frame's last
window sample to its last record without backpressure. The margins that
follow from section 3.3 are given in the following table.

=========  ==========  ===========  ==================  ===============
``LANES``  Refinement  Last record  Latency margin      Idle margin
           per frame                (against 8,600)     (against 9,375)
=========  ==========  ===========  ==================  ===============
2          4,096       6,440        2,160               2,935
3          3,072       5,870        2,730               3,505
4          2,048       5,360        3,240               4,015
=========  ==========  ===========  ==================  ===============

The idle margin is the time per frame in which the engine waits. A
``tready`` stall of up to that length delays records but loses no frame.
Frame ``f + 2`` reuses the bank set of frame ``f`` and opens at least
about 9,375 cycles after frame ``f``'s last window sample. The same
figure is therefore also the margin against an overrun. Both margins
exceed 2,000 cycles at all three lane counts, which covers the
uncertainty of the fixed delays.


4. Window buffer
================

4.1 Organisation
----------------

The buffer holds two frames (parity ``p``) of two antennas. Bank
``(a, p)`` is two SRAMs, halves ``h`` = 0 and 1, holding the 2,048 window
samples of antenna ``a`` as 512 words. The SRAM index is
``4a + 2p + h`` and the instance is ``u_window_buffer.u_bank_<index>.u_ram``.
The following table gives the assignment.

=====  =========  ========  ======  =================================
Index  Antenna a  Parity p  Half h  Slots held
=====  =========  ========  ======  =================================
0      0          0         0       0 to 31
1      0          0         1       32 to 63
2      0          1         0       0 to 31
3      0          1         1       32 to 63
4      1          0         0       0 to 31
5      1          0         1       32 to 63
6      1          1         0       0 to 31
7      1          1         1       32 to 63
=====  =========  ========  ======  =================================

Because the SRAM has no write mask, each word is written whole and once. The
capture therefore needs only a three-sample stage in front of its word
register. Readers fetch one word per sample and select one of its four
samples.

4.2 Access rules
----------------

Writes go only to the parity being captured and reads only to the other
parity, so a write and a read never meet on one SRAM. The transform and
the refinement bank read at the same time only from different antennas.
Both rules are checked by assertions in the window buffer. A read
request sampled at enabled edge ``n`` is answered after enabled edge
``n + 2`` (request register, SRAM, read-data register).

4.3 Re-read while the enable is low
-----------------------------------

The SRAM is a pipeline stage that ``pipe_en`` cannot hold, because its
clock is not gated and its read data is lost after a cycle with
``ce_in`` low. While ``pipe_en`` is low, each reader therefore drives
``addr_in`` with the address whose data its read-data register has still
to take (the previous value of its address register) and keeps ``ce_in``
high. The word in flight is read again, and no sample is lost or repeated
(Konya-DDCE Design Review, finding R1).


5. Global enable
================

One registered enable, ``pipe_en`` in ``ddce_record_out``, holds every
register of the transform reader, the window-buffer read path, the
transform, the search, the refinement bank and the record producer. Its
reset value is 1, so that a synchronous reset reaches the registers
behind the clock gates. Its next value is the AND of three terms:

* the skid register is empty after this edge,
* ``m_axis_tvalid`` is not waiting with ``m_axis_tready`` low in this
  cycle,
* ``copy_request`` is low.

With this rule ``pipe_en = 1`` implies that the skid register is empty,
so the record produced at an enabled edge always has room. The enable
drops in the cycle after ``tready`` falls while a record waits, and for
the one cycle in which the core copies a committed constant set
(section 6.4).

``pipe_en`` reaches the pipeline through the enable pins of
``ddce_clock_gate`` instances (``ICGx1_ASAP7_75t_L``, one per 16 to 64
flops), so it drives a few hundred loads rather than ten thousand. The
capture, the pairing logic of the sequencer, the ring node, the
crossings and the record output register are not gated. The broadcast
sample is registered again in each lane. No multicycle or false-path
exception covers the enable, the broadcast sample or the threshold.


6. Clocks and resets
====================

6.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods by mode are
given in the following table.

=============  =========  =========  ================================
Clock          ``func``   ``shift``  Domain
=============  =========  =========  ================================
``core_clk``   889 ps     4 ns       Capture, engine, record output
``ring_clk``   10 ns      4 ns       Ring node, ring side of crossings
=============  =========  =========  ================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps. Two handshakes
cross between the domains, the constants handshake and the status
handshake (sections 6.4 and 6.5). Their request and acknowledge levels,
and ``active_valid`` for the ``COMMIT`` register, pass through
``ddce_sync`` two-flop synchronizers. The constant set and the status
hold register cross as data that the handshake holds stable while it is
sampled.

6.2 Reset synchronization
-------------------------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
pins. Each is synchronized in its own domain by ``ddce_reset_sync``, two
plain flops, and used synchronously inside as ``reset``, active high,
because the ASAP7 scan flops have no reset pin. With the pin changed
clear of a clock edge, ``reset`` is asserted at the second rising edge of
the domain's clock after the pin falls and released at the second rising
edge after the pin rises. The pin must be held low for at least four
cycles of its clock with the clock running, so that ``reset`` lasts the
two edges that it needs to reach the registers behind the clock gates.
SRAM contents are not reset, and none is read before it is written in a
frame. The release latency and the first transfer accepted at each port
are given in the Konya-DDCE Interface, section 2.

6.3 Reset of one domain alone
-----------------------------

A core reset alone discards the frames in progress, clears the four
status counters and the noise means, holds ``m_axis_tvalid`` low and
marks the core's active constants invalid. The core then asks the ring
domain for the committed set, and the capture opens no frame until that
copy is done. A ring reset alone returns the ring registers to their
defaults, while the core keeps its active constants until the next
commit. Either reset leaves both sides of each handshake idle.

6.4 Constants crossing
----------------------

The ring side holds the staging set ``S``, the committed set ``C``, the
level ``offer`` and the flag ``commit_pending``. A write to ``COMMIT``
sets ``commit_pending``. The ring side acts at each ``ring_clk`` edge as
follows:

* When ``offer`` and ``ack_sync`` are both 0 and ``commit_pending`` is
  set, ``C`` takes ``S``, ``commit_pending`` clears and ``offer`` rises.
* When ``offer`` and ``ack_sync`` are both 0, no commit is pending and
  ``fetch_sync`` is 1, ``offer`` rises with ``C`` unchanged.
* When ``offer`` and ``ack_sync`` are both 1, ``offer`` falls.

A ring reset returns ``S`` to its defaults at once, but ``C`` returns to
its defaults only at an edge at which ``offer`` is already 0, so a set in
flight never changes under the core.

The core side holds the active set ``A``, ``active_valid``, ``ack`` and
the registered request ``fetch = NOT active_valid``. When ``offer_sync``
is 1, ``ack`` is 0 and no copy is in progress, ``copy_request`` rises and
``pipe_en`` falls in the next cycle. In that cycle ``A`` takes ``C``,
``active_valid`` and ``ack`` rise, and ``copy_request`` falls. When
``offer_sync`` is 0 and ``ack`` is 1, ``ack`` falls. A core reset clears
``active_valid`` and ``ack``. Because ``fetch`` is a level, the core
keeps asking for the committed set until it holds a valid one, whatever
the order in which the two resets are released (Konya-DDCE Design
Review, case L4).

6.5 Status crossing
-------------------

The status uses a four-phase handshake with a hold register. The core
loads the hold register (four counters and two noise means) each time
the handshake is idle and raises ``status_req`` when ``status_ack_sync``
is 0. The ring side copies the hold register into its status registers
when ``req_sync`` is 1 and its ``ack`` is 0, and then raises ``ack``. The
core lowers ``status_req`` on ``ack_sync``, and the ring side lowers
``ack`` when ``req_sync`` is 0. After a core reset the core starts no
transfer for 63 cycles, so that a request cut short by the reset has
cleared the ring side first. The timing seen at the ring is given in the
Konya-DDCE Interface, section 6.


7. Floorplan
============

7.1 Outline
-----------

The outline is a rectangle with ``W = 1.6 H``. The starting utilization
is 53%, taken as the placed standard-cell area ``A_cells`` (scan flops
in, before repair) plus the SRAM area over the outline less the
keep-out. The SRAMs take 8 x 16.72 x 84 um = 11,236 um². The keep-out is
one third of the width by 0.2 of the height, or 1/15 of the outline, so::

    0.53 x (14/15) x W H = A_cells + 11,236 um²
    W H = (A_cells + 11,236 um²) / 0.4947

At 6,000 um² of cells, for example, the outline is about 236 x 148 um.
The flow applies the formula to the core and adds the core margins
around it. The outline is fixed at RTL freeze, declared at commit
60776f4, whose synthesized netlist is the same, byte for byte, as that of
commit d07b1ec. The following table gives its values for the frozen
netlist, as the synthesis and floorplan of d07b1ec (``make floorplan``)
measured them.

=======================  ==================================  ===========================
Quantity                 Rule                                Value
=======================  ==================================  ===========================
``LANES``                nearest 50,000 cells                2
``A_cells``              floorplan netlist with scan flops   9,731 um² (62,908 cells)
Core                     formula above                       260.928 x 162.540 um
Width ``W``              core and margins, ``1.6 H``         262.008 um
Height ``H``             core and margins                    163.728 um
Die area ``W H``                                             42,898 um²
Keep-out                 ``W/3`` x ``0.2 H``, on the grid    x 87.318 to 174.690 um,
                                                             y 0 to 32.940 um
=======================  ==================================  ===========================

7.2 Keep-out
------------

The keep-out is the middle third of the south edge, ``0.2 H`` deep, and
is reserved for the ADC sampling-clock PLL. It is a hard placement
blockage and a routing blockage on M1 to M7. Only the M8 and M9 grid
crosses it.

7.3 SRAM wall
-------------

The SRAMs (16.72 x 84 um, pins on one long edge on M4) stand flush with
the north edge as four facing pairs. In each pair the west SRAM (half 0)
is mirrored (MY) and the east one (half 1) is unmirrored (R0), so both
halves of a bank face one 14-um channel. The channel holds the bank's
read select, write fan-out, registers and hold buffers. Antenna 0's
banks are the two western pairs and antenna 1's the two eastern pairs,
with a 10-um gap between the groups for the ring pins. From west to
east the order is index 0, 1, 2, 3, gap, 4, 5, 6, 7. The wall stands
within half a strap pitch (2.7 um) of the middle of the outline, at the
place where each column of SRAM pins is furthest from the M5 straps of
the power grid, because a strap over a pin column leaves the router no
way down to those pins. At the current outline the wall starts at
x = 32.886 um and every pin column is 0.374 um clear of a strap. The
SRAM's pins lie on its own 0.048-um grid, so the wall stands on a
multiple of the M4 track pitch, up to one pitch below the core's north
edge (24 nm at the current outline), which puts every SRAM pin on an M4
track.

A 14-um channel has about 390 M3 tracks (36-nm pitch) and 290 M5 tracks
(48-nm pitch) for the bank's 540 or so pin nets, most of which end in the
channel. The width of the wall is budgeted in the following table.

==============================  =====  ==========  ============
Item                            Count  Width (um)  Total (um)
==============================  =====  ==========  ============
SRAM                            8      16.72       133.8
Bank channel                    4      14          56.0
Ring pin gap                    1      10          10.0
Halos and edge clearance                           about 10
Wall                                               about 210
==============================  =====  ==========  ============

The wall fits whenever ``W`` is at least 210 um, that is whenever
``A_cells`` is at least about 2,400 um². This holds at all three lane
counts (``W`` is about 232 um at ``LANES`` = 2 with the estimated cell
area). The keep-out stays clear of the
SRAMs while ``0.2 H < H - 84 um``, that is for ``H`` above 105 um.

7.4 Logic band
--------------

The logic band below the SRAMs is ``H - 84`` um tall, about 64 um at the
example outline. It follows the data flow from west to east: the captures
at the west pins, the transform in the west third, the path search and
the sequencer over the keep-out, and the refinement bank and the record
output in the east third at the record pins. The density of each region
is checked at placement for the chosen ``LANES``, and the boundary
between the search and the bank moves west where the bank needs room
(Konya-DDCE Design Review, finding R9).

7.5 Pins
--------

Pins are placed by side as the following table gives. Signals route on
M1 to M7.

=========  ==================================================  =====
Edge       Pins                                                Count
=========  ==================================================  =====
West       ``s0_axis_*``, ``s1_axis_*``, and ``core_clk`` and  70
           ``core_rst_n`` at the middle of the logic band
East       ``m_axis_*``                                        67
North      ``ring_*``, in the gap between the SRAM groups      20
South      ``scan_en``, ``scan_in``, ``scan_out``, in the      17
           west third
=========  ==================================================  =====

7.6 Power grid
--------------

The grid consists of M1 and M2 rails along the rows, M5, M6 and M7
straps, and M8 and M9 straps, each layer joined to the next one that it
crosses; no via stack skips a strap layer, since a stack from M5 straight
to M8 leaves M6 and M7 pads as tall as the M8 strap, over the kit's
640-nm maximum M6 width. The M8 and M9 straps are the only grid layers
that cross the keep-out. The supply pins are the M9 straps. The static IR drop
must stay within 3% per rail, 19 mV at 0.63 V, with each SRAM taken at
2.5 mW, its figure when accessed every cycle.

7.7 SRAM clock offset
---------------------

The SRAM clock pins are hung on the register clock tree early, by at
least 60 ps at the fast corner and about 100 ps at the slow corner. The
SRAM's 50-ps hold is then met on the 1,104 SRAM inputs without a buffer
string on each, because data launched at the same edge reaches an SRAM
input at least 52 ps (the offset less 8 ps of hold uncertainty) plus the
register's clock-to-output delay after the SRAM's clock. The read access
gains the same offset. The input setup is budgeted with the offset,
which leaves about 889 - 27 - 100 - 55 = 707 ps at the slow corner for
the path from a register to an SRAM input. The 55-ps setup is the SRAM
model's 50 ps with its 10% derate, which makes this figure an
estimate. The channels keep room for hold buffers where the offset falls
short (Konya-DDCE Design Review, finding R8).

The SRAM clock pins sit at the north end of the wall, some 80 um from the
register tree in the logic band. The flow therefore takes them off the
clock net before the tree is built and, once it is built, gives each
facing pair one buffer in its channel beside the two pins. That buffer
is fed from the nearest buffer of the free ``core_clk`` tree that leads
the register mean by enough for both pins to lead it by 65 ps at the fast
corner at placement, which leaves 5 ps for routing. Each branch behind a
clock gate is balanced against the free branches by the tree builder,
and the flow reports the gated and free arrivals at both corners.


8. Test
=======

8.1 Scan chains
---------------

The design uses full scan with eight chains. Chains 0 to 6 are on
``core_clk`` and chain 7 is on ``ring_clk``, so no chain crosses a clock
domain and none needs a lock-up latch. The flow replaces every flop by an
``SDFH`` scan flop of the same drive before placement, except the first
stage of each of the eight synchronizers, which stays a plain flop so
that its only input is the signal from the other domain. The test enable
of every clock gate is ``scan_en``, so the gated branches shift too.

The chains are stitched by location after global placement. The
``core_clk`` flops are divided into seven stripes of equal count from
west to east, and each chain runs north through the west half of its
stripe and south through the east half, in bands 5 um high, so that both
of its ends lie near the scan pins in the west third of the south edge.
Chain 7 runs through the ``ring_clk`` flops in the same bands. The scan
flop has only an inverted output (``QN``), so every link inverts, and a
chain of ``n`` flops gives its input at ``scan_out`` after ``n`` shift
cycles, inverted when ``n`` is odd. Each scan port has its own buffer.
The RTL ties ``scan_out`` low, and the flow removes those tie cells.

``scan_en`` drives the SE pins of the 11,594 scan flops and the 241 clock
gates. The flow buffers it along one path of 258 buffers, 35 levels deep,
which misses the shift budget by 2.4 ns at the slow corner (R25). An ECO
on each routed database that is signed off feeds the buffers at every
sixth level of that path, 45 of them, from a tree of nine new ``BUFx8``,
one driving eight and each of those driving five or six. Every SE pin is
then reached through at most nine buffers, where it passed up to 36. The
start's buffers, their SE pins and every other cell keep their places.

8.2 Modes
---------

Timing is signed off in two modes, given in the following table.

==========  ================================  ===============================
Mode        Clocks and ``scan_en``            Port budgets
==========  ================================  ===============================
``func``    ``core_clk`` 889 ps,              As in the Konya-DDCE Interface,
            ``ring_clk`` 10 ns,               section 1
            ``scan_en`` held at 0
``shift``   both 4 ns, ``scan_en`` timed      40% of the period on every port
            as an input
==========  ================================  ===============================

The ring's 4.5-ns budget therefore binds only in ``func``
(Konya-DDCE Design Review, finding R7). In ``shift``, ``scan_en`` is
timed against ``core_clk`` to every SE pin, setup and hold, and both
inputs of every scan flop are timed at 4 ns. Its paths to the
``ring_clk`` flops and clock gates are a crossing, bounded to one shift
period from the ``core_clk`` edge without a hold check. ``func`` holds
``scan_en`` at 0 and times none of its paths.


9. Verification
===============

The reference model and this specification come before the RTL. The
self-checking top-level testbench is written from the specification by
an engineer other than the RTL's author and compares the records with
vectors from the model. The sustained workload run drives six frames back
to back at 8,192 samples per 9,375 cycles on both antennas and prints
``FIGURE frame_cycles N`` (cycles between the first samples of
consecutive frames, printed only when every frame's records matched) and
``FIGURE latency_cycles N`` (the largest number of cycles from a frame's
last window sample to its last record). The specification's limits hold
them to 9,375 and 8,600. The runs that cover each hazard are listed in
the Konya-DDCE Design Review.

The measured frame period and latency, and every other figure of the
implementation, are given with the run that made them in the README and
in runs/.

9.1 Estimates
-------------

The SRAM's views are an abstract with one typical characterization. Its
delays, setup and hold times, pin capacitances and internal power are
the same at every corner, it has no leakage figure, and its layout is a
black box of pins and obstructions. The timing of the slow and fast
corners therefore takes its typical figures with a 10% derate, and every
figure that rests on them is an estimate. The following table lists
them, each on its own row.

=========================================  ====================================
Figure                                     What of the SRAM's view it rests on
=========================================  ====================================
Setup slack of paths into and out of the   Setup time and clock-to-output delay
SRAMs                                      at the typical corner, derated
Hold slack of paths into the SRAMs         Hold time at the typical corner,
                                           derated
SRAM clock lead at the fast and slow       Clock pin capacitance at the
corners (section 7.7)                      typical corner
Power at the sustained workload            Internal power at the typical corner,
                                           no leakage
Static IR drop (section 7.6)               Each SRAM taken at 2.5 mW
Timing models of the macro                 Arcs through the SRAMs
=========================================  ====================================
