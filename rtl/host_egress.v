// Host egress: responses, trace readout and event records onto the m_axis stream.
module host_egress #(
    parameter N_SLOTS = 32
) (
    input  wire                         core_clk,
    input  wire                         core_reset,
    input  wire                         scan_en,
    output reg  [31:0]                  m_axis_tdata,
    output wire [3:0]                   m_axis_tkeep,
    output reg                          m_axis_tvalid,
    output reg                          m_axis_tlast,
    input  wire                         m_axis_tready,
    input  wire                         response_valid,
    input  wire [31:0]                  response_data,
    input  wire                         response_last,
    output wire                         response_ready,
    input  wire                         trace_request,
    output reg                          trace_done,
    output reg                          trace_close_request,
    output reg                          trace_read_enable,
    output reg                          trace_read_bank,
    output reg  [7:0]                   trace_read_address,
    input  wire [127:0]                 trace_read_data,
    output reg                          trace_release,
    input  wire [1:0]                   trace_bank_closed,
    input  wire [8:0]                   trace_bank0_count,
    input  wire [8:0]                   trace_bank1_count,
    input  wire                         grant_events_enable,
    input  wire                         descriptor_events_enable,
    input  wire                         link_events_enable,
    input  wire                         grant_event_valid,
    input  wire                         grant_event_matched,
    input  wire [7:0]                   grant_event_hop,
    input  wire [$clog2(N_SLOTS)-1:0]   grant_event_slot,
    input  wire [7:0]                   grant_event_count,
    input  wire [31:0]                  grant_event_timestamp,
    input  wire                         pick_event_valid,
    input  wire [$clog2(N_SLOTS)-1:0]   pick_event_slot,
    input  wire [7:0]                   pick_event_hop,
    input  wire [31:0]                  pick_event_timestamp,
    input  wire                         desc_event_valid,
    input  wire [$clog2(N_SLOTS)-1:0]   desc_event_slot,
    input  wire [7:0]                   desc_event_descriptor,
    input  wire [31:0]                  desc_event_timestamp,
    input  wire                         link_event_valid,
    input  wire [2:0]                   link_event_new,
    input  wire [2:0]                   link_event_old,
    input  wire [2:0]                   link_event_cause,
    input  wire [31:0]                  link_event_timestamp,
    output reg  [31:0]                  event_overflow,
    input  wire                         event_overflow_clear
);

    localparam SLOT_BITS = $clog2(N_SLOTS);

    localparam [2:0] IDLE          = 3'd0;
    localparam [2:0] RESPONSE      = 3'd1;
    localparam [2:0] EVENT_WORD    = 3'd2;
    localparam [2:0] EVENT_TIME    = 3'd3;
    localparam [2:0] TRACE_CLOSE   = 3'd4;
    localparam [2:0] TRACE_HEAD    = 3'd5;
    localparam [2:0] TRACE_COUNT   = 3'd6;
    localparam [2:0] TRACE_ENTRIES = 3'd7;

    assign m_axis_tkeep = 4'hF;

    // OUTPUT QUEUE
    // Two entries sit behind the pin registers. m_axis_tready reaches only
    // the load enable of the pin registers and the read pointer, and the
    // writer sees a full flag taken from registers.
    reg  [31:0] queue_data0;
    reg  [31:0] queue_data1;
    reg  [1:0]  queue_last;
    reg  [1:0]  queue_write;       // write pointer with wrap bit
    reg  [1:0]  queue_read;        // read pointer with wrap bit
    wire        queue_full     = (queue_write ^ queue_read) == 2'b10;
    wire        queue_ready    = queue_write != queue_read;
    wire        output_advance = !m_axis_tvalid | m_axis_tready;

    always @(posedge core_clk) begin
        if (core_reset) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata  <= 32'd0;
            m_axis_tlast  <= 1'b0;
            queue_read    <= 2'd0;
        end else if (output_advance) begin
            m_axis_tvalid <= queue_ready;
            m_axis_tdata  <= queue_read[0] ? queue_data1 : queue_data0;
            m_axis_tlast  <= queue_last[queue_read[0]];
            queue_read    <= queue_read + {1'b0, queue_ready};
        end
    end

    reg         push;
    reg  [31:0] push_data;
    reg         push_last;

    always @(posedge core_clk) begin
        if (core_reset) begin
            queue_data0 <= 32'd0;
            queue_data1 <= 32'd0;
            queue_last  <= 2'b00;
            queue_write <= 2'd0;
        end else if (push) begin
            if (queue_write[0]) begin
                queue_data1   <= push_data;
                queue_last[1] <= push_last;
            end else begin
                queue_data0   <= push_data;
                queue_last[0] <= push_last;
            end
            queue_write <= queue_write + 2'd1;
        end
    end

    // EVENT CAPTURE
    // Events are registered once before queueing, so the sources' own
    // timing ends at these flops.
    reg [3:0]  record_valid;     // grant, pick, descriptor, link
    reg [26:0] record_word [0:3];
    reg [31:0] record_time [0:3];

    wire [7:0] grant_slot_byte = {{(8 - SLOT_BITS){1'b0}}, grant_event_slot};
    wire [7:0] pick_slot_byte  = {{(8 - SLOT_BITS){1'b0}}, pick_event_slot};
    wire [7:0] desc_slot_byte  = {{(8 - SLOT_BITS){1'b0}}, desc_event_slot};

    always @(posedge core_clk) begin
        if (core_reset) begin
            record_valid   <= 4'd0;
            record_word[0] <= 27'd0;
            record_word[1] <= 27'd0;
            record_word[2] <= 27'd0;
            record_word[3] <= 27'd0;
            record_time[0] <= 32'd0;
            record_time[1] <= 32'd0;
            record_time[2] <= 32'd0;
            record_time[3] <= 32'd0;
        end else begin
            record_valid[0] <= grant_event_valid & grant_events_enable;
            record_valid[1] <= pick_event_valid & grant_events_enable;
            record_valid[2] <= desc_event_valid & descriptor_events_enable;
            record_valid[3] <= link_event_valid & link_events_enable;
            if (grant_event_matched) begin
                record_word[0] <= {3'd1, grant_event_hop, grant_slot_byte, grant_event_count};
            end else begin
                record_word[0] <= {3'd5, grant_event_hop, 8'd0, grant_event_count};
            end
            record_word[1] <= {3'd2, pick_slot_byte, pick_event_hop, 8'd0};
            record_word[2] <= {3'd3, desc_slot_byte, desc_event_descriptor, 8'd0};
            record_word[3] <= {3'd4, 5'd0, link_event_new, 5'd0, link_event_old, 5'd0, link_event_cause};
            record_time[0] <= grant_event_timestamp;
            record_time[1] <= pick_event_timestamp;
            record_time[2] <= desc_event_timestamp;
            record_time[3] <= link_event_timestamp;
        end
    end

    // EVENT QUEUE
    // Every record of a cycle is taken in that cycle while there is room,
    // in the order grant, pick, descriptor, link. The rest are dropped.
    reg  [26:0] event_word [0:7];
    reg  [31:0] event_time [0:7];
    reg  [3:0]  event_head;        // read pointer with wrap bit
    reg  [3:0]  event_tail;        // write pointer with wrap bit
    reg         event_pop;

    wire [3:0] event_count = event_tail - event_head;
    wire [3:0] event_room  = 4'd8 - event_count;
    wire       event_ready = event_count != 4'd0;

    reg [3:0] ahead [0:3];         // valid records ahead of each source
    reg [3:0] record_taken;
    reg [3:0] taken_count;
    reg [3:0] dropped_count;

    integer source;

    always @(*) begin
        ahead[0] = 4'd0;
        ahead[1] = {3'd0, record_valid[0]};
        ahead[2] = ahead[1] + {3'd0, record_valid[1]};
        ahead[3] = ahead[2] + {3'd0, record_valid[2]};
        taken_count   = 4'd0;
        dropped_count = 4'd0;
        for (source = 0; source < 4; source = source + 1) begin
            record_taken[source] = record_valid[source] & (ahead[source] < event_room);
            taken_count   = taken_count + {3'd0, record_taken[source]};
            dropped_count = dropped_count + {3'd0, record_valid[source] & !record_taken[source]};
        end
    end

    integer    entry;
    reg  [7:0] entry_load;
    reg  [1:0] entry_source [0:7];
    reg  [2:0] entry_target [0:3];

    always @(*) begin
        for (source = 0; source < 4; source = source + 1) begin
            entry_target[source] = event_tail[2:0] + ahead[source][2:0];
        end
        for (entry = 0; entry < 8; entry = entry + 1) begin
            entry_load[entry]   = 1'b0;
            entry_source[entry] = 2'd0;
            for (source = 0; source < 4; source = source + 1) begin
                if (record_taken[source] & (entry_target[source] == entry[2:0])) begin
                    entry_load[entry]   = 1'b1;
                    entry_source[entry] = source[1:0];
                end
            end
        end
    end

    // QUEUE ENTRIES
    // The gate opens whenever a record is valid, which covers every entry
    // that a record loads.
    wire event_enable;
    wire event_clk;

    assign event_enable = core_reset | (|record_valid);

    clock_gate u_clock_gate_events (
        .clk         (core_clk),
        .enable      (event_enable),
        .test_enable (scan_en),
        .gated_clk   (event_clk)
    );

    events_cover_load: assert property (@(posedge core_clk)
        (core_reset | (|entry_load)) |-> event_enable);

    always @(posedge event_clk) begin
        if (core_reset) begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                event_word[entry] <= 27'd0;
                event_time[entry] <= 32'd0;
            end
        end else begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                if (entry_load[entry]) begin
                    event_word[entry] <= record_word[entry_source[entry]];
                    event_time[entry] <= record_time[entry_source[entry]];
                end
            end
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            event_head <= 4'd0;
            event_tail <= 4'd0;
        end else begin
            event_tail <= event_tail + taken_count;
            if (event_pop) begin
                event_head <= event_head + 4'd1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            event_overflow <= 32'd0;
        end else if (event_overflow_clear) begin
            event_overflow <= {28'd0, dropped_count};
        end else if (event_overflow > (32'hFFFFFFFF - {28'd0, dropped_count})) begin
            event_overflow <= 32'hFFFFFFFF;
        end else begin
            event_overflow <= event_overflow + {28'd0, dropped_count};
        end
    end

    // TRACE BANK ORDER
    // With both banks closed, the one closed first is read first.
    reg [1:0] closed_q;
    reg       older_bank;

    always @(posedge core_clk) begin
        if (core_reset) begin
            closed_q   <= 2'b00;
            older_bank <= 1'b0;
        end else begin
            closed_q <= trace_bank_closed;
            if (trace_bank_closed[0] & !closed_q[0] & !trace_bank_closed[1]) begin
                older_bank <= 1'b0;
            end else if (trace_bank_closed[1] & !closed_q[1] & !trace_bank_closed[0]) begin
                older_bank <= 1'b1;
            end
        end
    end

    wire chosen_bank = (trace_bank_closed == 2'b11) ? older_bank : trace_bank_closed[1];

    // TRACE READOUT
    // A read is issued once the entry register will be free two cycles
    // later if pushing goes on. Where the output stalls and the entry is
    // still busy, the returned data is let go and the entry read again,
    // which is safe because a closed bank does not change.
    reg          trace_pending;
    reg  [8:0]   trace_total;
    reg  [8:0]   read_index;       // next entry to capture
    reg          read_arrive;      // read data on trace_read_data
    reg          entry_valid;
    reg          entry_final;      // entry register holds the last entry
    reg  [1:0]   entry_word;
    reg  [127:0] entry_data;
    reg  [2:0]   state;

    wire entry_push    = (state == TRACE_ENTRIES) & entry_valid & !queue_full;
    wire entry_free    = !entry_valid | (entry_push & (entry_word == 2'd3));
    wire entry_capture = read_arrive & entry_free;
    wire read_issue    = (state == TRACE_ENTRIES) & !trace_read_enable & !read_arrive & (read_index < trace_total) & (!entry_valid | (entry_word != 2'd0));
    wire trace_finish  = entry_push & (entry_word == 2'd3) & entry_final;

    always @(posedge core_clk) begin
        if (core_reset) begin
            trace_read_enable  <= 1'b0;
            trace_read_address <= 8'd0;
            read_arrive        <= 1'b0;
            read_index         <= 9'd0;
            entry_valid        <= 1'b0;
            entry_final        <= 1'b0;
            entry_word         <= 2'd0;
        end else begin
            trace_read_enable <= read_issue;
            read_arrive       <= trace_read_enable;
            if (read_issue) begin
                trace_read_address <= read_index[7:0];
            end

            if (state == TRACE_HEAD) begin
                read_index <= 9'd0;
            end else if (entry_capture) begin
                read_index <= read_index + 9'd1;
            end

            if (entry_capture) begin
                entry_valid <= 1'b1;
                entry_final <= (read_index + 9'd1) == trace_total;
                entry_word  <= 2'd0;
            end else if (entry_push) begin
                entry_word <= entry_word + 2'd1;
                if (entry_word == 2'd3) begin
                    entry_valid <= 1'b0;
                end
            end
        end
    end

    // TRACE ENTRY DATA
    // The gate opens on every arriving read, so that m_axis_tready, which
    // frees the entry, stays out of the enable.
    wire entry_data_clk;

    clock_gate u_clock_gate_entry_data (
        .clk         (core_clk),
        .enable      (core_reset | read_arrive),
        .test_enable (scan_en),
        .gated_clk   (entry_data_clk)
    );

    entry_data_gate_covers_load: assert property (@(posedge core_clk)
        (core_reset | entry_capture) |-> (core_reset | read_arrive));

    always @(posedge entry_data_clk) begin
        if (core_reset) begin
            entry_data <= 128'd0;
        end else if (entry_capture) begin
            entry_data <= trace_read_data;
        end
    end

    // PACKET WRITER
    wire [31:0] event_dword = {5'b11100, event_word[event_head[2:0]]};
    wire [31:0] trace_head  = {8'hC1, 8'h08, 8'h00, 8'h00};

    assign response_ready = (state == RESPONSE) & !queue_full;

    always @(*) begin
        push      = 1'b0;
        push_data = 32'd0;
        push_last = 1'b0;
        event_pop = 1'b0;
        case (state)
            RESPONSE: begin
                push      = response_valid & !queue_full;
                push_data = response_data;
                push_last = response_last;
            end
            EVENT_WORD: begin
                push      = !queue_full;
                push_data = event_dword;
            end
            EVENT_TIME: begin
                push      = !queue_full;
                push_data = event_time[event_head[2:0]];
                push_last = 1'b1;
                event_pop = !queue_full;
            end
            TRACE_HEAD: begin
                push      = !queue_full;
                push_data = trace_head;
            end
            TRACE_COUNT: begin
                push      = !queue_full;
                push_data = {23'd0, trace_total};
                push_last = trace_total == 9'd0;
            end
            TRACE_ENTRIES: begin
                push      = entry_push;
                push_data = entry_data[32 * entry_word +: 32];
                push_last = (entry_word == 2'd3) & entry_final;
            end
            default: begin
                push = 1'b0;
            end
        endcase
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            state               <= IDLE;
            trace_pending       <= 1'b0;
            trace_total         <= 9'd0;
            trace_read_bank     <= 1'b0;
            trace_close_request <= 1'b0;
            trace_release       <= 1'b0;
            trace_done          <= 1'b0;
        end else begin
            trace_close_request <= 1'b0;
            trace_release       <= 1'b0;
            trace_done          <= 1'b0;
            if (trace_request) begin
                trace_pending <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (response_valid) begin
                        state <= RESPONSE;
                    end else if (trace_pending) begin
                        trace_pending <= 1'b0;
                        if (trace_bank_closed == 2'b00) begin
                            trace_close_request <= 1'b1;
                            state               <= TRACE_CLOSE;
                        end else begin
                            trace_read_bank <= chosen_bank;
                            state           <= TRACE_HEAD;
                        end
                    end else if (event_ready) begin
                        state <= EVENT_WORD;
                    end
                end
                RESPONSE: begin
                    if (push & response_last) begin
                        state <= IDLE;
                    end
                end
                EVENT_WORD: begin
                    if (push) begin
                        state <= EVENT_TIME;
                    end
                end
                EVENT_TIME: begin
                    if (push) begin
                        state <= IDLE;
                    end
                end
                TRACE_CLOSE: begin
                    if (trace_bank_closed != 2'b00) begin
                        trace_read_bank <= chosen_bank;
                        state           <= TRACE_HEAD;
                    end
                end
                TRACE_HEAD: begin
                    trace_total <= trace_read_bank ? trace_bank1_count : trace_bank0_count;
                    if (push) begin
                        state <= TRACE_COUNT;
                    end
                end
                TRACE_COUNT: begin
                    if (push) begin
                        if (trace_total == 9'd0) begin
                            trace_release <= 1'b1;
                            trace_done    <= 1'b1;
                            state         <= IDLE;
                        end else begin
                            state <= TRACE_ENTRIES;
                        end
                    end
                end
                default: begin
                    if (trace_finish) begin
                        trace_release <= 1'b1;
                        trace_done    <= 1'b1;
                        state         <= IDLE;
                    end
                end
            endcase
        end
    end

    // ASSERTIONS
    // Checks wait until the reset is known, so four-state runs stay quiet
    // before the first reset edge.
    held_on_stall: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
        !$past(m_axis_tvalid & !m_axis_tready)
        || (m_axis_tvalid && (m_axis_tdata == $past(m_axis_tdata)) && (m_axis_tlast == $past(m_axis_tlast))));

    queue_never_overrun: assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
        !(push & queue_full) && (event_count <= 4'd8));

endmodule
