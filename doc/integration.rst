Bellingham-SSC integration notes
================================

Bellingham-SSC is delivered as one hard block, a top level that holds six
instances of a hardened tile, each with its coefficient SRAM, and the top's
own logic in a spine beside them. The block sits between the
sensor-interface block on its west edge and the amplifier-interface block on
its east edge. The refill stream comes in on the north edge from the fabric
crossbar, and the compute clock enters at the southwest corner.

Five products are shipped: the two-row top and the row top, each at 115 MHz
and at 135 MHz, and the 12-slot derivative at 115 MHz. A chip takes exactly
one of them.

==================  ==================  ===================  ===============  =======  ===============
Product             Top module          Tile module          Grades           Release  Release's runs
==================  ==================  ===================  ===============  =======  ===============
two-row top         ``ssc_top``         ``ssc_tile``         115 and 135 MHz  1.4      runs 025 to 027
row top, 115 MHz    ``ssc_top``         ``ssc_tile``         115 MHz          1.8      runs 039 to 042
row top, 135 MHz    ``ssc_top``         ``ssc_tile``         135 MHz          1.9      runs 043 to 046
12-slot derivative  ``ssc_top_12slot``  ``ssc_tile_12slot``  115 MHz          1.6      runs 031 to 033
==================  ==================  ===================  ===============  =======  ===============

Every product ships with the ready-edge ECO of release 1.10, a metal-only
change on spare cells of its routed top (``ssc_top_ready_edge``,
``ssc_top_row_ready_edge`` and ``ssc_top_12slot_ready_edge`` in sign-off).
The two-row top's ECO starts from the layout of release 1.4's map re-send
ECO, which was made on spare cells of the base two-row top. The base top,
with its spares and without either ECO, has hand-off views of its own but is
not a product. The row top holds the two-row top's
tile of its grade. The 12-slot derivative holds twelve grid-point slots a
tile in a 1024x64 SRAM. The two-row top and the row top both keep the module
name ``ssc_top``, so a chip cannot hold both.

The release run of 1.10 (run 048) rebuilt every product from a clean
checkout of commit ``1cf6908``. Its start layouts equal those of runs 027,
033, 041 and 044 by their final DEFs, and the ready-edge ECO changed four
nets and two spares of each. Run 048 measured the sign-off, flat timing,
clock, balance point, chip-level, power and view margin figures of this
document again on the ECO tops and found each within 0.001 ns, 0.001 mW or
0.001% of the figure that the runs before it measured on the start layouts,
except the ``fabric_clk`` of the row at 135 MHz, which moved by up to 4 ps
and carries run 048. The key arcs of the timing models (section Timing
models) were written again from the ECO tops but not compared with the
table. Each figure below carries the run record (``runs/``) that
made it, either in the last row of its table or in brackets after it. The figures of earlier releases and of superseded layouts are in
the release notes, each under its release.

Outlines and pins
-----------------

Every product has its origin at the southwest corner, and its tiles face
the spine with their pins. The signal pins gather at the spine's height on
the west and east edges, and on the north edge above the channel between
the upper tiles of columns 0 and 1 (in the row top, above the middle of the
row). The positions below are pin centres in um, rounded to the micron, and
the layer, edge and position of every pin are listed in Bellingham-SSC top
pins, Bellingham-SSC row derivative pins and Bellingham-SSC 12-slot
derivative pins. ``make pin-table`` writes each table from the final layout
(with ``TOP_LAYOUT=row`` or ``SLOTS=12``), and ``make check-pin-table``
compares it with the layout.

==============================  ======================  ======================  =======================
Figure                          Two-row top             Row top                 12-slot derivative
==============================  ======================  ======================  =======================
outline                         2,818.80 x 1,409.40 um  5,537.60 x 737.10 um    3,239.28 x 1,619.64 um
die area                        3,972,817 um2           4,081,765 um2           5,246,467 um2
tile                            909.60 x 563.22 um      909.60 x 563.22 um      1,049.76 x 680.40 um
tile columns                    x = 29.76, 969.12 and   x = 29.76 um and every  x = 29.76, 1,109.28 and
                                1,908.48 um             919.20 um after it      2,188.80 um
tile rows                       R0 at y = 0, MX at      one row, R0 at y = 0    R0 at y = 0, MX at
                                y = 816.48 um                                   y = 910.98 um
spine                           between the rows        from y = 563.22 um to   between the rows
                                                        the north edge
``sens_``, ``wgt_``, ``rst_n``  west, y = 584 to 675    west, y = 621 to 676    west, y = 763 to 900
``act_``, ``stat_error``        east, y = 662 to 711    east, y = 625 to 662    east, y = 783 to 853
``refill_``, ``fabric_``        north, x = 951 to 968   north, x = 2,768 to     north, x = 1,092 to
                                                        2,798                   1,108
``scan_``, ``test_mode``        south, x = 18 to 29     north, x = 2,801 to     south, x = 18 to 29
                                                        2,820
``clk``                         south, x = 1.92         south, x = 1.92         south, x = 1.92
==============================  ======================  ======================  =======================

Both grades of a product have the same outline, the same pins on the same
layers at the same places and the same bump array. The tile columns, rows
and spines are the plan's (sections Floorplan, Row derivative and 12-slot
derivative), and the die areas are sign-off's (run 042).

Row top
~~~~~~~

The row top is for a chip that has room for the engine only in a strip
along its edge, at most 740 um high (plan, section Row derivative). Its six
tiles are the two-row top's tiles of the same grade, unchanged, and
``make check-released-views TOP_LAYOUT=row`` holds the tile's abstract to
the released one. Its function is release 1.4's, map re-send included,
laid out directly from the RTL with that change, and its 23 spare clusters
along the spine are all free. The abstract of both grades equals release
1.5's, so one floorplan takes either grade.

The row top is not a drop-in for the two-row top. Its outline, pins, bumps
and every view of the top are its own. Its scan and test pins are on the
north edge beside the refill pins, so that the chains start in the middle of
the row. The clock trunk runs to the middle of the 5.5 mm row before it turns
to the tiles, so the insertion is 1.45 to 1.57 ns longer than the two-row
top's (section Clocks).

12-slot derivative
~~~~~~~~~~~~~~~~~~

The 12-slot derivative is for a chip that needs the engine to hold more of
the grid around the stage. Each tile holds twelve grid-point slots instead
of six, so that the fabric can load the grid points of the next crossings
well ahead while four stay in use (interface specification, section 12-slot
derivative). It keeps the two-row top's plan in a larger outline, with the
same pin edges but its own positions (plan, section 12-slot derivative). It
exists at 115 MHz only, because the 1024x64's read (7.33 ns in the slow
Liberty, run 031) does not fit the 135 MHz grade's period. What differs for
the chip:

* Bit 55 of a slot refill's header and bits 15, 11, 7 and 3 of a map write
  name slots 8 to 15, and slot codes 6 to 11 are slots. A fabric that uses
  only slots 0 to 5 and sends reserved bits as zero sees release 1.4's
  behaviour, but codes 6 and 7 no longer set flag 1 (range), while codes 12
  to 15 do.
* The tile's ``cfg_slot_map`` is 16 bits and its ``wr_addr`` 10 bits.
  Neither is a pin of the top.
* The levels have names of their own (``ssc_tile_12slot`` and
  ``ssc_top_12slot``), so that their views can stand in one library with
  the other products'. Every view of both levels is new.

Ports and budgets
-----------------

The port list and each port's function are in the interface specification
(section Top ports). Every product was closed to the external budgets
below, in both grades, and every product's SDC files carry them (run
048). An input delay is the time after the
clock edge at which the input settles at the pin. An output delay is the
time that the outside needs after the pin, including the setup of the
register that captures it. Every minimum delay is 0.0 ns, so hold inside
the block is met for an input that changes right at the clock edge.

================================  =================  ===========  ============
Ports                             Clock              Input delay  Output delay
================================  =================  ===========  ============
``sens_``, ``wgt_``               ``clk``            3.5 ns       3.9 ns
``act_``, ``stat_error``          ``clk``            3.5 ns       3.9 ns
``refill_``                       ``fabric_clk``     8.0 ns       8.0 ns
``scan_in``, ``scan_out``, func   ``clk``, chain 11  3.5 ns       3.9 ns
                                  on ``fabric_clk``
``scan_in``, ``scan_out``, shift  as in func         10.0 ns      10.0 ns
================================  =================  ===========  ============

The handshake signals take the budget of their direction, so
``sens_ready`` and ``wgt_ready`` are outputs at 3.9 ns and ``act_ready`` is
an input at 3.5 ns. ``refill_ready`` gets 8.0 ns, because it crosses the die
to the fabric crossbar like the data. In the shift mode the other ports keep
these figures at the 40 ns period.

The budgets count from sign-off's reference, the register nearest the mean
clock arrival over the top's own registers, not from the clock pin. The SDC
file of each corner names that corner's register (``-reference_pin``), and
its arrival is the balance point of section Clocks. The budgets
hold for the neighbours once the chip's tree is built to the block as
section Clocks describes. The inputs are constrained as driven by
``sg13g2_buf_4`` and the outputs as loaded by 10 fF. The sensor, weight and
actuator budgets assume that the neighbours are placed against the block's
edges, and a neighbour further away must buffer its side of the wire to
stay within them.

``scan_en`` and ``test_mode`` are static, low in functional use and high in
shift. In capture ``scan_en`` is low and ``test_mode`` high. The resets have
no clock budget (section Resets).

Clocks
------

``clk`` is on Metal4 at the south edge of every product, 1.92 um from the
southwest corner. The chip's clock should come from its clock pad to that
corner without crossing the block. In the two-row top and the 12-slot
derivative the trunk runs up the west margin to the spine and feeds the
top's registers and the six tile clock pins. In the row top it runs up the
west margin and along the spine to the middle of the row, from where one
line serves the three tiles on each side and a tree serves the top's
registers. In every product the tile clock pins are balanced against the
tiles' own insertion delay.

The figures below are the project's flat timing check's, through both
levels of the final layouts. Insertion is the latest arrival at a register
or SRAM clock pin, counted from the ``clk`` pin with the 5% late derate, and
skew is the spread of the arrivals over the same pins. The plan shares the
skew limit out between the tiles, the top's own registers and the six tile
clock pins. The limits are the specification's and the plan's.

=========================================  ==============  ==============  ==============  ==============  ==============
Figure, slow corner unless marked (limit)  Two-row         Two-row         Row             Row             12-slot
                                           115 MHz         135 MHz         115 MHz         135 MHz         115 MHz
=========================================  ==============  ==============  ==============  ==============  ==============
``clk`` insertion (5.9 ns)                 2.566 ns        2.769 ns        4.017 ns        4.336 ns        3.291 ns
``clk`` insertion, fast (5.9 ns)           1.126 ns        1.218 ns        1.674 ns        1.784 ns        1.435 ns
skew, every sink (0.6 ns)                  0.214 ns        0.430 ns        0.247 ns        0.337 ns        0.366 ns
share inside a tile (0.25 ns)              0.117 ns        0.241 ns        0.116 ns (042)  0.241 ns        0.174 ns
share over the top's registers (0.25 ns)   0.124 ns        0.193 ns        0.115 ns        0.106 ns        0.172 ns
tile clock pins apart (0.10 ns)            0.052 ns        0.042 ns        0.033 ns        0.040 ns        0.039 ns
tile clock pins apart, fast (0.10 ns)      0.030 ns (042)  0.044 ns (042)  0.018 ns        0.016 ns        0.051 ns (042)
``fabric_clk`` insertion (5.9 ns)          1.293 ns        1.492 ns        1.172 ns (042)  1.190 ns (048)  1.813 ns
``fabric_clk`` insertion, fast (5.9 ns)    0.571 ns        0.663 ns        0.488 ns (042)  0.520 ns (048)  0.779 ns
``fabric_clk`` skew                        0.087 ns (042)  0.131 ns (042)  0.226 ns (042)  0.076 ns        0.224 ns (042)
Run                                        026             026             041             044             033
=========================================  ==============  ==============  ==============  ==============  ==============

``fabric_clk`` enters on the north edge among the refill pins and has a
tree of its own to the FIFO's write side. In the two-row top and the 12-slot
derivative it comes down the refill channel, and in the row top the FIFO
stands below the pin in the middle of the row. The chip clocks the
crossbar registers that face the refill ports at the balance point of
``fabric_clk`` (below), because the refill budget of 8.0 ns counts from
it. The two clocks are asynchronous, and every path between them inside the
block goes through a synchronizer or the refill FIFO. The chip's
constraints should declare them asynchronous to each other, so that no path
between them is timed at the chip level.

Balance point
~~~~~~~~~~~~~

The port budgets count from one register of the top at each corner, the
one nearest the mean clock arrival over the top's own registers, which is
also sign-off's reference. Its clock arrival, counted from the clock pin, is
the balance point (plan, section Balance point). The chip must clock every
neighbour register at the balance point of its clock, with its own OCV on
the neighbour's branch, and the ports then see exactly the budgets of
section Ports and budgets. The table gives the balance point of every
product at both corners, midway and early to late under the block's 5%
OCV, in ns from the pin. It also gives the latest arrival at any register
or SRAM of either level and the Liberty views' clock tree path values,
which are not the balance point. The hand-off SDC files of each corner name
the register (``-reference_pin``), and ``ssc_top_balance.txt`` in each
hand-off folder gives the same figures for every mode (run 044 for the row
at 135 MHz, run 042 for the others, and run 048 for the row's ``fabric_clk``
at 135 MHz, which the ready-edge ECO moved by 3 ps).

================  ======  =======  ==============  =======  ==============  ==============  ==============
Product           Corner  ``clk``  early to late   latest   clock tree      ``fabric_clk``  early to late
                          balance                  arrival  path            balance
================  ======  =======  ==============  =======  ==============  ==============  ==============
two-row, 115 MHz  slow    2.380    2.261 to 2.499  2.540    2.149 to 2.389  1.152           1.095 to 1.210
                  fast    1.037    0.986 to 1.089  1.113    0.935 to 1.052  0.507           0.481 to 0.532
two-row, 135 MHz  slow    2.488    2.364 to 2.613  2.741    2.134 to 2.581  1.306           1.240 to 1.371
                  fast    1.082    1.028 to 1.137  1.204    0.921 to 1.140  0.583           0.553 to 0.612
row, 115 MHz      slow    3.609    3.429 to 3.789  4.003    3.540 to 3.766  0.985           0.935 to 1.034
                  fast    1.491    1.416 to 1.565  1.667    1.437 to 1.568  0.420           0.399 to 0.441
row, 135 MHz      slow    3.824    3.632 to 4.015  4.322    3.739 to 4.052  1.084           1.030 to 1.138
                  fast    1.573    1.494 to 1.651  1.777    1.527 to 1.687  0.459           0.436 to 0.482
12-slot, 115 MHz  slow    2.988    2.839 to 3.138  3.265    2.690 to 3.081  1.539           1.462 to 1.616
                  fast    1.303    1.238 to 1.368  1.422    1.142 to 1.348  0.692           0.657 to 0.727
================  ======  =======  ==============  =======  ==============  ==============  ==============


The balance point is the same in the three modes. The base two-row top's
differs from the shipped two-row top's by 5 ps at most.

A chip's clock tree builder must be given the balance point as the
insertion delay of the block's clock pin, so that the pin is clocked that
much ahead of the neighbours. The Liberty's ``min_clock_tree_path`` and
``max_clock_tree_path`` span the earliest and latest of the top's own
registers without OCV, and a builder that balances the block by them clocks
the neighbours up to 0.23 ns away from the balance point. At those values
the two-row top at 135 MHz misses by 0.043 ns on the scan outputs and
0.053 ns on hold at the sensor inputs (run 043). Clocking the neighbours at
the latest arrival, as the notes of earlier releases said, takes from every
input as much as that arrival lies after the balance point, up to 0.31 ns,
and gives it to the outputs at the cost of their hold: the row at 135 MHz
then misses hold on ``wgt_ready`` at the fast corner. ``make chip-timing``
times a product's views in a chip netlist with a neighbour register on
every budgeted port at the balance point, in each mode at both corners, and
reports the other two clockings beside it:

================  ==================  =============  ==================  ============  ==================  =============
Product           Balance point                      Latest arrival                    Clock tree path
----------------  ---------------------------------  --------------------------------  ---------------------------------
\                 setup, slow         hold, fast     setup, slow         hold, fast    setup, slow         hold, fast
================  ==================  =============  ==================  ============  ==================  =============
two-row, 115 MHz  +1.368 stat\_error  +0.079 scan    +1.409 stat\_error  +0.063 act\_  +1.256 stat\_error  +0.036 sens\_
two-row, 135 MHz  +0.187 scan         +0.055 sens\_  +0.315 scan         +0.026 wgt\_  -0.043 scan         -0.053 sens\_
row, 115 MHz      +0.751 sens\_       +0.093 scan    +0.538 sens\_       +0.038 act\_  +0.774 sens\_       +0.060 scan
row, 135 MHz      +0.324 scan         +0.065 sens\_  +0.053 sens\_       -0.025 wgt\_  +0.323 sens\_       +0.066 wgt\_
12-slot, 115 MHz  +0.572 sens\_       +0.053 scan    +0.444 sens\_       +0.035 act\_  +0.629 sens\_       -0.043 scan
================  ==================  =============  ==================  ============  ==================  =============

The figures are the worst port slack in ns over the port groups ``sens_``,
``wgt_``, ``act_``, ``stat_error``, ``refill_`` and ``scan`` in the
functional mode, with the group that sets it (runs 043 and 044). The run is
as good as the views' margins against the routed top (section Timing
models), and it takes each input budget as the arrival at the block's pin.

Resets
------

Both resets are active low. They may be asserted asynchronously and released
at any time, because the block synchronizes the release in each domain. Each
has a minimum length in both clocks, and both counts must be met. Both
clocks must run while either reset is low, since the block clears its state
in the other domain through synchronizers that count clock edges. While both
resets are high, ``fabric_clk`` may stop, inside a packet too, and the stream
goes on when it runs again. At power-up both resets must be asserted, since
only ``fabric_rst_n`` clears the fabric side and only ``rst_n`` the compute
domain. The rules are the interface specification's (section Resets) and
hold for every product.

================  ================================  ================================
Reset             Minimum length (low)              Ready after release
================  ================================  ================================
``rst_n``         8 cycles of ``clk`` and 6 cycles  ``sens_ready`` and ``wgt_ready``
                  of ``fabric_clk``                 within 4 cycles of ``clk``,
                                                    ``refill_ready`` within 4 cycles
                                                    of ``fabric_clk``
``fabric_rst_n``  6 cycles of ``fabric_clk`` and 8  ``refill_ready`` within 4 cycles
                  cycles of ``clk``                 of ``fabric_clk``
================  ================================  ================================

In time, the longer count sets the length. Six cycles of ``fabric_clk`` are
longer than eight of ``clk`` in both grades, so either reset must be low for
at least 96 ns in every product. Each reset is bounded to one compute period
from its pin to every register, and hold is not checked on it.

==================================  ==================  ==================
Figure                              115 MHz products    135 MHz products
==================================  ==================  ==================
``clk`` period                      8.695 ns            7.407 ns
8 cycles of ``clk``                 69.6 ns             59.3 ns
6 cycles of ``fabric_clk`` (16 ns)  96 ns               96 ns
shortest low time of either reset   96 ns               96 ns
bound, reset pin to every register  8.695 ns (run 042)  7.407 ns (run 042)
==================================  ==================  ==================

A compute reset alone clears the whole compute domain: the fill and active
buffers (every state becomes zero), the actuator FIFO, the sequencer, the
decoder with both map banks, every slot's valid and stale bits and
``stat_error``. It also clears the FIFO's write side at once, and
``refill_ready`` falls just after the next ``fabric_clk`` edge, so the
fabric's register, which samples it with the full 8.0 ns budget, sees the
same handshake as the block. A word taken at that edge is counted as the
fabric counts it and is dropped before the decoder. SRAM contents are kept, but a word
being written when the reset is asserted may be damaged. The fabric side's
in-packet flag is kept, so if the stream was inside a packet, the words up
to and including the next one with ``refill_last`` are discarded after the
reset. A fabric that samples ``refill_ready`` at its edge, as the budget
allows, therefore agrees with the block on the packet framing after a
compute reset alone. The sensor and actuator
streams carry no sample framing, so ``rst_n`` must also reset the
sensor-interface and amplifier-interface blocks.

A fabric reset alone clears the FIFO, the decoder's packet state and the
in-packet flag, and abandons a refill in progress, whose slot stays invalid.
Maps, valid and stale bits, ``stat_error`` and the rest of the compute domain
are kept, and a running update finishes normally. ``fabric_rst_n`` must also
reset the fabric's sender, which then starts with a header. What happens to
a transfer in flight is in the interface specification (section Resets).

Power
-----

The block's supply pins are its TopMetal2 straps, which run east-west across
the whole die. They are 10 um wide and alternate VSS and VDD every 30 um,
with VSS centred at y = 18.78 um + 60k and VDD at y = 48.78 um + 60k, in
every product. The chip feeds them from its bumps, and sign-off's IR analysis
takes the bumps as its only feed points, so the IR figures below hold only
for bumps at these positions.

Each rail has a bump every 180 um along every third strap of its own. VDD
bumps start at (90, 108.78) um and VSS bumps at (180, 198.78) um, so the two
rails are staggered by 90 um both ways. A bump is placed where its centre is
at least 5 um inside the east edge and the upper edge of its strap is at
least one row (3.78 um) below the north edge. ``make bumps`` writes the list
into the top's sign-off configuration (``signoff/``) from the outline, and
``make check-bumps`` fails when the two disagree. The straps are those of
the pin tables, and the bump counts those of the configurations of run 042.

==============================  =======================  ==========================  =============================
Figure                          Two-row top              Row top                     12-slot derivative
==============================  =======================  ==========================  =============================
TopMetal2 straps, VDD / VSS     23 / 24                  12 / 12                     27 / 27
highest VDD / VSS strap centre  y = 1,368.78 / 1,398.78  y = 708.78 / 678.78         y = 1,608.78 / 1,578.78
bumps, VDD / VSS                128 / 105                124 / 90                    162 / 136
bump list                       ``ssc_top_bumps.toml``   ``ssc_top_row_bumps.toml``  ``ssc_top_12slot_bumps.toml``
==============================  =======================  ==========================  =============================

Power is given on two measures (plan, section Power, Goals on two
measures). Sign-off's figure prices each SRAM's clock by the separate duties
of its enables and so puts a read-heavy SRAM at about a third of the energy
that its accesses take. The counted figure takes each SRAM from its counted
accesses instead, and the chip's power budget should take it. Both are at
the typical corner (1.20 V, 25 C) on the sustained workload, with each tile
at its own sign-off run's figure.

============================  =========  =========  =========  =========  =========
Figure (limit)                Two-row    Two-row    Row        Row        12-slot
                              115 MHz    135 MHz    115 MHz    135 MHz    115 MHz
============================  =========  =========  =========  =========  =========
workload rate                 100 kHz    117 kHz    100 kHz    117 kHz    100 kHz
top, sign-off's measure       30.935 mW  34.554 mW  31.786 mW  35.338 mW  33.310 mW
goal, sign-off's measure      33.7 mW    37.0 mW    33.7 mW    37.0 mW    34.5 mW
top, counted SRAMs            40.871 mW  46.045 mW  41.722 mW  46.829 mW  46.694 mW
goal, counted SRAMs           42.157 mW  46.841 mW  42.157 mW  46.841 mW  46.992 mW
one tile, sign-off's measure  4.044 mW   4.428 mW   4.044 mW   4.428 mW   4.241 mW
static IR drop, tile (1.0%)   0.025%     0.029%     0.025%     0.029%     0.023%
static IR drop, top (2.0%)    0.129%     0.118%     0.113%     0.145%     0.099%
Run                           042        042        042        044        042
============================  =========  =========  =========  =========  =========

The test cases pace their samples in compute cycles, so the 135 MHz figures
were taken at 117 kHz and are an upper bound for 100 kHz. The counted figure
leaves out each SRAM's other pin energies, its net switching and its
leakage.

The IR-drop limit of 3% per rail is shared as 1.0% inside a tile and 2.0% at
the top, because a tile cell sees both drops. Both drops are estimates. The
tile's analysis sees the SRAM only as its abstract, and the top's sees the
tiles as theirs. The power is an estimate as well, from activity without
cell delays at the typical corner only.

Layers over the block
---------------------

The LEF of every product obstructs every layer from Metal1 to TopMetal2 over
the whole outline, and the chip must route nothing over the block.

===========  ==================================================  ==========================================
Layer        Use in the block                                    What the chip must do
===========  ==================================================  ==========================================
Metal1       cell rails and signal routing, rail ends as supply  keep its cells and rails off the west edge
             pins on the west edge                               by its usual halo
Metal2 to 5  signal routing at the top, routing and the grid     keep off
             inside the tiles
TopMetal1    vertical power straps, 6 um wide on a 60 um pitch   keep off
TopMetal2    horizontal supply straps, the block's supply pins   land its bumps on the straps at the
                                                                 positions of section Power
===========  ==================================================  ==========================================

The Metal1 rails of the top's rows end at the west edge and are part of the
supply pins (the pin tables list them), so a chip row that abuts that edge
could join its own rails to them.

TopMetal2 lines wider than 5 um must be at least 5 um apart where they run
side by side for more than 50 um (the kit's rule TM2.bR). The block's straps
are 20 um apart edge to edge, so a bump's landing shape may overhang its
strap by up to 15 um. The outer edges of the southmost and northmost straps
lie inside the outline by the figures below, so a wide chip line that stays
outside the outline meets the rule. The straps are the same in both grades.

================================================  ==============  ==============  ==================
Figure                                            Two-row top     Row top         12-slot derivative
================================================  ==============  ==============  ==================
southmost strap's lower edge, inside the outline  13.78 um        13.78 um        13.78 um
northmost strap's upper edge, inside the outline  5.62 um         23.32 um        5.86 um
closest pair of wide lines inside                 20.00 um (042)  20.00 um (042)  20.00 um (033)
================================================  ==============  ==============  ==================

The edges are taken from the LEF of run 042 and the pairs from the layout
checks.

Fill and density
----------------

Every product contains filler cells (``sg13g2_fill_1``, ``_2``, ``_4`` and
``_8``) at both levels and no decap cells, because decap cells break the
kit's rule M1.b. The block contains no metal fill. Density was not checked
at either level of any product, so the chip must run its fill and its
density checks with the block in place, on the merged GDS, since the LEF
hides every layer of the block.

Scan
----

Every product has 12 scan chains on ``scan_in[11:0]`` and
``scan_out[11:0]``, with ``scan_en`` and ``test_mode``. These pins stand
beside ``clk`` on the south edge in the two-row top and the 12-slot
derivative, and beside the refill pins on the north edge in the row top.
Shift runs at 25 MHz (40 ns) on both clocks, so the tester must drive both
clock pins.

======  ==============  ============================  =======  =======  =======  =======  =======
Chains  Clock           Flops                         Two-row  Two-row  Row      Row      12-slot
                                                      115 MHz  135 MHz  115 MHz  135 MHz  115 MHz
======  ==============  ============================  =======  =======  =======  =======  =======
0 to 5  ``clk``         tile ``t`` is chain ``t``     670      670      670      670      676
6 to 9  ``clk``         the top's ``clk`` flops,      661      661      661      661      679
                        by location
10      ``clk``         the top's ``clk`` flops,      658      658      658      658      677
                        by location
11      ``fabric_clk``  FIFO storage, write pointer,  544      544      544      544      544
                        read-pointer synchronizer,
                        fabric-side flags
none    ``clk``         spare flops                   66       66       71       71       77
Run                                                   042      042      042      044      042
======  ==============  ============================  =======  =======  =======  =======  =======

The lengths are those that the scan shift check traced on the final
netlists. The top's chains are stitched by location, so the members of
chains 6 to 11 change with the placement. The spare flops of the tiles and
the spine are on no chain, and an ECO that gives one a function must link
it into a chain in metal. At 40 ns a load of the longest chain takes 26.8 us
(670 flops) in the two-row and row tops and 27.2 us (679 flops) in the
12-slot derivative.

``test_mode`` must be high for the whole of a scan test, in shift and in
capture. It opens every clock gate and passes ``rst_n`` and ``fabric_rst_n``
straight to every register's reset. ``scan_en`` selects shift. In functional
use both are held low. Because ``test_mode`` holds every gate open, scan
patterns do not observe the gates' enables (release notes, release 1.3).

Scan capture
------------

In capture ``scan_en`` is low and ``test_mode`` stays high, so every clock
gate is open and the raw resets drive the registers' resets. The capture
mode is timed with both clocks at 40 ns, the shift period.

Each capture pattern must pulse exactly one of ``clk`` and ``fabric_clk``,
and the other clock must stay low until shifting resumes. The two trees are
balanced separately, and the ``fabric_clk`` tree is much shorter than the
``clk`` tree. At a common edge the FIFO's write pointer would change before
the first stage of its synchronizer in ``clk`` had sampled it, and hold
would fail there. With one clock a pattern the other domain keeps the state
that was shifted in, so no path between the clocks is launched and captured
by the same pulse. The paths between them therefore keep their functional
treatment in capture, a bound of one compute period and no hold check. A
fault on such a path is still tested, by a pattern that pulses only the
capturing clock. For example, a ``clk`` pattern captures the write pointer
that was shifted into the ``fabric_clk`` flops.

The capture constraints also assume the following:

* ``scan_en`` and ``test_mode`` change only while both clocks are stopped,
  at least one period before the next edge, because every mode holds them
  by case analysis.
* ``rst_n`` and ``fabric_rst_n`` are held high around every capture pulse.
  They keep the bound of their functional use and have no removal check. A
  pattern that tests a reset pulses it with both clocks stopped and changes
  it at least 10 ns away from any clock edge at the pins.
* The edge ports keep their budgets (see Ports and budgets), because in
  capture they still face the neighbours' scan flops on the same tester
  clock.
* The scan ports get 10.0 ns in and out, as in shift, because they run to
  the chip's test pins and the tester.

Capture at the functional clock (at-speed test) is not timed.

Timing models
-------------

The Liberty views carry the block's clock tree in their arcs. Their setup
and hold arcs include the 5% derate on cells and nets that the block was
closed with (0.95 early, 1.05 late), but their clock-to-output arcs do not,
so the chip must derate the output arcs like its own cells. The views of
the two grades of a product carry their own arcs and clock, and must not be
mixed.

The key arcs of each product's views are below, as the view check timed the
models at a clock slew of 0.15 ns, an input slew of 0.15 ns at the pin and a
load of 10 fF. Setup and hold are the largest of the group and count from
the edge at the clock pin, so a negative setup lets the data arrive after
that edge.

======================================  ===============  ===============  ===============  ===============  ===============
Arc, slow / fast (ns)                   Two-row          Two-row          Row              Row              12-slot
                                        115 MHz          135 MHz          115 MHz          135 MHz          115 MHz
======================================  ===============  ===============  ===============  ===============  ===============
``act_valid`` after ``clk``             3.827 / 1.621    4.079 / 1.691    5.220 / 2.121    5.602 / 2.263    4.730 / 1.946
``act_data`` after ``clk``, latest bit  4.522 / 1.909    4.706 / 1.989    6.384 / 2.562    6.285 / 2.532    5.485 / 2.197
``stat_error`` after ``clk``, latest    5.215 / 2.067    4.056 / 1.674    5.999 / 2.367    5.952 / 2.515    5.235 / 2.127
``sens_ready``, ``wgt_ready``, latest   3.518 / 1.493    3.494 / 1.480    5.993 / 2.545    5.026 / 2.093    5.024 / 2.060
any ``clk`` output, earliest            3.051 / 1.333    3.181 / 1.389    4.647 / 1.893    4.725 / 1.942    3.735 / 1.628
``refill_ready`` after ``fabric_clk``   3.130 / 1.250    2.663 / 1.143    1.678 / 0.721    1.832 / 0.783    4.849 / 1.839
sensor and weight inputs, setup         0.792 / 0.227    0.365 / 0.032    0.408 / 0.146    -0.727 / -0.317  1.231 / 0.215
sensor and weight inputs, hold          1.985 / 0.877    2.062 / 0.932    2.815 / 1.201    3.318 / 1.382    2.395 / 1.087
``act_ready``, setup                    -0.274 / -0.207  -0.304 / -0.246  -0.815 / -0.418  -1.316 / -0.603  -0.797 / -0.453
``act_ready``, hold                     1.859 / 0.846    1.788 / 0.833    2.705 / 1.158    3.173 / 1.345    2.136 / 0.985
refill inputs, setup                    3.425 / 1.262    3.136 / 1.175    4.705 / 1.725    3.358 / 1.208    3.586 / 1.302
refill inputs, hold                     0.589 / 0.275    0.481 / 0.254    0.538 / 0.241    0.548 / 0.246    0.419 / 0.270
Run                                     042              042              042              044              042
======================================  ===============  ===============  ===============  ===============  ===============

The views were written from the functional constraints with the test pins
free, so ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` have arcs
of the shift paths as well. Path exceptions between ``clk`` and
``fabric_clk`` are left out of the views, which is harmless because they
bound only paths between registers inside the block. ``make check-views``
holds the LEF, Liberty and netlists to the layouts, and the top's Liberty to
the routed top's own timing as described below.

The top's models hold over the range that a chip is expected to use: clock
and input slews of 0.05 to 0.5 ns at the pins, or the specification's driver
(``sg13g2_buf_4``) with 0.05 to 0.5 ns at its input, and output loads of 5
to 50 fF. At each corner the view check times the routed top and the model,
the model as an instance in a small chip netlist, with four clock slews
(0.05, 0.15, 0.3 and 0.5 ns) against the same four input slews at the pins,
four at the driver's input and four loads (5, 10, 25 and 50 fF), and
compares every arc. A model may be pessimistic, by up to 0.2 ns on setup and
hold and 0.025 ns on clock-to-output, but never optimistic by more than
0.005 ns, which covers the interpolation between its table points.

The models as the layout tool writes them are optimistic on the long
inputs, for two reasons. The writer takes the delay of the wire from an
input pin to its first cell at a step, while the timer lets that delay grow
toward the wire's Elmore delay as the slew grows, so setup comes out short
at large slews. A chip's timer also loads its driver with the pin's whole
capacitance, where the routed top shields part of it behind the wire's
resistance. The data then arrives later in the chip's view, so hold comes
out short behind the driver and setup pessimistic. The hand-off therefore
moves every setup, hold and clock-to-output table by its own largest
shortfall over the range, measured against the routed top when the views
are written, and a comment in the file gives each table's margin. The
margins, and the errors of the handed-off models over the range, are below.
A negative error would be optimistic. At the fast corner every error is
smaller than at the slow one.

======================================  ========  =========  ========  =========  ========
Figure, slow corner (ns)                Two-row   Two-row    Row       Row        12-slot
                                        115 MHz   135 MHz    115 MHz   135 MHz    115 MHz
======================================  ========  =========  ========  =========  ========
largest input capacitance (pF)          0.328     0.020      0.191     0.019      0.209
setup tables moved by up to             0.055     0.001      0.038     0.001      0.029
hold tables moved by up to              0.110     0.004      0.068     0.003      0.062
clock-to-output tables moved by up to   0.001     0.001      0.001     0.001      0.001
setup, model less routed top            0.000 to  +0.001 to  0.000 to  +0.001 to  0.000 to
                                        +0.141    +0.002     +0.090    +0.002     +0.071
hold, model less routed top             0.000 to  0.000 to   0.000 to  0.000 to   0.000 to
                                        +0.111    +0.004     +0.074    +0.003     +0.066
clock-to-output, model less routed top  0.000 to  0.000 to   0.000 to  0.000 to   0.000 to
                                        +0.005    +0.005     +0.010    +0.011     +0.009
Run                                     042       042        042       044        042
======================================  ========  =========  ========  =========  ========

Outside the range the models are not checked. The first margined views
(release 1.1) were measured there once, and they were optimistic behind
drivers weaker than ``sg13g2_buf_4``, at pin slews of 1.0 ns and at loads of
200 fF (release notes, release 1.1).

Hand-off views
--------------

``make handoff`` collects the views of a product in its folder. It builds
the top on the routed tile's views and takes each level's parasitics and
netlist from its sign-off run, so it must follow the ``make signoff`` of the
same grade or derivative, and it stops if that run read another layout than
the one in ``build``. Run 048 ran each pair of commands in a checkout of its
own (release notes, release 1.10, Rebuilding). The final DEFs, by the first
12 digits of their SHA-256, tell the layouts apart (all of them run 048's;
the ECO tops' equal run 047's and the base tops' runs 042 and 046).

=========================  ===========================================  ===============================  ======================
Views                      Command                                      Folder                           Final DEF of the top
=========================  ===========================================  ===============================  ======================
two-row top, 115 MHz       ``make handoff``                             ``build/handoff``                ``d88efe17e137``
two-row top, 135 MHz       ``make handoff GRADE=135``                   ``build/grade135/handoff``       ``fb5d8e5fb33e``
row top, 115 MHz           ``make handoff TOP_LAYOUT=row``              ``build/handoff_row``            ``f96af57b963b``
row top, 135 MHz           ``make handoff GRADE=135 TOP_LAYOUT=row``    ``build/grade135/handoff_row``   ``1c5867840427``
12-slot derivative         ``make handoff SLOTS=12``                    ``build/12slot/handoff``         ``20d52bdfd72a``
base two-row top, 115 MHz  ``make handoff CHECKED_TOP=base``            ``build/handoff_base``           ``482bf7a6fa18``
base two-row top, 135 MHz  ``make handoff GRADE=135 CHECKED_TOP=base``  ``build/grade135/handoff_base``  ``464b2eef89c9``
=========================  ===========================================  ===============================  ======================

The base two-row top is the map re-send ECO's starting point and differs
from the shipped top only in metal and vias. Its power is 30.926 mW on sign-off's
measure and 40.861 mW with the counted SRAMs at 115 MHz, and 34.548 and
46.038 mW at 135 MHz (run 042). The tiles of every folder are these:

=====================  ==================================  ================
Tile                   Used in                             Final DEF
=====================  ==================================  ================
``ssc_tile``, 115 MHz  two-row top and row top at 115 MHz  ``ca5c6267d65d``
``ssc_tile``, 135 MHz  two-row top and row top at 135 MHz  ``7d4ab2da1dcb``
``ssc_tile_12slot``    12-slot derivative                  ``98b07ea2f83b``
=====================  ==================================  ================

Every folder holds the same set of files, listed below for the two-row and
row tops. The 12-slot derivative's files are named after its own levels
(``ssc_top_12slot.gds``, ``ssc_tile_12slot.lef`` and so on). The Target
column names the file whose rule writes the view.

===========================  ===========================================  =======================  ==========  ==========
File                         Contents                                     Target                   Corner      Mode
===========================  ===========================================  =======================  ==========  ==========
``ssc_top.gds``              layout of the top, with the six tiles and    ``ssc_top.gds``          \-          \-
                             their SRAMs merged in
``ssc_top.lef``              abstract, with antenna data on the pins      ``ssc_top.lef``          \-          \-
``ssc_top.v``                sign-off's netlist of the final layout,      ``ssc_top.gds``          \-          \-
                             which matches its SPEF
``ssc_top_lvs.v``            netlist with supply pins, for the chip's     ``ssc_top_lvs.v``        \-          \-
                             LVS
``ssc_top_synth.v``          synthesized netlist                          ``ssc_top_synth.v``      \-          \-
``ssc_top_slow.lib``         timing model                                 ``ssc_top_slow.lib``     slow        func, test
                                                                                                               pins free
``ssc_top_fast.lib``         timing model                                 ``ssc_top_fast.lib``     fast        func, test
                                                                                                               pins free
``ssc_top_slow.spef``        parasitics                                   ``ssc_top.gds``          slow        \-
``ssc_top_fast.spef``        parasitics                                   ``ssc_top.gds``          fast        \-
``ssc_top_MODE_CORNER.sdc``  constraints, six files: ``func``, ``shift``  the file itself          its own     its own
                             and ``capture`` at ``slow`` and ``fast``
``ssc_top_balance.txt``      balance point of each clock, mode and        ``ssc_top_balance.txt``  slow, fast  every mode
                             corner, with its register
``ssc_tile.gds``             layout of the tile, with its SRAM            ``ssc_tile.lef``         \-          \-
``ssc_tile.lef``             abstract                                     ``ssc_tile.lef``         \-          \-
``ssc_tile.v``               sign-off's netlist of the final layout,      ``ssc_tile.lef``         \-          \-
                             which matches its SPEF
``ssc_tile_lvs.v``           netlist with supply pins                     ``ssc_tile_lvs.v``       \-          \-
``ssc_tile_synth.v``         synthesized netlist                          ``ssc_tile_synth.v``     \-          \-
``ssc_tile_slow.lib``        timing model                                 ``ssc_tile.lef``         slow        func, test
                                                                                                               pins free
``ssc_tile_typ.lib``         timing model                                 ``ssc_tile.lef``         typical     func, test
                                                                                                               pins free
``ssc_tile_fast.lib``        timing model                                 ``ssc_tile.lef``         fast        func, test
                                                                                                               pins free
``ssc_tile_slow.spef``       parasitics                                   ``ssc_tile.lef``         slow        \-
``ssc_tile_fast.spef``       parasitics                                   ``ssc_tile.lef``         fast        \-
===========================  ===========================================  =======================  ==========  ==========

The parasitics come from one extraction of each final layout, with the
capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one.
Each SDC file was written out on the final layout with its own corner
loaded alone, as sign-off times it. Its port budgets refer to the register
clock pin nearest the mean clock arrival over the top's registers at that
corner (``-reference_pin``), whose arrival is the balance point of section
Clocks, and it needs no other file.
The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C for the cells and -55 C for the SRAM). The tile's views are
needed only where the chip opens the top's hierarchy.

Every shipped tile and top passed the kit's DRC deck with its extra rules,
LVS and sign-off's antenna check with no marker (runs 045 and 048). The top
GDS of every shipped product, with its tiles and SRAMs merged in, also
passed a stricter form of the kit's antenna deck that sees the nets across
the tile edge, against the kit's ratio of 200 (plan, section Antennas
across the tile edge, run 048). The chip's own checks of the merged GDS
should still include the antenna rules, since a chip wire that ends on a
block pin adds to that pin's ratio.

Speed grades
------------

The two-row top and the row top come in two speed grades from the same RTL,
115 MHz (8.695 ns) and 135 MHz (7.407 ns). The 12-slot derivative comes at
115 MHz only. The 135 MHz grade of a product is a drop-in for its 115 MHz
grade. Both have the same outline, the same pins on the same layers at the
same places and the same bump array, and the port budgets, the cycle counts
(112 cycles of latency and 354 of occupancy, against the specification's 120
and 1,150) and the resets' minimum lengths are the same. ``GRADE=135`` on
any target selects the faster grade, which builds under ``build/grade135``.
What differs is below.

===============================================  =============================  ====================
Figure                                           115 MHz                        135 MHz
===============================================  =============================  ====================
products                                         two-row top, row top, 12-slot  two-row top, row top
                                                 derivative
``clk`` period in func                           8.695 ns                       7.407 ns
setup uncertainty on ``clk``                     0.261 ns                       0.261 ns
crossing and reset bounds                        8.695 ns                       7.407 ns
latency of 112 cycles                            974 ns                         830 ns
tile inside                                      the 115 MHz tile               the 135 MHz tile
workload rate of the power figures               100 kHz                        117 kHz
power goals of the two tops, sign-off / counted  33.7 / 42.157 mW               37.0 / 46.841 mW
===============================================  =============================  ====================

The 135 MHz tile has its own clock tree and margins, and its views carry
them, so neither the tile views nor the top views of the two grades may be
mixed. The main sections give each grade's figures.

Not checked
-----------

* Metal density and fill, at both levels of every product.
* Crosstalk delay and noise, and current density in the grid and the bumps.
* Capture at the functional clock (at-speed test), which no mode times,
  and reset removal in the test modes.
* The top's models outside the range of section Timing models, and the
  tile's models against the routed tile, since the view check holds only
  the tile's pins to its layout.
* The kit's extra DRC rules on the base two-row tops, which are not
  products (every shipped tile and top ran them in run 045).
* A chip-level placement or routing with the top's LEF. ``make chip-timing``
  times the top's Liberty views in a chip netlist without wires, and no
  reset port.
