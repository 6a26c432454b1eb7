// Fixed-gain backward pass from block N-1 down to 0, one block per four cycles.
// Each slot reads the block's words in the order phi_f, {tau_p, tau_f},
// omega_f, phi_p. The gain products share the tracker multiplier, the phase
// product in beat 1, the timing product in beat 2 and the frequency product in
// beat 0 of the next slot. A tail slot without reads finishes block 0, and each
// smoothed phase and delay goes to the rotator at the start of the next slot.
module backward_pass (
  input  logic               clk_trk_gated,
  input  logic               rst_trk_n,
  input  logic               restart,
  input  logic               in_track,
  input  logic               forward_done,
  input  logic [6:0]         cfg_blocks,
  input  logic [15:0]        cfg_gphi,
  input  logic [15:0]        cfg_gomega,
  input  logic [15:0]        cfg_gtau,
  output logic               state_csb1,
  output logic [7:0]         state_addr1,
  input  logic [31:0]        state_dout1,
  output logic               active,
  output logic signed [26:0] mult_a,
  output logic signed [16:0] mult_b,
  input  logic signed [26:0] operand_a,
  input  logic signed [43:0] product,
  output logic               rotate,
  output logic [5:0]         rotate_block,
  output logic [15:0]        phi_s_high,
  output logic signed [15:0] tau_s,
  output logic [25:0]        freq_est
);

  logic               finished;
  logic [23:0]        phi_s;
  logic [1:0]         beat;
  logic [6:0]         block;
  logic               tail;
  logic               first;
  logic               second;
  logic [31:0]        state_word;
  logic signed [25:0] omega_s;
  logic signed [15:0] tau_p_next;

  logic signed [23:0] d_phi;
  logic signed [16:0] d_tau;
  logic signed [26:0] d_omega;
  logic [23:0]        phi_smoothed;
  logic signed [17:0] tau_sum;
  logic signed [15:0] tau_smoothed;
  logic signed [27:0] omega_sum;
  logic signed [25:0] omega_smoothed;

  // The tail slot has block -1
  assign tail = block[6];

  // Reads in word order 0, 2, 1, 3
  assign state_csb1 = !(active && !tail);
  assign state_addr1 = {block[5:0], beat[0], beat[1]};

  // Rotator hand-over of the previous slot's block
  assign phi_s_high = phi_s[23:8];
  assign rotate = active && (beat == 2'd0) && !first;
  assign rotate_block = block[5:0] + 6'd1;

  // Differences to the smoothed state of block b+1
  assign d_phi = phi_s - state_word[23:0];
  assign d_tau = 17'(tau_s) - 17'(tau_p_next);
  assign d_omega = 27'(omega_s) - 27'(signed'(state_word[25:0]));

  // Multiplier operands. Block N-1 has no successor, so its gains are zero.
  // Its phase difference is zeroed as well because the capture register does
  // not hold a word of this pass yet.
  always_comb begin
    case (beat)
      2'd1: begin
        mult_a = first ? 27'sd0 : 27'(d_phi);
        mult_b = first ? 17'sd0 : {1'b0, cfg_gphi};
      end
      2'd2: begin
        mult_a = 27'(d_tau);
        mult_b = first ? 17'sd0 : {1'b0, cfg_gtau};
      end
      default: begin
        mult_a = d_omega;
        mult_b = second ? 17'sd0 : {1'b0, cfg_gomega};
      end
    endcase
  end

  // Smoothed state. omega_f(b) has left the capture register by the time
  // its product is ready, so it is rebuilt as omega_s(b+1) - d_omega from the
  // multiplier's operand register.
  assign phi_smoothed = state_word[23:0] + product[39:16];
  assign tau_sum = 18'(signed'(state_word[15:0])) + 18'(signed'(product[32:16]));
  assign tau_smoothed = (tau_sum[17:15] == {3{tau_sum[17]}}) ? tau_sum[15:0] : {tau_sum[17], {15{!tau_sum[17]}}};
  assign omega_sum = 28'(omega_s) - 28'(operand_a) + 28'(signed'(product[42:16]));
  assign omega_smoothed = (omega_sum[27:25] == {3{omega_sum[27]}}) ? omega_sum[25:0] : {omega_sum[27], {25{!omega_sum[27]}}};

  // Capture register beside the macro pins
  always_ff @(posedge clk_trk_gated or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      state_word <= '0;
    end else begin
      state_word <= state_dout1;
    end
  end

  // Slot sequence
  always_ff @(posedge clk_trk_gated or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      active <= 1'b0;
      finished <= 1'b0;
      beat <= '0;
      block <= '0;
      first <= 1'b0;
      second <= 1'b0;
    end else if (restart) begin
      active <= 1'b0;
      finished <= 1'b0;
    end else if (!active) begin
      if (in_track && forward_done && !finished) begin
        active <= 1'b1;
        beat <= '0;
        block <= cfg_blocks - 7'd1;
        first <= 1'b1;
        second <= 1'b0;
      end
    end else begin
      beat <= beat + 2'd1;
      if (beat == 2'd3) begin
        block <= block - 7'd1;
        first <= 1'b0;
        second <= first;
      end
      if (tail && (beat == 2'd1)) begin
        active <= 1'b0;
        finished <= 1'b1;
      end
    end
  end

  // Smoothed state and frequency estimate
  always_ff @(posedge clk_trk_gated or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      phi_s <= '0;
      omega_s <= '0;
      tau_s <= '0;
      tau_p_next <= '0;
      freq_est <= '0;
    end else if (active) begin
      case (beat)
        2'd1: begin
          if (!first) begin
            omega_s <= omega_smoothed;
          end
          if (tail) begin
            freq_est <= omega_smoothed;
          end
        end
        2'd2: begin
          phi_s <= phi_smoothed;
        end
        2'd3: begin
          tau_s <= tau_smoothed;
          tau_p_next <= state_word[31:16];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
