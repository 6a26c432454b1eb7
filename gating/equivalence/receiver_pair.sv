// The 2.0 and 5.0 receivers side by side on one clock, with every clock gate taken as an
// enable as the top wires it. The 5.0 formatter's datapath holds stale values while its
// gate is shut, and the assertions say where those values must still agree with 2.0's.
// The feature unit's word to the memory is left to feature_pair.sv, which takes the last
// assertion here as its assumption.
module receiver_pair (
  input logic         clk_cir,
  input logic         rst_cir_n,
  input logic         cir_valid,
  input logic         cir_first,
  input logic         cir_last,
  input logic [23:0]  cir_data,
  input logic         cfg_req,
  input logic [144:0] cfg_data,
  input logic         track_done,
  input logic         combine_done,
  input logic [2:0]   pred_offset,
  input logic [6:0]   pred_block,
  input logic [31:0]  feat_dout0
);

  localparam logic [1:0] RECEIVE = 2'd1;

  logic [6:0]   feat_ready [2];
  logic [1:0]   phase [2];
  logic         tag [2];
  logic [144:0] cfg [2];
  logic [10:0]  error_flags [2];
  logic [3:0]   done_count [2];
  logic [15:0]  fmt_sat [2];
  logic [7:0]   bank_wr_csb [2];
  logic         bank_wr_web [2];
  logic [8:0]   bank_wr_addr [2];
  logic [31:0]  bank_wr_data [2];
  logic         feat_csb0 [2];
  logic         feat_web0 [2];
  logic [7:0]   feat_addr0 [2];
  logic [31:0]  feat_din0 [2];
  logic         format_enable;
  logic         cfg_ack;
  logic         arm_event;
  logic [144:0] arm_cfg;
  logic         request_q;
  logic [2:0]   arm_age;

  // Arms come through the core end of the configuration handshake, and the bus side keeps
  // the four-phase order, so two arms are six cycles apart or more. A second arm in the four
  // idle cycles of a restart would toggle the tag back before the feature unit sees it, in
  // 2.0 as in 5.0, and the two would then differ in which stale word they sum.
  config_receiver u_config (
    .clk       (clk_cir),
    .rst_n     (rst_cir_n),
    .cfg_req   (cfg_req),
    .cfg_data  (cfg_data),
    .cfg_ack   (cfg_ack),
    .arm_event (arm_event),
    .arm_cfg   (arm_cfg)
  );

  // Release 2.0, with the feature unit's gate as an enable
  receiver_20 u_20 (
    .clk_cir         (clk_cir),
    .clk_feat        (clk_cir),
    .clk_feat_enable (phase[0] == RECEIVE),
    .rst_cir_n       (rst_cir_n),
    .cir_valid       (cir_valid),
    .cir_first       (cir_first),
    .cir_last        (cir_last),
    .cir_data        (cir_data),
    .arm_event       (arm_event),
    .arm_cfg         (arm_cfg),
    .track_done      (track_done),
    .combine_done    (combine_done),
    .pred_offset     (pred_offset),
    .pred_block      (pred_block),
    .feat_ready      (feat_ready[0]),
    .phase           (phase[0]),
    .tag             (tag[0]),
    .cfg_blocks      (cfg[0][6:0]),
    .cfg_start_freq  (cfg[0][32:7]),
    .cfg_kp          (cfg[0][48:33]),
    .cfg_ki          (cfg[0][64:49]),
    .cfg_kt          (cfg[0][80:65]),
    .cfg_coupling    (cfg[0][96:81]),
    .cfg_gphi        (cfg[0][112:97]),
    .cfg_gomega      (cfg[0][128:113]),
    .cfg_gtau        (cfg[0][144:129]),
    .error_flags     (error_flags[0]),
    .done_count      (done_count[0]),
    .fmt_sat         (fmt_sat[0]),
    .bank_wr_csb     (bank_wr_csb[0]),
    .bank_wr_web     (bank_wr_web[0]),
    .bank_wr_addr    (bank_wr_addr[0]),
    .bank_wr_data    (bank_wr_data[0]),
    .feat_csb0       (feat_csb0[0]),
    .feat_web0       (feat_web0[0]),
    .feat_addr0      (feat_addr0[0]),
    .feat_din0       (feat_din0[0]),
    .feat_dout0      (feat_dout0)
  );

  // Release 5.0, with the feature unit's and the formatter's gates as enables
  receiver_50 u_50 (
    .clk_cir           (clk_cir),
    .clk_feat          (clk_cir),
    .clk_feat_enable   (phase[1] == RECEIVE),
    .clk_format        (clk_cir),
    .clk_format_enable (format_enable),
    .rst_cir_n         (rst_cir_n),
    .cir_valid         (cir_valid),
    .cir_first         (cir_first),
    .cir_last          (cir_last),
    .cir_data          (cir_data),
    .arm_event         (arm_event),
    .arm_cfg           (arm_cfg),
    .track_done        (track_done),
    .combine_done      (combine_done),
    .pred_offset       (pred_offset),
    .pred_block        (pred_block),
    .feat_ready        (feat_ready[1]),
    .phase             (phase[1]),
    .tag               (tag[1]),
    .cfg_blocks        (cfg[1][6:0]),
    .cfg_start_freq    (cfg[1][32:7]),
    .cfg_kp            (cfg[1][48:33]),
    .cfg_ki            (cfg[1][64:49]),
    .cfg_kt            (cfg[1][80:65]),
    .cfg_coupling      (cfg[1][96:81]),
    .cfg_gphi          (cfg[1][112:97]),
    .cfg_gomega        (cfg[1][128:113]),
    .cfg_gtau          (cfg[1][144:129]),
    .error_flags       (error_flags[1]),
    .done_count        (done_count[1]),
    .fmt_sat           (fmt_sat[1]),
    .bank_wr_csb       (bank_wr_csb[1]),
    .bank_wr_web       (bank_wr_web[1]),
    .bank_wr_addr      (bank_wr_addr[1]),
    .bank_wr_data      (bank_wr_data[1]),
    .format_enable     (format_enable),
    .feat_csb0         (feat_csb0[1]),
    .feat_web0         (feat_web0[1]),
    .feat_addr0        (feat_addr0[1]),
    .feat_din0         (feat_din0[1]),
    .feat_dout0        (feat_dout0)
  );

  // Reset in the first cycle only: a later reset takes both copies back to that state
  logic started = 1'b0;

  // Cycles since the last arm, less one, up to 7
  initial arm_age = 3'd7;

  always_ff @(posedge clk_cir) begin
    started <= 1'b1;
    request_q <= cfg_req;
    arm_age <= arm_event ? 3'd0 : (arm_age == 3'd7) ? 3'd7 : arm_age + 3'd1;
  end

  always_comb begin
    assume (rst_cir_n == started);
    if (started) begin
      assume (!(cfg_req && !request_q) || !cfg_ack);
      assume (!(!cfg_req && request_q) || cfg_ack);
    end
  end

  // Formatter ends seen by the feature unit and the banks
  always_comb begin
    if (started) begin
      assert (u_20.tap_valid == u_50.tap_valid);
      assert (u_20.tap_sts == u_50.tap_sts);
      assert (u_20.tap_index == u_50.tap_index);
      assert (bank_wr_csb[0] == bank_wr_csb[1]);
      if (u_20.tap_valid) begin
        assert (u_20.tap_data == u_50.tap_data);
      end
      if (bank_wr_csb[0] != 8'hFF) begin
        assert (bank_wr_addr[0] == bank_wr_addr[1]);
        assert (bank_wr_data[0] == bank_wr_data[1]);
      end
    end
  end

  // Every other output of the receiver
  always_comb begin
    if (started) begin
      assert (feat_ready[0] == feat_ready[1]);
      assert (phase[0] == phase[1]);
      assert (tag[0] == tag[1]);
      assert (cfg[0] == cfg[1]);
      assert (error_flags[0] == error_flags[1]);
      assert (done_count[0] == done_count[1]);
      assert (fmt_sat[0] == fmt_sat[1]);
      assert (bank_wr_web[0] == bank_wr_web[1]);
      assert (feat_csb0[0] == feat_csb0[1]);
      assert (feat_web0[0] == feat_web0[1]);
      assert (feat_addr0[0] == feat_addr0[1]);
    end
  end

  // Stored taps that the feature unit sums, taken at steps 1 to 64 of a window of the
  // current packet
  logic feature_sums;

  assign feature_sums = (phase[0] == RECEIVE) && u_20.u_feature_unit.busy && !u_20.u_feature_unit.new_packet
                        && (u_20.u_feature_unit.step >= 7'd1) && (u_20.u_feature_unit.step <= 7'd64);

  always_comb begin
    if (started && feature_sums) begin
      assert (bank_wr_data[0][19:0] == bank_wr_data[1][19:0]);
    end
  end

  // Invariants that make the proof inductive. A bounded run for a trace leaves them out,
  // so that it stops at the first output that differs.
`ifndef WITHOUT_INVARIANTS
  localparam logic [1:0] IDLE = 2'd0;

  logic [1:0] phase_age;
  logic       start_pending;
  logic       busy;
  logic       new_packet;

  assign phase_age = u_20.u_sequencer.phase_age;
  assign start_pending = u_20.u_sequencer.start_pending;
  assign busy = u_20.u_feature_unit.busy;
  assign new_packet = u_20.u_feature_unit.new_packet;

  always_comb begin
    if (started) begin
      // Arms six cycles apart or more
      if (arm_event) begin
        assert (arm_age >= 3'd5);
      end

      // State that the gate does not touch is alike
      assert (u_20.u_sequencer.phase_age == u_50.u_sequencer.phase_age);
      assert (u_20.u_sequencer.start_pending == u_50.u_sequencer.start_pending);
      assert (u_20.u_write_formatter.in_valid == u_50.u_write_formatter.in_valid);
      assert (u_20.u_write_formatter.in_first == u_50.u_write_formatter.in_first);
      assert (u_20.u_write_formatter.in_last == u_50.u_write_formatter.in_last);
      assert (u_20.u_write_formatter.in_data == u_50.u_write_formatter.in_data);
      assert (u_20.u_write_formatter.window_open == u_50.u_write_formatter.window_open);
      assert (u_20.u_write_formatter.preamble_seen == u_50.u_write_formatter.preamble_seen);
      assert (u_20.u_write_formatter.block == u_50.u_write_formatter.block);
      assert (u_20.u_write_formatter.stream_done == u_50.u_write_formatter.stream_done);
      assert (u_20.u_write_formatter.since_start == u_50.u_write_formatter.since_start);
      assert (u_20.u_write_formatter.peak_512 == u_50.u_write_formatter.peak_512);
      assert (u_20.u_write_formatter.peak_1024 == u_50.u_write_formatter.peak_1024);
      assert (u_20.u_write_formatter.tap_clamped == u_50.u_write_formatter.tap_clamped);
      assert (u_20.u_feature_unit.offset_next == u_50.u_feature_unit.offset_next);
      assert (u_20.u_feature_unit.offset_valid == u_50.u_feature_unit.offset_valid);
      assert (u_20.u_feature_unit.packet_tag == u_50.u_feature_unit.packet_tag);
      assert (u_20.u_feature_unit.ready_count == u_50.u_feature_unit.ready_count);
      assert (u_20.u_feature_unit.busy == u_50.u_feature_unit.busy);
      assert (u_20.u_feature_unit.step == u_50.u_feature_unit.step);
      assert (u_20.u_feature_unit.ref_index == u_50.u_feature_unit.ref_index);
      assert (u_20.u_feature_unit.ref_pending == u_50.u_feature_unit.ref_pending);

      // The formatter's gate is open throughout RECEIVE and in the cycle before it, and
      // shut only with nothing in flight
      if (phase[1] == RECEIVE) begin
        assert (u_50.u_sequencer.format_open);
      end
      if ((phase[1] == IDLE) && start_pending && (phase_age == 2'd3)) begin
        assert (u_50.u_sequencer.format_open);
      end
      if (!format_enable) begin
        assert (!u_50.tap_valid && !u_50.u_write_formatter.tap_clamped);
      end
      if ((phase[0] == IDLE) && (phase_age != 2'd0)) begin
        assert (!u_20.u_write_formatter.preamble_seen && !u_20.u_write_formatter.window_open);
      end

      // Where the gated datapath agrees with 2.0's
      if ((phase[0] == RECEIVE) || u_20.tap_valid) begin
        assert (u_20.u_write_formatter.shift == u_50.u_write_formatter.shift);
      end
      if (u_20.tap_valid) begin
        assert (u_20.u_write_formatter.tap_tag == u_50.u_write_formatter.tap_tag);
      end
      if (phase[0] == RECEIVE) begin
        assert (u_20.tap_data == u_50.tap_data);
      end
      if ((phase[0] == RECEIVE) && (phase_age != 2'd0)) begin
        assert (bank_wr_data[0][19:0] == bank_wr_data[1][19:0]);
      end

      // A restart or an arm reaches the feature unit as a new tag
      if ((phase[0] == RECEIVE) && start_pending) begin
        assert (new_packet || (!busy && !u_20.tap_valid));
      end
      if ((phase[0] != RECEIVE) && busy) begin
        assert (new_packet == start_pending);
      end
      if (phase[0][1]) begin
        assert (!start_pending);
      end
      if ((phase[0] == IDLE) && start_pending && busy && new_packet) begin
        assert (arm_age <= 3'(phase_age));
      end
    end
  end
`endif

endmodule
