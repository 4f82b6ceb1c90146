// Buffer allocator: packs received TLPs into per-queue lines of the receive buffer.
module fcm_alloc #(
    parameter int HDR_SLOTS = 5
) (
    input  logic                          clk,
    input  logic                          rst,
    input  logic                          scan_en,
    input  logic [15:0]                   cfg_tc_map,

    input  logic                          ck_valid,
    input  logic [511:0]                  ck_data,
    input  logic [4:0]                    ck_count,
    input  logic [15:0]                   ck_sot,
    input  logic [15:0]                   ck_eot,
    input  logic [HDR_SLOTS-1:0]          ck_slot_valid,
    input  logic [HDR_SLOTS-1:0][3:0]     ck_slot_pos,
    input  logic [HDR_SLOTS-1:0][1:0]     ck_slot_cls,
    input  logic [HDR_SLOTS-1:0][2:0]     ck_slot_tc,
    input  logic [HDR_SLOTS-1:0][8:0]     ck_slot_data_cr,

    output logic [HDR_SLOTS-1:0]          rx_tlp_valid,
    output logic [HDR_SLOTS-1:0][1:0]     rx_tlp_vc,
    output logic [HDR_SLOTS-1:0][1:0]     rx_tlp_cls,
    output logic [HDR_SLOTS-1:0][8:0]     rx_tlp_data_cr,

    output logic [11:0]                   view_open,        // the egress registers its own copies
    output logic [11:0][7:0]              view_open_pair,
    output logic [11:0]                   view_half,
    output logic [11:0][3:0]              view_fill,
    output logic [11:0]                   view_prev_valid,
    output logic [11:0][7:0]              view_prev_pair,
    output logic [11:0][1:0][15:0]        q_open_sot,
    output logic [11:0][1:0]              q_open_end,
    output logic [11:0][1:0][15:0]        q_prev_sot,
    output logic [11:0][1:0]              q_prev_end,
    output logic [11:0]                   q_closing,
    output logic [11:0]                   line_pending,
    output logic [11:0][8:0]              line_pending_addr,
    output logic [1:0]                    bank_hold,
    output logic [11:0]                   link_pending,
    output logic [11:0][7:0]              link_from,
    output logic [11:0]                   link_pending_ahead,
    output logic [11:0][7:0]              link_from_ahead,
    output logic [11:0][7:0]              link_to,
    output logic                          link_busy,
    output logic                          desc_busy,

    output logic [11:0][3:0]              order_allowed,
    input  logic [11:0][2:0]              order_taken,
    input  logic [3:0][12:0]              p_sent,

    input  logic                          free_valid,
    input  logic [7:0]                    free_pair,

    input  logic [1:0]                    bank_read,
    input  logic [7:0]                    bank_read_addr,
    input  logic [1:0]                    asm_read,
    input  logic [3:0]                    asm_read_queue,
    output logic [1:0][511:0]             line_data,
    output logic [1:0]                    bank_ce,
    output logic [1:0]                    bank_we,
    output logic [1:0][7:0]               bank_addr,

    input  logic                          link_read,
    input  logic [7:0]                    link_read_addr,
    output logic                          link_ce,
    output logic                          link_we,
    output logic [7:0]                    link_addr,
    output logic [33:0]                   link_wdata,

    input  logic                          desc_read,
    input  logic [7:0]                    desc_read_addr,
    output logic                          desc_ce,
    output logic                          desc_we,
    output logic [7:0]                    desc_addr,
    output logic [33:0]                   desc_wdata
);

    localparam int SEGS = HDR_SLOTS + 1;
    localparam int EARLY = (HDR_SLOTS >= 5) ? 2 : 1;   // early barrier groups per chunk

    // ---------------------------------------------------------------------
    // LOCAL RESETS
    // ---------------------------------------------------------------------

    // The core reset is registered again for each region of the allocator,
    // so that no single net reaches every register. The allocator then enters
    // and leaves reset a cycle after the core. Nothing reaches it in the first
    // cycles after a release, because rx_ready waits for the configuration,
    // and rx_tlp_valid, which other units count, is held in reset over both
    // cycles.
    logic       classify_rst;
    logic       free_rst;
    logic       merge_rst;
    logic [1:0] barrier_rst;    // queues 0 to 5, 6 to 11
    logic       count_rst;

    (* keep *) always_ff @(posedge clk) begin
        classify_rst <= rst;
    end

    (* keep *) always_ff @(posedge clk) begin
        free_rst <= rst;
    end

    (* keep *) always_ff @(posedge clk) begin
        merge_rst <= rst;
    end

    for (genvar g = 0; g < 2; g++) begin : gen_barrier_reset
        logic copy;

        (* keep *) always_ff @(posedge clk) begin
            copy <= rst;
        end

        assign barrier_rst[g] = copy;
    end

    assign count_rst = rst || classify_rst;

    // ---------------------------------------------------------------------
    // CLASSIFY
    // ---------------------------------------------------------------------

    // Local copy of the TC map, one cycle behind the core register. The map
    // changes only when the configuration is loaded, and rx_ready rises a cycle
    // after that, so the first chunk reaches A0 well after the copy has it.
    logic [15:0] tc_map;

    always_ff @(posedge clk) begin
        tc_map <= cfg_tc_map;
    end

    // Slot queues
    logic [HDR_SLOTS-1:0]      slot_on;
    logic [HDR_SLOTS-1:0][1:0] slot_vc;
    logic [HDR_SLOTS-1:0][3:0] slot_queue;

    always_comb begin
        for (int s = 0; s < HDR_SLOTS; s++) begin
            slot_on[s] = ck_valid & ck_slot_valid[s];
            slot_vc[s] = tc_map[2*ck_slot_tc[s] +: 2];
            slot_queue[s] = 4'(slot_vc[s] * 3) + 4'(ck_slot_cls[s]);
        end
    end

    // Segments: the continuation of the previous chunk's last TLP, then one per slot
    logic [3:0]            cont_queue;
    logic [SEGS-1:0]       seg_on;
    logic [SEGS-1:0][3:0]  seg_queue;
    logic [SEGS-1:0][4:0]  seg_start;
    logic [SEGS-1:0][4:0]  seg_end;
    logic [SEGS-1:0][4:0]  seg_len;
    logic [SEGS-1:0]       seg_last_eot;
    logic [3:0]            cont_queue_next;

    always_comb begin
        seg_start[0] = '0;
        seg_queue[0] = cont_queue;
        for (int s = 0; s < HDR_SLOTS; s++) begin
            seg_start[s+1] = {1'b0, ck_slot_pos[s]};
            seg_queue[s+1] = slot_queue[s];
        end
        for (int j = 0; j < SEGS; j++) begin
            if (j < HDR_SLOTS && slot_on[j % HDR_SLOTS]) begin
                seg_end[j] = {1'b0, ck_slot_pos[j % HDR_SLOTS]};
            end else begin
                seg_end[j] = ck_valid ? ck_count : 5'd0;
            end
            seg_len[j] = seg_end[j] - seg_start[j];
            if (j == 0) begin
                seg_on[j] = ck_valid && seg_len[j] != 0;
            end else begin
                seg_on[j] = slot_on[j-1];
            end
            seg_last_eot[j] = ck_eot[4'(seg_end[j] - 5'd1)];
        end
        cont_queue_next = cont_queue;
        for (int j = 0; j < SEGS; j++) begin
            if (seg_on[j]) begin
                cont_queue_next = seg_queue[j];
            end
        end
    end

    // DWs per queue, and the earlier segments of each segment's queue
    logic [11:0][4:0]          queue_dws;
    logic [11:0]               queue_last_eot;
    logic [SEGS-1:0][SEGS-1:0] seg_before;

    always_comb begin
        for (int q = 0; q < 12; q++) begin
            queue_dws[q] = '0;
            queue_last_eot[q] = 1'b0;
            for (int j = 0; j < SEGS; j++) begin
                if (seg_on[j] && seg_queue[j] == 4'(q)) begin
                    queue_dws[q] = queue_dws[q] + seg_len[j];
                    queue_last_eot[q] = seg_last_eot[j];
                end
            end
        end
        for (int j = 0; j < SEGS; j++) begin
            for (int i = 0; i < SEGS; i++) begin
                seg_before[j][i] = i < j && seg_on[i] && seg_queue[i] == seg_queue[j];
            end
        end
    end

    // Ordering barriers: P TLPs of the chunk per VC, and those before the last
    // start of each queue. The received count is added in A0.
    logic [HDR_SLOTS-1:0][2:0] p_before;
    logic [3:0][2:0]           p_count;
    logic [11:0]               barrier_push;
    logic [11:0][2:0]          barrier_earlier;
    logic [11:0][2:0]          barrier_count;

    // Early groups: the starts of a queue that come before a P of the same
    // chunk, given as a start count and the number of P TLPs fewer than the
    // last start that they wait for. The last group takes every start below
    // the last start's barrier. At five slots a chunk can hold a third
    // barrier, so the first group takes the starts of the first barrier.
    logic [11:0]                   early_valid;
    logic [11:0][EARLY-1:0][2:0]   early_delta;
    logic [11:0][EARLY-1:0][2:0]   early_count;

    always_comb begin
        for (int s = 0; s < HDR_SLOTS; s++) begin
            p_before[s] = '0;
            for (int i = 0; i < s; i++) begin
                if (slot_on[i] && ck_slot_cls[i] == 2'd0 && slot_vc[i] == slot_vc[s]) begin
                    p_before[s] = p_before[s] + 3'd1;
                end
            end
        end
        for (int v = 0; v < 4; v++) begin
            p_count[v] = '0;
            for (int s = 0; s < HDR_SLOTS; s++) begin
                if (slot_on[s] && ck_slot_cls[s] == 2'd0 && slot_vc[s] == 2'(v)) begin
                    p_count[v] = p_count[v] + 3'd1;
                end
            end
        end
        for (int q = 0; q < 12; q++) begin
            logic [2:0] earlier;

            barrier_count[q] = '0;
            earlier = '0;
            for (int s = 0; s < HDR_SLOTS; s++) begin
                if (slot_on[s] && slot_queue[s] == 4'(q)) begin
                    barrier_count[q] = barrier_count[q] + 3'd1;
                    earlier = p_before[s];
                end
            end
            barrier_earlier[q] = earlier;
            barrier_push[q] = (q % 3 != 0) && barrier_count[q] != 0;
        end

        for (int q = 0; q < 12; q++) begin
            logic       seen;
            logic [2:0] first;
            logic [2:0] first_count;
            logic [2:0] below;
            logic [2:0] below_count;

            seen = 1'b0;
            first = '0;
            for (int s = 0; s < HDR_SLOTS; s++) begin
                if (slot_on[s] && slot_queue[s] == 4'(q) && !seen) begin
                    first = p_before[s];
                    seen = 1'b1;
                end
            end
            first_count = '0;
            below = '0;
            below_count = '0;
            for (int s = 0; s < HDR_SLOTS; s++) begin
                if (slot_on[s] && slot_queue[s] == 4'(q)) begin
                    if (p_before[s] == first) begin
                        first_count = first_count + 3'd1;
                    end
                    if (p_before[s] != barrier_earlier[q]) begin
                        below = p_before[s];
                        below_count = below_count + 3'd1;
                    end
                end
            end
            early_valid[q] = (q % 3 != 0) && below_count != 0;
            early_delta[q][EARLY-1] = barrier_earlier[q] - below;
            early_count[q][EARLY-1] = below_count;
            if (EARLY > 1) begin
                early_delta[q][0] = barrier_earlier[q] - first;
                early_count[q][0] = first_count;
            end
        end
    end

    // Classify register
    logic [15:0][32:0]    c_lane;
    logic [SEGS-1:0]      c_seg_on;
    logic [SEGS-1:0][3:0] c_seg_queue;
    logic [SEGS-1:0][4:0] c_seg_start;
    logic [SEGS-1:0][4:0] c_seg_len;
    logic [SEGS-1:0][SEGS-1:0] c_seg_before;
    logic [11:0][4:0]     c_queue_dws;
    logic [11:0]          c_queue_last_eot;
    logic [11:0]          c_barrier_push;
    logic [11:0][2:0]     c_barrier_earlier;
    logic [11:0][2:0]     c_barrier_count;
    logic [11:0]          c_early_valid;
    logic [11:0][EARLY-1:0][2:0] c_early_delta;
    logic [11:0][EARLY-1:0][2:0] c_early_count;
    logic [3:0][12:0]     c_p_received;    // P TLPs before the registered chunk
    logic [3:0][2:0]      c_p_count;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 16; k++) begin
            c_lane[k] <= {ck_sot[k], ck_data[32*k +: 32]};
        end
        c_seg_queue <= seg_queue;
        c_seg_start <= seg_start;
        c_seg_len <= seg_len;
        c_seg_before <= seg_before;
        c_queue_dws <= queue_dws;
        c_queue_last_eot <= queue_last_eot;
        c_barrier_earlier <= barrier_earlier;
        c_barrier_count <= barrier_count;
        c_early_delta <= early_delta;
        c_early_count <= early_count;
        for (int s = 0; s < HDR_SLOTS; s++) begin
            rx_tlp_vc[s] <= slot_vc[s];
            rx_tlp_cls[s] <= ck_slot_cls[s];
            rx_tlp_data_cr[s] <= ck_slot_data_cr[s];
        end
        if (count_rst) begin
            rx_tlp_valid <= '0;
        end else begin
            rx_tlp_valid <= slot_on;
        end
        if (classify_rst) begin
            c_seg_on <= '0;
            c_barrier_push <= '0;
            c_early_valid <= '0;
            cont_queue <= '0;
            c_p_received <= '0;
            c_p_count <= '0;
        end else begin
            c_seg_on <= seg_on;
            c_barrier_push <= barrier_push;
            c_early_valid <= early_valid;
            cont_queue <= cont_queue_next;
            for (int v = 0; v < 4; v++) begin
                c_p_received[v] <= c_p_received[v] + 13'(c_p_count[v]);
            end
            c_p_count <= p_count;
        end
    end

    // ---------------------------------------------------------------------
    // A0 ALLOCATE
    // ---------------------------------------------------------------------

    function automatic logic [3:0] count_ones(input logic [11:0] bits);
        logic [5:0][1:0] pairs;
        logic [2:0][2:0] quads;

        for (int i = 0; i < 6; i++) begin
            pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
        end
        for (int i = 0; i < 3; i++) begin
            quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
        end
        return 4'(quads[0]) + 4'(quads[1]) + 4'(quads[2]);
    endfunction

    // Tail state (state after the chunk in A0)
    logic [11:0]      tail_open;
    logic [11:0][7:0] tail_pair;
    logic [11:0]      tail_half;
    logic [11:0][3:0] tail_fill;
    logic [11:0]      tail_prev_valid;
    logic [11:0][7:0] tail_prev_pair;
    logic [11:0][4:0] tail_need_at;   // fewest DWs that take a new pair

    // Free pair prefetch
    logic [15:0][7:0] prefetch_pair;
    logic [3:0]       prefetch_read;
    logic [4:0]       prefetch_count;

    logic [11:0][3:0] fill_before;
    logic [11:0][4:0] fill_sum;
    logic [11:0]      queue_on;
    logic [11:0]      line_close;
    logic [11:0]      pair_close;
    logic [11:0]      need_pair;
    logic [11:0]      wraps;
    logic [11:0][2:0] pair_rank;
    logic [11:0][7:0] new_pair;
    logic [11:0][7:0] cur_pair;
    logic [11:0]      cur_half;
    logic [11:0][8:0] closed_line;
    logic [11:0]      prev_alive;
    logic [11:0]      link_event;
    logic [11:0][7:0] link_event_from;
    logic [2:0]       pairs_taken;
    logic [SEGS-1:0][7:0] offered_pair;

    logic [11:0]      tail_open_next;
    logic [11:0][7:0] tail_pair_next;
    logic [11:0]      tail_half_next;
    logic [11:0][3:0] tail_fill_next;
    logic [11:0]      tail_prev_valid_next;
    logic [11:0][7:0] tail_prev_pair_next;
    logic [11:0][4:0] tail_need_at_next;

    always_comb begin
        for (int q = 0; q < 12; q++) begin
            fill_before[q] = tail_open[q] ? tail_fill[q] : 4'd0;
            fill_sum[q] = {1'b0, fill_before[q]} + c_queue_dws[q];
            queue_on[q] = c_queue_dws[q] != 0;
            line_close[q] = queue_on[q] && fill_sum[q][4];
            wraps[q] = line_close[q] && fill_sum[q][3:0] != 0;
            pair_close[q] = line_close[q] && tail_open[q] && tail_half[q];
            // A single compare against the registered threshold keeps the
            // fill sum off the pair rank and the pair select
            need_pair[q] = c_queue_dws[q] >= tail_need_at[q];
        end

        // Pairs taken by the queues below, each counted on its own as a tree
        for (int q = 0; q < 12; q++) begin
            pair_rank[q] = 3'(count_ones(need_pair & ((12'd1 << q) - 12'd1)));
        end
        pairs_taken = 3'(count_ones(need_pair));

        // Only the queues of one chunk take pairs, so a rank never passes SEGS - 1
        for (int k = 0; k < SEGS; k++) begin
            offered_pair[k] = prefetch_pair[4'(prefetch_read + 4'(k))];
        end

        for (int q = 0; q < 12; q++) begin
            new_pair[q] = offered_pair[(pair_rank[q] < 3'(SEGS)) ? pair_rank[q] : 3'd0];
            cur_pair[q] = tail_open[q] ? tail_pair[q] : new_pair[q];
            cur_half[q] = tail_open[q] && tail_half[q];
            closed_line[q] = {cur_pair[q], cur_half[q] ^ q[0]};
            // A last pair that the egress has already freed gets no link,
            // because its entry may belong to another queue by now
            prev_alive[q] = tail_prev_valid[q] && !(free_valid && free_pair == tail_prev_pair[q]);
            link_event[q] = need_pair[q] && (tail_open[q] || prev_alive[q]);
            link_event_from[q] = tail_open[q] ? tail_pair[q] : tail_prev_pair[q];

            tail_open_next[q] = tail_open[q];
            tail_pair_next[q] = tail_pair[q];
            tail_half_next[q] = tail_half[q];
            tail_fill_next[q] = tail_fill[q];
            tail_prev_valid_next[q] = prev_alive[q];
            tail_prev_pair_next[q] = tail_prev_pair[q];
            if (queue_on[q]) begin
                tail_open_next[q] = 1'b1;
                tail_pair_next[q] = cur_pair[q];
                tail_half_next[q] = cur_half[q] | line_close[q];
                tail_fill_next[q] = fill_sum[q][3:0];
                if (pair_close[q]) begin
                    tail_prev_valid_next[q] = 1'b1;
                    tail_prev_pair_next[q] = tail_pair[q];
                    tail_open_next[q] = wraps[q];
                    tail_pair_next[q] = new_pair[q];
                    tail_half_next[q] = 1'b0;
                end
            end
            tail_need_at_next[q] = !tail_open_next[q] ? 5'd1 :
                                   !tail_half_next[q] ? 5'd17 : 5'd17 - 5'(tail_fill_next[q]);
        end
    end

    // Rotate amounts: DW k of a segment goes to queue lane (first lane + k) mod 16
    logic [SEGS-1:0][3:0] seg_lane;
    logic [SEGS-1:0][3:0] seg_rotate;

    always_comb begin
        for (int j = 0; j < SEGS; j++) begin
            logic [3:0] offset;

            offset = '0;
            for (int i = 0; i < j; i++) begin
                if (c_seg_before[j][i]) begin
                    offset = offset + c_seg_len[i][3:0];
                end
            end
            seg_lane[j] = fill_before[c_seg_queue[j]] + offset;
            seg_rotate[j] = seg_lane[j] - c_seg_start[j][3:0];
        end
    end

    // A0 register
    logic [15:0][32:0]    a0_lane;
    logic [SEGS-1:0]      a0_seg_on;
    logic [SEGS-1:0][3:0] a0_seg_queue;
    logic [SEGS-1:0][3:0] a0_seg_lane;
    logic [SEGS-1:0][4:0] a0_seg_len;
    logic [SEGS-1:0][3:0] a0_seg_rotate;
    logic [11:0]          a0_queue_on;
    logic [11:0]          a0_line_close;
    logic [11:0]          a0_pair_close;
    logic [11:0]          a0_wraps;
    logic [11:0][3:0]     a0_fill_before;
    logic [11:0]          a0_cur_half;
    logic [11:0][8:0]     a0_closed_line;
    logic [11:0]          a0_last_eot;
    logic [11:0]          a0_link_event;
    logic [11:0][7:0]     a0_link_from;
    logic [11:0][7:0]     a0_link_to;
    logic [11:0]          a0_barrier_push;
    logic [11:0][12:0]    a0_barrier_value;
    logic [11:0][2:0]     a0_barrier_count;
    logic [11:0]          a0_early_valid;
    logic [11:0][EARLY-1:0][2:0] a0_early_delta;
    logic [11:0][EARLY-1:0][2:0] a0_early_count;

    always_ff @(posedge clk) begin
        a0_lane <= c_lane;
        a0_seg_queue <= c_seg_queue;
        a0_seg_lane <= seg_lane;
        a0_seg_len <= c_seg_len;
        a0_seg_rotate <= seg_rotate;
        a0_fill_before <= fill_before;
        a0_cur_half <= cur_half;
        a0_closed_line <= closed_line;
        a0_last_eot <= c_queue_last_eot;
        a0_link_from <= link_event_from;
        a0_link_to <= new_pair;
        a0_wraps <= wraps;
        for (int q = 0; q < 12; q++) begin
            a0_barrier_value[q] <= c_p_received[q / 3] + 13'(c_barrier_earlier[q]);
        end
        a0_barrier_count <= c_barrier_count;
        a0_early_delta <= c_early_delta;
        a0_early_count <= c_early_count;
        if (classify_rst) begin
            a0_seg_on <= '0;
            a0_queue_on <= '0;
            a0_line_close <= '0;
            a0_pair_close <= '0;
            a0_link_event <= '0;
            a0_barrier_push <= '0;
            a0_early_valid <= '0;
            tail_open <= '0;
            tail_half <= '0;
            tail_fill <= '0;
            tail_prev_valid <= '0;
            tail_need_at <= {12{5'd1}};
        end else begin
            a0_seg_on <= c_seg_on;
            a0_queue_on <= queue_on;
            a0_line_close <= line_close;
            a0_pair_close <= pair_close;
            a0_link_event <= link_event;
            a0_barrier_push <= c_barrier_push;
            a0_early_valid <= c_early_valid;
            tail_open <= tail_open_next;
            tail_half <= tail_half_next;
            tail_fill <= tail_fill_next;
            tail_prev_valid <= tail_prev_valid_next;
            tail_need_at <= tail_need_at_next;
        end
        tail_pair <= tail_pair_next;
        tail_prev_pair <= tail_prev_pair_next;
    end

    // ---------------------------------------------------------------------
    // FREE LIST
    // ---------------------------------------------------------------------

    // The prefetch holds 16 pairs. A chunk takes at most one pair per queue
    // that it touches (6), and a burst of every queue crossing a pair
    // boundary takes 12 within a few cycles, while the bitmap refills one
    // pair a cycle.
    logic [255:0] free_map;
    logic [15:0]  free_group;
    logic [3:0]   found_group;
    logic [3:0]   found_index;
    logic         found;

    always_comb begin
        for (int g = 0; g < 16; g++) begin
            free_group[g] = |free_map[16*g +: 16];
        end
        found = |free_group;
        found_group = '0;
        for (int g = 15; g >= 0; g--) begin
            if (free_group[g]) begin
                found_group = 4'(g);
            end
        end
        found_index = '0;
        for (int i = 15; i >= 0; i--) begin
            if (free_map[{found_group, 4'(i)}]) begin
                found_index = 4'(i);
            end
        end
    end

    logic refill;
    assign refill = found && prefetch_count != 5'd16;

    always_ff @(posedge clk) begin
        if (free_rst) begin
            free_map <= '1;
            prefetch_read <= '0;
            prefetch_count <= '0;
        end else begin
            if (refill) begin
                free_map[{found_group, found_index}] <= 1'b0;
                prefetch_pair[4'(prefetch_read + prefetch_count[3:0])] <= {found_group, found_index};
            end
            if (free_valid) begin
                free_map[free_pair] <= 1'b1;
            end
            prefetch_read <= prefetch_read + 4'(pairs_taken);
            prefetch_count <= prefetch_count - 5'(pairs_taken) + 5'(refill);
        end
    end

    // ---------------------------------------------------------------------
    // A1 ROTATE AND LANE MASKS
    // ---------------------------------------------------------------------

    logic [SEGS-1:0][15:0] seg_mask;

    always_comb begin
        for (int j = 0; j < SEGS; j++) begin
            for (int p = 0; p < 16; p++) begin
                seg_mask[j][p] = a0_seg_on[j] && {1'b0, 4'(4'(p) - a0_seg_lane[j])} < a0_seg_len[j];
            end
        end
    end

    // Line loads of A2, one register per clock gate, so that each gate enable
    // is a local hop from a register instead of a decode across the DW slices
    logic [11:0][1:0][15:0] line_load_next;

    always_comb begin
        for (int q = 0; q < 12; q++) begin
            for (int p = 0; p < 16; p++) begin
                logic write;
                logic old;

                write = 1'b0;
                for (int j = 0; j < SEGS; j++) begin
                    write = write | (a0_seg_queue[j] == 4'(q) && seg_mask[j][p]);
                end
                old = 4'(p) < a0_fill_before[q];
                for (int h = 0; h < 2; h++) begin
                    line_load_next[q][h][p] = write && ((h[0] ^ a0_cur_half[q]) == old);
                end
            end
        end
    end

    logic [SEGS-1:0][15:0]       a1_seg_mask;
    logic [SEGS-1:0][3:0]        a1_seg_queue;
    logic [11:0]                 a1_queue_on;
    logic [11:0]                 a1_line_close;
    logic [11:0]                 a1_pair_close;
    logic [11:0]                 a1_wraps;
    logic [11:0][3:0]            a1_fill_before;
    logic [11:0]                 a1_cur_half;
    logic [11:0][8:0]            a1_closed_line;
    logic [11:0]                 a1_last_eot;
    logic [11:0]                 a1_link_event;
    logic [11:0][7:0]            a1_link_from;
    logic [11:0][7:0]            a1_link_to;
    logic [11:0][1:0][15:0]      a1_line_load;

    // Queue view one stage behind the tail
    logic [11:0]      view1_open;
    logic [11:0][7:0] view1_pair;
    logic [11:0]      view1_half;
    logic [11:0][3:0] view1_fill;
    logic [11:0]      view1_prev_valid;
    logic [11:0][7:0] view1_prev_pair;

    always_ff @(posedge clk) begin
        a1_seg_mask <= seg_mask;
        a1_seg_queue <= a0_seg_queue;
        a1_wraps <= a0_wraps;
        a1_fill_before <= a0_fill_before;
        a1_cur_half <= a0_cur_half;
        a1_closed_line <= a0_closed_line;
        a1_last_eot <= a0_last_eot;
        a1_link_from <= a0_link_from;
        a1_link_to <= a0_link_to;
        a1_line_load <= line_load_next;
        view1_pair <= tail_pair;
        view1_prev_pair <= tail_prev_pair;
        if (merge_rst) begin
            a1_queue_on <= '0;
            a1_line_close <= '0;
            a1_pair_close <= '0;
            a1_link_event <= '0;
            view1_open <= '0;
            view1_half <= '0;
            view1_fill <= '0;
            view1_prev_valid <= '0;
        end else begin
            a1_queue_on <= a0_queue_on;
            a1_line_close <= a0_line_close;
            a1_pair_close <= a0_pair_close;
            a1_link_event <= a0_link_event;
            view1_open <= tail_open;
            view1_half <= tail_half;
            view1_fill <= tail_fill;
            view1_prev_valid <= tail_prev_valid;
        end
    end

    // Barrier FIFOs of the NP and Cpl queues, four entries each, kept as a
    // ring. An entry holds a barrier and the running count of the queue's
    // starts up to its last TLP, so the starts left in the leading entries are
    // one subtraction from the count taken. A push whose barrier equals the
    // last entry's joins it; a push into a full FIFO is merged into the last
    // entry, which only delays the TLPs of that entry. Barriers rise along the
    // ring, so the entries that the sent P count has reached are a prefix, and
    // one entry a cycle is checked and one retired.
    //
    // An entry may also hold the early groups of its chunk. They let the
    // starts of the first entry not yet reached go ahead of the entry's own
    // barrier once the P TLPs that they follow have been sent. A full FIFO
    // takes the early groups of the merged chunk, which cover the starts
    // already in the last entry as well, because those wait for no P of the
    // chunk.
    logic [11:0][3:0][12:0] barrier_val;
    logic [11:0][12:0]      barrier_last;      // barrier of the last entry
    logic [11:0][3:0][11:0] barrier_end;
    logic [11:0][3:0][11:0] entry_left;        // barrier_end less starts_taken
    logic [11:0][1:0]       barrier_head;
    logic [11:0][2:0]       barrier_used;
    logic [11:0][2:0]       barrier_done;
    logic [11:0][11:0]      starts_taken;
    logic [11:0][11:0]      starts_pushed;
    logic [11:0][3:0]                   early_on;
    logic [11:0][3:0][EARLY-1:0][2:0]   early_gap;
    logic [11:0][3:0][EARLY-1:0][11:0]  early_end;

    logic [11:0][2:0]       taken_last;
    logic [11:0][3:0][12:0] barrier_val_next;
    logic [11:0][12:0]      barrier_last_next;
    logic [11:0][3:0][11:0] barrier_end_next;
    logic [11:0][3:0][11:0] entry_left_next;
    logic [11:0][1:0]       barrier_head_next;
    logic [11:0][2:0]       barrier_used_next;
    logic [11:0][2:0]       barrier_done_next;
    logic [11:0][11:0]      starts_taken_next;
    logic [11:0][11:0]      starts_pushed_next;
    logic [11:0][3:0]                   early_on_next;
    logic [11:0][3:0][EARLY-1:0][2:0]   early_gap_next;
    logic [11:0][3:0][EARLY-1:0][11:0]  early_end_next;

    // A negative count gives no starts. It can only arise when a full FIFO
    // raises the barrier of an entry whose starts were already taken.
    function automatic logic [3:0] saturate(input logic [11:0] left);
        if (left[11]) begin
            return 4'd0;
        end
        return (left >= 12'd15) ? 4'd15 : left[3:0];
    endfunction

    logic [11:0][3:0] allowed_next;

    always_comb begin
        for (int q = 0; q < 12; q++) begin
            logic [3:0][11:0] left;
            logic [3:0]       spent;
            logic             retire;
            logic [12:0]      distance;
            logic             reach;
            logic [2:0]       used;
            logic [2:0]       done;
            logic [1:0]       head;
            logic [1:0]       last;
            logic             same;
            logic             merge;
            logic [3:0][3:0]  entry_allowed;
            logic [11:0]      pushed_left;
            logic [3:0]       pushed_allowed;
            logic [3:0][3:0]  allowed_case;
            logic [3:0]       early_hit;
            logic [3:0][3:0]  early_allowed;

            // Starts left in each entry, and whether last cycle's pick took
            // the last of them. The starts left are registered for every
            // entry, so that the retire is a short compare and the
            // subtraction stays off the push select.
            starts_taken_next[q] = starts_taken[q] + 12'(taken_last[q]);
            for (int k = 0; k < 4; k++) begin
                left[k] = entry_left[q][k];
                spent[k] = left[k][11] || left[k] <= 12'(taken_last[q]);
                entry_allowed[k] = saturate(left[k] - 12'(taken_last[q]));
                entry_left_next[q][k] = left[k] - 12'(taken_last[q]);
            end
            pushed_left = starts_pushed[q] + 12'(a0_barrier_count[q]) - starts_taken_next[q];
            pushed_allowed = saturate(pushed_left);

            // Early groups of every entry reached by the sent P count, the
            // later group first
            for (int k = 0; k < 4; k++) begin
                logic [12:0] gap_distance;

                gap_distance = p_sent[q / 3] - barrier_val[q][k];
                early_hit[k] = 1'b0;
                early_allowed[k] = '0;
                for (int g = 0; g < EARLY; g++) begin
                    logic [12:0] reached;

                    reached = gap_distance + 13'(early_gap[q][k][g]);
                    if (early_on[q][k] && !reached[12]) begin
                        early_hit[k] = 1'b1;
                        early_allowed[k] = saturate(early_end[q][k][g] - starts_taken_next[q]);
                    end
                end
            end

            // Retire the head entry once its last start is taken
            retire = barrier_done[q] != 0 && spent[barrier_head[q]];

            // Sent P count reached by the first entry still waiting
            distance = p_sent[q / 3] - barrier_val[q][2'(barrier_head[q] + 2'(barrier_done[q]))];
            reach = barrier_done[q] < barrier_used[q] && !distance[12];

            // A retire moves the head and both counts by one, so the entries
            // checked and pushed are indexed from the registers
            head = barrier_head[q] + 2'(retire);
            used = barrier_used[q] - 3'(retire);
            done = barrier_done[q] - 3'(retire) + 3'(reach);

            // Push the chunk's starts
            barrier_val_next[q] = barrier_val[q];
            barrier_end_next[q] = barrier_end[q];
            early_on_next[q] = early_on[q];
            early_gap_next[q] = early_gap[q];
            early_end_next[q] = early_end[q];
            starts_pushed_next[q] = starts_pushed[q];
            last = 2'(barrier_head[q] + 2'(barrier_used[q]) - 2'd1);
            same = barrier_last[q] == a0_barrier_value[q];
            merge = used != 0 && same;
            barrier_last_next[q] = (a0_barrier_push[q] && !merge) ? a0_barrier_value[q] : barrier_last[q];
            if (a0_barrier_push[q]) begin
                starts_pushed_next[q] = starts_pushed[q] + 12'(a0_barrier_count[q]);
                if (merge) begin
                    barrier_end_next[q][last] = starts_pushed_next[q];
                    entry_left_next[q][last] = pushed_left;
                end else if (used == 3'd4) begin
                    barrier_val_next[q][last] = a0_barrier_value[q];
                    barrier_end_next[q][last] = starts_pushed_next[q];
                    entry_left_next[q][last] = pushed_left;
                    early_on_next[q][last] = a0_early_valid[q];
                    for (int g = 0; g < EARLY; g++) begin
                        early_gap_next[q][last][g] = a0_early_delta[q][g];
                        early_end_next[q][last][g] = starts_pushed[q] + 12'(a0_early_count[q][g]);
                    end
                    if (done == 3'd4) begin
                        done = 3'd3;
                    end
                end else begin
                    barrier_val_next[q][2'(last + 2'd1)] = a0_barrier_value[q];
                    barrier_end_next[q][2'(last + 2'd1)] = starts_pushed_next[q];
                    entry_left_next[q][2'(last + 2'd1)] = pushed_left;
                    early_on_next[q][2'(last + 2'd1)] = a0_early_valid[q];
                    for (int g = 0; g < EARLY; g++) begin
                        early_gap_next[q][2'(last + 2'd1)][g] = a0_early_delta[q][g];
                        early_end_next[q][2'(last + 2'd1)][g] = starts_pushed[q] + 12'(a0_early_count[q][g]);
                    end
                    used = used + 3'd1;
                end
            end
            barrier_head_next[q] = head;
            barrier_used_next[q] = used;
            barrier_done_next[q] = done;

            // Starts the egress may take next cycle: those of the entries that
            // the sent P count has reached. The count is worked out for each
            // outcome of the retire and reach checks, which then pick one, so
            // that the egress gets a register.
            for (int c = 0; c < 4; c++) begin
                logic [1:0] case_head;
                logic [2:0] case_used;
                logic [2:0] case_done;
                logic [1:0] case_entry;
                logic [1:0] case_reached;
                logic [1:0] case_waiting;
                logic       case_raised;

                case_head = barrier_head[q] + 2'(c[0]);
                case_used = barrier_used[q] - 3'(c[0]);
                case_done = barrier_done[q] - 3'(c[0]) + 3'(c[1]);
                case_entry = last;
                case_raised = 1'b0;
                if (a0_barrier_push[q] && !(case_used != 0 && same)) begin
                    case_raised = case_used == 3'd4;
                    if (case_used == 3'd4) begin
                        if (case_done == 3'd4) begin
                            case_done = 3'd3;
                        end
                    end else begin
                        case_entry = 2'(last + 2'd1);
                    end
                end
                case_reached = 2'(case_head + 2'(case_done) - 2'd1);

                // The first entry still waiting may let its early groups go.
                // An entry pushed or raised in this cycle is checked from the
                // next one.
                case_waiting = 2'(case_head + 2'(case_done));
                if (case_done < case_used && !(case_raised && case_waiting == last) &&
                    early_hit[case_waiting]) begin
                    allowed_case[c] = early_allowed[case_waiting];
                end else if (case_done == 0) begin
                    allowed_case[c] = 4'd0;
                end else if (a0_barrier_push[q] && case_entry == case_reached) begin
                    allowed_case[c] = pushed_allowed;
                end else begin
                    allowed_case[c] = entry_allowed[case_reached];
                end
            end
            allowed_next[q] = allowed_case[{reach, retire}];
            if (q % 3 == 0) begin
                allowed_next[q] = 4'd15;
            end

            // P queues never wait
            if (q % 3 == 0) begin
                barrier_val_next[q] = '0;
                barrier_end_next[q] = '0;
                entry_left_next[q] = '0;
                early_on_next[q] = '0;
                early_gap_next[q] = '0;
                early_end_next[q] = '0;
                barrier_head_next[q] = '0;
                barrier_used_next[q] = '0;
                barrier_done_next[q] = '0;
                starts_taken_next[q] = '0;
                starts_pushed_next[q] = '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        barrier_val <= barrier_val_next;
        barrier_end <= barrier_end_next;
        entry_left <= entry_left_next;
        barrier_last <= barrier_last_next;
        early_gap <= early_gap_next;
        early_end <= early_end_next;
        for (int q = 0; q < 12; q++) begin
            if (barrier_rst[q / 6]) begin
                order_allowed[q] <= (q % 3 == 0) ? 4'd15 : 4'd0;
                taken_last[q] <= '0;
                barrier_head[q] <= '0;
                barrier_used[q] <= '0;
                barrier_done[q] <= '0;
                early_on[q] <= '0;
                starts_taken[q] <= '0;
                starts_pushed[q] <= '0;
            end else begin
                order_allowed[q] <= allowed_next[q];
                taken_last[q] <= order_taken[q];
                barrier_head[q] <= barrier_head_next[q];
                barrier_used[q] <= barrier_used_next[q];
                barrier_done[q] <= barrier_done_next[q];
                early_on[q] <= early_on_next[q];
                starts_taken[q] <= starts_taken_next[q];
                starts_pushed[q] <= starts_pushed_next[q];
            end
        end
    end

    // ---------------------------------------------------------------------
    // A2 MERGE
    // ---------------------------------------------------------------------

    // Lane selects for the checks, and the lane slices. Each slice rotates,
    // merges and holds one DW of every queue line, so that its cells can be
    // kept over the macro column of that DW.
    logic [11:0][15:0][SEGS-1:0] merge_select;
    logic [11:0][15:0]           merge_write;
    logic [11:0][15:0]           keep_old;
    logic [SEGS-1:0][11:0]       seg_queue_hot;
    logic [15:0][11:0]           lane_sot;
    logic [1:0][11:0]            line_select;

    always_comb begin
        for (int j = 0; j < SEGS; j++) begin
            for (int q = 0; q < 12; q++) begin
                seg_queue_hot[j][q] = a1_seg_queue[j] == 4'(q);
            end
        end
        for (int q = 0; q < 12; q++) begin
            for (int p = 0; p < 16; p++) begin
                for (int j = 0; j < SEGS; j++) begin
                    merge_select[q][p][j] = seg_queue_hot[j][q] && a1_seg_mask[j][p];
                end
                merge_write[q][p] = a1_line_load[q][0][p] | a1_line_load[q][1][p];
                keep_old[q][p] = 4'(p) < a1_fill_before[q];
            end
        end
    end

    for (genvar p = 0; p < 16; p++) begin : gen_lane
        logic [SEGS-1:0]  lane_mask;
        logic [11:0][1:0] lane_load;

        always_comb begin
            for (int j = 0; j < SEGS; j++) begin
                lane_mask[j] = a1_seg_mask[j][p];
            end
            for (int q = 0; q < 12; q++) begin
                for (int h = 0; h < 2; h++) begin
                    lane_load[q][h] = a1_line_load[q][h][p];
                end
            end
        end

        logic [1:0][31:0] lane_data;

        fcm_alloc_lane #(
            .SEGS(SEGS),
            .LANE(p)
        ) u_lane (
            .clk          (clk),
            .scan_en      (scan_en),
            .chunk        (a0_lane),
            .seg_rotate   (a0_seg_rotate),
            .seg_mask     (lane_mask),
            .seg_queue_hot(seg_queue_hot),
            .line_load    (lane_load),
            .line_select  (line_select),
            .lane_sot     (lane_sot[p]),
            .line_data    (lane_data)
        );

        for (genvar b = 0; b < 2; b++) begin : gen_bank
            assign line_data[b][32*p +: 32] = lane_data[b];
        end
    end

    // Start masks of the open pair and of the last closed pair
    logic [11:0][1:0][15:0] open_sot;
    logic [11:0][1:0]       open_end;
    logic [11:0][1:0][15:0] prev_sot;
    logic [11:0][1:0]       prev_end;
    logic [11:0][1:0][15:0] open_sot_next;
    logic [11:0][1:0]       open_end_next;
    logic [11:0][1:0][15:0] prev_sot_next;
    logic [11:0][1:0]       prev_end_next;

    always_comb begin
        for (int q = 0; q < 12; q++) begin
            logic [15:0] merged_sot;
            logic [15:0] wrap_sot;
            logic        closed_end;
            logic        half;

            half = a1_cur_half[q];
            for (int p = 0; p < 16; p++) begin
                merged_sot[p] = merge_write[q][p] && !keep_old[q][p] ? lane_sot[p][q] : open_sot[q][half][p];
                wrap_sot[p] = lane_sot[p][q];
            end
            closed_end = a1_wraps[q] ? lane_sot[0][q] : a1_last_eot[q];

            open_sot_next[q] = open_sot[q];
            open_end_next[q] = open_end[q];
            prev_sot_next[q] = prev_sot[q];
            prev_end_next[q] = prev_end[q];
            if (a1_queue_on[q]) begin
                open_sot_next[q][half] = merged_sot;
                open_end_next[q][half] = a1_last_eot[q];
                if (a1_line_close[q]) begin
                    open_end_next[q][half] = closed_end;
                    if (!half) begin
                        open_sot_next[q][1] = wrap_sot;
                        open_end_next[q][1] = a1_last_eot[q];
                    end else begin
                        prev_sot_next[q][0] = open_sot[q][0];
                        prev_sot_next[q][1] = merged_sot;
                        prev_end_next[q][0] = open_end[q][0];
                        prev_end_next[q][1] = closed_end;
                        open_sot_next[q][0] = wrap_sot;
                        open_end_next[q][0] = a1_last_eot[q];
                    end
                end
            end
        end
    end

    // Last closed pairs for the descriptor writes, and the pending writes
    logic [11:0][7:0] view2_prev_pair;
    logic [11:0]      line_written;
    logic [11:0][8:0] line_addr;
    logic [1:0]       bank_waiting_one;   // a line of the bank is pending
    logic [1:0]       bank_waiting_two;   // two or more are
    logic [1:0]       waiting_one_next;
    logic [1:0]       waiting_two_next;
    logic [11:0]      desc_pending;
    logic [11:0]      desc_written;
    logic [11:0]      link_written;

    // The egress keeps its own copies of the same view
    (* keep *) always_ff @(posedge clk) begin
        view2_prev_pair <= view1_prev_pair;
    end

    always_ff @(posedge clk) begin
        open_sot <= open_sot_next;
        open_end <= open_end_next;
        prev_sot <= prev_sot_next;
        prev_end <= prev_end_next;
        for (int q = 0; q < 12; q++) begin
            if (a1_line_close[q]) begin
                line_addr[q] <= a1_closed_line[q];
            end
            if (a1_link_event[q]) begin
                link_from[q] <= a1_link_from[q];
                link_to[q] <= a1_link_to[q];
            end
        end
        if (merge_rst) begin
            line_pending <= '0;
            bank_waiting_one <= '0;
            bank_waiting_two <= '0;
            desc_pending <= '0;
            link_pending <= '0;
        end else begin
            line_pending <= (line_pending & ~line_written) | a1_line_close;
            bank_waiting_one <= waiting_one_next;
            bank_waiting_two <= waiting_two_next;
            desc_pending <= (desc_pending & ~desc_written) | a1_pair_close;
            link_pending <= (link_pending & ~link_written) | a1_link_event;
        end
    end

    assign view_open = view1_open;
    assign view_open_pair = view1_pair;
    assign view_half = view1_half;
    assign view_fill = view1_fill;
    assign view_prev_valid = view1_prev_valid;
    assign view_prev_pair = view1_prev_pair;
    assign q_open_sot = open_sot;
    assign q_open_end = open_end;
    assign q_prev_sot = prev_sot;
    assign q_prev_end = prev_end;

    // Copy of the A1 closes for the egress, apart from the allocator's own
    // load. It is stored inverted so that synthesis keeps both registers.
    logic [11:0] closing_inverted;

    always_ff @(posedge clk) begin
        if (merge_rst) begin
            closing_inverted <= '1;
        end else begin
            closing_inverted <= ~a0_line_close;
        end
    end

    assign q_closing = ~closing_inverted;
    assign line_pending_addr = line_addr;

    // ---------------------------------------------------------------------
    // A3 WRITE
    // ---------------------------------------------------------------------

    // Bank hold: E0 picks no read of a bank when that read could delay a
    // line write that cannot wait. A read may delay only a single line that
    // closes in this cycle, whose queue does not close again next cycle, and
    // only when no other line of the bank closes next cycle; that line is
    // then written in the cycle after. The closed-line register is one deep
    // and a queue can close its next line one cycle later, so a line must
    // never wait behind another that also cannot wait.
    // A line stays pending past this cycle when its bank holds two or more, or
    // one while E1 reads the bank. Both counts, and the term that depends on
    // the closes alone, are registered a cycle ahead, so the hold is a few
    // gates from registers and the E1 read strobes enter at its last gate.
    logic [1:0] close_hold;
    logic [1:0] close_hold_next;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            logic [11:0] fresh;
            logic [11:0] upcoming;
            logic [11:0] fresh_rest;

            for (int q = 0; q < 12; q++) begin
                fresh[q] = a0_line_close[q] && a0_closed_line[q][0] == b[0];
                upcoming[q] = line_close[q] && closed_line[q][0] == b[0];
            end
            fresh_rest = fresh & (fresh - 12'd1);
            close_hold_next[b] = (fresh != 0) && (fresh_rest != 0 || (fresh & line_close) != 0 || upcoming != 0);
            bank_hold[b] = bank_waiting_two[b] || (bank_waiting_one[b] && (bank_read[b] || asm_read[b])) || close_hold[b];
        end
    end

    // Write order: a queue that closes again in this cycle goes first, then
    // one that closes next cycle, then the lowest queue
    function automatic logic [11:0] first_write(input logic [11:0] candidate,
                                                input logic [11:0] urgent,
                                                input logic [11:0] soon);
        logic [11:0] chosen;

        chosen = ((candidate & urgent) != 0) ? (candidate & urgent) :
                 ((candidate & soon) != 0) ? (candidate & soon) : candidate;
        return chosen & ~(chosen - 12'd1);
    endfunction

    // Line writes. The choice ignores the egress read, which only cancels it,
    // so the write data select does not wait for E1. The choice and its bank
    // address are registered a cycle ahead from the next pending set, which
    // keeps the priority off the write data and off the egress read of the
    // assembly registers. A bank has a choice exactly when a line of it is
    // pending.
    logic [1:0][11:0] line_choice;
    logic [1:0][7:0]  line_choice_addr;
    logic [1:0][11:0] line_grant;
    logic [1:0][11:0] choice_next;
    logic [1:0][7:0]  choice_addr_next;

    always_comb begin
        line_written = '0;
        for (int b = 0; b < 2; b++) begin
            line_grant[b] = (bank_read[b] || asm_read[b]) ? 12'd0 : line_choice[b];
            line_written = line_written | line_grant[b];

            bank_we[b] = bank_waiting_one[b] && !(bank_read[b] || asm_read[b]);
            bank_ce[b] = bank_we[b] | bank_read[b];

            // The address of an idle bank is free, so the read strobe alone
            // selects it and the write cancel stays off the macro address
            bank_addr[b] = bank_read[b] ? bank_read_addr : line_choice_addr[b];
        end
    end

    // Pending lines and the write choice of each bank in the next cycle
    always_comb begin
        logic [11:0]      pending_next;
        logic [11:0][8:0] addr_next;

        pending_next = (line_pending & ~line_written) | a1_line_close;
        for (int q = 0; q < 12; q++) begin
            addr_next[q] = a1_line_close[q] ? a1_closed_line[q] : line_addr[q];
        end
        for (int b = 0; b < 2; b++) begin
            logic [11:0] waiting;

            for (int q = 0; q < 12; q++) begin
                waiting[q] = pending_next[q] && addr_next[q][0] == b[0];
            end
            waiting_one_next[b] = waiting != 0;
            waiting_two_next[b] = (waiting & (waiting - 12'd1)) != 0;
            choice_next[b] = first_write(waiting, a0_line_close, line_close);
            choice_addr_next[b] = '0;
            for (int q = 0; q < 12; q++) begin
                choice_addr_next[b] = choice_addr_next[b] | ({8{choice_next[b][q]}} & addr_next[q][8:1]);
            end
        end
    end

    // Line select of each bank: the line being written, or the open line that
    // the egress reads in E1, which keeps that bank free of writes. The lane
    // slices apply it.
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            for (int q = 0; q < 12; q++) begin
                line_select[b][q] = asm_read[b] ? asm_read_queue == 4'(q) : line_choice[b][q];
            end
        end
    end

    // Descriptor writes: entry i holds the start masks of both lines of pair i
    // in fill order, with a continuation bit for each. The grant is registered
    // a cycle ahead like the line choice.
    logic [11:0] desc_grant;
    logic [11:0] desc_pending_next;

    assign desc_pending_next = (desc_pending & ~desc_written) | a1_pair_close;
    assign desc_written = desc_grant;

    always_comb begin
        desc_we = desc_busy;
        desc_ce = desc_busy | desc_read;
        desc_addr = '0;
        desc_wdata = '0;
        for (int q = 0; q < 12; q++) begin
            desc_addr = desc_addr | ({8{desc_grant[q]}} & view2_prev_pair[q]);
            desc_wdata = desc_wdata |
                         ({34{desc_grant[q]}} & {!prev_end[q][1], prev_sot[q][1], !prev_end[q][0], prev_sot[q][0]});
        end
        if (!desc_busy) begin
            desc_addr = desc_read_addr;
        end
    end

    // Link writes: entry i holds the pair that follows pair i in its queue.
    // Pairs close only when full, so the entry carries no line fill.
    logic [11:0] link_grant;
    logic [11:0] link_pending_next;

    assign link_pending_next = (link_pending & ~link_written) | a1_link_event;
    assign link_written = link_grant;

    // Next link state, for the egress's registered compares
    always_comb begin
        link_pending_ahead = merge_rst ? 12'd0 : link_pending_next;
        for (int q = 0; q < 12; q++) begin
            link_from_ahead[q] = a1_link_event[q] ? a1_link_from[q] : link_from[q];
        end
    end

    always_comb begin
        link_we = link_busy;
        link_ce = link_busy | link_read;
        link_addr = '0;
        link_wdata = '0;
        for (int q = 0; q < 12; q++) begin
            link_addr = link_addr | ({8{link_grant[q]}} & link_from[q]);
            link_wdata = link_wdata | ({34{link_grant[q]}} & {26'd0, link_to[q]});
        end
        if (!link_busy) begin
            link_addr = link_read_addr;
        end
    end

    // Write choices for the next cycle
    always_ff @(posedge clk) begin
        line_choice_addr <= choice_addr_next;
        if (merge_rst) begin
            close_hold <= '0;
            line_choice <= '0;
            desc_grant <= '0;
            desc_busy <= 1'b0;
            link_grant <= '0;
            link_busy <= 1'b0;
        end else begin
            close_hold <= close_hold_next;
            line_choice <= choice_next;
            desc_grant <= first_write(desc_pending_next, a0_pair_close, pair_close);
            desc_busy <= desc_pending_next != 0;
            link_grant <= first_write(link_pending_next, a0_link_event, link_event);
            link_busy <= link_pending_next != 0;
        end
    end

    // ---------------------------------------------------------------------
    // CHECKS
    // ---------------------------------------------------------------------

    // Every copy registered a cycle ahead must equal the value worked out
    // from this cycle's own state
    logic [11:0][1:0][15:0] line_load_check;
    logic [1:0][11:0] line_candidate;
    logic [1:0][11:0] hold_fresh;
    logic [1:0][11:0] hold_upcoming;

    always_comb begin
        for (int q = 0; q < 12; q++) begin
            for (int p = 0; p < 16; p++) begin
                for (int h = 0; h < 2; h++) begin
                    line_load_check[q][h][p] = (|merge_select[q][p]) && ((h[0] ^ a1_cur_half[q]) == keep_old[q][p]);
                end
            end
        end
        for (int b = 0; b < 2; b++) begin
            for (int q = 0; q < 12; q++) begin
                line_candidate[b][q] = line_pending[q] && line_addr[q][0] == b[0];
                hold_fresh[b][q] = a1_line_close[q] && a1_closed_line[q][0] == b[0];
                hold_upcoming[b][q] = a0_line_close[q] && a0_closed_line[q][0] == b[0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (prefetch_count >= 5'(pairs_taken));
            assert ((a1_line_close & line_pending & ~line_written) == 0);
            assert ((a1_pair_close & desc_pending & ~desc_written) == 0);
            assert ((a1_link_event & link_pending & ~link_written) == 0);
            for (int b = 0; b < 2; b++) begin
                assert (line_choice[b] == first_write(line_candidate[b], a1_line_close, a0_line_close));
                for (int q = 0; q < 12; q++) begin
                    assert (!line_choice[b][q] || line_choice_addr[b] == line_addr[q][8:1]);
                end
                assert (bank_waiting_one[b] == (line_candidate[b] != 0));
                assert (close_hold[b] == ((hold_fresh[b] != 0) &&
                                          ((hold_fresh[b] & (hold_fresh[b] - 12'd1)) != 0 ||
                                           (hold_fresh[b] & a0_line_close) != 0 ||
                                           hold_upcoming[b] != 0)));
            end
            assert (desc_grant == first_write(desc_pending, a1_pair_close, a0_pair_close));
            assert (link_grant == first_write(link_pending, a1_link_event, a0_link_event));
            assert (q_closing == a1_line_close);
            assert (a1_line_load == line_load_check);
            for (int q = 0; q < 12; q++) begin
                assert (tail_need_at[q] == (!tail_open[q] ? 5'd1 :
                                            !tail_half[q] ? 5'd17 : 5'd17 - 5'(tail_fill[q])));
            end
            for (int q = 0; q < 12; q++) begin
                for (int k = 0; k < 4; k++) begin
                    if (3'(2'(k - barrier_head[q])) < barrier_used[q]) begin
                        assert (entry_left[q][k] == barrier_end[q][k] - starts_taken[q]);
                    end
                end
                assert (barrier_used[q] == 0 ||
                        barrier_last[q] == barrier_val[q][2'(barrier_head[q] + 2'(barrier_used[q]) - 2'd1)]);
                // A chunk with early groups has a P between its starts, so its
                // barrier lies above every one already pushed and never joins one
                assert (!(a0_barrier_push[q] && a0_early_valid[q] && barrier_used[q] != 0 &&
                          barrier_last[q] == a0_barrier_value[q]));
            end
            assert (desc_busy == (desc_pending != 0));
            assert (link_busy == (link_pending != 0));
        end
    end

endmodule
