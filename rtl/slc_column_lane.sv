module slc_column_lane #(
  parameter int RANK = 4
) (
  input  logic               clk,

  input  logic [63:0]        word,
  input  logic               load_first,
  input  logic               load_pair,
  input  logic               zero_word,
  input  logic               zero_even,
  input  logic               zero_odd,
  input  logic               load_tap,
  input  logic [RANK*20-1:0] col_taps,

  input  logic               mul_odd,
  input  logic               mul_high,

  input  logic               acc_en,
  input  logic               acc_init,
  input  logic               sel_odd,
  input  logic               acc_high,
  input  logic               round,

  output logic [RANK*72-1:0] results
);

  logic signed [15:0] bin_even_i;
  logic signed [15:0] bin_even_q;
  logic signed [15:0] bin_odd_i;
  logic signed [15:0] bin_odd_q;

  logic signed [15:0] first_even_i;
  logic signed [15:0] first_even_q;
  logic signed [15:0] first_odd_i;
  logic signed [15:0] first_odd_q;

  logic signed [16:0] pair_even_i;
  logic signed [16:0] pair_even_q;
  logic signed [16:0] pair_odd_i;
  logic signed [16:0] pair_odd_q;

  logic signed [16:0] chosen_i;
  logic signed [16:0] chosen_q;
  logic signed [9:0]  operand_i;
  logic signed [9:0]  operand_q;

  // masked bins
  assign bin_even_i = (zero_word | zero_even) ? 16'sd0 : word[15:0];
  assign bin_even_q = (zero_word | zero_even) ? 16'sd0 : word[31:16];
  assign bin_odd_i  = (zero_word | zero_odd)  ? 16'sd0 : word[47:32];
  assign bin_odd_q  = (zero_word | zero_odd)  ? 16'sd0 : word[63:48];

  // first row of a symmetric pair
  always_ff @(posedge clk) begin
    if (load_first) begin
      first_even_i <= bin_even_i;
      first_even_q <= bin_even_q;
      first_odd_i  <= bin_odd_i;
      first_odd_q  <= bin_odd_q;
    end
  end

  // pre-add
  always_ff @(posedge clk) begin
    if (load_pair) begin
      pair_even_i <= {first_even_i[15], first_even_i} + {bin_even_i[15], bin_even_i};
      pair_even_q <= {first_even_q[15], first_even_q} + {bin_even_q[15], bin_even_q};
      pair_odd_i  <= {first_odd_i[15], first_odd_i} + {bin_odd_i[15], bin_odd_i};
      pair_odd_q  <= {first_odd_q[15], first_odd_q} + {bin_odd_q[15], bin_odd_q};
    end
  end

  // each product takes two cycles, low nine bits of the pair first, then the signed upper part
  assign chosen_i  = mul_odd ? pair_odd_i : pair_even_i;
  assign chosen_q  = mul_odd ? pair_odd_q : pair_even_q;

  // the operand is registered so that the broadcast selects do not precede the multipliers
  always_ff @(posedge clk) begin
    operand_i <= mul_high ? {{2{chosen_i[16]}}, chosen_i[16:9]} : {1'b0, chosen_i[8:0]};
    operand_q <= mul_high ? {{2{chosen_q[16]}}, chosen_q[16:9]} : {1'b0, chosen_q[8:0]};
  end

  for (genvar r = 0; r < RANK; r++) begin : g_rank
    logic signed [9:0]  tap_i;
    logic signed [9:0]  tap_q;
    logic signed [19:0] partial_ii;
    logic signed [19:0] partial_qq;
    logic signed [19:0] partial_iq;
    logic signed [19:0] partial_qi;
    logic signed [20:0] product_i;
    logic signed [20:0] product_q;
    logic signed [31:0] shifted_i;
    logic signed [31:0] shifted_q;
    logic signed [31:0] acc_even_i;
    logic signed [31:0] acc_even_q;
    logic signed [31:0] acc_odd_i;
    logic signed [31:0] acc_odd_q;
    logic signed [31:0] addend_a_i;
    logic signed [31:0] addend_a_q;
    logic signed [31:0] addend_b_i;
    logic signed [31:0] addend_b_q;
    logic signed [31:0] sum_i;
    logic signed [31:0] sum_q;
    logic signed [17:0] rounded_i;
    logic signed [17:0] rounded_q;
    logic [35:0]        result_even;
    logic [35:0]        result_odd;

    always_ff @(posedge clk) begin
      if (load_tap) begin
        tap_i <= col_taps[20*r +: 10];
        tap_q <= col_taps[20*r+10 +: 10];
      end
    end

    // complex product: even column low and high, then odd column low and high
    assign partial_ii = tap_i * operand_i;
    assign partial_qq = tap_q * operand_q;
    assign partial_iq = tap_i * operand_q;
    assign partial_qi = tap_q * operand_i;

    always_ff @(posedge clk) begin
      product_i <= {partial_ii[19], partial_ii} - {partial_qq[19], partial_qq};
      product_q <= {partial_iq[19], partial_iq} + {partial_qi[19], partial_qi};
    end

    // one adder per component serves both accumulators and the final rounding
    assign addend_a_i = acc_init ? 32'sd0 : (sel_odd ? acc_odd_i : acc_even_i);
    assign addend_a_q = acc_init ? 32'sd0 : (sel_odd ? acc_odd_q : acc_even_q);
    assign shifted_i  = acc_high ? {{2{product_i[20]}}, product_i, 9'd0} : {{11{product_i[20]}}, product_i};
    assign shifted_q  = acc_high ? {{2{product_q[20]}}, product_q, 9'd0} : {{11{product_q[20]}}, product_q};
    assign addend_b_i = round ? slc_round_bias(addend_a_i[31]) : shifted_i;
    assign addend_b_q = round ? slc_round_bias(addend_a_q[31]) : shifted_q;
    assign sum_i      = addend_a_i + addend_b_i;
    assign sum_q      = addend_a_q + addend_b_q;
    assign rounded_i  = slc_sat18(sum_i[31:9]);
    assign rounded_q  = slc_sat18(sum_q[31:9]);

    always_ff @(posedge clk) begin
      if (acc_en && !sel_odd) begin
        acc_even_i <= sum_i;
        acc_even_q <= sum_q;
      end
      if (acc_en && sel_odd) begin
        acc_odd_i <= sum_i;
        acc_odd_q <= sum_q;
      end
    end

    // held until the row engine takes the group
    always_ff @(posedge clk) begin
      if (round && !sel_odd) begin
        result_even <= {rounded_q, rounded_i};
      end
      if (round && sel_odd) begin
        result_odd <= {rounded_q, rounded_i};
      end
    end

    assign results[72*r +: 36]    = result_even;
    assign results[72*r+36 +: 36] = result_odd;
  end

  // half away from zero: add 256 to a positive sum and 255 to a negative one before the shift
  function automatic logic signed [31:0] slc_round_bias(input logic negative);
    slc_round_bias = negative ? 32'sd255 : 32'sd256;
  endfunction

  function automatic logic signed [17:0] slc_sat18(input logic signed [22:0] value);
    if (value > 23'sd131071) begin
      slc_sat18 = 18'sd131071;
    end else if (value < -23'sd131072) begin
      slc_sat18 = -18'sd131072;
    end else begin
      slc_sat18 = value[17:0];
    end
  endfunction

endmodule
