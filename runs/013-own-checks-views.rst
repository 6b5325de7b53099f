013: own checks, hand-off views and their check on the 910 um tile
==================================================================

This run took the layouts of runs 011 and 012 through the project's own
checks, built the hand-off views and held them to the layouts. It decided
that the narrower floorplan keeps every target that the sign-off command
does not measure, and that the views agree with the layouts they came from.

Commands::

    make own-checks formal TILE_VIEWS=final
    make test-own-checks-views TILE_VIEWS=final
    make test-own-checks-layout TILE_VIEWS=final
    make test-pin-table

``check-views`` runs ``make handoff`` first, so the views were built in the
same run. Every target passed.

Own checks
----------

====================================  ==========================================================
Check                                 Result
====================================  ==========================================================
scan shift, tile                      1 chain of 670 flops, patterns out after exactly that length
scan shift, top                       12 chains: 0 to 5 of 670 (the tiles), 6 to 9 of 661, 10 of
                                      658, 11 of 544 on ``fabric_clk``
four-state reset, RTL and netlists    21 control outputs known in all 617 samples after reset
bound checkers, RTL                   0 of 11 runs failed, 5,190 states equal to the model's,
                                      342 gated edges in every full update of every tile
flat timing, func, slow               setup +0.672 ns, hold +0.158 ns, across the tile edge
                                      +0.672 and +0.601 ns
flat timing, func, fast               setup +3.550 ns, hold +0.023 ns
flat timing, shift, slow and fast     setup +3.988 and +6.912 ns, hold +0.158 and +0.023 ns
clock insertion through the levels    2.359 ns slow, 1.036 ns fast (limit 5.9 ns)
clock skew, all registers             0.203 ns slow (limit 0.6 ns): 0.122 in a tile, 0.094
                                      over the top's registers, 0.081 between the tile pins;
                                      0.126 ns fast
top outline, channels, margins        2,818.80 x 1,409.40 um (2.0000:1), channels 29.76 um
pin sides, both levels                every pin on its edge, every tile's pins face the spine
TopMetal2 spacing (TM2.bR)            47 wide lines, closest pair 20.00 um apart
tile utilization                      58.0% (target 58%)
pin table                             ``doc/pins.rst`` equal to the final top
accumulator bound                     k-induction passed on z3
====================================  ==========================================================

The worst hold at the fast corner (+0.023 ns) is inside a tile, the
feeder's read address into the SRAM, which the tile's own sign-off put at
+0.024 ns. The worst setup crosses the tile edge, from a tile's result
register to the blend's select register, and is within 0.04 ns of the top's
own sign-off figure. The clock slews (0.154 ns worst at the slow corner) are
reported and not judged, since no SDC limits them.

The path named for the worst setup was wrong. The flat worst path runs from
the sequencer's start command into the feeder's read address register of
tiles 5 and 2, the same start command that sets the top's own figure
(corrected in run 012). The blend's worst path follows at +1.211 ns. From
the flat timing check's report of the same layout
(``build/checks/flat/func_slow/setup.rpt``)::

    Startpoint: u_sequencer.cmd_start$_DFF_PP0_
    Endpoint: u_tile5/u_feeder.read_addr[8]$_DFFE_PN0P_
                                         0.672   slack (MET)

Views
-----

``make check-views`` passed at both levels. The LEF outlines and all 224
tile pins and 167 top pins agree with the final DEFs in name, direction,
layer, edge and shape, every Liberty file has the LEF's pins, and the top's
netlist has every pin its SPEF connects. The top's models against the routed
top's own timing, at an input slew of 0.15 ns and a load of 10 fF:

=====================================  ==========  ==========
Group                                  Slow        Fast
=====================================  ==========  ==========
sensor and weight inputs (160 arcs)    -0.021 ns   -0.020 ns
``act_ready`` (4 arcs)                 +0.000 ns   +0.000 ns
refill inputs (264 arcs)               -0.021 ns   -0.020 ns
``act_valid``, ``act_data`` (84 arcs)  -0.003 ns   -0.001 ns
``sens_ready``, ``wgt_ready``          -0.001 ns   -0.001 ns
``refill_ready``                       +0.001 ns   +0.001 ns
``stat_error``                         -0.001 ns   -0.001 ns
=====================================  ==========  ==========

The tolerance is 0.025 ns. The setup figures of the long west and north
inputs are the closest to it: the model is about 20 ps optimistic at this
slew and more at slower ones (about 27 ps at 0.5 ns, seen on the earlier
outline), because the timing model's tables carry the input wire's delay
at one slew only.

Bad inputs
----------

``make test-own-checks-views`` made three bad views from the good ones, and
the check refused each for its own reason::

    moved_pin: refused, FAIL pin_shapes: 1 LEF pins differ from the DEF: cfg_slot_map[0] (LEF has Metal2 at 454.300 562.500 um, not in the DEF)
    dropped_arc: refused, FAIL timing: slow sensor_weight_in: dropped_arc.lib has 0 setup_rising arcs with rise_constraint for sens_valid setup rise from clk
    slowed_arc: refused, FAIL timing: fast act_out: model differs from the routed top by +0.100 ns at act_valid late rise from clk, tolerance 0.025 ns

``make test-pin-table`` moved ``clk`` in a copy of the DEF, and the pin table
check failed on its row. ``make test-own-checks-layout`` passed its 14 cases,
as in run 004.

Review findings
---------------

The findings of the review of what had landed are closed as follows.

==========================  ===========================================================
Finding                     Closed by
==========================  ===========================================================
states against the model    checkers bound into the RTL compare every state written
                            back with the model's (``make bound-checks``, testbench
                            documentation, section Bound checkers); RTL runs only
clock gating                the gate checker counts 342 gated edges in every update of
                            every tile and none while idle; ``make test-bound-checks``
                            shows it failing on a gate held open and one closed early
tile port budgets           the shift entry for the scan ports comes first in the
                            tile's configuration, with a comment on each mode's budget
README picture              ``flow/picture.tcl`` hides the grid and draws the tiles,
                            the spine's cells and the clock trunk (``make pictures``)
unsupported claim           the sentence on a coarser bump array was removed; IR was
                            analysed again at the new die's 233 bumps (run 012)
==========================  ===========================================================

Not checked: metal density, crosstalk and current density, and the tile's
SPEF against its netlist (the view check reads the top's only).
