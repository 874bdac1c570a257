.. ----------------------------------------------------------------------
.. r06_clean_pass_sram_pins.rst: second routing stop, at the SRAM pins
.. ----------------------------------------------------------------------

R06 Clean-checkout pass, stopped again at the SRAM pins
=======================================================

Run
---

``make signoff SKIP_REPORT_METRICS=1`` in a clean checkout of commit
9f97c0e (RTL of 5ab3421), at 8 threads. It carried the fixes of R05: the
M5 straps kept off the SRAM pin columns, the reset pin's bound, the port
register branches and the bounded SRAM lead. It stopped in detailed
routing about 65 minutes in. A second clean run of commit b54a03e (R07,
the multiplier register change below) was stopped at the same error.

Tool lines
----------

The floorplan hook placed the wall::

    SRAM wall at x = 32.886 um, 1.492 um from the centre, pin edges 0.374 um clear of the M5 straps

The port register branches were moved in two rounds::

    Clock: port branch wire6659, 64 port registers 53.1 ps (slow) and 43.0 ps (fast) late, moved ...
    Clock: port branch clkbuf_3_5_0_core_clk_regs, 66 port registers 29.8 ps (slow) and 30.1 ps (fast) late, moved ...
    Clock: port branch wire6659, 64 port registers -2.7 ps (slow) and 16.8 ps (fast) late, moved ...

Global route had no overflow (14.82% of the resources used, 521,124 um of
wire), and its repair met setup at the slow corner with the flow's
estimates::

    final |  0 |  27 |  20 |  0 |  1 | +0.0% |  0.131 |  0.0 |  0.0 |  0 | u_record_out/m_axis_tdata\[9\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 1083 hold buffers.

Detailed routing::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_window_buffer/u_bank_0.u_ram/rd_out[0]
    ... (the message limit of 1000 was reached, all on SRAM pins)
    [ERROR DRT-0255] Maze Route cannot find path of net wr1_data\[96\] in worker of routeBox ( 167580 143640 ) ( 171570 147630 ).
    [ERROR DRT-0255] Maze Route cannot find path of net wr1_data\[118\] in worker of routeBox ( 167580 151620 ) ( 171570 155610 ).

Diagnosis
---------

The failing pins are on SRAM 5's west edge, 0.47 um from the nearest M5
strap pair, so the straps were not the whole cause in R05 either. Every
SRAM pin was reported off its track. The fakeram pins lie 0.012 um off
multiples of 0.048 um from the SRAM's origin, as the M4 tracks do from
the die's origin, and the wall stood at y = 79.350 um, 6 nm off the M4
pitch, because it was set flush with the core's north edge. The router
then has only off-centre access into each 24-nm pin, and found none for
a few of them.

Fix that follows
----------------

The wall now stands on a multiple of the M4 pitch (y = 79.344 um), up to
one pitch below the core's north edge, and the floorplan check holds it
there (commit a242421). The strap clearance of R05 stays.

Checks made on the way
----------------------

A scratch sign-off configuration pointed at the R05 database after global
route ran the logic checks that need no routing:

========================  =========================================================
Check                     Result
========================  =========================================================
crossings, structure      pass
size, equiv               pass (equiv: 6 of 6, 114 s)
gatesim                   pass (24 of 24, 595 s)
rtl                       fail: 628 of 11,949 registers differ, all in the two
                          complex multipliers
========================  =========================================================

Synthesis had turned the multipliers' unpacked register arrays into
memories and merged their words (``low_carry_q[0]`` and ``[1]`` became
``low_carry_q[0][0]`` and ``[0][1]``), so the names no longer paired up.
With packed arrays (commit b54a03e) the same check on a fresh floorplan
database gave::

    fail registers: 57 of 11996 registers' next states differ from the RTL:
      u_refine_bank.g_lane[1].u_lane.cos_index[0], ...
    note: 18 registers of the RTL have no partner: ...re_sum[1], ...step[0], ...

The 18 are bits that synthesis removes as constant or as copies of another
register: lane 1's phase step is always odd at ``LANES`` = 2, the sine and
cosine table indices share their lowest bit, and synthesis finds the
lowest bits of some carry-save sums constant. Listing them under ``[[retimed]]`` was
tried and refused, because the random runs of the check never reach the
refinement lanes::

    error run: nothing behind [[retimed]] changed in the random cycles

A ``keep`` attribute on such a register does not stop Yosys from removing
it (tried on a four-line module). The remaining fix is RTL that holds none
of these bits; it is listed in ``signoff/pending``.

Not checked here
----------------

No routed database came from R06 or R07.
