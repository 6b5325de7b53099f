015: the 1.0 floorplan at 7.407 ns
==================================

Before planning the 135 MHz grade we placed both levels of release 1.0's
floorplan, with release 1.0's settings, at a compute period of 7.407 ns, and
read their worst paths at the slow corner. The constraints now take the
period from the grade (``constraints/ssc_grade.sdc``), and ``GRADE=135``
builds under ``build/grade135``. Nothing else differed from run 014.

Commands::

    make place-tile GRADE=135
    make place-top GRADE=135
    make final-tile abstract-tile GRADE=135
    make grt-top GRADE=135 TILE_VIEWS=final

The worst paths were written by ``flow/worst_paths.tcl`` and classed by
``flow/path_classes.tcl`` (``make paths`` runs both): the tile after
placement with ideal clocks, the top after global routing with the tree
built.

Tile
----

The 50 worst paths of the placed tile are all SRAM reads. Among its 400
worst, the other classes start at::

    SRAM read        64  worst   0.023 ns  u_sram.u_macro/A_DOUT[1] -> g_lane[0].coefficient[1]$_DFF_P_/D
    inputs          103  worst   0.211 ns  cmd_start -> u_feeder.read_addr[8]$_DFFE_PN0P_/D
    reduction tree   26  worst   0.313 ns  g_lane[0].u_lane.sum_register[1]$_DFF_P_/Q -> u_reduce.total[37]$_DFF_P_/D
    accumulate loop  48  worst   0.477 ns  u_feeder.row_clear$_DFF_PN0_/Q -> u_accumulator.acc[30]$_DFFE_PP_/D

The read path is the SRAM's clock to ``A_DOUT`` (6.78 ns with the late
derate) and the scan flop's setup (0.34 ns)::

    0.000    0.000 ^ u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
    6.781    6.781 ^ u_sram.u_macro/A_DOUT[1] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    -0.261    7.146   clock uncertainty
    -0.340    6.806   library setup time
              0.023   slack (MET)

Routed with the 1.0 lead of 0.1 ns, the tile's flow ended at +0.06 ns. The
tree had built 0.09 ns of lead at the slow corner (SRAM clock at 0.928 ns,
first read register at 1.019 ns).

Top
---

After placement, with ideal clocks, one path failed: chain 7's last flop,
the blend's read pointer at the east end, to ``scan_out[7]`` in the
southwest, 3.4 mm of wire against the port's functional budget of 3.9 ns
(-0.062 ns). The tree and repair closed it. After global routing the worst
50 were::

    blend                       30  worst   0.370 ns  u_blend.select_weight[2]$_DFFE_PP_/Q -> u_blend.product_low[46]$_DFFE_PP_/D
    control fan-out to tiles     6  worst   0.700 ns  u_sequencer.cmd_start$_DFF_PP0_/Q -> u_tile3/cmd_start
    inputs                       1  worst   0.947 ns  sens_valid -> u_input_stage.g_buffer[0].entry[313]$_DFFE_PP_/D
    other registers              1  worst   0.930 ns  u_packet_decoder.header_slot[2]$_DFFE_PP0P_/Q -> u_packet_decoder.map_ready[1]$_DFF_PP0_/D
    outputs                     12  worst   0.874 ns  u_blend.read_pointer[0]$_DFFE_PP0P_/Q -> act_data[4]

The global route's worst slack was +0.38 ns, with no gcell edge over its
tracks.

Diagnosis and plan
------------------

The flow's repair closes the top at 7.407 ns by itself. The only class that
layout cannot close is the tile's SRAM read, which needs the SRAM clocked
ahead of its read registers. The control nets to the tiles keep their
margin, but they are still driven by repair's small buffers. The plan's
section Speed grades lists the fixes, and the flat timing was read on the
next layout, after the fixes, since this one was not kept.

==============================  =====================  ======================
Figure                          1.0 (run 014), 8.695   This run, 7.407 ns
==============================  =====================  ======================
tile, placed, ideal clocks      +1.341 (sign-off)      +0.023
tile, routed (flow)             +1.341 (sign-off)      +0.06
top, placed, ideal clocks       +1.21                  -0.062
top, global route               +1.35                  +0.38
top, overflow                   none                   none
==============================  =====================  ======================

Not run: sign-off and flat timing on this layout.
