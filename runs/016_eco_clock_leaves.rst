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
checks, which this run left out, and cells added (319) fails as listed. Not
run on this layout: DRC, LVS, gatesim, equiv, rtl, routing, antenna, IR
drop and the rest of the sign-off, so the change-order revision is not
signed off at e1b6d87.
