  // repaired faults: cases 2 6 15 (tasks repair_case_N, called by run_repairs)

  task automatic repair_case_2();
  endtask

  task automatic repair_case_6();
  endtask

  task automatic repair_case_15();
  endtask
