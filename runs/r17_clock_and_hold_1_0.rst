.. ----------------------------------------------------------------------
.. r17_clock_and_hold_1_0.rst: clock tree and hold repair of release 1.0
.. ----------------------------------------------------------------------

R17 Clock tree and hold repair of release 1.0
=============================================

Run
---

R17 builds nothing. It measures the final database of R16 (release 1.0,
commit 180c17f), to decide the clock tree and scan order of release 1.1.
The new targets of the Makefile section "Clock tree and hold measures"
read the flow's results through ``WORK`` and the sign-off folder of the
same run through ``MEASURE_SIGNOFF``. ``RESULTS`` lies under ``WORK``,
and ORFS's ``run`` target writes its logs there, so R16's results
(``3_place``, ``4_cts``, ``5_1_grt``, ``6_final`` with their SDC, the
final SPEF and netlist) were copied to ``build/measures/r16_flow`` and
``WORK`` pointed at the copy. The sign-off folder was read in place and
nothing was written into it.

::

    make hold-buffers clock-tree clock-estimate power-groups \
      WORK=build/measures/r16_flow MEASURE_SIGNOFF=<R16 build>/signoff/konya_ddce
    make measures-case WORK=build/measures/r16_flow

Every session runs on two threads, with at most two sessions side by
side. Each target writes ``report.txt`` and its tables (``.tsv``) to
``build/measures/<target>``. Timing sessions load the design as the
sign-off command does (final database, its extraction of the corner,
the mode's constraints read between two reads of the parasitics,
on-chip variation, recovery and gated-clock checks). They give the
sign-off command's worst hold of R16 again: 6.04 ps at FF and 9.40 ps
at SS in the functional mode.

Hold buffers
------------

``make hold-buffers`` times the functional and shift modes at FF and SS
in four sessions and classifies every endpoint whose worst hold path in
one of them passes a hold buffer. A hold buffer is an instance that the
flow's repair named ``hold`` and a number, at the top or inside a unit's
name (``u_fft/hold6696``). The final netlist holds 12,830 of them, all
BUFx2_ASAP7_75t_L, on the worst paths of 10,069 endpoints. The figure of
11,404 given for R15 and R16 before, and in the first run of this
script, counted the names at the top alone, and left out the 1,426
inside unit names. The classes are given in the following table
(buffers counted for a class serve that class alone; 970 serve
endpoints of several classes, and 184 lie on no endpoint's worst path).

==================================  =========  ===========  =====  =====  =====  =====  =======
Class                               Endpoints  Buffers per  1      2      3      4+     Buffers
                                               endpoint
==================================  =========  ===========  =====  =====  =====  =====  =======
Scan link, different branches       6,361      1.66         4,021  1,164  659    517    9,630
Scan link, under one clock gate     209        1.01         207    2      0      0      181
Scan link, on one leaf              26         1.00         26     0      0      0      25
Functional, u_path_search           1,605      3.13         79     615    383    528    63
Functional, u_fft                   1,045      1.43         857    56     82     50     961
Functional, u_refine_bank           608        1.25         513    61     20     14     315
Functional, u_capture_0             64         1.38         43     18     3      0      29
Functional, u_window_buffer         46         2.26         23     10     3      10     43
Functional, other units             36         --           --     --     --     --     41
Input port to register              66         5.80         2      0      0      64     383
Scan input port                     3          1.67         2      0      1      0      5
==================================  =========  ===========  =====  =====  =====  =====  =======

Scan links carry 9,836 of the buffers (77%). Most functional endpoints
of ``u_path_search`` are the D pins of the reorder buffer, all fed from
``u_reorder.access_power``, whose buffers are shared with the scan links
of the same flops and count as mixed. The functional endpoints of
``u_fft`` are mostly the feedback delay lines of its butterflies, which
are register-to-register shifts. The 66 input port endpoints are the
``s0_axis_tdata`` and ``s1_axis_tdata`` bits into the capture port
registers, at 5.8 buffers each (383 in all), because their hold input
delay is 0 ps from the register mean and the port registers lie up to
16 ps after it at FF. No worst hold path into an SRAM pin, out of an
SRAM or into an output port passes a hold buffer.

The scan link's slack without its buffers was computed from the timer:
its slack, less the data delay from the launching QN pin to SI, plus an
Elmore estimate of a direct wire between the two pins (signal figures of
the layer file, early derate 0.95). The QN delay keeps its present load.
The links are grouped by the level of the last clock cell that launch
and capture share, counted from the core_clk port. An excerpt of the
report follows.

::

    Relation        Level  Links   Min FF   Med FF   Max FF   Min SS   Med SS   Max SS >=0 both >=8 both  Skew FF
    branches          all   6361   -52.55     4.67    20.61   -75.51    18.39    60.72     4402     1631    11.85
    one_gate          all    209     3.79    11.49    14.18    18.94    30.91    38.91      209      198     3.56
    same_leaf         all     26    11.31    13.68    14.19    31.61    35.56    37.93       26       26     1.27
    Hold buffers on the worst paths of the links that would keep 0 ps without
    them at both corners: 5090; that would keep 8 ps: 1858.

Links on one leaf or under one gate need no buffer: all 235 keep 0 ps
without one, and 224 keep the route ECO's 8 ps. The links that need
buffers are those whose flops meet high in the tree. With the common
cell at levels 3 to 7 (2,420 links) the median slack without buffers is
-2 to -15 ps at FF, and the skew net of the reconvergence credit is 20 to
32 ps. With the common cell at level 8 or below, most links keep 0 ps
without buffers. About 5,100 buffers lie on links that would keep 0 ps
without them, and about 1,860 on links that would keep 8 ps: the stages
before routing repair to 10 and 15 ps on estimates, so a link that needs
no buffer at sign-off still gets one where the estimate puts it under
those margins.

Clock tree
----------

``make clock-tree`` walks both trees from their ports and times the
functional mode at both corners in one session. The core_clk tree holds
1,866 cells: 1,618 BUFx12 (LVT), three buffers that timing repair added
(one BUFx12, one BUFx12f and one BUFx16f, SLVT, two of them between the
port and the root), the four BUFx4 SRAM pair buffers and the 241 ICGx1
clock gates. It also holds 890 dummy loads. Its 1,213 leaf cells drive
9.4 sinks each (median 9, largest 21). A register's clock path passes
on average 5.9 tree buffers, 1.0 leaf buffer, 2.1 delay buffers of the
upper levels, the 2 repair buffers at the port, and 0.9 clock gates. The levels are given in the
following table (cells from the port to the clock pin).

======  ======  ===  ===  ===  =====  =====  =====  =====
Group   Sinks   L3   L4   L5   L11    L12    L13    L14+
======  ======  ===  ===  ===  =====  =====  =====  =====
Free    951     --   --   --   60     134    757    --
Gated   10,331  --   --   --   --     1,234  5,699  3,398
Port    130     --   --   --   64     66     --     --
SRAM    8       2    2    4    --     --     --     --
======  ======  ===  ===  ===  =====  =====  =====  =====

Insertion delay is the arrival of the rising edge, midway between early
and late, as the sign-off command's clock helper measures it. The port
registers are those that the flow's clock script finds from the
``s*_axis_*`` and ``m_axis_*`` ports, and the free and gated groups leave
them out. The SRAM figures rest on the SRAM's typical-only view and are
estimates.

=========  =============================  =============================
Group      SS mean (min to max) ps        FF mean (min to max) ps
=========  =============================  =============================
Free       451.6 (416.5 to 461.2)         285.5 (265.8 to 301.8)
Gated      458.2 (412.3 to 505.7)         285.7 (256.9 to 318.8)
Port       446.6 (434.9 to 458.1)         293.0 (283.1 to 301.8)
Registers  457.6 (412.3 to 505.7)         285.8 (256.9 to 318.8)
SRAM       295.8 (267.1 to 317.4)         188.4 (167.9 to 201.5)
ring_clk   174.8 (163.0 to 191.0)         100.1 (89.8 to 113.6)
=========  =============================  =============================

The SRAM clock pins lead the register mean by 84.3 to 117.9 ps at FF and
140.2 to 190.4 ps at SS, where the flow asks for 65 ps at FF. The port
registers lie -22.7 to +0.5 ps from the register mean at SS and -2.7 to
+16.0 ps at FF. The ring_clk tree is 29 BUFx12 cells on four levels for
190 registers.

The 20 worst hold paths of each corner have their last common cell at
levels 2 to 9. At FF, 18 of them are scan links, launch and capture pass
14.6 uncommon cells together (up to 19), and the skew before the
reconvergence credit is 26 to 73 ps. At SS, eight of the nine worst are links
into the feedback taps of ``u_fft/u_pair1_bf2ii``, launched by the
capture port registers ``u_capture_0/port_data[*]``. They meet at
``clkbuf_3_2__f_core_clk`` (level 9), with 2 cells on the launch side and
4 on the capture side, which passes the taps' clock gate. Their skew is
74 to 79 ps. The flow moves the port registers' branch to an earlier
tree node, which makes them early launchers.

Estimates before routing
------------------------

``make clock-estimate`` times every endpoint after the tree
(``4_cts.odb``, ``estimate_parasitics -placement`` with the project's
layer file), at global route (``5_1_grt.odb``, ``-global_routing``) and
on the final extraction, at each corner, all with the flow's constraints
(scan_en free). The worst hold of each session repeats R15's hold
correlation (5.25, 13.38 and 6.04 ps at FF; 11.45, 15.57 and 9.40 ps at
SS). The clock arrival at every register and SRAM clock pin is compared
in the following table (estimate less extracted, 11,610 pins).

========  ======  =================  =================  ============
Stage     Corner  Early, median ps   Late, median ps    Extracted
                                                        late mean ps
========  ======  =================  =================  ============
Tree      FF      +52.8              +58.2              300.9
Global    FF      +57.0              +63.3              300.9
Tree      SS      +72.1              +79.3              483.1
Global    SS      +76.4              +84.3              483.1
========  ======  =================  =================  ============

Both estimates put every clock pin late, by about 20% of the insertion
at FF and 17% at SS, and by at least 10.9 ps on any pin. The hold slack
error of the endpoints under 20 ps of extracted slack whose worst path
has the same cells at both stages splits as follows (estimate less
extracted, medians).

========  ======  =====  =======  ======  ====  =======  =====
Stage     Corner  Paths  Slack    Launch  Data  Capture  Check
========  ======  =====  =======  ======  ====  =======  =====
Tree      FF      7,491  +0.36    +52.9   +0.1  +58.2    -5.6
Global    FF      8,254  +0.90    +57.1   +1.3  +63.2    -5.7
Tree      SS      10     +15.54   +86.4   +1.2  +78.7    -7.2
Global    SS      13     +12.12   +87.9   +2.4  +83.5    -6.7
========  ======  =====  =======  ======  ====  =======  =====

The check column is the required time less the capture clock, which
holds the reconvergence credit. The data part of the error is 0.1 to
2.4 ps, so the optimism is in the clock. At FF the late capture clock
and the larger credit nearly cancel (median +0.4 ps, up to +20 ps). At SS
on the hold-critical links the launch side is overstated 7.7 ps more
than the capture side, and the overstated common path adds 7.2 ps of
credit, which gives the 15.5 ps of R15. Only 10 and 13 endpoints at SS
qualify, because the worst paths of the others gained hold buffers
after the tree or at global route.

The routed wire of the final layout is given in the following table
(share of length by layer, and the extraction's wire capacitance and
resistance over the routed length; vias are in the resistance).

=========  =======  ====  ====  ====  ====  ====  ==========  ========  =========
Nets       Length   M2    M3    M4    M5    M6    Routed /    Extr.     Extr.
           (um)                                   HPWL        fF/um     ohm/um
=========  =======  ====  ====  ====  ====  ====  ==========  ========  =========
Clock      44,968   15%   29%   37%   15%   4%    1.28        0.166     45.7
Scan link  47,520   28%   44%   22%   2%    4%    1.08        0.155     62.9
Signal     291,448  23%   32%   24%   6%    16%   1.17        0.160     56.9
=========  =======  ====  ====  ====  ====  ====  ==========  ========  =========

The placement estimate takes 0.189 fF/um and 20.3 ohm/um for clock nets
(M4) and 0.173 fF/um and 32.3 ohm/um for signals. The clock capacitance
per um is 14% above the extraction, and the layer values of the
platform, which the global-route estimate uses, give 0.175 fF/um for
the clock nets' own layer mix, still 5% high. A higher wire load is
consistent with a late estimate on every stage, and the error grows
with the length of the path. How much of the 17 to 20% it explains was
not isolated, since no net-by-net comparison of estimated and extracted
parasitics was made.

The proposed correction for release 1.1 is a clock wire figure fitted to
the extraction, ``set_wire_rc -clock -resistance 0.0457 -capacitance
0.166`` in ``flow/layer_rc.tcl``, then ``make clock-estimate`` on the
rebuilt tree, aiming at a median clock arrival error under 5 ps after
the tree. A trial was not run. Until the estimate matches, the slow
corner keeps up to 23 ps of optimism for links that meet high in the
tree, which the route ECO must repair.

Power at the workload
---------------------

``make power-groups`` reads the sign-off command's typical extraction,
its activity of the workload run and its SRAM power model, adds the
power limits' 2.5 mW per SRAM, and groups the cells as the sign-off
command does. It fails when a group differs from the sign-off report by
more than 0.01 mW. Its figures are given in the following table (mW).

=============================  =======  =========  ========
Group or part                  Cells    Total      Sign-off
=============================  =======  =========  ========
Sequential                     11,602   11.934     11.934
Combinational                  171,983  9.142      9.145
Clock                          2,797    12.076     12.078
Macro (estimate)               8        45.275     45.275
Total                                   78.428     78.432
Logic (total less SRAMs)                33.153     33.157
Clock buffers and inverters    2,556    11.786
Clock gates                    241      0.290
Hold buffers                   12,830   1.049
=============================  =======  =========  ========

The hold buffers take 1.05 mW, 3.2% of the logic. The clock group takes
36% of the logic. In its table of instances (``instances.tsv``) the
1,652 BUFx12 and BUFx12f cells of both trees take 11.24 mW, and the 902
dummy loads 0.42 mW. The macro figure rests on the abstract SRAM model
and is an estimate.

Failing inputs
--------------

``make measures-case`` runs ``hold-buffers`` and ``power-groups`` with a
sign-off folder that holds no extraction. Both must fail, and did::

    FAIL no file at .../build/measures/case/signoff/parasitics/FF.spef
    FAIL no file at .../build/measures/case/signoff/parasitics/TT.spef

During the work the scripts also failed on their own faults, which were
fixed: a group that did not match the sign-off figure (the SRAM model's
read arc carried the clock into the read data), and a scan link that
the shift mode does not time (below).

For release 1.1
---------------

- Scan order after the tree. Links that share a leaf or a clock gate
  need no hold buffer, and links that meet at level 3 to 7 need the
  most. Chains ordered by leaf and then by gate after the tree would
  remove most of the 9,836 buffers on scan links and part of the 1.05 mW.
- Insertion. Every register passes 11 to 15 cells, with about four at
  the root (two port buffers, two delay buffers) and leaves of 9.4 sinks
  on BUFx12. Larger leaf clusters and fewer balancing stages would lower
  the 457.6 ps at SS, the 93 ps spread and the 11.24 mW of the BUFx12
  cells. A clock wire figure fitted to the extraction (above) changes
  the balance that the tree builder computes, so both must be tried
  together.
- SRAM lead. The SRAM pins lead by 84 to 118 ps at FF where 60 ps is
  needed. Hanging each pair on a later tree buffer would return 24 to
  58 ps to the setup of the SRAM inputs (+38.7 ps at SS in R16, an
  estimate).
- Delay cells. The HB1xp67 to HB4xp67 cells are barred by the flow's
  don't-use list. Allowing them to the hold repair alone would replace
  chains of three or more BUFx2 buffers, which lie on 1,176 scan links,
  1,043 functional endpoints and 64 input port endpoints. Their delay and area were not measured here.
- Estimate. Fit the clock wire figure as above and measure again.

Not run or not checked
----------------------

- The shift mode times only 3,882 endpoints, against 24,617 in the
  functional mode: of the 6,596 repaired scan links, 282 have a hold
  check in the shift mode. For ``u_fft/u_twiddle2.low_carry_q[1]`` the
  timer finds no path through SI in the shift mode, even unconstrained,
  while SE is 1 and the clock reaches the flop. The functional mode
  times every link (with SE at 0), and its slack differs from the shift
  mode's by up to 1.4 ps at FF and 3.7 ps at SS on the links that both
  time. The cause was not traced. This is a gap in the sign-off view of
  the shift mode, and the scan link figures above take the worse of the
  two modes.
- The slack without buffers is computed, not timed on a database with
  the buffers removed, and keeps the QN pin's present load.
- The effect of the proposed clock wire figure, of a scan reorder and
  of the HB cells was not measured; each needs a flow run.
- The tree builder's own estimate of insertion was not read; its log
  gives clustering (groups of 20 within 50 um for the register root)
  but no insertion figure.
- No row was added to the table of runs, since R17 builds no database.
