# Pasilla-CHZ

Pasilla-CHZ is a 16-channel oversampled polyphase channelizer for one receive
antenna path. It takes 307.2 MSps complex samples on an AXI4-Stream input and
delivers 16 channels of 19.2 MHz spacing, each through its own Farrow
fractional decimator, with up to two channels split again into eight 4.8 MHz
sub-channels. It runs on one 1228.8 MHz clock and is implemented in the ASAP7
PDK with OpenROAD-flow-scripts as one flat block with eight register-file
macros.

**Status: not signed off.** Run tw-220 (main's RTL, the flow of commit
78a0966) is routed to 0 detailed-router markers and went through a whole
`signoff run`: SIGNOFF OPEN, 24 groups pass, and what fails lies under the
pending rows: setup -10.0 ps on 5 endpoints, hold -2.4 ps at FF on `rst_n`,
port skew 44.7 ps against 40.7 ps and one slew pin at 0.3202 ns against
0.32 ns. The routed-database ECO (`make eco`) takes all four on its estimate
but its detailed routing stops at a scan-input pin without access point
(DRT-1231) and has not finished. The outline is frozen at 224.64 x 112.32 um.
See [Results](#results).

![Placement of run tw-220 by unit, with its legend](runs/tw-220-placement.png)

![Routed layout of run tw-220: signal wiring on M2 to M7, power straps in dark grey, M8 and M9 outlined, macros outlined in white](runs/tw-220-routing.png)

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the specification: units, arithmetic, configuration, reset, latency, floorplan and clocking |
| `doc/interface.rst` | what is seen at the ports and registers |
| `doc/design_review.rst` | the review table of the architecture plan |
| `doc/integration.rst` | notes for the top-level owner |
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
| `make eco` | the port-register clock, timing and slew ECO on the routed database (`flow/eco.tcl`, `flow/eco_clock.tcl`, variant `eco`); its detailed routing stops at a pin without access point and does not finish yet (runs/eco-220.rst); `make test-eco-limit` sees its 1% reroute stop fail |
| `make equiv` | formal proof that the Farrow register file equals the frozen one at its ports, and its failing copy |
| `make views` | hand-off views of the final layout into `build/views`: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, and SDC for func and shift |
| `make trial-top` | eight instances on the views in a trial top, timing one instance's ports against the budgets |
| `make signoff` | the whole flow from a clean checkout to GDS, then `signoff run` and the project's own checks |

## Results

Each figure names the run that produced it (`runs/` for flow runs, the
sign-off command's checks for the others). The last layout through a whole
`signoff run --record` is tw-220 (main's RTL of commit f297752, flow of
commit 78a0966, run from a worktree of commit bd7aac6): SIGNOFF OPEN, 24
groups pass, and slack, clocks and electrical fail under their pending rows
(runs/tw-220.rst, runs/signoff.csv). Nothing here is signed off.

| target (specification) | limit | measured | run |
|---|---|---|---|
| clock, setup | 1228.8 MHz (0.8138 ns) at SS with 5% OCV, 25 ps setup uncertainty | -10.0 ps at sign-off, 5 of 28,840 endpoints (Farrow stage, launched on the ungated register tree); flow extraction -1.9 ps | tw-220, signoff slack |
| clock, hold | met at SS and FF | -2.4 ps at FF on 4 endpoints from `rst_n` into `u_reset/pin_reset` | tw-220, signoff slack |
| slew and capacitance | Liberty and 0.32 ns | 1 pin at 0.3202 ns at SS (`u_farrow/u_history/place5210/A`); capacitance met | tw-220, signoff electrical |
| static IR drop | at most 2.5% per rail (block share 2.1%), 3 mW per macro, fed at the M9 pins | 1.976% at sign-off; own check 1.92% VDD, 1.81% VSS | tw-220, signoff ir and own check |
| DRC, LVS, routing | no marker beyond a stock block's classes | pass (DRC on sampled windows; LVS by traced connectivity); detailed router 0 markers | tw-220, signoff |
| frame interval, sustained input | 32 cycles | 32 cycles | bench, workload |
| latency, input to first-bank output | at most 180 cycles | 134 cycles | bench, workload |
| dropped beats | 0 | 0 | bench, workload |
| output beats in any 1,000 cycles | at most 570 | 479 | bench, workload |
| bit-exact against the model | every beat | 11 of 11 runs pass on RTL; gate-level simulation on both netlists of tw-220 passes (22 of 22 items) | signoff bench, gatesim |
| coverage, lines and branches | 90% | 100% and 100%, 885 lines and 385 branches (also in CI) | signoff coverage, tw-220 run |
| mutants caught | 85% and 70% | 30 of 30, 19 of 20 (seed 2: 26 of 30, 16 of 20); every survivor caught, proved or asserted at unit level | signoff mutants, tw-220 run (seed 2 figures from an earlier run) |
| register file area share | under 35% | 14.6% of standard-cell area (1,852.7 of 12,664.1 um^2) | tw-220, own check |
| register file one-cycle read slack at SS | at least 0 | +342.7 ps on the final extraction over 96 read-data registers (own check, passing; layout not signed off) | tw-220, own check |
| SLVT share | at most 32% | 22.32% (19,327 of 86,598 cells) | tw-220, own check |
| utilization | 54% at the starting floorplan | 58.2% routed | tw-220 |
| outline | 2:1, long side east-west | die 224.64 x 112.32 um, 2.000:1 | tw-220, own check |
| scan | 8 chains through every flop | 8 chains, shift simulation on the final netlist passes on all 8 | tw-220, own check |
| reset | no control output unknown after 64 cycles of reset, units idle | 0 of 50,912 checks failed, 94 of 94 gates open in reset | own check (Icarus, RTL) |
| register-file clock offset | at least 30 ps early at FF | 32.7 ps at least, on the final extraction (own check `check-macro-clock`) | tw-220, own check |
| clock-path transition | 80 ps in the SDC (set from the tree's design) | at most 62.7 ps at SS over 18,471 clock pins, both modes, on the final extraction | tw-220, own check |
| sign-off | SIGNOFF PASS at SS and FF | SIGNOFF OPEN: 24 groups pass; slack, clocks (port skew 44.7 ps against 40.7 ps) and electrical fail under pending rows (runs/signoff.csv) | tw-220 |

Every sign-off group ran on this design; none needed a stand-in. The
specification splits the 2.5% static IR limit into 2.1% for the block and
0.4% for the SoC grid. The sign-off command still judges the block at 2.5%,
because it refuses a project value for a limit that the locked file already
sets (`limits.ir_drop_pct is already set, to another value, by an included
file`), so that item stands in `signoff/pending` as a `tool:` row and the
own check `make check-ir-drop` stands in for it. That check, with its own
assumed activity, reads 1.92% and 1.81% on slice-220's placement and passes
(it read 3.23% and 3.01% while it loaded each register file's Liberty power
twice, since the analysis adds the set power to the Liberty power; it now
reads back the current at each register file and fails on a mismatch;
scripts/README.rst). On tw-220's routed layout it reads 1.92% and 1.81% and
passes, where sign-off read 1.976%. signoff 1.6d refused the project's value
again in this session.

What closure work stands, each in its run record:

| class | state | record |
|---|---|---|
| register-file read | selects registered per byte slice, proved equal; +436.3 ps at placement, no longer among the worst paths at global route | runs/select-220.rst, runs/restitch-220.rst, runs/slice-220.rst |
| sub-bank multiplier | global placement had put the filter's cells on `sub_ram[0]` (a region is spread over its bounding box, macros included) and legalization split a multiplier across the macro; with `sub_ram[0]` mirrored and outside the region's box, sbox-220 reads -38.1 ps at global route (hist-220: -175.9, slice-220: -140.3), the worst paths then in the sub-bank FFT; with the operand registers duplicated and the FFT's controls and twiddle product reworked in RTL, tw-220 meets setup at global route (+10.1 ps, TNS 0; hold -2.6 ps at an input register); not yet routed in detail | runs/slice-220.rst, runs/hist-220.rst, runs/sbox-220.rst, runs/tw-220.rst |
| sub-bank FFT twiddle | the constant multiply by 181 read +3.1 ps after placement in sbox-220 and -112.0 ps in dup-220 after an unrelated edit of the module; now a module of its own (f297752), met after repair at global route in tw-220 but -116.3 ps before it | runs/sbox-220.rst, runs/tw-220.rst |
| clock trunk detour, input hold, port skew | the ungated register tree arrives late: its registers sit 36 to 47 ps after the mean register arrival on tw-220's extraction and about 110 ps after the Farrow stage's gated tree, which sets the worst setup path, the port skew (44.7 ps) and the input hold; the entry of the tree is set on placement parasitics while global routing detours its trunk (hist-220: 310 um of guides for 70 um); the ECO's clock step takes the port registers alone; the cause is open | runs/hist-220.rst, runs/tw-220.rst |
| tie fanout, wire-limited clock nets | tie cells repaired after global placement (43 slew violations gone), far clock loads buffered | runs/slice-220.rst |
| block share of the IR drop | own check `check-ir-drop` passes at 1.92% and 1.81% on sbox-220's routed layout against 2.1%, after the double-counted register-file power was found | scripts/README.rst, runs/sbox-220.rst |
| estimate correlation | per-layer values fitted; worst-100 gap at global route 49.2 to 21.0 ps; the flow's final extraction has no cut resistances and reads setup 8.1 ps better than sign-off on tw-220 (-1.9 against -10.0 ps); not corrected | runs/rc-correlation-220.rst, runs/tw-220.rst |
| routed-database ECO | clock step on the extraction (port registers 44.4 to 18.8 ps from the mean, predicted), repair to +10.7 ps setup and +8.1 ps hold on its estimate, 213 nets to reroute; the detailed router reads about 1,100 markers after its first pass over the whole die and stops at scan-input pins of `stage[5]` flops without access point (DRT-1231), also with the swapped cells locked. The unchanged database read back by the router shows 564 spacing markers, all on clock nets with the tree's double-spacing rule, and 0 with the rule taken off; the ECO now takes it off before routing, not yet run whole | runs/eco-220.rst |
| hold buffers | 8,279 of 9,109 on scan hops between clock leaves; chains restitched after the tree | runs/hold-220.rst, runs/restitch-220.rst |
