043: one clock reference at the ports, and the chip-level run on the views
==========================================================================

Release 1.8 used three references for the top's port budgets. Sign-off
counts them from the register nearest the mean clock arrival over the top's
own registers, which it picks in a session of its own at each corner. The
hand-off SDC files were written with both corners loaded, and the timer
then picked one register for both. The flat check read the mode's
constraints file over the netlists of both levels, where the mean takes in
every tile register. On the row at 115 MHz the three picks were::

    sign-off, slow corner         u_input_stage.g_buffer[1].entry[898]  3.6226 ns from the port
    sign-off, fast corner         u_input_stage.g_buffer[0].entry[359]  1.4968 ns
    hand-off SDC, both corners    u_input_stage.g_buffer[0].entry[679]
    flat check                    the mean over both levels, about 0.1 ns later

The integration notes told the chip to clock the neighbours at the latest
arrival at any register or SRAM, a fourth figure.

The fix
-------

The hand-off constraints are now written one file for each mode and
corner, each from a session with that corner alone (``flow/handoff_sdc.tcl``),
and each session writes the balance point of ``clk`` and ``fabric_clk``:
the picked register's arrival counted from the clock pin, early and late,
into ``ssc_top_balance.txt``. Counted from the port, the picks arrive within
0.4 ps of sign-off's own references (3.6227 against 3.6226 ns, 1.4972
against 1.4968 ns on the row at 115 MHz). Where several registers sit at
the same arrival they may name another one of them. The flat check times the
final layouts with these files. Its figures before and after, on the
release builds of run 042:

=============  ==================  ==================  ==================
Product        Flat setup, slow    Flat setup, fast    Flat hold, fast
=============  ==================  ==================  ==================
two-row 115    +0.569 -> +0.569    +3.424 -> +3.435    +0.066 -> +0.066
two-row 135    +0.140 -> +0.140    +2.116 -> +2.169    +0.013 -> +0.013
row 115        +0.655 -> +0.747    +3.188 -> +3.233    +0.064 -> +0.064
row 135        +0.041 -> +0.122    +2.138 -> +2.081    +0.013 -> +0.013
12-slot        +0.407 -> +0.407    +3.237 -> +3.246    +0.033 -> +0.058
base 115       +0.590 -> +0.590    +3.503 -> +3.459    +0.066 -> +0.066
base 135       +0.140 -> +0.140    +2.248 -> +2.268    +0.013 -> +0.013
=============  ==================  ==================  ==================

The rows' worst setup paths are port paths, so their figures move to
sign-off's top figures (+0.746 and +0.125 ns). The two-row tops' worst
paths are inside the block, and only their fast-corner figures move. The
hold of 0.013 ns at 135 MHz is inside the block and does not move. The
``make test-own-checks-layout`` cases still fail as they must, the tight
period and hold now made from the hand-off file of the functional mode at
the slow corner.

The shared trunk
----------------

Sign-off's path reports show how the reference enters each check. For an
input, the launch clock is the reference register's late arrival and the
capture clock an internal register's early arrival, with no clock
reconvergence credit (``sens_data[18]`` of the row at 115 MHz,
``0.0000 clock reconvergence pessimism``). For an output the timer does give
it: ``act_data[4]`` of the row at 135 MHz launches from
``u_blend.read_pointer[1]`` and is captured at the reference register, and
the two share the trunk up to ``clk_tree_0``::

    -0.261   10.791   clock uncertainty
     0.167   10.958   clock reconvergence pessimism
    -3.900    7.058   output external delay
              0.155   slack (MET)

A chip clocks the neighbour from a branch of its own tree and cannot give
that credit.

The chip-level run
------------------

``make chip-timing`` (``checks/chip.mk``, ``checks/chip_timing.tcl``) reads
the top's hand-off Liberty view and the standard cells at one corner,
builds a chip netlist with a neighbour register on every port that has a
budget in the hand-off SDC, and times it in each mode at both corners. A
launch register's clock-to-output is set to the port's input delay, with the
SDC's driving cell giving the slew, and a capture register's setup and hold
checks to the output delay, with the SDC's load. The clocks, uncertainty and
derates are the hand-off SDC's. The block's clock pins are clocked at zero
and every neighbour at the balance point, early and late, from the hand-off
balance table. The run also reports two other clockings: every neighbour at
the latest arrival at any register of either level (from the flat check),
as the release 1.8 notes told the chip, and at the Liberty's
``min_clock_tree_path`` and ``max_clock_tree_path``.

Worst port slack in the functional mode, in ns, over the port groups
``sens_``, ``wgt_``, ``act_``, ``stat_error``, ``refill_`` and ``scan``
(release builds of run 042, with this change):

===========  ==================  =============  ==================  ============  ==================  =============
Product      Balance point                      Latest arrival                    Clock tree path
-----------  ---------------------------------  --------------------------------  ---------------------------------
\            setup, slow         hold, fast     setup, slow         hold, fast    setup, slow         hold, fast
===========  ==================  =============  ==================  ============  ==================  =============
two-row 115  +1.368 stat\_error  +0.079 scan    +1.409 stat\_error  +0.063 act\_  +1.256 stat\_error  +0.036 sens\_
two-row 135  +0.187 scan         +0.055 sens\_  +0.315 scan         +0.026 wgt\_  -0.043 scan         -0.053 sens\_
row 115      +0.751 sens\_       +0.093 scan    +0.538 sens\_       +0.038 act\_  +0.774 sens\_       +0.060 scan
row 135      -0.016 act\_        +0.054 sens\_  -0.200 sens\_       -0.045 wgt\_  +0.071 sens\_       +0.046 wgt\_
12-slot      +0.572 sens\_       +0.053 scan    +0.444 sens\_       +0.035 act\_  +0.629 sens\_       -0.043 scan
base 115     +1.440 stat\_error  +0.078 scan    +1.479 stat\_error  +0.069 act\_  +1.326 stat\_error  +0.036 sens\_
base 135     +0.472 scan         +0.054 sens\_  +0.354 scan         +0.030 wgt\_  +0.491 act\_        -0.053 sens\_
===========  ==================  =============  ==================  ============  ==================  =============

Every product passes at its balance point in every mode and corner except
the row at 135 MHz, whose ``act_data[4]`` is 0.016 ns short at the slow
corner: it had +0.155 ns at sign-off only with the trunk credit of
0.167 ns. Run 044 lays that row out again. Clocking the neighbours at the
latest arrival would have cost the row at 135 MHz 0.20 ns on ``sens_data``
(latest arrival 0.337 ns after the balance point), and at the Liberty's
clock tree path values the two-row tops at 135 MHz would miss on the scan
outputs and on hold at the sensor inputs.

``make test-chip-timing`` clocks the neighbours 0.5 ns late. On the row at
115 MHz it fails at both corners::

    late_slow: refused, 2 failures
    late_fast: refused, 5 failures

Not checked
-----------

The run times the views, not the layout, so it is as good as the views'
margins against the routed top (integration notes, section Timing models).
The budget is taken as the arrival at the block's pin, so the load-dependent
part of the driving cell's delay that sign-off adds (0.004 ns at the slow
corner on ``sens_data[18]``) is left out. Reset ports have no neighbour
register and are not timed, as the block's own bound on them ignores clock
latency.
