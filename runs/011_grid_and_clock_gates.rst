Run 011: power grid without met3 straps, clock gates at their registers
=======================================================================

Two changes of the flow, judged first on the placement of run 010 and then
on a full layout of flow 24a02e1 with the RTL of b6d977c (8 threads).

Power grid
----------

The grid lost its horizontal met3 straps, so it is met1 rails and met4
straps, and every rail has a via stack at each met4 strap of its net.
``make drop-study`` solved the static drop before routing, with the instance
powers and the 415 feed points of run 010's sign-off:

.. list-table::
   :header-rows: 1

   * - layout
     - VPWR
     - VGND
     - worst cell drop
   * - run 010 grid (met3 straps on the rails)
     - 3.07%
     - 3.03%
     - 55 mV, rails under the met3 straps
   * - new grid on run 010's placement
     - 1.02%
     - 2.30%
     - 6 mV; worst left is inside the rings of ``g_path[2].u_tone_bank``
       and ``g_path[1].u_tone_bank`` (41 and 38 mV on VGND)

The study reproduces the sign-off figures of run 010 exactly on the old
grid. The drop map of the new grid is flat over the cells (every 200 um
bin at 6 mV or less), and only the SRAM rings stand out, where a macro's
whole current meets its ring at one corner.

On the full layout, ``signoff run --only power,ir,grid,slack,electrical,clocks,routing``
gave::

    PASS  grid (7 of 7), electrical (19 of 19), slack (45 of 45), power, clocks (22 of 22), routing
    FAIL  ir   fail pending/drop/*: nothing fails under the pending row foreshore_pbr:ir:drop/*: remove the row
    VPWR and VGND: Percentage drop 0.53 %

so the pending row was removed. The met3 tracks came back to the router:
global routing used 36.4% of met3 with no overflow, and detailed routing
took 26 s against 47 s in run 010, with no marker.

Clock gates
-----------

In run 010 the tree builder reported that ``eng_clk`` reached a clock gate
2.47 ns before its last register (CTS-0927). Tracing the latest register
showed twelve buffer levels, four of them stacked within 10 um of one
another next to the tree's root, which only added delay to balance the
gated branches. The gates of the two lanes sat beside the root, about 500 um
from their 2,154 registers each, because the placer keeps them near their
enable logic. The flow now moves each gate to the middle of its registers
before the tree is built.

Tree builder variants on run 010's placement (its own estimate, slow corner):

.. list-table::
   :header-rows: 1

   * - variant
     - levels
     - latency (ns)
     - skew (ps)
   * - run 010 settings
     - 12 to 16
     - 4.33 to 4.65
     - 321
   * - gates moved to their registers (kept)
     - 10 to 13
     - 3.88 to 4.22
     - 342
   * - gate copies allowed (``-clone_clock_gates``)
     - 11 to 17
     - 4.39 to 4.63
     - 238
   * - gates moved, buffers every 200 um
     - 26 to 28
     - 8.08 to 8.23
     - 149
   * - gates moved, clusters of 32 in 80 um
     - 13 to 16
     - not kept
     - not kept

A non-default rule on the trunk did not change the estimate, which does not
see wire width, and it was left out. Measured by ``make clock-report`` on
the full layout with the sign-off's parasitics, ``eng_clk`` in both modes:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, run 010 (ns)
     - insertion, run 011 (ns)
     - skew, run 010 (ns)
     - skew, run 011 (ns)
   * - ss_100C_1v60
     - 5.396
     - 4.772
     - 0.597
     - 0.501
   * - tt_025C_1v80
     - 2.987
     - 2.640
     - 0.372
     - 0.268
   * - ff_n40C_1v95
     - 1.946
     - 1.723
     - 0.224
     - 0.164

Slack did not suffer: the worst setup slack rose from +0.276 to +0.333 ns
and the worst hold slack stayed at +0.100 ns (sign-off, all modes and
corners). The skew at ss is still above the 0.2 ns that the tree aims at;
most of it comes with the routed wires (the builder's own figure was
0.34 ns).

Not run here: the function, logic, deck and project groups of the sign-off,
which the full run of the re-frozen RTL covers.
