// ----------------------------------------------------------------------------
// fifo_tb.sv   Unit testbench of the pixel and map FIFOs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fifo_tb;

    localparam realtime CORE_PERIOD        = 8.695;
    localparam realtime CAM_PERIODS [2]    = '{10.0, 8.0};
    localparam int      ROUNDS             = 16;
    localparam int      SOFT_RESET_CYCLES  = 47;
    localparam int      CLEAR_LEAST_CYCLES = 7;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic    clk_core   = 1'b0;
    logic    cam_clk    = 1'b0;
    realtime cam_half   = 5.0;
    bit      cam_run    = 1;
    logic    stop_level = 1'b0;

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    // cam_clk keeps its own grid and holds stop_level while stopped
    initial begin
        #($urandom_range(0, 10000) / 1000.0);
        forever begin
            #(cam_half);
            cam_clk = cam_run ? ~cam_clk : stop_level;
        end
    end

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    logic        rst_n             = 1'b0;
    logic        core_soft_reset   = 1'b0;
    logic        camera_soft_reset = 1'b0;
    logic        bist_flush        = 1'b0;
    logic [15:0] write_word        = '0;
    logic        fifo_take         = 1'b0;
    logic        res_valid         = 1'b0;
    logic [31:0] res_data          = '0;

    logic [5:0]  core_clock;
    logic        camera_clock;
    logic        core_reset_n;
    logic        camera_reset_n;
    logic        camera_stopped;
    logic        flush_busy;
    logic        core_clear;
    logic        pipeline_clear;
    logic        camera_flush;
    logic        camera_clear_n;
    logic        result_open;
    logic        write_enable;
    logic        write_full;
    logic        fifo_valid;
    logic [15:0] fifo_word;
    logic        pixel_fifo_empty;
    logic        map_overflow;
    logic        map_fifo_empty;
    logic        map_valid;
    logic [15:0] map_data;

    clock_reset u_clocks (
        .clk_core             (clk_core),
        .cam_clk              (cam_clk),
        .spi_sclk             (1'b0),
        .rst_n                (rst_n),
        .test_mode            (1'b0),
        .scan_en              (1'b0),
        .bist_clock_request   (1'b0),
        .bist_clock_ready     (),
        .core_clock           (core_clock),
        .camera_clock         (camera_clock),
        .spi_clock            (),
        .map_clk              (),
        .core_reset_n         (core_reset_n),
        .camera_reset_n       (camera_reset_n),
        .spi_reset_n          (),
        .camera_clock_stopped (camera_stopped)
    );

    fifo_flush u_flush (
        .test_mode           (1'b0),
        .core_clock          (core_clock[0]),
        .core_reset_n        (core_reset_n),
        .core_soft_reset     (core_soft_reset),
        .camera_soft_reset   (camera_soft_reset),
        .bist_flush          (bist_flush),
        .camera_clock_stopped(camera_stopped),
        .flush_busy          (flush_busy),
        .core_clear          (core_clear),
        .pipeline_clear      (pipeline_clear),
        .camera_clock        (camera_clock),
        .camera_reset_n      (camera_reset_n),
        .result_open         (result_open),
        .camera_flush        (camera_flush),
        .camera_clear_n      (camera_clear_n)
    );

    pixel_fifo u_pixel (
        .test_mode        (1'b0),
        .camera_clock     (camera_clock),
        .camera_reset_n   (camera_reset_n),
        .camera_clear_n   (camera_clear_n),
        .camera_flush     (camera_flush),
        .write_enable     (write_enable),
        .write_word       (write_word),
        .write_full       (write_full),
        .core_clock       (core_clock[1]),
        .core_reset_n     (core_reset_n),
        .flush_busy       (flush_busy),
        .core_clear       (core_clear),
        .fifo_valid       (fifo_valid),
        .fifo_word        (fifo_word),
        .fifo_take        (fifo_take),
        .pixel_fifo_empty (pixel_fifo_empty),
        .bist_en          (1'b0),
        .bist_write       (1'b0),
        .bist_read        (1'b0),
        .bist_addr        (8'd0),
        .bist_pattern     (1'b0),
        .bist_check       (1'b0),
        .bist_expect      (1'b0),
        .bist_mismatch    ()
    );

    map_output u_map (
        .test_mode      (1'b0),
        .core_clock     (core_clock[2]),
        .core_reset_n   (core_reset_n),
        .flush_busy     (flush_busy),
        .core_clear     (core_clear),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .map_overflow   (map_overflow),
        .map_fifo_empty (map_fifo_empty),
        .camera_clock   (camera_clock),
        .camera_reset_n (camera_reset_n),
        .camera_clear_n (camera_clear_n),
        .camera_flush   (camera_flush),
        .result_open    (result_open),
        .map_valid      (map_valid),
        .map_data       (map_data),
        .bist_en        (1'b0),
        .bist_write     (1'b0),
        .bist_read      (1'b0),
        .bist_addr      (8'd0),
        .bist_pattern   (1'b0),
        .bist_check     (1'b0),
        .bist_expect    (1'b0),
        .bist_mismatch  ()
    );

    // ------------------------------------------------------------------------
    // Verdict and coverage
    // ------------------------------------------------------------------------

    int errors          = 0;
    int pixels_read     = 0;
    int pixels_refused  = 0;
    int longest_run     = 0;
    int results_made    = 0;
    int results_written = 0;
    int results_flushed = 0;
    int results_dropped = 0;
    int results_read    = 0;
    int flushes         = 0;
    int stops           = 0;
    int longest_flush   = 0;

    function automatic void error(string text);
        errors++;
        if (errors <= 20)
            $display("[%0t] ERROR %s", $realtime, text);
    endfunction

    // ------------------------------------------------------------------------
    // Pixel FIFO: camera writer and core reader
    // ------------------------------------------------------------------------

    int          write_percent = 100;
    int          take_percent  = 100;
    bit          traffic       = 0;
    logic        write_request = 1'b0;
    logic [1:0]  write_allowed = '0;
    logic [15:0] pixel_model [$];

    // Writer
    // The enable is a gate on a registered request, like the capture logic's,
    // because the macro's collision check samples it at read edges. A word
    // that finds the FIFO full is dropped.
    assign write_enable = write_request && write_allowed[1] && !write_full && !camera_flush;

    always @(posedge camera_clock) begin
        if (write_request && write_allowed[1] && write_full && !camera_flush)
            pixels_refused++;
        if (write_enable)
            write_word <= write_word + 16'd1;
        write_request <= traffic && $urandom_range(0, 99) < write_percent;
    end

    // Writes start two edges after the camera side leaves its clear, as the
    // capture enable does through its synchronizer. A flush still pending at
    // that point reaches the camera side after the same two edges, and the
    // pixel FIFO relies on no word being written before it does.
    always @(posedge camera_clock or negedge camera_clear_n) begin
        if (!camera_clear_n)
            write_allowed <= '0;
        else
            write_allowed <= {write_allowed[0], 1'b1};
    end

    // Words written, cleared with the camera side
    always @(negedge camera_clear_n)
        pixel_model.delete();

    always @(posedge camera_clock) begin
        if (!camera_clear_n || camera_flush)
            pixel_model.delete();
        else if (write_enable)
            pixel_model.push_back(write_word);
    end

    // Reader
    // With words in the macro and the core taking every cycle, the head must
    // hold a word every cycle after the first three.
    int       run_length  = 0;
    bit [3:0] full_demand = '0;
    bit       busy_last   = 0;

    always @(negedge clk_core) begin
        bit take_now;
        take_now = traffic ? $urandom_range(0, 99) < take_percent : 1'b1;

        if (flush_busy && busy_last && fifo_valid)
            error("pixel FIFO head valid during a flush");
        busy_last = flush_busy;

        full_demand = {full_demand[2:0], !u_pixel.ram_empty && !flush_busy && fifo_take};
        if (&full_demand && !fifo_valid)
            error("pixel FIFO head empty with words in the macro");

        if (fifo_valid && fifo_take && !flush_busy)
            run_length++;
        else
            run_length = 0;
        if (run_length > longest_run)
            longest_run = run_length;

        if (fifo_valid && take_now && !flush_busy) begin
            pixels_read++;
            if (pixel_model.size() == 0)
                error($sformatf("pixel word %h read, none written", fifo_word));
            else if (pixel_model[0] !== fifo_word)
                error($sformatf("pixel word %h read, %h expected", fifo_word, pixel_model[0]));
            if (pixel_model.size() != 0)
                void'(pixel_model.pop_front());
        end
        fifo_take <= take_now;
    end

    // Pipeline clear
    // The core pipeline takes no word from the FIFO head and passes no result
    // during a clear. It relies on the clear never lasting a single cycle,
    // and on the head holding a word in its first cycle at most.
    int clear_length   = 0;
    int clears         = 0;
    int shortest_clear = 0;

    always @(negedge clk_core) begin
        if (pipeline_clear && clear_length > 0 && fifo_valid)
            error("pixel FIFO head valid after the first cycle of a pipeline clear");
        if (!pipeline_clear && clear_length > 0) begin
            if (clear_length < CLEAR_LEAST_CYCLES)
                error($sformatf("pipeline clear high for %0d core cycles", clear_length));
            if (clears == 0 || clear_length < shortest_clear)
                shortest_clear = clear_length;
            clears++;
        end
        clear_length = pipeline_clear ? clear_length + 1 : 0;
    end

    // ------------------------------------------------------------------------
    // Map FIFO: core producer and map bus receiver
    // ------------------------------------------------------------------------

    int          map_percent  = 30;
    logic [15:0] result_count = '0;
    logic [31:0] map_model [$];
    bit          clear_last   = 0;

    // Producer, held off while the pipeline is cleared
    always @(negedge clk_core) begin
        bit make_now;

        if (u_map.result_valid && flush_busy)
            results_flushed++;
        if (u_map.write_enable) begin
            map_model.push_back(u_map.result_data);
            results_written++;
        end
        if (map_overflow)
            results_dropped++;
        if (core_clear && !clear_last)
            map_model.delete();
        clear_last = core_clear;

        make_now = traffic && $urandom_range(0, 99) < map_percent && !pipeline_clear && core_reset_n;
        res_valid <= make_now;
        if (make_now) begin
            results_made++;
            result_count++;
            res_data <= {result_count ^ 16'ha5a5, result_count};
        end
    end

    // Receiver, two beats a result
    bit          second_due = 0;
    logic [15:0] first_beat;

    always @(negedge camera_clear_n)
        second_due = 0;

    always @(negedge cam_clk) begin
        if (second_due) begin
            second_due = 0;
            if (!map_valid) begin
                error("map bus idle between the two beats of a result");
            end else begin
                results_read++;
                if (map_model.size() == 0)
                    error($sformatf("result %h read, none written", {map_data, first_beat}));
                else if (map_model[0] !== {map_data, first_beat})
                    error($sformatf("result %h read, %h expected", {map_data, first_beat}, map_model[0]));
                if (map_model.size() != 0)
                    void'(map_model.pop_front());
            end
        end else if (map_valid) begin
            if (camera_flush && !result_open)
                error("result started during a flush");
            second_due = 1;
            first_beat = map_data;
        end
    end

    // ------------------------------------------------------------------------
    // Traffic rates
    // ------------------------------------------------------------------------

    initial forever begin
        repeat ($urandom_range(500, 6000)) @(negedge clk_core);
        case ($urandom_range(0, 6))
            0, 1, 2: take_percent = 100;
            3:       take_percent = 90;
            4:       take_percent = 50;
            5:       take_percent = 10;
            6:       take_percent = 0;
        endcase
    end

    initial forever begin
        repeat ($urandom_range(500, 6000)) @(negedge clk_core);
        case ($urandom_range(0, 3))
            0, 1: write_percent = 100;
            2:    write_percent = 90;
            3:    write_percent = 50;
        endcase
    end

    initial forever begin
        repeat ($urandom_range(1000, 8000)) @(negedge clk_core);
        case ($urandom_range(0, 3))
            0: map_percent = 5;
            1: map_percent = 30;
            2: map_percent = 45;
            3: map_percent = 80;
        endcase
    end

    // ------------------------------------------------------------------------
    // Actions
    // ------------------------------------------------------------------------

    typedef enum {
        CORE_RESET,
        CAMERA_RESET,
        BIST_FLUSH,
        STOP,
        STOP_FLUSH,
        STOP_CAMERA_RESET,
        STOP_IN_FLUSH
    } action_t;

    task automatic core_cycles(input int count);
        repeat (count) @(negedge clk_core);
    endtask

    // A flush ends within 16 camera and 16 core cycles of its last request
    task automatic expect_flush_end();
        int limit = 16 + int'($ceil(16.0 * 2.0 * cam_half / CORE_PERIOD));
        int waited = 0;
        while (flush_busy && waited <= limit) begin
            core_cycles(1);
            waited++;
        end
        if (flush_busy)
            error($sformatf("flush still busy %0d core cycles after its request ended", waited));
        if (waited > longest_flush)
            longest_flush = waited;
    endtask

    task automatic soft_reset(input bit camera, input int cycles);
        if (camera)
            camera_soft_reset = 1'b1;
        else
            core_soft_reset = 1'b1;
        core_cycles(cycles);
        camera_soft_reset = 1'b0;
        core_soft_reset   = 1'b0;
        flushes++;
    endtask

    task automatic pulse_bist_flush();
        bist_flush = 1'b1;
        core_cycles(1);
        bist_flush = 1'b0;
        flushes++;
    endtask

    task automatic stop_camera();
        @(negedge cam_clk);
        stop_level = 1'($urandom_range(0, 1));
        cam_run    = 0;
        stops++;
    endtask

    task automatic run_action(input action_t action);
        case (action)
            CORE_RESET, CAMERA_RESET: begin
                soft_reset(action == CAMERA_RESET, $urandom_range(SOFT_RESET_CYCLES, 300));
                expect_flush_end();
            end
            BIST_FLUSH: begin
                pulse_bist_flush();
                expect_flush_end();
            end
            STOP: begin
                stop_camera();
                core_cycles($urandom_range(20, 600));
                cam_run = 1;
            end

            // The core side must not wait for a stopped camera
            STOP_FLUSH: begin
                stop_camera();
                core_cycles($urandom_range(0, 60));
                pulse_bist_flush();
                core_cycles(60);
                if (!camera_stopped)
                    error("cam_clk not flagged stopped");
                if (flush_busy)
                    error("flush waits for a stopped cam_clk");
                core_cycles($urandom_range(10, 400));
                cam_run = 1;
            end

            // cam_clk restarts while the bit is still held, or after. A second
            // flush follows at once, which may meet an acknowledge of the first.
            STOP_CAMERA_RESET: begin
                stop_camera();
                camera_soft_reset = 1'b1;
                core_cycles($urandom_range(SOFT_RESET_CYCLES, 200));
                if ($urandom_range(0, 1) == 1)
                    cam_run = 1;
                core_cycles($urandom_range(0, 100));
                camera_soft_reset = 1'b0;
                flushes++;
                core_cycles($urandom_range(0, 100));
                cam_run = 1;
                core_cycles($urandom_range(0, 12));
                pulse_bist_flush();
                expect_flush_end();
            end

            // cam_clk stops after the acknowledge and the flush ends without
            // the camera side. A flush that starts as soon as cam_clk restarts
            // must first see the old acknowledge fall.
            STOP_IN_FLUSH: begin
                core_soft_reset = 1'b1;
                core_cycles(SOFT_RESET_CYCLES);
                stop_camera();
                core_cycles($urandom_range(1, 20));
                core_soft_reset = 1'b0;
                flushes++;
                core_cycles(60);
                if (flush_busy)
                    error("flush waits for a stopped cam_clk");
                core_cycles($urandom_range(0, 100));
                cam_run = 1;
                core_cycles($urandom_range(0, 4));
                pulse_bist_flush();
                expect_flush_end();
            end
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic run_phase(input realtime cam_period);
        action_t actions [$];

        rst_n    = 1'b0;
        cam_half = cam_period / 2.0;
        #(200.0) rst_n = 1'b1;
        pixels_read     = 0;
        pixels_refused  = 0;
        results_made    = 0;
        results_written = 0;
        results_flushed = 0;
        results_dropped = 0;
        results_read    = 0;
        core_cycles(30);
        traffic = 1;

        // Every action in each round, in random order
        repeat (ROUNDS) begin
            for (int action = CORE_RESET; action <= STOP_IN_FLUSH; action++)
                actions.push_back(action_t'(action));
            actions.shuffle();
            foreach (actions[index]) begin
                core_cycles($urandom_range(1000, 6000));
                run_action(actions[index]);
            end
            actions.delete();
        end

        // Drain and check that nothing is left
        traffic = 0;
        core_cycles(3000);
        if (pixel_model.size() != 0 || !pixel_fifo_empty)
            error($sformatf("%0d pixel words left, pixel_fifo_empty %b", pixel_model.size(), pixel_fifo_empty));
        if (map_model.size() != 0 || !map_fifo_empty || second_due)
            error($sformatf("%0d results left, map_fifo_empty %b", map_model.size(), map_fifo_empty));
        if (pixels_refused == 0)
            error("pixel FIFO never full");
        if (results_dropped == 0)
            error("map FIFO never overflowed");
        if (results_made != results_written + results_flushed + results_dropped)
            error($sformatf("%0d results made, %0d written, %0d flushed, %0d dropped",
                            results_made, results_written, results_flushed, results_dropped));

        $display("cam_clk %0.1f ns: %0d pixels read, %0d refused, %0d results read, %0d dropped",
                 cam_period, pixels_read, pixels_refused, results_read, results_dropped);
    endtask

    initial begin
        foreach (CAM_PERIODS[index])
            run_phase(CAM_PERIODS[index]);

        $display("%0d flushes, longest %0d core cycles after the request, %0d stops, longest full-rate run %0d",
                 flushes, longest_flush, stops, longest_run);
        $display("%0d pipeline clears, shortest %0d core cycles", clears, shortest_clear);
        if (clears == 0)
            error("no pipeline clear");
        if (longest_run < 1024)
            error($sformatf("longest full-rate run %0d words", longest_run));

        $display("%0d errors", errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
