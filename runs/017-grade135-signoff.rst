017: the 135 MHz grade signed off
=================================

The second attempt kept the plan's fixes as the review corrected them: a
0.2 ns SRAM clock lead, release 1.0's 147 tile rows and a buffer chain on
each control net to the tiles. It took three rounds on the top, each found
by a check and mended at its cause.

Commands::

    make final-tile abstract-tile GRADE=135
    make final-top GRADE=135 TILE_VIEWS=final
    signoff run signoff/ssc_tile.toml -D grade=135 -D variant=-135 -D build=build/grade135 --record
    signoff run signoff/ssc_top.toml -D grade=135 -D variant=-135 -D build=build/grade135 \
      -D top_design=designs/ssc_top-135.json --record
    make own-checks formal GRADE=135 TILE_VIEWS=final

Tile
----

The tree built the lead at the slow corner, and the read path kept
+0.161 ns at sign-off::

    [INFO FLW-0974] slow: SRAM clock at 0.718 ns, first of 64 read registers at 0.902 ns
    [INFO FLW-0974] fast: SRAM clock at 0.306 ns, first of 64 read registers at 0.394 ns
    0.1610 u_sram.u_macro g_lane[1].coefficient[1]$_DFF_P_

(``timing/func/slow_1p08V_125C/setup.rpt`` of ``ssc_tile-135``). The next
paths are the reset's recovery at +2.64 ns. The tile passed every sign-off
check, with 57.9% utilization after the tree against the specification's
58%.

Top, first round: the chains were undone
----------------------------------------

The top passed every check but ``levels`` and ``record``, with setup at
+0.128 ns on ``cmd_start`` into tile 5. The chain was gone from that path::

    0.3785    2.8147 ^ u_sequencer.cmd_start$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    0.3230    3.1377 v _17332_/Y (sg13g2_inv_2)
    0.5317    3.6694 ^ rebuffer5360/Y (sg13g2_inv_1)
    1.2138    4.8831 ^ fanout10296/X (sg13g2_buf_1)
    0.1424    5.0255 ^ u_tile5/cmd_start (ssc_tile)
   -3.4564    5.1540   library setup time
              0.1285   slack (MET)

The timing repair after the tree takes off every buffer that it may touch
(1,050 in that step) and buffers the nets again. The chains'
buffers and nets are now kept from the repair (``set_dont_touch``), once all
chains are built, and the tile-edge antenna diodes release a kept net for
their connection. ``levels`` had read the tile's report while it was being
rewritten, and ``record`` had no row yet for the new variant.

Top, second round: the pins had moved
-------------------------------------

The own checks then found the pin table different from release 1.0's::

    -``clk`` is on Metal4 at the south edge, centred at x = 1.92 um, y = 0.36 um.
    +``clk`` is on Metal2 at the south edge, centred at x = 1.92 um, y = 0.36 um.
    -rst_n              input   west   Metal3          y 583.80
    +rst_n              input   west   Metal3          y 590.10

The pin placer follows the placed cells, which differ between the grades.
The 135 MHz grade now places every pin from ``flow/ssc_top/pins_released.tcl``,
which ``flow/released_pins.tcl`` writes from 1.0's final top, and its pin
table and abstracts equal 1.0's.

Top, third round
----------------

Sign-off passed every check. The worst setup path is now a sensor input
into the fill buffer, and ``cmd_start`` left the worst five. The flat check
found the next fault (fourth round)::

    0.3262 sens_data[14] u_input_stage.g_buffer[1].entry[314]$_DFFE_PP_
    0.3566 sens_data[14] u_input_stage.g_buffer[1].entry[234]$_DFFE_PP_

    SIGNOFF PASS ssc_top-135: 30 passed; not applicable: frozen, rebuilt, faults, record

Top, fourth round: the tile clock pins
--------------------------------------

The flat check of that top failed one share::

    FAIL clock_tree: skew 0.107 ns between the tile clock pins, share 0.10 ns

A pad ahead of a tap moves a branch by 70 to 100 ps, and the west column's
two tiles were left 65 ps early at the tree step. With ``TOP_TILE_TAP_TRIM``
(135 MHz grade only) each padded tile tap now takes the pair of pad and tap
sizes that lands it nearest the latest tile; the tile taps then lay within
41 ps at the tree step.

Top, fifth round: a load at its limit
-------------------------------------

Sign-off of the trimmed top failed ``electrical`` on one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout10437/X 300.1 fF (at most 300)

The flow's own extraction read that load as 0.27 pF, about 11% below
sign-off's at the slow corner. The ECO now resizes a driver whose load is
within 12% of its limit (``ECO_CAP_MARGIN``); here it resized one cell, and
the 115 MHz top has none. The top then passed every check with setup
+0.649 ns and hold +0.076 ns, and the own checks passed but the view check
(run 018).

Before and after
----------------

Slack in ns at the slow corner for setup and the fast corner for hold.
Power is at the typical corner, from the workload at the grade's period.

=============================  ====================  ======================  =====================
Figure                         115 MHz (1.0)         135 MHz, first top      135 MHz, fifth round
=============================  ====================  ======================  =====================
tile setup / hold              +1.341 / +0.024       +0.161 / +0.059         +0.161 / +0.059
top setup / hold               +0.636 / +0.100       +0.128 / +0.078         +0.649 / +0.076
global route, edges short      none                  none                    none
top wire length                1,956,401 um          n/a                     1,935,340 um
tile wire length               318,050 um            304,224 um              304,224 um
insertion, top registers       2.176 ns              2.296 ns                2.129 ns
power, whole block             39.6 mW               43.6 mW                 43.3 mW
power, one tile                4.447 mW              4.817 mW                4.817 mW
IR drop, tile / top            0.024% / 0.109%       0.027% / 0.114%         0.027% / 0.105%
tile utilization               57.95%                57.89%                  57.89%
top placed instances           26,017                26,279                  26,288
=============================  ====================  ======================  =====================

The flat figures of both grades, and the last change to the top (its port
buffers), are in run 018.
