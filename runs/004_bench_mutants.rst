Run 004: bench, coverage and mutants on the RTL
================================================

``signoff run signoff/foreshore_pbr.toml --only lock,design,bench`` and then
``--only mutants,coverage`` on commit 3eade27, LANES 2.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 17 of 17 items, all twelve runs pass in 24 s
   * - ``FIGURE procedure_cycles``
     - 30,755 engine cycles, 0.85 of 68,000/2 + 2,200 (the goal is at most 1.05)
   * - coverage
     - 3 of 3 items pass (lines and branches at 90% or more)
   * - mutants, control logic
     - passes
   * - mutants, all modules
     - 22 of 30 caught, 26 needed

Survivors of the draw over all modules, with what each shows:

.. list-table::
   :header-rows: 1

   * - mutant
     - what the bench lacks
   * - checker ``low_larger[5]`` inverted
     - no neighbor magnitude close enough to the amplitude bound
   * - bridge ``!serving_next`` stuck at 1
     - an access issued as the previous one completes
   * - result ``!res_valid`` stuck at 0 in the load
     - ``res_ready`` toggling while both kinds of word wait
   * - lane clock gate enable stuck at 1
     - a power-saving enable; no output can show it
   * - lane ``mode_s2`` never reset, scan ``held_path[1]``, Q store
       ``scale_group``, R*Q ``rows_needed[1]``, column chain magnitude bit 1,
       reciprocal ``divisor_zero``
     - corners of the sequencer that the model's cases do not reach

Each survivor gets a better test; none is removed by changing the design.
The miss stood in the pending list as ``foreshore_pbr:mutants:all`` until run 005.

Two weaknesses came out of the bench's runs in the simulator's four-state
mode. Unwritten tone-bank words are X, and the window multiplies them by zero
rather than selecting zero, so X reaches the lanes and processing never ends
there. With random contents the results are right. Separately, an assertion
in the IFFT fires from a random start state before any reset has acted.
Both are listed as open.
