// MAC lane

module jeq_mac_lane
  import jeq_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      enable,
  input  logic                      pilot_load,
  input  logic [24*PILOTS-1:0]      pilots,
  input  logic [3:0]                pilot_phase,
  input  logic [2*TAP_BITS-1:0]     tap,
  output logic [1:0][SUM_BITS-1:0]  product_sum,
  output logic [1:0][SUM_BITS-1:0]  product_carry
);

  function automatic int common_divisor(int a, int b);
    int x;
    int y;
    int r;
    x = a;
    y = b;
    while (y != 0) begin
      r = x % y;
      x = y;
      y = r;
    end
    return x;
  endfunction

  // pilots used by this lane, (LANE + n * LANES) mod 12
  localparam int PILOT_PHASES = PILOTS / common_divisor(PILOTS, LANES);
  localparam int PHASE_BITS = (PILOT_PHASES > 8) ? 4 : (PILOT_PHASES > 4) ? 3 : (PILOT_PHASES > 2) ? 2 : 1;

  // gate every lane register
  logic lane_clk;

  jeq_clock_gate gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .rst         (rst),
    .gated_clk   (lane_clk)
  );

  // lane pilot registers, {i, q}
  logic [PILOT_PHASES-1:0][2*ELEMENT_BITS-1:0] pilot;

  for (genvar n = 0; n < PILOT_PHASES; n++) begin : pilot_register
    localparam int INDEX = (LANE + n*LANES) % PILOTS;
    logic [2*ELEMENT_BITS-1:0] value;

    always_ff @(posedge lane_clk) begin
      if (pilot_load) begin
        value <= pilots[24*INDEX +: 24];
      end
    end

    assign pilot[n] = value;
  end

  // Booth radix-4 digits of the tap, decoded in the tap cycle
  localparam int DIGITS = TAP_BITS / 2;

  logic [1:0][TAP_BITS:0] extended;
  logic [1:0][DIGITS-1:0] digit_one;
  logic [1:0][DIGITS-1:0] digit_two;
  logic [1:0][DIGITS-1:0] digit_sign;

  assign extended[0] = {tap[2*TAP_BITS-1:TAP_BITS], 1'b0};
  assign extended[1] = {tap[TAP_BITS-1:0], 1'b0};

  for (genvar part = 0; part < 2; part++) begin : decode
    for (genvar d = 0; d < DIGITS; d++) begin : digit
      logic [2:0] bits;
      assign bits = extended[part][2*d +: 3];
      assign digit_one[part][d] = bits[1] ^ bits[0];
      assign digit_two[part][d] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      assign digit_sign[part][d] = bits[2];
    end
  end

  // register the operands at the end of the tap cycle
  logic [2*ELEMENT_BITS-1:0] pilot_operand;
  logic [1:0][DIGITS-1:0]    one_operand;
  logic [1:0][DIGITS-1:0]    two_operand;
  logic [1:0][DIGITS-1:0]    sign_operand;

  always_ff @(posedge lane_clk) begin
    pilot_operand <= pilot[pilot_phase[PHASE_BITS-1:0]];
    one_operand <= digit_one;
    two_operand <= digit_two;
    sign_operand <= digit_sign;
  end

  // form the partial-product rows
  function automatic logic [13:0] booth_row(input logic one, input logic two, input logic negative,
                                            input logic [11:0] multiplicand);
    logic [12:0] magnitude;
    magnitude = ({13{one}} & {multiplicand[11], multiplicand}) | ({13{two}} & {multiplicand, 1'b0});
    return {negative, magnitude ^ {13{negative}}};
  endfunction

  logic [ELEMENT_BITS-1:0] pilot_i;
  logic [ELEMENT_BITS-1:0] pilot_q;

  assign pilot_i = pilot_operand[2*ELEMENT_BITS-1:ELEMENT_BITS];
  assign pilot_q = pilot_operand[ELEMENT_BITS-1:0];

  // Every row enters as {~sign, magnitude bits}, and one constant per sum
  // takes back the sign offsets. The negate bit of digit d goes into the
  // free low bits of row d+1, that of the top digit into the constant row.
  // A zero digit with the negate bit set still adds to zero. The rows are
  // summed modulo 2^SUM_BITS, so that sum plus carry equals the product at
  // the full estimate width and the lane sum can add them without the
  // product's sign.
  localparam int PRODUCT_BITS = SUM_BITS;
  localparam int ROWS = 2 * DIGITS + 2;
  localparam logic [PRODUCT_BITS-1:0] SIGN_OFFSET =
      PRODUCT_BITS'(-(2 * ((1 << 12) + (1 << 14) + (1 << 16) + (1 << 18) + (1 << 20))));

  // rows a and b sum to the real part, c and d to the imaginary part
  logic [3:0][DIGITS-1:0][13:0] booth;
  logic [1:0][ROWS-1:0][PRODUCT_BITS-1:0] rows;

  for (genvar d = 0; d < DIGITS; d++) begin : digit
    // real part: tap_i * pilot_i - tap_q * pilot_q
    assign booth[0][d] = booth_row(one_operand[0][d], two_operand[0][d], sign_operand[0][d], pilot_i);
    assign booth[1][d] = booth_row(one_operand[1][d], two_operand[1][d], ~sign_operand[1][d], pilot_q);

    // imaginary part: tap_i * pilot_q + tap_q * pilot_i
    assign booth[2][d] = booth_row(one_operand[0][d], two_operand[0][d], sign_operand[0][d], pilot_q);
    assign booth[3][d] = booth_row(one_operand[1][d], two_operand[1][d], sign_operand[1][d], pilot_i);

    for (genvar r = 0; r < 4; r++) begin : row
      logic [PRODUCT_BITS-1:0] magnitude;
      logic [PRODUCT_BITS-1:0] negate_below;

      assign magnitude = PRODUCT_BITS'({~booth[r][d][12], booth[r][d][11:0]}) << (2*d);

      if (d == 0) begin : lowest
        assign negate_below = '0;
      end else begin : upper
        assign negate_below = PRODUCT_BITS'(booth[r][d-1][13]) << (2*d-2);
      end

      assign rows[r/2][2*d + r%2] = magnitude | negate_below;
    end
  end

  for (genvar r = 0; r < 4; r++) begin : top_negate
    logic [PRODUCT_BITS-1:0] negate_top;

    assign negate_top = PRODUCT_BITS'(booth[r][DIGITS-1][13]) << (2*DIGITS-2);

    if (r % 2 == 0) begin : with_offset
      assign rows[r/2][2*DIGITS] = SIGN_OFFSET | negate_top;
    end else begin : alone
      assign rows[r/2][2*DIGITS+1] = negate_top;
    end
  end

  // compress the rows to two with carry-save adders
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [1:0][1:0][PRODUCT_BITS-1:0] compressed;

  for (genvar part = 0; part < 2; part++) begin : compress
    for (genvar l = 0; l <= LEVELS; l++) begin : level
      localparam int COUNT = rows_after(l);
      logic [COUNT-1:0][PRODUCT_BITS-1:0] row;

      if (l == 0) begin : inputs
        assign row = rows[part];
      end else begin : adders
        localparam int ABOVE = rows_after(l - 1);
        localparam int GROUPS = ABOVE / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : adder
          logic [PRODUCT_BITS-1:0] a;
          logic [PRODUCT_BITS-1:0] b;
          logic [PRODUCT_BITS-1:0] c;
          assign a = level[l-1].row[3*g];
          assign b = level[l-1].row[3*g+1];
          assign c = level[l-1].row[3*g+2];
          assign row[2*g] = a ^ b ^ c;
          assign row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar r = 3*GROUPS; r < ABOVE; r++) begin : pass
          assign row[2*GROUPS + r - 3*GROUPS] = level[l-1].row[r];
        end
      end
    end

    assign compressed[part] = level[LEVELS].row;
  end

  // register the product as sum and carry
  always_ff @(posedge lane_clk) begin
    product_sum <= {compressed[1][0], compressed[0][0]};
    product_carry <= {compressed[1][1], compressed[0][1]};
  end

endmodule
