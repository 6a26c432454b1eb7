// The 2.0 and 5.0 feature units side by side, with every input shared but the stored taps.
// Those agree only where receiver_pair.sv proves them to agree (the taps summed in a
// window), and every output of the unit must still agree.
module feature_pair (
  input logic        clk,
  input logic        enable,
  input logic        rst_cir_n,
  input logic        tag,
  input logic        tap_valid,
  input logic        tap_sts,
  input logic [5:0]  tap_index,
  input logic [23:0] tap_data,
  input logic [19:0] tap_stored_20,
  input logic [19:0] tap_stored_50,
  input logic [2:0]  pred_offset,
  input logic [6:0]  pred_block,
  input logic [23:0] ref_data
);

  logic [6:0]  feat_ready [2];
  logic        feat_csb0 [2];
  logic        feat_web0 [2];
  logic [7:0]  feat_addr0 [2];
  logic [31:0] feat_din0 [2];

  feature_unit_20 u_20 (
    .clk_feat        (clk),
    .clk_feat_enable (enable),
    .rst_cir_n       (rst_cir_n),
    .tag             (tag),
    .tap_valid       (tap_valid),
    .tap_sts         (tap_sts),
    .tap_index       (tap_index),
    .tap_data        (tap_data),
    .tap_stored      (tap_stored_20),
    .pred_offset     (pred_offset),
    .pred_block      (pred_block),
    .feat_ready      (feat_ready[0]),
    .feat_csb0       (feat_csb0[0]),
    .feat_web0       (feat_web0[0]),
    .feat_addr0      (feat_addr0[0]),
    .feat_din0       (feat_din0[0]),
    .ref_data        (ref_data)
  );

  feature_unit_50 u_50 (
    .clk_feat        (clk),
    .clk_feat_enable (enable),
    .rst_cir_n       (rst_cir_n),
    .tag             (tag),
    .tap_valid       (tap_valid),
    .tap_sts         (tap_sts),
    .tap_index       (tap_index),
    .tap_data        (tap_data),
    .tap_stored      (tap_stored_50),
    .pred_offset     (pred_offset),
    .pred_block      (pred_block),
    .feat_ready      (feat_ready[1]),
    .feat_csb0       (feat_csb0[1]),
    .feat_web0       (feat_web0[1]),
    .feat_addr0      (feat_addr0[1]),
    .feat_din0       (feat_din0[1]),
    .ref_data        (ref_data)
  );

  // Reset in the first cycle only: a later reset takes both copies back to that state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The twelve products are cut from their multipliers (cutpoint in receiver.sby), so that
  // the solver never has to take two multipliers apart. A cut product is free in each cycle,
  // except that it agrees where its operands agreed at the last edge, as for any function of
  // the operands, so a proof for such free products holds for the real ones.
  logic operands_alike;

  always_ff @(posedge clk) begin
    operands_alike <= enable && (u_20.tap_delay[3] == u_50.tap_delay[3]) && (u_20.ref_tap == u_50.ref_tap);
  end

  always_comb begin
    if (started && operands_alike) begin
      assume (u_20.prod_ii == u_50.prod_ii);
      assume (u_20.prod_qq == u_50.prod_qq);
      assume (u_20.prod_qi == u_50.prod_qi);
      assume (u_20.prod_iq == u_50.prod_iq);
    end
  end

  // The receiver's guarantee
  logic sums;

  assign sums = enable && u_20.busy && !u_20.new_packet && (u_20.step >= 7'd1) && (u_20.step <= 7'd64);

  always_comb begin
    assume (rst_cir_n == started);
    if (sums) begin
      assume (tap_stored_20 == tap_stored_50);
    end
  end

  always_comb begin
    if (started) begin
      assert (feat_ready[0] == feat_ready[1]);
      assert (feat_csb0[0] == feat_csb0[1]);
      assert (feat_web0[0] == feat_web0[1]);
      assert (feat_addr0[0] == feat_addr0[1]);
      assert (feat_din0[0] == feat_din0[1]);
    end
  end

  // Invariants that make the proof 1-inductive. The control is alike throughout, and each
  // datapath stage agrees over the steps at which it holds a summed tap, which are steps 2 to
  // 65 for the first delay stage and one step later for each further stage, 6 to 69 for the
  // products and 7 on for the sums.
  logic       busy;
  logic [6:0] step;

  assign busy = u_20.busy;
  assign step = u_20.step;

  always_comb begin
    if (started) begin
      assert (u_20.packet_tag == u_50.packet_tag);
      assert (u_20.ready_count == u_50.ready_count);
      assert (u_20.busy == u_50.busy);
      assert (u_20.step == u_50.step);
      assert (u_20.offset_next == u_50.offset_next);
      assert (u_20.offset_valid == u_50.offset_valid);
      assert (u_20.ref_index == u_50.ref_index);
      assert (u_20.ref_pending == u_50.ref_pending);
      assert (u_20.ref_tap == u_50.ref_tap);
      for (int stage = 0; stage < 4; stage++) begin
        if (busy && (step >= 7'(stage + 2)) && (step <= 7'(stage + 65))) begin
          assert (u_20.tap_delay[stage] == u_50.tap_delay[stage]);
        end
      end
      if (busy && (step >= 7'd6) && (step <= 7'd69)) begin
        assert (u_20.prod_ii == u_50.prod_ii);
        assert (u_20.prod_qq == u_50.prod_qq);
        assert (u_20.prod_qi == u_50.prod_qi);
        assert (u_20.prod_iq == u_50.prod_iq);
      end
      if (busy && (step >= 7'd7)) begin
        assert (u_20.acc_re == u_50.acc_re);
        assert (u_20.acc_im == u_50.acc_im);
      end
    end
  end

endmodule
