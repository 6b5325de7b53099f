039: the flow's extraction against sign-off's
=============================================

Release 1.7's row top (final DEF ``20e361df0bb6``) left two gaps open. Its
ECO stage read the worst select path into the broadcast registers at
+0.311 ns where sign-off read +0.126 ns, and a 0.3 ns ECO margin covered the
difference. Run 036 had also found detailed routing about 1 ns slower than
the global route's estimate on the same nets. This run looked for the
causes on release 1.7's databases and sign-off run, before the row at
135 MHz depended on either.

The timer is not the cause
--------------------------

Both parasitics files were read by the same timer on sign-off's own
database of the layout (``layout/final.odb``), with the same libraries and
SDC, at the slow corner in the functional mode:

=====================================================  ==============
Parasitics                                             Worst setup
=====================================================  ==============
the ECO stage's extraction, capacitance times 1.12     +0.311 ns
sign-off's slow-corner extraction                      +0.126 ns
=====================================================  ==============

Each reproduces its own tool's figure exactly, so the whole gap is in the
extraction. Both use the same rules file (``IHP_rcx_patterns.rules``).

The via resistance
------------------

Net by net, the two files have about the same capacitance (sign-off's
raw values are 0.97 times the flow's), but sign-off's resistance is 5.7
times the flow's at the median. The last net of the worst path,
``net11338`` from ``rebuffer11337`` to ``u_broadcast.op_data[16]``, shows
why::

    flow      16 resistors,    693 ohms, 318 fF, wire delay 0.111 ns
    sign-off  45 resistors,  1,745 ohms, 285 fF, wire delay 0.274 ns

The router took this net from x = 1,453 to 2,600 um as a stair of about
forty steps between Metal4 and Metal5, each with a via. The platform's
``setRC.tcl`` sets every via to 2 ohms (``set_layer_rc -via Via1
-resistance 2.0E-3`` and so on), and the database keeps that value: the
routed database reads back 2.0 ohms on Via1 to Via4. The extraction takes
the via resistance from the database. Sign-off sets the technology LEF's
values first (20 ohms on Via1 to Via4, 4.0 on TopVia1, 2.2 on TopVia2), so
each step costs ten times as much there.

The same extraction of the same database, with the LEF's via values set
first, gives sign-off's resistance (median ratio 1.004) and, over all 8,725
setup endpoints, this slack against sign-off:

========================================  =======  ===============  =======
Flow's extraction less sign-off (ns)      Mean     95th percentile  Largest
========================================  =======  ===============  =======
as built, 2 ohm vias, times 1.12          +0.012   +0.157           +0.459
LEF's vias, times 1.12                    -0.016   +0.011           +0.063
========================================  =======  ===============  =======

The global route's estimate takes the same 2 ohms a via, and the stairs add
vias that it does not see, which accounts for much of run 036's 1 ns on the
select nets.

Fix
---

``flow/layer_rc.tcl`` sources the platform's values and sets every cut
layer's resistance back to the technology LEF's, and fails if any of Via1
to TopVia2 has none. The row's settings give it as ``LAYER_PARASITICS_FILE``,
so every stage, the ECO stage and the final extraction use it. With a
technology LEF whose Via4 has no ``RESISTANCE``, the script stops with
``FLW-957 no resistance of Via4``. The released two-row tops and the
12-slot derivative keep their flow as it was, so their layouts rebuild
unchanged.

The ECO margin of 0.3 ns stood for this gap. Runs 040 and 041 set the
row's margin again from the slack tables of the new layouts.

Not checked here: the fast corner, where both tools' figures were within
0.03 ns of hold on this layout.
