  // Directed spine traffic: intake, bank arbiter and operand deal

  // Transfer edges at the ports
  bit traffic_recording = 1'b0;
  longint traffic_dispatch_edges[$];
  longint traffic_output_edges[$];

  always @(posedge clk) begin : traffic_recorder
    if (traffic_recording && rst_n) begin
      if (dsp_valid && dsp_ready)
        traffic_dispatch_edges.push_back(cycle + 1);
      if (bt_valid === 1'b1 && bt_ready)
        traffic_output_edges.push_back(cycle + 1);
    end
  end

  task automatic traffic_record();
    traffic_dispatch_edges.delete();
    traffic_output_edges.delete();
    traffic_recording = 1'b1;
  endtask

  function automatic string edge_list(int edges[$]);
    string text;
    text = "";
    foreach (edges[k])
      text = {text, (k == 0) ? "" : ", ", $sformatf("+%0d", edges[k])};
    return {"[", text, "]"};
  endfunction

  // Edges without an output between the first and last output, counted from a reference edge
  function automatic string output_gaps(longint reference);
    int missing[$];
    longint next;
    if (traffic_output_edges.size() == 0)
      return "no outputs";
    next = traffic_output_edges[0];
    foreach (traffic_output_edges[k]) begin
      while (next < traffic_output_edges[k]) begin
        missing.push_back(int'(next - reference));
        next++;
      end
      next = traffic_output_edges[k] + 1;
    end
    return edge_list(missing);
  endfunction

  // Dispatch rate
  // Every slot in turn, one dispatch per cycle into an idle unit. Each leaves its skid at the
  // next edge and its bank writes it at once, so the skid never fills and dsp_ready stays high.
  task automatic dispatch_rate_case();
    traffic_record();
    fill_slots(0, SLOTS, 1);
    traffic_recording = 1'b0;
    if (traffic_dispatch_edges.size() != SLOTS)
      fail($sformatf("dispatch rate: %0d of %0d dispatches recorded", traffic_dispatch_edges.size(), SLOTS));
    foreach (traffic_dispatch_edges[k])
      if (traffic_dispatch_edges[k] != traffic_dispatch_edges[0] + k) begin
        fail($sformatf("dispatch rate: dispatch %0d of a back-to-back stream into an idle unit taken at edge %0d, expected %0d",
                       k, traffic_dispatch_edges[k], traffic_dispatch_edges[0] + k));
        break;
      end
  endtask

  // Write buffer ageing and room
  // Level-0 hand-offs read one bank in every cycle while dispatches to other slots of that bank
  // wait in its write buffer. A dispatch taken at edge d enters the buffer at d + 1. Alone, it
  // loses the bank for four edges and is written at d + 6. Two in a row fill the buffer, so the
  // first is written at d + 3 and the second, which arrived at d + 2, at d + 7. A third finds
  // the buffer full and waits in the skid until d + 4, which fills the buffer again: the second
  // is written at d + 5 and the third at d + 9. Each write costs the read of its edge and the
  // output that read would have given 13 edges later.
  task automatic buffer_case(int bank, int dispatches, int round);
    longint base;
    int expected[$];
    string what;
    string seen;
    what = $sformatf("bank %0d, round %0d, %s", bank, round,
                     (dispatches == 1) ? "one dispatch" : $sformatf("%0d dispatches in a row", dispatches));
    base = cycle + 4;
    for (int k = 0; k < 24; k++)
      push_handoff(bank + BANKS * (k % 16), '0, random_matrix(), base + k);
    for (int n = 0; n < dispatches; n++)
      push_dispatch(bank + BANKS * (32 + 3 * round + n), random_ray(), base + 4 + n);
    traffic_record();
    drain(what);
    traffic_recording = 1'b0;

    if (traffic_dispatch_edges.size() != dispatches) begin
      fail($sformatf("%s: %0d dispatches taken", what, traffic_dispatch_edges.size()));
      return;
    end
    foreach (traffic_dispatch_edges[n])
      if (traffic_dispatch_edges[n] != base + 4 + n)
        fail($sformatf("%s: dispatch %0d taken at edge %0d, presented for %0d", what, n,
                       traffic_dispatch_edges[n], base + 4 + n));
    case (dispatches)
      1: expected = '{19};
      2: expected = '{16, 20};
      default: expected = '{16, 18, 22};
    endcase
    seen = output_gaps(traffic_dispatch_edges[0]);
    if (seen != edge_list(expected))
      fail($sformatf("%s: output gaps at %s edges from the first dispatch, expected %s",
                     what, seen, edge_list(expected)));
  endtask

  // Operand deal
  // Runs of one to four hand-offs between idle gaps of one to four cycles, so that every
  // dealing rotation meets every gap, and the same again behind bt_ready drops.
  task automatic deal_case(bit drops);
    longint due;
    due = cycle + 4;
    if (drops) begin
      for (int k = 0; k < 120; k++)
        ready_plan.push_back(k % 7 != 3 && k % 11 != 5);
      ready_mode = READY_PLAN;
    end
    for (int gap = 1; gap <= 4; gap++)
      for (int run = 1; run <= 4; run++) begin
        for (int k = 0; k < run; k++) begin
          push_handoff(random_below(SLOTS), random_level(25), random_matrix(), due);
          due++;
        end
        due = due + gap;
      end
    if (drops)
      wait (ready_plan.size() == 0);
    drain(drops ? "operand deal behind bt_ready drops" : "operand deal");
  endtask

  task automatic test_traffic();
    start_up(1'b0);
    dispatch_rate_case();

    for (int round = 0; round < 2; round++)
      for (int bank = 0; bank < BANKS; bank++)
        buffer_case(bank, 1, round);
    for (int bank = 0; bank < BANKS; bank++) begin
      buffer_case(bank, 2, 2);
      buffer_case(bank, 3, 3);
    end

    deal_case(1'b0);
    deal_case(1'b1);
    drain("directed traffic");
    $display("traffic: %0d outputs checked", checked_count);
  endtask
