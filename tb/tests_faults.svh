    task run_fault_test(input string name, output bit known);
      known = 0;
    endtask
