Run 014: the change order on the routed base, and the cell budget
=================================================================

These trials laid the change order onto the routed base database of run
012, which is byte for byte the database that a clean checkout builds (run
013). Each took 2 to 4 minutes with 4 threads. The figures are the ECO
stage's own, on the flow's extraction at ss, and the counts leave out fill
and decap. The ECO's whole sign-off is in the release run.

The reason bit of the new rule is formed in the checker's compare stage and
must reach the intake's ``reject_reasons``, ``write_reject`` and the result
unit's ``rej_*`` registers in the same cycle, as the base verdict does. On the
base floorplan those registers sit 1.5 mm from the checker (checker near
(1,450, 1,750) um, intake near (480, 1,260) um). The base verdict path has
+2.18 ns at ``reject_reasons`` and +1.03 ns at ``write_reject``, which is the
room that the rule's compare and the new wire must fit into.

.. list-table::
   :header-rows: 1

   * - trial
     - patch
     - placement and repair
     - cells added
     - worst setup (ns)
   * - 1
     - two bounds, 157 gates and 11 flops
     - gates at the median of their drivers, repair only after detailed
       routing
     - 211
     - -4.779, ``history_magnitude[14]`` to ``reject_reasons[0]``
   * - 2a
     - same
     - gates spread along their nets, repair on the global routes before
       detailed routing, unchanged base cells locked
     - about 240 (406 cells new or resized)
     - -0.300 after routing (+0.005 on the global routes)
   * - 2b
     - same
     - as 2a, repair limited to sizing, pin swaps and buffers
     - not kept
     - -1.737 on the global routes
   * - 2c
     - same
     - as 2a with every base cell free to change
     - not kept
     - -3.090: the repair's first sizing step slowed MUSIC paths, and it took
       the whole repair back
   * - 3a
     - ``|y - h| - 1`` against the limit, 173 gates and 11 flops
     - as 2a, and base gates that drive new logic may be resized; no rebuilt
       cones, no cloned gates
     - 206
     - -0.633, ``history_magnitude[8]`` to ``write_reject``
   * - 3b
     - same
     - as 3a with the repair's full set of moves
     - 319 (169 of them from rebuilt cones)
     - -0.007, a base path (a lane's ``ir_low``), which is the base's own
       figure at this extraction; the new paths meet
   * - 3c
     - same
     - as 3a and 3b, with the base flops that drive new logic also free to
       resize
     - 215 and 286
     - -1.062 and -0.255

Trial 3b is what ``make eco-change`` runs. It keeps cells moved to 12 and
resizes 15 base cells, but adds 319 cells against the change order's 150,
which is listed in ``signoff/pending`` with this cause. The patch alone is
184 cells, so even the copied cones miss the budget. Synthesis of the rule
on its own gave about 75 cells, and the change in the checker, the register
file and the read path of the bridge came to 173 gates in the synthesized
ECO netlist, where synthesis maps for the 10 ns clock.

We did not move the path to two cycles. The magnitudes hold from their
group to the next tone, but ``rej_valid`` and ``reject_reasons`` capture in
every cycle without an enable, so in the cycles after a magnitude changes a
two-cycle path could be caught in transition. Without a qualified capture
there is no safe exception, and a new pipeline flop would exceed the
change order's 11.

Left for a later change: an area map of the copied cones alone, and a
register for the reason bit at the checker, which the change order's flop
count does not allow.
