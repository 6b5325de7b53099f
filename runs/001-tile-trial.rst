001: first synthesis and placement of the tile
==============================================

This was the first run of ``ssc_tile`` at full size (four lanes) through
synthesis, floorplan, scan swap, global placement, scan stitch and detailed
placement, on the first committed tile RTL. It decided the planned size of
the tile and the placement density.

Commands::

    make place-tile check-floorplan-tile test-floorplan-tile equiv-tile early-tile

The density trial ran ``make place-tile`` in scratch folders, each with
``TILE`` set to the folder and ``TILE_CONFIG`` to a settings file that
includes ``flow/ssc_tile/config.mk`` and sets ``PLACE_DENSITY``.

Synthesis
---------

The tile came out smaller than planned: 9,825 cells against the estimate of
about 14,000, and 119,300 um2 of standard cells against 161,500 um2. The
planned size is corrected from these figures, and nothing was added to the
RTL to reach the old ones. The netlist has 670 flops.

=================  =====  =================  =====
Cell               Count  Cell               Count
=================  =====  =================  =====
sg13g2_nand2_1     1,533  sg13g2_nor2b_1       445
sg13g2_xnor2_1     1,098  sg13g2_buf_1/2/4     415
sg13g2_a21oi_1/2   1,095  sg13g2_inv_1/2       379
sg13g2_nor2_1/2    1,069  sg13g2_xor2_1        359
sg13g2_nand2b_1      959  sg13g2_or2_1/3       240
sg13g2_dfrbpq_1/2    670  sg13g2_and2/3/4      133
sg13g2_o21ai_1       562  sg13g2_a21o_1        122
sg13g2_a22oi_1       557  sg13g2_nand3/3b/4    123
other (8 types)       67  SRAM                   1
=================  =====  =================  =====

With the growth of 1.3 and 58% utilization, the floorplan script derived a
core of 980.16 x 540.54 um (143 rows) and a tile of 989.76 x 548.10 um::

    [INFO FLW-0902] logic 119342 um2, SRAM 150102 um2, core 980.16 x 540.54 um (143 rows), die 989.76 x 548.10 um
    [INFO FLW-0903] SRAM u_sram.u_macro at 102.72 3.78, MX

Placement density
-----------------

At the first density of 0.6 the placed timing missed by 0.092 ns, on a
single endpoint. The path runs from a lane's carry-save register to the
reduction's 38-bit add, 36 cells deep::

    Startpoint: g_lane[3].u_lane.sum_register[1]$_DFF_P_
    Endpoint: u_reduce.total[37]$_DFF_P_
         3    0.081    0.519    0.658    0.658 ^ g_lane[3].u_lane.sum_register[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                                        -0.092   slack (VIOLATED)

The first hop carries 81 fF, because lane 3 sits at the east end and the
reduction in the middle. A lower density spreads the lanes further under
their coefficient bits and makes this path longer, and a higher one pulls
them towards the middle. We ran the same netlist at four densities:

=======  =========  ========  ============  ==========  ==========================
Density  WNS (ns)   TNS (ns)  HPWL (um)     Scan (um)   Lane 0 / lane 3 mean x (um)
=======  =========  ========  ============  ==========  ==========================
0.50     -0.615     -1.758    301,111       17,528      227 / 782
0.60     -0.092     -0.092    280,938       15,714      274 / 743
0.70     +0.299     0.000     263,109       15,404      297 / 720
0.80     +0.372     0.000     248,542       13,877      320 / 708
=======  =========  ========  ============  ==========  ==========================

The lane positions are the mean x of each lane's registers. Lane 0's
coefficient bits span x = 113 to 282 um and lane 3's 708 to 876 um. We took
0.7. The step to 0.8 gained only 0.07 ns, and leaves less room for the clock
tree and hold buffers in the middle of the tile. To see that 0.7 routes, a
scratch build went on through the clock tree and routing (``make
route-tile``): the first global routes overflowed on 17 gcell edges, the
router finished with no violation, and the clock slack after repair was
+0.914 ns. That build is not a sign-off result.

Placed result
-------------

At density 0.7, the slow corner with ideal clocks, the scan flops, the clock
gate, 5% derates and 0.261 ns of setup uncertainty:

=====================  ==========================================
Figure                 Value
=====================  ==========================================
WNS, TNS               +0.299 ns, 0.000 ns
worst path             ``g_lane[3].u_lane.sum_register[3]`` to ``u_reduce.total[37]``, 35 cells
hold (fast corner)     -0.609 ns, into the SRAM's ``A_DIN`` from the write register, before any hold repair
instances              10,676, with the SRAM
placed logic           135,694 um2 (1.137 times the synthesized area)
utilization            53.9% placed, 57.6% expected after the tree
scan chain             670 flops, 15,404 um of hops
=====================  ==========================================

The floorplan check passed (SRAM MX on the south edge, no cell in its
keep-out, all 222 signal pins on the north edge on Metal2, lane pins above
their lanes, one chain from ``scan_in`` to ``scan_out``). The equivalence
check proved the synthesized netlist and the placed netlist (``scan_en``
held at 0) equal to the RTL.

Checks on bad inputs
--------------------

Each of these was run once in a scratch build and stopped the flow:

================================================  ================================================================================
Bad input                                         Where it stopped
================================================  ================================================================================
no output delay on ``res_valid``, ``res_data``    ``FLW-0951 check_setup found untimed ports, endpoints or clocks`` (49 endpoints)
``get_ports cmd_strat`` in the SDC                ``STA-0366 port 'cmd_strat' not found``, then the floorplan target failed
SRAM 20 um over the core's east edge              ``FLW-0942 macro u_sram.u_macro lies outside the core``
``VDDARRAY!`` left out of the global connections  ``FLW-0945 u_sram.u_macro/VDDARRAY! is on no supply net``
SRAM turned R0 in the placed DEF                  floorplan check: ``SRAM is R0, its pins must face the logic (MX)``
``res_valid`` moved to the south edge             floorplan check: ``pins not on the north edge on Metal2: res_valid``
================================================  ================================================================================

The last two are kept as a test (``make test-floorplan-tile``).

Open
----

The early sign-off failed its ``sdc`` check only, because the sign-off
configuration gives no port budgets yet (no ``[[timing.port]]``). With
entries for the budgets of the constraints (inputs 0.3 to 3.0 ns, outputs
0.0 to 3.5 ns, ``sg13g2_buf_4``, 20 fF, and the scan ports at 10 ns in
shift mode) a scratch copy of the configuration gave SIGNOFF PARTIAL with
lock, constrained, exceptions and sdc passing. Hold was not repaired at this
stage, the lanes' placement is only seen through their pins and registers,
and no full sign-off was run.
