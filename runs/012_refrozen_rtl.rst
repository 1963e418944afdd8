Run 012: the re-frozen RTL through the new grid and tree
========================================================

RTL of commit abf6cfd (the AHB first-cycle fix, the data-chosen shift of the
slope test and the IFFT checks that wait for the first engine reset), flow
of commit 24a02e1, 8 threads, built by ``make gds`` in about 12 minutes.
Commit 27294af then changed only a check-only flop of the IFFT, which has no
load and is not in the netlist.

Figures of the flow:

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - run 012
   * - synthesized cells (registers)
     - 95,081 (19,444)
     - 93,916 (19,461)
   * - placed standard cells, ``make utilization``
     - 114,139
     - 112,110
   * - utilization of the L
     - 59.7%
     - 59.5%
   * - global route overflow
     - 0
     - 0
   * - router markers after detailed routing and the ECO stage
     - 0
     - 0
   * - worst setup slack, flow extraction at ss
     - +0.070 ns
     - -0.007 ns (a lane's ``b_re_q`` to ``ir_low`` multiplier path)
   * - worst hold slack, flow extraction
     - +0.104 ns
     - +0.109 ns

The flow's own extraction has read 0.2 to 0.25 ns below the sign-off on
every layout so far (run 010: +0.070 against +0.276; run 011: +0.077 against
+0.333), so the -0.007 ns here is judged by the sign-off's slack check below.

Checks run on this layout:

::

    make equivalence      equivalence: pass (exit 0), final.v against the RTL in 103 s on 2 threads
    make equivalence-bad  equivalence: differs (exit 1) on a copy with one gate complemented
    make scan-sim         pass, 8 chains, lengths 3114 x 6, 103, 656
    make reset-sim        pass on RTL and netlist, outputs known from 3.0 ns
    make scan-sim-bad, reset-sim-bad, floorplan-check, utilization   as CI expects
    make handoff          view check: pass, 15 views against 269 RTL ports
    signoff --only lock,design,bench,coverage   design 14 of 14, bench 17 of 17, coverage 3 of 3

The whole sign-off was started on this layout and stopped after a few
minutes, because it could not end within the session. So the deck checks
(DRC, LVS), gate-level simulation, the rtl and equiv checks of the sign-off
command, crossings and the project group were not run on the re-frozen RTL,
and the design is not signed off at this RTL.
