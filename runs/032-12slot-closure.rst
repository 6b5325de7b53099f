032: sign-off of the 12-slot derivative, and the flow's slack against sign-off's
================================================================================

The first routed 12-slot top of run 031 closed in the flow at +0.819 ns
setup with no repair margin. Its sign-off timing passed, with its worst
setup slack at +0.264 ns. The release review of 1.5 had found that the row
top needed a blanket repair margin of 0.8 ns, because sign-off read some
long nets much slower than the flow did. So before choosing a margin for
the derivative we measured, endpoint by endpoint, where the two part.

The slack table
---------------

``make SLOTS=12 slack-table`` times the top at the slow corner in the
functional mode three ways: with the placement estimate on the database
after the tree, where the repair after the tree works; with the global
route's estimate; and with the flow's own extraction of the final layout.
It then lists each endpoint beside sign-off's slack from its timing run
(``flow/slack_table.py``). The first routed top's worst endpoints, in ns:

=====================================  ========  =========  ============  =========
Endpoint                               Sign-off  Placement  Global route  Extracted
=====================================  ========  =========  ============  =========
``u_tile0/cfg_slot_map[1]``            +0.264    +2.471     +1.170        +0.819
``u_tile3/cfg_slot_map[1]``            +0.272    +2.460     +1.179        +0.824
``u_tile0/cmd_start``                  +0.501    +1.419     +1.027        +0.847
``u_input_stage...entry[287]`` (D)     +0.786    +1.299     +1.591        +1.082
``u_tile0/cfg_slot_map[6]``            +0.814    +2.979     +1.627        +1.263
=====================================  ========  =========  ============  =========

Over all 8,937 endpoints, the flow's extraction read 0.11 ns better than
sign-off on average, 0.39 ns at the 95th percentile and 0.71 ns at most. The
placement estimate read 0.20, 0.83 and 2.83 ns better. On the final
netlist itself, the placement estimate read the worst endpoint 1.12 ns
better than sign-off.

Sign-off's path to ``u_tile0/cfg_slot_map[1]`` shows where they part::

     5  190.7836    1.2028    0.9407    4.2717 ^ rebuffer4910/X (sg13g2_buf_1)
     6  357.6750    1.1313    1.0760    5.3477 ^ fanout10453/X (sg13g2_buf_2)
     4  227.2915    1.4360    1.6160    6.9637 ^ rebuffer7867/X (sg13g2_buf_1)
                    1.4514    0.1262    7.0899 ^ u_tile0/cfg_slot_map[1] (ssc_tile_12slot)
                             -2.6589    7.3538   library setup time

Repair had left the slot map to the two west tiles on a ``buf_1``, a
``buf_2`` and a ``buf_1`` that drive 190 to 360 fF, with slews of 1.1 to
1.4 ns. On such a stage the delay follows the wire's capacitance almost
linearly. Two effects then add up:

* Sign-off's slow corner takes the extraction rules' capacitance times 1.12
  (its corners check notes that ``IHP_rcx_patterns.rules`` is nominal
  only), and the flow's extraction takes it as it is. That accounts for
  the 0.3 to 0.55 ns between the flow's extraction and sign-off on these
  nets.
* The placement estimate prices the nets shorter than they are routed, by
  about 0.5 ns more on these nets. The repair after the tree works on that
  estimate, so it saw these paths with over 2 ns in hand and left the weak
  buffers alone.

Inside the spine, where nets are short, the methods agree within 0.1 to
0.4 ns (the blend's multiply: sign-off +1.075 ns, extraction +1.126 ns).

The fix
-------

A blanket margin would add buffers on every path for a fault of a few
long nets. The long nets to the tiles' control pins are the ones that part
most, so each control net (``cmd_start``, ``cfg_slot_map``, ``rst_n``,
``scan_en``, ``test_mode``) now gets a chain of ``sg13g2_buf_8``, one
beside each tile column, as the 135 MHz grade's top has
(``flow/ssc_top_12slot/config.mk``). The control script logged::

    [INFO FLW-0982] 20 control nets to the tiles, 60 buffers of sg13g2_buf_8

Then the slack table of the second routed top, in ns:

=====================================  ========  =========  ============  =========
Endpoint                               Sign-off  Placement  Global route  Extracted
=====================================  ========  =========  ============  =========
``u_input_stage...entry[503]`` (D)     +0.408    +1.160     +1.318        +0.980
``u_input_stage...entry[403]`` (D)     +0.467    +1.221     +1.311        +1.044
``u_tile0/cmd_start``                  +0.513    +0.914     +1.421        +1.346
``u_tile3/cmd_start``                  +0.535    +0.918     +1.457        +1.361
``u_tile0/cfg_slot_map[*]``            > +0.78
=====================================  ========  =========  ============  =========

Over all endpoints, the extraction now reads 0.13 ns better on average,
0.43 ns at the 95th percentile and 1.14 ns at most, and the placement
estimate 0.17, 0.71 and 2.58 ns. The worst sign-off endpoint moved to the
state write-back, from ``u_blend.state_data[3]`` at the east end to the
fill buffer at the west end. That is the same kind of net, with ``inv_1``
and ``buf_1`` stages driving 157 to 174 fF at slews up to 1.15 ns.

The margin
----------

Sign-off passes with +0.408 ns and no repair margin. The table shows the
placement estimate up to 0.75 ns optimistic at sign-off's worst endpoints,
which is the margin the repair after the tree would need if those paths
had to close in the flow alone. Since they already close at sign-off, the
margin stays at 0 and no buffer is spent on the rest of the design. The
cause remains: repair leaves ``buf_1`` and ``inv_1`` on long nets, and the
flow does not take sign-off's 12% of extra wire capacitance at the slow
corner. Both are listed in the release notes.

Sign-off
--------

``make SLOTS=12 signoff-tile`` and ``signoff-top TILE_VIEWS=final`` with
``--record`` gave SIGNOFF PASS for ``ssc_tile_12slot`` and
``ssc_top_12slot``. The first attempt of both failed its design check
(``bench/runs: 18 runs (at most 12)``): the bench now runs the nine
derivative cases with ``workload``, ``latency_refill`` and ``stalls``, and
the six other released cases run on the patched copy as a bench of their
own in the landing checks.
