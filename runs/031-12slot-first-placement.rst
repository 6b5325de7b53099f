031: first placement and route of the 12-slot derivative
=========================================================

This run built the 12-slot derivative for the first time, from the patched
copy of the RTL (``make SLOTS=12 place-tile place-top``, then
``final-tile`` and ``final-top TILE_VIEWS=final``). It sized the outline
before the review of the plan's section 12-slot derivative, whose findings
T1 to T4 came before the closure runs. Both levels were placed, routed and
finished with the released scripts and settings, changed only in the tile's
SRAM and width and in the top's pins, which are placed by edge from the
tiles and the spine.

Sizes
-----

The tile's floorplan script and the top's logged::

    [INFO FLW-0902] logic 120581 um2, SRAM 263946 um2, core 1040.16 x 672.84 um (178 rows), die 1049.76 x 680.40 um
    [INFO FLW-0903] SRAM u_sram.u_macro at 132.48 3.78, MX
    [INFO FLW-0973] tile 1049.76 x 680.40 um, die 3239.28 x 1619.64 um
    [INFO FLW-0974] spine 230.58 um high from y = 680.40, 746913 um2
    [INFO FLW-0975] top cells 348711 um2, spine utilization 46.7%

==========================  ======================  ======================
Figure                      Tile                    Top
==========================  ======================  ======================
outline                     1,049.76 x 680.40 um    3,239.28 x 1,619.64 um
area against the goal       714,257 / 725,000 um2   5,246,467 / 5,300,000 um2
synthesized                 9,919 cells, 676 flops  21,145 cells, 3,937 flops
utilization after the tree  57.9% (target 58%)      spine 46.7% at synthesis
spare clusters              10 (2 x 5)              17 (1 x 17)
==========================  ======================  ======================

The floorplan check of the placed tile passed (``make
check-floorplan-tile SLOTS=12``): placed logic 140,260 um2, 1.163 times
the synthesized, SRAM MX, no cell in its keep-out, every pin on the north
edge over its lane.

Worst paths by class
--------------------

``make SLOTS=12 paths TILE_VIEWS=final``: the placed tile with ideal
clocks and the top after global routing with the tree built, at the slow
corner.

==========================  =====  ===========  ===================================================
Class                       Paths  Worst (ns)   Path
==========================  =====  ===========  ===================================================
tile: SRAM read             50     +0.431       ``A_DOUT[63]`` to ``g_lane[3].coefficient[15]``
top: blend                  44     +0.783       weight select to the 48x17 multiply's high half
top: other registers        2      +0.873       decoder's ``header_slot[3]`` to ``map_ready[0]``
top: control to the tiles   4      +1.027       ``cmd_start`` to ``u_tile0``
==========================  =====  ===========  ===================================================

Every one of the tile's 50 worst paths is the SRAM read. In the routed
tile the worst is the same path at +0.436 ns: 7.692 ns from ``A_CLK`` to
``A_DOUT[63]`` with 5% OCV (7.33 ns in Liberty at a clock slew of
0.069 ns and 9 fF), 0.322 ns of setup and 0.261 ns of uncertainty, with
the coefficient register's clock 0.008 ns ahead of the SRAM's. The
plan's budget gives +0.52 ns for this path. The decoder's twelve-slot
check (``map_ready``) has 0.87 ns in hand.

Congestion
----------

The top's global route ends with every gcell edge within its tracks. 2,748
edges stay over the adjusted capacity by 4,269 tracks, Metal5 carries 62%
of its capacity, and the tightest spot is the mouth of the channel beside
``u_tile4`` (135% of what detailed routing can fill, on 0.8% of the die).
The tile's route uses 17% of its capacity, 89% at the tightest spot. Both
routed without a violation.

.. image:: pictures/ssc_top_12slot_placed.png
   :width: 600

The placed top: the six tiles in two rows and the spine between them.

What it decided
---------------

* The tile width of 1,050 um stays: the tile is 1.5% and the top 1.0%
  under their area goals, the top is 2.000 to 1, and the tile reaches 57.9%.
* The SRAM read is the tile's limit, with about 0.4 ns in hand at
  115 MHz. No 135 MHz grade of the derivative is planned.
* The first routed top closed in the flow at +0.819 ns setup and
  +0.080 ns hold. Its sign-off and the slack table that compares the two
  are in run 032.
