007: tile signed off
====================

This run took ``ssc_tile`` from synthesis to GDS and its timing views with
the outline derived again after run 006 and a balanced clock tree, and it
passed the whole sign-off. The tile is 989.76 x 517.86 um.

Commands::

    make final-tile abstract-tile pictures-tile
    signoff run signoff/ssc_tile.toml -j 4 --record --out build/signoff/ssc_tile
    make check-floorplan-tile test-floorplan-tile equiv-tile early-tile check-tile-layout

The flow from synthesis to the views took about half a minute on four threads,
and the sign-off 12 minutes.

Clock tree
----------

With the smaller outline the tree of run 006 spread the registers' clocks
over 0.20 ns and clocked the SRAM 0.17 ns before its first read register, so
the tile's spread with the SRAM was 0.23 ns of its 0.25 ns share. We tried
the variants below on the same placement and judged each at the tree stage.
Figures are late arrivals at the slow corner.

===============================================  ============  ==========  ==================  =============
Tree                                             Registers     Spread      SRAM against first  Hold buffers
                                                 (ns)          (ns)        read register
===============================================  ============  ==========  ==================  =============
skew spent on timing (run 006's settings)        0.74 to 0.94  0.201       0.17 ns earlier     133
balanced                                         1.18 to 1.23  0.045       0.025 ns later      191
balanced, SRAM's leaf buffer taken out after it  not measured  about 0.2   0.14 ns earlier     135
balanced, SRAM 0.06 ns ahead                     0.92 to 0.96  0.041       0.034 ns earlier    168
balanced, SRAM 0.1 ns ahead (kept)               0.88 to 0.91  0.029       0.10 ns earlier     153
===============================================  ============  ==========  ==================  =============

A balanced tree on its own put the SRAM's clock 25 ps after that of the
first coefficient register, which takes the SRAM's read data and must not be
clocked earlier. Moving the SRAM to its leaf buffer's input took a whole
stage off its clock and gave back most of the spread. A negative latency of
0.1 ns on the SRAM's clock pin before the tree, which the tree builds into
its buffers and then removes, keeps the tree balanced and the SRAM ahead by
0.10 ns at the slow corner and 0.06 ns at the fast one. The hook after the
tree checks that order at both corners and stops the flow if it fails::

    [INFO FLW-0974] slow: SRAM clock at 0.747 ns, first of 64 read registers at 0.844 ns
    [INFO FLW-0974] fast: SRAM clock at 0.328 ns, first of 64 read registers at 0.383 ns

The insertion delay came out at 0.83 ns, under the 1.2 ns that the plan gives
the tile. The balanced tree without the lead reached 1.2 ns because the
builder then kept to one family of buffers, which by its own count added 41%
to the latency.

Stages
------

==================  ============  ==========  ================================================
Stage               Setup (ns)    Hold (ns)   Notes
==================  ============  ==========  ================================================
placed              +0.014        -0.602      ideal clocks, before hold repair, 57%
clock tree          +0.859        +0.101      115 tree cells, register spread 0.029 ns
global route        +0.779        +0.100      125 tracks over on 115 edges at first, none
                                              after two extra rounds; 116 buffers, 6 hold
router              n/a           n/a         58 violations after the first pass, then 0;
                                              antennas on 4 nets mended (5 jumpers, 1 diode)
sign-off            +1.100        +0.050      slow setup, fast hold, extracted
==================  ============  ==========  ================================================

The setup figures up to global route are the flow's own at the slow corner,
and its hold figures count the 0.1 ns margin as met. The worst paths at
sign-off are a lane's carry-save register to the reduction's 38-bit sum
(setup) and the feeder's read address into the SRAM (hold)::

    Startpoint: u_feeder.read_addr[8]$_DFFE_PN0P_
    Endpoint: u_sram.u_macro (rising edge-triggered flip-flop clocked by clk)
                                        0.3153    0.6672   library hold time

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 183 s
    PASS  clocks       10 of 10 items passed, 256 s
    PASS  drc          3 of 3 items passed, 732 s
    SIGNOFF PASS ssc_tile: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=============================  ===============  ===============
Figure                         Run 006          Run 007
=============================  ===============  ===============
outline (um)                   989.76 x 548.10  989.76 x 517.86
utilization                    54.7%            58.1%
cells placed                   11,076           11,055
cell area (um2)                139,665          140,333
setup, slow (ns)               +1.301           +1.100
hold, fast (ns)                +0.071           +0.050
clock skew (ns)                0.120            0.043
clock latency, slow (ns)       0.778            0.831
wire (um), Metal2 to Metal4    327,813          325,247
power, workload (mW)           4.28             4.38
IR drop                        0.025%           0.031%
router violations, DRC         0, 0             0, 0
=============================  ===============  ===============

The figures are recorded in ``runs/signoff.csv``. The floorplan check put
utilization at 58.1% against 58% and found every signal pin on the north
edge. The equivalence and early checks of the placed tile passed as before.

The router and the sign-off left nothing to mend, so no ECO was needed.

Views
-----

``make abstract-tile`` wrote the LEF and the slow, typical and fast Liberty
views from this run. The fast view keeps the fast clock-to-output
(``res_valid`` 0.48 ns at the sharpest input, against 1.15 ns in the slow
view), and the clock tree inside the tile reads 0.63 to 0.77 ns at the slow
corner and 0.27 to 0.34 ns at the fast one. They replace the views of run
006, whose outline was 30.24 um taller.

Not checked
-----------

The kit's density rules were left out of DRC, since the tile gets its fill
with the top. Flat timing through both levels waits for the routed top. The
flow writes the tile's pins to datatype 2 over the drawn metal of datatype 0
(Metal2 and Metal5), and every pin shape lies on drawn metal, so the GDS
needs no copy of pin shapes before DRC.
