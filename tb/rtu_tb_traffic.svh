  // Directed spine traffic: intake, bank arbiter and operand deal

  task automatic test_traffic();
    start_up(1'b1);
    drain("directed traffic");
    $display("traffic: %0d outputs checked", checked_count);
  endtask
