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

  task automatic repair_case_21();
  endtask
