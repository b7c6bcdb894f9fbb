diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -43,7 +43,7 @@
     "timescale": "1ns/1ps",
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=core_reset +then=snapshot", "+test=lane_reset +lane=0", "+test=lane_reset +lane=1",
-                 "+test=back_to_back", "+test=trace", "+test=backpressure", "+test=fast_partner +ppm=300",
+                 "+test=back_to_back", "+test=trace", "+test=backpressure +then=skew_seen", "+test=fast_partner +ppm=300",
                  "+test=credit", "+test=descriptors", "+test=sideband", "+test=workload +ppm=-300 +skew=3 +seed=2"]
   },
   "spec": "doc/spec.rst",
diff -ruN a/model/reference_model.sv b/model/reference_model.sv
--- a/model/reference_model.sv
+++ b/model/reference_model.sv
@@ -457,4 +457,81 @@
         endfunction
     endclass
 
+    // IDENTIFICATION
+    // The ID register by release: 32'h4254_0001 in releases 1.0 to 1.3 and
+    // 32'h4254_0002 from release 1.3.1.
+    localparam logic [31:0] ID_BEFORE_1_3_1 = 32'h4254_0001;
+    localparam logic [31:0] ID_REGISTER     = 32'h4254_0002;
+
+    // LANE SKEW ERROR SEEN (STATUS BIT 11, RELEASE 1.3.1)
+    // Bit 11 is set at the edge after any cycle with bit 7 set. A
+    // READ_REGISTER of STATUS returns it as it stood before the read and
+    // clears it at the edge that ends the read's cycle, unless bit 7 is set
+    // in that cycle. A core reset clears it, and nothing else does.
+    //
+    // The bench sees bit 7 in two ways: in the word of each STATUS read,
+    // which gives bit 7 in the cycle of that read, and in the link events of
+    // cause 4, since an overflow in TS2 or ACTIVE sets bit 7 and takes the
+    // trainer to TS1 each within three cycles. A read's cycle ends between
+    // the fourth edge after its last dword and the edge of its response.
+    // Bit 11 of a read is then 1 if bit 7 was set in the cycle of the read
+    // before it, or if an event of cause 4 lies wholly between the two
+    // reads, and 0 otherwise. A core reset counts as a read with bit 7 clear.
+    // An event that may lie on either side of a read leaves the read
+    // unpredicted, and the bench keeps its reads away from such events.
+    localparam int STATUS_SKEW_SEEN  = 11;
+    localparam int SKEW_EVENT_MARGIN = 6;    // from the event to the rise of bit 7
+
+    class skew_seen_model;
+        bit     held;           // bit 7 in the cycle of the last read
+        longint read_low;       // edges between which the last read's cycle ended
+        longint read_high;
+        longint errors [$];     // edges of the cycles of lane skew link events
+
+        function new();
+            restart(0);
+        endfunction
+
+        // A core reset that ends at the given edge
+        function void restart(longint reset_edge);
+            held = 0;
+            read_low = reset_edge;
+            read_high = reset_edge;
+            errors.delete();
+        endfunction
+
+        function void error_seen(longint mark);
+            errors.push_back(mark);
+        endfunction
+
+        // Bit 11 of the next read, 1 or 0, or -1 where a lane skew event
+        // lies too near a read to say on which side of it bit 7 rose.
+        function int predict(longint low, longint high);
+            bit between;
+            bit unsure;
+            between = 0;
+            unsure = 0;
+            foreach (errors[i]) begin
+                if (errors[i] - SKEW_EVENT_MARGIN > read_high && errors[i] + SKEW_EVENT_MARGIN < low)
+                    between = 1;
+                else if (errors[i] + SKEW_EVENT_MARGIN >= read_low && errors[i] - SKEW_EVENT_MARGIN <= high)
+                    unsure = 1;
+            end
+            if (held || between)
+                return 1;
+            return unsure ? -1 : 0;
+        endfunction
+
+        // The read clears bit 11 unless bit 7 is set in its cycle. Events
+        // wholly before the read are spent.
+        function void read(longint low, longint high, bit skew_error);
+            held = skew_error;
+            read_low = low;
+            read_high = high;
+            for (int i = errors.size() - 1; i >= 0; i--)
+                if (errors[i] + SKEW_EVENT_MARGIN < low)
+                    errors.delete(i);
+        endfunction
+    endclass
+
 endpackage
diff -ruN a/tb/link_partner.sv b/tb/link_partner.sv
--- a/tb/link_partner.sv
+++ b/tb/link_partner.sv
@@ -22,6 +22,7 @@
     real    lane1_phase_ns = 0.37;
     real    core_period_ns = 0.8;
     int     skew_blocks = 1;        // lane 1 late when positive, lane 0 when negative
+    int     trained_skew = 1;       // skew_blocks at the last start of training
     bit     stop_clock [2];
     bit     loopback = 1;
     bit     hold = 0;               // send idle data blocks only
@@ -519,6 +520,7 @@
 
     function automatic void prefill_skew();
         int late;
+        trained_skew = skew_blocks;
         late = skew_blocks >= 0 ? 1 : 0;
         for (int i = 0; i < (skew_blocks >= 0 ? skew_blocks : -skew_blocks); i++) begin
             tx_blocks[late].push_back({ordered_set(OS_TS1, late), SYNC_OS});
diff -ruN a/tb/tb_buteo_tgx.sv b/tb/tb_buteo_tgx.sv
--- a/tb/tb_buteo_tgx.sv
+++ b/tb/tb_buteo_tgx.sv
@@ -293,6 +293,18 @@
     } event_record_t;
     event_record_t events [$];
 
+    // STATUS reads and lane skew link events, logged for the model of
+    // STATUS bit 11 while seen_log is set. A read's cycle ends between the
+    // fourth edge after its last dword and the edge of its response.
+    typedef struct {
+        longint      low;
+        longint      high;
+        logic [31:0] value;
+    } status_read_t;
+    bit           seen_log = 0;
+    status_read_t status_log [$];
+    logic [31:0]  skew_stamps [$];
+
     function automatic int expected_data_length(command pending, logic [7:0] status, logic [31:0] first);
         if (status != ST_OK)
             return 0;
@@ -335,6 +347,9 @@
             pending.done_cycle = cycle;
             pending.response_edge = record_edge;
             pending.done = 1;
+            if (seen_log && pending.opcode == OP_READ_REGISTER && pending.index == REG_STATUS &&
+                head[7:0] == ST_OK && record_words.size() == 2)
+                status_log.push_back('{pending.last_edge + 4, record_edge, record_words[1]});
         end else if (head[31:24] >= 8'hE1 && head[31:24] <= 8'hE5) begin
             event_beats += record_words.size();
             if (record_words.size() != 2) begin
@@ -348,6 +363,8 @@
             record.timestamp = record_words[1];
             record.cycle = cycle;
             events.push_back(record);
+            if (seen_log && record.kind == 4 && record.c == CAUSE_SKEW)
+                skew_stamps.push_back(record.timestamp);
         end else begin
             fail($sformatf("egress record starts with %08h", head));
         end
@@ -693,6 +710,7 @@
             "descriptors":  test_descriptors();
             "sideband":     test_sideband();
             "snapshot":     test_snapshot();
+            "skew_seen":    test_skew_seen();
             default:        fail($sformatf("unknown test %s", test));
         endcase
 
@@ -700,8 +718,9 @@
         // in the same run, from a core reset of its own.
         case (then_test)
             "":         ;
-            "snapshot": test_snapshot();
-            default:    fail($sformatf("unknown test %s", then_test));
+            "snapshot":  test_snapshot();
+            "skew_seen": test_skew_seen();
+            default:     fail($sformatf("unknown test %s", then_test));
         endcase
 
         if (partner.errors > 0)
diff -ruN a/tb/tb_tests.svh b/tb/tb_tests.svh
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -865,7 +865,7 @@
         case (result.opcode)
             OP_READ_REGISTER: begin
                 if (result.index == REG_ID)
-                    expect_equal("ID", result.data[0], 32'h4254_0001);
+                    expect_equal("ID", result.data[0], ID_REGISTER);
                 else
                     expect_equal("SB_TIMEOUT read back", result.data[0], pending[i - 1].words[1]);
             end
@@ -1502,7 +1502,7 @@
     expect_register(REG_SB_TIMEOUT, 64, "SB_TIMEOUT after a refused write");
     write_register(REG_ID, 32'h0, ST_REFUSED);
     write_register(REG_TIMESTAMP, 32'h0, ST_REFUSED);
-    expect_register(REG_ID, 32'h4254_0001, "ID");
+    expect_register(REG_ID, ID_REGISTER, "ID");
 
     // A bad tkeep on any beat, or too many data dwords, writes nothing
     write_descriptor(8'h77, 5, 5, 9, 0, 0, 0, 40);
@@ -1761,7 +1761,7 @@
     logic [31:0] value;
     logic [31:0] previous;
     wait_until_idle();
-    expect_register(REG_ID, 32'h4254_0001, "ID");
+    expect_register(REG_ID, ID_REGISTER, "ID");
     expect_register(REG_CONTROL, control, "CONTROL");
     read_register(REG_STATUS, value);
     expect_equal("STATUS", value[10:0], 11'h41F);
@@ -2342,3 +2342,313 @@
         fail($sformatf("first snapshot after a core reset at timestamp %0d, after the sweep", held[0]));
     $display("first snapshot after a core reset at timestamp %0d", held[0]);
 endtask
+
+// LANE SKEW ERROR SEEN (RELEASE 1.3.1)
+// STATUS bit 11 holds a lane skew error until the host reads STATUS. While
+// seen_log is set the monitor logs every STATUS read and every link event of
+// cause 4, and at each checkpoint the model judges bit 11 of every logged
+// read, in order. The partner makes a lane skew error by retraining at six
+// blocks of skew, and takes the run's skew again at its next retrain, which
+// aligns the lanes and clears bit 7.
+skew_seen_model seen_model = new();
+int             seen_reads = 0;
+int             seen_set = 0;
+int             seen_error_reads = 0;
+int             seen_last_cycle = 0;
+
+// Judges the logged reads once every event up to the last of them is in.
+task automatic check_seen_reads();
+    int wanted;
+    wait_all_answered();
+    cycles(100);
+    foreach (skew_stamps[i])
+        seen_model.error_seen(longint'(skew_stamps[i]) - stamp_base);
+    skew_stamps.delete();
+    foreach (status_log[i]) begin
+        wanted = seen_model.predict(status_log[i].low, status_log[i].high);
+        if (wanted < 0)
+            fail($sformatf("STATUS %08h read at edges %0d to %0d: bit 11 not predicted, a lane skew event lies too near",
+                           status_log[i].value, status_log[i].low, status_log[i].high));
+        else
+            expect_equal($sformatf("STATUS bit 11 of the read at edges %0d to %0d (STATUS %08h)", status_log[i].low,
+                                   status_log[i].high, status_log[i].value),
+                         status_log[i].value[STATUS_SKEW_SEEN], wanted);
+        seen_reads++;
+        if (wanted == 1)
+            seen_set++;
+        if (status_log[i].value[STATUS_SKEW_ERROR])
+            seen_error_reads++;
+        seen_model.read(status_log[i].low, status_log[i].high, status_log[i].value[STATUS_SKEW_ERROR]);
+    end
+    status_log.delete();
+endtask
+
+// Core reset, and the model's bit 11 with it
+task automatic seen_restart();
+    if (seen_log)
+        check_seen_reads();
+    seen_log = 0;
+    restart_core();
+    seen_model.restart(edge_at($realtime, period_ns));
+    status_log.delete();
+    skew_stamps.delete();
+    seen_log = 1;
+    measure_timestamp(stamp_base);
+endtask
+
+// Link events from a position in the event queue: true once the link has
+// entered ACTIVE after the last event of cause 4.
+function automatic bit active_after_skew(input int from);
+    bit active;
+    active = 0;
+    for (int i = from; i < events.size(); i++)
+        if (events[i].kind == 4) begin
+            if (events[i].c == CAUSE_SKEW)
+                active = 0;
+            else if (events[i].a == LINK_ACTIVE)
+                active = 1;
+        end
+    return active;
+endfunction
+
+// A lane skew error that the link recovers from: the partner retrains at six
+// blocks, which overflows a deskew FIFO in TS2, and once the link event of
+// cause 4 has come in it is given the run's skew again, which it takes up at
+// the retrain that the design starts. Returns when the partner has trained
+// at the run's skew and sends data. No STATUS read is made meanwhile. The
+// partner holds its own packets from its retrain until the design is ACTIVE
+// again (wait_active_event), because the design drops the dwords that come
+// before that, and the rest of a packet would then parse as headers.
+task automatic skew_episode(output int from);
+    int     stamps;
+    longint limit;
+    from = events.size();
+    stamps = skew_stamps.size();
+    partner.hold = 1;
+    partner.skew_blocks = 6;
+    partner.restart_training();
+    limit = cycle + 20000;
+    while (skew_stamps.size() == stamps && cycle < limit)
+        @(posedge core_clk);
+    partner.skew_blocks = skew;
+    if (skew_stamps.size() == stamps)
+        fail("no link event for lane skew after a partner retrain at six blocks");
+    limit = cycle + 20000;
+    while (!(partner.trained_skew == skew && int'(partner.state) == 2) && cycle < limit)
+        @(posedge core_clk);
+    if (!(partner.trained_skew == skew && int'(partner.state) == 2))
+        fail($sformatf("partner not active at %0d blocks of skew after a lane skew error", skew));
+endtask
+
+// Waits, with no STATUS read, until the link has entered ACTIVE after the
+// last lane skew event and has run for a while, and lets the partner send
+// its own packets again.
+task automatic wait_active_event(input int from, input longint settle = 400);
+    longint limit;
+    limit = cycle + 40000;
+    while (!active_after_skew(from) && cycle < limit)
+        @(posedge core_clk);
+    if (!active_after_skew(from))
+        fail("no link event into ACTIVE after a lane skew error");
+    cycles(settle);
+    partner.hold = 0;
+endtask
+
+// An error that comes and goes between two reads, with both lanes reset in
+// between or not. The read after it must show bit 11, and the read after
+// that must not.
+task automatic seen_between(input bit lane_reset, input string what);
+    logic [31:0] status;
+    int          from;
+    read_register(REG_STATUS, status);
+    skew_episode(from);
+    wait_active_event(from);
+    if (lane_reset) begin
+        // Both lane clocks stop together, so neither deskew FIFO can
+        // overflow, and both lanes are reset.
+        from = events.size();
+        partner.hold = 1;
+        partner.stop_clock[0] = 1;
+        partner.stop_clock[1] = 1;
+        #(period_ns * 3.3);
+        rx0_rst_n = 0;
+        rx1_rst_n = 0;
+        cycles(300);
+        partner.stop_clock[0] = 0;
+        partner.stop_clock[1] = 0;
+        release_lane_resets();
+        wait_active_event(from);
+    end
+    expect_settled(1, {what, ", first read"});
+    expect_settled(1, {what, ", second read"});
+endtask
+
+// An error that ends while STATUS is read back to back. The reads start a
+// given number of cycles after the partner is active again, so that over
+// the episodes one of them falls in the last cycle of bit 7, the cycle in
+// which bit 4 is set. Bits 4 and 7 must go from (0, 1) through at most one
+// read of (1, 1) to (1, 0).
+task automatic seen_back_to_back(input int delay, output bit last_cycle);
+    logic [31:0] status;
+    command      reads [$];
+    int          from;
+    int          first;
+    int          phase;
+    bit          cleared;
+    longint      limit;
+    read_register(REG_STATUS, status);
+    skew_episode(from);
+    cycles(delay);
+    first = status_log.size();
+    cleared = 0;
+    limit = cycle + 10000;
+    while (!cleared && cycle < limit) begin
+        if (send_queue.size() < 2)
+            reads.push_back(issue(OP_READ_REGISTER, REG_STATUS, 16'h0, '{}));
+        @(posedge core_clk);
+        for (int i = first; i < status_log.size(); i++)
+            if (!status_log[i].value[STATUS_SKEW_ERROR])
+                cleared = 1;
+    end
+    foreach (reads[i])
+        wait_done(reads[i]);
+    if (!cleared)
+        fail("lane skew error not cleared 10,000 cycles after the partner was active again");
+    last_cycle = 0;
+    phase = 0;
+    for (int i = first; i < status_log.size(); i++) begin
+        case ({status_log[i].value[STATUS_ALIGNED], status_log[i].value[STATUS_SKEW_ERROR]})
+            2'b01: if (phase > 0) phase = 3;
+            2'b11: begin
+                if (phase > 0)
+                    phase = 3;
+                else
+                    phase = 1;
+                last_cycle = 1;
+            end
+            2'b10: if (phase < 3) phase = 2;
+            default: phase = 3;
+        endcase
+        if (phase == 3) begin
+            fail($sformatf("STATUS %08h in reads back to back as a lane skew error ends", status_log[i].value));
+            break;
+        end
+    end
+    wait_active_event(from, 100);
+    expect_settled(1, "after reads back to back");
+endtask
+
+task automatic test_skew_seen();
+    logic [31:0] control;
+    logic [31:0] value;
+    bit          last_cycle;
+    int          episodes;
+    int          from;
+    longint      sent_before;
+    longint      bytes;
+    longint      counted_errors;
+
+    ready_percent = 100;
+    seen_restart();
+
+    // After a core reset, during the sweep and with the link disabled
+    read_register(REG_STATUS, value);
+    expect_register(REG_ID, ID_REGISTER, "ID of release 1.3.1");
+    read_register(REG_STATUS, value);
+
+    // Full-rate traffic both ways: two slots and the partner's own stream
+    control = LINK_ENABLE | TX_ENABLE | LINK_EVENTS;
+    write_register(REG_CONTROL, control);
+    wait_link_active();
+    partner.loopback = 0;
+    partner.own_hops.delete();
+    own_hop(8'h5C, 2'd0, 32'h5C5C_0001);
+    own_hop(8'h5D, 2'd1, 32'h0000_5D00);
+    partner.own_min_length = 1;
+    partner.own_max_length = 64;
+    partner.own_header_only_percent = 5;
+    configure_slot(1, 8'h1C, 2, 64, 2, 60000, 4, 1, 255, 2'd0, 32'h1C1C_0001);
+    configure_slot(2, 8'h1D, 3, 40, 3, 60000, 4, 3, 255, 2'd1, 32'h0000_1D00);
+    partner.grant_every[8'h1C] = 8;
+    partner.grant_every[8'h1D] = 8;
+    partner.own_stream = 1;
+    start_slot(1, 2);
+    start_slot(2, 3);
+    cycles(1000);
+
+    // Reads with no error
+    for (int i = 0; i < 4; i++) begin
+        cycles(250);
+        expect_settled(1, "full-rate traffic");
+    end
+    check_seen_reads();
+
+    // Errors that come and go between two reads. Retrains cut packets both
+    // ways, so the checker model takes no packet until the traffic is
+    // checked again below.
+    partner.expect_model.receiving = 0;
+    for (int i = 0; i < 4; i++) begin
+        cycles($urandom_range(300));
+        seen_between(0, "lane skew error between two reads");
+    end
+    check_seen_reads();
+
+    // Errors that end while STATUS is read back to back, until two reads
+    // have fallen in the last cycle of bit 7
+    episodes = 0;
+    seen_last_cycle = 0;
+    while (seen_last_cycle < 2 && episodes < 48) begin
+        seen_back_to_back(episodes % 16, last_cycle);
+        if (last_cycle)
+            seen_last_cycle++;
+        episodes++;
+    end
+    check_seen_reads();
+    $display("lane skew errors ended under reads back to back: %0d, %0d of them with a read in the last cycle of bit 7",
+             episodes, seen_last_cycle);
+    if (seen_last_cycle == 0)
+        fail("no STATUS read in the last cycle of a lane skew error");
+
+    // A lane reset leaves bit 11 set
+    seen_between(1, "both lanes reset after a lane skew error");
+    check_seen_reads();
+
+    // The traffic checked exactly again
+    partner.own_stream = 0;
+    wait_until_idle();
+    for (int hop = 8'h5C; hop <= 8'h5D; hop++)
+        read_counters(hop, 1, bytes, counted_errors);
+    read_register(REG_HEADER_ERRORS, value);
+    expect_equal("HEADER_ERRORS after the lane skew errors", value, 0);
+    partner.expect_model.clear_all();
+    partner.expect_model.receiving = 1;
+    for (int hop = 8'h5C; hop <= 8'h5D; hop++)
+        write_expect(hop, partner.own_seq[hop], partner.own_seed[hop], partner.own_mode[hop]);
+    sent_before = partner.tx_packets[8'h1C] + partner.tx_packets[8'h1D];
+    partner.own_stream = 1;
+    for (int i = 0; i < 12; i++) begin
+        cycles(250);
+        expect_settled(1, "full-rate traffic after the lane skew errors");
+    end
+    partner.own_stream = 0;
+    stop_slot(1);
+    stop_slot(2);
+    wait_until_idle();
+    if (partner.tx_packets[8'h1C] + partner.tx_packets[8'h1D] < sent_before + 40)
+        fail("TX traffic did not resume after the lane skew errors");
+    check_counters(8'h5C);
+    check_counters(8'h5D);
+    expect_register(REG_HEADER_ERRORS, 0, "HEADER_ERRORS");
+    check_seen_reads();
+
+    // A core reset clears bit 11
+    seen_between(0, "lane skew error before a core reset");
+    skew_episode(from);
+    wait_active_event(from);
+    seen_restart();
+    read_register(REG_STATUS, value);
+    read_register(REG_STATUS, value);
+    check_seen_reads();
+    seen_log = 0;
+    $display("%0d STATUS reads checked exactly, bit 11 set in %0d, bit 7 set in %0d", seen_reads, seen_set, seen_error_reads);
+endtask
