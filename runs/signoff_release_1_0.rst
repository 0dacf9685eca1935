Release 1.0 sign-off summary
============================

Excerpt of the output of ``make signoff`` in run ``release-1.0`` (``runs/runs.csv``): commit df96460 in a clean
checkout with an empty ``build/``, on 2026-12-21. Each block is one sign-off run, cut to its check lines and its
verdict; the notes, which the records in ``runs/`` quote where they matter, are left out. The figures of both
levels are in ``runs/signoff.csv``, the project's own checks in ``runs/own_checks.rst`` and the hand-off's
read-back in ``runs/handoff.rst``. ``make signoff`` ended with exit status 0 after 1 h 37 min.

The IR items of the four runs, in full::

    qpc_slice drop/VDD: 0.29629 % (at most 0.8), 2.07 mV at u_bank2_lo.u_macro_clock_buffer (47.79, 33.75)
    qpc_slice drop/VSS: 0.26471 % (at most 0.8), 1.85 mV at u_bank2_lo.u_macro_clock_buffer (47.79, 33.48)
    qpc_slice_shift drop/VDD: 0.038857 % (at most 0.8), 0.272 mV at u_bank2_lo.u_macro_clock_buffer (47.79, 33.75)
    qpc_slice_shift drop/VSS: 0.033857 % (at most 0.8), 0.237 mV at u_bank2_lo.u_macro_clock_buffer (47.79, 33.48)
    qpc_top drop/VDD: 0.77857 % (at most 1.6), 5.45 mV at load_slew10752 (190.971, 96.39)
    qpc_top drop/VSS: 0.83857 % (at most 1.6), 5.87 mV at clkbuf_4_2__f__5144_ (150.39, 61.02)
    qpc_top_shift drop/VDD: 0.15371 % (at most 1.6), 1.08 mV at load_slew13406 (150.282, 96.39)
    qpc_top_shift drop/VSS: 0.153 % (at most 1.6), 1.07 mV at clkbuf_leaf_4_g_landing_2__u_landing_fifo__0007_ (187.326, 79.92)

Check lines and verdicts::

    $ signoff run signoff/qpc_slice.toml -j 8
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 13 s
    PASS  grid         7 of 7 items passed, 17 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  lvs          7 of 7 items passed, 88 s
    PASS  crossings    7 of 7 items passed, 94 s
    PASS  rtl          6 of 6 items passed, 125 s
    PASS  parasitics   3 of 3 items passed, 146 s
    PASS  electrical   28 of 28 items passed, 147 s
    PASS  slack        54 of 54 items passed, 147 s
    PASS  corners      14 of 14 items passed, 147 s
    PASS  routing      6 of 6 items passed, 240 s
    PASS  bench        16 of 16 items passed, 259 s
    PASS  equiv        6 of 6 items passed, 293 s
    PASS  macros       7 of 7 items passed, 298 s
    PASS  coverage     3 of 3 items passed, 318 s
    PASS  exceptions   3 of 3 items passed, 373 s
    PASS  constrained  26 of 26 items passed, 374 s
    PASS  clocks       18 of 18 items passed, 374 s
    PASS  sdc          30 of 30 items passed, 374 s
    PASS  power        4 of 4 items passed, 456 s
    PASS  ir           2 of 2 items passed, 497 s
    PASS  drc          3 of 3 items passed, 512 s
    PASS  gatesim      24 of 24 items passed, 558 s
    PASS  mutants      2 of 2 items passed, 628 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    $ signoff run signoff/qpc_slice.toml -j 8 -D ir=shift --only power,ir --out build/signoff/qpc_slice_shift
    PASS  power        4 of 4 items passed, 204 s
    PASS  ir           2 of 2 items passed, 264 s
    figures: power_mw=9.9455
    SIGNOFF PARTIAL qpc_slice (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim,...

    $ signoff run signoff/qpc_top.toml -j 8
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 167 s
    PASS  parasitics   3 of 3 items passed, 202 s
    PASS  electrical   28 of 28 items passed, 206 s
    PASS  slack        60 of 60 items passed, 209 s
    PASS  rtl          6 of 6 items passed, 212 s
    PASS  corners      14 of 14 items passed, 213 s
    PASS  bench        17 of 17 items passed, 234 s
    PASS  crossings    11 of 11 items passed, 236 s
    PASS  coverage     3 of 3 items passed, 251 s
    PASS  macros       11 of 11 items passed, 264 s
    PASS  lvs          7 of 7 items passed, 349 s
    PASS  power        4 of 4 items passed, 384 s
    PASS  clocks       18 of 18 items passed, 466 s
    PASS  constrained  26 of 26 items passed, 466 s
    PASS  exceptions   3 of 3 items passed, 466 s
    PASS  sdc          31 of 31 items passed, 469 s
    PASS  routing      6 of 6 items passed, 510 s
    PASS  ir           2 of 2 items passed, 569 s
    PASS  gatesim      24 of 24 items passed, 714 s
    OPEN  mutants      1 of 2 items passed, 1286 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1471 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN qpc_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

    $ signoff run signoff/qpc_top.toml -j 8 -D ir=shift --only power,ir --out build/signoff/qpc_top_shift
    PASS  power        5 of 5 items passed, 122 s
    PASS  ir           2 of 2 items passed, 296 s
    figures: power_mw=18.96
    SIGNOFF PARTIAL qpc_top (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, s...
