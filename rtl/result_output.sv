// Result stream on clk_cir. The output register is the head of the two-entry
// output queue and the lane sum's tap register its tail, so the two read
// credits cover every tap between its first read and its transfer.
module result_output (
  input  logic        clk_cir,
  input  logic        rst_cir_n,
  input  logic [35:0] queue_data,
  input  logic        queue_toggle,
  input  logic        res_ready,
  output logic        res_valid,
  output logic        res_last,
  output logic [17:0] res_i,
  output logic [17:0] res_q,
  output logic        combine_done,
  output logic [1:0]  sent_count
);

  logic [5:0] taken;
  logic       waiting;
  logic       load;

  assign waiting = (queue_toggle != taken[0]);
  assign load    = waiting && (!res_valid || res_ready);

  always_ff @(posedge clk_cir or negedge rst_cir_n) begin
    if (!rst_cir_n) begin
      taken        <= '0;
      res_valid    <= 1'b0;
      res_last     <= 1'b0;
      res_i        <= '0;
      res_q        <= '0;
      combine_done <= 1'b0;
    end else begin
      if (load) begin
        taken     <= taken + 6'd1;
        res_valid <= 1'b1;
        res_last  <= (taken == 6'd63);
        {res_q, res_i} <= queue_data;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
      combine_done <= res_valid && res_ready && res_last;
    end
  end

  // Transfers so far, the credit count seen by the scheduler
  assign sent_count = taken[1:0] - {1'b0, res_valid};

endmodule
