.. ----------------------------------------------------------------------
.. r03_placement_transport_register.rst: placement after the capture fix
.. ----------------------------------------------------------------------

R03 Placement after the capture transport register
==================================================

Run
---

Commit a564f8c RTL with the flow of the same landing, ``make place`` at 8
threads, from synthesis to detailed placement in about 25 minutes.
Timing was read from ``3_place.odb`` as in R02 (functional constraints, slow
corner, ideal clocks, placement parasitics, scan flops in place).

Results
-------

The main figures are given in the following table.

=================================  ===================
Figure                             Value
=================================  ===================
Synthesized cells (LANES = 2)      63,395
Standard-cell area, placed         9,881.9 um2
Die                                262.278 x 163.920 um
Starting utilization               53.1%
Scan flops                         11,606
Worst setup, func, SS              +16.1 ps
Total negative slack, func, SS     0
Worst hold, func, SS (ideal)       -10.5 ps (before the tree)
=================================  ===================

The logic band below the SRAM wall (the regions of finding R9) has the
following cell densities.

======  =======  ========  =========  =======
Region  x (um)   Free um2  Cells um2  Density
======  =======  ========  =========  =======
West    0-87     6,914     2,836      41.0%
Middle  87-175   4,010     2,099      52.3%
East    175-262  6,914     2,803      40.5%
======  =======  ========  =========  =======

The transform fills the west third, the refinement bank the middle over the
keep-out and part of the east, and the path search the east third beside
the record pins. The plan put the search in the middle and the bank in the
east. The placer swapped them, since the bank reads the window buffer of
both antennas, and every region stays below 53%, so no fence was added.

Not checked here
----------------

Hold is judged after the clock tree. The scan chains are not
stitched yet, so shift-mode paths other than the scan enable's are not
present.
