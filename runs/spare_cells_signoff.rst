Spare cells in sign-off
=======================

The slice was built to GDS with its 24 spare groups, and the top around it with 42, both from the RTL of revision
2.0 on one layout thread. Sign-off ran on the slice with
``--only structure,equiv,rtl,placement,clocks,electrical,slack`` and separately with ``--only drc,lvs``, and on the
top with ``--only structure,equiv``. ``make check-place-slice``, ``make equiv-slice`` and ``make
check-spare-cells`` ran on the same layouts.

First run
---------

The first slice run stopped in structure, equiv and rtl before any comparison, because each tie cell and its net
had the same name and the netlist reader refuses that::

   ERROR: Cannot add cell `\spare_00_tie_0' because a signal with the same name was already created

The tie cells are now ``spare_GG_tielo_N`` and their nets ``spare_GG_tie_N``. The other four checks had passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Result
     - Spares
   * - ``qpc_slice``
     - structure
     - pass, 7 of 7
     - no constant output, unread input or undriven item from the spares
   * - ``qpc_slice``
     - equiv, rtl
     - pass, 6 of 6 each
     - 4,255 of 4,255 registers compared, the 24 spare flops not among them
   * - ``qpc_slice``
     - placement
     - pass, 4 of 4
     -
   * - ``qpc_slice``
     - clocks, electrical, slack
     - pass, 18, 28 and 54 items
     - setup slack 6.8 ps, hold slack 8.1 ps
   * - ``qpc_slice``
     - lvs
     - pass, 7 of 7
     - 0 of 17,703 nets open
   * - ``qpc_slice``
     - drc
     - pass, 0 violations
     - the deck ran on 36 of the die's 117 windows
   * - ``qpc_top``
     - structure, equiv
     - pass, 7 and 6 items
     -
   * - ``qpc_slice``
     - check-place-slice, equiv-slice
     - pass
     - equivalent with ``scan_en`` held at 0
   * - both
     - check-spare-cells
     - pass
     - every kind within 19.9 um (slice) and 17.2 um (top) of every logic cell

No ``[[allow]]`` or other entry was needed for the spares. The slice's die is 127.33 by 80.46 um (10,245 um2), and
its starting utilization with the spares counted is 53.0%.

Not run
-------

Power and IR, crossings, routing and the bench were not run with the spares in, nor was any check of the top
beyond structure, equiv and the own check. No layout of this revision without spares was built, so the slack
figures have no before value.
