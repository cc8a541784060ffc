ECO eco-220
===========

The routed-database ECO (``make eco``, ``flow/eco.tcl``) on run grid-220,
made incremental. It repairs timing and slew on the final extraction, locks
every unchanged cell while the new and resized ones are legalized, and
unroutes only the nets whose pins changed, between ``global_route
-start_incremental`` and ``-end_incremental``. It stops before routing when
those nets exceed 1% of the signal nets, and after a pin without access point
(DRT-1231) it unroutes only the net of the pin that the router names and
routes again, at most four times. Four threads, in a work area of its own
with grid-220's results linked in.

Repair and unroute
------------------

.. code-block:: text

   worst slack max -71.93      (before)
   [INFO RSZ-0038] Inserted 88 buffers in 79 nets.
   [INFO RSZ-0032] Inserted 17 hold buffers.
   worst slack max 10.08       (after, estimated)
   [INFO FLW-0957] 91853 unchanged cells locked for legalization
   [INFO FLW-0951] 108 new cells, 62 resized, 16 moved
   [INFO FLW-0953] 317 nets to reroute, limit 915 (1% of 91568 signal nets)

The legalizer moved cells 99.6 um in all and 4.0 um at most. The earlier
version of the stage unrouted 6,146 nets, with every net of the cells beside
a moved one. The after-repair slack is optimistic, since the changed nets
have no wire parasitics then (EST-0027).

Routing
-------

Routing did not finish. Each attempt reran pin access and swept the whole
die, about 27 to 30 minutes an iteration at four threads and 32.5 GB at its
peak:

.. list-table::
   :header-rows: 1

   * - attempt
     - iteration 0 markers
     - iteration 1 markers
     - end
   * - 1
     - stopped at 50%
     -
     - DRT-1231 on ``u_farrow/u_history/word\[30\]\[17\]$_DFFE_PP_/SE``
   * - 2
     - 10,901
     - 4,042
     - DRT-1231 on ``u_subbank/slot\[1\].u_filter/entry\[2\].word\[4\]$_DFF_P_/SI``
   * - 3
     - 11,950
     - 5,095
     - stopped at 4,943 markers, 3 h 9 min into the stage

Unrouting the named net gets past its pin, but another pin then loses its
access. Most markers are shorts, end-of-line keep-outs and spacing on M2 to
M7, and 326 M1 spacing markers did not change between iterations, which
points at new cells placed against locked neighbours' pins. That was not
confirmed.

Next, a one-site padding around new and resized cells
(``set_placement_padding -instances``) before legalization, so that the pins
beside them keep their access. The 1% stop was not seen to fail on a bad
input, and the skip-route path (``ECO_SKIP_ROUTE=1``) was not run.

Port-register clock step, on sbox-220
-------------------------------------

Commit a2ac632 adds a clock step ahead of the repair (``flow/eco_clock.tcl``)
and reads the SDC after the extraction, so that the register nearest the
mean clock arrival, which the port budgets refer to, is found on extracted
wires. It was run on sbox-220's routed database and final extraction at four
threads with ``ECO_SKIP_ROUTE=1`` (no database written), beside tw-220's
detailed routing.

The stage's timer agrees with sign-off on that layout: setup -23.48 ps,
hold -18.42 ps, and the worst port register 45.7 ps before the mean
(``u_farrow/u_multiply_h1/partial1[18]``, a scan chain's last flop), where
sign-off read -27.7 ps, -19.2 ps and 46.0 ps. Each arrival is taken midway
between early and late, as the SDC's ``at_mean_arrival`` takes it.

.. code-block:: text

   before the clock step          91 port registers, worst -45.7 ps from the mean at SS
   late leaves                    9 leaves of the input capture registers, 36.1 to 41.5 ps late,
                                  fed from clknet_2_0_0_clk_regs, one level up: 6.9 to 8.5 ps (predicted)
   early port registers           40 output and 9 Farrow scan-end registers on 17 leaves, 27.3 to 45.7 ps early,
                                  each leaf's behind a BUFx4
   after the clock step           worst -20.7 ps (predicted)
   repair_design                  12 buffers in 9 nets (8 slew, 1 capacitance violation)
   repair_timing -setup           10 resized, 31 pin swaps; -11.8 ps left at u_subbank/u_fft8/b_q[16]
   repair_timing -hold            84 hold buffers; hold +8.1 ps
   legalization                   113 new cells, 10 resized, 6 moved, 8.3 um at most
   nets to reroute                289, limit 862 (1% of 86,233 signal nets)

The predictions rest on two estimates. The nets that the step changes lose
their extracted parasitics, and the stage gives each a wire capacitance from
its pins' half-perimeter (0.204 fF/um, 1.2 times for branches) without the
wire's resistance. No global-route estimate was possible on the routed
database: the global router reads the detailed routes back and fails on some
nets (RSZ-0074), and an estimate made before the extraction is read stops
the repair (EST-0104). For the same reason the setup repair cannot rebuffer
(RSZ-0075) and only sizes and swaps pins.

With ``ECO_REROUTE_PERCENT=0.1`` the same stage stops before routing with
FLW-0954 (289 nets against a limit of 86) and writes no database
(``make test-eco-limit``, seen to fail as intended).

ECO on tw-220
-------------

``make eco`` on tw-220's routed database and final extraction (eight
threads). The stage's timer read the base layout at setup -1.9 ps, hold
-2.55 ps and the worst port register 44.4 ps before the mean
(``u_farrow/u_multiply_h2/sum_row[3]``), where sign-off read -10.0 ps,
-2.4 ps and 44.7 ps.

.. code-block:: text

   clock step              10 leaves fed from one level up (9 input capture leaves, 33.5 to 37.1 ps late,
                           to 2.5 to 4.0 ps; the m_axis_tvalid leaf, 29.1 to -8.8 ps),
                           17 clock buffers before 40 output and 9 Farrow scan-end registers,
                           25.8 to 44.4 ps early; worst after the step -18.8 ps (predicted)
   repair_design           17 buffers in 10 nets (9 slew, 1 capacitance violation)
   repair_timing -setup    54 resized (52 threshold-voltage swaps); setup +10.66 ps
   repair_timing -hold     73 hold buffers; hold +8.09 ps

First attempt (commit bd7aac6): the legalizer moved the 52 swapped cells,
since only cells of unchanged master were locked, and 302 nets were to be
rerouted. Detailed routing read 1,068 markers after its first pass, about 14
minutes a pass over the whole die at 31 GB, and stopped in its third pass at
``stage[5].u_stage/product_carry[21]/SI`` without access point (DRT-1231).
The second and third attempts, each with the named net unrouted, stopped the
same way at the scan inputs of two more flops of ``stage[5]`` (1,697 and
2,081 markers after the first pass). The fourth was stopped by hand.

Second attempt of the stage: a threshold-voltage swap keeps outline and
pins, so swapped cells are now locked in place like unchanged ones (2 cells
moved instead of 52, 213 nets to reroute), and after DRT-1231 every signal
net of the named pin's cell is unrouted.

That attempt moved 2 cells and rerouted 213 nets, read 1,117 markers after
the router's first pass and 594 after its second, and stopped in its third
pass at the same pin, ``stage[5].u_stage/product_carry[21]/SI`` (DRT-1231).
The moved cells were therefore not the cause. It was stopped by hand, since
each further attempt reruns about 40 minutes of routing over the whole die.
The stage's own result is not written on a failure, so ``make eco`` has no
database yet, and sign-off and the views read the base variant.

The probe answers part of it. Detailed routing of the unchanged base
database (``detailed_route -droute_end_iter 1`` after ``remove_fillers``,
eight threads, 38 min) reads 564 markers after its first pass and still 564
after its second: all Metal Spacing, 371 on M2 and 193 on M1, and every one
of them involves a clock net (411 a tree net ``clknet_*``, the rest a clock
gate's output net) against a supply rail or a signal beside it. The router
that built these wires ended at 0 markers, and sign-off's routing and drc
groups pass on the same layout. The clock nets carry the tree's non-default
rule (double spacing), which the router reading the database back holds
their existing wires to, and cannot repair in place. An ECO's routing thus
starts from several hundred markers that it did not cause, rips up the nets
around them, and meets the scan-input pins that have no access point there.
A second probe took the rule off the 206 nets that carry it and routed the
same unchanged database for one pass (14 min): 0 markers. ``flow/eco.tcl``
now takes the rule off before its detailed routing; that has not yet run
inside a whole ECO.

Whole ECO on tw-220, two rounds
-------------------------------

First round, ``make eco`` with the tree's non-default rule taken off before
detailed routing (eight threads, 52 min, 31.4 GB at its peak). Clock step
and repair as above: 10 leaves fed from one level up, 17 clock buffers, 17
repair buffers, 52 threshold-voltage swaps and 2 upsizes, 73 hold buffers;
107 new cells, 52 resized, 2 moved; 213 nets rerouted (limit 861).

.. code-block:: text

   attempt 1   pass 0: 535 markers, pass 1: 30; stopped in pass 2 at
               u_farrow/beat_data[27]/SI without access point (DRT-1231)
   attempt 2   the 4 signal nets of that flop unrouted; pass 0: 560, pass 1: 53,
               pass 2: 53, pass 3: 22, and 22 from there to the 30th pass

The router thus got past its first passes for the first time, and the one
DRT-1231 stop was mended by its retry. The 22 markers that stayed are 6 M2
shorts, 9 spacing, 5 end-of-line keep-out, 1 end-of-line spacing and 1 V5
cut spacing; 19 of them lie between a net of the ECO (a hold, slew or wire
buffer's) and an unchanged neighbour or a supply rail. The router reroutes
only the nets that have guides, which the incremental global routing gives
to the changed nets alone, so it cannot move the neighbour.

The flow's final report on this round (no cut resistances) read setup
+11.18 ps and hold -0.63 ps at the fast corner. Sign-off's parasitics,
slack, clocks, electrical and routing groups on its final layout
(``--only``, not a whole run): setup -1.9 ps on one endpoint
(``u_router/route_channel[1]`` to ``u_farrow/beat_address1[4]``), hold
-0.4 ps at FF on one (``s_axis_tdata[28]`` into
``u_capture/beat_data[0][28]``), port skew 20.3 ps at SS against 40.7 ps
(the clock step had predicted 18.8 ps), slew 0.2868 ns at most, and routing
passing; the 22 router markers are not among what sign-off's routing group
judges.

Second round, ``flow/eco2.tcl`` (variant ``eco2``), on the first round's
routed database:

.. code-block:: text

   extraction with cut resistances    setup -1.88 ps, hold -0.58 ps
                                      (sign-off on the same layout: -1.88, -0.39 at FF)
   repair_timing -setup, margin 5     1 threshold-voltage swap
   repair_timing -hold, margin 5      4 hold buffers; setup +5.00 ps, hold +5.16 ps (estimated)
   legalization                       4 new cells, 1 resized, 0 moved
   nets to reroute                    301: 8 changed, the nets the 22 markers name,
                                      and the signal nets of the cells within 0.5 um
                                      of a marker (clock nets left alone); limit 861
   detailed routing, round 1          pass 0: 1,309 markers, pass 1: 94, pass 2: 50,
                                      pass 3: 0 (29 min in all, eight threads)

Its final report extracts with the cut resistances (``flow/final_report_cut.tcl``)
and reads setup +4.52 ps. ``eco2`` is the layout that sign-off, the own
checks and the views read.

Both rounds' scripts were then moved onto shared procedures
(``flow/eco_lib.tcl``) without a change of behaviour, and both rounds were
run again by ``make eco`` from the same routed base database, at the same
eight threads (round 1: 49 min, 31.5 GB; round 2: 28 min). The run
repeated the first one: the same DRT-1231 stop and retry, a marker report
equal to the first, the same second-round repair and passes (1,309, 94, 50,
0 markers), and a final DEF and netlist equal byte for byte (SHA-256) to the
first run's. Its layout is the one that sign-off recorded in
``runs/signoff.csv``, named tw-220-eco2.

.. code-block:: text

   9191f19d963a970eba8305114ce23581ac2c7dbfcdaeb2eaa12b1b33da3bbf58  eco2/6_final.def
   776ffce076fbd8d9b1547907c419a994b9a940d48e34e6b1d561895b39d725a5  eco2/6_final.v

Known defects left: the stop after four marker rounds (FLW-0972) has not
been seen to fail, since the first round ended clean; the base run's final
report still extracts without cut resistances; the round-1 repair works on
that extraction, with a 10 ps setup margin to cover it.
