  // False claim that the ingest never starts a write-back

  always @* assert (!gold_access_valid);
