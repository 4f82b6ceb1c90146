// Transmit credit gate: grants up to four candidates a cycle, in order, against the partner's credits.
module fcm_tx_gate #(
    parameter int HDR_SLOTS = 5
) (
    input  logic                      clk,
    input  logic                      rst,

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
    localparam int NW       = 10;     // a negated 9-bit demand, whose bits 11:10 equal bit 9

    function automatic logic [DW-1:0] widen(input logic [NW-1:0] demand);
        return {{(DW - NW){demand[NW-1]}}, demand};
    endfunction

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

    // sum of six operands and a carry, three carry-save levels and one adder
    function automatic logic [DW-1:0] add_six(input logic [5:0][DW-1:0] operand, input logic carry_in);
        redundant_t level1a;
        redundant_t level1b;
        redundant_t level2;
        redundant_t level3;
        level1a = compress(operand[0], operand[1], operand[2], carry_in);
        level1b = compress(operand[3], operand[4], operand[5], 1'b0);
        level2  = compress(level1a.sum, level1a.carry, level1b.sum, 1'b0);
        level3  = compress(level2.sum, level2.carry, level1b.carry, 1'b0);
        return prefix_add(level3.sum, level3.carry);
    endfunction

    // five operands and a carry to two, with the last operand in the last level
    function automatic redundant_t reduce_five(input logic [4:0][DW-1:0] operand, input logic carry_in);
        redundant_t level1;
        redundant_t level2;
        level1 = compress(operand[0], operand[1], operand[2], carry_in);
        level2 = compress(level1.sum, level1.carry, operand[3], 1'b0);
        return compress(level2.sum, level2.carry, operand[4], 1'b0);
    endfunction

    // a carry-saved value plus one operand
    function automatic logic [DW-1:0] add_redundant(input redundant_t value, input logic [DW-1:0] operand);
        redundant_t level;
        level = compress(value.sum, value.carry, operand, 1'b0);
        return prefix_add(level.sum, level.carry);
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
    logic [CANDS-1:0][DW-1:0]        c0_data_negated;

    always_comb begin
        logic valid_so_far;
        valid_so_far = 1'b1;
        for (int i = 0; i < CANDS; i++) begin
            valid_so_far = valid_so_far && c0_valid[i];
            c0_prefix[i] = valid_so_far;
            c0_data_negated[i] = DW'(0) - DW'(c0_data[i]);
        end
    end

    // POOL STATE
    // Consumed counts lag one set. The candidates that the last set charged to a
    // pool are held as masks and added in the next cycle.
    logic [POOLS-1:0][HW-1:0]        ded_limit_hdr;
    logic [POOLS-1:0][DW-1:0]        ded_limit_data;
    logic [POOLS-1:0][HW-1:0]        ded_used_hdr;
    logic [POOLS-1:0][DW-1:0]        ded_used_data;
    logic [POOLS-1:0]                ded_infinite_hdr;
    logic [POOLS-1:0]                ded_infinite_data;
    logic [POOLS-1:0]                ded_known;

    logic [CLASSES-1:0][HW-1:0]      shared_limit_hdr;
    logic [CLASSES-1:0][DW-1:0]      shared_limit_data;
    logic [CLASSES-1:0][HW-1:0]      shared_used_hdr;
    logic [CLASSES-1:0][DW-1:0]      shared_used_data;
    logic [CLASSES-1:0]              shared_infinite_hdr;
    logic [CLASSES-1:0]              shared_infinite_data;
    logic [CLASSES-1:0]              shared_known;

    logic [CANDS-1:0]                c2_ded_charged;   // candidate of the last set charged to its dedicated pool
    logic [CANDS-1:0]                c2_shared_charged;
    logic [CANDS-1:0][1:0]           c1_vc;            // the set in C1
    logic [CANDS-1:0][1:0]           c1_cls;
    logic [CANDS-1:0][1:0]           c2_vc;
    logic [CANDS-1:0][1:0]           c2_cls;
    logic [CANDS-1:0][POOLS-1:0]     c2_ded_mask;
    logic [CANDS-1:0][CLASSES-1:0]   c2_shared_mask;

    always_comb begin
        for (int i = 0; i < CANDS; i++) begin
            for (int p = 0; p < POOLS; p++) begin
                c2_ded_mask[i][p] = c2_ded_charged[i] && (c2_vc[i] == 2'(p / 3)) && (c2_cls[i] == 2'(p % 3));
            end
            for (int c = 0; c < CLASSES; c++) begin
                c2_shared_mask[i][c] = c2_shared_charged[i] && (c2_cls[i] == 2'(c));
            end
        end
    end
    logic [CANDS-1:0][NW-1:0]        c2_data_negated;  // for the consumed counts and the C1 room sums
    logic [CANDS-1:0][NW-1:0]        c2_data_charge;   // copy for the C2 compares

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

    logic                   fc_init1;
    logic                   fc_update;
    logic [POOLS-1:0]       fc_ded_hit;
    logic [CLASSES-1:0]     fc_shared_hit;

    assign fc_init1  = fc_valid && (fc_kind == 2'd1);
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
    // InitFC1 is recorded once per pool, and UpdateFC sets the limit of a finite
    // kind. Either takes effect for the set in C2 in the same cycle.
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
            ded_init_load[p]         = fc_init1 && fc_ded_hit[p] && !ded_known[p];
            ded_hdr_load[p]          = ded_init_load[p] || (fc_update && fc_ded_hit[p] && !ded_infinite_hdr[p]);
            ded_data_load[p]         = ded_init_load[p] || (fc_update && fc_ded_hit[p] && !ded_infinite_data[p]);
            ded_infinite_hdr_now[p]  = ded_init_load[p] ? (fc_hdr == '0) : ded_infinite_hdr[p];
            ded_infinite_data_now[p] = ded_init_load[p] ? (fc_data == '0) : ded_infinite_data[p];
            ded_known_now[p]         = ded_known[p] || ded_init_load[p];
            ded_limit_hdr_now[p]     = ded_hdr_load[p] ? fc_hdr : ded_limit_hdr[p];
            ded_limit_data_now[p]    = ded_data_load[p] ? fc_data : ded_limit_data[p];
        end
        for (int c = 0; c < CLASSES; c++) begin
            shared_init_load[c]         = fc_init1 && fc_shared_hit[c] && !shared_known[c];
            shared_hdr_load[c]          = shared_init_load[c] || (fc_update && fc_shared_hit[c] && !shared_infinite_hdr[c]);
            shared_data_load[c]         = shared_init_load[c] || (fc_update && fc_shared_hit[c] && !shared_infinite_data[c]);
            shared_infinite_hdr_now[c]  = shared_init_load[c] ? (fc_hdr == '0) : shared_infinite_hdr[c];
            shared_infinite_data_now[c] = shared_init_load[c] ? (fc_data == '0) : shared_infinite_data[c];
            shared_known_now[c]         = shared_known[c] || shared_init_load[c];
            shared_limit_hdr_now[c]     = shared_hdr_load[c] ? fc_hdr : shared_limit_hdr[c];
            shared_limit_data_now[c]    = shared_data_load[c] ? fc_data : shared_limit_data[c];
        end
    end

    // CONSUMED COUNTS AFTER THE LAST SET
    // Each charged candidate of the last set forms the count of its own pool
    // after itself and the earlier candidates charged there, and the last
    // candidate charged to a pool writes it. Four sums then serve all 15 pools.
    logic [CANDS-1:0][CANDS-1:0]           c2_same_charge;   // [j][k]: k is earlier than j and charged to the same pool
    logic [CANDS-1:0]                      c2_last_charge;   // no later candidate charged to the same pool
    logic [CANDS-1:0][HW-1:0]              cand_used_hdr;    // count of the candidate's pool after the candidate
    logic [CANDS-1:0][DW-1:0]              cand_used_data;
    logic [POOLS-1:0][HW-1:0]              ded_used_hdr_next;
    logic [POOLS-1:0][DW-1:0]              ded_used_data_next;
    logic [CLASSES-1:0][HW-1:0]            shared_used_hdr_next;
    logic [CLASSES-1:0][DW-1:0]            shared_used_data_next;

    always_comb begin
        for (int j = 0; j < CANDS; j++) begin
            for (int k = 0; k < CANDS; k++) begin
                c2_same_charge[j][k] = (k < j)
                                       && (c2_cls[k] == c2_cls[j])
                                       && ((c2_shared_charged[j] && c2_shared_charged[k])
                                           || (c2_ded_charged[j] && c2_ded_charged[k] && (c2_vc[k] == c2_vc[j])));
            end
        end
        for (int j = 0; j < CANDS; j++) begin
            c2_last_charge[j] = 1'b1;
            for (int k = j + 1; k < CANDS; k++) begin
                c2_last_charge[j] = c2_last_charge[j] && !c2_same_charge[k][j];
            end
        end
    end

    always_comb begin
        for (int j = 0; j < CANDS; j++) begin
            logic [HW-1:0]      base_hdr;
            logic [DW-1:0]      base_data;
            logic [2:0]         earlier;
            logic [4:0][DW-1:0] term;
            redundant_t         level1;
            redundant_t         level2;
            redundant_t         level3;

            base_hdr  = '0;
            base_data = '0;
            for (int p = 0; p < POOLS; p++) begin
                base_hdr  |= c2_ded_mask[j][p] ? ded_used_hdr[p] : '0;
                base_data |= c2_ded_mask[j][p] ? ded_used_data[p] : '0;
            end
            for (int c = 0; c < CLASSES; c++) begin
                base_hdr  |= c2_shared_mask[j][c] ? shared_used_hdr[c] : '0;
                base_data |= c2_shared_mask[j][c] ? shared_used_data[c] : '0;
            end

            earlier = '0;
            term    = '0;
            for (int k = 0; k < CANDS; k++) begin
                if (k < j) begin
                    earlier = earlier + 3'(c2_same_charge[j][k]);
                    term[k] = c2_same_charge[j][k] ? widen(c2_data_negated[k]) : '0;
                end
            end
            term[j] = widen(c2_data_negated[j]);
            term[4] = ~base_data;

            cand_used_hdr[j]  = base_hdr + HW'(earlier) + HW'(1);
            level1            = compress(term[0], term[1], term[2], 1'b0);
            level2            = compress(level1.sum, level1.carry, term[3], 1'b0);
            level3            = compress(level2.sum, level2.carry, term[4], 1'b0);
            cand_used_data[j] = ~prefix_add(level3.sum, level3.carry);
        end
    end

    always_comb begin
        for (int p = 0; p < POOLS; p++) begin
            ded_used_hdr_next[p]  = ded_used_hdr[p];
            ded_used_data_next[p] = ded_used_data[p];
            for (int j = 0; j < CANDS; j++) begin
                if (c2_ded_mask[j][p] && c2_last_charge[j]) begin
                    ded_used_hdr_next[p]  = cand_used_hdr[j];
                    ded_used_data_next[p] = cand_used_data[j];
                end
            end
        end
        for (int c = 0; c < CLASSES; c++) begin
            shared_used_hdr_next[c]  = shared_used_hdr[c];
            shared_used_data_next[c] = shared_used_data[c];
            for (int j = 0; j < CANDS; j++) begin
                if (c2_shared_mask[j][c] && c2_last_charge[j]) begin
                    shared_used_hdr_next[c]  = cand_used_hdr[j];
                    shared_used_data_next[c] = cand_used_data[j];
                end
            end
        end
    end

    // C1 STATE OF EACH CANDIDATE'S POOLS
    // The pool state is selected as it was before this cycle's FC DLLP, which
    // is matched against each candidate directly. The DLLP then only selects
    // among finished sums below, because it comes from the unpacker late in
    // the cycle.
    logic [CANDS-1:0][HW-1:0]        c0_ded_used_hdr;
    logic [CANDS-1:0][DW-1:0]        c0_ded_used_data;
    logic [CANDS-1:0][HW-1:0]        c0_shared_used_hdr;
    logic [CANDS-1:0][DW-1:0]        c0_shared_used_data;
    logic [CANDS-1:0][CANDS-1:0]     c0_ded_earlier;    // [i][j]: candidate j of the last set was charged to the dedicated pool of i
    logic [CANDS-1:0][CANDS-1:0]     c0_shared_earlier;
    logic [CANDS-1:0][HW-1:0]        c0_ded_limit_hdr;
    logic [CANDS-1:0][DW-1:0]        c0_ded_limit_data;
    logic [CANDS-1:0][HW-1:0]        c0_shared_limit_hdr;
    logic [CANDS-1:0][DW-1:0]        c0_shared_limit_data;
    logic [CANDS-1:0]                c0_ded_was_infinite_hdr;
    logic [CANDS-1:0]                c0_ded_was_infinite_data;
    logic [CANDS-1:0]                c0_shared_was_infinite_hdr;
    logic [CANDS-1:0]                c0_shared_was_infinite_data;
    logic [CANDS-1:0]                c0_ded_was_known;
    logic [CANDS-1:0]                c0_shared_was_known;

    // The pools of the set in C2 are compared by VC and type, so that a charge
    // bit only enters the last gate of the match. The compare is registered in
    // C0 from the ports and the set then in C1, which moves on to C2 at the
    // same edge.
    logic [CANDS-1:0][CANDS-1:0]     c0_ded_pair;       // [i][j]: j in C2 uses the dedicated pool of i
    logic [CANDS-1:0][CANDS-1:0]     c0_shared_pair;

    always_ff @(posedge clk) begin
        for (int i = 0; i < CANDS; i++) begin
            for (int j = 0; j < CANDS; j++) begin
                c0_ded_pair[i][j]    <= (cand_vc[i] == c1_vc[j]) && (cand_cls[i] == c1_cls[j]) && (cand_cls[i] != 2'd3);
                c0_shared_pair[i][j] <= (cand_cls[i] == c1_cls[j]) && (cand_cls[i] != 2'd3);
            end
        end
    end

    always_comb begin
        c0_ded_used_hdr             = '0;
        c0_ded_used_data            = '0;
        c0_shared_used_hdr          = '0;
        c0_shared_used_data         = '0;
        c0_ded_earlier              = '0;
        c0_shared_earlier           = '0;
        c0_ded_limit_hdr            = '0;
        c0_ded_limit_data           = '0;
        c0_shared_limit_hdr         = '0;
        c0_shared_limit_data        = '0;
        c0_ded_was_infinite_hdr     = '0;
        c0_ded_was_infinite_data    = '0;
        c0_shared_was_infinite_hdr  = '0;
        c0_shared_was_infinite_data = '0;
        c0_ded_was_known            = '0;
        c0_shared_was_known         = '0;
        for (int i = 0; i < CANDS; i++) begin
            for (int p = 0; p < POOLS; p++) begin
                c0_ded_used_hdr[i]          |= c0_ded_select[i][p] ? ded_used_hdr[p] : '0;
                c0_ded_used_data[i]         |= c0_ded_select[i][p] ? ded_used_data[p] : '0;
                c0_ded_limit_hdr[i]         |= c0_ded_select[i][p] ? ded_limit_hdr[p] : '0;
                c0_ded_limit_data[i]        |= c0_ded_select[i][p] ? ded_limit_data[p] : '0;
                c0_ded_was_infinite_hdr[i]  |= c0_ded_select[i][p] && ded_infinite_hdr[p];
                c0_ded_was_infinite_data[i] |= c0_ded_select[i][p] && ded_infinite_data[p];
                c0_ded_was_known[i]         |= c0_ded_select[i][p] && ded_known[p];
            end
            for (int c = 0; c < CLASSES; c++) begin
                c0_shared_used_hdr[i]          |= c0_shared_select[i][c] ? shared_used_hdr[c] : '0;
                c0_shared_used_data[i]         |= c0_shared_select[i][c] ? shared_used_data[c] : '0;
                c0_shared_limit_hdr[i]         |= c0_shared_select[i][c] ? shared_limit_hdr[c] : '0;
                c0_shared_limit_data[i]        |= c0_shared_select[i][c] ? shared_limit_data[c] : '0;
                c0_shared_was_infinite_hdr[i]  |= c0_shared_select[i][c] && shared_infinite_hdr[c];
                c0_shared_was_infinite_data[i] |= c0_shared_select[i][c] && shared_infinite_data[c];
                c0_shared_was_known[i]         |= c0_shared_select[i][c] && shared_known[c];
            end
            for (int j = 0; j < CANDS; j++) begin
                c0_ded_earlier[i][j]    = c2_ded_charged[j] && c0_ded_pair[i][j];
                c0_shared_earlier[i][j] = c2_shared_charged[j] && c0_shared_pair[i][j];
            end
        end
    end

    // This cycle's FC DLLP against each candidate's pools
    logic [CANDS-1:0] c0_ded_clear;      // InitFC1 clears the consumed counts of the pool
    logic [CANDS-1:0] c0_shared_clear;
    logic [CANDS-1:0] c0_ded_hdr_load;
    logic [CANDS-1:0] c0_ded_data_load;
    logic [CANDS-1:0] c0_shared_hdr_load;
    logic [CANDS-1:0] c0_shared_data_load;
    logic [CANDS-1:0] c0_ded_infinite_hdr;
    logic [CANDS-1:0] c0_ded_infinite_data;
    logic [CANDS-1:0] c0_shared_infinite_hdr;
    logic [CANDS-1:0] c0_shared_infinite_data;
    logic [CANDS-1:0] c0_ded_known;
    logic [CANDS-1:0] c0_shared_known;

    always_comb begin
        for (int i = 0; i < CANDS; i++) begin
            logic ded_hit;
            logic shared_hit;

            ded_hit    = !fc_shared && fc_vc == c0_vc[i] && fc_cls == c0_cls[i] && c0_cls[i] != 2'd3;
            shared_hit = fc_shared && fc_cls == c0_cls[i] && c0_cls[i] != 2'd3;

            c0_ded_clear[i]        = fc_init1 && ded_hit && !c0_ded_was_known[i];
            c0_ded_hdr_load[i]     = c0_ded_clear[i] || (fc_update && ded_hit && !c0_ded_was_infinite_hdr[i]);
            c0_ded_data_load[i]    = c0_ded_clear[i] || (fc_update && ded_hit && !c0_ded_was_infinite_data[i]);
            c0_ded_infinite_hdr[i] = c0_ded_clear[i] ? (fc_hdr == '0) : c0_ded_was_infinite_hdr[i];
            c0_ded_infinite_data[i] = c0_ded_clear[i] ? (fc_data == '0) : c0_ded_was_infinite_data[i];
            c0_ded_known[i]        = c0_ded_was_known[i] || c0_ded_clear[i];

            c0_shared_clear[i]        = fc_init1 && shared_hit && !c0_shared_was_known[i];
            c0_shared_hdr_load[i]     = c0_shared_clear[i] || (fc_update && shared_hit && !c0_shared_was_infinite_hdr[i]);
            c0_shared_data_load[i]    = c0_shared_clear[i] || (fc_update && shared_hit && !c0_shared_was_infinite_data[i]);
            c0_shared_infinite_hdr[i] = c0_shared_clear[i] ? (fc_hdr == '0) : c0_shared_was_infinite_hdr[i];
            c0_shared_infinite_data[i] = c0_shared_clear[i] ? (fc_data == '0) : c0_shared_was_infinite_data[i];
            c0_shared_known[i]        = c0_shared_was_known[i] || c0_shared_clear[i];
        end
    end

    // C1 DLLP OF THE NEXT CYCLE
    // The unpacker's decode ahead of its register is the DLLP that the set in
    // C1 meets in C2. It is matched here against the pools as they stand after
    // this cycle's DLLP, so the loop in C2 holds no DLLP logic. The compare of
    // a loaded pool starts from the consumed credits without a clear, the same
    // as a pool that an UpdateFC loads.
    logic             fc_next_init1;
    logic             fc_next_update;
    logic [CANDS-1:0] next_ded_init;
    logic [CANDS-1:0] next_shared_init;
    logic [CANDS-1:0] next_ded_load;
    logic [CANDS-1:0] next_shared_load;
    logic [CANDS-1:0] next_ded_infinite_hdr;
    logic [CANDS-1:0] next_ded_infinite_data;
    logic [CANDS-1:0] next_shared_infinite_hdr;
    logic [CANDS-1:0] next_shared_infinite_data;

    assign fc_next_init1  = fc_next_valid && (fc_next_kind == 2'd1);
    assign fc_next_update = fc_next_valid && (fc_next_kind == 2'd3);

    always_comb begin
        for (int i = 0; i < CANDS; i++) begin
            logic ded_hit;
            logic shared_hit;

            ded_hit    = !fc_next_shared && fc_next_vc == c0_vc[i] && fc_next_cls == c0_cls[i] && c0_cls[i] != 2'd3;
            shared_hit = fc_next_shared && fc_next_cls == c0_cls[i] && c0_cls[i] != 2'd3;

            next_ded_init[i]             = fc_next_init1 && ded_hit && !c0_ded_known[i];
            next_ded_load[i]             = next_ded_init[i] || (fc_next_update && ded_hit);
            next_ded_infinite_hdr[i]     = next_ded_init[i] ? (fc_next_hdr == '0) : c0_ded_infinite_hdr[i];
            next_ded_infinite_data[i]    = next_ded_init[i] ? (fc_next_data == '0) : c0_ded_infinite_data[i];

            next_shared_init[i]          = fc_next_init1 && shared_hit && !c0_shared_known[i];
            next_shared_load[i]          = next_shared_init[i] || (fc_next_update && shared_hit);
            next_shared_infinite_hdr[i]  = next_shared_init[i] ? (fc_next_hdr == '0) : c0_shared_infinite_hdr[i];
            next_shared_infinite_data[i] = next_shared_init[i] ? (fc_next_data == '0) : c0_shared_infinite_data[i];
        end
    end

    // C1 ROOM BEFORE THE SET IN C2
    // Credits left in each candidate's pools after every set before the one in
    // C2, against the limit kept, this cycle's DLLP or the next one. The
    // consumed credits are reduced to two rows while the DLLP matches choose
    // the limit, which enters the last carry-save level. An InitFC1 that clears
    // the pool in this cycle leaves no consumed credits, so its room is the new
    // limit itself.
    logic [CANDS-1:0][HW-1:0] c0_ded_room_hdr;
    logic [CANDS-1:0][DW-1:0] c0_ded_room_data;
    logic [CANDS-1:0][HW-1:0] c0_shared_room_hdr;
    logic [CANDS-1:0][DW-1:0] c0_shared_room_data;

    always_comb begin
        logic [4:0][DW-1:0] ded_data_term;
        logic [4:0][DW-1:0] shared_data_term;
        logic [2:0]         ded_hdr_count;
        logic [2:0]         shared_hdr_count;
        logic [HW-1:0]      ded_hdr_left;        // limit not yet added
        redundant_t         ded_data_left;
        logic [HW-1:0]      shared_hdr_left;
        redundant_t         shared_data_left;
        logic [HW-1:0]      ded_limit_hdr_new;   // the limit that the set in C2 meets
        logic [DW-1:0]      ded_limit_data_new;
        logic [HW-1:0]      shared_limit_hdr_new;
        logic [DW-1:0]      shared_limit_data_new;
        for (int i = 0; i < CANDS; i++) begin
            for (int j = 0; j < CANDS; j++) begin
                ded_data_term[j]    = c0_ded_earlier[i][j] ? widen(c2_data_negated[j]) : '0;
                shared_data_term[j] = c0_shared_earlier[i][j] ? widen(c2_data_negated[j]) : '0;
            end
            ded_data_term[4]    = ~c0_ded_used_data[i];
            shared_data_term[4] = ~c0_shared_used_data[i];
            ded_hdr_count       = '0;
            shared_hdr_count    = '0;
            for (int j = 0; j < CANDS; j++) begin
                ded_hdr_count    = ded_hdr_count + 3'(c0_ded_earlier[i][j]);
                shared_hdr_count = shared_hdr_count + 3'(c0_shared_earlier[i][j]);
            end
            ded_hdr_left        = HW'(0) - c0_ded_used_hdr[i] - HW'(ded_hdr_count);
            shared_hdr_left     = HW'(0) - c0_shared_used_hdr[i] - HW'(shared_hdr_count);
            ded_data_left       = reduce_five(ded_data_term, 1'b1);
            shared_data_left    = reduce_five(shared_data_term, 1'b1);

            ded_limit_hdr_new     = next_ded_load[i] ? fc_next_hdr
                                    : (c0_ded_hdr_load[i] ? fc_hdr : c0_ded_limit_hdr[i]);
            ded_limit_data_new    = next_ded_load[i] ? fc_next_data
                                    : (c0_ded_data_load[i] ? fc_data : c0_ded_limit_data[i]);
            shared_limit_hdr_new  = next_shared_load[i] ? fc_next_hdr
                                    : (c0_shared_hdr_load[i] ? fc_hdr : c0_shared_limit_hdr[i]);
            shared_limit_data_new = next_shared_load[i] ? fc_next_data
                                    : (c0_shared_data_load[i] ? fc_data : c0_shared_limit_data[i]);

            if (c0_ded_clear[i]) begin
                c0_ded_room_hdr[i]  = next_ded_load[i] ? fc_next_hdr : fc_hdr;
                c0_ded_room_data[i] = next_ded_load[i] ? fc_next_data : fc_data;
            end else begin
                c0_ded_room_hdr[i]  = HW'(prefix_add(DW'(ded_limit_hdr_new), DW'(ded_hdr_left)));
                c0_ded_room_data[i] = add_redundant(ded_data_left, ded_limit_data_new);
            end
            if (c0_shared_clear[i]) begin
                c0_shared_room_hdr[i]  = next_shared_load[i] ? fc_next_hdr : fc_hdr;
                c0_shared_room_data[i] = next_shared_load[i] ? fc_next_data : fc_data;
            end else begin
                c0_shared_room_hdr[i]  = HW'(prefix_add(DW'(shared_limit_hdr_new), DW'(shared_hdr_left)));
                c0_shared_room_data[i] = add_redundant(shared_data_left, shared_limit_data_new);
            end
        end
    end

    // C1 DEMAND FOR EVERY OUTCOME OF THE EARLIER CANDIDATES
    // Pattern bit j set means candidate j went to dedicated credits. Data demands
    // are kept negated so that the loop adds them, and header demands as the count
    // of earlier candidates in the same pool.
    logic [PATTERNS-1:0][DW-1:0] c0_ded_need;
    logic [PATTERNS-1:0][DW-1:0] c0_shared_need;
    logic [PATTERNS-1:0][1:0]    c0_ded_count;
    logic [PATTERNS-1:0][1:0]    c0_shared_count;

    always_comb begin
        for (int i = 0; i < CANDS; i++) begin
            c0_ded_need[first_pattern(i)]     = c0_data_negated[i];
            c0_shared_need[first_pattern(i)]  = c0_data_negated[i];
            c0_ded_count[first_pattern(i)]    = 2'd0;
            c0_shared_count[first_pattern(i)] = 2'd0;
            for (int j = 0; j < i; j++) begin
                for (int q = 0; q < (1 << j); q++) begin
                    // with candidate j dedicated
                    c0_ded_need[first_pattern(i) + (1 << j) + q]     = c0_ded_need[first_pattern(i) + q]
                                                                       + (c0_same_pool[i][j] ? c0_data_negated[j] : DW'(0));
                    c0_ded_count[first_pattern(i) + (1 << j) + q]    = c0_ded_count[first_pattern(i) + q]
                                                                       + 2'(c0_same_pool[i][j]);
                    c0_shared_need[first_pattern(i) + (1 << j) + q]  = c0_shared_need[first_pattern(i) + q];
                    c0_shared_count[first_pattern(i) + (1 << j) + q] = c0_shared_count[first_pattern(i) + q];

                    // with candidate j shared
                    c0_shared_need[first_pattern(i) + q]  = c0_shared_need[first_pattern(i) + q]
                                                            + (c0_same_class[i][j] ? c0_data_negated[j] : DW'(0));
                    c0_shared_count[first_pattern(i) + q] = c0_shared_count[first_pattern(i) + q]
                                                            + 2'(c0_same_class[i][j]);
                end
            end
        end
    end

    // C1 REGISTER
    // Room and infinite flags are those that the set meets in C2, with the DLLP
    // of that cycle applied.
    logic [CANDS-1:0]                c1_valid;
    logic [CANDS-1:0]                c1_grantable;
    logic [CANDS-1:0][NW-1:0]        c1_data_negated;
    logic [MIXED-1:0][DW-1:0]        c1_ded_need;      // without the outcome of no earlier dedicated candidate
    logic [MIXED-1:0][DW-1:0]        c1_shared_need;   // without the outcome of no earlier shared candidate
    logic [MIXED-1:0][1:0]           c1_ded_count;
    logic [MIXED-1:0][1:0]           c1_shared_count;
    logic [CANDS-1:0][HW-1:0]        c1_ded_room_hdr;
    logic [CANDS-1:0][DW-1:0]        c1_ded_room_data;
    logic [CANDS-1:0][HW-1:0]        c1_shared_room_hdr;
    logic [CANDS-1:0][DW-1:0]        c1_shared_room_data;
    logic [CANDS-1:0]                c1_ded_infinite_hdr;
    logic [CANDS-1:0]                c1_ded_infinite_data;
    logic [CANDS-1:0]                c1_shared_infinite_hdr;
    logic [CANDS-1:0]                c1_shared_infinite_data;
    logic [CANDS-1:0][CANDS-1:0]     c1_ded_earlier;   // [i][j]: candidate j of the set in C2 charged the dedicated pool of i
    logic [CANDS-1:0][CANDS-1:0]     c1_shared_earlier;

    always_ff @(posedge clk) begin
        if (rst) begin
            c1_valid <= '0;
        end else begin
            c1_valid <= c0_prefix;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < CANDS; i++) begin
            c1_grantable[i] <= c0_cls[i] != 2'd3;
        end
        c1_vc                   <= c0_vc;
        c1_cls                  <= c0_cls;
        for (int i = 0; i < CANDS; i++) begin
            c1_data_negated[i]  <= c0_data_negated[i][NW-1:0];
        end
        for (int i = 1; i < CANDS; i++) begin
            for (int q = 0; q < (1 << i) - 1; q++) begin
                c1_ded_need[mixed_pattern(i, q)]     <= c0_ded_need[first_pattern(i) + q + 1];
                c1_ded_count[mixed_pattern(i, q)]    <= c0_ded_count[first_pattern(i) + q + 1];
                c1_shared_need[mixed_pattern(i, q)]  <= c0_shared_need[first_pattern(i) + q];
                c1_shared_count[mixed_pattern(i, q)] <= c0_shared_count[first_pattern(i) + q];
            end
        end
        c1_ded_room_hdr         <= c0_ded_room_hdr;
        c1_ded_room_data        <= c0_ded_room_data;
        c1_shared_room_hdr      <= c0_shared_room_hdr;
        c1_shared_room_data     <= c0_shared_room_data;
        c1_ded_infinite_hdr     <= next_ded_infinite_hdr;
        c1_ded_infinite_data    <= next_ded_infinite_data;
        c1_shared_infinite_hdr  <= next_shared_infinite_hdr;
        c1_shared_infinite_data <= next_shared_infinite_data;
    end

    // C2 CHARGES OF THE LAST SET
    // The charges of the last set to a candidate's pool enter the compares as
    // one term for each candidate of that set, so that the charge mask gates
    // them directly and is not decoded first.
    logic [CANDS-1:0][CANDS-1:0][DW-1:0] cand_ded_data_charge;    // [i][j]: charge of j in the last set to the pool of i
    logic [CANDS-1:0][CANDS-1:0][DW-1:0] cand_shared_data_charge;

    always_comb begin
        for (int i = 0; i < CANDS; i++) begin
            for (int j = 0; j < CANDS; j++) begin
                cand_ded_data_charge[i][j]    = c1_ded_earlier[i][j] ? widen(c2_data_charge[j]) : '0;
                cand_shared_data_charge[i][j] = c1_shared_earlier[i][j] ? widen(c2_data_charge[j]) : '0;
            end
        end
    end

    // C2 HEADER TESTS
    // A header demand is one credit for the candidate and one for each charge
    // ahead of it, from the last set and from its own, so at most eight. The
    // room is tested against every demand straight from its register. Each
    // charge of the last set then moves the results down by one, and the
    // outcome's count of earlier charges picks one.
    localparam int MOST_HEADERS = 2 * CANDS;

    function automatic logic [CANDS:1] header_ladder(input logic [HW-1:0] room, input logic [CANDS-1:0] charged);
        logic [MOST_HEADERS:1] ladder;
        for (int demand = 1; demand <= MOST_HEADERS; demand++) begin
            logic [HW-1:0] left;
            left = room - HW'(demand);
            ladder[demand] = !left[HW-1];
        end
        for (int j = 0; j < CANDS; j++) begin
            if (charged[j]) begin
                ladder = ladder >> 1;
            end
        end
        return ladder[CANDS:1];
    endfunction

    logic [CANDS-1:0][CANDS:1] ded_hdr_ladder;       // [i][n]: room for n more headers
    logic [CANDS-1:0][CANDS:1] shared_hdr_ladder;

    always_comb begin
        for (int i = 0; i < CANDS; i++) begin
            ded_hdr_ladder[i]    = header_ladder(c1_ded_room_hdr[i], c1_ded_earlier[i]);
            shared_hdr_ladder[i] = header_ladder(c1_shared_room_hdr[i], c1_shared_earlier[i]);
        end
    end

    // C2 COMPARES, EVERY OUTCOME
    // Admitted when (limit - consumed - need) mod 2^width is below 2^(width-1).
    // The room and the charges of the last set are common to every outcome of a
    // candidate and are reduced to two rows once.
    function automatic redundant_t reduce_room(input logic [CANDS-1:0][DW-1:0] charge, input logic [DW-1:0] room);
        redundant_t level1;
        redundant_t level2;
        level1 = compress(charge[0], charge[1], charge[2], 1'b0);
        level2 = compress(level1.sum, level1.carry, charge[3], 1'b0);
        return compress(level2.sum, level2.carry, room, 1'b0);
    endfunction

    function automatic logic short_of(input redundant_t left, input logic [DW-1:0] need);
        logic [DW-1:0] total;
        total = add_redundant(left, need);
        return total[DW-1];
    endfunction

    redundant_t [CANDS-1:0] ded_left;
    redundant_t [CANDS-1:0] shared_left;

    always_comb begin
        for (int i = 0; i < CANDS; i++) begin
            ded_left[i]    = reduce_room(cand_ded_data_charge[i], c1_ded_room_data[i]);
            shared_left[i] = reduce_room(cand_shared_data_charge[i], c1_shared_room_data[i]);
        end
    end

    logic [PATTERNS-1:0] ded_fits;
    logic [PATTERNS-1:0] shared_fits;

    // With no earlier candidate in a pool kind, the demand there is the
    // candidate's own, which c1_data_negated holds.
    always_comb begin
        for (int i = 0; i < CANDS; i++) begin
            for (int q = 0; q < (1 << i); q++) begin
                int            pattern;
                logic [DW-1:0] ded_need;
                logic [DW-1:0] shared_need;
                logic [1:0]    ded_count;
                logic [1:0]    shared_count;
                pattern = first_pattern(i) + q;
                if (q == 0) begin
                    ded_need  = widen(c1_data_negated[i]);
                    ded_count = 2'd0;
                end else begin
                    ded_need  = c1_ded_need[mixed_pattern(i, q - 1)];
                    ded_count = c1_ded_count[mixed_pattern(i, q - 1)];
                end
                if (q == (1 << i) - 1) begin
                    shared_need  = widen(c1_data_negated[i]);
                    shared_count = 2'd0;
                end else begin
                    shared_need  = c1_shared_need[mixed_pattern(i, q)];
                    shared_count = c1_shared_count[mixed_pattern(i, q)];
                end

                ded_fits[pattern] =
                    (c1_ded_infinite_hdr[i]
                     || ded_hdr_ladder[i][ded_count + 3'd1])
                    && (c1_ded_infinite_data[i]
                     || !short_of(ded_left[i], ded_need));

                shared_fits[pattern] =
                    (c1_shared_infinite_hdr[i]
                     || shared_hdr_ladder[i][shared_count + 3'd1])
                    && (c1_shared_infinite_data[i]
                     || !short_of(shared_left[i], shared_need));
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

    // C2 CHARGES FOR THE NEXT SET
    logic [CANDS-1:0][CANDS-1:0] c0_ded_match;      // [i][j]: candidate i in C1 shares the dedicated pool of j in C2
    logic [CANDS-1:0][CANDS-1:0] c0_shared_match;

    always_comb begin
        for (int i = 0; i < CANDS; i++) begin
            for (int j = 0; j < CANDS; j++) begin
                c0_shared_match[i][j] = (c0_cls[i] == c1_cls[j]) && (c0_cls[i] != 2'd3);
                c0_ded_match[i][j]    = c0_shared_match[i][j] && (c0_vc[i] == c1_vc[j]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < CANDS; i++) begin
            for (int j = 0; j < CANDS; j++) begin
                c1_ded_earlier[i][j]    <= grant[j] && dedicated[j] && c0_ded_match[i][j];
                c1_shared_earlier[i][j] <= grant[j] && !dedicated[j] && c0_shared_match[i][j];
            end
        end
    end

    // C2 STATE UPDATE
    always_ff @(posedge clk) begin
        if (rst) begin
            ded_limit_hdr        <= '0;
            ded_limit_data       <= '0;
            ded_used_hdr         <= '0;
            ded_used_data        <= '0;
            ded_infinite_hdr     <= '0;
            ded_infinite_data    <= '0;
            ded_known            <= '0;
            shared_limit_hdr     <= '0;
            shared_limit_data    <= '0;
            shared_used_hdr      <= '0;
            shared_used_data     <= '0;
            shared_infinite_hdr  <= '0;
            shared_infinite_data <= '0;
            shared_known         <= '0;
            c2_ded_charged       <= '0;
            c2_shared_charged    <= '0;
        end else begin
            ded_limit_hdr        <= ded_limit_hdr_now;
            ded_limit_data       <= ded_limit_data_now;
            for (int p = 0; p < POOLS; p++) begin
                ded_used_hdr[p]  <= ded_init_load[p] ? '0 : ded_used_hdr_next[p];
                ded_used_data[p] <= ded_init_load[p] ? '0 : ded_used_data_next[p];
            end
            ded_infinite_hdr     <= ded_infinite_hdr_now;
            ded_infinite_data    <= ded_infinite_data_now;
            ded_known            <= ded_known_now;
            shared_limit_hdr     <= shared_limit_hdr_now;
            shared_limit_data    <= shared_limit_data_now;
            for (int c = 0; c < CLASSES; c++) begin
                shared_used_hdr[c]  <= shared_init_load[c] ? '0 : shared_used_hdr_next[c];
                shared_used_data[c] <= shared_init_load[c] ? '0 : shared_used_data_next[c];
            end
            shared_infinite_hdr  <= shared_infinite_hdr_now;
            shared_infinite_data <= shared_infinite_data_now;
            shared_known         <= shared_known_now;
            for (int i = 0; i < CANDS; i++) begin
                c2_ded_charged[i]    <= grant[i] && dedicated[i];
                c2_shared_charged[i] <= grant[i] && !dedicated[i];
            end
        end
    end

    // The C2 compares take the data demands of the set in C2 from their own
    // copy of the register, which the keep stops synthesis merging, so that
    // the counter sums and C1 room sums do not load the loop.
    (* keep *) always_ff @(posedge clk) begin
        c2_data_charge <= c1_data_negated;
    end

    always_ff @(posedge clk) begin
        c2_data_negated  <= c1_data_negated;
        c2_vc            <= c1_vc;
        c2_cls           <= c1_cls;
    end

    // GRANTS AND STATUS
    always_ff @(posedge clk) begin
        if (rst) begin
            tx_grant        <= '0;
            refusal_history <= '0;
            partner_done    <= '0;
        end else begin
            tx_grant        <= grant;
            refusal_history <= {refusal_history[1:0], refused};
            partner_done    <= partner_done_next;
        end
    end

    always_ff @(posedge clk) begin
        grant_vc <= c1_vc;
    end

    assign grant_event = tx_grant;

    // A granted candidate never follows a refused one
    always_comb begin
        assert (((grant >> 1) & ~grant) == '0);
    end

    // The copies of the DLLP decode and of the data demands match their sources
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
            assert (c2_data_charge == c2_data_negated);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            for (int i = 0; i < CANDS; i++) begin
                for (int j = 0; j < CANDS; j++) begin
                    assert (c0_ded_pair[i][j] == (c0_vc[i] == c2_vc[j] && c0_cls[i] == c2_cls[j] && c0_cls[i] != 2'd3));
                    assert (c0_shared_pair[i][j] == (c0_cls[i] == c2_cls[j] && c0_cls[i] != 2'd3));
                end
            end
        end
    end

endmodule
