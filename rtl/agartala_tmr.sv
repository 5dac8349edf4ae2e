// Template-matching merge refinement
module agartala_tmr
  import tmr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [255:0] ref_data,
  input  logic         ref_last,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [63:0]  rec_data,
  input  logic         rec_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Reset
  logic reset;

  tmr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (reset)
  );

  // Clock gates, one per unit
  logic wake_command, enable_command, clk_command;
  logic wake_writer, enable_writer, clk_writer;
  logic wake_template, enable_template, clk_template;
  logic wake_front_end0, enable_front_end0, clk_front_end0;
  logic wake_front_end1, enable_front_end1, clk_front_end1;
  logic wake_sad, enable_sad, clk_sad;
  logic wake_sequencer, enable_sequencer, clk_sequencer;
  logic wake_result, enable_result, clk_result;

  tmr_clock_gate u_gate_command (
    .clk (clk), .reset (reset), .wake (wake_command), .test_enable (scan_en),
    .enable (enable_command), .gated_clk (clk_command)
  );

  tmr_clock_gate u_gate_writer (
    .clk (clk), .reset (reset), .wake (wake_writer), .test_enable (scan_en),
    .enable (enable_writer), .gated_clk (clk_writer)
  );

  tmr_clock_gate u_gate_template (
    .clk (clk), .reset (reset), .wake (wake_template), .test_enable (scan_en),
    .enable (enable_template), .gated_clk (clk_template)
  );

  tmr_clock_gate u_gate_front_end0 (
    .clk (clk), .reset (reset), .wake (wake_front_end0), .test_enable (scan_en),
    .enable (enable_front_end0), .gated_clk (clk_front_end0)
  );

  tmr_clock_gate u_gate_front_end1 (
    .clk (clk), .reset (reset), .wake (wake_front_end1), .test_enable (scan_en),
    .enable (enable_front_end1), .gated_clk (clk_front_end1)
  );

  tmr_clock_gate u_gate_sad (
    .clk (clk), .reset (reset), .wake (wake_sad), .test_enable (scan_en),
    .enable (enable_sad), .gated_clk (clk_sad)
  );

  tmr_clock_gate u_gate_sequencer (
    .clk (clk), .reset (reset), .wake (wake_sequencer), .test_enable (scan_en),
    .enable (enable_sequencer), .gated_clk (clk_sequencer)
  );

  tmr_clock_gate u_gate_result (
    .clk (clk), .reset (reset), .wake (wake_result), .test_enable (scan_en),
    .enable (enable_result), .gated_clk (clk_result)
  );

  // Command queue
  logic   writer_block_valid, writer_block_taken;
  logic   template_block_valid, template_block_taken;
  logic   search_block_valid, search_block_taken;
  block_t writer_block, template_block, search_block;

  tmr_command u_command (
    .clk                  (clk_command),
    .reset                (reset),
    .enable               (enable_command),
    .wake                 (wake_command),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_data             (cmd_data),
    .writer_block_valid   (writer_block_valid),
    .writer_block         (writer_block),
    .writer_block_taken   (writer_block_taken),
    .template_block_valid (template_block_valid),
    .template_block       (template_block),
    .template_block_taken (template_block_taken),
    .search_block_valid   (search_block_valid),
    .search_block         (search_block),
    .search_block_taken   (search_block_taken)
  );

  // Reference writer and band status
  logic         band_write;
  logic         band_write_list;
  logic         band_write_buffer;
  logic         band_write_bank;
  logic [5:0]   band_write_address;
  logic [255:0] band_write_data;
  logic [1:0]   band_ready;
  logic [1:0]   band_error;
  logic [1:0]   band_buffer;
  logic [1:0]   band_release;

  tmr_writer u_writer (
    .clk                (clk_writer),
    .reset              (reset),
    .enable             (enable_writer),
    .wake               (wake_writer),
    .ref_valid          (ref_valid),
    .ref_ready          (ref_ready),
    .ref_data           (ref_data),
    .ref_last           (ref_last),
    .block_valid        (writer_block_valid),
    .block              (writer_block),
    .block_taken        (writer_block_taken),
    .band_write         (band_write),
    .band_write_list    (band_write_list),
    .band_write_buffer  (band_write_buffer),
    .band_write_bank    (band_write_bank),
    .band_write_address (band_write_address),
    .band_write_data    (band_write_data),
    .band_ready         (band_ready),
    .band_error         (band_error),
    .band_buffer        (band_buffer),
    .band_release       (band_release)
  );

  // Template builder and template status
  logic         template_write;
  logic         template_write_buffer;
  logic [5:0]   template_write_address;
  logic [255:0] template_write_data;
  logic         template_ready;
  logic         template_buffer;
  logic         template_release;

  tmr_template u_template (
    .clk                    (clk_template),
    .memory_clk             (clk),
    .reset                  (reset),
    .enable                 (enable_template),
    .wake                   (wake_template),
    .rec_valid              (rec_valid),
    .rec_ready              (rec_ready),
    .rec_data               (rec_data),
    .rec_last               (rec_last),
    .block_valid            (template_block_valid),
    .block                  (template_block),
    .block_taken            (template_block_taken),
    .template_write         (template_write),
    .template_write_buffer  (template_write_buffer),
    .template_write_address (template_write_address),
    .template_write_data    (template_write_data),
    .template_ready         (template_ready),
    .template_buffer        (template_buffer),
    .template_release       (template_release)
  );

  // Search engine
  logic    result_valid;
  logic    result_ready;
  result_t result;

  // Search engine internals: front ends, SAD array and sequencer
  logic [1:0]        front_end_active;
  logic [1:0]        front_end_go;
  logic [1:0]        front_end_buffer;
  logic [1:0]        above_segments;
  logic [1:0]        left_segments;
  logic              above_short;
  logic              left_short;
  logic [1:0]        candidate_valid;
  logic [1:0]        candidate_ready;
  logic [1:0][5:0]   candidate_x;
  logic [1:0][5:0]   candidate_y;
  logic [1:0]        start_request;
  logic [1:0]        start_fractional;
  logic [1:0]        start_grant;
  logic [1:0]        pair_valid;
  logic [1:0]        pair_beat;
  logic [1:0][27:0]  pair_beat_copy;
  logic [1:0][151:0] pair_first;
  logic [1:0][151:0] pair_second;
  logic [1:0][7:0][1:0] pair_across_phase;
  logic [1:0][1:0]   pair_along_phase;
  logic [1:0][2:0]   pair_beat_index;
  logic [1:0]        pair_first_beat;
  logic [1:0]        pair_last_beat;
  logic [1:0]        pair_short;
  logic [1:0][5:0]   pair_x;
  logic [1:0][5:0]   pair_y;
  logic              sad_active;
  logic              sad_template_buffer;
  logic [3:0]        weight;
  logic              cost_valid;
  logic              cost_list;
  logic [16:0]       cost;
  logic [5:0]        cost_x;
  logic [5:0]        cost_y;

  tmr_front_end #(.LIST (1'b0)) u_front_end0 (
    .clk                (clk_front_end0),
    .memory_clk         (clk),
    .reset              (reset),
    .enable             (enable_front_end0),
    .wake               (wake_front_end0),
    .band_write         (band_write),
    .band_write_list    (band_write_list),
    .band_write_buffer  (band_write_buffer),
    .band_write_bank    (band_write_bank),
    .band_write_address (band_write_address),
    .band_write_data    (band_write_data),
    .active             (front_end_active[0]),
    .go                 (front_end_go[0]),
    .buffer             (front_end_buffer[0]),
    .above_segments     (above_segments),
    .left_segments      (left_segments),
    .above_short        (above_short),
    .left_short         (left_short),
    .candidate_valid    (candidate_valid[0]),
    .candidate_ready    (candidate_ready[0]),
    .candidate_x        (candidate_x[0]),
    .candidate_y        (candidate_y[0]),
    .start_request      (start_request[0]),
    .start_fractional   (start_fractional[0]),
    .start_grant        (start_grant[0]),
    .pair_valid         (pair_valid[0]),
    .pair_beat          (pair_beat[0]),
    .pair_beat_copy     (pair_beat_copy[0]),
    .pair_first         (pair_first[0]),
    .pair_second        (pair_second[0]),
    .pair_across_phase  (pair_across_phase[0]),
    .pair_along_phase   (pair_along_phase[0]),
    .pair_beat_index    (pair_beat_index[0]),
    .pair_first_beat    (pair_first_beat[0]),
    .pair_last_beat     (pair_last_beat[0]),
    .pair_short         (pair_short[0]),
    .pair_x             (pair_x[0]),
    .pair_y             (pair_y[0])
  );

  tmr_front_end #(.LIST (1'b1)) u_front_end1 (
    .clk                (clk_front_end1),
    .memory_clk         (clk),
    .reset              (reset),
    .enable             (enable_front_end1),
    .wake               (wake_front_end1),
    .band_write         (band_write),
    .band_write_list    (band_write_list),
    .band_write_buffer  (band_write_buffer),
    .band_write_bank    (band_write_bank),
    .band_write_address (band_write_address),
    .band_write_data    (band_write_data),
    .active             (front_end_active[1]),
    .go                 (front_end_go[1]),
    .buffer             (front_end_buffer[1]),
    .above_segments     (above_segments),
    .left_segments      (left_segments),
    .above_short        (above_short),
    .left_short         (left_short),
    .candidate_valid    (candidate_valid[1]),
    .candidate_ready    (candidate_ready[1]),
    .candidate_x        (candidate_x[1]),
    .candidate_y        (candidate_y[1]),
    .start_request      (start_request[1]),
    .start_fractional   (start_fractional[1]),
    .start_grant        (start_grant[1]),
    .pair_valid         (pair_valid[1]),
    .pair_beat          (pair_beat[1]),
    .pair_beat_copy     (pair_beat_copy[1]),
    .pair_first         (pair_first[1]),
    .pair_second        (pair_second[1]),
    .pair_across_phase  (pair_across_phase[1]),
    .pair_along_phase   (pair_along_phase[1]),
    .pair_beat_index    (pair_beat_index[1]),
    .pair_first_beat    (pair_first_beat[1]),
    .pair_last_beat     (pair_last_beat[1]),
    .pair_short         (pair_short[1]),
    .pair_x             (pair_x[1]),
    .pair_y             (pair_y[1])
  );

  tmr_sad u_sad (
    .clk                    (clk_sad),
    .memory_clk             (clk),
    .reset                  (reset),
    .enable                 (enable_sad),
    .wake                   (wake_sad),
    .template_write         (template_write),
    .template_write_buffer  (template_write_buffer),
    .template_write_address (template_write_address),
    .template_write_data    (template_write_data),
    .active                 (sad_active),
    .template_buffer        (sad_template_buffer),
    .weight                 (weight),
    .pair_valid             (pair_valid),
    .pair_beat              (pair_beat),
    .select_copy            (pair_beat_copy[1]),
    .pair_first             (pair_first),
    .pair_second            (pair_second),
    .pair_across_phase      (pair_across_phase),
    .pair_along_phase       (pair_along_phase),
    .pair_beat_index        (pair_beat_index),
    .pair_first_beat        (pair_first_beat),
    .pair_last_beat         (pair_last_beat),
    .pair_short             (pair_short),
    .pair_x                 (pair_x),
    .pair_y                 (pair_y),
    .cost_valid             (cost_valid),
    .cost_list              (cost_list),
    .cost                   (cost),
    .cost_x                 (cost_x),
    .cost_y                 (cost_y)
  );

  tmr_sequencer u_sequencer (
    .clk                 (clk_sequencer),
    .reset               (reset),
    .enable              (enable_sequencer),
    .wake                (wake_sequencer),
    .block_valid         (search_block_valid),
    .block               (search_block),
    .block_taken         (search_block_taken),
    .band_ready          (band_ready),
    .band_error          (band_error),
    .band_buffer         (band_buffer),
    .band_release        (band_release),
    .template_ready      (template_ready),
    .template_buffer     (template_buffer),
    .template_release    (template_release),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .result              (result),
    .front_end_active    (front_end_active),
    .front_end_go        (front_end_go),
    .front_end_buffer    (front_end_buffer),
    .above_segments      (above_segments),
    .left_segments       (left_segments),
    .above_short         (above_short),
    .left_short          (left_short),
    .candidate_valid     (candidate_valid),
    .candidate_ready     (candidate_ready),
    .candidate_x         (candidate_x),
    .candidate_y         (candidate_y),
    .start_request       (start_request),
    .start_fractional    (start_fractional),
    .start_grant         (start_grant),
    .sad_active          (sad_active),
    .sad_template_buffer (sad_template_buffer),
    .weight              (weight),
    .cost_valid          (cost_valid),
    .cost_list           (cost_list),
    .cost                (cost),
    .cost_x              (cost_x),
    .cost_y              (cost_y)
  );

  // Result port
  tmr_result u_result (
    .clk          (clk_result),
    .reset        (reset),
    .enable       (enable_result),
    .wake         (wake_result),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result       (result),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data)
  );

endmodule
