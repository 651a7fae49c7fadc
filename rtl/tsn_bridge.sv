// Two-port CC-Link IE TSN slave and cut-through bridge
module tsn_bridge #(
  parameter int STREAM_ENTRIES = 8,
  // whole cycles from the rx_clk edge that samples the SFD to the ingress stamp
  parameter int RX_STAMP_LAG   = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        rx_clk_a,
  input  logic [7:0]  rx_data_a,
  input  logic        rx_dv_a,
  input  logic        rx_er_a,
  output logic        tx_clk_a,
  output logic [7:0]  tx_data_a,
  output logic        tx_en_a,
  output logic        tx_er_a,

  input  logic        rx_clk_b,
  input  logic [7:0]  rx_data_b,
  input  logic        rx_dv_b,
  input  logic        rx_er_b,
  output logic        tx_clk_b,
  output logic [7:0]  tx_data_b,
  output logic        tx_en_b,
  output logic        tx_er_b,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        cycle_start_a,
  output logic        cycle_start_b,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Test clock selection
  logic rx_clock_a;
  logic rx_clock_b;
  logic host_clock;

  clock_mux u_rx_clock_mux_a (
    .clk_func (rx_clk_a),
    .clk_test (clk_core),
    .select   (test_mode),
    .clk_out  (rx_clock_a)
  );

  clock_mux u_rx_clock_mux_b (
    .clk_func (rx_clk_b),
    .clk_test (clk_core),
    .select   (test_mode),
    .clk_out  (rx_clock_b)
  );

  clock_mux u_host_clock_mux (
    .clk_func (pclk),
    .clk_test (clk_core),
    .select   (test_mode),
    .clk_out  (host_clock)
  );

  // Forwarded transmit clocks
  // Data leaves on the rising edge of clk_core, so the PHY's rising edge falls mid-bit.
  assign tx_clk_a = ~clk_core;
  assign tx_clk_b = ~clk_core;

  // Resets
  logic core_rst_n;
  logic rx_rst_a_n;
  logic rx_rst_b_n;
  logic host_rst_n;
  logic both_rst_n;
  logic both_rst_raw_n;
  logic core_ready_host;
  logic core_in_reset;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_rx_reset_a (
    .clk       (rx_clock_a),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_a_n)
  );

  reset_sync u_rx_reset_b (
    .clk       (rx_clock_b),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rx_rst_b_n)
  );

  reset_sync u_host_reset (
    .clk       (host_clock),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (host_rst_n)
  );

  // The image bank state is cleared only while both resets are asserted.
  assign both_rst_raw_n = rst_core_n | presetn;

  reset_sync u_both_reset (
    .clk       (clk_core),
    .rst_in_n  (both_rst_raw_n),
    .test_mode (test_mode),
    .rst_out_n (both_rst_n)
  );

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk   (host_clock),
    .rst_n (host_rst_n),
    .d     (core_rst_n),
    .q     (core_ready_host)
  );

  assign core_in_reset = ~core_ready_host;

  // Synchronized time
  logic [63:0] time_ns_a;
  logic [63:0] time_ns_b;
  logic [31:0] res_ns_a;
  logic [31:0] res_ns_b;
  logic        time_step_a;
  logic        time_step_b;

  // Configuration bus
  logic        cfg_wr;
  logic        cfg_rd;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack_time;
  logic [31:0] cfg_rdata_time;
  logic        cfg_ack_gate_a;
  logic [31:0] cfg_rdata_gate_a;
  logic        cfg_ack_gate_b;
  logic [31:0] cfg_rdata_gate_b;
  logic        cfg_ack_stream_a;
  logic [31:0] cfg_rdata_stream_a;
  logic        cfg_ack_stream_b;
  logic [31:0] cfg_rdata_stream_b;
  logic        cfg_ack_ldi;
  logic [31:0] cfg_rdata_ldi;

  // Forwarding controls
  logic        rx_en_a;
  logic        rx_en_b;
  logic        cut_through_a;
  logic        cut_through_b;
  logic [23:0] pcp_map;

  time_counter u_time (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cfg_wr      (cfg_wr),
    .cfg_rd      (cfg_rd),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack_time),
    .cfg_rdata   (cfg_rdata_time),
    .time_ns_a   (time_ns_a),
    .time_ns_b   (time_ns_b),
    .res_ns_a    (res_ns_a),
    .res_ns_b    (res_ns_b),
    .time_step_a (time_step_a),
    .time_step_b (time_step_b)
  );

  // Gate sequencers
  logic [7:0]  gate_open_a;
  logic [7:0]  gate_open_b;
  logic [95:0] time_left_a;
  logic [95:0] time_left_b;
  logic [7:0]  time_exact_a;
  logic [7:0]  time_exact_b;
  logic        cycle_start_pulse_a;
  logic        cycle_start_pulse_b;
  logic        config_done_a;
  logic [7:0]  queue_busy_a;
  logic [7:0]  queue_busy_b;
  logic        config_done_b;
  logic        operational_a;
  logic        operational_b;

  gate_sequencer #(
    .BASE_ADDR (16'h0200),
    .GCL_ADDR  (16'h0800)
  ) u_gate_a (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cfg_wr      (cfg_wr),
    .cfg_rd      (cfg_rd),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack_gate_a),
    .cfg_rdata   (cfg_rdata_gate_a),
    .time_ns     (time_ns_a),
    .time_step   (time_step_a),
    .queue_waiting (queue_busy_a),
    .cut_through (cut_through_a),
    .gate_open   (gate_open_a),
    .time_left   (time_left_a),
    .time_exact  (time_exact_a),
    .cycle_start (cycle_start_pulse_a),
    .config_done (config_done_a),
    .operational (operational_a)
  );

  gate_sequencer #(
    .BASE_ADDR (16'h0280),
    .GCL_ADDR  (16'h0C00)
  ) u_gate_b (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cfg_wr      (cfg_wr),
    .cfg_rd      (cfg_rd),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack_gate_b),
    .cfg_rdata   (cfg_rdata_gate_b),
    .time_ns     (time_ns_b),
    .time_step   (time_step_b),
    .queue_waiting (queue_busy_b),
    .cut_through (cut_through_b),
    .gate_open   (gate_open_b),
    .time_left   (time_left_b),
    .time_exact  (time_exact_b),
    .cycle_start (cycle_start_pulse_b),
    .config_done (config_done_b),
    .operational (operational_b)
  );

  // Ingress of port A
  logic        rx_wr_valid_a;
  logic [31:0] rx_wr_data_a;
  logic        rx_wr_sof_a;
  logic        rx_wr_eof_a;
  logic [1:0]  rx_wr_nbytes_a;
  logic        rx_wr_err_a;
  logic        rx_wr_full_a;
  logic        rx_rd_valid_a;
  logic [36:0] rx_rd_word_a;
  logic        rx_rd_ready_a;
  logic        lk_req_a;
  logic [47:0] lk_da_a;
  logic [11:0] lk_vid_a;
  logic        lk_valid_a;
  logic        lk_hit_a;
  logic [4:0]  lk_index_a;
  logic [2:0]  lk_queue_a;
  logic        lk_cyclic_a;
  logic        lk_exchange_a;
  logic [10:0] lk_max_len_a;
  logic [5:0]  lk_slot_offset_a;
  logic [5:0]  lk_slot_length_a;
  logic [7:0]  lk_in_base_a;
  logic [7:0]  lk_out_base_a;
  logic        fs_valid_a;
  logic        fs_sof_a;
  logic        fs_eof_a;
  logic [1:0]  fs_nbytes_a;
  logic        fs_err_a;
  logic [31:0] fs_data_a;
  logic        rx_clk_lost_a;
  logic        rx_frame_err_a;

  rx_frontend u_rx_a (
    .clk       (rx_clock_a),
    .rst_n     (rx_rst_a_n),
    .rx_data   (rx_data_a),
    .rx_dv     (rx_dv_a),
    .rx_er     (rx_er_a),
    .wr_full   (rx_wr_full_a),
    .wr_valid  (rx_wr_valid_a),
    .wr_data   (rx_wr_data_a),
    .wr_sof    (rx_wr_sof_a),
    .wr_eof    (rx_wr_eof_a),
    .wr_nbytes (rx_wr_nbytes_a),
    .wr_err    (rx_wr_err_a)
  );

  async_fifo #(
    .WIDTH      (37),
    .DEPTH_LOG2 (3)
  ) u_rx_fifo_a (
    .wr_clk   (rx_clock_a),
    .wr_rst_n (rx_rst_a_n),
    .wr_valid (rx_wr_valid_a),
    .wr_data  ({rx_wr_err_a, rx_wr_nbytes_a, rx_wr_eof_a, rx_wr_sof_a, rx_wr_data_a}),
    .wr_full  (rx_wr_full_a),
    .rd_clk   (clk_core),
    .rd_rst_n (core_rst_n),
    .rd_valid (rx_rd_valid_a),
    .rd_data  (rx_rd_word_a),
    .rd_ready (rx_rd_ready_a)
  );

  classifier #(
    .PORT_INDEX (0)
  ) u_classifier_a (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rd_valid       (rx_rd_valid_a),
    .rd_data        (rx_rd_word_a[31:0]),
    .rd_sof         (rx_rd_word_a[32]),
    .rd_eof         (rx_rd_word_a[33]),
    .rd_nbytes      (rx_rd_word_a[35:34]),
    .rd_err         (rx_rd_word_a[36]),
    .rd_ready       (rx_rd_ready_a),
    .rx_enable      (rx_en_a),
    .pcp_map        (pcp_map),
    .res_ns         (res_ns_a),
    .lk_req         (lk_req_a),
    .lk_da          (lk_da_a),
    .lk_vid         (lk_vid_a),
    .lk_valid       (lk_valid_a),
    .lk_hit         (lk_hit_a),
    .lk_index       (lk_index_a),
    .lk_queue       (lk_queue_a),
    .lk_cyclic      (lk_cyclic_a),
    .lk_exchange    (lk_exchange_a),
    .lk_max_len     (lk_max_len_a),
    .lk_slot_offset (lk_slot_offset_a),
    .lk_slot_length (lk_slot_length_a),
    .lk_in_base     (lk_in_base_a),
    .lk_out_base    (lk_out_base_a),
    .fs_valid       (fs_valid_a),
    .fs_sof         (fs_sof_a),
    .fs_eof         (fs_eof_a),
    .fs_nbytes      (fs_nbytes_a),
    .fs_err         (fs_err_a),
    .fs_data        (fs_data_a),
    .rx_clk_lost    (rx_clk_lost_a),
    .rx_frame_err   (rx_frame_err_a)
  );

  stream_table #(
    .STREAM_ENTRIES (STREAM_ENTRIES),
    .BASE_ADDR      (16'h1000)
  ) u_stream_a (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_wr         (cfg_wr),
    .cfg_rd         (cfg_rd),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack_stream_a),
    .cfg_rdata      (cfg_rdata_stream_a),
    .lk_req         (lk_req_a),
    .lk_da          (lk_da_a),
    .lk_vid         (lk_vid_a),
    .lk_valid       (lk_valid_a),
    .lk_hit         (lk_hit_a),
    .lk_index       (lk_index_a),
    .lk_queue       (lk_queue_a),
    .lk_cyclic      (lk_cyclic_a),
    .lk_exchange    (lk_exchange_a),
    .lk_max_len     (lk_max_len_a),
    .lk_slot_offset (lk_slot_offset_a),
    .lk_slot_length (lk_slot_length_a),
    .lk_in_base     (lk_in_base_a),
    .lk_out_base    (lk_out_base_a)
  );

  // Ingress of port B
  logic        rx_wr_valid_b;
  logic [31:0] rx_wr_data_b;
  logic        rx_wr_sof_b;
  logic        rx_wr_eof_b;
  logic [1:0]  rx_wr_nbytes_b;
  logic        rx_wr_err_b;
  logic        rx_wr_full_b;
  logic        rx_rd_valid_b;
  logic [36:0] rx_rd_word_b;
  logic        rx_rd_ready_b;
  logic        lk_req_b;
  logic [47:0] lk_da_b;
  logic [11:0] lk_vid_b;
  logic        lk_valid_b;
  logic        lk_hit_b;
  logic [4:0]  lk_index_b;
  logic [2:0]  lk_queue_b;
  logic        lk_cyclic_b;
  logic        lk_exchange_b;
  logic [10:0] lk_max_len_b;
  logic [5:0]  lk_slot_offset_b;
  logic [5:0]  lk_slot_length_b;
  logic [7:0]  lk_in_base_b;
  logic [7:0]  lk_out_base_b;
  logic        fs_valid_b;
  logic        fs_sof_b;
  logic        fs_eof_b;
  logic [1:0]  fs_nbytes_b;
  logic        fs_err_b;
  logic [31:0] fs_data_b;
  logic        rx_clk_lost_b;
  logic        rx_frame_err_b;

  rx_frontend u_rx_b (
    .clk       (rx_clock_b),
    .rst_n     (rx_rst_b_n),
    .rx_data   (rx_data_b),
    .rx_dv     (rx_dv_b),
    .rx_er     (rx_er_b),
    .wr_full   (rx_wr_full_b),
    .wr_valid  (rx_wr_valid_b),
    .wr_data   (rx_wr_data_b),
    .wr_sof    (rx_wr_sof_b),
    .wr_eof    (rx_wr_eof_b),
    .wr_nbytes (rx_wr_nbytes_b),
    .wr_err    (rx_wr_err_b)
  );

  async_fifo #(
    .WIDTH      (37),
    .DEPTH_LOG2 (3)
  ) u_rx_fifo_b (
    .wr_clk   (rx_clock_b),
    .wr_rst_n (rx_rst_b_n),
    .wr_valid (rx_wr_valid_b),
    .wr_data  ({rx_wr_err_b, rx_wr_nbytes_b, rx_wr_eof_b, rx_wr_sof_b, rx_wr_data_b}),
    .wr_full  (rx_wr_full_b),
    .rd_clk   (clk_core),
    .rd_rst_n (core_rst_n),
    .rd_valid (rx_rd_valid_b),
    .rd_data  (rx_rd_word_b),
    .rd_ready (rx_rd_ready_b)
  );

  classifier #(
    .PORT_INDEX (1)
  ) u_classifier_b (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rd_valid       (rx_rd_valid_b),
    .rd_data        (rx_rd_word_b[31:0]),
    .rd_sof         (rx_rd_word_b[32]),
    .rd_eof         (rx_rd_word_b[33]),
    .rd_nbytes      (rx_rd_word_b[35:34]),
    .rd_err         (rx_rd_word_b[36]),
    .rd_ready       (rx_rd_ready_b),
    .rx_enable      (rx_en_b),
    .pcp_map        (pcp_map),
    .res_ns         (res_ns_b),
    .lk_req         (lk_req_b),
    .lk_da          (lk_da_b),
    .lk_vid         (lk_vid_b),
    .lk_valid       (lk_valid_b),
    .lk_hit         (lk_hit_b),
    .lk_index       (lk_index_b),
    .lk_queue       (lk_queue_b),
    .lk_cyclic      (lk_cyclic_b),
    .lk_exchange    (lk_exchange_b),
    .lk_max_len     (lk_max_len_b),
    .lk_slot_offset (lk_slot_offset_b),
    .lk_slot_length (lk_slot_length_b),
    .lk_in_base     (lk_in_base_b),
    .lk_out_base    (lk_out_base_b),
    .fs_valid       (fs_valid_b),
    .fs_sof         (fs_sof_b),
    .fs_eof         (fs_eof_b),
    .fs_nbytes      (fs_nbytes_b),
    .fs_err         (fs_err_b),
    .fs_data        (fs_data_b),
    .rx_clk_lost    (rx_clk_lost_b),
    .rx_frame_err   (rx_frame_err_b)
  );

  stream_table #(
    .STREAM_ENTRIES (STREAM_ENTRIES),
    .BASE_ADDR      (16'h1400)
  ) u_stream_b (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_wr         (cfg_wr),
    .cfg_rd         (cfg_rd),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack_stream_b),
    .cfg_rdata      (cfg_rdata_stream_b),
    .lk_req         (lk_req_b),
    .lk_da          (lk_da_b),
    .lk_vid         (lk_vid_b),
    .lk_valid       (lk_valid_b),
    .lk_hit         (lk_hit_b),
    .lk_index       (lk_index_b),
    .lk_queue       (lk_queue_b),
    .lk_cyclic      (lk_cyclic_b),
    .lk_exchange    (lk_exchange_b),
    .lk_max_len     (lk_max_len_b),
    .lk_slot_offset (lk_slot_offset_b),
    .lk_slot_length (lk_slot_length_b),
    .lk_in_base     (lk_in_base_b),
    .lk_out_base    (lk_out_base_b)
  );

  // Egress of port A, fed by the ingress of port B
  logic        ldi_a_start;
  logic [4:0]  ldi_a_stream;
  logic        ldi_a_rd;
  logic [7:0]  ldi_a_rd_addr;
  logic [31:0] ldi_a_rd_data;
  logic        ldi_a_wr;
  logic [7:0]  ldi_a_wr_addr;
  logic [31:0] ldi_a_wr_data;
  logic        ldi_a_end;
  logic        ldi_a_good;
  logic        ldi_a_active;
  logic        frame_sent_a;
  logic        frame_drop_a;

  egress_port #(
    .RX_STAMP_LAG (RX_STAMP_LAG)
  ) u_egress_a (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fs_valid       (fs_valid_b),
    .fs_sof         (fs_sof_b),
    .fs_eof         (fs_eof_b),
    .fs_nbytes      (fs_nbytes_b),
    .fs_err         (fs_err_b),
    .fs_data        (fs_data_b),
    .gate_open      (gate_open_a),
    .time_left      (time_left_a),
    .time_exact     (time_exact_a),
    .cycle_start    (cycle_start_pulse_a),
    .operational    (operational_a),
    .list_start     (config_done_a),
    .queue_busy     (queue_busy_a),
    .res_ns         (res_ns_a),
    .cut_through_en (cut_through_a),
    .ldi_start      (ldi_a_start),
    .ldi_stream     (ldi_a_stream),
    .ldi_rd         (ldi_a_rd),
    .ldi_rd_addr    (ldi_a_rd_addr),
    .ldi_rd_data    (ldi_a_rd_data),
    .ldi_active     (ldi_a_active),
    .ldi_wr         (ldi_a_wr),
    .ldi_wr_addr    (ldi_a_wr_addr),
    .ldi_wr_data    (ldi_a_wr_data),
    .ldi_end        (ldi_a_end),
    .ldi_good       (ldi_a_good),
    .frame_sent     (frame_sent_a),
    .frame_drop     (frame_drop_a),
    .tx_data        (tx_data_a),
    .tx_en          (tx_en_a),
    .tx_er          (tx_er_a)
  );

  // Egress of port B, fed by the ingress of port A
  logic        ldi_b_start;
  logic [4:0]  ldi_b_stream;
  logic        ldi_b_rd;
  logic [7:0]  ldi_b_rd_addr;
  logic [31:0] ldi_b_rd_data;
  logic        ldi_b_wr;
  logic [7:0]  ldi_b_wr_addr;
  logic [31:0] ldi_b_wr_data;
  logic        ldi_b_end;
  logic        ldi_b_good;
  logic        ldi_b_active;
  logic        frame_sent_b;
  logic        frame_drop_b;

  egress_port #(
    .RX_STAMP_LAG (RX_STAMP_LAG)
  ) u_egress_b (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fs_valid       (fs_valid_a),
    .fs_sof         (fs_sof_a),
    .fs_eof         (fs_eof_a),
    .fs_nbytes      (fs_nbytes_a),
    .fs_err         (fs_err_a),
    .fs_data        (fs_data_a),
    .gate_open      (gate_open_b),
    .time_left      (time_left_b),
    .time_exact     (time_exact_b),
    .cycle_start    (cycle_start_pulse_b),
    .operational    (operational_b),
    .list_start     (config_done_b),
    .queue_busy     (queue_busy_b),
    .res_ns         (res_ns_b),
    .cut_through_en (cut_through_b),
    .ldi_start      (ldi_b_start),
    .ldi_stream     (ldi_b_stream),
    .ldi_rd         (ldi_b_rd),
    .ldi_rd_addr    (ldi_b_rd_addr),
    .ldi_rd_data    (ldi_b_rd_data),
    .ldi_active     (ldi_b_active),
    .ldi_wr         (ldi_b_wr),
    .ldi_wr_addr    (ldi_b_wr_addr),
    .ldi_wr_data    (ldi_b_wr_data),
    .ldi_end        (ldi_b_end),
    .ldi_good       (ldi_b_good),
    .frame_sent     (frame_sent_b),
    .frame_drop     (frame_drop_b),
    .tx_data        (tx_data_b),
    .tx_en          (tx_en_b),
    .tx_er          (tx_er_b)
  );

  // Host interface and registers
  logic        cross_req;
  logic        cross_write;
  logic [15:2] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic        cross_err;
  logic [31:0] cross_rdata;
  logic        host_en;
  logic        host_we;
  logic        host_image;
  logic [8:0]  host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  logic        ldi_swap_done;
  logic        ldi_swap_pending;

  apb_slave u_apb (
    .pclk          (host_clock),
    .presetn       (host_rst_n),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .core_in_reset (core_in_reset),
    .cross_req     (cross_req),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_err     (cross_err),
    .cross_rdata   (cross_rdata),
    .host_en       (host_en),
    .host_we       (host_we),
    .host_image    (host_image),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_rdata    (host_rdata)
  );

  reg_bank u_regs (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cross_req          (cross_req),
    .cross_write        (cross_write),
    .cross_addr         (cross_addr),
    .cross_wdata        (cross_wdata),
    .cross_ack          (cross_ack),
    .cross_err          (cross_err),
    .cross_rdata        (cross_rdata),
    .cfg_wr             (cfg_wr),
    .cfg_rd             (cfg_rd),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack_ldi        (cfg_ack_ldi),
    .cfg_rdata_ldi      (cfg_rdata_ldi),
    .cfg_ack_time       (cfg_ack_time),
    .cfg_rdata_time     (cfg_rdata_time),
    .cfg_ack_gate_a     (cfg_ack_gate_a),
    .cfg_rdata_gate_a   (cfg_rdata_gate_a),
    .cfg_ack_gate_b     (cfg_ack_gate_b),
    .cfg_rdata_gate_b   (cfg_rdata_gate_b),
    .cfg_ack_stream_a   (cfg_ack_stream_a),
    .cfg_rdata_stream_a (cfg_rdata_stream_a),
    .cfg_ack_stream_b   (cfg_ack_stream_b),
    .cfg_rdata_stream_b (cfg_rdata_stream_b),
    .cycle_start_a      (cycle_start_pulse_a),
    .cycle_start_b      (cycle_start_pulse_b),
    .rx_clk_lost_a      (rx_clk_lost_a),
    .rx_clk_lost_b      (rx_clk_lost_b),
    .ldi_swap_done      (ldi_swap_done),
    .frame_drop_a       (frame_drop_a),
    .frame_drop_b       (frame_drop_b),
    .config_done_a      (config_done_a),
    .config_done_b      (config_done_b),
    .frame_sent_a       (frame_sent_a),
    .frame_sent_b       (frame_sent_b),
    .rx_frame_err_a     (rx_frame_err_a),
    .rx_frame_err_b     (rx_frame_err_b),
    .fs_valid_a         (fs_valid_a),
    .fs_eof_a           (fs_eof_a),
    .fs_err_a           (fs_err_a),
    .fs_valid_b         (fs_valid_b),
    .fs_eof_b           (fs_eof_b),
    .fs_err_b           (fs_err_b),
    .operational_a      (operational_a),
    .operational_b      (operational_b),
    .swap_pending       (ldi_swap_pending),
    .rx_en_a            (rx_en_a),
    .rx_en_b            (rx_en_b),
    .cut_through_a      (cut_through_a),
    .cut_through_b      (cut_through_b),
    .pcp_map            (pcp_map),
    .irq                (irq)
  );

  // Link-device images
  // Unit a is the rewrite unit of egress A, which carries the streams of port B.
  ldi_control #(
    .STREAM_ENTRIES (STREAM_ENTRIES)
  ) u_ldi (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .rst_both_n    (both_rst_n),
    .scan_en       (scan_en),
    .ldi_a_start   (ldi_a_start),
    .ldi_a_stream  (ldi_a_stream),
    .ldi_a_rd      (ldi_a_rd),
    .ldi_a_rd_addr (ldi_a_rd_addr),
    .ldi_a_rd_data (ldi_a_rd_data),
    .ldi_a_wr      (ldi_a_wr),
    .ldi_a_wr_addr (ldi_a_wr_addr),
    .ldi_a_wr_data (ldi_a_wr_data),
    .ldi_a_end     (ldi_a_end),
    .ldi_a_good    (ldi_a_good),
    .ldi_a_active  (ldi_a_active),
    .ldi_b_start   (ldi_b_start),
    .ldi_b_stream  (ldi_b_stream),
    .ldi_b_rd      (ldi_b_rd),
    .ldi_b_rd_addr (ldi_b_rd_addr),
    .ldi_b_rd_data (ldi_b_rd_data),
    .ldi_b_wr      (ldi_b_wr),
    .ldi_b_wr_addr (ldi_b_wr_addr),
    .ldi_b_wr_data (ldi_b_wr_data),
    .ldi_b_end     (ldi_b_end),
    .ldi_b_good    (ldi_b_good),
    .ldi_b_active  (ldi_b_active),
    .cfg_wr        (cfg_wr),
    .cfg_rd        (cfg_rd),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack_ldi),
    .cfg_rdata     (cfg_rdata_ldi),
    .host_clk      (host_clock),
    .host_rst_n    (host_rst_n),
    .host_en       (host_en),
    .host_we       (host_we),
    .host_image    (host_image),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_rdata    (host_rdata),
    .swap_done     (ldi_swap_done),
    .swap_pending  (ldi_swap_pending)
  );

  // Host outputs
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycle_start_a <= 1'b0;
      cycle_start_b <= 1'b0;
    end else begin
      cycle_start_a <= cycle_start_pulse_a;
      cycle_start_b <= cycle_start_pulse_b;
    end
  end

  // Scan chains are stitched in the layout
  assign scan_out = 8'h00;

endmodule
