Release 1.0: fresh clone and release run
========================================

Two records for release 1.0: ``make signoff`` in a fresh clone, compared with
the signed-off run tw-220-eco2, and ``signoff run --release`` on
tw-220-eco2's layout.

Fresh clone
-----------

A clone in a folder of its own, with ``build`` linked to an empty folder
outside it, at eight flow threads (``FLOW_CORES`` = 8; the views use four).
The make ran in two calls:

1. ``make final`` at commit 21a9135, whose base-flow inputs equal main's in
   content: 11,920 s of wall time. Its detailed routing was stopped with
   SIGSTOP for 41 minutes (2,460 s) while another detailed routing ran on the
   machine, and two CI rehearsals ran beside it.
2. After a fast-forward to commit 6375d04, ``make signoff``: 6,149 s. Every
   base stage was up to date (stage stamps and input contents equal), and
   the GDS merge ran again (12 s).

The flow's own table of stage times from the first call, in seconds (the
stage logs' elapsed times; 5_2_route includes the 2,460 s stop):

.. code-block:: text

   1_2_yosys              119    3_4_place_resized   187
   2_1_floorplan           78    3_5_place_dp        151
   3_1_place_gp_skip_io    56    4_1_cts             573
   3_3_place_gp           457    5_1_grt            1017
   6_report               312    5_2_route          8761
   nine other stages      119    total             11830

The second call, by the times of its logs and results:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ECO round 1 (``flow/eco.tcl``), with its detailed routing and one
       DRT-1231 retry
     - 45 min
   * - ECO round 2 (``flow/eco2.tcl``), cut-resistance extraction, 4 routing
       passes
     - 23 min
   * - final stages of variant ``eco2`` (fill, report, GDS)
     - 5.5 min
   * - ``make views`` (three corners, two modes, four threads)
     - 5 min
   * - ``signoff run signoff/pasilla_chz.toml``
     - 9.5 min
   * - ``make own-checks``
     - 14 min

Without the stop, the whole rebuild took about 15,600 s (4 h 20 min) of wall
time on eight threads, with other runs beside it part of the time.

Results
~~~~~~~

* ``signoff run``: SIGNOFF PASS, 29 groups pass; lock, frozen, antenna,
  levels and faults have nothing to judge (the lock check had no locked
  limits to compare in that folder). The record check passes 18 of 18:
  every figure within the record's 2% of ``runs/signoff.csv``.
* All 92 figures of its ``report.json`` equal those of the record run of
  tw-220-eco2 on main's build, except the RTL simulation's run time (2.64 s
  against 2.89 s): setup +4.518 ps at SS, hold +5.056 ps at FF, port skew
  22.4 ps, power 115.51 mW, IR drop 1.976%, 86,709 placed cells, cell area
  12,674.6 um^2, wire length 483,913 um, 962,178 vias.
* The LEF, the three Liberty files and the two SDC files that it built equal
  the committed ones in ``views/`` byte for byte (sign-off's ``rebuilt``
  check, 6 of 6, and ``cmp``).
* The final DEF of variant ``eco2`` equals main's (SHA-256 9191f19d...) once
  the checkout path is replaced in the net names that Yosys derives from the
  RTL file's absolute path (``$func$/.../rtl/tap_stage.v:170...``). The
  netlist view equals main's after the same replacement, and the SPEF view
  after that and the removal of its ``*DATE`` line. The GDS was not compared
  byte for byte; it is streamed from that DEF.
* ``make own-checks``: every check passes with the same figures as on
  main's build (scan 8 of 8 chains, reset 0 of 50,912 checks failed,
  register-file area 14.6%, read slack +342.5 ps, SLVT 22.36%, outline
  2.000:1 and 58.2%, clock slew 63.4 ps, IR 1.92% and 1.81%, register-file
  clock lead 33.6 ps at FF and 57.5 ps at SS).

Second fresh clone, one call
----------------------------

A second clone of commit 6375d04 (the release's build inputs), with
``build`` linked to an empty folder, ran ``make signoff`` in one call at
eight flow threads: 13,431 s (3 h 44 min), from 18:38 to 22:22 UTC, with the
release runs, a CI rehearsal and the DRC draws beside it part of the time.
Its base stages took 7,709 s by the flow's table (detailed routing 5,352 s,
29.9 GB at its peak; global routing 794 s; clock tree 405 s; global
placement 294 s), and the ECO rounds, views, sign-off run and own checks
the rest.

Its ``signoff run`` said SIGNOFF PASS (29 groups, record 18 of 18, rebuilt 6
of 6), its 92 figures equal the record run's apart from the RTL simulation's
run time (2.09 s against 2.89 s), its LEF, Liberty and SDC views equal the
committed ones byte for byte, its final DEF, netlist and SPEF equal main's
once the checkout path (and the SPEF's date line) is replaced, and every own
check passes with the same figures.

Release run
-----------

``signoff run signoff/pasilla_chz.toml --release`` with its own output
folder, on main's build of tw-220-eco2, twice:

1. with ``-j 6`` in a working tree whose build inputs equal commit
   6375d04's (only the release notes and these records were not yet
   committed): SIGNOFF PASS in 16 min 2 s;
2. with ``-j 4`` in main's checkout at the release commit 3f457f7, with
   nothing uncommitted:
   SIGNOFF PASS in 24 min 5 s, beside a second fresh clone's flow at eight
   threads and a DRC draw.

The second run's groups, in part:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        36 of 36 items passed, 440 s
   PASS  clocks       10 of 10 items passed, 904 s
   PASS  ir           2 of 2 items passed, 1055 s
           note: nothing fails under the pending row pasilla_chz:ir in signoff 1.6d: remove the row if its fault is mended
   PASS  gatesim      22 of 22 items passed, 1279 s
   PASS  drc          3 of 3 items passed, 1384 s
           note: the deck ran on 56 of the die's 276 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1430 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pasilla_chz: 30 passed; not applicable: frozen, antenna, levels, faults

(An excerpt; the other groups pass too.) Each run's ``report.json`` says
``release`` true and nothing not run, and lists the same SHA-256 for each of
its 48 inputs (the synthesized netlist, the final database and GDS of
variant ``eco2``, the built views, the SDC, the RTL and the rest) as the
record run of tw-220-eco2. The 92 figures of each equal the record run's,
apart from the RTL simulation's run time (2.26 s and 2.28 s against
2.89 s).

Sign-off's DRC runs the deck on 56 of the die's 276 windows, drawn by a
seed. Four other draws on the same layout, ``signoff run --only drc --seed
N`` for N = 2 to 5 (four threads, each with its own output folder), each
passed 3 of 3 items; the draws may overlap, and no run covered all 276
windows.

The pending row ``pasilla_chz:ir`` stays: sign-off reads 1.976% against its
own 2.5%, and the row is there because the command refuses the block's 2.1%
share as a project limit (``signoff validate`` on a copy of the
configuration with ``[limits] ir_drop_pct = 2.1``, tried again in this
session: "limits.ir_drop_pct is already set, to another value, by an
included file"). The own check ``make check-ir-drop`` holds the block to
2.1% and passes.
