// a >= b as a tree of carry steps, each kept as a module through synthesis
module iwe_offset_compare (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        at_least
);

  logic [31:0] level_generate [6];
  logic [31:0] level_propagate [6];

  // The lowest bit takes the carry-in of a + ~b + 1, so that equal offsets count as at least.
  assign level_generate[0] = {a[31:1] & ~b[31:1], a[0] | ~b[0]};
  assign level_propagate[0] = ~(a ^ b);

  for (genvar level = 0; level < 5; level++) begin : gen_level
    for (genvar pair = 0; pair < (16 >> level); pair++) begin : gen_pair
      iwe_carry_step u_step (
        .high_generate   (level_generate[level][2*pair+1]),
        .high_propagate  (level_propagate[level][2*pair+1]),
        .low_generate    (level_generate[level][2*pair]),
        .low_propagate   (level_propagate[level][2*pair]),
        .group_generate  (level_generate[level+1][pair]),
        .group_propagate (level_propagate[level+1][pair])
      );
    end
    assign level_generate[level+1][31:(16 >> level)] = '0;
    assign level_propagate[level+1][31:(16 >> level)] = '0;
  end

  assign at_least = level_generate[5][0];

endmodule
