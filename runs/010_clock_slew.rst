Run 010: clock tree at 0.22 ns, the recorded sign-off run
==========================================================

The layout of run 009 with the clock tree built again from the same
placement, aiming at 0.22 ns of slew at ss instead of 0.25 ns, so that no
register clock pin passes 150 ps at the typical corner. Flow of commit
63e9f20, RTL b6d977c, 8 threads. After the tree the eng_clk latency is
4.33 to 4.65 ns at ss with 320.7 ps of skew, and the largest slew at a
register 214.8 ps (the tree builder's own report). Detailed routing and
both ECO rounds end with no marker; the ECO found no slew miss and ended at
setup +0.070 ns, hold +0.104 ns (flow extraction, slow corner).

``signoff run signoff/foreshore_pbr.toml -j 8 --record``, every check, both
modes, three corners:

::

    PASS  lock, design, size, bench (17 of 17), structure, coverage, crossings (10 of 10),
          equiv, antenna, grid, placement, parasitics, electrical (19 of 19),
          slack (45 of 45), corners, gatesim (24 of 24), power, macros, exceptions,
          constrained, clocks (22 of 22), sdc, routing, mutants, lvs, rtl, drc, goals
    OPEN  ir           fail drop/VGND: 3.0258 % (at most 3), 54.5 mV at u_music.g_lane[0].u_lane.ii[32]$_DFF_P_
                       fail drop/VPWR: 3.0656 % (at most 3), 55.2 mV at clkbuf_leaf_942_eng_clk (232.76, 998.24)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN foreshore_pbr (not signed off): 28 passed; open: ir

.. list-table::
   :header-rows: 1

   * - mode
     - setup slack ss / tt / ff (ns)
     - hold slack ss / tt / ff (ns)
   * - func
     - +0.276 / +2.551 / +3.192
     - +0.339 / +0.176 / +0.098
   * - shift
     - +1.446 / +5.574 / +7.239
     - +0.527 / +0.207 / +0.098

Other figures of the run: 114,139 placed cells (1.300 mm2 without taps,
fill and decap), 0 router markers, 0 DRC markers, LVS clean over 451,258
instances, 8.31 m of signal wire and 1,223,567 vias, 270.9 mW on the
workload at tt_025C_1v80 (119.5 mW of it in the SRAMs, an estimate),
port-register skew 0.223 ns, clock-pin slew at most 129 ps at tt, coverage
99.3% of lines and 99.0% of branches, mutants 26 of 30 and 20 of 20.
``procedure_cycles_to_budget`` is 0.884. The rtl check proved all but
1,629 of 59,114 compare points and matched those over 20,000 random
cycles.

A clean clone of commit d376a1f, run as CI runs it, rebuilt this layout
exactly: its ``6_detail_place.def``, ``9_route.def`` and ``final.def`` have
the same checksums as those signed off here.

The project's own checks on the same layout (``make utilization
floorplan-check clock-report scan-sim reset-sim equivalence``):

::

    utilization of the L: 59.7% (4139584 um2 over 6930982 um2 of core)
    floorplan check: pass, 0 faults
    scan-sim: pass, 8 chains, lengths 3111 3112 3112 3111 3112 3112 100 656, matching the
              netlist's scan flops (18670 on eng_clk, 100 on hclk, 656 on mdm_clk)
    reset-sim: pass, RTL and netlist, tone_ready, hreadyout, hresp and irq known from 3.0 ns,
               res_valid and rej_valid from 180.0 ns, all at their reset values,
               1896 received bits clear from 180.0 ns to 2500 ns
    equivalence: pass (exit 0), build/flow/layout/final.v against the RTL in 69 s on 3 threads
    clock report: pass at every corner and mode (0 faults)

The clock report on the sign-off's parasitics, func mode (shift gives the
same arrivals):

.. list-table::
   :header-rows: 1

   * - corner, mode
     - clock
     - register arrival min / mean / max (ns)
     - skew (ns)
     - insertion, SRAM pins included (ns)
   * - ff_n40C_1v95 func
     - eng_clk
     - 1.705 / 1.836 / 1.929
     - 0.224
     - 1.946
   * - ff_n40C_1v95 func
     - hclk
     - 0.376 / 0.379 / 0.381
     - 0.005
     - 0.381
   * - ff_n40C_1v95 func
     - mdm_clk
     - 0.847 / 0.861 / 0.870
     - 0.023
     - 0.870
   * - ss_100C_1v60 func
     - eng_clk
     - 4.740 / 5.053 / 5.337
     - 0.597
     - 5.396
   * - ss_100C_1v60 func
     - hclk
     - 0.982 / 0.986 / 0.991
     - 0.009
     - 0.991
   * - ss_100C_1v60 func
     - mdm_clk
     - 2.406 / 2.450 / 2.479
     - 0.073
     - 2.479
   * - tt_025C_1v80 func
     - eng_clk
     - 2.581 / 2.788 / 2.954
     - 0.372
     - 2.987
   * - tt_025C_1v80 func
     - hclk
     - 0.559 / 0.562 / 0.566
     - 0.007
     - 0.566
   * - tt_025C_1v80 func
     - mdm_clk
     - 1.326 / 1.346 / 1.362
     - 0.036
     - 1.362

The lower slew aim made the engine tree deeper: its insertion delay at ss
rose from 4.92 ns (run 009) to 5.40 ns, within the 6.0 ns limit.
