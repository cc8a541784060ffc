# Pasilla-CHZ

Pasilla-CHZ is a 16-channel oversampled polyphase channelizer for one receive
antenna path. It takes 307.2 MSps complex samples on an AXI4-Stream input and
delivers 16 channels of 19.2 MHz spacing, each through its own Farrow
fractional decimator, with up to two channels split again into eight 4.8 MHz
sub-channels. It runs on one 1228.8 MHz clock and is implemented in the ASAP7
PDK with OpenROAD-flow-scripts as one flat block of 224.64 x 112.32 um with
eight register-file macros.

**Status.** Release 1.0 (commit 3f457f7, tag `v1.0`, run tw-220-eco2) is
signed off: `signoff run signoff/pasilla_chz.toml --release` said SIGNOFF
PASS on it. Release 1.1, which must bring the power at the workload from
125.19 mW to at most 100 mW over the workload's steady window, is in
progress on main and not signed off. Its RTL gates the register files'
clocks by their read and write enables and the Farrow stage's rarely
written registers by their writes. Its layout, run fold-220, routes with 0
markers in 11 passes now that the Farrow history word gates and the output
FIFO entry gates drive their leaf buffers without the tree builder's root
buffer (runs/fold-220.rst). Its routed-database ECO is not finished: the
first round ends with 251 markers, and the second round's routing was at
865 markers after its second pass when the session ended. No layout of release 1.1 has a sign-off run yet, and
`signoff/pending` holds the power goal.

<img src="runs/tw-220-eco2-routing.png" width="560" alt="Routed layout of release 1.0 (run tw-220-eco2): signal wiring on M2 to M7, power straps outlined, macros outlined in white">

## Targets and results

The figures are those of release 1.0's release run on tw-220-eco2 at commit
3f457f7 (runs/release-1.0.rst, doc/release.rst), apart from the power in the
steady window, which `signoff run --only power` measured on the same layout
with main's configuration (run so-power-base, runs/power-220.rst).

| target (specification) | limit | release 1.0 (tw-220-eco2) |
|---|---|---|
| clock, setup | 1228.8 MHz (0.8138 ns) at SS, 5% OCV, 25 ps uncertainty | +4.5 ps at SS; shift mode +4.19 ns |
| clock, hold | met at SS and FF, 8 ps uncertainty | +5.1 ps at FF |
| port skew | within 40.7 ps of the mean register arrival | 22.4 ps at most over SS, TT and FF |
| slew and capacitance | Liberty, and 0.32 ns | worst 0.3154 ns at SS; capacitance met |
| static IR drop | 2.5% per rail, of which the block's grid 2.1% | 1.976% on VDD, 1.873% on VSS (judged at 2.5% then) |
| power, workload's steady window at TT | at most 100 mW (release 1.1) | 125.19 mW, of which the register files 78.1 mW |
| DRC, LVS, routing | no marker beyond a stock block's classes | pass; 0 router markers |
| function | bit-exact against the model on every beat | 11 of 11 runs on RTL, gate-level simulation 22 of 22 |
| frame interval, latency, dropped beats, output rate | 32 cycles, 180 cycles, 0, 570 beats per 1,000 cycles | 32, 134, 0, 479 |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100%, 100%; 30 of 30, 19 of 20 |
| register-file read slack, area share | at least 0 at SS; under 35% | +342.5 ps; 14.6% |
| SLVT share | at most 32% | 22.36% |
| register-file clock lead | at least 30 ps at FF | 33.6 ps |
| outline | 2:1, long side east to west | 224.64 x 112.32 um, 58.2% utilization |

## Closed and open

Closed for release 1.1 on main: the new lock (the block is judged at its
2.1% IR share, so the stand-in drop check is retired), the steady power
window and its goal, the power table of release 1.0 (runs/power-220.rst),
the gated RTL with its proofs and unit checks (`make equiv`, `make unit`),
the clock step for gated register-file clocks, a clock-tree report by
corner (`make -f scripts/checks.mk clock-tree-report`), the tree stage's
repair of clock pins that the tree builder drops, with its test (`make
test-clock-pins`), and four findings of release 1.0's review: netlist names
free of the checkout path (a clone in another folder gave the same netlist,
placement, tree and global-route DEF byte for byte), the base run's
extraction with cut resistances, the second ECO round's stop seen to fail,
and the clock-net spacing loss measured (runs/eco-221.rst). The routing
hot spots of the gated RTL are closed at the tree stage (run fold-220,
design review row 41). The design review table (doc/design_review.rst,
rows 31 to 42) gives each finding's test or run.

Open:

- `pasilla_chz:goals:power_mw` in `signoff/pending`: no layout of release
  1.1 is signed off, so the goal stands at release 1.0's 125.19 mW.
- The ECO on fold-220 (design review row 42): with its slew margin the
  first round buffered 27 read-select nets across the Farrow register file
  and left 932 markers there. Slew is now repaired to the limit (one net
  was over it): the first round changed 160 nets and ended with 251
  markers spread over the block (release 1.0: 22). The second round on
  those, the final layout, its sign-off and the power at sign-off are still
  to come.
- The register tree at its cause (design review rows 27 and 33): on
  fold-220's base extraction, before the ECO, the port registers lie
  within 33.8 ps of the mean arrival at SS (limit 40.7 ps; tw-220: 44.7 ps)
  and the register files lead by at least 34.6 ps at FF, but no sign-off
  run has judged a layout without the ECO's port-register clock step, so
  the step stays.
- The final DEF and netlist of a fresh clone have not been compared with
  main's: the global route stage's database differs from run to run in its
  internal ids (not in its DEF), and no second detailed route was run.
- The ECO still takes the clock tree's non-default rule off before routing
  (61 ruled clock shapes of tw-220-eco2 closer than the rule).
- A new mutant survivor in the default draw, a register-file write gate's
  enable stuck at 1, changes only clock power; the held-open copy of
  `make equiv`'s RAM proof catches it.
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
| `doc/integration.rst` | notes for the top-level owner, on release 1.0's views |
| `doc/design_review.rst` | the review table, with each finding's test or run |
| `doc/release.rst` | release notes: figures, checksums, known limitations |
| `runs/README.rst` | every implementation run, and the closure history of release 1.0 |
