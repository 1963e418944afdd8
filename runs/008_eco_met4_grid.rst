Run 008: ECO stage, slew margin and a denser met4 grid
======================================================

Flow of commit 8b271db on RTL b6d977c: met4 straps every 40 um, a 20%
slew and load margin in the repair on global routes, and the new ECO stage
on the routed database (two rounds of extraction, repair and incremental
route). ``signoff run --record``, all checks. The run was stopped after the
IR-drop check, before its LVS, DRC and RTL checks and the record had
ended, since both failures below needed a new layout (run 009).

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - run 008
   * - slew misses at ss (sign-off)
     - 9, worst 1.832 ns against 1.5
     - none
   * - ECO rounds (flow extraction, ss)
     - no ECO
     - before: 10 slew misses, setup +0.097 ns; round 1: 3 misses,
       -0.275 ns; round 2: none, +0.097 ns, hold +0.105 ns
   * - ports that meet logic
     - none
     - ``eng_rst_n`` and ``hresetn``
   * - static drop VPWR / VGND
     - 3.07% / 2.76%
     - 2.78% / 3.19%

::

    FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: eng_rst_n, hresetn
    FAIL  ir           fail drop/VGND: 3.186 % (at most 3), 57.3 mV at u_music.g_lane[0].u_lane.ii[33]$_DFF_P_ (2377.05, 696.32)
    PASS  slack 45 of 45, routing, crossings, clocks, gatesim, power, mutants, coverage, equiv, grid, ...

The denser grid hardly moved the drop, which pointed away from the met4
mesh. The drop map per instance showed whole rows at one voltage (12.6 mV
along all of the row at y = 935.68 um), and the rows with the worst drop
lie every 59.84 um, the met3 strap pitch. Each met3 strap lies on a rail
of its own net, the grid builder leaves those rails out of its met1 to met4
via stacks, and ``add_pdn_connect met1 met3 -max_columns 4`` had joined
each such rail to its strap by a single four-column via over the whole
overlap, up to 2.5 mm long. Run 009 joins them along the whole overlap.

The two reset ports are left out by ``buffer_ports``, which takes them for
resets. In run 007 the repair on the placement had buffered them by
chance; here setup repair put each reset synchronizer straight on its port
to meet the port's 10 ns bound. Run 009 buffers every input that
``buffer_ports`` leaves out and marks each port net, once it drives just
its buffer, as not to be touched.
