022: power of release 1.2 by unit, class and register group
============================================================

Sign-off gives one power figure a level, at the typical corner on the
workload case. The top takes 39.7 mW at 115 MHz and 43.6 mW at 135 MHz,
with its six tiles at 4.45 mW and 4.82 mW each. The power check also
leaves the power of every instance. We grouped those rows by unit, by class
and by register group for the released layouts of both grades (the ECO
tops and the tiles of run 021), and counted on the RTL how often each
register group takes a new value over the same workload. Nothing in the
design changed.

Commands, the first four in the checkout of run 021::

    python3 checks/power_groups.py build/signoff/ssc_top_error_mask/power/instances.tsv
    python3 checks/power_groups.py build/signoff/ssc_tile/power/instances.tsv
    python3 checks/power_groups.py build/signoff/ssc_top_error_mask-135/power/instances.tsv
    python3 checks/power_groups.py build/signoff/ssc_tile-135/power/instances.tsv
    mkdir -p build/activity/release && git archive d8e8baf rtl | tar -x -C build/activity/release
    make activity CHECK_RTL="$(echo build/activity/release/rtl/*.sv)"
    make activity GRADE=135 CHECK_RTL="$(echo build/activity/release/rtl/*.sv)"

The RTL of ``d8e8baf`` is release 1.2's, with the patched decoder folded in,
and is equal file for file to the copy that run 021 signed off.
``checks/power_groups.py`` takes the totals from the run's report and fails
unless the rows add up to ``power_mw`` within 1% (for the top, its own rows
and ``macro_power_mw``). All four add up to the microwatt, and the classes
that it gives by cell and instance name equal the report's own clock,
sequential, combinational and macro figures.

Units
-----

Two thirds of the top is its six tiles. Of the top's own 13.0 mW at
115 MHz, the registers take 6.9 mW and the clock tree 4.6 mW.

========================  ==============  ==============  ===========
Unit of the top           115 MHz, mW     135 MHz, mW     Share, 115
========================  ==============  ==============  ===========
six tiles                 26.684          28.899          67.3%
clock tree                4.568           4.986           11.5%
``u_blend``               3.721           4.361           9.4%
unnamed cells             1.500           1.867           3.8%
``u_refill_fifo``         1.311           1.337           3.3%
``u_packet_decoder``      1.065           1.235           2.7%
``u_broadcast``           0.441           0.496           1.1%
``u_input_stage``         0.238           0.274           0.6%
``u_sequencer``           0.113           0.133           0.3%
ECO cells                 0.012           0.016           0.0%
``u_rst_sync``            0.010           0.012           0.0%
total                     39.662          43.616          100.0%
========================  ==============  ==============  ===========

Synthesis flattens the logic, so the named units hold only their registers
and clock gates. The combinational cells and the repair buffers have
generated names (``_17033_``, ``rebuffer12``) and stand together as unnamed
cells.

=================  ==============  ==============  ===========
Unit of a tile     115 MHz, mW     135 MHz, mW     Share, 115
=================  ==============  ==============  ===========
unnamed cells      1.181           1.322           26.6%
``g_lane[*]``      0.884           1.007           19.9%
clock tree         0.882           0.783           19.8%
``u_sram``         0.717           0.801           16.1%
write register     0.337           0.387           7.6%
``u_feeder``       0.208           0.241           4.7%
``u_accumulator``  0.149           0.174           3.3%
``u_reduce``       0.086           0.098           1.9%
``u_clock_gate``   0.003           0.003           0.1%
total              4.447           4.817           100.0%
=================  ==============  ==============  ===========

The tile's clock tree takes less power at 135 MHz than at 115 MHz because
that grade's tree has 116 cells against 140.

================  ============  ============  ============  ============
Class, mW         Top, 115      Top, 135      Tile, 115     Tile, 135
================  ============  ============  ============  ============
clock tree        4.575         4.994         0.885         0.786
registers         6.891         7.840         1.664         1.907
logic             1.512         1.883         1.181         1.322
SRAM or tiles     26.684        28.899        0.717         0.801
total             39.662        43.616        4.447         4.817
================  ============  ============  ============  ============

Register groups
---------------

A group is a register's name without its bit indices, with the generate
indices taken together (``g_lane[*].operand``). The power is that of the
group's flops alone. The last two columns come from ``make activity``,
which binds a probe into the RTL and runs the testbench on the workload at
the grade's period. For each group it counts the edges of its clock at
which any bit takes a new value, and divides by the 20 samples of the run.
The run took 25,696 edges of ``clk`` at 115 MHz and 26,352 at 135 MHz,
which are the 223.4 us and 195.2 us that sign-off's power check reports for
its own workload run, so about 1,285 edges a sample at 115 MHz. The power
per flop and the activity in the tables are those at 115 MHz.

===================================  =====  ===========  ===========  ===========  =============  ========
Top register group                   Flops  115 MHz, mW  135 MHz, mW  uW per flop  Per sample     Of edges
===================================  =====  ===========  ===========  ===========  =============  ========
``u_blend.ring``                     402    1.779        2.084        4.43         168.0          13.1%
``u_refill_fifo.word_data``          512    1.115        1.121        2.18         31.9 a word    4.6%
``u_blend.fifo_word``                240    0.922        1.083        3.84         1.0 a word     0.08%
``u_broadcast.op_data``              80     0.441        0.496        5.51         328.6          25.6%
``u_packet_decoder.wr_data``         64     0.316        0.365        4.94         252.0          19.6%
``u_blend.product_low``              57     0.259        0.303        4.55         168.0          13.1%
``u_blend.product_high``             56     0.253        0.295        4.51         164.5          12.8%
``u_blend.select_data``              48     0.214        0.249        4.46         168.0          13.1%
``u_packet_decoder.slot_stale``      36     0.179        0.209        4.97         0.05           0.004%
``u_packet_decoder.slot_valid``      36     0.162        0.186        4.50         4.2            0.33%
``u_input_stage.g_buffer[*].entry``  1920   0.160        0.183        0.08         24.0 a buffer  1.9%
``u_blend.state_data``               20     0.080        0.096        3.99         30.0           2.3%
``u_blend.select_weight``            17     0.069        0.081        4.08         28.0           2.2%
``u_packet_decoder.header_map``      12     0.054        0.063        4.49         0.4            0.03%
``u_packet_decoder.map_slots_a``     12     0.053        0.062        4.38         0.15           0.01%
``u_packet_decoder.map_slots_b``     12     0.052        0.060        4.32         0.15           0.01%
``u_refill_fifo.u_write_gray_sync``  12     0.050        0.059        4.20         494.4          38.5%
``u_sequencer.cfg_slot_map``         12     0.049        0.057        4.10         0.25           0.02%
other 59 groups                      298    0.685        0.787        2.30
total                                3846   6.891        7.840        1.79
===================================  =====  ===========  ===========  ===========  =============  ========

The refill FIFO's words run on ``fabric_clk``, so their share is of its
13,964 edges. The eight words take 255.2 new values a sample between them,
because the run carries 5,104 refill words (ten slots for every tile), and
the first 24 packets fill four slots of every tile before the first sample.
The actuator FIFO's twelve words take one value each a sample.

===================================  =====  ===========  ===========  ===========  ==========  ========
Tile register group                  Flops  115 MHz, mW  135 MHz, mW  uW per flop  Per sample  Of edges
===================================  =====  ===========  ===========  ===========  ==========  ========
``write_data``                       64     0.294        0.337        4.59         42.0        3.3%
``g_lane[*].u_lane.sum_register``    144    0.291        0.336        2.02         328.6       25.6%
``g_lane[*].u_lane.carry_register``  128    0.242        0.279        1.89         328.6       25.6%
``g_lane[*].operand``                80     0.196        0.217        2.46         328.6       25.6%
``g_lane[*].coefficient``            64     0.156        0.175        2.43         336.0       26.2%
``u_accumulator.acc``                48     0.090        0.107        1.87         326.2       25.4%
``u_reduce.total``                   38     0.086        0.098        2.26         328.6       25.6%
``u_accumulator.res_data``           48     0.054        0.062        1.12         28.0        2.2%
``u_feeder.slot_map``                12     0.049        0.058        4.11         0.25        0.02%
``u_feeder.read_addr``               9      0.041        0.047        4.55         336.2       26.2%
``write_addr``                       9      0.038        0.044        4.20         42.0        3.3%
``u_feeder.group``                   4      0.022        0.027        5.45         336.1       26.2%
``u_feeder.row``                     3      0.014        0.016        4.60         7.0         0.55%
``u_feeder.point``                   2      0.009        0.011        4.60         28.1        2.2%
other 17 groups                      17     0.084        0.096        4.91
total                                670    1.664        1.907        2.48
===================================  =====  ===========  ===========  ===========  ==========  ========

The activity of a tile was counted in ``u_tile0``. Its 13 tag flops of the
feeder (``fetch_valid`` to ``window_end``) change in 173.1 edges a sample
taken together, and ``write_en`` in 68.7.

The clock gates pass the same number of edges at both grades. The shares
are those at 115 MHz.

===============================================  ==========  ============
Clock gate                                       Per sample  Of edges
===============================================  ==========  ============
``u_input_stage.g_buffer[0].u_operand_gate``     24.0        1.87%
``u_input_stage.g_buffer[0].u_weight_gate``      2.0         0.16%
``u_input_stage.g_buffer[1].u_operand_gate``     24.0        1.87%
``u_input_stage.g_buffer[1].u_weight_gate``      2.0         0.16%
``u_tile0.u_clock_gate`` to ``u_tile5``          342.0       26.6%
===============================================  ==========  ============

What the figures show
---------------------

A flop on the free-running clock takes about 4.4 uW at 115 MHz and
5.2 uW at 135 MHz whether or not its value moves. The decoder's map
registers change three times in the run and still take 4.38 uW a flop,
while the operand buffers behind their gates take 0.08 uW. At the top,
1,053 flops on the free-running clock belong to groups that take a new
value in at most 15% of the edges, and they hold 4.53 mW of the 6.89 mW
in registers at 115 MHz (5.30 of 7.84 mW at 135 MHz). In each tile the write
register and the feeder's slot map, row, point, busy and read enable are
such flops, 0.42 mW a tile. The lanes, behind the tile's gate, take 1.9 to 2.5 uW a
flop with the gate open in 26.6% of the edges.

The per-sample counts are equal at both grades except where refill words
fall against ``clk`` edges. At 135 MHz a refill word spans more ``clk``
edges, so the decoder's ``wr_en`` changes in 496.1 edges a sample against
421.6, the write pointer's synchronizer in 570.1 against 494.4, and a
tile's ``write_en`` in 80.5 against 68.7. A few single-bit controls differ
by one or two changes in the run.

Bad inputs
----------

Both scripts were seen to fail::

    power_groups: FAIL, .../truncated/power/instances.tsv:41307: 5 fields, the header has 6
    power_groups: FAIL, the rows of .../dropped/power/instances.tsv differ from power_mw of .../report.json by -4.49%, more than 1%
    activity: FAIL, no samples

The first is a copy of the top's rows cut after 2,000,000 bytes, the second
a copy without the rows of ``u_blend.ring``, and the third a probe whose
start input is tied low, in which case the simulator also exits 1 on the
probe's error.

Not measured
------------

- The unnamed cells, 1.50 mW at the top and 1.18 mW in each tile at
  115 MHz, were not assigned to units. That would need the netlist's
  connections rather than the instance names.
- A group's power is that of its flops only. The enable logic in front of
  them and the clock tree's leaves are counted in the unnamed cells and the
  clock tree.
- The power is at the typical corner alone, as sign-off measures it, and
  the activity comes from zero-delay runs, so glitch power is left out in
  both.
- The activity of the tiles was counted in tile 0 only. Every tile's gate
  passed the same 342 edges an update, and the workload writes ten slots
  (840 words) into every tile.
- The probe ran in the simulator alone, not in the one that sign-off uses
  for the testbench.
- This record changes nothing in the design. Run 023 gives the power of
  release 1.3's gates.
