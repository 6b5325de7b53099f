029: closure of the row derivative
==================================

This run took the row derivative of run 028 through detailed routing, the
ECO stage on the routed database and four sign-off runs, and decided four
changes. The tile is release 1.4's 115 MHz tile throughout: its final DEF is
run 027's (SHA-256 ``ca5c6267d65d``), and the row's check of the released
views compares its abstract with the released one.

First sign-off: the tile's run and the spare flops
--------------------------------------------------

Detailed routing finished without a violation, and the ECO stage found
nothing to repair (+0.609 ns setup and +0.077 ns hold by the flow's own
extraction). The first sign-off passed every check that it finished but
two::

    ERROR lvs          10 of 11 items passed, 420 s
            error inside/ssc_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The tile's sign-off run in the working tree had read an earlier GDS file of
the same layout (the GDS carries its date), so sign-off could not take the
tile as clean. It then checked the six tiles' whole contents, SRAMs
included, in the kit's flat DRC rules as well, and those ran for over an
hour where the two-row top takes 20 minutes: the latch-up rule LU.a alone
took 3,078 s. A clip of three of the row's tiles took over 3 minutes in
LU.a, and the same clip of the two-row top, whose tiles are taken as clean,
9.6 s. The run was stopped, and the tile was signed off again on its
current GDS (SIGNOFF PASS, figures unchanged in ``runs/signoff.csv``). The
release run signs off the tile first, as ``make signoff`` always does.

The power table of that run gave the spare flops' cost
(``make spare-clock-power TOP_LAYOUT=row``)::

    spare flops: 23 at 0.112 mW, 69 clock buffers that serve only them at 0.521 mW, 0.632 mW in all

Most of the spine's working registers are behind clock gates, so six of the
register tree's sixteen slices held only spare flops, and each got a tap
and a chain of pad buffers to the tree's insertion. The trunk script now
hangs each spare flop on the nearest slice that has working registers
(``flow/ssc_top_row/clock_trunk.tcl``), which left ten register taps.

Second sign-off: the broadcast's select
---------------------------------------

The layout with the new register taps failed setup at the slow corner::

    FAIL  slack        65 of 66 items passed, 66 s
            fail setup/func/slow_1p08V_125C: -0.040107 ns (at least 0), u_sequencer.step_group[3]$_DFFE_PP0P_/Q to u_broadcast.op_data[8]$_DFF_P_/D; 1 of 8725 endpoints miss, by 0.04011 ns in all

The path runs from the sequencer's step counter at x = 1,557 um through the
24:1 operand select to a broadcast register held at the middle of the row.
Repair had left a ``sg13g2_buf_1`` and a ``sg13g2_nor2_2`` on 160 to 180 fF
of select wire, with slews of 1.0 to 1.2 ns, because the flow's estimate
read the path at +0.609 ns. The repair after the tree now works to a setup
margin of 0.8 ns (``SETUP_SLACK_MARGIN`` in the row's settings). The flow
then read +0.818 ns, and sign-off's timing checks on that layout
(``--only slack,clocks,electrical``) gave +0.347 ns setup and +0.052 ns
hold, with the worst setup path from the FIFO's read count to the
decoder's ``header_bank``.

Third sign-off: power
---------------------

The whole sign-off of that layout passed every check but one goal::

    PASS  drc          3 of 3 items passed, 3115 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 34.212 (at most 33.7)

The plan had estimated 32.4 mW. Sign-off's power table, summed by the
names that the flow gives its cells, shows where the row spends more than
the two-row ECO top of release 1.4 (run 026):

====================================  ==============  ==============  ==============
Cells                                 Two-row (mW)    Row (mW)        Row, final (mW)
====================================  ==============  ==============  ==============
repair buffers and inverters          1.023           2.237           see total
clock trunk and register tree         0.669           1.514
pads ahead of the clock taps          0.580           1.149
leaf trees                            1.170           1.584
top power, sustained workload         30.935          34.212          33.364
clock power                           2.913           4.716           3.865
====================================  ==============  ==============  ==============

The register tree had sixteen slices, all built, though only ten held
registers, and its last level alone was sixteen ``sg13g2_buf_16``. Every
tap was padded to the latest branch, the blend's state gate: its 25
registers run from the blend to the fill buffer, and hung from a slice
node it arrived 0.4 ns after every other branch. The trunk script now
builds eight slices and only the branches that lead to registers or
gates, and hangs a gate whose registers spread over more than a slice from
the tree's root, as the operand buffers' gates already did. The pads fell
from 196 to 88 and the latest branch from 3.415 to 2.977 ns.

The final layout
----------------

Sign-off's power, timing, clock and electrical checks on the final layout
(``--only power,slack,clocks,electrical``) passed, and a recorded run of
the checks that give the main figures wrote them into ``runs/signoff.csv``::

    figures: bench_latency_cycles=112 bench_sample_cycles=354 synth_cells=20582 die_area_um2=4.0818e+06 core_area_um2=4.0397e+06 cell_area_um2=4.6884e+05 wire_length_um=2.8492e+06 power_mw=33.364 period_ns=8.695 setup_slack_ns=0.085262 hold_slack_ns=0.062181 timed_endpoints=27144 exceptions=10 excepted_endpoints=1808 max_delays_ns=8.695

The whole sign-off of this layout is the release run's (run 030), which
rebuilt it from a clean checkout. The flat timing check gave, at the slow
corner: setup +0.084 ns, clock insertion 3.429 ns, skew 0.299 ns over both
levels, with 0.117 ns inside a tile, 0.136 ns over the top's registers and
0.042 ns between the tile pins, and at the fast corner hold +0.063 ns.

============================  ==========  ==========  ==========  ==========
Figure                        First       Second      Third       Final
============================  ==========  ==========  ==========  ==========
setup, slow (ns)              +0.330      -0.040      +0.347      +0.085
hold, fast (ns)               +0.066      n/a         +0.052      +0.062
power (mW, goal 33.7)         n/a         n/a         34.212      33.364
clock power (mW)              n/a         n/a         4.716       3.865
pads ahead of the clk taps    n/a         n/a         196         88
spare flops and their         0.632       n/a         0.376       0.449
clock buffers (mW)
============================  ==========  ==========  ==========  ==========

The first column's timing is the flat check's, the others sign-off's. The
worst setup path of the final layout runs from the sequencer's step counter
through the operand select into a broadcast register held at the middle:
``u_sequencer.step_group[1]`` to ``u_broadcast.op_data[37]``, +0.085 ns.

Compute reset along the row
---------------------------

The review of release 1.4 asked for the reset's slack along the row
(finding 2). From the timing tables of the final layout's sign-off checks:

============================================  ===================  ================
Check                                         Slack                Worst endpoint
============================================  ===================  ================
recovery, slow, from ``u_rst_sync.second``    +3.184 ns            ``u_input_stage.sens_ready``,
                                                                   at the west end
removal, fast, from ``u_rst_sync.second``     +0.307 ns            ``u_packet_decoder.map_slots_a[0]``
tiles' ``rst_n``, setup, slow                 +4.109 (tile 5) to   both chains
                                              +4.984 ns (tile 3)
tiles' ``rst_n``, hold, fast                  +0.733 (tile 3) to
                                              +1.144 ns (tile 5)
============================================  ===================  ================

The synchronizer is held at the middle of the row. Its output reaches the
281 registers of the top with a reset and, over the two control chains,
the six tiles. The release 1.4 top's worst recovery slack was +4.3 ns.

Spare flops
-----------

``make spare-clock-power TOP_LAYOUT=row`` on the final layout::

    spare flops: 23 at 0.112 mW, 36 clock buffers that serve only them at 0.337 mW, 0.449 mW in all

The first layout's 0.632 mW came mostly from taps and pads of slices that
held only spare flops. With each spare flop in a slice with working
registers, the tree builder still gives most of them a leaf buffer or two
of their own, since the spine's free-running registers are few (227 against
3,600 behind gates) and the slices are 692 um wide. The two-row ECO top's
18 spare flops cost 0.149 mW in the same measure, and a tile's 8 spare flops
0.122 mW. A held-off spare clock gate ahead of each flop would cost more:
its clock pin is 4.98 fF against the flop's 2.94 fF.

What was not run
----------------

The whole sign-off of the final layout and its own checks ran only in the
release run. In the working tree the own checks ran on the first layout,
and the flat timing check (functional mode, both corners) on the final
one.
