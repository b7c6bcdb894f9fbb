// Gearbox from 32-bit words to 132-bit blocks with sync header lock.
module rx_block_sync (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         lane_reset,
    input  wire [31:0]  word,
    input  wire         word_valid,
    output wire [127:0] block,
    output wire         block_is_os,
    output wire         block_valid,
    output reg          block_lock
);

    // GEARBOX
    // fill counts the bits from the next block start to the top of history.
    // A block is cut when a word brings it to 132 or more, so the block starts
    // at bit 3 - fill (modulo 32) of {word, history}. That offset has its own
    // counter to keep the subtract off the shifter select.
    reg  [130:0] history;
    reg  [7:0]   fill;
    reg  [4:0]   offset;
    reg          slip_pending;
    reg  [131:0] block_data;
    reg          block_ready;
    wire [7:0]   fill_added;
    wire         extract;
    wire         slip_apply;
    wire [162:0] window;

    assign fill_added     = word_valid ? fill + 8'd32 : fill;
    assign extract        = word_valid & (fill >= 8'd100);
    assign slip_apply     = slip_pending & ~extract & (fill_added != 8'd0);
    assign window         = {word, history};

    always @(posedge core_clk) begin
        if (core_reset | lane_reset) begin
            history     <= 131'd0;
            fill        <= 8'd0;
            offset      <= 5'd3;
            block_data  <= 132'd0;
            block_ready <= 1'b0;
        end else begin
            if (word_valid) begin
                history <= {word, history[130:32]};
            end
            if (extract) begin
                fill   <= fill_added - 8'd132;
                offset <= offset + 5'd4;
            end else if (slip_apply) begin
                fill   <= fill_added - 8'd1;
                offset <= offset + 5'd1;
            end else begin
                fill <= fill_added;
            end
            block_ready <= extract;
            if (word_valid) begin
                block_data <= window[{3'd0, offset} +: 132];
            end
        end
    end

    // LOCK
    // The filler byte 8'h4A holds both sync headers, so a stream of ordered
    // sets shows valid headers at many wrong offsets. The search counts an
    // ordered-set header only with correct filler and type, and a run of 16
    // locks only if it holds such an ordered set; otherwise it slips.
    reg  [3:0] good_count;
    reg        run_has_os;
    reg  [5:0] window_count;
    reg  [1:0] bad_count;
    wire       header_ok;
    wire       os_well_formed;
    wire       search_good;

    assign header_ok      = (block_data[3:0] == 4'b1010) | (block_data[3:0] == 4'b0101);
    assign os_well_formed = (block_data[3:0] == 4'b0101) & (block_data[131:20] == {14{8'h4A}}) & ((block_data[11:4] == 8'h1E) | (block_data[11:4] == 8'h2D));
    assign search_good    = (block_data[3:0] == 4'b1010) | os_well_formed;

    always @(posedge core_clk) begin
        if (core_reset | lane_reset) begin
            block_lock   <= 1'b0;
            slip_pending <= 1'b0;
            good_count   <= 4'd0;
            run_has_os   <= 1'b0;
            window_count <= 6'd0;
            bad_count    <= 2'd0;
        end else begin
            if (slip_apply) begin
                slip_pending <= 1'b0;
            end
            if (block_ready & ~block_lock) begin
                if (search_good & (good_count != 4'd15)) begin
                    good_count <= good_count + 4'd1;
                    run_has_os <= run_has_os | os_well_formed;
                end else if (search_good & (run_has_os | os_well_formed)) begin
                    block_lock   <= 1'b1;
                    good_count   <= 4'd0;
                    run_has_os   <= 1'b0;
                    window_count <= 6'd0;
                    bad_count    <= 2'd0;
                end else begin
                    good_count   <= 4'd0;
                    run_has_os   <= 1'b0;
                    slip_pending <= 1'b1;
                end
            end
            if (block_ready & block_lock) begin
                window_count <= window_count + 6'd1;
                if (~header_ok & (bad_count == 2'd3)) begin
                    block_lock <= 1'b0;
                end else if (window_count == 6'd63) begin
                    bad_count <= 2'd0;
                end else if (~header_ok) begin
                    bad_count <= bad_count + 2'd1;
                end
            end
        end
    end

    // BLOCK OUTPUT
    // A block with an invalid header still goes on as data while locked, so
    // both lanes keep the same block count.
    assign block       = block_data[131:4];
    assign block_is_os = (block_data[3:0] == 4'b0101);
    assign block_valid = block_ready & block_lock;

endmodule
