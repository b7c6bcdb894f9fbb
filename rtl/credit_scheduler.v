// Slot table with the one-cycle pick, credit grants and the path configuration memory.
module credit_scheduler #(
    parameter N_SLOTS = 32
) (
    input  wire                       core_clk,
    input  wire                       core_reset,
    input  wire                       scan_en,
    input  wire                       tx_enable,
    input  wire                       link_active,
    input  wire [31:0]                timestamp,

    input  wire [N_SLOTS-1:0]         work_if_picked,
    input  wire [N_SLOTS-1:0]         work_if_idle,
    input  wire                       pick_ready,
    output wire                       pick_valid,
    output wire [N_SLOTS-1:0]         pick_onehot,
    output wire [$clog2(N_SLOTS)-1:0] pick_slot,
    output wire [7:0]                 pick_hop_q,
    output wire [N_SLOTS-1:0]         slot_bound,
    output wire [N_SLOTS-1:0]         slot_rebind,

    input  wire                       grant_valid,
    input  wire [7:0]                 grant_hop,
    input  wire [7:0]                 grant_count,
    input  wire [31:0]                grant_timestamp,

    input  wire                       recount_clear,
    input  wire                       recount_valid,
    input  wire [7:0]                 recount_hop,
    input  wire                       recount_busy,
    output wire                       recount_stall,

    input  wire                       host_path_valid,
    input  wire                       host_path_write,
    input  wire [7:0]                 host_path_index,
    input  wire [31:0]                host_path_wdata,
    output wire                       host_path_ready,
    output wire                       host_path_done,
    output wire                       host_path_refused,
    output wire [31:0]                host_path_rdata,

    output wire                       grant_event_valid,
    output wire                       grant_event_matched,
    output wire [7:0]                 grant_event_hop,
    output wire [$clog2(N_SLOTS)-1:0] grant_event_slot,
    output wire [7:0]                 grant_event_count,
    output wire [31:0]                grant_event_timestamp,
    output wire                       pick_event_valid,
    output wire [$clog2(N_SLOTS)-1:0] pick_event_slot,
    output wire [7:0]                 pick_event_hop,
    output wire [31:0]                pick_event_timestamp,

    output wire [31:0]                grant_unmatched,
    input  wire                       grant_unmatched_clear,
    output wire                       sweep_done
);

    localparam SLOT_BITS = $clog2(N_SLOTS);
    localparam LEVELS    = 8;

    localparam [2:0] STATE_SWEEP   = 3'd0;
    localparam [2:0] STATE_IDLE    = 3'd1;
    localparam [2:0] STATE_CAPTURE = 3'd2;
    localparam [2:0] STATE_DECODE  = 3'd3;
    localparam [2:0] STATE_APPLY   = 3'd4;

    // Inclusive prefix OR in log2 stages, bit i is the OR of bits i down to 0.
    function automatic [N_SLOTS-1:0] prefix_or(input [N_SLOTS-1:0] value);
        integer span;
        integer position;
        begin
            prefix_or = value;
            for (span = 1; span < N_SLOTS; span = span * 2) begin
                for (position = N_SLOTS - 1; position >= span; position = position - 1) begin
                    prefix_or[position] = prefix_or[position] | prefix_or[position - span];
                end
            end
        end
    endfunction

    function automatic [SLOT_BITS-1:0] encode_slot(input [N_SLOTS-1:0] onehot);
        integer position;
        begin
            encode_slot = {SLOT_BITS{1'b0}};
            for (position = 0; position < N_SLOTS; position = position + 1) begin
                if (onehot[position]) begin
                    encode_slot = encode_slot | position[SLOT_BITS-1:0];
                end
            end
        end
    endfunction

    // SLOT TABLE
    reg  [N_SLOTS-1:0] bound;
    reg  [7:0]         slot_hop       [0:N_SLOTS-1];
    reg  [2:0]         slot_priority  [0:N_SLOTS-1];
    reg  [7:0]         slot_weight    [0:N_SLOTS-1];   // weight less one
    reg  [7:0]         slot_run       [0:N_SLOTS-1];   // picks left at the pointer, less one
    reg  [7:0]         slot_limit     [0:N_SLOTS-1];
    reg  [7:0]         slot_headroom  [0:N_SLOTS-1];   // limit minus credit
    reg  [N_SLOTS-1:0] report;
    reg  [N_SLOTS-1:0] eligible_level [0:LEVELS-1];
    reg  [N_SLOTS-1:0] pointer_mask   [0:LEVELS-1];   // slots at or after the level's round-robin pointer

    assign slot_bound = bound;

    // PRIORITY LEVELS
    wire             pick_allowed;
    wire [LEVELS-1:0] level_any;
    wire [LEVELS-1:0] level_higher;
    wire [LEVELS-1:0] level_top;

    assign pick_allowed = tx_enable & pick_ready;

    genvar level;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level_any
            assign level_any[level] = |eligible_level[level];
            if (level == LEVELS - 1) begin : g_highest
                assign level_higher[level] = 1'b0;
            end else begin : g_lower
                assign level_higher[level] = |level_any[LEVELS-1:level+1];
            end
            assign level_top[level] = pick_allowed & level_any[level] & ~level_higher[level];
        end
    endgenerate

    // FIND FIRST PER LEVEL
    // Each level runs its own two-pass search so that the level choice
    // settles in parallel with the search instead of ahead of it.
    wire [N_SLOTS-1:0] level_first [0:LEVELS-1];
    wire [N_SLOTS-1:0] level_reach [0:LEVELS-1];

    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level_pick
            wire [N_SLOTS-1:0] masked;
            wire [N_SLOTS-1:0] masked_reach;
            wire [N_SLOTS-1:0] masked_first;
            wire [N_SLOTS-1:0] full_reach;
            wire [N_SLOTS-1:0] full_first;
            wire               wrap;

            assign masked       = eligible_level[level] & pointer_mask[level];
            assign masked_reach = prefix_or(masked);
            assign masked_first = masked & ~{masked_reach[N_SLOTS-2:0], 1'b0};
            assign full_reach   = prefix_or(eligible_level[level]);
            assign full_first   = eligible_level[level] & ~{full_reach[N_SLOTS-2:0], 1'b0};
            assign wrap         = ~masked_reach[N_SLOTS-1];

            assign level_first[level] = wrap ? full_first : masked_first;
            assign level_reach[level] = wrap ? full_reach : masked_reach;
        end
    endgenerate

    // PICK
    reg [N_SLOTS-1:0] pick_vector;
    integer           level_index;

    always @(*) begin
        pick_vector = {N_SLOTS{1'b0}};
        for (level_index = 0; level_index < LEVELS; level_index = level_index + 1) begin
            pick_vector = pick_vector | (level_first[level_index] & {N_SLOTS{level_top[level_index]}});
        end
    end

    assign pick_onehot = pick_vector;
    assign pick_valid  = |level_top;
    assign pick_slot   = encode_slot(pick_vector);

    // GRANT MATCH, CYCLE 1
    // The credit recount after a link exit shares the HopID compare, and a
    // grant in the same cycle holds the recount for a cycle.
    wire [7:0]         match_hop;
    wire [N_SLOTS-1:0] hop_match;
    wire [N_SLOTS-1:0] grant_match;
    wire [N_SLOTS-1:0] recount_match;
    reg                grant_valid_q;
    reg  [N_SLOTS-1:0] grant_match_q;
    reg                grant_matched_q;
    reg  [SLOT_BITS-1:0] grant_slot_q;
    reg  [7:0]         grant_hop_q;
    reg  [7:0]         grant_count_q;
    reg  [7:0]         grant_count_less_one_q;
    reg                grant_count_nonzero_q;
    reg  [31:0]        grant_timestamp_q;

    genvar slot;
    generate
        for (slot = 0; slot < N_SLOTS; slot = slot + 1) begin : g_hop_match
            assign hop_match[slot] = bound[slot] & (slot_hop[slot] == match_hop);
        end
    endgenerate

    assign match_hop     = grant_valid ? grant_hop : recount_hop;
    assign grant_match   = hop_match & {N_SLOTS{grant_valid}};
    assign recount_stall = grant_valid;

    always @(posedge core_clk) begin
        if (core_reset) begin
            grant_valid_q          <= 1'b0;
            grant_match_q          <= {N_SLOTS{1'b0}};
            grant_matched_q        <= 1'b0;
            grant_slot_q           <= {SLOT_BITS{1'b0}};
            grant_hop_q            <= 8'd0;
            grant_count_q          <= 8'd0;
            grant_count_less_one_q <= 8'd0;
            grant_count_nonzero_q  <= 1'b0;
            grant_timestamp_q      <= 32'd0;
        end else begin
            grant_valid_q          <= grant_valid;
            grant_match_q          <= grant_match;
            grant_matched_q        <= |grant_match;
            grant_slot_q           <= encode_slot(grant_match);
            grant_hop_q            <= grant_hop;
            grant_count_q          <= grant_count;
            grant_count_less_one_q <= grant_count - 8'd1;
            grant_count_nonzero_q  <= |grant_count;
            grant_timestamp_q      <= grant_timestamp;
        end
    end

    // GRANT EVENT, CYCLE 2
    reg [31:0] unmatched_count;
    wire       unmatched_increment;

    assign grant_event_valid     = grant_valid_q;
    assign grant_event_matched   = grant_matched_q;
    assign grant_event_hop       = grant_hop_q;
    assign grant_event_slot      = grant_slot_q;
    assign grant_event_count     = grant_count_q;
    assign grant_event_timestamp = grant_timestamp_q;

    assign unmatched_increment = grant_valid_q & ~grant_matched_q;

    always @(posedge core_clk) begin
        if (core_reset) begin
            unmatched_count <= 32'd0;
        end else if (grant_unmatched_clear) begin
            unmatched_count <= {31'd0, unmatched_increment};
        end else if (unmatched_increment & ~&unmatched_count) begin
            unmatched_count <= unmatched_count + 32'd1;
        end
    end

    assign grant_unmatched = unmatched_count;

    // PICK HISTORY
    reg [N_SLOTS-1:0] pick_q;
    reg [N_SLOTS-1:0] pick_report_q;
    reg [31:0]        pick_timestamp_q;
    reg [7:0]         picked_hop;
    integer           hop_index;

    always @(posedge core_clk) begin
        if (core_reset) begin
            pick_q           <= {N_SLOTS{1'b0}};
            pick_report_q    <= {N_SLOTS{1'b0}};
            pick_timestamp_q <= 32'd0;
        end else begin
            pick_q        <= pick_vector;
            pick_report_q <= pick_vector & report;
            if (pick_valid) begin
                pick_timestamp_q <= timestamp;
            end
        end
    end

    always @(*) begin
        picked_hop = 8'd0;
        for (hop_index = 0; hop_index < N_SLOTS; hop_index = hop_index + 1) begin
            picked_hop = picked_hop | (slot_hop[hop_index] & {8{pick_q[hop_index]}});
        end
    end

    // The pick event leaves one cycle after the pick, with the pick
    // cycle's timestamp, to keep the event logic out of the pick loop.
    assign pick_hop_q           = picked_hop;
    assign pick_event_valid     = |pick_report_q;
    assign pick_event_slot      = encode_slot(pick_q);
    assign pick_event_hop       = picked_hop;
    assign pick_event_timestamp = pick_timestamp_q;

    // PATH CONFIGURATION PORT
    reg  [2:0]         config_state;
    reg  [7:0]         sweep_address;
    reg                sweep_finished;
    reg                config_write_q;
    reg  [7:0]         config_index_q;
    reg  [31:0]        config_wdata_q;
    reg  [31:0]        config_old_q;
    reg                config_done_q;
    reg                config_refused_q;
    reg  [N_SLOTS-1:0] new_select_q;
    reg  [N_SLOTS-1:0] old_select_q;
    reg                new_bound_q;
    reg                new_owned_q;    // new slot already bound to this HopID
    reg                old_owned_q;    // old slot still bound to this HopID
    reg  [7:0]         new_slot_hop;
    reg  [7:0]         old_slot_hop;
    reg                new_slot_bound;
    reg                old_slot_bound;
    reg                new_enable_q;
    reg                new_in_range_q;
    reg                old_enable_q;
    reg  [N_SLOTS-1:0] rebind_q;
    integer            slot_index;
    wire               config_accept;
    wire               memory_enable;
    wire               memory_write;
    wire [7:0]         memory_address;
    wire [31:0]        memory_wdata;
    wire [31:0]        memory_rdata;

    assign config_accept   = (config_state == STATE_IDLE) & host_path_valid;
    assign host_path_ready = (config_state == STATE_IDLE);
    assign host_path_done  = config_done_q;
    assign host_path_refused = config_refused_q;
    assign host_path_rdata = config_old_q;
    assign sweep_done      = sweep_finished;
    assign slot_rebind     = rebind_q;

    // REFUSAL CHECK
    wire [N_SLOTS-1:0] eligible_any;
    wire [N_SLOTS-1:0] headroom_nonzero;
    wire [N_SLOTS-1:0] slot_busy;
    wire               new_conflict;
    wire               old_conflict;
    wire               config_refuse;
    wire               config_apply;
    wire [N_SLOTS-1:0] bind_new;
    wire [N_SLOTS-1:0] unbind_old;

    generate
        for (slot = 0; slot < N_SLOTS; slot = slot + 1) begin : g_busy
            wire [LEVELS-1:0] slot_levels;
            genvar level_bit;
            for (level_bit = 0; level_bit < LEVELS; level_bit = level_bit + 1) begin : g_levels
                assign slot_levels[level_bit] = eligible_level[level_bit][slot];
            end
            assign eligible_any[slot]     = |slot_levels;
            assign headroom_nonzero[slot] = |slot_headroom[slot];
            assign slot_busy[slot]        = work_if_idle[slot] | work_if_picked[slot] | eligible_any[slot]
                                          | (bound[slot] & (headroom_nonzero[slot] | grant_match[slot] | grant_match_q[slot]));
        end
    endgenerate

    assign new_conflict  = new_enable_q & (~new_in_range_q | (new_bound_q & ~new_owned_q) | |(new_select_q & slot_busy));
    assign old_conflict  = old_enable_q & old_owned_q & |(old_select_q & slot_busy);
    assign config_refuse = new_conflict | old_conflict;
    assign config_apply  = (config_state == STATE_APPLY) & ~config_refuse;
    assign bind_new      = new_select_q & {N_SLOTS{config_apply & new_enable_q & new_in_range_q}};
    assign unbind_old    = old_select_q & ~bind_new & {N_SLOTS{config_apply & old_enable_q & old_owned_q}};

    // SLOT CONFIGURATION
    // One gate serves the configuration of every slot. It opens in each
    // apply cycle, whether or not the change is refused, which keeps the
    // refusal logic out of the enable.
    wire config_enable;
    wire config_clk;

    assign config_enable = core_reset | (config_state == STATE_APPLY);

    clock_gate u_clock_gate_config (
        .clk         (core_clk),
        .enable      (config_enable),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge core_clk) begin
        if (core_reset) begin
            config_state     <= STATE_SWEEP;
            sweep_address    <= 8'd0;
            sweep_finished   <= 1'b0;
            config_write_q   <= 1'b0;
            config_index_q   <= 8'd0;
            config_wdata_q   <= 32'd0;
            config_old_q     <= 32'd0;
            config_done_q    <= 1'b0;
            config_refused_q <= 1'b0;
            new_select_q     <= {N_SLOTS{1'b0}};
            old_select_q     <= {N_SLOTS{1'b0}};
            new_bound_q      <= 1'b0;
            new_owned_q      <= 1'b0;
            old_owned_q      <= 1'b0;
            new_enable_q     <= 1'b0;
            new_in_range_q   <= 1'b0;
            old_enable_q     <= 1'b0;
            rebind_q         <= {N_SLOTS{1'b0}};
        end else begin
            config_done_q    <= 1'b0;
            config_refused_q <= 1'b0;
            rebind_q         <= bind_new | unbind_old;
            case (config_state)
                STATE_SWEEP: begin
                    sweep_address <= sweep_address + 8'd1;
                    if (&sweep_address) begin
                        sweep_finished <= 1'b1;
                        config_state   <= STATE_IDLE;
                    end
                end
                STATE_IDLE: begin
                    if (host_path_valid) begin
                        config_write_q <= host_path_write;
                        config_index_q <= host_path_index;
                        config_wdata_q <= host_path_wdata;
                        config_state   <= STATE_CAPTURE;
                    end
                end
                STATE_CAPTURE: begin
                    config_old_q <= memory_rdata;
                    if (config_write_q) begin
                        config_state <= STATE_DECODE;
                    end else begin
                        config_done_q <= 1'b1;
                        config_state  <= STATE_IDLE;
                    end
                end
                STATE_DECODE: begin
                    new_enable_q   <= config_wdata_q[31];
                    new_in_range_q <= ({2'b00, config_wdata_q[29:24]} < N_SLOTS);
                    old_enable_q   <= config_old_q[31];
                    new_bound_q    <= new_slot_bound;
                    new_owned_q    <= new_slot_bound & (new_slot_hop == config_index_q);
                    old_owned_q    <= old_slot_bound & (old_slot_hop == config_index_q);
                    for (slot_index = 0; slot_index < N_SLOTS; slot_index = slot_index + 1) begin
                        new_select_q[slot_index] <= (config_wdata_q[29:24] == slot_index[5:0]);
                        old_select_q[slot_index] <= (config_old_q[29:24] == slot_index[5:0]);
                    end
                    if (~recount_busy) begin
                        config_state <= STATE_APPLY;
                    end
                end
                default: begin
                    config_done_q    <= 1'b1;
                    config_refused_q <= config_refuse;
                    config_state     <= STATE_IDLE;
                end
            endcase
        end
    end

    integer lookup_index;

    always @(*) begin
        new_slot_hop   = 8'd0;
        old_slot_hop   = 8'd0;
        new_slot_bound = 1'b0;
        old_slot_bound = 1'b0;
        for (lookup_index = 0; lookup_index < N_SLOTS; lookup_index = lookup_index + 1) begin
            if (config_wdata_q[29:24] == lookup_index[5:0]) begin
                new_slot_hop   = slot_hop[lookup_index];
                new_slot_bound = bound[lookup_index];
            end
            if (config_old_q[29:24] == lookup_index[5:0]) begin
                old_slot_hop   = slot_hop[lookup_index];
                old_slot_bound = bound[lookup_index];
            end
        end
    end

    // The sweep and the write-back of an accepted WRITE_PATH are the only
    // writes, and reads are issued as the request is accepted.
    assign memory_enable  = (config_state == STATE_SWEEP) | config_accept | config_apply;
    assign memory_write   = (config_state == STATE_SWEEP) | config_apply;
    assign memory_address = (config_state == STATE_SWEEP) ? sweep_address
                          : (config_state == STATE_IDLE)  ? host_path_index
                          : config_index_q;
    assign memory_wdata   = (config_state == STATE_SWEEP) ? 32'd0 : config_wdata_q;

    sram_256x32 u_path_memory (
        .clk        (core_clk),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (memory_wdata),
        .read_data  (memory_rdata)
    );

    // CREDIT REFILL
    // The far end's buffers are empty after training, so while the link is
    // not ACTIVE every slot's credit returns to its limit less the packets
    // of its HopID that still wait in the framer. This returns the credit of
    // cut packets and of grants lost in a retrain, and grants are not
    // applied then. No pick is made, so the recount takes the picked outcome
    // and the clear the idle one.
    wire credit_refill = ~link_active;
    wire refill_clear  = credit_refill & recount_clear;

    assign recount_match = hop_match & {N_SLOTS{credit_refill & recount_valid & ~grant_valid}};

    // SLOT UPDATE
    // Every slot computes its next credit and eligibility for both pick
    // outcomes from registers alone, and the one-hot pick only selects.
    wire [N_SLOTS-1:0] last_at_pointer;
    wire [N_SLOTS-1:0] limit_nonzero;
    wire [7:0]         new_limit;
    wire [7:0]         new_weight_less_one;
    wire [2:0]         new_priority;

    assign new_limit           = config_wdata_q[7:0];
    assign new_weight_less_one = (config_wdata_q[15:8] == 8'd0) ? 8'd0 : config_wdata_q[15:8] - 8'd1;
    assign new_priority        = config_wdata_q[18:16];

    generate
        for (slot = 0; slot < N_SLOTS; slot = slot + 1) begin : g_slot
            wire       grant_add;
            wire [8:0] less_count;
            wire [8:0] less_count_less_one;
            wire [7:0] headroom_plus_one;
            wire [7:0] headroom_if_idle;
            wire [7:0] headroom_if_picked;
            wire       credit_if_idle;
            wire       credit_if_picked;
            wire       eligible_if_idle;
            wire       eligible_if_picked;
            wire       eligible_next;
            wire       level_picked;

            assign last_at_pointer[slot] = (slot_run[slot] == 8'd0);
            assign level_picked          = level_top[slot_priority[slot]];

            assign grant_add           = grant_match_q[slot] & grant_count_nonzero_q & link_active;
            assign limit_nonzero[slot] = |slot_limit[slot];
            assign less_count          = {1'b0, slot_headroom[slot]} - {1'b0, grant_count_q};
            assign less_count_less_one = {1'b0, slot_headroom[slot]} - {1'b0, grant_count_less_one_q};
            assign headroom_plus_one   = slot_headroom[slot] + 8'd1;

            assign headroom_if_idle   = refill_clear        ? 8'd0
                                      : ~grant_add          ? slot_headroom[slot]
                                      : less_count[8]          ? 8'd0
                                      : less_count[7:0];
            assign headroom_if_picked = ~grant_add          ? headroom_plus_one
                                      : less_count_less_one[8] ? 8'd0
                                      : less_count_less_one[7:0];

            // A grant of one or more credits leaves a nonzero credit under a nonzero limit.
            assign credit_if_idle   = grant_add ? limit_nonzero[slot] : (slot_headroom[slot] != slot_limit[slot]);
            assign credit_if_picked = grant_add ? limit_nonzero[slot] : (headroom_plus_one != slot_limit[slot]);

            assign eligible_if_idle   = work_if_idle[slot] & bound[slot] & credit_if_idle;
            assign eligible_if_picked = work_if_picked[slot] & bound[slot] & credit_if_picked;
            assign eligible_next      = pick_vector[slot] ? eligible_if_picked : eligible_if_idle;

            always @(posedge core_clk) begin
                if (core_reset) begin
                    bound[slot]          <= 1'b0;
                    slot_headroom[slot]  <= 8'd0;
                    slot_run[slot]       <= 8'd0;
                    report[slot]         <= 1'b0;
                end else if (bind_new[slot]) begin
                    bound[slot]          <= 1'b1;
                    slot_headroom[slot]  <= 8'd0;
                    slot_run[slot]       <= new_weight_less_one;
                    report[slot]         <= 1'b0;
                end else if (unbind_old[slot]) begin
                    bound[slot]          <= 1'b0;
                    slot_headroom[slot]  <= 8'd0;
                    report[slot]         <= 1'b0;
                end else begin
                    slot_headroom[slot] <= (pick_vector[slot] | recount_match[slot]) ? headroom_if_picked : headroom_if_idle;
                    report[slot]        <= grant_match_q[slot] | (report[slot] & ~pick_vector[slot]);
                    if (level_picked) begin
                        slot_run[slot] <= (pick_vector[slot] & ~last_at_pointer[slot]) ? slot_run[slot] - 8'd1 : slot_weight[slot];
                    end
                end
            end

            config_covers_load: assert property (@(posedge core_clk)
                (core_reset | bind_new[slot]) |-> config_enable);

            always @(posedge config_clk) begin
                if (core_reset) begin
                    slot_hop[slot]      <= 8'd0;
                    slot_priority[slot] <= 3'd0;
                    slot_weight[slot]   <= 8'd0;
                    slot_limit[slot]    <= 8'd0;
                end else if (bind_new[slot]) begin
                    slot_hop[slot]      <= config_index_q;
                    slot_priority[slot] <= new_priority;
                    slot_weight[slot]   <= new_weight_less_one;
                    slot_limit[slot]    <= new_limit;
                end
            end

            for (level = 0; level < LEVELS; level = level + 1) begin : g_eligible
                always @(posedge core_clk) begin
                    if (core_reset) begin
                        eligible_level[level][slot] <= 1'b0;
                    end else begin
                        eligible_level[level][slot] <= eligible_next & (slot_priority[slot] == level);
                    end
                end
            end
        end
    endgenerate

    // ROUND-ROBIN POINTERS
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_pointer
            always @(posedge core_clk) begin
                if (core_reset) begin
                    pointer_mask[level] <= {N_SLOTS{1'b1}};
                end else if (level_top[level]) begin
                    pointer_mask[level] <= level_reach[level] & ~(level_first[level] & last_at_pointer);
                end
            end
        end
    endgenerate

    // GRANT TO ELIGIBILITY CHECK
    // A matched grant seen in cycle 1 and applied in cycle 2, with the link
    // ACTIVE, must leave its slot eligible in cycle 4 when the slot had work
    // and was not picked in cycles 2 and 3, and an eligible slot must then be
    // picked unless picks are held. A grant met by a link exit is not applied,
    // and the recount returns the slot's credit instead.
    generate
        for (slot = 0; slot < N_SLOTS; slot = slot + 1) begin : g_grant_check
            grant_to_eligible: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
                !($past(grant_match[slot], 3) && $past(grant_count != 8'd0, 3) && $past(limit_nonzero[slot], 3)
                  && $past(link_active, 2)
                  && $past(work_if_idle[slot], 2) && !$past(pick_vector[slot], 2)
                  && $past(work_if_idle[slot], 1) && !$past(pick_vector[slot], 1))
                || (eligible_any[slot] && (!pick_allowed || pick_valid)));
        end
    endgenerate

    recount_before_active: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
        $rose(link_active) |-> !recount_busy);

    pick_onehot_check: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
        ((pick_vector & (pick_vector - 1'b1)) == {N_SLOTS{1'b0}}) && (pick_valid == |pick_vector));

endmodule
