Release 1.3 sign-off summary
============================

Excerpt of the output of ``make signoff`` in run ``release-1.3`` (``runs/runs.csv``): commit 97d458c in a clean
checkout with an empty ``build/``, started on 2026-12-22. Each block is one sign-off run, cut to its check lines and its
verdict; the notes, which the records in ``runs/`` quote where they matter, are left out. Release 1.1's levels were
built but not signed off again in this run. The figures of both ECO configurations are in ``runs/signoff.csv``, whose
record check passed with them, the project's own checks in ``runs/own_checks.rst`` and the hand-off's checks in
``runs/handoff.rst``. ``make signoff`` ended with exit status 0 after 52 min 44 s. Release 1.2's summary, with the same
verdicts and figures, is in ``runs/signoff_release_1_2.rst``, and release 1.1's in ``runs/signoff_release_1_1.rst``.

The frozen figures of the ECO'd slice: cells_added 29, cells_removed 15, cells_resized 0, cells_moved 0,
nets_rerouted 85.

The IR items of the four runs, in full, equal to release 1.2's::

    qpc_slice_eco1 drop/VDD: 0.25414 % (at most 0.8), 1.78 mV at u_bank0_hi.u_macro (5.26, 62.304)
    qpc_slice_eco1 drop/VSS: 0.25429 % (at most 0.8), 1.78 mV at u_bank1_hi.u_macro (23.62, 61.92)
    qpc_slice_eco1_shift drop/VDD: 0.032857 % (at most 0.8), 0.23 mV at u_bank0_hi.u_macro (5.26, 62.304)
    qpc_slice_eco1_shift drop/VSS: 0.032857 % (at most 0.8), 0.23 mV at u_bank1_hi.u_macro (23.62, 61.92)
    qpc_top_eco1 drop/VDD: 0.96343 % (at most 1.6), 6.74 mV at clkbuf_0__5144_ (149.148, 68.85)
    qpc_top_eco1 drop/VSS: 1.2139 % (at most 1.6), 8.5 mV at clkbuf_0__5144_ (149.148, 69.12)
    qpc_top_eco1_shift drop/VDD: 0.18486 % (at most 1.6), 1.29 mV at load_slew12003 (148.716, 102.33)
    qpc_top_eco1_shift drop/VSS: 0.19243 % (at most 1.6), 1.35 mV at clkbuf_0__5144_ (149.148, 69.12)

Check lines and verdicts::

    $ signoff run signoff/qpc_slice_eco1.toml -j 8
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 9 s
    PASS  grid         7 of 7 items passed, 12 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  frozen       7 of 7 items passed, 33 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  macros       7 of 7 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  lvs          7 of 7 items passed, 57 s
    PASS  routing      6 of 6 items passed, 75 s
    PASS  crossings    7 of 7 items passed, 90 s
    PASS  rtl          6 of 6 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 98 s
    PASS  electrical   28 of 28 items passed, 98 s
    PASS  slack        54 of 54 items passed, 98 s
    PASS  corners      14 of 14 items passed, 98 s
    PASS  bench        16 of 16 items passed, 243 s
    PASS  coverage     3 of 3 items passed, 276 s
    PASS  constrained  26 of 26 items passed, 334 s
    PASS  clocks       18 of 18 items passed, 334 s
    PASS  exceptions   3 of 3 items passed, 334 s
    PASS  sdc          30 of 30 items passed, 334 s
    PASS  drc          3 of 3 items passed, 345 s
    PASS  power        4 of 4 items passed, 354 s
    PASS  ir           2 of 2 items passed, 374 s
    PASS  gatesim      24 of 24 items passed, 393 s
    PASS  mutants      2 of 2 items passed, 436 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpc_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    $ signoff run signoff/qpc_slice_eco1.toml -j 8 -D ir=shift --only power,ir --out build/signoff/qpc_slice_eco1_shift
    PASS  power        4 of 4 items passed, 125 s
    PASS  ir           2 of 2 items passed, 152 s
    SIGNOFF PARTIAL qpc_slice_eco1 (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

    $ signoff run signoff/qpc_top_eco1.toml -j 8
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 13 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  frozen       4 of 4 items passed, 28 s
    PASS  design       14 of 14 items passed, 31 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 71 s
    PASS  crossings    11 of 11 items passed, 118 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  electrical   28 of 28 items passed, 122 s
    PASS  slack        60 of 60 items passed, 122 s
    PASS  corners      14 of 14 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 123 s
    PASS  rtl          6 of 6 items passed, 144 s
    PASS  bench        17 of 17 items passed, 159 s
    PASS  lvs          7 of 7 items passed, 216 s
    PASS  macros       11 of 11 items passed, 276 s
    PASS  clocks       18 of 18 items passed, 310 s
    PASS  constrained  26 of 26 items passed, 311 s
    PASS  exceptions   3 of 3 items passed, 311 s
    PASS  sdc          31 of 31 items passed, 312 s
    PASS  routing      6 of 6 items passed, 354 s
    PASS  power        4 of 4 items passed, 410 s
    PASS  ir           2 of 2 items passed, 571 s
    PASS  gatesim      24 of 24 items passed, 591 s
    PASS  mutants      2 of 2 items passed, 864 s
    PASS  drc          3 of 3 items passed, 945 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpc_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

    $ signoff run signoff/qpc_top_eco1.toml -j 8 -D ir=shift --only power,ir --out build/signoff/qpc_top_eco1_shift
    PASS  power        5 of 5 items passed, 87 s
    PASS  ir           2 of 2 items passed, 208 s
    SIGNOFF PARTIAL qpc_top_eco1 (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
