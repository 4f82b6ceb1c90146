`timescale 1ns/1ps

module saltbush_fcm_tb;

    import fcm_tb_pkg::*;

    // CLOCKS
    real  period_ns = 1.176;
    logic clk = 1'b0;
    logic pclk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial forever #5.0 pclk = ~pclk;

    // DUT PORTS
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
    logic         eg_ready = 1'b0;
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

    saltbush_fcm dut (.*);

    // RUN CONTROL
    string       test_name = "workload";
    int unsigned seed = 1;
    bit          trace_on = 0;
    int unsigned cycle = 0;
    int unsigned max_cycles = 40000;
    int          errors = 0;

    // DLLP round trip: a TLP on rx_data this many cycles after our UpdateFC was taken is the first
    // that the partner can have charged against it
    int DLLP_DELAY = 40;

    // A TLP freed by an UpdateFC is on rx_data at most 4 cycles after the round trip (the gap from
    // beat 3 to the next beat 0), and its last DW leaves the egress within the specification's 36
    // cycles from receive to release.
    localparam int RX_TO_RELEASE = 4 + 36;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        if (errors >= 20) begin
            $display("BENCH FAIL %0d errors, stopping", errors);
            $finish;
        end
    endfunction

    // RANDOM NUMBERS
    // Our own generator keeps both builds of the trace comparison on one sequence.
    logic [63:0] rng = 64'h9e37_79b9_7f4a_7c15;

    function automatic int unsigned rand32();
        rng ^= rng << 13;
        rng ^= rng >> 7;
        rng ^= rng << 17;
        return rng[63:32];
    endfunction

    function automatic int rand_below(int n);
        return (n <= 1) ? 0 : int'(rand32() % n);
    endfunction

    function automatic bit chance(int percent);
        return rand_below(100) < percent;
    endfunction

    // CONFIGURATION
    // The APB copy follows completed writes; the core copy is taken when the core reset is released.
    localparam int ADDR_ID         = 12'h000;
    localparam int ADDR_STATUS     = 12'h004;
    localparam int ADDR_TC_MAP     = 12'h010;
    localparam int ADDR_DED        = 12'h020;
    localparam int ADDR_SHARED     = 12'h050;
    localparam int ADDR_THRESHOLD  = 12'h060;
    localparam int ADDR_TIMER      = 12'h064;
    localparam int ADDR_CORE_STAT  = 12'h100;
    localparam int ADDR_RX_ERRORS  = 12'h104;
    localparam int ADDR_RX_COUNT   = 12'h110;
    localparam int ADDR_EG_COUNT   = 12'h120;
    localparam int ADDR_TX_COUNT   = 12'h130;
    localparam int ADDR_DLLP_COUNT = 12'h140;

    // Reset values, per class P, NP, Cpl
    localparam int RESET_DED[3]     = '{32'h0004_0001, 32'h0002_0001, 32'h0004_0001};
    localparam int RESET_SHARED[3]  = '{32'h0020_0076, 32'h0002_0076, 32'h0020_0076};
    localparam int RESET_THRESHOLD  = 32'h0010_0008;
    localparam int RESET_TIMER      = 32'h0000_0600;

    // Every dedicated header limit at 2 takes 12 more header credits, so each shared pool gives up 4
    localparam int SHARED_H_DED2    = (RESET_SHARED[0] & 255) - 4;

    int set_tc_map;
    int set_ded_h[12];
    int set_ded_d[12];
    int set_sh_h[3];
    int set_sh_d[3];
    int set_thr_h;
    int set_thr_d;
    int set_timer;

    int apb_tc_map;
    int apb_ded[12];
    int apb_shared[3];
    int apb_threshold;
    int apb_timer;
    bit apb_known = 0;

    int core_tc_map;
    int core_h[15];                // configured credits per pool, as loaded
    int core_d[15];
    int core_timer;
    int core_thr_h;
    int core_thr_d;

    // Credits, thresholds and timer at their reset values
    function automatic void default_config();
        set_tc_map = 32'he4e4;     // TC i to VC i mod 4
        for (int p = 0; p < 12; p++) begin
            set_ded_h[p] = RESET_DED[p % 3] & 255;
            set_ded_d[p] = (RESET_DED[p % 3] >> 16) & 4095;
        end
        for (int c = 0; c < 3; c++) begin
            set_sh_h[c] = RESET_SHARED[c] & 255;
            set_sh_d[c] = (RESET_SHARED[c] >> 16) & 4095;
        end
        set_thr_h = RESET_THRESHOLD & 255;
        set_thr_d = (RESET_THRESHOLD >> 16) & 4095;
        set_timer = RESET_TIMER;
    endfunction

    task automatic check_reset_values(string when);
        apb_expect(ADDR_ID, 32'h5342_4643, {"ID ", when});
        apb_expect(ADDR_TC_MAP, 0, {"TC_MAP ", when});
        for (int v = 0; v < 4; v++) begin
            apb_expect(ADDR_DED + 12 * v, RESET_DED[0], {"DED_CREDITS P ", when});
            apb_expect(ADDR_DED + 12 * v + 4, RESET_DED[1], {"DED_CREDITS NP ", when});
            apb_expect(ADDR_DED + 12 * v + 8, RESET_DED[2], {"DED_CREDITS Cpl ", when});
        end
        apb_expect(ADDR_SHARED, RESET_SHARED[0], {"SHARED_CREDITS P ", when});
        apb_expect(ADDR_SHARED + 4, RESET_SHARED[1], {"SHARED_CREDITS NP ", when});
        apb_expect(ADDR_SHARED + 8, RESET_SHARED[2], {"SHARED_CREDITS Cpl ", when});
        apb_expect(ADDR_THRESHOLD, RESET_THRESHOLD, {"UPDATE_THRESHOLD ", when});
        apb_expect(ADDR_TIMER, RESET_TIMER, {"UPDATE_TIMER ", when});
    endtask

    function automatic void load_core_config();
        if (!apb_known) fail("core reset released while the APB registers hold unknown reset values");
        core_tc_map = apb_tc_map;
        for (int p = 0; p < 12; p++) begin
            core_h[p] = apb_ded[p] & 255;
            core_d[p] = (apb_ded[p] >> 16) & 4095;
        end
        for (int c = 0; c < 3; c++) begin
            core_h[12 + c] = apb_shared[c] & 255;
            core_d[12 + c] = (apb_shared[c] >> 16) & 4095;
        end
        core_timer = apb_timer & 16'hffff;
        core_thr_h = apb_threshold & 255;
        core_thr_d = (apb_threshold >> 16) & 4095;
        for (int p = 0; p < 15; p++) begin
            adv_h[p] = core_h[p];
            adv_d[p] = core_d[p];
        end
    endfunction

    // KNOBS
    bit          core_reset_req = 1;
    int          eg_ready_pct = 100;
    logic [11:0] stop_mask = '0;
    int          stop_random_pct = 0;
    int          dllp_mode = 0;            // 0 one per flit, 1 never
    bit          partner_on = 0;           // flits at the link cadence
    bit          partner_tlps_on = 0;      // TLPs in them
    bit          nb_on = 0;
    bit          bad_beat = 0;             // next beat 1 goes out as beat 2
    bit          nop_mode = 0;             // single NOPs between TLPs, no credit check
    bit          back_to_back = 0;         // a beat in every cycle, no idle cycles between flits
    int          beat_starts_max = 0;      // TLP starts a beat before the partner pads it, 0 no limit
    bit          reset_rx_busy = 0;        // rx_valid high through a core reset
    int          reset_dllp_ready = 0;     // in a core reset: 0 low, 1 high, 2 high from edge 3

    // GENERATOR MODES
    localparam int GEN_NONE   = 0;
    localparam int GEN_MIN    = 1;
    localparam int GEN_ALT    = 2;
    localparam int GEN_RANDOM = 3;
    localparam int GEN_OHC    = 4;

    int          gen_mode = GEN_NONE;
    logic [11:0] gen_queues = 12'hfff;
    int          gen_list[$];
    int          gen_index = 0;
    int          gen_max_len = 32;
    int          gen_budget = -1;
    int          gen_depth = 24;

    // REFERENCE: RECEIVED TLPS PER QUEUE
    tlp_c        expect_q[16][$];      // indexed by 4 bits, see dut_rx_tlp
    int          asm_index[12];
    int          line_pos[12];
    int unsigned rx_tlps[4];
    int unsigned eg_tlps[4];
    int unsigned tx_grants[4];
    int unsigned delivered_h[12];
    int unsigned delivered_d[12];
    int unsigned delivered_dws = 0;
    int unsigned delivered_total = 0;
    bit          scoreboard_off = 0;

    function automatic int pick_tc(int vc);
        int choices[$];
        for (int tc = 0; tc < 8; tc++) begin
            if (((core_tc_map >> (2 * tc)) & 3) == vc) choices.push_back(tc);
        end
        if (choices.size() == 0) return -1;
        return choices[rand_below(choices.size())];
    endfunction

    function automatic tlp_c make_tlp(int queue, logic [7:0] kind, int ohc, int ts, int length);
        tlp_c        t;
        logic [31:0] dw0;
        int          tc;
        t = new();
        t.queue = queue;
        t.vc = queue / 3;
        t.cls = queue % 3;
        tc = pick_tc(t.vc);
        if (tc < 0) tc = 0;
        dw0 = make_dw0(kind, tc, ohc, ts, rand_below(8), length);
        if (tlp_class(kind) != t.cls) fail($sformatf("generator: type %02h is not of queue %0d", kind, queue));
        t.data_cr = tlp_data_credits(dw0);
        t.dw.push_back(dw0);
        for (int i = 1; i < tlp_size(dw0); i++) t.dw.push_back(rand32());
        return t;
    endfunction

    // Smallest TLP of each class, 3 DWs: Type 10h to 17h (P), MRd32, Cpl
    function automatic tlp_c make_min_tlp(int queue);
        case (queue % 3)
            CLS_P:   return make_tlp(queue, 8'h10 + 8'(rand_below(8)), 0, 0, 1 + rand_below(1023));
            CLS_NP:  return make_tlp(queue, 8'h03, 0, 0, 1 + rand_below(1023));
            default: return make_tlp(queue, 8'h0a, 0, 0, 1 + rand_below(1023));
        endcase
    endfunction

    function automatic tlp_c make_random_tlp(int queue);
        int length;
        int ohc;
        int ts;
        length = 1 + rand_below(gen_max_len);
        ohc = chance(20) ? rand_below(32) : 0;
        ts = chance(10) ? rand_below(8) : 0;
        case (queue % 3)
            CLS_P: begin
                case (rand_below(4))
                    0: return make_tlp(queue, 8'h40, ohc, ts, length);
                    1: return make_tlp(queue, 8'h60, ohc, ts, length);
                    2: return make_tlp(queue, 8'h30 + 8'(rand_below(8)), ohc, ts, length);
                    default: return make_tlp(queue, 8'h70 + 8'(rand_below(8)), ohc, ts, length);
                endcase
            end
            CLS_NP: begin
                case (rand_below(4))
                    0: return make_tlp(queue, 8'h03, ohc, ts, length);
                    1: return make_tlp(queue, 8'h20, ohc, ts, length);
                    2: return make_tlp(queue, 8'h04, ohc, ts, 1);
                    default: return make_tlp(queue, 8'h44, ohc, ts, 1);
                endcase
            end
            default: begin
                if (chance(50)) return make_tlp(queue, 8'h0a, ohc, ts, length);
                return make_tlp(queue, 8'h4a, ohc, ts, length);
            end
        endcase
    endfunction

    // A TLP of exactly size DWs, 3 to 18 for NP
    function automatic tlp_c make_sized_tlp(int queue, int size);
        int extra;
        int ts;
        int ohc;
        case (queue % 3)
            CLS_P: begin
                if (size == 3) return make_tlp(queue, 8'h10, 0, 0, 1);
                return make_tlp(queue, 8'h40, 0, 0, size - 3);
            end
            CLS_NP: begin
                extra = size - 3;
                ts = (extra > 7) ? 7 : extra;
                ohc = 0;
                while (ohc_dws(5'(ohc)) != extra - ts) ohc++;
                return make_tlp(queue, 8'h03, ohc, ts, 1);
            end
            default: begin
                if (size == 3) return make_tlp(queue, 8'h0a, 0, 0, 1);
                return make_tlp(queue, 8'h4a, 0, 0, size - 3);
            end
        endcase
    endfunction

    function automatic int random_queue();
        int q;
        if (gen_queues == 12'd0) return 0;
        do q = rand_below(12); while (!gen_queues[q]);
        return q;
    endfunction

    function automatic tlp_c gen_next();
        int q;
        int step;
        case (gen_mode)
            GEN_MIN:    return make_min_tlp(random_queue());
            GEN_RANDOM: return make_random_tlp(random_queue());
            GEN_ALT: begin
                q = gen_list[gen_index % gen_list.size()];
                gen_index++;
                return make_min_tlp(q);
            end
            GEN_OHC: begin
                // every OHC with every TS, over the classes and a header of each base size
                step = gen_index;
                gen_index++;
                q = gen_list[step % gen_list.size()];
                case ((step / 256) % 4)
                    0: return make_tlp(q, (q % 3 == CLS_P) ? 8'h40 : (q % 3 == CLS_NP) ? 8'h03 : 8'h4a,
                                       step % 32, (step / 32) % 8, 1 + rand_below(8));
                    1: return make_tlp(q, (q % 3 == CLS_P) ? 8'h30 : (q % 3 == CLS_NP) ? 8'h20 : 8'h0a,
                                       step % 32, (step / 32) % 8, 1 + rand_below(8));
                    2: return make_tlp(q, (q % 3 == CLS_P) ? 8'h60 : (q % 3 == CLS_NP) ? 8'h44 : 8'h4a,
                                       step % 32, (step / 32) % 8, 1 + rand_below(8));
                    default: return make_tlp(q, (q % 3 == CLS_P) ? 8'h70 : (q % 3 == CLS_NP) ? 8'h04 : 8'h0a,
                                       step % 32, (step / 32) % 8, 1 + rand_below(8));
                endcase
            end
            default: return null;
        endcase
    endfunction

    // LINK PARTNER: RECEIVE STREAM AND ITS VIEW OF OUR CREDITS
    localparam int P_RESET = 0;     // waiting for rx_ready to drop
    localparam int P_HOLD  = 1;     // holding beat 0 until it is taken
    localparam int P_RUN   = 2;

    tlp_c        pend[$];
    tlp_c        cur;
    int          cur_index = 0;
    int unsigned next_seq = 0;
    int unsigned queue_dws[12];            // DWs placed per queue since the core reset
    int          p_state = P_RESET;
    int          frame_pos = 0;
    logic [31:0] flit[64];
    bit          flit_open = 0;
    int          beat_next = 0;
    tlp_c        flit_starts[4][$];
    tlp_c        flit_ends[4][$];

    bit          p_got1[15];
    bit          p_got2[4];
    bit          p_inf_h[15];
    bit          p_inf_d[15];
    int          p_lim_h[15];
    int          p_lim_d[15];
    int          p_use_h[15];
    int          p_use_d[15];
    int unsigned dl_time[$];
    logic [31:0] dl_word[$];

    // line rate window
    bit          meas_on = 0;
    int unsigned meas_flits = 0;
    int unsigned meas_dws = 0;
    int unsigned flits_sent = 0;
    int unsigned pad_flits = 0;

    // partner's own flow control, towards our transmit gate
    localparam int T_INIT1 = 0;
    localparam int T_INIT2 = 1;
    localparam int T_RUN   = 2;

    int          tx_init_h[15];
    int          tx_init_d[15];
    int          tx_scale[15];             // HdrScale and DataScale in the partner's DLLPs of the pool
    int          tx_ret_h[15];
    int          tx_ret_d[15];
    int          tx_pend_h[15];
    int          tx_pend_d[15];
    logic [3:0]  tx_vc_on = 4'hf;          // VCs that the partner initialises
    int          tx_init1_pools[4] = '{3, 3, 3, 3};   // dedicated pools of a VC that get an InitFC1
    int          tx_phase[4];
    logic [14:0] tx_listed[4];             // pools of the VC sent in the current round
    int          tx_position = 0;          // next pool of the round
    bit          tx_update_turn = 0;
    int          tx_rr = 0;
    logic [3:0]  tx_lost_init2 = '0;
    bit          tx_ret_hold = 0;
    int          tx_ret_delay = 30;
    logic [31:0] pd_script[$];
    int unsigned tr_time[$];
    int          tr_pool[$];
    int          tr_data[$];

    function automatic void partner_reset();
        for (int p = 0; p < 15; p++) begin
            p_got1[p] = 0;
            p_inf_h[p] = 0;
            p_inf_d[p] = 0;
            p_lim_h[p] = 0;
            p_lim_d[p] = 0;
            p_use_h[p] = 0;
            p_use_d[p] = 0;
            tx_ret_h[p] = 0;
            tx_ret_d[p] = 0;
            tx_pend_h[p] = 0;
            tx_pend_d[p] = 0;
        end
        for (int v = 0; v < 4; v++) p_got2[v] = 0;
        for (int q = 0; q < 12; q++) queue_dws[q] = 0;
        dl_time.delete();
        dl_word.delete();
        tr_time.delete();
        tr_pool.delete();
        tr_data.delete();
        cur = null;
        cur_index = 0;
        flit_open = 0;
        beat_next = 0;
        for (int k = 0; k < 4; k++) begin
            flit_starts[2'(k)].delete();
            flit_ends[2'(k)].delete();
        end
        p_state = P_RESET;
        for (int v = 0; v < 4; v++) begin
            tx_phase[v] = T_INIT1;
            tx_listed[v] = '0;
        end
        tx_position = 0;
        tx_update_turn = 0;
    endfunction

    function automatic bit p_vc_ready(int vc);
        return p_got1[3 * vc] && p_got1[3 * vc + 1] && p_got1[3 * vc + 2] && p_got2[vc];
    endfunction

    function automatic bit p_fits(int pool, int data);
        return (p_inf_h[pool] || fc_fits(p_lim_h[pool], p_use_h[pool], 1, 8))
            && (p_inf_d[pool] || fc_fits(p_lim_d[pool], p_use_d[pool], data, 12));
    endfunction

    function automatic void p_charge(int pool, int data);
        p_use_h[pool] = (p_use_h[pool] + 1) & 255;
        p_use_d[pool] = (p_use_d[pool] + data) & 4095;
    endfunction

    // Dedicated pool if header and data both fit, else shared, else -1
    function automatic int partner_pool(tlp_c t);
        if (p_fits(t.queue, t.data_cr)) return t.queue;
        if (p_got1[12 + t.cls] && p_fits(12 + t.cls, t.data_cr)) return 12 + t.cls;
        return -1;
    endfunction

    function automatic void partner_place(tlp_c t, int pool);
        p_charge(pool, t.data_cr);
        t.pool = pool;
        t.seq = next_seq++;
        queue_dws[t.queue] += t.dw.size();
    endfunction

    // Oldest TLP that fits; NP and Cpl never pass an older P of their VC
    function automatic tlp_c partner_pick();
        tlp_c        t;
        logic [11:0] queue_blocked;
        logic [3:0]  p_blocked;
        int          pool;
        queue_blocked = '0;
        p_blocked = '0;
        if (!partner_tlps_on) return null;
        while (pend.size() < gen_depth && gen_mode != GEN_NONE && gen_budget != 0) begin
            pend.push_back(gen_next());
            if (gen_budget > 0) gen_budget--;
        end
        for (int i = 0; i < pend.size() && i < 48; i++) begin
            t = pend[i];
            pool = -1;
            if (!queue_blocked[t.queue] && !(t.cls != CLS_P && p_blocked[t.vc]) && p_vc_ready(t.vc)) pool = partner_pool(t);
            if (pool >= 0) begin
                pend.delete(i);
                partner_place(t, pool);
                return t;
            end
            queue_blocked[t.queue] = 1'b1;
            if (t.cls == CLS_P) p_blocked[t.vc] = 1'b1;
        end
        return null;
    endfunction

    // PARTNER FLOW-CONTROL INITIALISATION
    // Each VC that the partner enables goes through FC_INIT1 and FC_INIT2 on its own, as PCIe
    // requires. A round sends the pools of every VC still initialising in pool order, the shared
    // pools with VC0, and a VC moves on at the end of a round that listed it: to FC_INIT2 once our
    // values of its P, NP and Cpl are recorded, and to UpdateFC once our InitFC2 or UpdateFC has
    // followed and the round listed all three of its InitFC2. With tx_init1_pools below 3, a VC in
    // FC_INIT1 sends InitFC1 for its first pools only.
    function automatic bit tx_pool_due(int pool);
        int vc;
        vc = pool_vc(pool);
        if (!tx_vc_on[vc] || tx_phase[vc] == T_RUN) return 0;
        if (tx_phase[vc] == T_INIT1 && pool < 12 && pool % 3 >= tx_init1_pools[vc]) return 0;
        return 1;
    endfunction

    function automatic void tx_round_end();
        for (int v = 0; v < 4; v++) begin
            if (tx_listed[v] != '0 && tx_phase[v] == T_INIT1 && p_got1[3 * v] && p_got1[3 * v + 1] && p_got1[3 * v + 2])
                tx_phase[v] = T_INIT2;
            else if (tx_phase[v] == T_INIT2 && tx_listed[v][3 * v +: 3] == 3'b111 && p_vc_ready(v))
                tx_phase[v] = T_RUN;
            tx_listed[v] = '0;
        end
    endfunction

    function automatic int tx_next_init();
        for (int pass = 0; pass < 2; pass++) begin
            for (int p = tx_position; p < 15; p++) begin
                if (tx_pool_due(p)) begin
                    tx_position = p + 1;
                    return p;
                end
            end
            tx_round_end();
            tx_position = 0;
        end
        return -1;
    endfunction

    function automatic int tx_next_update();
        for (int i = 0; i < 15; i++) begin
            int p;
            p = (tx_rr + i) % 15;
            if (tx_phase[pool_vc(p)] == T_RUN
                && ((tx_pend_h[p] != 0 && tx_init_h[p] != 0) || (tx_pend_d[p] != 0 && tx_init_d[p] != 0)))
                return p;
        end
        return -1;
    endfunction

    function automatic bit partner_tx_done();
        for (int v = 0; v < 4; v++) begin
            if (tx_vc_on[v] && tx_phase[v] != T_RUN) return 0;
        end
        return 1;
    endfunction

    // One DLLP a flit; InitFC and UpdateFC take turns while both wait
    function automatic logic [31:0] partner_dllp();
        logic [31:0] word;
        int          update_pool;
        int          init_pool;
        bit          init_waiting;
        if (pd_script.size() > 0) return pd_script.pop_front();
        update_pool = tx_next_update();
        init_waiting = 0;
        for (int p = 0; p < 15; p++) init_waiting |= tx_pool_due(p);
        if (update_pool >= 0 && (tx_update_turn || !init_waiting)) begin
            tx_update_turn = 0;
            tx_ret_h[update_pool] += tx_pend_h[update_pool];
            tx_ret_d[update_pool] += tx_pend_d[update_pool];
            tx_pend_h[update_pool] = 0;
            tx_pend_d[update_pool] = 0;
            tx_rr = (update_pool + 1) % 15;
            return make_dllp(FC_UPDATE, update_pool, (tx_init_h[update_pool] + tx_ret_h[update_pool]) & 255,
                             (tx_init_d[update_pool] + tx_ret_d[update_pool]) & 4095, tx_scale[update_pool]);
        end
        init_pool = tx_next_init();
        if (init_pool < 0) return 32'd0;
        tx_update_turn = 1;
        tx_listed[pool_vc(init_pool)][init_pool] = 1'b1;
        if (tx_phase[pool_vc(init_pool)] == T_INIT1)
            return make_dllp(FC_INIT1, init_pool, tx_init_h[init_pool], tx_init_d[init_pool], tx_scale[init_pool]);
        word = make_dllp(FC_INIT2, init_pool, tx_init_h[init_pool], tx_init_d[init_pool], tx_scale[init_pool]);
        if (init_pool < 12 && tx_lost_init2[init_pool / 3]) word = 32'd0;
        return word;
    endfunction

    // TLPs and single NOPs in turn, 15 TLPs a flit: more starts than the unpacker takes at the link rate
    function automatic void nop_flit();
        tlp_c t;
        for (int d = 0; d < FLIT_TLP_DW; d++) flit[d] = 32'd0;
        for (int i = 0; i < 15; i++) begin
            t = make_min_tlp(rand_below(12));
            for (int k = 0; k < 3; k++) flit[4 * i + k] = t.dw[k];
        end
    endfunction

    // A planned flit places each TLP at its own DW and NOPs everywhere else. The partner decides
    // each pool when the beat of the TLP's first DW is due, as for any flit.
    flit_plan_c  flit_plans[$];

    function automatic void partner_build_planned_flit();
        flit_plan_c plan;
        tlp_c       t;
        int         pool;
        plan = flit_plans.pop_front();
        for (int d = 0; d < FLIT_TLP_DW; d++) flit[d] = 32'd0;
        foreach (plan.tlps[i]) begin
            t = plan.tlps[i];
            partner_dllps_until(cycle + plan.at[i] / 16);
            pool = partner_pool(t);
            if (pool < 0) begin
                fail($sformatf("bench: planned TLP of queue %0d at flit DW %0d fits no pool", t.queue, plan.at[i]));
                pool = 12 + t.cls;
            end
            partner_place(t, pool);
            for (int k = 0; k < t.dw.size(); k++) flit[plan.at[i] + k] = t.dw[k];
            flit_starts[2'(plan.at[i] / 16)].push_back(t);
            flit_ends[2'((plan.at[i] + t.dw.size() - 1) / 16)].push_back(t);
        end
    endfunction

    function automatic void partner_build_flit();
        bit   padding;
        bit   padded;
        int   dws;
        tlp_c t;
        int   index;
        int   starts;
        int   d_start;
        padding = 0;
        padded = 0;
        d_start = 0;
        dws = 0;
        t = cur;
        index = cur_index;
        starts = 0;
        if (flit_plans.size() > 0 && t == null) begin
            partner_build_planned_flit();
            d_start = FLIT_TLP_DW;
        end
        for (int d = d_start; d < FLIT_TLP_DW; d++) begin
            // a NOP run lasts to the end of its beat, and the next beat tries again
            if (d % 16 == 0) begin
                padding = 0;
                starts = 0;
            end

            // nested on purpose: Verilator 5.046 dropped the null test from (t == null && !padding)
            if (t == null) begin
                if (beat_starts_max > 0 && starts >= beat_starts_max) padding = 1;
                if (!padding) begin
                    // the beat of this DW is on rx_data d / 16 cycles from now
                    partner_dllps_until(cycle + d / 16);
                    t = partner_pick();
                    index = 0;
                end
            end
            if (t == null) begin
                padding = 1;
                padded = 1;
                flit[d] = 32'd0;
            end else begin
                if (index == 0) begin
                    flit_starts[2'(d / 16)].push_back(t);
                    starts++;
                end
                flit[d] = t.dw[index];
                index++;
                dws++;
                if (index == t.dw.size()) begin
                    flit_ends[2'(d / 16)].push_back(t);
                    t = null;
                end
            end
        end
        cur = t;
        cur_index = index;
        if (nop_mode) nop_flit();
        begin
            logic [31:0] word;
            word = partner_dllp();
            flit[59] = {16'd0, word[31:16]};
            flit[60] = {word[15:0], 16'd0};
        end
        for (int d = 61; d < 64; d++) flit[d] = 32'd0;
        flits_sent++;
        if (padded) pad_flits++;
        if (meas_on) begin
            meas_flits++;
            meas_dws += dws;
        end
        flit_open = 1;
        beat_next = 0;
    endfunction

    // Our DLLP as the partner sees it. As in PCIe, the first InitFC1 or InitFC2 of a pool gives its
    // values, and the partner leaves FC_INIT2 for a VC on a later InitFC2 or UpdateFC of that VC.
    function automatic void partner_rx_dllp(logic [31:0] word);
        int kind;
        int pool;
        bit vc_known;
        kind = dllp_kind(word);
        pool = dllp_pool(word);
        if (kind == FC_NONE) return;
        vc_known = (pool < 12) && p_got1[3 * (pool / 3)] && p_got1[3 * (pool / 3) + 1] && p_got1[3 * (pool / 3) + 2];
        if (kind != FC_UPDATE && !p_got1[pool]) begin
            p_lim_h[pool] = dllp_header_credits(word);
            p_lim_d[pool] = dllp_data_credits(word);
            p_inf_h[pool] = (p_lim_h[pool] == 0);
            p_inf_d[pool] = (p_lim_d[pool] == 0);
            p_got1[pool] = 1;
        end
        if (kind != FC_INIT1 && vc_known) p_got2[pool / 3] = 1;
        if (kind == FC_UPDATE) begin
            if (!p_inf_h[pool]) p_lim_h[pool] = dllp_header_credits(word);
            if (!p_inf_d[pool]) p_lim_d[pool] = dllp_data_credits(word);
        end
    endfunction

    // REFERENCE: TRANSMIT GATE AND OUR ADVERTISED CREDITS
    gate_model_c gate[3];
    bit          gate_match[3];
    int unsigned fc_rx_count = 0;

    int          adv_h[15];
    int          adv_d[15];
    int unsigned inc_h[15];
    int unsigned inc_d[15];
    int unsigned our_dllps = 0;
    int unsigned updates_sent = 0;
    int unsigned update_taken[15];     // cycle of each pool's last UpdateFC
    bit          slot_check_on = 0;    // threshold-due pools wait at every DLLP slot
    bit          timer_only[$];
    int unsigned timer_only_sent = 0;
    int unsigned update_offered[15];   // cycle in which each pool's last UpdateFC was first offered
    int unsigned dllp_offered = 0;
    bit          slot_record = 0;
    bit          slot_timer[$];        // per UpdateFC taken, whether it returned less than both thresholds

    // OUR FLOW-CONTROL INITIALISATION, PER VC
    // A VC is in phase 0 before it starts, then 1 (InitFC1), 2 (InitFC2) and 3 (UpdateFC). A round
    // lists the pools of every initialising VC in pool order, so a pool passed over belongs to a VC
    // that is not initialising. A VC moves on only after a round that listed all its pools, and
    // only if the partner DLLP that allows it was taken before the DLLP that ended that round. It
    // must move on if that partner DLLP was taken MOVE_MARGIN cycles before the last DLLP of the
    // round was offered. The margin stands for the decode latency, which is not specified.
    localparam int MOVE_MARGIN = 40;

    int          our_kind[4];
    logic [14:0] our_listed[4];        // pools of the VC in the current round
    bit          our_seen[4];          // listed in a round since the release
    bit          our_full[4];          // the last round that reached the VC's last pool listed all its pools
    int unsigned our_full_offered[4];  // first offer of the DLLP that ended that round
    int unsigned our_full_taken[4];
    int          our_last_pool = 14;
    bit          our_started = 0;
    bit          our_last_update = 0;
    int          partner_first_init[4];    // port cycles of the partner's DLLPs, -1 not yet
    int          partner_recorded[4];
    int          partner_done_at[4];
    int unsigned init_dllps[3];        // InitFC1 and InitFC2 taken over the run
    int unsigned updates_in_init = 0;  // UpdateFC taken while a VC initialises
    int unsigned phase_moves = 0;

    function automatic logic [14:0] vc_pools(int vc);
        return (vc == 0) ? 15'h7007 : 15'(7 << (3 * vc));
    endfunction

    function automatic int vc_last_pool(int vc);
        return (vc == 0) ? 14 : 3 * vc + 2;
    endfunction

    function automatic int our_move_event(int vc);
        return (our_kind[vc] == 1) ? partner_recorded[vc] : partner_done_at[vc];
    endfunction

    function automatic bit our_may_move(int vc);
        return our_full[vc] && our_move_event(vc) >= 0 && our_move_event(vc) < int'(our_full_taken[vc]);
    endfunction

    function automatic bit our_must_move(int vc);
        return our_full[vc] && our_move_event(vc) >= 0 && our_move_event(vc) + MOVE_MARGIN < int'(our_full_offered[vc]);
    endfunction

    // The VC lists its pools again in the next round
    function automatic bit our_initialising(int vc);
        return our_seen[vc] && (our_kind[vc] == 1 || (our_kind[vc] == 2 && !our_may_move(vc)));
    endfunction

    function automatic void check_our_init(int kind, int pool, logic [31:0] word);
        int vc;
        vc = pool_vc(pool);
        if (!our_started && pool != 0) fail($sformatf("first InitFC after the release is %08h, not InitFC1 of VC0 P", word));
        our_started = 1;

        // pools that the round passed over
        for (int g = (our_last_pool + 1) % 15; g != pool; g = (g + 1) % 15) begin
            int w;
            w = pool_vc(g);
            if (our_seen[w] && our_kind[w] == 2 && our_may_move(w)) begin
                our_kind[w] = 3;
                phase_moves++;
            end
            else if (our_seen[w] && (our_kind[w] == 1 || our_kind[w] == 2))
                fail($sformatf("InitFC %08h: the round passed pool %0d of VC%0d, which is in InitFC%0d", word, g, w, our_kind[w]));
        end
        if (pool <= our_last_pool) begin
            for (int w = 0; w < 4; w++) our_listed[w] = '0;
        end

        // the phase of the VC
        if (our_kind[vc] == 3) begin
            fail($sformatf("InitFC %08h of VC%0d after its initialisation was complete", word, vc));
        end else if (our_kind[vc] == 0) begin
            if (kind != FC_INIT1) fail($sformatf("VC%0d starts with InitFC2 %08h", vc, word));
            if (vc > 0 && (partner_first_init[vc] < 0 || partner_first_init[vc] >= int'(cycle)))
                fail($sformatf("InitFC1 %08h of VC%0d before the partner's first InitFC of that VC", word, vc));
            our_kind[vc] = 1;
        end else if (kind < our_kind[vc]) begin
            fail($sformatf("InitFC1 %08h of VC%0d after its InitFC2", word, vc));
        end else if (kind > our_kind[vc]) begin
            if (our_listed[vc] != '0)
                fail($sformatf("InitFC2 %08h: VC%0d changes phase inside a round", word, vc));
            else if (!our_may_move(vc))
                fail($sformatf("InitFC2 %08h of VC%0d without a full round of InitFC1 ending after the partner's P, NP and Cpl values (taken at %0d)",
                               word, vc, partner_recorded[vc]));
            our_kind[vc] = 2;
            our_full[vc] = 0;
            phase_moves++;
        end else if (our_listed[vc] == '0 && our_must_move(vc)) begin
            fail($sformatf("InitFC%0d %08h: VC%0d stays in its phase after a full round that ended at %0d, %0d cycles after the partner's DLLP that allows the next",
                           kind, word, vc, our_full_taken[vc], our_full_offered[vc] - our_move_event(vc)));
        end
        our_listed[vc][pool] = 1'b1;
        our_seen[vc] = 1;
        init_dllps[kind]++;
        if (pool == vc_last_pool(vc)) begin
            our_full[vc] = (our_listed[vc] == vc_pools(vc));
            our_full_offered[vc] = dllp_offered;
            our_full_taken[vc] = cycle;
        end
        our_last_pool = pool;
        our_last_update = 0;
    endfunction

    // UpdateFC only after a full InitFC2 round of the VC that ended after the partner completed it,
    // and never two in a row while a VC initialises
    function automatic void check_our_update_phase(int pool, logic [31:0] word);
        int vc;
        vc = pool_vc(pool);
        if (our_kind[vc] != 3) begin
            if (our_kind[vc] == 2 && our_may_move(vc)) begin
                our_kind[vc] = 3;
                phase_moves++;
            end else fail($sformatf("UpdateFC %08h of VC%0d in its InitFC%0d phase, before a full InitFC2 round that ended after the partner's initialisation (complete at %0d)",
                                word, vc, our_kind[vc], partner_done_at[vc]));
        end
        for (int w = 0; w < 4; w++) begin
            if (our_initialising(w)) begin
                updates_in_init++;
                break;
            end
        end
        if (our_last_update) begin
            for (int w = 0; w < 4; w++) begin
                if (our_initialising(w)) begin
                    fail($sformatf("UpdateFC %08h follows an UpdateFC while VC%0d is in InitFC%0d", word, w, our_kind[w]));
                    break;
                end
            end
        end
        our_last_update = 1;
    endfunction

    function automatic void reference_reset();
        for (int m = 0; m < 3; m++) gate[m].reset();
        for (int q = 0; q < 12; q++) begin
            expect_q[4'(q)].delete();
            asm_index[q] = 0;
            line_pos[q] = 0;
            delivered_h[q] = 0;
            delivered_d[q] = 0;
        end
        for (int v = 0; v < 4; v++) begin
            rx_tlps[v] = 0;
            eg_tlps[v] = 0;
            tx_grants[v] = 0;
        end
        for (int p = 0; p < 15; p++) begin
            inc_h[p] = 0;
            inc_d[p] = 0;
        end
        fc_rx_count = 0;
        our_dllps = 0;
        for (int v = 0; v < 4; v++) begin
            our_kind[v] = 0;
            our_listed[v] = '0;
            our_seen[v] = 0;
            our_full[v] = 0;
            partner_first_init[v] = -1;
            partner_recorded[v] = -1;
            partner_done_at[v] = -1;
        end
        our_last_pool = 14;
        our_started = 0;
        our_last_update = 0;
        scoreboard_off = 0;
    endfunction

    // A TLP is expected from its first beat on, because a line that is still filling leaves the DWs
    // received so far, and a long TLP can start at the egress before its last DW is here.
    function automatic void dut_rx_start(tlp_c t);
        logic [3:0] queue;
        if (scoreboard_off) return;

        // Changes to an array of queues are lost in Verilator 5.046 when the index needs a range
        // check, so every index into expect_q and flit_ends is as wide as the array.
        queue = 4'(t.queue);
        t.rx_cycle = cycle;
        expect_q[queue].push_back(t);
    endfunction

    function automatic void dut_rx_end(tlp_c t);
        if (scoreboard_off) return;
        t.complete = 1;
        rx_tlps[t.vc]++;
        for (int m = 0; m < 3; m++) gate[m].tlp_received(t.vc);
        note_partner_progress();
    endfunction

    function automatic void dut_rx_dllp(logic [31:0] word);
        int kind;
        int pool;
        kind = dllp_kind(word);
        if (kind == FC_NONE) return;
        fc_rx_count++;
        pool = dllp_pool(word);
        if (kind != FC_UPDATE && pool < 12 && partner_first_init[pool / 3] < 0) partner_first_init[pool / 3] = cycle;
        for (int m = 0; m < 3; m++) gate[m].dllp(word);
        note_partner_progress();
    endfunction

    function automatic void note_partner_progress();
        for (int v = 0; v < 4; v++) begin
            if (partner_recorded[v] < 0 && gate[0].vc_recorded(v)) partner_recorded[v] = cycle;
            if (partner_done_at[v] < 0 && gate[0].done[v]) partner_done_at[v] = cycle;
        end
    endfunction

    function automatic void check_our_dllp(logic [31:0] word);
        int kind;
        int pool;
        int hdr;
        int data;
        kind = dllp_kind(word);
        pool = dllp_pool(word);
        hdr = dllp_header_credits(word);
        data = dllp_data_credits(word);
        if (kind != FC_NONE && (word[23:22] != 2'd0 || word[13:12] != 2'd0))
            fail($sformatf("DLLP %08h with HdrScale %0d and DataScale %0d, expected 0", word, word[23:22], word[13:12]));
        case (kind)
            FC_INIT1, FC_INIT2: begin
                check_our_init(kind, pool, word);
                if (hdr != core_h[pool] || data != core_d[pool])
                    fail($sformatf("InitFC %08h for pool %0d, configured %0d H %0d D", word, pool, core_h[pool], core_d[pool]));
                adv_h[pool] = hdr;
                adv_d[pool] = data;
            end
            FC_UPDATE: begin
                int unsigned class_h;
                int unsigned class_d;
                int unsigned done_h;
                int unsigned done_d;
                int          cls;
                check_our_update_phase(pool, word);
                if (scoreboard_off) return;

                // an UpdateFC that returns less than either threshold was sent by the timer
                if (slot_check_on) begin
                    int timer_slots;
                    timer_only.push_back(fc_delta(hdr, adv_h[pool], 8) < core_thr_h && fc_delta(data, adv_d[pool], 12) < core_thr_d);
                    if (timer_only.size() > 4) void'(timer_only.pop_front());
                    timer_slots = 0;
                    for (int i = 0; i < timer_only.size(); i++) timer_slots += int'(timer_only[i]);
                    if (timer_only[timer_only.size() - 1]) timer_only_sent++;
                    if (timer_slots > 1)
                        fail($sformatf("UpdateFC %08h: %0d of the last 4 DLLPs due only by the timer while threshold-due pools wait",
                                       word, timer_slots));
                end
                if (slot_record)
                    slot_timer.push_back(fc_delta(hdr, adv_h[pool], 8) < core_thr_h && fc_delta(data, adv_d[pool], 12) < core_thr_d);

                // with nothing returned, only the refresh sends a pool
                if (fc_delta(hdr, adv_h[pool], 8) == 0 && fc_delta(data, adv_d[pool], 12) == 0 && core_thr_h > 0 && core_thr_d > 0
                    && dllp_offered - update_offered[pool] < 16 * core_timer)
                    fail($sformatf("UpdateFC %08h returns nothing %0d cycles after the last of pool %0d, before its refresh",
                                   word, dllp_offered - update_offered[pool], pool));
                inc_h[pool] += fc_delta(hdr, adv_h[pool], 8);
                inc_d[pool] += fc_delta(data, adv_d[pool], 12);
                adv_h[pool] = hdr;
                adv_d[pool] = data;
                updates_sent++;
                cls = (pool < 12) ? pool % 3 : pool - 12;
                class_h = inc_h[12 + cls];
                class_d = inc_d[12 + cls];
                done_h = 0;
                done_d = 0;
                for (int v = 0; v < 4; v++) begin
                    class_h += inc_h[3 * v + cls];
                    class_d += inc_d[3 * v + cls];
                    done_h += delivered_h[3 * v + cls];
                    done_d += delivered_d[3 * v + cls];
                end
                if (class_h > done_h || class_d > done_d)
                    fail($sformatf("UpdateFC %08h: class %0d advertises %0d H %0d D returned, only %0d H %0d D left",
                                   word, cls, class_h, class_d, done_h, done_d));
                if (pool < 12 && (inc_h[pool] > delivered_h[pool] || inc_d[pool] > delivered_d[pool]))
                    fail($sformatf("UpdateFC %08h: pool %0d returned %0d H %0d D, its VC delivered %0d H %0d D",
                                   word, pool, inc_h[pool], inc_d[pool], delivered_h[pool], delivered_d[pool]));
            end
            default: fail($sformatf("DLLP %08h of a type the block never sends", word));
        endcase
    endfunction

    // Credits of a class that UpdateFC DLLPs returned, and that the egress released
    function automatic void class_totals(int cls, output int unsigned returned_h, output int unsigned returned_d,
                                         output int unsigned released_h, output int unsigned released_d);
        returned_h = inc_h[12 + cls];
        returned_d = inc_d[12 + cls];
        released_h = 0;
        released_d = 0;
        for (int v = 0; v < 4; v++) begin
            returned_h += inc_h[3 * v + cls];
            returned_d += inc_d[3 * v + cls];
            released_h += delivered_h[3 * v + cls];
            released_d += delivered_d[3 * v + cls];
        end
    endfunction

    function automatic bit credits_advertised();
        int unsigned returned_h;
        int unsigned returned_d;
        int unsigned released_h;
        int unsigned released_d;
        for (int c = 0; c < 3; c++) begin
            class_totals(c, returned_h, returned_d, released_h, released_d);
            if (returned_h != released_h || returned_d != released_d) return 0;
        end
        return 1;
    endfunction

    // Every returned credit has been advertised
    task automatic check_credit_totals();
        int unsigned returned_h;
        int unsigned returned_d;
        int unsigned released_h;
        int unsigned released_d;
        for (int c = 0; c < 3; c++) begin
            class_totals(c, returned_h, returned_d, released_h, released_d);
            if (returned_h != released_h || returned_d != released_d)
                fail($sformatf("class %0d: UpdateFC returned %0d H %0d D, the egress released %0d H %0d D",
                               c, returned_h, returned_d, released_h, released_d));
        end
    endtask

    // TRANSMIT NEIGHBOUR
    cand_c       cands[$];
    int          nb_next = 0;
    int          nb_count = 0;           // 0 random 1 to 4
    logic [3:0]  nb_vcs = 4'hf;
    logic [2:0]  nb_classes = 3'b111;
    int          nb_type3_pct = 0;
    int          nb_data_max = 8;
    int          nb_idle_pct = 0;
    int          nb_window_until = -1;
    cand_c       nb_script[$];           // sets given one by one, null ends a set
    bit          nb_script_on = 0;

    logic [3:0]  set_valid[8];
    int          set_start[8];
    int          set_vc[8][4];
    int          set_cls[8][4];
    int          set_data[8][4];
    int          set_pool[8][4];
    logic [3:0]  pred[8][3];
    bit          pred_on[8];
    int unsigned refusals_at[4];
    int unsigned grants_seen = 0;
    int unsigned update_set_cycles = 0;
    int unsigned last_update_cycle = 0;

    function automatic cand_c nb_cand(int index);
        cand_c c;
        int    vc;
        while (cands.size() <= index) begin
            c = new();
            do vc = rand_below(4); while (!nb_vcs[vc]);
            c.vc = vc;
            if (chance(nb_type3_pct)) c.cls = 3;
            else do c.cls = rand_below(3); while (!nb_classes[c.cls]);
            c.data_cr = chance(30) ? 0 : rand_below(nb_data_max + 1);
            cands.push_back(c);
        end
        return cands[index];
    endfunction

    function automatic cand_c new_cand(int vc, int cls, int data);
        cand_c c;
        c = new();
        c.vc = vc;
        c.cls = cls;
        c.data_cr = data;
        return c;
    endfunction

    function automatic void script_idle(int sets);
        cand_c none;
        none = null;
        for (int i = 0; i < sets; i++) nb_script.push_back(none);
    endfunction

    // SWITCH CORE AND LINK LAYER SIDE STATE
    logic [11:0] stop_now = '0;
    logic [11:0] stop_prev = '0;
    int unsigned stop_edge[12];
    int unsigned stop_beats[12];
    int unsigned stop_fall[12];
    bit          latency_wait[12];
    int          latency_seen[12];
    int unsigned stop_beats_max = 0;
    bit          eg_held = 0;
    logic [511:0] held_data;
    logic [15:0] held_valid;
    logic [15:0] held_sot;
    logic [15:0] held_eot;
    logic [3:0]  held_queue;
    bit          dllp_held = 0;
    logic [31:0] held_dllp;
    int unsigned rst_low_edges = 0;
    int unsigned rst_edges_seen = 0;
    bit          async_fall = 0;       // rst_n dropped between two steps
    bit          reset_acted = 0;
    int unsigned since_release = 100000;
    bit          flush_seen = 0;
    bit          armed = 0;            // reset has acted once, outputs can be judged
    bit          rx_ready_up = 0;
    int          rate_queue = -1;      // the only queue not stopped, with a backlog
    int unsigned rate_from = 0;

    // ONE STEP PER CYCLE
    // Inputs are driven and outputs read at the falling edge, so every
    // transfer of rising edge t is settled here before it happens.
    always @(negedge clk) bench_step();

    task automatic bench_step();
        cycle++;
        if (cycle > max_cycles) begin
            fail($sformatf("watchdog: %0d cycles", max_cycles));
            $display("BENCH FAIL watchdog");
            $finish;
        end

        reset_step();
        if (trace_on) trace_line();
        egress_step();
        dllp_step();
        partner_step();
        neighbour_step();
    endtask

    task automatic trace_line();
        $display("T %0d %b %b %h %h %h %h %h %h %b %h %b %h %h %b %b %h", cycle, rx_ready, eg_valid, eg_data,
                 eg_dw_valid, eg_sot, eg_eot, eg_vc, eg_type, eg_flush, tx_grant, dllp_valid, dllp_data,
                 apb_prdata, apb_pready, apb_pslverr, scan_out);
    endtask

    // RESETS AND WHAT THEY HOLD
    // rst_low_edges numbers the coming rising edge of clk from the fall of rst_n, which a phase
    // trial can place anywhere in the period. The core is reset at edge 3 and stays in reset up to
    // the second edge after rst_n rises, and in that time no port may take a transfer.
    always @(posedge clk) begin
        if (!rst_n) rst_edges_seen++;
    end

    task automatic reset_step();
        bit falling;
        falling = (core_reset_req && rst_n) || async_fall;
        if (!core_reset_req && !rst_n) begin
            load_core_config();
            since_release = 0;
            load_wait_seen = 0;
        end
        if (core_reset_req && rst_n) rst_edges_seen = 0;
        rst_n = !core_reset_req;
        if (falling) begin
            partner_reset();
            for (int i = 0; i < 8; i++) pred_on[i] = 0;
            flush_seen = 0;
            async_fall = 0;
        end
        rst_low_edges = rst_n ? 0 : rst_edges_seen + 1;
        if (rst_low_edges >= 3) begin
            armed = 1;
            reset_acted = 1;
        end
        if (rst_n) since_release++;
        if (rst_n && since_release > 2) reset_acted = 0;

        if (reset_acted) begin
            if (rx_ready !== 1'b0) fail($sformatf("rx_ready high in core reset (%s)", reset_edge_name()));
            if (eg_valid !== 1'b0) fail($sformatf("eg_valid high in core reset (%s)", reset_edge_name()));
            if (dllp_valid !== 1'b0) fail($sformatf("dllp_valid high in core reset (%s)", reset_edge_name()));
            if (tx_grant !== 4'd0) fail($sformatf("tx_grant %b in core reset (%s)", tx_grant, reset_edge_name()));
            if (eg_flush !== 1'b1) fail($sformatf("eg_flush low in core reset (%s)", reset_edge_name()));
        end
        if (rst_low_edges > 0 || since_release < 2) begin
            rx_ready_up = 0;
        end else begin
            if (rx_ready === 1'b1) rx_ready_up = 1;
            if (rx_ready !== 1'b1 && rx_ready_up) fail("rx_ready fell outside core reset");
            if (!rx_ready_up && since_release > 600) fail("rx_ready still low 600 cycles after core reset release");
            if (eg_flush === 1'b1 && rx_ready_up) fail("eg_flush high after rx_ready rose");
        end
        if (eg_flush === 1'b1 && eg_valid === 1'b1) fail("eg_valid with eg_flush");

        // the switch core discards what is unfinished, and so does the reference
        if (eg_flush === 1'b1 && rst_low_edges > 0 && !flush_seen) begin
            flush_seen = 1;
            reference_reset();
        end
    endtask

    function automatic string reset_edge_name();
        if (!rst_n) return $sformatf("edge %0d after rst_n fell", rst_low_edges);
        return $sformatf("edge %0d after rst_n rose", since_release);
    endfunction

    // SWITCH CORE
    task automatic egress_step();
        bit          ready;
        int          queue;
        ready = (eg_ready_pct >= 100) || chance(eg_ready_pct);
        stop_now = stop_mask;
        for (int q = 0; q < 12; q++) begin
            if (stop_random_pct > 0 && chance(stop_random_pct)) stop_now[q] = ~stop_prev[q];
        end
        eg_ready = ready;
        eg_stop = stop_now;

        for (int q = 0; q < 12; q++) begin
            if (stop_now[q] && !stop_prev[q]) begin
                stop_edge[q] = cycle;
                stop_beats[q] = 0;
            end
            if (!stop_now[q] && stop_prev[q]) begin
                stop_fall[q] = cycle;
                latency_wait[q] = 1;
                if (q == rate_queue) rate_from = cycle + 5;
            end
        end

        if (!armed) return;

        // A lone queue with more DWs waiting than its picks in flight can carry is picked every cycle
        if (rate_queue >= 0 && cycle >= rate_from && ready && waiting_dws(rate_queue) >= 96) begin
            if (eg_valid !== 1'b1 || 3 * int'(eg_vc) + int'(eg_type) != rate_queue)
                fail($sformatf("queue %0d: no beat with %0d DW waiting and every other queue stopped", rate_queue,
                               waiting_dws(rate_queue)));
        end
        if (eg_held && rst_low_edges == 0) begin
            if (eg_valid !== 1'b1 || eg_data !== held_data || eg_dw_valid !== held_valid || eg_sot !== held_sot
                || eg_eot !== held_eot || {eg_vc, eg_type} !== held_queue)
                fail("egress beat changed while eg_ready was low");
        end
        eg_held = 0;

        if (eg_valid === 1'b1) begin
            queue = 3 * int'(eg_vc) + int'(eg_type);
            if (eg_type == 2'd3) begin
                fail("egress beat of class 3");
                queue = 0;
            end
            if (latency_wait[queue]) begin
                latency_seen[queue] = int'(cycle - stop_fall[queue]);
                latency_wait[queue] = 0;
            end
            if (ready) begin
                if (stop_now[queue] && stop_prev[queue] && cycle > stop_edge[queue]) begin
                    stop_beats[queue]++;
                    if (stop_beats[queue] > stop_beats_max) stop_beats_max = stop_beats[queue];
                    if (stop_beats[queue] > 8)
                        fail($sformatf("queue %0d: beat %0d after eg_stop at cycle %0d", queue, stop_beats[queue], stop_edge[queue]));
                end
                take_beat(queue);
            end else begin
                eg_held = 1;
                held_data = eg_data;
                held_valid = eg_dw_valid;
                held_sot = eg_sot;
                held_eot = eg_eot;
                held_queue = {eg_vc, eg_type};
            end
        end
        for (int q = 0; q < 12; q++) begin
            if (!stop_now[q]) stop_beats[q] = 0;
        end
        stop_prev = stop_now;
    endtask

    // DWs of the TLPs received in full
    function automatic int waiting_dws(int queue);
        int n;
        n = 0;
        for (int i = 0; i < expect_q[4'(queue)].size(); i++) begin
            if (expect_q[4'(queue)][i].complete) n += expect_q[4'(queue)][i].dw.size();
        end
        if (n > 0) n -= asm_index[queue];
        return n;
    endfunction

    task automatic take_beat(int queue);
        int          first;
        int          last;
        tlp_c        t;
        logic [31:0] word;
        int          p_queue;
        first = -1;
        last = -1;
        for (int k = 0; k < 16; k++) begin
            if (eg_dw_valid[k]) begin
                if (first < 0) first = k;
                else if (last != k - 1) fail($sformatf("eg_dw_valid %04h not contiguous", eg_dw_valid));
                last = k;
            end else if (eg_data[32 * k +: 32] != 32'd0 || eg_sot[k] || eg_eot[k]) begin
                fail($sformatf("queue %0d: DW %0d outside eg_dw_valid is not zero", queue, k));
            end
        end
        if (first < 0) begin
            fail("egress beat without a valid DW");
            return;
        end
        if (scoreboard_off) return;
        if (first != line_pos[queue])
            fail($sformatf("queue %0d: beat starts at line DW %0d, the queue's stream is at DW %0d", queue, first, line_pos[queue]));
        line_pos[queue] = (last + 1) % 16;

        for (int k = first; k <= last; k++) begin
            word = eg_data[32 * k +: 32];
            if (expect_q[4'(queue)].size() == 0) begin
                fail($sformatf("queue %0d: DW %0d %08h with no TLP outstanding", queue, k, word));
                return;
            end
            t = expect_q[4'(queue)][0];
            if (asm_index[queue] == 0) begin
                if (!eg_sot[k]) fail($sformatf("queue %0d: TLP %0d starts without eg_sot", queue, t.seq));
                if (t.cls != CLS_P) begin
                    p_queue = 3 * t.vc;
                    if (expect_q[4'(p_queue)].size() > 0 && expect_q[4'(p_queue)][0].seq < t.seq)
                        fail($sformatf("queue %0d: TLP %0d passes P TLP %0d of its VC", queue, t.seq, expect_q[4'(p_queue)][0].seq));
                end
            end else if (eg_sot[k]) begin
                fail($sformatf("queue %0d: eg_sot inside TLP %0d at its DW %0d", queue, t.seq, asm_index[queue]));
            end
            if (word !== t.dw[asm_index[queue]])
                fail($sformatf("queue %0d: TLP %0d DW %0d is %08h, expected %08h", queue, t.seq, asm_index[queue], word,
                               t.dw[asm_index[queue]]));
            if (eg_eot[k] != (asm_index[queue] == t.dw.size() - 1))
                fail($sformatf("queue %0d: eg_eot %0d at DW %0d of TLP %0d of %0d DW", queue, eg_eot[k], asm_index[queue],
                               t.seq, t.dw.size()));
            asm_index[queue]++;
            delivered_dws++;
            if (asm_index[queue] == t.dw.size()) begin
                void'(expect_q[4'(queue)].pop_front());
                asm_index[queue] = 0;
                delivered_h[queue] += 1;
                delivered_d[queue] += t.data_cr;
                eg_tlps[t.vc]++;
                delivered_total++;
            end
        end
    endtask

    // LINK LAYER: DLLP OUT
    task automatic dllp_step();
        bit ready;
        int pos;
        pos = int'(cycle % FRAME_CYCLES);
        ready = (dllp_mode == 0) && (pos == 0 || pos == 7 || pos == 14 || pos == 21 || pos == 28);
        if (core_reset_req) ready = (reset_dllp_ready == 1) || (reset_dllp_ready == 2 && rst_low_edges >= 3);
        dllp_ready = ready;

        if (dllp_held && rst_low_edges == 0) begin
            if (dllp_valid !== 1'b1 || dllp_data !== held_dllp) fail("DLLP changed before dllp_ready");
        end
        if (!dllp_held) dllp_offered = cycle;
        dllp_held = 0;
        if (armed && dllp_valid === 1'b1) begin
            if (ready) begin
                our_dllps++;
                if (rst_low_edges == 0) begin
                    check_our_dllp(dllp_data);
                    if (dllp_kind(dllp_data) == FC_UPDATE) begin
                        update_taken[dllp_pool(dllp_data)] = cycle;
                        update_offered[dllp_pool(dllp_data)] = dllp_offered;
                    end
                    dl_time.push_back(cycle + DLLP_DELAY);
                    dl_word.push_back(dllp_data);
                end
            end else begin
                dllp_held = 1;
                held_dllp = dllp_data;
            end
        end
        if (!flit_open) partner_dllps_until(cycle);
    endtask

    function automatic void partner_dllps_until(int unsigned edge_cycle);
        while (dl_time.size() > 0 && dl_time[0] <= edge_cycle) begin
            void'(dl_time.pop_front());
            partner_rx_dllp(dl_word.pop_front());
        end
    endfunction

    // LINK PARTNER: BEATS AT THE CADENCE
    task automatic partner_step();
        int   slot;
        bit   valid;
        int   beat;
        tlp_c taken[$];
        bit   blank;
        valid = 0;
        beat = 0;
        blank = 0;

        // credits of our granted TLPs come back after the partner's delay
        while (!tx_ret_hold && tr_time.size() > 0 && tr_time[0] <= cycle) begin
            int pool;
            void'(tr_time.pop_front());
            pool = tr_pool.pop_front();
            tx_pend_h[pool] += 1;
            tx_pend_d[pool] += tr_data.pop_front();
        end

        case (p_state)
            P_RESET: begin
                if (!core_reset_req && rx_ready === 1'b0) p_state = P_HOLD;
                if (core_reset_req && rst_low_edges >= 4) p_state = P_HOLD;

                // an empty beat 0 on the port in every cycle up to the hold
                if (reset_rx_busy && p_state == P_RESET) begin
                    valid = 1;
                    blank = 1;
                end
            end
            P_HOLD: begin
                if (!flit_open) partner_build_flit();
                valid = 1;
                beat = 0;
            end
            default: begin
                slot = (frame_pos < 28) ? frame_pos % 7 : frame_pos - 28;
                frame_pos = (frame_pos + 1) % FRAME_CYCLES;
                if (partner_on && (slot < 4 || back_to_back)) begin
                    if ((slot == 0 || back_to_back) && !flit_open) partner_build_flit();
                    if (flit_open) begin
                        valid = 1;
                        beat = beat_next;
                    end
                end
            end
        endcase

        rx_valid = valid;
        rx_beat = 2'(beat);
        if (valid && beat == 1 && bad_beat) begin
            rx_beat = 2'd2;
            bad_beat = 0;
        end
        for (int k = 0; k < 16; k++) rx_data[32 * k +: 32] = (valid && !blank) ? flit[16 * beat + k] : 32'd0;
        if (!valid || blank) return;

        if (rx_ready !== 1'b1) begin
            if (p_state == P_RUN) fail("rx_ready low outside core reset");
            return;
        end

        // beat taken at this edge
        if (p_state == P_HOLD) begin
            p_state = P_RUN;
            frame_pos = 1;
        end
        taken = flit_starts[2'(beat)];
        flit_starts[2'(beat)].delete();
        while (taken.size() > 0) dut_rx_start(taken.pop_front());
        taken = flit_ends[2'(beat)];
        flit_ends[2'(beat)].delete();
        while (taken.size() > 0) dut_rx_end(taken.pop_front());
        if (beat == 3) begin
            dut_rx_dllp({flit[59][15:0], flit[60][31:16]});
            if (dllp_kind({flit[59][15:0], flit[60][31:16]}) == FC_UPDATE) last_update_cycle = cycle;
            flit_open = 0;
        end
        beat_next = beat + 1;
    endtask

    // TRANSMIT NEIGHBOUR AND GATE REFERENCE
    task automatic neighbour_step();
        logic [3:0] valid;
        int         vc[4];
        int         cls[4];
        int         data[4];
        int         slot;
        int         count;
        int         start;
        logic [3:0] actual;
        cand_c      c;
        slot = int'(cycle % 8);
        valid = '0;
        start = nb_next;
        for (int i = 0; i < 4; i++) begin
            vc[i] = 0;
            cls[i] = 0;
            data[i] = 0;
        end

        // this cycle's set
        if (nb_script_on) begin
            for (int i = 0; i < 4 && nb_script.size() > 0; i++) begin
                c = nb_script.pop_front();
                if (c == null) break;
                valid[i] = 1'b1;
                vc[i] = c.vc;
                cls[i] = c.cls;
                data[i] = c.data_cr;
            end
        end else if (nb_on && !core_reset_req && !chance(nb_idle_pct)) begin
            count = (nb_count == 0) ? 1 + rand_below(4) : nb_count;
            for (int i = 0; i < count; i++) begin
                c = nb_cand(nb_next + i);
                valid[i] = 1'b1;
                vc[i] = c.vc;
                cls[i] = c.cls;
                data[i] = c.data_cr;
            end
            nb_next += count;
        end
        tx_cand_valid = valid;
        for (int i = 0; i < 4; i++) begin
            tx_cand_vc[2 * i +: 2] = 2'(vc[i]);
            tx_cand_type[2 * i +: 2] = 2'(cls[i]);
            tx_cand_data[9 * i +: 9] = 9'(data[i]);
        end

        // reference answer, due at cycle + 3
        set_valid[slot] = valid;
        set_start[slot] = start;
        for (int m = 0; m < 3; m++) pred[slot][m] = gate[m].evaluate(int'(cycle), valid, vc, cls, data);
        for (int i = 0; i < 4; i++) begin
            set_vc[slot][i] = vc[i];
            set_cls[slot][i] = cls[i];
            set_data[slot][i] = data[i];
            set_pool[slot][i] = gate[0].set_pool[i];
        end
        pred_on[slot] = !core_reset_req && rst_low_edges == 0;
        if (last_update_cycle == cycle && pred[slot][0] != 4'd0) update_set_cycles++;

        // grants for the set of cycle - 3
        actual = tx_grant;
        slot = int'((cycle + 5) % 8);
        if (cycle < 4 || rst_low_edges > 0) return;
        if (!pred_on[slot]) begin
            return;
        end
        pred_on[slot] = 0;
        for (int m = 1; m < 3; m++) begin
            if (pred[slot][m] !== actual) gate_match[m] = 0;
        end
        if (pred[slot][0] !== actual) begin
            gate_match[0] = 0;
            fail($sformatf("tx_grant %b for the set of cycle %0d (valid %b), expected %b", actual, cycle - 3,
                           set_valid[slot], pred[slot][0]));
        end
        for (int i = 0; i < 4; i++) begin
            if (actual[i]) begin
                tx_grants[set_vc[slot][i]]++;
                grants_seen++;
                if (set_pool[slot][i] >= 0) begin
                    tr_time.push_back(cycle + tx_ret_delay);
                    tr_pool.push_back(set_pool[slot][i]);
                    tr_data.push_back(set_data[slot][i]);
                end
            end
        end
        if ((actual & set_valid[slot]) != set_valid[slot] && int'(cycle) - 3 > nb_window_until) begin
            for (int i = 0; i < 4; i++) begin
                if (set_valid[slot][i] && !actual[i]) begin
                    refusals_at[i]++;
                    if (!nb_script_on) nb_next = set_start[slot] + i + (set_cls[slot][i] == 3 ? 1 : 0);
                    break;
                end
            end
            nb_window_until = int'(cycle);
        end
    endtask

    // APB MASTER
    // Outputs are read 4 ns after the falling edge of pclk, just before the rising edge that samples them.
    int apb_waits = 0;
    bit load_wait_seen = 0;
    int unsigned pclk_edges = 0;
    int unsigned apb_end_edge = 0;         // rising edge of pclk that ends the last access

    always @(posedge pclk) pclk_edges++;

    // APB PORTS IN AN APB RESET
    // From the third rising edge of pclk after presetn falls to the second after it rises, no
    // access may end. Outputs are read 1 ns before the edge that samples them.
    int unsigned apb_fall_edge = 0;
    int unsigned apb_rise_edge = 0;
    bit          apb_reset_seen = 0;

    always @(negedge presetn) begin
        apb_fall_edge = pclk_edges;
        apb_reset_seen = 1;
    end

    always @(posedge presetn) apb_rise_edge = pclk_edges;

    always @(negedge pclk) begin
        int unsigned after_fall;
        int unsigned after_rise;
        #4.0;
        after_fall = pclk_edges + 1 - apb_fall_edge;
        after_rise = pclk_edges + 1 - apb_rise_edge;
        if (apb_reset_seen && after_fall >= 3 && (!presetn || (apb_rise_edge >= apb_fall_edge && after_rise <= 2))) begin
            if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
                fail($sformatf("apb_pready %b apb_pslverr %b at pclk edge %0d after presetn fell (%s)", apb_pready, apb_pslverr,
                               after_fall, presetn ? $sformatf("edge %0d after it rose", after_rise) : "still low"));
        end
    end

    task automatic apb_access(input bit write, input int addr, input int wdata, output int rdata, output bit error,
                              input bit at_once = 0);
        int waits;
        if (!at_once) @(negedge pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = 12'(addr);
        apb_pwdata = wdata;
        @(negedge pclk);
        apb_penable = 1'b1;
        waits = 0;
        forever begin
            #4.0;
            if (apb_pready === 1'b1) begin
                apb_end_edge = pclk_edges + 1;
                break;
            end
            waits++;
            if (waits > 2000) begin
                fail($sformatf("APB access to %03h never ends", addr));
                $display("BENCH FAIL APB hang");
                $finish;
            end
            @(negedge pclk);
        end
        rdata = apb_prdata;
        error = apb_pslverr;
        apb_waits = waits;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        if (write && !error) begin
            apb_store(addr, wdata);

            // After a core release the snapshot holds every write that ended before the APB side froze the
            // registers. A write that meets the freeze waits, and neither it nor any later one is loaded.
            if (addr < ADDR_CORE_STAT && since_release < 1000 && rst_n) begin
                if (waits > 0) load_wait_seen = 1;
                else if (!load_wait_seen && !rx_ready_up) load_core_config();
            end
        end
    endtask

    function automatic void apb_store(int addr, int wdata);
        if (addr == ADDR_TC_MAP) apb_tc_map = wdata & 16'hffff;
        if (addr >= ADDR_DED && addr < ADDR_DED + 48) apb_ded[(addr - ADDR_DED) / 4] = wdata & 32'h0fff_00ff;
        if (addr >= ADDR_SHARED && addr < ADDR_SHARED + 12) apb_shared[(addr - ADDR_SHARED) / 4] = wdata & 32'h0fff_00ff;
        if (addr == ADDR_THRESHOLD) apb_threshold = wdata & 32'h0fff_00ff;
        if (addr == ADDR_TIMER) apb_timer = wdata & 16'hffff;
    endfunction

    function automatic void apb_reset_copy();
        apb_tc_map = 0;
        for (int p = 0; p < 12; p++) apb_ded[p] = RESET_DED[p % 3];
        for (int c = 0; c < 3; c++) apb_shared[c] = RESET_SHARED[c];
        apb_threshold = RESET_THRESHOLD;
        apb_timer = RESET_TIMER;
        apb_known = 1;
    endfunction

    task automatic apb_write(int addr, int wdata, bit at_once = 0);
        int  rdata;
        bit  error;
        apb_access(1, addr, wdata, rdata, error, at_once);
        if (error) fail($sformatf("APB write %03h = %08h ended with pslverr", addr, wdata));
    endtask

    task automatic apb_read(int addr, output int rdata);
        bit error;
        apb_access(0, addr, 0, rdata, error);
        if (error) fail($sformatf("APB read %03h ended with pslverr", addr));
    endtask

    task automatic apb_expect(int addr, int expected, string what, bit at_once = 0);
        int  rdata;
        bit  error;
        apb_access(0, addr, 0, rdata, error, at_once);
        if (error) fail($sformatf("%s (%03h) read ended with pslverr", what, addr));
        if (rdata !== expected) fail($sformatf("%s (%03h) reads %08h, expected %08h", what, addr, rdata, expected));
    endtask

    task automatic apb_expect_error(bit write, int addr, string what, bit at_once = 0);
        int rdata;
        bit error;
        apb_access(write, addr, 32'h5a5a_0001, rdata, error, at_once);
        if (!error) fail($sformatf("%s: access to %03h ended without pslverr", what, addr));
    endtask

    task automatic program_config();
        apb_write(ADDR_TC_MAP, set_tc_map);
        for (int p = 0; p < 12; p++) apb_write(ADDR_DED + 4 * p, (set_ded_d[p] << 16) | set_ded_h[p]);
        for (int c = 0; c < 3; c++) apb_write(ADDR_SHARED + 4 * c, (set_sh_d[c] << 16) | set_sh_h[c]);
        apb_write(ADDR_THRESHOLD, (set_thr_d << 16) | set_thr_h);
        apb_write(ADDR_TIMER, set_timer);
        apb_known = 1;
    endtask

    // SEQUENCES
    task automatic cycles(int n);
        repeat (n) @(posedge clk);
    endtask

    task automatic wait_until_init(int limit);
        int n;
        n = 0;
        while (!init_complete()) begin
            @(posedge clk);
            n++;
            if (n > limit) begin
                string states;
                states = "";
                for (int v = 0; v < 4; v++) begin
                    if (tx_vc_on[v])
                        states = {states, $sformatf(" VC%0d: our phase %0d, partner phase %0d, gate %s", v, our_kind[v], tx_phase[v],
                                                    gate[0].done[v] ? "complete" : "initialising")};
                end
                fail($sformatf("flow-control initialisation not done after %0d cycles;%s", limit, states));
                return;
            end
        end
        cycles(20);
    endtask

    // Both sides of every VC that the partner enables have reached InitFC2 or beyond
    function automatic bit init_complete();
        if (!rx_ready_up) return 0;
        for (int v = 0; v < 4; v++) begin
            if (tx_vc_on[v] && !(gate[0].done[v] && our_kind[v] >= 2 && tx_phase[v] == T_RUN && p_vc_ready(v))) return 0;
        end
        return 1;
    endfunction

    task automatic release_core();
        core_reset_req = 0;
        cycles(2);
        wait_until_init(3000);
    endtask

    task automatic bring_up();
        reference_reset();
        core_reset_req = 1;
        partner_on = 1;
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
        repeat (2) @(negedge pclk);
        if (test_name == "registers") check_reset_values("after reset");
        program_config();
        release_core();
    endtask

    // Waits until every TLP sent has left the egress, then for the last UpdateFC
    task automatic drain(int limit);
        int n;
        int quiet;
        bit empty;
        partner_tlps_on = 0;
        stop_mask = '0;
        stop_random_pct = 0;
        eg_ready_pct = 100;
        n = 0;
        quiet = 0;
        while (quiet < 40) begin
            @(posedge clk);
            empty = (flit_ends[0].size() + flit_ends[1].size() + flit_ends[2].size() + flit_ends[3].size() == 0);
            if (cur != null) empty = 0;
            for (int q = 0; q < 12; q++) empty &= (expect_q[4'(q)].size() == 0);
            quiet = empty ? quiet + 1 : 0;
            n++;
            if (n > limit) begin
                for (int q = 0; q < 12; q++) begin
                    if (expect_q[4'(q)].size() > 0)
                        fail($sformatf("queue %0d: %0d TLPs never left, oldest %0d", q, expect_q[4'(q)].size(), expect_q[4'(q)][0].seq));
                end
                return;
            end
        end
        cycles(core_timer + 16 * 7 + 100);
    endtask

    task automatic stop_neighbour();
        nb_on = 0;
        cycles(8 + tx_ret_delay);
        cycles(16 * 7);
    endtask

    task automatic check_counters();
        for (int v = 0; v < 4; v++) begin
            apb_expect(ADDR_RX_COUNT + 4 * v, rx_tlps[v], $sformatf("RX_TLP_COUNT[%0d]", v));
            apb_expect(ADDR_EG_COUNT + 4 * v, eg_tlps[v], $sformatf("EG_TLP_COUNT[%0d]", v));
            apb_expect(ADDR_TX_COUNT + 4 * v, tx_grants[v], $sformatf("TX_GRANT_COUNT[%0d]", v));
        end

        // a refresh UpdateFC can leave during the read, so either count is right
        begin
            int          rdata;
            int unsigned sent_before;
            sent_before = our_dllps;
            apb_read(ADDR_DLLP_COUNT, rdata);
            if (rdata[31:16] != 16'(fc_rx_count) || rdata[15:0] < 16'(sent_before) || rdata[15:0] > 16'(our_dllps))
                fail($sformatf("DLLP_COUNT reads %08h, expected %04h and %04h to %04h", rdata, 16'(fc_rx_count),
                               16'(sent_before), 16'(our_dllps)));
        end
    endtask

    // With the round trip of the return rule every pool ends where it started, as the partner sees
    // it, also after a backlog in the beat FIFO, because the rule times the partner from the beat
    // on rx_data.

    task automatic report_pool_split();
        int drift;
        drift = 0;
        for (int p = 0; p < 15; p++) begin
            int free_h;
            int free_d;
            free_h = (adv_h[p] - p_use_h[p]) & 255;
            free_d = (adv_d[p] - p_use_d[p]) & 4095;
            if (free_h != core_h[p] || free_d != core_d[p]) begin
                $display("INFO pool %0d ends with %0d H %0d D free for the partner, configured %0d H %0d D", p, free_h,
                         free_d, core_h[p], core_d[p]);
                drift++;
            end
        end
        $display("FIGURE pools_split_moved %0d", drift);
        if (drift > 0 && DLLP_DELAY == 40)
            fail($sformatf("%0d pools moved at the round trip of the return rule", drift));
    endtask

    task automatic finish_run();
        drain(20000);
        stop_neighbour();
        check_credit_totals();
        report_pool_split();
        apb_expect(ADDR_RX_ERRORS, 0, "RX_ERRORS");
        apb_expect(ADDR_CORE_STAT, 32'hf1, "CORE_STATUS");
        check_counters();

        // The last APB read ends on a falling edge of pclk, which meets a falling edge of clk every
        // 1,250 cycles at the 1.176 ns period, and the order of this process and the cycle step at a
        // shared edge is free. Wait for the rising edge of clk, so that the count is taken after the
        // step of the last traced cycle.
        @(posedge clk);
        $display("FIGURE cycles %0d", cycle);
        $display("INFO %0d TLPs delivered, %0d DW, %0d grants, %0d UpdateFC sent, stop overrun max %0d beats",
                 delivered_total, delivered_dws, grants_seen, updates_sent, stop_beats_max);
        $display("INFO our DLLPs taken: %0d InitFC1, %0d InitFC2, %0d UpdateFC while a VC initialised, %0d phase moves",
                 init_dllps[FC_INIT1], init_dllps[FC_INIT2], updates_in_init, phase_moves);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    endtask

    // TESTS
    task automatic tx_credits_generous();
        for (int p = 0; p < 15; p++) begin
            tx_init_h[p] = 32;
            tx_init_d[p] = 256;
            tx_scale[p] = 0;
        end
    endtask

    // Line rate over a window of flits at the link cadence
    int last_rate_pct = 0;

    task automatic measure_line_rate(int flits, string name);
        int unsigned dws_before;
        int unsigned start;
        meas_flits = 0;
        meas_dws = 0;
        dws_before = delivered_dws;
        start = cycle;
        meas_on = 1;
        while (meas_flits < flits) @(posedge clk);
        meas_on = 0;
        last_rate_pct = (100 * meas_dws) / (FLIT_TLP_DW * meas_flits);
        $display("FIGURE %s %0d", name, last_rate_pct);
        $display("INFO %s: %0d TLP DW in %0d flits, %0d DW left the egress in %0d cycles", name, meas_dws, meas_flits,
                 delivered_dws - dws_before, cycle - start);
    endtask

    task automatic test_workload();
        gen_mode = GEN_MIN;
        gen_queues = 12'hfff;
        partner_tlps_on = 1;
        nb_on = 1;
        nb_data_max = 4;
        cycles(1000);
        slot_check_on = 1;
        measure_line_rate(2000, "line_rate_pct");
        slot_check_on = 0;
        $display("INFO %0d UpdateFC due only by the timer in the measurement", timer_only_sent);
    endtask

    task automatic test_line_rate();
        gen_mode = GEN_ALT;
        gen_list = '{1, 2};
        partner_tlps_on = 1;
        cycles(600);
        measure_line_rate(600, "line_rate_two_queues_pct");
        gen_list = '{1, 5, 2, 4, 7, 8, 10, 11, 0, 3, 6, 9};
        cycles(600);
        watch_start();
        measure_line_rate(600, "line_rate_twelve_queues_pct");
        watch_add = 0;
        begin
            int n;
            n = 0;
            while (!watch_empty() && n < 3000) begin
                @(posedge clk);
                n++;
            end
            if (!watch_empty()) fail("twelve queues: TLPs of the window still in the buffer 3000 cycles after it");
        end
        watch_on = 0;
        $display("FIGURE receive_to_release_max_cycles %0d", receive_to_release_max);
        $display("FIGURE passed_over_beats_max %0d", passed_over_max);
        $display("INFO twelve queues: receive to release at least %0d cycles", receive_to_release_min);
        gen_list = '{0, 3};
        cycles(600);
        measure_line_rate(600, "line_rate_two_p_queues_pct");

        // Queues 0 to 11 in turn fill in step and complete the same line position together. The
        // stream starts with every credit back, which carries it at the full rate for 16 flits
        // before the credit loop sets the pace.
        gen_mode = GEN_NONE;
        wait_delivered(3000);
        wait_advertised(4 * core_timer);
        cycles(DLLP_DELAY + 20);
        gen_mode = GEN_ALT;
        gen_list = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};
        gen_index = 0;
        measure_line_rate(16, "line_rate_queue_order_start_pct");
        if (last_rate_pct < 100)
            fail($sformatf("queues in order reached %0d%% of line rate from a start with every credit back", last_rate_pct));
        cycles(300);
        measure_line_rate(300, "line_rate_queue_order_pct");

        // the same with half the queues held, until their credits run out, and then released
        stop_mask = 12'haaa;
        measure_line_rate(30, "line_rate_odd_held_pct");
        cycles(200);
        stop_mask = '0;
        cycles(600);
        stop_mask = 12'h555;
        measure_line_rate(30, "line_rate_even_held_pct");
        cycles(200);
        stop_mask = '0;
        cycles(600);
        measure_line_rate(100, "line_rate_after_release_pct");
    endtask

    // RECEIVE TO RELEASE UNDER LOAD
    // Each TLP is followed from its first beat at rx to its last DW at the egress, sampled at the
    // rising edge that takes both. A queue counts as passed over while the TLP at its head has
    // been received in full for at least RX_TO_EGRESS_MIN cycles, the least that a lone TLP takes
    // from its last beat at rx to its beat at the egress, and a beat of another queue is taken.
    localparam int RX_TO_EGRESS_MIN = 12;

    bit          watch_on = 0;
    bit          watch_add = 0;
    tlp_c        watch_tlp[16][$];
    int unsigned watch_end[16][$];
    int          watch_last[12];
    int          passed_over[12];
    int          receive_to_release_max = 0;
    int          receive_to_release_min = 0;
    int          passed_over_max = 0;

    function automatic void watch_start();
        for (int q = 0; q < 12; q++) begin
            watch_tlp[4'(q)].delete();
            watch_end[4'(q)].delete();
            watch_last[q] = -1;
            passed_over[q] = 0;
        end
        receive_to_release_max = 0;
        receive_to_release_min = 1000000;
        passed_over_max = 0;
        watch_add = 1;
        watch_on = 1;
    endfunction

    function automatic bit watch_empty();
        for (int q = 0; q < 12; q++) begin
            if (watch_tlp[4'(q)].size() > 0) return 0;
        end
        return 1;
    endfunction

    function automatic void watch_step();
        logic [3:0] queue;
        int         beat_queue;
        int         waited;

        beat_queue = -1;
        if (eg_valid === 1'b1 && eg_ready === 1'b1) beat_queue = 3 * int'(eg_vc) + int'(eg_type);

        for (int q = 0; q < 12; q++) begin
            queue = 4'(q);

            // TLPs that left at this edge
            while (watch_tlp[queue].size() > 0
                   && (expect_q[queue].size() == 0 || expect_q[queue][0] != watch_tlp[queue][0])) begin
                waited = int'(cycle - watch_tlp[queue][0].rx_cycle);
                if (waited > receive_to_release_max) receive_to_release_max = waited;
                if (waited < receive_to_release_min) receive_to_release_min = waited;
                void'(watch_tlp[queue].pop_front());
                void'(watch_end[queue].pop_front());
            end

            // TLPs that started at rx, in order
            if (watch_add) begin
                for (int i = 0; i < expect_q[queue].size(); i++) begin
                    if (int'(expect_q[queue][i].seq) > watch_last[q]) begin
                        watch_tlp[queue].push_back(expect_q[queue][i]);
                        watch_end[queue].push_back(0);
                        watch_last[q] = int'(expect_q[queue][i].seq);
                    end
                end
            end

            // last DW taken at rx
            for (int i = 0; i < watch_tlp[queue].size(); i++) begin
                if (watch_end[queue][i] == 0 && watch_tlp[queue][i].complete) watch_end[queue][i] = cycle;
            end
        end

        if (beat_queue < 0) return;
        for (int q = 0; q < 12; q++) begin
            queue = 4'(q);
            if (q == beat_queue) begin
                passed_over[q] = 0;
            end else if (watch_tlp[queue].size() > 0 && watch_end[queue][0] != 0
                         && cycle >= watch_end[queue][0] + RX_TO_EGRESS_MIN) begin
                passed_over[q]++;
                if (passed_over[q] > passed_over_max) passed_over_max = passed_over[q];
            end
        end
    endfunction

    always @(posedge clk) begin
        if (watch_on) watch_step();
    end

    task automatic test_single_queue();
        int unsigned left;
        int unsigned start;
        // backlog on one queue, then drained while it keeps arriving at line rate
        gen_mode = GEN_MIN;
        gen_queues = 12'h002;
        stop_mask = 12'h002;
        partner_tlps_on = 1;
        cycles(400);
        left = expect_q[1].size();
        $display("INFO backlog of %0d TLPs on queue 1", left);
        start = cycle;
        stop_mask = '0;
        while (expect_q[1].size() > 4 && cycle - start < 4000) @(posedge clk);
        if (expect_q[1].size() > 4) fail($sformatf("queue 1 backlog of %0d TLPs not drained in 4000 cycles", left));
        $display("FIGURE backlog_drain_cycles %0d", cycle - start);
        cycles(200);
        measure_line_rate(300, "line_rate_single_queue_pct");

        // a 3-DW stream on one queue of each class
        gen_queues = 12'h004;
        cycles(800);

        // 3-DW streams with one to five starts a beat, so that the egress, which keeps up, picks
        // the open end of the line at every fill and arrival phase
        for (int limit = 1; limit <= 5; limit++) begin
            beat_starts_max = limit;
            gen_queues = 12'h004;
            cycles(150);
            gen_queues = 12'h080;
            cycles(150);
        end
        beat_starts_max = 0;
        gen_mode = GEN_RANDOM;
        gen_max_len = 40;
        gen_queues = 12'h008;
        cycles(800);

        // NP backlog behind full barrier FIFOs: each NP of queue 1 follows a new P of queue 0. The
        // release moves by a cycle each time, because the barrier check steps one entry a cycle.
        gen_mode = GEN_NONE;
        cycles(300);
        for (int k = 0; k < 6; k++) begin
            gen_mode = GEN_ALT;
            gen_list = '{0, 1};
            gen_index = 0;
            gen_budget = 200;
            stop_mask = 12'h002;
            send_budget(3000);
            cycles(k);
            drain_alone(1);
        end

        // a backlog of 100 minimum TLPs on each queue in turn, drained alone
        gen_mode = GEN_MIN;
        for (int q = 0; q < 12; q++) begin
            gen_queues = 12'd1 << q;
            gen_budget = 100;
            stop_mask = 12'hfff;
            send_budget(3000);
            drain_alone(q);
        end
        stop_mask = '0;
        gen_mode = GEN_NONE;
        gen_budget = -1;

        lane_sweep();
    endtask

    // START LANES OF THE SECOND CHUNK
    // Two TLPs of queue 1 fill beat 0 and run c DWs into beat 1. Then come k 3-DW TLPs of queue 4
    // and a 16-DW TLP of queue 7, whose fill is l DWs into a quad, so the TLP of queue 7 starts c +
    // 3k DWs into the chunk as its start k + 1, at every lane but 0. NP TLPs carry no data credits,
    // so the partner is never short of room. Queue 7 is held through each lane, so the egress reads
    // its quads from the banks and not from the open quad.
    task automatic lane_sweep();
        tlp_c flit_tlps[$];
        for (int lane = 1; lane < 4; lane++) begin
            stop_mask = 12'h080;
            top_up_pair(7, lane);
            wait_delivered(3000);
            for (int k = 0; k < 5; k++) begin
                for (int c = 0; c + 3 * k < 14; c++) begin
                    flit_tlps.delete();
                    flit_tlps.push_back(make_sized_tlp(1, 13));
                    flit_tlps.push_back(make_sized_tlp(1, c + 3));
                    for (int i = 0; i < k; i++) flit_tlps.push_back(make_sized_tlp(4, 3));
                    flit_tlps.push_back(make_sized_tlp(7, 16));
                    wait_partner_room(flit_tlps, 4 * core_timer);
                    next_flit_start();
                    foreach (flit_tlps[i]) pend.push_back(flit_tlps[i]);
                    wait_placed(500);
                end
            end
            cycles(20);
            stop_mask = '0;
            wait_delivered(3000);
        end
    endtask

    // Waits until the generator's budget has been sent and has reached the buffer
    task automatic send_budget(int limit);
        int n;
        bit busy;
        n = 0;
        busy = 1;
        while (busy && n < limit) begin
            @(posedge clk);
            n++;
            busy = (gen_budget != 0 || pend.size() > 0);
            if (cur != null) busy = 1;
        end
        if (n >= limit) fail($sformatf("bench: %0d TLPs not sent in %0d cycles", pend.size(), limit));
        cycles(100);
    endtask

    // Only this queue is released; the gap check runs until its backlog is gone
    task automatic drain_alone(int queue);
        int n;
        $display("INFO queue %0d drained alone from %0d DW", queue, waiting_dws(queue));
        rate_queue = queue;
        stop_mask = 12'hfff & ~(12'd1 << queue);
        n = 0;
        while (expect_q[4'(queue)].size() > 0 && n < 3000) begin
            @(posedge clk);
            n++;
        end
        if (n >= 3000) fail($sformatf("queue %0d: backlog not drained alone", queue));
        rate_queue = -1;
        stop_mask = 12'hfff;
        cycles(20);
    endtask

    task automatic test_egress_random();
        // the stop bound with the pipeline and the output FIFO full: queue 2 backlogged, released,
        // the switch core not ready for a while, then queue 2 stopped
        gen_mode = GEN_MIN;
        gen_queues = 12'h004;
        stop_mask = 12'h004;
        partner_tlps_on = 1;
        cycles(300);
        stop_mask = '0;
        cycles(6);
        eg_ready_pct = 0;
        cycles(8);
        stop_mask = 12'h004;
        cycles(1);
        eg_ready_pct = 100;
        cycles(40);
        $display("FIGURE stop_overrun_beats %0d", stop_beats_max);
        if (stop_beats_max == 0) fail("no beat after eg_stop with the output FIFO full");
        stop_mask = '0;

        gen_mode = GEN_RANDOM;
        gen_max_len = 24;
        gen_queues = 12'hfff;
        partner_tlps_on = 1;
        eg_ready_pct = 60;
        stop_random_pct = 6;
        nb_on = 1;
        cycles(6000);
        eg_ready_pct = 90;
        stop_random_pct = 2;
        cycles(3000);

        // dedicated TLPs of one NP or Cpl queue 64 TLPs apart in its stream, on every VC and twice
        eg_ready_pct = 100;
        stop_random_pct = 0;
        stop_mask = '0;
        gen_mode = GEN_NONE;
        wait_delivered(3000);
        for (int vc = 0; vc < 4; vc++) begin
            dedicated_far_apart(vc, 0);
            dedicated_far_apart(vc, 1);
        end

        // the second of two dedicated TLPs in consecutive cycles must see the room that the first left
        if (seed == 1) begin
            for (int offset = 0; offset < 12; offset += 6) begin
                for (int vc = 0; vc < 4; vc++) data_room_case(vc, offset);
            end
        end
        if (seed == 2) backlog_return_case();
    endtask

    // UPDATEFC MET BY A BEAT FIFO BACKLOG
    // Our UpdateFC that refills VC0's dedicated P pool is taken at edge T. The partner applies it
    // from T + 40, so it charges TLP A, first presented at T + 39, to the shared P pool and TLP B,
    // at T + 52, to the refilled dedicated pool. The beat at T + 38 alternates minimum VC2 NP TLPs
    // with single NOPs, which leaves about three beats in the beat FIFO, so A reaches the charge
    // late. A held VC1 TLP keeps the shared P pool at one data credit, so a block that charges A
    // to the dedicated pool finds no room for B and sets RX_ERRORS[2].
    task automatic backlog_return_case();
        flit_plan_c  plan[4];
        tlp_c        held;
        tlp_c        fill;
        tlp_c        a;
        tlp_c        b;
        int unsigned previous;
        int unsigned taken;
        int          n;
        int          rdata;

        // TC0 to TC2 on VC0 to VC2, 60 shared P headers and 8 shared P data credits
        nb_on = 0;
        gen_mode = GEN_NONE;
        wait_delivered(3000);
        apb_write(ADDR_TC_MAP, 32'h0000_0024);
        for (int v = 0; v < 4; v++) apb_write(ADDR_DED + 12 * v, 32'h0004_0001);
        apb_write(ADDR_SHARED, 32'h0008_003c);
        apb_write(ADDR_THRESHOLD, 32'h0001_0001);
        apb_write(ADDR_TIMER, 2000);
        core_reset_cycle(20);
        wait_until_init(3000);

        // a VC1 TLP of 7 data credits held in its queue on shared P, then 4 data credits through
        // VC0's dedicated P pool
        stop_mask = 12'h008;
        held = make_tlp(3, 8'h40, 0, 0, 28);
        pend.push_back(held);
        wait_placed(500);
        fill = make_tlp(0, 8'h40, 0, 0, 16);
        previous = update_taken[0];
        pend.push_back(fill);
        wait_placed(500);
        while (flit_open) @(posedge clk);
        partner_on = 0;
        n = 0;
        while (update_taken[0] == previous && n < 2000) begin
            @(posedge clk);
            n++;
        end
        if (n >= 2000) fail("bench: no UpdateFC of VC0 P after its dedicated credits left");
        taken = update_taken[0];
        if (inc_h[0] != 1 || inc_d[0] != 4)
            fail($sformatf("bench: UpdateFC of VC0 P at %0d returns %0d H %0d D, expected 1 H 4 D", taken, inc_h[0], inc_d[0]));

        // back-to-back flits from T + 38: the NP beat and A, two empty flits, B in beat 2
        for (int f = 0; f < 4; f++) plan[f] = new();
        for (int i = 0; i < 4; i++) begin
            plan[0].tlps.push_back(make_sized_tlp(7, 3));
            plan[0].at.push_back(4 * i);
        end
        a = make_tlp(0, 8'h40, 0, 0, 1);
        plan[0].tlps.push_back(a);
        plan[0].at.push_back(16);
        b = make_tlp(0, 8'h40, 0, 0, 16);
        plan[3].tlps.push_back(b);
        plan[3].at.push_back(32);
        while (cycle < taken + 37) @(posedge clk);
        foreach (plan[f]) flit_plans.push_back(plan[f]);
        back_to_back = 1;
        partner_on = 1;
        n = 0;
        while (!b.complete && n < 100) begin
            @(posedge clk);
            n++;
        end
        back_to_back = 0;
        if (a.rx_cycle != taken + 39 || b.rx_cycle != taken + 52)
            fail($sformatf("bench: TLPs A and B presented at %0d and %0d, UpdateFC taken at %0d", a.rx_cycle, b.rx_cycle, taken));
        if (held.pool != 12 || fill.pool != 0 || a.pool != 12 || b.pool != 0)
            fail($sformatf("bench: held TLP, fill, A and B charged to pools %0d %0d %0d %0d, expected 12 0 12 0", held.pool,
                           fill.pool, a.pool, b.pool));

        cycles(40);
        apb_read(ADDR_RX_ERRORS, rdata);
        if (rdata != 0)
            fail($sformatf("RX_ERRORS %08h after A (1 data credit, cycle %0d) and B (4 data credits, cycle %0d) of VC0 P, with our UpdateFC of that pool taken at %0d and a beat FIFO backlog at A; expected 0",
                           rdata, a.rx_cycle, b.rx_cycle, taken));
        stop_mask = '0;
        wait_delivered(2000);
    endtask

    // DATA ROOM BEHIND A DEDICATED CHARGE
    // With the pools of the VC free (two headers each), each class gets a flit that starts with
    // offset DWs of 3-DW MRd on another VC and then two TLPs with data on the class's queue. The
    // first is short and goes dedicated. The second needs one data credit more than the first left
    // (13 of 12 for P and Cpl, 2 of 1 for NP), so the partner charges it to the shared pool. A
    // block that charged the second against the room from before the first would move a pool,
    // which the end of the run reports.
    task automatic data_room_case(int vc, int offset);
        tlp_c first[3];
        tlp_c second[3];
        int   n;
        bit   free;
        n = 0;
        do begin
            @(posedge clk);
            n++;
            free = 1;
            for (int c = 0; c < 3; c++) free &= partner_all_free(3 * vc + c) && partner_all_free(12 + c);
        end while (!free && n < 4 * core_timer);
        if (!free) fail($sformatf("bench: credits of VC%0d not back with the partner", vc));
        first[0] = make_tlp(3 * vc, 8'h40, 0, 0, 13);
        second[0] = make_tlp(3 * vc, 8'h40, 0, 0, 52);
        first[1] = make_tlp(3 * vc + 1, 8'h44, 0, 0, 1);
        second[1] = make_tlp(3 * vc + 1, 8'h4c, 0, 0, 8);
        first[2] = make_tlp(3 * vc + 2, 8'h4a, 0, 0, 13);
        second[2] = make_tlp(3 * vc + 2, 8'h4a, 0, 0, 52);
        for (int c = 0; c < 3; c++) begin
            next_flit_start();
            for (int i = 0; i < offset / 3; i++) pend.push_back(make_sized_tlp(3 * ((vc + 1) % 4) + 1, 3));
            pend.push_back(first[c]);
            pend.push_back(second[c]);
            wait_placed(500);
        end
        wait_delivered(2000);
        for (int c = 0; c < 3; c++) begin
            if (first[c].pool != 3 * vc + c || second[c].pool != 12 + c)
                fail($sformatf("bench: TLPs %0d and %0d charged to pools %0d and %0d, expected %0d and %0d", first[c].seq,
                               second[c].seq, first[c].pool, second[c].pool, 3 * vc + c, 12 + c));
        end
    endtask

    function automatic bit partner_all_free(int pool);
        return ((p_lim_h[pool] - p_use_h[pool]) & 255) == core_h[pool] && ((p_lim_d[pool] - p_use_d[pool]) & 4095) == core_d[pool];
    endfunction

    task automatic wait_placed(int limit);
        int n;
        n = 0;
        while ((pend.size() > 0 || cur != null) && n < limit) begin
            @(posedge clk);
            n++;
        end
        if (n >= limit) fail($sformatf("bench: %0d TLPs not placed in %0d cycles", pend.size(), limit));
    endtask

    // The NP and Cpl queues of the VC each take a dedicated TLP (W) that leaves, and then a dedicated
    // TLP (X) and 63 shared ones behind an older P in the stopped P queue. Once the credit of W is
    // back with the partner, a third dedicated TLP (D) follows, 64 TLPs after X. The credit of W
    // must come back on the pool's timer, after the shared TLPs are placed, so both pools first
    // return one credit together to restart their timers. The second run of a VC sends one more
    // dedicated TLP a pool ahead of that, so that X stands at an odd place among the queue's
    // dedicated TLPs in one of them.
    task automatic dedicated_far_apart(int vc, bit extra);
        tlp_c dedicated[$];
        tlp_c between[$];
        tlp_c t;

        wait_partner_free(vc);
        if (extra) begin
            for (int c = 1; c < 3; c++) pend.push_back(make_sized_tlp(3 * vc + c, 3));
            wait_delivered(2000);
            wait_partner_free(vc);
        end

        // Both timers must have run out before the restart, and each pool must get a single
        // credit. Otherwise one pool can advertise its restart a whole period after the other, and
        // W of the other pool then comes back before the shared TLPs are placed.
        wait_timers_out(vc);
        for (int c = 1; c < 3; c++) pend.push_back(make_sized_tlp(3 * vc + c, 3));
        wait_delivered(2000);
        wait_partner_free(vc);

        // W leaves before the P is sent, because the block can hold an NP or Cpl TLP behind a P
        // of its VC that arrives in the same cycle
        for (int c = 1; c < 3; c++) begin
            t = make_sized_tlp(3 * vc + c, 3);
            pend.push_back(t);
            dedicated.push_back(t);
        end
        wait_delivered(2000);

        // X and the shared TLPs behind the P
        stop_mask = 12'd1 << (3 * vc);
        pend.push_back(make_sized_tlp(3 * vc, 3));
        for (int c = 1; c < 3; c++) begin
            t = make_sized_tlp(3 * vc + c, 3);
            pend.push_back(t);
            dedicated.push_back(t);
        end
        for (int i = 0; i < 63; i++) begin
            for (int c = 1; c < 3; c++) begin
                t = make_sized_tlp(3 * vc + c, 3);
                pend.push_back(t);
                between.push_back(t);
            end
        end
        wait_placed(500);

        // D
        wait_partner_fits(vc);
        for (int c = 1; c < 3; c++) begin
            t = make_sized_tlp(3 * vc + c, 3);
            pend.push_back(t);
            dedicated.push_back(t);
        end
        wait_placed(500);
        foreach (dedicated[i]) begin
            if (dedicated[i].pool >= 12) fail($sformatf("bench: TLP %0d of queue %0d not dedicated", dedicated[i].seq, dedicated[i].queue));
        end
        foreach (between[i]) begin
            if (between[i].pool < 12) fail($sformatf("bench: TLP %0d of queue %0d not shared", between[i].seq, between[i].queue));
        end
        cycles(20);
        stop_mask = '0;
        wait_delivered(3000);
    endtask

    // The partner sees every dedicated NP and Cpl credit of the VC free
    task automatic wait_partner_free(int vc);
        int n;
        n = 0;
        while (!(partner_all_free(3 * vc + 1) && partner_all_free(3 * vc + 2)) && n < 4 * core_timer) begin
            @(posedge clk);
            n++;
        end
        if (n >= 4 * core_timer) fail($sformatf("dedicated NP and Cpl credits of VC%0d not back with the partner", vc));
    endtask

    task automatic wait_timers_out(int vc);
        int n;
        int limit;
        limit = core_timer + (core_timer + 7) / 8 + 8;
        n = 0;
        while ((cycle - update_taken[3 * vc + 1] < limit || cycle - update_taken[3 * vc + 2] < limit) && n < 2 * limit) begin
            @(posedge clk);
            n++;
        end
        if (n >= 2 * limit) fail($sformatf("UpdateFC timers of VC%0d NP and Cpl never ran out", vc));
    endtask

    task automatic wait_partner_fits(int vc);
        int n;
        n = 0;
        while (!(p_fits(3 * vc + 1, 0) && p_fits(3 * vc + 2, 0)) && n < 4 * core_timer) begin
            @(posedge clk);
            n++;
        end
        if (n >= 4 * core_timer) fail($sformatf("no dedicated NP and Cpl credit of VC%0d back with the partner", vc));
    endtask

    task automatic test_burst();
        // all 12 queues of minimum TLPs
        gen_mode = GEN_MIN;
        gen_queues = 12'hfff;
        partner_tlps_on = 1;
        cycles(1500);

        // fill every credit with the egress stopped, then release
        gen_mode = GEN_RANDOM;
        gen_max_len = 17;
        stop_mask = 12'hfff;
        cycles(1500);
        begin
            int held;
            held = 0;
            for (int q = 0; q < 12; q++) held += expect_q[4'(q)].size();
            $display("INFO held with every queue stopped: %0d TLPs", held);
        end
        stop_mask = '0;
        cycles(1500);

        // 8 MRd trickling on one class with the shared pool taken by a stopped queue
        stop_mask = 12'h010;          // VC1 NP holds shared NP credits
        gen_mode = GEN_MIN;
        gen_queues = 12'h012;
        pend.delete();
        cycles(1200);
        gen_queues = 12'h010;
        cycles(600);
        gen_mode = GEN_NONE;
        cycles(300);
        if (p_fits(13, 0))
            fail($sformatf("bench: shared NP credits not exhausted before the trickle (limit %0d, used %0d, queue 4 holds %0d)",
                           p_lim_h[13], p_use_h[13], expect_q[4].size()));
        for (int i = 0; i < 16; i++) begin
            pend.push_back(make_tlp(1, 8'h03, 0, 0, 1));
            cycles(60);
        end
        cycles(300);
        if (expect_q[1].size() != 0) fail($sformatf("%0d MRd of the trickle still held", expect_q[1].size()));
        stop_mask = '0;

        // PAIR CLOSES IN LOCKSTEP
        // Every queue stands 31 DWs into a pair, so that a 3-DW TLP closes it, and the flits come
        // back to back. The ten lower queues close their pairs first, and their link and descriptor
        // writes hold back those of queues 10 and 11, which go last.
        gen_mode = GEN_NONE;

        // Queue 11, stopped with its head in pair A, closes A and then the next pair B at its
        // last DW, while the link from A to B still waits
        align_queues(31);
        stop_mask = 12'h800;
        cycles(20);
        back_to_back = 1;
        next_flit_start();
        for (int q = 0; q < 10; q++) pend.push_back(make_sized_tlp(q, 3));
        pend.push_back(make_sized_tlp(11, 33));
        wait_delivered(2000);
        back_to_back = 0;
        cycles(50);
        stop_mask = '0;
        wait_delivered(2000);

        // Queues 10 and 11 close a pair, fill the next one while their writes wait, and close it
        // again in one chunk
        recross_case(10, 11, 0);

        // the same with queue 5 and a queue above or below it, in both orders within the chunk,
        // and both queues held, so that the egress later reads the links from the macro
        recross_case(5, 11, 1);
        recross_case(11, 5, 1);
        recross_case(4, 5, 1);
        recross_case(5, 3, 1);

        for (int q = 8; q < 12; q++) begin
            fourth_start_case(q, 0);
            fourth_start_case(q, 1);
        end

        release_sweep();
    endtask

    // Every other queue closes a pair first, so the link writes of first and second wait behind
    // theirs when both close their next pair in one chunk. Second takes a 29-DW TLP, which no NP
    // queue can, because NP TLPs end at 18 DWs.
    task automatic recross_case(int first, int second, bit hold);
        align_queues(31);
        if (hold) stop_mask = (12'd1 << first) | (12'd1 << second);
        back_to_back = 1;
        next_flit_start();
        for (int q = 0; q < 12; q++) begin
            if (q != first && q != second) pend.push_back(make_sized_tlp(q, 3));
        end
        pend.push_back(make_sized_tlp(first, 3));
        pend.push_back(make_sized_tlp(second, 3));
        pend.push_back(make_sized_tlp(first, 15));
        pend.push_back(make_sized_tlp(second, 29));
        pend.push_back(make_sized_tlp(first, 14));
        pend.push_back(make_sized_tlp(first, 3));
        pend.push_back(make_sized_tlp(second, 3));
        wait_delivered(2000);
        back_to_back = 0;
        cycles(20);
        stop_mask = '0;
        wait_delivered(2000);
    endtask

    // FOURTH START OF A CHUNK
    // A TLP of queue 8 to 11 is the fourth start of a flit's first chunk, and the queue stands one
    // DW further into its quad than queue - 8. With repeated set the chunk starts with a TLP of the
    // same queue, so the fourth start sits behind it. The queue is held until its quad is written,
    // so the egress reads the whole quad from the bank.
    task automatic fourth_start_case(int queue, bit repeated);
        tlp_c chunk[$];
        stop_mask = 12'd1 << queue;
        top_up_pair(queue - 8, 0);
        top_up_pair(queue, 5);
        wait_delivered(3000);
        chunk.push_back(make_sized_tlp(repeated ? queue : 4, 3));
        chunk.push_back(make_sized_tlp(5, 3));
        chunk.push_back(make_sized_tlp(6, 3));
        chunk.push_back(make_sized_tlp(queue, 3));
        wait_partner_room(chunk, 4 * core_timer);
        next_flit_start();
        foreach (chunk[i]) pend.push_back(chunk[i]);
        wait_delivered(2000);
        if (chunk[3].rx_cycle != chunk[0].rx_cycle)
            fail($sformatf("bench: TLPs %0d and %0d not taken in one beat", chunk[0].seq, chunk[3].seq));
        cycles(20);
        stop_mask = '0;
        wait_delivered(2000);
    endtask

    // RELEASE AFTER A BEAT THAT CLOSES PAIRS
    // Queue 6 is stopped at line 1 of a full pair A, whose line 0 has left. One beat then closes a
    // pair on each of queues 0 to 4, and with fill_next it also starts a TLP on queue 6 that fills
    // the next pair B exactly, so the link write from A to B waits behind theirs while B closes.
    // Queue 6 is released alone release_after cycles after that beat, with line 1 of A complete and
    // every other queue stopped. Its pick may wait for quad writes on the ports of its next line or
    // for a descriptor read of an older pair, so the beat is due 5 to 8 cycles after eg_stop[6]
    // falls at every release time.
    localparam int RELEASE_LATENCY     = 5;
    localparam int RELEASE_LATENCY_MAX = 8;

    int sweep_latency[2][16];
    int sweep_latency_max = 0;

    task automatic release_after_beat_case(int release_after, bit fill_next);
        int          n;
        tlp_c        beat_tlps[$];
        tlp_c        filler;
        int unsigned release_at;
        string       what;

        // queues 0 to 4 stand 31 DWs into a pair, queue 6 at the start of line 1 with A then filled
        for (int q = 0; q < 5; q++) top_up_pair(q, 31);
        top_up_pair(6, 16);
        wait_delivered(3000);
        stop_mask = 12'hfff;
        cycles(20);
        pend.push_back(make_sized_tlp(6, 16));
        wait_delivered(2000);
        cycles(100);

        for (int q = 0; q < 5; q++) beat_tlps.push_back(make_sized_tlp(q, 3));
        if (fill_next) begin
            filler = make_sized_tlp(6, 32);
            beat_tlps.push_back(filler);
        end
        wait_partner_room(beat_tlps, 4 * core_timer);
        back_to_back = 1;
        next_flit_start();
        foreach (beat_tlps[i]) pend.push_back(beat_tlps[i]);
        n = 0;
        while (beat_tlps[0].rx_cycle == 0 && n < 500) begin
            @(posedge clk);
            n++;
        end
        foreach (beat_tlps[i]) begin
            if (beat_tlps[i].rx_cycle != beat_tlps[0].rx_cycle)
                fail($sformatf("bench: TLPs %0d and %0d not taken in one beat", beat_tlps[0].seq, beat_tlps[i].seq));
        end

        release_at = beat_tlps[0].rx_cycle + release_after;
        while (cycle < release_at) @(posedge clk);
        latency_seen[6] = -1;
        stop_mask = 12'hfff & ~12'h040;
        cycles(60);
        sweep_latency[fill_next][release_after] = latency_seen[6];
        what = fill_next ? "closes pairs on queues 0 to 4 and fills its next pair" : "closes pairs on queues 0 to 4";
        if (latency_seen[6] > sweep_latency_max) sweep_latency_max = latency_seen[6];
        if (latency_seen[6] < 0)
            fail($sformatf("queue 6: released %0d cycles after a beat that %s, no beat within 60 cycles",
                           release_after, what));
        else if (latency_seen[6] < RELEASE_LATENCY || latency_seen[6] > RELEASE_LATENCY_MAX)
            fail($sformatf("queue 6: released %0d cycles after a beat that %s, its first beat came %0d cycles after eg_stop fell, expected %0d to %0d",
                           release_after, what, latency_seen[6], RELEASE_LATENCY, RELEASE_LATENCY_MAX));
        back_to_back = 0;
        stop_mask = '0;
        wait_delivered(2000);
        cycles(20);
    endtask

    task automatic release_sweep();
        string line;
        for (int fill_next = 0; fill_next < 2; fill_next++) begin
            for (int k = 0; k < 16; k++) release_after_beat_case(k, fill_next);
            line = fill_next ? "next pair filled:" : "other queues only:";
            for (int k = 0; k < 16; k++) line = {line, $sformatf(" %0d", sweep_latency[fill_next][k])};
            $display("INFO cycles to the first beat for a release 0 to 15 cycles after the beat, %s", line);
        end
        burst_release_sweep();
        $display("FIGURE release_latency_max_cycles %0d", sweep_latency_max);
    endtask

    // RELEASE AFTER A BURST ON OTHER QUEUES
    // Every queue is held. One queue holds 25 to 50 DWs that end at a line end, so all its quads
    // are written, and 3 to 8 other queues then take one TLP of 3 to 20 DWs each in consecutive
    // beats. The held queue is released 0 to 6 cycles after the beat with the burst's last DW, and
    // its pick waits while the burst's quads are still due on the ports of its first line.
    // The pick can come as late as 13 cycles after the burst's last beat: its chunk is in A1 6
    // cycles after that beat, and one port can then still have 8 quads to write, one from each
    // other queue, the last of them 7 cycles later. E0 picks in the cycle of that last write.
    localparam int BURST_TRIALS    = 168;
    localparam int BURST_AFTER_MAX = 6;
    localparam int BURST_LAST_PICK = 13;

    int burst_latency_max[BURST_AFTER_MAX + 1];
    int burst_trials[BURST_AFTER_MAX + 1];
    int burst_over_eight = 0;
    int burst_on_line = 0;

    function automatic int burst_release_bound(int after);
        return RELEASE_LATENCY + ((BURST_LAST_PICK - 1 > after) ? BURST_LAST_PICK - 1 - after : 0);
    endfunction

    // Complete quads that a TLP of size DWs from stream DW start writes on the given ports of a bank
    function automatic int quads_on(int queue, int unsigned start, int size, int bank, logic [3:0] ports);
        int n;
        n = 0;
        for (int unsigned i = start; i < start + size; i++) begin
            if (i % 4 == 3 && int'((i % 32) / 16) == (bank ^ (queue % 2))
                && ports[((i % 16) / 4 + (queue / 2)) % 4]) n++;
        end
        return n;
    endfunction

    function automatic bit all_received(tlp_c list[$]);
        foreach (list[i]) begin
            if (!list[i].complete) return 0;
        end
        return 1;
    endfunction

    // TLPs of 3 to 18 DWs that add up to total
    function automatic void push_pieces(int queue, int total);
        int piece;
        while (total > 0) begin
            piece = (total <= 18) ? total : 3 + rand_below(16);
            if (total - piece > 0 && total - piece < 3) piece = total - 3;
            pend.push_back(make_sized_tlp(queue, piece));
            total -= piece;
        end
    endfunction

    // Cycle of the beat that carries the last DW of the list, once every TLP of it has its flit
    function automatic int unsigned last_beat_of(tlp_c list[$]);
        int beat;
        beat = beat_next - 1;
        for (int b = beat_next; b < 4; b++) begin
            for (int k = 0; k < flit_ends[2'(b)].size(); k++) begin
                foreach (list[i]) begin
                    if (flit_ends[2'(b)][k] == list[i]) beat = b;
                end
            end
        end
        return cycle + 1 + beat - beat_next;
    endfunction

    task automatic burst_release_case(int after);
        int          held;
        int          first;
        int          totals[$];
        int          others[$];
        int          count;
        tlp_c        burst[$];
        int unsigned last_beat;
        int unsigned received_at;
        int          released_after;
        int          latency;
        int          n;
        int          line_bank;
        logic [3:0]  line_ports;
        int          on_line;

        // the held queue, its DWs ending at a line end, and the bank ports of its first line
        held = rand_below(12);
        first = (16 - int'(queue_dws[held] % 16)) % 16;
        line_bank = int'((queue_dws[held] % 32) / 16) ^ (held % 2);
        line_ports = '0;
        for (int k = int'((queue_dws[held] % 16) / 4); k < 4; k++) line_ports[(k + held / 2) % 4] = 1'b1;
        for (int total = first; total <= 50; total += 16) begin
            if (total >= 25) totals.push_back(total);
        end
        stop_mask = 12'hfff;
        cycles(4);
        push_pieces(held, totals[rand_below(totals.size())]);
        wait_placed(1000);
        cycles(40);

        // the burst, one TLP a queue
        for (int q = 0; q < 12; q++) begin
            if (q != held) others.push_back(q);
        end
        count = 3 + rand_below(6);
        on_line = 0;
        for (int i = 0; i < count; i++) begin
            int index;
            int queue;
            index = rand_below(others.size());
            queue = others[index];
            others.delete(index);
            burst.push_back(make_sized_tlp(queue, 3 + rand_below((queue % 3 == CLS_NP) ? 16 : 18)));
            on_line += quads_on(queue, queue_dws[queue], burst[i].dw.size(), line_bank, line_ports);
        end
        wait_partner_room(burst, 4 * core_timer);
        back_to_back = 1;
        foreach (burst[i]) pend.push_back(burst[i]);

        // The flit that ends the burst is built at the edge of its beat 0, so a release in the
        // cycle of the last beat is possible only when that beat is 1 to 3.
        last_beat = 0;
        n = 0;
        while (last_beat == 0 && n < 200) begin
            @(posedge clk);
            n++;
            if (pend.size() == 0 && cur == null) last_beat = last_beat_of(burst);
        end
        if (last_beat == 0) fail($sformatf("bench: burst of %0d TLPs not built in 200 cycles", count));

        received_at = all_received(burst) ? cycle : 0;
        while (int'(cycle) + 1 < int'(last_beat) + after) begin
            @(posedge clk);
            if (received_at == 0 && all_received(burst)) received_at = cycle;
        end
        latency_seen[held] = -1;
        stop_mask = 12'hfff & ~(12'd1 << held);
        for (int i = 0; i < 40; i++) begin
            @(posedge clk);
            if (received_at == 0 && all_received(burst)) received_at = cycle;
        end
        if (received_at != last_beat)
            fail($sformatf("bench: burst expected to end in the beat of cycle %0d, ended in cycle %0d", last_beat, received_at));

        released_after = int'(stop_fall[held]) - int'(last_beat);
        latency = latency_seen[held];
        if (released_after < 0 || released_after > BURST_AFTER_MAX) begin
            fail($sformatf("bench: queue %0d released %0d cycles after the burst", held, released_after));
        end else begin
            burst_trials[released_after]++;
            if (latency > burst_latency_max[released_after]) burst_latency_max[released_after] = latency;
            if (latency > RELEASE_LATENCY_MAX) burst_over_eight++;
        end
        if (on_line > 0) burst_on_line++;

        // With no quad of the burst on the ports of its first line, the queue is picked at once
        if (latency < 0)
            fail($sformatf("queue %0d: released %0d cycles after a burst on %0d queues, no beat within 40 cycles",
                           held, released_after, count));
        else if (on_line == 0 && latency != RELEASE_LATENCY)
            fail($sformatf("queue %0d: released %0d cycles after a burst with no quad on the ports of its line, first beat %0d cycles after eg_stop fell, expected %0d",
                           held, released_after, latency, RELEASE_LATENCY));
        else if (latency < RELEASE_LATENCY || latency > burst_release_bound(released_after))
            fail($sformatf("queue %0d: released %0d cycles after a burst on %0d queues, first beat %0d cycles after eg_stop fell, expected %0d to %0d",
                           held, released_after, count, latency, RELEASE_LATENCY, burst_release_bound(released_after)));

        back_to_back = 0;
        stop_mask = '0;
        wait_delivered(3000);
    endtask

    task automatic burst_release_sweep();
        string line;
        int    worst;
        worst = 0;
        max_cycles = cycle + 250 * BURST_TRIALS + 5000;
        for (int i = 0; i < BURST_TRIALS; i++) burst_release_case(i % (BURST_AFTER_MAX + 1));
        line = "";
        for (int k = 0; k <= BURST_AFTER_MAX; k++) begin
            line = {line, $sformatf(" %0d (%0d)", burst_latency_max[k], burst_trials[k])};
            if (burst_latency_max[k] > worst) worst = burst_latency_max[k];
        end
        $display("INFO most cycles to the first beat for a release 0 to %0d cycles after a burst (trials):%s",
                 BURST_AFTER_MAX, line);
        $display("INFO %0d of %0d releases after a burst took more than %0d cycles, %0d bursts wrote quads on the ports of the held line",
                 burst_over_eight, BURST_TRIALS, RELEASE_LATENCY_MAX, burst_on_line);
        if (worst > sweep_latency_max) sweep_latency_max = worst;
        $display("FIGURE burst_release_latency_max_cycles %0d", worst);
    endtask

    // The partner has the credits to place every TLP of the list at once
    function automatic bit partner_room(tlp_c list[$]);
        int use_h[15];
        int use_d[15];
        int pool;
        for (int p = 0; p < 15; p++) begin
            use_h[p] = p_use_h[p];
            use_d[p] = p_use_d[p];
        end
        foreach (list[i]) begin
            pool = -1;
            for (int k = 0; k < 2 && pool < 0; k++) begin
                int candidate;
                candidate = (k == 0) ? list[i].queue : 12 + list[i].cls;
                if ((k == 0 || p_got1[candidate])
                    && (p_inf_h[candidate] || fc_fits(p_lim_h[candidate], use_h[candidate], 1, 8))
                    && (p_inf_d[candidate] || fc_fits(p_lim_d[candidate], use_d[candidate], list[i].data_cr, 12)))
                    pool = candidate;
            end
            if (pool < 0) return 0;
            use_h[pool] += 1;
            use_d[pool] += list[i].data_cr;
        end
        return 1;
    endfunction

    task automatic wait_partner_room(tlp_c list[$], int limit);
        int n;
        n = 0;
        while (!partner_room(list) && n < limit) begin
            @(posedge clk);
            n++;
        end
        if (n >= limit) fail($sformatf("bench: no partner credits for %0d TLPs in %0d cycles", list.size(), limit));
    endtask

    // Waits until the partner has placed every TLP and the queues that are not stopped are empty
    task automatic wait_delivered(int limit);
        int n;
        bit busy;
        n = 0;
        busy = 1;
        while (busy && n < limit) begin
            @(posedge clk);
            n++;
            busy = (pend.size() > 0);
            if (cur != null) busy = 1;
            for (int k = 0; k < 4; k++) begin
                if (flit_ends[2'(k)].size() > 0) busy = 1;
            end
            for (int q = 0; q < 12; q++) begin
                if (!stop_mask[q] && expect_q[4'(q)].size() > 0) busy = 1;
            end
        end
        if (busy) fail($sformatf("bench: TLPs not delivered in %0d cycles", limit));
    endtask

    // Brings the DW count of every queue to residue mod 32, so that each stands that many DWs into a
    // buffer pair, and waits until the credits of the fill are back
    task automatic align_queues(int residue);
        for (int q = 0; q < 12; q++) top_up_pair(q, residue);
        wait_delivered(3000);
        cycles(core_timer + 200);
    endtask

    function automatic void top_up_pair(int queue, int residue);
        int need;
        need = (residue - int'(queue_dws[queue] % 32) + 32) % 32;
        if (need > 0 && need < 3) need += 32;
        while (need > 0) begin
            int piece;
            piece = (need <= 18) ? need : (need - 18 >= 3) ? 18 : need - 3;
            pend.push_back(make_sized_tlp(queue, piece));
            need -= piece;
        end
    endfunction

    task automatic next_flit_start();
        int unsigned built;
        built = flits_sent;
        while (flits_sent == built) @(posedge clk);
    endtask

    task automatic test_ordering();
        gen_mode = GEN_RANDOM;
        gen_max_len = 16;
        gen_queues = 12'h007 | 12'h1c0;
        partner_tlps_on = 1;
        cycles(1500);
        stop_mask = 12'h002;
        cycles(2000);
        stop_mask = 12'h004;
        cycles(1500);
        stop_mask = 12'h080;
        cycles(1500);
        stop_mask = '0;
        cycles(1500);

        // directed early group cases
        // The VC3 NP case runs four times in a row so that its test beat meets every entry of the
        // queue's barrier ring once.
        gen_mode = GEN_NONE;
        wait_delivered(4000);
        for (int i = 0; i < 4; i++) early_gap_case(3, CLS_NP);
        early_gap_case(1, CLS_CPL);
        shared_barrier_case(0, CLS_NP);
        shared_barrier_case(1, CLS_CPL);
        joined_barrier_case(0, CLS_NP);
        chunk_p_count_case();
    endtask

    // P COUNTS WITHIN ONE CHUNK
    // An NP or Cpl TLP waits only for the older P TLPs of its own VC. Two beats mix P TLPs of VC1
    // into VC0 traffic: after a VC1 P, an MRd and a Cpl of VC0 have no P to wait for and must leave,
    // and behind a VC0 P in the stopped P queue and two VC1 P, a Cpl of VC0 must not leave first.
    task automatic chunk_p_count_case();
        int   hold;
        tlp_c chunk[$];
        hold = 60;
        wait_delivered(2000);

        // VC1 P, VC0 NP, VC0 Cpl
        chunk.push_back(make_sized_tlp(3, 3));
        chunk.push_back(make_sized_tlp(1, 3));
        chunk.push_back(make_sized_tlp(2, 3));
        next_flit_start();
        foreach (chunk[i]) pend.push_back(chunk[i]);
        wait_placed(500);
        cycles(hold);
        if (chunk[1].rx_cycle != chunk[0].rx_cycle || chunk[2].rx_cycle != chunk[0].rx_cycle)
            fail($sformatf("bench: TLPs %0d to %0d not taken in one beat", chunk[0].seq, chunk[2].seq));
        for (int q = 1; q < 3; q++) begin
            if (expect_q[4'(q)].size() > 0)
                fail($sformatf("queue %0d: TLP %0d still waits %0d cycles after its beat, with no P of VC0 outstanding", q,
                               expect_q[4'(q)][0].seq, hold));
        end
        wait_delivered(2000);

        // VC0 P, VC1 P, VC1 P, VC0 Cpl with the VC0 P queue stopped
        chunk.delete();
        chunk.push_back(make_sized_tlp(0, 3));
        chunk.push_back(make_sized_tlp(3, 3));
        chunk.push_back(make_sized_tlp(3, 3));
        chunk.push_back(make_sized_tlp(2, 3));
        stop_mask = 12'h001;
        cycles(20);
        next_flit_start();
        foreach (chunk[i]) pend.push_back(chunk[i]);
        wait_placed(500);
        cycles(hold);
        for (int i = 1; i < 4; i++) begin
            if (chunk[i].rx_cycle != chunk[0].rx_cycle) fail($sformatf("bench: TLPs %0d to %0d not taken in one beat", chunk[0].seq, chunk[3].seq));
        end
        stop_mask = '0;
        wait_delivered(2000);
        cycles(20);
    endtask

    // EARLY GROUPS
    // Tops a queue up to 13 DWs into a line, so that the next TLP closes the line. The top-up comes in
    // two beats and is delivered before the case beat, so every case takes three barrier entries.
    task automatic top_up_in_two(int queue);
        int top_up;
        int piece;
        top_up = (13 - int'(queue_dws[queue] % 16) + 16) % 16;
        if (top_up < 6) top_up += 16;
        piece = (top_up - 3 <= 18) ? top_up - 3 : 18;
        pend.push_back(make_sized_tlp(queue, piece));
        wait_delivered(2000);
        cycles(10);
        pend.push_back(make_sized_tlp(queue, top_up - piece));
        wait_delivered(2000);
        cycles(10);
    endtask

    // One beat carries TLP a of the queue, two P TLPs of the VC and TLP b of the queue. The queue is
    // then released alone while the P queue stays stopped. No P is older than a, so its beat is due
    // exactly 5 cycles after the release, since a closes a line.
    task automatic early_gap_case(int vc, int cls);
        int   queue;
        int   hold;
        bit   one_beat;
        tlp_c chunk[4];
        queue = 3 * vc + cls;
        hold = 60;
        top_up_in_two(queue);

        // a, P, P, b in one beat, every queue stopped
        stop_mask = 12'hfff;
        cycles(20);
        for (int i = 0; i < 4; i++) begin
            chunk[i] = make_sized_tlp(i % 3 == 0 ? queue : 3 * vc, 3);
            pend.push_back(chunk[i]);
        end
        wait_placed(500);
        cycles(50);
        one_beat = chunk[3].complete;
        for (int i = 1; i < 4; i++) begin
            if (chunk[i].rx_cycle != chunk[0].rx_cycle) one_beat = 0;
        end
        if (!one_beat) fail($sformatf("bench: TLPs %0d to %0d not taken in one beat", chunk[0].seq, chunk[3].seq));

        // the queue alone, then its P queue too
        latency_seen[queue] = -1;
        stop_mask = 12'hfff & ~(12'd1 << queue);
        cycles(hold);
        if (latency_seen[queue] < 0)
            fail($sformatf("queue %0d: no beat in the %0d cycles after its eg_stop fell, with TLP %0d first and no older P of VC%0d outstanding",
                           queue, hold, chunk[0].seq, vc));
        else if (latency_seen[queue] != 5)
            fail($sformatf("queue %0d: TLP %0d leaves %0d cycles after its eg_stop fell, expected 5 with no older P of VC%0d outstanding; the P TLPs %0d and %0d after it in its beat were stopped for the first %0d",
                           queue, chunk[0].seq, latency_seen[queue], vc, chunk[1].seq, chunk[2].seq, hold));
        stop_mask = 12'hfff & ~(12'd1 << queue) & ~(12'd1 << (3 * vc));
        wait_delivered(2000);
        stop_mask = '0;
        cycles(20);
    endtask

    // TLPs a1 to a4 of the queue arrive in four beats with no P between them, then a P TLP of the VC
    // and a TLP e of the queue in a fifth, all while every queue is stopped. The queue is then released
    // alone with the P queue still stopped. Only e follows that P, so a1 to a4 must all leave, and
    // a1, which closes a line, exactly 5 cycles after the release.
    task automatic shared_barrier_case(int vc, int cls);
        int   queue;
        int   hold;
        tlp_c early[4];
        tlp_c p_tlp;
        tlp_c late;
        queue = 3 * vc + cls;
        hold = 60;
        top_up_in_two(queue);

        // one beat each, every queue stopped
        stop_mask = 12'hfff;
        cycles(20);
        for (int i = 0; i < 4; i++) begin
            early[i] = make_sized_tlp(queue, 3);
            pend.push_back(early[i]);
            wait_placed(500);
        end
        p_tlp = make_sized_tlp(3 * vc, 3);
        late = make_sized_tlp(queue, 3);
        pend.push_back(p_tlp);
        pend.push_back(late);
        wait_placed(500);
        cycles(50);
        if (!late.complete || p_tlp.rx_cycle != late.rx_cycle)
            fail($sformatf("bench: TLPs %0d and %0d not taken in one beat", p_tlp.seq, late.seq));
        for (int i = 1; i < 4; i++) begin
            if (early[i].rx_cycle == early[i - 1].rx_cycle)
                fail($sformatf("bench: TLPs %0d and %0d taken in one beat", early[i - 1].seq, early[i].seq));
        end

        // the queue alone, then its P queue too
        latency_seen[queue] = -1;
        stop_mask = 12'hfff & ~(12'd1 << queue);
        cycles(hold);
        if (latency_seen[queue] < 0)
            fail($sformatf("queue %0d: no beat in the %0d cycles after its eg_stop fell, with TLP %0d first and no older P of VC%0d outstanding",
                           queue, hold, early[0].seq, vc));
        else if (latency_seen[queue] != 5)
            fail($sformatf("queue %0d: TLP %0d leaves %0d cycles after its eg_stop fell, expected 5 with no older P of VC%0d outstanding",
                           queue, early[0].seq, latency_seen[queue], vc));
        if (expect_q[4'(queue)].size() != 1 || expect_q[4'(queue)][0] != late)
            fail($sformatf("queue %0d: %0d TLPs still waiting %0d cycles after its eg_stop fell, expected only TLP %0d, the one behind the stopped P TLP %0d",
                           queue, expect_q[4'(queue)].size(), hold, late.seq, p_tlp.seq));
        stop_mask = 12'hfff & ~(12'd1 << queue) & ~(12'd1 << (3 * vc));
        wait_delivered(2000);
        stop_mask = '0;
        cycles(20);
    endtask

    // Three TLPs of the queue arrive in three beats, the second and third each after a P TLP of the VC
    // in their beat, while only that P queue flows. With the P queue stopped too, one beat then brings
    // a, P and b of the queue and the next beat c. The first four beats fill the four barrier entries
    // of the queue, and c, with no P after b, joins the last one. Released alone, the queue must send
    // the first three and a, which no stopped P precedes, and hold b and c.
    task automatic joined_barrier_case(int vc, int cls);
        int   queue;
        int   hold;
        tlp_c a;
        tlp_c p_tlp;
        tlp_c b;
        tlp_c c;
        queue = 3 * vc + cls;
        hold = 60;

        // three entries, the P queue flowing
        stop_mask = 12'hfff & ~(12'd1 << (3 * vc));
        cycles(20);
        for (int i = 0; i < 3; i++) begin
            if (i > 0) pend.push_back(make_sized_tlp(3 * vc, 3));
            pend.push_back(make_sized_tlp(queue, 3));
            wait_placed(500);
        end
        wait_delivered(2000);

        // a, P, b in one beat and c in the next, every queue stopped
        stop_mask = 12'hfff;
        cycles(20);
        a = make_sized_tlp(queue, 3);
        p_tlp = make_sized_tlp(3 * vc, 3);
        b = make_sized_tlp(queue, 3);
        pend.push_back(a);
        pend.push_back(p_tlp);
        pend.push_back(b);
        wait_placed(500);
        c = make_sized_tlp(queue, 3);
        pend.push_back(c);
        wait_placed(500);
        cycles(50);
        if (!c.complete || a.rx_cycle != b.rx_cycle || p_tlp.rx_cycle != b.rx_cycle || c.rx_cycle == b.rx_cycle)
            fail($sformatf("bench: TLPs %0d, %0d and %0d not taken in one beat and TLP %0d not in a later one", a.seq,
                           p_tlp.seq, b.seq, c.seq));

        // the queue alone, then its P queue too
        stop_mask = 12'hfff & ~(12'd1 << queue);
        cycles(hold);
        if (expect_q[4'(queue)].size() != 2 || expect_q[4'(queue)][0] != b)
            fail($sformatf("queue %0d: %0d TLPs waiting %0d cycles after its eg_stop fell, expected TLPs %0d and %0d behind the stopped P TLP %0d; TLP %0d has no older P outstanding",
                           queue, expect_q[4'(queue)].size(), hold, b.seq, c.seq, p_tlp.seq, a.seq));
        stop_mask = 12'hfff & ~(12'd1 << queue) & ~(12'd1 << (3 * vc));
        wait_delivered(2000);
        stop_mask = '0;
        cycles(20);
    endtask

    // An NP and a Cpl case, each on its own VC
    task automatic test_younger_p();
        younger_p_case(0, CLS_NP, "np_stop_to_beat_cycles");
        younger_p_case(1, CLS_CPL, "cpl_stop_to_beat_cycles");
    endtask

    // An NP or Cpl TLP, a younger P of its VC and a later TLP of its queue arrive in one beat while
    // every queue is stopped. The NP or Cpl queue is then released alone and the P queue is held.
    // The first TLP has no older P outstanding, so its beat is due exactly 5 cycles after the
    // release (interface note, Latency), since the top-up makes it close a line.
    task automatic younger_p_case(int vc, int cls, string figure);
        int   queue;
        int   top_up;
        int   hold;
        int   waited;
        tlp_c first;
        tlp_c younger;
        tlp_c later;
        queue = 3 * vc + cls;
        hold = 400;
        gen_mode = GEN_NONE;
        partner_tlps_on = 1;

        // top-up to 13 DWs into a line
        top_up = (13 - int'(queue_dws[queue] % 16) + 16) % 16;
        if (top_up > 0 && top_up < 3) top_up += 16;
        if (top_up > 0) pend.push_back(make_sized_tlp(queue, top_up));
        wait_delivered(2000);

        // three TLPs in one beat, every queue stopped
        stop_mask = 12'hfff;
        cycles(20);
        first = make_sized_tlp(queue, 3);
        younger = make_sized_tlp(3 * vc, 3);
        later = make_sized_tlp(queue, 3);
        pend.push_back(first);
        pend.push_back(younger);
        pend.push_back(later);
        wait_placed(500);
        cycles(50);
        if (!later.complete || first.rx_cycle != younger.rx_cycle || later.rx_cycle != younger.rx_cycle)
            fail($sformatf("bench: TLPs %0d, %0d and %0d not taken in one beat", first.seq, younger.seq, later.seq));

        // release the NP or Cpl queue alone, then the P queue after the hold
        latency_seen[queue] = -1;
        stop_mask = 12'hfff & ~(12'd1 << queue);
        cycles(hold);
        stop_mask = 12'hfff & ~(12'd1 << queue) & ~(12'd1 << (3 * vc));
        wait_delivered(2000);
        waited = latency_seen[queue];
        $display("FIGURE %s %0d", figure, waited);
        if (waited < 0)
            fail($sformatf("queue %0d: no beat after its eg_stop fell", queue));
        else if (waited != 5)
            fail($sformatf("queue %0d: TLP %0d leaves %0d cycles after its eg_stop fell, expected 5 with no older P of VC%0d outstanding; the younger P TLP %0d of its beat was stopped for the first %0d",
                           queue, first.seq, waited, vc, younger.seq, hold));
        stop_mask = '0;
        cycles(20);
    endtask

    task automatic test_ohc_ts();
        gen_mode = GEN_OHC;
        gen_list = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};
        gen_budget = 1024;
        partner_tlps_on = 1;
        while (gen_budget != 0 || pend.size() > 0) @(posedge clk);

        // Length 0 is 1,024 DWs and 256 data credits, with the largest header too
        gen_mode = GEN_NONE;
        pend.push_back(make_tlp(0, 8'h40, 0, 0, 0));
        pend.push_back(make_tlp(5, 8'h4a, 0, 0, 0));
        pend.push_back(make_tlp(9, 8'h60, 31, 7, 0));
        pend.push_back(make_tlp(2, 8'h4a, 31, 7, 0));
        wait_delivered(8000);

        dedicated_header_case();
        fourth_start_room_case();
    endtask

    // ROOM LEFT AT THE FOURTH START
    // Pool 3 (VC1 P) takes 37 data credits, paid for with 9 shared P headers. A flit's first chunk
    // ends with a TLP of pool 3 at its fourth start that leaves 33 data credits, and the next chunk
    // opens with one of the pool that needs 2, so the partner charges both to pool 3. The second
    // sees the room that the first left only through the hand-over between the two sets, and a
    // block that went shared for it would move two pools, which the end of the run reports.
    task automatic fourth_start_room_case();
        tlp_c chunk[$];
        int   n;
        gen_mode = GEN_NONE;
        nb_on = 0;
        wait_delivered(3000);
        apb_write(ADDR_DED + 12, (37 << 16) | 2);
        apb_write(ADDR_SHARED, (RESET_SHARED[0] & 32'h0fff_0000) | (SHARED_H_DED2 - 9));
        core_reset_cycle(20);
        if (core_d[3] != 37) fail("bench: 37 data credits of pool 3 not loaded");
        wait_until_init(3000);

        chunk.push_back(make_sized_tlp(7, 3));
        chunk.push_back(make_sized_tlp(8, 3));
        chunk.push_back(make_sized_tlp(10, 3));
        chunk.push_back(make_tlp(3, 8'h40, 0, 0, 16));
        chunk.push_back(make_tlp(3, 8'h40, 0, 0, 8));
        n = 0;
        while (!partner_all_free(3) && n < 4 * core_timer) begin
            @(posedge clk);
            n++;
        end
        wait_partner_room(chunk, 4 * core_timer);
        next_flit_start();
        foreach (chunk[i]) pend.push_back(chunk[i]);
        wait_delivered(2000);
        if (chunk[3].pool != 3 || chunk[4].pool != 3)
            fail($sformatf("bench: TLPs %0d and %0d charged to pools %0d and %0d, expected 3", chunk[3].seq, chunk[4].seq,
                           chunk[3].pool, chunk[4].pool));
        cycles(core_timer + 200);
    endtask

    // DEDICATED HEADER LIMITS
    // The header field takes 1 or 2, and a write of any other value ends with pslverr and changes
    // nothing. Every pool then takes 2, the largest, and the shared pools 114 headers and their
    // reset data credits, so that the advertised credits fit 29,696 bytes.
    task automatic dedicated_header_case();
        int refused[4] = '{0, 3, 127, 255};
        int rdata;
        int kept;
        bit error;
        gen_mode = GEN_NONE;
        gen_budget = -1;
        nb_on = 0;
        wait_delivered(3000);
        foreach (refused[i]) begin
            kept = apb_ded[i];
            apb_access(1, ADDR_DED + 4 * i, (set_ded_d[i] << 16) | refused[i], rdata, error);
            if (!error) fail($sformatf("DED_CREDITS write with header %0d ended without pslverr", refused[i]));
            apb_ded[i] = kept;
            apb_expect(ADDR_DED + 4 * i, (set_ded_d[i] << 16) | set_ded_h[i], "DED_CREDITS after a refused header");
        end
        for (int p = 0; p < 12; p++) apb_write(ADDR_DED + 4 * p, (set_ded_d[p] << 16) | 2);
        for (int c = 0; c < 3; c++) apb_write(ADDR_SHARED + 4 * c, (RESET_SHARED[c] & 32'h0fff_0000) | SHARED_H_DED2);
        core_reset_cycle(20);
        if (core_h[0] != 2 || core_h[12] != SHARED_H_DED2) fail("bench: dedicated header limits of 2 not loaded");
        wait_until_init(3000);

        // minimum TLPs on every queue with queues stopped at random, then random sizes
        nb_on = 1;
        gen_mode = GEN_MIN;
        gen_queues = 12'hfff;
        partner_tlps_on = 1;
        eg_ready_pct = 70;
        stop_random_pct = 3;
        cycles(1500);
        gen_mode = GEN_RANDOM;
        gen_max_len = 16;
        cycles(1500);
        eg_ready_pct = 100;
        stop_random_pct = 0;
        stop_mask = '0;
    endtask

    task automatic core_reset_cycle(int hold);
        if (!scoreboard_off) apb_expect(ADDR_RX_ERRORS, 0, "RX_ERRORS before a core reset");
        core_reset_req = 1;
        cycles(hold);
        core_reset_req = 0;
        cycles(2);
    endtask

    // One TLP at a time on one queue, each sent once the last has left, over several pairs. The
    // egress stays in the queue's tail pair while the pair fills and closes.
    task automatic trickle_case(int queue, int count);
        int sizes[5] = '{5, 7, 11, 3, 18};
        int start_dws;
        gen_mode = GEN_NONE;
        partner_tlps_on = 1;
        stop_mask = '0;
        wait_delivered(3000);
        start_dws = queue_dws[queue];
        for (int i = 0; i < count; i++) begin
            pend.push_back(make_sized_tlp(queue, sizes[i % 5]));
            wait_delivered(500);
            cycles(rand_below(12));
        end
        if ((queue_dws[queue] - start_dws) / 32 < 3)
            fail($sformatf("bench: queue %0d crossed fewer than 3 pair boundaries in its trickle", queue));
    endtask

    // RESET AT EVERY PHASE
    // rst_n falls in mid-traffic at sixteen phases of the clk period, with rx_valid and dllp_ready
    // high at every edge of the reset. Odd trials hold dllp_ready low from 30 cycles before the
    // fall up to edge 2, so that a DLLP waits on the port at edge 3. The neighbour presents sets up
    // to the fall, so that edge 3 answers one, and stops until initialisation is complete, because
    // a received TLP completes the partner's initialisation at a cycle that is not specified.
    task automatic reset_phase_trials();
        gen_mode = GEN_RANDOM;
        gen_max_len = 20;
        gen_queues = 12'hfff;
        partner_tlps_on = 1;
        nb_count = 4;
        eg_ready_pct = 70;
        for (int trial = 0; trial < 16; trial++) begin
            nb_on = 1;
            cycles(250);
            apb_expect(ADDR_RX_ERRORS, 0, "RX_ERRORS before a core reset");
            if (trial % 2 == 1) dllp_mode = 1;
            reset_dllp_ready = (trial % 2 == 1) ? 2 : 1;
            cycles(30);
            reset_rx_busy = 1;
            @(posedge clk);
            #(period_ns * (real'(trial) + 0.5) / 16.0);
            core_reset_req = 1;
            rst_n = 1'b0;
            rst_edges_seen = 0;
            async_fall = 1;
            cycles(1);
            nb_on = 0;
            cycles(19);
            dllp_mode = 0;
            reset_dllp_ready = 0;
            reset_rx_busy = 0;
            core_reset_req = 0;
            cycles(2);
            wait_until_init(3000);
        end
        nb_count = 0;
        nb_on = 1;
        eg_ready_pct = 100;
    endtask

    // VCS STARTED ONE BY ONE
    // After a core reset the partner initialises VC0 alone, as PCIe requires at DL_Init, so VC0
    // must complete on both sides and carry traffic both ways while no other VC starts. VC1 then
    // starts in the same way under VC0 traffic. VC2 and VC3 start with InitFC1 for their P pool
    // (VC2) or their P and NP pools (VC3) only and then send InitFC2 for all three, so the gate
    // takes the other values from InitFC2.
    task automatic vc_start_case();
        nb_on = 0;
        gen_mode = GEN_NONE;
        wait_delivered(3000);
        tx_vc_on = 4'b0001;
        core_reset_cycle(20);
        wait_until_init(3000);

        // VC0 alone, both ways
        neighbour_vcs(4'b0001);
        gen_mode = GEN_RANDOM;
        gen_max_len = 16;
        gen_queues = 12'h007;
        partner_tlps_on = 1;
        nb_on = 1;
        cycles(1500);
        if (tx_grants[0] == 0 || eg_tlps[0] == 0)
            fail($sformatf("VC0 alone: %0d grants and %0d TLPs at the egress", tx_grants[0], eg_tlps[0]));
        if (our_kind[0] != 3) fail("VC0 alone: no UpdateFC of a VC0 pool");
        for (int v = 1; v < 4; v++) begin
            if (our_kind[v] != 0) fail($sformatf("VC0 alone: VC%0d started without a partner InitFC", v));
        end
        apb_expect(ADDR_CORE_STAT, 32'h11, "CORE_STATUS with VC0 alone");

        // a VC1 candidate is refused behind a granted VC0 candidate
        neighbour_vcs(4'b0001);
        nb_script_on = 1;
        nb_script.push_back(new_cand(0, 0, 1));
        nb_script.push_back(new_cand(1, 0, 0));
        script_idle(5);
        while (nb_script.size() > 0) @(posedge clk);
        nb_script_on = 0;

        // VC1 under VC0 traffic
        nb_on = 1;
        tx_vc_on[1] = 1'b1;
        wait_until_init(3000);
        neighbour_vcs(4'b0011);
        gen_queues = 12'h03f;
        nb_on = 1;
        cycles(1000);
        apb_expect(ADDR_CORE_STAT, 32'h31, "CORE_STATUS with VC0 and VC1");

        // VC2 and VC3 with InitFC1 for some pools only
        tx_init1_pools[2] = 1;
        tx_init1_pools[3] = 2;
        tx_vc_on[3:2] = 2'b11;
        wait_until_init(3000);
        neighbour_vcs(4'b1111);
        gen_queues = 12'hfff;
        nb_on = 1;
        cycles(1500);
        if (tx_grants[2] == 0 || tx_grants[3] == 0)
            fail($sformatf("no grant on VC2 (%0d) or VC3 (%0d) after InitFC2 gave their values", tx_grants[2], tx_grants[3]));
        apb_expect(ADDR_CORE_STAT, 32'hf1, "CORE_STATUS after VC2 and VC3 started");
        tx_init1_pools = '{3, 3, 3, 3};
    endtask

    // Candidates from here on are of these VCs only
    task automatic neighbour_vcs(logic [3:0] vcs);
        nb_on = 0;
        cycles(8);
        cands.delete();
        nb_next = 0;
        nb_vcs = vcs;
    endtask

    task automatic test_core_reset();
        int rdata;
        // trickles from the first core release, whose link entries are unknown
        trickle_case(0, 16);
        trickle_case(7, 16);

        // reset alone in mid-traffic, then again with the partner's InitFC2 lost on two VCs
        gen_mode = GEN_RANDOM;
        gen_max_len = 20;
        gen_queues = 12'hfff;
        partner_tlps_on = 1;
        nb_on = 1;
        cycles(1500);
        nb_on = 0;
        core_reset_cycle(40);
        wait_until_init(3000);

        // the same trickles over link entries left by the traffic before the reset
        pend.delete();
        trickle_case(0, 16);
        trickle_case(7, 16);
        gen_mode = GEN_RANDOM;
        nb_on = 1;
        cycles(1500);

        reset_phase_trials();

        // InitFC2 of VC 2 and 3 lost: VC 2 completes on a TLP, VC 3 on an UpdateFC
        nb_on = 0;
        partner_tlps_on = 0;
        cycles(100);
        tx_lost_init2 = 4'b1100;
        core_reset_cycle(20);
        while (!(partner_tx_done() && p_vc_ready(2))) @(posedge clk);
        if (gate[0].done[2] || gate[0].done[3]) fail("bench: lost InitFC2 still completed");
        gen_mode = GEN_NONE;
        partner_tlps_on = 1;
        pend.push_back(make_tlp(6, 8'h40, 0, 0, 2));
        pd_script.push_back(make_dllp(FC_UPDATE, 9, tx_init_h[9], tx_init_d[9]));
        cycles(200);
        tx_lost_init2 = '0;
        if (!(gate[0].done[2] && gate[0].done[3])) fail("bench: VC 2 and 3 not completed in the reference");
        apb_expect(ADDR_CORE_STAT, 32'hf1, "CORE_STATUS after the lost InitFC2");
        nb_on = 1;
        gen_mode = GEN_RANDOM;
        cycles(1500);

        vc_start_case();

        // receive errors, cleared by writing 1; the stream is undefined until the next core reset
        nb_on = 0;
        drain(20000);
        scoreboard_off = 1;
        bad_beat = 1;
        cycles(40);
        apb_read(ADDR_RX_ERRORS, rdata);
        if (rdata[0] !== 1'b1) fail($sformatf("RX_ERRORS %08h after a beat out of sequence", rdata));
        apb_write(ADDR_RX_ERRORS, 1);
        apb_read(ADDR_RX_ERRORS, rdata);
        if (rdata[0] !== 1'b0) fail($sformatf("RX_ERRORS %08h after writing 1 to bit 0", rdata));
        nop_mode = 1;
        cycles(300);
        nop_mode = 0;
        apb_read(ADDR_RX_ERRORS, rdata);
        if (rdata[1] !== 1'b1) fail($sformatf("RX_ERRORS %08h after single NOPs between TLPs", rdata));
        apb_write(ADDR_RX_ERRORS, 2);
        core_reset_cycle(20);
        wait_until_init(3000);
        apb_expect(ADDR_RX_ERRORS, 0, "RX_ERRORS after the core reset");
        partner_tlps_on = 1;
        nb_on = 1;
        cycles(1000);
    endtask

    // APB RESET AT EVERY PHASE
    // Back-to-back reads run while presetn falls at one of sixteen phases of the pclk period. In
    // even trials edge 2 after the fall is a setup edge, so the access phase falls on edge 3. The
    // access waiting in the reset keeps its access phase up to edge 7 and is then dropped.
    task automatic apb_reset_trial(int trial);
        int addresses[4] = '{ADDR_ID, ADDR_STATUS, ADDR_TC_MAP, ADDR_DED};
        int lead;
        bit ended;
        lead = trial % 2;
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'(addresses[trial % 4]);
        fork
            begin
                @(posedge pclk);
                repeat (lead) @(posedge pclk);
                #((real'(trial) + 0.5) * 10.0 / 16.0);
                presetn = 1'b0;
                apb_known = 0;
            end
            begin
                for (int n = 0; n < lead + 8; n++) begin
                    #4.0;
                    ended = apb_penable && apb_pready === 1'b1;
                    @(negedge pclk);
                    if (!apb_penable) apb_penable = 1'b1;
                    else if (ended) apb_penable = 1'b0;
                end
                apb_psel = 1'b0;
                apb_penable = 1'b0;
            end
        join
        repeat (2) @(negedge pclk);
        presetn = 1'b1;
        apb_reset_copy();
        apb_expect(ADDR_ID, 32'h5342_4643, $sformatf("ID in the first cycle after APB reset trial %0d", trial), 1);
    endtask

    task automatic test_apb_reset();
        int          rdata;
        int unsigned fall_edge;
        gen_mode = GEN_RANDOM;
        gen_max_len = 16;
        gen_queues = 12'hfff;
        partner_tlps_on = 1;
        nb_on = 1;
        cycles(1000);

        // APB reset alone: the core keeps its loaded map and credits
        @(negedge pclk);
        presetn = 1'b0;
        apb_known = 0;
        repeat (3) @(negedge pclk);
        presetn = 1'b1;
        apb_expect(ADDR_ID, 32'h5342_4643, "ID in the first cycle after the APB reset", 1);
        check_reset_values("after the APB reset");
        cycles(1500);
        for (int trial = 0; trial < 16; trial++) begin
            apb_reset_trial(trial);
            cycles(100);
        end
        check_reset_values("after the APB resets at every phase");
        program_config();

        // core register access during the core reset, and in the first pclk cycle after it ends
        nb_on = 0;
        cycles(50);
        core_reset_req = 1;
        cycles(20);
        apb_expect_error(0, ADDR_RX_COUNT, "read of RX_TLP_COUNT in core reset");
        apb_expect_error(1, ADDR_RX_COUNT, "write of RX_TLP_COUNT in core reset");
        apb_read(ADDR_STATUS, rdata);
        if (rdata[0] !== 1'b1 || rdata[1] !== 1'b0) fail($sformatf("STATUS %08h in core reset", rdata));
        @(negedge pclk);
        core_reset_req = 0;
        apb_expect_error(0, ADDR_CORE_STAT, "read of CORE_STATUS in the first cycle after core reset", 1);
        wait_until_init(3000);
        apb_read(ADDR_STATUS, rdata);
        if (rdata[1:0] !== 2'b10) fail($sformatf("STATUS %08h after the core loaded its configuration", rdata));
        nb_on = 1;
        cycles(1500);

        // configuration writes from the first pclk cycle after the release on, one of them meeting the
        // snapshot; they shrink credits only, so every combination fits the buffer
        nb_on = 0;
        cycles(50);
        core_reset_req = 1;
        cycles(20);
        @(negedge pclk);
        core_reset_req = 0;
        for (int i = 0; i < 6; i++) begin
            apb_write(ADDR_DED + 4 * (4 + i), (1 << 16) | 1, i == 0);
            if (apb_waits > 0) $display("INFO write %0d after the core release waited %0d pclk cycles", i, apb_waits);
        end
        if (!load_wait_seen) fail("no configuration write met the snapshot");
        wait_until_init(3000);
        for (int i = 0; i < 6; i++)
            apb_expect(ADDR_DED + 4 * (4 + i), (1 << 16) | 1, "DED_CREDITS after a write during the load");
        nb_on = 1;
        cycles(1000);
        nb_on = 0;
        cycles(50);
        core_reset_cycle(20);
        if (core_d[9] != 1) fail("bench: new credits not loaded");
        wait_until_init(3000);
        nb_on = 1;
        cycles(1000);

        // APB reset during the configuration load. The core is released just after a rising edge of
        // pclk, so cfg_req is up before the next one, and presetn falls two pclk edges later, within
        // the three pclk cycles in which cfg_ack is high. The core must load the frozen words.
        nb_on = 0;
        cycles(50);
        core_reset_req = 1;
        cycles(20);
        @(posedge pclk);
        core_reset_req = 0;
        repeat (2) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b0;
        fall_edge = pclk_edges;
        repeat (3) @(negedge pclk);
        presetn = 1'b1;
        apb_reset_copy();

        // A configuration access waits for the deferred restore and ends by edge 8 after the fall
        apb_expect(ADDR_TC_MAP, 0, "TC_MAP right after an APB reset during the configuration load", 1);
        $display("FIGURE restore_wait_end_edge %0d", apb_end_edge - fall_edge);
        if (apb_end_edge - fall_edge > 8)
            fail($sformatf("configuration read after an APB reset during the load ended at edge %0d after presetn fell, not by edge 8",
                           apb_end_edge - fall_edge));
        wait_until_init(3000);
        check_reset_values("after an APB reset during the configuration load");
        nb_on = 1;
        cycles(1000);

        // the restored credits reach the core at the next core reset
        apb_write(ADDR_TC_MAP, set_tc_map);
        nb_on = 0;
        cycles(50);
        core_reset_cycle(20);
        if (core_h[13] != (RESET_SHARED[1] & 255)) fail("bench: restored credits not loaded");
        wait_until_init(3000);
        nb_on = 1;
        cycles(1000);

        core_release_in_apb_reset();
    endtask

    // A core reset that ends inside an APB reset, then reads of every configuration register from
    // the first pclk cycle after presetn rises. The core loads the restored values at some time
    // that the documents leave open, and configuration reads may be held until it has.
    task automatic core_release_in_apb_reset();
        int          rdata;
        int          hold;
        int unsigned rise_edge;
        nb_on = 0;
        partner_tlps_on = 0;
        cycles(50);
        core_reset_req = 1;
        cycles(20);
        @(negedge pclk);
        presetn = 1'b0;
        apb_reset_copy();
        repeat (2) @(negedge pclk);
        core_reset_req = 0;
        repeat (3) @(negedge pclk);
        presetn = 1'b1;
        rise_edge = pclk_edges;
        hold = 0;
        apb_expect(ADDR_TC_MAP, 0, "TC_MAP in the first cycle after an APB reset that a core release met", 1);
        if (apb_end_edge - rise_edge > 4)
            fail($sformatf("access in the first pclk cycle after presetn rose ended at edge %0d after the rise, not by edge 4",
                           apb_end_edge - rise_edge));
        if (apb_waits > hold) hold = apb_waits;
        for (int p = 0; p < 12; p++) begin
            apb_expect(ADDR_DED + 4 * p, apb_ded[p], "DED_CREDITS after an APB reset that a core release met");
            if (apb_waits > hold) hold = apb_waits;
        end
        $display("FIGURE config_read_hold_pclk %0d", hold);
        wait_until_init(3000);
        if (core_h[13] != (RESET_SHARED[1] & 255) || core_tc_map != 0) fail("bench: reset values not loaded");

        // the TC map again, so that traffic uses every VC
        apb_write(ADDR_TC_MAP, set_tc_map);
        core_reset_cycle(20);
        wait_until_init(3000);
        partner_tlps_on = 1;
        nb_on = 1;
        cycles(500);
    endtask

    // VC2 P room, as the reference has it with nothing in flight
    function automatic int vc2_p_room();
        return (gate[0].ded_lim_d[6] - gate[0].ded_use_d[6]) & 4095;
    endfunction

    task automatic settle_returns();
        bit pending;
        tx_ret_hold = 0;
        do begin
            cycles(8);
            pending = tr_time.size() > 0;
            for (int p = 0; p < 15; p++) begin
                pending |= (tx_pend_h[p] != 0 && tx_init_h[p] != 0) || (tx_pend_d[p] != 0 && tx_init_d[p] != 0);
            end
        end while (pending);
        cycles(40);
        tx_ret_hold = 1;
    endtask

    task automatic drain_vc2_p(int target);
        while (vc2_p_room() > target) begin
            nb_script.push_back(new_cand(2, 0, (vc2_p_room() - target > 400) ? 400 : vc2_p_room() - target));
            script_idle(5);
            while (nb_script.size() > 0) @(posedge clk);
        end
    endtask

    // One candidate that fits VC2 P exactly, or misses by one credit, presented behind two header-only
    // candidates of the same pool at a given offset from an UpdateFC that repeats the current limit.
    // The offsets cover the set that meets the UpdateFC in the cycle after it is taken.
    task automatic refresh_room_case(int offset, int over);
        int room;
        room = vc2_p_room();
        pd_script.push_back(make_dllp(FC_UPDATE, 6, (tx_init_h[6] + tx_ret_h[6]) & 255, gate[0].ded_lim_d[6]));
        while (pd_script.size() > 0) @(posedge clk);
        script_idle(offset);
        nb_script.push_back(new_cand(2, 0, 0));
        nb_script.push_back(new_cand(2, 0, 0));
        nb_script.push_back(new_cand(2, 0, room + over));
        script_idle(6);
        while (nb_script.size() > 0) @(posedge clk);
    endtask

    // HEADER CREDITS AT THE FIELD'S PLACE
    // VC3 NP and Cpl have 60 header credits, sent in HdrFC with the scale fields at 01 for NP (and
    // shared NP) and at 00 for Cpl. With every credit back, 16 sets of four header-only candidates
    // of the pool must get exactly the 60 dedicated and the shared headers of the class.
    task automatic header_credit_case(int pool);
        int unsigned granted;
        nb_on = 0;
        nb_script_on = 1;
        settle_returns();
        granted = tx_grants[pool / 3];
        for (int i = 0; i < 64; i++) nb_script.push_back(new_cand(pool / 3, pool % 3, 0));
        script_idle(6);
        while (nb_script.size() > 0) @(posedge clk);
        granted = tx_grants[pool / 3] - granted;
        if (granted != tx_init_h[pool] + tx_init_h[12 + pool % 3])
            fail($sformatf("pool %0d: %0d of 64 header-only candidates granted, expected %0d (HdrFC %0d with scale %0d, and %0d shared)",
                           pool, granted, tx_init_h[pool] + tx_init_h[12 + pool % 3], tx_init_h[pool], tx_scale[pool],
                           tx_init_h[12 + pool % 3]));
        tx_ret_hold = 0;
        nb_script_on = 0;
    endtask

    task automatic test_tx_gate();
        // set R5 of the review is in the script; credits then run out and trickle back
        cycles(40);
        nb_script_on = 1;
        nb_script.push_back(new_cand(0, 0, 6));
        nb_script.push_back(new_cand(0, 0, 4));
        nb_script.push_back(new_cand(0, 0, 2));
        script_idle(5);
        nb_script.push_back(new_cand(0, 0, 4));
        script_idle(4);
        nb_script.push_back(new_cand(0, 0, 1));
        script_idle(5);
        while (nb_script.size() > 0) @(posedge clk);
        nb_script_on = 0;
        cycles(10);
        if (!gate_match[0]) fail("directed set R5 mismatched");

        // refusal at each position
        for (int k = 0; k < 4; k++) begin
            nb_script_on = 1;
            for (int i = 0; i < k; i++) nb_script.push_back(new_cand(1, 1, 0));
            nb_script.push_back(new_cand(1, 2, 300));
            script_idle(5);
            while (nb_script.size() > 0) @(posedge clk);
        end
        nb_script_on = 0;

        // candidates every cycle with credits running out
        nb_on = 1;
        nb_count = 4;
        nb_data_max = 8;
        tx_ret_hold = 1;
        cycles(300);
        tx_ret_hold = 0;
        tx_ret_delay = 60;
        nb_count = 0;
        nb_type3_pct = 5;
        cycles(2500);
        nb_count = 1;
        cycles(1000);

        // full sets of P on VC0 and VC1, where later candidates share the pool of earlier ones
        nb_vcs = 4'b0011;
        nb_classes = 3'b001;
        nb_type3_pct = 0;
        nb_count = 4;
        nb_data_max = 4;
        cycles(1000);
        nb_classes = 3'b111;

        // VC2 P with 1500 data credits and large candidates, so that its room runs through every bit
        nb_vcs = 4'b0100;
        nb_type3_pct = 0;
        nb_count = 0;
        nb_data_max = 400;
        cycles(1500);

        // full sets on the NP and Cpl pools of VC2, 1,024 data credits each
        nb_classes = 3'b110;
        nb_count = 4;
        nb_data_max = 300;
        cycles(800);
        nb_classes = 3'b111;

        // UpdateFC that returns nothing, against a candidate at the edge of its room
        nb_on = 0;
        nb_script_on = 1;
        settle_returns();
        drain_vc2_p(300);
        for (int offset = 0; offset < 6; offset++) refresh_room_case(offset, 1);
        for (int offset = 0; offset < 6; offset++) begin
            settle_returns();
            drain_vc2_p(300);
            refresh_room_case(offset, 0);
        end
        tx_ret_hold = 0;
        nb_script_on = 0;

        header_credit_case(10);
        header_credit_case(11);

        for (int i = 0; i < 4; i++) begin
            if (refusals_at[i] == 0) fail($sformatf("no refusal at candidate %0d", i));
        end
        if (update_set_cycles == 0) fail("no set granted in the cycle of an UpdateFC");
    endtask

    task automatic test_registers();
        int lat;
        int pool;
        int waited;
        int threshold_queues[3] = '{3, 6, 9};
        // egress latency: one queue released while the others are stopped or empty
        stop_mask = 12'hfff;
        gen_mode = GEN_NONE;
        partner_tlps_on = 1;
        for (int i = 0; i < 4; i++) pend.push_back(make_tlp(3, 8'h40, 0, 0, 8));
        cycles(200);
        for (int q = 0; q < 12; q++) latency_seen[q] = -1;
        stop_mask = 12'hff7;
        cycles(30);
        lat = latency_seen[3];
        $display("FIGURE egress_stop_to_beat_cycles %0d", lat);
        $display("FIGURE egress_latency_cycles %0d", lat - 1);
        if (lat != 5) fail($sformatf("first beat %0d cycles after eg_stop fell, expected 5", lat));
        stop_mask = '0;
        cycles(100);

        // registers
        apb_expect(ADDR_ID, 32'h5342_4643, "ID");
        apb_write(ADDR_TC_MAP, 32'hffff_ffff);
        apb_expect(ADDR_TC_MAP, 32'h0000_ffff, "TC_MAP reserved bits");
        apb_write(ADDR_TC_MAP, set_tc_map);
        apb_write(ADDR_DED + 8, 32'hffff_ff02);
        apb_expect(ADDR_DED + 8, 32'h0fff_0002, "DED_CREDITS reserved bits");
        apb_write(ADDR_DED + 8, (set_ded_d[2] << 16) | set_ded_h[2]);
        apb_write(ADDR_TIMER, 32'hffff_ffff);
        apb_expect(ADDR_TIMER, 32'h0000_ffff, "UPDATE_TIMER reserved bits");
        apb_write(ADDR_TIMER, set_timer);
        apb_write(ADDR_THRESHOLD, 32'hffff_ffff);
        apb_expect(ADDR_THRESHOLD, 32'h0fff_00ff, "UPDATE_THRESHOLD reserved bits");
        apb_write(ADDR_THRESHOLD, (set_thr_d << 16) | set_thr_h);
        apb_expect(ADDR_THRESHOLD, apb_threshold, "UPDATE_THRESHOLD");
        apb_expect(ADDR_SHARED + 8, (set_sh_d[2] << 16) | set_sh_h[2], "SHARED_CREDITS[2]");
        apb_expect(ADDR_STATUS, 32'h2, "STATUS");
        apb_expect_error(0, 12'h008, "unmapped APB address");
        apb_expect_error(1, 12'h1fc, "unmapped core address");
        check_counters();

        // counters take a written value and count on from it
        apb_write(ADDR_RX_COUNT + 4, 32'hffff_fff0);
        rx_tlps[1] = 32'hffff_fff0;
        apb_write(ADDR_EG_COUNT + 8, 32'h1234_0000);
        eg_tlps[2] = 32'h1234_0000;
        apb_write(ADDR_TX_COUNT, 32'h0000_0100);
        tx_grants[0] = 32'h100;
        apb_write(ADDR_DLLP_COUNT, 32'h0007_0009);
        fc_rx_count = 7;
        our_dllps = 9;
        gen_mode = GEN_RANDOM;
        gen_max_len = 16;
        gen_queues = 12'hfff;
        nb_on = 1;
        cycles(2000);

        // UpdateFC by timer and by the data threshold, on the dedicated P pool of VC0
        gen_mode = GEN_NONE;
        nb_on = 0;
        wait_delivered(2 * timer_round() + DLLP_DELAY + RX_TO_RELEASE);
        wait_advertised(4 * core_timer);
        returned_after(make_tlp(0, 8'h40, 0, 0, 1), pool, waited);
        cycles(DLLP_DELAY + 20);
        returned_after(make_tlp(0, 8'h40, 0, 0, 1), pool, waited);
        $display("INFO 1 H 1 D returned to pool %0d, advertised %0d cycles after its last UpdateFC", pool, waited);
        if (waited < core_timer - 8)
            fail($sformatf("pool %0d: credits below both thresholds advertised %0d cycles after its last UpdateFC", pool, waited));

        // The dedicated P pool holds fewer data credits than the threshold, so a TLP at the threshold
        // is charged to the shared P pool. Its first return restarts that pool's timer.
        cycles(DLLP_DELAY + 20);
        returned_after(make_tlp(0, 8'h40, 0, 0, 4 * core_thr_d), pool, waited);
        cycles(DLLP_DELAY + 20);
        returned_after(make_tlp(0, 8'h40, 0, 0, 4 * core_thr_d), pool, waited);
        $display("INFO 1 H %0d D returned to pool %0d, advertised %0d cycles after its last UpdateFC", core_thr_d, pool, waited);
        if (waited >= core_timer - 8)
            fail($sformatf("pool %0d: %0d data credits advertised only after the timer (%0d cycles)", pool, core_thr_d, waited));

        // DLLP slots while threshold-due pools wait
        // A core reset takes a header threshold of 2 and two dedicated NP headers on VC1. With
        // dllp_ready low, five dedicated pools then pass the data threshold, pool 4 the header
        // threshold, and pools 1 and 7 hold one header each past their timers. The first pool to
        // fall due is already in the DLLP register, so the timer-due pools must take one of the
        // four DLLPs after it. Pool 4 then gets nothing more, so it must stay quiet.
        apb_write(ADDR_THRESHOLD, (((set_ded_d[0] < set_thr_d) ? set_ded_d[0] : set_thr_d) << 16) | 2);
        apb_write(ADDR_DED + 16, (set_ded_d[4] << 16) | 2);
        core_reset_cycle(20);
        wait_until_init(3000);
        cycles(200);
        dllp_mode = 1;
        pend.push_back(make_tlp(0, 8'h40, 0, 0, 4 * core_thr_d));
        wait_delivered(2000);
        foreach (threshold_queues[i]) pend.push_back(make_tlp(threshold_queues[i], 8'h40, 0, 0, 4 * core_thr_d));
        pend.push_back(make_tlp(2, 8'h4a, 0, 0, 4 * core_thr_d));
        for (int i = 0; i < core_thr_h; i++) pend.push_back(make_tlp(4, 8'h03, 0, 0, 1));
        pend.push_back(make_tlp(1, 8'h03, 0, 0, 1));
        pend.push_back(make_tlp(7, 8'h03, 0, 0, 1));
        wait_delivered(2000);
        cycles(core_timer + core_timer / 8 + 16);
        slot_timer.delete();
        slot_record = 1;
        dllp_mode = 0;
        for (int n = 0; n < 200 && slot_timer.size() < 8; n++) @(posedge clk);
        slot_record = 0;
        $display("INFO DLLPs after the slot opened, 1 where due only by the timer: %p", slot_timer);
        if (slot_timer.size() < 5) fail($sformatf("%0d UpdateFC DLLPs in 200 cycles after the slot opened", slot_timer.size()));
        else if (!(slot_timer[1] || slot_timer[2] || slot_timer[3] || slot_timer[4]))
            fail("a timer-due pool waited for more than three threshold-due ones");
        cycles(DLLP_DELAY + 200);

        two_dedicated_case();
    endtask

    // TWO DEDICATED TLPS OF ONE POOL IN ONE CHUNK
    // A core reset gives VC2 Cpl two dedicated headers, and VC1 NP gets its single header back so
    // that the advertised credits still fit the buffer. One chunk then carries two CplD TLPs of the
    // pool back to back, 2 data credits each, which the partner charges to the pool and fill it.
    // Both must come back to the pool when they leave, 2 H 4 D in its UpdateFC DLLPs and nothing in
    // those of the shared Cpl pool.
    task automatic two_dedicated_case();
        tlp_c        chunk[2];
        int unsigned start_h[15];
        int unsigned start_d[15];
        apb_write(ADDR_DED + 16, (set_ded_d[4] << 16) | set_ded_h[4]);
        apb_write(ADDR_DED + 32, (set_ded_d[8] << 16) | 2);
        core_reset_cycle(20);
        if (core_h[8] != 2 || core_h[4] != set_ded_h[4]) fail("bench: two dedicated headers of pool 8 not loaded");
        wait_until_init(3000);
        cycles(100);

        foreach (chunk[i]) chunk[i] = make_tlp(8, 8'h4a, 0, 0, 8);
        start_h = inc_h;
        start_d = inc_d;
        next_flit_start();
        foreach (chunk[i]) pend.push_back(chunk[i]);
        wait_delivered(2000);
        if (chunk[0].pool != 8 || chunk[1].pool != 8)
            fail($sformatf("bench: TLPs %0d and %0d charged to pools %0d and %0d, expected 8", chunk[0].seq, chunk[1].seq,
                           chunk[0].pool, chunk[1].pool));
        wait_advertised(4 * core_timer);
        $display("INFO two dedicated CplD of VC2 in one chunk: pool 8 returned %0d H %0d D, shared Cpl %0d H %0d D",
                 inc_h[8] - start_h[8], inc_d[8] - start_d[8], inc_h[14] - start_h[14], inc_d[14] - start_d[14]);
        if (inc_h[8] - start_h[8] != 2 || inc_d[8] - start_d[8] != 4 || inc_h[14] != start_h[14] || inc_d[14] != start_d[14])
            fail($sformatf("two dedicated CplD of VC2 in one chunk: pool 8 returned %0d H %0d D and shared Cpl %0d H %0d D, expected 2 H 4 D and none",
                           inc_h[8] - start_h[8], inc_d[8] - start_d[8], inc_h[14] - start_h[14], inc_d[14] - start_d[14]));
        cycles(DLLP_DELAY + 200);
    endtask

    // The last TLPs of a traffic phase can need two timer rounds in a row. The first round frees
    // TLPs that wait for credits, and their credits, below both thresholds when they leave, wait
    // for a second round. A round is the timer's falling-due bound plus one DLLP slot for each of
    // the 15 pools, and any 34-cycle frame holds five slots.
    function automatic int timer_round();
        return core_timer + (core_timer + 7) / 8 + 7 + 3 * FRAME_CYCLES;
    endfunction

    task automatic wait_advertised(int limit);
        int n;
        n = 0;
        while (!credits_advertised() && n < limit) begin
            @(posedge clk);
            n++;
        end
        if (n >= limit) fail($sformatf("returned credits not advertised in %0d cycles", limit));
    endtask

    // Cycles from the last UpdateFC of the TLP's pool, taken before the TLP leaves, to the one that
    // advertises its credits
    task automatic returned_after(tlp_c t, output int pool, output int waited);
        int unsigned previous;
        pend.push_back(t);
        wait_delivered(2000);
        pool = t.pool;
        previous = update_taken[pool];
        wait_advertised(4 * core_timer);
        waited = int'(update_taken[pool] - previous);
    endtask

    // MAIN
    initial begin
        for (int m = 0; m < 3; m++) begin
            gate[m] = new(m + 1);
            gate_match[m] = 1;
        end
        for (int q = 0; q < 12; q++) latency_seen[q] = -1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("dllp_delay=%d", DLLP_DELAY));
        trace_on = $test$plusargs("trace");
        rng ^= {32'(seed), 32'(seed) * 32'h2545_f491};
        for (int i = 0; i < 8; i++) void'(rand32());

        default_config();
        tx_credits_generous();
        partner_reset();
        for (int q = 0; q < 12; q++) latency_wait[q] = 0;
        max_cycles = 60000;
        case (test_name)
            "tx_gate": begin
                tx_init_h[0] = 3;
                tx_init_d[0] = 8;
                tx_init_h[12] = 2;
                tx_init_d[12] = 8;
                tx_init_h[4] = 8;
                tx_init_d[4] = 64;
                tx_init_h[5] = 8;
                tx_init_d[5] = 64;
                tx_init_h[13] = 2;
                tx_init_d[13] = 16;
                tx_init_h[14] = 2;
                tx_init_d[14] = 16;
                tx_init_h[1] = 0;          // infinite header credits
                tx_init_d[2] = 0;          // infinite data credits
                tx_init_h[6] = 0;
                tx_init_d[6] = 1500;
                tx_init_d[7] = 1024;
                tx_init_d[8] = 1024;
                tx_init_h[10] = 60;        // scale fields 01, read unscaled
                tx_init_d[10] = 64;
                tx_scale[10] = 1;
                tx_scale[13] = 1;
                tx_init_h[11] = 60;
                tx_init_d[11] = 64;
            end
            // two TLPs at a time in every dedicated pool, with the same header credits in all
            "egress_random": begin
                max_cycles = 80000;
                for (int p = 0; p < 12; p++) set_ded_h[p] = 2;
                for (int c = 0; c < 3; c++) set_sh_h[c] = SHARED_H_DED2;
                set_timer = 512;           // the far-apart case waits out every timer
            end
            // room for payloads of 1,024 DWs in the shared P and Cpl pools, bought with 54 header
            // credits each (one header credit is 4.75 data credits of buffer)
            "ohc_ts": begin
                set_sh_h[0] = set_sh_h[0] - 54;
                set_sh_d[0] = 288;
                set_sh_h[2] = set_sh_h[2] - 54;
                set_sh_d[2] = 288;
            end
            // The split with the most shared header credits that fits the buffer (specification,
            // Update rate and the credit loop), so that minimum TLPs are never short of credits
            "line_rate": begin
                for (int p = 0; p < 12; p++) set_ded_d[p] = 1;
                for (int c = 0; c < 3; c++) set_sh_h[c] = 123;
                set_sh_d[0] = 16;
                set_sh_d[1] = 1;
                set_sh_d[2] = 16;
            end
            // other than the reset values, so that a core that took them after the APB reset is seen
            "apb_reset": begin
                set_sh_h[1] = 100;
                set_thr_h = 6;
                set_timer = 300;
            end
            default: ;
        endcase

        bring_up();
        case (test_name)
            "workload":      test_workload();
            "line_rate":     test_line_rate();
            "single_queue":  test_single_queue();
            "egress_random": test_egress_random();
            "burst":         test_burst();
            "ordering":      test_ordering();
            "younger_p":     test_younger_p();
            "ohc_ts":        test_ohc_ts();
            "core_reset":    test_core_reset();
            "apb_reset":     test_apb_reset();
            "tx_gate":       test_tx_gate();
            "registers":     test_registers();
            default:         fail($sformatf("unknown test %s", test_name));
        endcase
        if (test_name == "tx_gate") begin
            for (int m = 0; m < 3; m++) begin
                if (gate_match[m]) begin
                    $display("FIGURE grant_loop_cycles %0d", m + 1);
                    break;
                end
            end
        end
        finish_run();
    end

endmodule


