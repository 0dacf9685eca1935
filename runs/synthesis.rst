First synthesis and window depth
================================

Both levels were synthesized from the first complete RTL at the slow corner, against their flow constraints
(``clk`` at 1,176 ps), with the slice alone and the top holding the slice as a black box. The slice was built at
each legal window depth, 6 to 12, to choose the depth whose cell count comes nearest the plan's 22,000 cells per
slice. Cell counts are synthesized cells, macros and tie cells included. Slack is the estimate of the layout that
synthesis gives. The slack of the timing report, with ideal clocks and wires by fan-out, is
listed beside it. Area includes the ten register file macros (2,752 um2).

Slice by depth
--------------

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - cells
     - flops
     - cell area (um2)
     - area with macros (um2)
     - slack, estimate (ps)
     - slack, ideal clocks (ps)
     - SLVT cells
   * - 6
     - 12,289
     - 4,254
     - 2,033
     - 4,785
     - +4
     - -14
     - 256
   * - 7
     - 12,590
     - 4,382
     - 2,094
     - 4,846
     - +1
     - -23
     - 243
   * - 8
     - 12,972
     - 4,513
     - 2,153
     - 4,904
     - +4
     - -54
     - 247
   * - 9
     - 13,246
     - 4,655
     - 2,213
     - 4,965
     - +10
     - -25
     - 334
   * - 10
     - 13,591
     - 4,788
     - 2,277
     - 5,029
     - +7
     - -10
     - 266
   * - 11
     - 14,008
     - 4,925
     - 2,339
     - 5,091
     - +4
     - -34
     - 348
   * - 12
     - 14,362
     - 5,063
     - 2,409
     - 5,161
     - +6
     - -85
     - 353

Each entry adds about 350 cells and 135 flops, almost all of them in the pipeline unit. No depth comes near
22,000 cells: depth 12 is nearest at 14,362, about 35% short. The SLVT share stays under 3% at every depth.

Cells per unit
--------------

.. list-table::
   :header-rows: 1

   * - slice unit
     - depth 6
     - depth 8
     - depth 12
   * - ``u_pipeline``
     - 5,880
     - 6,475
     - 7,913
   * - ``u_ring_node``
     - 2,346
     - 2,377
     - 2,265
   * - ``u_output_queue``
     - 2,080
     - 2,088
     - 2,078
   * - ``qpc_slice`` own (port registers)
     - 1,184
     - 1,235
     - 1,295
   * - ``u_input_fifo``
     - 740
     - 739
     - 750
   * - ``u_reset_sweep``
     - 25
     - 24
     - 27
   * - macros and their tie cells
     - 34
     - 34
     - 34

.. list-table::
   :header-rows: 1

   * - top unit
     - cells
   * - ``u_ring_node``
     - 1,996
   * - ``qpc_top`` own (port, reset and ring registers, clock muxes)
     - 1,948
   * - ``u_merge``
     - 1,421
   * - ``u_bus_stage2``
     - 1,155
   * - ``u_dispatch``
     - 632
   * - ``u_bus_stage1``
     - 578
   * - ``g_landing[0]`` to ``g_landing[3]``
     - 2,237
   * - ``u_event_buffer``, ``u_result_buffer``
     - 713
   * - shift delay lines, clock muxes and reset synchronizers
     - 74
   * - macros and their tie cells
     - 17
   * - total
     - 10,771

The top has 4,893 flops, 2,829 um2 of area with its four macros, and an estimated slack of +5 ps (-107 ps with
ideal clocks).

Totals
------

At depth 8 the block holds 4 x 12,972 + 10,771 = 62,659 synthesized cells, and at depth 12 it holds 68,219,
against the plan's 102,000 placed cells. Placement adds taps, port buffers, repair and the clock tree, and scan
swaps flops in place, so the placed count will be higher but not by a third. The slice's cell area at depth 8
(2,153 um2) is about two thirds of the 3,300 um2 from which the floorplan was sized, so the floorplan's 53%
utilization should be derived again from these figures.

Choice
------

Depth 12 comes nearest the planned size, but it buys nothing. The issue rule caps the events in flight plus the
results queued at the output queue's 8 entries, so a window entry beyond the eighth is never allocated, and at
full rate the six stages from I0 to C5 use six entries. Entries 9 to 12 would be cells that serve no function.
``WINDOW_DEPTH`` stays at 8, the planned depth, which keeps two entries for a pipeline stage that timing may still
need. The block is therefore about 63,000 synthesized cells, not 102,000: the flop count (4,513 per slice against
the 5,500 of the estimate) and the cells per flop are both below the plan's estimate. The floorplan is sized from
these figures at the specified 53% utilization.

Not run
-------

Hold is not timed in synthesis. The slack figures rest on the synthesis estimate of the layout, without the clock
tree, scan or repair.
