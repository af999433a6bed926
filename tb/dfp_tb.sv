// ----------------------------------------------------------------------------
// dfp_tb.sv   Self-checking top-level testbench of Anabranch-DFP
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dfp_tb;

    import bench_pkg::*;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    logic        clk_core;
    logic        cam_clk;
    logic        cam_fval;
    logic        cam_lval;
    logic [11:0] cam_data;
    logic        map_clk;
    logic        map_valid;
    logic [15:0] map_data;
    logic        spi_sclk;
    logic        spi_cs_n;
    logic        spi_mosi;
    logic        spi_miso;
    logic        rst_n;
    logic        test_mode;
    logic        scan_en;
    logic [5:0]  scan_in;
    logic [5:0]  scan_out;

    dfp_chip dut (
        .clk_core  (clk_core),
        .cam_clk   (cam_clk),
        .cam_fval  (cam_fval),
        .cam_lval  (cam_lval),
        .cam_data  (cam_data),
        .map_clk   (map_clk),
        .map_valid (map_valid),
        .map_data  (map_data),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    camera_source camera (
        .cam_clk   (cam_clk),
        .cam_fval  (cam_fval),
        .cam_lval  (cam_lval),
        .cam_data  (cam_data)
    );

    spi_host spi (
        .clk_core  (clk_core),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso)
    );

    map_receiver receiver (
        .map_clk   (map_clk),
        .map_valid (map_valid),
        .map_data  (map_data),
        .rst_n     (rst_n),
        .test_mode (test_mode)
    );

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    string       test_name    = "workload";
    string       fault_name   = "";
    string       stage        = "start";
    int          errors       = 0;
    bit          ending       = 0;
    bit          reset_report = 0;
    bit          frame_sent   = 0;
    real         watchdog_ns  = 2.0e6;
    case_vectors fringe;
    case_vectors edges;
    case_vectors random_case;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real function_period_ns = CORE_PERIOD_NS;
    real core_period_ns     = CORE_PERIOD_NS;
    real cam_period_ns  = CAM_PERIOD_NS;
    bit  cam_enable     = 1;
    bit  cam_parked     = 0;

    initial begin
        clk_core = 1'b0;
        forever begin
            #(core_period_ns / 2.0);
            clk_core = ~clk_core;
        end
    end

    // cam_clk stops low when cam_enable falls, and restarts with a rising
    // edge at the moment it is set again
    initial begin
        cam_clk = 1'b0;
        forever begin
            if (!cam_enable) begin
                cam_parked = 1;
                wait (cam_enable);
                cam_parked = 0;
            end
            cam_clk = 1'b1;
            #(cam_period_ns / 2.0);
            cam_clk = 1'b0;
            #(cam_period_ns / 2.0);
        end
    end

    task automatic stop_cam_clock();
        cam_enable = 0;
        wait (cam_parked);
    endtask

    // The next cam_clk rising edge comes offset_ns after a clk_core rising edge
    task automatic align_cam_clock(input real offset_ns);
        stop_cam_clock();
        @(posedge clk_core);
        #(offset_ns);
        cam_enable = 1;
    endtask

    task automatic set_cam_period(input real period_ns);
        cam_period_ns = period_ns;
        camera.period_ns = period_ns;
    endtask

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    function automatic void error(string text);
        errors++;
        $display("[%0t] ERROR %s: %s", $realtime, stage, text);
    endfunction

    function automatic void note(string text);
        $display("[%0t] %s", $realtime, text);
    endfunction

    function automatic int total_errors();
        return errors + receiver.errors + spi.miso_errors + model_errors;
    endfunction

    task automatic finish_run();
        if (ending)
            return;
        ending = 1;
        note($sformatf("%s: %0d map words checked, %0d discarded, %0d beats, %0d SPI transfers, %0d errors",
                       test_name, receiver.words_checked, receiver.words_discarded, receiver.beats,
                       spi.transfers, total_errors()));
        if (total_errors() == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // The run ends soon after the first error, so that related lines still print
    initial begin
        wait (errors + receiver.errors + spi.miso_errors + model_errors > 0);
        #(20000.0);
        finish_run();
    end

    // ------------------------------------------------------------------------
    // Forwarded clock
    // ------------------------------------------------------------------------

    // map_clk is cam_clk forwarded in every mode, BIST included, so each of
    // its rising edges falls at a rising edge of cam_clk. Cells have no delay
    // in these simulations, so the two edges share one time step.
    realtime cam_rise_ns = -1.0;
    int      map_clk_edges = 0;

    always @(posedge cam_clk)
        cam_rise_ns = $realtime;

    always @(posedge map_clk) begin
        map_clk_edges++;
        if ($realtime != cam_rise_ns)
            error($sformatf("map_clk rose at %0.3f ns without a cam_clk edge (last at %0.3f ns)",
                            $realtime, cam_rise_ns));
    end

    // ------------------------------------------------------------------------
    // Outputs while rst_n is low
    // ------------------------------------------------------------------------

    // map_clk runs whenever cam_clk runs, so it is left out
    initial begin
        forever begin
            wait (rst_n === 1'b0);
            #(powered ? OUTPUT_SETTLE_NS : POWER_ON_SETTLE_NS);
            reset_report = 0;
            while (rst_n === 1'b0) begin
                if (!test_mode && !reset_report &&
                    {map_valid, map_data, spi_miso, scan_out} !== '0) begin
                    error($sformatf("outputs not low while rst_n is low: map_valid %b map_data %h spi_miso %b scan_out %b",
                                    map_valid, map_data, spi_miso, scan_out));
                    reset_report = 1;
                end
                #(1.0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Chip reset
    // ------------------------------------------------------------------------

    task automatic assert_reset();
        receiver.discard();
        rst_n = 1'b0;
        reset_asserted = 1;
    endtask

    task automatic release_reset();
        rst_n = 1'b1;
        spi.earliest = $realtime + SPI_IDLE_AFTER_RESET_NS;
        spi.check_miso = 1;
        receiver.enabled = 1;
        macro_checks = !test_mode;
    endtask

    // From power-up, flops whose reset is already low see no edge, and take
    // their reset value only at a clock edge. The first reset is therefore
    // longer, and nothing is judged until it has acted.
    bit powered = 0;

    task automatic chip_reset(input real length_ns = RESET_LENGTH_NS);
        assert_reset();
        #(powered ? length_ns : POWER_ON_RESET_NS);
        release_reset();
        powered = 1;
    endtask

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    task automatic write_reg(input logic [6:0] address, input logic [31:0] data);
        spi.write(address, data);
    endtask

    task automatic read_reg(input logic [6:0] address, output logic [31:0] data);
        spi.read(address, data);
    endtask

    task automatic expect_reg(input logic [6:0] address, input logic [31:0] expected,
                              input string what, input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] value;
        string       problem;

        spi.read(address, value);
        problem = register_mismatch(what, address, value, expected, mask);
        if (problem != "")
            error(problem);
    endtask

    task automatic wait_status(input int position, input bit value, input real timeout_ns,
                               input string what);
        logic [31:0] status;
        realtime     limit;

        limit = $realtime + timeout_ns;
        do
            spi.read(REG_STATUS, status);
        while (status[position] !== value && $realtime < limit);
        if (status[position] !== value)
            error($sformatf("%s: STATUS bit %0d still %b after %0.0f ns (STATUS %s)",
                            what, position, status[position], timeout_ns, hex32(status)));
    endtask

    task automatic expect_refused(input string what);
        expect_reg(REG_ERRORS, REFUSED, {what, ": ERRORS.REFUSED"}, REFUSED);
        write_reg(REG_ERRORS, REFUSED);
    endtask

    // ------------------------------------------------------------------------
    // Setup
    // ------------------------------------------------------------------------

    // Always a write first, then its read-back, so every reset is followed by
    // a write as the first transfer
    task automatic configure(input case_vectors vectors);
        write_reg(REG_CARRIER_FREQ,  vectors.config_word[0]);
        expect_reg(REG_CARRIER_FREQ, vectors.config_word[0], "CARRIER_FREQ", 32'h00FF_FFFF);
        write_reg(REG_CARRIER_PHASE, vectors.config_word[1]);
        write_reg(REG_QUALITY_MIN,   vectors.config_word[2]);
        write_reg(REG_MAP_SHIFT,     vectors.config_word[3]);
        for (int k = 0; k < vectors.taps() / 2; k++)
            write_reg(REG_FIR_COEFF + 7'(k), vectors.coefficient(k));
        expect_reg(REG_CARRIER_PHASE, vectors.config_word[1], "CARRIER_PHASE", 32'h00FF_FFFF);
        expect_reg(REG_QUALITY_MIN,   vectors.config_word[2], "QUALITY_MIN", 32'h0000_00FF);
        expect_reg(REG_MAP_SHIFT,     vectors.config_word[3], "MAP_SHIFT", 32'h0000_0007);
        for (int k = 0; k < vectors.taps() / 2; k++)
            expect_reg(REG_FIR_COEFF + 7'(k), vectors.coefficient(k), $sformatf("FIR_COEFF[%0d]", k));
        expect_reg(REG_ID, ID_PART | vectors.taps(), "ID against the case's tap count");
    endtask

    // A whole line takes 1.3 ms of SPI traffic. Outside the workload run,
    // cam_clk is held low meanwhile, which the camera side must bear and
    // which roughly halves the simulation time of the load.
    bit quiet_loads = 1;

    task automatic load_reference(input case_vectors vectors);
        logic [31:0] words [$];
        bit          stopped;

        foreach (vectors.reference[i])
            words.push_back(vectors.reference[i]);
        stopped = quiet_loads && !camera.request_pending;
        if (stopped)
            stop_cam_clock();
        write_reg(REG_REF_ADDR, 0);
        spi.write_burst(REG_REF_DATA, words);
        if (stopped)
            align_cam_clock(core_period_ns * ($urandom % 100) / 100.0);
        expect_reg(REG_REF_ADDR, 0, "REF_ADDR after a whole reference line");
        expect_reg(REG_STATUS, 32'h1 << REF_VALID, "REF_VALID after a whole reference line",
                   32'h1 << REF_VALID);
    endtask

    // REF_VALID from entry 1,023 alone, for capture whose maps are not checked
    task automatic validate_reference();
        write_reg(REG_REF_ADDR, 1023);
        write_reg(REG_REF_DATA, 32'h0100_0000);
        expect_reg(REG_STATUS, 32'h1 << REF_VALID, "REF_VALID after entry 1,023", 32'h1 << REF_VALID);
    endtask

    task automatic enable_capture();
        write_reg(REG_CONTROL, CAPTURE_EN);
        expect_reg(REG_CONTROL, CAPTURE_EN, "CONTROL after enabling capture");
    endtask

    task automatic setup_case(input case_vectors vectors);
        configure(vectors);
        load_reference(vectors);
        enable_capture();
    endtask

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    task automatic check_frame(input case_vectors vectors, input int frame);
        receiver.expect_frame(vectors, frame);
        camera.send_frame(vectors, frame);
    endtask

    task automatic skip_frame(input case_vectors vectors, input int frame);
        receiver.discard();
        camera.send_frame(vectors, frame);
    endtask

    function automatic real line_time_ns();
        return (LINE_PIXELS + camera.line_blank) * cam_period_ns;
    endfunction

    // On a missing frame the status registers go to the log
    task automatic drain();
        logic [31:0] value;
        int          errors_before;

        errors_before = receiver.errors;
        receiver.wait_drained(DRAIN_LINE_TIMES * line_time_ns());
        if (receiver.errors != errors_before) begin
            foreach (DUMP_REGISTERS[i]) begin
                spi.read(DUMP_REGISTERS[i], value);
                note($sformatf("register 0x%02h reads %s", DUMP_REGISTERS[i], hex32(value)));
            end
        end
    endtask

    task automatic soft_reset(input logic [31:0] bits, input logic [31:0] keep);
        write_reg(REG_CONTROL, keep | bits);
        write_reg(REG_CONTROL, keep);
    endtask

    // Ends a soft reset's recovery: flush done, bus quiet, next frame checked
    task automatic recover_and_check(input case_vectors vectors, input int frame);
        wait_status(FLUSH_BUSY, 1'b0, FLUSH_TIMEOUT_NS, "flush after a soft reset");
        receiver.wait_quiet(2.0 * line_time_ns());
        check_frame(vectors, frame);
        drain();
    endtask

    // ------------------------------------------------------------------------
    // Run: workload
    // ------------------------------------------------------------------------

    // Working parameters changed and restored inside one camera line
    // The pipeline takes its working copies at line starts, so a value that
    // lives only in the middle of a line must not reach the maps.
    task automatic transient_writes(input case_vectors vectors);
        logic [6:0]  address [4];
        logic [31:0] value   [4];
        logic [31:0] change  [4];

        address = '{REG_CARRIER_FREQ, REG_FIR_COEFF, REG_QUALITY_MIN, REG_MAP_SHIFT};
        value   = '{vectors.config_word[0], vectors.config_word[8],
                    vectors.config_word[2], vectors.config_word[3]};
        change  = '{32'h0001_0000, 32'h0000_0064, 32'h0000_0080, 32'h0000_0001};
        for (int k = 0; k < 4; k++) begin
            camera.wait_line(k + 1);
            #(TRANSIENT_WRITE_DELAY_NS);
            write_reg(address[k], value[k] ^ change[k]);
            write_reg(address[k], value[k]);
        end
    endtask

    task automatic run_workload();
        logic [31:0] stall;

        stage = "workload setup";
        quiet_loads = 0;
        camera.line_blank = WORKLOAD_LINE_BLANK;
        chip_reset();
        setup_case(fringe);

        stage = "workload frames";
        #(CAPTURE_SETTLE_NS);
        $display("FIGURE workload_start_ns %0.1f", $realtime);
        check_frame(fringe, 0);
        frame_sent = 1'b0;
        fork
            begin
                check_frame(fringe, 1);
                frame_sent = 1'b1;
            end
        join_none
        transient_writes(fringe);
        wait (frame_sent);
        drain();
        $display("FIGURE workload_end_ns %0.1f", $realtime);

        stage = "workload registers";
        read_reg(REG_LINE_STALL, stall);
        if (stall !== 32'd0)
            error($sformatf("LINE_STALL reads %s with full lines only", hex32(stall)));
        $display("FIGURE line_cycles %0d", LINE_PIXELS + int'(stall[15:0]));
        expect_reg(REG_ERRORS, 0, "ERRORS after the workload");
        expect_reg(REG_FRAME_COUNT, fringe.frames(), "FRAME_COUNT after the workload");
    endtask

    // ------------------------------------------------------------------------
    // Run: throughput
    // ------------------------------------------------------------------------

    task automatic run_throughput();
        logic [31:0] stall;

        stage = "throughput setup";
        set_cam_period(THROUGHPUT_CAM_NS);
        camera.line_blank = THROUGHPUT_LINE_BLANK;
        chip_reset();
        setup_case(edges);

        // Full lines, so the core sets the rate
        stage = "throughput full lines";
        #(CAPTURE_SETTLE_NS);
        check_frame(edges, 1);
        drain();
        read_reg(REG_LINE_STALL, stall);
        if (stall !== 32'd0)
            error($sformatf("LINE_STALL reads %s with full lines only", hex32(stall)));
        $display("FIGURE line_cycles %0d", LINE_PIXELS + int'(stall[15:0]));
        expect_reg(REG_ERRORS, 0, "ERRORS after full lines at 8 ns");

        // A short line, followed by less blanking than its pad pixels take
        stage = "throughput short line";
        camera.short_margin = STALL_LINE_MARGIN;
        check_frame(edges, 0);
        drain();
        read_reg(REG_LINE_STALL, stall);
        note($sformatf("LINE_STALL %0d after a short line", stall));
        if (stall[15:0] == 16'd0)
            error("LINE_STALL is 0 after a short line with less blanking than its pad pixels");
        expect_reg(REG_ERRORS, SHORT_LINE | LONG_LINE, "ERRORS after the short and long lines");
        write_reg(REG_LINE_STALL, 32'hFFFF_FFFF);
        expect_reg(REG_LINE_STALL, 0, "LINE_STALL after a write");
    endtask

    // ------------------------------------------------------------------------
    // Run: spi
    // ------------------------------------------------------------------------

    function automatic logic [31:0] write_mask(logic [6:0] address, int taps);
        case (address)
            REG_CARRIER_FREQ:  return 32'h00FF_FFFF;
            REG_CARRIER_PHASE: return 32'h00FF_FFFF;
            REG_QUALITY_MIN:   return 32'h0000_00FF;
            REG_MAP_SHIFT:     return 32'h0000_0007;
            REG_REF_ADDR:      return 32'h0000_03FF;
            default:           return 32'({address} - {REG_FIR_COEFF}) < taps / 2 ? 32'h0000_3FFF : 32'h0;
        endcase
    endfunction

    task automatic check_reset_values(input int taps, input string what);
        expect_reg(REG_ID,            ID_PART | taps, {what, ": ID"});
        expect_reg(REG_CONTROL,       0, {what, ": CONTROL"});
        expect_reg(REG_STATUS,        32'h1 << CAMERA_IDLE, {what, ": STATUS"});
        expect_reg(REG_ERRORS,        0, {what, ": ERRORS"});
        expect_reg(REG_CARRIER_FREQ,  0, {what, ": CARRIER_FREQ"});
        expect_reg(REG_CARRIER_PHASE, 0, {what, ": CARRIER_PHASE"});
        expect_reg(REG_QUALITY_MIN,   32'h10, {what, ": QUALITY_MIN"});
        expect_reg(REG_MAP_SHIFT,     0, {what, ": MAP_SHIFT"});
        expect_reg(REG_REF_ADDR,      0, {what, ": REF_ADDR"});
        expect_reg(REG_LINE_STALL,    0, {what, ": LINE_STALL"});
        expect_reg(REG_FRAME_COUNT,   0, {what, ": FRAME_COUNT"});
        expect_reg(REG_BIST_CONTROL,  0, {what, ": BIST_CONTROL"});
        expect_reg(REG_BIST_RESULT,   0, {what, ": BIST_RESULT"});
        for (int k = 0; k < taps / 2; k++)
            expect_reg(REG_FIR_COEFF + 7'(k), fir_reset_value(taps), $sformatf("%s: FIR_COEFF[%0d]", what, k));
    endtask

    function automatic logic [31:0] sweep_entry(int step);
        return {16'(step), 16'hC0DE ^ 16'(step * 7919)};
    endfunction

    task automatic run_spi();
        int          taps;
        int          steps;
        int          wrong;
        logic [31:0] value;
        logic [31:0] mask;
        logic [31:0] previous;
        logic [31:0] words [$];
        logic [6:0]  unlisted [$];

        taps = random_case.taps();

        // Reset values, the first transfers being reads
        stage = "spi reset values";
        chip_reset();
        check_reset_values(taps, "after rst_n");

        // The first transfer after rst_n is a write
        stage = "spi first write";
        chip_reset();
        value = $urandom;
        write_reg(REG_CARRIER_PHASE, value);
        expect_reg(REG_CARRIER_PHASE, value, "first write after rst_n", 32'h00FF_FFFF);

        // Read-write registers and their widths
        stage = "spi read-write";
        steps = $rtoi($ceil(core_period_ns / SPI_START_STEP_NS));
        for (int address = int'(REG_CARRIER_FREQ); address < int'(REG_FIR_COEFF) + taps / 2; address++) begin
            mask = write_mask(7'(address), taps);
            if (mask == 0)
                continue;
            spi.align_ns = SPI_START_STEP_NS * (address % steps);
            write_reg(7'(address), 32'hFFFF_FFFF);
            expect_reg(7'(address), mask, $sformatf("0x%02h after all ones", address));
            value = $urandom;
            write_reg(7'(address), value);
            expect_reg(7'(address), value & mask, $sformatf("0x%02h after %s", address, hex32(value)));
            write_reg(7'(address), 0);
            expect_reg(7'(address), 0, $sformatf("0x%02h after zero", address));
        end
        spi.align_ns = -1.0;

        // CONTROL, and its refusal without a reference
        stage = "spi control";
        write_reg(REG_CONTROL, CORE_RESET);
        expect_reg(REG_CONTROL, CORE_RESET, "CONTROL.CORE_RESET");
        write_reg(REG_CONTROL, CAMERA_RESET);
        expect_reg(REG_CONTROL, CAMERA_RESET, "CONTROL.CAMERA_RESET");
        write_reg(REG_CONTROL, 32'hFFFF_FFF8);
        expect_reg(REG_CONTROL, 0, "CONTROL after writing unlisted bits");
        wait_status(FLUSH_BUSY, 1'b0, FLUSH_TIMEOUT_NS, "flush after the soft resets");
        expect_reg(REG_ERRORS, 0, "ERRORS ahead of a refused write");
        write_reg(REG_CONTROL, CAPTURE_EN | CORE_RESET);
        expect_reg(REG_CONTROL, 0, "CONTROL after CAPTURE_EN without a reference");
        expect_reg(REG_STATUS, 0, "FLUSH_BUSY after a refused soft reset", 32'h1 << FLUSH_BUSY);

        // Sticky flags clear on a one only
        stage = "spi errors";
        expect_reg(REG_ERRORS, REFUSED, "ERRORS after a refused write");
        write_reg(REG_ERRORS, 0);
        expect_reg(REG_ERRORS, REFUSED, "ERRORS after writing 0");
        write_reg(REG_ERRORS, ~REFUSED);
        expect_reg(REG_ERRORS, REFUSED, "ERRORS after writing ones to the other flags");
        write_reg(REG_ERRORS, REFUSED);
        expect_reg(REG_ERRORS, 0, "ERRORS after writing 1 to REFUSED");

        // Read-only registers
        stage = "spi read-only";
        read_reg(REG_ID, previous);
        write_reg(REG_ID, ~previous);
        expect_reg(REG_ID, previous, "ID after a write");
        read_reg(REG_STATUS, previous);
        write_reg(REG_STATUS, 32'hFFFF_FFFF);
        expect_reg(REG_STATUS, previous, "STATUS after a write");
        write_reg(REG_FRAME_COUNT, 32'hFFFF_FFFF);
        expect_reg(REG_FRAME_COUNT, 0, "FRAME_COUNT after a write");
        write_reg(REG_BIST_RESULT, 32'hFFFF_FFFF);
        expect_reg(REG_BIST_RESULT, 0, "BIST_RESULT after a write");
        write_reg(REG_LINE_STALL, 32'hFFFF_FFFF);
        expect_reg(REG_LINE_STALL, 0, "LINE_STALL after a write");
        write_reg(REG_BIST_CONTROL, 0);
        expect_reg(REG_BIST_CONTROL, 0, "BIST_CONTROL");
        expect_reg(REG_STATUS, 0, "STATUS after writing 0 to BIST_CONTROL",
                   32'h1 << BIST_BUSY | 32'h1 << BIST_DONE);

        // Unlisted addresses read 0 and ignore writes, tried at the edges of the map
        stage = "spi unlisted";
        unlisted = '{7'h0E, 7'h0F, 7'h17, 7'h18, 7'h1F, 7'h20, 7'h3F, 7'h40, 7'h55, 7'h7F};
        unlisted.push_front(REG_FIR_COEFF + 7'(taps / 2));
        foreach (unlisted[i]) begin
            write_reg(unlisted[i], $urandom | 32'h1);
            expect_reg(unlisted[i], 0, $sformatf("unlisted address 0x%02h", unlisted[i]));
        end
        expect_reg(REG_ERRORS, 0, "ERRORS after the unlisted addresses");

        // Bursts on one address
        stage = "spi bursts";
        words = '{32'h0012_3456, 32'h00AB_CDEF, 32'h0055_AA33};
        spi.write_burst(REG_CARRIER_FREQ, words);
        expect_reg(REG_CARRIER_FREQ, words[2], "CARRIER_FREQ after a burst of three");
        spi.read_burst(REG_CARRIER_FREQ, 3, words);
        foreach (words[i])
            if (words[i] !== 32'h0055_AA33)
                error($sformatf("word %0d of a burst read of CARRIER_FREQ is %s", i, hex32(words[i])));

        // Transfers cut by spi_cs_n
        stage = "spi aborts";
        write_reg(REG_CARRIER_PHASE, 32'h0011_2233);
        spi.abort(REG_CARRIER_PHASE, 1'b0, 8 + 20);
        expect_reg(REG_CARRIER_PHASE, 32'h0011_2233, "CARRIER_PHASE after a write cut after 20 data bits");
        spi.abort(REG_CARRIER_PHASE, 1'b0, 8 + 31);
        expect_reg(REG_CARRIER_PHASE, 32'h0011_2233, "CARRIER_PHASE after a write cut after 31 data bits");
        spi.abort(REG_CARRIER_PHASE, 1'b0, 5);
        expect_reg(REG_CARRIER_PHASE, 32'h0011_2233, "CARRIER_PHASE after a command cut after 5 bits");
        write_reg(REG_REF_ADDR, 100);
        spi.abort(REG_REF_DATA, 1'b0, 8 + 31);
        expect_reg(REG_REF_ADDR, 100, "REF_ADDR after a REF_DATA write cut after 31 bits");
        spi.abort(REG_REF_DATA, 1'b0, 8 + 32 + 10);
        expect_reg(REG_REF_ADDR, 101, "REF_ADDR after one whole and one cut REF_DATA word");
        spi.abort(REG_REF_DATA, 1'b1, 8);
        expect_reg(REG_REF_ADDR, 101, "REF_ADDR after a read cut ahead of its first dummy bit");
        spi.abort(REG_REF_DATA, 1'b1, 9);
        expect_reg(REG_REF_ADDR, 102, "REF_ADDR after a read cut after its first dummy bit");
        spi.abort(REG_REF_DATA, 1'b1, 8 + 40 + 3);
        expect_reg(REG_REF_ADDR, 104, "REF_ADDR after a read burst cut in its second word");

        // spi_cs_n 20 ns after the last edge, with the start stepped over a core period
        stage = "spi chip select after the last edge";
        write_reg(REG_REF_ADDR, 0);
        for (int step = 0; step < steps; step++) begin
            spi.align_ns = SPI_START_STEP_NS * step;
            write_reg(REG_REF_DATA, sweep_entry(step));
            spi.align_ns = SPI_START_STEP_NS * ((step + steps / 2) % steps);
            expect_reg(REG_REF_ADDR, step + 1,
                       $sformatf("REF_ADDR after a write started %0.1f ns after clk_core", SPI_START_STEP_NS * step));
        end
        spi.align_ns = -1.0;
        write_reg(REG_REF_ADDR, 0);
        spi.read_burst(REG_REF_DATA, steps, words);
        foreach (words[step])
            if (words[step] !== sweep_entry(step))
                error($sformatf("reference entry %0d reads %s, written %s", step, hex32(words[step]),
                                hex32(sweep_entry(step))));
        expect_reg(REG_STATUS, 0, "REF_VALID ahead of entry 1,023", 32'h1 << REF_VALID);

        // Whole reference line, one stepped write per entry, then read back
        stage = "spi reference line";
        stop_cam_clock();
        write_reg(REG_REF_ADDR, 0);
        for (int entry = 0; entry < REF_ENTRIES; entry++) begin
            spi.align_ns = SPI_START_STEP_NS * (entry % steps);
            write_reg(REG_REF_DATA, random_case.reference[entry]);
        end
        spi.align_ns = -1.0;
        expect_reg(REG_REF_ADDR, 0, "REF_ADDR after 1,024 entries");
        expect_reg(REG_STATUS, 32'h1 << REF_VALID, "REF_VALID after 1,024 entries", 32'h1 << REF_VALID);
        spi.read_burst(REG_REF_DATA, REF_ENTRIES, words);
        wrong = 0;
        foreach (words[entry])
            if (words[entry] !== random_case.reference[entry]) begin
                wrong++;
                if (wrong <= 4)
                    error($sformatf("reference entry %0d reads %s, written %s", entry,
                                    hex32(words[entry]), hex32(random_case.reference[entry])));
            end
        expect_reg(REG_REF_ADDR, 0, "REF_ADDR after reading 1,024 entries");
        align_cam_clock(1.0);

        // Capture with the random case
        stage = "spi frame";
        configure(random_case);
        enable_capture();
        #(CAPTURE_SETTLE_NS);
        check_frame(random_case, 0);
        drain();
        expect_reg(REG_FRAME_COUNT, 1, "FRAME_COUNT after one frame");

        // rst_n clears every register, and the first transfer is a write
        stage = "spi second reset";
        chip_reset();
        write_reg(REG_CARRIER_FREQ, 32'h0000_0001);
        expect_reg(REG_CARRIER_FREQ, 32'h0000_0001, "first write after the second rst_n");
        write_reg(REG_CARRIER_FREQ, 0);
        check_reset_values(taps, "after the second rst_n");
    endtask

    // ------------------------------------------------------------------------
    // Run: resets
    // ------------------------------------------------------------------------

    // Time of a pixel of `line`, counted from the start of line `from`
    function automatic real pixel_offset_ns(int from, int line, int pixel);
        return ((line - from) * (LINE_PIXELS + camera.line_blank) + pixel) * cam_period_ns;
    endfunction

    // A write's 32nd data bit is sampled this long after spi_cs_n falls
    function automatic real write_lead_ns();
        return SPI_PERIOD_NS / 2.0 + 39.0 * SPI_PERIOD_NS;
    endfunction

    // Soft resets that found a result on the map bus
    int resets_on_busy_bus = 0;

    // A soft reset at its least length, two writes in a row, timed so that
    // the first takes effect at a pixel of a line. The frame ends with that line.
    task automatic soft_reset_in_frame(input logic [31:0] bits, input int line, input int pixel);
        realtime target;

        camera.stop_after_line = line;
        receiver.expect_frame(fringe, 0);
        frame_sent = 1'b0;
        fork
            begin
                camera.send_frame(fringe, 0);
                frame_sent = 1'b1;
            end
        join_none
        camera.wait_line(line - 1);
        target = camera.line_time + pixel_offset_ns(line - 1, line, pixel) - write_lead_ns();
        if (target > $realtime)
            #(target - $realtime);
        receiver.discard();
        write_reg(REG_CONTROL, CAPTURE_EN | bits);
        if (map_valid === 1'b1)
            resets_on_busy_bus++;
        write_reg(REG_CONTROL, CAPTURE_EN);
        expect_reg(REG_CONTROL, CAPTURE_EN, "CONTROL right after a soft reset");
        wait (frame_sent);
        camera.stop_after_line = -1;
    endtask

    // rst_n, spi_cs_n and both soft resets together, from wherever the chip is
    task automatic all_resets(input int step, input logic [31:0] burst [$]);
        int          start_words;
        logic [31:0] value;

        validate_reference();
        write_reg(REG_CONTROL, CAPTURE_EN);
        #(1000.0 + ($urandom % 20000));
        write_reg(REG_CONTROL, CAPTURE_EN | CORE_RESET | CAMERA_RESET);
        fork
            spi.write_burst(REG_REF_DATA, burst);
        join_none
        #(SOFT_RESET_LENGTH_NS + ($urandom % 1200));
        assert_reset();
        spi.cut = 1;
        align_cam_clock(CLOCK_PHASE_STEP_NS * step);
        #(RESET_LENGTH_NS);
        @(posedge cam_clk);
        #(RELEASE_STEP_NS * step);
        release_reset();
        start_words = receiver.words_discarded;
        wait (!spi.busy);
        spi.cut = 0;

        value = $urandom & 32'h00FF_FFFF;
        write_reg(REG_CARRIER_FREQ, value);
        expect_reg(REG_CARRIER_FREQ, value, "first write after all resets");
        expect_reg(REG_CONTROL, 0, "CONTROL after all resets");
        expect_reg(REG_ERRORS, 0, "ERRORS after all resets");
        expect_reg(REG_STATUS, 0, "STATUS after all resets",
                   32'h1 << REF_VALID | 32'h1 << BIST_BUSY | 32'h1 << BIST_DONE | 32'h1 << FLUSH_BUSY);
        soft_reset(CORE_RESET, 0);
        wait_status(FLUSH_BUSY, 1'b0, FLUSH_TIMEOUT_NS, "core flush after all resets");
        soft_reset(CAMERA_RESET, 0);
        wait_status(FLUSH_BUSY, 1'b0, FLUSH_TIMEOUT_NS, "camera flush after all resets");
        if (receiver.words_discarded != start_words)
            error("map words came out after rst_n, with capture disabled");
    endtask

    // A camera soft reset set and cleared while cam_clk is stopped clears the
    // camera side, which leaves its clear on the third edge after the restart.
    // A frame whose cam_fval is first sampled high on that edge was already
    // running and is dropped whole. One that starts an edge later is taken.
    task automatic frame_after_restart(input int first_high_edge, input int frame, input bit taken);
        int start_words;

        wait (!camera.request_pending);
        stop_cam_clock();
        #((CLOCK_STOP_CORE_CYCLES + 8) * core_period_ns);
        soft_reset(CAMERA_RESET, CAPTURE_EN);
        wait_status(FLUSH_BUSY, 1'b0, FLUSH_TIMEOUT_NS, "flush with cam_clk stopped");

        // The camera's first launch follows the next edge and is sampled at the one after
        camera.present(1'b0, 1'b0, 12'd0);
        start_words = receiver.words_discarded;
        cam_enable = 1;
        #(1.0);
        repeat (first_high_edge - 3) begin
            @(posedge cam_clk);
            #(1.0);
        end
        if (taken)
            check_frame(fringe, frame);
        else
            skip_frame(fringe, frame);
        drain();
        if (!taken) begin
            #(DRAIN_LINE_TIMES * line_time_ns());
            if (receiver.words_discarded != start_words)
                error($sformatf("%0d map words from a frame already running when the camera side left its clear",
                                receiver.words_discarded - start_words));
        end
    endtask

    // cam_clk restarts into a camera soft reset that was set while it was
    // stopped, with a line on the pins from the first edge. The bit is cleared
    // release_ns after the restart, so the flush request falls at a point
    // that moves across the camera side's clear release.
    task automatic restart_in_soft_reset(input real release_ns);
        stop_cam_clock();
        #((CLOCK_STOP_CORE_CYCLES + 8) * core_period_ns);
        write_reg(REG_CONTROL, CAPTURE_EN | CAMERA_RESET);
        expect_reg(REG_STATUS, 32'h1 << CAMERA_CLOCK_STOPPED | 32'h1 << FLUSH_BUSY,
                   "STATUS with the soft reset held and cam_clk stopped",
                   32'h1 << CAMERA_CLOCK_STOPPED | 32'h1 << FLUSH_BUSY);

        camera.present(1'b1, 1'b1, 12'hA5A);
        camera.front_porch = 0;
        camera.stop_after_line = 0;
        frame_sent = 1'b0;
        fork
            begin
                camera.send_frame(fringe, 0);
                frame_sent = 1'b1;
            end
        join_none

        fork
            write_reg(REG_CONTROL, CAPTURE_EN);
        join_none
        wait (spi_cs_n === 1'b0);
        #(write_lead_ns() - release_ns);
        cam_enable = 1;

        wait_status(FLUSH_BUSY, 1'b0, FLUSH_TIMEOUT_NS, "flush after cam_clk restarted");
        expect_reg(REG_STATUS, 32'h1 << CAMERA_IDLE, "CAMERA_IDLE during the line that was on the pins",
                   32'h1 << CAMERA_IDLE | 32'h1 << CAMERA_CLOCK_STOPPED);
        wait (frame_sent);
        camera.front_porch = FRAME_FRONT_PORCH;
        camera.stop_after_line = -1;
    endtask

    task automatic run_resets();
        logic [31:0] data [$];
        logic [31:0] value;
        logic [31:0] frames;
        int          start_words;

        // Capture runs on a reference of one entry, so its maps are not checked
        stage = "resets setup";
        chip_reset();
        configure(fringe);
        receiver.discard();

        // All resets together, released across a camera period
        fork
            camera.stream(fringe);
        join_none
        for (int step = 0; step < 10; step++) begin
            stage = $sformatf("resets together, released %0d ns after cam_clk", step);
            all_resets(step, '{32'h1111_1111, 32'h2222_2222});
        end
        camera.stop_stream = 1;
        wait (!camera.streaming);

        // rst_n alone in mid-frame, with capture on and a read burst in flight
        stage = "resets rst_n alone";
        validate_reference();
        enable_capture();
        #(CAPTURE_SETTLE_NS);
        frame_sent = 1'b0;
        fork
            begin
                camera.send_frame(fringe, 0);
                frame_sent = 1'b1;
            end
        join_none
        camera.wait_line(5);
        #(300.0 * cam_period_ns);
        fork
            spi.read_burst(REG_REF_DATA, 4, data);
        join_none
        #(700.0);
        assert_reset();
        spi.cut = 1;
        #(RESET_LENGTH_NS);
        release_reset();
        start_words = receiver.words_discarded;
        wait (!spi.busy);
        spi.cut = 0;
        value = $urandom & 32'h00FF_FFFF;
        write_reg(REG_CARRIER_PHASE, value);
        expect_reg(REG_CARRIER_PHASE, value, "first write after rst_n in mid-frame");
        expect_reg(REG_CONTROL, 0, "CONTROL after rst_n");
        expect_reg(REG_STATUS, 0, "REF_VALID after rst_n", 32'h1 << REF_VALID);

        // Capture is enabled again ahead of the frame's last line, which must
        // still be dropped, so the core's first line after rst_n opens a frame
        validate_reference();
        enable_capture();
        if (camera.frame_line >= fringe.frame_line_count[0] - 1)
            error("capture was enabled after the last line of the frame had begun");
        expect_reg(REG_QUALITY_MIN, 32'h10, "QUALITY_MIN after rst_n");
        wait (frame_sent);
        if (receiver.words_discarded != start_words)
            error("map words came out after rst_n from the frame it cut");

        stage = "resets frame starting as the camera side leaves its clear";
        camera.stop_after_line = 5;
        frame_after_restart(RESTART_CLEAR_EDGES + 1, 0, 1'b0);
        camera.stop_after_line = -1;

        // Pixels on the pins while the flush has not yet reached the camera
        // side must never be written. Both FIFOs are then empty, which BIST
        // needs for its start.
        stage = "resets cam_clk restarted in a soft reset";
        start_words = receiver.words_discarded;
        read_reg(REG_FRAME_COUNT, frames);
        for (int point = 0; point < RESTART_POINTS; point++)
            restart_in_soft_reset(RESTART_STEP_NS * point);
        #(DRAIN_LINE_TIMES * line_time_ns());
        if (receiver.words_discarded != start_words)
            error($sformatf("%0d map words after cam_clk restarted in soft resets",
                            receiver.words_discarded - start_words));
        expect_reg(REG_FRAME_COUNT, frames, "FRAME_COUNT after cam_clk restarted in soft resets");
        expect_reg(REG_ERRORS, 0, "ERRORS after cam_clk restarted in soft resets");
        write_reg(REG_CONTROL, 0);
        write_reg(REG_BIST_CONTROL, BIST_START);
        expect_reg(REG_ERRORS, 0, "ERRORS after a BIST start that needs both FIFOs empty");
        bist_to_end("BIST after cam_clk restarted in soft resets", 0);

        stage = "resets frame starting an edge after the camera side leaves its clear";
        setup_case(fringe);
        frame_after_restart(RESTART_CLEAR_EDGES + 2, 1, 1'b1);

        // Each soft reset alone, with a transfer right after it
        stage = "resets CORE_RESET alone";
        soft_reset_in_frame(CORE_RESET, 5, 400);
        recover_and_check(fringe, 1);
        stage = "resets CAMERA_RESET alone";
        soft_reset_in_frame(CAMERA_RESET, 5, 700);
        recover_and_check(fringe, 1);

        // spi_cs_n raised inside a word, in a frame checked whole
        stage = "resets spi_cs_n alone";
        receiver.expect_frame(fringe, 0);
        frame_sent = 1'b0;
        fork
            begin
                camera.send_frame(fringe, 0);
                frame_sent = 1'b1;
            end
        join_none
        camera.wait_line(4);
        write_reg(REG_REF_ADDR, 300);
        spi.abort(REG_REF_ADDR, 1'b0, 8 + 17);
        write_reg(REG_REF_ADDR, 301);
        expect_reg(REG_REF_ADDR, 301, "REF_ADDR written right after a cut write");
        spi.abort(REG_REF_DATA, 1'b1, 8 + 4);
        expect_reg(REG_REF_ADDR, 302, "REF_ADDR after a read cut in its dummy bits");
        spi.write_burst(REG_REF_ADDR, '{32'd303, 32'd999}, 8 + 32 + 5);
        expect_reg(REG_REF_ADDR, 303, "REF_ADDR after a burst cut in its second word");
        wait (frame_sent);
        drain();
        expect_reg(REG_ERRORS, 0, "ERRORS after the resets");
    endtask

    // ------------------------------------------------------------------------
    // Run: soft_sweep
    // ------------------------------------------------------------------------

    task automatic run_soft_sweep();
        int points [$];
        int span;
        int stride;

        stage = "soft_sweep setup";
        chip_reset();
        setup_case(fringe);
        #(CAPTURE_SETTLE_NS);

        // Line 4 carries the first row of results, so most points meet a
        // result on the bus. The two resets take points half a stride apart.
        span = LINE_PIXELS + camera.line_blank;
        stride = span / SOFT_SWEEP_POINTS;
        for (int pixel = 3; pixel < span; pixel += stride)
            points.push_back(pixel);
        repeat (SOFT_SWEEP_RANDOM_POINTS)
            points.push_back($urandom % span);

        foreach (points[i]) begin
            stage = $sformatf("soft_sweep CORE_RESET at pixel %0d of line 4", points[i]);
            soft_reset_in_frame(CORE_RESET, 4, points[i]);
            recover_and_check(fringe, 1);
            stage = $sformatf("soft_sweep CAMERA_RESET at pixel %0d of line 4", (points[i] + stride / 2) % span);
            soft_reset_in_frame(CAMERA_RESET, 4, (points[i] + stride / 2) % span);
            recover_and_check(fringe, 1);
        end
        expect_reg(REG_ERRORS, 0, "ERRORS after the soft resets");
        note($sformatf("%0d of %0d soft resets met a result on the map bus",
                       resets_on_busy_bus, 2 * points.size()));
        if (resets_on_busy_bus == 0)
            error("no soft reset met a result on the map bus");
    endtask

    // ------------------------------------------------------------------------
    // Run: edges
    // ------------------------------------------------------------------------

    // The depth case: four whole lines, two one-pixel lines, a short line,
    // and four whole lines. The second one-pixel line starts two camera
    // cycles after the first, so that its first word waits at the FIFO's
    // head while the core pads the first; the short line starts 20 cycles
    // later, when the head is held, and the next whole line once the core
    // has padded all three.
    localparam int DEPTH_FIRST_AT  = 4;
    localparam int DEPTH_HEAD_GAP  = 2;
    localparam int DEPTH_SHORT_GAP = 20;
    localparam int DEPTH_DRAIN_GAP = 2400;

    task automatic run_edges();
        int          gaps;
        int          start_words;
        case_vectors depth;

        stage = "edges setup";
        chip_reset();
        setup_case(edges);
        #(CAPTURE_SETTLE_NS);

        // Line blanking from 1 to 40 cycles over the lines, and a missing line
        stage = "edges blanking sweep";
        gaps = 0;
        for (int pass = 0; pass < 2; pass++)
            for (int frame = 0; frame < edges.frames(); frame++)
                gaps += edges.frame_line_count[frame] - 1;
        for (int gap = 0; gap < gaps; gap++)
            camera.blank_schedule.push_back(gap < 8 ? gap + 1 : 8 + (gap - 7) * 32 / (gaps - 8));
        for (int pass = 0; pass < 2; pass++) begin
            camera.missing_after = pass == 1 ? 2 : -1;
            for (int frame = 0; frame < edges.frames(); frame++)
                check_frame(edges, frame);
        end
        camera.missing_after = -1;
        drain();

        stage = "edges flags";
        expect_reg(REG_ERRORS, SHORT_LINE | LONG_LINE, "ERRORS after short and long lines");
        write_reg(REG_ERRORS, SHORT_LINE | LONG_LINE);
        expect_reg(REG_ERRORS, 0, "ERRORS after clearing");

        // A camera faster than the core fills the pixel FIFO inside each line.
        // The blanking lets the core finish each line first, so every line
        // still counts and the frame keeps its number of results.
        stage = "edges pixel overflow";
        set_cam_period(OVERFLOW_CAM_NS);
        camera.line_blank = OVERFLOW_LINE_BLANK;
        start_words = receiver.words_discarded;
        skip_frame(edges, 1);
        receiver.wait_quiet(line_time_ns());
        if (receiver.words_discarded - start_words != edges.frame_map_count[1])
            error($sformatf("%0d map words from a frame of overflowed lines, expected %0d",
                            receiver.words_discarded - start_words, edges.frame_map_count[1]));
        expect_reg(REG_ERRORS, PIXEL_OVERFLOW | SHORT_LINE, "ERRORS after overflowed lines",
                   PIXEL_OVERFLOW | SHORT_LINE | LONG_LINE | MAP_OVERFLOW);
        write_reg(REG_ERRORS, 32'h1F);

        stage = "edges after overflow";
        set_cam_period(CAM_PERIOD_NS);
        camera.line_blank = DEFAULT_LINE_BLANK;
        for (int frame = 0; frame < edges.frames(); frame++)
            check_frame(edges, frame);
        drain();
        expect_reg(REG_ERRORS, SHORT_LINE | LONG_LINE, "ERRORS after the frames that follow");

        // The pixel FIFO holds 259 words (interface, section 4), and it
        // takes them while its head is held. While the core pads the first
        // one-pixel line, the second one's first word and marker and the
        // short line's 257 pixels all fit. In the second frame the short
        // line's 258th pixel finds the FIFO full: it is dropped with
        // ERRORS.PIXEL_OVERFLOW, and the line is completed from its first
        // 257 pixels, which the case's expected maps hold.
        stage = "edges pixel FIFO depth";
        depth = load_case("depth");
        if (depth.config_word != edges.config_word || depth.reference != edges.reference)
            error("the depth case's configuration or reference differs from edges'");
        write_reg(REG_ERRORS, 32'h1F);
        camera.short_margin = -LINE_PIXELS;
        for (int frame = 0; frame < depth.frames(); frame++) begin
            for (int line = 0; line < depth.frame_line_count[frame] - 1; line++)
                camera.blank_schedule.push_back(line == DEPTH_FIRST_AT     ? DEPTH_HEAD_GAP :
                                                line == DEPTH_FIRST_AT + 1 ? DEPTH_SHORT_GAP :
                                                line == DEPTH_FIRST_AT + 2 ? DEPTH_DRAIN_GAP :
                                                                             DEFAULT_LINE_BLANK);
            check_frame(depth, frame);
            drain();
            expect_reg(REG_ERRORS, frame == 0 ? SHORT_LINE : PIXEL_OVERFLOW | SHORT_LINE,
                       frame == 0 ? "ERRORS after a short line that fills the pixel FIFO"
                                  : "ERRORS after a short line one pixel over the pixel FIFO's depth");
            write_reg(REG_ERRORS, 32'h1F);
        end
        camera.short_margin = SHORT_LINE_MARGIN;
    endtask

    // ------------------------------------------------------------------------
    // Run: bist
    // ------------------------------------------------------------------------

    task automatic bist_to_end(input string what, input logic [31:0] result);
        wait_status(BIST_DONE, 1'b1, BIST_TIMEOUT_CYCLES * core_period_ns, what);
        expect_reg(REG_STATUS, 32'h1 << BIST_DONE, {what, ": STATUS at the end"},
                   32'h1 << REF_VALID | 32'h1 << BIST_BUSY | 32'h1 << BIST_DONE | 32'h1 << BIST_ABORTED);
        expect_reg(REG_BIST_RESULT, result, {what, ": BIST_RESULT"});
    endtask

    task automatic run_bist();
        int start_words;
        int lines;

        stage = "bist setup";
        chip_reset();
        configure(fringe);
        validate_reference();
        enable_capture();
        #(CAPTURE_SETTLE_NS);

        // A start during capture is refused
        // The frame is long, so the map FIFO wraps many times and the next
        // start meets it empty away from its first word.
        stage = "bist start during capture";
        receiver.discard();
        start_words = receiver.words_discarded;
        camera.extra_lines = BIST_EXTRA_LINES;
        frame_sent = 1'b0;
        fork
            begin
                camera.send_frame(fringe, 0);
                frame_sent = 1'b1;
            end
        join_none
        camera.wait_line(2);
        write_reg(REG_BIST_CONTROL, BIST_START);
        expect_reg(REG_STATUS, 32'h1 << REF_VALID, "STATUS after a BIST start during capture",
                   32'h1 << REF_VALID | 32'h1 << BIST_BUSY | 32'h1 << BIST_DONE);
        expect_refused("BIST start during capture");
        wait (frame_sent);
        camera.extra_lines = 0;
        receiver.wait_quiet(line_time_ns());
        lines = fringe.frame_line_count[0] + BIST_EXTRA_LINES;
        if (receiver.words_discarded - start_words != ROW_RESULTS * ((lines - 3) / 2))
            error($sformatf("%0d map words from a frame of %0d lines, expected %0d",
                            receiver.words_discarded - start_words, lines, ROW_RESULTS * ((lines - 3) / 2)));

        // A passing BIST with the camera streaming, and host writes refused.
        // Each start lands between frames, where the camera side is idle
        // under any reading of the term.
        stage = "bist with the camera streaming";
        write_reg(REG_CONTROL, 0);
        write_reg(REG_REF_ADDR, 17);
        camera.frame_blank = BIST_FRAME_BLANK;
        fork
            camera.stream(fringe);
        join_none
        @(camera.frame_ended);
        expect_reg(REG_STATUS, 32'h1 << CAMERA_IDLE, "CAMERA_IDLE between frames", 32'h1 << CAMERA_IDLE);
        write_reg(REG_BIST_CONTROL, BIST_START);
        expect_reg(REG_STATUS, 32'h1 << BIST_BUSY, "BIST_BUSY after the start",
                   32'h1 << BIST_BUSY | 32'h1 << BIST_DONE);
        expect_reg(REG_ERRORS, 0, "ERRORS after an accepted BIST start");
        write_reg(REG_CONTROL, CAPTURE_EN);
        expect_refused("CAPTURE_EN during BIST");
        write_reg(REG_CONTROL, CORE_RESET);
        expect_refused("CORE_RESET during BIST");
        write_reg(REG_CONTROL, CAMERA_RESET);
        expect_refused("CAMERA_RESET during BIST");
        expect_reg(REG_CONTROL, 0, "CONTROL after refused writes during BIST");
        expect_reg(REG_STATUS, 0, "FLUSH_BUSY after refused soft resets", 32'h1 << FLUSH_BUSY);
        write_reg(REG_REF_DATA, 32'hDEAD_BEEF);
        expect_refused("REF_DATA write during BIST");
        expect_reg(REG_REF_DATA, 0, "REF_DATA read during BIST");
        expect_refused("REF_DATA read during BIST");
        expect_reg(REG_REF_ADDR, 17, "REF_ADDR after refused REF_DATA accesses");
        write_reg(REG_BIST_CONTROL, BIST_START);
        expect_refused("second BIST start");
        bist_to_end("BIST with the camera streaming", 0);
        expect_reg(REG_ERRORS, 0, "ERRORS after BIST");

        // Capture waits for a new reference
        stage = "bist capture after BIST";
        write_reg(REG_CONTROL, CAPTURE_EN);
        expect_reg(REG_CONTROL, 0, "CONTROL after CAPTURE_EN with the reference cleared by BIST");
        expect_refused("CAPTURE_EN after BIST");

        // Abort
        stage = "bist abort";
        @(camera.frame_ended);
        write_reg(REG_BIST_CONTROL, BIST_START);
        #(BIST_ABORT_CYCLES * core_period_ns);
        expect_reg(REG_STATUS, 32'h1 << BIST_BUSY, "BIST_BUSY ahead of the abort",
                   32'h1 << BIST_BUSY | 32'h1 << BIST_DONE);
        write_reg(REG_BIST_CONTROL, BIST_ABORT);
        wait_status(BIST_DONE, 1'b1, 2000.0, "BIST_DONE after an abort");
        expect_reg(REG_STATUS, 32'h1 << BIST_DONE | 32'h1 << BIST_ABORTED, "STATUS after an abort",
                   32'h1 << REF_VALID | 32'h1 << BIST_BUSY | 32'h1 << BIST_DONE | 32'h1 << BIST_ABORTED);
        camera.stop_stream = 1;
        wait (!camera.streaming);
        camera.frame_blank = FRAME_BLANK;

        // cam_clk held low
        stage = "bist with cam_clk stopped";
        stop_cam_clock();
        #((CLOCK_STOP_CORE_CYCLES + 8) * core_period_ns);
        expect_reg(REG_STATUS, 32'h1 << CAMERA_CLOCK_STOPPED, "CAMERA_CLOCK_STOPPED",
                   32'h1 << CAMERA_CLOCK_STOPPED);
        write_reg(REG_BIST_CONTROL, BIST_START);
        expect_reg(REG_STATUS, 32'h1 << BIST_BUSY, "BIST_BUSY with cam_clk stopped",
                   32'h1 << BIST_BUSY | 32'h1 << BIST_DONE);
        bist_to_end("BIST with cam_clk stopped", 0);
        align_cam_clock(3.0);
        #(100.0 * cam_period_ns);
        expect_reg(REG_STATUS, 0, "CAMERA_CLOCK_STOPPED after cam_clk restarts",
                   32'h1 << CAMERA_CLOCK_STOPPED);

        // cam_clk at exactly three core periods
        // The two clocks then keep one phase relation through the whole clock
        // switch, with no drift to help its handshake settle.
        stage = "bist with cam_clk at three core periods";
        set_cam_period(3.0 * core_period_ns);
        align_cam_clock(RATIO_CAM_PHASE_NS);
        #(20.0 * cam_period_ns);
        write_reg(REG_BIST_CONTROL, BIST_START);
        #(BIST_LEAST_CYCLES * core_period_ns);
        expect_reg(REG_STATUS, 32'h1 << BIST_BUSY, "BIST_BUSY short of the March C- run time",
                   32'h1 << BIST_BUSY | 32'h1 << BIST_DONE);
        bist_to_end("BIST with cam_clk at three core periods", 0);
        set_cam_period(CAM_PERIOD_NS);

        // Reference reloaded, frame checked
        stage = "bist frame after BIST";
        write_reg(REG_ERRORS, 32'h1F);
        setup_case(fringe);
        #(CAPTURE_SETTLE_NS);
        check_frame(fringe, 1);
        drain();
        expect_reg(REG_ERRORS, 0, "ERRORS after the frame");
    endtask

    // ------------------------------------------------------------------------
    // Run: bist_fault
    // ------------------------------------------------------------------------

    task automatic run_bist_fault();
        logic [31:0] expected;
        int          edges_before;

        case (fault_name)
            "map_fifo":   expected = FAIL_MAP_FIFO;
            "pixel_fifo": expected = FAIL_PIXEL_FIFO;
            "reference":  expected = FAIL_REFERENCE;
            "ring2":      expected = FAIL_RING_0 << 2;
            default: begin
                error($sformatf("bist_fault needs +fault=map_fifo, pixel_fifo, reference or ring2, not '%s'",
                                fault_name));
                return;
            end
        endcase

        stage = "bist_fault setup";
        chip_reset();
        expect_reg(REG_ERRORS, 0, "ERRORS ahead of BIST");
        for (int step = 0; step < FAULT_PHASES; step++) begin
            stage = $sformatf("bist_fault %s, cam_clk %0.1f ns after clk_core", fault_name,
                              FAULT_PHASE_STEP_NS * step);
            align_cam_clock(FAULT_PHASE_STEP_NS * step);
            #(20.0 * cam_period_ns);
            edges_before = map_clk_edges;
            write_reg(REG_BIST_CONTROL, BIST_START);
            bist_to_end("BIST with a stuck bit", expected);
            if (map_clk_edges - edges_before < 1000)
                error($sformatf("map_clk gave %0d edges during BIST", map_clk_edges - edges_before));
        end
    endtask

    // ------------------------------------------------------------------------
    // Run: shift
    // ------------------------------------------------------------------------

    // Shift starts with the last result line of a frame still in the core.
    // Without stitched chains (RTL and the synthesis netlist) every register
    // keeps its functional path while shifting, so the line reaches the map
    // bus whole only if every staggered group is clocked by the shift clock.
    // A group without its shift edges holds its results back. The final
    // netlist shifts its chains instead, which shows at scan_out, and its map
    // bus is then not counted.
    task automatic shift_line_in_flight();
        int line_beats;
        bit chains;

        camera.stop_after_line = 4;
        receiver.discard();
        line_beats = -receiver.beats;
        frame_sent = 1'b0;
        fork
            begin
                camera.send_frame(fringe, 0);
                frame_sent = 1'b1;
            end
        join_none
        camera.wait_line(4);
        #(LINE_PIXELS * cam_period_ns);
        stop_cam_clock();
        line_beats += receiver.beats;

        // The beat launched by the last cam_clk edge is still on the bus
        @(negedge clk_core);
        line_beats += int'(map_valid === 1'b1);
        macro_checks = 0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        core_period_ns = SHIFT_PERIOD_NS;
        chains = 0;
        repeat (SHIFT_CYCLES) begin
            @(posedge clk_core);
            #(SHIFT_PERIOD_NS / 8.0);
            scan_in = 6'($urandom);
            @(negedge clk_core);
            line_beats += int'(map_valid === 1'b1);
            if (scan_out !== 6'd0)
                chains = 1;
        end
        @(negedge clk_core);
        scan_en = 1'b0;
        @(negedge clk_core);

        if (chains)
            note("scan_out moved while shifting: stitched chains, map bus not counted");
        else if (line_beats != 2 * ROW_RESULTS)
            error($sformatf("%0d map beats from a result line that was in the core when shift began, expected %0d",
                            line_beats, 2 * ROW_RESULTS));

        assert_reset();
        #(1.0);
        test_mode = 1'b0;
        scan_in = 6'd0;
        core_period_ns = function_period_ns;
        cam_enable = 1;
        #(RESET_LENGTH_NS);
        release_reset();
        wait (frame_sent);
        camera.stop_after_line = -1;
    endtask

    task automatic run_shift();
        logic [31:0] value;

        stage = "shift spi_sclk in test mode";
        chip_reset();

        // spi_sclk unused in test mode
        // Every flop runs on clk_core with its resets held inactive, so the
        // SPI target takes spi_mosi low as a write command, which spi_cs_n
        // cannot end. A read clocked on spi_sclk must then return zeros.
        @(negedge clk_core);
        macro_checks = 0;
        test_mode = 1'b1;
        repeat (TEST_MODE_COMMAND_CYCLES)
            @(posedge clk_core);
        read_reg(REG_ID, value);
        if (value !== 32'd0)
            error($sformatf("a read of ID on spi_sclk in test mode returned %s", hex32(value)));

        // scan_en changes while the shift clock is low
        stage = "shift";
        // The window between the two figures gives the shift power. It is
        // longer than every chain, so that each scan flop takes random data.
        @(negedge clk_core);
        scan_en = 1'b1;
        core_period_ns = SHIFT_PERIOD_NS;
        @(posedge clk_core);
        $display("FIGURE shift_start_ns %0.1f", $realtime);
        repeat (SHIFT_CYCLES) begin
            @(posedge clk_core);
            #(SHIFT_PERIOD_NS / 8.0);
            scan_in = 6'($urandom);
        end
        $display("FIGURE shift_end_ns %0.1f", $realtime);
        @(negedge clk_core);
        scan_en = 1'b0;
        @(negedge clk_core);

        // Back to function, the reset acting as test_mode falls
        stage = "shift to function";
        assert_reset();
        #(1.0);
        test_mode = 1'b0;
        scan_in = 6'd0;
        core_period_ns = function_period_ns;
        #(RESET_LENGTH_NS);
        release_reset();

        // A run at another core period (the shift power run gives 40 ns)
        // cannot keep up with the camera, so its frame is left out.
        if (function_period_ns != CORE_PERIOD_NS) begin
            note($sformatf("frame after the shift not run at a %0.3f ns core period", function_period_ns));
            return;
        end
        setup_case(fringe);
        #(CAPTURE_SETTLE_NS);
        check_frame(fringe, 1);
        drain();
        expect_reg(REG_ERRORS, 0, "ERRORS after the frame");

        stage = "shift with a result line in flight";
        shift_line_in_flight();
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    function automatic case_vectors load_case(string name);
        case_vectors vectors;

        vectors = new(name);
        if (!vectors.load(CASE_FOLDER))
            error({"case vectors: ", vectors.problem});
        else
            note(vectors.describe());
        return vectors;
    endfunction

    initial begin
        $timeformat(-9, 1, " ns", 12);
        rst_n     = 1'b1;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = 6'd0;

        void'($value$plusargs("test=%s", test_name));
        if ($value$plusargs("period_ns=%f", function_period_ns))
            core_period_ns = function_period_ns;
        void'($value$plusargs("fault=%s", fault_name));

        fringe      = load_case("fringe");
        edges       = load_case("edges");
        random_case = load_case("random");

        case (test_name)
            "workload":   watchdog_ns = 3.0e6;
            "throughput": watchdog_ns = 3.0e6;
            "spi":        watchdog_ns = 7.0e6;
            "resets":     watchdog_ns = 5.0e6;
            "soft_sweep": watchdog_ns = 8.0e6;
            "edges":      watchdog_ns = 4.0e6;
            "bist":       watchdog_ns = 4.0e6;
            "bist_fault": watchdog_ns = 1.0e6;
            "shift":      watchdog_ns = 3.0e6;
            default:      watchdog_ns = 1.0e3;
        endcase
        fork
            begin
                #(watchdog_ns);
                error($sformatf("watchdog: the run passed %0.0f ns", watchdog_ns));
                finish_run();
            end
        join_none

        if (total_errors() > 0)
            finish_run();
        note($sformatf("run %s%s", test_name, fault_name != "" ? {" with fault ", fault_name} : ""));

        // rst_n starts high for a few cycles of every clock, so that the
        // reset synchronizers rise and the first assertion is an edge at
        // every asynchronous reset. Zero-initialized flops see none otherwise.
        #(POWER_UP_NS);
        case (test_name)
            "workload":   run = 1;
            "throughput": run = 2;
            "spi":        run = 3;
            "resets":     run = 4;
            "soft_sweep": run = 5;
            "edges":      run = 6;
            "bist":       run = 7;
            "bist_fault": run = 8;
            "shift":      run = 9;
            default: begin
                error({"unknown +test=", test_name});
                finish_run();
            end
        endcase
    end

    // Each run has a process of its own, which keeps the compiled code of
    // every process small
    int run = 0;

    initial begin wait (run == 1); run_workload();   finish_run(); end
    initial begin wait (run == 2); run_throughput(); finish_run(); end
    initial begin wait (run == 3); run_spi();        finish_run(); end
    initial begin wait (run == 4); run_resets();     finish_run(); end
    initial begin wait (run == 5); run_soft_sweep(); finish_run(); end
    initial begin wait (run == 6); run_edges();      finish_run(); end
    initial begin wait (run == 7); run_bist();       finish_run(); end
    initial begin wait (run == 8); run_bist_fault(); finish_run(); end
    initial begin wait (run == 9); run_shift();      finish_run(); end

endmodule
