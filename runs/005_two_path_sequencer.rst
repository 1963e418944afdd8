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

Excerpt of the sign-off command's output in the CI run on commit 506a590 (``make ci`` on a clean clone, 7 min 18 s):

::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 28 s
    PASS  coverage     3 of 3 items passed, 33 s
    PASS  mutants      2 of 2 items passed, 280 s
    figures: bench_lanes=2 bench_traffic_start_ns=64788 bench_traffic_end_ns=1.3827e+06 bench_procedure_cycles=32034
    SIGNOFF PARTIAL foreshore_pbr (not signed off): 4 passed; not applicable: lock; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    PASS  constrained  19 of 19 items passed, 78 s
    PASS  exceptions   3 of 3 items passed, 78 s
    PASS  sdc          24 of 24 items passed, 79 s
    PASS  placement    2 of 2 items passed, 90 s
    figures: timed_endpoints=1.0519e+05 exceptions=18 excepted_endpoints=17064 max_delays_ns=10
    SIGNOFF PARTIAL foreshore_pbr (not signed off): 4 passed; not applicable: lock; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

The simulator's four-state runs of ``hop_order`` and ``workload`` now pass on
this commit (the reworked window selects zero for unreceived words, so no X
reaches the lanes), which closes the first weakness of run 004. The second
stays open: from a random start state (``reset_all`` with a two-state random
start of the design), the IFFT's assertion that the next path's last stage
waits for the peak search fires before the engine reset has acted.
