Run fold-220
============

Release 1.1's second layout attempt. gfix-220's placement (the RTL of
c6d7eaa, gate-220's stages up to placement, copied from
``/var/cache/pasilla-chz/r11d``) taken through the tree stage of commit
2d6ae47 and everything after it, eight threads, in
``/var/cache/pasilla-chz/r12a/flow``.

The change
----------

gfix-220's detailed routing stopped at 392 markers in two small boxes
(runs/gfix-220.rst). The first lies over 28 of the Farrow register file's
48 word gates and 36 tree BUFx12: the tree builder hangs a root BUFx12 right
after each word gate and four leaf buffers under it, and since the word
gates share their address decoder the placer sets them side by side, their
root buffers and double-spaced root nets with them. Every word's 32 flops
spread over the whole register file, so the centroid of each word's four
leaf buffers lies at the gate (read from gfix-220's ``4_cts.odb``: all 48
gates and their leaf-buffer centroids within x 77 to 94 um, y 24 to 37 um),
and moving a gate to its leaves' centroid would not spread them. The second
box lies at the leaf buffers of the output FIFO's 16 entry gates, whose
root nets were ruled and crossed it.

The tree stage (``flow/cts_post.tcl``, FLW-0993 to FLW-0995) now folds the
root buffer of these 64 trees into their gates: each gate drives its leaf
buffers itself, is stepped from ICGx1 up to ICGx5 until its loads stay
within 64 ps at SS on placement parasitics, and its net drops the
double-spacing rule, since it toggles only on its word's or entry's write
cycles. A gated flop then arrives one buffer earlier; these were the tree's
latest registers in gfix-220.

Tree stage
----------

.. code-block:: text

   [INFO FLW-0994] folded the root buffer of 64 word and entry gate trees into their gates
   [INFO FLW-0995] folded gates by size: ICGx5_ASAP7_75t_R 43 ICGx4_ASAP7_75t_R 16 ICGx3_ASAP7_75t_R 5
   worst slack max 10.11, worst slack min 8.01 (gfix-220: 10.14, 8.01)

18 history word nets still read 64.3 to 74.8 ps at ICGx5, and the stage's
far-load step gave each a BUFx12f for two of its four leaf buffers
(FLW-0977). Ruled clock nets: 199 (gfix-220: 327, release 1.0's tw-220:
206), none of them in the history trees. Cells reaching into the boxes of
gfix-220's markers (``4_cts.odb``, standard cells only):

.. list-table::
   :header-rows: 1

   * - box
     - gfix-220
     - fold-220
   * - 6 x 9 um over the word gates (x 80.6 to 86.8, y 25.4 to 34.6 um)
     - 373 cells, 63.8 um\ :sup:`2`, 36 tree BUFx12, 28 ICGx1
     - 352 cells, 60.0 um\ :sup:`2`, 9 tree BUFx12 and 2 BUFx12f, 26 ICGx5
       and 3 ICGx4
   * - 20 x 20 um around it (x 76 to 96, y 20 to 40 um)
     - 1,967 cells, 355.6 um\ :sup:`2`, 138 tree BUFx12
     - 1,920 cells, 348.7 um\ :sup:`2`, 90 tree BUFx12 and 8 BUFx12f
   * - 4 x 6 um at the entry trees (x 211.9 to 216.2, y 91.8 to 97.5 um)
     - 195 cells, 16 tree BUFx12, whose input nets were ruled
     - the same 195 cells; the 16 leaf buffers' input nets are not ruled

Global route
------------

.. code-block:: text

   global route              0 overflow, 668,997 um (gfix-220: 697,666)
   first repair              11 slew buffers, 411 hold buffers (gfix-220: 111 and 811)
   second repair             setup +3.05 -> -35.88 ps at one endpoint, hold +8.03 ps
   instance area             13,868 um^2, 58%

The second repair met setup (+6.6 ps) and then put 7 hold buffers on
``u_config`` paths; the detailed placement after them moved
``stage[4].u_stage/_1752_`` (INVx1) 13.5 um west along the top row (x 89.64
to 76.14 um, y 108.54 um), which left the path from
``stage[4].u_stage/inner.partial_read[14]`` to ``stage[4].u_stage/sum[19]``
at -35.9 ps on global-route parasitics, the only failing endpoint. It was
left to the routed-database ECO.

Clock tree on global-route parasitics
(``make -f scripts/checks.mk clock-tree-report CHECKS_PARASITICS=global_route``
on ``5_1_grt.odb``):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay min / mean / max (ps)
     - skew (ps)
     - port skew (ps), limit 40.7
     - least register-file lead (ps)
   * - SS
     - 359.4 / 394.4 / 472.3 (gfix-220: 368.2 / 404.7 / 493.9)
     - 112.9 (125.7)
     - 23.7 (35.2), 0 over
     - 58.1 (68.0)
   * - FF
     - 210.3 / 234.4 / 282.7 (216.9 / 243.5 / 328.0)
     - 72.3 (111.1)
     - 16.6 (25.6), 0 over
     - 33.1 (39.0)
   * - TT
     - 264.5 / 292.5 / 351.5 (271.3 / 302.2 / 387.9)
     - 87.0 (116.6)
     - 19.1 (29.8), 0 over
     - 42.2 (50.9)

The latest registers are now ``u_config/register[14].staging_value`` flops,
77.9 ps after the mean at SS; the latest history word flop
(``word_write[24].stored[30]``, behind a far-load buffer) is 17.5 ps after
it. The tree's cells draw 21.57 mW at TT at the tool's default activity
(gfix-220: 23.0 mW).

``signoff run --only gatesim`` on this global route's netlist and the
synthesized one (a worktree whose ``[files]`` name them): 22 of 22 items
pass.

Detailed routing
----------------

``make eco FLOW_BUILD=/var/cache/pasilla-chz/r12a/flow`` from 17:08, eight
threads. The router's markers after each pass, against gfix-220 (stopped)
and release 1.0's base run tw-220, with fold-220's minutes:

.. list-table::
   :header-rows: 1

   * - pass
     - fold-220 markers (minutes)
     - gfix-220 markers
     - tw-220 markers
   * - 0
     - 28,920 (19.7)
     - 32,486
     - 26,722
   * - 1
     - 8,888 (22.2)
     - 10,291
     - 6,798
   * - 2
     - 7,369 (17.5)
     - 8,655
     - 5,850
   * - 3
     - 642 (11.6)
     - 1,253
     - 402
   * - 4
     - 142 (2.7)
     - 670
     - 26
   * - 5
     - 64 (0.8)
     - 546
     - 1
   * - 6
     - 22 (0.9)
     - 512
     - 1
   * - 7
     - 3 (0.6)
     - 472
     - 0, routing done
   * - 8 to 10
     - 2, 2, 2 (0.3)
     - 392 after pass 8, stopped
     -
   * - 11
     - 0 (1.0), routing done
     -
     -

Detailed routing took 1 h 18 min (the route stage 1 h 24 min, peak
memory 31.8 GB; tw-220's route stage 1 h 44 min), 517,325 um of wire. The
routed database read, at the ECO's start (FLW-0950, on the base run's
extraction): setup -37.75 ps, hold -2.31 ps, 15 slew and 0 capacitance
violations.

Clock tree on the base run's extraction
(``make -f scripts/checks.mk clock-tree-report`` on the base variant's
``6_final.odb`` and ``6_final.spef``, before the ECO and its clock step):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay min / mean / max (ps)
     - skew (ps)
     - port skew (ps), limit 40.7
     - least register-file lead (ps)
   * - SS
     - 321.0 / 355.4 / 422.2
     - 101.3
     - 33.8, 0 over
     - 58.2
   * - FF
     - 189.9 / 212.0 / 253.2
     - 63.2
     - 20.5, 0 over
     - 34.6
   * - TT
     - 237.2 / 263.9 / 314.4
     - 77.2
     - 25.1, 0 over
     - 43.1

Release 1.0's base run read 44.7 ps of port skew at SS on its extraction,
which the ECO's clock step took down to 20.4 ps. Here the port registers
already lie within the limit before the step: the earliest are output
registers (``m_axis_tdata[22]``, 32.9 ps before the mean at SS), the
latest a history word flop at a scan chain's end (``word_write[24].stored[30]``,
33.8 ps after it). The ungated tree's registers lie 20.6 ps before to
35.0 ps after the mean at SS. The base run's final report reads the input
hold on ``scan_in[0]`` into ``u_capture/beat_user[0]`` at -8.27 ps at FF, a
data path that the ECO's hold repair buffers.

Routed-database ECO
-------------------

The first round (``flow/eco.tcl``) stopped at its first try with DPL-0036:
its setup repair's one split-load buffer found no free site among the
locked cells within 10 x 2 um. The legalization now tries again within
40 x 8 um where that happens (FLW-0996), and the rerun placed all 113 new
cells.

.. code-block:: text

   [INFO FLW-0980] before the clock step: 91 port registers, worst 33.8 ps from the mean arrival (u_farrow/u_history/word_write[24].stored[30]$_DFFE_PP_/CLK at slow)
   [INFO FLW-0985] clock step: 0 leaves fed from one level up, 11 clock buffers inserted
   [INFO FLW-0951] 113 new cells, 2 resized, 0 moved
   [INFO FLW-0960] setup slack -37.75 -> 7.15 ps, hold slack -2.31 -> 8.01 ps (estimated, changed nets without wire parasitics)
   [INFO FLW-0961] 219 nets rerouted (215 changed, 4 for DRT-1231), 2 routing attempts, 32 detailed routing passes, 932 markers at the end

The base run's extraction reads 15 slew violations, every one on an input
pin in ``u_farrow/u_history`` (321.2 to 347.3 ps against the 320 ps
limit at SS, worst at ``place5552/A``). The repair, with its 15% margin,
put 34 slew buffers on 27 nets, among them BUFx16f and BUFx6f
on read-select nets of 19 to 35 pins across the Farrow register file
(``u_farrow/u_history/load_slew12214`` drives 26 pins over x 72 to 97 um,
y 22 to 39 um). With every other net fixed, the router could not fit their
new wires into that region: 433 shorts, 298 end-of-line keep-out and 85
metal spacing markers, most of them in x 50 to 100 um, y 0 to 40 um
(release 1.0's first round ended with 22).

The second round stopped before routing (FLW-0954): the nets near those
932 markers were 6,742, over its limit of 1% of the 85,702 signal nets. The
first round's own changes stay held to 1%, but the second round's first
routing, which takes every net near the markers, is now held to 10%
(``flow/eco2.tcl``), so that it reroutes the region's nets together, as the
base run's detailed routing did.

With the 10% limit the second round rerouted the 6,742 nets. Its first
routing reached 2,555 markers after pass 1 and stopped in pass 2 at a pin
without access point (DRT-1231, ``u_farrow/u_multiply_h1/partial2[22]/SI``),
so its second routing took 11,314 nets in grown windows. That routing did
not converge and was stopped in pass 7:

.. code-block:: text

   pass        0       1      2      3      4      5      6
   markers  31,596  11,077  9,914  3,466  2,969  2,908  2,859

Every one of the base extraction's 15 slew violations lies on one net,
``u_farrow/u_history/net5552`` (30 pins over 33 x 38 um, driven by the
BUFx5 ``place5553``). The first round's 15% slew margin had taken in 26
other nets near the limit, whose extraction is final as long as the repair
leaves them alone. The first round now repairs slew to the limit itself
(the capacitance keeps its 15%), and the second round repairs slew and
capacitance to the limit on its extraction with cut resistances, which is
sign-off's model, before its timing repair (``flow/eco.tcl``,
``flow/eco2.tcl``). Both rounds were run again on the same base layout.

The first round again, with the slew repaired to the limit:

.. code-block:: text

   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO FLW-0951] 81 new cells, 2 resized, 0 moved
   [INFO FLW-0953] 160 nets to reroute, limit 856 (1.0% of 85670 signal nets)
   [WARNING FLW-0952] attempt 1 stopped at pin u_farrow/u_history/word_write\[5\].stored\[1\]$_DFFE_PP_/SE without access point
   [INFO FLW-0961] 164 nets rerouted (160 changed, 4 for DRT-1231), 2 routing attempts, 32 detailed routing passes, 251 markers at the end

The second attempt read 587 markers after pass 0, 260 after pass 1 and 251
from pass 3 to its last pass. The 251 (124 shorts, 85 end-of-line
keep-out, 17 metal spacing, mostly on M2 and M3) no longer gather in the
Farrow register file's region but spread over the block, the most in
x 210 to 220 um, y 50 to 60 um (27). Among their nets are three clock
leaves that the ECO's port-register clock step changed
(``clknet_leaf_165_u_farrow/gated_clock`` 12 markers,
``clknet_leaf_9_u_output/data_clock`` 10, ``clknet_leaf_5_u_output/data_clock``
8). Release 1.0's first round ended with 22 markers.

The second round started on these 251 markers at 21:57. Its repair on the
extraction with cut resistances changed 2 nets, and its first routing took
2,381 nets near the markers (2.8% of the signal nets, over the old 1%
limit). That routing read 8,104 markers after pass 0 and 865 after pass 1,
and was still in pass 2 when the session ended, which stops every run. Its
result, the final layout and its sign-off are not yet known; the next run
starts from the first round's database, which is kept.
