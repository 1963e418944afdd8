Run 006: clock trees, routing and the first full sign-off run
===============================================================

This run took the full-size design from placement through clock trees,
global and detailed routing to GDS for the first time, and ran the whole
sign-off command on it in both modes at all three corners. RTL commit
b6d977c (frozen since), flow of commit a5ba84e, 8 threads.

Three layout problems came up on the way, each fixed before the sign-off run.

- The first clock-tree script took the SRAM clock pins off the clock net and
  hung each on the nearest leaf after the tree was built. The nearest leaves
  were up to 990 um away, and some were lane clocks behind a clock gate, so
  engine flops on those leaves reached 4.7 ns of insertion. The SRAM clock
  pins now stay on the net and are sinks of the engine tree. Their early
  arrivals (3.80 to 4.13 ns at ss after the tree) then lie among the
  registers' (3.86 to 4.11 ns).
- Global routing with the capacity cut by 0.5, 0.3, 0.2 and 0.15 on met1 to
  met4 ended with 10,434 tracks of overflow on 9,456 gcell edges. With the
  router's own capacity it ends with none, and detailed routing then closes.
- The first detailed route ended with 1,460 markers, every one in the
  power grid's SRAM supply straps: 660 via3 cut shorts and 648 cut spacings
  where a strap's via met a core met3 strap of the same net, and 152 met3
  shorts and spacings where a strap touched the SRAM's obstruction at the
  end of its window. The straps now keep clear of every met3 strap, end at
  the middle of the ring, and use a two-column via, 0.48 um from the
  obstruction. The second route ends with no marker.

.. list-table::
   :header-rows: 1

   * - stage (flow estimate, ss)
     - setup WNS
     - hold WNS (both corners)
     - note
   * - placement, after repair
     - -0.245 ns
     - not timed
     - an 11-bit phase accumulator of the scan as a ripple of full adders
   * - clock tree, after repair
     - +0.344 ns
     - +0.100 ns
     - 2,734 buffers on eng_clk, 13 levels
   * - global route, after repair
     - +0.280 ns
     - +0.105 ns
     - no overflow on any layer
   * - detailed route, extracted
     - +0.864 ns
     - -0.075 ns
     - the flow's own extraction; sign-off below

Sign-off run
------------

``signoff run signoff/foreshore_pbr.toml -j 6`` on this layout. The run was
stopped after 40 minutes in the DRC deck, the last check left, to make room
for the run on the corrected layout (run 007), so its DRC result and its
figures were not written. Every other check finished:

::

    PASS  lock, design, size, bench, coverage, antenna, placement, equiv, grid,
          parasitics, slack (45 of 45), corners, exceptions, constrained,
          clocks, sdc, macros, power, gatesim (24 of 24), routing, mutants,
          lvs (12 of 12), rtl (7 of 7)
    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]]
                       what = "unread_input": htrans[0]
    FAIL  crossings    fail unlisted/func: 5 crossings with no [[crossing]] entry:
                       u_eng_reset.up_flop (eng_clk) to u_reg_bridge.u_eng_up_sync.sync_stage1 (hclk), ...
    FAIL  electrical   fail port_buffers: 65 ports meet logic with no buffer or pad between:
                       eng_rst_n, haddr[0], haddr[10], haddr[11], haddr[1] and 60 more
    ERROR ir           error drop/VPWR: power.sources: ['met4', 2033.36, 1500.0] lies on no wire of VPWR

A separate ``--only slack`` run on the same layout gave setup slack
+0.222 ns and hold slack +0.098 ns, the worst over both modes and all
three corners.

Fixes for run 007: the crossings of the interrupt level and of the three
reset-state flags are listed with their schemes, and ``htrans[0]`` is
allowed (the slave treats NONSEQ and SEQ alike). Placement starts with a
buffer on every switching port. The IR-drop feed points were made again
from the current grid, since the old list still had points over the hop
SRAM. The GDS keeps only the top's hierarchy: the merge had brought every
library cell in as a further top cell, which LVS passed but which no
hand-off GDS should carry.

The rtl check proved 57,491 of 59,114 compare points and matched the other
1,623 (IFFT butterfly partial products) over 20,000 random cycles, which it
counts as a pass with a note.
