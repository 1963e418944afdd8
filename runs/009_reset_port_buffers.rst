Run 009: repairs of the rails under the met3 straps, and the layout signed off
===============================================================================

Run 008 traced the static drop to the rails that lie under a met3 strap of
their own net: the grid builder gives such a rail no met1 to met4 stack,
only one short via to the strap over its whole length. Three repairs of
that were tried on the pdn stage and carried as far as they went.

.. list-table::
   :header-rows: 1

   * - repair
     - result
   * - join each such rail to its strap along the whole overlap (no
       ``-max_columns``)
     - the vias' met2 runs along every met3 strap, a wall across every
       vertical met2 track every 60 um: global routing ended with 3,507
       tracks of overflow on met2 and 1,466 on met4 (GRT-0116)
   * - add the met1 to met3 part of a stack under each met3 and met4 strap
       crossing (3,406 stacks)
     - the stacks' met1 and met2 pads met the flops' own met1 and the rails'
       neighbours: 610 markers were left after detailed routing (227 met1
       spacing, 215 met1 shorts, 147 via2 cut spacing, 21 met2 spacing)
   * - lay the met3 straps between the rails, 1.4 um wide, so every rail gets
       its stacks
     - the grid builder could not join the rails in the narrow channels
       east of the east SRAM column any more (PDN-0179, "Unable to repair
       all channels")

With the denser met4 grid of run 008 as the fourth attempt, the miss stays
listed in ``signoff/pending`` with its best figure, 3.07% on VPWR at the
50 um grid of run 007, and the grid goes back to that pitch.

The layout of this run has the 50 um grid, a buffer of its own on every
input that ``buffer_ports`` leaves out (``eng_rst_n``, ``hresetn``,
``mdm_rst_n``, ``scan_en``, ``scan_mode``), and the 265 port nets kept
from later repair. Flow of commit 7a49057, RTL b6d977c. The ECO stage found
no slew miss and ended at setup +0.090 ns and hold +0.109 ns (flow
extraction, slow corner). ``signoff run --record``, all checks, both modes,
three corners, ``-j 8``:

::

    PASS  lock, design, size, bench, structure, coverage, crossings, equiv, antenna,
          grid, placement, parasitics, electrical (19 of 19), slack (45 of 45), corners,
          gatesim, power, macros, exceptions, constrained, sdc, routing, mutants, lvs
    FAIL  clocks       fail slew/func/tt_025C_1v80: 151.28 ps (at most 150),
                       u_music.g_chain[1].u_column.u_recip.triple[12]$_DFFE_PP_/CLK; 16 of 19444 pins over
    FAIL  ir           fail drop/VGND: 3.0466 % (at most 3), 54.8 mV at clkbuf_leaf_1112_eng_clk (259.9, 1534.08)
                       fail drop/VPWR: 3.6417 % (at most 3), 65.6 mV at output15311 (5.75, 998.24)

The port buffers now pass. The run was stopped after LVS, before its DRC
and RTL checks and the record had ended, because the clock-pin slew needed
a new clock tree (run 010). The worst VPWR drop has moved to an output
buffer at the west edge that sits on a rail under a met3 strap, the same
cause as before.
