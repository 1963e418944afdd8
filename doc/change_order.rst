Foreshore-PBR change order
==========================

The change order adds one rule to the amplitude check. A tone is rejected
when its magnitude departs from the magnitude of the same channel and path in
the previous procedure by more than a programmable fraction. The fraction is
set by a 3-bit code in the ``AMP`` register, and the rejects of the rule are
counted in an 8-bit field of ``STATUS``. Both fields, and the reason bit in
the REJECT word, take places that the base revision reserves for them.

Both revisions ship. The base revision's RTL, testbench and model stay as
they are, so its layout rebuilds unchanged. The ECO revision is the base
revision with the patches in ``eco/`` applied to a copy (``make eco-source``
writes it to ``build/eco/source``), and its layout is the base layout with a
change script applied. The code resets to 0, which turns the rule off, so
after reset the ECO revision behaves as the base revision does.


The rule
--------

The rule works on the magnitudes ``m(y)`` of the tone and ``m(h)`` of its
history, as the specification defines them, in all of their 16 bits. The
code ``k`` in ``AMP.history_ratio`` stands for the fraction ``r = 2^(k-8)``
of the history magnitude, and all of the arithmetic is on unsigned
integers::

    k    = AMP.history_ratio          (1 to 7, and 0 turns the rule off)
    L    = m(h) >> (8 - k)
    fail when |m(y) - m(h)| > L

``L`` is ``r * m(h)`` rounded down, and the departure is a whole number, so
it exceeds ``L`` exactly when it exceeds ``r * m(h)``. The rule therefore
rejects a tone exactly when it departs from its history by more than the
fraction, however weak or strong the history is, and a tone passes from
``m(h) - L`` to ``m(h) + L``.

.. list-table::
   :header-rows: 1

   * - code ``k``
     - fraction of ``m(h)``
     - ``L`` for ``m(h) = 1000``
     - ``L`` for ``m(h) = 5000``
     - ``L`` for ``m(h) = 36000``
   * - 0
     - rule off
     -
     -
     -
   * - 1
     - 1/128
     - 7
     - 39
     - 281
   * - 2
     - 1/64
     - 15
     - 78
     - 562
   * - 3
     - 1/32
     - 31
     - 156
     - 1125
   * - 4
     - 1/16
     - 62
     - 312
     - 2250
   * - 5
     - 1/8
     - 125
     - 625
     - 4500
   * - 6
     - 1/4
     - 250
     - 1250
     - 9000
   * - 7
     - 1/2
     - 500
     - 2500
     - 18000

For example, with code 4 and a history magnitude of 1000 a tone passes from
938 to 1062 and fails at 937 and below or at 1063 and above, so tones of
1250 and 560 both fail. With code 5 and a history of 5000 a tone passes
from 4375 to 5625, 12.5% below and above. With code 6 and a history of
36000 a tone passes from 27000 to 45000, so a tone of 20000 fails.

The rule runs when ``CTRL.amp_check`` is set, the code is not 0, the tone's
channel is 0 to 78, its quality is at least ``QUALITY.min`` and its history
takes part. The history is the tone product that is stored for the same path
and channel in the previous procedure's slot. It takes part only if that
slot's received bit is set, as for the amplitude and replay tests. A channel
that the previous procedure did not receive, or whose tone it rejected, has
its received bit clear, so the rule does not apply to the tone. No older
procedure is consulted, and the magnitude of a rejected tone is never used,
because a rejected tone is not written. The first procedure after an engine
reset has no history. As in the base revision, the previous procedure counts
whether it completed or was aborted.

The rule is a test like the others. Every enabled test runs and each failing
test sets its own reason bit, so a tone can be rejected for amplitude and
history, or slope and history, in one REJECT word. Only the channel reason
stays alone, because no test runs on a channel above 78. A tone that fails
only the rule is rejected like any other: ``rej_valid`` pulses, a REJECT word
is queued, ``IRQ_STATUS.reject`` is set, the tone is not written and the
procedure's rejected count grows.

The rule takes the code in cycle 1 after the pop and compares the
magnitudes in cycles 8 and 9, beside the amplitude compares, and its result
is registered at the end of cycle 9. The verdict in cycle 10 takes the
history reason from that register as it takes the amplitude reason, so
``rej_valid`` still rises in cycle 11, within the bound of 12 engine cycles
after the pop.


Registers and the REJECT word
-----------------------------

The ECO revision's rows of the two registers are:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - 2:0 ``busy_slots``, 3 ``processing``, 15:8 ``done``,
       23:16 ``history_rejects`` (REJECT words with the history bit,
       saturates at 255), 31:24 ``orphans``
   * - 0x00C
     - ``AMP``
     - RW
     - 0x0000_000C
     - 3:0 ``ratio`` (``A``, quarters), 6:4 ``history_ratio`` (code ``k``,
       reset 0), 7 ``history_clear`` (writing 1 clears
       ``STATUS.history_rejects``, reads 0)

``STATUS.history_rejects`` counts every REJECT word whose history bit is set,
whatever other reason bits it has, in the cycle that the word is queued. It
stops at 255 and stays there until it is cleared. A write to ``AMP`` with
bit 7 set clears it and writes the other fields of ``AMP`` as usual, so the
host writes the current ``ratio`` and ``history_ratio`` with it. A write with
bit 7 clear leaves the count alone. If a clear and a history reject come in
the same engine cycle, the reject is counted and the count reads 1. An
engine reset clears both the count and the code.

The REJECT word carries the rule in bit 29, which the base revision
reserves. The other reason bits keep their places:

.. list-table::
   :header-rows: 1

   * - bit
     - reason
   * - 35
     - ``replay``
   * - 34
     - ``slope``
   * - 33
     - ``amplitude``
   * - 32
     - ``duplicate``
   * - 31
     - ``hop``
   * - 30
     - ``channel``
   * - 29
     - ``history``, the rule of this change order

A register write meets a tone in the checker as the interface gives it
(Foreshore-PBR interface, section Where requests meet). The code is read in
cycle 1 and the amplitude ratio in cycles 7 and 8, so one write to ``AMP``
can reach a tone as the old code with the new ratio.


Differences between the revisions
---------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - ECO revision
   * - ports
     - as specified
     - the same
   * - ``AMP`` bits 6:4
     - reserved, read 0
     - ``history_ratio``, read as written
   * - ``AMP`` bit 7
     - reserved, reads 0
     - ``history_clear``, reads 0
   * - ``STATUS`` bits 23:16
     - reserved, read 0
     - ``history_rejects``
   * - REJECT bit 29
     - reserved, 0
     - ``history``
   * - ``CAPABILITY.version``
     - 1
     - 1

Because the version is the same, software tells the revisions apart by
writing a code to ``AMP.history_ratio`` and reading it back. For the same
reason the base testbench fails on the ECO revision in one check of its host
run, which writes ones to ``AMP`` and expects bits 6:4 to read 0. The base
testbench therefore stays on the base RTL.


Implementation
--------------

The change adds two units and 15 flops, all on ``eng_clk``. The rule is the
unit ``u_intake.u_checker.u_history_rule`` (``pbr_history_rule``), with the
code that it holds for each tone (``ratio``, three flops) and its result
``history_ratio_fail`` beside ``history_amplitude_fail``. The two fields are
the unit ``u_regs.u_history_fields`` (``pbr_history_fields``) with the 3-bit
code ``history_ratio`` and the 8-bit count ``history_rejects``. The change
order's "about 100 gates and 11 flops" is a size estimate. Its limits are 150
cells added and 300 moved, with the frozen macros, pins, grid and clock tree.

The rule forms the departure ``d = m(y) - m(h)`` in 17 bits. A tone above its
history fails when ``d - L - 1`` is not negative, and one below when ``~d -
L`` is not, where ``~d = -d - 1``. The unit folds ``d`` to its ones'
complement when it is negative and adds ``~L`` and the sign of ``d``, so one
carry out decides both sides. The compare runs from the registers of the
magnitudes, which hold from cycle 8, to the result's register, which takes
it at the end of cycle 9 only. That is a two-cycle path, and the change
order's constraints (``constraints/foreshore_pbr_eco.sdc``) give it two
cycles. Its operands hold for both cycles because tones are at least 11
cycles apart: the magnitudes follow yi, yq and the history word, which load
in stages 4 and 5, and the code loads in stage 1. The checker asserts in
every simulation that no tone is in stage 1 while another is in stage 8, or
in stage 4 or 5 while another is in stage 6, and ``make eco-operands-bad``
shows it firing on tones closer than 11 cycles. The code is held because the
host can write it at any time, and half of the compare must not see the old
code and half the new.

Synthesized on its own for area, the exact rule had 128 gates and 4 flops
on the routed base, against 71 cells for a rule on bits 15:8 with one step
of slack, and that took the change order to 211 cells (run 025). The forms
below were each synthesized the same way, and each was checked against
``|m(y) - m(h)| * 2^(8-k) > m(h)`` on random and boundary operands:

.. list-table::
   :header-rows: 1

   * - form
     - one cycle (cells, slack)
     - two cycles (cells)
   * - two sums of three terms, ``y + ~h + ~L + 1`` and ``~y + h + ~L + 1``
     - 175, -0.53 ns
     -
   * - the same in carry-save form, sharing the sum bits ``y ^ h ^ L``
     - 160, +0.70 ns
     - 161
   * - ``m(y) > m(h) + L`` or ``m(y) + L < m(h)``
     - 177, -0.74 ns
     - 136
   * - ``d`` once, then ``d > L`` and ``d < -L``
     - 180, -0.23 ns
     -
   * - ``|d|`` shifted left by ``8 - k`` against ``m(h)``
     - 221, -0.43 ns
     -
   * - ``d`` folded to its ones' complement against ``L``, two compares
     - 157, -0.24 ns
     - 136
   * - ``d`` folded, one carry of ``folded + ~L + sign``
     -
     - 124 (128 gates and 4 flops with 15 ns of the two cycles)
   * - the same, mapped to cells by hand (taken)
     -
     - 80 gates and 4 flops

In one cycle the rule missed setup by 4.4 ns once it was placed on the
routed base, because its cells stand among the checker's, so the compare
was given the second cycle, which the magnitudes already allowed.

Synthesis builds for area, while the change order counts cells, so
``eco/units.py`` maps both units to cells by hand, and the patch reads its
netlists as it read the synthesized ones. In the rule the departure is a
ripple of 15 adder cells. They alternate a complemented carry out
(``fahcon``) and a complemented carry in (``fahcin``), so that each bit
costs one inverting stage, 0.28 ns at the slow corner without wires against
0.88 ns for ``fa_1``. The last one is an ``fa_4``, since the carry out, high
when ``m(y) >= m(h)``, drives the fold and the compare. The complements of
the history magnitude come from inverters that the base already has. Then 15
XOR gates fold ``d``, and the compare is a second ripple of 14 such adder
cells, of which only the carries are used. At bit 0 the fold and the first
carry come down to one multiplexer on the sign, and at bit 15, where ``L``
is 0, the last carry and the test of the code are one ``o32a`` gate. The
limit ``L`` is a shift of ``m(h)`` by the low two bits of ``k`` (14 four-way
multiplexers, an AND gate for the top bit) and then by four (11 two-way
multiplexers and 4 AND gates). That is 80 gates beside the 4 flops. In the
fields, the count is a ripple of 8 half adders whose carry out is high only
when a reject meets a full count, and one gate for each bit clears the
count or holds it at 255 (21 gates and 11 flops with the code's field).

The cells of the ripples are 27 sites wide. With every base cell locked,
the legalizer found gaps that wide only far from the checker and took some of
them 700 um away, and the compare missed setup by 6.8 ns. The ECO stage
therefore clears the decap within 60 um of each new cell, and lets base
gates within 12 um of one shift along their rows unless a path through them
has less than 0.3 ns of slack on the global routes. Registers, clock cells
and taps stay. Bit 0 of ``m(y)`` starts a path of the base with almost no
slack, so the rule's carry out of bit 0 is taken as not
``(m(h)[0] and d[0])``, and that bit gains one load alone. The held code
takes a clock leaf near the magnitudes, the new registers of each unit join
the scan chain nearest them, and no branch of the reset tree takes more than
two of the new reset loads, so that the repair has no cause to rebuild one.
The change order's cell counts on the routed base are in the run record.

The other changes join the units to logic that the base revision already
has:

.. list-table::
   :header-rows: 1

   * - registers
     - change
   * - ``u_intake.write_accept``, ``u_intake.write_reject``,
       ``u_result.rej_valid``, ``u_result.rej_path``, ``u_result.rej_channel``
     - the history reason joins the OR of the other reasons
   * - ``u_intake.reject_reasons[0]``
     - the history reason shares the register of the channel reason
   * - ``u_result.queue_words``, bits 29 and 30 of each entry
     - bit 29 is the history reason, bit 30 the channel reason alone
   * - ``u_reg_bridge.hold_rdata`` bits 4 to 6 and 16 to 23
     - the read data of ``AMP`` and ``STATUS``

We keep the history reason in the intake's register of the channel reason,
because the two never come together. The checker holds its channel check
until the next tone, and that tells the two apart when the REJECT word is
built. Bit 29 of the reject queue is already kept in the base netlist, so it
needs no new flop. The counter takes its increment from the intake's
registers in the write cycle (cycle 11), so the long wire from the intake to
the register file starts at flops.

On the routed base the ECO adds the units as ``eco/units.py`` maps them, and
the join gates, and nothing else. ``eco/joins.py`` lists
the joins, finds the base nets that they read by register name or by
function, and places the rule's register on the clock leaf of
``history_amplitude_fail``. Where the base's synthesis keeps no net with a
function that a join reads, one join gate forms it (one in run 025: the AMP
and STATUS rows of the register decode). Each other new register takes the
leaf of a base register near it behind the same clock gates, which for these
registers means none. A base cell whose function does not change stays as
it is, except repair buffers whose every load the patch rewires (six in run
025), and the repair on the new nets only sizes and buffers. The change
order's constraints name the rule's new registers, so the ECO's layout
stage reads them again once the cells exist. In run 026 the patch adds the
rule's 80 gates and 4 flops, the fields' 21 gates and 11 flops and 19 join
gates, 135 cells, and the repair 9 buffers: two on each bit of the code on
its way from the register file to the rule, one on the result's way to the
verdict, one on the load of the code and one on the history reason.

Verification
------------

``make eco-bench`` runs the ECO testbench on the patched RTL in the
simulator's four-state mode, and the ECO's sign-off configuration runs the
same twelve runs in its bench check. They are the base testbench's runs,
with its register tables updated for the two fields, and the host run goes
on with three model cases that the patched generator writes,
``history_burst``, ``history`` and ``history_weak`` (in ``tests/cases``
beside the base cases), with an engine reset before each of the last two.
Only the host run plays host accesses between tones and expects history
rejects in ``STATUS``.

``history_burst`` streams two procedures of 288 tones at the intake's
spacing of 11 engine cycles, with the sink always ready. In the second
procedure the odd tones fail the rule and the even ones pass, so a verdict
that takes the result of the tone before changes every REJECT word and the
count. The host writes code 6 over code 3 after tone 143 of that procedure.
The 18 tones that the write can meet (from 10 before to 7 after) are chosen
so that both codes give the same verdict, and the testbench checks that the
write met no tone outside them. Away from the write, only the code in force
decides a tone. The case checks every REJECT word with bit 29,
``rej_valid``, the HEADER counts, ``AMP`` read back, and
``STATUS.history_rejects`` at 0 before and 144 after.

``history`` has three procedures on one hop sequence and host accesses
between its tones, which the testbench makes with the engine idle. It
covers:

- every code from 7 to 1, with a tone one unit beyond the limit and one on
  it, above and below its history, each tone beyond it rejected for history
  alone and each tone on it accepted;
- the rule off with code 0 and with ``CTRL.amp_check`` clear;
- no rule on a channel that the previous procedure did not receive or
  rejected, one of each in the second procedure and 140 tones in the third;
- tones of 32768 and more, each on a step of its own code with its
  neighbors not received: a tone of 36000 on a history of 20000 under
  code 7 and one of 20000 on a history of 36000 under code 6, both rejected
  for history alone, and tones of 42160 on 34000 under code 6 and 42400 on
  40000 under code 4, just within the ratio and accepted;
- the history bit beside the amplitude, slope, hop and duplicate reasons,
  and a channel reject without it;
- the count read at 0, 254, 255 and again at 255 after one more history
  reject, then cleared to 0 and read at 1 after the next;
- ``AMP`` read back after each code is written;
- at least seven tones that the rule rejects after an idle engine, each
  sent alone. Their ``rej_valid``, like that of every rejected tone in every
  run, must come at most 12 engine cycles after the tone's pop, which the
  testbench places from the ports.

``history_weak`` runs under ``CTRL`` 0x09 (``enable`` and ``amp_check``),
``AMP`` 0x4F (code 4) and no frequency offset, with tone products of
``(m, 0)`` on all 79 channels of every path. It covers:

- a procedure of 316 tones of 1000 to 1023 whose last tone has ``last``
  clear, so the first tone of the next procedure aborts it and it is that
  procedure's history;
- that next procedure, each of whose 316 tones departs by 20% to 27% above
  or 40% to 48% below its history (three to eight times the ratio), all
  rejected for history alone;
- the count read at 0, 100, 200 and 255 in that procedure, at 255 again
  after 300 rejects and after the procedure, at 0 after a clear, and at
  236 at the end;
- a procedure without history, since every tone before it was rejected,
  and one after it under codes 4, 3, 2 and 1 in turn, where 80 tones on
  the limit are accepted and 236 tones from one unit to eight times the
  ratio beyond it, above and below, are rejected for history alone;
- ``AMP`` read back after each code, and nine tones that the rule rejects
  after an idle engine for the bound on ``rej_valid``.

A rule on bits 15:8 with one step of slack rejects only 14 tones of the
second procedure and 14 of the fourth. The host run fails on the base RTL
(11 mismatches in the burst, whose missing REJECT words then end the run),
which shows that the cases reach the rule. ``make eco-bench-stale`` applies
``eco/stale_rule.patch``, in which the verdict takes the rule's result of
the tone before, and passes only when the burst then fails with wrong REJECT
words (143 of its 144).

``make eco-model-check`` runs the patched model's self-test, which replays
every case. For the rule it checks the tone on the limit and the tone one
unit beyond it, above and below, for every code on histories from 0 to 65535
(1000 and 36000 among them), every history from 0 to 65535 at those four
tones against ``r * m(h)`` in whole numbers, and 40,000 random pairs. It
also checks the count and its clear, the burst with the write at either end
of its window, and a lagging rule that must change the REJECT words of the
burst. A rule on bits 15:8 with one step of slack, one that leaves out
magnitudes of 32768 and more, and one that rejects a tone on the limit must
each fail the rule's checks. The first must also lose history rejects in
``history_weak``, and the second must change the REJECT words of
``history``.
