Top IR drop
===========

The top's share of the static IR limit is 1.6% of the 0.7 V supply at each mode's peak power. The sign-off power
check runs the bench's workload window on the final netlist. The grid attempts below counted each slice with the
70.6 mW of its own run, and fed each rail at the points of its own 50 um bump grid, over a 16 um pad on the M8 and
M9 straps. Power at the functional peak was 317.0 mW at TT. The last section replaces both assumptions.

Of each slice's 70.6 mW, 67.1 mW is the register files', their Liberty's own power added to the specification's
2.0 mW a macro, so a slice draws about three times what the specification's figures give. The figures below are
therefore pessimistic.

.. list-table::
   :header-rows: 1

   * - grid and bumps
     - VDD
     - VSS
   * - one 1.6 um M8 and M9 strap per rail every 50 um, under the bumps
     - (bump points off the last strap)
     - 9.14%
   * - a 2 um strap, the widest the layer allows, per rail every 10 um in both directions
     - 4.03%
     - 5.63%
   * - the same mesh, bumps of both rails in 7 columns of 4 (VSS had 6 of 3)
     - 4.26%
     - 4.74%
   * - M7 over the slices every 2.7 um instead of 10.8, own M5 to M7 straps over the register files
     - 2.71%
     - 3.02%
   * - the same grid, bump columns moved near the slices' middles
     - 2.33%
     - 2.32%
   * - M8 and M9 of 1.5 um every 5 um per rail
     - 1.79%
     - 2.12%
   * - both rails' columns within 6 um of every slice's middle
     - 1.41%
     - 2.23%
   * - M7 over the slices every 1.92 um
     - 1.53%
     - 1.66%
   * - mesh offsets set so that both rails have two rows of bumps over every slice
     - 1.55%
     - 1.33%

The rows after the third were judged on trial layouts with the sign-off power and IR checks alone (``--only
power,ir``). Some of those layouts still had the top's earlier reset synchronizer and four placement threads, which
changes the top's own power by less than 1%. The last row is the committed grid, from the whole sign-off run.

The first grid dropped across the thin M9 between bumps. With the 2 um mesh the worst node was the middle of each
slice, where the current of the slice's M6 pins enters from the top's M7::

    fail drop/VDD: 4.2601 % (at most 1.6), 29.8 mV at u_slice0 (66.393, 135.897)
    fail drop/VSS: 4.739 % (at most 1.6), 33.2 mV at u_slice3 (66.393, 42.633)

M7 is the only layer between the mesh and a slice's pins, and its widest strap is 0.544 um, so the slices were fed
through 12 narrow straps each. Four times the straps took a third off the drop, and the register files in the
spine, whose M4 pins are 0.096 um wide, went from 2.3% to 0.9% with their own straps. The segment currents then
showed that the drop at a slice's middle follows the distance, across the M9 straps, to the nearest bump column
of its rail: about 9 mV at 2 um and 15 mV at 10 um. With bumps staggered by 25 um in x, one rail always stood 15 to
20 um away from two of the slices. The rails are now staggered in y instead, with each rail's columns within 6
um of the middle of every slice, and a row count of two for each rail over each slice. The mesh of 1.5 um straps
every 5 um keeps the wide-metal spacing of 1.0 um and lets the straps follow those bump positions. The last run
passes::

    pass drop/VDD: 1.5461 % (at most 1.6), 10.8 mV at u_slice0 (66.393, 135.897)
    pass drop/VSS: 1.3307 % (at most 1.6), 9.31 mV at u_slice2 (274.887, 42.633)

M7 over the slices is now 57% power, which the top's routing did not miss: global routing used 18.3% of the
tracks with 2 overflows, detailed routing ended with no violation, and setup at the end of the flow is +146 ps.
The bumps of the two rails stand 22.6 um apart at the closest (25.5 um before). The slice's own drop is 0.30% at
the functional peak, against its 0.8%. The shift-mode figures are in ``runs/signoff.csv``.

Bump array at a 50 um pitch
---------------------------

The bump model above gave each rail its own 50 um grid, with the other rail's bumps 22.6 um away, and fed every
bump into 16 um of an M8 and an M9 strap. At a 50 um bump pitch any two bumps stand 50 um apart, so each rail has
half those bumps, and a bump lands on the top metal. ``signoff/power/bumps.py`` now writes one array of 7 by 4 bumps
at a 50 um pitch, centred on the die (first bump at 20.64, 14.1 um), with VDD and VSS alternating like a
checkerboard. Each slice has three bumps of each rail over it, and the middle of the top two of each. A bump feeds
the M9 straps of its rail under its 16 um pad, three straps of 9 points each.

The power of a slice is now the figure that the specification implies rather than its own run's. The power check
adds ``macro_mw`` to each register file's Liberty power (4.7 mW in the functional window), so the slice's own run
counts a register file at 6.7 mW, against the specification's 2.0 mW. At the top, a slice counts at its logic power
from its own run (3.59 mW in the functional window, 1.27 mW in shift) plus ten register files at 2.0 mW (0.2 mW in
shift): 23.6 mW and 3.3 mW. The top's own register files still count at Liberty plus the specification's figure.

Run ``ir-checkerboard``, both workloads with ``--only power,ir`` on the trial layout with the clock muxes built
from kit cells in their wrapper::

    pass drop/VDD: 0.77757 % (at most 1.6), 5.44 mV at clkbuf_leaf_9__5144_ (190.89, 95.31)
    pass drop/VSS: 0.89829 % (at most 1.6), 6.29 mV at u_res_buf_lo.u_macro_wclk_buffer (187.38, 79.92)
    figures: power_mw=128.78

    pass drop/VDD: 0.153 % (at most 1.6), 1.07 mV at load_slew13434 (150.282, 96.39)
    pass drop/VSS: 0.16671 % (at most 1.6), 1.17 mV at _6244_ (190.485, 79.92)
    figures: power_mw=18.961

.. list-table::
   :header-rows: 1

   * - bumps and slice power
     - power
     - VDD
     - VSS
   * - a 50 um grid per rail on M8 and M9, slices at their own run's 70.6 mW
     - 317.0 mW
     - 1.55%
     - 1.33%
   * - one 50 um array, rails alternating, fed on M9; slices at 23.6 mW
     - 128.8 mW
     - 0.78%
     - 0.90%

With the slices at the specification's figures, the worst nodes move from the slices' middles to the middle of the
top, beside the result buffer's register files, which still count at 6.2 mW each. The grid is unchanged.

The whole sign-off run ``release-1.0``, on the final layout with each slice's ``ring_clk`` pin balanced in the test
modes, read 0.78% on VDD and 0.84% on VSS at 128.8 mW, and 0.15% on both rails in shift at 19.0 mW.

Release 1.1 shrinks the die to 338.15 by 175.23 um. ``signoff/power/bumps.py`` now reads the die from the top's
floorplan and centres the array on it, still 7 by 4 bumps, and a slice counts at 23.5 mW (3.50 mW of logic). Run
``release-1.1`` read 0.96% on VDD and 1.21% on VSS at 128.4 mW, and 0.18% and 0.19% in shift at 18.6 mW. The worst
node is now the root buffer of the core clock tree in the spine, at (149.1, 69.1). The feed points near it stand
within 5 um of where they stood, so the rise follows the new placement of the spine's cells around the clock root
(``runs/release_1_1.rst``). The README gives the current figures.
