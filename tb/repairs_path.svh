  // repaired faults: cases 8 9 (tasks repair_case_N, called by run_repairs)

  // Time-sync frames on both ports, cut through and stored, tagged and untagged. The rx clocks run
  // 125 ppm fast, so over 64 us their phase against clk_core turns once and the frames meet every phase.
  task automatic repair_case_8();
    tsn_expect sent[$];
    real low;
    real high;
    standard_setup();

    for (int i = 0; i < 24; i++) begin
      for (int p = 0; p < 2; p++) begin
        bit [47:0] cyclic_da;
        cyclic_da = p ? DA_CYCLIC_B : DA_CYCLIC_A;
        case (i % 4)
          0: sent.push_back(send(new_frame(p, cyclic_da, 0, 0, 0, 64, ETHERTYPE_TSYNC), PATH_CUT));
          1: sent.push_back(send(new_frame(p, DA_TSYNC, 0, 0, 0, 90, ETHERTYPE_TSYNC), PATH_STORE));
          2: sent.push_back(send(new_frame(p, cyclic_da, 1, 5, 0, 100, ETHERTYPE_TSYNC), PATH_CUT));
          default: sent.push_back(send(new_frame(p, DA_TSYNC, 1, 3, 12'd7, 120, ETHERTYPE_TSYNC), PATH_STORE));
        endcase
      end
      wait_ns(2700 + 10 * i);
    end
    drain(20);

    low = 1.0e9;
    high = -1.0e9;
    foreach (sent[i]) begin
      if (!sent[i].seen) begin
        bench_error($sformatf("time-sync frame %0d never sent", sent[i].frame.id));
        continue;
      end
      if (sent[i].residence_error < low)
        low = sent[i].residence_error;
      if (sent[i].residence_error > high)
        high = sent[i].residence_error;
    end
    $display("residence added minus SFD to SFD at the pins: %0.2f to %0.2f ns over %0d frames", low, high,
             sent.size());
    if (low < -8.0 || high > 8.0)
      bench_error($sformatf("residence added is %0.2f to %0.2f ns off the time from SFD to SFD", low, high));
  endtask

  // A 200-byte PCP-1 frame leaves tx_b stored, and a 64-byte cyclic frame follows it on rx_a so that its
  // start at the fixed latency would come k idle bytes after the end of the stored one (k = 0 to 11).
  // Below a gap of 8 it can't cut through and must leave as a stored frame, after a gap of 12 or more.
  task automatic repair_case_9();
    localparam bit [47:0] DA_STREAM = 48'h00_AB_00_00_00_00;
    tsn_expect first;
    tsn_expect lone;
    real fixed;
    real stored;
    cfg.clear_streams();
    cfg.stream[0][0] = make_stream(DA_STREAM, 12'd5, 6, 1, 1522);
    cfg.rx_en[0] = 1;
    cfg.rx_en[1] = 1;
    cfg.cut_through[0] = 1;
    cfg.cut_through[1] = 1;
    write_streams();
    write_ctrl();

    // fixed latency, and the latency of the stored frame alone
    first = send(new_frame(0, DA_STREAM, 1, 6, 12'd5, 64), PATH_CUT, 1);
    drain(10);
    lone = send(new_frame(0, DA_TRANSIENT, 1, 1, 12'd7, 200), PATH_STORE);
    drain(10);
    if (!first.seen || !lone.seen)
      return;
    fixed = (first.t_tx - first.frame.t_rx) / core_period;
    stored = (lone.t_tx - lone.frame.t_rx) / core_period;
    $display("cyclic frame alone: latency %0.2f cycles; 200-byte frame alone: %0.2f cycles", fixed, stored);

    for (int k = 0; k <= 11; k++) begin
      tsn_frame cyclic;
      tsn_expect ahead;
      tsn_expect behind;
      path_t path;
      real latency;
      int gap;
      ahead = send(new_frame(0, DA_TRANSIENT, 1, 1, 12'd7, 200), PATH_STORE);
      cyclic = new_frame(0, DA_STREAM, 1, 6, 12'd5, 64);
      cyclic.gap = k + int'(stored - fixed);
      path = k >= 10 ? PATH_CUT : (k <= 6 ? PATH_STORE : PATH_ANY);
      behind = send(cyclic, path, path == PATH_CUT);
      drain(10);
      if (!ahead.seen || !behind.seen)
        continue;

      latency = (behind.t_tx - cyclic.t_rx) / core_period;
      gap = int'(behind.cycle_tx - ahead.cycle_tx) - PREAMBLE_BYTES - ahead.out_length;
      $display("k %0d: cyclic frame latency %0.2f cycles, gap %0d bytes", k, latency, gap);
      if (latency > fixed + 1.01 && gap < 12)
        bench_error($sformatf("k %0d: cyclic frame %0d left %0.2f cycles over its fixed latency after a gap of %0d",
                              k, cyclic.id, latency - fixed, gap));
      if (path == PATH_CUT && latency > fixed + 1.01)
        bench_error($sformatf("k %0d: cyclic frame %0d did not cut through (latency %0.2f cycles)", k, cyclic.id,
                              latency));
    end
  endtask
