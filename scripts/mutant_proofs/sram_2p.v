// ----------------------------------------------------------------------------
// sram_2p.v   Free-running SRAM stand-in for the formal proofs
// ----------------------------------------------------------------------------

// The read data and BIST result are left undriven, so the solver may give
// them any value at any step. A proof over this stand-in holds for every
// SRAM behind the same ports.
module sram_2p #(
    parameter WIDTH = 16
) (
    input              wr_clk,
    input              wr_rst_n,
    input              rd_clk,
    input              rd_rst_n,
    input              test_mode,
    input              wr_en,
    input  [7:0]       wr_addr,
    input  [WIDTH-1:0] wr_data,
    input              rd_en,
    input  [7:0]       rd_addr,
    output [WIDTH-1:0] rd_data,
    input              bist_en,
    input              bist_write,
    input              bist_read,
    input  [7:0]       bist_addr,
    input              bist_pattern,
    input              bist_check,
    input              bist_expect,
    output             bist_mismatch
);

endmodule
