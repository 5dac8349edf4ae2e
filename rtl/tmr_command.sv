// Command port
module tmr_command
  import tmr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  output logic        wake,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  output logic        writer_block_valid,
  output block_t      writer_block,
  input  logic        writer_block_taken,

  output logic        template_block_valid,
  output block_t      template_block,
  input  logic        template_block_taken,

  output logic        search_block_valid,
  output block_t      search_block,
  input  logic        search_block_taken
);

  localparam logic [3:0] KIND_BLOCK = 4'd1;
  localparam logic [3:0] KIND_CONFIGURATION = 4'd2;

  // Take 3 as the largest code
  function automatic logic [1:0] saturate(logic [1:0] code);
    return (code == 2'd3) ? 2'd2 : code;
  endfunction

  // Port handshake
  logic ready;
  logic second_expected;
  logic accept;
  logic header_accept;

  assign cmd_ready = ready & enable & ~reset;
  assign accept = cmd_valid & cmd_ready;
  assign header_accept = accept & ~second_expected & (cmd_data[63:60] == KIND_BLOCK);

  // Reserve an entry at each block header, so that its second beat always finds room
  logic [2:0] used;
  logic [2:0] used_next;
  logic       second_expected_next;

  assign used_next = used + {2'd0, header_accept} - {2'd0, search_block_taken};
  assign second_expected_next = accept ? header_accept : second_expected;

  always_ff @(posedge clk)
    if (reset) begin
      ready <= 1'b1;
      second_expected <= 1'b0;
      used <= 3'd0;
    end
    else begin
      ready <= (used_next != 3'd4) | second_expected_next;
      second_expected <= second_expected_next;
      used <= used_next;
    end

  // Beat register
  logic        beat_valid;
  logic        beat_second;
  logic [63:0] beat_data;

  always_ff @(posedge clk)
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;

  always_ff @(posedge clk) begin
    beat_second <= second_expected;
    beat_data <= cmd_data;
  end

  // Packet decoder
  logic header_write;
  logic vector_write;
  logic configuration_write;

  assign header_write = beat_valid & ~beat_second & (beat_data[63:60] == KIND_BLOCK);
  assign vector_write = beat_valid & beat_second;
  assign configuration_write = beat_valid & ~beat_second & (beat_data[63:60] == KIND_CONFIGURATION);

  // Configuration registers
  logic [3:0] weight;
  logic [1:0] rounds;
  logic [1:0] finest;

  always_ff @(posedge clk)
    if (reset) begin
      weight <= 4'd4;
      rounds <= 2'd2;
      finest <= STEP_QUARTER;
    end
    else if (configuration_write) begin
      weight <= beat_data[3:0];
      rounds <= saturate(beat_data[5:4]);
      finest <= saturate(beat_data[7:6]);
    end

  // Queue pointers, one bit wider than the index
  logic [2:0] write_pointer;
  logic [2:0] writer_pointer;
  logic [2:0] template_pointer;
  logic [2:0] search_pointer;

  always_ff @(posedge clk)
    if (reset) begin
      write_pointer <= 3'd0;
      writer_pointer <= 3'd0;
      template_pointer <= 3'd0;
      search_pointer <= 3'd0;
    end
    else begin
      if (vector_write)
        write_pointer <= write_pointer + 3'd1;
      if (writer_block_taken)
        writer_pointer <= writer_pointer + 3'd1;
      if (template_block_taken)
        template_pointer <= template_pointer + 3'd1;
      if (search_block_taken)
        search_pointer <= search_pointer + 3'd1;
    end

  // Queue entries, header fields first and vectors with the second beat
  logic [33:0] headers [4];
  logic [63:0] vectors [4];
  logic [1:0]  write_index;

  assign write_index = write_pointer[1:0];

  always_ff @(posedge clk) begin
    if (header_write)
      headers[write_index] <= {beat_data[59:52], beat_data[47:43], beat_data[39:35], saturate(beat_data[31:30]),
                               saturate(beat_data[29:28]), beat_data[26], beat_data[27], beat_data[25:24],
                               weight, rounds, finest};
    if (vector_write)
      vectors[write_index] <= beat_data;
  end

  // Unpack an entry
  function automatic block_t entry(logic [33:0] header, logic [63:0] vector);
    block_t block;
    block.tag = header[33:26];
    block.x = header[25:21];
    block.y = header[20:16];
    block.width = header[15:14];
    block.height = header[13:12];
    block.uses = header[11:10];
    block.above = header[9];
    block.left = header[8];
    block.weight = header[7:4];
    block.rounds = header[3:2];
    block.finest = header[1:0];
    block.vector0_x = vector[15:0];
    block.vector0_y = vector[31:16];
    block.vector1_x = vector[47:32];
    block.vector1_y = vector[63:48];
    return block;
  endfunction

  // Read the entries of each reader
  logic [33:0] writer_header;
  logic [63:0] writer_vector;
  logic [33:0] template_header;
  logic [63:0] template_vector;
  logic [33:0] search_header;
  logic [63:0] search_vector;

  assign writer_header = headers[writer_pointer[1:0]];
  assign writer_vector = vectors[writer_pointer[1:0]];
  assign template_header = headers[template_pointer[1:0]];
  assign template_vector = vectors[template_pointer[1:0]];
  assign search_header = headers[search_pointer[1:0]];
  assign search_vector = vectors[search_pointer[1:0]];

  // Read ports. The search sees a block only after the writer and the template builder have taken it, so that no
  // entry is freed while another reader still needs it.
  assign writer_block_valid = writer_pointer != write_pointer;
  assign writer_block = entry(writer_header, writer_vector);

  assign template_block_valid = template_pointer != write_pointer;
  assign template_block = entry(template_header, template_vector);

  assign search_block_valid = (search_pointer != writer_pointer) & (search_pointer != template_pointer);
  assign search_block = entry(search_header, search_vector);

  // Clock request
  assign wake = cmd_valid | beat_valid | (used != 3'd0);

endmodule
