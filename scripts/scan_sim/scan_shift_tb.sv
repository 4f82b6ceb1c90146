`timescale 1ns / 1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam int WALK_BITS = 32;

    // CLOCKS
    // Both shift at 10 ns, pclk 2 ns behind because the two are unrelated.
    logic clk = 1'b0;
    logic pclk = 1'b0;

    always #5 clk = ~clk;

    initial begin
        #2;
        forever #5 pclk = ~pclk;
    end

    // DESIGN
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    scan_dut dut (
        .clk       (clk),
        .pclk      (pclk),
        .rst_n     (1'b1),
        .presetn   (1'b1),
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // PATTERNS
    // Each chain starts with 0011 repeated, shifted by the chain number, and
    // goes on with its own LFSR.
    bit          sent [CHAINS][CYCLES];
    logic        seen [CHAINS][CYCLES];
    logic [31:0] lfsr [CHAINS];

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1ACE_B00C ^ (32'h9E37_79B9 * (chain + 1));
        end
    end

    function automatic bit next_bit(int chain, int cycle);
        if (cycle < WALK_BITS) begin
            return bit'(((cycle + chain) >> 1) & 1);
        end
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0040_0007 : 32'h0);
        return lfsr[chain][0];
    endfunction

    // SHIFT
    // scan_out is read and scan_in driven at the falling edge of the chain's
    // own clock, half a period away from every capture edge.
    int clk_cycle = 0;
    int pclk_cycle = 0;

    task automatic shift(bit on_pclk_edge, int cycle);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (on_pclk(chain) == on_pclk_edge) begin
                seen[chain][cycle] = scan_out[chain];
                sent[chain][cycle] = next_bit(chain, cycle);
                scan_in[chain] = sent[chain][cycle];
            end
        end
    endtask

    always @(negedge clk) begin
        if (clk_cycle < CYCLES) begin
            shift(1'b0, clk_cycle);
            clk_cycle++;
        end
    end

    always @(negedge pclk) begin
        if (pclk_cycle < CYCLES) begin
            shift(1'b1, pclk_cycle);
            pclk_cycle++;
        end
    end

    // RESULTS
    // The delay is searched from zero upward, so a chain that is shorter or
    // longer than the netlist trace says shows its real length.
    function automatic int mismatches(int chain, int delay, bit inverted, int limit);
        int count = 0;
        for (int cycle = delay; cycle < CYCLES && count <= limit; cycle++) begin
            if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted)) begin
                count++;
            end
        end
        return count;
    endfunction

    initial begin
        int delay_found;
        bit inverted_found;
        bit inverted;
        int traced;

        wait (clk_cycle == CYCLES && pclk_cycle == CYCLES);
        for (int chain = 0; chain < CHAINS; chain++) begin
            delay_found = -1;
            inverted_found = 1'b0;
            traced = -1;
            for (int delay = 0; delay <= CYCLES - PATTERN_BITS && delay_found < 0; delay++) begin
                inverted = seen[chain][delay] !== sent[chain][0];
                if (mismatches(chain, delay, inverted, 0) == 0) begin
                    delay_found = delay;
                    inverted_found = inverted;
                end
            end
            if (traced_length(chain) >= 0 && traced_length(chain) <= CYCLES - PATTERN_BITS) begin
                traced = mismatches(chain, traced_length(chain), traced_inverted(chain), CYCLES);
            end
            $display("SCAN %0d %0d %0d %0d %0d", chain, delay_found, inverted_found, traced,
                     CYCLES - traced_length(chain));
        end
        $finish;
    end

endmodule
