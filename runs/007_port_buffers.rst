Run 007: port buffers and the second full sign-off run
======================================================

The layout of run 006 with the fixes that its sign-off run asked for: a
buffer on every switching port from the start of placement, the interrupt
and reset-state crossings listed, ``htrans[0]`` allowed, feed points made
again from the grid, and a GDS with one top cell. Flow of commit a352cb1,
RTL b6d977c. ``signoff run`` with all checks, both modes, three corners,
``-j 6``, 71 minutes (53 of them in the DRC deck).

::

    SIGNOFF FAIL foreshore_pbr (not signed off): 27 passed; failed: ir, electrical, record
    FAIL  electrical   fail slew/func/ss_100C_1v60: 9 pins over; worst
                       u_music.g_chain[1].u_column.u_recip.double[0]$_DFFE_PP_/D 1.832 ns (at most 1.5),
                       u_music.scalar_a[31]$_DFF_P_/D 1.754 ns (at most 1.5)
    FAIL  ir           fail drop/VPWR: 3.0738 % (at most 3), 55.3 mV at clkbuf_9_21_0_eng_clk (2704.34, 519.52)
                       (drop/VGND passes at 2.7571 %)
    ERROR record       runs/signoff.csv has no row for foreshore_pbr: run once with --record, and commit it
    PASS  drc          3 of 3 items passed, 3163 s   (0 markers, 236 KLayout rules)
    PASS  lvs          12 of 12 items passed
    PASS  crossings    10 of 10 items passed
    PASS  slack        45 of 45 items passed
    figures: setup_slack_ns=0.25088 hold_slack_ns=0.098963 power_mw=269.3 cell_area_um2=1.2956e+06
             wire_length_um=8.2926e+06 procedure_cycles_to_budget=0.88398

Crossings now pass, with the interface resets and the reset-state flags as
the plan has them (design-review finding R7). DRC is clean on the single-top
GDS, and LVS passes.

The nine slew misses are long nets that the flow judged on global routes.
The drop map of VPWR in tiles of 250 um put the worst band (33 to 55 mV)
just above the south SRAM row, where the cells of the lanes draw most,
with every met4 strap fed only at its 200 um crossings. Both go to run 008:
an ECO stage that repairs slew and setup on the extracted routed database,
a 20% slew margin for the repair on global routes, and met4 straps every
40 um in place of 50. The record error is the command's own request for a
first recorded run, which run 008 makes with ``--record``.
