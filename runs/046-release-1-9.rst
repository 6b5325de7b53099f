046: release run of 1.9
=======================

Three clean checkouts of commit ``ca8d17b``, each with ``build/`` empty and
a clean environment (``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``HOME``
only), ran the release commands side by side::

    make signoff GRADE=135 SIGNOFF_ARGS=--release      (first checkout)
    make handoff GRADE=135 TOP_LAYOUT=row              (first checkout, after it)
    make signoff SIGNOFF_ARGS=--release                (second checkout)
    make handoff TOP_LAYOUT=row                        (second checkout, after it)
    make signoff SLOTS=12 SIGNOFF_ARGS=--release       (third checkout)
    make handoff SLOTS=12                              (third checkout, after it)

and then ``make strict-antenna`` on every shipped top and base top, and
``make test-strict-antenna`` once. Every command exited 0. The pairs took
77.6 minutes (135 MHz with its row, and the 115 MHz tile and tops that the
two-row views check builds and signs off), 56.8 minutes (115 MHz with its
row) and 49.3 minutes (12-slot), all three at once and beside the extra-rule
sign-off runs of run 045. A first start of the release run on ``2fc260a``
was stopped after a few minutes, because the commit after it moved the
checks' shared report procedures into a file of their own.

The sign-off verdicts, all with the release bars::

    SIGNOFF PASS ssc_tile-135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top-135: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ssc_top_map_resend-135: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS ssc_top_row-135: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ssc_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ssc_top_map_resend: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS ssc_top_row: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ssc_tile_12slot: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top_12slot: 31 passed; not applicable: frozen, rebuilt, faults

The 135 MHz command signed off the 115 MHz tile, base top and ECO top as
well. Every own check passed on the base tops, the ECO tops, both rows and
the 12-slot derivative, the proofs of the survivors, the chip-level run and
its bad input included::

    chip timing: PASS at the balance point in every mode and corner (6 sessions)     (each of the seven tops)
    late_slow: refused, 1 to 4 failures
    late_fast: refused, 4 to 6 failures

    sram power: PASS, 30.926 mW within 33.700 mW on sign-off's measure, 40.861 mW within 42.157 mW with the counted SRAMs   (base top, 115 MHz)
    sram power: PASS, 30.935 mW within 33.700 mW on sign-off's measure, 40.871 mW within 42.157 mW with the counted SRAMs   (ECO top, 115 MHz)
    sram power: PASS, 31.786 mW within 33.700 mW on sign-off's measure, 41.722 mW within 42.157 mW with the counted SRAMs   (row, 115 MHz)
    sram power: PASS, 34.548 mW within 37.000 mW on sign-off's measure, 46.038 mW within 46.841 mW with the counted SRAMs   (base top, 135 MHz)
    sram power: PASS, 34.554 mW within 37.000 mW on sign-off's measure, 46.045 mW within 46.841 mW with the counted SRAMs   (ECO top, 135 MHz)
    sram power: PASS, 35.338 mW within 37.000 mW on sign-off's measure, 46.829 mW within 46.841 mW with the counted SRAMs   (row, 135 MHz)
    sram power: PASS, 33.310 mW within 34.500 mW on sign-off's measure, 46.694 mW within 46.992 mW with the counted SRAMs   (12-slot top)

Both rows' abstracts equal release 1.5's LEF (``5537.6 BY 737.1, 167 pins
and their shapes equal``), and each grade's tile abstract its released one
(224 pins).

The final DEFs equal runs 027, 033 and 041, and the row at 135 MHz equals
run 044's, by SHA-256:

==================================  ==================  ==================
Final DEF                           115 MHz             135 MHz
==================================  ==================  ==================
``ssc_tile``                        ``ca5c6267d65d``    ``7d4ab2da1dcb``
base ``ssc_top``                    ``482bf7a6fa18``    ``464b2eef89c9``
ECO ``ssc_top``                     ``6772bc1f7b19``    ``69e6e52a8636``
``ssc_top_row``                     ``7ba1941ee4f8``    ``4c45d9fdf8a8``
``ssc_tile_12slot``                 ``98b07ea2f83b``    none
``ssc_top_12slot``                  ``b62d6c43c612``    none
==================================  ==================  ==================

The main figures from the reports::

    ssc_tile                 power_mw=4.044  setup_slack_ns=1.226 hold_slack_ns=0.064 ir_drop_pct=0.025 placed_cells=11291
    ssc_top_map_resend       power_mw=30.935 setup_slack_ns=0.537 hold_slack_ns=0.085 ir_drop_pct=0.129 placed_cells=26984
    ssc_top_row              power_mw=31.786 setup_slack_ns=0.746 hold_slack_ns=0.082 ir_drop_pct=0.113 placed_cells=28523
    ssc_tile-135             power_mw=4.428  setup_slack_ns=0.138 hold_slack_ns=0.016 ir_drop_pct=0.029 placed_cells=11110
    ssc_top_map_resend-135   power_mw=34.554 setup_slack_ns=0.155 hold_slack_ns=0.062 ir_drop_pct=0.118 placed_cells=27144
    ssc_top_row-135          power_mw=35.338 setup_slack_ns=0.349 hold_slack_ns=0.051 ir_drop_pct=0.145 placed_cells=30152
    ssc_tile_12slot          power_mw=4.241  setup_slack_ns=0.441 hold_slack_ns=0.079 ir_drop_pct=0.023 placed_cells=11330
    ssc_top_12slot           power_mw=33.310 setup_slack_ns=0.408 hold_slack_ns=0.058 ir_drop_pct=0.099 placed_cells=28319

The flat checks, the chip-level summaries and the hand-off balance tables
of every product are equal, figure for figure, to those of runs 043 and 044.

The strict antenna deck on the release builds::

    strict antenna: PASS, 0 markers, limit 200     (ECO top, base top and row, 115 MHz)
    strict antenna: PASS, 0 markers, limit 200     (ECO top, base top and row, 135 MHz)
    strict antenna: PASS, 0 markers, limit 200     (12-slot top)

``make test-strict-antenna`` refused the bad wire and the truncated report
as in run 045. The hand-off commands listed each product's views, with the
top's SDC now one file for each mode and corner and the balance table
beside them. The picture of the row at 135 MHz in the release notes was made
from this build (``make pictures-top GRADE=135 TOP_LAYOUT=row
PICTURE_RELEASE=1_9``).

The landing checks on a clean checkout of ``fccf727``, which changes only
records and documents after ``ca8d17b``::

    73 passed, 0 failed        (761 s)

Not run in this release run: the bad inputs of the layout checks (``make
test-own-checks-layout``, run on the row at 115 MHz in run 043), and the
kit's extra DRC rules, which run 045 ran on the same layouts.
