# Pasilla-CHZ

Pasilla-CHZ is a 16-channel oversampled polyphase channelizer for one receive
antenna path. It takes 307.2 MSps complex samples on an AXI4-Stream input and
delivers 16 channels of 19.2 MHz spacing, each through its own Farrow
fractional decimator, with up to two channels split again into eight 4.8 MHz
sub-channels. It runs on one 1228.8 MHz clock and is implemented in the ASAP7
PDK with OpenROAD-flow-scripts as one flat block with eight register-file
macros.

**Status: release 1.0, SIGNOFF PASS.** Release 1.0 is commit 3f457f7 (tag
`v1.0`): run tw-220-eco2 and the views written from it (doc/release.rst). Run tw-220-eco2 is run tw-220
(main's RTL of commit f297752) after the two rounds of the routed-database
ECO (`make eco`, flow of commit bdd4dac). `signoff run
signoff/pasilla_chz.toml --release` on its layout says SIGNOFF PASS (30 groups),
and a `make signoff` in a fresh clone rebuilt the block and its views with
every sign-off figure equal to the record (runs/release-1.0.rst). Sign-off
covers SS, TT and FF in the func and shift modes. One row stays in
`signoff/pending`, a `tool:` row: the sign-off command refuses the project's
tighter IR limit (the block's 2.1% share of the 2.5%), so it judges the drop
at 2.5%, and the own check `make check-ir-drop` holds the block to 2.1% and
passes. The outline is frozen at 224.64 x 112.32 um. See [Results](#results)
and [Open items](#open-items).

![Placement of run tw-220 by unit, with its legend](runs/tw-220-placement.png)

![Routed layout of run tw-220-eco2: signal wiring on M2 to M7, power straps in dark grey, M8 and M9 outlined, macros outlined in white](runs/tw-220-eco2-routing.png)

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the specification: units, arithmetic, configuration, reset, latency, floorplan and clocking |
| `doc/interface.rst` | what is seen at the ports and registers |
| `doc/design_review.rst` | the review table of the architecture plan |
| `doc/integration.rst` | notes for the top-level owner |
| `doc/release.rst` | release notes: figures, view checksums, known limitations |
| `runs/README.rst` | every implementation run and what it decided |

## Required tools

| tool | used for |
|---|---|
| `signoff` (the installed sign-off command, 1.6d) | the project's sign-off; every verdict in this repository comes from it |
| OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform | synthesis, floorplan, placement, clock tree, routing, GDS |
| Yosys, OpenROAD, OpenSTA, KLayout | used by the flow |
| Verilator 5, Icarus Verilog | testbench, unit tests, reset simulation |
| SymbiYosys with Yosys's `read_slang` and ABC | register-file equivalence proof and unit proofs |
| Python 3 with NumPy | model, coefficient design, vectors |

## Test command

```
make ci
```

`make ci` runs `.ci/run`, which installs what is missing and then runs the
model self-tests and the review-case checker (`tests/review/check_review.py`,
with its own failing copies), regenerates the coefficient tables and vectors
and fails if they differ from the committed ones, proves the Farrow register
file equal to the frozen one and rejects its faulty copy (`make equiv`), runs `signoff run
signoff/pasilla_chz.toml --only lock,design,bench,coverage,mutants`, takes the
flow through global placement
with its own checks (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), runs `signoff run --early` on the placed
database, and runs the floorplan and scan check with its failure cases.

## Other targets

| target | what it does |
|---|---|
| `make bench` | the top-level testbench on the RTL (eleven runs) |
| `make unit` | the unit tests of the RTL units |
| `make model` | coefficient design and model self-tests |
| `make vectors` | regenerates `tests/cases` from the model |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | flow stages into `build/flow`; a stage reruns only when the content of its scripts, RTL, constraints or settings changes (`flow/input_dates.sh`, `flow/stage_stamp.sh`) |
| `make flow-grt` | the flow through global routing, where a run is judged before detailed routing |
| `make eco` | the routed-database ECO in two rounds: the port-register clock step, slew, setup and hold repair on the base run's extraction (`flow/eco.tcl`, `flow/eco_clock.tcl`, variant `eco`), then a timing touch-up on an extraction with cut resistances and a reroute around the first round's markers (`flow/eco2.tcl`, variant `eco2`, whose final layout sign-off, the own checks and the views read); runs/eco-220.rst; `make test-eco-limit` sees the 1% reroute stop fail |
| `make equiv` | formal proof that the Farrow register file equals the frozen one at its ports, and its failing copy |
| `make views` | hand-off views of the final layout into `build/views`: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, and SDC for func and shift; the LEF, Liberty and SDC are committed in `views/`, and sign-off's `rebuilt` check compares them with the ones just built |
| `make trial-top` | eight instances on the views in a trial top, timing one instance's ports against the budgets |
| `make signoff` | the whole flow from a clean checkout to GDS and the views, then `signoff run` and the project's own checks |

## Results

Each figure names the run that produced it (`runs/` for flow runs, the
sign-off command's checks for the others). The signed-off layout is
tw-220-eco2: run tw-220 (main's RTL of commit f297752) and both ECO rounds
(runs/tw-220.rst, runs/eco-220.rst), flow of commit bdd4dac. Its whole
`signoff run --record` says SIGNOFF PASS (runs/signoff.csv), and the own
checks (`make own-checks`) all pass on it. The release run, `signoff run
--release` on the same layout at the release commit 3f457f7, says SIGNOFF
PASS (30 groups pass, lock and record among them; runs/release-1.0.rst). The figures below are the
release run's; they equal the record's. `make signoff` in a fresh clone, in
one call of 13,431 s at eight threads, rebuilt the layout and views and gave
the same 92 sign-off figures, apart from a simulation's run time
(runs/release-1.0.rst).

| target (specification) | limit | measured | run |
|---|---|---|---|
| clock, setup | 1228.8 MHz (0.8138 ns) at SS with 5% OCV, 25 ps setup uncertainty | +4.5 ps at SS (func), +102.2 ps at TT, +147.7 ps at FF; shift mode +4.19 ns at SS | tw-220-eco2, signoff slack |
| clock, hold | met at SS and FF, 8 ps hold uncertainty | +5.1 ps at FF on `s_axis_tdata[24]`, +22.8 ps at SS | tw-220-eco2, signoff slack |
| port skew | port registers within 40.7 ps of the mean arrival | 20.4 ps at SS (`u_capture/beat_data[0][27]`), 22.4 ps at most over SS, TT and FF | tw-220-eco2, signoff clocks |
| slew and capacitance | Liberty and 0.32 ns | worst 0.3154 ns at SS; capacitance met | tw-220-eco2, signoff electrical |
| static IR drop | at most 2.5% per rail (block share 2.1%), 3 mW per macro, fed at the M9 pins | 1.976% VDD, 1.873% VSS at sign-off; own check 1.92% VDD, 1.81% VSS against 2.1% | tw-220-eco2, signoff ir and own check |
| DRC, LVS, routing | no marker beyond a stock block's classes | pass (DRC on sampled windows; LVS by traced connectivity); detailed router 0 markers | tw-220-eco2, signoff |
| power | at the workload, typical corner | 115.5 mW, of which the register files 78.1 mW | tw-220-eco2, signoff power |
| frame interval, sustained input | 32 cycles | 32 cycles | bench, workload |
| latency, input to first-bank output | at most 180 cycles | 134 cycles | bench, workload |
| dropped beats | 0 | 0 | bench, workload |
| output beats in any 1,000 cycles | at most 570 | 479 | bench, workload |
| bit-exact against the model | every beat | 11 of 11 runs pass on RTL; gate-level simulation on the synthesized and final netlists passes (22 of 22 items) | signoff bench, gatesim |
| coverage, lines and branches | 90% | 100% and 100%, 885 lines and 385 branches (also in CI) | signoff coverage |
| mutants caught | 85% and 70% | 30 of 30, 19 of 20 (seed 2: 26 of 30, 16 of 20); every survivor caught, proved or asserted at unit level | signoff mutants (seed 2 figures from an earlier run) |
| register file area share | under 35% | 14.6% of standard-cell area (1,853.7 of 12,674.6 um^2) | tw-220-eco2, own check |
| register file one-cycle read slack at SS | at least 0 | +342.5 ps on the final extraction over 96 read-data registers | tw-220-eco2, own check |
| SLVT share | at most 32% | 22.36% (19,385 of 86,709 cells) | tw-220-eco2, own check |
| utilization | 54% at the starting floorplan | 58.2% routed | tw-220-eco2 |
| outline | 2:1, long side east-west | die 224.64 x 112.32 um, 2.000:1 | tw-220-eco2, own check |
| scan | 8 chains through every flop | 8 chains of 1,768 or 1,769 flops, shift simulation on the final netlist passes on all 8 | tw-220-eco2, own check |
| reset | no control output unknown after 64 cycles of reset, units idle | 0 of 50,912 checks failed, 94 of 94 gates open in reset | own check (Icarus, RTL) |
| register-file clock offset | at least 30 ps early at FF | 33.6 ps at least, on the final extraction | tw-220-eco2, own check `check-macro-clock` |
| clock-path transition | 80 ps in the SDC (set from the tree's design) | at most 63.4 ps at SS over 18,505 clock pins, both modes, on the final extraction | tw-220-eco2, own check |
| sign-off | SIGNOFF PASS at SS and FF | SIGNOFF PASS | tw-220-eco2 |

Every sign-off group ran on this design; none needed a stand-in. The
specification splits the 2.5% static IR limit into 2.1% for the block and
0.4% for the SoC grid. The sign-off command judges the block at 2.5%,
because it refuses a project value for a limit that the locked file already
sets (`limits.ir_drop_pct is already set, to another value, by an included
file`, signoff 1.6d, tried again on 2026-12-25), so that item stands in
`signoff/pending` as a `tool:` row and the own check `make check-ir-drop`
stands in for it. That check, with its own assumed activity, reads 1.92% and
1.81% on tw-220-eco2 and passes; sign-off read 1.976% and 1.873%. It once
read 3.23% and 3.01% while it loaded each register file's Liberty power
twice; it now reads back the current at each register file and fails on a
mismatch (scripts/README.rst).

What the closure did, each in its run record:

| class | state | record |
|---|---|---|
| register-file read | selects registered per byte slice, proved equal; +342.5 ps on the signed-off layout (grid-220: -71.9 ps) | runs/select-220.rst, runs/restitch-220.rst, runs/slice-220.rst |
| sub-bank multiplier | global placement had put the filter's cells on `sub_ram[0]`; with `sub_ram[0]` mirrored and outside the region's box, and the operand registers duplicated and the FFT's controls and twiddle product reworked in RTL, tw-220 met setup at global route | runs/slice-220.rst, runs/hist-220.rst, runs/sbox-220.rst, runs/tw-220.rst |
| sub-bank FFT twiddle | the constant multiply by 181 is a module of its own (f297752), met in tw-220 | runs/sbox-220.rst, runs/tw-220.rst |
| clock trunk detour, input hold, port skew | the ungated register tree arrives late (its registers 36 to 47 ps after the mean on tw-220's extraction), which set tw-220's worst setup path (-10.0 ps at sign-off), its port skew (44.7 ps) and its input hold; the ECO's clock step feeds the input capture leaves from one level up and puts the early output and scan-end registers behind a clock buffer: port skew 20.4 ps, hold and setup met. The tree's lateness at its cause (its entry set on placement parasitics while global routing detours its trunk) is left open | runs/hist-220.rst, runs/tw-220.rst, runs/eco-220.rst |
| tie fanout, wire-limited clock nets | tie cells repaired after global placement (43 slew violations gone), far clock loads buffered | runs/slice-220.rst |
| block share of the IR drop | own check `check-ir-drop` passes at 1.92% and 1.81% against 2.1% | scripts/README.rst, runs/sbox-220.rst |
| estimate correlation | per-layer values fitted; worst-100 gap at global route 49.2 to 21.0 ps; the base run's final extraction has no cut resistances and read setup 8.1 ps better than sign-off on tw-220; the second ECO round and its final report extract with them and read setup within 0.01 ps of sign-off | runs/rc-correlation-220.rst, runs/tw-220.rst, runs/eco-220.rst |
| routed-database ECO | round 1: clock step, 17 repair buffers, 54 resized, 73 hold buffers, 213 nets rerouted; with the tree's non-default rule taken off, its routing ends with 22 markers between new nets and unchanged neighbours. Round 2: 1 threshold-voltage swap and 4 hold buffers on an extraction with cut resistances, 301 nets rerouted around the markers, 0 markers | runs/eco-220.rst |
| hold buffers | 8,279 of 9,109 on scan hops between clock leaves in grid-220; chains restitched after the tree, 1,207 hold buffers in tw-220-eco2 | runs/hold-220.rst, runs/restitch-220.rst |

## Hand-off views

```
make views        # build/views: GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC func/shift
make trial-top    # eight instances on the views, ports timed against the budgets
```

`make views` runs the flow and both ECO rounds first, where they are not up
to date. The LEF, Liberty and SDC views are committed in `views/`; sign-off's
`rebuilt` check fails where a committed view differs from the one just built.
The GDS, netlist and SPEF are built only; doc/release.rst lists the release
run's checksums. doc/integration.rst says how to place, connect and time the
block.

## Open items

- IR limit of the block's share: `signoff/pending` row `pasilla_chz:ir`
  (`tool:`); the sign-off command refuses `[limits] ir_drop_pct = 2.1`, and
  the own check `make check-ir-drop` stands in (1.92% and 1.81%).
- Register clock tree lateness at its cause (design review, row 27): the
  latest registers arrive about 110 ps after the mean at SS; the ECO fixed
  only what it set (port skew, input hold, setup).
- The base run's final report extracts without cut resistances (design
  review, row 29); the second ECO round and its final report do.
- The second ECO round's stop after four marker rounds (FLW-0972) has not
  been seen to fail.
- Net names that Yosys derives from the RTL file's absolute path make the
  DEF, netlist and SPEF of builds in different folders differ in those
  names.
- Limitations of the design itself (filter droop and stopband of the
  96-tap prototype, typical-only register-file views, assumed register-file
  power): doc/release.rst.
