Run fold-220
============

Release 1.1's second layout attempt. gfix-220's placement (the RTL of
c6d7eaa, gate-220's stages up to placement, copied from gfix-220's build
folder) taken through the tree stage of commit 2d6ae47 and everything after
it, eight threads, in a build folder of its own (``FLOW_BUILD``).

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

``make eco`` with ``FLOW_BUILD`` naming that folder, from 17:08, eight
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

The second round's repair on the extraction with cut resistances changed 2
nets (one pin swap), and its first routing took 2,381 nets near the 251
markers (2.8% of the signal nets, over the old 1% limit). Stopped once by
the end of a session in its pass 2, it was run again from the first round's
kept database and repeated the stopped run's counts exactly (eight threads):

.. code-block:: text

   pass        0     1     2    3    4   5   6   7
   markers  9,568   954   633   88   40   1   1   0

   [INFO FLW-0950] after the repair, changed nets without wire parasitics: setup 7.16 ps, hold 7.86 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0975] 1 rounds, 2381 nets rerouted, 0 markers, run time 1895 s

(The counts given for the stopped run, 8,104 and 865, were the router's
progress lines at the end of each pass, not its totals.)

Sign-off of fold-220-eco2
-------------------------

``signoff run signoff/pasilla_chz.toml --record`` on the second round's
final layout (with the clock step): SIGNOFF FAIL, 26 groups passed, with
three failures:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.014182 ns (at least 0), u_farrow/history_second$_SDFF_PP0_/QN to u_farrow/difference_h[15]$_DFF_P_/D; 4 of 28920 endpoints miss, by 0.0483 ns in all
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 60.386 ps (at most 60), u_samples/frames_seen[1]$_SDFFE_PP0P_/CLK; 1 of 14147 pins over
   PASS  power        3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  goals        6 of 7 items passed
           fail pending/power_mw: nothing fails under the pending row pasilla_chz:goals:power_mw: remove the row
   figures: ... power_mw=90.797 ... setup_slack_ns=-0.014182 hold_slack_ns=0.00711 ...

The power in the steady window is 90.80 mW, under the goal of 100 mW; the
goal's pending row is the third failure.

* **Setup.** The second round's 2,381 rerouted nets moved the parasitics
  of paths that its repair had just estimated at +7.16 ps: the flow's own
  final report read -14.18 ps, as sign-off did. The worst path runs from
  ``u_farrow/history_second`` through ``u_farrow/place7279`` (a BUFx5 with 88
  loads, 128 ps of transition at SS) into ``difference_h[15]``. Nothing
  repaired timing after that routing. A third round (variant ``eco3``,
  ``flow/flow.mk``) now runs ``flow/eco2.tcl`` again on the second round's
  database and its extraction with the cut resistances: with no markers
  left it reroutes only the nets that its own repair changes.
* **Clock slew at TT.** Sign-off holds registers' clock pins to 60 ps at
  TT (signoff 1.6d's ``clock_slew_ps`` for asap7); the SDC's clock-path
  limit, which the flow repairs to, is 80 ps. The tree builder left
  ``u_samples/frames_seen[1]`` on a branch net, ``clknet_4_5_0_clk_regs``,
  47 um from its BUFx24 (60.4 ps at TT, 63.1 ps at SS). The base layout
  has the same pin at the same slew, so the ECO did not cause it. The
  second round now moves a register clock pin over 60 ps at SS onto the
  nearest clock buffer's output on its own net, if one stands within 20 um
  (``eco_clock::repair_sink_slew``; here ``clknet_leaf_23_clk_regs``,
  6.1 um away: 17.8 ps after the move on the same extraction).

The project's own checks on the same layout (``make own-checks``) failed
twice:

* ``check-clock-slew``: at SS two pins of the tree were over the SDC's
  80 ps, both inputs of leaf buffers behind the folded word gate
  ``u_farrow/u_history/word_write[35].u_cg`` (an ICGx5, the largest plain
  gate): 84.8 and 86.7 ps, 14 and 23 um from the gate. The second round now
  also gives a clock net's loads over 80 ps at SS a BUFx12f of their own at
  their centroid (``eco_clock::repair_tree_slew``): 43.2 ps at the gate's
  output and 16.1 ps at the two leaf buffers on the same extraction.
* ``check-scan-shift``: the scan simulation builds its cell models from
  Liberty and stopped at the first clock gate other than ICGx1 (``pin
  ICGx3_ASAP7_75t_R/IQ has direction internal``): the tree stage's ICGx3 to
  ICGx5 word gates and the register files' ICGx6p67DC and ICGx8DC gates are
  new in release 1.1. ``scripts/liberty_models.py`` now models every clock
  gate of Liberty's ``latch_posedge_precontrol`` kind as
  ``sim/cells/ICGx1_ASAP7_75t_R.v`` does, and refuses any other kind.

Sign-off without the clock step
-------------------------------

``signoff run --only clocks,slack`` on the base run's final layout, before
any ECO and so without the clock step (a configuration that differs from
``signoff/pasilla_chz.toml`` only in the ``odb`` and ``gds`` paths, kept
outside the project):

.. code-block:: text

   port_skew/func/SS/clk: 0.033797 ns (at most 0.04069), u_farrow/u_history/word_write[24].stored[30]$_DFFE_PP_/CLK at 0.3892, mean 0.3554; 0 of 91 port registers over
   port_skew/func/TT/clk: 0.025149 ns (at most 0.04069), u_output/m_axis_tdata[22]$_SDFF_PP1_/CLK at 0.2387, mean 0.2639; 0 of 91 port registers over
   port_skew/func/FF/clk: 0.02054 ns (at most 0.04069), u_output/m_axis_tdata[22]$_SDFF_PP1_/CLK at 0.1915, mean 0.212; 0 of 91 port registers over
   fail setup/func/SS: -0.037748 ns, stage[4].u_stage/inner.partial_read[14]$_SDFF_PN0_/QN to stage[4].u_stage/sum[19]$_DFF_P_/D; 5 of 28920 endpoints miss
   fail hold/func/FF: -0.00231 ns, u_farrow/difference_r[7]$_DFF_P_/QN to u_farrow/u_history/word_write[42].stored[22]$_DFFE_PP_/SI; 3 of 28920 endpoints miss
   clock_skew_ns=0.101267 port_skew_ns=0.0338

On the routed layout without the step, sign-off's port skew is 33.8 ps at
SS, 25.1 at TT and 20.5 at FF, within the 40.7 ps limit at every corner,
and no hold miss starts at an input port: the three hold misses are scan
inputs inside the Farrow history, which the ECO's hold repair buffers. The
step is dropped from the first ECO round on this measurement
(``flow/eco.tcl``); the run that proves the ECO without it is fold-220-nostep
below.

Run fold-220-nostep
-------------------

fold-220's base layout through the ECO of commit 84179a7 (no clock step,
both slew repairs, changed nets' wire capacitance given back, third round),
eight threads, in a second build folder (``FLOW_BUILD``) that holds a copy
of fold-220's base results (``results/asap7/pasilla_chz/base``). The first
round ran the ECO without the step and the second round without the
wire-capacitance passes; the second round was then run again, after the
third round of that code read the same pin swap's optimism (the second
round's routed layout at -17.10 ps in its final report, its repair
estimating +7.85 ps from one pin swap).

.. code-block:: text

   round 1 (flow/eco.tcl)
   [INFO FLW-0980] no clock step: 91 port registers, worst 33.8 ps from the mean arrival (u_farrow/u_history/word_write[24].stored[30]$_DFFE_PP_/CLK at slow)
   [INFO FLW-0951] 49 new cells, 2 resized, 0 moved
   [INFO FLW-0961] 103 nets rerouted (99 changed, 4 for DRT-1231), 2 routing attempts, 32 detailed routing passes, 178 markers at the end
   round 2 (flow/eco2.tcl)
   [INFO FLW-0950] first round's routed database, extracted with cut resistances: setup 0.73 ps, hold 8.00 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0987] clock pin u_samples/frames_seen[1]$_SDFFE_PP0P_/CLK: 63.1 ps at the slow corner on clknet_4_5_0_clk_regs, moved to clknet_leaf_23_clk_regs of clkbuf_leaf_23_clk_regs, 6.1 um away
   [INFO FLW-0990] clock net u_farrow/u_history/word_write\[35\].word_clock: 2 of 3 loads over 80 ps at the slow corner (worst 86.4 ps), behind eco_clkslew_0
   [INFO FLW-0950] repair pass 2, 6 changed nets with their wire capacitance: setup 7.16 ps, hold 5.70 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0975] 1 rounds, 2001 nets rerouted, 0 markers, run time 2261 s
   round 3 (flow/eco2.tcl, variant eco3)
   [INFO FLW-0950] first round's routed database, extracted with cut resistances: setup 7.27 ps, hold 7.12 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0975] 1 rounds, 0 nets rerouted, 0 markers, run time 1083 s

The markers per detailed-routing pass:

.. code-block:: text

   round 1, attempt 2   505  189  191  178  ... 178 (32 passes)
   round 2            9,139  995  587   54    9    5    5    0

With the step (fold-220-eco2) the first round ended with 251 markers; the
three clock leaves that the step had changed are gone from the list. The
second round's one setup move was a resize in place of the pin swap, and its
layout read +7.27 ps at SS on its own extraction after the reroute, where
fold-220-eco2 read -14.2 ps. The third round found nothing to repair, and
its detailed routing, with no net to reroute, still spent 18 minutes on a
pass over the whole block. The second and third rounds' log line "first
round's routed database" names the database that they read in the second
round only. Two history word flops on leaves of their gates read 61.0 and
64.0 ps at SS, with no buffer on their nets to move them to (FLW-0988); they
read under 60 ps at TT in sign-off.

Sign-off of fold-220-nostep
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pasilla_chz.toml --record`` on variant eco3's final
layout passed every group except ``goals``, which asked for the power goal's
pending row to be removed, since nothing failed under it:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  goals        6 of 7 items passed
           fail pending/power_mw: nothing fails under the pending row pasilla_chz:goals:power_mw: remove the row
   figures: ... cell_area_um2=12690 wire_length_um=5.174e+05 power_mw=90.756 period_ns=0.8138 setup_slack_ns=0.007266 hold_slack_ns=0.007119 ...

The row was removed, and the record run that follows is the release's.

Clock tree on the final layout (``make -f scripts/checks.mk
clock-tree-report``, the flow's extraction of variant eco3):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay min / mean / max (ps)
     - skew (ps)
     - port skew (ps), limit 40.7
     - least register-file lead (ps), limit 30 at FF
   * - SS
     - 321.3 / 355.8 / 422.8
     - 101.5
     - 34.8
     - 58.3
   * - FF
     - 190.0 / 212.2 / 253.4
     - 63.4
     - 20.6
     - 34.6
   * - TT
     - 237.4 / 264.1 / 314.8
     - 77.4
     - 25.2
     - 43.2

The latest registers (67.0 ps after the mean at SS) are the configuration
staging registers behind ``u_config/register[13].u_staging_gate``, on a
branch through four of the tree's delay buffers (``delaybuf_27_clk`` to
``delaybuf_30_clk``); none is a port register. The tree holds 2,627 buffers and
inverters and 174 clock gates (1,647 BUFx12 and 28 BUFx12f among them).

The clock-net spacing check (``make -f scripts/checks.mk
check-clock-spacing``) reads 216 of 8,256 wire shapes of the 199 ruled
clock nets closer to a neighbour than the rule, all on M2 to M6 (release
1.0's tw-220-eco2: 61 of 9,172). The ECO still takes the rule off before
its routing, and the second round rerouted 2,001 nets beside them.
