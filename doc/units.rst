Foreshore-PBR unit interfaces
=============================

This is the signal-level contract between the units of ``foreshore_pbr``.
The top level instantiates the units and the memory wrappers and joins their
requests. Every signal is on ``eng_clk`` unless a clock is named. ``rst_n``
of a unit is its domain or interface reset, active low, asserted
asynchronously by ``pbr_reset_sync`` or by the interface logic.

Conventions
-----------

- A memory requester drives every request output (``*_req``, ``*_we``,
  ``*_addr``, ``*_wdata``, ``*_wmask``) to 0 while its request is low, so the
  top level joins requesters of one port with an OR.
- A request is taken in a cycle where ``req`` and ``grant`` are both high.
  The read data of a taken read is in the wrapper's output register two
  cycles later, with ``rvalid`` high for one cycle. ``rvalid`` goes to every
  requester of the port, so a requester pipelines its own taken reads and
  uses ``rdata`` only when its own read returns.
- Register fields reach the units as plain levels from ``pbr_regs``.
- Pulses are one cycle wide.

Memory wrappers
---------------

``pbr_sram_512x32``, ``pbr_sram_256x32`` and ``pbr_sram_1024x8`` have the
same ports, with ``AW`` address bits, ``DW`` data bits and ``MW = DW/8``
mask bits. Parameter ``POLICY`` chooses which port waits when both ports
address the same word in one cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``clk``, ``scan_en``
     - in
     - engine clock; ``scan_en`` holds both chip selects inactive
   * - ``p0_req``, ``p0_we``, ``p0_wmask[MW-1:0]``, ``p0_addr[AW-1:0]``, ``p0_wdata[DW-1:0]``
     - in
     - port 0 request (read when ``p0_we`` is 0)
   * - ``p0_grant``
     - out
     - port 0 request taken this cycle (combinational)
   * - ``p0_rvalid``, ``p0_rdata[DW-1:0]``
     - out
     - port 0 read data, registered
   * - ``p1_req``, ``p1_addr[AW-1:0]``
     - in
     - port 1 read request
   * - ``p1_grant``, ``p1_rvalid``, ``p1_rdata[DW-1:0]``
     - out
     - as for port 0

``POLICY``: 0, neither port waits (a meeting is an assertion failure); 1, a
port 0 read waits while port 1 reads the same word (tone banks); 2, any port
0 access waits while port 1 reads the same word (``u_hop``); 3, a port 1 read
waits while port 0 writes the same word (``u_profile``). The macro instance
inside each wrapper is ``u_macro``.

Synchronizers and clock gates
-----------------------------

``pbr_sync #(WIDTH)``: ``clk``, ``rst_n`` (0 clears both stages), ``d``,
``q``. Two flops per bit, the first named ``sync_stage1``.

``pbr_reset_sync #(DRAIN)``: ``clk``, ``rst_n_port``, ``scan_mode``,
``rst_n`` (domain reset), ``up`` (the partner-down export of the
specification: ``rst_n_port`` AND a flop set one cycle after ``rst_n``
releases). ``DRAIN`` is 16 for the engine and 0 elsewhere.

``pbr_clock_gate``: ``clk``, ``enable``, ``scan_en``, ``gclk``.

Tone FIFO (``pbr_tone_fifo``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``mdm_clk``, ``mdm_rst_n`` (domain reset), ``eng_up_async``
     - in
     - write side; ``eng_up_async`` is the engine's ``up`` export
   * - ``tone_valid``, ``tone_data[79:0]``, ``tone_ready``
     - in, in, out
     - the tone port
   * - ``eng_clk``, ``eng_rst_n`` (domain reset), ``mdm_up_async``
     - in
     - read side
   * - ``head_valid``, ``head_data[79:0]``
     - out
     - oldest word, shown before it is popped
   * - ``pop``
     - in
     - remove the head word (only while ``head_valid``)
   * - ``link_up``
     - out
     - read side out of interface reset and the modem up; its fall tells
       the intake to abort an open procedure

Intake and checker (``pbr_intake``, ``pbr_checker``)
----------------------------------------------------

The intake pops the FIFO, owns the slot ring, the step counters, the
received map and port 0 writes of the tone and reflector banks, and port 1
of ``u_hop``. The checker owns port 1 of the tone and reflector banks. The
split inside the pair is free. Outward signals of the pair:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``proc_valid``, ``proc_slot[2:0]``, ``proc_number[7:0]``, ``proc_accepted[8:0]``, ``proc_rejected[8:0]``
     - out
     - head of the queue of procedures waiting for processing
   * - ``proc_start``
     - in
     - processing takes the head procedure (its slot goes to processing)
   * - ``proc_release``
     - in
     - the procedure in processing is finished, its slot is free
   * - ``proc_received[3:0][79:0]``
     - out
     - received bits of the four paths of the slot in processing,
       registered
   * - ``rej_event``, ``rej_event_path[1:0]``, ``rej_event_channel[6:0]``
     - out
     - verdict pulse of a rejected tone in cycle 10 (the result unit
       registers it onto ``rej_valid``)
   * - ``queue_push``, ``queue_word[63:0]``
     - out
     - REJECT or ABORT word for the reject queue
   * - ``queue_free[2:0]``
     - in
     - free entries in the reject queue
   * - ``busy_slots[2:0]``, ``orphans[7:0]``
     - out
     - status fields
   * - ``event_reject``, ``event_abort``
     - out
     - interrupt status events

Register fields used: ``enable``, the four check enables, ``cfo_rate``,
``amp_ratio``, ``slope_tol``, ``replay_tol``, ``quality_min``.

IFFT (``pbr_ifft``)
-------------------

Starts when ``proc_valid`` is high, ``hold`` is low, and ``music_idle`` is
high, by pulsing ``proc_start``. It takes the slot number from
``proc_slot``, reads the tone bank of each path on port 0 with
``proc_received``, uses both ports of ``u_fft_work[0:1]``, writes power
profiles on port 0 of ``u_profile``, and does the peak search on port 1 of
``u_profile`` (first priority). It ends with ``ifft_done``, ``peak_m0[3:0][6:0]``
held until the next start. ``ifft_busy`` is high from start to done.

Lanes phases (``pbr_music`` with ``pbr_window`` and ``pbr_lane``)
----------------------------------------------------------------

Starts on ``ifft_done`` with ``peak_m0``, the slot, and ``proc_received``.
Uses port 0 reads of the tone banks (covariance), both ports of
``u_fft_work[0:1]`` (R and Q), and port 0 writes of ``u_profile`` (D).
Ends by offering the path results to the result unit:

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``music_results_valid``
     - out
     - the four path results are ready, held until ``music_results_take``
   * - ``music_results_take``
     - in
     - the result unit has copied them
   * - ``path_valid[3:0]``, ``path_m0[3:0][6:0]``, ``path_t1[3:0][6:0]``, ``path_dmin[3:0][15:0]``, ``path_snapshots[3:0][6:0]``
     - out
     - PATH word fields
   * - ``music_idle``
     - out
     - no procedure in the lanes phases and the results taken
   * - ``music_busy``
     - out
     - for ``STATUS.processing`` with ``ifft_busy``

Register fields used: ``min_snapshots``, ``music_threshold``.

Result unit (``pbr_result``)
----------------------------

Holds the four-entry reject queue and the five-word result buffer, and
drives ``res_*`` and ``rej_*``. On ``music_results_take`` it builds the
HEADER word from ``proc_number``, ``proc_accepted``, ``proc_rejected`` of
the procedure in processing (the intake holds them while the slot is in
processing) and the PATH words, pulses ``proc_release`` and ``event_done``.

Register bridge, AHB slave and registers
----------------------------------------

``pbr_ahb_slave`` (``hclk``) decodes every access and answers ERROR at once
where the interface document says so, so nothing behind it produces an
error. Other accesses go to ``pbr_reg_bridge`` as ``host_req`` with
``host_addr[11:0]``, ``host_write`` and ``host_wdata[31:0]``, held until
``host_done`` with ``host_rdata[31:0]``. ``host_up`` tells the slave that
both sides of the bridge are out of reset. The bridge crosses with a
four-phase request and acknowledge. Its engine side gives ``pbr_regs`` a
``reg_req`` pulse with the held fields and takes ``reg_done`` with
``reg_rdata``. It also carries ``irq_level`` from the registers to ``irq``.
``pbr_regs`` (``eng_clk``) holds the registers and the memory windows: port 0
of ``u_hop`` (policy 2) and the host's share of port 1 of ``u_profile``,
which waits while the IFFT's peak search requests port 1
(``ifft_profile_req``).

The tone FIFO and the bridge also take ``scan_mode``, which holds their
partner-down terms inactive in shift.

Tone bank port 0
----------------

The intake's writes take port 0 of a tone bank first. The top gives the
IFFT and the window their grant only when the intake is not writing, and
the wrapper's policy 1 withholds it while the checker reads the same word
on port 1.
