.. ----------------------------------------------------------------------
.. r20_first_candidate_1_1.rst: first whole run of a release 1.1 candidate
.. ----------------------------------------------------------------------

R20 First release 1.1 candidate
===============================

Run
---

``make signoff SKIP_REPORT_METRICS=1 SIGNOFF_ARGS=--record`` in a clean
clone of commit 1e19d6b (frozen RTL of 60776f4), with an empty
environment (``env -i``, an empty home folder and a PATH of
/usr/local/bin, /usr/bin and /bin) and sign-off command 1.6d, on the
Makefile's pinned threads (8 a stage, 12 for detailed routing). The
commit holds trial E2 of R19: the scan chains ordered along the clock
tree once it is built, and the tree of SLVT BUFx12 with SLVT clock gates.
It also writes each timing model's signal pins with VDD and VSS as their
related supply pins.

The run started at 13:31. Its detailed routing was killed at 13:55 by the
kernel, out of memory, while an early version of ``make drc-whole`` ran
the deck over the whole die beside it at 33 GB (R18, section 6). The
same command, started again at 14:49, went on from the global-route
database and ended at 16:15.

The route ECO stage did not finish. Its hold repair on the extracted main
routing (3.91 ps, six endpoints under its 8-ps margin) moved four cells,
and its detailed route then stopped, as the sign-off command's notes on
closing warn for an ECO on a routed block::

    Route ECO: worst hold 3.91 ps on the extracted main routing
    Route ECO: hold repair changed or moved the pins of 8 nets (4 cells new or moved)
    [ERROR DRT-1231] Pin u_path_search/u_threshold.list_bin\[6\]$_DFF_P_/SE does not have access point
    Route ECO did not finish: the main routing stands

The main routing had no violation after its six iterations, so the flow
went on with it, as the Makefile intends.

Verdict
-------

::

    SIGNOFF FAIL konya_ddce (not signed off): 28 passed; failed: rebuilt;
      not applicable: frozen, antenna, levels, faults, record

``rebuilt`` compares the committed views of release 1.0 with the views
of this layout, which differ in the tree's insertion (67 ps in the slow
model's clock arc) and in the related supply pins: 1,009 entries of the slow
model and 995 of the fast one. This is the failure that the release 1.1
plan expects of its recording run (Konya-DDCE Design Review, section 3,
D1). ``record`` wrote the run's figures to ``runs/signoff.csv`` in the
clone, which is not committed, because R20 is not the release's
recording run. Every other check of the command passed, and so did every
project script: the views check (VIEWS CHECK PASSED) and its case, the
scan cell models, the chain trace (8 chains, 11,594 scan flops), the
scan shift (6,520 cycles, two runs, no mismatch) and its broken-link
case, the four-state run, FLOORPLAN CHECK PASSED with the chains of
1,629 and 1,630 flops on ``core_clk`` and 185 on ``ring_clk``, the SLVT
share (10.17%) and the clock report.

Figures
-------

The figures against R16, release 1.0, are given in the following table.
Hold buffers are counted by ``make hold-buffers`` (R17), power groups by
``make power-groups``, both on each run's final database.

=================================  ================  ================
Figure                             R16 (1.0)         R20
=================================  ================  ================
Setup slack, SS, func              +8.3 ps           +17.5 ps
Hold slack, FF / SS / TT           +6.0 / +9.4 /     +3.9 / +21.2 /
                                   +9.0 ps           +13.6 ps
Hold buffers in the final netlist  12,830            2,296
Standard-cell area                 11,064.7 um²      10,296 um²
Power, workload, TT (estimate)     78.43 mW          80.19 mW
Logic (total less SRAMs)           33.15 mW          34.92 mW
Clock group                        12.08 mW          14.45 mW
Register mean, SS / FF             457.6 / 285.8 ps  396.2 / 258.1 ps
Register spread, SS                93.4 ps           97.1 ps
SRAM lead, FF (estimate)           84.3 to 117.9 ps  83.9 to 96.7 ps
SRAM lead, SS (estimate)           140.2 to 190.4    113.2 to 128.9
SRAM path setup in, SS (estimate)  +38.7 ps          +41.8 ps
SRAM path hold in, FF (estimate)   +57.2 ps          +38.6 ps
Port skew, core_clk, SS            35.9 ps           36.9 ps
Clock slew, TT                     47.0 ps           46.2 ps
Static IR drop, VDD / VSS          1.29% / 1.02%     1.20% / 1.09%
SLVT share                         6.36%             10.17%
Wire length                        384,737 um        395,610 um
=================================  ================  ================

Against the targets of release 1.1 the run meets two and misses three:

- Hold buffers, at most 5,700: 2,296, met.
- Standard-cell area, at most 10,650 um²: 10,296 um², met.
- Logic power, at most 32.0 mW: 34.92 mW, missed. The hold buffers give
  back 0.67 mW, but the clock buffers rose by 2.31 mW: the SLVT tree
  buffers draw more internal power at TT than the LVT ones.
- Register mean at SS, at most 350 ps: 396.2 ps, missed.
- Register spread at SS, within 60 ps: 97.1 ps, missed. The free
  registers (344.5 to 407.3 ps) lead the gated ones (356.7 to 441.6 ps),
  as the tree stage estimated (R19, E2).

The SRAM pins still lead the registers by at least 60 ps at FF.

``make hold-buffers`` on R20 (run after the whole run, with R20's
sign-off folder) places the 2,296 hold buffers on the worst paths of
3,198 endpoints. Scan links now take 383 of them (same leaf 69, under one
gate 114, across branches 200), against 9,836 in R16. The rest are
functional: 978 in ``u_fft``, mostly on its feedback delay lines, 316 in
``u_refine_bank``, 278 on the 74 sample input ports, and 109 in
``u_path_search``. ``make power-groups`` on R20 gives the following
split (mW, workload, TT):

=============================  ======  ======
Part                           R16     R20
=============================  ======  ======
Registers                      11.934  11.992
Clock buffers and inverters    11.786  14.094
Clock gates                    0.290   0.353
Hold buffers                   1.049   0.378
Logic (total less SRAMs)       33.153  34.911
=============================  ======  ======

Findings
--------

- Ordering the chains along the tree cut the hold buffers by 82% and the
  cell area by 7%, and setup gained 9 ps, with the tree and the chains
  alone changed.
- The fast-corner hold of +3.9 ps is the main routing's: the route ECO,
  which took R15 and R16 from about +4 to +6 ps, stopped on DRT-1231.
  The ECO script needs the remedy of the sign-off command's notes on
  closing (take the wires off the nets of a pin without access point and
  route again).
- The SLVT tree costs more power than its 61 ps of insertion is worth to
  the power target. The next candidate keeps the chains, goes back to LVT
  clock buffers and gates, and lowers insertion by the rebuilt trunk of
  R19's E4 and fewer balancing stages instead.
- The estimate of the tree stage (449.7 ps at SS) stood 54 ps above this
  sign-off figure, against 75 ps in R16. Without R19's sink clustering
  size of 30, the tree stage estimated 42 ps less than E2 did on the same
  placement.

Not run
-------

``make hold-correlation`` was not run on R20.

Whole-die DRC
-------------

After the run, ``make drc-whole`` ran the flow's deck on a clip of each
of the 459 windows of R20's GDS, with R20's own draw as the judged
windows (3,031 s on four clips at a time)::

    Class                       Windows    Run    Stock  Not stock  SRAM pins
    judged                           92     92    52730          0        289
    never judged, over SRAMs        129    129    38407          0       2180
    never judged, keep-out           27     27        0          0          0
    never judged, elsewhere         211    211   104472          0        749
    DRC WHOLE-DIE PASSED

The 3,218 markers inside the SRAM pins are the 3,216 of release 1.0
(M4.S.2 and M4.S.3 where the abstract's M4 pins end short of its supply
stripes, R18) and two M4.S.4 markers on the same pin edge, at the south
end of one SRAM (x 111.094 um, y 79.08 and 79.14 um). Whether a wire of
the top takes part in those two was not traced.

Route ECO probe
---------------

After R20, a probe copied R20's build folder and ran the route ECO stage
alone with a change to ``flow/route_eco.tcl``: when its detailed route
stopped on DRT-1231, it read the pin from the stage's log, destroyed the
wires of that pin's net and routed again, up to three times, as the
sign-off command's notes on closing describe. The retry served (the
router no longer stopped), but the first ECO round then ended its five
iterations with 57 violations, where the main routing had none, so the
stage would have kept the main routing all the same. The second round
did not finish before the machine was shut down, and the probe's folder
was lost with it. Why the rerouted die keeps violations was not found.
The change is not in the flow: it would add up to an hour to each whole
run and change no result while the ECO keeps the main routing.
