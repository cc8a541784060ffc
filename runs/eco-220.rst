ECO eco-220
===========

The routed-database ECO (``make eco``, ``flow/eco.tcl``) on run grid-220,
made incremental. It repairs timing and slew on the final extraction, locks
every unchanged cell while the new and resized ones are legalized, and
unroutes only the nets whose pins changed, between ``global_route
-start_incremental`` and ``-end_incremental``. It stops before routing when
those nets exceed 1% of the signal nets, and after a pin without access point
(DRT-1231) it unroutes only the net of the pin that the router names and
routes again, at most four times. Four threads, in a work area of its own
with grid-220's results linked in.

Repair and unroute
------------------

.. code-block:: text

   worst slack max -71.93      (before)
   [INFO RSZ-0038] Inserted 88 buffers in 79 nets.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   worst slack max 10.08       (after, estimated)
   [INFO FLW-0957] 91853 unchanged cells locked for legalization
   [INFO FLW-0951] 108 new cells, 62 resized, 16 moved
   [INFO FLW-0953] 317 nets to reroute, limit 915 (1% of 91568 signal nets)

The legalizer moved cells 99.6 um in all and 4.0 um at most. The earlier
version of the stage unrouted 6,146 nets, with every net of the cells beside
a moved one. The after-repair slack is optimistic, since the changed nets
have no wire parasitics then (EST-0027).

Routing
-------

Routing did not finish. Each attempt reran pin access and swept the whole
die, about 27 to 30 minutes an iteration at four threads and 32.5 GB at its
peak:

.. list-table::
   :header-rows: 1

   * - attempt
     - iteration 0 markers
     - iteration 1 markers
     - end
   * - 1
     - stopped at 50%
     -
     - DRT-1231 on ``u_farrow/u_history/word\[30\]\[17\]$_DFFE_PP_/SE``
   * - 2
     - 10,901
     - 4,042
     - DRT-1231 on ``u_subbank/slot\[1\].u_filter/entry\[2\].word\[4\]$_DFF_P_/SI``
   * - 3
     - 11,950
     - 5,095
     - stopped at 4,943 markers, 3 h 9 min into the stage

Unrouting the named net gets past its pin, but another pin then loses its
access. Most markers are shorts, end-of-line keep-outs and spacing on M2 to
M7, and 326 M1 spacing markers did not change between iterations, which
points at new cells placed against locked neighbours' pins. That was not
confirmed.

Next, a one-site padding around new and resized cells
(``set_placement_padding -instances``) before legalization, so that the pins
beside them keep their access. The 1% stop was not seen to fail on a bad
input, and the skip-route path (``ECO_SKIP_ROUTE=1``) was not run.
