Run 002: placement of the full design with two lanes
=====================================================

``make all`` on the two-lane netlist (commit f9c7a14), eight threads, about
three minutes from synthesis to the placed picture.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed standard cells (no taps)
     - 136,187
   * - taps
     - 51,921
   * - utilization of the L
     - 64.9% (target 56% +- 4)
   * - eng_clk WNS / TNS at ss_100C_1v60, before setup repair
     - -0.748 ns / -14.3 ns
   * - eng_clk WNS / TNS after setup repair
     - +0.075 ns / 0
   * - hclk / mdm_clk WNS
     - +6.52 ns / +14.45 ns
   * - global route estimate, met1 to met4
     - 3 overflowing edges, 15.9% of the die above 100%
   * - scan
     - 23,097 flops in eight chains, 18 synchronizer first stages left out

Worst paths before the setup repair:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ns)
     - logic (ns)
     - distance (um)
   * - lane 0 product
     - column chain 3, ``z``
     - -0.80
     - 5.3 plus 2.4 of buffers
     - 680
   * - lane operand register
     - lane multiplier high half
     - -0.44
     - 6.7
     - 103
   * - ``REPLAY.tol`` register
     - checker replay compare
     - -0.34
     - 6.8
     - 1,263
   * - checker ``s1``
     - checker ``c`` products
     - -0.31
     - 8.0
     - 277

The first is bound by wire between the sequencer and lane 0, the other three
by more logic than the 6.5 ns that a stage may hold. The repair step closed
all four at placement, but they are the first to watch after the clock tree.
The floorplan check fails on utilization only. ``signoff run --early`` on the
placed DEF passed lock, sdc, constrained, exceptions and the tap rule.
