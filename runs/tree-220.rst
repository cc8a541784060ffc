Run tree-220: the port registers' clock at global route
=======================================================

Design review row 27. The clock tree was measured with the new
``scripts/clock_tree_report.tcl`` (``make -f scripts/checks.mk
clock-tree-report``) on release 1.0's layout (tw-220, base variant) and on
gate-220 (``CHECKS_ODB`` naming a database of its build folder), and a
change of ``flow/register_tree.tcl`` and ``flow/grt_pre.tcl`` was tried on
copies of gate-220's databases, four threads, one session at a time. Every figure
below is an arrival midway between early and late, one corner per session,
with the functional-mode SDC; port skew is the worst port register's
distance from the mean register arrival, as sign-off takes it (limit
40.7 ps). Power is report_power's clock group with the tool's default
activity, which toggles the tree at the clock's rate. Nothing was routed in
detail.

gate-220 was started twice. The first tree stage (``4_cts.odb`` written at
04:23) was copied before the run went back to placement repair at 04:38;
the trials below start from that copy. The second attempt's tree stage
started at 04:40 and read the first version of this run's
``flow/register_tree.tcl``, saved at 04:40:37 in the shared checkout (its log
prints FLW-0968 and the new FLW-0961 lines), and its global route stage read
the old ``grt_pre.tcl`` with that ``register_tree.tcl``. The main run's
``4_cts.odb`` and ``5_1_grt.odb`` are therefore not those of the committed
flow.

Release 1.0
-----------

The report agrees with sign-off on the routed base layout: port skew 44.4 ps
at SS on ``u_farrow/u_multiply_h2/sum_row[3]`` (sign-off: 44.7 ps on the same
flop), clock skew 148.1 ps (sign-off's clock_skew_ns, on eco2: 0.149).

.. list-table:: tw-220, base variant
   :header-rows: 1

   * - parasitics, corner
     - arrival min / mean / max (ps)
     - skew (ps)
     - port skew (ps), worst early / late
     - least register-file lead (ps)
     - clock group power (mW)
   * - global route, SS
     - 378.1 / 419.1 / 525.0
     - 146.8
     - 42.6 (20 over): -38.5 / +42.6
     - 68.4
     - 16.86
   * - global route, FF
     - 222.7 / 247.8 / 307.4
     - 84.7
     - 33.5: -22.7 / +33.5
     - 39.0
     - 28.07
   * - global route, TT
     - 279.5 / 310.1 / 386.2
     - 106.7
     - 36.3: -28.2 / +36.3
     - 50.3
     - 20.81
   * - extraction, SS
     - 329.5 / 375.9 / 477.6
     - 148.1
     - 44.4 (3 over): -44.4 / +37.1
     - 56.5
     - 16.34
   * - extraction, FF
     - 195.7 / 223.0 / 281.9
     - 86.2
     - 28.9: -25.2 / +28.9
     - 32.7
     - 27.23
   * - extraction, TT
     - 244.7 / 278.4 / 353.1
     - 108.4
     - 31.7: -31.7 / +31.5
     - 41.5
     - 20.15

The latest registers, 102 to 106 ps after the mean at SS, are
``u_config/register[15]``'s, on a gated tree behind nine delay buffers and
its gate, not on the ungated tree (538 registers, 11 to 50 ps after the
mean at SS on the global route). From global route to extraction each port
register's offset moved by -11.8 to +4.5 ps at SS and -7.7 to +4.4 ps at FF:
the input capture registers about 5 ps earlier, the Farrow scan-chain ends
up to 11.8 ps earlier.

Cause on gate-220
-----------------

On a global route of the first tree stage's database (``global_route`` in a
session of its own, no pin access, no repair) the root of the ungated
register tree, ``clknet_0_clk_regs``, is not detoured: its pins lie on one
row 70 um apart, and its guides run 71 um on M6 and 10 um on M5. The input
capture registers arrive 0.8 ps later at FF (2.8 ps at SS) than on the
placement estimate, not 48 ps as in hist-220. Three things put the port
registers out instead:

* The entry is on the wrong trunk level. The ungated tree hangs twelve delay
  buffers down and arrives 45 ps after the mean at SS (23 ps at FF), with
  the 35 input capture registers and ``m_axis_tvalid``. The step moves the
  entry only while the worst port register is late, and the worst one was
  early, so it did nothing in either stage:

  .. code-block:: text

     4_1_cts.log  [INFO FLW-0961] 91 port registers, worst -35.8 ps from the mean arrival
     5_1_grt.log  [INFO FLW-0961] 91 port registers, worst -57.2 ps from the mean arrival

* The tree stage's setup repair swapped 12 tree buffers to SLVT after the
  step had measured: the eight delay buffers above ``u_output``'s clock gate,
  and ``clkbuf_port_clk``, ``clkbuf_0_clk``, ``clkbuf_1_1_0_clk`` and
  ``clkbuf_leaf_22_clk``. The 40 output data registers then arrive 53 to
  57 ps before the mean at SS (18 to 22 ps at FF). Swapped back to LVT, the worst port
  register reads 43.4 ps instead of 57.2 ps at SS on the placement estimate.
* Early gated leaves: 11 Farrow port registers (scan-chain ends), 32 to 49 ps
  early at SS.

Port skew on that global route is 59.8 ps at SS with 82 of 91 over.

Change
------

``flow/register_tree.tcl`` now aims every port register at 25 ps of the
mean at both corners: it puts tree buffers that a repair swapped back to
their LVT cell (FLW-0968), lifts the late registers' tree entry up its
delay chain while they come closer (FLW-0962), hangs a late port register
on a gated leaf one level up, on the net that feeds its leaf buffer
(FLW-0970), and puts early port registers behind a BUFx4 (BUFx6f above
eight) of their own (FLW-0969). Each move is kept only where its registers
come closer to the mean. ``flow/grt_pre.tcl`` globally routes every net first
and runs the step on global-route parasitics, rerouting the nets that it
changes incrementally. The flow's own global route then routes again. The
first route took about 8 min at four threads in both trials; the main
run's own route took 505 s at eight threads, after 315 s of pin access.

Trial on the first tree stage's copy: the base global route as above, the
step on the placement estimate (as the old ``grt_pre.tcl`` would run it)
with the changed nets rerouted, then the step again on global-route
parasitics.

.. code-block:: text

   placement    [INFO FLW-0968] 12 clock-tree buffers back to LVT
                [INFO FLW-0961] before: 91 port registers, -42.4 to 43.4 ps from the mean arrival
                [INFO FLW-0962] fed clkbuf_regs_0_clk from above delaybuf_68_clk: late port registers 43.4 to 23.3 ps
                11 leaves behind a BUFx4, 21 registers, e.g. -41.6 to -14.0 ps
                [INFO FLW-0961] after: 91 port registers, -24.9 to 22.3 ps from the mean arrival
   global route [INFO FLW-0961] before: 91 port registers, -29.9 to 21.3 ps from the mean arrival
                8 leaves of u_output/data_clock behind a buffer, 30 registers, -26.9 to -29.9 ps each before
                [INFO FLW-0961] after: 91 port registers, -21.5 to 19.3 ps from the mean arrival

.. list-table:: gate-220, first tree stage, global-route parasitics
   :header-rows: 1

   * - corner
     - figure
     - before
     - step on placement
     - then again on global route
   * - SS
     - port skew (ps), registers over
     - 59.8, 82
     - 29.9, 0
     - 21.5, 0
   * - FF
     - port skew (ps), registers over
     - 34.8, 0
     - 18.2, 0
     - 16.8, 0
   * - TT
     - port skew (ps), registers over
     - 42.4, 2
     - 21.4, 0
     - 18.6, 0
   * - SS
     - arrival min / mean / max (ps)
     - 408.4 / 496.3 / 612.5
     - 425.8 / 515.1 / 636.0
     - 425.8 / 513.7 / 619.3
   * - FF
     - arrival min / mean / max (ps)
     - 247.4 / 299.8 / 428.4
     - 252.9 / 306.8 / 436.0
     - 252.9 / 305.5 / 420.9
   * - SS, FF, TT
     - skew (ps)
     - 204.1, 181.0, 187.9
     - 210.2, 183.2, 191.6
     - 193.5, 168.0, 176.0
   * - FF
     - least register-file lead (ps)
     - 32.1
     - 43.5
     - 42.1
   * - FF
     - input hold, ``s_axis`` into ``u_capture`` (ps)
     - -6.1
     -
     - +12.7
   * - TT
     - clock group power (mW), tree cells
     - 23.16, 2,871
     - 23.17, 2,881
     - 23.19, 2,889

``make check-macro-clock`` on a SPEF written from the same global-route
estimate passes on both: least lead 32.0 ps at FF before, 41.9 ps after.
The skew's maximum is not a port register: it is ``u_farrow/u_history``'s
``word_write[28]`` leaves, 128 ps after the mean at FF on this route, where
the trial's router took the non-default rule off 16 of the history's clock
nets (GRT-0273); the flow's own route of the second attempt did so on one.

Trial on the second tree stage's copy, the new ``grt_pre.tcl`` as written
(first global route, then the step):

.. code-block:: text

   [INFO FLW-0968] 0 clock-tree buffers back to LVT
   [INFO FLW-0961] before: 91 port registers, -19.1 to 27.8 ps from the mean arrival
   [INFO FLW-0970] u_farrow/u_history/word_write\[24\].stored\[30\]$_DFFE_PP_ moved from clknet_2_2_0_... to clknet_0_...: 27.8 to -12.3 ps
   [INFO FLW-0970] u_farrow/u_history/word_write\[17\].stored\[30\]$_DFFE_PP_ moved ...: 26.6 to -15.6 ps
   [INFO FLW-0961] after: 91 port registers, -19.1 to 23.3 ps from the mean arrival

The report reads 23.3 ps at SS, 18.0 at FF and 18.2 at TT on that route.
The main run's own ``5_1_grt.odb`` (placement-estimate step, repaired)
reads 42.1 ps at SS with one register over, ``word_write[24].stored[30]``,
and 28.1 ps at FF, 32.7 ps at TT.

Recommendation
--------------

The ECO's clock step can be left out of the next run's first ECO round if
that run's global route reads the port registers within 25 ps. With the
change, the trials read 21.5 and 23.3 ps at SS at global route; release 1.0
moved a port register by at most 11.8 ps from global route to the
extraction, which would leave 33 to 35 ps against 40.7 ps. Run
``make -f scripts/checks.mk clock-tree-report`` on the next run's
``5_1_grt.odb`` (``CHECKS_PARASITICS=global_route``) and on its final
extraction before the ECO, and keep the step if either reads over 35 ps.

Not checked
-----------

* No flow run with the change: the trials route without pin access and
  without the global route stage's repairs, and the flow routes every net
  again after the step, so a gated leaf can come out elsewhere (the main
  run's route put ``word_write[24].stored[30]`` at 42.1 ps where the trial's
  first route had 27.8 ps).
* The global route stage's and the ECO's repairs may swap tree buffers to
  SLVT again after the step; neither was seen here (the second attempt's
  tree stage swapped none).
* Setup: on the unrepaired trial routes, worst setup at SS went from
  -228.8 to -283.4 ps and TNS from -16,766 to -12,130 ps. The worst path,
  ``u_farrow/history_first`` to ``word_write[47].stored[12]``, launches
  17 ps earlier and is captured 8 ps later with the change, but its last
  gate (``u_history/_15765_``, AO21x1) reads 178.1 ps against 66.1 ps: its
  net was rerouted after the legalization of a new buffer on
  ``word_write[47]``'s leaf. New buffers in the history's dense rows move
  their neighbours; the global route stage's repair was not run on it.
* Detailed routing, extraction and sign-off of a layout with the change;
  clock-pin slew of the new buffers.

In the flow
-----------

Run gtree-220 took gate-220's placement through the committed step
(d163a1b). Its tree stage measured the port registers at -20.8 to +38.4 ps
from the mean before the step and -19.0 to +21.5 ps after it (FLW-0961),
with setup +10.1 ps and hold +8.0 ps after the repair. In its global route
stage the step ran on the first global route and read -24.1 to +24.5 ps,
but the stage then stopped: after the flow's own global route,
``repair_design`` failed with EST-0104 (inconsistent parasitics state), 22
minutes in. ``flow/grt_pre.tcl`` therefore runs the step on the placement
estimate again (7ef3005), as release 1.0 did, and the global route stage
was run once more.

Gate-level simulation
---------------------

Sign-off's gate-level simulation of gtree-220's tree stage and global route
netlists fails on sub-bank beats from three of four starts. The step was
first suspected and taken out (9b4aa1f), but the same placement through the
tree stage with release 1.0's step fails in the same way (runs/gtree-220.rst),
so the step is back (it is not the cause). The failure comes from one
sub-bank clock gate whose clock pin the tree stage leaves unconnected
(runs/gtree-220.rst).
