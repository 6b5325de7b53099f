041: the rows' clock on the routed wires, and closure at both grades
====================================================================

The second layout of run 040 went through sign-off's timing and power and
the own checks. At 115 MHz it passed everything. At 135 MHz sign-off's
timing and power passed, but the flat timing check failed twice::

    setup_slack_ns                       -0.087
    FAIL setup: worst slack -0.087 ns
    clock_skew_top_ns                    0.298
    FAIL clock_tree: skew 0.298 ns over the top's registers, share 0.25 ns

Both failures came from the register branches of ``clk``. Timed on the
extraction, their mean arrivals were 3.896 to 4.174 ns, the operand
buffers' clock gates (``clk_gate_tap_9`` and ``10``, about 960 registers
each) earliest and the middle register taps (``clk_tap_2`` to ``4``) latest.
The tree stage had balanced them to 0.138 ns on placement estimates. The
failing paths run from ``sens_data[15]`` into the fill buffer, which the
early gates clock: the flat check takes the port budget from the mean
arrival over the registers of both levels, which the tiles' registers set,
so an early capture register there costs the port path what it gains
nowhere else.

Balancing the branches
----------------------

The ECO stage and the step after global routing now time each register
branch by its registers' mean arrival and move the branches together with
the same pads as the tile pins (``flow/ssc_top/eco_tile_pins.tcl``). Three
settings were tried on the row at 135 MHz, each judged by the flat check
and by sign-off's power against the counted goal, which leaves the row's
own cells about 8.78 mW (plan, section The row at 135 MHz):

==========================================  ==========  ==========  =========  ===========
Setting                                     Pads ahead  Own cells   Counted    Flat top
                                            of taps     (mW)        (mW)       skew (ns)
==========================================  ==========  ==========  =========  ===========
no branch balance (run 040)                 54          8.694       46.755     0.298
branches to the latest, within 0.02 ns      89          8.843       46.904     not run
branches to the latest reach, within        81          8.813       46.874     0.108
0.05 ns, drivers over 0.75 ns
the same, drivers over 1.0 ns               78          8.743       46.804     0.108
==========================================  ==========  ==========  =========  ===========

The counted figures are sign-off's power with the two-row 135 MHz top's
counted SRAM difference (11.491 mW) added, and the last is ``make
sram-power``'s. Padding every branch to the latest took 0.15 mW in pads and
put the row over its counted goal. The target is therefore the latest of
the earliest arrivals that each branch's pads can reach, so late branches
take faster pads before early ones take more, and the branches land within
0.05 ns, which leaves the top's skew at 0.108 ns against its share of
0.25 ns. That was still 0.03 mW over the counted goal. The ECO stage had
sized up 789 drivers whose slew on the extraction was over 0.75 ns; at
1.0 ns it sizes 135, and the row's own cells came to 8.743 mW. A run that
balanced the tile pins with the tiles' insertion delay together with the
branches was stopped, because a second run had been started in the same
folder, and was not judged.

The ECO stage's rounds on the final layout at 135 MHz::

    round 1  routed setup -0.287 ns, hold 0.001 ns; 135 drivers over 1.0 ns
             tile pins 3.189 to 3.311 ns, after the pads 3.304 to 3.313 ns
             branches 3.734 to 4.074 ns, after the pads 4.001 to 4.077 ns
             after ECO setup 0.087 ns, hold 0.053 ns
    round 2  tile pins 0.060 ns apart after routing, balanced to 0.017 ns
    round 3  nothing to repair

Flow against sign-off
---------------------

``make slack-table`` on the final layouts, over 8,725 setup endpoints, the
flow less sign-off in ns:

=================  =======  ===============  ========  =======  ===============  ========
Stage              Mean,    95th pct.,       Largest,  Mean,    95th pct.,       Largest,
                   135      135              135       115      115              115
=================  =======  ===============  ========  =======  ===============  ========
placement          +0.144   +0.631           +2.486    +0.141   +0.729           +1.892
global route       +0.083   +0.564           +1.426    +0.075   +0.539           +1.311
flow's extraction  -0.011   +0.009           +0.053    -0.012   +0.010           +0.045
=================  =======  ===============  ========  =======  ===============  ========

The flow's extraction reads no endpoint more than 0.053 ns better than
sign-off, so the ECO margin of 0.07 ns stands. The global route's estimate
stays up to 1.4 ns optimistic, for the reasons of run 040, and the ECO
rounds repair what it misses.

Results
-------

=============================================  ================  ================
Figure (limit or goal)                         Row, 115 MHz      Row, 135 MHz
=============================================  ================  ================
Power, sign-off's measure (33.7 / 37.0 mW)     31.786 mW         35.313 mW
Power, counted SRAMs (42.157 / 46.841 mW)      41.722 mW         46.804 mW
Setup slack, slow, top / flat (0 ns)           +0.746 / +0.655   +0.125 / +0.041
Hold slack, fast, top / flat (0 ns)            +0.082 / +0.064   +0.051 / +0.013
Clock insertion, slow / fast (5.9 ns)          4.017 / 1.674 ns  4.366 / 1.804 ns
Clock skew through the tiles, slow (0.6 ns)    0.247 ns          0.367 ns
Skew over the top's registers (0.25 ns)        0.115 ns          0.108 ns
Tile clock pins apart, slow / fast (0.10 ns)   0.033 / 0.018 ns  0.022 / 0.030 ns
Static IR drop, top (2.0%)                     0.113%            0.144%
Placed cells of the top                        28,523            29,810
=============================================  ================  ================

Both rows' own checks passed on these layouts. Their final DEFs are
``7ba1941ee4f8`` at 115 MHz and ``300779472eca`` at 135 MHz. Their DRC and
LVS were left to the release run, run 042, because a sign-off run that
writes the record may not take the release bars and so runs the kit's
extra DRC rules, which take about an hour on the row.
