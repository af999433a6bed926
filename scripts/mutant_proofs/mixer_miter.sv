// ----------------------------------------------------------------------------
// mixer_miter.sv   Miter of carrier_mixer and pixel_fifo against the mutant
// ----------------------------------------------------------------------------

module mixer_miter #(
    parameter ASSUME_HEAD_EMPTY = 0,
    parameter CHECK_DATA        = 1,
    parameter LEMMAS            = 0,
    parameter STATE_BITS        = 1,
    parameter CUT_BITS          = 1
) (
    input         clk,
    input         rst_n,
    input         clear,
    input         scan_en,
    input         test_mode,
    input  [23:0] carrier_freq,
    input  [23:0] carrier_phase,
    input         flush_busy,
    input         core_clear,
    input         camera_clock,
    input         camera_reset_n,
    input         camera_clear_n,
    input         camera_flush,
    input         write_enable,
    input  [15:0] write_word,
    input         bist_en,
    input         bist_write,
    input         bist_read,
    input  [7:0]  bist_addr,
    input         bist_pattern,
    input         bist_check,
    input         bist_expect
);

    // ------------------------------------------------------------------------
    // Original and mutant
    // ------------------------------------------------------------------------

    wire        gold_fifo_valid;
    wire [15:0] gold_fifo_word;
    wire        gold_fifo_take;
    wire        gold_write_full;
    wire        gold_empty;
    wire [7:0]  gold_events;
    wire [31:0] gold_data;

    wire        mutant_fifo_valid;
    wire [15:0] mutant_fifo_word;
    wire        mutant_fifo_take;
    wire        mutant_write_full;
    wire        mutant_empty;
    wire [7:0]  mutant_events;
    wire [31:0] mutant_data;

    pixel_fifo u_gold_fifo (
        .test_mode        (test_mode),
        .camera_clock     (camera_clock),
        .camera_reset_n   (camera_reset_n),
        .camera_clear_n   (camera_clear_n),
        .camera_flush     (camera_flush),
        .write_enable     (write_enable),
        .write_word       (write_word),
        .write_full       (gold_write_full),
        .core_clock       (clk),
        .core_reset_n     (rst_n),
        .flush_busy       (flush_busy),
        .core_clear       (core_clear),
        .fifo_valid       (gold_fifo_valid),
        .fifo_word        (gold_fifo_word),
        .fifo_take        (gold_fifo_take),
        .pixel_fifo_empty (gold_empty),
        .bist_en          (bist_en),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_addr        (bist_addr),
        .bist_pattern     (bist_pattern),
        .bist_check       (bist_check),
        .bist_expect      (bist_expect),
        .bist_mismatch    ()
    );

    carrier_mixer u_gold (
        .clk             (clk),
        .rst_n           (rst_n),
        .clear           (clear),
        .scan_en         (scan_en),
        .fifo_valid      (gold_fifo_valid),
        .fifo_word       (gold_fifo_word),
        .fifo_take       (gold_fifo_take),
        .carrier_freq    (carrier_freq),
        .carrier_phase   (carrier_phase),
        .stall_cycle     (gold_events[0]),
        .line_end        (gold_events[1]),
        .short_line      (gold_events[2]),
        .out_valid       (gold_events[3]),
        .out_line_start  (gold_events[4]),
        .out_frame_start (gold_events[5]),
        .out_i           (gold_data[15:0]),
        .out_q           (gold_data[31:16])
    );

    pixel_fifo_mutant u_mutant_fifo (
        .test_mode        (test_mode),
        .camera_clock     (camera_clock),
        .camera_reset_n   (camera_reset_n),
        .camera_clear_n   (camera_clear_n),
        .camera_flush     (camera_flush),
        .write_enable     (write_enable),
        .write_word       (write_word),
        .write_full       (mutant_write_full),
        .core_clock       (clk),
        .core_reset_n     (rst_n),
        .flush_busy       (flush_busy),
        .core_clear       (core_clear),
        .fifo_valid       (mutant_fifo_valid),
        .fifo_word        (mutant_fifo_word),
        .fifo_take        (mutant_fifo_take),
        .pixel_fifo_empty (mutant_empty),
        .bist_en          (bist_en),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_addr        (bist_addr),
        .bist_pattern     (bist_pattern),
        .bist_check       (bist_check),
        .bist_expect      (bist_expect),
        .bist_mismatch    ()
    );

    carrier_mixer_mutant u_mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .clear           (clear),
        .scan_en         (scan_en),
        .fifo_valid      (mutant_fifo_valid),
        .fifo_word       (mutant_fifo_word),
        .fifo_take       (mutant_fifo_take),
        .carrier_freq    (carrier_freq),
        .carrier_phase   (carrier_phase),
        .stall_cycle     (mutant_events[0]),
        .line_end        (mutant_events[1]),
        .short_line      (mutant_events[2]),
        .out_valid       (mutant_events[3]),
        .out_line_start  (mutant_events[4]),
        .out_frame_start (mutant_events[5]),
        .out_i           (mutant_data[15:0]),
        .out_q           (mutant_data[31:16])
    );

    assign gold_events[7:6]   = {gold_write_full, gold_empty};
    assign mutant_events[7:6] = {mutant_write_full, mutant_empty};

    // ------------------------------------------------------------------------
    // Clocks, resets and input timing
    // ------------------------------------------------------------------------

    // Each solver step is an instant at which either clock may change.
    // Inputs change only on the rising edge of the clock that launches them,
    // while the resets may change at any step.
    wire [55:0] core_inputs = {clear, scan_en, carrier_freq, carrier_phase,
                               flush_busy, core_clear, bist_en, bist_read, bist_check,
                               bist_expect};
    wire [30:0] camera_inputs = {camera_flush, write_enable, write_word, bist_write,
                                 bist_addr, bist_pattern, test_mode, 2'b00};

    reg        started = 1'b0;
    reg        last_clk;
    reg        last_camera_clock;
    reg [55:0] last_core_inputs;
    reg [30:0] last_camera_inputs;

    always @($global_clock) begin
        started            <= 1'b1;
        last_clk           <= clk;
        last_camera_clock  <= camera_clock;
        last_core_inputs   <= core_inputs;
        last_camera_inputs <= camera_inputs;
    end

    always @*
        if (started) begin
            if (!(clk && !last_clk))
                assume (core_inputs == last_core_inputs);
            if (!(camera_clock && !last_camera_clock))
                assume (camera_inputs == last_camera_inputs);
        end

    // Start in reset with both clocks low, so every clock gate latch has
    // loaded its open state.
    initial assume (!rst_n && !camera_reset_n && !camera_clear_n && !clk && !camera_clock);

    // Functional mode
    // Scan enable opens every clock gate, and the RTL has no scan chains to
    // give that meaning, so the proof covers functional operation only.
    always @*
        assume (!test_mode && !scan_en);

    // ------------------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------------------

    // FIFO head during a clear
    // The original FIFO head holds a word during a clear only in its first
    // cycle, and only while the FIFO is flushed.
    reg clear_seen = 1'b0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            clear_seen <= 1'b0;
        else
            clear_seen <= clear;

    always @*
        if (ASSUME_HEAD_EMPTY && rst_n && clear && (clear_seen || !flush_busy))
            assume (!gold_fifo_valid);

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    // line_end may differ in a cycle of a clear in which the FIFO is being
    // flushed. Its only reader, the line stall logic in control_regs,
    // ignores it then, which the clear_line_end check proves.
    always @* begin
        assert ({mutant_events[7:2], mutant_events[0]} == {gold_events[7:2], gold_events[0]});
        assert (mutant_events[1] == gold_events[1] || (clear && flush_busy));
        if (CHECK_DATA)
            assert (mutant_data == gold_data);
    end

    // The stall_miter environment relies on this.
    always @*
        if (clear)
            assert (!gold_events[0]);

    // ------------------------------------------------------------------------
    // Lemmas for the induction
    // ------------------------------------------------------------------------

    // The proof script drives these probes from the copies. The mutant's
    // lookup stage, its gated clocks and the FIFO pointers are cut and
    // driven from the original's, and it reads the original's SRAM data, so
    // the later data path merges. The clock and cut probes check that the
    // cuts change nothing, and the read probes that both SRAMs see the same
    // reads, which makes their data equal. The phase accumulator, working
    // frequency and first pixel register may differ after a word taken in
    // the first cycle of a clear, but only while they are unused.
    wire [STATE_BITS-1:0] gold_state;
    wire [STATE_BITS-1:0] mutant_state;
    wire [2:0]            gold_clocks;
    wire [2:0]            mutant_clocks;
    wire [CUT_BITS-1:0]   gold_cuts;
    wire [CUT_BITS-1:0]   mutant_cuts;
    wire                  gold_read;
    wire                  mutant_read;
    wire [15:0]           gold_ram_word;
    wire [15:0]           gold_spare;
    wire [15:0]           mutant_spare;
    wire                  gold_spare_valid;
    wire [23:0]           gold_theta;
    wire [23:0]           mutant_theta;
    wire [23:0]           gold_frequency;
    wire [23:0]           mutant_frequency;
    wire [11:0]           gold_pixel;
    wire [11:0]           mutant_pixel;
    wire                  gold_line_open;
    wire                  gold_padding;
    wire                  gold_valid_s1;

    always @*
        assert (mutant_read == gold_read);

    always @*
        if (LEMMAS != 0) begin
            assert (mutant_clocks == gold_clocks);
            assert (mutant_cuts == gold_cuts);
            assert (mutant_state == gold_state);
            if (gold_fifo_valid)
                assert (mutant_fifo_word == gold_fifo_word);
            if (gold_spare_valid)
                assert (mutant_spare == gold_spare);
            if (gold_line_open || gold_valid_s1)
                assert (mutant_theta == gold_theta);
            if (gold_line_open)
                assert (mutant_frequency == gold_frequency);
            if (gold_valid_s1)
                assert (mutant_pixel == gold_pixel);
            if (gold_padding)
                assert (gold_line_open);
        end

endmodule
