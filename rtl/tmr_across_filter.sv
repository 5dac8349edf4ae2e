// Across-line interpolation tap sum
module tmr_across_filter (
  input  logic [1:0]  phase,
  input  logic [7:0]  tap0,
  input  logic [7:0]  tap1,
  input  logic [7:0]  tap2,
  input  logic [7:0]  tap3,
  output logic [15:0] sum,
  output logic [15:0] carry
);

  // Widen the taps
  logic [15:0] a;
  logic [15:0] b;
  logic [15:0] c;
  logic [15:0] d;

  assign a = {8'd0, tap0};
  assign b = {8'd0, tap1};
  assign c = {8'd0, tap2};
  assign d = {8'd0, tap3};

  // Split each coefficient into shifted terms. A subtracted term is inverted, and the ones that the inversions
  // owe go into the free low bits of the first term. Phase 0 marks an integer line, which is the pair's own line
  // in tap 3.
  logic [15:0] term [6];

  always_comb
    case (phase)
      2'd1: begin
        term[0] = (b << 6) | 16'd4;
        term[1] = c << 4;
        term[2] = ~(b << 3);
        term[3] = ~(b << 1);
        term[4] = ~(a << 2);
        term[5] = ~(d << 1);
      end
      2'd2: begin
        term[0] = (b << 5) | 16'd2;
        term[1] = c << 5;
        term[2] = b << 2;
        term[3] = c << 2;
        term[4] = ~(a << 2);
        term[5] = ~(d << 2);
      end
      2'd3: begin
        term[0] = (b << 4) | 16'd4;
        term[1] = c << 6;
        term[2] = ~(c << 3);
        term[3] = ~(c << 1);
        term[4] = ~(a << 1);
        term[5] = ~(d << 2);
      end
      default: begin
        term[0] = d << 6;
        term[1] = 16'd0;
        term[2] = 16'd0;
        term[3] = 16'd0;
        term[4] = 16'd0;
        term[5] = 16'd0;
      end
    endcase

  // Reduce six terms to two in three carry-save levels
  logic [15:0] sum_first;
  logic [15:0] carry_first;
  logic [15:0] sum_second;
  logic [15:0] carry_second;
  logic [15:0] sum_third;
  logic [15:0] carry_third;

  always_comb begin
    sum_first = term[0] ^ term[1] ^ term[2];
    carry_first = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    sum_second = term[3] ^ term[4] ^ term[5];
    carry_second = ((term[3] & term[4]) | (term[3] & term[5]) | (term[4] & term[5])) << 1;
    sum_third = sum_first ^ carry_first ^ sum_second;
    carry_third = ((sum_first & carry_first) | (sum_first & sum_second) | (carry_first & sum_second)) << 1;
    sum = sum_third ^ carry_third ^ carry_second;
    carry = ((sum_third & carry_third) | (sum_third & carry_second) | (carry_third & carry_second)) << 1;
  end

endmodule
