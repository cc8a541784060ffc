place-220: the new outline and the placement repair
===================================================

This run takes the RTL with the separate reset leaves through detailed
placement on the outline that is now the flow's default: a core of
220.32 x 108.0 um (4080 sites by 400 rows), so a die of 224.64 x 112.32 um at
exactly 2:1. Synthesis gives 82,470 cells and 12,065.8 um^2. You repeat it
with:

.. code-block:: sh

   make place

The unit regions steer global placement and are released afterwards, as
accepted for this design. Global placement ended at an overflow of 0.0996 and
the scan swap and stitching behaved as in run place-221:

.. code-block:: text

   [INFO FLW-0902] swapped 13508 flops for scan flops
   [INFO FLW-0922] stitching 13508 scan flops into 8 chains
   [INFO FLW-0951] released 11 unit regions

Placement repair then stopped far from closure:

.. code-block:: text

   [INFO RSZ-0094] Found 10472 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -49.83
   tns max -26502.02

Two causes were found in the paths.

Nearly every violating endpoint was the SE pin of a scan flop. In the flow's
own SDC mode ``scan_en`` is free, so its 400 ps input delay and the buffer tree
to 13,508 SE pins were timed at the functional period, and repair spent its
effort on a path that sign-off times only in shift mode at 5.0 ns. The flow
mode now gives paths from ``scan_en`` six functional cycles for setup
(4.88 ns, inside the shift period) and keeps hold at the same edge. Sign-off
never sees this branch of the SDC.

The second cause is the legalization after the repair. The repaired database
was legalized, improved and mirrored in steps with 4 threads
(the same commands as the detailed placement stage):

.. list-table::
   :header-rows: 1

   * - step
     - WNS at SS (ps)
     - TNS (ps)
   * - repaired, not legal (3_4)
     - -49.8
     - -26,502
   * - ``detailed_placement``
     - -113.2
     - -27,451
   * - ``improve_placement``
     - -56.0
     - -37,627
   * - ``optimize_mirroring``
     - -56.2
     - -36,958

Legalization raised the wire length by 15% (329,375 to 379,759 um) and cost
63 ps on the repaired paths, the worst in ``u_subbank/slot[0].u_filter``. That
is the loss seen as -66 ps in run place-221. ``flow/repair_place.tcl`` now
legalizes before the repair and again after it. The second legalization moved
the repair's own edits by 0.0 um on average and left the wire length
unchanged, and the run that followed (route-220) gave:

.. code-block:: text

   [INFO RSZ-0094] Found 23 endpoints with setup violations.
   worst slack max 0.97
   tns max 0.00

Detailed placement then ended at +7.2 ps with no negative slack and hold at
-9.9 ps before the tree, at 54.9% utilization (82,906 instances,
13,051 um^2).

Not checked: the first run's clock tree, which was stopped with the placement.
