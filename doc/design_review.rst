Pasilla-CHZ design review
=========================

The architecture plan of Pasilla-CHZ was reviewed against its requirements
before design work started, by working concrete cases through it and
recomputing its budgets. The table keeps each finding with its failing case,
its severity, the fix that the specification and the design carry, and the
test or run that covers it. Findings 1 to 7 are serious and 8 to 13 are minor.

The testbench runs named below (workload, config, fresh, fullscale,
rate_limits, slot_b, reset, spacing and random) are runs of the top-level
testbench ``tb/pasilla_chz_tb.sv`` with vectors from ``model/gen_vectors.py``.
The table names the coverage only, and the results are kept with the runs in
``runs/``. Sign-off timing has been run on the routed layouts of releases
1.0 and 1.1, and both passed with hold met at every corner (doc/release.rst,
runs/release-1.0.rst and runs/release-1.1.rst). The register files have only
a typical Liberty view, so the fast-corner hold at the macro inputs that
finding 9 concerns is still an estimate in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Clock gates block the synchronous reset. With ``rst_n`` low for 64
       cycles and no input, the unit valids that enable the clock gates stay
       low, so the gated registers see no clock edge and keep their power-up
       values. ``m_axis_tvalid`` is then unknown after the reset in a
       four-state simulation.
     - Serious
     - Every clock-gate enable includes the internal reset. The minimum reset
       length of 64 cycles covers the four-cycle reset tree and the deepest
       pipeline that the reset clears.
     - Four-state reset simulation with every unit idle
       (``scripts/reset_check.py``, Icarus, part of ``make signoff``; passes,
       and fails on a copy whose Farrow gate enable leaves the reset out).
       Testbench run
       reset, which is two-state and shows only a missed reset that leaves a
       wrong value.
   * - 2
     - The Farrow result overflows 16 bits. Samples (-32768, 32767, 32767,
       -32768) at ``mu`` = 0.5 give 40959, which wraps to -24577 when rounded
       to 16 bits before the gain. A gain of 0.5 then sends -12288 instead of
       20480.
     - Serious
     - Farrow and sub-bank results stay 18 bits wide through the merge and
       the FIFO, are multiplied by the 13-bit gain and are saturated to
       16 bits once, at the output.
     - Testbench run fullscale (this case at ``D`` = 1.5 with gains 0.5, 1.0
       and 8.0).
   * - 3
     - A configuration packet can be split across two frames. With a single
       shadow copy, packet P1 ends with ``tlast`` in cycle 29, packet P2
       writes ``rate[0]`` in cycle 30 and ``rate[1]`` with ``tlast`` in cycle
       33, and the boundary in cycle 32 commits ``rate[0]`` without
       ``rate[1]``.
     - Serious
     - Staging, pending and active copies. The ``tlast`` beat copies its
       packet into pending, and a frame boundary copies pending into active.
     - Testbench run config (a packet straddling a boundary, two packets
       before one boundary, ``tlast`` in the cycle just before and just after
       the completing sample beat).
   * - 4
     - Farrow history and sub-bank partial sums survive routing changes. A
       channel enabled, disabled and enabled again on consecutive boundaries
       resumes with old history, and clearing at the commit is overwritten by
       frames still in flight. A slot moved from channel 3 to channel 5 sends
       six sub-frames of channel 3's sums tagged as channel 5.
     - Serious
     - A channel is fresh when the previous frame did not send it to the
       Farrow stage. Its history reads are replaced by zero, its phase
       accumulator restarts at zero, and write ports 0 and 1 rewrite its three
       words in its own slot. A slot is fresh when it starts receiving a
       channel or changes channel, and its fill flags then restart.
     - Testbench run fresh (enable toggling, slot assignment and release,
       slot moved from channel 3 to 5), bit-exact against the model.
   * - 5
     - The platform macro models cannot be simulated. The 32x46 model does not
       parse, the 64x64 model has one address port and a ``ce_in`` pin that
       its LEF lacks, and both OR a write into the stored word, so a second
       write to a partial-sum word corrupts it.
     - Serious
     - The project's own models (``sim/macros/fakeregfile_32x46.v`` and
       ``sim/macros/fakeregfile_64x64.v``) with the LEF pin names, plain
       overwrite and the write mask honoured. They are used in every
       simulation, and the sign-off configuration must name them for the
       netlist simulations.
     - Macro model test in ``tests/unit/front`` (a word written twice with
       different data and read back, masked writes, random traffic). The
       testbench runs on RTL and on both netlists.
   * - 6
     - The east half would hold about 72% of the logic. With the FFT, Farrow
       stage, register file, sub-bank and merge east of the centre, about
       4,300 um\ :sup:`2` of cells sit in about 5,400 um\ :sup:`2` of free
       area (86% local density) while the west half is at 21%.
     - Serious
     - The tap row starts with ``tap_ram[0]`` at the west end, the FFT is
       placed in the south-west, and the Farrow stage and register file in
       the south centre. Each unit's region is sized from its synthesized
       area, and no region exceeds about 65%.
     - Density map per region in the trial placement record in ``runs/``.
       Floorplan check in CI (``scripts/check_floorplan``).
   * - 7
     - The stage channels in the tap row are too small. A stage of about
       187 um\ :sup:`2` of placed cells in a 10 um channel beside a 16.8 um
       macro is near 100% density, and widening the channels to 18 um makes
       the row 216 um long against a 162 um edge.
     - Serious
     - Each stage is placed beside and south of its macro at a pitch of about
       20 um, with each 2 um halo counted once.
     - Density and congestion maps in the trial placement record in
       ``runs/``. Floorplan check in CI (``scripts/check_floorplan``).
   * - 8
     - Standard-cell area was low by 10 to 15%. The 8,800 SDFHx1 scan flops
       alone take about 3,200 um\ :sup:`2`, which leaves too little for the
       rest of a 6,000 um\ :sup:`2` estimate.
     - Minor
     - The estimate is about 6,700 um\ :sup:`2`, with a core of about
       170 x 85 um until the first synthesis fixes the outline.
     - Area report of the first synthesis. Utilization in the floorplan check
       in CI.
   * - 9
     - The macro clock offset was stated at no corner. An offset of 40 ps
       built at SS is about 22 ps at FF, short of the 63 ps hold that the
       macro inputs need, and 50 fF of macro clock pins added to a tree node
       after CTS shift every register below it by about 26 ps.
     - Minor
     - The macro clocks arrive at least 30 ps early at FF (about 60 ps at
       SS). Each macro's two clock pins get a buffer of their own, and skew
       repair and both corners are rerun after the reconnection.
     - Clock-tree record of run route-220 (macros 28 to 58 ps early, hold
       +6.3 ps at FF at global route, flow estimate). Hold at the fast corner
       in the sign-off timing is not run yet.
   * - 10
     - The phase accumulator overflows. With ``D`` = 15.5 and a fraction of
       0.75, adding ``D`` gives 16.25, which wraps in Q4.20.
     - Minor
     - ``D`` - 1.0 is added in the same step as the decrement, so the
       accumulator stays below 16.0.
     - Testbench run rate_limits (``D`` = 0xFFFFFF and 15.5).
   * - 11
     - Slot B is dropped while slot A is disabled. Writing 0x001000 to
       ``slots`` enables slot B on channel 0 with slot A disabled, and the
       rule as first written dropped slot B.
     - Minor
     - Slot B is ignored only when slot A is enabled and names the same
       channel.
     - Testbench run slot_b.
   * - 12
     - Unwritten FFT input and stale samples after reset. The first FFT read
       after reset takes a word that was never written, and the first frames
       use samples from before the reset.
     - Minor
     - Samples before ``x[0]`` count as zero: the sample buffer forces the
       slots of frame 0 that reach back before ``x[0]`` to zero instead of
       clearing its flops. Every tap stage adds zero in place of a partial
       sum not written since reset, and the FFT starts on a frame only after
       tap stage 0 has written that frame's branch sums, so no FFT read takes
       an unwritten word and no frame output is suppressed. Every result from
       frame 0 on depends on the samples after the reset alone.
     - Testbench run reset (reset in mid-traffic, checked against the model).
   * - 13
     - The gain was taken as signed. A gain of 0x800 (8.0) in a signed 12-bit
       operand is -8.0, so a result of 1000 leaves as -8000 instead of 8000.
     - Minor
     - The gain is zero-extended to 13 bits.
     - Testbench run fullscale (gains 8.0 and 15.996).

Second review of the plan
-------------------------

A second reading of the plan and the requirements gave five more cases. Each
held for the plan as written; the specification already settles each one, and
the review run (``review``) shows each on the RTL. The testbench compares that
run with the model bit for bit, and ``tests/review/check_review.py`` judges the
same beats against a floating-point direct-form reference written from the
specification's definitions, without the model. The checker rejects a copy of
the beats with each fault put in (``--self-test``, part of ``make
model-tests``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 32 30

   * - No.
     - Case in the plan
     - What the specification does
     - Shown by (review run)
   * - 14
     - The plan gives neither the sign of the transforms nor the centre
       frequency of a tag. With newest-first branches a forward transform
       sends the tone at +19.2 MHz to tag 15, and sub-channel q to 8 - q.
     - Both FFTs use the exp(+j) kernel. Channel ``k`` is centred at
       ``k`` x 19.2 MHz and sub-channel ``q`` at ``q`` x 4.8 MHz from its
       channel's centre, both taken modulo their band.
     - Tones at +19.2, +57.6 and -19.2 MHz leave with tags 1, 3 and 15, at
       least 43 dB above their mirror tags; sub-channel tones at +4.8 and
       -4.8 MHz leave with sub-channels 1 and 7.
   * - 15
     - A channel above full scale wraps at the 16-bit FFT output. A clipped
       square wave with a 16-sample period puts about 1.3 x full scale into
       channel 1, and -41,200 wraps to about +24,300.
     - The FFT keeps 18 bits in every stage and the channel value is
       saturated to 16 bits (``z = sat16(Y)``). A channel above full scale
       therefore leaves at the rail with its sign. The gain cannot restore it:
       at a gain of 0.5 that part leaves at -16,384, not -20,600.
     - The case's square wave: the part at -43,444 before saturation leaves
       at -32,768 at unity gain and at -16,384 at gain 0.5.
   * - 16
     - The sub-bank lacks the odd-frame rotation. Without it every odd
       sub-channel changes sign on each sub-frame and sits at the edge of the
       9.6 MSps band.
     - The 8-point FFT reads the branch sums rotated by four on odd
       sub-frames, with the parity counted per slot from its fresh frame.
     - A tone at the centre of sub-channel 1 leaves as a constant (largest
       step 1.1% of the level), and so does sub-channel 7.
   * - 17
     - A slot restart leaves the old channel's samples in the new channel's
       first sub-frames, and a channel disabled for a frame under its slot
       does not restart the slot.
     - A slot is fresh when the previous frame sent it nothing or another
       channel. Its first sub-frame takes zero for the samples before the
       restart, its fill flags restart, and its parity restarts at even.
     - Slot A moved from channel 2 (with a tone) to channel 5 (without):
       no beat of channel 5 above 0.0. Channel 5 disabled for one frame under
       its slot: the first sub-frame after the gap is at 5.5% of the level
       before it, the transient of a restarted filter.
   * - 18
     - Beats sent just after ``rst_n`` rises are lost in the reset tree, and
       a configuration packet is cut.
     - The input stream is delayed by as many register stages as the
       internal reset, so the first beat after ``rst_n`` rises is accepted.
     - A five-beat packet from the first cycle after reset with an impulse
       as its fourth beat: every write applies from frame 0, and the impulse
       leaves in every unity-rate channel at the expected level.

Closure classes
---------------

The closure of the full-size layout raised these classes of fault in the
implementation. Each row names its cause, the fix and the run record that
shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - No.
     - Class and cause
     - Fix
     - Shown by
   * - 19
     - Register-file read-address tree. One registered 6-bit address per
       port drove the selects of 48 x 32 bits across a region about 90 um
       wide, -71.9 ps at SS on extracted wires.
     - A registered one-hot word select per port (select-220, -237.9 ps at
       global route, each select net still spanning the region from a
       QN-only scan flop), then a copy of the selects for each byte slice of
       the words, so that a select bit drives 8 loads. Both proved equal to
       the frozen register file at its ports. The read then stands at
       +436.3 ps on placement parasitics and is no longer among the worst
       paths at global route.
     - grid-220, select-220, restitch-220, slice-220, ``make equiv``
   * - 20
     - Estimate against extraction. The platform's per-layer values read
       the worst 100 endpoints 49.2 ps better at global route than the
       extraction, and 99.2 ps better at placement.
     - Per-layer wire and via values fitted to grid-220's extraction
       (``flow/layer_rc.tcl``): the gaps fall to 21.0 and 17.2 ps. The rest
       is regional, in the register file's long nets.
     - rc-correlation-220
   * - 21
     - ECO size. The routed-database ECO rerouted every net beside a moved
       cell, 6,146 nets, and did not converge.
     - Unchanged cells locked, only the 317 changed nets unrouted, a stop
       above 1% of the nets. Not closed: pins beside new cells lose their
       access points, and routing stopped twice.
     - eco-220
   * - 22
     - Hold buffers. 9,109 buffers, 8,279 of them on scan hops between clock
       leaves, stitched before the tree existed, and a stock 15 ps margin.
     - Chains restitched by clock leaf after the tree, the register tree moved
       before the hold repair, and an 8 ps margin from the measured drift.
     - hold-220, restitch-220
   * - 23
     - Tie fanout. Global placement removes the synthesis buffers after the
       floorplan has given every tie load its own tie cell, so one tie cell
       drove up to 64 pins (470 ps slew, all 43 slew violations of
       slice-220's first pass at global route).
     - The tie fanout is repaired again after global placement: every tie
       net has one load.
     - slice-220
   * - 24
     - Wire-limited clock nets. A branch of the register tree reached one
       flop 77 um away, or leaf buffers 60 um away, and stayed at 100 to
       122 ps with a BUFx24.
     - The far loads, or the farther half of the loads, get a buffer halfway
       along the wire: 55 ps and under 60 ps on the estimate.
     - slice-220
   * - 25
     - Sub-bank multiplier. The one-cycle multiplies of the sub-bank filter
       read -20.5 ps on placement parasitics after the tree and -285.4 ps on
       global-route parasitics before repair. Global placement spreads a
       region's cells over the bounding box of its boxes, macros inside it
       included, so 1,022 sub-bank cells sat on ``sub_ram[0]``, and
       legalization put one multiplier on both sides of the macro.
     - ``sub_ram[0]`` mirrored to face the gap, and the sub-bank region
       drawn so that ``sub_ram[0]`` lies outside its bounding box. A second
       setup and hold repair after the global route step's rerouting
       (``flow/grt_post.tcl``). Result on the next run.
     - slice-220, hist-220
   * - 26
     - Register-file region convergence. At 60% the register file's region
       was the last to converge in global placement; once the placer
       diverged and went back to an iteration that left the file at 0.46
       overflow, in columns of 100% beside columns of 20%.
     - The region grows north to a planned 50%; the placer then converged
       without a revert.
     - mirror-220, hist-220
   * - 27
     - Clock trunk detour. The ungated register tree's root net, 70 um on
       one row, was routed through 310 um of guides across the congested
       band between the stages and the Farrow band, and the registers on
       that tree arrive up to 48 ps later at FF on global-route parasitics
       than the estimate on which the flow places the tree's entry.
     - Open.
     - hist-220
   * - 28
     - Input hold. The ``s_axis`` capture registers sit on that tree, about
       100 ps after the register that the input budget refers to, and the
       hold repair stops at -24.4 ps on them. Sign-off of sbox-220 reads
       -19.2 ps at FF on 38 of them, and port skew 46.0 ps against 40.7 ps
       on 9 of 91 port registers.
     - The routed-database ECO measures the port registers on the
       extraction, feeds the capture registers' leaves from one level up
       and puts the early output and scan-end registers behind a clock
       buffer (runs/eco-220.rst). On tw-220 sign-off read hold -2.4 ps (on
       ``rst_n``) and port skew 44.7 ps before it; after both ECO rounds,
       hold is met at FF and port skew is 20.3 ps. The tree's lateness at
       its cause (row 27) is left open.
     - hist-220, sbox-220, tw-220
   * - 29
     - Extraction gap. The flow's final report extracts without cut
       resistances, which the tech LEF lacks and sign-off's extraction sets,
       and reads setup 8.1 ps better than sign-off on tw-220 (-1.9 against
       -10.0 ps); the ECO repairs against that extraction.
     - The second ECO round repairs against an extraction with the
       platform's cut resistances (``flow/extract_cut.tcl``), which read the
       first round's layout at setup -1.88 ps where sign-off read -1.88 ps,
       and its final report extracts with them too
       (``flow/final_report_cut.tcl``). The base run's final report still
       extracts without them.
     - tw-220
   * - 30
     - ECO routing. The detailed router, run on the routed database with
       213 changed nets unrouted, reads about 1,100 markers after its first
       pass over the whole die and stops at scan-input pins of ``stage[5]``
       flops without access point (DRT-1231), with or without moved cells
       beside them. Routing the unchanged base database reads 564 markers
       that do not go away, every one on a clock net with the tree's
       double-spacing rule; with the rule taken off the 206 nets, 0.
     - The ECO takes the rule off before its routing (sign-off holds these
       nets to the LEF's spacing): the whole ECO then routed past its first
       passes and ended with 22 markers between its new nets and unchanged
       neighbours, which have no guides. A second round (``flow/eco2.tcl``)
       reroutes the nets near each marker with guides of their own: 0
       markers after four passes.
     - tw-220

Review of release 1.1's plan and of release 1.0
-----------------------------------------------

Release 1.1 brings the block's power at the workload to at most 100 mW by
gating the register files' clocks and the Farrow stage's rarely written
registers. The plan for it, and release 1.0 itself, were read once more
before the work, and gave these findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - No.
     - Finding and failing case
     - Fix
     - Covered by
   * - 31
     - Clock step and gated register-file clocks. ``flow/cts_pre.tcl``
       recorded one net per register file, the ``wclk`` net overwriting the
       ``rclk`` net, and ``flow/cts_post.tcl`` put both pins on one new
       buffer, so with a gate on each pin, reads would have been clocked
       only on write cycles. The gates would also have sat on a shallow tree
       of their own, and the lead repair corrected only a lead that was too
       short.
     - The step takes the 16 gates' clock pins off the tree instead of the
       macro pins, keeps ``rclk`` and ``wclk`` on the gates' own nets, places
       each gate beside its pin, feeds each macro's two gates from a BUFx12f
       on a tree net picked on measured delay, and moves a macro whose lead
       at FF is under 36 ps or over 50 ps (d6759ba).
     - ``check-macro-clock`` through the gate at SS and FF, with a case
       that takes the pins off their gates; gate-level simulation of the
       final netlist at sign-off. gate-220 after the tree: 39.2 to 50.5 ps
       at FF.
   * - 32
     - Gate strength. ``rtl/clock_gate.v`` instantiates ICGx1, which gives
       about 329 ps of transition and 170 ps of delay at SS into a 25 fF
       register-file clock pin, against the 80 ps clock-path limit.
     - A register-file gate wrapper of its own (``rtl/ram_clock_gate.v``,
       ICGx4), sized by the clock step up the ICG range until its output is
       within 64 ps at SS.
     - ``check-clock-slew``; the step's own report (FLW-0965): 54.6 to
       65.3 ps at SS on placement estimates in gate-220.
   * - 33
     - Tree lateness after global routing. Registers on the ungated tree
       arrive up to 48 ps later at FF on global-route parasitics than on
       the placement estimate (row 27), so a tree that meets port skew and
       input hold at the clock tree step can lose both after routing.
     - Judge the tree on global-route parasitics and on the routed
       extraction at SS and FF, after the register-file gates are in; drop
       the ECO's port-register clock step only when a routed sign-off run
       meets port skew and input hold without it.
     - ``make -f scripts/checks.mk clock-tree-report`` at global route
       and on the extraction (runs/tree-220.rst). On copies of gate-220's
       tree stage the port skew at global route was 59.8 ps at SS with
       release 1.0's step and 21.5 ps with the new step on global-route
       parasitics; run in the flow, a first global route before the step
       stopped the stage with EST-0104, so the step runs on the placement
       estimate. Run gtree-220 then read 27.2, 20.7 and 21.3 ps at SS, FF
       and TT at global route. Its tree stage's netlist fails sign-off's
       gate-level simulation on sub-bank beats from three of four starts,
       as does a tree stage with release 1.0's step on the same RTL
       (runs/gtree-220.rst). Run fold-220: sign-off (``--only
       clocks,slack``) on the routed base layout, before any ECO, read port
       skew 33.8, 25.1 and 20.5 ps at SS, TT and FF and no hold miss at an
       input port, so the ECO's clock step is removed (``flow/eco.tcl``,
       ``flow/eco_clock.tcl``); the whole sign-off of the layout without it
       is run fold-220-nostep (runs/fold-220.rst).
   * - 34
     - Power averaged over idle time. Judged over the whole workload run,
       gated clocks count its last 1,115 cycles of idle input and drain as
       savings.
     - Power is judged over the steady window of the workload run, 76.09 to
       2810.46 ns (specification, Power). Release 1.0 reads 125.19 mW there
       against 115.5 mW over the whole run.
     - Sign-off's power check in that window (run so-power-base for
       release 1.0; release 1.1's layout in its run record).
   * - 35
     - Clock-net spacing after the ECO. The first ECO round takes the
       tree's double-spacing rule off the clock nets before routing, so
       rerouted neighbours may sit at single spacing to a clock wire; read
       back, the unchanged database showed 564 spacing markers on clock
       wires.
     - The 564 markers lie on the router's own tapered pin wires and on pins
       on M1 and M2. Keeping the rule with M1 and M2 at the LEF's spacing
       read 0 markers on the unchanged base, but no whole ECO round has run
       that way, so the ECO still takes the rule off, and the loss is
       measured: 61 of 9,172 ruled shapes of tw-220-eco2 (runs/eco-221.rst).
     - ``check-clock-spacing``, with two failing cases; 61 shapes on
       tw-220-eco2.
   * - 36
     - Checkout path in net names. Yosys named 24,450 nets after the RTL
       file's absolute path, so the netlist, DEF and SPEF differed between
       checkout folders.
     - Synthesis reads the RTL by paths relative to the project (ce31d86).
     - gate-220's netlist holds no absolute path. A clone in another
       folder, built from empty through global routing (runs/gfix-220.rst),
       gave gfix-220's netlist, placed and tree stage databases byte for
       byte, and at global route the same DEF, netlist and guides; its
       ``5_1_grt.odb`` differs in internal object ids, as does a second
       global route in the same folder, so that stage's database is not
       repeatable byte for byte. The final DEF and netlist of a fresh clone
       have not been compared: no second detailed route was run.
   * - 37
     - Base run's final extraction. It had no cut resistances and read setup
       8.1 ps better than sign-off (row 29), which the first ECO round
       covered with a 10 ps margin.
     - The base run's final report extracts with the cut resistances; on
       tw-220's base layout it reads -10.03 ps where sign-off read
       -10.033 ps, and the first round's setup margin is 5 ps.
     - runs/eco-221.rst
   * - 38
     - The second ECO round's stop after four marker rounds (FLW-0972) had
       never been seen to fail.
     - ``ECO2_MAX_ROUNDS`` lowers the limit for a test.
     - ``make test-eco2-limit``: stops with FLW-0972 and writes no database
       on tw-220's inputs.
   * - 39
     - README length. The README had grown to two pictures and about 180
       lines of closure history.
     - One small picture, the targets table with its run and commit, what
       is closed and open, and the commands; the closure history is in
       ``runs/README.rst``.
     - README.md
   * - 40
     - Clock pin dropped by the tree builder. On the gated RTL,
       ``clock_tree_synthesis`` left the clock pin of
       ``u_subbank/slot[0].u_filter/entry[5].u_cg`` on no net, so its 32
       flops never clocked; the tree stage's netlist failed sign-off's
       gate-level simulation on sub-bank beats from three of four starts,
       and nothing in the flow noticed.
     - ``flow/cts_post.tcl`` puts any flop or clock-gate clock pin left on
       no net onto the nearest leaf of the ungated tree (FLW-0990), and
       stops the stage on any clock pin still on no net (FLW-0992).
     - Run gfix-220: one pin reconnected, ``signoff run --only gatesim``
       22 of 22 on the tree stage netlist (runs/gtree-220.rst).
       ``make test-clock-pins`` on gfix-220's tree stage database: with
       that gate's and a Farrow flop's clock pins taken off their nets the
       check stops with FLW-0992 and the repair puts both back on ungated
       leaves (the gate on ``clknet_leaf_20_clk``, 2.1 um away, as in the
       run); with a register file's ``rclk`` taken off, the check stops.

   * - 41
     - Routing hot spots of the gated RTL. Run gfix-220's detailed routing
       stood at 546 markers after pass 5 (release 1.0's base run: 1), 289
       of them in the Farrow register file's region, where the tree builder
       puts a root and four leaf BUFx12 under each of the 48 history-word
       gates (240 buffers) and the bins read 84 to 99% of placed cells
       against 76 to 87% in release 1.0, and 246 in the strip east of
       ``sub_ram[1]``, whose cells equal release 1.0's.
     - The 48 word gates share their address decoder and the 16 output
       FIFO entry gates their write pointer, so each group stands side by
       side, with the root buffer and double-spaced root net that the
       builder hangs after every gate. The tree stage now folds those 64
       root buffers into their gates, which drive their leaf buffers
       themselves (ICGx3 to ICGx5) on nets without the rule
       (``flow/cts_post.tcl``, FLW-0994). Three earlier trials, none kept:
       driving a word's flops from its gate without a tree (297 ps of slew
       at SS with ICGx8DC), padding the gates and their trees after the
       builder (port skew 82.5 ps at SS), padding the gates before it
       (little relief).
     - Run fold-220 on gfix-220's placement: 0 markers after 11 passes in
       1 h 18 min (pass 3: 642, gfix-220: 1,253), ruled clock nets 199
       (gfix-220: 327), port skew 23.7 ps at SS on global-route
       parasitics (runs/fold-220.rst).
   * - 42
     - ECO routing in the Farrow register file's region. On fold-220 the
       first ECO round's slew repair put BUFx16f and BUFx6f on read-select
       nets of up to 35 pins across the register file. Routed alone among
       fixed neighbours, their wires left 932 markers after 32 passes, and
       the second round, which reroutes every net near the markers (6,742,
       or 7.9% of the signal nets), stopped at its 1% limit (FLW-0954).
     - Closed. The 15% slew margin of the first round took in 26 nets near
       the limit, though only one net (``u_farrow/u_history/net5552``)
       was over it. The first round now repairs slew to the limit, and
       the second round repairs slew and capacitance to the limit on its
       extraction with cut resistances. The second round's first routing
       is held to 10% of the signal nets (``flow/eco2.tcl``); the first
       round keeps its 1%.
     - Run fold-220 (runs/fold-220.rst): with the clock step, the first
       round ended with 251 markers and the second round rerouted 2,381
       nets to 0 markers in 8 passes; without the step, 178 markers and
       2,000 nets (run fold-220-nostep).
   * - 43
     - Timing after the second ECO round's routing. Its repair estimated
       setup +7.16 ps, then its routing moved 2,381 nets, and the final
       report and sign-off of fold-220-eco2 read -14.2 ps at SS on 4
       endpoints (``u_farrow/history_second`` through a BUFx5 with 88
       loads). Nothing repaired timing after that routing.
     - A third round (variant ``eco3``) runs ``flow/eco2.tcl`` again on
       the second round's database and its extraction with the cut
       resistances, and reroutes only its own changes. Sign-off, the views
       and the own checks read its layout.
     - Run fold-220-nostep (runs/fold-220.rst).
   * - 44
     - Register clock pin over sign-off's clock slew. Sign-off holds
       registers' clock pins to 60 ps at TT; the SDC's clock-path limit,
       to which the flow repairs, is 80 ps. The tree builder left
       ``u_samples/frames_seen[1]`` on a branch net 47 um from its
       BUFx24: 60.4 ps at TT on fold-220's base layout and on
       fold-220-eco2.
     - The second and third ECO rounds move a register clock pin over
       60 ps at SS onto the nearest clock buffer on its own net within
       20 um (``eco_clock::repair_sink_slew``). Pins on leaves are left
       and reported (two history word flops at 61.0 and 63.8 ps at SS,
       under 60 at TT).
     - Sign-off's ``clocks`` group on fold-220-nostep.
   * - 45
     - Clock-path slew behind a folded word gate. On fold-220-eco2 the
       project's clock slew check read 84.8 and 86.7 ps at SS (limit
       80 ps) at two leaf buffers 14 and 23 um from the ICGx5 gate of
       ``u_farrow/u_history/word_write[35]``; sign-off does not read
       buffer inputs.
     - The second and third ECO rounds give a clock net's loads over
       80 ps at SS a BUFx12f of their own (``eco_clock::repair_tree_slew``):
       43.2 ps at the gate and 16.1 ps at the leaf buffers on the same
       extraction.
     - ``check-clock-slew`` on fold-220-nostep.
   * - 46
     - Scan check on new clock gates. The scan shift simulation builds its
       cell models from Liberty and stopped at ICGx3's internal latch pin:
       release 1.1 brings ICGx3 to ICGx5 word gates and ICGx6p67DC and
       ICGx8DC register-file gates, and no final netlist of the gated RTL
       had been through it.
     - ``scripts/liberty_models.py`` models every clock gate of Liberty's
       ``latch_posedge_precontrol`` kind as ``sim/cells/ICGx1_ASAP7_75t_R.v``
       does, and refuses any other kind of gate or other pins.
     - ``check-scan-shift`` on fold-220-eco2: 8 of 8 chains.
   * - 47
     - Mutant survivors of the gated RTL. Sign-off's default draw on
       fold-220-nostep catches 28 of 30 and 18 of 20 mutants (release 1.0:
       30 of 30 and 19 of 20). Besides release 1.0's survivor in a tap
       stage's gate enable, three live: an inverted clock at the FFT's gate,
       a register-file write gate's enable stuck at 1, and a history word's
       port-1 write condition stuck at 1, which writes the word in reset.
     - The history unit test resets the register file with data on its
       write ports and requires every word to hold. The write gate's
       enable stuck at 1 changes only clock power, and the held-open copy
       of ``make equiv``'s RAM proof rejects it. The inverted FFT gate
       clock, which in zero-delay simulation only moves the FFT's registers
       to the other edge, is answered by finding 53.
     - ``make unit``: the history test fails on
       ``tests/cases/mutant_history_port1_held.patch`` (FAIL cycle 89).

Review of the designed clock tree's plan and of release 1.1
-----------------------------------------------------------

A designed clock tree in place of the tree builder's was planned for
release 1.2 (runs/clock-220.rst) and is deferred: its scripts run at commit
c1ef62b and are not in main's build. The plan for it, release 1.1 itself
and the first trials of the new tree gave these findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - No.
     - Finding and failing case
     - Fix
     - Covered by
   * - 48
     - Gates fed from the leaf level arrive late. A gate on a leaf net adds
       its own delay (ICGx5 54 to 69 ps at SS) and, where it cannot drive
       its flops, a buffer level, so its flops land 50 to 110 ps after the
       ungated flops of the same leaf.
     - Every flop is six cells from the port, a gate counting as one: a
       region gate is cloned per leaf cluster and drives it from the tap
       level, and an interleaved gate takes the tap's place
       (``flow/clock_tree.tcl``).
     - ``check-clock-tree``. Trial e of runs/clock-220.rst: region gates,
       taps and ungated flops within 35 ps of the mean at SS at global
       route; the interleaved history word gates' flops 79.2 ps late
       across their long gate nets (open).
   * - 49
     - One centroid for interleaved gates. Each history word's flops spread
       over the whole register file, so the 48 word gates share one
       centroid, and stacked there they rebuild the 6 x 9 um box of
       gfix-220 (392 markers, 289 in it).
     - The history word gates and the output FIFO entry gates stay beside
       their decoders where placement put them, with a leaf buffer at each
       cluster centroid of their flops.
     - The router's markers in the first detailed routing of the new tree
       (not run yet).
   * - 50
     - Leaf clusters sized to the wrong limit. Sized to 80 ps at SS, flop
       pins may read 63 to 80 ps, and a flop at 63.1 ps at SS read 60.4 ps
       at TT and failed sign-off in fold-220-eco2.
     - Leaf drivers are sized for 50 ps at SS at the flops on the
       placement estimate, under the 55 ps that the base layout must meet.
     - Sign-off's clock group at TT and ``check-clock-slew`` at SS on the
       base layout (not run yet). Tree stage of trial e: 50.5 ps at the
       worst flop on the placement estimate.
   * - 51
     - Tree power judged at the wrong activity. The tool's default activity
       ignores the gates' enables.
     - ``make tree-power`` maps sign-off's workload activity of another
       netlist onto the tree: ungated nets at the clock's rate, a gate's
       nets, its clones' and its leaf buffers' at the gate's own activity.
     - On release 1.1's base layout it equals the power table's rows C4
       and C5 (10.853 and 0.258 mW). Trial e at global route: 7.29 mW.
   * - 52
     - Estimates off the extraction. Clock wires were estimated as M5
       throughout, and global route is off the extraction by tens of
       picoseconds at SS.
     - Clock wires are estimated with M6's and M7's own values in the tree
       stage and in the reports (``set_wire_rc -clock -layers {M6 M7}``),
       and the inner nets route there.
     - Trial e: the placement estimate took the interleaved gates' nets at
       their Steiner length, and global route reads their flops 79 ps
       later than the tree stage at SS and 72 ps at FF. The comparison
       with the first routed extraction of the new tree is not run yet.
   * - 53
     - Mutant survivor: inverted clock at the FFT's gate. No test killed
       it, since in zero-delay simulation it only moves the registers to
       the other edge.
     - ``clock_gate_tb`` fails when a gated clock rises anywhere but at a
       rising edge of ``clk``.
     - ``make -C tests/unit/gates``: the test fails on
       ``tests/cases/mutant_clock_gate_inverted.patch`` (gated clock rose at
       500 ps, not at a rising edge of clk).
   * - 54
     - ECO hygiene. New messages reused FLW-0987 and FLW-0989 to 0991, a
       label was stale, a round with no net to reroute still ran an
       18-minute routing pass, and two blocks were duplicated.
     - The messages have ids of their own (FLW-0997 to 1000), such a round
       skips detailed routing (FLW-0939), and one tree walk
       (``flow/clock_walk.tcl``) and one wire estimate serve both places.
     - ``duplicates --change``; the skip on stubs of the routing loop. Not
       yet seen on a routed database.
   * - 55
     - Build in one folder. Release 1.1's layout was built in two folders.
     - Release 1.1 was rebuilt with ``make eco`` from an empty build folder
       in a fresh clone.
     - runs/clock-220.rst: its final extraction reads release 1.1's clock
       figures exactly. The byte-for-byte comparison is for release 1.2's
       layout.
   * - 56
     - Stale text and release names. The review's introduction said that
       sign-off timing had not run on a routed layout, run records named
       the build machine's folders, and the documents named tags that a
       clone does not have.
     - Corrected; releases are named by commit, with a table in
       doc/release.rst.
     - Read through.
   * - 57
     - Wires of new nets. In the tree stage's session,
       ``estimate_parasitics -placement`` only updates nets that the timer
       saw change, so nets that a script creates or rewires through the
       database keep no wire at all (0 fF on the trunk), and after a batch
       of size swaps the timer kept old slews at new cells' pins (taps
       59.5 ps in the session, 107.9 ps in a new one).
     - ``clock_tree::estimate`` estimates every clock net and clock-gate
       input by itself, and ``clock_tree::refresh`` makes a full timing
       update before each measurement.
     - Trial d: the session and a new session read the same insertion
       delay (246.4/276.7/341.7 ps at SS).

Review of release 1.2
---------------------

Release 1.2 is release 1.1's layout, rebuilt by main's flow, with the
scan enable timed in sign-off (runs/scan-220.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - No.
     - Finding and failing case
     - Fix
     - Covered by
   * - 58
     - Scan enable untimed in sign-off. The functional mode held
       ``scan_en`` at 0 and the shift mode at 1 by case analysis, so no
       sign-off mode timed its 400 ps input budget or its paths to the
       14,147 scan flops' SE pins and the 174 clock gates' test enables. A
       stuck-at pattern lowers ``scan_en`` for one capture edge: a branch
       that arrives late at SS or early at FF loads SI for D, or the
       reverse, and no sign-off figure showed it. The hand-off views
       carried the same gap.
     - The shift mode leaves ``scan_en`` free, so its rise and fall are
       timed on the 5.0 ns test clock with the 400 ps budget for setup and
       0 ps for hold. The views add a shift-mode timing model at each
       corner, and the shift-mode SDC times ``scan_en``.
     - ``check-scan-enable`` (every pin that ``scan_en`` reaches has a
       setup check at SS and a hold check at FF in some sign-off mode, with
       no negative slack); ``test-scan-enable`` fails it on the constraints
       as they were (``tests/cases/scan_en_held.sdc``): on the rebuild's
       floorplan database all 14,321 pins were untimed in both modes, and
       with main's constraints all were timed in the shift mode. On the
       rebuild's final layout (run scan-220) the check passes (worst setup
       +3,330.8 ps at SS, worst hold +66.4 ps at FF), and fails on the
       constraints as they were; sign-off's record run on it passes, with
       the shift mode's setup at +3.331 ns at SS on the scan enable's path
       (runs/scan-220.rst).
