include = "signoff/pasilla_chz.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/pasilla_chz/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pasilla_chz/eco3/6_final.odb"
gds = "build/flow/results/asap7/pasilla_chz/eco3/6_final.gds"

# Register files, with the project's own simulation models
[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["sim/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/macros/fakeregfile_64x64.v"]

# Power at the workload, judged over its steady window: from the clock edge
# that ends cycle 92 of the workload run, the boundary of frame 0 at which
# the configuration packet (its tlast beat in cycle 89) becomes active, to
# the edge that ends cycle 3452, which takes the last sample beat (frame
# 105's boundary): 3,360 cycles, edges at (cycle + 1.5) x 0.8138 ns
# (specification, Power). The run's last 1,115 cycles, idle input and
# drain, are left out.
[power]
from_ns = 76.09
to_ns = 2810.46

# Release 1.1: at most 100 mW at the workload, typical corner
[[goal]]
figure = "power_mw"
max = 100.0

# Clock port, driven like the data inputs
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[mode]]
name = "func"
sdc = ["constraints/pasilla_chz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pasilla_chz.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the chains after global placement"

# Committed hand-off views, rebuilt by make views from the final layout
[[rebuilt]]
committed = "views/pasilla_chz.lef"
built = "build/views/pasilla_chz.lef"

[[rebuilt]]
committed = "views/pasilla_chz_*.lib"
built = "build/views/pasilla_chz_*.lib"

[[rebuilt]]
committed = "views/pasilla_chz_*.sdc"
built = "build/views/pasilla_chz_*.sdc"
