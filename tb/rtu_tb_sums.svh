  // Adder, error lane and magnitude compare cases of the special test

  task automatic sum_cases();
  endtask
