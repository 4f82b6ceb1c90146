// APB register block with the configuration registers and the APB end of the core register handshake.
module fcm_apb_regs (
    input  logic              pclk,
    input  logic              rst,
    input  logic              rst_ports,          // rst without the test bypass
    input  logic              scan_en,
    input  logic              apb_psel,
    input  logic              apb_penable,
    input  logic              apb_pwrite,
    input  logic [11:0]       apb_paddr,
    input  logic [31:0]       apb_pwdata,
    output logic [31:0]       apb_prdata,
    output logic              apb_pready,
    output logic              apb_pslverr,

    output logic              reg_req,
    output logic              reg_write,
    output logic [7:0]        reg_addr,
    output logic [31:0]       reg_wdata,
    input  logic              reg_ack,
    input  logic [31:0]       reg_rdata,
    input  logic              reg_err,
    input  logic              core_in_reset,
    input  logic              cfg_req,
    output logic              cfg_ack,

    output logic [15:0]       cfg_tc_map,
    output logic [11:0][7:0]  cfg_ded_hdr,
    output logic [11:0][11:0] cfg_ded_data,
    output logic [2:0][7:0]   cfg_shared_hdr,
    output logic [2:0][11:0]  cfg_shared_data,
    output logic [7:0]        cfg_update_hdr,
    output logic [11:0]       cfg_update_data,
    output logic [15:0]       cfg_update_timer
);

    // RESET VALUES
    // Per class P, NP, Cpl, as derived in the credit sizing of the specification
    localparam logic [23:0]      DED_HDR_RESET      = {8'd1, 8'd1, 8'd1};
    localparam logic [35:0]      DED_DATA_RESET     = {12'd4, 12'd2, 12'd4};
    localparam logic [23:0]      SHARED_HDR_RESET   = {8'd118, 8'd118, 8'd118};
    localparam logic [35:0]      SHARED_DATA_RESET  = {12'd32, 12'd2, 12'd32};
    localparam logic [31:0]      BLOCK_ID           = 32'h5342_4643;
    localparam logic [7:0]       UPDATE_HDR_RESET   = 8'd8;
    localparam logic [11:0]      UPDATE_DATA_RESET  = 12'd16;
    localparam logic [15:0]      UPDATE_TIMER_RESET = 16'd1536;

    // CORE LEVELS INTO PCLK
    logic ack_sync;
    logic core_in_reset_sync;
    logic cfg_req_sync;

    // These synchronisers are left out of the APB reset. After an APB reset alone they
    // still show a handshake that the core holds, so no new access or snapshot overlaps it.
    fcm_sync #(
        .WIDTH(3)
    ) u_core_sync (
        .clk     (pclk),
        .rst_sync(1'b0),
        .async_in({reg_ack, core_in_reset, cfg_req}),
        .sync_out({ack_sync, core_in_reset_sync, cfg_req_sync})
    );

    // ADDRESS DECODE
    logic [9:0] word;
    logic       sel_id;
    logic       sel_status;
    logic       sel_tc_map;
    logic       sel_ded;
    logic       sel_shared;
    logic       sel_threshold;
    logic       sel_timer;
    logic       sel_config;
    logic       sel_core;
    logic [3:0] ded_index;
    logic [1:0] shared_index;

    assign word          = apb_paddr[11:2];
    assign sel_id        = word == 10'h000;
    assign sel_status    = word == 10'h001;
    assign sel_tc_map    = word == 10'h004;
    assign sel_ded       = word >= 10'h008 && word <= 10'h013;
    assign sel_shared    = word >= 10'h014 && word <= 10'h016;
    assign sel_threshold = word == 10'h018;
    assign sel_timer     = word == 10'h019;
    assign sel_config    = sel_tc_map || sel_ded || sel_shared || sel_threshold || sel_timer;
    assign sel_core      = word >= 10'h040 && word <= 10'h0ff;
    assign ded_index     = word[3:0] - 4'd8;
    assign shared_index  = word[1:0];

    // READ DATA OF THE APB PAGE
    logic [31:0] status;
    logic [31:0] read_value;

    assign status = {30'd0, !core_in_reset_sync, core_in_reset_sync && !cfg_ack};

    always_comb begin
        read_value = 32'd0;
        if (sel_id) begin
            read_value = BLOCK_ID;
        end
        if (sel_status) begin
            read_value = status;
        end
        if (sel_tc_map) begin
            read_value = {16'd0, cfg_tc_map};
        end
        if (sel_ded) begin
            read_value = {4'd0, cfg_ded_data[ded_index], 8'd0, cfg_ded_hdr[ded_index]};
        end
        if (sel_shared) begin
            read_value = {4'd0, cfg_shared_data[shared_index], 8'd0, cfg_shared_hdr[shared_index]};
        end
        if (sel_threshold) begin
            read_value = {4'd0, cfg_update_data, 8'd0, cfg_update_hdr};
        end
        if (sel_timer) begin
            read_value = {16'd0, cfg_update_timer};
        end
    end

    // ACCESS CONTROL
    logic restore_pending;
    logic waiting;
    logic pready_q;
    logic pslverr_q;

    // An access never ends at the edge that resets the block
    assign apb_pready  = pready_q && !rst_ports;
    assign apb_pslverr = pslverr_q && !rst_ports;
    logic config_hold;
    logic core_start;
    logic core_answer;
    logic core_refuse;
    logic respond;
    logic respond_error;
    logic config_write;
    logic ded_header_bad;

    // A configuration write waits while the core holds the snapshot, and any configuration
    // access waits while a deferred APB reset has still to restore the reset values.
    assign config_hold   = apb_pwrite ? (cfg_ack || restore_pending) : restore_pending;
    // The credit return unit keeps two records a dedicated pool, so a dedicated header limit
    // is 1 or 2, and a write of any other value is refused.
    assign ded_header_bad = apb_pwrite && sel_ded && (apb_pwdata[7:0] == 8'd0 || apb_pwdata[7:0] > 8'd2);
    assign waiting       = apb_psel && !pready_q;
    assign core_start    = waiting && sel_core && !reg_req && !ack_sync && !core_in_reset_sync;
    assign core_answer   = waiting && sel_core && reg_req && ack_sync;
    assign core_refuse   = waiting && sel_core && core_in_reset_sync && !(reg_req && ack_sync);
    assign respond       = sel_core ? (core_answer || core_refuse) : (waiting && !(sel_config && config_hold));
    assign respond_error = sel_core ? (core_refuse || reg_err) : (!(sel_id || sel_status || sel_config) || ded_header_bad);
    assign config_write  = respond && apb_pwrite && sel_config && !ded_header_bad;

    always_ff @(posedge pclk) begin
        if (rst) begin
            pready_q    <= 1'b0;
            pslverr_q   <= 1'b0;
            reg_req     <= 1'b0;
        end else begin
            pready_q    <= respond;
            pslverr_q   <= respond && respond_error;
            if (core_start) begin
                reg_req <= 1'b1;
            end else if (core_answer || core_refuse) begin
                reg_req <= 1'b0;
            end
        end
    end

    // Registers that drive outputs are stored inverted. The kit's flop has only a QN
    // output, so the output then needs no inverter.
    logic [31:0] apb_prdata_n;
    logic [7:0]  reg_addr_n;
    logic [31:0] reg_wdata_n;

    always_ff @(posedge pclk) begin
        if (respond) begin
            apb_prdata_n <= ~(sel_core ? (core_answer ? reg_rdata : 32'd0) : read_value);
        end
    end

    assign apb_prdata = ~apb_prdata_n;

    // Held stable while reg_req is high and left out of the reset, because the core
    // may still sample them for up to two clk edges after an APB reset drops reg_req.
    always_ff @(posedge pclk) begin
        if (core_start) begin
            reg_write   <= apb_pwrite;
            reg_addr_n  <= ~(word[7:0] - 8'd64);
            reg_wdata_n <= ~apb_pwdata;
        end
    end

    assign reg_addr  = ~reg_addr_n;
    assign reg_wdata = ~reg_wdata_n;

    // CONFIGURATION SNAPSHOT
    logic restore;

    // The words are a held word for the core while cfg_ack is high. An APB reset during a
    // snapshot therefore keeps cfg_ack and the words, and restores them once cfg_ack falls.
    assign restore = (rst || restore_pending) && !cfg_ack;

    always_ff @(posedge pclk) begin
        cfg_ack <= cfg_req_sync && (cfg_ack || (!rst && !restore_pending));
        if (restore) begin
            restore_pending <= 1'b0;
        end else if (rst) begin
            restore_pending <= 1'b1;
        end
    end

    // CONFIGURATION REGISTERS
    logic        load_tc_map;
    logic        load_threshold;
    logic        load_timer;
    logic        tc_map_clk;
    logic        threshold_clk;
    logic        timer_clk;
    logic [15:0] cfg_tc_map_n;
    logic [7:0]  cfg_update_hdr_n;
    logic [11:0] cfg_update_data_n;
    logic [15:0] cfg_update_timer_n;

    assign load_tc_map    = restore || (config_write && sel_tc_map);
    assign load_threshold = restore || (config_write && sel_threshold);
    assign load_timer     = restore || (config_write && sel_timer);

    fcm_clock_gate u_tc_map_gate (
        .clk        (pclk),
        .enable     (load_tc_map),
        .test_enable(scan_en),
        .gated_clk  (tc_map_clk)
    );

    fcm_clock_gate u_threshold_gate (
        .clk        (pclk),
        .enable     (load_threshold),
        .test_enable(scan_en),
        .gated_clk  (threshold_clk)
    );

    fcm_clock_gate u_timer_gate (
        .clk        (pclk),
        .enable     (load_timer),
        .test_enable(scan_en),
        .gated_clk  (timer_clk)
    );

    always_ff @(posedge tc_map_clk) begin
        cfg_tc_map_n <= restore ? ~16'd0 : ~apb_pwdata[15:0];
    end

    always_ff @(posedge threshold_clk) begin
        cfg_update_hdr_n  <= restore ? ~UPDATE_HDR_RESET : ~apb_pwdata[7:0];
        cfg_update_data_n <= restore ? ~UPDATE_DATA_RESET : ~apb_pwdata[27:16];
    end

    always_ff @(posedge timer_clk) begin
        cfg_update_timer_n <= restore ? ~UPDATE_TIMER_RESET : ~apb_pwdata[15:0];
    end

    assign cfg_tc_map       = ~cfg_tc_map_n;
    assign cfg_update_hdr   = ~cfg_update_hdr_n;
    assign cfg_update_data  = ~cfg_update_data_n;
    assign cfg_update_timer = ~cfg_update_timer_n;

    // Dedicated credit words
    for (genvar i = 0; i < 12; i++) begin : g_ded
        logic        load;
        logic        word_clk;
        logic [7:0]  hdr_n;
        logic [11:0] data_n;

        assign load = restore || (config_write && sel_ded && ded_index == 4'(i));

        fcm_clock_gate u_word_gate (
            .clk        (pclk),
            .enable     (load),
            .test_enable(scan_en),
            .gated_clk  (word_clk)
        );

        always_ff @(posedge word_clk) begin
            hdr_n  <= restore ? ~DED_HDR_RESET[8*(i%3)+:8] : ~apb_pwdata[7:0];
            data_n <= restore ? ~DED_DATA_RESET[12*(i%3)+:12] : ~apb_pwdata[27:16];
        end

        assign cfg_ded_hdr[i]  = ~hdr_n;
        assign cfg_ded_data[i] = ~data_n;
    end

    // Shared credit words
    for (genvar i = 0; i < 3; i++) begin : g_shared
        logic        load;
        logic        word_clk;
        logic [7:0]  hdr_n;
        logic [11:0] data_n;

        assign load = restore || (config_write && sel_shared && shared_index == 2'(i));

        fcm_clock_gate u_word_gate (
            .clk        (pclk),
            .enable     (load),
            .test_enable(scan_en),
            .gated_clk  (word_clk)
        );

        always_ff @(posedge word_clk) begin
            hdr_n  <= restore ? ~SHARED_HDR_RESET[8*i+:8] : ~apb_pwdata[7:0];
            data_n <= restore ? ~SHARED_DATA_RESET[12*i+:12] : ~apb_pwdata[27:16];
        end

        assign cfg_shared_hdr[i]  = ~hdr_n;
        assign cfg_shared_data[i] = ~data_n;
    end

    // CHECKS
    always @(posedge pclk) begin
        if (!rst) begin
            assert (!(config_write && cfg_ack));
            assert (!(core_start && reg_req));
        end
    end

endmodule
