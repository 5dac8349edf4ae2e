// Template builder
module tmr_template
  import tmr_pkg::*;
(
  input  logic         clk,
  input  logic         memory_clk,
  input  logic         reset,
  input  logic         enable,
  output logic         wake,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [63:0]  rec_data,
  input  logic         rec_last,

  input  logic         block_valid,
  input  block_t       block,
  output logic         block_taken,

  output logic         template_write,
  output logic         template_write_buffer,
  output logic [5:0]   template_write_address,
  output logic [255:0] template_write_data,

  output logic         template_ready,
  output logic         template_buffer,
  input  logic         template_release
);

  localparam logic [3:0] KIND_ABOVE = 4'd1;
  localparam logic [3:0] KIND_LEFT = 4'd2;
  localparam logic [3:0] KIND_POINT = 4'd3;

  // Port handshake
  logic edge_ready;
  logic header_expected;
  logic accept;
  logic point_accept;

  assign rec_ready = edge_ready & enable & ~reset;
  assign accept = rec_valid & rec_ready;

  // Close the port at the edge that takes a template point, so that no beat behind it is taken
  assign point_accept = accept & header_expected & (rec_data[63:60] == KIND_POINT);

  always_ff @(posedge clk)
    if (reset)
      header_expected <= 1'b1;
    else if (accept)
      header_expected <= rec_last;

  // Stream register
  logic        stream_valid;
  logic        stream_header;
  logic [63:0] stream_data;

  always_ff @(posedge clk)
    if (reset)
      stream_valid <= 1'b0;
    else
      stream_valid <= accept;

  always_ff @(posedge clk) begin
    stream_header <= header_expected;
    stream_data <= rec_data;
  end

  // Packet state
  logic       packet_above;
  logic       packet_left;
  logic [4:0] packet_base;
  logic [4:0] packet_last_word;
  logic [4:0] packet_word;
  logic [1:0] packet_line;
  logic       header;
  logic       data;

  assign header = stream_valid & stream_header;
  assign data = stream_valid & ~stream_header & (packet_above | packet_left);

  // Decode a header
  always_ff @(posedge clk)
    if (reset) begin
      packet_above <= 1'b0;
      packet_left <= 1'b0;
    end
    else if (header) begin
      packet_above <= stream_data[63:60] == KIND_ABOVE;
      packet_left <= stream_data[63:60] == KIND_LEFT;
    end
    else if (data & (packet_word == packet_last_word) & (packet_line == 2'd3)) begin
      packet_above <= 1'b0;
      packet_left <= 1'b0;
    end

  // Count the words and lines of a packet, keeping length minus one so that a length of 0 means 32
  always_ff @(posedge clk)
    if (header) begin
      packet_base <= (stream_data[63:60] == KIND_ABOVE) ? stream_data[55:51] : stream_data[47:43];
      packet_last_word <= stream_data[36:32] - 5'd1;
      packet_word <= 5'd0;
      packet_line <= 2'd0;
    end
    else if (data) begin
      if (packet_word == packet_last_word) begin
        packet_word <= 5'd0;
        packet_line <= packet_line + 2'd1;
      end
      else
        packet_word <= packet_word + 5'd1;
    end

  // Edge write register
  logic        edge_write_above;
  logic        edge_write_left;
  logic [6:0]  edge_write_address;
  logic [63:0] edge_write_data;

  always_ff @(posedge clk)
    if (reset) begin
      edge_write_above <= 1'b0;
      edge_write_left <= 1'b0;
    end
    else begin
      edge_write_above <= data & packet_above;
      edge_write_left <= data & packet_left;
    end

  always_ff @(posedge clk) begin
    edge_write_address <= {packet_line, packet_base + packet_word};
    edge_write_data <= stream_data;
  end

  // Held block geometry
  logic       held;
  logic [4:0] column;
  logic [4:0] row;
  logic [1:0] above_segments;
  logic [1:0] left_segments;
  logic       above_half;
  logic       left_half;
  logic       done;

  assign block_taken = block_valid & ~held & enable & ~reset;

  always_ff @(posedge clk)
    if (reset)
      held <= 1'b0;
    else if (block_taken)
      held <= searched(block);
    else if (done)
      held <= 1'b0;

  always_ff @(posedge clk)
    if (block_taken) begin
      column <= block.x;
      row <= block.y;
      above_segments <= block.above ? segments(block.width) : 2'd0;
      left_segments <= block.left ? segments(block.height) : 2'd0;
      above_half <= block.width == SIZE_8;
      left_half <= block.height == SIZE_8;
    end

  // Template buffer status
  logic       write_select;
  logic       read_select;
  logic [1:0] full;

  always_ff @(posedge clk)
    if (reset) begin
      write_select <= 1'b0;
      read_select <= 1'b0;
      full <= 2'd0;
    end
    else begin
      if (done) begin
        full[write_select] <= 1'b1;
        write_select <= ~write_select;
      end
      if (template_release) begin
        full[read_select] <= 1'b0;
        read_select <= ~read_select;
      end
    end

  assign template_ready = full[read_select];
  assign template_buffer = read_select;

  // Start at a template point once its block is held and a buffer is free
  logic       assembling;
  logic [4:0] step;
  logic       start;
  logic [4:0] end_step;

  assign start = ~edge_ready & ~assembling & held & ~full[write_select];
  assign done = assembling & (step == end_step);
  assign end_step = (above_segments > left_segments) ? {above_segments, 3'd2} : {left_segments, 3'd3};

  always_ff @(posedge clk)
    if (reset) begin
      edge_ready <= 1'b1;
      assembling <= 1'b0;
      step <= 5'd0;
    end
    else begin
      if (point_accept)
        edge_ready <= 1'b0;
      else if (done)
        edge_ready <= 1'b1;
      if (start)
        assembling <= 1'b1;
      else if (done)
        assembling <= 1'b0;
      if (done)
        step <= 5'd0;
      else if (start | assembling)
        step <= step + 5'd1;
    end

  // Read word u of beat j at step 4j + u. The left part runs one step behind, so that its beats reach the write bus
  // one cycle after those of the above part.
  logic [3:0] left_step;
  logic       above_read;
  logic       left_read;

  assign left_step = step[3:0] - 4'd1;
  assign above_read = (start | assembling) & (step < {above_segments, 3'd0}) & ~(step[0] & above_half);
  assign left_read = assembling & (step <= {left_segments, 3'd0}) & ~(left_step[0] & left_half);

  // Read registers
  logic       above_read_enable;
  logic       left_read_enable;
  logic [6:0] above_read_address;
  logic [6:0] left_read_address;

  always_ff @(posedge clk)
    if (reset) begin
      above_read_enable <= 1'b0;
      left_read_enable <= 1'b0;
    end
    else begin
      above_read_enable <= above_read;
      left_read_enable <= left_read;
    end

  always_ff @(posedge clk) begin
    above_read_address <= {step[2:1], column + {3'd0, step[3], step[0]}};
    left_read_address <= {left_step[2:1], row + {3'd0, left_step[3], left_step[0]}};
  end

  // Edge memories
  logic [63:0] above_word;
  logic [63:0] left_word;

  tmr_regfile_128x64 u_above (
    .clk           (memory_clk),
    .read          (above_read_enable),
    .read_address  (above_read_address),
    .read_data     (above_word),
    .write         (edge_write_above),
    .write_address (edge_write_address),
    .write_data    (edge_write_data)
  );

  tmr_regfile_128x64 u_left (
    .clk           (memory_clk),
    .read          (left_read_enable),
    .read_address  (left_read_address),
    .read_data     (left_word),
    .write         (edge_write_left),
    .write_address (edge_write_address),
    .write_data    (edge_write_data)
  );

  // Shift each read word straight into a beat register. The registers shift at every edge, so each beat is written
  // in the one cycle in which it is complete.
  logic [255:0] above_beat;
  logic [255:0] left_beat;

  always_ff @(posedge clk) begin
    above_beat <= {above_word, above_beat[255:64]};
    left_beat <= {left_word, left_beat[255:64]};
  end

  // Write a part's beat in the cycle in which its fourth word has arrived
  logic       above_write;
  logic       left_write;
  logic [2:0] beat_index;

  assign above_write = assembling & (step[1:0] == 2'd1) & (step[4:2] != 3'd0) & (step[4:2] <= {above_segments, 1'b0});
  assign left_write = assembling & (step[1:0] == 2'd2) & (step[4:2] != 3'd0) & (step[4:2] <= {left_segments, 1'b0});
  assign beat_index = step[4:2] - 3'd1;

  logic       write_from_left;
  logic       write_half;
  logic [2:0] write_word;

  always_ff @(posedge clk)
    if (reset)
      template_write <= 1'b0;
    else
      template_write <= above_write | left_write;

  always_ff @(posedge clk) begin
    write_from_left <= left_write;
    write_half <= left_write ? left_half : above_half;
    write_word <= left_write ? {above_segments, 1'b0} + beat_index : beat_index;
  end

  // Zero samples 8 to 15 of each row in a part of 8 samples
  logic [255:0] beat;

  assign beat = write_from_left ? left_beat : above_beat;
  assign template_write_buffer = write_select;
  assign template_write_address = {3'd0, write_word};
  assign template_write_data = write_half ? {64'd0, beat[191:128], 64'd0, beat[63:0]} : beat;

  // Clock request
  assign wake = rec_valid | block_valid | stream_valid | edge_write_above | edge_write_left | held | ~edge_ready
              | assembling | above_read_enable | left_read_enable | template_write | (full != 2'd0);

endmodule
