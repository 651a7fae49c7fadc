// Stream tables and outbound image contents of the bench runs

localparam bit [47:0] DA_CYCLIC_A     = 48'h01_00_5E_10_00_01;
localparam bit [47:0] DA_EXCHANGE_A   = 48'h01_00_5E_10_00_02;
localparam bit [47:0] DA_CYCLIC_B     = 48'h01_00_5E_20_00_01;
localparam bit [47:0] DA_EXCHANGE_B   = 48'h01_00_5E_20_00_02;
localparam bit [47:0] DA_LIMITED      = 48'h01_00_5E_30_00_01;
localparam bit [47:0] DA_TRANSIENT    = 48'h00_1B_19_00_00_42;
localparam bit [47:0] DA_TSYNC        = 48'h01_1B_19_00_00_00;
localparam bit [47:0] DA_LONG         = 48'h01_00_5E_40_00_01;
localparam bit [47:0] DA_FIT          = 48'h01_00_5E_50_00_01;
localparam bit [47:0] DA_PROBE        = 48'h01_00_5E_60_00_01;
localparam int        VID_EXCHANGE    = 12'd5;

function automatic stream_entry_t make_stream(bit [47:0] da, bit [11:0] vid, int queue, bit cyclic,
                                              int max_len, bit exchange = 0, int slot_offset = 0,
                                              int slot_length = 0, int in_base = 0, int out_base = 0);
  stream_entry_t s;
  s.valid = 1;
  s.da = da;
  s.vid = vid;
  s.queue = 3'(queue);
  s.cyclic = cyclic;
  s.exchange = exchange;
  s.max_len = max_len;
  s.slot_offset = slot_offset;
  s.slot_length = slot_length;
  s.in_base = in_base;
  s.out_base = out_base;
  return s;
endfunction

// cyclic traffic in queues 6 and 7, one exchange stream a port, one length-limited transient stream
function automatic void load_streams(tsn_config cfg);
  cfg.clear_streams();

  // A to B
  cfg.stream[0][0] = make_stream(DA_CYCLIC_A, 0, 7, 1, 128);
  cfg.stream[0][1] = make_stream(DA_EXCHANGE_A, VID_EXCHANGE, 6, 1, 256, 1, 5, 4, 8'h10, 8'h10);
  cfg.stream[0][2] = make_stream(DA_LIMITED, 0, 2, 0, 100);
  cfg.stream[0][3] = make_stream(DA_LONG, 0, 5, 1, 1522);

  // B to A
  cfg.stream[1][0] = make_stream(DA_CYCLIC_B, 0, 7, 1, 128);
  cfg.stream[1][1] = make_stream(DA_EXCHANGE_B, VID_EXCHANGE, 6, 1, 256, 1, 6, 3, 8'h40, 8'h40);
  cfg.stream[1][2] = make_stream(DA_LIMITED, 0, 2, 0, 100);
  cfg.stream[1][3] = make_stream(DA_LONG, 0, 5, 1, 1522);
endfunction

// B to A, queue 5, for the cut-through fit against a closing gate
localparam int FIT_STREAM = 4;

function automatic void load_fit_stream(tsn_config cfg, int max_len);
  cfg.stream[1][FIT_STREAM] = make_stream(DA_FIT, 0, 5, 1, max_len);
endfunction

// both ports, a cyclic stream whose queue each check sets
localparam int PROBE_STREAM = 4;

// a shadowed entry: the lower index must win the lookup
function automatic void load_shadow_streams(tsn_config cfg);
  cfg.stream[0][5] = make_stream(DA_TRANSIENT, 12'd9, 4, 0, 1522);
  cfg.stream[0][6] = make_stream(DA_TRANSIENT, 12'd9, 1, 0, 1522);
  cfg.stream[1][4] = make_stream(DA_TRANSIENT, 12'd9, 3, 0, 1522);
  cfg.stream[1][4].valid = 0;
  cfg.stream[1][7] = make_stream(DA_TRANSIENT, 12'd9, 5, 0, 1522);
endfunction

// outbound image word for a bank, distinct in every word and bank
function automatic bit [31:0] out_image_word(int bank, int word, int version);
  return {8'hA0 + 8'(bank), 8'(version), 16'(word)};
endfunction
