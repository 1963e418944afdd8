Run 017: both revisions from commit c4097d2, and the ECO's slew margin
======================================================================

A clean clone of commit c4097d2, with build/ empty, ran ``make signoff
THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ECO_RECORD=--record`` in 6,769 s
(113 minutes): the base flow to GDS, the change order on the routed base,
the sign-off command on each revision in turn, the project's own checks and
the hand-off views of both. Make exited 0. This is the first whole run with
the change order's new flops spread over their clock leaves (at most two on
a leaf, commit e1b6d87).

Base revision
-------------

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1890 s
   PASS  rtl          7 of 7 items passed, 2302 s
   PASS  drc          3 of 3 items passed, 3115 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS foreshore_pbr: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults

The database is byte for byte the one of runs 013 and 015, and the figures
are theirs: setup +0.011 ns at ss in func (``hresetn`` to ``hreadyout``),
hold +0.101 ns at ff, IR drop 0.53% on VPWR and VGND, DRC 0 markers on 236
rules, LVS 12 of 12, clock slew at most 118.2 ps at tt. Mutants catch 27 of
30 and 20 of 20 in control, coverage is 99.27% of lines and 98.96% of
branches, and the workload draws 266.9 mW (estimate).

Change-order revision
---------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 684 s
   PASS  clocks       22 of 22 items passed, 1017 s
   PASS  lvs          12 of 12 items passed, 1889 s
   PASS  rtl          7 of 7 items passed, 2303 s
   PASS  drc          3 of 3 items passed, 3163 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail cells_added: 319 (at most 150) [open: ...]
   SIGNOFF OPEN foreshore_pbr_eco (not signed off): 28 passed; open: goals;
   not applicable: lock, rebuilt, levels, faults, record

Every check passes, and the only open item is the listed cell budget. The
clock slew that failed in run 015 (176.0 ps) is now 149.4 ps at
``u_regs.history_rejects[0]``, within the 150 ps limit by 0.6 ps, on a leaf
that took two of the new flops. Setup and hold per mode and corner are
those of the base, except for shift at ss (+1.185 ns against +1.195) and
shift at ff and tt, which move by 1 to 2 ps. IR drop is 0.53% per rail,
DRC 0 markers, LVS 12 of 12. Coverage on the patched RTL is 99.28% of lines
and 98.97% of branches, and mutants catch 27 of 30. The workload draws
267.0 mW (estimate).

``make eco-counts`` read the frozen check's report:

.. code-block:: text

   cells added    319
   cells removed  31
   cells resized  15
   cells moved    12
   nets rerouted  1119

More nets are rerouted than in run 015 (1,046), because the new flops'
clock pins now join seven leaves in place of one.

Own checks and views
--------------------

Floorplan check, utilization (59.5% of the L), clock report, scan shift
through all eight chains, four-state reset simulation, lane checks, the
ECO's equivalence and its scan shift (chain 0 of 3,125 flops) passed. Both
sets of hand-off views were built, and the view check passed 15 views
against 269 RTL ports for each.

The run recorded the ECO revision's figures in its own clone, and three
moved in the last digit (cell area, power and wire length), since the flops'
clock pins moved. The committed record comes from run 018.

Slew margin and the fix
-----------------------

A margin of 0.6 ps on the clock slew was too thin to hand off, so the slew
of every ``eng_clk`` leaf was read at tt on the sign-off's parasitics, before
and after the change:

.. list-table::
   :header-rows: 1

   * - leaf
     - sinks before
     - new flops
     - worst slew before (ps)
     - after (ps)
   * - 380
     - 9
     - 2
     - 102
     - 149
   * - 375
     - 10
     - 2
     - 103
     - 140
   * - 368
     - 9
     - 2
     - 97
     - 122
   * - 382
     - 8
     - 2
     - 94
     - 117
   * - 370, 425, 429
     - 8
     - 1 each
     - 95 to 104
     - 103 to 113

A single new flop adds 8 to 9 ps, while two on a leaf added 23 to 47 ps.
Commit 33cee95 lets each leaf take one new flop. On the same routed base,
the sign-off's clocks check then read 133.8 ps at the same pin
(``u_regs.history_rejects[0]``), and the repair added two buffers more
(321 cells against 319). Run 018 is the whole run of that commit.
