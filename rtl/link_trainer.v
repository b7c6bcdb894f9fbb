// Lane initialization, link state and the sideband channel.
module link_trainer (
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire [31:0] timestamp,
    input  wire        link_enable,
    input  wire        phy_pll_locked,
    input  wire [1:0]  phy_rx_detect,
    output reg  [1:0]  phy_tx_enable,
    output reg  [1:0]  phy_rx_enable,
    input  wire        sb_rx,
    output reg         sb_tx,
    input  wire [15:0] sb_bit_time,
    input  wire [15:0] sb_timeout,
    input  wire        sb_request_valid,
    input  wire [3:0]  sb_request_type,
    input  wire [7:0]  sb_request_address,
    input  wire [7:0]  sb_request_data,
    output wire        sb_request_ready,
    output reg         sb_response_valid,
    output reg  [3:0]  sb_response_status,
    output reg  [7:0]  sb_response_data,
    output reg         sb_response_timeout,
    input  wire [1:0]  lane_lock,
    input  wire        deskew_error,
    input  wire [1:0]  rx_os_valid,
    input  wire [7:0]  rx_os_type0,
    input  wire [7:0]  rx_os_type1,
    output reg  [1:0]  tx_os_request,
    input  wire        tx_os_sent,
    output reg  [2:0]  link_state,
    output reg         link_active,
    output reg  [31:0] train_retries,
    input  wire        train_retries_clear,
    output reg         link_event_valid,
    output reg  [2:0]  link_event_new,
    output reg  [2:0]  link_event_old,
    output reg  [2:0]  link_event_cause,
    output reg  [31:0] link_event_timestamp
);

    localparam [2:0] LINK_DISABLED = 3'd0;
    localparam [2:0] LINK_WAIT_PHY = 3'd1;
    localparam [2:0] LINK_TS1      = 3'd2;
    localparam [2:0] LINK_TS2      = 3'd3;
    localparam [2:0] LINK_ACTIVE   = 3'd4;

    localparam [2:0] CAUSE_NONE        = 3'd0;
    localparam [2:0] CAUSE_LANE_INIT   = 3'd1;
    localparam [2:0] CAUSE_LOCK        = 3'd2;
    localparam [2:0] CAUSE_ORDERED_SET = 3'd3;
    localparam [2:0] CAUSE_SKEW        = 3'd4;

    localparam [7:0] TYPE_TS1 = 8'h1E;
    localparam [7:0] TYPE_TS2 = 8'h2D;

    localparam [7:0] FRAME_REQUEST  = 8'h5A;
    localparam [7:0] FRAME_RESPONSE = 8'hA5;

    localparam [3:0] SB_READ      = 4'd1;
    localparam [3:0] SB_WRITE     = 4'd2;
    localparam [3:0] SB_LANE_INIT = 4'd3;

    // INPUT SYNCHRONIZERS
    wire       pll_locked_seen;
    wire [1:0] rx_detect_seen;
    wire       sb_line;

    sync_cell u_pll_locked_sync (
        .clk      (core_clk),
        .data_in  (phy_pll_locked),
        .data_out (pll_locked_seen)
    );

    sync_cell u_rx_detect0_sync (
        .clk      (core_clk),
        .data_in  (phy_rx_detect[0]),
        .data_out (rx_detect_seen[0])
    );

    sync_cell u_rx_detect1_sync (
        .clk      (core_clk),
        .data_in  (phy_rx_detect[1]),
        .data_out (rx_detect_seen[1])
    );

    sync_cell u_sb_rx_sync (
        .clk      (core_clk),
        .data_in  (sb_rx),
        .data_out (sb_line)
    );

    // LINK STATE
    reg  [2:0]  state_next;
    reg  [2:0]  cause;
    reg         restart;
    reg         retry;
    reg  [15:0] train_timer;
    reg         train_timeout;      // high in the 65,536th cycle of TS1 or TS2
    reg  [3:0]  rx_count0;
    reg  [3:0]  rx_count1;
    reg  [4:0]  tx_count;
    reg         lane_init;
    wire        ts1_done;
    wire        ts2_done;
    wire        os_fault;
    wire        enter_state;

    assign ts1_done      = (&lane_lock) & (rx_count0 >= 4'd2) & (rx_count1 >= 4'd2);
    assign ts2_done      = (tx_count >= 5'd18) & (rx_count0 >= 4'd8) & (rx_count1 >= 4'd8);

    // The partner keeps sending TS2 for a while after this end has gone
    // active, so only an ordered set other than TS2 ends the active state.
    assign os_fault = (rx_os_valid[0] & (rx_os_type0 != TYPE_TS2)) | (rx_os_valid[1] & (rx_os_type1 != TYPE_TS2));

    always @(*) begin
        state_next = link_state;
        cause      = CAUSE_NONE;
        restart    = 1'b0;
        retry      = 1'b0;
        if (~link_enable) begin
            state_next = LINK_DISABLED;
        end else begin
            case (link_state)
                LINK_DISABLED: begin
                    state_next = LINK_WAIT_PHY;
                end
                LINK_WAIT_PHY: begin
                    if (pll_locked_seen & (&rx_detect_seen)) begin
                        state_next = LINK_TS1;
                    end
                end
                LINK_TS1: begin
                    if (lane_init) begin
                        restart = 1'b1;
                    end else if (train_timeout) begin
                        restart = 1'b1;
                        retry   = 1'b1;
                    end else if (ts1_done) begin
                        state_next = LINK_TS2;
                    end
                end
                // A deskew overflow found in TS2 restarts training rather
                // than letting the link into ACTIVE for a single cycle.
                LINK_TS2: begin
                    if (lane_init) begin
                        state_next = LINK_TS1;
                    end else if (train_timeout) begin
                        state_next = LINK_TS1;
                        retry      = 1'b1;
                    end else if (deskew_error) begin
                        state_next = LINK_TS1;
                        cause      = CAUSE_SKEW;
                    end else if (ts2_done) begin
                        state_next = LINK_ACTIVE;
                    end
                end
                LINK_ACTIVE: begin
                    if (lane_init) begin
                        state_next = LINK_TS1;
                        cause      = CAUSE_LANE_INIT;
                    end else if (~(&lane_lock)) begin
                        state_next = LINK_TS1;
                        cause      = CAUSE_LOCK;
                    end else if (os_fault) begin
                        state_next = LINK_TS1;
                        cause      = CAUSE_ORDERED_SET;
                    end else if (deskew_error) begin
                        state_next = LINK_TS1;
                        cause      = CAUSE_SKEW;
                    end
                end
                default: begin
                    state_next = LINK_DISABLED;
                end
            endcase
        end
    end

    assign enter_state = (state_next != link_state) | restart;

    always @(posedge core_clk) begin
        if (core_reset) begin
            link_state           <= LINK_DISABLED;
            link_active          <= 1'b0;
            tx_os_request        <= 2'd0;
            phy_tx_enable        <= 2'b00;
            phy_rx_enable        <= 2'b00;
            link_event_valid     <= 1'b0;
            link_event_new       <= 3'd0;
            link_event_old       <= 3'd0;
            link_event_cause     <= CAUSE_NONE;
            link_event_timestamp <= 32'd0;
        end else begin
            link_state       <= state_next;
            link_active      <= (state_next == LINK_ACTIVE);
            tx_os_request    <= (state_next == LINK_TS1) ? 2'd1 : (state_next == LINK_TS2) ? 2'd2 : 2'd0;
            phy_tx_enable    <= {2{state_next != LINK_DISABLED}};
            phy_rx_enable    <= {2{state_next != LINK_DISABLED}};
            link_event_valid <= (state_next != link_state);
            if (state_next != link_state) begin
                link_event_new       <= state_next;
                link_event_old       <= link_state;
                link_event_cause     <= cause;
                link_event_timestamp <= timestamp;
            end
        end
    end

    // TRAINING COUNTERS
    // In TS1 the receive counters take TS1 and TS2, in TS2 only TS2. The
    // lane picks each block type a slot ahead, so up to two ordered sets sent
    // after the change to TS2 can still be TS1; 18 are counted for 16.
    wire rx_counted0;
    wire rx_counted1;

    assign rx_counted0 = rx_os_valid[0] & ((rx_os_type0 == TYPE_TS2) | ((link_state == LINK_TS1) & (rx_os_type0 == TYPE_TS1)));
    assign rx_counted1 = rx_os_valid[1] & ((rx_os_type1 == TYPE_TS2) | ((link_state == LINK_TS1) & (rx_os_type1 == TYPE_TS1)));

    always @(posedge core_clk) begin
        if (core_reset | enter_state) begin
            train_timer   <= 16'd0;
            train_timeout <= 1'b0;
            rx_count0     <= 4'd0;
            rx_count1     <= 4'd0;
            tx_count      <= 5'd0;
        end else begin
            if ((link_state == LINK_TS1) | (link_state == LINK_TS2)) begin
                train_timer   <= train_timer + 16'd1;
                train_timeout <= (train_timer == 16'hFFFE);
            end
            if (rx_counted0 & (rx_count0 != 4'd8)) begin
                rx_count0 <= rx_count0 + 4'd1;
            end
            if (rx_counted1 & (rx_count1 != 4'd8)) begin
                rx_count1 <= rx_count1 + 4'd1;
            end
            if ((link_state == LINK_TS2) & tx_os_sent & (tx_count != 5'd18)) begin
                tx_count <= tx_count + 5'd1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            train_retries <= 32'd0;
        end else if (train_retries_clear) begin
            train_retries <= {31'd0, retry};
        end else if (retry & (train_retries != 32'hFFFF_FFFF)) begin
            train_retries <= train_retries + 32'd1;
        end
    end

    // UART RECEIVER
    localparam [1:0] RX_IDLE  = 2'd0;
    localparam [1:0] RX_START = 2'd1;
    localparam [1:0] RX_DATA  = 2'd2;
    localparam [1:0] RX_STOP  = 2'd3;

    reg  [1:0]  rx_state;
    reg  [15:0] rx_timer;
    reg  [2:0]  rx_bit_count;
    reg  [7:0]  rx_shift;
    reg  [1:0]  rx_gap;
    reg         rx_byte_valid;
    reg         rx_byte_error;
    reg         rx_gap_expired;
    reg         rx_frame_start;
    reg  [2:0]  frame_position;
    wire        rx_timer_done;
    wire [15:0] bit_time_last;

    assign rx_timer_done = (rx_timer == 16'd0);
    assign bit_time_last = sb_bit_time - 16'd1;

    always @(posedge core_clk) begin
        if (core_reset) begin
            rx_state       <= RX_IDLE;
            rx_timer       <= 16'd0;
            rx_bit_count   <= 3'd0;
            rx_shift       <= 8'd0;
            rx_gap         <= 2'd0;
            rx_byte_valid  <= 1'b0;
            rx_byte_error  <= 1'b0;
            rx_gap_expired <= 1'b0;
            rx_frame_start <= 1'b0;
        end else begin
            rx_byte_valid  <= 1'b0;
            rx_byte_error  <= 1'b0;
            rx_gap_expired <= 1'b0;
            rx_frame_start <= 1'b0;
            case (rx_state)
                RX_IDLE: begin
                    if (~sb_line) begin
                        rx_state       <= RX_START;
                        rx_timer       <= {1'b0, sb_bit_time[15:1]};
                        rx_gap         <= 2'd0;
                        rx_frame_start <= (frame_position == 3'd0);
                    end else if (rx_timer_done) begin
                        rx_timer <= bit_time_last;
                        if (rx_gap != 2'd3) begin
                            rx_gap <= rx_gap + 2'd1;
                        end
                        rx_gap_expired <= (rx_gap == 2'd1);
                    end else begin
                        rx_timer <= rx_timer - 16'd1;
                    end
                end
                RX_START: begin
                    if (~rx_timer_done) begin
                        rx_timer <= rx_timer - 16'd1;
                    end else if (~sb_line) begin
                        rx_state     <= RX_DATA;
                        rx_timer     <= bit_time_last;
                        rx_bit_count <= 3'd0;
                    end else begin
                        rx_state      <= RX_IDLE;
                        rx_byte_error <= 1'b1;
                    end
                end
                RX_DATA: begin
                    if (~rx_timer_done) begin
                        rx_timer <= rx_timer - 16'd1;
                    end else begin
                        rx_shift     <= {sb_line, rx_shift[7:1]};
                        rx_timer     <= bit_time_last;
                        rx_bit_count <= rx_bit_count + 3'd1;
                        if (rx_bit_count == 3'd7) begin
                            rx_state <= RX_STOP;
                        end
                    end
                end
                default: begin
                    if (~rx_timer_done) begin
                        rx_timer <= rx_timer - 16'd1;
                    end else begin
                        rx_state      <= RX_IDLE;
                        rx_timer      <= bit_time_last;
                        rx_byte_valid <= sb_line;
                        rx_byte_error <= ~sb_line;
                    end
                end
            endcase
        end
    end

    // FRAME ASSEMBLY
    // A frame is dropped on a framing error or when the line stays idle for
    // two bit times inside it.
    reg        frame_is_response;
    reg        frame_seq;
    reg  [3:0] frame_code;
    reg  [7:0] frame_byte2;
    reg  [7:0] frame_byte3;
    reg  [7:0] frame_check;
    reg        frame_active;
    reg        frame_in_time;
    reg        request_received;
    reg        response_received;
    wire       frame_end;

    assign frame_end = rx_byte_error | rx_gap_expired | (rx_byte_valid & (frame_position == 3'd4)) | (rx_byte_valid & (frame_position == 3'd0) & (rx_shift != FRAME_REQUEST) & (rx_shift != FRAME_RESPONSE));

    always @(posedge core_clk) begin
        if (core_reset) begin
            frame_position    <= 3'd0;
            frame_is_response <= 1'b0;
            frame_seq         <= 1'b0;
            frame_code        <= 4'd0;
            frame_byte2       <= 8'd0;
            frame_byte3       <= 8'd0;
            frame_check       <= 8'd0;
            request_received  <= 1'b0;
            response_received <= 1'b0;
        end else begin
            request_received  <= 1'b0;
            response_received <= 1'b0;
            if (rx_byte_error | rx_gap_expired) begin
                frame_position <= 3'd0;
            end else if (rx_byte_valid) begin
                case (frame_position)
                    3'd0: begin
                        if ((rx_shift == FRAME_REQUEST) | (rx_shift == FRAME_RESPONSE)) begin
                            frame_position    <= 3'd1;
                            frame_is_response <= (rx_shift == FRAME_RESPONSE);
                        end
                    end
                    3'd1: begin
                        frame_position <= 3'd2;
                        frame_seq      <= rx_shift[7];
                        frame_code     <= rx_shift[3:0];
                        frame_check    <= rx_shift;
                    end
                    3'd2: begin
                        frame_position <= 3'd3;
                        frame_byte2    <= rx_shift;
                        frame_check    <= frame_check ^ rx_shift;
                    end
                    3'd3: begin
                        frame_position <= 3'd4;
                        frame_byte3    <= rx_shift;
                        frame_check    <= frame_check ^ rx_shift;
                    end
                    default: begin
                        frame_position    <= 3'd0;
                        request_received  <= (rx_shift == frame_check) & ~frame_is_response;
                        response_received <= (rx_shift == frame_check) & frame_is_response;
                    end
                endcase
            end
        end
    end

    // TRANSMITTER STATE
    reg  [31:0] tx_frame;
    reg  [8:0]  tx_shift;
    reg  [2:0]  tx_bytes_left;
    reg  [3:0]  tx_bits_left;
    reg  [15:0] tx_timer;
    reg         tx_busy;
    reg         tx_sent_request;
    reg         tx_done;
    wire        tx_load_response;
    wire        tx_load_request;
    wire [7:0]  response_byte1;
    wire [7:0]  request_byte1;

    // RESPONDER
    // A request with the sequence bit of the last one answered gets the
    // stored response again and is not acted on.
    reg  [7:0] scratch [0:3];
    reg        answered_valid;
    reg        answered_seq;
    reg  [3:0] answer_status;
    reg  [7:0] answer_address;
    reg  [7:0] answer_data;
    reg        answer_pending;
    reg  [3:0] action_status;
    reg  [7:0] action_data;
    wire       request_seq;
    wire [3:0] request_type;
    wire       duplicate;
    wire       scratch_address;

    assign request_seq     = frame_seq;
    assign request_type    = frame_code;
    assign duplicate       = answered_valid & (request_seq == answered_seq);
    assign scratch_address = (frame_byte2 >= 8'h02) & (frame_byte2 <= 8'h05);

    always @(*) begin
        action_status = 4'd1;
        action_data   = 8'd0;
        case (request_type)
            SB_READ: begin
                action_status = 4'd0;
                if (frame_byte2 == 8'h00) begin
                    action_data = 8'hB7;
                end else if (frame_byte2 == 8'h01) begin
                    action_data = {2'b00, lane_lock, 1'b0, link_state};
                end else if (scratch_address) begin
                    action_data = scratch[frame_byte2[1:0] - 2'd2];
                end else begin
                    action_status = 4'd1;
                end
            end
            SB_WRITE: begin
                action_data   = frame_byte3;
                action_status = scratch_address ? 4'd0 : 4'd1;
            end
            SB_LANE_INIT: begin
                action_data   = frame_byte3;
                action_status = 4'd0;
            end
            default: begin
                action_status = 4'd1;
            end
        endcase
    end

    integer scratch_index;

    always @(posedge core_clk) begin
        if (core_reset) begin
            for (scratch_index = 0; scratch_index < 4; scratch_index = scratch_index + 1) begin
                scratch[scratch_index] <= 8'd0;
            end
            answered_valid <= 1'b0;
            answered_seq   <= 1'b0;
            answer_status  <= 4'd0;
            answer_address <= 8'd0;
            answer_data    <= 8'd0;
            answer_pending <= 1'b0;
            lane_init      <= 1'b0;
        end else begin
            lane_init <= 1'b0;
            if (request_received) begin
                answer_pending <= 1'b1;
                if (~duplicate) begin
                    answered_valid <= 1'b1;
                    answered_seq   <= request_seq;
                    answer_status  <= action_status;
                    answer_address <= frame_byte2;
                    answer_data    <= action_data;
                    if ((request_type == SB_WRITE) & scratch_address) begin
                        scratch[frame_byte2[1:0] - 2'd2] <= frame_byte3;
                    end
                    lane_init <= (request_type == SB_LANE_INIT);
                end
            end else if (tx_load_response) begin
                answer_pending <= 1'b0;
            end
        end
    end

    // REQUESTER
    // The request is sent again, unchanged, when no response has started
    // within sb_timeout bit times of its last stop bit, up to three times.
    // After a time-out the far end may or may not have acted on the request,
    // so the sequence bits are out of step. The next host request is then
    // preceded by a read of address 0 with the unchanged bit, and any good
    // response with that bit, whatever its address, brings both ends back in
    // step before the real request is sent with the toggled bit. A core reset
    // leaves the far end's last sequence bit unknown in the same way.
    localparam [1:0] REQ_IDLE = 2'd0;
    localparam [1:0] REQ_SEND = 2'd1;
    localparam [1:0] REQ_WAIT = 2'd2;

    reg  [1:0]  request_state;
    reg         request_seq_bit;
    reg  [3:0]  request_type_held;
    reg  [7:0]  request_address_held;
    reg  [7:0]  request_data_held;
    reg  [1:0]  retry_count;
    reg         out_of_step;
    reg         probing;
    reg  [3:0]  host_type_held;
    reg  [7:0]  host_address_held;
    reg  [7:0]  host_data_held;
    reg  [15:0] wait_cycles;
    reg  [15:0] wait_bits;
    wire        response_match;
    wire        response_late;

    assign sb_request_ready = (request_state == REQ_IDLE);
    assign response_match   = response_received & frame_in_time & (request_state == REQ_WAIT) & (frame_seq == request_seq_bit) & (probing | (frame_byte2 == request_address_held));
    assign response_late    = (request_state == REQ_WAIT) & (wait_bits >= sb_timeout) & ~(frame_active & frame_in_time);

    always @(posedge core_clk) begin
        if (core_reset) begin
            frame_active  <= 1'b0;
            frame_in_time <= 1'b0;
        end else begin
            if (rx_frame_start) begin
                frame_active  <= 1'b1;
                frame_in_time <= (request_state == REQ_WAIT) & (wait_bits < sb_timeout);
            end else if (frame_end) begin
                frame_active <= 1'b0;
            end
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            request_state        <= REQ_IDLE;
            request_seq_bit      <= 1'b0;
            request_type_held    <= 4'd0;
            request_address_held <= 8'd0;
            request_data_held    <= 8'd0;
            retry_count          <= 2'd0;
            out_of_step          <= 1'b1;
            probing              <= 1'b0;
            host_type_held       <= 4'd0;
            host_address_held    <= 8'd0;
            host_data_held       <= 8'd0;
            wait_cycles          <= 16'd0;
            wait_bits            <= 16'd0;
            sb_response_valid    <= 1'b0;
            sb_response_status   <= 4'd0;
            sb_response_data     <= 8'd0;
            sb_response_timeout  <= 1'b0;
        end else begin
            sb_response_valid <= 1'b0;
            case (request_state)
                REQ_IDLE: begin
                    if (sb_request_valid) begin
                        request_state        <= REQ_SEND;
                        retry_count          <= 2'd0;
                        probing              <= out_of_step;
                        host_type_held       <= sb_request_type;
                        host_address_held    <= sb_request_address;
                        host_data_held       <= sb_request_data;
                        if (out_of_step) begin
                            request_type_held    <= SB_READ;
                            request_address_held <= 8'h00;
                            request_data_held    <= 8'h00;
                        end else begin
                            request_type_held    <= sb_request_type;
                            request_address_held <= sb_request_address;
                            request_data_held    <= sb_request_data;
                        end
                    end
                end
                REQ_SEND: begin
                    wait_cycles <= 16'd0;
                    wait_bits   <= 16'd0;
                    if (tx_done & tx_sent_request) begin
                        request_state <= REQ_WAIT;
                    end
                end
                default: begin
                    if (wait_cycles == bit_time_last) begin
                        wait_cycles <= 16'd0;
                        if (wait_bits != 16'hFFFF) begin
                            wait_bits <= wait_bits + 16'd1;
                        end
                    end else begin
                        wait_cycles <= wait_cycles + 16'd1;
                    end
                    if (response_match & probing) begin
                        request_state        <= REQ_SEND;
                        request_seq_bit      <= ~request_seq_bit;
                        out_of_step          <= 1'b0;
                        probing              <= 1'b0;
                        retry_count          <= 2'd0;
                        request_type_held    <= host_type_held;
                        request_address_held <= host_address_held;
                        request_data_held    <= host_data_held;
                    end else if (response_match) begin
                        request_state       <= REQ_IDLE;
                        request_seq_bit     <= ~request_seq_bit;
                        sb_response_valid   <= 1'b1;
                        sb_response_status  <= frame_code;
                        sb_response_data    <= frame_byte3;
                        sb_response_timeout <= 1'b0;
                    end else if (response_late) begin
                        if (retry_count == 2'd3) begin
                            out_of_step         <= 1'b1;
                            probing             <= 1'b0;
                            request_state       <= REQ_IDLE;
                            sb_response_valid   <= 1'b1;
                            sb_response_status  <= 4'd0;
                            sb_response_data    <= 8'd0;
                            sb_response_timeout <= 1'b1;
                        end else begin
                            request_state <= REQ_SEND;
                            retry_count   <= retry_count + 2'd1;
                        end
                    end
                end
            endcase
        end
    end

    // UART TRANSMITTER
    // A pending response goes ahead of a request at the next frame boundary.
    assign tx_load_response = ~tx_busy & ~tx_done & answer_pending;
    assign tx_load_request  = ~tx_busy & ~tx_done & ~answer_pending & (request_state == REQ_SEND);
    assign response_byte1   = {answered_seq, 3'b000, answer_status};
    assign request_byte1    = {request_seq_bit, 3'b000, request_type_held};

    always @(posedge core_clk) begin
        if (core_reset) begin
            sb_tx           <= 1'b1;
            tx_frame        <= 32'd0;
            tx_shift        <= 9'h1FF;
            tx_bytes_left   <= 3'd0;
            tx_bits_left    <= 4'd0;
            tx_timer        <= 16'd0;
            tx_busy         <= 1'b0;
            tx_sent_request <= 1'b0;
            tx_done         <= 1'b0;
        end else begin
            tx_done <= 1'b0;
            if (tx_load_response | tx_load_request) begin
                tx_busy         <= 1'b1;
                tx_sent_request <= tx_load_request;
                tx_bytes_left   <= 3'd4;
                tx_bits_left    <= 4'd9;
                tx_timer        <= bit_time_last;
                sb_tx           <= 1'b0;
                if (tx_load_response) begin
                    tx_shift <= {1'b1, FRAME_RESPONSE};
                    tx_frame <= {response_byte1 ^ answer_address ^ answer_data, answer_data, answer_address, response_byte1};
                end else begin
                    tx_shift <= {1'b1, FRAME_REQUEST};
                    tx_frame <= {request_byte1 ^ request_address_held ^ request_data_held, request_data_held, request_address_held, request_byte1};
                end
            end else if (tx_busy) begin
                if (tx_timer != 16'd0) begin
                    tx_timer <= tx_timer - 16'd1;
                end else if (tx_bits_left != 4'd0) begin
                    tx_timer     <= bit_time_last;
                    tx_bits_left <= tx_bits_left - 4'd1;
                    tx_shift     <= {1'b1, tx_shift[8:1]};
                    sb_tx        <= tx_shift[0];
                end else if (tx_bytes_left != 3'd0) begin
                    tx_timer      <= bit_time_last;
                    tx_bits_left  <= 4'd9;
                    tx_bytes_left <= tx_bytes_left - 3'd1;
                    tx_shift      <= {1'b1, tx_frame[7:0]};
                    tx_frame      <= {8'd0, tx_frame[31:8]};
                    sb_tx         <= 1'b0;
                end else begin
                    tx_busy <= 1'b0;
                    tx_done <= 1'b1;
                end
            end
        end
    end

endmodule
