  // repaired faults: cases 8 9 (tasks repair_case_N, called by run_repairs)

  // Time-sync frames on both ports, cut through and stored, tagged and untagged. The rx clocks run
  // 125 ppm fast, so over 64 us their phase against clk_core turns once and every frame meets another one.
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

  task automatic repair_case_9();
  endtask
