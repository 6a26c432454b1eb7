// Stream input, window framing, tap formatting and bank writes.
// The correlator stream is registered at the pins, then each tap is checked
// against the framing rules of the open packet. The preamble and STS taps go
// to the feature unit, and STS taps are shifted, clamped and written to their
// bank one cycle later with block, tag and parity. A framing error raises its
// flag, and no tap after it is taken.
module write_formatter (
  input  logic        clk_cir,
  input  logic        rst_cir_n,
  input  logic        cir_valid,
  input  logic        cir_first,
  input  logic        cir_last,
  input  logic [23:0] cir_data,
  input  logic [1:0]  phase,
  input  logic        tag,
  input  logic [6:0]  cfg_blocks,
  input  logic        packet_start,
  input  logic        start_pending,
  input  logic        aborted,
  output logic [5:0]  frame_error,
  output logic        window_dropped,
  output logic        stream_done,
  output logic [15:0] fmt_sat,
  output logic        tap_valid,
  output logic        tap_sts,
  output logic [5:0]  tap_index,
  output logic [23:0] tap_data,
  output logic [7:0]  bank_wr_csb,
  output logic [8:0]  bank_wr_addr,
  output logic [31:0] bank_wr_data
);

  localparam logic [1:0] RECEIVE = 2'd1;
  localparam int SHORT = 0;
  localparam int FIRST_INSIDE = 1;
  localparam int LAST_EARLY = 2;
  localparam int LAST_MISSING = 3;
  localparam int SPACING = 4;
  localparam int TIMEOUT = 5;

  logic               in_valid;
  logic               in_first;
  logic               in_last;
  logic [23:0]        in_data;
  logic               window_open;
  logic               preamble_seen;
  logic [5:0]         block;
  logic [14:0]        since_start;
  logic [1:0]         shift;
  logic               peak_512;
  logic               peak_1024;
  logic               tap_clamped;
  logic               tap_tag;
  logic [29:0]        tap_word;
  logic [5:0]         write_index;
  logic               active;
  logic               final_tap;
  logic               last_window;
  logic               overdue;
  logic               take;
  logic               start;
  logic               sts_tap;
  logic signed [11:0] raw_i;
  logic signed [11:0] raw_q;
  logic signed [11:0] shifted_i;
  logic signed [11:0] shifted_q;
  logic signed [9:0]  stored_i;
  logic signed [9:0]  stored_q;
  logic               clamp_i;
  logic               clamp_q;
  logic               tap_512;
  logic               tap_1024;

  // Pin registers
  always_ff @(posedge clk_cir or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= cir_valid;
      in_first <= cir_first;
      in_last <= cir_last;
      in_data <= cir_data;
    end
  end

  // Framing
  assign active = (phase == RECEIVE) && !start_pending && !aborted && !stream_done;
  assign final_tap = tap_index == 6'd62;
  assign last_window = tap_sts && ({1'b0, block} + 7'd1 == cfg_blocks);
  assign overdue = preamble_seen && !window_open
                   && (since_start > (tap_sts ? 15'd512 : 15'd16384));

  always_comb begin
    frame_error = '0;
    take = 1'b0;
    start = 1'b0;
    if (active) begin
      if (window_open) begin
        if (!in_valid) begin
          frame_error[SHORT] = 1'b1;
        end else if (in_first) begin
          frame_error[FIRST_INSIDE] = 1'b1;
        end else if (in_last && !(final_tap && last_window)) begin
          frame_error[LAST_EARLY] = 1'b1;
        end else if (!in_last && final_tap && last_window) begin
          frame_error[LAST_MISSING] = 1'b1;
        end else begin
          take = 1'b1;
        end
      end else if (overdue) begin
        frame_error[TIMEOUT] = 1'b1;
      end else if (in_valid && in_first) begin
        if (preamble_seen && (since_start < 15'd160)) begin
          frame_error[SPACING] = 1'b1;
        end else if (in_last) begin
          frame_error[LAST_EARLY] = 1'b1;
        end else begin
          take = 1'b1;
          start = 1'b1;
        end
      end
    end
  end

  assign window_dropped = !active && in_valid && in_first;

  // Window and packet state, cleared whenever the phase is not RECEIVE
  always_ff @(posedge clk_cir or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      window_open <= 1'b0;
      tap_index <= 6'd0;
      preamble_seen <= 1'b0;
      tap_sts <= 1'b0;
      block <= 6'd0;
      stream_done <= 1'b0;
      since_start <= 15'd0;
    end else begin
      if (!active) begin
        window_open <= 1'b0;
      end else if (start) begin
        window_open <= 1'b1;
      end else if (take && final_tap) begin
        window_open <= 1'b0;
      end

      if (start) begin
        tap_index <= 6'd0;
      end else if (take) begin
        tap_index <= tap_index + 6'd1;
      end

      if (phase != RECEIVE) begin
        preamble_seen <= 1'b0;
        tap_sts <= 1'b0;
        block <= 6'd0;
      end else if (start) begin
        preamble_seen <= 1'b1;
        tap_sts <= preamble_seen;
        if (tap_sts) begin
          block <= block + 6'd1;
        end
      end

      if (phase != RECEIVE) begin
        stream_done <= 1'b0;
      end else if (take && final_tap && last_window) begin
        stream_done <= 1'b1;
      end

      if (start) begin
        since_start <= 15'd1;
      end else if (preamble_seen) begin
        since_start <= since_start + 15'd1;
      end
    end
  end

  // Shift and clamp
  assign raw_i = in_data[11:0];
  assign raw_q = in_data[23:12];
  assign shifted_i = raw_i >>> shift;
  assign shifted_q = raw_q >>> shift;
  assign clamp_i = (shifted_i > 12'sd511) || (shifted_i < -12'sd512);
  assign clamp_q = (shifted_q > 12'sd511) || (shifted_q < -12'sd512);
  assign stored_i = clamp_i ? {shifted_i[11], {9{~shifted_i[11]}}} : shifted_i[9:0];
  assign stored_q = clamp_q ? {shifted_q[11], {9{~shifted_q[11]}}} : shifted_q[9:0];

  // Peak of the raw taps
  assign tap_512 = (raw_i > 12'sd511) || (raw_i < -12'sd511)
                   || (raw_q > 12'sd511) || (raw_q < -12'sd511);
  assign tap_1024 = (raw_i > 12'sd1023) || (raw_i < -12'sd1023)
                    || (raw_q > 12'sd1023) || (raw_q < -12'sd1023);

  assign sts_tap = window_open ? tap_sts : preamble_seen;

  // The shift follows the last window's peak while no window is open, so it
  // is settled long before the next start (160 cycles at the least).
  always_ff @(posedge clk_cir or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      peak_512 <= 1'b0;
      peak_1024 <= 1'b0;
      shift <= 2'd0;
    end else begin
      if (start) begin
        peak_512 <= tap_512;
        peak_1024 <= tap_1024;
      end else if (take) begin
        peak_512 <= peak_512 | tap_512;
        peak_1024 <= peak_1024 | tap_1024;
      end
      if (!window_open) begin
        shift <= {peak_1024, peak_512 & ~peak_1024};
      end
    end
  end

  // Tap stage: raw taps of the preamble, stored values of the STS windows.
  // The tag goes with the tap, so a tap still in flight at a restart is
  // written with the tag of the packet it belongs to.
  always_ff @(posedge clk_cir or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      tap_valid <= 1'b0;
      tap_clamped <= 1'b0;
      tap_tag <= 1'b0;
      tap_data <= '0;
    end else begin
      tap_valid <= take;
      tap_clamped <= take && sts_tap && (clamp_i || clamp_q);
      tap_tag <= tag;
      if (sts_tap) begin
        tap_data <= {{2{stored_q[9]}}, stored_q, {2{stored_i[9]}}, stored_i};
      end else begin
        tap_data <= in_data;
      end
    end
  end

  // Formatter saturations
  always_ff @(posedge clk_cir or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      fmt_sat <= 16'd0;
    end else if (packet_start) begin
      fmt_sat <= 16'd0;
    end else if (tap_clamped && (fmt_sat != 16'hFFFF)) begin
      fmt_sat <= fmt_sat + 16'd1;
    end
  end

  // Bank write
  always_ff @(posedge clk_cir or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      bank_wr_csb <= 8'hFF;
      write_index <= 6'd0;
      tap_word <= '0;
    end else begin
      if (tap_valid && tap_sts) begin
        bank_wr_csb <= ~(8'd1 << block[2:0]);
      end else begin
        bank_wr_csb <= 8'hFF;
      end
      write_index <= tap_index;
      tap_word[19:0] <= {tap_data[21:12], tap_data[9:0]};
      tap_word[21:20] <= shift;
      tap_word[27:22] <= block;
      tap_word[28] <= tap_tag;
      tap_word[29] <= ^{tap_tag, block, shift, tap_data[21:12], tap_data[9:0]};
    end
  end

  assign bank_wr_addr = {tap_word[27:25], write_index};
  assign bank_wr_data = {2'b00, tap_word};

endmodule
