Run 019: the history rule registered with the amplitude compares, and the smallest patch
=========================================================================================

Run 014 copied the change order's cones from a synthesis of the whole patched
RTL and needed 321 cells against the change order's 150. Two things made the
patch large. The rule was formed in the verdict cycle and had to reach the
intake's and the result unit's registers 1.5 mm away in that cycle, which
only rebuilt cones of base logic closed (169 cells). And the copied cones
were those that synthesis had mapped for the whole design, 184 cells before
any repair, where the rule alone synthesizes to about 80 cells.

Run 014 also refused a register for the rule's result because it would
exceed the change order's 11 flops. That reason does not hold. The change
order's "about 100 gates and 11 flops" is a size estimate, and its limits are
150 cells added and 300 moved, with macros, pins, grid and clock tree frozen.

Commits 4df21a2 and 7f5c1d0 make the rule a unit of its own
(``pbr_history_rule``), registered in cycle 9 beside
``history_amplitude_fail``, and move the two fields into
``pbr_history_fields``. The ECO now adds both units as synthesis builds them
on their own for area, and 18 join gates that ``eco/joins.py`` ties to base
nets found by register name or by function. The edit list is checked in
simulation against the whole patched RTL at all 59,185 register, macro and
output inputs before the layout starts.

Trials
------

Each trial laid the patch onto the routed base of run 018 (byte for byte the
base of a clean checkout) in 1 to 2 minutes with 8 threads. Slacks are the
ECO stage's own, on the flow's extraction at ss. The worst slack of the whole
design stays the base's own lane path, -0.007 ns at this extraction
(+0.011 ns and +0.161 ns reg to reg in sign-off), so the table gives the
worst path through a new cell.

.. list-table::
   :header-rows: 1

   * - trial
     - patch
     - placement and repair
     - cells to add, then added
     - worst new path (ns)
   * - run 014, 3b
     - cones of the resynthesized netlist, rule in the verdict cycle
     - full repair, rebuilt cones
     - 184, then 319
     - met; -0.007 on a base path
   * - 1
     - the registered rule, cones of the resynthesized netlist
     - not laid out
     - 194
     -
   * - 2
     - the units alone (rule as a difference, then a compare) and joins
     - gates spread along their nets, repair by sizing and buffers only
     - 124, then 141
     - -0.673, ``y_magnitude[7]`` to ``history_ratio_fail``
   * - 3
     - as 2
     - as 2, the rule's register on the leaf of ``history_amplitude_fail``
     - 124, then 141
     - -0.202
   * - 4
     - the rule as two sums of three terms
     - as 3
     - 134, then 154
     - not measured apart; last round took -0.007 to -0.023
   * - 5
     - as 4
     - gates stay where the edit list places them, last round only for a
       new path that misses
     - 134, then 145
     - +0.068, ``history_ratio[2]`` to ``history_ratio_fail``
   * - 6
     - as 4
     - as 5, gates that read only new registers go beside their loads
     - 134, then 144
     - +0.364
   * - 7
     - as 4
     - as 6, each new register beside its clock peer
     - 134, then 144
     - +0.329, clock slew no lower; not kept

Trial 1 shows that the registered rule alone does not shrink a patch taken
from a whole resynthesis: the cones came out larger (194 cells), because
that synthesis maps the changed units and their neighbours anew. In trial 2
the rule's difference and compare ran seven full adders deep at ss (0.8 to
0.9 ns each), and the new register sat on a leaf 0.44 ns earlier than the
magnitudes' (4.19 ns against 4.63 ns). The leaf of ``history_amplitude_fail``
has 4.65 ns, so trial 3 puts the register there. The sums of three terms of
trial 4 run side by side, one carry chain deep, for 10 more cells.

Up to trial 4 the layout stage moved every new gate to the median of the
pins of its nets. That pulled the read-data joins of ``AMP`` from the bridge
to the checker, along the field's wires to the rule, and the repair added
20 cells. Trial 5 leaves the gates where the edit list places them, next to
the base cells that drive them. In trial 6 the inverters and decodes of the
code move from the register file to the rule, so the code crosses the die
once on each of its three flop outputs.

Trial 6 is what ``make eco-change`` runs.

Cells of each part
------------------

.. list-table::
   :header-rows: 1

   * - part
     - synthesized alone
     - added by the ECO
   * - rule (``pbr_history_rule`` gates)
     - 81
     - 73 (8 inverters of magnitude bits are the base's own)
   * - rule's register
     - 1
     - 1
   * - fields (``pbr_history_fields``)
     - 42 (31 gates, 11 flops)
     - 42
   * - joins
     -
     - 18
   * - repair (buffers)
     -
     - 10
   * - total
     -
     - 144

The ECO stage resized 6 base cells and moved 3, and deleted none. The 12
new flops are on 12 leaves, one to a leaf, and in scan chain 1 (3,126
flops).

.. code-block:: text

   eco patch: unit u_intake.u_checker.u_history_rule: 73 gates and 1 flops
   eco patch: unit u_regs.u_history_fields: 31 gates and 11 flops
   eco patch: 24 base pins rewired, 0 base cells deleted
   eco patch: the patched base equals the target netlist at all 59185 register, macro and output inputs in simulation
   eco patch: 134 cells to add
   eco change: routed: worst slack max slow -0.007, new paths max slow 0.364, worst slack min slow 0.401,
       new paths min slow 1.208, worst slack max fast 0.664, new paths max fast 6.790,
       worst slack min fast 0.109, new paths min fast 0.388
   eco change: cells added 144 resized 6 moved 3 removed 0

Clock slew at the leaves that took new flops
--------------------------------------------

Read at tt on the sign-off command's parasitics of each revision, the worst
slew at any sink of the leaf:

.. list-table::
   :header-rows: 1

   * - leaf
     - new flop
     - base (ps)
     - ECO (ps)
   * - 1013
     - ``history_ratio_fail``
     - 93
     - 99
   * - 586, 592, 595
     - ``history_ratio[0]`` to ``[2]``
     - 100, 98, 96
     - 117, 106, 109
   * - 380, 382, 384, 421
     - ``history_rejects[7]``, ``[2]``, ``[6]``, ``[4]``
     - 102, 94, 102, 102
     - 118, 105, 127, 119
   * - 425, 426, 429, 430
     - ``history_rejects[0]``, ``[1]``, ``[3]``, ``[5]``
     - 101, 93, 104, 93
     - 112, 107, 139, 104

One new flop adds 6 to 35 ps to its leaf, more than the 8 to 9 ps of run 017,
and the worst is 139 ps at leaf 429 against the limit of 150 ps. Trial 7,
which put each new flop beside its peer on the leaf, did not lower it (the
worst moved to another leaf), so we kept trial 6.

Checks on this layout
---------------------

``make eco-equivalence`` proved the routed ECO netlist equal to the patched
RTL in 50 s, and ``make eco-equivalence-bad`` refused the copy with a
changed gate. ``make eco-scan-sim`` shifted all eight chains.

The sign-off command then ran on this layout (``signoff run
signoff/foreshore_pbr_eco.toml --record``, 7,363 s beside other work). Every
check passed, and goals failed only on the pending row, which the command
asks to remove once nothing fails under it:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 752 s
           note: clock_tree: frozen.except allows 12 changes
   PASS  clocks       22 of 22 items passed, 1021 s
   PASS  lvs          12 of 12 items passed, 2158 s
   PASS  rtl          7 of 7 items passed, 2641 s
   PASS  drc          3 of 3 items passed, 3734 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail pending/cells_added: nothing fails under the pending row
           foreshore_pbr_eco:goals:cells_added: remove the row
   SIGNOFF FAIL foreshore_pbr_eco (not signed off): 29 passed; failed: goals

``make eco-counts`` on its report gave 144 cells added, 0 removed, 6 resized,
3 moved and 662 nets rerouted. The row is removed, and this run's figures are
the change-order revision's record in ``signoff.csv``. The whole run of both
revisions from a clean checkout is run 020.
