.. ----------------------------------------------------------------------
.. r01_first_synthesis.rst: first full synthesis and the LANES choice
.. ----------------------------------------------------------------------

R01 First full synthesis and the LANES choice
=============================================

Run
---

The first synthesis of the whole design was made at the planned
``LANES`` = 3, with the flow's synthesis settings of commit fb756b8
(hierarchy kept per unit, ``-noabc``, empty adder map, LVT then SLVT), on
that commit's RTL with the first part of the search and refinement area
rework already in the working tree (committed in the next RTL commit), and
``SYNTH_MEMORY_MAX_BITS`` raised to 8,192 on the command line. Command:
``make synth WORK=build/synth_l3 NUM_CORES=4 SYNTH_MEMORY_MAX_BITS=8192``.

The stock limit of 4,096 bits stopped the first attempt::

    Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The arrays that it counts are the search's row buffer and the bank's path
lists, which are meant as flip-flops, so the limit was raised.

Cell count by unit
------------------

The table gives the cells of each unit from the flow's ``synth_stat.txt``
(eight SRAM macros included in the window buffer's count and area).

==========================  ======  ==========  ============
Unit                         Cells  Area (um2)  Plan (cells)
==========================  ======  ==========  ============
Window capture 0             1,276       174.1         2,000
Window capture 1             1,164       169.0
Window buffer (with SRAMs)   2,393    11,275.3         1,500
FFT reader                     108        12.9
Doppler transform           19,804     2,835.2        13,000
Path search                 14,716     2,252.0         7,500
Refinement bank, LANES = 3  31,751     4,090.6        17,000
Record output                  666        85.5
Sequencer                      624        79.8         3,500
Ring node                      455        56.3
Constants crossing           1,324       178.1
Reset synchronizers             10         1.6
Top                              9         0.6
**Total**                   74,300    21,211.0        45,000
==========================  ======  ==========  ============

Standard-cell area is 10,204 um2 (the total less the eight macros' 11,007.5
um2 of Liberty area). The synthesized netlist holds 11,847 flip-flop
instances before the scan swap.

Decision
--------

A lane of the refinement bank synthesized alone counts about 7,900 cells
(unit check of the bank at LANES = 2, 3 and 4 on the same libraries), so the
design comes to about 66,400 cells at ``LANES`` = 2, 74,300 at 3 and 82,200
at 4. ``LANES`` = 2 is nearest 50,000 and is set in ``konya_ddce.sv``.
At 2 the plan's schedule gives the last record 6,440 cycles after the last
window sample, inside the 8,600-cycle latency limit.

The total is half again the plan's estimate. The transform's multipliers,
the row buffer of the search and the lanes' partial products are the
largest parts, and each is being reduced (carry-save sums without full sign
extension, gated row registers in place of enable multiplexers).
