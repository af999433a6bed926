// ----------------------------------------------------------------------------
// clear_check.sv   Clear lengths and FIFO head during a clear
// ----------------------------------------------------------------------------

module clear_check #(
    parameter LEAST_CYCLES  = 7,
    parameter DATAPATH_LEAST = 2
) (
    input         core_clock,
    input         core_reset_n,
    input         core_soft_reset,
    input         camera_soft_reset,
    input         bist_flush,
    input         camera_clock_stopped,
    input         camera_clock,
    input         camera_reset_n,
    input         result_open,
    input         write_enable,
    input  [15:0] write_word,
    input         fifo_take,
    input         bist_start,
    input         bist_abort,
    input         capture_enable,
    input         camera_idle,
    input         map_fifo_empty,
    input         bist_clock_ready,
    input  [4:0]  bist_mismatch
);

    wire        flush_busy;
    wire        core_clear;
    wire        pipeline_clear;
    wire        camera_flush;
    wire        camera_clear_n;
    wire        write_full;
    wire        fifo_valid;
    wire [15:0] fifo_word;
    wire        pixel_fifo_empty;

    wire        bist_busy;
    wire        bist_end;
    wire        datapath_clear = pipeline_clear | bist_busy;

    memory_bist u_bist (
        .clk                     (core_clock),
        .rst_n                   (core_reset_n),
        .scan_en                 (1'b0),
        .start_request           (bist_start),
        .abort_request           (bist_abort),
        .capture_enable          (capture_enable),
        .camera_idle             (camera_idle),
        .camera_clock_stopped    (camera_clock_stopped),
        .pixel_fifo_empty        (pixel_fifo_empty),
        .map_fifo_empty          (map_fifo_empty),
        .start_refused           (),
        .busy                    (bist_busy),
        .done                    (),
        .aborted                 (),
        .result                  (),
        .bist_flush              (bist_end),
        .bist_clock_request      (),
        .bist_clock_ready        (bist_clock_ready),
        .array_bist_en           (),
        .array_bist_write        (),
        .array_bist_read         (),
        .array_bist_addr         (),
        .array_bist_pattern      (),
        .array_bist_check        (),
        .array_bist_expect       (),
        .reference_bist_mismatch (bist_mismatch[0]),
        .ring_bist_mismatch      (bist_mismatch),
        .pixel_bist_en           (),
        .pixel_bist_write        (),
        .pixel_bist_read         (),
        .pixel_bist_addr         (),
        .pixel_bist_pattern      (),
        .pixel_bist_check        (),
        .pixel_bist_expect       (),
        .pixel_bist_mismatch     (bist_mismatch[1]),
        .map_bist_en             (),
        .map_bist_write          (),
        .map_bist_read           (),
        .map_bist_addr           (),
        .map_bist_pattern        (),
        .map_bist_check          (),
        .map_bist_expect         (),
        .map_bist_mismatch       (bist_mismatch[2])
    );

    fifo_flush u_fifo_flush (
        .test_mode            (1'b0),
        .core_clock           (core_clock),
        .core_reset_n         (core_reset_n),
        .core_soft_reset      (core_soft_reset),
        .camera_soft_reset    (camera_soft_reset),
        .bist_flush           (bist_flush | bist_end),
        .camera_clock_stopped (camera_clock_stopped),
        .flush_busy           (flush_busy),
        .core_clear           (core_clear),
        .pipeline_clear       (pipeline_clear),
        .camera_clock         (camera_clock),
        .camera_reset_n       (camera_reset_n),
        .result_open          (result_open),
        .camera_flush         (camera_flush),
        .camera_clear_n       (camera_clear_n)
    );

    pixel_fifo u_pixel_fifo (
        .test_mode        (1'b0),
        .camera_clock     (camera_clock),
        .camera_reset_n   (camera_reset_n),
        .camera_clear_n   (camera_clear_n),
        .camera_flush     (camera_flush),
        .write_enable     (write_enable),
        .write_word       (write_word),
        .write_full       (write_full),
        .core_clock       (core_clock),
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

    // ------------------------------------------------------------------------
    // Clocks, resets and input timing
    // ------------------------------------------------------------------------

    wire [17:0] core_inputs   = {core_soft_reset, camera_soft_reset, bist_flush,
                                 camera_clock_stopped, fifo_take, bist_start, bist_abort,
                                 capture_enable, camera_idle, map_fifo_empty, bist_clock_ready,
                                 bist_mismatch, 2'b00};
    wire [17:0] camera_inputs = {result_open, write_enable, write_word};

    reg         started = 1'b0;
    reg         last_core_clock;
    reg         last_camera_clock;
    reg [17:0]  last_core_inputs;
    reg [17:0]  last_camera_inputs;

    always @($global_clock) begin
        started            <= 1'b1;
        last_core_clock    <= core_clock;
        last_camera_clock  <= camera_clock;
        last_core_inputs   <= core_inputs;
        last_camera_inputs <= camera_inputs;
    end

    always @*
        if (started) begin
            if (!(core_clock && !last_core_clock))
                assume (core_inputs == last_core_inputs);
            if (!(camera_clock && !last_camera_clock))
                assume (camera_inputs == last_camera_inputs);
        end

    initial assume (!core_reset_n && !camera_reset_n && !core_clock && !camera_clock);

    // ------------------------------------------------------------------------
    // Clear length
    // ------------------------------------------------------------------------

    // A clear that is not cut by a reset lasts at least LEAST_CYCLES core
    // cycles, and the FIFO is flushed only inside a clear.
    reg [3:0] clear_length;

    always @(posedge core_clock or negedge core_reset_n)
        if (!core_reset_n)
            clear_length <= 4'd0;
        else if (!pipeline_clear)
            clear_length <= 4'd0;
        else if (clear_length != 4'd15)
            clear_length <= clear_length + 4'd1;

    always @*
        if (core_reset_n) begin
            if (!pipeline_clear && clear_length != 4'd0)
                assert (clear_length >= LEAST_CYCLES);
            if (flush_busy)
                assert (pipeline_clear);
        end

    // The data path clear, which adds the BIST run, lasts at least
    // DATAPATH_LEAST cycles.
    reg [3:0] datapath_length;

    always @(posedge core_clock or negedge core_reset_n)
        if (!core_reset_n)
            datapath_length <= 4'd0;
        else if (!datapath_clear)
            datapath_length <= 4'd0;
        else if (datapath_length != 4'd15)
            datapath_length <= datapath_length + 4'd1;

    always @*
        if (core_reset_n && !datapath_clear && datapath_length != 4'd0)
            assert (datapath_length >= DATAPATH_LEAST);

    // ------------------------------------------------------------------------
    // FIFO head during a clear
    // ------------------------------------------------------------------------

    // The head holds a word during a clear only in its first cycle, and only
    // while the FIFO is flushed.
    always @*
        if (core_reset_n && pipeline_clear && (clear_length != 4'd0 || !flush_busy))
            assert (!fifo_valid);

endmodule
