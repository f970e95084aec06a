
  // The cycle 5 stage does meet a READ in cycle 3, so this claim must fail.
  always_ff @(posedge clock) if (reset_n) assert (!(stage5_valid && stage3_valid && stage3_read));

  logic proof_first = 1'b1;
  always_ff @(posedge clock) proof_first <= 1'b0;
  always_comb if (proof_first) assume (!reset_n);
