.. ----------------------------------------------------------------------
.. r22_release_1_1_record.rst: recording run of release 1.1
.. ----------------------------------------------------------------------

R22 Recording run of release 1.1
================================

Run
---

``make signoff SKIP_REPORT_METRICS=1 SIGNOFF_ARGS=--record`` in a clone
of commit 27a68b5 (frozen RTL of 60776f4), with an empty environment
(``env -i``, an empty home folder and a PATH of /usr/local/bin, /usr/bin
and /bin), sign-off command 1.6d, on the Makefile's pinned threads (8 a
stage, 12 for detailed routing). Commit 27a68b5 holds the flow of commit
145bba3, trial T7 of R21 (the tree's lower levels in LVT, leaves as
BUFx6f, on R20's tree and chain order), and differs from it in the
Makefile's new ``soc-timing`` targets, the run named in the views'
headers (``VIEWS_RUN``) and the run records; none of these is a stage
input.

The stages up to placement were not run in the clone: its build folder
was a copy of the one that ``make place`` had built from commit f5d2211
with an empty environment, whose stage inputs are those of 27a68b5, and
the Makefile found every stage stamp up to placement equal by content.
A first start at 18:09 on commit 145bba3 was stopped in detailed routing,
when it was seen that its views would name run R15 in their headers; the
run of 27a68b5 went on from its global-route database at 18:37 and ended
at 19:50 (72 minutes). Its clean repeat from an empty build folder is
R23.

Main routing ended its six iterations with no violation. The route ECO
then found 2.52 ps of hold at the fast corner on the extracted main
routing, repaired it, rerouted to no violation in its first round and
extracted 7.99 ps::

    Route ECO: 0 violations and 2.52 ps of hold before, 0 after; written to 5_2_route.odb
    Route ECO: worst hold 7.99 ps on the extracted ECO routing, written to 5_2_route.odb

The clone had no lock folder beside it when the run started, so the
``lock`` check had nothing to compare (N/A). R23 ran with one.

Verdict
-------

::

    SIGNOFF FAIL konya_ddce (not signed off): 27 passed; failed: rebuilt;
      not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` compared release 1.0's committed views with R22's and found
them different, as the release plan expects of its recording run
(Konya-DDCE Design Review, section 3, D1); ``record`` wrote the 15
figures of ``runs/signoff.csv``. Release commit 493ed20 commits that file
and R22's LEF and timing models (``make views-commit``). Every project
script passed: the views check (VIEWS CHECK PASSED) and its case, the
scan cell models, the chain trace and scan shift (8 chains, 11,594 scan
flops, 6,520 cycles, two runs, no mismatch) and the broken-link case,
the four-state run, FLOORPLAN CHECK PASSED with chains of 1,629 and
1,630 flops on ``core_clk`` and 185 on ``ring_clk``, the SLVT share
(8.01%) and the clock report.

Figures
-------

Sign-off figures are from the run's ``report.json``; hold buffers from
``make hold-buffers``, power groups from ``make power-groups``, the
tree from ``make clock-tree`` and ``make clock-report``, all run after
the whole run on R22's final database and sign-off folder.

=================================  ================  ================  ================
Figure                             R16 (1.0)         R20               R22 (1.1)
=================================  ================  ================  ================
Setup slack, SS, func              +8.3 ps           +17.5 ps          +16.9 ps
Hold slack, FF / SS / TT           +6.0 / +9.4 /     +3.9 / +21.2 /    +8.0 / +33.8 /
                                   +9.0 ps           +13.6 ps          +17.6 ps
Hold buffers in the final netlist  12,830            2,296             2,435
Standard-cell area                 11,064.7 um²      10,296 um²        10,197.4 um²
Placed cells                       76,935            --                66,532
Power, workload, TT (estimate)     78.43 mW          80.19 mW          76.04 mW
Logic (total less SRAMs)           33.15 mW          34.92 mW          30.77 mW
Clock group                        12.08 mW          14.45 mW          10.29 mW
Register mean, SS / FF             457.6 / 285.8 ps  396.2 / 258.1 ps  402.3 / 258.4 ps
Register spread, SS                93.4 ps           97.1 ps           109.2 ps
SRAM lead, FF (estimate)           84.3 to 117.9 ps  83.9 to 96.7 ps   84.1 to 96.9 ps
SRAM lead, SS (estimate)           140.2 to 190.4    113.2 to 128.9    119.2 to 134.9
SRAM path setup in, SS (estimate)  +38.7 ps          +41.8 ps          +30.1 ps
SRAM path hold in, FF (estimate)   +57.2 ps          +38.6 ps          +37.4 ps
Port skew, core_clk, SS            35.9 ps           36.9 ps           42.6 ps
Clock slew, TT                     47.0 ps           46.2 ps           57.1 ps
Static IR drop, VDD / VSS          1.29% / 1.02%     1.20% / 1.09%     1.06% / 0.89%
SLVT share                         6.36%             10.17%            8.01%
Wire length                        384,737 um        395,610 um        395,727 um
=================================  ================  ================  ================

Against the targets of release 1.1:

- Hold buffers, at most 5,700: 2,435, met.
- Standard-cell area, at most 10,650 um²: 10,197.4 um², met.
- Logic power, at most 32.0 mW: 30.77 mW, met. The clock group fell
  from 12.08 mW (R16) to 10.29 mW.
- Register mean at SS, at most 350 ps: 402.3 ps, missed.
- Register spread at SS, within 60 ps: 109.2 ps, missed, and wider
  than release 1.0's 93.4 ps. The gated registers (361.8 to 453.6 ps)
  lie 29 ps later on average than the free ones (344.4 to 407.3 ps).
- SRAM lead at FF, at least 60 ps: 84.1 to 96.9 ps, met.

``make power-groups`` (mW, workload, TT)::

    Part                           Cells   Internal  Switching    Leakage      Total
    registers                      11602     10.977      0.985      0.032     11.994
    clock buffers and inverters     2545      4.872      5.049      0.016      9.937
    clock gates                      241      0.248      0.095      0.007      0.350
    hold buffers                    2435      0.257      0.126      0.002      0.385
    logic (no SRAM)                                                           30.764

The hold buffers sit on the worst paths of 3,351 endpoints: 423 on scan
links (same leaf 83, under one gate 135, across branches 205), 1,066 in
``u_fft``, 337 in ``u_refine_bank``, 132 in ``u_path_search`` and 248
on the 67 input-port endpoints (``make hold-buffers``).

``make clock-tree`` counts 1,859 cells in the ``core_clk`` tree: 1,204
LVT BUFx6f leaves, 266 LVT BUFx12 below the gates, 142 SLVT BUFx12
above them, the 241 SLVT gates, the four SRAM pair buffers and two
repair buffers at the port. A register's clock path passes 11 to 15
cells, as in release 1.0. Among the worst hold paths at FF, launch and
capture pass 15.9 uncommon cells together (up to 20).

``make hold-correlation`` (fast corner) gives the worst hold of each
stage: 9.29 ps after the tree and 14.81 ps at global route (estimates),
2.52 ps on the extracted main routing and 7.99 ps on the final layout,
equal to the sign-off view's. ``make clock-estimate`` finds the
estimates before routing late on every clock pin: by a median of 54.8 ps
(tree) and 61.0 ps (global route) at SS on the capture side, and 38.1 and
44.9 ps at FF, with the median hold slack error under 1.3 ps, because
launch and capture errors cancel. The routed clock nets run 16% on M2
and 28% on M3, and their extracted resistance is 45.7 ohm/um against
the 20.3 of the estimate.

Whole-die DRC
-------------

See the record of R23, which gives ``make drc-whole`` on R22's GDS.

Findings
--------

- The lower levels in LVT with smaller leaves took 4.15 mW from the
  logic against R20 and 2.38 mW against release 1.0, for 6 ps of
  register mean at SS against R20.
- The same change widened the spread: the gated branches, whose buffers
  went to LVT, now end later than the free ones, while the free
  registers' arrivals equal R20's to 0.1 ps. Why the free branches kept
  R20's timing was not traced.
- Clock slew at TT rose from 46.2 to 57.1 ps (limit 60 ps), at a reorder
  buffer register, and the port skew at SS from 36.9 to 42.6 ps (limit
  44.45 ps). Both pass with little margin.
- The route ECO served this time: no pin without access point, and hold
  at FF went from 2.52 to 7.99 ps.
