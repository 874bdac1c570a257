.. ----------------------------------------------------------------------
.. r21_clock_tree_power_trials.rst: clock tree power trials for 1.1
.. ----------------------------------------------------------------------

R21 Clock tree power trials
===========================

Run
---

R21 is five trials of the clock tree stage, each from one placed
database (``3_place.odb``) that ``make place`` built from commit
f5d2211 with an empty environment, in a checkout of its own with the
Makefile's stage thread count set to four (three for T4), with
``make cts SKIP_REPORT_METRICS=1`` and the change of the trial on make's
command line or in the checkout's hook scripts. The placement's inputs
are those of R20, and T1, whose tree is R20's, estimated a register
mean of 449.7 ps after the tree exactly as R20's own tree stage did on
eight threads. They were judged at the tree stage alone: the flow's
estimate on placement parasitics, which the tree hook prints, and a
power probe. None went on to global route.

R20 missed the logic power target (34.92 mW against 32.0 mW) because
its SLVT tree drew 2.31 mW more than release 1.0's LVT tree (R20
record). R17 had found the leaves of release 1.0's tree driving 9.4
registers each on BUFx12. The trials therefore sought the tree's power
in the lower levels, where the buffers are many and each stage short.

==========  ==================================================================
Trial       Change against R20's flow
==========  ==================================================================
T1          None (R20's tree: SLVT BUFx12 and SLVT clock gates)
T2          T1 with ``-balance_levels``
T3          Buffer list of SLVT BUFx12, BUFx8 and BUFx4 for the tree builder
T4          T3 with ``-balance_levels``
T5          Buffer list of LVT BUFx12, BUFx8 and BUFx4, clock gates left LVT
T6          Once the tree is built, the buffers below the clock gates and the
            leaf buffers (those that drive a register's clock pin) swapped to
            LVT BUFx12; levels above the gates, the gates and the balancing
            delay buffers stay SLVT
T7          T6 with the leaf buffers as LVT BUFx6f
==========  ==================================================================

The power probe read each trial's ``4_cts.odb`` and ``4_cts.sdc`` with
the slow corner alone, set the clocks propagated, estimated placement
parasitics with the flow's wire figures (``flow/layer_rc.tcl``) and ran
``report_power`` with the timer's default activity, under which each
clock net toggles twice a cycle. Its clock group is therefore a
comparison between trials, not the workload figure at the typical corner
that sign-off gives. The probe was a Tcl script of 20 lines outside the
repository, run by the flow's ``run`` target; it is not committed.

Results
-------

T2 and T4 stopped after their first minute: the tree builder of this
machine takes ``-balance_levels`` as obsolete (``CTS-0132``) and built
the same tree as T1 and T3. T3 and T5 stopped in the tree hook. With
three buffer sizes the tree builder still built 1,576 buffers in 244
trees, but the SRAM pairs' buffers then swung between tree nodes: in T3
the pins of pair 0 led the registers by 26.0, 61.1 and 30.9 ps at the
fast corner in three rounds, and the hook stopped with ``FLW-0943``
when no tree buffer led by the 224 ps that it then asked for. T5
stopped with ``invalid command name "NULL"`` after the same loop had
run five rounds, which was not traced. The figures of the three trials
that ended are given in the following table, after the tree hook's
timing repair. The register figures are at the slow corner, the SRAM
lead at the fast one.

=====================================  ==============  ==============  ==============
Figure (tree stage, estimate)          T1 (R20 tree)   T6              T7
=====================================  ==============  ==============  ==============
Register mean, SS                      449.8 ps        458.7 ps        455.2 ps
Gated registers, SS                    408.1 to 492.1  416.4 to 503.1  413.3 to 499.0
Free registers, SS                     412.4 to 464.4  411.6 to 466.5  412.4 to 465.2
SRAM lead, FF                          75.4 to 95.4    77.8 to 91.2    75.1 to 95.1
Hold endpoints repaired                676             713             703
Hold buffers added                     1,086           1,163           1,108
Clock group, probe (SS, default)       14.0 mW         11.2 mW         9.32 mW
Clock cells, buffers                   1,603 BUFx12    1,477 BUFx12    1,211 BUFx6f
                                       SLVT            LVT, 126 SLVT   LVT, 266 BUFx12
                                                                       LVT, 126 SLVT
=====================================  ==============  ==============  ==============

The swap of T6 and T7 took 1,223 leaf buffers and 266 buffers below the
clock gates. The 126 SLVT BUFx12 counted after the hook are the levels
above the gates and the balancing delay buffers, with the copies that
the hook made of them when it split long leaf nets.

Findings
--------

- The lower levels hold 93% of the tree's buffers. In LVT, with the
  leaves a size smaller, they draw about a third less at the probe
  (14.0 to 9.3 mW), and the register mean rises by 5.4 ps, since each of
  those stages is short.
- Buffer lists of several sizes given to the tree builder do not lower
  its buffer count here, and they unsettle the hook that hangs the SRAM
  pairs on the tree. That hook assumes that a pair's lead moves
  smoothly with its tree node; it was not changed.

Decision
--------

T7 went into commit 145bba3, the second candidate of release 1.1,
whose whole run is R22.
