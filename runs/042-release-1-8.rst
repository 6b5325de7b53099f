042: release run of 1.8
=======================

Three clean checkouts of commit ``66600c8``, each with ``build/`` empty and
a clean environment (``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``HOME``
only), ran the release commands side by side::

    make signoff GRADE=135 SIGNOFF_ARGS=--release      (first checkout)
    make handoff GRADE=135 TOP_LAYOUT=row              (first checkout, after it)
    make signoff SIGNOFF_ARGS=--release                (second checkout)
    make handoff TOP_LAYOUT=row                        (second checkout, after it)
    make signoff SLOTS=12 SIGNOFF_ARGS=--release       (third checkout)
    make handoff SLOTS=12                              (third checkout, after it)

Every command exited 0. The pairs took 85.2 minutes (135 MHz with its row,
and the 115 MHz tile and tops that the two-row views check builds and signs
off), 55.8 minutes (115 MHz with its row) and 46.2 minutes (12-slot), all
three at once. The landing checks ran beside them on the same commit (67
passed, 0 failed, 30 minutes on the loaded machine).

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
well, and the 115 MHz command signed them off again. Every own check
passed, on the base tops, the ECO tops, both rows and the 12-slot
derivative, the proofs of the survivors included. Both rows' abstracts
equal release 1.5's LEF (``5537.6 BY 737.1, 167 pins and their shapes
equal``), and each grade's tile abstract its released one (224 pins).

``make sram-power`` on each top, both measures against both goals::

    sram power: PASS, 30.926 mW within 33.700 mW on sign-off's measure, 40.861 mW within 42.157 mW with the counted SRAMs   (base top, 115 MHz)
    sram power: PASS, 30.935 mW within 33.700 mW on sign-off's measure, 40.871 mW within 42.157 mW with the counted SRAMs   (ECO top, 115 MHz)
    sram power: PASS, 31.786 mW within 33.700 mW on sign-off's measure, 41.722 mW within 42.157 mW with the counted SRAMs   (row, 115 MHz)
    sram power: PASS, 34.548 mW within 37.000 mW on sign-off's measure, 46.038 mW within 46.841 mW with the counted SRAMs   (base top, 135 MHz)
    sram power: PASS, 34.554 mW within 37.000 mW on sign-off's measure, 46.045 mW within 46.841 mW with the counted SRAMs   (ECO top, 135 MHz)
    sram power: PASS, 35.313 mW within 37.000 mW on sign-off's measure, 46.804 mW within 46.841 mW with the counted SRAMs   (row, 135 MHz)
    sram power: PASS, 33.310 mW within 34.500 mW on sign-off's measure, 46.694 mW within 46.992 mW with the counted SRAMs   (12-slot top)

The final DEFs of the released products equal runs 027 and 033 by
SHA-256, and both rows' equal the working tree's of run 041:

==================================  ==================  ==================
Final DEF                           115 MHz             135 MHz
==================================  ==================  ==================
``ssc_tile``                        ``ca5c6267d65d``    ``7d4ab2da1dcb``
base ``ssc_top``                    ``482bf7a6fa18``    ``464b2eef89c9``
ECO ``ssc_top``                     ``6772bc1f7b19``    ``69e6e52a8636``
``ssc_top_row``                     ``7ba1941ee4f8``    ``300779472eca``
``ssc_tile_12slot``                 ``98b07ea2f83b``    none
``ssc_top_12slot``                  ``b62d6c43c612``    none
==================================  ==================  ==================

The main figures from the reports::

    ssc_tile                 power_mw=4.044  setup_slack_ns=1.226 hold_slack_ns=0.064 ir_drop_pct=0.025 placed_cells=11291
    ssc_top_map_resend       power_mw=30.935 setup_slack_ns=0.537 hold_slack_ns=0.085 ir_drop_pct=0.129 placed_cells=26984
    ssc_top_row              power_mw=31.786 setup_slack_ns=0.746 hold_slack_ns=0.082 ir_drop_pct=0.113 placed_cells=28523
    ssc_tile-135             power_mw=4.428  setup_slack_ns=0.138 hold_slack_ns=0.016 ir_drop_pct=0.029 placed_cells=11110
    ssc_top_map_resend-135   power_mw=34.554 setup_slack_ns=0.155 hold_slack_ns=0.062 ir_drop_pct=0.118 placed_cells=27144
    ssc_top_row-135          power_mw=35.313 setup_slack_ns=0.125 hold_slack_ns=0.051 ir_drop_pct=0.144 placed_cells=29810
    ssc_tile_12slot          power_mw=4.241  setup_slack_ns=0.441 hold_slack_ns=0.079 ir_drop_pct=0.023 placed_cells=11330
    ssc_top_12slot           power_mw=33.310 setup_slack_ns=0.408 hold_slack_ns=0.058 ir_drop_pct=0.099 placed_cells=28319

The mutant checks of both rows caught 29 of 30 in the first draw and 19 of
20 in the control draw. The row at 135 MHz's flat timing through the tiles
in the functional mode: setup +0.041 ns at the slow corner, hold +0.013 ns
at the fast one, insertion 4.366 ns and skew 0.367 ns at the slow corner
(1.804 ns insertion fast), 0.108 ns over the top's registers, and 0.022 ns
between the tile clock pins at the slow corner (0.030 ns fast). The shift
and capture modes passed at both corners as well.

``make handoff GRADE=135 TOP_LAYOUT=row`` listed the row's views at
135 MHz in ``build/grade135/handoff_row``: GDS, LEF and netlists of both
levels, Liberty of the tile at three corners and of the top at the slow and
fast corners, SPEF of both at the slow and fast corners, and the top's SDC
of each mode. The other two hand-off commands listed theirs in the same
way.

Not run in this release run: the bad inputs of the layout checks (``make
test-own-checks-layout``), and the whole sign-off without ``--release``,
whose extra DRC rules have not run on the rows' new layouts.
