Run 003: outline at the 7 mm2 cap
=================================

Run 002 filled 64.9% of the L, against 56% +- 4, because the cells take
about 1.3 times the planned area. The specification caps the L at 7 mm2, so
we scaled the bounding box from 3,200 x 2,560 um to 3,260 x 2,610 um, which
keeps the notch at 45% by 40% and gives an L of 6.977 mm2. Macros, pins and
the grid followed by query, with no change to the scripts.

.. list-table::
   :header-rows: 1

   * - figure
     - run 002 (3,200 x 2,560)
     - run 003 (3,260 x 2,610)
   * - utilization of the L
     - 64.9%
     - 62.6%
   * - eng_clk WNS at ss after repair
     - +0.075 ns
     - +0.053 ns
   * - global route estimate, share of the die above 100%
     - 15.9%
     - 10.8%, worst 134%
   * - overflowing gcell edges
     - 3
     - 0

Utilization is still 2.6 points above the tolerance, and it stays in the
pending list as ``floorplan_utilization``. A larger outline is not allowed,
so what remains is the cell area itself (README, open items).
