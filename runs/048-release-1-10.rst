048: release run of 1.10
========================

Three clean checkouts of commit ``1cf6908``, each with ``build/`` empty and
a clean environment (``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``HOME``
only), ran the release commands side by side::

    make signoff GRADE=135 SIGNOFF_ARGS=--release      (first checkout)
    make handoff GRADE=135 TOP_LAYOUT=row              (first checkout, after it)
    make signoff SIGNOFF_ARGS=--release                (second checkout)
    make handoff TOP_LAYOUT=row                        (second checkout, after it)
    make signoff SLOTS=12 SIGNOFF_ARGS=--release       (third checkout)
    make handoff SLOTS=12                              (third checkout, after it)

and then ``make strict-antenna`` on every shipped top. The 12-slot pair
exited 0 in 58 minutes. In the other two checkouts the machine ran out of
memory while the two rows' sign-offs ran beside the two-row steps, the
extra-rule DRC runs below and a run of the landing checks, and the kernel
killed both row sign-offs (``make[1]: *** [Makefile:320: signoff-row-run]
Killed``). At 115 MHz the row's own checks then stopped at its hand-off,
which needs the sign-off's netlist; at 135 MHz they came later in the
command and ran after the row's sign-off had been run again. Every other
step of both commands passed. The rows' steps were run again in the same
checkouts, one after the other, with nothing else changed::

    make signoff-row-run TOP_LAYOUT=row SIGNOFF_ARGS=--release   (and GRADE=135)
    make own-checks TOP_LAYOUT=row TILE_VIEWS=final              (115 MHz; at 135 MHz
                                                                  make signoff's own row
                                                                  checks ran after it)
    make handoff TOP_LAYOUT=row                                  (and GRADE=135)

and every one exited 0. The 135 MHz command took 95 minutes with the 115 MHz
tile and tops that the two-row views check builds and signs off, and the
115 MHz one 65 minutes, each without the rerun of its row.

The sign-off verdicts, all with the release bars::

    SIGNOFF PASS ssc_tile-135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top-135: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ssc_top_ready_edge-135: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS ssc_top_row_ready_edge-135: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS ssc_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ssc_top_ready_edge: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS ssc_top_row_ready_edge: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS ssc_tile_12slot: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top_12slot_ready_edge: 32 passed; not applicable: rebuilt, faults

The 135 MHz command signed off the 115 MHz tile, base top and ready-edge top
as well. Every own check passed on the base tops, the two-row and row
ready-edge tops in both grades and the 12-slot ready-edge top, the bound
checkers on the ready-edge copies, ``test-ready-cases``, the proofs of the
survivors and the chip-level run with its bad input included::

    chip timing: PASS at the balance point in every mode and corner (6 sessions)     (each of the seven tops)
    sram power: PASS, 30.926 mW within 33.700 mW on sign-off's measure, 40.861 mW within 42.157 mW with the counted SRAMs   (base top, 115 MHz)
    sram power: PASS, 30.935 mW within 33.700 mW on sign-off's measure, 40.871 mW within 42.157 mW with the counted SRAMs   (two-row, 115 MHz)
    sram power: PASS, 31.786 mW within 33.700 mW on sign-off's measure, 41.722 mW within 42.157 mW with the counted SRAMs   (row, 115 MHz)
    sram power: PASS, 34.548 mW within 37.000 mW on sign-off's measure, 46.038 mW within 46.841 mW with the counted SRAMs   (base top, 135 MHz)
    sram power: PASS, 34.554 mW within 37.000 mW on sign-off's measure, 46.045 mW within 46.841 mW with the counted SRAMs   (two-row, 135 MHz)
    sram power: PASS, 35.339 mW within 37.000 mW on sign-off's measure, 46.829 mW within 46.841 mW with the counted SRAMs   (row, 135 MHz)
    sram power: PASS, 33.310 mW within 34.500 mW on sign-off's measure, 46.694 mW within 46.992 mW with the counted SRAMs   (12-slot)

The final DEFs of the start layouts equal the released ones, and the ECO
tops' equal run 047's, by SHA-256:

==================================  ==================  ==================
Final DEF                           115 MHz             135 MHz
==================================  ==================  ==================
``ssc_tile``                        ``ca5c6267d65d``    ``7d4ab2da1dcb``
base ``ssc_top``                    ``482bf7a6fa18``    ``464b2eef89c9``
map re-send ``ssc_top`` (start)     ``6772bc1f7b19``    ``69e6e52a8636``
``ssc_top_row`` (start)             ``7ba1941ee4f8``    ``4c45d9fdf8a8``
two-row ready-edge top              ``d88efe17e137``    ``fb5d8e5fb33e``
row ready-edge top                  ``f96af57b963b``    ``1c5867840427``
``ssc_tile_12slot``                 ``98b07ea2f83b``    none
``ssc_top_12slot`` (start)          ``b62d6c43c612``    none
12-slot ready-edge top              ``20d52bdfd72a``    none
==================================  ==================  ==================

The main figures of the ECO tops from the reports, and the slack of the
``refill_ready`` output at the slow corner::

    ssc_top_ready_edge             power_mw=30.935 setup_slack_ns=0.537 hold_slack_ns=0.085 ir_drop_pct=0.129 nets_rerouted=8  refill_ready +5.498
    ssc_top_row_ready_edge         power_mw=31.786 setup_slack_ns=0.746 hold_slack_ns=0.082 ir_drop_pct=0.113 nets_rerouted=8  refill_ready +6.851
    ssc_top_ready_edge-135         power_mw=34.554 setup_slack_ns=0.155 hold_slack_ns=0.062 ir_drop_pct=0.118 nets_rerouted=7  refill_ready +6.150
    ssc_top_row_ready_edge-135     power_mw=35.339 setup_slack_ns=0.349 hold_slack_ns=0.051 ir_drop_pct=0.145 nets_rerouted=7  refill_ready +6.790
    ssc_top_12slot_ready_edge      power_mw=33.310 setup_slack_ns=0.408 hold_slack_ns=0.058 ir_drop_pct=0.099 nets_rerouted=9  refill_ready +4.098

Every figure of the start layouts that the README and the integration notes
give came out within 0.001 ns, 0.001 mW or 0.001% on the ECO tops: the flat
timing and clock figures, the chip-level slack of every port group, the
balance point, the view margins and the counted power. The one exception
is the ``fabric_clk`` of the row at 135 MHz: insertion 1.186 to 1.190 ns at
the slow corner and 0.518 to 0.520 ns at the fast one, and its balance point
1.081 to 1.084 ns. The rerouted reset nets run beside its branches near the
FIFO, and the coupling moved them. The key arcs of the timing models were
written again and not compared with the integration notes' table.

Record and extra rules
----------------------

The record check needs each configuration's figures in ``runs/
signoff.csv``, and a run with ``--release`` cannot write them. A first start
of the release run on ``1b79ef2`` therefore failed the five ECO tops on
``record`` alone. Record runs (``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions,sdc``) in
those checkouts, each beside the whole tile run on the same GDS, wrote the
rows of commit ``7b6084d``. A record run beside a tile report copied from
another checkout took the tile's power from its Liberty (7.862 mW for the
12-slot top in place of 33.310 mW), and was discarded. That first start
also found the bound checkers failing on the ECO tops, which commit
``692ee03`` mended.

Sign-off's DRC check without ``--release``, which runs the kit's extra
rules, ran on each ECO top in the checkouts of ``1b79ef2``, whose ECO DEFs
equal run 048's::

    PASS  drc          3 of 3 items passed, 5130 s     (two-row, 135 MHz)
    PASS  drc          3 of 3 items passed, 5194 s     (two-row, 115 MHz)
    PASS  drc          3 of 3 items passed, 5564 s     (12-slot)
    PASS  drc          3 of 3 items passed, 8209 s     (row, 135 MHz)
    PASS  drc          3 of 3 items passed, 8238 s     (row, 115 MHz)

The strict antenna deck on each shipped top with its tiles::

    strict antenna: PASS, 0 markers, limit 200     (each of the five ECO tops)

The row at 135 MHz ran it in a copy of the first checkout, beside the
two-row top's run. The first run on the two-row top at 135 MHz read a
report that a stopped run of the deck had left cut short, and failed on
the missing rules, as the check must (``lacks the rules Ant.b_Metal1
...``). It was run again from the deck and passed.

What did not run
----------------

The rows' sign-offs ran after the rest of their commands rather than beside
them. The extra-rule DRC of the ECO tops ran on the first start's
checkouts, not on run 048's. The base two-row tops had no extra-rule run in
this release.
