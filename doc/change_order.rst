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
history, as the specification defines them. Both are reduced to their bits
14:7, and all of the arithmetic is on unsigned integers::

    M(y) = (m(y) >> 7) mod 256,   M(h) = (m(h) >> 7) mod 256
    k    = AMP.history_ratio          (1 to 7, and 0 turns the rule off)
    T    = M(h) >> (8 - k)
    fail when M(y) > M(h) + T + 1  or  M(y) < M(h) - T - 1

The sums are formed in 10 bits, and ``M(h) - T - 1`` is compared as a signed
number, so it can go below 0 without wrapping. The rule does not apply when
``m(y)`` or ``m(h)`` is 32768 or more, which only products close to full
scale reach (a magnitude is at most 49151).

Code ``k`` stands for the fraction ``2^(k-8)`` of the history magnitude. The
extra step in the limit covers the dropped bits. A tone is therefore
rejected only when ``|m(y) - m(h)|`` is more than ``2^(k-8) * m(h)``, and it
is always rejected when the difference is more than
``2^(k-8) * m(h) + 255``. On a tone of magnitude 5000 that band is 5% wide,
and on weak tones the rule is lenient rather than strict. Bits 14:7 keep the
rule within the cells and the cycle that the change order allows.

.. list-table::
   :header-rows: 1

   * - code ``k``
     - fraction of ``m(h)``
     - ``T + 1`` for ``m(h) = 5000`` (``M(h) = 39``)
   * - 0
     - rule off
     -
   * - 1
     - 1/128
     - 1
   * - 2
     - 1/64
     - 1
   * - 3
     - 1/32
     - 2
   * - 4
     - 1/16
     - 3
   * - 5
     - 1/8
     - 5
   * - 6
     - 1/4
     - 10
   * - 7
     - 1/2
     - 20

For example, with code 5 and a history magnitude of 5000 a tone fails when
``M(y)`` is 33 or less or 45 or more. That is ``m(y)`` below 4352 or from
5760 up, a departure of 13% below or 15% above. Codes 1 and 2 differ only on
histories of 8192 and more.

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

The rule is evaluated in the checker's compare stage (cycle 10 after the
pop) together with the other tests, so ``rej_valid`` still rises in cycle 11,
within the bound of 12 engine cycles after the pop.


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

A register write while a tone is in the checker lets the tone use the old or
the new code, as for every register.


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

The ECO revision adds 11 flops, all on ``eng_clk`` in ``pbr_regs``. These are
the 3-bit code ``u_regs.history_ratio`` and the 8-bit count
``u_regs.history_rejects``. The rule itself is combinational in the
checker's compare stage, on registers that the base revision already has
(``y_magnitude``, ``history_magnitude`` and the history's received bit). It
tests ``|y - h| - 1 > L`` as the larger of ``y - h - 1`` and ``h - y - 1``
against the limit, which is the same rule as the two bounds above (checked
for every ``y``, ``h`` and code). The code then enters only at the last
compare, which shortens the path from the ``AMP`` register. That path, and
the one from the magnitudes, run from the checker to the intake's registers
1.5 mm away on the base floorplan in the same cycle, so they bind the ECO's
timing.

We keep the history reason in the intake's register of the channel reason,
because the two never come together. The checker holds its channel check
until the next tone, and that tells the two apart when the REJECT word is
built. Bit 29 of the reject queue is already kept in the base netlist, so it
needs no new flop.

.. list-table::
   :header-rows: 1

   * - registers
     - change
   * - ``u_regs.history_ratio[2:0]``, ``u_regs.history_rejects[7:0]``
     - new
   * - ``u_reg_bridge.hold_rdata`` bits 4 to 6 and 16 to 23
     - the read data of ``AMP`` and ``STATUS``
   * - ``u_intake.write_accept``, ``u_intake.write_reject``,
       ``u_intake.reject_reasons[0]``
     - the history reason
   * - ``u_result.rej_valid``, ``u_result.rej_path``,
       ``u_result.rej_channel``
     - ``rej_event`` includes the history reason
   * - ``u_result.queue_words``, bits 29 and 30 of each entry
     - bit 29 is the history reason, bit 30 the channel reason alone

The counter takes its increment from the intake's registers in the write
cycle (cycle 11), so the long wire from the intake to the register file
starts at flops.

Synthesized on its own at the slow corner, the rule takes about 75 cells,
and the two fields with their counter, clear and read paths take 40 to 50
cells, 11 of them flops. With a few gates in the intake the change comes to
about 130 cells, against the limit of 150. On bits 15:6 the rule took about
110 cells, which is why it uses bits 14:7. These figures are estimates from
synthesis of the rule alone. Copied from the synthesized ECO netlist, the
cones that the base lacks come to 173 gates and the 11 flops, and the timing
repair that closes the long path adds more. The ECO's own sign-off counts the
cells that the layout adds and moves, and the run record gives the figures.


Verification
------------

``make eco-bench`` runs the ECO testbench on the patched RTL in the
simulator's four-state mode, and the ECO's sign-off configuration runs the
same twelve runs in its bench check. They are the base testbench's runs,
with its register tables updated for the two fields, and the host run goes
on with the model case ``history`` (``eco/cases/history``), which the
patched generator writes. That case has three procedures on one hop sequence
and host accesses between its tones, which the testbench makes with the
engine idle. It covers:

- every code from 7 to 1, with a tone one step outside and one step inside
  the limit above and below its history, each outside tone rejected for
  history alone;
- the rule off with code 0 and with ``CTRL.amp_check`` clear;
- no rule on a channel that the previous procedure did not receive or
  rejected, one of each in the second procedure and 140 tones in the third;
- no rule on a tone of magnitude 36000 over a history of 20000, nor on a
  tone of 12000 over a history of 34000;
- the history bit beside the amplitude, slope, hop and duplicate reasons,
  and a channel reject without it;
- the count read at 0, 254, 255 and again at 255 after one more history
  reject, then cleared to 0 and read at 1 after the next;
- ``AMP`` read back after each code is written;
- ``rej_valid`` of each tone that the rule rejects after an idle engine,
  against the base testbench's bound (one ``mdm_clk`` cycle and 16 engine
  cycles from the handshake, which holds 12 cycles after the pop).

The host run fails on the base RTL (32 mismatches), which shows that the
case reaches the rule. ``make eco-model-check`` runs the patched model's
self-test. It adds the rule's limits for every code, the bounds of the rule
at full precision, and the count and its clear, and it replays every case,
``history`` included.
