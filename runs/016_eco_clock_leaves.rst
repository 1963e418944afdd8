Run 016: the change order with its new flops spread over clock leaves
=====================================================================

Commit e1b6d87 lets one ``eng_clk`` leaf take at most two of the change
order's new flops. Built on the routed base of run 012 (byte for byte the
base of runs 013 and 015) with ``make eco-final``, the new flops went to
seven leaves (two each on leaves 368, 375, 380 and 382, one each on 370,
425 and 429), where run 015 put six on leaf 380. The ECO stage's other
figures did not change: 319 cells added, 12 moved, 15 resized, 31 removed,
and -0.007 ns at the flow's extraction on the base's own lane path.

The sign-off command then ran the checks that the change can move:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 208 s
   PASS  electrical   19 of 19 items passed, 389 s
   PASS  slack        45 of 45 items passed, 390 s
   PASS  clocks       22 of 22 items passed, 690 s
   ERROR goals        1 of 4 items passed, 0 s

Goals cannot judge the throughput and die figures without the bench and size
checks, which this run left out, and cells added (319) fails as listed.

A second run took the checks that the layout can move, DRC aside:

.. code-block:: text

   PASS  antenna, grid, equiv, placement, parasitics, corners, macros,
         gatesim (24 of 24), exceptions, constrained, sdc, power, routing,
         ir (2 of 2), lvs (12 of 12), rtl (7 of 7)
   SIGNOFF PARTIAL foreshore_pbr_eco (not signed off): 16 passed

Not run on this layout: DRC, and the checks of the RTL and bench (design,
bench, coverage, mutants, size, structure, crossings), which run 015 passed
on the same patched RTL. The change moves only the clock pins of 11 flops
between leaves of one clock, but without DRC the change-order revision is
not signed off at e1b6d87.
