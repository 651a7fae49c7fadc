// Gate control lists of the bench runs (gates, interval ns)

// a stored frame needs a window of 8 + length + 9 byte times, a cut-through one 8 + max_len + 2 left
localparam int STORED_LEAD_BYTES = 9;

function automatic longint stored_need_ns(int length);
  return 8 * (8 + length + STORED_LEAD_BYTES);
endfunction

function automatic longint cut_need_ns(int max_len);
  return 8 * (8 + max_len);
endfunction

// start of entry i within the cycle, intervals under 64 ns counting as 64
function automatic longint entry_start_ns(longint interval[$], int index);
  longint start;
  start = 0;
  for (int i = 0; i < index; i++)
    start += interval[i] < 64 ? 64 : interval[i];
  return start;
endfunction

function automatic longint list_sum_ns(longint interval[$]);
  return entry_start_ns(interval, interval.size());
endfunction

// workload: cyclic window for queues 6 and 7, then the transient window
localparam longint WORKLOAD_CYCLE_NS = 40_000;
localparam longint WORKLOAD_CYCLIC_NS = 16_000;

function automatic void workload_list(output bit [7:0] gates[$], output longint interval[$]);
  gates = '{8'hC0, 8'h3F};
  interval = '{WORKLOAD_CYCLIC_NS, WORKLOAD_CYCLE_NS - WORKLOAD_CYCLIC_NS};
endfunction

// short entries: queue 1 is open only over three short entries (one under the minimum),
// queue 3 only across the wrap, queue 4 in a window that a stored 64-byte frame fills exactly
// (entry 5) and in a wider one later in the cycle (entry 7)
localparam int     FIT_BYTES = 64;
localparam longint FIT_WINDOW_NS = 8 * (8 + FIT_BYTES + STORED_LEAD_BYTES);
localparam int     WRAP_BYTES = 1000;
localparam int     SHORT_Q1_ENTRY = 1;
localparam int     SHORT_FIT_ENTRY = 5;
localparam int     SHORT_WIDE_ENTRY = 7;
localparam int     SHORT_WRAP_ENTRY = 9;

function automatic void short_list(output bit [7:0] gates[$], output longint interval[$]);
  gates = '{8'h08, 8'h06, 8'h02, 8'h02, 8'h01, 8'h10, 8'h01, 8'h10, 8'h01, 8'h08};
  interval = '{5_000, 64, 10, 600, 1_000, FIT_WINDOW_NS, 3_000, FIT_WINDOW_NS + 80, 1_000, 5_000};
endfunction

localparam longint SHORT_CYCLE_NS = 5_000 + 64 + 64 + 600 + 1_000 + FIT_WINDOW_NS + 3_000 + FIT_WINDOW_NS + 80
                                    + 1_000 + 5_000;

// every queue in turn: after 6 us closed, a window that a stored 64-byte frame fills exactly, then
// after all eight a window one byte time wider, each followed by 200 ns closed
function automatic void fit_list(output bit [7:0] gates[$], output longint interval[$]);
  gates = '{8'h00};
  interval = '{6_000};
  for (int wide = 0; wide < 2; wide++)
    for (int q = 0; q < 8; q++) begin
      gates.push_back(8'(1 << q));
      interval.push_back(FIT_WINDOW_NS + 80 * wide);
      gates.push_back(8'h00);
      interval.push_back(200);
    end
endfunction

function automatic int fit_entry(int queue, int wide);
  return 1 + 16 * wide + 2 * queue;
endfunction

// list used before the change: everything open but queue 4
localparam longint PLAIN_CYCLE_NS = 12_000;

function automatic void plain_list(output bit [7:0] gates[$], output longint interval[$]);
  gates = '{8'hEF, 8'hFF};
  interval = '{6_000, 6_000};
endfunction

// cyclic bursts around the opening of queues 6 and 7
function automatic void edge_list(output bit [7:0] gates[$], output longint interval[$]);
  gates = '{8'hC0, 8'h3F};
  interval = '{4_000, 4_000};
endfunction

// queue 0 open in every entry while the others change every 5 us, so its gate never closes
localparam longint ALWAYS_CYCLE_NS = 20_000;

function automatic void always_open_list(output bit [7:0] gates[$], output longint interval[$]);
  gates = '{8'h81, 8'h41, 8'h21, 8'h11};
  interval = '{5_000, 5_000, 5_000, 5_000};
endfunction

// entry 0 is longer than the cycle, so entry 1 never runs and queue 0 never closes
localparam longint OVERLONG_CYCLE_NS = 2_000;
localparam longint LOOKAHEAD_CYCLE_NS = 10_000;

function automatic void overlong_list(output bit [7:0] gates[$], output longint interval[$],
                                      input longint cycle_ns);
  gates = '{8'h01, 8'h00};
  interval = '{cycle_ns + 1_000, 1_000};
endfunction

// queue 0 open for 10 us and one more entry of 64 ns, then closed
localparam longint CLOSING_CYCLE_NS = 20_000;
localparam longint CLOSING_OPEN_NS = 10_000 + 64;

function automatic void closing_list(output bit [7:0] gates[$], output longint interval[$]);
  gates = '{8'h01, 8'h03, 8'h02};
  interval = '{10_000, 64, 10_000 - 64};
endfunction

// egress B in the errors run: queue 0 closes for 4 us at the end of each cycle
localparam longint TRANSIENT_CYCLE_NS = 24_000;
localparam longint TRANSIENT_OPEN_NS = 20_000;

function automatic void transient_list(output bit [7:0] gates[$], output longint interval[$]);
  gates = '{8'hFF, 8'hFE};
  interval = '{TRANSIENT_OPEN_NS, TRANSIENT_CYCLE_NS - TRANSIENT_OPEN_NS};
endfunction

// time steps against a 1 ms cycle
localparam longint MILLI_CYCLE_NS = 1_000_000;
localparam bit [7:0] MILLI_IDLE_GATES = 8'h5A;

function automatic void milli_list(output bit [7:0] gates[$], output longint interval[$]);
  gates = '{8'hC0, 8'h3F};
  interval = '{100_000, 900_000};
endfunction

// cut-through fit on egress A: queue 5 opens for 100 byte times every 2 us
localparam longint CUT_FIT_CYCLE_NS = 2_000;
localparam longint CUT_FIT_OPEN_NS = 800;
localparam int     CUT_FIT_MAX_LEN = 64;

function automatic void cut_fit_list(output bit [7:0] gates[$], output longint interval[$]);
  gates = '{8'h20, 8'h00};
  interval = '{CUT_FIT_OPEN_NS, CUT_FIT_CYCLE_NS - CUT_FIT_OPEN_NS};
endfunction
