diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -42,7 +42,7 @@
     "inc": ["tb"],
     "timescale": "1ns/1ps",
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=core_reset", "+test=lane_reset +lane=0", "+test=lane_reset +lane=1",
+    "plusargs": ["+test=workload", "+test=core_reset +then=snapshot", "+test=lane_reset +lane=0", "+test=lane_reset +lane=1",
                  "+test=back_to_back", "+test=trace", "+test=backpressure", "+test=fast_partner +ppm=300",
                  "+test=credit", "+test=descriptors", "+test=sideband", "+test=workload +ppm=-300 +skew=3 +seed=2"]
   },
diff -ruN a/model/reference_model.sv b/model/reference_model.sv
--- a/model/reference_model.sv
+++ b/model/reference_model.sv
@@ -358,4 +358,103 @@
         endfunction
     endclass
 
+    // CORE CLOCK EDGES
+    // Rising edge n of core_clk is at n - 0.5 periods.
+    function automatic longint edge_at(input realtime now, input real period_ns);
+        return longint'($floor(now / period_ns + 0.75));
+    endfunction
+
+    function automatic longint edge_after(input realtime now, input real period_ns);
+        return longint'($ceil(now / period_ns + 0.5));
+    endfunction
+
+    // DWORD COUNTERS AT THE PINS
+    // The interface does not say where RX_DWORDS and TX_DWORDS count, so
+    // each counter is taken as the dwords logged at the pins before its copy
+    // edge, less a fixed latency. Reads of the counter narrow the latencies,
+    // and a prediction stands only if all that are left agree.
+    localparam int PIN_LATENCY_RANGE = 200;
+
+    class dword_timeline;
+        longint base;
+        longint edges [$];
+        int     latency_low;
+        int     latency_high;
+        int     reads;
+
+        function new();
+            restart(0);
+        endfunction
+
+        function void restart(longint count);
+            base = count;
+            edges.delete();
+            latency_low = -PIN_LATENCY_RANGE;
+            latency_high = PIN_LATENCY_RANGE;
+            reads = 0;
+        endfunction
+
+        function void add(longint mark);
+            edges.push_back(mark);
+        endfunction
+
+        function longint total();
+            return base + edges.size();
+        endfunction
+
+        function longint counted_before(longint mark);
+            int low;
+            int high;
+            int middle;
+            low = 0;
+            high = edges.size();
+            while (low < high) begin
+                middle = (low + high) / 2;
+                if (edges[middle] < mark)
+                    low = middle + 1;
+                else
+                    high = middle;
+            end
+            return base + low;
+        endfunction
+
+        // A positive latency puts the counter behind the pins (RX), a
+        // negative one ahead of them (TX).
+        function longint value(longint copy_edge, int latency);
+            return counted_before(copy_edge - latency);
+        endfunction
+
+        function void fit(longint copy_edge, logic [31:0] seen);
+            int low;
+            int high;
+            low = latency_high + 1;
+            high = latency_low - 1;
+            for (int latency = latency_low; latency <= latency_high; latency++)
+                if (32'(value(copy_edge, latency)) == seen) begin
+                    if (latency < low)
+                        low = latency;
+                    high = latency;
+                end
+            latency_low = low;
+            latency_high = high;
+            reads++;
+        endfunction
+
+        function bit settled();
+            return latency_low <= latency_high;
+        endfunction
+
+        // -1 where the latencies left disagree
+        function longint predict(longint copy_edge);
+            longint first;
+            if (!settled())
+                return -1;
+            first = value(copy_edge, latency_low);
+            for (int latency = latency_low + 1; latency <= latency_high; latency++)
+                if (value(copy_edge, latency) != first)
+                    return -1;
+            return first & 32'hFFFF_FFFF;
+        endfunction
+    endclass
+
 endpackage
diff -ruN a/tb/link_partner.sv b/tb/link_partner.sv
--- a/tb/link_partner.sv
+++ b/tb/link_partner.sv
@@ -41,6 +41,15 @@
     always @(posedge core_clk)
         cycle <= cycle + 1;
 
+    // COUNTER TIMELINES
+    // A TX dword is logged at the edge that sends its last bit. An RX dword
+    // is logged at the first edge after both lanes have captured the word
+    // that ends its block, plus its place in the block, since the merge
+    // delivers a block one dword per cycle.
+    dword_timeline tx_timeline = new();
+    dword_timeline rx_timeline = new();
+    bit            log_timelines = 0;
+
     function automatic void fail(string text);
         errors++;
         $display("%0t partner: %s", $realtime, text);
@@ -86,6 +95,10 @@
     logic [22:0]  rx_scrambler [2];
     logic [127:0] rx_blocks [2][$];
     int           rx_os_count [2];
+    longint       rx_block_first [2][$];    // stream bit that starts each block
+    longint       block_first_bit [2];
+    longint       chunk_count [2];
+    longint       chunk_edge [2][256];      // core_clk edge of each recent chunk
 
     // TX stream as decoded, parse state and measurements
     longint       groups = 0;
@@ -133,6 +146,7 @@
             ts_received[l] = 0;
             ts2_received[l] = 0;
             rx_os_count[l] = 0;
+            chunk_count[l] = 0;
             stop_clock[l] = 0;
             bad_sync_left[l] = 0;
             bad_sync_every[l] = 1;
@@ -149,11 +163,14 @@
             rx_bits_count[lane] = 0;
             rx_bits_acc[lane] = '0;
             rx_blocks[lane].delete();
+            rx_block_first[lane].delete();
             parse_remaining = 0;
             parse_payload.delete();
             dut_active = 0;
             return;
         end
+        chunk_edge[lane][chunk_count[lane] % 256] = edge_at($realtime, core_period_ns);
+        chunk_count[lane]++;
         wide = {240'h0, chunk};
         rx_bits_acc[lane] = rx_bits_acc[lane] | (wide << rx_bits_count[lane]);
         rx_bits_count[lane] += 16;
@@ -177,6 +194,7 @@
             end
             rx_bits_acc[lane] = rx_bits_acc[lane] >> 132;
             rx_bits_count[lane] -= 132;
+            block_first_bit[lane] = 16 * chunk_count[lane] - rx_bits_count[lane] - 132;
             receive_block(lane, block);
         end
     endtask
@@ -189,6 +207,7 @@
             rx_scrambler[lane] = scrambler_seed(lane);
             rx_os_count[lane]++;
             rx_blocks[lane].delete();
+            rx_block_first[lane].delete();
             // A packet cut by a retrain is dropped by the DUT and never
             // resumed, but its pick and sequence number are spent.
             if (parse_remaining > 0) begin
@@ -229,22 +248,44 @@
         end
         payload = scramble(block[131:4], rx_scrambler[lane]);
         rx_blocks[lane].push_back(payload);
+        rx_block_first[lane].push_back(block_first_bit[lane]);
         while (rx_blocks[0].size() > 0 && rx_blocks[1].size() > 0) begin
             logic [127:0] low;
             logic [127:0] high;
+            longint       first [2];
+            longint       counted;
             low = rx_blocks[0].pop_front();
             high = rx_blocks[1].pop_front();
+            first[0] = rx_block_first[0].pop_front();
+            first[1] = rx_block_first[1].pop_front();
             dut_active = 1;
             if (groups == mark_start_group)
                 mark_start_dwords = tx_data_dwords;
             if (groups == mark_end_group)
                 mark_end_dwords = tx_data_dwords;
             groups++;
-            for (int k = 0; k < 8; k++)
+            for (int k = 0; k < 8; k++) begin
+                counted = tx_data_dwords;
                 receive_dword({high[16*k +: 16], low[16*k +: 16]});
+                if (log_timelines && tx_data_dwords != counted)
+                    tx_timeline.add(last_bit_edge(first, k));
+            end
         end
     endtask
 
+    // Edge that sent the last bit of dword k of a block pair, on the later lane
+    function automatic longint last_bit_edge(input longint first [2], input int k);
+        longint sent;
+        longint latest;
+        latest = 0;
+        for (int l = 0; l < 2; l++) begin
+            sent = chunk_edge[l][((first[l] + 19 + 16 * k) / 16) % 256];
+            if (sent > latest)
+                latest = sent;
+        end
+        return latest;
+    endfunction
+
     task automatic receive_dword(input logic [31:0] dword);
         if (parse_remaining > 0) begin
             parse_payload.push_back(dword);
@@ -442,6 +483,11 @@
     logic [287:0] tx_bits_acc [2];
     int           tx_bits_count [2];
     longint       pairs_sent = 0;
+    longint       tx_block_pair [2][$];     // pair of each queued block, -1 for an ordered set
+    bit           chunk_falling [2];        // the chunk being sent goes with the falling edge
+    logic [7:0]   pair_counted [longint];   // data-packet dwords of the pairs in flight
+    longint       pair_edge [longint];
+    int           pair_lanes [longint];
 
     function automatic void enter_ts2();
         state = P_TS2;
@@ -462,16 +508,22 @@
         current = null;
         for (int l = 0; l < 2; l++) begin
             tx_blocks[l].delete();
+            tx_block_pair[l].delete();
             grant_block[l] = -1;
         end
+        pair_counted.delete();
+        pair_edge.delete();
+        pair_lanes.delete();
         prefill_skew();
     endfunction
 
     function automatic void prefill_skew();
         int late;
         late = skew_blocks >= 0 ? 1 : 0;
-        for (int i = 0; i < (skew_blocks >= 0 ? skew_blocks : -skew_blocks); i++)
+        for (int i = 0; i < (skew_blocks >= 0 ? skew_blocks : -skew_blocks); i++) begin
             tx_blocks[late].push_back({ordered_set(OS_TS1, late), SYNC_OS});
+            tx_block_pair[late].push_back(-1);
+        end
     endfunction
 
     function automatic bit ts2_done();
@@ -493,6 +545,9 @@
     function automatic void generate_pair();
         logic [127:0] lane_payload [2];
         logic [31:0]  dword;
+        logic [7:0]   counted;
+        bit           busy;
+        longint       sent_before;
         pairs_sent++;
         // With ts2_until_data the DUT is already active here, and its data
         // blocks end the TS2 phase.
@@ -506,8 +561,10 @@
         if (state != P_ACTIVE) begin
             for (int l = 0; l < 2; l++) begin
                 tx_scrambler[l] = scrambler_seed(l);
-                if (tx_blocks[l].size() < 64)
+                if (tx_blocks[l].size() < 64) begin
                     tx_blocks[l].push_back({ordered_set(state == P_TS1 ? OS_TS1 : OS_TS2, l), sync_header(l, SYNC_OS)});
+                    tx_block_pair[l].push_back(-1);
+                end
             end
             if (state == P_TS2) begin
                 ts2_sent++;
@@ -517,16 +574,22 @@
             return;
         end
         grant_position = -1;
+        counted = 8'h00;
         for (int k = 0; k < 8; k++) begin
+            busy = current != null;
+            sent_before = sent_data_dwords;
             dword = next_stream_dword();
+            counted[k] = busy || sent_data_dwords != sent_before;
             if (grant_position == 0)
                 grant_position = k + 1;
             lane_payload[0][16*k +: 16] = dword[15:0];
             lane_payload[1][16*k +: 16] = dword[31:16];
         end
+        pair_counted[pairs_sent] = counted;
         for (int l = 0; l < 2; l++)
             if (tx_blocks[l].size() < 64) begin
                 tx_blocks[l].push_back({scramble(lane_payload[l], tx_scrambler[l]), sync_header(l, SYNC_DATA)});
+                tx_block_pair[l].push_back(pairs_sent);
                 if (grant_position > 0) begin
                     grant_block[l] = tx_blocks[l].size() - 1;
                     grant_wire_cycle[l] = -1;
@@ -545,6 +608,7 @@
             if (grant_block[lane] >= 0)
                 grant_block[lane]--;
             wide = {156'h0, tx_blocks[lane].pop_front()};
+            block_end(lane, tx_block_pair[lane].pop_front(), tx_bits_count[lane]);
             tx_bits_acc[lane] = tx_bits_acc[lane] | (wide << tx_bits_count[lane]);
             tx_bits_count[lane] += 132;
         end
@@ -554,6 +618,36 @@
         return chunk;
     endfunction
 
+    // The block's last bit leaves bits_ahead + 131 bits into the stream from
+    // this chunk, and the design captures it with the falling-edge half of
+    // its word.
+    function automatic void block_end(input int lane, input longint pair, input int bits_ahead);
+        int      chunk;
+        longint  captured;
+        if (pair < 0)
+            return;
+        chunk = (bits_ahead + 131) / 16;
+        if (chunk_falling[lane] == (chunk % 2 == 1))
+            chunk++;
+        captured = edge_after($realtime + chunk * half_period_ns + half_period_ns / 2.0, core_period_ns);
+        if (!pair_lanes.exists(pair)) begin
+            pair_lanes[pair] = 0;
+            pair_edge[pair] = captured;
+        end
+        if (captured > pair_edge[pair])
+            pair_edge[pair] = captured;
+        pair_lanes[pair]++;
+        if (pair_lanes[pair] < 2)
+            return;
+        if (log_timelines && pair_counted.exists(pair))
+            for (int k = 0; k < 8; k++)
+                if (pair_counted[pair][k])
+                    rx_timeline.add(pair_edge[pair] + k);
+        pair_counted.delete(pair);
+        pair_edge.delete(pair);
+        pair_lanes.delete(pair);
+    endfunction
+
     initial begin
         tx_scrambler[0] = LANE0_SEED;
         tx_scrambler[1] = LANE1_SEED;
@@ -595,6 +689,7 @@
                 end
             end
             if (step % 4 == 0 || step % 4 == 2) begin
+                chunk_falling[lane] = step % 4 == 2;
                 if (lane == 0)
                     rx0_data = next_chunk(0);
                 else
diff -ruN a/tb/tb_buteo_tgx.sv b/tb/tb_buteo_tgx.sv
--- a/tb/tb_buteo_tgx.sv
+++ b/tb/tb_buteo_tgx.sv
@@ -31,6 +31,9 @@
     localparam int REG_TIMESTAMP       = 10;
     localparam int REG_RX_DWORDS       = 11;
     localparam int REG_TX_DWORDS       = 12;
+    localparam int REG_SNAP_TIMESTAMP  = 13;
+    localparam int REG_SNAP_RX_DWORDS  = 14;
+    localparam int REG_SNAP_TX_DWORDS  = 15;
 
     localparam logic [31:0] TX_ENABLE         = 32'h01;
     localparam logic [31:0] TRACE_ENABLE      = 32'h02;
@@ -53,6 +56,7 @@
     int     lane = 0;
     longint watchdog_cycles = 400000;
     string  test = "workload";
+    string  then_test = "";
 
     // PINS
     logic        core_clk = 0;
@@ -188,6 +192,9 @@
         longint      issue_cycle;
         longint      accept_cycle = -1;
         longint      done_cycle = -1;
+        longint      first_edge = -1;       // core_clk edges of the first and last beat
+        longint      last_edge = -1;
+        longint      response_edge = -1;    // of the first response beat
     endclass
 
     command send_queue [$];
@@ -203,11 +210,14 @@
             beats_accepted++;
             if (driving_beat == 0) begin
                 driving.accept_cycle = cycle;
+                driving.first_edge = edge_at($realtime, period_ns);
                 wait_queue.push_back(driving);
             end
             driving_beat++;
-            if (driving_beat == driving.words.size())
+            if (driving_beat == driving.words.size()) begin
+                driving.last_edge = edge_at($realtime, period_ns);
                 driving = null;
+            end
         end
         if (driver_flush) begin
             driving = null;
@@ -269,6 +279,7 @@
     bit          last_ready = 0;
     logic [31:0] last_data;
     logic        last_last;
+    longint      record_edge;
     longint      response_beats = 0;
     longint      event_beats = 0;
 
@@ -322,6 +333,7 @@
             pending.status = head[7:0];
             pending.data = record_words[1:$];
             pending.done_cycle = cycle;
+            pending.response_edge = record_edge;
             pending.done = 1;
         end else if (head[31:24] >= 8'hE1 && head[31:24] <= 8'hE5) begin
             event_beats += record_words.size();
@@ -349,6 +361,8 @@
         else if (m_axis_tvalid && m_axis_tready) begin
             if (m_axis_tkeep != 4'hF)
                 fail($sformatf("m_axis_tkeep %h", m_axis_tkeep));
+            if (record_words.size() == 0)
+                record_edge = edge_at($realtime, period_ns);
             record_words.push_back(m_axis_tdata);
             if (m_axis_tlast) begin
                 take_record();
@@ -616,6 +630,15 @@
         end
     end
 
+    // First edge with s_axis_tready high since the last core reset
+    longint ready_edge = -1;
+    always @(posedge core_clk) begin
+        if (!core_rst_n)
+            ready_edge <= -1;
+        else if (s_axis_tready === 1'b1 && ready_edge < 0)
+            ready_edge <= edge_at($realtime, period_ns);
+    end
+
     // Link events from a given position in the event queue, given as new
     // state, old state and cause for each.
     function automatic logic [31:0] event_head(input event_record_t record);
@@ -651,6 +674,7 @@
         void'($value$plusargs("seed=%d", seed));
         void'($value$plusargs("lane=%d", lane));
         void'($value$plusargs("period_ns=%f", period_ns));
+        void'($value$plusargs("then=%s", then_test));
         void'($urandom(seed));
         partner.core_period_ns = period_ns;
         partner.half_period_ns = period_ns * (1.0 - ppm * 1.0e-6);
@@ -668,9 +692,18 @@
             "credit":       test_credit();
             "descriptors":  test_descriptors();
             "sideband":     test_sideband();
+            "snapshot":     test_snapshot();
             default:        fail($sformatf("unknown test %s", test));
         endcase
 
+        // Sign-off takes twelve runs at most, so a later test can follow
+        // in the same run, from a core reset of its own.
+        case (then_test)
+            "":         ;
+            "snapshot": test_snapshot();
+            default:    fail($sformatf("unknown test %s", then_test));
+        endcase
+
         if (partner.errors > 0)
             fail($sformatf("partner found %0d errors", partner.errors));
         if (wait_queue.size() > 0 || send_queue.size() > 0)
diff -ruN a/tb/tb_tests.svh b/tb/tb_tests.svh
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -1778,6 +1778,12 @@
         fail($sformatf("TIMESTAMP %0d after %0d", value, previous));
     expect_register(REG_RX_DWORDS, 32'(partner.sent_data_dwords), "RX_DWORDS");
     expect_register(REG_TX_DWORDS, 32'(partner.tx_data_dwords), "TX_DWORDS");
+
+    // Indexes 13 to 15 completed REFUSED before release 1.2. This run takes
+    // no snapshot, so they read 0.
+    expect_register(REG_SNAP_TIMESTAMP, 0, "SNAP_TIMESTAMP");
+    expect_register(REG_SNAP_RX_DWORDS, 0, "SNAP_RX_DWORDS");
+    expect_register(REG_SNAP_TX_DWORDS, 0, "SNAP_TX_DWORDS");
 endtask
 
 // SIDEBAND FROM BOTH ENDS
@@ -1967,3 +1973,372 @@
     partner.ts2_late_blocks = 0;
     partner.ts2_send_count = 8;
 endtask
+
+// COUNTER SNAPSHOT
+typedef struct {
+    string       what;
+    longint      copy_edge;
+    logic [31:0] seen [3];
+} snapshot_t;
+
+typedef struct {
+    longint      copy_edge;
+    logic [31:0] value;
+    bit          rx;
+} counter_read_t;
+
+snapshot_t snapshots [$];
+longint    stamp_base;
+
+task automatic wait_all_answered(input longint timeout = 40000);
+    longint limit;
+    limit = cycle + timeout;
+    while ((send_queue.size() > 0 || wait_queue.size() > 0 || driving != null) && cycle < limit)
+        @(posedge core_clk);
+    if (send_queue.size() > 0 || wait_queue.size() > 0 || driving != null)
+        fail("commands still outstanding before a core reset");
+endtask
+
+// Core reset with the port and the partner at rest, released on a falling edge
+task automatic restart_core();
+    longint limit;
+    wait_all_answered();
+    partner.own_stream = 0;
+
+    // The TX lanes are defined only from the fourth edge of a core reset, and
+    // an idle stream cut off before it can parse as a bad header at the
+    // partner. The link is therefore disabled first.
+    if (core_rst_n && phy_tx_enable !== 2'b00) begin
+        write_register(REG_CONTROL, 32'h0);
+        limit = cycle + 100;
+        while (phy_tx_enable !== 2'b00 && cycle < limit)
+            @(posedge core_clk);
+        if (phy_tx_enable !== 2'b00)
+            fail($sformatf("PHY enables %b 100 cycles after link_enable was cleared", phy_tx_enable));
+        cycles(50);
+    end
+
+    @(negedge core_clk);
+    core_rst_n = 0;
+    cycles(8);
+    partner.grant_queue.delete();
+    partner.restart_training();
+    partner.traffic.unbind_all();
+    partner.expect_model.clear_all();
+    phy_pll_locked = 1;
+    phy_rx_detect = 2'b11;
+    if (!rx0_rst_n || !rx1_rst_n)
+        release_lane_resets();
+    events.delete();
+    @(negedge core_clk);
+    core_rst_n = 1;
+    partner.sb_listen = 1;
+endtask
+
+// TIMESTAMP less the copy edge of its read
+task automatic measure_timestamp(output longint base);
+    command result;
+    run(OP_READ_REGISTER, REG_TIMESTAMP, 16'h0, '{}, result);
+    check_status(result, ST_OK, "READ_REGISTER TIMESTAMP");
+    base = result.data.size() > 0 ? longint'(result.data[0]) - (result.last_edge + 4) : 0;
+endtask
+
+task automatic read_snapshot(output logic [31:0] values [3]);
+    for (int i = 0; i < 3; i++)
+        read_register(REG_SNAP_TIMESTAMP + i, values[i]);
+endtask
+
+task automatic expect_snapshot(input logic [31:0] wanted [3], input string what);
+    logic [31:0] values [3];
+    read_snapshot(values);
+    expect_equal({"SNAP_TIMESTAMP ", what}, values[0], wanted[0]);
+    expect_equal({"SNAP_RX_DWORDS ", what}, values[1], wanted[1]);
+    expect_equal({"SNAP_TX_DWORDS ", what}, values[2], wanted[2]);
+endtask
+
+function automatic void keep_snapshot(input string what, input longint copy_edge, input command reads [$]);
+    snapshot_t taken;
+    taken.what = what;
+    taken.copy_edge = copy_edge;
+    for (int i = 0; i < 3; i++)
+        taken.seen[i] = reads[i].data.size() > 0 ? reads[i].data[0] : 32'hDEAD_BEEF;
+    snapshots.push_back(taken);
+endfunction
+
+function automatic void issue_snapshot_reads(ref command reads [$]);
+    for (int i = 0; i < 3; i++)
+        reads.push_back(issue(OP_READ_REGISTER, REG_SNAP_TIMESTAMP + i, 16'h0, '{}));
+endfunction
+
+localparam int FRAME_CYCLES = 33;
+
+// Waits until a command issued now would be carried out at the given frame
+// phase, by the delay of the last one. It is issued at a falling edge, so
+// that the driver sees it at a known rising edge.
+task automatic wait_for_phase(input int phase, input longint delay, output longint issued);
+    @(negedge core_clk);
+    while ((edge_at($realtime, period_ns) + delay) % FRAME_CYCLES != phase)
+        @(negedge core_clk);
+    issued = edge_at($realtime, period_ns);
+endtask
+
+task automatic test_snapshot();
+    counter_read_t reads [$];
+    counter_read_t counter_read;
+    command        result;
+    command        first;
+    command        second;
+    command        status_read;
+    command        pending [$];
+    command        late [$];
+    logic [31:0]   control;
+    logic [31:0]   value;
+    logic [31:0]   held [3];
+    logic [31:0]   zero [3];
+    longint        base;
+    longint        response_delay;
+    longint        window_start;
+    longint        window_end;
+    real           tx_rate;
+    real           rx_rate;
+    longint        wanted;
+    longint        drops_before;
+    int            above [3];
+    longint        issued;
+    longint        read_delay;
+    longint        snapshot_delay;
+    bit            phases_seen [3][FRAME_CYCLES];
+
+    zero = '{0, 0, 0};
+    above = '{16, 29, 255};
+    for (int kind = 0; kind < 3; kind++)
+        for (int phase = 0; phase < FRAME_CYCLES; phase++)
+            phases_seen[kind][phase] = 0;
+    snapshots.delete();
+
+    // Before any snapshot. Indexes 13 to 15 completed REFUSED before
+    // release 1.2, and now read the snapshot registers.
+    restart_core();
+    expect_snapshot(zero, "before any snapshot");
+
+    // Full-rate traffic both ways
+    control = LINK_ENABLE | TX_ENABLE | LINK_EVENTS;
+    write_register(REG_CONTROL, control);
+    wait_link_active();
+    drops_before = partner.link_drops;
+    measure_timestamp(stamp_base);
+    partner.loopback = 0;
+    partner.own_hops.delete();
+    own_hop(8'h58, 2'd0, 32'h5858_0001);
+    own_hop(8'h59, 2'd2, 32'h5959_5959);
+    partner.own_min_length = 1;
+    partner.own_max_length = 64;
+    partner.own_header_only_percent = 5;
+    configure_slot(1, 8'h18, 2, 64, 2, 60000, 4, 1, 255, 2'd0, 32'h1818_0001);
+    configure_slot(2, 8'h19, 3, 40, 3, 60000, 4, 3, 255, 2'd1, 32'h0000_1900);
+    partner.grant_every[8'h18] = 64;
+    partner.grant_every[8'h19] = 64;
+
+    // Timelines from counters at rest
+    read_register(REG_RX_DWORDS, value);
+    expect_equal("RX_DWORDS before traffic after a core reset", value, 0);
+    partner.rx_timeline.restart(value);
+    read_register(REG_TX_DWORDS, value);
+    expect_equal("TX_DWORDS before traffic after a core reset", value, 0);
+    partner.tx_timeline.restart(value);
+    partner.log_timelines = 1;
+    partner.own_stream = 1;
+    start_slot(1, 2);
+    start_slot(2, 3);
+    cycles(1500);
+
+    // Single snapshots and counter reads at every frame phase
+    // A data dword of 0 would stop the link if it reached CONTROL.
+    window_start = cycle;
+    read_delay = 6;
+    snapshot_delay = 7;
+    for (int phase = 0; phase < FRAME_CYCLES; phase++) begin
+        for (int rx = 1; rx >= 0; rx--) begin
+            cycles($urandom_range(20));
+            wait_for_phase(phase, read_delay, issued);
+            run(OP_READ_REGISTER, rx ? REG_RX_DWORDS : REG_TX_DWORDS, 16'h0, '{}, result);
+            check_status(result, ST_OK, rx ? "READ_REGISTER RX_DWORDS" : "READ_REGISTER TX_DWORDS");
+            read_delay = result.last_edge + 4 - issued;
+            counter_read.copy_edge = result.last_edge + 4;
+            counter_read.value = result.data.size() > 0 ? result.data[0] : 0;
+            counter_read.rx = rx;
+            reads.push_back(counter_read);
+            phases_seen[rx][counter_read.copy_edge % FRAME_CYCLES] = 1;
+        end
+        if (phase % 8 == 0) begin
+            measure_timestamp(base);
+            expect_equal("TIMESTAMP less its copy edge", base, stamp_base);
+        end
+        cycles($urandom_range(20));
+        wait_for_phase(phase, snapshot_delay, issued);
+        run(OP_WRITE_REGISTER, REG_SNAP_TIMESTAMP, 16'h0, '{phase % 2 ? 32'hFFFF_FFFF : 32'h0}, first);
+        check_status(first, ST_OK, "snapshot");
+        snapshot_delay = first.last_edge + 4 - issued;
+        phases_seen[2][(first.last_edge + 4) % FRAME_CYCLES] = 1;
+        pending.delete();
+        issue_snapshot_reads(pending);
+        wait_done(pending[2]);
+        keep_snapshot($sformatf("at frame phase %0d", phase), first.last_edge + 4, pending);
+
+        // Response delay, for the pairs below
+        if (phase == 0)
+            response_delay = first.response_edge - (first.last_edge + 4);
+        else
+            expect_equal("snapshot response delay", first.response_edge - (first.last_edge + 4), response_delay);
+    end
+    for (int kind = 0; kind < 3; kind++)
+        for (int phase = 0; phase < FRAME_CYCLES; phase++)
+            if (!phases_seen[kind][phase])
+                fail($sformatf("no %0s copied at frame phase %0d", kind == 2 ? "snapshot" : kind ? "RX_DWORDS read" : "TX_DWORDS read", phase));
+
+    // Consecutive snapshots
+    // The second waits in the port, so its copy edge is taken from its response.
+    for (int round = 0; round < 8; round++) begin
+        cycles($urandom_range(40));
+        pending.delete();
+        late.delete();
+        first = issue(OP_WRITE_REGISTER, REG_SNAP_TIMESTAMP, 16'h0, '{32'h0});
+        if (round % 2) begin
+            issue_snapshot_reads(pending);
+            second = issue(OP_WRITE_REGISTER, REG_SNAP_TIMESTAMP, 16'h0, '{32'h0});
+        end else begin
+            second = issue(OP_WRITE_REGISTER, REG_SNAP_TIMESTAMP, 16'h0, '{32'h0});
+        end
+        issue_snapshot_reads(late);
+        wait_done(late[2]);
+        check_status(first, ST_OK, "first of two snapshots");
+        check_status(second, ST_OK, "second of two snapshots");
+        if (second.response_edge - response_delay <= first.last_edge + 4)
+            fail($sformatf("pair %0d: second snapshot answered %0d edges after the first copy",
+                           round, second.response_edge - (first.last_edge + 4)));
+        if (round % 2)
+            keep_snapshot($sformatf("read back before the next, pair %0d", round), first.last_edge + 4, pending);
+        keep_snapshot($sformatf("second of pair %0d", round), second.response_edge - response_delay, late);
+    end
+    window_end = cycle;
+
+    // The link and CONTROL as they were
+    expect_register(REG_CONTROL, control, "CONTROL after snapshots");
+    expect_settled(1, "link after snapshots");
+    expect_equal("partner link drops during snapshots", partner.link_drops, drops_before);
+    expect_link_events(0, '{LINK_WAIT_PHY, LINK_DISABLED, CAUSE_NONE, LINK_TS1, LINK_WAIT_PHY, CAUSE_NONE,
+                            LINK_TS2, LINK_TS1, CAUSE_NONE, LINK_ACTIVE, LINK_TS2, CAUSE_NONE});
+    foreach (events[i])
+        if (events[i].kind != 4)
+            fail($sformatf("event %08h during snapshots", event_head(events[i])));
+    expect_register(REG_TRAIN_RETRIES, 0, "TRAIN_RETRIES after snapshots");
+
+    // Timelines against the final counters
+    partner.own_stream = 0;
+    stop_slot(1);
+    stop_slot(2);
+    wait_until_idle();
+    cycles(200);
+    partner.log_timelines = 0;
+    read_register(REG_RX_DWORDS, value);
+    expect_equal("RX_DWORDS against its timeline", value, 32'(partner.rx_timeline.total()));
+    read_register(REG_TX_DWORDS, value);
+    expect_equal("TX_DWORDS against its timeline", value, 32'(partner.tx_timeline.total()));
+    check_counters(8'h58);
+    check_counters(8'h59);
+    expect_register(REG_HEADER_ERRORS, 0, "HEADER_ERRORS");
+    tx_rate = 1.0 * (partner.tx_timeline.counted_before(window_end) - partner.tx_timeline.counted_before(window_start)) /
+              (window_end - window_start);
+    rx_rate = 1.0 * (partner.rx_timeline.counted_before(window_end) - partner.rx_timeline.counted_before(window_start)) /
+              (window_end - window_start);
+    $display("snapshot traffic: TX %0.3f, RX %0.3f data dwords per cycle over %0d cycles", tx_rate, rx_rate,
+             window_end - window_start);
+    if (tx_rate < 0.9 || rx_rate < 0.9)
+        fail("snapshot traffic below 0.9 data dwords per cycle");
+
+    // Latencies from the pins to each counter, then every snapshot
+    foreach (reads[i])
+        if (reads[i].rx)
+            partner.rx_timeline.fit(reads[i].copy_edge, reads[i].value);
+        else
+            partner.tx_timeline.fit(reads[i].copy_edge, reads[i].value);
+    $display("pins to RX_DWORDS %0d to %0d edges, TX_DWORDS %0d to %0d edges, snapshot response delay %0d",
+             partner.rx_timeline.latency_low, partner.rx_timeline.latency_high,
+             partner.tx_timeline.latency_low, partner.tx_timeline.latency_high, response_delay);
+    if (!partner.rx_timeline.settled())
+        fail($sformatf("no fixed latency from the pins fits all %0d reads of RX_DWORDS", partner.rx_timeline.reads));
+    if (!partner.tx_timeline.settled())
+        fail($sformatf("no fixed latency from the pins fits all %0d reads of TX_DWORDS", partner.tx_timeline.reads));
+    foreach (snapshots[i]) begin
+        expect_equal({"SNAP_TIMESTAMP ", snapshots[i].what}, snapshots[i].seen[0], 32'(stamp_base + snapshots[i].copy_edge));
+        wanted = partner.rx_timeline.predict(snapshots[i].copy_edge);
+        if (wanted < 0)
+            fail({"SNAP_RX_DWORDS not predicted ", snapshots[i].what});
+        else
+            expect_equal({"SNAP_RX_DWORDS ", snapshots[i].what}, snapshots[i].seen[1], wanted);
+        wanted = partner.tx_timeline.predict(snapshots[i].copy_edge);
+        if (wanted < 0)
+            fail({"SNAP_TX_DWORDS not predicted ", snapshots[i].what});
+        else
+            expect_equal({"SNAP_TX_DWORDS ", snapshots[i].what}, snapshots[i].seen[2], wanted);
+    end
+    $display("%0d snapshots checked exactly", snapshots.size());
+
+    // Writes that take no snapshot and change nothing. Index 29 is 13 in
+    // its four low bits.
+    read_snapshot(held);
+    write_register(REG_SNAP_RX_DWORDS, 32'h0, ST_REFUSED);
+    write_register(REG_SNAP_TX_DWORDS, 32'hFFFF_FFFF, ST_REFUSED);
+    expect_snapshot(held, "after writes to 14 and 15");
+    foreach (above[i]) begin
+        int index;
+        index = above[i];
+        write_register(index, 32'h0, ST_REFUSED);
+        run(OP_READ_REGISTER, index[7:0], 16'h0, '{}, result);
+        check_status(result, ST_REFUSED, $sformatf("READ_REGISTER %0d", index));
+    end
+    run(OP_WRITE_REGISTER, REG_SNAP_TIMESTAMP, 16'h0, '{}, result);
+    check_status(result, ST_BAD_COMMAND, "snapshot without its data dword");
+    run(OP_WRITE_REGISTER, REG_SNAP_TIMESTAMP, 16'h0, '{32'h0, 32'h0}, result);
+    check_status(result, ST_BAD_COMMAND, "snapshot with two data dwords");
+    for (int beat = 0; beat < 2; beat++) begin
+        result = issue(OP_WRITE_REGISTER, REG_SNAP_TIMESTAMP, 16'h0, '{32'h0});
+        result.bad_keep_beat = beat;
+        wait_done(result);
+        check_status(result, ST_BAD_KEEP, $sformatf("snapshot with tkeep 7 on beat %0d", beat));
+    end
+    expect_snapshot(held, "after refused and malformed writes");
+    expect_register(REG_CONTROL, control, "CONTROL after refused writes");
+
+    // A lane reset keeps the snapshot
+    @(negedge core_clk);
+    rx1_rst_n = 0;
+    cycles(40);
+    release_lane_resets();
+    wait_link_active();
+    expect_snapshot(held, "after a lane reset");
+
+    // Zero again after a core reset
+    restart_core();
+    expect_snapshot(zero, "after a core reset");
+
+    // Snapshot as the first command after a core reset, during the sweep
+    restart_core();
+    first = issue(OP_WRITE_REGISTER, REG_SNAP_TIMESTAMP, 16'h0, '{32'h0});
+    status_read = issue(OP_READ_REGISTER, REG_STATUS, 16'h0, '{});
+    wait_done(status_read);
+    check_status(first, ST_OK, "snapshot as the first command after a core reset");
+    if (first.first_edge != ready_edge)
+        fail($sformatf("first snapshot after a core reset accepted %0d edges after s_axis_tready rose",
+                       first.first_edge - ready_edge));
+    if (status_read.data.size() > 0 && status_read.data[0][0])
+        fail("sweep already done when the first snapshot after a core reset was answered");
+    read_snapshot(held);
+    measure_timestamp(stamp_base);
+    expect_equal("SNAP_TIMESTAMP of the first command after a core reset", held[0], 32'(stamp_base + first.last_edge + 4));
+    expect_equal("SNAP_RX_DWORDS of the first command after a core reset", held[1], 0);
+    expect_equal("SNAP_TX_DWORDS of the first command after a core reset", held[2], 0);
+    if (held[0] >= 256)
+        fail($sformatf("first snapshot after a core reset at timestamp %0d, after the sweep", held[0]));
+    $display("first snapshot after a core reset at timestamp %0d", held[0]);
+endtask
