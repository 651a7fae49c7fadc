// Gate control lists of the bench runs (gates, interval ns)

// workload: cyclic window for queues 6 and 7, then the transient window
localparam longint WORKLOAD_CYCLE_NS = 40_000;
localparam longint WORKLOAD_CYCLIC_NS = 16_000;

function automatic void workload_list(output bit [7:0] gates[$], output longint interval[$]);
  gates = '{8'hC0, 8'h3F};
  interval = '{WORKLOAD_CYCLIC_NS, WORKLOAD_CYCLE_NS - WORKLOAD_CYCLIC_NS};
endfunction

// short entries: queue 1 is open only over three short entries (one under the minimum),
// queue 3 only across the wrap, queue 4 in an exact-fit window for a 64-byte frame and in a
// wider one later in the cycle
localparam int     FIT_BYTES = 64;
localparam longint FIT_WINDOW_NS = 8 * (8 + FIT_BYTES);
localparam int     WRAP_BYTES = 1000;

function automatic void short_list(output bit [7:0] gates[$], output longint interval[$]);
  gates = '{8'h08, 8'h06, 8'h02, 8'h02, 8'h01, 8'h10, 8'h01, 8'h10, 8'h01, 8'h08};
  interval = '{5_000, 64, 10, 600, 1_000, FIT_WINDOW_NS, 3_000, FIT_WINDOW_NS + 80, 1_000, 5_000};
endfunction

localparam longint SHORT_CYCLE_NS = 5_000 + 64 + 64 + 600 + 1_000 + FIT_WINDOW_NS + 3_000 + FIT_WINDOW_NS + 80 + 1_000 + 5_000;

// list used before the change: everything open but queue 4
localparam longint PLAIN_CYCLE_NS = 12_000;

function automatic void plain_list(output bit [7:0] gates[$], output longint interval[$]);
  gates = '{8'hEF, 8'hFF};
  interval = '{6_000, 6_000};
endfunction
