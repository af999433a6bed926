diff -ruN a/tb/bench_pkg.sv b/tb/bench_pkg.sv
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -32,6 +32,7 @@
     localparam real POWER_UP_NS             = 50.0;
     localparam real POWER_ON_RESET_NS       = 400.0;
     localparam real POWER_ON_SETTLE_NS      = 200.0;
+    localparam real RANDOM_START_NS         = 2000.0;
 
     // ------------------------------------------------------------------------
     // Sweeps and waits (ns)
@@ -75,6 +76,15 @@
     localparam int  SHORT_LINE_MARGIN       = 16;
     localparam int  STALL_LINE_MARGIN       = -48;
 
+    // Reference capture
+    localparam int  SHORT_CAPTURE_PIXELS    = 600;
+    localparam int  LONG_CAPTURE_PIXELS     = 1060;
+    localparam real CAPTURE_WAIT_NS         = 3000.0;
+    localparam real FLUSH_CAM_NS            = 250.0;
+    localparam real PIPELINE_CORE_NS        = 200.0;
+    localparam real RUNNING_CAM_NS          = 150.0;
+    localparam int  END_SWEEP_CYCLES        = 256;
+
     localparam int  BIST_ABORT_CYCLES       = 2000;
     localparam int  BIST_EXTRA_LINES        = 28;
     localparam int  TEST_MODE_COMMAND_CYCLES = 16;
@@ -115,7 +125,8 @@
     localparam logic [6:0] REG_BIST_RESULT   = 7'h0D;
     localparam logic [6:0] REG_FIR_COEFF     = 7'h10;
 
-    localparam logic [31:0] ID_PART          = 32'hDF50_0100;
+    // Revision 2
+    localparam logic [31:0] ID_PART          = 32'hDF50_0200;
 
     localparam logic [6:0] DUMP_REGISTERS [6] = '{REG_CONTROL, REG_STATUS, REG_ERRORS, REG_LINE_STALL,
                                                  REG_FRAME_COUNT, REG_REF_ADDR};
@@ -124,6 +135,7 @@
     localparam logic [31:0] CAPTURE_EN       = 32'h1;
     localparam logic [31:0] CORE_RESET       = 32'h2;
     localparam logic [31:0] CAMERA_RESET     = 32'h4;
+    localparam logic [31:0] REF_CAPTURE      = 32'h8;
 
     // STATUS
     localparam int  REF_VALID                = 0;
@@ -301,6 +313,26 @@
             return 1;
         endfunction
 
+        // Frame 0 alone, its first line cut or lengthened to `length` pixels.
+        // A longer line runs on into the pixels of the next.
+        function automatic case_vectors first_line(int length);
+            case_vectors copy;
+
+            copy = new($sformatf("%s, first line of %0d pixels", name, length));
+            copy.config_word      = config_word;
+            copy.reference        = reference;
+            copy.pixel            = pixel;
+            copy.line_first       = line_first;
+            copy.line_length      = line_length;
+            copy.line_frame_start = line_frame_start;
+            copy.line_length[frame_first_line[0]] = length;
+            copy.frame_first_line.push_back(frame_first_line[0]);
+            copy.frame_line_count.push_back(frame_line_count[0]);
+            copy.frame_map_first.push_back(0);
+            copy.frame_map_count.push_back(0);
+            return copy;
+        endfunction
+
         // Working registers
         function automatic int taps();
             return config_word[4];
@@ -322,6 +354,119 @@
     endclass
 
     // ------------------------------------------------------------------------
+    // Front end of the data path arithmetic
+    // ------------------------------------------------------------------------
+
+    // Reference entries of a line as the capture writes them, for lines that
+    // no case file holds. Mixer, FIR and CORDIC follow the data path model
+    // step by step.
+    function automatic longint wrap20(longint value);
+        value &= 64'hF_FFFF;
+        return value >= 64'h8_0000 ? value - 64'h10_0000 : value;
+    endfunction
+
+    function automatic void front_end(input int unsigned config_word [16], input int samples [REF_ENTRIES],
+                                      output int unsigned entry [REF_ENTRIES]);
+        longint sine [256];
+        longint arc [16];
+        longint coefficient [8];
+        longint in_phase [REF_ENTRIES];
+        longint quadrature [REF_ENTRIES];
+        longint filtered_i;
+        longint filtered_q;
+        longint theta;
+        longint step;
+        longint s;
+        longint c;
+        longint x;
+        longint y;
+        longint z;
+        longint next_x;
+        longint total_i;
+        longint total_q;
+        longint amplitude;
+        int     taps;
+        int     k;
+
+        taps = config_word[4];
+        foreach (sine[i])
+            sine[i] = longint'($floor(2047.0 * $sin(2.0 * 3.141592653589793 * (i + 0.5) / 1024.0) + 0.5));
+        foreach (arc[i])
+            arc[i] = longint'($floor($atan(1.0 / (2.0 ** i)) / (2.0 * 3.141592653589793) * 1048576.0 + 0.5));
+        for (int j = 0; j < taps / 2; j++) begin
+            coefficient[j] = longint'(config_word[8 + j] & 32'h3FFF);
+            if (coefficient[j] >= 8192)
+                coefficient[j] -= 16384;
+        end
+
+        // Mixer
+        for (int p = 0; p < REF_ENTRIES; p++) begin
+            theta = (longint'(config_word[1]) + longint'(p) * longint'(config_word[0])) % 64'h100_0000;
+            step = theta >> 14;
+            k = int'(step % 256);
+            case (step >> 8)
+                0:       begin s =  sine[k];       c =  sine[255 - k]; end
+                1:       begin s =  sine[255 - k]; c = -sine[k];       end
+                2:       begin s = -sine[k];       c = -sine[255 - k]; end
+                default: begin s = -sine[255 - k]; c =  sine[k];       end
+            endcase
+            in_phase[p]   = (longint'(samples[p]) * c) >>> 8;
+            quadrature[p] = (longint'(samples[p]) * -s) >>> 8;
+        end
+
+        for (int p = 0; p < REF_ENTRIES; p++) begin
+            // FIR
+            total_i = 0;
+            total_q = 0;
+            for (int j = 0; j < taps / 2; j++) begin
+                if (p - j >= 0) begin
+                    total_i += coefficient[j] * in_phase[p - j];
+                    total_q += coefficient[j] * quadrature[p - j];
+                end
+                if (p - taps + 1 + j >= 0) begin
+                    total_i += coefficient[j] * in_phase[p - taps + 1 + j];
+                    total_q += coefficient[j] * quadrature[p - taps + 1 + j];
+                end
+            end
+            filtered_i = (total_i + 4096) >>> 13;
+            filtered_q = (total_q + 4096) >>> 13;
+            filtered_i = filtered_i > 32767 ? 32767 : filtered_i < -32768 ? -32768 : filtered_i;
+            filtered_q = filtered_q > 32767 ? 32767 : filtered_q < -32768 ? -32768 : filtered_q;
+
+            // CORDIC
+            if (filtered_i < 0) begin
+                x = -4 * filtered_i;
+                y = -4 * filtered_q;
+                z = 64'h8_0000;
+            end
+            else begin
+                x = 4 * filtered_i;
+                y = 4 * filtered_q;
+                z = 0;
+            end
+            for (int i = 0; i < 16; i++) begin
+                if (y >= 0) begin
+                    next_x = x + (y >>> i);
+                    y      = y - (x >>> i);
+                    z      = z + arc[i];
+                end
+                else begin
+                    next_x = x - (y >>> i);
+                    y      = y + (x >>> i);
+                    z      = z - arc[i];
+                end
+                x = wrap20(next_x);
+                y = wrap20(y);
+                z &= 64'hF_FFFF;
+            end
+            amplitude = (x * 19898) >>> 17;
+            if (amplitude > 65535)
+                amplitude = 65535;
+            entry[p] = {16'(amplitude), 16'((z + 8) >> 4)};
+        end
+    endfunction
+
+    // ------------------------------------------------------------------------
     // Register values and text
     // ------------------------------------------------------------------------
 
diff -ruN a/tb/dfp_tb.sv b/tb/dfp_tb.sv
--- a/tb/dfp_tb.sv
+++ b/tb/dfp_tb.sv
@@ -88,6 +88,7 @@
     case_vectors fringe;
     case_vectors edges;
     case_vectors random_case;
+    case_vectors noglass;
 
     // ------------------------------------------------------------------------
     // Clocks
@@ -584,7 +585,7 @@
         expect_reg(REG_CONTROL, CORE_RESET, "CONTROL.CORE_RESET");
         write_reg(REG_CONTROL, CAMERA_RESET);
         expect_reg(REG_CONTROL, CAMERA_RESET, "CONTROL.CAMERA_RESET");
-        write_reg(REG_CONTROL, 32'hFFFF_FFF8);
+        write_reg(REG_CONTROL, 32'hFFFF_FFF0);
         expect_reg(REG_CONTROL, 0, "CONTROL after writing unlisted bits");
         wait_status(FLUSH_BUSY, 1'b0, FLUSH_TIMEOUT_NS, "flush after the soft resets");
         expect_reg(REG_ERRORS, 0, "ERRORS ahead of a refused write");
@@ -1281,6 +1282,619 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Run: capture
+    // ------------------------------------------------------------------------
+
+    longint core_cycles = 0;
+
+    always @(posedge clk_core)
+        core_cycles++;
+
+    task automatic expect_accepted(input string what);
+        expect_reg(REG_ERRORS, 0, {what, ": ERRORS.REFUSED"}, REFUSED);
+    endtask
+
+    // Set by the access, then cleared by writing 1 ahead of the next case
+    task automatic expect_refusal(input string what);
+        expect_reg(REG_ERRORS, REFUSED, {what, ": ERRORS.REFUSED"}, REFUSED);
+        write_reg(REG_ERRORS, REFUSED);
+        expect_reg(REG_ERRORS, 0, {what, ": ERRORS.REFUSED after writing 1 to it"}, REFUSED);
+    endtask
+
+    // The state that a refusal must keep
+    task automatic expect_state(input logic [31:0] control, input bit ref_valid, input int ref_addr,
+                                input string what, input bit bist_busy = 0);
+        expect_reg(REG_CONTROL, control, {what, ": CONTROL"});
+        expect_reg(REG_STATUS, 32'(ref_valid) << REF_VALID | 32'(bist_busy) << BIST_BUSY, {what, ": STATUS"},
+                   32'h1 << REF_VALID | 32'h1 << BIST_BUSY);
+        expect_reg(REG_REF_ADDR, 32'(ref_addr), {what, ": REF_ADDR"});
+    endtask
+
+    task automatic refused_write(input logic [6:0] address, input logic [31:0] data, input logic [31:0] control,
+                                 input bit ref_valid, input int ref_addr, input string what,
+                                 input bit bist_busy = 0);
+        write_reg(address, data);
+        expect_refusal(what);
+        expect_state(control, ref_valid, ref_addr, {what, ", state after"}, bist_busy);
+        note($sformatf("capture: %s refused, REFUSED flag set and cleared, CONTROL %s, REF_VALID %0d and REF_ADDR %0d kept",
+                       what, hex32(control), ref_valid, ref_addr));
+    endtask
+
+    task automatic refused_read(input logic [31:0] control, input int ref_addr, input string what);
+        expect_reg(REG_REF_DATA, 0, {what, ": REF_DATA"});
+        expect_refusal(what);
+        expect_state(control, 0, ref_addr, {what, ", state after"});
+        note($sformatf("capture: %s refused, read 0, REFUSED flag set and cleared, REF_ADDR %0d kept",
+                       what, ref_addr));
+    endtask
+
+    // Every refusal of an armed or running capture, with REF_ADDR at ref_addr
+    task automatic armed_refusals(input int ref_addr, input string when);
+        refused_write(REG_REF_DATA, 32'hDEAD_BEEF, REF_CAPTURE, 0, ref_addr, {"REF_DATA write ", when});
+        refused_read(REF_CAPTURE, ref_addr, {"REF_DATA read ", when});
+        refused_write(REG_CONTROL, CAPTURE_EN, REF_CAPTURE, 0, ref_addr, {"CAPTURE_EN ", when});
+        refused_write(REG_CONTROL, CAPTURE_EN | REF_CAPTURE, REF_CAPTURE, 0, ref_addr, {"CONTROL = 0x9 ", when});
+        refused_write(REG_BIST_CONTROL, BIST_START, REF_CAPTURE, 0, ref_addr, {"BIST start ", when});
+        refused_write(REG_CONTROL, REF_CAPTURE, REF_CAPTURE, 0, ref_addr, {"second arm ", when});
+        write_reg(REG_CONTROL, 0);
+        expect_accepted({"CONTROL = 0 ", when});
+        expect_state(REF_CAPTURE, 0, ref_addr, {"CONTROL = 0 ", when});
+        note($sformatf("capture: CONTROL = 0 %s accepted, REF_CAPTURE still 1", when));
+    endtask
+
+    task automatic arm_capture(input string what);
+        write_reg(REG_CONTROL, REF_CAPTURE);
+        expect_accepted({what, ": arm"});
+        expect_reg(REG_CONTROL, REF_CAPTURE, {what, ": CONTROL after the arm"});
+        expect_reg(REG_STATUS, 0, {what, ": REF_VALID after the arm"}, 32'h1 << REF_VALID);
+    endtask
+
+    // REF_VALID and REF_CAPTURE change in the same core cycle
+    task automatic expect_captured(input real timeout_ns, input string what);
+        wait_status(REF_VALID, 1'b1, timeout_ns, what);
+        expect_reg(REG_CONTROL, 0, {what, ": CONTROL once REF_VALID reads 1"});
+    endtask
+
+    // Arms, plays the captured frame with no result allowed, and waits for its end
+    task automatic capture_frame(input case_vectors vectors, input string what);
+        arm_capture(what);
+        receiver.expect_frame(vectors, 0);
+        camera.send_frame(vectors, 0);
+        expect_captured(CAPTURE_WAIT_NS, what);
+    endtask
+
+    task automatic read_back(input int unsigned expected [REF_ENTRIES], input int first, input int count,
+                             input string what);
+        logic [31:0] words [$];
+        int          wrong;
+        int          entry;
+        bit          stopped;
+
+        stopped = !camera.request_pending;
+        if (stopped)
+            stop_cam_clock();
+        write_reg(REG_REF_ADDR, first);
+        spi.read_burst(REG_REF_DATA, count, words);
+        if (stopped)
+            align_cam_clock(core_period_ns * ($urandom % 100) / 100.0);
+        wrong = 0;
+        foreach (words[i]) begin
+            entry = (first + i) % REF_ENTRIES;
+            if (words[i] !== expected[entry]) begin
+                wrong++;
+                if (wrong <= 4)
+                    error($sformatf("%s: entry %0d reads %s, expected %s", what, entry, hex32(words[i]),
+                                    hex32(expected[entry])));
+            end
+        end
+        expect_reg(REG_REF_ADDR, (first + count) % REF_ENTRIES, {what, ": REF_ADDR after the read-back"});
+        note($sformatf("capture: %s, %0d entries read back from entry %0d, %0d differ from the model",
+                       what, count, first, wrong));
+    endtask
+
+    // cam_clk restarts offset_ns after a clk_core edge of the given count parity
+    task automatic align_cam_parity(input bit parity, input real offset_ns);
+        stop_cam_clock();
+        @(posedge clk_core);
+        #(offset_ns);
+        if (core_cycles[0] != parity) begin
+            @(posedge clk_core);
+            #(offset_ns);
+        end
+        cam_enable = 1;
+    endtask
+
+    // Refusals with no capture armed, then the arm that the first capture uses
+    task automatic capture_refusals();
+        stage = "capture refusals, idle";
+        write_reg(REG_REF_ADDR, 5);
+        expect_state(0, 0, 5, "ahead of the refusals");
+        refused_write(REG_CONTROL, CAPTURE_EN | REF_CAPTURE, 0, 0, 5, "CONTROL = 0x9 with REF_VALID 0");
+        write_reg(REG_CONTROL, CORE_RESET);
+        refused_write(REG_CONTROL, REF_CAPTURE, CORE_RESET, 0, 5, "arm while CORE_RESET is 1");
+        write_reg(REG_CONTROL, CAMERA_RESET);
+        refused_write(REG_CONTROL, REF_CAPTURE, CAMERA_RESET, 0, 5, "arm while CAMERA_RESET is 1");
+        write_reg(REG_CONTROL, 0);
+        wait_status(FLUSH_BUSY, 1'b0, FLUSH_TIMEOUT_NS, "flush after the soft resets");
+
+        // REF_VALID from entry 1,023, which leaves REF_ADDR at 0
+        validate_reference();
+        refused_write(REG_CONTROL, CAPTURE_EN | REF_CAPTURE, 0, 1, 0, "CONTROL = 0x9 with REF_VALID 1");
+        write_reg(REG_CONTROL, CAPTURE_EN);
+        expect_accepted("CAPTURE_EN with REF_VALID 1");
+        refused_write(REG_CONTROL, REF_CAPTURE, CAPTURE_EN, 1, 0, "arm while CAPTURE_EN is 1");
+        write_reg(REG_CONTROL, 0);
+
+        stage = "capture refusals, BIST";
+        write_reg(REG_BIST_CONTROL, BIST_START);
+        expect_accepted("BIST start");
+        refused_write(REG_CONTROL, REF_CAPTURE, 0, 1, 0, "arm while BIST runs", 1'b1);
+        bist_to_end("BIST ahead of an arm", 0);
+        write_reg(REG_REF_ADDR, 9);
+        arm_capture("arm right after BIST");
+        note("capture: arm accepted once BIST_BUSY reads 0, REF_VALID 0");
+
+        stage = "capture refusals, armed";
+        armed_refusals(9, "while armed");
+    endtask
+
+    // Captured frame at full rate, every entry read back, then the frames
+    // after it. Its first pixel takes core cycle parity 0 (review E4).
+    task automatic capture_noglass();
+        stage = "capture noglass";
+        set_cam_period(THROUGHPUT_CAM_NS);
+        camera.line_blank = THROUGHPUT_LINE_BLANK;
+        align_cam_parity(1'b0, 3.0);
+        @(posedge cam_clk);
+        receiver.expect_frame(noglass, 0);
+        camera.send_frame(noglass, 0);
+        expect_captured(CAPTURE_WAIT_NS, "noglass capture");
+        expect_reg(REG_ERRORS, 0, "ERRORS after the noglass capture");
+        read_back(noglass.reference, 0, REF_ENTRIES, "noglass capture at 8 ns, cam_clk restarted at core cycle parity 0");
+        set_cam_period(CAM_PERIOD_NS);
+        camera.line_blank = DEFAULT_LINE_BLANK;
+
+        stage = "capture noglass maps";
+        enable_capture();
+        #(CAPTURE_SETTLE_NS);
+        check_frame(noglass, 1);
+        check_frame(noglass, 2);
+        drain();
+        note($sformatf("capture: noglass frames 1 and 2, %0d words, checked with the captured reference, none from frame 0",
+                       noglass.frame_map_count[1] + noglass.frame_map_count[2]));
+    endtask
+
+    // Review E1: CAPTURE_EN set during line 1 of the captured frame, whose
+    // lines 2 to 4 the camera side then takes. Their results must not leave.
+    task automatic capture_enable_in_line();
+        realtime     line_end;
+        logic [31:0] status;
+
+        stage = "capture E1, CAPTURE_EN set during line 1 of the captured frame";
+        write_reg(REG_CONTROL, 0);
+        arm_capture("E1");
+        receiver.expect_frame(noglass, 0);
+        frame_sent = 1'b0;
+        fork
+            begin
+                camera.send_frame(noglass, 0);
+                check_frame(noglass, 1);
+                check_frame(noglass, 2);
+                frame_sent = 1'b1;
+            end
+        join_none
+        camera.wait_line(1);
+        line_end = camera.line_time + LINE_PIXELS * cam_period_ns;
+        wait_status(REF_VALID, 1'b1, LINE_PIXELS * cam_period_ns, "E1 capture during line 1");
+        write_reg(REG_CONTROL, CAPTURE_EN);
+        if ($realtime >= line_end || camera.frame_line != 1)
+            error("E1: CAPTURE_EN was set after line 1 of the captured frame had ended");
+        expect_accepted("E1 CAPTURE_EN after the capture");
+        expect_reg(REG_CONTROL, CAPTURE_EN, "E1: CONTROL after CAPTURE_EN");
+        camera.wait_line(3);
+        read_reg(REG_STATUS, status);
+        if (status[CAMERA_IDLE] !== 1'b0)
+            error($sformatf("E1: the camera side is idle during line 3 of the captured frame (STATUS %s)",
+                            hex32(status)));
+        wait (frame_sent);
+        drain();
+        note("capture: E1, CAPTURE_EN set during line 1, lines 2 to 4 taken, no result of the captured frame, frames 1 and 2 whole");
+    endtask
+
+    // Review E2: CAPTURE_EN cleared in the last line of a frame and the arm
+    // right after. That frame's last row must leave whole.
+    task automatic capture_after_frame();
+        realtime line_end;
+
+        stage = "capture E2, arm during the last line of a frame";
+        frame_sent = 1'b0;
+        fork
+            begin
+                check_frame(noglass, 1);
+                frame_sent = 1'b1;
+            end
+        join_none
+        camera.wait_line(noglass.frame_line_count[1] - 1);
+        line_end = camera.line_time + LINE_PIXELS * cam_period_ns;
+        write_reg(REG_CONTROL, 0);
+        arm_capture("E2");
+        if ($realtime >= line_end)
+            error("E2: the arm came after the frame's last line had ended");
+        wait (frame_sent);
+        drain();
+        receiver.expect_frame(noglass, 0);
+        camera.send_frame(noglass, 0);
+        expect_captured(CAPTURE_WAIT_NS, "E2 capture of the next frame");
+        enable_capture();
+        #(CAPTURE_SETTLE_NS);
+        check_frame(noglass, 2);
+        drain();
+        note("capture: E2, arm in the last line of frame 1, its rows whole, the next frame captured, frame 2 whole");
+        write_reg(REG_CONTROL, 0);
+    endtask
+
+    // Review E4: pixels back to back (camera at 8 ns) as in the noglass
+    // capture, the first one a core cycle later, so that even pixels take
+    // the other slot parity
+    task automatic capture_parities();
+        stage = "capture E4, other slot parity";
+        set_cam_period(THROUGHPUT_CAM_NS);
+        camera.stop_after_line = 0;
+        stop_cam_clock();
+        arm_capture("E4");
+        align_cam_parity(1'b1, 3.0);
+        @(posedge cam_clk);
+        receiver.expect_frame(noglass, 0);
+        camera.send_frame(noglass, 0);
+        expect_captured(CAPTURE_WAIT_NS, "E4 capture");
+        read_back(noglass.reference, 0, REF_ENTRIES, "E4 capture at 8 ns, cam_clk restarted at core cycle parity 1");
+        camera.stop_after_line = -1;
+        set_cam_period(CAM_PERIOD_NS);
+    endtask
+
+    // An arm while the frame start of a line already taken is still in the
+    // pipeline. A slow core clock stretches the pipeline's latency past the
+    // two SPI words that clear CAPTURE_EN and arm, and cam_clk stays fast
+    // enough not to read as stopped at either core period.
+    task automatic capture_frame_in_pipeline();
+        stage = "capture arm while a frame start is in the pipeline";
+        set_cam_period(FLUSH_CAM_NS);
+        camera.stop_after_line = 0;
+        enable_capture();
+        receiver.expect_frame(noglass, 0);
+        frame_sent = 1'b0;
+        fork
+            begin
+                camera.send_frame(noglass, 0);
+                frame_sent = 1'b1;
+            end
+        join_none
+        camera.wait_line(0);
+        core_period_ns = PIPELINE_CORE_NS;
+        spi.write_burst(REG_CONTROL, '{32'h0, REF_CAPTURE});
+        core_period_ns = function_period_ns;
+        expect_accepted("arm while a frame start is in the pipeline");
+        expect_reg(REG_CONTROL, REF_CAPTURE, "CONTROL after an arm while a frame start is in the pipeline");
+        wait (frame_sent);
+        expect_captured(CAPTURE_WAIT_NS, "capture of the frame whose start was in the pipeline");
+        read_back(noglass.reference, REF_ENTRIES - 16, 32, "capture of the frame whose start was in the pipeline, ends");
+        note("capture: arm while a frame start was in the pipeline accepted, that frame's first line captured");
+        camera.stop_after_line = -1;
+        set_cam_period(CAM_PERIOD_NS);
+    endtask
+
+    // Lines of other lengths: the short one is padded, the long one cut
+    task automatic capture_line_lengths();
+        int          samples [REF_ENTRIES];
+        int unsigned expected [REF_ENTRIES];
+        int          wrong;
+        case_vectors cut;
+
+        // The bench's front end must give the case's captured entries first
+        stage = "capture short line";
+        foreach (samples[x])
+            samples[x] = noglass.pixel[noglass.line_first[0] + x][11:0];
+        front_end(noglass.config_word, samples, expected);
+        wrong = 0;
+        foreach (expected[x])
+            if (expected[x] !== noglass.reference[x])
+                wrong++;
+        if (wrong > 0)
+            error($sformatf("the bench's front end differs from noglass.ref.hex in %0d entries", wrong));
+
+        foreach (samples[x])
+            if (x >= SHORT_CAPTURE_PIXELS)
+                samples[x] = 0;
+        front_end(noglass.config_word, samples, expected);
+        cut = noglass.first_line(SHORT_CAPTURE_PIXELS);
+        camera.stop_after_line = 1;
+        capture_frame(cut, "short line capture");
+        expect_reg(REG_ERRORS, SHORT_LINE, "ERRORS after the short line capture", SHORT_LINE | LONG_LINE);
+        write_reg(REG_ERRORS, SHORT_LINE);
+        read_back(expected, SHORT_CAPTURE_PIXELS - 16, 128,
+                  $sformatf("capture of a %0d-pixel line, around its end", SHORT_CAPTURE_PIXELS));
+        read_back(expected, REF_ENTRIES - 16, 16,
+                  $sformatf("capture of a %0d-pixel line, end of the pad pixels", SHORT_CAPTURE_PIXELS));
+
+        // Entries past 1,023 would wrap to the start of the line
+        stage = "capture long line";
+        cut = noglass.first_line(LONG_CAPTURE_PIXELS);
+        capture_frame(cut, "long line capture");
+        expect_reg(REG_ERRORS, LONG_LINE, "ERRORS after the long line capture", SHORT_LINE | LONG_LINE);
+        write_reg(REG_ERRORS, LONG_LINE);
+        read_back(noglass.reference, REF_ENTRIES - 32, 96,
+                  $sformatf("capture of a %0d-pixel line, ends", LONG_CAPTURE_PIXELS));
+        camera.stop_after_line = -1;
+    endtask
+
+    // Refusals while the captured line passes, on a slow camera for time
+    task automatic capture_running_refusals();
+        realtime line_end;
+
+        stage = "capture refusals, running";
+        set_cam_period(RUNNING_CAM_NS);
+        camera.stop_after_line = 0;
+        write_reg(REG_REF_ADDR, 33);
+        arm_capture("running refusals");
+        receiver.expect_frame(noglass, 0);
+        frame_sent = 1'b0;
+        fork
+            begin
+                camera.send_frame(noglass, 0);
+                frame_sent = 1'b1;
+            end
+        join_none
+        camera.wait_line(0);
+        line_end = camera.line_time + LINE_PIXELS * cam_period_ns;
+        #(1000.0);
+        armed_refusals(33, "while running");
+        if ($realtime >= line_end)
+            error("the refusals outlasted the captured line");
+        wait (frame_sent);
+        expect_captured(CAPTURE_WAIT_NS, "capture after the running refusals");
+        read_back(noglass.reference, REF_ENTRIES - 16, 32, "capture on a slow camera, ends");
+        camera.stop_after_line = -1;
+        set_cam_period(CAM_PERIOD_NS);
+    endtask
+
+    // Each reset at its least length in the captured line, then the first
+    // access that the host may make
+    task automatic capture_resets();
+        logic [31:0] bits [2];
+        string       names [2];
+        string       what;
+
+        bits  = '{CORE_RESET, CAMERA_RESET};
+        names = '{"CORE_RESET", "CAMERA_RESET"};
+        for (int k = 0; k < 3; k++) begin
+            what = $sformatf("%0s in the captured line", k < 2 ? names[k] : "rst_n");
+            stage = {"capture ", what};
+            arm_capture(what);
+            receiver.expect_frame(noglass, 0);
+            frame_sent = 1'b0;
+            fork
+                begin
+                    camera.send_frame(noglass, 0);
+                    frame_sent = 1'b1;
+                end
+            join_none
+            camera.wait_line(0);
+            #(LINE_PIXELS / 4 * cam_period_ns);
+            if (k < 2) begin
+                write_reg(REG_CONTROL, bits[k]);
+                if (camera.frame_line != 0)
+                    error("the soft reset came after the captured line");
+                write_reg(REG_CONTROL, 0);
+            end
+            else begin
+                assert_reset();
+                #(RESET_LENGTH_NS);
+                release_reset();
+                receiver.expect_frame(noglass, 0);
+            end
+            expect_reg(REG_CONTROL, 0, {what, ": CONTROL, first access"});
+            expect_reg(REG_STATUS, 0, {what, ": REF_VALID"}, 32'h1 << REF_VALID);
+            wait (frame_sent);
+            #(DRAIN_LINE_TIMES * line_time_ns());
+            expect_reg(REG_CONTROL, 0, {what, ": CONTROL after the frame"});
+            expect_reg(REG_STATUS, 0, {what, ": REF_VALID after the frame"}, 32'h1 << REF_VALID);
+            expect_reg(REG_ERRORS, 0, {what, ": ERRORS"});
+            note($sformatf("capture: %s in mid-capture ended it, REF_CAPTURE and REF_VALID 0, no result",
+                           k < 2 ? names[k] : "rst_n"));
+        end
+        configure(noglass);
+
+        what = "rst_n while armed";
+        stage = {"capture ", what};
+        arm_capture(what);
+        assert_reset();
+        #(RESET_LENGTH_NS);
+        release_reset();
+        expect_reg(REG_CONTROL, 0, {what, ": CONTROL, first access"});
+        expect_reg(REG_STATUS, 0, {what, ": REF_VALID"}, 32'h1 << REF_VALID);
+        configure(noglass);
+        note("capture: rst_n while armed, REF_CAPTURE and REF_VALID 0");
+    endtask
+
+    // Review E5: an arm with cam_clk stopped waits, and a read-modify-write
+    // that sets a soft reset ends it
+    task automatic capture_clock_stopped();
+        logic [31:0] bits [2];
+        logic [31:0] value;
+        logic [31:0] marker;
+        string       what;
+
+        bits = '{CORE_RESET, CAMERA_RESET};
+        foreach (bits[k]) begin
+            what = $sformatf("E5 read-modify-write to %s", hex32(REF_CAPTURE | bits[k]));
+            stage = {"capture ", what, " with cam_clk stopped"};
+            marker = 32'h0A5A_0000 | 32'(k);
+            stop_cam_clock();
+            #((CLOCK_STOP_CORE_CYCLES + 8) * core_period_ns);
+            write_reg(REG_REF_ADDR, 0);
+            write_reg(REG_REF_DATA, marker);
+            write_reg(REG_REF_ADDR, 0);
+            arm_capture(what);
+            expect_reg(REG_STATUS, 32'h1 << CAMERA_CLOCK_STOPPED, {what, ": STATUS"},
+                       32'h1 << CAMERA_CLOCK_STOPPED | 32'h1 << REF_VALID);
+            refused_write(REG_REF_DATA, ~marker, REF_CAPTURE, 0, 0, "REF_DATA write while armed with cam_clk stopped");
+            #(CAPTURE_WAIT_NS);
+            expect_reg(REG_CONTROL, REF_CAPTURE, {what, ": CONTROL, capture waiting"});
+
+            read_reg(REG_CONTROL, value);
+            write_reg(REG_CONTROL, value | bits[k]);
+            expect_accepted({what, ": soft reset"});
+            expect_reg(REG_CONTROL, bits[k], {what, ": CONTROL with the soft reset held"});
+            expect_reg(REG_STATUS, 0, {what, ": REF_VALID"}, 32'h1 << REF_VALID);
+            read_reg(REG_CONTROL, value);
+            write_reg(REG_CONTROL, value & ~bits[k]);
+            expect_reg(REG_CONTROL, 0, {what, ": CONTROL after the soft reset"});
+            wait_status(FLUSH_BUSY, 1'b0, FLUSH_TIMEOUT_NS, {what, ": flush"});
+
+            // The frame after must not be captured
+            align_cam_clock(2.0);
+            receiver.expect_frame(noglass, 0);
+            camera.send_frame(noglass, 0);
+            expect_reg(REG_STATUS, 0, {what, ": REF_VALID after a frame"}, 32'h1 << REF_VALID);
+            expect_reg(REG_REF_DATA, marker, {what, ": entry 0 after a frame"});
+            expect_reg(REG_ERRORS, 0, {what, ": ERRORS"});
+            note($sformatf("capture: E5, arm waited with cam_clk stopped, %s accepted and ended it, entry 0 kept",
+                           hex32(REF_CAPTURE | bits[k])));
+        end
+    endtask
+
+    // An arm in the SPI word right after a camera soft reset's release, on
+    // the slowest cam_clk that does not read as stopped. The flush may still
+    // be busy at the arm, which only a FLUSH_BUSY read right after can show.
+    task automatic capture_in_flush();
+        logic [31:0] status;
+
+        stage = "capture arm right after a soft reset";
+        set_cam_period(FLUSH_CAM_NS);
+        #(20.0 * FLUSH_CAM_NS);
+        spi.write_burst(REG_CONTROL, '{CAMERA_RESET, 32'h0, REF_CAPTURE});
+        read_reg(REG_STATUS, status);
+        note($sformatf("capture: FLUSH_BUSY reads %0d right after the arm", status[FLUSH_BUSY]));
+        expect_accepted("arm right after a soft reset");
+        expect_reg(REG_CONTROL, REF_CAPTURE, "CONTROL after an arm right after a soft reset");
+        set_cam_period(CAM_PERIOD_NS);
+        wait_status(FLUSH_BUSY, 1'b0, FLUSH_TIMEOUT_NS, "flush ahead of the captured frame");
+        receiver.expect_frame(noglass, 0);
+        camera.send_frame(noglass, 0);
+        expect_captured(CAPTURE_WAIT_NS, "capture armed right after a soft reset");
+        read_back(noglass.reference, REF_ENTRIES - 8, 16, "capture armed right after a soft reset, ends");
+        note("capture: arm right after a soft reset accepted, the next frame captured");
+    endtask
+
+    // One capture with a soft reset written `cycles` core cycles after
+    // cam_clk restarts. Returns REF_VALID, which must match entry 1,023.
+    task automatic end_trial(input int cycles, output bit valid);
+        logic [31:0] status;
+        logic [31:0] entry;
+        bit          written;
+
+        stop_cam_clock();
+        write_reg(REG_REF_ADDR, REF_ENTRIES - 1);
+        write_reg(REG_REF_DATA, 32'h0F0F_0F0F);
+        write_reg(REG_CONTROL, REF_CAPTURE);
+        align_cam_parity(1'b0, 3.0);
+        fork
+            begin
+                @(posedge cam_clk);
+                camera.send_frame(noglass, 0);
+            end
+        join_none
+        repeat (cycles)
+            @(posedge clk_core);
+        spi.align_ns = 1.0;
+        write_reg(REG_CONTROL, CORE_RESET);
+        spi.align_ns = -1.0;
+        write_reg(REG_CONTROL, 0);
+        read_reg(REG_STATUS, status);
+        expect_reg(REG_CONTROL, 0, $sformatf("soft reset %0d cycles after the restart: CONTROL", cycles));
+        write_reg(REG_REF_ADDR, REF_ENTRIES - 1);
+        read_reg(REG_REF_DATA, entry);
+        valid = status[REF_VALID];
+        written = entry === noglass.reference[REF_ENTRIES - 1];
+        note($sformatf("capture: soft reset %0d core cycles after cam_clk restarted, REF_VALID %0d, entry 1,023 %0s",
+                       cycles, valid, written ? "written" : "not written"));
+        if (entry !== 32'h0F0F_0F0F && !written)
+            error($sformatf("soft reset %0d cycles after the restart: entry 1,023 reads %s", cycles, hex32(entry)));
+        else if (valid && !written)
+            error($sformatf("soft reset %0d cycles after the restart: REF_VALID 1 with entry 1,023 not written",
+                            cycles));
+        else if (!valid && written)
+            error($sformatf("soft reset %0d cycles after the restart: REF_VALID 0 with entry 1,023 written, so the soft reset met the write and did not let the capture complete, or the capture wrote after its end",
+                            cycles));
+        wait (!camera.request_pending);
+    endtask
+
+    // A soft reset swept over the write of entry 1,023 in core cycles. The
+    // capture completes from some cycle on, and never leaves REF_VALID 0
+    // with entry 1,023 written.
+    task automatic capture_end_sweep();
+        int first;
+        int last;
+        int middle;
+        int line_cycles;
+        bit valid;
+        bit repeated;
+
+        stage = "capture soft reset against entry 1,023";
+        camera.stop_after_line = 0;
+
+        // From a soft reset that lands with the line's last pixels, so ahead of the end
+        line_cycles = $rtoi((FRAME_FRONT_PORCH + LINE_PIXELS + 1) * cam_period_ns / core_period_ns);
+        first = line_cycles - $rtoi(write_lead_ns() / core_period_ns) - 16;
+        last = first + END_SWEEP_CYCLES;
+        end_trial(first, valid);
+        if (valid)
+            error($sformatf("the capture had completed at the sweep's start, %0d cycles", first));
+        end_trial(last, valid);
+        if (!valid)
+            error($sformatf("the capture had not completed at the sweep's end, %0d cycles", last));
+        while (last - first > 1) begin
+            middle = (first + last) / 2;
+            end_trial(middle, valid);
+            if (valid)
+                last = middle;
+            else
+                first = middle;
+        end
+        end_trial(first, valid);
+        end_trial(last, repeated);
+        if (valid || !repeated)
+            note($sformatf("capture: the outcome at cycles %0d and %0d did not repeat", first, last));
+        note($sformatf("capture: soft reset at %0d cycles ends the capture, at %0d it completes; REF_VALID matched entry 1,023 in every trial",
+                       first, last));
+        camera.stop_after_line = -1;
+    endtask
+
+    task automatic run_capture();
+        stage = "capture setup";
+        noglass = load_case("noglass");
+        if (total_errors() > 0)
+            return;
+        chip_reset();
+        configure(noglass);
+        note($sformatf("capture: ID reads %s", hex32(ID_PART | noglass.taps())));
+
+        capture_refusals();
+        capture_noglass();
+        capture_enable_in_line();
+        capture_after_frame();
+        capture_parities();
+        capture_frame_in_pipeline();
+        capture_line_lengths();
+        capture_running_refusals();
+        capture_resets();
+        capture_clock_stopped();
+        capture_in_flush();
+        capture_end_sweep();
+        expect_reg(REG_ERRORS, 0, "ERRORS at the end of the capture run");
+    endtask
+
+    // ------------------------------------------------------------------------
     // Run: shift
     // ------------------------------------------------------------------------
 
@@ -1454,6 +2068,7 @@
             "bist":       watchdog_ns = 4.0e6;
             "bist_fault": watchdog_ns = 1.0e6;
             "shift":      watchdog_ns = 3.0e6;
+            "capture":    watchdog_ns = 2.0e7;
             default:      watchdog_ns = 1.0e3;
         endcase
         fork
@@ -1471,7 +2086,15 @@
         // rst_n starts high for a few cycles of every clock, so that the
         // reset synchronizers rise and the first assertion is an edge at
         // every asynchronous reset. Zero-initialized flops see none otherwise.
+        // From a random start the clock gates and switches need longer, and
+        // the SPI transfer clear, which spi_cs_n high holds from time 0, gets
+        // its edge from an empty transfer.
         #(POWER_UP_NS);
+        spi.spi_cs_n = 1'b0;
+        #(RANDOM_START_NS / 2.0);
+        spi.spi_cs_n = 1'b1;
+        spi.deselected_at = $realtime;
+        #(RANDOM_START_NS / 2.0);
         case (test_name)
             "workload":   run = 1;
             "throughput": run = 2;
@@ -1482,6 +2105,7 @@
             "bist":       run = 7;
             "bist_fault": run = 8;
             "shift":      run = 9;
+            "capture":    run = 10;
             default: begin
                 error({"unknown +test=", test_name});
                 finish_run();
@@ -1502,5 +2126,6 @@
     initial begin wait (run == 7); run_bist();       finish_run(); end
     initial begin wait (run == 8); run_bist_fault(); finish_run(); end
     initial begin wait (run == 9); run_shift();      finish_run(); end
+    initial begin wait (run == 10); run_capture();   finish_run(); end
 
 endmodule
