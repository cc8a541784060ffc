{
 "top": "pasilla_chz",
 "files": [
  "rtl/channel_router.v",
  "rtl/clock_gate.v",
  "rtl/config_regs.v",
  "rtl/farrow_history.v",
  "rtl/farrow_history_select.v",
  "rtl/farrow_stage.v",
  "rtl/fft16.v",
  "rtl/fft16_butterfly.v",
  "rtl/fft16_multiplier.v",
  "rtl/fft16_position.v",
  "rtl/fft16_rotator.v",
  "rtl/fft16_twiddle.v",
  "rtl/fft8.v",
  "rtl/fft8_twiddle.v",
  "rtl/fraction_multiplier.v",
  "rtl/input_capture.v",
  "rtl/output_merge.v",
  "rtl/ram_clock_gate.v",
  "rtl/reset_leaf.v",
  "rtl/reset_tree.v",
  "rtl/sample_buffer.v",
  "rtl/sub_bank.v",
  "rtl/sub_coefficients.v",
  "rtl/sub_filter.v",
  "rtl/sub_ram.v",
  "rtl/tap_coefficients.v",
  "rtl/tap_ram.v",
  "rtl/tap_stage.v",
  "rtl/pasilla_chz.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8138,
   "target_ns": 0.8138
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "pasilla_chz_tb",
  "files": [
   "tb/pasilla_chz_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=config",
   "+test=fresh",
   "+test=fullscale",
   "+test=rate_limits",
   "+test=slot_b",
   "+test=reset",
   "+test=reset_edges +start_cycles=2000 +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
   "+test=spacing",
   "+test=random",
   "+test=review"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/pasilla_chz_model.py",
 "macros": [
  "fakeregfile_32x46",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/pasilla_chz.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
