028: first placement and global route of the row derivative
===========================================================

This run placed the row derivative ``ssc_top_row`` for the first time
(``make place-top TOP_LAYOUT=row TILE_VIEWS=final``), on the released
115 MHz tile's views, with the fixes of the review's findings D1 to D9 in
the scripts: ten-micron channels and a spine of 45 rows, the scan and test
pins on the north edge, the tiles' drivers held at the middle of the row,
the blend's result select held at its west end, and two control chains a
net. The floorplan script logged::

    [INFO FLW-0973] tile 909.60 x 563.22 um, die 5537.60 x 737.10 um, 4081765 um2
    [INFO FLW-0974] spine 170.10 um high from y = 563.22, 941946 um2
    [INFO FLW-0975] top cells 340236 um2, spine utilization 36.1%
    [INFO FLW-0992] 176 cells held at x = 2769 um in 7 rows
    [INFO FLW-0992] 132 cells held at x = 3322 um in 7 rows
    [INFO FLW-0964] spare cells: 552 in 23 clusters (1 x 23, 241 x 170 um), 184 tie cells, every point of the band within 147 um of a cluster
    [INFO FLW-0982] 16 control nets to the tiles, 96 buffers of sg13g2_buf_8

The held groups also take the tie cells of the held registers' reset pins,
which carry their registers' names (1 of the reset synchronizer's 3, 80 of
the broadcast's 160 and 65 of the blend's 132).

Worst paths by class
--------------------

The placed top's worst setup path of each class, at the slow corner with
ideal clocks (``build/ssc_top_row/place/func/worst.tsv``). Distance is the
path's span between its ends.

==================================  ======================  ======================  ========
Class                               First placement (ns)    Second placement (ns)   Span, um
==================================  ======================  ======================  ========
inside the blend                    +0.184                  +0.100                  1,307 /
                                                                                    1,883
refill FIFO to decoder              +0.789                  +1.037                  1,578
input stage to broadcast            +0.829                  (above +1.77)           2,510
``sens_data`` to the input stage    +1.007                  +1.272                  2,620
``wgt_valid`` to the sequencer      +1.087                  +0.621                  2,895
tile 0's results to the blend       +1.674                  (above +1.77)           3,019
tile 5's chain to ``scan_out``      +1.689                  +1.698                  2,519
sequencer to tile 5 / tile 0        +1.777 / +1.795         +1.735 / +1.767         2,443
``stat_error`` from the decoder     +1.778                  +1.695                  2,407
==================================  ======================  ======================  ========

The first placement's worst path ran from the blend's weight register,
which the first anchor list held at the blend's west end with the result
select, through the first stage of the 48x17 multiply at the blend's east
part: its output drove 158 fF of wire. The weight register takes no tile
output, so the review's finding D3 does not call for holding it. The
second placement lets it go with the multiply, and that path is gone from
the list. Its worst path is now the blend's weight select from ``grid``,
+0.100 ns with ideal clocks and buffers that repair had not yet sized,
which the tree and the repair after it take to +1.08 ns at global route.

Every path to a tile pin stays at or above +1.73 ns, and the broadcast from
the held registers and the results into the held select are above the
list's last entry. The placement therefore keeps the drivers held.

Global route
------------

The global route of the second placement, after the clock tree and its
repair, left no gcell edge over its tracks, and detailed routing started
from it::

    [INFO GRT-9010] 6945 gcell edges exceed the adjusted capacity by 12709 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (3283.2, 705.6) (3312.0, 737.1) um: 112% of what detailed routing can fill; 1.7% of the die is above 100%.

==========  ====================  ====================
Layer       Row derivative        Two-row top (1.4)
==========  ====================  ====================
Metal2      45.7%                 13.2%
Metal3      80.7%                 37.1%
Metal4      31.8%                 37.6%
Metal5      75.3%                 57.5%
==========  ====================  ====================

The usage is of the adjusted capacity. The spine's horizontal layers carry
about twice the two-row top's share, as the review's finding D4 expected.
The tightest spot is at the north edge above the held result select, where
its 48 inputs from the six tiles turn into the blend. The flow's timing at
global route was +1.08 ns for setup and +0.09 ns for hold.

The detailed router finished with no violation, so the spine stays at 45
rows and the channels at 9.60 um.

What failed
-----------

The first global route stopped in ``flow/ssc_top/global_route.tcl``
(GRT-0067, a region outside the die): the script took the spine's upper
edge from the upper tile row and fell back to the die's edge in database
units, not microns, when there was none. It now converts both edges, which
leaves the two-row top's region as it was.

Picture
-------

.. image:: pictures/ssc_top_row_placed.png
   :width: 700

The second placement (``make pictures-row-placed TOP_LAYOUT=row``): the six
tiles in one row, the spine along the north edge with the top's cells
(green) and the 23 spare clusters (salmon), and the held cells in yellow
with their nets: the drivers of all six tiles at the middle and the result
select at x = 3,322 um.
