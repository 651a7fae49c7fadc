  // repaired faults: cases 1 3 12 (tasks repair_case_N, called by run_repairs)

  task automatic repair_case_1();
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
      int queues[$];
      tx_order[0] = {};
      void'(send(new_frame(1, DA_TRANSIENT, 1, 0, 12'd7, 1000)));
      void'(send(new_frame(1, DA_TRANSIENT, 1, 6, 12'd7, 155)));
      void'(send(new_frame(1, DA_TRANSIENT, 1, 3, 12'd7, 176)));
      @(posedge tx_en[0]);
      wait_cycles(delay);
      void'(send(new_frame(1, DA_TRANSIENT, 1, 6, 12'd7, 150)));
      drain(20);
      foreach (tx_order[0][i])
        queues.push_back(tx_order[0][i].cls.queue);
      if (queues != '{0, 6, 6, 3})
        bench_error($sformatf("strict priority: tx_a sent queues %p, last frame sent %0d cycles after tx_a started the first",
                              queues, delay));
    end
    tx_capture_order = 0;
  endtask
