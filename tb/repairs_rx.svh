  // repaired faults: cases 13 14 (tasks repair_case_N, called by run_repairs)

  // A frame on the wire when the core reset ends is not taken, neither from its preamble nor from a
  // 0xD5 byte further on. Both ports at once, then a good frame on each.
  task automatic repair_case_13();
    tsn_frame f;
    int sent [2];

    // rx_dv rises in the reset, the SFD comes after the release
    rst_core_n = 0;
    wait_ns(100);
    for (int p = 0; p < 2; p++) begin
      f = new_frame(p, DA_TRANSIENT, 0, 0, 0, 64);
      f.preamble = 40;
      void'(send(f, PATH_STORE));
      sent[p] = tx_count[1 - p];
    end
    wait (rx_busy[0] && rx_busy[1]);
    wait_ns(100);
    @(posedge clk_core);
    #1;
    rst_core_n = 1;
    wait_cycles(2);
    repeat (3) @(posedge pclk);
    reg_write(REG_CTRL, 32'h3);
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    wait_rx_idle(0);
    wait_rx_idle(1);
    wait_cycles(100);
    for (int p = 0; p < 2; p++)
      if (tx_count[1 - p] != sent[p])
        bench_error($sformatf("port %s took a frame whose preamble began in the core reset", p ? "B" : "A"));

    // the reset ends in the payload, and the rest of it is 0xD5
    for (int p = 0; p < 2; p++) begin
      f = new_frame(p, DA_TRANSIENT, 0, 0, 0, 300);
      for (int i = 64; i < 296; i++)
        f.data[i] = 8'hD5;
      repeat (4)
        void'(f.data.pop_back());
      f.append_fcs(0);
      void'(send(f, PATH_STORE));
    end
    wait (rx_byte_index[0] >= 20 && rx_byte_index[1] >= 20);
    sb.forgive_all();
    rst_core_n = 0;
    wait_ns(100);
    @(posedge clk_core);
    #1;
    rst_core_n = 1;
    wait_cycles(2);
    repeat (3) @(posedge pclk);
    reg_write(REG_CTRL, 32'h3);
    wait_rx_idle(0);
    wait_rx_idle(1);
    wait_cycles(100);
    for (int p = 0; p < 2; p++) begin
      reg_expect(REG_FCS_ERRORS + 16'(4 * p), 0, '1,
                 $sformatf("FCS_ERRORS_%s after a frame tail of 0xD5 bytes at the release", p ? "B" : "A"));
      reg_expect(REG_DROPS + 16'(4 * p), 0, '1, $sformatf("DROPS_%s after the release", p ? "B" : "A"));
    end

    // the next frames are taken
    for (int p = 0; p < 2; p++)
      void'(send(new_frame(p, DA_TRANSIENT, 0, 0, 0, 64), PATH_STORE));
    drain(20);
  endtask

  // The rx clock of port A stops with rx_dv high for 800 ns in the preamble, at the SFD or within the
  // first frame bytes. Each time the loss is flagged, the frame is dropped and its rest discarded, and
  // a good frame afterwards clears STATUS.
  task automatic repair_case_14();
    tsn_frame f;
    tsn_expect e;
    bit [31:0] value;
    realtime stopped;
    int stops;
    int stop_at [9] = '{-7, -3, -1, 0, 1, 2, 3, 4, 5};

    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();
    reg_write(REG_IRQ_ENABLE, 32'h0C);

    // no byte after the SFD, and a long preamble, on a running clock
    f = new_frame(0, DA_TRANSIENT, 0, 0, 0, 64);
    f.data = {};
    rx_queue[0].push_back(f);
    f = new_frame(0, DA_TRANSIENT, 0, 0, 0, 64);
    f.preamble = 40;
    void'(send(f, PATH_STORE));
    drain(20);
    reg_expect(REG_STATUS, 0, 32'h1, "RX_CLK_LOST_A on a running clock");
    reg_expect(REG_FCS_ERRORS, 0, '1, "FCS_ERRORS_A after a frame without bytes");

    // stops at byte index at (-1 is the SFD), that is after at + 1 frame bytes
    stops = 0;
    foreach (stop_at[i]) begin
      f = new_frame(0, DA_TRANSIENT, 0, 0, 0, 100);
      e = send(f, PATH_STORE);

      // a stored frame whose clock stops is dropped, wherever the stop falls
      e.fate = FATE_DROP;
      sb.must_send[1]--;
      wait (rx_busy[0] && rx_byte_index[0] == stop_at[i]);
      rx_stop_request[0] = 1;
      wait (!rx_run[0]);
      stopped = $realtime;
      stops++;
      wait_ns(300);
      reg_read(REG_STATUS, value);
      if (!value[0])
        bench_error($sformatf("rx_clk_a stopped at byte %0d: STATUS.RX_CLK_LOST_A not set", stop_at[i]));
      expect_irq_status(IRQ_RX_CLK_LOST, 1, $sformatf("RX_CLK_LOST_A, clock stopped at byte %0d", stop_at[i]));
      if (irq !== 1'b1)
        bench_error($sformatf("rx_clk_a stopped at byte %0d: irq low", stop_at[i]));
      if ($realtime < stopped + 800.0)
        wait_ns(stopped + 800.0 - $realtime);
      rx_stop_request[0] = 0;
      wait_rx_idle(0);

      // the rest is discarded, the next good frame passes and clears STATUS
      void'(send(new_frame(0, DA_TRANSIENT, 0, 0, 0, 64), PATH_STORE));
      drain(20);
      if (e.seen)
        bench_error($sformatf("frame %0d left port B although rx_clk_a stopped at its byte %0d", f.id, stop_at[i]));
      reg_expect(REG_DROPS + 16'h4, sb.drop_count(1), '1, $sformatf("DROPS_B, clock stopped at byte %0d", stop_at[i]));
      reg_expect(REG_FCS_ERRORS, stops, '1, $sformatf("FCS_ERRORS_A, clock stopped at byte %0d", stop_at[i]));
      reg_expect(REG_STATUS, 0, 32'h1, "RX_CLK_LOST_A after a good frame");
      reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_RX_CLK_LOST);
      wait_cycles(10);
      if (irq !== 1'b0)
        bench_error("irq still high after RX_CLK_LOST_A was cleared");
    end
  endtask
