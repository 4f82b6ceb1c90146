// Behavioural model of the withdrawn line banks: four 256x128 arrays a bank, one port per array.
module fcm_line_bank (
    input  logic                     clk,
    input  logic [1:0][3:0]          ce,
    input  logic [1:0][3:0]          we,
    input  logic [1:0][3:0][7:0]     addr,
    input  logic [1:0][3:0][127:0]   wdata,
    output logic [1:0][3:0][127:0]   rdata
);

    for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
        for (genvar column = 0; column < 4; column++) begin : gen_column
            // column holds DW 4*column to 4*column+3 of every line
            logic [127:0] mem [256];
            logic [127:0] read_q;

            always_ff @(posedge clk) begin
                if (ce[bank][column]) begin
                    if (we[bank][column]) begin
                        mem[addr[bank][column]] <= wdata[bank][column];
                    end
                    read_q <= mem[addr[bank][column]];
                end
            end

            assign rdata[bank][column] = read_q;
        end
    end

endmodule
