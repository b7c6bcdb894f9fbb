// Next-state logic that the counter snapshot puts in front of the released host_ingress registers.
module snapshot_logic (
    input  wire [3:0]  state_n,
    input  wire [7:0]  opcode_n,
    input  wire [7:0]  index_n,
    input  wire        core_reset_n,

    input  wire [31:0] timestamp_n,
    input  wire [31:0] rx_dwords_n,
    input  wire [31:0] tx_dwords_n,
    input  wire [31:0] snapshot_timestamp_n,
    input  wire [31:0] snapshot_rx_dwords_n,
    input  wire [31:0] snapshot_tx_dwords_n,

    input  wire [31:0] response_word_released,
    input  wire [7:0]  status_released,
    input  wire [7:0]  status_n,
    input  wire [2:0]  response_total_released,

    output wire [31:0] response_word_next,
    output wire [7:0]  status_next,
    output wire [2:0]  response_total_next,
    output wire        snapshot_enable,
    output wire [31:0] snapshot_timestamp_next,
    output wire [31:0] snapshot_rx_dwords_next,
    output wire [31:0] snapshot_tx_dwords_next
);

    localparam [3:0] STATE_REGISTER     = 4'd4;
    localparam [7:0] OP_WRITE_REGISTER  = 8'h05;
    localparam [7:0] OP_READ_REGISTER   = 8'h06;

    wire [3:0] state;
    wire [7:0] opcode;
    wire [7:0] index;
    wire       core_reset;
    wire       register_cycle;
    wire       snapshot_read;
    wire       snapshot_take;
    wire       status_kept;
    reg  [31:0] snapshot_value;

    // The released registers give their inverted outputs.
    assign state      = ~state_n;
    assign opcode     = ~opcode_n;
    assign index      = ~index_n;
    assign core_reset = ~core_reset_n;

    // DECODE
    assign register_cycle = ~core_reset & (state == STATE_REGISTER);
    assign snapshot_read   = register_cycle & (opcode == OP_READ_REGISTER) & (index >= 8'd13) & (index <= 8'd15);
    assign snapshot_take   = register_cycle & (opcode == OP_WRITE_REGISTER) & (index == 8'd13);

    // The register state takes every opcode but a read as a write, so the
    // status of index 13 is kept for each of them.
    assign status_kept     = snapshot_read | (register_cycle & (opcode != OP_READ_REGISTER) & (index == 8'd13));

    // READ OF REGISTERS 13 TO 15
    always @(*) begin
        case (index[1:0])
            2'd1:    snapshot_value = ~snapshot_timestamp_n;
            2'd2:    snapshot_value = ~snapshot_rx_dwords_n;
            default: snapshot_value = ~snapshot_tx_dwords_n;
        endcase
    end

    assign response_word_next  = snapshot_read ? snapshot_value : response_word_released;
    assign response_total_next = snapshot_read ? 3'd2 : response_total_released;
    assign status_next         = status_kept ? ~status_n : status_released;

    // SNAPSHOT REGISTERS
    assign snapshot_enable         = core_reset | snapshot_take;
    assign snapshot_timestamp_next = core_reset ? 32'd0 : ~timestamp_n;
    assign snapshot_rx_dwords_next = core_reset ? 32'd0 : ~rx_dwords_n;
    assign snapshot_tx_dwords_next = core_reset ? 32'd0 : ~tx_dwords_n;

endmodule
