Run 026: the change order within its cell budget
================================================

Run 025 left the change order at 211 cells added against its budget of 150,
because the exact history rule compares the whole 16-bit magnitudes. The
base revision is not touched here. Every trial below ran the ECO stage on
the routed base of run 025 (``build/flow`` of its clean clone), with the
patched RTL and its synthesis from that run, and the last one went on to
``make eco-final``, ``make eco-equivalence`` and the change order's whole
sign-off.

Cells, not area
---------------

The patch added the rule's 128 gates and 4 flops, the fields' 31 gates and
11 flops and 19 join gates, 193 cells, and the repair 18 buffers. The rule's
gates came from synthesis for area: 21 ``a22o`` and 16 ``o22ai`` for the
shift, small gates for the carries, 22 inverters. The change order counts
cells, so ``eco/units.py`` now writes both units as gate netlists mapped by
hand, and the patch reads them as it read the synthesized ones.

.. list-table::
   :header-rows: 1

   * - unit
     - synthesized for area (run 025)
     - mapped by hand
   * - ``pbr_history_rule``
     - 128 gates, 4 flops
     - 80 gates, 4 flops
   * - ``pbr_history_fields``
     - 31 gates, 11 flops
     - 21 gates, 11 flops
   * - patch with the 19 join gates
     - 193 cells
     - 135 cells

The rule's ripples use adder cells with a complemented carry out and a
complemented carry in in turn (``fahcon_1``, ``fahcin_1``), 0.28 ns a bit at
ss without wires against 0.88 ns for ``fa_1``; a chain of ``fa_1`` and
``maj3_1`` gave the rule alone an arrival of 28.9 ns, over its two cycles.
The count is a ripple of half adders. A simulation of both netlists beside
the RTL units, written for this trial and not kept in the project, found no
difference on 300,000 cycles of random and boundary operands, and
``make eco-equivalence`` proves the whole routed netlist equal to the
patched RTL.

Placement and repair
--------------------

The first layout of the new units gave 221 cells added and -6.773 ns on the
new paths, on the flow's extraction at the slow corner. The adder cells are
27 sites wide, and with every base cell locked and decap cleared only within
20 um, the legalizer took some of them 700 um from their inputs, so that
each stage drove a long wire and the repair buffered them. The repair also
rebuilt two branches of the reset tree with some 30 buffers, after the
patch had put the eight new reset loads of the count on one branch, and
laypnr's cures of nets that switching neighbours could upset (RSZ-9970)
added more on the same branches. The routes of those branches and of the
nets beside them are the same in the base and in the ECO layout (compared
in the final DEFs), and the sign-off judges no crosstalk.

.. list-table::
   :header-rows: 1

   * - trial
     - cells added
     - moved
     - new paths, ss
     - worst, ss
   * - units by hand, decap cleared within 20 um
     - 221
     - 17
     - -6.773
     - -6.773
   * - decap within 80 um
     - 182
     - 12
     - -0.782
     - -0.782
   * - reset loads spread, held code near the magnitudes, a scan segment
       for each unit, stronger drivers of the long nets
     - 186
     - 9
     - -0.937
     - -0.937
   * - crosstalk cures off in the change order's repair, decap within 60 um
     - 150
     - 11
     - -0.636
     - -0.636
   * - base gates within 8 um may shift
     - 146
     - 121
     - -0.590
     - -0.590
   * - last carry and the test of the code in one gate, bit 0 as a
       multiplexer on the sign
     - 144
     - 133
     - +0.039
     - -0.183
   * - only gates with 1.5 ns of slack may shift
     - 151
     - 65
     - -1.501
     - -1.501
   * - the rule gathered where the base has most decap
     - 152
     - 8
     - -1.372
     - -1.372
   * - gates within 12 um with 0.3 ns on the global routes may shift
     - 149
     - 198
     - +0.717
     - -0.270
   * - carry out of bit 0 from ``d[0]``, one load on bit 0 of ``m(y)``
       (taken)
     - 144
     - 226
     - +0.166
     - -0.005

The worst path of the last two trials that is not new runs from bit 0 of
``m(y)`` through the amplitude product to ``y_bound[17]``. It has +0.001 ns
in the base on the flow's extraction, so the rule's carry out of bit 0 is now
formed from ``d[0]`` and ``m(h)[0]``, and that bit gains one load alone. The
-0.005 ns that remains is that of run 025's change order on the same
extraction. A trial that put the result's register on a later clock leaf
(``clknet_leaf_1571``) gave -0.895 ns, since that leaf comes earlier at ss
than the one beside ``history_amplitude_fail``.

Between trials that differ little, the new paths moved by up to 1.5 ns. The
legalizer decides where each 27-site cell finds room, and that decides the
wires of the ripples, so the rule's margin on the routed base is not robust
against small changes of the base or the settings.

Sign-off
--------

``signoff run signoff/foreshore_pbr_eco.toml --record`` on this layout:

.. list-table::
   :header-rows: 1

   * - figure
     - run 025
     - run 026
   * - cells added, moved, removed, resized (``make eco-counts``)
     - 211, 8, 6, 6
     - 144, 226, 6, 6
   * - nets rerouted
     - 785
     - 1,082
   * - goals
     - ``cells_added`` fails (listed)
     - both met; the check failed only on the pending row, which says to
       remove it
   * - setup, func, ss
     - +0.007 ns, register to register +0.172
     - +0.007 ns, register to register +0.173
   * - the rule's compare over its two cycles, ss
     - not read
     - +2.483 ns (the flow's extraction: +0.166)
   * - setup, shift, ss; hold, ff
     - +1.647; +0.100
     - +1.656; +0.100
   * - clock slew, tt; IR drop
     - 138.44 ps; 0.53%
     - 138.44 ps; 0.53%
   * - DRC; LVS
     - 0; 12 of 12
     - 0; 12 of 12
   * - mutants; lines and branches
     - 27 of 30, 20 of 20; 99.27%, 98.76%
     - 27 of 30, 20 of 20; 99.27%, 98.76%
   * - power on the workload (estimate)
     - 262.4 mW
     - 262.4 mW

The change order's sign-off ended SIGNOFF FAIL with 28 checks passed, and
goals failed only with ``nothing fails under the pending row
foreshore_pbr_eco:goals:cells_added: remove the row``. The row was removed,
and the figures that ``--record`` wrote for the change order went into
``runs/signoff.csv``. On the same layout ``make eco-equivalence`` proved
the routed netlist equal to the patched RTL in 43 s, ``make
eco-equivalence-bad`` refused the netlist with a changed gate, and ``make
eco-scan-sim`` shifted all eight chains: each unit's new registers joined
the chain nearest them, the fields' 11 on chain 0 (3,065 flops) and the
rule's 4 on chain 4 (3,058). The release run that follows is run 027.

Not done here: the hand-off views of the change order and the base
revision's checks, which the release run makes. The rule's margin on the
flow's extraction, +0.166 ns, is the narrowest of the change order's paths,
and the sign-off reads +2.483 ns for it.

The change order's cells are larger than before, so ``make utilization`` on
its final DEF reads 59.1% of the L, against 59.0% for the base and for run
025's change order; the miss is listed with the base's.
