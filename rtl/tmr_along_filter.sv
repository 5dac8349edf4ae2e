// Along-line interpolation tap sum
module tmr_along_filter (
  input  logic [1:0]  phase,
  input  logic [15:0] tap0,
  input  logic [15:0] tap1,
  input  logic [15:0] tap2,
  input  logic [15:0] tap3,
  output logic [15:0] high_sum,
  output logic [15:0] high_carry,
  output logic        low_carry
);

  // Sign-extend the across sums
  logic [21:0] a;
  logic [21:0] b;
  logic [21:0] c;
  logic [21:0] d;

  assign a = {{6{tap0[15]}}, tap0};
  assign b = {{6{tap1[15]}}, tap1};
  assign c = {{6{tap2[15]}}, tap2};
  assign d = {{6{tap3[15]}}, tap3};

  // Split each coefficient into shifted terms, as in the across filter. Phase 0 takes tap 1 alone.
  logic [21:0] term [6];

  always_comb
    case (phase)
      2'd1: begin
        term[0] = (b << 6) | 22'd4;
        term[1] = c << 4;
        term[2] = ~(b << 3);
        term[3] = ~(b << 1);
        term[4] = ~(a << 2);
        term[5] = ~(d << 1);
      end
      2'd2: begin
        term[0] = (b << 5) | 22'd2;
        term[1] = c << 5;
        term[2] = b << 2;
        term[3] = c << 2;
        term[4] = ~(a << 2);
        term[5] = ~(d << 2);
      end
      2'd3: begin
        term[0] = (b << 4) | 22'd4;
        term[1] = c << 6;
        term[2] = ~(c << 3);
        term[3] = ~(c << 1);
        term[4] = ~(a << 1);
        term[5] = ~(d << 2);
      end
      default: begin
        term[0] = b << 6;
        term[1] = 22'd0;
        term[2] = 22'd0;
        term[3] = 22'd0;
        term[4] = 22'd0;
        term[5] = 22'd0;
      end
    endcase

  // Reduce six terms to two in three carry-save levels
  logic [21:0] sum_first;
  logic [21:0] carry_first;
  logic [21:0] sum_second;
  logic [21:0] carry_second;
  logic [21:0] sum_third;
  logic [21:0] carry_third;
  logic [21:0] sum;
  logic [21:0] carry;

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

  // Keep only the carry that the low six bits pass upward, since the final shift drops them
  assign high_sum = sum[21:6];
  assign high_carry = carry[21:6];
  assign low_carry = 1'((7'(sum[5:0]) + 7'(carry[5:0])) >> 6);

endmodule
