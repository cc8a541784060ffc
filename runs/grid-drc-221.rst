grid-drc-221: the power grid against the kit's via rules
========================================================

This run streams the floorplan of run place-221 to GDS with only the macros,
the taps and the power grid, and runs the M4 to V9 rules of the platform's
KLayout deck (``platforms/asap7/drc/asap7.lydrc``) on it. The whole deck did
not finish within 25 minutes on the flat grid, so the upper rules were run on
their own, which took 17 s. The grid uses the cut pitches of ``flow/pdn.tcl``:
0.078 um between M6 and M7 and 0.114 um between M8 and M9.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
   * - V6.S.1-2-3 and V8.S.1-2 (cut spacing)
     - 0
   * - V4.M5.AUX.2
     - 2
   * - V5.M6.AUX.2
     - 2
   * - V6.M7.AUX.2
     - 28
   * - V7.M8.AUX.2
     - 147

The deck reports each marker once for each via definition, so the counts are
those of the via arrays, not of their placements. The AUX.2 rules want a via
exactly as wide as the metal above it, which no cut in a wide strap can be.
V4 and V5 arrays of the stock M5 and M6 grid break them too. The V6 and V7
markers come from the straps on M7 and M8, which a stock block does not have,
so whether sign-off counts them as a new class of error is open until the
first routed GDS.

Not checked: the lower layers, and everything that routing adds.
