// The read scheduler walks the output taps k (outer) and the block groups g
// (inner) once per packet in COMBINE, giving every lane one bank read pair per
// cycle, tap k+d on port 1 and tap k+d+1 on port 0. A tap starts only while it
// holds one of the two output queue credits, which return as result taps
// transfer on clk_cir. It also carries the group number and the tap start and
// end marks down the lane pipeline.
module read_scheduler #(
  parameter int LANES = 4
) (
  input  logic                     clk_rot_gated,
  input  logic                     clk_rot,
  input  logic                     rst_rot_n,
  input  logic [1:0]               phase,
  input  logic [6:0]               cfg_blocks,
  input  logic [3*LANES-1:0]       lane_offset,
  input  logic [1:0]               sent_count,
  output logic [5-$clog2(LANES):0] group,
  output logic [2-$clog2(LANES):0] capture_select,
  output logic [5-$clog2(LANES):0] check_group,
  output logic [5-$clog2(LANES):0] weight_group,
  output logic [LANES-1:0]         near_read,
  output logic [LANES-1:0]         far_read,
  output logic                     sum_first,
  output logic                     sum_last,
  output logic [7:0]               p0_csb,
  output logic [71:0]              p0_addr,
  output logic [7:0]               p1_csb,
  output logic [71:0]              p1_addr
);

  localparam int LANE_BITS   = $clog2(LANES);
  localparam int GROUP_BITS  = 6 - LANE_BITS;
  localparam int SELECT_BITS = 3 - LANE_BITS;
  localparam logic [1:0] COMBINE = 2'd3;

  logic [5:0]            tap;
  logic                  finished;
  logic                  credit_ok;
  logic [1:0]            started;
  logic [GROUP_BITS-1:0] last_group;
  logic                  combine;
  logic                  tap_start;
  logic                  tap_end;
  logic                  issue;
  logic [1:0]            started_next;
  logic [1:0]            in_flight_next;

  logic [GROUP_BITS-1:0] read_group;
  logic [GROUP_BITS-1:0] capture_group;
  logic [5:0]            near_tap [LANES];
  logic [5:0]            far_tap [LANES];
  logic [5:0]            first_pipe;
  logic [5:0]            last_pipe;

  // Issue decision
  assign last_group = GROUP_BITS'((cfg_blocks - 7'd1) >> LANE_BITS);
  assign combine    = (phase == COMBINE);
  assign tap_start  = (group == '0);
  assign tap_end    = (group == last_group);
  assign issue      = combine && !finished && (!tap_start || credit_ok);

  // Output queue credits
  assign started_next   = started + {1'b0, issue && tap_start};
  assign in_flight_next = started_next - sent_count;

  always_ff @(posedge clk_rot_gated or negedge rst_rot_n) begin
    if (!rst_rot_n) begin
      tap       <= '0;
      group     <= '0;
      started   <= '0;
      credit_ok <= 1'b1;
    end else begin
      if (issue) begin
        if (tap_end) begin
          group <= '0;
          tap   <= tap + 6'd1;
        end else begin
          group <= group + 1'b1;
        end
      end
      started   <= started_next;
      credit_ok <= (in_flight_next < 2'd2);
    end
  end

  // The gated clock stops outside COMBINE, so the end mark lives on the free root
  always_ff @(posedge clk_rot or negedge rst_rot_n) begin
    if (!rst_rot_n) begin
      finished <= 1'b0;
    end else if (!combine) begin
      finished <= 1'b0;
    end else if (issue && tap_end && (tap == 6'd63)) begin
      finished <= 1'b1;
    end
  end

  // Tap addresses and reads of each lane
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [2:0] offset;
    logic [7:0] near;
    logic [7:0] far;
    logic       block_valid;

    assign offset      = lane_offset[3*j +: 3];
    assign near        = {2'b00, tap} + {{5{offset[2]}}, offset};
    assign far         = near + 8'd1;
    assign block_valid = ({1'b0, group, LANE_BITS'(j)} < cfg_blocks);

    always_ff @(posedge clk_rot_gated or negedge rst_rot_n) begin
      if (!rst_rot_n) begin
        near_tap[j]  <= '0;
        far_tap[j]   <= '0;
        near_read[j] <= 1'b0;
        far_read[j]  <= 1'b0;
      end else begin
        near_tap[j]  <= near[5:0];
        far_tap[j]   <= far[5:0];
        near_read[j] <= issue && block_valid && (near[7:6] == 2'b00);
        far_read[j]  <= issue && block_valid && (far[7:6] == 2'b00);
      end
    end
  end

  // Group and tap marks down the pipeline
  always_ff @(posedge clk_rot_gated or negedge rst_rot_n) begin
    if (!rst_rot_n) begin
      read_group    <= '0;
      capture_group <= '0;
      check_group   <= '0;
      weight_group  <= '0;
      first_pipe    <= '0;
      last_pipe     <= '0;
    end else begin
      read_group    <= group;
      capture_group <= read_group;
      check_group   <= capture_group;
      weight_group  <= check_group;
      first_pipe    <= {first_pipe[4:0], issue && tap_start};
      last_pipe     <= {last_pipe[4:0], issue && tap_end};
    end
  end

  assign capture_select = capture_group[SELECT_BITS-1:0];
  assign sum_first      = first_pipe[5];
  assign sum_last       = last_pipe[5];

  // Bank ports, bank m served by lane m mod LANES
  for (genvar m = 0; m < 8; m++) begin : g_bank
    localparam int LANE = m % LANES;
    localparam logic [SELECT_BITS-1:0] SELECT = SELECT_BITS'(m / LANES);

    logic selected;

    assign selected          = (read_group[SELECT_BITS-1:0] == SELECT);
    assign p1_csb[m]         = !(near_read[LANE] && selected);
    assign p1_addr[9*m +: 9] = {read_group[GROUP_BITS-1:SELECT_BITS], near_tap[LANE]};
    assign p0_csb[m]         = !(far_read[LANE] && selected);
    assign p0_addr[9*m +: 9] = {read_group[GROUP_BITS-1:SELECT_BITS], far_tap[LANE]};
  end

endmodule
