  // repaired faults: cases 1 3 12 16 19 20 25 (tasks repair_case_N, called by run_repairs)

  task automatic repair_case_1();
    tsn_expect sent[$];
    cfg.stream[0][0] = make_stream(48'h00AD_0000_0000, 12'd9, 3, 0, 2047);
    cfg.stream[1][0] = make_stream(48'h00AE_0000_0000, 12'd9, 3, 1, 2037);
    cfg.stream[1][1] = make_stream(48'h00AF_0000_0000, 12'd9, 4, 1, 2047);
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    cfg.cut_through[0] = 1;
    cfg.cut_through[1] = 1;
    write_stream(0, 0);
    write_stream(1, 0);
    write_stream(1, 1);
    write_ctrl();

    // streams whose max_len is near the 11-bit limit
    sent.push_back(send(new_frame(0, 48'h00AD_0000_0000, 1, 0, 12'd9, 500), PATH_STORE));
    sent.push_back(send(new_frame(1, 48'h00AE_0000_0000, 1, 0, 12'd9, 500)));
    drain(20);

    // frames of 2047 bytes, stored whole, cut through and read while still arriving
    sent.push_back(send(new_frame(0, 48'h00AD_0000_0000, 1, 0, 12'd9, 2047), PATH_STORE));
    sent.push_back(send(new_frame(1, 48'h00AF_0000_0000, 1, 0, 12'd9, 2047), PATH_CUT));
    sent.push_back(send(new_frame(1, 48'h00AF_0000_0000, 1, 0, 12'd9, 2047), PATH_STORE));
    drain(60);

    foreach (sent[i])
      if (!sent[i].seen)
        bench_error($sformatf("frame %0d of %0d bytes (max_len %0d) never left egress %s", sent[i].frame.id,
                              sent[i].frame.data.size(), sent[i].cls.max_len, sent[i].egress ? "B" : "A"));
    reg_expect(REG_DROPS, 0, '1, "(DROPS_A)");
    reg_expect(REG_DROPS + 16'h4, 0, '1, "(DROPS_B)");
  endtask

  task automatic repair_case_3();
    bit [7:0] gates[$];
    longint interval[$];
    longint unsigned now;
    longint cycle;
    tsn_expect held;
    tsn_expect sent[$];
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();

    // queue 0 gets 400 byte times a cycle, queue 5 the rest
    gates = '{8'h01, 8'hFE};
    interval = '{3200, 16000};
    read_time(now);
    load_gate_list(1, gates, interval, 19200, now + 3000);
    wait_config_done(1);
    start_gate_model(1, gates, interval, 19200);
    gate_checks = 1;

    // a 600-byte frame that no window holds, with frames of queues 0 and 5 behind it
    held = send(new_frame(0, DA_TRANSIENT, 1, 0, 12'd7, 600));
    for (int i = 0; i < 8; i++)
      sent.push_back(send(new_frame(0, DA_TRANSIENT, 1, 0, 12'd7, 64)));
    for (int i = 0; i < 4; i++) begin
      tsn_frame f;
      f = new_frame(0, DA_TRANSIENT, 1, 5, 12'd7, 200);
      f.gap = 300;
      sent.push_back(send(f));
    end
    drain(120);
    gate_checks = 0;

    if (held.fate != FATE_DROP)
      bench_error("the model does not drop the 600-byte frame of queue 0");
    if (held.seen)
      bench_error($sformatf("frame %0d of 600 bytes left egress B in a 400-byte-time window", held.frame.id));
    foreach (sent[i])
      if (!sent[i].seen)
        bench_error($sformatf("frame %0d of queue %0d never left egress B behind the 600-byte frame",
                              sent[i].frame.id, sent[i].cls.queue));
    reg_expect(REG_DROPS + 16'h4, 1, '1, "(DROPS_B)");
    expect_irq_status(IRQ_DROP + 1, 1, "DROP_B");
    gate_model[1].running = 0;
    set_idle_gates(1, 8'hFF);

    // egress A, a frame of the purged queue linked as the purge falls due
    gates = '{8'h01, 8'hFE};
    interval = '{1000, 1000};
    read_time(now);
    load_gate_list(0, gates, interval, 2000, now + 3000);
    wait_config_done(0);
    start_gate_model(0, gates, interval, 2000);
    gate_checks = 1;
    sent = {};
    held = send(new_frame(1, DA_TRANSIENT, 1, 0, 12'd7, 200));
    wait_rx_idle(1);
    wait_cycle_start(0, cycle);

    // The 64-byte frame ends 88 ns before the next cycle start, where the 200-byte head falls due
    // for the purge. Its link to that head is then being written, and the purge must wait for it.
    wait_ns(2000 - 8 * 72 - 88);
    sent.push_back(send(new_frame(1, DA_TRANSIENT, 1, 0, 12'd7, 64)));
    for (int i = 0; i < 2; i++)
      sent.push_back(send(new_frame(1, DA_TRANSIENT, 1, 5, 12'd7, 100)));
    drain(40);
    gate_checks = 0;

    if (held.fate != FATE_DROP)
      bench_error("the model does not drop the 200-byte frame of queue 0");
    if (held.seen)
      bench_error($sformatf("frame %0d of 200 bytes left egress A in a 125-byte-time window", held.frame.id));
    foreach (sent[i])
      if (!sent[i].seen)
        bench_error($sformatf("frame %0d of queue %0d never left egress A, linked as the purge fell due",
                              sent[i].frame.id, sent[i].cls.queue));
    reg_expect(REG_DROPS, 1, '1, "(DROPS_A)");
    gate_model[0].running = 0;
    set_idle_gates(0, 8'hFF);
  endtask

  task automatic repair_case_12();
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();
    tx_capture_order = 1;

    // The last queue-6 frame is linked behind the waiting one while tx_a picks the frame after the
    // 1000-byte one. The delays step across that pick one cycle at a time.
    for (int delay = 839; delay < 845; delay++) begin
      string queues;
      tx_order[0] = {};
      void'(send(new_frame(1, DA_TRANSIENT, 1, 0, 12'd7, 1000)));
      void'(send(new_frame(1, DA_TRANSIENT, 1, 6, 12'd7, 155)));
      void'(send(new_frame(1, DA_TRANSIENT, 1, 3, 12'd7, 176)));
      @(posedge tx_en[0]);
      wait_cycles(delay);
      void'(send(new_frame(1, DA_TRANSIENT, 1, 6, 12'd7, 150)));
      drain(20);
      queues = "";
      foreach (tx_order[0][i])
        queues = {queues, $sformatf(" %0d", tx_order[0][i].cls.queue)};
      if (queues != " 0 6 6 3")
        bench_error($sformatf("strict priority: tx_a sent queues%s, the last frame sent %0d cycles after tx_a started the first",
                              queues, delay));
    end
    tx_capture_order = 0;
  endtask

  // The pulse that follows the one at or before the given cycle, and the one after that
  function automatic void pulses_after(int port, longint cycle, output longint first, output longint second);
    first = first_pulse_after(port, cycle);
    second = first < 0 ? -1 : first_pulse_after(port, first);
  endfunction

  task automatic repair_case_16();
    bit [7:0] gates[$];
    longint interval[$];
    longint unsigned now;
    longint unsigned base;
    longint pulse_b;
    longint pulse_a;
    longint head_pulse;
    longint change_pulse;
    tsn_expect long_head;
    tsn_expect short_head;
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();

    // Queue 7 opens for the second half of every cycle, 2,000 ns on egress B and 800 ns on A.
    read_time(now);
    base = now + 5000;
    gates = '{8'h00, 8'h80};
    interval = '{2000, 2000};
    load_gate_list(1, gates, interval, 4000, base, 8'h00);
    start_gate_model(1, gates, interval, 4000);
    gate_model[1].idle_gates = 8'h00;
    interval = '{1200, 800};
    load_gate_list(0, gates, interval, 2000, base, 8'h00);
    start_gate_model(0, gates, interval, 2000);
    gate_model[0].idle_gates = 8'h00;
    wait_config_done(1);
    wait_config_done(0);

    // Both frames are stored whole with too little of their window left (about 1,600 ns of the
    // 1,736 that 200 bytes need, and 300 of the 648 for 64 bytes), so they wait as heads.
    wait_cycle_start(1, pulse_b);
    if (pulse_b < 0)
      return;
    wait_cycle_start(1, pulse_b);
    pulse_a = pulse_b + 10;
    wait_cycles(90);
    long_head = send(new_frame(0, DA_TRANSIENT, 1, 7, 12'd7, 200));
    wait_ns(1100 - 8 * 90);
    short_head = send(new_frame(1, DA_TRANSIENT, 1, 7, 12'd7, 64));

    // New lists that keep queue 7 open across their start, 300 ns after it opens on A and 500 ns
    // after it opens on B, so the window runs on in the new list.
    gates = '{8'h80, 8'h00};
    interval = '{1000, 1000};
    load_gate_list(0, gates, interval, 2000, base + 7500, 8'h00);
    gates = '{8'h80};
    interval = '{4000};
    load_gate_list(1, gates, interval, 4000, base + 10500, 8'h00);
    drain(20);

    // Each head must leave as the new list starts, never be dropped there. A stored frame picked
    // at the start reaches the pins 9 cycles after cycle_start_p, and one that left earlier would
    // not have waited as a head.
    pulses_after(0, pulse_a, head_pulse, change_pulse);
    $display("egress A: head at cycle %0d, new list from %0d, frame %0d out at %0d", head_pulse, change_pulse,
             short_head.frame.id, short_head.seen ? short_head.cycle_tx : -1);
    if (!short_head.seen)
      bench_error($sformatf("frame %0d of 64 bytes never left egress A, its window open across the list change",
                            short_head.frame.id));
    else if (change_pulse < 0 || short_head.cycle_tx < change_pulse || short_head.cycle_tx > change_pulse + 10)
      bench_error($sformatf("frame %0d of 64 bytes left egress A at cycle %0d, the new list started at %0d",
                            short_head.frame.id, short_head.cycle_tx, change_pulse));
    pulses_after(1, pulse_b, head_pulse, change_pulse);
    $display("egress B: head at cycle %0d, new list from %0d, frame %0d out at %0d", head_pulse, change_pulse,
             long_head.frame.id, long_head.seen ? long_head.cycle_tx : -1);
    if (!long_head.seen)
      bench_error($sformatf("frame %0d of 200 bytes never left egress B, its window open across the list change",
                            long_head.frame.id));
    else if (change_pulse < 0 || long_head.cycle_tx < change_pulse || long_head.cycle_tx > change_pulse + 10)
      bench_error($sformatf("frame %0d of 200 bytes left egress B at cycle %0d, the new list started at %0d",
                            long_head.frame.id, long_head.cycle_tx, change_pulse));
    reg_expect(REG_DROPS, 0, '1, "(DROPS_A)");
    reg_expect(REG_DROPS + 16'h4, 0, '1, "(DROPS_B)");
    gate_model[0].running = 0;
    gate_model[1].running = 0;
    set_idle_gates(0, 8'hFF);
    set_idle_gates(1, 8'hFF);
  endtask

  // Lists of 32 entries of 64 ns on egress B whose gates differ from entry to entry. Queue 0 has
  // one long window from entry 0 (16 entries in the first and third list, 12 in the second) and
  // windows of 2 or 3 entries later in the cycle that hold no frame, but in the third list one of
  // 11 entries (20 to 30).
  function automatic void short_entry_list(int variant, output bit [7:0] gates[$], output longint interval[$]);
    if (variant == 0)
      gates = '{8'h15, 8'hDB, 8'h41, 8'h17, 8'h8D, 8'h43, 8'hD9, 8'h9F, 8'h45, 8'h8B, 8'h11, 8'h87, 8'hDD, 8'h53,
                8'h89, 8'h0F, 8'h94, 8'h1B, 8'hC1, 8'h57, 8'h0C, 8'h83, 8'h59, 8'hDF, 8'hC4, 8'h4B, 8'h91, 8'h07,
                8'h9C, 8'hD3, 8'h49, 8'h8E};
    else if (variant == 2)
      gates = '{8'h15, 8'hDB, 8'h41, 8'h17, 8'h8D, 8'h43, 8'hD9, 8'h9F, 8'h45, 8'h8B, 8'h11, 8'h87, 8'hDD, 8'h53,
                8'h89, 8'h0F, 8'h94, 8'h1B, 8'hC1, 8'h56, 8'h0D, 8'h83, 8'h59, 8'hDF, 8'hC5, 8'h4B, 8'h91, 8'h07,
                8'h9D, 8'hD3, 8'h49, 8'h8E};
    else
      gates = '{8'h15, 8'hDB, 8'h41, 8'h17, 8'h8D, 8'h43, 8'hD9, 8'h9F, 8'h45, 8'h8B, 8'h11, 8'h87, 8'hFC, 8'h73,
                8'hA9, 8'h2F, 8'hB4, 8'h3B, 8'hE1, 8'h77, 8'h2C, 8'hA3, 8'h79, 8'hFF, 8'hE4, 8'h6B, 8'hB1, 8'h27,
                8'hBC, 8'hF3, 8'h69, 8'hAE};
    interval = {};
    foreach (gates[i])
      interval.push_back(64);
  endfunction

  // The list starts 3 us after the time is read, and the task returns at its second cycle start.
  task automatic start_short_entry_list(int variant, output longint pulse);
    bit [7:0] gates[$];
    longint interval[$];
    longint unsigned now;
    longint issued;
    longint first;
    short_entry_list(variant, gates, interval);
    foreach (gates[i])
      reg_write(gcl_reg(1, i), {gates[i], 24'(interval[i])});
    start_gate_model(1, gates, interval, 2048);
    read_time(now);
    now += 3000;
    issued = core_cycle;
    reg_write(gate_reg(1, GATE_BASE_LO), now[31:0]);
    reg_write(gate_reg(1, GATE_BASE_HI), now[63:32]);
    reg_write(gate_reg(1, GATE_CYCLE), 2048);
    reg_write(gate_reg(1, GATE_LENGTH), gates.size());
    reg_write(gate_reg(1, GATE_CTRL), 32'hFF03);
    wait_config_done(1, 20);
    first = first_pulse_after(1, issued);
    if (first < 0)
      wait_cycle_start(1, first, 20.0);
    pulse = first_pulse_after(1, first);
    if (pulse < 0 && first >= 0)
      wait_cycle_start(1, pulse, 20.0);
  endtask

  // core cycle in which the last byte of a frame was at the rx pins
  function automatic longint rx_end_cycle(tsn_expect e);
    return e.frame.cycle_rx + e.frame.preamble + 1 + e.frame.data.size();
  endfunction

  // The window of a frame that left egress B, as [open, close) in cycles after cycle_start_b, with a
  // cycle of tolerance on both edges. The frame must lie inside it and must not leave later than the
  // window that opens first after the given cycle. Returns the cycle start of its window, or -1.
  function automatic longint expect_window(string what, tsn_expect e, int open, int close, longint ready);
    longint pulse;
    longint latest;
    longint offset;
    if (!e.seen) begin
      bench_error($sformatf("%s: frame %0d never left egress B while the list ran", what, e.frame.id));
      return -1;
    end
    pulse = last_pulse_before(1, e.cycle_tx + 1);
    offset = e.cycle_tx - pulse;
    latest = first_pulse_after(1, ready - open);
    $display("%s: frame %0d ready at cycle %0d, out %0d cycles after the cycle start at %0d (latest window %0d)",
             what, e.frame.id, ready, offset, pulse, latest);
    if (pulse < 0 || offset < open - 1 || offset + 8 + e.out_length > close + 1) begin
      bench_error($sformatf("%s: frame %0d left egress B %0d cycles after a cycle start, window %0d to %0d", what,
                            e.frame.id, offset, open, close));
      return -1;
    end
    if (latest >= 0 && pulse > latest)
      bench_error($sformatf("%s: frame %0d left egress B %0d cycles late, in the window of the cycle start at %0d",
                            what, e.frame.id, pulse - latest, pulse));
    return pulse;
  endfunction

  // Six 64-byte frames of queue 0 stored while its gate is closed, each in time for the next window
  // of 128 byte times, which holds the 81 it needs at the pins
  task automatic repair_case_19();
    int start [6] = '{60, 396, 858, 1400, 1862, 2178};
    tsn_expect sent[$];
    longint pulse;
    bit [31:0] value;
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();

    start_short_entry_list(0, pulse);
    if (pulse < 0)
      return;
    gate_checks = 1;

    // starts 300 to 600 byte times apart, so that each frame ends 132 to 212 cycles into a cycle
    foreach (start[i]) begin
      wait_cycles(int'(pulse + start[i] - core_cycle));
      sent.push_back(send(new_frame(0, DA_TRANSIENT, 1, 0, 12'd7, 64)));
    end
    wait_rx_idle(0);
    wait_cycles(600);
    gate_checks = 0;
    reg_read(REG_STATUS, value);
    if (!value[3])
      bench_error("STATUS.OPER_B clear while the list of 64-ns entries should run");

    foreach (sent[i]) begin
      longint opened;
      opened = expect_window("64-ns entries, queue 0 open for 128 byte times", sent[i], 0, 128, rx_end_cycle(sent[i]));
      if (opened >= 0 && sent[i].cycle_tx > opened + 10)
        bench_error($sformatf("frame %0d, stored before its window opened, started %0d cycles into it", sent[i].frame.id,
                              sent[i].cycle_tx - opened));
    end
    reg_expect(REG_DROPS + 16'h4, 0, '1, "(DROPS_B)");
    gate_model[1].running = 0;
    set_idle_gates(1, 8'hFF);
    drain(20);
  endtask

  // A 600-byte head of queue 0 that no window holds, 64-byte frames of queue 0 behind it, and later
  // frames of queue 5, whose window of 160 byte times follows queue 0's of 96
  task automatic repair_case_20();
    tsn_expect held;
    tsn_expect behind[$];
    tsn_expect later[$];
    longint pulse;
    longint watch_from;
    longint dropped_at;
    longint ready;
    longint opened;
    realtime give_up;
    bit [31:0] value;
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();

    start_short_entry_list(1, pulse);
    if (pulse < 0)
      return;
    gate_checks = 1;
    held = send(new_frame(0, DA_TRANSIENT, 1, 0, 12'd7, 600));
    for (int i = 0; i < 24; i++)
      behind.push_back(send(new_frame(0, DA_TRANSIENT, 1, 0, 12'd7, 64)));
    for (int i = 0; i < 12; i++) begin
      tsn_frame f;
      f = new_frame(0, DA_TRANSIENT, 1, 5, 12'd7, 64);
      f.gap = i ? 228 : 2000;
      later.push_back(send(f));
    end
    if (held.fate != FATE_DROP)
      bench_error("the model does not drop the 600-byte frame of queue 0");

    // the drop must come by the fifth cycle start after the frame arrives
    while (!held.frame.sent)
      @(negedge clk_core);
    watch_from = held.frame.cycle_rx > pulse ? held.frame.cycle_rx : pulse;
    dropped_at = -1;
    give_up = $realtime + 100_000.0;
    while (dropped_at < 0) begin
      int starts;
      starts = 0;
      for (int i = 0; i < cycle_start_cycle[1].size(); i++)
        if (cycle_start_cycle[1][i] > watch_from)
          starts++;
      reg_read(REG_DROPS + 16'h4, value);
      if (value != 0) begin
        dropped_at = core_cycle;
        $display("600-byte head of queue 0 arrived at cycle %0d, dropped by cycle %0d, after %0d cycle starts",
                 held.frame.cycle_rx, dropped_at, starts);
      end else if ((starts == 5 && core_cycle > cycle_start_cycle[1][$] + 64) || starts > 5 || $realtime > give_up) begin
        bench_error($sformatf("the 600-byte head of queue 0 was not dropped by the fifth cycle start after it arrived (DROPS_B %0d)",
                              value));
        break;
      end
    end

    // queue 0 then sends one frame a cycle, queue 5 each frame in the next window of its own
    wait_rx_idle(0);
    wait_cycles(600);
    gate_checks = 0;
    reg_read(REG_STATUS, value);
    if (!value[3])
      bench_error("STATUS.OPER_B clear while the list of 64-ns entries should run");
    if (held.seen)
      bench_error($sformatf("frame %0d of 600 bytes left egress B, no window holds it", held.frame.id));
    opened = dropped_at >= 0 ? dropped_at : core_cycle;
    foreach (behind[i]) begin
      ready = rx_end_cycle(behind[i]);
      if (opened + 1 > ready)
        ready = opened + 1;
      opened = expect_window("64-ns entries, queue 0 behind the dropped head", behind[i], 0, 96, ready);
      if (opened < 0)
        opened = core_cycle;
    end
    foreach (later[i])
      void'(expect_window("64-ns entries, queue 5 open for 160 byte times", later[i], 96, 256, rx_end_cycle(later[i])));
    reg_expect(REG_DROPS + 16'h4, 1, '1, "(DROPS_B)");
    expect_irq_status(IRQ_DROP + 1, 1, "DROP_B");
    gate_model[1].running = 0;
    set_idle_gates(1, 8'hFF);
    drain(40);
  endtask

  // Queue 0 also open in entries 20 to 30 (88 byte times), not its longest window: a 64-byte
  // frame stored before entry 20 must leave in that window of the same cycle.
  task automatic repair_case_25();
    tsn_expect sent[$];
    longint pulse;
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();
    start_short_entry_list(2, pulse);
    if (pulse < 0)
      return;
    gate_checks = 1;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(int'(pulse + 512 * i + 50 + 2 * i - core_cycle));
      sent.push_back(send(new_frame(0, DA_TRANSIENT, 1, 0, 12'd7, 64)));
    end
    wait_rx_idle(0);
    wait_cycles(600);
    gate_checks = 0;
    foreach (sent[i]) begin
      longint opened;
      opened = expect_window("64-ns entries, queue 0 window of entries 20 to 30", sent[i], 160, 248, rx_end_cycle(sent[i]));
      if (opened >= 0 && sent[i].cycle_tx > opened + 160 + 10)
        bench_error($sformatf("64-ns entries, queue 0 window of entries 20 to 30: frame %0d started %0d cycles into it", sent[i].frame.id, sent[i].cycle_tx - opened - 160));
    end
    gate_model[1].running = 0;
    set_idle_gates(1, 8'hFF);
    drain(20);
  endtask
