Run 024: release 1.3, the checker's shared product bank
=======================================================

A clean clone of commit d000c80, with build/ empty, ran ``make signoff
THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_BASE_RECORD=--record
SIGNOFF_ECO_RECORD=--record``. Make exited 0 after 5,482 s. The base RTL is
the third freeze (commit a6e00c5, run 023), so both revisions' figures were
written to ``runs/signoff.csv`` in place of those of runs 013 and 022, which
they cannot match within the record check's 2%. This is the release run.

Three earlier clean clones did not finish. One of 61c58fe stopped after
276 s in the change order's patch: on the new base no net carried the
history's part in the amplitude check, which commit 4c3a248 forms with a
gate when missing. One of 906142f was stopped in its change order to add
``SIGNOFF_BASE_RECORD``, before its base reached the sign-off. The first of
d000c80 stopped at global routing when the disk filled, and was started
again from scratch.

Base revision
-------------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1036 s
   PASS  lvs          12 of 12 items passed, 1436 s
   PASS  rtl          7 of 7 items passed, 1908 s
   PASS  drc          3 of 3 items passed, 2434 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not
   compared
   SIGNOFF PASS foreshore_pbr: 28 passed; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Setup +0.008 ns at ss in func (``hresetn`` to ``hreadyout``; register to
register +0.200), hold +0.082 ns at ff (``scan_in[3]`` into a lane flop's
scan input), IR drop 0.53% per rail, DRC 0 markers, LVS 12 of 12, clock
slew at most 127.76 ps at tt, mutants 27 of 30 and 20 of 20 (the same three
survivors as before), coverage 99.27% of lines and 98.75% of branches, and
267.2 mW on the workload (estimate). The project's own checks passed on it:
the floorplan check, ``make utilization`` (58.9% of the L, pending), the
clock report at every corner and mode (eng_clk at ss: insertion 4.988 ns,
skew 0.436 ns), the scan shift of all eight chains (3,054 flops in each
engine chain), the four-state reset simulation of RTL and netlist, the lane
checks, the R*Q guard proof and ``make checker-compare`` (200,000 tones).
Its hand-off views passed 15 views against 269 ports.

Three branch arms fewer are covered than in run 022: both arms of the
saturation in the checker's ``saturate16``. The checker before the bank
formed its products in every cycle, also from operands of two different
tones between loads, and those mixtures saturated; it now forms each
product once per tone, and no tone of the bench saturates. ``make
checker-compare`` drives tones that saturate ``pi``, ``pq``, ``yi`` and
``yq`` both ways (about 5,000 times each in 200,000 tones, counted once with
a probe that is not in the repository) and finds them equal to the checker
of commit 27294af.

Change-order revision
---------------------

The patch joined the rule and the fields to the new base with 125 cells:
the rule unit's 62 gates and its flop, the fields unit's 31 gates and 11
flops, and 20 join gates. Two joins found no base net with the function
that they read (the AMP and STATUS rows of the register decode, and the
history's part in the amplitude check) and formed it with a gate each
(commit 4c3a248). Seven repair buffers whose loads the patch rewired were
removed. The twelve new registers took eng_clk leaves that read 0.034 to
0.066 ns at tt on the flow's extraction, each behind no clock gate, as
their RTL is (commit 1a840d1).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 530 s
   PASS  clocks       22 of 22 items passed, 726 s
   PASS  lvs          12 of 12 items passed, 1626 s
   PASS  rtl          7 of 7 items passed, 1984 s
   PASS  drc          3 of 3 items passed, 2651 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not
   compared
   SIGNOFF PASS foreshore_pbr_eco: 29 passed; not applicable: lock,
   rebuilt, levels, faults, record

``make eco-counts`` read the frozen check's report:

.. code-block:: text

   cells added    139
   cells removed  7
   cells resized  16
   cells moved    10
   nets rerouted  608

The routed netlist was proved equal to the patched RTL in 33 s (``make
eco-equivalence``), and chain 1 shifts 3,066 flops (``make
eco-scan-sim``). Clock slew is at most 127.76 ps at tt, the base's, and the
new paths have +0.214 ns at ss on the flow's extraction. Mutants catch 28
of 30 and 20 of 20 on the patched RTL, coverage is 99.27% of lines and
98.76% of branches, IR drop 0.53%, and the workload draws 267.3 mW
(estimate). Utilization of the L is 58.9% (``make utilization`` on the
ECO's DEF). Its hand-off views passed 15 views against 269 ports.

Census
------

``make utilization`` on the routed DEFs, count / um2. Run 020's base is
also run 022's.

.. list-table::
   :header-rows: 1

   * - class
     - run 020 / 022 base
     - run 024 base
     - run 024 change order
   * - flip-flops
     - 19,461 / 635,688
     - 19,101 / 627,846
     - 19,113 / 628,219
   * - of which with a load enable
     - 10,553 / 383,821
     - 10,686 / 388,767
     - 10,686 / 388,767
   * - clock gates
     - 4 / 75
     - 4 / 84
     - 4 / 84
   * - combinational
     - 69,810 / 514,616
     - 66,041 / 482,788
     - 66,143 / 483,783
   * - buffers and inverters
     - 17,328 / 94,304
     - 15,949 / 89,573
     - 15,967 / 89,766
   * - clock buffers and inverters
     - 5,106 / 40,260
     - 4,888 / 40,725
     - 4,888 / 40,752
   * - hold delay cells, diodes, ties
     - 401 / 2,948
     - 236 / 1,704
     - 236 / 1,704
   * - standard cells
     - 112,110 / 1,287,891
     - 106,219 / 1,242,721
     - 106,351 / 1,244,307
   * - taps / SRAM
     - 55,148 / 69,001; 12 / 2,770,241
     - the same
     - the same
   * - utilization of the L
     - 59.5%
     - 58.9%
     - 58.9%

Timing per mode and corner
--------------------------

Worst slack in ns from the sign-off's slack check, on its own extraction,
with 5% OCV (recovery and removal included):

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - corner
     - base
     - change order
   * - setup
     - func
     - ss / tt / ff
     - +0.008 / +0.482 / +0.670
     - +0.008 / +0.482 / +0.670
   * - setup
     - shift
     - ss / tt / ff
     - +1.137 / +5.427 / +7.021
     - +1.142 / +5.420 / +7.017
   * - hold
     - func
     - ss / tt / ff
     - +0.359 / +0.176 / +0.082
     - +0.359 / +0.176 / +0.083
   * - hold
     - shift
     - ss / tt / ff
     - +0.394 / +0.183 / +0.082
     - +0.395 / +0.183 / +0.083

Not run here: the bad-input checks, which CI runs.
