  // Word offset as the mutant keeps it

  reg mutant_offset = 0;

  always @(posedge clock) begin
    if (!gold_group_finish) begin
      mutant_offset <= gold_tag_offset;
    end
  end

  // Match the original wherever the drive update reads it
  // The offset is read in three places: the first target word of a group
  // (target_returning with target_first), and head_slot and write_slot at
  // sums_valid. Elsewhere its value reaches nothing.
  always @* assert (!(gold_sums_valid || (gold_target_returning && gold_target_first))
                    || mutant_offset == gold_group_offset);
