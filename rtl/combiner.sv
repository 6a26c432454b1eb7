// Combining datapath: lane tables, read scheduler, lanes, lane sum and result stream
module combiner #(
  parameter int LANES = 4
) (
  input  logic                     clk_rot_gated,
  input  logic                     clk_rot,
  input  logic                     clk_cir,
  input  logic                     clk_trk_gated,
  input  logic                     rst_rot_n,
  input  logic                     rst_cir_n,
  input  logic                     rst_trk_n,
  input  logic [1:0]               phase,
  input  logic                     tag,
  input  logic [6:0]               cfg_blocks,
  input  logic                     lt_we,
  input  logic [$clog2(LANES)-1:0] lt_lane,
  input  logic [5-$clog2(LANES):0] lt_index,
  input  logic [34:0]              lt_data,
  output logic [7:0]               p0_csb,
  output logic [71:0]              p0_addr,
  // Bits 31:30 of a tap word are zero and take no part in the checks
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]             p0_dout,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]               p1_csb,
  output logic [71:0]              p1_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]             p1_dout,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     res_valid,
  output logic                     res_last,
  output logic [17:0]              res_i,
  output logic [17:0]              res_q,
  input  logic                     res_ready,
  output logic                     combine_done,
  output logic [15:0]              check_count,
  output logic [15:0]              out_sat
);

  localparam int GROUP_BITS  = 6 - $clog2(LANES);
  localparam int SELECT_BITS = 3 - $clog2(LANES);
  localparam int BANKS       = 8 / LANES;

  logic [GROUP_BITS-1:0]        group;
  logic [SELECT_BITS-1:0]       capture_select;
  logic [GROUP_BITS-1:0]        check_group;
  logic [GROUP_BITS-1:0]        weight_group;
  logic [3*LANES-1:0]           lane_offset;
  logic [LANES-1:0]             near_read;
  logic [LANES-1:0]             far_read;
  logic                         sum_first;
  logic                         sum_last;
  logic [7:0]                   read_p0_csb;
  logic                         blank;
  logic [14*LANES-1:0]          lane_z_i;
  logic [14*LANES-1:0]          lane_z_q;
  logic [2*LANES-1:0]           lane_check_fail;
  logic [35:0]                  queue_data;
  logic                         queue_toggle;
  logic [1:0]                   sent_count;
  logic                         tap_saturated;
  logic                         packet_tag;

  read_scheduler #(.LANES(LANES)) u_scheduler (
    .clk_rot_gated  (clk_rot_gated),
    .clk_rot        (clk_rot),
    .rst_rot_n      (rst_rot_n),
    .phase          (phase),
    .cfg_blocks     (cfg_blocks),
    .lane_offset    (lane_offset),
    .sent_count     (sent_count),
    .group          (group),
    .capture_select (capture_select),
    .check_group    (check_group),
    .weight_group   (weight_group),
    .near_read      (near_read),
    .far_read       (far_read),
    .sum_first      (sum_first),
    .sum_last       (sum_last),
    .p0_csb         (read_p0_csb),
    .p0_addr        (p0_addr),
    .p1_csb         (p1_csb),
    .p1_addr        (p1_addr)
  );

  // Port 0 samples on both clk_cir edges of a clk_rot cycle; only the middle one reads
  port0_blank u_port0_blank (
    .clk_rot_gated (clk_rot_gated),
    .clk_cir       (clk_cir),
    .rst_rot_n     (rst_rot_n),
    .rst_cir_n     (rst_cir_n),
    .blank         (blank)
  );

  assign p0_csb = read_p0_csb | {8{blank}};

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [7:0]          fraction;
    logic [11:0]         cos;
    logic [11:0]         sin;
    logic [30*BANKS-1:0] p0_data;
    logic [30*BANKS-1:0] p1_data;

    // Banks j, j + LANES and so on
    for (genvar m = 0; m < BANKS; m++) begin : g_bank
      assign p0_data[30*m +: 30] = p0_dout[32*(j+LANES*m) +: 30];
      assign p1_data[30*m +: 30] = p1_dout[32*(j+LANES*m) +: 30];
    end

    lane_table #(.LANES(LANES), .LANE(j)) u_table (
      .clk_trk_gated (clk_trk_gated),
      .rst_trk_n     (rst_trk_n),
      .lt_we         (lt_we),
      .lt_lane       (lt_lane),
      .lt_index      (lt_index),
      .lt_data       (lt_data),
      .offset_index  (group),
      .offset        (lane_offset[3*j +: 3]),
      .weight_index  (weight_group),
      .fraction      (fraction),
      .cos           (cos),
      .sin           (sin)
    );

    combiner_lane #(.LANES(LANES), .LANE(j)) u_lane (
      .clk_rot_gated  (clk_rot_gated),
      .rst_rot_n      (rst_rot_n),
      .tag            (packet_tag),
      .p0_data        (p0_data),
      .p1_data        (p1_data),
      .near_read      (near_read[j]),
      .far_read       (far_read[j]),
      .capture_select (capture_select),
      .check_group    (check_group),
      .fraction       (fraction),
      .cos            (cos),
      .sin            (sin),
      .check_fail     (lane_check_fail[2*j +: 2]),
      .z_i            (lane_z_i[14*j +: 14]),
      .z_q            (lane_z_q[14*j +: 14])
    );
  end

  lane_sum #(.LANES(LANES)) u_lane_sum (
    .clk_rot_gated (clk_rot_gated),
    .rst_rot_n     (rst_rot_n),
    .lane_z_i      (lane_z_i),
    .lane_z_q      (lane_z_q),
    .sum_first     (sum_first),
    .sum_last      (sum_last),
    .queue_data    (queue_data),
    .queue_toggle  (queue_toggle),
    .tap_saturated (tap_saturated)
  );

  packet_counters #(.LANES(LANES)) u_counters (
    .clk_rot         (clk_rot),
    .rst_rot_n       (rst_rot_n),
    .tag             (tag),
    .lane_check_fail (lane_check_fail),
    .tap_saturated   (tap_saturated),
    .packet_tag      (packet_tag),
    .check_count     (check_count),
    .out_sat         (out_sat)
  );

  result_output u_result_output (
    .clk_cir      (clk_cir),
    .rst_cir_n    (rst_cir_n),
    .queue_data   (queue_data),
    .queue_toggle (queue_toggle),
    .res_ready    (res_ready),
    .res_valid    (res_valid),
    .res_last     (res_last),
    .res_i        (res_i),
    .res_q        (res_q),
    .combine_done (combine_done),
    .sent_count   (sent_count)
  );

endmodule
