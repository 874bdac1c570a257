.. ----------------------------------------------------------------------
.. integration.rst: Konya-DDCE integration notes for the SoC
.. ----------------------------------------------------------------------

==============================
Konya-DDCE Integration Notes
==============================

Konya-DDCE is one flat ASAP7 hard macro, ``konya_ddce``, with eight
``fakeram_256x128`` SRAMs inside. The SoC carries one instance. It takes
two antenna sample streams from the decimator on ``core_clk`` (889 ps),
sends path records to the detector on ``core_clk``, and is configured
over a daisy-chained ring on ``ring_clk`` (10 ns). Ports, streams and
registers are specified in the Konya-DDCE Interface, and the floorplan
and clocking in the Konya-DDCE Specification, sections 6 and 7.

These notes are for release 1.1 (commit 493ed20). Its figures come from
run R22, the recording run of release 1.1, whose final database the
release run R23 built again from a clean checkout of 493ed20 (run
records of R22 and R23). The outline, keep-out, pin map and supply
straps of section 1 and 2.1 were read on run R15 of release 1.0; release
1.1 keeps its floorplan, and ``make pin-map`` on R22's final database
gave the same pins, straps and keep-out, and the floorplan and keep-out
check passed on R22. Release 1.0's figures (runs R15 and R16, commit 180c17f) stand
where a table gives both releases. Each figure names the run that made
it. Figures that rest on the SRAM's
typical-only view are estimates and are listed again in section 8.


1. Outline, keep-out and pins
=============================

1.1 Outline and keep-out
------------------------

The outline is a rectangle with ``W = 1.6 H``, fixed at the RTL freeze
(commit 60776f4). The middle third of the south edge, 20% of the height
deep, is a keep-out for the ADC sampling-clock PLL, which the SoC places
there. The following table gives the outline and the keep-out as the
final database of run R15 holds them (``make pin-map``), in um from the
south-west corner of the outline.

==========================  =========================================  ====
Item                        Value                                      Run
==========================  =========================================  ====
Outline                     262.008 x 163.728 um (42,898 um²)          R15
Keep-out                    x 87.318 to 174.690, y 0 to 32.940         R15
Routing obstructed in it    M1 to M7                                   R15
Cells in the keep-out       0                                          R15
Shapes crossing it          2 M8 and 4 M9 straps of each supply net    R15
==========================  =========================================  ====

The macro has no cells and no routing on M1 to M7 in the keep-out. Only
its M8 and M9 power straps cross it, so the PLL must route below M8 there and
leave through the south edge. The macro's signals route on M1 to M7.

The abstract LEF obstructs the whole outline on M8 and M9, and the
outline less the keep-out on M1 to M7 and the threshold-voltage layers,
so the SoC's tools see the keep-out open below M8 for the PLL.

1.2 Pin map
-----------

Signal pins are placed by side to suit the neighbours. Each pin is
0.024 um wide along the edge and 0.192 um deep, on M4 on the west and
east edges and on M5 on the north and south edges, centred on a track.
Within a group the pins lie in name order, bus bits in ascending index,
from the south end of the west and east edges and from the west end of
the north and south edges. The following table gives the pin centres of
each group as ``make pin-map`` read them from the final database of run
R15. The pitch varies by one track, because each pin is moved to its
nearest track.

===============================  ====  =====  =====  ==========  ==========  ==============  ====
Group                            Pins  Edge   Layer  First (um)  Last (um)   Pitch (um)      Run
===============================  ====  =====  =====  ==========  ==========  ==============  ====
``s0_axis_*``                    34    West   M4     3.996       35.532      0.912 to 0.960  R15
``core_clk``, ``core_rst_n``     2     West   M4     39.036      40.044      1.008           R15
``s1_axis_*``                    34    West   M4     43.548      75.036      0.912 to 0.960  R15
``m_axis_*``                     67    East   M4     3.996       75.036      1.056 to 1.104  R15
``ring_*``                       20    North  M5     129.756     135.756     0.288 to 0.336  R15
``scan_*``                       17    South  M5     3.996       83.340      4.944 to 4.992  R15
===============================  ====  =====  =====  ==========  ==========  ==============  ====

The west and east pins stay below the SRAM wall along the north edge.
The ring pins lie in the 10-um gap between the two SRAM groups and are
ordered ``ring_clk``,
``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_out_data[7:0]``,
``ring_out_valid`` and ``ring_rst_n``. The scan pins lie west of the
keep-out and are ordered ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]``.

The neighbours are placed as follows:

* The decimator abuts the west edge and drives both sample streams.
* The detector that takes the path records sits across the die, and the
  SoC routes the east pins to it.
* The ring wiring reaches the north edge through the gap in the SRAM
  wall.
* The test wiring reaches the south edge west of the keep-out.


2. Power
========

2.1 Supply straps
-----------------

The power grid is the same in every run. The following table gives its
layers. Widths, spacings and
pitches are in um, the spacing is between the VDD and the VSS strap of
one pair, and the pitch is from one pair to the next.

=====  ==========  =====  =======  =====  ===================================
Layer  Direction   Width  Spacing  Pitch  Role
=====  ==========  =====  =======  =====  ===================================
M1     horizontal  0.018           0.54   Rails along the cell rows
M2     horizontal  0.018           0.54   Rails over the M1 rails
M5     vertical    0.120  0.072    5.4    Straps, also feeding the SRAMs'
                                          M4 supply pins
M6     horizontal  0.288  0.096    5.4    Straps
M7     vertical    0.544  0.500    10.8   Straps, from M6 up to M8
M8     horizontal  1.600  1.000    21.6   Straps, crossing the keep-out
M9     vertical    1.600  1.000    21.6   Supply pins, crossing the keep-out
=====  ==========  =====  =======  =====  ===================================

Each layer is joined by vias to the next strap layer that it crosses,
and no via stack skips a strap layer.

2.2 Connection to the SoC grid
------------------------------

The supply pins are the M9 straps, and the SoC grid connects to them on
M9. The following table gives the pin straps as ``make pin-map`` read
them from the final database of run R15. Offsets are strap centres from
the west edge of the outline.

=====  ======  =====  =================  ==========  ==========  ==========  ====
Net    Straps  Layer  Width x length     First (um)  Last (um)   Pitch (um)  Run
=====  ======  =====  =================  ==========  ==========  ==========  ====
VSS    12      M9     1.600 x 162.558    5.940       243.540     21.600      R15
VDD    12      M9     1.600 x 162.558    8.540       246.140     21.600      R15
=====  ======  =====  =================  ==========  ==========  ==========  ====

The straps run from y = 0.531 um to y = 163.089 um. The SoC's M9 straps
over the macro must lie on these pins, and every one of the 24 straps
must be connected, because the macro's IR drop below was computed with
each strap held at the supply along its whole length. Any other M8 or M9
wire of the SoC must stay off the outline.

2.3 Static IR drop
------------------

The limit is 3% of the 0.63-V supply per rail (18.9 mV), with each SRAM
taken at 2.5 mW. Because the drops of the macro and of the SoC grid add,
the SoC's grid may drop only what the macro leaves, counted from its
supply to the macro's M9 pins. The following table gives the macro's
worst drop from the ``ir`` check of run R22 (static, with ideal supplies
on the 12 M9 pin straps of each net) and the share left to the SoC. Both
figures are estimates (section 8).

=====  =====================  ==========================  =====================  ====
Rail   Macro's worst drop     At                          Left to the SoC grid   Run
=====  =====================  ==========================  =====================  ====
VDD    1.062% (7.4 mV)        (235.224, 89.910) um        1.938% (12.2 mV)       R22
VSS    0.888% (6.2 mV)        (9.504, 61.560) um          2.112% (13.3 mV)       R22
=====  =====================  ==========================  =====================  ====

Where one figure must serve both rails, the SoC grid must hold its drop
to the macro within 1.938% (12.2 mV), the share of the worse rail (R22;
1.715% in release 1.0, R15).


3. Clocks, port timing and resets
=================================

3.1 Clocks
----------

The macro needs the two clocks given in the following table. They are
asynchronous to each other, and the macro contains the synchronizers for
every crossing between them. Setup uncertainty is 27 ps and hold
uncertainty 8 ps in both modes.

==============  ===========  ===========  ============================
Clock           ``func``     ``shift``    Source
==============  ===========  ===========  ============================
``core_clk``    889 ps       4 ns         SoC core clock, west edge
``ring_clk``    10 ns        4 ns         Ring clock, north edge
==============  ===========  ===========  ============================

3.2 Clock insertion delay
-------------------------

The clock trees of the macro are built from its clock pins. The
following table gives the insertion delay from each clock pin to the
registers and to the SRAM clock pins, as ``make clock-report`` gave it on
the final database of run R22 with extracted parasitics (``core_clk``),
and as the ``clocks`` check of the sign-off command gave it
(``ring_clk``). Each arrival is midway between the early and the late
path with 5% OCV. The SRAM arrivals are the register mean less the SRAM
lead that the report gives.

===========================================  ======  =======================  =======================  ====
Sinks                                        Count   Slow corner (ps)         Fast corner (ps)         Run
===========================================  ======  =======================  =======================  ====
``core_clk``, all registers, mean            11,412  402.3                    258.4                    R22
``core_clk``, registers behind clock gates   10,331  361.8 to 453.6           229.1 to 297.4           R22
``core_clk``, free registers                 1,081   344.4 to 407.3           226.7 to 266.1           R22
``core_clk``, SRAM clock pins                8       267.4 to 283.1           161.4 to 174.2           R22
SRAM lead on the register mean               8       119.2 to 134.9           84.1 to 96.9             R22
``ring_clk``, all registers, mean                    159.3                    94.7                     R22
===========================================  ======  =======================  =======================  ====

At the typical corner the register means are 309.3 ps on ``core_clk``
and 117.7 ps on ``ring_clk`` (R22). The port registers lie within
42.6 ps of the ``core_clk`` mean and 15.6 ps of the ``ring_clk`` mean at
the slow corner (R22). Release 1.0's ``core_clk`` register mean was
457.6 ps (slow) and 285.8 ps (fast), R15; section 3.5 gives what the
change means to the SoC. The SoC clock tree should reach the macro's clock
pin earlier than the SoC flops that talk to the macro by about the
register mean, so that the flops at both ends of each port path see the
edge together. The Liberty models of the macro count from the clock pins
and hold these delays in their arcs.

3.3 Port timing
---------------

Each port budget is the part of the clock period left outside the
macro. It counts from the clock edge at the macro's registers, taken at
the register whose clock arrival is nearest the mean at both corners,
not from the edge at the clock pin. At the slow corner, for example, a
sample must reach its pin at most about 402.3 + 355 = 757 ps after the
``core_clk`` edge at the pin (R22; 813 ps in release 1.0). The budgets are given in the
following table. The part inside the macro is the period less the
budget, and it also holds the clock uncertainty.

==============================  ===============================  ==========  ==============  ==============  ===========
Interface                       Ports                            Clock       ``func`` SoC    ``func`` macro  ``shift``
                                                                                                             SoC
==============================  ===============================  ==========  ==============  ==============  ===========
Sample inputs                   ``s0_axis_*``, ``s1_axis_*``     core_clk    355 ps          534 ps          1,600 ps
Record outputs                  ``m_axis_tdata``,                core_clk    440 ps          449 ps          1,600 ps
                                ``m_axis_tvalid``,
                                ``m_axis_tlast``
Record ready                    ``m_axis_tready``                core_clk    440 ps          449 ps          1,600 ps
Ring inputs                     ``ring_in_data``,                ring_clk    4.5 ns          5.5 ns          1,600 ps
                                ``ring_in_valid``
Ring outputs                    ``ring_out_data``,               ring_clk    4.5 ns          5.5 ns          1,600 ps
                                ``ring_out_valid``
Scan enable                     ``scan_en``                      core_clk    held at 0       not timed       1,600 ps
Scan, core chains               ``scan_in[6:0]``,                core_clk    356 ps          533 ps          1,600 ps
                                ``scan_out[6:0]``
Scan, ring chain                ``scan_in[7]``, ``scan_out[7]``  ring_clk    4.0 ns          6.0 ns          1,600 ps
Core reset                      ``core_rst_n``                   core_clk    356 ps          533 ps          1,600 ps
Ring reset                      ``ring_rst_n``                   ring_clk    4.5 ns          5.5 ns          1,600 ps
==============================  ===============================  ==========  ==============  ==============  ===========

Every minimum delay is 0. An input must therefore not change before the
clock edge reaches the macro's registers, and an output can change as
soon as the macro's clock-to-output delay after that edge, so the SoC
meets hold at its own flops against the macro's clock arrival. The
macro was timed with each input driven by ``BUFx2_ASAP7_75t_L`` and each
output loaded with 10 fF, so a weaker driver or a heavier load takes time
from the SoC's part.

The two reset pins are asynchronous. Each goes to a two-flop synchronizer
and has no hold check, and its path to the synchronizer is bounded to
1,778 ps (two ``core_clk`` periods) for ``core_rst_n`` and 10 ns for
``ring_rst_n`` in ``func``, and to 4 ns for both in ``shift``.

``scan_en`` is held at 0 in ``func`` and timed in ``shift`` alone, to the
SE pin of every scan flop and clock gate. Its paths to the ``ring_clk``
flops and clock gates are a crossing, bounded to 4 ns from the
``core_clk`` edge with its outside delay included, and have no hold
check. The timing models give ``scan_en`` setup and hold arcs against
both clocks (R25). At the slow corner it must settle 784.7 ps before the
``core_clk`` edge at the pin and 920.0 ps before the ``ring_clk`` edge,
which leaves the SoC more than its 1,600 ps in ``shift``.

The decimator's launch and its wire to the west pins must fit in the
355-ps budget. The sample streams have no ``tready``, and the decimator
must keep the two antennas' frame starts within 16 cycles of each other.
The top-level route from the east pins to the detector, with its
repeaters and the detector's setup, must fit in 440 ps, and so must the
return path of ``m_axis_tready``.

3.4 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are active low, and each acts only on
its own clock domain. Each pin must be held low for at least four cycles
of its clock with the clock running. The resets can be asserted and
released in any order, and either can be used alone. The behaviour of
each reset is given in the following table, in rising edges of the
domain's clock after the pin changes, with the pin changed clear of an
edge.

==============  =======================  ===============================  ===================================
Reset           Internal reset           Ports while in reset             First transfer after release
==============  =======================  ===============================  ===================================
``core_rst_n``  From the 2nd edge after  Samples and ``m_axis_tready``    A ``tuser`` is accepted once the
                the pin falls to the     are ignored. ``m_axis_tvalid``   core has copied the committed
                2nd edge after it rises  is low from the 3rd edge after   constant set, at the latest as
                                         the pin falls.                   the Konya-DDCE Interface, section
                                                                          2, gives. An earlier ``tuser`` is
                                                                          ignored.
``ring_rst_n``  From the 2nd edge after  Ring input is ignored and not    The node ignores its input until
                the pin falls to the     forwarded. ``ring_out_valid``    it has seen ``ring_in_valid``
                2nd edge after it rises  is low from the 3rd edge after   low. With the ring idle, the first
                                         the pin falls.                   byte accepted is the one sampled
                                                                          at the 4th edge after the pin
                                                                          rises.
==============  =======================  ===============================  ===================================

A core reset alone ends the frames in progress and clears the status
counters and noise means. It ends a record packet without ``tlast``, so
the receiver of the record stream must be reset together with the core.
The first record after the reset starts a complete frame. A ring reset
alone returns the ring registers to their defaults, while the core keeps
its active constants. SRAM contents are not reset. The detail is in the
Konya-DDCE Interface, sections 2 and 8.

At power-up the SoC brings the macro up in the following order:

1. Start ``core_clk`` and ``ring_clk``, and hold ``scan_en`` at 0.
2. Hold ``core_rst_n`` and ``ring_rst_n`` low for at least four cycles
   of their clocks, then release them in either order.
3. Reset the record receiver with the core, or hold it in reset until
   the core's reset has ended.
4. Load the frame constants over the ring (section 4) before the first
   frame, because until the first commit the core works with the reset
   values of the constant registers.
5. Start the sample streams. A frame opens at the first ``tuser`` after
   the core holds a valid constant set.

3.5 SoC-side timing by release
------------------------------

The SoC times the ports of the macro with its timing models, which count
from the ``core_clk`` edge at the macro's pin and hold the macro's
insertion delay in their arcs. The following table gives the figures
that the SoC's clock tree and port timing rest on, in ps after the
``core_clk`` edge at the pin, for each release at the slow and the fast
corner. The figures of release 1.0 were read from the committed models
of run R16 (``konya_ddce_slow.lib`` and ``konya_ddce_fast.lib`` of commit
180c17f), and those of release 1.1 from the models of run R22, committed
in 493ed20, both by ``make soc-timing``, except the insertion delay,
which is the register mean of ``make clock-report``. The pin
and the edge that set each figure stand beside it. The output figures
are for a 10-fF load, interpolated in the arc's load table.

.. list-table::
   :header-rows: 1
   :widths: 20 7 33 20 20


   * - Figure
     - Corner
     - Read as
     - Release 1.0 (R16)
     - Release 1.1 (R22)
   * - ``core_clk`` insertion delay
     - Slow
     - Register mean of ``make clock-report`` (section 3.2)
     - 457.6
     - 402.3
   * - ``core_clk`` insertion delay
     - Fast
     - Register mean of ``make clock-report`` (section 3.2)
     - 285.8
     - 258.4
   * - Latest sample arrival
     - Slow
     - 889 ps less the largest ``setup_rising`` arc of the
       ``s0_axis_*`` and ``s1_axis_*`` pins
     - 1,086.2 (``s0_axis_tdata[30]``, falling)
     - 1,021.9 (``s1_axis_tuser``, rising)
   * - Latest sample arrival
     - Fast
     - 889 ps less the largest ``setup_rising`` arc of the
       ``s0_axis_*`` and ``s1_axis_*`` pins
     - 1,051.6 (``s1_axis_tvalid``, falling)
     - 1,000.1 (``s1_axis_tuser``, falling)
   * - Sample held until
     - Slow
     - Largest ``hold_rising`` arc of the ``s0_axis_*`` and
       ``s1_axis_*`` pins
     - 341.6 (``s0_axis_tvalid``, falling)
     - 263.8 (``s0_axis_tuser``, falling)
   * - Sample held until
     - Fast
     - Largest ``hold_rising`` arc of the ``s0_axis_*`` and
       ``s1_axis_*`` pins
     - 227.9 (``s0_axis_tvalid``, falling)
     - 188.1 (``s1_axis_tdata[22]``, falling)
   * - Latest ``m_axis_tready`` arrival
     - Slow
     - 889 ps less the larger ``setup_rising`` arc of ``m_axis_tready``
     - 1,001.4 (falling)
     - 970.6 (rising)
   * - Latest ``m_axis_tready`` arrival
     - Fast
     - 889 ps less the larger ``setup_rising`` arc of ``m_axis_tready``
     - 974.1 (rising)
     - 955.6 (rising)
   * - ``m_axis_tready`` held until
     - Slow
     - Larger ``hold_rising`` arc of ``m_axis_tready``
     - 263.6 (falling)
     - 280.9 (falling)
   * - ``m_axis_tready`` held until
     - Fast
     - Larger ``hold_rising`` arc of ``m_axis_tready``
     - 202.1 (falling)
     - 203.4 (falling)
   * - Earliest record output change
     - Slow
     - Smallest ``rising_edge`` arc of the ``m_axis_tdata``,
       ``m_axis_tvalid`` and ``m_axis_tlast`` pins
     - 524.0 (``m_axis_tdata[59]``, falling)
     - 478.1 (``m_axis_tdata[39]``, falling)
   * - Earliest record output change
     - Fast
     - Smallest ``rising_edge`` arc of the ``m_axis_tdata``,
       ``m_axis_tvalid`` and ``m_axis_tlast`` pins
     - 333.5 (``m_axis_tdata[59]``, falling)
     - 308.9 (``m_axis_tdata[14]``, falling)
   * - Latest record output change
     - Slow
     - Largest ``rising_edge`` arc of the ``m_axis_tdata``,
       ``m_axis_tvalid`` and ``m_axis_tlast`` pins
     - 619.2 (``m_axis_tvalid``, rising)
     - 553.8 (``m_axis_tvalid``, rising)
   * - Latest record output change
     - Fast
     - Largest ``rising_edge`` arc of the ``m_axis_tdata``,
       ``m_axis_tvalid`` and ``m_axis_tlast`` pins
     - 371.9 (``m_axis_tvalid``, rising)
     - 342.8 (``m_axis_tvalid``, rising)

The figures hold no clock uncertainty, driver or wire of the SoC. The
setup and hold arcs are scalars taken with a sharp input edge, so the
slew and delay of the SoC's driver come out of the input figures.

Each output has one clock-to-output arc, written from the late path of
its corner, so the earliest output change in the table is the late delay
of the fastest output. Timed with OpenROAD on the final layout of run
R16 with its sign-off extraction and a 10-fF load, the first record
output changes 481.2 ps after the edge at the slow corner and 307.3 ps
at the fast corner, 42.8 and 26.3 ps before the models' figures, and the
last one settles by 650.7 and 390.9 ps, 31.5 and 19.0 ps after them.
The SoC should hold these differences as margin for hold and setup on
the record outputs. These differences were timed on release 1.0 alone
and were not measured on release 1.1.

The models give more room than the port budgets of section 3.3. By the
budgets a sample must reach its pin about 457.6 + 355 = 813 ps after
the edge at the slow corner, and the records are valid by about
457.6 + 449 = 907 ps. The models allow a sample until 1,086.2 ps and
have the records valid by 619.2 ps, because the macro's own part of each
port path is shorter than its share. In the ``slack`` check of run R16
the worst sample input, ``s0_axis_tdata[30]``, had +191.4 ps of setup
slack in ``func`` at the slow corner. The macro is signed off against
the budgets, and the room beyond them can change with every layout. In
release 1.1 the budgets give about 402.3 + 355 = 757 ps for a sample and
402.3 + 449 = 851 ps for the records, and the models allow a sample until
1,021.9 ps and have the records valid by 553.8 ps (R22).

Release 1.1 lowers the ``core_clk`` register mean by 55.3 ps at the slow
corner and 27.4 ps at the fast one, and is therefore an interface timing
change. A SoC tree balanced on release 1.0's register mean brings the
macro's registers that much earlier against the SoC's flops, which
takes hold margin from the SoC's flops that capture the record outputs
(the earliest record output change comes 45.9 ps earlier at the slow
corner and 24.6 ps earlier at the fast one) and setup margin from the
sample inputs. The SoC re-balances its tree to release 1.1's register
mean and re-times every port with release 1.1's models.

Release 1.2 changes the function of the bank choice alone, as an ECO on
release 1.1's layout that moves no start cell and leaves the clock tree
as it is. ``make soc-timing`` on its models of run R24
gives every figure of the table within 0.1 ps of release 1.1's: the
latest sample arrival 1,022.0 ps and the earliest record output change
478.0 ps at the slow corner (1,021.9 and 478.1 ps in release 1.1), and the
fast corner's figures differ by 0.1 ps at most too. The register mean is 402.2 ps
(``make clock-report``). A SoC timed with release 1.1's models needs no
change for release 1.2; the release 1.2 models are the ones to hand off.

The ``scan_en`` tree ECO of run R25 adds nine buffers to each layout and
moves no cell. The models in ``views/`` and ``views/eco/`` now come from
R25's layouts, hold ``scan_en``'s arcs (section 3.3), and give every
figure of the table within 0.2 ps of release 1.1's (R22) at both
corners.


4. Configuration ring
=====================

The ring is a daisy chain of nodes on ``ring_clk``. The host sends
packets into the first node's ``ring_in_data`` and ``ring_in_valid`` and
receives them from the last node's ``ring_out_data`` and
``ring_out_valid``. The node in this macro forwards each byte two
``ring_clk`` cycles after it arrives. Nodes are addressed by hop count,
so the macro needs no address strap. The SoC wires the macro's ring
output to the next node, or back to the host if it is the last.

A packet is exactly three bytes (``HOP``, ``ADDR``, ``DATA``), sent as one
unbroken run of ``ring_in_valid`` with at least one idle cycle between
packets. ``HOP`` is the number of nodes that the packet passes before
its target, and each node on the way decrements it. The target marks the
packet ``HOP`` = 0xFF, and a read returns the register in ``DATA``. A
packet that returns with another ``HOP`` value found no target.
``ADDR[7]`` is 1 for a write. A run of another length than three bytes
writes nothing.

The frame constants are changed as follows:

1. Write ``WINDOW_START`` (0x00), ``THRESHOLD`` (0x01) and
   ``PILOT_SCALE`` (0x02). These staging writes do not affect the core.
2. Write ``COMMIT`` (0x03).
3. Read ``COMMIT`` until bit 0 is 0. The core then holds the new set,
   and bit 1 shows that its constants are valid.

The new set takes effect at the next frame opening after the copy, and
the copy delays records by one cycle. The status registers (0x08 to 0x13)
are read in the same way. The packet format, the register map and the
concurrent cases are given in the Konya-DDCE Interface, sections 5 to 8.


5. Test
=======

The macro uses full scan with eight chains. Chains 0 to 6 shift on
``core_clk`` and chain 7 on ``ring_clk``, so no chain crosses a clock
domain. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The
first stages of the eight synchronizers are plain flops and are on no
chain. Every link of a chain inverts, so a bit shifted in appears at
``scan_out`` after as many shift cycles as the chain has flops, inverted
when that number is odd. The chains of the final netlist of run R22, as
``make scan-shift`` traced them, are given in the following table.

=====  ============  ==============  =====  ===============  ====
Chain  Clock         Pins            Flops  At ``scan_out``  Run
=====  ============  ==============  =====  ===============  ====
0      ``core_clk``  ``scan_*[0]``   1,629  inverted         R22
1      ``core_clk``  ``scan_*[1]``   1,630  as shifted       R22
2      ``core_clk``  ``scan_*[2]``   1,630  as shifted       R22
3      ``core_clk``  ``scan_*[3]``   1,630  as shifted       R22
4      ``core_clk``  ``scan_*[4]``   1,630  as shifted       R22
5      ``core_clk``  ``scan_*[5]``   1,630  as shifted       R22
6      ``core_clk``  ``scan_*[6]``   1,630  as shifted       R22
7      ``ring_clk``  ``scan_*[7]``   185    inverted         R22
=====  ============  ==============  =====  ===============  ====

The 11,594 scan flops of run R22 are all on a chain. Release 1.1 orders
each chain along the clock tree once the tree is built, so the flops of
a chain follow each other in another order than in release 1.0, while
the chain lengths and the inverted chains stay as they were (R15). The
chain lengths follow the layout and can change from run to run.

A shift is made as follows:

1. Set ``scan_en`` to 1. It is the test enable of every clock gate, so
   the gated branches shift too.
2. Run ``core_clk`` and ``ring_clk`` at 4 ns (250 MHz), the ``shift``
   mode, with every scan pin within its 1.6-ns budget.
3. Shift 1,630 cycles to load or unload every chain (R22), taking the
   inversion of the odd chains into account.
4. Set ``scan_en`` back to 0 for functional operation.


6. Power consumption
====================

Power was taken at the typical corner in ``func`` on the testbench's
sustained workload run, six frames back to back at one two-antenna frame
per 9,375 cycles. The following table gives the ``power`` check of run
R22 by group. Every figure is an estimate (section 8), and the activity
comes from a simulation without cell delays, so glitch power is left out.

=====================  ==========  ====
Group                  Power (mW)  Run
=====================  ==========  ====
SRAMs                  45.28       R22
Clock tree             10.29       R22
Sequential cells       11.99       R22
Combinational cells    8.48        R22
Total                  76.04       R22
=====================  ==========  ====


7. Hand-off views
=================

``make views`` builds the views given in the following table into
``build/views`` from the final layout as the sign-off command exports it
and from the parasitics that it extracts. The views of the table were
built from run R25's final layout, release 1.1's layout with the
``scan_en`` tree ECO, and its sign-off extraction, and their check
passed (R25 record). The timing models are written in ``func`` with
``scan_en`` free, so that they hold its setup and hold arcs. The abstract
LEF and the two timing models are also committed in ``views/``, and every
sign-off run compares them with the ones it has just built. Release
1.1's own views came from run R22 and are those of commit 493ed20, and
release 1.0's came from run R15 and are those of commit 180c17f.

===============================  ================================  =============================================  ============
View                             File                              Built from                                     Run
===============================  ================================  =============================================  ============
GDS                              ``konya_ddce.gds``                Final layout with fill, SRAMs as black boxes   R25
Abstract LEF                     ``konya_ddce.lef``                Final database: outline, signal pins, M9       R25
                                                                   supply pins and obstructions
Liberty, slow corner             ``konya_ddce_slow.lib``           Final database, sign-off parasitics of the     R25
                                                                   slow corner, ``func``
Liberty, fast corner             ``konya_ddce_fast.lib``           Final database, sign-off parasitics of the     R25
                                                                   fast corner, ``func``
Netlist                          ``konya_ddce.v``                  Final database, every placed instance          R25
Netlist, no physical-only cells  ``konya_ddce_sim.v``              Final database less tap, fill and decap cells  R25
SPEF, slow corner                ``konya_ddce_SS.spef``            Extraction of the sign-off command             R25
SPEF, fast corner                ``konya_ddce_FF.spef``            Extraction of the sign-off command             R25
SDC, ``func``                    ``konya_ddce_func.sdc``           Functional constraints on the final layout,    R25
                                                                   every value resolved, with the reasons for
                                                                   the exceptions
SDC, ``shift``                   ``konya_ddce_shift.sdc``          Shift constraints, as for ``func``             R25
Port budgets, ``func``           ``konya_ddce_func_budgets.txt``   Port delays of the plain ``func`` SDC          R25
Port budgets, ``shift``          ``konya_ddce_shift_budgets.txt``  Port delays of the plain ``shift`` SDC         R25
===============================  ================================  =============================================  ============

The Liberty models count from the clock pins, hold the macro's clock
insertion delay in their arcs, and carry no driver, load or port budget,
which the SoC applies itself. Their arcs through the SRAMs are estimates.
They give VDD and VSS as ``pg_pin`` groups (primary power and primary
ground) with a voltage map at the model's nominal voltage (0.63 V slow,
0.77 V fast), and the macro has one of each. Every signal pin of release
1.1's models names VDD and VSS as its related power and ground pins; the
signal pins of release 1.0's models name none. The check
of ``make views`` links each model with the abstract LEF in a top that
holds one instance of the macro, each pin on a port of its own, and
requires timing arcs and setup and hold checks with no warning.
The Konya-DDCE Specification, the Konya-DDCE Interface and the Python
reference model are handed over with the views.


8. Estimates
============

The SRAM's view has one typical characterization, so its delays, setup
and hold times, pin capacitances and internal power are the same at every
corner, it has no leakage figure, and its layout is a black box of pins
and obstructions (Konya-DDCE Specification, section 9.1). The slow and
fast corners take its typical figures with a 10% derate. The following
table lists every figure of these notes that rests on that view.

=========================================  ======================================  ==================================  ============
Figure                                     Value                                   Source                              Run
=========================================  ======================================  ==================================  ============
Setup slack, paths into the SRAMs          +30.1 ps (slow corner)                  ``make clock-report``               R22
Setup slack, paths out of the SRAMs        +335.1 ps (slow corner)                 ``make clock-report``               R22
Hold slack, paths into the SRAMs           +37.4 ps (fast corner)                  ``make clock-report``               R22
Hold slack, paths out of the SRAMs         +112.7 ps (fast corner)                 ``make clock-report``               R22
SRAM clock lead on the register mean       119.2 to 134.9 ps (slow),               ``make clock-report``               R22
                                           84.1 to 96.9 ps (fast)
Power at the sustained workload            76.04 mW, of which 45.28 mW SRAMs       ``power`` check                     R22
Static IR drop                             1.062% (VDD), 0.888% (VSS)              ``ir`` check                        R22
Liberty arcs through the SRAMs             ``konya_ddce_slow.lib``,                ``make views``                      R22
                                           ``konya_ddce_fast.lib``
=========================================  ======================================  ==================================  ============


9. What was not checked
=======================

The following table lists what the sign-off of runs R22 and R23 did not check, or
checked only in part, and why.

====================================  =======================================================================
Item                                  What was not checked, and why
====================================  =======================================================================
DRC coverage                          The sign-off command's deck runs on a draw of 92 of the die's 459
                                      windows of about 10 um, and its report gives how many, not which.
                                      ``make drc-windows`` places each draw's window clips on the die.
                                      On release 1.0, nine draws (R15's own and ``--seed`` 1 to 8)
                                      passed and together judged 246 of the 459 windows; the 213 never
                                      drawn lie mostly over SRAMs, in the keep-out and along the edges
                                      (R16 record). On release 1.1, R22's and R23's draws passed. In
                                      place of the command, ``make drc-whole`` runs the flow's own deck
                                      on a clip of every window; on R22's GDS it found no marker outside the SRAM pins in a rule that is not stock, and 3,216 markers where the SRAM abstract's own M4 pins end short of its supply stripes (R23 record). It is the flow's deck, not
                                      the command's check. Markers in the rules that stock blocks
                                      break too (52,958 in R22) are not judged.
LVS                                   The kit has no LVS deck. The GDS's metal and vias were traced to
                                      the cells' pins (R22: 0 shorts, 0 of 66,751 nets open), and no
                                      device was extracted.
Antennas                              The kit has no antenna rules.
SRAMs                                 They are black boxes. DRC and LVS take them as their LEF pins, and
                                      their timing and power rest on the typical-only view (section 8).
Scan                                  The scan shift simulation is two-state and zero-delay and runs both
                                      clocks in phase, so shift timing rests on the ``shift`` mode's
                                      static timing alone. No test patterns were generated. Equivalence
                                      was checked with ``scan_en`` at 0 only.
Timing models                         Their arcs through the SRAMs are estimates. They were linked in a
                                      top on OpenROAD alone (``make views``); no other SoC flow has
                                      read them.
SoC-level timing                      No flat timing of the SoC with the macro was run. The macro was
                                      timed alone against its port budgets, with +8.0 ps of hold at the
                                      fast corner and +16.9 ps of setup at the slow corner (R22). The
                                      sign-off command's notes on closing report hold inside a block
                                      4 to 6 ps worse in flat timing of a top than alone; the macro's
                                      hold margin does not cover more than that.
IR drop and power                     The IR drop is static only, with ideal supplies on the M9 pins, and
                                      no dynamic drop was computed. Power was taken at the typical corner
                                      only.
Clock crossings                       The check looks at structure only. The stability of the data held
                                      by each handshake is left to the testbench, and the ``shift`` mode
                                      was not searched.
====================================  =======================================================================
