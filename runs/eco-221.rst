ECO eco-221
===========

Three findings of release 1.0's review, on run tw-220-eco2 and the base
layout that it starts from: the clock nets' spacing after the ECO, the base
run's final extraction, and the second round's untested stop. Every run
below worked at four threads on copies of tw-220's databases (variants
``base`` and ``eco2`` of ``make eco``), in a work folder of their own
(``p11/h4``).

Clock-net spacing
-----------------

``scripts/clock_spacing.tcl`` (``make -f scripts/checks.mk
check-clock-spacing``) reads the odb's non-default rules and measures every
wire shape of each net that carries one: path segments, via pads and the
router's patches (DEF's ``RECT``). Each is compared with the other nets'
wires and patches, the supply rails, straps and their vias, other nets' pins
and the cells' obstructions on its layer. A shape routed with the rule is
held to the rule's spacing; a tapered one (DEF's ``TAPER``, the LEF's rule,
which the router uses near a pin) to the LEF's. The release layout's nets no
longer carry the rule, so the check takes the nets and their tapered shapes
from the base layout (``CHECKS_RULE_ODB``), and a shape that is not in the
base is new and held to the rule. It also fails when a rule gives a layer
less than twice the LEF's spacing.

All 96 rules (``CTS_NDR_0`` to ``_95``, on 206 nets) give 36 nm on M1 to
M3, 48 nm on M4 and M5 and 64 nm on M6 and M7, twice the LEF's. On the base
layout and on tw-220-eco2:

.. code-block:: text

   base         layer rule_nm lef_nm  shapes     new tapered tapered<rule close_ruled close_tapered close_new
   clock_spacing: M1         36     18     635       0     635          314           0             0         0
   clock_spacing: M2         36     18    2026       0    1808         1032           0             0         0
   clock_spacing: M3         36     18    1816       0     603            0           0             0         0
   clock_spacing: M4         48     24    1879       0     231            0           0             0         0
   clock_spacing: M5         48     24    1802       0     131            0           0             0         0
   clock_spacing: M6         64     32     917       0      51            0           0             0         0
   clock_spacing: M7         64     32      85       0       1            0           0             0         0
   clock_spacing: figure: 0 of 9160 wire shapes of 206 ruled nets too close

   tw-220-eco2  layer rule_nm lef_nm  shapes     new tapered tapered<rule close_ruled close_tapered close_new
   clock_spacing: M1         36     18     635       1     634          313           1             0         1
   clock_spacing: M2         36     18    2029       6    1805         1031           6             0         6
   clock_spacing: M3         36     18    1823      10     602            0           6             0         6
   clock_spacing: M4         48     24    1886      11     230            1          18             0        10
   clock_spacing: M5         48     24    1808      13     131            0          19             0         6
   clock_spacing: M6         64     32     912       8      51            1          11             0         8
   clock_spacing: M7         64     32      79       2       1            0           0             0         0
   clock_spacing: closest neighbour a supply: 4 shapes
   clock_spacing: closest neighbour a wire: 57 shapes
   clock_spacing: figure: 61 of 9172 wire shapes of 206 ruled nets too close

The loss of taking the rule off is 61 wire shapes of the ruled nets closer
to a neighbour than the rule's spacing (``close_ruled``; ``close_new``
counts the new ones among them). 37 are shapes that the first round rerouted
without the rule, and 24 are unchanged shapes to which a rerouted signal
came up. 40 of the 61 lie on one net, ``clknet_1_0_0_u_farrow/gated_clock``,
one level below the Farrow stage's gated root; the rest lie on seven more
nets (``clk`` and three of its delay-chain nets, the gated root
``clknet_0_u_farrow/gated_clock``, and ``u_config/register[15]``'s staging
clock before and after its buffer). Every one keeps the LEF's spacing (18,
24 and 32 nm, or 25 and 27 nm to a rail), which sign-off's routing group
holds these nets to. Four of the new shapes are via pads at a pin, 25 and 27
nm from the VSS rail, where the router tapers a ruled net; the other three
on M2 are a 1 um run 18 nm from a signal wire.

Why the router reads 564 markers
--------------------------------

The probe of dd86cd8 (folder ``drt-probe``) routed the
unchanged base database with the rule on and read 564 Metal Spacing markers,
193 on M1 and 371 on M2, unchanged after the second pass. The router that
built these wires tapers a ruled net near each of its pins, routing it there
with the LEF's rule, and writes those paths without a layer rule (DEF's
``TAPER``: 2,295 paths in the base DEF, 1,746 of them on M1 and M2). Read
back from the database, it holds the tapered wires and the net's own pins to
the rule's double spacing. Matching each marker's box with the check's
shapes and the ruled nets' pins:

.. code-block:: text

   M2   371 markers   each touches a tapered via pad or patch of a ruled net
   M1    58 markers   each touches a tapered via pad of a ruled net
   M1   135 markers   each touches a ruled net's own pin, 18 nm from a rail (132) or another ruled net (3)
        0 markers     touch a shape routed with the rule

The check counts 1,346 tapered shapes that lie within the rule's spacing of a
neighbour (314 on M1, 1,032 on M2, none above), and none closer than the
LEF's. The markers are thus real against the rule's letter but not against
what the router meant: tapered wires and pins, which the router cannot move,
at the LEF's spacing. No marker touches a wire routed with the rule, and no
other layer has one.

A probe of the same database with the rule kept and its M1 and M2 spacing set
to the LEF's (each rule's layer rule on M1 and M2 given the layer's
spacing, rule kept on 206 nets, 192 layer rules relaxed) read 0 markers after its pass, with the wire length
unchanged at 483,758 um (4 threads, 24 min 33 s for the pass, 33 min 56 s
in all, 29.0 GB peak):

.. list-table::
   :header-rows: 1

   * - unchanged base database, one router pass
     - markers
     - record
   * - rule on (dd86cd8)
     - 564 (193 M1, 371 M2)
     - drt-probe/probe.log
   * - rule off every net (4fffc09, release 1.0's ECO)
     - 0
     - drt-probe/probe2.log
   * - rule kept, M1 and M2 at the LEF's spacing
     - 0
     - p11/h4/probe/keep_rule.log

A change that keeps the rule through both rounds' routing, with M1 and M2
at the LEF's spacing and the rules' own spacing given back before the
database is written, was written and probed (below). On M1 and M2 the rule's
wires are nearly all tapered pin stubs already (635 of 635 on M1, 1,808 of
2,026 on M2 in the base), so the rule would be given up only where the
router had given it up itself. The flow of run gate-220 does not take it:
no whole round has run with it, and its first pass read 993 markers where
release 1.0's read 535. The ECO still takes the rule off before routing,
and the loss is measured on each layout with ``check-clock-spacing``.

First round with the rule kept, one pass
----------------------------------------

The first round with that change (the rule kept, the 5 ps setup margin
below and the base extraction with cut resistances), on tw-220's base database, stopped after
one router pass (``DETAILED_ROUTE_END_ITERATION=0``; four threads, 37 min,
30.8 GB):

.. code-block:: text

   routed database                     setup -10.03 ps, hold -2.40 ps, 1 slew violation
   clock step                          10 leaves fed from one level up, 17 clock buffers
   repair_design                       27 buffers in 19 nets
   repair_timing -setup, margin 5      38 threshold-voltage swaps
   repair_timing -hold, margin 8       77 hold buffers; setup +5.24 ps, hold +8.04 ps (estimated)
   legalization                        121 new cells, 38 resized, 0 moved
   nets to reroute                     236, limit 861
   FLW-0988                            non-default rule kept on 206 nets, at the LEF's spacing on M1 M2 (192 layer rules)
   detailed routing, one pass          993 markers, 7 of them on a ruled net; no DRT-1231
   clock spacing, base's tapers        16 of 9,160 ruled shapes closer than the rule
                                       (M2 6, M3 2, M4 2, M5 5, M6 1), none on a new shape

Release 1.0's first round, with the rule off and another repair, read 535
markers after its first pass and 22 at its end; one pass says nothing about
where this one ends. The same database shows what the router does with the
tapers: it wrote the ruled nets' M1 via pads back as ruled (635 tapered in
the base, 0 after the pass; on M2, 1,808 and 378), so ``check-clock-spacing``
judges a rerouted layout by the base's tapers (``CHECKS_RULE_ODB``). Judged
by its own, this database reads 1,105 close shapes, 901 of them to a rail.

Base run's final extraction
---------------------------

``flow/final_report_pre.tcl``, which the base run's final report sources
(``PRE_FINAL_REPORT_TCL`` in ``flow/config.mk``), now sources
``flow/final_report_cut.tcl``, which holds only the cut-resistance step, so
every variant's final report extracts with the platform's cut resistances.
The second round's target no longer overrides ``PRE_FINAL_REPORT_TCL``.
``do-6_report`` on a copy of tw-220's base ``6_1_fill.odb`` (5 min 12 s,
3.4 GB):

.. code-block:: text

   set_cut_resistance: 8 cut layers from /opt/orfs/flow/platforms/asap7/setRC.tcl
   "finish__timing__setup__tns": -19.5925,
   "finish__timing__setup__ws": -10.0332,
   "finish__timing__hold__ws": -4.48425,

Sign-off's figures for the same layout are in the report of its ``signoff
run signoff/pasilla_chz.toml --record`` on the base variant (the run of
runs/tw-220.rst, whose -10.0 ps and -2.4 ps it holds). The first ECO round
loads the base database with this extraction read for each corner
(``eco_lib::load``); a session that loads it so and reports each corner
(``probe/corner_slack.tcl``) reads:

.. list-table::
   :header-rows: 1

   * - worst slack, ps
     - flow, no cut resistances (release 1.0)
     - flow, cut resistances
     - sign-off
   * - setup at SS
     - -1.90
     - -10.03
     - -10.03 (``u_farrow/difference_h[14]``)
   * - hold at SS
     - +10.40
     - +10.38
     - +10.36
   * - setup at FF
     - +148.22
     - +147.77
     - +147.77
   * - hold at FF
     - -2.55
     - -2.40
     - -2.41 (``rst_n`` into ``u_reset/pin_reset``)
   * - final report's own setup, TNS, hold
     - -1.90, -1.90, -4.42
     - -10.03, -19.59, -4.48
     - -10.03, -19.59 (SS), -2.41 (FF)

The first three endpoints of each group and corner are the same as
sign-off's, each within 0.02 ps. The remaining gap at setup (SS) and hold
(FF) is 0.01 ps or less, so round 1's setup margin in ``flow/eco.tcl`` is now
5 ps, the second round's, which covers the changed nets without wire
parasitics; the 10 ps that it replaces covered the 8.1 ps of the extraction.
The hold margin stays at 8 ps. The final report's own hold reads 2.1 ps worse
than sign-off at FF, since ORFS's final report reads its SPEF once for both
corners; the ECO rounds read it for each.

ECO stop after four marker rounds
---------------------------------

``ECO2_MAX_ROUNDS`` lowers the second round's limit (4) only for the test,
as ``ECO_REROUTE_PERCENT`` does for the first round. ``make
test-eco2-limit`` runs the round at a limit of 0 and passes only when it
stops with FLW-0972 and writes no database. Run once on copies of tw-220's
first-round database, its extraction and its marker report:

.. code-block:: text

   [INFO FLW-0951] 4 new cells, 1 resized, 0 moved
   [INFO FLW-0970] repair done, 8 nets changed (142 s)
   [INFO FLW-0971] 22 markers in .../reports/asap7/pasilla_chz/eco/5_4_eco_drc.rpt
   [ERROR FLW-0972] 22 markers left after 0 rounds
   test-eco2-limit: the second round stopped at its round limit, as expected

The repair before it equals the record's second round (4 new cells, 1
resized, 8 nets changed, setup +5.00 ps and hold +5.16 ps estimated).

Left open
---------

- Neither ECO round has run whole with the rule kept: the first round was
  stopped after one pass by design, since a whole one takes about 52 minutes
  at eight threads (runs/eco-220.rst) and more at four. Whether its routing
  ends clean with the rule on M3 to M7, and how many of the 16 close shapes
  the later passes mend, is not known, so the committed ECO still takes the
  rule off.
- ``test-eco2-limit`` stops the round before its first routing. A stop after
  a routing round that leaves markers (``ECO2_MAX_ROUNDS=1`` with
  ``DETAILED_ROUTE_END_ITERATION=0``) takes a pass over the die and was not
  run.
- ``check-clock-spacing`` is not in ``CHECKS_LIST``: it fails on the release
  layout (61 shapes), and would pass on a layout whose ECO kept the rule only
  once one has been built.
- The ECO rounds source ``flow/final_report_pre.tcl`` for the M8 and M9
  resistance, so they now set the cut resistances too, and their databases
  carry them. They extract nothing themselves.
- ``flow/config.mk`` made the base run's final report follow
  ``flow/final_report_pre.tcl`` only; it now follows
  ``final_report_cut.tcl`` and ``cut_resistance.tcl`` too.
