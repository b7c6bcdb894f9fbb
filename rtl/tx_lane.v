// One TX lane: 128b/132b block builder, scrambler, gearbox and DDR output stage.
module tx_lane #(
    parameter [22:0] SEED = 23'h1DBFBC
) (
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        scan_en,
    input  wire [15:0] half_dword,
    output reg         ready,
    input  wire [1:0]  os_request,
    output reg         os_sent,
    output wire        os_slot,         // the block being collected is an ordered set
    input  wire [7:0]  lane_number,
    input  wire        test_mode,
    input  wire        tx_lclk,
    input  wire        tx_lclk_q,
    input  wire        tx_reset,
    output wire [15:0] tx_data,
    output wire        tx_lclk_out
);

    // SCRAMBLER NETWORK
    // Mask of the starting state bits whose XOR gives state bit `target`
    // after `steps` steps of s = {s[21:0], s[22]^s[20]^s[15]^s[7]^s[4]^s[1]}.
    function [22:0] state_mask;
        input integer steps;
        input integer target;
        reg [528:0] masks;
        reg [22:0]  feedback;
        integer     step;
        integer     index;
        begin
            for (index = 0; index < 23; index = index + 1) begin
                masks[index*23 +: 23] = 23'd1 << index;
            end
            for (step = 0; step < steps; step = step + 1) begin
                feedback = masks[22*23 +: 23] ^ masks[20*23 +: 23] ^ masks[15*23 +: 23] ^ masks[7*23 +: 23] ^ masks[4*23 +: 23] ^ masks[1*23 +: 23];
                masks = {masks[505:0], feedback};
            end
            state_mask = masks[target*23 +: 23];
        end
    endfunction

    reg  [22:0]  scrambler_state;
    wire [127:0] keystream;
    wire [22:0]  state_advanced;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin : keystream_bits
            localparam [22:0] KEY_MASK = state_mask(bit_index, 22);
            assign keystream[bit_index] = ^(scrambler_state & KEY_MASK);
        end
        for (bit_index = 0; bit_index < 23; bit_index = bit_index + 1) begin : advance_bits
            localparam [22:0] ADVANCE_MASK = state_mask(128, bit_index);
            assign state_advanced[bit_index] = ^(scrambler_state & ADVANCE_MASK);
        end
    endgenerate

    // FRAME SCHEDULE
    // Four blocks take 33 cycles. The gearbox loads a block at the end of
    // phases 7, 15, 23 and 32, each block is completed one cycle earlier,
    // and no framer data is taken in phase 23. The phase decodes are
    // registered.
    reg  [5:0] frame_phase;
    reg        collect;
    reg        block_done;
    reg  [3:0] gear_load;       // loads at phases 7, 15, 23, 32
    wire [5:0] phase_next;
    wire       collect_next;
    wire       block_done_next;

    assign phase_next      = (frame_phase == 6'd32) ? 6'd0 : frame_phase + 6'd1;
    assign collect_next    = (phase_next != 6'd23);
    assign block_done_next = (phase_next == 6'd6) | (phase_next == 6'd14) | (phase_next == 6'd22) | (phase_next == 6'd31);

    always @(posedge core_clk) begin
        if (core_reset) begin
            frame_phase <= 6'd32;
            collect     <= 1'b1;
            block_done  <= 1'b0;
            gear_load   <= 4'b1000;
        end else begin
            frame_phase <= phase_next;
            collect     <= collect_next;
            block_done  <= block_done_next;
            gear_load   <= {phase_next == 6'd32, phase_next == 6'd23, phase_next == 6'd15, phase_next == 6'd7};
        end
    end

    // SLOT TYPE
    // The type of each block is fixed when its collection slot starts, so a
    // change of os_request never splits a block.
    reg        slot_is_os;
    reg        slot_is_ts2;
    wire       slot_is_os_next;

    assign slot_is_os_next = block_done ? (os_request != 2'd0) : slot_is_os;
    assign os_slot         = slot_is_os;

    always @(posedge core_clk) begin
        if (core_reset) begin
            slot_is_os  <= 1'b0;
            slot_is_ts2 <= 1'b0;
            ready       <= 1'b1;
        end else begin
            slot_is_os <= slot_is_os_next;
            if (block_done) begin
                slot_is_ts2 <= os_request[1];
            end
            ready <= collect_next & ~slot_is_os_next;
        end
    end

    // BLOCK BUILDER
    reg  [111:0] collected;
    reg  [131:0] block_data;
    reg          block_is_os;
    wire [127:0] data_payload;
    wire [127:0] os_payload;
    wire [7:0]   os_type;

    assign data_payload = {half_dword, collected};
    assign os_type      = slot_is_ts2 ? 8'h2D : 8'h1E;
    assign os_payload   = {{14{8'h4A}}, lane_number, os_type};

    always @(posedge core_clk) begin
        if (core_reset) begin
            collected <= 112'd0;
        end else if (collect) begin
            collected <= {half_dword, collected[111:16]};
        end
    end

    wire block_clk;

    clock_gate u_clock_gate (
        .clk         (core_clk),
        .enable      (core_reset | block_done),
        .test_enable (scan_en),
        .gated_clk   (block_clk)
    );

    always @(posedge block_clk) begin
        if (core_reset) begin
            block_data      <= 132'd0;
            block_is_os     <= 1'b0;
            scrambler_state <= SEED;
        end else begin
            if (block_done) begin
                block_is_os <= slot_is_os;
                if (slot_is_os) begin
                    block_data      <= {os_payload, 4'b0101};
                    scrambler_state <= SEED;
                end else begin
                    block_data      <= {data_payload ^ keystream, 4'b1010};
                    scrambler_state <= state_advanced;
                end
            end
        end
    end

    // GEARBOX
    // Sixteen bits leave every cycle. A block is appended above the bits that
    // remain, which are 4, 8, 12 or 0 at the four load phases.
    reg  [143:0] gear;

    always @(posedge core_clk) begin
        if (core_reset) begin
            gear    <= 144'd0;
            os_sent <= 1'b0;
        end else begin
            case (gear_load)
                4'b0001: gear <= {8'd0, block_data, gear[19:16]};
                4'b0010: gear <= {4'd0, block_data, gear[23:16]};
                4'b0100: gear <= {block_data, gear[27:16]};
                4'b1000: gear <= {12'd0, block_data};
                default: gear <= {16'd0, gear[143:16]};
            endcase
            os_sent <= block_is_os & (|gear_load);
        end
    end

    // WORD PAIRING
    // lclk_phase follows the divider in tx_clock_gen. The pair register loads
    // only at edges where tx_lclk falls, so tx_lclk samples it one full core
    // cycle after it changed.
    reg        lclk_phase;
    reg [15:0] chunk_first;
    reg [31:0] pair_word;

    always @(posedge core_clk) begin
        if (core_reset) begin
            lclk_phase  <= 1'b0;
            chunk_first <= 16'd0;
            pair_word   <= 32'd0;
        end else begin
            lclk_phase <= ~lclk_phase;
            if (lclk_phase) begin
                pair_word <= {gear[15:0], chunk_first};
            end else begin
                chunk_first <= gear[15:0];
            end
        end
    end

    // DDR OUTPUT REGISTERS
    // Each output register is loaded on the edge that deselects it at the
    // output mux, so that the pin changes only when the mux select does and
    // never shows an old value while a register settles. The word is taken
    // from pair_word at the rising edge, its low half moves to out_high at
    // the falling edge and its high half to out_low at the next rising edge,
    // so each tx_lclk cycle sends bits 15:0 and then 31:16 of one word.
    reg [15:0] word_low;
    reg [15:0] word_high;
    reg [15:0] out_high;    // shown while tx_lclk is high
    reg [15:0] out_low;     // shown while tx_lclk is low

    always @(posedge tx_lclk) begin
        if (tx_reset) begin
            word_low  <= 16'd0;
            word_high <= 16'd0;
            out_low   <= 16'd0;
        end else begin
            word_low  <= pair_word[15:0];
            word_high <= pair_word[31:16];
            out_low   <= word_high;
        end
    end

    always @(negedge tx_lclk) begin
        if (tx_reset) begin
            out_high <= 16'd0;
        end else begin
            out_high <= word_low;
        end
    end

    // OUTPUT MUXES
    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : data_out
            clock_mux u_data_mux (
                .clk_a   (out_low[bit_index]),
                .clk_b   (out_high[bit_index]),
                .select  (tx_lclk),
                .clk_out (tx_data[bit_index])
            );
        end
    endgenerate

    clock_mux u_clock_out (
        .clk_a   (1'b0),
        .clk_b   (1'b1),
        .select  (tx_lclk_q),
        .clk_out (tx_lclk_out)
    );

endmodule
