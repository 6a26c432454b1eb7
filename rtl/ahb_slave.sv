// Zero-wait AHB-Lite slave with the register map and the bus ends of two four-phase
// handshakes. An arm copies every configuration register into a transfer register that
// stays put while the request crosses to clk_cir. The core publishes its status again and
// again, and each copy is taken on the synchronized rising edge of the core's request.
// Either reset clears the handshake ends and the status copies, and hresetn alone clears
// the configuration registers.
module ahb_slave (
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         hrst_core_n,
  input  logic         hsel,
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,
  output logic         cfg_req,
  input  logic         cfg_ack,
  output logic [144:0] cfg_data,
  input  logic         status_req,
  output logic         status_ack,
  input  logic [91:0]  status_data
);

  localparam logic [5:0] WORD_CTRL        = 6'h00;
  localparam logic [5:0] WORD_BLOCKS      = 6'h01;
  localparam logic [5:0] WORD_START_FREQ  = 6'h02;
  localparam logic [5:0] WORD_PHASE_GAIN  = 6'h03;
  localparam logic [5:0] WORD_TIMING_GAIN = 6'h04;
  localparam logic [5:0] WORD_BACK_GAIN   = 6'h05;
  localparam logic [5:0] WORD_BACK_GAIN_T = 6'h06;
  localparam logic [5:0] WORD_STATUS      = 6'h08;
  localparam logic [5:0] WORD_ERROR       = 6'h09;
  localparam logic [5:0] WORD_SATURATION  = 6'h0A;
  localparam logic [5:0] WORD_CHECKS      = 6'h0B;
  localparam logic [5:0] WORD_FREQ_EST    = 6'h0C;
  localparam logic [5:0] WORD_IRQ_STATUS  = 6'h0D;

  logic        handshake_rst_n;
  logic        select;
  logic [5:0]  word;
  logic [3:0]  lanes;
  logic        mapped;
  logic        read_only;
  logic        arm_in_reset;
  logic        refused;
  logic        write_q;
  logic [5:0]  word_q;
  logic [3:0]  lanes_q;
  logic [31:0] write_mask;
  logic        arm_write;
  logic        arm_busy;
  logic        arm_start;
  logic        cfg_ack_sync;
  logic        status_req_sync;
  logic        status_take;
  logic [1:0]  irq_clear;
  logic        done_event;
  logic        error_event;

  logic        irq_done_en;
  logic        irq_error_en;
  logic [6:0]  blocks;
  logic [25:0] start_freq;
  logic [31:0] phase_gain;
  logic [31:0] timing_gain;
  logic [31:0] back_gain;
  logic [15:0] back_gain_t;
  logic [1:0]  irq_status;
  logic        status_valid;
  logic [91:0] status_copy;

  // Status word fields
  logic [1:0]  copy_phase;
  logic        copy_armed;
  logic [3:0]  copy_done_count;
  logic [10:0] copy_error;
  logic [15:0] copy_fmt_sat;
  logic [15:0] copy_out_sat;
  logic [15:0] copy_checks;
  logic [25:0] copy_freq_est;

  assign copy_phase = status_copy[1:0];
  assign copy_armed = status_copy[2];
  assign copy_done_count = status_copy[6:3];
  assign copy_error = status_copy[17:7];
  assign copy_fmt_sat = status_copy[33:18];
  assign copy_out_sat = status_copy[49:34];
  assign copy_checks = status_copy[65:50];
  assign copy_freq_est = status_copy[91:66];

  assign handshake_rst_n = hrst_n & hrst_core_n;

  // Address phase
  assign select = hsel & hready & htrans[1];
  assign word = haddr[7:2];

  always_comb begin
    case (hsize)
      3'd0: lanes = 4'b0001 << haddr[1:0];
      3'd1: lanes = haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  assign mapped = (word <= WORD_BACK_GAIN_T) | ((word >= WORD_STATUS) & (word <= WORD_IRQ_STATUS));
  assign read_only = (word >= WORD_STATUS) & (word <= WORD_FREQ_EST);

  // Any write reaching CTRL.ARM is refused while the core is in reset, since the
  // written value is not known until the data phase.
  assign arm_in_reset = (word == WORD_CTRL) & lanes[0] & ~hrst_core_n;
  assign refused = ~mapped | (hwrite & (read_only | arm_in_reset));

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      write_q <= 1'b0;
      word_q <= 6'd0;
      lanes_q <= 4'd0;
    end else begin
      write_q <= select & hwrite & ~refused;
      if (select) begin
        word_q <= word;
        lanes_q <= lanes;
      end
    end
  end

  // Two-cycle error response
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (select & refused) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
    end else begin
      hresp <= 1'b0;
    end
  end

  // Data phase writes
  assign write_mask = {{8{lanes_q[3]}}, {8{lanes_q[2]}}, {8{lanes_q[1]}}, {8{lanes_q[0]}}};

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      irq_done_en <= 1'b1;
      irq_error_en <= 1'b1;
      blocks <= 7'h40;
      start_freq <= 26'h0000000;
      phase_gain <= 32'h10006000;
      timing_gain <= 32'h01002000;
      back_gain <= 32'h80008000;
      back_gain_t <= 16'h8000;
    end else if (write_q) begin
      case (word_q)
        WORD_CTRL: begin
          if (lanes_q[0]) begin
            irq_done_en <= hwdata[1];
            irq_error_en <= hwdata[2];
          end
        end
        WORD_BLOCKS: blocks <= (blocks & ~write_mask[6:0]) | (hwdata[6:0] & write_mask[6:0]);
        WORD_START_FREQ: start_freq <= (start_freq & ~write_mask[25:0]) | (hwdata[25:0] & write_mask[25:0]);
        WORD_PHASE_GAIN: phase_gain <= (phase_gain & ~write_mask) | (hwdata & write_mask);
        WORD_TIMING_GAIN: timing_gain <= (timing_gain & ~write_mask) | (hwdata & write_mask);
        WORD_BACK_GAIN: back_gain <= (back_gain & ~write_mask) | (hwdata & write_mask);
        WORD_BACK_GAIN_T: back_gain_t <= (back_gain_t & ~write_mask[15:0]) | (hwdata[15:0] & write_mask[15:0]);
        default: ;
      endcase
    end
  end

  // Configuration handshake
  sync_2ff u_cfg_ack_sync (
    .clk   (hclk),
    .rst_n (handshake_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  assign arm_busy = cfg_req | cfg_ack_sync;
  assign arm_write = write_q & (word_q == WORD_CTRL) & lanes_q[0] & hwdata[0];
  assign arm_start = arm_write & ~arm_busy;

  always_ff @(posedge hclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      cfg_req <= 1'b0;
    end else if (arm_start) begin
      cfg_req <= 1'b1;
    end else if (cfg_ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  // Snapshot, held while the request is up
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      cfg_data <= 145'd0;
    end else if (arm_start) begin
      cfg_data <= {back_gain_t, back_gain, timing_gain, phase_gain, start_freq, blocks};
    end
  end

  // Status handshake
  sync_2ff u_status_req_sync (
    .clk   (hclk),
    .rst_n (handshake_rst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  assign status_take = status_req_sync & ~status_ack;

  always_ff @(posedge hclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      status_ack <= 1'b0;
      status_valid <= 1'b0;
      status_copy <= 92'd0;
    end else begin
      status_ack <= status_req_sync;
      if (status_take) begin
        status_valid <= 1'b1;
        status_copy <= status_data;
      end
    end
  end

  // Interrupt flags, compared with the previous copy
  assign done_event = status_take & status_valid & (status_data[6:3] != copy_done_count);
  assign error_event = status_take & status_valid & (|(status_data[17:7] & ~copy_error));
  assign irq_clear = {2{write_q & (word_q == WORD_IRQ_STATUS) & lanes_q[0]}} & hwdata[1:0];

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      irq_status <= 2'b00;
    end else begin
      irq_status[0] <= done_event | (irq_status[0] & ~irq_clear[0]);
      irq_status[1] <= error_event | (irq_status[1] & ~irq_clear[1]);
    end
  end

  assign irq = (irq_status[0] & irq_done_en) | (irq_status[1] & irq_error_en);

  // Read data
  always_comb begin
    case (word_q)
      WORD_CTRL: hrdata = {29'd0, irq_error_en, irq_done_en, arm_busy};
      WORD_BLOCKS: hrdata = {25'd0, blocks};
      WORD_START_FREQ: hrdata = {6'd0, start_freq};
      WORD_PHASE_GAIN: hrdata = phase_gain;
      WORD_TIMING_GAIN: hrdata = timing_gain;
      WORD_BACK_GAIN: hrdata = back_gain;
      WORD_BACK_GAIN_T: hrdata = {16'd0, back_gain_t};
      WORD_STATUS: hrdata = {24'd0, copy_done_count, status_valid, copy_armed, copy_phase};
      WORD_ERROR: hrdata = {21'd0, copy_error};
      WORD_SATURATION: hrdata = {copy_out_sat, copy_fmt_sat};
      WORD_CHECKS: hrdata = {16'd0, copy_checks};
      WORD_FREQ_EST: hrdata = {6'd0, copy_freq_est};
      WORD_IRQ_STATUS: hrdata = {30'd0, irq_status};
      default: hrdata = 32'd0;
    endcase
  end

endmodule
