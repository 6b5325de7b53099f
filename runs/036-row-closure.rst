036: closure of the new row top
===============================

The layout B of run 035 went on to detailed routing, the ECO stage and
sign-off. Two more changes followed from what sign-off and the own checks
found.

First routed layout: sign-off passed, the pins had moved
---------------------------------------------------------

Detailed routing finished clean. The whole sign-off of that layout, run
without ``--release`` so that the kit's extra DRC rules ran as well (862
rules, 3,822 s), failed only its record check, whose figures were release
1.5's::

    PASS  power        4 of 4 items passed, 292 s
    PASS  slack        66 of 66 items passed, 87 s
    FAIL  record       15 of 17 items passed, 0 s
    figures: power_mw=31.798 setup_slack_ns=0.57786 hold_slack_ns=0.060906

The power fell from 33.364 to 31.798 mW. Its own cells went from 9.100 to
7.535 mW, about what the estimate after global routing had foretold (1.29
of 1.57 mW). The first own check then stopped on the pin table::

    doc/pins_row.rst differs from build/ssc_top_row/final/ssc_top.def: run make pin-table
    -wgt_ready          output  west   Metal3  y 621.18
    +wgt_ready          output  west   Metal3  y 612.78

Release 1.5 placed the row's pins by edge and region, and the pin placer
put each where the cells pulled it, so a new placement moved them by up to
8 um. The row now takes the two-row grades' way: ``flow/released_pins.tcl``
wrote the place of every pin of release 1.5's final layout (rebuilt from
commit ``0cf8eea``, DEF ``159eb6dd64f6``) into
``flow/ssc_top_row/pins_released.tcl``, and the pin steps place them there.
The pin table and the abstract check against release 1.5's
(``checks/released/ssc_top_row_1_5.lef``) then pass.

Second layout: the operand select after detailed routing
---------------------------------------------------------

With the pins fixed, the flow's extraction read +0.140 ns and sign-off
failed setup::

    fail setup/func/slow_1p08V_125C: -0.68605 ns (at least 0), u_sequencer.step_group[1]$_DFFE_PP0P_/Q
      to u_broadcast.op_data[16]$_DFF_P_/D; 2 of 8725 endpoints miss, by 0.714 ns in all

The path runs from a step counter through the operand select into a
broadcast register. At sign-off it has a ``nand4_1`` on 75 fF with a
1.36 ns slew and an ``inv_2`` on 322 fF. The slack table (``make
slack-table``, the estimates read with the 1.12 factor) shows where the
flow lost it:

====================================  ========  ==========  ======  =========
Endpoint                              Sign-off  Placement   Global  Flow's
                                                            route   extraction
====================================  ========  ==========  ======  =========
``u_broadcast.op_data[16]``           -0.686    +1.605      +1.158  +0.140
``u_broadcast.op_data[12]``           -0.028    +2.202      +1.129  +0.754
``u_broadcast.op_data[14]``           +0.239    +1.903      +1.180  +0.926
====================================  ========  ==========  ======  =========

Over all 8,725 endpoints, the flow less sign-off:

==================  ======  ===============  =======
Stage               Mean    95th percentile  Largest
==================  ======  ===============  =======
placement           +0.196  +0.770           +2.291
global route        +0.103  +0.640           +1.844
flow's extraction   +0.135  +0.472           +0.836
==================  ======  ===============  =======

Detailed routing took 1.0 ns from these select nets against the global
route's estimate, after the strong-driver pass had sized their drivers for
that estimate, and sign-off's 12% of extra wire capacitance took another
0.8 ns from the flow's extraction. A margin at global routing large enough
for the worst of them would have taken back much of the power saved, so the
fix went into the ECO stage on the routed database (``flow/ssc_top/eco.tcl``):
where a layout's settings give ``TOP_SLOW_WIRE_CAP``, the slow corner reads
a copy of the extraction with every capacitance times that factor
(``flow/spef_scale.py``), and the stage repairs every endpoint under
``ECO_SETUP_MARGIN``. For the row that margin is 0.3 ns, the 95th percentile
of the extraction's lead less the 12% that the copy now accounts for::

    routed                     setup  -0.511 ns, hold   0.080 ns, antennas 0
    after ECO                  setup   0.311 ns, hold   0.080 ns, antennas 0

Sign-off's timing, clock, electrical and power checks on that layout::

    figures: power_mw=31.738 period_ns=8.695 setup_slack_ns=0.12632 hold_slack_ns=0.052498

The record of these figures is in ``runs/signoff.csv``. The own checks of
this layout were left to the release run, whose first attempt (run 037)
found the six tile clock pins 0.113 ns apart, over their 0.10 ns share;
the layout took one more step in the ECO stage there.

=====================================  ==========  ==========  ==========
Figure                                 Release     First       Final
                                       1.5         layout      layout
=====================================  ==========  ==========  ==========
power, sign-off's measure (mW)         33.364      31.798      31.738
power, counted SRAMs (mW, goal 42.157) 43.300      41.734      41.674
top's own cells (mW)                   9.100       7.534       7.474
setup, slow (ns)                       +0.085      +0.578      +0.126
hold, fast (ns)                        +0.062      +0.061      +0.052
pads ahead of the clk taps             88          44          38
pins as release 1.5                    yes         no          yes
=====================================  ==========  ==========  ==========

The released layouts do not set the factor, so their ECO stage runs as
before: the 115 MHz base and ECO tops came out with run 027's DEFs after
the CTS stage's script changed, and the release run compares every
product's final DEF.

Not checked here: the flow's extraction itself against sign-off's other
than through the slack table, and the slews on the routed database, where
sign-off reads up to 1.58 ns on the write bus into ``u_tile2`` (within the
library's 2.5 ns).
