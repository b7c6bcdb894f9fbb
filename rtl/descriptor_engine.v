// Per-slot transfer state, descriptor fetch and packet hand-off to the framer.
module descriptor_engine #(
    parameter N_SLOTS = 32
) (
    input  wire                       core_clk,
    input  wire                       core_reset,
    input  wire                       scan_en,
    input  wire [31:0]                timestamp,

    input  wire [N_SLOTS-1:0]         slot_bound,
    input  wire [N_SLOTS-1:0]         slot_rebind,
    input  wire                       pick_valid,
    input  wire [N_SLOTS-1:0]         pick_onehot,
    input  wire [$clog2(N_SLOTS)-1:0] pick_slot,
    output wire [N_SLOTS-1:0]         work_if_picked,
    output wire [N_SLOTS-1:0]         work_if_idle,

    output wire                       packet_valid,
    output wire [$clog2(N_SLOTS)-1:0] packet_slot,
    output wire [6:0]                 packet_length,
    output wire [7:0]                 packet_pattern,
    output wire [15:0]                packet_seq,

    input  wire                       slot_command_valid,
    input  wire                       slot_command_start,
    input  wire [$clog2(N_SLOTS)-1:0] slot_command_slot,
    input  wire [7:0]                 slot_command_descriptor,
    output wire                       slot_command_done,
    output wire                       slot_command_refused,

    input  wire                       host_desc_valid,
    input  wire                       host_desc_write,
    input  wire [7:0]                 host_desc_index,
    input  wire [127:0]               host_desc_wdata,
    output wire                       host_desc_ready,
    output wire                       host_desc_done,
    output wire [127:0]               host_desc_rdata,

    output wire                       desc_event_valid,
    output wire [$clog2(N_SLOTS)-1:0] desc_event_slot,
    output wire [7:0]                 desc_event_descriptor,
    output wire [31:0]                desc_event_timestamp
);

    localparam SLOT_BITS = $clog2(N_SLOTS);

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

    // SLOT STATE
    reg  [N_SLOTS-1:0] running;
    reg  [N_SLOTS-1:0] loaded;          // descriptor fields valid and count left
    reg  [N_SLOTS-1:0] use_next;        // fetch the chained descriptor next
    reg  [N_SLOTS-1:0] fetch_busy;
    reg  [N_SLOTS-1:0] chain;
    reg  [N_SLOTS-1:0] done_event;
    reg  [N_SLOTS-1:0] gap_short;       // gap of 0 or 1
    reg  [7:0]         descriptor      [0:N_SLOTS-1];
    reg  [7:0]         next_descriptor [0:N_SLOTS-1];
    reg  [6:0]         length          [0:N_SLOTS-1];
    reg  [7:0]         pattern         [0:N_SLOTS-1];
    reg  [15:0]        remaining       [0:N_SLOTS-1];
    reg  [15:0]        gap_less_one    [0:N_SLOTS-1];
    reg  [15:0]        wait_count      [0:N_SLOTS-1];
    reg  [15:0]        seq_number      [0:N_SLOTS-1];

    // PACKET HAND-OFF
    // Fields are selected one cycle after the pick from the registered
    // one-hot, so the mux stays out of the pick loop. Sequence numbers
    // advance in that cycle too, which keeps back-to-back picks of one
    // slot in order.
    reg  [N_SLOTS-1:0]   pick_q;
    reg                  pick_valid_q;
    reg  [N_SLOTS-1:0]   event_q;
    reg  [31:0]          timestamp_q;
    reg  [6:0]           picked_length;
    reg  [7:0]           picked_pattern;
    reg  [15:0]          picked_seq;
    reg  [7:0]           picked_descriptor;
    wire [15:0]          seq_plus_one;
    wire                 seq_advance;
    integer              pick_index;

    always @(*) begin
        picked_length     = 7'd0;
        picked_pattern    = 8'd0;
        picked_seq        = 16'd0;
        picked_descriptor = 8'd0;
        for (pick_index = 0; pick_index < N_SLOTS; pick_index = pick_index + 1) begin
            picked_length     = picked_length | (length[pick_index] & {7{pick_q[pick_index]}});
            picked_pattern    = picked_pattern | (pattern[pick_index] & {8{pick_q[pick_index]}});
            picked_seq        = picked_seq | (seq_number[pick_index] & {16{pick_q[pick_index]}});
            picked_descriptor = picked_descriptor | (descriptor[pick_index] & {8{pick_q[pick_index]}});
        end
    end

    assign seq_plus_one = picked_seq + 16'd1;
    assign seq_advance  = pick_valid_q & (picked_length != 7'd0);

    assign packet_valid   = pick_valid_q;
    assign packet_slot    = encode_slot(pick_q);
    assign packet_length  = picked_length;
    assign packet_pattern = picked_pattern;
    assign packet_seq     = picked_seq;

    assign desc_event_valid      = |event_q;
    assign desc_event_slot       = encode_slot(pick_q);
    assign desc_event_descriptor = picked_descriptor;
    assign desc_event_timestamp  = timestamp_q;

    always @(posedge core_clk) begin
        if (core_reset) begin
            pick_q       <= {N_SLOTS{1'b0}};
            pick_valid_q <= 1'b0;
            timestamp_q  <= 32'd0;
        end else begin
            pick_q       <= pick_onehot;
            pick_valid_q <= pick_valid;
            timestamp_q  <= timestamp;
        end
    end

    // SLOT COMMANDS
    reg                command_taken;
    reg                command_done_q;
    reg                command_refused_q;
    wire               command_pending;
    wire [N_SLOTS-1:0] command_select;
    wire               command_refuse;
    wire [N_SLOTS-1:0] start_apply;
    wire [N_SLOTS-1:0] stop_apply;

    genvar slot;
    generate
        for (slot = 0; slot < N_SLOTS; slot = slot + 1) begin : g_command_select
            assign command_select[slot] = (slot_command_slot == slot);
        end
    endgenerate

    assign command_pending = slot_command_valid & ~command_taken;
    assign command_refuse  = slot_command_start & (~|(command_select & slot_bound) | |(command_select & running));
    assign start_apply     = command_select & {N_SLOTS{command_pending & slot_command_start & ~command_refuse}};
    assign stop_apply      = command_select & {N_SLOTS{command_pending & ~slot_command_start}};

    always @(posedge core_clk) begin
        if (core_reset) begin
            command_taken     <= 1'b0;
            command_done_q    <= 1'b0;
            command_refused_q <= 1'b0;
        end else begin
            command_done_q    <= command_pending;
            command_refused_q <= command_pending & command_refuse;
            if (command_pending) begin
                command_taken <= 1'b1;
            end else if (~slot_command_valid) begin
                command_taken <= 1'b0;
            end
        end
    end

    assign slot_command_done    = command_done_q;
    assign slot_command_refused = command_refused_q;

    // FETCH ARBITER
    reg  [N_SLOTS-1:0] fetch_select_q;
    reg                fetch_pending;
    reg  [N_SLOTS-1:0] fetch_mask;
    reg  [7:0]         fetch_address;
    wire [N_SLOTS-1:0] fetch_need;
    wire [N_SLOTS-1:0] need_masked;
    wire [N_SLOTS-1:0] masked_reach;
    wire [N_SLOTS-1:0] full_reach;
    wire [N_SLOTS-1:0] fetch_choice;
    wire [N_SLOTS-1:0] choice_reach;
    wire               fetch_issue;
    wire               fetch_arbitrate;
    integer            fetch_index;

    assign fetch_need      = running & ~loaded & ~fetch_busy;
    assign need_masked     = fetch_need & fetch_mask;
    assign masked_reach    = prefix_or(need_masked);
    assign full_reach      = prefix_or(fetch_need);
    assign fetch_choice    = masked_reach[N_SLOTS-1] ? need_masked & ~{masked_reach[N_SLOTS-2:0], 1'b0}
                                                     : fetch_need & ~{full_reach[N_SLOTS-2:0], 1'b0};
    assign choice_reach    = masked_reach[N_SLOTS-1] ? masked_reach : full_reach;
    assign fetch_issue     = fetch_pending & ~host_desc_valid;
    assign fetch_arbitrate = (~fetch_pending | fetch_issue) & |fetch_need;

    always @(*) begin
        fetch_address = 8'd0;
        for (fetch_index = 0; fetch_index < N_SLOTS; fetch_index = fetch_index + 1) begin
            fetch_address = fetch_address
                          | ((use_next[fetch_index] ? next_descriptor[fetch_index] : descriptor[fetch_index])
                             & {8{fetch_select_q[fetch_index]}});
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            fetch_select_q <= {N_SLOTS{1'b0}};
            fetch_pending  <= 1'b0;
            fetch_mask     <= {N_SLOTS{1'b1}};
        end else if (fetch_arbitrate) begin
            fetch_select_q <= fetch_choice;
            fetch_pending  <= 1'b1;
            fetch_mask     <= choice_reach & ~fetch_choice;
        end else if (fetch_issue) begin
            fetch_pending  <= 1'b0;
        end
    end

    // DESCRIPTOR MEMORY
    // The host goes first, and a waiting fetch reads in the next free cycle.
    wire         memory_enable;
    wire         memory_write;
    wire [7:0]   memory_address;
    wire [127:0] memory_rdata;
    reg          host_write_q;
    reg          host_read_q;
    reg          host_read_done_q;
    reg          fetch_read_q;
    reg  [N_SLOTS-1:0] fetch_read_select_q;
    reg  [7:0]   fetch_read_address_q;
    reg  [127:0] read_data_q;
    reg          land_valid_q;
    reg  [N_SLOTS-1:0] land_select_q;
    reg  [7:0]   land_address_q;

    assign memory_enable  = host_desc_valid | fetch_pending;
    assign memory_write   = host_desc_valid & host_desc_write;
    assign memory_address = host_desc_valid ? host_desc_index : fetch_address;

    sram_256x128 u_descriptor_memory (
        .clk        (core_clk),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (host_desc_wdata),
        .read_data  (memory_rdata)
    );

    always @(posedge core_clk) begin
        if (core_reset) begin
            host_write_q         <= 1'b0;
            host_read_q          <= 1'b0;
            host_read_done_q     <= 1'b0;
            fetch_read_q         <= 1'b0;
            fetch_read_select_q  <= {N_SLOTS{1'b0}};
            fetch_read_address_q <= 8'd0;
            land_valid_q         <= 1'b0;
            land_select_q        <= {N_SLOTS{1'b0}};
            land_address_q       <= 8'd0;
        end else begin
            host_write_q         <= host_desc_valid & host_desc_write;
            host_read_q          <= host_desc_valid & ~host_desc_write;
            host_read_done_q     <= host_read_q;
            fetch_read_q         <= fetch_issue;
            fetch_read_select_q  <= fetch_select_q;
            fetch_read_address_q <= fetch_address;
            land_valid_q         <= fetch_read_q;
            land_select_q        <= fetch_read_select_q & {N_SLOTS{fetch_read_q}};
            land_address_q       <= fetch_read_address_q;
        end
    end

    // READ DATA
    wire read_data_clk;

    clock_gate u_clock_gate_read_data (
        .clk         (core_clk),
        .enable      (core_reset | host_read_q | fetch_read_q),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk) begin
        if (core_reset) begin
            read_data_q <= 128'd0;
        end else if (host_read_q | fetch_read_q) begin
            read_data_q <= memory_rdata;
        end
    end

    assign host_desc_ready = 1'b1;
    assign host_desc_done  = host_write_q | host_read_done_q;
    assign host_desc_rdata = read_data_q;

    // DESCRIPTOR FIELDS
    wire [6:0]  field_length;
    wire [7:0]  field_pattern;
    wire [15:0] field_count;
    wire [7:0]  field_next;
    wire        field_chain;
    wire        field_event;
    wire [15:0] field_gap;
    wire [15:0] field_gap_less_one;
    wire        field_count_zero;

    assign field_length       = read_data_q[6:0];
    assign field_pattern      = read_data_q[15:8];
    assign field_count        = read_data_q[31:16];
    assign field_next         = read_data_q[39:32];
    assign field_chain        = read_data_q[40];
    assign field_event        = read_data_q[41];
    assign field_gap          = read_data_q[63:48];
    assign field_gap_less_one = (field_gap == 16'd0) ? 16'd0 : field_gap - 16'd1;
    assign field_count_zero   = (field_count == 16'd0);

    // DESCRIPTOR FIELDS
    // One gate serves the fields of every slot, which are gated apart from
    // the slot state whose writes follow the pick. The fetch, landing and
    // pick registers stand in for the per-slot write conditions, which
    // they cover.
    wire field_enable;
    wire field_clk;

    assign field_enable = core_reset | (|slot_rebind) | fetch_issue | land_valid_q | (|start_apply) | (|pick_q);

    clock_gate u_clock_gate_fields (
        .clk         (core_clk),
        .enable      (field_enable),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
    );

    // SLOT UPDATE
    // A pick is served even when a stop arrived in the cycle before, since
    // the scheduler's eligibility was registered from the work bits then.
    generate
        for (slot = 0; slot < N_SLOTS; slot = slot + 1) begin : g_slot
            wire last_packet;
            wire land;
            wire issue;

            assign last_packet = (remaining[slot] == 16'd1);
            assign land        = land_valid_q & land_select_q[slot] & running[slot] & ~loaded[slot]
                               & (descriptor[slot] == land_address_q);
            assign issue       = fetch_issue & fetch_select_q[slot];

            assign work_if_idle[slot]   = running[slot] & loaded[slot] & (remaining[slot] != 16'd0)
                                        & (wait_count[slot][15:1] == 15'd0);
            assign work_if_picked[slot] = running[slot] & loaded[slot] & (remaining[slot][15:1] != 15'd0)
                                        & gap_short[slot];

            always @(posedge core_clk) begin
                if (core_reset) begin
                    event_q[slot] <= 1'b0;
                end else begin
                    event_q[slot] <= pick_onehot[slot] & last_packet & done_event[slot];
                end
            end

            always @(posedge core_clk) begin
                if (core_reset) begin
                    fetch_busy[slot] <= 1'b0;
                end else if (fetch_arbitrate & fetch_choice[slot]) begin
                    fetch_busy[slot] <= 1'b1;
                end else if (land_valid_q & land_select_q[slot]) begin
                    fetch_busy[slot] <= 1'b0;
                end
            end

            always @(posedge core_clk) begin
                if (core_reset | slot_rebind[slot]) begin
                    running[slot]         <= 1'b0;
                    loaded[slot]          <= 1'b0;
                    use_next[slot]        <= 1'b0;
                    chain[slot]           <= 1'b0;
                    done_event[slot]      <= 1'b0;
                    gap_short[slot]       <= 1'b1;
                    remaining[slot]       <= 16'd0;
                    wait_count[slot]      <= 16'd0;
                end else begin
                    // pick
                    if (pick_onehot[slot]) begin
                        remaining[slot]  <= remaining[slot] - 16'd1;
                        wait_count[slot] <= gap_less_one[slot];
                        if (last_packet) begin
                            loaded[slot] <= 1'b0;
                            if (chain[slot]) begin
                                use_next[slot] <= 1'b1;
                            end else begin
                                running[slot] <= 1'b0;
                            end
                        end
                    end else if (wait_count[slot] != 16'd0) begin
                        wait_count[slot] <= wait_count[slot] - 16'd1;
                    end

                    // fetch issue and landing
                    if (issue) begin
                        use_next[slot] <= 1'b0;
                    end
                    if (land) begin
                        loaded[slot]     <= ~field_count_zero;
                        remaining[slot]  <= field_count;
                        chain[slot]      <= field_chain;
                        done_event[slot] <= field_event;
                        gap_short[slot]  <= (field_gap[15:1] == 15'd0);
                        if (field_count_zero) begin
                            if (field_chain) begin
                                use_next[slot] <= 1'b1;
                            end else begin
                                running[slot] <= 1'b0;
                            end
                        end
                    end

                    // commands
                    if (start_apply[slot]) begin
                        running[slot]  <= 1'b1;
                        loaded[slot]   <= 1'b0;
                        use_next[slot] <= 1'b0;
                    end
                    if (stop_apply[slot]) begin
                        running[slot] <= 1'b0;
                    end
                end
            end

            fields_cover_load: assert property (@(posedge core_clk)
                (core_reset | slot_rebind[slot] | issue | land | start_apply[slot] | (pick_q[slot] & seq_advance))
                |-> field_enable);

            always @(posedge field_clk) begin
                if (core_reset | slot_rebind[slot]) begin
                    descriptor[slot]      <= 8'd0;
                    next_descriptor[slot] <= 8'd0;
                    length[slot]          <= 7'd0;
                    pattern[slot]         <= 8'd0;
                    gap_less_one[slot]    <= 16'd0;
                    seq_number[slot]      <= 16'd0;
                end else begin
                    if (issue) begin
                        descriptor[slot] <= fetch_address;
                    end
                    if (land) begin
                        length[slot]          <= field_length;
                        pattern[slot]         <= field_pattern;
                        next_descriptor[slot] <= field_next;
                        gap_less_one[slot]    <= field_gap_less_one;
                    end
                    if (start_apply[slot]) begin
                        descriptor[slot] <= slot_command_descriptor;
                    end

                    // sequence number of the packet handed off this cycle
                    if (pick_q[slot] & seq_advance) begin
                        seq_number[slot] <= seq_plus_one;
                    end
                end
            end
        end
    endgenerate

endmodule
