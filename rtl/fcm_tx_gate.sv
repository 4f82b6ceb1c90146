// Transmit credit gate: grants up to four candidates a cycle, in order, against the partner's credits.
module fcm_tx_gate #(
    parameter int HDR_SLOTS = 5
) (
    input  logic                      clk,
    input  logic                      rst,
    input  logic                      rst_ports,          // rst without the test bypass

    input  logic [3:0]                tx_cand_valid,
    input  logic [7:0]                tx_cand_vc,
    input  logic [7:0]                tx_cand_type,
    input  logic [35:0]               tx_cand_data,
    output logic [3:0]                tx_grant,

    input  logic                      fc_next_valid,    // decode of the unpacker's U0 register
    input  logic [1:0]                fc_next_kind,
    input  logic [1:0]                fc_next_cls,
    input  logic                      fc_next_shared,
    input  logic [1:0]                fc_next_vc,
    input  logic [7:0]                fc_next_hdr,
    input  logic [11:0]               fc_next_data,
    input  logic                      unpack_fc_valid,  // the unpacker's registered decode
    input  logic [1:0]                unpack_fc_kind,
    input  logic [1:0]                unpack_fc_cls,
    input  logic                      unpack_fc_shared,
    input  logic [1:0]                unpack_fc_vc,
    input  logic [7:0]                unpack_fc_hdr,
    input  logic [11:0]               unpack_fc_data,

    input  logic [HDR_SLOTS-1:0]      rx_tlp_valid,
    input  logic [HDR_SLOTS-1:0][1:0] rx_tlp_vc,

    output logic [3:0]                partner_init1,
    output logic [3:0]                partner_started,  // values of some pool of the VC recorded
    output logic [3:0]                partner_done,
    output logic [3:0]                grant_event,
    output logic [3:0][1:0]           grant_vc
);

    localparam int CANDS    = 4;
    localparam int PATTERNS = 15;     // outcomes of the earlier candidates, 2^i for candidate i
    localparam int MIXED    = 11;     // outcomes with an earlier candidate in the other pool kind
    localparam int POOLS    = 12;
    localparam int CLASSES  = 3;
    localparam int HW       = 8;      // header counter width
    localparam int DW       = 12;     // data counter width
    localparam int NW       = 11;     // data demand of up to four candidates, 4 x 511

    function automatic int first_pattern(input int cand);
        return (1 << cand) - 1;
    endfunction

    // Register index of outcome q of a candidate among the outcomes in which an
    // earlier candidate is dedicated (q - 1) or shared (q)
    function automatic int mixed_pattern(input int cand, input int outcome);
        return (1 << cand) - 1 - cand + outcome;
    endfunction

    // CARRY-SAVE ARITHMETIC
    typedef struct packed {
        logic [DW-1:0] sum;
        logic [DW-1:0] carry;
    } redundant_t;

    function automatic redundant_t compress(input logic [DW-1:0] a, input logic [DW-1:0] b, input logic [DW-1:0] c,
                                            input logic carry_in);
        redundant_t result;
        logic [DW-1:0] majority;
        majority     = (a & b) | (a & c) | (b & c);
        result.sum   = a ^ b ^ c;
        result.carry = {majority[DW-2:0], carry_in};
        return result;
    endfunction

    // Sum with a parallel-prefix carry (Kogge-Stone). Synthesis maps + to a
    // ripple carry, which is too slow for the loop and the counter update.
    function automatic logic [DW-1:0] prefix_add(input logic [DW-1:0] a, input logic [DW-1:0] b);
        logic [DW-1:0] half;
        logic [DW-1:0] carry_generate;
        logic [DW-1:0] carry_propagate;
        half            = a ^ b;
        carry_generate  = a & b;
        carry_propagate = half;
        for (int distance = 1; distance < DW; distance = distance * 2) begin
            for (int i = DW - 1; i >= distance; i--) begin
                carry_generate[i]  = carry_generate[i] || (carry_propagate[i] && carry_generate[i - distance]);
                carry_propagate[i] = carry_propagate[i] && carry_propagate[i - distance];
            end
        end
        return half ^ {carry_generate[DW-2:0], 1'b0};
    endfunction

    // C0 CANDIDATE REGISTER
    // The pool decode of each candidate is made from the ports and registered
    // with it, so that C1 starts from one-hot selects.
    logic [CANDS-1:0][1:0]           cand_vc;
    logic [CANDS-1:0][1:0]           cand_cls;
    logic [CANDS-1:0][POOLS-1:0]     cand_ded_select;
    logic [CANDS-1:0][CLASSES-1:0]   cand_shared_select;
    logic [CANDS-1:0][CANDS-1:0]     cand_same_pool;
    logic [CANDS-1:0][CANDS-1:0]     cand_same_class;

    always_comb begin
        cand_vc  = tx_cand_vc;
        cand_cls = tx_cand_type;
        for (int i = 0; i < CANDS; i++) begin
            for (int p = 0; p < POOLS; p++) begin
                cand_ded_select[i][p] = (cand_vc[i] == 2'(p / 3)) && (cand_cls[i] == 2'(p % 3));
            end
            for (int c = 0; c < CLASSES; c++) begin
                cand_shared_select[i][c] = cand_cls[i] == 2'(c);
            end
            for (int j = 0; j < CANDS; j++) begin
                cand_same_class[i][j] = (j < i) && (cand_cls[j] == cand_cls[i]);
                cand_same_pool[i][j]  = cand_same_class[i][j] && (cand_vc[j] == cand_vc[i]);
            end
        end
    end

    logic [CANDS-1:0]                c0_valid;
    logic [CANDS-1:0][1:0]           c0_vc;
    logic [CANDS-1:0][1:0]           c0_cls;
    logic [CANDS-1:0][8:0]           c0_data;
    logic [CANDS-1:0][POOLS-1:0]     c0_ded_select;
    logic [CANDS-1:0][CLASSES-1:0]   c0_shared_select;
    logic [CANDS-1:0][CANDS-1:0]     c0_same_pool;    // [i][j]: j is earlier and in the dedicated pool of i
    logic [CANDS-1:0][CANDS-1:0]     c0_same_class;

    always_ff @(posedge clk) begin
        if (rst) begin
            c0_valid <= '0;
        end else begin
            c0_valid <= tx_cand_valid;
        end
    end

    always_ff @(posedge clk) begin
        c0_vc            <= cand_vc;
        c0_cls           <= cand_cls;
        c0_data          <= tx_cand_data;
        c0_ded_select    <= cand_ded_select;
        c0_shared_select <= cand_shared_select;
        c0_same_pool     <= cand_same_pool;
        c0_same_class    <= cand_same_class;
    end

    // C1 POOL DECODE
    logic [CANDS-1:0]                c0_prefix;

    always_comb begin
        logic valid_so_far;
        valid_so_far = 1'b1;
        for (int i = 0; i < CANDS; i++) begin
            valid_so_far = valid_so_far && c0_valid[i];
            c0_prefix[i] = valid_so_far;
        end
    end

    // POOL STATE
    // Each pool keeps the partner's limit and the room left under it, the
    // limit less the credits consumed since the pool was initialised.
    logic [POOLS-1:0][HW-1:0]        ded_limit_hdr;
    logic [POOLS-1:0][DW-1:0]        ded_limit_data;
    logic [POOLS-1:0][HW-1:0]        ded_room_hdr;
    logic [POOLS-1:0][DW-1:0]        ded_room_data;
    logic [POOLS-1:0]                ded_infinite_hdr;
    logic [POOLS-1:0]                ded_infinite_data;
    logic [POOLS-1:0]                ded_known;

    logic [CLASSES-1:0][HW-1:0]      shared_limit_hdr;
    logic [CLASSES-1:0][DW-1:0]      shared_limit_data;
    logic [CLASSES-1:0][HW-1:0]      shared_room_hdr;
    logic [CLASSES-1:0][DW-1:0]      shared_room_data;
    logic [CLASSES-1:0]              shared_infinite_hdr;
    logic [CLASSES-1:0]              shared_infinite_data;
    logic [CLASSES-1:0]              shared_known;

    logic [CANDS-1:0][1:0]           c1_vc;            // the set in C1
    logic [CANDS-1:0][1:0]           c1_cls;

    // RECEIVED FC DLLP
    // The gate registers its own copy of the unpacker's DLLP decode, so that the
    // DLLP fields fan out inside the gate and not across from the unpacker.
    logic                   fc_valid;
    logic [1:0]             fc_kind;
    logic [1:0]             fc_cls;
    logic                   fc_shared;
    logic [1:0]             fc_vc;
    logic [7:0]             fc_hdr;
    logic [11:0]            fc_data;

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

    logic                   fc_init;
    logic                   fc_update;
    logic [POOLS-1:0]       fc_ded_hit;
    logic [CLASSES-1:0]     fc_shared_hit;

    assign fc_init   = fc_valid && (fc_kind != 2'd3);
    assign fc_update = fc_valid && (fc_kind == 2'd3);

    always_comb begin
        for (int p = 0; p < POOLS; p++) begin
            fc_ded_hit[p] = !fc_shared && (fc_vc == 2'(p / 3)) && (fc_cls == 2'(p % 3));
        end
        for (int c = 0; c < CLASSES; c++) begin
            fc_shared_hit[c] = fc_shared && (fc_cls == 2'(c));
        end
    end

    // LIMITS IN EFFECT THIS CYCLE
    // The first InitFC1 or InitFC2 of a pool is recorded, as PCIe does in
    // FC_INIT1, and UpdateFC sets the limit of a finite kind. Either takes effect for the set in C2 in the same cycle.
    logic [POOLS-1:0]           ded_init_load;
    logic [POOLS-1:0]           ded_hdr_load;
    logic [POOLS-1:0]           ded_data_load;
    logic [POOLS-1:0]           ded_infinite_hdr_now;
    logic [POOLS-1:0]           ded_infinite_data_now;
    logic [POOLS-1:0]           ded_known_now;
    logic [POOLS-1:0][HW-1:0]   ded_limit_hdr_now;
    logic [POOLS-1:0][DW-1:0]   ded_limit_data_now;

    logic [CLASSES-1:0]         shared_init_load;
    logic [CLASSES-1:0]         shared_hdr_load;
    logic [CLASSES-1:0]         shared_data_load;
    logic [CLASSES-1:0]         shared_infinite_hdr_now;
    logic [CLASSES-1:0]         shared_infinite_data_now;
    logic [CLASSES-1:0]         shared_known_now;
    logic [CLASSES-1:0][HW-1:0] shared_limit_hdr_now;
    logic [CLASSES-1:0][DW-1:0] shared_limit_data_now;

    always_comb begin
        for (int p = 0; p < POOLS; p++) begin
            ded_init_load[p]         = fc_init && fc_ded_hit[p] && !ded_known[p];
            ded_hdr_load[p]          = ded_init_load[p] || (fc_update && fc_ded_hit[p] && !ded_infinite_hdr[p]);
            ded_data_load[p]         = ded_init_load[p] || (fc_update && fc_ded_hit[p] && !ded_infinite_data[p]);
            ded_infinite_hdr_now[p]  = ded_init_load[p] ? (fc_hdr == '0) : ded_infinite_hdr[p];
            ded_infinite_data_now[p] = ded_init_load[p] ? (fc_data == '0) : ded_infinite_data[p];
            ded_known_now[p]         = ded_known[p] || ded_init_load[p];
            ded_limit_hdr_now[p]     = ded_hdr_load[p] ? fc_hdr : ded_limit_hdr[p];
            ded_limit_data_now[p]    = ded_data_load[p] ? fc_data : ded_limit_data[p];
        end
        for (int c = 0; c < CLASSES; c++) begin
            shared_init_load[c]         = fc_init && fc_shared_hit[c] && !shared_known[c];
            shared_hdr_load[c]          = shared_init_load[c] || (fc_update && fc_shared_hit[c] && !shared_infinite_hdr[c]);
            shared_data_load[c]         = shared_init_load[c] || (fc_update && fc_shared_hit[c] && !shared_infinite_data[c]);
            shared_infinite_hdr_now[c]  = shared_init_load[c] ? (fc_hdr == '0) : shared_infinite_hdr[c];
            shared_infinite_data_now[c] = shared_init_load[c] ? (fc_data == '0) : shared_infinite_data[c];
            shared_known_now[c]         = shared_known[c] || shared_init_load[c];
            shared_limit_hdr_now[c]     = shared_hdr_load[c] ? fc_hdr : shared_limit_hdr[c];
            shared_limit_data_now[c]    = shared_data_load[c] ? fc_data : shared_limit_data[c];
        end
    end

    // C1 DLLP OF THE NEXT CYCLE
    // The unpacker's decode ahead of its register is the DLLP that the set in
    // C1 meets in C2. Its loads are found here against the pools as they stand
    // after this cycle's DLLP, and the change of limit that it brings is
    // registered, so that C2 adds it to a room as one more operand.
    logic                        fc_next_init;
    logic                        fc_next_update;
    logic [POOLS-1:0]            next_ded_hit;
    logic [CLASSES-1:0]          next_shared_hit;
    logic [POOLS-1:0]            next_ded_init;
    logic [CLASSES-1:0]          next_shared_init;
    logic [POOLS-1:0]            next_ded_hdr_load;
    logic [POOLS-1:0]            next_ded_data_load;
    logic [CLASSES-1:0]          next_shared_hdr_load;
    logic [CLASSES-1:0]          next_shared_data_load;
    logic [POOLS-1:0]            next_ded_infinite_hdr;   // flags that the set in C1 meets in C2
    logic [POOLS-1:0]            next_ded_infinite_data;
    logic [CLASSES-1:0]          next_shared_infinite_hdr;
    logic [CLASSES-1:0]          next_shared_infinite_data;
    logic [HW-1:0]               next_limit_hdr;          // registered limit of the DLLP's pool
    logic [DW-1:0]               next_limit_data;
    logic                        next_same_hdr;           // this cycle's DLLP loads that limit
    logic                        next_same_data;

    assign next_same_hdr  = |{ded_hdr_load & next_ded_hit, shared_hdr_load & next_shared_hit};
    assign next_same_data = |{ded_data_load & next_ded_hit, shared_data_load & next_shared_hit};
    assign fc_next_init   = fc_next_valid && (fc_next_kind != 2'd3);
    assign fc_next_update = fc_next_valid && (fc_next_kind == 2'd3);

    always_comb begin
        next_limit_hdr  = '0;
        next_limit_data = '0;
        for (int p = 0; p < POOLS; p++) begin
            next_ded_hit[p]           = !fc_next_shared && (fc_next_vc == 2'(p / 3)) && (fc_next_cls == 2'(p % 3));
            next_ded_init[p]          = fc_next_init && next_ded_hit[p] && !ded_known_now[p];
            next_ded_hdr_load[p]      = next_ded_init[p] || (fc_next_update && next_ded_hit[p] && !ded_infinite_hdr_now[p]);
            next_ded_data_load[p]     = next_ded_init[p] || (fc_next_update && next_ded_hit[p] && !ded_infinite_data_now[p]);
            next_ded_infinite_hdr[p]  = next_ded_init[p] ? (fc_next_hdr == '0) : ded_infinite_hdr_now[p];
            next_ded_infinite_data[p] = next_ded_init[p] ? (fc_next_data == '0) : ded_infinite_data_now[p];
            next_limit_hdr           |= next_ded_hit[p] ? ded_limit_hdr[p] : '0;
            next_limit_data          |= next_ded_hit[p] ? ded_limit_data[p] : '0;
        end
        for (int c = 0; c < CLASSES; c++) begin
            next_shared_hit[c]           = fc_next_shared && (fc_next_cls == 2'(c));
            next_shared_init[c]          = fc_next_init && next_shared_hit[c] && !shared_known_now[c];
            next_shared_hdr_load[c]      = next_shared_init[c]
                                           || (fc_next_update && next_shared_hit[c] && !shared_infinite_hdr_now[c]);
            next_shared_data_load[c]     = next_shared_init[c]
                                           || (fc_next_update && next_shared_hit[c] && !shared_infinite_data_now[c]);
            next_shared_infinite_hdr[c]  = next_shared_init[c] ? (fc_next_hdr == '0) : shared_infinite_hdr_now[c];
            next_shared_infinite_data[c] = next_shared_init[c] ? (fc_next_data == '0) : shared_infinite_data_now[c];
            next_limit_hdr              |= next_shared_hit[c] ? shared_limit_hdr[c] : '0;
            next_limit_data             |= next_shared_hit[c] ? shared_limit_data[c] : '0;
        end
    end

    logic [HW-1:0] fc_delta_hdr;    // limit of this cycle's DLLP less the limit that it replaces
    logic [DW-1:0] fc_delta_data;

    always_ff @(posedge clk) begin
        fc_delta_hdr  <= fc_next_hdr - (next_same_hdr ? fc_hdr : next_limit_hdr);
        fc_delta_data <= fc_next_data - (next_same_data ? fc_data : next_limit_data);
    end

    // C1 DEMAND FOR EVERY OUTCOME OF THE EARLIER CANDIDATES
    // Pattern bit j set means candidate j went to dedicated credits. Header
    // demands are kept as the count of earlier candidates in the same pool.
    logic [PATTERNS-1:0][NW-1:0] c0_ded_need;
    logic [PATTERNS-1:0][NW-1:0] c0_shared_need;
    logic [PATTERNS-1:0][1:0]    c0_ded_count;
    logic [PATTERNS-1:0][1:0]    c0_shared_count;

    always_comb begin
        for (int i = 0; i < CANDS; i++) begin
            c0_ded_need[first_pattern(i)]     = NW'(c0_data[i]);
            c0_shared_need[first_pattern(i)]  = NW'(c0_data[i]);
            c0_ded_count[first_pattern(i)]    = 2'd0;
            c0_shared_count[first_pattern(i)] = 2'd0;
            for (int j = 0; j < i; j++) begin
                for (int q = 0; q < (1 << j); q++) begin
                    // with candidate j dedicated
                    c0_ded_need[first_pattern(i) + (1 << j) + q]     = c0_ded_need[first_pattern(i) + q]
                                                                       + (c0_same_pool[i][j] ? NW'(c0_data[j]) : NW'(0));
                    c0_ded_count[first_pattern(i) + (1 << j) + q]    = c0_ded_count[first_pattern(i) + q]
                                                                       + 2'(c0_same_pool[i][j]);
                    c0_shared_need[first_pattern(i) + (1 << j) + q]  = c0_shared_need[first_pattern(i) + q];
                    c0_shared_count[first_pattern(i) + (1 << j) + q] = c0_shared_count[first_pattern(i) + q];

                    // with candidate j shared
                    c0_shared_need[first_pattern(i) + q]  = c0_shared_need[first_pattern(i) + q]
                                                            + (c0_same_class[i][j] ? NW'(c0_data[j]) : NW'(0));
                    c0_shared_count[first_pattern(i) + q] = c0_shared_count[first_pattern(i) + q]
                                                            + 2'(c0_same_class[i][j]);
                end
            end
        end
    end

    // C1 REGISTER
    // The infinite flags and DLLP loads are those that the set meets in C2.
    logic [CANDS-1:0]                c1_valid;
    logic [CANDS-1:0]                c1_grantable;
    logic [CANDS-1:0][HW-1:0]        c1_ded_room_hdr;  // pool rooms as the pool registers hold them in C2
    logic [CANDS-1:0][DW-1:0]        c1_ded_room_data;
    logic [CANDS-1:0][HW-1:0]        c1_shared_room_hdr;
    logic [CANDS-1:0][DW-1:0]        c1_shared_room_data;
    logic [CANDS-1:0][CANDS-1:0]     c1_same_pool;
    logic [CANDS-1:0][CANDS-1:0]     c1_same_class;
    logic [CANDS-1:0][8:0]           c1_data;
    logic [MIXED-1:0][NW-1:0]        c1_ded_need;      // without the outcome of no earlier dedicated candidate
    logic [MIXED-1:0][NW-1:0]        c1_shared_need;   // without the outcome of no earlier shared candidate
    logic [MIXED-1:0][1:0]           c1_ded_count;
    logic [MIXED-1:0][1:0]           c1_shared_count;
    logic [CANDS-1:0]                c1_ded_infinite_hdr;
    logic [CANDS-1:0]                c1_ded_infinite_data;
    logic [CANDS-1:0]                c1_shared_infinite_hdr;
    logic [CANDS-1:0]                c1_shared_infinite_data;
    logic [CANDS-1:0]                c1_ded_hdr_load;  // the DLLP in C2 loads the candidate's pool
    logic [CANDS-1:0]                c1_ded_data_load;
    logic [CANDS-1:0]                c1_shared_hdr_load;
    logic [CANDS-1:0]                c1_shared_data_load;

    always_ff @(posedge clk) begin
        if (rst) begin
            c1_valid <= '0;
        end else begin
            c1_valid <= c0_prefix;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < CANDS; i++) begin
            c1_grantable[i]            <= c0_cls[i] != 2'd3;
            c1_data[i]                 <= c0_data[i];
            c1_ded_infinite_hdr[i]     <= |(c0_ded_select[i] & next_ded_infinite_hdr);
            c1_ded_infinite_data[i]    <= |(c0_ded_select[i] & next_ded_infinite_data);
            c1_shared_infinite_hdr[i]  <= |(c0_shared_select[i] & next_shared_infinite_hdr);
            c1_shared_infinite_data[i] <= |(c0_shared_select[i] & next_shared_infinite_data);
            c1_ded_hdr_load[i]         <= |(c0_ded_select[i] & next_ded_hdr_load);
            c1_ded_data_load[i]        <= |(c0_ded_select[i] & next_ded_data_load);
            c1_shared_hdr_load[i]      <= |(c0_shared_select[i] & next_shared_hdr_load);
            c1_shared_data_load[i]     <= |(c0_shared_select[i] & next_shared_data_load);
        end
        c1_vc            <= c0_vc;
        c1_cls           <= c0_cls;
        c1_same_pool     <= c0_same_pool;
        c1_same_class    <= c0_same_class;
        for (int i = 1; i < CANDS; i++) begin
            for (int q = 0; q < (1 << i) - 1; q++) begin
                c1_ded_need[mixed_pattern(i, q)]     <= c0_ded_need[first_pattern(i) + q + 1];
                c1_ded_count[mixed_pattern(i, q)]    <= c0_ded_count[first_pattern(i) + q + 1];
                c1_shared_need[mixed_pattern(i, q)]  <= c0_shared_need[first_pattern(i) + q];
                c1_shared_count[mixed_pattern(i, q)] <= c0_shared_count[first_pattern(i) + q];
            end
        end
    end

    // C2 ROOM OF EACH CANDIDATE'S POOLS
    // A pool that the last set charged takes its room from that set's
    // candidate register, and the pool registers take it a cycle later. The
    // write to 15 pools is then outside the loop. Any other pool's room was
    // selected in C1. The DLLP of this cycle adds its change of limit to the
    // pools that it loads.
    logic [CANDS-1:0][HW-1:0]        last_room_hdr;        // room after each candidate of the last set
    logic [CANDS-1:0][DW-1:0]        last_room_data;
    logic [CANDS-1:0][CANDS-1:0]     ded_forward;          // [i][k]: candidate k of the last set left the room of the dedicated pool of i
    logic [CANDS-1:0][CANDS-1:0]     shared_forward;
    logic [CANDS-1:0][HW-1:0]        cand_ded_room_hdr;    // without the DLLP
    logic [CANDS-1:0][DW-1:0]        cand_ded_room_data;   // without the DLLP
    logic [CANDS-1:0][DW-1:0]        cand_ded_delta;
    logic [CANDS-1:0][HW-1:0]        cand_shared_room_hdr;
    logic [CANDS-1:0][DW-1:0]        cand_shared_room_data;
    logic [CANDS-1:0][DW-1:0]        cand_shared_delta;

    always_comb begin
        for (int i = 0; i < CANDS; i++) begin
            logic [HW-1:0]    ded_hdr;
            logic [HW-1:0]    shared_hdr;

            ded_hdr                  = '0;
            shared_hdr               = '0;
            cand_ded_room_data[i]    = '0;
            cand_shared_room_data[i] = '0;
            for (int k = 0; k < CANDS; k++) begin
                ded_hdr                  |= ded_forward[i][k] ? last_room_hdr[k] : '0;
                cand_ded_room_data[i]    |= ded_forward[i][k] ? last_room_data[k] : '0;
                shared_hdr               |= shared_forward[i][k] ? last_room_hdr[k] : '0;
                cand_shared_room_data[i] |= shared_forward[i][k] ? last_room_data[k] : '0;
            end
            ded_hdr                  |= (ded_forward[i] == '0) ? c1_ded_room_hdr[i] : '0;
            cand_ded_room_data[i]    |= (ded_forward[i] == '0) ? c1_ded_room_data[i] : '0;
            shared_hdr               |= (shared_forward[i] == '0) ? c1_shared_room_hdr[i] : '0;
            cand_shared_room_data[i] |= (shared_forward[i] == '0) ? c1_shared_room_data[i] : '0;

            cand_ded_room_hdr[i]    = ded_hdr;
            cand_shared_room_hdr[i] = shared_hdr;
            cand_ded_delta[i]       = c1_ded_data_load[i] ? fc_delta_data : '0;
            cand_shared_delta[i]    = c1_shared_data_load[i] ? fc_delta_data : '0;
        end
    end

    // C2 COMPARES, EVERY OUTCOME
    // Admitted when (limit - consumed - need) mod 2^width is below 2^(width-1).
    // Each data sum is kept whole, because it is also the room that the pool
    // keeps when the outcome is the one taken. A header demand is one credit for
    // the candidate and one for each earlier candidate in the same pool, so the
    // header test of every outcome is a small constant against one sum of the
    // room and the DLLP's change of limit.
    logic [PATTERNS-1:0]                  ded_fits;
    logic [PATTERNS-1:0]                  shared_fits;
    logic [PATTERNS-1:0][1:0]             ded_count;        // earlier headers in the pool for each outcome
    logic [PATTERNS-1:0][1:0]             shared_count;
    logic [CANDS-1:0][HW-1:0]             ded_hdr_room;     // with the DLLP, before the candidate
    logic [CANDS-1:0][HW-1:0]             shared_hdr_room;
    logic [CANDS-1:0][CANDS-1:0]          ded_hdr_fits;     // [i][n]: with n earlier headers in the pool
    logic [CANDS-1:0][CANDS-1:0]          shared_hdr_fits;
    logic [PATTERNS-1:0][DW-1:0]          ded_left;
    logic [PATTERNS-1:0][DW-1:0]          shared_left;

    always_comb begin
        for (int i = 0; i < CANDS; i++) begin
            ded_hdr_room[i]    = HW'(prefix_add(DW'(cand_ded_room_hdr[i]), DW'(c1_ded_hdr_load[i] ? fc_delta_hdr : '0)));
            shared_hdr_room[i] = HW'(prefix_add(DW'(cand_shared_room_hdr[i]), DW'(c1_shared_hdr_load[i] ? fc_delta_hdr : '0)));
            for (int n = 0; n < CANDS; n++) begin
                logic [HW-1:0] ded_hdr_left;
                logic [HW-1:0] shared_hdr_left;
                ded_hdr_left          = ded_hdr_room[i] - HW'(n + 1);
                shared_hdr_left       = shared_hdr_room[i] - HW'(n + 1);
                ded_hdr_fits[i][n]    = !ded_hdr_left[HW-1];
                shared_hdr_fits[i][n] = !shared_hdr_left[HW-1];
            end
        end
    end

    // With no earlier candidate in a pool kind, the demand there is the
    // candidate's own, which c1_data holds. The demand enters the sum inverted
    // with a carry in, so that the loop subtracts it.
    always_comb begin
        for (int i = 0; i < CANDS; i++) begin
            for (int q = 0; q < (1 << i); q++) begin
                int            pattern;
                logic [NW-1:0] ded_need;
                logic [NW-1:0] shared_need;
                redundant_t    ded_rows;
                redundant_t    shared_rows;
                pattern = first_pattern(i) + q;
                if (q == 0) begin
                    ded_need           = NW'(c1_data[i]);
                    ded_count[pattern] = 2'd0;
                end else begin
                    ded_need           = c1_ded_need[mixed_pattern(i, q - 1)];
                    ded_count[pattern] = c1_ded_count[mixed_pattern(i, q - 1)];
                end
                if (q == (1 << i) - 1) begin
                    shared_need           = NW'(c1_data[i]);
                    shared_count[pattern] = 2'd0;
                end else begin
                    shared_need           = c1_shared_need[mixed_pattern(i, q)];
                    shared_count[pattern] = c1_shared_count[mixed_pattern(i, q)];
                end

                ded_rows             = compress(cand_ded_room_data[i], cand_ded_delta[i], ~DW'(ded_need), 1'b1);
                shared_rows          = compress(cand_shared_room_data[i], cand_shared_delta[i], ~DW'(shared_need), 1'b1);
                ded_left[pattern]    = prefix_add(ded_rows.sum, ded_rows.carry);
                shared_left[pattern] = prefix_add(shared_rows.sum, shared_rows.carry);

                ded_fits[pattern] =
                    (c1_ded_infinite_hdr[i] || ded_hdr_fits[i][ded_count[pattern]])
                    && (c1_ded_infinite_data[i] || !ded_left[pattern][DW-1]);

                shared_fits[pattern] =
                    (c1_shared_infinite_hdr[i] || shared_hdr_fits[i][shared_count[pattern]])
                    && (c1_shared_infinite_data[i] || !shared_left[pattern][DW-1]);
            end
        end
    end

    // C2 INIT STATE AND REFUSAL WINDOW
    logic [3:0]       rx_tlp_hit;
    logic [3:0]       fc_done_hit;
    logic [3:0]       partner_done_next;
    logic [2:0]       refusal_history;
    logic             window_closed;

    always_comb begin
        rx_tlp_hit = '0;
        for (int s = 0; s < HDR_SLOTS; s++) begin
            rx_tlp_hit[rx_tlp_vc[s]] |= rx_tlp_valid[s];
        end
        for (int v = 0; v < 4; v++) begin
            partner_init1[v]     = &ded_known[3*v +: 3];
            partner_started[v]   = |ded_known[3*v +: 3];
            fc_done_hit[v]       = fc_valid && fc_kind[1] && !fc_shared && (fc_vc == 2'(v));
            partner_done_next[v] = partner_done[v] || (partner_init1[v] && (fc_done_hit[v] || rx_tlp_hit[v]));
        end
    end

    assign window_closed = |refusal_history;

    // C2 GRANT SELECT
    // The in-order chain of credit checks and the partner's initialisation of
    // each candidate's VC are two separate prefix ANDs, joined at the last gate,
    // because the received TLPs that can complete the initialisation come from
    // the allocator late in the cycle.
    logic [CANDS-1:0] grant;
    logic [CANDS-1:0] dedicated;
    logic             refused;

    always_comb begin
        logic       fits_so_far;
        logic       ready_so_far;
        logic [3:0] pattern_so_far;
        fits_so_far    = !window_closed;
        ready_so_far   = 1'b1;
        pattern_so_far = '0;
        for (int i = 0; i < CANDS; i++) begin
            dedicated[i]      = ded_fits[first_pattern(i) + int'(pattern_so_far[2:0])];
            fits_so_far       = fits_so_far
                                && c1_valid[i]
                                && c1_grantable[i]
                                && (dedicated[i] || shared_fits[first_pattern(i) + int'(pattern_so_far[2:0])]);
            ready_so_far      = ready_so_far && partner_done_next[c1_vc[i]];
            grant[i]          = fits_so_far && ready_so_far;
            pattern_so_far[i] = dedicated[i];
        end
        refused = !window_closed && |(c1_valid & ~grant);
    end

    // C2 ROOM AFTER EACH GRANTED CANDIDATE
    // The outcome taken selects the data sum that the compare used, and the
    // header room before the candidate with the count of earlier headers, which
    // are subtracted a cycle later. The last candidate charged to a pool writes it.
    logic [CANDS-1:0][HW-1:0] cand_hdr_room;
    logic [CANDS-1:0][1:0]    cand_hdr_count;
    logic [CANDS-1:0][DW-1:0] cand_room_data;
    logic [CANDS-1:0]         last_charge;

    always_comb begin
        for (int i = 0; i < CANDS; i++) begin
            logic [(1 << (CANDS - 1)) - 1:0][DW-1:0] ded_data;
            logic [(1 << (CANDS - 1)) - 1:0][DW-1:0] shared_data;
            logic [(1 << (CANDS - 1)) - 1:0][1:0]    ded_counts;
            logic [(1 << (CANDS - 1)) - 1:0][1:0]    shared_counts;
            ded_data      = '0;
            shared_data   = '0;
            ded_counts    = '0;
            shared_counts = '0;
            for (int q = 0; q < (1 << i); q++) begin
                ded_data[q]      = ded_left[first_pattern(i) + q];
                shared_data[q]   = shared_left[first_pattern(i) + q];
                ded_counts[q]    = ded_count[first_pattern(i) + q];
                shared_counts[q] = shared_count[first_pattern(i) + q];
            end

            // Select by the earlier choices oldest first, so that the latest
            // choice enters at the last level
            for (int j = 0; j < i; j++) begin
                for (int q = 0; q < (1 << i); q += 2 << j) begin
                    ded_data[q]      = dedicated[j] ? ded_data[q + (1 << j)] : ded_data[q];
                    shared_data[q]   = dedicated[j] ? shared_data[q + (1 << j)] : shared_data[q];
                    ded_counts[q]    = dedicated[j] ? ded_counts[q + (1 << j)] : ded_counts[q];
                    shared_counts[q] = dedicated[j] ? shared_counts[q + (1 << j)] : shared_counts[q];
                end
            end
            cand_room_data[i] = dedicated[i] ? ded_data[0] : shared_data[0];
            cand_hdr_count[i] = dedicated[i] ? ded_counts[0] : shared_counts[0];
            cand_hdr_room[i]  = dedicated[i] ? ded_hdr_room[i] : shared_hdr_room[i];

            last_charge[i] = 1'b1;
            for (int k = i + 1; k < CANDS; k++) begin
                if (grant[k] && ((dedicated[k] && dedicated[i] && c1_same_pool[k][i])
                                 || (!dedicated[k] && !dedicated[i] && c1_same_class[k][i]))) begin
                    last_charge[i] = 1'b0;
                end
            end
        end
    end

    // The pool match between the set in C1 and this set is formed early in
    // the cycle, so that the charge bits only meet it at the registers.
    logic [CANDS-1:0]            last_ded_write;       // it was the last charge to its dedicated pool
    logic [CANDS-1:0]            last_shared_write;
    logic [CANDS-1:0][CANDS-1:0] next_ded_pair;        // [i][k]: candidate i in C1 uses the dedicated pool of k
    logic [CANDS-1:0][CANDS-1:0] next_shared_pair;

    always_comb begin
        for (int i = 0; i < CANDS; i++) begin
            for (int k = 0; k < CANDS; k++) begin
                next_shared_pair[i][k] = (c0_cls[i] == c1_cls[k]) && (c0_cls[i] != 2'd3);
                next_ded_pair[i][k]    = next_shared_pair[i][k] && (c0_vc[i] == c1_vc[k]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            last_ded_write    <= '0;
            last_shared_write <= '0;
            ded_forward       <= '0;
            shared_forward    <= '0;
        end else begin
            for (int k = 0; k < CANDS; k++) begin
                last_ded_write[k]    <= grant[k] && dedicated[k] && last_charge[k];
                last_shared_write[k] <= grant[k] && !dedicated[k] && last_charge[k];
                for (int i = 0; i < CANDS; i++) begin
                    ded_forward[i][k]    <= grant[k] && dedicated[k] && last_charge[k] && next_ded_pair[i][k];
                    shared_forward[i][k] <= grant[k] && !dedicated[k] && last_charge[k] && next_shared_pair[i][k];
                end
            end
        end
    end

    logic [CANDS-1:0][1:0] c2_vc;     // the last set
    logic [CANDS-1:0][1:0] c2_cls;

    logic [CANDS-1:0][HW-1:0] last_hdr_room;      // header room before each candidate of the last set
    logic [CANDS-1:0][1:0]    last_hdr_count;     // earlier headers in its pool

    always_ff @(posedge clk) begin
        last_hdr_room  <= cand_hdr_room;
        last_hdr_count <= cand_hdr_count;
        last_room_data <= cand_room_data;
        c2_vc          <= c1_vc;
        c2_cls         <= c1_cls;
    end

    always_comb begin
        for (int k = 0; k < CANDS; k++) begin
            last_room_hdr[k] = last_hdr_room[k] - HW'(last_hdr_count[k]) - HW'(1);
        end
    end

    // POOL ROOM UPDATE
    // Each pool takes the room that the last set left in it, and the pool that
    // this cycle's DLLP loads without a charge adds the change of limit.
    logic [POOLS-1:0][HW-1:0]   ded_room_hdr_now;
    logic [POOLS-1:0][DW-1:0]   ded_room_data_now;
    logic [CLASSES-1:0][HW-1:0] shared_room_hdr_now;
    logic [CLASSES-1:0][DW-1:0] shared_room_data_now;
    logic [HW-1:0]              dllp_room_hdr;
    logic [DW-1:0]              dllp_room_data;
    logic                       dllp_written;

    // At most one candidate of the last set writes a pool, because only the
    // last charge to it writes, so the writes merge as an AND-OR.
    always_comb begin
        for (int p = 0; p < POOLS; p++) begin
            logic          written;
            logic [HW-1:0] hdr;
            logic [DW-1:0] data;
            written = 1'b0;
            hdr     = '0;
            data    = '0;
            for (int k = 0; k < CANDS; k++) begin
                logic write;
                write   = last_ded_write[k] && (c2_vc[k] == 2'(p / 3)) && (c2_cls[k] == 2'(p % 3));
                written = written || write;
                hdr    |= write ? last_room_hdr[k] : '0;
                data   |= write ? last_room_data[k] : '0;
            end
            ded_room_hdr_now[p]  = written ? hdr : ded_room_hdr[p];
            ded_room_data_now[p] = written ? data : ded_room_data[p];
        end
        for (int c = 0; c < CLASSES; c++) begin
            logic          written;
            logic [HW-1:0] hdr;
            logic [DW-1:0] data;
            written = 1'b0;
            hdr     = '0;
            data    = '0;
            for (int k = 0; k < CANDS; k++) begin
                logic write;
                write   = last_shared_write[k] && (c2_cls[k] == 2'(c));
                written = written || write;
                hdr    |= write ? last_room_hdr[k] : '0;
                data   |= write ? last_room_data[k] : '0;
            end
            shared_room_hdr_now[c]  = written ? hdr : shared_room_hdr[c];
            shared_room_data_now[c] = written ? data : shared_room_data[c];
        end
    end

    always_comb begin
        dllp_room_hdr  = '0;
        dllp_room_data = '0;
        dllp_written   = 1'b0;
        for (int k = 0; k < CANDS; k++) begin
            logic write;
            write = (c2_cls[k] == fc_cls) && (fc_shared ? last_shared_write[k] : (last_ded_write[k] && (c2_vc[k] == fc_vc)));
            dllp_written    = dllp_written || write;
            dllp_room_hdr  |= write ? last_room_hdr[k] : '0;
            dllp_room_data |= write ? last_room_data[k] : '0;
        end
        for (int p = 0; p < POOLS; p++) begin
            dllp_room_hdr  |= (fc_ded_hit[p] && !dllp_written) ? ded_room_hdr[p] : '0;
            dllp_room_data |= (fc_ded_hit[p] && !dllp_written) ? ded_room_data[p] : '0;
        end
        for (int c = 0; c < CLASSES; c++) begin
            dllp_room_hdr  |= (fc_shared_hit[c] && !dllp_written) ? shared_room_hdr[c] : '0;
            dllp_room_data |= (fc_shared_hit[c] && !dllp_written) ? shared_room_data[c] : '0;
        end
        dllp_room_hdr  = dllp_room_hdr + fc_delta_hdr;
        dllp_room_data = dllp_room_data + fc_delta_data;
    end

    logic [POOLS-1:0][HW-1:0]   ded_room_hdr_next;
    logic [POOLS-1:0][DW-1:0]   ded_room_data_next;
    logic [CLASSES-1:0][HW-1:0] shared_room_hdr_next;
    logic [CLASSES-1:0][DW-1:0] shared_room_data_next;

    always_comb begin
        for (int p = 0; p < POOLS; p++) begin
            ded_room_hdr_next[p]  = ded_hdr_load[p] ? dllp_room_hdr : ded_room_hdr_now[p];
            ded_room_data_next[p] = ded_data_load[p] ? dllp_room_data : ded_room_data_now[p];
        end
        for (int c = 0; c < CLASSES; c++) begin
            shared_room_hdr_next[c]  = shared_hdr_load[c] ? dllp_room_hdr : shared_room_hdr_now[c];
            shared_room_data_next[c] = shared_data_load[c] ? dllp_room_data : shared_room_data_now[c];
        end
    end

    // C1 ROOM SELECT
    // The set in C1 takes its pool rooms from the values that the pool
    // registers load at this edge, so that C2 starts from flops.
    always_ff @(posedge clk) begin
        for (int i = 0; i < CANDS; i++) begin
            logic [HW-1:0] ded_hdr;
            logic [DW-1:0] ded_data;
            logic [HW-1:0] shared_hdr;
            logic [DW-1:0] shared_data;
            ded_hdr     = '0;
            ded_data    = '0;
            shared_hdr  = '0;
            shared_data = '0;
            for (int p = 0; p < POOLS; p++) begin
                ded_hdr  |= c0_ded_select[i][p] ? ded_room_hdr_next[p] : '0;
                ded_data |= c0_ded_select[i][p] ? ded_room_data_next[p] : '0;
            end
            for (int c = 0; c < CLASSES; c++) begin
                shared_hdr  |= c0_shared_select[i][c] ? shared_room_hdr_next[c] : '0;
                shared_data |= c0_shared_select[i][c] ? shared_room_data_next[c] : '0;
            end
            c1_ded_room_hdr[i]     <= ded_hdr;
            c1_ded_room_data[i]    <= ded_data;
            c1_shared_room_hdr[i]  <= shared_hdr;
            c1_shared_room_data[i] <= shared_data;
        end
    end

    // C2 STATE UPDATE
    always_ff @(posedge clk) begin
        if (rst) begin
            ded_limit_hdr        <= '0;
            ded_limit_data       <= '0;
            ded_room_hdr         <= '0;
            ded_room_data        <= '0;
            ded_infinite_hdr     <= '0;
            ded_infinite_data    <= '0;
            ded_known            <= '0;
            shared_limit_hdr     <= '0;
            shared_limit_data    <= '0;
            shared_room_hdr      <= '0;
            shared_room_data     <= '0;
            shared_infinite_hdr  <= '0;
            shared_infinite_data <= '0;
            shared_known         <= '0;
        end else begin
            ded_limit_hdr        <= ded_limit_hdr_now;
            ded_limit_data       <= ded_limit_data_now;
            ded_room_hdr         <= ded_room_hdr_next;
            ded_room_data        <= ded_room_data_next;
            ded_infinite_hdr     <= ded_infinite_hdr_now;
            ded_infinite_data    <= ded_infinite_data_now;
            ded_known            <= ded_known_now;
            shared_limit_hdr     <= shared_limit_hdr_now;
            shared_limit_data    <= shared_limit_data_now;
            shared_room_hdr      <= shared_room_hdr_next;
            shared_room_data     <= shared_room_data_next;
            shared_infinite_hdr  <= shared_infinite_hdr_now;
            shared_infinite_data <= shared_infinite_data_now;
            shared_known         <= shared_known_now;
        end
    end

    // GRANTS AND STATUS
    logic [CANDS-1:0] grant_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            grant_q         <= '0;
            refusal_history <= '0;
            partner_done    <= '0;
        end else begin
            grant_q         <= grant;
            refusal_history <= {refusal_history[1:0], refused};
            partner_done    <= partner_done_next;
        end
    end

    // Low at the edge that resets the gate as well
    assign tx_grant    = grant_q & {CANDS{!rst_ports}};
    assign grant_vc    = c2_vc;
    assign grant_event = tx_grant;

    // A granted candidate never follows a refused one
    always_comb begin
        assert (((grant >> 1) & ~grant) == '0);
    end

    // The copy of the DLLP decode matches its source, and the loads found in C1
    // are those of the DLLP in C2
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (fc_valid == unpack_fc_valid);
            if (fc_valid) begin
                assert (fc_kind == unpack_fc_kind);
                assert (fc_cls == unpack_fc_cls);
                assert (fc_shared == unpack_fc_shared);
                assert (fc_vc == unpack_fc_vc);
                assert (fc_hdr == unpack_fc_hdr);
                assert (fc_data == unpack_fc_data);
            end
            for (int i = 0; i < CANDS; i++) begin
                logic [POOLS-1:0]   ded_select;
                logic [CLASSES-1:0] shared_select;
                for (int p = 0; p < POOLS; p++) begin
                    ded_select[p] = (c1_vc[i] == 2'(p / 3)) && (c1_cls[i] == 2'(p % 3));
                end
                for (int c = 0; c < CLASSES; c++) begin
                    shared_select[c] = c1_cls[i] == 2'(c);
                end
                if (c1_valid[i]) begin
                    assert (c1_ded_hdr_load[i] == |(ded_select & ded_hdr_load));
                    assert (c1_ded_data_load[i] == |(ded_select & ded_data_load));
                    assert (c1_shared_hdr_load[i] == |(shared_select & shared_hdr_load));
                    assert (c1_shared_data_load[i] == |(shared_select & shared_data_load));
                end
            end
        end
    end

endmodule
