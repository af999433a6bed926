// ----------------------------------------------------------------------------
// filter_miter.sv   Miter of power_filter against its mutant
// ----------------------------------------------------------------------------

module filter_miter #(
    parameter ASSUME_FRAME_FIRST = 0,
    parameter ASSUME_CLEAR_PAIR  = 0,
    parameter CHECK_DATA         = 1,
    parameter LEMMAS             = 0,
    parameter STATE_BITS         = 1
) (
    input         clk,
    input         rst_n,
    input         clear,
    input         scan_en,
    input  [7:0]  quality_min,
    input  [2:0]  map_shift,
    input  [23:0] ring_phase_1,
    input  [7:0]  ring_quality_1,
    input  [23:0] ring_phase_2,
    input  [7:0]  ring_quality_2,
    input  [23:0] ring_phase_3,
    input  [7:0]  ring_quality_3,
    input  [23:0] ring_phase_4,
    input  [7:0]  ring_quality_4,
    input         unwrap_valid,
    input         unwrap_line_start,
    input         unwrap_frame_start,
    input  [23:0] unwrap_phase,
    input  [7:0]  unwrap_quality
);

    // ------------------------------------------------------------------------
    // Original and mutant
    // ------------------------------------------------------------------------

    wire        gold_valid;
    wire [31:0] gold_data;
    wire        mutant_valid;
    wire [31:0] mutant_data;

    power_filter u_gold (
        .clk                (clk),
        .rst_n              (rst_n),
        .clear              (clear),
        .scan_en            (scan_en),
        .quality_min        (quality_min),
        .map_shift          (map_shift),
        .ring_phase_1       (ring_phase_1),
        .ring_quality_1     (ring_quality_1),
        .ring_phase_2       (ring_phase_2),
        .ring_quality_2     (ring_quality_2),
        .ring_phase_3       (ring_phase_3),
        .ring_quality_3     (ring_quality_3),
        .ring_phase_4       (ring_phase_4),
        .ring_quality_4     (ring_quality_4),
        .unwrap_valid       (unwrap_valid),
        .unwrap_line_start  (unwrap_line_start),
        .unwrap_frame_start (unwrap_frame_start),
        .unwrap_phase       (unwrap_phase),
        .unwrap_quality     (unwrap_quality),
        .res_valid          (gold_valid),
        .res_data           (gold_data)
    );

    power_filter_mutant u_mutant (
        .clk                (clk),
        .rst_n              (rst_n),
        .clear              (clear),
        .scan_en            (scan_en),
        .quality_min        (quality_min),
        .map_shift          (map_shift),
        .ring_phase_1       (ring_phase_1),
        .ring_quality_1     (ring_quality_1),
        .ring_phase_2       (ring_phase_2),
        .ring_quality_2     (ring_quality_2),
        .ring_phase_3       (ring_phase_3),
        .ring_quality_3     (ring_quality_3),
        .ring_phase_4       (ring_phase_4),
        .ring_quality_4     (ring_quality_4),
        .unwrap_valid       (unwrap_valid),
        .unwrap_line_start  (unwrap_line_start),
        .unwrap_frame_start (unwrap_frame_start),
        .unwrap_phase       (unwrap_phase),
        .unwrap_quality     (unwrap_quality),
        .res_valid          (mutant_valid),
        .res_data           (mutant_data)
    );

    // ------------------------------------------------------------------------
    // Clock, reset and input timing
    // ------------------------------------------------------------------------

    // Each solver step is half a clock period. Inputs change only on the
    // rising edge, as they would from flops on the same clock, while rst_n
    // may change at any step.
    wire [175:0] inputs = {clear, scan_en, quality_min, map_shift,
                           ring_phase_1, ring_quality_1, ring_phase_2, ring_quality_2,
                           ring_phase_3, ring_quality_3, ring_phase_4, ring_quality_4,
                           unwrap_valid, unwrap_line_start, unwrap_frame_start,
                           unwrap_phase, unwrap_quality};

    reg         started = 1'b0;
    reg         last_clk;
    reg [175:0] last_inputs;

    always @($global_clock) begin
        started     <= 1'b1;
        last_clk    <= clk;
        last_inputs <= inputs;
    end

    always @*
        if (started) begin
            assume (clk != last_clk);
            if (!clk)
                assume (inputs == last_inputs);
        end

    // Start in reset with the clock low, so every clock gate latch has
    // loaded its open state.
    initial assume (!rst_n && !clk);

    // ------------------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------------------

    // Frame start first
    // After every reset the filter sees no sample ahead of the first line
    // of a frame, unless a clear comes first.
    reg frame_seen = 1'b0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            frame_seen <= 1'b0;
        else if (clear || (unwrap_valid && unwrap_line_start && unwrap_frame_start))
            frame_seen <= 1'b1;

    always @*
        if (ASSUME_FRAME_FIRST && rst_n && unwrap_valid)
            assume (frame_seen || (unwrap_line_start && unwrap_frame_start));

    // Clear length
    // A clear that is not cut by a reset lasts at least two cycles.
    reg [1:0] clear_history = 2'b00;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            clear_history <= 2'b00;
        else
            clear_history <= {clear_history[0], clear};

    always @*
        if (ASSUME_CLEAR_PAIR && rst_n && clear_history == 2'b01)
            assume (clear);

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always @* begin
        assert (mutant_valid == gold_valid);
        if (CHECK_DATA)
            assert (mutant_data == gold_data);
    end

    // ------------------------------------------------------------------------
    // Lemmas for the induction
    // ------------------------------------------------------------------------

    // The proof script drives these probes from the flattened copies. The
    // state probes carry the control flops that the mutation leaves alike,
    // the watch probes the flop that it changes. The mutant's gated clocks
    // are cut and driven from the original's, so the two data paths merge,
    // and the clock probes check that the cut changes nothing.
    wire [STATE_BITS-1:0] gold_state;
    wire [STATE_BITS-1:0] mutant_state;
    wire [2:0]            gold_watch;
    wire [2:0]            mutant_watch;
    wire [2:0]            gold_clocks;
    wire [2:0]            mutant_clocks;

    always @*
        if (LEMMAS != 0) begin
            assert (mutant_clocks == gold_clocks);
            assert (mutant_state == gold_state);
            if (LEMMAS == 90 && frame_seen)
                assert (mutant_watch == gold_watch);
            if (LEMMAS == 102 && mutant_watch != gold_watch)
                assert (rst_n && clear_history == 2'b01);
        end

endmodule
