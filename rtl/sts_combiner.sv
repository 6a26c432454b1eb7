// Top level of the STS phase tracker and coherent combiner. It connects the clock and
// reset unit, the AHB slave with both handshake ends, the receiver, tracker and combiner,
// the three clock gates and the ten SRAM macros. Bank port 0 belongs to the receiver's
// writes except in COMBINE, where the combiner's reads take it.
module sts_combiner #(
  parameter int LANES = 4
) (
  input  logic        clk_cir,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        cir_valid,
  input  logic        cir_first,
  input  logic        cir_last,
  input  logic [23:0] cir_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [17:0] res_i,
  output logic [17:0] res_q,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq
);

  localparam int LANE_BITS = $clog2(LANES);

  // Clocks and resets
  logic clk_cir_root;
  logic clk_rot_root;
  logic clk_trk_root;
  logic clk_feat;
  logic clk_trk_gated;
  logic clk_rot_gated;
  logic rst_cir_n;
  logic rst_rot_n;
  logic rst_trk_n;
  logic rst_handshake_n;
  logic hrst_n;
  logic hrst_core_n;

  // Handshakes
  logic         cfg_req;
  logic         cfg_ack;
  logic [144:0] cfg_data;
  logic         arm_event;
  logic [144:0] arm_cfg;
  logic         status_req;
  logic         status_ack;
  logic [91:0]  status_word;
  logic [91:0]  status_data;

  // Receiver
  logic [6:0]  feat_ready;
  logic [1:0]  phase;
  logic        tag;
  logic [6:0]  cfg_blocks;
  logic [25:0] cfg_start_freq;
  logic [15:0] cfg_kp;
  logic [15:0] cfg_ki;
  logic [15:0] cfg_kt;
  logic [15:0] cfg_coupling;
  logic [15:0] cfg_gphi;
  logic [15:0] cfg_gomega;
  logic [15:0] cfg_gtau;
  logic [10:0] error_flags;
  logic        check_flag;
  logic [3:0]  done_count;
  logic [15:0] fmt_sat;
  logic [7:0]  bank_wr_csb;
  logic        bank_wr_web;
  logic [8:0]  bank_wr_addr;
  logic [31:0] bank_wr_data;
  logic        feat_csb0;
  logic        feat_web0;
  logic [7:0]  feat_addr0;
  logic [31:0] feat_din0;
  logic [31:0] feat_dout0;

  // Tracker
  logic                 feat_csb1;
  logic [7:0]           feat_addr1;
  logic [31:0]          feat_dout1;
  logic                 state_csb0;
  logic                 state_web0;
  logic [7:0]           state_addr0;
  logic [31:0]          state_din0;
  logic                 state_csb1;
  logic [7:0]           state_addr1;
  logic [31:0]          state_dout1;
  logic [2:0]           pred_offset;
  logic [6:0]           pred_block;
  logic                 track_done;
  logic                 lt_we;
  logic [LANE_BITS-1:0] lt_lane;
  logic [5-LANE_BITS:0] lt_index;
  logic [34:0]          lt_data;
  logic [25:0]          freq_est;

  // Combiner
  logic [7:0]   p0_csb;
  logic [71:0]  p0_addr;
  logic [255:0] p0_dout;
  logic [7:0]   p1_csb;
  logic [71:0]  p1_addr;
  logic [255:0] p1_dout;
  logic         combine_done;
  logic [15:0]  check_count;
  logic [15:0]  out_sat;

  // Bank port 0
  logic         combine_phase;
  logic [7:0]   bank_csb0;
  logic         bank_web0;
  logic [71:0]  bank_addr0;

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  clock_reset u_clock_reset (
    .clk_cir         (clk_cir),
    .hclk            (hclk),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .clk_cir_root    (clk_cir_root),
    .clk_rot_root    (clk_rot_root),
    .clk_trk_root    (clk_trk_root),
    .rst_cir_n       (rst_cir_n),
    .rst_rot_n       (rst_rot_n),
    .rst_trk_n       (rst_trk_n),
    .rst_handshake_n (rst_handshake_n),
    .hrst_n          (hrst_n),
    .hrst_core_n     (hrst_core_n)
  );

  // Clock gates
  clock_gate u_gate_feat (
    .clk         (clk_cir_root),
    .enable      (phase == 2'd1),
    .test_enable (test_mode),
    .gclk        (clk_feat)
  );

  clock_gate u_gate_trk (
    .clk         (clk_trk_root),
    .enable      (phase != 2'd0),
    .test_enable (test_mode),
    .gclk        (clk_trk_gated)
  );

  clock_gate u_gate_rot (
    .clk         (clk_rot_root),
    .enable      (phase == 2'd3),
    .test_enable (test_mode),
    .gclk        (clk_rot_gated)
  );

  // Bus side
  ahb_slave u_ahb (
    .hclk        (hclk),
    .hrst_n      (hrst_n),
    .hrst_core_n (hrst_core_n),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .cfg_data    (cfg_data),
    .status_req  (status_req),
    .status_ack  (status_ack),
    .status_data (status_data)
  );

  config_receiver u_config_rx (
    .clk       (clk_cir_root),
    .rst_n     (rst_handshake_n),
    .cfg_req   (cfg_req),
    .cfg_data  (cfg_data),
    .cfg_ack   (cfg_ack),
    .arm_event (arm_event),
    .arm_cfg   (arm_cfg)
  );

  // Status word, armed while a packet is open. CHECK comes from the lanes' count, since
  // the receiver never sees a word fail.
  assign check_flag  = check_count != 16'd0;
  assign status_word = {freq_est, check_count, out_sat, fmt_sat, check_flag, error_flags[9:0], done_count, phase != 2'd0, phase};

  status_sender u_status_tx (
    .clk         (clk_cir_root),
    .rst_n       (rst_handshake_n),
    .status      (status_word),
    .status_ack  (status_ack),
    .status_req  (status_req),
    .status_data (status_data)
  );

  // Core
  receiver #(
    .LANES (LANES)
  ) u_receiver (
    .clk_cir        (clk_cir_root),
    .clk_feat       (clk_feat),
    .rst_cir_n      (rst_cir_n),
    .cir_valid      (cir_valid),
    .cir_first      (cir_first),
    .cir_last       (cir_last),
    .cir_data       (cir_data),
    .arm_event      (arm_event),
    .arm_cfg        (arm_cfg),
    .track_done     (track_done),
    .combine_done   (combine_done),
    .pred_offset    (pred_offset),
    .pred_block     (pred_block),
    .feat_ready     (feat_ready),
    .phase          (phase),
    .tag            (tag),
    .cfg_blocks     (cfg_blocks),
    .cfg_start_freq (cfg_start_freq),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_kt         (cfg_kt),
    .cfg_coupling   (cfg_coupling),
    .cfg_gphi       (cfg_gphi),
    .cfg_gomega     (cfg_gomega),
    .cfg_gtau       (cfg_gtau),
    .error_flags    (error_flags),
    .done_count     (done_count),
    .fmt_sat        (fmt_sat),
    .bank_wr_csb    (bank_wr_csb),
    .bank_wr_web    (bank_wr_web),
    .bank_wr_addr   (bank_wr_addr),
    .bank_wr_data   (bank_wr_data),
    .feat_csb0      (feat_csb0),
    .feat_web0      (feat_web0),
    .feat_addr0     (feat_addr0),
    .feat_din0      (feat_din0),
    .feat_dout0     (feat_dout0)
  );

  tracker #(
    .LANES (LANES)
  ) u_tracker (
    .clk_trk_gated  (clk_trk_gated),
    .rst_trk_n      (rst_trk_n),
    .phase          (phase),
    .tag            (tag),
    .cfg_blocks     (cfg_blocks),
    .cfg_start_freq (cfg_start_freq),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_kt         (cfg_kt),
    .cfg_coupling   (cfg_coupling),
    .cfg_gphi       (cfg_gphi),
    .cfg_gomega     (cfg_gomega),
    .cfg_gtau       (cfg_gtau),
    .feat_ready     (feat_ready),
    .feat_csb1      (feat_csb1),
    .feat_addr1     (feat_addr1),
    .feat_dout1     (feat_dout1),
    .state_csb0     (state_csb0),
    .state_web0     (state_web0),
    .state_addr0    (state_addr0),
    .state_din0     (state_din0),
    .state_csb1     (state_csb1),
    .state_addr1    (state_addr1),
    .state_dout1    (state_dout1),
    .pred_offset    (pred_offset),
    .pred_block     (pred_block),
    .track_done     (track_done),
    .lt_we          (lt_we),
    .lt_lane        (lt_lane),
    .lt_index       (lt_index),
    .lt_data        (lt_data),
    .freq_est       (freq_est)
  );

  combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk_rot_gated (clk_rot_gated),
    .clk_rot       (clk_rot_root),
    .clk_cir       (clk_cir_root),
    .clk_trk_gated (clk_trk_gated),
    .rst_rot_n     (rst_rot_n),
    .rst_cir_n     (rst_cir_n),
    .rst_trk_n     (rst_trk_n),
    .phase         (phase),
    .tag           (tag),
    .cfg_blocks    (cfg_blocks),
    .lt_we         (lt_we),
    .lt_lane       (lt_lane),
    .lt_index      (lt_index),
    .lt_data       (lt_data),
    .p0_csb        (p0_csb),
    .p0_addr       (p0_addr),
    .p0_dout       (p0_dout),
    .p1_csb        (p1_csb),
    .p1_addr       (p1_addr),
    .p1_dout       (p1_dout),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_i         (res_i),
    .res_q         (res_q),
    .res_ready     (res_ready),
    .combine_done  (combine_done),
    .check_count   (check_count),
    .out_sat       (out_sat)
  );

  // Bank port 0: lane reads in COMBINE, formatter writes otherwise
  assign combine_phase = phase == 2'd3;
  assign bank_csb0 = combine_phase ? p0_csb : bank_wr_csb;
  assign bank_web0 = combine_phase ? 1'b1 : bank_wr_web;
  assign bank_addr0 = combine_phase ? p0_addr : {8{bank_wr_addr}};

  // Tap banks
  sram_512x32 u_bank0 (
    .clk0   (clk_cir_root),
    .csb0   (bank_csb0[0]),
    .web0   (bank_web0),
    .wmask0 (4'hF),
    .addr0  (bank_addr0[8:0]),
    .din0   (bank_wr_data),
    .dout0  (p0_dout[31:0]),
    .clk1   (clk_rot_root),
    .csb1   (p1_csb[0]),
    .addr1  (p1_addr[8:0]),
    .dout1  (p1_dout[31:0])
  );

  sram_512x32 u_bank1 (
    .clk0   (clk_cir_root),
    .csb0   (bank_csb0[1]),
    .web0   (bank_web0),
    .wmask0 (4'hF),
    .addr0  (bank_addr0[17:9]),
    .din0   (bank_wr_data),
    .dout0  (p0_dout[63:32]),
    .clk1   (clk_rot_root),
    .csb1   (p1_csb[1]),
    .addr1  (p1_addr[17:9]),
    .dout1  (p1_dout[63:32])
  );

  sram_512x32 u_bank2 (
    .clk0   (clk_cir_root),
    .csb0   (bank_csb0[2]),
    .web0   (bank_web0),
    .wmask0 (4'hF),
    .addr0  (bank_addr0[26:18]),
    .din0   (bank_wr_data),
    .dout0  (p0_dout[95:64]),
    .clk1   (clk_rot_root),
    .csb1   (p1_csb[2]),
    .addr1  (p1_addr[26:18]),
    .dout1  (p1_dout[95:64])
  );

  sram_512x32 u_bank3 (
    .clk0   (clk_cir_root),
    .csb0   (bank_csb0[3]),
    .web0   (bank_web0),
    .wmask0 (4'hF),
    .addr0  (bank_addr0[35:27]),
    .din0   (bank_wr_data),
    .dout0  (p0_dout[127:96]),
    .clk1   (clk_rot_root),
    .csb1   (p1_csb[3]),
    .addr1  (p1_addr[35:27]),
    .dout1  (p1_dout[127:96])
  );

  sram_512x32 u_bank4 (
    .clk0   (clk_cir_root),
    .csb0   (bank_csb0[4]),
    .web0   (bank_web0),
    .wmask0 (4'hF),
    .addr0  (bank_addr0[44:36]),
    .din0   (bank_wr_data),
    .dout0  (p0_dout[159:128]),
    .clk1   (clk_rot_root),
    .csb1   (p1_csb[4]),
    .addr1  (p1_addr[44:36]),
    .dout1  (p1_dout[159:128])
  );

  sram_512x32 u_bank5 (
    .clk0   (clk_cir_root),
    .csb0   (bank_csb0[5]),
    .web0   (bank_web0),
    .wmask0 (4'hF),
    .addr0  (bank_addr0[53:45]),
    .din0   (bank_wr_data),
    .dout0  (p0_dout[191:160]),
    .clk1   (clk_rot_root),
    .csb1   (p1_csb[5]),
    .addr1  (p1_addr[53:45]),
    .dout1  (p1_dout[191:160])
  );

  sram_512x32 u_bank6 (
    .clk0   (clk_cir_root),
    .csb0   (bank_csb0[6]),
    .web0   (bank_web0),
    .wmask0 (4'hF),
    .addr0  (bank_addr0[62:54]),
    .din0   (bank_wr_data),
    .dout0  (p0_dout[223:192]),
    .clk1   (clk_rot_root),
    .csb1   (p1_csb[6]),
    .addr1  (p1_addr[62:54]),
    .dout1  (p1_dout[223:192])
  );

  sram_512x32 u_bank7 (
    .clk0   (clk_cir_root),
    .csb0   (bank_csb0[7]),
    .web0   (bank_web0),
    .wmask0 (4'hF),
    .addr0  (bank_addr0[71:63]),
    .din0   (bank_wr_data),
    .dout0  (p0_dout[255:224]),
    .clk1   (clk_rot_root),
    .csb1   (p1_csb[7]),
    .addr1  (p1_addr[71:63]),
    .dout1  (p1_dout[255:224])
  );

  // Feature and state memories
  sram_256x32 u_feature_mem (
    .clk0   (clk_cir_root),
    .csb0   (feat_csb0),
    .web0   (feat_web0),
    .wmask0 (4'hF),
    .addr0  (feat_addr0),
    .din0   (feat_din0),
    .dout0  (feat_dout0),
    .clk1   (clk_trk_root),
    .csb1   (feat_csb1),
    .addr1  (feat_addr1),
    .dout1  (feat_dout1)
  );

  // Port 0 only writes, so its read data is left open
  sram_256x32 u_state_mem (
    .clk0   (clk_trk_root),
    .csb0   (state_csb0),
    .web0   (state_web0),
    .wmask0 (4'hF),
    .addr0  (state_addr0),
    .din0   (state_din0),
    .dout0  (),
    .clk1   (clk_trk_root),
    .csb1   (state_csb1),
    .addr1  (state_addr1),
    .dout1  (state_dout1)
  );

endmodule
