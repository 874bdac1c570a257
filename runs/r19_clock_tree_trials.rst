.. ----------------------------------------------------------------------
.. r19_clock_tree_trials.rst: scan order and clock tree trials for 1.1
.. ----------------------------------------------------------------------

R19 Scan order and clock tree trials
====================================

Run
---

R19 is four trials of the clock tree stage and global route, each started
from R16's placed database (``3_place.odb``, whose inputs the trials do
not change) in a checkout of its own, on four threads, with
``make global-route``. They were judged at the tree stage (the flow's
estimate on placement parasitics, printed by the tree hook) and at global
route (``estimate_parasitics -global_routing`` in a session of its own on
``5_1_grt.odb``). None was routed in detail. The figures are therefore
estimates of the flow, not sign-off figures, and the thread count differs
from the Makefile's eight, so they are not those of a whole run. E2's
scripts are those of commit 1e19d6b; the changes of E3 and E4 were made
in the trials' checkouts and are not committed.

R17 decided what was tried. Of R16's 11,404 hold buffers, 9,836 sit on
scan links, and 9,630 of those on links whose two flops hang on different
branches of the tree, because the chains are stitched by location before
the tree exists. The core_clk registers see 457.6 ps of insertion at the
slow corner, of which the trunk from the west-edge pin to the tree's root
takes 127 ps and delay buffers that balance the branches take two or
three stages on most paths.

==========  ==================================================================
Trial       Change against R16's flow
==========  ==================================================================
E1          Scan chains re-ordered along the tree once it is built
            (``flow/scan_restitch.tcl``); tree as in R16 (LVT BUFx12)
E2          E1, with the tree of SLVT BUFx12 and the 241 clock gates swapped
            to SLVT (``flow/config.mk``, ``flow/cts_pre.tcl``), and a sink
            clustering size of 30 (``CTS_CLUSTER_SIZE``)
E3          E2, with the clock gates clustered 16 to a buffer within 50 um
            (``-macro_clustering_size 16 -macro_clustering_max_diameter 50``)
E4          E2, with the trunk from the pin to the root rebuilt as four
            BUFx16f at equal steps, kept free of other branches
==========  ==================================================================

Results
-------

The re-ordered chains put 1,435 to 1,509 of each core chain's 1,628 links
on one leaf net, against 26 links in all in R16 (R17). R17 found every
link on one leaf to hold at both corners without a buffer. The tree hook
reports, for E1::

    Scan chain 0: 1629 flops, 1471 of 1628 links on one leaf net, 4357 um of links
    Scan chain 7: 185 flops, 166 of 184 links on one leaf net, 709 um of links
    [INFO RSZ-0046] Found 959 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1542 hold buffers.

The figures of each trial are given in the following table. The register
mean and spread are at the slow corner; the SRAM lead is at the fast
corner. Global route had no overflow in any trial.

==============================  ==============  =======  =======  =======  =======
Figure                          R16             E1       E2       E3       E4
==============================  ==============  =======  =======  =======  =======
Hold endpoints repaired, tree   6,035           959      660      1,409    684
Hold buffers added, tree        9,027           1,542    1,053    2,332    1,106
Hold buffers added, global rt   3,790           1,458    1,177    1,272    1,200
Register mean, tree (ps)        532.7           532.7    492.1    486.2    462.4
Register spread, tree (ps)      90.7            90.7     121.6    184.5    85.1
Register mean, global rt (ps)   --              --       496.0    --       472.5
Register spread, global rt      --              --       101.8    --       81.1
SRAM lead, FF, tree (ps)        70.8 to 116.6   same     67.0     71.0     74.1
                                                         to 89.9  to 88.3  to 94.6
==============================  ==============  =======  =======  =======  =======

R16's estimate after the tree (532.7 ps) stood 75 ps above its sign-off
figure (457.6 ps). R17 found both estimates before routing to put every
clock pin some 17% late at the slow corner, so the trials' means can be
compared with each other, not with release 1.1's target of 350 ps.

Findings
--------

- The re-ordered chains remove 72 to 83% of the hold repair before
  routing. E1 to E4 add 2,230 to 3,604 buffers there, against 12,817 in
  R16.
- SLVT buffers and clock gates (E2) take 40 ps from the estimated mean,
  but the free registers then lead the gated ones, and the spread grows.
- Clustering the clock gates (E3) takes 6 ps more from the mean, widens
  the spread by half and doubles the hold repair at the tree stage. It is
  not used.
- The rebuilt trunk (E4) takes another 30 ps at the tree stage and 24 ps
  at global route, and narrows the spread to about 81 ps. Its first two
  attempts stopped the tree hook with ``FLW-0943``: with the trunk barred
  to the SRAM branches, no other tree buffer led the registers by the
  SRAM pairs' need, and with a tap buffer on each SRAM branch the long
  wire to the pair left the pins too late. E4 as tabled lets the SRAM
  pairs hang on the trunk.
- R20 signed off E2's tree, without the clustering size of 30, at
  396.2 ps and a spread of 97.1 ps at SS, both above release 1.1's targets
  of 350 ps and 60 ps.

Decision
--------

E2 went into commit 1e19d6b, the first candidate of release 1.1 (R20),
without its sink clustering size of 30, which had not changed the tree's
levels in the tree builder's log. R20's own tree stage then estimated
449.7 ps at SS, not 492.1 ps, on a placement rebuilt from the same
inputs. The clustering size
is the one setting that differs (apart from R20's eight threads), so it
likely cost E2, E3 and E4 about 40 ps each; this was not tried alone.
E4's trunk is kept for the next candidate, after R20 shows the sign-off
figures of E2. What else holds insertion and spread, which R17 and E4
point to, is the delay buffers that the tree builder adds to balance
branches of unequal depth, mainly the nested clock gates of the reorder
buffer (2,048 registers behind two gates) and the free registers, and
was not tried.
