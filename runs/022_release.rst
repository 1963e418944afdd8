Run 022: release 1.2, the history rule without an exempt range
==============================================================

A clean clone of commit 876bbee, with build/ empty, ran ``make signoff
THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ECO_RECORD=--record``. The base revision
passed. The change order, now with the history rule on magnitude bits 15:8
(doc/change_order.rst), failed the clock slew limit in its sign-off, and the
run was stopped after 5,344 s (make exit 2). The fix went in as commit 77da53d, and in the same clone, pulled
to that commit, the change order was built again on the same base database:
``make eco-change eco-final``, ``signoff run
signoff/foreshore_pbr_eco.toml --record``, ``make eco-equivalence
eco-scan-sim``, the change order's hand-off views and ``make eco-counts``.
Between the two commits only the ECO's patch script, its make rules and the
new leaf table script changed, so the base revision's result stands for
77da53d too. This is the release run.

Base revision
-------------

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1515 s
   PASS  rtl          7 of 7 items passed, 1910 s
   PASS  drc          3 of 3 items passed, 2564 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS foreshore_pbr: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults

The routed DEF is byte for byte the one of runs 013 to 020, and every
figure is theirs: setup +0.011 ns at ss in func (``hresetn`` to
``hreadyout``), hold +0.101 ns at ff, IR drop 0.53%, DRC 0 markers on 236
rules, LVS 12 of 12, clock slew at most 118.22 ps at tt, mutants 27 of 30
and 20 of 20, coverage 99.27% of lines and 98.96% of branches, and 266.9 mW
on the workload (estimate). The project's own checks passed on it: the
floorplan check, ``make utilization`` (59.5% of the L, pending), the clock
report at every corner and mode, the scan shift of all eight chains, the
four-state reset simulation of RTL and netlist, the lane checks and the R*Q
guard proof. Its hand-off views passed 15 views against 269 ports.

The change order as first built
-------------------------------

The patch added 123 cells, and after repair 131 were added, 9 resized and 4
moved. Every check of its sign-off that had finished passed but one:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 791 s
           fail slew/func/tt_025C_1v80: 156.17 ps (at most 150),
           u_regs.u_history_fields.history_rejects[3]$_DFFE_PP0P_/CLK;
           9 of 19473 pins over

The new register ``history_rejects[3]`` went onto leaf 429, as in runs 019
and 020, but was placed 60 um from that leaf's flops, beside the logic of
its next state. The router then rerouted the whole leaf net on met3 and met4
(129 um against 67 um on met1 and met2 in the base), and the leaf's nine
sinks read up to 156 ps at tt, where the base reads 104 ps and run 020 read
139 ps. The run was stopped there, before the DRC deck had finished.

The fix (commit 77da53d) gives the patch script a table of the base's
clock leaves with their worst slew at tt on the flow's nominal extraction
(``flow/eco_leaves.tcl``). A new register takes only a leaf at 0.068 ns or
less there (about 0.092 ns at sign-off; leaf 429 reads 0.077), and it is
placed among its leaf's flops. The rule's register stays on leaf 1013
beside ``history_amplitude_fail``, and the eleven field registers take
leaves that read 0.061 to 0.068 ns there.

Change-order revision
---------------------

In 2,814 s: the change order on the base database, its sign-off, the
equivalence of its routed netlist (38 s), its scan shift (chain 1 holds
3,126 flops), its hand-off views (15 views against 269 ports) and ``make
eco-counts``. Make exited 0.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 536 s
   PASS  clocks       22 of 22 items passed, 738 s
   PASS  lvs          12 of 12 items passed, 1699 s
   PASS  rtl          7 of 7 items passed, 1965 s
   PASS  drc          3 of 3 items passed, 2579 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not
   compared
   SIGNOFF PASS foreshore_pbr_eco: 29 passed; not applicable: lock,
   rebuilt, levels, faults, record

``make eco-counts`` read the frozen check's report:

.. code-block:: text

   cells added    131
   cells removed  0
   cells resized  9
   cells moved    5
   nets rerouted  695

The patch is 123 cells before repair: the rule unit's 62 gates and its
flop, the fields unit's 31 gates and 11 flops, and 18 join gates. Run 020's
patch was 134 cells, with 73 gates in the rule. The worst clock slew is
118.25 ps at tt, at ``history_rejects[1]``, against 118.22 ps in the base
and 139.4 ps in run 020. The change order's own paths have +0.002 ns at ss
on the flow's extraction, the worst from ``history_magnitude[15]`` into
``history_ratio_fail``. The sign-off's worst setup slack is +0.011 ns, the
base's.
Coverage on the patched RTL is 99.28% of lines and 98.97% of branches,
mutants catch 28 of 30 and 20 of 20, IR drop is 0.53% per rail, DRC 0
markers on 236 rules, LVS 12 of 12, and the workload draws 267.0 mW
(estimate). Utilization of the L is 59.6% (``make utilization`` on the
ECO's DEF).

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
     - +1.192 / +5.448 / +7.076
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

Not run here: the bad-input checks, which CI runs, and a second whole
``make signoff`` from a clean clone of 77da53d.
