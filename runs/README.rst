Runs
====

Each run that decided something has a record of its own in this folder.
Slack is at the slow corner for setup and the fast corner for hold, in ns.
Placed figures are taken with ideal clocks and before hold repair.

====  ========  ===================  ======  ======  ======  ========  ===  =============
Run   Level     Stage reached        WNS     TNS     Hold    Overflow  DRC  Area (um2)
====  ========  ===================  ======  ======  ======  ========  ===  =============
001   ssc_tile  placed, density 0.6  -0.092  -0.092  -0.609  n/a       n/a  135,694 logic
001   ssc_tile  placed, density 0.7  +0.299  0.000   -0.609  n/a       n/a  135,694 logic
002   ssc_top   placed               +1.370  0.000   +0.160  n/a       n/a  412,754 logic
005   ssc_top   GDS, placed tile     +1.885  0.000   +0.102  0         n/a  n/a
006   ssc_tile  routed, 54.7% used   +1.301  0.000   +0.071  0         0    139,665 logic
007   ssc_tile  signed off           +1.100  0.000   +0.050  0         0    140,333 logic
008   ssc_top   signed off           +1.438  0.000   +0.090  0         0    439,878 logic
010   both      make signoff, clean  +1.099  0.000   +0.050  0         0    as 007, 008
011   ssc_tile  signed off, 910 um   +1.341  0.000   +0.024  0         0    139,703 logic
011   ssc_top   routed, sign-off     +1.407  0.000   +0.068  0         0    3,972,817 die
                failed (crossings)
012   ssc_top   signed off, pins in  +0.636  0.000   +0.100  0         0    434,863 logic,
                bit order                                                   3,972,817 die
013   both      own checks, views    +0.672  0.000   +0.023  n/a       n/a  as 011, 012
014   both      release 1.0, clean   +0.636  0.000   +0.024  0         0    as 011, 012
                make signoff
015   both      placed at 7.407 ns,  +0.023  0.000   n/a     0         n/a  as 014
      135 MHz   top globally routed
016   ssc_tile  signed off to LVS,   +0.367  0.000   n/a     0         n/a  515,743 die
      135 MHz   outline grew, lead
                0.4 ns
017   ssc_tile  signed off           +0.161  0.000   +0.059  0         0    139,375 logic
      135 MHz
017   ssc_top   signed off, chains   +0.649  0.000   +0.076  0         0    3,972,817 die
      135 MHz   kept
018   ssc_top   own checks, port     +0.174  0.000   +0.047  0         0    3,972,817 die
      135 MHz   buffers at the pins
019   all four  release 1.1, clean   +0.159  0.000   +0.023  0         0    as 014, 018
                make signoff
020   ssc_top   error-mask ECO,      +0.585  0.000   +0.099  0         0    3,972,817 die
      115 MHz   signed off
020   ssc_top   error-mask ECO,      +0.168  0.000   +0.046  0         0    3,972,817 die
      135 MHz   signed off
021   all four  release 1.2, clean   +0.159  0.000   +0.023  0         0    as 020
                make signoff, ECO
                tops
022   all four  power of release     n/a     n/a     n/a     n/a       n/a  as 021
                1.2 by group, no
                change
023   all four  clock gating,        +0.149  0.000   +0.059  0         0    440,921 logic top,
                signed off at both                                          140,043 tile
                grades
024   all four  release 1.3, clean   +0.149  0.000   +0.059  0         0    as 023
                make signoff
025   all four  base with spares,    +0.138  0.000   +0.013  0         0    448,208 logic top,
                signed off at both                                          143,777 tile
                grades
026   ssc_top   map re-send ECO on   +0.140  0.000   +0.013  0         0    as 025, 0 cells
      both      spares, signed off                                          added or moved
027   all six   release 1.4, clean   +0.138  0.000   +0.013  0         0    as 025, 026
                make signoff
028   row top   placed, globally     +0.100  0.000   +0.48   0         n/a  4,081,765 die
                routed
029   row top   routed, four         +0.085  0.000   +0.062  0         0    468,841 logic,
                sign-off runs                                               4,081,765 die
030   all       release 1.5, clean   +0.085  0.000   +0.013  0         0    as 027, 029
                make signoff
031   12-slot   tile routed, top     +0.436  0.000   +0.080  0         0    714,257 tile die,
      tile,     routed in the flow                                          5,246,467 top die
      top
032   12-slot   both signed off,     +0.408  0.000   +0.058  0         0    as 031
      tile,     control chains
      top
033   all       release 1.6, clean   +0.085  0.000   +0.013  0         0    as 027, 030, 032
                make signoff, three
                commands
034   release   1.2 rebuilt, SRAMs   n/a     n/a     n/a     n/a       n/a  as 021
      1.2       counted, power
                check alone
035   row top   tree and global      +0.605  0.000   n/a     0         n/a  4,081,765 die
                route, power                                                (flow's estimate,
                estimates by class                                          with 1.12 C)
036   row top   routed, signed off   +0.126  0.000   +0.052  0         0    465,181 logic,
                with pins as 1.5,                                           4,081,765 die
                ECO with 1.12 C
037   all       release attempt;     +0.126  0.000   +0.052  0         0    465,187 logic,
                row's tile clock                                            4,081,765 die
                pins balanced by
                the ECO stage
038   all       release 1.7, clean   +0.126  0.000   +0.013  0         0    as 027, 033, 037
                make signoff, three
                commands
039   row top   1.7's layout, flow   +0.126  0.000   +0.052  0         0    as 037
                against sign-off,
                via resistance
040   row, 135  first layouts;       +0.109  0.000   +0.044  0         n/a  4,081,765 die
                tile pins after
                routing
041   rows      final layouts at     +0.125  0.000   +0.051  0         n/a  482,590 logic
                135 and 115 MHz,                                            at 135 MHz,
                clock balanced;                                             465,780 at
                115 MHz: +0.746                                             115 MHz
                and +0.082
042   all       release 1.8, clean   +0.125  0.000   +0.013  0         0    as 027, 033, 041
                make signoff, three
                commands
043   all       views at chip level  -0.016  n/a     +0.053  n/a       n/a  as 042
                and one reference;
                row 135 act\_ short
044   row, 135  outputs timed as     +0.349  0.000   +0.051  0         0    487,197 logic
                the chip does,
                signed off
045   all       extra DRC rules and  n/a     n/a     n/a     n/a       0    as 042, 044
                strict antenna deck
046   all       release 1.9, clean   +0.138  0.000   +0.013  0         0    as 042, 044
                make signoff, three
                commands
047   tops      ready-edge ECO on    +0.266  0.000   +0.066  0         0    as 042, 044;
                every shipped top,                                          no cell
                router's timer                                              changed
048   all       release 1.10, clean  +0.138  0.000   +0.013  0         0    as 047
                make signoff, three
                commands; rows'
                sign-off run again
====  ========  ===================  ======  ======  ======  ========  ===  =============

Corrections
-----------

These records were corrected after the release.

==============================  ==============================================================
Record                          Correction
==============================  ==============================================================
runs 012 to 014, release notes  The top's worst setup path at sign-off (+0.636 ns) is
                                ``u_sequencer.cmd_start`` to the ``cmd_start`` pin of tiles 5
                                and 2, not a path in the blend, whose worst is +1.212 ns. The
                                flat worst path (+0.672 ns) is the same command into the
                                feeder of tile 5, not a tile's result into the blend. Run 012
                                keeps its first reading.
runs 025, 026, 1.4's notes      The worst setup path of the two-row tops of release 1.4 is the
                                sequencer's ``cfg_slot_map[8]`` into tile 5 at 115 MHz
                                (+0.537 ns) and the blend's multiply at 135 MHz (+0.155 ns),
                                not the compute reset's recovery check, which leads the
                                setup report's asynchronous group with +4.3 ns. Corrected in
                                release 1.5.
plan, README, release notes     The plan (section Sizes) states the measured instance counts
                                of run 014 against the specification's estimates and why they
                                differ. The README and the release notes no longer describe
                                the planned-size row, which was removed from the list of open
                                items because it marked no miss.
==============================  ==============================================================
