# Pasilla-CHZ

Pasilla-CHZ is a 16-channel oversampled polyphase channelizer for one receive
antenna path. It takes 307.2 MSps complex samples on an AXI4-Stream input and
delivers 16 channels of 19.2 MHz spacing, each through its own Farrow
fractional decimator, with up to two channels split again into eight 4.8 MHz
sub-channels. It runs on one 1228.8 MHz clock and is implemented in the ASAP7
PDK with OpenROAD-flow-scripts as one flat block of 224.64 x 112.32 um with
eight register-file macros.

**Status.** Release 1.2 (commit 789cd53, run scan-220) is signed off:
`signoff run signoff/pasilla_chz.toml --release` said SIGNOFF PASS on it
(runs/release-1.2.rst). Its layout is release 1.1's, rebuilt by main's
flow with `make eco` from an empty build folder (stopped once by a
session's end in the first ECO round and called again there); its final
netlist and its LEF and functional-mode Liberty and SDC views are
byte-identical to release 1.1's (runs/scan-220.rst). Sign-off now times
the scan enable: the shift mode leaves `scan_en` free, so its 400 ps input
budget and its paths to the 14,147 scan flops' SE pins and the 174 clock
gates' test enables are timed on the 5.0 ns test clock, with a worst setup
slack of +3,330.8 ps at SS and a worst hold slack of +66.4 ps at FF;
before, no sign-off mode timed them. The hand-off views add a shift-mode
timing model at each corner. The power at the workload's steady window is
90.76 mW against the goal of 100 mW. Release 1.1 is commit dcac94a and
release 1.0 commit 3f457f7; each release builds from its commit
(doc/release.rst).

The designed clock tree (issue 23, runs/clock-220.rst) is deferred: main's
tree stage is release 1.1's, and the designed tree's script
(`flow/clock_tree.tcl`) stays in the tree outside the build and runs with
the tree stage of commit c1ef62b.

<img src="runs/fold-220-nostep-routing.png" width="560" alt="Routed layout of releases 1.1 and 1.2 (run fold-220-nostep, whose netlist run scan-220 rebuilt): signal wiring on M2 to M7, power straps outlined, macros outlined in white">

## Targets and results

Release 1.2's figures are those of the sign-off record run on scan-220
(runs/scan-220.rst, runs/signoff.csv) and the project's own checks on the
same layout. Release 1.1's are those of its record run on fold-220-nostep
(runs/fold-220.rst); release 1.0's are in doc/release.rst.

| target (specification) | limit | release 1.1 (fold-220-nostep) | release 1.2 (scan-220) |
|---|---|---|---|
| clock, setup | 1228.8 MHz (0.8138 ns) at SS, 5% OCV, 25 ps uncertainty | +7.3 ps at SS; shift mode +4.19 ns | +7.3 ps at SS; shift mode +3.331 ns |
| clock, hold | met at SS and FF, 8 ps uncertainty | +7.1 ps at FF | +7.1 ps at FF |
| scan enable | 400 ps input budget; setup at SS and hold at FF on the 5.0 ns test clock | not timed in sign-off | +3,330.8 ps at SS, +66.4 ps at FF, over all 14,321 pins |
| port skew | within 40.7 ps of the mean register arrival | 34.8 ps at SS, 25.2 at TT, 20.6 at FF | 34.8 ps at SS, 25.2 at TT, 20.6 at FF |
| clock slew at registers | 60 ps at TT (sign-off), 80 ps on the clock path at every corner (SDC) | 58.2 ps at TT; 76.4 ps on the clock path at SS | 58.2 ps at TT; 76.4 ps on the clock path at SS |
| slew and capacitance | Liberty, and 0.32 ns | worst 0.3179 ns at SS; capacitance met | worst 0.3179 ns at SS; capacitance met |
| static IR drop | 2.5% per rail, of which the block's grid 2.1% | 1.332% on VDD, 1.274% on VSS | 1.332% on VDD, 1.274% on VSS |
| power, workload's steady window at TT | at most 100 mW (release 1.1) | 90.76 mW | 90.76 mW |
| DRC, LVS, routing | no marker beyond a stock block's classes | pass; 0 router markers | pass; 0 router markers |
| function | bit-exact against the model on every beat | 11 of 11 runs on RTL, gate-level simulation 22 of 22 | 11 of 11 runs on RTL, gate-level simulation 22 of 22 |
| frame interval, latency, dropped beats, output rate | 32 cycles, 180 cycles, 0, 570 beats per 1,000 cycles | 32, 134, 0, 479 | 32, 134, 0, 479 |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 28 of 30, 18 of 20 | 100%, 100%; 28 of 30, 18 of 20 |
| register-file read slack, area share | at least 0 at SS; under 35% | +330.7 ps; 14.8% | +330.7 ps; 14.8% |
| SLVT share | at most 32% | 22.16% | 22.16% |
| register-file clock lead | at least 30 ps at FF | 34.6 ps | 34.6 ps |
| outline | 2:1, long side east to west | 224.64 x 112.32 um, 58.3% utilization, 86,211 placed cells | 224.64 x 112.32 um, 58.3% utilization, 86,211 placed cells |

## Closed and open

Closed for release 1.2: the scan enable is timed in sign-off (issue 29,
runs/scan-220.rst). The shift mode leaves `scan_en` free, the own check
`check-scan-enable` fails where a pin that `scan_en` reaches is timed in no
sign-off mode or misses (and fails on the constraints as they were), the
views add a shift-mode timing model at each corner, and the integration
notes' port budget table gives `scan_en`'s row. The layout is release
1.1's, rebuilt from an empty build folder by `make eco` with the same
final netlist (design review row 58).

Closed for release 1.1: the new lock (the block is judged at its 2.1% IR
share, so the stand-in drop check is retired), the steady power window and
its goal, the power table of release 1.0 and of release 1.1's layout
(runs/power-220.rst), the gated RTL with its proofs and unit checks (`make
equiv`, `make unit`), the gates in front of the register-file clock pins,
the tree stage's repair of clock pins that the tree builder drops (`make
test-clock-pins`), the routing hot spots of the gated RTL (run fold-220),
and the ECO without the port-register clock step: sign-off read the routed
base layout within the port skew limit and with no hold miss at an input,
and the final layout passes. The ECO now repairs the clock tree's slew,
gives the nets that its repair changes their wire capacitance back before
judging them, and ends with a third round that reroutes only its own
changes. A clock-tree report by corner (`make -f scripts/checks.mk
clock-tree-report`) measures skew, insertion delay, port skew, the register
files' lead and the tree's power. The design review table
(doc/design_review.rst, rows 31 to 47) gives each finding's test or run.

Open:

- The designed clock tree (issue 23), deferred. At global route trial g
  reads 93.9 ps of skew and 352.9 ps of insertion delay at SS, against
  its targets of 50 and 340 ps on the final extraction, a register-file
  lead of 20.0 ps at FF (30 needed) and 7.21 mW of tree power (target
  7.0); not routed (runs/clock-220.rst). Release 1.1's tree, which main
  builds, has 101.5 ps of skew and insertion delays of 321.3 to 422.8 ps
  at SS on its final extraction, so `check-clock-tree` fails on it and is
  not among the own checks.
- Mutant survivors in sign-off's default draw (28 of 30 and 18 of 20
  caught). A register-file write gate's enable stuck at 1 changes only
  clock power, and the held-open copy of `make equiv`'s RAM proof catches
  it. A history word written in reset is caught by the history unit test.
  An inverted clock at the FFT's gate, which in zero-delay simulation only
  moves its registers to the other edge, fails the clock gate unit test
  (`make -C tests/unit/gates`).
- Limitations of the design itself (filter droop and stopband of the
  96-tap prototype, typical-only register-file views, assumed register-file
  array power, register-file bus pins that sign-off's power leaves out):
  doc/release.rst and runs/power-220.rst.

## Build and test

The test command is:

```
make ci
```

It runs `.ci/run`, which installs what is missing and then runs the model
self-tests and review cases, regenerates the coefficient tables and vectors
and fails if they differ, runs the formal proofs (`make equiv`), runs
`signoff run signoff/pasilla_chz.toml --only lock,design,bench,coverage,mutants`,
takes the flow through global placement with its own checks and
`signoff run --early`, and runs the floorplan check with its failure cases.

| command | what it does |
|---|---|
| `make signoff` | the whole flow from a clean checkout to GDS and the hand-off views, then `signoff run` and the own checks |
| `make bench`, `make unit`, `make equiv`, `make lint` | the locked testbench on the RTL, the unit tests, the formal proofs, Verilator lint |
| `make synth` to `make final`, `make flow-grt`, `make eco`, `make views` | flow stages into `build/flow`, the routed-database ECO, and the views into `build/views`; a stage reruns only when the content of its inputs changes |
| `make test-clock-pins`, `make test-eco-limit`, `make test-eco2-limit`, `make test-check-floorplan` | the flow's own stops, each run on a bad input that must stop it |
| `make own-checks`, `make -f scripts/checks.mk power-table` | the project's own checks (scripts/README.rst), and the power split by unit, class and clock gate |

The project needs the installed sign-off command `signoff` (1.6d), which
gives every verdict here, OpenROAD-flow-scripts in `$FLOW_HOME` with the
asap7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout,
Verilator 5, Icarus Verilog, SymbiYosys with z3, and Python 3 with NumPy.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the specification |
| `doc/interface.rst` | what is seen at the ports and registers |
| `doc/integration.rst` | notes for the top-level owner, on release 1.1's views |
| `doc/design_review.rst` | the review table, with each finding's test or run |
| `doc/release.rst` | release notes: figures, checksums, known limitations |
| `runs/README.rst` | every implementation run, and the closure history of release 1.0 |
