Worst functional paths
======================

The worst setup path that sign-off reports for the slice is not one that functional operation uses: it runs
from ``scan_in[3]`` into the scan input of a ring flop. Functional and capture modes time the slice's scan ports on
``clk`` with the budget of every slice port (60% of the period outside the slice, 705.6 ps, since the top
registers each port again), because a scan flop's scan-input check does not follow ``scan_en``. Only shift mode
moves data along that path. This record gives, for each level, the worst path that functional operation
does use. All figures are from the whole sign-off run ``release-1.0`` in ``runs/runs.csv``, mode ``func``, SS.

Slice
-----

The scan-input path, for reference::

    Startpoint: scan_in[3] (input port clocked by clk)
    Endpoint: u_ring_node.segment[105]$_DFFE_PP_
                                  0.7056    0.9808 v input external delay
                        0.0110    0.0000    1.1542 v u_ring_node.segment[105]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                            0.0091   slack (MET)

The worst path that functional operation uses is the forwarding loop of the specification's section Forwarding
loop: the source select registered at R1 (window, just-updated copy or bank) steers the context into F2's
sequence update, which adds the packet count to the expected PSN and writes it back into F2's register::

    Startpoint: u_pipeline.r1_source_select[6]$_DFFE_PP_
    Endpoint: u_pipeline.f2_epsn[23]$_DFFE_PP_
                        0.0503    0.0009    0.2932 ^ u_pipeline.r1_source_select[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        19   14.2075    0.0510    0.0659    0.4233 v rebuffer1334/Y (BUFx4_ASAP7_75t_R)
        20   17.9342    0.0512    0.0736    0.4969 v rebuffer1335/Y (BUFx5_ASAP7_75t_R)
         5    4.7695    0.0468    0.0537    0.6677 v u_pipeline._07717_/Y (OA331x2_ASAP7_75t_R)
         2    1.5702    0.0489    0.0301    0.9556 v u_pipeline._08070_/CON (FAx1_ASAP7_75t_L)
         1    0.5380    0.0192    0.0289    1.2291 ^ u_pipeline._08104_/Y (AO332x1_ASAP7_75t_SL)
                                            1.2292   data arrival time
                                 -0.0350    1.3857   clock uncertainty
                                 -0.0261    1.3686   library setup time
                                            0.1394   slack (MET)

The select fans out to the 128-bit context beside the register files through two repair buffers (39 loads), and
the sum runs through a chain of full adders and majority cells for the PSN's upper bits. The loop closes with
139.4 ps to spare. Capture mode times the same path and reports it as its worst, at the same slack.

Top
---

The top's worst setup path in functional mode is one that functional operation uses: ``res_ready`` enters at the
east edge with the result port's 470 ps outside the block and steers the result buffer, whose stored count it
updates through a short adder chain::

    Startpoint: res_ready (input port clocked by clk)
    Endpoint: u_result_buffer.stored[6]$_DFF_P_
                                  0.4700    0.9379 ^ input external delay
         1    7.4183    0.0385    0.0179    0.9558 ^ res_ready (in)
        13    7.6005    0.0445    0.0653    1.0990 v _6921_/Y (OR4x2_ASAP7_75t_SL)
         1    0.5645    0.0406    0.0420    1.3837 v u_result_buffer._0420_/SN (FAx1_ASAP7_75t_SL)
                        0.0112    0.0000    1.4106 v u_result_buffer.stored[6]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                                            1.4106   data arrival time
                                 -0.0350    1.5486   clock uncertainty
                                 -0.0113    1.5373   library setup time
                                            0.1267   slack (MET)

The interface description allows ``res_ready`` to steer the result buffer in the same cycle, so this path is the
result port's budget at work. Capture mode times the same path at +126.6 ps, the top's worst setup in any mode.
The worst register-to-register path across the hierarchy, read flat by the project's timing check with each
slice's own extraction, has +120.3 ps at SS in functional mode (``runs/own_checks.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - worst setup, any path (func, SS)
     - worst setup, functional operation (func, SS)
   * - ``qpc_slice``
     - +9.1 ps, ``scan_in[3]`` to a ring flop's scan input
     - +139.4 ps, ``r1_source_select`` to ``f2_epsn`` (forwarding loop)
   * - ``qpc_top``
     - +126.6 ps (capture mode), ``res_ready`` to the result buffer
     - +126.7 ps, ``res_ready`` to the result buffer's count
