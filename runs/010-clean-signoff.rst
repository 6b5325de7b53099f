010: make signoff from a clean checkout
=======================================

This run rebuilt both levels from a fresh clone of commit ``d0e979f``, with
an empty build folder, through synthesis, placement, clock trees, routing,
fill and GDS, ran the whole sign-off of the tile and then of the top, and
then the project's own checks and the accumulator proof. It decided that the
release flow repeats: every figure equals the ones of runs 007 and 008, and
the sign-off's record check found the tile's figures within 2% of
``runs/signoff.csv``.

Command::

    make -k signoff

The run took 47 minutes on this machine, most of it in the two DRC decks.
No target failed.

Sign-off::

    SIGNOFF PASS ssc_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS ssc_top: 31 passed; not applicable: frozen, rebuilt, faults

The project's own checks:

====================================  ==========================================================
Check                                 Result
====================================  ==========================================================
scan shift, tile                      1 chain, patterns out after exactly the traced length
scan shift, top                       12 chains (0 to 5 through the tiles), the same
four-state reset, RTL and netlists    21 control outputs known in all 617 samples after reset
flat timing, func, slow               setup +1.099 ns, hold +0.195 ns, across the tile edge
                                      +1.461 ns setup
flat timing, func, fast               setup +3.474 ns, hold +0.050 ns
flat timing, shift, slow and fast     setup +3.943 and +6.761 ns, hold +0.195 and +0.050 ns
clock insertion through the levels    2.256 ns slow, 1.016 ns fast (limit 5.9 ns)
clock skew, all registers             0.169 ns slow (limit 0.6 ns): 0.137 in a tile, 0.102
                                      over the top's registers, 0.032 between the tile pins
top outline, channels, margins        3,059.28 x 1,529.64 um (2.0000:1), 29.76 um, north
                                      28.98 um
pin sides, both levels                every pin on its edge, every tile's pins face the spine
TopMetal2 spacing (TM2.bR)            closest pair of wide lines 20.00 um apart
tile utilization                      58.1% (target 58%)
accumulator bound                     k-induction passed on z3
====================================  ==========================================================

No SDC limits the slew of clock paths, so the clock slews (0.160 ns worst
at the slow corner) are reported and not judged.

Not checked: metal density (the configuration does not ask for it), and the
top's GDS against the one signed off in run 008 byte for byte, since the
stream carries its write date. The run's parasitics, netlists and GDS stay in
the build folder and are not committed.
