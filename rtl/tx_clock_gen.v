// Divide-by-two TX lane clocks from core_clk, with test bypass muxes.
module tx_clock_gen (
    input  wire core_clk,
    input  wire reset_stage,       // the value core_reset takes next
    input  wire test_mode,
    output wire tx_lclk,
    output wire tx_lclk_q
);

    reg divider_reset;
    reg div_rise;
    reg div_fall;

    // RESET COPY
    // The dividers are clocked from the root, ahead of the core tree, and
    // div_fall takes its reset within half a cycle. They therefore take it
    // from a copy of core_reset that is clocked beside them.
    always @(posedge core_clk) begin
        divider_reset <= reset_stage;
    end

    // DIVIDERS
    always @(posedge core_clk) begin
        if (divider_reset) begin
            div_rise <= 1'b0;
        end else begin
            div_rise <= ~div_rise;
        end
    end

    // Copies the rising divider half a core cycle later, so tx_lclk_q lags
    // tx_lclk by 400 ps.
    always @(negedge core_clk) begin
        if (divider_reset) begin
            div_fall <= 1'b0;
        end else begin
            div_fall <= div_rise;
        end
    end

    // TEST BYPASS
    clock_mux u_lclk_mux (
        .clk_a   (div_rise),
        .clk_b   (core_clk),
        .select  (test_mode),
        .clk_out (tx_lclk)
    );

    clock_mux u_lclk_q_mux (
        .clk_a   (div_fall),
        .clk_b   (core_clk),
        .select  (test_mode),
        .clk_out (tx_lclk_q)
    );

endmodule
