{
 "top": "sts_combiner",
 "files": [
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_mux.sv",
  "rtl/clock_delay.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_512x32.sv",
  "rtl/sram_256x32.sv",
  "rtl/clock_reset.sv",
  "rtl/ahb_slave.sv",
  "rtl/config_receiver.sv",
  "rtl/status_sender.sv",
  "rtl/sequencer.sv",
  "rtl/write_formatter.sv",
  "rtl/feature_unit.sv",
  "rtl/receiver.sv",
  "rtl/track_multiplier.sv",
  "rtl/cordic_vector.sv",
  "rtl/cordic_rotate.sv",
  "rtl/timing_divider.sv",
  "rtl/smoother.sv",
  "rtl/backward_pass.sv",
  "rtl/rotator.sv",
  "rtl/tracker.sv",
  "rtl/lane_table.sv",
  "rtl/read_scheduler.sv",
  "rtl/port0_blank.sv",
  "rtl/combiner_lane.sv",
  "rtl/lane_sum.sv",
  "rtl/result_output.sv",
  "rtl/packet_counters.sv",
  "rtl/combiner.sv",
  "rtl/sts_combiner.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_cir",
   "period_ns": 12.0192,
   "target_ns": 12.0192
  },
  {
   "port": "hclk",
   "period_ns": 26.0417,
   "target_ns": 26.0417
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sts_combiner_tb",
  "files": [
   "tb/models/sky130_fd_sc_hd__mux2_2.v",
   "tb/models/sky130_fd_sc_hd__clkdlybuf4s50_1.v",
   "tb/models/sky130_fd_sc_hd__sdlclkp_4.sv",
   "tb/result_stream_checker.sv",
   "tb/sts_combiner_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=cases +files=packet64,ppm_plus40,ppm_minus40",
   "+test=cases +files=short_packets,saturation,edges",
   "+test=cases +files=framing,arming,spacing",
   "+test=backpressure +files=short_packets,saturation +seed=3",
   "+test=backpressure +files=short_packets,arming +seed=7",
   "+test=reset_core +seed=1",
   "+test=reset_core +seed=2",
   "+test=reset_ahb +seed=3",
   "+test=reset_both +seed=4",
   "+test=ahb",
   "+test=test_mode +files=packet64"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/sts_model.py",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "combine_tap_rate",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}