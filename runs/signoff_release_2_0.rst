Release 2.0 sign-off summary
============================

Excerpt of the output of ``make signoff`` in run ``release-2.0`` (``runs/runs.csv``): commit 14060f3 in a clean
checkout with an empty ``build/``, started on 2026-12-22. Each block is one sign-off run, cut to its check lines and
its verdict; the notes, which ``runs/release_2_0.rst`` quotes where they matter, are left out. Both levels were built
from the RTL in the same run. The project's own checks are in ``runs/own_checks.rst`` and ``runs/release_2_0.rst``,
and the hand-off's checks in ``runs/handoff.rst``. ``make signoff`` ended with exit status 0 after 72 min 46 s.
Release 1.3's summary is in ``runs/signoff_release_1_3.rst``, release 1.2's in ``runs/signoff_release_1_2.rst`` and
release 1.1's in ``runs/signoff_release_1_1.rst``.

The IR items of the four runs, in full::

    qpc_slice drop/VDD: 0.305 % (at most 0.8), 2.13 mV at u_log_lo.u_macro_clock_buffer (84.51, 33.75)
    qpc_slice drop/VSS: 0.27871 % (at most 0.8), 1.95 mV at u_log_lo.u_macro_clock_buffer (84.51, 34.02)
    qpc_slice_shift drop/VDD: 0.037857 % (at most 0.8), 0.265 mV at u_log_lo.u_macro_clock_buffer (84.51, 33.75)
    qpc_slice_shift drop/VSS: 0.034571 % (at most 0.8), 0.242 mV at u_log_lo.u_macro_clock_buffer (84.51, 34.02)
    qpc_top drop/VDD: 0.86914 % (at most 1.6), 6.08 mV at clkbuf_0__5144_ (131.436, 75.87)
    qpc_top drop/VSS: 0.88729 % (at most 1.6), 6.21 mV at load_slew12892 (149.121, 65.34)
    qpc_top_shift drop/VDD: 0.19686 % (at most 1.6), 1.38 mV at load_slew12945 (149.121, 103.41)
    qpc_top_shift drop/VSS: 0.17114 % (at most 1.6), 1.2 mV at clkbuf_0__5153_ (149.58, 79.92)

Check lines and verdicts::

    $ signoff run signoff/qpc_slice.toml -j 8
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 8 s
    PASS  grid         7 of 7 items passed, 11 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  design       14 of 14 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 42 s
    PASS  lvs          7 of 7 items passed, 48 s
    PASS  rtl          6 of 6 items passed, 78 s
    PASS  routing      6 of 6 items passed, 136 s
    PASS  macros       7 of 7 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  parasitics   3 of 3 items passed, 202 s
    PASS  electrical   28 of 28 items passed, 203 s
    PASS  slack        54 of 54 items passed, 203 s
    PASS  corners      14 of 14 items passed, 203 s
    PASS  crossings    7 of 7 items passed, 215 s
    PASS  bench        16 of 16 items passed, 309 s
    PASS  constrained  26 of 26 items passed, 309 s
    PASS  clocks       18 of 18 items passed, 309 s
    PASS  exceptions   3 of 3 items passed, 309 s
    PASS  sdc          30 of 30 items passed, 310 s
    PASS  drc          3 of 3 items passed, 363 s
    PASS  power        4 of 4 items passed, 380 s
    PASS  ir           2 of 2 items passed, 416 s
    PASS  gatesim      24 of 24 items passed, 448 s
    PASS  mutants      2 of 2 items passed, 492 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    $ signoff run signoff/qpc_slice.toml -j 8 -D ir=shift --only power,ir --out build/signoff/qpc_slice_shift
    PASS  power        4 of 4 items passed, 163 s
    PASS  ir           2 of 2 items passed, 203 s
    SIGNOFF PARTIAL qpc_slice (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenn

    $ signoff run signoff/qpc_top.toml -j 8
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  crossings    10 of 10 items passed, 106 s
    PASS  parasitics   3 of 3 items passed, 136 s
    PASS  electrical   28 of 28 items passed, 137 s
    PASS  slack        60 of 60 items passed, 139 s
    PASS  corners      14 of 14 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  lvs          7 of 7 items passed, 172 s
    PASS  rtl          6 of 6 items passed, 183 s
    PASS  bench        17 of 17 items passed, 215 s
    PASS  macros       11 of 11 items passed, 218 s
    PASS  routing      6 of 6 items passed, 262 s
    PASS  power        4 of 4 items passed, 299 s
    PASS  clocks       18 of 18 items passed, 375 s
    PASS  constrained  26 of 26 items passed, 376 s
    PASS  exceptions   3 of 3 items passed, 376 s
    PASS  sdc          31 of 31 items passed, 378 s
    PASS  ir           2 of 2 items passed, 431 s
    PASS  gatesim      24 of 24 items passed, 606 s
    PASS  mutants      2 of 2 items passed, 785 s
    PASS  drc          3 of 3 items passed, 853 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    $ signoff run signoff/qpc_top.toml -j 8 -D ir=shift --only power,ir --out build/signoff/qpc_top_shift
    PASS  power        5 of 5 items passed, 102 s
    PASS  ir           2 of 2 items passed, 240 s
    SIGNOFF PARTIAL qpc_top (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna,
