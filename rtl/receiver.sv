// Receive side on clk_cir: sequencer, write formatter and feature unit
module receiver #(
  // The receive side does not depend on the lane count
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANES = 4
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk_cir,
  input  logic         clk_feat,
  input  logic         rst_cir_n,
  input  logic         cir_valid,
  input  logic         cir_first,
  input  logic         cir_last,
  input  logic [23:0]  cir_data,
  input  logic         arm_event,
  input  logic [144:0] arm_cfg,
  input  logic         track_done,
  input  logic         combine_done,
  input  logic [2:0]   pred_offset,
  input  logic [6:0]   pred_block,
  output logic [6:0]   feat_ready,
  output logic [1:0]   phase,
  output logic         tag,
  output logic [6:0]   cfg_blocks,
  output logic [25:0]  cfg_start_freq,
  output logic [15:0]  cfg_kp,
  output logic [15:0]  cfg_ki,
  output logic [15:0]  cfg_kt,
  output logic [15:0]  cfg_coupling,
  output logic [15:0]  cfg_gphi,
  output logic [15:0]  cfg_gomega,
  output logic [15:0]  cfg_gtau,
  output logic [10:0]  error_flags,
  output logic [3:0]   done_count,
  output logic [15:0]  fmt_sat,
  output logic [7:0]   bank_wr_csb,
  output logic         bank_wr_web,
  output logic [8:0]   bank_wr_addr,
  output logic [31:0]  bank_wr_data,
  output logic         feat_csb0,
  output logic         feat_web0,
  output logic [7:0]   feat_addr0,
  output logic [31:0]  feat_din0,
  // Only the preamble words are read back, and their bits 31:24 are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  feat_dout0
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic [144:0] snapshot;
  logic         packet_start;
  logic         start_pending;
  logic         aborted;
  logic [5:0]   frame_error;
  logic         window_dropped;
  logic         stream_done;
  logic         tap_valid;
  logic         tap_sts;
  logic [5:0]   tap_index;
  logic [23:0]  tap_data;

  sequencer u_sequencer (
    .clk_cir        (clk_cir),
    .rst_cir_n      (rst_cir_n),
    .arm_event      (arm_event),
    .arm_cfg        (arm_cfg),
    .frame_error    (frame_error),
    .window_dropped (window_dropped),
    .stream_done    (stream_done),
    .feat_ready     (feat_ready),
    .track_done     (track_done),
    .combine_done   (combine_done),
    .packet_start   (packet_start),
    .start_pending  (start_pending),
    .aborted        (aborted),
    .phase          (phase),
    .tag            (tag),
    .snapshot       (snapshot),
    .error_flags    (error_flags),
    .done_count     (done_count)
  );

  assign cfg_blocks = snapshot[6:0];
  assign cfg_start_freq = snapshot[32:7];
  assign cfg_kp = snapshot[48:33];
  assign cfg_ki = snapshot[64:49];
  assign cfg_kt = snapshot[80:65];
  assign cfg_coupling = snapshot[96:81];
  assign cfg_gphi = snapshot[112:97];
  assign cfg_gomega = snapshot[128:113];
  assign cfg_gtau = snapshot[144:129];

  write_formatter u_write_formatter (
    .clk_cir        (clk_cir),
    .rst_cir_n      (rst_cir_n),
    .cir_valid      (cir_valid),
    .cir_first      (cir_first),
    .cir_last       (cir_last),
    .cir_data       (cir_data),
    .phase          (phase),
    .tag            (tag),
    .cfg_blocks     (cfg_blocks),
    .packet_start   (packet_start),
    .start_pending  (start_pending),
    .aborted        (aborted),
    .frame_error    (frame_error),
    .window_dropped (window_dropped),
    .stream_done    (stream_done),
    .fmt_sat        (fmt_sat),
    .tap_valid      (tap_valid),
    .tap_sts        (tap_sts),
    .tap_index      (tap_index),
    .tap_data       (tap_data),
    .bank_wr_csb    (bank_wr_csb),
    .bank_wr_addr   (bank_wr_addr),
    .bank_wr_data   (bank_wr_data)
  );

  // Port 0 of a bank is only ever written from here
  assign bank_wr_web = 1'b0;

  feature_unit u_feature_unit (
    .clk_feat    (clk_feat),
    .rst_cir_n   (rst_cir_n),
    .tag         (tag),
    .tap_valid   (tap_valid),
    .tap_sts     (tap_sts),
    .tap_index   (tap_index),
    .tap_data    (tap_data),
    .tap_stored  (bank_wr_data[19:0]),
    .pred_offset (pred_offset),
    .pred_block  (pred_block),
    .feat_ready  (feat_ready),
    .feat_csb0   (feat_csb0),
    .feat_web0   (feat_web0),
    .feat_addr0  (feat_addr0),
    .feat_din0   (feat_din0),
    .ref_data    (feat_dout0[23:0])
  );

endmodule
