.. ----------------------------------------------------------------------
.. r02_first_placement.rst: first placement of the full design
.. ----------------------------------------------------------------------

R02 First placement of the full design
======================================

Run
---

The whole design at ``LANES`` = 2 (RTL of commit e919397) went through
synthesis, the floorplan of the plan, scan swap, global placement, repair
and detailed placement with ``make place`` (8 threads). The worst paths were
then read at the slow corner with the functional constraints
(``constraints/konya_ddce_func.sdc``: 889 ps, 27 ps setup uncertainty, 5%
derates on cells and nets, 10% on the SRAM), ideal clocks and placement
parasitics, from ``3_place.odb``.

The outline came out at 263.1 x 164.4 um, with a starting utilization of
53%. The flow's own SDC at this point left ``scan_en`` free, so its report
(worst setup -56.5 ps, 1,414 violating endpoints after repair) was led by
the scan enable's fan-out, which the functional mode holds at 0 and the
shift mode times at 4 ns.

Functional timing
-----------------

With the functional constraints the worst setup slack was -30.1 ps, total
-1,749.8 ps, on 119 endpoints, all in the window captures::

    Startpoint: u_capture_0/port_user$_SDFF_PP0_
    Endpoint:   u_capture_0/wr_data[3]$_DFFE_PP_
      58.13  port_user/QN      (SDFHx1_ASAP7_75t_L)
     426.95  u_sequencer/_0614_/Y
     668.77  u_capture_0/place6053/Y   fanout 61
     839.72  wr_data[3]/D
     826.72  data required time

Diagnosis
---------

The port register stands at the west pins, while the capture's counters
and packing sit beside the SRAM channels, about 100 um away, and the
sequencer's frame decision lies between them in the same cycle. The wire
across the die and the decision together took the whole period.

Fix
---

A transport register follows each antenna's port register (commit a564f8c),
so the sample crosses the die in a cycle of its own. Both antennas move by
one cycle, so the pairing rules and every bench figure but the latency
offset are unchanged.

========================  ============  ============
Figure                    R02           R03
========================  ============  ============
Worst setup, func, SS     -30.1 ps      +16.1 ps
Total negative slack      -1,749.8 ps   0
Violating endpoints       119           0
========================  ============  ============
