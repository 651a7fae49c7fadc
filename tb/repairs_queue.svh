  // repaired faults: cases 1 3 12 (tasks repair_case_N, called by run_repairs)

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
  endtask

  task automatic repair_case_12();
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    write_ctrl();
    tx_capture_order = 1;

    // The last queue-6 frame is linked behind the waiting one while tx_a picks the frame after the
    // 1000-byte one. The delays step across that pick one cycle at a time.
    for (int delay = 838; delay < 846; delay++) begin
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
