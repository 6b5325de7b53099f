020: the error-mask ECO on the signed-off tops of both grades
=============================================================

The ECO of release 1.2 (plan, section Error-mask ECO) ran on the routed,
signed-off tops of runs 014 and 019, whose final DEFs it starts from
unchanged. The tile was not touched. Commands::

    make final-eco TILE_VIEWS=final
    make final-eco GRADE=135 TILE_VIEWS=final
    make frozen-except
    make frozen-except GRADE=135
    signoff run signoff/ssc_top_error_mask.toml --only (every layout, timing and logic check) --out build/signoff/em115_a
    signoff run signoff/ssc_top_error_mask.toml -D grade=135 -D variant=-135 -D build=build/grade135 \
      -D eco_design=eco/error_mask/design-135.json --only (the same) --out build/signoff/em135_a
    make scan-shift-top four-state check-top-layout check-pin-table flat-timing check-eco-abstract check-views
    make (the same) check-grade-views GRADE=135

The function checks (bench, gatesim, coverage, mutants, power) waited for
the patched testbench and ran in the release run (run 021).

Changed registers and cones
---------------------------

The proof of the released against the patched synthesis, register by
register, found the same five registers in both grades::

    changed_registers: 5 registers differ: u_packet_decoder.header_bank
      u_packet_decoder.stat_error[0] ... u_packet_decoder.stat_error[3]

Every cone input is a register (227 of them). The cones hold the header
checks, the banks-in-use logic and the FIFO's read multiplexer for the
header bits, which the released netlist keeps for its other registers.

=======================================  ============  ============
ECO figure                               115 MHz       135 MHz
=======================================  ============  ============
cells in the cones, added                340           362
buffers added by the repair              17            11
cells added, sign-off                    357           373
cells removed                            16            15
cells resized, moved                     0, 0          0, 0
nets rerouted, script / sign-off         580 / 755     606 / 783
largest move of a new cell               37.3 um       40.6 um
leaf nets over the fanout limit of 8     17            11
router violations, first pass to last    273 to 0      250 to 0
wire length                              +1.5%         +1.3%
time of the ECO stage                    about 40 s    about 35 s
=======================================  ============  ============

The removed cells drove only the old flag and bank logic, and ``make
frozen-except`` wrote them into each grade's except list. The frozen check
then passed with ports, pins, pin order, outline, clock tree and placement
kept, and the goals on the three counts passed (400 or 410, 20 and 900).

Timing before and after
-----------------------

Slack in ns from the sign-off runs of the released tops (014, 019) and of
the ECO tops, at every mode and corner. The shift and capture modes share
their figures.

=================  ================  ================  ================  ================
Check              115 released      115 ECO           135 released      135 ECO
=================  ================  ================  ================  ================
setup func slow    +0.636            +0.585            +0.174            +0.168
setup func typ     +2.786            +2.778            +1.577            +1.533
setup func fast    +3.548            +3.535            +2.248            +2.169
setup test slow    +4.085            +4.044            +3.157            +3.044
hold func fast     +0.100            +0.099            +0.047            +0.046
hold func typ      +0.192            +0.191            +0.136            +0.133
hold func slow     +0.334            +0.335            +0.281            +0.276
hold test fast     +0.100            +0.099            +0.047            +0.046
=================  ================  ================  ================  ================

At 115 MHz the worst path moved from ``cmd_start`` into tile 5 to the map
ready register, which the copied banks-in-use logic now loads::

    u_input_stage.weight_loaded[0]$_DFF_PP0_/Q to u_packet_decoder.map_ready[0]$_DFF_PP0_/D   0.58531 ns

At 135 MHz the worst path is now one of the new cones, into a flag, 6 ps
below the released worst::

    u_blend.state_index[1]$_DFFE_PP_/Q to u_packet_decoder.stat_error[0]$_DFF_PP0_/D   0.1677 ns

The flat timing check of the ECO tops passed in all three modes at both
corners. At 115 MHz it read setup +0.586 ns and hold +0.023 ns, a ``clk``
insertion of 2.366 and 1.038 ns (released 2.359 and 1.036), a skew of 0.205
ns (0.203), tile clock pins 0.083 ns apart and a ``fabric_clk`` insertion of
0.965 ns (0.955). The router moved some clock wires beside the rerouted
nets, and the tree's cells, places and sinks are unchanged.

Sign-off and own checks
-----------------------

Every check that ran passed for both grades: size, placement, structure,
antenna, grid, parasitics, electrical, corners, slack, macros, crossings,
equiv, clocks, exceptions, constrained, sdc, frozen, routing, rtl, ir, lvs,
drc and levels. ``goals`` failed only on the two bench figures, because
the bench did not run. Equivalence proved each ECO netlist equal to the
patched synthesis in full, and ``rtl`` left 98 of 12,580 compare points of
the blend's products to random cycles, as in the releases. The own checks
passed on both ECO tops: scan shift through all 12 chains, the four-state
check of the patched RTL and of the netlists, the floorplan rules, the pin
table, flat timing, the view check and the abstract check against the
released top::

    Abstract check, ssc_top: 2818.8 BY 1409.4, 167 pins and their shapes equal

Testbench and mutants
---------------------

The patched testbench ran its 12 cases on the patched RTL in 11 s (115 MHz)
and 14 s (135 MHz), with ``error_mask`` taking 61,501 and 64,493 cycles of
``clk``. The released RTL fails ``error_mask`` with 35 errors, and the
released cases pass on the released RTL with the patched testbench. The
bound checkers compared 6,090 written-back states with the patched model,
900 of them in ``error_mask``.

Mutants of six draws were run on the patched copy (``signoff run ... --only
mutants --seed N``). Every mutant drawn in the decoder was caught, but one
that was proved equivalent (``payload_count`` never reset, seed 3):

=======  ===============  ======  =========================
Draw     Decoder mutants  Caught  All / control
=======  ===============  ======  =========================
default  9                9       28 of 30 / 19 of 20
seed 1   8                8       28 of 30 / 20 of 20
seed 2   6                6       27 of 30 / 18 of 20
seed 3   8                7       29 of 30 / 18 of 20
seed 4   10               10      not counted
seed 5   8                8       26 of 30 / 20 of 20
=======  ===============  ======  =========================

With the first version of ``error_mask``, seed 4 left two released decoder
rules alive: the stale bit ignored for one tile and slot, and bank A put in
use by a waiting sample's selection, which the released cases test only for
bank B. The case gained a sweep of the stale bit over all 36 tile and slot
pairs and the bank-A mirror of that test, and both mutants are now caught.
The survivors of every draw lie outside the decoder (SRAM read enable, tile
clock gate, feeder's busy and others), as in release 1.0.

What failed
-----------

* The first proof that ``header_bank`` is read only by map writes and the
  error clear ran abc pdr on two decoders side by side and had not
  finished after 30 minutes. It was stopped. Asserting the two decoders'
  other registers equal made the property 1-inductive, and smtbmc on z3
  proves both tasks in 15 s (``make eco-formal``).
* The first ECO left 17 leaf nets over the fanout limit of 8, which the
  repair step then buffered. The repair also checks slew, capacitance,
  antennas, setup and hold, and found nothing else to do.
