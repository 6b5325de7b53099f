037: first release run of 1.7, and the row top's tile clock pins
=================================================================

Three clean checkouts of commit ``0c0da29``, each with ``build/`` empty and
a clean environment (``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``HOME``
only), ran the release commands side by side::

    make signoff GRADE=135 SIGNOFF_ARGS=--release      (first checkout)
    make signoff SIGNOFF_ARGS=--release                (second checkout)
    make signoff SLOTS=12 SIGNOFF_ARGS=--release       (third checkout)
    make handoff SLOTS=12                              (third checkout)

The 12-slot derivative passed whole (42.5 minutes, exit 0). The two others
exited 2 on two faults, after every sign-off run had given SIGNOFF PASS
with the release bars, the row top's included::

    SIGNOFF PASS ssc_top_row: 31 passed; not applicable: frozen, rebuilt, faults

Every final DEF equalled its release's, and the row top's equalled run
036's (``8d6019fe05ce``).

The mask comparison needed KLayout's Python
-------------------------------------------

Both two-row commands stopped in the ECO's mask comparison::

    eco/gds_layers.py build/grade135/ssc_top/final/ssc_top.gds ... --out build/grade135/checks/map_resend/masks.txt
    /bin/bash: line 1: eco/gds_layers.py: Permission denied

The recipe ran the script through ``PYTHON_EXE``, which the machine's own
environment sets and the clean one did not. The recipe now takes the
``python3`` on ``PATH`` where ``PYTHON_EXE`` is not set; that one has
KLayout's Python module too. Release 1.6's run had kept the machine's
environment.

The row top's tile clock pins were 0.113 ns apart
-------------------------------------------------

The row's own checks stopped on the first flat timing run::

    Flat timing of ssc_top, func mode, slow corner
      clock_skew_pins_ns                   0.113
    FAIL clock_tree: skew 0.113 ns between the tile clock pins, share 0.10 ns

The plan's share for the six tile clock pins is 0.10 ns of the 0.6 ns of
skew (release 1.5's row: 0.042 ns). The middle tiles ``u_tile2`` and
``u_tile3``, nearest the end of the trunk, came 0.11 ns early at the slow
corner; at the fast corner the pins were 0.051 ns apart. The tree stage had
left them 0.065 ns apart on estimated wires (3.371 to 3.436 ns with the
tiles' insertion delay), with three pads ahead of each middle tap, two of
them delay cells; routing and sign-off's slow-corner capacitance spread them
further. Run 036 had run the whole sign-off of this layout but not its own
checks, which were left to the release run.

The fix is a step of the ECO stage on the routed database
(``flow/ssc_top/eco_tile_pins.tcl``), which the row's settings turn on with
``ECO_TILE_PIN_TOLERANCE = 0.02``. It times the tile clock pins on the
extraction with the slow corner's 1.12x capacitance, and for each pin more
than 0.02 ns before the latest it tries every choice of sizes from
``TOP_PAD_BUFFERS`` for the pads ahead of that tile's tap, keeping the
latest arrival that does not pass the latest pin. The taps stay as built,
so that every pin keeps the same driver and slew. From the stage's report::

    tile clock pins at the slow corner: 2.675 to 2.776 ns, spread 0.102 ns
      u_tile2/clk   2.675 to 2.727 ns, pads buf_4,dlygate4sd1_1,dlygate4sd3_1 to dlygate4sd1_1,buf_4,dlygate4sd3_1
      u_tile3/clk   2.682 to 2.732 ns, pads buf_4,dlygate4sd1_1,dlygate4sd3_1 to dlygate4sd1_1,buf_4,dlygate4sd3_1
      u_tile5/clk   2.737 to 2.760 ns, pads buf_2,dlygate4sd1_1 to buf_4,dlygate4sd1_1
    after the pads: 2.727 to 2.776 ns, spread 0.049 ns, 5 pads resized

(pads listed from the tap back). No choice of the four pad cells lands the
middle tiles nearer without passing the latest pin. The stage's setup
repair then ran as before, to the same +0.311 ns on its extraction. The
two-row tops do not set the tolerance, and the 115 MHz base top's ECO stage
came out with run 027's DEF again (``482bf7a6fa18``).

Sign-off of the new final layout (DEF ``20e361df0bb6``), run in the working
tree with the release bars, and its own checks, all of which passed::

    figures: power_mw=31.74 period_ns=8.695 setup_slack_ns=0.12632 hold_slack_ns=0.052498
    SIGNOFF PASS ssc_top_row: 31 passed; not applicable: frozen, rebuilt, faults
    sram power: PASS, 31.740 mW within 33.700 mW on sign-off's measure, 41.676 mW within 42.157 mW with the counted SRAMs

=================================  ============  ============  ============
Flat timing, tile clock pins       Run 036       Now, slow     Now, fast
                                   layout, slow
=================================  ============  ============  ============
earliest pin (``u_tile2``)         2.584 ns      2.636 ns      1.080 ns
latest pin                         2.697 ns      2.697 ns      1.110 ns
skew between the pins (0.10)       0.113 ns      0.061 ns      0.030 ns
clock skew through the hierarchy   0.364 ns      0.312 ns      0.169 ns
=================================  ============  ============  ============

The record in ``runs/signoff.csv`` takes the new power (31.7399 mW) and cell
area (465,187 um2).

Power by class after the new layout
-----------------------------------

``checks/power_groups.py`` on this sign-off's power table and netlist,
against release 1.5's row top (run 035):

=============================  ============  ============  ==========
Class                          Row 1.5       Row 1.7       Difference
                               (mW)          (mW)          (mW)
=============================  ============  ============  ==========
tiles                          24.264        24.264        0
registers                      2.230         2.241         +0.011
clock gates                    0.036         0.035         -0.001
clock trunk and register tree  1.080         0.733         -0.347
pads ahead of the clock taps   0.599         0.183         -0.416
clock taps                     0.383         0.293         -0.090
leaf trees                     1.768         1.040         -0.728
spare cells                    0.112         0.006         -0.106
repair on the broadcast nets   0.934         0.964         +0.030
repair, other nets             1.353         1.415         +0.062
hold buffers                   0.002         0.001         -0.001
logic                          0.603         0.565         -0.038
total                          33.364        31.740        -1.624
=============================  ============  ============  ==========

The clock trunk, pads, taps, leaf trees and spare cells took 1.69 mW
less, and the repair buffers 0.09 mW more. Against the two-row top of
release 1.4 (30.935 mW, run 035) the row still spends 0.805 mW more: its
repair buffers on the 5.5 mm spine take 1.32 mW more than the two-row
top's, and its clock trunk, pads, taps and leaf trees 0.63 mW less.

A second release run followed from the commit with both fixes (run 038).
