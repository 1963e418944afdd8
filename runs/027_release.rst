Run 027: release 1.5, both revisions signed off
===============================================

A clean clone of commit aba7095, with build/ empty, ran ``make signoff
THREADS=8 CPUS=0-7`` without ``--record``, so the record check compared the
base revision with the figures of run 025 and the change order with those of
run 026. Make exited 0 after 6,636 s. The base RTL and its layout scripts
are those of run 025; the change order is the one of run 026, mapped to
cells by hand and laid out with room for its adder cells. The commits after
aba7095 add only this run's figures and documents.

::

    SIGNOFF PASS foreshore_pbr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS foreshore_pbr_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    cells added    144
    cells removed  6
    cells resized  6
    cells moved    226
    nets rerouted  1082

``lock`` is not applicable because the clone has no copy of the locked
limits beside it; CI compares them in the project's own checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - change order
   * - setup, func, ss
     - +0.007 ns (``hresetn`` to ``hreadyout``)
     - +0.007 ns, the same end; register to register +0.173, the rule's
       compare +2.483
   * - setup, shift, ss; hold, ff
     - +1.652; +0.100
     - +1.656; +0.100
   * - clock slew, tt; eng_clk skew and insertion, ss
     - 138.44 ps; 0.484 ns, 5.067 ns
     - 138.44 ps; the same tree
   * - IR drop; DRC; LVS
     - 0.53%; 0; 12 of 12
     - 0.53%; 0; 12 of 12
   * - mutants; lines, branches
     - 27 of 30, 20 of 20; 99.27%, 98.75%
     - 27 of 30, 20 of 20; 99.27%, 98.76%
   * - power on the workload (estimate)
     - 262.3 mW
     - 262.4 mW
   * - placed standard cells
     - 107,714
     - 107,852

Every figure of the change order equals run 026's, and the ECO stage
reported the same counts (``eco change: cells added 144 resized 6 moved 226
removed 6``). The project's own checks passed: floorplan, utilization
(59.0%, listed), the clock report at six corner and mode pairs, scan shift
of the base (six engine chains of 3,054 flops) and of the change order
(3,065 on chain 0 and 3,058 on chain 4), the reset simulations of the RTL
and the netlist, the lane checks, the R*Q guard proof, the checker
comparison on 200,000 tones, the change order's equivalence proof (36 s),
and the view checks of both revisions' hand-off views (15 views against 269
RTL ports each).

Not run here: CI's own bad-input checks, which CI runs; the picture was not
drawn again, since the base layout is that of run 025.
