// MMSE equalizer

module jeq_equalizer (
  input  logic        clk,
  input  logic        rst,
  input  logic        est_valid,
  input  logic [26:0] est_h_i,
  input  logic [26:0] est_h_q,
  input  logic [11:0] est_y_i,
  input  logic [11:0] est_y_q,
  input  logic [15:0] est_sigma2,
  input  logic [15:0] est_inv_sigma2,
  input  logic [6:0]  est_tag,
  output logic        eq_valid,
  output logic [15:0] eq_i,
  output logic [15:0] eq_q,
  output logic [11:0] eq_scale,
  output logic [6:0]  eq_tag,
  output logic        eq_busy
);

  typedef logic [19:0][63:0] rows_t;

  // Encode radix-4 Booth digits of an extended multiplier as {minus, double, single}
  function automatic logic [59:0] booth_codes(input logic [63:0] multiplier, input int digits);
    logic [64:0] extended;
    logic [2:0] window;
    logic [59:0] codes;
    extended = {multiplier, 1'b0};
    codes = '0;
    for (int j = 0; j < digits; j++) begin
      window = extended[2 * j +: 3];
      codes[3 * j] = window[1] ^ window[0];
      codes[3 * j + 1] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      codes[3 * j + 2] = window[2];
    end
    return codes;
  endfunction

  // Booth rows with the sign bit of each term inverted and its negation carry in the next row
  function automatic rows_t booth_rows(input logic [63:0] multiplicand, input logic [59:0] codes, input logic negate, input int digits, input int width);
    rows_t rows;
    logic [63:0] term;
    logic minus;
    rows = '0;
    for (int j = 0; j < digits; j++) begin
      minus = codes[3 * j + 2] ^ negate;
      term = (({64{codes[3 * j]}} & multiplicand) | ({64{codes[3 * j + 1]}} & (multiplicand << 1))) ^ {64{minus}};
      term[width - 1] = ~term[width - 1];
      rows[j] = rows[j] | ((term & ((64'd1 << width) - 64'd1)) << (2 * j));
      rows[j + 1] = rows[j + 1] | (64'(minus) << (2 * j));
    end
    return rows;
  endfunction

  // Parallel-prefix adder, so that synthesis keeps a logarithmic carry path
  function automatic logic [63:0] prefix_add(input logic [63:0] x, input logic [63:0] y, input logic carry_in);
    logic [63:0] generate_bits;
    logic [63:0] propagate_bits;
    generate_bits = x & y;
    propagate_bits = x ^ y;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 64; span = span * 2) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & (propagate_bits << span);
    end
    return x ^ y ^ {generate_bits[62:0], carry_in};
  endfunction

  // Constant that undoes the inverted sign bits of a product's rows
  function automatic logic [63:0] booth_offset(input int digits, input int width);
    logic [63:0] total;
    total = '0;
    for (int j = 0; j < digits; j++) begin
      total = total + (64'd1 << (width - 1 + 2 * j));
    end
    return -total;
  endfunction

  // Reduce rows with 3:2 compressors until target rows remain
  function automatic rows_t compress(input rows_t rows, input int count, input int target);
    rows_t level;
    rows_t next;
    int n;
    int m;
    level = rows;
    n = count;
    for (int step = 0; step < 8; step++) begin
      if (n > target) begin
        m = 0;
        next = '0;
        for (int k = 0; k < 20; k += 3) begin
          if (k + 2 < n) begin
            next[m] = level[k] ^ level[k + 1] ^ level[k + 2];
            next[m + 1] = ((level[k] & level[k + 1]) | (level[k] & level[k + 2]) | (level[k + 1] & level[k + 2])) << 1;
            m += 2;
          end else if (k < n) begin
            next[m] = level[k];
            m += 1;
            if (k + 1 < n) begin
              next[m] = level[k + 1];
              m += 1;
            end
          end
        end
        level = next;
        n = m;
      end
    end
    return level;
  endfunction

  // Round a channel sum to Q5.11 and saturate
  function automatic logic [15:0] round_channel(input logic [26:0] sum);
    logic [27:0] biased;
    biased = {sum[26], sum} + 28'd256;
    if (biased[27:24] == {4{biased[27]}}) begin
      return biased[24:9];
    end
    return biased[27] ? 16'h8000 : 16'h7fff;
  endfunction

  localparam logic [31:0] SQUARE_OFFSET = 32'(2 * booth_offset(8, 17));
  localparam logic [28:0] NUMERATOR_OFFSET = 29'(2 * booth_offset(6, 17));
  localparam logic [47:0] SCALE_OFFSET = 48'(booth_offset(9, 34) + (64'd1 << 25));
  localparam logic [52:0] SYMBOL_OFFSET = 53'(booth_offset(9, 38) + (64'd1 << 34));

  // Valid and tag pipeline
  logic [10:1] valid;
  logic [10:1][6:0] tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[9:1], est_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[1] <= est_tag;
    for (int k = 2; k <= 10; k++) begin
      tag[k] <= tag[k - 1];
    end
  end

  // Stage 1: round channel estimate and encode multipliers
  logic [15:0] rounded_i;
  logic [15:0] rounded_q;
  logic [15:0] h_i;
  logic [15:0] h_q;
  logic [23:0] h_i_codes;
  logic [23:0] h_q_codes;
  logic [17:0] y_i_codes;
  logic [17:0] y_q_codes;
  logic [2:1][15:0] sigma2;
  logic [2:1][15:0] inv_sigma2;

  always_comb begin
    rounded_i = round_channel(est_h_i);
    rounded_q = round_channel(est_h_q);
  end

  always_ff @(posedge clk) begin
    h_i <= rounded_i;
    h_q <= rounded_q;
    h_i_codes <= 24'(booth_codes(64'(signed'(rounded_i)), 8));
    h_q_codes <= 24'(booth_codes(64'(signed'(rounded_q)), 8));
    y_i_codes <= 18'(booth_codes(64'(signed'(est_y_i)), 6));
    y_q_codes <= 18'(booth_codes(64'(signed'(est_y_q)), 6));
  end

  // Carry noise terms
  always_ff @(posedge clk) begin
    sigma2[1] <= est_sigma2;
    sigma2[2] <= sigma2[1];
    inv_sigma2[1] <= est_inv_sigma2;
    inv_sigma2[2] <= inv_sigma2[1];
  end

  // Stage 2: |h|^2 and conj(h)y as sum and carry
  logic [1:0][31:0] power_tree;
  logic [1:0][28:0] real_tree;
  logic [1:0][28:0] imag_tree;

  // The negation carries of the two last rows share one row as a two-bit sum
  always_comb begin
    rows_t first_rows;
    rows_t second_rows;
    rows_t power_rows;
    rows_t reduced;
    first_rows = booth_rows(64'(signed'(h_i)), 60'(h_i_codes), 1'b0, 8, 17);
    second_rows = booth_rows(64'(signed'(h_q)), 60'(h_q_codes), 1'b0, 8, 17);
    power_rows = '0;
    for (int j = 0; j < 8; j++) begin
      power_rows[j] = first_rows[j];
      power_rows[j + 8] = second_rows[j];
    end
    power_rows[16] = 64'(SQUARE_OFFSET) | (64'({h_i_codes[23] & h_q_codes[23], h_i_codes[23] ^ h_q_codes[23]}) << 14);
    reduced = compress(power_rows, 17, 2);
    power_tree = {reduced[1][31:0], reduced[0][31:0]};
  end

  always_comb begin
    rows_t first_rows;
    rows_t second_rows;
    rows_t real_rows;
    rows_t reduced;
    first_rows = booth_rows(64'(signed'(h_i)), 60'(y_i_codes), 1'b0, 6, 17);
    second_rows = booth_rows(64'(signed'(h_q)), 60'(y_q_codes), 1'b0, 6, 17);
    real_rows = '0;
    for (int j = 0; j < 6; j++) begin
      real_rows[j] = first_rows[j];
      real_rows[j + 6] = second_rows[j];
    end
    real_rows[12] = 64'(NUMERATOR_OFFSET) | (64'({y_i_codes[17] & y_q_codes[17], y_i_codes[17] ^ y_q_codes[17]}) << 10);
    reduced = compress(real_rows, 13, 2);
    real_tree = {reduced[1][28:0], reduced[0][28:0]};
  end

  // Subtract h_q*y_i by negating its Booth digits
  always_comb begin
    rows_t first_rows;
    rows_t second_rows;
    rows_t imag_rows;
    rows_t reduced;
    first_rows = booth_rows(64'(signed'(h_i)), 60'(y_q_codes), 1'b0, 6, 17);
    second_rows = booth_rows(64'(signed'(h_q)), 60'(y_i_codes), 1'b1, 6, 17);
    imag_rows = '0;
    for (int j = 0; j < 6; j++) begin
      imag_rows[j] = first_rows[j];
      imag_rows[j + 6] = second_rows[j];
    end
    imag_rows[12] = 64'(NUMERATOR_OFFSET) | (64'({y_q_codes[17] & ~y_i_codes[17], y_q_codes[17] ^ ~y_i_codes[17]}) << 10);
    reduced = compress(imag_rows, 13, 2);
    imag_tree = {reduced[1][28:0], reduced[0][28:0]};
  end

  logic [31:0] power_sum;
  logic [31:0] power_carry;
  logic [28:0] real_sum;
  logic [28:0] real_carry;
  logic [28:0] imag_sum;
  logic [28:0] imag_carry;

  always_ff @(posedge clk) begin
    power_sum <= power_tree[0];
    power_carry <= power_tree[1];
    real_sum <= real_tree[0];
    real_carry <= real_tree[1];
    imag_sum <= imag_tree[0];
    imag_carry <= imag_tree[1];
  end

  // Stage 3: add denominator and |h|^2
  logic [31:0] power;
  logic [31:0] denominator;
  logic [7:3][28:0] numerator_i;
  logic [7:3][28:0] numerator_q;
  logic [26:0] inv_sigma2_codes;

  logic [63:0] power_next;
  logic [63:0] denominator_next;

  always_comb begin
    rows_t rows;
    rows_t reduced;
    rows = '0;
    rows[0] = 64'(power_sum);
    rows[1] = 64'(power_carry);
    rows[2] = 64'({sigma2[2], 6'd0});
    reduced = compress(rows, 3, 2);
    power_next = prefix_add(64'(power_sum), 64'(power_carry), 1'b0);
    denominator_next = prefix_add(reduced[0], reduced[1], 1'b0);
  end

  always_ff @(posedge clk) begin
    power <= power_next[31:0];
    denominator <= denominator_next[31:0];
    inv_sigma2_codes <= 27'(booth_codes(64'(inv_sigma2[2]), 9));
  end

  // Stages 4 to 8: reciprocal of the denominator
  logic [4:0] leading_zeros_unit;
  logic [7:5][4:0] leading_zeros;
  logic [26:0] reciprocal_codes;

  jeq_reciprocal reciprocal_unit (
    .clk(clk),
    .denominator(denominator),
    .leading_zeros(leading_zeros_unit),
    .reciprocal_codes(reciprocal_codes)
  );

  // Stage 3 onwards: add numerator and carry it with the shift count to stage 8
  always_ff @(posedge clk) begin
    numerator_i[3] <= 29'(prefix_add(64'(real_sum), 64'(real_carry), 1'b0));
    numerator_q[3] <= 29'(prefix_add(64'(imag_sum), 64'(imag_carry), 1'b0));
    for (int k = 4; k <= 7; k++) begin
      numerator_i[k] <= numerator_i[k - 1];
      numerator_q[k] <= numerator_q[k - 1];
    end
    leading_zeros[5] <= leading_zeros_unit;
    for (int k = 6; k <= 7; k++) begin
      leading_zeros[k] <= leading_zeros[k - 1];
    end
  end

  // Stage 4: LLR scale product as sum and carry
  logic [1:0][47:0] scale_tree;
  logic [47:0] scale_sum;
  logic [47:0] scale_carry;

  always_comb begin
    rows_t reduced;
    reduced = compress(booth_rows(64'(power), 60'(inv_sigma2_codes), 1'b0, 9, 34), 9, 2);
    scale_tree = {reduced[1][47:0], reduced[0][47:0]};
  end

  always_ff @(posedge clk) begin
    scale_sum <= scale_tree[0];
    scale_carry <= scale_tree[1];
  end

  // Stage 5: round LLR scale at bit 26 and clamp to 12 bits
  logic [47:0] scale_total;
  logic [10:5][11:0] scale;

  always_comb begin
    rows_t rows;
    rows_t reduced;
    rows = '0;
    rows[0] = 64'(scale_sum);
    rows[1] = 64'(scale_carry);
    rows[2] = 64'(SCALE_OFFSET);
    reduced = compress(rows, 3, 2);
    scale_total = 48'(prefix_add(reduced[0], reduced[1], 1'b0));
  end

  always_ff @(posedge clk) begin
    scale[5] <= |scale_total[47:38] ? 12'hfff : scale_total[37:26];
    for (int k = 6; k <= 10; k++) begin
      scale[k] <= scale[k - 1];
    end
  end

  // Shifting the numerator left by the leading-zero count makes the final shift a constant 35.
  // Because the reciprocal is at least 2^15, a numerator clamped to 37 bits still saturates
  // the symbol exactly as the unclamped one would.

  // Stage 5: check that the shifted numerator fits 37 bits, ahead of the shift
  function automatic logic numerator_fits(input logic [28:0] numerator, input logic [4:0] count);
    logic [28:0] same_as_sign;
    logic [28:0] checked;
    same_as_sign = numerator ~^ {29{numerator[28]}};
    checked = 29'(64'h1fff_ffff << (6'd36 - 6'(count)));
    return &(same_as_sign | ~checked);
  endfunction

  logic [7:5] fits_i;
  logic [7:5] fits_q;

  always_ff @(posedge clk) begin
    fits_i[5] <= numerator_fits(numerator_i[4], leading_zeros_unit);
    fits_q[5] <= numerator_fits(numerator_q[4], leading_zeros_unit);
    fits_i[7:6] <= fits_i[6:5];
    fits_q[7:6] <= fits_q[6:5];
  end

  // Stage 8: shift the numerator and clamp
  function automatic logic [36:0] shift_numerator(input logic [28:0] numerator, input logic [4:0] count, input logic fits);
    logic [63:0] wide;
    wide = 64'(signed'(numerator)) << count;
    if (fits) begin
      return wide[36:0];
    end
    return numerator[28] ? {1'b1, 36'd0} : {1'b0, {36{1'b1}}};
  endfunction

  logic [36:0] scaled_i;
  logic [36:0] scaled_q;

  always_ff @(posedge clk) begin
    scaled_i <= shift_numerator(numerator_i[7], leading_zeros[7], fits_i[7]);
    scaled_q <= shift_numerator(numerator_q[7], leading_zeros[7], fits_q[7]);
  end

  // Stage 9: numerator times reciprocal, with the carry out of the low 14 bits resolved
  function automatic logic [1:0] low_carry(input logic [13:0] sum, input logic [13:0] carry);
    logic [15:0] low;
    low = 16'(sum) + 16'(carry) + 16'(SYMBOL_OFFSET[13:0]);
    return low[15:14];
  endfunction

  logic [1:0][38:0] symbol_i_tree;
  logic [1:0][38:0] symbol_q_tree;
  logic [1:0] symbol_i_low;
  logic [1:0] symbol_q_low;
  logic [38:0] symbol_i_sum;
  logic [38:0] symbol_i_carry;
  logic [1:0] symbol_i_carry_in;
  logic [38:0] symbol_q_sum;
  logic [38:0] symbol_q_carry;
  logic [1:0] symbol_q_carry_in;

  always_comb begin
    rows_t reduced_i;
    rows_t reduced_q;
    reduced_i = compress(booth_rows(64'(signed'(scaled_i)), 60'(reciprocal_codes), 1'b0, 9, 38), 9, 2);
    reduced_q = compress(booth_rows(64'(signed'(scaled_q)), 60'(reciprocal_codes), 1'b0, 9, 38), 9, 2);
    symbol_i_low = low_carry(reduced_i[0][13:0], reduced_i[1][13:0]);
    symbol_q_low = low_carry(reduced_q[0][13:0], reduced_q[1][13:0]);
    symbol_i_tree = {reduced_i[1][52:14], reduced_i[0][52:14]};
    symbol_q_tree = {reduced_q[1][52:14], reduced_q[0][52:14]};
  end

  always_ff @(posedge clk) begin
    symbol_i_sum <= symbol_i_tree[0];
    symbol_i_carry <= symbol_i_tree[1];
    symbol_i_carry_in <= symbol_i_low;
    symbol_q_sum <= symbol_q_tree[0];
    symbol_q_carry <= symbol_q_tree[1];
    symbol_q_carry_in <= symbol_q_low;
  end

  // Stage 10: round at bit 35 and saturate
  function automatic logic [15:0] round_symbol(input logic [38:0] sum, input logic [38:0] carry, input logic [1:0] carry_in);
    rows_t rows;
    rows_t reduced;
    logic [38:0] total;
    rows = '0;
    rows[0] = 64'(sum);
    rows[1] = 64'(carry);
    rows[2] = 64'(SYMBOL_OFFSET[52:14]);
    rows[3] = 64'(carry_in);
    reduced = compress(rows, 4, 2);
    total = 39'(prefix_add(reduced[0], reduced[1], 1'b0));
    if (total[38:36] == {3{total[38]}}) begin
      return total[36:21];
    end
    return total[38] ? 16'h8000 : 16'h7fff;
  endfunction

  always_ff @(posedge clk) begin
    eq_i <= round_symbol(symbol_i_sum, symbol_i_carry, symbol_i_carry_in);
    eq_q <= round_symbol(symbol_q_sum, symbol_q_carry, symbol_q_carry_in);
  end

  assign eq_valid = valid[10];
  assign eq_scale = scale[10];
  assign eq_tag = tag[10];

  // Keep the clock gate open while any stage holds an estimate
  assign eq_busy = |valid;

endmodule
