Foreshore-PBR interface
=======================

This document gives everything that is seen at the ports and registers of
``foreshore_pbr``, so that the block can be verified and integrated from it.
The operation behind it is in the specification (Foreshore-PBR
specification).


Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``eng_clk``
     - in
     - 1
     -
     - engine clock, 100 MHz
   * - ``eng_rst_n``
     - in
     - 1
     - async
     - engine reset, active low, at least 250 ns
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low, at least 100 ns
   * - ``mdm_clk``
     - in
     - 1
     -
     - modem clock, 32 MHz
   * - ``mdm_rst_n``
     - in
     - 1
     - async
     - modem reset, active low, at least 150 ns
   * - ``tone_valid``
     - in
     - 1
     - ``mdm_clk``
     - tone word offered
   * - ``tone_ready``
     - out
     - 1
     - ``mdm_clk``
     - tone word taken when both are high on a rising edge
   * - ``tone_data``
     - in
     - 80
     - ``mdm_clk``
     - tone word (specification, the tone word)
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, level, active high
   * - ``res_valid``
     - out
     - 1
     - ``eng_clk``
     - result word offered
   * - ``res_ready``
     - in
     - 1
     - ``eng_clk``
     - result word taken when both are high on a rising edge
   * - ``res_data``
     - out
     - 64
     - ``eng_clk``
     - result word
   * - ``rej_valid``
     - out
     - 1
     - ``eng_clk``
     - one-cycle pulse per rejected tone, no handshake
   * - ``rej_path``, ``rej_channel``
     - out
     - 2, 7
     - ``eng_clk``
     - path and channel of the rejected tone, valid with ``rej_valid``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - all
     - scan shift enable and test mode, 0 in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - all
     - scan chains (six on ``eng_clk``, then ``hclk``, then ``mdm_clk``)

Streams follow the usual valid and ready rules: once ``res_valid`` is high,
it and ``res_data`` hold until the word is taken. ``tone_ready`` does not
depend on ``tone_valid``. Both stream outputs are low while the logic behind
them is in reset. Inputs are sampled only on rising edges of their clock.


Registers
---------

Registers are 32 bits wide at word addresses. Fields not listed read as 0
and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_003C
     - 0 ``enable`` (intake pops tones), 1 ``hold`` (no new procedure starts
       processing), 2 ``hop_check``, 3 ``amp_check``, 4 ``slope_check``,
       5 ``replay_check``
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - 2:0 ``busy_slots`` (tone slots not free), 3 ``processing``,
       15:8 ``done`` (procedures whose results were queued, modulo 256),
       23:16 reserved for the change order (reads 0), 31:24 ``orphans``
       (discarded tones, saturates at 255)
   * - 0x008
     - ``CFO``
     - RW
     - 0
     - 15:0 ``rate``, signed, 2 pi / 65536 per step
   * - 0x00C
     - ``AMP``
     - RW
     - 0x0000_000C
     - 3:0 ``ratio`` (``A``, quarters), 6:4 reserved for the change order
       (reads 0)
   * - 0x010
     - ``SLOPE``
     - RW
     - 0x0000_0008
     - 3:0 ``tol`` (``T``, eighths)
   * - 0x014
     - ``REPLAY``
     - RW
     - 0
     - 7:0 ``tol``
   * - 0x018
     - ``PEAK``
     - RW
     - 0x0000_0002
     - 2:0 ``shift``
   * - 0x01C
     - ``MUSIC``
     - RW
     - 0x0008_4000
     - 15:0 ``threshold``, 22:16 ``min_snapshots``
   * - 0x020
     - ``QUALITY``
     - RW
     - 0x0000_0001
     - 1:0 ``min``
   * - 0x024
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 0 ``done``, 1 ``reject``, 2 ``abort``
   * - 0x028
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 0 ``done``, 1 ``reject``, 2 ``abort``; writing 1 clears a bit
   * - 0x02C
     - ``CAPABILITY``
     - RO
     - LANES, 1
     - 3:0 ``lanes``, 15:8 ``version``

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero, seen on
``hclk`` within four cycles of the change. ``irq`` falls within three
``hclk`` cycles of ``eng_rst_n`` falling. After ``hresetn`` rises, it stays
low for up to eight ``hclk`` cycles and then follows ``IRQ_STATUS &
IRQ_ENABLE``. ``done`` is set when a procedure's five result words are
queued, ``reject`` when a REJECT word is queued, and ``abort`` when an ABORT
word is queued.

The fields reserved for the change order read 0 in this revision. The ECO
revision uses them for its history rule: ``AMP`` bits 6:4 hold the rule's
code, a write of 1 to ``AMP`` bit 7 clears the count, ``STATUS`` bits 23:16
count the REJECT words that carry the rule's reason, and bit 29 of a REJECT
word is that reason. The rule and the fields are given in the change order
(Foreshore-PBR change order, sections The rule and Registers and the REJECT
word).

Memory windows
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - addresses
     - contents
     - access
   * - 0x400 to 0x7FF
     - hop memory, byte ``sequence*128 + step`` at address ``0x400 + sequence*128 + step``; bits 6:0 are the channel
     - byte reads and writes (``hsize`` 0); the byte is on ``hwdata[8*haddr[1:0] +: 8]`` and ``hrdata[8*haddr[1:0] +: 8]``, other read lanes 0
   * - 0x800 to 0xFFF
     - profile memory, word ``w`` at ``0x800 + 4*w`` (specification, profile memory)
     - word reads (``hsize`` 2)


Access outcomes
---------------

A transfer is an access when ``hsel``, ``hready`` and ``htrans[1]`` are high
at the end of its address phase. IDLE and BUSY transfers get a zero-wait OKAY.
An ERROR takes two cycles, the first with ``hreadyout`` low, as AHB-Lite
requires. An OKAY access has one or more wait states while it crosses to the
engine and back. While ``hresetn`` is low, ``hreadyout`` is high and ``hresp``
is OKAY. After ``hresetn`` rises, the AHB side stays in reset for two
``hclk`` edges (three if its synchronizer misses the first) and the bridge
for three more, but accesses are taken from the first edge on.

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - register read or write, ``hsize`` 2, aligned, at a listed address
     - OKAY; a write to ``STATUS`` or ``CAPABILITY`` is an ERROR
   * - any other address in 0x000 to 0x3FF, or a register access of another size
     - ERROR
   * - hop memory, ``hsize`` 0
     - OKAY
   * - hop memory, other sizes
     - ERROR
   * - profile memory read, ``hsize`` 2, aligned
     - OKAY
   * - profile memory write, another size, or a misaligned read
     - ERROR
   * - any access while the engine or the bridge is in reset
     - ERROR, with no effect
   * - any access whose address phase ends within three ``hclk`` cycles
       after ``hresetn`` rises, the first cycle included
     - ERROR, with no effect. If the AHB side is still in reset, the access
       first waits with ``hreadyout`` low until it is out.
   * - an access waiting for the engine when ``eng_rst_n`` falls
     - OKAY if the engine finished it first, else ERROR. A hop write may have
       taken effect either way, so the host reloads the hop memory after an
       engine reset. Register effects are cleared by the reset.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - host access to a hop byte in the cycle that the intake looks it up
     - the host access waits one cycle, so the intake reads the old value
   * - host write to a hop sequence that a procedure is using
     - allowed; lookups after the write see the new entry, earlier ones the
       old
   * - host read of a profile word in the cycle that processing writes it
     - the read waits one cycle and returns the new value
   * - host reads of profiles while a procedure is processed
     - they return the memory as it is; set ``CTRL.hold`` and wait for
       ``STATUS.processing`` to fall to read a complete set
   * - ``PEAK`` or ``MUSIC`` write while a procedure is processed
     - any later part of that procedure, even within one path, may use the
       new value (the order is free). Set ``CTRL.hold`` and wait for
       ``STATUS.processing`` to fall to change them between procedures.
   * - peak search, result unit and host on ``u_profile`` port 1
     - fixed priority in that order; the host waits
   * - register write while a tone is in the checker
     - the tone uses the old or the new value of each field, and the fields
       are read in different cycles (the order is free)
   * - ``IRQ_STATUS`` write of 1 in the cycle that the engine sets that bit
     - the bit stays set
   * - REJECT or ABORT word and a procedure's result words
     - the queued REJECT or ABORT goes first at the next word boundary; a
       word already offered on ``res_data`` is never withdrawn
   * - reject queue without room for the tones in flight
     - the intake stops popping, the FIFO fills and ``tone_ready`` falls; no
       reject word is lost
   * - first tone whose slot is not free
     - the intake waits, as above
   * - results of a procedure while the result buffer is not empty
     - processing waits before its result phase


Result words
------------

Every result word carries its type in bits 63:60 and the procedure number
in 59:52. Bits not listed are 0.

.. list-table::
   :header-rows: 1

   * - type
     - word
     - fields
   * - 0x1
     - HEADER
     - 51:48 valid paths (bit per path), 47:39 accepted tones, 38:30
       rejected tones (both saturate at 511)
   * - 0x2
     - PATH
     - 51:50 path, 49 valid, 48:42 ``m0``, 41:35 ``t1``, 34:19 ``D[t1]``,
       18:12 ``valid_snapshots``
   * - 0x3
     - REJECT
     - 51:50 path, 49:43 channel, 42:36 step, 35:30 reason bits, 29
       reserved for the change order's rule
   * - 0x4
     - ABORT
     - 51:43 accepted tones, 42 cause (0 a new first tone, 1 the tone
       interface went down)

A procedure's results are one HEADER followed by PATH words for paths 0 to
3. REJECT and ABORT words can come between any two of them. The
first-path delay of a path is ``16*m0 - 64 + t1`` sixteenths of a bin.
