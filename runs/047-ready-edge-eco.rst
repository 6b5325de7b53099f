047: the ready-edge ECO on every shipped top
============================================

A compute reset alone (``rst_n`` low, ``fabric_rst_n`` high) cleared
``refill_ready`` asynchronously, between ``fabric_clk`` edges, through the
write side's reset synchronizer. The fabric's register samples the pin with
the port's full 8.0 ns budget, so for a reset that fell up to 8 ns before an
edge the fabric counted the word offered at that edge as taken while the
block did not. The block's in-packet flag, which only ``fabric_rst_n``
resets and which decides what is discarded after the reset, followed the
block's view. Both cases failed in the RTL of every product: a slot
refill's last word counted by the fabric left the flag set, so the next
packet was discarded with no flag, and a header counted by the fabric left
it clear, so payload word 0 was decoded as a header.

The fix
-------

``refill_ready`` and ``write_side_up`` move to the fabric reset and take
the write side's reset as data (``eco/ready_edge/rtl.patch``). A compute
reset still clears the write side at once, but ``refill_ready`` falls just
after the next ``fabric_clk`` edge, so the fabric and the flag see the same
handshake, and a word taken at that edge is counted and not written. In
gates this is one NAND2 and one inverter from the spares and four moved
register pins on each product's routed top (plan, section The ready-edge
ECO).

The bench's new cases
---------------------

The refill driver can count a word as taken from ``refill_ready`` as it
was a set time before the edge (``ready_budget 8000``, in ps), and a reset
can be asserted a set time before the edge that offers a given word
(``reset compute before WORD PS``). ``ready_edge_last`` and
``ready_edge_header`` sweep a compute reset over the last 16 ns before the
edge that offers a slot refill's last word or its header, 32 points from
0.16 to 15.66 ns in 0.5 ns steps, and after each send a map write that
names slots 0 to 3 and require ``stat_error`` to be exactly 8 (flag 3).
Each case then ends with a compute reset, the refills and map of one cell
and two samples with the model's commands, so that the bound checkers see
updates, a refill's end and every FIFO word written.
``make test-ready-cases`` runs both on the copy without the RTL patch,
where they fail at the first point::

    ERROR at 1797.311 ns (clk cycle 207): refill word 84 taken by the fabric, but refused at the edge
    ready_edge_last failed without the ready-edge RTL patch, as it must
    ERROR at 453.311 ns (clk cycle 52): refill word 0 taken by the fabric, but refused at the edge
    ready_edge_header failed without the ready-edge RTL patch, as it must

With the error limit raised, offsets from 0.16 to 7.66 ns failed and 8.16
to 15.66 ns passed without the patch, since the fabric then already saw
ready low; the header case read ``stat_error`` 9 (flags 0 and 3), the last
word case 0. With the patch every point passes, and every point takes the
word at the edge. Three released cases (``power_up``, ``compute_reset``,
``both_resets``) failed on the patched RTL with the released bench's check
that ``refill_ready`` is low at every edge while a reset is low, since it
is now high at the first edge after a compute reset alone. The patched
bench allows exactly that edge for a compute reset alone.

The benches hold twelve runs at most, so each ready-edge design file holds
the two new cases and ten released ones, and the released cases that do not
fit run from a second file with ``--only bench``. Function sign-off
(``--only lock,design,bench,mutants,coverage``) of a first split, which had
moved ``latency_refill`` and ``stalls`` out, left survivor 18 alive (a
lane's carry register in tile 1) beside the known survivors 13 (a tile's
SRAM read enable) and 91 (a tile feeder's busy term), which the map re-send
design file's bench also leaves. The final split keeps those two and moves
``wrong_length``, ``bad_codes`` and ``errors`` out: coverage 5 of 5 and
mutants 2 of 2 with survivors 13 and 91 on the two-row file, and survivor 91
alone on the 12-slot file (which moves ``slots12_errors`` and
``slots12_error_mask`` out). The SRAM enable and tile variant proofs cover
both survivors.

The bound checkers also failed on the patched copy: the FIFO's gate checker
still set the discard flag at the fall of ``rst_n``. Its patch
(``bound.patch``) models the port as the specification now gives it, and
adds a check that ``refill_ready`` changes only at a ``fabric_clk`` edge,
which refuses the copy without the RTL patch in the released
``compute_reset`` case. Bound checks: 0 of 15 runs failed on the six-slot
copy and 0 of 20 on the 12-slot copy.

The layouts
-----------

The ECO stage's report on each top (``5_eco.rpt``, the net lines left out),
figures in the router's timer on its own extraction:

=====================  ================  ===========  =============  =============
Top                    Spares taken      Nets routed  Setup, start   Setup, after
                       (NAND2, INV)      again        / hold         / hold
=====================  ================  ===========  =============  =============
two-row, 115 MHz       spare_1_5, 1_1    5            +0.978/+0.091  +0.978/+0.091
two-row, 135 MHz       spare_11_5, 11_0  4            +0.266/+0.074  +0.266/+0.074
row, 115 MHz           spare_11_5, 11_1  4            +0.941/+0.084  +0.941/+0.084
row, 135 MHz           spare_12_4, 12_0  4            +0.467/+0.075  +0.467/+0.075
12-slot, 115 MHz       spare_9_4, 9_1    5            +0.791/+0.066  +0.683/+0.066
=====================  ================  ===========  =============  =============

No cell was added, removed, moved or resized, no spare diode was needed,
and no slew, capacitance or fanout limit broke. On the 12-slot top the
incremental route moved a neighbour's wire, and the router's worst setup
fell by 0.108 ns. Every stage takes under a minute, and the final DEFs
(first 12 digits of SHA-256) are ``d88efe17e137`` (two-row, 115 MHz),
``fb5d8e5fb33e`` (two-row, 135 MHz), ``f96af57b963b`` (row, 115 MHz),
``1c5867840427`` (row, 135 MHz) and ``20d52bdfd72a`` (12-slot). Two
checkouts made the same two-row DEF at 115 MHz.

Before the whole sign-off, the two-row top at 115 MHz ran the logic and
timing groups (``--only
equiv,rtl,structure,crossings,frozen,slack,electrical,clocks,constrained``):
all passed, equivalence with the patched synthesis 6 of 6, crossings 10 of
10 and frozen 10 of 10. The output path of ``refill_ready`` has +5.498 ns
at the slow corner, which is the time that a metastable ready has to settle
before the fabric samples it.

What did not run here
---------------------

The bench's cases run in zero-delay simulation, so they cannot show the
two flops' metastability when ``rst_n`` falls inside their setup and hold
window. The test checks the framing after each reset, not that the word
taken at the edge was left unwritten. The whole sign-off and the own checks
of every product are run 048.
