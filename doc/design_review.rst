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
       sign-off crossing check
   * - R8. Macros flush with the die edge have pins facing the boundary, and
       four banks need 2,506 um in one row of a 1,760 um arm.
     - high
     - Every macro keeps 60 um to the die edge, the notch and its
       neighbors. Path 0 and 1 banks in two rows, path 2 and 3 banks in a
       column on the east edge.
     - floorplan check in CI; global routing overflow at the macro edges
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
