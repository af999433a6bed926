// ----------------------------------------------------------------------------
// reset_sweep_tb.sv   Resets swept over clock-crossing transfers
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_sweep_tb;

    import bench_pkg::*;

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    logic        clk_core  = 1'b0;
    logic        cam_clk   = 1'b0;
    logic        cam_fval  = 1'b0;
    logic        cam_lval  = 1'b0;
    logic [11:0] cam_data  = 12'd0;
    logic        map_clk;
    logic        map_valid;
    logic [15:0] map_data;
    logic        spi_sclk  = 1'b0;
    logic        spi_cs_n  = 1'b1;
    logic        spi_mosi  = 1'b0;
    logic        spi_miso;
    logic        rst_n     = 1'b1;
    logic        test_mode = 1'b0;
    logic        scan_en   = 1'b0;
    logic [5:0]  scan_in   = 6'd0;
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

    string       family   = "";
    int          step     = 0;
    string       inject   = "";
    bit          skip_reset   = 0;
    bit          early_access = 0;
    string       stage    = "start";
    int          errors   = 0;
    bit          ending   = 0;
    string       status   = "none";
    int          position = 0;
    case_vectors vectors;

    function automatic void error(string text);
        errors++;
        $display("[%0t] ERROR %s: %s", $realtime, stage, text);
    endfunction

    function automatic void note(string text);
        $display("[%0t] %s", $realtime, text);
    endfunction

    function automatic int total_errors();
        return errors + receiver.errors + model_errors;
    endfunction

    task automatic finish_run();
        if (ending)
            return;
        ending = 1;
        $display("POINT %s %0d %s %0d", family, step, status, position);
        note($sformatf("%s step %0d: %0d map words checked, %0d discarded, %0d SPI transfers, %0d errors",
                       family, step, receiver.words_checked, receiver.words_discarded, spi_transfers,
                       total_errors()));
        if (total_errors() == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    initial begin
        wait (total_errors() > 0);
        #(20000.0);
        finish_run();
    end

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Whole picoseconds, so that both clocks keep an exact grid and the
    // phase between them repeats every 17.39 us (2,000 core cycles)
    localparam longint CORE_PERIOD_PS = 8695;
    localparam longint CAM_PERIOD_PS  = 10000;
    localparam longint PHASE_REPEAT_PS = 17390000;
    localparam longint SPI_PERIOD_PS   = 40000;

    // Phase against clk_core, as a fraction of the clock's own period
    // (+cam_phase, +spi_phase). cam_clk is delayed by it from time 0 and at
    // every realignment. Every SPI transfer starts that much later, except
    // those timed to the interface limit or to a core edge.
    function automatic longint phase_shift_ps(input string name, input longint period_ps);
        real fraction;

        fraction = 0.0;
        void'($value$plusargs({name, "=%f"}, fraction));
        if (fraction < 0.0 || fraction >= 1.0)
            return -1;
        return longint'(fraction * real'(period_ps));
    endfunction

    longint cam_shift_ps = 0;
    longint spi_shift_ps = 0;

    initial begin
        forever begin
            #(4.348);
            clk_core = 1'b1;
            #(4.347);
            clk_core = 1'b0;
        end
    end

    bit cam_enable = 1;
    bit cam_parked = 0;

    initial begin
        cam_shift_ps = phase_shift_ps("cam_phase", CAM_PERIOD_PS);
        spi_shift_ps = phase_shift_ps("spi_phase", SPI_PERIOD_PS);
        if (cam_shift_ps > 0)
            #(real'(cam_shift_ps) / 1000.0);
        forever begin
            if (!cam_enable) begin
                cam_parked = 1;
                wait (cam_enable);
                cam_parked = 0;
            end
            cam_clk = 1'b1;
            #(5.0);
            cam_clk = 1'b0;
            #(5.0);
        end
    end

    // A cast from real rounds to the nearest integer. The time is taken into
    // a variable first, because the simulator truncates $realtime to whole
    // nanoseconds inside a return expression.
    function automatic longint now_ps();
        realtime now;

        now = $realtime;
        return longint'(now * 1000.0);
    endfunction

    // First core rising edge strictly after `time_ps`
    function automatic longint core_edge_after(longint time_ps);
        longint first;

        first = 4348;
        if (time_ps < first)
            return first;
        return first + ((time_ps - first) / CORE_PERIOD_PS + 1) * CORE_PERIOD_PS;
    endfunction

    // A long delay in real nanoseconds can miss by a picosecond, so the last
    // nanosecond is stepped
    task automatic wait_until_ps(input longint time_ps);
        if (time_ps - now_ps() > 2000)
            #(real'(time_ps - now_ps() - 1000) / 1000.0);
        while (now_ps() < time_ps)
            #(0.001);
    endtask

    task automatic stop_cam_clock();
        cam_enable = 0;
        wait (cam_parked);
    endtask

    task automatic align_cam_clock(input real offset_ns);
        stop_cam_clock();
        @(posedge clk_core);
        #(offset_ns + real'(cam_shift_ps) / 1000.0);
        cam_enable = 1;
    endtask

    // ------------------------------------------------------------------------
    // Probes
    // ------------------------------------------------------------------------

    // The sweep finds each transfer by the flops that carry it, and never
    // drives anything inside the chip.
    wire       probe_request          = dut.u_core.u_spi.request;
    wire       probe_acknowledge      = dut.u_core.u_spi.acknowledge;
    wire       probe_acknowledge_sync = dut.u_core.u_spi.acknowledge_sync;
    wire [8:0] probe_pixel_write      = dut.u_core.u_pixel_fifo.write_gray;
    wire [8:0] probe_pixel_read_seen  = dut.u_core.u_pixel_fifo.read_gray_seen;
    wire [8:0] probe_map_write        = dut.u_core.u_map_output.write_gray;
    wire [8:0] probe_map_released     = dut.u_core.u_map_output.released_gray_seen;
    wire       probe_flush_request    = dut.u_core.u_fifo_flush.flush_request;
    wire       probe_ack_seen         = dut.u_core.u_fifo_flush.camera_ack_seen;
    wire       probe_flush_busy       = dut.u_core.u_fifo_flush.flush_busy;
    wire       probe_camera_flush     = dut.u_core.u_fifo_flush.camera_flush;
    wire       probe_clock_request    = dut.u_core.bist_clock_request;
    wire       probe_clock_ready      = dut.u_core.bist_clock_ready;
    wire       probe_enable_seen      = dut.u_core.u_clock_reset.u_bist_switch.camera_enable_seen;
    wire       probe_bist_busy        = dut.u_core.bist_busy;
    wire       probe_bist_aborted     = dut.u_core.bist_aborted;
    wire       probe_core_soft        = dut.u_core.u_regs.core_soft_reset;
    wire       probe_camera_soft      = dut.u_core.u_regs.camera_soft_reset;
    wire       probe_camera_root      = dut.u_core.camera_clock;
    wire       probe_core_reset       = dut.u_core.core_reset_n;
    wire       probe_camera_reset     = dut.u_core.camera_reset_n;
    wire       probe_camera_clear     = dut.u_core.camera_clear_n;

    localparam real FREE_RUN_NS = 2000.0;

    // ------------------------------------------------------------------------
    // SPI host
    // ------------------------------------------------------------------------

    // A transfer cut by spi_cut ends at the next low phase of spi_sclk, and
    // one with spi_hold_cs keeps spi_cs_n low after its last edge until the
    // flag clears.
    bit      spi_cut           = 0;
    bit      spi_hold_cs       = 0;
    bit      spi_busy          = 0;
    bit      spi_fine          = 0;
    realtime spi_earliest      = 0;
    realtime spi_deselected_at = 0;
    int      spi_transfers     = 0;

    // Every transfer runs in the one engine below, so that each caller
    // compiles to a few lines
    bit          spi_request   = 0;
    bit          spi_on_time   = 0;
    bit          spi_read      = 0;
    logic [6:0]  spi_address   = '0;
    logic [31:0] spi_words [$];
    int          spi_count     = 0;
    logic [31:0] spi_replies [$];
    event        spi_done;

    task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [31:0] words [$],
                                input int count, output logic [31:0] replies [$], input bit on_time = 0);
        while (spi_request || spi_busy)
            #(1.0);
        spi_on_time = on_time;
        spi_read    = read;
        spi_address = address;
        spi_words   = words;
        spi_count   = count;
        spi_request = 1;
        @(spi_done);
        replies = spi_replies;
    endtask

    initial begin
        bit         mosi_bits [$];
        bit         miso_bits [$];
        logic [7:0] command;
        int         offset;
        int         word;

        forever begin
            wait (spi_request);
            spi_busy = 1;
            mosi_bits.delete();
            miso_bits.delete();
            command = {spi_read, spi_address};
            for (int i = 7; i >= 0; i--)
                mosi_bits.push_back(command[i]);
            if (spi_read)
                repeat (40 * spi_count)
                    mosi_bits.push_back(1'($urandom));
            else
                foreach (spi_words[w])
                    for (int i = 31; i >= 0; i--)
                        mosi_bits.push_back(spi_words[w][i]);

            if (spi_deselected_at + SPI_PERIOD_NS > $realtime)
                #(spi_deselected_at + SPI_PERIOD_NS - $realtime);
            if (spi_earliest > $realtime)
                #(spi_earliest - $realtime);
            if (spi_shift_ps > 0 && !spi_on_time)
                #(real'(spi_shift_ps) / 1000.0);

            spi_cs_n = 1'b0;
            spi_mosi = mosi_bits[0];
            #(SPI_PERIOD_NS / 2.0);
            for (int k = 0; k < mosi_bits.size() && !spi_cut; k++) begin
                miso_bits.push_back(spi_miso);
                spi_sclk = 1'b1;
                #(SPI_PERIOD_NS / 2.0);
                spi_sclk = 1'b0;
                if (k + 1 < mosi_bits.size()) begin
                    #(SPI_LAUNCH_NS);
                    spi_mosi = mosi_bits[k + 1];
                    if (spi_fine) begin
                        for (int n = 0; n < int'(SPI_PERIOD_NS / 2.0 - SPI_LAUNCH_NS) && !spi_cut; n++)
                            #(1.0);
                    end else
                        #(SPI_PERIOD_NS / 2.0 - SPI_LAUNCH_NS);
                end
            end
            wait (!spi_hold_cs || spi_cut);
            miso_bits.push_back(spi_miso);
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            spi_deselected_at = $realtime;
            spi_transfers++;

            // Data bit j of word w is sampled ahead of edge 16 + 40w + (31 - j)
            spi_replies.delete();
            repeat (spi_count)
                spi_replies.push_back(32'd0);
            foreach (miso_bits[k]) begin
                offset = k - 16;
                word = offset >= 0 ? offset / 40 : -1;
                if (spi_read && word >= 0 && word < spi_count && offset % 40 < 32)
                    spi_replies[word][31 - offset % 40] = miso_bits[k];
            end
            spi_busy = 0;
            spi_request = 0;
            -> spi_done;
        end
    end

    task automatic write_reg(input logic [6:0] address, input logic [31:0] data, input bit on_time = 0);
        logic [31:0] replies [$];

        spi_transfer(1'b0, address, '{data}, 1, replies, on_time);
    endtask

    task automatic read_reg(input logic [6:0] address, output logic [31:0] data);
        logic [31:0] replies [$];

        spi_transfer(1'b1, address, '{}, 1, replies);
        data = replies[0];
    endtask

    task automatic expect_reg(input logic [6:0] address, input logic [31:0] expected,
                              input string what, input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] value;
        string       problem;

        read_reg(address, value);
        problem = register_mismatch(what, address, value, expected, mask);
        if (problem != "")
            error(problem);
    endtask

    task automatic wait_status(input int bit_index, input bit value, input real timeout_ns, input string what);
        logic [31:0] value_read;
        realtime     limit;

        limit = $realtime + timeout_ns;
        do
            read_reg(REG_STATUS, value_read);
        while (value_read[bit_index] !== value && $realtime < limit);
        if (value_read[bit_index] !== value)
            error($sformatf("%s: STATUS bit %0d still %b after %0.0f ns", what, bit_index,
                            value_read[bit_index], timeout_ns));
    endtask

    // A write's 40th rising edge, which samples data bit 0, comes this long
    // after spi_cs_n falls
    localparam real WRITE_LEAD_NS = SPI_PERIOD_NS / 2.0 + 39.0 * SPI_PERIOD_NS;

    // A single-word write whose CONTROL bits change exactly at core edge
    // `edge_ps`. The request toggle passes two synchronizer flops, the
    // access is registered and the register takes it at the next edge, so
    // the 40th spi_sclk edge goes half a cycle ahead of the fourth edge back.
    task automatic write_landing(input logic [6:0] address, input logic [31:0] data, input longint edge_ps);
        longint start_ps;

        start_ps = edge_ps - (7 * CORE_PERIOD_PS) / 2 - longint'(WRITE_LEAD_NS * 1000.0);
        if (start_ps < now_ps() || real'(start_ps) / 1000.0 < spi_deselected_at + SPI_PERIOD_NS)
            error($sformatf("a write landing at %0d ps had to start in the past", edge_ps));
        wait_until_ps(start_ps);
        write_reg(address, data, 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Camera
    // ------------------------------------------------------------------------

    // Frames start with cam_fval and cam_lval rising together, so the first
    // pixel of a frame is the first cycle of its frame.
    bit      camera_abort = 0;
    bit      camera_busy  = 0;
    realtime line_edge [$];

    function automatic real launch_delay();
        return CAM_LAUNCH_MIN_NS + (CAM_LAUNCH_MAX_NS - CAM_LAUNCH_MIN_NS) * ($urandom % 1000) / 1000.0;
    endfunction

    task automatic cam_cycle(input bit fval, input bit lval, input logic [11:0] data);
        @(posedge cam_clk);
        #(launch_delay());
        cam_fval = fval;
        cam_lval = lval;
        cam_data = data;
    endtask

    // `early` sets the first pixel at once instead of after the next edge,
    // so that it is sampled a cycle sooner. Frames run in the one process
    // below.
    bit frame_request = 0;
    bit frame_early   = 0;

    task automatic play_frame(input bit early = 0);
        while (frame_request || camera_busy)
            #(1.0);
        frame_early   = early;
        line_edge.delete();
        camera_busy   = 1;
        frame_request = 1;
        wait (!camera_busy);
    endtask

    initial begin
        int first;
        int line_first;

        forever begin
            wait (frame_request);
            first = vectors.frame_first_line[0];
            for (int line = 0; line < vectors.frame_line_count[0] && !camera_abort; line++) begin
                line_first = vectors.line_first[first + line];
                for (int p = 0; p < vectors.line_length[first + line] && !camera_abort; p++) begin
                    if (frame_early && line == 0 && p == 0) begin
                        #(0.5);
                        line_edge.push_back($realtime);
                    end else begin
                        @(posedge cam_clk);
                        if (p == 0)
                            line_edge.push_back($realtime);
                        #(launch_delay());
                    end
                    cam_fval = 1'b1;
                    cam_lval = 1'b1;
                    cam_data = vectors.pixel[line_first + p][11:0];
                end
                if (line + 1 < vectors.frame_line_count[0])
                    for (int n = 0; n < DEFAULT_LINE_BLANK && !camera_abort; n++)
                        cam_cycle(1'b1, 1'b0, 12'($urandom));
            end
            if (!camera_abort)
                repeat (FRAME_BACK_PORCH)
                    cam_cycle(1'b1, 1'b0, 12'($urandom));
            cam_cycle(1'b0, 1'b0, 12'($urandom));
            frame_request = 0;
            camera_busy   = 0;
        end
    end

    // Frame 0 of the case, its maps compared with the model
    task automatic checked_frame(input bit early = 0);
        receiver.expect_frame(vectors, 0);
        play_frame(early);
        receiver.wait_drained(DRAIN_LINE_TIMES * (LINE_PIXELS + DEFAULT_LINE_BLANK) * CAM_PERIOD_NS);
    endtask

    // ------------------------------------------------------------------------
    // Setup
    // ------------------------------------------------------------------------

    // rst_n at its least length. From power-up every flop holds a random
    // value, so this first reset is the one that clears them.
    task automatic pulse_reset();
        receiver.discard();
        rst_n = 1'b0;
        reset_asserted = 1;
        #(RESET_LENGTH_NS);
        rst_n = 1'b1;
        receiver.enabled = 1;
        macro_checks = 1;
    endtask

    // The first transfer after rst_n, a write, starts exactly when the
    // interface allows: spi_cs_n high for 100 ns after rst_n rises.
    task automatic first_access_after_reset(input realtime release_time);
        logic [31:0] value;

        value = vectors.config_word[0];
        spi_earliest = release_time + SPI_IDLE_AFTER_RESET_NS;
        if (spi_deselected_at + SPI_PERIOD_NS > spi_earliest)
            error("the transfer cut by the reset left spi_cs_n low too long for the first access");
        spi_deselected_at = 0;

        // The bad input's write started inside the reset
        if (early_access && stage != "power-up")
            wait (!spi_busy);
        else
            write_reg(REG_CARRIER_FREQ, value, 1'b1);
        spi_earliest = 0;
        expect_reg(REG_CARRIER_FREQ, value, "first write after rst_n", 32'h00FF_FFFF);
    endtask

    task automatic check_reset_values(input string what);
        expect_reg(REG_ID,          ID_PART | vectors.taps(), {what, ": ID"});
        expect_reg(REG_CONTROL,     0, {what, ": CONTROL"});
        expect_reg(REG_STATUS,      0, {what, ": STATUS"},
                   32'h1 << REF_VALID | 32'h1 << BIST_BUSY | 32'h1 << BIST_DONE | 32'h1 << BIST_ABORTED
                   | 32'h1 << FLUSH_BUSY);
        expect_reg(REG_ERRORS,      0, {what, ": ERRORS"});
        expect_reg(REG_QUALITY_MIN, 32'h10, {what, ": QUALITY_MIN"});
        expect_reg(REG_REF_ADDR,    0, {what, ": REF_ADDR"});
        expect_reg(REG_FRAME_COUNT, 0, {what, ": FRAME_COUNT"});
        expect_reg(REG_BIST_RESULT, 0, {what, ": BIST_RESULT"});
    endtask

    task automatic configure();
        write_reg(REG_CARRIER_FREQ,  vectors.config_word[0]);
        write_reg(REG_CARRIER_PHASE, vectors.config_word[1]);
        write_reg(REG_QUALITY_MIN,   vectors.config_word[2]);
        write_reg(REG_MAP_SHIFT,     vectors.config_word[3]);
        for (int k = 0; k < vectors.taps() / 2; k++)
            write_reg(REG_FIR_COEFF + 7'(k), vectors.coefficient(k));
        expect_reg(REG_CARRIER_PHASE, vectors.config_word[1], "CARRIER_PHASE", 32'h00FF_FFFF);
        expect_reg(REG_FIR_COEFF + 7'(vectors.taps() / 2 - 1), vectors.coefficient(vectors.taps() / 2 - 1),
                   "last FIR_COEFF");
    endtask

    // cam_clk is held low during the load, which the camera side must bear
    task automatic load_reference();
        logic [31:0] words [$];
        logic [31:0] replies [$];

        foreach (vectors.reference[i])
            words.push_back(vectors.reference[i]);
        stop_cam_clock();
        write_reg(REG_REF_ADDR, 0);
        spi_transfer(1'b0, REG_REF_DATA, words, words.size(), replies);
        align_cam_clock(3.1);
        expect_reg(REG_REF_ADDR, 0, "REF_ADDR after a whole reference line");
        expect_reg(REG_STATUS, 32'h1 << REF_VALID, "REF_VALID after the reference line", 32'h1 << REF_VALID);
    endtask

    // rst_n clears REF_VALID but not the macro, so entry 1,023 written again
    // with its own value restores the loaded line
    task automatic revalidate_reference();
        write_reg(REG_REF_ADDR, 1023);
        write_reg(REG_REF_DATA, vectors.reference[1023]);
        expect_reg(REG_STATUS, 32'h1 << REF_VALID, "REF_VALID after entry 1,023", 32'h1 << REF_VALID);
    endtask

    // ------------------------------------------------------------------------
    // Edge counting
    // ------------------------------------------------------------------------

    // An instant is a time step with a rising edge of either clock of the
    // transfer, the one that starts it being instant 0. A reset hits 2 ps
    // after instant `count`, so each step of the sweep lands between a
    // different pair of neighbouring edges. The watch below looks 1 ps
    // after each instant, so a transfer that ends at the instant of the hit
    // counts as ended.
    localparam int CORE_AND_CAMERA = 0;
    localparam int CORE_AND_SPI    = 1;
    localparam int CORE_ONLY       = 2;

    task automatic wait_instants(input int count, input int clocks);
        #(0.002);
        for (int k = 0; k < count; k++) begin
            case (clocks)
                CORE_AND_SPI: @(posedge clk_core or posedge spi_sclk);
                CORE_ONLY:    @(posedge clk_core);
                default:      @(posedge clk_core or posedge cam_clk);
            endcase
            #(0.002);
        end
    endtask

    // Sets watch_ended at the first instant at which `done` holds
    bit watch_ended = 0;

    task automatic watch(input int clocks, input int what, input logic [8:0] written);
        bit done;

        watch_ended = 0;
        fork
            note_start_phase(clocks);
        join_none
        forever begin
            if (clocks == CORE_AND_SPI)
                @(posedge clk_core or posedge spi_sclk);
            else
                @(posedge clk_core or posedge cam_clk);
            #(0.001);
            case (what)
                0:       done = probe_acknowledge_sync == probe_request;
                1:       done = probe_pixel_read_seen == written;
                2:       done = probe_map_released == written;
                3:       done = probe_ack_seen;
                4:       done = !probe_flush_busy;
                5:       done = probe_clock_ready;
                6:       done = probe_enable_seen;
                default: done = probe_enable_seen && !probe_flush_busy && !probe_bist_busy;
            endcase
            if (done && rst_n && !ending)
                watch_ended = 1;
        end
    endtask

    localparam int ENDS_SPI_ACKNOWLEDGED = 0;
    localparam int ENDS_PIXEL_READ_SEEN  = 1;
    localparam int ENDS_MAP_RELEASED     = 2;
    localparam int ENDS_FLUSH_ACKNOWLEDGED = 3;
    localparam int ENDS_FLUSH_IDLE       = 4;
    localparam int ENDS_CORE_CLOCK       = 5;
    localparam int ENDS_CAMERA_CLOCK     = 6;
    localparam int ENDS_BIST_FLUSHED     = 7;

    // Last rising edge of each clock ahead of the transfer's start, which
    // shows the phase relation that the step ran at
    longint core_rise_ps = 0;
    longint cam_rise_ps  = 0;
    longint sclk_rise_ps = 0;

    always @(posedge clk_core) core_rise_ps = now_ps();
    always @(posedge cam_clk)  cam_rise_ps  = now_ps();
    always @(posedge spi_sclk) sclk_rise_ps = now_ps();

    task automatic note_start_phase(input int clocks);
        longint start_ps;

        start_ps = now_ps();
        #(0.001);
        note($sformatf("PHASE at the start: clk_core rose %0d ps ago, %s %0d ps ago", start_ps - core_rise_ps,
                       clocks == CORE_AND_SPI ? "spi_sclk" : "cam_clk",
                       start_ps - (clocks == CORE_AND_SPI ? sclk_rise_ps : cam_rise_ps)));
    endtask

    function automatic void classify(bit ended, int index);
        status = ended ? "beyond" : "inflight";
        position = index;
        note($sformatf("%s step %0d: the hit finds the transfer %s", family, step,
                       ended ? "ended" : "in flight"));
    endfunction

    // ------------------------------------------------------------------------
    // Frames and traffic
    // ------------------------------------------------------------------------

    // The traffic frame starts a whole number of phase periods after the
    // checked frame that precedes it, so every edge of the two clocks falls
    // at the same place in both and a transfer's time can be taken from the
    // first.
    realtime warm_start        = 0;
    realtime warm_pixel_write  = 0;
    realtime warm_map_write    = 0;
    longint  traffic_shift_ps  = 0;
    localparam int SWEEP_LINE  = 2;

    task automatic warm_frame();
        stage = "checked frame ahead of the sweep";
        @(posedge cam_clk);
        #(1.0);
        line_edge.delete();
        fork
            checked_frame();
        join_none
        wait (line_edge.size() > 0);
        warm_start = line_edge[0];
        wait (line_edge.size() > SWEEP_LINE);
        @(probe_pixel_write);
        warm_pixel_write = $realtime;
        @(probe_map_write);
        warm_map_write = $realtime;
        wait (!camera_busy);
        receiver.wait_drained(DRAIN_LINE_TIMES * (LINE_PIXELS + DEFAULT_LINE_BLANK) * CAM_PERIOD_NS);
        expect_reg(REG_FRAME_COUNT, 1, "FRAME_COUNT after the first frame");
        expect_reg(REG_ERRORS, 0, "ERRORS after the first frame");
        expect_reg(REG_CONTROL, CAPTURE_EN, "CONTROL after the first frame");
        note($sformatf("first pixel write of line %0d at %0.3f ns, first result write at %0.3f ns, frame from %0.3f ns",
                       SWEEP_LINE, warm_pixel_write, warm_map_write, warm_start));
    endtask

    task automatic start_traffic();
        longint start_ps;

        start_ps = longint'(warm_start * 1000.0);
        traffic_shift_ps = PHASE_REPEAT_PS;
        while (start_ps + traffic_shift_ps < now_ps() + 5 * CAM_PERIOD_PS)
            traffic_shift_ps += PHASE_REPEAT_PS;
        wait_until_ps(start_ps + traffic_shift_ps - 5000);
        receiver.discard();
        line_edge.delete();
        fork
            play_frame();
        join_none
    endtask

    function automatic longint traffic_time_ps(realtime warm_time);
        return longint'(warm_time * 1000.0) + traffic_shift_ps;
    endfunction

    // ------------------------------------------------------------------------
    // Chip reset at a sweep step
    // ------------------------------------------------------------------------

    // rst_n falls 2 ps after instant `count` of the transfer and is held for
    // its least length. A transfer in flight on SPI ends at the next low
    // phase of spi_sclk.
    task automatic chip_reset_at(input int count, input int clocks, output realtime release_time);
        wait_instants(count, clocks);
        classify(watch_ended, count);
        if (skip_reset) begin
            note("bad input: the reset of this step is left out");
            #(RESET_LENGTH_NS);
        end else if (early_access) begin
            note("bad input: the first write starts one spi_sclk period before rst_n rises");
            receiver.discard();
            rst_n = 1'b0;
            spi_cut = 1;
            #(RESET_LENGTH_NS - SPI_PERIOD_NS);
            wait (!spi_busy);
            spi_cut = 0;
            fork
                write_reg(REG_CARRIER_FREQ, vectors.config_word[0], 1'b1);
            join_none
            #(SPI_PERIOD_NS);
            rst_n = 1'b1;
        end else begin
            receiver.discard();
            rst_n = 1'b0;
            spi_cut = 1;
            #(RESET_LENGTH_NS);
            rst_n = 1'b1;
        end
        release_time = $realtime;
        if (!early_access)
            wait (!spi_busy);
        spi_cut = 0;
        spi_hold_cs = 0;
        spi_fine = 0;
    endtask

    task automatic recover_registers(input realtime release_time);
        stage = $sformatf("%s step %0d after rst_n", family, step);
        first_access_after_reset(release_time);
        check_reset_values("after rst_n");
    endtask

    task automatic recover_from_chip_reset(input realtime release_time);
        int words_before;

        words_before = receiver.words_discarded;
        recover_registers(release_time);
        wait (!camera_busy);
        if (receiver.words_discarded != words_before)
            error($sformatf("%0d map words came out after rst_n, with capture disabled",
                            receiver.words_discarded - words_before));
        configure();
        revalidate_reference();
        write_reg(REG_CONTROL, CAPTURE_EN);
        expect_reg(REG_CONTROL, CAPTURE_EN, "CONTROL after enabling capture");
        stage = $sformatf("%s step %0d checked frame", family, step);
        checked_frame();
        expect_reg(REG_ERRORS, 0, "ERRORS after the checked frame");
    endtask

    // ------------------------------------------------------------------------
    // SPI request and acknowledge
    // ------------------------------------------------------------------------

    // A read is requested at the edge of its first dummy bit, and the
    // transfer ends when the acknowledge is back through the spi_sclk
    // synchronizer.
    task automatic sweep_spi_read();
        logic [31:0] replies [$];
        realtime     release_time;

        write_reg(REG_CARRIER_FREQ, 32'h00AB_CDEF);
        fork
            spi_transfer(1'b1, REG_CARRIER_FREQ, '{}, 2, replies);
        join_none
        @(probe_request);
        fork
            watch(CORE_AND_SPI, ENDS_SPI_ACKNOWLEDGED, '0);
        join_none
        chip_reset_at(step, CORE_AND_SPI, release_time);
        recover_registers(release_time);
    endtask

    // A write is requested at its 40th edge. The next transfer starts one
    // spi_sclk period after spi_cs_n rises, and the acknowledge reaches the
    // host side only at that transfer's edges.
    task automatic sweep_spi_write();
        logic [31:0] replies [$];
        realtime     release_time;

        write_reg(REG_REF_ADDR, 5);
        fork
            begin
                spi_transfer(1'b0, REG_REF_DATA, '{32'h1234_5678}, 1, replies);
                spi_transfer(1'b1, REG_REF_ADDR, '{}, 1, replies);
            end
        join_none
        @(probe_request);
        fork
            watch(CORE_AND_SPI, ENDS_SPI_ACKNOWLEDGED, '0);
        join_none
        chip_reset_at(step, CORE_AND_SPI, release_time);
        recover_registers(release_time);
    endtask

    // spi_cs_n rises after the 40th edge of a REF_DATA write, from the fall
    // of spi_sclk onwards, once after each core edge until the core has
    // acknowledged. The next transfer follows one spi_sclk period later.
    task automatic sweep_spi_chip_select();
        logic [31:0] replies [$];
        logic [31:0] value;

        write_reg(REG_REF_ADDR, 5);
        spi_hold_cs = 1;
        fork
            spi_transfer(1'b0, REG_REF_DATA, '{32'h1234_5678}, 1, replies);
        join_none
        @(probe_request);
        @(negedge spi_sclk);
        fork
            note_start_phase(CORE_AND_SPI);
        join_none
        wait_instants(step, CORE_ONLY);
        classify(probe_acknowledge == probe_request, step);
        if (skip_reset)
            note("bad input: the reset of this step is left out");
        else
            spi_hold_cs = 0;
        wait (!spi_busy || skip_reset);

        stage = $sformatf("%s step %0d after spi_cs_n", family, step);
        spi_hold_cs = 0;
        value = 32'h0055_AA33;
        write_reg(REG_CARRIER_PHASE, value);
        expect_reg(REG_CARRIER_PHASE, value, "first write after spi_cs_n rose", 32'h00FF_FFFF);
        expect_reg(REG_REF_ADDR, 6, "REF_ADDR after one REF_DATA write");
        write_reg(REG_REF_ADDR, 5);
        expect_reg(REG_REF_DATA, 32'h1234_5678, "reference entry 5");
        expect_reg(REG_ERRORS, 0, "ERRORS");
    endtask

    // ------------------------------------------------------------------------
    // FIFO pointers
    // ------------------------------------------------------------------------

    // Pixel FIFO: the first write of line 2, into an empty FIFO, until the
    // camera side sees the read pointer pass it. Map FIFO: the first result
    // of the frame, until the core side sees it released after its second
    // beat.
    task automatic follow_transfer(input bit map_fifo, input longint trigger_ps);
        logic [8:0] written;

        if (map_fifo)
            @(probe_map_write);
        else begin
            wait (line_edge.size() > SWEEP_LINE);
            @(probe_pixel_write);
        end
        if (now_ps() != trigger_ps)
            error($sformatf("the transfer started at %0d ps, in the checked frame at the same phase at %0d ps",
                            now_ps(), trigger_ps));
        #(0.001);
        written = map_fifo ? probe_map_write : probe_pixel_write;
        fork
            watch(CORE_AND_CAMERA, map_fifo ? ENDS_MAP_RELEASED : ENDS_PIXEL_READ_SEEN, written);
        join_none
    endtask

    task automatic sweep_fifo_chip_reset(input bit map_fifo);
        realtime release_time;

        start_traffic();
        follow_transfer(map_fifo, traffic_time_ps(map_fifo ? warm_map_write : warm_pixel_write));
        chip_reset_at(step, CORE_AND_CAMERA, release_time);
        recover_from_chip_reset(release_time);
    endtask

    // A soft reset takes effect at a core edge, so its steps count core
    // edges: step 0 lands at the last core edge before the transfer starts,
    // step n at the n-th core edge after it. The write that sets the bit is
    // timed from the checked frame that ran at the same phase.
    longint soft_rise_ps = 0;

    always @(posedge probe_core_soft or posedge probe_camera_soft)
        soft_rise_ps = now_ps();

    task automatic sweep_fifo_soft_reset(input bit map_fifo, input logic [31:0] bits);
        longint trigger_ps;
        longint landing_ps;

        start_traffic();
        trigger_ps = traffic_time_ps(map_fifo ? warm_map_write : warm_pixel_write);
        landing_ps = core_edge_after(trigger_ps) + longint'(step - 1) * CORE_PERIOD_PS;
        fork
            write_landing(REG_CONTROL, CAPTURE_EN | (skip_reset ? 32'h0 : bits), landing_ps);
        join_none

        follow_transfer(map_fifo, trigger_ps);
        repeat (step)
            @(posedge clk_core);
        #(0.002);
        if (step > 0 && now_ps() - 2 != landing_ps)
            error($sformatf("core edge %0d after the transfer came at %0d ps, expected at %0d ps", step,
                            now_ps() - 2, landing_ps));
        if (!skip_reset && soft_rise_ps != landing_ps)
            error($sformatf("the soft reset took effect at %0d ps, aimed at the core edge at %0d ps",
                            soft_rise_ps, landing_ps));
        if (step == 0) begin
            status = "before";
            position = 0;
            note($sformatf("%s step 0 lands ahead of the transfer", family));
        end else
            classify(watch_ended, step);
        receiver.discard();
        wait (!spi_busy);
        recover_from_soft_reset();
    endtask

    // The second write of the pair clears the bit, the camera ends its
    // frame there, and the checked frame's first pixel is sampled at the
    // cam_clk edge at which the camera side leaves the flush.
    realtime flush_end_time      = 0;
    realtime first_sample_time   = 0;
    bit      first_frame_started = 0;

    task automatic recover_from_soft_reset();
        stage = $sformatf("%s step %0d after the soft reset", family, step);
        first_frame_started = 0;
        fork
            begin
                @(negedge probe_flush_request);
                camera_abort = 0;
                line_edge.delete();
                fork
                    checked_frame(early_access);
                join_none
                fork
                    begin
                        @(negedge probe_camera_flush);
                        flush_end_time = $realtime;
                    end
                join_none
                wait (line_edge.size() > 0);
                @(posedge cam_clk);
                first_sample_time = $realtime;
                #(0.01);
                if (!early_access && first_sample_time != flush_end_time)
                    error($sformatf("first pixel sampled at %0.3f ns, the camera side left the flush at %0.3f ns",
                                    first_sample_time, flush_end_time));
                first_frame_started = 1;
            end
        join_none
        camera_abort = 1;
        write_reg(REG_CONTROL, CAPTURE_EN);
        expect_reg(REG_CONTROL, CAPTURE_EN, "CONTROL in the first transfer after the soft reset");

        stage = $sformatf("%s step %0d checked frame", family, step);
        wait_status(FLUSH_BUSY, 1'b0, FLUSH_TIMEOUT_NS, "flush after the soft reset");
        for (int n = 0; n < 100 && !first_frame_started; n++)
            #(100.0);
        if (!first_frame_started) begin
            error("no frame started: the flush request never fell");
            return;
        end
        wait (!camera_busy);
        receiver.wait_drained(DRAIN_LINE_TIMES * (LINE_PIXELS + DEFAULT_LINE_BLANK) * CAM_PERIOD_NS);
        expect_reg(REG_ERRORS, 0, "ERRORS after the checked frame");
    endtask

    // ------------------------------------------------------------------------
    // Flush request and acknowledge
    // ------------------------------------------------------------------------

    // Request: from flush_request rising until the core sees the camera
    // acknowledge. Release: from flush_request falling until FLUSH_BUSY
    // falls. All resets together: both soft resets in the first word of a
    // burst, whose second word spi_cs_n cuts as rst_n falls.
    task automatic sweep_flush(input bit release_phase, input bit together);
        realtime     release_time;
        logic [31:0] replies [$];

        start_traffic();
        wait (line_edge.size() > SWEEP_LINE);
        #(3000.0);
        if (together) begin
            spi_fine = 1;
            fork
                spi_transfer(1'b0, REG_CONTROL, '{CAPTURE_EN | CORE_RESET | CAMERA_RESET, CAPTURE_EN}, 2,
                             replies);
            join_none
        end else begin
            write_reg(REG_CONTROL, CAPTURE_EN | (release_phase ? CAMERA_RESET : CORE_RESET));
            if (release_phase)
                fork
                    write_reg(REG_CONTROL, CAPTURE_EN);
                join_none
        end
        if (release_phase) begin
            @(negedge probe_flush_request);
            fork
                watch(CORE_AND_CAMERA, ENDS_FLUSH_IDLE, '0);
            join_none
        end else begin
            @(posedge probe_flush_request);
            fork
                watch(CORE_AND_CAMERA, ENDS_FLUSH_ACKNOWLEDGED, '0);
            join_none
        end
        chip_reset_at(step, CORE_AND_CAMERA, release_time);
        recover_from_chip_reset(release_time);
    endtask

    // ------------------------------------------------------------------------
    // BIST clock switch
    // ------------------------------------------------------------------------

    // To clk_core: from the BIST clock request until the core gate opens.
    // Back: from the request falling, after an abort, until the core sees
    // the camera enable.
    task automatic sweep_switch(input bit back);
        realtime release_time;

        fork
            write_reg(REG_BIST_CONTROL, BIST_START);
        join_none
        @(posedge probe_clock_request);
        if (back) begin
            wait (probe_clock_ready);
            wait (!spi_busy);
            fork
                write_reg(REG_BIST_CONTROL, BIST_ABORT);
            join_none
            @(negedge probe_clock_request);
        end
        fork
            watch(CORE_AND_CAMERA, back ? ENDS_CAMERA_CLOCK : ENDS_CORE_CLOCK, '0);
        join_none
        chip_reset_at(step, CORE_AND_CAMERA, release_time);
        recover_registers(release_time);
        bist_after_reset("rst_n");
    endtask

    // The camera root runs on cam_clk again, and a whole BIST passes
    task automatic bist_after_reset(input string what);
        stage = $sformatf("%s step %0d BIST after %s", family, step, what);
        check_camera_root({"after ", what});
        write_reg(REG_BIST_CONTROL, BIST_START);
        wait_status(BIST_DONE, 1'b1, BIST_TIMEOUT_CYCLES * CORE_PERIOD_NS, {"BIST after ", what});
        expect_reg(REG_BIST_RESULT, 0, {"BIST_RESULT after ", what});
        expect_reg(REG_ERRORS, 0, "ERRORS after BIST");
        check_camera_root("after BIST");
    endtask

    // ------------------------------------------------------------------------
    // BIST end
    // ------------------------------------------------------------------------

    // rst_n: from the clock request falling at the end of a whole run until
    // the core sees the camera enable and the flush that follows is idle.
    // A frame after the reset shows that both FIFOs came out empty.
    task automatic sweep_bist_end();
        realtime release_time;

        fork
            write_reg(REG_BIST_CONTROL, BIST_START);
        join_none
        @(posedge probe_clock_request);
        @(negedge probe_clock_request);
        if (probe_bist_aborted)
            error("the BIST ahead of the hit was aborted");
        fork
            watch(CORE_AND_CAMERA, ENDS_BIST_FLUSHED, '0);
        join_none
        chip_reset_at(step, CORE_AND_CAMERA, release_time);
        recover_registers(release_time);
        bist_after_reset("rst_n");
        frame_setup();
    endtask

    // Soft resets: the hand-over itself cannot be hit, because CONTROL is
    // refused until the engine is idle, at the core edge after the flush
    // starts. Step n lands at core edge n + 1 of the flush. A first run
    // gives the flush's start, and the swept run is started a whole number
    // of phase periods later, so both runs see the same edges.
    task automatic sweep_bist_soft_reset(input logic [31:0] bits);
        longint start_ps;
        longint flush_delay_ps;
        longint shift_ps;
        longint landing_ps;

        stage = "BIST ahead of the sweep";
        start_ps = core_edge_after(now_ps() + 2000000);
        write_landing(REG_BIST_CONTROL, BIST_START, start_ps);
        @(posedge probe_flush_busy);
        flush_delay_ps = now_ps() - start_ps;
        wait_status(BIST_DONE, 1'b1, BIST_TIMEOUT_CYCLES * CORE_PERIOD_NS, "BIST ahead of the sweep");
        wait_status(FLUSH_BUSY, 1'b0, FLUSH_TIMEOUT_NS, "flush after the BIST ahead of the sweep");
        expect_reg(REG_BIST_RESULT, 0, "BIST_RESULT ahead of the sweep");
        note($sformatf("BIST started at %0d ps, its flush %0d ps later", start_ps, flush_delay_ps));

        stage = $sformatf("%s step %0d", family, step);
        shift_ps = PHASE_REPEAT_PS;
        while (start_ps + shift_ps < now_ps() + 2000000)
            shift_ps += PHASE_REPEAT_PS;
        write_landing(REG_BIST_CONTROL, BIST_START, start_ps + shift_ps);
        landing_ps = start_ps + shift_ps + flush_delay_ps + longint'(step + 1) * CORE_PERIOD_PS;
        fork
            write_landing(REG_CONTROL, skip_reset ? 32'h0 : bits, landing_ps);
        join_none

        @(posedge probe_flush_busy);
        if (now_ps() != start_ps + shift_ps + flush_delay_ps)
            error($sformatf("the flush started at %0d ps, in the first run at the same phase at %0d ps",
                            now_ps(), start_ps + shift_ps + flush_delay_ps));
        fork
            watch(CORE_AND_CAMERA, ENDS_FLUSH_IDLE, '0);
        join_none
        repeat (step + 1)
            @(posedge clk_core);
        #(0.002);
        if (now_ps() - 2 != landing_ps)
            error($sformatf("core edge %0d of the flush came at %0d ps, expected at %0d ps", step + 1,
                            now_ps() - 2, landing_ps));
        if (!skip_reset && soft_rise_ps != landing_ps)
            error($sformatf("the soft reset took effect at %0d ps, aimed at the core edge at %0d ps",
                            soft_rise_ps, landing_ps));
        classify(watch_ended, step + 1);
        wait (!spi_busy);

        // The flush is held while the bits are set, and ends once they clear
        stage = $sformatf("%s step %0d after the soft reset", family, step);
        expect_reg(REG_CONTROL, bits, "CONTROL with the soft reset set");
        expect_reg(REG_STATUS, 32'h1 << FLUSH_BUSY, "FLUSH_BUSY with the soft reset set",
                   32'h1 << FLUSH_BUSY);
        write_reg(REG_CONTROL, 0);
        wait_status(FLUSH_BUSY, 1'b0, FLUSH_TIMEOUT_NS, "flush after the soft reset");
        expect_reg(REG_STATUS, 32'h1 << BIST_DONE, "STATUS after the soft reset",
                   32'h1 << BIST_BUSY | 32'h1 << BIST_DONE | 32'h1 << BIST_ABORTED | 32'h1 << FLUSH_BUSY);
        expect_reg(REG_BIST_RESULT, 0, "BIST_RESULT after the soft reset");
        check_camera_root("after the soft reset");
        frame_setup();
    endtask

    // Every rising edge of the camera root must come with one of cam_clk.
    // The times are compared in whole picoseconds, because a cam_clk phase
    // that is not a whole number of nanoseconds leaves the real times a
    // rounding apart.
    int root_edges  = 0;
    int root_strays = 0;

    always @(posedge probe_camera_root) begin
        #(0.001);
        root_edges++;
        if (now_ps() - 1 != cam_rise_ps)
            root_strays++;
    end

    task automatic check_camera_root(input string what);
        int edges;
        int strays;

        edges = root_edges;
        strays = root_strays;
        #(100.0 * CAM_PERIOD_NS);
        if (root_edges - edges < 95 || root_strays != strays)
            error($sformatf("%s: camera root gave %0d edges in 100 cam_clk periods, %0d away from cam_clk",
                            what, root_edges - edges, root_strays - strays));
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        realtime release_time;

        // The chip's own assertions judge nothing until the first reset has
        // acted, since a random start may hold states that no input reaches
        $assertoff;
        $timeformat(-9, 3, " ns", 14);
        void'($value$plusargs("family=%s", family));
        void'($value$plusargs("step=%d", step));
        void'($value$plusargs("inject=%s", inject));
        skip_reset   = inject == "skip_reset";
        early_access = inject == "early_access";

        fork
            begin
                #(4.0e6);
                error("watchdog: the run passed 4 ms");
                finish_run();
            end
        join_none

        vectors = new("random");
        if (!vectors.load(CASE_FOLDER)) begin
            error({"case vectors: ", vectors.problem});
            finish_run();
        end
        if (inject != "" && !early_access && !skip_reset) begin
            error({"unknown +inject=", inject});
            finish_run();
        end
        if (phase_shift_ps("cam_phase", CAM_PERIOD_PS) < 0 || phase_shift_ps("spi_phase", SPI_PERIOD_PS) < 0) begin
            error("+cam_phase and +spi_phase take a fraction of the period, from 0 up to 1");
            finish_run();
        end
        note($sformatf("%s step %0d%s", family, step, inject != "" ? {", bad input ", inject} : ""));
        note($sformatf("cam_clk shifted by %0d ps and SPI transfers by %0d ps against clk_core",
                       phase_shift_ps("cam_phase", CAM_PERIOD_PS), phase_shift_ps("spi_phase", SPI_PERIOD_PS)));

        // Random start, then rst_n at its least length and the first access
        // the interface allows after it.
        // In this simulation an asynchronous reset acts at its falling edge, and a
        // reset net that powers up low has none, so the chip first runs with
        // rst_n high until every reset net has risen.
        // spi_cs_n, which holds the SPI transfer state clear, gets a low
        // pulse for the same reason.
        stage = "power-up";
        #(FREE_RUN_NS / 2.0);
        spi_cs_n = 1'b0;
        #(SPI_PERIOD_NS);
        spi_cs_n = 1'b1;
        #(FREE_RUN_NS / 2.0);
        if ({probe_core_reset, probe_camera_reset, probe_camera_clear} !== 3'b111)
            error($sformatf("reset nets still low after %0.0f ns with rst_n high: core %b, camera %b, camera clear %b",
                            FREE_RUN_NS, probe_core_reset, probe_camera_reset, probe_camera_clear));
        pulse_reset();
        $asserton;
        release_time = $realtime;
        first_access_after_reset(release_time);
        check_reset_values("after the first rst_n");

        case (family)
            "spi_read_rst":    run = 1;
            "spi_write_rst":   run = 2;
            "spi_write_cs":    run = 3;
            "switch_rst":      run = 4;
            "switch_back_rst": run = 5;
            "pixel_rst":       run = 6;
            "pixel_core":      run = 7;
            "pixel_camera":    run = 8;
            "pixel_both":      run = 9;
            "map_rst":         run = 10;
            "map_core":        run = 11;
            "map_camera":      run = 12;
            "map_both":        run = 13;
            "flush_rst":       run = 14;
            "release_rst":     run = 15;
            "flush_all":       run = 16;
            "bist_end_rst":    run = 17;
            "bist_end_core":   run = 18;
            "bist_end_camera": run = 19;
            "bist_end_both":   run = 20;
            default: begin
                error({"unknown +family=", family});
                finish_run();
            end
        endcase
    end

    // Each family has a process of its own, which keeps the compiled code
    // of every process small
    int run = 0;

    task automatic frame_setup();
        stage = "setup";
        configure();
        load_reference();
        write_reg(REG_CONTROL, CAPTURE_EN);
        expect_reg(REG_CONTROL, CAPTURE_EN, "CONTROL after enabling capture");
        warm_frame();
        stage = $sformatf("%s step %0d", family, step);
    endtask

    initial begin wait (run == 1);  sweep_spi_read();                                        finish_run(); end
    initial begin wait (run == 2);  sweep_spi_write();                                       finish_run(); end
    initial begin wait (run == 3);  sweep_spi_chip_select();                                 finish_run(); end
    initial begin wait (run == 4);  sweep_switch(1'b0);                                      finish_run(); end
    initial begin wait (run == 5);  sweep_switch(1'b1);                                      finish_run(); end
    initial begin wait (run == 6);  frame_setup(); sweep_fifo_chip_reset(1'b0);              finish_run(); end
    initial begin wait (run == 7);  frame_setup(); sweep_fifo_soft_reset(1'b0, CORE_RESET);  finish_run(); end
    initial begin wait (run == 8);  frame_setup(); sweep_fifo_soft_reset(1'b0, CAMERA_RESET); finish_run(); end
    initial begin wait (run == 9);  frame_setup(); sweep_fifo_soft_reset(1'b0, CORE_RESET | CAMERA_RESET);
                                    finish_run(); end
    initial begin wait (run == 10); frame_setup(); sweep_fifo_chip_reset(1'b1);              finish_run(); end
    initial begin wait (run == 11); frame_setup(); sweep_fifo_soft_reset(1'b1, CORE_RESET);  finish_run(); end
    initial begin wait (run == 12); frame_setup(); sweep_fifo_soft_reset(1'b1, CAMERA_RESET); finish_run(); end
    initial begin wait (run == 13); frame_setup(); sweep_fifo_soft_reset(1'b1, CORE_RESET | CAMERA_RESET);
                                    finish_run(); end
    initial begin wait (run == 14); frame_setup(); sweep_flush(1'b0, 1'b0);                  finish_run(); end
    initial begin wait (run == 15); frame_setup(); sweep_flush(1'b1, 1'b0);                  finish_run(); end
    initial begin wait (run == 16); frame_setup(); sweep_flush(1'b0, 1'b1);                  finish_run(); end
    initial begin wait (run == 17); sweep_bist_end();                                        finish_run(); end
    initial begin wait (run == 18); sweep_bist_soft_reset(CORE_RESET);                       finish_run(); end
    initial begin wait (run == 19); sweep_bist_soft_reset(CAMERA_RESET);                     finish_run(); end
    initial begin wait (run == 20); sweep_bist_soft_reset(CORE_RESET | CAMERA_RESET);        finish_run(); end

endmodule
