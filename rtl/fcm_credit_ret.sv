// Credit return unit: charges received TLPs to the dedicated or shared credits and sends the FC DLLPs.
module fcm_credit_ret #(
    parameter int HDR_SLOTS  = 5,
    parameter int ROUND_TRIP = 40     // cycles from an UpdateFC taken to the first beat that the partner charges with it
) (
    input  logic                      clk,
    input  logic                      rst,
    input  logic                      rst_ports,          // rst without the test bypass
    input  logic                      cfg_loaded,
    input  logic [11:0][7:0]          cfg_ded_hdr,
    input  logic [11:0][11:0]         cfg_ded_data,
    input  logic [2:0][7:0]           cfg_shared_hdr,
    input  logic [2:0][11:0]          cfg_shared_data,
    input  logic [7:0]                cfg_update_hdr,
    input  logic [11:0]               cfg_update_data,
    input  logic [15:0]               cfg_update_timer,

    input  logic [HDR_SLOTS-1:0]      rx_tlp_valid,
    input  logic [HDR_SLOTS-1:0][1:0] rx_tlp_vc,
    input  logic [HDR_SLOTS-1:0][1:0] rx_tlp_cls,
    input  logic [HDR_SLOTS-1:0][8:0] rx_tlp_data_cr,
    input  logic                      rx_tlp_time_valid,   // a chunk, with or without TLPs
    input  logic [7:0]                rx_tlp_time,         // the cycle in which its first beat was taken
    input  logic [7:0]                rx_front_time,       // the oldest beat still ahead of rx_tlp_valid
    output logic [7:0]                fc_time,
    output logic                      fc_apply,            // an UpdateFC reaches its round trip

    input  logic                      rel_valid,
    input  logic [1:0]                rel_vc,
    input  logic [1:0]                rel_cls,
    input  logic [2:0]                rel_hdr,
    input  logic [10:0]               rel_data,

    input  logic [3:0]                partner_init1,
    input  logic [3:0]                partner_started,
    input  logic [3:0]                partner_done,
    output logic                      own_init_done,

    output logic                      dllp_valid,
    output logic [31:0]               dllp_data,
    input  logic                      dllp_ready,
    output logic                      dllp_sent,
    output logic                      err_credit_overflow
);

    localparam int SLOTS    = HDR_SLOTS;
    localparam int OUTCOMES = SLOTS * (SLOTS + 1) / 2;   // slot s has s + 1
    localparam int POOLS    = 12;
    localparam int CLASSES  = 3;
    localparam int ALL      = POOLS + CLASSES;    // UpdateFC pools, shared ones last
    localparam int HW       = 8;
    localparam int DED_TLPS = 2;                  // largest DED_CREDITS header
    localparam int HD       = 2;                  // dedicated header room, 0 to DED_TLPS
    localparam int DW       = 12;
    localparam int NW       = 11;                 // data demand of one pool within a set
    localparam int HRW      = 10;                 // signed shared room, header
    localparam int RW       = 14;                 // signed shared room, data
    localparam int SEQ      = 8;                  // TLP position within a queue
    localparam int CW       = $clog2(DED_TLPS + 1);
    localparam int AGE      = 8;                  // timer ticks since the last UpdateFC, eight a period
    localparam int DUE_AGE  = 9;
    localparam int REFRESH  = 129;

    function automatic int first_outcome(input int slot);
        return slot * (slot + 1) / 2;
    endfunction

    // Sum with a parallel-prefix carry (Kogge-Stone). Synthesis maps + to a ripple
    // carry, which is too slow for the one-cycle loop.
    function automatic logic [15:0] prefix_sum(input logic [15:0] a, input logic [15:0] b, input logic carry_in);
        logic [15:0] half;
        logic [15:0] carry_generate;
        logic [15:0] carry_propagate;
        half            = a ^ b;
        carry_generate  = a & b;
        carry_propagate = half;
        carry_generate[0] = carry_generate[0] || (carry_propagate[0] && carry_in);
        for (int distance = 1; distance < 16; distance = distance * 2) begin
            for (int i = 15; i >= distance; i--) begin
                carry_generate[i]  = carry_generate[i] || (carry_propagate[i] && carry_generate[i - distance]);
                carry_propagate[i] = carry_propagate[i] && carry_propagate[i - distance];
            end
        end
        return half ^ {carry_generate[14:0], carry_in};
    endfunction

    // FC PHASES
    // The pools load the configuration until the unit starts. The core copy
    // changes at the edge that raises cfg_loaded, and the unit starts one edge
    // later, so the last load takes the new copy. Each VC then has a phase of
    // its own, and the shared pools follow VC 0.
    localparam logic [1:0] VC_OFF    = 2'd0;
    localparam logic [1:0] VC_INIT1  = 2'd1;
    localparam logic [1:0] VC_INIT2  = 2'd2;
    localparam logic [1:0] VC_UPDATE = 2'd3;
    localparam logic [ALL-1:0] GROUP_FIRST = ALL'(15'b000_0010_0100_1001);   // first pool of a VC in a round
    localparam logic [ALL-1:0] GROUP_LAST  = ALL'(15'b100_1001_0010_0000);   // last pool of a VC in a round

    logic            started;
    logic            starting;
    logic [3:0][1:0] vc_phase;
    logic [ALL-1:0]  pool_init;          // the pool's VC initialises
    logic [ALL-1:0]  pool_update;        // the pool's VC has completed

    function automatic int pool_vc(input int p);
        return (p < POOLS) ? p / 3 : 0;
    endfunction

    assign starting = !started;

    always_comb begin
        for (int p = 0; p < ALL; p++) begin
            pool_init[p]   = (vc_phase[pool_vc(p)] == VC_INIT1) || (vc_phase[pool_vc(p)] == VC_INIT2);
            pool_update[p] = (vc_phase[pool_vc(p)] == VC_UPDATE);
        end
    end

    // CONFIGURATION FLAGS
    // Registered, because the configuration changes only at the edge that raises
    // cfg_loaded and is first used once the unit starts, a cycle later.
    logic [POOLS-1:0]   infinite_data;
    logic [CLASSES-1:0] shared_hdr_on;        // shared kind with configured credits
    logic [CLASSES-1:0] shared_data_on;

    always_ff @(posedge clk) begin
        for (int p = 0; p < POOLS; p++) begin
            infinite_data[p] <= (cfg_ded_data[p] == '0);
        end
        for (int c = 0; c < CLASSES; c++) begin
            shared_hdr_on[c]  <= (cfg_shared_hdr[c] != '0);
            shared_data_on[c] <= (cfg_shared_data[c] != '0);
        end
    end

    // X0 INPUT REGISTER
    // The pools of the set are decoded ahead of the register, so the demand sums
    // and the next room selects start from flops.
    logic [SLOTS-1:0]            x0_valid;
    logic [SLOTS-1:0][POOLS-1:0] x0_select;
    logic [SLOTS-1:0][SLOTS-1:0] x0_same;        // [s][j]: earlier slot j, same pool
    logic [SLOTS-1:0][1:0]       x0_cls;
    logic [SLOTS-1:0][8:0]       x0_data;
    logic [SLOTS-1:0][HD-1:0]    x0_soon_hdr;    // refill of the slot's pool that arrives with the set
    logic [SLOTS-1:0][DW-1:0]    x0_soon_data;
    logic [SLOTS-1:0][3:0]       in_pool;
    logic [SLOTS-1:0][POOLS-1:0] in_select;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            in_pool[s] = 4'(3 * rx_tlp_vc[s]) + 4'(rx_tlp_cls[s]);
            for (int p = 0; p < POOLS; p++) begin
                in_select[s][p] = rx_tlp_valid[s] && (in_pool[s] == 4'(p));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            x0_valid  <= '0;
            x0_select <= '0;
            x0_same   <= '0;
        end else begin
            x0_valid  <= rx_tlp_valid;
            x0_select <= in_select;
            for (int s = 0; s < SLOTS; s++) begin
                for (int j = 0; j < SLOTS; j++) begin
                    x0_same[s][j] <= (j < s) && rx_tlp_valid[j] && (in_pool[j] == in_pool[s]);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        x0_cls  <= rx_tlp_cls;
        x0_data <= rx_tlp_data_cr;
    end

    // X1 POOL DECODE
    logic [SLOTS-1:0][2:0]       x0_rank;        // earlier slots in the same pool
    logic [SLOTS-1:0]            x0_infinite_data;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            x0_rank[s] = '0;
            for (int j = 0; j < SLOTS; j++) begin
                x0_rank[s] = x0_rank[s] + 3'(x0_same[s][j]);
            end
            x0_infinite_data[s] = |(x0_select[s] & infinite_data);
        end
    end

    // X1 DEMAND FOR EVERY OUTCOME OF THE EARLIER SLOTS
    // A dedicated pool never holds more than DED_TLPS = 2 header credits, so a
    // slot can only fit when at most one earlier slot of its pool went
    // dedicated. Slot s therefore has s + 1 outcomes: none of them, or exactly
    // earlier slot j. An UpdateFC that enters the mirror while the set is
    // charged is taken off the demand here, so the loop needs no adder in
    // front of its compare. The room plus a refill never exceeds the
    // configured credits, so one sign bit above the counter width is enough.
    localparam int NHD = HD + 1;                  // signed demand less refill, header
    localparam int NDW = DW + 1;                  // signed demand less refill, data

    logic [POOLS-1:0]             refill_soon;    // refill in the next cycle
    logic [POOLS-1:0][HD-1:0]     flight_hdr;
    logic [POOLS-1:0][DW-1:0]     flight_data;
    logic [OUTCOMES-1:0][NDW-1:0] x0_need_data;
    logic [SLOTS-1:0][1:0][NHD-1:0] x0_need_hdr;  // [s][k]: k earlier slots of the pool dedicated

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            logic [HD-1:0]  arriving_hdr;
            logic [NDW-1:0] base_data;
            arriving_hdr               = x0_soon_hdr[s];
            base_data                  = NDW'(x0_data[s]) - NDW'(x0_soon_data[s]);
            x0_need_hdr[s][0]          = NHD'(1) - NHD'(arriving_hdr);
            x0_need_hdr[s][1]          = NHD'(2) - NHD'(arriving_hdr);
            x0_need_data[first_outcome(s)] = base_data;
            for (int j = 0; j < s; j++) begin
                x0_need_data[first_outcome(s) + 1 + j] = base_data + NDW'(x0_data[j]);
            end
        end
    end

    // X1 REGISTER
    logic [SLOTS-1:0]                x1_valid;
    logic [SLOTS-1:0][POOLS-1:0]     x1_select;
    logic [SLOTS-1:0][SLOTS-1:0]     x1_same;
    logic [SLOTS-1:0][2:0]           x1_rank;
    logic [SLOTS-1:0][1:0]           x1_cls;
    logic [SLOTS-1:0][8:0]           x1_data;
    logic [SLOTS-1:0]                x1_infinite_data;
    logic [OUTCOMES-1:0][NDW-1:0]    x1_need_data;
    logic [SLOTS-1:0][1:0][NHD-1:0]  x1_need_hdr;

    always_ff @(posedge clk) begin
        if (rst) begin
            x1_valid <= '0;
        end else begin
            x1_valid <= x0_valid;
        end
    end

    always_ff @(posedge clk) begin
        x1_select        <= x0_select;
        x1_same          <= x0_same;
        x1_rank          <= x0_rank;
        x1_cls           <= x0_cls;
        x1_data          <= x0_data;
        x1_infinite_data <= x0_infinite_data;
        x1_need_data     <= x0_need_data;
        x1_need_hdr      <= x0_need_hdr;
    end

    // X2 DEDICATED CHARGE
    // The one-cycle loop. Each slot keeps the room of its own pool in a register
    // (slot_room), written in the cycle before from what the previous set left,
    // so the loop holds no pool select. Every outcome's demand is taken from it,
    // and the sign says whether it fits.
    logic [POOLS-1:0][HD-1:0]   room_hdr;          // partner's dedicated limit as mirrored, less our charges
    logic [POOLS-1:0][DW-1:0]   room_data;
    logic [POOLS-1:0][HD-1:0]   held_room_hdr;     // the last cycle's open room, before that cycle's set
    logic [POOLS-1:0][DW-1:0]   held_room_data;
    logic [POOLS-1:0]           refill;            // the UpdateFC in flight enters the mirror
    logic [POOLS-1:0][HD-1:0]   open_hdr;          // room if the set charges nothing
    logic [POOLS-1:0][DW-1:0]   open_data;
    logic [SLOTS-1:0][HD-1:0]   slot_room_hdr;
    logic [SLOTS-1:0][DW-1:0]   slot_room_data;
    logic [OUTCOMES-1:0]        fits_data;
    logic [OUTCOMES-1:0][DW-1:0] left_data;
    logic [SLOTS-1:0][1:0]      fits_hdr;
    logic [SLOTS-1:0][1:0][HD-1:0] left_hdr;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            for (int k = 0; k < 2; k++) begin
                logic [NHD-1:0] difference_hdr;
                difference_hdr = NHD'(slot_room_hdr[s]) - x1_need_hdr[s][k];
                left_hdr[s][k] = difference_hdr[HD-1:0];
                fits_hdr[s][k] = !difference_hdr[NHD-1];
            end
            for (int o = 0; o <= s; o++) begin
                logic [NDW-1:0] difference_data;
                difference_data = NDW'(prefix_sum(16'(slot_room_data[s]), ~16'(x1_need_data[first_outcome(s) + o]), 1'b1));
                left_data[first_outcome(s) + o] = difference_data[DW-1:0];
                fits_data[first_outcome(s) + o] = x1_infinite_data[s] || !difference_data[NDW-1];
            end
        end
    end

    logic [SLOTS-1:0]           dedicated;
    logic [SLOTS-1:0]           second;            // an earlier slot of the pool went dedicated
    logic [SLOTS-1:0][HD-1:0]   slot_left_hdr;
    logic [SLOTS-1:0][DW-1:0]   slot_left_data;

    always_comb begin
        logic [SLOTS-1:0] taken;
        taken = '0;
        for (int s = 0; s < SLOTS; s++) begin
            logic [SLOTS-1:0] earlier;             // earlier dedicated slots of the pool
            logic             one_fits;
            earlier  = x1_same[s] & taken;
            one_fits = 1'b0;
            slot_left_data[s] = (earlier == '0) ? left_data[first_outcome(s)] : '0;
            for (int j = 0; j < s; j++) begin
                one_fits          |= earlier[j] && fits_data[first_outcome(s) + 1 + j];
                slot_left_data[s] |= earlier[j] ? left_data[first_outcome(s) + 1 + j] : '0;
            end
            if (earlier == '0) begin
                dedicated[s]     = x1_valid[s] && fits_hdr[s][0] && fits_data[first_outcome(s)];
                slot_left_hdr[s] = left_hdr[s][0];
            end else begin
                dedicated[s]     = x1_valid[s] && ((earlier & (earlier - 1'b1)) == '0) && fits_hdr[s][1] && one_fits;
                slot_left_hdr[s] = left_hdr[s][1];
            end
            second[s] = (earlier != '0);
            taken[s]  = dedicated[s];
        end
    end

    // NEXT ROOM
    // A pool's new room is what its last dedicated slot of the set left, else
    // its open room. The next set's slot rooms take this choice through the
    // pool match between the two sets (cross), a priority select with the last
    // slot outermost, because its dedicated bit settles last. The pool rooms
    // take the charges a cycle later from the X2 register, so that the
    // dedicated bits of the loop do not fan out to every pool.
    logic [SLOTS-1:0][SLOTS-1:0]  same_next;        // [next slot][slot]: same pool
    logic [SLOTS-1:0][HD-1:0]     slot_room_hdr_next;
    logic [SLOTS-1:0][DW-1:0]     slot_room_data_next;

    always_comb begin
        for (int n = 0; n < SLOTS; n++) begin
            slot_room_hdr_next[n]  = '0;
            slot_room_data_next[n] = '0;
            for (int p = 0; p < POOLS; p++) begin
                slot_room_hdr_next[n]  |= x0_select[n][p] ? open_hdr[p] : '0;
                slot_room_data_next[n] |= x0_select[n][p] ? open_data[p] : '0;
            end
            for (int s = 0; s < SLOTS; s++) begin
                same_next[n][s] = |(x0_select[n] & x1_select[s]);
                if (dedicated[s] && same_next[n][s]) begin
                    slot_room_hdr_next[n]  = slot_left_hdr[s];
                    slot_room_data_next[n] = slot_left_data[s];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        slot_room_hdr  <= slot_room_hdr_next;
        slot_room_data <= slot_room_data_next;
    end

    // X2 REGISTER
    logic [SLOTS-1:0]                x2_valid;
    logic [SLOTS-1:0]                x2_dedicated;
    logic [SLOTS-1:0]                x2_second;
    logic [SLOTS-1:0][POOLS-1:0]     x2_select;
    logic [SLOTS-1:0][2:0]           x2_rank;
    logic [SLOTS-1:0][1:0]           x2_cls;
    logic [SLOTS-1:0][8:0]           x2_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            x2_valid     <= '0;
            x2_dedicated <= '0;
        end else begin
            x2_valid     <= x1_valid;
            x2_dedicated <= dedicated;
        end
    end

    always_ff @(posedge clk) begin
        x2_second <= second;
        x2_select <= x1_select;
        x2_rank   <= x1_rank;
        x2_cls    <= x1_cls;
        x2_data   <= x1_data;
    end

    // DEDICATED SLOTS BY POOL
    // A pool takes at most two dedicated slots of a set, and the loop marks the
    // second one. The pool rooms and the records both take them from here.
    logic [POOLS-1:0][CW-1:0]       push_count;
    logic [POOLS-1:0][1:0][8:0]     push_data;
    logic [POOLS-1:0][1:0][2:0]     push_rank;

    always_comb begin
        for (int p = 0; p < POOLS; p++) begin
            logic [1:0] pushed;
            pushed       = '0;
            push_data[p] = '0;
            push_rank[p] = '0;
            for (int s = 0; s < SLOTS; s++) begin
                for (int k = 0; k < 2; k++) begin
                    if (x2_select[s][p] && x2_dedicated[s] && (x2_second[s] == (k == 1))) begin
                        pushed[k]       = 1'b1;
                        push_data[p][k] |= x2_data[s];
                        push_rank[p][k] |= x2_rank[s];
                    end
                end
            end
            push_count[p] = pushed[1] ? CW'(2) : CW'(pushed[0]);
        end
    end

    // POOL ROOMS
    // The held room takes the data of the dedicated slots off, a cycle after
    // the charge. The room without this cycle's refill is what the slot rooms
    // of the set in the loop hold.
    always_comb begin
        for (int p = 0; p < POOLS; p++) begin
            room_hdr[p]  = held_room_hdr[p] - HD'(push_count[p]);
            room_data[p] = held_room_data[p] - DW'(push_data[p][0]) - DW'(push_data[p][1]);
        end
    end

    // Several pools can refill in one cycle, each from its own credits in flight
    always_comb begin
        for (int p = 0; p < POOLS; p++) begin
            logic [HD-1:0] base_hdr;
            logic [DW-1:0] base_data;
            base_hdr     = held_room_hdr[p] + (refill[p] ? flight_hdr[p] : '0);
            base_data    = held_room_data[p] + (refill[p] ? flight_data[p] : '0);
            open_hdr[p]  = base_hdr - HD'(push_count[p]);
            open_data[p] = base_data - DW'(push_data[p][0]) - DW'(push_data[p][1]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst || starting) begin
            for (int p = 0; p < POOLS; p++) begin
                held_room_hdr[p]  <= HD'(cfg_ded_hdr[p]);
                held_room_data[p] <= cfg_ded_data[p];
            end
        end else begin
            held_room_hdr  <= open_hdr;
            held_room_data <= open_data;
        end
    end

    // X3 SHARED CHARGES PER CLASS
    // The data sum is kept in two parts, the first slots and the rest, and X4 takes both off the room.
    localparam int FIRST = (SLOTS + 1) / 2;

    logic [CLASSES-1:0]         x3_charged;
    logic [CLASSES-1:0][2:0]    x3_count;
    logic [CLASSES-1:0][NW-1:0] x3_sum_first;
    logic [CLASSES-1:0][NW-1:0] x3_sum_rest;

    always_ff @(posedge clk) begin
        if (rst) begin
            x3_charged <= '0;
        end else begin
            for (int c = 0; c < CLASSES; c++) begin
                logic any;
                any = 1'b0;
                for (int s = 0; s < SLOTS; s++) begin
                    any |= x2_valid[s] && !x2_dedicated[s] && (x2_cls[s] == 2'(c));
                end
                x3_charged[c] <= any;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < CLASSES; c++) begin
            logic [2:0]    count;
            logic [NW-1:0] sum_first;
            logic [NW-1:0] sum_rest;
            count     = '0;
            sum_first = '0;
            sum_rest  = '0;
            for (int s = 0; s < SLOTS; s++) begin
                if (x2_valid[s] && !x2_dedicated[s] && (x2_cls[s] == 2'(c))) begin
                    count = count + 3'd1;
                    if (s < FIRST) begin
                        sum_first = sum_first + NW'(x2_data[s]);
                    end else begin
                        sum_rest = sum_rest + NW'(x2_data[s]);
                    end
                end
            end
            x3_count[c]     <= count;
            x3_sum_first[c] <= sum_first;
            x3_sum_rest[c]  <= sum_rest;
        end
    end

    // X4 SHARED ROOM AND CREDIT OVERFLOW
    // The shared room only falls within a set, so a set overflows its shared pool
    // exactly when the room after its last shared TLP is negative. A shared
    // UpdateFC enters the room in the cycle after its load, through settled.
    logic [ALL-1:0]              settled;            // pool loaded in the previous cycle
    logic [HW-1:0]               offered_hdr;        // waiting credits in the DLLP loaded in the previous cycle
    logic [DW-1:0]               offered_data;
    logic [CLASSES-1:0][HRW-1:0] shared_room_hdr;
    logic [CLASSES-1:0][RW-1:0]  shared_room_data;
    logic [CLASSES-1:0][HRW-1:0] shared_left_hdr;
    logic [CLASSES-1:0][RW-1:0]  shared_left_data;
    logic [CLASSES-1:0]          overflow;

    always_comb begin
        for (int c = 0; c < CLASSES; c++) begin
            logic [HRW-1:0] offer_hdr;
            logic [RW-1:0]  offer_data;
            offer_hdr           = settled[POOLS + c] ? HRW'(offered_hdr) : '0;
            offer_data          = settled[POOLS + c] ? RW'(offered_data) : '0;
            shared_left_hdr[c]  = shared_room_hdr[c] + offer_hdr - HRW'(x3_count[c]);
            shared_left_data[c] = shared_room_data[c] + offer_data - RW'(x3_sum_first[c]) - RW'(x3_sum_rest[c]);
            overflow[c] = x3_charged[c]
                          && ((shared_left_hdr[c][HRW-1] && shared_hdr_on[c])
                              || (shared_left_data[c][RW-1] && shared_data_on[c]));
        end
    end

    always_ff @(posedge clk) begin
        if (rst || starting) begin
            for (int c = 0; c < CLASSES; c++) begin
                shared_room_hdr[c]  <= HRW'(cfg_shared_hdr[c]);
                shared_room_data[c] <= RW'(cfg_shared_data[c]);
            end
        end else begin
            shared_room_hdr  <= shared_left_hdr;
            shared_room_data <= shared_left_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            err_credit_overflow <= 1'b0;
        end else begin
            err_credit_overflow <= |overflow;
        end
    end

    // DEDICATED TLP RECORDS
    // Each queue keeps, oldest first, the position and data credits of its TLPs
    // that went dedicated, as a small FIFO. Queues release in arrival order, so a
    // release can tell its dedicated TLPs from its shared ones. A position counts
    // the TLPs of the queue not yet released ahead of the record, and every
    // release takes its size off, so a release compares the positions directly.
    // A queue holds at most two dedicated TLPs and the 127 shared header credits
    // that a pool may have outstanding, so a position fits in eight bits.
    localparam int PW = $clog2(DED_TLPS);

    logic [POOLS-1:0][SEQ-1:0]                 outstanding;   // TLPs charged and not released per queue, modulo
    logic [POOLS-1:0][DED_TLPS-1:0][SEQ-1:0]   record_offset;
    logic [POOLS-1:0][DED_TLPS-1:0][8:0]       record_data;
    logic [POOLS-1:0][CW-1:0]                  record_count;
    logic [POOLS-1:0][PW-1:0]                  record_head;
    logic                                      record_lost;

    // RELEASE INPUT REGISTER
    // Each pool has its own register of the released TLP count, zero unless the
    // release is for that pool, so the count does not fan out to every pool's
    // position adders from one register.
    logic                      rt_valid;
    logic [POOLS-1:0]          rt_select;
    logic [POOLS-1:0][2:0]     rt_pool_hdr;
    logic [1:0]                rt_cls;
    logic [2:0]                rt_hdr;
    logic [10:0]               rt_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            rt_valid    <= 1'b0;
            rt_select   <= '0;
            rt_pool_hdr <= '0;
        end else begin
            rt_valid <= rel_valid;
            for (int p = 0; p < POOLS; p++) begin
                rt_select[p]   <= rel_valid && (4'(3 * rel_vc) + 4'(rel_cls) == 4'(p));
                rt_pool_hdr[p] <= (rel_valid && (4'(3 * rel_vc) + 4'(rel_cls) == 4'(p))) ? rel_hdr : '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        rt_cls  <= rel_cls;
        rt_hdr  <= rel_hdr;
        rt_data <= rel_data;
    end

    // RETURN RULE
    // A released TLP returns its credits to the pool that it was charged to: the
    // leading records that fall among the released TLPs go back to the dedicated
    // pool, and the rest of the release to the shared pool of the class. Only
    // one pool releases in a cycle, so its records are selected first and
    // compared once.
    logic [DED_TLPS-1:0][SEQ-1:0] release_offset;       // the release's pool, by entry
    logic [DED_TLPS-1:0][8:0]     release_record_data;
    logic [CW-1:0]                release_count;
    logic [PW-1:0]                release_head;
    logic [DED_TLPS-1:0]          released_records;     // [e]: records 0 to e from the head are released
    logic [CW-1:0]                released_count;
    logic [DED_TLPS-1:0][10:0]    released_data;        // data of records 0 to e from the head

    always_comb begin
        release_offset      = '0;
        release_record_data = '0;
        release_count       = '0;
        release_head        = '0;
        for (int p = 0; p < POOLS; p++) begin
            release_offset      |= rt_select[p] ? record_offset[p] : '0;
            release_record_data |= rt_select[p] ? record_data[p] : '0;
            release_count       |= rt_select[p] ? record_count[p] : '0;
            release_head        |= rt_select[p] ? record_head[p] : '0;
        end
    end

    always_comb begin
        logic                still_leading;
        logic [10:0]         sum;
        logic [DED_TLPS-1:0] in_release;                 // [k]: record k falls among the released TLPs
        for (int k = 0; k < DED_TLPS; k++) begin
            in_release[k] = (release_offset[k] < SEQ'(rt_hdr));
        end
        still_leading  = 1'b1;
        sum            = '0;
        released_count = '0;
        for (int e = 0; e < DED_TLPS; e++) begin
            logic [PW-1:0]  entry;
            entry               = release_head + PW'(e);
            still_leading       = still_leading && (e < int'(release_count)) && in_release[entry];
            released_records[e] = still_leading;
            released_count      = released_count + CW'(still_leading);
            sum                 = sum + 11'(release_record_data[entry]);
            released_data[e]    = sum;
        end
    end

    logic [2:0]                   return_ded_hdr;
    logic [2:0]                   return_shared_hdr;
    logic [10:0]                  return_ded_data;
    logic [10:0]                  return_shared_data;

    // Every possible shared remainder is formed before the records are compared,
    // and the number of leading records picks one with an AND-OR. The select must
    // stay an AND-OR, because synthesis shares the subtractors behind a multiplexer.
    always_comb begin
        logic [DED_TLPS:0] exactly;                        // [k]: exactly k records released
        exactly[0] = !released_records[0];
        for (int e = 1; e < DED_TLPS; e++) begin
            exactly[e] = released_records[e - 1] && !released_records[e];
        end
        exactly[DED_TLPS]  = released_records[DED_TLPS - 1];
        return_ded_hdr     = '0;
        return_shared_hdr  = {3{exactly[0]}} & rt_hdr;
        return_ded_data    = '0;
        return_shared_data = {11{exactly[0]}} & rt_data;
        for (int e = 0; e < DED_TLPS; e++) begin
            return_ded_hdr     |= {3{exactly[e + 1]}} & 3'(e + 1);
            return_shared_hdr  |= {3{exactly[e + 1]}} & (rt_hdr - 3'(e + 1));
            return_ded_data    |= {11{exactly[e + 1]}} & released_data[e];
            return_shared_data |= {11{exactly[e + 1]}} & (rt_data - released_data[e]);
        end
    end

    // RECORD UPDATE
    // A queue takes at most two dedicated slots of a set, in slot order, at its tail.
    logic [POOLS-1:0][SEQ-1:0]      release_size;   // TLPs released from the queue in this cycle
    logic [POOLS-1:0][SEQ-1:0]      kept;           // TLPs of the queue left after the release
    logic [POOLS-1:0][1:0][SEQ-1:0] push_offset;

    always_comb begin
        record_lost = 1'b0;
        for (int p = 0; p < POOLS; p++) begin
            release_size[p] = SEQ'(rt_pool_hdr[p]);
            kept[p]         = outstanding[p] - release_size[p];
            for (int k = 0; k < 2; k++) begin
                push_offset[p][k] = kept[p] + SEQ'(push_rank[p][k]);
            end
            record_lost |= (int'(record_count[p]) + int'(push_count[p]) > DED_TLPS);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            outstanding  <= '0;
            record_count <= '0;
            record_head  <= '0;
        end else begin
            for (int p = 0; p < POOLS; p++) begin
                logic [CW-1:0]  gone;
                logic [SEQ-1:0] arrivals;
                gone     = rt_select[p] ? released_count : '0;
                arrivals = '0;
                for (int s = 0; s < SLOTS; s++) begin
                    arrivals = arrivals + SEQ'(x2_select[s][p]);
                end
                record_head[p]  <= record_head[p] + PW'(gone);
                record_count[p] <= record_count[p] - gone + CW'(push_count[p]);
                outstanding[p]  <= kept[p] + arrivals;
            end
        end
    end

    // The release's pool takes its size off its record positions
    logic [DED_TLPS-1:0][SEQ-1:0] release_offset_left;

    always_comb begin
        for (int e = 0; e < DED_TLPS; e++) begin
            release_offset_left[e] = release_offset[e] - SEQ'(rt_hdr);
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < POOLS; p++) begin
            logic [PW-1:0] tail;
            tail = record_head[p] + PW'(record_count[p]);
            if (rt_select[p]) begin
                record_offset[p] <= release_offset_left;
            end
            for (int k = 0; k < 2; k++) begin
                if (push_count[p] > CW'(k)) begin
                    record_offset[p][tail + PW'(k)] <= push_offset[p][k];
                    record_data[p][tail + PW'(k)]   <= push_data[p][k];
                end
            end
        end
    end

    // RETURNED CREDITS PER POOL
    // The pool decode and the infinite kinds of the release are registered here
    // with the credits, so the pool totals start from flops.
    logic [ALL-1:0]     rs_select;           // the release's dedicated pool, then its shared pool
    logic [2:0]         rs_ded_hdr;
    logic [10:0]        rs_ded_data;
    logic [2:0]         rs_shared_hdr;
    logic [10:0]        rs_shared_data;
    logic               rs_ded_data_on;
    logic               rs_shared_hdr_on;
    logic               rs_shared_data_on;

    always_ff @(posedge clk) begin
        if (rst) begin
            rs_select <= '0;
        end else begin
            rs_select[POOLS-1:0] <= rt_select;
            for (int c = 0; c < CLASSES; c++) begin
                rs_select[POOLS + c] <= rt_valid && (rt_cls == 2'(c));
            end
        end
    end

    always_ff @(posedge clk) begin
        rs_ded_hdr        <= return_ded_hdr;
        rs_ded_data       <= return_ded_data;
        rs_shared_hdr     <= return_shared_hdr;
        rs_shared_data    <= return_shared_data;
        rs_ded_data_on    <= |(rt_select & ~infinite_data);
        rs_shared_hdr_on  <= shared_hdr_on[rt_cls];
        rs_shared_data_on <= shared_data_on[rt_cls];
    end

    // POOL TOTALS
    // Pools 0 to 11 are dedicated (3 x VC + class), 12 to 14 shared. Each keeps
    // its last advertised limit and the returned credits not yet advertised. A
    // kind with configured credits of 0 is infinite and never advertises a return.
    // Only the two pools that a release writes have their due flags evaluated.
    logic [ALL-1:0][HW-1:0] config_hdr;
    logic [ALL-1:0][DW-1:0] config_data;
    logic [ALL-1:0][HW-1:0] advertised_hdr;
    logic [ALL-1:0][DW-1:0] advertised_data;
    logic [ALL-1:0][HW-1:0] waiting_hdr;
    logic [ALL-1:0][DW-1:0] waiting_data;
    logic [ALL-1:0]         pending;             // credits waiting
    logic [ALL-1:0]         over;                // waiting credits reach a threshold

    always_comb begin
        for (int p = 0; p < POOLS; p++) begin
            config_hdr[p]  = cfg_ded_hdr[p];
            config_data[p] = cfg_ded_data[p];
        end
        for (int c = 0; c < CLASSES; c++) begin
            config_hdr[POOLS + c]  = cfg_shared_hdr[c];
            config_data[POOLS + c] = cfg_shared_data[c];
        end
    end

    // Late load
    // A DLLP load reaches the pool registers a cycle late, which is safe because
    // no load follows in the next cycle. Until then the loaded pool is read
    // through the settle values, so dllp_ready drives few flops.
    logic [ALL-1:0]         pick_select;         // pool of the next DLLP
    logic [HW-1:0]          settle_hdr;          // its waiting credits after the load
    logic [DW-1:0]          settle_data;
    logic                   settle_pending;
    logic                   settle_over;
    logic [ALL-1:0][HW-1:0] waiting_now_hdr;
    logic [ALL-1:0][DW-1:0] waiting_now_data;
    logic [ALL-1:0]         pending_now;
    logic [ALL-1:0]         over_now;

    always_comb begin
        for (int p = 0; p < ALL; p++) begin
            waiting_now_hdr[p]  = settled[p] ? settle_hdr : waiting_hdr[p];
            if (p < POOLS) begin
                waiting_now_hdr[p] = HW'(waiting_now_hdr[p][HD-1:0]);
            end
            waiting_now_data[p] = settled[p] ? settle_data : waiting_data[p];
            pending_now[p]      = settled[p] ? settle_pending : pending[p];
            over_now[p]         = settled[p] ? settle_over : over[p];
        end
    end

    logic [1:0][HW-1:0]  write_add_hdr;          // the release's dedicated pool, then its shared pool
    logic [1:0][DW-1:0]  write_add_data;
    logic [1:0][HW-1:0]  write_hdr;
    logic [1:0][DW-1:0]  write_data;
    logic [1:0]          write_pending;
    logic [1:0]          write_over;
    logic [1:0]          fresh_pending;          // the pool's waiting credits leave in this cycle's DLLP
    logic [1:0]          fresh_over;

    always_comb begin
        write_add_hdr[0]  = HW'(rs_ded_hdr);
        write_add_data[0] = rs_ded_data_on ? DW'(rs_ded_data) : '0;
        write_add_hdr[1]  = rs_shared_hdr_on ? HW'(rs_shared_hdr) : '0;
        write_add_data[1] = rs_shared_data_on ? DW'(rs_shared_data) : '0;
        for (int w = 0; w < 2; w++) begin
            logic          hit;                    // the pool was loaded in the previous cycle
            logic [HW-1:0] base_hdr;
            logic [DW-1:0] base_data;
            hit       = 1'b0;
            base_hdr  = '0;
            base_data = '0;
            for (int p = 0; p < ALL; p++) begin
                if ((w == 0) == (p < POOLS)) begin
                    hit       |= rs_select[p] && settled[p];
                    base_hdr  |= rs_select[p] ? waiting_hdr[p] : '0;
                    base_data |= rs_select[p] ? waiting_data[p] : '0;
                end
            end
            if (hit) begin
                base_hdr  = settle_hdr;
                base_data = settle_data;
            end
            // The totals wrap at the counter width, as the DLLP fields do
            write_hdr[w]     = base_hdr + write_add_hdr[w];
            write_data[w]    = base_data + write_add_data[w];
            write_pending[w] = (write_hdr[w] != '0) || (write_data[w] != '0);
            write_over[w]    = (write_hdr[w] >= cfg_update_hdr) || (write_data[w] >= cfg_update_data);
            write_over[w]    = write_pending[w] && write_over[w];
            fresh_pending[w] = (write_add_hdr[w] != '0) || (write_add_data[w] != '0);
            fresh_over[w]    = fresh_pending[w]
                               && ((write_add_hdr[w] >= cfg_update_hdr) || (write_add_data[w] >= cfg_update_data));
        end
    end

    // A dedicated pool never has more header credits waiting than its header
    // limit of 1 or 2, so its total keeps only the low HD bits.
    always_ff @(posedge clk) begin
        if (rst || starting) begin
            waiting_hdr  <= '0;
            waiting_data <= '0;
            pending      <= '0;
            over         <= '0;
        end else begin
            for (int p = 0; p < ALL; p++) begin
                if (rs_select[p]) begin
                    waiting_hdr[p]  <= (p < POOLS) ? HW'(write_hdr[0][HD-1:0]) : write_hdr[1];
                    waiting_data[p] <= (p < POOLS) ? write_data[0] : write_data[1];
                    pending[p]      <= (p < POOLS) ? write_pending[0] : write_pending[1];
                    over[p]         <= (p < POOLS) ? write_over[0] : write_over[1];
                end else begin
                    waiting_hdr[p]  <= waiting_now_hdr[p];
                    waiting_data[p] <= waiting_now_data[p];
                    pending[p]      <= pending_now[p];
                    over[p]         <= over_now[p];
                end
            end
        end
    end

    // What the picked pool keeps if it is loaded: the credits of a release in the same cycle
    always_ff @(posedge clk) begin
        logic [1:0] picked;
        for (int w = 0; w < 2; w++) begin
            picked[w] = 1'b0;
            for (int p = 0; p < ALL; p++) begin
                if ((w == 0) == (p < POOLS)) begin
                    picked[w] |= rs_select[p] && pick_select[p];
                end
            end
        end
        settle_hdr     <= picked[0] ? write_add_hdr[0] : (picked[1] ? write_add_hdr[1] : '0);
        settle_data    <= picked[0] ? write_add_data[0] : (picked[1] ? write_add_data[1] : '0);
        settle_pending <= picked[0] ? fresh_pending[0] : (picked[1] && fresh_pending[1]);
        settle_over    <= picked[0] ? fresh_over[0] : (picked[1] && fresh_over[1]);
    end


    // UPDATE TIMERS
    // One prescaler ticks eight times an UPDATE_TIMER period, and each pool counts
    // ticks since its last UpdateFC. A pool is due after nine ticks, so never
    // before a full period, and at most one tick late.
    logic [15:0]             tick_period;
    logic [12:0]             tick_last;           // prescaler value of a tick
    logic [12:0]             prescale;
    logic                    tick;
    logic [ALL-1:0][AGE-1:0] age;
    logic                    timer_zero;

    assign tick_period = (cfg_update_timer + 16'd7) >> 3;

    always_ff @(posedge clk) begin
        timer_zero <= (cfg_update_timer == '0);
        tick_last  <= 13'(tick_period - 16'd1);
    end

    assign tick = (prescale == tick_last) || timer_zero;

    always_ff @(posedge clk) begin
        if (rst || tick || starting) begin
            prescale <= '0;
        end else begin
            prescale <= prescale + 13'd1;
        end
    end

    logic [ALL-1:0][AGE-1:0] age_now;

    always_comb begin
        for (int p = 0; p < ALL; p++) begin
            age_now[p] = settled[p] ? '0 : age[p];
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < ALL; p++) begin
            if (rst || !pool_update[p]) begin
                age[p] <= '0;
            end else if (tick && (age_now[p] != AGE'(REFRESH))) begin
                age[p] <= age_now[p] + AGE'(1);
            end else begin
                age[p] <= age_now[p];
            end
        end
    end

    // DLLP SCHEDULE
    logic [POOLS-1:0]             in_flight;
    logic [POOLS-1:0]             in_flight_now;
    logic [POOLS-1:0]             flight_taken;
    logic [ALL-1:0]               servable;
    logic [ALL-1:0]               threshold_due;
    logic [ALL-1:0]               timer_due;
    logic                         slot_free;
    logic                         dllp_loaded;

    // Low at the edge that resets the unit as well
    assign dllp_valid = dllp_loaded && !rst_ports;

    always_comb begin
        servable = {{CLASSES{1'b1}}, ~in_flight_now} & pool_update;
        for (int p = 0; p < ALL; p++) begin
            threshold_due[p] = servable[p] && over_now[p];
            timer_due[p]     = servable[p] && !over_now[p]
                               && ((pending_now[p] && (timer_zero || (age_now[p] >= AGE'(DUE_AGE))))
                                   || (age_now[p] == AGE'(REFRESH)));
        end
    end

    assign slot_free = !dllp_loaded || dllp_ready;

    // round robin: the first pool above the last one served, else the lowest
    function automatic logic [3:0] next_pool(input logic [ALL-1:0] due, input logic [3:0] last);
        logic [3:0] choice;
        choice = '0;
        for (int p = ALL - 1; p >= 0; p--) begin
            if (due[p]) begin
                choice = 4'(p);
            end
        end
        for (int p = ALL - 1; p >= 0; p--) begin
            if (due[p] && (4'(p) > last)) begin
                choice = 4'(p);
            end
        end
        return choice;
    endfunction

    logic               pick_valid;
    logic [3:0]         pick_pool;
    logic               pick_update;
    logic [7:0]         pick_type;
    logic               load;

    logic [3:0]  threshold_last;
    logic [3:0]  timer_last;
    logic [1:0]  threshold_run;       // threshold DLLPs since the last timer DLLP
    logic [3:0]  init_pool;
    logic        last_init;           // the last DLLP loaded was an InitFC
    logic [3:0]  held_pool;
    logic        held_update;
    logic        choose;
    logic [3:0]  choose_pool;
    logic [3:0]  choose_kind;         // DLLP type bits [7:4] for P
    logic        choose_update;
    logic        choose_by_timer;
    logic [7:0]  choose_type;
    logic [3:0]  init_choice;         // first pool at or after init_pool whose VC initialises

    always_comb begin
        init_choice = '0;
        for (int p = ALL - 1; p >= 0; p--) begin
            if (pool_init[p]) begin
                init_choice = 4'(p);
            end
        end
        for (int p = ALL - 1; p >= 0; p--) begin
            if (pool_init[p] && (4'(p) >= init_pool)) begin
                init_choice = 4'(p);
            end
        end
    end

    // InitFC rounds and UpdateFC DLLPs take turns while both wait
    always_comb begin
        logic update_wanted;
        update_wanted   = |timer_due || |threshold_due;
        choose          = 1'b0;
        choose_pool     = init_choice;
        choose_update   = 1'b0;
        choose_by_timer = 1'b0;
        if (started) begin
            if (|pool_init && (!update_wanted || !last_init)) begin
                choose = 1'b1;
            end else if (|timer_due && (!(|threshold_due) || (threshold_run == 2'd3))) begin
                choose          = 1'b1;
                choose_update   = 1'b1;
                choose_pool     = next_pool(timer_due, timer_last);
                choose_by_timer = 1'b1;
            end else if (|threshold_due) begin
                choose        = 1'b1;
                choose_update = 1'b1;
                choose_pool   = next_pool(threshold_due, threshold_last);
            end
        end
        choose_kind = 4'h8;
        if (!choose_update) begin
            choose_kind = 4'h4;
            for (int p = 0; p < ALL; p++) begin
                if ((choose_pool == 4'(p)) && (vc_phase[pool_vc(p)] == VC_INIT2)) begin
                    choose_kind = 4'hC;
                end
            end
        end
        choose_type = '0;
        for (int p = 0; p < ALL; p++) begin
            if (choose_pool == 4'(p)) begin
                if (p < POOLS) begin
                    choose_type = {choose_kind + 4'(p % 3), 2'b00, 2'(p / 3)};
                end else begin
                    choose_type = {choose_kind + 4'(p - POOLS), 4'h8};
                end
            end
        end
    end

    // PICK REGISTER
    // The pool is chosen a cycle before its DLLP is loaded, so the round robin
    // and the field adder are not one path. The choice is renewed every cycle,
    // and the round robin moves only on a load. The choice taken in the cycle of
    // a load is never used, because pick_valid is low in the next cycle. The
    // round robin and InitFC states that a load leaves are formed with the
    // choice, so a load only selects them.
    logic [3:0] pick_init_pool;
    logic [3:0] pick_threshold_last;
    logic [3:0] pick_timer_last;
    logic [1:0] pick_threshold_run;
    logic       pick_group_first;         // InitFC of the first pool of its VC in a round
    logic       pick_group_last;          // InitFC of the last pool of its VC in a round
    logic [1:0] pick_vc;

    always_ff @(posedge clk) begin
        if (rst) begin
            pick_valid <= 1'b0;
        end else if (load) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= choose;
        end
    end

    always_ff @(posedge clk) begin
        pick_pool     <= choose_pool;
        pick_update   <= choose_update;
        pick_type     <= choose_type;
        for (int p = 0; p < ALL; p++) begin
            pick_select[p] <= (choose_pool == 4'(p));
        end
        pick_group_first    <= !choose_update && GROUP_FIRST[choose_pool];
        pick_group_last     <= !choose_update && GROUP_LAST[choose_pool];
        pick_vc             <= (choose_pool < 4'(POOLS)) ? 2'(choose_pool / 4'd3) : 2'd0;
        pick_init_pool      <= init_pool;
        pick_threshold_last <= threshold_last;
        pick_timer_last     <= timer_last;
        pick_threshold_run  <= threshold_run;
        if (!choose_update) begin
            pick_init_pool <= (choose_pool == 4'(ALL - 1)) ? 4'd0 : choose_pool + 4'd1;
        end else if (choose_by_timer) begin
            pick_timer_last    <= choose_pool;
            pick_threshold_run <= '0;
        end else begin
            pick_threshold_last <= choose_pool;
            if (threshold_run != 2'd3) begin
                pick_threshold_run <= threshold_run + 2'd1;
            end
        end
    end

    assign load = pick_valid && slot_free;

    always_ff @(posedge clk) begin
        if (rst || !load || !pick_update) begin
            settled <= '0;
        end else begin
            settled <= pick_select;
        end
    end

    // PHASE STEP
    // A VC moves on only as the last DLLP of a round that listed all its pools
    // is loaded, so every pool is sent as InitFC1 and as InitFC2 at least once.
    // The step is worked out without dllp_ready, which arrives late in the
    // cycle and only enables it.
    logic [3:0] round_full;               // the round has listed the VC's first pool
    logic [3:0] vc_step;

    always_comb begin
        for (int v = 0; v < 4; v++) begin
            vc_step[v] = pick_valid && pick_group_last && (pick_vc == 2'(v)) && round_full[v]
                         && (((vc_phase[v] == VC_INIT1) && partner_init1[v])
                             || ((vc_phase[v] == VC_INIT2) && partner_done[v]));
        end
    end

    // DLLP FIELDS
    // InitFC carries the configuration, UpdateFC the last limit plus the credits waiting.
    // No load follows a load, so the pool registers are read here without the settle values.
    // The last limit holds the configuration until the first UpdateFC, so InitFC
    // takes it from there as well.
    logic [HW-1:0] load_hdr;
    logic [DW-1:0] load_data;
    logic [HW-1:0] pool_waiting_hdr;
    logic [DW-1:0] pool_waiting_data;

    always_comb begin
        logic [HW-1:0] pool_base_hdr;
        logic [DW-1:0] pool_base_data;
        pool_base_hdr     = '0;
        pool_base_data    = '0;
        pool_waiting_hdr  = '0;
        pool_waiting_data = '0;
        for (int p = 0; p < ALL; p++) begin
            pool_base_hdr     |= pick_select[p] ? advertised_hdr[p] : '0;
            pool_base_data    |= pick_select[p] ? advertised_data[p] : '0;
            pool_waiting_hdr  |= (pick_select[p] && pick_update) ? waiting_hdr[p] : '0;
            pool_waiting_data |= (pick_select[p] && pick_update) ? waiting_data[p] : '0;
        end
        load_hdr  = pool_base_hdr + pool_waiting_hdr;
        load_data = pool_base_data + pool_waiting_data;
    end

    // The new limit is taken from the DLLP register a cycle after the load
    always_ff @(posedge clk) begin
        for (int p = 0; p < ALL; p++) begin
            if (rst || starting) begin
                advertised_hdr[p]  <= config_hdr[p];
                advertised_data[p] <= config_data[p];
            end else if (settled[p]) begin
                advertised_hdr[p]  <= dllp_data[21:14];
                advertised_data[p] <= dllp_data[11:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        offered_hdr  <= pool_waiting_hdr;
        offered_data <= pool_waiting_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            started        <= 1'b0;
            vc_phase       <= {4{VC_OFF}};
            round_full     <= '0;
            last_init      <= 1'b0;
            dllp_loaded    <= 1'b0;
            dllp_data      <= '0;
            dllp_sent      <= 1'b0;
            init_pool      <= '0;
            held_pool      <= '0;
            held_update    <= 1'b0;
            threshold_last <= 4'(ALL - 1);
            timer_last     <= 4'(ALL - 1);
            threshold_run  <= '0;
        end else begin
            dllp_sent <= dllp_loaded && dllp_ready;
            if (dllp_loaded && dllp_ready) begin
                dllp_loaded <= 1'b0;
            end
            if (load) begin
                dllp_loaded <= 1'b1;
                dllp_data   <= {pick_type, 2'b00, load_hdr, 2'b00, load_data};
                held_pool   <= pick_pool;
                held_update <= pick_update;
            end
            if (load) begin
                init_pool      <= pick_init_pool;
                threshold_last <= pick_threshold_last;
                timer_last     <= pick_timer_last;
                threshold_run  <= pick_threshold_run;
                last_init      <= !pick_update;
                if (pick_group_first) begin
                    round_full[pick_vc] <= 1'b1;
                end
                if (pick_group_last) begin
                    round_full[pick_vc] <= 1'b0;
                end
            end

            // VC 0 starts with the unit, the others once the partner has started them
            if (starting) begin
                if (cfg_loaded) begin
                    started     <= 1'b1;
                    vc_phase[0] <= VC_INIT1;
                end
            end else begin
                for (int v = 1; v < 4; v++) begin
                    if ((vc_phase[v] == VC_OFF) && partner_started[v]) begin
                        vc_phase[v] <= VC_INIT1;
                    end
                end
            end
            for (int v = 0; v < 4; v++) begin
                if (vc_step[v] && slot_free) begin
                    vc_phase[v] <= vc_phase[v] + 2'd1;
                end
            end
        end
    end

    assign own_init_done = (vc_phase[0] == VC_UPDATE);

    // OFFERED CREDITS AND DEDICATED UPDATES IN FLIGHT
    // A shared UpdateFC counts against our shared room once it is loaded. A
    // dedicated one counts for the TLPs whose first beat is taken ROUND_TRIP
    // cycles or more after the DLLP, as the partner applies it. Each chunk
    // carries the cycle in which its first beat was taken, and the unpacker
    // keeps beats from both sides of an apply time out of one chunk. Without a
    // chunk, the oldest beat still in the unpacker bounds the next one.
    logic [7:0]            now_time;
    logic [POOLS-1:0][7:0] apply_time;
    logic [POOLS-1:0]      applying;              // taken, not yet in the mirror
    logic [POOLS-1:0]      refill_due;            // refill_soon of the next cycle

    always_ff @(posedge clk) begin
        if (rst) begin
            now_time <= '0;
        end else begin
            now_time <= now_time + 8'd1;
        end
    end

    assign fc_time = now_time;

    always_comb begin
        for (int p = 0; p < POOLS; p++) begin
            logic [7:0] chunk_after;
            logic [7:0] front_after;
            chunk_after   = rx_tlp_time - apply_time[p];
            front_after   = rx_front_time - apply_time[p];
            applying[p]   = in_flight[p] && flight_taken[p];
            refill_due[p] = applying[p] && (rx_tlp_time_valid ? !chunk_after[7] : !front_after[7]);
        end
    end

    // The beat taken in this cycle is the first that an apply time reaches
    always_comb begin
        fc_apply = 1'b0;
        for (int p = 0; p < POOLS; p++) begin
            fc_apply |= applying[p] && (apply_time[p] == now_time);
        end
    end

    always_ff @(posedge clk) begin
        if (rst || starting) begin
            in_flight    <= '0;
            flight_taken <= '0;
            refill       <= '0;
            refill_soon  <= '0;
        end else begin
            for (int p = 0; p < POOLS; p++) begin
                refill[p]      <= refill_soon[p];
                refill_soon[p] <= refill_due[p];
                in_flight[p]   <= in_flight_now[p] && !refill_soon[p];
                if (refill_due[p]) begin
                    flight_taken[p] <= 1'b0;
                end else if (in_flight_now[p] && !flight_taken[p] && !refill_soon[p] && dllp_loaded && dllp_ready
                             && held_update && (held_pool == 4'(p))) begin
                    flight_taken[p] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < POOLS; p++) begin
            if (!flight_taken[p]) begin
                apply_time[p] <= now_time + 8'(ROUND_TRIP);
            end
        end
    end

    // A pool is loaded only with no UpdateFC in flight, so its credits in flight
    // are not read in the cycle after the load, when they are written.
    always_comb begin
        for (int p = 0; p < POOLS; p++) begin
            in_flight_now[p] = in_flight[p] || settled[p];
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < POOLS; p++) begin
            if (settled[p]) begin
                flight_hdr[p]  <= HD'(offered_hdr);
                flight_data[p] <= offered_data;
            end
        end
    end

    // Each slot takes the refill of its own pool with the set
    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            logic [HD-1:0] hdr;
            logic [DW-1:0] data;
            hdr  = '0;
            data = '0;
            for (int p = 0; p < POOLS; p++) begin
                hdr  |= (in_select[s][p] && refill_due[p]) ? flight_hdr[p] : '0;
                data |= (in_select[s][p] && refill_due[p]) ? flight_data[p] : '0;
            end
            x0_soon_hdr[s]  <= hdr;
            x0_soon_data[s] <= data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            for (int p = 0; p < POOLS; p++) begin
                assert (rt_pool_hdr[p] == (rt_select[p] ? rt_hdr : 3'd0));
            end
            if (rx_tlp_time_valid) begin
                assert (!(8'(now_time - rx_tlp_time) >= 8'd128));
            end
            for (int s = 0; s < SLOTS; s++) begin
                for (int p = 0; p < POOLS; p++) begin
                    if (x1_select[s][p]) begin
                        assert (slot_room_hdr[s] == room_hdr[p]);
                        assert (slot_room_data[s] == room_data[p]);
                    end
                end
            end
            for (int s = 0; s < SLOTS; s++) begin
                if ((x0_soon_hdr[s] != '0) || (x0_soon_data[s] != '0)) begin
                    assert (|(x0_select[s] & refill_soon));
                end
            end
            assert (!((|settled) && load));
            for (int p = 0; p < ALL; p++) begin
                if (started && !pool_update[p]) begin
                    assert (advertised_hdr[p] == config_hdr[p]);
                    assert (advertised_data[p] == config_data[p]);
                end
            end
            assert (!(starting && (|x0_valid)));
        end
    end

    // The records hold every dedicated TLP while the DED_CREDITS headers stay within DED_TLPS
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!record_lost);
        end
    end

endmodule
