016: first closure of the 135 MHz grade
=======================================

The first attempt at 7.407 ns applied the plan's fixes as first written:
a 0.4 ns SRAM clock lead in the tile and a chain of ``sg13g2_buf_8`` along
the spine on each control net to the tiles (``flow/ssc_top/control_nets.tcl``).

Commands::

    make final-tile abstract-tile GRADE=135
    make final-top GRADE=135 TILE_VIEWS=final
    make signoff-tile GRADE=135

Control nets
------------

The first version of the script grouped the tile pins by net and found 43
nets, 96 buffers, where 16 nets were expected. Global placement had already
buffered the nets with pairs of ``sg13g2_inv`` repeaters, which split each
net's tile pins over several nets. The script now moves each tile pin back
to the nearest net above it with the driver's polarity and deletes the
repeaters that then drive nothing::

    [INFO FLW-0983] 78 tile pins moved back to their driver's net, 35 placement repeaters deleted
    [INFO FLW-0982] 16 control nets to the tiles, 48 buffers of sg13g2_buf_8

The routed top then had +0.528 ns setup and +0.084 ns hold in the flow's
own report, and global routing left no gcell edge over its tracks.

The outline moved
-----------------

Synthesis at 7.407 ns upsized the tile's cells, and the floorplan script,
which sizes the core from the synthesized area, gave it 148 rows: the tile
became 909.60 x 567.00 um, every tile pin moved up by 3.78 um and the top's
spine lost a row. The new abstract check (``checks/grade_lefs.tcl``) shows
it::

    FAIL ssc_tile: size 909.6 BY 563.22 against 909.6 BY 567
    FAIL ssc_tile: pin cfg_slot_map[0] has other shapes, such as Metal2 434.3 566.28 434.5 567 (1 against 1)

The 135 MHz grade now keeps release 1.0's 147 rows (``TILE_ROWS``), and the
floorplan script says so::

    [INFO FLW-0904] 148 rows from the area, 147 kept from the released outline

Sign-off of the tile
--------------------

On the 567 um tile, sign-off passed every check that it reached, with the
SRAM read as the worst path at +0.367 ns. The run was stopped at DRC,
because the outline was wrong.

The lead was too large
----------------------

The review of the plan's section Speed grades (design review, S1) showed
that the plan measured the SRAM against its designed lead instead of as
skew, which let the shares reach 0.75 ns against the specification's
0.6 ns. A lead of 0.4 ns alone is more than the tile's share of 0.25 ns.
The read path needs about 0.15 ns, so the lead was cut to 0.2 ns, and the
SRAM counts in the skew at its real arrival, as in release 1.0 (run 017).

==============================  =====================  ======================
Figure                          Run 015                This run
==============================  =====================  ======================
tile setup                      +0.06 (flow)           +0.367 (sign-off)
tile outline                    909.60 x 567.00        909.60 x 567.00, then
                                                       147 rows again
SRAM lead built, slow           0.09 ns                0.395 ns
top setup, routed (flow)        n/a                    +0.528
top hold, routed (flow)         n/a                    +0.084
control nets buffered           by repair              16 nets, 48 buf_8
==============================  =====================  ======================

Not run: the top's sign-off and the flat check on this layout.
