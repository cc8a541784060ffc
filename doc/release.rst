Release notes
=============

Each release of Pasilla-CHZ is a commit of the branch main. Only main
travels with the repository and a clone carries no tags, so each release is
named by its commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Date
     - Layout run
     - Release sign-off
   * - 1.2
     - 789cd53
     - 2026-12-28
     - scan-220 (variant ``eco3``)
     - SIGNOFF PASS, 30 groups pass
   * - 1.1
     - dcac94a
     - 2026-12-27
     - fold-220-nostep (variant ``eco3``)
     - SIGNOFF PASS, 30 groups pass
   * - 1.0
     - 3f457f7
     - 2026-12-25
     - tw-220-eco2 (variant ``eco2``)
     - SIGNOFF PASS, 30 groups pass

To build an earlier release, check out its commit in a clone of its own
(``git checkout 3f457f7`` for release 1.0) and run the same make commands
as on main, for example ``make signoff`` for the whole flow, the views and
sign-off.

Release 1.2
-----------

Release 1.2 of Pasilla-CHZ is commit 789cd53: release 1.1's layout,
rebuilt by the flow from an empty build folder, signed off with the scan
enable timed, and the views written from it (run scan-220,
runs/scan-220.rst). It keeps every target of release 1.1, and the RTL is
release 1.1's.

* The shift mode of the constraints leaves ``scan_en`` free, so sign-off
  times its rise and fall on the 5.0 ns test clock, with its 400 ps input
  budget for setup and 0 ps for hold, to every scan flop's SE pin and every
  clock gate's test enable. Before, the functional mode held it at 0 and
  the shift mode at 1, so no sign-off mode timed it (issue 29). Worst
  slacks: +3,330.8 ps for setup at SS (the write gate of ``tap_ram[0]``)
  and +66.4 ps for hold at FF (a Farrow history word flop).
* The own check ``check-scan-enable`` fails unless every pin that
  ``scan_en`` reaches is timed for setup at SS and for hold at FF in some
  sign-off mode with no negative slack; on the constraints as they were it
  fails with all 14,321 pins untimed.
* The hand-off views add a shift-mode timing model at each corner
  (``pasilla_chz_shift_SS.lib``, ``_TT`` and ``_FF``) with ``scan_en``'s
  setup and hold arcs, and the shift-mode SDC times ``scan_en``. The
  integration notes' port budget table has a ``scan_en`` row.
* The flow built the layout in one folder from an empty start (``make
  eco``, then the views): its final netlist and its LEF, functional-mode
  Liberty and functional-mode SDC views are byte-identical to release
  1.1's, and sign-off's 16 recorded figures equal release 1.1's apart from
  the timed endpoints (72,259, with the 14,321 scan enable pins) and the
  exceptions (1, since the shift mode's case analysis is gone).
* The designed clock tree once planned for this release is deferred;
  main's tree stage is release 1.1's, and the designed tree's script stays
  in the tree outside the build (it runs at commit c1ef62b).

The release run, ``signoff run signoff/pasilla_chz.toml --release`` at
commit 789cd53 on variant ``eco3`` of that build, says SIGNOFF PASS: 30
groups pass, lock and record among them, and its 55 inputs and its figures
equal the record run's apart from a simulation's run time
(runs/release-1.2.rst). The commits after 789cd53 add only this record and
the own checks' end.

Figures
~~~~~~~

The figures of release 1.1 (below) stand for release 1.2, apart from
these, all from the record run on scan-220 and its own checks:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item (specification's limit)
     - Limit
     - scan-220
   * - Setup, shift mode
     - 200 MHz
     - +3.331 ns at SS, +3.713 ns at TT, +3.905 ns at FF, on the scan
       enable's path to ``tap_ram[0]``'s write gate
   * - Scan enable
     - 400 ps input budget, minimum delay 0
     - setup +3,330.8 ps at SS and hold +66.4 ps at FF over all 14,321
       pins (14,147 scan flop SE pins and 174 clock gate test enables,
       through 488 buffers)
   * - Timed endpoints
     -
     - 72,259 (release 1.1: 57,938)

The project's own checks on the same layout all pass (``make
own-checks``), with release 1.1's figures: register-file read slack
+330.7 ps at SS, register-file area 14.8%, SLVT share 22.16%,
register-file clock lead at least 34.6 ps at FF and 58.3 ps at SS,
clock-path transition at most 76.4 ps at SS, utilization 58.3%, eight scan
chains shifting a pattern through, and the reset check (0 of 80,096 checks
failed, all 158 flop clock gates open in reset); ``check-scan-enable``
passes (runs/scan-220.rst).

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes every view from the final database of variant
``eco3``. The committed views were rebuilt from it, and the record run's
``rebuilt`` check found each equal to the one built. The built GDS, netlist
and SPEF:

.. code-block:: text

   ad879b2a5ee0c1b067e107cf864ac291e37b9912640aefd8c3b05904367ba447  142943416  pasilla_chz.gds
   5c6d88e75bb31aef52d4b9ed46d59d700fffdc6e5466dc940fbe5bc338622836   22237874  pasilla_chz.v
   ef3242535c1869f2c6fba7a1e5d3e0ae1bbc96149a5016cc77452a3ecf1627f0  157442263  pasilla_chz.spef

The netlist's checksum is release 1.1's. The GDS and the SPEF carry their
date of writing in their headers, so their checksums differ from release
1.1's at the same sizes. The committed views:

.. code-block:: text

   84bf30b76d3121c6ed8e918c22edc3b5017035536e491a57dd5d58bb6c20ff64  pasilla_chz.lef
   9808ca5e85493c34ca4cb21b4e2e11197217075085028b70721c3e8ab35bb394  pasilla_chz_SS.lib
   95a8cef2003cee6aee80484cbee5e16646a67d1375e3c965c643c5b35eb3c1c3  pasilla_chz_TT.lib
   6bcf062f511c8d8d5223a3c49ede93e3f2a94905f4bf364e2ade6efba55d3a28  pasilla_chz_FF.lib
   72ee2cde6f7e4eef965906800b7c345f35fd75ba3eafd6dc3c7ed65697cdba63  pasilla_chz_shift_SS.lib
   4ca2acedb88448bf37456038ea211ec70518e2f92103aba22d47219173de91b4  pasilla_chz_shift_TT.lib
   83108d0496c6792b572e912477f593f4d67e683f2378c3ede74bca285d3eaf56  pasilla_chz_shift_FF.lib
   1c6ca6ac11911b591fba2e970522f82629b1f4869bd029ccfe42b526b5eb4d89  pasilla_chz_func.sdc
   6134831b09c8f5b63de26d58c6ce53b3ddf0f7ee14cf283799929b97e422d77c  pasilla_chz_shift.sdc

Rebuilding
~~~~~~~~~~

``make signoff`` runs the flow, the three ECO rounds, the views, a whole
``signoff run`` and the own checks. Release 1.2's layout was built by
``make eco`` from an empty build folder in a fresh clone (base run 4 h 33 min
to its GDS, detailed routing 3 h 10 min of it, and the ECO rounds 89, 82 and 5
minutes, on 2.0 GHz cores with eight threads); the views, sign-off and own
checks were then run one after the other in the same clone.

Release 1.1
-----------

Release 1.1 of Pasilla-CHZ is commit dcac94a: the layout of run
fold-220-nostep and the views written from it. It keeps every target of
release 1.0 and brings the power at the workload, at TT over the
workload's steady window (76.09 to 2810.46 ns, specification, Power), from
125.19 mW to 90.76 mW, under the project's goal of 100 mW.

* The RTL gates each register file's read and write clocks by the port's
  enable, reads each tap word once per slot pair, and gives the Farrow
  history words and channel accumulators clock gates of their own
  (runs/power-220.rst gives the table that each change cites).
* The tree stage folds the root buffers of the 48 history word gates and
  the 16 output FIFO entry gates into the gates (run fold-220), which
  cleared the gated RTL's routing hot spots.
* The routed-database ECO has three rounds and no longer moves port
  registers' clocks, since the tree as built meets port skew. Its second
  and third rounds repair the clock tree's slew and judge their repairs
  with the changed nets' wire capacitance given back (runs/fold-220.rst).

The release run, ``signoff run signoff/pasilla_chz.toml --release`` at
commit dcac94a on variant ``eco3`` of that build, says SIGNOFF PASS: 30
groups pass, record among them, and its 49 inputs and its figures equal the
record run's apart from a simulation's run time (runs/release-1.1.rst). The
commit after dcac94a (a084904) adds only this record.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item (specification's limit)
     - Limit
     - fold-220-nostep
   * - Setup, func mode
     - 1228.8 MHz (0.8138 ns) at SS, 5% OCV, 25 ps uncertainty
     - +7.3 ps at SS, +105.6 ps at TT, +147.2 ps at FF
   * - Setup, shift mode
     - 200 MHz
     - +4.19 ns at SS
   * - Hold
     - met at every corner, 8 ps uncertainty
     - +7.1 ps at FF, +12.7 ps at TT, +23.1 ps at SS
   * - Port skew
     - 40.7 ps from the mean register arrival
     - 34.8 ps at SS, 25.2 ps at TT, 20.6 ps at FF
   * - Clock slew at register clock pins
     - 60 ps at TT
     - 58.2 ps
   * - Slew and capacitance
     - Liberty, and 0.32 ns
     - worst slew 0.3179 ns at SS; capacitance met
   * - Static IR drop
     - 2.1% per rail for the block's grid
     - 1.332% on ``VDD``, 1.274% on ``VSS``
   * - Power at the workload's steady window, TT
     - 100 mW (the project's goal)
     - 90.76 mW
   * - DRC, LVS, routing
     - no marker beyond a stock block's classes
     - pass; 0 detailed-router markers
   * - Function
     - bit-exact against the model on every beat
     - 11 of 11 testbench runs on RTL; gate-level simulation of the
       synthesized and final netlists, 22 of 22
   * - Throughput and latency
     - frame interval 32 cycles, latency at most 180 cycles, 0 dropped
       beats, at most 570 output beats in 1,000 cycles
     - 32, 134, 0 and 479
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100% and 100%; 28 of 30 and 18 of 20
   * - Size
     - outline 2:1, long side east to west
     - die 224.64 x 112.32 um, 86,211 placed cells, 12,689.8 um\ :sup:`2`
       of cells, 58.3% utilization, 8 register files

The project's own checks on the same layout all pass: register-file read
slack +330.7 ps at SS, register-file area 14.8% of the standard-cell area,
SLVT share 22.16%, register-file clock lead at least 34.6 ps at FF and
58.3 ps at SS, clock-path transition at most 76.4 ps at SS, eight scan
chains of 1,768 or 1,769 flops each shifting a pattern through, and the
reset check (0 of 80,096 checks failed, all 158 flop clock gates open in
reset).

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes every view from the final database of variant
``eco3``. The committed LEF, Liberty and SDC views were rebuilt from it, and
the record run's ``rebuilt`` check found each equal to the one built. The
built GDS, netlist and SPEF of the record run's build:

.. code-block:: text

   6d44892d187452f6d9806af345a9e9e98a08bc415f04d7c2a8fa6cdfec0706bc  142943416  pasilla_chz.gds
   5c6d88e75bb31aef52d4b9ed46d59d700fffdc6e5466dc940fbe5bc338622836   22237874  pasilla_chz.v
   4a42bcf5fc6c830a2ca7313f3e41bc6ae0d092c78f743dbf3572a7042c5d80a7  157442263  pasilla_chz.spef

The committed views:

.. code-block:: text

   84bf30b76d3121c6ed8e918c22edc3b5017035536e491a57dd5d58bb6c20ff64  pasilla_chz.lef
   9808ca5e85493c34ca4cb21b4e2e11197217075085028b70721c3e8ab35bb394  pasilla_chz_SS.lib
   95a8cef2003cee6aee80484cbee5e16646a67d1375e3c965c643c5b35eb3c1c3  pasilla_chz_TT.lib
   6bcf062f511c8d8d5223a3c49ede93e3f2a94905f4bf364e2ade6efba55d3a28  pasilla_chz_FF.lib
   1c6ca6ac11911b591fba2e970522f82629b1f4869bd029ccfe42b526b5eb4d89  pasilla_chz_func.sdc
   07b67e824c21c5d78c73b3ebe75464c5bf774504f1b6966f16f3d9a8612fa4d0  pasilla_chz_shift.sdc

Rebuilding
~~~~~~~~~~

``make signoff`` runs the flow, the three ECO rounds, the views, a whole
``signoff run`` and the own checks. Release 1.1's layout was not built in
one call from a clean clone. Its base run (fold-220) started from gfix-220's
placement with the tree stage of commit 2d6ae47, whose inputs up to
placement equal this release's; the ECO rounds then ran in a second build
folder holding a copy of that base run's results. Detailed routing of the
base run took 1 h 18 min, and the three ECO rounds about
46, 38 and 18 minutes.

Known limitations
~~~~~~~~~~~~~~~~~

Release 1.0's limitations below stand, apart from the IR drop, which
sign-off now judges at the block's 2.1%, and the ECO's clock step, which is
gone. In addition:

Mutant survivors
   Sign-off's default draw leaves four mutants alive: an inverted clock at
   the FFT's clock gate (``rtl/clock_gate.v`` line 10), which in zero-delay
   simulation only moves the FFT's registers to the other edge; a
   register-file write gate's enable stuck at 1 (``rtl/ram_clock_gate.v``
   line 11), which changes only clock power and which the held-open copy of
   ``make equiv``'s RAM proof rejects; a Farrow history word's port-1 write
   condition stuck at 1 (``rtl/farrow_history.v`` line 141), which writes
   the word in reset, where the stage never reads it before writing it
   again; and the tap-stage gate enable of release 1.0 (``rtl/tap_stage.v``
   line 46). The history unit test now resets the register file with data
   on its write ports and requires every word to hold, and it fails on a
   copy with the third mutant (``tests/cases/mutant_history_port1_held.patch``,
   ``make unit``). No test kills the first.

Clock-net spacing
   The ECO takes the tree's non-default rule off before its routing, and
   216 of the 8,256 wire shapes of the 199 ruled clock nets sit closer to a
   neighbour than the rule (``check-clock-spacing``; release 1.0: 61 of
   9,172). Sign-off holds them to the LEF's spacing, which they meet.

Clock tree lateness
   The latest registers arrive 67 ps after the mean at SS (skew 101.5 ps),
   the configuration staging registers on a branch through four delay
   buffers. None is on a port path.

Log message ids
   In this release the ECO's clock slew messages reuse the ids FLW-0987 and
   FLW-0989 to FLW-0991 of the first round's rule message and the tree
   stage's clock pin messages, and their texts tell them apart. On main
   after the release they have ids of their own, FLW-0997 to FLW-1000.

Release 1.0
-----------

Release 1.0 of Pasilla-CHZ is commit 3f457f7: the layout of run
tw-220-eco2 and the views written from it. Its build inputs (RTL,
constraints, flow, scripts, sign-off configuration and committed views) are
those of commit 6375d04. Commit 3f457f7 added only documents and run
records, and the three commits after it (f642d64, 46f1ac7 and 9d6fb2b) only
the release's name and run records. Run tw-220-eco2 is run tw-220 (RTL of
commit f297752) after both rounds of the routed-database ECO (``make eco``,
``flow/eco.tcl`` and ``flow/eco2.tcl``).

The release run is ``signoff run signoff/pasilla_chz.toml --release`` on that
layout in a clean checkout of commit 3f457f7. It says SIGNOFF PASS: 30
groups pass (lock and record among them), and frozen, antenna, levels and
faults have nothing to judge. Its report lists the SHA-256 of each of the 48
inputs that it read, each equal to the record run's, and its figures, below,
equal the record run's (``runs/signoff.csv``) apart from a simulation's run
time (runs/release-1.0.rst).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item (specification's limit)
     - Limit
     - Release run
   * - Setup, func mode
     - 1228.8 MHz (0.8138 ns) at SS, 5% OCV, 25 ps uncertainty
     - +4.5 ps at SS, +102.2 ps at TT, +147.7 ps at FF
   * - Setup, shift mode
     - 200 MHz
     - +4.19 ns at SS
   * - Hold
     - met at every corner, 8 ps uncertainty
     - +5.1 ps at FF (``s_axis_tdata[24]``), +22.8 ps at SS
   * - Port skew
     - 40.7 ps from the mean register arrival
     - 22.4 ps at most over SS, TT and FF
   * - Slew and capacitance
     - Liberty, and 0.32 ns
     - worst slew 0.3154 ns at SS; capacitance met
   * - Static IR drop
     - 2.5% per rail (block share 2.1%)
     - 1.976% on ``VDD``, 1.873% on ``VSS``
   * - Power at the workload, TT
     - none
     - 115.5 mW, of which the register files 78.1 mW
   * - DRC, LVS, routing
     - no marker beyond a stock block's classes
     - pass; 0 detailed-router markers
   * - Function
     - bit-exact against the model on every beat
     - 11 of 11 testbench runs on RTL; gate-level simulation of the
       synthesized and final netlists, 22 of 22
   * - Throughput and latency
     - frame interval 32 cycles, latency at most 180 cycles, 0 dropped
       beats, at most 570 output beats in 1,000 cycles
     - 32, 134, 0 and 479
   * - Coverage, mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100% and 100%; 30 of 30 and 19 of 20
   * - Size
     - outline 2:1, long side east to west
     - die 224.64 x 112.32 um, 86,709 placed cells, 12,674.6 um\ :sup:`2`
       of cells, 58.2% utilization, 8 register files

The project's own checks on the same layout (``make own-checks``) all pass:
register-file read slack +342.5 ps at SS, register-file area 14.6% of the
standard-cell area, SLVT share 22.36%, register-file clock lead at least
33.6 ps at FF, clock-path transition at most 63.4 ps, IR drop 1.92% and
1.81% against the block's 2.1%, eight scan chains of 1,768 or 1,769 flops
each shifting a pattern through, and the reset check (0 of 50,912 checks
failed).

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes every view into ``build/views`` from the final database
of variant ``eco2``. The LEF, the three Liberty files and the two SDC files
are committed in ``views/``, and the release run's ``rebuilt`` check found
each equal to the one just built. The GDS, the netlist and the SPEF are built
and not committed. Their SHA-256 checksums, from the files that the release
run read (``scripts/view_checksums.py build/views``):

.. code-block:: text

   a0e654fecc3ffccd67a95c9057ba1ef9729479398d1edaf1ffb10371707abffb  139588096  pasilla_chz.gds
   e361b4256ba79d8b4bfb8ede10a7279c0ec82abbc56bed4dc579aeb0de9d5dcd   22245061  pasilla_chz.v
   35d2fb0c85e58da77395d88076cc55efac61fc5f77f69e53dfd1d80051723f98  152261093  pasilla_chz.spef

The committed views, for reference:

.. code-block:: text

   379008a02ecc5c6dc04ec05167721561d22a3b4b94e028ac6fcaace39ad81ca7  pasilla_chz.lef
   878420c1e1d2390a247712d0724ac3a47eb256ebf6ab4e9409b9c485aca7828b  pasilla_chz_SS.lib
   53e02da7b9204154c1661e8f36f753efa6ad26f1fa311865f02219f081ccae9b  pasilla_chz_TT.lib
   0bac5847c8445ea07f102be3435526db6db3d6e0d9b9bdc587229b47e133b6e5  pasilla_chz_FF.lib
   b17f2a35f555a1754c93d38708364465b2b9fac9da77ffab26fa83ba05613081  pasilla_chz_func.sdc
   f3110e35cb7ec72c597edd49f315049d45ebf2871af0fe41642a55c4fcacc321  pasilla_chz_shift.sdc

The GDS and SPEF headers carry the date of writing, and the netlist, SPEF
and GDS carry net names with the checkout path (see the limitations below),
so a rebuild gives them other checksums. The fresh clone's netlist and SPEF
equalled these once the path and the SPEF's date line were replaced; its GDS
was not compared byte for byte, and it is streamed from a final DEF that
equalled main's after the same replacement (runs/release-1.0.rst).

Rebuilding from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs the flow, both ECO rounds, the views, a whole
``signoff run`` and the own checks. In a fresh clone of commit 6375d04 it
took 13,431 s (3 h 44 min) in one call at eight flow threads, with other runs
beside it part of the time. Its sign-off run said SIGNOFF PASS with the
record check within 2% on all 18 figures, its 92 figures equalled the
release figures apart from a simulation's run time, and its LEF, Liberty and
SDC views equalled the committed ones byte for byte. An earlier fresh clone
took 11,920 s for ``make final`` (commit 21a9135, whose base-flow inputs equal
this release's; 2,460 s of it with the detailed routing stopped while another
routing ran) and 6,149 s for ``make signoff`` after a fast-forward to commit
6375d04, with the same results (runs/release-1.0.rst). Detailed routing
takes about 31 GB; allow 40 GB of memory.

Known limitations
~~~~~~~~~~~~~~~~~

Filter response
   The first bank's prototype has 96 taps (``TAPS`` = 6) under the
   specification's branch bound. ``model/design_coefficients.py`` (run
   again for these notes) prints its figures: 1.48 dB of droop from 0 to
   8 MHz (the spread that the script prints as ripple), 23.5 dB of
   attenuation from 11.2 MHz, and 42.7 dB in the band that aliases onto the
   channel at 38.4 MSps. The sub-bank prototype has 2.90 dB, 13.4 dB and
   40.2 dB at the corresponding sub-bank frequencies. A sharper channel edge needs more taps
   than the plan's range allows (specification, First bank).

Typical-only macro views
   The register files (``fakeregfile_32x46``, ``fakeregfile_64x64``) have
   only a typical Liberty view. Every slack on a path to or from a register
   file, the register-file clock offsets and the register-file read slack
   are therefore estimates at SS and FF, and so is any worst slack that such
   a path sets. The 3 mW per register file is the specification's assumed
   array power, not the result of a macro power model, so the power and the
   IR drop are estimates too. The kit has no layout for the register files:
   their cells in the GDS are empty, and the top level must put in their own
   layouts under the same names.

IR drop judged at 2.5%
   The specification gives the block 2.1% of the 2.5% static IR limit. The
   sign-off command (1.6d) refuses the project's tighter
   ``[limits] ir_drop_pct = 2.1`` ("already set, to another value, by an
   included file"), so it judges the block at 2.5%. The item stays open as
   a ``tool:`` row in ``signoff/pending``, and the own check ``make
   check-ir-drop`` holds the block to 2.1% (1.92% on ``VDD``, 1.81% on
   ``VSS``; sign-off read 1.976% and 1.873%).

Clock tree lateness
   The ungated register tree's entry is set on placement parasitics, while
   global routing detours its root net (design review, row 27). Its latest
   registers arrive about 110 ps after the mean at SS. The ECO moves only
   the port registers' clocks, so the cause is left open. None of those
   registers is on a port path.

Base run's final report
   The base run's final report extracts without cut resistances and reads
   setup about 8 ps better than sign-off (design review, row 29). The first
   ECO round repairs on that extraction with a 10 ps margin, and the second
   round and its final report extract with the cut resistances.

Checkout path in net names
   Yosys names some nets after the absolute path of the RTL file
   (``$func$/path/rtl/tap_stage.v:170...``). Layouts built in different
   checkout folders therefore differ in those net names, and so do their
   netlists, DEF and SPEF, while their cells, wires and figures are equal.

ECO stop conditions
   The second ECO round stops after four rounds of marker repair
   (FLW-0972). That stop has not been seen to fail on a bad input. The
   first round's 1% reroute limit has (``make test-eco-limit``).

Dated files
   The GDS header and the SPEF header carry the date of writing, so every
   ``make views`` gives them new checksums. The checksums above name the
   files of the release run.
