Release notes
=============

Release 1.0
-----------

Release 1.0 of Pasilla-CHZ is commit 3f457f7 (tag ``v1.0``): the layout of
run tw-220-eco2 and the views written from it. Its build inputs (RTL,
constraints, flow, scripts, sign-off configuration and committed views) are
those of commit 6375d04; commit 3f457f7 added only documents and run
records, and the commits after it only the release's name and run
records. Run
tw-220-eco2 is run tw-220 (RTL of commit f297752) after both rounds of the
routed-database ECO (``make eco``, ``flow/eco.tcl`` and ``flow/eco2.tcl``).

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
