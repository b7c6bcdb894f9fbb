// Asynchronous FIFO of 32-bit words from one RX lane clock into core_clk.
module rx_elastic_buffer (
    input  wire        rx_lclk,
    input  wire        rx_reset,
    input  wire        rx_reset_pin_n,    // lane reset pin, not synchronized
    input  wire [31:0] write_word,
    input  wire        core_clk,
    input  wire        core_reset,
    output reg  [31:0] read_word,
    output reg         read_valid,
    output reg         lane_reset_core
);

    localparam [1:0] STATE_RUN     = 2'd0;
    localparam [1:0] STATE_REQUEST = 2'd1;
    localparam [1:0] STATE_RELEASE = 2'd2;

    // CROSSINGS
    reg  [3:0] write_gray;
    reg  [3:0] read_gray;
    reg        write_flush;     // write side empty and held
    reg        write_ack;       // write side has seen the flush request
    reg        flush_request;
    wire [3:0] write_gray_seen;
    wire [3:0] read_gray_seen;
    wire       write_flush_seen;
    wire       write_ack_seen;
    wire       request_seen;
    wire       lane_reset_seen_n;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : pointer_sync
            sync_cell u_write_pointer_sync (
                .clk      (core_clk),
                .data_in  (write_gray[bit_index]),
                .data_out (write_gray_seen[bit_index])
            );
            sync_cell u_read_pointer_sync (
                .clk      (rx_lclk),
                .data_in  (read_gray[bit_index]),
                .data_out (read_gray_seen[bit_index])
            );
        end
    endgenerate

    sync_cell u_write_flush_sync (
        .clk      (core_clk),
        .data_in  (write_flush),
        .data_out (write_flush_seen)
    );

    sync_cell u_write_ack_sync (
        .clk      (core_clk),
        .data_in  (write_ack),
        .data_out (write_ack_seen)
    );

    sync_cell u_request_sync (
        .clk      (rx_lclk),
        .data_in  (flush_request),
        .data_out (request_seen)
    );

    // The lane reset pin also goes into core_clk directly, because the PHY
    // can stop rx_lclk for the whole reset and write_flush then never rises.
    // The pin is taken ahead of the reset_sync bypass mux. Synthesis makes
    // the logic before a synchronizer free of pulses, which gave that mux a
    // consensus term and let the raw pin through to every lane register.
    sync_cell u_lane_reset_sync (
        .clk      (core_clk),
        .data_in  (rx_reset_pin_n),
        .data_out (lane_reset_seen_n)
    );

    // WRITE SIDE
    reg  [31:0] entries [0:7];
    reg  [3:0]  write_binary;
    wire [3:0]  write_binary_next;
    wire        full;

    assign write_binary_next = write_binary + 4'd1;
    assign full              = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});

    always @(posedge rx_lclk) begin
        if (rx_reset) begin
            write_flush <= 1'b1;
            write_ack   <= 1'b0;
        end else begin
            write_flush <= request_seen;
            write_ack   <= request_seen;
        end
    end

    // The pointer clears one edge after write_flush rises, so the core side
    // sees the flag no later than the jump of the Gray pointer.
    always @(posedge rx_lclk) begin
        if (write_flush) begin
            write_binary <= 4'd0;
            write_gray   <= 4'd0;
        end else if (~rx_reset & ~full) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
        end
    end

    integer entry;

    always @(posedge rx_lclk) begin
        if (rx_reset) begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                entries[entry] <= 32'd0;
            end
        end else if (~write_flush & ~full) begin
            entries[write_binary[2:0]] <= write_word;
        end
    end

    // FLUSH HANDSHAKE
    // The core side requests a flush after either reset and keeps its read
    // pointer at zero until the write side has acknowledged, the request has
    // been withdrawn, and the write side has left its flush and its reset.
    reg  [1:0] flush_state;
    reg  [1:0] flush_state_next;

    always @(*) begin
        flush_state_next = flush_state;
        case (flush_state)
            STATE_RUN: begin
                if (write_flush_seen | ~lane_reset_seen_n) begin
                    flush_state_next = STATE_REQUEST;
                end
            end
            STATE_REQUEST: begin
                if (write_ack_seen) begin
                    flush_state_next = STATE_RELEASE;
                end
            end
            default: begin
                if (~write_ack_seen & ~write_flush_seen & lane_reset_seen_n) begin
                    flush_state_next = STATE_RUN;
                end
            end
        endcase
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            flush_state     <= STATE_REQUEST;
            flush_request   <= 1'b1;
            lane_reset_core <= 1'b1;
        end else begin
            flush_state     <= flush_state_next;
            flush_request   <= (flush_state_next == STATE_REQUEST);
            lane_reset_core <= (flush_state_next != STATE_RUN);
        end
    end

    // READ SIDE
    reg  [3:0] read_binary;
    wire [3:0] read_binary_next;
    wire       empty;
    wire       read_enable;

    assign read_binary_next = read_binary + 4'd1;
    assign empty            = (read_gray == write_gray_seen);
    assign read_enable      = (flush_state == STATE_RUN) & ~write_flush_seen & ~empty;

    always @(posedge core_clk) begin
        if (core_reset | (flush_state != STATE_RUN)) begin
            read_binary <= 4'd0;
            read_gray   <= 4'd0;
        end else if (read_enable) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            read_word  <= 32'd0;
            read_valid <= 1'b0;
        end else begin
            read_valid <= read_enable;
            if (read_enable) begin
                read_word <= entries[read_binary[2:0]];
            end
        end
    end

endmodule
