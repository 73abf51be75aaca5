// Denominator reciprocal

module jeq_reciprocal (
  input  logic        clk,
  input  logic [31:0] denominator,
  output logic [4:0]  leading_zeros,
  output logic [26:0] reciprocal_codes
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

  localparam logic [31:0] PRODUCT_OFFSET = 32'(booth_offset(9, 18));
  localparam logic [32:0] REFINED_OFFSET = 33'(booth_offset(9, 19));

  // Count leading zeros with a tree of block counts, 31 for a zero denominator
  function automatic logic [4:0] count_leading_zeros(input logic [31:0] value);
    logic [31:0] any;
    logic [31:0][4:0] count;
    logic [31:0] any_next;
    logic [31:0][4:0] count_next;
    any = value;
    count = '0;
    for (int level = 1; level <= 5; level++) begin
      any_next = '0;
      count_next = '0;
      for (int k = 0; k < (32 >> level); k++) begin
        any_next[k] = any[2 * k + 1] | any[2 * k];
        count_next[k] = count[2 * k + 1];
        if (!any[2 * k + 1]) begin
          count_next[k] = count[2 * k] | (5'd1 << (level - 1));
        end
      end
      any = any_next;
      count = count_next;
    end
    return count[0];
  endfunction

  // Stage 4: normalize
  logic [4:0] shift_count;
  logic [31:0] normalized;

  always_comb begin
    shift_count = count_leading_zeros(denominator);
    normalized = denominator << shift_count;
  end

  // A zero denominator normalizes to zero with a count of 31, so mantissa bit 15 doubles as its flag
  logic [15:0] mantissa;

  always_ff @(posedge clk) begin
    leading_zeros <= shift_count;
    mantissa <= normalized[31:16];
  end

  // Stage 5: look up seed
  logic [15:0] seed_lookup;

  jeq_seed_table seed_table (
    .index(mantissa[14:9]),
    .seed(seed_lookup)
  );

  // Stage 5: multiply mantissa by seed, leaving four rows
  // Every seed lies in [2^15, 2^16), so bit 15 is not registered.
  logic [3:0][31:0] product_tree;
  logic [3:0][31:0] product_rows;
  logic [14:0] seed;
  logic [7:5] zero;

  always_comb begin
    rows_t reduced;
    reduced = compress(booth_rows(64'(seed_lookup), booth_codes(64'(mantissa), 9), 1'b0, 9, 18), 9, 4);
    product_tree = {reduced[3][31:0], reduced[2][31:0], reduced[1][31:0], reduced[0][31:0]};
  end

  always_ff @(posedge clk) begin
    product_rows <= product_tree;
    seed <= seed_lookup[14:0];
    zero[5] <= ~mantissa[15];
  end

  // Stage 6: form error term 2^32 - product
  logic [31:0] error_full;
  logic [16:0] error;
  logic [26:0] seed_codes;

  always_comb begin
    rows_t rows;
    rows_t reduced;
    rows = '0;
    for (int k = 0; k < 4; k++) begin
      rows[k] = 64'(~product_rows[k]);
    end
    rows[4] = 64'(32'd4 - PRODUCT_OFFSET);
    reduced = compress(rows, 5, 2);
    error_full = 32'(prefix_add(reduced[0], reduced[1], 1'b0));
  end

  always_ff @(posedge clk) begin
    error <= error_full[31:15];
    seed_codes <= 27'(booth_codes(64'({1'b1, seed}), 9));
    zero[6] <= zero[5];
  end

  // Stage 7: multiply seed by error term, resolving the low 16 bits
  logic [1:0][16:0] refined_tree;
  logic refined_low_carry;
  logic [16:0] refined_sum;
  logic [16:0] refined_carry;
  logic refined_carry_in;

  always_comb begin
    rows_t rows;
    rows_t reduced;
    logic [16:0] low;
    rows = booth_rows(64'(error), 60'(seed_codes), 1'b0, 9, 19);
    rows[9] = 64'(REFINED_OFFSET);
    reduced = compress(rows, 10, 2);
    low = 17'(reduced[0][15:0]) + 17'(reduced[1][15:0]);
    refined_low_carry = low[16];
    refined_tree = {reduced[1][32:16], reduced[0][32:16]};
  end

  always_ff @(posedge clk) begin
    refined_sum <= refined_tree[0];
    refined_carry <= refined_tree[1];
    refined_carry_in <= refined_low_carry;
    zero[7] <= zero[6];
  end

  // Stage 8: add, clamp to 16 bits and encode for the symbol multiplier
  logic [16:0] refined;
  logic [15:0] reciprocal;

  always_comb begin
    refined = 17'(prefix_add(64'(refined_sum), 64'(refined_carry), refined_carry_in));
    if (zero[7] || refined[16]) begin
      reciprocal = 16'hffff;
    end else begin
      reciprocal = refined[15:0];
    end
  end

  always_ff @(posedge clk) begin
    reciprocal_codes <= 27'(booth_codes(64'(reciprocal), 9));
  end

endmodule
