008: the top on the routed tile's views, to GDS and its whole sign-off
======================================================================

This run rebuilt ``ssc_top`` from synthesis to GDS on the routed tile's own
views (LEF, Liberty at three corners) and GDS, and ran the top's whole
sign-off on it. It follows run 005, whose clock tree, routing and ECO
settings it keeps.

Commands::

    make final-top TILE_VIEWS=final
    signoff run signoff/ssc_top.toml --record -j 6 --out build/signoff/ssc_top

``TILE_VIEWS=final`` makes the top take ``build/ssc_tile/abstract`` and
merge ``build/ssc_tile/final/ssc_tile.gds``, which carries the SRAM's layout,
into its GDS. ``make signoff`` builds the top this way. From synthesis to
GDS the flow took about 70 s on six threads.

Changes on the way
------------------

* The scan stitch failed at placement::

      [ERROR FLW-0934] chain scan_in[10] to scan_out[10] has no flop with a reset outside a synchronizer's first stage

  With the new placement the last fifth of the snake, in the upper part of
  the spine, held only operand flops, which have no reset. A piece of the
  snake without a flop that can end a chain now swaps its nearest flop with
  the nearest one outside that can, from a piece that keeps another. Chain
  10 now ends on ``u_blend.grid[1]``.
* The tile's slow view gives its insertion delay as a table over the slew at
  its clock pin (0.77 to 1.26 ns). The balance reads it at the slew that
  reaches each tile, where the placed tile's view had given zero.
* Sign-off found one tile output over its capacitance limit::

      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tile0/res_data[18] 304.8 fF (at most 300)

  Extraction reads long nets a few percent above the estimates that repair
  works on, so repair now keeps 10% of each limit in hand (``CAP_MARGIN``).
* The first balance on these views left the six tile pins 0.088 ns apart at
  the slow corner, mostly because the last pad, which drove the pin, had a
  different size in each branch and so a different slew. Pads now go ahead
  of the tap, every tile pin is driven by its own ``sg13g2_buf_8``, and the
  pins came to 0.062 ns apart.

Clock tree
----------

The balance, on placement estimates at the slow corner::

    [INFO FLW-0946] tile insertion delay 0.766 to 1.255 ns over the clock pin's slew, from the slow view
    [INFO FLW-0947] 33 pad buffers ahead of the taps of clk
    [INFO FLW-0948] top registers of clk within 0.100 ns at the slow corner, latest branch 2.192 ns

On the routed layout, each tile's registers counted at the tile's pin plus
its insertion delay from its view:

==========  ========================  ==================  =====================
Corner      Top registers, mean       Tile clock pins     Tile pin plus
            (spread)                  (spread)            insertion
==========  ========================  ==================  =====================
slow        2.080 ns (0.112)          1.296 to 1.359 ns   2.076 to 2.139 ns
fast        0.918 ns (0.040)          0.577 to 0.594 ns   0.919 to 0.936 ns
==========  ========================  ==================  =====================

Routing
-------

Global routing left 1 gcell edge over the adjusted capacity by one track,
and none over its tracks. Detailed routing ended with no violations; it
found 112 antenna violations and cleared them with 96 jumpers and 21
diodes. The ECO stage read 1.523 ns of setup and 0.104 ns of hold on the
routed database with the flow's constraints, and had nothing to repair.

Sign-off
--------

The whole run took 29 minutes, most of it in the DRC decks, and passed::

    PASS  drc          3 of 3 items passed, 1751 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ssc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==============================  =====================  ==========================
Figure                          Run 005, placed tile   Run 008, routed tile
==============================  =====================  ==========================
setup slack, slow               +1.885 ns              +1.438 ns
hold slack, fast                +0.102 ns              +0.090 ns
latency of ``clk``, slow        2.05 ns                2.11 ns
skew over the top's registers   0.105 ns               0.102 ns
port skew                       0.050 ns               0.056 ns
clock-pin slew, typical         48 ps                  50 ps
router violations, antennas     0, 0                   0, 0
DRC, LVS                        not run                0 markers, passed
power, workload                 not run                38.9 mW
IR drop, worst rail             not run                0.107% (1.28 mV)
cell area, placed cells         n/a                    439,878 um2, 26,513
==============================  =====================  ==========================

The power counts each tile with the 4.378 mW of the tile's own run, so the
six tiles give 26.3 mW of the 38.9 mW. The drop is taken at the 264 bumps
that the plan defines (section Power). Its worst point is the first
buffer below register tap 6, at x = 2,370 um in the spine. The levels
check took the tile's whole run, which passed on the same GDS and RTL.
Sign-off wrote its main figures to ``runs/signoff.csv``.

Sign-off's antenna check reads the LEF, which states nothing for the tiles'
pins, and the kit's antenna deck counts a diode that only a higher metal
joins. We therefore also ran a stricter copy of the kit's deck on the top's
GDS, tiles included, in which such a diode does not protect its gate. It
took 16 minutes and left no marker in any of its 31 rule categories, so the
1,032 diodes at the tile inputs and 295 at the gates that the tiles drive
hold.

Open and unchecked
------------------

* Timing at this level takes the tile as its Liberty views. The flat timing
  and clock checks of the project cover both levels together.
* The DRC run left the tiles to the tile's own run and did not check metal
  density, which the configuration does not ask for.
* The clock balance works on placement estimates at the slow corner. On the
  routed layout the six tile pins are 0.062 ns apart at the slow corner,
  against their share of 0.1 ns.
