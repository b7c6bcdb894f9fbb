// Packet queue, header and pattern payload generation for the TX transport stream.
module tx_framer #(
    parameter N_SLOTS = 32
) (
    input  wire                       core_clk,
    input  wire                       core_reset,
    input  wire                       scan_en,

    input  wire                       packet_valid,
    input  wire [$clog2(N_SLOTS)-1:0] packet_slot,
    input  wire [7:0]                 packet_hop,
    input  wire [6:0]                 packet_length,
    input  wire [7:0]                 packet_pattern,
    input  wire [15:0]                packet_seq,
    output wire                       pick_ready,

    input  wire                       host_pattern_valid,
    input  wire                       host_pattern_write,
    input  wire [7:0]                 host_pattern_index,
    input  wire [63:0]                host_pattern_wdata,
    output wire                       host_pattern_ready,
    output wire                       host_pattern_done,
    output wire [63:0]                host_pattern_rdata,

    input  wire                       ordered_set_slot,
    input  wire                       lane_ready,
    output wire [31:0]                tx_dword,
    output wire [31:0]                tx_dwords,

    input  wire                       link_active,
    input  wire                       recount_stall,
    output wire                       recount_clear,
    output wire                       recount_valid,
    output wire [7:0]                 recount_hop,
    output wire                       recount_busy
);

    localparam [31:0] PRBS_TAPS = 32'h8020_0003;
    localparam        DEPTH     = 5;

    localparam [1:0] PHASE_HEADER  = 2'd0;
    localparam [1:0] PHASE_SEQ     = 2'd1;
    localparam [1:0] PHASE_PATTERN = 2'd2;

    // Column j holds the state reached after 32 bit steps from state bit j alone.
    function automatic [1023:0] prbs_matrix(input [31:0] taps);
        integer    column;
        integer    step;
        reg [31:0] state;
        begin
            prbs_matrix = {1024{1'b0}};
            for (column = 0; column < 32; column = column + 1) begin
                state = 32'd1 << column;
                for (step = 0; step < 32; step = step + 1) begin
                    state = (state >> 1) ^ (state[0] ? taps : 32'd0);
                end
                prbs_matrix[column*32 +: 32] = state;
            end
        end
    endfunction

    localparam [1023:0] PRBS_STEP32 = prbs_matrix(PRBS_TAPS);

    function automatic [31:0] prbs_advance(input [31:0] state);
        integer column;
        begin
            prbs_advance = 32'd0;
            for (column = 0; column < 32; column = column + 1) begin
                prbs_advance = prbs_advance ^ (PRBS_STEP32[column*32 +: 32] & {32{state[column]}});
            end
        end
    endfunction

    // CRC-8, polynomial 0x07, over header bits 31:8 from bit 31 down.
    function automatic [7:0] header_check(input [23:0] bits);
        integer   position;
        reg [7:0] crc;
        reg       feedback;
        begin
            crc = 8'd0;
            for (position = 23; position >= 0; position = position - 1) begin
                feedback = crc[7] ^ bits[position];
                crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
            end
            header_check = crc;
        end
    endfunction

    // INPUT STAGE
    reg        in_valid_q;
    reg [7:0]  in_hop_q;
    reg [6:0]  in_length_q;
    reg [7:0]  in_pattern_q;
    reg [15:0] in_seq_q;
    wire [23:0] in_header_bits;
    wire [31:0] in_header;

    always @(posedge core_clk) begin
        if (core_reset) begin
            in_valid_q   <= 1'b0;
            in_hop_q     <= 8'd0;
            in_length_q  <= 7'd0;
            in_pattern_q <= 8'd0;
            in_seq_q     <= 16'd0;
        end else begin
            in_valid_q   <= packet_valid;
            in_hop_q     <= packet_hop;
            in_length_q  <= packet_length;
            in_pattern_q <= packet_pattern;
            in_seq_q     <= packet_seq;
        end
    end

    assign in_header_bits = {4'h1, in_hop_q, 4'h0, 1'b0, in_length_q};
    assign in_header      = {in_header_bits, header_check(in_header_bits)};

    // PACKET QUEUE
    reg  [31:0]      entry_header  [0:DEPTH-1];
    reg  [6:0]       entry_length  [0:DEPTH-1];
    reg  [7:0]       entry_pattern [0:DEPTH-1];
    reg  [15:0]      entry_seq     [0:DEPTH-1];
    reg  [31:0]      entry_first   [0:DEPTH-1];   // payload dword 1
    reg  [1:0]       entry_mode    [0:DEPTH-1];
    reg  [DEPTH-1:0] entry_used;
    reg  [DEPTH-1:0] entry_ready;                 // pattern prepared or none needed
    reg  [DEPTH-1:0] entry_requested;
    reg  [2:0]       head;
    reg  [2:0]       tail;
    reg  [3:0]       used_count;
    reg              pick_ready_q;
    wire             enqueue;
    wire             dequeue;
    wire [3:0]       used_next;
    wire [3:0]       held_next;

    assign enqueue   = in_valid_q;
    assign used_next = used_count + {3'b000, enqueue} - {3'b000, dequeue};
    assign held_next = used_next + {3'b000, packet_valid};

    // A pick is delivered two cycles later through the input stage, so
    // ready is given only while two places are free beyond those held.
    always @(posedge core_clk) begin
        if (core_reset) begin
            head         <= 3'd0;
            tail         <= 3'd0;
            used_count   <= 4'd0;
            pick_ready_q <= 1'b0;
        end else begin
            if (enqueue) begin
                tail <= (tail == DEPTH - 1) ? 3'd0 : tail + 3'd1;
            end
            if (dequeue) begin
                head <= (head == DEPTH - 1) ? 3'd0 : head + 3'd1;
            end
            used_count   <= used_next;
            pick_ready_q <= (held_next <= DEPTH - 2);
        end
    end

    assign pick_ready = pick_ready_q;

    // PATTERN MEMORY
    // The host goes first; a preparation read waits for a free cycle.
    reg  [2:0]  prep_pointer;
    reg         prep_read_q;
    reg  [2:0]  prep_read_entry_q;
    reg  [15:0] prep_read_seq_q;
    reg         prep_data_q;
    reg  [2:0]  prep_data_entry_q;
    reg  [15:0] prep_data_seq_q;
    reg  [63:0] pattern_data_q;
    reg         host_write_q;
    reg         host_read_q;
    reg         host_read_done_q;
    wire        prep_skip;
    wire        prep_issue;
    wire [63:0] memory_rdata;

    assign prep_skip  = entry_used[prep_pointer] & (entry_ready[prep_pointer] | entry_requested[prep_pointer]);
    assign prep_issue = entry_used[prep_pointer] & ~entry_ready[prep_pointer] & ~entry_requested[prep_pointer]
                      & ~host_pattern_valid;

    sram_256x64 u_pattern_memory (
        .clk        (core_clk),
        .enable     (host_pattern_valid | prep_issue),
        .write      (host_pattern_valid & host_pattern_write),
        .address    (host_pattern_valid ? host_pattern_index : entry_pattern[prep_pointer]),
        .write_data (host_pattern_wdata),
        .read_data  (memory_rdata)
    );

    always @(posedge core_clk) begin
        if (core_reset) begin
            prep_pointer      <= 3'd0;
            prep_read_q       <= 1'b0;
            prep_read_entry_q <= 3'd0;
            prep_read_seq_q   <= 16'd0;
            prep_data_q       <= 1'b0;
            prep_data_entry_q <= 3'd0;
            prep_data_seq_q   <= 16'd0;
            pattern_data_q    <= 64'd0;
            host_write_q      <= 1'b0;
            host_read_q       <= 1'b0;
            host_read_done_q  <= 1'b0;
        end else begin
            if (prep_skip | prep_issue) begin
                prep_pointer <= (prep_pointer == DEPTH - 1) ? 3'd0 : prep_pointer + 3'd1;
            end
            prep_read_q       <= prep_issue;
            prep_read_entry_q <= prep_pointer;
            prep_read_seq_q   <= entry_seq[prep_pointer];
            prep_data_q       <= prep_read_q;
            prep_data_entry_q <= prep_read_entry_q;
            prep_data_seq_q   <= prep_read_seq_q;
            if (prep_read_q | host_read_q) begin
                pattern_data_q <= memory_rdata;
            end
            host_write_q     <= host_pattern_valid & host_pattern_write;
            host_read_q      <= host_pattern_valid & ~host_pattern_write;
            host_read_done_q <= host_read_q;
        end
    end

    assign host_pattern_ready = 1'b1;
    assign host_pattern_done  = host_write_q | host_read_done_q;
    assign host_pattern_rdata = pattern_data_q;

    // FIRST PAYLOAD DWORD
    wire [31:0] pattern_seed;
    wire [1:0]  pattern_mode;
    wire [31:0] prbs_start;
    wire [31:0] prbs_first;
    wire [31:0] first_dword;

    localparam [31:0] PRBS_FIRST_OF_ONES = prbs_advance(32'hFFFF_FFFF);

    assign pattern_seed = pattern_data_q[31:0];
    assign pattern_mode = pattern_data_q[49:48];
    assign prbs_start   = pattern_seed ^ {16'h0000, prep_data_seq_q};
    assign prbs_first   = (prbs_start == 32'd0) ? PRBS_FIRST_OF_ONES : prbs_advance(prbs_start);
    assign first_dword  = (pattern_mode == 2'd0) ? prbs_first
                        : (pattern_mode == 2'd2) ? pattern_seed
                        : pattern_seed + 32'd1;

    // ENTRY FIELDS
    // One gate serves the header fields of every entry and one the first
    // dword and mode, each open in the cycles in which some entry loads.
    wire header_enable;
    wire first_enable;
    wire header_clk;
    wire first_clk;

    assign header_enable = core_reset | enqueue;
    assign first_enable  = core_reset | prep_data_q;

    clock_gate u_clock_gate_header (
        .clk         (core_clk),
        .enable      (header_enable),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    clock_gate u_clock_gate_first (
        .clk         (core_clk),
        .enable      (first_enable),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    // QUEUE ENTRIES
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire write_here;
            wire prepare_here;
            wire leave_here;

            assign write_here   = enqueue & (tail == entry);
            assign prepare_here = prep_data_q & (prep_data_entry_q == entry);
            assign leave_here   = dequeue & (head == entry);

            always @(posedge core_clk) begin
                if (core_reset) begin
                    entry_used[entry]      <= 1'b0;
                    entry_ready[entry]     <= 1'b0;
                    entry_requested[entry] <= 1'b0;
                end else begin
                    if (leave_here) begin
                        entry_used[entry]      <= 1'b0;
                        entry_ready[entry]     <= 1'b0;
                        entry_requested[entry] <= 1'b0;
                    end
                    if (write_here) begin
                        entry_used[entry]      <= 1'b1;
                        entry_ready[entry]     <= (in_length_q[6:1] == 6'd0);
                        entry_requested[entry] <= 1'b0;
                    end
                    if (prep_issue & (prep_pointer == entry)) begin
                        entry_requested[entry] <= 1'b1;
                    end
                    if (prepare_here) begin
                        entry_ready[entry] <= 1'b1;
                    end
                end
            end

            header_covers_load: assert property (@(posedge core_clk)
                (core_reset | write_here) |-> header_enable);

            first_covers_load: assert property (@(posedge core_clk)
                (core_reset | prepare_here) |-> first_enable);

            always @(posedge header_clk) begin
                if (core_reset) begin
                    entry_header[entry]  <= 32'd0;
                    entry_length[entry]  <= 7'd0;
                    entry_pattern[entry] <= 8'd0;
                    entry_seq[entry]     <= 16'd0;
                end else if (write_here) begin
                    entry_header[entry]  <= in_header;
                    entry_length[entry]  <= in_length_q;
                    entry_pattern[entry] <= in_pattern_q;
                    entry_seq[entry]     <= in_seq_q;
                end
            end

            always @(posedge first_clk) begin
                if (core_reset) begin
                    entry_first[entry] <= 32'd0;
                    entry_mode[entry]  <= 2'd0;
                end else if (prepare_here) begin
                    entry_first[entry] <= first_dword;
                    entry_mode[entry]  <= pattern_mode;
                end
            end
        end
    endgenerate

    // SEND
    reg  [1:0]  phase;
    reg  [6:0]  pattern_left;   // pattern dwords still to send
    reg  [31:0] pattern_value;
    reg  [1:0]  send_mode;
    reg  [31:0] seq_dword;
    reg  [31:0] tx_dword_q;
    reg         tx_data_q;
    reg  [31:0] sent_count;
    reg         header_held;    // tx_dword_q holds a header the lane has not taken
    wire        header_kept;    // the held header waits for the link to be ACTIVE
    wire        head_ready;
    wire [31:0] head_header;
    wire [6:0]  head_length;
    wire [31:0] pattern_next;

    assign head_ready  = entry_used[head] & entry_ready[head];
    assign head_header = entry_header[head];
    assign head_length = entry_length[head];
    // No packet starts while the link is not ACTIVE: the queue is not read,
    // and a header held in the output register stays there while the lane
    // is given idle dwords in its place. In DISABLED and WAIT_PHY every
    // block is a data slot, and so are the slots between an exit and the
    // first ordered set, so without this the waiting packets would go into
    // lanes that the far end does not receive. They are sent whole once the
    // link is ACTIVE again, and their credit stays spent. A packet already
    // started at the exit goes on until the first ordered set cuts it.
    assign header_kept = header_held & ~link_active;
    assign dequeue     = lane_ready & (phase == PHASE_HEADER) & head_ready & link_active;

    assign pattern_next = (send_mode == 2'd0) ? prbs_advance(pattern_value)
                        : (send_mode == 2'd2) ? pattern_value
                        : pattern_value + 32'd1;

    always @(posedge core_clk) begin
        if (core_reset) begin
            phase         <= PHASE_HEADER;
            pattern_left  <= 7'd0;
            pattern_value <= 32'd0;
            send_mode     <= 2'd0;
            seq_dword     <= 32'd0;
            tx_dword_q    <= 32'd0;
            tx_data_q     <= 1'b0;
        end else if (ordered_set_slot) begin
            // A packet cut by retraining is dropped at the first ordered
            // set, not resumed, because the far end's checker ends it there.
            // The lane takes no data in ordered-set slots, so every data
            // block before the cut still carries the packet's own dwords.
            // A packet whose header is still waiting in the output register
            // has not started, so it is held and sent whole after the
            // retrain.
            if (~header_held) begin
                phase      <= PHASE_HEADER;
                tx_dword_q <= 32'd0;
                tx_data_q  <= 1'b0;
            end
        end else if (lane_ready & ~header_kept) begin
            case (phase)
                PHASE_SEQ: begin
                    tx_dword_q <= seq_dword;
                    tx_data_q  <= 1'b1;
                    if (pattern_left != 7'd0) begin
                        phase <= PHASE_PATTERN;
                    end else begin
                        phase <= PHASE_HEADER;
                    end
                end
                PHASE_PATTERN: begin
                    tx_dword_q    <= pattern_value;
                    tx_data_q     <= 1'b1;
                    pattern_value <= pattern_next;
                    pattern_left  <= pattern_left - 7'd1;
                    if (pattern_left == 7'd1) begin
                        phase <= PHASE_HEADER;
                    end
                end
                default: begin
                    if (head_ready & link_active) begin
                        tx_dword_q    <= head_header;
                        tx_data_q     <= 1'b1;
                        pattern_left  <= (head_length == 7'd0) ? 7'd0 : head_length - 7'd1;
                        pattern_value <= entry_first[head];
                        send_mode     <= entry_mode[head];
                        seq_dword     <= {head_header[27:20], 8'h00, entry_seq[head]};
                        if (head_length != 7'd0) begin
                            phase <= PHASE_SEQ;
                        end
                    end else begin
                        tx_dword_q <= 32'd0;
                        tx_data_q  <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            header_held <= 1'b0;
        end else if (lane_ready & ~ordered_set_slot & ~header_kept) begin
            header_held <= (phase == PHASE_HEADER) & head_ready & link_active;
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            sent_count <= 32'd0;
        end else if (lane_ready & tx_data_q & ~header_kept) begin
            sent_count <= sent_count + 32'd1;
        end
    end

    assign tx_dword  = header_kept ? 32'd0 : tx_dword_q;
    assign tx_dwords = sent_count;

    // CREDIT RECOUNT
    // Packets that wait here at a link exit are sent after the retrain, so
    // their credit stays spent. While the link is down the scheduler clears
    // every slot's spent credit and takes one back for the HopID of each
    // waiting packet, the five entries and then a header held in the output
    // register. Any change of the queue restarts the walk.
    localparam [2:0] HELD_INDEX = DEPTH;

    reg        link_active_q;
    reg        recount_clear_q;
    reg        recount_walk;
    reg  [2:0] recount_index;
    integer    position;
    wire       packet_taken;
    wire       recount_start;
    wire       recount_last;

    assign packet_taken  = header_held & lane_ready & ~ordered_set_slot & link_active;
    assign recount_start = ~link_active & (link_active_q | enqueue | dequeue | packet_taken);
    assign recount_last  = (recount_index == HELD_INDEX);

    always @(posedge core_clk) begin
        if (core_reset) begin
            link_active_q   <= 1'b0;
            recount_clear_q <= 1'b0;
            recount_walk    <= 1'b0;
            recount_index   <= 3'd0;
        end else begin
            link_active_q   <= link_active;
            recount_clear_q <= recount_start;
            if (recount_start) begin
                recount_walk  <= 1'b1;
                recount_index <= 3'd0;
            end else if (recount_walk & ~recount_clear_q & ~recount_stall) begin
                recount_walk  <= ~recount_last;
                recount_index <= recount_index + 3'd1;
            end
        end
    end

    reg       walk_waiting;
    reg [7:0] walk_hop;

    always @(*) begin
        walk_waiting = header_held;
        walk_hop     = tx_dword_q[27:20];
        for (position = 0; position < DEPTH; position = position + 1) begin
            if (recount_index == position[2:0]) begin
                walk_waiting = entry_used[position];
                walk_hop     = entry_header[position][27:20];
            end
        end
    end

    assign recount_clear = recount_clear_q;
    assign recount_valid = recount_walk & ~recount_clear_q & walk_waiting;
    assign recount_hop   = walk_hop;
    assign recount_busy  = recount_walk;

    // NO START WHILE DOWN CHECK
    // In a cycle in which the lane takes data with the link not ACTIVE, the
    // queue is not read and a held header does not reach the lane.
    start_needs_active: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
        (lane_ready && !ordered_set_slot && !link_active) |-> (!dequeue && (!header_held || tx_dword == 32'd0)));

endmodule
