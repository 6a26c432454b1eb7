// Packet phase, arming, snapshot and error flags.
// An arm with a good block count is taken in IDLE, or in RECEIVE as an abort
// and restart, and it loads the snapshot, toggles the tag and clears the
// flags. Every phase is held for at least four cycles, so a restart waits in
// IDLE for four cycles before RECEIVE. TRACK starts once the stream has ended
// on cir_last and the last block's features are written.
module sequencer (
  input  logic         clk_cir,
  input  logic         rst_cir_n,
  input  logic         arm_event,
  input  logic [144:0] arm_cfg,
  input  logic [5:0]   frame_error,
  input  logic         window_dropped,
  input  logic         stream_done,
  input  logic [6:0]   feat_ready,
  input  logic         track_done,
  input  logic         combine_done,
  output logic         packet_start,
  output logic         start_pending,
  output logic         aborted,
  output logic [1:0]   phase,
  output logic         tag,
  output logic [144:0] snapshot,
  output logic [10:0]  error_flags,
  output logic [3:0]   done_count
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RECEIVE = 2'd1;
  localparam logic [1:0] TRACK = 2'd2;
  localparam logic [1:0] COMBINE = 2'd3;

  logic       blocks_ok;
  logic       arm_open;
  logic       arm_refused;
  logic       arm_bad;
  logic [1:0] phase_age;
  logic       phase_settled;
  logic [1:0] phase_next;
  logic [9:0] flags;

  // Arm decision
  assign blocks_ok = (arm_cfg[6:0] != 7'd0) && (arm_cfg[6:0] <= 7'd64);
  assign arm_open = (phase == IDLE) || ((phase == RECEIVE) && !stream_done);
  assign packet_start = arm_event && blocks_ok && arm_open;
  assign arm_refused = arm_event && blocks_ok && !arm_open;
  assign arm_bad = arm_event && !blocks_ok;

  assign aborted = |flags[5:0];
  assign phase_settled = phase_age == 2'd3;

  // Phase transitions
  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (start_pending && phase_settled) begin
          phase_next = RECEIVE;
        end
      end
      RECEIVE: begin
        if (packet_start || start_pending || aborted) begin
          if (phase_settled) begin
            phase_next = IDLE;
          end
        end else if (stream_done && (feat_ready == snapshot[6:0])) begin
          phase_next = TRACK;
        end
      end
      TRACK: begin
        if (track_done && phase_settled) begin
          phase_next = COMBINE;
        end
      end
      default: begin
        if (combine_done) begin
          phase_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk_cir or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      phase <= IDLE;
      phase_age <= 2'd0;
      start_pending <= 1'b0;
    end else begin
      phase <= phase_next;
      if (phase_next != phase) begin
        phase_age <= 2'd0;
      end else if (!phase_settled) begin
        phase_age <= phase_age + 2'd1;
      end
      if (packet_start) begin
        start_pending <= 1'b1;
      end else if ((phase == IDLE) && phase_settled) begin
        start_pending <= 1'b0;
      end
    end
  end

  // Snapshot and tag
  always_ff @(posedge clk_cir or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      tag <= 1'b0;
      snapshot <= '0;
    end else if (packet_start) begin
      tag <= ~tag;
      snapshot <= arm_cfg;
    end
  end

  // Error flags
  always_ff @(posedge clk_cir or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      flags <= '0;
    end else if (packet_start) begin
      flags <= {3'b000, phase == RECEIVE, 6'b000000};
    end else begin
      flags <= flags | {window_dropped, arm_bad, arm_refused, 1'b0, frame_error};
    end
  end

  // Tap check failures are counted by the combiner and reported beside these
  assign error_flags = {1'b0, flags};

  // Completed packets
  always_ff @(posedge clk_cir or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      done_count <= 4'd0;
    end else if ((phase == COMBINE) && combine_done) begin
      done_count <= done_count + 4'd1;
    end
  end

endmodule
