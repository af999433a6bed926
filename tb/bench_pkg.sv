// ----------------------------------------------------------------------------
// bench_pkg.sv   Testbench timing, register map and case vectors
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package bench_pkg;

    // ------------------------------------------------------------------------
    // Clock periods (ns)
    // ------------------------------------------------------------------------

    localparam real CORE_PERIOD_NS          = 8.695;
    localparam real CAM_PERIOD_NS           = 10.0;
    localparam real THROUGHPUT_CAM_NS       = 8.0;
    localparam real OVERFLOW_CAM_NS         = 5.0;
    localparam real SPI_PERIOD_NS           = 40.0;
    localparam real SHIFT_PERIOD_NS         = 40.0;

    // ------------------------------------------------------------------------
    // Interface timing (ns)
    // ------------------------------------------------------------------------

    localparam real CAM_LAUNCH_MIN_NS       = 0.5;
    localparam real CAM_LAUNCH_MAX_NS       = 4.5;
    localparam real SPI_LAUNCH_NS           = 6.0;
    localparam real SPI_CS_RAISE_NS         = 20.0;
    localparam real RESET_LENGTH_NS         = 100.0;
    localparam real SOFT_RESET_LENGTH_NS    = 400.0;
    localparam real SPI_IDLE_AFTER_RESET_NS = 100.0;
    localparam real OUTPUT_SETTLE_NS        = 2.0;
    localparam real POWER_UP_NS             = 50.0;
    localparam real POWER_ON_RESET_NS       = 400.0;
    localparam real POWER_ON_SETTLE_NS      = 200.0;

    // ------------------------------------------------------------------------
    // Sweeps and waits (ns)
    // ------------------------------------------------------------------------

    localparam real SPI_START_STEP_NS       = 0.5;
    localparam real RELEASE_STEP_NS         = 1.0;
    localparam real CLOCK_PHASE_STEP_NS     = 0.87;
    localparam real FAULT_PHASE_STEP_NS     = 3.3;
    localparam real RATIO_CAM_PHASE_NS      = 2.0;
    localparam real CAPTURE_SETTLE_NS       = 1000.0;
    localparam real FLUSH_TIMEOUT_NS        = 5000.0;

    // ------------------------------------------------------------------------
    // Sizes and cycle counts
    // ------------------------------------------------------------------------

    localparam int  LINE_PIXELS             = 1024;
    localparam int  ROW_RESULTS             = 510;
    localparam int  REF_ENTRIES             = 1024;
    localparam int  CLOCK_STOP_CORE_CYCLES  = 32;
    localparam int  BIST_TIMEOUT_CYCLES     = 30000;

    // A March C- run takes about 11,000 core cycles
    localparam int  BIST_LEAST_CYCLES       = 9000;

    // Line blanking in camera cycles. Below 124 cycles at 8 ns the camera's
    // line rate passes the core's, and the pixel FIFO would overflow.
    localparam int  WORKLOAD_LINE_BLANK     = 64;
    localparam int  THROUGHPUT_LINE_BLANK   = 124;
    localparam int  DEFAULT_LINE_BLANK      = 24;
    localparam int  OVERFLOW_LINE_BLANK     = 2000;
    localparam int  FRAME_FRONT_PORCH       = 6;
    localparam int  FRAME_BACK_PORCH        = 6;
    localparam int  FRAME_BLANK             = 40;
    localparam int  BIST_FRAME_BLANK        = 600;

    // Camera cycles beyond a short line's pad time before the next line
    // starts. The negative value leaves the core some pad pixels to stall
    // on, few enough that the pixel FIFO takes the next line at 8 ns.
    localparam int  SHORT_LINE_MARGIN       = 16;
    localparam int  STALL_LINE_MARGIN       = -48;

    localparam int  BIST_ABORT_CYCLES       = 2000;
    localparam int  BIST_EXTRA_LINES        = 28;
    localparam int  TEST_MODE_COMMAND_CYCLES = 16;
    localparam int  SHIFT_CYCLES            = 1000;
    localparam real TRANSIENT_WRITE_DELAY_NS = 1500.0;
    localparam int  FAULT_PHASES            = 3;

    // A soft reset while cam_clk is stopped clears the camera side, which
    // then stays cleared for the first two edges after cam_clk restarts
    localparam int  RESTART_CLEAR_EDGES     = 2;

    // Soft reset bit cleared this long after cam_clk restarts, in steps
    localparam int  RESTART_POINTS          = 8;
    localparam real RESTART_STEP_NS         = 10.0;
    localparam int  SOFT_SWEEP_POINTS       = 7;
    localparam int  SOFT_SWEEP_RANDOM_POINTS = 2;

    // How long, in line times, a frame's last result may lag its last pixel
    localparam real DRAIN_LINE_TIMES        = 3.0;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    localparam logic [6:0] REG_ID            = 7'h00;
    localparam logic [6:0] REG_CONTROL       = 7'h01;
    localparam logic [6:0] REG_STATUS        = 7'h02;
    localparam logic [6:0] REG_ERRORS        = 7'h03;
    localparam logic [6:0] REG_CARRIER_FREQ  = 7'h04;
    localparam logic [6:0] REG_CARRIER_PHASE = 7'h05;
    localparam logic [6:0] REG_QUALITY_MIN   = 7'h06;
    localparam logic [6:0] REG_MAP_SHIFT     = 7'h07;
    localparam logic [6:0] REG_REF_ADDR      = 7'h08;
    localparam logic [6:0] REG_REF_DATA      = 7'h09;
    localparam logic [6:0] REG_LINE_STALL    = 7'h0A;
    localparam logic [6:0] REG_FRAME_COUNT   = 7'h0B;
    localparam logic [6:0] REG_BIST_CONTROL  = 7'h0C;
    localparam logic [6:0] REG_BIST_RESULT   = 7'h0D;
    localparam logic [6:0] REG_FIR_COEFF     = 7'h10;

    localparam logic [31:0] ID_PART          = 32'hDF50_0100;

    localparam logic [6:0] DUMP_REGISTERS [6] = '{REG_CONTROL, REG_STATUS, REG_ERRORS, REG_LINE_STALL,
                                                 REG_FRAME_COUNT, REG_REF_ADDR};

    // CONTROL
    localparam logic [31:0] CAPTURE_EN       = 32'h1;
    localparam logic [31:0] CORE_RESET       = 32'h2;
    localparam logic [31:0] CAMERA_RESET     = 32'h4;

    // STATUS
    localparam int  REF_VALID                = 0;
    localparam int  BIST_BUSY                = 1;
    localparam int  BIST_DONE                = 2;
    localparam int  BIST_ABORTED             = 3;
    localparam int  FLUSH_BUSY               = 4;
    localparam int  CAMERA_IDLE              = 5;
    localparam int  CAMERA_CLOCK_STOPPED     = 6;

    // ERRORS
    localparam logic [31:0] PIXEL_OVERFLOW   = 32'h01;
    localparam logic [31:0] SHORT_LINE       = 32'h02;
    localparam logic [31:0] LONG_LINE        = 32'h04;
    localparam logic [31:0] MAP_OVERFLOW     = 32'h08;
    localparam logic [31:0] REFUSED          = 32'h10;

    // BIST_CONTROL
    localparam logic [31:0] BIST_START       = 32'h1;
    localparam logic [31:0] BIST_ABORT       = 32'h2;

    // BIST_RESULT
    localparam logic [31:0] FAIL_PIXEL_FIFO  = 32'h01;
    localparam logic [31:0] FAIL_REFERENCE   = 32'h02;
    localparam logic [31:0] FAIL_RING_0      = 32'h04;
    localparam logic [31:0] FAIL_MAP_FIFO    = 32'h80;

    // ------------------------------------------------------------------------
    // Shared with the memory models
    // ------------------------------------------------------------------------

    // The memory models check their pins only once reset has acted, and
    // not in scan shift, which drives the pins at random
    bit macro_checks = 0;
    int model_errors = 0;

    // Set when rst_n is first asserted. A model compares no pin against a
    // sample taken before it, since a random start can hold states that no
    // input reaches (a port read in flight with BIST enabled).
    bit reset_asserted = 0;

    // ------------------------------------------------------------------------
    // Case vectors
    // ------------------------------------------------------------------------

    localparam string CASE_FOLDER            = "tests/cases";

    class case_vectors;
        string       name;
        string       problem;
        int unsigned config_word [16];
        int unsigned reference [REF_ENTRIES];
        bit [15:0]   pixel [$];
        int          line_first [$];
        int          line_length [$];
        bit          line_frame_start [$];
        int          frame_first_line [$];
        int          frame_line_count [$];
        int unsigned map_word [$];
        int          frame_map_first [$];
        int          frame_map_count [$];

        function new(string case_name);
            name = case_name;
        endfunction

        // One hexadecimal value per line, nothing else
        function automatic bit read_words(string path, ref int unsigned words [$]);
            int          file;
            int          count;
            int unsigned value;

            words.delete();
            file = $fopen(path, "r");
            if (file == 0) begin
                problem = {"cannot open ", path};
                return 0;
            end
            while (!$feof(file)) begin
                count = $fscanf(file, "%h\n", value);
                if (count != 1)
                    break;
                words.push_back(value);
            end
            $fclose(file);
            if (words.size() == 0) begin
                problem = {"no values in ", path};
                return 0;
            end
            return 1;
        endfunction

        function automatic bit load(string folder);
            int unsigned words [$];
            int          frames;
            int          index;
            string       stem;

            stem = {folder, "/", name};

            // Configuration
            if (!read_words({stem, ".cfg.hex"}, words))
                return 0;
            if (words.size() != 16) begin
                problem = $sformatf("%s.cfg.hex holds %0d words, not 16", name, words.size());
                return 0;
            end
            foreach (config_word[i])
                config_word[i] = words[i];

            // Reference line
            if (!read_words({stem, ".ref.hex"}, words))
                return 0;
            if (words.size() != REF_ENTRIES) begin
                problem = $sformatf("%s.ref.hex holds %0d words", name, words.size());
                return 0;
            end
            foreach (reference[i])
                reference[i] = words[i];

            // Pixels, split into lines and frames
            if (!read_words({stem, ".pix.hex"}, words))
                return 0;
            if (words.size() != words[0] + 1) begin
                problem = $sformatf("%s.pix.hex announces %0d pixels and holds %0d",
                                    name, words[0], words.size() - 1);
                return 0;
            end
            for (int i = 1; i < words.size(); i++) begin
                pixel.push_back(words[i][15:0]);
                if (words[i][12]) begin
                    line_first.push_back(i - 1);
                    line_length.push_back(0);
                    line_frame_start.push_back(words[i][13]);
                    if (words[i][13]) begin
                        frame_first_line.push_back(line_first.size() - 1);
                        frame_line_count.push_back(0);
                    end
                end
                if (line_first.size() == 0 || frame_first_line.size() == 0) begin
                    problem = $sformatf("%s.pix.hex does not open with a frame start", name);
                    return 0;
                end
                line_length[line_length.size() - 1]++;
                if (words[i][12])
                    frame_line_count[frame_line_count.size() - 1]++;
            end

            // Expected map words, frame by frame
            if (!read_words({stem, ".map.hex"}, words))
                return 0;
            frames = words[0];
            if (frames != frame_first_line.size()) begin
                problem = $sformatf("%s: %0d frames of pixels, %0d of map words",
                                    name, frame_first_line.size(), frames);
                return 0;
            end
            index = 1;
            for (int frame = 0; frame < frames; frame++) begin
                if (index >= words.size() || index + words[index] >= words.size()) begin
                    problem = $sformatf("%s.map.hex ends inside frame %0d", name, frame);
                    return 0;
                end
                frame_map_first.push_back(map_word.size());
                frame_map_count.push_back(words[index]);
                for (int i = 1; i <= words[index]; i++)
                    map_word.push_back(words[index + i]);
                index += words[index] + 1;
            end
            if (index != words.size()) begin
                problem = $sformatf("%s.map.hex has %0d words after the last frame",
                                    name, words.size() - index);
                return 0;
            end
            return 1;
        endfunction

        // Working registers
        function automatic int taps();
            return config_word[4];
        endfunction

        function automatic logic [31:0] coefficient(int k);
            return {18'd0, config_word[8 + k][13:0]};
        endfunction

        function automatic int frames();
            return frame_first_line.size();
        endfunction

        function automatic string describe();
            return $sformatf("%s: %0d pixels, %0d lines, %0d frames, %0d map words, %0d taps",
                             name, pixel.size(), line_first.size(), frames(), map_word.size(),
                             taps());
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // Register values and text
    // ------------------------------------------------------------------------

    function automatic logic [31:0] fir_reset_value(int taps);
        return (8192 + taps / 2) / taps;
    endfunction

    function automatic string hex32(logic [31:0] value);
        return $sformatf("%04h_%04h", value[31:16], value[15:0]);
    endfunction

    // Empty when the register holds what was expected. Kept out of line,
    // since every register check calls it.
    function automatic string register_mismatch(string what, logic [6:0] address, logic [31:0] value,
                                                logic [31:0] expected, logic [31:0] mask);
        /*verilator no_inline_task*/
        if ((value & mask) === (expected & mask))
            return "";
        if (mask == 32'hFFFF_FFFF)
            return $sformatf("%s: register 0x%02h reads %s, expected %s",
                             what, address, hex32(value), hex32(expected));
        return $sformatf("%s: register 0x%02h reads %s, expected %s under mask %s",
                         what, address, hex32(value), hex32(expected), hex32(mask));
    endfunction

endpackage
