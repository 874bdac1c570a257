.. ----------------------------------------------------------------------
.. r05_first_full_pass.rst: first pass through the tree and routing
.. ----------------------------------------------------------------------

R05 First pass through the clock tree and routing
=================================================

Run
---

RTL of commit 5ab3421 with the flow of commit 9d72b39, ``make gds
SKIP_REPORT_METRICS=1`` at 8 threads into ``build/flow``. The run is the
first with scan stitching, the project's clock tree hook and the flow
beyond placement. It stopped in detailed routing, about 75 minutes in.

Scan and clock tree
-------------------

The stitching hook built the eight chains after global placement::

    Scan: 11598 flops swapped for SDFH, 8 synchronizer first stages kept
    Scan chain 0: 1630 flops
    ...
    Scan chain 6: 1631 flops
    Scan chain 7: 185 flops

The clock tree hook hung the four SRAM pairs on the tree in three rounds
and reported the arrivals after repair::

    Clock slow: register mean 478.0 ps, SRAM clocks early by 121.7 to 218.4 ps
    Clock slow: 10335 gated registers, arrival 435.6 to 511.4 ps, mean 479.4 ps
    Clock slow: 1081 free registers, arrival 406.4 to 534.0 ps, mean 464.3 ps
    Clock fast: register mean 292.0 ps, SRAM clocks early by 66.2 to 135.2 ps
    Clock fast: 10335 gated registers, arrival 265.9 to 316.3 ps, mean 292.4 ps
    Clock fast: 1081 free registers, arrival 247.5 to 347.7 ps, mean 288.7 ps

The gated branches came out balanced against the free ones (means within
15 ps at the slow corner and 4 ps at the fast one), and every SRAM clock pin
led the register mean by at least 66 ps at the fast corner. One pair went
to a node 218 ps early at the slow corner, which costs its input setup.

Timing repair after the constraints were read again::

    worst slack max -153.72      (before repair)
    worst slack min -82.31
    final |  ... | -45.133 | -45.1 | -45.1 | 1 | u_core_reset_sync/stage1$_DFF_P_/D
    [INFO RSZ-0032] Inserted 9347 hold buffers.
    worst slack max -45.14       (after repair)
    worst slack min 9.52

Global route had no overflow::

    Total          4736206        682780           14.42%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 510336 um

and its repair left the same single setup endpoint (-49.4 ps) and added
341 hold buffers.

Detailed routing stopped in its first iteration::

    [ERROR DRT-0255] Maze Route cannot find path of net u_window_buffer/net5920 in worker of routeBox ( 199500 143640 ) ( 203490 147630 ).
    [ERROR DRT-0255] Maze Route cannot find path of net sram_clock_3 in worker of routeBox ( 199500 159600 ) ( 203490 164064 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_window_buffer/net6016 in worker of routeBox ( 199500 143640 ) ( 203490 155610 ).

Diagnosis
---------

All three nets end on pins of SRAM 6, whose pin column (mirrored, on its
east edge at x = 200.390 to 200.414 um) lay under the VSS strap of an M5
pair (x = 200.292 to 200.412 um). The router can reach an M4 pin there only
sideways along its track, and found no path for these. The pin edges of the
other SRAMs were at least 0.8 um from a strap pair.

The one setup miss is on the core reset pin. Its input delay counts from
the registers' mean clock arrival (508 ps on that path), and the bound of
one period ignores only the capture clock, so 356 ps of outside delay and
the tree's latency left 55 ps for the pin's buffer and inverter.

The 130 port registers (sample inputs at the west edge, record outputs at
the east edge) were 34 to 56 ps after the register mean at both corners,
measured on the database after the tree with a probe script, against the
30 ps that port timing allows. They end the longest branches of the tree.

Of the 8,671 hold buffers counted in the database after the tree, 5,346
end on the scan input of a flop: the chain links are direct ``QN`` to
``SI`` paths, whose fast-corner delay is below the hold time, 8 ps of
uncertainty and the 10-ps margin even between flops on one leaf.

Fixes that follow
-----------------

=================================  ==========================================  =========
Cause                              Fix                                         Commit
=================================  ==========================================  =========
M5 strap over an SRAM pin column   the wall moves from the centre by less      9f97c0e
                                   than half a strap pitch, to the place
                                   where every pin column is furthest from a
                                   strap pair (0.374 um)
Reset bound used up by the tree    bound of two core periods, reason written   4752c5a
Port registers late                the hook moves the branch buffer above      4752c5a
                                   their leaves to the tree node that leaves
                                   the least lateness at the worse corner
SRAM pair 218 ps early             a lead beyond the need costs 2 um of wire   4752c5a
                                   per ps in the choice of tree node
=================================  ==========================================  =========

On the R05 tree database the port register move gave -28 to +27 ps at both
corners. The hold buffers on scan links are left as they are for now.

Figures before and after
------------------------

=============================  ==========  ==========  ==========
Figure                         Placement   Tree        Global rt
=============================  ==========  ==========  ==========
Standard cells (no taps)       62,302      74,218      74,572
Standard-cell area (um2)       9,744.6     10,887.9    10,915.2
SLVT share                     8.15%       7.53%       7.50%
Worst setup, SS (ps)           n/a         -45.1       -49.4
Worst hold, FF (ps)            n/a         +9.5        +10.0
Overflow                                               0
=============================  ==========  ==========  ==========

Not checked here
----------------

No routed database, GDS or sign-off run came from R05. Setup and hold
above are the flow's own estimates with placement or global-route
parasitics.
