--- a/rtl/huambo_context_memory.sv
+++ b/rtl/huambo_context_memory.sv
@@ -5,6 +5,9 @@
   input  logic             rst,
   input  logic             scan_en,
   input  logic [7:0]       tag,
+  input  logic             running,
+  input  logic             clear_request,
+  input  logic [7:0]       clear_subband,
   input  logic             read_next,
   input  logic             write_next,
   input  logic [7:0][63:0] write_banks,
@@ -61,6 +64,32 @@
 
   assign bank_address = writing ? write_tag : tag;
 
+  // Carry out a context clear in the next cycle without a context access
+  // The clear writes the status word of its subband as invalid. An update of that subband whose
+  // context read came first is marked, so that its own context write leaves the word invalid too.
+  // A clear taken while the status clear runs is dropped, even in its last cycle, since that clear
+  // leaves every word invalid.
+  logic clear_pending;
+  logic clear_next;
+  logic clear_go;
+  logic clear_kill;
+  logic clear_hit;
+
+  assign clear_next = clear_pending & ~(read_next | write_next) & ~clearing;
+  assign clear_hit = clear_go & running & (tag == clear_subband);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      clear_pending <= 1'b0;
+      clear_go <= 1'b0;
+      clear_kill <= 1'b0;
+    end else begin
+      clear_pending <= ~clearing & (clear_request | (clear_pending & ~clear_next));
+      clear_go <= clear_next;
+      clear_kill <= clear_hit | (clear_kill & ~capture);
+    end
+  end
+
   // Open the SRAM clocks only for accesses
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -68,7 +97,7 @@
       status_gate <= 1'b1;
     end else begin
       bank_gate <= read_next | write_next;
-      status_gate <= read_next | write_next | (clearing & ~clear_last);
+      status_gate <= read_next | write_next | (clearing & ~clear_last) | clear_next;
     end
   end
 
@@ -110,10 +139,10 @@
   logic [31:0] status_data;
 
   assign status_clock_enable = status_gate | rst;
-  assign status_select = (access | clearing) & ~scan_en;
-  assign status_write = writing | clearing;
-  assign status_address = clearing ? clear_address : bank_address;
-  assign status_wdata = clearing ? 32'd0 : write_status;
+  assign status_select = (access | clearing | clear_go) & ~scan_en;
+  assign status_write = writing | clearing | clear_go;
+  assign status_address = clear_go ? clear_subband : clearing ? clear_address : bank_address;
+  assign status_wdata = (clearing | clear_go | (writing & clear_kill)) ? 32'd0 : write_status;
 
   huambo_clock_gate u_status_gate (
     .clk         (clk),
--- a/rtl/huambo_engine.sv
+++ b/rtl/huambo_engine.sv
@@ -10,6 +10,8 @@
   input  logic [511:0] blk_data,
   input  logic [7:0]   blk_tag,
   input  logic [15:0]  sqrt_lambda,
+  input  logic         clear_request,
+  input  logic [7:0]   clear_subband,
   output logic         engine_idle,
   output logic         out_pending,
   output logic         out_valid,
@@ -413,6 +415,9 @@
     .rst          (rst),
     .scan_en      (scan_en),
     .tag          (blk_tag),
+    .running      (running),
+    .clear_request (clear_request),
+    .clear_subband (clear_subband),
     .read_next    (start),
     .write_next   (context_write),
     .write_banks  (write_banks),
--- a/rtl/huambo_rbf.sv
+++ b/rtl/huambo_rbf.sv
@@ -55,6 +55,7 @@
   logic        block_dropped;
   logic        lb_overrun;
   logic        cal_done;
+  logic        clear_request;
 
   huambo_ring_node u_ring_node (
     .ring_clk       (ring_clk),
@@ -94,7 +95,8 @@
     .block_dropped   (block_dropped),
     .lb_overrun      (lb_overrun),
     .cal_done        (cal_done),
-    .coef_measured   (coef_measured)
+    .coef_measured   (coef_measured),
+    .clear_request   (clear_request)
   );
 
   // Snapshot intake
@@ -143,6 +145,8 @@
     .blk_data      (blk_data),
     .blk_tag       (blk_tag),
     .sqrt_lambda   (sqrt_lambda),
+    .clear_request (clear_request),
+    .clear_subband (acc_wdata[7:0]),
     .engine_idle   (engine_idle),
     .out_pending   (out_pending),
     .out_valid     (out_valid),
--- a/rtl/huambo_register_file.sv
+++ b/rtl/huambo_register_file.sv
@@ -18,7 +18,8 @@
   input  logic        block_dropped,
   input  logic        lb_overrun,
   input  logic        cal_done,
-  input  logic [95:0] coef_measured
+  input  logic [95:0] coef_measured,
+  output logic        clear_request
 );
 
   localparam logic [7:0] STATUS_OK = 8'h00;
@@ -45,6 +46,7 @@
   localparam logic [5:0] WORD_DROPPED = 6'h0B;
   localparam logic [5:0] WORD_STATUS = 6'h0C;
   localparam logic [5:0] WORD_SCRATCH = 6'h0D;
+  localparam logic [5:0] WORD_CTX_CLEAR = 6'h11;
 
   logic [5:0]  word;
   logic        aligned;
@@ -116,6 +118,8 @@
         read_value = {16'd0, cal_count, 7'd0, overrun};
       WORD_SCRATCH:
         read_value = scratch;
+      WORD_CTX_CLEAR:
+        read_value = 32'd0;
       default: begin
         readable = 1'b0;
         writable = 1'b0;
@@ -200,6 +204,9 @@
     if (cal_done | clear_count | rst)
       cal_count <= rst ? 8'd0 : clear_count ? {7'd0, cal_done} : cal_count + 8'd1;
 
+  // pass a context clear to the engine
+  assign clear_request = write & (word == WORD_CTX_CLEAR);
+
   // write the scratch register
   always_ff @(posedge core_clk)
     if ((write & (word == WORD_SCRATCH)) | rst)
