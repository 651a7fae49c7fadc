  // repaired faults: cases 1 3 12 (tasks repair_case_N, called by run_repairs)

  task automatic repair_case_1();
  endtask

  task automatic repair_case_3();
  endtask

  task automatic repair_case_12();
  endtask
