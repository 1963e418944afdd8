Foreshore-PBR integration notes
===============================

``foreshore_pbr`` goes to the chip as one hard block in sky130hd. It is an L:
a bounding box of 3,260 by 2,610 um with the modem's notch of 1,467 by
1,044 um taken out of its north-east corner. The block routes on met1 to met4
and leaves met5 to the chip, whose met5 grid feeds the block's met4 supply
straps. Its ports are described in the interface document (Foreshore-PBR
interface), and its operation in the specification (Foreshore-PBR
specification). These notes give what the chip needs to place, supply, clock
and time it.

Two revisions share the same pins and footprint. We describe the base
revision first and the change-order revision at the end.


Views
-----

``make handoff`` writes the views of one revision from its routed database
into ``build/flow/handoff/REVISION/``. ``HANDOFF_NAME`` names the revision
(``foreshore_pbr`` by default) and ``HANDOFF_DB`` and ``HANDOFF_GDS`` its
database and GDS. Each timing view is written in a session of its own, with
only its corner's libraries loaded, and ``make handoff-check`` holds the pins
of every view to the RTL's ports.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - GDS
     - ``gds/REVISION.gds``
     - the routed layout with the cells and SRAMs merged in; the top cell is
       ``foreshore_pbr``
   * - LEF abstract
     - ``lef/REVISION.lef``
     - macro ``foreshore_pbr``, class BLOCK, signal pins with antenna
       values, VPWR and VGND on the met4 straps, obstructions over the L
   * - Liberty
     - ``lib/REVISION__ss_100C_1v60.lib``, ``__tt_025C_1v80``,
       ``__ff_n40C_1v95``
     - a timing model of the functional mode at each corner (estimates,
       see below)
   * - netlist
     - ``verilog/REVISION.v``, ``verilog/REVISION.pg.v``
     - the routed netlist without and with supply ports
   * - SPEF
     - ``spef/REVISION__CORNER.spef``
     - parasitics with the kit's calibre rules: maximum RC for ss, nominal for
       tt, minimum RC for ff, coupling lumped to ground
   * - SDC
     - ``sdc/REVISION_MODE__CORNER.sdc``
     - the block's constraints for ``func`` and ``shift``, in plain SDC that
       stands alone, one file for each corner because the port delays carry
       that corner's clock arrival


Footprint and pins
------------------

The LEF's SIZE is the bounding box, because LEF has no other outline. Its
obstructions cover the L only, and the notch is free of them, so the chip can
place and route there. The block keeps the notch closed to its own cells and
to its wires on met1 to met4. Along the notch's two inner edges its metal may
reach 0.5 um into the notch (supply rail and strap ends), and the LEF
obstructs that margin except in front of each pin on those edges.

All signal pins stand on three edges: the west edge of the box, and the west
and south edges of the notch. The tone port sits on the notch, next to the
modem, and everything else on the west edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span (um)
     - pins
   * - west edge of the box (x = 0)
     - met3
     - y = 537.4 to 1,603.6
     - 185: AHB-Lite slave and ``irq``, result and reject outputs,
       ``res_ready``, scan ports, ``eng_clk``, ``eng_rst_n``, ``hclk``,
       ``hresetn``
   * - west edge of the notch (x = 1,793.0)
     - met3
     - y = 1,574.4 to 1,741.7, pitch 4.08
     - 42: ``mdm_clk``, ``tone_data[39:0]``, ``tone_valid``
   * - south edge of the notch (y = 1,566.0)
     - met2
     - x = 1,801.5 to 1,971.2, pitch 4.14
     - 42: ``mdm_rst_n``, ``tone_data[79:40]``, ``tone_ready``

The notch pins end on the notch edge, so the chip's wires reach them from
inside the notch. Every port that switches has a buffer at its pin, which
the sign-off checks.


Supplies
--------

The supply pins are the block's met4 straps: 65 of VPWR and 65 of VGND,
1.6 um wide, in pairs every 50 um (VGND from x = 29.26 um, VPWR 3.3 um east of
it). They run north and south over the whole L and are broken only over the
SRAMs. The block assumes the chip's met5 straps every 200 um across them, and
the crossings of those straps with the met4 pins are the block's feed points.
A chip grid of that pitch or finer, with vias at every crossing of its own
net, is what the block's static drop was measured with.

The specification allows the block 3% of static drop per rail, counted from
those feed points. The chip's own drop down to the met5 straps adds to it, so
the chip's budget must leave the block that share. The block's measured
figure is given in the README's targets table, because the block's grid is
being redesigned now.

The SRAMs' supplies (``vccd1``, ``vssd1``) are joined to VPWR and VGND
inside the block. The block has one supply domain and no level shifters.


Clocks
------

The three clocks are asynchronous to each other, and every crossing inside
the block is synchronized.

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - pin
   * - ``eng_clk``
     - 10 ns
     - 40 ns
     - west edge
   * - ``hclk``
     - 20 ns
     - 40 ns
     - west edge
   * - ``mdm_clk``
     - 31.25 ns
     - 40 ns
     - notch, west edge

Each clock has its own tree inside the block, from its pin. The clock report
of run 025 (``make clock-report``, on the sign-off's parasitics) gives the
latest arrival at a register or SRAM clock pin as the insertion delay, and
the spread of the register arrivals as the skew. Both modes give the same
figures.

.. list-table::
   :header-rows: 1

   * - clock
     - ss_100C_1v60 insertion / skew (ns)
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``eng_clk``
     - 5.067 / 0.484
     - 2.798 / 0.260
     - 1.831 / 0.152
   * - ``hclk``
     - 0.894 / 0.010
     - 0.508 / 0.007
     - 0.340 / 0.006
   * - ``mdm_clk``
     - 2.139 / 0.081
     - 1.177 / 0.047
     - 0.753 / 0.035

The chip's clock tree must balance the block's insertion delay. Each clock
pin of the block must see the edge earlier than the chip's own registers of
that clock by the block's mean arrival at its registers (the next table), so
that the block's registers and the chip's see one edge. If the chip's tree
treats the block's clock pin as one more sink, the block's engine registers
lag the chip's by about 4.8 ns at ss, which is nearly half an engine period. The
Liberty models give the delay of each tree as the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which a tree
builder can take as the pin's insertion delay.


Port budgets
------------

Port budgets count from the mean clock arrival at the block's registers of
the port's clock. An input budget of 11 ns means that the signal reaches the
pin at most 11 ns after the edge at those registers. An output budget of
4.5 ns means that the chip needs the output 4.5 ns before the next edge, and
a minimum of 0 means that the chip's capture has no hold requirement beyond
that edge. In ``shift`` every functional port has 16 ns (40% of the shift
period) and every scan port 40% of its clock's period.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max / min (ns)
     - output max / min (ns)
   * - ``tone_valid``, ``tone_data``; ``tone_ready``
     - ``mdm_clk``
     - 11.0 / 0.0
     - 11.0 / 0.0
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``; ``hreadyout``, ``hrdata``, ``hresp``, ``irq``
     - ``hclk``
     - 10.0 / 0.0
     - 9.0 / 0.0
   * - ``res_ready``; ``res_valid``, ``res_data``, ``rej_valid``,
       ``rej_path``, ``rej_channel``
     - ``eng_clk``
     - 4.5 / 0.0
     - 4.5 / 0.0
   * - ``scan_in[5:0]``; ``scan_out[5:0]``
     - ``eng_clk``
     - 4.0 / 0.0
     - 4.0 / 0.0
   * - ``scan_in[6]``; ``scan_out[6]``
     - ``hclk``
     - 8.0 / 0.0
     - 8.0 / 0.0
   * - ``scan_in[7]``; ``scan_out[7]``
     - ``mdm_clk``
     - 12.5 / 0.0
     - 12.5 / 0.0

The sign-off timed these budgets from a register near the mean arrival,
with its late arrival for the setup checks and its early arrival for hold.
The plain SDC writes each budget as a number from the edge at the clock pin
instead, with the mean late or early arrival added (inputs) or taken off
(outputs). The means below were measured by ``make handoff`` on the routed
database of run 025 with the views' own extraction and the 5% derates.

.. list-table::
   :header-rows: 1

   * - clock
     - ss_100C_1v60 early / late (ns)
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``eng_clk``
     - 4.364 / 4.824
     - 2.399 / 2.652
     - 1.580 / 1.747
   * - ``hclk``
     - 0.803 / 0.888
     - 0.452 / 0.499
     - 0.303 / 0.334
   * - ``mdm_clk``
     - 1.849 / 2.043
     - 1.007 / 1.113
     - 0.646 / 0.714

For example, ``tone_data`` at ss has ``set_input_delay -max 13.043`` and
``-min 1.849`` against ``mdm_clk`` (run 025). On the database of run 010,
timed with the plain SDC and the project's driving cells, every input path
had the sign-off's slack to 1 ps, and the output paths came out 0.02 to
0.11 ns worse, because the sign-off also credited the clock path that the
launching register shares with its reference register. That comparison was
not repeated on runs 015 or 024.

The reset ports have no budget. Each is asynchronous, bounded to 10 ns into
the block's synchronizers and interface resets, with no hold check.


Resets
------

Each clock domain has its own active-low reset port, asserted
asynchronously and released through a synchronizer in its domain. The
minimum low times are those of the interface document (Foreshore-PBR
interface, Ports).

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
   * - ``eng_rst_n``
     - ``eng_clk``
     - 250 ns
   * - ``hresetn``
     - ``hclk``
     - 100 ns
   * - ``mdm_rst_n``
     - ``mdm_clk``
     - 150 ns

The resets can be released in any order, alone or together. A port holds
its handshake low until the logic on both sides of its interface is out of
reset, so ``tone_ready`` stays low and AHB accesses get ERROR until then.
The clocks must run while a reset is low. An access in the first three
``hclk`` cycles after ``hresetn`` rises waits with ``hreadyout`` low while
the AHB side is still in reset and then gets ERROR, with no effect, so the
fabric may start a transfer in the first cycle. From power-up the engine's outputs are known 18
``eng_clk`` cycles after ``eng_rst_n`` falls (Foreshore-PBR specification,
Minimum reset lengths).


Scan
----

The block has eight scan chains, each on one clock, so no chain needs a
lockup latch. ``scan_in[i]`` feeds chain ``i`` and ``scan_out[i]`` ends it.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain (run 027)
   * - 0 to 5
     - ``eng_clk``
     - 3,054 each (in the change-order revision chain 0 holds 3,065 and
       chain 4 3,058)
   * - 6
     - ``hclk``
     - 103
   * - 7
     - ``mdm_clk``
     - 656

The block has four clock gates, each a sky130_fd_sc_hd__sdlclkp_4 inside
``pbr_clock_gate``, all on ``eng_clk``. Each lane's gate
(``u_music.g_lane[i].u_lane.u_clock_gate.u_cell``) is open in the MUSIC
covariance, subspace and scan phases, the window's
(``u_music.u_window.u_clock_gate.u_cell``) in the covariance phase, and the
IFFT's (``u_ifft.u_clock_gate.u_cell``) while a transform is busy. Each gate's ``SCE`` takes ``scan_en`` straight from
the port's buffer tree, so in shift every gate is open and every flop behind
it shifts. ``scan_mode`` does not reach the gates. Every other flop has its
load enable inside its scan flop (``sedfxtp``) and a free clock.

``scan_mode`` and ``scan_en`` must be 0 in mission mode. For shift both are
1, and all three clocks run at 25 MHz. ``scan_mode`` takes every reset
synchronizer out of the reset path, so the reset ports drive the domain
resets directly, and ``scan_en`` shifts every scan flop and opens every
clock gate. ``scan_en`` has its own buffer tree in the block. The shift
constraints are in the ``shift`` SDC. The Liberty models are of the
functional mode, in which both pins are constants and have no arcs.


Power
-----

On the testbench's sustained workload at tt_025C_1v80 the base revision
takes 262.3 mW (the sign-off's power check, run 025), against 267.2 mW in
run 024. The workload's paths now drop subspace columns that the
projections leave as rounding, so the lanes multiply zeros there, which is
the likely cause; power by unit was not measured. The figure is an
estimate, because the SRAMs' share rests on their typical-only Liberty.


Timing models
-------------

The Liberty models, and every figure above that involves an SRAM, rest on
the kit's typical-only SRAM Liberty, so they are estimates. Each model's
header says so. The models were written from the functional SDC without
driving cells, since a model would count a driver into every arc. They
carry the block's own derates (5%, and 10% on the SRAMs) as it was signed
off, so a chip flow that derates every cell counts them twice on the block's
arcs.

The model writer leaves out exceptions that have a ``-to``, which here are
the bounds on the crossings between the block's clocks. Those paths lie
inside the block, so no port arc depends on them. The reset ports get setup
arcs to their synchronizers' clocks, which the chip should time as the SDC
does (10 ns, no hold check).

The views' extraction is the flow's own. On run 015's base database it read
the worst setup slack at ss as -0.007 ns (a lane's multiplier path), where
the sign-off's extraction read +0.161 ns on that path, so the models'
slow-corner arcs are slightly pessimistic. On run 025's it reads +0.055 ns
with the plain SDC, where the sign-off reads +0.169 ns register to register
and +0.007 ns on ``hresetn`` to ``hreadyout`` with its port budgets; that
path was not compared between the two.


Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - database
     - what differs
   * - ``foreshore_pbr``
     - the routed database of the flow (``build/flow/layout/10_eco.odb``)
     - the base design
   * - ``foreshore_pbr_eco``
     - a layout ECO on that database (``build/eco/layout/11_eco_change.odb``)
     - the amplitude check gains the history-ratio rule, with a 3-bit code
       in ``AMP`` (bits 6:4, write 1 to bit 7 to clear the count) and an
       8-bit reject count in ``STATUS`` (bits 23:16), and REJECT words carry
       the history reason in bit 29

Both revisions have the same ports, pins, footprint, supply straps, macros
and clock trees, and both keep the cell name ``foreshore_pbr``. At the ports
the change order differs only in which tones are rejected and in the reason
bits of the REJECT words. In the base revision the new fields read 0 and
ignore writes, so software tells the revisions apart by writing a code to
``AMP`` bits 6:4 and reading it back. The ECO revision has 15 more flops, all
on existing ``eng_clk`` leaves, one to a leaf, and they lengthen two engine
scan chains, each by the registers of the unit near it (chain 0 by 11 to
3,065 flops and chain 4 by 4 to 3,058, run 027). Eleven are the two fields
in the register file (``u_regs.u_history_fields``). Four are in the rule at
the checker (``u_intake.u_checker.u_history_rule``): the code that it holds
for each tone and its result ``history_ratio_fail`` beside
``history_amplitude_fail``, which the verdict reads a cycle later. The
rule's compare is a two-cycle path, which the change order's own
constraints (``constraints/foreshore_pbr_eco.sdc``) add to the SDC of that
revision; the chip should time it the same way. The ECO's timing, power
and clock figures are within a few picoseconds and milliwatts of the base's
(run 027), so the port budgets and insertion delays above hold for both.
Its worst clock slew is the base's, 138.44 ps at tt at the same flop (run
027).

The chip selects a revision by the views that it reads, with no change to
its own netlist or floorplan. ``make signoff`` builds both, and the views of
the change-order revision are written by::

    make handoff HANDOFF_NAME=foreshore_pbr_eco \
        HANDOFF_DB=build/eco/layout/11_eco_change.odb HANDOFF_GDS=build/eco/layout/final.gds \
        FUNC_SDC="constraints/foreshore_pbr_func.sdc constraints/foreshore_pbr_exceptions.sdc constraints/foreshore_pbr_eco.sdc" \
        SHIFT_SDC="constraints/foreshore_pbr_shift.sdc constraints/foreshore_pbr_exceptions.sdc constraints/foreshore_pbr_eco.sdc"
