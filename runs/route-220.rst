route-220: the full RTL routed on the 220.32 x 108 um core
===========================================================

This run takes the RTL with the separate reset leaves from synthesis to GDS on
the default outline, with eight threads and the fixes of run place-220. You
repeat it from a clean build folder with:

.. code-block:: sh

   make final

Placement
---------

Global placement ended at an overflow of 0.0990, and placement repair on
legal positions left no negative slack:

.. code-block:: text

   [INFO RSZ-0094] Found 23 endpoints with setup violations.
   worst slack max 0.97
   tns max 0.00

Detailed placement ended at +7.2 ps, with hold at -9.9 ps before the tree.

Clock tree
----------

The tree builder again put the 94 clock gates on a tree of their own and
balanced the 533 ungated registers against the gated trees with a chain of
delay buffers. The mean register arrival is 411.4 ps at SS and 232.6 ps at FF.
The register files were hung on their own buffers between 40.6 and 76.7 ps
before the registers at SS. One of them is short of the flow's own 30 ps at
FF, which hold repair covers:

.. code-block:: text

   [WARNING FLW-0947] tap_ram\[0\].u_ram/u_macro is clocked only 28.0 ps early at fast

Repair after the tree:

.. code-block:: text

   [INFO RSZ-0094] Found 187 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 8706 hold buffers.
   worst slack max -14.29
   worst slack min 3.15

With the separate reset leaves every clock-gating check is met. The closest
is the output merge's gate (``u_output/u_cg/u_icg``) at +11.7 ps, measured on
``4_1_cts.odb`` with placement parasitics. The setup skew that the report
names is that of a gating check, from a register at 466.5 ps to the Farrow
gate at 177.1 ps, and its path is met.

The port registers were outside the sign-off window. All 91 registers on
port paths sit on the ungated tree, and the worst was 41.5 ps after the mean
at SS, against 5% of the period (40.7 ps). ``flow/register_tree.tcl`` now
feeds that tree's entry buffer from above the last delay buffer, in
``PRE_GLOBAL_ROUTE_TCL``:

.. code-block:: text

   [INFO FLW-0961] 91 port registers, worst 41.5 ps from the mean arrival
   [INFO FLW-0962] fed clkbuf_regs_0_clk from above delaybuf_47_clk
   [INFO FLW-0963] port registers worst -25.2 ps from the mean arrival

The first try stopped global routing's repair with
``[ERROR EST-0104] inconsistent parasitics state``, because the removed delay
buffer left invalid parasitics behind. The hook now estimates them again
after the edit.

The hold repair of 8,706 buffers added 4.7% to the area for 6,178 endpoints
that missed hold by more than the 15 ps margin. Which paths they are was not
broken down.

Global routing
--------------

Signals are routed on M2 to M7, and the clock on M5 to M7. Global routing
found no overflow:

.. code-block:: text

   M2              588783        262872           44.65%             0 /  0 /  0
   M3              834749        320858           38.44%             0 /  0 /  0
   M4              643213        142436           22.14%             0 /  0 /  0
   M5              629535         69346           11.02%             0 /  0 /  0
   M6              412060         51162           12.42%             0 /  0 /  0
   M7              415938          3422            0.82%             0 /  0 /  0
   Total          3524278        850096           24.12%             0 /  0 /  0

Repair on global-route parasitics added 431 hold buffers and left setup at
-17.15 ps (TNS -28.0 ps) and hold at +6.3 ps. The worst path is the sub-bank
filter's multiplier, from ``u_subbank/slot[0].u_filter/multiplicand[11]`` to
``product_high_high[15]``. The block then has 94,576 instances and
14,147 um^2, 59.5% of the core.

.. image:: route-220-placement.png
   :width: 100%

The picture is drawn from ``5_1_grt.odb`` by ``scripts/placement_picture.py``:
the tap stages under their register files along the north edge, the
sub-bank under its two register files in the north-east, the input capture
and sample buffer along the west edge, the output merge along the east edge,
the configuration registers in the middle of the west half, and the FFT, the
Farrow register file and the Farrow stage along the south edge.

Detailed routing
----------------

Detailed routing is the slowest stage. Its first pass took 19 min 22 s with
eight threads and peaked at 26.9 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 37273.

The first optimization pass took about as long and left 7,729 markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7729.

Routing, fill, the final report and the GDS had not finished when this record
was written. The sign-off configuration already points at
``1_2_yosys.v``, ``6_final.odb`` and ``6_final.gds`` of this build folder. The
grid's M9 straps are its block pins, so sign-off feeds the drop analysis over
them, the way the SoC grid would feed the block, and ``[power]`` needs no
sources.

Not checked: the routed DRC count, sign-off timing on extracted parasitics,
the port register window after routing, and the AUX.2 via rules on the routed
GDS.

The second optimization pass took 17 minutes and left 6,686 markers, most of
them end-of-line keep-out and spacing on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    159      0     69      0     16      0
   EOL                  0    520      0    155      0    125      0     10      0      0
   Metal Spacing       66    135      0    742      0     82      0     17      0      9
   Recheck             12    189      0    166      0     23      0      0      0      0
   Short                0    375      6    219      4    113      1      8      0      0
   eolKeepOut           0   2349      0    510      0    558      0     48      0      0

At about 1,000 markers removed per pass of 17 minutes, detailed routing does
not converge within this session, which ended during the later passes. Global
routing put M2 at 44.6% and M3 at 38.4% of their capacity while M5 to M7 stay
under 13%, so the next run reserves more of M2 and M3 in global routing (layer
adjustments in the pre-global-route hook) to move wiring up before detailed
routing starts from the same clock tree database.

The later passes converged: the third optimization pass left 323 markers,
the fourth 7, and the guide-tile pass none. Detailed routing took 1 h 16 min
with eight threads and peaked at 29.6 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 323.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:16:01[h:]min:sec. CPU time: user 31846.56 sys 760.06 (714%). Peak memory: 30337196KB.

Fill, the final report and the merged GDS followed (``6_final.gds``, with the
register files as empty cells). The final report, on its own extraction with
propagated clocks:

.. code-block:: text

   tns max -2225.49
   wns max -83.47
   u_farrow/u_history/_15905_/B1         320.00  429.08 -109.08 (VIOLATED)

Whole sign-off run
------------------

``signoff run signoff/pasilla_chz.toml`` ran whole on this layout (14 min,
eight cores). Its verdict:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 179 s
           fail slew/func/SS: 209 pins over; worst u_farrow/u_history/_15905_/B1 0.4291 ns (at most 0.32), ...
           fail slew/func/FF: 150 pins over; ...
   FAIL  slack        35 of 36 items passed, 184 s
           fail setup/func/SS: -0.083467 ns (at least 0), u_farrow/u_history/read_address0_q[1]$_DFF_P_/QN
                to u_farrow/u_history/read_data0[11]$_DFF_P_/D; 73 of 27562 endpoints miss, by 2.225 ns in all
   FAIL  ir           0 of 2 items passed, 715 s
           fail drop/VDD: 6.6427 % (at most 2.5), 46.5 mV at tap_ram[1].u_ram/u_macro (42.892, 101.424)
           fail drop/VSS: 7.6549 % (at most 2.5), 53.6 mV at tap_ram[2].u_ram/u_macro (62.872, 100.656)
   PASS  drc          3 of 3 items passed, 830 s
           note: the deck ran on 56 of the die's 276 windows; --seed draws others
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=114.65 period_ns=0.8138 setup_slack_ns=-0.083467 hold_slack_ns=0.006725 ...
   SIGNOFF FAIL pasilla_chz (not signed off): 25 passed; failed: ir, slack, electrical, record

Every other group passed: lock, placement, size, grid, design, structure,
equivalence, bench (10 runs), macros, crossings, parasitics, corners,
coverage, LVS (traced connectivity; ASAP7 has no LVS deck), exceptions,
clocks, constrained, sdc, power, rtl, routing (no router marker, no open or
short), gate-level simulation, DRC on the sampled windows and mutants. Hold
is met in both modes at both corners (+6.7 ps worst).

Causes, read from the reports:

* Slew and setup. Every slew miss and every setup miss sits in the Farrow
  register file's read path. Its read-address buffer tree spans the register
  file: ``place6950`` at x = 51 um drives ``place6949`` at x = 122 um, whose
  BUFx3 then takes 220 ps and leaves 0.41 ns at its far loads. Global-route
  parasitics had not shown it (-17.2 ps at global route). The ECO stage
  (``flow/eco.tcl``) repairs it on the extracted wires.
* IR drop. The drop is worst along the north edge, where the tap-stage
  register files sit. The grid's topmost M6 and M7 straps end 4.7 um below the
  core's north edge and its M8 straps are 21.6 um apart, so the north rows and
  the register files draw their current through single M5 stripes and 5 um of
  M1 and M2 rail. The power grid is rebuilt for the next run.
