// Host command port: skid buffer, command decode and execution, registers and responses.
module host_ingress #(
    parameter N_SLOTS = 32
) (
    input  wire                       core_clk,
    input  wire                       core_reset,
    input  wire                       scan_en,

    input  wire [31:0]                s_axis_tdata,
    input  wire [3:0]                 s_axis_tkeep,
    input  wire                       s_axis_tvalid,
    input  wire                       s_axis_tlast,
    output wire                       s_axis_tready,

    output wire                       tx_enable,
    output wire                       trace_enable,
    output wire                       grant_events_enable,
    output wire                       descriptor_events_enable,
    output wire                       link_events_enable,
    output wire                       link_enable,
    output wire [15:0]                sb_bit_time,
    output wire [15:0]                sb_timeout,

    input  wire                       sweep_done,
    input  wire [1:0]                 lane_lock,
    input  wire [2:0]                 link_state,
    input  wire                       deskew_aligned,
    input  wire                       deskew_error,
    input  wire [1:0]                 trace_bank_closed,
    input  wire [31:0]                header_errors,
    output wire                       header_errors_clear,
    input  wire [31:0]                grant_unmatched,
    output wire                       grant_unmatched_clear,
    input  wire [31:0]                trace_overflow,
    output wire                       trace_overflow_clear,
    input  wire [31:0]                event_overflow,
    output wire                       event_overflow_clear,
    input  wire [31:0]                train_retries,
    output wire                       train_retries_clear,
    input  wire [31:0]                timestamp,
    input  wire [31:0]                rx_dwords,
    input  wire [31:0]                tx_dwords,

    output wire                       host_desc_valid,
    output wire                       host_desc_write,
    output wire [7:0]                 host_desc_index,
    output wire [127:0]               host_desc_wdata,
    input  wire                       host_desc_ready,
    input  wire                       host_desc_done,
    input  wire [127:0]               host_desc_rdata,

    output wire                       host_path_valid,
    output wire                       host_path_write,
    output wire [7:0]                 host_path_index,
    output wire [31:0]                host_path_wdata,
    input  wire                       host_path_ready,
    input  wire                       host_path_done,
    input  wire                       host_path_refused,
    input  wire [31:0]                host_path_rdata,

    output wire                       host_expect_valid,
    output wire                       host_expect_write,
    output wire [7:0]                 host_expect_index,
    output wire [63:0]                host_expect_wdata,
    input  wire                       host_expect_ready,
    input  wire                       host_expect_done,
    input  wire [63:0]                host_expect_rdata,

    output wire                       host_count_valid,
    output wire                       host_count_clear,
    output wire [7:0]                 host_count_index,
    input  wire                       host_count_ready,
    input  wire                       host_count_done,
    input  wire [63:0]                host_count_rdata,

    output wire                       host_pattern_valid,
    output wire                       host_pattern_write,
    output wire [7:0]                 host_pattern_index,
    output wire [63:0]                host_pattern_wdata,
    input  wire                       host_pattern_ready,
    input  wire                       host_pattern_done,
    input  wire [63:0]                host_pattern_rdata,

    output wire                       slot_command_valid,
    output wire                       slot_command_start,
    output wire [$clog2(N_SLOTS)-1:0] slot_command_slot,
    output wire [7:0]                 slot_command_descriptor,
    input  wire                       slot_command_done,
    input  wire                       slot_command_refused,

    output wire                       sb_request_valid,
    output wire [3:0]                 sb_request_type,
    output wire [7:0]                 sb_request_address,
    output wire [7:0]                 sb_request_data,
    input  wire                       sb_request_ready,
    input  wire                       sb_response_valid,
    input  wire [3:0]                 sb_response_status,
    input  wire [7:0]                 sb_response_data,
    input  wire                       sb_response_timeout,

    output wire                       response_valid,
    output wire [31:0]                response_data,
    output wire                       response_last,
    input  wire                       response_ready,

    output wire                       trace_request,
    input  wire                       trace_done
);

    localparam SLOT_BITS = $clog2(N_SLOTS);

    localparam [7:0] OP_WRITE_DESCRIPTOR = 8'h01;
    localparam [7:0] OP_WRITE_PATH       = 8'h02;
    localparam [7:0] OP_WRITE_EXPECT     = 8'h03;
    localparam [7:0] OP_WRITE_PATTERN    = 8'h04;
    localparam [7:0] OP_WRITE_REGISTER   = 8'h05;
    localparam [7:0] OP_READ_REGISTER    = 8'h06;
    localparam [7:0] OP_READ_COUNTERS    = 8'h07;
    localparam [7:0] OP_READ_TRACE       = 8'h08;
    localparam [7:0] OP_START_SLOT       = 8'h09;
    localparam [7:0] OP_STOP_SLOT        = 8'h0A;
    localparam [7:0] OP_SB_REQUEST       = 8'h0B;
    localparam [7:0] OP_READ_MEMORY      = 8'h0C;

    localparam [7:0] STATUS_OK          = 8'd0;
    localparam [7:0] STATUS_REFUSED     = 8'd1;
    localparam [7:0] STATUS_BAD_COMMAND = 8'd2;
    localparam [7:0] STATUS_TIMEOUT     = 8'd3;
    localparam [7:0] STATUS_BAD_KEEP    = 8'd4;

    localparam [2:0] TARGET_DESCRIPTOR = 3'd0;
    localparam [2:0] TARGET_PATH       = 3'd1;
    localparam [2:0] TARGET_EXPECT     = 3'd2;
    localparam [2:0] TARGET_PATTERN    = 3'd3;
    localparam [2:0] TARGET_COUNT      = 3'd4;

    localparam [3:0] STATE_COLLECT       = 4'd0;
    localparam [3:0] STATE_CHECK         = 4'd1;
    localparam [3:0] STATE_MEMORY        = 4'd2;
    localparam [3:0] STATE_MEMORY_WAIT   = 4'd3;
    localparam [3:0] STATE_REGISTER      = 4'd4;
    localparam [3:0] STATE_SLOT          = 4'd5;
    localparam [3:0] STATE_SIDEBAND      = 4'd6;
    localparam [3:0] STATE_SIDEBAND_WAIT = 4'd7;
    localparam [3:0] STATE_TRACE         = 4'd8;
    localparam [3:0] STATE_TRACE_WAIT    = 4'd9;
    localparam [3:0] STATE_RESPOND       = 4'd10;

    // PIN REGISTERS
    // These capture the pins every cycle with no reset and no enable, to
    // keep every gate off the 280 ps input path. A beat is taken only when
    // the registered tready copy says it moved, so their reset state is
    // never used.
    reg  [31:0] pin_data_q;
    reg  [3:0]  pin_keep_q;
    reg         pin_valid_q;
    reg         pin_last_q;

    always @(posedge core_clk) begin
        pin_data_q  <= s_axis_tdata;
        pin_keep_q  <= s_axis_tkeep;
        pin_valid_q <= s_axis_tvalid;
        pin_last_q  <= s_axis_tlast;
    end

    // SKID BUFFER
    // Ready for the next cycle is given only if both a beat still in the pin
    // registers and one more beat in that cycle would find room.
    reg  [31:0] buffer_data  [0:1];
    reg  [1:0]  buffer_last;
    reg  [1:0]  buffer_keep_bad;
    reg         buffer_read;
    reg         buffer_write;
    reg  [1:0]  buffer_count;
    reg         tready_q;
    reg         tready_prev_q;
    wire        beat;
    wire        buffer_pop;
    wire [1:0]  buffer_count_next;

    assign beat              = pin_valid_q & tready_prev_q;
    assign buffer_count_next = buffer_count + {1'b0, beat} - {1'b0, buffer_pop};

    always @(posedge core_clk) begin
        if (core_reset) begin
            buffer_data[0]  <= 32'd0;
            buffer_data[1]  <= 32'd0;
            buffer_last     <= 2'b00;
            buffer_keep_bad <= 2'b00;
            buffer_read     <= 1'b0;
            buffer_write    <= 1'b0;
            buffer_count    <= 2'd0;
            tready_q        <= 1'b0;
            tready_prev_q   <= 1'b0;
        end else begin
            if (beat) begin
                buffer_data[buffer_write]     <= pin_data_q;
                buffer_last[buffer_write]     <= pin_last_q;
                buffer_keep_bad[buffer_write] <= (pin_keep_q != 4'hF);
                buffer_write                  <= ~buffer_write;
            end
            if (buffer_pop) begin
                buffer_read <= ~buffer_read;
            end
            buffer_count  <= buffer_count_next;
            tready_q      <= tready_q ? (buffer_count_next == 2'd0) : (buffer_count_next <= 2'd1);
            tready_prev_q <= tready_q;
        end
    end

    assign s_axis_tready = tready_q;

    // COMMAND COLLECTION
    reg  [3:0]   state;
    reg          header_seen;
    reg  [7:0]   opcode;
    reg  [7:0]   index;
    reg  [15:0]  argument;
    reg  [31:0]  data_word [0:3];
    reg  [2:0]   data_count;      // saturates at 5
    reg          keep_bad;
    wire [31:0]  buffer_head;
    wire         buffer_head_last;
    wire         buffer_head_keep_bad;

    assign buffer_pop           = (state == STATE_COLLECT) & (buffer_count != 2'd0);
    assign buffer_head          = buffer_data[buffer_read];
    assign buffer_head_last     = buffer_last[buffer_read];
    assign buffer_head_keep_bad = buffer_keep_bad[buffer_read];

    // COMMAND DATA WORDS
    wire    data_enable;
    wire    data_clk;
    integer data_index;

    assign data_enable = core_reset | (buffer_pop & header_seen);

    clock_gate u_clock_gate_data (
        .clk         (core_clk),
        .enable      (data_enable),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        if (core_reset) begin
            for (data_index = 0; data_index < 4; data_index = data_index + 1) begin
                data_word[data_index] <= 32'd0;
            end
        end else if (buffer_pop & header_seen & (data_count < 3'd4)) begin
            data_word[data_count[1:0]] <= buffer_head;
        end
    end

    // DECODE
    reg  [2:0]  expected_count;
    reg         opcode_known;
    wire        register_known;
    wire        slot_in_range;
    wire [2:0]  memory_select;

    always @(*) begin
        opcode_known   = 1'b1;
        expected_count = 3'd0;
        case (opcode)
            OP_WRITE_DESCRIPTOR: expected_count = 3'd4;
            OP_WRITE_PATH:       expected_count = 3'd1;
            OP_WRITE_EXPECT:     expected_count = 3'd2;
            OP_WRITE_PATTERN:    expected_count = 3'd2;
            OP_WRITE_REGISTER:   expected_count = 3'd1;
            OP_READ_REGISTER:    expected_count = 3'd0;
            OP_READ_COUNTERS:    expected_count = 3'd0;
            OP_READ_TRACE:       expected_count = 3'd0;
            OP_START_SLOT:       expected_count = 3'd0;
            OP_STOP_SLOT:        expected_count = 3'd0;
            OP_SB_REQUEST:       expected_count = 3'd0;
            OP_READ_MEMORY:      expected_count = 3'd0;
            default:             opcode_known   = 1'b0;
        endcase
    end

    assign register_known = (index <= 8'd15);
    assign slot_in_range  = ({24'd0, index} < N_SLOTS);
    assign memory_select  = argument[2:0];

    // REGISTERS
    reg  [5:0]  control;
    reg  [15:0] bit_time;
    reg  [15:0] timeout;
    reg  [31:0] register_value;
    reg  [31:0] snapshot_timestamp;
    reg  [31:0] snapshot_rx_dwords;
    reg  [31:0] snapshot_tx_dwords;
    reg         lane_skew_error;
    reg         lane_skew_seen;
    wire        status_read;
    wire [31:0] status_word;

    assign status_word = {20'd0, lane_skew_seen, link_state, lane_skew_error, trace_bank_closed, deskew_aligned,
                          (link_state == 3'd4), lane_lock, sweep_done};

    // The skew error outlives the overflow, which the next ordered set
    // clears, so the host can still read it while the link retrains.
    always @(posedge core_clk) begin
        if (core_reset | ~link_enable) begin
            lane_skew_error <= 1'b0;
        end else if (deskew_error) begin
            lane_skew_error <= 1'b1;
        end else if (deskew_aligned) begin
            lane_skew_error <= 1'b0;
        end
    end

    // STATUS bit 11 holds a lane skew error until the host reads STATUS:
    // set in each cycle after one in which bit 7 is set, cleared by the read
    // of STATUS, which returns it as it stood before, unless bit 7 is set in
    // the cycle of that read. A lane reset leaves it as it is.
    always @(posedge core_clk) begin
        if (core_reset) begin
            lane_skew_seen <= 1'b0;
        end else if (lane_skew_error) begin
            lane_skew_seen <= 1'b1;
        end else if (status_read) begin
            lane_skew_seen <= 1'b0;
        end
    end

    always @(*) begin
        case (index[3:0])
            4'd0:    register_value = 32'h4254_0002;
            4'd1:    register_value = {26'd0, control};
            4'd2:    register_value = status_word;
            4'd3:    register_value = header_errors;
            4'd4:    register_value = grant_unmatched;
            4'd5:    register_value = trace_overflow;
            4'd6:    register_value = event_overflow;
            4'd7:    register_value = train_retries;
            4'd8:    register_value = {16'd0, bit_time};
            4'd9:    register_value = {16'd0, timeout};
            4'd10:   register_value = timestamp;
            4'd11:   register_value = rx_dwords;
            4'd12:   register_value = tx_dwords;
            4'd13:   register_value = snapshot_timestamp;
            4'd14:   register_value = snapshot_rx_dwords;
            4'd15:   register_value = snapshot_tx_dwords;
            default: register_value = 32'd0;
        endcase
    end

    assign tx_enable                = control[0];
    assign trace_enable             = control[1];
    assign grant_events_enable      = control[2];
    assign descriptor_events_enable = control[3];
    assign link_events_enable       = control[4];
    assign link_enable              = control[5];
    assign sb_bit_time              = bit_time;
    assign sb_timeout               = timeout;

    // Clear strobes fire in the cycle that samples the register, so an
    // increment in that cycle is kept by the owner.
    wire register_read_cycle;

    assign register_read_cycle   = (state == STATE_REGISTER) & (opcode == OP_READ_REGISTER);
    assign header_errors_clear   = register_read_cycle & (index == 8'd3);
    assign grant_unmatched_clear = register_read_cycle & (index == 8'd4);
    assign trace_overflow_clear  = register_read_cycle & (index == 8'd5);
    assign event_overflow_clear  = register_read_cycle & (index == 8'd6);
    assign train_retries_clear   = register_read_cycle & (index == 8'd7);
    assign status_read           = register_read_cycle & (index == 8'd2);

    // COUNTER SNAPSHOT
    // A write to register 13 copies the three counters in the cycle in which
    // it takes effect. The gate enable is the load condition itself, so the
    // registers have no load mux of their own.
    wire snapshot_take;
    wire snapshot_enable;
    wire snapshot_clk;

    assign snapshot_take   = (state == STATE_REGISTER) & (opcode == OP_WRITE_REGISTER) & (index == 8'd13);
    assign snapshot_enable = core_reset | snapshot_take;

    clock_gate u_clock_gate_snapshot (
        .clk         (core_clk),
        .enable      (snapshot_enable),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        if (core_reset) begin
            snapshot_timestamp <= 32'd0;
            snapshot_rx_dwords <= 32'd0;
            snapshot_tx_dwords <= 32'd0;
        end else begin
            snapshot_timestamp <= timestamp;
            snapshot_rx_dwords <= rx_dwords;
            snapshot_tx_dwords <= tx_dwords;
        end
    end

    // MEMORY REQUESTS
    reg          memory_valid_q;
    reg          memory_write_q;
    reg  [2:0]   memory_target;
    reg          memory_ready;
    reg          memory_done;
    wire [127:0] write_data;

    assign write_data = {data_word[3], data_word[2], data_word[1], data_word[0]};

    always @(*) begin
        case (memory_target)
            TARGET_DESCRIPTOR: memory_ready = host_desc_ready;
            TARGET_PATH:       memory_ready = host_path_ready;
            TARGET_EXPECT:     memory_ready = host_expect_ready;
            TARGET_PATTERN:    memory_ready = host_pattern_ready;
            default:           memory_ready = host_count_ready;
        endcase
        case (memory_target)
            TARGET_DESCRIPTOR: memory_done = host_desc_done;
            TARGET_PATH:       memory_done = host_path_done;
            TARGET_EXPECT:     memory_done = host_expect_done;
            TARGET_PATTERN:    memory_done = host_pattern_done;
            default:           memory_done = host_count_done;
        endcase
    end

    assign host_desc_valid    = memory_valid_q & (memory_target == TARGET_DESCRIPTOR);
    assign host_desc_write    = memory_write_q;
    assign host_desc_index    = index;
    assign host_desc_wdata    = write_data;
    assign host_path_valid    = memory_valid_q & (memory_target == TARGET_PATH);
    assign host_path_write    = memory_write_q;
    assign host_path_index    = index;
    assign host_path_wdata    = data_word[0];
    assign host_expect_valid  = memory_valid_q & (memory_target == TARGET_EXPECT);
    assign host_expect_write  = memory_write_q;
    assign host_expect_index  = index;
    assign host_expect_wdata  = write_data[63:0];
    assign host_pattern_valid = memory_valid_q & (memory_target == TARGET_PATTERN);
    assign host_pattern_write = memory_write_q;
    assign host_pattern_index = index;
    assign host_pattern_wdata = write_data[63:0];
    assign host_count_valid   = memory_valid_q & (memory_target == TARGET_COUNT);
    assign host_count_clear   = argument[0];
    assign host_count_index   = index;

    // SLOT, SIDEBAND AND TRACE REQUESTS
    reg slot_valid_q;
    reg sideband_valid_q;
    reg trace_request_q;

    assign slot_command_valid      = slot_valid_q;
    assign slot_command_start      = (opcode == OP_START_SLOT);
    assign slot_command_slot       = index[SLOT_BITS-1:0];
    assign slot_command_descriptor = argument[7:0];

    assign sb_request_valid   = sideband_valid_q;
    assign sb_request_type    = argument[11:8];
    assign sb_request_address = index;
    assign sb_request_data    = argument[7:0];

    assign trace_request = trace_request_q;

    // RESPONSE
    reg  [31:0] response_word [1:4];
    reg  [7:0]  status;
    reg  [2:0]  response_total;
    reg  [2:0]  response_sent;
    reg         response_valid_q;
    reg  [31:0] response_data_q;
    reg         response_last_q;

    reg  [31:0] response_next;

    always @(*) begin
        case (response_sent)
            3'd1:    response_next = response_word[1];
            3'd2:    response_next = response_word[2];
            3'd3:    response_next = response_word[3];
            3'd4:    response_next = response_word[4];
            default: response_next = {8'hC1, opcode, index, status};
        endcase
    end

    assign response_valid = response_valid_q;
    assign response_data  = response_data_q;
    assign response_last  = response_last_q;

    // COMMAND SEQUENCER
    integer word_index;

    always @(posedge core_clk) begin
        if (core_reset) begin
            state            <= STATE_COLLECT;
            header_seen      <= 1'b0;
            opcode           <= 8'd0;
            index            <= 8'd0;
            argument         <= 16'd0;
            data_count       <= 3'd0;
            keep_bad         <= 1'b0;
            control          <= 6'd0;
            bit_time         <= 16'd1250;
            timeout          <= 16'd64;
            memory_valid_q   <= 1'b0;
            memory_write_q   <= 1'b0;
            memory_target    <= TARGET_DESCRIPTOR;
            slot_valid_q     <= 1'b0;
            sideband_valid_q <= 1'b0;
            trace_request_q  <= 1'b0;
            status           <= STATUS_OK;
            response_total   <= 3'd1;
            response_sent    <= 3'd0;
            response_valid_q <= 1'b0;
            response_data_q  <= 32'd0;
            response_last_q  <= 1'b0;
            for (word_index = 1; word_index < 5; word_index = word_index + 1) begin
                response_word[word_index] <= 32'd0;
            end
        end else begin
            trace_request_q <= 1'b0;

            case (state)
                STATE_COLLECT: begin
                    if (buffer_pop) begin
                        if (~header_seen) begin
                            header_seen <= 1'b1;
                            opcode      <= buffer_head[31:24];
                            index       <= buffer_head[23:16];
                            argument    <= buffer_head[15:0];
                            data_count  <= 3'd0;
                            keep_bad    <= buffer_head_keep_bad;
                        end else begin
                            if (data_count != 3'd5) begin
                                data_count <= data_count + 3'd1;
                            end
                            keep_bad <= keep_bad | buffer_head_keep_bad;
                        end
                        if (buffer_head_last) begin
                            state <= STATE_CHECK;
                        end
                    end
                end

                STATE_CHECK: begin
                    header_seen    <= 1'b0;
                    status         <= STATUS_OK;
                    response_total <= 3'd1;
                    if (keep_bad) begin
                        status <= STATUS_BAD_KEEP;
                        state  <= STATE_RESPOND;
                    end else if (~opcode_known | (data_count != expected_count)) begin
                        status <= STATUS_BAD_COMMAND;
                        state  <= STATE_RESPOND;
                    end else begin
                        case (opcode)
                            OP_WRITE_DESCRIPTOR: begin
                                memory_target  <= TARGET_DESCRIPTOR;
                                memory_write_q <= 1'b1;
                                memory_valid_q <= 1'b1;
                                state          <= STATE_MEMORY;
                            end
                            OP_WRITE_PATH: begin
                                memory_target  <= TARGET_PATH;
                                memory_write_q <= 1'b1;
                                memory_valid_q <= 1'b1;
                                state          <= STATE_MEMORY;
                            end
                            OP_WRITE_EXPECT: begin
                                memory_target  <= TARGET_EXPECT;
                                memory_write_q <= 1'b1;
                                memory_valid_q <= 1'b1;
                                state          <= STATE_MEMORY;
                            end
                            OP_WRITE_PATTERN: begin
                                memory_target  <= TARGET_PATTERN;
                                memory_write_q <= 1'b1;
                                memory_valid_q <= 1'b1;
                                state          <= STATE_MEMORY;
                            end
                            OP_READ_COUNTERS: begin
                                memory_target  <= TARGET_COUNT;
                                memory_write_q <= 1'b0;
                                memory_valid_q <= 1'b1;
                                state          <= STATE_MEMORY;
                            end
                            OP_READ_MEMORY: begin
                                if (memory_select <= 3'd3) begin
                                    memory_target  <= memory_select;
                                    memory_write_q <= 1'b0;
                                    memory_valid_q <= 1'b1;
                                    state          <= STATE_MEMORY;
                                end else begin
                                    status <= STATUS_REFUSED;
                                    state  <= STATE_RESPOND;
                                end
                            end
                            OP_WRITE_REGISTER: begin
                                state <= STATE_REGISTER;
                            end
                            OP_READ_REGISTER: begin
                                state <= STATE_REGISTER;
                            end
                            OP_START_SLOT: begin
                                if (slot_in_range) begin
                                    slot_valid_q <= 1'b1;
                                    state        <= STATE_SLOT;
                                end else begin
                                    status <= STATUS_REFUSED;
                                    state  <= STATE_RESPOND;
                                end
                            end
                            OP_STOP_SLOT: begin
                                if (slot_in_range) begin
                                    slot_valid_q <= 1'b1;
                                    state        <= STATE_SLOT;
                                end else begin
                                    status <= STATUS_REFUSED;
                                    state  <= STATE_RESPOND;
                                end
                            end
                            OP_SB_REQUEST: begin
                                sideband_valid_q <= 1'b1;
                                state            <= STATE_SIDEBAND;
                            end
                            default: begin
                                state <= STATE_TRACE;
                            end
                        endcase
                    end
                end

                STATE_MEMORY: begin
                    if (memory_ready) begin
                        memory_valid_q <= 1'b0;
                        state          <= STATE_MEMORY_WAIT;
                    end
                end

                STATE_MEMORY_WAIT: begin
                    if (memory_done) begin
                        state <= STATE_RESPOND;
                        if (memory_write_q) begin
                            if ((memory_target == TARGET_PATH) & host_path_refused) begin
                                status <= STATUS_REFUSED;
                            end
                        end else begin
                            case (memory_target)
                                TARGET_DESCRIPTOR: begin
                                    response_word[1] <= host_desc_rdata[31:0];
                                    response_word[2] <= host_desc_rdata[63:32];
                                    response_word[3] <= host_desc_rdata[95:64];
                                    response_word[4] <= host_desc_rdata[127:96];
                                    response_total   <= 3'd5;
                                end
                                TARGET_PATH: begin
                                    response_word[1] <= host_path_rdata;
                                    response_total   <= 3'd2;
                                end
                                TARGET_EXPECT: begin
                                    response_word[1] <= host_expect_rdata[31:0];
                                    response_word[2] <= host_expect_rdata[63:32];
                                    response_total   <= 3'd3;
                                end
                                TARGET_PATTERN: begin
                                    response_word[1] <= host_pattern_rdata[31:0];
                                    response_word[2] <= host_pattern_rdata[63:32];
                                    response_total   <= 3'd3;
                                end
                                default: begin
                                    response_word[1] <= host_count_rdata[31:0];
                                    response_word[2] <= host_count_rdata[63:32];
                                    response_total   <= 3'd3;
                                end
                            endcase
                        end
                    end
                end

                STATE_REGISTER: begin
                    state <= STATE_RESPOND;
                    if (~register_known) begin
                        status <= STATUS_REFUSED;
                    end else if (opcode == OP_READ_REGISTER) begin
                        response_word[1] <= register_value;
                        response_total   <= 3'd2;
                    end else begin
                        case (index[3:0])
                            4'd1: begin
                                control <= data_word[0][5:0];
                            end
                            4'd8: begin
                                if ((data_word[0][31:16] == 16'd0) & (data_word[0][15:0] >= 16'd16)) begin
                                    bit_time <= data_word[0][15:0];
                                end else begin
                                    status <= STATUS_REFUSED;
                                end
                            end
                            4'd9: begin
                                if (data_word[0][31:16] == 16'd0) begin
                                    timeout <= data_word[0][15:0];
                                end else begin
                                    status <= STATUS_REFUSED;
                                end
                            end
                            4'd13: begin
                                // snapshot_take copies the counters
                            end
                            default: begin
                                status <= STATUS_REFUSED;
                            end
                        endcase
                    end
                end

                STATE_SLOT: begin
                    if (slot_command_done) begin
                        slot_valid_q <= 1'b0;
                        state        <= STATE_RESPOND;
                        if (slot_command_refused) begin
                            status <= STATUS_REFUSED;
                        end
                    end
                end

                STATE_SIDEBAND: begin
                    if (sb_request_ready) begin
                        sideband_valid_q <= 1'b0;
                        state            <= STATE_SIDEBAND_WAIT;
                    end
                end

                STATE_SIDEBAND_WAIT: begin
                    if (sb_response_valid) begin
                        state <= STATE_RESPOND;
                        if (sb_response_timeout) begin
                            status <= STATUS_TIMEOUT;
                        end else begin
                            response_word[1] <= {16'd0, 4'd0, sb_response_status, sb_response_data};
                            response_total   <= 3'd2;
                        end
                    end
                end

                STATE_TRACE: begin
                    trace_request_q <= 1'b1;
                    state           <= STATE_TRACE_WAIT;
                end

                STATE_TRACE_WAIT: begin
                    if (trace_done) begin
                        state <= STATE_COLLECT;
                    end
                end

                default: begin
                    if (~response_valid_q | response_ready) begin
                        if (response_sent != response_total) begin
                            response_valid_q <= 1'b1;
                            response_data_q  <= response_next;
                            response_last_q  <= (response_sent == response_total - 3'd1);
                            response_sent    <= response_sent + 3'd1;
                        end else begin
                            response_valid_q <= 1'b0;
                            response_last_q  <= 1'b0;
                            response_sent    <= 3'd0;
                            state            <= STATE_COLLECT;
                        end
                    end
                end
            endcase
        end
    end

endmodule
