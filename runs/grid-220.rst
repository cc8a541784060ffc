Run grid-220
============

The full RTL on the 220.32 x 108.0 um core, as in route-220, with the power
grid rebuilt from route-220's sign-off drop map (``flow/pdn.tcl``: M5 and M6 at
2.7 um, M7 at 5.4 um, M8 at 10.8 um, 0.312 um M5 stripes over each register
file), followed by the timing and slew ECO on the routed database
(``flow/eco.tcl``, flow variant ``eco``). The run restarted from the power grid
step (``2_4_floorplan_pdn``); synthesis, scan swap and macro placement are
route-220's. Eight threads throughout.

Placement, clock tree and global routing
----------------------------------------

Global placement took 6 min, placement repair 3.5 min, the clock tree and its
repair 9 min and global routing with its repair 21 min. The clock tree step put
9,109 hold buffers in. The register files are clocked 29.1 to 47.2 ps before
the mean register arrival at FF and 35.0 to 67.4 ps at SS; ``tap_ram[5]``
misses the 30 ps aim at FF by 0.9 ps:

.. code-block:: text

   [WARNING FLW-0947] tap_ram\[5\].u_ram/u_macro is clocked only 29.1 ps early at fast

Global routing ended without overflow, with M2 at 46.3% and M3 at 40.7% of
their capacity, M4 at 22.1%, M5 and M6 near 12.5% and M7 at 1.3% (the M7
straps now take a third of its tracks). Setup at global route, on
global-route parasitics with propagated clocks:

.. code-block:: text

   tns max -27.91
   wns max -11.71
   max slew violation count 0

Detailed routing
----------------

Detailed routing took 1 h 50 min and peaked at 30.0 GB, 34 minutes longer than
route-220, in seven passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 41044.
   [INFO DRT-0199]   Number of violations = 9292.
   [INFO DRT-0199]   Number of violations = 7795.
   [INFO DRT-0199]   Number of violations = 465.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

The final report of the base variant, on its own extraction, shows the same
cause as route-220, the Farrow register file's read-address tree:

.. code-block:: text

   tns max -1730.94
   wns max -71.93
   max slew violation count 206
   u_farrow/u_history/place6817/A        320.00  415.92  -95.92 (VIOLATED)

The cell area is 14,210 um^2, 60% of the core.

IR drop of the rebuilt grid
---------------------------

``signoff run --only ir`` on the base variant's layout (a working
configuration in ``build/``, uncommitted, that points at the base variant):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 412 s
           drop/VDD: 1.9766 % (at most 2.5), 13.8 mV at tap_ram[2].u_ram/u_macro (62.872, 101.424)
           drop/VSS: 1.8691 % (at most 2.5), 13.1 mV at tap_ram[4].u_ram/u_macro (102.832, 100.656)

against 6.6% and 7.7% in route-220. The worst points are now the register
files themselves. Before this run, the grid was tried on route-220's layout with
OpenROAD's drop analysis, fed and loaded as sign-off feeds and loads it. That
trial read 1.38% and 1.31%, and route-220's grid read 4.67% and 5.41% in it.
Scaled by sign-off's own figures for route-220, the trial predicted 1.96% and
1.86%.

ECO on the routed database
--------------------------

``flow/eco.tcl`` reads ``5_route.odb`` with the final report's extraction at
both corners:

.. code-block:: text

   eco: routed database
   worst slack max -71.93
   worst slack min 1.08
   tns max -1730.94
   [INFO FLW-0950] routed database: 218 slew and 1 capacitance violations
   [INFO RSZ-0038] Inserted 88 buffers in 79 nets.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   eco: after repair, changed nets estimated
   worst slack max 10.08
   worst slack min 9.08
   [INFO FLW-0951] 1234 nets changed and are routed again
