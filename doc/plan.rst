Foreshore-PBR specification
===========================

Foreshore-PBR is the phase-based ranging engine of the anchor chip. It takes
tone pairs from the modem, checks every tone for reflection and replay, and
turns each procedure of four antenna paths and 72 tones into a first-path
delay per path. It is one flat level, ``foreshore_pbr``, in sky130hd at
100 MHz, with 12 SRAM macros in an L-shaped outline around the modem front
end.

This document is the specification that the RTL, the reference model
(``model/``) and the testbench are written from. Ports, registers and result
words are tabulated in the interface document (Foreshore-PBR interface).
Where a rule below gives an exact integer formula, the RTL and the model must
agree with it bit for bit.

We keep one level because the whole design fits one sign-off run on this
machine. The sign-off command's timing is therefore the flat timing of the
design, and no budgets between levels are needed. The six lanes would be the
natural hardened partition, but they are placed and timed with the banks that
feed them.

The RTL was first frozen at commit b6d977c, which the first routed layout
and its full sign-off run were built from. It was frozen again at commit
27294af after three review findings, each with a failing test first: an AHB
access in the first cycle after reset, the slope test below tone products of
about 3,000, and the IFFT checks from a random start. From there on an RTL
change needs a reason from a sign-off report, a review finding or a failing
test, and the change names it. The third freeze is commit a6e00c5: its
reason is the utilization report (59.5% of the L against the specified
56%), and it shares one bank of half products among four of the checker's
complex products (see Checker timing), with the function unchanged in every
cycle. The fourth freeze is commit beb3518, the last change to ``rtl/``: its
reason is a failing test (one clean ray placed up to five bins early), and
it sets to zero a subspace column that the projections leave as rounding
(see Subspace iteration).


Normal operation
----------------

The modem sends one 80-bit tone word per tone on the tone stream. A procedure
is a run of tones that starts with a tone whose *first* flag is set and ends
with a tone whose *last* flag is set. A normal procedure has 72 steps on four
antenna paths, 288 tones in all, but the engine accepts any number.

For every tone the intake looks up the expected channel in the hop memory,
forms the two-way product of the local and reflector tones, removes the
residual frequency offset, and passes the result to the checker. The checker
compares it with the neighboring channels already received in this procedure
and with the same channel of the previous procedure. A tone that fails is
reported on the reject flag and as a result word, and is not stored. A tone
that passes is written into the tone bank of its path, at its channel, so the
hop order is undone in memory.

When the last tone of a procedure has been handled, the procedure is queued
for processing. Processing runs in phases: a 128-point IFFT per path gives
the delay profile and a coarse first peak, the lanes build an order-8
smoothed covariance per path, iterate a four-column signal subspace and scan
a MUSIC pseudo-spectrum around the coarse peak, and the result unit sends a
header word and one word per path. Intake of later procedures continues
during processing.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - contents
   * - ``eng_clk``
     - 10 ns
     - datapath, every SRAM, result stream and reject flag
   * - ``hclk``
     - 20 ns
     - AHB-Lite front end and interrupt output
   * - ``mdm_clk``
     - 31.25 ns
     - tone port and the write side of the tone FIFO

Each clock runs at its period in the table. The reset drain and the minimum
reset lengths are derived from these periods. The three clocks are
asynchronous to each other, and ``hclk`` and ``mdm_clk`` may stop between
transfers while no reset is asserted. Setup uncertainty is 0.3 ns and hold
uncertainty 50 ps in every mode. Timing is signed off at ss_100C_1v60 with
maximum RC and ff_n40C_1v95 with minimum RC, with 5% OCV, and 10% on the
SRAMs, whose Liberty is typical only.

There are two modes. ``func`` is the mission mode. ``shift`` is scan shift at
25 MHz (40 ns) on all three clock ports with ``scan_en`` and ``scan_mode`` at
1. In ``shift`` every reset synchronizer passes its reset port straight
through, the partner-down terms of the interface resets are held inactive,
and every clock gate is enabled, so shifting never clears a flop.

Domain resets
~~~~~~~~~~~~~

Each clock has an active-low reset port (``eng_rst_n``, ``hresetn``,
``mdm_rst_n``). Each port drives one ``pbr_reset_sync`` in its own domain,
whose output is the domain reset of all logic of that domain.

``hresetn`` and ``mdm_rst_n`` assert their domain resets asynchronously and
release them after two rising edges of the domain's clock.

AHB-Lite lets the master start a transfer on the first ``hclk`` edge after
``hresetn`` rises, while the AHB slave is still in its domain reset. The
slave therefore takes the address phase on those edges in three flops that
have no reset and shift only while the domain reset is asserted. They hold
``hreadyout`` low until the slave is out of reset, and the slave then ends
the access with ERROR. From power-up these flops hold random values until
the master's IDLE transfers have cleared them, so they reach ``hreadyout``
only through the ``releasing`` output of ``pbr_reset_sync``, which is high
while the reset port is high and ``up`` (below) is still low. This gate is
the one combinational path from a reset port to an output. The port's rise
never changes ``hreadyout``, since the flops are clear by then.

``eng_rst_n`` is first synchronized and then delayed: the engine domain reset
asserts 18 ``eng_clk`` cycles after the port falls (2 synchronizer stages and
a drain of 16 stages) and releases 18 cycles after it rises. The drain gives
the two partner domains time to see the engine going down and to close their
side of each interface before any engine logic is reset, so no port accepts a
transfer while the logic behind it is in reset. Clocks must run while a reset
is asserted.

Interface resets
~~~~~~~~~~~~~~~~

The tone FIFO and the register bridge each have two sides. Each side has an
interface reset that is asserted while its own domain reset is asserted or
while the partner is down, as seen through a two-stage ``pbr_sync`` in the
side's own clock. So a partner's reset reaches a running domain only through
a synchronizer and takes effect on that domain's clock edge.

The FIFO pointers cross through three stages, one more than partner-down,
so a pointer that a reset has cleared is never seen before the partner is
seen down, and the read side stops popping as soon as partner-down is seen.
The read side also stops popping in the first cycle that the engine sees its
own reset port low, two cycles after the port falls, which is before the
modem side can clear its write pointer.

The partner-down signal that each domain exports is the AND of its reset
port and a flop ``up`` that is cleared by the domain reset and set one cycle
after the domain reset releases. It falls as soon as the reset port falls and
rises only when the domain logic is out of reset, so the side that stays up
treats the interface as down until both sides are out of reset.

Resets of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - what happens
   * - ``eng_rst_n`` alone
     - Within three ``mdm_clk`` cycles ``tone_ready`` falls and the FIFO
       write side empties. Within three ``hclk`` cycles the AHB side answers
       every new access with ERROR, an access waiting for the engine ends
       with ERROR, and ``irq`` falls. Two cycles after the port falls the
       FIFO read side goes down, so an open procedure is closed as aborted
       (cause 1). Its ABORT word leaves only if the stream takes it before
       the engine resets. Then the engine resets: registers return to their
       reset values, every slot is free and all received bits are clear, the
       reject queue and result buffer are empty, and ``res_valid`` and
       ``rej_valid`` are low. The hop and profile memories keep their
       contents. Tone and reflector words count as unwritten, since every
       received bit is clear.
   * - ``hresetn`` alone
     - The AHB side returns to idle with ``hreadyout`` high and ``hresp``
       OKAY, and ``irq`` is low. The engine side of the bridge drops a
       request that it has not started. A register write that the engine had
       already captured completes with its held address and data, which have
       no reset. Engine registers keep their values.
   * - ``mdm_rst_n`` alone
     - ``tone_ready`` is low. The FIFO read side empties on the engine clock
       (tones still in it are dropped), and the engine otherwise keeps
       running. An open procedure is closed as aborted. Its ABORT word is
       queued as soon as the engine sees the modem down (within three engine
       cycles), the tone in flight has ended and the queue has a free entry.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The minimum length of each reset comes from the slowest clock that must see
it through a synchronizer. A partner sees a port fall within three of its own
cycles, and a domain reset needs its own two (engine: 18) cycles.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - derived from
   * - ``eng_rst_n``
     - 250 ns
     - 18 engine cycles of synchronizer and drain (180 ns), then at least 4
       engine cycles in reset, and longer than 3 ``mdm_clk`` cycles (94 ns)
   * - ``hresetn``
     - 100 ns
     - 3 ``hclk`` cycles (60 ns) for the domain, and 3 engine cycles for the
       engine side of the bridge, rounded up
   * - ``mdm_rst_n``
     - 150 ns
     - 3 ``mdm_clk`` cycles (94 ns) for the domain and 3 engine cycles for
       the FIFO read side, rounded up

After a reset ends, a port is usable at once in the sense that it holds its
handshake low until the logic behind it is out of reset: ``tone_ready`` stays
low and AHB accesses get ERROR until both sides are up. As AHB-Lite
requires, the fabric keeps ``htrans`` IDLE while ``hresetn`` is low. It may
start a transfer in the first cycle after ``hresetn`` rises, and that access
waits and gets ERROR like the others. From power-up, the engine outputs are
known once the engine reset has asserted, 18 cycles after ``eng_rst_n``
falls.


The tone word
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``li``
     - local I, signed
   * - 31:16
     - ``lq``
     - local Q, signed
   * - 47:32
     - ``ri``
     - reflector I, signed
   * - 63:48
     - ``rq``
     - reflector Q, signed
   * - 70:64
     - ``channel``
     - channel number, 0 to 78 (1 MHz apart)
   * - 72:71
     - ``path``
     - antenna path
   * - 75:73
     - ``sequence``
     - hop sequence select
   * - 76
     - ``first``
     - first tone of a procedure
   * - 77
     - ``last``
     - last tone of a procedure
   * - 79:78
     - ``quality``
     - the modem's tone quality, 0 means no usable measurement


Procedures and slots
--------------------

Procedure numbers count from 0 after an engine reset, modulo 256, and an
aborted procedure takes a number too. Tone slots are used in turn as a ring
of six and reflector slots as a ring of three, both advancing once for every
opened procedure. Each tone
bank holds six slots of 80 words (word ``slot*80 + channel``), each reflector
bank three (word ``slot*80 + channel``). The intake keeps a received bit for
every path, tone slot and channel (4 x 6 x 80 flops, bits 79 of each slot
unused). A received bit is set only for a tone that the checker accepted, and
is written in the same cycle as the tone's word. The 320 bits of a slot (four
paths of 80) are cleared when the slot opens, and all bits on engine reset.

Each tone slot is free, filling, queued or in processing. The intake handles
the flags of every tone at its pop, in pop order, whatever happens to the
tone itself:

1. A tone with ``first`` set closes an open procedure as aborted (an ABORT
   word is queued and its slot becomes free again) and opens procedure
   ``p+1`` in the next tone slot. The intake pops such a tone only when that
   slot is free, so while every slot is busy the FIFO fills and
   ``tone_ready`` applies back-pressure. No data of a queued procedure is
   ever overwritten.
2. A tone that arrives with no procedure open and without ``first`` is
   discarded. It is counted in ``STATUS.orphans``, causes no reject, counts
   as no step, and its ``last`` flag is ignored.
3. The tone itself is then handled as below, and counts as step ``s`` of its
   path, where ``s`` is the number of earlier tones of that path in this
   procedure, modulo 128. Rejected and discarded tones count too, so the
   modem sends a tone with quality 0 for a measurement that failed.
4. A tone with ``last`` set closes the procedure at its pop, so a first
   tone popped after it finds no open procedure. The slot is queued for
   processing once the last tone's handling has ended. A tone with both
   flags is a procedure of one tone.

An ABORT word is formed after the tone in flight has ended, so a REJECT of
that tone comes first and the ABORT's count of accepted tones includes it.

The previous procedure of ``p`` is ``p-1``, whether it completed or was
aborted. Its tone slot keeps its data and received bits until the slot is
reused six procedures later, and its reflector slot three procedures later.
After an engine reset the first procedure has no previous procedure, so no
history test runs on it.


Intake
------

The intake pops only when the engine is enabled (``CTRL.enable``), the
previous tone's handling has ended, the reject queue has room for every word
that this tone can cause (its REJECT, and an ABORT when a first tone finds a
procedure open), and, for a first tone, the target slot is free. An ABORT for
the tone interface going down waits for a free entry, and no tone is popped
meanwhile. Tones are therefore at least 11 cycles apart. With the FIFO empty
and the intake idle, a tone is popped and registered on the fourth
``eng_clk`` edge after its handshake (the fifth if the pointer's
synchronizer misses the first). Cycle 0 is the pop. The tone is registered
in cycle 0 and handled as follows.

1. ``quality`` below ``QUALITY.min`` (reset value 1): the tone only counts
   for the step and flags. Nothing is written, no test runs, and no reject is
   made.
2. ``channel`` above 78: the tone is rejected with reason ``channel`` only,
   and nothing is read or written.
3. Otherwise the hop lookup reads ``u_hop`` word ``sequence*128 + s``, and
   its bits 6:0 are the expected channel. The product and rotation below are
   formed, and the checker runs.

The two-way product (signed integers, ``>>>`` is an arithmetic shift, that
is floor division by a power of two, and ``sat16`` clamps to -32768 to
32767)::

    pi = sat16((li*ri - lq*rq) >>> 15)
    pq = sat16((li*rq + lq*ri) >>> 15)

Frequency-offset removal rotates by the phase that the residual offset has
built up by step ``s``. ``CFO.rate`` is a signed 16-bit phase step per step
in units of 2 pi / 65536::

    phi   = (s * rate) mod 65536
    theta = phi >> 5                      (0 to 2047)
    c = COS(theta),  sn = SIN(theta)
    yi = sat16((pi*c + pq*sn) >>> 14)
    yq = sat16((pq*c - pi*sn) >>> 14)

The tone product ``y = (yi, yq)`` is the word stored in the tone bank (bits
15:0 ``yi``, 31:16 ``yq``). The reflector word stored in the reflector bank
is ``ri`` in bits 15:0 and ``rq`` in 31:16.

Phase table
~~~~~~~~~~~

One table serves the rotation, the IFFT twiddles and the scan. The circle
has 2048 steps and values are Q1.14 (16384 is 1.0)::

    cq(n) = floor(16384 * cos(2 pi n / 2048) + 0.5)     for n = 0 .. 512
    theta = 512*q + r      (q = 0..3, r = 0..511)
    COS(theta) = [ cq(r), -cq(512-r), -cq(r),  cq(512-r) ][q]
    SIN(theta) = [ cq(512-r), cq(r), -cq(512-r), -cq(r) ][q]

``model/tables.py`` generates the table that the RTL includes, so both use
the same 513 values.


Checker
-------

The checker compares each tone with up to three stored tone products of the
same path: channel ``k-1`` and ``k+1`` of the current slot (neighbors) and
channel ``k`` of the previous procedure's slot (history), plus the stored
reflector word of channel ``k`` in the previous procedure's reflector slot.
An operand takes part only if its channel is in 0 to 78 and its received bit
is set, so a word left from an earlier procedure or never written since
power-up is never compared. The checker owns port 1 of the tone and
reflector banks, so its reads never wait.

Magnitude (``|x|`` of -32768 is 32768)::

    m(y) = max(|yi|, |yq|) + (min(|yi|, |yq|) >> 1)

Tests, each enabled by its bit in ``CTRL``. Every enabled test runs, and the
reason field of the reject word has one bit for every failed test.

.. list-table::
   :header-rows: 1

   * - reason bit
     - test
     - fails when
   * - 0 ``channel``
     - always
     - channel above 78 (no other test runs)
   * - 1 ``hop``
     - ``CTRL.hop_check``
     - ``channel`` differs from the expected channel
   * - 2 ``duplicate``
     - always
     - the channel's received bit is already set in the current slot
   * - 3 ``amplitude``
     - ``CTRL.amp_check``
     - for each received neighbor and the received history ``n``:
       ``4*m(y) > A*m(n)`` or ``4*m(n) > A*m(y)``, with ``A = AMP.ratio``
   * - 4 ``slope``
     - ``CTRL.slope_check``
     - both neighbors received, and the slope test below fails
   * - 5 ``replay``
     - ``CTRL.replay_check``
     - history received, and all four of ``|yi-hi|``, ``|yq-hq|``,
       ``|ri-hri|``, ``|rq-hrq|`` are at most ``REPLAY.tol``

Slope test. The three operands are first reduced to 10 bits per component,
each by the smallest right shift that makes it fit, so an operand whose
larger part is 512 or more keeps nine significant bits whatever its level.
Complex products are written out as ``a*conj(b) = (ai*bi + aq*bq, aq*bi -
ai*bq)``::

    r(v) = (vi >>> n, vq >>> n),  n = the smallest of 0 to 6 for which
                                  both parts lie in -512 to 511
    S1 = r(y)      * conj(r(y[k-1]))     s1 = S1 >>> 10 (per component)
    S2 = r(y[k+1]) * conj(r(y))          s2 = S2 >>> 10
    C  = s1 * conj(s2)
    skip the test if s1 == 0 or s2 == 0
    fail unless ci > 0 and 8*|cq| <= T*ci,  with T = SLOPE.tol

For example ``y = (2100, -300)`` takes ``n = 3`` and gives ``r(y) = (262,
-38)``, and ``(-32768, 5)`` takes ``n = 6`` and gives ``(-512, 0)``. The
shift of each operand is its own, because the test reads only the angle of
``C``.

A phase step of ``a`` at channel ``k`` on a phase that is otherwise linear
in the channel turns ``C`` by ``2a``. With ``T = 8`` (the reset value) the
test therefore rejects steps of 25 to 155 degrees and passes steps of up to
20 degrees, for tone products from 2,048 up, and the edges lie at 22.5 and
157.5 degrees. In general they are ``atan(T/8)/2`` and 180 degrees less
that. A step near 180 degrees turns ``C`` by nearly a full turn, so the
slope test does not see it.

A tone that fails any test is rejected: ``rej_valid`` pulses for one cycle
with its path and channel, a REJECT word is queued, and nothing is written.
A tone that passes is written to both banks and its received bit set.

Checker timing
~~~~~~~~~~~~~~

``rej_valid`` rises at most 12 engine cycles after the pop. The slope test
needs six cycles after the rotated product (operand reduction, two products
with their sums, the sums of ``C`` with ``T*ci``, and the compare), so the
verdict comes in cycle 10 and ``rej_valid`` in cycle 11. ``T*ci`` is ``T``
times the sum ``ci``, in the cycle of the sums of ``C``:

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - tone popped and registered
   * - 1 to 3
     - two-way product, hop lookup, ``s*rate`` and phase table
   * - 1 to 5
     - port 1 reads of ``k-1``, ``k+1`` (current slot) and ``k`` (previous
       slot) in the tone bank, ``k`` in the reflector bank, registered at
       the macro, with their received bits
   * - 3 to 4
     - frequency-offset rotation
   * - 5 to 7
     - magnitudes and amplitude bounds, reduced slope operands, ``S1``,
       ``S2``, ``s1`` and ``s2``
   * - 8 to 9
     - amplitude compares, the products of ``C``, their sums and ``T*ci``
   * - 10
     - compares and verdict
   * - 11
     - ``rej_valid`` registered at the port, bank writes and received bit

That leaves one cycle of margin.

Since tones are at least 11 cycles apart, one tone at a time is in the
checker, and four of its complex products come in different cycles: the
two-way product in cycle 1, the rotation in cycle 3, ``S2`` in cycle 6 and
``C`` in cycle 8. One bank of eight half products (``x`` and ``y``, each by
the low and the high byte of ``u`` and ``v``) and the four sums ``xu + yv``,
``xu - yv``, ``xv + yu`` and ``yu - xv`` serve all four, each with its own
operands in its cycle, and each user holds its sum until the next tone.
``S1`` keeps its own four products, since it shares cycle 6 with ``S2``. The
sums are exact at every width that the four products need, so the results
are those of separate products. An assertion in the checker fires on a tone
loaded within ten cycles of the previous one, and ``make checker-compare``
runs the checker beside that of the RTL before the bank (commit 27294af) on
200,000 random tones and finds every output equal in every cycle.

The compare stage holds
the history magnitude ``m(h)`` and its received bit, which the change order's
rule uses. The checker has its own copy of the phase table, so its lookups
never wait for processing. Because tones are at least 11 cycles apart, a tone's word is written before the next tone reads its
neighbors, and no forwarding is needed.

Reject queue
~~~~~~~~~~~~

REJECT and ABORT words wait in a four-entry queue in front of the result
stream. The word held on ``res_data`` is not one of the four entries, so
five words can wait in all. A queued word goes out ahead of processing
results, between any two words of a procedure's results. The intake pops
only when the queue has room for the tones already in flight plus the one it
pops, so no reject word is ever lost, and ``rej_valid`` never waits for
``res_ready``.


Processing
----------

Processing takes queued procedures in order. It does not start a procedure
while ``CTRL.hold`` is set, so the host can read a complete set of profiles.
It runs three phases and then sends the results; afterwards the slot is free.

IFFT and coarse peak
~~~~~~~~~~~~~~~~~~~~

For each path in turn, the input ``x[n]`` is the stored tone product of
channel ``n`` if its received bit is set, and 0 otherwise (0 for ``n`` of 79
and above). The transform is a radix-2 decimation-in-time IFFT with a halving
at every stage, on 16-bit values::

    A[rev7(n)] = x[n]                           (rev7: 7-bit bit reversal)
    for stage = 1 .. 7:
        h = 2^(stage-1)
        for every group start g = 0, 2h, 4h, .. and k = 0 .. h-1:
            u = A[g+k];  v = A[g+k+h]
            e = 16 * k * (64 / h)                (phase table index)
            w = (COS(e), SIN(e))
            t = ((vi*wi - vq*wq) >>> 14, (vi*wq + vq*wi) >>> 14)
            A[g+k]   = sat16((u + t) >>> 1)      per component
            A[g+k+h] = sat16((u - t) >>> 1)
    X = A

Because the inputs from 79 on are zero, no butterfly output exceeds 28,963
in magnitude, so ``sat16`` never clamps here and the RTL leaves it out.

The power profile and the coarse peak::

    pw[m]  = min(65535, (Xi[m]^2 + Xq[m]^2) >> 10)      m = 0 .. 127
    thresh = max(pw) >> PEAK.shift
    m0     = the smallest m with pw[m] >= thresh

The working data lives in ``u_fft_work[0:1]``; point ``i`` of the butterfly
array is in bank ``parity(i)`` (the XOR of its seven bits), so both operands
of a butterfly are in different banks. The first stage reads its inputs from
the tone bank, and the power profile is written to ``u_profile`` during the
last stage. The peak search reads the profile back through port 1.

Covariance
~~~~~~~~~~

Snapshot ``j`` (0 to 71) of a path is the eight stored tone products of
channels ``j`` to ``j+7``. A snapshot takes part only if all eight received
bits are set. ``valid_snapshots`` counts those that do. For the 36 entries
``a <= b`` of an 8 x 8 Hermitian matrix (entries in the order (0,0), (0,1),
.., (0,7), (1,1), .., (7,7))::

    F[a][b] = sum over valid j of  y[j+a] * conj(y[j+b])        (exact)
    B[a][b] = F[a][b] + F[7-b][7-a]                              (forward-backward)
    dmax    = max over a of B[a][a]   (real, non-negative)
    shift   = max(0, bitlength(dmax) - 15)
    R[a][b] = B[a][b] >>> shift       per component

``R`` is the 16-bit covariance. Entries below the diagonal are
``R[b][a] = conj(R[a][b])``. A path is valid if ``valid_snapshots`` is at
least ``MUSIC.min_snapshots``. The remaining phases run the same way for an
invalid path, and its result word says that it is invalid.

Subspace iteration
~~~~~~~~~~~~~~~~~~

``Q`` is 8 x 4, complex Q1.14. It starts as the first four columns of the
identity (16384 on the diagonal). Each of 16 rounds does::

    Z[i][c] = sum over k of R[i][k] * Q[k][c]                    (exact)
    for c = 0 .. 3:
        z = norm(Z[.][c])
        for e = 0 .. c-1:
            d = (sum over i of conj(N[i][e]) * z[i]) >>> 14        per component
            z[i] = z[i] - ((N[i][e] * d) >>> 14)                 per component
        if M(z) < 64:  z = 0
        z = norm(z)
        n2 = sum over i of zi^2 + zq^2
        s  = isqrt(n2);  r = 2^30 // s  (r = 0 if s = 0)
        N[i][c] = ((zi*r) >>> 16, (zq*r) >>> 16)
    Q = N

``norm(v)`` scales a vector of 8 complex integers so that ``M``, the
largest absolute value among its 16 real and imaginary parts, lies in 8192
to 16384 (16384 only for a component of -16384): with ``b = bitlength(M) -
14``, each component is shifted right by ``b`` (arithmetic) if ``b > 0``, or
left by ``-b`` otherwise. A zero vector stays zero.

A column enters its projections with ``M`` of at least 8192, so a residue
with ``M`` below 64 has lost more than seven bits to the projections. That
happens when ``R`` has fewer than four eigenvalues above its rounding, as
with a single clean ray, and such a residue is rounding error with no
direction of its own. Scaled up by the second ``norm`` it would put a
column of noise into ``Q`` that is far from orthogonal to the others, push
``S`` above ``2^31`` at every scan point and move the first path to the
start of the scan. The column is therefore set to zero, stays zero in the
later rounds and takes no part in ``S``. A ray that ``R`` resolves above its
rounding leaves a larger residue and keeps its column.

``isqrt`` is the integer square root (floor), and ``//`` is floor division. ``n2`` needs 33 bits and
``s`` 17. In the scan, ``S`` can exceed ``2^31`` where rounding leaves the
columns of ``Q`` not quite orthogonal, so it is kept to 35 bits before the
clamp.

Scan and first path
~~~~~~~~~~~~~~~~~~~

The scan evaluates the MUSIC denominator at 128 delay points from four bins
before the coarse peak, in steps of 1/16 bin::

    for t = 0 .. 127:
        tau = (16*m0 - 64 + t) mod 2048
        a[i] = (COS((i*tau) mod 2048), -SIN((i*tau) mod 2048))     i = 0 .. 7
        g[c] = (sum over i of conj(Q[i][c]) * a[i]) >>> 14        per component
        S    = sum over c of gi^2 + gq^2
        D[t] = min(65535, max(0, 2^31 - S) >> 15)

``D`` is low where the steering vector lies in the signal subspace, so no
division is needed. The first path is the first local minimum below the
threshold::

    t1 = the smallest t in 1 .. 126 with D[t] < D[t-1], D[t] <= D[t+1]
         and D[t] < MUSIC.threshold
    if there is none: t1 = the smallest t with D[t] = min(D)

The first-path delay is ``16*m0 - 64 + t1`` sixteenths of a bin, where a bin
is 1/128 of the inverse of the 1 MHz channel spacing (7.8125 ns of two-way
delay). The result word carries ``m0`` and ``t1``.

Profile memory
~~~~~~~~~~~~~~

``u_profile`` holds 16-bit values two to a word, the even index in bits
15:0. Word ``path*64 + m/2`` holds ``pw[m]``, and word ``256 + path*64 +
t/2`` holds ``D[t]``. Port 0 is written by the IFFT and the scan. Port 1
serves the peak search first, then the result unit, then the host.

Results
~~~~~~~

After the scan of path 3 the result unit sends a HEADER word and four PATH
words (interface document, result words). The result stream holds ``res_valid``
and ``res_data`` until ``res_ready``. A procedure's results wait in a
five-word buffer, and processing of the next procedure stops before its own
results until the buffer is empty. Interrupt status bits are set as the
results are queued.


Lanes, window and sequencer
---------------------------

``pbr_lane`` is a complex multiply-accumulate unit: one complex product of
two 16-bit (18-bit for ``z`` and ``d``) operands per cycle, split over two
pipeline stages per real product, into accumulators of its own. ``LANES``
copies share the work of each phase, and ``LANES`` (2 to 8) is a package
parameter that the capability register reports.

``pbr_window`` keeps the last eight tone products of the path being read
(a sliding window fed one word per cycle from port 0 of a tone bank) and a
crossbar that gives each lane its two operands, either from the window or
from the register file of ``pbr_music``.

``pbr_music`` sequences the phases, holds ``R`` and ``Q`` of two paths in a
double-buffered register file, and does the serial part of each column
(norm, integer square root, reciprocal, scale). The covariance of every path
goes to the IFFT work memories, which are idle in the lane phases. The
subspace rounds of two paths alternate, so one path's column chain overlaps
the other path's ``R*Q``.

Schedule and cycle count
~~~~~~~~~~~~~~~~~~~~~~~~

Complex multiply-accumulate operations per procedure:

.. list-table::
   :header-rows: 1

   * - phase
     - per path
     - four paths
   * - covariance
     - 72 snapshots x 36 entries = 2,592
     - 10,368
   * - subspace
     - 16 rounds x (256 for ``R*Q`` + 128 for dot products, updates and
       scaling) = 6,144
     - 24,576
   * - scan
     - 128 points x 32 = 4,096
     - 16,384

That is 51,328 operations, or about 51,300/LANES cycles. The IFFT takes
about 530 cycles a path (a 128-cycle first stage that loads from the tone
bank, six stages of 64 butterflies, and the peak search), about 2,100 cycles
in all, and the result words a few more. A procedure therefore takes about
51,300/LANES + 2,200 cycles, within the requirement of 68,000/LANES + 2,200.
The reference model counts the cycles of each phase with this schedule, and
the testbench measures the real figure (``FIGURE procedure_cycles``).


Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - contents
     - port 0 (read and write)
     - port 1 (read)
   * - ``u_tone_bank[0:3]``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - tone products of one path, six slots of 80 words
     - intake writes first, then IFFT load and window reads
     - checker
   * - ``u_refl_bank[0:3]``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - reflector words of one path, three slots of 80 words
     - intake writes
     - checker
   * - ``u_fft_work[0:1]``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - IFFT working data, then ``R`` and ``Q`` of all four paths
     - butterfly and covariance writes
     - butterfly reads, ``R`` and ``Q`` loads
   * - ``u_profile``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - power profiles and pseudo-spectra
     - IFFT and scan writes
     - peak search, result and host reads
   * - ``u_hop``
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - eight hop sequences of 128 steps
     - host reads and writes
     - intake

Every SRAM is on ``eng_clk``. A read is requested in cycle ``n`` and its
data is in the wrapper's output register in cycle ``n+2``: the macro gives
the word after the falling edge, and the wrapper registers it at once in a
flop placed at the pins. Port 0 and port 1 never address the same word in one
cycle. Where both ports can meet, the wrapper compares the addresses and
delays one requester by a cycle:

- tone banks: a port 0 read (IFFT load or window) waits while the checker
  reads the same word on port 1, and while the intake writes on port 0;
- ``u_hop``: a host access on port 0 waits while the intake reads the same
  word on port 1;
- ``u_profile``: a port 1 read waits while port 0 writes the same word.

The wrappers assert the rule in simulation. In ``shift`` mode every chip
select is held inactive.


Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - tone words, ``mdm_clk`` to ``eng_clk``
     - eight-word FIFO with Gray pointers through ``pbr_sync``, data
       qualified by the synchronized write pointer
   * - register access, ``hclk`` to ``eng_clk`` and back
     - four-phase request and acknowledge through ``pbr_sync``, with
       address, write data and read data held while request or acknowledge
       is high
   * - interrupt, ``eng_clk`` to ``hclk``
     - level through ``pbr_sync``, then a register on ``irq``
   * - partner-down of each domain
     - ``pbr_sync`` in each receiving interface side
   * - reset ports
     - ``pbr_reset_sync`` in each domain

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
10 ns with ``set_false_path -hold``.


Register access
---------------

The AHB-Lite slave decodes ``haddr[11:0]``: registers at 0x000 to 0x0FF, the
hop memory at 0x400 to 0x7FF (byte accesses), and the profile memory at
0x800 to 0xFFF (word reads). Every access crosses to the engine through the
bridge and waits there with ``hreadyout`` low, except those that get an
immediate ERROR. The register map and the outcome of every access are in the
interface document.


Scan and clock gating
---------------------

All flops except the first stage of each synchronizer are scan flops, in
eight chains: six on ``eng_clk``, one on ``hclk`` and one on ``mdm_clk``, so
no chain crosses a clock and no lockup latch is needed. No chain ends on a
synchronizer's first stage. Chains are stitched by location after the first
global placement. ``pbr_clock_gate`` wraps sky130_fd_sc_hd__sdlclkp, with one
gate for each lane, one for the IFFT and one for the window, enabled by
``scan_en`` in shift. ``scan_en`` gets its own buffer tree. The scan ports
stand in the RTL, with the outputs tied low until the chains are stitched.


Floorplan
---------

The bounding box is about 3,200 by 2,560 um. The modem notch takes the
north-east 45% of the width (1,440 um) and 40% of the height (1,024 um), so
the L has about 6.72 mm2. With 2.77 mm2 of SRAM and about 1.0 mm2 of cells
that would be 56% utilization. The first synthesis corrected the cell
estimate: at ``LANES`` = 2 the design has about 95,000 synthesized and
114,000 placed cells (1.30 mm2 without taps), so the planned size of about
90,000 placed cells is an estimate that the measured size replaces, not a
target that is missed. With 4.14 mm2 of cells, taps and SRAM, 56% would need
an L of about 7.4 mm2, above the 7 mm2 bound on the outline, so the bound
decides. At RTL freeze the outline was fixed at a box of 3,260 by 2,610 um
(8,508,600 um2, within the 8,536,585 um2 whose L is 7 mm2) less the
north-east notch of 1,467 by 1,044 um, which leaves an L of 6,977,052 um2.
The core keeps 5 um inside the die, so the core of the L has 6,930,982 um2.
Utilization of the L is therefore about 60% against the specified 56%, and
that miss stays listed (``floorplan_utilization`` in ``signoff/pending``).
The layout database keeps the box as its die, because not every step of the
flow takes a polygon, and closes the notch to cells and to wires on met1 to
met4. The sign-off command's die and core areas are therefore those of the
box, and utilization of the L is measured by the project's own script.

The data flow runs from the inner corner of the L, where the tone pins
arrive, to the west edge, where results leave. The FIFO, intake and checker
sit at the inner corner. The path 0 and 1 banks lie in two rows in the north
arm (tone banks nearer the north edge), and the path 2 and 3 banks in a
column along the east edge. Every macro keeps 60 um from the die edge, the
notch and its neighbors, because each has signal pins on all four edges. The
north arm then holds 60 + 417 + 60 + 398 = 935 um of its 1,024 um, and the
east column 60 + 398 + 60 + 417 + 60 + 417 + 60 = 1,472 um of 1,536 um,
with the two reflector banks of paths 2 and 3 side by side in its bottom
row. The window and the lanes fill the corner between the arms. The IFFT and
profile memories lie along the south edge of the corner, and the hop memory
near the intake. The west edge keeps about 1 mm for the host and result
pins.

Signals and the block's power use met1 to met4, because met5 is the chip
grid. The grid has met1 rails along the rows and met4 vertical straps every
50 um, 1.6 um wide and in VPWR and VGND pairs, and the supply pins are the
met4 straps. Every rail has a met1 to met4 via stack at each met4 strap of
its net. The chip's met5 straps are assumed every 200 um, and their
crossings with the met4 pins are the feed points for IR drop. Static drop
stays within 3% per rail with 6 mW on each 512x32 macro and 5 mW on each
other macro.

The grid has no horizontal met3 straps. The first layouts laid them on rails
of their own net, and the grid builder then joined each such rail to its
strap by one short via in place of a stack at every met4 strap, so the cells
of those rails carried the worst drop (3.07% on VPWR in run 010). Each SRAM's
met3 and met4 rings are joined to the grid from the channels by short met3
straps, one in each window of the ring that the macro's own metal leaves
open, to the nearest met4 strap of the net. The worst drop left is inside the
SRAM rings, where the current of a whole macro meets its ring at one corner.

Clock trees
-----------

Each clock gets its own tree from its port, built after placement at the
slow corner with clkbuf_4, clkbuf_8 and clkbuf_16 cells. The tree aims at
0.22 ns of slew at the register clock pins at ss_100C_1v60, which keeps the
typical-corner slew under the 150 ps that sign-off allows (an aim of
0.25 ns left 16 pins at 151 ps), and at 0.2 ns of skew. The SRAM clock pins are sinks of the ``eng_clk`` register tree, so
the read-data flop at each macro sees the same edge as the macro. The clock
gates of the lanes, the IFFT and the window drive subtrees that are balanced
against the ungated branches. Each gate is moved to the middle of the
registers it clocks before the tree is built. Left where the placer put it,
beside its enable logic, a lane's gate lay about 500 um from its registers,
and the tree delayed every other branch by up to 2.5 ns to balance the long
gated one.

Once the trees stand, the SDC is read again with the tree built. Port delays
then count from the mean clock arrival at the registers of each clock, and
timing repair (setup at the slow corner, hold at both) runs against the
propagated clocks, spending some skew on purpose where a path needs it.

Skew and insertion delay of each clock are measured at every corner and in
both modes on the routed layout. Skew at the registers may reach a tenth of
the period, the share that the tree builder may spend on purpose, because
the sign-off's slack at every corner already judges what skew does to each
path. Insertion delay costs the ports nothing, since their budgets count
from the mean arrival, but the 5% derates act on the whole of it. A limit of
6.0 ns at every corner keeps that cost at one side of a path to 0.3 ns, the
size of the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - clock
     - skew at the registers
     - insertion delay
   * - ``eng_clk``
     - 1.0 ns
     - 6.0 ns
   * - ``hclk``
     - 2.0 ns
     - 6.0 ns
   * - ``mdm_clk``
     - 3.1 ns
     - 6.0 ns
