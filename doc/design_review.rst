Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and again after the specification had settled
the open rules. Each row is a case that failed on the plan as it stood, with
its severity, the fix that the specification now has (or why there is
none), and the test or run that covers it. Test names are runs of the
top-level testbench (``+test=NAME``) unless another check is named.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix or reason
     - covered by
   * - R1. One path's subspace round needs 48 cycles of ``R*Q`` and then a
       serial normalization chain of at least 87 cycles, so 64 rounds take
       about 8,640 cycles and a procedure 1.34 times its budget.
     - high
     - The rounds of two paths alternate, so one path's column chain
       overlaps the other path's ``R*Q``. ``pbr_music`` keeps ``R`` and
       ``Q`` of two paths in a double-buffered register file.
     - cycle count of the reference model per phase; ``workload`` prints
       ``procedure_cycles`` against the throughput goal
   * - R2. A tone on channel 40 that arrives before 39 and 41 is compared
       with words of an earlier procedure, or with X after power-up.
     - high
     - A received bit per path, slot and channel, cleared when the slot opens
       and on reset. Tests use only received operands, the IFFT and the
       window take zero for unreceived channels.
     - ``hop_order`` (random hop order, first procedure after reset, missing
       tones); four-state reset simulation
   * - R3. With 72-word slots, channel 75 of slot 2 overwrites channel 3 of
       slot 3, and a channel field of 100 writes into another slot.
     - medium
     - Slots of 80 words. A channel above 78 is rejected before any read or
       write, and neighbor reads stop at channels 0 and 78.
     - ``channels``
   * - R4. After the covariance each lane holds a few entries, but ``R*Q``
       needs whole rows of ``R`` and columns of ``Q`` in every lane.
     - medium
     - As R1. The crossbar takes the window and the ``pbr_music`` register
       file as sources.
     - per-unit cell count of the first synthesis
   * - R5. The next procedure's IFFT writes a profile word while the host
       reads it on port 1, and a host hop write meets the intake's lookup.
     - medium
     - The ``u_profile`` and ``u_hop`` wrappers compare addresses and delay
       the host by one cycle. ``CTRL.hold`` lets the host read complete
       profiles.
     - ``host``; wrapper assertion in every run
   * - R6. With ``res_ready`` low, a second rejected tone has nowhere to go
       and the first misses the 12-cycle bound.
     - high
     - ``rej_valid`` has no handshake. Reject words wait in a queue, and the
       intake stops popping while the queue has no room for the tones in
       flight.
     - ``backpressure``
   * - R7. ``eng_rst_n`` falls, but the modem side sees it two or three
       cycles later and accepts tones into a FIFO in reset; ``hresetn``
       alone during a write can make the engine write 0 to address 0x000.
     - high
     - Held address, write data and FIFO storage have no reset. The engine
       reset is delayed until both partners have closed their side (see S1
       below, which replaced the plan's asynchronous interface resets).
     - ``reset_engine``, ``reset_fabric``, ``reset_modem``, ``reset_all``;
       sign-off crossing check on the routed netlist, which passes with the
       interface resets and reset-state flags as planned (run 007)
   * - R8. Macros flush with the die edge have pins facing the boundary, and
       four banks need 2,506 um in one row of a 1,760 um arm.
     - high
     - Every macro keeps 60 um to the die edge, the notch and its
       neighbors. Path 0 and 1 banks in two rows, path 2 and 3 banks in a
       column on the east edge.
     - floorplan check in CI; global routing ends with no overflow on any
       layer, at the macro edges too, and detailed routing with no marker
       (runs 006 and 007)
   * - R9. The locked cell figure of 180,000 lets synthesis reach 270,000
       cells before the size check fails.
     - high
     - Not adopted. The locked figure is a ceiling. The planned 90,000
       placed cells are held by the choice of ``LANES`` and reported in the
       README.
     - placed cell count in every run record

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix or reason
     - covered by
   * - S1. ``hresetn`` asserts just before the engine edge on which the
       bridge's write strobe is active, so the asynchronous clear of the
       engine side lets some register bits take the new value. Likewise
       ``eng_rst_n`` makes ``tone_ready`` fall asynchronously into a running
       modem.
     - high
     - A partner's reset reaches a running domain only through a
       synchronizer (partner-down), so each interface side resets on its
       own clock edge. The engine reset is synchronized and drained for 16
       cycles, so ``tone_ready`` has fallen and the AHB side answers ERROR
       before any engine logic is reset. Minimum reset lengths cover it.
     - ``reset_*`` runs (a register is written whole or not at all; no
       transfer accepted in reset); crossing check
   * - S2. The link layer aborts after a reject and no last tone ever
       comes, so the next procedure's first tone finds the old slot open.
     - high
     - A first tone closes an open procedure as aborted. Flags count on
       rejected and quality-0 tones. Tones outside a procedure are
       discarded and counted.
     - ``aborts``; ``channels`` (a rejected illegal last tone closes its
       procedure)
   * - S3. A replayed tone that fails the checker still sets its received
       bit and enters the IFFT, the covariance and the next history.
     - high
     - A received bit is set only for an accepted tone, in the cycle its word
       is written. Rejected tones count as unreceived everywhere.
     - ``attacks``
   * - S4. 72 tones in 79 positions leave at least seven zeros, and 14 of 72
       snapshots contain one, which adds 3.8% of false energy to a rank-one
       covariance.
     - medium
     - Only snapshots whose eight received bits are all set are
       accumulated. A path with fewer than ``MUSIC.min_snapshots`` is
       reported invalid.
     - ``hop_order`` (an invalid path and partial snapshots)
   * - S5. Intake can open slot 1 again at cycle 16,128 while paths 1 to 3
       of procedure 1 are still waiting to be processed.
     - high
     - A first tone is popped only when its slot is free, so ``tone_ready``
       applies back-pressure while every slot is busy.
     - ``slots``
   * - S6. The checker's history read of slot N on port 1 can meet the IFFT
       load or window read of the same word on port 0.
     - medium
     - The tone-bank wrapper compares the addresses and delays the port 0
       read by one cycle. The checker keeps its fixed latency.
     - wrapper assertion in every run; ``workload`` (intake overlaps
       processing)

Review of the specification
---------------------------

The specification was reviewed in the same way before the RTL was complete,
with the integer formulas, the reset scheme and the cycle count as the main
targets.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix or reason
     - covered by
   * - T1. The column chain of a subspace round is serial (norm, dot
       products, norm, square root, reciprocal, scale). With bit-serial
       square root and divider it is 284 cycles a path-round, and a
       procedure takes about 16,700 cycles at 6 lanes against 13,533.
     - high
     - The chain's latency is now in the reference model's cycle count. The
       square root and reciprocal must take a few cycles each (table seed
       and exact correction). The model gives 1.04 of the requirement at 6
       lanes, and misses at 7 and 8.
     - ``workload`` (``procedure_cycles``); cycle model
   * - T2. A last tone popped in cycle 0 and a first tone popped in cycle 8
       both act in cycle 8, so the first tone can abort the procedure that
       the last tone is closing.
     - high
     - Flags act at the pop, in pop order, and a last tone closes its
       procedure at its pop. An ABORT is formed after the tone in flight, so
       its REJECT comes first.
     - ``aborts``, ``slots``
   * - T3. ``mdm_rst_n`` clears the FIFO write pointer at once, two Gray bits
       change together, and the read side can pop a stale word before it
       sees the modem down.
     - medium
     - Pointers cross through three stages and partner-down through two,
       and partner-down blocks the pop. The read side also stops popping two
       cycles after ``eng_rst_n`` falls.
     - ``reset_modem``, ``reset_engine``
   * - T4. With ``res_ready`` low, a tone's ABORT and REJECT and the next
       tone's REJECT can overflow the four-entry queue.
     - medium
     - The intake pops only after the previous tone has ended and with three
       free entries (ABORT and REJECT of one tone, and an ABORT for the
       interface going down).
     - ``backpressure``
   * - T5. The slope test's fixed shifts leave ``s1`` and ``s2`` near
       ``|y|^2 / 2^22``, so for tone products below about 3,000 many tests
       are skipped and a 90 degree step is caught about half the time.
     - medium
     - Fixed after the first freeze. Each operand is reduced by the smallest
       shift that brings both parts into -512 to 511, in the same cycles, so
       steps of 25 to 155 degrees are rejected at a tolerance of 8 from a
       product of 2,048 up.
     - model self-test ``test_slope_low_products``, bench case ``slope``
   * - T6. An access in the first ``hclk`` edge after ``hresetn`` rises gets
       a zero-wait OKAY from logic still in reset.
     - medium
     - Fixed in the design. The AHB slave takes an access on the edges
       before its own reset releases, holds ``hreadyout`` low until it is
       out of reset and ends the access with ERROR, with no effect.
     - ``first_cycle``, ``reset_fabric``
   * - T7. A hop write in flight when ``eng_rst_n`` falls can complete in the
       engine and still end with ERROR.
     - medium
     - The outcome is OKAY or ERROR, a hop write may have taken effect, and
       the host reloads the hop memory after an engine reset.
     - ``reset_engine``
   * - T8. In shift, the partner-down synchronizers shift chain data, and
       the interface resets would clear flops in the middle of a shift.
     - medium
     - Partner-down terms are held inactive while ``scan_mode`` is 1.
     - scan shift simulation
   * - T9. The change order needs the history magnitude, which the base
       checker did not form, and a reason bit, which the REJECT word did not
       have.
     - medium
     - The amplitude test also compares with the received history, so the
       compare stage holds ``m(h)``. Bit 29 of the REJECT word is reserved.
     - ``attacks``
   * - T10. At the wrap of the 8-bit procedure number, ``p mod 6`` and
       ``p mod 3`` jump, and procedure 0 reuses its previous procedure's
       reflector slot.
     - low
     - Slots are rings of six and three that advance per opened procedure.
     - model readings; ``slots``
   * - T11. ``norm`` can give -16384, ``n2`` can reach 2^32 and ``S`` can
       exceed 2^31.
     - low
     - Ranges stated: 8192 to 16384, ``n2`` 33 bits, ``S`` 35 bits.
     - unit comparisons against the model
   * - T12. A slot was said to hold 480 received bits.
     - low
     - 320 (four paths of 80).
     - none needed
   * - T13. The hop write byte lane, a misaligned profile read and the
       outputs before the engine reset has asserted were not specified.
     - low
     - Write lane ``hwdata[8*haddr[1:0] +: 8]``, misaligned reads get ERROR,
       outputs are known once the engine reset has asserted.
     - ``host``; four-state reset simulation
   * - T14. One phase table shared by the checker and processing would make
       the checker wait.
     - low
     - The checker has its own copy.
     - ``workload`` (rejects during processing)

Later changes of the architecture
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - failing case
     - severity
     - fix or reason
     - covered by
   * - A1. The first sequencer ran the subspace rounds of all four paths
       together, for the cycle budget at seven and eight lanes. It took four
       column chains and a Q store for four paths, about 25,000 cells, and
       the L was 62.6% full against 56% +- 4.
     - high
     - Two paths at a time, as the plan has it, selected by ``ACTIVE_PATHS``.
       With two lanes the procedure takes 32,034 cycles, 0.88 of the budget.
     - run 005; ``workload``
   * - A2. The checker's slope test needs four multiplier stages after the
       rotated product, so the verdict cannot come in cycle 7 as planned.
     - medium
     - Verdict in cycle 10, ``rej_valid`` in cycle 11 (within 12), pops at
       least 11 cycles apart, so writes still come before the next tone's
       reads.
     - intake unit bench; ``backpressure``
   * - A3. Every lane count gives more than the planned 90,000 cells: a lane
       is about 9,200 cells, while the checker, intake and sequencer are
       larger than planned.
     - medium
     - LANES is 2, the count nearest the plan (106,165 placed cells). The
       miss is reported in the README.
     - runs 001 and 005
   * - A4. The change order's rule was formed in the verdict cycle from the
       magnitudes and had to reach the intake's and the result unit's
       registers 1.5 mm away in the same cycle, where every other amplitude
       test is registered a cycle earlier. Only rebuilt cones of base logic
       closed that path, and the ECO added 321 cells against 150.
     - high
     - The rule is registered with the amplitude compares, a 12th flop of
       the change order, and the verdict reads it from that register. The ECO
       adds the rule and the fields as synthesized on their own and joins
       them to existing nets, with a repair that only sizes and buffers.
     - ``history_burst`` in the ECO bench (and ``make eco-bench-stale``,
       which fails it on a rule that lags by one tone); run 019
   * - A5. The change order's rule compared bits 14:7 of the magnitudes and
       left out every tone whose magnitude or history was 32768 or more, so
       a relayed tone driven near full scale (36000 on a history of 20000)
       was never rejected, under any code.
     - high
     - The rule compares the whole 16-bit magnitudes (see A8), so no range
       is left out.
     - ``history`` in the ECO bench (36000 on 20000 and 20000 on 36000
       rejected, two strong tones just within the ratio accepted); the ECO
       model's self-test
   * - A6. The L was 59.5% full against the specified 56%. The checker, the
       largest unit at synthesis (130,285 um2), formed four complex products
       in four sets of multipliers, although one tone at a time passes
       through it.
     - medium
     - One bank of eight half products and four sums serves the two-way
       product, the rotation, ``S2`` and ``C``, each in its own cycle (the
       specification, "Checker timing"). The checker is 90,388 um2 at
       synthesis, and the routed L 58.9% (run 023). Clock gates on the
       lanes' accumulators and the Q store's entries were tried beside it
       and not taken (run 023).
     - ``make checker-compare`` (200,000 random tones against the checker of
       commit 27294af, every output equal in every cycle) and
       ``checker-compare-bad``; the checker's assertion on tone spacing; the
       bench
   * - A7. With one clean ray on each path at 0 to 60 LSB of noise, ``R``
       is close to rank one and the projections leave columns 1 to 3 a few
       LSB of rounding. The second ``norm`` scaled that up into columns far
       from orthogonal to column 0, ``S`` exceeded ``2^31`` over most of
       the scan and ``D`` was clamped to 0 there. In ``clean_path`` every first
       path came out 1.7 to 4.9 bins early (mean -3.6 bins), with ``D = 0``
       on all 12 paths and ``t1 = 0`` on six. The error is always early,
       which is the unsafe side for secure ranging.
     - high
     - The subspace iteration sets a column to zero when its residue after
       the projections has ``M`` below 64, so the column stays zero and
       takes no part in ``S`` (the specification, "Subspace iteration").
       The column chain gives such a column a norm factor of 0. In the noise
       study a single ray lands within a bin at every level from 0 to 400.
     - ``clean_path`` in the model (every first path within a bin) and in
       the ``reset_all`` run of the bench, after ``rank_one`` (columns 1 to
       3 set to zero from residues of 1 to 3 LSB)
   * - A8. The change order's rule compared bits 15:8 of the magnitudes with
       one step of slack, so on a history of 1,000 a tone passed from 512
       to 1,279 (49% below to 28% above) under every code from 1 to 4. In
       ``history_weak``, with code 4 (one sixteenth), 14 of 316 tones that
       departed by three to eight times the ratio were rejected. Below a
       history of about 8,000 the programmed ratio was lost.
     - high
     - The rule fails a tone exactly when ``|m(y) - m(h)|`` exceeds
       ``m(h) >> (8 - k)`` on the whole magnitudes (the change order, "The
       rule"). The rule unit grows from 71 to 160 cells at synthesis.
     - ``history_weak`` in the ECO bench and the ECO model (all 316 tones
       rejected; tones on the limit accepted and one unit beyond rejected
       under codes 4 to 1); the ECO model's exactness tests for every code
