.. ----------------------------------------------------------------------
.. r08_pass_on_track.rst: pass with the SRAM wall on the M4 pitch
.. ----------------------------------------------------------------------

R08 Pass with the SRAM wall on the M4 track pitch
=================================================

Run
---

``make signoff SKIP_REPORT_METRICS=1`` at 8 threads in the working
checkout at commit a242421 (RTL of b54a03e), into ``build/flow``. The
synthesized netlist was taken from a floorplan run of the same RTL and
synthesis settings made an hour before (its content stamp matched), so
the run started at the floorplan. It is therefore not the clean-checkout
run that the sign-off of the macro needs.

Floorplan, scan and clock tree
------------------------------

::

    Scan: 11598 flops swapped for SDFH, 8 synchronizer first stages kept
    SRAM wall at x = 32.886 um, 1.627 um from the centre, pin edges 0.374 um clear of the M5 straps
    Scan chain 0: 1630 flops   ...   Scan chain 6: 1631 flops
    Scan chain 7: 185 flops
    Clock: port branch clkbuf_3_0_0_core_clk_regs, 64 port registers 33.0 ps (slow) and 39.9 ps (fast) late, moved ...
    Clock: port branch clkbuf_3_5_0_core_clk_regs, 66 port registers 8.8 ps (slow) and 21.6 ps (fast) late, moved ...
    Clock slow: register mean 497.3 ps, SRAM clocks early by 116.8 to 198.2 ps
    Clock slow: 10335 gated registers, arrival 442.4 to 540.5 ps, mean 499.9 ps
    Clock slow: 1081 free registers, arrival 426.5 to 496.6 ps, mean 472.7 ps
    Clock fast: register mean 300.8 ps, SRAM clocks early by 68.8 to 124.3 ps
    Clock fast: 10335 gated registers, arrival 274.5 to 327.7 ps, mean 301.5 ps
    Clock fast: 1081 free registers, arrival 261.0 to 323.9 ps, mean 294.1 ps

Repair after the tree took setup from -54.9 to +0.95 ps and hold from
-62.5 to +9.6 ps at the flow's estimate, with 9,349 hold buffers. Global
route had no overflow (14.37% of the resources, 505,957 um of wire); its
repair left setup at +0.148 ps and hold at +10.0 ps with 381 more hold
buffers.

Detailed routing
----------------

No pin was reported off its track (no DRT-0419), and the first iteration
passed the point where R06 stopped. It took 62 minutes on 8 threads and
left 21,743 violations, most of them on M2 and M3. The second iteration
was at 11,570 violations, 70% through, when this record was written::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4 ...
    Metal Spacing       43      0    534      0   1296      0    388
    Recheck             33      0   4698      0   2989      0    577
    Short                0      1   1848     68    472     16    245
    eolKeepOut           0      0   5373      0    644      0    447

Figures
-------

=============================  ==========  ==========  ==========
Figure                         Placement   Tree        Global rt
=============================  ==========  ==========  ==========
Standard cells (no taps)       61,935      73,846      74,238
Standard-cell area (um2)       9,698.5     10,838.7    10,868.3
SLVT share                     9.31%       8.44%       8.39%
Worst setup, SS (ps)                       +0.95       +0.148
Worst hold, FF (ps)                        +9.6        +10.0
Overflow                                               0
=============================  ==========  ==========  ==========

Global route capacity by layer
------------------------------

The first detailed routing iteration left most of its violations on M2,
while global route had kept M5 and M7 almost idle. Global route was run
again on a copy of R08's database after the tree, with the capacity of M2
reduced by half, M3 by 0.35 and M4 to M7 by 0.15 in place of the flat 0.25
(``flow/route_layers.tcl``, set just before global route):

======  =================  =================
Layer   Demand, flat 0.25  Demand, by layer
======  =================  =================
M2      220,675            173,700
M3      224,466            214,701
M4      113,208            152,881
M5      40,356             48,168
M6      75,995             81,327
M7      2,302              2,145
Total   677,002            672,922
======  =================  =================

There was no overflow on either, and the wire length fell from 505,957 to
504,072 um. The repair that follows global route ended at +1.230 ps of
setup and +10.0 ps of hold with 353 hold buffers, against +0.148 ps and
381 buffers with the flat figure. The setting joins the flow with this record; R08
itself ran with the flat figure.

Logic checks on the database after global route
-----------------------------------------------

A scratch sign-off configuration pointed at ``5_1_grt.odb`` ran the checks
that need no routing:

==========  ======  ==============================================================
Check       Result  Note
==========  ======  ==============================================================
placement   pass
size        pass
structure   pass
macros      pass
crossings   pass    shift mode is not searched
equiv       pass    compared with ``scan_en`` = 0
gatesim     pass    24 of 24 runs
grid        fail    24,606 supply pins of cells added by the tree and repair are
                    not yet connected; the final report step runs global_connect
rtl         fail    57 of 11,996 registers, behind 18 register bits that
                    synthesis removes (see R06)
==========  ======  ==============================================================

Not checked here
----------------

Detailed routing had not finished when this record was written, so there
is no routed database, GDS, extracted timing, power, IR drop, DRC or LVS
from R08 yet.
