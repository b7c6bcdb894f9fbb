// Descrambler of the data blocks of one RX lane.
module rx_descrambler #(
    parameter [22:0] SEED = 23'h1DBFBC
) (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         lane_reset,
    input  wire [127:0] block_in,
    input  wire         block_is_os_in,
    input  wire         block_valid_in,
    output reg  [127:0] block_out,
    output reg          block_is_os_out,
    output reg          block_valid_out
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

    // DESCRAMBLE
    always @(posedge core_clk) begin
        if (core_reset | lane_reset) begin
            block_valid_out <= 1'b0;
        end else begin
            block_valid_out <= block_valid_in;
        end
    end

    wire block_clk;

    clock_gate u_clock_gate (
        .clk         (core_clk),
        .enable      (core_reset | lane_reset | block_valid_in),
        .test_enable (scan_en),
        .gated_clk   (block_clk)
    );

    always @(posedge block_clk) begin
        if (core_reset | lane_reset) begin
            scrambler_state <= SEED;
            block_out       <= 128'd0;
            block_is_os_out <= 1'b0;
        end else begin
            if (block_valid_in) begin
                block_is_os_out <= block_is_os_in;
                if (block_is_os_in) begin
                    block_out       <= block_in;
                    scrambler_state <= SEED;
                end else begin
                    block_out       <= block_in ^ keystream;
                    scrambler_state <= state_advanced;
                end
            end
        end
    end

endmodule
