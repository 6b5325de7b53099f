023: clock gating of release 1.3 at both grades
================================================

This run took the 22 clock gates of the plan's section Power through the
whole flow and sign-off at both grades, from synthesis, and compared every
figure with release 1.2 (runs 021 and 022). The layouts below are those
that the release run (run 024) rebuilt from a clean checkout. Both levels
of both grades give SIGNOFF PASS, with the top's new goal on ``power_mw``,
and every own check passes.

The gates are those of the plan, with two changes that the first sign-off
forced (section What failed). The tile's feeder stays on the free-running
clock, and the decoder's three gates are also open in reset.

Power
-----

The sign-off power check runs the workload on the final netlist at the
typical corner, and each tile counts at its own run's power. At 115 MHz the
top fell from 39.66 to 29.35 mW (-26.0%, goal at most 33.7 mW) and at
135 MHz from 43.62 to 32.90 mW (-24.6%, goal at most 37.0 mW). A tile fell
from 4.447 to 3.769 mW (-15.2%) and from 4.817 to 4.179 mW (-13.2%).

==========================  ===============  ===============  ===============  ===============
Class, mW                   115 MHz, 1.2     115 MHz, 1.3     135 MHz, 1.2     135 MHz, 1.3
==========================  ===============  ===============  ===============  ===============
top: clock tree             4.575            2.975            4.994            3.448
top: registers              6.891            2.202            7.840            2.563
top: logic                  1.512            1.557            1.883            1.809
six tiles                   26.684           22.616           28.899           25.076
**top in all**              **39.662**       **29.350**       **43.616**       **32.895**
tile: clock tree            0.885            0.489            0.786            0.492
tile: registers             1.664            1.369            1.907            1.561
tile: logic                 1.181            1.194            1.322            1.325
tile: SRAM                  0.717            0.717            0.801            0.801
**tile in all**             **4.447**        **3.769**        **4.817**        **4.179**
==========================  ===============  ===============  ===============  ===============

By unit at 115 MHz, with the top's clock tree apart:

========================  ===========  ===========
Unit, mW                  1.2          1.3
========================  ===========  ===========
``u_blend``               3.721        0.824
``u_refill_fifo``         1.311        0.301
``u_packet_decoder``      1.065        0.304
``u_broadcast``           0.441        0.445
``u_input_stage``         0.238        0.240
``u_sequencer``           0.113        0.113
tile write register       0.337        0.034
tile ``u_feeder``         0.208        0.207
========================  ===========  ===========

The largest register groups at 115 MHz are now ``u_blend.ring`` (0.460 mW,
from 1.779), the ungated ``u_broadcast.op_data`` (0.445 mW), the operand
buffers (0.162 mW), ``u_packet_decoder.wr_data`` (0.137 mW, from 0.316) and
the FIFO's words (0.113 mW, from 1.115). The saving is 10.3 mW at 115 MHz
against the plan's estimate of 7.2 mW, mostly because the clock trees behind
the gates stop as a whole and the top's tree fell by 1.6 mW, where the plan
counted only the leaf buffers (0.4 mW). The commands were::

    python3 checks/power_groups.py build/signoff/ssc_top/power/instances.tsv
    python3 checks/power_groups.py build/signoff/ssc_tile/power/instances.tsv
    make activity

The clock gates pass the edges that run 022 counted for their enables: 168
a sample for the blend's select, product and ring gates, 30 for the state
gate, 12 for the actuator FIFO's, 3.2 for the decoder's header gate, 252
for its bus gate, 6.2 for its slot gate, 31.9 for each FIFO word and 42 for
each tile's write gate, out of about 1,285 edges of ``clk`` a sample.

Timing
------

Slack in ns from the sign-off runs of release 1.2 (run 021) and 1.3, at
every mode and corner. The shift and capture modes share their figures.

=================  ===========  ===========  ===========  ===========
Check, top         115, 1.2     115, 1.3     135, 1.2     135, 1.3
=================  ===========  ===========  ===========  ===========
setup func slow    +0.585       +1.022       +0.168       +0.243
setup func typ     +2.778       +2.847       +1.573       +1.581
setup func fast    +3.543       +3.608       +2.331       +2.319
setup test slow    +4.812       +5.386       +3.044       +1.679
hold func fast     +0.099       +0.082       +0.046       +0.071
hold func typ      +0.191       +0.151       +0.133       +0.131
hold func slow     +0.335       +0.255       +0.276       +0.247
hold test fast     +0.099       +0.082       +0.046       +0.071
=================  ===========  ===========  ===========  ===========

=================  ===========  ===========  ===========  ===========
Check, tile        115, 1.2     115, 1.3     135, 1.2     135, 1.3
=================  ===========  ===========  ===========  ===========
setup func slow    +1.341       +1.235       +0.161       +0.152
hold func fast     +0.024       +0.067       +0.059       +0.067
=================  ===========  ===========  ===========  ===========

The worst paths by class at the slow corner::

    115 top   +1.022  u_sequencer.cfg_slot_map[7] to u_tile0/cfg_slot_map[7]        control fan-out to tiles
    115 top   +1.114  u_blend.select_weight[1] to u_blend.product_low[56]            blend
    135 top   +0.243  wgt_valid to u_sequencer.bank                                  input to sequencer
    135 top   +0.283  u_blend.state_index[1] to u_input_stage.g_buffer[1].entry[575] state write-back
    135 top   +0.286  u_sequencer.step_group[2] to u_broadcast.op_data[53]           broadcast
    115 tile  +1.235  u_sram.u_macro/A_DOUT to g_lane[*].coefficient                 SRAM read
    135 tile  +0.152  u_sram.u_macro/A_DOUT to g_lane[*].coefficient                 SRAM read

The state write-back path starts at ``state_index``, which is now behind
the state gate, so its clock comes later by the gate and its tree. The
test-mode setup at 135 MHz fell from +3.044 to +1.679 ns for the same
reason. The map-ready path that led at 115 MHz after the error-mask ECO
(+0.585 ns, from ``weight_loaded[0]`` through the ECO's copied banks-in-use
logic) is gone with the copies. In release 1.3 ``map_ready`` has +1.802 ns at
115 MHz, from ``fill_bank``, and +0.918 ns at 135 MHz, from
``header_slot[0]``.

The enables reach their gates with these slacks at the slow corner. The
plan's section Power estimated 3.1 to 7.1 ns for those from other units,
and the tile's write gate at 135 MHz has less, +1.359 ns, because its gate
comes early in the tile's tree.

================================================  ============  ============
Gate, enable from                                 115 MHz       135 MHz
================================================  ============  ============
``u_blend.u_select_gate``, ``res_valid`` of tile  +3.085        +1.725
tile ``u_write_gate``, the ``wr_en`` port         +3.324        +1.359
FIFO word gates, ``refill_valid``                 +3.145        +4.002
decoder header gate, through the write grant      +3.356        +1.102
decoder bus gate, through the write grant         +2.856        +2.129
blend product, ring, state and FIFO gates         +4.811        +3.358
================================================  ============  ============

The decoder's header and bus gates see ``rd_ready``, which in a payload
takes the sequencer's write grant, so their worst enable path starts at
``state_index`` and runs through the grant's start conditions.

Clock trees
-----------

From the project's flat check at the slow corner (the fast corner in
parentheses), through the hierarchy:

==================================  ================  ================  ================  ================
Figure                              115, 1.2          115, 1.3          135, 1.2          135, 1.3
==================================  ================  ================  ================  ================
``clk`` insertion (limit 5.9 ns)    2.366 (1.038)     2.660 (1.157)     2.421 (1.075)     2.729 (1.201)
``clk`` skew (limit 0.6 ns)         0.205             0.257             0.269             0.382
skew in a tile / top / tile pins    0.122 / 0.098 /   0.135 / 0.142 /   0.203 / 0.109 /   0.225 / 0.154 /
(0.25 / 0.25 / 0.1)                 0.083             0.082             0.060             0.044
``fabric_clk`` insertion            0.965 (0.433)     1.373 (0.611)     0.953 (0.434)     1.709 (0.746)
``fabric_clk`` skew                 0.022             0.217             0.032             0.283
worst clock slew, ``clk``           --                0.197             --                0.192
==================================  ================  ================  ================  ================

The top's tree builder sees 12 gated branches of ``clk`` and eight of
``fabric_clk`` where release 1.2 had four of ``clk``, and the balancing step pads every
branch to the latest one. ``clk`` insertion grew by about 0.3 ns, because
the gates' branches are the latest, and ``fabric_clk`` by 0.4 to 0.8 ns,
because its registers' tap is padded to the word gates' branch. Both stay
far below 5.9 ns.

Cells
-----

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - 115, 1.2
     - 115, 1.3
     - 135, 1.2
     - 135, 1.3
   * - synthesized cells, tile / top
     - 9,824 / 20,536
     - 9,892 / 20,499
     - 9,772 / 20,661
     - 9,756 / 20,562
   * - placed instances, tile / top
     - 11,043 / 26,358
     - 10,966 / 26,266
     - 10,856 / 26,842
     - 10,835 / 26,707
   * - placed in all (estimate about 100,000)
     - 92,616
     - 92,062
     - 91,978
     - 91,717
   * - tile utilization (58%)
     - 58.0%
     - 58.0%
     - 57.9%
     - 57.8%
   * - static IR drop, tile / top
     - 0.024% / 0.109%
     - 0.024% / 0.090%
     - 0.027% / 0.123%
     - 0.025% / 0.106%

Each gated group keeps its load enable, so the gates add cells rather than
take the enable multiplexers away: 16 new gate cells at the top and one in
each tile, and the trees behind them. The placed counts are the layouts' cells without
fill and decap.

What failed on the way
----------------------

Each of these was seen in a sign-off or own-check run of the gated design
and fixed before the runs above.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Failure
     - Cause
     - Fix
   * - tile ``gatesim``: 12 of 22 runs hung or failed, all from the first of the three random starts
     - a run that starts with the reset synchronizer's output low sees no falling ``rst_n``, so registers behind a gate that is closed in reset kept their random start (the feeder, the decoder's slot and map state)
     - decoder gates open while ``rst_n`` is low, feeder back on ``clk`` (review finding P6)
   * - top ``rtl``: the reader stopped on ``$mem_v2``
     - the FIFO's unpacked word array, written on eight gated clocks, became a memory with eight write clocks
     - a packed array
   * - top ``clocks``: ``fabric_clk`` port skew 0.590 ns against 0.5 (115 MHz)
     - the gated words came 0.6 ns after the write side's ungated registers
     - a tap of its own for the word gates, and padding of the registers' tap
   * - tile ``goals``: die 515,740 um2 against 515,000
     - the enables' logic gave the 115 MHz tile a 148th row from its area
     - ``TILE_ROWS`` = 147 in both grades
   * - ``check-pin-table`` (115 MHz)
     - the pin placer follows the cells, and the new netlist moved 80 of the top's pins by up to 36 um
     - both grades take release 1.0's pin list (``pins_released.tcl``)
   * - ``record``
     - the power figures moved by 13% to 26%
     - the runs of both grades recorded with ``--record``

Checks of the gates
-------------------

* The power gate checkers (``tb/bound/ssc_power_gate_checker.sv``) ran on
  all 12 cases on the RTL at both periods and passed: every gate passes
  exactly the edges that its loads need, the slot state equals its next
  state whenever its gate is closed, the feeder is idle whenever the
  datapath gate is closed, ``res_valid`` gives 28 one-cycle pulses an
  update ending in ``s+342``, and the decoder's gates are open in every
  reset cycle. ``make test-power-gates`` showed each of ten bad RTL copies
  refused, eight of them with the testbench itself passing, which is why
  the checkers exist.
* Sign-off's ``gatesim`` ran every case on both levels' netlists from three
  random starts and from all ones, and ``mutants`` drew its mutants over the
  gated RTL. Both passed at both grades.
* ``make decoder-formal`` proves the 4-cycle bound of a flag and of an
  error clear, and that a flush neither sets nor clears a flag, on the
  gated decoder (about 5 s). ``make test-decoder-formal`` shows three bad
  decoders refused.

Not checked
-----------

* The power gate checkers ran on the RTL only. The netlists ran the
  testbench in sign-off, which catches a gate that closes too early by its
  results but not one that opens too often.
* The proofs model every clock gate as open. That the slot and map state
  holds its value while its gate is closed is asserted on the cases, not
  proved.
* Scan capture holds every gate open through ``test_mode``, so the gates'
  enables are not observed by scan patterns (review finding P2).
* No case flushes a header in the cycle in which it is checked, and no run
  holds ``test_mode`` high outside the scan shift check.
* Power is at the typical corner from zero-delay activity, so glitch power
  is left out, and each tile counts at its own run's figure.
