Run 013: the whole sign-off of the base revision from a clean checkout
======================================================================

A clean clone of commit 6b3ba30 (RTL 27294af, flow 24a02e1, the shift
constraints of 8ba55c9), with build/ empty, ran ``make signoff`` with 8
threads: the flow to GDS, the sign-off command with 8 jobs, then the own
checks. It took 60 minutes, of which the flow took about 4.

The sign-off passed 28 checks and failed one:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1309 s
   PASS  lvs          12 of 12 items passed, 1910 s
   PASS  rtl          7 of 7 items passed, 2224 s
   PASS  drc          3 of 3 items passed, 3244 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       17 of 20 items passed, 0 s
           fail excepted_endpoints: 17079, recorded as 17068 (within 0.02)
           fail exceptions: 19, recorded as 18 (within 0.02)
           fail setup_slack_ns: 0.010708, recorded as 0.27644 (within 0.2)
   SIGNOFF FAIL foreshore_pbr (not signed off): 28 passed; failed: record;
   not applicable: lock, frozen, rebuilt, levels, faults

The record check compares with ``signoff.csv``, which still held run 010's
figures. Since run 010 the RTL gained the AHB first-cycle fix, whose path
from ``hresetn`` to ``hreadyout`` is now the worst setup end (+0.011 ns at
ss in func), and the shift constraints gained the false path of 8ba55c9,
the 19th exception. These are the design's figures, not a fault, so they
were recorded with ``signoff run --only slack,exceptions --record`` on the
same build (slack 45 of 45 and exceptions 3 of 3 passed again) and the file
was committed. The lock check reads N/A in a clone that has no lock folder
beside it.

Worst slack per mode and corner, written by ``scripts/slack_table.py`` from
the run's report:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - ff_n40C_1v95
     - +0.670 (output_setup)
     - +0.101 (hold)
   * - func
     - ss_100C_1v60
     - +0.011 (output_setup)
     - +0.376 (removal)
   * - func
     - tt_025C_1v80
     - +0.482 (output_setup)
     - +0.183 (removal)
   * - shift
     - ff_n40C_1v95
     - +7.076 (recovery)
     - +0.101 (hold)
   * - shift
     - ss_100C_1v60
     - +1.195 (setup)
     - +0.487 (hold)
   * - shift
     - tt_025C_1v80
     - +5.447 (recovery)
     - +0.212 (hold)

Register to register, the worst setup end at ss in func is +0.161 ns (a
lane's ``b_re_q`` to ``ir_low`` multiplier path).

Other figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - static IR drop
     - VPWR 0.529%, VGND 0.534% (at most 3%), worst beside a tone bank SRAM
   * - DRC, LVS
     - 236 KLayout rules without a marker, LVS 12 of 12 items (density not checked)
   * - gate-level bench, equivalence, RTL check
     - gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7 (1,628 of 59,165 points
       rest on random cycles)
   * - coverage
     - lines 99.27%, branches 98.96%
   * - mutants
     - 26 of 30 caught, control 20 of 20
   * - power on the workload (tt, estimate)
     - 266.9 mW
   * - goals
     - procedure cycles 0.884 of the budget, die box 8,508,600 um2 against 8,536,585

The own checks that follow in ``make signoff`` passed: floorplan-check
(0 faults, utilization pending as listed), utilization (59.5%),
clock-report (every clock, mode and corner), scan-sim (8 chains, 3114 x 6,
103, 656) and reset-sim on RTL and netlist. The eng_clk tree at ss has
4.833 ns of insertion and 0.563 ns of skew over its registers.

Not run here: the bench work of commit bf1313b, which came later, and the
change-order revision.
