// Preamble store and three-lag correlation of every STS window.
// Preamble taps are written raw to feature memory words 192 to 255. When STS
// window b starts, the lag centre d_b is taken from the last offset published
// for block b, and from then on one reference tap a cycle is read from the
// preamble words into a three-tap window that slides with the stored taps.
// Twelve multipliers feed six accumulators, and after tap 63 the three lags
// are written to words 3b to 3b+2 before the ready count moves on.
module feature_unit (
  input  logic        clk_feat,
  input  logic        rst_cir_n,
  input  logic        tag,
  input  logic        tap_valid,
  input  logic        tap_sts,
  input  logic [5:0]  tap_index,
  input  logic [23:0] tap_data,
  input  logic [19:0] tap_stored,
  input  logic [2:0]  pred_offset,
  input  logic [6:0]  pred_block,
  output logic [6:0]  feat_ready,
  output logic        feat_csb0,
  output logic        feat_web0,
  output logic [7:0]  feat_addr0,
  output logic [31:0] feat_din0,
  input  logic [23:0] ref_data
);

  // Window schedule, in cycles after the start of window b
  localparam logic [6:0] LAST_READ = 7'd65;
  localparam logic [6:0] FIRST_SUM = 7'd6;
  localparam logic [6:0] LAST_SUM = 7'd69;
  localparam logic [6:0] FIRST_WRITE = 7'd70;
  localparam logic [6:0] LAST_WRITE = 7'd72;
  localparam logic [6:0] DONE = 7'd73;

  logic               packet_tag;
  logic               new_packet;
  logic [6:0]         ready_count;
  logic               busy;
  logic [6:0]         step;
  logic [2:0]         offset_next;
  logic               offset_valid;
  logic               window_start;
  logic               preamble_write;
  logic [6:0]         next_block;
  logic signed [2:0]  centre;
  logic               read_next;
  logic signed [7:0]  ref_index;
  logic signed [7:0]  index_next;
  logic               write_step;
  logic [7:0]         block_base;
  logic               ref_pending;
  logic [23:0]        ref_tap [3];
  logic [19:0]        tap_delay [4];
  logic signed [9:0]  x_i;
  logic signed [9:0]  x_q;
  logic signed [21:0] prod_ii [3];
  logic signed [21:0] prod_qq [3];
  logic signed [21:0] prod_qi [3];
  logic signed [21:0] prod_iq [3];
  logic signed [28:0] acc_re [3];
  logic signed [28:0] acc_im [3];
  logic               sum_first;
  logic               sum_step;
  logic [1:0]         write_lag;
  logic [31:0]        feature_word;

  // New packet on a tag change; the count reads zero until it is seen
  assign new_packet = tag != packet_tag;
  assign feat_ready = new_packet ? 7'd0 : ready_count;

  assign window_start = tap_valid && tap_sts && (tap_index == 6'd0);
  assign preamble_write = tap_valid && !tap_sts;

  // Lag centre: keep the latest offset published for the next block to start
  assign next_block = ready_count + {6'd0, busy || window_start};
  assign centre = ((ready_count[6:1] != 6'd0) && offset_valid) ? offset_next : 3'sd0;

  always_ff @(posedge clk_feat or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      offset_next <= 3'd0;
      offset_valid <= 1'b0;
    end else if (pred_block == next_block) begin
      offset_next <= pred_offset;
      offset_valid <= 1'b1;
    end else if (window_start) begin
      offset_valid <= 1'b0;
    end
  end

  // Window sequence
  always_ff @(posedge clk_feat or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      packet_tag <= 1'b0;
      ready_count <= 7'd0;
      busy <= 1'b0;
      step <= 7'd0;
    end else begin
      packet_tag <= tag;
      if (new_packet) begin
        ready_count <= 7'd0;
        busy <= 1'b0;
      end else if (window_start) begin
        busy <= 1'b1;
      end else if (busy && (step == DONE)) begin
        ready_count <= ready_count + 7'd1;
        busy <= 1'b0;
      end
      if (window_start) begin
        step <= 7'd1;
      end else if (busy) begin
        step <= step + 7'd1;
      end
    end
  end

  // Reference reads r[-d-1] to r[64-d]; an index outside 0..63 reads as zero
  assign read_next = window_start || (busy && (step <= LAST_READ));
  assign index_next = window_start ? ~8'(centre) : ref_index + 8'sd1;

  assign write_step = busy && (step >= FIRST_WRITE) && (step <= LAST_WRITE);
  assign block_base = {ready_count, 1'b0} + {1'b0, ready_count};

  always_ff @(posedge clk_feat or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      ref_index <= '0;
    end else if (read_next) begin
      ref_index <= index_next;
    end
  end

  // Feature memory port 0. Should the phase leave RECEIVE in the middle of an
  // access, the port repeats that access while clk_feat is stopped. It only
  // touches a word of the packet that was cut, and the first edge of the next
  // packet releases the port.
  always_ff @(posedge clk_feat or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      feat_csb0 <= 1'b1;
      feat_web0 <= 1'b1;
      feat_addr0 <= 8'd0;
      feat_din0 <= '0;
    end else begin
      if (new_packet) begin
        feat_csb0 <= 1'b1;
        feat_web0 <= 1'b1;
      end else if (preamble_write) begin
        feat_csb0 <= 1'b0;
        feat_web0 <= 1'b0;
        feat_addr0 <= {2'b11, tap_index};
      end else if (read_next) begin
        feat_csb0 <= index_next[7:6] != 2'b00;
        feat_web0 <= 1'b1;
        feat_addr0 <= {2'b11, index_next[5:0]};
      end else if (write_step) begin
        feat_csb0 <= 1'b0;
        feat_web0 <= 1'b0;
        feat_addr0 <= (step == FIRST_WRITE) ? block_base : feat_addr0 + 8'd1;
      end else begin
        feat_csb0 <= 1'b1;
        feat_web0 <= 1'b1;
      end
      if (preamble_write) begin
        feat_din0 <= {8'd0, tap_data};
      end else if (write_step) begin
        feat_din0 <= feature_word;
      end
    end
  end

  // Reference window: read data is valid after the falling edge, so it is
  // captured on the rising edge after the one that sampled the address.
  always_ff @(posedge clk_feat or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      ref_pending <= 1'b0;
      ref_tap[0] <= '0;
      ref_tap[1] <= '0;
      ref_tap[2] <= '0;
    end else begin
      ref_pending <= !feat_csb0 && feat_web0;
      ref_tap[0] <= ref_pending ? ref_data : 24'd0;
      ref_tap[1] <= ref_tap[0];
      ref_tap[2] <= ref_tap[1];
    end
  end

  // Stored taps, delayed to meet r[k-d+1], r[k-d] and r[k-d-1]
  always_ff @(posedge clk_feat or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      tap_delay[0] <= '0;
      tap_delay[1] <= '0;
      tap_delay[2] <= '0;
      tap_delay[3] <= '0;
    end else begin
      tap_delay[0] <= tap_stored;
      tap_delay[1] <= tap_delay[0];
      tap_delay[2] <= tap_delay[1];
      tap_delay[3] <= tap_delay[2];
    end
  end

  assign x_i = tap_delay[3][9:0];
  assign x_q = tap_delay[3][19:10];

  // Products and sums, lag d-1 in slot 0, d in slot 1, d+1 in slot 2
  assign sum_first = step == FIRST_SUM;
  assign sum_step = busy && (step >= FIRST_SUM) && (step <= LAST_SUM);

  for (genvar lag = 0; lag < 3; lag++) begin : g_lag
    logic signed [11:0] r_i;
    logic signed [11:0] r_q;
    logic signed [28:0] re_base;
    logic signed [28:0] im_base;

    assign r_i = ref_tap[lag][11:0];
    assign r_q = ref_tap[lag][23:12];
    assign re_base = sum_first ? 29'sd0 : acc_re[lag];
    assign im_base = sum_first ? 29'sd0 : acc_im[lag];

    always_ff @(posedge clk_feat or negedge rst_cir_n) begin
      if (!rst_cir_n) begin
        prod_ii[lag] <= '0;
        prod_qq[lag] <= '0;
        prod_qi[lag] <= '0;
        prod_iq[lag] <= '0;
      end else begin
        prod_ii[lag] <= x_i * r_i;
        prod_qq[lag] <= x_q * r_q;
        prod_qi[lag] <= x_q * r_i;
        prod_iq[lag] <= x_i * r_q;
      end
    end

    always_ff @(posedge clk_feat or negedge rst_cir_n) begin
      if (!rst_cir_n) begin
        acc_re[lag] <= '0;
        acc_im[lag] <= '0;
      end else if (sum_step) begin
        acc_re[lag] <= re_base + 29'(prod_ii[lag]) + 29'(prod_qq[lag]);
        acc_im[lag] <= im_base + 29'(prod_qi[lag]) - 29'(prod_iq[lag]);
      end
    end
  end

  // Feature word: sat16 of each sum shifted down by 11
  assign write_lag = (step == FIRST_WRITE) ? 2'd0 : (step == FIRST_WRITE + 7'd1) ? 2'd1 : 2'd2;
  assign feature_word = {limit16(acc_im[write_lag][28:11]), limit16(acc_re[write_lag][28:11])};

  function automatic logic [15:0] limit16(input logic [17:0] value);
    if ((value[17:15] == 3'b000) || (value[17:15] == 3'b111)) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7FFF;
  endfunction

endmodule
