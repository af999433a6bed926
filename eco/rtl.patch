diff -ruN a/rtl/control_regs.sv b/rtl/control_regs.sv
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -30,6 +30,8 @@
     output logic [FIR_TAPS/2*14-1:0] coeff,
 
     // reference line
+    output logic                     ref_capture,
+    input  logic                     capture_done,
     output logic                     host_req,
     output logic                     host_write,
     output logic [9:0]               host_addr,
@@ -80,13 +82,18 @@
     localparam logic [6:0] ADDRESS_BIST_RESULT   = 7'h0D;
     localparam logic [6:0] ADDRESS_FIR_COEFF     = 7'h10;
 
-    localparam logic [31:0] ID_VALUE          = {24'hDF5001, 8'(FIR_TAPS)};
+    localparam logic [31:0] ID_VALUE          = {24'hDF5002, 8'(FIR_TAPS)};
     localparam logic [13:0] COEFF_RESET       = 14'((8192 + FIR_TAPS / 2) / FIR_TAPS);
     localparam logic [7:0]  QUALITY_MIN_RESET = 8'h10;
 
     logic        write_access;
     logic        control_write;
     logic        control_refused;
+    logic        sets_soft_reset;
+    logic        arm_request;
+    logic        arm_refused;
+    logic        control_accepted;
+    logic        ref_capture_next;
     logic        errors_write;
     logic        ref_addr_write;
     logic        ref_data_access;
@@ -125,8 +132,15 @@
     assign ref_data_access  = access_req   & (access_address == ADDRESS_REF_DATA);
 
     // Refusals
-    assign control_refused  = control_write & (bist_busy | (access_wdata[0] & ~ref_valid));
-    assign ref_data_refused = ref_data_access & bist_busy;
+    // A write that sets a soft reset never arms, so that it can always end
+    // an armed capture. capture_enable is 1 while a capture is armed.
+    assign sets_soft_reset  = access_wdata[1] | access_wdata[2];
+    assign arm_request      = access_wdata[3] & ~sets_soft_reset;
+    assign arm_refused      = arm_request
+                            & (access_wdata[0] | capture_enable | core_soft_reset | camera_soft_reset);
+    assign control_refused  = control_write & (bist_busy | (access_wdata[0] & ~ref_valid) | arm_refused);
+    assign control_accepted = control_write & ~control_refused;
+    assign ref_data_refused = ref_data_access & (bist_busy | ref_capture);
     assign refused          = control_refused | ref_data_refused | bist_refused;
 
     // ------------------------------------------------------------------------
@@ -177,17 +191,33 @@
 
     assign errors_set = {refused, map_overflow, long_line, short_line, pixel_overflow};
 
+    // Reference capture, armed until its last entry or a soft reset
+    always_comb begin
+        ref_capture_next = ref_capture & ~capture_done;
+        if (control_accepted) begin
+            if (arm_request)
+                ref_capture_next = 1'b1;
+            else if (sets_soft_reset)
+                ref_capture_next = 1'b0;
+        end
+    end
+
+    // The camera side sees one capture enable, for frames and for a capture.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             capture_enable    <= 1'b0;
+            ref_capture       <= 1'b0;
             core_soft_reset   <= 1'b0;
             camera_soft_reset <= 1'b0;
             errors            <= '0;
         end else begin
-            if (control_write && !control_refused) begin
-                capture_enable    <= access_wdata[0];
+            ref_capture <= ref_capture_next;
+            if (control_accepted) begin
+                capture_enable    <= access_wdata[0] | ref_capture_next;
                 core_soft_reset   <= access_wdata[1];
                 camera_soft_reset <= access_wdata[2];
+            end else if (capture_done) begin
+                capture_enable    <= capture_enable & ~ref_capture;
             end
             if (errors_write)
                 errors <= (errors & ~access_wdata[4:0]) | errors_set;
@@ -226,7 +256,11 @@
                 ref_addr <= access_wdata[9:0];
             else if (host_done)
                 ref_addr <= ref_addr + 10'd1;
-            if (host_done && access_write && (ref_addr == 10'd1023))
+            if (control_accepted && arm_request)
+                ref_valid <= 1'b0;
+            else if (host_done && access_write && (ref_addr == 10'd1023))
+                ref_valid <= 1'b1;
+            else if (capture_done && ref_capture)
                 ref_valid <= 1'b1;
             else if (bist_end)
                 ref_valid <= 1'b0;
@@ -275,7 +309,8 @@
     always_comb begin
         case (access_address)
             ADDRESS_ID:            read_value = ID_VALUE;
-            ADDRESS_CONTROL:       read_value = {29'd0, camera_soft_reset, core_soft_reset, capture_enable};
+            ADDRESS_CONTROL:       read_value = {28'd0, ref_capture, camera_soft_reset, core_soft_reset,
+                                                 capture_enable & ~ref_capture};
             ADDRESS_STATUS:        read_value = {25'd0, camera_clock_stopped, camera_idle, flush_busy,
                                                  bist_aborted, bist_done, bist_busy, ref_valid};
             ADDRESS_ERRORS:        read_value = {27'd0, errors};
diff -ruN a/rtl/dfp_core.sv b/rtl/dfp_core.sv
--- a/rtl/dfp_core.sv
+++ b/rtl/dfp_core.sv
@@ -65,6 +65,9 @@
 
     // Camera side and pixel FIFO
     logic                   capture_enable;
+    logic                   ref_capture;
+    logic                   capture_running;
+    logic                   capture_done;
     logic                   camera_idle;
     logic                   pixel_overflow;
     logic                   long_line;
@@ -368,6 +371,9 @@
         .host_wdata      (host_wdata),
         .host_done       (host_done),
         .host_rdata      (host_rdata),
+        .capture_armed   (ref_capture),
+        .capture_running (capture_running),
+        .capture_done    (capture_done),
         .bist_en         (array_bist_en),
         .bist_write      (array_bist_write),
         .bist_read       (array_bist_read),
@@ -461,8 +467,10 @@
         .core_reset_n   (core_reset_n),
         .flush_busy     (flush_busy),
         .core_clear     (core_clear),
-        .res_valid      (res_valid),
-        .res_data       (res_data),
+        .res_valid          (res_valid),
+        .res_data           (res_data),
+        .filter_frame_start (unwrap_valid & unwrap_frame_start),
+        .capture_running    (capture_running),
         .map_overflow   (map_overflow),
         .map_fifo_empty (map_fifo_empty),
         .camera_clock   (camera_clock),
@@ -523,6 +531,8 @@
         .quality_min          (quality_min),
         .map_shift            (map_shift),
         .coeff                (coeff),
+        .ref_capture          (ref_capture),
+        .capture_done         (capture_done),
         .host_req             (host_req),
         .host_write           (host_write),
         .host_addr            (host_addr),
diff -ruN a/rtl/map_output.sv b/rtl/map_output.sv
--- a/rtl/map_output.sv
+++ b/rtl/map_output.sv
@@ -14,6 +14,8 @@
     input  logic        core_clear,
     input  logic        res_valid,
     input  logic [31:0] res_data,
+    input  logic        filter_frame_start,
+    input  logic        capture_running,
     output logic        map_overflow,
     output logic        map_fifo_empty,
 
@@ -61,6 +63,8 @@
     logic        flush_clear;
     logic        beat_valid;
     logic [15:0] beat_data;
+    logic        launch_reset_n;
+    logic        bus_busy;
 
     // ------------------------------------------------------------------------
     // Memory
@@ -94,12 +98,34 @@
     // Core side
     // ------------------------------------------------------------------------
 
+    // Results of a captured frame
+    // A frame start takes four cycles from the filter's input to its
+    // result, and no result comes with it, so the drop changes between the
+    // last result of one frame and the first of the next. The captured
+    // frame's start passes while its first line is still being captured.
+    logic [3:0] frame_mark;
+    logic       result_drop;
+
+    always_ff @(posedge core_clock or negedge core_reset_n) begin
+        if (!core_reset_n) begin
+            frame_mark  <= '0;
+            result_drop <= 1'b0;
+        end else if (core_clear) begin
+            frame_mark  <= '0;
+            result_drop <= 1'b0;
+        end else begin
+            frame_mark <= {frame_mark[2:0], filter_frame_start};
+            if (frame_mark[3])
+                result_drop <= capture_running;
+        end
+    end
+
     // Result register beside the macro
     always_ff @(posedge core_clock or negedge core_reset_n) begin
         if (!core_reset_n)
             result_valid <= 1'b0;
         else
-            result_valid <= res_valid & ~flush_busy;
+            result_valid <= res_valid & ~flush_busy & ~result_drop;
     end
 
     always_ff @(posedge core_clock or negedge core_reset_n) begin
@@ -136,6 +162,15 @@
         end
     end
 
+    // A beat still on the bus keeps the FIFO from reading empty, so no BIST
+    // starts while a result waits there for cam_clk.
+    sync_2ff u_bus_sync (
+        .clk   (core_clock),
+        .rst_n (core_reset_n),
+        .d     (beat_valid),
+        .q     (bus_busy)
+    );
+
     // Status
     always_ff @(posedge core_clock or negedge core_reset_n) begin
         if (!core_reset_n) begin
@@ -143,7 +178,7 @@
             map_fifo_empty <= 1'b1;
         end else begin
             map_overflow   <= result_valid & write_full & ~flush_busy;
-            map_fifo_empty <= (write_gray == released_gray_seen) & ~result_valid & ~flush_busy;
+            map_fifo_empty <= (write_gray == released_gray_seen) & ~result_valid & ~flush_busy & ~bus_busy;
         end
     end
 
@@ -202,21 +237,33 @@
         if (!camera_clear_n) begin
             read_pending <= 1'b0;
             word_ready   <= 1'b0;
-            second_beat  <= 1'b0;
         end else if (flush_clear) begin
             read_pending <= 1'b0;
             word_ready   <= 1'b0;
-            second_beat  <= 1'b0;
         end else begin
             read_pending <= read_issue;
             word_ready   <= read_pending | (word_ready & ~send_first);
-            second_beat  <= send_first;
         end
     end
 
+    // A clear with cam_clk stopped comes without an edge. The second beat
+    // of a result whose first beat was sampled stays on the bus for the
+    // first edge after the restart, and a first beat not yet sampled is
+    // taken off with its result.
+    always_ff @(posedge camera_clock or negedge camera_reset_n) begin
+        if (!camera_reset_n)
+            second_beat <= 1'b0;
+        else if (flush_clear)
+            second_beat <= 1'b0;
+        else
+            second_beat <= send_first;
+    end
+
+    assign launch_reset_n = camera_reset_n & (camera_clear_n | ~second_beat);
+
     // Launch flops
-    always_ff @(posedge camera_clock or negedge camera_clear_n) begin
-        if (!camera_clear_n) begin
+    always_ff @(posedge camera_clock or negedge launch_reset_n) begin
+        if (!launch_reset_n) begin
             beat_valid <= 1'b0;
             beat_data  <= '0;
         end else begin
diff -ruN a/rtl/reference_subtract.sv b/rtl/reference_subtract.sv
--- a/rtl/reference_subtract.sv
+++ b/rtl/reference_subtract.sv
@@ -24,6 +24,9 @@
     input  logic [31:0] host_wdata,
     output logic        host_done,
     output logic [31:0] host_rdata,
+    input  logic        capture_armed,
+    output logic        capture_running,
+    output logic        capture_done,
     input  logic        bist_en,
     input  logic        bist_write,
     input  logic        bist_read,
@@ -175,6 +178,54 @@
     end
 
     // ------------------------------------------------------------------------
+    // Reference capture
+    // ------------------------------------------------------------------------
+
+    // The first line of the first frame after the arm is written as the
+    // reference, one word of two entries in each write slot. An odd entry
+    // that arrives in a write slot goes straight in; otherwise both entries
+    // wait one cycle, because the next even pixel may arrive meanwhile.
+    logic        capture_start;
+    logic        capture_even;
+    logic        capture_odd;
+    logic        capture_write;
+    logic        word_waiting;
+    logic [31:0] even_entry;
+    logic [31:0] odd_entry_held;
+    logic [31:0] odd_entry_word;
+
+    assign capture_start  = capture_armed & ~capture_running & in_valid & in_frame_start & ~clear;
+    assign capture_even   = (capture_running | capture_start) & in_valid & ~sample_column[0];
+    assign capture_odd    = capture_running & in_valid & sample_column[0];
+    assign capture_write  = capture_running & capture_armed & ((capture_odd & ~slot_odd) | word_waiting);
+    assign capture_done   = capture_write & (request_address == 9'd511);
+    assign odd_entry_word = word_waiting ? odd_entry_held : {in_amplitude, in_phase};
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            capture_running <= 1'b0;
+            word_waiting    <= 1'b0;
+        end else begin
+            capture_running <= (capture_running | capture_start) & capture_armed & ~capture_done & ~clear;
+            word_waiting    <= capture_odd & slot_odd & capture_armed & ~clear;
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            even_entry <= '0;
+        else if (capture_even)
+            even_entry <= {in_amplitude, in_phase};
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            odd_entry_held <= '0;
+        else if (capture_odd)
+            odd_entry_held <= {in_amplitude, in_phase};
+    end
+
+    // ------------------------------------------------------------------------
     // Reference memory
     // ------------------------------------------------------------------------
 
@@ -182,18 +233,25 @@
     logic [8:0]  ram_read_address;
     logic [63:0] ram_mask;
     logic [63:0] ram_data;
-
-    assign ram_read         = pipe_read | host_read_issue;
-    assign ram_read_address = slot_odd ? request_address : host_address[9:1];
-    assign ram_mask         = host_address[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};
+    logic        ram_write;
+    logic [8:0]  ram_write_address;
+    logic [63:0] ram_write_data;
+
+    assign ram_read          = pipe_read | host_read_issue;
+    assign ram_read_address  = slot_odd ? request_address : host_address[9:1];
+    assign ram_write         = host_write_issue | capture_write;
+    assign ram_write_address = capture_running ? request_address : host_address[9:1];
+    assign ram_write_data    = capture_running ? {odd_entry_word, even_entry} : {host_data, host_data};
+    assign ram_mask          = capture_running  ? {64{1'b1}}
+                             : host_address[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};
 
     sram_512x64 u_ram (
         .clk           (clk),
         .rst_n         (rst_n),
         .test_mode     (test_mode),
-        .wr_en         (host_write_issue),
-        .wr_addr       (host_address[9:1]),
-        .wr_data       ({host_data, host_data}),
+        .wr_en         (ram_write),
+        .wr_addr       (ram_write_address),
+        .wr_data       (ram_write_data),
         .wr_mask       (ram_mask),
         .rd_en         (ram_read),
         .rd_addr       (ram_read_address),
