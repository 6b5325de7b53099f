026: metal-only map re-send ECO at both grades
==============================================

This run made the map re-send change of the interface specification
(section Errors) as a metal-only ECO on the routed base tops of run 025,
with ``make final-eco`` at each grade, and signed off the ECO's tops with
``--record``. Both give SIGNOFF PASS, with ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0, and every own
check of the ECO's tops passes (``make own-checks formal``).

The change
----------

Proving the base and the patched synthesis equal register by register
found exactly the two registers of the plan::

    u_packet_decoder.stat_error[2]
    u_packet_decoder.stat_error[3]

The patch (``eco/map_resend/patch.sv``), synthesized onto the spare types
with its paths held to 2 ns, has 39 cells at both grades: 13 ``a22oi``, 10
``xnor2``, 2 ``xor2``, 3 ``inv``, 3 ``nor2``, 2 ``nor3``, 2 ``mux2`` and one
each of ``nor4``, ``nand2``, ``nand3`` and ``nand4``.

Spares used
-----------

From the ECO stage's report (``5_eco.rpt``):

====================================  ====================  ====================
Figure                                115 MHz               135 MHz
====================================  ====================  ====================
patch cells on spares                 39                    39
spare buffers that split a fanout     4                     1
clusters used                         1 to 5 (of 0 to 17)   9 to 14
decoder's registers at x              about 200 to 830 um   about 1,880 to 1,990 um
tie cells left without load           8                     8
spare diodes used                     0                     0
nets touched, of which rerouted       107, 23               103, 19
sign-off ``nets_rerouted`` (goal      120                   121
200)
====================================  ====================  ====================

The placer put the decoder in the west half of the spine at 115 MHz and in
its middle at 135 MHz, and the patch took the spares of the nearest five or
six clusters. The register outputs that gained a load over the fanout limit
of 8 were split by spare buffers: ``header_bank`` at both grades (8 and 4
loads moved) and three ``header_map`` bits at 115 MHz, where the base
already loaded them with seven or eight pins. A net that only gained loads
kept its wire and got a branch, and only the nets that lost a pin (the
flags' old data nets, the used spares' tie nets and the split nets) were
routed again from scratch.

Timing
------

The patch's own paths, from the ECO stage's timing of the extracted layout
at the slow corner::

    115 MHz  +1.970 ns  u_packet_decoder.header_bank to u_packet_decoder.stat_error[3]
    135 MHz  +0.707 ns  u_packet_decoder.header_bank to u_packet_decoder.stat_error[3]
             buf_2 (split), inv, a22oi, xnor2, nor2, nand4, mux2: 5.45 ns after the register's 0.49 ns

The plan estimated +1.1 ns at 135 MHz. The path has seven stages, not ten,
but the XNOR in cluster 10 drives 94 fF to the NOR2 in cluster 13, about
470 um away (1.0 ns). Hold through the patch is +0.365 and +0.462 ns.

Sign-off of the base and the ECO's top, slack in ns (shift and capture
share their figures):

=================  ===========  ===========  ===========  ===========
Check, top         115, base    115, ECO     135, base    135, ECO
=================  ===========  ===========  ===========  ===========
setup func slow    +0.559       +0.537       +0.165       +0.155
setup func typ     +2.853       +2.813       +1.757       +1.574
setup func fast    +3.523       +3.500       +2.333       +2.210
setup test slow    +4.731       +4.725       +2.325       +2.322
hold func fast     +0.084       +0.085       +0.062       +0.062
hold func typ      +0.168       +0.171       +0.135       +0.136
hold func slow     +0.277       +0.282       +0.268       +0.269
=================  ===========  ===========  ===========  ===========

The worst setup check at the slow corner stays that of run 025 at both
grades. It lost 22 and 10 ps to the rerouted neighbours. Run 025's
correction says which paths these are.

Flat timing through the hierarchy, from the own checks, at the slow corner
(fast in parentheses):

==================================  ================  ================  ================  ================
Figure                              115, base         115, ECO          135, base         135, ECO
==================================  ================  ================  ================  ================
setup, func                         +0.590            +0.569            +0.140            +0.140
hold, func (fast)                   +0.066            +0.066            +0.013            +0.013
setup, capture                      +4.223            +4.216            +1.815            +1.782
``clk`` insertion (5.9 ns)          2.559 (1.117)     2.566 (1.126)     2.758 (1.214)     2.769 (1.218)
``clk`` skew (0.6 ns)               0.214             0.214             0.420             0.430
skew in a tile / top / tile pins    0.117 / 0.124 /   0.117 / 0.124 /   0.241 / 0.184 /   0.241 / 0.193 /
(0.25 / 0.25 / 0.1)                 0.052             0.052             0.041             0.042
``fabric_clk`` insertion            1.291             1.293             1.491             1.492
==================================  ================  ================  ================  ================

The ECO changes no clock wire's cells or sinks (sign-off's ``clock_tree``
item), and ``clk`` insertion moves by a few picoseconds through the
rerouted neighbours of the tree.

Masks
-----

``make eco-masks`` compared the base and the ECO's GDS files:

==============================  ==================  ==================
Layer, ECO against base         115 MHz             135 MHz
==============================  ==================  ==================
cell layers (Activ to Cont)     unchanged           unchanged
Metal1                          139 via landings    142 via landings
Via1                            139 vias            142 vias
Metal2                          179 um2             213 um2
Via2                            366 vias            371 vias
Metal3                          1,008 um2           1,284 um2
Via3                            218 vias            315 vias
Metal4                          523 um2             451 um2
Via4                            214 vias            324 vias
Metal5                          1,523 um2           1,230 um2
TopVia1 to TopMetal2            unchanged           unchanged
==============================  ==================  ==================

The areas are those of the exclusive or of the two layouts' wires on the
layer, and the via counts those of via instances added or removed.
Sign-off's frozen check holds ``base_layers``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree`` at zero changes, and TopVia1 to
TopMetal2 at zero changes on their wires and vias.

Power, IR and function
----------------------

Power on the workload is 30.935 mW at 115 MHz (base 30.926) and 34.554 mW
at 135 MHz (base 34.548). IR drop is as in the base. Every bench run passes
on the patched RTL and on the ECO's netlists from random starts: the eleven
released cases and ``map_resend``, which begins with the whole ``errors``
case (sign-off allows twelve runs), and ``crossing`` in its patched form.
The twelve released cases also pass on the patched RTL in the landing
checks (``eco/map_resend/released.json``). Mutants catch 29 of 30 and 19 of
20 at both grades. The survivors are those of release 1.3 (the SRAM's read
enable and the feeder's busy term). One mutant was drawn in the patch's
lines, ``header_map[3]`` stuck at 1 in the re-send compare, and
``map_resend`` caught it at both grades. The decoder-bound proof passes on the patched decoder with the
patched harness, and refuses the released decoder (``make
test-eco-formal``).

What failed
-----------

* The first patch, synthesized with its paths held to 4 ns, came out ten
  stages deep, and ``header_bank`` drove 14 loads against the fanout limit
  of 8: setup -1.473 ns at 115 MHz. Held to 2 ns, the patch became the
  seven-stage compare tree above, and the ECO stage now splits any register
  output that the patch takes over the limit with a spare buffer.
* Holding the new wires to Metal2 and Metal3 (global route and router) was
  tried to keep the Via3 to Metal5 masks. The incremental global route took
  wires off 43 neighbouring nets, which came back as long Metal2 runs and
  broke the antenna rule at 11 pins. Three rounds of spare diodes left 4, so
  the ECO uses every routing layer.
* The first sign-off counted 8 cells removed: the ECO had cut the outputs of
  the tie cells whose loads it took, and a cell with no connection drops
  out of the netlist. The ties now keep their nets.
* ``[frozen] layers`` first named the changed layers. Sign-off holds the
  layers that it names unchanged, so it failed on Metal1 to Metal5, and the
  configuration now names the grid's layers.
* The ECO's power and IR checks first found no workload run, since the
  ECO's bench names its runs after the patched cases' folder too
  (``case=workload,cases=cases``). Each top's configuration now names its
  own.

Not checked: an antenna repair with a spare diode on a real violation
(none occurred), and the tile's spares in an ECO.
