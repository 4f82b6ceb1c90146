// Two interleaved 256x512 line banks, each built from eight 256x64 macros, with one port per quad.
module fcm_line_bank (
    input  logic                     clk,
    input  logic [1:0][3:0]          ce,
    input  logic [1:0][3:0]          we,
    input  logic [1:0][3:0][7:0]     addr,
    input  logic [1:0][3:0][127:0]   wdata,
    output logic [1:0][3:0][127:0]   rdata
);

    for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
        for (genvar column = 0; column < 8; column++) begin : gen_column
            // column holds DW 2*column and 2*column+1 of every line, in quad column/2
            localparam int QUAD = column / 2;
            localparam int HALF = column % 2;

            fakeram_256x64 u_macro (
                .clk    (clk),
                .ce_in  (ce[bank][QUAD]),
                .we_in  (we[bank][QUAD]),
                .addr_in(addr[bank][QUAD]),
                .wd_in  (wdata[bank][QUAD][64*HALF +: 64]),
                .rd_out (rdata[bank][QUAD][64*HALF +: 64])
            );
        end
    end

endmodule
