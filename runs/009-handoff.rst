009: hand-off views of both levels
==================================

This run collected the hand-off views in ``build/handoff`` from the signed-off
layouts of runs 007 and 008, and wrote the top's LEF, its Liberty models at
the slow and fast corners and the SDC of both modes. Nothing was rebuilt::

    make handoff TILE_VIEWS=final NUM_CORES=3 \
      -o build/ssc_top/final/ssc_top.def -o build/ssc_tile/final/ssc_tile.def

The two ``-o`` keep make away from the layouts, so the views are those of the
databases that sign-off passed. The whole target took 12 s.

Parasitics
----------

The SPEF files are copied from each level's sign-off run, not extracted
again. Sign-off extracts the final layout once and writes it for each corner
with the capacitance scaled (``*C_UNIT 1.12 PF`` at slow, ``0.88 PF`` at
fast), and the top was signed off on those files. The rule takes them only if
the run's report holds the hash of the final DEF, which both levels' reports
did. The top's models were written from the same files, one corner a session.

Clock-to-output in the views
----------------------------

We checked ``act_valid`` against ``clk`` in both models and against the timer
on the final top, with the same constraints and parasitics, one corner
loaded, a sharp clock edge and no external load. Figures are in ns.

=============================  ==========  ===========  ==========  ===========
Arc                            Slow model  Timer, slow  Fast model  Timer, fast
=============================  ==========  ===========  ==========  ===========
earliest rise                  3.571       3.571        1.435       1.435
latest fall                    3.814       3.811        1.552       1.551
earliest rise, 5% OCV          n/a         3.392        n/a         1.363
latest fall, 5% OCV            n/a         4.001        n/a         1.628
=============================  ==========  ===========  ==========  ===========

The fast model keeps the fast clock-to-output. Both models match the timer
without derating, and the tile's fast model does the same (``res_valid``
0.500 ns in the model and in the timer). The views therefore carry no
on-chip variation, and the integration notes tell the chip to derate them.

The views' sessions warned that path exceptions with ``-through`` or ``-to``
are left out of the models. The exceptions concerned are the bounds between ``clk`` and ``fabric_clk``,
which apply only to paths between registers inside the block. Every arc of
the model runs between a port and one clock, so none crosses between them.

Constraints
-----------

The SDC files were written with both corners loaded, as the flow does, so
each port budget names one register near the mean clock arrival at both
corners. Sign-off picks one at each corner. For ``act_valid`` and
``refill_data[0]`` the registers chosen differ from sign-off's by less than
1 ps of clock arrival at either corner.

Files
-----

::

    13856994 ssc_tile.gds        49498154 ssc_top.gds
      122483 ssc_tile.lef          121203 ssc_top.lef
     1156042 ssc_tile.v           3357196 ssc_top.v
      823788 ssc_tile_slow.lib     580235 ssc_top_slow.lib
      830135 ssc_tile_typ.lib      588021 ssc_top_fast.lib
      830654 ssc_tile_fast.lib   28870773 ssc_top_slow.spef
     9947087 ssc_tile_slow.spef  28870773 ssc_top_fast.spef
     9947087 ssc_tile_fast.spef     81160 ssc_top_func.sdc
                                    81185 ssc_top_shift.sdc

Open and unchecked
------------------

* The top's GDS in ``build/ssc_top/final`` was written again after the
  sign-off run, from the same DEF. Its hash is not the one that sign-off
  recorded. Two copies written since then differ only in their date records,
  which suggests the same holds for the signed file, but that file is gone.
* The tile's models were written from the flow's own extraction, not from
  sign-off's scaled files. The top was signed off on these models.
* The top's LEF and models have not been read by a chip-level run. The LEF
  has 165 signal pins with antenna data and the supply pins on TopMetal2.
