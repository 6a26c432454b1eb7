`timescale 1ns/1ps

module sts_combiner_tb;

  // Register map
  localparam logic [7:0] REG_CTRL        = 8'h00;
  localparam logic [7:0] REG_BLOCKS      = 8'h04;
  localparam logic [7:0] REG_START_FREQ  = 8'h08;
  localparam logic [7:0] REG_PHASE_GAIN  = 8'h0C;
  localparam logic [7:0] REG_TIMING_GAIN = 8'h10;
  localparam logic [7:0] REG_BACK_GAIN   = 8'h14;
  localparam logic [7:0] REG_BACK_GAIN_T = 8'h18;
  localparam logic [7:0] REG_STATUS      = 8'h20;
  localparam logic [7:0] REG_ERROR       = 8'h24;
  localparam logic [7:0] REG_SATURATION  = 8'h28;
  localparam logic [7:0] REG_CHECKS      = 8'h2C;
  localparam logic [7:0] REG_FREQ_EST    = 8'h30;
  localparam logic [7:0] REG_IRQ_STATUS  = 8'h34;

  localparam int CONFIG_REGS = 7;
  localparam logic [31:0] CONFIG_RESET [CONFIG_REGS] = '{32'h0000_0006, 32'h0000_0040, 32'h0000_0000, 32'h1000_6000,
                                                          32'h0100_2000, 32'h8000_8000, 32'h0000_8000};
  localparam logic [31:0] CONFIG_MASK  [CONFIG_REGS] = '{32'h0000_0006, 32'h0000_007F, 32'h03FF_FFFF, 32'hFFFF_FFFF,
                                                          32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF};

  // Error flags
  localparam logic [31:0] FLAG_SHORT   = 32'h001;
  localparam logic [31:0] FLAG_RESTART = 32'h040;
  localparam logic [31:0] FLAG_REFUSED = 32'h080;
  localparam logic [31:0] FLAG_CONFIG  = 32'h100;
  localparam logic [31:0] FLAG_DROPPED = 32'h200;

  localparam logic [31:0] STATUS_VALID = 32'h8;
  localparam logic [1:0]  PHASE_IDLE = 2'd0, PHASE_RECEIVE = 2'd1, PHASE_TRACK = 2'd2, PHASE_COMBINE = 2'd3;

  localparam logic [1:0] HTRANS_IDLE = 2'b00, HTRANS_BUSY = 2'b01, HTRANS_NONSEQ = 2'b10, HTRANS_SEQ = 2'b11;

  // Timeouts, in clk_cir cycles unless named otherwise
  localparam int RESULT_TIMEOUT  = 10000;
  localparam int ARM_POLLS       = 100;
  localparam int STATUS_POLLS    = 400;
  localparam int ERROR_LIMIT     = 8;

  // Clocks and resets
  real  cir_period  = 12.0192;
  real  hclk_period = 26.0417;
  real  hclk_start  = 0.0;
  real  core_reset_ns;
  real  ahb_reset_ns;
  logic clk_cir = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic hresetn = 1'b1;

  // Design ports
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = 8'h00;
  wire  [7:0]  scan_out;
  logic        cir_valid = 1'b0;
  logic        cir_first = 1'b0;
  logic        cir_last  = 1'b0;
  logic [23:0] cir_data  = 24'h0;
  wire         res_valid;
  logic        res_ready = 1'b0;
  wire         res_last;
  wire  [17:0] res_i;
  wire  [17:0] res_q;
  logic        hsel   = 1'b0;
  logic [7:0]  haddr  = 8'h00;
  logic [1:0]  htrans = HTRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'd2;
  logic [31:0] hwdata = 32'h0;
  logic        hready_hold = 1'b0;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;

  bit monitor_on = 1'b0;
  bit tap_values_known = 1'b1;

  // Single slave: the bus is ready when the slave is, unless a test holds it
  assign hready = hreadyout & ~hready_hold;

  sts_combiner dut (
    .clk_cir   (clk_cir),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .cir_valid (cir_valid),
    .cir_first (cir_first),
    .cir_last  (cir_last),
    .cir_data  (cir_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_last  (res_last),
    .res_i     (res_i),
    .res_q     (res_q),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq)
  );

  result_stream_checker stream_checker (
    .clk          (clk_cir),
    .active       (monitor_on),
    .rst_n        (rst_n | test_mode),
    .values_known (tap_values_known),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_last     (res_last),
    .res_i        (res_i),
    .res_q        (res_q)
  );

  // Run options
  string test_name  = "";
  string file_list  = "";
  string case_dir   = "tests/cases";
  int    seed       = 1;
  int    packet_pick = -1;
  int    error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("[%t] mismatch: %s", $time, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void check_word(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected)
      fail($sformatf("%s: read %08h, expected %08h", what, got, expected));
  endfunction

  // Random numbers come from own generators, so that a run repeats exactly in every simulator and no process
  // takes another's draws.
  int unsigned test_random  = 32'h1234_5678;
  int unsigned ready_random = 32'h8765_4321;
  int unsigned data_random  = 32'h0BAD_F00D;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    return low + next_random(test_random) % (high - low + 1);
  endfunction

  // Clock generators
  bit clocks_on = 1'b0;

  initial begin : cir_clock
    wait (clocks_on);
    forever begin
      #(cir_period / 2.0) clk_cir = ~clk_cir;
    end
  end

  initial begin : ahb_clock
    wait (clocks_on);
    #(hclk_start);
    forever begin
      #(hclk_period / 2.0) hclk = ~hclk;
    end
  end

  // Inputs change a little after the edge that ends their cycle, and outputs are sampled on the edge itself.
  // No input is written non-blocking on the edge, because in Verilator a flop sees such a write at once.
  localparam real DRIVE_DELAY = 1.0;

  task automatic cir_edge();
    @(posedge clk_cir);
    #(DRIVE_DELAY);
  endtask

  task automatic hclk_edge();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // Case files
  localparam logic [1:0] STEP_CFG = 2'd0, STEP_ARM = 2'd1, STEP_IDLE = 2'd2, STEP_TAP = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  addr;
    logic [31:0] value;
    logic        first;
    logic        last;
  } step_t;

  typedef struct packed {
    logic [17:0] i;
    logic [17:0] q;
    logic        last;
  } tap_t;

  typedef struct packed {
    logic [7:0]  addr;
    logic [31:0] value;
  } expect_t;

  string   case_name = "";
  step_t   case_steps[$];
  tap_t    case_taps[$];
  expect_t case_expects[$];
  int      packet_step_first[$];
  int      packet_step_end[$];
  int      packet_tap_first[$];
  int      packet_tap_end[$];
  int      packet_expect_first[$];
  int      packet_expect_end[$];
  int      packet_blocks[$];
  int      packet_cycles[$];
  int      packet_done_before[$];
  bit      packet_noresult[$];

  function automatic bit blank_line(input string line);
    for (int position = 0; position < line.len(); position++)
      if (!(line[position] inside {" ", "\t", "\n", "\r"})) return 1'b0;
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    int          fd;
    int          line_number;
    int          fields;
    bit          open;
    int          blocks;
    int          cycles;
    int          done;
    string       line;
    string       keyword;
    logic [31:0] first_value, second_value, third_value, fourth_value;
    step_t       step;
    tap_t        tap;
    expect_t     expect_entry;
    string       path;

    case_name = name;
    case_steps.delete();
    case_taps.delete();
    case_expects.delete();
    packet_step_first.delete();
    packet_step_end.delete();
    packet_tap_first.delete();
    packet_tap_end.delete();
    packet_expect_first.delete();
    packet_expect_end.delete();
    packet_blocks.delete();
    packet_cycles.delete();
    packet_done_before.delete();
    packet_noresult.delete();

    path = {case_dir, "/", name, ".case"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case file %s", path));
      return;
    end

    line_number = 0;
    open = 1'b0;
    blocks = 64;
    done = 0;
    cycles = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (blank_line(line)) continue;
      fields = $sscanf(line, "%s", keyword);
      if (fields < 1 || keyword[0] == "#") continue;

      if (!open) begin
        packet_step_first.push_back(case_steps.size());
        packet_tap_first.push_back(case_taps.size());
        packet_expect_first.push_back(case_expects.size());
        packet_done_before.push_back(done);
        packet_noresult.push_back(1'b0);
        cycles = 0;
        open = 1'b1;
      end

      step = '0;
      case (keyword)
        "cfg": begin
          fields = $sscanf(line, "%s %h %h", keyword, first_value, second_value);
          step.kind  = STEP_CFG;
          step.addr  = first_value[7:0];
          step.value = second_value;
          if (step.addr == REG_BLOCKS) blocks = int'(second_value[6:0]);
          case_steps.push_back(step);
        end
        "arm": begin
          fields = 3;
          step.kind = STEP_ARM;
          case_steps.push_back(step);
        end
        "idle": begin
          fields = $sscanf(line, "%s %d", keyword, first_value);
          fields++;
          step.kind  = STEP_IDLE;
          step.value = first_value;
          cycles += int'(first_value);
          case_steps.push_back(step);
        end
        "tap": begin
          fields = $sscanf(line, "%s %h %d %d", keyword, first_value, second_value, third_value) - 1;
          step.kind  = STEP_TAP;
          step.value = {8'h00, first_value[23:0]};
          step.first = second_value[0];
          step.last  = third_value[0];
          cycles++;
          case_steps.push_back(step);
        end
        "res": begin
          fields = $sscanf(line, "%s %h %h %d", keyword, first_value, second_value, fourth_value) - 1;
          tap.i    = first_value[17:0];
          tap.q    = second_value[17:0];
          tap.last = fourth_value[0];
          if (tap.last) done++;
          case_taps.push_back(tap);
        end
        "noresult": begin
          fields = 3;
          packet_noresult[packet_noresult.size() - 1] = 1'b1;
        end
        "expect": begin
          fields = $sscanf(line, "%s %h %h", keyword, first_value, second_value);
          expect_entry.addr  = first_value[7:0];
          expect_entry.value = second_value;
          case_expects.push_back(expect_entry);
        end
        "end": begin
          fields = 3;
          packet_step_end.push_back(case_steps.size());
          packet_tap_end.push_back(case_taps.size());
          packet_expect_end.push_back(case_expects.size());
          packet_blocks.push_back(blocks);
          packet_cycles.push_back(cycles);
          open = 1'b0;
        end
        default: fields = 0;
      endcase
      if (fields != 3)
        fail($sformatf("%s line %0d not understood: %s", path, line_number, line));
    end
    $fclose(fd);

    if (open) fail($sformatf("%s ends inside a packet", path));
    if (packet_step_end.size() == 0) fail($sformatf("%s holds no packet", path));
    for (int packet = 0; packet < packet_step_end.size(); packet++)
      if (!packet_noresult[packet] && packet_tap_end[packet] - packet_tap_first[packet] != 64 &&
          packet_tap_end[packet] - packet_tap_first[packet] != 128)
        fail($sformatf("%s packet %0d has %0d result taps", path, packet,
                       packet_tap_end[packet] - packet_tap_first[packet]));
    $display("[%t] %s: %0d packets, %0d stream records, %0d result taps", $time, name,
             packet_step_end.size(), case_steps.size(), case_taps.size());
  endtask

  // Comma separated names
  function automatic void split_names(input string text, ref string names[$]);
    int start = 0;
    names.delete();
    for (int position = 0; position <= text.len(); position++)
      if (position == text.len() || text[position] == ",") begin
        if (position > start) names.push_back(text.substr(start, position - 1));
        start = position + 1;
      end
  endfunction

  // Result monitor
  tap_t   expected_taps[$];
  longint cycle = 0;
  longint deadline = 200000;
  longint last_transfer_cycle = 0;
  longint tap0_cycle = 0;
  longint stream_last_cycle = 0;
  longint transfer_cycles[$];
  bit     record_transfers = 1'b0;
  longint tap63_cycle = 0;
  int     transfers = 0;
  int     packet_tap = 0;
  int     done_since_reset = 0;
  int     combine_cycles = 0;
  bit     tap_seen = 1'b0;
  bit     stalled = 1'b0;
  logic [36:0] stalled_tap = '0;

  always @(posedge clk_cir) begin : result_monitor
    tap_t expected;
    cycle++;
    if (cycle > deadline) begin
      fail($sformatf("watchdog: no verdict by cycle %0d", cycle));
      $display("BENCH FAIL watchdog");
      $finish;
    end

    if (monitor_on && !rst_n && !test_mode) begin
      if (res_valid !== 1'b0) fail("res_valid high while rst_n is asserted");
      stalled  = 1'b0;
      tap_seen = 1'b0;
    end else if (monitor_on) begin
      if ($isunknown(res_valid)) fail("res_valid unknown");
      if (stalled && (res_valid !== 1'b1 || {res_last, res_i, res_q} !== stalled_tap))
        fail($sformatf("tap %0d changed or withdrawn before it was taken", packet_tap));

      if (res_valid === 1'b1 && !tap_seen) begin
        tap_seen = 1'b1;
        if (packet_tap == 0) tap0_cycle = cycle;
        if (packet_tap == 63) tap63_cycle = cycle;
      end

      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        transfers++;
        last_transfer_cycle = cycle;
        if (record_transfers) transfer_cycles.push_back(cycle);
        tap_seen = 1'b0;
        if (expected_taps.size() == 0) begin
          fail($sformatf("extra result tap %0d: i %05h q %05h last %b", packet_tap, res_i, res_q, res_last));
        end else begin
          expected = expected_taps.pop_front();
          if (res_last !== expected.last || tap_values_known && (res_i !== expected.i || res_q !== expected.q))
            fail($sformatf("result tap %0d: i %05h q %05h last %b, expected i %05h q %05h last %b", packet_tap,
                           res_i, res_q, res_last, expected.i, expected.q, expected.last));
        end
        if (res_last === 1'b1) begin
          // Half the clk_cir cycles between the res_valid of taps 0 and 63 are the clk_rot cycles that the reads
          // of taps 1 to 63 take with res_ready high; the 16 read cycles of tap 0 (G = 16 with four lanes) come before.
          if (packet_tap == 63) combine_cycles = int'((tap63_cycle - tap0_cycle + 1) / 2) + 16;
          packet_tap = 0;
          done_since_reset++;
        end else begin
          packet_tap++;
        end
      end

      stalled = res_valid === 1'b1 && res_ready !== 1'b1;
      stalled_tap = {res_last, res_i, res_q};
    end
  end

  function automatic void extend_watchdog(input longint cycles);
    if (cycle + cycles > deadline) deadline = cycle + cycles;
  endfunction

  // Forget every tap in flight, as a core reset does
  function automatic void flush_results();
    expected_taps.delete();
    packet_tap = 0;
    done_since_reset = 0;
  endfunction

  // res_ready
  localparam int READY_HIGH = 0, READY_LOW = 1, READY_RANDOM = 2;
  int ready_mode = READY_HIGH;
  int ready_run = 0;
  bit ready_level = 1'b1;
  bit ready_flicker = 1'b0;

  always @(posedge clk_cir) begin : ready_driver
    int unsigned draw;
    #(DRIVE_DELAY);
    case (ready_mode)
      READY_HIGH: res_ready = 1'b1;
      READY_LOW:  res_ready = 1'b0;
      default: begin
        if (ready_run == 0) begin
          draw = next_random(ready_random);
          case (draw % 8)
            0, 1: begin ready_flicker = 1'b0; ready_level = 1'b0; ready_run = 100 + int'((draw >> 8) % 400); end
            2, 3: begin ready_flicker = 1'b0; ready_level = 1'b1; ready_run = 1 + int'((draw >> 8) % 40); end
            default: begin ready_flicker = 1'b1; ready_run = 1 + int'((draw >> 8) % 60); end
          endcase
        end
        ready_run--;
        if (ready_flicker) ready_level = next_random(ready_random) % 2 == 1;
        res_ready = ready_level;
      end
    endcase
  end

  // AHB master
  logic [31:0] config_shadow [CONFIG_REGS];

  function automatic logic [3:0] byte_lanes(input logic [7:0] addr, input logic [2:0] size);
    case (size)
      3'd0: return 4'b0001 << addr[1:0];
      3'd1: return addr[1] ? 4'b1100 : 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int index = 0; index < CONFIG_REGS; index++) config_shadow[index] = CONFIG_RESET[index];
  endfunction

  // What a successful write leaves in a configuration register (CTRL.ARM aside)
  function automatic void shadow_write(input logic [7:0] addr, input logic [2:0] size, input logic [31:0] data);
    logic [3:0]  lanes;
    logic [31:0] written;
    int          index;
    if (addr >= 8'h1C) return;
    lanes = byte_lanes(addr, size);
    written = {{8{lanes[3]}}, {8{lanes[2]}}, {8{lanes[1]}}, {8{lanes[0]}}};
    index = int'(addr[7:2]);
    config_shadow[index] = ((config_shadow[index] & ~written) | (data & written)) & CONFIG_MASK[index];
  endfunction

  // One transfer at a time, by the AHB process below, which also judges the response and the read data
  bit          ahb_request = 1'b0;
  bit          sequence_busy = 1'b0;
  bit          data_phase = 1'b0;
  bit          request_now = 1'b0;
  bit          request_write = 1'b0;
  logic [7:0]  request_addr = 8'h00;
  logic [2:0]  request_size = 3'd2;
  logic [31:0] request_data = 32'h0;
  bit          request_error = 1'b0;
  bit          request_check = 1'b0;
  logic [31:0] request_expected = 32'h0;
  string       request_what = "";
  logic [31:0] reply_data = 32'h0;
  bit          reply_error = 1'b0;

  // With now set, the address phase starts at once, so that the next hclk edge samples it
  task automatic ahb_start(input bit write, input logic [7:0] addr, input logic [2:0] size, input logic [31:0] data,
                           input bit expect_error, input bit now = 1'b0);
    if (ahb_request || sequence_busy) fail("bench: two processes on the AHB at once");
    request_now   = now;
    request_write = write;
    request_addr  = addr;
    request_size  = size;
    request_data  = data;
    request_error = expect_error;
    ahb_request   = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2,
                           input bit expect_error = 1'b0);
    ahb_start(1'b1, addr, size, data, expect_error);
  endtask

  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] data, input logic [2:0] size = 3'd2,
                          input bit expect_error = 1'b0);
    ahb_start(1'b0, addr, size, 32'h0, expect_error);
    data = reply_data;
  endtask

  task automatic ahb_expect(input logic [7:0] addr, input logic [31:0] expected, input string what = "");
    request_check    = 1'b1;
    request_expected = expected;
    request_what     = what;
    ahb_start(1'b0, addr, 3'd2, 32'h0, 1'b0);
  endtask

  initial begin : ahb_master
    int   waits;
    int   polls;
    logic first_response;
    forever begin
      wait (ahb_request);
      if (!request_now) hclk_edge();
      hsel   = 1'b1;
      haddr  = request_addr;
      htrans = HTRANS_NONSEQ;
      hwrite = request_write;
      hsize  = request_size;
      polls = 0;
      do begin
        @(posedge hclk);
        polls++;
      end while (hready !== 1'b1 && polls < 20);
      if (hready !== 1'b1) fail($sformatf("AHB address phase at %02h never saw hready", request_addr));
      #(DRIVE_DELAY);
      data_phase = 1'b1;
      hsel   = 1'b0;
      htrans = HTRANS_IDLE;
      hwrite = 1'b0;
      haddr  = 8'hFC;
      hwdata = request_write ? request_data : next_random(data_random);

      // Data phase: an ERROR takes one cycle with hreadyout low, then one with it high
      waits = 0;
      first_response = 1'b0;
      forever begin
        @(posedge hclk);
        if (hreadyout === 1'b1) break;
        if (waits == 0) first_response = hresp;
        waits++;
        if (waits > 16) begin
          fail($sformatf("AHB transfer at %02h: hreadyout stays low", request_addr));
          break;
        end
      end
      reply_error = hresp === 1'b1;
      reply_data  = hrdata;
      if (hresp !== 1'b0 && hresp !== 1'b1) fail($sformatf("AHB transfer at %02h: hresp unknown", request_addr));
      if (reply_error && !(waits == 1 && first_response === 1'b1))
        fail($sformatf("AHB transfer at %02h: ERROR response is not two cycles", request_addr));
      if (!reply_error && waits != 0)
        fail($sformatf("AHB transfer at %02h: %0d wait states on an OKAY response", request_addr, waits));
      if (reply_error !== request_error)
        fail($sformatf("%s of %02h (size %0d): ERROR response %0d, expected %0d", request_write ? "write" : "read ",
                       request_addr, request_size, reply_error, request_error));
      if (request_write && !reply_error) shadow_write(request_addr, request_size, request_data);
      if (request_check)
        check_word(request_what == "" ? $sformatf("register %02h", request_addr) : request_what, reply_data,
                   request_expected);
      request_check = 1'b0;
      #(DRIVE_DELAY);
      data_phase = 1'b0;
      hwdata = next_random(data_random);
      ahb_request = 1'b0;
    end
  end

  // Between transfers the slave answers OKAY and ready
  always @(posedge hclk) begin : bus_monitor
    if (monitor_on && hresetn === 1'b1 && !data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("AHB outputs not idle between transfers: hreadyout %b, hresp %b", hreadyout, hresp));
  end

  task automatic ahb_idle(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Back-to-back transfers, each address phase in the previous one's data phase
  bit          sequence_write[$];
  logic [7:0]  sequence_addr[$];
  logic [31:0] sequence_data[$];
  logic [31:0] sequence_read[$];

  task automatic ahb_sequence();
    int count = sequence_addr.size();
    if (ahb_request || sequence_busy) fail("bench: two processes on the AHB at once");
    sequence_busy = 1'b1;
    sequence_read.delete();
    hclk_edge();
    for (int index = 0; index <= count; index++) begin
      if (index < count) begin
        hsel   = 1'b1;
        haddr  = sequence_addr[index];
        htrans = HTRANS_NONSEQ;
        hwrite = sequence_write[index];
        hsize  = 3'd2;
      end else begin
        hsel   = 1'b0;
        htrans = HTRANS_IDLE;
        hwrite = 1'b0;
      end
      if (index > 0) hwdata = sequence_write[index - 1] ? sequence_data[index - 1] : 32'h0;
      @(posedge hclk);
      if (index > 0) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("back-to-back transfer %0d at %02h not OKAY in zero wait states", index - 1,
                         sequence_addr[index - 1]));
        sequence_read.push_back(hrdata);
        if (sequence_write[index - 1]) shadow_write(sequence_addr[index - 1], 3'd2, sequence_data[index - 1]);
      end
      #(DRIVE_DELAY);
      data_phase = index < count;
    end
    sequence_write.delete();
    sequence_addr.delete();
    sequence_data.delete();
    sequence_busy = 1'b0;
  endtask

  function automatic void sequence_add(input bit write, input logic [7:0] addr, input logic [31:0] data = 32'h0);
    sequence_write.push_back(write);
    sequence_addr.push_back(addr);
    sequence_data.push_back(data);
  endfunction

  // Status reads
  task automatic wait_status_valid(output logic [31:0] status);
    int polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
    end while (status[3] !== 1'b1 && polls < STATUS_POLLS);
    if (status[3] !== 1'b1) fail("STATUS.VALID never set");
  endtask

  // Waits for a published IDLE, then for two more copies to land
  task automatic wait_settled(input int polls_allowed = STATUS_POLLS);
    logic [31:0] status;
    int polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
    end while (!(status[3] === 1'b1 && status[1:0] === PHASE_IDLE) && polls < polls_allowed);
    ahb_idle(30);
  endtask

  task automatic wait_phase(input logic [1:0] phase, output bit reached, input int polls_allowed = STATUS_POLLS);
    logic [31:0] status;
    int polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
    end while (!(status[3] === 1'b1 && status[1:0] === phase) && polls < polls_allowed);
    reached = status[3] === 1'b1 && status[1:0] === phase;
  endtask

  // CTRL.ARM, keeping the interrupt enables
  task automatic arm_write(input bit expect_error = 1'b0);
    logic [31:0] control;
    ahb_read(REG_CTRL, control);
    ahb_write(REG_CTRL, (control & 32'h6) | 32'h1, 3'd2, expect_error);
  endtask

  task automatic arm_wait();
    logic [31:0] control;
    int polls = 0;
    do begin
      ahb_read(REG_CTRL, control);
      polls++;
    end while (control[0] !== 1'b0 && polls < ARM_POLLS);
    if (control[0] !== 1'b0) fail("CTRL.ARM never returned to 0");
  endtask

  task automatic arm();
    arm_write();
    arm_wait();
  endtask

  // Resets
  bit inject_tap = 1'b1;
  logic [7:0]  first_access_addr = REG_BLOCKS;
  logic [31:0] first_access_data;

  task automatic assert_resets(input bit core, input bit ahb);
    if (core) begin
      rst_n = 1'b0;
      flush_results();
    end
    if (ahb) begin
      hresetn = 1'b0;
      shadow_reset();
    end
  endtask

  // Each reset at its minimum length. A tap and an AHB read follow in the first cycle after a release, the read
  // only after hresetn where both are given, since the two releases are closer than one transfer.
  task automatic pulse_resets(input bit core, input bit ahb);
    assert_resets(core, ahb);
    fork
      begin
        if (ahb) begin
          #(ahb_reset_ns);
          hresetn = 1'b1;
          if (inject_tap && !core) first_tap(1'b0);
          first_access(1'b0);
        end
      end
      begin
        if (core) begin
          #(core_reset_ns);
          rst_n = 1'b1;
          if (inject_tap) first_tap(1'b1);
          if (!ahb) first_access(1'b1);
        end
      end
    join
  endtask

  // A window start, which the core must ignore because it is still in reset for this edge. After hresetn alone the
  // core runs, so the tap has no cir_first and, falling outside a window, must be ignored as well.
  task automatic first_tap(input bit first);
    cir_valid = 1'b1;
    cir_first = first;
    cir_last  = 1'b0;
    cir_data  = next_random(data_random);
    fork
      begin
        cir_edge();
        cir_valid = 1'b0;
        cir_first = 1'b0;
      end
    join_none
  endtask

  // After hresetn the slave may still hold its own synchronized reset, so only the response is judged
  task automatic first_access(input bit check_value);
    logic [7:0] addr = first_access_addr;
    ahb_start(1'b0, addr, 3'd2, 32'h0, 1'b0, 1'b1);
    first_access_data = reply_data;
    if (check_value)
      check_word("AHB read in the first cycle after rst_n", first_access_data, config_shadow[addr[4:2]]);
  endtask

  task automatic reset_both();
    @(negedge clk_cir);
    pulse_resets(1'b1, 1'b1);
  endtask

  // Fresh start: both resets, a published status and known registers
  task automatic fresh_start();
    logic [31:0] status;
    reset_both();
    wait_status_valid(status);
    check_word("STATUS after reset", status, STATUS_VALID);
  endtask

  // Stream
  task automatic stream_quiet();
    cir_valid = 1'b0;
    cir_first = 1'b0;
    cir_last  = 1'b0;
    cir_data  = next_random(data_random);
  endtask

  int hook_step = -1;
  bit hook_hit  = 1'b0;

  // Steps first to last - 1 of the loaded case, one clk_cir cycle per tap, by the stream process below
  bit stream_request = 1'b0;
  int stream_first = 0;
  int stream_last = 0;

  task automatic drive_steps(input int first, input int last);
    stream_first = first;
    stream_last = last;
    stream_request = 1'b1;
    wait (!stream_request);
  endtask

  initial begin : stream_driver
    step_t step;
    forever begin
      wait (stream_request);
      cir_edge();
      for (int index = stream_first; index < stream_last; index++) begin
        step = case_steps[index];
        if (index == hook_step) hook_hit = 1'b1;
        case (step.kind)
          STEP_TAP: begin
            cir_valid = 1'b1;
            cir_first = step.first;
            cir_last  = step.last;
            cir_data  = step.value[23:0];
            if (step.last) stream_last_cycle = cycle + 1;
            cir_edge();
          end
          STEP_IDLE: begin
            for (int count = 0; count < int'(step.value); count++) begin
              stream_quiet();
              cir_edge();
            end
          end
          STEP_CFG: begin
            stream_quiet();
            ahb_write(step.addr, step.value);
            cir_edge();
          end
          default: begin
            stream_quiet();
            arm();
            cir_edge();
          end
        endcase
      end
      stream_quiet();
      hook_hit = 1'b1;
      stream_request = 1'b0;
    end
  end

  task automatic wait_results();
    int     seen = transfers;
    longint since = cycle;
    while (expected_taps.size() != 0) begin
      @(posedge clk_cir);
      if (transfers != seen) begin
        seen = transfers;
        since = cycle;
      end else if (cycle - since > RESULT_TIMEOUT) begin
        fail($sformatf("%0d result taps missing, none for %0d cycles", expected_taps.size(), RESULT_TIMEOUT));
        expected_taps.delete();
      end
    end
  endtask

  // Expectations of a packet
  localparam int CHECK_ALL = 0, CHECK_NO_IRQ = 1, CHECK_STATUS_ONLY = 2;
  logic [31:0] error_extra = 32'h0;

  task automatic check_expects(input int packet, input int scope, input int offset);
    expect_t     entry;
    logic [31:0] expected;
    logic [31:0] data;
    wait_settled();
    for (int index = packet_expect_first[packet]; index < packet_expect_end[packet]; index++) begin
      entry = case_expects[index];
      expected = entry.value;
      if (entry.addr == REG_STATUS) expected[7:4] = expected[7:4] + 4'(offset);
      if (entry.addr == REG_ERROR) expected |= error_extra;
      if (entry.addr == REG_IRQ_STATUS && scope != CHECK_ALL) continue;
      if (scope == CHECK_STATUS_ONLY && !(entry.addr inside {[REG_STATUS:REG_FREQ_EST]})) continue;
      ahb_read(entry.addr, data);
      check_word($sformatf("%s packet %0d register %02h", case_name, packet, entry.addr), data, expected);
    end
  endtask

  function automatic void expect_packet(input int packet);
    if (!packet_noresult[packet])
      for (int index = packet_tap_first[packet]; index < packet_tap_end[packet]; index++)
        expected_taps.push_back(case_taps[index]);
  endfunction

  function automatic int count_offset(input int packet);
    return done_since_reset - packet_done_before[packet];
  endfunction

  // A packet's expected value of a register, or fallback where its case gives none
  function automatic logic [31:0] packet_expect(input int packet, input logic [7:0] addr, input logic [31:0] fallback);
    for (int index = packet_expect_end[packet] - 1; index >= packet_expect_first[packet]; index--)
      if (case_expects[index].addr == addr) return case_expects[index].value;
    return fallback;
  endfunction

  // STATUS as published now, with the completed count this bench has seen
  function automatic logic [31:0] status_word(input logic [1:0] phase, input bit armed);
    return STATUS_VALID | {24'h0, 4'(done_since_reset), 1'b0, armed, phase};
  endfunction

  // One packet of the loaded case, start to finish
  task automatic run_packet(input int packet, input int scope = CHECK_ALL);
    int offset = count_offset(packet);
    extend_watchdog(packet_cycles[packet] + 4 * RESULT_TIMEOUT);
    expect_packet(packet);
    drive_steps(packet_step_first[packet], packet_step_end[packet]);
    wait_results();
    check_expects(packet, scope, offset);
  endtask

  // The configuration writes of the packets before this one, so that it runs as in its file
  task automatic prepare_registers(input int packet);
    step_t step;
    for (int index = 0; index < packet_step_first[packet]; index++) begin
      step = case_steps[index];
      if (step.kind == STEP_CFG)
        ahb_write(step.addr, step.addr == REG_CTRL ? step.value & 32'h6 : step.value);
    end
  endtask

  // Reset values, then the writes that the case makes ahead of this packet
  task automatic restore_registers(input int packet = 0);
    ahb_write(REG_CTRL, CONFIG_RESET[0]);
    for (int index = 1; index < CONFIG_REGS; index++) ahb_write(8'(4 * index), CONFIG_RESET[index]);
    if (packet > 0) prepare_registers(packet);
  endtask

  task automatic run_file(input string name);
    load_case(name);
    if (packet_step_end.size() == 0) return;
    fresh_start();
    for (int packet = 0; packet < packet_step_end.size(); packet++) begin
      run_packet(packet);
      $display("[%t] %s packet %0d (N = %0d) done", $time, name, packet, packet_blocks[packet]);
    end
  endtask

  // A short packet with a result: the one with the fewest stream cycles among those with at least min_blocks,
  // else among all
  function automatic int short_packet(input int min_blocks);
    int best = -1;
    int fallback = -1;
    if (packet_pick >= 0 && packet_pick < packet_step_end.size()) return packet_pick;
    for (int packet = 0; packet < packet_step_end.size(); packet++)
      if (!packet_noresult[packet]) begin
        if (fallback < 0 || packet_cycles[packet] < packet_cycles[fallback]) fallback = packet;
        if (packet_blocks[packet] >= min_blocks && (best < 0 || packet_cycles[packet] < packet_cycles[best]))
          best = packet;
      end
    return best < 0 ? fallback : best;
  endfunction

  // Step index of tap number tap of STS window window in a packet's stream
  function automatic int tap_step(input int packet, input int window, input int tap);
    int windows = -1;
    for (int index = packet_step_first[packet]; index < packet_step_end[packet]; index++)
      if (case_steps[index].kind == STEP_TAP && case_steps[index].first) begin
        windows++;
        if (windows == window + 1) return index + tap;
      end
    return -1;
  endfunction

  // Tests
  bit irq_before = 1'b0;

  task automatic test_workload();
    int figure = 0;
    longint latency;
    ready_mode = READY_HIGH;
    load_case("workload");
    fresh_start();
    for (int packet = 0; packet < packet_step_end.size(); packet++) begin
      combine_cycles = 0;
      run_packet(packet);
      latency = tap0_cycle - stream_last_cycle;
      $display("[%t] workload packet %0d done, combine %0d clk_rot cycles, tap 0 %0d cycles after cir_last", $time,
               packet, combine_cycles, latency);
      // The backward pass alone takes 4 clk_trk cycles, so 16 clk_cir cycles, per block
      if (latency < 16 * packet_blocks[packet])
        fail($sformatf("workload packet %0d: tap 0 only %0d cycles after cir_last, under %0d for the backward pass",
                       packet, latency, 16 * packet_blocks[packet]));
      if (packet_blocks[packet] == 64 && combine_cycles > figure) figure = combine_cycles;
    end
    if (figure == 0) fail("workload: no 64-block packet completed");
    $display("FIGURE combine_cycles %0d", figure);
    $display("FIGURE lanes 4");
  endtask

  task automatic test_cases(input int mode);
    string names[$];
    split_names(file_list, names);
    ready_mode = mode;
    foreach (names[index]) run_file(names[index]);
  endtask

  // First case file named, and the packets that the scenarios replay from it
  int long_packet = -1;
  int quick_packet = -1;

  task automatic load_scenario_case();
    string names[$];
    split_names(file_list, names);
    load_case(names[0]);
    long_packet = short_packet(4);
    quick_packet = short_packet(1);
    if (long_packet < 0) begin
      fail($sformatf("%s has no packet with a result", names[0]));
      return;
    end
    $display("[%t] scenarios on %s packets %0d (N = %0d) and %0d (N = %0d)", $time, names[0], long_packet,
             packet_blocks[long_packet], quick_packet, packet_blocks[quick_packet]);
  endtask

  // A stream tap and the reset pulse meet inside a window: the hook fires on the tap step chosen here
  task automatic hook_inside_window(input int packet, input int last_tap);
    int window = pick(0, packet_blocks[packet] > 1 ? packet_blocks[packet] - 2 : 0);
    int tap = pick(0, last_tap);
    hook_step = tap_step(packet, window, tap);
    hook_hit = 1'b0;
    $display("[%t] hook at STS window %0d tap %0d", $time, window, tap);
  endtask

  // rst_n during RECEIVE, while the stream goes on
  task automatic reset_in_receive(input int packet);
    $display("[%t] rst_n in RECEIVE", $time);
    ahb_write(REG_IRQ_STATUS, 32'h3);
    extend_watchdog(packet_cycles[packet] + 2 * RESULT_TIMEOUT);
    hook_inside_window(packet, 40);
    inject_tap = 1'b0;
    fork
      drive_steps(packet_step_first[packet], packet_step_end[packet]);
      begin
        wait (hook_hit);
        #(cir_period / 2.0 - DRIVE_DELAY);
        pulse_resets(1'b1, 1'b0);
      end
    join
    inject_tap = 1'b1;
    hook_step = -1;
    repeat (200) @(posedge clk_cir);
    check_disarmed(FLAG_DROPPED);
  endtask

  // A reset while result taps leave, after some of them: the taps before it match, none follow
  function automatic string reset_name(input bit core, input bit ahb);
    string name;
    if (core && ahb) name = "both resets";
    else if (core) name = "rst_n";
    else name = "hresetn";
    return name;
  endfunction

  task automatic reset_in_combine(input bit core, input bit ahb, input int packet);
    int taps_before = pick(1, 56);
    $display("[%t] %s in COMBINE after %0d taps", $time, reset_name(core, ahb), taps_before);
    ahb_write(REG_IRQ_STATUS, 32'h3);
    extend_watchdog(packet_cycles[packet] + 3 * RESULT_TIMEOUT);
    ready_mode = READY_RANDOM;
    expect_packet(packet);
    drive_steps(packet_step_first[packet], packet_step_end[packet]);
    while (packet_tap < taps_before && expected_taps.size() != 0) @(posedge clk_cir);
    repeat (pick(0, 3)) @(posedge clk_cir);

    // A core reset meets a tap stalled on the port, which must leave it at once
    if (core) begin
      ready_mode = READY_LOW;
      while (!(res_valid === 1'b1 && res_ready === 1'b0) && expected_taps.size() != 0) @(posedge clk_cir);
    end
    @(negedge clk_cir);
    pulse_resets(core, ahb);
  endtask

  // After rst_n: published IDLE, disarmed, nothing completed, no flags but those of windows dropped since
  task automatic check_disarmed(input logic [31:0] flags_allowed);
    logic [31:0] data;
    wait_status_valid(data);
    ahb_idle(30);
    ahb_expect(REG_STATUS, STATUS_VALID, "STATUS after rst_n");
    ahb_read(REG_ERROR, data);
    if ((data & ~flags_allowed) !== 32'h0) fail($sformatf("ERROR after rst_n: %08h", data));
    ahb_read(REG_CTRL, data);
    if (data[0] !== 1'b0) fail("CTRL.ARM still set after rst_n");
    ahb_read(REG_IRQ_STATUS, data);
    if (data[0] !== 1'b0) fail("IRQ_STATUS.DONE set by a packet that rst_n stopped");
    ahb_write(REG_IRQ_STATUS, 32'h3);
  endtask

  task automatic check_reset_registers(input string what);
    for (int index = 0; index < CONFIG_REGS; index++)
      ahb_expect(8'(4 * index), CONFIG_RESET[index], $sformatf("register %02h after %s", 4 * index, what));
  endtask

  // Clock cycles from an ARM write to a published RECEIVE, and a few more
  task automatic measure_arm_span(output int span);
    longint start = cycle;
    bit reached;
    arm_write();
    wait_phase(PHASE_RECEIVE, reached);
    if (!reached) fail("an arm never published RECEIVE");
    span = int'(cycle - start) + 8;
    short_window();
  endtask

  // rst_n in each clk_cir cycle of an arm's crossing and of the status copy that follows it
  task automatic reset_across_arm(input bit core, input bit ahb);
    int span;
    logic [31:0] status;
    logic [31:0] data;
    measure_arm_span(span);
    $display("[%t] %s across an arm: %0d offsets", $time, reset_name(core, ahb), span + 1);
    extend_watchdog(span * 600);
    for (int offset = 0; offset <= span; offset++) begin
      ahb_write(REG_IRQ_STATUS, 32'h3);
      ahb_idle(pick(0, 1));
      arm_write();
      repeat (offset) @(posedge clk_cir);
      @(negedge clk_cir);
      pulse_resets(core, ahb);
      wait_status_valid(status);
      ahb_idle(40);
      ahb_expect(REG_STATUS, STATUS_VALID, $sformatf("STATUS after a reset at arm offset %0d", offset));
      ahb_expect(REG_ERROR, 32'h0, $sformatf("ERROR after a reset at arm offset %0d", offset));
      ahb_read(REG_CTRL, data);
      if (data[0] !== 1'b0) fail($sformatf("CTRL.ARM still set after a reset at arm offset %0d", offset));
      ahb_expect(REG_IRQ_STATUS, 32'h0, $sformatf("IRQ_STATUS after a reset at arm offset %0d", offset));
    end
  endtask

  // rst_n in each cycle of the status copy that reports a completed packet
  task automatic reset_across_completion(input int packet);
    longint done_cycle;
    int     span;
    logic [31:0] status;
    logic [31:0] data;

    ahb_write(REG_CTRL, 32'h2);
    ahb_write(REG_IRQ_STATUS, 32'h3);

    // How long the completion takes to reach irq
    extend_watchdog(packet_cycles[packet] + 2 * RESULT_TIMEOUT);
    expect_packet(packet);
    drive_steps(packet_step_first[packet], packet_step_end[packet]);
    wait_results();
    done_cycle = last_transfer_cycle;
    while (irq !== 1'b1 && cycle - done_cycle < 2000) @(posedge clk_cir);
    if (irq !== 1'b1) fail("irq never rose for a completed packet with IRQ_DONE_EN");
    span = int'(cycle - done_cycle) + 6;
    ahb_write(REG_IRQ_STATUS, 32'h3);
    $display("[%t] rst_n across a completion: %0d offsets", $time, span + 1);

    for (int offset = 0; offset <= span; offset++) begin
      extend_watchdog(packet_cycles[packet] + 2 * RESULT_TIMEOUT);
      expect_packet(packet);
      drive_steps(packet_step_first[packet], packet_step_end[packet]);
      wait_results();
      while (cycle < last_transfer_cycle + offset) @(posedge clk_cir);
      @(negedge clk_cir);
      // A copy already on its way may still land while the AHB end's reset takes hold
      fork
        begin
          repeat (3) @(posedge hclk);
          irq_before = irq === 1'b1;
        end
      join_none
      pulse_resets(1'b1, 1'b0);
      wait_status_valid(status);
      ahb_idle(40);
      ahb_expect(REG_STATUS, STATUS_VALID, $sformatf("STATUS after rst_n at completion offset %0d", offset));
      ahb_read(REG_IRQ_STATUS, data);
      check_word($sformatf("IRQ_STATUS after rst_n at completion offset %0d", offset), data, {31'h0, irq_before});
      if (irq !== irq_before) fail($sformatf("irq after rst_n at completion offset %0d", offset));
      ahb_write(REG_IRQ_STATUS, 32'h3);
    end
    ahb_write(REG_CTRL, CONFIG_RESET[0]);
  endtask

  task automatic test_reset_core();
    load_scenario_case();
    if (long_packet < 0) return;
    fresh_start();
    prepare_registers(long_packet);

    reset_in_receive(long_packet);
    run_packet(long_packet, CHECK_NO_IRQ);

    reset_in_combine(1'b1, 1'b0, long_packet);
    ready_mode = READY_HIGH;
    repeat (300) @(posedge clk_cir);
    check_disarmed(32'h0);
    run_packet(long_packet, CHECK_NO_IRQ);

    restore_registers(quick_packet);
    reset_across_arm(1'b1, 1'b0);
    run_packet(quick_packet, CHECK_NO_IRQ);
    reset_across_completion(quick_packet);
    run_packet(long_packet, CHECK_NO_IRQ);
  endtask

  // hresetn alone in RECEIVE: the packet completes, the registers return to their reset values
  task automatic ahb_reset_in_receive(input int packet);
    int offset = count_offset(packet);
    logic [31:0] data;
    $display("[%t] hresetn in RECEIVE", $time);
    ahb_write(REG_IRQ_STATUS, 32'h3);
    extend_watchdog(packet_cycles[packet] + 3 * RESULT_TIMEOUT);
    hook_inside_window(packet, 50);
    inject_tap = 1'b0;
    expect_packet(packet);
    fork
      drive_steps(packet_step_first[packet], packet_step_end[packet]);
      begin
        wait (hook_hit);
        // Released half a cycle before the edge that samples the fifth tap after the hook, so that a stream tap
        // meets the release
        #(cir_period * 4.5 - ahb_reset_ns - DRIVE_DELAY);
        pulse_resets(1'b0, 1'b1);
      end
    join
    inject_tap = 1'b1;
    hook_step = -1;
    wait_results();
    check_expects(packet, CHECK_STATUS_ONLY, offset);
    check_reset_registers("hresetn");
    ahb_read(REG_IRQ_STATUS, data);
    if (packet_expect(packet, REG_ERROR, 32'h0) == 32'h0 && data[1] !== 1'b0)
      fail("IRQ_STATUS.ERROR set after hresetn in a packet without errors");
  endtask

  // hresetn alone while taps leave: the rest of the result still leaves
  task automatic ahb_reset_in_combine(input int packet);
    int offset = count_offset(packet);
    reset_in_combine(1'b0, 1'b1, packet);
    wait_results();
    ready_mode = READY_HIGH;
    check_expects(packet, CHECK_STATUS_ONLY, offset);
    check_reset_registers("hresetn");
  endtask

  // hresetn right after CTRL.ARM: the crossing arm is cancelled
  task automatic ahb_reset_cancels_arm();
    logic [31:0] status;
    logic [31:0] flags;
    $display("[%t] hresetn cancels a crossing arm", $time);
    ahb_read(REG_ERROR, flags);
    arm_write();
    #(1.0);
    pulse_resets(1'b0, 1'b1);
    wait_status_valid(status);
    ahb_idle(40);
    ahb_expect(REG_STATUS, status_word(PHASE_IDLE, 1'b0), "STATUS after a cancelled arm");
    ahb_expect(REG_CTRL, CONFIG_RESET[0], "CTRL after a cancelled arm");
    ahb_expect(REG_ERROR, flags, "ERROR after a cancelled arm");
  endtask

  // hresetn in each clk_cir cycle of an arm's crossing: the arm either stands or is cancelled, and nothing follows
  task automatic ahb_reset_across_arm();
    int span;
    logic [31:0] status;
    logic [31:0] later;
    measure_arm_span(span);
    $display("[%t] hresetn across an arm: %0d offsets", $time, span + 1);
    extend_watchdog(span * 800);
    for (int offset = 0; offset <= span; offset++) begin
      arm_write();
      repeat (offset) @(posedge clk_cir);
      @(negedge clk_cir);
      pulse_resets(1'b0, 1'b1);
      wait_status_valid(status);
      ahb_idle(40);
      ahb_read(REG_STATUS, later);
      if (later[1:0] !== status[1:0] || !(later[1:0] inside {PHASE_IDLE, PHASE_RECEIVE}))
        fail($sformatf("STATUS after hresetn at arm offset %0d: %08h, then %08h", offset, status, later));
      if (offset == 0 && later[1:0] !== PHASE_IDLE)
        fail("an arm cancelled by hresetn at once was accepted");
      ahb_expect(REG_CTRL, CONFIG_RESET[0], $sformatf("CTRL after hresetn at arm offset %0d", offset));
      if (later[1:0] === PHASE_RECEIVE) short_window();
    end
  endtask

  task automatic test_reset_ahb();
    load_scenario_case();
    if (long_packet < 0) return;
    fresh_start();
    prepare_registers(long_packet);
    ahb_reset_in_receive(long_packet);
    restore_registers(long_packet);
    ahb_reset_in_combine(long_packet);
    ahb_reset_cancels_arm();
    ahb_reset_across_arm();
    restore_registers(long_packet);
    run_packet(long_packet, CHECK_NO_IRQ);
  endtask

  // Both resets together: no result, everything disarmed and back to reset values
  task automatic both_resets_in_receive(input int packet);
    $display("[%t] both resets in RECEIVE", $time);
    ahb_write(REG_IRQ_STATUS, 32'h3);
    extend_watchdog(packet_cycles[packet] + 3 * RESULT_TIMEOUT);
    hook_inside_window(packet, 40);
    inject_tap = 1'b0;
    fork
      drive_steps(packet_step_first[packet], packet_step_end[packet]);
      begin
        wait (hook_hit);
        #(cir_period / 2.0 - DRIVE_DELAY);
        pulse_resets(1'b1, 1'b1);
      end
    join
    inject_tap = 1'b1;
    hook_step = -1;
    repeat (200) @(posedge clk_cir);
  endtask

  task automatic test_reset_both();
    load_scenario_case();
    if (long_packet < 0) return;
    fresh_start();
    prepare_registers(long_packet);

    both_resets_in_receive(long_packet);
    check_disarmed(FLAG_DROPPED);
    check_reset_registers("both resets");
    prepare_registers(long_packet);
    run_packet(long_packet, CHECK_NO_IRQ);

    reset_in_combine(1'b1, 1'b1, long_packet);
    ready_mode = READY_HIGH;
    repeat (300) @(posedge clk_cir);
    check_disarmed(32'h0);
    check_reset_registers("both resets");

    reset_across_arm(1'b1, 1'b1);
    prepare_registers(long_packet);
    run_packet(long_packet, CHECK_NO_IRQ);
  endtask

  // AHB: reset values, byte lanes, errors, interrupts and the arm rules

  task automatic check_config_registers(input string what);
    for (int index = 0; index < CONFIG_REGS; index++)
      ahb_expect(8'(4 * index), config_shadow[index], $sformatf("%s, register %02h", what, 4 * index));
  endtask

  task automatic check_reset_values();
    logic [31:0] status;
    // Core held in reset, so no status copy can arrive
    @(negedge clk_cir);
    assert_resets(1'b1, 1'b1);
    #(core_reset_ns);
    hresetn = 1'b1;
    ahb_idle(4);
    for (int index = 0; index < CONFIG_REGS; index++)
      ahb_expect(8'(4 * index), CONFIG_RESET[index], "reset value");
    for (logic [7:0] addr = REG_STATUS; addr <= REG_IRQ_STATUS; addr += 4)
      ahb_expect(addr, 32'h0, "status register with the core in reset");
    if (irq !== 1'b0) fail("irq after reset");
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("AHB outputs not idle after reset");

    // Every write to CTRL byte 0 is refused while the core is in reset, whatever its data
    ahb_write(REG_CTRL, 32'h7, 3'd2, 1'b1);
    ahb_write(REG_CTRL, 32'h2, 3'd2, 1'b1);
    ahb_expect(REG_CTRL, 32'h6, "CTRL after writes refused in core reset");
    ahb_write(REG_CTRL, 32'h7, 3'd0, 1'b1);
    ahb_expect(REG_CTRL, 32'h6, "CTRL after a byte write refused in core reset");

    rst_n = 1'b1;
    wait_status_valid(status);
    check_word("STATUS after reset", status, STATUS_VALID);
    for (logic [7:0] addr = REG_ERROR; addr <= REG_IRQ_STATUS; addr += 4)
      ahb_expect(addr, 32'h0, "status register after the first copy");
    if (irq !== 1'b0) fail("irq after the first status copy");
  endtask

  task automatic check_byte_lanes();
    logic [31:0] data;
    logic [7:0]  addr;
    for (int index = 0; index < CONFIG_REGS; index++)
      for (int size = 0; size < 3; size++)
        for (int offset = 0; offset < 4; offset += 1 << size) begin
          addr = 8'(4 * index + offset);
          data = next_random(test_random);
          // CTRL.ARM stays clear here
          if (index == 0) data &= ~32'h1;
          ahb_write(addr, data, 3'(size));
          ahb_expect(8'(4 * index), config_shadow[index], $sformatf("after a size %0d write at %02h", size, addr));
        end
    check_config_registers("after the lane writes");
  endtask

  task automatic check_errors();
    logic [7:0]  unmapped [8] = '{8'h1C, 8'h38, 8'h3C, 8'h40, 8'h7C, 8'h80, 8'hC4, 8'hFC};
    logic [31:0] data;
    foreach (unmapped[index]) begin
      ahb_write(unmapped[index], next_random(test_random), 3'd2, 1'b1);
      ahb_read(unmapped[index], data, 3'd2, 1'b1);
    end
    ahb_write(8'h1D, 32'hFF, 3'd0, 1'b1);
    ahb_write(8'h3A, 32'hFFFF, 3'd1, 1'b1);
    for (logic [7:0] addr = REG_STATUS; addr <= REG_FREQ_EST; addr += 4) begin
      ahb_write(addr, 32'hFFFF_FFFF, 3'd2, 1'b1);
      ahb_write(addr + 8'd1, 32'hFF00, 3'd0, 1'b1);
      ahb_expect(addr, addr == REG_STATUS ? STATUS_VALID : 32'h0, "read-only register after a refused write");
    end
    check_config_registers("after ERROR responses");
  endtask

  // Transfers that must do nothing: IDLE, BUSY, hsel low, hready low
  task automatic check_no_transfers();
    logic [31:0] previous = config_shadow[1];
    logic [31:0] data;
    for (int kind = 0; kind < 4; kind++) begin
      hclk_edge();
      hsel   = kind != 2;
      haddr  = REG_BLOCKS;
      htrans = kind == 0 ? HTRANS_IDLE : kind == 1 ? HTRANS_BUSY : HTRANS_NONSEQ;
      hwrite = 1'b1;
      hsize  = 3'd2;
      if (kind == 3) hready_hold = 1'b1;
      hclk_edge();
      hsel   = 1'b0;
      htrans = HTRANS_IDLE;
      hwrite = 1'b0;
      hwdata = 32'h0000_0011;
      hready_hold = 1'b0;
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("response to a non-transfer of kind %0d", kind));
      ahb_read(REG_BLOCKS, data);
      check_word($sformatf("BLOCKS after a non-transfer of kind %0d", kind), data, previous);
    end

    // SEQ starts a transfer as NONSEQ does
    hclk_edge();
    hsel   = 1'b1;
    haddr  = REG_BLOCKS;
    htrans = HTRANS_SEQ;
    hwrite = 1'b1;
    hsize  = 3'd2;
    hclk_edge();
    hsel   = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hwdata = 32'h0000_0023;
    data_phase = 1'b1;
    hclk_edge();
    data_phase = 1'b0;
    shadow_write(REG_BLOCKS, 3'd2, 32'h23);
    ahb_expect(REG_BLOCKS, 32'h23, "BLOCKS after a SEQ write");
    ahb_write(REG_BLOCKS, previous);
  endtask

  // A window that loses cir_valid at tap 5, aborting a packet in RECEIVE with SHORT
  task automatic short_window();
    logic [31:0] data;
    bit reached;
    cir_edge();
    for (int tap = 0; tap < 5; tap++) begin
      cir_valid = 1'b1;
      cir_first = tap == 0;
      cir_last  = 1'b0;
      cir_data  = next_random(data_random);
      cir_edge();
    end
    stream_quiet();
    wait_phase(PHASE_IDLE, reached);
    if (!reached) fail("a short window did not end the packet");
    ahb_read(REG_ERROR, data);
    if (data[0] !== 1'b1) fail($sformatf("ERROR after a short window: %08h", data));
  endtask

  // A valid tap with cir_last and no window open, which is ignored
  task automatic stray_last_tap();
    cir_edge();
    cir_valid = 1'b1;
    cir_first = 1'b0;
    cir_last  = 1'b1;
    cir_data  = next_random(data_random);
    cir_edge();
    stream_quiet();
  endtask

  // A window outside RECEIVE, which is dropped and flagged
  task automatic dropped_window();
    cir_edge();
    for (int tap = 0; tap < 64; tap++) begin
      cir_valid = 1'b1;
      cir_first = tap == 0;
      cir_last  = 1'b0;
      cir_data  = next_random(data_random);
      cir_edge();
    end
    stream_quiet();
  endtask

  task automatic check_interrupts();
    logic [31:0] data;
    // A stray tap raises nothing, then the first error event: DROPPED
    stray_last_tap();
    ahb_idle(40);
    ahb_expect(REG_ERROR, 32'h0, "ERROR after a stray tap with cir_last in IDLE");
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before any event");
    dropped_window();
    ahb_idle(40);
    ahb_expect(REG_ERROR, FLAG_DROPPED, "ERROR after a dropped window");
    ahb_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after a dropped window");
    if (irq !== 1'b1) fail("irq low with IRQ_STATUS.ERROR and IRQ_ERROR_EN");

    // Enables
    ahb_write(REG_CTRL, 32'h2);
    ahb_idle(3);
    if (irq !== 1'b0) fail("irq high with IRQ_ERROR_EN clear");
    ahb_write(REG_CTRL, 32'h4);
    ahb_idle(3);
    if (irq !== 1'b1) fail("irq low after IRQ_ERROR_EN set again");

    // Write one to clear, by byte and by word
    ahb_write(REG_IRQ_STATUS, 32'h1);
    ahb_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing DONE only");
    ahb_write(REG_IRQ_STATUS, 32'h0);
    ahb_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after writing 0");
    ahb_write(REG_IRQ_STATUS + 8'd1, 32'h02, 3'd0);
    ahb_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after a byte write to another lane");
    ahb_write(REG_IRQ_STATUS, 32'h02, 3'd0);
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a byte clear");
    ahb_idle(3);
    if (irq !== 1'b0) fail("irq high after IRQ_STATUS cleared");

    // A flag already published raises no new event
    dropped_window();
    ahb_idle(40);
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a second dropped window");

    // CONFIG in IDLE: refused, flags kept, a new event
    ahb_write(REG_BLOCKS, 32'h0);
    arm();
    ahb_idle(40);
    ahb_expect(REG_STATUS, STATUS_VALID, "STATUS after an arm with N = 0");
    ahb_expect(REG_ERROR, FLAG_DROPPED | FLAG_CONFIG, "ERROR after an arm with N = 0");
    ahb_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after an arm with N = 0");
    ahb_write(REG_IRQ_STATUS, 32'h3);
    ahb_write(REG_BLOCKS, 32'd65);
    arm();
    ahb_idle(40);
    ahb_expect(REG_STATUS, STATUS_VALID, "STATUS after an arm with N = 65");
    ahb_expect(REG_ERROR, FLAG_DROPPED | FLAG_CONFIG, "ERROR after an arm with N = 65");
    ahb_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a repeated CONFIG");
    ahb_write(REG_CTRL, CONFIG_RESET[0]);
  endtask

  task automatic check_arm_rules(input int packet);
    logic [31:0] data;
    bit reached;

    // A second ARM while the first crosses is ignored, the enables are still written. N = 0 in between would
    // show as CONFIG if the second write took a new snapshot.
    restore_registers(packet);
    ahb_write(REG_BLOCKS, packet_blocks[packet]);
    ahb_write(REG_IRQ_STATUS, 32'h3);
    sequence_add(1'b1, REG_CTRL, 32'h7);
    sequence_add(1'b0, REG_CTRL);
    sequence_add(1'b1, REG_BLOCKS, 32'h0);
    sequence_add(1'b1, REG_CTRL, 32'h3);
    sequence_add(1'b0, REG_CTRL);
    ahb_sequence();
    if (sequence_read[1][0] !== 1'b1) fail("CTRL.ARM does not read 1 while the arm crosses");
    check_word("CTRL enables written alongside an ignored ARM", sequence_read[4] & 32'h6, 32'h2);
    arm_wait();
    wait_phase(PHASE_RECEIVE, reached);
    if (!reached) fail("arm in IDLE not accepted");
    ahb_idle(30);
    if (sequence_read[4][0] === 1'b1)
      ahb_expect(REG_ERROR, 32'h0, "ERROR after an ARM written twice");
    else
      $display("[%t] note: the arm had crossed before the second ARM write, so its refusal went unchecked", $time);
    ahb_write(REG_BLOCKS, packet_blocks[packet]);

    // Arm in RECEIVE restarts
    arm();
    ahb_idle(40);
    ahb_expect(REG_STATUS, status_word(PHASE_RECEIVE, 1'b1), "STATUS after a restart");
    ahb_expect(REG_ERROR, FLAG_RESTART, "ERROR after a restart");
    ahb_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after a restart");

    // N outside 1 to 64 is refused in RECEIVE, the packet goes on
    ahb_write(REG_BLOCKS, 32'd0);
    arm();
    ahb_write(REG_BLOCKS, 32'd65);
    arm();
    ahb_idle(40);
    ahb_expect(REG_STATUS, status_word(PHASE_RECEIVE, 1'b1), "STATUS after CONFIG in RECEIVE");
    ahb_expect(REG_ERROR, FLAG_RESTART | FLAG_CONFIG, "ERROR after CONFIG in RECEIVE");

    // A stray tap with cir_last before the preamble is ignored
    stray_last_tap();
    ahb_idle(40);
    ahb_expect(REG_STATUS, status_word(PHASE_RECEIVE, 1'b1), "STATUS after a stray tap in RECEIVE");
    ahb_expect(REG_ERROR, FLAG_RESTART | FLAG_CONFIG, "ERROR after a stray tap in RECEIVE");

    // Abort, then the case's packet with refused arms in TRACK and COMBINE
    short_window();
    ahb_expect(REG_STATUS, status_word(PHASE_IDLE, 1'b0), "STATUS after a short window");
    ahb_expect(REG_ERROR, FLAG_RESTART | FLAG_CONFIG | FLAG_SHORT, "ERROR after a short window");
    ahb_write(REG_IRQ_STATUS, 32'h3);
    restore_registers(packet);
    refused_arms(packet);
  endtask

  task automatic refused_arms(input int packet);
    int          offset = count_offset(packet);
    logic [31:0] flags = packet_expect(packet, REG_ERROR, 32'h0);
    logic [31:0] data;
    bit          reached;
    extend_watchdog(packet_cycles[packet] + 4 * RESULT_TIMEOUT);
    expect_packet(packet);
    drive_steps(packet_step_first[packet], packet_step_end[packet]);

    ready_mode = READY_LOW;
    wait_phase(PHASE_TRACK, reached, 20);
    if (!reached) fail("the packet never published TRACK");
    arm();
    ahb_idle(40);
    ahb_read(REG_STATUS, data);
    if (data[1:0] === PHASE_IDLE || data[1:0] === PHASE_RECEIVE || data[2] !== 1'b1)
      fail($sformatf("STATUS after an arm in TRACK: %08h", data));
    ahb_expect(REG_ERROR, flags | FLAG_REFUSED, "ERROR after an arm in TRACK");

    // COMBINE, held there by res_ready
    wait_phase(PHASE_COMBINE, reached);
    if (!reached) fail("the packet never published COMBINE");
    arm();
    ahb_write(REG_BLOCKS, 32'd65);
    arm();
    ahb_idle(40);
    ahb_expect(REG_STATUS, status_word(PHASE_COMBINE, 1'b1), "STATUS with COMBINE held by res_ready");
    ahb_expect(REG_ERROR, flags | FLAG_REFUSED | FLAG_CONFIG, "ERROR after refused arms");
    ready_mode = READY_RANDOM;
    wait_results();
    ready_mode = READY_HIGH;
    error_extra = FLAG_REFUSED | FLAG_CONFIG;
    check_expects(packet, CHECK_NO_IRQ, offset);
    error_extra = 32'h0;
    ahb_expect(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS after a packet with refused arms");
    if (irq !== 1'b1) fail("irq low after DONE and ERROR");
  endtask

  task automatic test_ahb();
    string names[$];
    int packet;
    split_names(file_list, names);
    shadow_reset();
    check_reset_values();
    check_byte_lanes();
    shadow_reset();
    restore_registers();
    check_errors();
    check_no_transfers();
    check_interrupts();
    load_case(names[0]);
    packet = short_packet(8);
    if (packet < 0) begin
      fail($sformatf("%s has no packet with a result", names[0]));
      return;
    end
    $display("[%t] arm rules on %s packet %0d (N = %0d)", $time, names[0], packet, packet_blocks[packet]);
    check_arm_rules(packet);
  endtask

  // Test mode: every root is clk_cir through its own mux, the clock gates pass and both resets are held off, so the
  // block runs as one clk_cir domain and its timing is exact. TEST_MODE_TAP0_CYCLES is the RTL's count from the tap
  // with cir_last to tap 0 of a 64-block packet with the roots aligned; a divided root on the falling edge of clk_cir
  // makes it one less. Bank port 0 reads only in the second clk_cir cycle of a clk_rot cycle, which test mode lacks,
  // so result values and tap checks are not judged here.
  localparam int TEST_MODE_TAP0_CYCLES = 324;

  task automatic test_test_mode();
    string       names[$];
    int          packet;
    int          groups;
    int          offset;
    longint      latency;
    logic [31:0] expected;
    logic [31:0] data;

    split_names(file_list, names);
    load_case(names[0]);
    packet = short_packet(64);
    if (packet < 0 || packet_blocks[packet] != 64) begin
      fail($sformatf("%s has no 64-block packet with a result", names[0]));
      return;
    end
    groups = (packet_blocks[packet] + 3) / 4;
    fresh_start();
    prepare_registers(packet);
    offset = count_offset(packet);

    // Entered in IDLE while clk_cir is low, so that no root gets an extra rising edge
    @(negedge clk_cir);
    test_mode = 1'b1;
    tap_values_known = 1'b0;
    $display("[%t] test mode on, %s packet %0d (N = %0d)", $time, names[0], packet, packet_blocks[packet]);

    // Both resets inside a window, which must change nothing
    ready_mode = READY_HIGH;
    extend_watchdog(packet_cycles[packet] + 4 * RESULT_TIMEOUT);
    expect_packet(packet);
    hook_inside_window(packet, 40);
    transfer_cycles.delete();
    record_transfers = 1'b1;
    fork
      drive_steps(packet_step_first[packet], packet_step_end[packet]);
      begin
        wait (hook_hit);
        #(cir_period / 2.0 - DRIVE_DELAY);
        rst_n = 1'b0;
        hresetn = 1'b0;
        #(core_reset_ns);
        rst_n = 1'b1;
        hresetn = 1'b1;
      end
    join
    hook_step = -1;
    wait_results();
    record_transfers = 1'b0;

    // Divided clocks bypassed: with res_ready high a tap leaves every G clk_cir cycles
    if (transfer_cycles.size() != 64) begin
      fail($sformatf("test mode: %0d result taps", transfer_cycles.size()));
    end else begin
      for (int tap = 1; tap < 64; tap++)
        if (transfer_cycles[tap] - transfer_cycles[tap - 1] != groups)
          fail($sformatf("test mode: tap %0d left %0d cycles after tap %0d, expected %0d", tap,
                         transfer_cycles[tap] - transfer_cycles[tap - 1], tap - 1, groups));
    end

    // Roots aligned with clk_cir: a root on the other edge moves every crossing by half a cycle
    latency = tap0_cycle - stream_last_cycle;
    $display("[%t] test mode: tap 0 %0d cycles after cir_last, taps %0d cycles apart", $time, latency,
             transfer_cycles.size() > 1 ? transfer_cycles[1] - transfer_cycles[0] : 0);
    if (latency != TEST_MODE_TAP0_CYCLES)
      fail($sformatf("test mode: tap 0 %0d cycles after cir_last, expected %0d", latency, TEST_MODE_TAP0_CYCLES));

    // The tracker's results, the counts and the registers are as in normal operation
    wait_settled();
    expected = packet_expect(packet, REG_STATUS, 32'h0);
    expected[7:4] = expected[7:4] + 4'(offset);
    ahb_expect(REG_STATUS, expected, "STATUS after a packet in test mode");
    ahb_read(REG_ERROR, data);
    check_word("ERROR after a packet in test mode, CHECK aside", data & ~32'h400,
               packet_expect(packet, REG_ERROR, 32'h0));
    ahb_read(REG_SATURATION, data);
    check_word("formatter saturations in test mode", data & 32'hFFFF,
               packet_expect(packet, REG_SATURATION, 32'h0) & 32'hFFFF);
    ahb_expect(REG_FREQ_EST, packet_expect(packet, REG_FREQ_EST, 32'h0), "FREQ_EST after a packet in test mode");
    check_config_registers("after both resets in test mode");
  endtask

  // Main
  initial begin : main
    real period;
    int  unsigned start_draw;
    if ($value$plusargs("period_ns=%f", period)) cir_period = period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("files=%s", file_list))
      case (test_name)
        "cases":        file_list = "packet64,ppm_plus40,ppm_minus40,short_packets,saturation,edges,framing,arming";
        "backpressure": file_list = "short_packets,saturation";
        default:        file_list = "short_packets";
      endcase
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("packet=%d", packet_pick)) packet_pick = -1;

    test_random  ^= 32'(seed) * 32'h9E37_79B9;
    ready_random ^= 32'(seed) * 32'h85EB_CA6B;
    data_random  ^= 32'(seed) * 32'hC2B2_AE35;
    for (int warm = 0; warm < 4; warm++) begin
      void'(next_random(test_random));
      void'(next_random(ready_random));
      void'(next_random(data_random));
    end

    $timeformat(-9, 1, " ns", 0);
    core_reset_ns = 100.0;
    ahb_reset_ns  = 2.0 * hclk_period + 0.01;
    start_draw = next_random(test_random);
    hclk_start = hclk_period * real'(start_draw % 1000) / 1000.0;
    $display("test %s, seed %0d, clk_cir %.4f ns, hclk %.4f ns from %.3f ns", test_name, seed, cir_period,
             hclk_period, hclk_start);

    // From a random start the resets are asserted after 300 ns of running clocks, so that the registers behind
    // a closed clock gate also see the reset edge
    shadow_reset();
    clocks_on = 1'b1;
    #(300.0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(core_reset_ns);
    rst_n = 1'b1;
    hresetn = 1'b1;
    monitor_on = 1'b1;
    ahb_idle(4);

    case (test_name)
      "workload":        test_workload();
      "cases":           test_cases(READY_HIGH);
      "backpressure":    test_cases(READY_RANDOM);
      "reset_core":      test_reset_core();
      "reset_ahb":       test_reset_ahb();
      "reset_both":      test_reset_both();
      "resets": begin
        test_reset_core();
        test_reset_ahb();
        test_reset_both();
      end
      "ahb":             test_ahb();
      "test_mode":       test_test_mode();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk_cir);
    if (expected_taps.size() != 0) fail($sformatf("%0d result taps never left", expected_taps.size()));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  end

endmodule
