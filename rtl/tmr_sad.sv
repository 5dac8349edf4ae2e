// Interpolator and SAD array
module tmr_sad
(
  input  logic                 clk,
  input  logic                 memory_clk,
  input  logic                 reset,
  input  logic                 enable,
  output logic                 wake,

  input  logic                 template_write,
  input  logic                 template_write_buffer,
  input  logic [5:0]           template_write_address,
  input  logic [255:0]         template_write_data,

  input  logic                 active,
  input  logic                 template_buffer,
  input  logic [3:0]           weight,

  input  logic [1:0]           pair_valid,
  input  logic [1:0]           pair_beat,
  input  logic [27:0]          select_copy,
  input  logic [1:0][151:0]    pair_first,
  input  logic [1:0][151:0]    pair_second,
  input  logic [1:0][7:0][1:0] pair_across_phase,
  input  logic [1:0][1:0]      pair_along_phase,
  input  logic [1:0][2:0]      pair_beat_index,
  input  logic [1:0]           pair_first_beat,
  input  logic [1:0]           pair_last_beat,
  input  logic [1:0]           pair_short,
  input  logic [1:0][5:0]      pair_x,
  input  logic [1:0][5:0]      pair_y,

  output logic                 cost_valid,
  output logic                 cost_list,
  output logic [16:0]          cost,
  output logic [5:0]           cost_x,
  output logic [5:0]           cost_y
);

  // Keep the three lines of each list read before its current pair, oldest first
  logic [151:0] history [2][3];

  always_ff @(posedge clk)
    for (int list = 0; list < 2; list++) begin
      history[list][0] <= history[list][2];
      history[list][1] <= pair_first[list];
      history[list][2] <= pair_second[list];
    end

  // Take the window of the list with a beat. The sequencer never lets both front ends deliver a beat in one cycle.
  // Each group of five samples of a window line, and each group of five across-line filters, has its own copy of
  // the list select, which is the second front end's beat flag.
  logic         select;
  logic [151:0] window [5];

  assign select = pair_beat[1];

  always_comb
    for (int j = 0; j < 19; j++) begin
      window[0][8 * j +: 8] = history[select_copy[j / 5]][0][8 * j +: 8];
      window[1][8 * j +: 8] = history[select_copy[4 + j / 5]][1][8 * j +: 8];
      window[2][8 * j +: 8] = history[select_copy[8 + j / 5]][2][8 * j +: 8];
      window[3][8 * j +: 8] = select_copy[12 + j / 5] ? pair_first[1][8 * j +: 8] : pair_first[0][8 * j +: 8];
      window[4][8 * j +: 8] = select_copy[16 + j / 5] ? pair_second[1][8 * j +: 8] : pair_second[0][8 * j +: 8];
    end

  // Select the across-line phase for each group of filters, from the front ends' own copies for the group
  logic [1:0] across_phase [2][4];

  always_comb
    for (int row = 0; row < 2; row++)
      for (int group = 0; group < 4; group++)
        across_phase[row][group] = select_copy[20 + 4 * row + group] ? pair_across_phase[1][4 * row + group]
                                                                      : pair_across_phase[0][4 * row + group];

  // Sum the across-line taps of two rows, 19 samples each, as carry-save pairs
  logic [15:0] across_sum [2][19];
  logic [15:0] across_carry [2][19];
  logic [15:0] across_sum_next [2][19];
  logic [15:0] across_carry_next [2][19];

  for (genvar row = 0; row < 2; row++) begin : g_across_row
    for (genvar j = 0; j < 19; j++) begin : g_across_sample
      tmr_across_filter u_filter (
        .phase (across_phase[row][j / 5]),
        .tap0  (window[row][8 * j +: 8]),
        .tap1  (window[row + 1][8 * j +: 8]),
        .tap2  (window[row + 2][8 * j +: 8]),
        .tap3  (window[row + 3][8 * j +: 8]),
        .sum   (across_sum_next[row][j]),
        .carry (across_carry_next[row][j])
      );
    end
  end

  always_ff @(posedge clk)
    for (int row = 0; row < 2; row++)
      for (int j = 0; j < 19; j++) begin
        across_sum[row][j] <= across_sum_next[row][j];
        across_carry[row][j] <= across_carry_next[row][j];
      end

  // Beat description
  logic       a_valid;
  logic       a_list;
  logic [1:0] a_along_phase;
  logic [2:0] a_beat_index;
  logic       a_first;
  logic       a_last;
  logic       a_short;
  logic [5:0] a_x;
  logic [5:0] a_y;
  logic [5:0] a_distance;

  always_ff @(posedge clk)
    if (reset)
      a_valid <= 1'b0;
    else
      a_valid <= |pair_beat;

  // Add the offset magnitudes for the distance term
  logic [5:0] selected_x;
  logic [5:0] selected_y;
  logic [5:0] magnitude_x;
  logic [5:0] magnitude_y;

  assign selected_x = pair_x[select];
  assign selected_y = pair_y[select];
  assign magnitude_x = selected_x[5] ? -selected_x : selected_x;
  assign magnitude_y = selected_y[5] ? -selected_y : selected_y;

  always_ff @(posedge clk) begin
    a_list <= select;
    a_along_phase <= pair_along_phase[select];
    a_beat_index <= pair_beat_index[select];
    a_first <= pair_first_beat[select];
    a_last <= pair_last_beat[select];
    a_short <= pair_short[select];
    a_x <= selected_x;
    a_y <= selected_y;
    a_distance <= magnitude_x + magnitude_y;
  end

  // Complete the across sums
  logic [15:0] value [2][19];

  always_ff @(posedge clk)
    for (int row = 0; row < 2; row++)
      for (int j = 0; j < 19; j++)
        value[row][j] <= across_sum[row][j] + across_carry[row][j];

  logic       b_valid;
  logic       b_list;
  logic [2:0] b_beat_index;
  logic       b_first;
  logic       b_last;
  logic       b_short;
  logic [5:0] b_x;
  logic [5:0] b_y;
  logic [9:0] b_distance;

  always_ff @(posedge clk)
    if (reset)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;

  // Copy the along-line phase for each quarter row of filters. Synthesis keeps every register whose name ends in
  // _copy.
  for (genvar row = 0; row < 2; row++) begin : g_along_phase_row
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_along_phase_quarter
      logic [1:0] along_phase_copy;

      always_ff @(posedge clk)
        along_phase_copy <= a_along_phase;
    end
  end

  always_ff @(posedge clk) begin
    b_list <= a_list;
    b_beat_index <= a_beat_index;
    b_first <= a_first;
    b_last <= a_last;
    b_short <= a_short;
    b_x <= a_x;
    b_y <= a_y;
    b_distance <= 10'(weight) * 10'(a_distance);
  end

  // Sum the along-line taps of 16 outputs per row, with the low bits folded into one carry
  logic [15:0] high_sum [2][16];
  logic [15:0] high_carry [2][16];
  logic        low_carry [2][16];
  logic [15:0] high_sum_next [2][16];
  logic [15:0] high_carry_next [2][16];
  logic        low_carry_next [2][16];

  for (genvar row = 0; row < 2; row++) begin : g_along_row
    for (genvar i = 0; i < 16; i++) begin : g_along_sample
      tmr_along_filter u_filter (
        .phase      (g_along_phase_row[row].g_along_phase_quarter[i / 4].along_phase_copy),
        .tap0       (value[row][i]),
        .tap1       (value[row][i + 1]),
        .tap2       (value[row][i + 2]),
        .tap3       (value[row][i + 3]),
        .high_sum   (high_sum_next[row][i]),
        .high_carry (high_carry_next[row][i]),
        .low_carry  (low_carry_next[row][i])
      );
    end
  end

  always_ff @(posedge clk)
    for (int row = 0; row < 2; row++)
      for (int i = 0; i < 16; i++) begin
        high_sum[row][i] <= high_sum_next[row][i];
        high_carry[row][i] <= high_carry_next[row][i];
        low_carry[row][i] <= low_carry_next[row][i];
      end

  logic       c_valid;
  logic       c_list;
  logic       c_first;
  logic       c_last;
  logic       c_short;
  logic [5:0] c_x;
  logic [5:0] c_y;
  logic [9:0] c_distance;

  always_ff @(posedge clk)
    if (reset)
      c_valid <= 1'b0;
    else
      c_valid <= b_valid;

  always_ff @(posedge clk) begin
    c_list <= b_list;
    c_first <= b_first;
    c_last <= b_last;
    c_short <= b_short;
    c_x <= b_x;
    c_y <= b_y;
    c_distance <= b_distance;
  end

  // Read the template word of a beat two cycles ahead of its SAD
  logic [255:0] template_read_data [2];
  logic         template_select [2];
  logic         template_write_hit [2];
  logic [5:0]   template_address [2];

  always_comb
    for (int buffer = 0; buffer < 2; buffer++) begin
      template_write_hit[buffer] = template_write & (template_write_buffer == buffer[0]);
      template_select[buffer] = template_write_hit[buffer] | (b_valid & (template_buffer == buffer[0]));
      template_address[buffer] = template_write_hit[buffer] ? template_write_address : {3'd0, b_beat_index};
    end

  tmr_sram_64x256 u_template_buffer0 (
    .clk        (memory_clk),
    .select     (template_select[0]),
    .write      (template_write_hit[0]),
    .address    (template_address[0]),
    .write_data (template_write_data),
    .read_data  (template_read_data[0])
  );

  tmr_sram_64x256 u_template_buffer1 (
    .clk        (memory_clk),
    .select     (template_select[1]),
    .write      (template_write_hit[1]),
    .address    (template_address[1]),
    .write_data (template_write_data),
    .read_data  (template_read_data[1])
  );

  // Copy the template buffer select for each quarter of the word, and register the word of the beat's buffer. The
  // selection sits ahead of the register because the differences after it take the whole cycle.
  logic [255:0] template_word;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_template_quarter
    logic template_buffer_copy;

    always_ff @(posedge clk)
      template_buffer_copy <= template_buffer;

    always_ff @(posedge clk)
      template_word[64 * quarter +: 64] <= template_read_data[template_buffer_copy][64 * quarter +: 64];
  end

  // Finish the rounding shift and clip to a sample
  logic [255:0] predicted;
  logic [7:0]   sample [2][16];
  logic [15:0]  rounded [2][16];
  logic [9:0]   shifted [2][16];

  // Add the rounding constant, 2048 at bit 12, as 32 at bit 6
  always_comb
    for (int row = 0; row < 2; row++)
      for (int i = 0; i < 16; i++) begin
        rounded[row][i] = high_sum[row][i] + high_carry[row][i] + {15'd0, low_carry[row][i]} + 16'd32;
        shifted[row][i] = rounded[row][i][15:6];
        if (shifted[row][i][9])
          sample[row][i] = 8'd0;
        else if (shifted[row][i][8])
          sample[row][i] = 8'd255;
        else
          sample[row][i] = shifted[row][i][7:0];
      end

  always_ff @(posedge clk)
    for (int row = 0; row < 2; row++)
      for (int i = 0; i < 16; i++)
        predicted[128 * row + 8 * i +: 8] <= sample[row][i];

  logic       d_valid;
  logic       d_list;
  logic       d_first;
  logic       d_last;
  logic       d_short;
  logic [5:0] d_x;
  logic [5:0] d_y;
  logic [9:0] d_distance;

  always_ff @(posedge clk)
    if (reset)
      d_valid <= 1'b0;
    else
      d_valid <= c_valid;

  always_ff @(posedge clk) begin
    d_list <= c_list;
    d_first <= c_first;
    d_last <= c_last;
    d_short <= c_short;
    d_x <= c_x;
    d_y <= c_y;
    d_distance <= c_distance;
  end

  // Take absolute differences, masking samples 8 to 15 of each row in a part of 8
  logic [7:0]   difference [32];
  logic [7:0]   difference_next [32];

  always_comb
    for (int lane = 0; lane < 32; lane++) begin
      if (d_short & lane[3])
        difference_next[lane] = 8'd0;
      else if (template_word[8 * lane +: 8] > predicted[8 * lane +: 8])
        difference_next[lane] = template_word[8 * lane +: 8] - predicted[8 * lane +: 8];
      else
        difference_next[lane] = predicted[8 * lane +: 8] - template_word[8 * lane +: 8];
    end

  always_ff @(posedge clk)
    for (int lane = 0; lane < 32; lane++)
      difference[lane] <= difference_next[lane];

  logic       e_valid;
  logic       e_list;
  logic       e_first;
  logic       e_last;
  logic [5:0] e_x;
  logic [5:0] e_y;
  logic [9:0] e_distance;

  always_ff @(posedge clk)
    if (reset)
      e_valid <= 1'b0;
    else
      e_valid <= d_valid;

  always_ff @(posedge clk) begin
    e_list <= d_list;
    e_first <= d_first;
    e_last <= d_last;
    e_x <= d_x;
    e_y <= d_y;
    e_distance <= d_distance;
  end

  // Add eight lanes per group
  logic [10:0] partial [4];
  logic [10:0] partial_next [4];

  always_comb
    for (int group = 0; group < 4; group++) begin
      partial_next[group] = 11'd0;
      for (int lane = 0; lane < 8; lane++)
        partial_next[group] = partial_next[group] + {3'd0, difference[8 * group + lane]};
    end

  always_ff @(posedge clk)
    for (int group = 0; group < 4; group++)
      partial[group] <= partial_next[group];

  logic       f_valid;
  logic       f_list;
  logic       f_first;
  logic       f_last;
  logic [5:0] f_x;
  logic [5:0] f_y;
  logic [9:0] f_distance;

  always_ff @(posedge clk)
    if (reset)
      f_valid <= 1'b0;
    else
      f_valid <= e_valid;

  always_ff @(posedge clk) begin
    f_list <= e_list;
    f_first <= e_first;
    f_last <= e_last;
    f_x <= e_x;
    f_y <= e_y;
    f_distance <= e_distance;
  end

  // Accumulate per list, starting from the distance term at a candidate's first beat
  logic [16:0] accumulator [2];
  logic [16:0] base;
  logic [16:0] total;

  assign base = f_first ? {7'd0, f_distance} : accumulator[f_list];
  assign total = base + 17'(partial[0]) + 17'(partial[1]) + 17'(partial[2]) + 17'(partial[3]);

  always_ff @(posedge clk)
    if (f_valid)
      accumulator[f_list] <= total;

  // Offer a finished cost only in a cycle with an edge here, so that the sequencer takes it once
  logic cost_offered;

  always_ff @(posedge clk)
    if (reset)
      cost_offered <= 1'b0;
    else
      cost_offered <= f_valid & f_last;

  assign cost_valid = cost_offered & enable;

  always_ff @(posedge clk) begin
    cost_list <= f_list;
    cost <= total;
    cost_x <= f_x;
    cost_y <= f_y;
  end

  // Clock request
  assign wake = active | (|pair_valid) | a_valid | b_valid | c_valid | d_valid | e_valid | f_valid | cost_offered;

endmodule
