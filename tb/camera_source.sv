// ----------------------------------------------------------------------------
// camera_source.sv   Line-scan camera model for the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module camera_source
    import bench_pkg::*;
(
    input  logic        cam_clk,
    output logic        cam_fval,
    output logic        cam_lval,
    output logic [11:0] cam_data
);

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    real period_ns         = CAM_PERIOD_NS;
    int  line_blank        = DEFAULT_LINE_BLANK;
    int  blank_schedule [$];
    int  front_porch       = FRAME_FRONT_PORCH;
    int  back_porch        = FRAME_BACK_PORCH;
    int  frame_blank       = FRAME_BLANK;

    // A short line is followed by extra blanking for the core's pad pixels,
    // because the next line would otherwise fill the pixel FIFO during them
    int  short_margin      = SHORT_LINE_MARGIN;

    // Frame shape
    // Extra lines repeat the frame's lines again from its first.
    int  stop_after_line   = -1;
    int  missing_after     = -1;
    int  extra_lines       = 0;

    // ------------------------------------------------------------------------
    // Progress
    // ------------------------------------------------------------------------

    int      frame_line    = -1;
    bit      stop_stream   = 0;
    bit      streaming     = 0;
    realtime line_time     = 0;
    event    line_started;
    event    frame_ended;

    initial begin
        cam_fval = 1'b0;
        cam_lval = 1'b0;
        cam_data = 12'd0;
    end

    // ------------------------------------------------------------------------
    // One camera cycle
    // ------------------------------------------------------------------------

    function automatic real launch_delay();
        return CAM_LAUNCH_MIN_NS + (CAM_LAUNCH_MAX_NS - CAM_LAUNCH_MIN_NS) * ($urandom % 1000) / 1000.0;
    endfunction

    task automatic launch(input bit fval, input bit lval, input logic [11:0] data);
        @(posedge cam_clk);
        #(launch_delay());
        cam_fval = fval;
        cam_lval = lval;
        cam_data = data;
    endtask

    // Pins set at once, for a line that is already running when cam_clk starts
    task automatic present(input bit fval, input bit lval, input logic [11:0] data);
        cam_fval = fval;
        cam_lval = lval;
        cam_data = data;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles)
            launch(1'b0, 1'b0, 12'($urandom));
    endtask

    task automatic blank(input int cycles);
        repeat (cycles)
            launch(1'b1, 1'b0, 12'($urandom));
    endtask

    function automatic int pad_cycles(int length);
        if (length >= LINE_PIXELS)
            return 0;
        return $rtoi($ceil((LINE_PIXELS - length) * CORE_PERIOD_NS / period_ns)) + short_margin;
    endfunction

    function automatic int next_blank();
        if (blank_schedule.size() > 0)
            return blank_schedule.pop_front();
        return line_blank;
    endfunction

    function automatic int gap_after(int length);
        int blank_cycles;

        blank_cycles = next_blank();
        return pad_cycles(length) > blank_cycles ? pad_cycles(length) : blank_cycles;
    endfunction

    // ------------------------------------------------------------------------
    // Lines and frames
    // ------------------------------------------------------------------------

    task automatic send_line(input case_vectors vectors, input int line, input int position);
        int first;

        first = vectors.line_first[line];
        for (int p = 0; p < vectors.line_length[line]; p++) begin
            launch(1'b1, 1'b1, vectors.pixel[first + p][11:0]);
            if (p == 0) begin
                frame_line = position;
                line_time  = $realtime;
                -> line_started;
            end
        end
    endtask

    // Frames are played by one process, so that the callers stay small
    bit          request_pending = 0;
    case_vectors request_vectors;
    int          request_frame;
    event        frame_done;

    task automatic send_frame(input case_vectors vectors, input int frame);
        while (request_pending)
            @(frame_done);
        request_vectors = vectors;
        request_frame   = frame;
        request_pending = 1;
        @(frame_done);
    endtask

    initial begin
        forever begin
            wait (request_pending);
            play_frame(request_vectors, request_frame);
            request_pending = 0;
            -> frame_done;
        end
    end

    task automatic play_frame(input case_vectors vectors, input int frame);
        int first;
        int count;
        int total;
        int line;
        int length;

        first = vectors.frame_first_line[frame];
        count = vectors.frame_line_count[frame];
        if (stop_after_line >= 0 && stop_after_line < count)
            count = stop_after_line + 1;
        total = count + extra_lines;

        frame_line = -1;
        blank(front_porch);

        for (int position = 0; position < total; position++) begin
            line = first + position % count;
            send_line(vectors, line, position);
            length = vectors.line_length[line];
            if (position < total - 1) begin
                blank(gap_after(length));
                if (position == missing_after)
                    blank(LINE_PIXELS + line_blank);
            end
        end

        // A short last line ends with the frame, so cam_fval falls inside it
        if (length >= LINE_PIXELS)
            blank(back_porch);
        frame_line = -1;
        launch(1'b0, 1'b0, 12'($urandom));
        -> frame_ended;
        idle(frame_blank + pad_cycles(length) - 1);
    endtask

    // Frames in file order until stop_stream is set, for traffic that nothing checks
    task automatic stream(input case_vectors vectors);
        int frame;

        frame = 0;
        stop_stream = 0;
        streaming = 1;
        while (!stop_stream) begin
            send_frame(vectors, frame);
            frame = (frame + 1) % vectors.frames();
        end
        streaming = 0;
    endtask

    task automatic wait_line(input int position);
        do
            @(line_started);
        while (frame_line != position);
    endtask

endmodule
