Clock mux select pulse
======================

Each shift group of the top has a core clock mux (select ``test_mode & scan_en``) and a ring clock mux (select
``test_mode``). Both are ``qpc_clock_mux``, an inverter and a two-level gate of the kit, wired as follows:

.. list-table::
   :header-rows: 1

   * - pin
     - release 2.0, AO22
     - release 1.3, OA22
   * - A1
     - select
     - inverted select
   * - A2
     - test clock (``clk_1``)
     - test clock (``clk_1``)
   * - B1
     - inverted select
     - select
   * - B2
     - functional clock (``clk_0``)
     - functional clock (``clk_0``)
   * - output
     - ``(select & clk_1) | (!select & clk_0)``
     - ``(!select | clk_1) & (select | clk_0)``

With both clocks stopped low, both products of the AO22 are low whatever the select does, so its output stays low
across every select edge. The OA22's output is then ``select & !select``, which is high while the select has risen
at its pin and the inverted select has not yet fallen. That window opens at every core mux when ``scan_en`` rises
after a capture, and at every ring mux when ``test_mode`` rises (design review, row 31). A select edge while both
clocks are high would give the AO22 a low pulse. The specification excludes it, because the clocks are stopped low
whenever ``test_mode`` or ``scan_en`` changes.

The check
---------

``make check-clock-mux-pulse`` (``checks/clock_mux_pulse.mk``) simulates the select edge at every mux, case and
corner, and fails when any node from the mux output to the first register's clock pin rises more than 10% of the
supply (63, 70 and 77 mV at SS, TT and FF).

The timer (``checks/clock_mux_arrivals.tcl``) reads the final top DEF, the top's sign-off SPEF, the slice abstract
and the slice Liberty of each corner, and raises the select port at time 0 from a BUFx4 driving cell, with early
and late 5% apart as in sign-off. It finds each mux by instance path (``u_mux`` and ``u_select_inverter`` under
``g_clock[N].u_core_clock_mux`` and ``g_clock[N].u_ring_clock_mux``), takes the pins of the select and the
inverted select from the layout's cell, and checks that the inverter drives the inverted pin. It reports the
select's arrival and slew at the inverter input and at both mux pins, and the driver where the two select paths
part. It then follows the tree from each mux output, through buffers and inverters, to the register or slice clock
pin that the edge reaches first, with each net's wire and pin capacitance. ``checks/clock_mux_slice_tree.tcl`` does
the same inside the slice from ``clk`` and ``ring_clk``, with the slice's final DEF and its sign-off SPEF.

The clocks are not held at 0 by case analysis, which would make the AO22 a constant and stop the select's edge at
the mux. The timer starts the free clock ports at time 0, so each mux's clock arcs are cut, and only the select's
edge leaves the mux.

``checks/clock_mux_pulse.py`` writes one ngspice deck for each mux, corner and case, and runs two at a time. The
decks use the kit's cell netlists with their extracted cell parasitics, the BSIM-CMG model (``bsimcmg.osdi``) and
``7nm_SS.pm``, ``7nm_TT.pm`` or ``7nm_FF.pm`` at 0.63 V and 100 C, 0.70 V and 25 C, and 0.77 V and 0 C. The cells
are copied from the kit at run time into the work folder, where M devices are renamed to N and the W parameter is
dropped, which the compiled model does not take. The inverter input and the select pin are driven by ramps with
the timer's slews (10% to 90%), and both clocks are tied low. Every cell of the chain is simulated, from the select
inverter to the buffer that drives the register, and every other load of a net is a capacitor of the net's wire and
pin capacitance. A chain that ends at a slice pin goes on through the slice's tree (5 buffers behind ``clk`` and 7
behind ``ring_clk`` in release 2.0). The four cases are:

.. list-table::
   :header-rows: 1

   * - case
     - select edge at the mux against the inverter input
   * - together
     - the inverted select falls as the select rises (skew equal to the simulated inverter delay)
   * - timed
     - both late, the timer's skew
   * - worst
     - select early and inverter input late after the point where the paths part, the shared part left out as
       sign-off does for a clock's common path
   * - bound
     - select early and inverter input late over the whole path from the port

The bound is not a physical case, because it gives shared buffers an early and a late delay at once. It is kept as
the largest skew that the timer can show. The window is the time from the select's rise to the inverted select's
fall at the mux, both at half the supply.

Each mux and corner gives a PASS line with its largest excursion, or a FAIL line for each case over the limit,
and a last line gives the verdict. The check also fails on a missing file, a timer session that ends early, a mux
cell that is neither form, an ngspice error, a waveform it cannot parse and a node that does not settle. The figures
of every node are written to ``summary.tsv`` and ``results.tsv`` in ``build/checks/clock_mux_pulse/decks``.

The folders are make variables, so the check can be pointed at another build:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``CLOCK_MUX_PULSE_TOP_FINAL``
     - ``build/qpc_top/final``
   * - ``CLOCK_MUX_PULSE_TOP_PARASITICS``
     - ``build/signoff/qpc_top/parasitics``
   * - ``CLOCK_MUX_PULSE_SLICE_FINAL``
     - ``build/qpc_slice/final``
   * - ``CLOCK_MUX_PULSE_SLICE_PARASITICS``
     - ``build/signoff/qpc_slice/parasitics``
   * - ``CLOCK_MUX_PULSE_SLICE_VIEWS``
     - ``build/qpc_slice/views``
   * - ``CLOCK_MUX_PULSE_SLICE_LIB_TT``
     - ``build/qpc_top/slice_views/qpc_slice_typical.lib``
   * - ``CLOCK_MUX_PULSE_DIR``
     - ``build/checks/clock_mux_pulse``

The bad input is release 1.3's mux. ``make check-fail-cases-clock-mux-pulse`` simulates the same chains with the
same timer figures, with every mux drawn as the OA22 of the same drive and threshold voltage and wired as release
1.3 wired it (``--mux-form OA22``). It passes only when the check fails on the pulse itself. The loads stay those
of the layout's AO22.

Runs
----

On the first release 2.0 build of both levels, the check and its bad input ran in 11 min 52 s on two threads (the
timer about 100 s for the three corners, then about 5 min for each form). The first attempt stopped in the timer
at every corner, which still held the clocks at 0::

    FAIL clock mux pulse: clock_mux_arrivals.tcl at SS ended early, Error: the edge from
    g_clock\[0\].u_core_clock_mux.u_mux reaches no register or slice pin

With the clocks free the run passed, and the OA22 form failed::

    PASS SS core 0: largest excursion 1 mV (0.001 of the supply) at _5144_ (worst), 7 nodes to
    u_result_buffer.out_data[112]$_DFFE_PP_/CLK, AO22x2_ASAP7_75t_SL
    PASS FF ring 2: largest excursion 3 mV (0.004 of the supply) at _5147_ (worst), 8 nodes to
    u_slice1/u_ring_node.shadows[125]$_DFFE_PP_/CLK, AO22x2_ASAP7_75t_SL
    PASS clock mux pulse: 30 muxes in 4 cases, every node within 10% of the supply

    FAIL SS core 0 bound: 7 of 7 nodes above 63 mV, 659 mV (1.05 of the supply) at stage 5
    (clknet_3_6_0__5144_), window 91.7 ps, OA22x2_ASAP7_75t_SL
    FAIL clock mux pulse: 30 of 120 mux cases put a node above 10% of the supply
    PASS clock-mux-pulse fails on the OA22 form

The muxes' clock arcs were cut in the timer after that run, which changes no table at TT and FF nor on release
1.3's layout, and a rerun with them cut, on the same top and a later slice view, passed as well.

Release 1.3's own final layout (the ECO'd top and slice with their sign-off SPEF and slice views) was run once with
the variables pointed at it. Its timer tables equal those of the earlier run of this simulation row for row, and the
windows and peaks are the same to the last digit (all 30 windows, and every node of group 0's core mux), for example
at group 0's core mux at SS a window of 48.6 ps (timed), 48.8 ps (worst) and 80.4 ps (bound), with the mux output at
497 mV and 504 mV. The same chains with the AO22 drawn in (``--mux-form AO22``) pass, with 2 mV at most.

The release run (``release-2.0``, commit 14060f3) ran the check in ``make checks`` and its bad input in ``make
check-fail-cases`` on the final layouts of both levels, with the top's new port buffers (``test_mode`` now meets a
buffer at its pin, which moves the ring muxes' select edges)::

    PASS FF core 4: largest excursion 3 mV (0.003 of the supply) at _5152_ (worst), 8 nodes to
    u_slice3/u_ring_node.snapshot[17]$_SDFFE_PP0P_/CLK, AO22x2_ASAP7_75t_SL
    PASS clock mux pulse: 30 muxes in 4 cases, every node within 10% of the supply

    FAIL SS core 0 bound: 5 of 5 nodes above 63 mV, 642 mV (1.02 of the supply) at stage 5
    (clknet_leaf_35__5144_), window 115.2 ps, OA22x2_ASAP7_75t_SL
    FAIL clock mux pulse: 27 of 120 mux cases put a node above 10% of the supply
    PASS clock-mux-pulse fails on the OA22 form

The table below gives the release run's figures for release 2.0.

Results
-------

Largest excursion from the starting level, as a share of the supply, over the 30 muxes and three corners:

.. list-table::
   :header-rows: 1

   * - mux and layout
     - mux output, timed and worst
     - after the mux, timed and worst
     - mux output, bound
     - register clock pins above half the supply, bound
     - cases over 10%
     - verdict
   * - release 1.3, OA22 (before)
     - 0.80
     - 0.20
     - 1.02
     - 6 of 30
     - 34 of 120
     - FAIL
   * - release 2.0 layout drawn as OA22
     - 0.07
     - 0.00
     - 1.03
     - 17 of 30
     - 27 of 120
     - FAIL
   * - release 2.0, AO22
     - 0.003
     - 0.000
     - 0.003
     - 0 of 30
     - 0 of 120
     - PASS

In release 1.3 the timed pulse of group 0's core mux rose to 0.77 to 0.79 of the supply at the mux output, because
one buffer (``rebuffer1766``) sat between the two select paths. The first tree buffer absorbed it, leaving
65 mV to 155 mV. The margin recorded then was 27 ps of window at SS.

In release 2.0 the timed window at SS is the inverter delay alone at nine of the ten muxes, 14.2 ps to 17.9 ps in
the AO22's decks. At group 0's ring mux the select reaches its pin 36.7 ps after the inverted select has fallen,
so the timed window there is closed. The OA22 drawn on that
layout stays below 10% in the timed and worst cases and fails only in the bound, so its failure rests on the bound
case. The AO22's output moves by 3 mV at most as the select switches, and no node behind it moves by as much as
1 mV (run ``release-2.0``).

Not simulated
-------------

Each net is a lumped capacitor at its driver, without wire resistance. Only the branch to the earliest register is
simulated, and the clock gates and the ring mux behind each core mux are loads only. No register is simulated. The
kit's model cards name parameters (``version``, ``capmod``, ``coremod``, ``nseg``) that the compiled BSIM-CMG model
ignores. Variation is the timer's 5% derate alone, with no Monte Carlo and no supply noise. A select edge with
either clock high is not simulated, because the test protocol excludes it.
