045: the kit's extra DRC rules and the strict antenna deck on every shipped layout
==================================================================================

A sign-off run with ``--release`` leaves the kit's extra DRC rules out on a
design of over 10,000 cells (590 rules run), and sign-off's antenna check
does not see nets that cross a hardened tile's edge. Neither had run on the
shipped layouts since their last change. This run ran both on every shipped
layout.

Extra DRC rules
---------------

The whole sign-off, without ``--release``, so that all 862 rules ran, on
the release builds of run 042 and on the new row at 135 MHz of run 044,
each level in a run of its own:

======================  ================  ==========================  ============  =======
Level                   Final DEF         Verdict                     DRC time (s)  Markers
======================  ================  ==========================  ============  =======
``ssc_tile``, 115 MHz   ``ca5c6267d65d``  SIGNOFF PASS, 30 passed     1,254         0
``ssc_tile``, 135 MHz   ``7d4ab2da1dcb``  SIGNOFF PASS, 30 passed     1,338         0
``ssc_tile_12slot``     ``98b07ea2f83b``  SIGNOFF PASS, 30 passed     1,936         0
ECO top, 115 MHz        ``6772bc1f7b19``  SIGNOFF PASS, 32 passed     3,222         0
ECO top, 135 MHz        ``69e6e52a8636``  SIGNOFF PASS, 32 passed     3,138         0
row top, 115 MHz        ``7ba1941ee4f8``  SIGNOFF PASS, 31 passed     8,032         0
row top, 135 MHz        ``4c45d9fdf8a8``  SIGNOFF PASS, 30 passed     5,500         0
``ssc_top_12slot``      ``b62d6c43c612``  SIGNOFF PASS, 31 passed     3,420         0
======================  ================  ==========================  ============  =======

The run of the row at 135 MHz was made on run 044's build, a copy of the
release build without the locked limits' folder, so its lock check had
nothing to compare (N/A) and it counts 30 checks; run 046's sign-off of the
same layout passed the lock check. Each top's DRC holds its tiles as black
boxes checked by the tile's own run,
so the tile rows above cover the tiles' layout. The runs ran side by side
with the release run of this release and with each other, so their times are
on a loaded machine. A run on release 1.8's row at 135 MHz
(``300779472eca``) was stopped in its DRC once run 044 had replaced that
layout. The base two-row tops (``482bf7a6fa18`` and ``464b2eef89c9``), which
are not products, were not run with the extra rules.

Strict antenna deck
-------------------

``make strict-antenna`` builds the stricter copy of the kit's antenna deck
in the build folder and runs it on the shipped top's GDS with the tiles and
their SRAMs merged in (plan, section Antennas across the tile edge)::

    strict antenna: PASS, 0 markers, limit 200       (ECO top, 115 MHz)
    strict antenna: PASS, 0 markers, limit 200       (ECO top, 135 MHz)
    strict antenna: PASS, 0 markers, limit 200       (row top, 115 MHz)
    strict antenna: PASS, 0 markers, limit 200       (row top, 135 MHz, run 044's layout)
    strict antenna: PASS, 0 markers, limit 200       (12-slot top)
    strict antenna: PASS, 0 markers, limit 200       (base two-row top, 115 MHz)
    strict antenna: PASS, 0 markers, limit 200       (base two-row top, 135 MHz)

On the row at 115 MHz the deck took 15 min 54 s and 2.0 GB on one core,
although it was given two threads, and the others took 30 to 32 minutes on
the loaded machine. A report with no marker carries no ratio, so a copy of
the strict deck with its limits lowered to 50 and 5 ran once on the row at
115 MHz outside the target. Its worst gate is an ``sg13g2_a22oi_1`` at
(3313.8, 573.5) um, about 10 um above a tile's top edge, at a ratio of
199.82 against 200, and a gate inside the first tile's outline whose net
belongs to the top reaches 193.8, so the deck does see the nets across the
tile edge. No via stack reached 5. The other products' worst ratios were not
measured.

``make test-strict-antenna`` builds a GDS with two ``sg13g2_inv_1`` cells
from the kit, a 500 um Metal2 wire on one's input and the other as its
driver joined only on Metal3::

    FAIL Ant.b_Metal2 ratio 413.73 over 200 at (0.715, 0.960) um
    strict antenna: FAIL, 12 markers, 12 over the limit, worst ratio 413.73 (Ant.b_Metal2) at (0.715, 0.960) um, limit 200
    strict antenna: PASS, 0 markers, limit 200       (the kit's own deck on the same GDS)
    strict antenna: FAIL, cannot read .../truncated.lyrdb: unclosed token: line 353, column 4

The kit's own deck passes the wire that the strict copy refuses, which is
the gap the copy closes. A kit deck that the copy's substitutions no longer
match stops the target before it runs (tested on an edited copy of the
deck).

No marker was found, so no antenna ECO was needed.

Not checked
-----------

The worst ratios of the products other than the row at 115 MHz. A marker
inside a tile would be located at one of its six placements only, and that
placement's mirrored and rotated arithmetic was tested on a hand-edited
report. Density rules were not run, as in every earlier release.
