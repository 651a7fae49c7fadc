// Reference model of the bridge: classification, rewrite, drops and the egress scoreboard
package tsn_model_pkg;

  import tsn_frame_pkg::*;

  localparam int PORTS = 2;
  localparam int MAX_STREAMS = 32;

  typedef struct {
    bit        valid;
    bit [47:0] da;
    bit [11:0] vid;
    bit [2:0]  queue;
    bit        cyclic;
    bit        exchange;
    int        max_len;
    int        slot_offset;
    int        slot_length;
    int        in_base;
    int        out_base;
  } stream_entry_t;

  typedef struct {
    bit       hit;
    int       index;
    bit [2:0] queue;
    bit       cyclic;
    bit       exchange;
    bit       tsync;
    bit       has_tag;
    int       max_len;
    int       slot_offset;
    int       slot_length;
    int       in_base;
    int       out_base;
  } class_result_t;

  typedef enum {PATH_CUT, PATH_STORE, PATH_ANY} path_t;
  typedef enum {FATE_FORWARD, FATE_DROP, FATE_EITHER} fate_t;

  // stream entry as its four register words
  function automatic bit [31:0] stream_word(stream_entry_t entry, int word);
    case (word)
      0: return entry.da[31:0];
      1: return {entry.valid, 3'd0, entry.vid, entry.da[47:32]};
      2: return {5'd0, 11'(entry.max_len), 11'd0, entry.exchange, entry.cyclic, entry.queue};
      default: return {4'd0, 8'(entry.out_base), 8'(entry.in_base), 6'(entry.slot_length), 6'(entry.slot_offset)};
    endcase
  endfunction

  // configuration that decides what leaves the other port
  class tsn_config;
    stream_entry_t stream[PORTS][MAX_STREAMS];
    bit [23:0] pcp_map = 24'hFAC688;
    bit        rx_en[PORTS];
    bit        cut_through[PORTS];
    bit        exchange_en;
    int        stream_entries = 8;

    function void clear_streams();
      stream_entry_t blank;
      blank = '{default: 0};
      for (int p = 0; p < PORTS; p++)
        for (int e = 0; e < MAX_STREAMS; e++)
          stream[p][e] = blank;
    endfunction

    function new();
      clear_streams();
    endfunction

    function class_result_t classify(int port, tsn_frame f);
      class_result_t result;
      bit [11:0] vid;
      bit [2:0] pcp;
      result = '{default: 0};
      result.has_tag = f.has_tag();
      result.tsync = f.tsync();
      vid = 0;
      pcp = 0;
      if (result.has_tag) begin
        pcp = f.data[14][7:5];
        vid = {f.data[14][3:0], f.data[15]};
      end
      result.queue = pcp_map[3*pcp +: 3];
      result.max_len = NORMAL_MAX;
      for (int e = 0; e < stream_entries; e++) begin
        stream_entry_t s;
        s = stream[port][e];
        if (s.valid && s.da == f.da() && s.vid == vid) begin
          result.hit = 1;
          result.index = e;
          result.queue = s.queue;
          result.cyclic = s.cyclic;
          result.exchange = s.exchange;
          result.max_len = s.max_len;
          result.slot_offset = s.slot_offset;
          result.slot_length = s.slot_length;
          result.in_base = s.in_base;
          result.out_base = s.out_base;
          break;
        end
      end
      return result;
    endfunction
  endclass

  // what must leave the egress for one received frame
  class tsn_expect;
    tsn_frame      frame;
    class_result_t cls;
    int            egress;
    fate_t         fate;
    bit            bad;
    bit            need_er;
    bit            need_er_last;
    int            cut_at = -1;
    bit            may_truncate;
    bit            exchange;
    bit            latency_figure;
    bit            seen;
    bit            dropped;
    bit            forgiven;
    bit            discarded;
    realtime       t_tx;
    longint        cycle_tx;
    int            out_length;
    real           residence_error;
  endclass

  // outbound image, banks and swaps as the host sets them
  class tsn_ldi_model;
    bit [31:0] out_image[512];
    bit        out_bank[PORTS][MAX_STREAMS];

    // per stream, the slots of the frames received good, oldest first
    bit [31:0] good_slots[PORTS][MAX_STREAMS][$][$];
    bit [31:0] bad_slots[PORTS][MAX_STREAMS][$][$];

    // swap in progress: either bank may be read by a frame that starts inside it
    bit        swap_open;
    realtime   swap_request_time;
    realtime   swap_done_time;
    bit        swap_mask[PORTS][MAX_STREAMS];

    function new();
      for (int w = 0; w < 512; w++)
        out_image[w] = 0;
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < MAX_STREAMS; s++) begin
          out_bank[p][s] = 0;
          swap_mask[p][s] = 0;
        end
    endfunction

    function void swap_requested(realtime now, bit [31:0] mask_a, bit [31:0] mask_b);
      swap_open = 1;
      swap_request_time = now;
      swap_done_time = 0;
      for (int s = 0; s < MAX_STREAMS; s++) begin
        swap_mask[0][s] = mask_a[s];
        swap_mask[1][s] = mask_b[s];
      end
    endfunction

    // the done flag is seen later than the swap happens, so the window stays open until then
    function void swap_finished(realtime now);
      for (int p = 0; p < PORTS; p++)
        for (int s = 0; s < MAX_STREAMS; s++)
          if (swap_mask[p][s])
            out_bank[p][s] = !out_bank[p][s];
      swap_open = 0;
      swap_done_time = now;
    endfunction

    // banks that a frame starting at t_start may read
    function void banks_for(int port, int stream, realtime t_start, output bit allow_zero, output bit allow_one);
      bit current;
      bit previous;
      current = out_bank[port][stream];
      allow_zero = (current == 0);
      allow_one = (current == 1);
      if (swap_open && swap_mask[port][stream] && t_start >= swap_request_time) begin
        allow_zero = 1;
        allow_one = 1;
      end
      if (!swap_open && swap_done_time > 0 && t_start <= swap_done_time && swap_mask[port][stream]) begin
        previous = !current;
        if (previous)
          allow_one = 1;
        else
          allow_zero = 1;
      end
    endfunction

    function void record_inbound(int port, int stream, bit [31:0] words[$], bit good);
      if (good)
        good_slots[port][stream].push_back(words);
      else
        bad_slots[port][stream].push_back(words);
    endfunction

    // front bank contents must be exactly the slot of one good frame of the stream
    function int match_good(int port, int stream, bit [31:0] words[$]);
      for (int i = good_slots[port][stream].size() - 1; i >= 0; i--)
        if (good_slots[port][stream][i] == words)
          return i;
      return -1;
    endfunction

    function int good_count(int port, int stream);
      return good_slots[port][stream].size();
    endfunction
  endclass

  // gate list of one egress as configured, timed from the observed cycle_start pin
  class tsn_gate_model;
    bit [7:0] gates[$];
    longint   interval[$];
    longint   cycle_ns;
    bit [7:0] idle_gates = 8'hFF;
    bit       running;
    longint   last_start = -1;
    int       tolerance = 4;

    function void set_list(bit [7:0] entry_gates[$], longint entry_interval[$], longint cycle);
      gates = entry_gates;
      interval = {};
      foreach (entry_interval[i])
        interval.push_back(entry_interval[i] < 64 ? 64 : entry_interval[i]);
      cycle_ns = cycle;
    endfunction

    // gate state at a core cycle, assuming 8 ns of time per cycle since the last cycle start
    function bit [7:0] state_at(longint cycle);
      longint offset;
      longint boundary;
      if (!running || last_start < 0 || cycle < last_start)
        return idle_gates;
      offset = ((cycle - last_start) * 8) % cycle_ns;
      boundary = 0;
      foreach (gates[i]) begin
        boundary += interval[i];
        if (offset < boundary || i == gates.size() - 1)
          return gates[i];
      end
      return idle_gates;
    endfunction

    // Longest window of a queue in ns, the entries cut at the cycle end and the last one stretched
    // to it, with windows joined across entries and across the cycle end. -1 if the gate never
    // opens, and a day if it never closes.
    function longint longest_window(int queue);
      longint length[$];
      longint start;
      longint run;
      longint best;
      bit     closed;
      start = 0;
      foreach (gates[i]) begin
        longint stop;
        stop = (i == gates.size() - 1) ? cycle_ns : start + interval[i];
        if (stop > cycle_ns)
          stop = cycle_ns;
        length.push_back(stop > start ? stop - start : 0);
        if (stop > start)
          start = stop;
      end
      closed = 0;
      foreach (gates[i])
        if (length[i] > 0 && !gates[i][queue])
          closed = 1;
      if (!closed)
        return 64'd86_400_000_000_000;
      run = 0;
      best = -1;
      for (int pass = 0; pass < 2; pass++)
        foreach (gates[i]) begin
          if (length[i] == 0)
            continue;
          if (gates[i][queue]) begin
            run += length[i];
            if (run > best)
              best = run;
          end else
            run = 0;
        end
      return best;
    endfunction

    // A stored frame that no window of its open gate holds is dropped after one cycle of the list.
    // The window must hold 8 + length + 9 byte times.
    function bit never_fits(int queue, int length);
      longint window;
      if (!running)
        return 0;
      window = longest_window(queue);
      return window >= 0 && window < 8 * (8 + longint'(length) + 9);
    endfunction

    // An entry shorter than the largest time increment (12.8 ns) may begin and end between two
    // clock edges and then never reaches the pins. A queue open only in such entries may see no
    // window at all.
    function bit may_stay_closed(int queue);
      longint start;
      start = 0;
      foreach (gates[i]) begin
        longint stop;
        stop = (i == gates.size() - 1) ? cycle_ns : start + interval[i];
        if (stop > cycle_ns)
          stop = cycle_ns;
        if (gates[i][queue] && stop - start >= 13)
          return 0;
        if (stop > start)
          start = stop;
      end
      return 1;
    endfunction

    // a frame must lie within an open window of its queue, give or take the pipeline delays
    function bit frame_allowed(int queue, longint first, longint last);
      if (!running || last_start < 0 || first - tolerance < last_start)
        return 1;
      for (longint c = first + tolerance; c <= last - tolerance; c++)
        if (!state_at(c)[queue])
          return 0;
      return 1;
    endfunction
  endclass

  // order of frames per egress and queue, and the byte checks
  class tsn_scoreboard;
    tsn_config     configuration;
    tsn_ldi_model  ldi;
    tsn_gate_model gates[PORTS];
    tsn_expect     pending[PORTS][8][$];
    tsn_expect     by_id[int unsigned];
    int            errors;
    int            forwarded[PORTS];
    int            dropped[PORTS];
    int            sent_frames[PORTS];
    int            rx_errors[PORTS];
    int            must_send[PORTS];
    real           core_period = 8.0;
    real           latency_max = -1.0;
    real           latency_min = 1.0e9;
    int            latency_count;
    real           latency_max_to[PORTS] = '{-1.0, -1.0};
    real           latency_min_to[PORTS] = '{1.0e9, 1.0e9};
    int            latency_count_to[PORTS];
    int            max_report = 12;
    string         name = "scoreboard";
    string         first_error;
    realtime       first_error_time;

    function new(tsn_config configuration, tsn_ldi_model ldi);
      this.configuration = configuration;
      this.ldi = ldi;
    endfunction

    function void fail(string text);
      errors++;
      if (errors == 1) begin
        first_error = text;
        first_error_time = $realtime;
      end
      if (errors <= max_report)
        $display("BENCH ERROR %0t %s", $realtime, text);
    endfunction

    // predict the egress of one frame; path says whether the egress cuts it through
    function tsn_expect predict(tsn_frame f, path_t path, bit latency_figure = 0);
      tsn_expect e;
      bit err;
      bit runt;
      bit over;
      int n;
      e = new();
      e.frame = f;
      e.cls = configuration.classify(f.ingress, f);
      e.egress = 1 - f.ingress;
      e.latency_figure = latency_figure;
      n = f.data.size();
      err = f.has_error();
      runt = n < MIN_FRAME;
      over = n > e.cls.max_len;
      e.exchange = e.cls.exchange && configuration.exchange_en && e.cls.slot_length > 0;
      if (err)
        rx_errors[f.ingress]++;

      if (!configuration.rx_en[f.ingress]) begin
        e.fate = FATE_DROP;
        e.discarded = 1;
      end else if (path == PATH_STORE || !e.cls.cyclic || !configuration.cut_through[e.egress]) begin
        e.fate = (err || runt || over) ? FATE_DROP : FATE_FORWARD;
        if (gates[e.egress] != null && gates[e.egress].never_fits(e.cls.queue, n))
          e.fate = (e.fate == FATE_FORWARD && gates[e.egress].may_stay_closed(e.cls.queue)) ? FATE_EITHER : FATE_DROP;
      end else begin
        e.bad = err || runt || over;
        e.fate = (path == PATH_CUT || !e.bad) ? FATE_FORWARD : FATE_EITHER;

        // a bad frame that cuts through carries tx_er with its last byte; one that may have been
        // stored and read out early only needs the inverted FCS
        if (path == PATH_CUT) begin
          e.need_er = e.bad;
          e.need_er_last = err;
        end
        e.may_truncate = f.stop_clock_at >= 0;
        if (over)
          e.cut_at = e.cls.max_len;
      end

      by_id[f.id] = e;
      pending[e.egress][e.cls.queue].push_back(e);
      if (e.fate == FATE_FORWARD)
        must_send[e.egress]++;
      return e;
    endfunction

    function void check_bytes(tsn_expect e, byte unsigned out[$], bit er_seen, bit er_last, realtime t_start);
      tsn_frame f;
      int n_out;
      int n_in;
      int body;
      int slot_first;
      int slot_end;
      int corr_at;
      bit [31:0] fcs_expected;
      bit [31:0] fcs_seen;
      string where;
      f = e.frame;
      n_out = out.size();
      n_in = f.data.size();
      body = n_out - 4;
      where = $sformatf("egress %s id %0d", e.egress ? "B" : "A", f.id);

      // length
      if (e.cut_at >= 0) begin
        if (n_out < e.cut_at || n_out > e.cut_at + 4)
          fail($sformatf("%s: oversize frame cut to %0d bytes, max_len %0d", where, n_out, e.cut_at));
      end else if (e.may_truncate) begin
        if (n_out > n_in)
          fail($sformatf("%s: %0d bytes out of a %0d-byte frame cut by the watchdog", where, n_out, n_in));
      end else if (n_out != n_in) begin
        fail($sformatf("%s: %0d bytes sent, %0d expected", where, n_out, n_in));
        return;
      end
      if (body < 12)
        return;

      // plain bytes
      slot_first = e.exchange ? 4 * e.cls.slot_offset : n_in;
      slot_end = e.exchange ? 4 * (e.cls.slot_offset + e.cls.slot_length) : n_in;
      corr_at = e.cls.tsync ? f.correction_at() : n_in;
      for (int i = 0; i < body && i < n_in - 4; i++) begin
        if (i >= slot_first && i < slot_end)
          continue;
        if (i >= corr_at && i < corr_at + 8)
          continue;
        if (out[i] != f.data[i]) begin
          fail($sformatf("%s: byte %0d is %02h, expected %02h", where, i, out[i], f.data[i]));
          return;
        end
      end

      // slot exchange
      if (e.exchange && slot_end <= body) begin
        bit allow [2];
        bit [31:0] inbound[$];
        bit match_bank[2];
        int stream;
        stream = e.cls.index;
        ldi.banks_for(f.ingress, stream, t_start, allow[0], allow[1]);
        for (int b = 0; b < 2; b++) begin
          match_bank[b] = allow[b];
          for (int w = 0; w < e.cls.slot_length; w++) begin
            bit [31:0] word_out;
            int at;
            at = slot_first + 4 * w;
            word_out = {out[at+3], out[at+2], out[at+1], out[at]};
            if (word_out != ldi.out_image[256 * b + ((e.cls.out_base + w) & 255)])
              match_bank[b] = 0;
          end
        end
        if (!match_bank[0] && !match_bank[1])
          fail($sformatf("%s: slot words match no allowed outbound bank (bank bit %0d, stream %0d)",
                         where, ldi.out_bank[f.ingress][stream], stream));
        for (int w = 0; w < e.cls.slot_length; w++) begin
          int at;
          at = slot_first + 4 * w;
          inbound.push_back({f.data[at+3], f.data[at+2], f.data[at+1], f.data[at]});
        end
        ldi.record_inbound(f.ingress, stream, inbound, !f.has_error());
      end

      // correction field of time-sync frames
      if (e.cls.tsync && corr_at + 8 <= body) begin
        bit [63:0] corr_in;
        bit [63:0] corr_out;
        bit [63:0] added;
        real residence;
        longint residence_ns;
        for (int i = 0; i < 8; i++) begin
          corr_in = {corr_in[55:0], f.data[corr_at + i]};
          corr_out = {corr_out[55:0], out[corr_at + i]};
        end
        added = corr_out - corr_in;

        // SFD to SFD, the tx byte from the edge that launches it, half a cycle before the monitor
        residence = t_start + (PREAMBLE_BYTES - 1) * core_period - core_period / 2.0 - f.t_sfd;
        residence_ns = longint'($signed(added) >>> 16);
        e.residence_error = residence_ns - residence;
        if (added[15:0] != 0 || residence_ns < residence - 8.0 || residence_ns > residence + 8.0)
          fail($sformatf("%s: correction grew by %0d ns (low bits %04h), residence at the pins %0.1f ns",
                         where, residence_ns, added[15:0], residence));
      end

      // FCS and tx_er
      fcs_expected = crc32(out, body);
      fcs_seen = {out[body+3], out[body+2], out[body+1], out[body]};
      if (e.bad)
        fcs_expected = ~fcs_expected;
      if (fcs_seen != fcs_expected)
        fail($sformatf("%s: FCS %08h, expected %08h%s", where, fcs_seen, fcs_expected,
                       e.bad ? " (inverted)" : ""));
      if (e.need_er && !er_seen)
        fail($sformatf("%s: tx_er missing", where));
      else if (e.need_er_last && !er_last)
        fail($sformatf("%s: tx_er not asserted with the last byte", where));
      if (!e.bad && er_seen)
        fail($sformatf("%s: tx_er on a good frame", where));
    endfunction

    // a frame seen at a transmit port
    function tsn_expect observe(int port, byte unsigned out[$], bit er_seen, bit er_last, realtime t_start,
                                longint cycle_start);
      tsn_expect e;
      int unsigned id;
      int queue;
      sent_frames[port]++;
      if (out.size() < 12) begin
        fail($sformatf("egress %s: %0d-byte frame without an id", port ? "B" : "A", out.size()));
        return null;
      end
      id = id_of(out);
      if (!by_id.exists(id)) begin
        fail($sformatf("egress %s: unknown frame id %0d", port ? "B" : "A", id));
        return null;
      end
      e = by_id[id];
      if (e.forgiven) begin
        e.seen = 1;
        return e;
      end
      if (e.egress != port) begin
        fail($sformatf("frame %0d left on port %s, its own ingress side", id, port ? "B" : "A"));
        return null;
      end
      if (e.seen) begin
        fail($sformatf("frame %0d sent twice on egress %s", id, port ? "B" : "A"));
        return null;
      end
      if (e.fate == FATE_DROP)
        fail($sformatf("egress %s: frame %0d should have been dropped", port ? "B" : "A", id));

      // order within the queue
      queue = e.cls.queue;
      while (pending[port][queue].size() > 0 && pending[port][queue][0] != e) begin
        tsn_expect ahead;
        ahead = pending[port][queue].pop_front();
        if (ahead.fate == FATE_FORWARD) begin
          fail($sformatf("egress %s queue %0d: frame %0d sent before frame %0d", port ? "B" : "A",
                         queue, id, ahead.frame.id));
          must_send[port]--;
        end
        ahead.dropped = 1;
        dropped[port]++;
      end
      if (pending[port][queue].size() > 0)
        void'(pending[port][queue].pop_front());

      e.seen = 1;
      if (e.fate == FATE_FORWARD)
        must_send[port]--;
      e.t_tx = t_start;
      e.cycle_tx = cycle_start;
      e.out_length = out.size();
      forwarded[port]++;
      check_bytes(e, out, er_seen, er_last, t_start);

      if (e.latency_figure) begin
        real latency;
        latency = (t_start - e.frame.t_rx) / core_period;
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        latency_count_to[port]++;
        if (latency > latency_max_to[port])
          latency_max_to[port] = latency;
        if (latency < latency_min_to[port])
          latency_min_to[port] = latency;
      end
      return e;
    endfunction

    // every frame that had to leave has left; the rest counts as dropped
    function void final_check(bit quiet = 0);
      for (int p = 0; p < PORTS; p++)
        for (int q = 0; q < 8; q++)
          while (pending[p][q].size() > 0) begin
            tsn_expect e;
            e = pending[p][q].pop_front();
            if (e.fate == FATE_FORWARD)
              fail($sformatf("egress %s queue %0d: frame %0d never sent", p ? "B" : "A", q, e.frame.id));
            else begin
              e.dropped = 1;
              dropped[p]++;
            end
          end
    endfunction

    // frames still expected on an egress
    function int outstanding(int port);
      return must_send[port];
    endfunction

    // frames whose fate a reset decided are no longer checked
    function void forgive_all();
      foreach (by_id[id])
        if (!by_id[id].seen)
          by_id[id].forgiven = 1;
      for (int p = 0; p < PORTS; p++) begin
        must_send[p] = 0;
        for (int q = 0; q < 8; q++)
          pending[p][q] = {};
      end
    endfunction

    // frames that an egress has not sent and did not have to send
    function int drop_count(int port);
      int count;
      count = 0;
      foreach (by_id[id])
        if (by_id[id].egress == port && !by_id[id].seen && !by_id[id].forgiven && !by_id[id].discarded &&
            by_id[id].fate != FATE_FORWARD)
          count++;
      return count;
    endfunction
  endclass

endpackage
