044: the row at 135 MHz with its outputs timed as the chip times them
======================================================================

Run 043 found ``act_data[4]`` of the row at 135 MHz 0.016 ns short at the
chip level: sign-off gave it +0.155 ns with 0.167 ns of credit for the
trunk that its launch register shares with the reference register, a credit
that a chip cannot give.

The fix
-------

Where a layout's settings give ``ECO_CHIP_OUTPUTS``, the ECO stage
(``flow/ssc_top/eco.tcl``) creates for each clock a virtual clock at the
slow corner's early arrival of the register nearest the mean, measured on
the stage's own extraction, and gives every output a second setup budget
against it, the same value as its own. A virtual clock shares no path with
the block's tree, so these checks carry no trunk credit, and the stage's
repair brings them to its margin of 0.07 ns like every other endpoint. The
constraints that the stage writes are taken before the virtual clocks are
added, so nothing of them reaches the final SDC. The row's settings give it
in both grades. Every stage of both rows ran again from the floorplan, since
their settings file changed.

The ECO stage's rounds at 135 MHz (``5_eco.rpt``, the lines of the pads
left out)::

    round 1
    38 outputs of clk timed against chip_clk at 3.522 ns
    2 outputs of fabric_clk timed against chip_fabric_clk at 1.046 ns
    routed                     setup  -0.287 ns, hold   0.001 ns, antennas 0
    branches balanced          setup  -0.288 ns, hold   0.050 ns, antennas 0
    after ECO                  setup   0.189 ns, hold   0.053 ns, antennas 0
    round 2
    routed                     setup   0.325 ns, hold   0.053 ns, antennas 0
    after ECO                  setup   0.324 ns, hold   0.053 ns, antennas 0
    round 3
    after ECO                  setup   0.324 ns, hold   0.053 ns, antennas 0
    nothing to repair

Release 1.8's rounds ended at +0.087 ns on the same extraction. The first
round's repair now also works on the outputs and took the whole stage
further, to +0.324 ns. At 115 MHz the outputs have over 1.3 ns at the chip
level, the virtual clocks change no figure of the rounds, and the final DEF
is release 1.8's, ``7ba1941ee4f8``.

Results
-------

Sign-off with the release bars (``--release``), the own checks and the
chip-level run, on the new layout (final DEF ``4c45d9fdf8a8``) against
release 1.8's (``300779472eca``):

=============================================  ===============  ===============
Figure (limit or goal)                         Release 1.8      Run 044
=============================================  ===============  ===============
Setup slack, slow, top / flat (0 ns)           +0.125 / +0.122  +0.349 / +0.122
Hold slack, fast, top / flat (0 ns)            +0.051 / +0.013  +0.051 / +0.013
Chip level at the balance point, setup, slow   -0.016 (act\_)   +0.324 (scan)
Chip level at the balance point, hold, fast    +0.054 (sens\_)  +0.065 (sens\_)
Power, sign-off's measure (37.0 mW)            35.313 mW        35.338 mW
Power, counted SRAMs (46.841 mW)               46.804 mW        46.829 mW
Clock insertion, slow (5.9 ns)                 4.366 ns         4.336 ns
Clock skew through the tiles (0.6 ns)          0.367 ns         0.337 ns
Skew over the top's registers (0.25 ns)        0.108 ns         0.106 ns
Tile clock pins apart, slow / fast (0.10 ns)   0.022 / 0.030    0.040 / 0.016
Static IR drop, top (2.0%)                     0.144%           0.145%
Placed cells of the top                        29,810           30,152
=============================================  ===============  ===============

The release 1.8 flat figures are those of run 043, with the new reference.
The flat setup of +0.122 ns is inside the 135 MHz tile, whose own sign-off
reads the same path, and the flat hold of 0.013 ns is inside the block as
well. The chip-level figures of both layouts are in the functional mode;
the new layout passes at the balance point in every mode at both corners.
The row was signed off with the release bars, recorded (``runs/signoff.csv``)
and then rebuilt and signed off again in the release run, run 046.

The repair took 342 more cells and 25 uW. The row at 135 MHz now meets its
counted power goal by 0.012 mW, where release 1.8 had 0.037 mW.

Not checked here: the kit's extra DRC rules and the strict antenna deck on
this layout, which run 045 covers.
