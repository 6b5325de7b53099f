012: the top on the 910 um tile, to GDS and its whole sign-off
==============================================================

Run 011 failed the top's crossing check on a scan chain that ended on the
middle stage of the write pointer's synchronizer. The stitch's patterns had
never matched a synchronizer stage: it read them as a Tcl list, which took
the backslashes out of ``stage\[0\]``, and compared them with names whose
brackets the database keeps escaped. The stitch now splits the patterns on
white space and compares them with the unescaped name, and the top lists the
middle stage of the three-stage synchronizer as well. Chain 10 now ends on
the last stage::

    [INFO FLW-0935] chain scan_in[10] to scan_out[10] on clock clk: 658 flops, last u_refill_fifo.u_write_gray_sync.stage\[2\]\[2\]$_DFF_PP0_

The same run put the top's buses in bit order. Each bus is one ordered pin
group, and the refill data bus two halves of 32, because the refill channel
holds 32 pins a layer (a single group of 64 stopped the pin placer with
PPL-0093). The pin step sources the script twice and keeps the groups in
the database, so the groups are made only when the database has none
(the first try stopped with PPL-0104, pins in several groups).

Commands::

    make final-top TILE_VIEWS=final
    signoff run signoff/ssc_top.toml --record

The tile is the one of run 011: its DEF came out byte for byte the same
after the stitch change, which left its chain as it was.

Placement and routing
---------------------

With the pins in order, the placement of the spine changed. The global
route left more gcell edges over their adjusted capacity, all still with
free tracks, and the router finished with no violation::

    [INFO GRT-9010] 571 gcell edges exceed the adjusted capacity by 726 tracks; all have free tracks.

The congestion lies in the middle of the spine, at x = 1,400 to 2,200 um,
where the blend's multiplier and the refill decoder sit, and not at the pins.
The worst setup path at global route, and again at sign-off, is inside the
blend: a weight register fans out through seven ``sg13g2_buf_1`` repeaters
to the partial products of the 48x17 multiply. It is met by 0.636 ns at
sign-off. A path this deep has room for one more register stage in the
blend, which the latency budget (112 of 120 cycles) allows, but the RTL is
frozen and nothing fails.

This reading was wrong for the sign-off. Run 014 repeated this layout
exactly. Its global-route report does put the blend path first (+0.80 ns),
but its sign-off report gives the blend path +1.212 ns, and the +0.636 ns
belongs to the start command. ``u_sequencer.cmd_start`` reaches the tiles
through two ``sg13g2_buf_1`` fan-out buffers, which drive about 161 fF and
126 fF and give slews of 1.0 ns and 0.8 ns, into a tile pin whose modelled
setup is 3.18 ns at that slew. The slot map to the tiles follows at +0.862 ns. The
margin is therefore set by the start command's fan-out, and an extra stage
in the blend would not raise it. From the top's sign-off report of run 014
(``timing/func/slow_1p08V_125C/setup.rpt``)::

    Startpoint: u_sequencer.cmd_start$_DFF_PP0_
    Endpoint: u_tile5 (rising edge-triggered flip-flop clocked by clk)
         3  161.1747    1.0193    0.9013    3.7497 ^ fanout10150/X (sg13g2_buf_1)
         4  125.7292    0.7958    0.7228    5.8070 ^ fanout10380/X (sg13g2_buf_1)
                                 -3.1842    6.4776   library setup time
                                            0.6357   slack (MET)

    Startpoint: u_sequencer.cfg_slot_map[1]$_DFFE_PP0P_
    Endpoint: u_tile5 (rising edge-triggered flip-flop clocked by clk)
                                            0.8622   slack (MET)

    Startpoint: u_blend.select_weight[10]$_DFFE_PP_
    Endpoint: u_blend.product_high[55]$_DFFE_PP_
                                            1.2118   slack (MET)

Sign-off
--------

::

    PASS  crossings    8 of 8 items passed, 68 s
    PASS  slack        45 of 45 items passed, 66 s
    PASS  ir           2 of 2 items passed, 301 s
        note: static, with ideal supplies: VDD at the 128 points of power.sources; VSS at the 105 points of power.sources
    PASS  drc          3 of 3 items passed, 1358 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ssc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The goal on the die area (at most 4,000,000 um2) is met with 3,972,817 um2.

=============================  =====================  =====================
Figure                         Run 008 (990 um tile)  Run 012 (910 um tile)
=============================  =====================  =====================
top outline (um)               3,059.28 x 1,529.64    2,818.80 x 1,409.40
die area (um2)                 4,679,600              3,972,817
spine height, utilization      464.94 um, 28%         253.26 um, 61%
top cells placed               26,513                 26,017
top cell area (um2)            439,878                434,863
setup, slow (ns)               +1.438                 +0.636
TNS (ns)                       0                      0
hold, fast (ns)                +0.090                 +0.100
global-route overflow          0                      0 (571 edges over the
                                                      adjusted capacity)
wire (um), Metal2 to Metal5    1,993,840              1,956,401
clock latency, top (ns)        n/a                    2.176 mean, slow
clock skew, top registers      n/a                    0.094 ns, slow
power, workload (mW)           38.9                   39.6
IR drop, top                   0.107% (264 bumps)     0.109% (233 bumps)
DRC, LVS, antennas             clean                  clean
=============================  =====================  =====================

The figures are recorded in ``runs/signoff.csv``. Placed instances over
both levels are 26,017 + 6 x 11,043 = 92,275. Insertion and skew through
the hierarchy are in run 013.
