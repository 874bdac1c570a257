.. ----------------------------------------------------------------------
.. r04_stock_clock_tree_probe.rst: stock clock tree and global route probe
.. ----------------------------------------------------------------------

R04 Stock clock tree and global route probe
===========================================

Run
---

A copy of the R03 database (RTL of commit a564f8c) was taken through the
stock ORFS clock tree step and global route, with none of the project's own
clock work yet: no SRAM clock offset, and the constraints not read again
after the tree. Command::

    make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=build/trial_m2 \
      NUM_CORES=8 SKIP_REPORT_METRICS=1 do-4_1_cts do-4_cts do-5_1_grt

Its purpose was to see what the tree does to the port budgets and whether
the floorplan routes, before the tree is designed.

Tool lines
----------

After the tree and the flow's repair, at the slow corner with the flow's
constraints::

    final |  0 |  431 |  69 | 0 | 2 | +0.0% | -343.059 | -27856.0 | -21364.0 | 66 | m_axis_tdata[0]
    final |  9 | 6432 |   0 |     +2.1% |  -92.078 |  -7956.941 | u_record_out/m_axis_tdata[9]$_DFFE_PP_/D

Global route::

    Total  4709527  654229  13.89%  0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 487772 um

Diagnosis
---------

The setup misses are on the record outputs and the hold misses (-587 ps
before repair) on the sample port registers. Both are port budgets counted
from an ideal clock edge while the registers now see the tree's insertion
delay: the constraints must be read again after the tree, so that
``at_mean_arrival`` gives the delays a reference to the mean arrival. The
floorplan itself routes with no overflow on any layer (13.9% of the
resources used).

Fix that follows
----------------

The clock tree stage of the flow gets its own hook: the SRAM clock pins
taken off the tree and hung early on the register tree (finding R8), the
SDC sourced again after ``set clock_tree_built 1``, then timing repair and
detailed placement. Not run yet.
