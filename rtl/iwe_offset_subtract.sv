// a - b with the carries of a + ~b + 1 formed by a Sklansky prefix of carry steps
module iwe_offset_subtract (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] difference
);

  logic [31:0] bit_propagate;
  logic [31:0] level_generate [6];
  logic [31:0] level_propagate [6];

  assign bit_propagate = ~(a ^ b);
  assign level_generate[0] = {a[31:1] & ~b[31:1], a[0] | ~b[0]};
  assign level_propagate[0] = bit_propagate;

  // At each level, every bit in the upper half of a block joins the group that ends at the
  // lower half's top bit.
  for (genvar level = 0; level < 5; level++) begin : gen_level
    for (genvar position = 0; position < 32; position++) begin : gen_position
      if (((position >> level) & 1) == 1) begin : gen_step
        localparam int LOW = ((position >> level) << level) - 1;
        iwe_carry_step u_step (
          .high_generate   (level_generate[level][position]),
          .high_propagate  (level_propagate[level][position]),
          .low_generate    (level_generate[level][LOW]),
          .low_propagate   (level_propagate[level][LOW]),
          .group_generate  (level_generate[level+1][position]),
          .group_propagate (level_propagate[level+1][position])
        );
      end else begin : gen_pass
        assign level_generate[level+1][position] = level_generate[level][position];
        assign level_propagate[level+1][position] = level_propagate[level][position];
      end
    end
  end

  assign difference = bit_propagate ^ {level_generate[5][30:0], 1'b1};

endmodule
