Run 025: release 1.4, the subspace residue rule and the exact history rule
==========================================================================

A clean clone of commit 4597901, with build/ empty, ran ``make signoff
THREADS=8 CPUS=0-7 SIGNOFF_BASE_RECORD=--record
SIGNOFF_ECO_RECORD=--record``. Make exited 0 after 6,428 s. The base RTL is the fourth
freeze (commit beb3518), so both revisions' figures were written to
``runs/signoff.csv`` in place of those of run 024. This is the release run.
The commits after 4597901 add only this run's figures, picture and
documents.

An earlier clean clone, of commit 43eae9a, did not finish. Its base revision
gave SIGNOFF PASS with the figures below, but in the change order's sign-off
the timer refused the parasitics (``STA-1670 ... ss_100C_1v60.spef line
6965, syntax error``). The rule's held code is the first register inside a
unit whose output is an internal bus, and the ECO patch had escaped the
brackets of those nets twice (``ratio\\[0\\]``). Commit 4597901 escapes
them once; the edit list is otherwise the same, and the sign-off's slack
check then passed on the ECO of a trial. That clone was stopped in the
change order's DRC, and this run started again from scratch.

Two functions failed on legal input, and this run carries the mends of
both.

First path on a clean signal
----------------------------

With one clean ray on each path (12,000 at 0 to 60 LSB of noise per
component), every PATH word came out early, by 1.7 to 4.9 bins (mean -3.6
bins), with ``D = 0`` on all 12 paths of ``clean_path`` and ``t1 = 0`` on
six. ``R`` is then close to rank one, and the projections of the subspace
iteration leave columns 1 to 3 only a few LSB of rounding. The second
``norm`` scaled that rounding up to full range, so ``Q`` held three columns
of noise far from orthogonal to the first (largest ``|Q^H Q - I|`` 0.84 to
0.90), ``S`` exceeded ``2^31`` at 1,278 of 1,536 scan points, ``D`` was
clamped to 0 and the fallback took the first scan point.

The specification, the model and the column chain now set a column to zero
when the largest part of its residue after the projections is below 64
(commit beb3518). A column enters its projections at 8,192 or more, so such
a residue has lost more than seven bits. The column chain gives it a norm
factor of 0, and the column stays zero in the later rounds and takes no part
in ``S``. In a model trial a level of 256 also placed the clean rays, but
lost a direct ray at 0.3 of a second ray that 64 keeps, so 64 stays.

.. list-table::
   :header-rows: 1

   * - noise study (``model/noise_study.py``, 40 trials a level)
     - before
     - after
   * - one ray of 12,000, noise 0 to 60: within a bin, mean error
     - 0% to 3%, -4.03 to -4.16 bins
     - 100%, -0.01 to -0.02 bins
   * - two rays, direct 5,000, noise 3 to 60: within a bin
     - 0% to 25%
     - 100%
   * - two rays, noise 150 to 400: within a bin
     - 88% to 90%
     - 88% to 100%

The case ``clean_path`` (three procedures at noise 0, 30 and 60) fails on
the model before the mend (``0 within one bin``, the generator exits 1) and
on the RTL before it (``results stream word 1: expected PATH ... t1 76 D 5,
seen ... t1 0 D 0``), and passes on both after it. It runs in the bench's
``reset_all`` run after ``rank_one``, because the bench holds twelve runs at
most. The procedure still takes 32,000 cycles.

History rule on weak tones
--------------------------

The change order's rule compared bits 15:8 of the magnitudes with one step
of slack, so on a history of 1,000 a tone passed from 512 to 1,279 under
every code from 1 to 4. In the case ``history_weak`` (``AMP`` 0x4F, code 4,
histories of 1,000 to 1,023), that rule rejected 14 of the 316 tones that
depart by three to eight times the ratio, where all 316 must be rejected.

The rule now fails a tone exactly when ``|m(y) - m(h)|`` exceeds ``m(h) >>
(8 - k)`` on the whole magnitudes. The first exact unit, in one cycle,
came to 160 cells synthesized alone (+0.70 ns against the units'
constraints), but on the routed base its cells stood among the checker's
and the path from ``AMP.history_ratio`` missed setup by 4.4 ns, with 212
cells added. The magnitudes hold from stage 8, so the compare now has
stages 8 and 9 as a two-cycle path (``constraints/foreshore_pbr_eco.sdc``),
the rule holds the code for each tone, and its result is taken at the end
of stage 9 only. The checker asserts that the operands hold: with tones
closer than eleven cycles (the checker comparison's bench with
``CHECKER_COMPARE_CLOSE``, run once on the patched checker) it fired
(``history rule operands loaded in stage 0010000001``), and with the
intake's spacing it did not.

The ECO's layout stage read the change order's constraints before the new
cells existed, so the exception matched nothing there and the stage
reported -6.466 ns on the new paths. It now reads them again after the
edits, and the new paths have +0.441 ns at ss on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - attempt at the exact rule within the budget
     - rule unit alone
     - on the routed base
   * - one cycle, twelve forms (the change order document, section
       Implementation)
     - 157 to 221 cells; only the carry-save forms meet 10 ns (160 to 170)
     - 212 cells added, new paths -4.447 ns
   * - two cycles, carry-save form and two forms of compares
     - 161, 136 and 136 cells
     - not laid out
   * - two cycles, ``d`` folded to its ones' complement and one carry,
       built to 15 ns
     - 128 gates and 4 flops
     - 211 cells added, new paths +0.441 ns

The rule on bits 15:8 that it replaces was 71 cells alone. No exact form
fits the change order's 150 cells, and the ECO revision's goal
``cells_added`` stays open in ``signoff/pending``.

Two trials on the way were not taken. With the old rule, the ECO on the new
base missed setup by 0.085 ns on the same path, because the code's register
file leaf comes 0.5 ns after the checker's. Placing the code's registers at
the checker instead (on the checker's leaves) made it worse, -0.956 ns,
because their outputs then crossed the die to the read data with a clock
slew of 1.06 ns.

Reject latency
--------------

The bench's latency check measured from the tone's handshake with one
``mdm_clk`` period of slack and ran in the backpressure run alone, so it
passed a verdict 14 to 15 cycles after the pop. A monitor in the testbench
now places each tone's pop from the ports and holds every ``rej_valid`` to
12 cycles after it, in every run of both benches. ``make reject-latency-bad``
lowers the limit to 10 cycles, and the attacks case then fails on all 9 of
its rejects (``comes 11 cycles after the pop``).

Base revision
-------------

The base revision gave SIGNOFF PASS with every check passing:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not
   compared
   SIGNOFF PASS foreshore_pbr: 28 passed; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Setup +0.007 ns at ss in func (``hresetn`` to ``hreadyout``; register to
register +0.169), hold +0.100 ns at ff (a reflector bank's launch flop into
a lane flop's scan input), IR drop 0.53% per rail, DRC 0 markers, LVS 12 of
12, clock slew at most 138.44 ps at tt, mutants 27 of 30 and 20 of 20 (the
same three survivors as before), coverage 99.27% of lines and 98.75% of
branches, and 262.3 mW on the workload (estimate). The sign-off's bench
checked 165 rejected tones against the 12-cycle bound, the worst 11 cycles
after the pop. The rtl check's note says that 1,277 of 58,085 compare
points rest on 20,000 random cycles.

Own checks: the floorplan check (0 faults), ``make utilization`` (59.0% of
the L, pending), the clock report at every corner and mode (eng_clk at ss:
insertion 5.067 ns, skew 0.484 ns), the scan shift of all eight chains
(3,054 flops in each engine chain), the four-state reset simulation of RTL
and netlist, the lane checks, the R*Q guard proof and ``make
checker-compare`` (200,000 tones, every output equal) all passed.

Change-order revision
---------------------

The change order's revision gave SIGNOFF OPEN: every check passed but the
goal ``cells_added``, which ``signoff/pending`` lists.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   goals cells_added fail 211 (at most 150)
   goals cells_moved pass 8 (at most 300)
   SIGNOFF OPEN foreshore_pbr_eco (not signed off): 28 passed; open: goals;
   not applicable: lock, rebuilt, levels, faults, record

``make eco-counts`` read the frozen check's report:

.. code-block:: text

   cells added    211
   cells removed  6
   cells resized  6
   cells moved    8
   nets rerouted  785

The patch added the rule's 128 gates and 4 flops, the fields' 31 gates and
11 flops and 19 join gates (193 cells, one join gate forming the AMP and
STATUS rows of the register decode), and the repair 18 more. The 15 new
registers took 15 eng_clk leaves that read 0.051 to 0.067 ns at tt on the
flow's extraction. Setup is +0.007 ns at ss in func, the base's end
(register to register +0.172), hold +0.100 ns at ff, clock slew at most
138.44 ps at tt, the base's, IR drop 0.53%, DRC 0 markers, LVS 12 of 12,
mutants 27 of 30 and 20 of 20 on the patched RTL, coverage 99.27% of lines
and 98.76% of branches, and 262.4 mW on the workload (estimate). The
routed netlist was proved equal to the patched RTL in 40 s (``make
eco-equivalence``), and chain 1 shifts 3,069 flops (``make eco-scan-sim``).
Utilization of the L is 59.0% (``make utilization`` on the ECO's DEF). The
sign-off's bench checked 1,141 rejected tones against the 12-cycle bound,
978 of them in the host run, the worst 11 cycles after the pop. The hand-off
views of both revisions passed 15 views against 269 ports.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 024 base
     - run 025 base
     - run 025 ECO
   * - first paths of ``clean_path`` within a bin
     - 0 of 12
     - 12 of 12
     - 12 of 12
   * - tones of ``history_weak``'s second procedure rejected
     - not applicable
     - not applicable
     - 316 of 316 (14 with the rule on bits 15:8)
   * - setup at ss, func (ns)
     - +0.008
     - +0.007
     - +0.007
   * - hold at ff (ns)
     - +0.082
     - +0.100
     - +0.100
   * - clock slew at tt (ps)
     - 127.76
     - 138.44
     - 138.44
   * - eng_clk at ss: insertion / skew (ns)
     - 4.988 / 0.436
     - 5.067 / 0.484
     - frozen
   * - standard cells
     - 106,219
     - 107,714
     - 107,919
   * - utilization of the L
     - 58.9%
     - 59.0%
     - 59.0%
   * - cells added by the change order
     - 139 (run 024 ECO)
     - not applicable
     - 211
   * - power on the workload (mW, estimate)
     - 267.2
     - 262.3
     - 262.4
   * - mutants caught
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

Not checked or still open
-------------------------

- The ECO adds 211 cells against 150, so the change order's revision is
  not signed off (``SIGNOFF OPEN``, the goal ``cells_added`` in
  ``signoff/pending``).
- The operand assertion of the history rule backs the two-cycle path by
  simulation only. ``make eco-operands-bad`` (in CI from the commit after
  the release run) runs the checker comparison's bench with close tones on
  the patched checker and passes only when the assertion fires; with the
  assertion taken out, that run fires nothing.
- The noise study is the model's, not the RTL's; the bench checks the RTL
  against the model on the cases only.
- The bench's latency monitor counts two ``rej_valid`` pulses without a
  REJECT word in 36 of the base sign-off's 96 gate-level runs and 48 of the
  change order's, and checks neither; they were not traced.
- The base revision has 1,495 more cells than in run 024, with one
  comparator more in the RTL. Clock buffers and inverters grew from 4,888
  to 5,207 and hold, diode and tie cells from 236 to 403 (``make
  utilization``); the rest was not traced by unit.
- ``workload`` and ``slots`` reject no tone, so the latency monitor checks
  nothing in those two runs and says so in their logs.
