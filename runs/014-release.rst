014: release 1.0, make signoff with the release bars from a clean checkout
==========================================================================

This is the release run of release 1.0. It rebuilt both levels from a fresh
clone of commit ``c1bb825``, with an empty build folder and an empty home,
through synthesis, placement, clock trees, routing, the ECO stage, fill and
GDS, ran the whole sign-off of the tile and then of the top with the release
bars, and then every own check, including the view check, which built the
hand-off views. It decided that the release repeats the layouts of runs 011
and 012 exactly and passes with nothing open.

Command::

    make signoff SIGNOFF_ARGS=--release

::

    SIGNOFF PASS ssc_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top: 31 passed; not applicable: frozen, rebuilt, faults
    make signoff exit 0 after 11 minutes

The run took 11 minutes on this machine, with no other job beside it. The
top's DRC decks took 393 s, against 1,358 s in run 012, when other runs
shared the machine. The record check of both levels found every main figure
within 2% of ``runs/signoff.csv``, and the goals check found both die areas
within their goals.

Figures
-------

=====================================  ==============================================
Figure                                 Run 014
=====================================  ==============================================
tile: setup slow, hold fast            +1.341 ns, +0.024 ns
top: setup slow, hold fast             +0.636 ns, +0.100 ns
flat, func: setup slow, hold fast      +0.672 ns, +0.023 ns
flat, shift: setup slow, hold fast     +3.988 ns, +0.023 ns
clock insertion, slow and fast         2.359 ns, 1.036 ns
clock skew, slow (shares)              0.203 ns (0.122 tile, 0.094 top, 0.081 pins)
die area, tile and top                 512,305 um2, 3,972,817 um2
outline, channels                      2,818.80 x 1,409.40 um (2.0000:1), 29.76 um
tile utilization                       58.0%
wire, tile and top                     318,050 um, 1,956,401 um
power, workload (typical)              4.447 mW a tile, 39.6 mW in all
IR drop, tile and top                  0.024%, 0.109%
scan chains                            0 to 5: 670, 6 to 9: 661, 10: 658, 11: 544
states against the model, RTL          5,190 in 11 runs, 12 more cut by a reset
DRC, LVS, antennas                     clean at both levels
=====================================  ==============================================

Every figure equals the one of runs 011 to 013. The bench, the mutants (93%
and 90% at the top, 97% and 85% in the tile) and the coverage gave the same
results, and the accumulator proof passed.

The top's worst setup path is the start command from the sequencer to the
tiles, not a path in the blend as run 012 had it. ``cmd_start`` reaches
tiles 5 and 2 through two ``sg13g2_buf_1`` fan-out buffers (about 161 fF and
126 fF, slews of 1.0 ns and 0.8 ns), and the tile's model asks for 3.18 ns
of setup at that pin. The slot map to the tiles follows at +0.862 ns and the
blend's worst path at +1.212 ns. From the top's sign-off report
(``timing/func/slow_1p08V_125C/setup.rpt``)::

    Startpoint: u_sequencer.cmd_start$_DFF_PP0_
    Endpoint: u_tile5 (rising edge-triggered flip-flop clocked by clk)
                                            0.6357   slack (MET)

    Startpoint: u_sequencer.cfg_slot_map[1]$_DFFE_PP0P_
    Endpoint: u_tile5 (rising edge-triggered flip-flop clocked by clk)
                                            0.8622   slack (MET)

    Startpoint: u_blend.select_weight[10]$_DFFE_PP_
    Endpoint: u_blend.product_high[55]$_DFFE_PP_
                                            1.2118   slack (MET)

The flat timing's worst path (+0.672 ns, in
``build/checks/flat/func_slow/setup.rpt``) is the same start command, traced
on into the feeder's read address register of tile 5
(``u_tile5/u_feeder.read_addr[8]``). The tile's worst (+1.341 ns, in the
tile's ``timing/func/slow_1p08V_125C/setup.rpt``) is the SRAM read into a
lane's coefficient register.

Hand-off views
--------------

The view check built all 21 views in ``build/handoff`` and passed at both
levels, with the same per-group differences as run 013 (at most 0.021 ns
against the tolerance of 0.025 ns). The views are not committed.

Not checked: metal density, crosstalk, current density and
electromigration, capture with ``test_mode`` high at the functional clock,
and the insertion delay of ``fabric_clk``.
