// Reference writer
module tmr_writer
  import tmr_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  output logic         wake,

  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [255:0] ref_data,
  input  logic         ref_last,

  input  logic         block_valid,
  input  block_t       block,
  output logic         block_taken,

  output logic         band_write,
  output logic         band_write_list,
  output logic         band_write_buffer,
  output logic         band_write_bank,
  output logic [5:0]   band_write_address,
  output logic [255:0] band_write_data,

  output logic [1:0]   band_ready,
  output logic [1:0]   band_error,
  output logic [1:0]   band_buffer,
  input  logic [1:0]   band_release
);

  // Port handshake
  logic ready;
  logic accept;

  assign ref_ready = ready & enable & ~reset;
  assign accept = ref_valid & ref_ready;

  // Stream register
  logic         stream_valid;
  logic         stream_last;
  logic [255:0] stream_data;

  always_ff @(posedge clk)
    if (reset)
      stream_valid <= 1'b0;
    else
      stream_valid <= accept;

  always_ff @(posedge clk) begin
    stream_last <= ref_last;
    stream_data <= ref_data;
  end

  // Bands still expected from the held block, list 0 first
  logic [1:0] pending;
  logic [6:0] band_length;
  logic       list;

  assign block_taken = block_valid & (pending == 2'd0) & enable & ~reset;
  assign list = ~pending[0];

  // Buffer status, indexed by list and buffer
  logic [1:0] write_select;
  logic [1:0] read_select;
  logic [3:0] full;
  logic [3:0] error;
  logic       buffer;

  assign buffer = write_select[list];

  // Line position in the band
  logic [6:0] line_count;
  logic [4:0] line;
  logic [5:0] address;
  logic       in_range;
  logic       band_end;
  logic       length_error;

  assign in_range = line_count < band_length;
  assign band_end = stream_valid & stream_last;
  assign length_error = ({1'b0, line_count} + 8'd1) != {1'b0, band_length};

  // Hold the taken block's bands
  always_ff @(posedge clk)
    if (reset)
      pending <= 2'd0;
    else if (block_taken)
      pending <= {needs_band(block, 1'b1), needs_band(block, 1'b0)};
    else if (band_end)
      pending[list] <= 1'b0;

  // Count lines, saturating at the band length so that a long band stays in error
  always_ff @(posedge clk)
    if (reset) begin
      write_select <= 2'd0;
      line_count <= 7'd0;
      line <= 5'd0;
      address <= 6'd0;
    end
    else if (band_end) begin
      write_select[list] <= ~write_select[list];
      line_count <= 7'd0;
      line <= 5'd0;
      address <= 6'd0;
    end
    else if (stream_valid) begin
      if (in_range)
        line_count <= line_count + 7'd1;
      if (line == 5'd18)
        line <= 5'd0;
      else
        line <= line + 5'd1;
      if (line[0] | (line == 5'd18))
        address <= address + 6'd1;
    end

  always_ff @(posedge clk)
    if (block_taken)
      band_length <= band_lines(block);

  // Take no beat after a band's last line until the next band and its buffer are known
  always_ff @(posedge clk)
    if (reset)
      ready <= 1'b0;
    else
      ready <= (pending != 2'd0) & ~full[{list, buffer}] & ~band_end & ~(accept & ref_last);

  // Write bus, registered once more for the trunk to the eight macros
  logic written_end;
  logic written_error;

  always_ff @(posedge clk)
    if (reset) begin
      band_write <= 1'b0;
      written_end <= 1'b0;
    end
    else begin
      band_write <= stream_valid & in_range;
      written_end <= band_end;
    end

  always_ff @(posedge clk) begin
    band_write_list <= list;
    band_write_buffer <= buffer;
    band_write_bank <= line[0];
    band_write_address <= address;
    band_write_data <= stream_data;
    written_error <= length_error;
  end

  // Mark a buffer full at the edge that writes its last line
  always_ff @(posedge clk)
    if (reset) begin
      read_select <= 2'd0;
      full <= 4'd0;
      error <= 4'd0;
    end
    else begin
      if (written_end) begin
        full[{band_write_list, band_write_buffer}] <= 1'b1;
        error[{band_write_list, band_write_buffer}] <= written_error;
      end
      if (band_release[0]) begin
        full[{1'b0, read_select[0]}] <= 1'b0;
        read_select[0] <= ~read_select[0];
      end
      if (band_release[1]) begin
        full[{1'b1, read_select[1]}] <= 1'b0;
        read_select[1] <= ~read_select[1];
      end
    end

  // Status to the search
  assign band_ready = {full[{1'b1, read_select[1]}], full[{1'b0, read_select[0]}]};
  assign band_error = {error[{1'b1, read_select[1]}], error[{1'b0, read_select[0]}]};
  assign band_buffer = read_select;

  // Clock request
  assign wake = ref_valid | block_valid | stream_valid | band_write | written_end | (pending != 2'd0) | (full != 4'd0);

endmodule
