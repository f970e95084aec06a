
  // The cycle 4 write-back never meets a READ in cycle 3, so its forwarding serves no READ.
  always_ff @(posedge clock) if (reset_n) assert (!(stage4_write_back && stage3_valid && stage3_read));

  logic proof_first = 1'b1;
  always_ff @(posedge clock) proof_first <= 1'b0;
  always_comb if (proof_first) assume (!reset_n);
