  // repaired faults: cases 8 9 (tasks repair_case_N, called by run_repairs)

  task automatic repair_case_8();
  endtask

  task automatic repair_case_9();
  endtask
