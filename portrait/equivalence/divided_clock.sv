// Release 4.0's clock roots beside release 3.0's, on one clk_cir and one set of resets
module divided_clock (
  input logic clk_cir,
  input logic hclk,
  input logic rst_n,
  input logic hresetn,
  input logic test_mode
);

  logic cir_root_30;
  logic rot_root_30;
  logic trk_root_30;
  logic rst_cir_30_n;
  logic cir_root_40;
  logic rot_root_40;
  logic trk_root_40;
  logic rst_cir_40_n;

  clock_reset_30 u_release30 (
    .clk_cir         (clk_cir),
    .hclk            (hclk),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .clk_cir_root    (cir_root_30),
    .clk_rot_root    (rot_root_30),
    .clk_trk_root    (trk_root_30),
    .rst_cir_n       (rst_cir_30_n),
    .rst_rot_n       (),
    .rst_trk_n       (),
    .rst_handshake_n (),
    .hrst_n          (),
    .hrst_core_n     ()
  );

  // The 4.0 gates are the kit cell's latch model, open while clk_cir is low. With test_mode
  // at 0 each root mux passes clk0, so a 4.0 root is its gate's output and a 3.0 root is its
  // divider flip-flop.
  clock_reset_40 u_release40 (
    .clk_cir         (clk_cir),
    .hclk            (hclk),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .clk_cir_root    (cir_root_40),
    .clk_rot_root    (rot_root_40),
    .clk_trk_root    (trk_root_40),
    .rst_cir_n       (rst_cir_40_n),
    .rst_rot_n       (),
    .rst_trk_n       (),
    .rst_handshake_n (),
    .hrst_n          (),
    .hrst_core_n     ()
  );

  // Values one step back
  logic started = 1'b0;
  logic reset_seen = 1'b0;
  logic clk_cir_q;
  logic rst_cir_q;
  logic rot_30_q;
  logic trk_30_q;
  logic rot_40_q;
  logic trk_40_q;

  always @($global_clock) begin
    started <= 1'b1;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    clk_cir_q <= clk_cir;
    rst_cir_q <= rst_cir_30_n;
    rot_30_q  <= rot_root_30;
    trk_30_q  <= trk_root_30;
    rot_40_q  <= rot_root_40;
    trk_40_q  <= trk_root_40;
  end

  logic cir_rise;
  logic rot_rise_30;
  logic trk_rise_30;
  logic rot_rise_40;
  logic trk_rise_40;
  logic divider_running;

  assign cir_rise    = clk_cir && !clk_cir_q;
  assign rot_rise_30 = rot_root_30 && !rot_30_q;
  assign trk_rise_30 = trk_root_30 && !trk_30_q;
  assign rot_rise_40 = rot_root_40 && !rot_40_q;
  assign trk_rise_40 = trk_root_40 && !trk_40_q;

  // An edge after reset: the divider was out of reset before the step and still is. The
  // dividers hold 0 in reset, which opens both 4.0 gates, so in reset 4.0's roots carry
  // clk_cir while 3.0's stay low.
  assign divider_running = rst_cir_q && rst_cir_30_n;

  // Function mode from power-up on
  always @(*) begin
    assume (!test_mode);
  end

  // Both copies start from their own power-up state, so they are compared once rst_n has
  // been low.
  always @(*) begin
    if (started && reset_seen) begin
      assert (rst_cir_40_n == rst_cir_30_n);
      assert (cir_root_40 == cir_root_30);
`ifdef ROT
      assert (!rot_rise_40 || cir_rise);
      assert (!rot_root_40 || clk_cir);
      if (divider_running) begin
        assert (rot_rise_40 == rot_rise_30);
      end
`endif
`ifdef TRK
      assert (!trk_rise_40 || cir_rise);
      assert (!trk_root_40 || clk_cir);
      if (divider_running) begin
        assert (trk_rise_40 == trk_rise_30);
      end
`endif
    end
  end

  // Edges that the proof speaks of, so that it cannot pass for want of them
`ifdef REACH
  always @(*) begin
    if (started && reset_seen && divider_running) begin
      cover (rot_rise_30 && rot_rise_40);
      cover (trk_rise_30 && trk_rise_40);
      cover (cir_rise && !rot_rise_40 && !trk_rise_40);
    end
  end
`endif

endmodule
