Worst functional paths
======================

The worst setup path that sign-off reports for the slice is not one that functional operation uses: it runs
from a scan input port into the scan input of a ring flop. Functional and capture modes time the slice's scan ports
on ``clk`` with the budget of every slice port (60% of the period outside the slice, 705.6 ps, since the top
registers each port again), because a scan flop's scan-input check does not follow ``scan_en``. Only shift mode
moves data along that path. This record gives, for each level, the worst path that functional operation does use.
All figures are from the whole sign-off run ``release-1.1`` in ``runs/runs.csv``, mode ``func``, SS.

Slice
-----

The scan-input path, for reference::

    Startpoint: scan_in[4] (input port clocked by clk)
    Endpoint: ring_reset_n$_DFF_P_
                                            0.0177   slack (MET)

The worst path that functional operation uses computes a READ's response packet count in R1: the length of the
event in I0, less one, shifted by the pmtu from the bank data. Its zero test and borrow chain run through a string
of wide AND gates into ``r1_read_step``::

    Startpoint: u_pipeline.i0_descriptor[58]$_DFFE_PP_
    Endpoint: u_pipeline.r1_read_step[16]$_DFFE_PP_
                    0.0502    0.0009    0.2822 ^ u_pipeline.i0_descriptor[58]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
         5    3.4538    0.0640    0.0837    0.9654 ^ remap2756/Y (AND5x1_ASAP7_75t_R)
         1    0.5679    0.0169    0.0498    1.3193 v u_pipeline._08595_/Y (AO32x1_ASAP7_75t_R)
                                            1.3193   data arrival time
                                 -0.0350    1.3831   clock uncertainty
                                 -0.0152    1.3772   library setup time
                                            0.0579   slack (MET)

The forwarding loop of the specification's section Forwarding loop is next: the source select registered at R1
(here the just-updated copy) steers the context into F2's sequence check, whose comparison of PSN and epsn runs
through a chain of majority cells into ``f2_duplicate``::

    Startpoint: u_pipeline.r1_take_updated$_DFFE_PP_
    Endpoint: u_pipeline.f2_duplicate$_DFFE_PP_
                    0.0457    0.0008    0.2973 ^ u_pipeline.r1_take_updated$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        21   14.0404    0.0638    0.0542    0.5279 ^ rebuffer1382/Y (BUFx3_ASAP7_75t_L)
         1    0.5729    0.0153    0.0398    0.7025 v u_pipeline._09708_/Y (MAJx2_ASAP7_75t_R)
         1    0.5454    0.0173    0.0285    1.3010 ^ u_pipeline._09728_/Y (AO32x1_ASAP7_75t_L)
                                            1.3010   data arrival time
                                 -0.0350    1.3827   clock uncertainty
                                 -0.0258    1.3662   library setup time
                                            0.0651   slack (MET)

In release 1.0 every functional path of the slice had at least 139.4 ps, and the worst was the forwarding loop
from ``r1_source_select`` into ``f2_epsn``. The depth-6 slice's layout gives both paths less room, as
``runs/release_1_1.rst`` explains. Capture mode times the same paths and reports the read-step path as its worst.

Top
---

The top's worst setup path in functional mode is one that functional operation uses: ``res_ready`` enters at the
east edge with the result port's 470 ps outside the block and steers the result buffer, whose stored count it
updates through a short adder chain::

    Startpoint: res_ready (input port clocked by clk)
    Endpoint: u_result_buffer.stored[6]$_DFF_P_
         1    7.3357    0.0382    0.0175    0.9421 ^ res_ready (in)
        13    8.2158    0.0482    0.0623    1.0830 v _6921_/Y (OR4x2_ASAP7_75t_SL)
         1    0.7221    0.0421    0.0475    1.3618 v u_result_buffer._0420_/SN (FAx1_ASAP7_75t_SL)
                        0.0117    0.0001    1.3893 v u_result_buffer.stored[6]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                                            1.3893   data arrival time
                                            0.1297   slack (MET)

The interface description allows ``res_ready`` to steer the result buffer in the same cycle, so this path is the
result port's budget at work. Capture mode times the same path at +128.8 ps, the top's worst setup in any mode.
The worst register-to-register path across the hierarchy, read flat by the project's timing check with each
slice's own extraction, has +58.0 ps at SS in functional mode (``runs/own_checks.rst``), 0.1 ps from the slice's own worst
functional path.

.. list-table::
   :header-rows: 1

   * - level
     - worst setup, any path (func, SS)
     - worst setup, functional operation (func, SS)
     - release 1.0, functional operation
   * - ``qpc_slice``
     - +17.7 ps, ``scan_in[4]`` to a ring flop's scan input
     - +57.9 ps, ``i0_descriptor`` to ``r1_read_step``; forwarding loop +65.1 ps
     - +139.4 ps, forwarding loop
   * - ``qpc_top``
     - +128.8 ps (capture mode), ``res_ready`` to the result buffer
     - +129.7 ps, ``res_ready`` to the result buffer's count
     - +126.7 ps

Release 1.2
-----------

The functional ECO of release 1.2 (``runs/release_1_2.rst``) adds 29 gates beside the reset sweep and
``evt_credit`` and moves no cell. In run ``release-1.2`` the slice's worst functional path is the same read-step
path at +58.1 ps, and the forwarding loop has +65.4 ps. The new paths into the step registers and ``evt_credit``
have over 400 ps.
