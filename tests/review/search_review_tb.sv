// Search review testbench
`timescale 1ns / 1ps

// Clock gate model for simulation
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_latch;

  always_latch
    if (!CLK)
      open_latch = ENA | SE;

  assign GCLK = CLK & open_latch;

endmodule

module search_review_tb;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.421 clk = ~clk;

  // Ports
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         ref_valid = 1'b0;
  logic         ref_ready;
  logic [255:0] ref_data = '0;
  logic         ref_last = 1'b0;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [63:0]  rec_data = '0;
  logic         rec_last = 1'b0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [63:0]  res_data;
  logic [15:0]  scan_out;

  agartala_tmr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_data  (ref_data),
    .ref_last  (ref_last),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .rec_last  (rec_last),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // Streams of the current phase
  logic [63:0]  cmd_memory [65536];
  logic [64:0]  rec_memory [65536];
  logic [256:0] ref_memory [65536];
  logic [63:0]  res_memory [65536];
  logic [31:0]  counts [8];
  logic [31:0]  cost_memory0 [65536];
  logic [31:0]  cost_memory1 [65536];
  int cost_count [2];
  int cost_index [2];
  logic [7:0]   visit_memory0 [4096];
  logic [7:0]   visit_memory1 [4096];
  int visit_count [2];
  int visit_index [2];
  int cmd_count, rec_count, ref_count, res_count;
  int cmd_index, rec_index, ref_index, res_index;

  string case_name;
  int stall;
  int seed;
  int reset_block;
  int reset_delay;
  int reset_low;
  int failures;
  int phase;

  string prefix;

  task load;
    counts[3] = 0;
    $readmemh($sformatf("%s_cmd.hex", prefix), cmd_memory);
    $readmemh($sformatf("%s_rec.hex", prefix), rec_memory);
    $readmemh($sformatf("%s_ref.hex", prefix), ref_memory);
    $readmemh($sformatf("%s_res.hex", prefix), res_memory);
    $readmemh($sformatf("%s_count.hex", prefix), counts);
    cmd_count = counts[0];
    rec_count = counts[1];
    ref_count = counts[2];
    res_count = counts[3];
    visit_count[0] = counts[4];
    visit_count[1] = counts[5];
    visit_index[0] = 0;
    visit_index[1] = 0;
    cost_count[0] = counts[6];
    cost_count[1] = counts[7];
    cost_index[0] = 0;
    cost_index[1] = 0;
    $readmemh($sformatf("%s_costs0.hex", prefix), cost_memory0);
    $readmemh($sformatf("%s_costs1.hex", prefix), cost_memory1);
    $readmemh($sformatf("%s_visits0.hex", prefix), visit_memory0);
    $readmemh($sformatf("%s_visits1.hex", prefix), visit_memory1);
    cmd_index = 0;
    rec_index = 0;
    ref_index = 0;
    res_index = 0;
    $display("review: loaded %s: %0d command beats, %0d edge beats, %0d band lines, %0d result beats", prefix,
             cmd_count, rec_count, ref_count, res_count);
  endtask

  function automatic bit go();
    return ($urandom % 100) >= stall;
  endfunction

  // Drive the input streams, holding each beat until it is taken
  logic driving = 1'b0;
  int cycle = 0;
  logic paused = 1'b0;

  always @(posedge clk) begin
    if (cmd_valid & cmd_ready)
      cmd_index++;
    if (rec_valid & rec_ready)
      rec_index++;
    if (ref_valid & ref_ready)
      ref_index++;
    if (!driving) begin
      cmd_valid <= 1'b0;
      rec_valid <= 1'b0;
      ref_valid <= 1'b0;
      res_ready <= 1'b0;
    end
    else begin
      if (!cmd_valid | cmd_ready) begin
        cmd_valid <= (cmd_index < cmd_count) & go();
        cmd_data <= cmd_memory[cmd_index];
      end
      if (!rec_valid | rec_ready) begin
        rec_valid <= (rec_index < rec_count) & go();
        {rec_last, rec_data} <= rec_memory[rec_index];
      end
      if (!ref_valid | ref_ready) begin
        ref_valid <= (ref_index < ref_count) & go();
        {ref_last, ref_data} <= ref_memory[ref_index];
      end
      res_ready <= go() & ~paused;
    end
  end

  // Hold the result port for a while from the first offered result
  int pause_cycles;
  int paused_count = 0;
  int paused_searches = 0;
  int paused_finishes = 0;

  always @(posedge clk) begin
    if (res_valid & (paused_count < pause_cycles)) begin
      paused <= 1'b1;
      paused_count++;
    end
    else
      paused <= 1'b0;
    if (paused & (|dut.u_sequencer.start))
      paused_searches++;
    if (paused & dut.u_sequencer.finish)
      paused_finishes++;
  end

  // Check the results in order
  always @(posedge clk)
    if (res_valid & res_ready) begin
      if (res_index >= res_count) begin
        $display("review: FAIL extra result beat %016x", res_data);
        failures++;
      end
      else if (res_data !== res_memory[res_index]) begin
        $display("review: FAIL result beat %0d of phase %0d: got %016x, expected %016x", res_index, phase, res_data,
                 res_memory[res_index]);
        failures++;
      end
      res_index++;
    end

  // Count the positions that each list search sends to its front end, and compare them with the rules' count
  int visits [2] = '{0, 0};
  int visit_checks = 0;
  logic [1:0] pushes;
  logic [1:0] dones;

  assign pushes = {dut.u_sequencer.g_list[1].u_search.push, dut.u_sequencer.g_list[0].u_search.push};
  assign dones = dut.u_sequencer.done;

  function automatic int expected_visits(int list, int index);
    return list ? visit_memory1[index] : visit_memory0[index];
  endfunction

  always @(posedge clk)
    for (int list = 0; list < 2; list++) begin
      if (dut.reset)
        visits[list] = 0;
      else if (pushes[list])
        visits[list]++;
      if (dones[list] & ~dut.reset & (phase == 1 || reset_block < 0)) begin
        if (visit_index[list] >= visit_count[list]) begin
          $display("review: FAIL list %0d finished a search beyond the expected ones", list);
          failures++;
        end
        else if (visits[list] != expected_visits(list, visit_index[list])) begin
          $display("review: FAIL list %0d search %0d visited %0d positions, expected %0d", list, visit_index[list],
                   visits[list], expected_visits(list, visit_index[list]));
          failures++;
        end
        visit_index[list]++;
        visit_checks++;
      end
      if (dones[list])
        visits[list] = 0;
    end

  // Compare every position's cost, in visiting order, with the rules' cost
  int cost_checks = 0;
  logic [31:0] cost_seen;
  logic [31:0] cost_expected;

  always @(posedge clk)
    if (dut.cost_valid & ~dut.reset & (phase == 1 || reset_block < 0)) begin
      cost_seen = {9'd0, dut.cost_x, dut.cost_y, dut.cost};
      if (cost_index[dut.cost_list] >= cost_count[dut.cost_list]) begin
        $display("review: FAIL list %0d costed more positions than expected", dut.cost_list);
        failures++;
      end
      else begin
        cost_expected = dut.cost_list ? cost_memory1[cost_index[1]] : cost_memory0[cost_index[0]];
        if (cost_seen != cost_expected) begin
          if (failures < 20)
            $display("review: FAIL list %0d position %0d: got (%0d, %0d) cost %0d, expected (%0d, %0d) cost %0d",
                     dut.cost_list, cost_index[dut.cost_list], $signed(cost_seen[28:23]), $signed(cost_seen[22:17]),
                     cost_seen[16:0], $signed(cost_expected[28:23]), $signed(cost_expected[22:17]),
                     cost_expected[16:0]);
          failures++;
        end
      end
      cost_index[dut.cost_list]++;
      cost_checks++;
    end

  // Measure each list's loop between the reads that complete a round's last beat and the next round's first
  int loop_histogram [2][32];
  int last_beat_issue [2] = '{0, 0};
  int round_push [2] = '{-1, -1};
  logic [1:0] issues;
  logic [1:0] beat_issues;
  logic [1:0] plan_pushes;

  assign issues = {dut.u_front_end1.issue, dut.u_front_end0.issue};
  assign beat_issues = {dut.u_front_end1.issue & dut.u_front_end1.beat, dut.u_front_end0.issue & dut.u_front_end0.beat};
  assign plan_pushes = {dut.u_sequencer.g_list[1].u_search.plan_push, dut.u_sequencer.g_list[0].u_search.plan_push};

  initial
    foreach (loop_histogram[list, length])
      loop_histogram[list][length] = 0;

  always @(posedge clk)
    for (int list = 0; list < 2; list++) begin
      if (beat_issues[list] & round_push[list] >= 0) begin
        loop_histogram[list][(cycle - last_beat_issue[list] > 31) ? 31 : cycle - last_beat_issue[list]]++;
        round_push[list] = -1;
      end
      if (beat_issues[list])
        last_beat_issue[list] = cycle;
      if (plan_pushes[list])
        round_push[list] = cycle;
      if (dut.reset)
        round_push[list] = -1;
    end

  // Check that the array never takes beats of both lists in one cycle
  int both_beats = 0;

  always @(posedge clk)
    if (dut.u_sad.pair_beat === 2'b11)
      both_beats++;

  // Record the arbiter's choice when both lists ask in the same round and their beats would meet
  int clashes = 0;
  int clash_last_starter = 0;
  int clash_other = 0;
  int clash_rounds = 0;
  logic last_starter = 1'b0;
  logic [1:0] grant;
  logic clash;

  assign grant = dut.start_grant;
  assign clash = dut.u_sequencer.clash;

  always @(posedge clk) begin
    if (rst_n & clash & ~dut.u_sequencer.reset) begin
      clashes++;
      if (dut.u_sequencer.round[0] != dut.u_sequencer.round[1])
        clash_rounds++;
      else if (grant[last_starter])
        clash_last_starter++;
      else
        clash_other++;
    end
    if (grant[1])
      last_starter <= 1'b1;
    else if (grant[0])
      last_starter <= 1'b0;
  end

  // Check that no port takes or offers a beat while its logic is in reset
  int reset_beats = 0;

  always @(posedge clk)
    if (dut.reset & (cmd_ready | ref_ready | rec_ready | res_valid))
      reset_beats++;

  // Count cycles from the release of the reset pin to the first ready of each port
  int release_cycle = -1;
  int cmd_back = -1;
  int ref_back = -1;
  int rec_back = -1;

  always @(posedge clk) begin
    cycle++;
    if (release_cycle >= 0) begin
      if (cmd_back < 0 && cmd_ready)
        cmd_back = cycle - release_cycle;
      if (ref_back < 0 && ref_ready)
        ref_back = cycle - release_cycle;
      if (rec_back < 0 && rec_ready)
        rec_back = cycle - release_cycle;
    end
  end

  // Count the blocks that the sequencer takes
  int blocks_taken = 0;
  int searches = 0;

  always @(posedge clk) begin
    if (dut.search_block_taken)
      blocks_taken++;
    if (|dut.u_sequencer.start)
      searches++;
  end

  // Run the case
  int limit;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      $fatal(1, "review: no +case");
    if (!$value$plusargs("stall=%d", stall))
      stall = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reset_block=%d", reset_block))
      reset_block = -1;
    if (!$value$plusargs("reset_delay=%d", reset_delay))
      reset_delay = 40;
    if (!$value$plusargs("reset_low=%d", reset_low))
      reset_low = 4;
    if (!$value$plusargs("pause=%d", pause_cycles))
      pause_cycles = 0;
    if (!$value$plusargs("limit=%d", limit))
      limit = 2000000;
    void'($urandom(seed));
    failures = 0;
    phase = 0;
    if (reset_block >= 0)
      prefix = $sformatf("%s_a", case_name);
    else
      prefix = case_name;
    load;
    if (res_count == 0) begin
      $display("review: FAIL no expected results in %s", prefix);
      failures++;
    end

    // Release the reset and start the streams
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    release_cycle = cycle;
    driving <= 1'b1;

    // Reset in the middle of a search, then run the second phase
    if (reset_block >= 0) begin
      wait (blocks_taken > reset_block && searches > 0);
      do @(posedge clk); while (dut.u_sequencer.searching == 2'd0);
      repeat (reset_delay) @(posedge clk);
      $display("review: reset at cycle %0d with sequencer state %0d, lists searching %b, %0d of %0d result beats taken",
               cycle, dut.u_sequencer.state, dut.u_sequencer.searching, res_index, res_count);
      if (dut.u_sequencer.searching == 2'd0) begin
        $display("review: FAIL the reset did not meet a search");
        failures++;
      end
      rst_n <= 1'b0;
      driving <= 1'b0;
      repeat (reset_low) @(posedge clk);
      phase = 1;
      prefix = $sformatf("%s_b", case_name);
      load;
      cmd_back = -1;
      ref_back = -1;
      rec_back = -1;
      rst_n <= 1'b1;
      release_cycle = cycle;
      driving <= 1'b1;
    end

    fork
      wait (res_index >= res_count);
      begin
        repeat (limit) @(posedge clk);
        $display("review: FAIL time-out with %0d of %0d result beats", res_index, res_count);
        failures++;
      end
    join_any
    repeat (200) @(posedge clk);

    // Report
    $display("review: %0d result beats checked, %0d searches' position counts checked, %0d position costs checked, %0d cycles",
             res_index, visit_checks, cost_checks, cycle);
    if ((phase == 1 || reset_block < 0) && (visit_index[0] != visit_count[0] || visit_index[1] != visit_count[1])) begin
      $display("review: FAIL %0d and %0d searches seen, %0d and %0d expected", visit_index[0], visit_index[1],
               visit_count[0], visit_count[1]);
      failures++;
    end
    $display("review: ports back %0d (cmd), %0d (ref), %0d (rec) cycles after the reset pin rose", cmd_back, ref_back,
             rec_back);
    for (int list = 0; list < 2; list++) begin
      string line;
      line = "";
      for (int length = 0; length < 32; length++)
        if (loop_histogram[list][length] != 0)
          line = {line, $sformatf(" %0d:%0d", length, loop_histogram[list][length])};
      $display("review: list %0d round loops, cycles:count%s", list, line);
    end
    if (pause_cycles > 0)
      $display("review: result port held %0d cycles, in which %0d list searches started and %0d blocks finished",
               paused_count, paused_searches, paused_finishes);
    $display("review: %0d beats taken or offered in reset, %0d cycles with beats of both lists", reset_beats,
             both_beats);
    $display("review: %0d clash cycles: %0d between rounds, %0d won by the list that started the last segment, %0d by the other",
             clashes, clash_rounds, clash_last_starter, clash_other);
    if (reset_beats != 0 || both_beats != 0)
      failures++;
    if (cmd_back > 4 || rec_back > 4) begin
      $display("review: FAIL a port came back later than 4 cycles");
      failures++;
    end
    if (failures == 0)
      $display("review: results and protocol PASS");
    else
      $display("review: results and protocol FAIL with %0d failures", failures);
    if (clash_other == 0)
      $display("review: arbitration rule PASS");
    else
      $display("review: arbitration rule FAIL: %0d same-round clash cycles went to the list that did not start the last segment",
               clash_other);
    if (failures == 0 && clash_other == 0)
      $display("review: PASS %s", case_name);
    else
      $display("review: FAIL %s", case_name);
    $finish;
  end

endmodule
