Run 005: the sequencer with two active paths
=============================================

Runs 001 to 003 used a sequencer that ran the subspace rounds of all four
paths together, with four column chains and a Q store for four paths. That
was chosen for the cycle budget at seven and eight lanes, but at two lanes
the budget has room, and it cost about 25,000 cells. The sequencer now runs
two paths at a time, paths 0 and 1 and then 2 and 3, as the plan has it
(``ACTIVE_PATHS`` = 2), and the scan shares its phase tables. Commit 0d87780,
LANES 2, same outline as run 003, ``make place routability``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
     - run 005
   * - synthesized cells
     - 120,425
     - 94,942
   * - registers
     - 23,115
     - 19,146
   * - placed cells (no taps)
     - 136,187
     - 106,165
   * - cell area with taps (mm2)
     - 1.57
     - 1.30
   * - utilization of the L
     - 62.6%
     - 58.8%
   * - eng_clk WNS / TNS at ss before setup repair
     - -0.748 / -14.3 ns
     - -0.992 / -20.3 ns
   * - eng_clk WNS / TNS after setup repair
     - +0.053 / 0
     - +0.205 / 0
   * - global route estimate, share of the die above 100%
     - 10.8%
     - 6.5%, worst 119%
   * - ``FIGURE procedure_cycles`` (bench)
     - 30,755
     - 32,034 (0.88 of 68,000/2 + 2,200)

Utilization of the L is now within 56% +- 4, so the floorplan check passes
without a pending row. The placed count is still 18% above the planned
90,000, and two lanes remain the count nearest the plan.

With this RTL the sign-off command's mutant check passes: 26 of 30 caught
over all modules (one more proved equivalent) and 20 of 20 in control logic,
with coverage at 3 of 3 items. The four survivors are a column chain's
magnitude bit, the R*Q ``rows_needed[1]``, a lane's ``mode_s2`` reset and a
lane clock-gate enable that no output can show. They remain work for the
bench. No open item is left in the pending list.
