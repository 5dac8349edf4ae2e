// Search front end
module tmr_front_end
#(
  parameter bit LIST = 1'b0
) (
  input  logic         clk,
  input  logic         memory_clk,
  input  logic         reset,
  input  logic         enable,
  output logic         wake,

  input  logic         band_write,
  input  logic         band_write_list,
  input  logic         band_write_buffer,
  input  logic         band_write_bank,
  input  logic [5:0]   band_write_address,
  input  logic [255:0] band_write_data,

  input  logic         active,
  input  logic         go,
  input  logic         buffer,
  input  logic [1:0]   above_segments,
  input  logic [1:0]   left_segments,
  input  logic         above_short,
  input  logic         left_short,

  input  logic         candidate_valid,
  output logic         candidate_ready,
  input  logic [5:0]   candidate_x,
  input  logic [5:0]   candidate_y,

  output logic         start_request,
  output logic         start_fractional,
  input  logic         start_grant,

  output logic         pair_valid,
  output logic         pair_beat,
  output logic [27:0]  pair_beat_copy,
  output logic [151:0] pair_first,
  output logic [151:0] pair_second,
  output logic [7:0][1:0] pair_across_phase,
  output logic [1:0]   pair_along_phase,
  output logic [2:0]   pair_beat_index,
  output logic         pair_first_beat,
  output logic         pair_last_beat,
  output logic         pair_short,
  output logic [5:0]   pair_x,
  output logic [5:0]   pair_y
);

  // Candidate queue, head in entry 0
  logic [1:0] count;
  logic [5:0] queue_x [2];
  logic [5:0] queue_y [2];
  logic       push;
  logic       pop;

  assign candidate_ready = (count != 2'd2) & enable & ~reset;
  assign push = candidate_valid & candidate_ready;

  always_ff @(posedge clk)
    if (reset)
      count <= 2'd0;
    else
      count <= count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_x[0] <= queue_x[1];
      queue_y[0] <= queue_y[1];
    end
    if (push & ((count == 2'd0) | ((count == 2'd1) & pop))) begin
      queue_x[0] <= candidate_x;
      queue_y[0] <= candidate_y;
    end
    if (push & (count == 2'd1) & ~pop) begin
      queue_x[1] <= candidate_x;
      queue_y[1] <= candidate_y;
    end
  end

  // Segment of the head candidate and pair within it
  logic [1:0] segment;
  logic [1:0] step;

  // Decode the segment, above segments first as in the band
  logic              above;
  logic signed [5:0] across;
  logic signed [5:0] along;
  logic              fractional;
  logic              last_step;
  logic              last_segment;
  logic [1:0]        final_segment;

  assign above = segment < above_segments;
  assign across = above ? queue_y[0] : queue_x[0];
  assign along = above ? queue_x[0] : queue_y[0];
  assign fractional = across[1:0] != 2'd0;
  assign last_step = step == (fractional ? 2'd3 : 2'd1);
  assign final_segment = above_segments + left_segments - 2'd1;
  assign last_segment = segment == final_segment;

  // Issue a pair read. A segment starts only when granted and then reads on without a gap.
  logic issue;

  assign start_request = (count != 2'd0) & (step == 2'd0) & go & enable & ~reset;
  assign start_fractional = fractional;
  assign issue = (count != 2'd0) & ((step != 2'd0) | start_grant) & enable & ~reset;
  assign pop = issue & last_step & last_segment;

  always_ff @(posedge clk)
    if (reset) begin
      segment <= 2'd0;
      step <= 2'd0;
    end
    else if (issue) begin
      if (last_step) begin
        step <= 2'd0;
        segment <= last_segment ? 2'd0 : segment + 2'd1;
      end
      else
        step <= step + 2'd1;
    end

  // Line of the pair's first read. A fractional segment starts one line above its first tap, so that the
  // four-line window of each row pair sits at the same place in the search array.
  logic signed [5:0] first_line;
  logic signed [5:0] line;
  logic        [5:0] segment_base;
  logic        [5:0] address_even;
  logic        [5:0] address_odd;

  assign first_line = (fractional ? 6'sd5 : 6'sd7) + (across >>> 2);
  assign line = first_line + $signed({3'd0, step, 1'b0});
  assign segment_base = {1'b0, segment, 3'd0} + {3'd0, segment, 1'b0};
  assign address_odd = segment_base + $unsigned(line >>> 1);
  assign address_even = segment_base + $unsigned((line + 6'sd1) >>> 1);

  // Band memories, indexed by buffer and line bank
  logic [255:0] read_data [2][2];
  logic         memory_select [2][2];
  logic         memory_write [2][2];
  logic [5:0]   memory_address [2][2];
  logic         reading;

  assign reading = count != 2'd0;

  always_comb
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < 2; k++) begin
        memory_write[b][k] = band_write & (band_write_list == LIST) & (band_write_buffer == b[0]) & (band_write_bank == k[0]);
        memory_select[b][k] = memory_write[b][k] | (reading & (buffer == b[0]));
        memory_address[b][k] = memory_write[b][k] ? band_write_address : (k[0] ? address_odd : address_even);
      end

  tmr_sram_64x256 u_band_buffer0_bank0 (
    .clk        (memory_clk),
    .select     (memory_select[0][0]),
    .write      (memory_write[0][0]),
    .address    (memory_address[0][0]),
    .write_data (band_write_data),
    .read_data  (read_data[0][0])
  );

  tmr_sram_64x256 u_band_buffer0_bank1 (
    .clk        (memory_clk),
    .select     (memory_select[0][1]),
    .write      (memory_write[0][1]),
    .address    (memory_address[0][1]),
    .write_data (band_write_data),
    .read_data  (read_data[0][1])
  );

  tmr_sram_64x256 u_band_buffer1_bank0 (
    .clk        (memory_clk),
    .select     (memory_select[1][0]),
    .write      (memory_write[1][0]),
    .address    (memory_address[1][0]),
    .write_data (band_write_data),
    .read_data  (read_data[1][0])
  );

  tmr_sram_64x256 u_band_buffer1_bank1 (
    .clk        (memory_clk),
    .select     (memory_select[1][1]),
    .write      (memory_write[1][1]),
    .address    (memory_address[1][1]),
    .write_data (band_write_data),
    .read_data  (read_data[1][1])
  );

  // Describe the read for the search array
  logic       issued_valid;
  logic       issued_beat;
  logic [1:0] issued_across_phase;
  logic [1:0] issued_along_phase;
  logic [3:0] issued_along_start;
  logic [2:0] issued_beat_index;
  logic       issued_first_beat;
  logic       issued_last_beat;
  logic       issued_short;
  logic [5:0] issued_x;
  logic [5:0] issued_y;
  logic       beat;

  assign beat = ~fractional | step[1];

  always_ff @(posedge clk)
    if (reset)
      issued_valid <= 1'b0;
    else
      issued_valid <= issue;

  always_ff @(posedge clk) begin
    issued_beat <= issue & beat;
    issued_across_phase <= across[1:0];
    issued_along_phase <= along[1:0];
    issued_along_start <= 4'd6 + $unsigned(4'(along >>> 2));
    issued_beat_index <= {segment, step[0]};
    issued_first_beat <= (segment == 2'd0) & ~step[0];
    issued_last_beat <= last_segment & step[0];
    issued_short <= above ? above_short : left_short;
    issued_x <= queue_x[0];
    issued_y <= queue_y[0];
  end

  // Copy the buffer and bank selects for each quarter of a line, so that each copy drives 64 sample bits. Synthesis
  // keeps every register whose name ends in _copy.
  logic [3:0] buffer_copy;
  logic [3:0] odd_copy;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_select_copy
    logic buffer_select_copy;
    logic odd_select_copy;

    always_ff @(posedge clk) begin
      buffer_select_copy <= buffer;
      odd_select_copy <= line[0];
    end

    assign buffer_copy[quarter] = buffer_select_copy;
    assign odd_copy[quarter] = odd_select_copy;
  end

  // Put the two lines in line order as they are registered, since a pair that starts on an odd line starts in
  // bank 1. The selection sits ahead of the register because the window cut after it is already deep.
  logic [255:0] line_first;
  logic [255:0] line_second;

  always_ff @(posedge clk)
    for (int quarter = 0; quarter < 4; quarter++) begin
      line_first[64 * quarter +: 64] <= read_data[buffer_copy[quarter]][odd_copy[quarter]][64 * quarter +: 64];
      line_second[64 * quarter +: 64] <= read_data[buffer_copy[quarter]][~odd_copy[quarter]][64 * quarter +: 64];
    end

  // Follow the read data with its description
  logic       held_valid;
  logic       held_beat;
  logic [1:0] held_across_phase;
  logic [1:0] held_along_phase;
  logic [3:0] held_along_start;
  logic [2:0] held_beat_index;
  logic       held_first_beat;
  logic       held_last_beat;
  logic       held_short;
  logic [5:0] held_x;
  logic [5:0] held_y;

  always_ff @(posedge clk)
    if (reset) begin
      held_valid <= 1'b0;
      held_beat <= 1'b0;
    end
    else begin
      held_valid <= issued_valid;
      held_beat <= issued_valid & issued_beat;
    end

  always_ff @(posedge clk) begin
    held_across_phase <= issued_across_phase;
    held_along_phase <= issued_along_phase;
    held_along_start <= issued_along_start;
    held_beat_index <= issued_beat_index;
    held_first_beat <= issued_first_beat;
    held_last_beat <= issued_last_beat;
    held_short <= issued_short;
    held_x <= issued_x;
    held_y <= issued_y;
  end

  // Cut the 19 samples of each line that the filter taps reach, and register them for the array
  always_ff @(posedge clk)
    if (reset) begin
      pair_valid <= 1'b0;
      pair_beat <= 1'b0;
    end
    else begin
      pair_valid <= held_valid;
      pair_beat <= held_beat;
    end

  // Copy the beat flag for the array's list selects, which each drive a quarter of one window line or one group of
  // filters
  for (genvar k = 0; k < 28; k++) begin : g_beat_copy
    logic beat_copy;

    always_ff @(posedge clk)
      if (reset)
        beat_copy <= 1'b0;
      else
        beat_copy <= held_beat;

    assign pair_beat_copy[k] = beat_copy;
  end

  // Copy the across-line phase for each group of the array's filters
  for (genvar group = 0; group < 8; group++) begin : g_across_phase_copy
    logic [1:0] across_phase_copy;

    always_ff @(posedge clk)
      across_phase_copy <= held_across_phase;

    assign pair_across_phase[group] = across_phase_copy;
  end

  always_ff @(posedge clk) begin
    pair_first <= line_first[8 * held_along_start +: 152];
    pair_second <= line_second[8 * held_along_start +: 152];
    pair_along_phase <= held_along_phase;
    pair_beat_index <= held_beat_index;
    pair_first_beat <= held_first_beat;
    pair_last_beat <= held_last_beat;
    pair_short <= held_short;
    pair_x <= held_x;
    pair_y <= held_y;
  end

  // Clock request
  assign wake = active | candidate_valid | (count != 2'd0) | issued_valid | held_valid | pair_valid;

endmodule
