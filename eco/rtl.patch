diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -9,6 +9,7 @@
   "rtl/sram_512x32.sv",
   "rtl/sram_256x32.sv",
   "rtl/clock_reset.sv",
+  "rtl/revision_bit.sv",
   "rtl/ahb_slave.sv",
   "rtl/config_receiver.sv",
   "rtl/status_sender.sv",
diff -ruN a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -40,6 +40,11 @@
   localparam logic [5:0] WORD_CHECKS      = 6'h0B;
   localparam logic [5:0] WORD_FREQ_EST    = 6'h0C;
   localparam logic [5:0] WORD_IRQ_STATUS  = 6'h0D;
+  localparam logic [5:0] WORD_ID          = 6'h0E;
+
+  // Identification word
+  localparam logic [15:0] BLOCK_CODE = 16'h5354;
+  localparam logic [15:0] REVISION   = 16'h0100;
 
   logic        handshake_rst_n;
   logic        select;
@@ -74,6 +79,7 @@
   logic [1:0]  irq_status;
   logic        status_valid;
   logic [91:0] status_copy;
+  logic [15:0] revision;
 
   // Status word fields
   logic [1:0]  copy_phase;
@@ -108,8 +114,8 @@
     endcase
   end
 
-  assign mapped = (word <= WORD_BACK_GAIN_T) | ((word >= WORD_STATUS) & (word <= WORD_IRQ_STATUS));
-  assign read_only = (word >= WORD_STATUS) & (word <= WORD_FREQ_EST);
+  assign mapped = (word <= WORD_BACK_GAIN_T) | ((word >= WORD_STATUS) & (word <= WORD_ID));
+  assign read_only = ((word >= WORD_STATUS) & (word <= WORD_FREQ_EST)) | (word == WORD_ID);
 
   // Any write reaching CTRL.ARM is refused while the core is in reset, since the
   // written value is not known until the data phase.
@@ -119,17 +125,23 @@
   always_ff @(posedge hclk or negedge hrst_n) begin
     if (!hrst_n) begin
       write_q <= 1'b0;
-      word_q <= 6'd0;
       lanes_q <= 4'd0;
     end else begin
       write_q <= select & hwrite & ~refused;
       if (select) begin
-        word_q <= word;
         lanes_q <= lanes;
       end
     end
   end
 
+  // The read address has no reset. The registers leave reset two hclk edges after
+  // hresetn rises, and a read in that time must still return the addressed one.
+  always_ff @(posedge hclk) begin
+    if (select) begin
+      word_q <= word;
+    end
+  end
+
   // Two-cycle error response
   always_ff @(posedge hclk or negedge hrst_n) begin
     if (!hrst_n) begin
@@ -248,6 +260,15 @@
 
   assign irq = (irq_status[0] & irq_done_en) | (irq_status[1] & irq_error_en);
 
+  // Revision bits
+  for (genvar index = 0; index < 16; index++) begin : g_revision
+    revision_bit #(
+      .VALUE (REVISION[index])
+    ) u_bit (
+      .value (revision[index])
+    );
+  end
+
   // Read data
   always_comb begin
     case (word_q)
@@ -264,6 +285,7 @@
       WORD_CHECKS: hrdata = {16'd0, copy_checks};
       WORD_FREQ_EST: hrdata = {6'd0, copy_freq_est};
       WORD_IRQ_STATUS: hrdata = {30'd0, irq_status};
+      WORD_ID: hrdata = {BLOCK_CODE, revision};
       default: hrdata = 32'd0;
     endcase
   end
diff -ruN a/rtl/revision_bit.sv b/rtl/revision_bit.sv
--- a/rtl/revision_bit.sv
+++ b/rtl/revision_bit.sv
@@ -0,0 +1,18 @@
+// Revision bit on a tie cell of its own, so that a metal change can flip it
+module revision_bit #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  sky130_fd_sc_hd__conb_1 u_cell (
+    .HI (high),
+    .LO (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
