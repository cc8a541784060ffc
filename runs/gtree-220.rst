Run gtree-220
=============

Gate-220's RTL and placement (the database up to ``3_place.odb`` copied
from gate-220, whose stages up to placement read the committed flow), then
the clock tree and global route stages of the committed flow with the
register tree step of d163a1b and ``flow/grt_pre.tcl`` of 7ef3005. Eight
threads, with ``FLOW_BUILD`` naming a build folder of its own.

.. code-block:: text

   clock tree step (4_1)     worst setup +10.1 ps, hold +8.0 ps, 1,161 hold buffers
                             port registers -20.8 to +38.4 ps from the mean before the tree step,
                             -19.0 to +21.5 ps after it (FLW-0961)
   global route (5_1)        0 overflow after 30 extra iterations, 701,292 um
                             setup +10.0 ps, TNS 0, hold +4.4 ps, 104 hold buffers
                             instance area 13,888 um^2, 58.4%

The first try of the global route stage ran a first global route before the
register tree step (d163a1b) and stopped with EST-0104 in ``repair_design``
(runs/tree-220.rst); the stage was run again with the step on the placement
estimate. There the step found the port registers at -22.1 to +18.4 ps and
moved nothing.

``make -f scripts/checks.mk clock-tree-report CHECKS_PARASITICS=global_route``
on ``5_1_grt.odb``:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay min / mean / max (ps)
     - skew (ps)
     - port skew (ps), limit 40.7
     - least register-file lead (ps)
   * - SS
     - 352.8 / 381.1 / 471.2
     - 118.4
     - 27.2 (``word_write[33].stored[3]`` late), 0 over
     - 66.1
   * - FF
     - 207.4 / 225.4 / 310.7
     - 103.2
     - 20.7, 0 over
     - 39.5
   * - TT
     - 260.5 / 282.1 / 369.0
     - 108.6
     - 21.3, 0 over
     - 50.0

Release 1.0's base layout read 42.6 ps of port skew at SS at global route
with 20 registers over, and a register skew of 146.8 ps (runs/tree-220.rst).
The tree's buffers draw 22.3 mW and its gates 0.53 mW at TT in this report,
at the tool's default activity, which clocks every gate on every edge, so
these are not workload figures.

The run is not yet routed in detail: gate-220's detailed routing held the
memory (31.5 GB) while this stage ran.

Gate-level simulation
---------------------

Sign-off's power check on this global route (``signoff run --only power``,
on a worktree whose ``[files]`` name ``5_1_grt.odb``) stopped because the
workload run failed on that netlist: at cycle 511 a sub-bank beat of tag
``b0`` read ``b00014fffa`` where the model gives ``b00020fffd``. A
``signoff run --only gatesim`` on the same pair of netlists then showed:

.. list-table::
   :header-rows: 1

   * - netlist
     - flow
     - gatesim result
   * - ``1_2_yosys.v`` (synthesis)
     - committed
     - 44 of 44 runs pass
   * - ``3_place.odb``
     - committed
     - every run passes
   * - ``4_1_cts.odb`` and ``5_1_grt.odb``
     - register tree step of d163a1b
     - from the all-ones start and two of three random starts, the runs
       with sub-bank traffic fail on a sub-bank beat (tags ``90``, ``98``,
       ``b0``, ``d0``); the first random start passes every run
   * - ``4_1_cts.odb`` of gate-220's first attempt and of the tree step
       trial on the earlier RTL
     - release 1.0's register tree step, with the gated register-file
       clock step
     - every run that was read passes (workload, config, slot_b, review
       from the all-ones start and two random starts)

The failures depend on the start, so a state element that the sub-bank reads
keeps its power-up value. They come from the tree stage, but not from the
new register tree step: the same placement taken through the tree stage with
release 1.0's step (run gcts-220, its ``4_1_cts.odb`` of 07:50) fails the
same runs in the same way (config, fresh and fullscale from the all-ones
start and two random starts; 13 of the 44 final-netlist runs pass). The two
tree stage netlists that pass were
built from earlier RTL: without the Farrow history and accumulator gates
(the clock step's trial), and with them behind the Farrow stage's own gate
(gate-220's first attempt). A walk of every clock pin's gating chain then found the cause of the
failure, though not yet its origin: in ``4_1_cts.odb`` of gtree-220 and of
gcts-220 the clock pin of ``u_subbank/slot[0].u_filter/entry[5].u_cg/u_icg``
is connected to no net, so the 32 flops behind that gate never take an edge
and keep their power-up values. In ``3_place.odb`` it hangs on ``clk``, and
no clock gate is left unconnected in the two tree stage netlists that pass.
``flow/cts_pre.tcl``, run alone on the placed database, takes off exactly
the 16 register-file gates and leaves that gate connected, so the pin is
lost later in the tree stage (the tree builder, the clock step of
``flow/cts_post.tcl`` or the repair); which step does it is not known.

The stage that drops it is the tree builder: run again on the same placed
database with a check in place of ``flow/cts_post.tcl``, the tree stage
found 17 clock-gate pins on no net right after ``clock_tree_synthesis``,
the 16 register-file gates that ``flow/cts_pre.tcl`` takes off and
``entry[5].u_cg``. ``flow/cts_post.tcl`` now puts any flop or clock-gate
clock pin that the builder left on no net onto the nearest leaf of the
ungated tree, which carries the same clock, and stops the stage (FLW-0992)
if any clock pin is still on no net at its end. On gtree-220's placement
(run gfix-220) it reconnected that one pin:

.. code-block:: text

   [WARNING FLW-0990] u_subbank/slot\[0\].u_filter/entry\[5\].u_cg/u_icg/CLK was on no net after the tree; put on clknet_leaf_20_clk, 2.1 um away
   [INFO FLW-0991] 1 clock pins reconnected after the tree
   worst slack max 10.14, worst slack min 8.01, 1,162 hold buffers

and ``signoff run --only gatesim`` on that tree stage netlist and the
synthesized one passed, 22 of 22 items, every one of the 44 runs on each
netlist. Release 1.0's tree stage had no clock pin on no net.

gfix-220 then went through the global route stage of the same flow:

.. code-block:: text

   global route              0 overflow after 27 extra iterations, 697,666 um
   after both repairs        setup +10.1 ps, TNS 0, hold +6.2 ps (11 hold buffers in the second repair)
   instance area             13,929 um^2, 58.5%

It is the run that release 1.1's layout should be routed from. It was not
routed in detail in this session.
