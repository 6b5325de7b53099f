040: first layouts of the row at 135 MHz
========================================

The row at 135 MHz was laid out with ``make final-top GRADE=135
TOP_LAYOUT=row TILE_VIEWS=final`` on the released 135 MHz tile (final DEF
``7d4ab2da1dcb``), with the kit's via resistances of run 039 in every stage.
The row at 115 MHz was laid out beside it with the same flow. Both took
about two minutes to the routed database.

Placement, tree and global route
--------------------------------

At 135 MHz the repair after the tree ended at +0.259 ns on the placement
estimate and the repair after global routing at +0.304 ns on its estimate,
both with the slow corner's 1.12 capacitance factor. Global routing left
7,338 gcell edges over their adjusted capacity by 13,675 tracks, every one
with free tracks, so no edge overflowed. The tree stage balanced the top's
registers to within 0.138 ns and the six tile pins, with each tile's own
insertion delay, to within 0.078 ns. The power estimate of the top's own
cells, with the pin activity of a sign-off power run of this layout, was:

=============================  ==========  ============
Class                          After the   After global
                               tree (mW)   route (mW)
=============================  ==========  ============
registers and clock gates      1.760       1.776
clock trunk and register tree  0.787       0.928
pads ahead of the clock taps   0.226       0.270
clock taps                     0.346       0.365
leaf trees                     0.905       0.961
repair on the broadcast nets   0.831       0.878
other repair and hold buffers  1.302       1.408
logic and spare cells          0.659       0.665
tiles' pins                    0.005       0.006
total                          6.821       7.257
=============================  ==========  ============

The estimate reads about 16% under sign-off's table (8.694 mW on the
final layout, run 041), as it did at 115 MHz.

The tile clock pins after routing
---------------------------------

On the first routed layout the ECO stage read the tile pins 0.204 ns apart
on the extraction, the two middle tiles early::

    tile clock pins at the slow corner: 3.051 to 3.256 ns, spread 0.204 ns
    after the pads: 3.051 to 3.256 ns, spread 0.204 ns, 2 pads resized

The pads of tiles 2 and 3 were already the largest delay cells of the
list, so resizing could not move them. Timing the same pins on the three
stages' wires shows where the spread came from:

====================  ===============  ======
Wires                 Pins (ns)        Spread
====================  ===============  ======
placement estimate    2.915 to 2.983   0.068
global route          3.108 to 3.303   0.195
extraction            3.051 to 3.301   0.250
====================  ===============  ======

The placement estimate counts no via and no detour, so the long clock
lines to the outer tiles came out later than the tree stage had seen.
The pins are now balanced again after global routing on its estimates,
and an early pin may take up to two new pads where resizing falls short
(``flow/ssc_top/eco_tile_pins.tcl``).

The second layout found a fault in that balance: where every size of the
pads with a new pad passed the latest pin, the choice kept the sizes as
they were, so the pin overshot, and each ECO round padded every pin
later (3.19, 3.33, 3.45, 3.54 ns over the rounds). The choice now takes
the earliest landing when none stays below the latest pin, the balance
makes a second pass because each pad on the trunk moves the other pins a
little, and an ECO round balances the pins only when they are more than
0.05 ns apart, half their share.

Slow drivers on the routed database
-----------------------------------

After the strong-driver pass at global routing no driver had a slew over
0.75 ns on the estimate, but the first ECO round found 806 over it on the
extraction. On the nets over 50 fF the extraction carries 1.29 times the
estimate's capacitance at the median (``_09150_``: 239 fF estimated, 399 fF
extracted), because detailed routing adds steps and detours that the
guides do not have. The ECO stage's rounds size them up on the
extraction: 806, 13 and 0 drivers over the limit in the three rounds.

Sign-off of the second layout
-----------------------------

Sign-off's timing group passed on the second layout
(``2ce2a257b738``)::

    figures: period_ns=7.407 setup_slack_ns=0.10907 hold_slack_ns=0.044356

against +0.149 ns and +0.046 ns in the ECO stage's last extraction. Its
worst setup path is a sensor input into the fill buffer at the west end,
``sens_data[15]`` to ``u_input_stage.g_buffer[1].entry[255]``, which has
the 3.5 ns input delay and 3.6 ns left in the period. The layout with the
balance fixed went on to run 041.
