002: first synthesis and placement of the top
=============================================

This was the first run of ``ssc_top`` at full size through synthesis,
floorplan, scan swap, global placement, scan stitch and detailed placement.
The six tiles are macros, timed by an abstract made from the tile's placed
database of run 001, so every figure here that involves a tile is an
estimate. The run fixed the outline, the keep-outs and the pin regions, and
showed that the top meets its clock at placement with room to spare.

Commands::

    make place-top
    make early-top

``place-top`` builds the tile abstract, synthesis, floorplan and placement in
turn, and reports placed timing in both modes. The whole chain took 23 s on
8 threads.

Synthesis
---------

The top's own logic came out at 20,550 cells, against the plan's estimate of
about 16,000, and 339,344 um2. The tile abstract adds six instances. The
estimate of the layout after synthesis met the clock with 0.07 ns to spare.

===========  ======  ========================================================
Kind         Count   Largest types
===========  ======  ========================================================
logic        10,787  ``a22oi_1`` 5,317, ``o21ai_1`` 879, ``nand2_1`` 778
inverters    4,003   ``inv_1`` 3,981
flops        3,846   ``dfrbpq_1`` 3,841, ``dfrbpq_2`` 5
buffers      1,908   ``buf_2`` 1,504, ``buf_1`` 298, ``buf_4`` 106
clock gates  4       ``slgcp_1``
ties         2
===========  ======  ========================================================

The ``a22oi_1`` and ``inv_1`` pairs are the hold muxes of enabled flops,
most of them in the operand buffers (1,920 flops) and the blend's ring. The
full list is in ``build/ssc_top/synth/top_cells.txt``.

Floorplan
---------

The tile abstract is 989.76 x 548.10 um, so the outline and the spine came
out as::

    [INFO FLW-0973] tile 989.76 x 548.10 um, die 3059.28 x 1529.64 um
    [INFO FLW-0974] spine 404.46 um high from y = 548.10, 1237356 um2
    [INFO FLW-0975] top cells 339344 um2, spine utilization 27.4%

The tile is 95 um shorter than the plan assumed, and with the outline fixed
at 2:1 by the tile's width, all of that height went to the spine. The spine is
therefore 404 um high instead of 215 um, and 33.4% full after placement
(412,754 um2 of placed cells). The west margin is 29.76 um, the channels
29.76 um and the north margin 28.98 um.

Three things had to be mended before the floorplan came out right:

* Rows are not made under a placement blockage that already stands. With the
  soft blockages made before the rows, the margins and channels had no rows
  at all, so neither the clock trunk nor a repair buffer could go there.
  ``keepouts.tcl`` now makes them after the floorplan step, before macro
  placement.
* The platform's macro halo of 40 um put a soft blockage round each fixed
  tile, which would have taken 80 um from the spine. The floorplan's own
  blockages do that job, so ``MACRO_PLACE_HALO`` is 0.
* The stock pin step placed the pins a second time with its default corner
  avoidance, which left no slot for ``clk`` at the corner
  (``PPL-0076 Constraint with 1 pins on region 0.00um-2.00um on the BOTTOM
  edge does not have available slots``). The pin step now runs ``pins.tcl``
  first and has the same arguments.

Placement and timing
--------------------

Global placement ended at an overflow of 0.099. The scan stitch made five
clk chains of 658 to 661 flops and one ``fabric_clk`` chain of 544, none of
them ending on a synchronizer's first stage. The refill FIFO's write side
landed about 370 um west of the refill channel's foot, next to the decoder.
Its inputs kept 4.4 ns of slack, so no region was needed for it. The input
stage settled in the middle of the spine rather than at its west end, which
roughly halves the broadcast's longest wire, and the sensor inputs still keep
1.9 ns.

Placed timing at the slow corner, with ideal clocks, the scan flops, the four
clock gates, 5% derates and the setup uncertainty:

==================================  ============  ========  ================
View                                Setup WNS     TNS       Hold
==================================  ============  ========  ================
flow, test pins free                +1.370 ns     0.000     +0.160 ns, fast
sign-off's functional mode          +1.60 ns      0.00      +0.46 ns, slow
sign-off's shift mode               +2.88 ns      0.00      +0.46 ns, slow
==================================  ============  ========  ================

The worst ends in the functional mode:

================================  ===============================  =====  =====  ==========
Start                             End                              Slack  Gates  Wire share
================================  ===============================  =====  =====  ==========
``scan_in[2]``                    ``u_tile2/scan_in``              1.60   0      31%
``u_blend.select_weight[13]``     ``u_blend.product_high[55]``     1.64   30     8%
``u_blend.select_data[17]``       ``scan_out[8]``                  1.67   0      30%
``u_blend.select_data[0]``        ``u_blend.product_low[35]``      1.78   29     7%
``sens_valid``                    ``u_sequencer.cfg_slot_map[7]``  1.89   11     15%
``u_blend.grid[1]``               ``u_blend.ring[66]``             1.90   40     7%
================================  ===============================  =====  =====  ==========

The scan paths are long wires from the southwest corner across the die, and
they run at 40 ns in the shift mode. The blend's 48x17 product is the
deepest logic and mostly gates. In the shift mode the worst path is ``rst_n``
to ``u_tile2``'s reset pin through the test-mode bypass, bounded by the
8.695 ns reset limit.

The first flow run missed by 0.216 ns on ``test_mode`` through the reset
bypass muxes to about 3,850 recovery checks, because the flow gave the free
test pins the edge ports' 3.5 ns. Those pins hold still in use, so the flow
now gives them 1.0 ns. The project's constraint check (the timer's
``check_setup``) also counted ``rst_n``, ``fabric_rst_n`` and the flush
synchronizer's input as untimed, although the timer reports the reset limit
on them (8.0 ns of slack). The top's own check now accepts such a finding
only where the timer has a checked path.

=========================================  =====================  ==========
Change                                     Before                 After
=========================================  =====================  ==========
flow's budget on the test pins, 3.5 ns     -0.216 ns, TNS -1.358  +1.370 ns
to 1.0 ns (setup WNS)
scan ports timed in the functional mode    17 of 19               19 of 19
(early ``constrained`` items)
keep-outs made after the rows (rows in     none                   all kept
margins and channels)
=========================================  =====================  ==========

Early sign-off
--------------

======================================================  ===========  =========  ==========
Configuration                                           constrained  sdc        exceptions
======================================================  ===========  =========  ==========
``signoff/ssc_top.toml`` as it stands                   12 of 12     13 of 21   3 of 3
the same, with port entries and the tile abstract       19 of 19     21 of 21   3 of 3
======================================================  ===========  =========  ==========

With the project's configuration the ``sdc`` check fails only because no
``[[timing.port]]`` covers ``stat_error``, the scan ports, the drivers and
loads, or any port in the shift mode. The tile's views are not yet at the
paths that it names, so paths into the tiles are not judged there. A copy
of the configuration with those entries and the abstract gave SIGNOFF
PARTIAL. An earlier version of the
constraints had no port budgets on the scan ports in the functional mode,
which the ``constrained`` check failed (``12 inputs have no
set_input_delay: scan_in[0] ...``). They now carry the edge ports' budgets
in both modes.

Open
----

The tile views come from a placed tile with ideal clocks, so the top's slack
on paths into the tiles is an estimate. No clock tree, hold repair, routing
or IR analysis was run on the top. TopMetal2 spacing was measured on the grid
only: the straps are 10 um wide and 20 um apart, against the 5 um that TM2.bR
asks. The project's grid check compares macros with the core, and the lower
tiles stand on the die's south edge below the core (which is one row in from
the edge to keep the rails inside the die), so the top's flow does not run it
yet. ``check_power_grid`` found both nets connected, tiles included.
