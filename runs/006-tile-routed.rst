006: first routed tile and its sign-off
=======================================

This was the first run of ``ssc_tile`` from the placed database of run 001
through the clock tree, routing, fill, GDS and the timing views, followed by
the whole sign-off. Every check passed, but the tile came out 3.3 points under
its utilization target, so the outline was derived again (run 007).

Commands::

    make final-tile abstract-tile
    signoff run signoff/ssc_tile.toml -j 4 --out build/signoff/tile_final_1

Settings
--------

These went into the tile's flow before the run, each from a trap that the
clock tree or routing of IHP's kit is known to hold:

* Routing tracks on the cells' own grid (0.48 um across, 0.42 um up, on
  Metal1 to Metal5), and global-route adjustments of 0.65 on Metal2 and 0.15
  on Metal3 and Metal4. With Metal5 left to the grid, Metal3 is the only
  horizontal signal layer and keeps most of its capacity.
* Clusters of at most 8 sinks and 200 um between tree buffers, for the
  Liberty fanout limit of 8 that binds the tree too.
* The SDC read again after the tree, so that port budgets count from the
  built tree, then repair at the slow and fast corners with a hold margin of
  0.1 ns for the SRAM's inputs. No buffering against crosstalk.
* Antenna repair after global routing and after the router, and plain fill
  cells (the kit's decap cells break M1.b).
* Four threads from here on, so that runs repeat.

The changed tracks and adjustments moved the placement a little. Placed
setup slack went from +0.299 to +0.334 ns.

Results
-------

======================  ===================================================
Stage                   Result
======================  ===================================================
clock tree              162 buffers, latency 0.69 to 0.90 ns, 112 hold
                        buffers after the tree
global route            162 tracks over on 137 gcell edges at first, none
                        after two extra rounds
router                  58 violations after the first pass, 0 at the end
antennas                9 nets after the router, mended with 17 jumpers and
                        1 diode, then 0
sign-off, slow setup    +1.301 ns
sign-off, fast hold     +0.071 ns
clock skew, latency     0.120 ns, 0.778 ns (slow)
IR drop                 0.025% (limit 1.0%)
DRC, LVS                clean
======================  ===================================================

The sign-off's only failures were the open items of the tile, which no longer
failed::

    FAIL  slack        42 of 43 items passed, 163 s
            fail pending/*: nothing fails under the pending row ssc_tile:slack: remove the row

What the run decided
--------------------

The placement line of the sign-off read ``utilisation_pct 54.69``. The target
is 58%, and the floorplan check allows 2 points either side. The core had
been sized for a growth of 1.3 from the synthesized logic to the finished
tile, which is what scan, the tree and repair usually add. The measured growth
was 1.17 (119,342 um2 synthesized, 139,665 um2 routed). Setup repair added no
buffers at any stage, since the tile met its clock with room. The plan's rule
is that the
outline shrinks when the cells come out smaller, so ``TILE_LOGIC_GROWTH``
became 1.17. The core then needs 135 rows instead of 143, and the tile is
989.76 x 517.86 um instead of 989.76 x 548.10 um. The top's spine gains the
60 um that the two tile rows give up.

The tree builder also spent skew on timing, which it planned at up to
0.155 ns. The SRAM's clock came 0.22 ns before the last register, close to
the tile's skew share of 0.25 ns, which counts the SRAM too. Run 007 builds a
balanced tree instead.

The first timing views were written from this run (989.76 x 548.10 um). The
fast view has the fast clock-to-output (``res_valid`` 0.48 ns, against
1.15 ns in the slow view).
