// Buteo-TGX top level: USB4 Gen 3 x2 traffic generator and exerciser.
module buteo_tgx #(
    parameter N_SLOTS = 16
) (
    // CORE CLOCK AND RESET
    input  wire        core_clk,
    input  wire        core_rst_n,

    // HOST INGRESS
    input  wire [31:0] s_axis_tdata,
    input  wire [3:0]  s_axis_tkeep,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    output wire        s_axis_tready,

    // HOST EGRESS
    output wire [31:0] m_axis_tdata,
    output wire [3:0]  m_axis_tkeep,
    output wire        m_axis_tvalid,
    output wire        m_axis_tlast,
    input  wire        m_axis_tready,

    // TX LANES
    output wire [15:0] tx0_data,
    output wire        tx_lclk0,
    output wire [15:0] tx1_data,
    output wire        tx_lclk1,

    // RX LANES
    input  wire [15:0] rx0_data,
    input  wire        rx_lclk0,
    input  wire        rx0_rst_n,
    input  wire [15:0] rx1_data,
    input  wire        rx_lclk1,
    input  wire        rx1_rst_n,

    // PHY STATUS AND CONTROL
    input  wire        phy_pll_locked,
    input  wire [1:0]  phy_rx_detect,
    output wire [1:0]  phy_tx_enable,
    output wire [1:0]  phy_rx_enable,

    // SIDEBAND
    input  wire        sb_rx,
    output wire        sb_tx,

    // TEST
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [11:0] scan_in,
    output wire [11:0] scan_out
);

    localparam SLOT_BITS = $clog2(N_SLOTS);

    // RESETS
    wire core_rst_sync_n;
    wire tx_rst_sync_n;
    wire rx0_rst_sync_n;
    wire rx1_rst_sync_n;
    reg  core_reset_stage;
    reg  core_reset;        // synchronous reset of the core_clk domain
    reg  handshake_reset;   // copy of core_reset placed at the host pins
    wire tx_lclk;
    wire tx_lclk_q;

    reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_rst_sync_n)
    );

    // Two more stages make the assertion synchronous too, so that the
    // handshake gates below are timed as ordinary paths.
    always @(posedge core_clk) begin
        core_reset_stage <= ~core_rst_sync_n;
        core_reset       <= core_reset_stage;
        handshake_reset  <= core_reset_stage;
    end

    reset_sync u_tx_reset_sync (
        .clk         (tx_lclk),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (tx_rst_sync_n)
    );

    reset_sync u_rx0_reset_sync (
        .clk         (rx_lclk0),
        .reset_in_n  (rx0_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (rx0_rst_sync_n)
    );

    reset_sync u_rx1_reset_sync (
        .clk         (rx_lclk1),
        .reset_in_n  (rx1_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (rx1_rst_sync_n)
    );

    // SHARED STATE
    wire [31:0]        timestamp;
    wire               link_active;
    wire [2:0]         link_state;
    wire               tx_enable;
    wire               trace_enable;
    wire               grant_events_enable;
    wire               descriptor_events_enable;
    wire               link_events_enable;
    wire               link_enable;
    wire [15:0]        sb_bit_time;
    wire [15:0]        sb_timeout;

    // TX CLOCKS
    tx_clock_gen u_tx_clock_gen (
        .core_clk    (core_clk),
        .reset_stage (core_reset_stage),
        .test_mode   (test_mode),
        .tx_lclk     (tx_lclk),
        .tx_lclk_q   (tx_lclk_q)
    );

    // RX LANE 0
    wire [31:0]  rx0_word;
    wire [31:0]  rx0_eb_word;
    wire         rx0_eb_valid;
    wire         rx0_lane_reset;
    wire [127:0] rx0_sync_block;
    wire         rx0_sync_is_os;
    wire         rx0_sync_valid;
    wire         rx0_lock;
    wire [127:0] rx0_block;
    wire         rx0_block_is_os;
    wire         rx0_block_valid;

    rx_capture u_rx0_capture (
        .rx_lclk  (rx_lclk0),
        .rx_reset (~rx0_rst_sync_n),
        .rx_data  (rx0_data),
        .word     (rx0_word)
    );

    rx_elastic_buffer u_rx0_elastic_buffer (
        .rx_lclk         (rx_lclk0),
        .rx_reset        (~rx0_rst_sync_n),
        .rx_reset_pin_n  (rx0_rst_n),
        .write_word      (rx0_word),
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .read_word       (rx0_eb_word),
        .read_valid      (rx0_eb_valid),
        .lane_reset_core (rx0_lane_reset)
    );

    rx_block_sync u_rx0_block_sync (
        .core_clk    (core_clk),
        .core_reset  (core_reset),
        .lane_reset  (rx0_lane_reset),
        .word        (rx0_eb_word),
        .word_valid  (rx0_eb_valid),
        .block       (rx0_sync_block),
        .block_is_os (rx0_sync_is_os),
        .block_valid (rx0_sync_valid),
        .block_lock  (rx0_lock)
    );

    rx_descrambler #(
        .SEED (23'h1DBFBC)
    ) u_rx0_descrambler (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .lane_reset      (rx0_lane_reset),
        .block_in        (rx0_sync_block),
        .block_is_os_in  (rx0_sync_is_os),
        .block_valid_in  (rx0_sync_valid),
        .block_out       (rx0_block),
        .block_is_os_out (rx0_block_is_os),
        .block_valid_out (rx0_block_valid)
    );

    // RX LANE 1
    wire [31:0]  rx1_word;
    wire [31:0]  rx1_eb_word;
    wire         rx1_eb_valid;
    wire         rx1_lane_reset;
    wire [127:0] rx1_sync_block;
    wire         rx1_sync_is_os;
    wire         rx1_sync_valid;
    wire         rx1_lock;
    wire [127:0] rx1_block;
    wire         rx1_block_is_os;
    wire         rx1_block_valid;

    rx_capture u_rx1_capture (
        .rx_lclk  (rx_lclk1),
        .rx_reset (~rx1_rst_sync_n),
        .rx_data  (rx1_data),
        .word     (rx1_word)
    );

    rx_elastic_buffer u_rx1_elastic_buffer (
        .rx_lclk         (rx_lclk1),
        .rx_reset        (~rx1_rst_sync_n),
        .rx_reset_pin_n  (rx1_rst_n),
        .write_word      (rx1_word),
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .read_word       (rx1_eb_word),
        .read_valid      (rx1_eb_valid),
        .lane_reset_core (rx1_lane_reset)
    );

    rx_block_sync u_rx1_block_sync (
        .core_clk    (core_clk),
        .core_reset  (core_reset),
        .lane_reset  (rx1_lane_reset),
        .word        (rx1_eb_word),
        .word_valid  (rx1_eb_valid),
        .block       (rx1_sync_block),
        .block_is_os (rx1_sync_is_os),
        .block_valid (rx1_sync_valid),
        .block_lock  (rx1_lock)
    );

    rx_descrambler #(
        .SEED (23'h0607BB)
    ) u_rx1_descrambler (
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .lane_reset      (rx1_lane_reset),
        .block_in        (rx1_sync_block),
        .block_is_os_in  (rx1_sync_is_os),
        .block_valid_in  (rx1_sync_valid),
        .block_out       (rx1_block),
        .block_is_os_out (rx1_block_is_os),
        .block_valid_out (rx1_block_valid)
    );

    // RX MERGE
    wire [31:0] rx_dword;
    wire        rx_dword_valid;
    wire        deskew_aligned;
    wire        deskew_error;

    rx_deskew_merge u_rx_deskew_merge (
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .lane_reset     ({rx1_lane_reset, rx0_lane_reset}),
        .block0         (rx0_block),
        .block0_is_os   (rx0_block_is_os),
        .block0_valid   (rx0_block_valid),
        .block1         (rx1_block),
        .block1_is_os   (rx1_block_is_os),
        .block1_valid   (rx1_block_valid),
        .dword          (rx_dword),
        .dword_valid    (rx_dword_valid),
        .aligned        (deskew_aligned),
        .skew_error     (deskew_error)
    );

    // RETURN CHECKER
    wire         grant_event_valid;
    wire         grant_event_matched;
    wire         grant_valid;
    wire [7:0]   grant_hop;
    wire [7:0]   grant_count;
    wire [31:0]  grant_timestamp;
    wire         host_expect_valid;
    wire         host_expect_write;
    wire [7:0]   host_expect_index;
    wire [63:0]  host_expect_wdata;
    wire         host_expect_ready;
    wire         host_expect_done;
    wire [63:0]  host_expect_rdata;
    wire         host_count_valid;
    wire         host_count_clear;
    wire [7:0]   host_count_index;
    wire         host_count_ready;
    wire         host_count_done;
    wire [63:0]  host_count_rdata;
    wire         trace_close_request;
    wire         trace_read_enable;
    wire         trace_read_bank;
    wire [7:0]   trace_read_address;
    wire [127:0] trace_read_data;
    wire         trace_release;
    wire [1:0]   trace_bank_closed;
    wire [8:0]   trace_bank0_count;
    wire [8:0]   trace_bank1_count;
    wire [31:0]  header_errors;
    wire         header_errors_clear;
    wire [31:0]  trace_overflow;
    wire         trace_overflow_clear;
    wire [31:0]  rx_dwords;
    wire         checker_sweep_done;

    // The far end can leave TS2 first, so its stream is taken in TS2 as well.
    wire         link_receiving = link_active | (link_state == 3'd3);

    return_checker u_return_checker (
        .core_clk             (core_clk),
        .core_reset           (core_reset),
        .scan_en              (scan_en),
        .link_receiving       (link_receiving),
        .rx_dword             (rx_dword),
        .rx_dword_valid       (rx_dword_valid),
        .timestamp            (timestamp),
        .trace_enable         (trace_enable),
        .grant_unmatched_flag (grant_event_valid & ~grant_event_matched),
        .grant_valid          (grant_valid),
        .grant_hop            (grant_hop),
        .grant_count          (grant_count),
        .grant_timestamp      (grant_timestamp),
        .host_expect_valid    (host_expect_valid),
        .host_expect_write    (host_expect_write),
        .host_expect_index    (host_expect_index),
        .host_expect_wdata    (host_expect_wdata),
        .host_expect_ready    (host_expect_ready),
        .host_expect_done     (host_expect_done),
        .host_expect_rdata    (host_expect_rdata),
        .host_count_valid     (host_count_valid),
        .host_count_clear     (host_count_clear),
        .host_count_index     (host_count_index),
        .host_count_ready     (host_count_ready),
        .host_count_done      (host_count_done),
        .host_count_rdata     (host_count_rdata),
        .trace_close_request  (trace_close_request),
        .trace_read_enable    (trace_read_enable),
        .trace_read_bank      (trace_read_bank),
        .trace_read_address   (trace_read_address),
        .trace_read_data      (trace_read_data),
        .trace_release        (trace_release),
        .trace_bank_closed    (trace_bank_closed),
        .trace_bank0_count    (trace_bank0_count),
        .trace_bank1_count    (trace_bank1_count),
        .header_errors        (header_errors),
        .header_errors_clear  (header_errors_clear),
        .trace_overflow       (trace_overflow),
        .trace_overflow_clear (trace_overflow_clear),
        .rx_dwords            (rx_dwords),
        .sweep_done           (checker_sweep_done)
    );

    // CREDIT SCHEDULER
    wire [N_SLOTS-1:0]   work_if_picked;
    wire [N_SLOTS-1:0]   work_if_idle;
    wire                 pick_ready;
    wire                 pick_valid;
    wire [N_SLOTS-1:0]   pick_onehot;
    wire [SLOT_BITS-1:0] pick_slot;
    wire [7:0]           pick_hop_q;
    wire [N_SLOTS-1:0]   slot_bound;
    wire [N_SLOTS-1:0]   slot_rebind;
    wire                 host_path_valid;
    wire                 host_path_write;
    wire [7:0]           host_path_index;
    wire [31:0]          host_path_wdata;
    wire                 host_path_ready;
    wire                 host_path_done;
    wire                 host_path_refused;
    wire [31:0]          host_path_rdata;
    wire [7:0]           grant_event_hop;
    wire [SLOT_BITS-1:0] grant_event_slot;
    wire [7:0]           grant_event_count;
    wire [31:0]          grant_event_timestamp;
    wire                 pick_event_valid;
    wire [SLOT_BITS-1:0] pick_event_slot;
    wire [7:0]           pick_event_hop;
    wire [31:0]          pick_event_timestamp;
    wire [31:0]          grant_unmatched;
    wire                 grant_unmatched_clear;
    wire                 scheduler_sweep_done;
    wire                 recount_clear;
    wire                 recount_valid;
    wire [7:0]           recount_hop;
    wire                 recount_busy;
    wire                 recount_stall;

    credit_scheduler #(
        .N_SLOTS (N_SLOTS)
    ) u_credit_scheduler (
        .core_clk              (core_clk),
        .core_reset            (core_reset),
        .scan_en               (scan_en),
        .tx_enable             (tx_enable & link_active),
        .link_active           (link_active),
        .timestamp             (timestamp),
        .work_if_picked        (work_if_picked),
        .work_if_idle          (work_if_idle),
        .pick_ready            (pick_ready),
        .pick_valid            (pick_valid),
        .pick_onehot           (pick_onehot),
        .pick_slot             (pick_slot),
        .pick_hop_q            (pick_hop_q),
        .slot_bound            (slot_bound),
        .slot_rebind           (slot_rebind),
        .grant_valid           (grant_valid),
        .grant_hop             (grant_hop),
        .grant_count           (grant_count),
        .grant_timestamp       (grant_timestamp),
        .recount_clear         (recount_clear),
        .recount_valid         (recount_valid),
        .recount_hop           (recount_hop),
        .recount_busy          (recount_busy),
        .recount_stall         (recount_stall),
        .host_path_valid       (host_path_valid),
        .host_path_write       (host_path_write),
        .host_path_index       (host_path_index),
        .host_path_wdata       (host_path_wdata),
        .host_path_ready       (host_path_ready),
        .host_path_done        (host_path_done),
        .host_path_refused     (host_path_refused),
        .host_path_rdata       (host_path_rdata),
        .grant_event_valid     (grant_event_valid),
        .grant_event_matched   (grant_event_matched),
        .grant_event_hop       (grant_event_hop),
        .grant_event_slot      (grant_event_slot),
        .grant_event_count     (grant_event_count),
        .grant_event_timestamp (grant_event_timestamp),
        .pick_event_valid      (pick_event_valid),
        .pick_event_slot       (pick_event_slot),
        .pick_event_hop        (pick_event_hop),
        .pick_event_timestamp  (pick_event_timestamp),
        .grant_unmatched       (grant_unmatched),
        .grant_unmatched_clear (grant_unmatched_clear),
        .sweep_done            (scheduler_sweep_done)
    );

    // DESCRIPTOR ENGINE
    wire                 packet_valid;
    wire [SLOT_BITS-1:0] packet_slot;
    wire [6:0]           packet_length;
    wire [7:0]           packet_pattern;
    wire [15:0]          packet_seq;
    wire                 slot_command_valid;
    wire                 slot_command_start;
    wire [SLOT_BITS-1:0] slot_command_slot;
    wire [7:0]           slot_command_descriptor;
    wire                 slot_command_done;
    wire                 slot_command_refused;
    wire                 host_desc_valid;
    wire                 host_desc_write;
    wire [7:0]           host_desc_index;
    wire [127:0]         host_desc_wdata;
    wire                 host_desc_ready;
    wire                 host_desc_done;
    wire [127:0]         host_desc_rdata;
    wire                 desc_event_valid;
    wire [SLOT_BITS-1:0] desc_event_slot;
    wire [7:0]           desc_event_descriptor;
    wire [31:0]          desc_event_timestamp;

    descriptor_engine #(
        .N_SLOTS (N_SLOTS)
    ) u_descriptor_engine (
        .core_clk                (core_clk),
        .core_reset              (core_reset),
        .scan_en                 (scan_en),
        .timestamp               (timestamp),
        .slot_bound              (slot_bound),
        .slot_rebind             (slot_rebind),
        .pick_valid              (pick_valid),
        .pick_onehot             (pick_onehot),
        .pick_slot               (pick_slot),
        .work_if_picked          (work_if_picked),
        .work_if_idle            (work_if_idle),
        .packet_valid            (packet_valid),
        .packet_slot             (packet_slot),
        .packet_length           (packet_length),
        .packet_pattern          (packet_pattern),
        .packet_seq              (packet_seq),
        .slot_command_valid      (slot_command_valid),
        .slot_command_start      (slot_command_start),
        .slot_command_slot       (slot_command_slot),
        .slot_command_descriptor (slot_command_descriptor),
        .slot_command_done       (slot_command_done),
        .slot_command_refused    (slot_command_refused),
        .host_desc_valid         (host_desc_valid),
        .host_desc_write         (host_desc_write),
        .host_desc_index         (host_desc_index),
        .host_desc_wdata         (host_desc_wdata),
        .host_desc_ready         (host_desc_ready),
        .host_desc_done          (host_desc_done),
        .host_desc_rdata         (host_desc_rdata),
        .desc_event_valid        (desc_event_valid),
        .desc_event_slot         (desc_event_slot),
        .desc_event_descriptor   (desc_event_descriptor),
        .desc_event_timestamp    (desc_event_timestamp)
    );

    // TX FRAMER
    wire        lane_ready;
    wire        tx_os_sent;
    wire        tx_os_slot;
    wire [31:0] tx_dword;
    wire        host_pattern_valid;
    wire        host_pattern_write;
    wire [7:0]  host_pattern_index;
    wire [63:0] host_pattern_wdata;
    wire        host_pattern_ready;
    wire        host_pattern_done;
    wire [63:0] host_pattern_rdata;
    wire [31:0] tx_dwords;

    tx_framer #(
        .N_SLOTS (N_SLOTS)
    ) u_tx_framer (
        .core_clk           (core_clk),
        .core_reset         (core_reset),
        .scan_en            (scan_en),
        .packet_valid       (packet_valid),
        .packet_slot        (packet_slot),
        .packet_hop         (pick_hop_q),
        .packet_length      (packet_length),
        .packet_pattern     (packet_pattern),
        .packet_seq         (packet_seq),
        .pick_ready         (pick_ready),
        .host_pattern_valid (host_pattern_valid),
        .host_pattern_write (host_pattern_write),
        .host_pattern_index (host_pattern_index),
        .host_pattern_wdata (host_pattern_wdata),
        .host_pattern_ready (host_pattern_ready),
        .host_pattern_done  (host_pattern_done),
        .host_pattern_rdata (host_pattern_rdata),
        .ordered_set_slot   (tx_os_slot),
        .lane_ready         (lane_ready),
        .tx_dword           (tx_dword),
        .tx_dwords          (tx_dwords),
        .link_active        (link_active),
        .recount_stall      (recount_stall),
        .recount_clear      (recount_clear),
        .recount_valid      (recount_valid),
        .recount_hop        (recount_hop),
        .recount_busy       (recount_busy)
    );

    // TX LANES
    wire [1:0] tx_os_request;

    tx_lane #(
        .SEED (23'h1DBFBC)
    ) u_tx0_lane (
        .core_clk    (core_clk),
        .core_reset  (core_reset),
        .scan_en     (scan_en),
        .half_dword  (tx_dword[15:0]),
        .ready       (lane_ready),
        .os_request  (tx_os_request),
        .os_sent     (tx_os_sent),
        .os_slot     (tx_os_slot),
        .lane_number (8'd0),
        .test_mode   (test_mode),
        .tx_lclk     (tx_lclk),
        .tx_lclk_q   (tx_lclk_q),
        .tx_reset    (~tx_rst_sync_n),
        .tx_data     (tx0_data),
        .tx_lclk_out (tx_lclk0)
    );

    tx_lane #(
        .SEED (23'h0607BB)
    ) u_tx1_lane (
        .core_clk    (core_clk),
        .core_reset  (core_reset),
        .scan_en     (scan_en),
        .half_dword  (tx_dword[31:16]),
        .ready       (),
        .os_request  (tx_os_request),
        .os_sent     (),
        .os_slot     (),
        .lane_number (8'd1),
        .test_mode   (test_mode),
        .tx_lclk     (tx_lclk),
        .tx_lclk_q   (tx_lclk_q),
        .tx_reset    (~tx_rst_sync_n),
        .tx_data     (tx1_data),
        .tx_lclk_out (tx_lclk1)
    );

    // LINK TRAINER AND SIDEBAND
    wire        sb_request_valid;
    wire [3:0]  sb_request_type;
    wire [7:0]  sb_request_address;
    wire [7:0]  sb_request_data;
    wire        sb_request_ready;
    wire        sb_response_valid;
    wire [3:0]  sb_response_status;
    wire [7:0]  sb_response_data;
    wire        sb_response_timeout;
    wire [31:0] train_retries;
    wire        train_retries_clear;
    wire        link_event_valid;
    wire [2:0]  link_event_new;
    wire [2:0]  link_event_old;
    wire [2:0]  link_event_cause;
    wire [31:0] link_event_timestamp;

    link_trainer u_link_trainer (
        .core_clk             (core_clk),
        .core_reset           (core_reset),
        .timestamp            (timestamp),
        .link_enable          (link_enable),
        .phy_pll_locked       (phy_pll_locked),
        .phy_rx_detect        (phy_rx_detect),
        .phy_tx_enable        (phy_tx_enable),
        .phy_rx_enable        (phy_rx_enable),
        .sb_rx                (sb_rx),
        .sb_tx                (sb_tx),
        .sb_bit_time          (sb_bit_time),
        .sb_timeout           (sb_timeout),
        .sb_request_valid     (sb_request_valid),
        .sb_request_type      (sb_request_type),
        .sb_request_address   (sb_request_address),
        .sb_request_data      (sb_request_data),
        .sb_request_ready     (sb_request_ready),
        .sb_response_valid    (sb_response_valid),
        .sb_response_status   (sb_response_status),
        .sb_response_data     (sb_response_data),
        .sb_response_timeout  (sb_response_timeout),
        .lane_lock            ({rx1_lock, rx0_lock}),
        .deskew_error         (deskew_error),
        .rx_os_valid          ({rx1_block_valid & rx1_block_is_os, rx0_block_valid & rx0_block_is_os}),
        .rx_os_type0          (rx0_block[7:0]),
        .rx_os_type1          (rx1_block[7:0]),
        .tx_os_request        (tx_os_request),
        .tx_os_sent           (tx_os_sent),
        .link_state           (link_state),
        .link_active          (link_active),
        .train_retries        (train_retries),
        .train_retries_clear  (train_retries_clear),
        .link_event_valid     (link_event_valid),
        .link_event_new       (link_event_new),
        .link_event_old       (link_event_old),
        .link_event_cause     (link_event_cause),
        .link_event_timestamp (link_event_timestamp)
    );

    // HOST INGRESS
    wire        s_axis_tready_raw;
    wire        response_valid;
    wire [31:0] response_data;
    wire        response_last;
    wire        response_ready;
    wire        trace_request;
    wire        trace_done;
    wire [31:0] event_overflow;
    wire        event_overflow_clear;

    host_ingress #(
        .N_SLOTS (N_SLOTS)
    ) u_host_ingress (
        .core_clk                 (core_clk),
        .core_reset               (core_reset),
        .scan_en                  (scan_en),
        .s_axis_tdata             (s_axis_tdata),
        .s_axis_tkeep             (s_axis_tkeep),
        .s_axis_tvalid            (s_axis_tvalid),
        .s_axis_tlast             (s_axis_tlast),
        .s_axis_tready            (s_axis_tready_raw),
        .tx_enable                (tx_enable),
        .trace_enable             (trace_enable),
        .grant_events_enable      (grant_events_enable),
        .descriptor_events_enable (descriptor_events_enable),
        .link_events_enable       (link_events_enable),
        .link_enable              (link_enable),
        .sb_bit_time              (sb_bit_time),
        .sb_timeout               (sb_timeout),
        .sweep_done               (checker_sweep_done & scheduler_sweep_done),
        .lane_lock                ({rx1_lock, rx0_lock}),
        .link_state               (link_state),
        .deskew_aligned           (deskew_aligned),
        .deskew_error             (deskew_error),
        .trace_bank_closed        (trace_bank_closed),
        .header_errors            (header_errors),
        .header_errors_clear      (header_errors_clear),
        .grant_unmatched          (grant_unmatched),
        .grant_unmatched_clear    (grant_unmatched_clear),
        .trace_overflow           (trace_overflow),
        .trace_overflow_clear     (trace_overflow_clear),
        .event_overflow           (event_overflow),
        .event_overflow_clear     (event_overflow_clear),
        .train_retries            (train_retries),
        .train_retries_clear      (train_retries_clear),
        .timestamp                (timestamp),
        .rx_dwords                (rx_dwords),
        .tx_dwords                (tx_dwords),
        .host_desc_valid          (host_desc_valid),
        .host_desc_write          (host_desc_write),
        .host_desc_index          (host_desc_index),
        .host_desc_wdata          (host_desc_wdata),
        .host_desc_ready          (host_desc_ready),
        .host_desc_done           (host_desc_done),
        .host_desc_rdata          (host_desc_rdata),
        .host_path_valid          (host_path_valid),
        .host_path_write          (host_path_write),
        .host_path_index          (host_path_index),
        .host_path_wdata          (host_path_wdata),
        .host_path_ready          (host_path_ready),
        .host_path_done           (host_path_done),
        .host_path_refused        (host_path_refused),
        .host_path_rdata          (host_path_rdata),
        .host_expect_valid        (host_expect_valid),
        .host_expect_write        (host_expect_write),
        .host_expect_index        (host_expect_index),
        .host_expect_wdata        (host_expect_wdata),
        .host_expect_ready        (host_expect_ready),
        .host_expect_done         (host_expect_done),
        .host_expect_rdata        (host_expect_rdata),
        .host_count_valid         (host_count_valid),
        .host_count_clear         (host_count_clear),
        .host_count_index         (host_count_index),
        .host_count_ready         (host_count_ready),
        .host_count_done          (host_count_done),
        .host_count_rdata         (host_count_rdata),
        .host_pattern_valid       (host_pattern_valid),
        .host_pattern_write       (host_pattern_write),
        .host_pattern_index       (host_pattern_index),
        .host_pattern_wdata       (host_pattern_wdata),
        .host_pattern_ready       (host_pattern_ready),
        .host_pattern_done        (host_pattern_done),
        .host_pattern_rdata       (host_pattern_rdata),
        .slot_command_valid       (slot_command_valid),
        .slot_command_start       (slot_command_start),
        .slot_command_slot        (slot_command_slot),
        .slot_command_descriptor  (slot_command_descriptor),
        .slot_command_done        (slot_command_done),
        .slot_command_refused     (slot_command_refused),
        .sb_request_valid         (sb_request_valid),
        .sb_request_type          (sb_request_type),
        .sb_request_address       (sb_request_address),
        .sb_request_data          (sb_request_data),
        .sb_request_ready         (sb_request_ready),
        .sb_response_valid        (sb_response_valid),
        .sb_response_status       (sb_response_status),
        .sb_response_data         (sb_response_data),
        .sb_response_timeout      (sb_response_timeout),
        .response_valid           (response_valid),
        .response_data            (response_data),
        .response_last            (response_last),
        .response_ready           (response_ready),
        .trace_request            (trace_request),
        .trace_done               (trace_done)
    );

    // HOST EGRESS
    wire m_axis_tvalid_raw;

    host_egress #(
        .N_SLOTS (N_SLOTS)
    ) u_host_egress (
        .core_clk                 (core_clk),
        .core_reset               (core_reset),
        .scan_en                  (scan_en),
        .m_axis_tdata             (m_axis_tdata),
        .m_axis_tkeep             (m_axis_tkeep),
        .m_axis_tvalid            (m_axis_tvalid_raw),
        .m_axis_tlast             (m_axis_tlast),
        .m_axis_tready            (m_axis_tready),
        .response_valid           (response_valid),
        .response_data            (response_data),
        .response_last            (response_last),
        .response_ready           (response_ready),
        .trace_request            (trace_request),
        .trace_done               (trace_done),
        .trace_close_request      (trace_close_request),
        .trace_read_enable        (trace_read_enable),
        .trace_read_bank          (trace_read_bank),
        .trace_read_address       (trace_read_address),
        .trace_read_data          (trace_read_data),
        .trace_release            (trace_release),
        .trace_bank_closed        (trace_bank_closed),
        .trace_bank0_count        (trace_bank0_count),
        .trace_bank1_count        (trace_bank1_count),
        .grant_events_enable      (grant_events_enable),
        .descriptor_events_enable (descriptor_events_enable),
        .link_events_enable       (link_events_enable),
        .grant_event_valid        (grant_event_valid),
        .grant_event_matched      (grant_event_matched),
        .grant_event_hop          (grant_event_hop),
        .grant_event_slot         (grant_event_slot),
        .grant_event_count        (grant_event_count),
        .grant_event_timestamp    (grant_event_timestamp),
        .pick_event_valid         (pick_event_valid),
        .pick_event_slot          (pick_event_slot),
        .pick_event_hop           (pick_event_hop),
        .pick_event_timestamp     (pick_event_timestamp),
        .desc_event_valid         (desc_event_valid),
        .desc_event_slot          (desc_event_slot),
        .desc_event_descriptor    (desc_event_descriptor),
        .desc_event_timestamp     (desc_event_timestamp),
        .link_event_valid         (link_event_valid),
        .link_event_new           (link_event_new),
        .link_event_old           (link_event_old),
        .link_event_cause         (link_event_cause),
        .link_event_timestamp     (link_event_timestamp),
        .event_overflow           (event_overflow),
        .event_overflow_clear     (event_overflow_clear)
    );

    // HANDSHAKE GATES
    // Both handshakes drop one cycle before the registers behind them take
    // the synchronous reset, so no transfer is counted by the host while
    // the logic is in reset. The gates use their own copy of core_reset,
    // placed at the west pins, because the shared one is buffered across
    // the die and left no room in the 280 ps port budget.
    assign s_axis_tready = s_axis_tready_raw & ~handshake_reset;
    assign m_axis_tvalid = m_axis_tvalid_raw & ~handshake_reset;

    // SCAN
    // Chains are stitched after placement; the outputs are driven then.
    assign scan_out = 12'd0;

endmodule
