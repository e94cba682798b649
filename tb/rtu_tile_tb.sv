// Unit testbench of rtu_tile against vectors from the reference model.
//
// Every vector line is one transform, so we feed its six coordinates to the tile in a
// random order, with random gaps between jobs and random lows on the advance. While the
// tile's A2 will be low we drive garbage on the operand ports, which the port registers
// must ignore. We keep our own copy of A2 and of the tile's reset register and count the
// edges at which A2 is high, so each job must leave after exactly TILE_LATENCY of them.
// The direction error of a transform is checked as the largest of its three direction
// coordinates, because that is all the vectors give.
`timescale 1ns / 1ps

module rtu_tile_tb;
  import rtu_pkg::*;

  localparam time PERIOD = 10ns;
  localparam int MAX_CASES = 40000;

  typedef struct {
    int unsigned transform;
    logic [2:0] coord;
    logic [31:0] value;
    logic [15:0] error;
    int unsigned edges;
    bit seen;
  } job_t;

  // Tile ports
  logic clk;
  logic rst_n;
  logic advance;
  logic op_valid;
  logic [COORD_W-1:0] op_coord;
  logic [MATRIX_W-1:0] op_matrix;
  logic [RAY_W-1:0] op_ray;
  logic [ERR_W-1:0] op_err;
  logic res_valid;
  logic [31:0] res_value;
  logic [15:0] res_error;
  logic scan_en;
  logic test_mode;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  rtu_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .op_valid  (op_valid),
    .op_coord  (op_coord),
    .op_matrix (op_matrix),
    .op_ray    (op_ray),
    .op_err    (op_err),
    .res_valid (res_valid),
    .res_value (res_value),
    .res_error (res_error),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Cases from the model
  logic [MATRIX_W-1:0] case_matrix [MAX_CASES];
  logic [255:0] case_word [MAX_CASES];
  logic [RAY_W-1:0] case_ray [MAX_CASES];
  logic [ERR_W-1:0] case_err [MAX_CASES];
  int unsigned case_count;
  int unsigned special_count;

  // Jobs to send, and jobs in_flight the tile
  job_t pending [$];
  job_t in_flight [$];
  int unsigned direction_seen [MAX_CASES];
  logic [15:0] direction_largest [MAX_CASES];
  bit transform_broken [MAX_CASES];

  // Our view of the tile's port registers
  logic a2;
  logic tile_reset;

  // Last result, which must hold while res_valid is low
  logic [47:0] held_result;
  bit held_known;

  // Settings
  int unsigned stall_percent;
  int unsigned gap_percent;
  int unsigned seed;
  bit checking;

  // Tallies
  int unsigned errors;
  int unsigned jobs_sent;
  int unsigned jobs_checked;
  int unsigned jobs_lost;
  int unsigned directions_checked;
  int unsigned stall_cycles;
  int unsigned cycles;

  always #(PERIOD / 2) clk = ~clk;

  // Read one vector file, appending to the case list
  task automatic read_cases(input string path);
    int fd;
    int fields;
    logic [MATRIX_W-1:0] matrix;
    logic [255:0] word;
    logic [RAY_W-1:0] ray;
    logic [ERR_W-1:0] err;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR: cannot open %s", path);
      $fatal(1, "BENCH FAIL");
    end

    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%h %h %h %h\n", matrix, word, ray, err);
      if (fields == 4) begin
        if (case_count == MAX_CASES) begin
          $display("ERROR: more than %0d cases", MAX_CASES);
          $fatal(1, "BENCH FAIL");
        end
        case_matrix[case_count] = matrix;
        case_word[case_count] = word;
        case_ray[case_count] = ray;
        case_err[case_count] = err;
        case_count++;
      end
    end

    $fclose(fd);
  endtask

  // Queue the six coordinates of one transform in a random order
  task automatic queue_transform(input int unsigned index);
    int unsigned order [6];
    int unsigned other;
    int unsigned keep;
    job_t job;

    for (int c = 0; c < 6; c++) begin
      order[c] = c;
    end

    for (int c = 5; c > 0; c--) begin
      other = $urandom_range(c, 0);
      keep = order[c];
      order[c] = order[other];
      order[other] = keep;
    end

    for (int c = 0; c < 6; c++) begin
      job.transform = index;
      job.coord = 3'(order[c]);
      job.value = case_ray[index][32*order[c] +: 32];
      job.error = (order[c] < 3) ? case_err[index][16*order[c] +: 16] : 16'hxxxx;
      job.edges = 0;
      job.seen = 0;
      pending.push_back(job);
    end
  endtask

  // Garbage on the operand ports
  task automatic drive_noise();
    op_valid = 1'($urandom);
    op_coord = 3'($urandom);
    for (int k = 0; k < MATRIX_W / 32; k++) begin
      op_matrix[32*k +: 32] = $urandom;
    end
    for (int k = 0; k < RAY_W / 32; k++) begin
      op_ray[32*k +: 32] = $urandom;
    end
    op_err = {$urandom, $urandom};
  endtask

  task automatic drive_job(input job_t job);
    op_valid = 1'b1;
    op_coord = job.coord;
    op_matrix = case_matrix[job.transform];
    op_ray = case_word[job.transform][RAY_W-1:0];
    op_err = case_word[job.transform][255:RAY_W];
  endtask

  task automatic drive_idle();
    drive_noise();
    op_valid = 1'b0;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycles, message);
    end
  endtask

  // The tile's state after the last rising edge, from the inputs that edge saw
  task automatic step_model(input logic edge_valid);
    job_t job;

    if (tile_reset) begin
      foreach (in_flight[k]) begin
        if (!in_flight[k].seen) begin
          jobs_lost++;
          transform_broken[in_flight[k].transform] = 1;
        end
      end
      in_flight.delete();
      return;
    end

    if (!a2) begin
      stall_cycles++;
      return;
    end

    foreach (in_flight[k]) begin
      in_flight[k].edges++;
    end

    while (in_flight.size() > 0 && in_flight[0].edges > TILE_LATENCY) begin
      job = in_flight.pop_front();
      if (!job.seen) begin
        fail($sformatf("transform %0d coordinate %0d never seen", job.transform, job.coord));
      end
    end

    if (edge_valid) begin
      job = pending.pop_front();
      in_flight.push_back(job);
      jobs_sent++;
    end
  endtask

  // Compare the tile outputs with the job that must sit in the output registers
  task automatic check_outputs();
    int found;

    if (scan_out !== '0) begin
      fail($sformatf("scan_out %b", scan_out));
    end

    if ($isunknown(res_valid)) begin
      fail("res_valid unknown");
      return;
    end

    found = -1;
    foreach (in_flight[k]) begin
      if (in_flight[k].edges == TILE_LATENCY) begin
        found = k;
      end
    end

    if (found < 0) begin
      if (res_valid) begin
        fail("res_valid without a job");
      end
      return;
    end

    if (!res_valid) begin
      fail($sformatf("transform %0d coordinate %0d missing", in_flight[found].transform, in_flight[found].coord));
      return;
    end

    if ($isunknown({res_value, res_error})) begin
      fail("result unknown while res_valid is high");
      return;
    end

    if (res_value !== in_flight[found].value) begin
      fail($sformatf("transform %0d coordinate %0d value %h, model %h", in_flight[found].transform,
                     in_flight[found].coord, res_value, in_flight[found].value));
    end

    if (in_flight[found].coord < 3 && res_error !== in_flight[found].error) begin
      fail($sformatf("transform %0d coordinate %0d error %h, model %h", in_flight[found].transform,
                     in_flight[found].coord, res_error, in_flight[found].error));
    end

    if (!in_flight[found].seen) begin
      in_flight[found].seen = 1;
      jobs_checked++;
      if (in_flight[found].coord >= 3) begin
        check_direction(in_flight[found].transform, res_error);
      end
    end
  endtask

  task automatic check_direction(input int unsigned index, input logic [15:0] error);
    if (direction_seen[index] == 0 || error > direction_largest[index]) begin
      direction_largest[index] = error;
    end
    direction_seen[index]++;

    if (direction_seen[index] == 3 && !transform_broken[index]) begin
      directions_checked++;
      if (direction_largest[index] !== case_err[index][63:48]) begin
        fail($sformatf("transform %0d direction error %h, model %h", index, direction_largest[index],
                       case_err[index][63:48]));
      end
    end
  endtask

  // One cycle: settle, check, then choose the inputs of the next edge
  task automatic cycle(input bit next_reset, input int unsigned next_stall_percent,
                       input int unsigned next_gap_percent);
    logic edge_valid;
    logic next_advance;

    @(posedge clk);
    edge_valid = op_valid & ~tile_reset & a2;
    step_model(edge_valid);
    cycles++;
    #(PERIOD / 4);
    if (checking) begin
      check_outputs();
    end

    if (held_known && !tile_reset && res_valid !== 1'b1 && {res_error, res_value} !== held_result) begin
      fail($sformatf("res_value %h res_error %h changed from %h %h with res_valid %b", res_value, res_error,
                     held_result[31:0], held_result[47:32], res_valid));
    end
    held_result = {res_error, res_value};
    held_known = held_known || tile_reset;

    tile_reset = ~rst_n;
    a2 = advance;
    next_advance = ($urandom_range(99, 0) >= next_stall_percent);

    rst_n = ~next_reset;
    advance = next_advance;

    if (tile_reset || !a2) begin
      drive_noise();
    end else if (pending.size() > 0 && $urandom_range(99, 0) >= next_gap_percent) begin
      drive_job(pending[0]);
    end else begin
      drive_idle();
    end
  endtask

  task automatic run_until_sent(input int unsigned stall, input int unsigned gap);
    while (pending.size() > 0) begin
      cycle(0, stall, gap);
    end
  endtask

  task automatic drain();
    int unsigned guard;

    guard = 0;
    while (in_flight.size() > 0 && guard < 1000) begin
      cycle(0, stall_percent, 100);
      guard++;
    end
    if (in_flight.size() > 0) begin
      fail($sformatf("%0d jobs never left the tile", in_flight.size()));
    end
  endtask

  initial begin
    string path;
    int unsigned first;
    int unsigned split;

    clk = 0;
    rst_n = 0;
    advance = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    tile_reset = 1;
    a2 = 0;
    checking = 0;
    errors = 0;
    jobs_sent = 0;
    jobs_checked = 0;
    jobs_lost = 0;
    directions_checked = 0;
    stall_cycles = 0;
    cycles = 0;
    case_count = 0;
    drive_idle();

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 25;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 20;
    end

    if ($value$plusargs("special=%s", path)) begin
      read_cases(path);
    end
    special_count = case_count;
    if ($value$plusargs("vectors=%s", path)) begin
      read_cases(path);
    end
    if (case_count == 0) begin
      $display("ERROR: no cases (+special=FILE, +vectors=FILE)");
      $fatal(1, "BENCH FAIL");
    end
    $display("%0d special cases, %0d model vectors, seed %0d, stall %0d%%, gap %0d%%", special_count,
             case_count - special_count, seed, stall_percent, gap_percent);

    for (int k = 0; k < MAX_CASES; k++) begin
      direction_seen[k] = 0;
      transform_broken[k] = 0;
    end

    // Reset with the advance and operands moving
    repeat (6) begin
      cycle(1, 50, 0);
    end
    checking = 1;
    repeat (4) begin
      cycle(0, 50, 100);
    end

    // Special values, then the first part of the model vectors, with stalls and gaps
    for (int k = 0; k < special_count; k++) begin
      queue_transform(k);
    end
    split = special_count + (case_count - special_count) / 3;
    for (int k = special_count; k < split; k++) begin
      queue_transform(k);
    end
    run_until_sent(stall_percent, gap_percent);

    // Reset in mid-traffic. The advance is high around it and a job waits at the ports,
    // so that job enters at the first edge after the tile's own reset register clears.
    first = split;
    split = first + (case_count - special_count) / 3;
    for (int k = first; k < split; k++) begin
      queue_transform(k);
    end
    repeat (40) begin
      cycle(0, stall_percent, gap_percent);
    end
    repeat (3) begin
      cycle(1, 0, 0);
    end
    cycle(0, 0, 0);
    cycle(0, 0, 0);
    if (!(op_valid && a2 && !tile_reset && rst_n)) begin
      fail("no job at the ports in the first cycle after reset");
    end

    // Full rate, a long hold, then the rest with stalls and gaps
    repeat (200) begin
      cycle(0, 0, 0);
    end
    repeat (60) begin
      cycle(0, 100, 0);
    end
    run_until_sent(stall_percent, gap_percent);

    for (int k = split; k < case_count; k++) begin
      queue_transform(k);
    end
    run_until_sent(stall_percent, gap_percent);
    drain();

    repeat (4) begin
      cycle(0, 0, 100);
    end

    $display("%0d cycles, %0d with A2 low, %0d jobs sent, %0d checked, %0d lost to the reset",
             cycles, stall_cycles, jobs_sent, jobs_checked, jobs_lost);
    $display("%0d direction terms checked, %0d errors", directions_checked, errors);

    if (errors != 0 || jobs_checked + jobs_lost != jobs_sent || jobs_checked < 6 * (case_count - 10)) begin
      $display("%0d passed, %0d failed", jobs_checked, errors);
      $fatal(1, "BENCH FAIL");
    end

    $display("%0d passed, 0 failed", jobs_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
