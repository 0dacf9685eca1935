Release sign-off summary
========================

Excerpt of the output of ``make signoff`` in run ``release-1.1`` (``runs/runs.csv``): commit 4042fb8 in a clean
checkout with an empty ``build/``, on 2026-12-21. Each block is one sign-off run, cut to its check lines and its
verdict; the notes, which the records in ``runs/`` quote where they matter, are left out, and so is the partial run
of the top's layout checks that precedes its whole run. The figures of both levels are in ``runs/signoff.csv``, the
project's own checks in ``runs/own_checks.rst`` and the hand-off's read-back in ``runs/handoff.rst``. ``make
signoff`` ended with exit status 0 after 1 h 8 min. Release 1.0's summary is in ``runs/signoff_release_1_0.rst``.

The IR items of the four runs, in full::

    qpc_slice drop/VDD: 0.25414 % (at most 0.8), 1.78 mV at u_bank0_hi.u_macro (5.26, 62.304)
    qpc_slice drop/VSS: 0.25429 % (at most 0.8), 1.78 mV at u_bank1_hi.u_macro (23.62, 61.92)
    qpc_slice_shift drop/VDD: 0.032857 % (at most 0.8), 0.23 mV at u_bank0_hi.u_macro (5.26, 62.304)
    qpc_slice_shift drop/VSS: 0.032857 % (at most 0.8), 0.23 mV at u_bank1_hi.u_macro (23.62, 61.92)
    qpc_top drop/VDD: 0.96343 % (at most 1.6), 6.74 mV at clkbuf_0__5144_ (149.148, 68.85)
    qpc_top drop/VSS: 1.2139 % (at most 1.6), 8.5 mV at clkbuf_0__5144_ (149.148, 69.12)
    qpc_top_shift drop/VDD: 0.18486 % (at most 1.6), 1.29 mV at load_slew12003 (148.716, 102.33)
    qpc_top_shift drop/VSS: 0.19243 % (at most 1.6), 1.35 mV at clkbuf_0__5144_ (149.148, 69.12)

Check lines and verdicts::

    $ signoff run signoff/qpc_slice.toml -j 8
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 13 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  macros       7 of 7 items passed, 53 s
    PASS  crossings    7 of 7 items passed, 65 s
    PASS  lvs          7 of 7 items passed, 84 s
    PASS  rtl          6 of 6 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  routing      6 of 6 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 207 s
    PASS  parasitics   3 of 3 items passed, 255 s
    PASS  electrical   28 of 28 items passed, 255 s
    PASS  bench        16 of 16 items passed, 256 s
    PASS  slack        54 of 54 items passed, 256 s
    PASS  corners      14 of 14 items passed, 256 s
    PASS  power        4 of 4 items passed, 435 s
    PASS  drc          3 of 3 items passed, 481 s
    PASS  exceptions   3 of 3 items passed, 499 s
    PASS  clocks       18 of 18 items passed, 499 s
    PASS  constrained  26 of 26 items passed, 499 s
    PASS  ir           2 of 2 items passed, 500 s
    PASS  sdc          30 of 30 items passed, 500 s
    PASS  gatesim      24 of 24 items passed, 570 s
    PASS  mutants      2 of 2 items passed, 624 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    $ signoff run signoff/qpc_slice.toml -j 8 -D ir=shift --only power,ir --out build/signoff/qpc_slice_shift
    PASS  power        4 of 4 items passed, 183 s
    PASS  ir           2 of 2 items passed, 229 s
    figures: power_mw=9.8517
    SIGNOFF PARTIAL qpc_slice (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, s...

    $ signoff run signoff/qpc_top.toml -j 8
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  design       14 of 14 items passed, 31 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  rtl          6 of 6 items passed, 124 s
    PASS  parasitics   3 of 3 items passed, 127 s
    PASS  electrical   28 of 28 items passed, 135 s
    PASS  slack        60 of 60 items passed, 135 s
    PASS  crossings    11 of 11 items passed, 136 s
    PASS  corners      14 of 14 items passed, 136 s
    PASS  bench        17 of 17 items passed, 140 s
    PASS  macros       11 of 11 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 170 s
    PASS  lvs          7 of 7 items passed, 259 s
    PASS  clocks       18 of 18 items passed, 342 s
    PASS  constrained  26 of 26 items passed, 342 s
    PASS  exceptions   3 of 3 items passed, 342 s
    PASS  sdc          31 of 31 items passed, 345 s
    PASS  routing      6 of 6 items passed, 426 s
    PASS  power        4 of 4 items passed, 445 s
    PASS  ir           2 of 2 items passed, 583 s
    PASS  gatesim      24 of 24 items passed, 612 s
    PASS  mutants      2 of 2 items passed, 899 s
    PASS  drc          3 of 3 items passed, 967 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS qpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    $ signoff run signoff/qpc_top.toml -j 8 -D ir=shift --only power,ir --out build/signoff/qpc_top_shift
    PASS  power        5 of 5 items passed, 83 s
    PASS  ir           2 of 2 items passed, 200 s
    figures: power_mw=18.553
    SIGNOFF PARTIAL qpc_top (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, siz...
