Bellingham-SSC
==============

Bellingham-SSC is the gain-scheduled state-space controller engine of the
wafer-stage motion controller. Each servo sample it multiplies a 48-entry
operand vector of sensor readings and states by the controller matrices of
the four grid points around the stage, blends the results with bilinear
weights and returns 12 actuator commands. It is hardened on IHP SG13G2 at
115 MHz and 135 MHz as a top level that holds six identical tiles, each with
a 512x64 coefficient SRAM, in two rows of three or, in the derivative of
release 1.5, in one row.

Documents
---------

=====================================  ==============================================================
Document                               Contents
=====================================  ==============================================================
Bellingham-SSC plan                    the specification: units, schedule, latency, memories, clocks,
                                       scan, floorplan, budgets and power
Bellingham-SSC interface               what is seen at the ports of the top and the tile, the packets
                                       and the reset rules
Bellingham-SSC integration notes       outline, port budgets, clocks, resets, power feed, layers, fill,
                                       scan, timing models and hand-off views for the chip team
Bellingham-SSC design review           the review findings, their fixes and the tests that cover them
Bellingham-SSC top pins                every pin of the two-row top with its layer, edge and position,
                                       written from the final layout by ``make pin-table``
Bellingham-SSC row derivative pins     the same for the row derivative of release 1.5 (``make
                                       pin-table TOP_LAYOUT=row``)
Bellingham-SSC releases                what each release contains, its figures against every target,
                                       how to rebuild it and its known weaknesses
=====================================  ==============================================================
