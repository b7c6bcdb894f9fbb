// Return checker: header parse, credit grants, payload check, counters and header trace.
module return_checker (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         link_receiving,         // link in TS2 or ACTIVE
    input  wire [31:0]  rx_dword,
    input  wire         rx_dword_valid,
    output reg  [31:0]  timestamp,
    input  wire         trace_enable,
    input  wire         grant_unmatched_flag,   // grant of the previous cycle matched no slot
    output wire         grant_valid,
    output wire [7:0]   grant_hop,
    output wire [7:0]   grant_count,
    output wire [31:0]  grant_timestamp,
    input  wire         host_expect_valid,
    input  wire         host_expect_write,
    input  wire [7:0]   host_expect_index,
    input  wire [63:0]  host_expect_wdata,
    output wire         host_expect_ready,
    output reg          host_expect_done,
    output reg  [63:0]  host_expect_rdata,
    input  wire         host_count_valid,
    input  wire         host_count_clear,
    input  wire [7:0]   host_count_index,
    output wire         host_count_ready,
    output reg          host_count_done,
    output reg  [63:0]  host_count_rdata,
    input  wire         trace_close_request,
    input  wire         trace_read_enable,
    input  wire         trace_read_bank,
    input  wire [7:0]   trace_read_address,
    output wire [127:0] trace_read_data,
    input  wire         trace_release,
    output reg  [1:0]   trace_bank_closed,
    output reg  [8:0]   trace_bank0_count,
    output reg  [8:0]   trace_bank1_count,
    output reg  [31:0]  header_errors,
    input  wire         header_errors_clear,
    output reg  [31:0]  trace_overflow,
    input  wire         trace_overflow_clear,
    output reg  [31:0]  rx_dwords,
    output reg          sweep_done
);

    // HEC, CRC-8 with polynomial 0x07 over header bits 31:8
    function [7:0] header_check;
        input [23:0] bits;
        integer i;
        reg [7:0] crc;
        begin
            crc = 8'h00;
            for (i = 23; i >= 0; i = i - 1) begin
                crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
            end
            header_check = crc;
        end
    endfunction

    // Row i of the matrix that advances the payload LFSR by 32 bit steps.
    // Bit i of the new state is the parity of the state masked by row i.
    function [31:0] prbs_row;
        input [4:0] bit_index;
        begin
            case (bit_index)
                5'd0:    prbs_row = 32'hB6DB68A3;
                5'd1:    prbs_row = 32'hDB6DB9E4;
                5'd2:    prbs_row = 32'h00001B6B;
                5'd3:    prbs_row = 32'h000036D6;
                5'd4:    prbs_row = 32'h00006DAD;
                5'd5:    prbs_row = 32'h0000DB5B;
                5'd6:    prbs_row = 32'h0001B6B6;
                5'd7:    prbs_row = 32'h00036D6D;
                5'd8:    prbs_row = 32'h0006DADB;
                5'd9:    prbs_row = 32'h000DB5B6;
                5'd10:   prbs_row = 32'h001B6B6D;
                5'd11:   prbs_row = 32'h0036D6DB;
                5'd12:   prbs_row = 32'h006DADB7;
                5'd13:   prbs_row = 32'h00DB5B6F;
                5'd14:   prbs_row = 32'h01B6B6DE;
                5'd15:   prbs_row = 32'h036D6DBC;
                5'd16:   prbs_row = 32'h06DADB79;
                5'd17:   prbs_row = 32'h0DB5B6F3;
                5'd18:   prbs_row = 32'h1B6B6DE7;
                5'd19:   prbs_row = 32'h36D6DBCF;
                5'd20:   prbs_row = 32'h6DADB79E;
                5'd21:   prbs_row = 32'hDB5B6F3C;
                5'd22:   prbs_row = 32'h006DB6DA;
                5'd23:   prbs_row = 32'h00DB6DB4;
                5'd24:   prbs_row = 32'h01B6DB68;
                5'd25:   prbs_row = 32'h036DB6D1;
                5'd26:   prbs_row = 32'h06DB6DA2;
                5'd27:   prbs_row = 32'h0DB6DB45;
                5'd28:   prbs_row = 32'h1B6DB68A;
                5'd29:   prbs_row = 32'h36DB6D14;
                5'd30:   prbs_row = 32'h6DB6DA28;
                default: prbs_row = 32'hDB6DB451;
            endcase
        end
    endfunction

    // TIMESTAMP
    always @(posedge core_clk) begin
        if (core_reset) begin
            timestamp <= 32'd0;
        end else begin
            timestamp <= timestamp + 32'd1;
        end
    end

    // COUNTER SWEEP
    reg [7:0] sweep_address;

    always @(posedge core_clk) begin
        if (core_reset) begin
            sweep_address <= 8'd0;
            sweep_done    <= 1'b0;
        end else if (!sweep_done) begin
            sweep_address <= sweep_address + 8'd1;
            sweep_done    <= sweep_address == 8'hFF;
        end
    end

    // INPUT DECODE
    reg [6:0] payload_left;    // payload dwords still expected
    reg       payload_first;   // next payload dword is the sequence dword
    reg       hunting;         // dropping dwords after a bad header

    wire       accept       = rx_dword_valid & link_receiving & sweep_done;
    wire       header_slot  = accept & (payload_left == 7'd0);
    wire       payload_slot = accept & (payload_left != 7'd0);
    wire [7:0] rx_hec       = header_check(rx_dword[31:8]);
    wire       hec_good     = rx_hec == rx_dword[7:0];
    wire       pdf_data     = rx_dword[31:28] == 4'd1;
    wire       pdf_grant    = rx_dword[31:28] == 4'd2;
    wire       length_good  = rx_dword[15:8] <= 8'd64;
    wire       length_zero  = rx_dword[15:8] == 8'd0;
    wire       idle_dword   = rx_dword == 32'd0;
    wire       data_good    = hec_good & pdf_data & length_good;
    wire       grant_good   = hec_good & pdf_grant;
    wire       take_data    = header_slot & data_good;
    wire       take_grant   = header_slot & grant_good;
    wire       header_bad   = header_slot & !idle_dword & !data_good & !grant_good & !hunting;

    // A packet cut off by the link is closed with an end marker, which
    // takes the place of the dwords that will never arrive.
    wire       cut_packet   = !link_receiving & (payload_left != 7'd0);

    always @(posedge core_clk) begin
        if (core_reset) begin
            payload_left  <= 7'd0;
            payload_first <= 1'b0;
            hunting       <= 1'b0;
        end else if (!link_receiving) begin
            payload_left  <= 7'd0;
            payload_first <= 1'b0;
            hunting       <= 1'b0;
        end else begin
            if (take_data) begin
                payload_left  <= rx_dword[14:8];
                payload_first <= 1'b1;
            end else if (payload_slot) begin
                payload_left  <= payload_left - 7'd1;
                payload_first <= 1'b0;
            end

            if (take_data | take_grant) begin
                hunting <= 1'b0;
            end else if (header_bad) begin
                hunting <= 1'b1;
            end
        end
    end

    // STAGE 1
    reg        s1_data;      // good data header, any length
    reg        s1_read;      // good data header with payload
    reg        s1_grant;
    reg        s1_other;     // rejected header with a good HEC, logged only
    reg        s1_error;     // header error
    reg        s1_payload;
    reg        s1_first;     // sequence dword
    reg        s1_last;      // last payload dword or end marker
    reg        s1_end;       // end marker of a cut packet
    reg [31:0] s1_dword;
    reg [31:0] s1_time;

    always @(posedge core_clk) begin
        if (core_reset) begin
            s1_data    <= 1'b0;
            s1_read    <= 1'b0;
            s1_grant   <= 1'b0;
            s1_other   <= 1'b0;
            s1_error   <= 1'b0;
            s1_payload <= 1'b0;
            s1_first   <= 1'b0;
            s1_last    <= 1'b0;
            s1_end     <= 1'b0;
            s1_dword   <= 32'd0;
            s1_time    <= 32'd0;
        end else begin
            s1_data    <= take_data;
            s1_read    <= take_data & !length_zero;
            s1_grant   <= take_grant;
            s1_other   <= header_bad & hec_good;
            s1_error   <= header_bad;
            s1_payload <= payload_slot;
            s1_first   <= payload_slot & payload_first;
            s1_last    <= (payload_slot & (payload_left == 7'd1)) | cut_packet;
            s1_end     <= cut_packet;
            s1_dword   <= rx_dword;
            s1_time    <= timestamp;
        end
    end

    assign grant_valid     = s1_grant;
    assign grant_hop       = s1_dword[27:20];
    assign grant_count     = s1_dword[15:8];
    assign grant_timestamp = s1_time;

    // RECEIVE COUNTERS
    always @(posedge core_clk) begin
        if (core_reset) begin
            rx_dwords <= 32'd0;
        end else if (s1_data | s1_payload) begin
            rx_dwords <= rx_dwords + 32'd1;
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            header_errors <= 32'd0;
        end else if (header_errors_clear) begin
            header_errors <= {31'd0, s1_error};
        end else if (s1_error & (header_errors != 32'hFFFFFFFF)) begin
            header_errors <= header_errors + 32'd1;
        end
    end

    // STAGES 2 AND 3
    reg        s2_data;
    reg        s2_read;
    reg        s2_grant;
    reg        s2_other;
    reg        s2_payload;
    reg        s2_first;
    reg        s2_last;
    reg        s2_end;
    reg [31:0] s2_dword;
    reg [31:0] s2_time;
    reg        s3_data;
    reg        s3_read;
    reg        s3_grant;
    reg        s3_unmatched;
    reg        s3_other;
    reg        s3_payload;
    reg        s3_first;
    reg        s3_last;
    reg        s3_end;
    reg [31:0] s3_dword;
    reg [31:0] s3_time;

    always @(posedge core_clk) begin
        if (core_reset) begin
            s2_data    <= 1'b0;
            s2_read    <= 1'b0;
            s2_grant   <= 1'b0;
            s2_other   <= 1'b0;
            s2_payload <= 1'b0;
            s2_first   <= 1'b0;
            s2_last    <= 1'b0;
            s2_end     <= 1'b0;
            s2_dword   <= 32'd0;
            s2_time    <= 32'd0;
            s3_data    <= 1'b0;
            s3_read    <= 1'b0;
            s3_grant   <= 1'b0;
            s3_unmatched <= 1'b0;
            s3_other   <= 1'b0;
            s3_payload <= 1'b0;
            s3_first   <= 1'b0;
            s3_last    <= 1'b0;
            s3_end     <= 1'b0;
            s3_dword   <= 32'd0;
            s3_time    <= 32'd0;
        end else begin
            s2_data    <= s1_data;
            s2_read    <= s1_read;
            s2_grant   <= s1_grant;
            s2_other   <= s1_other;
            s2_payload <= s1_payload;
            s2_first   <= s1_first;
            s2_last    <= s1_last;
            s2_end     <= s1_end;
            s2_dword   <= s1_dword;
            s2_time    <= s1_time;
            s3_data    <= s2_data;
            s3_read    <= s2_read;
            s3_grant   <= s2_grant;
            s3_unmatched <= s2_grant & grant_unmatched_flag;
            s3_other   <= s2_other;
            s3_payload <= s2_payload;
            s3_first   <= s2_first;
            s3_last    <= s2_last;
            s3_end     <= s2_end;
            s3_dword   <= s2_dword;
            s3_time    <= s2_time;
        end
    end

    wire [7:0] s2_hop = s2_dword[27:20];
    wire [7:0] s3_hop = s3_dword[27:20];

    // EXPECTED SEQUENCE MEMORY
    // Read at stage 1 by a header with payload, captured at stage 2 and
    // taken by the header at stage 3. The write-back buffer and the host
    // use cycles without a header read, the buffer first.
    reg         wbe_pending;
    reg  [7:0]  wbe_hop;
    reg  [15:0] wbe_seq;
    reg  [31:0] wbe_seed;
    reg  [1:0]  wbe_mode;
    reg         expect_host_q;     // host access in the previous cycle
    reg         expect_host_read_q;
    wire [63:0] expect_read_data;

    assign host_expect_ready = sweep_done & !s1_read & !wbe_pending & !expect_host_q;

    wire        expect_host_go    = host_expect_valid & host_expect_ready;
    wire        expect_host_write = expect_host_go & host_expect_write;
    wire        expect_wb_write   = wbe_pending & !s1_read;
    wire        expect_write      = expect_wb_write | expect_host_write;
    wire [7:0]  expect_write_hop  = wbe_pending ? wbe_hop : host_expect_index;
    wire [63:0] expect_write_data = wbe_pending ? {14'd0, wbe_mode, wbe_seq, wbe_seed} : host_expect_wdata;
    wire        expect_enable     = s1_read | expect_wb_write | expect_host_go;
    wire [7:0]  expect_address    = s1_read ? s1_dword[27:20] : expect_write_hop;

    sram_256x64 u_expect_memory (
        .clk        (core_clk),
        .enable     (expect_enable),
        .write      (expect_write),
        .address    (expect_address),
        .write_data (expect_write_data),
        .read_data  (expect_read_data)
    );

    always @(posedge core_clk) begin
        if (core_reset) begin
            expect_host_q      <= 1'b0;
            expect_host_read_q <= 1'b0;
            host_expect_done   <= 1'b0;
        end else begin
            expect_host_q      <= expect_host_go;
            expect_host_read_q <= expect_host_go & !host_expect_write;
            host_expect_done   <= expect_host_q;
        end
    end

    wire expect_rdata_clk;

    clock_gate u_clock_gate_expect_rdata (
        .clk         (core_clk),
        .enable      (core_reset | expect_host_read_q),
        .test_enable (scan_en),
        .gated_clk   (expect_rdata_clk)
    );

    always @(posedge expect_rdata_clk) begin
        if (core_reset) begin
            host_expect_rdata <= 64'd0;
        end else if (expect_host_read_q) begin
            host_expect_rdata <= expect_read_data;
        end
    end

    // A write to the header's HopID in its capture cycle is newer than
    // what the memory returns, so the write data is captured instead.
    reg  [15:0] read_seq;
    reg  [31:0] read_seed;
    reg  [1:0]  read_mode;
    wire        expect_snoop = expect_write & (expect_write_hop == s2_hop);

    always @(posedge core_clk) begin
        if (core_reset) begin
            read_seq  <= 16'd0;
            read_seed <= 32'd0;
            read_mode <= 2'd0;
        end else if (s2_read) begin
            if (expect_snoop) begin
                read_seq  <= expect_write_data[47:32];
                read_seed <= expect_write_data[31:0];
                read_mode <= expect_write_data[49:48];
            end else begin
                read_seq  <= expect_read_data[47:32];
                read_seed <= expect_read_data[31:0];
                read_mode <= expect_read_data[49:48];
            end
        end
    end

    // PACKET IN PROGRESS, SEQUENCE SIDE
    // The write-back buffer takes a packet's entry as soon as it is final,
    // so a compare with the buffer, with the capture snoop behind it, also
    // covers the packet in progress.
    reg         context_dropped;   // host rewrote the entry, so no write-back
    reg  [7:0]  context_hop;
    reg  [15:0] context_seq;
    reg  [31:0] context_seed;
    reg  [1:0]  context_mode;

    wire        from_wbe      = wbe_pending & (wbe_hop == s3_hop);
    wire [15:0] start_seq     = from_wbe ? wbe_seq  : read_seq;
    wire [31:0] start_seed    = from_wbe ? wbe_seed : read_seed;
    wire [1:0]  start_mode    = from_wbe ? wbe_mode : read_mode;
    wire [7:0]  next_hop      = s3_read ? s3_hop : context_hop;
    wire        host_hit      = expect_host_write & (host_expect_index == next_hop);

    wire        sequence_dword = s3_payload & s3_first;
    wire [15:0] received_seq   = s3_dword[15:0];
    wire        seq_error      = received_seq != context_seq;
    wire [15:0] following_seq  = received_seq + 16'd1;
    wire [31:0] prbs_start     = context_seed ^ {16'd0, received_seq};

    always @(posedge core_clk) begin
        if (core_reset) begin
            context_dropped <= 1'b0;
            context_hop     <= 8'd0;
            context_seq     <= 16'd0;
            context_seed    <= 32'd0;
            context_mode    <= 2'd0;
        end else if (s3_read) begin
            context_dropped <= host_hit;
            context_hop     <= s3_hop;
            context_seq     <= start_seq;
            context_seed    <= start_seed;
            context_mode    <= start_mode;
        end else begin
            if (host_hit) begin
                context_dropped <= 1'b1;
            end
            if (sequence_dword) begin
                context_seq <= following_seq;
            end
        end
    end

    // Loaded from the sequence dword, the last point that changes the entry.
    always @(posedge core_clk) begin
        if (core_reset) begin
            wbe_pending <= 1'b0;
            wbe_hop     <= 8'd0;
            wbe_seq     <= 16'd0;
            wbe_seed    <= 32'd0;
            wbe_mode    <= 2'd0;
        end else if (sequence_dword) begin
            wbe_pending <= !(context_dropped | host_hit);
            wbe_hop     <= context_hop;
            wbe_seq     <= following_seq;
            wbe_seed    <= context_seed;
            wbe_mode    <= context_mode;
        end else if (expect_wb_write) begin
            wbe_pending <= 1'b0;
        end
    end

    // PATTERN CHECK
    // The sequence dword sets the start state at stage 3. The generator
    // runs one stage later, at stage 4, where the payload is compared.
    reg  [31:0] pattern_start;
    reg  [1:0]  pattern_mode;
    reg  [31:0] pattern_value;   // expected value of the next payload dword
    reg         s4_read;
    reg         s4_payload;
    reg         s4_first;
    reg         s4_last;
    reg         s4_seq_error;
    reg  [31:0] s4_dword;

    always @(posedge core_clk) begin
        if (core_reset) begin
            pattern_start <= 32'd0;
            pattern_mode  <= 2'd0;
        end else if (sequence_dword) begin
            pattern_mode <= context_mode;
            if (context_mode != 2'd0) begin
                pattern_start <= context_seed;
            end else if (prbs_start == 32'd0) begin
                pattern_start <= 32'hFFFFFFFF;
            end else begin
                pattern_start <= prbs_start;
            end
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            s4_read      <= 1'b0;
            s4_payload   <= 1'b0;
            s4_first     <= 1'b0;
            s4_last      <= 1'b0;
            s4_seq_error <= 1'b0;
            s4_dword     <= 32'd0;
        end else begin
            s4_read      <= s3_read;
            s4_payload   <= s3_payload;
            s4_first     <= s3_first;
            s4_last      <= s3_last;
            s4_seq_error <= sequence_dword & seq_error;
            s4_dword     <= s3_dword;
        end
    end

    wire [31:0] pattern_base = s4_first ? pattern_start : pattern_value;
    wire [31:0] pattern_prbs;

    genvar row;
    generate
        for (row = 0; row < 32; row = row + 1) begin : g_prbs
            assign pattern_prbs[row] = ^(pattern_base & prbs_row(row));
        end
    endgenerate

    always @(posedge core_clk) begin
        if (core_reset) begin
            pattern_value <= 32'd0;
        end else if (s4_payload) begin
            case (pattern_mode)
                2'd0:    pattern_value <= pattern_prbs;
                2'd2:    pattern_value <= pattern_base;
                default: pattern_value <= pattern_base + 32'd1;
            endcase
        end
    end

    wire payload_error = s4_payload & !s4_first & (s4_dword != pattern_value);

    // STAGE 5
    reg        s5_read;
    reg        s5_payload;
    reg        s5_last;
    reg        s5_error;
    reg [7:0]  s5_hop;

    always @(posedge core_clk) begin
        if (core_reset) begin
            s5_read    <= 1'b0;
            s5_payload <= 1'b0;
            s5_last    <= 1'b0;
            s5_error   <= 1'b0;
            s5_hop     <= 8'd0;
        end else begin
            s5_read    <= s4_read;
            s5_payload <= s4_payload;
            s5_last    <= s4_last;
            s5_error   <= s4_seq_error | payload_error;
            s5_hop     <= s4_dword[27:20];
        end
    end

    // COUNTER MEMORY
    // Read at stage 3, captured at stage 4 and taken at stage 5. The sweep,
    // the write-back buffer, a pending host clear and the host use cycles
    // without a header read, in that order.
    reg         wbn_pending;
    reg  [7:0]  wbn_hop;
    reg  [31:0] wbn_bytes;
    reg  [31:0] wbn_errors;
    reg         clear_pending;     // zero still to be written for a host clear
    reg  [7:0]  clear_hop;
    reg         count_host_q;
    reg         count_host_read_q;
    wire [63:0] count_read_data;

    assign host_count_ready = sweep_done & !s3_read & !wbn_pending & !clear_pending & !count_host_q;

    wire        count_host_go     = host_count_valid & host_count_ready;
    wire        count_host_clear  = count_host_go & host_count_clear;
    wire        count_wb_write    = wbn_pending & !s3_read;
    wire        count_clear_write = clear_pending & !wbn_pending & !s3_read;
    wire        count_write       = !sweep_done | count_wb_write | count_clear_write;
    wire        count_enable      = s3_read | count_write | count_host_go;
    wire [63:0] count_write_data  = (sweep_done & wbn_pending) ? {wbn_errors, wbn_bytes} : 64'd0;
    wire [7:0]  count_write_hop   = !sweep_done ? sweep_address : wbn_pending ? wbn_hop : clear_pending ? clear_hop : host_count_index;
    wire [7:0]  count_address     = s3_read ? s3_hop : count_write_hop;

    sram_256x64 u_count_memory (
        .clk        (core_clk),
        .enable     (count_enable),
        .write      (count_write),
        .address    (count_address),
        .write_data (count_write_data),
        .read_data  (count_read_data)
    );

    always @(posedge core_clk) begin
        if (core_reset) begin
            count_host_q      <= 1'b0;
            count_host_read_q <= 1'b0;
            host_count_done   <= 1'b0;
        end else begin
            count_host_q      <= count_host_go;
            count_host_read_q <= count_host_go;
            host_count_done   <= count_host_q;
        end
    end

    wire count_rdata_clk;

    clock_gate u_clock_gate_count_rdata (
        .clk         (core_clk),
        .enable      (core_reset | count_host_read_q),
        .test_enable (scan_en),
        .gated_clk   (count_rdata_clk)
    );

    always @(posedge count_rdata_clk) begin
        if (core_reset) begin
            host_count_rdata <= 64'd0;
        end else if (count_host_read_q) begin
            host_count_rdata <= count_read_data;
        end
    end

    // A host clear in the capture cycle counts as a write of zero.
    reg  [31:0] read_bytes;
    reg  [31:0] read_errors;
    wire [7:0]  s4_hop         = s4_dword[27:20];
    wire        count_snoop    = count_write & (count_write_hop == s4_hop);
    wire        count_zeroed   = count_host_clear & (host_count_index == s4_hop);

    always @(posedge core_clk) begin
        if (core_reset) begin
            read_bytes  <= 32'd0;
            read_errors <= 32'd0;
        end else if (s4_read) begin
            if (count_zeroed) begin
                read_bytes  <= 32'd0;
                read_errors <= 32'd0;
            end else if (count_snoop) begin
                read_bytes  <= count_write_data[31:0];
                read_errors <= count_write_data[63:32];
            end else begin
                read_bytes  <= count_read_data[31:0];
                read_errors <= count_read_data[63:32];
            end
        end
    end

    // PACKET IN PROGRESS, COUNTER SIDE
    // The packet's own share is kept apart so that a host clear during the
    // packet removes only what the memory had already counted.
    reg         tally_open;
    reg  [7:0]  tally_hop;
    reg  [31:0] tally_bytes;
    reg  [31:0] tally_errors;
    reg  [6:0]  share_dwords;
    reg  [6:0]  share_errors;

    wire        tally_from_wbn     = wbn_pending & (wbn_hop == s5_hop);
    wire        tally_from_clear   = clear_pending & (clear_hop == s5_hop);
    wire [32:0] bytes_sum          = {1'b0, tally_bytes} + 33'd4;
    wire [31:0] bytes_added        = bytes_sum[32] ? 32'hFFFFFFFF : bytes_sum[31:0];
    wire [31:0] errors_added       = (s5_error & (tally_errors != 32'hFFFFFFFF)) ? tally_errors + 32'd1 : tally_errors;
    wire [7:0]  tally_next_hop     = s5_read ? s5_hop : tally_hop;
    wire        tally_cleared      = count_host_clear & (host_count_index == tally_next_hop);

    reg  [31:0] tally_bytes_next;
    reg  [31:0] tally_errors_next;
    reg  [6:0]  share_dwords_next;
    reg  [6:0]  share_errors_next;

    always @(*) begin
        tally_bytes_next  = tally_bytes;
        tally_errors_next = tally_errors;
        share_dwords_next = share_dwords;
        share_errors_next = share_errors;

        if (s5_read) begin
            share_dwords_next = 7'd0;
            share_errors_next = 7'd0;
            if (tally_from_wbn) begin
                tally_bytes_next  = wbn_bytes;
                tally_errors_next = wbn_errors;
            end else if (tally_from_clear) begin
                tally_bytes_next  = 32'd0;
                tally_errors_next = 32'd0;
            end else begin
                tally_bytes_next  = read_bytes;
                tally_errors_next = read_errors;
            end
        end else if (s5_payload) begin
            tally_bytes_next  = bytes_added;
            tally_errors_next = errors_added;
            share_dwords_next = share_dwords + 7'd1;
            share_errors_next = share_errors + {6'd0, s5_error};
        end

        if (tally_cleared) begin
            if (s5_read | tally_open) begin
                tally_bytes_next  = {23'd0, share_dwords_next, 2'b00};
                tally_errors_next = {25'd0, share_errors_next};
            end else begin
                tally_bytes_next  = 32'd0;
                tally_errors_next = 32'd0;
            end
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            tally_open   <= 1'b0;
            tally_hop    <= 8'd0;
            tally_bytes  <= 32'd0;
            tally_errors <= 32'd0;
            share_dwords <= 7'd0;
            share_errors <= 7'd0;
        end else begin
            tally_bytes  <= tally_bytes_next;
            tally_errors <= tally_errors_next;
            share_dwords <= share_dwords_next;
            share_errors <= share_errors_next;
            if (s5_read) begin
                tally_open  <= 1'b1;
                tally_hop   <= s5_hop;
            end else if (s5_last) begin
                tally_open <= 1'b0;
            end
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            wbn_pending <= 1'b0;
            wbn_hop     <= 8'd0;
            wbn_bytes   <= 32'd0;
            wbn_errors  <= 32'd0;
        end else if (s5_last) begin
            wbn_pending <= 1'b1;
            wbn_hop     <= tally_hop;
            wbn_bytes   <= tally_bytes_next;
            wbn_errors  <= tally_errors_next;
        end else if (count_wb_write) begin
            wbn_pending <= 1'b0;
        end
    end

    // The zero of a host clear is dropped when a write-back of that HopID
    // is queued after it, because that write-back already carries the clear.
    always @(posedge core_clk) begin
        if (core_reset) begin
            clear_pending <= 1'b0;
            clear_hop     <= 8'd0;
        end else if (count_host_clear) begin
            clear_pending <= !(s5_last & (tally_hop == host_count_index));
            clear_hop     <= host_count_index;
        end else if (s5_last & (tally_hop == clear_hop)) begin
            clear_pending <= 1'b0;
        end else if (count_clear_write) begin
            clear_pending <= 1'b0;
        end
    end

    // TRACE ENTRY
    // A data header with payload waits for its sequence dword, so entries
    // stay in header order and at most one is written per cycle.
    reg         trace_waiting;
    reg  [31:0] trace_wait_header;
    reg  [31:0] trace_wait_time;

    wire        header_only  = s3_grant | s3_other | (s3_data & !s3_read);
    wire        log_header   = header_only & trace_enable;
    wire        log_sequence = trace_waiting & (sequence_dword | s3_end);
    wire        trace_log    = log_header | log_sequence;
    wire [31:0] trace_flags  = {29'd0, s3_grant & log_header, s3_unmatched & log_header, sequence_dword & seq_error};
    wire [31:0] trace_dword0 = (log_sequence & sequence_dword) ? s3_dword : 32'd0;
    wire [31:0] trace_header = log_sequence ? trace_wait_header : s3_dword;
    wire [31:0] trace_time   = log_sequence ? trace_wait_time : s3_time;
    wire [127:0] trace_entry = {trace_flags, trace_dword0, trace_header, trace_time};

    always @(posedge core_clk) begin
        if (core_reset) begin
            trace_waiting     <= 1'b0;
            trace_wait_header <= 32'd0;
            trace_wait_time   <= 32'd0;
        end else if (s3_read) begin
            trace_waiting     <= trace_enable;
            trace_wait_header <= s3_dword;
            trace_wait_time   <= s3_time;
        end else if (sequence_dword | s3_end) begin
            trace_waiting <= 1'b0;
        end
    end

    // TRACE BANKS
    reg          fill_bank;
    reg          read_bank_q;
    wire [127:0] trace_data0;
    wire [127:0] trace_data1;

    wire [8:0] fill_count  = fill_bank ? trace_bank1_count : trace_bank0_count;
    wire       fill_open   = !trace_bank_closed[fill_bank];
    wire       trace_write = trace_log & fill_open;
    wire       fill_full   = trace_write & (fill_count == 9'd255);
    wire       write0      = trace_write & !fill_bank;
    wire       write1      = trace_write & fill_bank;
    wire       read0       = trace_read_enable & !trace_read_bank;
    wire       read1       = trace_read_enable & trace_read_bank;

    reg  [1:0] closed_next;

    always @(*) begin
        closed_next = trace_bank_closed;
        if (trace_release) begin
            closed_next[trace_read_bank] = 1'b0;
        end
        if (fill_open & (fill_full | trace_close_request)) begin
            closed_next[fill_bank] = 1'b1;
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            trace_bank_closed <= 2'b00;
            fill_bank         <= 1'b0;
            trace_bank0_count <= 9'd0;
            trace_bank1_count <= 9'd0;
            read_bank_q       <= 1'b0;
        end else begin
            trace_bank_closed <= closed_next;
            if (closed_next[fill_bank] & !closed_next[!fill_bank]) begin
                fill_bank <= !fill_bank;
            end

            if (trace_release & !trace_read_bank) begin
                trace_bank0_count <= 9'd0;
            end else if (write0) begin
                trace_bank0_count <= trace_bank0_count + 9'd1;
            end

            if (trace_release & trace_read_bank) begin
                trace_bank1_count <= 9'd0;
            end else if (write1) begin
                trace_bank1_count <= trace_bank1_count + 9'd1;
            end

            if (trace_read_enable) begin
                read_bank_q <= trace_read_bank;
            end
        end
    end

    sram_256x128 u_trace_bank0 (
        .clk        (core_clk),
        .enable     (write0 | read0),
        .write      (write0),
        .address    (write0 ? trace_bank0_count[7:0] : trace_read_address),
        .write_data (trace_entry),
        .read_data  (trace_data0)
    );

    sram_256x128 u_trace_bank1 (
        .clk        (core_clk),
        .enable     (write1 | read1),
        .write      (write1),
        .address    (write1 ? trace_bank1_count[7:0] : trace_read_address),
        .write_data (trace_entry),
        .read_data  (trace_data1)
    );

    assign trace_read_data = read_bank_q ? trace_data1 : trace_data0;

    always @(posedge core_clk) begin
        if (core_reset) begin
            trace_overflow <= 32'd0;
        end else if (trace_overflow_clear) begin
            trace_overflow <= {31'd0, trace_log & !fill_open};
        end else if (trace_log & !fill_open & (trace_overflow != 32'hFFFFFFFF)) begin
            trace_overflow <= trace_overflow + 32'd1;
        end
    end

    // ASSERTIONS
    // The shadow keeps the last four write-backs of the sequence memory,
    // with host writes applied to them. A header whose HopID is in it must
    // start from the newest of them, whichever path supplied the entry.
    // Four cover the cycles in which a read can still miss a write-back.
    reg [3:0]  shadow_valid;
    reg [7:0]  shadow_hop [0:3];
    reg [15:0] shadow_seq [0:3];
    reg        shadow_found;
    reg [15:0] shadow_expected;
    integer    depth;

    always @(*) begin
        shadow_found    = 1'b0;
        shadow_expected = 16'd0;
        for (depth = 3; depth >= 0; depth = depth - 1) begin
            if (shadow_valid[depth] & (shadow_hop[depth] == s3_hop)) begin
                shadow_found    = 1'b1;
                shadow_expected = shadow_seq[depth];
            end
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            shadow_valid <= 4'd0;
            for (depth = 0; depth < 4; depth = depth + 1) begin
                shadow_hop[depth] <= 8'd0;
                shadow_seq[depth] <= 16'd0;
            end
        end else begin
            for (depth = 0; depth < 4; depth = depth + 1) begin
                if (expect_host_write & (host_expect_index == shadow_hop[depth])) begin
                    shadow_seq[depth] <= host_expect_wdata[47:32];
                end
            end
            if (sequence_dword & !(context_dropped | host_hit)) begin
                shadow_valid <= {shadow_valid[2:0], 1'b1};
                for (depth = 1; depth < 4; depth = depth + 1) begin
                    shadow_hop[depth] <= shadow_hop[depth - 1];
                    if (expect_host_write & (host_expect_index == shadow_hop[depth - 1])) begin
                        shadow_seq[depth] <= host_expect_wdata[47:32];
                    end else begin
                        shadow_seq[depth] <= shadow_seq[depth - 1];
                    end
                end
                shadow_hop[0] <= context_hop;
                shadow_seq[0] <= following_seq;
            end

            if (s3_read & shadow_found) begin
                assert (start_seq == shadow_expected);
            end
        end
    end

    always @(posedge core_clk) begin
        if (!core_reset) begin
            assert (!(sequence_dword & wbe_pending & !expect_wb_write));
            assert (!(s5_last & wbn_pending & !count_wb_write));
            assert (!(write0 & read0));
            assert (!(write1 & read1));
        end
    end

endmodule
