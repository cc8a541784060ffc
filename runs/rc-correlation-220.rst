rc-correlation-220: wire parasitics of the estimate against the extraction
===========================================================================

Run grid-220 closes setup at SS on global-route parasitics (worst slack
-11.7 ps) but misses by 71.9 ps on the final extraction, with the worst paths
in the register file's read-address tree in ``u_farrow/u_history``. This
record compares the platform's per-layer wire values, which placement and
global routing use, with the OpenRCX extraction of the same run, and fits new
values. They are in ``flow/layer_rc.tcl``, which is meant to be sourced after
the platform's ``setRC.tcl``.

How it was measured
-------------------

All figures come from a read-only copy of run grid-220: ``5_1_grt.odb``
(global routes, read back from its guides), ``6_final.odb`` (detailed routes)
and ``6_final.spef``. The SPEF has one extraction corner (``X``, from
``rcx_patterns.rules``), which the flow uses for both timing corners. Its
header says ``PIN_CAP NONE``, and each ``*D_NET`` total equals the sum of its
ground and coupling entries to within 6e-6, so the totals hold wire
capacitance only. Pin capacitance therefore needs no term in the fit, and a
fit with a term per pin gives -0.02 fF per pin. Coupling is 53% of the
extracted wire capacitance.

You reproduce everything with::

   openroad -exit -no_splash -threads 4 scripts/rc_correlation.tcl

which runs each stage in its own session and writes into
``build/rc-correlation`` in about 9 minutes. The stages are listed below.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
   * - ``routed``
     - Decodes the wires of the 89,924 signal nets of ``6_final.odb``
       (``dbWireDecoder``) into length per layer and cut count per via layer.
       On every 997th net the decoding is compared with
       ``report_wire_length -detailed_route`` (worst 0.22 um, same via count).
   * - ``global``
     - Writes the platform's global-route and placement estimates as SPEF
       (``estimate_parasitics -spef_file``) and the router's per-net lengths.
   * - ``unit``
     - Estimates once per layer and via layer with 1 on that layer and 1e-10
       elsewhere, which gives the length and via count per layer that the
       estimate itself multiplies. Weighted by the platform values they rebuild
       the platform estimate of every net to within 5e-6.
   * - ``timing-extracted``
     - Times ``6_final.odb`` with ``6_final.spef`` at SS and takes the 100
       worst setup endpoints and the 516 nets on their paths.
   * - ``fit``
     - ``scripts/rc_correlation.py``: least squares over the 34,787 signal
       nets with over 1 um of routed wire. It writes ``layer_rc.tcl``, of
       which ``flow/layer_rc.tcl`` is a copy.
   * - ``timing-estimated``
     - Times the same endpoints on ``5_1_grt.odb`` with the platform values,
       the detailed-length fit and the chosen values.
   * - ``compare``
     - Per-net ratios and the slack gaps.

Timing reads the project SDC in mode ``func`` with the clock tree built and
the SS libraries of ``scripts/corner_libraries.tcl``, as the register-file
read-slack check does. The SDC read was the working copy, which adds a
clock-path transition limit to the committed one. With the platform values it
gives the flow's -11.71 ps on ``5_1_grt.odb`` and -71.93 ps on the
extraction.

Length on each layer
--------------------

The estimate does not place wire on the layers where the detailed router
does. On the fitted nets it counts almost twice the routed M2 length and
1.83 V1 vias per pin (312,775 for 170,583 pins), and it misses a quarter of
the M4 length and most of the upper vias:

.. list-table::
   :header-rows: 1

   * - Layer
     - Detailed (um)
     - Estimate (um)
     - Detailed over estimate
   * - M2
     - 84,770
     - 165,277
     - 0.51
   * - M3
     - 138,035
     - 130,873
     - 1.05
   * - M4
     - 94,799
     - 69,853
     - 1.36
   * - M5
     - 34,187
     - 30,044
     - 1.14
   * - M6
     - 20,004
     - 16,926
     - 1.18
   * - M7
     - 2,879
     - 2,681
     - 1.07

Over whole nets the detailed length is 0.79 of the estimate's (median), and
0.98 for the 4,423 nets of at least 20 um. ``report_wire_length
-global_route`` counts other lengths (M3 178,973 um) and does not rebuild the
estimate (median 0.89, 5% to 95% from 0.72 to 1.17), so the fit uses the
estimate's own lengths from the ``unit`` stage. The detailed route has
142,359 V1, 337,161 V2 and 111,841 V3 cuts, against 312,775, 145,997 and
25,233 vias in the estimate.

Values per layer
----------------

On detailed lengths, the extraction is linear per layer: resistance fits
with R² 1.0000 and capacitance with R² 0.987. The capacitance of M3 to M7 is
11% to 20% above the platform's, and the resistance of M2 is 36% and of M3
14% below it. The chosen values are fitted instead on the lengths that the estimate
sees, so that they also carry the router's detour and layer changes (R² 0.970
for capacitance, 0.973 for resistance). M2 comes out low because the estimate
counts twice its length. A fit on the nets of at least 20 um alone gives
capacitances within 0.008 fF/um of the chosen ones.

.. list-table::
   :header-rows: 1

   * - Layer
     - C platform (fF/um)
     - C extracted, detailed lengths
     - C chosen
     - R platform (ohm/um)
     - R extracted, detailed lengths
     - R chosen
   * - M2
     - 0.1845
     - 0.1742
     - 0.1193
     - 46.23
     - 29.72
     - 32.74
   * - M3
     - 0.1540
     - 0.1715
     - 0.1983
     - 36.33
     - 31.30
     - 46.80
   * - M4
     - 0.1894
     - 0.2124
     - 0.2223
     - 20.31
     - 18.00
     - 26.42
   * - M5
     - 0.1716
     - 0.2052
     - 0.2034
     - 19.30
     - 18.97
     - 21.77
   * - M6
     - 0.1761
     - 0.2053
     - 0.1986
     - 11.86
     - 11.86
     - 11.88
   * - M7
     - 0.1470
     - 0.1716
     - 0.1737
     - 12.53
     - 12.49
     - 13.21

Via resistance per cut fits at 2% to 4% above the platform's (V1 to V3
17.6 to 17.8 ohm, V4 and V5 12.3 and 12.2 ohm, V6 8.5 ohm). A free value per
via layer on the estimate's via counts is ill-conditioned (V5 comes out at
-0.01 ohm), so the chosen via values are the per-cut values times one fitted
factor, 0.728 (V1 to V3 12.8 to 12.9 ohm, V4 and V5 8.9 ohm, V6 6.2 ohm). The
factor is below 1 because the estimate has twice the routed V1 count.

The placement estimate's ``set_wire_rc -signal`` fits at 47.32 ohm/um and
0.2036 fF/um against the platform's 32.32 ohm/um and 0.1733 fF/um. Its
resistance absorbs the vias, which carry 53% of the extracted resistance of
the fitted nets.

Per-net parasitics
------------------

The table gives extracted over estimated values per net, as the median and,
in parentheses, as the ratio of the sums over the set.

.. list-table::
   :header-rows: 1

   * - Nets
     - Quantity
     - Platform, median (summed)
     - Chosen, median (summed)
   * - 516 on the worst 100 paths
     - capacitance
     - 0.979 (1.141)
     - 0.964 (1.061)
   * - 516 on the worst 100 paths
     - resistance
     - 0.875 (0.998)
     - 0.958 (1.025)
   * - 2,000 random, over 1 um
     - capacitance
     - 0.783 (0.948)
     - 0.890 (0.963)
   * - 2,000 random, over 1 um
     - resistance
     - 0.809 (0.885)
     - 0.957 (0.992)

On most random nets the estimate stays high (median ratio 0.89), because
least squares on absolute values is weighted by the long nets, and the sums
agree to 4%. What is left on the critical nets is regional. The 1,652 nets of at least 20 um in
``u_farrow/u_history`` have 0.202 fF per routed um and 60% coupling, against
0.171 fF/um and 53% on the 2,771 such nets elsewhere, so they stay 7% above
the chosen estimate while the rest fall 10% below it. The read-address nets
``net8136``, ``net8108`` and ``net6817`` (34 to 38 pins, 39 to 48 fF
extracted) are 32%, 21% and 17% above it.

Slack on the worst 100 endpoints
--------------------------------

Setup slack at SS on the 100 worst endpoints of the extraction, with
``5_1_grt.odb`` estimated and ``6_final.odb`` extracted. The gap is estimate
minus extraction, so a positive gap is optimistic. The extracted worst slack
is -71.9 ps.

.. list-table::
   :header-rows: 1

   * - Estimate and values
     - Mean gap (ps)
     - Mean abs. gap (ps)
     - Max abs. gap (ps)
     - Worst slack (ps)
     - Optimistic endpoints
   * - Global route, platform
     - 49.2
     - 50.0
     - 94.4
     - -11.7
     - 97
   * - Global route, detailed-length fit
     - 33.5
     - 35.7
     - 81.7
     - -15.7
     - 85
   * - Global route, chosen
     - 21.0
     - 24.8
     - 71.1
     - -28.8
     - 82
   * - Placement, platform
     - 99.2
     - 99.2
     - 167.1
     - 26.6
     - 100
   * - Placement, chosen ``set_wire_rc``
     - 17.2
     - 30.8
     - 92.1
     - -65.6
     - 63

The chosen values cut the mean gap of the global-route estimate from 49 to
21 ps. On the 93 endpoints in ``u_farrow/u_history`` the mean gap falls from
52 to 22 ps, and on the 7 others from 10 to 6 ps. The largest remaining gap,
71 ps at ``read_data0[0]``, does not change with the values. At
``u_farrow/beat_phase[11]``, outside the register file, the gap grows from
39 to 63 ps. Per-layer values cannot remove
the regional excess of the read-address tree. Even with the chosen values,
repair at global route needs about 25 ps more setup margin on these paths,
or a tree with shorter nets.

Not checked
-----------

The values were fitted and tested on the same run, and no other run or
placement was tried. Only SS was timed, and the extraction has a single corner. Clock
nets were left out of the fit, and ``set_wire_rc -clock`` and M1 keep the
platform's values. M5 now has a higher value, so ``flow/grt_pre.tcl``'s
``set_wire_rc -clock -layer M5`` gives a larger clock estimate. The new
``set_wire_rc -signal`` was timed only on the placement of ``5_1_grt.odb``,
not in global placement or placement repair. No flow stage was run with
``flow/layer_rc.tcl``.
