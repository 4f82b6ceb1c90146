// Receive buffer and shared flow-control credit manager of one PCIe 6.0 flit-mode x4 port.
module saltbush_fcm #(
    parameter int HDR_SLOTS = 5
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    input  logic         rx_valid,
    input  logic [1:0]   rx_beat,
    input  logic [511:0] rx_data,
    output logic         rx_ready,

    output logic         eg_valid,
    output logic [511:0] eg_data,
    output logic [15:0]  eg_dw_valid,
    output logic [15:0]  eg_sot,
    output logic [15:0]  eg_eot,
    output logic [1:0]   eg_vc,
    output logic [1:0]   eg_type,
    output logic         eg_flush,
    input  logic         eg_ready,
    input  logic [11:0]  eg_stop,

    input  logic [3:0]   tx_cand_valid,
    input  logic [7:0]   tx_cand_vc,
    input  logic [7:0]   tx_cand_type,
    input  logic [35:0]  tx_cand_data,
    output logic [3:0]   tx_grant,

    output logic         dllp_valid,
    output logic [31:0]  dllp_data,
    input  logic         dllp_ready,

    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr
);

    // Chains are stitched in the layout
    assign scan_out = '0;

    // RESETS
    logic core_rst;
    logic apb_rst;
    logic core_rst_ports;
    logic apb_rst_ports;

    fcm_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n_async(rst_n),
        .test_mode  (test_mode),
        .rst_sync   (core_rst),
        .rst_ports  (core_rst_ports)
    );

    fcm_reset_sync u_apb_reset (
        .clk        (pclk),
        .rst_n_async(presetn),
        .test_mode  (test_mode),
        .rst_sync   (apb_rst),
        .rst_ports  (apb_rst_ports)
    );

    // CORE CONFIGURATION
    logic                   cfg_loaded;
    logic [15:0]            cfg_tc_map;
    logic [11:0][7:0]       cfg_ded_hdr;
    logic [11:0][11:0]      cfg_ded_data;
    logic [2:0][7:0]        cfg_shared_hdr;
    logic [2:0][11:0]       cfg_shared_data;
    logic [7:0]             cfg_update_hdr;
    logic [11:0]            cfg_update_data;
    logic [15:0]            cfg_update_timer;

    // UNPACKER TO ALLOCATOR
    logic                       ck_valid;
    logic [511:0]               ck_data;
    logic [4:0]                 ck_count;
    logic [15:0]                ck_sot;
    logic [15:0]                ck_eot;
    logic [HDR_SLOTS-1:0]       ck_slot_valid;
    logic [HDR_SLOTS-1:0][3:0]  ck_slot_pos;
    logic [HDR_SLOTS-1:0][1:0]  ck_slot_cls;
    logic [HDR_SLOTS-1:0][2:0]  ck_slot_tc;
    logic [HDR_SLOTS-1:0][8:0]  ck_slot_data_cr;
    logic                       ck_hold;
    logic [7:0]                 ck_time;
    logic [7:0]                 rx_front_time;

    // DECODED FLOW-CONTROL DLLPS
    logic        fc_valid;
    logic [1:0]  fc_kind;       // 1 InitFC1, 2 InitFC2, 3 UpdateFC
    logic [1:0]  fc_cls;
    logic        fc_shared;
    logic [1:0]  fc_vc;
    logic [7:0]  fc_hdr;
    logic [11:0] fc_data;
    logic        fc_next_valid;   // the same decode a cycle ahead, for the transmit gate
    logic [1:0]  fc_next_kind;
    logic [1:0]  fc_next_cls;
    logic        fc_next_shared;
    logic [1:0]  fc_next_vc;
    logic [7:0]  fc_next_hdr;
    logic [11:0] fc_next_data;

    // RECEIVED TLPS, IN ORDER
    logic [HDR_SLOTS-1:0]       rx_tlp_valid;
    logic [HDR_SLOTS-1:0][1:0]  rx_tlp_vc;
    logic [HDR_SLOTS-1:0][1:0]  rx_tlp_cls;
    logic [HDR_SLOTS-1:0][8:0]  rx_tlp_data_cr;
    logic                       rx_tlp_time_valid;
    logic [7:0]                 rx_tlp_time;
    logic [7:0]                 fc_time;       // cycle count that dates beats and UpdateFC DLLPs
    logic                       fc_apply;

    // CREDITS RELEASED AT THE EGRESS
    logic        rel_valid;
    logic [1:0]  rel_vc;
    logic [1:0]  rel_cls;
    logic [2:0]  rel_hdr;
    logic [10:0] rel_data;

    // FLOW-CONTROL STATUS AND EVENTS
    logic [3:0]  partner_init1;
    logic [3:0]  partner_started;
    logic [3:0]  partner_done;
    logic        own_init_done;
    logic [3:0]  grant_event;
    logic [3:0][1:0] grant_vc;
    logic        dllp_sent;
    logic        err_beat_seq;
    logic        err_fifo_overflow;
    logic        err_credit_overflow;

    // FLIT UNPACKER
    fcm_unpack #(
        .HDR_SLOTS(HDR_SLOTS)
    ) u_unpack (
        .clk              (clk),
        .rst              (core_rst),
        .rst_ports        (core_rst_ports),
        .scan_en          (scan_en),
        .cfg_loaded       (cfg_loaded),
        .rx_valid         (rx_valid),
        .rx_beat          (rx_beat),
        .rx_data          (rx_data),
        .rx_ready         (rx_ready),
        .ck_valid         (ck_valid),
        .ck_data          (ck_data),
        .ck_count         (ck_count),
        .ck_sot           (ck_sot),
        .ck_eot           (ck_eot),
        .ck_slot_valid    (ck_slot_valid),
        .ck_slot_pos      (ck_slot_pos),
        .ck_slot_cls      (ck_slot_cls),
        .ck_slot_tc       (ck_slot_tc),
        .ck_slot_data_cr  (ck_slot_data_cr),
        .ck_hold          (ck_hold),
        .ck_time          (ck_time),
        .rx_front_time    (rx_front_time),
        .fc_time          (fc_time),
        .fc_apply         (fc_apply),
        .fc_valid         (fc_valid),
        .fc_kind          (fc_kind),
        .fc_cls           (fc_cls),
        .fc_shared        (fc_shared),
        .fc_vc            (fc_vc),
        .fc_hdr           (fc_hdr),
        .fc_data          (fc_data),
        .fc_next_valid    (fc_next_valid),
        .fc_next_kind     (fc_next_kind),
        .fc_next_cls      (fc_next_cls),
        .fc_next_shared   (fc_next_shared),
        .fc_next_vc       (fc_next_vc),
        .fc_next_hdr      (fc_next_hdr),
        .fc_next_data     (fc_next_data),
        .err_beat_seq     (err_beat_seq),
        .err_fifo_overflow(err_fifo_overflow)
    );

    // BUFFER: ALLOCATOR, EGRESS READER AND MEMORIES
    logic [11:0]               tail_valid;
    logic [11:0][7:0]          tail_pair;
    logic [11:0][5:0]          tail_pos;
    logic [11:0]               tail_done;
    logic [11:0][31:0]         open_sot;
    logic [11:0]               prev_valid;
    logic [11:0][7:0]          prev_pair;
    logic [11:0][31:0]         prev_sot;
    logic [11:0][7:0]          vis_pair;
    logic [11:0][5:0]          vis_end;
    logic [11:0][95:0]         open_data;
    logic [7:0]                port_busy;
    logic                      meta_busy;
    logic [11:0][1:0][2:0]     ord_count;
    logic [11:0][1:0][2:0]     ord_after;
    logic [3:0][12:0]          ord_base;
    logic                      rd_valid;
    logic                      rd_bank;
    logic [7:0]                rd_addr;
    logic [3:0]                rd_ports;
    logic                      meta_read;
    logic [7:0]                meta_read_addr;
    logic                      free_valid;
    logic [7:0]                free_pair;
    logic [1:0][3:0]           bank_ce;
    logic [1:0][3:0]           bank_we;
    logic [1:0][3:0][7:0]      bank_addr;
    logic [1:0][3:0][127:0]    bank_wdata;
    logic [1:0][3:0][127:0]    bank_rdata;
    logic                      link_ce;
    logic                      link_we;
    logic [7:0]                link_addr;
    logic [33:0]               link_wdata;
    logic [33:0]               link_rdata;
    logic                      desc_ce;
    logic                      desc_we;
    logic [7:0]                desc_addr;
    logic [33:0]               desc_wdata;
    logic [33:0]               desc_rdata;

    fcm_alloc #(
        .HDR_SLOTS(HDR_SLOTS)
    ) u_alloc (
        .clk            (clk),
        .rst            (core_rst),
        .cfg_tc_map     (cfg_tc_map),
        .ck_valid       (ck_valid),
        .ck_data        (ck_data),
        .ck_count       (ck_count),
        .ck_sot         (ck_sot),
        .ck_eot         (ck_eot),
        .ck_slot_valid  (ck_slot_valid),
        .ck_slot_pos    (ck_slot_pos),
        .ck_slot_cls    (ck_slot_cls),
        .ck_slot_tc     (ck_slot_tc),
        .ck_slot_data_cr(ck_slot_data_cr),
        .ck_hold        (ck_hold),
        .ck_time        (ck_time),
        .rx_tlp_valid   (rx_tlp_valid),
        .rx_tlp_vc      (rx_tlp_vc),
        .rx_tlp_cls     (rx_tlp_cls),
        .rx_tlp_data_cr (rx_tlp_data_cr),
        .rx_tlp_time_valid(rx_tlp_time_valid),
        .rx_tlp_time    (rx_tlp_time),
        .ord_count      (ord_count),
        .ord_after      (ord_after),
        .ord_base       (ord_base),
        .tail_valid     (tail_valid),
        .tail_pair      (tail_pair),
        .tail_pos       (tail_pos),
        .tail_done      (tail_done),
        .open_sot       (open_sot),
        .prev_valid     (prev_valid),
        .prev_pair      (prev_pair),
        .prev_sot       (prev_sot),
        .vis_pair       (vis_pair),
        .vis_end        (vis_end),
        .open_data      (open_data),
        .port_busy      (port_busy),
        .meta_busy      (meta_busy),
        .rd_valid       (rd_valid),
        .rd_bank        (rd_bank),
        .rd_addr        (rd_addr),
        .rd_ports       (rd_ports),
        .meta_read      (meta_read),
        .meta_read_addr (meta_read_addr),
        .free_valid     (free_valid),
        .free_pair      (free_pair),
        .bank_ce        (bank_ce),
        .bank_we        (bank_we),
        .bank_addr      (bank_addr),
        .bank_wdata     (bank_wdata),
        .link_ce        (link_ce),
        .link_we        (link_we),
        .link_addr      (link_addr),
        .link_wdata     (link_wdata),
        .desc_ce        (desc_ce),
        .desc_we        (desc_we),
        .desc_addr      (desc_addr),
        .desc_wdata     (desc_wdata)
    );

    fcm_egress u_egress (
        .clk           (clk),
        .rst           (core_rst),
        .rst_ports     (core_rst_ports),
        .scan_en       (scan_en),
        .tail_valid    (tail_valid),
        .tail_pair     (tail_pair),
        .tail_pos      (tail_pos),
        .tail_done     (tail_done),
        .open_sot      (open_sot),
        .prev_valid    (prev_valid),
        .prev_pair     (prev_pair),
        .prev_sot      (prev_sot),
        .vis_pair      (vis_pair),
        .vis_end       (vis_end),
        .open_data     (open_data),
        .port_busy     (port_busy),
        .meta_busy     (meta_busy),
        .ord_count     (ord_count),
        .ord_after     (ord_after),
        .ord_base      (ord_base),
        .rd_valid      (rd_valid),
        .rd_bank       (rd_bank),
        .rd_addr       (rd_addr),
        .rd_ports      (rd_ports),
        .bank_rdata    (bank_rdata),
        .meta_read     (meta_read),
        .meta_read_addr(meta_read_addr),
        .link_rdata    (link_rdata),
        .desc_rdata    (desc_rdata),
        .free_valid    (free_valid),
        .free_pair     (free_pair),
        .eg_valid      (eg_valid),
        .eg_data       (eg_data),
        .eg_dw_valid   (eg_dw_valid),
        .eg_sot        (eg_sot),
        .eg_eot        (eg_eot),
        .eg_vc         (eg_vc),
        .eg_type       (eg_type),
        .eg_flush      (eg_flush),
        .eg_ready      (eg_ready),
        .eg_stop       (eg_stop),
        .rel_valid     (rel_valid),
        .rel_vc        (rel_vc),
        .rel_cls       (rel_cls),
        .rel_hdr       (rel_hdr),
        .rel_data      (rel_data)
    );

    fcm_line_bank u_line_bank (
        .clk  (clk),
        .ce   (bank_ce),
        .we   (bank_we),
        .addr (bank_addr),
        .wdata(bank_wdata),
        .rdata(bank_rdata)
    );

    fcm_sram_256x34 u_link_ram (
        .clk  (clk),
        .ce   (link_ce),
        .we   (link_we),
        .addr (link_addr),
        .wdata(link_wdata),
        .rdata(link_rdata)
    );

    fcm_sram_256x34 u_desc_ram (
        .clk  (clk),
        .ce   (desc_ce),
        .we   (desc_we),
        .addr (desc_addr),
        .wdata(desc_wdata),
        .rdata(desc_rdata)
    );

    // CREDIT RETURN UNIT
    fcm_credit_ret #(
        .HDR_SLOTS(HDR_SLOTS)
    ) u_credit_ret (
        .clk                (clk),
        .rst                (core_rst),
        .rst_ports          (core_rst_ports),
        .cfg_loaded         (cfg_loaded),
        .cfg_ded_hdr        (cfg_ded_hdr),
        .cfg_ded_data       (cfg_ded_data),
        .cfg_shared_hdr     (cfg_shared_hdr),
        .cfg_shared_data    (cfg_shared_data),
        .cfg_update_hdr     (cfg_update_hdr),
        .cfg_update_data    (cfg_update_data),
        .cfg_update_timer   (cfg_update_timer),
        .rx_tlp_valid       (rx_tlp_valid),
        .rx_tlp_vc          (rx_tlp_vc),
        .rx_tlp_cls         (rx_tlp_cls),
        .rx_tlp_data_cr     (rx_tlp_data_cr),
        .rx_tlp_time_valid  (rx_tlp_time_valid),
        .rx_tlp_time        (rx_tlp_time),
        .rx_front_time      (rx_front_time),
        .fc_time            (fc_time),
        .fc_apply           (fc_apply),
        .rel_valid          (rel_valid),
        .rel_vc             (rel_vc),
        .rel_cls            (rel_cls),
        .rel_hdr            (rel_hdr),
        .rel_data           (rel_data),
        .partner_init1      (partner_init1),
        .partner_started    (partner_started),
        .partner_done       (partner_done),
        .own_init_done      (own_init_done),
        .dllp_valid         (dllp_valid),
        .dllp_data          (dllp_data),
        .dllp_ready         (dllp_ready),
        .dllp_sent          (dllp_sent),
        .err_credit_overflow(err_credit_overflow)
    );

    // TRANSMIT CREDIT GATE
    fcm_tx_gate #(
        .HDR_SLOTS(HDR_SLOTS)
    ) u_tx_gate (
        .clk              (clk),
        .rst              (core_rst),
        .rst_ports        (core_rst_ports),
        .tx_cand_valid    (tx_cand_valid),
        .tx_cand_vc       (tx_cand_vc),
        .tx_cand_type     (tx_cand_type),
        .tx_cand_data     (tx_cand_data),
        .tx_grant         (tx_grant),
        .fc_next_valid    (fc_next_valid),
        .fc_next_kind     (fc_next_kind),
        .fc_next_cls      (fc_next_cls),
        .fc_next_shared   (fc_next_shared),
        .fc_next_vc       (fc_next_vc),
        .fc_next_hdr      (fc_next_hdr),
        .fc_next_data     (fc_next_data),
        .unpack_fc_valid  (fc_valid),
        .unpack_fc_kind   (fc_kind),
        .unpack_fc_cls    (fc_cls),
        .unpack_fc_shared (fc_shared),
        .unpack_fc_vc     (fc_vc),
        .unpack_fc_hdr    (fc_hdr),
        .unpack_fc_data   (fc_data),
        .rx_tlp_valid     (rx_tlp_valid),
        .rx_tlp_vc        (rx_tlp_vc),
        .partner_init1    (partner_init1),
        .partner_started  (partner_started),
        .partner_done     (partner_done),
        .grant_event      (grant_event),
        .grant_vc         (grant_vc)
    );

    // REGISTERS, APB SIDE AND CORE SIDE
    logic        reg_req;        // pclk level, four-phase
    logic        reg_write;
    logic [7:0]  reg_addr;       // word address within the core page
    logic [31:0] reg_wdata;
    logic        reg_ack;        // clk level, four-phase
    logic [31:0] reg_rdata;
    logic        reg_err;
    logic        core_in_reset;  // clk domain status
    logic        cfg_req;        // clk level: load the configuration
    logic        cfg_ack;        // pclk level: configuration is held
    logic [15:0]       apb_tc_map;
    logic [11:0][7:0]  apb_ded_hdr;
    logic [11:0][11:0] apb_ded_data;
    logic [2:0][7:0]   apb_shared_hdr;
    logic [2:0][11:0]  apb_shared_data;
    logic [7:0]        apb_update_hdr;
    logic [11:0]       apb_update_data;
    logic [15:0]       apb_update_timer;

    fcm_apb_regs u_apb_regs (
        .pclk             (pclk),
        .rst              (apb_rst),
        .rst_ports        (apb_rst_ports),
        .scan_en          (scan_en),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .reg_req          (reg_req),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .reg_err          (reg_err),
        .core_in_reset    (core_in_reset),
        .cfg_req          (cfg_req),
        .cfg_ack          (cfg_ack),
        .cfg_tc_map       (apb_tc_map),
        .cfg_ded_hdr      (apb_ded_hdr),
        .cfg_ded_data     (apb_ded_data),
        .cfg_shared_hdr   (apb_shared_hdr),
        .cfg_shared_data  (apb_shared_data),
        .cfg_update_hdr   (apb_update_hdr),
        .cfg_update_data  (apb_update_data),
        .cfg_update_timer (apb_update_timer)
    );

    fcm_core_regs #(
        .HDR_SLOTS(HDR_SLOTS)
    ) u_core_regs (
        .clk                (clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .reg_err            (reg_err),
        .core_in_reset      (core_in_reset),
        .cfg_req            (cfg_req),
        .cfg_ack            (cfg_ack),
        .apb_tc_map         (apb_tc_map),
        .apb_ded_hdr        (apb_ded_hdr),
        .apb_ded_data       (apb_ded_data),
        .apb_shared_hdr     (apb_shared_hdr),
        .apb_shared_data    (apb_shared_data),
        .apb_update_hdr     (apb_update_hdr),
        .apb_update_data    (apb_update_data),
        .apb_update_timer   (apb_update_timer),
        .cfg_loaded         (cfg_loaded),
        .cfg_tc_map         (cfg_tc_map),
        .cfg_ded_hdr        (cfg_ded_hdr),
        .cfg_ded_data       (cfg_ded_data),
        .cfg_shared_hdr     (cfg_shared_hdr),
        .cfg_shared_data    (cfg_shared_data),
        .cfg_update_hdr     (cfg_update_hdr),
        .cfg_update_data    (cfg_update_data),
        .cfg_update_timer   (cfg_update_timer),
        .own_init_done      (own_init_done),
        .partner_done       (partner_done),
        .rx_tlp_valid       (rx_tlp_valid),
        .rx_tlp_vc          (rx_tlp_vc),
        .rel_valid          (rel_valid),
        .rel_vc             (rel_vc),
        .rel_hdr            (rel_hdr),
        .grant_event        (grant_event),
        .grant_vc           (grant_vc),
        .dllp_sent          (dllp_sent),
        .fc_valid           (fc_valid),
        .err_beat_seq       (err_beat_seq),
        .err_fifo_overflow  (err_fifo_overflow),
        .err_credit_overflow(err_credit_overflow)
    );

endmodule
