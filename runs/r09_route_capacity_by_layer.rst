.. ----------------------------------------------------------------------
.. r09_route_capacity_by_layer.rst: clean-checkout pass with layer capacities
.. ----------------------------------------------------------------------

R09 Clean-checkout pass with global-route capacity by layer
===========================================================

Run
---

``make signoff SKIP_REPORT_METRICS=1 SIGNOFF_ARGS=--record`` at 8
threads in a clean clone of commit 5e1c62c (RTL of b54a03e, global-route
capacity by layer of ``flow/route_layers.tcl`` in, detailed routing
limited to 300 minutes). The machine was shut down during the first
detailed routing iteration, so the run has no routed database and no
sign-off verdict. It is kept because its first iteration shows what the
capacity setting does to detailed routing.

Figures up to global route
--------------------------

The stages up to global route gave the figures that R08 and its
global-route trial gave on the same RTL, which shows that the flow
repeats from a clean checkout at a fixed thread count:

=============================  ===============  =============
Figure                         After the tree   Global route
=============================  ===============  =============
Worst setup, SS (ps)           +0.829           +1.230
Worst hold, FF (ps)                             +10.011
Hold buffers added             9,349            353
Standard cells                                  74,205
Overflow                                        0
=============================  ===============  =============

SRAM clock pins led the register mean by 68.8 to 124.3 ps at the fast
corner and 116.8 to 198.2 ps at the slow one, as in R08.

Detailed routing
----------------

At 80% of the first iteration, after 38.5 minutes, the router reported
8,878 violations. R08, with the flat 0.25 capacity reduction, ended the
same iteration at 21,743 after 62 minutes. The reserve on M2 and M3
moves wire to M4 to M7, as the global-route trial in the R08 record
predicted, and the first iteration leaves less than half as much to
repair.

Not checked here
----------------

No routed database, GDS, extracted timing, power, IR drop, DRC or LVS
came from R09. The frozen RTL (commit d07b1ec) runs as R10.
