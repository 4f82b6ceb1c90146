// Egress reader: round-robin pick over the 12 queues, line read, output FIFO and release of credits and pairs.
module fcm_egress (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,

    input  logic [11:0]             view_open,         // queue view a cycle ahead of the copies here
    input  logic [11:0][7:0]        view_open_pair,
    input  logic [11:0]             view_half,
    input  logic [11:0][3:0]        view_fill,
    input  logic [11:0]             view_prev_valid,
    input  logic [11:0][7:0]        view_prev_pair,
    input  logic [11:0][1:0][15:0]  q_open_sot,
    input  logic [11:0][1:0]        q_open_end,
    input  logic [11:0][1:0][15:0]  q_prev_sot,
    input  logic [11:0][1:0]        q_prev_end,
    input  logic [11:0]             q_closing,
    input  logic [1:0][511:0]       line_data,
    input  logic [11:0]             line_pending,
    input  logic [11:0][8:0]        line_pending_addr,
    input  logic [1:0]              bank_hold,
    input  logic [11:0]             link_pending,
    input  logic [11:0][7:0]        link_from,
    input  logic [11:0]             link_pending_ahead, // next link_pending and link_from
    input  logic [11:0][7:0]        link_from_ahead,
    input  logic [11:0][7:0]        link_to,
    input  logic                    link_busy,
    input  logic                    desc_busy,

    input  logic [11:0][3:0]        order_allowed,
    output logic [11:0][2:0]        order_taken,
    output logic [3:0][12:0]        p_sent,

    output logic                    free_valid,
    output logic [7:0]              free_pair,

    output logic [1:0]              bank_read,
    output logic [7:0]              bank_read_addr,
    output logic [1:0]              asm_read,
    output logic [3:0]              asm_read_queue,
    input  logic [1:0][511:0]       bank_rdata,
    output logic                    link_read,
    output logic [7:0]              link_read_addr,
    input  logic [33:0]             link_rdata,
    output logic                    desc_read,
    output logic [7:0]              desc_read_addr,
    input  logic [33:0]             desc_rdata,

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

    // ---------------------------------------------------------------------
    // LOCAL RESETS
    // ---------------------------------------------------------------------

    // The core reset is registered again for each group of three queue heads
    // and for the arbiter, so that no single net reaches every head register.
    // That state enters and leaves reset a cycle after the core. The E1 to E3
    // valids and the output FIFO are held in reset over both cycles, so a beat
    // can neither start nor leave while the head state is stale.
    logic [3:0] group_rst;     // heads of queues 3g to 3g + 2
    logic       pick_rst;
    logic       pipe_rst;

    for (genvar g = 0; g < 4; g++) begin : gen_group_reset
        logic copy;

        (* keep *) always_ff @(posedge clk) begin
            copy <= rst;
        end

        assign group_rst[g] = copy;
    end

    (* keep *) always_ff @(posedge clk) begin
        pick_rst <= rst;
    end

    assign pipe_rst = rst || pick_rst;

    // ---------------------------------------------------------------------
    // QUEUE VIEW
    // ---------------------------------------------------------------------

    // The allocator's queue view is registered here, beside the head state
    // that it is compared with
    logic [11:0]      q_open;
    logic [11:0][7:0] q_open_pair;
    logic [11:0]      q_half;
    logic [11:0][3:0] q_fill;
    logic [11:0]      q_prev_valid;

    (* keep *) always_ff @(posedge clk) begin
        q_open_pair <= view_open_pair;
        for (int q = 0; q < 12; q++) begin
            if (group_rst[q / 3]) begin
                q_open[q] <= 1'b0;
                q_half[q] <= 1'b0;
                q_fill[q] <= '0;
                q_prev_valid[q] <= 1'b0;
            end else begin
                q_open[q] <= view_open[q];
                q_half[q] <= view_half[q];
                q_fill[q] <= view_fill[q];
                q_prev_valid[q] <= view_prev_valid[q];
            end
        end
    end

    // ---------------------------------------------------------------------
    // QUEUE HEADS
    // ---------------------------------------------------------------------

    logic [11:0]            head_active;
    logic [11:0][7:0]       head_pair;
    logic [11:0]            head_half;
    logic [11:0][3:0]       head_pos;
    logic [11:0]            cur_ok;        // masks of the head pair held here
    logic [11:0][1:0][15:0] cur_sot;
    logic [11:0][1:0]       cur_end;
    logic [11:0]            next_ok;       // following pair read from the link macro
    logic [11:0][7:0]       next_pair;
    logic [11:0]            next_desc_ok;
    logic [11:0]            after_ok;      // pair after the following one
    logic [11:0][7:0]       after_pair;
    logic [11:0][1:0][15:0] next_sot;
    logic [11:0][1:0]       next_end;
    logic [11:0]            stop_q;

    // Head state as it stands without a pick of the queue, and the parts that
    // a pick changes. All are registered, and last cycle's pick selects after
    // the registers, so that neither the arbiter nor eg_ready drives the wide
    // head update. The pair fields change only when a pick leaves the pair, and
    // are registered for that case alone, so that the line's start count does
    // not reach them either. A pick that moves on to the following pair takes
    // its masks and link from next_sot, next_end and after_pair, which already
    // hold them, so only the pair and the valid bits have advance registers.
    typedef struct packed {
        logic             active;
        logic [7:0]       pair;
        logic             cur_ok;
        logic [1:0][15:0] cur_sot;
        logic [1:0]       cur_end;
        logic             next_ok;
        logic [7:0]       next_pair;
        logic             next_desc_ok;
        logic             after_ok;
    } pair_state_t;

    typedef struct packed {
        logic       active;
        logic [7:0] pair;
        logic       cur_ok;
        logic       next_ok;
    } advance_state_t;

    pair_state_t [11:0]    stay_state;
    logic [11:0]           stay_half;
    logic [11:0][3:0]      stay_pos;
    advance_state_t [11:0] advance_state;
    logic [11:0]        step_half;
    logic [11:0][3:0]   step_pos;
    logic [11:0][2:0]   stay_half_copy;  // one per mask source
    logic [11:0][2:0]   step_half_copy;
    logic [11:0][3:0]   stay_pos_copy;
    logic [11:0][3:0]   step_pos_copy;
    logic [11:0]        head_taken;      // picked last cycle
    logic [11:0][1:0]   head_advance;    // and left its pair, one copy per group of head bits
    logic [11:0][4:0]   head_from_next;  // for the following pair

    always_comb begin
        for (int q = 0; q < 12; q++) begin
            pair_state_t    stay;
            advance_state_t advance;
            logic [31:0]    stay_sot;
            logic [31:0]    following_sot;
            logic [31:0]    sot;

            stay = stay_state[q];
            advance = advance_state[q];
            head_half[q] = head_taken[q] ? step_half[q] : stay_half[q];
            head_pos[q] = head_taken[q] ? step_pos[q] : stay_pos[q];
            head_active[q] = head_advance[q][0] ? advance.active : stay.active;
            head_pair[q] = head_advance[q][0] ? advance.pair : stay.pair;
            cur_ok[q] = head_advance[q][1] ? advance.cur_ok : stay.cur_ok;
            next_ok[q] = head_advance[q][1] ? advance.next_ok : stay.next_ok;
            next_desc_ok[q] = !head_advance[q][1] && stay.next_desc_ok;
            after_ok[q] = !head_advance[q][1] && stay.after_ok;
            cur_end[q] = head_from_next[q][0] ? next_end[q] : stay.cur_end;
            next_pair[q] = head_from_next[q][0] ? after_pair[q] : stay.next_pair;
            stay_sot = stay.cur_sot;
            following_sot = next_sot[q];
            for (int i = 0; i < 4; i++) begin
                sot[8*i +: 8] = head_from_next[q][1 + i] ? following_sot[8*i +: 8] : stay_sot[8*i +: 8];
            end
            cur_sot[q] = sot;
        end
    end

    // Compares of the head pairs with the queue view. They are registered a
    // cycle ahead, from the next head state and the allocator's next view, so
    // that E0 and the link and descriptor requests start from a register
    // instead of an 8-bit compare. Index 0 is the stay state, 1 the advance state.
    logic [11:0][1:0] pair_is_open;     // pair is the queue's open pair
    logic [11:0][1:0] pair_is_prev;     // pair is its last closed pair
    logic [11:0][1:0] pair_prev_only;   // last closed pair and not the open one
    logic [11:0][1:0] pair_is_held;     // neither, so the masks are held here
    logic [11:0][1:0] link_is_pair;     // the pending link write is from pair
    logic [11:0][1:0] cur_link_need;    // link and descriptor reads that the pair needs
    logic [11:0][1:0] next_link_need;   // and that next_pair needs
    logic [11:0][1:0] cur_desc_need;
    logic [11:0][1:0] next_desc_need;

    // Memory reads in flight
    logic       link_flight;
    logic [3:0] link_flight_queue;
    logic [7:0] link_flight_pair;
    logic       desc_flight;
    logic [3:0] desc_flight_queue;
    logic [7:0] desc_flight_pair;
    logic [11:0] desc_flight_hot;  // one-hot copy of desc_flight_queue

    // ---------------------------------------------------------------------
    // E0 PICK
    // ---------------------------------------------------------------------

    function automatic logic [4:0] count_ones(input logic [15:0] bits);
        logic [7:0][1:0] pairs;
        logic [3:0][2:0] quads;
        logic [1:0][3:0] octets;

        for (int i = 0; i < 8; i++) begin
            pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
        end
        for (int i = 0; i < 4; i++) begin
            quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
        end
        for (int i = 0; i < 2; i++) begin
            octets[i] = 4'(quads[2*i]) + 4'(quads[2*i+1]);
        end
        return 5'(octets[0]) + 5'(octets[1]);
    endfunction

    // Starts as thermometers, bit k - 1 set for at least k starts. The counts
    // are kept as AND-OR terms because synthesis maps a sum of single bits to
    // a serial adder chain.
    function automatic logic [3:0] at_least_four(input logic [3:0] bits);
        logic low_both;
        logic high_both;
        logic low_any;
        logic high_any;

        low_both = bits[0] & bits[1];
        high_both = bits[2] & bits[3];
        low_any = bits[0] | bits[1];
        high_any = bits[2] | bits[3];
        return {low_both & high_both,
                low_both & high_any | high_both & low_any,
                low_both | high_both | low_any & high_any,
                low_any | high_any};
    endfunction

    // A TLP is at least 3 DWs long, so half a line holds at most three starts
    // and a line at most six. The thermometers stop there.
    function automatic logic [2:0] at_least_three(input logic [7:0] bits);
        logic [3:0] low;
        logic [3:0] high;

        low = at_least_four(bits[3:0]);
        high = at_least_four(bits[7:4]);
        return {low[2] | high[2] | low[1] & high[0] | low[0] & high[1],
                low[1] | high[1] | low[0] & high[0],
                low[0] | high[0]};
    endfunction

    function automatic logic [5:0] at_least_six(input logic [2:0] low_half, input logic [2:0] high_half);
        logic [3:0] low;
        logic [3:0] high;
        logic [5:0] level;

        low = {low_half, 1'b1};
        high = {high_half, 1'b1};
        level = '0;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                if (i + j > 0) begin
                    level[i + j - 1] = level[i + j - 1] | (low[i] & high[j]);
                end
            end
        end
        return level;
    endfunction

    function automatic logic [1:0] thermometer_count(input logic [2:0] level);
        return {level[1], level[0] & !level[1] | level[2]};
    endfunction

    // Per queue, from the pick of last cycle
    logic [11:0][2:0] e1_starts;
    logic [11:0][4:0] e1_beat_end;
    logic [11:0]      e1_take_all;
    logic [11:0]      e1_line_free;

    logic [11:0]       in_open;
    logic [11:0]       in_prev;
    logic [11:0]       open_line;
    logic [11:0]       link_held;
    logic [11:0][15:0] line_sot;
    logic [11:0]       line_end;
    logic [11:0][8:0]  line_index;
    logic [11:0]       ready;         // eligible but for the bank hold
    logic [11:0]       stay_ready;
    logic [11:0]       stay_bank;
    logic [11:0]       eligible;
    logic [11:0]       stay_eligible;
    logic [11:0]       take_all;      // the beat runs to the line limit
    logic [11:0]       line_done;     // the beat ends the line
    logic [11:0]       leaves_pair;
    logic [11:0][4:0]  beat_end;
    logic [11:0][2:0]  beat_starts;
    logic [11:0][7:0]  next_go_pair;
    logic [11:0]       next_go_empty;
    logic [11:0][1:0]  count_agrees;  // thermometer against a plain count

    // Each queue is worked out twice: from the stay registers, which hold
    // unless the queue was picked last cycle, and from the step registers with
    // the selected pair fields. The registered take selects at the end, so
    // that it does not reach the compares and start counts.
    always_comb begin
        for (int q = 0; q < 12; q++) begin
            logic [1:0]       view_in_open;
            logic [1:0]       view_in_prev;
            logic [1:0]       view_open_line;
            logic [1:0]       view_link_held;
            logic [1:0][15:0] view_line_sot;
            logic [1:0]       view_line_end;
            logic [1:0][8:0]  view_line_index;
            logic [1:0]       view_ready;
            logic [1:0]       view_take_all;
            logic [1:0]       view_line_done;
            logic [1:0]       view_leaves_pair;
            logic [1:0][4:0]  view_beat_end;
            logic [1:0][2:0]  view_beat_starts;
            logic             taken;

            for (int view = 0; view < 2; view++) begin
                logic             active;
                logic [7:0]       pair;
                logic             masks_held;
                logic             prev_select;
                logic             held_select;
                logic [1:0][15:0] held_sot;
                logic [1:0]       held_end;
                logic             following_known;
                logic             half;
                logic [3:0]       pos;
                logic [2:0]       mask_half;     // selects of the open, last closed and held masks
                logic [3:0]       start_pos;     // copy of pos for the start lookup and fill compare
                logic             masks_ok;
                logic             next_known;
                logic [4:0]       line_limit;
                logic             pending_line;
                logic             data_ok;
                logic             order_ok;
                logic             adjust;
                logic             allowed_any;
                logic [15:0]      starts;
                logic [15:0]      from_pos;
                logic [15:0]      line_window;
                logic [3:0]       allowed;
                logic [1:0][2:0]  level;
                logic [5:0]       total_level;
                logic [15:0]      allowed_hot;
                logic [4:0]       total_check;   // plain count for the checks
                logic [4:0]       first_start;
                logic [4:0]       second_start;

                if (view == 0) begin
                    active = stay_state[q].active;
                    pair = stay_state[q].pair;
                    masks_held = stay_state[q].cur_ok;
                    held_sot = stay_state[q].cur_sot;
                    held_end = stay_state[q].cur_end;
                    following_known = stay_state[q].next_ok;
                    half = stay_half[q];
                    mask_half = stay_half_copy[q];
                    pos = stay_pos[q];
                    start_pos = stay_pos_copy[q];
                end else begin
                    active = head_active[q];
                    pair = head_pair[q];
                    masks_held = cur_ok[q];
                    held_sot = cur_sot[q];
                    held_end = cur_end[q];
                    following_known = next_ok[q];
                    half = step_half[q];
                    mask_half = step_half_copy[q];
                    pos = step_pos[q];
                    start_pos = step_pos_copy[q];
                end

                if (view == 0 || !head_advance[q][0]) begin
                    view_in_open[view] = pair_is_open[q][0];
                    view_in_prev[view] = pair_is_prev[q][0];
                    prev_select = pair_prev_only[q][0];
                    held_select = pair_is_held[q][0];
                end else begin
                    view_in_open[view] = pair_is_open[q][1];
                    view_in_prev[view] = pair_is_prev[q][1];
                    prev_select = pair_prev_only[q][1];
                    held_select = pair_is_held[q][1];
                end
                view_open_line[view] = view_in_open[view] && half == q_half[q];
                view_link_held[view] = (view == 0 || !head_advance[q][0]) ? link_is_pair[q][0] : link_is_pair[q][1];

                // Masks of the head line, one-hot by source
                view_line_sot[view] = q_open_sot[q][mask_half[0]] & {16{view_in_open[view]}} |
                                      q_prev_sot[q][mask_half[1]] & {16{prev_select}} |
                                      held_sot[mask_half[2]] & {16{held_select}};
                view_line_end[view] = q_open_end[q][mask_half[0]] & view_in_open[view] |
                                      q_prev_end[q][mask_half[1]] & prev_select |
                                      held_end[mask_half[2]] & held_select;
                masks_ok = view_in_open[view] || view_in_prev[view] || masks_held;

                // Where the line is: assembly register, write queue or bank
                view_line_index[view] = {pair, half ^ q[0]};
                line_limit = view_open_line[view] ? {1'b0, q_fill[q]} : 5'd16;
                pending_line = line_pending[q] && line_pending_addr[q] == view_line_index[view];
                if (view_open_line[view]) begin
                    data_ok = start_pos < q_fill[q] && !q_closing[q];
                end else begin
                    data_ok = !pending_line;
                end

                // Following pair
                next_known = view_in_prev[view] || view_link_held[view] || following_known;

                // Starts the barriers allow, less those taken by last cycle's
                // pick, which the allocator pops one cycle late
                adjust = view != 0 && q % 3 != 0;
                allowed = order_allowed[q];
                allowed_any = order_allowed[q] != 4'd0;
                if (adjust) begin
                    allowed = (allowed > {1'b0, e1_starts[q]}) ? allowed - {1'b0, e1_starts[q]} : 4'd0;
                    allowed_any = order_allowed[q] > {1'b0, e1_starts[q]};
                end

                // Starts from the head position to the line limit, counted
                // in halves of eight DWs. The mask source selects are
                // registered compares, so the count starts a gate after them.
                from_pos = 16'hFFFF << pos;
                line_window = view_open_line[view] ? ~(16'hFFFF << q_fill[q]) : 16'hFFFF;
                starts = view_line_sot[view] & from_pos & line_window;
                for (int h = 0; h < 2; h++) begin
                    level[h] = at_least_three(starts[8*h +: 8]);
                end
                total_level = at_least_six(level[0], level[1]);
                total_check = 5'($countones(starts));

                // Beat end: the line limit, or a start that must wait. When
                // the barriers allow some but not all starts of the line, the
                // beat takes one new TLP only, to keep this logic to two
                // priority encoders.
                first_start = 5'd16;
                second_start = 5'd16;
                for (int p = 15; p >= 0; p--) begin
                    if (starts[p]) begin
                        second_start = first_start;
                        first_start = 5'(p);
                    end
                end
                order_ok = !view_line_sot[view][start_pos] || allowed_any;
                allowed_hot = 16'd1 << allowed;
                view_take_all[view] = (allowed_hot[5:0] & total_level) == 6'd0;
                view_line_done[view] = view_take_all[view] && !view_open_line[view];
                view_leaves_pair[view] = view_line_done[view] && half;
                if (view_take_all[view]) begin
                    view_beat_end[view] = line_limit;
                    view_beat_starts[view] = 3'(thermometer_count(level[0])) + 3'(thermometer_count(level[1]));
                end else if (!allowed_any) begin
                    view_beat_end[view] = first_start;
                    view_beat_starts[view] = 3'd0;
                end else begin
                    view_beat_end[view] = second_start;
                    view_beat_starts[view] = 3'd1;
                end
                count_agrees[q][view] = $countones(starts[7:0]) <= 3 && $countones(starts[15:8]) <= 3 &&
                                        view_take_all[view] == ({1'b0, allowed} >= total_check) &&
                                        (!view_take_all[view] || view_beat_starts[view] == total_check[2:0]);

                view_ready[view] = active && masks_ok && data_ok && order_ok && !stop_q[q] &&
                                   (view_open_line[view] || !half || next_known);
            end

            // The pair fields of the second view are the queue's own, taken or not
            in_open[q] = view_in_open[1];
            in_prev[q] = view_in_prev[1];
            link_held[q] = view_link_held[1];
            next_go_empty[q] = in_prev[q] && !q_open[q];
            if (in_prev[q]) begin
                next_go_pair[q] = q_open_pair[q];
            end else if (link_held[q]) begin
                next_go_pair[q] = link_to[q];
            end else begin
                next_go_pair[q] = next_pair[q];
            end

            // The take selects by AND and OR, not by a multiplexer. Synthesis
            // shares adders and shifters behind a multiplexer, which would put
            // the take back in front of the start counts.
            taken = head_taken[q];
            open_line[q] = view_open_line[0] & !taken | view_open_line[1] & taken;
            line_sot[q] = view_line_sot[0] & {16{!taken}} | view_line_sot[1] & {16{taken}};
            line_end[q] = view_line_end[0] & !taken | view_line_end[1] & taken;
            line_index[q] = view_line_index[0] & {9{!taken}} | view_line_index[1] & {9{taken}};
            ready[q] = view_ready[0] & !taken | view_ready[1] & taken;
            take_all[q] = view_take_all[0] & !taken | view_take_all[1] & taken;
            line_done[q] = view_line_done[0] & !taken | view_line_done[1] & taken;
            leaves_pair[q] = view_leaves_pair[0] & !taken | view_leaves_pair[1] & taken;
            beat_end[q] = view_beat_end[0] & {5{!taken}} | view_beat_end[1] & {5{taken}};
            beat_starts[q] = view_beat_starts[0] & {3{!taken}} | view_beat_starts[1] & {3{taken}};
            stay_ready[q] = view_ready[0];
            stay_bank[q] = view_line_index[0][0];
            eligible[q] = ready[q] && !bank_hold[line_index[q][0]];
            stay_eligible[q] = stay_ready[q] && !bank_hold[stay_bank[q]];
        end
    end

    // Output FIFO space: the pick lands four cycles later, behind every beat
    // now in flight, so E0 counts this cycle's pop and no later one.
    logic [3:0]  fifo_valid;
    logic        e1_valid;
    logic        e2_valid;
    logic        e3_valid;
    logic        pop;
    logic [2:0]  fifo_used;
    logic        fifo_ok;
    logic        fifo_room;          // at most three used
    logic        fifo_room_on_pop;   // four used, one of them leaving on eg_ready

    // The count is registered as the two cases above, so that eg_ready meets
    // only the last gate of fifo_ok.
    always_comb begin
        pop = fifo_valid[0] && eg_ready;
        fifo_used = 3'(fifo_valid[0]) + 3'(fifo_valid[1]) + 3'(fifo_valid[2]) + 3'(fifo_valid[3]) +
                    3'(e1_valid) + 3'(e2_valid) + 3'(e3_valid);
        fifo_ok = fifo_room || (fifo_room_on_pop && eg_ready);
    end

    // Round robin. The queues above the last pick go first, lowest first.
    // Which queue goes ahead of which follows from the last pick alone, so a
    // grant is its own eligibility with none ahead eligible. A queue picked
    // last cycle is also the last pick, so it comes after every other queue.
    //
    // The bank hold is a decode of the write queue and of last cycle's read
    // strobes, so the pick is worked out for each of its four values and the
    // hold selects at the end, a few gates before the E1 registers.
    logic [11:0]      rr_last;     // last pick, one-hot
    logic [11:0]      rr_upper;
    logic [3:0][11:0] case_grant;
    logic [3:0]       case_any;
    logic [3:0]       case_open;
    logic [3:0]       case_bank;
    logic [3:0][3:0]  case_queue;
    logic [11:0]      grant;
    logic [11:0]      take;        // grant with room in the output FIFO
    logic [3:0]       grant_queue;
    logic             any_eligible;
    logic             pick;
    logic             picked_open;
    logic             picked_bank;

    always_comb begin
        logic [11:0][11:0] ahead;

        for (int q = 0; q < 12; q++) begin
            rr_upper[q] = (rr_last & ~(12'hFFF << q)) != 12'd0;
        end
        for (int q = 0; q < 12; q++) begin
            for (int j = 0; j < 12; j++) begin
                ahead[q][j] = j != q && (rr_upper[j] && !rr_upper[q] || rr_upper[j] == rr_upper[q] && j < q);
            end
        end

        for (int c = 0; c < 4; c++) begin
            logic [1:0]  held;
            logic [11:0] other_eligible;
            logic [11:0] other_grant;
            logic [11:0] taken_eligible;
            logic        other_any;

            held = 2'(c);
            for (int q = 0; q < 12; q++) begin
                other_eligible[q] = stay_ready[q] && !held[stay_bank[q]] && !head_taken[q];
                taken_eligible[q] = ready[q] && !held[line_index[q][0]] && head_taken[q];
            end
            for (int q = 0; q < 12; q++) begin
                other_grant[q] = other_eligible[q] && (other_eligible & ahead[q]) == 12'd0;
            end
            other_any = other_eligible != 12'd0;
            case_grant[c] = other_any ? other_grant : taken_eligible;
            case_any[c] = other_any || taken_eligible != 12'd0;
            case_open[c] = 1'b0;
            case_bank[c] = 1'b0;
            case_queue[c] = '0;
            for (int q = 0; q < 12; q++) begin
                case_open[c] = case_open[c] | (case_grant[c][q] & open_line[q]);
                case_bank[c] = case_bank[c] | (case_grant[c][q] & line_index[q][0]);
                case_queue[c] = case_queue[c] | ({4{case_grant[c][q]}} & 4'(q));
            end
        end

        grant = case_grant[bank_hold];
        any_eligible = case_any[bank_hold];
        picked_open = case_open[bank_hold];
        picked_bank = case_bank[bank_hold];
        grant_queue = case_queue[bank_hold];
        pick = any_eligible && fifo_ok;
        take = fifo_ok ? grant : 12'd0;
        for (int q = 0; q < 12; q++) begin
            order_taken[q] = take[q] ? beat_starts[q] : 3'd0;
        end
    end

    // Lowest set bit, by groups of four so that no OR runs over all twelve
    function automatic logic [11:0] first_of_twelve(input logic [11:0] bits);
        logic [2:0]  group_any;
        logic [11:0] first;

        for (int g = 0; g < 3; g++) begin
            group_any[g] = |bits[4*g +: 4];
        end
        for (int q = 0; q < 12; q++) begin
            first[q] = bits[q] && (bits[4*(q/4) +: 4] & ~(4'hF << (q%4))) == 4'd0 &&
                       !(q >= 4 && group_any[0]) && !(q >= 8 && group_any[1]);
        end
        return first;
    endfunction

    // Link and descriptor reads, two pairs ahead of the head so that a
    // single queue leaves a pair every two cycles without waiting. Each
    // request is registered a cycle ahead for the stay and the advance state,
    // and the registered advance selects after, so that the request starts
    // from a register. Only the read in flight is taken out here.
    logic [11:0]      want_link;
    logic [11:0]      want_cur_link;
    logic [11:0]      want_cur_desc;
    logic [11:0]      want_next_desc;
    logic [11:0][7:0] link_want_addr;
    logic [11:0][7:0] desc_want_addr;
    logic [11:0]      link_choice;
    logic [11:0]      desc_choice;

    always_comb begin
        logic [11:0] desc_any;

        for (int q = 0; q < 12; q++) begin
            logic [1:0]       view_link;
            logic [1:0]       view_cur_link;
            logic [1:0]       view_cur_desc;
            logic [1:0]       view_next_desc;
            logic             link_mine;
            logic             desc_mine;

            link_mine = link_flight && link_flight_queue == 4'(q);
            desc_mine = desc_flight_hot[q];
            for (int view = 0; view < 2; view++) begin
                view_cur_link[view] = cur_link_need[q][view];
                view_link[view] = (cur_link_need[q][view] || next_link_need[q][view]) && !link_mine;
                view_cur_desc[view] = cur_desc_need[q][view] && !desc_mine;
                view_next_desc[view] = next_desc_need[q][view] && !desc_mine;
            end

            want_link[q] = view_link[head_advance[q][1]];
            want_cur_link[q] = view_cur_link[head_advance[q][1]];
            want_cur_desc[q] = view_cur_desc[head_advance[q][1]];
            want_next_desc[q] = view_next_desc[head_advance[q][1]];
            link_want_addr[q] = next_ok[q] ? next_pair[q] : head_pair[q];
            desc_want_addr[q] = cur_desc_need[q][head_advance[q][1]] ? head_pair[q] : next_pair[q];
        end

        // Lowest queue first. The one-hot choice feeds an AND-OR, and a link
        // read is of the head pair exactly when the following one is unknown.
        desc_any = want_cur_desc | want_next_desc;
        link_read_addr = '0;
        desc_read_addr = '0;
        for (int q = 0; q < 12; q++) begin
            link_choice[q] = !link_busy && first_of_twelve(want_link)[q];
            desc_choice[q] = !desc_busy && first_of_twelve(desc_any)[q];
            link_read_addr = link_read_addr | ({8{link_choice[q]}} & link_want_addr[q]);
            desc_read_addr = desc_read_addr | ({8{desc_choice[q]}} & desc_want_addr[q]);
        end
        link_read = |link_choice;
        desc_read = |desc_choice;
    end

    // Read data for this cycle
    logic [11:0] link_hit_cur;
    logic [11:0] link_hit_next;
    logic [11:0] desc_hit_cur;
    logic [11:0] desc_hit_next;
    logic [1:0][15:0] desc_sot;
    logic [1:0]       desc_end;

    always_comb begin
        desc_sot = {desc_rdata[32:17], desc_rdata[15:0]};
        desc_end = {!desc_rdata[33], !desc_rdata[16]};
        for (int q = 0; q < 12; q++) begin
            logic link_mine;
            logic desc_mine;

            link_mine = link_flight && link_flight_queue == 4'(q);
            desc_mine = desc_flight_hot[q];
            link_hit_cur[q] = link_mine && !next_ok[q] && link_flight_pair == head_pair[q];
            link_hit_next[q] = link_mine && next_ok[q] && !after_ok[q] && link_flight_pair == next_pair[q];
            desc_hit_cur[q] = desc_mine && !cur_ok[q] && desc_flight_pair == head_pair[q];
            desc_hit_next[q] = desc_mine && next_ok[q] && !next_desc_ok[q] && desc_flight_pair == next_pair[q];
        end
    end

    // Head state update. Each queue's next state is worked out twice, without
    // and with a pick of that queue, and both are registered.
    logic [3:0] pick_queue;

    logic [11:0]            idle_active;
    logic [11:0][7:0]       idle_pair;
    logic [11:0]            idle_half;
    logic [11:0][3:0]       idle_pos;
    logic [11:0]            idle_cur_ok;
    logic [11:0][1:0][15:0] idle_cur_sot;
    logic [11:0][1:0]       idle_cur_end;
    logic [11:0]            idle_next_ok;
    logic [11:0][7:0]       idle_next_pair;
    logic [11:0]            idle_next_desc_ok;
    logic [11:0]            idle_after_ok;
    logic [11:0][7:0]       idle_after_pair;
    logic [11:0][1:0][15:0] idle_next_sot;
    logic [11:0][1:0]       idle_next_end;

    logic [11:0]            moved_half;
    logic [11:0][3:0]       moved_pos;
    logic [11:0]            advance_active;
    logic [11:0][7:0]       advance_pair;
    logic [11:0]            advance_cur_ok;
    logic [11:0]            advance_next_ok;
    logic [11:0][7:0]       advance_next_pair;
    logic [11:0]            from_next;       // a pick that leaves the pair goes to next_pair

    always_comb begin
        for (int q = 0; q < 12; q++) begin
            idle_active[q] = head_active[q];
            idle_pair[q] = head_pair[q];
            idle_half[q] = head_half[q];
            idle_pos[q] = head_pos[q];
            idle_cur_ok[q] = cur_ok[q];
            idle_cur_sot[q] = cur_sot[q];
            idle_cur_end[q] = cur_end[q];
            idle_next_ok[q] = next_ok[q];
            idle_next_pair[q] = next_pair[q];
            idle_next_desc_ok[q] = next_desc_ok[q];
            idle_after_ok[q] = after_ok[q];
            idle_after_pair[q] = after_pair[q];
            idle_next_sot[q] = next_sot[q];
            idle_next_end[q] = next_end[q];

            // Masks of the last closed pair are copied while the head is in it
            if (in_open[q]) begin
                idle_cur_ok[q] = 1'b0;
            end else if (in_prev[q]) begin
                idle_cur_sot[q] = q_prev_sot[q];
                idle_cur_end[q] = q_prev_end[q];
                idle_cur_ok[q] = 1'b1;
            end

            // Read data arrive one cycle after the request
            if (link_hit_cur[q]) begin
                idle_next_pair[q] = link_rdata[7:0];
                idle_next_ok[q] = 1'b1;
                idle_next_desc_ok[q] = 1'b0;
                idle_after_ok[q] = 1'b0;
            end
            if (link_hit_next[q]) begin
                idle_after_pair[q] = link_rdata[7:0];
                idle_after_ok[q] = 1'b1;
            end
            if (desc_hit_cur[q]) begin
                idle_cur_sot[q] = desc_sot;
                idle_cur_end[q] = desc_end;
                idle_cur_ok[q] = 1'b1;
            end
            if (desc_hit_next[q]) begin
                idle_next_sot[q] = desc_sot;
                idle_next_end[q] = desc_end;
                idle_next_desc_ok[q] = 1'b1;
            end

            // Empty queue takes the allocator's new pair
            if (!head_active[q] && q_open[q] && (!q_prev_valid[q] || in_prev[q])) begin
                idle_active[q] = 1'b1;
                idle_pair[q] = q_open_pair[q];
                idle_half[q] = 1'b0;
                idle_pos[q] = '0;
                idle_cur_ok[q] = 1'b0;
            end

            // The same queue after a pick
            moved_half[q] = line_done[q] ? !head_half[q] : idle_half[q];
            moved_pos[q] = line_done[q] ? 4'd0 : beat_end[q][3:0];

            // Pair fields after a pick that leaves the pair
            advance_active[q] = !next_go_empty[q];
            advance_pair[q] = next_go_empty[q] ? head_pair[q] : next_go_pair[q];
            from_next[q] = !in_prev[q] && !link_held[q];
            if (from_next[q]) begin
                advance_cur_ok[q] = next_desc_ok[q] || desc_hit_next[q];
                advance_next_pair[q] = idle_after_pair[q];
                advance_next_ok[q] = after_ok[q] || link_hit_next[q];
            end else begin
                advance_cur_ok[q] = 1'b0;
                advance_next_pair[q] = idle_next_pair[q];
                advance_next_ok[q] = 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        stop_q <= eg_stop;
        for (int q = 0; q < 12; q++) begin
            step_half[q] <= moved_half[q];
            step_pos[q] <= moved_pos[q];
            advance_state[q] <= '{
                active:  advance_active[q],
                pair:    advance_pair[q],
                cur_ok:  advance_cur_ok[q],
                next_ok: advance_next_ok[q]
            };
        end
        if (pick_rst) begin
            rr_last <= '0;
            link_flight <= 1'b0;
            desc_flight <= 1'b0;
        end else begin
            link_flight <= link_read;
            desc_flight <= desc_read;
            for (int q = 0; q < 12; q++) begin
                if (link_choice[q]) begin
                    link_flight_queue <= 4'(q);
                    link_flight_pair <= link_read_addr;
                end
                if (desc_choice[q]) begin
                    desc_flight_queue <= 4'(q);
                    desc_flight_pair <= desc_read_addr;
                end
            end
            if (pick) begin
                rr_last <= grant;
            end
        end

        for (int q = 0; q < 12; q++) begin
            if (group_rst[q / 3]) begin
                stay_half[q] <= 1'b0;
                stay_pos[q] <= '0;
                stay_state[q] <= '{
                    active:       1'b0,
                    pair:         '0,
                    cur_ok:       1'b0,
                    cur_sot:      cur_sot[q],
                    cur_end:      cur_end[q],
                    next_ok:      1'b0,
                    next_pair:    next_pair[q],
                    next_desc_ok: 1'b0,
                    after_ok:     1'b0
                };
            end else begin
                after_pair[q] <= idle_after_pair[q];
                next_sot[q] <= idle_next_sot[q];
                next_end[q] <= idle_next_end[q];
                stay_half[q] <= idle_half[q];
                stay_pos[q] <= idle_pos[q];
                stay_state[q] <= '{
                    active:       idle_active[q],
                    pair:         idle_pair[q],
                    cur_ok:       idle_cur_ok[q],
                    cur_sot:      idle_cur_sot[q],
                    cur_end:      idle_cur_end[q],
                    next_ok:      idle_next_ok[q],
                    next_pair:    idle_next_pair[q],
                    next_desc_ok: idle_next_desc_ok[q],
                    after_ok:     idle_after_ok[q]
                };
            end
        end
    end

    // The descriptor request and its read data match the queue in flight by a
    // one-hot copy, so that the request does not wait for a 4-bit compare. The
    // keep stops synthesis merging it with the binary queue number.
    (* keep *) always_ff @(posedge clk) begin
        if (pick_rst) begin
            desc_flight_hot <= '0;
        end else begin
            desc_flight_hot <= desc_choice;
        end
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < 12; q++) begin
            logic       open_next;
            logic       prev_next;
            logic [1:0] open_match;
            logic [1:0] prev_match;
            logic [1:0] link_from_pair;
            logic [1:0] next_held;
            logic [1:0] link_from_next;
            logic [1:0] active_next;
            logic [1:0] masks_ok_next;
            logic [1:0] following_ok_next;
            logic [1:0] after_ok_next;
            logic [1:0] following_masks_ok_next;
            logic [1:0] old_pair;
            logic [1:0] next_old;

            open_next = view_open[q] && !group_rst[q / 3];
            prev_next = view_prev_valid[q] && !group_rst[q / 3];
            open_match[0] = open_next && idle_pair[q] == view_open_pair[q];
            prev_match[0] = prev_next && idle_pair[q] == view_prev_pair[q];
            open_match[1] = open_next && advance_pair[q] == view_open_pair[q];
            prev_match[1] = prev_next && advance_pair[q] == view_prev_pair[q];
            pair_is_open[q] <= open_match;
            pair_is_prev[q] <= prev_match;
            pair_prev_only[q] <= prev_match & ~open_match;
            pair_is_held[q] <= ~prev_match & ~open_match;
            link_from_pair[0] = link_pending_ahead[q] && link_from_ahead[q] == idle_pair[q];
            link_from_pair[1] = link_pending_ahead[q] && link_from_ahead[q] == advance_pair[q];
            link_is_pair[q] <= link_from_pair;

            // Read requests of the next cycle
            next_held[0] = !(open_next && idle_next_pair[q] == view_open_pair[q]) &&
                           !(prev_next && idle_next_pair[q] == view_prev_pair[q]);
            next_held[1] = !(open_next && advance_next_pair[q] == view_open_pair[q]) &&
                           !(prev_next && advance_next_pair[q] == view_prev_pair[q]);
            link_from_next[0] = link_pending_ahead[q] && link_from_ahead[q] == idle_next_pair[q];
            link_from_next[1] = link_pending_ahead[q] && link_from_ahead[q] == advance_next_pair[q];
            active_next = {advance_active[q], idle_active[q] && !group_rst[q / 3]};
            masks_ok_next = {advance_cur_ok[q], idle_cur_ok[q]};
            following_ok_next = {advance_next_ok[q], idle_next_ok[q] && !group_rst[q / 3]};
            after_ok_next = {1'b0, idle_after_ok[q]};
            following_masks_ok_next = {1'b0, idle_next_desc_ok[q]};
            old_pair = active_next & ~prev_match & ~open_match;
            next_old = following_ok_next & next_held;
            for (int view = 0; view < 2; view++) begin
                cur_link_need[q][view] <= old_pair[view] && !link_from_pair[view] && !following_ok_next[view];
                next_link_need[q][view] <= next_old[view] && !after_ok_next[view] && !link_from_next[view];
                cur_desc_need[q][view] <= old_pair[view] && !masks_ok_next[view];
                next_desc_need[q][view] <= next_old[view] && !following_masks_ok_next[view];
            end
        end
    end

    // Copies of both halves for the three mask selects of each view, and of
    // both positions for the start lookup, so that no half or position
    // register drives some fifty select inputs. The keep stops synthesis
    // merging them.
    for (genvar q = 0; q < 12; q++) begin : gen_half_select
        for (genvar copy = 0; copy < 3; copy++) begin : gen_copy
            logic stay;
            logic step;

            (* keep *) always_ff @(posedge clk) begin
                if (group_rst[q / 3]) begin
                    stay <= 1'b0;
                end else begin
                    stay <= idle_half[q];
                end
            end

            (* keep *) always_ff @(posedge clk) begin
                step <= moved_half[q];
            end

            assign stay_half_copy[q][copy] = stay;
            assign step_half_copy[q][copy] = step;
        end

        logic [3:0] stay_pos_start;
        logic [3:0] step_pos_start;

        (* keep *) always_ff @(posedge clk) begin
            if (group_rst[q / 3]) begin
                stay_pos_start <= '0;
            end else begin
                stay_pos_start <= idle_pos[q];
            end
        end

        (* keep *) always_ff @(posedge clk) begin
            step_pos_start <= moved_pos[q];
        end

        assign stay_pos_copy[q] = stay_pos_start;
        assign step_pos_copy[q] = step_pos_start;
    end

    // Registered selects. The pair select has one copy for each group of
    // about ten head bits, so that no single register drives the whole head of
    // its queue, and the keep stops synthesis merging the copies.
    (* keep *) always_ff @(posedge clk) begin
        if (pick_rst) begin
            head_taken <= '0;
        end else begin
            head_taken <= take;
        end
    end

    for (genvar q = 0; q < 12; q++) begin : gen_head_select
        for (genvar copy = 0; copy < 2; copy++) begin : gen_copy
            logic advance;

            (* keep *) always_ff @(posedge clk) begin
                if (group_rst[q / 3]) begin
                    advance <= 1'b0;
                end else begin
                    advance <= take[q] && leaves_pair[q];
                end
            end

            assign head_advance[q][copy] = advance;
        end

        for (genvar copy = 0; copy < 5; copy++) begin : gen_next_copy
            logic advance;

            (* keep *) always_ff @(posedge clk) begin
                if (group_rst[q / 3]) begin
                    advance <= 1'b0;
                end else begin
                    advance <= take[q] && leaves_pair[q] && from_next[q];
                end
            end

            assign head_from_next[q][copy] = advance;
        end
    end

    assign pick_queue = grant_queue;

    // E0 register
    logic [3:0] e1_queue;

    // Every queue's head line is registered as it stands, and E1 selects the
    // picked one by the registered take, so that the grant meets no wide
    // select here. The fields differ from a select by the grant only in
    // cycles without a pick, when E1 is not valid.
    logic [11:0][7:0]  e1_head_pair;
    logic [11:0][3:0]  e1_head_pos;
    logic [11:0][15:0] e1_head_sot;
    logic [11:0]       e1_head_end;

    always_ff @(posedge clk) begin
        for (int q = 0; q < 12; q++) begin
            e1_starts[q] <= beat_starts[q];
            e1_beat_end[q] <= beat_end[q];
            e1_take_all[q] <= take_all[q];
            e1_line_free[q] <= leaves_pair[q];
            e1_head_pair[q] <= head_pair[q];
            e1_head_pos[q] <= head_pos[q];
            e1_head_sot[q] <= line_sot[q];
            e1_head_end[q] <= line_end[q];
        end
    end

    always_ff @(posedge clk) begin
        e1_queue <= pick_queue;
        if (pipe_rst) begin
            e1_valid <= 1'b0;
            bank_read <= '0;
            asm_read <= '0;
        end else begin
            e1_valid <= pick;
            bank_read[0] <= pick && !picked_open && !picked_bank;
            bank_read[1] <= pick && !picked_open && picked_bank;
            asm_read[0] <= pick && picked_open && !picked_bank;
            asm_read[1] <= pick && picked_open && picked_bank;
        end
    end

    // ---------------------------------------------------------------------
    // E1 LINE ADDRESS
    // ---------------------------------------------------------------------

    logic        e1_from_asm;
    logic [3:0]  e1_pos;
    logic [15:0] e1_sot;
    logic        e1_line_end;
    logic [4:0]  e1_end;
    logic        e1_at_limit;
    logic        e1_free;
    logic [15:0] e1_dw_valid;
    logic [15:0] e1_sot_beat;
    logic [15:0] e1_eot_beat;

    // The read strobes have their own registers, so that the 512-bit read
    // selects do not load the allocator's write cancel and bank hold.
    assign asm_read_queue = e1_queue;
    assign e1_from_asm = asm_read != 2'd0;

    // The bank address selects by its own copy of the take, which drives
    // nothing else, so the address leaves for the macro rows a few gates
    // after a register. The keep stops synthesis merging it with head_taken.
    logic [11:0] read_take;

    (* keep *) always_ff @(posedge clk) begin
        if (pick_rst) begin
            read_take <= '0;
        end else begin
            read_take <= take;
        end
    end

    always_comb begin
        bank_read_addr = '0;
        for (int q = 0; q < 12; q++) begin
            bank_read_addr = bank_read_addr | ({8{read_take[q]}} & e1_head_pair[q]);
        end
    end

    always_comb begin
        e1_pos = '0;
        e1_sot = '0;
        e1_line_end = 1'b0;
        e1_end = '0;
        e1_at_limit = 1'b0;
        e1_free = 1'b0;
        for (int q = 0; q < 12; q++) begin
            e1_pos = e1_pos | ({4{head_taken[q]}} & e1_head_pos[q]);
            e1_sot = e1_sot | ({16{head_taken[q]}} & e1_head_sot[q]);
            e1_line_end = e1_line_end | (head_taken[q] & e1_head_end[q]);
            e1_end = e1_end | ({5{head_taken[q]}} & e1_beat_end[q]);
            e1_at_limit = e1_at_limit | (head_taken[q] & e1_take_all[q]);
            e1_free = e1_free | (head_taken[q] & e1_line_free[q]);
        end

        for (int p = 0; p < 16; p++) begin
            logic following;

            e1_dw_valid[p] = 4'(p) >= e1_pos && 5'(p) < e1_end;
            if (5'(p) == e1_end - 5'd1 && e1_at_limit) begin
                following = e1_line_end;
            end else if (p == 15) begin
                following = e1_line_end;
            end else begin
                following = e1_sot[(p + 1) % 16];
            end
            e1_sot_beat[p] = e1_dw_valid[p] && e1_sot[p];
            e1_eot_beat[p] = e1_dw_valid[p] && following;
        end
    end

    logic [3:0]   e2_queue;
    logic [15:0]  e2_dw_valid;
    logic [15:0]  e2_sot;
    logic [15:0]  e2_eot;
    logic         e2_free;
    logic [7:0]   e2_free_pair;
    logic [511:0] e2_asm;
    logic         e2_asm_clk;

    fcm_clock_gate u_asm_read_gate (
        .clk        (clk),
        .enable     (e1_from_asm),
        .test_enable(scan_en),
        .gated_clk  (e2_asm_clk)
    );

    // Bank and source selects, one-hot, one set of registers per macro column
    // and stage, so that each select drives only the 64 bits under its column
    // and each DW is a single AND-OR. E1 registers them after the grant with
    // the same gates as the read strobes. The keep stops synthesis merging
    // the copies.
    logic [7:0][1:0] e1_bank_hot;
    logic [7:0][2:0] e2_source_hot;    // bank 0, bank 1, assembly register

    for (genvar column = 0; column < 8; column++) begin : gen_column_select
        logic [1:0] bank_e1;
        logic [2:0] source_e2;

        (* keep *) always_ff @(posedge clk) begin
            if (pipe_rst) begin
                bank_e1 <= '0;
            end else begin
                bank_e1[0] <= pick && !picked_bank;
                bank_e1[1] <= pick && picked_bank;
            end
        end

        (* keep *) always_ff @(posedge clk) begin
            source_e2[0] <= bank_e1[0] && !e1_from_asm;
            source_e2[1] <= bank_e1[1] && !e1_from_asm;
            source_e2[2] <= e1_from_asm;
        end

        assign e1_bank_hot[column] = bank_e1;
        assign e2_source_hot[column] = source_e2;
    end

    always_ff @(posedge e2_asm_clk) begin
        for (int column = 0; column < 8; column++) begin
            e2_asm[64*column +: 64] <= line_data[0][64*column +: 64] & {64{e1_bank_hot[column][0]}} |
                                       line_data[1][64*column +: 64] & {64{e1_bank_hot[column][1]}};
        end
    end

    always_ff @(posedge clk) begin
        e2_queue <= e1_queue;
        e2_dw_valid <= e1_dw_valid;
        e2_sot <= e1_sot_beat;
        e2_eot <= e1_eot_beat;
        e2_free <= e1_valid && e1_free;
        e2_free_pair <= bank_read_addr;
        if (pipe_rst) begin
            e2_valid <= 1'b0;
        end else begin
            e2_valid <= e1_valid;
        end
    end

    // ---------------------------------------------------------------------
    // E2 READ REGISTER
    // ---------------------------------------------------------------------

    logic [511:0] e3_data;
    logic [3:0]   e3_queue;
    logic [15:0]  e3_dw_valid;
    logic [15:0]  e3_sot;
    logic [15:0]  e3_eot;
    logic         e3_free;
    logic [7:0]   e3_free_pair;
    logic         e3_clk;

    fcm_clock_gate u_read_gate (
        .clk        (clk),
        .enable     (e2_valid),
        .test_enable(scan_en),
        .gated_clk  (e3_clk)
    );

    // Data credits of each TLP start, and which TLPs end in the beat. Three
    // neighbouring DWs hold at most one TLP start, so each group of three DWs
    // keeps the credits of its start, ORed.
    logic [511:0]     e2_data;
    logic [5:0][8:0]  e2_credits;
    logic [5:0]       e2_counted;
    logic [5:0]       e2_tail;
    logic             e2_carried_end;
    logic [2:0]       e3_hdr_count;
    logic [5:0][8:0]  e3_credits;
    logic [5:0]       e3_counted;   // the start's TLP ends in the beat
    logic [5:0]       e3_tail;      // it does not
    logic             e3_carried_end;

    always_comb begin
        logic [15:0] ends_after;
        logic [15:0] started;

        for (int column = 0; column < 8; column++) begin
            e2_data[64*column +: 64] = bank_rdata[0][64*column +: 64] & {64{e2_source_hot[column][0]}} |
                                       bank_rdata[1][64*column +: 64] & {64{e2_source_hot[column][1]}} |
                                       e2_asm[64*column +: 64] & {64{e2_source_hot[column][2]}};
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

    always_ff @(posedge e3_clk) begin
        e3_data <= e2_data;
        e3_credits <= e2_credits;
    end

    always_ff @(posedge clk) begin
        e3_counted <= e2_counted;
        e3_tail <= e2_tail;
        e3_carried_end <= e2_carried_end;
        e3_hdr_count <= 3'(count_ones(e2_eot));
        e3_queue <= e2_queue;
        e3_dw_valid <= e2_dw_valid;
        e3_sot <= e2_sot;
        e3_eot <= e2_eot;
        e3_free <= e2_free;
        e3_free_pair <= e2_free_pair;
        if (pipe_rst) begin
            e3_valid <= 1'b0;
        end else begin
            e3_valid <= e2_valid;
        end
    end

    // ---------------------------------------------------------------------
    // E3 FORMAT
    // ---------------------------------------------------------------------

    assign free_valid = e3_valid && e3_free;
    assign free_pair = e3_free_pair;

    // Data credits of the TLP whose start has left but whose end has not
    logic [11:0][8:0] progress_credits;

    logic [511:0] beat_data;
    logic [2:0]   beat_hdr;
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

        // Credit sum
        for (int g = 0; g < 6; g++) begin
            groups[g] = e3_counted[g] ? e3_credits[g] : 9'd0;
        end
        for (int i = 0; i < 3; i++) begin
            pairs[i] = 10'(groups[2*i]) + 10'(groups[2*i+1]);
        end
        beat_credits = 11'(pairs[0]) + 11'(pairs[1]) + 11'(pairs[2]) +
                       (e3_carried_end ? 11'(progress_credits[e3_queue]) : 11'd0);

        beat_hdr = e3_hdr_count;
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

    // ---------------------------------------------------------------------
    // OUTPUT FIFO
    // ---------------------------------------------------------------------

    // Four entries: the output register and a ring of three behind it. A ring
    // entry loads only a new beat, so only the output register has a select,
    // a one-hot AND-OR.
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

    logic [511:0]      out_data;
    logic [15:0]       out_dw_valid;
    logic [15:0]       out_sot;
    logic [15:0]       out_eot;
    logic [1:0]        out_vc;
    logic [1:0]        out_type;
    logic [2:0]        out_hdr;
    logic [10:0]       out_credits;
    logic              out_valid;
    logic [2:0][511:0] ring_data;
    logic [2:0][15:0]  ring_dw_valid;
    logic [2:0][15:0]  ring_sot;
    logic [2:0][15:0]  ring_eot;
    logic [2:0][1:0]   ring_vc;
    logic [2:0][1:0]   ring_type;
    logic [2:0][2:0]   ring_hdr;
    logic [2:0][10:0]  ring_credits;
    logic [2:0]        ring_read;     // one-hot
    logic [1:0]        ring_write;
    logic [1:0]        ring_count;
    logic              head_load;
    logic              head_from_ring;
    logic [2:0]        ring_load;
    beat_t             new_beat;
    beat_t             head_next;

    // Both clock-gate enables are written so that eg_ready meets only their
    // last gate, because the port leaves little of the cycle
    always_comb begin
        head_load = (!out_valid || eg_ready) && (ring_count != 0 || e3_valid);
        head_from_ring = ring_count != 0;
        for (int i = 0; i < 3; i++) begin
            ring_load[i] = e3_valid && ring_write == 2'(i) && (ring_count != 0 || out_valid && !eg_ready);
        end
    end

    logic head_clk;

    fcm_clock_gate u_head_gate (
        .clk        (clk),
        .enable     (head_load),
        .test_enable(scan_en),
        .gated_clk  (head_clk)
    );

    always_comb begin
        new_beat = '{
            data:     beat_data,
            dw_valid: e3_dw_valid,
            sot:      e3_sot,
            eot:      e3_eot,
            vc:       beat_vc,
            kind:     beat_type,
            hdr:      beat_hdr,
            credits:  beat_credits
        };
        head_next = new_beat & {$bits(beat_t){!head_from_ring}};
        for (int i = 0; i < 3; i++) begin
            beat_t entry;

            entry = '{
                data:     ring_data[i],
                dw_valid: ring_dw_valid[i],
                sot:      ring_sot[i],
                eot:      ring_eot[i],
                vc:       ring_vc[i],
                kind:     ring_type[i],
                hdr:      ring_hdr[i],
                credits:  ring_credits[i]
            };
            head_next = head_next | entry & {$bits(beat_t){head_from_ring && ring_read[i]}};
        end
    end

    always_ff @(posedge head_clk) begin
        out_data <= head_next.data;
        out_dw_valid <= head_next.dw_valid;
        out_sot <= head_next.sot;
        out_eot <= head_next.eot;
        out_vc <= head_next.vc;
        out_type <= head_next.kind;
        out_hdr <= head_next.hdr;
        out_credits <= head_next.credits;
    end

    for (genvar i = 0; i < 3; i++) begin : gen_ring
        logic entry_clk;

        fcm_clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (ring_load[i]),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        logic [511:0] data;
        logic [15:0]  dw_valid;
        logic [15:0]  sot;
        logic [15:0]  eot;
        logic [1:0]   vc;
        logic [1:0]   kind;
        logic [2:0]   hdr;
        logic [10:0]  credits;

        always_ff @(posedge entry_clk) begin
            data <= beat_data;
            dw_valid <= e3_dw_valid;
            sot <= e3_sot;
            eot <= e3_eot;
            vc <= beat_vc;
            kind <= beat_type;
            hdr <= beat_hdr;
            credits <= beat_credits;
        end

        assign ring_data[i] = data;
        assign ring_dw_valid[i] = dw_valid;
        assign ring_sot[i] = sot;
        assign ring_eot[i] = eot;
        assign ring_vc[i] = vc;
        assign ring_type[i] = kind;
        assign ring_hdr[i] = hdr;
        assign ring_credits[i] = credits;
    end

    // Ring pointers; fifo_valid counts the entries as a thermometer
    always_ff @(posedge clk) begin
        eg_flush <= rst;
        if (pipe_rst) begin
            out_valid <= 1'b0;
            ring_read <= 3'd1;
            ring_write <= '0;
            ring_count <= '0;
        end else begin
            if (head_load) begin
                out_valid <= 1'b1;
            end else if (pop) begin
                out_valid <= 1'b0;
            end
            if (head_load && head_from_ring) begin
                ring_read <= {ring_read[1:0], ring_read[2]};
            end
            if (|ring_load) begin
                ring_write <= (ring_write == 2'd2) ? 2'd0 : ring_write + 2'd1;
            end
            ring_count <= ring_count + 2'(|ring_load) - 2'(head_load && head_from_ring);
        end
    end

    assign fifo_valid = {ring_count == 2'd3, ring_count >= 2'd2, ring_count != 2'd0, out_valid};

    // Entries used next cycle and the output register's valid, worked out for
    // eg_ready low and high so that eg_ready only selects at the registers
    function automatic logic [3:0] fifo_after(input logic popped, input logic picked);
        logic       load;
        logic       out_next;
        logic [1:0] ring_next;

        load = (!out_valid || popped) && (ring_count != 0 || e3_valid);
        out_next = load || (out_valid && !popped);
        ring_next = ring_count + 2'(e3_valid && !(load && ring_count == 0) && ring_write != 2'd3) -
                    2'(load && ring_count != 0);
        return {out_next, 3'(out_next) + 3'(ring_next) + 3'(picked) + 3'(e1_valid) + 3'(e2_valid)};
    endfunction

    // Room and room on pop next cycle, by pop and by pick
    logic [1:0][1:0][1:0] fifo_next;

    always_comb begin
        for (int popped = 0; popped < 2; popped++) begin
            for (int picked = 0; picked < 2; picked++) begin
                logic [3:0] after;

                after = fifo_after(popped != 0 && out_valid, picked != 0);
                fifo_next[popped][picked] = {after[2:0] <= 3'd3, after == 4'b1100};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pipe_rst) begin
            fifo_room <= 1'b1;
            fifo_room_on_pop <= 1'b0;
        end else if (eg_ready) begin
            {fifo_room, fifo_room_on_pop} <= fifo_next[1][any_eligible && (fifo_room || fifo_room_on_pop)];
        end else begin
            {fifo_room, fifo_room_on_pop} <= fifo_next[0][any_eligible && fifo_room];
        end
    end

    assign eg_valid = out_valid;
    assign eg_data = out_data;
    assign eg_dw_valid = out_dw_valid;
    assign eg_sot = out_sot;
    assign eg_eot = out_eot;
    assign eg_vc = out_vc;
    assign eg_type = out_type;

    // ---------------------------------------------------------------------
    // RELEASE
    // ---------------------------------------------------------------------

    always_ff @(posedge clk) begin
        rel_vc <= out_vc;
        rel_cls <= out_type;
        rel_hdr <= out_hdr;
        rel_data <= out_credits;
        if (pipe_rst) begin
            rel_valid <= 1'b0;
            p_sent <= '0;
        end else begin
            rel_valid <= pop && out_hdr != 0;
            if (pop && out_type == 2'd0) begin
                p_sent[out_vc] <= p_sent[out_vc] + 13'(out_hdr);
            end
        end
    end

    // ---------------------------------------------------------------------
    // CHECKS
    // ---------------------------------------------------------------------

    // Last closed pairs as the allocator holds them, and the following pair
    // after a pick that leaves the pair, for the registered compares
    logic [11:0][7:0]       q_prev_pair;
    logic [11:0][7:0]       advance_next_check;
    logic [11:0][1:0][15:0] advance_sot_check;
    logic [11:0][1:0]       advance_end_check;

    always_ff @(posedge clk) begin
        q_prev_pair <= view_prev_pair;
        advance_next_check <= advance_next_pair;
        for (int q = 0; q < 12; q++) begin
            advance_sot_check[q] <= from_next[q] ? idle_next_sot[q] : idle_cur_sot[q];
            advance_end_check[q] <= from_next[q] ? idle_next_end[q] : idle_cur_end[q];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(e3_valid && !pop && fifo_valid == 4'hF));
            assert (fifo_room == (fifo_used <= 3'd3));
            for (int q = 0; q < 12; q++) begin
                assert (pair_is_open[q][0] == (q_open[q] && stay_state[q].pair == q_open_pair[q]));
                assert (pair_is_open[q][1] == (q_open[q] && advance_state[q].pair == q_open_pair[q]));
                assert (pair_is_prev[q][0] == (q_prev_valid[q] && stay_state[q].pair == q_prev_pair[q]));
                assert (pair_is_prev[q][1] == (q_prev_valid[q] && advance_state[q].pair == q_prev_pair[q]));
                assert (pair_prev_only[q] == (pair_is_prev[q] & ~pair_is_open[q]));
                assert (pair_is_held[q] == (~pair_is_prev[q] & ~pair_is_open[q]));
                assert (link_is_pair[q][0] == (link_pending[q] && link_from[q] == stay_state[q].pair));
                assert (link_is_pair[q][1] == (link_pending[q] && link_from[q] == advance_state[q].pair));
                for (int view = 0; view < 2; view++) begin
                    logic [7:0] following;
                    logic       old_pair;
                    logic       next_old;

                    following = (view == 0) ? stay_state[q].next_pair : advance_next_check[q];
                    old_pair = (view == 0 ? stay_state[q].active : advance_state[q].active) && pair_is_held[q][view];
                    next_old = (view == 0 ? stay_state[q].next_ok : advance_state[q].next_ok) &&
                               !(q_open[q] && following == q_open_pair[q]) &&
                               !(q_prev_valid[q] && following == q_prev_pair[q]);
                    assert (cur_link_need[q][view] == (old_pair && !link_is_pair[q][view] &&
                                                       !(view == 0 ? stay_state[q].next_ok : advance_state[q].next_ok)));
                    assert (next_link_need[q][view] == (next_old && !(view == 0 && stay_state[q].after_ok) &&
                                                        !(link_pending[q] && link_from[q] == following)));
                    assert (cur_desc_need[q][view] == (old_pair &&
                                                       !(view == 0 ? stay_state[q].cur_ok : advance_state[q].cur_ok)));
                    assert (next_desc_need[q][view] == (next_old && !(view == 0 && stay_state[q].next_desc_ok)));
                end
                assert (stay_half_copy[q] == {3{stay_half[q]}} && step_half_copy[q] == {3{step_half[q]}});
                assert (stay_pos_copy[q] == stay_pos[q] && step_pos_copy[q] == step_pos[q]);
                assert (head_advance[q] == 2'd0 || head_advance[q] == 2'd3);
                assert (head_from_next[q] == 5'd0 || head_from_next[q] == 5'h1F && head_advance[q] == 2'd3);
                assert (!head_advance[q][0] || next_pair[q] == advance_next_check[q] &&
                        cur_sot[q] == advance_sot_check[q] && cur_end[q] == advance_end_check[q]);
                assert (!link_choice[q] || want_cur_link[q] == !next_ok[q]);
            end
            assert ($onehot0(head_taken) && (head_taken != 12'd0) == e1_valid);
            assert (head_taken == 12'd0 || rr_last == head_taken);
            assert (((stay_eligible ^ eligible) & ~head_taken) == 12'd0);
            assert (read_take == head_taken);
            assert (count_agrees == '1);
            assert (desc_flight_hot == (desc_flight ? 12'(1) << desc_flight_queue : 12'd0));
            assert (e1_bank_hot == {8{bank_read[1] || asm_read[1], bank_read[0] || asm_read[0]}});
            assert (e2_source_hot == {8{e2_source_hot[0]}});
            assert ($onehot0(e2_source_hot[0]) && e2_valid == (e2_source_hot[0] != 3'd0));
            assert (fifo_room_on_pop == (fifo_used == 3'd4 && fifo_valid[0]));
            assert ($onehot(ring_read));
            for (int p = 0; p < 14; p++) begin
                assert (!(e3_valid && e3_sot[p] && (e3_sot[p + 1] || e3_sot[p + 2])));
            end
        end
    end

endmodule
