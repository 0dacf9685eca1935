Clock mux select pulse
======================

Each shift group of the top has a core clock mux (select ``test_mode & scan_en``) and a ring clock mux (select
``test_mode``). Both are ``qpc_clock_mux``, an inverter and an OA22 of the kit, so that the output is ``(!select |
test clock) & (select | functional clock)``. With both clocks stopped low the output is the select at B1 ANDed with
the inverted select at A1. It goes high for as long as B1 has risen and A1 has not yet fallen. This window opens at
every core mux when ``scan_en`` rises after a capture, and at every ring mux when ``test_mode`` rises. The design
review lists this hazard (row 31) as found by reasoning only. This run measures the window on the final top of
release 1.2 and simulates the pulse through the clock tree.

Set-up
------

The timer (``mux_arrivals.tcl`` in ``tests/cases/clock_mux_glitch``) reads the final top DEF, the SPEF of the top's
sign-off and the kit and slice Liberty at SS, TT and FF. It holds ``clk``, ``scan_clk`` and ``ring_clk`` at 0 by
case analysis and raises the select port at time 0 from a BUFx4 driving cell. Early and late are 5% apart, as in
sign-off. It reports the select's arrival and slew at the inverter input, at A1 and at B1, and the point where the
two select paths part. It then follows the clock tree from each mux output, through buffers only, to the flop or
slice clock pin that the edge reaches first, with each net's wire and pin capacitance. ``slice_tree.tcl`` does the
same inside the slice (slice DEF and the slice's own sign-off SPEF), from ``clk`` and ``ring_clk`` to the first
flop. The figures are committed beside the scripts as ``pins.tsv``, ``stages.tsv`` and ``slice_stages.tsv``.

Only group 0's core mux takes its inverter input from another buffered net. ``net1764`` (``rebuffer1764``) drives B1
and also ``rebuffer1766``, which drives the inverter, so A1 falls one buffer and one inverter after B1 rises. At
the core muxes of groups 1 to 4 and the ring muxes of groups 0, 2 and 3 one net drives both pins, and the window is
the inverter delay alone. At ring muxes 1 and 4 the path to B1 is the longer one, so B1 rises after A1 has fallen
and no window opens.

``glitch_decks.py`` writes one ngspice deck for each mux, corner and case, and runs them two at a time. The decks
use the kit's cell netlists with their extracted cell parasitics, the BSIM-CMG model (``bsimcmg.osdi``) and
``7nm_SS.pm``, ``7nm_TT.pm`` or ``7nm_FF.pm`` at 0.63 V and 100 C, 0.70 V and 25 C, and 0.77 V and 0 C. The cells
are read from the kit at run time into the work folder, where M devices are renamed to N and the W parameter is
dropped, which the compiled model does not take. The inverter input and B1 are driven by ramps with the timer's
slews (10% to 90%). Every cell of the chain is simulated, from the select inverter to the buffer that drives the
flop, and every other load of a net is a capacitor of the net's wire and pin capacitance. For a slice group the
chain goes on through the slice's tree, 6 buffers behind ``clk`` and 7 behind ``ring_clk``. The four cases are:

.. list-table::
   :header-rows: 1

   * - case
     - B1 edge against the inverter input
   * - together
     - A1 falls when B1 rises (skew equal to the simulated inverter delay)
   * - timed
     - both late, the timer's skew
   * - worst
     - B1 early and the inverter input late after the point where the paths part, the shared part left out as
       sign-off does for a clock's common path
   * - bound
     - B1 early and the inverter input late over the whole path from the port

The two timer scripts run once for each corner (SS shown), the three corners' tables are joined under one header,
and the generator then runs every deck::

    CORNER=SS OUT_DIR=build/probe-glitch BUILD_DIR=build openroad -no_splash -threads 2 -exit \
      tests/cases/clock_mux_glitch/mux_arrivals.tcl
    CORNER=SS OUT_DIR=build/probe-glitch BUILD_DIR=build openroad -no_splash -threads 2 -exit \
      tests/cases/clock_mux_glitch/slice_tree.tcl
    python3 tests/cases/clock_mux_glitch/glitch_decks.py --work build/probe-glitch/decks

The timer takes about 20 s a corner and the 30 chains about 14 minutes on two threads. The generator stops with
``FAIL`` on a missing pin row, cell, waveform or threshold crossing, and on a node that does not settle. Given
``missing_b1.tsv`` (``--pins missing_b1.tsv --only core0``), which lacks group 0's B1 row at SS, it stopped with
``FAIL ... SS core 0 has ['a1', 'divergence', 'inverter_input'], inverter_input, a1, b1 and divergence expected``.

The bound is not a physical case, because it gives the shared buffers two delays at once. It is kept as the largest
skew that the timer can show. For each mux a search also finds the smallest window (A1 fall after B1 rise, both at
half the supply) that brings the last clock pin above half the supply, to 2 ps.

Results
-------

The simulated window (A1 fall after B1 rise) and the window that the tree lets through, in ps:

.. list-table::
   :header-rows: 1

   * - mux
     - SS timed
     - SS worst
     - SS bound
     - SS to pass
     - TT worst
     - TT to pass
     - FF worst
     - FF to pass
   * - core, group 0 (top)
     - 48.6
     - 48.8
     - 80.4
     - 75.6
     - 33.2
     - 50.5
     - 24.7
     - 37.3
   * - core, groups 1 to 4 (slices)
     - 17.1 to 22.6
     - 17.5 to 22.5
     - 52.4 to 62.7
     - 61.7 to 63.0
     - 11.5 to 14.1
     - 43.3 to 44.8
     - 8.2 to 10.1
     - 32.3 to 33.8
   * - ring, group 0 (top)
     - 20.9
     - 20.9
     - 49.1
     - 58.1
     - 13.1
     - 39.8
     - 8.9
     - 30.0
   * - ring, groups 2 and 3
     - 14.0, 13.5
     - 14.2, 13.8
     - 63.8, 37.7
     - 51.9, 50.7
     - 8.8, 8.8
     - 38.6, 38.7
     - 6.0, 6.1
     - 31.4, 31.5
   * - ring, groups 1 and 4
     - -30.2, -30.7
     - -24.0, -23.7
     - 7.6, -19.1
     - 50.9, 50.6
     - -16.3, -16.2
     - 38.0, 37.8
     - -11.9, -12.0
     - 31.0, 30.9

Group 0's core mux has the widest window and the deepest tree at the top. Its pulse at each stage, as peak in mV and
time above half the supply in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - stage
     - together
     - timed
     - worst
     - bound
   * - SS
     - mux output (OA22x2)
     - 1, 0
     - 497, 36.5
     - 504, 37.7
     - 612, 77.0
   * - SS
     - ``clkbuf_0__5144_`` (BUFx16f)
     - 0, 0
     - 65, 0
     - 96, 0
     - 635, 74.5
   * - SS
     - second to fourth buffer
     - 0, 0
     - 0, 0
     - 0, 0
     - 601 to 645, 74.5 to 78.0
   * - SS
     - flop clock pin (``u_event_buffer.out_data[17]``)
     - 0, 0
     - 0, 0
     - 0, 0
     - 604, 68.0
   * - TT
     - mux output
     - 1, 0
     - 551, 24.7
     - 556, 25.4
     - 678, 50.6
   * - TT
     - ``clkbuf_0__5144_``
     - 0, 0
     - 88, 0
     - 116, 0
     - 706, 49.5
   * - TT
     - flop clock pin
     - 0, 0
     - 0, 0
     - 0, 0
     - 667, 42.0
   * - FF
     - mux output
     - 2, 0
     - 593, 17.5
     - 600, 18.0
     - 737, 36.6
   * - FF
     - ``clkbuf_0__5144_``
     - 0, 0
     - 116, 0
     - 155, 0
     - 773, 35.5
   * - FF
     - flop clock pin (``u_ring_node.counters[15]``, 6 buffers)
     - 0, 0
     - 0, 0
     - 0, 0
     - 619, 23.0

At every other mux the timed and worst pulses never leave the OA22. Its output peaks at 115 mV (0.18 of the supply)
at most, and the stage behind it stays below 2 mV. In the bound case the pulse reaches the flop clock pin above half
the supply only at group 0's core mux (all corners), at ring mux 2 at SS (646 mV, 99 ps) and TT (713 mV, 47.5 ps),
and just at core mux 2 at SS (327 mV, 9.5 ps). The summary lines of the run were::

    together: 0 of 30 chains carry the pulse above half the supply to a flop's clock pin
    timed: 0 of 30 chains carry the pulse above half the supply to a flop's clock pin
    worst: 0 of 30 chains carry the pulse above half the supply to a flop's clock pin
    bound: 6 of 30 chains carry the pulse above half the supply to a flop's clock pin

The flop's minimum high pulse in the kit's Liberty (SDFHx1, RVT, at a 5 ps to 20 ps slew) is 40 ps to 56 ps at SS,
28 ps to 38 ps at TT and 21 ps to 26 ps at FF. The bound pulses at group 0's flop exceed it at every corner.

Not simulated
-------------

Each net is a lumped capacitor at its driver, without wire resistance. Only the branch to the earliest flop is
simulated, and the clock gates (ICGx1, with ``scan_en`` as test enable) and the ring mux behind each core mux, which
passes the core clock while ``test_mode`` is high, are loads only. No flop is simulated, so whether a flop takes the
bound pulse rests on its Liberty pulse width. The kit's model cards name parameters (``version``, ``capmod``,
``coremod``, ``nseg``) that the compiled BSIM-CMG 111 model ignores. Variation is the timer's 5% derate alone, with
no Monte Carlo and no supply noise.

Conclusion
----------

The pulse is real at the mux output, but it dies before any register in every physical case. At group 0's core mux
the timer's skew opens a window of 49 ps at SS, 33 ps at TT and 25 ps at FF. The mux output then rises to about 0.79
of the supply, and the first tree buffer (``clkbuf_0__5144_``, BUFx16f) absorbs it, with 65 mV to 155 mV left at its
output. The tree would pass a window of 76 ps, 51 ps and 37 ps, so the margin is 27 ps at SS, 17 ps at TT and 13 ps
at FF. At the other muxes the window is at most the inverter delay (23 ps), or does not open, and the pulse stays
below 0.2 of the supply at the mux output. Only the bound, which gives shared buffers an early and a late delay at
once, carries a pulse to flops, at group 0's core mux and ring mux 2. Group 0's margin rests on ``rebuffer1766``
staying the only cell between the two select paths, so a later layout that adds buffers between them must repeat
this run.
