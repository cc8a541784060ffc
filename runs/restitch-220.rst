Run restitch-220
================

Run select-220's design and floorplan with the fixes that record hold-220
measured for the hold buffers, and with the fitted per-layer parasitics from
the start. The flow was started again at ``make flow-cts`` and reran from
synthesis, for the reason given under "Stage reruns" below. Eight threads.

Changes against select-220:

* ``flow/scan_restitch.tcl``, in the clock tree step before the repair,
  regroups each scan chain by the clock leaf net of its flops, keeping the
  order within a leaf, both ends of every chain and the chain lengths, and
  writes ``scan_chains.txt`` again.
* The register tree is moved up its delay chain before the hold repair,
  not after it in the global route step.
* ``HOLD_SLACK_MARGIN`` is 8 ps, from the drift that hold-220 measured
  between the clock tree's estimate and the extraction (4.1 ps spread, p1
  -6.7 ps), in place of 15 ps.
* Global placement and placement repair use ``flow/layer_rc.tcl``.

Clock tree step
---------------

.. code-block:: text

   [INFO FLW-0973] scan hops between clock leaves: 8028 before the restitch, 1432 after
   [INFO FLW-0962] fed clkbuf_regs_0_clk from above delaybuf_48_clk
   [INFO FLW-0963] port registers worst -39.2 ps from the mean arrival
   [INFO RSZ-0046] Found 782 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1033 hold buffers.
   worst slack max -2.50
   worst slack min 7.45

.. list-table::
   :header-rows: 1

   * - figure
     - grid-220
     - select-220
     - restitch-220
   * - hold buffers at the clock tree step
     - 9,109
     - 8,488
     - 1,033
   * - their area (um^2)
     - 664.05
     - not counted
     - 75.31
   * - endpoints under the hold margin
     - 6,286 (15 ps)
     - 5,782 (15 ps)
     - 782 (8 ps)
   * - scan hops between clock leaves
     - 7,814
     - not counted
     - 1,432
   * - worst setup after the step (ps)
     - not recorded
     - +10.1
     - -2.5
   * - instances after the step
     - 94,492
     - not counted
     - 85,448

The hold buffers fell by 89% and their area from 4.7% of the cells' to
0.6%. The scan shift simulation on the restitched chains passes
(``check-scan-shift`` on ``4_cts.odb`` with the rewritten ``scan_chains.txt``,
Icarus at 200 MHz):

.. code-block:: text

   scan_shift: figure: 8 of 8 chains deliver the pattern after exactly their length; limit: all 8

The chains hold 1,704 or 1,705 flops each. Setup after the step is 2.5 ps short, where select-220
ended at +10.1 ps, with the same select nets of the register file as its
worst paths.

Global routing
--------------

The run's global routing was cut off with the machine in the session that
started it, so the run was made again on a new machine from the same commit,
from synthesis, on eight threads. The clock tree step reproduced the figures
above exactly (1,033 hold buffers, -2.50 and +7.45 ps). Global routing with
its repair took 29 min and ended without overflow, but with the register
file's select nets still spanning the file:

.. code-block:: text

   globalroute__timing__setup__ws -82.4967
   globalroute__timing__setup__tns -954.062
   globalroute__timing__hold__ws 6.47976
   globalroute__timing__drv__max_slew 269

.. code-block:: text

   u_farrow/u_history/read_select2_q[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  fanout 6   9.39 fF  slew 125.3
   u_farrow/u_history/place7954/Y (BUFx2_ASAP7_75t_L)                    fanout 11 60.23 fF  slew 394.5
   ...
   u_farrow/u_history/read_data2[29]$_DFF_P_/D                            slack -82.50

268 of the 269 slew violations are register-file pins. Before its repair,
global routing read -211.8 ps at ``read_data0[19]``. This is the end of the
one-hot select with one copy per port: run slice-220 registers the selects
once per byte slice.

Stage reruns
------------

The flow targets now give every input whose content has not changed the
date at which that content was first seen (``flow/input_dates.sh``), and
each stage's settings are held in a stamp that is rewritten only when they
change (``flow/stage_stamp.sh``). Both were seen once in this session:

.. code-block:: text

   $ touch rtl/farrow_history.v        # same content, new date
   make -q .../1_1_yosys_canonicalize.rtlil: exit 1 (synthesis would rerun)
   $ flow/input_dates.sh build/flow/input_dates.txt
   input_dates: 0 inputs new or changed, 1 given their recorded date back
   make -q .../1_1_yosys_canonicalize.rtlil: exit 0 (up to date)

.. code-block:: text

   input_dates: flow/config.mk changed
   input_dates: flow/cts_post.tcl changed
   input_dates: flow/scan_restitch.tcl is new
   stage_stamp: settings of cts changed

The second launch also reran synthesis: two generated coefficient files had
been rewritten with the same content by ``make vectors`` before the first
record of dates existed, so their new dates were the first ones seen. From
the first record on, such a rewrite no longer reruns a stage.

Later weakness, found in the session of 2026-12-25 and mended then: the
stamps were rewritten while make read ``flow/config.mk``, so any make with
other settings, a dry run (``-n``, ``-q``) included, changed them. A
``make -q`` against the ORFS makefile without the project's
``DONT_USE_CELLS`` rewrote the synthesis stamp, and the next ``make eco``
started synthesis again; it was stopped, and the stamp was given back the
epoch date (the script's date for a first stamp) and the synthesis front
end's RTLIL, rewritten from unchanged inputs, its earlier date. Reading the
configuration now only compares: a stamp that differs gives the stage's
result a phony prerequisite whose recipe records the new settings. Seen on
tw-220's build with ORFS's own makefile called directly (``-n``, its
results as targets):

.. code-block:: text

   NUM_CORES=8   nothing to do
   NUM_CORES=4   stage_stamp: settings of global_place differ from the stamp
                 stage_stamp: settings of detail_route differ from the stamp
                 do-3_3_place_gp ... do-5_2_route, each stamp's --write recipe
   stamps        contents and dates unchanged after both dry runs

A dry run of the project's own targets (``make -n final``) shows nothing of
the flow: the ORFS call reaches make through a variable, which ``-n`` does
not follow.
