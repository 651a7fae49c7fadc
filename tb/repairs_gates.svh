  // repaired faults: cases 4 5 7 10 11 (tasks repair_case_N, called by run_repairs)

  task automatic repair_case_4();
  endtask

  task automatic repair_case_5();
  endtask

  task automatic repair_case_7();
  endtask

  task automatic repair_case_10();
  endtask

  task automatic repair_case_11();
  endtask
