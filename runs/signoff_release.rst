Release 2.2 sign-off summary
============================

Excerpt of the output of ``make signoff`` in run ``release-2.2`` (``runs/runs.csv``): commit 486c763 in a clean
checkout with an empty ``build/``, started on 2026-12-24. Each block is one sign-off run, cut to its check lines and
its verdict; the notes are left out. Both levels were built from the RTL in the same run. The project's own checks
are in ``runs/own_checks.rst`` and ``runs/release_2_2.rst``, and the hand-off's checks in ``runs/handoff.rst``.
``make signoff`` ended with exit status 0 after 2 h 38 min 54 s, beside a development check run and a CI run. Release 2.1's summary is in
``runs/signoff_release_2_1.rst``, release 2.0's in ``runs/signoff_release_2_0.rst``, release 1.3's in
``runs/signoff_release_1_3.rst``, release 1.2's in ``runs/signoff_release_1_2.rst`` and release 1.1's in
``runs/signoff_release_1_1.rst``.

The IR items of the four runs, in full::

    qpc_slice drop/VDD: 0.25414 % (at most 0.8), 1.78 mV at u_bank0_hi.u_macro (5.26, 62.304)
    qpc_slice drop/VSS: 0.24457 % (at most 0.8), 1.71 mV at u_bank1_hi.u_macro (23.62, 61.92)
    qpc_slice_shift drop/VDD: 0.033 % (at most 0.8), 0.231 mV at u_log_hi.u_macro (78.7, 62.304)
    qpc_slice_shift drop/VSS: 0.031714 % (at most 0.8), 0.222 mV at u_bank1_hi.u_macro (23.62, 61.92)
    qpc_top drop/VDD: 0.85286 % (at most 1.6), 5.97 mV at rebuffer3978 (149.175, 98.01)
    qpc_top drop/VSS: 0.908 % (at most 1.6), 6.36 mV at load_slew13212 (149.121, 64.8)
    qpc_top_shift drop/VDD: 0.19186 % (at most 1.6), 1.34 mV at u_event_buffer.out_data[110]$_DFFE_PP_ (149.661, 99.63)
    qpc_top_shift drop/VSS: 0.16957 % (at most 1.6), 1.19 mV at load_slew12200 (149.202, 64.26)

The mutant survivors, as sign-off notes them::

    qpc_slice: survivor 5 (all): rtl/common/qpc_ring_node.sv:58: u_ring_node.snapshot[22] stuck at 0 (Yosys's $dff, pin Q, bit 22 of 160)
    qpc_slice: survivor 13 (all): rtl/slice/qpc_slice_pipeline.sv:532: bit 1 of the value after 'entry_version <= '0;' inverted, in the logic of u_pipeline.entry_version (Yosys's $mux, pin Y, bit 1 of 6)
    qpc_slice: survivor 17 (all): rtl/slice/qpc_slice_pipeline.sv:547: u_pipeline.f2_valid stuck at 1 as the condition of 'if (f2_valid) begin', in the logic of u_pipeline.c3_index
    qpc_slice: survivor 92 (control): rtl/slice/qpc_slice_pipeline.sv:508: u_pipeline.f2_resident stuck at 1 in 'f2_valid & f2_resident', in the logic of u_pipeline.context_write
    qpc_slice: survivor 102 (control): rtl/slice/qpc_slice_pipeline.sv:444: u_pipeline.r1_valid stuck at 1 as the condition of 'if (r1_valid) begin', in the logic of u_pipeline.f2_entry
    qpc_top: survivor 8 (all): rtl/common/qpc_clock_gate.sv:8: u_slice2.u_input_fifo.g_entry[0].u_gate.clk inverted at pin CLK of u_slice2.u_output_queue.g_entry[4].u_gate.u_icg
    qpc_top: survivor 13 (all): rtl/common/qpc_delay_line.sv:13: g_shift_delay[2].u_delay.tap[11] inverted at pin A of g_shift_delay[2].u_delay.g_stage[11].u_delay

Check lines and verdicts::

    $ signoff run signoff/qpc_slice.toml -j 8
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 19 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  lvs          7 of 7 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 319 s
    PASS  macros       7 of 7 items passed, 319 s
    PASS  parasitics   3 of 3 items passed, 321 s
    PASS  electrical   28 of 28 items passed, 322 s
    PASS  corners      14 of 14 items passed, 323 s
    PASS  slack        54 of 54 items passed, 323 s
    PASS  routing      6 of 6 items passed, 327 s
    PASS  rtl          6 of 6 items passed, 435 s
    PASS  crossings    7 of 7 items passed, 442 s
    PASS  bench        16 of 16 items passed, 701 s
    PASS  exceptions   3 of 3 items passed, 874 s
    PASS  constrained  26 of 26 items passed, 874 s
    PASS  clocks       18 of 18 items passed, 874 s
    PASS  sdc          30 of 30 items passed, 875 s
    PASS  power        4 of 4 items passed, 897 s
    PASS  drc          3 of 3 items passed, 919 s
    PASS  ir           2 of 2 items passed, 1002 s
    PASS  gatesim      24 of 24 items passed, 1108 s
    PASS  mutants      2 of 2 items passed, 1199 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    $ signoff run signoff/qpc_slice.toml -j 8 -D ir=shift --only power,ir --out build/signoff/qpc_slice_shift
    PASS  power        4 of 4 items passed, 373 s
    PASS  ir           2 of 2 items passed, 439 s
    SIGNOFF PARTIAL qpc_slice (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

    $ signoff run signoff/qpc_top.toml -j 8
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  macros       11 of 11 items passed, 149 s
    PASS  crossings    10 of 10 items passed, 241 s
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  parasitics   3 of 3 items passed, 308 s
    PASS  electrical   28 of 28 items passed, 311 s
    PASS  slack        60 of 60 items passed, 313 s
    PASS  corners      14 of 14 items passed, 314 s
    PASS  rtl          6 of 6 items passed, 318 s
    PASS  lvs          7 of 7 items passed, 382 s
    PASS  routing      6 of 6 items passed, 422 s
    PASS  bench        17 of 17 items passed, 743 s
    PASS  power        4 of 4 items passed, 744 s
    PASS  ir           2 of 2 items passed, 1091 s
    PASS  exceptions   3 of 3 items passed, 1204 s
    PASS  clocks       18 of 18 items passed, 1204 s
    PASS  constrained  26 of 26 items passed, 1205 s
    PASS  sdc          31 of 31 items passed, 1211 s
    PASS  gatesim      24 of 24 items passed, 1425 s
    PASS  mutants      2 of 2 items passed, 1892 s
    PASS  drc          3 of 3 items passed, 1948 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    $ signoff run signoff/qpc_top.toml -j 8 -D ir=shift --only power,ir --out build/signoff/qpc_top_shift
    PASS  power        5 of 5 items passed, 235 s
    PASS  ir           2 of 2 items passed, 552 s
    SIGNOFF PARTIAL qpc_top (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
