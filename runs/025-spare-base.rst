025: base layouts with spare cells at both grades
=================================================

This run built new layouts of the tile and the top at 115 and 135 MHz from
release 1.3's RTL, with the spare clusters of the plan's section Spare
cells and metal-only ECO placed by ``flow/spares.tcl`` after global
placement, and signed off all four with ``--record``. The layouts are the
base of the map re-send ECO (run 026). All four give SIGNOFF PASS, with the
top's power goal of each grade, and the base top's own checks pass at both
grades (``make own-checks CHECKED_TOP=base``).

Spares
------

The script logged, in the tile and the top of each grade::

    [INFO FLW-0964] spare cells: 192 in 8 clusters (2 x 4, 225 x 177 um), 64 tie cells, every point of the band within 143 um of a cluster
    [INFO FLW-0964] spare cells: 432 in 18 clusters (1 x 18, 157 x 253 um), 144 tie cells, every point of the band within 149 um of a cluster

The counts below are sign-off's ``placed_cells``: standard cells, without
fillers, the SRAM and the tile instances, with the spares and their ties
given apart.

==============================  ===============  ===============  ===============  ===============
Cells                           tile 115         tile 135         top 115          top 135
==============================  ===============  ===============  ===============  ===============
placed, release 1.3             10,965           10,834           26,260           26,701
placed, release 1.4 base        11,291           11,110           26,984           27,144
of which spares / ties          192 / 64         192 / 64         432 / 144        432 / 144
function's cells                11,035 (+70)     10,854 (+20)     26,408 (+148)    26,568 (-133)
spares against 1.3's cells      1.8%             1.8%             1.6%             1.6%
==============================  ===============  ===============  ===============  ===============

The function's cells move by a few tens of cells, as between any two runs
of the flow. In the tile, 19 of the 70 are clock buffers for the spare
flops (below). Over the block there are 6 x 256 + 576 = 2,112 spare and tie
cells.

Utilization and area
--------------------

Sign-off's utilization of the tile counts cells and the SRAM over the
core. The tile keeps release 1.3's 147 rows and outline.

======================  ==============  ==============
Tile                    115 MHz         135 MHz
======================  ==============  ==============
release 1.3             58.02%          57.77%
release 1.4 base        58.76%          58.46%
cell area               143,777 um2     142,229 um2
                        (1.3: 140,043)  (1.3: 138,885)
======================  ==============  ==============

The spares and ties take 8 x 357 = 2,858 um2, 0.57 points. The rest of the
0.74 and 0.69 points are the spare flops' clock buffers and the ordinary
spread between runs. Both stay within a point of 58%.

Timing
------

Slack in ns from the sign-off runs, against release 1.3 (run 023). The
shift and capture modes share their figures.

=================  ===========  ===========  ===========  ===========
Check, top         115, 1.3     115, 1.4     135, 1.3     135, 1.4
=================  ===========  ===========  ===========  ===========
setup func slow    +1.022       +0.559       +0.243       +0.165
setup func typ     +2.847       +2.853       +1.581       +1.757
setup func fast    +3.608       +3.523       +2.319       +2.333
setup test slow    +5.386       +4.731       +1.679       +2.325
hold func fast     +0.082       +0.084       +0.071       +0.062
hold func typ      +0.151       +0.168       +0.131       +0.135
hold func slow     +0.255       +0.277       +0.247       +0.268
=================  ===========  ===========  ===========  ===========

=================  ===========  ===========  ===========  ===========
Check, tile        115, 1.3     115, 1.4     135, 1.3     135, 1.4
=================  ===========  ===========  ===========  ===========
setup func slow    +1.235       +1.226       +0.152       +0.138
hold func fast     +0.067       +0.064       +0.067       +0.016
=================  ===========  ===========  ===========  ===========

The top's worst setup check at the slow corner is now a recovery check of
the compute reset at both grades, from ``u_rst_sync.second`` through the
reset's buffer tree to ``u_blend.read_pointer[1]`` (115 MHz) and
``u_sequencer.step_group[1]`` (135 MHz), a path that the new placement
lengthened. Its cause was not looked into further, since it passes at both
grades. The tile's worst hold check at 135 MHz is
the removal check of ``rst_n`` at ``u_feeder.read_addr[8]``, 16 ps.

Correction, from release 1.5: the recovery path above is the first path of
the setup report, which lists the asynchronous group first, and has
+4.3 ns at 115 MHz. The worst setup check is the sequencer's
``cfg_slot_map[8]`` into tile 5 at 115 MHz (+0.559 ns on this base top) and
the blend's multiply into ``product_low[54]`` at 135 MHz (+0.165 ns), as
``timing/func/slow_1p08V_125C/sta.tsv`` of each run gives them.

Power
-----

=========================  ===========  ===========  ===========  ===========
mW, typical corner         115, 1.3     115, 1.4     135, 1.3     135, 1.4
=========================  ===========  ===========  ===========  ===========
top in all (goal)          29.350       30.926       32.895       34.548
                           (33.7)       (33.7)       (37.0)       (37.0)
top: clock tree            2.975        2.872        3.448        3.510
one tile in all            3.769        4.044        4.179        4.428
tile: clock tree           0.489        0.714        0.492        0.688
tile: spare cells          --           0.039        --           0.046
=========================  ===========  ===========  ===========  ===========

The spare flops cost more than the plan's estimate. Their own clock pins
take 4.9 uW each, as the review found (finding M4), but in a tile the eight
flops sit at the cluster centres, away from the lanes' registers, and the
tree builder gave them 19 more buffers and their wires: 0.20 to 0.23 mW a
tile, 1.2 to 1.4 mW over the six tiles. In the top the 18 flops stand among
the spine's registers, and its tree did not grow. Each grade stays inside
its goal, by 2.8 and 2.5 mW.

A tile with the spare flops' clock pins tied low instead was tried. The
flow's own constraint check stopped at repair::

    Warning: There are 8 unclocked register/latch pins.
      spare_0_flop/CLK
    [ERROR FLW-0951] check_setup found untimed ports, endpoints or clocks

and sign-off's ``constrained`` check applies the same rule, so the flops
stay on the clock.

Static IR drop: tile 0.025% (115) and 0.029% (135), top 0.129% and
0.118%, against 0.024%, 0.025%, 0.090% and 0.106% in release 1.3.

What failed
-----------

* The first sign-off of the 135 MHz tile failed ``parasitics``: "1 of 11153
  loaded nets have no or partial parasitics (unrouted or open?):
  spare_4_low_0". The routing and LVS checks passed on the same layout. The
  router had written one path of that tie net backwards, ending on the
  first point of the net's first path, and the extraction, which reads the
  DEF, did not join the two, so the tie's output was cut off from its
  eight loads. The final DEFs now go through ``flow/def_paths.py``, which
  turns such two-point paths round so that each starts on the wire already
  written (22,542 paths in that tile). The shapes are the same. The tile's
  next sign-off passed ``parasitics``.
* The first spare mix had no diode and a spare flop without a scan input.
  The review (findings M1 and M5) added two diodes a cluster and made the
  flop ``sg13g2_sdfrbpq_1``, and the base was built again.
* The floorplan check of the landing run failed with "8 scan flops are on
  no chain": the spare scan flops. It now counts them apart, as the scan
  check does.

Not checked: the tile's 192 spares in an ECO, since only the top's were
used (run 026).
