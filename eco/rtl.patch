diff -ru a/rtl/jdec.sv b/rtl/jdec.sv
--- a/rtl/jdec.sv
+++ b/rtl/jdec.sv
@@ -144,6 +144,7 @@
   logic [23:0]  ent_blocks;
   logic         cache_done;
   logic         out_done;
+  logic         bus_error;
 
   jdec_csr u_csr (
     .clk               (clk),
@@ -181,7 +182,8 @@
     .ent_error         (ent_error),
     .ent_blocks        (ent_blocks),
     .cache_done        (cache_done),
-    .out_done          (out_done)
+    .out_done          (out_done),
+    .bus_error         (bus_error)
   );
 
   // Clock gates are open while rst_n is low, so gated flops see the reset,
@@ -491,7 +493,8 @@
     .beat_strobe   (beat_strobe),
     .beat_count    (beat_count),
     .quiesce       (quiesce),
-    .idle          (memory_idle)
+    .idle          (memory_idle),
+    .bus_error     (bus_error)
   );
 
   // dequantizer
diff -ru a/rtl/jdec_axi_mgr.sv b/rtl/jdec_axi_mgr.sv
--- a/rtl/jdec_axi_mgr.sv
+++ b/rtl/jdec_axi_mgr.sv
@@ -6,7 +6,8 @@
 // m_axi_aresetn. While rst_n is low, or while the cache asks for a quiesce,
 // the manager drains: it presents no new address, finishes the open write
 // bursts with zero strobes, and accepts and drops the outstanding R beats and
-// B responses before it takes a new request.
+// B responses before it takes a new request. SLVERR and DECERR responses are
+// flagged to the register file, except those to requests issued before rst_n.
 module jdec_axi_mgr (
   input  logic         clk,
   input  logic         rst_n,
@@ -28,7 +29,7 @@
   output logic         m_axi_wvalid,
   input  logic         m_axi_wready,
 
-  // write response; ID and response are not checked
+  // write response; ID and bresp[0] are not read
   // verilator lint_off UNUSEDSIGNAL
   input  logic [3:0]   m_axi_bid,
   input  logic [1:0]   m_axi_bresp,
@@ -76,7 +77,10 @@
 
   // cache: abort and end of operation
   input  logic         quiesce,
-  output logic         idle
+  output logic         idle,
+
+  // register file: error responses
+  output logic         bus_error
 );
 
   localparam int WRITE_BUFFER = 5;
@@ -87,6 +91,7 @@
   logic        flushing;
   logic        draining;
   logic        clean;
+  logic        reset_drain;
 
   logic [1:0][35:0] read_queue_address;
   logic [1:0][2:0]  read_queue_length;
@@ -98,6 +103,7 @@
   logic        read_beat_valid;
   logic        read_beat_last;
   logic        read_beat_drop;
+  logic        read_beat_error;
 
   logic [1:0][35:0] write_queue_address;
   logic [1:0][2:0]  write_queue_length;
@@ -107,6 +113,7 @@
   logic        write_load;
   logic [7:0]  writes_outstanding;
   logic        response_valid;
+  logic        response_error;
 
   logic [WRITE_BUFFER-1:0][143:0] buffer;
   logic [2:0]  buffer_head;
@@ -196,12 +203,14 @@
       read_beat_valid <= 1'b0;
       read_beat_last <= 1'b0;
       read_beat_drop <= 1'b0;
+      read_beat_error <= 1'b0;
     end else begin
       m_axi_rready <= draining
                       || ({1'b0, read_beat_valid} + {1'b0, m_axi_rready} + 2'd1 <= fill_room);
       read_beat_valid <= m_axi_rvalid && m_axi_rready;
       read_beat_last <= m_axi_rlast;
       read_beat_drop <= draining;
+      read_beat_error <= m_axi_rresp[1];
     end
   end
 
@@ -378,10 +387,12 @@
     if (tracking_reset) begin
       m_axi_bready <= 1'b0;
       response_valid <= 1'b0;
+      response_error <= 1'b0;
       writes_outstanding <= '0;
     end else begin
       m_axi_bready <= 1'b1;
       response_valid <= m_axi_bvalid && m_axi_bready;
+      response_error <= m_axi_bresp[1];
       writes_outstanding <= writes_outstanding + {7'd0, write_load} - {7'd0, response_valid};
     end
   end
@@ -402,4 +413,20 @@
   assign idle = clean && !flushing && (read_queue_count == 2'd0) && (write_queue_count == 2'd0)
                 && (beat_count == 3'd0);
 
+  // Responses to requests issued before rst_n are dropped until the manager is
+  // clean again. The flag is read one cycle after the handshake, which is safe
+  // because no response is accepted in a cycle where the manager is clean.
+  always_ff @(posedge clk) begin
+    if (tracking_reset) begin
+      reset_drain <= 1'b0;
+    end else begin
+      reset_drain <= !rst_n || (reset_drain && !clean);
+    end
+  end
+
+  // An error on the last B response reaches STATUS two cycles ahead of DONE,
+  // which waits for writes_outstanding, clean, idle and the cache's done.
+  assign bus_error = ((read_beat_valid && read_beat_error) || (response_valid && response_error))
+                     && !reset_drain;
+
 endmodule
diff -ru a/rtl/jdec_csr.sv b/rtl/jdec_csr.sv
--- a/rtl/jdec_csr.sv
+++ b/rtl/jdec_csr.sv
@@ -55,7 +55,8 @@
   input  error_cause_t ent_error,
   input  logic [23:0]  ent_blocks,
   input  logic         cache_done,
-  input  logic         out_done
+  input  logic         out_done,
+  input  logic         bus_error
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4A444543;
@@ -83,6 +84,7 @@
   logic        seg_error;
   logic        aborted;
   logic        command_error;
+  logic        status_bus_error;
   error_cause_t error_cause;
   logic        abort_pending;
   logic [1:0]  irq_status;
@@ -95,6 +97,7 @@
   logic        out_seen;
   logic        scan_result;
   logic        seg_error_next;
+  logic        bus_error_next;
   logic        operation_end;
 
   logic        hit_ctrl;
@@ -228,6 +231,7 @@
   // operation end
   assign scan_result = busy_scan && ent_done;
   assign seg_error_next = seg_error || (scan_result && ent_error != CAUSE_NONE);
+  assign bus_error_next = status_bus_error || bus_error;
 
   always_comb begin
     operation_end = 1'b0;
@@ -271,6 +275,7 @@
       seg_error <= 1'b0;
       aborted <= 1'b0;
       command_error <= 1'b0;
+      status_bus_error <= 1'b0;
       error_cause <= CAUSE_NONE;
       abort_pending <= 1'b0;
       blocks <= '0;
@@ -313,13 +318,19 @@
       end else if (command_error_set) begin
         command_error <= 1'b1;
       end
+
+      if (start_take) begin
+        status_bus_error <= 1'b0;
+      end else if (bus_error) begin
+        status_bus_error <= 1'b1;
+      end
     end
   end
 
   // interrupts
   assign irq_clear = commit_write && hit_irq_status ? access_data[1:0] : 2'b00;
   assign irq_set[0] = operation_end;
-  assign irq_set[1] = (operation_end && (seg_error_next || abort_pending)) || command_error_set;
+  assign irq_set[1] = (operation_end && (seg_error_next || abort_pending || bus_error_next)) || command_error_set;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -435,6 +446,7 @@
         register_read[3] = aborted;
         register_read[4] = command_error;
         register_read[6:5] = op_kind;
+        register_read[7] = status_bus_error;
         register_read[9:8] = error_cause;
       end
       10'h004: register_read[1:0] = irq_status;
