Run 020: release 1.1, both revisions signed off from commit 286be1a
===================================================================

A clean clone of commit 286be1a, with build/ empty, ran ``make signoff
THREADS=8 SIGNOFF_JOBS=8`` in 7,336 s (122 minutes): the base flow to GDS,
the change order on the routed base, the sign-off command on each revision
in turn, the project's own checks and the hand-off views of both. Make
exited 0. The ECO revision's figures were compared with the record of run
019 and matched, so this run wrote no record. This is the release run.

Base revision
-------------

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1986 s
   PASS  rtl          7 of 7 items passed, 2486 s
   PASS  drc          3 of 3 items passed, 3423 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS foreshore_pbr: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults

The database is byte for byte the one of runs 013 to 018.

Change-order revision
---------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 731 s
   PASS  clocks       22 of 22 items passed, 1188 s
   PASS  lvs          12 of 12 items passed, 2174 s
   PASS  rtl          7 of 7 items passed, 2346 s
   PASS  drc          3 of 3 items passed, 3394 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS foreshore_pbr_eco: 30 passed; not applicable: lock,
   rebuilt, levels, faults

The database is byte for byte the one of run 019 (the same DEF). The worst
clock slew is 139.4 ps at tt, at
``u_regs.u_history_fields.history_rejects[3]`` (leaf 429), against the
limit of 150 ps. Coverage on the patched RTL is 99.28% of lines and 98.97%
of branches, mutants catch 28 of 30 and 20 of 20, IR drop is 0.53% per rail,
DRC 0 markers on 236 rules, LVS 12 of 12, and the workload draws 267.0 mW
(estimate).

``make eco-counts`` read the frozen check's report:

.. code-block:: text

   cells added    144
   cells removed  0
   cells resized  6
   cells moved    3
   nets rerouted  662

Timing per mode and corner
--------------------------

Worst slack in ns from the sign-off's slack check, on its own extraction,
with 5% OCV:

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - corner
     - base
     - change order
   * - setup
     - func
     - ss / tt / ff
     - +0.011 / +0.482 / +0.670
     - +0.011 / +0.482 / +0.670
   * - setup
     - shift
     - ss / tt / ff
     - +1.195 / +5.447 / +7.076
     - +1.190 / +5.448 / +7.076
   * - hold
     - func
     - ss / tt / ff
     - +0.376 / +0.183 / +0.101
     - +0.375 / +0.183 / +0.101
   * - hold
     - shift
     - ss / tt / ff
     - +0.487 / +0.212 / +0.101
     - +0.487 / +0.212 / +0.101

The worst setup path of both revisions is ``hresetn`` to ``hreadyout`` at
ss in func. The change order's own paths have +0.364 ns on the flow's
extraction (run 019).

Own checks and views
--------------------

Floorplan check, utilization (59.5% of the L, 59.6% in the change-order
revision), clock report at every mode and corner, scan shift through all
eight chains, four-state reset simulation of RTL and netlist, lane checks,
the R*Q guard proof, the ECO's equivalence (52 s) and its scan shift
(chain 1 of 3,126 flops) passed. Both sets of hand-off views were built,
and the view check passed 15 views against 269 RTL ports for each.

Not run here: the bad-input checks, which CI runs (``make ci`` passed on a
clean clone of the same commit in 1,356 s).
