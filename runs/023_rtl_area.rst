Run 023: area recovery in the RTL
=================================

Runs 021 and 022 left utilization of the L at 59.5% against the specified
56%. This run takes the fourth step of the area plan, the RTL, with the
utilization report as the reason, in the largest units at synthesis:

.. list-table::
   :header-rows: 1

   * - unit (synthesis of commit baafeb2)
     - um2
     - of which registers
   * - checker
     - 130,285
     - 31,186
   * - intake, without the checker
     - 118,328
     - 66,699
   * - each lane
     - 112,123 and 112,734
     - 57,817 and 57,733
   * - Q store
     - 78,682
     - 61,499
   * - MUSIC control
     - 68,711
     - 27,938
   * - each column
     - 61,912 and 61,750
     - 25,050

Every trial ran the project's flow from synthesis to GDS in a scratch
checkout with four threads (C with seven), and was measured with ``make
utilization`` on the routed DEF and the flow's own setup slack
(``final_slack.rpt``, the flow's extraction, which read -0.007 ns on the
released layout where the sign-off read +0.011). The function was checked
with the sign-off command's ``design`` and ``bench`` checks (17 of 17 in
each trial) before any layout.

The checker: one bank of half products
--------------------------------------

The intake pops a tone only when the previous one has reached its write
cycle, so tones enter the checker at least 11 cycles apart and one tone at a
time is inside it. Its datapath, however, had a multiplier set for each
complex product: eight 16 x 8 half products for the two-way product in
cycle 1, eight more for the rotation in cycle 3, eight 10 x 10 products for
``S1`` and ``S2`` in cycle 6, and four 11 x 11 products for ``C`` in cycle 8,
each recomputed in every cycle.

Trial A shared the two 16 x 8 sets between the two-way product and the
rotation, and four of the ``S1`` products with ``C``. Trial B (commit
a6e00c5) goes further: one bank of eight half products with the four sums
``xu + yv``, ``xu - yv``, ``xv + yu`` and ``yu - xv`` serves the two-way
product, the rotation, ``S2`` and ``C``, and ``S1`` keeps its own four
products, since it shares cycle 6 with ``S2``. The bank's results are taken
by registers with a load enable in the cycle after each use (``pi``/``pq``,
``yi``/``yq``, ``s2``, and the compare registers of ``C``), and ``T*ci`` is
one product of the sum ``ci``.

.. list-table::
   :header-rows: 1

   * - figure
     - released (run 022)
     - A
     - B
   * - checker at synthesis (um2)
     - 130,285
     - 102,044
     - 90,388
   * - whole design at synthesis, SRAMs in (um2)
     - 3,818,536
     - 3,791,684
     - 3,777,074
   * - registers at synthesis
     - 19,461
     - 19,189
     - 19,101
   * - standard cells routed (um2)
     - 1,287,891
     - 1,259,023
     - 1,242,721
   * - flow setup slack (ns)
     - -0.007
     - +0.017
     - -0.002
   * - utilization of the L
     - 59.5%
     - 59.1%
     - 58.9%

``make checker-compare`` runs B's checker beside the checker of commit
27294af on 200,000 random tones at the intake's spacing and finds every
output equal in every cycle; ``checker-compare-bad`` lets one gap in 64 be
three to ten cycles and sees the outputs differ. Eleven faults put into the
bank by hand were run against the comparison: eight were found (one only at
200,000 tones), and the three that were not change no value that anything
reads (sums one higher in cycle 8, when no register takes them, and the
slope change's registers loaded again in cycle 10, after the verdict).

Lanes and Q store: clock gates in the RTL
-----------------------------------------

Trial C adds to B a clock gate (``pbr_clock_gate``, the kit's ``sdlclkp``
with its test enable on ``scan_en``) for each half of each lane's
accumulator slots and for each of the Q store's 64 entries, 140 gates in
all, each on the engine clock with the enable that the registers had
(``runs/023_rtl_clock_gates.patch`` on a6e00c5). The lanes' gates take the
lane's own enable into theirs, so that none is nested behind the lane's
gate. The bench passed 17 of 17.

.. list-table::
   :header-rows: 1

   * - class (count / um2)
     - B
     - C
   * - flip-flops
     - 19,101 / 627,846
     - 19,101 / 577,863
   * - of which with a load enable
     - 10,686 / 388,767
     - 5,758 / 209,699
   * - clock gates
     - 4 / 84
     - 140 / 2,723
   * - combinational
     - 66,041 / 482,788
     - 66,559 / 476,780
   * - buffers and inverters
     - 15,949 / 89,573
     - 17,288 / 90,893
   * - clock buffers and inverters
     - 4,888 / 40,725
     - 9,402 / 75,784
   * - hold delay cells, diodes, ties
     - 236 / 1,704
     - 1,281 / 11,353
   * - standard cells
     - 106,219 / 1,242,721
     - 113,771 / 1,235,396
   * - flow setup slack (ns)
     - -0.002
     - -0.072 (``u_cov.read_index`` to a lane's ``acc_im``)
   * - utilization of the L
     - 58.9%
     - 58.8%

The gates saved 50,000 um2 of flops, and the clock tree took 35,000 um2 of
it back. The tree builder made 6,084 buffers on eng_clk against 2,719, of
which 1,766 drive a single load (101 in B), with 5,127 leaf buffers for
18,356 sinks: the flops of a gated bank stand by the adder bit or read
multiplexer that they serve, spread over the lane or the Q store, and a
cluster of at most 60 um holds one to three of them. The hold repair after
the tree then put in 429 buffers. The gain is 0.1 point for 0.07 ns of
setup; the same cause held run 021's layout gates to 0.7 points. C is not
taken.

Outcome
-------

B is the third freeze of the RTL (commit a6e00c5) and goes into release
1.3 (run 024), where the sign-off measures it. Utilization stays a listed
miss: the best routed figure of all trials is 58.8% (run 021's T8 and this
run's C), the released one 58.9%, against 56%. What limits it: 2.77 mm2 of
the L's 6.93 mm2 core are SRAM, taps are 69,001 um2, and of the 1.24 mm2 of
cells, flip-flops are half (19,101 of them, 10,686 with a load enable at
36.28 um2 each after the scan swap). Gating those enables saves 10 um2 a
flop at the flop but costs as much again in the tree, since placement
spreads every bank. Of the other units with multipliers, the lanes and
the IFFT butterfly, the two read for this run, take a product in every
cycle while they run, so theirs have no idle cycles to share; the MUSIC
scan, the IFFT power unit and the intake were not studied for sharing.
