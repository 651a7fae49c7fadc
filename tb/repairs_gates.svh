  // repaired faults: cases 4 5 7 10 11 17 18 22 23 24 (tasks repair_case_N, called by run_repairs)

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
