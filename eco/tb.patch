--- a/tb/README.rst
+++ b/tb/README.rst
@@ -10,7 +10,8 @@
 the case's scan packets on ``bs_*``, compares every pixel beat with
 ``pixels.hex`` and, at the end, the coefficient store with
 ``store_expect.hex``. Every operation ends on ``reg_irq``, with STATUS
-compared against the program's value.
+compared against the program's value and BUS_ERROR added where the bench
+gave the operation an error response.
 
 Parts
 -----
@@ -21,7 +22,8 @@
 jdec_tb.sv                 clocks, resets, the program interpreter, the runs, reset
                            checks and the throughput figures
 jdec_tb_axi_memory.sv      AXI4 subordinate holding the store, not reset by ``rst_n``;
-                           keeps the cycle of each operation's last write response
+                           keeps the cycle of each operation's last write response and
+                           gives error responses where the bench asks
 jdec_tb_stream_driver.sv   bitstream source, one packet per scan, optional gaps and a
                            packet cut short
 jdec_tb_pixel_monitor.sv   pixel sink and comparison, optional ``pix_tready`` stalls
@@ -43,8 +45,11 @@
 Outside a transfer every payload is random: R and B fields while their
 valid is low, ``bs_tdata``, ``bs_tkeep`` and ``bs_tlast`` between beats,
 the unused bytes of a partial last beat, and ``reg_addr``, ``reg_we`` and
-``reg_wdata`` while ``reg_req`` is low (and ``reg_wdata`` on reads). RRESP
-and BRESP are random throughout, since the block does not check them.
+``reg_wdata`` while ``reg_req`` is low (and ``reg_wdata`` on reads). On a
+beat or response that the bench has not picked for an error, RRESP and
+BRESP are OKAY or EXOKAY at random, and every run fails that takes no EXOKAY
+read beat or no EXOKAY write response. The run ends with the count of each
+code taken.
 
 The register port's clock runs at 10 ns with a 3.217 ns offset, so its phase
 against the core clock drifts through a run.
@@ -77,20 +82,26 @@
                middle of an output pass, and a clean decode; then CTRL.ABORT in an
                output pass with ``pix_tready`` held low under a beat on offer
                until after the abort's acknowledge, the longest DC refinement
-               packet cut in half (SEG_ERROR, cause 1), and a clean decode
+               packet cut in half (SEG_ERROR, cause 1), and a clean decode; then
+               error responses in the drain of CTRL.ABORT, alone and with a start
+               bit, and a decode of ``resident`` and one of ``errors`` with error
+               responses (see Bus errors)
 core_reset     rst_n alone in the middle of a read burst and of a write burst (the
-               memory keeps running), register accesses raised during the reset,
-               then a clean decode
+               memory keeps running) with BUS_ERROR set and every later response an
+               error, register accesses raised during the reset, then a clean
+               decode; then rst_n alone in a read burst with old error responses
+               arriving around a clear started in the first cycle after the reset,
+               and a clean decode
 register_reset reg_rst_n with a request open and with an acknowledge open while the
-               core decodes, each followed by an access in the first cycle after;
-               then a configuration write and a start during the scan, which must be
-               ignored and set CMD_ERROR. Before the case it checks, while idle, an
-               abort, two start bits, the interrupt enable and clear, and addresses
-               that no register uses
-reset_edges    rst_n with m_axi_aresetn in a scan; a beat on ``bs_*`` and a register
-               access in the first cycle after; rst_n alone in the middle of the
-               output pass, with ``pix_tready`` held low under a beat on offer; then
-               a clean decode
+               core decodes with BUS_ERROR set, each followed by an access in the
+               first cycle after; then a configuration write and a start during the
+               scan, which must be ignored and set CMD_ERROR. Before the case it
+               checks, while idle, an abort, two start bits, the interrupt enable
+               and clear, and addresses that no register uses
+reset_edges    rst_n with m_axi_aresetn in a scan with BUS_ERROR set; a beat on
+               ``bs_*`` and a register access in the first cycle after; rst_n alone
+               in the middle of the output pass, with ``pix_tready`` held low under a
+               beat on offer; then a clean decode
 padding        4:2:0 50 x 38 over a store holding a pattern, then the 4:2:0 case
                holding every symbol, DC size and saturating coefficient;
                ``pix_tready`` low in stretches of 100 to 600 cycles, with random
@@ -130,6 +141,67 @@
 Runs that fail on the current design are listed in ``tb/pending`` with the
 reason.
 
+Bus errors
+----------
+
+The memory model turns a beat or response into an error (SLVERR or DECERR)
+when the bench asks for it, by its place in the operation: the n-th R beat,
+the n-th B response, the B response whose beats complete a given count of
+written words (the operation's last, since no word is written twice), or
+every response from a given moment. It can also hold B responses, and let
+responses through only every n-th cycle. The bench works out the counts
+from the case's registers and BLOCKS values, and checks at DONE that the
+planned error was taken, and for a last response that no B response came
+after it. The decode is still compared with the model's store and pixels,
+since the block uses error beats as received.
+
+The error decode of ``resident`` gives its operations these responses:
+
+======================= =================================================
+operation               error response
+======================= =================================================
+clear                   DECERR on the last B response
+first DC first scan     DECERR on the last B response
+first AC first scan     SLVERR on the second B response
+first AC refinement     SLVERR on the R beat in the middle of the scan
+first DC refinement     SLVERR on the R beat in the middle of the scan
+second AC refinement    SLVERR or DECERR on every R beat and B response
+third AC refinement     DECERR on the last B response
+output pass             SLVERR on the R beat in the middle of the pass
+======================= =================================================
+
+The other scans get none, and the error decode of ``errors`` follows the
+same plan, except that a refinement scan that ends with SEG_ERROR takes a
+DECERR on the last beat that it may fetch, which belongs to a block after
+the one in error. For an operation with an error, both interrupts are
+enabled and IRQ_STATUS is read first at the interrupt, where it must hold
+DONE and ERROR together, so an ERROR raised early shows as an interrupt
+without DONE. STATUS must then hold BUS_ERROR with DONE and the program's
+other bits. A start that follows an operation with BUS_ERROR is followed by
+a STATUS read, which must show BUS_ERROR clear.
+
+Where a scan is disturbed by a core or register port reset, it gets an error
+on its third R beat and first B response, and (but for the drain reset)
+STATUS must show BUSY with BUS_ERROR and IRQ_STATUS must be zero before the
+disturbance. After ``rst_n`` alone every response to an older request is an
+error, and STATUS must stay zero once they have all arrived. In the last
+pass of ``core_reset`` the held read burst's beats come one every 24
+cycles, a few of them in the reset, and the rest after an empty clear that
+was raised during the reset has been read (DONE or BUSY, OP 1, no
+BUS_ERROR); after them STATUS must read DONE and OP 1 alone and IRQ_STATUS
+DONE alone. ``reg_rst_n`` must leave BUS_ERROR set.
+
+ABORT is written while read beats and B responses are held (at least four
+of them), and all of them are errors, so BUS_ERROR comes only from the
+drain and must be set with ABORTED and DONE. With a start bit the abort
+also sets CMD_ERROR, and IRQ_STATUS must then read ERROR alone in the
+drain. The bench clears it there, and ERROR must come again with DONE.
+
+Not checked: an error response in the cycle that ABORT is taken, an error
+on a read still queued at a normal end (the clean scans fetch no beat that
+they do not use), and how close ERROR comes to DONE, which the register
+port can resolve only to a few ``reg_clk`` cycles.
+
 Figures
 -------
 
--- a/tb/jdec_tb.sv
+++ b/tb/jdec_tb.sv
@@ -17,16 +17,26 @@
   localparam logic [9:0] REG_IRQ_STATUS = 10'h004;
   localparam logic [9:0] REG_IRQ_ENABLE = 10'h005;
   localparam logic [9:0] REG_BLOCKS = 10'h006;
+  localparam logic [9:0] REG_FRAME_MCUS = 10'h009;
   localparam logic [9:0] REG_FRAME_FORMAT = 10'h00A;
+  localparam logic [9:0] REG_SCAN_COMP = 10'h020;
   localparam logic [9:0] REG_SCAN_BAND = 10'h021;
+  localparam logic [9:0] REG_SCAN_SIZE = 10'h022;
   localparam logic [9:0] REG_AC_VALUES = 10'h100;
   localparam logic [31:0] ID_VALUE = 32'h4A44_4543;
 
   // STATUS fields
+  localparam logic [31:0] STATUS_BUSY = 32'h0000_0001;
   localparam logic [31:0] STATUS_DONE = 32'h0000_0002;
   localparam logic [31:0] STATUS_SEG_ERROR = 32'h0000_0004;
   localparam logic [31:0] STATUS_ABORTED = 32'h0000_0008;
   localparam logic [31:0] STATUS_CMD_ERROR = 32'h0000_0010;
+  localparam logic [31:0] STATUS_BUS_ERROR = 32'h0000_0080;
+  localparam logic [31:0] STATUS_ERRORS = 32'h0000_009C;
+
+  // AXI4 response codes
+  localparam logic [1:0] RESP_SLVERR = 2'b10;
+  localparam logic [1:0] RESP_DECERR = 2'b11;
 
   // layout.hex lines
   localparam int LAYOUT_LINES = 11;
@@ -44,6 +54,12 @@
   localparam int KIND_SCAN = 2;
   localparam int KIND_OUTPUT = 3;
 
+  // scan types
+  localparam int SCAN_DC_FIRST = 0;
+  localparam int SCAN_DC_REFINE = 1;
+  localparam int SCAN_AC_FIRST = 2;
+  localparam int SCAN_AC_REFINE = 3;
+
   // what a run does to an operation on the way
   typedef enum int {
     DISTURB_NONE,
@@ -55,7 +71,10 @@
     DISTURB_FILL_RESET,
     DISTURB_DRAIN_RESET,
     DISTURB_FULL_RESET,
-    DISTURB_REGISTER_RESET
+    DISTURB_REGISTER_RESET,
+    DISTURB_DRAIN_ERROR_ABORT,
+    DISTURB_DRAIN_ERROR_START_ABORT,
+    DISTURB_ERROR_RESET
   } disturbance_t;
 
   // clocks and resets
@@ -310,10 +329,21 @@
   bit          measure;
   bit          verbose;
 
+  // error responses: the pass that injects them into its operations, what
+  // the operation in progress was given, and whether the last one ended with
+  // BUS_ERROR
+  bit          error_pass;
+  int          error_scans [4];
+  bit          bus_error_expected;
+  bit          error_planned;
+  bit          error_on_last_write;
+  bit          bus_error_left;
+
   // cases of the run, in order
   string        planned_cases [$];
   disturbance_t planned_first [$];
   disturbance_t planned_second [$];
+  bit           planned_errors [$];
 
   // core reset bookkeeping
   realtime reset_fall_time;
@@ -350,6 +380,12 @@
 
   task automatic finish_run();
     int total;
+    $display("read beats taken: %0d OKAY, %0d EXOKAY, %0d SLVERR, %0d DECERR", u_memory.read_codes_taken[0],
+             u_memory.read_codes_taken[1], u_memory.read_codes_taken[2], u_memory.read_codes_taken[3]);
+    $display("write responses taken: %0d OKAY, %0d EXOKAY, %0d SLVERR, %0d DECERR", u_memory.write_codes_taken[0],
+             u_memory.write_codes_taken[1], u_memory.write_codes_taken[2], u_memory.write_codes_taken[3]);
+    if (u_memory.read_codes_taken[1] == 0 || u_memory.write_codes_taken[1] == 0)
+      fail("no EXOKAY read beat or write response in the run");
     total = total_errors();
     $display("test %s: %0d cycles, %0d errors", test, cycle, total);
     if (total == 0) begin
@@ -555,21 +591,42 @@
     rate_taken[kind][version] = 1'b1;
   endtask
 
-  // core reset, alone or with the AXI4 manager's, with register accesses around it
-  task automatic core_reset(input bit with_axi, input bit access_during);
+  // Core reset, alone or with the AXI4 manager's, with register accesses
+  // around it. With error_drain every response to a request issued before the
+  // reset is an error, and none may set BUS_ERROR. With start_during a clear
+  // is raised in the reset, so it starts in the first cycle after it, and the
+  // old responses come slowly: some in the reset, the rest once that clear
+  // has been read.
+  task automatic core_reset(input bit with_axi, input bit access_during, input bit error_drain = 1'b0,
+                            input bit start_during = 1'b0);
     logic [31:0] data;
     bit done;
+    int outstanding;
+    int errors_at_reset;
+    int errors_in_reset;
+    int errors_at_release;
+    longint waited;
     clock_drive_point();
-    note($sformatf("core reset, m_axi_aresetn too %b, %0d reads open", with_axi, u_memory.outstanding_reads()));
+    outstanding = u_memory.outstanding_responses();
+    note($sformatf("core reset, m_axi_aresetn too %b, %0d reads and %0d responses open", with_axi,
+                   u_memory.outstanding_reads(), outstanding));
     rst_n = 1'b0;
     if (with_axi)
       m_axi_aresetn = 1'b0;
     reset_fall_time = $realtime;
     output_quiet = 1'b1;
     interrupted = 1'b1;
+    bus_error_left = 1'b0;
     u_stream.scan_window = 1'b0;
     u_pixels.active = 1'b0;
     u_memory.disarm();
+    errors_at_reset = u_memory.error_responses_taken;
+    errors_in_reset = 0;
+    errors_at_release = 0;
+    if (error_drain)
+      u_memory.every_response_error = 1'b1;
+    if (start_during)
+      u_memory.drip_period = 24;
 
     // The source restarts and offers the first packet again from the reset on.
     u_stream.abandon();
@@ -581,9 +638,27 @@
         clock_drive_point();
         rst_n = 1'b1;
         m_axi_aresetn = 1'b1;
+        errors_in_reset = u_memory.error_responses_taken - errors_at_reset;
+        if (start_during) begin
+          u_memory.hold_read_data = 1'b1;
+          u_memory.hold_write_responses = 1'b1;
+        end
       end
       begin
-        if (access_during) begin
+        if (start_during) begin
+          // an empty clear, as the reset leaves FRAME_MCUS at zero
+          u_registers.access(1'b1, REG_CTRL, 32'h1, 1'b0, data, done);
+          if (!done)
+            fail("clear raised during the core reset did not complete");
+          u_registers.read(REG_STATUS, data);
+          if (data !== 32'h22 && data !== 32'h21)
+            fail($sformatf("STATUS %h after a clear started in the first cycle after the core reset", data));
+          if (u_memory.outstanding_responses() == 0)
+            fail("no old response left to meet the clear started after the core reset");
+          errors_at_release = u_memory.error_responses_taken;
+          u_memory.hold_read_data = 1'b0;
+          u_memory.hold_write_responses = 1'b0;
+        end else if (access_during) begin
           // raised in the reset, executed after it
           u_registers.access(1'b1, REG_IRQ_ENABLE, 32'h3, 1'b0, data, done);
           if (!done)
@@ -597,9 +672,55 @@
             fail($sformatf("read of ID in the first cycle after the core reset gave %h", data));
         end
         u_registers.check(REG_ID, ID_VALUE, "ID after the core reset");
-        u_registers.check(REG_STATUS, 32'h0, "STATUS after the core reset");
+        if (!start_during)
+          u_registers.check(REG_STATUS, 32'h0, "STATUS after the core reset");
       end
     join
+
+    // the old responses, all of them errors, have set nothing
+    if (error_drain) begin
+      waited = 0;
+      while (!u_memory.idle() && waited < 20000) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (!u_memory.idle())
+        fail("AXI transactions from before the core reset still open 20000 cycles after it");
+      note($sformatf("core reset drained: %0d error responses in the reset, %0d after it", errors_in_reset,
+                     u_memory.error_responses_taken - errors_at_reset - errors_in_reset));
+      if (outstanding > 0 && u_memory.error_responses_taken == errors_at_reset)
+        fail($sformatf("%0d responses open at the core reset, and no error response after it", outstanding));
+      if (start_during) begin
+        if (errors_in_reset == 0)
+          fail("no error response during the core reset");
+        if (u_memory.error_responses_taken == errors_at_release)
+          fail("no error response after the clear started behind the core reset");
+        waited = 0;
+        do begin
+          u_registers.read(REG_STATUS, data);
+          waited++;
+        end while (data[0] === 1'b1 && waited < 100);
+        if (data !== 32'h22)
+          fail($sformatf("STATUS %h after the old error responses, expected %h", data, 32'h22));
+        u_registers.check(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after the old error responses");
+
+        // the interrupt reports that DONE alone
+        u_registers.write(REG_IRQ_ENABLE, 32'h3);
+        repeat (4)
+          u_registers.step(done);
+        if (reg_irq !== 1'b1)
+          fail("no reg_irq for the DONE of the clear started after the core reset");
+        u_registers.write(REG_IRQ_STATUS, 32'h3);
+        u_registers.write(REG_IRQ_ENABLE, 32'h0);
+        repeat (4)
+          u_registers.step(done);
+        if (reg_irq !== 1'b0)
+          fail("reg_irq stays high after IRQ_STATUS was cleared");
+      end else begin
+        u_registers.check(REG_STATUS, 32'h0, "STATUS after the old error responses");
+      end
+      u_memory.clear_errors();
+    end
   endtask
 
   // register port reset with a request open, then an access in its first cycle after
@@ -626,6 +747,25 @@
     u_registers.check(REG_IRQ_ENABLE, shadow[REG_IRQ_ENABLE], "IRQ_ENABLE after the register port reset");
   endtask
 
+  // BUS_ERROR is set by the error response and read while the operation
+  // runs; the interrupt waits for the end.
+  task automatic check_bus_error_in_flight();
+    logic [31:0] status;
+    logic [31:0] irq_status;
+    while (u_memory.operation_errors_taken == 0 && !operation_over)
+      @(posedge clk);
+    if (operation_over)
+      return;
+    u_registers.read(REG_STATUS, status);
+    if (status !== (STATUS_BUSY | STATUS_BUS_ERROR | 32'(KIND_SCAN << 5)))
+      fail($sformatf("STATUS %h after an error response in a scan, expected %h", status,
+                     STATUS_BUSY | STATUS_BUS_ERROR | 32'(KIND_SCAN << 5)));
+    u_registers.read(REG_IRQ_STATUS, irq_status);
+    if (irq_status !== 32'h0 || reg_irq !== 1'b0)
+      fail($sformatf("IRQ_STATUS %h reg_irq %b after an error response, before the end", irq_status, reg_irq));
+    note("BUS_ERROR seen in the scan");
+  endtask
+
   // A configuration write and a start during an operation are ignored and set
   // CMD_ERROR, and the value memories read zero.
   task automatic writes_while_busy();
@@ -686,6 +826,8 @@
   // applied to the chosen operation while it runs
   task automatic disturb();
     int target;
+    int outstanding;
+    logic [31:0] status;
     target = int'(u_stream.lengths[packet_index]) / 2;
 
     case (disturbance)
@@ -712,6 +854,8 @@
       end
 
       DISTURB_FILL_RESET, DISTURB_DRAIN_RESET, DISTURB_FULL_RESET: begin
+        if (disturbance != DISTURB_DRAIN_RESET)
+          check_bus_error_in_flight();
         if (disturbance == DISTURB_FULL_RESET) begin
           while (u_stream.accepted_bytes < target && !operation_over)
             @(posedge clk);
@@ -733,7 +877,55 @@
         if (operation_over)
           return;
         disturbance_applied = 1'b1;
-        core_reset(disturbance == DISTURB_FULL_RESET, disturbance != DISTURB_FULL_RESET);
+        core_reset(disturbance == DISTURB_FULL_RESET, disturbance != DISTURB_FULL_RESET,
+                   disturbance != DISTURB_FULL_RESET);
+      end
+
+      // Read beats and write responses are held with a read burst part taken,
+      // and every one of them is an error from the moment that ABORT is taken
+      // or rst_n falls. ABORT with a start bit sets CMD_ERROR, and its ERROR,
+      // cleared in the drain, comes again at the end.
+      DISTURB_DRAIN_ERROR_ABORT, DISTURB_DRAIN_ERROR_START_ABORT, DISTURB_ERROR_RESET: begin
+        if (disturbance == DISTURB_ERROR_RESET)
+          check_bus_error_in_flight();
+        while (u_stream.accepted_bytes < target / 2 && !operation_over)
+          @(posedge clk);
+        u_memory.arm_fill_trigger();
+        while (!u_memory.triggered && !operation_over)
+          @(posedge clk);
+        if (operation_over) begin
+          u_memory.disarm();
+          return;
+        end
+        u_memory.hold_write_responses = 1'b1;
+        repeat (32)
+          @(posedge clk);
+        outstanding = u_memory.outstanding_responses();
+        if (outstanding < 4)
+          fail($sformatf("only %0d responses held for the drain", outstanding));
+        disturbance_applied = 1'b1;
+        if (disturbance == DISTURB_ERROR_RESET) begin
+          core_reset(1'b0, 1'b1, 1'b1, 1'b1);
+        end else begin
+          u_memory.every_response_error = 1'b1;
+          note($sformatf("abort with %0d responses held", outstanding));
+          u_registers.write(REG_CTRL, disturbance == DISTURB_DRAIN_ERROR_START_ABORT ? 32'hA : 32'h8);
+          note("abort acknowledged");
+          u_memory.end_operation();
+          u_stream.scan_window = 1'b0;
+          aborted = 1'b1;
+          if (u_memory.operation_errors_taken != 0)
+            fail("error response taken before the abort");
+          if (disturbance == DISTURB_DRAIN_ERROR_START_ABORT) begin
+            command_error = 1'b1;
+            u_registers.check(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after ABORT with a start bit, in the drain");
+            u_registers.write(REG_IRQ_STATUS, 32'h2);
+          end
+          error_planned = 1'b1;
+          bus_error_expected = 1'b1;
+          u_memory.disarm();
+          received_at_abort = u_pixels.received;
+        end
       end
 
       // The output stalls with a beat on offer and CTRL.ABORT comes in the
@@ -789,9 +981,13 @@
           @(posedge clk);
         if (operation_over)
           return;
+        check_bus_error_in_flight();
         writes_while_busy();
         for (int after_acknowledge = 0; after_acknowledge < 2; after_acknowledge++)
           register_reset(after_acknowledge == 1);
+        u_registers.read(REG_STATUS, status);
+        if (status[7] !== 1'b1)
+          fail($sformatf("STATUS %h after the register port resets: BUS_ERROR lost", status));
         disturbance_applied = 1'b1;
       end
 
@@ -799,6 +995,126 @@
     endcase
   endtask
 
+  // blocks that the clear writes and the output pass reads
+  function automatic int frame_blocks();
+    int per_mcu [4] = '{1, 6, 4, 3};
+    return int'(shadow[REG_FRAME_MCUS][15:0]) * int'(shadow[REG_FRAME_MCUS][31:16])
+         * per_mcu[shadow[REG_FRAME_FORMAT][1:0]];
+  endfunction
+
+  // blocks in the scan, from SCAN_SIZE and the components' sampling factors
+  function automatic int scan_blocks();
+    int blocks_per_component [4][3] = '{'{1, 0, 0}, '{4, 1, 1}, '{2, 1, 1}, '{1, 1, 1}};
+    int count;
+    int per_mcu;
+    count = int'(shadow[REG_SCAN_COMP][25:24]);
+    per_mcu = count > 1 ? 0 : 1;
+    for (int slot = 0; slot < count && count > 1; slot++)
+      per_mcu += blocks_per_component[shadow[REG_FRAME_FORMAT][1:0]][shadow[REG_SCAN_COMP][8 * slot +: 2]];
+    return int'(shadow[REG_SCAN_SIZE][15:0]) * int'(shadow[REG_SCAN_SIZE][31:16]) * per_mcu;
+  endfunction
+
+  function automatic int scan_type(input logic [31:0] band);
+    if (band[13:0] == 14'd0)
+      return band[19:16] == 4'd0 ? SCAN_DC_FIRST : SCAN_DC_REFINE;
+    return band[19:16] == 4'd0 ? SCAN_AC_FIRST : SCAN_AC_REFINE;
+  endfunction
+
+  task automatic last_read_error(input int beats);
+    u_memory.read_error_beat = beats;
+    u_memory.read_error_code = RESP_DECERR;
+    error_planned = 1'b1;
+    bus_error_expected = 1'b1;
+  endtask
+
+  task automatic middle_read_error(input int beats);
+    u_memory.read_error_beat = beats > 1 ? beats / 2 : 1;
+    u_memory.read_error_code = RESP_SLVERR;
+    error_planned = 1'b1;
+    bus_error_expected = 1'b1;
+  endtask
+
+  task automatic last_write_error(input int words);
+    u_memory.write_error_words = words;
+    u_memory.write_error_code = RESP_DECERR;
+    error_planned = 1'b1;
+    error_on_last_write = 1'b1;
+    bus_error_expected = 1'b1;
+  endtask
+
+  // The error pass gives the clear, the first DC first scan and the third AC
+  // refinement scan an error on their last write response, the first AC first
+  // scan one on its second write response, the first AC refinement and DC
+  // refinement scans and the output pass one on the read beat in their
+  // middle, and the second AC refinement scan an error on every response.
+  // The other scans get none, so they show that a start clears BUS_ERROR. A
+  // refinement scan that ends with SEG_ERROR takes the error on the last beat
+  // that it may fetch, which belongs to a block after the one in error.
+  task automatic plan_error_responses(input logic [3:0] control, input logic [31:0] expected_status);
+    int blocks;
+    int beats;
+    int kind;
+    int seen;
+    case (control)
+      4'b0001:
+        last_write_error(frame_blocks() * 8);
+      4'b0100:
+        middle_read_error(frame_blocks() * 8);
+      4'b0010: begin
+        blocks = packet_blocks[packet_index];
+        beats = int'(shadow[REG_SCAN_BAND][13:11]) - int'(shadow[REG_SCAN_BAND][5:3]) + 1;
+        kind = scan_type(shadow[REG_SCAN_BAND]);
+        seen = error_scans[kind];
+        error_scans[kind]++;
+        if ((expected_status & STATUS_SEG_ERROR) != 0) begin
+          if (kind == SCAN_DC_REFINE || kind == SCAN_AC_REFINE)
+            last_read_error(scan_blocks() * beats);
+        end else case (kind)
+          SCAN_DC_FIRST:
+            if (seen == 0)
+              last_write_error(blocks);
+          SCAN_DC_REFINE:
+            if (seen == 0)
+              middle_read_error(blocks);
+          SCAN_AC_FIRST:
+            if (seen == 0) begin
+              u_memory.write_error_response = 2;
+              u_memory.write_error_code = RESP_SLVERR;
+              error_planned = 1'b1;
+              bus_error_expected = 1'b1;
+            end
+          default:
+            if (seen == 0) begin
+              middle_read_error(blocks * beats);
+            end else if (seen == 1) begin
+              u_memory.every_response_error = 1'b1;
+              error_planned = 1'b1;
+              bus_error_expected = 1'b1;
+            end else if (seen == 2) begin
+              last_write_error(blocks * beats);
+            end
+        endcase
+      end
+      default: ;
+    endcase
+  endtask
+
+  // Disturbed scans get an error on their third read beat or first write
+  // response, so BUS_ERROR is set when the reset or the abort comes.
+  task automatic plan_disturbance_errors();
+    case (disturbance)
+      DISTURB_FILL_RESET, DISTURB_DRAIN_RESET, DISTURB_FULL_RESET, DISTURB_REGISTER_RESET, DISTURB_ERROR_RESET: begin
+        u_memory.read_error_beat = 3;
+        u_memory.read_error_code = RESP_SLVERR;
+        u_memory.write_error_response = 1;
+        u_memory.write_error_code = RESP_DECERR;
+        error_planned = 1'b1;
+        bus_error_expected = 1'b1;
+      end
+      default: ;
+    endcase
+  endtask
+
   // wait for the interrupt, a reset that ends the operation, or the limit
   task automatic wait_done(input longint limit);
     longint start;
@@ -827,6 +1143,7 @@
     bit is_scan;
     bit is_output;
     bit disturb_here;
+    bit watch_interrupt;
     longint limit;
     logic [31:0] status;
     longint start;
@@ -861,10 +1178,38 @@
     aborted = 1'b0;
     command_error = 1'b0;
 
+    // error responses for this operation
+    u_memory.clear_errors();
+    bus_error_expected = 1'b0;
+    error_planned = 1'b0;
+    error_on_last_write = 1'b0;
+    if (error_pass)
+      plan_error_responses(control, expected_status);
+    if (disturb_here)
+      plan_disturbance_errors();
+
+    // Both interrupts are enabled where errors are planned, so an ERROR raised
+    // before DONE shows as an interrupt without DONE.
+    watch_interrupt = (error_pass && error_planned)
+                   || (disturb_here && (disturbance == DISTURB_DRAIN_ERROR_ABORT
+                                        || disturbance == DISTURB_ERROR_RESET));
+    if (watch_interrupt)
+      u_registers.write(REG_IRQ_ENABLE, 32'h3);
+
     if (disturb_here && disturbance == DISTURB_CUT_DC_REFINE)
       disturbance_applied = 1'b1;
-    note($sformatf("start CTRL %b, packet %0d, disturbed %b", control, packet_index, disturb_here));
+    note($sformatf("start CTRL %b, packet %0d, disturbed %b, error responses %b", control, packet_index,
+                   disturb_here, error_planned));
     u_registers.write(REG_CTRL, {28'd0, control});
+
+    // the start has cleared BUS_ERROR of the operation before
+    if (bus_error_left && (!error_planned || error_on_last_write)) begin
+      u_registers.read(REG_STATUS, status);
+      if (status[7] !== 1'b0)
+        fail($sformatf("STATUS %h right after a start that follows a bus error", status));
+    end
+    bus_error_left = 1'b0;
+
     fork
       if (disturb_here)
         disturb();
@@ -883,7 +1228,8 @@
       stop = 1'b1;
       return;
     end
-    note("done");
+    note($sformatf("done: %0d read beats, %0d write responses", u_memory.operation_read_beats,
+                   u_memory.operation_write_responses));
 
     // done: no transaction open, the packet consumed
     if (!u_memory.idle())
@@ -902,7 +1248,20 @@
       expected_status = STATUS_DONE | STATUS_SEG_ERROR | {22'd0, 2'd1, 1'b0, 2'd2, 5'd0};
     if (command_error)
       expected_status = expected_status | STATUS_CMD_ERROR;
+    if (bus_error_expected)
+      expected_status = expected_status | STATUS_BUS_ERROR;
+    if (watch_interrupt)
+      u_registers.check(REG_IRQ_STATUS, {30'd0, (expected_status & STATUS_ERRORS) != 0, 1'b1},
+                        $sformatf("IRQ_STATUS at the interrupt of operation %b", control));
     u_registers.check(REG_STATUS, expected_status, $sformatf("STATUS after operation %b", control));
+    bus_error_left = bus_error_expected;
+
+    // the planned error responses were given
+    if (error_planned && u_memory.operation_errors_taken == 0)
+      fail($sformatf("operation %b: no error response taken", control));
+    if (error_on_last_write && u_memory.error_write_response != u_memory.operation_write_responses)
+      fail($sformatf("operation %b: the error went on write response %0d of %0d", control,
+                     u_memory.error_write_response, u_memory.operation_write_responses));
 
     if (is_output && aborted && u_pixels.received > received_at_abort + 1)
       fail($sformatf("%0d pixel beats after the abort was acknowledged", u_pixels.received - received_at_abort));
@@ -917,10 +1276,12 @@
     end
     u_pixels.active = 1'b0;
 
-    // ERROR goes with SEG_ERROR, ABORTED and CMD_ERROR
-    u_registers.check(REG_IRQ_STATUS, {30'd0, (expected_status & 32'h1C) != 0, 1'b1},
+    // ERROR goes with SEG_ERROR, ABORTED, BUS_ERROR and CMD_ERROR
+    u_registers.check(REG_IRQ_STATUS, {30'd0, (expected_status & STATUS_ERRORS) != 0, 1'b1},
                       $sformatf("IRQ_STATUS after operation %b", control));
     u_registers.write(REG_IRQ_STATUS, 32'h3);
+    if (watch_interrupt)
+      u_registers.write(REG_IRQ_ENABLE, shadow[REG_IRQ_ENABLE]);
     repeat (4)
       u_registers.step(reset_seen);
     if (reg_irq !== 1'b0)
@@ -989,7 +1350,8 @@
   endtask
 
   // one case: optional disturbed passes, then a clean decode that is compared
-  task automatic run_case(input string name, input disturbance_t first, input disturbance_t second);
+  task automatic run_case(input string name, input disturbance_t first, input disturbance_t second,
+                          input bit errors);
     bit ok;
     bit stopped;
     disturbance_t plan [3];
@@ -1005,6 +1367,8 @@
         continue;
       disturbance = plan[pass];
       disturbance_applied = 1'b0;
+      error_pass = errors && pass == 2;
+      error_scans = '{0, 0, 0, 0};
       disturbance_packet = target_packet(plan[pass]);
       u_stream.cut_packet = -1;
       if (disturbance == DISTURB_CUT_DC_REFINE && disturbance_packet >= 0) begin
@@ -1014,6 +1378,7 @@
       run_program(stopped);
       u_stream.cut_packet = -1;
       u_memory.disarm();
+      error_pass = 1'b0;
 
       // A block that hangs stays hung, so the case ends with its time-out.
       if (hung)
@@ -1033,8 +1398,14 @@
     end
   endtask
 
-  // The widest AC refinement scan is reset in a fill and the widest AC first
-  // scan in a drain, since their bursts have several beats. The longest DC
+  function automatic bit fetch_disturbance(input disturbance_t kind);
+    return kind == DISTURB_FILL_RESET || kind == DISTURB_DRAIN_ERROR_ABORT || kind == DISTURB_DRAIN_ERROR_START_ABORT
+        || kind == DISTURB_ERROR_RESET;
+  endfunction
+
+  // The widest AC refinement scan is reset in a fill, and its held read beats
+  // feed the drains with error responses. The widest AC first scan is reset
+  // in a drain, since their bursts have several beats. The longest DC
   // refinement packet is the one cut. Other disturbances go to the longest
   // packet.
   function automatic int target_packet(input disturbance_t kind);
@@ -1047,13 +1418,13 @@
     best_span = -1;
     for (int i = 0; i < u_stream.packets; i++) begin
       span = packet_band[i][13:8] / 8 - packet_band[i][5:0] / 8;
-      if (kind == DISTURB_FILL_RESET && (packet_band[i][5:0] == 0 || packet_band[i][19:16] == 0))
+      if (fetch_disturbance(kind) && (packet_band[i][5:0] == 0 || packet_band[i][19:16] == 0))
         continue;
       if (kind == DISTURB_DRAIN_RESET && (packet_band[i][5:0] == 0 || packet_band[i][19:16] != 0))
         continue;
       if (kind == DISTURB_CUT_DC_REFINE && (packet_band[i][13:0] != 0 || packet_band[i][19:16] == 0))
         continue;
-      if (kind != DISTURB_FILL_RESET && kind != DISTURB_DRAIN_RESET)
+      if (!fetch_disturbance(kind) && kind != DISTURB_DRAIN_RESET)
         span = 0;
       if (span > best_span || (span == best_span && u_stream.lengths[i] > u_stream.lengths[best])) begin
         best = i;
@@ -1063,10 +1434,12 @@
     return best;
   endfunction
 
-  function automatic void plan(input string name, input disturbance_t first, input disturbance_t second);
+  function automatic void plan(input string name, input disturbance_t first, input disturbance_t second,
+                               input bit errors = 1'b0);
     planned_cases.push_back(name);
     planned_first.push_back(first);
     planned_second.push_back(second);
+    planned_errors.push_back(errors);
   endfunction
 
   task automatic initial_reset();
@@ -1238,6 +1611,12 @@
     disturbance_applied = 1'b0;
     received_at_abort = 0;
     measure = 1'b0;
+    error_pass = 1'b0;
+    error_scans = '{0, 0, 0, 0};
+    bus_error_expected = 1'b0;
+    error_planned = 1'b0;
+    error_on_last_write = 1'b0;
+    bus_error_left = 1'b0;
     verbose = $test$plusargs("verbose");
     packet_index = 0;
     for (int i = 0; i < 1024; i++)
@@ -1285,18 +1664,25 @@
 
       // truncated segments, unexpected markers, a bad code, aborts in a scan
       // and in an output pass, one of them with a beat held on offer, and a
-      // DC refinement packet cut in half
+      // DC refinement packet cut in half; then aborts whose drains take error
+      // responses, one of them with a start bit, and decodes with error
+      // responses in every kind of operation, the scans with SEG_ERROR included
       "errors": begin
         u_memory.configure(12, 2, 6, 0);
         plan("errors", DISTURB_NONE, DISTURB_NONE);
         plan("resident", DISTURB_ABORT, DISTURB_OUTPUT_ABORT);
         plan("resident", DISTURB_HELD_OUTPUT_ABORT, DISTURB_CUT_DC_REFINE);
+        plan("resident", DISTURB_DRAIN_ERROR_ABORT, DISTURB_DRAIN_ERROR_START_ABORT, 1'b1);
+        plan("errors", DISTURB_NONE, DISTURB_NONE, 1'b1);
       end
 
-      // rst_n alone in a fill and in a drain, against the memory that keeps running
+      // rst_n alone in a fill and in a drain, against the memory that keeps
+      // running, and in a fill whose old error responses meet a clear started
+      // in the first cycle after the reset
       "core_reset": begin
         u_memory.configure(24, 8, 24, 20);
         plan("resident", DISTURB_FILL_RESET, DISTURB_DRAIN_RESET);
+        plan("resident", DISTURB_ERROR_RESET, DISTURB_NONE);
       end
 
       // reg_rst_n in the middle of accesses while the core decodes
@@ -1348,7 +1734,7 @@
     if (test == "register_reset")
       idle_register_checks();
     foreach (planned_cases[i])
-      run_case(planned_cases[i], planned_first[i], planned_second[i]);
+      run_case(planned_cases[i], planned_first[i], planned_second[i], planned_errors[i]);
     if (measure)
       print_figures();
 
--- a/tb/jdec_tb_axi_memory.sv
+++ b/tb/jdec_tb_axi_memory.sv
@@ -1,4 +1,5 @@
-// AXI4 subordinate holding the coefficient store, with protocol and ordering checks.
+// AXI4 subordinate holding the coefficient store, with protocol and ordering checks
+// and error responses on demand.
 module jdec_tb_axi_memory (
   input  logic         clk,
   input  logic         rst_n,
@@ -116,6 +117,28 @@
   bit triggered;
   bit hold_read_data;
   bit hold_write_data;
+  bit hold_write_responses;
+
+  // Error responses. Beats and responses count from 1 in each operation, a
+  // zero picks none. The last write response is the one whose beats bring
+  // the operation's written words to write_error_words.
+  int         read_error_beat;
+  logic [1:0] read_error_code;
+  int         write_error_response;
+  int         write_error_words;
+  logic [1:0] write_error_code;
+  bit         every_response_error;
+  int         drip_period;
+
+  // what the operation was given
+  int operation_read_beats;
+  int operation_write_responses;
+  int operation_written_words;
+  int operation_errors_taken;
+  int error_write_response;
+  int error_responses_taken;
+  int read_codes_taken [4];
+  int write_codes_taken [4];
 
   // transaction state
   read_burst_t    read_queue [$];
@@ -127,6 +150,8 @@
   int             read_beat;
   bit             read_presented;
   bit             response_presented;
+  bit             read_error_presented;
+  bit             response_error_presented;
 
   // previous edge, for the stability checks
   bit             previous_aw_waiting;
@@ -175,10 +200,22 @@
     triggered = 1'b0;
     hold_read_data = 1'b0;
     hold_write_data = 1'b0;
+    hold_write_responses = 1'b0;
+    clear_errors();
+    operation_read_beats = 0;
+    operation_write_responses = 0;
+    operation_written_words = 0;
+    operation_errors_taken = 0;
+    error_write_response = 0;
+    error_responses_taken = 0;
+    read_codes_taken = '{0, 0, 0, 0};
+    write_codes_taken = '{0, 0, 0, 0};
     assembled_beats = 0;
     read_beat = 0;
     read_presented = 1'b0;
     response_presented = 1'b0;
+    read_error_presented = 1'b0;
+    response_error_presented = 1'b0;
     previous_aw_waiting = 1'b0;
     previous_w_waiting = 1'b0;
     previous_ar_waiting = 1'b0;
@@ -247,6 +284,11 @@
     operation++;
     operation_kind = kind;
     operation_responses = 0;
+    operation_read_beats = 0;
+    operation_write_responses = 0;
+    operation_written_words = 0;
+    operation_errors_taken = 0;
+    error_write_response = 0;
     read_first = fetch_first;
     read_last = fetch_last;
     write_first = store_first;
@@ -266,6 +308,39 @@
     return read_queue.size();
   endfunction
 
+  // R beats and B responses still to come for what has been accepted
+  function automatic int outstanding_responses();
+    int total;
+    total = response_queue.size() + address_queue.size();
+    foreach (read_queue[i])
+      total += int'(read_queue[i].length) + 1;
+    return total - read_beat;
+  endfunction
+
+  task automatic clear_errors();
+    read_error_beat = 0;
+    read_error_code = 2'b00;
+    write_error_response = 0;
+    write_error_words = 0;
+    write_error_code = 2'b00;
+    every_response_error = 1'b0;
+    drip_period = 0;
+  endtask
+
+  // OKAY or EXOKAY, which the block takes alike
+  function automatic logic [1:0] good_response();
+    return {1'b0, 1'($urandom)};
+  endfunction
+
+  // SLVERR or DECERR
+  function automatic logic [1:0] bad_response();
+    return {1'b1, 1'($urandom)};
+  endfunction
+
+  function automatic bit drip_closed();
+    return drip_period > 0 && cycle % longint'(drip_period) != 0;
+  endfunction
+
   task automatic arm_fill_trigger();
     triggered = 1'b0;
     fill_trigger_armed = 1'b1;
@@ -283,6 +358,7 @@
     drain_trigger_on_address = 1'b0;
     hold_read_data = 1'b0;
     hold_write_data = 1'b0;
+    hold_write_responses = 1'b0;
   endtask
 
   // address checks shared by both directions
@@ -467,6 +543,7 @@
       beat_queue.delete();
       response_queue.delete();
       assembled_beats = 0;
+      read_beat = 0;
       read_presented = 1'b0;
       response_presented = 1'b0;
       previous_aw_waiting = 1'b0;
@@ -530,10 +607,20 @@
       if (response_presented && bready === 1'b1) begin
         void'(response_queue.pop_front());
         response_presented = 1'b0;
+        write_codes_taken[bresp]++;
+        if (response_error_presented) begin
+          error_responses_taken++;
+          operation_errors_taken++;
+        end
         operation_responses++;
         last_response_cycle = cycle;
       end
       if (read_presented && rready === 1'b1) begin
+        read_codes_taken[rresp]++;
+        if (read_error_presented) begin
+          error_responses_taken++;
+          operation_errors_taken++;
+        end
         if (fill_trigger_armed && read_beat < int'(read_queue[0].length)) begin
           fill_trigger_armed = 1'b0;
           triggered = 1'b1;
@@ -550,23 +637,48 @@
       assemble_writes();
 
       // next write response
-      if (!response_presented && response_queue.size() > 0 && response_queue[0].due <= 64'(cycle) && !stall()) begin
+      if (!response_presented && response_queue.size() > 0 && response_queue[0].due <= 64'(cycle)
+          && !hold_write_responses && !drip_closed() && !stall()) begin
         response = response_queue[0];
         commit_write(response);
         response_presented = 1'b1;
+        operation_write_responses++;
+        operation_written_words += int'(response.length) + 1;
         bid <= response.id;
-        bresp <= 2'($urandom);
+        response_error_presented = 1'b1;
+        if (operation_write_responses == write_error_response
+            || (write_error_words > 0 && operation_written_words == write_error_words)) begin
+          bresp <= write_error_code;
+          error_write_response = operation_write_responses;
+        end else if (every_response_error) begin
+          bresp <= bad_response();
+        end else begin
+          bresp <= good_response();
+          response_error_presented = 1'b0;
+        end
       end
       bvalid <= response_presented;
-      if (!response_presented)
+      if (!response_presented) begin
         bid <= 4'($urandom);
+        bresp <= 2'($urandom);
+      end
 
       // next read beat
-      if (!read_presented && read_queue.size() > 0 && read_queue[0].due <= 64'(cycle) && !hold_read_data && !stall()) begin
+      if (!read_presented && read_queue.size() > 0 && read_queue[0].due <= 64'(cycle) && !hold_read_data
+          && !drip_closed() && !stall()) begin
         head = read_queue[0];
         read_presented = 1'b1;
+        operation_read_beats++;
         rid <= head.id;
-        rresp <= 2'($urandom);
+        read_error_presented = 1'b1;
+        if (operation_read_beats == read_error_beat)
+          rresp <= read_error_code;
+        else if (every_response_error)
+          rresp <= bad_response();
+        else begin
+          rresp <= good_response();
+          read_error_presented = 1'b0;
+        end
         rlast <= read_beat == int'(head.length);
         if (head.address >= base && word_index(head.address) + read_beat < words)
           rdata <= store[word_index(head.address) + read_beat];
@@ -576,6 +688,7 @@
       rvalid <= read_presented;
       if (!read_presented) begin
         rid <= 4'($urandom);
+        rresp <= 2'($urandom);
         rlast <= 1'($urandom);
         rdata <= {4{32'($urandom)}};
       end
@@ -601,6 +714,7 @@
     if (!rst_n) begin
       hold_read_data = 1'b0;
       hold_write_data = 1'b0;
+      hold_write_responses = 1'b0;
     end
   end
 
