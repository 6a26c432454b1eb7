// Tracking datapath on clk_trk. The smoother runs the forward loops while the
// windows arrive, and once the last block is filtered in TRACK the backward
// pass and the rotator fill the lane tables. The two passes never overlap, so
// they share one multiplier. A change of the packet tag restarts every unit,
// because the clock may have stopped anywhere in the previous packet.
module tracker #(
  parameter int LANES = 4
) (
  input  logic                     clk_trk_gated,
  input  logic                     rst_trk_n,
  input  logic [1:0]               phase,
  input  logic                     tag,
  input  logic [6:0]               cfg_blocks,
  input  logic [25:0]              cfg_start_freq,
  input  logic [15:0]              cfg_kp,
  input  logic [15:0]              cfg_ki,
  input  logic [15:0]              cfg_kt,
  input  logic [15:0]              cfg_coupling,
  input  logic [15:0]              cfg_gphi,
  input  logic [15:0]              cfg_gomega,
  input  logic [15:0]              cfg_gtau,
  input  logic [6:0]               feat_ready,
  output logic                     feat_csb1,
  output logic [7:0]               feat_addr1,
  input  logic [31:0]              feat_dout1,
  output logic                     state_csb0,
  output logic                     state_web0,
  output logic [7:0]               state_addr0,
  output logic [31:0]              state_din0,
  output logic                     state_csb1,
  output logic [7:0]               state_addr1,
  input  logic [31:0]              state_dout1,
  output logic [2:0]               pred_offset,
  output logic [6:0]               pred_block,
  output logic                     track_done,
  output logic                     lt_we,
  output logic [$clog2(LANES)-1:0] lt_lane,
  output logic [5-$clog2(LANES):0] lt_index,
  output logic [34:0]              lt_data,
  output logic [25:0]              freq_est
);

  localparam logic [1:0] TRACK = 2'd2;

  logic               tag_q;
  logic               tag_seen;
  logic               restart;
  logic               in_track;
  logic               forward_done;
  logic               backward_active;
  logic signed [26:0] forward_a;
  logic signed [16:0] forward_b;
  logic signed [26:0] backward_a;
  logic signed [16:0] backward_b;
  logic signed [26:0] operand_a;
  logic signed [43:0] product;
  logic               rotate;
  logic [5:0]         rotate_block;
  logic [15:0]        phi_s_high;
  logic signed [15:0] tau_s;

  // Packet start and phase, sampled from clk_cir registers
  always_ff @(posedge clk_trk_gated or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      tag_q <= 1'b0;
      tag_seen <= 1'b0;
      in_track <= 1'b0;
    end else begin
      tag_q <= tag;
      tag_seen <= tag_q;
      in_track <= phase == TRACK;
    end
  end

  assign restart = tag_q != tag_seen;

  // State memory port 0 only writes
  assign state_web0 = 1'b0;

  smoother u_smoother (
    .clk_trk_gated  (clk_trk_gated),
    .rst_trk_n      (rst_trk_n),
    .restart        (restart),
    .cfg_blocks     (cfg_blocks),
    .cfg_start_freq (cfg_start_freq),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_kt         (cfg_kt),
    .cfg_coupling   (cfg_coupling),
    .feat_ready     (feat_ready),
    .feat_csb1      (feat_csb1),
    .feat_addr1     (feat_addr1),
    .feat_dout1     (feat_dout1),
    .state_csb0     (state_csb0),
    .state_addr0    (state_addr0),
    .state_din0     (state_din0),
    .pred_offset    (pred_offset),
    .pred_block     (pred_block),
    .forward_done   (forward_done),
    .mult_a         (forward_a),
    .mult_b         (forward_b),
    .product        (product)
  );

  backward_pass u_backward (
    .clk_trk_gated (clk_trk_gated),
    .rst_trk_n     (rst_trk_n),
    .restart       (restart),
    .in_track      (in_track),
    .forward_done  (forward_done),
    .cfg_blocks    (cfg_blocks),
    .cfg_gphi      (cfg_gphi),
    .cfg_gomega    (cfg_gomega),
    .cfg_gtau      (cfg_gtau),
    .state_csb1    (state_csb1),
    .state_addr1   (state_addr1),
    .state_dout1   (state_dout1),
    .active        (backward_active),
    .mult_a        (backward_a),
    .mult_b        (backward_b),
    .operand_a     (operand_a),
    .product       (product),
    .rotate        (rotate),
    .rotate_block  (rotate_block),
    .phi_s_high    (phi_s_high),
    .tau_s         (tau_s),
    .freq_est      (freq_est)
  );

  track_multiplier u_multiplier (
    .clk_trk_gated (clk_trk_gated),
    .rst_trk_n     (rst_trk_n),
    .a             (backward_active ? backward_a : forward_a),
    .b             (backward_active ? backward_b : forward_b),
    .operand_a     (operand_a),
    .product       (product)
  );

  rotator #(
    .LANES (LANES)
  ) u_rotator (
    .clk_trk_gated (clk_trk_gated),
    .rst_trk_n     (rst_trk_n),
    .restart       (restart),
    .rotate        (rotate),
    .block         (rotate_block),
    .phi_s_high    (phi_s_high),
    .tau_s         (tau_s),
    .lt_we         (lt_we),
    .lt_lane       (lt_lane),
    .lt_index      (lt_index),
    .lt_data       (lt_data),
    .track_done    (track_done)
  );

endmodule
