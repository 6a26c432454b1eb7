`timescale 1ns/1ps
// Rising edges of the 5.0 clock gates' outputs in functional mode, with the packets and RECEIVE spans
// that set them, printed at the end of the run
module gate_edge_probe;

  localparam int LANES   = 4;
  localparam int ENTRIES = 16;

  // The gates' enables are unknown until the first reset, so counting starts at its release
  bit counting = 1'b0;

  always @(posedge sts_combiner_tb.rst_n) counting = 1'b1;

  function automatic bit functional();
    return counting && sts_combiner_tb.rst_n === 1'b1 && sts_combiner_tb.test_mode === 1'b0;
  endfunction

  // Gate outputs
  longint entry_edges [LANES][ENTRIES];
  longint backward_edges = 0;
  longint format_edges = 0;
  longint feat_edges = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
      wire gclk = sts_combiner_tb.dut.u_combiner.g_lane[lane].u_table.g_entry[index].u_gate.gclk;

      initial entry_edges[lane][index] = 0;

      always @(posedge gclk) if (gclk === 1'b1 && functional()) entry_edges[lane][index]++;
    end
  end

  always @(posedge sts_combiner_tb.dut.clk_backward)
    if (sts_combiner_tb.dut.clk_backward === 1'b1 && functional()) backward_edges++;

  always @(posedge sts_combiner_tb.dut.clk_format)
    if (sts_combiner_tb.dut.clk_format === 1'b1 && functional()) format_edges++;

  always @(posedge sts_combiner_tb.dut.clk_feat)
    if (sts_combiner_tb.dut.clk_feat === 1'b1 && functional()) feat_edges++;

  // Phases, sampled in the middle of each clk_cir cycle. A span that a re-arm ends in the cycle of an
  // STS take still has that tap's bank write to come.
  longint receive_cycles = 0;
  int     receive_spans = 0;
  int     rearm_takes = 0;
  int     arms = 0;
  int     packet_blocks [$];
  logic [1:0] phase_before = 2'd0;
  bit     take_at_rearm = 1'b0;

  always @(negedge sts_combiner_tb.dut.clk_cir_root) begin
    if (functional()) begin
      if (sts_combiner_tb.dut.phase == 2'd1) begin
        receive_cycles++;
        if (phase_before != 2'd1) receive_spans++;
      end else if (phase_before == 2'd1 && take_at_rearm) begin
        rearm_takes++;
      end
      if (sts_combiner_tb.dut.phase == 2'd2 && phase_before == 2'd1) packet_blocks.push_back(sts_combiner_tb.dut.cfg_blocks);
      if (sts_combiner_tb.dut.u_receiver.packet_start === 1'b1) arms++;
      take_at_rearm = sts_combiner_tb.dut.phase == 2'd1 && sts_combiner_tb.dut.u_receiver.packet_start === 1'b1
                      && sts_combiner_tb.dut.u_receiver.u_write_formatter.take === 1'b1
                      && sts_combiner_tb.dut.u_receiver.u_write_formatter.sts_tap === 1'b1;
      phase_before = sts_combiner_tb.dut.phase;
    end
  end

  // Report
  final begin
    $display("gate edges: arms %0d", arms);
    foreach (packet_blocks[packet]) $display("gate edges: packet %0d blocks %0d", packet, packet_blocks[packet]);
    $display("gate edges: receive cycles %0d spans %0d rearm_takes %0d", receive_cycles, receive_spans, rearm_takes);
    $display("gate edges: u_gate_feat %0d", feat_edges);
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < ENTRIES; index++)
        $display("gate edges: u_combiner.g_lane[%0d].u_table.g_entry[%0d].u_gate %0d", lane, index,
                 entry_edges[lane][index]);
    $display("gate edges: u_gate_backward %0d", backward_edges);
    $display("gate edges: u_gate_format %0d", format_edges);
    $display("gate edges: end");
  end

endmodule

bind sts_combiner_tb gate_edge_probe u_gate_edge_probe ();
