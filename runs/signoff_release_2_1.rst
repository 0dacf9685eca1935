Release 2.1 sign-off summary
============================

Excerpt of the output of ``make signoff`` in run ``release-2.1`` (``runs/runs.csv``): commit 99cb44d in a clean
checkout with an empty ``build/``, started on 2026-12-23. Each block is one sign-off run, cut to its check lines and
its verdict; the notes are left out. Both levels were built from the RTL in the same run. The project's own checks
are in ``runs/own_checks.rst`` and ``runs/release_2_1.rst``, and the hand-off's checks in ``runs/handoff.rst``.
``make signoff`` ended with exit status 0 after 71 min 37 s. The first release run, of b29f53e, gave the same check
lines and figures. Release 2.0's summary is in ``runs/signoff_release_2_0.rst``, release 1.3's in
``runs/signoff_release_1_3.rst``, release 1.2's in ``runs/signoff_release_1_2.rst`` and release 1.1's in
``runs/signoff_release_1_1.rst``.

The IR items of the four runs, in full::

    qpc_slice drop/VDD: 0.25414 % (at most 0.8), 1.78 mV at u_bank0_hi.u_macro (5.26, 62.304)
    qpc_slice drop/VSS: 0.24457 % (at most 0.8), 1.71 mV at u_bank1_hi.u_macro (23.62, 61.92)
    qpc_slice_shift drop/VDD: 0.033 % (at most 0.8), 0.231 mV at u_log_hi.u_macro (78.7, 62.304)
    qpc_slice_shift drop/VSS: 0.031714 % (at most 0.8), 0.222 mV at u_bank1_hi.u_macro (23.62, 61.92)
    qpc_top drop/VDD: 0.82571 % (at most 1.6), 5.78 mV at rebuffer5440 (149.148, 96.39)
    qpc_top drop/VSS: 0.93029 % (at most 1.6), 6.51 mV at load_slew12298 (149.148, 65.34)
    qpc_top_shift drop/VDD: 0.18271 % (at most 1.6), 1.28 mV at load_slew13065 (149.121, 102.33)
    qpc_top_shift drop/VSS: 0.16286 % (at most 1.6), 1.14 mV at load_slew12298 (149.148, 65.34)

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
    PASS  lock         3 of 3 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 10 s
    PASS  grid         7 of 7 items passed, 13 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  lvs          7 of 7 items passed, 51 s
    PASS  crossings    7 of 7 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 61 s
    PASS  rtl          6 of 6 items passed, 116 s
    PASS  routing      6 of 6 items passed, 147 s
    PASS  bench        16 of 16 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 149 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  electrical   28 of 28 items passed, 153 s
    PASS  slack        54 of 54 items passed, 153 s
    PASS  corners      14 of 14 items passed, 153 s
    PASS  macros       7 of 7 items passed, 180 s
    PASS  constrained  26 of 26 items passed, 262 s
    PASS  clocks       18 of 18 items passed, 262 s
    PASS  exceptions   3 of 3 items passed, 262 s
    PASS  sdc          30 of 30 items passed, 262 s
    PASS  drc          3 of 3 items passed, 302 s
    PASS  power        4 of 4 items passed, 359 s
    PASS  ir           2 of 2 items passed, 383 s
    PASS  gatesim      24 of 24 items passed, 407 s
    PASS  mutants      2 of 2 items passed, 465 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    $ signoff run signoff/qpc_slice.toml -j 8 -D ir=shift --only power,ir --out build/signoff/qpc_slice_shift
    PASS  power        4 of 4 items passed, 152 s
    PASS  ir           2 of 2 items passed, 182 s
    SIGNOFF PARTIAL qpc_slice (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenn

    $ signoff run signoff/qpc_top.toml -j 8
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  crossings    10 of 10 items passed, 93 s
    PASS  rtl          6 of 6 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  electrical   28 of 28 items passed, 152 s
    PASS  corners      14 of 14 items passed, 152 s
    PASS  slack        60 of 60 items passed, 152 s
    PASS  lvs          7 of 7 items passed, 160 s
    PASS  routing      6 of 6 items passed, 171 s
    PASS  macros       11 of 11 items passed, 260 s
    PASS  bench        17 of 17 items passed, 265 s
    PASS  coverage     3 of 3 items passed, 274 s
    PASS  clocks       18 of 18 items passed, 513 s
    PASS  constrained  26 of 26 items passed, 513 s
    PASS  exceptions   3 of 3 items passed, 513 s
    PASS  sdc          31 of 31 items passed, 514 s
    PASS  power        4 of 4 items passed, 592 s
    PASS  gatesim      24 of 24 items passed, 644 s
    PASS  ir           2 of 2 items passed, 694 s
    PASS  mutants      2 of 2 items passed, 842 s
    PASS  drc          3 of 3 items passed, 861 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    $ signoff run signoff/qpc_top.toml -j 8 -D ir=shift --only power,ir --out build/signoff/qpc_top_shift
    PASS  power        5 of 5 items passed, 108 s
    PASS  ir           2 of 2 items passed, 240 s
    SIGNOFF PARTIAL qpc_top (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna,
