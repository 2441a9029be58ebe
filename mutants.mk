# Kanawha-LDC mutant proofs

MUTANT_PROOFS_BUILD ?= build/mutant_proofs
MUTANT_CASES := tests/cases/mutants
MUTANT_PROOF := python3 scripts/mutant_proof.py --timeout 1800

# Modules of the other clock domains and of the datapath that the proofs leave free
CORE_CUT := ldc_apb_regs,ldc_reset_sync,ldc_window_loader,ldc_lane

.PHONY: mutant-proofs mutant-proof-25 mutant-proof-28 test-mutant-proofs

# Prove each surviving mutant that no port can show equivalent, then fail once on each bad case
mutant-proofs: mutant-proof-25 mutant-proof-28 test-mutant-proofs

# Drive update takes the word offset one cycle late
mutant-proof-25:
	$(MUTANT_PROOF) --patch $(MUTANT_CASES)/m25_drive_update_offset.patch \
	  --module ldc_drive_update --instance u_drive_update \
	  --property $(MUTANT_CASES)/m25_drive_update_offset.sv --expose group_offset,target_returning,target_first \
	  --cut $(CORE_CUT),ldc_stats_ingest --out $(MUTANT_PROOFS_BUILD)/m25

# Ingest finishes a target write-back under a drive-update read
mutant-proof-28:
	$(MUTANT_PROOF) --patch $(MUTANT_CASES)/m28_ingest_read_priority.patch \
	  --module ldc_stats_ingest --instance u_stats_ingest --inner ldc_async_fifo \
	  --property $(MUTANT_CASES)/m28_ingest_read_priority.sv --expose access_valid,access_write,flush \
	  --cut $(CORE_CUT) --out $(MUTANT_PROOFS_BUILD)/m28

# Read priority inverted, and a false claim about the same module, which the proofs must refute
test-mutant-proofs:
	$(MUTANT_PROOF) --patch $(MUTANT_CASES)/bad_ingest_read_priority.patch --expect different \
	  --module ldc_stats_ingest --instance u_stats_ingest --inner ldc_async_fifo \
	  --cut $(CORE_CUT) --out $(MUTANT_PROOFS_BUILD)/bad_ingest
	$(MUTANT_PROOF) --patch $(MUTANT_CASES)/m28_ingest_read_priority.patch --expect different \
	  --module ldc_stats_ingest --instance u_stats_ingest --inner ldc_async_fifo \
	  --property $(MUTANT_CASES)/bad_ingest_never_writes.sv --expose access_valid \
	  --cut $(CORE_CUT) --out $(MUTANT_PROOFS_BUILD)/bad_ingest_claim
