`timescale 1ns/1ps

module xsim_tb;

    // CLOCKS
    localparam realtime CLK_HALF  = 0.588;
    localparam realtime PCLK_HALF = 5.0;

    logic clk = 1'b0;
    logic pclk = 1'b0;

    always #(CLK_HALF) clk = ~clk;

    // pclk starts out of phase with clk, because the two are asynchronous
    initial begin
        #3.3;
        forever #(PCLK_HALF) pclk = ~pclk;
    end

    // PORTS
    logic         rst_n = 1'b0;
    logic         presetn = 1'b0;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;
    logic         rx_valid = 1'b0;
    logic [1:0]   rx_beat = '0;
    logic [511:0] rx_data = '0;
    logic         rx_ready;
    logic         eg_valid;
    logic [511:0] eg_data;
    logic [15:0]  eg_dw_valid;
    logic [15:0]  eg_sot;
    logic [15:0]  eg_eot;
    logic [1:0]   eg_vc;
    logic [1:0]   eg_type;
    logic         eg_flush;
    logic         eg_ready = 1'b1;
    logic [11:0]  eg_stop = '0;
    logic [3:0]   tx_cand_valid = '0;
    logic [7:0]   tx_cand_vc = '0;
    logic [7:0]   tx_cand_type = '0;
    logic [35:0]  tx_cand_data = '0;
    logic [3:0]   tx_grant;
    logic         dllp_valid;
    logic [31:0]  dllp_data;
    logic         dllp_ready = 1'b0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;

    saltbush_fcm dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .pclk         (pclk),
        .presetn      (presetn),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .rx_valid     (rx_valid),
        .rx_beat      (rx_beat),
        .rx_data      (rx_data),
        .rx_ready     (rx_ready),
        .eg_valid     (eg_valid),
        .eg_data      (eg_data),
        .eg_dw_valid  (eg_dw_valid),
        .eg_sot       (eg_sot),
        .eg_eot       (eg_eot),
        .eg_vc        (eg_vc),
        .eg_type      (eg_type),
        .eg_flush     (eg_flush),
        .eg_ready     (eg_ready),
        .eg_stop      (eg_stop),
        .tx_cand_valid(tx_cand_valid),
        .tx_cand_vc   (tx_cand_vc),
        .tx_cand_type (tx_cand_type),
        .tx_cand_data (tx_cand_data),
        .tx_grant     (tx_grant),
        .dllp_valid   (dllp_valid),
        .dllp_data    (dllp_data),
        .dllp_ready   (dllp_ready),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr)
    );

    // RUN LENGTH
    // Two edges fill the reset synchroniser and the third applies the synchronous reset,
    // so every control output must be known from the third edge of its clock with its
    // reset low.
    localparam int KNOWN_FROM        = 3;
    localparam int CORE_RESET_CYCLES = 100;  // clk edges with rst_n low
    localparam int APB_RESET_CYCLES  = 8;    // pclk edges with presetn low
    localparam int READY_LIMIT       = 600;  // clk edges from release to rx_ready
    localparam int REPORT_LIMIT      = 20;

    int  cycles_after_release = 600;
    int  clk_edge = 0;
    int  pclk_edge = 0;
    int  release_edge = 0;
    int  unknown_count = 0;
    int  wrong_count = 0;
    int  failures = 0;
    int  ready_edge = 0;
    int  beats_seen = 0;
    bit  flush_fell = 0;

    always @(posedge clk) clk_edge++;
    always @(posedge pclk) pclk_edge++;

    // CHECKED OUTPUTS
    // Every control output is checked at every edge. The beat fields describe the beat,
    // so they are checked with eg_valid high, like eg_data.
    localparam int OUTPUTS = 12;
    string output_name [OUTPUTS] = '{"rx_ready", "eg_valid", "eg_flush", "tx_grant", "dllp_valid",
                                     "eg_dw_valid", "eg_sot", "eg_eot", "eg_vc", "eg_type",
                                     "apb_pready", "apb_pslverr"};
    int output_width [OUTPUTS] = '{1, 1, 1, 4, 1, 16, 16, 16, 2, 2, 1, 1};
    int known_since [OUTPUTS];
    int unknown_samples [OUTPUTS];
    int checks [OUTPUTS];

    initial begin
        for (int i = 0; i < OUTPUTS; i++) begin
            known_since[i] = 0;
            unknown_samples[i] = 0;
            checks[i] = 0;
        end
    end

    function automatic string bits(input logic [15:0] value, input int width);
        string text = "";
        for (int i = width - 1; i >= 0; i--) begin
            text = {text, value[i] === 1'bx ? "x" : value[i] === 1'bz ? "z" : value[i] ? "1" : "0"};
        end
        return text;
    endfunction

    task automatic check_known(input int index, input logic [15:0] value, input int edge_number,
                               input string clock_name);
        checks[index]++;
        if ($isunknown(value)) begin
            unknown_count++;
            known_since[index] = 0;
            if (unknown_samples[index] < REPORT_LIMIT) begin
                $display("XSIM UNKNOWN %s = %s after %s edge %0d", output_name[index],
                         bits(value, output_width[index]), clock_name, edge_number);
            end
            unknown_samples[index]++;
        end else if (known_since[index] == 0) begin
            known_since[index] = edge_number;
        end
    endtask

    task automatic check_value(input string name, input logic [3:0] value, input logic [3:0] expected,
                               input int edge_number, input string clock_name);
        if (value !== expected) begin
            wrong_count++;
            if (wrong_count <= REPORT_LIMIT) begin
                $display("XSIM WRONG VALUE %s = %s, expected %0d, after %s edge %0d", name,
                         bits(value, name == "tx_grant" ? 4 : 1), expected, clock_name, edge_number);
            end
        end
    endtask

    // CORE OUTPUTS
    // Sampled in the middle of the cycle, after the edge that the count names
    always @(negedge clk) begin
        if (clk_edge >= KNOWN_FROM) begin
            check_known(0, rx_ready, clk_edge, "clk");
            check_known(1, eg_valid, clk_edge, "clk");
            check_known(2, eg_flush, clk_edge, "clk");
            check_known(3, tx_grant, clk_edge, "clk");
            check_known(4, dllp_valid, clk_edge, "clk");
            if (eg_valid === 1'b1) begin
                beats_seen++;
                if (beats_seen <= REPORT_LIMIT) begin
                    $display("XSIM egress beat after clk edge %0d: eg_dw_valid %h eg_sot %h eg_eot %h eg_vc %0d eg_type %0d",
                             clk_edge, eg_dw_valid, eg_sot, eg_eot, eg_vc, eg_type);
                end
                check_known(5, eg_dw_valid, clk_edge, "clk");
                check_known(6, eg_sot, clk_edge, "clk");
                check_known(7, eg_eot, clk_edge, "clk");
                check_known(8, eg_vc, clk_edge, "clk");
                check_known(9, eg_type, clk_edge, "clk");
            end
        end

        // Reset values while rst_n is low
        if (clk_edge >= KNOWN_FROM && !rst_n) begin
            check_value("rx_ready", rx_ready, 0, clk_edge, "clk");
            check_value("eg_valid", eg_valid, 0, clk_edge, "clk");
            check_value("dllp_valid", dllp_valid, 0, clk_edge, "clk");
            check_value("tx_grant", tx_grant, 0, clk_edge, "clk");
            check_value("eg_flush", eg_flush, 1, clk_edge, "clk");
        end

        if (release_edge != 0 && ready_edge == 0 && rx_ready === 1'b1) begin
            ready_edge = clk_edge;
        end
        if (ready_edge != 0 && rx_ready !== 1'b1) begin
            check_value("rx_ready", rx_ready, 1, clk_edge, "clk");
        end
        if (release_edge != 0 && eg_flush === 1'b0) begin
            flush_fell = 1;
        end
        if (flush_fell && eg_flush !== 1'b0) begin
            check_value("eg_flush", eg_flush, 0, clk_edge, "clk");
        end
    end

    // APB OUTPUTS
    always @(negedge pclk) begin
        if (pclk_edge >= KNOWN_FROM) begin
            check_known(10, apb_pready, pclk_edge, "pclk");
            check_known(11, apb_pslverr, pclk_edge, "pclk");
        end
        if (pclk_edge >= KNOWN_FROM && !presetn) begin
            check_value("apb_pready", apb_pready, 0, pclk_edge, "pclk");
            check_value("apb_pslverr", apb_pslverr, 0, pclk_edge, "pclk");
        end
    end

    // APB READ
    task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input logic expect_error);
        int waited;

        @(negedge pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = address;
        @(negedge pclk);
        apb_penable = 1'b1;
        waited = 0;
        while (apb_pready !== 1'b1 && waited < 64) begin
            @(negedge pclk);
            waited++;
        end
        if (apb_pready !== 1'b1) begin
            $display("XSIM APB read of %03h got no apb_pready in 64 pclk cycles", address);
            failures++;
        end else if (apb_pslverr !== expect_error || (!expect_error && apb_prdata !== expected)) begin
            $display("XSIM APB read of %03h returned %h with apb_pslverr %b, expected %h and %b",
                     address, apb_prdata, apb_pslverr, expected, expect_error);
            failures++;
        end else begin
            $display("XSIM APB read of %03h returned %h after pclk edge %0d", address, apb_prdata, pclk_edge);
        end
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    // RECEIVE FLIT
    // One MWr32 of one data DW on TC 0, then NOP DWs to the end of the flit
    task automatic send_flit();
        logic [31:0] flit_dw [64];

        for (int i = 0; i < 64; i++) begin
            flit_dw[i] = 32'd0;
        end
        flit_dw[0] = 32'h4000_0001;
        flit_dw[1] = 32'h0000_000f;
        flit_dw[2] = 32'h0000_1000;
        flit_dw[3] = 32'hcafe_0001;
        for (int beat = 0; beat < 4; beat++) begin
            @(negedge clk);
            rx_valid = 1'b1;
            rx_beat = 2'(beat);
            for (int k = 0; k < 16; k++) begin
                rx_data[32 * k +: 32] = flit_dw[16 * beat + k];
            end
        end
        @(negedge clk);
        rx_valid = 1'b0;
        rx_data = '0;
    endtask

    // STIMULUS
    initial begin
        if ($value$plusargs("cycles=%d", cycles_after_release)) begin
            $display("XSIM %0d clk cycles after the core reset", cycles_after_release);
        end
        if ($test$plusargs("no_core_reset")) begin
            rst_n = 1'b1;
        end
    end

    initial begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        $display("XSIM presetn released after pclk edge %0d", pclk_edge);
    end

    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        release_edge = clk_edge;
        $display("XSIM rst_n released after clk edge %0d", release_edge);
    end

    // The link layer takes one DLLP in eight cycles, and one candidate waits every cycle
    always @(negedge clk) begin
        dllp_ready <= release_edge != 0 && clk_edge % 8 == 0;
        tx_cand_valid <= release_edge != 0 ? 4'b0001 : 4'b0000;
        tx_cand_data <= 36'd1;
    end

    initial begin
        wait (release_edge != 0);
        wait (rx_ready === 1'b1 || clk_edge > release_edge + READY_LIMIT);
        if (rx_ready === 1'b1) begin
            apb_read(12'h000, 32'h5342_4643, 1'b0);
            send_flit();
            apb_read(12'h100, 32'h0000_0000, 1'b0);
        end
    end

    // END OF RUN
    initial begin
        wait (release_edge != 0);
        while (clk_edge < release_edge + cycles_after_release) @(posedge clk);
        @(negedge clk);

        if (ready_edge == 0) begin
            $display("XSIM rx_ready did not rise in the %0d clk cycles after the release", cycles_after_release);
            failures++;
        end else if (ready_edge > release_edge + READY_LIMIT) begin
            $display("XSIM rx_ready rose %0d clk cycles after the release, later than %0d",
                     ready_edge - release_edge, READY_LIMIT);
            failures++;
        end else begin
            $display("XSIM rx_ready rose %0d clk cycles after the release", ready_edge - release_edge);
        end
        if (beats_seen == 0) begin
            $display("XSIM no egress beat was seen, so the beat fields were not checked");
            failures++;
        end

        $display("XSIM output        checks  unknown  known from edge");
        for (int i = 0; i < OUTPUTS; i++) begin
            $display("XSIM %-12s %7d  %7d  %0d", output_name[i], checks[i], unknown_samples[i], known_since[i]);
            if (checks[i] == 0) begin
                failures++;
            end
        end
        $display("XSIM unknown samples %0d, wrong values %0d, other failures %0d",
                 unknown_count, wrong_count, failures);

        if (unknown_count == 0 && wrong_count == 0 && failures == 0) begin
            $display("XSIM PASS");
            $finish;
        end
        $display("XSIM FAIL");
        $fatal(1);
    end

endmodule
