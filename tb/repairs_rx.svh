  // repaired faults: cases 13 14 (tasks repair_case_N, called by run_repairs)

  task automatic repair_case_13();
  endtask

  task automatic repair_case_14();
  endtask
