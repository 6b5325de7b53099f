024: release 1.3 from a clean checkout
======================================

The release run of 1.3 rebuilt both grades from a clean checkout of commit
``f7060ab``, with nothing built before, one grade after the other::

    git clone ... && cd main
    make signoff SIGNOFF_ARGS=--release
    make signoff GRADE=135 SIGNOFF_ARGS=--release

Each command synthesized and laid out the grade's tile and top, signed off
both with the release bars and ran the own checks. The 135 MHz grade's
abstract check found the 115 MHz grade's views already built. The commands
took 16.6 and 14.8 minutes.

Verdicts
--------

::

    SIGNOFF PASS ssc_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ssc_tile-135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top-135: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed in both commands: scan shift through every chain,
the four-state check of the RTL and of the netlists, the bound checkers
with the power gate checkers on all 12 cases, flat timing in the
functional, shift and capture modes at both corners, the floorplan rules of
both levels, the pin table, the view check, the abstracts of both levels
against release 1.2's, the 135 MHz grade's abstracts against the 115 MHz
grade's, and the accumulator, bank-bit and decoder-bound proofs::

    bound checks: 0 of 12 runs failed
    Abstract check, ssc_tile: 909.6 BY 563.22, 224 pins and their shapes equal
    Abstract check, ssc_top: 2818.8 BY 1409.4, 167 pins and their shapes equal
    [build/formal/decoder_bound] DONE (PASS, rc=0)
    [build/formal/error_mask_bank/run_error_clears] DONE (PASS, rc=0)
    [build/formal/error_mask_bank/run_other_headers] DONE (PASS, rc=0)
    [build/formal/accumulator_bound] DONE (PASS, rc=0)

The layouts are those of run 023
--------------------------------

The final DEFs of both grades' tiles and tops equal, by SHA-256, those that
run 023 signed off in the working tree:

==============================================  ================
DEF                                             SHA-256, first 16
==============================================  ================
``build/ssc_tile/final/ssc_tile.def``           daafca9f1a676ed9
``build/ssc_top/final/ssc_top.def``             947426a4ec6864f4
``build/grade135/ssc_tile/final/ssc_tile.def``  e28d25e98bab4e35
``build/grade135/ssc_top/final/ssc_top.def``    4c40d39845fdac2c
==============================================  ================

Figures
-------

The figures equal run 023's, which gives them with release 1.2's beside
them. The sign-off record (``runs/signoff.csv``) holds them, and the
``record`` check passed for all four.

=====================================  ===================  ===================
Figure                                 115 MHz              135 MHz
=====================================  ===================  ===================
power of the top, workload (goal)      29.35 mW (33.7)      32.90 mW (37.0)
power of one tile                      3.769 mW             4.179 mW
setup, tile / top, slow                +1.235 / +1.022      +0.152 / +0.243
hold, tile / top, fast                 +0.067 / +0.082      +0.067 / +0.071
=====================================  ===================  ===================

CI
--

``.ci/run`` on a clean checkout of the same commit gave 28 passed, 0 failed
in 7.3 minutes.
