// Buffer allocator: places each run of a chunk in its queue's lines a quad at a time.
module fcm_alloc #(
    parameter int HDR_SLOTS = 5
) (
    input  logic                          clk,
    input  logic                          rst,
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
    output logic                          ck_hold,
    input  logic [7:0]                    ck_time,

    output logic [HDR_SLOTS-1:0]          rx_tlp_valid,
    output logic [HDR_SLOTS-1:0][1:0]     rx_tlp_vc,
    output logic [HDR_SLOTS-1:0][1:0]     rx_tlp_cls,
    output logic [HDR_SLOTS-1:0][8:0]     rx_tlp_data_cr,
    output logic                          rx_tlp_time_valid,
    output logic [7:0]                    rx_tlp_time,

    output logic [11:0][1:0][2:0]         ord_count,      // TLPs of each queue in the chunk taken last, in two groups
    output logic [11:0][1:0][2:0]         ord_after,      // P TLPs of the VC in that chunk before each group
    output logic [3:0][12:0]              ord_base,       // P TLPs of each VC received before that chunk

    output logic [11:0]                   tail_valid,
    output logic [11:0][7:0]              tail_pair,
    output logic [11:0][5:0]              tail_pos,       // DWs received in the tail pair, 0 to 32
    output logic [11:0]                   tail_done,      // the last DW received ends a TLP
    output logic [11:0][31:0]             open_sot,
    output logic [11:0]                   prev_valid,
    output logic [11:0][7:0]              prev_pair,
    output logic [11:0][31:0]             prev_sot,
    output logic [11:0][7:0]              vis_pair,
    output logic [11:0][5:0]              vis_end,        // DWs of vis_pair that can be read
    output logic [11:0][95:0]             open_data,
    output logic [7:0]                    port_busy,      // bank ports that write in the next cycle
    output logic                          meta_busy,      // link and descriptor write in the next cycle

    input  logic                          rd_valid,
    input  logic                          rd_bank,
    input  logic [7:0]                    rd_addr,
    input  logic [3:0]                    rd_ports,
    input  logic                          meta_read,
    input  logic [7:0]                    meta_read_addr,
    input  logic                          free_valid,
    input  logic [7:0]                    free_pair,

    output logic [1:0][3:0]               bank_ce,
    output logic [1:0][3:0]               bank_we,
    output logic [1:0][3:0][7:0]          bank_addr,
    output logic [1:0][3:0][127:0]        bank_wdata,
    output logic                          link_ce,
    output logic                          link_we,
    output logic [7:0]                    link_addr,
    output logic [33:0]                   link_wdata,
    output logic                          desc_ce,
    output logic                          desc_we,
    output logic [7:0]                    desc_addr,
    output logic [33:0]                   desc_wdata
);

    localparam int SEGS = HDR_SLOTS + 1;
    localparam int VQ = 5;              // quads of one run vector
    localparam int POOL = 16;           // pairs taken from the free map ahead of need

    function automatic logic [1:0] queue_skew(input logic [3:0] queue);
        return 2'(queue >> 1);
    endfunction

    // QUEUE STATE (A0)
    logic [11:0]       q_tail_valid;
    logic [11:0][7:0]  q_tail_pair;
    logic [11:0][5:0]  q_fill;
    logic [11:0]       q_done;
    logic [11:0][31:0] q_open_sot;
    logic [11:0]       q_prev_valid;
    logic [11:0][7:0]  q_prev_pair;
    logic [11:0][31:0] q_prev_sot;
    logic [11:0]       meta_pending;
    logic [3:0]        cont_queue;
    logic [15:0]       tc_map;

    always_ff @(posedge clk) begin
        tc_map <= cfg_tc_map;
    end

    // SEGMENTS
    // Segment 0 continues the last TLP of the previous chunk, segment s + 1 starts at slot s.
    logic [SEGS-1:0]       seg_on;
    logic [SEGS-1:0][3:0]  seg_queue;
    logic [SEGS-1:0][4:0]  seg_start;
    logic [SEGS-1:0][4:0]  seg_len;
    logic [SEGS-1:0][1:0]  slot_vc;

    always_comb begin
        logic [4:0] next_start;

        slot_vc = '0;
        seg_start[0] = '0;
        seg_queue[0] = cont_queue;
        for (int j = 1; j < SEGS; j++) begin
            slot_vc[j] = tc_map[2*ck_slot_tc[j-1] +: 2];
            seg_start[j] = {1'b0, ck_slot_pos[j-1]};
            seg_queue[j] = 4'(3 * slot_vc[j]) + 4'(ck_slot_cls[j-1]);
        end
        for (int j = 0; j < SEGS; j++) begin
            next_start = ck_count;
            for (int k = SEGS - 1; k > j; k--) begin
                if (ck_slot_valid[k-1]) begin
                    next_start = seg_start[k];
                end
            end
            seg_len[j] = next_start - seg_start[j];
        end
        seg_on[0] = ck_valid && seg_len[0] != 0;
        for (int j = 1; j < SEGS; j++) begin
            seg_on[j] = ck_valid && ck_slot_valid[j-1];
        end
    end

    // QUEUE POSITIONS
    // A segment starts at its queue's fill plus the DWs of the earlier segments of that queue.
    // Positions 32 and up fall in the pair that the queue takes in this chunk.
    logic [SEGS-1:0][5:0]        seg_pos;
    logic [SEGS-1:0][5:0]        seg_end;
    logic [SEGS-1:0]             seg_first;
    logic [SEGS-1:0]             seg_last;
    logic [SEGS-1:0][SEGS-1:0]   seg_prior;       // one-hot: latest earlier segment of the queue
    logic [SEGS-1:0]             seg_cross;       // the queue's last segment ends beyond its pair
    logic [SEGS-1:0][3:0]        cross_pool;
    logic [SEGS-1:0][3:0]        seg_pool;        // pool entry of the pair that its queue takes
    logic [4:0]                  cross_count;

    always_comb begin
        logic [5:0] base;

        cross_count = '0;
        for (int j = 0; j < SEGS; j++) begin
            base = '0;
            for (int q = 0; q < 12; q++) begin
                if (seg_queue[j] == 4'(q)) begin
                    base = q_fill[q];
                end
            end
            seg_first[j] = 1'b1;
            seg_prior[j] = '0;
            for (int i = 0; i < j; i++) begin
                if (seg_on[i] && seg_queue[i] == seg_queue[j]) begin
                    base = base + 6'(seg_len[i]);
                    seg_first[j] = 1'b0;
                    seg_prior[j] = '0;
                    seg_prior[j][i] = 1'b1;
                end
            end
            seg_pos[j] = base;
            seg_end[j] = base + 6'(seg_len[j]);
        end
        for (int j = 0; j < SEGS; j++) begin
            seg_last[j] = seg_on[j];
            for (int k = j + 1; k < SEGS; k++) begin
                if (seg_on[k] && seg_queue[k] == seg_queue[j]) begin
                    seg_last[j] = 1'b0;
                end
            end
            seg_cross[j] = seg_on[j] && seg_last[j] && seg_end[j] > 6'd32;
            cross_pool[j] = cross_count[3:0];
            if (seg_cross[j]) begin
                cross_count = cross_count + 5'd1;
            end
        end
        for (int j = 0; j < SEGS; j++) begin
            seg_pool[j] = '0;
            for (int k = 0; k < SEGS; k++) begin
                if (seg_cross[k] && seg_queue[k] == seg_queue[j]) begin
                    seg_pool[j] = cross_pool[k];
                end
            end
        end
    end

    // FREE PAIRS
    logic [255:0]            free_map;
    logic [POOL-1:0][7:0]    pool_pair;
    logic [4:0]              pool_count;
    logic                    refill;
    logic [7:0]              refill_pair;
    logic                    free_found;
    logic [7:0]              free_first;
    logic                    stage_valid;     // a pair taken from the map, on its way to the pool
    logic                    stage_load;

    // The map search and the pool shift are a cycle apart. The search finds the lowest group of
    // 16 with a free pair, then the lowest free pair in it.
    always_comb begin
        logic [15:0] group_any;
        logic [3:0]  group;
        logic [15:0] members;
        logic [3:0]  member;

        for (int g = 0; g < 16; g++) begin
            group_any[g] = |free_map[16*g +: 16];
        end
        group = '0;
        for (int g = 15; g >= 0; g--) begin
            if (group_any[g]) begin
                group = 4'(g);
            end
        end
        members = free_map[16*group +: 16];
        member = '0;
        for (int i = 15; i >= 0; i--) begin
            if (members[i]) begin
                member = 4'(i);
            end
        end
        free_found = group_any != 16'd0;
        free_first = {group, member};
    end

    // TAKE
    // A chunk is taken unless the skid register holds one, or the pool holds fewer pairs than a
    // chunk can need, or a queue that could cross into a new pair still has its last link
    // unwritten. These come from registers, so ck_hold settles early in the cycle.
    logic a1_stall;
    logic a0_block;
    logic skid_valid;
    logic take;

    always_comb begin
        a0_block = pool_count < 5'(SEGS);
        for (int q = 0; q < 12; q++) begin
            if (meta_pending[q] && q_fill[q] > 6'd16) begin
                a0_block = 1'b1;
            end
        end
    end

    assign ck_hold = skid_valid || a0_block;
    assign take = ck_valid && !ck_hold;
    assign refill = stage_valid && (pool_count - (take ? cross_count : 5'd0)) < 5'(POOL);
    assign stage_load = free_found && (!stage_valid || refill);

    always_ff @(posedge clk) begin
        if (stage_load) begin
            refill_pair <= free_first;
        end
        if (rst) begin
            stage_valid <= 1'b0;
        end else if (stage_load) begin
            stage_valid <= 1'b1;
        end else if (refill) begin
            stage_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        logic [4:0] used;
        logic [4:0] left;

        used = take ? cross_count : 5'd0;
        left = pool_count - used;
        for (int i = 0; i < POOL; i++) begin
            if (32'(i) + 32'(used) < POOL) begin
                pool_pair[i] <= pool_pair[i + int'(used)];
            end
            if (refill && 5'(i) == left) begin
                pool_pair[i] <= refill_pair;
            end
        end
        if (rst) begin
            pool_count <= '0;
        end else begin
            pool_count <= left + (refill ? 5'd1 : 5'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            free_map <= '1;
        end else begin
            for (int i = 0; i < 256; i++) begin
                if (stage_load && free_first == 8'(i)) begin
                    free_map[i] <= 1'b0;
                end
                if (free_valid && free_pair == 8'(i)) begin
                    free_map[i] <= 1'b1;
                end
            end
        end
    end

    // QUEUE STATE UPDATE
    logic [SEGS-1:0][7:0] seg_new_pair;

    always_comb begin
        for (int j = 0; j < SEGS; j++) begin
            seg_new_pair[j] = pool_pair[seg_pool[j]];
        end
    end

    logic [SEGS-1:0]      seg_last_eot;

    always_comb begin
        logic [3:0] last;

        for (int j = 0; j < SEGS; j++) begin
            last = 4'(seg_start[j] + seg_len[j] - 5'd1);
            seg_last_eot[j] = ck_eot[last];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            q_tail_valid <= '0;
            q_fill <= {12{6'd32}};
            q_done <= '1;
            q_prev_valid <= '0;
            cont_queue <= '0;
        end else if (take) begin
            for (int j = 0; j < SEGS; j++) begin
                if (seg_on[j]) begin
                    cont_queue <= seg_queue[j];
                end
            end
            for (int q = 0; q < 12; q++) begin
                for (int j = 0; j < SEGS; j++) begin
                    if (seg_on[j] && seg_last[j] && seg_queue[j] == 4'(q)) begin
                        q_done[q] <= seg_last_eot[j];
                        if (seg_cross[j]) begin
                            q_fill[q] <= seg_end[j] - 6'd32;
                            q_tail_valid[q] <= 1'b1;
                            q_tail_pair[q] <= seg_new_pair[j];
                            q_prev_valid[q] <= q_tail_valid[q];
                            q_prev_pair[q] <= q_tail_pair[q];
                        end else begin
                            q_fill[q] <= seg_end[j];
                        end
                    end
                end
            end
        end
    end

    // START MASKS
    // Segments 1 and up begin with a TLP start, segment 0 never does.
    always_ff @(posedge clk) begin
        logic [47:0] starts;
        logic        crossed;

        for (int q = 0; q < 12; q++) begin
            starts = '0;
            crossed = 1'b0;
            for (int j = 1; j < SEGS; j++) begin
                if (seg_on[j] && seg_queue[j] == 4'(q)) begin
                    starts[seg_pos[j]] = 1'b1;
                end
            end
            for (int j = 0; j < SEGS; j++) begin
                if (seg_cross[j] && seg_queue[j] == 4'(q)) begin
                    crossed = 1'b1;
                end
            end
            if (rst) begin
                q_open_sot[q] <= '0;
            end else if (take && crossed) begin
                q_prev_sot[q] <= q_open_sot[q] | starts[31:0];
                q_open_sot[q] <= 32'(starts[47:32]);
            end else if (take) begin
                q_open_sot[q] <= q_open_sot[q] | starts[31:0];
            end
        end
    end

    // LINK AND DESCRIPTOR WRITES
    // The link from the previous pair and that pair's start masks are written once the queue
    // has moved on, so the next start after the pair is known.
    logic       meta_write;
    logic [7:0] meta_write_addr;
    logic [7:0] meta_next;
    logic [33:0] meta_masks;
    logic [3:0] meta_queue;
    logic       meta_any;

    // A queue that could cross again soon is written first
    always_comb begin
        meta_any = 1'b0;
        meta_queue = '0;
        for (int q = 11; q >= 0; q--) begin
            if (meta_pending[q]) begin
                meta_any = 1'b1;
                meta_queue = 4'(q);
            end
        end
        for (int q = 11; q >= 0; q--) begin
            if (meta_pending[q] && q_fill[q] > 6'd16) begin
                meta_queue = 4'(q);
            end
        end
    end

    assign meta_busy = meta_any;

    always_ff @(posedge clk) begin
        meta_next <= q_tail_pair[meta_queue];
        meta_write_addr <= q_prev_pair[meta_queue];
        meta_masks <= {q_prev_sot[meta_queue], q_open_sot[meta_queue][0], q_prev_sot[meta_queue][16]};
        if (rst) begin
            meta_write <= 1'b0;
            meta_pending <= '0;
        end else begin
            meta_write <= meta_any;
            for (int q = 0; q < 12; q++) begin
                if (meta_any && meta_queue == 4'(q)) begin
                    meta_pending[q] <= 1'b0;
                end
                for (int j = 0; j < SEGS; j++) begin
                    if (take && seg_cross[j] && seg_queue[j] == 4'(q) && q_tail_valid[q]) begin
                        meta_pending[q] <= 1'b1;
                    end
                end
            end
        end
    end

    assign link_ce = meta_write || meta_read;
    assign link_we = meta_write;
    assign link_addr = meta_write ? meta_write_addr : meta_read_addr;
    assign link_wdata = {26'd0, meta_next};
    assign desc_ce = meta_write || meta_read;
    assign desc_we = meta_write;
    assign desc_addr = meta_write ? meta_write_addr : meta_read_addr;
    assign desc_wdata = meta_masks;

    // RECEIVED TLPS AND ORDERING COUNTS
    // The TLPs of an NP or Cpl queue in a chunk form two groups: those with as many P TLPs of the
    // VC before them in the chunk as the first, and the rest, which take the count of the last.
    logic [3:0][12:0]      p_count;
    logic [SEGS-1:0][2:0]  p_before;

    always_comb begin
        logic [3:0][2:0] running;

        running = '0;
        p_before = '0;
        for (int j = 1; j < SEGS; j++) begin
            p_before[j] = running[slot_vc[j]];
            if (seg_on[j] && ck_slot_cls[j-1] == 2'd0) begin
                running[slot_vc[j]] = running[slot_vc[j]] + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        logic [3:0][12:0] p_next;
        logic             seen;
        logic [2:0]       first_after;
        logic [2:0]       last_after;
        logic [2:0]       first_count;
        logic [2:0]       rest_count;

        p_next = p_count;
        for (int s = 0; s < HDR_SLOTS; s++) begin
            rx_tlp_vc[s] <= slot_vc[s+1];
            rx_tlp_cls[s] <= ck_slot_cls[s];
            rx_tlp_data_cr[s] <= ck_slot_data_cr[s];
            if (take && ck_slot_valid[s] && ck_slot_cls[s] == 2'd0) begin
                p_next[slot_vc[s+1]] = p_next[slot_vc[s+1]] + 13'd1;
            end
        end
        for (int q = 0; q < 12; q++) begin
            seen = 1'b0;
            first_after = '0;
            last_after = '0;
            first_count = '0;
            rest_count = '0;
            if (q % 3 != 0) begin
                for (int j = 1; j < SEGS; j++) begin
                    if (take && seg_on[j] && seg_queue[j] == 4'(q)) begin
                        if (!seen) begin
                            first_after = p_before[j];
                        end
                        if (!seen || p_before[j] == first_after) begin
                            first_count = first_count + 3'd1;
                        end else begin
                            rest_count = rest_count + 3'd1;
                        end
                        last_after = p_before[j];
                        seen = 1'b1;
                    end
                end
            end
            ord_count[q][0] <= first_count;
            ord_count[q][1] <= rest_count;
            ord_after[q][0] <= first_after;
            ord_after[q][1] <= last_after;
        end
        ord_base <= p_count;
        rx_tlp_time <= ck_time;
        if (rst) begin
            rx_tlp_valid <= '0;
            rx_tlp_time_valid <= 1'b0;
            p_count <= '0;
        end else begin
            rx_tlp_valid <= take ? ck_slot_valid : '0;
            rx_tlp_time_valid <= take;
            p_count <= p_next;
        end
    end

    // A0 TO A1
    // Each segment is rotated by its fill modulo 4 into one of two vectors of 20 DWs, even
    // segments into vector 0 and odd ones into vector 1. A TLP has at least 3 DWs, so segments
    // of one vector never overlap.
    logic [SEGS-1:0][1:0]  seg_lane;      // start lane
    logic [SEGS-1:0][1:0]  seg_shift;
    logic [SEGS-1:0][4:0]  seg_vstart;    // first vector position
    logic [SEGS-1:0][4:0]  seg_vend;      // one past the last

    always_comb begin
        for (int j = 0; j < SEGS; j++) begin
            seg_lane[j] = seg_pos[j][1:0];
            seg_shift[j] = seg_pos[j][1:0] - seg_start[j][1:0];
            seg_vstart[j] = seg_start[j] + 5'(seg_shift[j]);
            seg_vend[j] = seg_vstart[j] + seg_len[j];
        end
    end

    // Shift of every vector position, from the segment that covers it
    logic [1:0][19:0][1:0] pos_shift;

    always_comb begin
        pos_shift = '0;
        for (int v = 0; v < 2; v++) begin
            for (int x = 0; x < 20; x++) begin
                for (int j = v; j < SEGS; j += 2) begin
                    if (seg_on[j] && 5'(x) >= seg_vstart[j] && 5'(x) < seg_vend[j]) begin
                        pos_shift[v][x] = seg_shift[j];
                    end
                end
            end
        end
    end

    // Complete quads: a quad whose lane 3 holds a DW of a segment
    logic [1:0][VQ-1:0]       wq_valid;
    logic [1:0][VQ-1:0]       wq_bank;
    logic [1:0][VQ-1:0][1:0]  wq_port;
    logic [1:0][VQ-1:0][7:0]  wq_addr;
    logic [1:0][VQ-1:0]       wq_merge;         // lanes below the segment's start lane come from its prior quad
    logic [1:0][VQ-1:0][2:0]  wq_merge_seg;

    always_comb begin
        logic [5:0] f;
        logic [3:0] q;

        f = '0;
        q = '0;
        wq_valid = '0;
        wq_bank = '0;
        wq_port = '0;
        wq_addr = '0;
        wq_merge = '0;
        wq_merge_seg = '0;
        for (int v = 0; v < 2; v++) begin
            for (int m = 0; m < VQ; m++) begin
                for (int j = v; j < SEGS; j += 2) begin
                    if (seg_on[j] && 5'(4*m+3) >= seg_vstart[j] && 5'(4*m+3) < seg_vend[j]) begin
                        f = seg_pos[j] + 6'(5'(4*m+3) - seg_vstart[j]);
                        q = seg_queue[j];
                        wq_valid[v][m] = 1'b1;
                        wq_bank[v][m] = f[4] ^ q[0];
                        wq_port[v][m] = f[3:2] + queue_skew(q);
                        wq_addr[v][m] = f[5] ? seg_new_pair[j] : q_tail_pair[q];
                    end
                    if (seg_on[j] && seg_lane[j] != 2'd0 && seg_vstart[j][4:2] == 3'(m)) begin
                        wq_merge[v][m] = 1'b1;
                        wq_merge_seg[v][m] = 3'(j);
                    end
                end
            end
        end
    end

    // Tail quad of each segment, and which segment leaves each queue's open quad
    logic [SEGS-1:0][2:0] seg_tail_quad;
    logic [SEGS-1:0][1:0] seg_end_lane;
    logic [SEGS-1:0]      seg_short;      // starts and ends in one quad
    logic [11:0]          open_load;
    logic [11:0][2:0]     open_seg;

    always_comb begin
        logic [4:0] last;

        for (int j = 0; j < SEGS; j++) begin
            last = seg_vend[j] - 5'd1;
            seg_tail_quad[j] = last[4:2];
            seg_end_lane[j] = seg_vend[j][1:0];
            seg_short[j] = seg_vstart[j][4:2] == last[4:2];
        end
        open_load = '0;
        open_seg = '0;
        for (int q = 0; q < 12; q++) begin
            for (int j = 0; j < SEGS; j++) begin
                if (seg_on[j] && seg_last[j] && seg_queue[j] == 4'(q)) begin
                    open_load[q] = 1'b1;
                    open_seg[q] = 3'(j);
                end
            end
        end
    end

    // A1 REGISTER
    // A chunk taken while A1 is still busy waits in the skid register, which has the same fields.
    typedef struct packed {
        logic [511:0]                  data;
        logic [1:0][19:0][1:0]         shift;
        logic [1:0][VQ-1:0]            wq_valid;
        logic [1:0][VQ-1:0]            wq_bank;
        logic [1:0][VQ-1:0][1:0]       wq_port;
        logic [1:0][VQ-1:0][7:0]       wq_addr;
        logic [1:0][VQ-1:0]            wq_merge;
        logic [1:0][VQ-1:0][2:0]       wq_merge_seg;
        logic [SEGS-1:0][3:0]          seg_queue;
        logic [SEGS-1:0]               seg_first;
        logic [SEGS-1:0][SEGS-1:0]     seg_prior;
        logic [SEGS-1:0][1:0]          seg_lane;
        logic [SEGS-1:0][2:0]          seg_tail_quad;
        logic [SEGS-1:0]               seg_short;
        logic [11:0]                   open_load;
        logic [11:0][2:0]              open_seg;
        logic [SEGS-1:0]               vis_on;          // last segment of its queue
        logic [SEGS-1:0][7:0]          vis_pair;
        logic [SEGS-1:0][5:0]          vis_end;
    } a1_t;

    a1_t                           a0_out;
    a1_t                           a1;
    a1_t                           skid;
    logic                          a1_valid;
    logic                          a1_done;
    logic                          a1_free;
    logic                          a1_load;
    logic [1:0][VQ-1:0]            a1_placed;

    always_comb begin
        a0_out.data = ck_data;
        a0_out.shift = pos_shift;
        a0_out.wq_valid = wq_valid;
        a0_out.wq_bank = wq_bank;
        a0_out.wq_port = wq_port;
        a0_out.wq_addr = wq_addr;
        a0_out.wq_merge = wq_merge;
        a0_out.wq_merge_seg = wq_merge_seg;
        a0_out.seg_queue = seg_queue;
        a0_out.seg_first = seg_first;
        a0_out.seg_prior = seg_prior;
        a0_out.seg_lane = seg_lane;
        a0_out.seg_tail_quad = seg_tail_quad;
        a0_out.seg_short = seg_short;
        a0_out.open_load = open_load;
        a0_out.open_seg = open_seg;
        for (int j = 0; j < SEGS; j++) begin
            a0_out.vis_on[j] = seg_on[j] && seg_last[j];
            a0_out.vis_pair[j] = seg_cross[j] ? seg_new_pair[j] : q_tail_pair[seg_queue[j]];
            a0_out.vis_end[j] = seg_cross[j] ? seg_end[j] - 6'd32 : seg_end[j];
        end
    end

    assign a1_free = !a1_valid || a1_done;
    assign a1_load = a1_free && (skid_valid || take);

    always_ff @(posedge clk) begin
        if (a1_load) begin
            a1 <= skid_valid ? skid : a0_out;
        end
        if (take && !(a1_free && !skid_valid)) begin
            skid <= a0_out;
        end
        if (rst) begin
            skid_valid <= 1'b0;
        end else if (take && !(a1_free && !skid_valid)) begin
            skid_valid <= 1'b1;
        end else if (a1_free) begin
            skid_valid <= 1'b0;
        end
    end

    logic [511:0]                  a1_data;
    logic [1:0][19:0][1:0]         a1_shift;
    logic [1:0][VQ-1:0]            a1_wq_valid;
    logic [1:0][VQ-1:0]            a1_wq_bank;
    logic [1:0][VQ-1:0][1:0]       a1_wq_port;
    logic [1:0][VQ-1:0][7:0]       a1_wq_addr;
    logic [1:0][VQ-1:0]            a1_wq_merge;
    logic [1:0][VQ-1:0][2:0]       a1_wq_merge_seg;
    logic [SEGS-1:0][3:0]          a1_seg_queue;
    logic [SEGS-1:0]               a1_seg_first;
    logic [SEGS-1:0][SEGS-1:0]     a1_seg_prior;
    logic [SEGS-1:0][1:0]          a1_seg_lane;
    logic [SEGS-1:0][2:0]          a1_seg_tail_quad;
    logic [SEGS-1:0]               a1_seg_short;
    logic [11:0]                   a1_open_load;
    logic [11:0][2:0]              a1_open_seg;
    logic [SEGS-1:0]               a1_vis_on;
    logic [SEGS-1:0][7:0]          a1_vis_pair;
    logic [SEGS-1:0][5:0]          a1_vis_end;

    assign a1_data = a1.data;
    assign a1_shift = a1.shift;
    assign a1_wq_valid = a1.wq_valid;
    assign a1_wq_bank = a1.wq_bank;
    assign a1_wq_port = a1.wq_port;
    assign a1_wq_addr = a1.wq_addr;
    assign a1_wq_merge = a1.wq_merge;
    assign a1_wq_merge_seg = a1.wq_merge_seg;
    assign a1_seg_queue = a1.seg_queue;
    assign a1_seg_first = a1.seg_first;
    assign a1_seg_prior = a1.seg_prior;
    assign a1_seg_lane = a1.seg_lane;
    assign a1_seg_tail_quad = a1.seg_tail_quad;
    assign a1_seg_short = a1.seg_short;
    assign a1_open_load = a1.open_load;
    assign a1_open_seg = a1.open_seg;
    assign a1_vis_on = a1.vis_on;
    assign a1_vis_pair = a1.vis_pair;
    assign a1_vis_end = a1.vis_end;

    // A1 ROTATE
    logic [1:0][19:0][31:0] vec;

    always_comb begin
        logic [3:0][31:0] near;

        for (int v = 0; v < 2; v++) begin
            for (int x = 0; x < 20; x++) begin
                for (int d = 0; d < 4; d++) begin
                    near[d] = (x >= d && x - d < 16) ? a1_data[32*((x - d + 16) % 16) +: 32] : 32'd0;
                end
                vec[v][x] = near[a1_shift[v][x]];
            end
        end
    end

    // A1 PRIOR AND TAIL QUADS
    // The lanes of a segment's first quad below its start lane hold the queue's earlier DWs:
    // the tail of the latest earlier segment of the queue in this chunk, else its open quad.
    logic [11:0][2:0][31:0]     open_quad;
    logic [SEGS-1:0][2:0][31:0] prior;
    logic [SEGS-1:0][2:0][31:0] tail;

    always_comb begin
        logic [2:0][31:0] raw;

        for (int j = 0; j < SEGS; j++) begin
            prior[j] = '0;
            if (a1_seg_first[j]) begin
                for (int q = 0; q < 12; q++) begin
                    if (a1_seg_queue[j] == 4'(q)) begin
                        prior[j] = open_quad[q];
                    end
                end
            end else begin
                for (int i = 0; i < j; i++) begin
                    if (a1_seg_prior[j][i]) begin
                        prior[j] = tail[i];
                    end
                end
            end
            raw = '0;
            for (int m = 0; m < VQ; m++) begin
                if (a1_seg_tail_quad[j] == 3'(m)) begin
                    for (int l = 0; l < 3; l++) begin
                        raw[l] = vec[j % 2][4*m+l];
                    end
                end
            end
            for (int l = 0; l < 3; l++) begin
                tail[j][l] = (a1_seg_short[j] && 2'(l) < a1_seg_lane[j]) ? prior[j][l] : raw[l];
            end
        end
    end

    // Write data of each complete quad
    logic [1:0][VQ-1:0][127:0] wq_data;

    always_comb begin
        logic [2:0][31:0] merge_from;

        for (int v = 0; v < 2; v++) begin
            for (int m = 0; m < VQ; m++) begin
                merge_from = '0;
                for (int j = v; j < SEGS; j += 2) begin
                    if (a1_wq_merge_seg[v][m] == 3'(j)) begin
                        merge_from = prior[j];
                    end
                end
                for (int l = 0; l < 4; l++) begin
                    wq_data[v][m][32*l +: 32] = vec[v][4*m+l];
                end
                for (int l = 0; l < 3; l++) begin
                    if (a1_wq_merge[v][m] && 2'(l) < a1_seg_lane[a1_wq_merge_seg[v][m]]) begin
                        wq_data[v][m][32*l +: 32] = merge_from[l];
                    end
                end
            end
        end
    end

    // QUAD WRITE REGISTERS
    // Each bank port has two registers, A loaded from vector 0 and B from vector 1, and writes
    // one of them a cycle, the one that has waited. Bank writes win over egress reads, and the
    // egress picks no read that needs a port written in that cycle. A quad that finds its
    // register taken waits in its vector's retry register, which goes first into that register
    // next time, so the chunk leaves A1; only a second such quad holds the chunk.
    logic [1:0][7:0]          wr_valid;      // [A or B][bank * 4 + port]
    logic [1:0][7:0][127:0]   wr_data;
    logic [1:0][7:0][7:0]     wr_addr;
    logic [1:0][7:0][1:0]     wr_tag;        // chunk of the quad
    logic [7:0]               wr_turn_b;     // B has waited longer
    logic [1:0][7:0]          wr_go;
    logic [1:0][7:0]          wr_free;
    logic [1:0][7:0]          wr_load;
    logic [1:0][7:0]          wr_from_retry;
    logic [1:0][7:0][2:0]     wr_load_quad;
    logic [1:0][VQ-1:0]       place;
    logic [1:0][VQ-1:0]       spill;
    logic [1:0]               retry_valid;
    logic [1:0][127:0]        retry_data;
    logic [1:0][7:0]          retry_addr;
    logic [1:0][2:0]          retry_port;
    logic [1:0][1:0]          retry_tag;
    logic [1:0]               retry_go;
    logic [1:0]               retry_load;
    logic [1:0][2:0]          retry_quad;
    logic [1:0]               a1_tag;
    logic [3:0]               rec_valid;

    always_comb begin
        logic [2:0] port;
        logic [2:0] left;

        for (int p = 0; p < 8; p++) begin
            wr_go[1][p] = wr_valid[1][p] && (!wr_valid[0][p] || wr_turn_b[p]);
            wr_go[0][p] = wr_valid[0][p] && !wr_go[1][p];
            wr_free[0][p] = !wr_valid[0][p] || wr_go[0][p];
            wr_free[1][p] = !wr_valid[1][p] || wr_go[1][p];
        end
        wr_load = '0;
        wr_from_retry = '0;
        wr_load_quad = '0;
        place = '0;
        spill = '0;
        retry_go = '0;
        retry_load = '0;
        retry_quad = '0;
        for (int v = 0; v < 2; v++) begin
            if (retry_valid[v] && wr_free[v][retry_port[v]]) begin
                retry_go[v] = 1'b1;
                wr_load[v][retry_port[v]] = 1'b1;
                wr_from_retry[v][retry_port[v]] = 1'b1;
            end
            for (int m = 0; m < VQ; m++) begin
                port = {a1_wq_bank[v][m], a1_wq_port[v][m]};
                if (a1_valid && a1_wq_valid[v][m] && !a1_placed[v][m] && wr_free[v][port] && !wr_load[v][port]) begin
                    place[v][m] = 1'b1;
                    wr_load[v][port] = 1'b1;
                    wr_load_quad[v][port] = 3'(m);
                end
            end
            left = '0;
            for (int m = 0; m < VQ; m++) begin
                if (a1_valid && a1_wq_valid[v][m] && !a1_placed[v][m] && !place[v][m]) begin
                    left = left + 3'd1;
                    retry_quad[v] = 3'(m);
                end
            end
            if (left == 3'd1 && (!retry_valid[v] || retry_go[v])) begin
                retry_load[v] = 1'b1;
                spill[v][retry_quad[v]] = 1'b1;
            end
        end
        a1_done = ((a1_placed | place | spill) & a1_wq_valid) == a1_wq_valid && !rec_valid[a1_tag];
        a1_stall = a1_valid && !a1_done;
    end

    // Ports that may write in the next cycle, from registers only: a port whose two registers
    // are both full, the ports of A1's quads not yet placed, and the retry registers' ports
    always_comb begin
        for (int p = 0; p < 8; p++) begin
            port_busy[p] = wr_valid[0][p] && wr_valid[1][p];
        end
        for (int v = 0; v < 2; v++) begin
            for (int m = 0; m < VQ; m++) begin
                if (a1_valid && a1_wq_valid[v][m] && !a1_placed[v][m]) begin
                    port_busy[{a1_wq_bank[v][m], a1_wq_port[v][m]}] = 1'b1;
                end
            end
            if (retry_valid[v]) begin
                port_busy[retry_port[v]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int v = 0; v < 2; v++) begin
            for (int p = 0; p < 8; p++) begin
                if (wr_from_retry[v][p]) begin
                    wr_data[v][p] <= retry_data[v];
                    wr_addr[v][p] <= retry_addr[v];
                    wr_tag[v][p] <= retry_tag[v];
                end else if (wr_load[v][p]) begin
                    wr_data[v][p] <= wq_data[v][wr_load_quad[v][p]];
                    wr_addr[v][p] <= a1_wq_addr[v][wr_load_quad[v][p]];
                    wr_tag[v][p] <= a1_tag;
                end
            end
            if (retry_load[v]) begin
                retry_data[v] <= wq_data[v][retry_quad[v]];
                retry_addr[v] <= a1_wq_addr[v][retry_quad[v]];
                retry_port[v] <= {a1_wq_bank[v][retry_quad[v]], a1_wq_port[v][retry_quad[v]]};
                retry_tag[v] <= a1_tag;
            end
        end
        if (rst) begin
            wr_valid <= '0;
            wr_turn_b <= '0;
            retry_valid <= '0;
            a1_valid <= 1'b0;
            a1_placed <= '0;
            a1_tag <= '0;
        end else begin
            for (int p = 0; p < 8; p++) begin
                wr_valid[0][p] <= (wr_valid[0][p] && !wr_go[0][p]) || wr_load[0][p];
                wr_valid[1][p] <= (wr_valid[1][p] && !wr_go[1][p]) || wr_load[1][p];
                wr_turn_b[p] <= wr_valid[1][p] && !wr_go[1][p];
            end
            for (int v = 0; v < 2; v++) begin
                retry_valid[v] <= (retry_valid[v] && !retry_go[v]) || retry_load[v];
            end
            if (a1_load) begin
                a1_valid <= 1'b1;
                a1_placed <= '0;
                a1_tag <= a1_tag + 2'd1;
            end else if (a1_done) begin
                a1_valid <= 1'b0;
                a1_placed <= '0;
            end else begin
                a1_placed <= a1_placed | place | spill;
            end
        end
    end

    // BANK PORTS
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            for (int p = 0; p < 4; p++) begin
                logic write;
                logic read;

                write = wr_go[0][4*b+p] || wr_go[1][4*b+p];
                read = rd_valid && rd_bank == 1'(b) && rd_ports[p];
                bank_ce[b][p] = write || read;
                bank_we[b][p] = write;
                bank_addr[b][p] = wr_go[1][4*b+p] ? wr_addr[1][4*b+p] : wr_go[0][4*b+p] ? wr_addr[0][4*b+p] : rd_addr;
                bank_wdata[b][p] = wr_go[1][4*b+p] ? wr_data[1][4*b+p] : wr_data[0][4*b+p];
            end
        end
    end

    // OPEN QUADS
    // Loaded when the chunk leaves A1, so the merges of every pass see the values before it.
    always_ff @(posedge clk) begin
        for (int q = 0; q < 12; q++) begin
            if (a1_valid && a1_done && a1_open_load[q]) begin
                open_quad[q] <= tail[a1_open_seg[q]];
            end
        end
    end

    for (genvar q = 0; q < 12; q++) begin : gen_open_data
        assign open_data[q] = open_quad[q];
    end

    // VISIBLE FILL
    // A chunk's queues move their visible fills once every quad of the chunk has been written,
    // in chunk order. Until then the open quad register is ahead of the visible fill and only
    // whole quads are read.
    logic [3:0][SEGS-1:0]       rec_on;
    logic [3:0][SEGS-1:0][3:0]  rec_queue;
    logic [3:0][SEGS-1:0][7:0]  rec_pair;
    logic [3:0][SEGS-1:0][5:0]  rec_end;
    logic [1:0]                 rec_head;
    logic                       rec_apply;
    logic [11:0][7:0]           q_vis_pair;
    logic [11:0][5:0]           q_vis_end;

    always_comb begin
        rec_apply = rec_valid[rec_head];
        for (int v = 0; v < 2; v++) begin
            for (int p = 0; p < 8; p++) begin
                if (wr_valid[v][p] && !wr_go[v][p] && wr_tag[v][p] == rec_head) begin
                    rec_apply = 1'b0;
                end
            end
            if (retry_valid[v] && retry_tag[v] == rec_head) begin
                rec_apply = 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (a1_valid && a1_done) begin
            rec_on[a1_tag] <= a1_vis_on;
            rec_queue[a1_tag] <= a1_seg_queue;
            rec_pair[a1_tag] <= a1_vis_pair;
            rec_end[a1_tag] <= a1_vis_end;
        end
        if (rst) begin
            rec_valid <= '0;
            rec_head <= 2'd1;
            q_vis_end <= '0;
            q_vis_pair <= '0;
        end else begin
            if (rec_apply) begin
                rec_valid[rec_head] <= 1'b0;
                rec_head <= rec_head + 2'd1;
                for (int q = 0; q < 12; q++) begin
                    for (int j = 0; j < SEGS; j++) begin
                        if (rec_on[rec_head][j] && rec_queue[rec_head][j] == 4'(q)) begin
                            q_vis_pair[q] <= rec_pair[rec_head][j];
                            q_vis_end[q] <= rec_end[rec_head][j];
                        end
                    end
                end
            end
            if (a1_valid && a1_done) begin
                rec_valid[a1_tag] <= 1'b1;
            end
        end
    end

    always_comb begin
        logic ahead;

        for (int q = 0; q < 12; q++) begin
            ahead = 1'b0;
            for (int r = 0; r < 4; r++) begin
                for (int j = 0; j < SEGS; j++) begin
                    if (rec_valid[r] && rec_on[r][j] && rec_queue[r][j] == 4'(q)) begin
                        ahead = 1'b1;
                    end
                end
            end
            vis_pair[q] = q_vis_pair[q];
            vis_end[q] = ahead ? {q_vis_end[q][5:2], 2'b00} : q_vis_end[q];
        end
    end

    // QUEUE VIEW
    assign tail_valid = q_tail_valid;
    assign tail_pair = q_tail_pair;
    assign tail_pos = q_fill;
    assign tail_done = q_done;
    assign open_sot = q_open_sot;
    assign prev_valid = q_prev_valid;
    assign prev_pair = q_prev_pair;
    assign prev_sot = q_prev_sot;

endmodule
