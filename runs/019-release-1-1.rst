019: release 1.1 from a clean checkout
======================================

The release run of 1.1 rebuilt both grades from a clean checkout of commit
``d4791bd``, in one checkout, with nothing built before::

    git clone ... && cd main
    make signoff SIGNOFF_ARGS=--release
    make signoff GRADE=135 SIGNOFF_ARGS=--release

The second command was started five minutes after the first, so that the
115 MHz grade's views were built before the 135 MHz grade's abstract check
read them.

Verdicts
--------

::

    SIGNOFF PASS ssc_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ssc_tile-135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top-135: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed in both commands: scan shift through every chain,
the four-state check of the RTL and the netlists, the bound checkers, flat
timing in the functional, shift and capture modes at both corners, the
floorplan rules of both levels, the pin table, the view check, the abstract
check of the 135 MHz grade against the 115 MHz grade's views, and the
accumulator proof.

Figures
-------

The figures equal those of runs 014, 017 and 018, since the flow repeats
exactly at its fixed thread counts. Slack is in ns, setup at the slow corner
and hold at the fast corner.

===========================  ==========================  ==========================
Figure                       115 MHz                     135 MHz
===========================  ==========================  ==========================
setup, tile / top / flat     +1.341 / +0.636 / +0.672    +0.161 / +0.174 / +0.159
hold, tile / top / flat      +0.024 / +0.100 / +0.023    +0.059 / +0.047 / +0.043
capture, flat, slow / fast   +3.988 / +0.023             +2.338 / +0.043
clk insertion, slow / fast   2.359 / 1.036 ns            2.413 / 1.072 ns
skew, slow                   0.203 ns                    0.269 ns
fabric_clk insertion         0.955 / 0.432 ns            0.949 / 0.432 ns
power                        39.6 mW                     43.6 mW
IR drop, tile / top          0.024% / 0.109%             0.027% / 0.122%
DRC, LVS, antennas           clean                       clean
time of the command          13.5 min                    13.7 min
===========================  ==========================  ==========================

Not run in this checkout: the own checks' bad inputs (``make
test-own-checks-layout``, ``test-own-checks-views``, ``test-grade-views``),
which ran on the same layouts of the 135 MHz grade in the working tree
(run 018), and ``.ci/run``, which ran on a clean checkout of the final
commit.
