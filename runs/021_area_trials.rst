Run 021: area recovery trials toward 56% of the L
=================================================

Release 1.1 holds the design at 59.5% of the L against the specified 56%.
With the outline fixed, cells and taps have to come down from 1,356,892 um2
to 1,111,105 um2, which is 18% less. This run records the trials of the
first two steps, clock gating of the enable banks and the synthesis and
repair settings, each judged on the base RTL of commit ceada22. Every figure
below is from ``make utilization`` (now with a census by class) on the DEF
of the stage named, or from synthesis's own summary line. None of these
trials went into release 1.2, and the RTL step was not started.

Where the area is
-----------------

Census of the routed base of run 020 and of the best gating trial (T8
below) on its routed DEF. Areas in um2; taps (55,148 cells, 69,001 um2) and
SRAMs (2,770,241 um2) are the same in both.

.. list-table::
   :header-rows: 1

   * - class
     - run 020
     - T8
   * - flip-flops
     - 19,461 / 635,688
     - 19,277 / 550,439
   * - of which with a load enable (``sedfxtp``)
     - 10,553 / 383,821
     - 2,568 / 93,336
   * - clock gates
     - 4 / 75
     - 1,252 / 27,003
   * - combinational
     - 69,810 / 514,616
     - 68,469 / 501,137
   * - buffers and inverters
     - 17,328 / 94,304
     - 17,647 / 94,337
   * - clock buffers and inverters
     - 5,106 / 40,260
     - 6,974 / 56,498
   * - hold delay cells, diodes, ties
     - 401 / 2,948
     - 800 / 6,578
   * - standard cells
     - 112,110 / 1,287,891
     - 114,419 / 1,235,992
   * - utilization of the L
     - 59.5%
     - 58.8%

Clock gating in synthesis
-------------------------

Synthesis was asked to gate enables with the kit's ``sdlclkp`` (at least
8 bits a gate). It built 51 gates for 533 bits and left 10,037 enable flops,
with the note "no gate for 662 bits in small sets and 3911 with a late or
untimed enable". Its timing of the unbuffered netlist reads the enable nets
of large banks as late (``u_music.u_rq.buffer`` at -13.4 ns), so it keeps
their multiplexers. A power weight, a layout estimate with buffer trees on
wide nets, 4 or 64 bits a gate and free trees did not gate more than 547
bits. Synthesis area fell by 14,098 um2 (0.4%).

Clock gating in the layout
--------------------------

The synthesized netlist has its 10,553 enable flops in 240 banks, flops with
one clock net and one enable net; 236 banks hold 8 flops or more (10,528
flops). The trials gate each such bank in the scan swap with one
``sdlclkp_4`` (``SCE`` on ``scan_en``, so shift clocks every flop) and turn
its flops into ``sdfxtp_1``, 10 um2 less a flop. After global placement a
bank's gate is copied for each group of flops that lie together, and a group
too small to pay for a gate takes its enable flop back. The scripts of T5
are ``021_clock_gating.patch`` beside this record, on commit 81adf07 (made
with ``git diff``). T8 also drops ``set_keep_registers`` from the synthesis
script, and T9 skips the banks whose clock net a gate drives.

.. list-table::
   :header-rows: 1

   * - trial
     - gates and groups
     - clock buffers
     - after the tree
     - routed
   * - base
     - 4 gates of the RTL
     - 2,594, latency 3.73 to 4.11 ns
     - 59.3%
     - 59.5%, +0.011 ns at sign-off
   * - T1
     - one gate a bank, gated nets left out of placement
     - 7,156, latency 5.38 to 5.58 ns, 794,593 um of wire
     - not measured
     - not routed
   * - T2
     - copies for 24 flops
     - 7,184, skew 727 ps
     - 58.4%
     - not routed
   * - T3
     - T2, tree skew limit 0.35 or 0.5 ns
     - 6,985
     - not measured
     - not routed
   * - T4
     - 12 flops within 60 um, no tree behind the copies
     - 2,240, window flops 2.4 ns late, -1.131 ns
     - not measured
     - not routed
   * - T5
     - 48 flops within 150 um, gated nets kept in placement
     - 2,987, skew 498 ps
     - 58.5%
     - 58.9%, -0.318 ns
   * - T6
     - T5 with 12 within 60 um / 24 within 100 um
     - 2,577 / 2,746
     - 59.1% / 58.6%
     - not routed
   * - T7
     - one gate a bank, or copies made by the tree builder
     - 7,510 / 5,999
     - 58.5% / 58.5%
     - not routed
   * - T8
     - T5 on a synthesis without ``set_keep_registers``
     - 3,390, latency 4.97 to 5.33 ns
     - not measured
     - 58.8%, +0.003 ns
   * - T9
     - T5 without gates behind the RTL's gates, groups of 3, 4 or 6
     - 2,836 (groups of 6)
     - not measured
     - 59.2% to 59.4%, -0.007 to +0.023 ns

Slack in the last column is the flow's own, on its extraction after the
repair rounds of the routed design. T5 fails setup at ss by 0.318 ns from
``u_music.u_window.received[0]`` to ``g_path[3].u_tone_bank.u_macro/csb0``:
the window's flops sit behind the window's gate of the RTL and a new gate in
series, so their clock comes 5.82 ns after the edge against 4.91 ns at the
SRAM. On the flow's extraction at ss (``make clock-report``), T8's worst
insertion delay is 5.910 ns and T5's 5.948 ns, against the limit of
6.000 ns; run 020 had 4.833 ns on the sign-off's parasitics.

The cause is where the bank flops lie. Placement spreads each bank along
its data, so the 7,926 flops that stay gated in T5 need 1,228 gates (6.5
flops a gate, 26,651 um2 with the RTL's four), and 2,602 flops in smaller groups keep their
enable. Each gate is one more stage in the clock tree, which the tree
builder balances by delaying every free branch: about 1 ns more insertion
delay, 16,000 um2 more of clock buffers and 4,000 um2 more of hold cells
than run 020. What is left of the 105,000 um2 that the flops give up is
0.6 to 0.7 points of utilization, with the insertion delay 0.05 to 0.09 ns
inside its limit. Most of the gain comes from gates behind the RTL's own
gates, in the lanes, the window and the IFFT (T9 has none).

Synthesis and repair settings
-----------------------------

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - registers
     - area with SRAM (um2)
   * - release: ``keep`` with ``set_keep_registers``, goal balanced
     - 93,916
     - 19,461
     - 3,818,536
   * - ``keep`` without ``set_keep_registers``
     - 92,426
     - 19,277
     - 3,802,114
   * - ``free``
     - 101,929
     - 19,274
     - 3,765,271
   * - ``free`` with enable cells
     - 91,062
     - 19,273
     - 3,797,780

Under ``free`` synthesis writes no enable flop, so its smaller area carries
every enable as a multiplexer in logic, which after the scan swap costs
more than ``sedfxtp``. The area goal gave 2,312 um2 more than the balanced
one. Dropping ``set_keep_registers`` (184 constant or equal registers go)
gave 0.1 points at the routed T8, and fails the sign-off's structure and
crossings checks (below). The layout's repair was tried at the
placed and clock-tree stages: global placement without its repair passes
came out 0.1 points larger after the tree, setup repair on failing paths
alone the same, and ``repair_timing -recover_power 100`` after the tree
changed no cell.

The 17,328 buffers and inverters of run 020, by the name that each step
gives its cells, on the routed DEF:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - um2
   * - timing repair's buffers and inverter pairs (``rebuffer``)
     - 10,812
     - 64,153
   * - synthesis's own
     - 4,354
     - 18,454
   * - logic rebuilt by timing repair (``remap``)
     - 921
     - 3,897
   * - slew and load repair (``load_slew``, ``max_cap``)
     - 506
     - 3,167
   * - hold repair
     - 308
     - 1,508
   * - antenna repair
     - 206
     - 1,973
   * - port buffers, ``scan_en`` and ``scan_mode`` trees
     - 221
     - 1,153

Most of the repair's buffers drive the 394 wide nets that synthesis leaves
to the layout (up to 352 data or enable pins on one net) or split late paths,
since setup at ss has 0.011 ns in hand. Whether some of them serve the
repair's own allowance for crosstalk, which no limit of the design asks for,
was not examined.

T8 through the sign-off
-----------------------

After the release run, T8's routed layout (the patch of this record on
commit 6491902, with ``set_keep_registers`` dropped, built by ``make gds``)
went through the whole sign-off command and ``make clock-report`` on its
parasitics. It is not signed off:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 64 s
           fail constant_output: 13 constant outputs not listed under
           [[allow]] what = "constant_output": res_data[0], res_data[10], ...
   FAIL  crossings    9 of 10 items passed, 226 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry:
           u_tone_fifo.read_bin[3] (eng_clk) to
           u_tone_fifo.u_read_gray_sync.sync_stage1[3] (mdm_clk), ...
   SIGNOFF FAIL foreshore_pbr (not signed off): 26 passed; failed:
   structure, crossings, record

Both failures come from the synthesis without ``set_keep_registers``: it
drops constant registers, so 13 result bits become constant outputs, and it
joins the top bit of each tone FIFO pointer's Gray code with the binary
count, so that bit crosses without its synchronizer. The rtl check passed
(7 of 7 in 2,388 s), so it does not need the setting, but structure and
crossings do. The record fails only because the figures are not the base's.

The gates themselves passed: slack 45 of 45 (setup +0.013 ns at ss in func,
``hresetn`` to ``hreadyout``, hold +0.074 ns at ff), clocks 22 of 22 with
the worst clock slew 145.24 ps at tt at ``u_music.u_qstore.entries[131]``
against 150, equiv, gatesim, LVS and DRC. The clock report gives eng_clk an
insertion delay of 5.948 ns at ss against 6.000 and a skew of 0.579 ns. The
workload draws 233.1 mW against the base's 266.9 mW (estimate), 12.7% less,
with 1,235,992 um2 of cells and 58.8% of the L.

Not run
-------

Only T8 went to sign-off. eqcheck proved T8's routed netlist equal to the
RTL in 50 s. The RTL step (recovering area in the checker, intake, lanes, Q
store, MUSIC control and columns) was not started.
