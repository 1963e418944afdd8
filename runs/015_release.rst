Run 015: release 1.0, both revisions from a clean checkout
==========================================================

A clean clone of commit 6d1a6be, with build/ empty, ran ``make signoff
THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ECO_RECORD=--record``: the base flow to
GDS, the change order on the routed base (``make eco-change eco-final``), the
sign-off command on the base revision, then the sign-off command on the
change-order revision beside the base's own checks, the ECO's equivalence
and scan shift and the hand-off views of both. It took 124 minutes. An
earlier attempt that ran both sign-off runs side by side took all 47 GB, one
check was killed, and it was stopped; ``make signoff`` now runs them one
after the other.

Base revision
-------------

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS foreshore_pbr: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults

Its figures equal run 013's (the same database): setup +0.011 ns, hold
+0.101 ns, IR drop 0.53% per rail, DRC 0 markers, LVS 12 of 12. With the
bench of commit bf1313b, mutants catch 27 of 30 (20 of 20 control).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - ff_n40C_1v95
     - +0.670 (output_setup)
     - +0.101 (hold)
   * - func
     - ss_100C_1v60
     - +0.011 (output_setup)
     - +0.376 (removal)
   * - func
     - tt_025C_1v80
     - +0.482 (output_setup)
     - +0.183 (removal)
   * - shift
     - ff_n40C_1v95
     - +7.076 (recovery)
     - +0.101 (hold)
   * - shift
     - ss_100C_1v60
     - +1.195 (setup)
     - +0.487 (hold)
   * - shift
     - tt_025C_1v80
     - +5.447 (recovery)
     - +0.212 (hold)

Change-order revision
---------------------

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 1388 s
           fail slew/func/tt_025C_1v80: 176.04 ps (at most 150),
           u_regs.history_rejects[0]$_DFFE_PP0P_/CLK; 15 of 19472 pins over
   PASS  drc          3 of 3 items passed, 3413 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail cells_added: 319 (at most 150) [open: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL foreshore_pbr_eco (not signed off): 27 passed; failed:
   clocks; open: goals

The 27 that passed include frozen (6 of 6: ports, pins, pin order, outline
and clock tree unchanged, the 11 new flops excepted), equiv and rtl against
the patched RTL, gatesim 24 of 24, slack 45 of 45, electrical, IR drop
(0.53% per rail), DRC and LVS. Coverage on the patched RTL is 99.28% of lines
and 98.97% of branches, and mutants catch 27 of 30. The change order's
counts, from the frozen check (``make eco-counts``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - cells added
     - 319
     - 150 (missed, listed)
   * - cells moved
     - 12
     - 300
   * - cells removed
     - 31
     -
   * - cells resized
     - 15
     -
   * - nets rerouted
     - 1,046
     -

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - ff_n40C_1v95
     - +0.670 (output_setup)
     - +0.101 (hold)
   * - func
     - ss_100C_1v60
     - +0.011 (output_setup)
     - +0.376 (removal)
   * - func
     - tt_025C_1v80
     - +0.482 (output_setup)
     - +0.183 (removal)
   * - shift
     - ff_n40C_1v95
     - +7.074 (recovery)
     - +0.101 (hold)
   * - shift
     - ss_100C_1v60
     - +1.185 (setup)
     - +0.487 (hold)
   * - shift
     - tt_025C_1v80
     - +5.444 (recovery)
     - +0.212 (hold)

The clock slew failure is ours: ``scripts/eco_patch.py`` hung each new flop
on the leaf of its nearest base flop, which put six of the count's flops on
one leaf, and its 15 clock pins went to 176 ps at tt. Commit e1b6d87 lets a
leaf take at most two new flops (run 016).

Own checks and views
--------------------

.. code-block:: text

   floorplan check: pass, 0 faults
   utilization of the L: 59.5% (specified 56.0%)
   clock report (func, shift at ss, tt, ff): pass, 0 faults
   scan-sim: pass, 8 chains, lengths 3114 3114 3114 3114 3114 3114 103 656
   reset-sim: pass, RTL and netlist
   lane-checks: pass
   equivalence: pass (exit 0), build/eco/layout/final.v against the RTL in 55 s on 8 threads
   scan-sim: pass, 8 chains, lengths 3125 3114 3114 3114 3114 3114 103 656
   view check: pass, 15 views against 269 RTL ports, 0 faults (base)
   view check: pass, 15 views against 269 RTL ports, 0 faults (ECO)

The ECO's utilization of the L, measured afterwards on its DEF, is 59.6%.
``runs/signoff.csv`` took the ECO's 18 figures from this run.
