Bellingham-SSC releases
=======================

Release 1.10
------------

Release 1.10 mends the packet framing after a compute reset alone. The
fabric's register samples ``refill_ready`` with the port's full 8.0 ns
budget, but a compute reset cleared it at once, between ``fabric_clk``
edges, so for a reset that fell up to 8 ns before an edge the fabric counted
the word offered at that edge while the block did not. The in-packet flag,
which decides what is discarded after the reset, then disagreed with the
fabric: a slot refill's last word left the next packet discarded without a
flag, and a header left its payload decoded as packets. ``refill_ready``
now falls just after the first ``fabric_clk`` edge after ``rst_n`` falls,
and a word taken at that edge is counted on both sides and dropped
(interface specification, sections Resets and Requests that meet). The
change is a metal-only ECO with two spare cells on every shipped top, and
every level of every product is signed off again (runs 047 and 048). The
interface specification and the integration notes also gain seven
corrections and gaps, none of which changes the design.

What is new
~~~~~~~~~~~

* ``refill_ready`` and the write side's up flag are reset by the fabric
  reset alone and take the compute reset's assertion as data at the next
  ``fabric_clk`` edge (``eco/ready_edge/rtl.patch``). The patches apply to
  copies of the map re-send and 12-slot copies, and the released RTL,
  bench, model, cases and earlier patches are unchanged.
* The ECO (``eco/ready_edge/``, plan, section The ready-edge ECO) takes one
  NAND2 and one inverter from the spares and moves four register pins on
  the routed top of each product: the map re-send ECO's two-row top, the
  row top and the 12-slot top. No cell is added, removed, moved or
  resized, and four or five nets are routed again. Each ECO top has its own
  sign-off configuration with its start's locked limits, a [frozen] table
  and its own targets.
* The bench's refill driver can count a word as the fabric's register does,
  from ``refill_ready`` a set time before the edge, and a reset can be
  asserted a set time before the edge that offers a given word. Two cases
  sweep a compute reset across the last 16 ns before a slot refill's last
  word and its header, and require flag 3 and no other flag from the map
  write that follows each reset. ``make test-ready-cases`` shows both
  failing without the RTL patch, and the FIFO's gate checker refuses a
  ``refill_ready`` that changes between edges.
* The interface specification and the integration notes: the start when
  the actuator FIFO empties as the fill buffer fills, payload words that
  wait for a sample's last weight, one definition and figure of the
  occupancy (354 cycles to the rise of ``sens_ready``), the latency bound's
  map condition, a stopped ``fabric_clk``, the time from a map write's
  transfer to its action (at most 7 cycles of ``clk``), which a crossing by
  map write alone must allow, and both resets at power-up.

Figures
~~~~~~~

The ECO tops against their start layouts, from the release run (run 048).
Setup is at the slow corner and hold at the fast corner, in ns, power is
sign-off's measure and the measure with the counted SRAMs, and the last
column is the slack of the ``refill_ready`` output at the slow corner, which
is the time that a metastable ready has to settle before the fabric's
register samples it:

================  ==============  ===============  ===============  ===============  ========
Product           Final DEF       Setup / hold     Power, mW        Chip level,      Ready
                                  (start)          (start)          setup / hold     output
================  ==============  ===============  ===============  ===============  ========
two-row, 115 MHz  d88efe17e137    +0.537 / +0.085  30.935 / 40.871  +1.368 / +0.079  +5.498
                                  (the same)       (the same)
two-row, 135 MHz  fb5d8e5fb33e    +0.155 / +0.062  34.554 / 46.045  +0.187 / +0.055  +6.150
                                  (the same)       (the same)
row, 115 MHz      f96af57b963b    +0.746 / +0.082  31.786 / 41.722  +0.751 / +0.093  +6.851
                                  (the same)       (the same)
row, 135 MHz      1c5867840427    +0.349 / +0.051  35.339 / 46.829  +0.324 / +0.065  +6.790
                                  (the same)       (35.338, same)
12-slot, 115 MHz  20d52bdfd72a    +0.408 / +0.058  33.310 / 46.694  +0.572 / +0.053  +4.098
                                  (the same)       (the same)
================  ==============  ===============  ===============  ===============  ========

No cell was added, removed, moved or resized on any top, and sign-off
counted 7 to 9 rerouted nets against the goal of 20. Every other figure
of the README and of the integration notes, flat timing, clock insertion
and skew, IR drop, the chip-level run and the balance point included, came
out of run 048 within 0.001 ns of what the runs before it gave for the start
layouts, except the row's ``fabric_clk`` at 135 MHz, whose insertion and
balance point moved by 3 to 4 ps. The kit's extra DRC rules ran on every
ECO top (run 048) and found no marker, and the strict antenna deck found
none.

For the chip
~~~~~~~~~~~~

* A fabric whose register samples ``refill_ready`` with the port's full
  8.0 ns budget now agrees with the block on the packet framing after a
  compute reset alone. A word taken at the first ``fabric_clk`` edge after
  ``rst_n`` falls is counted on both sides and dropped, as a
  transfer in flight at a reset.
* At power-up both resets must be asserted.
* A crossing by map write alone must have its map write taken at least 7
  cycles of ``clk`` before the crossing sample's first weight word.
* Every product has new final DEFs, GDS, netlists and SPEF, and its views
  are rebuilt from them. The abstracts, pins, bumps and Liberty figures are
  those of the start layouts.

Rebuilding
~~~~~~~~~~

From a clean checkout of ``1cf6908``::

    make signoff GRADE=135 SIGNOFF_ARGS=--release
    make handoff GRADE=135 TOP_LAYOUT=row
    make signoff SIGNOFF_ARGS=--release
    make handoff TOP_LAYOUT=row
    make signoff SLOTS=12 SIGNOFF_ARGS=--release
    make handoff SLOTS=12

each pair in a checkout of its own, then ``make strict-antenna`` with the
product's settings on each shipped top. The start layouts rebuild with
their released final DEFs, and the ECO tops with the final DEFs of run 048.

Known weaknesses
~~~~~~~~~~~~~~~~

* ``refill_ready`` and ``write_side_up`` sample the compute reset's
  assertion directly, a single-stage synchronizer. When ``rst_n`` falls
  inside their setup and hold window they can go metastable, with the
  ``refill_ready`` output path's slack (4.1 to 6.9 ns, see Figures) to
  settle before the fabric samples the pin. No simulation shows this, and
  no figure of the flop's resolution time is available in the kit's
  Liberty, so no failure rate is given.
* At the edge at which ``refill_ready`` falls, the port still completes a
  handshake while the write side is already in reset. The word is counted
  for the framing and dropped, which is the only choice that agrees with a
  fabric that cannot see the fall. The storage of word 0 is clocked at that
  edge, and the word is never read.
* The bench's sweep shows only the outcome in which the reset's first edge
  takes the word: with the mend every point takes it. Whether the word is
  left unwritten is shown by the FIFO's gate checker, not by the bench.
* Two other asynchronous clears reach logic that the same reset does not
  reset: the tile's SRAM write registers (a word being written at a compute
  reset may be damaged, as the interface specification says, and no slot
  is used again before it is refilled) and the FIFO's word clock gates
  during a compute reset (the words written then are never read). Both
  are harmless by the function and are left as they are.
* The benches hold twelve runs, so three released cases of the six-slot
  products and eight of the 12-slot derivative run from a second design
  file with ``--only bench``, in the landing checks, and not in the sign-off
  runs' mutants and coverage.
* The ready-edge ECO's script repeats the antenna repair, the cell check and
  the extraction of the map re-send ECO's script rather than sharing them,
  because that script is part of the frozen map re-send ECO that the
  two-row ECO starts from.
* The time from a map write's transfer to its action (7 cycles) is counted
  from the RTL; a probe that was not committed measured up to 5.99 cycles
  over 47 map writes, and no committed test holds the bound.
* The landing checks grew by seven steps and take 895 s on a clean
  checkout, and took 1,550 s beside the release run, against the
  20 minutes that they aim at.
* The comments of the map re-send ECO's make include (``eco/eco.mk``) still
  call its top the shipped one. The file is part of that frozen ECO's
  inputs, so it was left as it is, and ``eco/ready_edge/ready_edge.mk``,
  which is read after it, takes the shipped top over.
* The earlier releases' weaknesses still hold.

Release 1.9
-----------

Release 1.9 makes the hand-off consistent for chip integration. The port
budgets, the hand-off constraints, the flat timing check and the
integration notes now count from one reference for each product, grade and
corner, the balance point, and a chip-level timing run on the hand-off views
holds every product to it (run 043). That run found the row at 135 MHz
0.016 ns short on ``act_data[4]``, because sign-off credited the output with
the clock trunk that it shares with the reference register, so the row's ECO
stage now times the outputs as the chip does, and the row at 135 MHz has a
new layout, signed off in full (run 044). A stricter form of the kit's
antenna deck and the kit's extra DRC rules ran on every shipped layout and
found nothing (run 045). The main sections of the integration notes give the
shipped products' figures, and the landing checks hold the shipped two-row
top's floorplan, scan and equivalence. The release run, run 046, rebuilt
every product from a clean checkout of commit ``ca8d17b``.

.. image:: ../runs/pictures/ssc_top_row_1_9-135.png
   :width: 700

The row at 135 MHz as laid out again in this release, 5,537.60 x 737.10 um:
the six 135 MHz tiles (blue) on the south edge and the spine above them,
with the clock trunk (yellow) up the west margin to the middle of the row.

What is new
~~~~~~~~~~~

* The hand-off constraints are written one file for each mode and corner
  (``ssc_top_func_slow.sdc`` and so on), each from a session with that corner
  alone, so that each names the register that sign-off's mean-arrival
  reference picks at that corner. Release 1.8's one file a mode, written with
  both corners loaded, named a third register. Each hand-off folder also
  holds ``ssc_top_balance.txt``, the balance point of ``clk`` and
  ``fabric_clk`` in every mode at both corners (plan, section Balance point).
* The flat check times the final layouts with those files. It took the port
  budgets from the mean over the registers of both levels before, and the
  rows' flat setup moves to sign-off's own figures (row at 115 MHz +0.655 to
  +0.747 ns). Every other flat figure is in run 043.
* ``make chip-timing`` places the top's Liberty views in a chip netlist with
  a neighbour register on every port that has a budget, clocked at the
  balance point, and times it in each mode at both corners. It reports the
  worst slack of each port group, and the same with the neighbours at the
  latest arrival at any register and at the Liberty's clock tree path
  values. ``make test-chip-timing`` shows it failing with the neighbours
  0.5 ns late. Both run in the own checks.
* The row's ECO stage also times every output against a virtual clock at
  the slow corner's early balance point, which shares no path with the
  block's tree, and repairs it to the stage's margin.
* ``make strict-antenna`` runs a stricter copy of the kit's antenna deck,
  made at run time from the installed deck, on the shipped top's GDS with the
  tiles and SRAMs merged in, against the kit's ratio of 200 (plan, section
  Antennas across the tile edge). ``make test-strict-antenna`` shows it
  failing on a wire that the kit's deck passes.
* The landing checks take the two-row top through placement with the row's
  checks in both grades: floorplan and scan rules, a scan shift through
  every chain of the placed netlists, and the equivalence of the placed top
  with the RTL. The placed layouts' checks keep a folder of their own.
* The integration notes give every shipped product's current figures in
  their main sections, and the release notes hold the history.

Figures
~~~~~~~

The chip-level run on each product's hand-off views, with every neighbour
register at the balance point (runs 043 and 044, the same in the release
run 046), and the balance point of ``clk`` at the slow corner:

================  ===============  ===============  ============  ============
Product           Chip level,      Chip level,      Balance       Latest
                  setup, slow      hold, fast       point, slow   arrival, slow
================  ===============  ===============  ============  ============
two-row, 115 MHz  +1.368 ns        +0.079 ns        2.380 ns      2.540 ns
two-row, 135 MHz  +0.187 ns        +0.055 ns        2.488 ns      2.741 ns
row, 115 MHz      +0.751 ns        +0.093 ns        3.609 ns      4.003 ns
row, 135 MHz      +0.324 ns        +0.065 ns        3.824 ns      4.322 ns
12-slot, 115 MHz  +0.572 ns        +0.053 ns        2.988 ns      3.265 ns
================  ===============  ===============  ============  ============

Both corners and ``fabric_clk`` are in the integration notes (section
Clocks, Balance point). The row at 135 MHz against release 1.8's layout
(run 044):

=============================================  ===============  ===============
Figure (limit or goal)                         Release 1.8      Release 1.9
=============================================  ===============  ===============
Setup slack, slow, top / flat (0 ns)           +0.125 / +0.122  +0.349 / +0.122
Hold slack, fast, top / flat (0 ns)            +0.051 / +0.013  +0.051 / +0.013
Chip level at the balance point, setup, slow   -0.016 ns        +0.324 ns
Power, sign-off's measure (37.0 mW)            35.313 mW        35.338 mW
Power, counted SRAMs (46.841 mW)               46.804 mW        46.829 mW
Clock insertion, slow (5.9 ns)                 4.366 ns         4.336 ns
Clock skew through the tiles (0.6 ns)          0.367 ns         0.337 ns
Placed cells of the top                        29,810           30,152
=============================================  ===============  ===============

Its outline, pins, abstract, bumps, tiles and function are release 1.8's,
and the flat figures of both columns count from sign-off's reference. Every
product's figures are in the README and the integration notes. The kit's
extra DRC rules found no marker on any shipped tile or top, and the strict
antenna deck none on any shipped top (run 045).

For the chip
~~~~~~~~~~~~

* Clock every neighbour register at the balance point of its clock, and give
  a clock tree builder the balance point as the insertion delay of the
  block's clock pin, not the Liberty's clock tree path values and not the
  latest arrival (integration notes, section Clocks, Balance point).
* Take the hand-off SDC of the corner that is timed. The files of release
  1.8, one a mode, are replaced by one for each mode and corner.
* The row at 135 MHz has new views of the top, whose outputs leave up to
  0.337 ns earlier at the slow corner (``act_data``, 6.622 to 6.285 ns). Its
  abstract, pins and tile views are unchanged.

Rebuilding
~~~~~~~~~~

From a clean checkout of ``ca8d17b``::

    make signoff GRADE=135 SIGNOFF_ARGS=--release
    make handoff GRADE=135 TOP_LAYOUT=row
    make signoff SIGNOFF_ARGS=--release
    make handoff TOP_LAYOUT=row
    make signoff SLOTS=12 SIGNOFF_ARGS=--release
    make handoff SLOTS=12

each pair in a checkout of its own, then ``make strict-antenna`` with the
product's settings (``GRADE=135``, ``TOP_LAYOUT=row``, ``SLOTS=12``) on each
shipped top. The own checks that ``make signoff`` runs include
``chip-timing`` and ``test-chip-timing``. The row at 135 MHz rebuilds with
its final DEF ``4c45d9fdf8a8``, and every other product with release 1.8's.

Known weaknesses
~~~~~~~~~~~~~~~~

* The row at 135 MHz meets its counted power goal by 0.012 mW (46.829
  against 46.841 mW), where release 1.8 had 0.037 mW, because the output
  repair took 342 cells and 25 uW.
* Only the row's ECO stage times the outputs as the chip does. The two-row
  tops and the 12-slot derivative were closed with sign-off's trunk credit
  on their outputs and keep their layouts. They pass the chip-level run by
  at least 0.187 ns of setup and 0.053 ns of hold, but the credit is still
  in their sign-off figures. The stage times output setup only, at the slow
  corner; output hold at the fast corner without the credit is held only by
  the chip-level run.
* The chip-level run times the Liberty views, so it is as good as their
  margins against the routed top, and it takes an input budget as the
  arrival at the block's pin, leaving out the load-dependent part of the
  driving cell's delay that sign-off adds (0.004 ns on ``sens_data[18]`` of
  the row at 115 MHz). It times no reset port, and the tile's views only
  inside the top's.
* At the Liberty's clock tree path values the two-row top at 135 MHz misses
  by 0.043 ns (scan outputs) and 0.053 ns (hold at the sensor inputs), and
  at the latest arrival the row at 135 MHz misses hold on ``wgt_ready`` by
  0.025 ns. A chip that balances the block by either reading fails; the
  notes give the balance point instead.
* The hand-off SDC may name another register than sign-off's own pick where
  several sit at the same arrival; their arrivals agree within 0.4 ps.
* The strict antenna deck reports no ratio where it finds no marker. Only
  the row at 115 MHz was measured below the limit, at 199.82 against 200,
  so the other tops' margins are not known. The deck ran on one core, 16 to
  32 minutes a top, and is not part of ``make signoff``.
* The base two-row tops were not run with the kit's extra DRC rules.
* The landing checks take 13 to 16 minutes on a clean checkout and took
  18 minutes on a loaded machine, against the 20 minutes they aim at.
* The earlier releases' weaknesses still hold where they concern the
  function, the clock structure or the checks, except the flat check's
  reference and the extra DRC rules on the rows, which this release closes.


Release 1.8
-----------

Release 1.8 adds the 135 MHz grade of the row derivative, ``ssc_top_row`` on
the released 135 MHz tile, in release 1.7's row outline, pins and bumps and
with release 1.7's function (plan, section Row derivative, The row at
135 MHz). It also finds why the flow's timing of the row read better than
sign-off's: the flow's extraction took a tenth of the kit's via resistance
(run 039). Both rows are laid out with the kit's values and with an ECO
stage that works in rounds from a fresh extraction, so the row at 115 MHz
has a new layout as well and is signed off again in full. The two-row
products and the 12-slot derivative rebuild with their final DEFs. The
release run, run 042, rebuilt every product from a clean checkout of commit
``66600c8``.

.. image:: ../runs/pictures/ssc_top_row_1_8-135.png
   :width: 700

The row at 135 MHz, 5,537.60 x 737.10 um: the six 135 MHz tiles (blue) on
the south edge and the spine above them, with the clock trunk (yellow) up
the west margin to the middle of the row and the control chains marked.

What is new
~~~~~~~~~~~

* ``TOP_LAYOUT=row`` builds in either grade, on that grade's tile, and
  ``make signoff GRADE=135`` lays out, signs off and checks the row at
  135 MHz beside the two-row tops, as ``make signoff`` does at 115 MHz.
  ``make handoff GRADE=135 TOP_LAYOUT=row`` writes its views into
  ``build/grade135/handoff_row``. Its sign-off configuration is the row's,
  with the grade's limits and goals and ``designs/ssc_top_row-135.json``,
  and its counted power goal, 46.841 mW, is in ``checks/counted_power.toml``.
  The landing checks take it through placement with the same checks as the
  row at 115 MHz.
* ``flow/layer_rc.tcl`` sets every via back to the technology LEF's
  resistance after the platform's layer values, in every stage, the ECO
  stage and the final extraction of both rows. The flow's extraction then
  reads every endpoint within 0.053 ns of sign-off, where it read the
  row's worst path 0.19 ns better (runs 039 and 041).
* The ECO stage runs up to three rounds, each from a fresh extraction of
  the last, and stops at the first that has nothing to repair. It times
  the fast corner with sign-off's 0.88 capacitance factor, sizes up the
  drivers whose slew on the extraction is over 1.0 ns, and repairs setup to
  0.07 ns, in place of release 1.7's 0.3 ns.
* The tile clock pins are balanced after global routing as well as in the
  ECO stage, and an early pin may take up to two more pads. The register
  branches of ``clk`` are balanced by their mean arrival in both steps,
  late branches taking faster pads before early ones take more (run 041).
* ``make tile-variant-formal`` and ``make sram-enable-formal`` prove that the
  released tile's mutant survivors and the top's survivor 13 change no
  output of the tile. They run in the landing checks and in the own checks,
  each with bad inputs that give counterexamples, and the 12-slot tile's
  proof now runs from the same harness (``formal/``).
* The slack table reads the port budgets over the wires, and its
  extraction column is the ECO stage's, with the slow corner's factor.

Figures
~~~~~~~

The two row layouts, from their sign-off runs and own checks (run 041, the
same figures in the release run 042), against release 1.7's row:

=============================================  ================  ================  ================
Figure (limit or goal)                         Row 1.7, 115 MHz  Row 1.8, 115 MHz  Row 1.8, 135 MHz
=============================================  ================  ================  ================
Power, sign-off's measure (33.7 / 37.0 mW)     31.740 mW         31.786 mW         35.313 mW
Power, counted SRAMs (42.157 / 46.841 mW)      41.676 mW         41.722 mW         46.804 mW
Top's own cells, sign-off's measure            7.476 mW          7.522 mW          8.743 mW
Setup slack, slow, top / flat (0 ns)           +0.126 / +0.128   +0.746 / +0.655   +0.125 / +0.041
Hold slack, fast, top / flat (0 ns)            +0.052 / +0.053   +0.082 / +0.064   +0.051 / +0.013
Clock insertion, slow (5.9 ns)                 3.816 ns          4.017 ns          4.366 ns
Clock skew through the tiles, slow (0.6 ns)    0.312 ns          0.247 ns          0.367 ns
Skew over the top's registers (0.25 ns)        not recorded      0.115 ns          0.108 ns
Tile clock pins apart, slow / fast (0.10 ns)   0.061 / 0.030 ns  0.033 / 0.018 ns  0.022 / 0.030 ns
Static IR drop, tile / top (1.0% / 2.0%)       0.025% / 0.128%   0.025% / 0.113%   0.029% / 0.144%
Placed cells, top / in all                     28,483 / 96,229   28,523 / 96,269   29,810 / 96,470
=============================================  ================  ================  ================

Both rows keep release 1.7's outline (5,537.60 x 737.10 um, die area
4,081,765 um2 against 4,150,000 um2), pins, bumps and function, and their
abstracts equal release 1.5's. Latency (112 cycles) and occupancy (354
cycles) are the released ones, and the mutants caught are 97% of the first
draw and 95% of the control draw. The power by class of the row at
135 MHz is in the plan (section The row at 135 MHz). The other products
are unchanged from release 1.7, with the figures of the README.

A chip that holds release 1.7's row takes the new views of the row at
115 MHz in the same floorplan. The row at 135 MHz drops into that floorplan
as well, with the 135 MHz tile's views and its own top views, which carry a
7.407 ns clock.

The survivors of sign-off's mutant draws in the released tile and tops,
with their answers:

======  ==========================================  ===============================================
Mutant  Change                                      Answer
======  ==========================================  ===============================================
26      a feeder's ``reduce_last`` never reset      proved to change no tile output
                                                    (``make tile-variant-formal``, task
                                                    ``reduce_last``)
95      ``window_end`` never reset                  proved the same way (task ``window_end``)
91      ``cmd_start`` stuck at 1 in the feeder's    proved the same way (task ``gate_open``), and
        ``busy``                                    caught on the RTL by the bound gate checker
98      ``busy`` stuck at 1                         as 91
13      an SRAM's write enable without its          proved to change no tile output while refill
        ``~read_en`` term                           writes keep the tile's write rule (``make
                                                    sram-enable-formal``)
======  ==========================================  ===============================================

26, 91, 95 and 98 survive in the tile's draw and 91 and 13 in the top's.
Sign-off still counts all of them as survivors, since its bench may not
reach inside the design and none changes a port.

Rebuilding
~~~~~~~~~~

From a clean checkout of ``66600c8``::

    make signoff GRADE=135 SIGNOFF_ARGS=--release
    make handoff GRADE=135 TOP_LAYOUT=row
    make signoff SIGNOFF_ARGS=--release
    make handoff TOP_LAYOUT=row
    make signoff SLOTS=12 SIGNOFF_ARGS=--release
    make handoff SLOTS=12

each pair in a checkout of its own. The first builds, signs off and checks
the 135 MHz grade, its two-row tops and its row, with the 115 MHz tile and
tops that the two-row views check needs. The second does the same for the
115 MHz grade and its row, and the third for the 12-slot derivative. The
row's final DEFs are ``7ba1941ee4f8`` at 115 MHz and ``300779472eca`` at 135 MHz.
Release 1.7's row rebuilds from its own commit ``1e8d377`` with its final
DEF ``20e361df0bb6`` (run 038).

Known weaknesses
~~~~~~~~~~~~~~~~

* The row at 135 MHz meets its counted power goal by 0.037 mW (46.804
  against 46.841 mW), and sign-off's by 1.69 mW. Its own cells take
  0.76 mW more than the two-row top's at 135 MHz, in the repair along the
  5.5 mm spine, while its clock takes 0.88 mW less.
* The row at 135 MHz has +0.041 ns of flat setup slack, on a sensor input
  into the fill buffer, and +0.013 ns of flat hold slack at the fast
  corner. The flat check takes the port budgets from the mean clock
  arrival over the registers of both levels, which the tiles' registers
  set, and sign-off of the top from the top's registers, so port paths read
  about 0.1 ns apart between the two.
* The global route's estimate reads some endpoints up to 1.4 ns better than
  sign-off (95th percentile 0.56 ns), because detailed routing adds steps
  and detours on long nets that the guides do not have. The ECO rounds
  repair it on the extraction; the estimate itself is not corrected.
* The balance after global routing leaves the tile pins up to 0.1 ns apart,
  because each pad on the trunk moves the other pins. The ECO rounds bring
  them within 0.03 ns.
* The pads ahead of the clock taps mix delay cells and buffers, chosen at
  the slow corner, so the tile pins' spread differs between the corners
  (0.022 ns slow and 0.030 ns fast at 135 MHz). Hold is met at the fast
  corner by repair, and the flat check gives both spreads.
* The proofs of the survivors leave out test mode and scan and the logic
  inside the lanes' and the reduction's compressor trees. The write-enable
  proof's bad input is seen to fail at the SRAM model's state, not at the
  tile's ports, and that proof takes the write rule at the tile's ports,
  which the top keeps by its write-bus grant and its own assertion in
  simulation.
* The row's DRC ran with the release bars only. The kit's extra rules,
  which a run without ``--release`` adds, were not run on the new layouts.
* The earlier releases' weaknesses still hold where they concern the
  function, the clock structure or the checks.


Release 1.7
-----------

Release 1.7 states every power goal on two measures and lays the row top
out again to meet both. Sign-off's power check puts each SRAM at about a
third of the energy that its counted accesses give (design review T1), so
the goals, which release 1.3 set on sign-off's figure, are now also stated
on the counted measure by the same definitions, with release 1.2 measured
on it from its release commit (plan, section Power, Goals on two measures;
run 034). On both measures the two-row products and the 12-slot derivative
meet their goals as released. The row top of release 1.5 missed the
counted goal by 1.14 mW, and its new layout meets both (runs 035 to 037).
Its outline, pins, abstract, bumps, tile and function are release 1.5's.
The release run, run 038, rebuilt every product from a clean checkout of
commit ``1e8d377``.

.. image:: ../runs/pictures/ssc_top_row_1_7.png
   :width: 700

The row top of release 1.7, 5,537.60 x 737.10 um: the six tiles (blue) on
the south edge and the spine above them. The clock trunk (yellow) climbs the
west margin to the spine and runs to the middle of the row.

What is new
~~~~~~~~~~~

* ``checks/counted_power.toml`` holds the goals on the counted measure,
  and ``make sram-power`` holds each top to both its goals. Release 1.2's
  counted figures are 49.597 mW at 115 MHz and 55.108 mW at 135 MHz (run
  034). ``checks/sram_power.py --figures-only`` gives an earlier release's
  figures without a verdict.
* A new layout of ``ssc_top_row``: the spare flops hang on the nearest
  gated tree instead of the register taps, the trunk and register tree run
  on ``sg13g2_buf_8``, the leaf repeaters stand 400 um apart, delay cells
  serve among the pads ahead of the taps, and the sequencer's step counters
  are held beside the broadcast registers (plan, section Row derivative,
  Power recovery).
* The flow's repairs for the row take sign-off's slow-corner wire
  capacitance (1.12 times the extraction's, ``flow/slow_wire_rc.tcl``), and
  every driver left with a slew over 0.75 ns is sized up or buffered
  (``flow/strong_drivers.tcl``). The setup margin of 0.8 ns is gone. The
  slack table reads the estimates with the same factor.
* ``make power-estimate`` gives the top's own power by class at the clock
  tree or after global routing, with the pin activity of its last sign-off
  power run, and ``checks/power_groups.py --netlist`` gives a sign-off
  table by the same classes.
* The row top's abstract is held to release 1.5's
  (``checks/released/ssc_top_row_1_5.lef``), and its pins are placed
  where release 1.5's final layout has them
  (``flow/ssc_top_row/pins_released.tcl``).
* The ECO stage on the routed database times the slow corner with the same
  1.12 factor on the extraction and repairs every endpoint under
  ``ECO_SETUP_MARGIN`` (0.3 ns for the row), and for the row it balances
  the six tile clock pins by the sizes of the pads ahead of their taps
  (``flow/ssc_top/eco_tile_pins.tcl``, run 037).
* The mask comparison of the ECO takes the ``python3`` on ``PATH`` where
  the environment names no ``PYTHON_EXE``.
* The 12-slot derivative's patched copy names its tile and top files after
  their modules (``ssc_tile_12slot.sv``, ``ssc_top_12slot.sv``), review
  finding 3. Its layout is unchanged.
* The checked tops' settings in ``eco/eco.mk`` and the decoder-bound proof
  on a patched copy are each written once (finding 5).

Figures
~~~~~~~

Every shipped product's power on the sustained workload at the typical
corner, on both measures, from the release run (run 038), with the run
that made each layout:

=============================  ==============  ===============  ============
Product                        Sign-off's, mW  Counted SRAMs,   Layout's run
                               (goal)          mW (goal)
=============================  ==============  ===============  ============
two-row top, 115 MHz           30.935 (33.7)   40.871 (42.157)  027
two-row top, 135 MHz           34.554 (37.0)   46.045 (46.841)  027
row top, 115 MHz               31.740 (33.7)   41.676 (42.157)  037
12-slot top, 115 MHz           33.310 (34.5)   46.694 (46.992)  033
=============================  ==============  ===============  ============

The two-row figures are the shipped map re-send tops'; the base tops with
their spares give 30.926 and 40.861 mW at 115 MHz and 34.548 and 46.038 mW
at 135 MHz. Release 1.2 on the counted measure was 49.597 mW at 115 MHz
and 55.108 mW at 135 MHz (run 034), which gives the counted goals.

The row top, from sign-off with the release bars and the own checks in the
release run (run 038), against release 1.5's row top (run 030):

==========================================  ===============  ===============
Figure (limit or goal)                      Row 1.5          Row 1.7
==========================================  ===============  ===============
Power, sign-off's measure (33.7 mW)         33.364 mW        31.740 mW
Power, counted SRAMs (42.157 mW)            43.300 mW        41.676 mW
Top's own cells, sign-off's measure         9.100 mW         7.476 mW
Setup slack, slow, top / flat (0 ns)        +0.085 / +0.084  +0.126 / +0.128
Hold slack, fast, top / flat (0 ns)         +0.062 / +0.063  +0.052 / +0.053
Clock insertion through the tiles (5.9 ns)  3.429 ns         3.816 ns
Clock skew through the tiles (0.6 ns)       0.299 ns         0.312 ns
Skew between the tile clock pins (0.10 ns)  0.042 ns         0.061 ns
Static IR drop, top (2.0%)                  0.121%           0.128%
Placed cells of the top                     28,070           28,483
Mutants caught, first draw / control        97% / 95%        97% / 95%
Outline, pins, abstract, bumps              as 1.5           as 1.5
==========================================  ===============  ===============

At the fast corner release 1.7's row had 1.608 ns of insertion, 0.169 ns of
skew through the tiles and its tile clock pins 0.030 ns apart (run 038).

The own checks of the row top all passed: scan shift, the four-state
check, the bound, gate and power gate checkers, flat timing and the trees
through the hierarchy in the functional, shift and capture modes at both
corners, the floorplan rules with the height rule, TopMetal2 spacing, the
pin table, the views, the tile abstract, the spare reach and the power of
the counted SRAMs. The row's power by class is in run 037: its clock
trunk, pads, taps, leaf trees and spare cells take 1.69 mW less than
release 1.5's.

Rebuilding
~~~~~~~~~~

From a clean checkout of ``1e8d377``::

    make signoff GRADE=135 SIGNOFF_ARGS=--release
    make signoff SIGNOFF_ARGS=--release
    make signoff SLOTS=12 SIGNOFF_ARGS=--release

The first builds, signs off and checks the 135 MHz grade, and with it the
115 MHz tile and tops that its views check needs. The second does the same
for the 115 MHz grade and the row top, and the third for the 12-slot
derivative. ``make handoff TOP_LAYOUT=row`` lists the row top's views. The
two-row products come out with run 027's final layouts and the 12-slot
derivative with run 033's. Release 1.5's row top rebuilds from its own
commit ``0cf8eea`` with run 030's final DEF (``159eb6dd64f6``, checked in a
checkout of that commit during this release).

Known weaknesses
~~~~~~~~~~~~~~~~

* The row top's setup has +0.126 ns at sign-off, on the operand select
  from the sequencer's step counters into the broadcast registers. Detailed
  routing makes these nets about 1 ns slower than the global route's
  estimate, after the strong-driver pass has sized their drivers. The ECO
  stage repairs them against the extraction with sign-off's slow-corner
  factor and a margin of 0.3 ns, and still reads them 0.19 ns better than
  sign-off does (run 036).
* The strong-driver pass runs after the tree and after global routing, not
  on the routed database. Sign-off reads slews up to 1.58 ns there, on the
  write bus into ``u_tile2``, within the library's 2.5 ns.
* Delay cells stand among the pads ahead of the row's clock taps. Their
  delay scales between the corners otherwise than a buffer's, so the taps
  that they balance at the slow corner drift apart at the fast one. Hold at
  the fast corner has +0.052 ns, and the clock checks pass at every corner.
* The six tile clock pins of the row are 0.061 ns apart at the slow corner
  against a share of 0.10 ns. The tree stage balanced them on estimated
  wires to 0.065 ns, the routed layout read 0.113 ns, and the ECO stage's
  pad sizes brought them back; with the four pad cells no choice lands the
  middle tiles nearer without passing the latest pin. A later layout should
  balance them at the tree with the slow-corner factor, or offer the pads
  finer steps.
* The row's spare flops hang on gated trees, so an ECO that gives one a
  function must also move its clock pin onto a free-running leaf in metal.
  The project's ECO script does not use spare flops.
* The counted measure leaves out each SRAM's other pin energies, its net
  switching and its leakage, and sign-off's own figure stays the one that
  is signed off. The 12-slot top meets its counted goal by 0.30 mW.
* The power estimate of a stage reads about 15% under sign-off and takes
  its pin activity from an earlier layout of the same netlist. It served to
  compare layouts, not to sign them off.
* Survivors of the released tile's and top's draws, for the release that
  next opens the released testbench. In the tile's draw, both grades: 26,
  91, 95 and 98 as in release 1.6 below, which the same proof covers when
  it is run on the released tile (run once outside the make files). In the
  top's draw (both grades, the map re-send tops and the row top): 91, a
  tile's ``busy`` stuck at 1, the gate held open as above, and 13, a tile's
  SRAM read enable with its ``~read_en`` term stuck at 0, which matters only
  when a refill write and an update read meet at one SRAM port, which the
  write-bus grant never allows. 13 needs a proof of the same form with free
  refill writes under the tile's write rule, which has not been written. No
  port shows any of them, so a testbench would not catch them either.
* The SRAM probe (``checks/sram_power_probe.sv``) and the activity probe
  share only the shape of a port list and their counters. They count
  different things at different levels and stay apart (finding 5).
* The whole sign-off of the row without ``--release`` runs the kit's extra
  DRC rules, which took 3,822 s on the first routed layout.
* The earlier releases' weaknesses still hold where they concern the
  function, the clock structure or the checks. Release 1.5's row top is
  superseded by this one, and a chip takes the new layout in the same
  floorplan.

Release 1.6
-----------

Release 1.6 is a derivative whose tiles hold twelve grid-point slots
instead of six, in a 1024x64 SRAM each, for a chip that loads the grid
points of the next crossings well ahead (plan, section 12-slot
derivative). Its levels are ``ssc_tile_12slot`` (six instances) and
``ssc_top_12slot``, at 115 MHz, in the two-row outline's plan. The
function is release 1.4's, map re-send included, with the slot fields one
bit wider (interface specification, section 12-slot derivative). The
released products stay as they are and rebuild from this commit with the
final layouts of runs 027 and 030. Both levels of the derivative pass
their whole sign-off with the release bars and the power goal of
sign-off's figure, and every own check passes but one: with the SRAMs'
power counted from their accesses, every product's top is over its power
goal (below). The release run, run 033, rebuilt everything from a clean
checkout of commit ``3d38dfa``.

.. image:: ../runs/pictures/ssc_top_12slot_1_6.png
   :width: 700

The 12-slot top, 3,239.28 x 1,619.64 um: six tiles (blue) with their
taller SRAMs in two rows of three, and the spine between them with the
top's own logic (green). The clock trunk (yellow) climbs the west margin to
the spine, and the fabric clock comes down the refill channel beside
``u_tile3``.

What is new
~~~~~~~~~~~

* ``make ... SLOTS=12`` builds the derivative under ``build/12slot`` from a
  copy of the RTL with the map re-send patches and the derivative's patches
  applied (``derivative/12slot/``), with the released flow settings and
  scripts and those of ``flow/ssc_tile_12slot`` and
  ``flow/ssc_top_12slot``. ``make signoff SLOTS=12`` builds and signs off
  both levels and runs their own checks.
* The make files, layout scripts and own checks take the level names from
  ``TILE_MODULE`` and ``TOP_MODULE``. The released targets' commands are
  unchanged.
* The model takes the slot count as a setting, which the derivative's
  patch sets to 12. Nine new cases (``slots12_``) run on the patched copy.
  Sign-off's bench takes twelve runs: the nine with ``workload``,
  ``latency_refill`` and ``stalls``. The six other released cases that hold
  for the derivative run as a bench of their own in the landing checks,
  and the bound checkers run all eighteen.
* ``make sram-power`` counts the SRAMs' enable states on the workload and
  gives each top's power with the counted SRAMs (review finding T1).
* ``make slack-table`` lists the flow's slack against sign-off's at every
  setup endpoint of the top (review of release 1.5, finding 1, run 032).
* The tile's layout check holds every cell within the spare reach (finding
  T2).
* ``make signoff GRADE=135`` stands alone from a clean checkout: its views
  check signs off the 115 MHz tile and top that its reference views need
  (review of release 1.5, finding 3).

Figures
~~~~~~~

Every figure is from the release run, run 033, unless marked. Slack is in
ns, setup at the slow corner and hold at the fast corner.

==================================  ======================  ===========================
Target                              Limit                   12-slot derivative, 115 MHz
==================================  ======================  ===========================
tile outline, area                  goal 725,000 um2        1,049.76 x 680.40 um,
                                                            714,257 um2
top outline, area                   2:1, goal               3,239.28 x 1,619.64 um,
                                    5,300,000 um2           5,246,467 um2
channels, margins                   at most 30 um           29.76 um, north 28.26 um
tile utilization                    58%                     58.2%
power, sustained workload           goal 34.5 mW            33.31 mW in sign-off's
                                                            figure, 46.69 mW with the
                                                            SRAMs counted (open)
power of one tile                   none                    4.241 mW (released 4.044)
setup, tile / top / flat            0                       +0.441 / +0.408 / +0.407
hold, tile / top / flat             0                       +0.079 / +0.058 / +0.033
SRAM read, tile                     0                       +0.441 (7.69 ns with OCV)
clock insertion, slow / fast        5.9 ns                  3.291 / 1.435 ns
clock skew, slow                    0.6 ns                  0.366 ns
skew shares: tile, top, tile pins   0.25, 0.25, 0.1 ns      0.174, 0.172, 0.039 ns
fabric_clk insertion, slow / fast   5.9 ns                  1.813 / 0.779 ns
latency, occupancy                  120, 1,150 cycles       112, 354 cycles
static IR drop, tile / top          1.0% / 2.0%             0.023% / 0.099%
mutants, first draw / control       85% / 70%               tile 97% / 85%, top 100% /
                                                            95%
coverage                            90%                     passed, 2 exclusions
placed cells, tile / top            none                    11,330 / 28,319
DRC, LVS, antennas                  clean                   clean
==================================  ======================  ===========================

Rebuilding
~~~~~~~~~~

From a clean checkout of ``3d38dfa``::

    make signoff GRADE=135 SIGNOFF_ARGS=--release
    make signoff SIGNOFF_ARGS=--release
    make signoff SLOTS=12 SIGNOFF_ARGS=--release

The first builds, signs off and checks the 135 MHz grade, and with it the
115 MHz tile and tops that its views check needs. The second does the
same for the 115 MHz grade and the row top, and the third for the 12-slot
derivative. ``make handoff SLOTS=12`` lists the derivative's views. The
release run ran the first two in one checkout and the third in another.

Known weaknesses
~~~~~~~~~~~~~~~~

* Power with the SRAMs counted. Sign-off's power check weights the states
  of each SRAM's clock by the separate duties of ``A_MEN``, ``A_REN`` and
  ``A_WEN``, as if they were independent, while a read holds the first two
  high together. It gives a 1024x64 0.948 mW on the workload, where the
  accesses and the typical Liberty's energies give 3.179 mW. The
  derivative's top is then 46.69 mW against its goal of 34.5 mW. The
  released tops are over their goals the same way: 40.87 mW at 115 MHz
  against 33.7 mW, 46.05 mW at 135 MHz against 37.0 mW, and the row top
  43.30 mW against 33.7 mW. The goals were set from sign-off's figures.
  The SRAM reads are the function (336 a tile each sample), so no layout
  change closes this: two 512x64 would save about 0.9 mW a tile and break
  both area goals. Each top stands in ``tb/pending`` with its counted figure.
* Setup at the slow corner has +0.408 ns on the top and +0.441 ns on the
  tile. The tile's worst path is the SRAM read (7.69 ns with OCV). The
  top's are long nets that repair leaves on ``buf_1`` and ``inv_1``: the
  state write-back into the fill buffer and ``cmd_start`` to the west
  tiles. The flow's placement estimate reads them up to 0.75 ns better than
  sign-off, and its extraction about 0.57 ns, because sign-off's slow
  corner takes 12% more wire capacitance (run 032). The repair works with
  no margin.
* The released cases ``bad_codes``, ``errors``, ``error_mask`` and
  ``map_resend`` take slot codes 6 and 7 as out of range and set bits that
  name slots here, so they do not run on the derivative. The ``slots12_``
  cases are their derivative forms, with codes 12 to 15.
* Mutants survive in the tile's draw (29 of 30 and 17 of 20 caught). No
  testbench run can catch them, since none changes a port of the tile or
  the top, and sign-off's bench may not reach inside the design. From
  release 1.7 the tile variant proof (``make slot12-variant-formal``) shows
  that none changes a tile output from the top's reset and start:

  ======  ======================================  ==========================================
  Mutant  Change                                  Answer                                    
  ======  ======================================  ==========================================
  26      ``reduce_last`` never reset             proved to change no output (task
                                                  ``reduce_last``)
  95      ``window_end`` never reset              proved to change no output (task
                                                  ``window_end``)
  91      ``cmd_start`` stuck at 1 in ``busy``    proved to change no output (task
                                                  ``gate_open``), caught on the RTL by the
                                                  bound gate checker
  98      ``busy`` stuck at 1                     as 91
  ======  ======================================  ==========================================

  The tile's reset comes through the top's synchronizer and is low at two
  clock edges at least, while it holds the sources of both tags at zero. A
  gate held open only adds edges to registers that are loaded again before
  a step reads them, so it costs power alone. With the gate held open in
  all six tiles the bench passes its twelve runs, and the bound gate
  checker fails in each. Sign-off still counts the four as survivors.
* The bank proof takes about ten minutes on the twelve-slot decoder,
  against half a minute on the released one, so it runs in ``make
  signoff`` only. The landing checks run the decoder-bound and accumulator
  proofs on the patched copy.
* ``ssc_tile_12slot`` and ``ssc_top_12slot`` stay in the files
  ``ssc_tile.sv`` and ``ssc_top.sv`` of the patched copy, so that the
  patches keep the released file list (renamed in release 1.7).
* The earlier releases' weaknesses still hold where they concern the
  function, the clock structure or the checks.

Release 1.5
-----------

Release 1.5 is a derivative for a second chip: the engine in a strip along
the die's edge, at most 740 um high. A new top level, ``ssc_top_row``,
holds the six released 115 MHz tiles in one row with the spine along the
row's north side (plan, section Row derivative), at 115 MHz only. It is laid
out from the RTL with release 1.4's map re-send patch applied, so its
function is release 1.4's. The two-row products of release 1.4, at 115 and
135 MHz, stay as released and rebuild from this commit with the same final
layouts. The row top passes its whole sign-off with the release bars and
the 115 MHz power goal, and its own checks pass. The release run, run 030,
rebuilt everything from a clean checkout of commit ``0cf8eea``.

.. image:: ../runs/pictures/ssc_top_row_1_5.png
   :width: 700

The row top of release 1.5, 5,537.60 x 737.10 um: the six tiles (blue) on
the south edge and the spine with the top's own logic (green) along the
north edge. The clock trunk (red) climbs the west margin and runs to the
middle of the row, where the lines to the tiles and the register tree
start.

What is new
~~~~~~~~~~~

* ``make ... TOP_LAYOUT=row`` builds the row top under
  ``build/ssc_top_row`` from the patched copy of the RTL, with the flow
  settings and scripts of the two-row top and those of
  ``flow/ssc_top_row/``: outline, keep-outs, pins, the clock trunk from the
  middle of the row, and the held drivers.
* The cells that drive all six tiles (the compute reset synchronizer, the
  sequencer's commands, the broadcast registers) are held at the middle of
  the row during global placement, and the blend's result select at the
  blend's west end (``flow/ssc_top_row/anchors.tcl``, review findings D2
  and D3).
* Each control net to the tiles gets one buffer chain on each side of its
  driver (``TOP_CONTROL_SIDES``, finding D1).
* Its sign-off configuration (``signoff/ssc_top_row.toml``) takes the locked
  limits of the row, with a die area goal of 4,150,000 um2, and the 115 MHz
  power goal, and the bench runs the eleven other released cases and
  ``map_resend`` on the patched copy.
* The own checks take the checked top's outline rule (2:1 or at most
  740 um high) and its scan pin edge, the pin table of the row
  (``doc/pins_row.rst``), and the tile's abstract against the released
  one.
* The landing checks take the row top through global placement with its
  floorplan rules, a scan shift through every chain of the placed
  netlists, its bumps, the equivalence of the placed top with the patched
  RTL (``make equiv-top``) and its early sign-off.
* ``make spare-clock-power`` gives the workload power of the spare flops and
  of the clock buffers that serve only them (review of release 1.4,
  finding 1).
* The two-row top's bumps moved to ``signoff/ssc_top_bumps.toml``, since
  the row has bumps of its own. Its sign-off is otherwise unchanged.

Figures
~~~~~~~

Every figure is from the release run, run 030, and the flat timing check
of run 029 on the same layout. Slack is in ns, setup at the slow corner and
hold at the fast corner.

==================================  ======================  ===========================
Target                              Limit                   Row derivative, 115 MHz
==================================  ======================  ===========================
outline                             at most 740 um high     5,537.60 x 737.10 um
die area                            goal 4,150,000 um2      4,081,765 um2
channels, west margin               at most 30 um           9.60 um, 29.76 um
power, sustained workload           goal 33.7 mW            33.36 mW (two-row ECO
                                                            top: 30.94)
setup, top / flat                   0                       +0.085 / +0.084
hold, top / flat                    0                       +0.062 / +0.063
compute reset recovery, removal     0                       +3.184, +0.307
clock insertion, slow / fast        5.9 ns                  3.429 / 1.571 ns
clock skew, slow                    0.6 ns                  0.299 ns
skew shares: tile, top, tile pins   0.25, 0.25, 0.1 ns      0.117, 0.136, 0.042 ns
fabric_clk insertion, slow / fast   5.9 ns                  1.407 / 0.558 ns
fabric_clk skew, slow               none                    0.353 ns
latency, occupancy                  120, 1,150 cycles       112, 354 cycles
static IR drop, tile / top          1.0% / 2.0%             0.025% / 0.121%
spare cells in the spine            as release 1.4          552 spares, 184 ties in 23
                                                            clusters
spare flops' clock power            none                    0.449 mW (23 flops)
placed cells, top                   none                    28,070, of which 736 spares
                                                            and ties
tile                                release 1.4's           the same layout and views
DRC, LVS, antennas                  clean                   clean
==================================  ======================  ===========================

The top's six chains were stitched again by location along the row, in the
two-row top's lengths (661, 661, 661, 661, 658 and 544 flops).

Rebuilding
~~~~~~~~~~

From a clean checkout of ``0cf8eea``, in sequence::

    make signoff SIGNOFF_ARGS=--release
    make signoff GRADE=135 SIGNOFF_ARGS=--release

The first builds and signs off the tile, the two-row base top and its ECO
at 115 MHz, then the row top, and runs the own checks of all three tops.
The second does the same for the 135 MHz grade, which has no row top.
``make handoff TOP_LAYOUT=row`` lists the row top's views. The two-row
products of release 1.4 come out with the final layouts of run 027.

Known weaknesses
~~~~~~~~~~~~~~~~

* Setup at the slow corner has +0.085 ns on the row top. The worst paths
  run from the sequencer's step counters, which are not held and stand in
  the input stage's half of the row, through the 24:1 operand select into
  the broadcast registers held at the middle. The flow's estimate reads
  these long nets up to 0.65 ns better than sign-off's extraction, and the
  repair after the tree works to a margin of 0.8 ns to cover it.
* The power is 33.36 mW against the goal of 33.7 mW, 1% in hand. The row
  spends about 2.4 mW more than the two-row ECO top, mostly in the repair
  buffers of the 5 mm spine nets and in the longer clock trunk.
* The 23 spare flops and the clock buffers that serve only them take
  0.449 mW (review of release 1.4, finding 1). Each joins a register slice
  with working registers, but the spine has only 227 registers on the
  free-running clock, so most get a leaf buffer of their own. A held-off
  clock gate ahead of each would cost more: its clock pin is 4.98 fF
  against the flop's 2.94 fF, and its latch switches at every edge.
* The tile's port budgets stand as released (inputs within 3.0 ns, 3.5 ns
  outside the tile for outputs). Sign-off times the top against the tile's
  timing views, and the flat check times the whole, but no check of the
  project compares the arrivals at the tile pins with those budgets.
* When the tile's sign-off run has read another GDS file of the same
  layout (the GDS carries its date), sign-off cannot take the tile as clean:
  LVS stops, and the kit's flat DRC rules check the six tiles' whole
  contents, which ran for over an hour on the row (run 029). ``make
  signoff`` signs off the tile first, and the release run's DRC of the row
  took 544 s.
* Both tops keep the module name ``ssc_top``. A chip takes one of them.
* The scan and test pins are on the north edge of the row, where the plan
  of release 1.0 put them on the south edge beside the clock (review
  finding D8).
* ``flow/ssc_top_row/clock_trunk.tcl`` and ``floorplan.tcl`` repeat parts of
  the two-row top's scripts, which stay unchanged so that the two-row
  layouts rebuild with run 027's final DEFs.
* The row exists at 115 MHz only.
* Release 1.4's notes named the compute reset's recovery as the two-row
  top's worst setup path. It is the sequencer's slot map into tile 5 at
  115 MHz and the blend's multiply at 135 MHz; that section is corrected.
* The earlier releases' weaknesses that concern the function still hold.

Release 1.4
-----------

Release 1.4 puts spare cells into both levels of both grades and makes its
one functional change as a metal-only ECO on them. A map write that repeats
the valid map of its bank slot for slot is now accepted without a flag,
even while the bank is in use (interface specification, section Errors), so
a fabric whose sender was reset can send both maps again. The base layouts
carry the function of release 1.3 with clusters of spares (plan, section
Spare cells and metal-only ECO), and the ECO wires the change onto 40 to 43
of the top's spares on the routed base top of each grade, changing only
Metal1 to Metal5 and Via1 to Via4. The ECO's top ships. The tile, the base
top and the ECO's top of both grades pass their whole sign-off with the
release bars and the power goals, and the own checks pass on both tops.
The release run, run 027, rebuilt everything from a clean checkout of
commit ``996ca1c``.

.. image:: ../runs/pictures/ssc_tile_1_4.png
   :width: 500

The 115 MHz tile of release 1.4. Its eight spare clusters (salmon) stand in
two rows of four over the logic band above the SRAM (blue). The clock tree
is red, its branches behind the two clock gates magenta.

What is new
~~~~~~~~~~~

* Spare cells after global placement (``flow/spares.tcl``): each cluster
  has three AOI22, three XNOR2, one XOR2, two inverters, NAND2, NOR2, NAND3,
  NOR3, NAND4, NOR4, AOI21, OAI21, MUX2, a buffer, a delay cell, two
  antenna diodes and a scan flop, with every input tied low by eight tie
  cells and the flop's clock on ``clk``. 192 spares in a tile and 432 in the
  top, within 143 and 149 um of every point of the logic band.
* The map re-send rule in the decoder, as patches in ``eco/map_resend/``
  (RTL, model, testbench cases with the new case ``map_resend``, and the
  decoder-bound proof's harness) that ``make eco-sources`` applies to a copy
  under ``build/map_resend``.
* One scripted ECO stage (``eco/metal_eco.tcl``, ``make final-eco``): it
  proves which registers change, synthesizes the patch onto the spare types
  alone, takes the nearest free spares, rewires them, splits a fanout over
  the limit with a spare buffer, repairs antennas with spare diodes, routes
  only the nets that changed, and stops if any cell was added, removed,
  moved or resized.
* The ECO's sign-off configuration (``signoff/ssc_top_map_resend.toml``)
  with the top's limits, the grade's power goal and a ``[frozen]`` table on
  the base top, and the mask comparison of base and ECO (``make
  eco-masks``).
* The testbench reads its cases from ``tests/cases`` or from ``+cases=DIR``,
  so the copy under ``build/error_mask`` and ``make bench-cases`` are gone
  (review of release 1.3, finding 1).
* The final DEFs of every level have each wire path start on the net's wire
  already written (``flow/def_paths.py``). The sign-off's extraction had cut
  a tie net in two in the 135 MHz tile, where the router had written a path
  backwards.
* ``make enable-cones`` counts the cells of the clock gates' enable cones
  that scan does not observe (review of release 1.3, finding 2).
* Cell counts are sign-off's ``placed_cells`` everywhere, with the spares
  and their ties apart (finding 3).

Figures
~~~~~~~

Every figure is from runs 025 and 026, on the layouts that the release run
rebuilt. Slack is in ns, setup at the slow corner and hold at the fast
corner.

==================================  ======================  ===========================  ===========================
Target                              Limit                   115 MHz                      135 MHz
==================================  ======================  ===========================  ===========================
power, sustained workload, top      goal 33.7 / 37.0 mW     30.94 mW at 100 kHz          34.55 mW at 117 kHz
                                                            (1.3: 29.35)                 (1.3: 32.90)
power of one tile                   none                    4.044 mW (1.3: 3.769)        4.428 mW (1.3: 4.179)
setup, tile / ECO top / flat        0                       +1.226 / +0.537 / +0.569     +0.138 / +0.155 / +0.140
hold, tile / ECO top / flat         0                       +0.064 / +0.085 / +0.066     +0.016 / +0.062 / +0.013
setup, base top                     0                       +0.559                       +0.165
capture, flat, slow / fast          0                       +4.216 / +0.066              +1.782 / +0.013
patch paths, slow, ECO stage        0                       +1.970                       +0.707
clock insertion, slow / fast        5.9 ns                  2.566 / 1.126 ns             2.769 / 1.218 ns
clock skew, slow                    0.6 ns                  0.214 ns                     0.430 ns
fabric_clk insertion, slow / fast   5.9 ns                  1.293 / 0.571 ns             1.492 / 0.663 ns
latency, occupancy                  120, 1,150 cycles       112, 354 cycles              112, 354 cycles
static IR drop, tile / top          1.0% / 2.0%             0.025% / 0.129%              0.029% / 0.118%
tile utilization                    58%                     58.8%                        58.5%
spares, tile / top                  about 1 to 2%           192 / 432 (1.8% / 1.6%)      the same
ECO: cells added, removed, moved,   0                       0 / 0 / 0 / 0, 120 nets      0 / 0 / 0 / 0, 121 nets
resized, nets rerouted (goal 200)
abstracts of both levels            release 1.3's           equal                        equal
DRC, LVS, antennas                  clean                   clean                        clean
==================================  ======================  ===========================  ===========================

The shipped ECO tops' own timing at the pins, at a clock slew of 0.15 ns
and a load of 10 fF without derate, with release 1.3's in brackets:

======================================  ======================  ======================
Arc, slow / fast (ns)                   115 MHz                 135 MHz
======================================  ======================  ======================
``act_valid`` after ``clk``             3.826 / 1.620           4.078 / 1.690
                                        (4.191 / 1.673)         (4.263 / 1.709)
``refill_ready`` after ``fabric_clk``   3.129 / 1.250           2.661 / 1.142
                                        (3.714 / 1.432)         (3.834 / 1.503)
======================================  ======================  ======================

For the chip
~~~~~~~~~~~~

* Both levels are new layouts against release 1.3, since the spares are
  placed with the rest. The chip takes the new ``ssc_tile.gds`` and
  ``ssc_top.gds`` on every layer once.
* Between the base top and the shipped ECO top only metal and via masks
  change, and no cell instance differs. A later metal-only fix on this base
  can use the remaining spares in the same way. ``make eco-masks`` compares
  the two GDS files layer by layer, each cell's own shapes and its
  instances, so that a via counts on the layers that it holds:

  ==========================================  =================  =================
  Layer                                       115 MHz            135 MHz
  ==========================================  =================  =================
  Activ, GatPoly, Cont and other cell layers  unchanged          unchanged
  Metal1 (via landings only) and Via1         changed, 139 vias  changed, 142 vias
  Metal2, Via2                                changed            changed
  Metal3, Via3                                changed            changed
  Metal4, Via4                                changed            changed
  Metal5                                      changed            changed
  TopVia1, TopMetal1, TopVia2, TopMetal2      unchanged          unchanged
  ==========================================  =================  =================

* The abstracts of both levels are those of release 1.3 (and so of 1.2), in
  size and in every pin's name, direction, layer and shape (``make
  check-released-views``). The pin table and the bump array are unchanged.
* The top's netlists, SPEF, Liberty models and SDC files are new, written
  from the ECO's layout. ``make handoff`` writes the ECO top's views, and
  ``make handoff CHECKED_TOP=base`` those of the base top under
  ``build/handoff_base``.
* The spare cells are in the netlists. Their inputs are tied low, their
  outputs are open, and the spare scan flops are on no chain, so the chains
  have release 1.3's order and lengths. The flops' clock pins are on
  ``clk``, so they are sinks of the tile's and the top's trees.

Rebuilding
~~~~~~~~~~

From a clean checkout of ``996ca1c``, in sequence::

    make signoff SIGNOFF_ARGS=--release
    make signoff GRADE=135 SIGNOFF_ARGS=--release

Each builds the tile, the base top and the ECO's top of its grade and signs
off all three. The two took 25.1 and 26.9 minutes in run 027. ``make
handoff`` and ``make handoff GRADE=135`` then list the ECO top's views. Releases 1.0 to 1.3 are rebuilt in the same way from their
own commits, ``c1bb825``, ``d4791bd``, ``dcff23b`` and ``f7060ab``, as their
sections below say.

Known weaknesses
~~~~~~~~~~~~~~~~

* The spare flops cost 0.20 to 0.23 mW a tile in clock buffers and wire,
  1.2 to 1.4 mW over the six tiles, more than the plan's estimate. Tied off
  instead, they would break the flow's and sign-off's rule that every
  register is clocked. Both grades stay inside their power goals.
* The ECO changes nine of the thirteen metal and via masks (Metal1 to
  Metal5, Via1 to Via4). Holding its new wires to Metal2 and Metal3 was
  tried, and the neighbours that the incremental global route rerouted
  broke the antenna rule at 11 pins, 4 of them after three rounds of spare
  diodes.
* At 135 MHz the patch path has +0.707 ns, against the plan's estimate of
  1.1 ns, because the spare choice put an XNOR three clusters from its NOR
  load. The choice is greedy by distance and does not look at timing.
* At 135 MHz the tile's removal check of ``rst_n`` has +0.016 ns and the
  flat hold +0.013 ns, both at the fast corner, and the tile's share of the
  clock skew is 0.241 ns against 0.25.
* The top's worst setup check is the sequencer's ``cfg_slot_map[8]`` to
  tile 5 at 115 MHz (+0.537 ns), through a ``sg13g2_buf_1`` on 250 fF, and
  the blend's multiply at 135 MHz (+0.155 ns), on the ECO tops. These notes
  first named the compute reset's recovery check, which is the first path
  of the report's asynchronous group and has +4.3 ns (corrected in release
  1.5).
* Sign-off allows twelve bench runs, so the ECO's bench runs eleven
  released cases and ``map_resend``, which begins with the whole ``errors``
  case. The twelve released cases also pass on the patched RTL in the
  landing checks. The patched ``crossing`` case sends a map with two slots
  swapped where the released case re-sent bank A's map, since that re-send
  now raises no flag.
* The spare scan flops are on no chain. An ECO that gives one a function
  must also link it into a chain in metal. No ECO has used a tile spare, a
  spare flop or a spare diode yet, so those paths of the ECO script are
  untried.
* Scan capture holds every gate open through ``test_mode`` (review finding
  P2, kept). ``make enable-cones`` finds 7 cells in the tile's two enable
  cones (10 at 135 MHz) and 186 in the top's twenty (187), of which 1 in
  the tile and 8 in the top are covered only by the testbench: the last
  gate before the enable of the tile's datapath gate and of the top's
  operand, weight and decoder gates. The rest also feed registers that
  scan observes.
* The patch was written by hand as a function of the base registers
  (``eco/map_resend/patch.sv``) and proved equal to the patched synthesis
  by sign-off's equivalence check. No tool derives it.
* The mutant survivors are release 1.3's at both levels. 99 (115 MHz) and
  107 (135 MHz) of the ECO top's 12,580 compare points rest on random
  cycles.
* The earlier releases' weaknesses that concern the function still hold.

Release 1.3
-----------

Release 1.3 recovers power on the sustained workload at both speed grades.
Most registers of the top's blend, refill FIFO and packet decoder, and each
tile's refill write register, now run on clock gates that open only when
the register group loads (plan, section Power). The function, the cycle
timing, the outline, the pins and the bump array are those of release 1.2,
and the masked error clear of release 1.2 is now part of the RTL. Both
levels of both grades are new layouts, built from synthesis. Both grades
pass their whole sign-off at both levels with the release bars and the
power goals, and the project's own checks pass. The release run, run 024,
rebuilt both grades from a clean checkout of commit ``f7060ab``.

.. image:: ../runs/pictures/ssc_top_clocks_1_3.png
   :width: 600

The 115 MHz top of release 1.3 without its logic cells. The branches of
``clk`` behind clock gates are magenta, the free-running branches red,
``fabric_clk`` cyan, and the trunks and taps yellow. The operand buffers at
the spine's west end and the blend at its east end sit almost wholly behind
gates.

What is new
~~~~~~~~~~~

* 22 new clock gates, each an ``ssc_clock_gate`` with ``test_mode`` on its
  test enable: five in the blend (select, products, ring, states, actuator
  FIFO), three in the decoder (header, write bus, slot and map state), one
  for each of the FIFO's eight words on ``fabric_clk``, and one for each
  tile's write register. Every gated group keeps its own load enable, so a
  gate only removes edges in which the group holds its value.
* The decoder's gates are also open while ``rst_n`` is low, so that a
  simulation that starts with the reset already low still resets the
  registers behind them (review finding P6).
* The top's clock trunk hangs the small gates from the node of their own
  slice, and ``fabric_clk`` has a tap of its own for the word gates, padded
  against the registers' tap so that the refill stream's port registers stay
  within the port skew.
* The error-mask change of release 1.2 is folded into ``rtl/``, ``model/``,
  ``tb/`` and ``tests/cases/``, and ``make signoff`` signs off ``ssc_tile``
  and ``ssc_top`` of the grade again. The ECO's make rules stand at release
  1.2's commit only.
* New checks: power gate checkers bound into every case beside the locked
  ones (``make bound-checks``, bad inputs in ``make test-power-gates``), a
  proof of the decoder's 4-cycle flag and clear bound and of a flush's
  outcome (``make decoder-formal``), the abstracts of both levels against
  release 1.2's (``make check-released-views``), and the per-group power
  and activity tools of run 022 (``checks/power_groups.py``, ``make
  activity``).
* The 135 MHz grade's abstract check now builds the 115 MHz grade's views
  itself when they are missing, so it no longer rests on the order in which
  the two grades are started. The release run ran them in sequence, the
  115 MHz grade first.

Figures
~~~~~~~

Every figure is from run 024. Slack is in ns, setup at the slow corner and
hold at the fast corner.

==================================  ======================  ===========================  ===========================
Target                              Limit                   115 MHz                      135 MHz
==================================  ======================  ===========================  ===========================
power, sustained workload, top      goal 33.7 / 37.0 mW     29.35 mW at 100 kHz          32.90 mW at 117 kHz
                                                            (1.2: 39.66)                 (1.2: 43.62)
power of one tile                   none                    3.769 mW (1.2: 4.447)        4.179 mW (1.2: 4.817)
compute clock, slow corner, 5% OCV  the grade's period      8.695 ns                     7.407 ns
setup, tile / top / flat            0                       +1.235 / +1.022 / +1.029     +0.152 / +0.243 / +0.149
hold, tile / top / flat             0                       +0.067 / +0.082 / +0.066     +0.067 / +0.071 / +0.059
capture, flat, slow / fast          0                       +4.630 / +0.066              +0.863 / +0.059
clock insertion, slow / fast        5.9 ns                  2.660 / 1.157 ns             2.729 / 1.201 ns
clock skew, slow                    0.6 ns                  0.257 ns                     0.382 ns
fabric_clk insertion, slow / fast   5.9 ns                  1.373 / 0.611 ns             1.709 / 0.746 ns
fabric_clk skew, slow               none                    0.217 ns                     0.283 ns
act_valid after clk, slow / fast    none                    4.191 / 1.673 ns             4.263 / 1.709 ns
                                                            (1.2: 3.386 / 1.440)         (1.2: 3.524 / 1.512)
refill_ready after fabric_clk       none                    3.714 / 1.432 ns             3.834 / 1.503 ns
                                                            (1.2: 3.123 / 1.204)         (1.2: 2.369 / 0.973)
latency, occupancy                  120, 1,150 cycles       112, 354 cycles              112, 354 cycles
static IR drop, tile / top          1.0% / 2.0%             0.024% / 0.090%              0.025% / 0.106%
die area, tile / top (goals)        515,000 / 4,000,000     512,305 / 3,972,817 um2      the same
tile utilization                    58%                     58.0%                        57.8%
abstracts of both levels            release 1.2's           equal                        equal
DRC, LVS, antennas                  clean                   clean                        clean
==================================  ======================  ===========================  ===========================

The clock-to-output figures are the routed top's own, at an input slew of
0.15 ns and a load of 10 fF, without derate.

For the chip
~~~~~~~~~~~~

* Both levels are new layouts in both grades. The chip takes the new
  ``ssc_top.gds`` and ``ssc_tile.gds`` on every layer and runs its DRC and
  LVS again. Since the abstracts are release 1.2's, a chip floorplan built
  on release 1.0, 1.1 or 1.2 stays valid.
* The netlists, SPEF, Liberty models and SDC files are new, written from
  the new layouts in the same way as before, and the models' arcs differ
  from release 1.2's (figures above).
* The scan chains keep their clocks, and the top's chains are stitched by
  location on the new placement, so their members follow the new layout and
  scan patterns must be generated again.

Rebuilding
~~~~~~~~~~

From a clean checkout of ``f7060ab``, in sequence::

    make signoff SIGNOFF_ARGS=--release
    make signoff GRADE=135 SIGNOFF_ARGS=--release

The two took 16.6 and 14.8 minutes in run 024. ``make handoff`` and ``make handoff GRADE=135`` then list the
views of each grade. Releases 1.0, 1.1 and 1.2 are rebuilt in the same way
from their own commits, ``c1bb825``, ``d4791bd`` and ``dcff23b``, as their
sections below say.

Known weaknesses
~~~~~~~~~~~~~~~~

* The saving is an estimate at the typical corner, from zero-delay activity
  that leaves out glitches, with each tile counted at its own run's power.
  The 135 MHz figure is taken at 117 kHz and is an upper bound for 100 kHz.
* Scan capture holds every gate open through ``test_mode`` (plan, section
  Clocks, modes and resets), so scan patterns do not observe the new gates'
  enables (review finding P2). The testbench and the power gate checkers
  cover them in function.
* The power gate checkers run on the RTL only. Sign-off runs the testbench
  on the netlists, which finds a gate that closes too early but not one
  that opens too often.
* The proofs model every clock gate as always open. That the decoder's slot
  and map state holds its value while its gate is closed is asserted on
  every case but not proved.
* The decoder's gates are open in reset only because a simulator applies
  an asynchronous reset at a clock edge when it has not seen ``rst_n``
  fall. In silicon the reset acts without the clock, so the term costs a
  few edges in reset and nothing else.
* The tile's feeder (0.21 mW a tile) and the broadcast's source register
  (0.45 mW) stay on the free-running clock. The feeder cannot sit behind
  the datapath gate, which the tile's gate checker holds closed in reset,
  and the broadcast is the top's tightest path.
* ``fabric_clk`` insertion rose from 0.965 to 1.373 ns (115 MHz) and from
  0.953 to 1.709 ns (135 MHz), because its registers are padded to the word
  gates' branch. The chip must balance its ``fabric_clk`` tree against the
  new figure.
* At 135 MHz the top's worst setup path is now ``wgt_valid`` into the
  sequencer (+0.243 ns), and the state write-back from ``state_index``,
  behind the state gate, follows at +0.283 ns. The test-mode setup fell
  from +3.044 to +1.679 ns for the same reason.
* The locked testbench opens its case scripts under
  ``build/error_mask/tests/cases``, where release 1.2's patched copy kept
  them, so ``make bench-cases`` copies ``tests/cases`` there before every
  run of it.
* The mutant survivors equal release 1.2's, draw for draw. At the top they
  are the SRAM's read enable and the feeder's busy term, and in the tile
  ``busy`` stuck at 1, busy's ``cmd_start`` term and two feeder tags
  without a reset, which a reset of several cycles clears anyway. The one
  mutant drawn in a new gate's enable was proved to change only power. 106 of
  the top's 12,580 compare points at each grade, all in the blend's products, rest on
  20,000 random cycles.
* The earlier releases' weaknesses that concern the function still hold.

Release 1.2
-----------

Release 1.2 changes one behaviour of Bellingham-SSC: an error-clear packet
now clears only the flags of ``stat_error`` that its header bits 3:0 select,
and a mask of zero clears all four as before (interface specification,
section Errors). The fabric can then clear the flags that it has read
without losing one that is set in between. The change was made as a
functional ECO on the routed, signed-off tops of both speed grades (plan,
section Error-mask ECO), so the outline, the pins, the bump array and the
tile stay those of releases 1.0 and 1.1, and ``make`` and ``make GRADE=135``
still rebuild the released layouts. Both grades' ECO tops and tiles pass
their whole sign-off with the release bars, and the project's own checks
pass on the ECO tops. The release run, run 021, rebuilt everything from a
clean checkout of commit ``dcff23b``.

.. image:: ../runs/pictures/ssc_top_error_mask-135.png
   :width: 600

The 135 MHz ECO top. The cells that the ECO added and the nets that they
drive are drawn in yellow, and so are the buffer chains of the control
nets, which stand at each tile column. Most new cells sit in the spine
beside the decoder, and their nets run along the spine to the registers
that feed the cones and to the error flags.

What is new
~~~~~~~~~~~

* The RTL, model and testbench changes are patches in ``eco/error_mask/``,
  applied to a copy under ``build/error_mask``. The released ``rtl/``,
  ``model/``, ``tb/`` and ``tests/cases/`` are unchanged.
* The decoder keeps header bit 3 of an error clear in ``header_bank``,
  which only a map write reads otherwise, so no register is added, and the
  changed registers are ``stat_error[3:0]`` and ``header_bank``. A proof
  (``make eco-formal``) shows that the bank is read only by map writes and
  by the error clear.
* ``make final-eco`` finds the changed registers by proving the released
  and the patched synthesis equal register by register, copies their fan-in
  cones into the signed-off top (357 cells at 115 MHz, 373 at 135 MHz with
  the repair's buffers), removes the 16 or 15 gates that then drive nothing,
  places the new cells with every other cell locked, routes only the
  touched nets again and repairs the leaf nets that the new loads put over
  the fanout limit.
* The ECO has its own sign-off configuration,
  ``signoff/ssc_top_error_mask.toml``, with the top's locked limits, a
  frozen table (ports, pins, pin order, outline, clock tree and placement,
  except the removed cells) and goals on the cells added and removed and
  the nets rerouted.
* A new case, ``error_mask``, clears each flag alone, with masks 0 and 0xF,
  back to back with dropped packets behind a full FIFO, between the packets
  of a slot refill, right after a compute reset and with a clear lost in a
  compute reset.

Figures
~~~~~~~

Every figure is from run 021, the same as run 020. Slack is in ns, setup
at the slow corner and hold at the fast corner. The tiles are those of
releases 1.0 and 1.1.

==================================  ======================  =========================  =========================
Target                              Limit                   115 MHz                    135 MHz
==================================  ======================  =========================  =========================
compute clock, slow corner, 5% OCV  the grade's period      8.695 ns                   7.407 ns
setup, tile / top / flat            0                       +1.341 / +0.585 / +0.586   +0.161 / +0.168 / +0.159
hold, tile / top / flat             0                       +0.024 / +0.099 / +0.023   +0.059 / +0.046 / +0.041
capture, flat, slow / fast          0                       +3.947 / +0.023            +2.225 / +0.041
clock insertion, slow / fast        5.9 ns                  2.366 / 1.038 ns           2.421 / 1.075 ns
clock skew, slow                    0.6 ns                  0.205 ns                   0.269 ns
fabric_clk insertion, slow / fast   5.9 ns                  0.965 / 0.433 ns           0.953 / 0.434 ns
latency, occupancy                  120, 1,150 cycles       112, 354 cycles            112, 354 cycles
static IR drop, tile / top          1.0% / 2.0%             0.024% / 0.109%            0.027% / 0.123%
cells added / removed               400 or 410 / 20         357 / 16                   373 / 15
nets rerouted                       900                     755                        783
DRC, LVS, antennas                  clean                   clean                      clean
power, sustained workload           none                    39.7 mW at 100 kHz         43.6 mW at 117 kHz
==================================  ======================  =========================  =========================

For the chip
~~~~~~~~~~~~

* The fabric software should read ``stat_error`` and send a clear with the
  flags that it read, so that a flag that is set in between is kept. A
  fabric that sends the mask as zero sees the behaviour of releases 1.0 and
  1.1.
* The top's GDS changes on every layer, the base layers included, so the
  chip takes the new ``ssc_top.gds`` on all masks and runs its DRC and LVS
  again.
* The top's abstract is unchanged. ``make check-eco-abstract`` holds the
  ECO top's LEF equal to one written from the released top in size and in
  every pin's name, direction, layer and shape, and the pin table and the
  bump array are those of release 1.0, so a chip floorplan built on release
  1.0 or 1.1 stays valid.
* The top's netlists, SPEF, Liberty models and SDC files are new, written
  from the ECO's layout in the same way as before. The ports, budgets,
  modes and clocks are the same, and the models differ from release 1.1's
  by a few picoseconds.
* The tile is not touched. Its views are those of releases 1.0 (115 MHz)
  and 1.1 (135 MHz).
* The scan chains, their lengths and the clock tree's cells and sinks are
  unchanged, so scan patterns need only be generated again for the new
  netlist's logic.

At this release's commit ``make handoff`` and ``make GRADE=135 handoff``
write the ECO tops' views, and ``TOP_SHIPPED=released`` selects the released
top of the grade instead.

Rebuilding
~~~~~~~~~~

From a clean checkout of commit ``dcff23b``, the 115 MHz grade first, since
the 135 MHz grade's abstract check reads its views::

    make signoff SIGNOFF_ARGS=--release
    make signoff GRADE=135 SIGNOFF_ARGS=--release

Each rebuilds the grade's tile and released top, which must come out equal
to the release runs of 1.0 and 1.1, then makes the ECO and signs off the
tile and the ECO's top. ``make handoff`` and ``make handoff GRADE=135`` then
list the views of each grade.

Known weaknesses
~~~~~~~~~~~~~~~~

* The ECO is not metal-only, since the block has no spare cells. The chip
  needs the new top GDS on every layer and a new chip DRC and LVS.
* The ECO copies whole cones, so the FIFO's read multiplexer for the header
  bits and the banks-in-use logic are duplicated. Their registers take the
  extra loads. The 115 MHz top's worst setup fell from +0.636 to +0.585 ns
  (the map-ready path), and the 135 MHz top's worst path is now a new cone
  into a flag, at +0.168 ns against +0.174 ns.
* The router moved clock wires beside the rerouted nets. The clock tree's
  cells, places and sinks are unchanged, and the insertion grew by 7 to
  8 ps.
* The decoder takes a one-word packet every second cycle, so two headers
  are never one cycle apart. The case puts a clear one cycle after the last
  payload word of a short refill, which is the closest that the stream
  allows.
* A clear in flight at a fabric reset is not tested, and the bound of 4
  cycles within which a flag or clear acts is not checked by the testbench.
* The testbench's own check of falling flags counts one clear for each
  flag that it selects. A clear of a flag that was already clear leaves a
  count behind that could excuse a later fall. The per-step checks against
  the model remain exact.
* Two steps of the ECO repeat code of the released flow: its synthesis
  rule follows the top's, and its repair follows the released ECO stage's
  (``eco/eco.mk``, ``eco/functional.tcl``). They were left apart so that
  the released scripts and their stamps stay as they were.
* The weaknesses of releases 1.0 and 1.1 below still hold. The same mutants
  survive outside the decoder (SRAM read enable, tile clock gate, feeder's
  busy), and 98 (115 MHz) and 101 (135 MHz) of the top's 12,580 compare
  points, all in the blend's products, rest on 20,000 random cycles.

Release 1.1
-----------

Release 1.1 adds a 135 MHz speed grade of Bellingham-SSC (7.407 ns) beside
the 115 MHz grade of release 1.0, from the same RTL, in the same outline,
with the same pins and bump array at both levels. At 135 MHz the latency of
112 cycles takes 830 ns instead of 974 ns. ``make`` builds the 115 MHz
grade, whose layouts are release 1.0's, and ``make GRADE=135`` the faster
grade under ``build/grade135``. Both grades pass their whole sign-off at both
levels with the release bars, and the project's own checks pass. The
release run, run 019, rebuilt both from a clean checkout of commit
``d4791bd``.

What is new
~~~~~~~~~~~

* The 135 MHz grade (plan, section Speed grades): the tile's SRAM is clocked
  0.2 ns ahead of its read registers, the top drives the control nets to the
  tiles through a chain of buffers along the spine, the tile keeps 1.0's
  147 rows, the top places its pins from 1.0's pin list and its port
  buffers at the pins, and the tile taps of the top's clock tree are trimmed
  more finely. In both grades a clock tap that the tree builder leaves above
  the fanout limit is split, and the ECO repairs a driver within 12% of its
  load limit; neither changes the 115 MHz layouts.
* Scan capture is timed as a third mode at both levels and flat, and the
  integration notes say how a tester must pulse the clocks in capture.
* The top's Liberty models are compared with the routed top over the chip's
  driving range and margined so that none is optimistic there.
* The flat check measures ``fabric_clk``'s tree and the built SRAM lead,
  and a new check holds the 135 MHz grade's abstracts to the 115 MHz
  grade's.
* The records and release notes of 1.0 now quote the worst paths from the
  sign-off reports, and the plan states the measured sizes against the
  specification's estimates.

Figures
~~~~~~~

Every figure is from run 019. Slack is in ns, setup at the slow corner and
hold at the fast corner.

==================================  ======================  =========================  =========================
Target                              Limit                   115 MHz                    135 MHz
==================================  ======================  =========================  =========================
compute clock, slow corner, 5% OCV  the grade's period      8.695 ns                   7.407 ns
setup, tile / top / flat            0                       +1.341 / +0.636 / +0.672   +0.161 / +0.174 /
                                                                                       +0.159
hold, tile / top / flat             0                       +0.024 / +0.100 / +0.023   +0.059 / +0.047 /
                                                                                       +0.043
capture, flat, slow / fast          0                       +3.988 / +0.023            +2.338 / +0.043
clock insertion, slow / fast        5.9 ns                  2.359 / 1.036 ns           2.413 ns / 1.072 ns
clock skew, slow                    0.6 ns                  0.203 ns                   0.269 ns
fabric_clk insertion, slow / fast   5.9 ns                  0.955 / 0.432 ns           0.949 ns / 0.432 ns
fabric_clk skew, slow               none                    0.022 ns                   0.032 ns
latency, occupancy                  120, 1,150 cycles       112, 354 cycles            112, 354 cycles
static IR drop, tile / top          1.0% / 2.0%             0.024% / 0.109%            0.027% / 0.122%
die area, tile / top (goals)        515,000 / 4,000,000     512,305 / 3,972,817 um2    the same
tile utilization                    58%                     58.0%                      57.9%
DRC, LVS, antennas                  clean                   clean                      clean
power, sustained workload           none                    39.6 mW at 100 kHz         43.6 mW at 117 kHz
==================================  ======================  =========================  =========================

.. image:: ../runs/pictures/ssc_top_final-135.png
   :width: 600

The routed 135 MHz top of release 1.1. The buffer chains of the control
nets to the tiles stand at each tile column in yellow, beside the clock
trunk and taps.

The margins of the top's models were first measured on the 115 MHz grade's
views, which are release 1.0's layouts (run 018). Over the chip's range the
models as the layout tool writes them and as handed off differ from the
routed top as below, model less routed top. A negative error is
optimistic.

===============  ======  ===================  ===================
Arcs             Corner  As written (ns)      Handed off (ns)
===============  ======  ===================  ===================
setup            slow    -0.064 to +0.098     0.000 to +0.162
setup            fast    -0.058 to +0.048     0.000 to +0.105
hold             slow    -0.130 to +0.006     0.000 to +0.131
hold             fast    -0.056 to +0.002     0.000 to +0.058
clock-to-output  slow    -0.002 to +0.005     0.000 to +0.005
clock-to-output  fast    -0.002 to +0.002     0.000 to +0.003
===============  ======  ===================  ===================

The margins reached 0.064 ns on setup and 0.130 ns on hold at the slow
corner, and 0.003 ns on clock-to-output. A chip's timer loads its driver
with the pin's whole capacitance, up to 0.38 pF on that top
(``wgt_data[0]``). Between the check's points, and down to slews of
0.02 ns and no load, the handed-off models were at most 0.0005 ns
optimistic.

Rebuilding
~~~~~~~~~~

From a clean checkout of commit ``d4791bd``, the 115 MHz grade first, since
the 135 MHz grade's abstract check reads its views::

    make signoff SIGNOFF_ARGS=--release
    make signoff GRADE=135 SIGNOFF_ARGS=--release

The two took 13.5 and 13.7 minutes in run 019. ``make handoff`` and ``make
handoff GRADE=135`` then list the views of each grade.

Known weaknesses
~~~~~~~~~~~~~~~~

* The weaknesses of release 1.0 below still hold, except those that this
  release closed: the models' optimism, the untimed capture mode and the
  unmeasured ``fabric_clk`` tree. The same mutants survive in both grades,
  and 98 (115 MHz) and 99 (135 MHz) of the top's 12,580 compare points rest
  on 20,000 random cycles rather than a proof.
* The test cases pace samples in compute cycles, so at 135 MHz the workload
  runs at 117 kHz. Its power is an upper bound for 100 kHz, and no case runs
  the 135 MHz grade at exactly 100 kHz.
* The models hold for the specification's driver or a stronger one. Behind
  ``sg13g2_buf_2`` and ``sg13g2_buf_1`` hold is up to 0.031 and 0.055 ns
  optimistic on the long inputs, and outside the range (1.0 ns slews,
  200 fF) up to 0.026 ns. The margins and the check share one timing script.
* In the 115 MHz grade the port buffers stand where placement put them, up
  to 1.8 mm from their pins, so its models are up to 0.162 ns pessimistic on
  the long inputs' setup. The 135 MHz grade has its port buffers at the
  pins, and its models match the routed top within 0.002 ns.
* Reset removal is not timed in the test modes; capture relies on the
  tester holding the resets high around a capture pulse.
* The 135 MHz grade's settings differ from the 115 MHz grade's in six
  places (SRAM lead, tile rows, released pins, control chains, port
  buffers, tile tap trim). The 115 MHz grade keeps release 1.0's layouts,
  without the control chains.
* The 135 MHz grade's setup margins are thin: +0.161 ns on the tile's SRAM
  read, which rests on a built lead of about 0.19 ns, +0.174 ns on a weight
  input of the top, and +0.159 ns flat. Its hold margin at the top is
  +0.047 ns.

Release 1.0
-----------

Release 1.0 is the first hand-off of Bellingham-SSC, the gain-scheduled
state-space controller engine, hardened on IHP SG13G2 at 115 MHz. It holds
the hard block ``ssc_top`` (2,818.80 x 1,409.40 um) with six instances of
the hardened tile ``ssc_tile`` (909.60 x 563.22 um), each with its 512x64
coefficient SRAM. Both levels pass their whole sign-off with the release
bars, and the project's own checks pass. The release run, run 014, rebuilt
everything from a clean checkout of commit ``c1bb825``.

Contents
~~~~~~~~

* The RTL (``rtl/``), frozen since the first full pass, the reference model
  (``model/``), the testbench with its case scripts and bound checkers
  (``tb/``, ``tests/cases/``) and the accumulator proof (``formal/``).
* Constraints of both levels in the functional and scan shift modes
  (``constraints/``), the synthesis and layout scripts (``flow/``,
  ``tools/``), the sign-off configurations (``signoff/``) and the project's
  own checks (``checks/``).
* The hand-off views that ``make handoff`` builds (integration notes,
  section Hand-off views): GDS, LEF and netlists of both levels, SPEF at the
  slow and fast corners, the top's Liberty at the slow and fast corners and
  its SDC of each mode. None of them is committed.
* The specification, the plan, the design review, the integration notes and
  the pin table (``doc/``), and the run records (``runs/``).

Figures
~~~~~~~

Every figure is from run 014 unless the table names another run.

==================================  ======================  ===============================
Target                              Limit                   Release 1.0
==================================  ======================  ===============================
compute clock, slow corner, 5% OCV  115 MHz (8.695 ns)      setup +0.636 ns top, +1.341 ns
                                                            tile, +0.672 ns flat
hold, fast corner                   0 ns                    +0.100 ns top, +0.024 ns tile,
                                                            +0.023 ns flat
fabric clock, scan shift            62.5 MHz, 25 MHz        met in both modes at both corners
port budgets                        3.5 / 3.9 / 8.0 ns      met (sign-off sdc and clocks)
clock insertion, whole hierarchy    5.9 ns                  2.359 ns slow, 1.036 ns fast
clock skew, whole hierarchy         0.6 ns                  0.203 ns slow (0.122 tile, 0.094
                                                            top, 0.081 tile pins)
latency, last sensor word to last   120 cycles              112 cycles
command
occupancy per sample                1,150 cycles            354 cycles
bit-exact against the model         every command and       11 of 11 runs, 5,190 states
                                    state                   compared on the RTL
top outline                         2:1                     2.0000:1
die area, goals                     515,000 um2 tile,       512,305 um2, 3,972,817 um2
                                    4,000,000 um2 top
channels and margins                30 um                   29.76 um, north 29.70 um
tile utilization                    58%                     58.0%
pin edges                           west, east, north       every pin on its edge
static IR drop                      1.0% tile, 2.0% top     0.024%, 0.109%
TopMetal2 spacing (TM2.bR)          5 um                    20.00 um closest
DRC, LVS, antennas                  clean                   clean at both levels
mutants caught                      85% and 70%             93% and 90% top, 97% and 85%
                                                            tile
coverage, lines and branches        90%                     passed, 2 written exclusions
placed instances                    about 100,000           92,275 (6 x 11,043 + 26,017)
                                    (estimate)
power, sustained workload           none                    39.6 mW, typical corner
==================================  ======================  ===============================

The top's smallest setup margin is on the start command, which the
sequencer sends to all six tiles. Two ``sg13g2_buf_1`` fan-out buffers drive
about 161 fF and 126 fF on the way, and the command reaches tiles 5 and 2
with a slew of 0.8 ns, against a modelled setup of 3.18 ns at the tile pin.
The slot map to the tiles follows at +0.862 ns, and the blend's worst path
has +1.212 ns. Run 012 first placed the +0.636 ns in the blend, which was a
misreading. From the top's sign-off report
(``timing/func/slow_1p08V_125C/setup.rpt``, run 014)::

    Startpoint: u_sequencer.cmd_start$_DFF_PP0_
    Endpoint: u_tile5 (rising edge-triggered flip-flop clocked by clk)
                                            0.6357   slack (MET)

    Startpoint: u_sequencer.cfg_slot_map[1]$_DFFE_PP0P_
    Endpoint: u_tile5 (rising edge-triggered flip-flop clocked by clk)
                                            0.8622   slack (MET)

    Startpoint: u_blend.select_weight[10]$_DFFE_PP_
    Endpoint: u_blend.product_high[55]$_DFFE_PP_
                                            1.2118   slack (MET)

For the chip, the clock skew at the fast corner was 0.126 ns (run 013), and
the scan chains were 670 flops in each tile's chain (chains 0 to 5), 661 in
chains 6 to 9, 658 in chain 10 and 544 in chain 11 on ``fabric_clk`` (run
014). In the views that run 013 built, ``act_valid`` followed ``clk`` by
3.234 to 3.492 ns in the slow model and by 1.383 to 1.495 ns in the fast
one, at an input slew of 0.15 ns and a load of 10 fF.

Rebuilding
~~~~~~~~~~

From a clean checkout of commit ``c1bb825``, with the tools that
``tools/README.rst`` lists::

    make signoff SIGNOFF_ARGS=--release
    make handoff

The first command builds both levels from the RTL to GDS, runs the whole
sign-off of each with the release bars and then the project's own checks,
including the view check, which builds the hand-off views. It took
11 minutes in run 014. The second only lists the views, which are
then up to date in ``build/handoff``.

Known weaknesses
~~~~~~~~~~~~~~~~

* Some mutants survive the testbench, which sees the design only at its
  ports. In the top's draw, a tile's clock gate held open and the feeder's
  busy term held at 1 change only when the datapath clock runs, which no port
  shows. The bound gate checker catches both on the RTL, but sign-off's mutant
  runs do not use it. The feeder re-capturing the slot map on every cycle
  survives because the top holds the map constant during an update. A
  mutant of the SRAM's write enable matters only when a read and a write
  meet in one cycle, which the write-bus grant never allows. In the tile's own draw, two registers of the feeder without reset and
  the same busy term survive for the same reasons.
* The tile's clock gate runs for 342 cycles an update, two more than the
  datapath needs, because ``cmd_start`` also opens it in the start cycle. It
  costs a little power, and the RTL was left as frozen.
* Sign-off proves all but 106 of 12,580 compare points of the top's netlist
  against the RTL. The rest, the partial products of the blend's multiplier,
  rest on 20,000 random cycles.
* The bound checkers (states against the model, gated clock edges) run on
  the RTL only. The netlist runs check the states through the commands of
  later samples.
* The Liberty views' clock-to-output arcs carry no on-chip variation, and
  the chip must derate them. The setup arcs of the long west and north inputs
  are about 20 ps optimistic at a 0.15 ns input slew, and more at slower
  slews.
* The power and the IR drops are estimates: the power was taken at the
  typical corner, from activity without cell delays, and the SRAMs enter the
  IR analysis through their abstracts.
* The scan ports carry the edge budgets (3.5 and 3.9 ns) in the functional
  mode as well, so that no input is unconstrained.
* Not checked: metal density and fill, crosstalk, current density and
  electromigration, capture with ``test_mode`` high at the functional clock,
  and the insertion delay of ``fabric_clk``.
