.. ----------------------------------------------------------------------
.. integration.rst: Konya-DDCE integration notes for the SoC
.. ----------------------------------------------------------------------

==============================
Konya-DDCE Integration Notes
==============================

Konya-DDCE is one flat ASAP7 hard macro, ``konya_ddce``, with eight
``fakeram_256x128`` SRAMs inside. The SoC carries one instance. Its
outline is a rectangle 1.6 times as wide as it is tall, fixed at RTL
freeze, and is not frozen yet. Ports, streams and registers are specified
in the Konya-DDCE Interface and the floorplan in the Konya-DDCE
Specification, section 7.


1. Clocks and resets
====================

The macro needs the two clocks given in the following table. They are
asynchronous to each other, and the macro contains the synchronizers
for each crossing between them.

==============  ==========  =========  =======================================
Clock           ``func``    ``shift``  Source
==============  ==========  =========  =======================================
``core_clk``    1.125 GHz   250 MHz    SoC core clock, pin on the west edge
``ring_clk``    100 MHz     250 MHz    Configuration ring clock, north edge
==============  ==========  =========  =======================================

``core_rst_n`` and ``ring_rst_n`` are active low and may be driven
asynchronously. Each is synchronized inside the macro on the clock of
its domain, which must be running while the pin is low. Each pin must be
held low for at least four cycles of its clock. The two resets can be asserted and
released in any order, and either can be used alone.

The receiver of the record stream must be reset together with the core.
A core reset ends a record packet without ``tlast``, and the first record
after it starts a complete frame.


2. Neighbours and port timing
=============================

The decimator abuts the west edge and drives both sample streams. Its
launch and the wire to the pin must fit in the 355-ps input budget of
the 889-ps cycle. The sample streams have no ``tready``, and the
decimator must keep the two antennas' frame starts within 16 cycles of
each other.

The detector that takes the path records sits across the die. The record
outputs and ``m_axis_tready`` are budgeted at 440 ps each way. The
top-level route between the east pins and the detector, with its
repeaters and the detector's flop, must fit in that time.

The ring pins are budgeted at 4.5 ns in and out of the 10-ns cycle. Scan
and reset pins are budgeted at 40% of their clock's period.


3. Configuration ring
=====================

The ring is a daisy chain of nodes on ``ring_clk``. The host sends
packets into the first node's ``ring_in`` and receives them from the last
node's ``ring_out``. The node in this macro adds two ``ring_clk`` cycles
of latency.

Nodes are addressed by hop count, so the macro needs no address strap.
The host sets ``HOP`` to the number of nodes that the packet passes
before the target, and each node on the way decrements it. The target serves the
packet and marks it ``HOP`` = 0xFF, and a read returns its data in the
``DATA`` byte of the returned packet. A packet that returns with another
``HOP`` value found no target. The host must send each packet as one
unbroken run of three bytes with at least one idle cycle between
packets.


4. Floorplan abutment
=====================

The macro's pins are placed by side to suit its neighbours, as the
following table gives.

==========  ===============================  ==============================
Edge        Pins                             Neighbour
==========  ===============================  ==============================
West        Sample streams, ``core_clk``,    Decimator, abutting
            ``core_rst_n``
East        Path records                     Route to the detector across
                                             the die
North       Configuration ring, in the gap   Ring wiring
            between the SRAM groups
South       Scan, in the west third          Test wiring
==========  ===============================  ==============================

The middle third of the south edge, 20% of the height deep, is a
keep-out for the ADC sampling-clock PLL, which the SoC places there. The
macro has no cells and no routing on M1 to M7 inside it, and only its M8
and M9 power straps cross it. The PLL's routing must stay below M8
within the keep-out and leave through the south edge. How the LEF
view describes the keep-out is to be checked when the views are first
built.

The macro routes its signals on M1 to M7.


5. Power
========

The supply pins are the macro's M9 straps, which the SoC grid connects
to. The macro's grid uses M1 and M2 rails, M5,
M6 and M7 straps, and M8 and M9 straps; the M7 straps (0.544 um wide,
10.8-um pitch) take some of the M7 signal tracks. The macro is signed off for a static
IR drop of at most 3% per rail within the macro, with each SRAM taken at
2.5 mW. Because the SoC's drop to the M9 straps adds to this, the SoC's IR
limit must be shared out between the two levels.


6. Test
=======

The macro has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``
with ``scan_en``. Chains 0 to 6 shift on ``core_clk`` and chain 7 on
``ring_clk``. In ``shift`` both clocks run at 4 ns with ``scan_en`` at 1.
``scan_en`` must be 0 in functional operation.

Every link of a chain inverts, so a bit shifted in appears at
``scan_out`` after as many shift cycles as the chain has flops, inverted
when that number is odd. The chains of the layout of run R08 are given in
the following table. The first stages of the eight synchronizers are not
scan flops.

=====  ==========  =====  ============
Chain  Clock       Flops  At scan_out
=====  ==========  =====  ============
0      core_clk    1630   as shifted
1      core_clk    1630   as shifted
2      core_clk    1631   inverted
3      core_clk    1630   as shifted
4      core_clk    1631   inverted
5      core_clk    1630   as shifted
6      core_clk    1631   inverted
7      ring_clk    185    inverted
=====  ==========  =====  ============


7. Hand-off views
=================

The Makefile builds the views given in the following table from the
final routed database. None has been built yet. Figures in the timing
views that rest on the SRAM's single typical timing view are estimates.

==============  ============================================================
View            Content
==============  ============================================================
GDS             Layout of the macro, SRAM abstracts included
LEF             Outline, pins, obstructions and the keep-out
Liberty         Timing model of the macro's ports
Netlist         Gate-level Verilog with scan chains stitched
SPEF            Extracted parasitics of the macro
SDC             Constraints for the ``func`` and ``shift`` modes
==============  ============================================================

The Konya-DDCE Specification, the Konya-DDCE Interface and the Python
reference model are handed over with the views.
