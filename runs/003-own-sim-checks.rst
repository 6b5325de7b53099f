003: scan shift and four-state reset simulations
================================================

This run brought up the two simulation checks that the sign-off command does
not make: a shift through every scan chain, and a four-state run in which no
control output may be unknown once reset has acted. The routed netlists did
not exist yet, so both checks ran on the placed netlists in ``build/`` and on
the RTL.

Commands::

    make scan-shift-tile scan-shift-top four-state \
      CHECK_TILE_NETLIST=build/ssc_tile/placed.v CHECK_TOP_NETLIST=build/ssc_top/placed.v
    make test-own-checks-sim

Without the two variables the checks take ``build/ssc_tile/final/ssc_tile.v``
and ``build/ssc_top/final/ssc_top.v``, which is how ``make signoff`` runs them.

How the checks work
-------------------

``checks/scan_chains.tcl`` reads the netlists and the Liberty views and
traces each ``scan_out`` bit back to its ``scan_in`` through buffers,
inverters and the flops' ``SCD`` and ``Q`` pins. At the top it goes through
the tile as a block, so the tile's chain is traced in the tile's own
netlist. It fails on a broken or looped chain, a chain that starts at the
wrong input or mixes clocks, and a register that no chain reaches. The
lengths go to the shift bench (``checks/scan_shift_tb.sv``), which shifts
0011 repeated until the chain is full, then zeros with a single 1, and
checks that every bit comes out exactly one chain length later. The single 1
is the last one shifted in, so when a chain fails the bench also prints the
length that the chain really has. The shift runs on cell models built from
the Liberty views at run time, whose flops cannot race a clock tree.

The four-state bench (``checks/four_state_tb.sv``) starts with every
register and both resets unknown, asserts both resets for 96 ns (6 cycles of
``fabric_clk``, which also covers 8 of ``clk``), releases them and runs 400
cycles of ``clk`` with the inputs idle. It reads ``sens_ready``,
``wgt_ready``, ``act_valid``, ``refill_ready``, ``stat_error`` and
``scan_out`` at every falling edge of either clock from the release on. On
netlists it uses the kit's cell and SRAM models, which keep an unknown reset
unknown.

Results
-------

==============================  ===========================================  ======
Run                             Result                                       Time
==============================  ===========================================  ======
scan shift, placed tile         1 chain of 670, passed                       2.4 s
scan shift, placed top          12 chains, passed                            4.8 s
four-state, RTL                 21 outputs known in 617 samples, passed      0.2 s
four-state, placed netlists     ``scan_out[6]`` to ``scan_out[11]`` unknown   0.4 s
bad inputs                      5 of 5 refused                               11 s
==============================  ===========================================  ======

The times include the chain trace and the build of the bench. The top's
chains, traced from the netlist:

=========  ==============  ======
Chains     Clock           Length
=========  ==============  ======
0 to 5     ``clk``         670
6 to 9     ``clk``         661
10         ``clk``         658
11         ``fabric_clk``  544
=========  ==============  ======

All 7,866 registers (3,846 of the top and 670 in each tile) are on a chain,
and no chain is inverted. Every bit came out after exactly the traced
length, for example::

    chain 10: length 658, 690 bits out as shifted in
    chain 11: length 544, 576 bits out as shifted in
    scan shift passed: 12 chains, 1372 shifts

A routed tile netlist from an earlier trial of the tile flow, with its clock
tree and hold buffers, also passed the shift alone and inside the placed
top. The tile's shift with the kit's cell models passed as well, so no race
behind the clock tree was seen with either set of models.

``scan_out`` is unknown after reset
-----------------------------------

The four-state run on the placed netlists failed on six outputs::

    scan_out[6]: FAIL, unknown in 617 samples, first at 101.311 ns (reset released at 97.700 ns)
    ...
    scan_out[11]: FAIL, unknown in 617 samples, first at 101.311 ns (reset released at 97.700 ns)

Every chain of the top's own flops ends on a register without reset, so its
``scan_out`` stays unknown in functional use until that register is first
loaded, and the datapath registers at the chain ends are not loaded while
the engine is idle:

=====  ===========================================
Chain  Last flop
=====  ===========================================
6      ``u_input_stage.g_buffer[1].entry[527]``
7      ``u_blend.ring[294]``
8      ``u_blend.select_data[17]``
9      ``u_blend.product_low[44]``
10     ``u_packet_decoder.wr_data[11]``
11     ``u_refill_fifo.word_data[1][32]``
=====  ===========================================

The tile chains pass only because the location order happens to end them
on ``u_feeder.slot_map[6]``, which is reset. The RTL ties ``scan_out`` low,
so the RTL run cannot show this. We propose that the stitch ends every chain
on a flop with an asynchronous reset, in the same way that it keeps a
synchronizer's first stage off the end. Until then the four-state check
fails on the netlists.

Checks on bad inputs
--------------------

``make test-own-checks-sim`` edits copies of the placed netlists and of the
RTL under ``build/checks/bad/`` and expects each check to fail:

===============================================  ==================  ==================================================================
Bad input                                        Check               Where it stopped
===============================================  ==================  ==================================================================
two tile flops exchange their ``SCD`` nets       scan shift, tile    ``227 registers are on no chain``
a tile flop's ``SCD`` left open                  scan shift, tile    ``... sum_register[11]$_DFF_P_ has no scan input``
a tile flop's ``SCE`` tied low                   scan shift, tile    ``chain 0: FAIL, ... 145 wrong and 387 unknown bits from shift 670``
``scan_in`` of tiles 0 and 1 crossed             scan shift, top     ``chain 0 ends at scan_out[0] but starts at scan_in[1]``
``sensor_count`` left without reset              four-state, RTL     ``sens_ready: FAIL, unknown in 613 samples``
===============================================  ==================  ==================================================================

The third case passes the trace and is caught by the simulation alone. A
missing netlist stops make before any check runs, and a simulation that
fails, crashes or ends without the bench's pass line fails the check.

Not run
-------

The routed netlists of both levels were not built yet, so neither check ran
on them, and the four-state run on the netlists used the placed top. The
shift models from the Liberty views take an unknown reset pin as inactive,
so an unknown reset in shift mode would not be seen by the shift. The
four-state run covers the functional mode only.
