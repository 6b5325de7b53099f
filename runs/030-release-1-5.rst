030: release run of 1.5
=======================

A clean checkout of commit ``0cf8eea``, with ``build/`` empty, ran the two
grades in sequence::

    make signoff SIGNOFF_ARGS=--release
    make signoff GRADE=135 SIGNOFF_ARGS=--release

At 115 MHz the run built the tile, the two-row base top with its spares, the
map re-send ECO on it and the row derivative, signed off all four with the
release bars, and ran the own checks on the base top, the ECO's top and the
row top. The row's sign-off ran beside the two-row steps. At 135 MHz it
built and signed off the tile, the base top and the ECO's top, and ran
their own checks. Both commands exited 0, in 32.6 and 28.3 minutes. The
sign-off runs carry the release bars, so nothing was open or pending.

The sign-off verdicts::

    SIGNOFF PASS ssc_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ssc_top_map_resend: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS ssc_top_row: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ssc_tile-135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ssc_top-135: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS ssc_top_map_resend-135: 32 passed; not applicable: rebuilt, faults

The own checks passed on all three tops at 115 MHz and both tops at
135 MHz. On the row top they were: scan shift through all 12 chains and the
tile's chain, the four-state check on the RTL and the netlist, the bound,
gate and power gate checkers on the 13 patched cases, flat timing in the
functional, shift and capture modes at both corners, the floorplan rules
with the height limit and the scan pins on the north edge, TopMetal2
spacing, the tile's layout rules, the hand-off views against the layout,
the tile's abstract against the released one, the pin table of the row,
and the accumulator, bank-bit and decoder-bound proofs.

The final DEFs of the two-row products equal run 027's by SHA-256, and the
row top's equals the one of run 029 in the working tree:

==================================  ==================  ==================
Final DEF                           115 MHz             135 MHz
==================================  ==================  ==================
``ssc_tile``                        ``ca5c6267d65d``    ``7d4ab2da1dcb``
base ``ssc_top``                    ``482bf7a6fa18``    ``464b2eef89c9``
ECO ``ssc_top``                     ``6772bc1f7b19``    ``69e6e52a8636``
``ssc_top_row``                     ``159eb6dd64f6``    none
==================================  ==================  ==================

The row top's main figures, from its report::

    power_mw=33.364 setup_slack_ns=0.085262 hold_slack_ns=0.062181 ir_drop_pct=0.1214 die_area_um2=4081764.96 placed_cells=28070 drc_violations=0

Its DRC took 544 s, against 3,115 s in the third sign-off of run 029 on the
same kind of layout while other runs shared the machine.

The bad inputs of the row's floorplan rules were run on the final layout
in the working tree (``checks/bad_layouts.tcl``), and each was refused::

    outline_off   FAIL outline: the die is 741.00 um high, limit 740 um
    channel_31um  FAIL channels: channel u_tile0 to u_tile1 is 31.00 um, limit 30 um
    tile_turned   FAIL pin_sides: u_tile0 (MX) has 222 pins that do not face the spine
    pin_north     FAIL pin_sides: sens_valid is on the north edge, not west
    tm2_pair_4um  FAIL tm2_spacing: VDD and TM2_NEIGHBOUR lines 4.00 um apart over 120.00 um (100.00 717.78 to 220.00 727.78)

A first release run, on a clean checkout of ``73f303f``, signed off all
four levels at 115 MHz with the same final DEFs, and then failed the row's
pin table check: ``doc/pins_row.rst`` had been written from an earlier
placement of the row, whose west and east pins stood a few microns
elsewhere. The table was written again from the final layout in
``0cf8eea``, and the release ran again from there. Since that run's own
checks of the row stopped at the pin table, the other row checks were run
in its checkout with ``make own-checks TOP_LAYOUT=row -k`` and the new
table, and all passed (exit 0).

The landing checks (``bash .ci/run``) gave 41 passed and 0 failed on clean
checkouts of ``73f303f`` (10.4 minutes) and of ``991add1`` (9.2 minutes),
which adds only records and documents to ``0cf8eea``.
