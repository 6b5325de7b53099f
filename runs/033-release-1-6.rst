033: release run of 1.6
=======================

Two clean checkouts of commit ``3d38dfa``, each with ``build/`` empty, ran
the release commands. The first ran the 135 MHz grade alone and then the
115 MHz grade; the second ran the 12-slot derivative and its hand-off::

    make signoff GRADE=135 SIGNOFF_ARGS=--release      (first checkout)
    make signoff SIGNOFF_ARGS=--release                (first checkout, after it)
    make signoff SLOTS=12 SIGNOFF_ARGS=--release       (second checkout)
    make handoff SLOTS=12                              (second checkout)

The 135 MHz command started from an empty ``build/``. Its views check
built the 115 MHz tile, base top and ECO top and signed them off before it
built their views, which the review of release 1.5 (finding 3) had found
missing. The first attempt of that check, in a clean checkout of
``bbbb3b4``, stopped on the base top's views: it signed off only the ECO
top. The check now signs off the top that the checked views need, and the
base top's views check passed in that checkout before this run.

Each ``make signoff`` exited 2, and only on ``make sram-power``, the
project's count of the SRAMs' power, which failed on every top that it
checked because it puts each over its power goal (design review T1,
``tb/pending``). Every sign-off run gave SIGNOFF
PASS with the release bars, and every other own check passed.

The sign-off verdicts::

    SIGNOFF PASS ssc_tile-135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top-135: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ssc_top_map_resend-135: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS ssc_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ssc_top_map_resend: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS ssc_top_row: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ssc_tile_12slot: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top_12slot: 31 passed; not applicable: frozen, rebuilt, faults

The 135 MHz command signed off the 115 MHz tile, base top and ECO top as
well, and the 115 MHz command signed them off again. The abstract checks of
both grades passed (``224 pins and their shapes equal`` for the tile, 167
for the top).

The own checks of the 12-slot derivative: scan shift through the tile's
chain and the top's 12 chains (676 flops a tile chain), the four-state
check on the RTL and the netlist, the bound, gate and power gate checkers
on the 18 cases that hold for it, flat timing in the functional, shift and
capture modes at both corners, the floorplan rules (2.0000:1, channels of
29.76 um, north margin 28.26 um, pin sides, MX upper row), TopMetal2
spacing (closest wide pair 20.00 um), the tile's rules with the spare reach,
the pin table, the hand-off views against the layout, the model's 49 tests,
the generated cases, and the decoder-bound, bank-bit and accumulator proofs
on the patched copy. ``make sram-power SLOTS=12`` printed::

    ssc_top_12slot, sign-off                      33.310
    less 6 x the tile's sign-off SRAM             -5.689
    plus the counted SRAMs                       +19.073
    with the counted SRAMs                        46.694
    goal power_mw (signoff/ssc_top_12slot.toml)   34.500
    sram power: FAIL, 46.694 mW with the counted SRAMs is over the goal of 34.500 mW

The same check on the released tops, from the first checkout::

    sram power: FAIL, 46.038 mW with the counted SRAMs is over the goal of 37.000 mW   (base top, 135 MHz)
    sram power: FAIL, 46.045 mW with the counted SRAMs is over the goal of 37.000 mW   (ECO top, 135 MHz)
    sram power: FAIL, 40.861 mW with the counted SRAMs is over the goal of 33.700 mW   (base top, 115 MHz)
    sram power: FAIL, 40.871 mW with the counted SRAMs is over the goal of 33.700 mW   (ECO top, 115 MHz)
    sram power: FAIL, 43.300 mW with the counted SRAMs is over the goal of 33.700 mW   (row top)

The final DEFs of the released products equal runs 027 and 030 by SHA-256,
and those of the derivative equal the working tree's of run 032:

==================================  ==================  ==================
Final DEF                           115 MHz             135 MHz
==================================  ==================  ==================
``ssc_tile``                        ``ca5c6267d65d``    ``7d4ab2da1dcb``
base ``ssc_top``                    ``482bf7a6fa18``    ``464b2eef89c9``
ECO ``ssc_top``                     ``6772bc1f7b19``    ``69e6e52a8636``
``ssc_top_row``                     ``159eb6dd64f6``    none
``ssc_tile_12slot``                 ``98b07ea2f83b``    none
``ssc_top_12slot``                  ``b62d6c43c612``    none
==================================  ==================  ==================

The derivative's main figures, from its reports::

    ssc_tile_12slot power_mw=4.241 setup_slack_ns=0.441 hold_slack_ns=0.079 ir_drop_pct=0.0227 placed_cells=11330
    ssc_top_12slot  power_mw=33.310 setup_slack_ns=0.408 hold_slack_ns=0.058 ir_drop_pct=0.0988 placed_cells=28319

``make handoff SLOTS=12`` listed the derivative's views in
``build/12slot/handoff``: GDS, LEF and netlists of both levels, Liberty of
the tile at three corners and of the top at the slow and fast corners,
SPEF of both at the slow and fast corners, and the top's SDC of each mode.
The LEF macros and Liberty cells are named ``ssc_tile_12slot`` and
``ssc_top_12slot``.

The commands took 54.1 minutes (135 MHz, with the 115 MHz reference
levels), 29.6 minutes (115 MHz) and 27.2 minutes (12-slot), the last beside
the first two.

Not run in this release run: the landing checks, which ran on commit
``02f46e5`` (58 passed, 0 failed, about 13 minutes); the bad inputs of the
layout checks (``make test-own-checks-layout``), whose new case
``spare_far`` was run in the working tree and refused.
