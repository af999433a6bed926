// ----------------------------------------------------------------------------
// stall_miter.sv   Miter of control_regs with line_end differing in clears
// ----------------------------------------------------------------------------

// The copies are elaborated with the chip's FIR_TAPS by the proof script.
module stall_miter #(
    parameter FIR_TAPS          = 8,
    parameter ASSUME_CLEAR_ONLY = 1
) (
    input         clk,
    input         rst_n,
    input         access_req,
    input         access_write,
    input  [6:0]  access_address,
    input  [31:0] access_wdata,
    input         host_done,
    input  [31:0] host_rdata,
    input         flush_busy,
    input         camera_idle,
    input         camera_clock_stopped,
    input         pixel_overflow,
    input         short_line,
    input         long_line,
    input         map_overflow,
    input         pipeline_clear,
    input         stall_cycle,
    input         gold_line_end,
    input         mutant_line_end,
    input         mixer_valid,
    input         mixer_frame_start,
    input         bist_refused,
    input         bist_busy,
    input         bist_done,
    input         bist_aborted,
    input  [7:0]  bist_result,
    input         bist_end
);

    localparam OUTPUT_BITS = 141 + FIR_TAPS / 2 * 14;

    wire [OUTPUT_BITS-1:0] gold_outputs;
    wire [OUTPUT_BITS-1:0] mutant_outputs;

    // ------------------------------------------------------------------------
    // Two copies, line_end apart
    // ------------------------------------------------------------------------

    control_regs u_gold (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .access_req           (access_req),
        .access_write         (access_write),
        .access_address       (access_address),
        .access_wdata         (access_wdata),
        .access_done          (gold_outputs[0]),
        .access_rdata         (gold_outputs[32:1]),
        .capture_enable       (gold_outputs[33]),
        .core_soft_reset      (gold_outputs[34]),
        .camera_soft_reset    (gold_outputs[35]),
        .carrier_freq         (gold_outputs[59:36]),
        .carrier_phase        (gold_outputs[83:60]),
        .quality_min          (gold_outputs[91:84]),
        .map_shift            (gold_outputs[94:92]),
        .coeff                (gold_outputs[94+FIR_TAPS/2*14:95]),
        .host_req             (gold_outputs[95+FIR_TAPS/2*14]),
        .host_write           (gold_outputs[96+FIR_TAPS/2*14]),
        .host_addr            (gold_outputs[106+FIR_TAPS/2*14:97+FIR_TAPS/2*14]),
        .host_wdata           (gold_outputs[138+FIR_TAPS/2*14:107+FIR_TAPS/2*14]),
        .host_done            (host_done),
        .host_rdata           (host_rdata),
        .flush_busy           (flush_busy),
        .camera_idle          (camera_idle),
        .camera_clock_stopped (camera_clock_stopped),
        .pixel_overflow       (pixel_overflow),
        .short_line           (short_line),
        .long_line            (long_line),
        .map_overflow         (map_overflow),
        .pipeline_clear       (pipeline_clear),
        .stall_cycle          (stall_cycle),
        .line_end             (gold_line_end),
        .mixer_valid          (mixer_valid),
        .mixer_frame_start    (mixer_frame_start),
        .bist_start           (gold_outputs[139+FIR_TAPS/2*14]),
        .bist_abort           (gold_outputs[140+FIR_TAPS/2*14]),
        .bist_refused         (bist_refused),
        .bist_busy            (bist_busy),
        .bist_done            (bist_done),
        .bist_aborted         (bist_aborted),
        .bist_result          (bist_result),
        .bist_end             (bist_end)
    );

    control_regs u_mutant (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .access_req           (access_req),
        .access_write         (access_write),
        .access_address       (access_address),
        .access_wdata         (access_wdata),
        .access_done          (mutant_outputs[0]),
        .access_rdata         (mutant_outputs[32:1]),
        .capture_enable       (mutant_outputs[33]),
        .core_soft_reset      (mutant_outputs[34]),
        .camera_soft_reset    (mutant_outputs[35]),
        .carrier_freq         (mutant_outputs[59:36]),
        .carrier_phase        (mutant_outputs[83:60]),
        .quality_min          (mutant_outputs[91:84]),
        .map_shift            (mutant_outputs[94:92]),
        .coeff                (mutant_outputs[94+FIR_TAPS/2*14:95]),
        .host_req             (mutant_outputs[95+FIR_TAPS/2*14]),
        .host_write           (mutant_outputs[96+FIR_TAPS/2*14]),
        .host_addr            (mutant_outputs[106+FIR_TAPS/2*14:97+FIR_TAPS/2*14]),
        .host_wdata           (mutant_outputs[138+FIR_TAPS/2*14:107+FIR_TAPS/2*14]),
        .host_done            (host_done),
        .host_rdata           (host_rdata),
        .flush_busy           (flush_busy),
        .camera_idle          (camera_idle),
        .camera_clock_stopped (camera_clock_stopped),
        .pixel_overflow       (pixel_overflow),
        .short_line           (short_line),
        .long_line            (long_line),
        .map_overflow         (map_overflow),
        .pipeline_clear       (pipeline_clear),
        .stall_cycle          (stall_cycle),
        .line_end             (mutant_line_end),
        .mixer_valid          (mixer_valid),
        .mixer_frame_start    (mixer_frame_start),
        .bist_start           (mutant_outputs[139+FIR_TAPS/2*14]),
        .bist_abort           (mutant_outputs[140+FIR_TAPS/2*14]),
        .bist_refused         (bist_refused),
        .bist_busy            (bist_busy),
        .bist_done            (bist_done),
        .bist_aborted         (bist_aborted),
        .bist_result          (bist_result),
        .bist_end             (bist_end)
    );

    // ------------------------------------------------------------------------
    // Clock, reset and input timing
    // ------------------------------------------------------------------------

    wire [99:0] inputs = {access_req, access_write, access_address, access_wdata, host_done,
                           host_rdata, flush_busy, camera_idle, camera_clock_stopped,
                           pixel_overflow, short_line, long_line, map_overflow, pipeline_clear,
                           stall_cycle, gold_line_end, mutant_line_end, mixer_valid,
                           mixer_frame_start, bist_refused, bist_busy, bist_done, bist_aborted,
                           bist_result, bist_end};

    reg         started = 1'b0;
    reg         last_clk;
    reg [99:0] last_inputs;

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

    initial assume (!rst_n && !clk);

    // ------------------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------------------

    // The mixer's line_end differs only in a cycle of a clear, where it
    // raises no stall, and the clear lasts at least two cycles.
    reg [1:0] clear_history = 2'b00;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            clear_history <= 2'b00;
        else
            clear_history <= {clear_history[0], pipeline_clear};

    always @*
        if (rst_n) begin
            if (ASSUME_CLEAR_ONLY && gold_line_end != mutant_line_end)
                assume (pipeline_clear);
            if (pipeline_clear)
                assume (!stall_cycle);
            if (clear_history == 2'b01)
                assume (pipeline_clear);
        end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always @*
        assert (mutant_outputs == gold_outputs);

endmodule
