// Forward pass of the phase and timing loops, one block at a time while the
// windows arrive. Once the feature unit counts a block ready, its three feature
// words are read, the vectoring CORDIC and the timing divider run side by side,
// and the four loop products take turns on the shared multiplier. The block's
// four state words are written, and the delay predicted for block b+2 is
// published together with its block number.
module smoother (
  input  logic               clk_trk_gated,
  input  logic               rst_trk_n,
  input  logic               restart,
  input  logic [6:0]         cfg_blocks,
  input  logic [25:0]        cfg_start_freq,
  input  logic [15:0]        cfg_kp,
  input  logic [15:0]        cfg_ki,
  input  logic [15:0]        cfg_kt,
  input  logic [15:0]        cfg_coupling,
  input  logic [6:0]         feat_ready,
  output logic               feat_csb1,
  output logic [7:0]         feat_addr1,
  input  logic [31:0]        feat_dout1,
  output logic               state_csb0,
  output logic [7:0]         state_addr0,
  output logic [31:0]        state_din0,
  output logic [2:0]         pred_offset,
  output logic [6:0]         pred_block,
  output logic               forward_done,
  output logic signed [26:0] mult_a,
  output logic signed [16:0] mult_b,
  input  logic signed [43:0] product
);

  // Steps of one block. Reads are sampled at the ends of steps 1 to 3, and
  // each feature sits in the capture register two steps after its read.
  localparam logic [4:0] STEP_WAIT    = 5'd0;
  localparam logic [4:0] STEP_EARLY   = 5'd3;
  localparam logic [4:0] STEP_CENTRE  = 5'd4;
  localparam logic [4:0] STEP_LATE    = 5'd5;
  localparam logic [4:0] STEP_EPS     = 5'd18;
  localparam logic [4:0] STEP_TAU     = 5'd19;
  localparam logic [4:0] STEP_PHASE   = 5'd20;
  localparam logic [4:0] STEP_FREQ    = 5'd21;
  localparam logic [4:0] STEP_OMEGA   = 5'd22;
  localparam logic [4:0] STEP_DRIFT   = 5'd23;
  localparam logic [4:0] STEP_PUBLISH = 5'd24;

  logic [4:0]         step;
  logic               block_ready;
  logic               first_block;
  logic [5:0]         block;
  logic [31:0]        feature_word;
  logic signed [2:0]  block_offset;
  logic [23:0]        phi;
  logic signed [25:0] omega;
  logic signed [15:0] tau;
  logic signed [15:0] tau_f;
  logic [1:0]         write_word;

  logic [15:0]        theta;
  logic signed [12:0] e_half;
  logic signed [15:0] e_phi;
  logic signed [17:0] offset_term;
  logic signed [17:0] eps;
  logic signed [16:0] kappa;
  logic signed [18:0] tau_sum;
  logic signed [15:0] tau_filtered;
  logic signed [26:0] omega_sum;
  logic signed [25:0] omega_filtered;
  logic signed [17:0] drift;
  logic signed [18:0] tau_ahead_sum;
  logic signed [15:0] tau_predicted;
  logic signed [19:0] ahead;
  logic signed [19:0] ahead_rounded;
  logic signed [7:0]  ahead_taps;
  logic signed [2:0]  offset_predicted;

  assign block_ready = pred_block <= feat_ready;
  assign first_block = pred_block == 7'd1;
  assign block = pred_block[5:0] - 6'd1;
  assign forward_done = (step == STEP_WAIT) && (pred_block > cfg_blocks);

  // Measurements
  cordic_vector u_vector (
    .clk_trk_gated (clk_trk_gated),
    .rst_trk_n     (rst_trk_n),
    .start         (step == STEP_CENTRE),
    .i_in          (feature_word[15:0]),
    .q_in          (feature_word[31:16]),
    .theta         (theta)
  );

  timing_divider u_divider (
    .clk_trk_gated (clk_trk_gated),
    .rst_trk_n     (rst_trk_n),
    .capture_early (step == STEP_EARLY),
    .start         (step == STEP_LATE),
    .feature       (feature_word),
    .e_half        (e_half)
  );

  // Loop errors
  assign e_phi = theta - phi[23:8];
  assign offset_term = {{3{block_offset[2]}}, block_offset, 12'd0};
  assign eps = offset_term + 18'(e_half) - 18'(tau);
  assign kappa = 17'(signed'(cfg_coupling));

  // Multiplier operands, loaded at the end of each step
  always_comb begin
    case (step)
      STEP_EPS: begin
        mult_a = 27'(eps);
        mult_b = {1'b0, cfg_kt};
      end
      STEP_PHASE: begin
        mult_a = 27'(e_phi);
        mult_b = {1'b0, cfg_kp};
      end
      STEP_FREQ: begin
        mult_a = 27'(e_phi);
        mult_b = {1'b0, cfg_ki};
      end
      default: begin
        mult_a = 27'(omega);
        mult_b = kappa;
      end
    endcase
  end

  // Loop updates from the products
  assign tau_sum = 19'(tau) + 19'(signed'(product[33:16]));
  assign tau_filtered = (tau_sum[18:15] == {4{tau_sum[18]}}) ? tau_sum[15:0] : {tau_sum[18], {15{!tau_sum[18]}}};
  assign omega_sum = 27'(omega) + 27'(signed'(product[32:8]));
  assign omega_filtered = (omega_sum[26:25] == {2{omega_sum[26]}}) ? omega_sum[25:0] : {omega_sum[26], {25{!omega_sum[26]}}};

  // Drift and the delay two blocks ahead
  assign drift = product[41:24];
  assign tau_ahead_sum = 19'(tau_f) + 19'(drift);
  assign tau_predicted = (tau_ahead_sum[18:15] == {4{tau_ahead_sum[18]}}) ? tau_ahead_sum[15:0] : {tau_ahead_sum[18], {15{!tau_ahead_sum[18]}}};
  assign ahead = 20'(tau_f) + 20'(drift) + 20'(drift);
  assign ahead_rounded = ahead + 20'sd2048;
  assign ahead_taps = ahead_rounded[19:12];
  assign offset_predicted = (ahead_taps[7:2] == {6{ahead_taps[7]}}) ? ahead_taps[2:0] : {ahead_taps[7], {2{!ahead_taps[7]}}};

  // State words in the order phi_p, {tau_p, tau_f}, phi_f, omega_f
  always_comb begin
    case (step)
      STEP_PHASE: write_word = 2'd3;
      STEP_FREQ:  write_word = 2'd2;
      STEP_OMEGA: write_word = 2'd0;
      default:    write_word = 2'd1;
    endcase
  end

  assign state_addr0 = {block, write_word};

  always_comb begin
    case (write_word)
      2'd1:    state_din0 = {6'd0, omega};
      2'd2:    state_din0 = {tau, tau_f};
      default: state_din0 = {8'd0, phi};
    endcase
  end

  // Feature capture, half a cycle after each read
  always_ff @(posedge clk_trk_gated or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      feature_word <= '0;
    end else begin
      feature_word <= feat_dout1;
    end
  end

  // Block sequence and memory selects
  always_ff @(posedge clk_trk_gated or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      step <= STEP_WAIT;
      feat_csb1 <= 1'b1;
      feat_addr1 <= '0;
      state_csb0 <= 1'b1;
      pred_block <= 7'd1;
      pred_offset <= '0;
      block_offset <= '0;
    end else if (restart) begin
      step <= STEP_WAIT;
      feat_csb1 <= 1'b1;
      feat_addr1 <= '0;
      state_csb0 <= 1'b1;
      pred_block <= 7'd1;
      pred_offset <= '0;
      block_offset <= '0;
    end else begin
      if (step == STEP_WAIT) begin
        if (block_ready) begin
          step <= 5'd1;
          feat_csb1 <= 1'b0;
        end
      end else if (step == STEP_PUBLISH) begin
        step <= STEP_WAIT;
      end else begin
        step <= step + 5'd1;
      end

      if (!feat_csb1) begin
        feat_addr1 <= feat_addr1 + 8'd1;
      end
      if (step == STEP_EARLY) begin
        feat_csb1 <= 1'b1;
      end

      if (step == STEP_TAU) begin
        state_csb0 <= 1'b0;
      end
      if (step == STEP_DRIFT) begin
        state_csb0 <= 1'b1;
      end

      if (step == STEP_PUBLISH) begin
        pred_block <= pred_block + 7'd1;
        pred_offset <= offset_predicted;
        block_offset <= pred_offset;
      end
    end
  end

  // The loop registers hold the block's predictions, then the filtered phase
  // and frequency, and last the predictions for the next block.
  always_ff @(posedge clk_trk_gated or negedge rst_trk_n) begin
    if (!rst_trk_n) begin
      phi <= '0;
      omega <= '0;
      tau <= '0;
      tau_f <= '0;
    end else if (restart) begin
      tau <= '0;
    end else begin
      case (step)
        STEP_TAU: begin
          tau_f <= tau_filtered;
          // Block 0 predicts its own phase, so its phase error is zero
          if (first_block) begin
            phi <= {theta, 8'd0};
            omega <= cfg_start_freq;
          end
        end
        STEP_FREQ: begin
          phi <= phi + product[31:8];
        end
        STEP_OMEGA: begin
          omega <= omega_filtered;
        end
        STEP_PUBLISH: begin
          phi <= phi + omega[23:0];
          tau <= tau_predicted;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
