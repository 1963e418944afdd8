Run 001: first synthesis of the full RTL, and the choice of LANES
==================================================================

The whole design was synthesized at the slow corner against the functional
SDC, first with the planned six lanes (commit 8edb339 to c926e3a with the
lane array of the working tree) and then with two.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - registers
     - area incl. SRAM (mm2)
     - cell area (mm2)
     - placed WNS at ss (ns)
     - placed TNS (ns)
   * - 6
     - 158,795
     - 26,595
     - 4.357
     - 1.57
     - -4.894
     - -402.7
   * - 2
     - 120,425
     - 23,115
     - 4.042
     - 1.25
     - +0.075
     - 0

With six lanes the global route estimate put 28% of the die above what
detailed routing can fill, up to 202% near the inner corner, and the worst
paths ran across the corner between the MUSIC column chains and the lanes.

Each lane is about 7,200 cells, well below the 9,000 of the plan, while the
rest of the design is larger than planned: the four column chains of the
sequencer (25,100 cells), the checker (13,900), the Q store (13,100), the
intake with its received map (10,900) and eight copies of the phase table
(10,400). So no lane count reaches the planned 90,000 cells. We set LANES to
2, the value nearest the plan, which is also the lowest that the plan
accepts. The cycle budget at two lanes is 68,000/2 + 2,200 = 36,200, and the
sequencer's unit test gave 31,845 cycles for the lanes phases plus about
2,100 for the IFFT.

The design is still about 1.3 times the planned size, which shows as
utilization of the L (run 002). What limits it is listed in the README.
