035: where the row top spends its power, and the changes judged at the tree
==========================================================================

Release 1.5's row top is 33.364 mW on sign-off's measure and 43.30 mW with
the counted SRAMs, against the counted goal of 42.157 mW (run 034). Its
six tiles are the two-row top's, so the whole difference lies in the top's
own cells. This run split both tops' sign-off power tables by the names
that the layout scripts and the repairs give their cells, found what the
row pays for, and judged each change at the clock tree and at global
routing with an estimate of the top's own power, before any routing.

Power by class
--------------

``checks/power_groups.py`` now also gives a table by layout class. With
``--netlist``, each repair buffer is traced back through other repair
buffers to the cell or port that drives its net, so that the buffers of the
broadcast (from ``u_broadcast.op_data``) and of the control nets (from the
sequencer's commands, the reset synchronizer, the control chains and the
test ports) count apart::

    python3 checks/power_groups.py build/signoff/ssc_top_map_resend/power/instances.tsv \
      --netlist build/signoff/ssc_top_map_resend/layout/final.v
    python3 checks/power_groups.py build/signoff/ssc_top_row/power/instances.tsv \
      --netlist build/signoff/ssc_top_row/layout/final.v

=============================  ============  ============  ==========
Class                          Two-row 1.4   Row 1.5       Difference
                               (mW)          (mW)          (mW)
=============================  ============  ============  ==========
tiles                          24.264        24.264        0
registers                      2.171         2.230         +0.059
clock gates                    0.035         0.036         +0.001
clock trunk and register tree  0.669         1.080         +0.411
pads ahead of the clock taps   0.580         0.599         +0.019
clock taps                     0.460         0.383         -0.077
leaf trees                     1.170         1.768         +0.598
spare cells                    0.088         0.112         +0.024
repair on the broadcast nets   0.396         0.934         +0.538
repair on the control nets     0.000         0.000         0
other repair buffers           0.660         1.353         +0.693
hold buffers                   0.000         0.002         +0.002
logic                          0.445         0.603         +0.158
total                          30.935        33.364        +2.429
=============================  ============  ============  ==========

The repair buffers' power is mostly the switching of the long wires that
they drive. The other repair buffers of the row are those of the write bus
(``u_packet_decoder.wr_data``, 0.564 against 0.286 mW) and of synthesized
logic on long nets (0.484 against 0.156 mW). The leaf trees and the tap
trees behind the register taps are the largest part that a layout can
change. Tracing each tap's sinks in the released layout showed why:

==========  =========  ========================  ==========================
Tap         Registers  Working registers span    With the spare flops
==========  =========  ========================  ==========================
clk_tap_1   25         1,282 to 1,349 um (18)    132 to 1,576 um
clk_tap_3   64         2,443 to 2,760 um (60)    1,821 to 2,760 um
clk_tap_5   6          3,691 to 3,928 um (3)     3,498 to 3,983 um
clk_tap_6   4          4,495 um (1)              4,220 to 4,713 um
==========  =========  ========================  ==========================

The 23 spare flops, one every 240 um along the spine, drew each tap's tree
out over the whole slice. The tree builder made 36 buffers for the 25
registers of ``clk_tap_1``.

The power estimate
------------------

``make power-estimate ESTIMATE_STAGE=cts`` (or ``grt``) reads the stage's
database at the typical corner with the pin activity of the top's last
sign-off power run (``activity/activity.tcl``), estimates the wires, and
writes the power of every instance in the columns of sign-off's table, so
that the same class table follows. It annotated 92,453 of 93,288 pins
from release 1.5's run, and the rest, the new repair buffers among them,
are propagated. It refuses a file that annotates under half of the pins
(seen with an activity file of the ports alone: ``only 0 of 93386 pins``).
On release 1.5's own layout it gives 7.58 mW after the tree and 7.90 mW
after global routing, against sign-off's 9.10 mW for the same cells: the
registers read 0.74 mW lower and the repair buffers 0.4 mW lower. We used
it only to compare layouts of the same netlist.

Changes judged after the tree
-----------------------------

Each change was tried on the same placed database (the clock tree stage
alone, in a copy), and its estimate read after the tree:

==============================================  ========  =======  =============
Change                                          Estimate  Saving   Tap skew, pads
                                                (mW)      (mW)
==============================================  ========  =======  =============
release 1.5                                     7.576              0.083 ns, 88
A: spare flops on the nearest gated tree, step  7.220     0.356    0.082 ns, 75
counters held at the middle, no setup margin,
slow-corner wire capacitance, slew margin 70%
A, tree builder's -max_skew 0.05 ns             7.688     -0.468   0.075 ns, 109
A, tree builder's -max_skew 0.15 ns             7.220     0        0.082 ns, 75
A, trunk and register tree on sg13g2_buf_8      6.988     0.232    0.101 ns, 94
A, leaf repeaters 400 um apart, not 200         6.975     0.245    0.102 ns, 84
A, delay cells allowed among the pads and taps  6.653     0.567    0.204 ns, 37
B: A with the last three, the taps kept to      6.213     1.363    0.159 ns, 44
buffers, strong drivers for the slew margin
==============================================  ========  =======  =============

The bound on the tree builder's skew was left at 0: 0.05 ns cost power and
0.15 ns changed nothing. With delay cells the taps became delay cells too
and the skew doubled, so the taps keep to buffers (``TOP_TAP_SIZES``). A
slew margin of 70% in the repair kept every net under 0.75 ns but put 789
repair cells on the broadcast nets against 370 (0.66 to 0.74 mW). Sizing
up the drivers that repair leaves over 0.75 ns does the same for the long
nets at less cost (``flow/strong_drivers.tcl``): 669 drivers after the
tree, 159 of them with no larger size and buffered instead, and 111 after
global routing.

After global routing the estimate of B came to 6.612 mW against release
1.5's 7.902 mW, by class:

=============================  ==========  ==========
Class                          Release 1.5 B
                               (mW)        (mW)
=============================  ==========  ==========
registers                      1.490       1.501
clock trunk and register tree  1.066       0.707
pads ahead of the clock taps   0.607       0.214
clock taps                     0.387       0.362
leaf trees                     1.830       1.034
repair on the broadcast nets   0.676       0.718
other repair buffers           1.178       1.231
logic and the rest             0.668       0.845
total                          7.902       6.612
=============================  ==========  ==========

The layout went on to routing with B. The figures of the routed layout
and its sign-off are in run 036.
