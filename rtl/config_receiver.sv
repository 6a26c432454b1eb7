// Core end of the configuration handshake
module config_receiver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_req,
  input  logic [144:0] cfg_data,
  output logic         cfg_ack,
  output logic         arm_event,
  output logic [144:0] arm_cfg
);

  logic req_sync;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (req_sync)
  );

  // The acknowledge doubles as the edge detector's previous value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= req_sync;
    end
  end

  assign arm_event = req_sync & ~cfg_ack;

  // The bus side holds the snapshot while its request is up
  assign arm_cfg = cfg_data;

endmodule
