// Agartala-TMR testbench
`timescale 1ns / 1ps

module agartala_tmr_tb;

  // Case file layouts
  localparam int COMMAND_WIDTH = 128;
  localparam int REFERENCE_WIDTH = 324;
  localparam int EDGE_WIDTH = 132;
  localparam int RESULT_WIDTH = 128;
  localparam int MAX_COMMANDS = 1024;
  localparam int MAX_REFERENCE = 4096;
  localparam int MAX_EDGES = 4096;
  localparam int MAX_RESULTS = 1024;
  localparam int MAX_RESETS = 16;
  localparam int MAX_BLOCKS = 512;

  // Entry kinds
  localparam logic [1:0] ENTRY_BEAT = 2'd0;
  localparam logic [1:0] ENTRY_EPOCH_END = 2'd1;
  localparam logic [1:0] ENTRY_STREAM_END = 2'd2;

  // Reset kinds
  localparam logic [3:0] RESET_INITIAL = 4'd0;
  localparam logic [3:0] RESET_WHILE_OFFERED = 4'd2;
  localparam logic [3:0] RESET_WHEN_IDLE = 4'd3;
  localparam logic [3:0] RESET_WHILE_HELD = 4'd4;
  localparam logic [3:0] RESET_END = 4'd15;

  localparam int UNSET = 1 << 30;
  localparam int STALL_LIMIT = 20000;

  // Idle run, with the shortest reset that the interface allows
  localparam int RESET_MINIMUM = 4;
  localparam int IDLE_CYCLES = 4000;
  localparam int IDLE_SETTLE = 8;

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Case contents
  logic [COMMAND_WIDTH-1:0]   command_entries [MAX_COMMANDS];
  logic [REFERENCE_WIDTH-1:0] reference_entries [MAX_REFERENCE];
  logic [EDGE_WIDTH-1:0]      edge_entries [MAX_EDGES];
  logic [RESULT_WIDTH-1:0]    result_entries [MAX_RESULTS];
  logic [63:0]                reset_entries [MAX_RESETS];

  // Run options
  string test = "workload";
  real   period_ns = 0.842;
  int    ready_percent = 100;
  bit    measure_latency = 1'b0;
  bit    measure_throughput = 1'b0;
  bit    capture = 1'b0;
  int    max_cycles = 200000;

  // Bench state
  int    cycle = 0;
  int    epoch = -1;
  int    command_index = 0;
  int    reference_index = 0;
  int    edge_index = 0;
  int    result_index = 0;
  int    command_waited = 0;
  int    reference_waited = 0;
  int    edge_waited = 0;
  int    results_in_epoch = 0;
  int    blocks_checked = 0;
  int    beats_checked = 0;
  int    stall_cycles = 0;
  int    ready_low_left = 0;
  bit    result_held = 1'b0;
  bit    result_hold = 1'b0;
  bit    restart = 1'b0;
  bit    command_second = 1'b0;
  int    bands_owed = 0;
  logic [63:0] held_data = '0;

  // Reset timing, in rising edges: rst_n falls after edge reset_fall and rises after edge reset_rise
  int    reset_fall = 0;
  int    reset_rise = UNSET;
  int    reset_delay = 2;
  bit    resets_finished = 1'b0;
  int    command_deadline = UNSET;
  int    edge_deadline = UNSET;

  // Measurements
  int    mark_cycle [MAX_BLOCKS];
  int    first_offer = UNSET;
  int    last_offer = UNSET;
  int    offered_blocks = 0;
  int    worst_latency = 0;
  int    worst_estimate = 0;
  int    latency_blocks = 0;

  function automatic logic [1:0] kind_of(logic [31:0] control);
    return control[31:30];
  endfunction

  function automatic bit may_offer(logic [31:0] control, int waited, int results);
    return kind_of(control) == ENTRY_BEAT && results >= int'(control[29:16]) && waited >= int'(control[15:0]);
  endfunction

  function automatic bit counts_gap(logic [31:0] control, int results);
    return kind_of(control) == ENTRY_BEAT && results >= int'(control[29:16]);
  endfunction

  task automatic fail(string message);
    $display("[%0d] %s", cycle, message);
    $display("BENCH FAIL: %s (test %s, cycle %0d)", message, test, cycle);
    $finish;
  endtask

  // Scan a loaded file for its end, so that a missing or cut file stops the run
  function automatic bit complete(string name, int count, int kinds []);
    for (int i = 0; i < count; i++) begin
      if (kinds[i] == 3) begin
        $display("case file %s has no end marker", name);
        return 1'b0;
      end
      if (kinds[i] == int'(ENTRY_STREAM_END))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic load_case();
    int kinds [];
    string prefix;
    prefix = {"tests/cases/", test};

    // Fill with an invalid kind ahead of each read
    foreach (command_entries[i]) command_entries[i] = '1;
    foreach (reference_entries[i]) reference_entries[i] = '1;
    foreach (edge_entries[i]) edge_entries[i] = '1;
    foreach (result_entries[i]) result_entries[i] = '1;
    foreach (reset_entries[i]) reset_entries[i] = '1;
    $readmemh({prefix, "_cmd.hex"}, command_entries);
    $readmemh({prefix, "_ref.hex"}, reference_entries);
    $readmemh({prefix, "_rec.hex"}, edge_entries);
    $readmemh({prefix, "_res.hex"}, result_entries);
    $readmemh({prefix, "_rst.hex"}, reset_entries);

    // Check that every stream ends
    kinds = new[MAX_COMMANDS];
    foreach (command_entries[i]) kinds[i] = int'(command_entries[i][COMMAND_WIDTH-1 -: 2]);
    if (!complete({prefix, "_cmd.hex"}, MAX_COMMANDS, kinds)) fail("command case file missing or cut");
    kinds = new[MAX_REFERENCE];
    foreach (reference_entries[i]) kinds[i] = int'(reference_entries[i][REFERENCE_WIDTH-1 -: 2]);
    if (!complete({prefix, "_ref.hex"}, MAX_REFERENCE, kinds)) fail("reference case file missing or cut");
    kinds = new[MAX_EDGES];
    foreach (edge_entries[i]) kinds[i] = int'(edge_entries[i][EDGE_WIDTH-1 -: 2]);
    if (!complete({prefix, "_rec.hex"}, MAX_EDGES, kinds)) fail("edge case file missing or cut");
    kinds = new[MAX_RESULTS];
    foreach (result_entries[i]) kinds[i] = int'(result_entries[i][RESULT_WIDTH-1 -: 2]);
    if (!complete({prefix, "_res.hex"}, MAX_RESULTS, kinds)) fail("result case file missing or cut");
    if (reset_entries[0][63:60] != RESET_INITIAL) fail("reset case file missing");
  endtask

  // Build an empty case in place of the files
  task automatic load_idle_case();
    foreach (command_entries[i]) command_entries[i] = '1;
    foreach (reference_entries[i]) reference_entries[i] = '1;
    foreach (edge_entries[i]) edge_entries[i] = '1;
    foreach (result_entries[i]) result_entries[i] = '1;
    foreach (reset_entries[i]) reset_entries[i] = '1;
    command_entries[0] = {ENTRY_STREAM_END, {(COMMAND_WIDTH - 2){1'b0}}};
    reference_entries[0] = {ENTRY_STREAM_END, {(REFERENCE_WIDTH - 2){1'b0}}};
    edge_entries[0] = {ENTRY_STREAM_END, {(EDGE_WIDTH - 2){1'b0}}};
    result_entries[0] = {ENTRY_STREAM_END, {(RESULT_WIDTH - 2){1'b0}}};
    reset_entries[0] = {RESET_INITIAL, 12'd100, 16'd0, 16'(RESET_MINIMUM), 8'd64, 8'd0};
  endtask

  // Options and clock
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    foreach (mark_cycle[i]) mark_cycle[i] = UNSET;
    if (test == "idle")
      load_idle_case();
    else
      load_case();

    // Run settings ride on the initial reset entry
    ready_percent = int'(reset_entries[0][59:48]);
    measure_throughput = reset_entries[0][32];
    measure_latency = reset_entries[0][33];
    capture = reset_entries[0][34];

    // Scan capture mode bypasses the two synchronizer stages and takes the reset straight from rst_n
    scan_mode = capture;
    reset_delay = capture ? 0 : 2;
    $display("agartala_tmr_tb: test %s, period %.3f ns, res_ready %0d%%, scan_mode %b", test, period_ns, ready_percent,
             scan_mode);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Resets
  task automatic wait_for_trigger(logic [63:0] entry, int closes);
    logic [3:0] kind;
    kind = entry[63:60];

    // Judge the trigger only once the epoch that it closes has started
    do @(negedge clk); while (epoch < closes);
    forever begin
      @(negedge clk);
      if (kind == RESET_WHEN_IDLE) begin
        if (kind_of(command_entries[command_index][COMMAND_WIDTH-1 -: 32]) != ENTRY_BEAT
            && kind_of(reference_entries[reference_index][REFERENCE_WIDTH-1 -: 32]) != ENTRY_BEAT
            && kind_of(edge_entries[edge_index][EDGE_WIDTH-1 -: 32]) != ENTRY_BEAT
            && kind_of(result_entries[result_index][RESULT_WIDTH-1 -: 32]) != ENTRY_BEAT
            && !res_valid)
          break;
      end else if (results_in_epoch >= int'(entry[59:48])) begin
        break;
      end
    end
    repeat (int'(entry[47:32])) @(negedge clk);
    if (kind == RESET_WHILE_OFFERED)
      while (!(cmd_valid && ref_valid && rec_valid))
        @(negedge clk);

    // Hold res_ready low from here to the reset, so that the next result waits whatever the seed, and is still
    // offered when the reset reaches the logic
    if (kind == RESET_WHILE_HELD) begin
      result_hold = 1'b1;
      while (!(res_valid && !res_ready))
        @(negedge clk);
    end
  endtask

  initial begin : resets
    real offset;
    logic [63:0] entry;

    // Initial reset from time zero
    wait (cycle > 0);
    entry = reset_entries[0];
    offset = period_ns * real'(entry[15:8]) / 256.0;
    repeat (int'(entry[31:16]) - 1) @(posedge clk);
    #(offset);
    rst_n = 1'b1;
    reset_rise = cycle;

    for (int number = 1; number < MAX_RESETS; number++) begin
      entry = reset_entries[number];
      if (entry[63:60] == RESET_END)
        break;
      wait_for_trigger(entry, number - 1);

      // Fall within the cycle: after the edge, or after the falling clock edge while beats wait
      if (entry[63:60] == RESET_WHILE_OFFERED || entry[63:60] == RESET_WHILE_HELD) begin
        offset = period_ns / 2.0 + period_ns / 2.0 * real'(entry[15:8]) / 256.0;
        #(offset - period_ns / 2.0);
      end else begin
        offset = period_ns * real'(entry[15:8]) / 256.0;
        @(posedge clk);
        #(offset);
      end
      rst_n = 1'b0;
      reset_fall = cycle;
      reset_rise = UNSET;
      $display("[%0d] reset %0d: rst_n falls for %0d cycles, %.3f ns after the edge", cycle, number,
               int'(entry[31:16]), offset);

      repeat (int'(entry[31:16])) @(posedge clk);
      #(offset);
      rst_n = 1'b1;
      reset_rise = cycle;
      result_hold = 1'b0;
    end
    resets_finished = 1'b1;
  end

  // Result check
  task automatic check_result(logic [63:0] seen);
    logic [RESULT_WIDTH-1:0] entry;
    logic [63:0] expected;
    int block;
    entry = result_entries[result_index];
    expected = entry[63:0];
    block = results_in_epoch;
    if (kind_of(entry[RESULT_WIDTH-1 -: 32]) != ENTRY_BEAT)
      fail($sformatf("unexpected result beat %h in epoch %0d after %0d blocks", seen, epoch, results_in_epoch));
    if (seen !== expected) begin
      if (beats_checked % 2 == 0)
        $display("[%0d] mismatch in beat 0 of block %0d: expected vectors (%0d,%0d) (%0d,%0d), seen (%0d,%0d) (%0d,%0d)",
                 cycle, block, $signed(expected[15:0]), $signed(expected[31:16]), $signed(expected[47:32]),
                 $signed(expected[63:48]), $signed(seen[15:0]), $signed(seen[31:16]), $signed(seen[47:32]),
                 $signed(seen[63:48]));
      else
        $display("[%0d] mismatch in beat 1 of block %0d: expected costs %0d %0d flags %b tag %h, seen costs %0d %0d flags %b tag %h",
                 cycle, block, expected[16:0], expected[33:17], expected[43:40], expected[63:56],
                 seen[16:0], seen[33:17], seen[43:40], seen[63:56]);
      fail($sformatf("result mismatch in epoch %0d block %0d beat %0d: expected %h, seen %h", epoch, block,
                     beats_checked % 2, expected, seen));
    end
    result_index++;
    beats_checked++;
    if (beats_checked % 2 == 0) begin
      results_in_epoch++;
      blocks_checked++;
      $display("[%0d] block %0d of epoch %0d, tag %h: costs %0d %0d, flags %b, checked", cycle, block, epoch,
               seen[63:56], seen[16:0], seen[33:17], seen[43:40]);
    end
  endtask

  // First cycle in which beat 0 of a block is offered
  task automatic note_offer();
    logic [RESULT_WIDTH-1:0] entry;
    int block;
    int latency;
    entry = result_entries[result_index];
    block = results_in_epoch;
    if (beats_checked % 2 != 0 || kind_of(entry[RESULT_WIDTH-1 -: 32]) != ENTRY_BEAT)
      return;
    if (first_offer == UNSET)
      first_offer = cycle - 1;
    last_offer = cycle - 1;
    offered_blocks++;
    if (entry[80] && mark_cycle[block] != UNSET) begin
      latency = cycle - 1 - mark_cycle[block];
      latency_blocks++;
      if (latency > worst_latency) worst_latency = latency;
      if (int'(entry[95:84]) > worst_estimate) worst_estimate = int'(entry[95:84]);
      $display("[%0d] latency of block %0d: %0d cycles; model schedule %0d cycles, latency estimate %0d cycles", cycle,
               block, latency, int'(entry[79:64]), int'(entry[95:84]));
    end
  endtask

  // Move every stream to the start of the next epoch
  task automatic start_epoch();
    if (epoch >= 0) begin
      while (kind_of(command_entries[command_index][COMMAND_WIDTH-1 -: 32]) == ENTRY_BEAT) command_index++;
      while (kind_of(reference_entries[reference_index][REFERENCE_WIDTH-1 -: 32]) == ENTRY_BEAT) reference_index++;
      while (kind_of(edge_entries[edge_index][EDGE_WIDTH-1 -: 32]) == ENTRY_BEAT) edge_index++;
      while (kind_of(result_entries[result_index][RESULT_WIDTH-1 -: 32]) == ENTRY_BEAT) result_index++;
      if (kind_of(command_entries[command_index][COMMAND_WIDTH-1 -: 32]) != ENTRY_EPOCH_END)
        fail("a reset came after the last epoch of the case");
      command_index++;
      reference_index++;
      edge_index++;
      result_index++;
    end
    epoch++;
    results_in_epoch = 0;
    beats_checked = 0;
    command_waited = 0;
    reference_waited = 0;
    edge_waited = 0;
    result_held = 1'b0;
    restart = 1'b1;
    command_second = 1'b0;
    bands_owed = 0;
    foreach (mark_cycle[i]) mark_cycle[i] = UNSET;

    // Offered beats must be taken within four cycles of the release
    command_deadline = may_offer(command_entries[command_index][COMMAND_WIDTH-1 -: 32], 0, 0) ? reset_rise + 4 : UNSET;
    edge_deadline = may_offer(edge_entries[edge_index][EDGE_WIDTH-1 -: 32], 0, 0) ? reset_rise + 4 : UNSET;
    $display("[%0d] epoch %0d starts", cycle, epoch);
  endtask

  // Stimulus and checks, sampled at each rising edge
  always @(posedge clk) begin : bench
    bit command_taken;
    bit reference_taken;
    bit edge_taken;
    bit result_taken;
    bit in_reset;
    bit discarding;
    logic [31:0] control;

    cycle++;
    command_taken = cmd_valid && cmd_ready;
    reference_taken = ref_valid && ref_ready;
    edge_taken = rec_valid && rec_ready;
    result_taken = res_valid && res_ready;
    in_reset = cycle >= reset_fall + 1 + reset_delay && cycle <= reset_rise + reset_delay;
    discarding = cycle >= reset_fall + 1 + reset_delay && cycle <= reset_rise;

    // No beat is taken while the logic is in reset
    if (in_reset && (cmd_ready !== 1'b0 || ref_ready !== 1'b0 || rec_ready !== 1'b0))
      fail($sformatf("ready high in reset: cmd_ready %b ref_ready %b rec_ready %b", cmd_ready, ref_ready, rec_ready));
    if (in_reset && res_valid !== 1'b0)
      fail($sformatf("res_valid is %b in reset", res_valid));
    if (cycle >= 5 && ($isunknown(res_valid) || $isunknown(cmd_ready) || $isunknown(ref_ready) || $isunknown(rec_ready)))
      fail("unknown valid or ready after reset");

    // No reference line is taken unless a taken block command waits for a band
    if (!discarding && epoch >= 0 && ref_ready === 1'b1 && bands_owed == 0)
      fail("ref_ready high while no taken block command waits for a band");

    // Results hold until taken
    if (!discarding && epoch >= 0) begin
      if (result_held && (res_valid !== 1'b1 || res_data !== held_data))
        fail($sformatf("result beat withdrawn or changed while not taken: held %h, now valid %b data %h",
                       held_data, res_valid, res_data));
      if (res_valid === 1'b1 && !result_held)
        note_offer();
      if (result_taken)
        check_result(res_data);
      result_held = res_valid === 1'b1 && !result_taken;
      held_data = res_data;
    end else begin
      result_held = 1'b0;
    end

    // Inputs taken outside reset
    if (!discarding && epoch >= 0) begin
      if (command_taken) begin
        command_index++;
        command_waited = 0;
        command_deadline = UNSET;
      end
      if (reference_taken) begin
        reference_index++;
        reference_waited = 0;
      end

      // Count the bands of the searched blocks taken
      if (command_taken && command_second) begin
        command_second = 1'b0;
      end else if (command_taken && cmd_data[63:60] == 4'd1) begin
        command_second = 1'b1;
        if ((cmd_data[27] || cmd_data[26]) && (cmd_data[25] || cmd_data[24]))
          bands_owed += int'(cmd_data[27]) + int'(cmd_data[26]);
      end
      if (reference_taken && ref_last)
        bands_owed--;

      if (edge_taken) begin
        if (edge_entries[edge_index][99:68] != 0)
          mark_cycle[int'(edge_entries[edge_index][99:68]) - 1] = cycle;
        edge_index++;
        edge_waited = 0;
        edge_deadline = UNSET;
      end
    end
    if (cycle >= command_deadline)
      fail("the command port took no beat within 4 cycles after rst_n rose");
    if (cycle >= edge_deadline)
      fail("the edge port took no beat within 4 cycles after rst_n rose");

    // A new epoch in the first edge after each release
    if (cycle == reset_rise + 1)
      start_epoch();

    // Offer the next beat of each stream
    if (!discarding && epoch >= 0) begin
      control = command_entries[command_index][COMMAND_WIDTH-1 -: 32];
      if (!cmd_valid || command_taken || restart) begin
        if (may_offer(control, command_waited, results_in_epoch)) begin
          cmd_valid <= 1'b1;
          cmd_data <= command_entries[command_index][63:0];
        end else begin
          cmd_valid <= 1'b0;
          if (counts_gap(control, results_in_epoch)) command_waited++;
        end
      end

      control = reference_entries[reference_index][REFERENCE_WIDTH-1 -: 32];
      if (!ref_valid || reference_taken || restart) begin
        if (may_offer(control, reference_waited, results_in_epoch)) begin
          ref_valid <= 1'b1;
          ref_data <= reference_entries[reference_index][255:0];
          ref_last <= reference_entries[reference_index][256];
        end else begin
          ref_valid <= 1'b0;
          if (counts_gap(control, results_in_epoch)) reference_waited++;
        end
      end

      control = edge_entries[edge_index][EDGE_WIDTH-1 -: 32];
      if (!rec_valid || edge_taken || restart) begin
        if (may_offer(control, edge_waited, results_in_epoch)) begin
          rec_valid <= 1'b1;
          rec_data <= edge_entries[edge_index][63:0];
          rec_last <= edge_entries[edge_index][64];
        end else begin
          rec_valid <= 1'b0;
          if (counts_gap(control, results_in_epoch)) edge_waited++;
        end
      end
    end

    // Withdraw the offered beats in reset, since without the synchronizer the logic leaves reset before the next epoch
    // offers its first beat
    if (discarding && capture) begin
      cmd_valid <= 1'b0;
      ref_valid <= 1'b0;
      rec_valid <= 1'b0;
    end

    restart = 1'b0;

    // Random back-pressure on results, with an occasional long stall
    if (ready_percent < 100 && ready_low_left == 0 && $urandom_range(499) == 0)
      ready_low_left = $urandom_range(300, 100);
    if (ready_low_left > 0)
      ready_low_left--;
    res_ready <= !result_hold && (ready_percent >= 100 || (ready_low_left == 0 && $urandom_range(99) < ready_percent));

    // Watchdog
    if (command_taken || reference_taken || edge_taken || result_taken || discarding)
      stall_cycles = 0;
    else
      stall_cycles++;
    if (stall_cycles > STALL_LIMIT)
      fail($sformatf("hang: no transfer for %0d cycles; command %0d ready %b, reference %0d ready %b, edge %0d ready %b, %0d blocks back in epoch %0d",
                     STALL_LIMIT, command_index, cmd_ready, reference_index, ref_ready, edge_index, rec_ready,
                     results_in_epoch, epoch));
    if (cycle > max_cycles)
      fail($sformatf("run longer than %0d cycles", max_cycles));

  end

  function automatic bit finished();
    return resets_finished && epoch >= 0
           && kind_of(command_entries[command_index][COMMAND_WIDTH-1 -: 32]) == ENTRY_STREAM_END
           && kind_of(reference_entries[reference_index][REFERENCE_WIDTH-1 -: 32]) == ENTRY_STREAM_END
           && kind_of(edge_entries[edge_index][EDGE_WIDTH-1 -: 32]) == ENTRY_STREAM_END
           && kind_of(result_entries[result_index][RESULT_WIDTH-1 -: 32]) == ENTRY_STREAM_END;
  endfunction

  // Drain and report
  initial begin
    do @(negedge clk); while (!finished());

    // Keep the idle run quiet for its whole length
    if (test == "idle") begin
      $display("[%0d] idle for %0d cycles", cycle, IDLE_CYCLES);
      repeat (IDLE_CYCLES) begin
        @(negedge clk);
        if (res_valid !== 1'b0)
          fail("res_valid rose with no block command");

        // A ready needs its unit's gate open, which only a request may do once the reset has cleared
        if (cycle > reset_rise + IDLE_SETTLE && {cmd_ready, ref_ready, rec_ready} !== 3'b000)
          fail($sformatf("ready high with no valid offered: cmd_ready %b ref_ready %b rec_ready %b", cmd_ready,
                         ref_ready, rec_ready));
      end
    end

    // Watch for a result beyond the last one
    repeat (200) begin
      @(negedge clk);
      if (res_valid !== 1'b0)
        fail($sformatf("result beat %h offered after the last expected result", res_data));
    end

    $display("[%0d] %0d blocks checked in %0d epochs", cycle, blocks_checked, epoch + 1);
    if (measure_throughput) begin
      if (offered_blocks < 2)
        fail("too few blocks to measure the rate");
      $display("FIGURE cycles_per_block %.1f", real'(last_offer - first_offer) / real'(offered_blocks - 1));
    end
    if (measure_latency) begin
      if (latency_blocks == 0)
        fail("no block was measured for latency");
      $display("model latency estimate of the worst block: %0d cycles", worst_estimate);
      $display("FIGURE latency_cycles %0d", worst_latency);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
