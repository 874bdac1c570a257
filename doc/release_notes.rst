.. ----------------------------------------------------------------------
.. release_notes.rst: Konya-DDCE release notes
.. ----------------------------------------------------------------------

==============================
Konya-DDCE Release Notes
==============================

Konya-DDCE is released as one flat ASAP7 hard macro, ``konya_ddce``, with
the views listed in the Konya-DDCE Integration Notes, section 7, the
Konya-DDCE Specification, the Konya-DDCE Interface and the Python
reference model.


1. Release 1.0
==============

1.1 Contents
------------

Release 1.0 is one commit of this repository, tagged ``v1.0``. It holds:

- the RTL of ``konya_ddce``, frozen at commit 60776f4, with its unit
  testbenches, the top-level testbench and the Python reference model;
- the constraints of the ``func`` and ``shift`` modes, the floorplan and
  the flow from the RTL to the GDS (``make gds``);
- the sign-off configuration with the locked limits, the project's own
  checks and ``make signoff``, which builds every result from the
  committed files;
- the hand-off views built by ``make views`` (Konya-DDCE Integration
  Notes, section 7), of which the abstract LEF and the slow and fast
  timing models are committed in ``views/``; the GDS, netlists, SPEF and
  plain SDC are built, not committed;
- the Konya-DDCE Specification, Interface, Integration Notes and Design
  Review, and the run records in ``runs/``.

Against the views of earlier commits, the timing models give the supply
pins VDD and VSS as ``pg_pin`` groups (primary power and primary ground)
with a voltage map at each model's nominal voltage, in place of plain
input pins, and ``make views`` links each model with the abstract LEF in
a top that holds one instance of the macro.


1.2 Release run
---------------

The release run is a clean checkout of the release commit with an empty
environment and pinned thread counts, ``make signoff`` without
``--record``, so that the ``record`` check compares the run with the
committed ``runs/signoff.csv``, with the sign-off command run with
``--release``, and ``make views`` with its check inside ``make signoff``.
Its verdict and figures are given in its run record in ``runs/``, which
the commit after the release commit adds.


2. Known weaknesses
===================

The following weaknesses were found by probes, mutants and reading of the
design and its flow. None of them fails a check of the sign-off.

- The search's unit vectors never give two back-to-back cells that both
  enter the top-four list, so its forwarding path is tested only by the
  top-level runs. A probe with such vectors passed on the design and failed
  on a copy without the forwarding.
- Two mutants of the default draw survive, both over all modules; every
  mutant of the control draw is caught since the testbench reads the
  status registers at stated times (104, 105) and sends a second ``tuser``
  inside a pending pair (109). The two survivors were read from the RTL,
  not proved equivalent:

  - 12, the offset register ``base`` of the refinement's power stage with
    its output inverted. Its enable is a hold multiplexer, so the inverted
    value toggles on every gated edge after a load. Its only reader takes
    it exactly 8 + 2i gated edges after the load for lane i, always an
    even number, and loads are at least 64 gated edges apart, so the value
    read is right. Only ``scan_en`` at 1, which opens every clock gate, would
    show it, and ``scan_en`` is held at 0 in ``func``.
  - 20, the lost reset of ``out_valid`` in the search's power stage. The
    flag clears itself by the third internal reset edge, since the stage
    before it is reset and the enable is forced high in reset, and the
    specified minimum reset pulse of four ``core_clk`` cycles gives four such
    edges. Only a shorter pulse than the Interface allows would show it.

- The check that catches mutant 105 rests on two of about twenty status
  reads in the ``misalign`` run. It is exact in simulation, but a change of
  the testbench's ring timing can move those reads and stop it catching
  the mutant.
- A pair closed by a second ``tuser`` on its opening antenna frees its bank
  set but does not give its parity back (Interface, section 8), so the
  next pair takes the other parity and is dropped as an overrun if that
  bank set is still held, although the freed one could take it.
- The ``skew`` run's check of a commit landing inside a pair window relies on
  a lead of 34 cycles measured from the ports. If the crossing's latency
  changes, the run still passes on either whole set but may stop covering
  that case.
- The committed set returns to its defaults one ring edge after an offer
  falls. This is safe because the core finishes a copy within about 4.4 ns,
  well inside the 10 ns ring period; a faster ring clock would need a
  longer hold-off.
- The final netlist holds 11,404 hold buffers (R15; 9,027 were added
  after the tree, 3,790 at global route with its 15-ps margin and a few
  in the route ECO), most of them on scan links (5,346 in R05), whose
  direct ``QN`` to ``SI`` paths are shorter than the hold time, 8 ps of
  uncertainty and the flow's margin. They cost about 10% of the
  standard-cell area.
- The SRAM clock pins lead the register mean by up to 118 ps at the fast
  corner and 190 ps at the slow one (R15, routed), more than the 60 ps
  needed, which is taken from the setup of the SRAM inputs (+38.7 ps
  left at the slow corner in R15, an estimate).
- The scan shift simulation is two-state and zero-delay: it does not show
  shift-mode timing, and runs both clocks in phase.
- Hold slack after extraction is +6.0 ps at the fast corner (R15). The
  route ECO repairs to 8 ps on the extracted main routing, but its
  rerouting took the worst endpoint from 9.6 to 6.0 ps without a change
  to its cells, and the cause was not traced (R15 record). The estimates
  before routing run up to 16 ps optimistic, so a layout change can
  bring a miss back, which the ECO's extraction then shows and repairs.
- The timing models were linked in a top on OpenROAD alone (``make
  views``). No other SoC flow has read them, and their signal pins name
  no related supply pin.
