Run 018: release 1.0, both revisions from commit 33cee95
========================================================

A clean clone of commit 33cee95, with build/ empty, ran ``make signoff
THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ECO_RECORD=--record`` in 6,527 s
(109 minutes). Make exited 0. The commit differs from run 017's in
one setting of the change order's patch script, which now hangs one new
flop on each clock leaf (run 017), and in make rules and checks that build
nothing into the layouts. This is the release run.

Base revision
-------------

.. code-block:: text

   PASS  lvs          12 of 12 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS foreshore_pbr: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults

The database is the one of runs 013, 015 and 017, and so are its figures:
setup +0.011 ns at ss in func (``hresetn`` to ``hreadyout``), hold
+0.101 ns at ff, IR drop 0.53% per rail, DRC 0 markers on 236 rules, LVS 12
of 12, clock slew at most 118.2 ps at tt, mutants 27 of 30 and 20 of 20,
266.9 mW on the workload (estimate).

Change-order revision
---------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 658 s
   PASS  clocks       22 of 22 items passed, 1080 s
   PASS  lvs          12 of 12 items passed, 1893 s
   PASS  rtl          7 of 7 items passed, 2295 s
   PASS  drc          3 of 3 items passed, 3219 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail cells_added: 321 (at most 150) [open: ...]
   SIGNOFF OPEN foreshore_pbr_eco (not signed off): 28 passed; open: goals;
   not applicable: lock, rebuilt, levels, faults, record

Every check passes, and the only open item is the listed cell budget. The
worst clock slew is 133.8 ps at tt, at ``u_regs.history_rejects[0]``, where
run 017 read 149.4 ps. Setup and hold per mode and corner equal the base's
to the picosecond, except setup in shift, which is +1.189 ns at ss (base
+1.195), +5.445 ns at tt (+5.447) and +7.075 ns at ff (+7.076). IR drop is 0.53% per rail,
DRC 0 markers on 236 rules, LVS 12 of 12. Coverage on the patched RTL is
99.27% of lines and 98.97% of branches, mutants catch 27 of 30 and 20 of
20, and the workload draws 267.0 mW (estimate).

``make eco-counts`` read the frozen check's report:

.. code-block:: text

   cells added    321
   cells removed  31
   cells resized  15
   cells moved    12
   nets rerouted  1079

Own checks and views
--------------------

Floorplan check, utilization (59.5% of the L), clock report at every mode
and corner, scan shift through all eight chains, four-state reset
simulation of RTL and netlist, lane checks, the R*Q guard proof, the ECO's
equivalence (44 s) and its scan shift (chain 0 of 3,125 flops) passed. Both
sets of hand-off views were built, and the view check passed 15 views
against 269 RTL ports for each. The record file took the ECO revision's
figures from this run.
