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

The first ECO routing stopped after 7 minutes with a pin that had lost its
access point, on a net that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_farrow/u_history/word\[30\]\[17\]$_DFFE_PP_/SE does not have access point

The ECO stage was changed to unroute, with the changed nets, every net of the
cells beside a moved or new cell, and to retry after such a stop. Its second
run unrouted 6,146 nets (571 cells moved or new, 3,681 beside them), stopped
once more at a pin without access point, unrouted that net and routed again:

.. code-block:: text

   [INFO FLW-0951] 571 cells moved or new, 3681 beside them, 6146 nets routed again
   [WARNING FLW-0952] detailed routing stopped at a pin without access point (attempt 1): DRT-1231
   [INFO DRT-0199]   Number of violations = 48777.
   [INFO DRT-0199]   Number of violations = 16488.

It was stopped in its third pass (about 15,400 markers) so that the session
could land: the ECO variant has no routed database, and sign-off reads the
base variant. Unrouting the neighbours' nets made the reroute about as large
as a fresh detailed route of a fifth of the block; the next attempt should
unroute only the nets of pins that the router reports, one retry at a time,
or fix the read-address tree before detailed routing.

Whole sign-off run
------------------

``signoff run signoff/pasilla_chz.toml`` on the base variant, with
``signoff/pending`` listing the setup, slew and capacitance misses:

.. code-block:: text

   OPEN  electrical  slew/func/SS: 206 pins over; worst u_farrow/u_history/place6817/A 0.4159 ns (at most 0.32)
                     capacitance/func/SS: 1 pins over; worst u_farrow/u_history/_13786_/Y 23.77 fF (at most 23.04)
   OPEN  slack       setup/func/SS: -0.071934 ns (at least 0), u_farrow/u_history/read_address0_q[0]$_DFF_P_/QN
                     to u_farrow/u_history/read_data0[21]$_DFF_P_/D; 72 of 27562 endpoints miss, by 1.731 ns in all
   PASS  ir          (1.98% VDD, 1.87% VSS)
   PASS  drc, lvs, routing, gatesim, power, bench, coverage, mutants and the rest
   SIGNOFF OPEN pasilla_chz (not signed off): 26 passed; open: slack, electrical

Hold passes in both modes at both corners. The figures are in
``runs/signoff.csv`` (``--record``).

The project's own checks (``make own-checks``) on the base variant's final
database all pass: scan shift through 8 of 8 chains on the final netlist
(longest 1,689 flops), four-state reset 0 of 50,912 checks failed, register
file area 13.7%, SLVT 20.6%, outline 2.000:1, clock-pin slew. The register
file read-slack check read +42.3 ps on the 96 read-data registers with
estimated parasitics, while sign-off reads -71.9 ps on the extracted wires of
the same registers. Run again on the final report's extraction it reads
-71.9 ps too and fails, so ``make own-checks`` now reads the final
extraction whenever it exists, and that check fails until the ECO lands.

.. image:: grid-220-placement.png
   :width: 100%
