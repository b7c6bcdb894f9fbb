// Enable duty of every clock gate over a bench run.
module gate_duty_probe (
    input wire clk,
    input wire enable
);

    longint unsigned cycles  = 0;
    longint unsigned enabled = 0;

    // The gate's latch holds the enable of the cycle before each rising edge.
    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (enable === 1'b1) begin
            enabled <= enabled + 1;
        end
    end

    final $display("GATE %m %0d %0d", enabled, cycles);

endmodule

bind clock_gate gate_duty_probe duty_probe (
    .clk    (clk),
    .enable (enable)
);
