// Lane sum and accumulation

module jeq_lane_sum
  import jeq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // lane products as sum and carry, [lane][i or q]
  input  logic [LANES-1:0][1:0][SUM_BITS-1:0] product_sum,
  input  logic [LANES-1:0][1:0][SUM_BITS-1:0] product_carry,

  // control of the tree cycle
  input  logic                             sum_close,
  input  logic                             sum_keep,
  input  logic [LANES-1:0]                 sum_current,
  input  logic [LANES-1:0]                 sum_following,

  // position data of the estimate cycle
  input  logic                             side_last_data,
  input  logic [24:0]                      side_element,
  input  logic [5:0]                       side_tag,
  input  logic [15:0]                      side_sigma2,
  input  logic [15:0]                      side_inv_sigma2,

  // estimate
  output logic                             est_valid,
  output logic [SUM_BITS-1:0]              est_h_i,
  output logic [SUM_BITS-1:0]              est_h_q,
  output logic [ELEMENT_BITS-1:0]          est_y_i,
  output logic [ELEMENT_BITS-1:0]          est_y_q,
  output logic [15:0]                      est_sigma2,
  output logic [15:0]                      est_inv_sigma2,
  output logic [6:0]                       est_tag
);

  // At 7 and 8 lanes one cycle can end one estimate and start the next, so
  // the lanes split into two partial sums at the estimate boundary. At 6
  // lanes estimates always end with the cycle and the second sum is not built.
  localparam bit SPLIT = (PILOTS % LANES) != 0;
  localparam int ROWS = 2 * LANES + 2;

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

  // accumulator as sum and carry, [i or q]
  logic [1:0][SUM_BITS-1:0] accumulator_sum;
  logic [1:0][SUM_BITS-1:0] accumulator_carry;

  // mask the lanes into the current and the following estimate
  logic [SPLIT:0][1:0][ROWS-1:0][SUM_BITS-1:0] rows;

  for (genvar part = 0; part < 2; part++) begin : mask
    for (genvar j = 0; j < LANES; j++) begin : lane
      logic current;
      assign current = sum_current[j] | !SPLIT;
      assign rows[0][part][2*j] = product_sum[j][part] & {SUM_BITS{current}};
      assign rows[0][part][2*j+1] = product_carry[j][part] & {SUM_BITS{current}};

      if (SPLIT) begin : following
        assign rows[1][part][2*j] = product_sum[j][part] & {SUM_BITS{sum_following[j]}};
        assign rows[1][part][2*j+1] = product_carry[j][part] & {SUM_BITS{sum_following[j]}};
      end
    end

    assign rows[0][part][2*LANES] = accumulator_sum[part];
    assign rows[0][part][2*LANES+1] = accumulator_carry[part];

    if (SPLIT) begin : following
      assign rows[1][part][2*LANES] = '0;
      assign rows[1][part][2*LANES+1] = '0;
    end
  end

  // compress each sum to two rows
  logic [1:0][1:0][1:0][SUM_BITS-1:0] compressed;

  for (genvar estimate = 0; estimate < (SPLIT ? 2 : 1); estimate++) begin : tree
    for (genvar part = 0; part < 2; part++) begin : compress
      for (genvar l = 0; l <= LEVELS; l++) begin : level
        localparam int COUNT = rows_after(l);
        logic [COUNT-1:0][SUM_BITS-1:0] row;

        if (l == 0) begin : inputs
          assign row = rows[estimate][part];
        end else begin : adders
          localparam int ABOVE = rows_after(l - 1);
          localparam int GROUPS = ABOVE / 3;

          for (genvar g = 0; g < GROUPS; g++) begin : adder
            logic [SUM_BITS-1:0] a;
            logic [SUM_BITS-1:0] b;
            logic [SUM_BITS-1:0] c;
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

      assign compressed[estimate][part] = level[LEVELS].row;
    end
  end

  if (!SPLIT) begin : single
    assign compressed[1] = '0;
  end

  // Accumulate over the cycles of one estimate. The following sum is zero
  // unless an estimate ends inside the cycle and the minislot goes on. The
  // accumulator clears outside tap cycles, which only occur between
  // minislots, and within two cycles of reset because its controls are
  // reset and the gate is open.
  always_ff @(posedge clk) begin
    accumulator_sum <= ({compressed[0][1][0], compressed[0][0][0]} & {2*SUM_BITS{sum_keep}})
                     | {compressed[1][1][0], compressed[1][0][0]};
    accumulator_carry <= ({compressed[0][1][1], compressed[0][0][1]} & {2*SUM_BITS{sum_keep}})
                       | {compressed[1][1][1], compressed[1][0][1]};
  end

  // hold the completed estimate as sum and carry
  logic                     total_ready;
  logic [1:0][SUM_BITS-1:0] total_sum;
  logic [1:0][SUM_BITS-1:0] total_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_ready <= 1'b0;
    end else begin
      total_ready <= sum_close;
    end
  end

  always_ff @(posedge clk) begin
    total_sum <= {compressed[0][1][0], compressed[0][0][0]};
    total_carry <= {compressed[0][1][1], compressed[0][0][1]};
  end

  // Add sum and carry in carry-select blocks of 9 bits. Synthesis keeps this
  // shape, whereas it maps a plain 27-bit add to a ripple chain.
  localparam int BLOCK = 9;
  localparam int BLOCKS = (SUM_BITS + BLOCK - 1) / BLOCK;

  function automatic logic [SUM_BITS-1:0] carry_select_add(input logic [SUM_BITS-1:0] a,
                                                           input logic [SUM_BITS-1:0] b);
    logic [BLOCKS*BLOCK-1:0] x;
    logic [BLOCKS*BLOCK-1:0] y;
    logic [BLOCKS*BLOCK-1:0] result;
    logic [BLOCK:0]          without_carry;
    logic [BLOCK:0]          with_carry;
    logic                    carry;
    x = (BLOCKS*BLOCK)'(a);
    y = (BLOCKS*BLOCK)'(b);
    carry = 1'b0;
    for (int k = 0; k < BLOCKS; k++) begin
      without_carry = {1'b0, x[k*BLOCK +: BLOCK]} + {1'b0, y[k*BLOCK +: BLOCK]};
      with_carry = {1'b0, x[k*BLOCK +: BLOCK]} + {1'b0, y[k*BLOCK +: BLOCK]} + (BLOCK+1)'(1);
      result[k*BLOCK +: BLOCK] = carry ? with_carry[BLOCK-1:0] : without_carry[BLOCK-1:0];
      carry = carry ? with_carry[BLOCK] : without_carry[BLOCK];
    end
    return result[SUM_BITS-1:0];
  endfunction

  // register the estimate, valid for data positions only
  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= total_ready & ~side_element[24];
    end
  end

  always_ff @(posedge clk) begin
    est_h_i <= carry_select_add(total_sum[0], total_carry[0]);
    est_h_q <= carry_select_add(total_sum[1], total_carry[1]);
    est_y_i <= side_element[23:12];
    est_y_q <= side_element[11:0];
    est_sigma2 <= side_sigma2;
    est_inv_sigma2 <= side_inv_sigma2;
    est_tag <= {side_last_data, side_tag};
  end

endmodule
