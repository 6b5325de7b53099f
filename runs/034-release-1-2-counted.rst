034: release 1.2 on the counted measure
========================================

Release 1.3 set the power goals 15% below release 1.2 as sign-off's power
check measures it: 33.7 mW at 115 MHz from 39.7 mW, and 37.0 mW at 135 MHz
from 43.6 mW. That check puts a 512x64 SRAM at 0.717 mW on the workload,
where its counted accesses give 2.373 mW (design review T1). This run put
release 1.2 on the counted measure, so that each goal can be stated on the
measure that it is held to.

Release 1.2 was rebuilt from its release commit ``dcff23b`` in a checkout of
its own, and its power was measured there::

    git clone ... && git checkout dcff23b
    make final-eco TILE_VIEWS=final
    make final-eco GRADE=135 TILE_VIEWS=final
    signoff run signoff/ssc_tile.toml --only power --out ...
    signoff run signoff/ssc_top_error_mask.toml --only power --out ...
    (the same two at 135 MHz with -D grade=135 -D variant=-135 -D build=build/grade135)

The final DEFs came out equal to run 021's by SHA-256: tile
``956142353e6a55cc``, base top ``e597a01a91ee2fef`` and error-mask top
``66180427171108d8`` at 115 MHz, and ``d1f64af5f454e78d``,
``cabae038fcd8f996`` and ``4cab4a82a9503a1c`` at 135 MHz. The SRAM probe of ``make sram-power``
(``checks/sram_power_probe.sv``) was bound into release 1.2's patched RTL
and testbench, which ran the workload case at each grade's period (8.695 and
7.407 ns), and ``checks/sram_power.py --figures-only`` took sign-off's
figures from these runs. A run of the power check alone gives the top's own
cells without its tiles, which a whole run adds, so the script added the six
tiles from the tile's run, as the whole run of 021 does.

Results
-------

============================================  ============  ============
Figure                                        115 MHz       135 MHz
============================================  ============  ============
top's own cells, sign-off (mW)                12.978        14.717
tile, sign-off (mW)                           4.447         4.817
top, sign-off (mW)                            39.662        43.616
SRAM, sign-off (mW, one of six)               0.717         0.801
SRAM, counted (mW, one of six)                2.373         2.716
top with the six SRAMs counted (mW)           49.597        55.108
goal, 15% below (mW)                          42.157        46.841
============================================  ============  ============

Each SRAM sees the same enable states as release 1.4's on the same workload:
at 115 MHz 25,696 clock edges, of which 18,136 idle, 6,720 reads and 840
writes, over 223,428.720 ns. Sign-off's figures equal those of run 022, so
the rebuilt layouts and today's sign-off give release 1.2's numbers.

Goals on the counted measure
----------------------------

``checks/counted_power.toml`` holds the goals that ``make sram-power``
reads:

* The two-row tops at 115 MHz: 15% below 49.597 mW, 42.157 mW.
* The two-row tops at 135 MHz: 15% below 55.108 mW, 46.841 mW.
* The row top: the 115 MHz goal, 42.157 mW.
* The 12-slot top: the 115 MHz goal plus six times the counted difference
  between a 1024x64 SRAM on the 12-slot workload (3.179 mW) and a 512x64 on
  the two-row workload (2.373 mW), 46.992 mW.

Against the figures of release 1.6 (run 033), the two-row tops meet them
(40.871 and 40.86 mW at 115 MHz, 46.05 and 46.04 mW at 135 MHz), the 12-slot
top meets its goal by 0.30 mW (46.69 mW), and release 1.5's row top misses
by 1.14 mW (43.30 mW). The sign-off goals stay as they were.

Not checked here: the SRAM's other pin energies, its net switching and its
leakage, which the counted figure leaves out, as in every other run of the
probe.
