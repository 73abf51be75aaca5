// Reciprocal seed table

module jeq_seed_table (
  input  logic [5:0]  index,
  output logic [15:0] seed
);

  // Seed i is floor(2^23 / (129 + 2i)), the reciprocal at the middle of mantissa interval i
  function automatic logic [15:0] seed_value(input int i);
    return 16'((32'd1 << 23) / (32'd129 + 32'd2 * 32'(i)));
  endfunction

  // Select as a sum of products so that synthesis builds logic rather than a ROM
  always_comb begin
    seed = '0;
    for (int i = 0; i < 64; i++) begin
      seed = seed | ({16{index == 6'(i)}} & seed_value(i));
    end
  end

endmodule
