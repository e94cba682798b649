// Unit testbench of the APB registers, the memory BIST and the reset handling
module rtu_apb_tb;
  import rtu_pkg::*;

  localparam int CLK_HIGH_PS = 455;
  localparam int CLK_LOW_PS = 454;
  localparam int PCLK_HALF_PS = 5000;
  localparam int PCLK_PHASE_PS = 1300;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_HANDOFFS = 12'h010;
  localparam logic [11:0] ADDR_DISPATCHES = 12'h014;
  localparam logic [11:0] ADDR_OUTPUTS = 12'h018;
  localparam logic [11:0] ADDR_WRITEBACKS = 12'h01c;
  localparam logic [11:0] ADDR_STALLS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5254_5501;

  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_SNAPSHOT = 32'h2;

  localparam int CORE_RESET = 0;
  localparam int BIST_IDLE = 1;
  localparam int BIST_DRAINING = 2;
  localparam int BIST_RUNNING = 3;
  localparam int BIST_DONE = 4;
  localparam int BIST_ABORTED = 5;
  localparam int SNAPSHOT_BUSY = 6;
  localparam int SNAPSHOT_VALID = 7;

  // Two backgrounds of March C-, 10 accesses per word
  localparam int MARCH_CYCLES = 2 * 10 * 64;
  localparam time CLK_PERIOD_PS = time'(CLK_HIGH_PS) + time'(CLK_LOW_PS);
  localparam time MARCH_TIME = MARCH_CYCLES * CLK_PERIOD_PS;

  // Clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic core_reset_sync_n;
  logic apb_reset_n;
  logic core_reset_n;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // BIST
  logic                    bist_start;
  logic                    bist_hold;
  logic                    bist_draining;
  logic                    bist_running;
  logic                    bist_done;
  logic                    bist_aborted;
  logic [BANKS-1:0]        bist_fail;
  logic                    bist_active;
  logic [ADDR_W-1:0]       bist_address;
  logic                    bist_write;
  logic [WORD_W-1:0]       bist_write_data;
  logic [BANKS-1:0]        bist_select;
  logic [BANKS*WORD_W-1:0] bank_read_data;

  // Spine model
  logic                    spine_ready;
  logic                    spine_idle;
  logic                    traffic_on;
  logic [BANKS-1:0]        function_enable;
  logic                    function_write;
  logic [ADDR_W-1:0]       function_address;
  logic [WORD_W-1:0]       function_data;
  logic                    event_handoff;
  logic                    event_dispatch;
  logic                    event_output;
  logic                    event_writeback;
  logic                    event_stall;

  typedef struct packed {
    logic [4:0]        remaining;
    logic [1:0]        kind;
    logic [1:0]        bank;
    logic [ADDR_W-1:0] address;
  } work_t;

  localparam logic [1:0] WORK_HANDOFF = 2'd0;
  localparam logic [1:0] WORK_NESTED = 2'd1;
  localparam logic [1:0] WORK_DISPATCH = 2'd2;

  work_t work_queue [$];

  // Bank faults
  int stuck_bank;
  int stuck_word;
  int stuck_bit;
  logic stuck_value;
  int alias_bank;
  int coupling_bank;
  int aggressor_word;
  int victim_word;
  int coupling_bit;

  logic [WORD_W-1:0] bank_memory [BANKS][64];

  // Results
  int passed;
  int failed;
  int starts_owed;
  int unasked_starts;
  int busy_starts;
  int early_releases;
  int reset_leaks;
  int spine_collisions;
  int pready_in_reset;
  int pclk_edges_in_reset;
  logic apb_reset_seen;
  longint event_counts [5];
  int last_wait_states;

  // Clocks: 909 ps and 10 ns, with a phase that drifts between them
  initial begin
    clk = 1'b0;
    forever begin
      #CLK_LOW_PS clk = 1'b1;
      #CLK_HIGH_PS clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #PCLK_PHASE_PS;
    forever begin
      pclk = 1'b1;
      #PCLK_HALF_PS pclk = 1'b0;
      #PCLK_HALF_PS;
    end
  end

  // Design
  rtu_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_reset_sync_n)
  );

  rtu_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .rst_sync_n (apb_reset_n)
  );

  rtu_apb_regs u_regs (
    .pclk              (pclk),
    .apb_reset_n       (apb_reset_n),
    .clk               (clk),
    .core_reset_sync_n (core_reset_sync_n),
    .core_reset_n      (core_reset_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .bist_start        (bist_start),
    .bist_draining     (bist_draining),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_aborted      (bist_aborted),
    .bist_fail         (bist_fail),
    .event_handoff     (event_handoff),
    .event_dispatch    (event_dispatch),
    .event_output      (event_output),
    .event_writeback   (event_writeback),
    .event_stall       (event_stall)
  );

  rtu_mbist u_mbist (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .start      (bist_start),
    .hold       (bist_hold),
    .idle       (spine_idle),
    .draining   (bist_draining),
    .running    (bist_running),
    .done       (bist_done),
    .aborted    (bist_aborted),
    .fail       (bist_fail),
    .active     (bist_active),
    .addr       (bist_address),
    .write      (bist_write),
    .write_data (bist_write_data),
    .select     (bist_select),
    .read_data  (bank_read_data)
  );

  // Banks: one access per cycle, read word one edge after the address, X after any
  // cycle without a read. Faults: a stuck bit, a stuck address bit, and a coupling in
  // which a rising bit of one word sets the same bit of another
  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic enable;
      logic write;
      logic [ADDR_W-1:0] address;
      logic [WORD_W-1:0] data;
      logic [WORD_W-1:0] word;

      enable = bist_active ? bist_select[bank] : function_enable[bank];
      write = bist_active ? bist_write : function_write;
      address = bist_active ? bist_address : function_address;
      data = bist_active ? bist_write_data : function_data;
      if (bank == alias_bank) begin
        address[ADDR_W-1] = 1'b0;
      end

      if (enable && write) begin
        bank_memory[bank][address] <= data;
        if (bank == coupling_bank && address == ADDR_W'(aggressor_word) &&
            !bank_memory[bank][address][coupling_bit] && data[coupling_bit]) begin
          bank_memory[bank][victim_word][coupling_bit] <= 1'b1;
        end
      end

      if (enable && !write) begin
        word = bank_memory[bank][address];
        if (bank == stuck_bank && address == ADDR_W'(stuck_word)) begin
          word[stuck_bit] = stuck_value;
        end
        bank_read_data[bank*WORD_W +: WORD_W] <= word;
      end else begin
        bank_read_data[bank*WORD_W +: WORD_W] <= 'x;
      end
    end
  end

  // Spine: ports close the cycle after hold, work stays in flight 2 to 20 cycles, one
  // bank access per cycle, idle registered so that it lags by a cycle
  always @(posedge clk) begin
    function_enable <= '0;
    function_write <= 1'b0;
    event_handoff <= 1'b0;
    event_dispatch <= 1'b0;
    event_output <= 1'b0;
    event_writeback <= 1'b0;
    event_stall <= 1'b0;

    if (!core_reset_n) begin
      work_queue.delete();
      spine_ready <= 1'b0;
      spine_idle <= 1'b0;
    end else begin
      int finished;
      work_t job;

      finished = -1;
      for (int index = 0; index < work_queue.size(); index++) begin
        if (work_queue[index].remaining != 0) begin
          work_queue[index].remaining = work_queue[index].remaining - 5'd1;
        end else if (finished < 0) begin
          finished = index;
        end
      end

      if (finished >= 0) begin
        job = work_queue[finished];
        work_queue.delete(finished);
        if (bist_active) begin
          spine_collisions++;
          $display("%0t ERROR: spine work finished while the BIST holds the banks", $time);
        end
        if (job.kind != WORK_HANDOFF) begin
          function_enable[job.bank] <= 1'b1;
          function_write <= 1'b1;
          function_address <= job.address;
          function_data <= {8{$urandom}};
        end
        if (job.kind != WORK_DISPATCH) begin
          event_output <= 1'b1;
        end
        if (job.kind == WORK_NESTED) begin
          event_writeback <= 1'b1;
        end
      end else if (work_queue.size() != 0) begin
        function_enable[work_queue[0].bank] <= 1'b1;
        function_address <= work_queue[0].address;
      end

      if (spine_ready && traffic_on && $urandom_range(1, 0) != 0) begin
        job.remaining = 5'(14 + $urandom_range(6, 0));
        job.kind = $urandom_range(1, 0) != 0 ? WORK_NESTED : WORK_HANDOFF;
        job.bank = 2'($urandom);
        job.address = ADDR_W'($urandom);
        work_queue.push_back(job);
        event_handoff <= 1'b1;
      end
      if (spine_ready && traffic_on && $urandom_range(3, 0) == 0) begin
        job.remaining = 5'd2;
        job.kind = WORK_DISPATCH;
        job.bank = 2'($urandom);
        job.address = ADDR_W'($urandom);
        work_queue.push_back(job);
        event_dispatch <= 1'b1;
      end
      event_stall <= traffic_on && $urandom_range(7, 0) == 0;

      spine_ready <= !bist_hold;
      spine_idle <= work_queue.size() == 0;
    end
  end

  // Event counts as the counters should see them
  always @(posedge clk) begin
    if (!core_reset_n) begin
      for (int index = 0; index < 5; index++) begin
        event_counts[index] = 0;
      end
    end else begin
      event_counts[0] += longint'(event_handoff);
      event_counts[1] += longint'(event_dispatch);
      event_counts[2] += longint'(event_output);
      event_counts[3] += longint'(event_writeback);
      event_counts[4] += longint'(event_stall);
    end
  end

  // Every BIST start must belong to a start write that was accepted and not cancelled
  // by a reset since
  always @(posedge pclk) begin
    #1;
    if (apb_pready && apb_psel && apb_penable && apb_pwrite && apb_paddr == ADDR_CONTROL &&
        apb_pwdata[0] && !apb_pslverr) begin
      starts_owed++;
    end
  end

  always @(negedge core_reset_sync_n) begin
    starts_owed = 0;
  end

  always @(posedge apb_reset_n) begin
    starts_owed = 0;
  end

  always @(posedge clk) begin
    if (bist_start && core_reset_n) begin
      if (bist_draining || bist_running) begin
        busy_starts++;
        $display("%0t ERROR: BIST start while the BIST is busy", $time);
      end
      if (starts_owed <= 0) begin
        unasked_starts++;
        $display("%0t ERROR: BIST start that no accepted write asked for", $time);
      end else begin
        starts_owed--;
      end
    end
  end

  // The core stays in reset with its synchronized reset, and afterwards until the pclk
  // side has had two edges to see it, unless the APB side is itself in reset
  always @(posedge clk) begin
    if (!core_reset_sync_n && core_reset_n) begin
      reset_leaks++;
      $display("%0t ERROR: core_reset_n high during the core reset", $time);
    end
  end

  always @(negedge core_reset_sync_n) begin
    pclk_edges_in_reset = 0;
    apb_reset_seen = !apb_reset_n;
  end

  always @(posedge pclk) begin
    if (!core_reset_n) begin
      pclk_edges_in_reset++;
      apb_reset_seen = apb_reset_seen || !apb_reset_n;
    end
  end

  always @(posedge core_reset_n) begin
    if ($time > 0 && pclk_edges_in_reset < 2 && !apb_reset_seen) begin
      early_releases++;
      $display("%0t ERROR: core released after %0d pclk edges", $time, pclk_edges_in_reset);
    end
  end

  // Each reset clears the other side's half of every handshake: the clk half within four
  // clk edges of the APB reset, the pclk half before the core leaves reset
  int stale_halves;

  always @(negedge apb_reset_n) begin
    repeat (4) @(posedge clk);
    #1;
    if (!apb_reset_n && (u_regs.start_ack_q || u_regs.snapshot_ack_q)) begin
      stale_halves++;
      $display("%0t ERROR: clk half of a handshake still set in the APB reset", $time);
    end
  end

  always @(posedge core_reset_n) begin
    if ($time > 0 && (u_regs.start_request_q || u_regs.snapshot_request_q)) begin
      stale_halves++;
      $display("%0t ERROR: pclk half of a handshake still set as the core leaves reset", $time);
    end
  end

  // The banks are the BIST's for exactly 1,282 cycles of a run that is not reset
  int running_cycles;
  int running_lengths_wrong;

  always @(posedge clk) begin
    if (!core_reset_n || !bist_running) begin
      if (running_cycles != 0 && core_reset_n && running_cycles != 1282) begin
        running_lengths_wrong++;
        $display("%0t ERROR: BIST ran %0d cycles", $time, running_cycles);
      end
      running_cycles = 0;
    end else begin
      running_cycles++;
    end
  end

  // No APB answer while the APB side is in reset, after the edge that applies it
  logic apb_reset_q;
  always @(posedge pclk) begin
    if (apb_reset_q && !apb_reset_n && apb_pready) begin
      pready_in_reset++;
      $display("%0t ERROR: pready during the APB reset", $time);
    end
    apb_reset_q <= !apb_reset_n;
  end

  // Checks
  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%0t ERROR: %s", $time, what);
    end
  endtask

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    waits = 0;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(negedge pclk);
    while (!apb_pready && waits < 50) begin
      waits++;
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    last_wait_states = waits;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic read_status(output logic [31:0] status);
    logic error;
    apb_read(ADDR_STATUS, status, error);
  endtask

  // Polls STATUS until the bit has the value, and gives up after the number of reads
  task automatic wait_status(input int index, input logic value, input int reads, output logic [31:0] status);
    read_status(status);
    for (int count = 0; count < reads && status[index] !== value; count++) begin
      read_status(status);
    end
  endtask

  task automatic wait_core_out_of_reset(input string label);
    logic [31:0] status;
    wait_status(CORE_RESET, 1'b0, 100, status);
    check(status[CORE_RESET] === 1'b0, {label, ": core leaves reset"});
  endtask

  task automatic wait_bist_end(output logic [31:0] status);
    wait_status(BIST_IDLE, 1'b1, 2000, status);
  endtask

  task automatic start_bist(output logic error);
    apb_write(ADDR_CONTROL, CONTROL_START, error);
  endtask

  // A whole run from an accepted start, checked against the expected fail bits
  task automatic run_bist(input logic [BANKS-1:0] expected_fail, input string label);
    logic error;
    logic [31:0] status;
    time started;
    start_bist(error);
    started = $time;
    check(!error, {label, ": start accepted"});
    wait_bist_end(status);
    check(status[BIST_DONE] === 1'b1 && status[BIST_ABORTED] === 1'b0, {label, ": run done"});
    check(status[11:8] === expected_fail, $sformatf("%s: fail bits %b, expected %b", label, status[11:8], expected_fail));
    check($time - started >= MARCH_TIME, {label, ": run takes the whole march"});
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    @(posedge clk);
    while (!spine_idle) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic clear_faults();
    stuck_bank = -1;
    alias_bank = -1;
    coupling_bank = -1;
  endtask

  // Register access
  task automatic test_registers();
    logic [31:0] data;
    logic error;
    logic [31:0] status;

    apb_read(ADDR_ID, data, error);
    check(data === ID_VALUE && !error, $sformatf("ID reads %h", data));
    check(last_wait_states == 1, $sformatf("an access takes one wait state, took %0d", last_wait_states));
    apb_read(ADDR_ID | 12'h003, data, error);
    check(data === ID_VALUE && !error, "address bits 1:0 are ignored");
    apb_read(ADDR_CONTROL, data, error);
    check(data === 32'h0 && !error, "CONTROL reads zero");
    apb_write(ADDR_CONTROL, 32'hffff_fffc, error);
    check(!error, "CONTROL write of reserved bits only is accepted");
    read_status(status);
    check(status === 32'h2, $sformatf("STATUS after reset reads %h", status));
  endtask

  // Error responses
  task automatic test_errors();
    logic [31:0] data;
    logic error;
    logic [11:0] unknown [6] = '{12'h00c, 12'h024, 12'h028, 12'h100, 12'h800, 12'hffc};
    logic [11:0] read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_HANDOFFS, ADDR_DISPATCHES,
                                   ADDR_OUTPUTS, ADDR_WRITEBACKS, ADDR_STALLS};

    foreach (unknown[index]) begin
      apb_read(unknown[index], data, error);
      check(error && data === 32'h0, $sformatf("read of unknown address %h answers pslverr", unknown[index]));
      apb_write(unknown[index], 32'h1, error);
      check(error, $sformatf("write to unknown address %h answers pslverr", unknown[index]));
    end
    foreach (read_only[index]) begin
      apb_write(read_only[index], 32'h3, error);
      check(error, $sformatf("write to read-only %h answers pslverr", read_only[index]));
    end
    apb_read(ADDR_HANDOFFS, data, error);
    check(error && data === 32'h0, "counter read without a snapshot answers pslverr");
    apb_read(ADDR_ID, data, error);
    check(data === ID_VALUE, "ID unchanged by the writes");
  endtask

  task automatic read_counters(output logic [31:0] values [5], output logic error);
    logic [11:0] addresses [5] = '{ADDR_HANDOFFS, ADDR_DISPATCHES, ADDR_OUTPUTS, ADDR_WRITEBACKS, ADDR_STALLS};
    logic one_error;
    error = 1'b0;
    foreach (addresses[index]) begin
      apb_read(addresses[index], values[index], one_error);
      error = error || one_error;
    end
  endtask

  task automatic take_snapshot(output logic error, output logic [31:0] status);
    apb_write(ADDR_CONTROL, CONTROL_SNAPSHOT, error);
    wait_status(SNAPSHOT_BUSY, 1'b0, 20, status);
  endtask

  // Snapshots, quiet and under traffic
  task automatic test_snapshot();
    logic error;
    logic [31:0] status;
    logic [31:0] values [5];
    longint low [5];
    longint high [5];

    traffic_on = 1'b1;
    repeat (3000) @(posedge clk);
    stop_traffic();
    take_snapshot(error, status);
    check(!error && status[SNAPSHOT_VALID] === 1'b1, "snapshot taken");
    read_counters(values, error);
    check(!error, "counters readable after the snapshot");
    for (int index = 0; index < 5; index++) begin
      check(longint'(values[index]) == event_counts[index],
            $sformatf("counter %0d reads %0d, events %0d", index, values[index], event_counts[index]));
    end
    check(values[0] > 1000 && values[4] > 100, "counters saw traffic");

    traffic_on = 1'b1;
    repeat (500) @(posedge clk);
    low = event_counts;
    apb_write(ADDR_CONTROL, CONTROL_SNAPSHOT, error);
    check(!error, "snapshot under traffic accepted");
    apb_write(ADDR_CONTROL, CONTROL_SNAPSHOT, error);
    read_status(status);
    check(error || status[SNAPSHOT_VALID] === 1'b1, "a second snapshot request while one is busy answers pslverr");
    wait_status(SNAPSHOT_BUSY, 1'b0, 20, status);
    high = event_counts;
    read_counters(values, error);
    check(!error && status[SNAPSHOT_VALID] === 1'b1, "snapshot under traffic readable");
    for (int index = 0; index < 5; index++) begin
      check(longint'(values[index]) >= low[index] && longint'(values[index]) <= high[index],
            $sformatf("counter %0d reads %0d, between %0d and %0d", index, values[index], low[index], high[index]));
    end
    stop_traffic();
  endtask

  // BIST runs with traffic, then with faults
  task automatic test_bist();
    logic error;
    logic [31:0] status;
    logic [31:0] data;

    traffic_on = 1'b1;
    repeat (200) @(posedge clk);
    start_bist(error);
    check(!error, "BIST start during traffic accepted");
    read_status(status);
    check(status[BIST_IDLE] === 1'b0, "BIST not idle after the start");
    start_bist(error);
    check(error, "second start while the BIST is busy answers pslverr");
    apb_write(ADDR_CONTROL, CONTROL_START | CONTROL_SNAPSHOT, error);
    read_status(status);
    check(error && status[SNAPSHOT_BUSY] === 1'b0, "a refused start refuses the whole write");
    wait_bist_end(status);
    check(status[BIST_DONE] === 1'b1 && status[11:8] === 4'b0000, "BIST under traffic passes");
    check(spine_ready === 1'b1, "ports reopen after the run");
    repeat (200) @(posedge clk);
    stop_traffic();

    run_bist(4'b0000, "clean banks");

    stuck_bank = 1;
    stuck_word = 37;
    stuck_bit = 200;
    stuck_value = 1'b1;
    run_bist(4'b0010, "bank 1 bit stuck at one");
    clear_faults();

    stuck_bank = 3;
    stuck_word = 0;
    stuck_bit = 3;
    stuck_value = 1'b0;
    run_bist(4'b1000, "bank 3 bit stuck at zero");
    clear_faults();

    alias_bank = 2;
    run_bist(4'b0100, "bank 2 address bit stuck");
    clear_faults();

    // Found only by the descending elements
    coupling_bank = 1;
    aggressor_word = 40;
    victim_word = 12;
    coupling_bit = 77;
    run_bist(4'b0010, "bank 1 rising word 40 sets word 12");
    clear_faults();

    stuck_bank = 0;
    stuck_word = 63;
    stuck_bit = 255;
    stuck_value = 1'b0;
    alias_bank = 2;
    run_bist(4'b0101, "faults in banks 0 and 2");
    clear_faults();

    run_bist(4'b0000, "clean banks again");

    apb_write(ADDR_CONTROL, CONTROL_START | CONTROL_SNAPSHOT, error);
    check(!error, "start and snapshot in one write accepted");
    wait_status(SNAPSHOT_BUSY, 1'b0, 20, status);
    check(status[SNAPSHOT_VALID] === 1'b1, "snapshot of the combined write taken");
    wait_bist_end(status);
    check(status[BIST_DONE] === 1'b1, "run of the combined write done");
    apb_read(ADDR_ID, data, error);
    check(data === ID_VALUE, "ID after the runs");
  endtask

  // A start while the core is in reset
  task automatic test_start_in_core_reset();
    logic error;
    logic [31:0] status;
    logic [31:0] data;

    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    read_status(status);
    check(status[CORE_RESET] === 1'b1, "STATUS shows the core in reset");
    start_bist(error);
    check(error, "start during the core reset answers pslverr");
    apb_write(ADDR_CONTROL, CONTROL_SNAPSHOT, error);
    check(error, "snapshot during the core reset answers pslverr");
    apb_read(ADDR_HANDOFFS, data, error);
    check(!error, "the last snapshot stays readable during the core reset");
    #3000;
    rst_n = 1'b1;
    start_bist(error);
    check(error, "start in the first cycle after rst_n rises answers pslverr");
    wait_core_out_of_reset("core reset alone");
    start_bist(error);
    check(!error, "start in the first cycle after the core reset ends is accepted");
    wait_bist_end(status);
    check(status[BIST_DONE] === 1'b1 && status[11:8] === 4'b0000, "run after the core reset passes");
  endtask

  // Core reset a few ns after the write that raised the start request
  task automatic short_core_reset(input int delay_ps, input int length_ps);
    logic error;
    logic [31:0] status;
    string label;
    label = $sformatf("reset %0d ps at %0d ps", length_ps, delay_ps);

    fork
      start_bist(error);
      begin
        @(posedge u_regs.start_request_q);
        #delay_ps;
        rst_n = 1'b0;
        #length_ps;
        rst_n = 1'b1;
      end
    join
    check(!error, {label, ": start accepted"});
    wait_core_out_of_reset(label);
    read_status(status);
    check(status[BIST_ABORTED] === 1'b1 && status[BIST_DONE] === 1'b0 && status[BIST_IDLE] === 1'b1,
          $sformatf("%s: STATUS %h shows the run aborted", label, status));
    repeat (30) @(posedge clk);
    check(!bist_hold && !bist_draining && !bist_running, {label, ": nothing started after the reset"});
  endtask

  task automatic test_short_core_resets();
    logic error;
    logic [31:0] status;
    int refused_in_reset;
    int aborted_in_reset;

    refused_in_reset = 0;
    aborted_in_reset = 0;

    short_core_reset(4000, 4000);
    short_core_reset(4000, 12000);
    for (int delay = 100; delay < 12000; delay += 700) begin
      short_core_reset(delay, 4000);
      short_core_reset(delay, 12000);
      short_core_reset(delay, 500);
    end
    run_bist(4'b0000, "run after the short resets");

    // A start written while a 12 ns reset is under way
    for (int delay = 100; delay < 50000; delay += 1500) begin
      fork
        begin
          @(posedge pclk);
          #delay;
          rst_n = 1'b0;
          #12000;
          rst_n = 1'b1;
        end
        begin
          repeat (2) @(posedge pclk);
          start_bist(error);
        end
      join
      wait_core_out_of_reset("start in a 12 ns reset");
      read_status(status);
      check(error || status[BIST_ABORTED] === 1'b1,
            $sformatf("start %0d ps into a 12 ns reset is refused or reported aborted", delay));
      if (error) begin
        refused_in_reset++;
      end else begin
        aborted_in_reset++;
      end
      check(status[BIST_IDLE] === 1'b1 && !bist_hold, "no run after a start in the reset");
    end
    check(refused_in_reset > 0 && aborted_in_reset > 0,
          $sformatf("starts in a reset: %0d refused, %0d accepted and aborted", refused_in_reset, aborted_in_reset));
    run_bist(4'b0000, "run after starts in a reset");
  endtask

  task automatic wait_bist_cycle(input int cycles);
    @(posedge bist_start);
    repeat (cycles) @(posedge clk);
  endtask

  // Core reset alone at BIST cycle 500
  task automatic test_core_reset_mid_bist();
    logic error;
    logic [31:0] status;

    traffic_on = 1'b1;
    fork
      start_bist(error);
      begin
        wait_bist_cycle(500);
        check(bist_running && bist_active, "core reset mid-BIST: BIST running at cycle 500");
        rst_n = 1'b0;
        #20000;
        rst_n = 1'b1;
      end
    join
    check(!error, "core reset mid-BIST: start accepted");
    check(!bist_hold && !bist_active && !spine_ready, "core reset mid-BIST: BIST gone, ports closed");
    start_bist(error);
    check(error, "core reset mid-BIST: start right after rst_n rises answers pslverr");
    wait_core_out_of_reset("core reset mid-BIST");
    read_status(status);
    check(status[BIST_ABORTED] === 1'b1 && status[BIST_DONE] === 1'b0, "core reset mid-BIST: reported aborted");
    start_bist(error);
    check(!error, "core reset mid-BIST: start in the first cycle after the reset accepted");
    wait_bist_end(status);
    check(status[BIST_DONE] === 1'b1 && status[11:8] === 4'b0000, "core reset mid-BIST: next run passes");
    stop_traffic();
  endtask

  // Core reset around the end of a run with two failing banks: the run reads either done
  // with its fail bits or aborted, never done with other bits
  task automatic test_core_reset_at_run_end();
    logic error;
    logic [31:0] status;
    time run_time;
    int done_count;
    int aborted_count;

    done_count = 0;
    aborted_count = 0;
    stuck_bank = 0;
    stuck_word = 9;
    stuck_bit = 17;
    stuck_value = 1'b1;
    alias_bank = 2;

    fork
      start_bist(error);
      begin
        @(posedge bist_start);
        run_time = $time;
        @(posedge bist_done);
        run_time = $time - run_time;
      end
    join
    wait_bist_end(status);
    check(status[BIST_DONE] === 1'b1 && status[11:8] === 4'b0101, "run before the end-of-run resets");
    $display("apb: an idle core's BIST run takes %0d clk cycles from the start pulse to done", run_time / CLK_PERIOD_PS);
    check(run_time == 1288 * CLK_PERIOD_PS, "an idle core's run takes 1,288 clk cycles");

    for (int offset = -20000; offset < 50000; offset += 1300) begin
      fork
        start_bist(error);
        begin
          @(posedge bist_start);
          #(longint'(run_time) + longint'(offset));
          rst_n = 1'b0;
          #4000;
          rst_n = 1'b1;
        end
      join
      wait_core_out_of_reset("reset at the end of a run");
      wait_bist_end(status);
      if (status[BIST_DONE] === 1'b1) begin
        done_count++;
        check(offset >= 0 && status[11:8] === 4'b0101,
              $sformatf("reset %0d ps after the end of a run: STATUS %h", offset, status));
      end else begin
        aborted_count++;
        check(status[BIST_ABORTED] === 1'b1, $sformatf("reset %0d ps after the end of a run: STATUS %h", offset, status));
      end
    end
    check(done_count > 0 && aborted_count > 0,
          $sformatf("resets at the end of a run: %0d done, %0d aborted", done_count, aborted_count));
    clear_faults();
  endtask

  // APB reset alone at BIST cycle 500
  task automatic test_apb_reset_mid_bist();
    logic error;
    logic [31:0] status;
    logic [31:0] data;
    time started;
    time accepted;

    traffic_on = 1'b1;
    fork
      start_bist(error);
      begin
        wait_bist_cycle(500);
        presetn = 1'b0;
        #30000;
        presetn = 1'b1;
      end
    join
    check(bist_running && bist_hold, "APB reset mid-BIST: the run goes on");
    start_bist(error);
    check(error, "APB reset mid-BIST: start in the first cycle after the reset answers pslverr");
    read_status(status);
    check(status[BIST_RUNNING] === 1'b1 && status[BIST_IDLE] === 1'b0 && status[BIST_DONE] === 1'b0,
          $sformatf("APB reset mid-BIST: STATUS %h shows the run but no result", status));
    apb_read(ADDR_HANDOFFS, data, error);
    check(error, "APB reset mid-BIST: snapshot gone");
    check(spine_ready === 1'b0, "APB reset mid-BIST: ports stay closed");
    @(posedge bist_done);
    wait_status(BIST_IDLE, 1'b1, 5, status);
    check(status[BIST_IDLE] === 1'b1 && status[BIST_DONE] === 1'b0 && status[BIST_ABORTED] === 1'b0,
          $sformatf("APB reset mid-BIST: STATUS %h reports no result of the old run", status));
    start_bist(error);
    accepted = $time;
    check(!error, "APB reset mid-BIST: start after the old run ends accepted");
    wait_bist_end(status);
    check(status[BIST_DONE] === 1'b1 && status[11:8] === 4'b0000, "APB reset mid-BIST: new run done");
    check($time - accepted >= MARCH_TIME,
          "APB reset mid-BIST: the old run's end is not taken for the new one");
    stop_traffic();
  endtask

  // APB reset a few ns after the write that raised the start request: the run may or may
  // not happen, but it is never reported and never taken for a later one
  task automatic test_short_apb_resets();
    logic error;
    logic [31:0] status;
    int orphans;

    orphans = 0;
    for (int delay = 100; delay < 40000; delay += 1900) begin
      fork
        start_bist(error);
        begin
          @(posedge u_regs.start_request_q);
          #delay;
          presetn = 1'b0;
          #3000;
          presetn = 1'b1;
        end
      join
      repeat (4) @(posedge pclk);
      if (bist_hold) begin
        orphans++;
      end
      wait_status(BIST_IDLE, 1'b1, 2000, status);
      check(status[BIST_DONE] === 1'b0 && status[BIST_ABORTED] === 1'b0,
            $sformatf("APB reset %0d ps after a start: STATUS %h reports nothing", delay, status));
    end
    check(orphans > 0, $sformatf("APB resets after a start: %0d runs went on", orphans));
    run_bist(4'b0000, "after the short APB resets");
  endtask

  // Both resets together at BIST cycle 500
  task automatic test_both_resets_mid_bist();
    logic error;
    logic [31:0] status;

    fork
      start_bist(error);
      begin
        wait_bist_cycle(500);
        presetn = 1'b0;
        rst_n = 1'b0;
        #30000;
        rst_n = 1'b1;
        presetn = 1'b1;
      end
    join
    wait_core_out_of_reset("both resets");
    read_status(status);
    check(status === 32'h2, $sformatf("both resets mid-BIST: STATUS %h at defaults", status));
    run_bist(4'b0000, "after both resets");
  endtask

  // An access in the first cycle after the APB reset ends, with the core idle
  task automatic test_apb_reset_first_access();
    logic error;
    logic [31:0] status;
    logic [31:0] data;

    presetn = 1'b0;
    #25000;
    presetn = 1'b1;
    apb_read(ADDR_ID, data, error);
    check(data === ID_VALUE && !error, "APB reset: read in the first cycle after the reset");
    check(last_wait_states <= 3, $sformatf("APB reset: first access waits %0d cycles", last_wait_states));

    presetn = 1'b0;
    #25000;
    presetn = 1'b1;
    run_bist(4'b0000, "start in the first cycle after the APB reset");

    // Reset held with rst_n released: the core leaves reset on its own
    presetn = 1'b0;
    rst_n = 1'b0;
    #20000;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    check(core_reset_n === 1'b1, "core leaves reset while presetn is held low");
    presetn = 1'b1;
    wait_core_out_of_reset("after presetn");
  endtask

  // Snapshot cut by a core reset, and a finished snapshot kept across one
  task automatic test_snapshot_core_reset();
    logic error;
    logic [31:0] status;
    logic [31:0] values [5];
    logic [31:0] kept [5];

    traffic_on = 1'b1;
    repeat (300) @(posedge clk);
    stop_traffic();
    take_snapshot(error, status);
    read_counters(kept, error);
    check(!error && kept[0] != 0, "snapshot before the core reset");

    rst_n = 1'b0;
    #5000;
    rst_n = 1'b1;
    wait_core_out_of_reset("snapshot kept");
    read_counters(values, error);
    check(!error && values == kept, "a finished snapshot is kept across a core reset");

    traffic_on = 1'b1;
    repeat (300) @(posedge clk);
    traffic_on = 1'b0;
    fork
      apb_write(ADDR_CONTROL, CONTROL_SNAPSHOT, error);
      begin
        @(posedge u_regs.snapshot_request_q);
        #2000;
        rst_n = 1'b0;
        #4000;
        rst_n = 1'b1;
      end
    join
    check(!error, "snapshot request before the core reset accepted");
    wait_core_out_of_reset("snapshot cut");
    read_status(status);
    check(status[SNAPSHOT_BUSY] === 1'b0 && status[SNAPSHOT_VALID] === 1'b0, "a cut snapshot is not valid");
    apb_read(ADDR_OUTPUTS, values[0], error);
    check(error, "counter read after a cut snapshot answers pslverr");
    repeat (40) @(posedge clk);
    take_snapshot(error, status);
    read_counters(values, error);
    check(!error && values[0] == 32'(event_counts[0]) && values[0] == 0, "counters cleared by the core reset");
  endtask

  initial begin
    passed = 0;
    failed = 0;
    starts_owed = 0;
    unasked_starts = 0;
    busy_starts = 0;
    early_releases = 0;
    reset_leaks = 0;
    spine_collisions = 0;
    pready_in_reset = 0;
    stale_halves = 0;
    running_cycles = 0;
    running_lengths_wrong = 0;
    apb_reset_q = 1'b0;
    traffic_on = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    clear_faults();
    rst_n = 1'b0;
    presetn = 1'b0;
    #50000;
    check(!$isunknown({core_reset_n, bist_start, bist_hold, bist_active, bist_select, bist_write,
                       bist_draining, bist_running, bist_done, bist_fail, apb_pready, apb_pslverr}),
          "no control output unknown in reset");
    check(core_reset_n === 1'b0 && apb_pready === 1'b0 && bist_hold === 1'b0 && bist_select === '0,
          "ports closed in reset");
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_core_out_of_reset("power-on");
    check(!$isunknown({core_reset_n, bist_start, bist_hold, bist_active, bist_select, bist_write,
                       bist_draining, bist_running, bist_done, bist_fail, apb_pready, apb_pslverr, apb_prdata}),
          "no control output unknown after reset");

    test_registers();
    test_errors();
    test_snapshot();
    test_bist();
    test_start_in_core_reset();
    test_short_core_resets();
    test_core_reset_mid_bist();
    test_core_reset_at_run_end();
    test_apb_reset_mid_bist();
    test_short_apb_resets();
    test_both_resets_mid_bist();
    test_apb_reset_first_access();
    test_snapshot_core_reset();

    check(unasked_starts == 0, "no BIST start that was not asked for");
    check(busy_starts == 0, "no BIST start while busy");
    check(early_releases == 0, "core reset always extended until the pclk side saw it");
    check(reset_leaks == 0, "core_reset_n low with the synchronized reset");
    check(spine_collisions == 0, "the BIST never takes the banks with work in flight");
    check(pready_in_reset == 0, "no APB answer during the APB reset");
    check(stale_halves == 0, "each reset clears the other side's half of every handshake");
    check(running_lengths_wrong == 0, "every whole run has the banks for 1,282 cycles");

    $display("apb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "rtu_apb_tb failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "rtu_apb_tb timed out");
  end

endmodule
