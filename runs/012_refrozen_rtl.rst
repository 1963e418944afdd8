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

The sign-off's layout and timing groups (``--only placement,macros,grid,routing,antenna,parasitics,slack,electrical,...``)
passed grid, placement, antenna, macros (15 of 15), electrical (19 of 19) and
parasitics (3 of 3), and failed slack on one path in shift mode::

    fail output_setup/shift/ss_100C_1v60: -6.9893 ns (at least 0), hresetn to hreadyout

The AHB first-cycle fix gives ``hresetn`` a path to ``hreadyout``, which the
shift budgets cannot meet against the 10 ns bound on the reset port. The
tester holds ``hresetn`` high through shift, so the shift constraints now
take that one port pair out of setup timing, and the slack check then passed
45 of 45 items on the same layout. With the committed RTL in a clean clone,
the sign-off's mutant check passed 2 of 2 items, with the same four
survivors as run 010.
