scan-220: scan enable timed in sign-off (release 1.2, in progress)
==================================================================

Release 1.2 is to be release 1.1's layout, built by main's flow, signed off
with the scan enable timed (issue 29). This record says what changed, what
was measured, and how far the rebuild came.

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

Measured so far
---------------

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

CI rehearsal
------------

``.ci/run`` in fresh clones of commits f321e23 and b262412 with ``HOME``
unset and ``FLOW_CORES=6``: 6 passed, 0 failed, each time.

Not run yet
-----------

The base run ended at 21:58 with 0 router markers, and the first ECO round
started at 22:08; the ECO rounds had not ended when this record was
written. Not run yet: the final layout's whole sign-off in ``func`` and
``shift`` at SS, TT and FF, ``check-scan-enable`` on the final extraction,
the port slacks of ``scan_en``, the views, the comparison of the final GDS
and netlist with release 1.1's checksums (doc/release.rst), and the release
run. The record check will need a new ``runs/signoff.csv``, since the shift
mode's setup slack moves from +4.19 ns to about +3.33 ns.
