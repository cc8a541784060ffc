# Pasilla-CHZ

Pasilla-CHZ is a 16-channel oversampled polyphase channelizer for one receive
antenna path. It takes 307.2 MSps complex samples on an AXI4-Stream input and
delivers 16 channels of 19.2 MHz spacing, each through its own Farrow
fractional decimator, with up to two channels split again into eight 4.8 MHz
sub-channels. It runs on one 1228.8 MHz clock and is implemented in the ASAP7
PDK with OpenROAD-flow-scripts as one flat block with eight register-file
macros.

**Status: not signed off.** The Farrow register file's read, which held
grid-220 (the last layout through a whole sign-off run) at -71.9 ps, now
registers its one-hot selects once per byte slice (proved equal at its ports,
`make equiv`) and stands at +436.3 ps on placement parasitics in run
slice-220. That run's global route reads -140.3 ps in a multiplier of the
sub-bank filter, whose global-route parasitics lie far above the placement
estimate; it is being routed at this landing. The outline is frozen at
224.64 x 112.32 um. See [Results](#results).

![Placement of run grid-220 by unit, with its legend](runs/grid-220-placement.png)

![Routed layout of run grid-220: signal wiring on M2 to M7, M5 to M7 power straps in dark grey, M8 and M9 outlined, macros outlined in white](runs/grid-220-routing.png)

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
| `make eco` | the timing and slew ECO on the routed database (`flow/eco.tcl`, variant `eco`); its routing does not finish yet (runs/eco-220.rst) |
| `make equiv` | formal proof that the Farrow register file equals the frozen one at its ports, and its failing copy |
| `make views` | hand-off views of the final layout into `build/views`: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, and SDC for func and shift |
| `make trial-top` | eight instances on the views in a trial top, timing one instance's ports against the budgets |
| `make signoff` | the whole flow from a clean checkout to GDS, then `signoff run` and the project's own checks |

## Results

Each figure names the run that produced it (`runs/` for flow runs, the
sign-off command's checks for the others). The last layout through a whole
`signoff run` is sbox-220 (flow and floorplan of commit 32ba36f, the RTL
before the sub-bank rework): SIGNOFF FAIL, 25 groups pass, and slack,
clocks and electrical fail (runs/sbox-220.rst). Main's RTL (commit f297752)
meets setup at global route in run tw-220 but has not been routed in detail,
so nothing here is signed off.

| target (specification) | limit | measured | run |
|---|---|---|---|
| clock, setup | 1228.8 MHz (0.8138 ns) at SS with 5% OCV, 25 ps setup uncertainty | -27.7 ps at sign-off, 33 of 28,678 endpoints (Farrow stage, sub-bank FFT); tw-220: +10.1 ps at global route | sbox-220, signoff slack |
| clock, hold | met at SS and FF | -19.2 ps at FF on 38 `s_axis` capture endpoints, -1.4 ps at SS on `rst_n` | sbox-220, signoff slack |
| slew and capacitance | Liberty and 0.32 ns | 11 pins at 0.3247 ns at FF in the Farrow stage; capacitance met | sbox-220, signoff electrical |
| static IR drop | at most 2.5% per rail (block share 2.1%), 3 mW per macro, fed at the M9 pins | 1.98% at sign-off; own check 1.92% VDD, 1.81% VSS | sbox-220, signoff ir and own check |
| DRC, LVS, routing | no marker beyond a stock block's classes | pass (DRC on sampled windows; LVS by traced connectivity); detailed router 0 markers | sbox-220, signoff |
| frame interval, sustained input | 32 cycles | 32 cycles | bench, workload |
| latency, input to first-bank output | at most 180 cycles | 134 cycles | bench, workload |
| dropped beats | 0 | 0 | bench, workload |
| output beats in any 1,000 cycles | at most 570 | 479 | bench, workload |
| bit-exact against the model | every beat | 11 of 11 runs pass on RTL; gate-level simulation on both netlists of sbox-220 passes (22 of 22 items) | signoff bench, gatesim |
| coverage, lines and branches | 90% | 100% and 100%, 867 lines and 381 branches (also in CI) | signoff coverage |
| mutants caught | 85% and 70% | 30 of 30, 19 of 20 (seed 2: 26 of 30, 16 of 20); every survivor caught, proved or asserted at unit level | signoff mutants |
| register file area share | under 35% | 14.6% of standard-cell area (1,850.3 of 12,660.4 um^2) | sbox-220, own check |
| register file one-cycle read slack at SS | at least 0 | +357.8 ps on the final extraction over 96 read-data registers (own check, passing; layout not signed off) | sbox-220, own check |
| SLVT share | at most 32% | 22.01% (19,076 of 86,674 cells) | sbox-220, own check |
| utilization | 54% at the starting floorplan | 58.2% routed | sbox-220 |
| outline | 2:1, long side east-west | die 224.64 x 112.32 um, 2.000:1 | sbox-220, own check |
| scan | 8 chains through every flop | 8 chains, shift simulation on the final netlist passes on all 8 | sbox-220, own check |
| reset | no control output unknown after 64 cycles of reset, units idle | 0 of 50,912 checks failed, 94 of 94 gates open in reset | own check (Icarus, RTL) |
| register-file clock offset | at least 30 ps early at FF | 28.9 to 56.9 ps on the clock tree step's estimate (`tap_ram[4]` 1.1 ps short) | sbox-220, clock-tree step |
| clock-path transition | 80 ps in the SDC (set from the tree's design) | at most 62.9 ps at SS over 18,336 clock pins, both modes, on the final extraction | sbox-220, own check |
| sign-off | SIGNOFF PASS at SS and FF | SIGNOFF FAIL: 25 groups pass; slack, clocks (port skew 46.0 ps against 40.7 ps) and electrical fail (runs/signoff.csv) | sbox-220 |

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
scripts/README.rst). On sbox-220's routed layout it reads 1.92% and 1.81% and passes.

What closure work stands, each in its run record:

| class | state | record |
|---|---|---|
| register-file read | selects registered per byte slice, proved equal; +436.3 ps at placement, no longer among the worst paths at global route | runs/select-220.rst, runs/restitch-220.rst, runs/slice-220.rst |
| sub-bank multiplier | global placement had put the filter's cells on `sub_ram[0]` (a region is spread over its bounding box, macros included) and legalization split a multiplier across the macro; with `sub_ram[0]` mirrored and outside the region's box, sbox-220 reads -38.1 ps at global route (hist-220: -175.9, slice-220: -140.3), the worst paths then in the sub-bank FFT; with the operand registers duplicated and the FFT's controls and twiddle product reworked in RTL, tw-220 meets setup at global route (+10.1 ps, TNS 0; hold -2.6 ps at an input register); not yet routed in detail | runs/slice-220.rst, runs/hist-220.rst, runs/sbox-220.rst, runs/tw-220.rst |
| sub-bank FFT twiddle | the constant multiply by 181 read +3.1 ps after placement in sbox-220 and -112.0 ps in dup-220 after an unrelated edit of the module; now a module of its own (f297752), met after repair at global route in tw-220 but -116.3 ps before it | runs/sbox-220.rst, runs/tw-220.rst |
| clock trunk detour, input hold | the ungated register tree's root was routed through 310 um of guides for 70 um in hist-220, its registers up to 48 ps later on global-route parasitics than on the estimate; input hold at `u_capture` -22.2 ps there, met in sbox-220 (+8.0 ps); open | runs/hist-220.rst |
| tie fanout, wire-limited clock nets | tie cells repaired after global placement (43 slew violations gone), far clock loads buffered | runs/slice-220.rst |
| block share of the IR drop | own check `check-ir-drop` passes at 1.92% and 1.81% on sbox-220's routed layout against 2.1%, after the double-counted register-file power was found | scripts/README.rst, runs/sbox-220.rst |
| estimate correlation | per-layer values fitted; worst-100 gap at global route 49.2 to 21.0 ps | runs/rc-correlation-220.rst |
| routed-database ECO | 317 nets rerouted instead of 6,146; routing stops at pins without access point | runs/eco-220.rst |
| hold buffers | 8,279 of 9,109 on scan hops between clock leaves; chains restitched after the tree | runs/hold-220.rst, runs/restitch-220.rst |
