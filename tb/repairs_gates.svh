  // repaired faults: cases 4 5 7 10 11 17 18 22 23 24 26 27 28 29 30 31 32 (tasks repair_case_N, called by run_repairs)

  // cycle starts of a port after a core cycle must follow pulse + k * cycle_ns / 8 within one cycle
  task automatic expect_cycle_grid(string what, int port, longint after, int count, longint cycle_ns);
    longint pulse[$];
    longint first;
    longint expected;
    realtime give_up;
    give_up = $realtime + 20_000.0 + count * cycle_ns;
    while (pulse.size() < count + 1) begin
      pulse = {};
      for (int i = 0; i < cycle_start_cycle[port].size(); i++)
        if (cycle_start_cycle[port][i] > after)
          pulse.push_back(cycle_start_cycle[port][i]);
      if (pulse.size() < count + 1) begin
        if ($realtime > give_up) begin
          bench_error($sformatf("%s: %0d cycle starts on port %s, expected %0d", what, pulse.size(),
                                port ? "B" : "A", count + 1));
          return;
        end
        wait_cycles(4);
      end
    end
    first = pulse[0];
    for (int k = 1; k <= count; k++) begin
      expected = first + (k * cycle_ns) / 8;
      if (pulse[k] < expected - 1 || pulse[k] > expected + 1) begin
        bench_error($sformatf("%s: cycle start %0d of port %s came %0d cycles after the first, expected %0d", what,
                              k, port ? "B" : "A", pulse[k] - first, expected - first));
        return;
      end
    end
  endtask

  // B, C and N written while a change is pending serve only the next change, also when a step makes
  // the sequencer compute S again
  task automatic repair_case_4();
    bit [7:0] gates[$];
    longint interval[$];
    longint unsigned now;
    longint unsigned base;
    longint cycle_read;
    longint issued;
    longint pulse;
    longint step_cycle;
    int uncertainty;
    bit [31:0] value;
    gates = '{8'h10, 8'h20, 8'h40, 8'h80};
    interval = '{640, 640, 640, 640};

    read_time_at(now, cycle_read, uncertainty);
    base = ((now + 8_000) / 8) * 8;
    issued = core_cycle;
    load_gate_list(0, gates, interval, 2560, base);
    reg_expect(gate_reg(0, GATE_CTRL), 32'h2, 32'h2, "CONFIG_CHANGE_A after the change");
    reg_write(gate_reg(0, GATE_CYCLE), 9999);
    reg_write(gate_reg(0, GATE_LENGTH), 2);
    wait_config_done(0, 20);
    expect_irq_status(IRQ_CONFIG_DONE, 1, "CONFIG_DONE_A");
    pulse = first_pulse_after(0, issued);
    if (pulse < 0)
      bench_error("port A: no cycle start at the first list start");
    else
      check_pulse_phase("first list start", pulse, now, cycle_read, uncertainty, base, 2560);
    expect_cycle_grid("ADMIN_CYCLE_A written while pending", 0, issued, 2, 2560);
    wait_cycle_start(0, pulse);
    wait_cycles(int'(pulse + 190 - core_cycle));
    reg_read(gate_reg(0, GATE_OPER_STATUS), value);
    if (value[7:0] != 8'h40 || value[14:8] != 7'd2)
      bench_error($sformatf("ADMIN_LENGTH_A written while pending: OPER_STATUS_A %08h in entry 2, expected gates 40",
                            value));

    // the second change is pending while the step comes
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_CONFIG_DONE);
    read_time(now);
    base = ((now + 30_000) / 8) * 8;
    load_gate_list(0, gates, interval, 3200, base);
    reg_write(gate_reg(0, GATE_BASE_LO), base[31:0] + 808);
    reg_write(gate_reg(0, GATE_CYCLE), 9999);
    time_step(24_000, step_cycle, now, cycle_read, uncertainty);
    wait_config_done(0, 20);
    expect_irq_status(IRQ_CONFIG_DONE, 1, "CONFIG_DONE_A after the step");
    pulse = first_pulse_after(0, step_cycle);
    if (pulse < 0)
      bench_error("port A: no cycle start at the start after the step");
    else begin
      $display("case 4: list started %0d cycles after the step, base %0d ns ahead of the stepped time", pulse - step_cycle,
               longint'(base - now));
      check_pulse_phase("start computed again after a step", pulse, now, cycle_read, uncertainty, base, 3200);
    end
    expect_cycle_grid("ADMIN_CYCLE_A written while pending, then a step", 0, step_cycle, 2, 3200);
    set_idle_gates(0, 8'hFF);
  endtask

  // a change written while the list waits for its restart after a step becomes operational at its own S
  task automatic repair_case_5();
    bit [7:0] gates[$];
    longint interval[$];
    longint unsigned now;
    longint unsigned base;
    longint cycle_read;
    longint issued;
    longint expected;
    longint pulse;
    int uncertainty;
    gates = '{8'h8B, 8'hFF};
    interval = '{2376, 14000};

    read_time(now);
    load_gate_list(0, gates, interval, 40_000, now + 5_000, 8'hD2);
    wait_config_done(0, 20);
    wait_cycles(1000);
    reg_write(REG_TIME_STEP_HI, 0);
    reg_write(REG_TIME_STEP_LO, 5000);
    wait_cycles(700);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_CONFIG_DONE);

    gates = '{8'h01, 8'h02};
    interval = '{1000, 1000};
    read_time_at(now, cycle_read, uncertainty);
    base = ((now + 3_000) / 8) * 8;
    issued = core_cycle;
    load_gate_list(0, gates, interval, 4000, base, 8'hD2);
    expected = cycle_read + longint'(base - now) / 8;
    wait_config_done(0, 40);
    expect_irq_status(IRQ_CONFIG_DONE, 1, "CONFIG_DONE_A");
    pulse = first_pulse_after(0, issued);
    if (pulse < 0)
      bench_error("port A: no cycle start after the change");
    else begin
      $display("case 5: first cycle start %0d cycles after the change, base %0d cycles after it", pulse - issued,
               expected - issued);
      if (pulse < expected - uncertainty - 4 || pulse > expected + uncertainty + 6)
        bench_error($sformatf("change written while the restart waits: first cycle start %0d cycles from its base",
                              pulse - expected));
    end
    expect_cycle_grid("list after the restart that waited", 0, issued, 2, 4000);
    set_idle_gates(0, 8'hFF);
  endtask

  // any write with ENABLE clear drops the pending change, and CONFIG_CHANGE without ENABLE sets nothing
  task automatic repair_case_7();
    bit [7:0] gates[$];
    longint interval[$];
    longint unsigned now;
    longint issued;
    longint pulse;
    bit [31:0] value;
    gates = '{8'h01, 8'h02};
    interval = '{700, 700};

    reg_write(gate_reg(1, GATE_CTRL), 32'h9902);
    reg_expect(gate_reg(1, GATE_CTRL), 32'h9900, '1, "after CONFIG_CHANGE with ENABLE clear and no list");

    // a change dropped while pending stays dropped
    read_time(now);
    issued = core_cycle;
    load_gate_list(1, gates, interval, 1400, now + 4_000, 8'h99);
    wait_cycles(100);
    reg_write(gate_reg(1, GATE_CTRL), 32'h9900);
    reg_expect(gate_reg(1, GATE_CTRL), 32'h9900, '1, "after ENABLE cleared while pending");
    reg_write(gate_reg(1, GATE_CTRL), 32'h9901);
    wait_ns(6_000);
    if (first_pulse_after(1, issued) >= 0)
      bench_error("port B: the dropped change started");
    expect_irq_status(IRQ_CONFIG_DONE + 1, 0, "CONFIG_DONE_B after the dropped change");
    reg_expect(gate_reg(1, GATE_OPER_STATUS), 32'h0, 32'h10000, "operational after the dropped change");
    reg_expect(gate_reg(1, GATE_CTRL), 32'h9901, '1, "after ENABLE alone");

    // a list runs; CONFIG_CHANGE with ENABLE clear stops it and sets no change
    read_time(now);
    load_gate_list(1, gates, interval, 1400, now + 2_000, 8'h99);
    wait_config_done(1, 20);
    reg_write(REG_IRQ_STATUS, 32'h1 << (IRQ_CONFIG_DONE + 1));
    reg_write(gate_reg(1, GATE_CYCLE), 2100);
    reg_write(gate_reg(1, GATE_CTRL), 32'h9902);
    issued = core_cycle;
    reg_expect(gate_reg(1, GATE_CTRL), 32'h9900, '1, "after CONFIG_CHANGE with ENABLE clear while a list runs");
    wait_ns(2_000);
    pulse = first_pulse_after(1, issued + 4);
    if (pulse >= 0)
      bench_error($sformatf("port B: cycle start %0d cycles after ENABLE was cleared", pulse - issued));
    issued = core_cycle;
    reg_write(gate_reg(1, GATE_CTRL), 32'h9901);
    expect_cycle_grid("last operational list started again by ENABLE", 1, issued, 2, 1400);
    expect_irq_status(IRQ_CONFIG_DONE + 1, 0, "CONFIG_DONE_B after ENABLE alone");
    reg_expect(gate_reg(1, GATE_CTRL), 32'h9901, '1, "after ENABLE alone with a list");
    set_idle_gates(1, 8'hFF);
  endtask

  // 118 ns and 64 ns entries with the last one cut by the cycle end to 2 to 63 ns
  task automatic repair_case_10();
    bit [7:0] gates[$];
    longint interval[$];
    longint unsigned now;
    longint unsigned base;
    longint cycle_read;
    longint expected;
    longint cycle_ns;
    int uncertainty;
    int entry_ns [2] = '{118, 64};
    int cut_ns [4] = '{17, 2, 30, 63};

    for (int e = 0; e < 2; e++) begin
      gates = {};
      interval = {};
      for (int i = 0; i < 16; i++) begin
        gates.push_back(8'(1 << (i % 8)));
        interval.push_back(entry_ns[e]);
      end
      for (int c = 0; c < 4; c++) begin
        cycle_ns = 15 * entry_ns[e] + cut_ns[c];
        set_idle_gates(1, 8'hFF);
        read_time_at(now, cycle_read, uncertainty);
        base = ((now + 3_000) / 8) * 8;
        expected = cycle_read + longint'(base - now) / 8;
        load_gate_list(1, gates, interval, cycle_ns, base);
        expect_cycle_grid($sformatf("%0d-ns entries, last cut to %0d ns", entry_ns[e], cut_ns[c]), 1,
                          expected - uncertainty - 4, 4, cycle_ns);
      end
    end

    // no cut: every entry at the shortest interval
    set_idle_gates(1, 8'hFF);
    read_time_at(now, cycle_read, uncertainty);
    base = ((now + 3_000) / 8) * 8;
    expected = cycle_read + longint'(base - now) / 8;
    load_gate_list(1, gates, interval, 16 * 64, base);
    expect_cycle_grid("64-ns entries without a cut", 1, expected - uncertainty - 4, 4, 16 * 64);
    set_idle_gates(1, 8'hFF);
  endtask

  // a frame that no window holds must not start in the cycle of a step
  task automatic repair_case_11();
    bit [7:0] gates[$];
    longint interval[$];
    longint unsigned now;
    longint pulse;
    longint restart;
    tsn_expect e;

    // Queue 3 is closed for 2,800 ns and then open for 5,200 ns (650 byte times). A 600-byte
    // frame needs 617, so it fits only a window from its start. Stored whole in the middle of the
    // open entry, it waits, and the step comes 1.5 us before the cycle end, so that the restart
    // at that boundary leaves it no room either.
    gates = '{8'hC3, 8'hFF};
    interval = '{2800, 5200};

    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();
    read_time(now);
    load_gate_list(1, gates, interval, 8000, now + 3_000);
    wait_config_done(1, 20);
    reg_write(REG_TIME_STEP_HI, 0);
    for (int j = 0; j < 4; j++) begin
      realtime start;
      wait_cycle_start(1, pulse, 20.0);
      start = $realtime;
      e = send(new_frame(0, DA_TRANSIENT, 1, 3, 12'd7, 600), PATH_STORE);
      wait_rx_idle(0);
      wait_ns(start + 6_500 + 50 * j - $realtime);
      if (e.seen)
        bench_error($sformatf("600-byte frame of queue 3 sent in a window that cannot hold it (step %0d)", j));
      reg_write(REG_TIME_STEP_LO, 8 + 16 * j);
      wait_cycle_start(1, restart, 20.0);
      drain(20);
      if (!e.seen)
        bench_error($sformatf("600-byte frame of queue 3 not sent after a step of %0d ns", 8 + 16 * j));
      else if (e.cycle_tx < restart) begin
        bench_error($sformatf("600-byte frame of queue 3 started after a step of %0d ns, %0d cycles before the restart",
                              8 + 16 * j, restart - e.cycle_tx));
        break;
      end
    end
  endtask

  // OPER_STATUS of a list whose entry 0 is 0x80 for 500 ns and entry 1 0x02, in the cycle that
  // starts with the pulse
  task automatic expect_new_entry_0(int port, longint pulse, string what);
    while (core_cycle < pulse + 20)
      wait_cycles(1);
    expect_gate_state(port, 8'h80, $sformatf("%s, 160 ns into the cycle", what));
    while (core_cycle < pulse + 80)
      wait_cycles(1);
    expect_gate_state(port, 8'h02, $sformatf("%s, 640 ns into the cycle", what));
  endtask

  // first cycle start of a port after a core cycle, waiting for it
  task automatic pulse_after(int port, longint cycle, output longint pulse);
    realtime give_up;
    give_up = $realtime + 30_000.0;
    pulse = first_pulse_after(port, cycle);
    while (pulse < 0 && $realtime < give_up) begin
      wait_cycles(4);
      pulse = first_pulse_after(port, cycle);
    end
    if (pulse < 0)
      bench_error($sformatf("port %s: no cycle start", port ? "B" : "A"));
  endtask

  // entry 0 of a pending list written again, long before S and shortly before it
  task automatic repair_case_17();
    bit [7:0] gates[$];
    longint interval[$];
    longint unsigned now;
    longint unsigned base [2];
    longint cycle_read;
    int uncertainty;
    longint issued;
    longint s_cycle;
    longint done;
    longint pulse;

    gates = '{8'h01, 8'h02};
    interval = '{1000, 1000};
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();

    // both ports, entry 0 written again some 600 cycles after CONFIG_CHANGE
    read_time(now);
    base[0] = ((now + 20_000) / 8) * 8;
    base[1] = base[0] + 1_000;
    for (int p = 0; p < 2; p++)
      load_gate_list(p, gates, interval, 2000, base[p]);
    issued = core_cycle;
    wait_cycles(600);
    for (int p = 0; p < 2; p++)
      reg_write(gcl_reg(p, 0), 32'h8000_01F4);
    for (int k = 0; k < 2; k++)
      for (int p = 0; p < 2; p++) begin
        pulse_after(p, issued, pulse);
        if (pulse < 0)
          return;
        expect_new_entry_0(p, pulse + 500 * k, $sformatf("entry 0 written long before S, cycle %0d", 1 + 2 * k));
      end
    for (int p = 0; p < 2; p++)
      set_idle_gates(p, 8'hFF);

    // each port alone, the write completing 100 to 200 ns before S
    for (int p = 0; p < 2; p++) begin
      read_time_at(now, cycle_read, uncertainty);
      base[p] = ((now + 6_000) / 8) * 8;
      s_cycle = cycle_read + longint'(base[p] - now) / 8;
      load_gate_list(p, gates, interval, 2000, base[p]);
      issued = core_cycle;
      while (core_cycle < s_cycle - 40)
        wait_cycles(1);
      reg_write(gcl_reg(p, 0), 32'h8000_01F4);
      done = core_cycle;
      pulse_after(p, issued, pulse);
      if (pulse < 0)
        return;
      $display("port %s: entry 0 written %0d cycles before the cycle start at S (S about %0d cycles before it)",
               p ? "B" : "A", pulse - done, pulse - s_cycle);
      if (pulse - done < 8 + 12 || pulse - done > 8 + 25 + 2 * uncertainty)
        bench_error($sformatf("port %s: entry 0 written %0d cycles before the cycle start at S, not 100 to 200 ns before S",
                              p ? "B" : "A", pulse - done));
      expect_new_entry_0(p, pulse, "entry 0 written shortly before S, first cycle");
      expect_new_entry_0(p, pulse + 500, "entry 0 written shortly before S, third cycle");
      set_idle_gates(p, 8'hFF);
    end

    held_gcl_accesses(base);
  endtask

  // GCL accesses issued from 24 cycles before S to 2 after it
  task automatic held_gcl_accesses(longint unsigned last_base [2]);
    bit [31:0] rdata;
    bit [31:0] word;
    bit [31:0] entry_0;
    bit [31:0] old_entry_0 [2];
    bit [31:0] after_s;
    bit [31:0] status;
    bit err;
    int waits;
    int normal [2];
    int longest;
    longint unsigned now;
    longint unsigned base;
    longint cycle_read;
    int uncertainty;
    longint s_cycle;
    longint done;
    longint pulse;
    longint next_pulse;
    bit write;
    bit landed;
    string what;
    string kind;
    string source;

    // normal access time of reads and writes, away from any change
    normal = '{0, 0};
    for (int i = 0; i < 8; i++) begin
      wait_cycles(i);
      apb_access(i[0], gcl_reg(i[1], 1), 32'h0200_03E8, rdata, err, waits);
      if (err)
        bench_error($sformatf("GCL access %0d away from S answered with PSLVERR", i));
      normal[i[0]] = waits > normal[i[0]] ? waits : normal[i[0]];
    end

    // entry 0 of both banks of both ports, from the checks above
    old_entry_0 = '{32'h8000_01F4, 32'h8000_01F4};
    longest = 0;
    for (int i = 0; i < 54; i++) begin
      automatic int p = i % 2;
      automatic int offset = -24 + i / 2;
      write = (i / 2 + p) % 2 == 0;
      entry_0 = {8'h01, 24'(1000 + i)};
      word = {8'h80, 24'(500 + i)};
      kind = "read";
      if (write)
        kind = "write";
      what = $sformatf("port %s, GCL %s issued %0d cycles from S", p ? "B" : "A", kind, offset);

      // list change, then one access near S
      read_time_at(now, cycle_read, uncertainty);
      // S half a cycle away from the running list's cycle starts
      base = ((now + 2_000) / 8) * 8;
      base += (3_000 - (base - last_base[p]) % 2_000) % 2_000;
      last_base[p] = base;
      s_cycle = cycle_read + longint'(base - now) / 8;
      reg_write(gcl_reg(p, 0), entry_0);
      reg_write(gcl_reg(p, 1), 32'h0200_03E8);
      reg_write(gate_reg(p, GATE_BASE_LO), base[31:0]);
      reg_write(gate_reg(p, GATE_BASE_HI), base[63:32]);
      reg_write(gate_reg(p, GATE_CYCLE), 32'd2000);
      reg_write(gate_reg(p, GATE_LENGTH), 32'd2);
      reg_write(gate_reg(p, GATE_CTRL), {16'd0, 8'hFF, 6'd0, 2'b11});
      while (core_cycle < s_cycle + offset)
        wait_cycles(1);
      apb_access(write, gcl_reg(p, 0), word, rdata, err, waits);
      done = core_cycle;
      pulse_after(p, s_cycle - 60, pulse);
      if (pulse < 0)
        return;
      check_pulse_phase(what, pulse, now, cycle_read, uncertainty, base, 2000);
      longest = waits - normal[write] > longest ? waits - normal[write] : longest;

      // Ends with pready and no error, at most 12 clk_core cycles late. The limit has one pclk
      // more, because the acknowledge is seen at the next pclk edge.
      if (err)
        bench_error($sformatf("%s: answered with PSLVERR after %0d pclk waits", what, waits));
      if ((waits - normal[write]) * 20 > 12 * 8 + 20)
        bench_error($sformatf("%s: %0d pclk waits, normal %0d", what, waits, normal[write]));

      // The transfer ended before S if its last edge came 8 cycles before the pulse, the
      // most that cycle_start_p may lag a boundary.
      while (core_cycle < pulse + 20)
        wait_cycles(1);
      reg_read(gate_reg(p, GATE_OPER_STATUS), status);
      if (write) begin
        landed = status[7:0] == 8'h80;
        if (!landed && status[7:0] != 8'h01)
          bench_error($sformatf("%s: OPER_STATUS_%s gates %02h 160 ns after S", what, p ? "B" : "A", status[7:0]));
        if (!landed && done < pulse - 8)
          bench_error($sformatf("%s: write ended before S but not in the list at S", what));
        reg_read(gcl_reg(p, 0), after_s);
        if (!landed && after_s != word)
          bench_error($sformatf("%s: write found neither at S (gates %02h) nor in the admin bank (%08h)", what,
                                status[7:0], after_s));
        old_entry_0[p] = landed ? word : entry_0;
        source = "in the admin bank";
        if (landed)
          source = "at S";
        $display("%s: %0d pclk waits (normal %0d), ended %0d cycles from the cycle start at S, found %s", what,
                 waits, normal[write], done - pulse, source);
      end else begin
        if (status[7:0] != 8'h01)
          bench_error($sformatf("%s: OPER_STATUS_%s gates %02h 160 ns after S", what, p ? "B" : "A", status[7:0]));
        if (rdata != entry_0 && (done < pulse - 8 || rdata != old_entry_0[p]))
          bench_error($sformatf("%s: read %08h, expected %08h%s", what, rdata, entry_0,
                                done < pulse - 8 ? "" : $sformatf(" or %08h", old_entry_0[p])));
        old_entry_0[p] = entry_0;
        source = "the old bank";
        if (rdata == entry_0)
          source = "the pending bank";
        $display("%s: %0d pclk waits (normal %0d), ended %0d cycles from the cycle start at S, read %s", what,
                 waits, normal[write], done - pulse, source);
      end
      while (core_cycle < pulse + 80)
        wait_cycles(1);
      expect_gate_state(p, write && landed ? 8'h02 : 8'h01, $sformatf("%s, 640 ns after S", what));

      // the next cycle start keeps the grid
      next_pulse = first_pulse_after(p, pulse);
      while (next_pulse < 0 && core_cycle < pulse + 300) begin
        wait_cycles(4);
        next_pulse = first_pulse_after(p, pulse);
      end
      if (next_pulse != pulse + 250)
        bench_error($sformatf("%s: cycle start after S at %0d cycles, expected 250", what, next_pulse - pulse));
    end
    $display("held GCL accesses: at most %0d pclk waits beyond the normal %0d (read) and %0d (write)", longest,
             normal[0], normal[1]);
    if (longest == 0)
      bench_error("no GCL access near S was held");
  endtask

  // the first count + 1 cycle starts of a port after a core cycle
  task automatic collect_pulses(int port, longint after, int count, output longint pulse[$]);
    realtime give_up;
    give_up = $realtime + 20_000.0;
    do begin
      pulse = {};
      for (int i = 0; i < cycle_start_cycle[port].size(); i++)
        if (cycle_start_cycle[port][i] > after && pulse.size() <= count)
          pulse.push_back(cycle_start_cycle[port][i]);
      if (pulse.size() <= count)
        wait_cycles(4);
    end while (pulse.size() <= count && $realtime < give_up);
    if (pulse.size() <= count)
      bench_error($sformatf("port %s: %0d cycle starts, expected %0d", port ? "B" : "A", pulse.size(), count + 1));
  endtask

  // OPER_STATUS shows the gates of the entry that it names
  task automatic expect_entry_gates(int port, bit [7:0] gates[$], string what);
    bit [31:0] value;
    reg_read(gate_reg(port, GATE_OPER_STATUS), value);
    if (!value[16] || value[14:8] >= gates.size() || value[7:0] != gates[value[14:8]])
      bench_error($sformatf("%s: OPER_STATUS_%s reads %08h", what, port ? "B" : "A", value));
  endtask

  // seven 64-ns entries with the last one cut by the cycle end to less than a clock period
  task automatic repair_case_18();
    bit [7:0] gates[$];
    longint interval[$];
    bit [7:0] single_gates[$];
    longint single_interval[$];
    longint unsigned now;
    longint unsigned base;
    longint issued;
    longint cycle_ns;
    longint pulse [2][$];
    longint expected;
    int reference;
    int cut_ns [2] = '{5, 11};

    gates = '{8'h81, 8'h82, 8'h84, 8'h88, 8'h90, 8'hA0, 8'hC0};
    interval = '{64, 64, 64, 64, 64, 64, 64};
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();

    // 8 ns a cycle from a reset, so the time and S lie on the 8-ns grid and the n-th cycle start
    // comes ceil(n * C / 8) cycles after the one at S
    for (int k = 1; k <= 7; k++) begin
      cycle_ns = 6 * 64 + k;
      for (int p = 0; p < 2; p++)
        set_idle_gates(p, 8'hFF);
      issued = core_cycle;
      read_time(now);
      base = ((now + 6_000) / 8) * 8;
      for (int p = 0; p < 2; p++)
        load_gate_list(p, gates, interval, cycle_ns, base);
      for (int p = 0; p < 2; p++)
        collect_pulses(p, issued, 8, pulse[p]);
      for (int p = 0; p < 2; p++) begin
        if (pulse[p].size() < 9)
          return;
        for (int n = 1; n <= 8; n++) begin
          expected = pulse[p][0] + (n * cycle_ns + 7) / 8;
          if (pulse[p][n] != expected) begin
            bench_error($sformatf("last entry cut to %0d ns: cycle start %0d of port %s came %0d cycles after the one at S, expected %0d",
                                  k, n, p ? "B" : "A", pulse[p][n] - pulse[p][0], expected - pulse[p][0]));
            break;
          end
        end
        expect_entry_gates(p, gates, $sformatf("last entry cut to %0d ns", k));
      end
    end

    // 12.2 ns a cycle. The other port runs one entry cut at the same C from the same S, so its
    // cycle starts, made without a short entry, fall in the same clock cycles.
    single_gates = '{8'h81};
    reg_write(REG_TIME_INCR_NS, 12);
    reg_write(REG_TIME_INCR_FRAC, 32'h3333_3333);
    for (int r = 0; r < 2; r++) begin
      cycle_ns = 6 * 64 + cut_ns[r];
      single_interval = '{cycle_ns};
      for (int p = 0; p < 2; p++) begin
        reference = 1 - p;
        set_idle_gates(0, 8'hFF);
        set_idle_gates(1, 8'hFF);
        issued = core_cycle;
        read_time(now);
        base = now + 6_000;
        load_gate_list(p, gates, interval, cycle_ns, base);
        load_gate_list(reference, single_gates, single_interval, cycle_ns, base);
        collect_pulses(p, issued, 16, pulse[p]);
        collect_pulses(reference, issued, 16, pulse[reference]);
        if (pulse[p].size() < 17 || pulse[reference].size() < 17)
          return;
        for (int n = 0; n <= 16; n++)
          if (pulse[p][n] != pulse[reference][n]) begin
            bench_error($sformatf("12.2 ns a cycle, last entry cut to %0d ns: cycle start %0d of port %s came %0d cycles after the one of port %s",
                                  cut_ns[r], n, p ? "B" : "A", pulse[p][n] - pulse[reference][n], reference ? "B" : "A"));
            break;
          end
        expect_entry_gates(p, gates, $sformatf("12.2 ns a cycle, last entry cut to %0d ns", cut_ns[r]));
      end
    end
    set_idle_gates(0, 8'hFF);
    set_idle_gates(1, 8'hFF);
    reg_write(REG_TIME_INCR_NS, 8);
    reg_write(REG_TIME_INCR_FRAC, 0);
  endtask

  // List of 64-ns entries on egress B with queue 0 open in the given entries and the other
  // gates random, from 3 us ahead.
  task automatic start_short_list(int entries, longint cycle, bit [31:0] open_mask);
    bit [7:0] gates[$];
    longint interval[$];
    longint unsigned now;
    for (int i = 0; i < entries; i++) begin
      gates.push_back((8'(next_random()) & 8'hFE) | 8'(open_mask[i]));
      interval.push_back(64);
    end
    read_time(now);
    load_gate_list(1, gates, interval, cycle, now + 3000, 8'hFF);
    start_gate_model(1, gates, interval, cycle);
    wait_config_done(1);
  endtask

  task automatic stop_short_list();
    gate_model[1].running = 0;
    set_idle_gates(1, 8'hFF);
    wait_cycles(100);
  endtask

  // Lists of short entries in which one or two gates change from entry to entry, so the
  // queues' windows start at different entries and the look-ahead falls behind. Every frame
  // that a window holds must leave inside one, and every other one must be dropped.
  task automatic repair_case_22();
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();
    gate_checks = 1;
    for (int list = 0; list < 5; list++) begin
      bit [7:0] gates[$];
      longint interval[$];
      longint unsigned now;
      longint total;
      longint cycle;
      longint pulse;
      bit [7:0] state;
      bit [31:0] drops_before;
      bit [31:0] drops_after;
      int entries;
      int unfit;
      int either;
      entries = 8 + random_below(25);
      total = 0;
      state = 8'(next_random());
      for (int i = 0; i < entries; i++) begin
        state = state ^ (8'd1 << random_below(8));
        if (random_below(3) == 0)
          state = state ^ (8'd1 << random_below(8));
        gates.push_back(state);
        interval.push_back(64 + random_below(40));
        total += interval[i];
      end
      cycle = random_below(2) ? total : total - random_below(60);
      read_time(now);
      load_gate_list(1, gates, interval, cycle, now + 3000, 8'hFF);
      start_gate_model(1, gates, interval, cycle);
      wait_config_done(1);
      wait_cycle_start(1, pulse);
      reg_read(REG_DROPS + 16'h4, drops_before);
      unfit = 0;
      either = 0;
      for (int i = 0; i < 16; i++) begin
        int queue;
        tsn_expect e;
        queue = random_below(8);
        if (gate_model[1].longest_window(queue) < 0)
          continue;
        e = send(new_frame(0, DA_TRANSIENT, 1, 3'(queue), 12'd7, 64 + random_below(100)));
        unfit += (e.fate == FATE_DROP);
        either += (e.fate == FATE_EITHER);
        wait_ns(8 * random_below(300));
      end
      drain(100);
      wait_ns(12 * cycle);
      reg_read(REG_DROPS + 16'h4, drops_after);
      $display("case 22: list of %0d entries, cycle %0d ns, %0d unfit frames, %0d dropped", entries, cycle, unfit,
               drops_after - drops_before);
      if (drops_after - drops_before < unfit || drops_after - drops_before > unfit + either)
        bench_error($sformatf("list of %0d entries: %0d frames that no window holds, %0d dropped while it ran",
                              entries, unfit, drops_after - drops_before));
      stop_short_list();
    end
  endtask

  // Queue 0 open in every entry of such a list: a frame of 1,500 bytes needs 1,517 byte times,
  // far more than the look-ahead can read ahead, and must still leave.
  task automatic repair_case_23();
    tsn_expect f[$];
    longint pulse;
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();
    gate_checks = 1;
    start_short_list(32, 2048, 32'hFFFF_FFFF);
    repeat (3)
      wait_cycle_start(1, pulse);
    for (int i = 0; i < 3; i++)
      f.push_back(send(new_frame(0, DA_TRANSIENT, 1, 0, 12'd7, 1500)));
    drain(60);
    foreach (f[i])
      if (!f[i].seen)
        bench_error($sformatf("frame %0d of 1,500 bytes never left, its gate open in every entry", f[i].frame.id));
    stop_short_list();
  endtask

  // Queue 0 open in entries 0 to 11 and 16 to 27, two windows of 768 ns. The 600-byte head
  // must be dropped and the 64-byte frames behind it must leave.
  task automatic repair_case_24();
    tsn_expect big;
    tsn_expect f[$];
    longint pulse;
    bit [31:0] drops;
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();
    gate_checks = 1;
    start_short_list(32, 2048, 32'h0FFF_0FFF);
    wait_cycle_start(1, pulse);
    big = send(new_frame(0, DA_TRANSIENT, 1, 0, 12'd7, 600));
    for (int i = 0; i < 10; i++)
      f.push_back(send(new_frame(0, DA_TRANSIENT, 1, 0, 12'd7, 64)));
    drain(60);
    reg_read(REG_DROPS + 16'h4, drops);
    if (drops != 1 || big.seen)
      bench_error($sformatf("600-byte head with two windows of 96 byte times: DROPS_B %0d, sent %0d", drops, big.seen));
    foreach (f[i])
      if (!f[i].seen)
        bench_error($sformatf("frame %0d of 64 bytes never left with two windows of 96 byte times", f[i].frame.id));
    stop_short_list();
  endtask

  // Window of a queue at the pins that is open at a cycle or opens next, as [open, close) in
  // cycles, from the gate model of an egress. open is -1 if there is none in the next three
  // cycles of the list, and close is -1 if the gate does not close in that time.
  function automatic void window_from(int port, int queue, longint from, output longint open, output longint close);
    tsn_gate_model m;
    longint elapsed;
    longint lap;
    longint run_start;
    m = gate_model[port];
    open = -1;
    close = -1;
    if (!m.running || m.last_start < 0 || from < m.last_start)
      return;
    elapsed = (from - m.last_start) * 8;
    lap = elapsed - elapsed % m.cycle_ns;
    if (lap > 0)
      lap -= m.cycle_ns;
    run_start = -1;
    for (int k = 0; k < 5; k++) begin
      longint start;
      longint lap_end;
      start = lap + k * m.cycle_ns;
      lap_end = start + m.cycle_ns;
      foreach (m.gates[i]) begin
        longint stop;
        stop = start + m.interval[i];
        if (i == m.gates.size() - 1 || stop > lap_end)
          stop = lap_end;
        if (stop <= start)
          continue;
        if (m.gates[i][queue]) begin
          if (run_start < 0)
            run_start = start;
        end else begin
          if (run_start >= 0 && start > elapsed) begin
            open = m.last_start + (run_start + 7) / 8;
            close = m.last_start + (start + 7) / 8;
            return;
          end
          run_start = -1;
        end
        start = stop;
      end
    end
    if (run_start >= 0)
      open = m.last_start + (run_start + 7) / 8;
  endfunction

  // first cycle from a given one at which a queue stays open for the given number of cycles at
  // the pins, or -1 if the gate model has none
  function automatic longint first_fit(int port, int queue, longint from, longint need);
    longint open;
    longint close;
    longint at;
    at = from;
    for (int w = 0; w < 64; w++) begin
      window_from(port, queue, at, open, close);
      if (open < 0)
        return -1;
      if (open > at)
        at = open;
      if (close < 0 || close - at >= need)
        return at;
      at = close;
    end
    return -1;
  endfunction

  // Stored frames of one queue, in the order sent, on an egress that carries nothing else. Each
  // leaves in the first window that holds 8 + length + 9 byte times once it is stored whole and
  // the one ahead has left, within the given slack in cycles.
  task automatic expect_first_fit(string what, tsn_expect sent[$], int slack);
    longint line_free;
    line_free = -1;
    foreach (sent[i]) begin
      tsn_expect e;
      longint ready;
      longint due;
      e = sent[i];
      if (!e.seen) begin
        bench_error($sformatf("%s: frame %0d of %0d bytes never left egress %s while the list ran", what, e.frame.id,
                              e.frame.data.size(), e.egress ? "B" : "A"));
        continue;
      end
      ready = rx_end_cycle(e);
      if (line_free > ready)
        ready = line_free;
      due = first_fit(e.egress, e.cls.queue, ready + slack, 8 + e.frame.data.size() + STORED_LEAD_BYTES);
      $display("%s: frame %0d of %0d bytes ready at cycle %0d, due by %0d, out at %0d", what, e.frame.id,
               e.frame.data.size(), ready, due, e.cycle_tx);
      if (due >= 0 && e.cycle_tx > due + slack)
        bench_error($sformatf("%s: frame %0d of %0d bytes left egress %s %0d cycles after a window that held it opened",
                              what, e.frame.id, e.frame.data.size(), e.egress ? "B" : "A", e.cycle_tx - due));
      line_free = e.cycle_tx + 8 + e.out_length + 12;
    end
  endtask

  // Frames of 200 to 1,200 bytes of one PCP from port A, each followed by 1.5 times its length of
  // idle, over the given number of cycles of a list on egress B that starts 3 us ahead
  task automatic long_entry_traffic(string what, bit [7:0] gates[$], longint interval[$], longint cycle, int pcp,
                                    int laps);
    tsn_expect sent[$];
    int length[$];
    longint unsigned now;
    longint issued;
    longint pulse;
    longint first;
    longint stop;
    int draws;
    int gap;
    read_time(now);
    issued = core_cycle;
    load_gate_list(1, gates, interval, cycle, now + 3000, 8'hFF);
    start_gate_model(1, gates, interval, cycle);
    wait_config_done(1);
    pulse = first_pulse_after(1, issued);
    if (pulse < 0)
      wait_cycle_start(1, pulse);
    first = core_cycle + 1;
    stop = pulse + laps * cycle / 8;

    // Lengths are drawn again until, in every window of the queue that closes before the stop,
    // one frame is stored whole with 400 byte times or more left but too few for it, so that it
    // waits across the closing. A stored frame starts about 20 cycles after its last byte.
    for (draws = 1; draws <= 20_000; draws++) begin
      longint at;
      longint open;
      longint close;
      longint end_rx [$];
      bit held;
      length = {};
      end_rx = {};
      at = first;
      while (at < stop) begin
        length.push_back(200 + random_below(1001));
        end_rx.push_back(at + 8 + length[$]);
        at += 8 + length[$] + length[$] * 3 / 2;
      end
      held = 1;
      window_from(1, pcp, first, open, close);
      while (held && close >= 0 && close < stop) begin
        held = 0;
        foreach (end_rx[i]) begin
          longint left;
          left = close - end_rx[i] - 20;
          if (left >= 400 && left < 8 + length[i] + STORED_LEAD_BYTES - 20)
            held = 1;
        end
        window_from(1, pcp, close, open, close);
      end
      if (held)
        break;
    end
    if (draws > 20_000)
      bench_error($sformatf("%s: no draw of lengths leaves a frame waiting across every closing", what));
    $display("%s: %0d frames from cycle %0d, drawn %0d times", what, length.size(), first, draws);

    gate_checks = 1;
    gap = 12;
    foreach (length[i]) begin
      tsn_frame f;
      f = new_frame(0, DA_TRANSIENT, 1, 3'(pcp), 12'd7, length[i]);
      f.gap = gap;
      gap = length[i] * 3 / 2;
      sent.push_back(send(f));
      wait_rx_idle(0);
    end
    drain(real'(cycle) / 1000.0 + 20.0);
    gate_checks = 0;
    expect_first_fit(what, sent, 40);
    stop_short_list();
  endtask

  // Queue 0 closed for 20 us, open for 50 us and closed for 10 us, then queue 2 open in entries
  // 1 to 3 and 5 of a 92,258-ns cycle
  task automatic repair_case_26();
    bit [7:0] gates[$];
    longint interval[$];
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();

    gates = '{8'hFE, 8'hFF, 8'hFE};
    interval = '{20_000, 50_000, 10_000};
    long_entry_traffic("queue 0 open for 50 us", gates, interval, 80_000, 0, 4);

    gates = '{8'hC3, 8'hFD, 8'hC4, 8'hD4, 8'hA1, 8'hFF};
    interval = '{16_028, 19_978, 15_155, 19_910, 6_783, 14_000};
    long_entry_traffic("queue 2 open in entries 1 to 3 and 5", gates, interval, 92_258, 2, 2);
  endtask

  // 48 entries of 64 ns on egress B. Queue 0 is open in entry 0, entries 2 and 3, and entries 5
  // to 44 (320 byte times), queue 5 in entries 45 to 11 across the wrap (120 byte times).
  task automatic start_forty_entry_window(output longint pulse);
    bit [7:0] gates[$];
    longint interval[$];
    longint unsigned now;
    longint issued;
    gates = '{8'h35, 8'hFA, 8'h61, 8'h37, 8'hAC, 8'h63, 8'hF9, 8'hBF, 8'h65, 8'hAB, 8'h31, 8'hA7, 8'hDD, 8'h53,
              8'h89, 8'h0F, 8'h95, 8'h1B, 8'hC1, 8'h57, 8'h0D, 8'h83, 8'h59, 8'hDF, 8'hC5, 8'h4B, 8'h91, 8'h07,
              8'h9D, 8'hD3, 8'h49, 8'h8F, 8'hD5, 8'h9B, 8'h01, 8'hD7, 8'h4D, 8'h03, 8'h99, 8'h5F, 8'h85, 8'hCB,
              8'h51, 8'hC7, 8'h1D, 8'hB2, 8'hE8, 8'h6E};
    foreach (gates[i])
      interval.push_back(64);
    read_time(now);
    issued = core_cycle;
    load_gate_list(1, gates, interval, 3072, now + 3000, 8'hFF);
    start_gate_model(1, gates, interval, 3072);
    wait_config_done(1);
    pulse = first_pulse_after(1, issued);
    if (pulse < 0)
      wait_cycle_start(1, pulse);
    gate_checks = 1;
  endtask

  // 64 entries of 64 ns on egress B. Queue 0 is open in entries 0, 2, 4 and 6 and in entries 8 to
  // 47 (320 byte times), queue 5 in entries 48 to 63 (128 byte times).
  task automatic start_forty_after_four_windows(output longint pulse);
    bit [7:0] gates[$];
    longint interval[$];
    longint unsigned now;
    longint issued;
    gates = '{8'h15, 8'hDA, 8'h41, 8'h16, 8'h8D, 8'h42, 8'hD9, 8'h9E, 8'h45, 8'h8B, 8'h11, 8'h87, 8'hDD, 8'h53,
              8'h89, 8'h0F, 8'h95, 8'h1B, 8'hC1, 8'h57, 8'h0D, 8'h83, 8'h59, 8'hDF, 8'hC5, 8'h4B, 8'h91, 8'h07,
              8'h9D, 8'hD3, 8'h49, 8'h8F, 8'hD5, 8'h9B, 8'h01, 8'hD7, 8'h4D, 8'h03, 8'h99, 8'h5F, 8'h85, 8'hCB,
              8'h51, 8'hC7, 8'h1D, 8'h93, 8'hC9, 8'h4F, 8'h74, 8'hFA, 8'hA0, 8'h36, 8'hEC, 8'h62, 8'h38, 8'hBE,
              8'h24, 8'hAA, 8'hF0, 8'h66, 8'hFC, 8'h32, 8'hA8, 8'hEE};
    foreach (gates[i])
      interval.push_back(64);
    read_time(now);
    issued = core_cycle;
    load_gate_list(1, gates, interval, 4096, now + 3000, 8'hFF);
    start_gate_model(1, gates, interval, 4096);
    wait_config_done(1);
    pulse = first_pulse_after(1, issued);
    if (pulse < 0)
      wait_cycle_start(1, pulse);
    gate_checks = 1;
  endtask

  // wait until every frame of a list has left, or the limit has passed
  task automatic wait_all_seen(tsn_expect sent[$], real limit_ns);
    realtime give_up;
    give_up = $realtime + limit_ns;
    foreach (sent[i])
      while (!sent[i].seen && $realtime < give_up)
        wait_cycles(16);
  endtask

  // Four frames of queue 0, 100 to 400 byte times apart, that only the window of 40 entries
  // holds. Each must leave in the first such window in which it is the head, one a cycle.
  task automatic frames_for_forty_entries(string what, int length, longint cycle_ns);
    tsn_expect sent[$];
    for (int i = 0; i < 4; i++) begin
      tsn_frame f;
      f = new_frame(0, DA_TRANSIENT, 1, 0, 12'd7, length);
      f.gap = 100 + random_below(301);
      sent.push_back(send(f));
    end
    wait_rx_idle(0);

    // Waits up to 16 cycles, so that frames that each pass a few windows are still seen and
    // reported late rather than missing.
    wait_all_seen(sent, 16.0 * cycle_ns);
    gate_checks = 0;
    expect_first_fit(what, sent, 40);
    stop_short_list();
    drain(20);
  endtask

  // A 320-byte head of queue 0 that no window holds (337 byte times), 60 frames of 64 bytes
  // behind it, and 200 us later 20 frames of queue 5, on a list that runs
  task automatic unfit_head_then_queue_5(longint cycle_ns);
    tsn_expect held;
    tsn_expect behind[$];
    tsn_expect later[$];
    longint watch_from;
    longint dropped_at;
    longint opened;
    longint window[$];
    int count[$];
    realtime give_up;
    bit [31:0] value;
    held = send(new_frame(0, DA_TRANSIENT, 1, 0, 12'd7, 320));
    for (int i = 0; i < 60; i++)
      behind.push_back(send(new_frame(0, DA_TRANSIENT, 1, 0, 12'd7, 64)));
    if (held.fate != FATE_DROP)
      bench_error("the model does not drop the 320-byte frame of queue 0");

    // dropped after the second cycle start once it is stored whole, one cycle of slack
    while (!held.frame.sent)
      @(negedge clk_core);
    watch_from = rx_end_cycle(held) + 16;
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
        $display("320-byte head of queue 0 stored at cycle %0d, dropped by cycle %0d, after %0d cycle starts",
                 rx_end_cycle(held), dropped_at, starts);
      end else if (starts >= 3 || $realtime > give_up) begin
        bench_error($sformatf("the 320-byte head of queue 0 was not dropped by the third cycle start after it was stored (DROPS_B %0d)",
                              value));
        break;
      end
    end

    // three 64-byte frames in each window of 40 entries, fewer only in the first and the last
    wait_rx_idle(0);
    wait_ns(200_000);
    foreach (behind[i]) begin
      if (!behind[i].seen) begin
        bench_error($sformatf("frame %0d of 64 bytes never left egress B behind the 320-byte head", behind[i].frame.id));
        break;
      end
      opened = last_pulse_before(1, behind[i].cycle_tx);
      if (window.size() > 0 && window[$] == opened)
        count[$]++;
      else begin
        window.push_back(opened);
        count.push_back(1);
      end
    end
    foreach (window[k]) begin
      if (k > 0 && first_pulse_after(1, window[k - 1]) != window[k])
        bench_error($sformatf("no frame of 64 bytes in the window of 40 entries after the cycle start at %0d",
                              first_pulse_after(1, window[k - 1])));
      if (k > 0 && k < window.size() - 1 && count[k] != 3)
        bench_error($sformatf("%0d frames of 64 bytes in the window of 40 entries after the cycle start at %0d, expected 3",
                              count[k], window[k]));
    end
    if (behind[$].seen) begin
      $display("last of 60 frames of 64 bytes left %0.1f us after the 320-byte head arrived",
               (behind[$].t_tx - held.frame.t_rx) / 1000.0);
      if (behind[$].t_tx - held.frame.t_rx > 100_000.0)
        bench_error($sformatf("the last of 60 frames of 64 bytes left %0.1f us after the 320-byte head arrived",
                              (behind[$].t_tx - held.frame.t_rx) / 1000.0));
    end

    // Queue 5 takes one frame a cycle, and the frames come faster than that, so the last one
    // may leave several cycles after it arrived.
    for (int i = 0; i < 20; i++) begin
      tsn_frame f;
      f = new_frame(0, DA_TRANSIENT, 1, 5, 12'd7, 64);
      f.gap = 300;
      later.push_back(send(f));
    end
    wait_rx_idle(0);
    wait_all_seen(later, 12.0 * cycle_ns);
    gate_checks = 0;
    expect_first_fit("queue 5 after the drop", later, 40);
    if (held.seen)
      bench_error($sformatf("frame %0d of 320 bytes left egress B, no window holds it", held.frame.id));
    reg_expect(REG_DROPS + 16'h4, 1, '1, "(DROPS_B)");
    stop_short_list();
    drain(60);
  endtask

  // Four 290-byte frames of queue 0 need 307 byte times each and fit only the window of 40
  // entries, one a cycle.
  task automatic repair_case_27();
    longint pulse;
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();
    start_forty_entry_window(pulse);
    frames_for_forty_entries("window of 40 entries after one of two", 290, 3072);
  endtask

  task automatic repair_case_28();
    longint pulse;
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();
    start_forty_entry_window(pulse);
    unfit_head_then_queue_5(3072);
  endtask

  // The same two cases where the window of 40 entries follows four windows of one entry, so
  // the look-ahead holds four window ends when it must start reading the long window.
  task automatic repair_case_31();
    longint pulse;
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();
    start_forty_after_four_windows(pulse);
    unfit_head_then_queue_5(4096);
  endtask

  task automatic repair_case_32();
    longint pulse;
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();
    start_forty_after_four_windows(pulse);
    frames_for_forty_entries("window of 40 entries after four of one", 300, 4096);
  endtask

  // Queues 0 to 6 open in turn for 11 entries of 64 ns on egress B, then queue 7 alone for 17
  task automatic start_staggered_windows(output longint pulse);
    bit [7:0] gates[$];
    longint interval[$];
    longint unsigned now;
    longint issued;
    gates = '{8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h01, 8'h03, 8'h03, 8'h03, 8'h03, 8'h03, 8'h02, 8'h06, 8'h06,
              8'h06, 8'h06, 8'h06, 8'h04, 8'h0C, 8'h0C, 8'h0C, 8'h0C, 8'h0C, 8'h08, 8'h18, 8'h18, 8'h18, 8'h18,
              8'h18, 8'h10, 8'h30, 8'h30, 8'h30, 8'h30, 8'h30, 8'h20, 8'h60, 8'h60, 8'h60, 8'h60, 8'h60, 8'h40,
              8'h40, 8'h40, 8'h40, 8'h40, 8'h40};
    while (gates.size() < 64)
      gates.push_back(8'h80);
    foreach (gates[i])
      interval.push_back(64);
    read_time(now);
    issued = core_cycle;
    load_gate_list(1, gates, interval, 4096, now + 3000, 8'hFF);
    start_gate_model(1, gates, interval, 4096);
    wait_config_done(1);
    pulse = first_pulse_after(1, issued);
    if (pulse < 0)
      wait_cycle_start(1, pulse);
    gate_checks = 1;
  endtask

  // Cyclic frames of queue 7 reach egress B with about 100 byte times of its window left and the
  // line idle, while queues 0 to 6 hold stored frames. Each must cut through at the latency it
  // has with every gate open.
  task automatic repair_case_29();
    localparam bit [47:0] DA_STREAM = 48'h00_AB_00_00_00_00;
    tsn_expect probe;
    tsn_expect cyclic[$];
    longint pulse;
    real fixed;
    int cut;
    cfg.stream[0][0] = make_stream(DA_STREAM, 12'd5, 7, 1, 64);
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    cfg.cut_through[1] = 1;
    write_stream(0, 0);
    write_ctrl();

    probe = send(new_frame(0, DA_STREAM, 1, 7, 12'd5, 64), PATH_CUT);
    drain(10);
    if (!probe.seen)
      return;
    fixed = (probe.t_tx - probe.frame.t_rx) / core_period;
    $display("cyclic frame with every gate open: latency %0.2f cycles", fixed);

    // four frames of each lower queue first, then one more of each every other cycle
    start_staggered_windows(pulse);
    for (int i = 0; i < 28; i++)
      void'(send(new_frame(0, DA_TRANSIENT, 1, 3'(i % 7), 12'd7, 64)));
    wait_rx_idle(0);
    for (int k = 0; k < 24; k++) begin
      wait_cycle_start(1, pulse);
      if (k % 2)
        continue;
      wait_cycles(int'(pulse + 376 + random_below(9) - core_cycle));
      cyclic.push_back(send(new_frame(0, DA_STREAM, 1, 7, 12'd5, 64), PATH_CUT));
      for (int q = 0; q < 7; q++)
        void'(send(new_frame(0, DA_TRANSIENT, 1, 3'(q), 12'd7, 64)));
    end
    wait_rx_idle(0);
    wait_cycles(4 * 512);
    gate_checks = 0;

    cut = 0;
    foreach (cyclic[i]) begin
      real latency;
      if (!cyclic[i].seen) begin
        bench_error($sformatf("cyclic frame %0d of queue 7 never left egress B while the list ran", cyclic[i].frame.id));
        continue;
      end
      latency = (cyclic[i].t_tx - cyclic[i].frame.t_rx) / core_period;
      if (latency <= fixed + 1.01)
        cut++;
      else
        bench_error($sformatf("cyclic frame %0d of queue 7 left egress B %0.1f cycles after it arrived, stored, not cut through (%0.1f with every gate open)",
                              cyclic[i].frame.id, latency, fixed));
    end
    $display("%0d of %0d cyclic frames cut through with queues 0 to 6 holding frames", cut, cyclic.size());
    stop_short_list();
    drain(40);
  endtask

  // Queue 0 open in every entry of 32 entries of 64 ns takes the look-ahead far ahead for a
  // 1,500-byte frame, so the look-ahead of the other queues falls behind the time. 64-byte
  // frames that then reach those queues may leave only in a window that holds them, and the
  // others are dropped. Both egresses run it.
  task automatic repair_case_30();
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();
    gate_checks = 1;
    for (int egress = 0; egress < 2; egress++) begin
      bit [7:0] gates[$];
      longint interval[$];
      longint unsigned now;
      longint pulse;
      tsn_expect big;
      bit [31:0] drops_before;
      bit [31:0] drops_after;
      int unfit;
      int either;
      for (int i = 0; i < 32; i++) begin
        gates.push_back((8'(next_random()) & 8'hFE) | 8'h01);
        interval.push_back(64);
      end
      read_time(now);
      load_gate_list(egress, gates, interval, 2048, now + 3000, 8'hFF);
      start_gate_model(egress, gates, interval, 2048);
      wait_config_done(egress);
      repeat (3)
        wait_cycle_start(egress, pulse);
      reg_read(REG_DROPS + 16'(4 * egress), drops_before);
      big = send(new_frame(1 - egress, DA_TRANSIENT, 1, 0, 12'd7, 1500));
      unfit = 0;
      either = 0;
      for (int i = 0; i < 24; i++) begin
        tsn_expect e;
        e = send(new_frame(1 - egress, DA_TRANSIENT, 1, 3'(1 + random_below(7)), 12'd7, 64));
        unfit += (e.fate == FATE_DROP);
        either += (e.fate == FATE_EITHER);
      end
      drain(100);
      wait_ns(40 * 2048);
      reg_read(REG_DROPS + 16'(4 * egress), drops_after);
      $display("case 30: egress %s, %0d of 24 frames of 64 bytes fit no window, %0d dropped", egress ? "B" : "A",
               unfit, drops_after - drops_before);
      if (!big.seen)
        bench_error($sformatf("egress %s: the 1,500-byte frame of queue 0 never left, its gate open in every entry",
                              egress ? "B" : "A"));
      if (drops_after - drops_before < unfit || drops_after - drops_before > unfit + either)
        bench_error($sformatf("egress %s: %0d frames that no window holds, %0d dropped", egress ? "B" : "A", unfit,
                              drops_after - drops_before));
      gate_model[egress].running = 0;
      set_idle_gates(egress, 8'hFF);
      wait_cycles(100);
    end
  endtask
