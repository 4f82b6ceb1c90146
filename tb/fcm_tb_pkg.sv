`timescale 1ns/1ps

package fcm_tb_pkg;

    // FLITS AND CADENCE
    localparam int FLIT_TLP_DW   = 59;
    localparam int FRAME_CYCLES  = 34;     // five flits at 64 GT/s

    // DLLP KINDS
    localparam int FC_NONE   = 0;
    localparam int FC_INIT1  = 1;
    localparam int FC_INIT2  = 2;
    localparam int FC_UPDATE = 3;

    // CLASSES
    localparam int CLS_P   = 0;
    localparam int CLS_NP  = 1;
    localparam int CLS_CPL = 2;

    class tlp_c;
        int unsigned seq;          // position in the received stream
        int          queue;
        int          vc;
        int          cls;
        int          data_cr;
        int          pool;         // charged by the partner, 12 to 14 shared
        bit          complete;     // last DW taken at the receive port
        int unsigned rx_cycle;     // first DW taken at the receive port
        logic [31:0] dw[$];
    endclass

    class flit_plan_c;
        tlp_c tlps[$];
        int   at[$];               // flit DW of each TLP's first DW
    endclass

    class cand_c;
        int vc;
        int cls;
        int data_cr;
    endclass

    // TLP FIELDS
    function automatic int ohc_dws(logic [4:0] ohc);
        int n;
        n = int'(ohc[0]) + int'(ohc[1]) + 2 * int'(ohc[2]);
        case (ohc[4:3])
            2'd1: n += 1;
            2'd2: n += 2;
            2'd3: n += 4;
            default: ;
        endcase
        return n;
    endfunction

    function automatic int tlp_length(logic [31:0] dw0);
        return (dw0[9:0] == 10'd0) ? 1024 : int'(dw0[9:0]);
    endfunction

    function automatic int tlp_size(logic [31:0] dw0);
        int size;
        if (dw0 == 32'd0) return 0;
        size = dw0[29] ? 4 : 3;
        size += ohc_dws(dw0[20:16]) + int'(dw0[15:13]);
        if (dw0[30]) size += tlp_length(dw0);
        return size;
    endfunction

    function automatic int tlp_class(logic [7:0] kind);
        if (kind[4:0] == 5'b01010) return CLS_CPL;
        if (kind[4:3] == 2'b10 || (kind[6] && kind[4:0] == 5'd0)) return CLS_P;
        return CLS_NP;
    endfunction

    function automatic int tlp_data_credits(logic [31:0] dw0);
        return dw0[30] ? (tlp_length(dw0) + 3) / 4 : 0;
    endfunction

    function automatic logic [31:0] make_dw0(logic [7:0] kind, int tc, int ohc, int ts, int attr, int length);
        logic [31:0] dw0;
        dw0[31:24] = kind;
        dw0[23:21] = 3'(tc);
        dw0[20:16] = 5'(ohc);
        dw0[15:13] = 3'(ts);
        dw0[12:10] = 3'(attr);
        dw0[9:0]   = 10'(length);
        return dw0;
    endfunction

    // FLOW-CONTROL DLLPS
    // [31:24] type, [23:22] HdrScale, [21:14] HdrFC, [13:12] DataScale, [11:0] DataFC. The block
    // reads HdrFC and DataFC unscaled, whatever the scale fields hold.
    function automatic logic [31:0] make_dllp(int kind, int pool, int hdr, int data, int scale = 0);
        logic [7:0] code;
        int cls;
        cls = (pool < 12) ? pool % 3 : pool - 12;
        case (kind)
            FC_INIT1: code[7:4] = 4'(4 + cls);
            FC_INIT2: code[7:4] = 4'(12 + cls);
            default:  code[7:4] = 4'(8 + cls);
        endcase
        code[3]   = (pool >= 12);
        code[2:0] = (pool < 12) ? 3'(pool / 3) : 3'd0;
        return {code, 2'(scale), 8'(hdr), 2'(scale), 12'(data)};
    endfunction

    // Kind FC_NONE for any type that the block ignores
    function automatic int dllp_kind(logic [31:0] dllp);
        logic [7:0] code;
        code = dllp[31:24];
        if (code[3] && code[2:0] != 3'd0) return FC_NONE;
        if (!code[3] && code[2]) return FC_NONE;
        case (code[7:4])
            4'h4, 4'h5, 4'h6: return FC_INIT1;
            4'hc, 4'hd, 4'he: return FC_INIT2;
            4'h8, 4'h9, 4'ha: return FC_UPDATE;
            default: return FC_NONE;
        endcase
    endfunction

    function automatic int dllp_header_credits(logic [31:0] dllp);
        return int'(dllp[21:14]);
    endfunction

    function automatic int dllp_data_credits(logic [31:0] dllp);
        return int'(dllp[11:0]);
    endfunction

    // VC whose phase a pool follows; the shared pools go with VC0
    function automatic int pool_vc(int pool);
        return (pool < 12) ? pool / 3 : 0;
    endfunction

    function automatic int dllp_pool(logic [31:0] dllp);
        int cls;
        cls = int'(dllp[29:28]);
        return dllp[27] ? 12 + cls : 3 * int'(dllp[26:24]) + cls;
    endfunction

    // PCIe credit check with counters of the given width
    function automatic bit fc_fits(int limit, int consumed, int need, int width);
        int mask;
        mask = (1 << width) - 1;
        return ((limit - consumed - need) & mask) < (1 << (width - 1));
    endfunction

    function automatic int fc_delta(int new_limit, int old_limit, int width);
        return (new_limit - old_limit) & ((1 << width) - 1);
    endfunction

    // TRANSMIT GATE REFERENCE
    // Charges of a set count for the set presented loop cycles later; the
    // block must match loop 1, and loops 2 and 3 are kept to measure the loop.
    class gate_model_c;
        int loop;
        bit ded_inf_h[12];
        bit ded_inf_d[12];
        int ded_lim_h[12];
        int ded_lim_d[12];
        int ded_use_h[12];
        int ded_use_d[12];
        bit sh_inf_h[3];
        bit sh_inf_d[3];
        int sh_lim_h[3];
        int sh_lim_d[3];
        int sh_use_h[3];
        int sh_use_d[3];
        bit recorded[12];          // partner's values of the pool taken from an InitFC
        bit sh_recorded[3];
        bit done[4];
        int blocked_until;
        int late_cycle[$];
        int late_pool[$];
        int late_data[$];
        int set_pool[4];           // pool charged by each grant of the last set

        function new(int loop_cycles);
            loop = loop_cycles;
            reset();
        endfunction

        function void reset();
            for (int p = 0; p < 12; p++) begin
                ded_inf_h[p] = 0;
                ded_inf_d[p] = 0;
                ded_lim_h[p] = 0;
                ded_lim_d[p] = 0;
                ded_use_h[p] = 0;
                ded_use_d[p] = 0;
                recorded[p] = 0;
            end
            for (int c = 0; c < 3; c++) begin
                sh_inf_h[c] = 0;
                sh_inf_d[c] = 0;
                sh_lim_h[c] = 0;
                sh_lim_d[c] = 0;
                sh_use_h[c] = 0;
                sh_use_d[c] = 0;
                sh_recorded[c] = 0;
            end
            for (int v = 0; v < 4; v++) done[v] = 0;
            blocked_until = -1;
            late_cycle.delete();
            late_pool.delete();
            late_data.delete();
        endfunction

        function bit vc_recorded(int vc);
            return recorded[3 * vc] && recorded[3 * vc + 1] && recorded[3 * vc + 2];
        endfunction

        // The first InitFC1 or InitFC2 of a pool gives its values. Once P, NP and Cpl of a VC are
        // recorded, a later InitFC2 or UpdateFC of the VC, or a received TLP, completes it.
        function void dllp(logic [31:0] word);
            int kind;
            int pool;
            int hdr;
            int data;
            kind = dllp_kind(word);
            if (kind == FC_NONE) return;
            pool = dllp_pool(word);
            hdr = dllp_header_credits(word);
            data = dllp_data_credits(word);
            if (pool >= 12) begin
                if (kind != FC_UPDATE && !sh_recorded[pool - 12]) begin
                    sh_lim_h[pool - 12] = hdr;
                    sh_lim_d[pool - 12] = data;
                    sh_inf_h[pool - 12] = (hdr == 0);
                    sh_inf_d[pool - 12] = (data == 0);
                    sh_recorded[pool - 12] = 1;
                end else if (kind == FC_UPDATE) begin
                    if (!sh_inf_h[pool - 12]) sh_lim_h[pool - 12] = hdr;
                    if (!sh_inf_d[pool - 12]) sh_lim_d[pool - 12] = data;
                end
                return;
            end
            if (done[pool / 3]) begin
                if (kind == FC_UPDATE) begin
                    if (!ded_inf_h[pool]) ded_lim_h[pool] = hdr;
                    if (!ded_inf_d[pool]) ded_lim_d[pool] = data;
                end
                return;
            end
            if (kind != FC_UPDATE && !recorded[pool]) begin
                ded_lim_h[pool] = hdr;
                ded_lim_d[pool] = data;
                ded_inf_h[pool] = (hdr == 0);
                ded_inf_d[pool] = (data == 0);
                recorded[pool] = 1;
            end else if (kind != FC_INIT1 && vc_recorded(pool / 3)) begin
                done[pool / 3] = 1;
                if (kind == FC_UPDATE) begin
                    if (!ded_inf_h[pool]) ded_lim_h[pool] = hdr;
                    if (!ded_inf_d[pool]) ded_lim_d[pool] = data;
                end
            end
        endfunction

        function void tlp_received(int vc);
            if (vc_recorded(vc)) done[vc] = 1;
        endfunction

        function void charge(int pool, int data, int sign);
            if (pool < 12) begin
                ded_use_h[pool] = (ded_use_h[pool] + sign) & 255;
                ded_use_d[pool] = (ded_use_d[pool] + sign * data) & 4095;
            end else begin
                sh_use_h[pool - 12] = (sh_use_h[pool - 12] + sign) & 255;
                sh_use_d[pool - 12] = (sh_use_d[pool - 12] + sign * data) & 4095;
            end
        endfunction

        function bit ded_fits(int pool, int hdr, int data);
            return (ded_inf_h[pool] || fc_fits(ded_lim_h[pool], ded_use_h[pool], hdr, 8))
                && (ded_inf_d[pool] || fc_fits(ded_lim_d[pool], ded_use_d[pool], data, 12));
        endfunction

        function bit sh_fits(int cls, int hdr, int data);
            return (sh_inf_h[cls] || fc_fits(sh_lim_h[cls], sh_use_h[cls], hdr, 8))
                && (sh_inf_d[cls] || fc_fits(sh_lim_d[cls], sh_use_d[cls], data, 12));
        endfunction

        // Grants for the set presented in this cycle
        function logic [3:0] evaluate(int cycle, logic [3:0] valid, int vc[4], int cls[4], int data[4]);
            logic [3:0] grant;
            int pool;
            int n;
            grant = 4'd0;
            n = 0;

            // charges that have become visible
            while (late_cycle.size() > 0 && late_cycle[0] <= cycle) begin
                void'(late_cycle.pop_front());
                charge(late_pool.pop_front(), late_data.pop_front(), 1);
            end
            for (int i = 0; i < 4; i++) set_pool[i] = -1;
            if (cycle <= blocked_until || valid == 4'd0) return grant;

            // in order: dedicated, else shared, else refuse the rest
            for (int i = 0; i < 4; i++) begin
                if (!valid[i]) break;
                pool = -1;
                if (cls[i] < 3 && done[vc[i]]) begin
                    if (ded_fits(3 * vc[i] + cls[i], 1, data[i])) begin
                        pool = 3 * vc[i] + cls[i];
                    end else if (sh_fits(cls[i], 1, data[i])) begin
                        pool = 12 + cls[i];
                    end
                end
                if (pool < 0) begin
                    blocked_until = cycle + 3;
                    break;
                end
                grant[i] = 1'b1;
                set_pool[i] = pool;
                charge(pool, data[i], 1);
                n++;
            end

            // hide this set's charges until the loop has closed
            if (loop > 1) begin
                for (int i = 0; i < n; i++) begin
                    charge(set_pool[i], data[i], -1);
                    late_cycle.push_back(cycle + loop);
                    late_pool.push_back(set_pool[i]);
                    late_data.push_back(data[i]);
                end
            end
            return grant;
        endfunction
    endclass

endpackage
