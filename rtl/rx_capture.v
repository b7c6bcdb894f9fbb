// DDR capture of one RX lane at its pins.
module rx_capture (
    input  wire        rx_lclk,
    input  wire        rx_reset,
    input  wire [15:0] rx_data,
    output reg  [31:0] word
);

    reg [15:0] capture_rise;
    reg [15:0] capture_fall;

    // PIN REGISTERS
    always @(posedge rx_lclk) begin
        if (rx_reset) begin
            capture_rise <= 16'd0;
        end else begin
            capture_rise <= rx_data;
        end
    end

    always @(negedge rx_lclk) begin
        if (rx_reset) begin
            capture_fall <= 16'd0;
        end else begin
            capture_fall <= rx_data;
        end
    end

    // WORD REGISTER
    always @(posedge rx_lclk) begin
        if (rx_reset) begin
            word <= 32'd0;
        end else begin
            word <= {capture_fall, capture_rise};
        end
    end

endmodule
