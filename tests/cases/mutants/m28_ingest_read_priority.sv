  // Write step as the mutant computes it

  wire mutant_write_next = gold_access_valid && !gold_access_write;
  wire original_write_next = gold_access_valid && !gold_access_write && !gold_target_read_enable;

  // Match the original in every cycle that the flush does not override
  always @* assert (gold_flush || mutant_write_next == original_write_next);
