// Egress reader: round-robin pick over the 12 queues, line read, output FIFO and release of credits and pairs.
module fcm_egress (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    rst_ports,          // rst without the test bypass
    input  logic                    scan_en,

    input  logic [11:0]             tail_valid,
    input  logic [11:0][7:0]        tail_pair,
    input  logic [11:0][5:0]        tail_pos,
    input  logic [11:0]             tail_done,
    input  logic [11:0][31:0]       open_sot,
    input  logic [11:0]             prev_valid,
    input  logic [11:0][7:0]        prev_pair,
    input  logic [11:0][31:0]       prev_sot,
    input  logic [11:0][7:0]        vis_pair,
    input  logic [11:0][5:0]        vis_end,
    input  logic [11:0][95:0]       open_data,
    input  logic [7:0]              port_busy,
    input  logic                    meta_busy,
    input  logic [11:0][1:0][2:0]   ord_count,
    input  logic [11:0][1:0][2:0]   ord_after,
    input  logic [3:0][12:0]        ord_base,

    output logic                    rd_valid,
    output logic                    rd_bank,
    output logic [7:0]              rd_addr,
    output logic [3:0]              rd_ports,
    input  logic [1:0][3:0][127:0]  bank_rdata,
    output logic                    meta_read,
    output logic [7:0]              meta_read_addr,
    input  logic [33:0]             link_rdata,
    input  logic [33:0]             desc_rdata,
    output logic                    free_valid,
    output logic [7:0]              free_pair,

    output logic                    eg_valid,
    output logic [511:0]            eg_data,
    output logic [15:0]             eg_dw_valid,
    output logic [15:0]             eg_sot,
    output logic [15:0]             eg_eot,
    output logic [1:0]              eg_vc,
    output logic [1:0]              eg_type,
    output logic                    eg_flush,
    input  logic                    eg_ready,
    input  logic [11:0]             eg_stop,

    output logic                    rel_valid,
    output logic [1:0]              rel_vc,
    output logic [1:0]              rel_cls,
    output logic [2:0]              rel_hdr,
    output logic [10:0]             rel_data
);

    function automatic logic [1:0] queue_skew(input logic [3:0] queue);
        return 2'(queue >> 1);
    endfunction

    function automatic logic [4:0] count_ones16(input logic [15:0] bits);
        logic [4:0] total;
        total = '0;
        for (int i = 0; i < 16; i++) begin
            total = total + 5'(bits[i]);
        end
        return total;
    endfunction

    logic [11:0] stop_q;

    always_ff @(posedge clk) begin
        stop_q <= eg_stop;
    end

    // HEAD STATE
    // The head pair and its start masks, and the next pair with its masks. A pair that is the
    // queue's tail or previous pair is read from the allocator's view; an older one from the
    // copies here, which are taken from that view while the pair is the previous one, or else
    // read from the link and descriptor macros.
    logic [11:0]        h_valid;
    logic [11:0][7:0]   h_pair;
    logic [11:0][5:0]   h_pos;
    logic [11:0]        hc_ok;
    logic [11:0][31:0]  hc_sot;
    logic [11:0]        hc_end;           // the pair's last DW ends a TLP
    logic [11:0]        hn_ok;
    logic [11:0][7:0]   hn_pair;
    logic [11:0]        nc_ok;
    logic [11:0][31:0]  nc_sot;
    logic [11:0]        nc_end;
    logic [11:0]        nn_ok;
    logic [11:0][7:0]   nn_pair;

    logic [11:0]        h_tail;
    logic [11:0]        h_prev;
    logic [11:0]        h_old;
    logic [11:0][31:0]  h_sot;
    logic [11:0]        h_sot_ok;
    logic [11:0]        next_ok;
    logic [11:0][7:0]   next_pair;
    logic [11:0]        n_tail;
    logic [11:0]        n_prev;
    logic [11:0]        n_old;
    logic [11:0][31:0]  n_sot;
    logic [11:0]        n_end;
    logic [11:0]        n_sot_ok;
    logic [11:0]        after_ok;
    logic [11:0][7:0]   after_pair;

    always_comb begin
        for (int q = 0; q < 12; q++) begin
            h_tail[q] = tail_valid[q] && h_pair[q] == tail_pair[q];
            h_prev[q] = prev_valid[q] && h_pair[q] == prev_pair[q];
            h_old[q] = !h_tail[q] && !h_prev[q];
            h_sot[q] = h_tail[q] ? open_sot[q] : h_prev[q] ? prev_sot[q] : hc_sot[q];
            h_sot_ok[q] = !h_old[q] || hc_ok[q];
            next_ok[q] = h_prev[q] || (h_old[q] && hn_ok[q]);
            next_pair[q] = h_prev[q] ? tail_pair[q] : hn_pair[q];
            n_tail[q] = tail_valid[q] && next_pair[q] == tail_pair[q];
            n_prev[q] = prev_valid[q] && next_pair[q] == prev_pair[q];
            n_old[q] = !n_tail[q] && !n_prev[q];
            n_sot[q] = nc_sot[q];
            n_end[q] = nc_end[q];
            n_sot_ok[q] = !n_old[q] || nc_ok[q];
            after_ok[q] = n_prev[q] || (n_old[q] && nn_ok[q]);
            after_pair[q] = n_prev[q] ? tail_pair[q] : nn_pair[q];
        end
    end

    // ORDERING
    // Each NP and Cpl queue keeps four barriers: the P TLPs of its VC received before a group of
    // its TLPs, and the TLPs of the group not yet started. A group that finds the FIFO full is
    // merged into the last entry, which can only delay its TLPs. A queue holds at most 129 TLPs
    // (two dedicated header credits and 127 shared ones outstanding), so a count fits 8 bits.
    localparam int BARRIERS = 4;

    logic [3:0][12:0]                        p_sent;
    logic [7:0][2:0]                         bar_used;       // entries in use, NP and Cpl queues
    logic [7:0][BARRIERS-1:0][12:0]          bar_mark;
    logic [7:0][BARRIERS-1:0][7:0]           bar_count;
    logic [11:0][7:0]                        allowed;        // TLP starts that may leave
    logic [11:0][7:0]                        allowed_met;    // of the entries met a cycle ago
    logic [11:0][7:0]                        allowed_q;

    function automatic int bar_index(input int queue);
        return 2 * (queue / 3) + (queue % 3) - 1;
    endfunction

    // The starts of every leading entry whose barrier is met may leave. The sum is registered, and
    // E0 takes off the starts of the two picks that the barrier counts have not seen yet (a pick
    // is taken off the counts from E1), so the count that E0 uses is never above the true one.
    always_comb begin
        logic [12:0] gap;
        logic        open;
        logic [8:0]  total;

        for (int q = 0; q < 12; q++) begin
            allowed_met[q] = 8'hFF;
            if (q % 3 != 0) begin
                open = 1'b1;
                total = '0;
                for (int e = 0; e < BARRIERS; e++) begin
                    gap = p_sent[q / 3] - bar_mark[bar_index(q)][e];
                    open = open && bar_used[bar_index(q)] > 3'(e) && !gap[12];
                    if (open) begin
                        total = total + 9'(bar_count[bar_index(q)][e]);
                    end
                end
                allowed_met[q] = total[8] ? 8'hFE : total[7:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < 12; q++) begin
            allowed_q[q] <= (q % 3 == 0) ? 8'hFF : allowed_met[q];
        end
    end

    logic       e1_valid;
    logic [3:0] e1_queue;
    logic [2:0] e1_starts;
    logic       e2_valid;
    logic [3:0] e2_queue;
    logic [2:0] e2_starts;

    always_comb begin
        logic [8:0] left;

        for (int q = 0; q < 12; q++) begin
            left = {1'b0, allowed_q[q]};
            if (e1_valid && e1_queue == 4'(q)) begin
                left = left - 9'(e1_starts);
            end
            if (e2_valid && e2_queue == 4'(q)) begin
                left = left - 9'(e2_starts);
            end
            allowed[q] = (q % 3 == 0) ? 8'hFF : left[8] ? 8'd0 : left[7:0];
        end
    end

    // E0 ELIGIBILITY
    logic [11:0][5:0]  avail_end;
    logic [11:0][5:0]  limit;
    logic [11:0]       has_data;
    logic [11:0]       at_start;
    logic [11:0][3:0]  need_ports;
    logic [11:0]       bank_of;
    logic [11:0]       eligible;

    always_comb begin
        logic [5:0] line_end;
        logic [3:0] first_quad;
        logic [3:0] last_quad;
        logic [5:0] last;
        logic [3:0] quads;
        logic [1:0] port;

        for (int q = 0; q < 12; q++) begin
            if (h_pair[q] == vis_pair[q]) begin
                avail_end[q] = vis_end[q];
            end else if (h_tail[q] || (h_prev[q] && vis_pair[q] != tail_pair[q])) begin
                avail_end[q] = '0;
            end else begin
                avail_end[q] = 6'd32;
            end
            line_end = h_pos[q][4] ? 6'd32 : 6'd16;
            limit[q] = avail_end[q] < line_end ? avail_end[q] : line_end;
            has_data[q] = h_valid[q] && limit[q] > h_pos[q];
            at_start[q] = h_sot[q][h_pos[q][4:0]];
            last = limit[q] - 6'd1;
            first_quad = 4'(h_pos[q][3:2]);
            last_quad = 4'(last[3:2]);
            quads = '0;
            for (int k = 0; k < 4; k++) begin
                if (4'(k) >= first_quad && 4'(k) <= last_quad) begin
                    quads[k] = 1'b1;
                end
            end
            for (int k = 0; k < 4; k++) begin
                port = 2'(k) + queue_skew(4'(q));
                need_ports[q][port] = quads[k];
            end
            bank_of[q] = h_pos[q][4] ^ q[0];
            eligible[q] = has_data[q] && !stop_q[q] && h_sot_ok[q] &&
                          (need_ports[q] & port_busy[4*bank_of[q] +: 4]) == 4'd0 &&
                          !(at_start[q] && allowed[q] == 8'd0);
        end
    end

    // ROUND ROBIN
    // The queues above the last pick go first, lowest first.
    logic [11:0] rr_last;
    logic [11:0] grant;
    logic        any_eligible;
    logic [3:0]  pick_queue;
    logic        pick;
    logic        fifo_ok;

    always_comb begin
        logic [11:0] upper;
        logic [11:0] upper_grant;
        logic [11:0] lower_grant;
        logic        found;

        for (int q = 0; q < 12; q++) begin
            upper[q] = (rr_last & ~(12'hFFF << q)) != 12'd0;
        end
        upper_grant = '0;
        lower_grant = '0;
        found = 1'b0;
        for (int q = 0; q < 12; q++) begin
            if (eligible[q] && upper[q] && !found) begin
                upper_grant[q] = 1'b1;
                found = 1'b1;
            end
        end
        found = 1'b0;
        for (int q = 0; q < 12; q++) begin
            if (eligible[q] && !found) begin
                lower_grant[q] = 1'b1;
                found = 1'b1;
            end
        end
        grant = (upper_grant != 12'd0) ? upper_grant : lower_grant;
        any_eligible = eligible != 12'd0;
        pick_queue = '0;
        for (int q = 0; q < 12; q++) begin
            if (grant[q]) begin
                pick_queue = 4'(q);
            end
        end
        pick = any_eligible && fifo_ok;
    end

    // PICKED BEAT
    // A beat ends at the line end, at the visible end, or before the first TLP start that its
    // ordering holds back.
    logic [5:0]  pick_pos;
    logic [5:0]  pick_limit;
    logic [31:0] pick_sot;
    logic [5:0]  pick_end;
    logic [2:0]  pick_starts;
    logic        pick_cross;
    logic        pick_np;

    always_comb begin
        logic [15:0] line_sot;
        logic [15:0] in_range;
        logic [15:0] starts;
        logic [4:0]  seen;
        logic [7:0]  allow;
        logic        stopped;

        pick_pos = h_pos[pick_queue];
        pick_limit = limit[pick_queue];
        pick_sot = h_sot[pick_queue];
        allow = allowed[pick_queue];
        line_sot = pick_pos[4] ? pick_sot[31:16] : pick_sot[15:0];
        for (int k = 0; k < 16; k++) begin
            in_range[k] = 6'({pick_pos[4], 4'(k)}) >= pick_pos && 6'({pick_pos[4], 4'(k)}) < pick_limit;
        end
        starts = line_sot & in_range;
        pick_end = pick_limit;
        stopped = 1'b0;
        for (int k = 0; k < 16; k++) begin
            logic [4:0] earlier;

            earlier = '0;
            for (int i = 0; i < k; i++) begin
                earlier = earlier + 5'(starts[i]);
            end
            if (starts[k] && 8'(earlier) >= allow && !stopped) begin
                pick_end = 6'({pick_pos[4], 4'(k)});
                stopped = 1'b1;
            end
        end
        seen = count_ones16(starts);
        if (8'(seen) > allow) begin
            seen = 5'(allow);
        end
        pick_starts = 3'(seen);
        pick_np = pick_queue != 4'd0 && pick_queue != 4'd3 && pick_queue != 4'd6 && pick_queue != 4'd9;
        pick_cross = pick_end == 6'd32 && next_ok[pick_queue];
    end

    // IDLE ADVANCE
    // A head that has sent its whole pair moves on once the next pair is known, one a cycle
    // and not in a cycle whose pick leaves a pair, since both free a pair.
    logic [11:0] advance;

    always_comb begin
        logic found;

        advance = '0;
        found = pick && pick_cross;
        for (int q = 0; q < 12; q++) begin
            if (!found && h_valid[q] && h_pos[q] == 6'd32 && next_ok[q] && !(pick && grant[q])) begin
                advance[q] = 1'b1;
                found = 1'b1;
            end
        end
    end

    // META READS
    // A pick that enters a pair reads the link and descriptor entries of the pair after it in
    // E1, so the data are there when the head leaves the new pair two beats later. Other
    // reads fill the copies of queues that entered old pairs while the port was busy.
    logic       fetch_want;
    logic [3:0] fetch_queue;
    logic [7:0] fetch_pair;

    always_comb begin
        fetch_want = 1'b0;
        fetch_queue = '0;
        fetch_pair = '0;
        for (int q = 11; q >= 0; q--) begin
            if (h_valid[q] && h_old[q] && !hc_ok[q]) begin
                fetch_want = 1'b1;
                fetch_queue = 4'(q);
                fetch_pair = h_pair[q];
            end else if (h_valid[q] && next_ok[q] && n_old[q] && !(nc_ok[q] && nn_ok[q])) begin
                fetch_want = 1'b1;
                fetch_queue = 4'(q);
                fetch_pair = next_pair[q];
            end
        end
    end

    // HEAD UPDATE
    logic       f_valid;            // meta data on the macro outputs this cycle
    logic [3:0] f_queue;
    logic [7:0] f_pair;

    always_ff @(posedge clk) begin
        for (int q = 0; q < 12; q++) begin
            logic       moving;
            logic [7:0] new_pair;
            logic [7:0] new_next;
            logic       new_next_ok;

            moving = (pick && grant[q] && pick_cross) || advance[q];
            new_pair = next_pair[q];
            new_next = after_pair[q];
            new_next_ok = after_ok[q];
            if (rst) begin
                h_valid[q] <= 1'b0;
                hc_ok[q] <= 1'b0;
                hn_ok[q] <= 1'b0;
                nc_ok[q] <= 1'b0;
                nn_ok[q] <= 1'b0;
                h_pos[q] <= '0;
            end else if (!h_valid[q]) begin
                h_valid[q] <= tail_valid[q];
                h_pair[q] <= tail_pair[q];
                h_pos[q] <= '0;
            end else if (moving) begin
                h_pair[q] <= new_pair;
                h_pos[q] <= '0;
                hc_ok[q] <= nc_ok[q];
                hc_sot[q] <= nc_sot[q];
                hc_end[q] <= nc_end[q];
                hn_ok[q] <= new_next_ok;
                hn_pair[q] <= new_next;
                nc_ok[q] <= 1'b0;
                nn_ok[q] <= 1'b0;
                if (f_valid && f_queue == 4'(q) && f_pair == new_pair) begin
                    hc_ok[q] <= 1'b1;
                    hc_sot[q] <= desc_rdata[33:2];
                    hc_end[q] <= desc_rdata[1];
                    hn_ok[q] <= 1'b1;
                    hn_pair[q] <= link_rdata[7:0];
                end
                if (f_valid && f_queue == 4'(q) && new_next_ok && f_pair == new_next) begin
                    nc_ok[q] <= 1'b1;
                    nc_sot[q] <= desc_rdata[33:2];
                    nc_end[q] <= desc_rdata[1];
                    nn_ok[q] <= 1'b1;
                    nn_pair[q] <= link_rdata[7:0];
                end
            end else begin
                if (pick && grant[q]) begin
                    h_pos[q] <= pick_end;
                end
                // copies of the previous pair while the allocator still shows it
                if (h_prev[q]) begin
                    hc_ok[q] <= 1'b1;
                    hc_sot[q] <= prev_sot[q];
                    hc_end[q] <= open_sot[q][0];
                    hn_ok[q] <= 1'b1;
                    hn_pair[q] <= tail_pair[q];
                end else if (f_valid && f_queue == 4'(q) && f_pair == h_pair[q]) begin
                    hc_ok[q] <= 1'b1;
                    hc_sot[q] <= desc_rdata[33:2];
                    hc_end[q] <= desc_rdata[1];
                    hn_ok[q] <= 1'b1;
                    hn_pair[q] <= link_rdata[7:0];
                end
                if (next_ok[q] && n_prev[q]) begin
                    nc_ok[q] <= 1'b1;
                    nc_sot[q] <= prev_sot[q];
                    nc_end[q] <= open_sot[q][0];
                    nn_ok[q] <= 1'b1;
                    nn_pair[q] <= tail_pair[q];
                end else if (f_valid && f_queue == 4'(q) && next_ok[q] && f_pair == next_pair[q]) begin
                    nc_ok[q] <= 1'b1;
                    nc_sot[q] <= desc_rdata[33:2];
                    nc_end[q] <= desc_rdata[1];
                    nn_ok[q] <= 1'b1;
                    nn_pair[q] <= link_rdata[7:0];
                end else if (!next_ok[q] || n_tail[q]) begin
                    nc_ok[q] <= 1'b0;
                    nn_ok[q] <= 1'b0;
                end
            end
        end
    end

    // Read port of the link and descriptor macros: a pick that enters a pair has it first
    logic       e1_fetch;
    logic [3:0] e1_fetch_queue;
    logic [7:0] e1_fetch_pair;

    always_ff @(posedge clk) begin
        logic [3:0] q;
        logic       known;
        logic [7:0] target;

        q = pick_queue;
        // the pair after the one entered, from the copy or from a read arriving now
        known = after_ok[q];
        target = after_pair[q];
        if (!known && f_valid && f_queue == q && f_pair == next_pair[q]) begin
            known = 1'b1;
            target = link_rdata[7:0];
        end
        if (rst) begin
            e1_fetch <= 1'b0;
            f_valid <= 1'b0;
        end else begin
            if (meta_busy) begin
                e1_fetch <= 1'b0;
            end else if (pick && pick_cross && known && !(tail_valid[q] && target == tail_pair[q])
                         && !(prev_valid[q] && target == prev_pair[q])) begin
                e1_fetch <= 1'b1;
                e1_fetch_queue <= q;
                e1_fetch_pair <= target;
            end else begin
                e1_fetch <= fetch_want;
                e1_fetch_queue <= fetch_queue;
                e1_fetch_pair <= fetch_pair;
            end
            f_valid <= e1_fetch;
        end
        f_queue <= e1_fetch_queue;
        f_pair <= e1_fetch_pair;
    end

    assign meta_read = e1_fetch;
    assign meta_read_addr = e1_fetch_pair;

    // PAIR RELEASE
    always_ff @(posedge clk) begin
        free_pair <= '0;
        for (int q = 0; q < 12; q++) begin
            if ((pick && grant[q] && pick_cross) || advance[q]) begin
                free_pair <= h_pair[q];
            end
        end
        if (rst) begin
            free_valid <= 1'b0;
        end else begin
            free_valid <= (pick && pick_cross) || advance != 12'd0;
        end
    end

    // BARRIER FIFOS
    // A pick takes starts from the head entry and pops it when none are left. The chunk's first
    // group joins the last entry when their marks agree, and either group joins the last entry of
    // a full FIFO; the second group always has a later mark than the first.
    always_ff @(posedge clk) begin
        for (int q = 0; q < 12; q++) begin
            if (q % 3 != 0) begin
                logic [2:0]                 used;
                logic [BARRIERS-1:0][12:0]  mark;
                logic [BARRIERS-1:0][7:0]   count;
                logic [1:0][12:0]           group_mark;
                logic [2:0]                 last;
                logic [7:0]                 left;
                logic [7:0]                 taken;
                int                         b;

                b = bar_index(q);
                used = bar_used[b];
                mark = bar_mark[b];
                count = bar_count[b];
                if (e1_valid && e1_queue == 4'(q)) begin
                    left = 8'(e1_starts);
                    for (int e = 0; e < BARRIERS; e++) begin
                        taken = (left < count[e]) ? left : count[e];
                        count[e] = count[e] - taken;
                        left = left - taken;
                    end
                    for (int e = 0; e < BARRIERS; e++) begin
                        if (used != 3'd0 && count[0] == 8'd0) begin
                            for (int k = 0; k < BARRIERS - 1; k++) begin
                                mark[k] = mark[k + 1];
                                count[k] = count[k + 1];
                            end
                            used = used - 3'd1;
                        end
                    end
                end
                for (int g = 0; g < 2; g++) begin
                    group_mark[g] = ord_base[q / 3] + 13'(ord_after[q][g]);
                    if (ord_count[q][g] != 3'd0) begin
                        last = used - 3'd1;
                        if (used == 3'(BARRIERS) || (used != 3'd0 && g == 0 && mark[last[1:0]] == group_mark[g])) begin
                            mark[last[1:0]] = group_mark[g];
                            count[last[1:0]] = count[last[1:0]] + 8'(ord_count[q][g]);
                        end else begin
                            mark[used[1:0]] = group_mark[g];
                            count[used[1:0]] = 8'(ord_count[q][g]);
                            used = used + 3'd1;
                        end
                    end
                end
                if (rst) begin
                    bar_used[b] <= '0;
                end else begin
                    bar_used[b] <= used;
                end
                bar_mark[b] <= mark;
                bar_count[b] <= count;
            end
        end
    end

    // E1: PICK REGISTER AND BANK ADDRESS
    logic [3:0]  e1_first;
    logic [4:0]  e1_end;            // one past the last DW, 1 to 16
    logic        e1_open;           // the last quad comes from the open quad copy
    logic [1:0]  e1_open_quad;
    logic [1:0]  e1_open_lanes;
    logic [95:0] e1_open_data;
    logic [15:0] e1_sot;
    logic [15:0] e1_eot;
    logic        e1_bank;
    logic [7:0]  e1_pair;
    logic [3:0]  e1_ports;

    always_ff @(posedge clk) begin
        logic [3:0]  q;
        logic [5:0]  vis;
        logic [31:0] eot;

        q = pick_queue;
        vis = vis_end[q];
        // eot of each DW of the pair: the next DW starts a TLP, or at the last DW received the
        // tail TLP is complete
        for (int x = 0; x < 32; x++) begin
            if (h_tail[q]) begin
                if (6'(x + 1) < tail_pos[q]) begin
                    eot[x] = open_sot[q][(x + 1) % 32];
                end else begin
                    eot[x] = 6'(x + 1) == tail_pos[q] && tail_done[q];
                end
            end else if (x == 31) begin
                eot[x] = h_prev[q] ? open_sot[q][0] : hc_end[q];
            end else begin
                eot[x] = pick_sot[x + 1];
            end
        end
        e1_queue <= q;
        e1_first <= pick_pos[3:0];
        e1_end <= 5'(pick_end - {pick_pos[4], 4'd0});
        e1_open <= h_pair[q] == vis_pair[q] && pick_end > {vis[5:2], 2'b00} && vis[1:0] != 2'd0;
        e1_open_quad <= 2'((vis - 6'd1) >> 2);
        e1_open_lanes <= vis[1:0];
        e1_open_data <= open_data[q];
        e1_sot <= pick_pos[4] ? pick_sot[31:16] : pick_sot[15:0];
        e1_starts <= pick_starts;
        e1_eot <= pick_pos[4] ? eot[31:16] : eot[15:0];
        e1_bank <= bank_of[q];
        e1_pair <= h_pair[q];
        e1_ports <= need_ports[q];
        if (rst) begin
            e1_valid <= 1'b0;
            rr_last <= 12'h800;
        end else begin
            e1_valid <= pick;
            if (pick) begin
                rr_last <= grant;
            end
        end
    end

    assign rd_valid = e1_valid;
    assign rd_bank = e1_bank;
    assign rd_addr = e1_pair;
    assign rd_ports = e1_ports;

    // E2: SRAM READ, BANK SELECT, UNSKEW AND OPEN QUAD
    logic [15:0] e2_dw_valid;
    logic [15:0] e2_sot;
    logic [15:0] e2_eot;
    logic        e2_open;
    logic [1:0]  e2_open_quad;
    logic [1:0]  e2_open_lanes;
    logic [95:0] e2_open_data;
    logic        e2_bank;

    always_ff @(posedge clk) begin
        logic [15:0] range;

        for (int k = 0; k < 16; k++) begin
            range[k] = 4'(k) >= e1_first && 5'(k) < e1_end;
        end
        e2_queue <= e1_queue;
        e2_starts <= e1_starts;
        e2_dw_valid <= range;
        e2_sot <= e1_sot & range;
        e2_eot <= e1_eot & range;
        e2_open <= e1_open;
        e2_open_quad <= e1_open_quad;
        e2_open_lanes <= e1_open_lanes;
        e2_open_data <= e1_open_data;
        e2_bank <= e1_bank;
        if (rst) begin
            e2_valid <= 1'b0;
        end else begin
            e2_valid <= e1_valid;
        end
    end

    logic [511:0]    e2_data;
    logic [5:0][8:0] e2_credits;
    logic [5:0]      e2_counted;    // a TLP that starts in the group ends in the beat
    logic [5:0]      e2_tail;       // it does not
    logic            e2_carried_end;

    always_comb begin
        logic [15:0] ends_after;
        logic [15:0] started;
        logic [1:0]  skew;
        logic [1:0]  port;

        skew = queue_skew(e2_queue);
        for (int k = 0; k < 4; k++) begin
            port = 2'(k) + skew;
            e2_data[128*k +: 128] = bank_rdata[e2_bank][port];
            if (e2_open && e2_open_quad == 2'(k)) begin
                for (int l = 0; l < 3; l++) begin
                    if (2'(l) < e2_open_lanes) begin
                        e2_data[128*k + 32*l +: 32] = e2_open_data[32*l +: 32];
                    end
                end
            end
        end
        e2_credits = '0;
        e2_counted = '0;
        e2_tail = '0;
        for (int p = 0; p < 16; p++) begin
            logic [31:0] dw;
            logic [8:0]  credits;

            dw = e2_data[32*p +: 32];
            if (!e2_sot[p] || !dw[30]) begin
                credits = '0;
            end else if (dw[9:0] == 10'd0) begin
                credits = 9'd256;
            end else begin
                credits = 9'((11'(dw[9:0]) + 11'd3) >> 2);
            end
            ends_after[p] = |(e2_eot >> p);
            started[p] = |(e2_sot << (15 - p));
            e2_credits[p / 3] = e2_credits[p / 3] | credits;
            e2_counted[p / 3] = e2_counted[p / 3] | (e2_sot[p] && ends_after[p]);
            e2_tail[p / 3] = e2_tail[p / 3] | (e2_sot[p] && !ends_after[p]);
        end
        e2_carried_end = |(e2_eot & ~started);
    end

    // E3: FORMAT
    logic             e3_valid;
    logic [3:0]       e3_queue;
    logic [511:0]     e3_data;
    logic [15:0]      e3_dw_valid;
    logic [15:0]      e3_sot;
    logic [15:0]      e3_eot;
    logic [5:0][8:0]  e3_credits;
    logic [5:0]       e3_counted;
    logic [5:0]       e3_tail;
    logic             e3_carried_end;
    logic [2:0]       e3_hdr_count;

    always_ff @(posedge clk) begin
        e3_queue <= e2_queue;
        e3_data <= e2_data;
        e3_dw_valid <= e2_dw_valid;
        e3_sot <= e2_sot;
        e3_eot <= e2_eot;
        e3_credits <= e2_credits;
        e3_counted <= e2_counted;
        e3_tail <= e2_tail;
        e3_carried_end <= e2_carried_end;
        e3_hdr_count <= 3'(count_ones16(e2_eot));
        if (rst) begin
            e3_valid <= 1'b0;
        end else begin
            e3_valid <= e2_valid;
        end
    end

    // Data credits of the TLP whose start has left but whose end has not
    logic [11:0][8:0] progress_credits;

    logic [511:0] beat_data;
    logic [10:0]  beat_credits;
    logic         beat_tail_open;
    logic [8:0]   beat_tail_credits;
    logic [1:0]   beat_vc;
    logic [1:0]   beat_type;

    always_comb begin
        logic [5:0][8:0] groups;
        logic [2:0][9:0] pairs;

        for (int p = 0; p < 16; p++) begin
            beat_data[32*p +: 32] = e3_dw_valid[p] ? e3_data[32*p +: 32] : 32'd0;
        end
        for (int g = 0; g < 6; g++) begin
            groups[g] = e3_counted[g] ? e3_credits[g] : 9'd0;
        end
        for (int i = 0; i < 3; i++) begin
            pairs[i] = 10'(groups[2*i]) + 10'(groups[2*i+1]);
        end
        beat_credits = 11'(pairs[0]) + 11'(pairs[1]) + 11'(pairs[2]) +
                       (e3_carried_end ? 11'(progress_credits[e3_queue]) : 11'd0);
        beat_tail_open = |e3_tail;
        beat_tail_credits = '0;
        for (int g = 0; g < 6; g++) begin
            if (e3_tail[g]) begin
                beat_tail_credits = beat_tail_credits | e3_credits[g];
            end
        end
        beat_vc = '0;
        beat_type = '0;
        for (int q = 0; q < 12; q++) begin
            if (e3_queue == 4'(q)) begin
                beat_vc = 2'(q / 3);
                beat_type = 2'(q % 3);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (e3_valid && beat_tail_open) begin
            progress_credits[e3_queue] <= beat_tail_credits;
        end
    end

    // OUTPUT FIFO
    // Four entries: the output register and a ring of three behind it. A pick lands four
    // cycles later behind every beat now in flight, so E0 picks only while the beats in flight
    // and the entries in use leave one free, counting this cycle's pop.
    typedef struct packed {
        logic [511:0] data;
        logic [15:0]  dw_valid;
        logic [15:0]  sot;
        logic [15:0]  eot;
        logic [1:0]   vc;
        logic [1:0]   kind;
        logic [2:0]   hdr;
        logic [10:0]  credits;
    } beat_t;

    beat_t       out_beat;
    logic        out_valid;
    beat_t [2:0] ring;
    logic [1:0]  ring_read;
    logic [1:0]  ring_write;
    logic [1:0]  ring_count;
    logic        pop;
    logic        head_load;
    logic        head_from_ring;
    logic [2:0]  ring_load;
    logic [2:0]  used;
    beat_t       new_beat;

    always_comb begin
        pop = out_valid && eg_ready;
        used = 3'(out_valid) + 3'(ring_count) + 3'(e1_valid) + 3'(e2_valid) + 3'(e3_valid);
        fifo_ok = used <= 3'd3 || (used == 3'd4 && pop);
        head_load = (!out_valid || eg_ready) && (ring_count != 0 || e3_valid);
        head_from_ring = ring_count != 0;
        for (int i = 0; i < 3; i++) begin
            ring_load[i] = e3_valid && ring_write == 2'(i) && (ring_count != 0 || out_valid && !eg_ready);
        end
        new_beat = '{
            data:     beat_data,
            dw_valid: e3_dw_valid,
            sot:      e3_sot,
            eot:      e3_eot,
            vc:       beat_vc,
            kind:     beat_type,
            hdr:      e3_hdr_count,
            credits:  beat_credits
        };
    end

    logic head_clk;

    fcm_clock_gate u_head_gate (
        .clk        (clk),
        .enable     (head_load),
        .test_enable(scan_en),
        .gated_clk  (head_clk)
    );

    always_ff @(posedge head_clk) begin
        out_beat <= head_from_ring ? ring[ring_read] : new_beat;
    end

    for (genvar i = 0; i < 3; i++) begin : gen_ring
        logic entry_clk;

        fcm_clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (ring_load[i]),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        beat_t entry;

        always_ff @(posedge entry_clk) begin
            entry <= new_beat;
        end

        assign ring[i] = entry;
    end

    logic flush_q;

    always_ff @(posedge clk) begin
        flush_q <= rst;
        if (rst) begin
            out_valid <= 1'b0;
            ring_read <= '0;
            ring_write <= '0;
            ring_count <= '0;
        end else begin
            if (head_load) begin
                out_valid <= 1'b1;
            end else if (pop) begin
                out_valid <= 1'b0;
            end
            if (head_load && head_from_ring) begin
                ring_read <= (ring_read == 2'd2) ? 2'd0 : ring_read + 2'd1;
            end
            if (|ring_load) begin
                ring_write <= (ring_write == 2'd2) ? 2'd0 : ring_write + 2'd1;
            end
            ring_count <= ring_count + 2'(|ring_load) - 2'(head_load && head_from_ring);
        end
    end

    // The reset closes the port at the edge that resets the FIFO as well
    assign eg_valid = out_valid & !rst_ports;
    assign eg_flush = flush_q | rst_ports;
    assign eg_data = out_beat.data;
    assign eg_dw_valid = out_beat.dw_valid;
    assign eg_sot = out_beat.sot;
    assign eg_eot = out_beat.eot;
    assign eg_vc = out_beat.vc;
    assign eg_type = out_beat.kind;

    // RELEASE
    always_ff @(posedge clk) begin
        rel_vc <= out_beat.vc;
        rel_cls <= out_beat.kind;
        rel_hdr <= out_beat.hdr;
        rel_data <= out_beat.credits;
        if (rst) begin
            rel_valid <= 1'b0;
            p_sent <= '0;
        end else begin
            rel_valid <= pop && out_beat.hdr != 0;
            if (pop && out_beat.kind == 2'd0) begin
                p_sent[out_beat.vc] <= p_sent[out_beat.vc] + 13'(out_beat.hdr);
            end
        end
    end

    // CHECKS
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(e3_valid && !head_load && ring_count == 2'd3));
            assert (!(pick && pick_end <= pick_pos));
        end
    end

endmodule
