Runs
====

Each row is one run of the flow on the full RTL, from synthesis to the stage
reached. Slack is the flow's own estimate in ps, from placement parasitics
(global-route parasitics once a run has routed globally), with
ideal clocks before the tree and propagated clocks after it: setup at SS and
hold at FF, both in the flow's SDC mode with ``scan_en`` free. Overflow is the global placer's final routing
overflow. Area is the placed cells, taps and macros over the core. Every macro
path rests on the register files' typical-only view, so every slack is an
estimate.

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - outline-170
     - 170.1 x 85.05
     - macro placement, FLW-0915
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not reached
     - `outline-170.rst <outline-170.rst>`_
   * - trial-1
     - 219.96 x 110.16
     - detailed placement
     - -12.2
     - -13.4
     - not timed
     - not recorded
     - not routed
     - 12,966 um^2, 53.5%
     - `trial-1.rst <trial-1.rst>`_
   * - place-221
     - 221.076 x 110.7
     - detailed placement
     - -66.0
     - -134.3
     - -9.0
     - 0.192
     - not routed
     - 13,074 um^2, 53%
     - `place-221.rst <place-221.rst>`_
   * - cts-221
     - 221.076 x 110.7
     - clock tree and repair
     - -67.2
     - not reported
     - +14.6
     - not routed
     - not routed
     - 13,475 um^2, 55%
     - `cts-221.rst <cts-221.rst>`_
   * - grid-drc-221
     - 221.076 x 110.7
     - power grid, upper via rules
     - not timed
     - not timed
     - not timed
     - not placed
     - 179 AUX.2, no spacing
     - grid only
     - `grid-drc-221.rst <grid-drc-221.rst>`_
   * - place-220
     - 220.32 x 108.0
     - placement repair, stopped in detailed placement
     - -49.8
     - -26,502
     - not repaired
     - 0.0996
     - not routed
     - 13,087 um^2, 55.0%
     - `place-220.rst <place-220.rst>`_
   * - route-220
     - 220.32 x 108.0
     - GDS and a whole sign-off run (SIGNOFF FAIL: setup, slew, IR drop)
     - -17.2 at global route; -83.5 routed and extracted
     - -28.0 at global route; -2,225 routed
     - +6.3 at global route; +6.7 at sign-off
     - 0.0990, none at global route
     - none after five passes (1 h 16 min)
     - 14,147 um^2, 59.5%
     - `route-220.rst <route-220.rst>`_
   * - grid-220
     - 220.32 x 108.0
     - GDS and a whole sign-off run (setup, slew and capacitance pending); ECO stage unfinished
     - -11.7 at global route; -71.9 routed and extracted
     - -27.9 at global route; -1,731 routed
     - +1.1 in the flow after routing
     - none at global route
     - none after eight passes (1 h 50 min)
     - 14,210 um^2, 60%
     - `grid-220.rst <grid-220.rst>`_
   * - select-220
     - 220.32 x 108.0
     - global routing, stopped (setup)
     - -237.9 at global route
     - -3,844 at global route
     - -22.6 at global route (scan input in the register file)
     - 0.192, none at global route
     - not routed
     - 14,151 um^2, 59%
     - `select-220.rst <select-220.rst>`_
   * - restitch-220
     - 220.32 x 108.0
     - global routing, stopped (setup and slew in the register file)
     - -2.5 after the clock tree step; -82.5 at global route
     - -954 at global route
     - +7.5 after the clock tree step (1,033 hold buffers); +6.5 at global route
     - 0.191, none at global route
     - not routed
     - 13,438 um^2, 56%
     - `restitch-220.rst <restitch-220.rst>`_

   * - slice-220
     - 220.32 x 108.0
     - global routing (second pass); detailed routing stopped at pass 53 with one M3 spacing marker left
     - -20.5 after the clock tree step; -140.3 at global route
     - -1,054 at global route
     - +5.2 after the clock tree step (1,264 hold buffers); -5.0 at global route
     - 0.193, none at global route
     - not yet routed
     - 13,844 um^2, 58%
     - `slice-220.rst <slice-220.rst>`_

   * - mirror-220
     - 220.32 x 108.0
     - global routing, stopped with overflow after 30 extra iterations
     - +9.2 after the clock tree step
     - not reached
     - +5.6 after the clock tree step (940 hold buffers)
     - 0.192, placer diverged and reverted
     - not routed
     - not reached
     - `hist-220.rst <hist-220.rst>`_

   * - sbox-220
     - 220.32 x 108.0
     - detailed routing, 0 markers after 9 passes (2 h 23 min, 31.4 GB)
     - -37.3 after the clock tree step; -38.1 at global route
     - -298 at global route
     - +8.0 after the clock tree step (1,456 hold buffers); +8.0 at global route
     - 0.0998, none at global route
     - 0 markers (detailed router)
     - 13,840 um^2, 58.2%
     - `sbox-220.rst <sbox-220.rst>`_

   * - tw-220
     - 220.32 x 108.0
     - detailed routing, 0 markers after 8 passes (1 h 44 min, 31.2 GB); final report; whole sign-off run, SIGNOFF OPEN
     - +10.1 after the clock tree step; +10.1 at global route; -1.9 on the final extraction; -10.0 at sign-off
     - 0 at global route; -1.9 on the final extraction
     - +6.5 after the clock tree step (1,633 hold buffers); -2.6 at global route; -2.4 at sign-off (FF)
     - 0.0989, none at global route
     - 0 markers (detailed router); sign-off drc passes
     - 13,847 um^2, 58.2%
     - `tw-220.rst <tw-220.rst>`_

   * - tw-220-eco2
     - 220.32 x 108.0
     - tw-220's routed database through both ECO rounds (``make eco``): round 1 ended at 22 markers, round 2 at 0 after 4 passes; final report; whole sign-off run, SIGNOFF PASS
     - +11.2 on round 1's final extraction without cut resistances, -1.9 at sign-off; round 2: +5.0 estimated, +4.5 on its final extraction with cut resistances, +4.5 at sign-off
     - 0 at sign-off
     - -0.6 on round 1's final extraction, -0.4 at sign-off (FF); round 2: +5.2 estimated, +5.1 at sign-off (FF)
     - not placed again
     - 0 markers (detailed router); sign-off drc passes
     - 13,857 um^2, 58.2%
     - `eco-220.rst <eco-220.rst>`_

   * - gate-220
     - 220.32 x 108.0
     - global routing; detailed routing stopped in its fifth pass (1,191 markers); tree stage read an uncommitted step
     - +0.3 after placement repair; +10.1 after the clock tree step; +10.2 at global route
     - 0 at global route
     - +8.0 after the clock tree step (1,158 hold buffers); +4.3 at global route
     - 0.0991, none at global route
     - 1,447 after four detailed-routing passes; stopped
     - 13,904 um^2, 58.4%
     - `gate-220.rst <gate-220.rst>`_

   * - gtree-220
     - 220.32 x 108.0
     - global routing, from gate-220's placement with the tree step of d163a1b; its tree stage netlist fails gate-level simulation, step taken out
     - +10.1 after the clock tree step; +10.0 at global route
     - 0 at global route
     - +8.0 after the clock tree step (1,161 hold buffers); +4.4 at global route
     - 0.0991 (gate-220's placement), none at global route
     - not yet routed
     - 13,888 um^2, 58.4%
     - `gtree-220.rst <gtree-220.rst>`_

   * - gcts-220
     - 220.32 x 108.0
     - clock tree step only, from gate-220's placement with release 1.0's register tree step; its netlist fails gate-level simulation like gtree-220's
     - +10.1 after the clock tree step
     - not reported
     - +8.0 after the clock tree step (1,158 hold buffers)
     - 0.0991 (gate-220's placement)
     - not routed
     - not reported
     - `gtree-220.rst <gtree-220.rst>`_

   * - gfix-220
     - 220.32 x 108.0
     - detailed routing stopped unconverged, from gate-220's placement with the committed flow of 633f44b (one dropped clock pin put back); tree stage gate-level simulation 22 of 22
     - +10.1 after the clock tree step; +10.1 at global route
     - 0 at global route
     - +8.0 after the clock tree step (1,162 hold buffers); +6.2 at global route
     - 0.0991 (gate-220's placement), none at global route
     - 392 router markers after pass 8 (546 after pass 5), in two small boxes; stopped
     - 13,929 um^2, 58.5%
     - `gtree-220.rst <gtree-220.rst>`_, `gfix-220.rst <gfix-220.rst>`_

   * - gpad-220
     - 220.32 x 108.0
     - global routing, then detailed routing started; gfix-220's placement, with the history word gates, the output FIFO's entry gates and their trees padded by 8 sites after the tree builder (not committed)
     - +10.3 at global route
     - 0 at global route
     - +8.0 at global route
     - port skew 82.5 ps at SS on global-route parasitics (2 over)
     - see gfix-220.rst
     - 13,966 um^2, 59%
     - `gfix-220.rst <gfix-220.rst>`_

   * - gpre-220
     - 220.32 x 108.0
     - clock tree step only; gfix-220's placement with the same 64 gates padded before the tree builder (not committed)
     - +9.2 after the clock tree step
     - not reported
     - +8.0 after the clock tree step
     - port skew 24.8 ps at SS on placement parasitics
     - not routed
     - not reported
     - `gfix-220.rst <gfix-220.rst>`_

   * - fold-220
     - 220.32 x 108.0
     - detailed routing and the first ECO round; gfix-220's placement with the tree stage of 2d6ae47 (the 64 word and entry gates drive their leaf buffers themselves); global-route gate-level simulation 22 of 22
     - +10.1 after the clock tree step; -35.9 at global route (one endpoint, a cell moved 13.5 um by the last legalization); -37.75 on the base run's extraction
     - -35.9 at global route
     - +8.0 after the clock tree step; +8.0 at global route
     - 0.0991 (gate-220's placement), none at global route
     - 0 router markers after pass 11 (642 after pass 3); with the clock step the first ECO round ended at 251 markers and the second at 0 (fold-220-eco2: setup -14.2 ps and clock slew 60.4 ps at TT in sign-off)
     - 13,868 um^2, 58%
     - `fold-220.rst <fold-220.rst>`_
   * - fold-220-nostep
     - 220.32 x 108.0
     - fold-220's routed database through three ECO rounds without the clock step (variant eco3); whole sign-off run, SIGNOFF PASS; release 1.1
     - round 2: +7.16 estimated, +7.27 on its extraction after its reroute; round 3 changed nothing; +7.27 at sign-off
     - 0 at sign-off
     - +7.12 on round 2's extraction; +7.1 at sign-off (FF)
     - not placed again
     - round 1 178 markers, round 2 0 after 8 passes; sign-off drc passes
     - 12,690 um^2 of cells, 58.3%
     - `fold-220.rst <fold-220.rst>`_
   * - fold-220-nostep rebuilt
     - 220.32 x 108.0
     - release 1.1's flow from an empty build folder in a fresh clone (``make eco``); base layout routed and measured, ECO rounds run after the record
     - not judged again
     - not judged again
     - not judged again
     - as fold-220
     - base layout: 0 router markers
     - as fold-220
     - `clock-220.rst <clock-220.rst>`_
   * - clock-220 trial e
     - 220.32 x 108.0
     - designed clock tree (``flow/clock_tree.tcl``) on the rebuild's placement; global routing
     - +10.15 after the clock tree step; -1.97 at global route (one endpoint)
     - -1.97 at global route
     - +8.04 after the clock tree step; +8.01 at global route
     - none at global route
     - not routed
     - not measured
     - `clock-220.rst <clock-220.rst>`_
   * - clock-220 trial g
     - 220.32 x 108.0
     - trial e with the register-file buffers behind a bank from the trunk; global routing
     - +10.21 after the clock tree step; +10.06 at global route
     - 0 at global route
     - +8.03 after the clock tree step; +8.00 at global route
     - none at global route
     - not routed
     - not measured
     - `clock-220.rst <clock-220.rst>`_
   * - scan-220
     - 220.32 x 108.0
     - main's flow (release 1.1's tree stage) from an empty build folder in a fresh clone of 8121cdf (``make eco``), for release 1.2 with ``scan_en`` timed in sign-off; the final netlist equals release 1.1's (fold-220-nostep); record run SIGNOFF PASS
     - round 3 +7.27 on round 2's extraction, as fold-220-nostep; +7.27 at sign-off; shift mode +3,331 on the scan enable
     - 0 at sign-off
     - +7.12 on round 2's extraction; +7.1 at sign-off (FF); scan enable +66.4 at FF
     - as fold-220
     - round 1 178 markers, round 2 0 after 8 passes, round 3 not routed (nothing changed); sign-off drc passes
     - 12,690 um^2 of cells, 58.3%; release 1.2
     - `scan-220.rst <scan-220.rst>`_

   * - hist-220
     - 220.32 x 108.0
     - global routing with the second repair
     - -44.5 after the clock tree step; -175.9 at global route
     - -1,978 at global route
     - +5.6 after the clock tree step (1,598 hold buffers); -22.2 at global route
     - 0.099, none at global route
     - not routed
     - 14,003 um^2, 58.8%
     - `hist-220.rst <hist-220.rst>`_

Records of analyses on run grid-220's databases, which run no flow stage:
`rc-correlation-220.rst <rc-correlation-220.rst>`_ (estimate against
extraction), `hold-220.rst <hold-220.rst>`_ (hold buffers by class) and
`eco-220.rst <eco-220.rst>`_ (the routed-database ECO).
`power-220.rst <power-220.rst>`_ splits tw-220-eco2's power by unit, class
and clock gate, and `eco-221.rst <eco-221.rst>`_ answers three findings of
release 1.0's review on tw-220's layouts.
`release-1.0.rst <release-1.0.rst>`_ records release 1.0: ``make signoff``
in a fresh clone, compared with tw-220-eco2, and the release run.

Closure of release 1.0
----------------------

What the closure of release 1.0 did, each class in its run records:

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - class
     - state
     - record
   * - register-file read
     - selects registered per byte slice, proved equal; +342.5 ps on the
       signed-off layout (grid-220: -71.9 ps)
     - runs/select-220.rst, runs/restitch-220.rst, runs/slice-220.rst
   * - sub-bank multiplier
     - global placement had put the filter's cells on ``sub_ram[0]``; with
       ``sub_ram[0]`` mirrored and outside the region's box, and the
       operand registers duplicated and the FFT's controls and twiddle
       product reworked in RTL, tw-220 met setup at global route
     - runs/slice-220.rst, runs/hist-220.rst, runs/sbox-220.rst,
       runs/tw-220.rst
   * - sub-bank FFT twiddle
     - the constant multiply by 181 is a module of its own (f297752), met
       in tw-220
     - runs/sbox-220.rst, runs/tw-220.rst
   * - clock trunk detour, input hold, port skew
     - the ungated register tree arrives late (its registers 36 to 47 ps
       after the mean on tw-220's extraction), which set tw-220's worst
       setup path (-10.0 ps at sign-off), its port skew (44.7 ps) and its
       input hold; the ECO's clock step feeds the input capture leaves from
       one level up and puts the early output and scan-end registers behind
       a clock buffer: port skew 20.4 ps, hold and setup met. The tree's
       lateness at its cause (its entry set on placement parasitics while
       global routing detours its trunk) is left open
     - runs/hist-220.rst, runs/tw-220.rst, runs/eco-220.rst
   * - tie fanout, wire-limited clock nets
     - tie cells repaired after global placement (43 slew violations gone),
       far clock loads buffered
     - runs/slice-220.rst
   * - block share of the IR drop
     - own check ``check-ir-drop`` passes at 1.92% and 1.81% against 2.1%
     - scripts/README.rst, runs/sbox-220.rst
   * - estimate correlation
     - per-layer values fitted; worst-100 gap at global route 49.2 to 21.0
       ps; the base run's final extraction has no cut resistances and read
       setup 8.1 ps better than sign-off on tw-220; the second ECO round
       and its final report extract with them and read setup within 0.01 ps
       of sign-off
     - runs/rc-correlation-220.rst, runs/tw-220.rst, runs/eco-220.rst
   * - routed-database ECO
     - round 1: clock step, 17 repair buffers, 54 resized, 73 hold buffers,
       213 nets rerouted; with the tree's non-default rule taken off, its
       routing ends with 22 markers between new nets and unchanged
       neighbours. Round 2: 1 threshold-voltage swap and 4 hold buffers on
       an extraction with cut resistances, 301 nets rerouted around the
       markers, 0 markers. Release 1.1 (fold-220-nostep): no clock step,
       slew repaired to the limit, the clock tree's slew repaired, changed
       nets judged with their wire capacitance, and a third round
     - runs/eco-220.rst, runs/fold-220.rst
   * - hold buffers
     - 8,279 of 9,109 on scan hops between clock leaves in grid-220; chains
       restitched after the tree, 1,207 hold buffers in tw-220-eco2
     - runs/hold-220.rst, runs/restitch-220.rst
