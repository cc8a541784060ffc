scan-220: scan enable timed in sign-off (release 1.2)
=====================================================

Release 1.2 is release 1.1's layout, rebuilt by main's flow from an empty
build folder, signed off with the scan enable timed (issue 29). This record
says what changed, what was measured before and after the change, and what
the rebuild gave.

The gap
-------

Release 1.1's constraints held ``scan_en`` by case analysis in both
sign-off modes: at 0 in ``func`` and at 1 in ``shift``. A port under case
analysis starts no path, so no sign-off mode, at no corner, timed the
400 ps input budget of ``scan_en`` or its paths to the SE pins of the
14,147 scan flops and the test enables of the 174 clock gates. Only the
flow's own mode (``SIGNOFF_MODE`` unset) left it free, with six functional
cycles for setup, for repair during the flow. A stuck-at pattern lowers
``scan_en`` for one capture edge and raises it again on the 200 MHz test
clock, so a late or early branch of its tree loads SI for D, or the
reverse, without any sign-off figure showing it.

The constraints hold nothing else by case analysis, and they have no
false path, disabled arc or clock group; the flow's mode adds only the two
multicycle paths from ``scan_en``, which no sign-off mode reads.

Changes
-------

* ``constraints/pasilla_chz.sdc``: the shift mode leaves ``scan_en`` free,
  so its rise and fall are timed on the 5.0 ns clock with the 400 ps
  budget for setup and 0 ps for hold, and the scan flops' D and SI paths
  are both timed. The functional mode keeps it at 0, and the flow's mode is
  unchanged (its comment now says what sign-off times).
* ``scripts/scan_enable.tcl`` (``make -f scripts/checks.mk
  check-scan-enable``, in the own checks): follows ``scan_en`` through
  buffers and inverters, fails unless every scan flop's and clock gate's SE
  pin is reached, and reads each pin's setup slack at SS and hold slack at
  FF in both modes, one mode and corner a session. It fails where a pin is
  timed in no mode or a slack is negative. ``test-scan-enable`` runs it on
  ``tests/cases/scan_en_held.sdc``, the SDC with ``scan_en`` held at 1 in
  the shift mode as before.
* ``flow/views.tcl`` and ``make write-views``: a shift-mode timing model at
  each corner (``pasilla_chz_shift_SS.lib``, ``_TT``, ``_FF``), with
  ``scan_en``'s setup and hold arcs. ``scripts/port_slacks.tcl`` takes
  ``PORT_SLACK_MODE`` and adds ``scan_en`` in the shift mode.
* The tree stage is release 1.1's again (``flow/config.mk``,
  ``cts_pre.tcl``, ``cts_post.tcl`` and ``grt_pre.tcl`` as at dcac94a),
  since the designed tree is deferred.

Before and after the change
---------------------------

The check on the floorplan database of the rebuild below
(``2_3_floorplan_tapcell.odb``, placement estimate, ideal clocks), before
the flow buffers ``scan_en``:

.. code-block:: text

   constraints as before (tests/cases/scan_en_held.sdc):
   scan_enable: func at SS: no setup check on any of the 14321 pins
   scan_enable: func at FF: no hold check on any of the 14321 pins
   scan_enable: shift at SS: no setup check on any of the 14321 pins
   scan_enable: shift at FF: no hold check on any of the 14321 pins
   FAIL: 14321 of 14321 scan enable pins have no setup check in any sign-off mode (func shift), ...

   constraints of main:
   scan_enable: shift at SS: setup timed on 14321 of 14321 pins, worst -57982.5 ps at u_subbank/sub_ram[1].u_ram/u_write_gate/u_icg/SE
   scan_enable: shift at FF: hold timed on 14321 of 14321 pins, worst 15029.7 ps at u_subbank/word_valid[2]$_SDFF_PP0_/SE
   scan_enable: all 14321 scan enable pins have a setup check in some sign-off mode
   scan_enable: all 14321 scan enable pins have a hold check in some sign-off mode

The pins are 14,147 SDFH SE pins and 174 ICG SE pins, all on the port's
own net at that stage, whose 14,321 loads give the setup miss; the flow
buffers the net in placement.

On the rebuild's routed base layout (``base/6_final.odb`` with its final
extraction, tree propagated), before any ECO round, ``make -f
scripts/checks.mk check-scan-enable`` and ``test-scan-enable``:

.. code-block:: text

   constraints as before (tests/cases/scan_en_held.sdc):
   scan_enable: shift at SS: no setup check on any of the 14321 pins
   scan_enable: shift at FF: no hold check on any of the 14321 pins
   FAIL: 14321 of 14321 scan enable pins have no setup check in any sign-off mode (func shift), ...

   constraints of main:
   scan_enable: func at SS: scan_en reaches 14321 pins through 488 buffers and inverters: 14147 SDFH/SE, 158 ICG/SE, 8 ICGx6p67DC/SE, 8 ICGx8DC/SE
   scan_enable: func at SS: no setup check on any of the 14321 pins
   scan_enable: func at FF: no hold check on any of the 14321 pins
   scan_enable: shift at SS: setup timed on 14321 of 14321 pins, worst 3330.7 ps at tap_ram[0].u_ram/u_write_gate/u_icg/SE
   scan_enable: shift at FF: hold timed on 14321 of 14321 pins, worst 67.2 ps at u_farrow/u_history/word_write[33].stored[24]$_DFFE_PP_/SE
   scan_enable: PASS

The worst setup path runs from the 400 ps input delay (at the mean
register arrival, 381.4 ps at SS) through ``input625`` and eight
placement buffers of the enable tree (BUFx2 to BUFx5, up to 222.6 ps of
slew) to the register-file write gate of ``tap_ram[0]``, arriving at
1,715.7 ps against 5,046.3 ps required. The worst hold path reaches a
history word flop through ``input625`` and one BUFx2 at 326.1 ps at FF,
against 258.9 ps required (clock at 246.6 ps, 8 ps uncertainty, 4.3 ps
hold time).

Sign-off's slack group on the same base layout (``signoff run --only
slack`` with a copy of the configuration whose files name the base
variant's database, GDS and netlist) reads exactly fold-220's base layout
(runs/fold-220.rst) in the functional mode: setup -37.748 ps at SS on
``stage[4].u_stage/sum[19]`` (5 endpoints), hold -2.31 ps at FF on the
history word's SI pin (3 endpoints), which the ECO rounds repair. The shift
mode now has 43,241 endpoints, the functional mode's 28,920 and the
14,321 scan enable pins, and its worst setup slack at SS is +3.331 ns on
the path to ``tap_ram[0]``'s write gate above (release 1.1's shift mode:
+4.19 ns); its hold misses are the functional mode's three:

.. code-block:: text

   fail hold/shift/FF: -0.00231 ns (at least 0), u_farrow/difference_r[7]$_DFF_P_/QN to u_farrow/u_history/word_write[42].stored[22]$_DFFE_PP_/SI; 3 of 43241 endpoints miss, by 0.005654 ns in all
   setup_slack_shift_SS_ns 3.330658  setup_slack_shift_TT_ns 3.712559  setup_slack_shift_FF_ns 3.905029

``signoff run signoff/pasilla_chz.toml --early`` on the rebuild's
``3_3_place_gp.odb`` with main's constraints: lock, placement, exceptions,
constrained and sdc pass (timed_endpoints=72259, exceptions=1).

The rebuild
-----------

A fresh clone of main at 8121cdf (the flow inputs of this release), ``make
eco FLOW_CORES=8`` from an empty build folder, on this machine's 2.0 GHz
cores. Stage times and the first 20 digits of the SHA-1 of each stage's
database, for comparison with a later build:

.. code-block:: text

   stage                  seconds  sha1sum .odb [0:20)
   1_synth                     20  463e4f769cbfb340da3a
   2_1_floorplan               86  128fa6513f990c744c6e
   2_2_floorplan_macro         29  49418c50cb1cf6845763
   2_3_floorplan_tapcell       17  1f70f59bf5391abda633
   2_4_floorplan_pdn           23  2549e3d1a392473e43e3
   3_1_place_gp_skip_io        51  288f99020c2af4ac5471
   3_2_place_iop               19  260468db486106a7728f
   3_3_place_gp               479  e9a2c640154debc55015
   3_4_place_resized          312  7600ae913dc7476bd6cf
   3_5_place_dp               249  3d26427b36ecf055c7f9
   4_1_cts                   1121  f3f227d04f286469fc8c
   5_1_grt                   1644  a20f7c7faaa2d2959f09

The flow's own figures equal fold-220's (runs/fold-220.rst): worst slack
+10.11 ps (setup) and +8.01 ps (hold) after the tree stage, and at global
route +3.05 ps before the second repair and -35.88 ps at one endpoint with
hold at +8.03 ps after it. Synthesis took about 6 minutes in all. Detailed routing of the base run
took 3 h 10 min (18:47 to 21:57; 38,801 markers after pass 0, 9,595 after
pass 1, 7,803 after pass 2, 0 at the end), against release 1.1's 1 h 18 min
on the machine of that build, and the base run's GDS was written at 22:08.

The ECO rounds
~~~~~~~~~~~~~~

The base run's first ECO round was stopped by the end of a session at
23:17, and ``make eco FLOW_CORES=8`` in the same folder, after ``git pull``
of commits that change no flow input, ran it again from its start at 23:48
(it wrote the base run's GDS again first, 20 s). Each round repeated
fold-220-nostep's log figures (runs/fold-220.rst):

.. code-block:: text

   round 1 (flow/eco.tcl)
   [INFO FLW-0950] routed database: setup -37.75 ps, hold -2.31 ps, 15 slew and 0 capacitance violations
   [INFO FLW-0951] 49 new cells, 2 resized, 0 moved
   [INFO FLW-0961] 103 nets rerouted (99 changed, 4 for DRT-1231), 2 routing attempts, 32 detailed routing passes, 178 markers at the end
   round 2 (flow/eco2.tcl)
   [INFO FLW-0950] first round's routed database, extracted with cut resistances: setup 0.73 ps, hold 8.00 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0950] repair pass 2, 6 changed nets with their wire capacitance: setup 7.16 ps, hold 5.70 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0975] 1 rounds, 2001 nets rerouted, 0 markers, run time 4961 s
   round 3 (flow/eco2.tcl, variant eco3)
   [INFO FLW-0950] first round's routed database, extracted with cut resistances: setup 7.27 ps, hold 7.12 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0939] round 1: no net changed and no marker, detailed routing skipped
   [INFO FLW-0975] 0 rounds, 0 nets rerouted, 0 markers, run time 310 s

Round 2's markers per pass were 9,139 after pass 0, then 995, 587, 54, 9,
5, 5 and 0, as in fold-220-nostep. The rounds took 89, 82 and 5 minutes
(round 3 skips detailed routing when nothing changed, where release 1.1's
build spent 18 minutes on a pass), and the final GDS was written at
03:00. The first 20 digits of the SHA-1 of each database:

.. code-block:: text

   base/5_route.odb   72c04ccbd39221c25b7c
   base/6_final.odb   825cc23d11af3935c17a
   eco/5_route.odb    048ffb02a3b25920991d
   eco2/5_route.odb   42d569efacfe365f4d22
   eco3/6_final.odb   e590f4d1f462bdd1e59e  (equal to eco3/5_route.odb)

The final layout
----------------

The views
~~~~~~~~~

The eight sessions of ``make write-views`` on variant ``eco3``, run with the
same commands and environment, the functional SS session first (it writes
the netlist, LEF and SPEF) and the other five corner and mode sessions and
then the two mode SDC sessions side by side. Against release 1.1's views
(doc/release.rst):

.. code-block:: text

   pasilla_chz.v     5c6d88e75bb31aef52d4b9ed46d59d700fffdc6e5466dc940fbe5bc338622836  equal to release 1.1's
   pasilla_chz.lef   84bf30b76d3121c6ed8e918c22edc3b5017035536e491a57dd5d58bb6c20ff64  equal
   pasilla_chz_SS.lib, _TT.lib, _FF.lib, pasilla_chz_func.sdc                           equal byte for byte
   pasilla_chz.gds   ad879b2a5ee0c1b067e107cf864ac291e37b9912640aefd8c3b05904367ba447  142,943,416 bytes, as release 1.1's
   pasilla_chz.spef  ef3242535c1869f2c6fba7a1e5d3e0ae1bbc96149a5016cc77452a3ecf1627f0  157,442,263 bytes, as release 1.1's

The GDS's library and structure headers carry the date of writing
(2026-12-28 03:00:50), and the SPEF's header its date, so their checksums
differ from release 1.1's; release 1.1's GDS is not on this machine, so the
two GDS files were not compared past their size and checksum.

The shift-mode SDC changes in two ways: it no longer holds ``scan_en`` at
1, and its port delays count from the same reference register as the
functional mode's (``u_config/entry[3]...``, the register nearest the mean
arrival of 355.8 ps at SS). Release 1.1's shift SDC counted them from a
Farrow history register (``u_select2/select1[38]``): with ``scan_en`` held
at 1, OpenSTA passes no rising edge through a clock gate whose test enable
is held at 1, so the gated registers had no clock arrival in that session
and the mean was taken over the others. The new shift models give
``scan_en`` setup arcs of 751.8 ps (rise) and 661.9 ps (fall) and hold arcs
of 202.5 and 227.7 ps at SS, against an ideal edge at ``clk``.

Scan enable and port slacks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -f scripts/checks.mk check-scan-enable`` on variant ``eco3`` with
its final extraction:

.. code-block:: text

   scan_enable: shift at SS: scan_en reaches 14321 pins through 488 buffers and inverters: 14147 SDFH/SE, 174 ICG/SE
   scan_enable: shift at SS: setup timed on 14321 of 14321 pins, worst 3330.8 ps at tap_ram[0].u_ram/u_write_gate/u_icg/SE
   scan_enable: shift at FF: hold timed on 14321 of 14321 pins, worst 66.4 ps at u_farrow/u_history/word_write[33].stored[24]$_DFFE_PP_/SE
   scan_enable: PASS

and ``test-scan-enable`` on the same layout: the constraints as they were
fail, with 14,321 of 14,321 pins untimed in both modes. The worst pins are
the base layout's; their slacks moved by +0.1 ps (setup) and -0.8 ps
(hold) through the ECO rounds.

``scripts/port_slacks.tcl`` on the same extraction, in the shift mode:

.. code-block:: text

   port_slacks: shift SS scan_en   setup 3330.8 ps, scan_en to tap_ram[0].u_ram/u_write_gate/u_icg/SE
   port_slacks: shift SS scan_en   hold  101.5 ps, scan_en to u_farrow/u_history/word_write[33].stored[24]$_DFFE_PP_/SE
   port_slacks: shift FF scan_en   setup 3905.4 ps, scan_en to tap_ram[0].u_ram/u_write_gate/u_icg/SE
   port_slacks: shift FF scan_en   hold   66.4 ps, scan_en to u_farrow/u_history/word_write[33].stored[24]$_DFFE_PP_/SE

In the functional mode at SS and FF every group's slacks equal the
integration notes' port budget table (fold-220-nostep), and in the shift
mode the other groups' hold slacks at FF equal their functional ones.

Sign-off
~~~~~~~~

``signoff run signoff/pasilla_chz.toml --record -j 6`` in the rebuild's
clone, with the rebuilt views copied into ``views/``: SIGNOFF PASS, 28
groups pass; lock was not applicable there (the clone has no locked copy
beside it; the release run below compares it), nor frozen, antenna,
levels, faults and record (written, not compared). It took 41 minutes.

.. code-block:: text

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  slack        36 of 36 items passed, 412 s
   PASS  clocks       10 of 10 items passed, 1115 s
   PASS  power        3 of 3 items passed, 1747 s
   PASS  gatesim      22 of 22 items passed, 2152 s
   PASS  ir           2 of 2 items passed, 2176 s
   PASS  drc          3 of 3 items passed, 2375 s
   PASS  mutants      2 of 2 items passed, 2464 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... cell_area_um2=12690 wire_length_um=5.174e+05 power_mw=90.756 period_ns=0.8138 setup_slack_ns=0.007266 hold_slack_ns=0.007119 timed_endpoints=72259 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS pasilla_chz: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Of the 16 recorded figures, two differ from release 1.1's record:
``timed_endpoints`` rises from 57,938 to 72,259, since the shift mode now
times the 14,321 scan enable pins, and ``exceptions`` falls from 2 to 1,
since the shift mode no longer holds ``scan_en`` by case analysis. The
other 14 (setup +7.266 ps at SS, hold +7.119 ps at FF, power 90.7565 mW,
cell area 12,689.8 um\ :sup:`2`, wire length 517,399 um and the rest)
equal release 1.1's. The shift mode's worst setup slack is on the scan
enable's path to ``tap_ram[0]``'s write gate: +3.331 ns at SS, +3.713 ns
at TT and +3.905 ns at FF (release 1.1's shift mode: +4.19 ns at SS).
Its worst hold slack is +7.119 ps at FF, as the functional mode's.

Own checks
~~~~~~~~~~

On variant ``eco3`` with its final extraction, each own check run on its
own (``make -f scripts/checks.mk TARGET``), with release 1.1's figures
again: ``check-history-area`` 14.8% (1,873.2 of 12,689.8 um\ :sup:`2`),
``check-history-read-slack`` +330.7 ps at SS over 96 read-data
registers, ``check-slvt-share`` 22.16% (19,106 of 86,211 cells),
``check-outline`` 58.3%, ``check-macro-clock`` least lead 34.6 ps at FF
and 58.3 ps at SS, ``check-clock-slew`` 76.4 ps at SS, 58.2 ps at TT and
56.1 ps at FF in the functional mode, and the same in the shift mode
over the same 18,846 clock pins, and
``check-scan-enable`` above: all PASS. ``make own-checks``, which runs them
all in turn, then said ``own-checks: PASS``, with ``check-scan-shift`` (8 of
8 chains deliver the pattern after exactly their length) and
``check-reset`` (0 failed of 80,096 checks over 400 idle cycles, 158 of 158
clock gates open in reset) among them.

CI rehearsal
------------

``.ci/run`` in fresh clones of commits f321e23, b262412 and 789cd53 (the
release) with ``HOME`` unset and ``FLOW_CORES=6``: 6 passed, 0 failed, each
time.

Not run
-------

``make signoff`` was not run in one call: its parts ran one after the
other in the same clone (``make eco``, the sessions of ``make
write-views``, ``signoff run --record`` and ``make own-checks``). The GDS
was compared with release 1.1's by size and checksum only (above). The
clock-tree report (``clock-tree-report``) was not run on this layout.
