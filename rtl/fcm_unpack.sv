// Flit unpacker: receive register, DLLP decode, beat FIFO, TLP boundary marks and chunk select.
module fcm_unpack #(
    parameter int HDR_SLOTS = 5
) (
    input  logic                       clk,
    input  logic                       rst,
    input  logic                       rst_ports,          // rst without the test bypass
    input  logic                       scan_en,
    input  logic                       cfg_loaded,

    input  logic                       rx_valid,
    input  logic [1:0]                 rx_beat,
    input  logic [511:0]               rx_data,
    output logic                       rx_ready,

    output logic                       ck_valid,
    output logic [511:0]               ck_data,
    output logic [4:0]                 ck_count,
    output logic [15:0]                ck_sot,
    output logic [15:0]                ck_eot,
    output logic [HDR_SLOTS-1:0]       ck_slot_valid,
    output logic [HDR_SLOTS-1:0][3:0]  ck_slot_pos,
    output logic [HDR_SLOTS-1:0][1:0]  ck_slot_cls,
    output logic [HDR_SLOTS-1:0][2:0]  ck_slot_tc,
    output logic [HDR_SLOTS-1:0][8:0]  ck_slot_data_cr,
    input  logic                       ck_hold,
    output logic [7:0]                 ck_time,           // cycle in which the chunk's first beat was taken
    output logic [7:0]                 rx_front_time,     // cycle of the oldest beat still ahead of the allocator

    input  logic [7:0]                 fc_time,
    input  logic                       fc_apply,

    output logic                       fc_valid,
    output logic [1:0]                 fc_kind,
    output logic [1:0]                 fc_cls,
    output logic                       fc_shared,
    output logic [1:0]                 fc_vc,
    output logic [7:0]                 fc_hdr,
    output logic [11:0]                fc_data,
    output logic                       fc_next_valid,     // the decode a cycle ahead of the fc_* registers
    output logic [1:0]                 fc_next_kind,
    output logic [1:0]                 fc_next_cls,
    output logic                       fc_next_shared,
    output logic [1:0]                 fc_next_vc,
    output logic [7:0]                 fc_next_hdr,
    output logic [11:0]                fc_next_data,

    output logic                       err_beat_seq,
    output logic                       err_fifo_overflow
);

    // An entry is held from its data write until the chunk select leaves it, at least three
    // cycles. Four entries are reached at line rate with 3-DW TLPs at four slots, so five leave
    // one spare for NOP runs.
    localparam int DEPTH = 8;
    localparam int LAST_DWS = 11;    // TLP DWs of beat 3

    // FUNCTIONS
    function automatic logic [15:0] prefix_or16(input logic [15:0] vector);
        logic [15:0] result;
        result = vector;
        for (int step = 1; step < 16; step = step * 2) begin
            result = result | (result << step);
        end
        return result;
    endfunction

    function automatic logic [31:0] prefix_or32(input logic [31:0] vector);
        logic [31:0] result;
        result = vector;
        for (int step = 1; step < 32; step = step * 2) begin
            result = result | (result << step);
        end
        return result;
    endfunction

    function automatic logic [3:0] encode16(input logic [15:0] onehot);
        logic [3:0] result;
        result = '0;
        for (int position = 0; position < 16; position++) begin
            result = result | ({4{onehot[position]}} & position[3:0]);
        end
        return result;
    endfunction

    function automatic logic [10:0] tlp_size(input logic [31:0] dw0);
        logic [4:0]  header;
        logic [10:0] payload;
        header = (dw0[29] ? 5'd4 : 5'd3)
               + {4'd0, dw0[16]}
               + {4'd0, dw0[17]}
               + {3'd0, dw0[18], 1'b0}
               + {2'd0, dw0[20] & dw0[19], dw0[20] & !dw0[19], !dw0[20] & dw0[19]}
               + {2'd0, dw0[15:13]};
        payload = dw0[30] ? ((dw0[9:0] == 10'd0) ? 11'd1024 : {1'b0, dw0[9:0]}) : 11'd0;
        return {6'd0, header} + payload;
    endfunction

    function automatic logic [1:0] tlp_class(input logic [7:0] fmt_type);
        logic [1:0] result;
        if (fmt_type[4:0] == 5'b01010) begin
            result = 2'd2;
        end else if (fmt_type[4:3] == 2'b10 || (fmt_type[6] && fmt_type[4:0] == 5'd0)) begin
            result = 2'd0;
        end else begin
            result = 2'd1;
        end
        return result;
    endfunction

    function automatic logic [8:0] tlp_data_credits(input logic [31:0] dw0);
        logic [8:0] result;
        if (!dw0[30]) begin
            result = 9'd0;
        end else if (dw0[9:0] == 10'd0) begin
            result = 9'd256;
        end else begin
            result = {1'b0, dw0[9:2]} + {8'd0, |dw0[1:0]};
        end
        return result;
    endfunction

    // U0 RECEIVE REGISTER
    logic         u0_valid;
    logic [1:0]   u0_beat;
    logic [511:0] u0_data;
    logic [7:0]   u0_time;
    logic         u0_apply;          // an UpdateFC applies from this beat on
    logic         apply_waiting;     // since the last beat taken

    logic ready_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q  <= 1'b0;
            u0_valid <= 1'b0;
        end else begin
            ready_q  <= cfg_loaded;
            u0_valid <= rx_valid & rx_ready;
        end
    end

    // Closed at the edge that resets the unit as well, not only after it
    assign rx_ready = ready_q & !rst_ports;

    always_ff @(posedge clk) begin
        u0_beat <= rx_beat;
        u0_data <= rx_data;
        u0_time <= fc_time;
        u0_apply <= apply_waiting | fc_apply;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            apply_waiting <= 1'b0;
        end else begin
            apply_waiting <= !(rx_valid & rx_ready) & (apply_waiting | fc_apply);
        end
    end

    // BEAT SEQUENCE
    logic [1:0] expect_beat;
    logic       resync;          // dropping beats until the next beat 0
    logic       beat_ok;
    logic       beat_bad;

    assign beat_ok = u0_valid & (resync ? (u0_beat == 2'd0) : (u0_beat == expect_beat));
    assign beat_bad = u0_valid & !resync & (u0_beat != expect_beat);

    always_ff @(posedge clk) begin
        if (rst) begin
            expect_beat <= 2'd0;
            resync <= 1'b0;
            err_beat_seq <= 1'b0;
        end else begin
            err_beat_seq <= beat_bad;
            if (beat_ok) begin
                expect_beat <= u0_beat + 2'd1;
                resync <= 1'b0;
            end else if (beat_bad) begin
                resync <= 1'b1;
            end
        end
    end

    // DLLP DECODE
    // The DLLP of a beat 3 is decoded from the receive ports into its own
    // register, at the edge that takes the beat into U0, so that the transmit
    // gate's C1 sums start from flops. The beat sequence check is worked out
    // ahead for the same edge.
    logic [31:0] rx_dllp;
    logic [7:0]  rx_dllp_type;
    logic        rx_dllp_vc_ok;
    logic        last_beat_due;      // a beat 3 taken at the next edge passes the sequence check

    assign rx_dllp = {rx_data[32*11 +: 16], rx_data[32*12+16 +: 16]};
    assign rx_dllp_type = rx_dllp[31:24];
    assign rx_dllp_vc_ok = rx_dllp_type[3] ? (rx_dllp_type[2:0] == 3'd0) : !rx_dllp_type[2];
    assign last_beat_due = beat_ok ? (u0_beat == 2'd2) : (!beat_bad & !resync & (expect_beat == 2'd3));

    always_ff @(posedge clk) begin
        if (rst) begin
            fc_next_valid <= 1'b0;
        end else begin
            fc_next_valid <= rx_valid
                           & rx_ready
                           & (rx_beat == 2'd3)
                           & last_beat_due
                           & (rx_dllp_type[7:6] != 2'b00)
                           & (rx_dllp_type[5:4] != 2'b11)
                           & rx_dllp_vc_ok;
        end
    end

    always_ff @(posedge clk) begin
        case (rx_dllp_type[7:6])
            2'b01:   fc_next_kind <= 2'd1;
            2'b11:   fc_next_kind <= 2'd2;
            default: fc_next_kind <= 2'd3;
        endcase
        fc_next_cls    <= rx_dllp_type[5:4];
        fc_next_shared <= rx_dllp_type[3];
        fc_next_vc     <= rx_dllp_type[3] ? 2'd0 : rx_dllp_type[1:0];
        fc_next_hdr    <= rx_dllp[21:14];
        fc_next_data   <= rx_dllp[11:0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fc_valid <= 1'b0;
        end else begin
            fc_valid <= fc_next_valid;
        end
    end

    always_ff @(posedge clk) begin
        fc_kind   <= fc_next_kind;
        fc_cls    <= fc_next_cls;
        fc_shared <= fc_next_shared;
        fc_vc     <= fc_next_vc;
        fc_hdr    <= fc_next_hdr;
        fc_data   <= fc_next_data;
    end

    // U1 SIZE DECODE
    logic [4:0]        beat_dws;
    logic [15:0]       lane_used;
    logic [15:0]       lane_nonzero;
    logic [15:0][10:0] lane_next;      // lane of the next boundary, beyond the beat if >= beat_dws
    logic [15:0]       lane_inside;
    logic [15:0][10:0] lane_exit;      // DWs into the following beats of that boundary
    logic [15:0][4:0]  lane_near;      // the same within the beat

    assign beat_dws = (u0_beat == 2'd3) ? 5'(LAST_DWS) : 5'd16;

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            lane_used[lane] = (lane < LAST_DWS) || (u0_beat != 2'd3);
            lane_nonzero[lane] = |u0_data[32*lane +: 32];
        end
    end

    // A NOP run is one hop: a zero DW at a boundary points at the next nonzero DW
    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            logic [15:0] later;
            logic [15:0] first;
            logic [10:0] next_value;
            later = lane_nonzero & lane_used & ~((16'd2 << lane) - 16'd1);
            first = later & ~(prefix_or16(later) << 1);
            if (lane_nonzero[lane]) begin
                next_value = lane[10:0] + tlp_size(u0_data[32*lane +: 32]);
            end else if (|later) begin
                next_value = {7'd0, encode16(first)};
            end else begin
                next_value = {6'd0, beat_dws};
            end
            lane_next[lane] = next_value;
            lane_near[lane] = next_value[4:0];
            lane_inside[lane] = next_value < {6'd0, beat_dws};
            lane_exit[lane] = next_value - {6'd0, beat_dws};
        end
    end

    // BEAT FIFO POINTERS
    logic [DEPTH-1:0] write_slot;       // one-hot
    logic [DEPTH-1:0] read_slot;        // one-hot, head entry
    logic [DEPTH-1:0] next_slot;
    logic [3:0]       used_count;       // entries holding data
    logic [3:0]       marked_count;     // entries holding data and marks
    logic             fifo_full;
    logic             fifo_write;
    logic             mark_write;
    logic             pop_one;
    logic             pop_two;
    logic             take_one;         // the pops, unless the allocator holds the chunk
    logic             take_two;

    assign take_one = pop_one & !ck_hold;
    assign take_two = pop_two & !ck_hold;

    assign fifo_full = used_count == 4'(DEPTH);
    assign fifo_write = beat_ok & !fifo_full;
    assign next_slot = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};

    always_ff @(posedge clk) begin
        if (rst) begin
            write_slot <= DEPTH'(1);
            read_slot <= DEPTH'(1);
            used_count <= 4'd0;
            marked_count <= 4'd0;
            err_fifo_overflow <= 1'b0;
        end else begin
            err_fifo_overflow <= beat_ok & fifo_full;
            if (fifo_write) begin
                write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
            end
            if (take_two) begin
                read_slot <= {read_slot[DEPTH-3:0], read_slot[DEPTH-1:DEPTH-2]};
            end else if (take_one) begin
                read_slot <= next_slot;
            end
            used_count <= used_count + {3'd0, fifo_write} - {3'd0, take_one} - {3'd0, take_two};
            marked_count <= marked_count + {3'd0, mark_write} - {3'd0, take_one} - {3'd0, take_two};
        end
    end

    // U1 REGISTER
    logic                   u1_valid;
    logic [DEPTH-1:0]       u1_slot;
    logic                   u1_last;
    logic [15:0]            u1_nonzero;
    logic [15:0][4:0]       u1_next;
    logic [15:0]            u1_inside;
    logic [15:0][10:0]      u1_exit;

    always_ff @(posedge clk) begin
        if (rst) begin
            u1_valid <= 1'b0;
        end else begin
            u1_valid <= fifo_write;
        end
    end

    always_ff @(posedge clk) begin
        u1_slot <= write_slot;
        u1_last <= u0_beat == 2'd3;
        u1_nonzero <= lane_nonzero;
        u1_inside <= lane_inside;
        u1_exit <= lane_exit;
        u1_next <= lane_near;
    end

    // U2 BLOCK TABLES
    // The beat is cut into four blocks of four lanes. Entered at a lane, the chain marks its
    // boundary and NOP lanes inside the block and leaves with the next boundary, a flag for a
    // NOP run leading up to it, and the exit count of its last boundary. A TLP takes at least
    // 3 DWs and a NOP run points at the next TLP, so the chain holds at most two boundaries in
    // a block.
    logic [15:0][3:0]  table_marks;
    logic [15:0][4:0]  table_out;        // {beyond the beat, lane}
    logic [15:0]       table_run;
    logic [15:0][10:0] table_exit;

    always_comb begin
        logic [15:0][3:0] own_marks;
        for (int lane = 0; lane < 16; lane++) begin
            logic [16:0] below_next;
            logic [3:0]  block_reach;
            below_next = (17'd1 << u1_next[lane]) - 17'd1;
            block_reach = below_next[lane & 12 +: 4] & ~((4'd1 << (lane % 4)) - 4'd1);
            own_marks[lane] = u1_nonzero[lane] ? (4'd1 << (lane % 4)) : block_reach;
        end
        for (int lane = 0; lane < 16; lane++) begin
            logic second;
            second = u1_inside[lane] & (u1_next[lane][3:2] == 2'(lane / 4));
            table_marks[lane] = own_marks[lane];
            table_out[lane] = {!u1_inside[lane], u1_next[lane][3:0]};
            table_run[lane] = !u1_nonzero[lane];
            table_exit[lane] = u1_exit[lane];
            for (int target = lane + 1; target < (lane & 12) + 4; target++) begin
                if (second && u1_next[lane][1:0] == 2'(target % 4)) begin
                    table_marks[lane] = own_marks[lane] | own_marks[target];
                    table_out[lane] = {!u1_inside[target], u1_next[target][3:0]};
                    table_run[lane] = !u1_nonzero[target];
                    table_exit[lane] = u1_exit[target];
                end
            end
        end
    end

    // U2 REGISTER
    logic                   u2_valid;
    logic [DEPTH-1:0]       u2_slot;
    logic                   u2_last;
    logic [15:0]            u2_nonzero;
    logic [15:0][3:0]       u2_marks;
    logic [15:0][4:0]       u2_out;
    logic [15:0]            u2_run;
    logic [15:0][10:0]      u2_exit;

    always_ff @(posedge clk) begin
        if (rst) begin
            u2_valid <= 1'b0;
        end else begin
            u2_valid <= u1_valid;
        end
    end

    always_ff @(posedge clk) begin
        u2_slot <= u1_slot;
        u2_last <= u1_last;
        u2_nonzero <= u1_nonzero;
        u2_marks <= table_marks;
        u2_out <= table_out;
        u2_run <= table_run;
        u2_exit <= table_exit;
    end

    // U3 BOUNDARY MARKS
    // The carried count gives the first boundary, and the chain then walks the four blocks.
    // The compares of the carried count against a beat 3 and a full beat are registered with
    // it, so that the chain does not start with an 11-bit compare.
    logic [10:0]      carry_dws;       // DWs of the open TLP still to come
    logic             carry_inside_last;
    logic             carry_inside_full;
    logic [4:0]       u2_dws;
    logic [15:0]      u2_used;
    logic             boundary_inside;
    logic [10:0]      carry_next;
    logic             carry_next_zero;
    logic             carry_next_inside_last;
    logic             carry_next_inside_full;
    logic [15:0]      boundary;
    logic [15:0]      mark_start;
    logic [15:0]      mark_nop;
    logic             mark_last_end;    // the beat's last DW ends a TLP

    assign u2_dws = u2_last ? 5'(LAST_DWS) : 5'd16;
    assign u2_used = u2_last ? 16'((1 << LAST_DWS) - 1) : 16'hffff;
    assign boundary_inside = u2_last ? carry_inside_last : carry_inside_full;

    always_comb begin
        logic [4:0]  point;
        logic        run;
        logic [10:0] exit;
        point = {!boundary_inside, carry_dws[3:0]};
        run = 1'b0;
        exit = carry_dws - {6'd0, u2_dws};
        for (int block = 0; block < 4; block++) begin
            logic       here;
            logic [3:0] before_point;
            logic [3:0] entry;
            here = !point[4] & (point[3:2] == 2'(block));
            entry = {2'(block), point[1:0]};
            for (int lane = 0; lane < 4; lane++) begin
                before_point[lane] = point[4] | (point[3:0] > 4'(4 * block + lane));
            end
            boundary[4*block +: 4] = ({4{run}} & before_point) | ({4{here}} & u2_marks[entry]);
            if (here) begin
                point = u2_out[entry];
                run = u2_run[entry];
                exit = u2_exit[entry];
            end
        end
        carry_next = exit;
    end

    // Exit compares after the chain, once, rather than for every table entry in U2
    always_comb begin
        carry_next_zero = carry_next == 11'd0;
        carry_next_inside_last = carry_next < 11'(LAST_DWS);
        carry_next_inside_full = carry_next < 11'd16;
    end

    assign mark_start = boundary & u2_nonzero & u2_used;
    assign mark_nop = boundary & ~u2_nonzero & u2_used;
    assign mark_write = u2_valid;
    assign mark_last_end = carry_next_zero;

    always_ff @(posedge clk) begin
        if (rst) begin
            carry_dws <= 11'd0;
            carry_inside_last <= 1'b1;
            carry_inside_full <= 1'b1;
        end else if (u2_valid) begin
            carry_dws <= carry_next;
            carry_inside_last <= carry_next_inside_last;
            carry_inside_full <= carry_next_inside_full;
        end
    end

    // BEAT FIFO
    // Data is written from the U0 register, the marks two cycles later into the same entry. The
    // chunk select reads only entries whose marks are written.
    logic [DEPTH-1:0][511:0]     entry_data;
    logic [DEPTH-1:0]            entry_last;
    logic [DEPTH-1:0][15:0]      entry_start;
    logic [DEPTH-1:0][15:0]      entry_nop;
    logic [DEPTH-1:0]            entry_last_end;
    logic [DEPTH-1:0][7:0]       entry_time;
    logic [DEPTH-1:0]            entry_apply;
    logic [DEPTH-1:0]            data_clk;
    logic [DEPTH-1:0]            mark_clk;

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
        fcm_clock_gate u_data_gate (
            .clk        (clk),
            .enable     (fifo_write & write_slot[slot]),
            .test_enable(scan_en),
            .gated_clk  (data_clk[slot])
        );

        fcm_clock_gate u_mark_gate (
            .clk        (clk),
            .enable     (mark_write & u2_slot[slot]),
            .test_enable(scan_en),
            .gated_clk  (mark_clk[slot])
        );

        logic [511:0]     data_q;
        logic             last_q;
        logic [15:0]      start_q;
        logic [15:0]      nop_q;
        logic             last_end_q;
        logic [7:0]       time_q;
        logic             apply_q;

        always_ff @(posedge data_clk[slot]) begin
            data_q <= u0_data;
            last_q <= u0_beat == 2'd3;
            time_q <= u0_time;
            apply_q <= u0_apply;
        end

        always_ff @(posedge mark_clk[slot]) begin
            start_q <= mark_start;
            nop_q <= mark_nop;
            last_end_q <= mark_last_end;
        end

        assign entry_data[slot] = data_q;
        assign entry_last[slot] = last_q;
        assign entry_start[slot] = start_q;
        assign entry_nop[slot] = nop_q;
        assign entry_last_end[slot] = last_end_q;
        assign entry_time[slot] = time_q;
        assign entry_apply[slot] = apply_q;
    end

    // U4 WINDOW
    // The window is the head entry at positions 0 to 15 and the entry after it at 16 to 31. A
    // chunk never runs from a beat 3 into the next flit, so after a beat 3 head the window ends.
    // It also ends before a beat from which an UpdateFC applies, so that every TLP of a chunk is
    // charged on the same side of it.
    // The window is registered from the entries as they will be after this cycle's writes, for
    // each of the three read pointer moves, so that the chunk end starts from flops. Only the
    // marks of valid positions are kept, and the valid and TLP end vectors are formed from them.
    typedef struct packed {
        logic        head_ok;
        logic        next_ok;
        logic        head_last_end;
        logic        next_last_end;
        logic [31:0] start;
        logic [31:0] nop;
    } window_t;

    function automatic window_t window_of(input logic head_ok, input logic next_ok,
                                          input logic head_last, input logic next_last,
                                          input logic [15:0] head_start, input logic [15:0] next_start,
                                          input logic [15:0] head_nop, input logic [15:0] next_nop,
                                          input logic head_last_end, input logic next_last_end);
        window_t     result;
        logic [31:0] valid;
        for (int position = 0; position < 16; position++) begin
            valid[position] = head_ok & ((position < LAST_DWS) | !head_last);
            valid[position+16] = next_ok & ((position < LAST_DWS) | !next_last);
        end
        result.head_ok = head_ok;
        result.next_ok = next_ok;
        result.head_last_end = head_last_end;
        result.next_last_end = next_last_end;
        result.start = valid & {next_start, head_start};
        result.nop = valid & {next_nop, head_nop};
        return result;
    endfunction

    logic                    head_last;
    logic                    next_last;
    window_t                 window;
    logic [3:0]              ahead_write;         // entry k after the head is written this cycle
    logic [3:0]              ahead_mark;
    logic [3:0]              ahead_last;          // entry k after the head, after this cycle
    logic [3:0][15:0]        ahead_start;
    logic [3:0][15:0]        ahead_nop;
    logic [3:0]              ahead_last_end;
    logic [3:0]              ahead_apply;
    logic [2:0][3:0]         ahead_marked;        // marked count after this cycle, per move
    window_t [2:0]           ahead_window;        // per move
    window_t                 reset_window;

    // The entries are read ahead of the writes, and the new marks are merged last, because
    // they come at the end of the boundary chain.
    always_comb begin
        for (int ahead = 0; ahead < 4; ahead++) begin
            logic        entry_last_read;
            logic [15:0] entry_start_read;
            logic [15:0] entry_nop_read;
            logic        entry_last_end_read;
            logic        entry_apply_read;
            ahead_write[ahead] = scan_en;
            ahead_mark[ahead] = scan_en;
            entry_last_read = 1'b0;
            entry_start_read = '0;
            entry_nop_read = '0;
            entry_last_end_read = 1'b0;
            entry_apply_read = 1'b0;
            for (int slot = 0; slot < DEPTH; slot++) begin
                logic chosen;
                chosen = read_slot[(slot + DEPTH - ahead) % DEPTH];
                ahead_write[ahead] = ahead_write[ahead] | (chosen & fifo_write & write_slot[slot]);
                ahead_mark[ahead] = ahead_mark[ahead] | (chosen & mark_write & u2_slot[slot]);
                entry_last_read = entry_last_read | (chosen & entry_last[slot]);
                entry_start_read = entry_start_read | ({16{chosen}} & entry_start[slot]);
                entry_nop_read = entry_nop_read | ({16{chosen}} & entry_nop[slot]);
                entry_last_end_read = entry_last_end_read | (chosen & entry_last_end[slot]);
                entry_apply_read = entry_apply_read | (chosen & entry_apply[slot]);
            end
            ahead_last[ahead] = ahead_write[ahead] ? (u0_beat == 2'd3) : entry_last_read;
            ahead_start[ahead] = ahead_mark[ahead] ? mark_start : entry_start_read;
            ahead_nop[ahead] = ahead_mark[ahead] ? mark_nop : entry_nop_read;
            ahead_last_end[ahead] = ahead_mark[ahead] ? mark_last_end : entry_last_end_read;
            ahead_apply[ahead] = ahead_write[ahead] ? u0_apply : entry_apply_read;
        end

        for (int move = 0; move < 3; move++) begin
            ahead_marked[move] = marked_count + {3'd0, mark_write} - 4'(move);
            ahead_window[move] = window_of(ahead_marked[move] != 4'd0,
                                           (ahead_marked[move] > 4'd1) & !ahead_last[move] & !ahead_apply[move+1],
                                           ahead_last[move], ahead_last[move+1],
                                           ahead_start[move], ahead_start[move+1],
                                           ahead_nop[move], ahead_nop[move+1],
                                           ahead_last_end[move], ahead_last_end[move+1]);
        end
    end

    // The entries are not reset, so a reset loads the window from the first two entries
    logic [1:0]        first_last;
    logic [1:0][15:0]  first_start;
    logic [1:0][15:0]  first_nop;
    logic [1:0]        first_last_end;

    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            first_last[slot] = (fifo_write & write_slot[slot] | scan_en) ? (u0_beat == 2'd3) : entry_last[slot];
            first_start[slot] = (mark_write & u2_slot[slot] | scan_en) ? mark_start : entry_start[slot];
            first_nop[slot] = (mark_write & u2_slot[slot] | scan_en) ? mark_nop : entry_nop[slot];
            first_last_end[slot] = (mark_write & u2_slot[slot] | scan_en) ? mark_last_end : entry_last_end[slot];
        end
        reset_window = window_of(1'b0, 1'b0, first_last[0], first_last[1], first_start[0], first_start[1],
                                 first_nop[0], first_nop[1], first_last_end[0], first_last_end[1]);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head_last <= first_last[0];
            next_last <= first_last[1];
            window <= reset_window;
        end else if (take_two) begin
            head_last <= ahead_last[2];
            next_last <= ahead_last[3];
            window <= ahead_window[2];
        end else if (take_one) begin
            head_last <= ahead_last[1];
            next_last <= ahead_last[2];
            window <= ahead_window[1];
        end else begin
            head_last <= ahead_last[0];
            next_last <= ahead_last[1];
            window <= ahead_window[0];
        end
    end

    logic [31:0]      window_valid;
    logic [31:0]      window_start;
    logic [31:0]      window_nop;
    logic [31:0]      window_end;

    always_comb begin
        for (int position = 0; position < 16; position++) begin
            window_valid[position] = window.head_ok & ((position < LAST_DWS) | !head_last);
            window_valid[position+16] = window.next_ok & ((position < LAST_DWS) | !next_last);
        end
    end

    assign window_start = window.start;
    assign window_nop = window.nop;

    // A DW ends a TLP when a start or NOP follows it in the same entry. The last DW of an entry
    // carries its own mark, because the next entry may not be written yet.
    always_comb begin
        window_end = {1'b0, window.start[31:17] | window.nop[31:17], 1'b0, window.start[15:1] | window.nop[15:1]};
        window_end[LAST_DWS-1] = head_last ? window.head_last_end : (window.start[LAST_DWS] | window.nop[LAST_DWS]);
        window_end[15] = window.head_last_end;
        window_end[16+LAST_DWS-1] = next_last ? window.next_last_end : (window.start[16+LAST_DWS] | window.nop[16+LAST_DWS]);
        window_end[31] = window.next_last_end;
    end

    // U4 START COUNT
    // TLP starts are at least 3 DWs apart, so two neighbouring lanes hold at most one start and
    // slot s can only sit at lane 3s or later. The start count before each lane is summed from
    // aligned blocks of lanes.
    logic [15:0]                cur_onehot;       // read position in the head entry
    logic [7:0]                 pair_starts;
    logic [3:0][1:0]            quad_starts;
    logic [1:0][2:0]            octet_starts;
    logic [15:0][2:0]           starts_before;
    logic [15:0]                lane_start;       // chunk lane k is window position cur + k
    logic [15:0]                lane_slot_stop;   // start beyond the header slots

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            lane_start[lane] = 1'b0;
            for (int shift = 0; shift < 16; shift++) begin
                lane_start[lane] = lane_start[lane] | (cur_onehot[shift] & window_start[shift+lane]);
            end
        end
    end

    always_comb begin
        for (int pair = 0; pair < 8; pair++) begin
            pair_starts[pair] = lane_start[2*pair] | lane_start[2*pair+1];
        end
        for (int quad = 0; quad < 4; quad++) begin
            quad_starts[quad] = {1'b0, pair_starts[2*quad]} + {1'b0, pair_starts[2*quad+1]};
        end
        for (int octet = 0; octet < 2; octet++) begin
            octet_starts[octet] = {1'b0, quad_starts[2*octet]} + {1'b0, quad_starts[2*octet+1]};
        end
        for (int lane = 0; lane < 16; lane++) begin
            logic [2:0] count;
            int         base;
            count = '0;
            base = 0;
            if (lane >= 8) begin
                count = count + octet_starts[0];
                base = 8;
            end
            if (lane - base >= 4) begin
                count = count + {1'b0, quad_starts[base/4]};
                base = base + 4;
            end
            if (lane - base >= 2) begin
                count = count + {2'b0, pair_starts[base/2]};
                base = base + 2;
            end
            if (lane - base >= 1) begin
                count = count + {2'b0, lane_start[base]};
            end
            starts_before[lane] = count;
        end
    end

    // The slot limit is found for every read position straight from the window registers, so
    // that the chunk end only selects it. Groups of three lanes hold at most one start each.
    logic [15:0][15:0] base_slot_stop;   // [read position][lane]

    always_comb begin
        for (int base = 0; base < 16; base++) begin
            for (int lane = 0; lane < 16; lane++) begin
                logic [2:0] groups;
                groups = '0;
                for (int group = 0; group < lane / 3; group++) begin
                    groups = groups + {2'b0, |window_start[base + 3 * group +: 3]};
                end
                for (int partial = 3 * (lane / 3); partial < lane; partial++) begin
                    groups = groups + {2'b0, window_start[base + partial]};
                end
                base_slot_stop[base][lane] = (lane >= 3 * HDR_SLOTS) & window_start[base + lane] & (groups >= 3'(HDR_SLOTS));
            end
        end
        for (int lane = 0; lane < 16; lane++) begin
            lane_slot_stop[lane] = 1'b0;
            for (int base = 0; base < 16; base++) begin
                lane_slot_stop[lane] = lane_slot_stop[lane] | (cur_onehot[base] & base_slot_stop[base][lane]);
            end
        end
    end

    // U4 CHUNK END AND NEXT POSITION
    // The chunk ends at the first invalid DW, NOP, start beyond the slots, or after 16 DWs. The
    // read position moves to the same place, except past a NOP run, whose end is the first
    // falling edge of the NOP marks after the current position.
    logic [15:0]      cur_from;        // positions at or after it
    logic [31:0]      at_or_after;
    logic [31:0]      limit;
    logic [31:0]      slot_stop;
    logic [31:0]      other_stop;
    logic [31:0]      nop_fall;
    logic [31:0]      move_stop;
    logic [31:0]      move_reach;
    logic [31:0]      move_pos;

    assign at_or_after = {16'hffff, cur_from};
    assign limit = {cur_onehot, 16'd0};

    always_comb begin
        for (int position = 0; position < 32; position++) begin
            slot_stop[position] = 1'b0;
            for (int lane = 3 * HDR_SLOTS; lane < 16; lane++) begin
                if (position >= lane && position - lane < 16) begin
                    slot_stop[position] = slot_stop[position] | (cur_onehot[position-lane] & base_slot_stop[position-lane][lane]);
                end
            end
        end
        other_stop = at_or_after & (limit | ~window_valid | slot_stop);
        nop_fall = {window_nop[30:0], 1'b0} & ~window_nop & {at_or_after[30:0], 1'b0};
        move_stop = other_stop | nop_fall;
        move_reach = prefix_or32(move_stop);
        move_pos = move_stop & ~{move_reach[30:0], 1'b0};
    end

    // U4 READ POSITION
    // The read position, the chunk data selects and the chunk register hold while ck_hold is
    // high. They are not on a gated clock because the allocator still ties ck_hold low, and a
    // gate whose enable is constant passes no clock edge in the flow's timing analysis. The
    // window and the FIFO pointers see only the pops that were taken.
    logic        restart;
    logic [15:0] cur_onehot_next;
    logic [15:0] cur_from_next;

    // The first stop lies in the next entry when there is a stop and none in the head
    assign pop_one = head_last ? move_pos[LAST_DWS] : (move_reach[31] & !move_reach[15]);
    assign pop_two = !head_last & next_last & move_pos[16+LAST_DWS];
    assign restart = pop_two | (pop_one & head_last);

    always_comb begin
        if (restart) begin
            cur_onehot_next = 16'd1;
            cur_from_next = 16'hffff;
        end else begin
            cur_onehot_next = move_pos[15:0] | move_pos[31:16];
            cur_from_next = pop_one ? move_reach[31:16] : move_reach[15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cur_onehot <= 16'd1;
            cur_from <= 16'hffff;
        end else if (!ck_hold) begin
            cur_onehot <= cur_onehot_next;
            cur_from <= cur_from_next;
        end
    end

    // U4 CHUNK DATA
    // Window position p of the chunk lands on lane p mod 16, so each lane first picks the head
    // or the next entry and the chunk is then a rotate of 16 DWs. The entry selects of every
    // lane are registered one-hot to keep the 512-bit AND-OR off the chunk end logic.
    logic [15:0][DEPTH-1:0] data_select;
    logic [3:0]             shift_fine;       // rotate by 0 to 3 lanes, one-hot
    logic [3:0]             shift_coarse;     // rotate by 0 to 12 lanes in steps of 4, one-hot
    logic [3:0]             data_shift_next;
    logic [15:0][31:0]      merged_data;
    logic [15:0][31:0]      lane_data;
    logic [DEPTH-1:0]       head_slot_next;
    logic [DEPTH-1:0]       after_slot_next;
    logic [15:0][DEPTH-1:0] data_select_next;

    always_comb begin
        for (int position = 0; position < 16; position++) begin
            merged_data[position] = '0;
            for (int slot = 0; slot < DEPTH; slot++) begin
                merged_data[position] = merged_data[position]
                                      | ({32{data_select[position][slot]}} & entry_data[slot][32*position +: 32]);
            end
        end
    end

    always_comb begin
        logic [15:0][31:0] rotated;
        for (int lane = 0; lane < 16; lane++) begin
            rotated[lane] = '0;
            for (int step = 0; step < 4; step++) begin
                rotated[lane] = rotated[lane] | ({32{shift_fine[step]}} & merged_data[(lane + step) % 16]);
            end
        end
        for (int lane = 0; lane < 16; lane++) begin
            lane_data[lane] = '0;
            for (int step = 0; step < 4; step++) begin
                lane_data[lane] = lane_data[lane] | ({32{shift_coarse[step]}} & rotated[(lane + 4 * step) % 16]);
            end
        end
    end

    assign data_shift_next = restart ? 4'd0 : encode16(move_pos[15:0] | move_pos[31:16]);

    always_comb begin
        if (pop_two) begin
            head_slot_next = {read_slot[DEPTH-3:0], read_slot[DEPTH-1:DEPTH-2]};
        end else if (pop_one) begin
            head_slot_next = next_slot;
        end else begin
            head_slot_next = read_slot;
        end
        after_slot_next = {head_slot_next[DEPTH-2:0], head_slot_next[DEPTH-1]};
        for (int position = 0; position < 16; position++) begin
            data_select_next[position] = cur_from_next[position] ? head_slot_next : after_slot_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            data_select <= {16{DEPTH'(1)}};
            shift_fine <= 4'd1;
            shift_coarse <= 4'd1;
        end else if (!ck_hold) begin
            data_select <= data_select_next;
            shift_fine <= 4'd1 << data_shift_next[1:0];
            shift_coarse <= 4'd1 << data_shift_next[3:2];
        end
    end

    // U4 CHUNK LANES
    // The chunk end is found again over the lanes, so that the outputs do not wait for the
    // position search of the read position.
    logic [15:0]       lane_end;
    logic [15:0]       lane_valid;
    logic [15:0]       lane_nop;
    logic [15:0]       lane_stop;
    logic [15:0]       lane_in_chunk;

    // Lane k is window position cur + k. It lies in the head entry while cur_from[15 - k] is
    // set, so its valid bit follows from the read position and the four entry flags.
    logic [47:0] cur_reach;     // cur_from, zero below and one above

    assign cur_reach = {16'hffff, cur_from, 16'h0000};

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            if (cur_from[15-lane]) begin
                lane_valid[lane] = window.head_ok & (cur_reach[16+LAST_DWS-1-lane] | !head_last);
            end else begin
                lane_valid[lane] = window.next_ok & (cur_reach[32+LAST_DWS-1-lane] | !next_last);
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            lane_end[lane] = 1'b0;
            lane_nop[lane] = 1'b0;
            for (int shift = 0; shift < 16; shift++) begin
                lane_end[lane] = lane_end[lane] | (cur_onehot[shift] & window_end[shift+lane]);
                lane_nop[lane] = lane_nop[lane] | (cur_onehot[shift] & window_nop[shift+lane]);
            end
        end
        lane_stop = ~lane_valid | lane_nop | lane_slot_stop;
        lane_in_chunk = ~prefix_or16(lane_stop);
    end

    // U4 HEADER SLOTS
    // Class, TC and data credits are decoded in every lane beside the start count, and each slot
    // then only selects its lane. A slot with no start reads a zero DW, as the select did before.
    logic [15:0][1:0]              lane_cls;
    logic [15:0][8:0]              lane_data_cr;
    logic [HDR_SLOTS-1:0][15:0]    slot_hit;
    logic [HDR_SLOTS-1:0]          slot_valid;
    logic [HDR_SLOTS-1:0][3:0]     slot_pos;
    logic [HDR_SLOTS-1:0][1:0]     slot_cls;
    logic [HDR_SLOTS-1:0][2:0]     slot_tc;
    logic [HDR_SLOTS-1:0][8:0]     slot_data_cr;

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            lane_cls[lane] = tlp_class(lane_data[lane][31:24]);
            lane_data_cr[lane] = tlp_data_credits(lane_data[lane]);
        end
        for (int slot = 0; slot < HDR_SLOTS; slot++) begin
            logic empty;
            for (int lane = 0; lane < 16; lane++) begin
                slot_hit[slot][lane] = (lane >= 3 * slot) & lane_start[lane] & (starts_before[lane] == 3'(slot));
            end
            empty = !(|slot_hit[slot]);
            slot_valid[slot] = |(slot_hit[slot] & lane_in_chunk);
            slot_pos[slot] = encode16(slot_hit[slot]);
            slot_cls[slot] = empty ? tlp_class(8'd0) : 2'd0;
            slot_tc[slot] = '0;
            slot_data_cr[slot] = empty ? tlp_data_credits(32'd0) : 9'd0;
            for (int lane = 0; lane < 16; lane++) begin
                slot_cls[slot] = slot_cls[slot] | ({2{slot_hit[slot][lane]}} & lane_cls[lane]);
                slot_tc[slot] = slot_tc[slot] | ({3{slot_hit[slot][lane]}} & lane_data[lane][23:21]);
                slot_data_cr[slot] = slot_data_cr[slot] | ({9{slot_hit[slot][lane]}} & lane_data_cr[lane]);
            end
        end
    end

    // The chunk lanes form a thermometer, so the count is the lane of its first zero
    logic [4:0] chunk_count;

    assign chunk_count = lane_in_chunk[15] ? 5'd16 : {1'b0, encode16(~lane_in_chunk & {lane_in_chunk[14:0], 1'b1})};

    // U4 OUTPUT REGISTER
    // The fields load only when a chunk follows, on a clock gated by ck_hold and the first
    // chunk lane. The gate enable is never constant, even while ck_hold is tied low, so timing
    // analysis still sees the clock at these flops. The fields are stored inverted, because
    // the library's flops have only QN.
    logic         chunk_clk;
    logic [511:0] ck_data_n;
    logic [4:0]   ck_count_n;
    logic [15:0]  ck_sot_n;
    logic [15:0]  ck_eot_n;
    logic [HDR_SLOTS-1:0][3:0] ck_slot_pos_n;
    logic [HDR_SLOTS-1:0][1:0] ck_slot_cls_n;
    logic [HDR_SLOTS-1:0][2:0] ck_slot_tc_n;
    logic [HDR_SLOTS-1:0][8:0] ck_slot_data_cr_n;
    logic [7:0]   head_time;
    logic [7:0]   ck_time_n;

    always_comb begin
        head_time = '0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            head_time = head_time | ({8{read_slot[slot]}} & entry_time[slot]);
        end
    end

    fcm_clock_gate u_chunk_gate (
        .clk        (clk),
        .enable     (!ck_hold & lane_in_chunk[0]),
        .test_enable(scan_en),
        .gated_clk  (chunk_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            ck_valid <= 1'b0;
            ck_slot_valid <= '0;
        end else if (!ck_hold) begin
            ck_valid <= lane_in_chunk[0];
            ck_slot_valid <= slot_valid;
        end
    end

    always_ff @(posedge chunk_clk) begin
        ck_data_n <= ~lane_data;
        ck_count_n <= ~chunk_count;
        ck_sot_n <= ~(lane_start & lane_in_chunk);
        ck_eot_n <= ~(lane_end & lane_in_chunk);
        ck_slot_pos_n <= ~slot_pos;
        ck_slot_cls_n <= ~slot_cls;
        ck_slot_tc_n <= ~slot_tc;
        ck_slot_data_cr_n <= ~slot_data_cr;
        ck_time_n <= ~head_time;
    end

    assign ck_time = ~ck_time_n;
    // A beat that holds only NOPs or continuation DWs moves the front on as well
    always_comb begin
        if (ck_valid) begin
            rx_front_time = ck_time;
        end else if (used_count != 4'd0) begin
            rx_front_time = head_time;
        end else if (u0_valid) begin
            rx_front_time = u0_time;
        end else begin
            rx_front_time = fc_time;
        end
    end

    assign ck_data = ~ck_data_n;
    assign ck_count = ~ck_count_n;
    assign ck_sot = ~ck_sot_n;
    assign ck_eot = ~ck_eot_n;
    assign ck_slot_pos = ~ck_slot_pos_n;
    assign ck_slot_cls = ~ck_slot_cls_n;
    assign ck_slot_tc = ~ck_slot_tc_n;
    assign ck_slot_data_cr = ~ck_slot_data_cr_n;

    // INVARIANTS
    logic [15:0] ref_head_start;
    logic [15:0] ref_next_start;
    logic [15:0] ref_head_nop;
    logic [15:0] ref_next_nop;
    logic        ref_head_last_end;
    logic        ref_next_last_end;
    logic        ref_next_apply;

    always_comb begin
        ref_head_start = '0;
        ref_next_start = '0;
        ref_head_nop = '0;
        ref_next_nop = '0;
        ref_head_last_end = 1'b0;
        ref_next_last_end = 1'b0;
        ref_next_apply = 1'b0;
        for (int slot = 0; slot < DEPTH; slot++) begin
            ref_head_start = ref_head_start | ({16{read_slot[slot]}} & entry_start[slot]);
            ref_next_start = ref_next_start | ({16{next_slot[slot]}} & entry_start[slot]);
            ref_head_nop = ref_head_nop | ({16{read_slot[slot]}} & entry_nop[slot]);
            ref_next_nop = ref_next_nop | ({16{next_slot[slot]}} & entry_nop[slot]);
            ref_head_last_end = ref_head_last_end | (read_slot[slot] & entry_last_end[slot]);
            ref_next_last_end = ref_next_last_end | (next_slot[slot] & entry_last_end[slot]);
            ref_next_apply = ref_next_apply | (next_slot[slot] & entry_apply[slot]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (marked_count <= used_count);
            assert (carry_inside_last == (carry_dws < 11'(LAST_DWS)));
            assert (carry_inside_full == (carry_dws < 11'd16));
            assert (!(pop_two && !pop_one));
            assert (!(pop_one && marked_count == 4'd0));
            assert (!(pop_two && marked_count < 4'd2));
            for (int lane = 0; lane < 16; lane++) begin
                if (u1_valid && u1_inside[lane] && u1_next[lane][3:2] == 2'(lane / 4)) begin
                    assert (!u1_inside[u1_next[lane][3:0]] || u1_next[u1_next[lane][3:0]][3:2] != 2'(lane / 4));
                end
            end
            assert (window == window_of(marked_count != 4'd0, (marked_count > 4'd1) & !head_last & !ref_next_apply,
                                        head_last, next_last,
                                        ref_head_start, ref_next_start, ref_head_nop, ref_next_nop,
                                        ref_head_last_end, ref_next_last_end));
            for (int slot = 0; slot < DEPTH; slot++) begin
                if (read_slot[slot]) begin
                    assert (head_last == entry_last[slot]);
                end
                if (next_slot[slot]) begin
                    assert (next_last == entry_last[slot]);
                end
            end
            for (int slot = 0; slot < HDR_SLOTS; slot++) begin
                assert ((slot_hit[slot] & (slot_hit[slot] - 16'd1)) == 16'd0);
            end
            assert ((lane_start & (lane_start >> 1)) == 16'd0);
            assert ((lane_start & (lane_start >> 2)) == 16'd0);
        end
    end

    // Beat FIFO overflow
    // A beat that arrives at a full FIFO is dropped and reported, so the storage itself must
    // never take a write into an entry that still holds a beat.
    logic [DEPTH-1:0] entry_held;

    always_comb begin
        entry_held = '0;
        for (int ahead = 0; ahead < DEPTH; ahead++) begin
            for (int slot = 0; slot < DEPTH; slot++) begin
                if (4'(ahead) < used_count && read_slot[(slot + DEPTH - ahead) % DEPTH]) begin
                    entry_held[slot] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (used_count <= 4'(DEPTH));
            assert (!(fifo_write && (write_slot & entry_held) != '0));
        end
    end

    // The early DLLP decode matches the DLLP in the U0 register
    logic [31:0] u0_dllp;
    logic [7:0]  u0_dllp_type;

    assign u0_dllp = {u0_data[32*11 +: 16], u0_data[32*12+16 +: 16]};
    assign u0_dllp_type = u0_dllp[31:24];

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (fc_next_valid == (beat_ok
                                      & (u0_beat == 2'd3)
                                      & (u0_dllp_type[7:6] != 2'b00)
                                      & (u0_dllp_type[5:4] != 2'b11)
                                      & (u0_dllp_type[3] ? (u0_dllp_type[2:0] == 3'd0) : !u0_dllp_type[2])));
            if (fc_next_valid) begin
                assert (fc_next_cls == u0_dllp_type[5:4]);
                assert (fc_next_shared == u0_dllp_type[3]);
                assert (fc_next_hdr == u0_dllp[21:14]);
                assert (fc_next_data == u0_dllp[11:0]);
            end
        end
    end

endmodule
