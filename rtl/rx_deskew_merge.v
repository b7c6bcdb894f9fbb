// Deskew FIFOs of both RX lanes and merge of their blocks into one dword stream.
module rx_deskew_merge (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire [1:0]   lane_reset,
    input  wire [127:0] block0,
    input  wire         block0_is_os,
    input  wire         block0_valid,
    input  wire [127:0] block1,
    input  wire         block1_is_os,
    input  wire         block1_valid,
    output reg  [31:0]  dword,
    output reg          dword_valid,
    output reg          aligned,
    output reg          skew_error
);

    // LANE INPUTS
    wire [127:0] lane_block    [0:1];
    wire [15:0]  lane_slice    [0:1];
    wire [1:0]   lane_is_os;
    wire [1:0]   lane_valid;
    wire [1:0]   lane_nonempty;
    wire [1:0]   lane_flush;
    wire [1:0]   lane_data_seen;
    wire [1:0]   lane_overflow;

    assign lane_block[0] = block0;
    assign lane_block[1] = block1;
    assign lane_is_os    = {block1_is_os, block0_is_os};
    assign lane_valid    = {block1_valid, block0_valid};

    // MERGE POSITION
    // Both the dword position and the FIFO read pointers are one-hot, so the
    // 40-way read mux needs no decoder.
    reg  [7:0] dword_select;
    wire       both_present;
    wire       pop;

    assign both_present = &lane_nonempty;
    assign pop          = both_present & dword_select[7];

    // DESKEW FIFOS
    // Data blocks are kept only after an ordered set, so the first data block
    // after the last TS2 of each lane is the head of its FIFO. The head stays
    // in its entry while its eight dwords leave, so five entries are needed
    // to absorb three blocks of lane skew.
    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : deskew
            reg  [127:0] entries [0:4];
            reg  [2:0]   write_pointer;
            reg  [4:0]   read_select;
            reg  [2:0]   count;
            reg          nonempty;
            reg          full;
            reg          os_seen;
            reg          data_seen;
            reg          overflow;
            reg  [15:0]  slice;
            wire         data_block;
            wire         write;
            wire [2:0]   count_next;

            assign lane_flush[lane]     = core_reset | lane_reset[lane] | (lane_valid[lane] & lane_is_os[lane]);
            assign data_block           = lane_valid[lane] & ~lane_is_os[lane] & os_seen;
            assign write                = data_block & (~full | pop);
            assign count_next           = count + {2'd0, write} - {2'd0, pop};
            assign lane_nonempty[lane]  = nonempty;
            assign lane_data_seen[lane] = data_seen;
            assign lane_overflow[lane]  = overflow;
            assign lane_slice[lane]     = slice;

            integer entry;
            integer position;

            always @(*) begin
                slice = 16'd0;
                for (entry = 0; entry < 5; entry = entry + 1) begin
                    for (position = 0; position < 8; position = position + 1) begin
                        if (read_select[entry] & dword_select[position]) begin
                            slice = slice | entries[entry][position*16 +: 16];
                        end
                    end
                end
            end

            // FIFO ENTRIES
            wire entries_clk;

            clock_gate u_clock_gate (
                .clk         (core_clk),
                .enable      (core_reset | write),
                .test_enable (scan_en),
                .gated_clk   (entries_clk)
            );

            always @(posedge entries_clk) begin
                if (core_reset) begin
                    for (entry = 0; entry < 5; entry = entry + 1) begin
                        entries[entry] <= 128'd0;
                    end
                end else if (write) begin
                    entries[write_pointer] <= lane_block[lane];
                end
            end

            always @(posedge core_clk) begin
                if (lane_flush[lane]) begin
                    write_pointer <= 3'd0;
                    read_select   <= 5'b00001;
                    count         <= 3'd0;
                    nonempty      <= 1'b0;
                    full          <= 1'b0;
                    data_seen     <= 1'b0;
                    overflow      <= 1'b0;
                end else begin
                    if (write) begin
                        write_pointer <= (write_pointer == 3'd4) ? 3'd0 : write_pointer + 3'd1;
                    end
                    if (pop) begin
                        read_select <= {read_select[3:0], read_select[4]};
                    end
                    count    <= count_next;
                    nonempty <= (count_next != 3'd0);
                    full     <= (count_next == 3'd5);
                    if (data_block) begin
                        data_seen <= 1'b1;
                    end
                    if (data_block & ~write) begin
                        overflow <= 1'b1;
                    end
                end
            end

            always @(posedge core_clk) begin
                if (core_reset | lane_reset[lane]) begin
                    os_seen <= 1'b0;
                end else if (lane_valid[lane] & lane_is_os[lane]) begin
                    os_seen <= 1'b1;
                end
            end
        end
    endgenerate

    // MERGE
    // One dword leaves in every cycle in which both heads are present, and the
    // pair is popped with its eighth dword. A FIFO that overflowed has dropped
    // a block, and its pairs go wrong once the blocks ahead of the drop have
    // left. skew_error holds until the lane's next ordered set, so the
    // trainer leaves ACTIVE well before that.
    always @(posedge core_clk) begin
        if (core_reset) begin
            dword_select <= 8'b00000001;
            dword        <= 32'd0;
            dword_valid  <= 1'b0;
            aligned      <= 1'b0;
            skew_error   <= 1'b0;
        end else begin
            if (|lane_flush) begin
                dword_select <= 8'b00000001;
            end else if (both_present) begin
                dword_select <= {dword_select[6:0], dword_select[7]};
            end
            dword_valid <= both_present & ~|lane_flush;
            if (both_present) begin
                dword <= {lane_slice[1], lane_slice[0]};
            end
            aligned    <= &lane_data_seen & ~|lane_overflow;
            skew_error <= |lane_overflow;
        end
    end

endmodule
