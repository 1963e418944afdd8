Runs
====

One row per run that decided something. Timing is eng_clk at ss_100C_1v60
after placement, from the flow's own estimate (placement parasitics), not
from sign-off. Area is the cell area with taps, without the 2.77 mm2 of
SRAM. Hold, overflow and DRC are not measured before the clock tree and
routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow (edges)
     - DRC
     - cells placed
     - area (mm2)
     - utilization of the L
   * - 001 (LANES 6)
     - c926e3a
     - placement
     - -4.894
     - -402.7
     - not measured
     - 28% of die over 100%
     - not routed
     - 158,795 synthesized
     - 1.57 synthesized
     - 70.5%
   * - 002 (LANES 2)
     - f9c7a14
     - placement
     - +0.075
     - 0
     - not measured
     - 3
     - not routed
     - 136,187
     - 1.57
     - 64.9%
   * - 003 (7 mm2 outline)
     - f0c42b0
     - placement
     - +0.053
     - 0
     - not measured
     - 0
     - not routed
     - 136,187
     - 1.57
     - 62.6%

   * - 005 (two active paths)
     - 0d87780
     - placement
     - +0.205
     - 0
     - not measured
     - 0
     - not routed
     - 106,165
     - 1.30
     - 58.8%

Records: ``001_first_synthesis.rst``, ``002_placement.rst``,
``003_outline.rst``, ``004_bench_mutants.rst``,
``005_two_path_sequencer.rst``.
