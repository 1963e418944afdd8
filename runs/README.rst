Runs
====

One row per run that decided something. Up to run 005, timing is eng_clk
at ss_100C_1v60 after placement, from the flow's own estimate (placement
parasitics), and area is the cell area with taps. From run 006 on, WNS and
hold are the sign-off command's worst over both modes and all three corners
on extracted parasitics, and area is its cell area without taps, fill and
decap; both leave out the 2.77 mm2 of SRAM. Overflow is that of the kept
global route, and DRC counts the router's markers and then the KLayout
deck's.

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

   * - 006 (first route)
     - a5ba84e
     - GDS, sign-off without its DRC result
     - +0.222
     - 0
     - +0.098
     - 0
     - router 0 (1,460 before the grid fix)
     - 113,367
     - 1.29
     - 59.5%
   * - 007 (port buffers)
     - a352cb1
     - GDS, full sign-off: FAIL (IR, slew, record)
     - +0.251
     - 0
     - +0.099
     - 0
     - router 0, deck 0
     - 112,463
     - 1.30
     - 59.7%
   * - 008 (ECO, 40 um met4)
     - 8b271db
     - GDS, sign-off up to IR: FAIL (IR, port buffers)
     - slack passes, figure not written
     - 0
     - slack passes
     - 0
     - router 0, deck not run
     - not written
     - not written
     - not measured
   * - 009 (reset port buffers, 50 um met4)
     - 7a49057
     - GDS, sign-off up to LVS: FAIL (clock-pin slew, IR)
     - slack passes, figure not written
     - 0
     - slack passes
     - 0
     - router 0, deck not run
     - not written
     - not written
     - 59.7%
   * - 010 (clock slew 0.22 ns)
     - 63e9f20
     - GDS, full sign-off recorded: OPEN (IR)
     - +0.276
     - 0
     - +0.098
     - 0
     - router 0, deck 0
     - 114,139
     - 1.30
     - 59.7%
   * - 011 (met1 and met4 grid, gates at their registers)
     - 24a02e1
     - GDS, sign-off layout and timing groups: IR 0.53%
     - +0.333
     - 0
     - +0.100
     - 0
     - router 0, deck not run
     - not measured
     - not measured
     - not measured
   * - 012 (RTL re-frozen)
     - abf6cfd
     - GDS, function group, equivalence, own checks
     - -0.007 (flow extraction)
     - -0.007 (flow extraction)
     - +0.109 (flow extraction)
     - 0
     - router 0, deck not run
     - 112,110
     - 1.29
     - 59.5%
   * - 013 (clean checkout)
     - 6b3ba30
     - whole sign-off, 28 checks pass, record fails (old figures)
     - +0.011
     - 0.000
     - +0.101
     - 0
     - router 0, deck 0
     - 112,110
     - 1.29
     - 59.5%
   * - 014 (change order trials)
     - 8ee6326 (trial 3b)
     - ECO stage on the routed base
     - -0.007 (flow extraction, base path)
     - not measured
     - +0.111 (flow extraction)
     - 0
     - router markers not counted
     - 112,110 + 319 added
     - not measured
     - not measured
   * - 015 (release 1.0)
     - 6d1a6be
     - both revisions to GDS and whole sign-off; base PASS, ECO fails clock slew
     - +0.011 (both)
     - 0.000
     - +0.101 (both)
     - 0
     - deck 0 (both)
     - 112,110; ECO 112,398
     - 1.29
     - 59.5%; ECO 59.6%
   * - 016 (ECO clock leaves)
     - e1b6d87
     - ECO stage and every layout check but DRC
     - +0.011
     - 0.000
     - +0.101
     - 0
     - not run
     - 112,398
     - 1.29
     - 59.6%
   * - 017 (ECO slew margin)
     - c4097d2
     - both revisions to GDS and whole sign-off; base PASS, ECO OPEN (cells added), clock slew 149.4 ps of 150
     - +0.011 (both)
     - 0.000
     - +0.101 (both)
     - 0
     - deck 0 (both)
     - 112,110; ECO 112,398
     - 1.29
     - 59.5%; ECO 59.6%
   * - 018 (release 1.0)
     - 33cee95
     - both revisions to GDS and whole sign-off; base PASS, ECO OPEN (cells added only)
     - +0.011 (both)
     - 0.000
     - +0.101 (both)
     - 0
     - deck 0 (both)
     - 112,110; ECO 112,400
     - 1.29
     - 59.5%; ECO 59.6%
   * - 019 (ECO with the registered rule)
     - 7f5c1d0
     - ECO on the base of run 018 and its whole sign-off; every check passes, goals only on the pending row (144 cells added)
     - +0.011
     - 0.000
     - +0.101
     - 0
     - deck 0
     - ECO 112,254
     - 1.29
     - ECO 59.6%
   * - 020 (release 1.1)
     - 286be1a
     - both revisions to GDS and whole sign-off; base PASS, ECO PASS (144 cells added, 3 moved)
     - +0.011 (both)
     - 0.000
     - +0.101 (both)
     - 0
     - deck 0 (both)
     - 112,110; ECO 112,254
     - 1.29
     - 59.5%; ECO 59.6%
   * - 021 (area trials)
     - 81adf07
     - clock gating of the enable banks in the layout, to routing; not released
     - -0.318 to +0.023 (flow)
     - not recorded
     - +0.088 to +0.104 (flow)
     - not recorded
     - not run
     - 114,419 (T8)
     - 1.24 (T8)
     - best 58.8% (T8)
   * - 022 (release 1.2)
     - 876bbee, change order 77da53d
     - both revisions to GDS and whole sign-off; base PASS; the first change order failed clock slew
       (156.17 ps), the second PASS (131 cells added, 5 moved)
     - +0.011 (both)
     - 0.000
     - +0.101 (both)
     - 0
     - deck 0 (both)
     - 112,110; ECO 112,241
     - 1.29
     - 59.5%; ECO 59.6%
   * - 023 (RTL area trials)
     - baafeb2 (A), a6e00c5 (B), B with ``023_rtl_clock_gates.patch`` (C)
     - the checker's shared product bank (A, B) and RTL clock gates on the lanes and the Q store (C), each to
       GDS; B released
     - +0.017 (A), -0.002 (B), -0.072 (C) (flow)
     - not recorded
     - +0.103 to +0.109 (flow)
     - not recorded
     - not run
     - 107,710 (A), 106,219 (B), 113,771 (C)
     - 1.26 (A), 1.24 (B), 1.24 (C)
     - 59.1% (A), 58.9% (B), 58.8% (C)
   * - 024 (release 1.3)
     - d000c80
     - both revisions to GDS and whole sign-off; both PASS (139 cells added, 10 moved)
     - +0.008 (both)
     - 0.000
     - +0.082 (base), +0.083 (ECO)
     - 0
     - deck 0 (both)
     - 106,219; ECO 106,351
     - 1.24
     - 58.9%; ECO 58.9%
   * - 025 (release 1.4)
     - 4597901
     - both revisions to GDS and whole sign-off; base PASS, ECO OPEN on the cell budget (211 cells added, 8 moved)
     - +0.007 (base), +0.007 (ECO)
     - 0.000
     - +0.100 (base), +0.100 (ECO)
     - 0
     - deck 0 (both)
     - 107,714; ECO 107,919
     - 1.25
     - 59.0%; ECO 59.0%
   * - 026 (change order's cell budget)
     - 2348430
     - the change order on run 025's base to GDS and its whole sign-off; all
       passed but the goals, on the stale pending row only (144 cells added,
       226 moved)
     - +0.007 (ECO)
     - 0.000
     - +0.100 (ECO)
     - 0
     - deck 0
     - ECO 107,852
     - 1.25
     - ECO 59.1%
   * - 027 (release 1.5)
     - aba7095
     - both revisions to GDS and whole sign-off; both PASS, both records
       compared (144 cells added, 226 moved)
     - +0.007 (base), +0.007 (ECO)
     - 0.000
     - +0.100 (base), +0.100 (ECO)
     - 0
     - deck 0 (both)
     - 107,714; ECO 107,852
     - 1.25
     - 59.0%; ECO 59.1%

Records: ``001_first_synthesis.rst``, ``002_placement.rst``,
``003_outline.rst``, ``004_bench_mutants.rst``,
``005_two_path_sequencer.rst``, ``006_first_route.rst``,
``007_port_buffers.rst``, ``008_eco_met4_grid.rst``,
``009_reset_port_buffers.rst``, ``010_clock_slew.rst``, ``011_grid_and_clock_gates.rst``, ``012_refrozen_rtl.rst``, ``013_clean_signoff.rst``,
``014_change_order_trials.rst``, ``015_release.rst``, ``016_eco_clock_leaves.rst``,
``017_eco_slew_margin.rst``, ``018_release.rst``, ``019_eco_registered_rule.rst``, ``020_release.rst``, ``021_area_trials.rst``, ``022_release.rst``, ``023_rtl_area.rst``,
``024_release.rst``, ``025_release.rst``, ``026_eco_cell_budget.rst``, ``027_release.rst``. ``signoff.csv`` is written by
``signoff run --record`` (the base revision: run 025; the change order: run 026) and holds the figures that later sign-off
runs are compared with.
