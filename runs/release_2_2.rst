Release 2.2: clock-path slew within the constraints' limit
==========================================================

Release 2.2 mends one fault of release 2.1's slice layout: 16 clock pins over the constraints' clock-path slew
limit at SS, in every mode. The RTL, names, clocks, modes, ports, budgets, the floorplan, the spare groups and the
IR split are those of release 2.1. The design review row 38 gives the failing case and the runs that cover it.

Release 2.2 is commit 486c763. In a clean checkout of it with an empty ``build/`` (run ``release-2.2`` in
``runs/runs.csv``), ``make signoff`` ended with exit status 0 after 2 h 38 min 54 s (beside a development check run and a CI run on the same machine): ``qpc_slice`` and ``qpc_top``
SIGNOFF PASS, each in both IR workloads, and every own check passed. ``make handoff`` (about 18 min), ``make
equiv-top`` (equivalent) and ``make check-fail-cases`` (all 21 cases fail on their bad inputs, 38 min 56 s)
passed after it in the same checkout. Release 2.1 (run ``release-2.1``, commit 99cb44d) is the before of every
table below.

Clock-path slew
---------------

The constraints of every mode set ``set_max_transition -clock_path 80`` on all clocks. The slice's layout flow
takes each register file's clock pins off the clock before the tree is built and gives each register file a
``BUFx12f`` beside its pins afterwards, fed beside the net that feeds the leaf buffer nearest to it, so that the
register file sits at the registers' depth. In release 2.1 that buffer's input went onto that net itself, which
the tree builder had sized for its own leaves. Four register files took the same net, ``clknet_5_2__f_clk``, a
``BUFx5`` with six leaf buffers (``u_bank0_lo``, ``u_bank0_hi``, ``u_bank1_hi``, ``u_bank2_hi``: 8.7 fF of
buffer inputs and about 8 fF of wire to three macro columns), and one took the ``BUFx2`` net
``clknet_5_5__f_clk`` (``u_bank3_hi``). At SS, with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Net
     - pins over 80 ps
     - worst pin
   * - ``clknet_5_2__f_clk``
     - 11 (4 register file buffers, 6 leaf buffers, the driver)
     - ``u_bank0_lo.u_macro_clock_buffer/A``, 98.02 ps
   * - ``clknet_5_5__f_clk``
     - 5 (1 register file buffer, 3 leaf buffers, the driver)
     - ``u_bank3_hi.u_macro_clock_buffer/A``, 82.88 ps

The same 16 pins are over in functional, shift and capture mode, which share the tree. At TT the worst was 66.2 ps
and at FF 50.8 ps. Sign-off's electrical check passed them, because it does not apply the ``-clock_path`` limit.

Each group of register file buffers that shares a net now goes onto a net of its own, driven by a copy of that
net's driver placed beside it and fed from the same net as that driver (45d01fc). The register files stay at the
registers' depth, and the tree's nets keep the loads that the tree builder sized them for. Each copy is sized up
until its net's slew is within the tree's own target (``-max_slew 60``) at the slow corner with placement
parasitics. Six nets carried register file buffers; ``clknet_5_2__f_clk``'s copy became a ``BUFx10``, and the
other five kept their driver's size.

The project's check ``make check-clock-slew`` (154f93a) stands in for the limit: each level alone (the top with the
slice's free view), every mode at SS, TT and FF, with sign-off's extraction, every pin that a clock reaches.
On release 2.1's slice layout, rebuilt from 99cb44d, it fails at functional SS with the 16 pins above. On release
2.2:

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``qpc_slice``, every mode
     - 76.44 ps, ``u_log_lo.u_macro_clock_buffer/Y``
     - 50.39 ps
     - 36.66 ps
   * - ``qpc_top``, functional
     - 77.04 ps, ``u_evt_buf_hi.u_macro_wclk_buffer/Y``
     - 51.00 ps
     - 43.54 ps

No pin is over 80 ps in any of the 18 sessions.

The worst pins are the register file buffers' outputs, each a ``BUFx12f`` driving the two 25 fF clock pins of
its register file. The worst pin of the tree itself is ``u_pipeline.entry_older[1][0]``'s clock pin in the slice (61.94 ps) and ``clkbuf_0_clk/A`` at the top (68.59 ps), at SS.

Before and after
----------------

Slacks at SS are setup and at FF hold, in ps.

Slice, one of four:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.1
     - release 2.2
   * - clock pins over 80 ps at SS, worst clock pin
     - 16, 98.02 ps
     - 0, 76.44 ps
   * - placed cells, spares included
     - 16,736
     - 16,542
   * - cell area
     - 2,714.6 um2
     - 2,703.1 um2
   * - wire length
     - 102,021 um
     - 101,781 um
   * - setup at SS, worst mode
     - +122.8 (capture; functional +123.2)
     - +147.1 (capture; functional +147.7)
   * - register to register at SS: C3's version bump, forwarding loop
     - +136.6, +203.4
     - +147.8, +170.0
   * - hold at FF, worst mode
     - +7.0
     - +7.3
   * - port skew at SS / clock skew (sign-off figures)
     - 26.5 ps / 36.9 ps
     - 4.5 ps / 11.5 ps
   * - hold buffers
     - 1,698, 4.9% of cell area
     - 1,488, 4.2% of cell area
   * - SLVT cells
     - 1.7%
     - 2.4%
   * - power, functional / shift (logic)
     - 70.91 mW / 10.44 mW (3.85 / 1.76 mW)
     - 70.93 mW / 10.44 mW (3.86 / 1.76 mW)
   * - IR, functional, VDD / VSS (limit 0.8%)
     - 0.25% / 0.24%
     - 0.25% / 0.24%
   * - IR, shift, VDD / VSS
     - 0.03% / 0.03%
     - 0.03% / 0.03%
   * - mutants, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

Top and hierarchy:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.1
     - release 2.2
   * - worst clock pin at SS
     - not measured
     - 77.04 ps
   * - placed cells, spares included
     - 25,834
     - 25,785
   * - cell area
     - 3,511.9 um2
     - 3,494.9 um2
   * - setup at SS, worst mode
     - +101.0 (lockup latch into ``u_slice1``'s ``scan_in[0]``)
     - +71.0 (``res_ready`` into the result buffer, functional)
   * - hold at FF, worst mode
     - +5.8
     - +4.5
   * - flat setup at SS / hold at FF, all modes
     - +78.9 / +5.8
     - +112.9 / +3.8
   * - functional skew, ``clk`` / ``ring_clk``, SS
     - 46.5 ps / 7.4 ps
     - 37.3 ps / 8.3 ps
   * - shift stagger, SS / FF
     - 933.8 ps / 456.3 ps
     - 946.9 ps / 456.8 ps
   * - hold buffers, top / hierarchy
     - 7.8% (3,600) / 5.6%
     - 7.7% (3,587) / 5.1%
   * - SLVT cells, top / hierarchy
     - 6.1% / 2.9%
     - 6.2% / 3.5%
   * - power, functional / shift
     - 130.1 mW / 20.8 mW
     - 130.2 mW / 20.8 mW
   * - IR, functional, VDD / VSS (limit 1.6%)
     - 0.83% / 0.93%
     - 0.85% / 0.91%
   * - IR, shift, VDD / VSS
     - 0.18% / 0.16%
     - 0.19% / 0.17%
   * - placed cells, hierarchy
     - 92,778
     - 91,953
   * - spare groups, farthest spare kind (slice / top)
     - 19.8 um / 17.4 um
     - 19.8 um / 17.2 um
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - hand-off read-back, view less flat
     - -3.3 to +2.9 ps (top), -1.8 to +1.0 ps (slice and free view)
     - -3.2 to +3.6 ps (top), -2.2 to +1.3 ps (slice and free view)

The slice's register files on the split nets now take their clock with the registers, up to 20 ps earlier than
before, and the slice's repair after the tree inserted 934 hold buffers where release 2.1's inserted 1,187. Its
worst setup is still the port path ``evt_valid`` into ``port_descriptor[1]``. The top was placed and routed again
around the new slice views; its worst setup is now ``res_ready`` into the result buffer's ``stored[6]`` (+71.0 ps,
+116.6 ps in release 2.1), an input port path within its budget, and its worst hold at FF is a scan hop inside the
dispatch stage (``u_dispatch.g_slice[1].data[0]`` into ``g_slice[0].data[14]``, +4.5 ps).

Sign-off
--------

Excerpts of the release run's sign-off output, check lines and verdicts (the notes left out); the whole check
lines are in ``runs/signoff_release.rst``::

    $ signoff run signoff/qpc_slice.toml -j 8
    PASS  slack        54 of 54 items passed, 323 s
    PASS  power        4 of 4 items passed, 897 s
    PASS  ir           2 of 2 items passed, 1002 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  power        4 of 4 items passed, 373 s
    PASS  ir           2 of 2 items passed, 439 s
    $ signoff run signoff/qpc_top.toml -j 8
    PASS  slack        60 of 60 items passed, 313 s
    PASS  power        4 of 4 items passed, 744 s
    PASS  ir           2 of 2 items passed, 1091 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  power        5 of 5 items passed, 235 s
    PASS  ir           2 of 2 items passed, 552 s

Found on the way
----------------

The sign-off record was written again from a development build of the same commits (486c763), since the slice's
setup slack moved by more than 2% of the period.

Not run or left open
--------------------

- Sign-off's electrical check does not apply the constraints' clock-path slew limit; ``make check-clock-slew``
  stands in for it.
- The worst clock pins of both levels are the register file buffers' outputs, within 4 ps of the limit at SS.
- No metal-only change has been made on the spare groups. This release changes the slice's clock tree, so it was
  built again from the RTL.
- The register files are the kit's placeholders, with typical-only timing and no layout, so every figure that
  involves them is an estimate.
- Mutant survivors, within the bar, have no new test: the slice's are release 1.1's, the top's are listed in
  ``runs/signoff_release.rst``.
- Sign-off's DRC ran the deck on a sample of windows; no other ``--seed`` was run.
