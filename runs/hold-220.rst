hold-220: the hold buffers of run grid-220 by class
====================================================

The clock tree step of run grid-220 inserted 9,109 hold buffers, 9.6% of the
94,492 instances of ``4_cts.odb``. This record sorts them by the kind of path
they repair, measures why each kind falls short of the flow's 15 ps margin and
estimates what each fix would save. Everything was read from a stable copy
of grid-220's results, which the script reads from ``$HOLD_RUN/results``.
With ``HOLD_RUN`` set to such a copy, you repeat it with:

.. code-block:: sh

   export FLOW_HOME=/opt/orfs/flow
   R="openroad -no_init -no_splash -exit -threads 1 scripts/hold_breakdown.tcl"
   HOLD_STEP=as_run $R
   HOLD_STEP=final $R
   HOLD_STEP=repair HOLD_SCENARIO=restitch HOLD_MARGIN=8 HOLD_THROUGH=0 $R
   python3 scripts/hold_breakdown.py build/hold-breakdown

Every ``HOLD_STEP=repair`` run takes one scenario (``baseline``,
``register_tree``, ``restitch`` or several joined by ``+``) and one margin.
The results go to ``build/hold-breakdown``.

Method
------

The hold buffers are the cells named ``holdN`` (8,693 at the top, 416 with a
unit prefix) that ``3_place.odb`` does not have. All 9,109 are
``BUFx2_ASAP7_75t_R`` of 0.0729 um^2, 664.05 um^2 in all, 4.9% of the
13,456 um^2 before the repair. Each buffer is followed forward through further
hold buffers to the register or macro pins it delays. Where it feeds logic,
the endpoints of the worst hold paths through that pin (within 5 ps of the
worst) are taken.

Timing is read as the clock tree step read it: SS and FF libraries, the SDC in
the flow's mode (``scan_en`` free, ``clock_tree_built`` set), the platform's
wire RC with clock wires on M5, and placement parasitics. The hold buffers
are then taken out of the database in memory and every hold check is timed at
FF. That gives 6,250 endpoints below 15 ps, against 6,286 at both corners in
``4_1_cts.log`` (the brief quoted 6,178). A hold repair on that stripped
database with the flow's options inserts 9,063 buffers against 9,109 in the
run, so the reproduction is within 0.5% and serves as the reference for the
fixes below.

Classes
-------

A buffer that serves endpoints of several classes (1,261 do) is charged to the
first of port, macro, scan, gates, other.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints below 15 ps
     - buffers
     - area (um^2)
   * - scan hop (QN of one flop to SI of the next)
     - 5,023
     - 8,279
     - 603.54
   * - across clock gates
     - 1,057
     - 433
     - 31.57
   * - port paths (``s_axis`` inputs, ``scan_in``, ``scan_en``)
     - 50
     - 260
     - 18.95
   * - register file pins (``wdata_in``, ``waddr_in``, ``wen_in``)
     - 83
     - 107
     - 7.80
   * - others (``u_farrow``, ``u_fft``, ``u_capture``, ``u_subbank``, ``u_samples``)
     - 37
     - 30
     - 2.19
   * - total
     - 6,250
     - 9,109
     - 664.05

Causes
------

**Scan hops.** ``flow/scan_stitch.tcl`` orders each chain by location after
global placement, before the tree exists. A hop is a bare wire from QN to SI,
so its slack is the clock-to-QN delay (28 ps at least at FF) less the SI hold
time (about 5 ps), the 8 ps uncertainty and the skew. That leaves about 15 ps
even with no skew, and any skew between the two flops puts the hop under the
margin. All 13,500 hops, timed at FF without the hold buffers (skew after
reconvergence credit):

.. list-table::
   :header-rows: 1

   * - hop
     - hops
     - below 15 ps
     - mean skew (ps)
     - skew p10 to p90 (ps)
     - mean slack (ps)
   * - same clock leaf net
     - 5,686
     - 12
     - 0.1
     - 0.0 to 0.3
     - 22.2
   * - other leaf, same clock gate
     - 3,449
     - 1,388
     - 4.6
     - 2.6 to 8.0
     - 17.7
   * - other leaf, other clock gate
     - 4,365
     - 3,621
     - 15.3
     - -1.1 to 38.8
     - 2.8

Hops that stay on one leaf net almost never need a buffer (12 of 5,686).
Hops across leaves, and above all across the 94 gated subtrees, take nearly
all of them.

**Across clock gates.** The launch and capture flops sit behind different
innermost clock gates. The capture side is on average 42.1 ps later (p10
27.6 ps, p90 57.6 ps) against 59.5 ps of clock-to-Q and logic. Only 85 of the
1,057 endpoints have one end on the ungated register tree. The rest are
between gated subtrees, chiefly ``u_config/entry[1]`` to ``entry[0]``
(377 endpoints, 28.9 ps) and ``u_subbank/u_fft8`` to each of the sixteen
``u_output/entry[*]`` gates (35 endpoints each, 56 to 58 ps).

**Estimate against extraction.** For the 6,245 repaired endpoints found in
both, the hold slack on ``6_final.odb`` with ``6_final.spef`` at FF minus the
clock tree step's estimate after its repair:

.. code-block:: text

   all    n 6245  mean  0.29  sd 4.11  p1  -6.69  p10 -2.81  p50 -0.68  p90 5.59  min -18.77
   scan   n 5021  mean  0.20  sd 4.06  p1  -6.73  p10 -2.74  p50 -0.72  p90 5.13  min -18.77
   gates  n 1056  mean  0.83  sd 4.22  p1  -5.27  p10 -2.77  p50 -0.41  p90 7.86  min -13.06
   endpoints that lost more than 5, 10, 15 ps: 171, 10, 2

The worst losses are hops from the ungated tree into a gated subtree
(``u_config/entry[0]``). ``flow/register_tree.tcl`` moves the ungated tree one
delay buffer up in ``grt_pre.tcl``, after the hold repair, so those hops lose
hold they had been repaired for. The worst hold check of the final layout in
the flow's mode at FF is +0.91 ps (sign-off, in its own modes, read +4.9 ps).

Fixes
-----

Each figure is a hold repair (``repair_timing -hold -setup_margin 10
-repair_tns 100``, the flow's dont-use list) on ``4_cts.odb`` with the hold
buffers taken out, so the scenarios compare with the 9,063 of the
reproduction.

.. list-table::
   :header-rows: 1

   * - scenario
     - margin (ps)
     - endpoints below margin
     - buffers
     - area (um^2)
     - saved buffers
   * - reproduction
     - 15
     - 6,250
     - 9,063
     - 660.69
     -
   * - register tree moved before the repair
     - 15
     - 6,487
     - 8,809
     - 642.18
     - 254
   * - margin from the drift
     - 8
     - 3,460
     - 5,430
     - 395.85
     - 3,633
   * - margin 8, register tree moved
     - 8
     - 3,593
     - 5,171
     - 376.97
     - 3,892
   * - chains restitched by clock leaf
     - 15
     - 1,760
     - 2,322
     - 169.27
     - 6,741
   * - restitched, margin 8
     - 8
     - 890
     - 1,241
     - 90.47
     - 7,822
   * - restitched, margin 8, register tree moved
     - 8
     - 980
     - 1,072
     - 78.15
     - 7,991

**Restitch the chains after the tree.** In ``flow/cts_post.tcl``, before
``repair_timing_helper``, reorder each chain so that flops on one leaf net are
visited together, and write ``scan_chains.txt`` again (same format, parity
equal to the position). The ``restitch`` proc of ``scripts/hold_breakdown.tcl``
does this in memory. It keeps the old order within a leaf and takes the leaves
in the order the old chain first reaches them, which lengthened the flop to
flop distance from 22.2 mm to 40.6 mm. An order of leaves by location should
keep most of the saving at less wire, but was not tried. The scan check reads
the rewritten ``scan_chains.txt``. This fix alone saves 6,741 buffers (74%).

**Set the margin from the drift.** ``export HOLD_SLACK_MARGIN = 8`` in
``flow/config.mk``. The drift has a 4.1 ps spread and its p1 is -6.7 ps, and
38 of 6,245 endpoints lost more than 8 ps, which the global route repair
catches. It saves 3,633 buffers (40%), or 1,081 more after a restitch.

**Move the register tree before the repair.** In ``flow/cts_post.tcl``, after
the second ``estimate_parasitics -placement`` and before the repair, add
``lassign [::clock_arrival::measure clk] clock_name register_pins
mean_arrival`` and ``source $::env(FLOW_DIR)/register_tree.tcl``. Run in
memory, it made the same move as grid-220's global route step (``fed
clkbuf_regs_0_clk from above delaybuf_43_clk``, port registers from 51.0 to
-21.8 ps off the mean). It saves only 254 to 259 buffers but takes away the
largest drift, and it raised the worst hold slack after the repair from -5.91
to +1.51 ps, since the port paths are then repaired against the moved tree. The source in
``flow/grt_pre.tcl`` then finds nothing to move.

**Balance the gated subtrees.** With the chains restitched, the paths across
gates take 777 buffers (56.64 um^2, restitch at 15 ps), which bounds what a
better balance could save. Feeding the ``u_output/entry[*]`` gates and
``u_config/entry[0]`` gate from earlier tree nets, as ``cts_post.tcl`` already
does for the register files, is the likely change. It was not tried.

Not checked
-----------

Setup after each scenario's repair, routing and sign-off were not run. The
restitched chains were not checked with ``check-scan-shift``. The drift spans
the clock tree estimate to the extracted final layout, so it includes the 683
buffers of the global route repair and the register tree move. The drift from
global route to the final layout was not separated. The register tree scenario
did not read the SDC again after the move. A delay cell on each hop in place
of the resizer's ``BUFx2`` was not measured, since the flow's dont-use list
excludes the ``HB*xp67`` cells. Scenarios run with ``HOLD_THROUGH=0`` leave
buffers that feed logic unattributed (296 to 391), which affects their class
split but not their totals.
