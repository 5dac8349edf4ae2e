// Shared types
package tmr_pkg;

  // Block sizes
  localparam logic [1:0] SIZE_8 = 2'd0;
  localparam logic [1:0] SIZE_16 = 2'd1;
  localparam logic [1:0] SIZE_32 = 2'd2;

  // Finest cross step
  localparam logic [1:0] STEP_INTEGER = 2'd0;
  localparam logic [1:0] STEP_HALF = 2'd1;
  localparam logic [1:0] STEP_QUARTER = 2'd2;

  // Cost of a list that is not refined
  localparam logic [16:0] COST_NONE = 17'h1ffff;

  // Block command as queued; sizes, rounds and finest are already normalized
  typedef struct packed {
    logic [7:0]  tag;
    logic [4:0]  x;
    logic [4:0]  y;
    logic [1:0]  width;
    logic [1:0]  height;
    logic [1:0]  uses;
    logic        above;
    logic        left;
    logic [15:0] vector0_x;
    logic [15:0] vector0_y;
    logic [15:0] vector1_x;
    logic [15:0] vector1_y;
    logic [3:0]  weight;
    logic [1:0]  rounds;
    logic [1:0]  finest;
  } block_t;

  // Result of one block
  typedef struct packed {
    logic [7:0]  tag;
    logic [1:0]  band_error;
    logic [1:0]  refined;
    logic [16:0] cost1;
    logic [16:0] cost0;
    logic [15:0] vector1_y;
    logic [15:0] vector1_x;
    logic [15:0] vector0_y;
    logic [15:0] vector0_x;
  } result_t;

  // Block has a template point and bands
  function automatic logic searched(block_t block);
    return (block.above | block.left) & (|block.uses);
  endfunction

  // Block uses list and is searched
  function automatic logic needs_band(block_t block, logic list);
    return searched(block) & (list ? block.uses[1] : block.uses[0]);
  endfunction

  // Number of 16-sample segments of a part
  function automatic logic [1:0] segments(logic [1:0] size);
    return (size == SIZE_32) ? 2'd2 : 2'd1;
  endfunction

  // Template beats per candidate, two rows of 16 samples each
  function automatic logic [3:0] beats(block_t block);
    logic [2:0] count;
    count = (block.above ? {1'b0, segments(block.width)} : 3'd0) + (block.left ? {1'b0, segments(block.height)} : 3'd0);
    return {count, 1'b0};
  endfunction

  // Reference lines of one band
  function automatic logic [6:0] band_lines(block_t block);
    logic [2:0] count;
    count = (block.above ? {1'b0, segments(block.width)} : 3'd0) + (block.left ? {1'b0, segments(block.height)} : 3'd0);
    return 7'(count) * 7'd19;
  endfunction

endpackage
