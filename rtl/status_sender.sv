// Core end of the status handshake, publishing a fresh copy after every transfer
module status_sender (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [91:0] status,
  input  logic        status_ack,
  output logic        status_req,
  output logic [91:0] status_data
);

  logic ack_sync;
  logic capture;

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (ack_sync)
  );

  // Capture once the previous transfer is fully closed
  assign capture = ~status_req & ~ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req <= 1'b0;
      status_data <= 92'd0;
    end else begin
      status_req <= ~ack_sync;
      if (capture) begin
        status_data <= status;
      end
    end
  end

endmodule
