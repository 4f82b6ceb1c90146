// Core side of the registers: configuration snapshot, counters, error bits and core status.
module fcm_core_regs #(
    parameter int HDR_SLOTS = 5
) (
    input  logic                      clk,
    input  logic                      rst,
    input  logic                      scan_en,

    input  logic                      reg_req,
    input  logic                      reg_write,
    input  logic [7:0]                reg_addr,
    input  logic [31:0]               reg_wdata,
    output logic                      reg_ack,
    output logic [31:0]               reg_rdata,
    output logic                      reg_err,
    output logic                      core_in_reset,
    output logic                      cfg_req,
    input  logic                      cfg_ack,

    input  logic [15:0]               apb_tc_map,
    input  logic [11:0][7:0]          apb_ded_hdr,
    input  logic [11:0][11:0]         apb_ded_data,
    input  logic [2:0][7:0]           apb_shared_hdr,
    input  logic [2:0][11:0]          apb_shared_data,
    input  logic [7:0]                apb_update_hdr,
    input  logic [11:0]               apb_update_data,
    input  logic [15:0]               apb_update_timer,

    output logic                      cfg_loaded,
    output logic [15:0]               cfg_tc_map,
    output logic [11:0][7:0]          cfg_ded_hdr,
    output logic [11:0][11:0]         cfg_ded_data,
    output logic [2:0][7:0]           cfg_shared_hdr,
    output logic [2:0][11:0]          cfg_shared_data,
    output logic [7:0]                cfg_update_hdr,
    output logic [11:0]               cfg_update_data,
    output logic [15:0]               cfg_update_timer,

    input  logic                      own_init_done,
    input  logic [3:0]                partner_done,
    input  logic [HDR_SLOTS-1:0]      rx_tlp_valid,
    input  logic [HDR_SLOTS-1:0][1:0] rx_tlp_vc,
    input  logic                      rel_valid,
    input  logic [1:0]                rel_vc,
    input  logic [2:0]                rel_hdr,
    input  logic [3:0]                grant_event,
    input  logic [3:0][1:0]           grant_vc,
    input  logic                      dllp_sent,
    input  logic                      fc_valid,
    input  logic                      err_beat_seq,
    input  logic                      err_fifo_overflow,
    input  logic                      err_credit_overflow
);

    // APB LEVELS INTO CLK
    logic req_sync;
    logic cfg_ack_sync;

    // Left out of the core reset, so that after a core reset the handshakes start only
    // from a level seen low, never from the state that they had before the reset.
    fcm_sync #(
        .WIDTH(2)
    ) u_apb_sync (
        .clk     (clk),
        .rst_sync(1'b0),
        .async_in({reg_req, cfg_ack}),
        .sync_out({req_sync, cfg_ack_sync})
    );

    // CONFIGURATION SNAPSHOT
    logic load;

    assign load = cfg_req && cfg_ack_sync;

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_req       <= 1'b0;
            cfg_loaded    <= 1'b0;
            core_in_reset <= 1'b1;
        end else if (load) begin
            cfg_req       <= 1'b0;
            cfg_loaded    <= 1'b1;
            core_in_reset <= 1'b0;
        end else if (!cfg_loaded && !cfg_ack_sync) begin
            cfg_req <= 1'b1;
        end
    end

    // Registers that drive outputs are stored inverted. The kit's flop has only a QN
    // output, so the output then needs no inverter. The apb_ words are stable while
    // cfg_ack is high.
    logic [15:0]       cfg_tc_map_n;
    logic [11:0][7:0]  cfg_ded_hdr_n;
    logic [11:0][11:0] cfg_ded_data_n;
    logic [2:0][7:0]   cfg_shared_hdr_n;
    logic [2:0][11:0]  cfg_shared_data_n;
    logic [7:0]        cfg_update_hdr_n;
    logic [11:0]       cfg_update_data_n;
    logic [15:0]       cfg_update_timer_n;
    logic              snapshot_clk;

    fcm_clock_gate u_snapshot_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        cfg_tc_map_n       <= ~apb_tc_map;
        cfg_ded_hdr_n      <= ~apb_ded_hdr;
        cfg_ded_data_n     <= ~apb_ded_data;
        cfg_shared_hdr_n   <= ~apb_shared_hdr;
        cfg_shared_data_n  <= ~apb_shared_data;
        cfg_update_hdr_n   <= ~apb_update_hdr;
        cfg_update_data_n  <= ~apb_update_data;
        cfg_update_timer_n <= ~apb_update_timer;
    end

    assign cfg_tc_map       = ~cfg_tc_map_n;
    assign cfg_ded_hdr      = ~cfg_ded_hdr_n;
    assign cfg_ded_data     = ~cfg_ded_data_n;
    assign cfg_shared_hdr   = ~cfg_shared_hdr_n;
    assign cfg_shared_data  = ~cfg_shared_data_n;
    assign cfg_update_hdr   = ~cfg_update_hdr_n;
    assign cfg_update_data  = ~cfg_update_data_n;
    assign cfg_update_timer = ~cfg_update_timer_n;

    // REGISTER HANDSHAKE
    logic req_armed;  // reg_req seen low since the core reset
    logic serve;

    // A request still high from before a core reset is never served. The APB side has
    // already ended it with an error, and serving it would repeat a write.
    assign serve = req_sync && req_armed && cfg_loaded && !reg_ack;

    always_ff @(posedge clk) begin
        if (rst) begin
            req_armed <= 1'b0;
            reg_ack   <= 1'b0;
        end else begin
            if (!req_sync) begin
                req_armed <= 1'b1;
            end
            if (serve) begin
                reg_ack <= 1'b1;
            end else if (!req_sync) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // EVENT INPUT REGISTERS
    // Each event is counted per VC before its register, so that the counters take
    // their increment straight from a flop.
    logic [3:0][2:0] rx_increment;
    logic [3:0][2:0] eg_increment;
    logic [3:0][2:0] grant_increment;
    logic            dllp_sent_q;
    logic            fc_valid_q;
    logic [2:0]      error_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            rx_increment    <= '0;
            eg_increment    <= '0;
            grant_increment <= '0;
            dllp_sent_q     <= 1'b0;
            fc_valid_q      <= 1'b0;
            error_q         <= '0;
        end else begin
            for (int vc = 0; vc < 4; vc++) begin
                logic [2:0] rx_count;
                logic [2:0] grant_count;
                rx_count    = 3'd0;
                grant_count = 3'd0;
                for (int slot = 0; slot < HDR_SLOTS; slot++) begin
                    rx_count = rx_count + 3'((rx_tlp_valid[slot] && rx_tlp_vc[slot] == 2'(vc)) ? 1 : 0);
                end
                for (int slot = 0; slot < 4; slot++) begin
                    grant_count = grant_count + 3'((grant_event[slot] && grant_vc[slot] == 2'(vc)) ? 1 : 0);
                end
                rx_increment[vc]    <= rx_count;
                eg_increment[vc]    <= (rel_valid && rel_vc == 2'(vc)) ? rel_hdr : 3'd0;
                grant_increment[vc] <= grant_count;
            end
            dllp_sent_q <= dllp_sent;
            fc_valid_q  <= fc_valid;
            error_q     <= {err_credit_overflow, err_fifo_overflow, err_beat_seq};
        end
    end

    // ADDRESS DECODE
    localparam logic [7:0] ADDR_CORE_STATUS = 8'h00;
    localparam logic [7:0] ADDR_RX_ERRORS   = 8'h01;
    localparam logic [7:0] ADDR_RX_TLP      = 8'h04;
    localparam logic [7:0] ADDR_EG_TLP      = 8'h08;
    localparam logic [7:0] ADDR_TX_GRANT    = 8'h0c;
    localparam logic [7:0] ADDR_DLLP        = 8'h10;

    logic       sel_core_status;
    logic       sel_rx_errors;
    logic       sel_rx_tlp;
    logic       sel_eg_tlp;
    logic       sel_tx_grant;
    logic       sel_dllp;
    logic [1:0] counter_vc;
    logic       write;

    assign sel_core_status = reg_addr == ADDR_CORE_STATUS;
    assign sel_rx_errors   = reg_addr == ADDR_RX_ERRORS;
    assign sel_rx_tlp      = reg_addr[7:2] == ADDR_RX_TLP[7:2];
    assign sel_eg_tlp      = reg_addr[7:2] == ADDR_EG_TLP[7:2];
    assign sel_tx_grant    = reg_addr[7:2] == ADDR_TX_GRANT[7:2];
    assign sel_dllp        = reg_addr == ADDR_DLLP;
    assign counter_vc      = reg_addr[1:0];
    assign write           = serve && reg_write;

    // COUNTERS AND ERROR BITS
    logic [3:0][31:0] rx_tlp_count;
    logic [3:0][31:0] eg_tlp_count;
    logic [3:0][31:0] tx_grant_count;
    logic [15:0]      dllp_sent_count;
    logic [15:0]      fc_received_count;
    logic [2:0]       rx_errors;

    // A write replaces the count, and an event of the same cycle is lost
    always_ff @(posedge clk) begin
        if (rst) begin
            rx_tlp_count      <= '0;
            eg_tlp_count      <= '0;
            tx_grant_count    <= '0;
            dllp_sent_count   <= '0;
            fc_received_count <= '0;
            rx_errors         <= '0;
        end else begin
            for (int vc = 0; vc < 4; vc++) begin
                if (write && sel_rx_tlp && counter_vc == 2'(vc)) begin
                    rx_tlp_count[vc] <= reg_wdata;
                end else begin
                    rx_tlp_count[vc] <= rx_tlp_count[vc] + 32'(rx_increment[vc]);
                end
                if (write && sel_eg_tlp && counter_vc == 2'(vc)) begin
                    eg_tlp_count[vc] <= reg_wdata;
                end else begin
                    eg_tlp_count[vc] <= eg_tlp_count[vc] + 32'(eg_increment[vc]);
                end
                if (write && sel_tx_grant && counter_vc == 2'(vc)) begin
                    tx_grant_count[vc] <= reg_wdata;
                end else begin
                    tx_grant_count[vc] <= tx_grant_count[vc] + 32'(grant_increment[vc]);
                end
            end

            if (write && sel_dllp) begin
                dllp_sent_count   <= reg_wdata[15:0];
                fc_received_count <= reg_wdata[31:16];
            end else begin
                dllp_sent_count   <= dllp_sent_count + 16'(dllp_sent_q);
                fc_received_count <= fc_received_count + 16'(fc_valid_q);
            end

            // A cleared bit is set again by an error in the same cycle
            if (write && sel_rx_errors) begin
                rx_errors <= (rx_errors & ~reg_wdata[2:0]) | error_q;
            end else begin
                rx_errors <= rx_errors | error_q;
            end
        end
    end

    // READ DATA
    logic [31:0] read_value;
    logic        mapped;

    assign mapped = sel_core_status || sel_rx_errors || sel_rx_tlp || sel_eg_tlp || sel_tx_grant || sel_dllp;

    always_comb begin
        read_value = 32'd0;
        if (sel_core_status) begin
            read_value = {24'd0, partner_done, 3'd0, own_init_done};
        end
        if (sel_rx_errors) begin
            read_value = {29'd0, rx_errors};
        end
        if (sel_rx_tlp) begin
            read_value = rx_tlp_count[counter_vc];
        end
        if (sel_eg_tlp) begin
            read_value = eg_tlp_count[counter_vc];
        end
        if (sel_tx_grant) begin
            read_value = tx_grant_count[counter_vc];
        end
        if (sel_dllp) begin
            read_value = {fc_received_count, dllp_sent_count};
        end
    end

    // Held while reg_ack is high and kept through a core reset, because the APB side
    // may sample them for two pclk edges after a core reset drops reg_ack.
    logic [31:0] reg_rdata_n;
    logic        rdata_clk;

    fcm_clock_gate u_rdata_gate (
        .clk        (clk),
        .enable     (serve),
        .test_enable(scan_en),
        .gated_clk  (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        reg_rdata_n <= ~read_value;
        reg_err     <= !mapped;
    end

    assign reg_rdata = ~reg_rdata_n;

    // CHECKS
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(cfg_loaded && cfg_req));
            assert (!(serve && !cfg_loaded));
        end
    end

endmodule
