021: release 1.2 from a clean checkout
======================================

The release run of 1.2 rebuilt both grades from a clean checkout of commit
``dcff23b``, in one checkout, with nothing built before::

    git clone ... && cd main
    make signoff SIGNOFF_ARGS=--release
    make signoff GRADE=135 SIGNOFF_ARGS=--release

The second command was started four minutes after the first. Each rebuilt
the grade's tile and released top, applied the ECO's patches to a copy,
synthesized it, made the ECO on the released top and signed off the tile
and the ECO's top, then ran the own checks. The commands took 16.4 and
15.8 minutes.

Verdicts
--------

::

    SIGNOFF PASS ssc_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top_error_mask: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS ssc_tile-135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top_error_mask-135: 32 passed; not applicable: rebuilt, faults

Every own check passed in both commands: scan shift through every chain,
the four-state check of the patched RTL and of the netlists, the bound
checkers on all 12 cases, flat timing in the functional, shift and capture
modes at both corners, the floorplan rules of both levels, the pin table,
the view check, the ECO top's abstract against the released top's, the 135
MHz grade's abstracts against the 115 MHz grade's, the proof of the
decoder's bank bit and the accumulator proof::

    frozen_except: signoff/error_mask115.toml lists the 16 removed cells
    bound checks: 0 of 12 runs failed
    Abstract check, ssc_top: 2818.8 BY 1409.4, 167 pins and their shapes equal
    [build/formal/error_mask_bank/run_other_headers] DONE (PASS, rc=0)
    [build/formal/error_mask_bank/run_error_clears] DONE (PASS, rc=0)

The released layouts rebuilt unchanged
--------------------------------------

The final DEFs of both grades' tiles and released tops were compared by
SHA-256 with those of the release run of 1.1 (run 019), which itself
rebuilt release 1.0's 115 MHz layouts unchanged. All four are equal:

==========================================  ================
DEF                                         SHA-256, first 16
==========================================  ================
``build/ssc_tile/final/ssc_tile.def``       956142353e6a55cc
``build/ssc_top/final/ssc_top.def``         e597a01a91ee2fef
``build/grade135/ssc_tile/final/ssc_tile``  d1f64af5f454e78d
``build/grade135/ssc_top/final/ssc_top``    cabae038fcd8f996
==========================================  ================

The ECO tops came out equal to those of run 020 in the working tree
(``66180427171108d8`` at 115 MHz and ``4cab4a82a9503a1c`` at 135 MHz).

Figures
-------

The figures equal those of run 020. Slack is in ns, setup at the slow corner
and hold at the fast corner.

===========================  ==========================  ==========================
Figure                       115 MHz                     135 MHz
===========================  ==========================  ==========================
setup, tile / top / flat     +1.341 / +0.585 / +0.586    +0.161 / +0.168 / +0.159
hold, tile / top / flat      +0.024 / +0.099 / +0.023    +0.059 / +0.046 / +0.041
capture, flat, slow / fast   +3.947 / +0.023             +2.225 / +0.041
clk insertion, slow / fast   2.366 / 1.038 ns            2.421 / 1.075 ns
skew, slow                   0.205 ns                    0.269 ns
fabric_clk insertion         0.965 / 0.433 ns            0.953 / 0.434 ns
cells added / removed        357 / 16                    373 / 15
nets rerouted                755                         783
mutants, all / control       28 of 30 / 19 of 20         28 of 30 / 19 of 20
power                        39.7 mW at 100 kHz          43.6 mW at 117 kHz
IR drop, tile / top          0.024% / 0.109%             0.027% / 0.123%
DRC, LVS, antennas           clean                       clean
time of the command          16.4 min                    15.8 min
===========================  ==========================  ==========================

``rtl`` left 98 (115 MHz) and 101 (135 MHz) of the top's 12,580 compare
points, all in the blend's products, to 20,000 random cycles. ``make
handoff`` wrote both grades' views from the ECO tops, the top's Liberty
margined by its measured shortfalls as before.

Not run in this checkout: the bad inputs of the own checks (``make
test-own-checks-layout``, ``test-own-checks-views``, ``test-grade-views``,
``test-eco-checks``), which ran in the working tree, and ``.ci/run``, which
ran on a clean checkout (29 passed, 0 failed, 9.4 minutes beside this run).
