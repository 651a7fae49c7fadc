  // repaired faults: cases 2 6 15 21 (tasks repair_case_N, called by run_repairs)

  // port A exchange stream, 10 slot words from word 4
  localparam bit [47:0] DA_SLOT = 48'h00_EE_00_00_00_00;

  int waits_unused;

  // EXCHANGE_EN cleared while a frame's slot or its tail leaves tx_b: the frame keeps its exchange
  task automatic repair_case_2();
    realtime clear_ns [2];
    bit [31:0] front;
    bit [31:0] words[$];

    cfg.stream[0][0] = make_stream(DA_SLOT, 12'd20, 6, 1, 1522, 1, 4, 10, 0, 0);
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    cfg.cut_through[0] = 1;
    cfg.cut_through[1] = 1;
    cfg.exchange_en = 1;
    write_stream(0, 0);
    for (int w = 0; w < 10; w++) begin
      write_out_word(0, w, 32'hA5A5_0000 + 32'(w));
      write_out_word(1, w, 32'hA5A5_0100 + 32'(w));
    end
    write_ctrl();

    // Slot words 4 to 13 leave tx_b from byte 24 of the preamble and frame (192 ns after tx_en
    // rises) to byte 64 (512 ns). The first clear lands in the slot, the second after it.
    clear_ns[0] = 180.0;
    clear_ns[1] = 520.0;
    for (int k = 0; k < 2; k++) begin
      realtime t_en;
      realtime t_done;
      write_ldi_ctrl();
      void'(send(new_frame(0, DA_SLOT, 1, 6, 12'd20, 100), PATH_CUT));
      wait (tx_en[1] === 1'b1);
      t_en = $realtime;
      wait_ns(clear_ns[k]);
      reg_write(REG_LDI_CTRL, 32'h0);
      t_done = $realtime;
      if (tx_en[1] !== 1'b1 || t_done - t_en > 800.0)
        bench_error($sformatf("LDI_CTRL = 0 ended %0.1f ns after the frame started on tx_b, too late",
                              t_done - t_en));
      drain(20);

      // the good end publishes the slot
      reg_read(REG_LDI_IN_FRONT, front);
      if (front[0] != !k[0])
        bench_error($sformatf("EXCHANGE_EN cleared %0.0f ns into the frame: LDI_IN_FRONT_A bit 0 is %0d, expected %0d",
                              clear_ns[k], front[0], !k[0]));
      read_in_slot(0, 0, front[0], words);
      if (ldi.match_good(0, 0, words) != k)
        bench_error($sformatf("EXCHANGE_EN cleared %0.0f ns into the frame: front bank holds good slot %0d, expected %0d",
                              clear_ns[k], ldi.match_good(0, 0, words), k));
    end

    // a frame that starts with EXCHANGE_EN clear has no exchange
    cfg.exchange_en = 0;
    void'(send(new_frame(0, DA_SLOT, 1, 6, 12'd20, 100), PATH_CUT));
    drain(20);
    reg_expect(REG_LDI_IN_FRONT, 32'h0, '1, "LDI_IN_FRONT_A after a frame without exchange");
  endtask

  // presetn around an LDI_OUT write: around the edge that starts the access phase (19 ns after psel)
  // and the edge at which the memory takes the word (39 ns)
  localparam real IMAGE_RESET_NS [12] = '{1.0, 18.9, 19.0, 19.1, 21.0, 25.0, 30.0, 35.0, 38.9, 39.0, 39.1, 41.0};

  task automatic repair_case_6();
    bit [31:0] front;
    bit [31:0] value;
    bit [31:0] words[$];
    bit [31:0] rdata;
    bit err;

    // An image write cut by presetn writes its word whole or not at all, and nothing else.
    reg_write(REG_LDI_IN, 32'h1111_0000);
    write_out_word(0, 0, 32'h2222_0000);
    for (int trial = 0; trial < $size(IMAGE_RESET_NS); trial++) begin
      int word;
      bit [31:0] old_value;
      bit [31:0] new_value;
      word = 100 + trial;
      old_value = 32'hC0DE_0000 + 32'(word);
      new_value = ~old_value;
      write_out_word(0, word, old_value);
      reg_write(REG_LDI_IN + 16'(4 * word), 32'h3333_0000 + 32'(word));
      fork
        apb_access(1, REG_LDI_OUT + 16'(4 * word), new_value, rdata, err, waits_unused);
        begin
          wait (psel === 1'b1);
          #(IMAGE_RESET_NS[trial]);
          presetn = 0;
          apb_abort = 1;
        end
      join
      apb_abort = 0;
      repeat (5) @(posedge pclk);
      #1;
      presetn = 1;
      repeat (2) @(posedge pclk);
      reg_read(REG_LDI_OUT + 16'(4 * word), value);
      if (value == old_value || value == new_value)
        $display("presetn %0.1f ns into an LDI_OUT write: the word reads the %s value", IMAGE_RESET_NS[trial],
                 value == new_value ? "new" : "old");
      else
        bench_error($sformatf("presetn %0.1f ns into an LDI_OUT write of %08h over %08h: reads %08h",
                              IMAGE_RESET_NS[trial], new_value, old_value, value));
      ldi.out_image[word] = value;
      reg_expect(REG_LDI_IN + 16'(4 * word), 32'h3333_0000 + 32'(word), '1, "beside an LDI_OUT write cut by presetn");
      reg_expect(REG_LDI_IN, 32'h1111_0000, '1, "LDI_IN word 0 after presetn");
      reg_expect(REG_LDI_OUT, 32'h2222_0000, '1, "LDI_OUT word 0 after presetn");
    end

    // A core reset while frames write their slots leaves the front banks and the outbound image alone.
    cfg.stream[0][0] = make_stream(DA_SLOT, 12'd20, 6, 1, 1522, 1, 4, 10, 0, 0);
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    cfg.cut_through[0] = 1;
    cfg.cut_through[1] = 1;
    cfg.exchange_en = 1;
    for (int w = 0; w < 10; w++) begin
      write_out_word(0, w, 32'hA5A5_0000 + 32'(w));
      write_out_word(1, w, 32'hA5A5_0100 + 32'(w));
    end
    for (int k = 0; k < 3; k++) begin
      bit [31:0] slot[$];
      write_stream(0, 0);
      write_ldi_ctrl();
      write_ctrl();
      void'(send(new_frame(0, DA_SLOT, 1, 6, 12'd20, 100), PATH_CUT));
      drain(20);
      reg_read(REG_LDI_IN_FRONT, front);
      read_in_slot(0, 0, front[0], slot);

      void'(send(new_frame(0, DA_SLOT, 1, 6, 12'd20, 100), PATH_CUT));
      wait (tx_en[1] === 1'b1);

      // tx_en rises at a core clock edge, so the reset falls 2.5 ns after one
      wait_ns(150.0 + 130.0 * k + 2.5);
      sb.forgive_all();
      rst_core_n = 0;
      wait_ns(150);
      @(posedge clk_core);
      #1;
      rst_core_n = 1;
      do
        apb_access(0, REG_ID, 0, rdata, err, waits_unused);
      while (err);
      wait_rx_idle(0);

      reg_expect(REG_LDI_IN_FRONT, front, '1, "LDI_IN_FRONT_A after a core reset during a slot");
      read_in_slot(0, 0, front[0], words);
      if (words != slot)
        bench_error($sformatf("core reset %0.0f ns into a slot: the front bank of stream 0 changed",
                              150.0 + 130.0 * k));
      for (int w = 0; w < 10; w++) begin
        reg_expect(REG_LDI_OUT + 16'(4 * w), 32'hA5A5_0000 + 32'(w), '1, "LDI_OUT after a core reset");
        reg_expect(REG_LDI_OUT + 16'(4 * (256 + w)), 32'hA5A5_0100 + 32'(w), '1, "LDI_OUT after a core reset");
      end
    end
  endtask

  // rst_core_n falls while an access waits for the core: it ends with PSLVERR, or normally with the
  // answer the core gave before the reset
  task automatic access_into_core_reset(bit write, bit [15:0] addr, real delay, output bit [31:0] rdata,
                                        output bit err);
    bit [31:0] id_value;
    bit id_err;
    int ticket;
    int waits;
    ticket = apb_queue_request(write, addr, 32'h0);
    wait (psel === 1'b1);
    #(delay);
    rst_core_n = 0;
    apb_wait(ticket, rdata, err, waits);
    wait_ns(100);
    @(posedge clk_core);
    #1;
    rst_core_n = 1;
    do
      apb_access(0, REG_ID, 0, id_value, id_err, waits);
    while (id_err);
  endtask

  localparam bit [15:0] REG_HOLE = 16'h0018;

  task automatic repair_case_15();
    int normal [4];
    int refused [4];
    string what [4];

    // FREEZE survives the core reset, so LDI_CTRL reads 0x2 on both sides of it
    reg_write(REG_LDI_CTRL, 32'h2);
    what[0] = "ID read";
    what[1] = "LDI_CTRL read";
    what[2] = "read of the hole at 0018";
    what[3] = "write to the hole at 0018";
    // rst_core_n 40 to 157 ns after psel spans the core's answer for own and unit registers
    for (int kind = 0; kind < 4; kind++) begin
      normal[kind] = 0;
      refused[kind] = 0;
      for (int step = 0; step < 40; step++) begin
        real delay;
        bit [31:0] rdata;
        bit [31:0] expected;
        bit err;
        delay = 40.0 + 3.0 * step;
        case (kind)
          0: access_into_core_reset(0, REG_ID, delay, rdata, err);
          1: access_into_core_reset(0, REG_LDI_CTRL, delay, rdata, err);
          2: access_into_core_reset(0, REG_HOLE, delay, rdata, err);
          default: access_into_core_reset(1, REG_HOLE, delay, rdata, err);
        endcase
        expected = kind == 0 ? ID_VALUE : kind == 1 ? 32'h2 : 32'h0;
        if (err)
          refused[kind]++;
        else
          normal[kind]++;
        if (err ? rdata != 0 : (kind >= 2 || rdata != expected))
          bench_error($sformatf("%s with rst_core_n %0.1f ns after psel: pslverr %0d, prdata %08h", what[kind],
                                delay, err, rdata));
      end
      $display("%s into a core reset: %0d normal ends, %0d with PSLVERR", what[kind], normal[kind],
               refused[kind]);
    end
  endtask

  // GCL words 2 to 9 of both banks of port A, and the bank that the host reaches
  bit [31:0] gcl_bank [2][10];
  int        gcl_admin;

  // cycle start and base time of the last change at the present increment (gcl_pulse -1: none)
  longint          gcl_pulse;
  longint unsigned gcl_base;

  // An access started this many cycles before the cycle start at S reaches the sequencer about
  // as the hold begins.
  localparam int AIM_CYCLES = 20;

  // One list change of port A to GCL_A[0] = 0x010003E8, GCL_A[1] = 0x020003E8, C = 2,000 and N = 2,
  // with S at least 50 cycles away from the running list's cycle starts. With burst set, reads and
  // writes of GCL_A[2] to GCL_A[9] run back to back from about 60 cycles before S to 40 after it.
  // One pause in them starts a read (aim_read) or a write AIM_CYCLES - aim cycles before the
  // expected cycle start. With check set, words 2 to 9 of the new admin bank are read back after S.
  task automatic gcl_change_21(string label, real increment, bit burst, bit check, int aim, bit aim_read,
                               int normal [2], int extra_limit, inout longint unsigned last_base,
                               inout int next_word, inout int longest, inout int refused);
    longint unsigned now;
    longint unsigned base;
    longint cycle_read;
    int uncertainty;
    longint expected;
    longint aim_cycle;
    longint pulse;
    longint unsigned lead;
    longint unsigned rest;
    longint unsigned margin;
    int pending;
    int entry [$];
    bit write [$];
    bit [31:0] data [$];
    bit [31:0] result [$];
    bit failed [$];
    int waits [$];
    longint done [$];
    bit [31:0] landed [10];
    bit open_write [10];
    bit aimed;

    reg_write(gcl_reg(0, 0), 32'h0100_03E8);
    reg_write(gcl_reg(0, 1), 32'h0200_03E8);
    reg_write(gate_reg(0, GATE_CYCLE), 32'd2000);
    reg_write(gate_reg(0, GATE_LENGTH), 32'd2);
    read_time_at(now, cycle_read, uncertainty);
    lead = 1044 + longint'(100.0 * increment);
    margin = 50 + longint'(50.0 * increment);
    base = now + lead;
    rest = (base - last_base) % 2000;
    if (rest < margin)
      base += margin - rest;
    else if (rest > 2000 - margin)
      base += 2000 + margin - rest;
    last_base = base;

    // expected cycle start at S, from the time read or from the last cycle start at S
    if (gcl_pulse < 0)
      expected = cycle_read + longint'(real'(base - now) / increment) + 3;
    else
      expected = gcl_pulse + longint'(real'(base - gcl_base) / increment + 0.5);
    aim_cycle = expected - AIM_CYCLES + aim;
    reg_write(gate_reg(0, GATE_BASE_LO), base[31:0]);
    reg_write(gate_reg(0, GATE_BASE_HI), base[63:32]);
    reg_write(gate_reg(0, GATE_CTRL), 32'h0000_FF03);
    pending = gcl_admin;

    if (burst) begin
      aimed = 0;
      while (core_cycle < expected - 60)
        wait_cycles(1);
      while (core_cycle < expected + 40 && entry.size() < 8) begin
        bit [31:0] rdata;
        bit err;
        int count;
        bit next_write;
        next_write = next_word % 2 == 0;
        if (!aimed && core_cycle >= aim_cycle - 24) begin
          while (core_cycle < aim_cycle)
            wait_cycles(1);
          aimed = 1;
          next_write = !aim_read;
        end
        entry.push_back(2 + next_word % 8);
        write.push_back(next_write);
        data.push_back({8'hA0 + 8'(next_word % 64), 24'(next_word)});
        next_word++;
        apb_access(write[$], gcl_reg(0, entry[$]), data[$], rdata, err, count);
        result.push_back(rdata);
        failed.push_back(err);
        waits.push_back(count);
        done.push_back(core_cycle);
      end
    end
    pulse_after(0, expected - 30 - uncertainty, pulse);
    if (pulse < 0)
      return;
    if (pulse > expected + 30 + uncertainty)
      bench_error($sformatf("%s: cycle start at S came %0d cycles after the expected one", label, pulse - expected));
    gcl_pulse = pulse;
    gcl_base = base;

    // An access ended before S if its last edge came 8 cycles before the pulse, the most that
    // cycle_start_p may lag a boundary. Later ones may reach either bank.
    foreach (landed[e])
      open_write[e] = 0;
    foreach (entry[i]) begin
      string what;
      bit early;
      early = done[i] < pulse - 8;
      what = $sformatf("%s: GCL_A[%0d] %s ending %0d cycles from the cycle start at S", label, entry[i],
                       write[i] ? "write" : "read", done[i] - pulse);
      longest = waits[i] - normal[write[i]] > longest ? waits[i] - normal[write[i]] : longest;
      refused += failed[i];

      // No PSLVERR, and at most extra_limit clk_core cycles late. The limit has one pclk and one
      // clk_core cycle more for the phases of the two crossings.
      if (failed[i])
        bench_error($sformatf("%s: answered with PSLVERR after %0d pclk waits", what, waits[i]));
      else if ((waits[i] - normal[write[i]]) * 20 > extra_limit * 8 + 28)
        bench_error($sformatf("%s: %0d pclk waits, normal %0d", what, waits[i], normal[write[i]]));
      if (write[i]) begin
        if (early)
          gcl_bank[pending][entry[i]] = data[i];
        else begin
          open_write[entry[i]] = 1;
          landed[entry[i]] = data[i];
        end
      end else if (result[i] != gcl_bank[pending][entry[i]] && (early || result[i] != gcl_bank[1 - pending][entry[i]]))
        bench_error($sformatf("%s: read %08h, expected %08h%s", what, result[i], gcl_bank[pending][entry[i]],
                              early ? "" : $sformatf(" or %08h", gcl_bank[1 - pending][entry[i]])));
    end
    while (core_cycle < pulse + 40)
      wait_cycles(1);
    reg_expect(gate_reg(0, GATE_CTRL), 32'h0000_FF01, '1, {label, ", GATE_CTRL_A after S"});

    // the old operational bank is the admin bank now
    gcl_admin = 1 - pending;
    if (!check)
      return;
    for (int e = 2; e < 10; e++) begin
      bit [31:0] value;
      reg_read(gcl_reg(0, e), value);
      if (open_write[e] && value == landed[e])
        gcl_bank[gcl_admin][e] = value;
      else if (open_write[e] && value == gcl_bank[gcl_admin][e])
        gcl_bank[pending][e] = landed[e];
      else if (value != gcl_bank[gcl_admin][e])
        bench_error($sformatf("%s: GCL_A[%0d] of the admin bank reads %08h after S, expected %08h%s", label, e,
                              value, gcl_bank[gcl_admin][e],
                              open_write[e] ? $sformatf(" or %08h", landed[e]) : ""));
    end
  endtask

  // GCL accesses back to back across list starts at increments from 12.8 down to 0.5 ns a cycle
  task automatic repair_case_21();
    real increment [8] = '{8.0, 6.0, 4.0, 2.0, 1.0, 0.5, 1.3, 12.8};
    int changes [8] = '{6, 3, 4, 2, 2, 1, 2, 2};
    int limit [8] = '{12, 12, 12, 12, 12, 34, 34, 34};
    int aim [6] = '{0, 0, 1, 2, -1, -2};
    int normal [2];
    longint unsigned last_base;
    int next_word;
    int longest;
    int refused;
    bit [31:0] rdata;
    bit err;

    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();

    // known words in both banks: one change to fill the other bank
    gcl_admin = 0;
    gcl_pulse = -1;
    for (int b = 0; b < 2; b++) begin
      for (int e = 2; e < 10; e++) begin
        gcl_bank[gcl_admin][e] = {8'h5A, 8'(b), 16'(e)};
        reg_write(gcl_reg(0, e), gcl_bank[gcl_admin][e]);
      end
      if (b == 0)
        gcl_change_21("filling the banks", 8.0, 0, 0, 0, 0, normal, 0, last_base, next_word, longest, refused);
    end

    // normal access times, with no change pending
    normal = '{0, 0};
    for (int i = 0; i < 4; i++) begin
      int waits;
      apb_access(i[0], gcl_reg(0, 9), gcl_bank[gcl_admin][9], rdata, err, waits);
      normal[i[0]] = waits > normal[i[0]] ? waits : normal[i[0]];
    end

    // The first change at each increment is placed by a time read, the later ones by the cycle
    // start before them, so that their aimed accesses meet the start of the hold.
    next_word = 0;
    foreach (increment[k]) begin
      longint unsigned whole;
      whole = longint'($floor(increment[k]));
      reg_write(REG_TIME_INCR_NS, 32'(whole));
      reg_write(REG_TIME_INCR_FRAC, 32'(longint'((increment[k] - real'(whole)) * 4294967296.0 + 0.5)));
      gcl_pulse = -1;
      refused = 0;
      longest = 0;
      for (int c = 0; c < changes[k]; c++)
        gcl_change_21($sformatf("%0.1f ns a cycle, change %0d", increment[k], c + 1), increment[k], 1, 1, aim[c],
                      c != 5, normal, limit[k], last_base, next_word, longest, refused);
      $display("%0.1f ns a cycle: %0d list changes, %0d GCL accesses with PSLVERR, at most %0d pclk waits beyond the normal %0d (read) and %0d (write)",
               increment[k], changes[k], refused, longest, normal[0], normal[1]);
    end
    gcl_change_21("last change", 12.8, 0, 1, 0, 0, normal, 0, last_base, next_word, longest, refused);
  endtask
