004: flat timing, clock tree and floorplan rules
================================================

This run brought up the layout and timing checks that the sign-off command
does not make. Sign-off times each level alone, with the tiles as Liberty
views at the top, so we time the whole engine flat here, measure the clock
tree through both levels, and hold both layouts to the floorplan. The checks
were first run on the placed layouts and then on the first routed layouts of
the tile and the top, with the parasitics and netlists that their sign-off
runs had written.

Commands::

    make own-checks-layout
    make test-own-checks-layout
    make own-checks-layout LAYOUT_STAGE=placed LAYOUT_CHECKS=build/checks/placed

By default the checks read ``build/ssc_tile/final``, ``build/ssc_top/final``
and, for timing, ``layout/final.v`` and ``parasitics/CORNER.spef`` under
``build/signoff/ssc_tile`` and ``build/signoff/ssc_top``.
``LAYOUT_PARASITICS=extract`` extracts both levels here instead, with the
kit's nominal rules at both corners. The routed layouts were being rebuilt
while this ran, so we took a copy of them, and the sign-off runs of those
layouts had been written to other folders. Their files were given through
``LAYOUT_TILE_DEF``, ``LAYOUT_TOP_DEF``, ``FLAT_TILE_NETLIST``,
``FLAT_TOP_NETLIST`` and ``FLAT_*_SPEF_slow`` and ``_fast``. The whole set
took 17 s on two threads, and the bad inputs 49 s.

How the checks work
-------------------

``checks/flat_timing.tcl`` runs once for each mode and corner. It reads both
netlists, links the top with its hierarchy, and reads the top's SPEF and the
tile's SPEF once for every tile instance (``read_spef -path u_tileN``). Every
driven net must have parasitics. The mode's SDC is then read as sign-off
reads it, with the test pins held and the clocks propagated.

==================  ==========================================================
Check               Fails when
==================  ==========================================================
setup, hold         any slack is negative (recovery and removal included)
clock tree          the latest arrival at a register or SRAM is over 5.9 ns,
                    or the arrivals spread by more than 0.6 ns over both
                    levels, 0.25 ns in a tile, 0.25 ns over the top's own
                    registers or 0.1 ns between the six tile clock pins
clock slew          a clock-tree pin is over a ``set_max_transition
                    -clock_path`` limit of the SDC
outline             width to height is off 2:1 by more than 0.5%
channels            a channel between tiles, a west margin or the north
                    margin is wider than 30 um
pin sides           a top pin is off its edge, ``clk`` is not within 30 um
                    of the southwest corner, a tile's pins do not face the
                    spine, or a tile pin is off its north edge
TopMetal2           a line wider than 5 um is closer than 5 um to another
                    over a side-by-side run of more than 50 um (TM2.bR)
utilization         the tile's cells and SRAM over its core are off the
                    flow's 58% by more than 2 points
==================  ==========================================================

Skew is taken between the arrivals midway between early and late, so the
derates don't count as skew, and insertion is the latest late arrival. A
hierarchical pin has no arrival of its own, so each tile clock pin is read
at the input of the buffer that the tile's port drives. The kit's deck runs
TM2.bR only among its recommended rules, so it is measured on the top's
DEF, over its special wires and pins, with each net's pieces joined first.

Routed layouts
--------------

Flat timing with the sign-off's parasitics, in ns. All four sessions passed.

============  =====  =====  ================  =========  ===============================
Mode, corner  Setup  Hold   Across the tile   Insertion  Skew: all, tile, top, tile pins
                            edge, setup/hold
============  =====  =====  ================  =========  ===============================
func, slow    1.300  0.179  2.182 / 0.630     2.348      0.309, 0.213, 0.104, 0.093
func, fast    3.561  0.071  3.718 / 0.238     1.004      0.149, 0.094, 0.066, 0.054
shift, slow   4.408  0.179  4.408 / 0.630     2.348      0.309, 0.213, 0.104, 0.093
shift, fast   7.121  0.071  7.121 / 0.238     1.004      0.149, 0.094, 0.066, 0.054
============  =====  =====  ================  =========  ===============================

The worst setup path is inside a tile (a lane's sum register to the
reduction's 38-bit total), and the worst hold is the write data into a tile's
SRAM. The worst path across the edge runs from the sequencer's slot map to a
feeder's read address. The top's own sign-off reads 2.05 ns of latency and
0.105 ns of skew over its registers. The flat skew is three times that,
mostly from inside the tiles, where the SRAM is clocked first and the write
register last::

    group        sinks     first      last    latest     skew
    all           7328     1.927     2.236     2.348    0.309
    pins             6     1.296     1.389     1.459    0.093
    top           3302     1.999     2.104     2.209    0.104
    u_tile5        671     2.023     2.236     2.348    0.213

The tile pins use 0.093 of their 0.1 ns and a tile 0.213 of its 0.25 ns,
so little is left for a change of either tree. The same sessions with our
own nominal extraction gave 1.349 ns of setup and 0.286 ns of skew at the
slow corner, and 0.078 ns of hold at the fast one. The top was rebuilt once
more while this ran, and its new layout passed as well with our own
extraction (setup 1.162 ns, skew 0.271 ns, tile pins 0.041 ns).

The top met every floorplan rule. The outline is 3,059.28 x 1,529.64 um
(2.0000:1), the west margins and the channels are 29.76 um and the north
margin 28.98 um. The pins are 43 on the west edge, 26 on the east, 69 on the
north and 26 on the south, with ``clk`` at the corner, and all six tiles
face the spine. The 51 TopMetal2 straps are 10 um wide and the closest pair
is 20 um apart. All 222 tile pins are on the tile's north edge.

The tile's utilization failed::

      utilization                        54.7% (target 58% +- 2)
    FAIL utilization: 54.7% is off the target of 58% by more than 2 points

The core (980.16 x 540.54 um) was sized for the synthesized area grown by
1.3 for scan, tree and repair, and the routed tile came out at 289,768 um2
of cells and SRAM. At 58% the core would be about 510 um high, eight rows
less. The plan shrinks the outline rather than pad the design, so this stays
open for the tile's floorplan.

Placed layouts
--------------

With ideal clocks and estimated parasitics, the flat setup slack was
0.334 ns at the slow corner, and the hold slack -0.565 ns at the slow corner
and -0.235 ns at the fast one, before hold repair. Across the tile edge the
worst setup path ran from ``scan_in[2]`` into ``u_tile2`` with 1.582 ns,
where the top's placed report, through the tile's view, gives 1.60 ns. The
clock tree check fails on a placed layout, because ideal clocks leave
nothing to measure. The placed tile's utilization was 53.9%.

Bad inputs
----------

``make test-own-checks-layout`` first runs the checks on the good inputs,
then on each bad one, and expects the failure in the table. Every case was
refused, 14 of 14.

========================  ==========================================  ===================================================
Case                      Input                                       Seen
========================  ==========================================  ===================================================
``channel_31um``          second lower tile moved east                ``channel u_tile0 to u_tile1 is 31.00 um``
``outline_wide``          die 5% wider                                ``width to height is 2.1000``
``pin_north``             ``sens_valid`` on the north edge            ``sens_valid is on the north edge, not west``
``tile_turned``           an upper tile placed R0                     ``u_tile3 (R0) has 222 pins that do not face``
``tm2_pair_4um``          a 10 um strap 4 um from a VDD strap         ``VDD and TM2_NEIGHBOUR lines 4.00 um apart``
``pin_south``             ``res_valid`` on the tile's south edge      ``1 pins are not on the spine-facing (north) edge``
``utilization_low``       cells removed down to 50%                   ``50.0% is off the target``
``utilization_on_plan``   buffers added up to 57.8%                   accepted
``tight_period``          ``clk`` at 4 ns, hold uncertainty 2 ns      ``FAIL setup: worst slack -3.395 ns``
``tight_hold``            the same constraints                        ``FAIL hold: worst slack -1.771 ns``
``clock_slew``            ``set_max_transition 0.02 -clock_path``     ``10924 pins of clk's tree over 0.020 ns``
``tile_pin_late``         20 kohm on the wire to ``u_tile3/clk``      ``skew 0.886 ns between the tile clock pins``
``root_slow``             200 kohm on the wire from ``clk``           ``insertion delay 11.903 ns, limit 5.9 ns``
``missing_parasitics``    a SPEF that does not exist                  make stops, no rule for the file
========================  ==========================================  ===================================================

What we changed on the way
--------------------------

Before the routed layouts existed, we exercised the clock checks on a trial
tree and route of the placed layouts, made in a scratch session. Those
figures are not the design's and are left out, but the trial showed four
faults in the checks themselves.

* Linked flat, the netlist had no pins at the tile boundary, so the top's
  SPEF lost its wires there (``net clk has no pin u_tile0:clk``, about 2,000
  warnings) and ``read_spef -path`` refused the tile's ports. The link now
  keeps the hierarchy.
* The arrival at a tile's hierarchical clock pin is its driver's, without
  the wire. With a slow wire to ``u_tile3/clk`` the tile pins still read
  0.012 ns apart, so the pins are now read at the cell that each tile's port
  drives.
* The parasitics session first read the SDC, whose case analysis left the
  nets of ``scan_en`` and ``test_mode`` without parasitics. It now reads
  none.
* A slow root wire of 40 kohm raised the routed top's insertion only to
  4.39 ns, and the check passed it. The bad input now has 200 kohm.

==========================================  ==============================  ===============
Change                                      Before                          After
==========================================  ==============================  ===============
flat link keeps the hierarchy               about 2,000 boundary warnings   0 unannotated
tile pins read after the boundary wire      0.012 ns with the slow wire     1.416 ns
no SDC in the parasitics session            1,591 unannotated drivers       0
slow root wire 40 to 200 kohm               4.39 ns, passed                 11.90 ns, refused
==========================================  ==============================  ===============

Open and unchecked
------------------

* Tile utilization 54.7% against 58%.
* No SDC of either level sets ``set_max_transition -clock_path``, so the
  clock-pin slews (0.165 ns at the slow corner, 0.091 ns at the fast one)
  are reported and not judged.
* The flat session's port budgets count from the register nearest the mean
  arrival of both levels, where the top's sign-off takes only its own
  registers. Paths from and to the top's ports can therefore read slightly
  differently here.
* The TopMetal2 check reads the DEF, not the GDS, and leaves out the
  TopVia2 landing shapes, which lie inside the straps.
* The same script under ``openroad`` gave the same worst setup and hold on
  the trial, but took 54 s a session instead of 3 s and counted 2,386 tile
  output drivers as unannotated, so the make rules run it in the router's
  own timer.
* The checks have not yet run from ``make signoff``, which orders them
  after both sign-off runs.
