018: capture, the models' range and the own checks of both grades
==================================================================

This run closed four findings of the review of release 1.0 and ran the
project's own checks on both grades. The layouts of the 115 MHz grade are
release 1.0's: they were rebuilt from the changed scripts and came out with
the same DEFs (the tile's sign-off figures equal run 014's, and the top's
final DEF has the same hash).

Commands::

    make signoff SIGNOFF_ARGS=--record
    make own-checks formal GRADE=135 TILE_VIEWS=final
    make test-own-checks-views test-own-checks-layout test-grade-views GRADE=135

Scan capture
------------

Capture (``scan_en`` low, ``test_mode`` high, one tester clock a pattern at
40 ns) is now a third mode at both levels, in sign-off and in the flat
check. Its figures on release 1.0's layouts, in ns:

=====================  ===============  ===============
Level                  Setup, slow      Hold, fast
=====================  ===============  ===============
ssc_tile               +27.855          +0.024
ssc_top                +4.085           +0.100
flat                   +3.988           +0.023
=====================  ===============  ===============

The top's and the flat setup are the raw resets' bound of one compute
period, which the capture mode keeps. A trial with both clocks pulsed on
one edge (the crossings' exceptions taken out) failed hold from
``u_refill_fifo.write_gray[1]`` to the first stage of its synchronizer by
-0.437 ns at the fast corner, since the ``fabric_clk`` tree reaches the
pointer at 0.385 ns and the ``clk`` tree the synchronizer at 1.002 ns. The
integration notes therefore require one capture clock a pattern. Reset
removal is not timed in any test mode, and capture at the functional clock
is not timed.

Models over the driving range
-----------------------------

The view check now compares every arc of the top's models with the routed
top over four clock slews, four pin slews, four driver input slews and four
loads at both corners. On release 1.0's views it failed::

    FAIL timing: slow sensor_weight_in hold: the model is optimistic by 0.130 ns at wgt_data[0] rise from clk
    (clock slew 0.5 ns, driver input slew 0.3 ns), limit 0.005 ns

The hand-off now margins each table by its own shortfall, and the check
passes with the largest pessimism of +0.162 ns (setup of ``wgt_data[0]``).
A setup table of ``act_ready`` lowered by 0.1 ns from the 0.64 ns slew column
up is refused::

    shrunk_setup: refused, FAIL timing: slow act_ready_in setup: the model is optimistic by 0.055 ns

Clock trees
-----------

The flat check now reports ``fabric_clk``'s insertion and skew and the built
SRAM lead, and fails on a ``fabric_clk`` root made slow::

    FAIL clock_tree: fabric_clk insertion delay 14.151 ns, limit 5.9 ns

=============================  ==================  ==================
Figure, flat                   115 MHz             135 MHz
=============================  ==================  ==================
``clk`` insertion, slow        2.359 ns            2.413 ns
``clk`` insertion, fast        1.036 ns            1.072 ns
skew, every sink, slow         0.203 ns            0.269 ns
skew shares, slow              0.122 / 0.094 /     0.203 / 0.109 / 0.061
(tile / top / tile pins)       0.081
SRAM lead built, slow          0.104 to 0.107 ns   0.188 to 0.193 ns
``fabric_clk`` insertion,      0.955 ns            0.949 ns
slow
``fabric_clk`` insertion,      0.432 ns            0.432 ns
fast
setup, flat, slow              +0.672 ns           +0.159 ns
hold, flat, fast               +0.023 ns           +0.043 ns
=============================  ==================  ==================

The worst 50 paths of the final 135 MHz layouts, by class (``make paths
GRADE=135``), show the SRAM read as the limit of the grade::

    build/grade135/paths/top_global_route.tsv: 50 paths
      blend                       45  worst   0.154 ns  u_blend.select_weight[11]$_DFFE_PP_/Q -> u_blend.product_high[55]$_DFFE_PP_/D
      outputs                      5  worst   0.639 ns  u_blend.read_pointer[2]$_DFFE_PP0P_/Q -> act_data[3]
    build/grade135/checks/flat/func_slow/worst_paths.tsv: 50 paths
      SRAM read                   50  worst   0.159 ns  u_tile0/u_sram.u_macro/A_DOUT[17] -> u_tile0/g_lane[1].coefficient[1]$_DFF_P_/D

Abstracts of the two grades
---------------------------

``make check-grade-views GRADE=135`` holds both levels' abstracts of the
135 MHz grade to the 115 MHz grade's in size and in every pin's name,
direction, use, layer and shape, and refuses a pin moved by 20 um::

    FAIL ssc_tile: pin cfg_slot_map[0] has other shapes, such as Metal2 454.3 562.5 454.5 563.22 (1 against 1)

Port buffers of the 135 MHz top
-------------------------------

The view check failed on the 135 MHz top's models, on the side of
pessimism::

    FAIL timing: slow sensor_weight_in setup: the model is pessimistic by 0.214 ns at wgt_data[9] rise from clk
    (clock slew 0.3 ns, driver input slew 0.05 ns), limit 0.200 ns

The port's buffer stood 1.77 mm into the spine (1.24 mm in release 1.0), so
the chip's timer would see that whole wire as the load of its driver, and
the margins that make the model safe at slow slews made it pessimistic at
fast ones. ``flow/ssc_top/port_buffers.tcl`` now moves each of the 157 port
buffers of the 135 MHz top to just inside its pin before repair. The models
then match the routed top within 0.002 ns over the whole range::

    sensor_weight_in_setup_slow         80 arcs, +0.001 ns (sens_valid rise from clk, ...) to +0.001 ns (wgt_data[3] fall ...)
    refill_in_setup_slow               132 arcs, +0.001 ns (refill_valid rise ...) to +0.002 ns (refill_valid rise ...)

With the placement changed, the tree builder left one tap (``clk_tap_4``)
driving ten registers directly, which sign-off failed as fanout 10 against
8. ``flow/ssc_top/post_cts.tcl`` now splits such a tap behind buffers of at
most eight registers before the balance::

    [INFO FLW-0985] clk_tap_4_out: 10 registers split over 2 buffers

The 115 MHz top has no such tap and rebuilds to the same DEF. The top's
setup margin moved from +0.649 to +0.174 ns, now on ``wgt_data[10]`` into
the weight buffer through the long wire beyond its pin buffer, and hold to
+0.047 ns (``scan_in[6]`` in the shift paths that the functional mode also
times).

Own checks of the 135 MHz grade
-------------------------------

Every own check passed on the 135 MHz layouts: scan shift through all 12
chains (1,372 shifts), the four-state check of the RTL and the netlists,
the bound checkers at 7.407 ns (11 of 11 runs), flat timing in the three
modes at both corners, the floorplan rules of both levels, the pin table,
the view check, the abstract check against the 115 MHz grade and the
accumulator proof.

=============================  ==================  ==================
Figure                         115 MHz             135 MHz
=============================  ==================  ==================
top setup / hold (sign-off)    +0.636 / +0.100     +0.174 / +0.047
tile setup / hold (sign-off)   +1.341 / +0.024     +0.161 / +0.059
power                          39.6 mW             43.6 mW
IR drop, top                   0.109%              0.122%
placed instances               92,275              91,620
=============================  ==================  ==================

The bad inputs of the own checks were refused on the 135 MHz grade's
layouts as well::

    good inputs: 0 failures
    fabric_root_slow: refused, FAIL clock_tree: fabric_clk insertion delay 7.355 ns, limit 5.9 ns
    15 passed, 0 failed                 (make test-own-checks-layout GRADE=135)
    4 passed, 0 failed                  (make test-own-checks-views GRADE=135)

Not run: a chip-level timing run with the views, and the tile's Liberty
against its own layout over a range.
