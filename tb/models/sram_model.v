// ----------------------------------------------------------------------------
// sram_model.v   IHP SRAM macro model with a stuck bit
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sram_model #(
    parameter  integer PORTS        = 2,
    parameter  integer WORDS        = 256,
    parameter  integer WIDTH        = 16,
    localparam integer ADDRESS_BITS = $clog2(WORDS)
) (
    input                     A_CLK,
    input                     A_MEN,
    input                     A_WEN,
    input                     A_REN,
    input  [ADDRESS_BITS-1:0] A_ADDR,
    input  [WIDTH-1:0]        A_DIN,
    input                     A_DLY,
    output [WIDTH-1:0]        A_DOUT,
    input  [WIDTH-1:0]        A_BM,
    input                     A_BIST_CLK,
    input                     A_BIST_EN,
    input                     A_BIST_MEN,
    input                     A_BIST_WEN,
    input                     A_BIST_REN,
    input  [ADDRESS_BITS-1:0] A_BIST_ADDR,
    input  [WIDTH-1:0]        A_BIST_DIN,
    input  [WIDTH-1:0]        A_BIST_BM,

    input                     B_CLK,
    input                     B_MEN,
    input                     B_WEN,
    input                     B_REN,
    input  [ADDRESS_BITS-1:0] B_ADDR,
    input  [WIDTH-1:0]        B_DIN,
    input                     B_DLY,
    output [WIDTH-1:0]        B_DOUT,
    input  [WIDTH-1:0]        B_BM,
    input                     B_BIST_CLK,
    input                     B_BIST_EN,
    input                     B_BIST_MEN,
    input                     B_BIST_WEN,
    input                     B_BIST_REN,
    input  [ADDRESS_BITS-1:0] B_BIST_ADDR,
    input  [WIDTH-1:0]        B_BIST_DIN,
    input  [WIDTH-1:0]        B_BIST_BM
);

    reg [WIDTH-1:0] memory [0:WORDS-1];

    // ------------------------------------------------------------------------
    // Fault injection
    // ------------------------------------------------------------------------

    localparam integer FAULT_WORD = 37;
    localparam integer FAULT_BIT  = 5;

    reg faulty = 1'b0;

    function automatic bit contains(input string text, input string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1;
        return 0;
    endfunction

    function automatic [WIDTH-1:0] stuck(input [ADDRESS_BITS-1:0] address);
        stuck = faulty && 32'(address) == FAULT_WORD ? WIDTH'(1) << FAULT_BIT : WIDTH'(0);
    endfunction

    function automatic [WIDTH-1:0] random_word();
        if (WIDTH > 32)
            random_word = WIDTH'({$urandom, $urandom});
        else
            random_word = WIDTH'($urandom);
    endfunction

    // ------------------------------------------------------------------------
    // Port A
    // ------------------------------------------------------------------------

    wire                     a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    wire                     a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    wire                     a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    wire                     a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
    wire [ADDRESS_BITS-1:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [WIDTH-1:0]         a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    wire [WIDTH-1:0]         a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;
    wire [WIDTH-1:0]         a_merged  = (memory[a_address] & ~a_mask) | (a_data & a_mask);
    reg  [WIDTH-1:0]         a_read_data;

    // A read together with a write returns the written word
    always @(posedge a_clock) begin
        if (a_enable && a_write) begin
            memory[a_address] <= a_merged;
            if (a_read)
                a_read_data <= a_merged | stuck(a_address);
        end
        else if (a_enable && a_read) begin
            a_read_data <= memory[a_address] | stuck(a_address);
        end
    end

    assign A_DOUT = a_read_data;

    // No access of the port's own in the cycle before or after a change of
    // A_BIST_EN, as the datasheet requires
    reg a_bist_before   = 1'b0;
    reg a_enable_before = 1'b0;
    reg a_started       = 1'b0;

    always @(posedge a_clock) begin
        if (a_started && bench_pkg::macro_checks && A_BIST_EN !== a_bist_before &&
            (A_MEN === 1'b1 || a_enable_before === 1'b1)) begin
            bench_pkg::model_errors++;
            $display("[%t] ERROR %m: port A enabled within a cycle of a A_BIST_EN change", $realtime);
        end
        a_bist_before   <= A_BIST_EN;
        a_enable_before <= A_MEN;
        a_started       <= bench_pkg::reset_asserted;
    end

    // ------------------------------------------------------------------------
    // Port B
    // ------------------------------------------------------------------------

    // Outside the port block, so that the start state can load it
    reg  [WIDTH-1:0]         b_read_data;

    if (PORTS == 2) begin : g_port_b
        wire                     b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
        wire                     b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
        wire                     b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
        wire                     b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
        wire [ADDRESS_BITS-1:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
        wire [WIDTH-1:0]         b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
        wire [WIDTH-1:0]         b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;
        wire [WIDTH-1:0]         b_merged  = (memory[b_address] & ~b_mask) | (b_data & b_mask);

        // A read together with a write returns the written word
        always @(posedge b_clock) begin
            if (b_enable && b_write) begin
                memory[b_address] <= b_merged;
                if (b_read)
                    b_read_data <= b_merged | stuck(b_address);
            end
            else if (b_enable && b_read) begin
                b_read_data <= memory[b_address] | stuck(b_address);
            end
        end

        assign B_DOUT = b_read_data;

        // No access of the port's own in the cycle before or after a change
        // of B_BIST_EN, as the datasheet requires
        reg b_bist_before   = 1'b0;
        reg b_enable_before = 1'b0;
        reg b_started       = 1'b0;

        always @(posedge b_clock) begin
            if (b_started && bench_pkg::macro_checks && B_BIST_EN !== b_bist_before &&
                (B_MEN === 1'b1 || b_enable_before === 1'b1)) begin
                bench_pkg::model_errors++;
                $display("[%t] ERROR %m: port B enabled within a cycle of a B_BIST_EN change", $realtime);
            end
            b_bist_before   <= B_BIST_EN;
            b_enable_before <= B_MEN;
            b_started       <= bench_pkg::reset_asserted;
        end
    end

    // ------------------------------------------------------------------------
    // Start state
    // ------------------------------------------------------------------------

    // Contents start random, since the chip must not depend on them
    initial begin
        string name;
        string path;

        path = $sformatf("%m");
        if ($value$plusargs("fault=%s", name)) begin
            case (name)
                "map_fifo":   faulty = contains(path, "u_map_output");
                "pixel_fifo": faulty = contains(path, "u_pixel_fifo");
                "reference":  faulty = contains(path, "u_reference");
                "ring2":      faulty = contains(path, "u_ram_2") || contains(path, "u_ram[2]");
                default:      faulty = 1'b0;
            endcase
        end
        if (faulty)
            $display("fault: bit %0d of word %0d reads 1 in %s", FAULT_BIT, FAULT_WORD, path);
        for (int i = 0; i < WORDS; i++)
            memory[i] = random_word();
        a_read_data = random_word();
        if (PORTS == 2)
            b_read_data = random_word();
    end

endmodule
