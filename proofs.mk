# ----------------------------------------------------------------------------
# proofs.mk
# Property proofs of the RTL
# ----------------------------------------------------------------------------

PROOF_BUILD ?= $(BUILD)/proofs
PROOF       ?= sby

.PHONY: proof-soft-buffer proof-soft-buffer-fail-test

# ----------------------------------------------------------------------------
# Soft buffer read position
# ----------------------------------------------------------------------------

SOFT_BUFFER_PROOF := tests/proofs/soft_buffer.sby tests/proofs/soft_buffer_proof.sv \
                     rtl/vit_soft_buffer.sv rtl/vit_trellis_ctrl.sv

# Unbounded proof that read_byte never reaches 15 while a rate 1/2 block holds the buffer
proof-soft-buffer: $(SOFT_BUFFER_PROOF)
	@mkdir -p $(PROOF_BUILD)
	$(PROOF) -f -d $(PROOF_BUILD)/soft_buffer_rate_half $< rate_half > $(PROOF_BUILD)/soft_buffer_rate_half.log 2>&1 || \
	  { tail -20 $(PROOF_BUILD)/soft_buffer_rate_half.log; exit 1; }
	@grep -q 'DONE (PASS' $(PROOF_BUILD)/soft_buffer_rate_half.log || \
	  { tail -20 $(PROOF_BUILD)/soft_buffer_rate_half.log; exit 1; }
	@grep -E 'summary: engine_0|DONE' $(PROOF_BUILD)/soft_buffer_rate_half.log

# The same proof at rate 1/3 must fail, with a trace in which read_byte reaches 15
proof-soft-buffer-fail-test: $(SOFT_BUFFER_PROOF)
	@mkdir -p $(PROOF_BUILD)
	@if $(PROOF) -f -d $(PROOF_BUILD)/soft_buffer_rate_third $< rate_third > $(PROOF_BUILD)/soft_buffer_rate_third.log 2>&1; then \
	  echo "proof-soft-buffer-fail-test: the proof passed at rate 1/3"; exit 1; fi
	@grep -q 'DONE (FAIL' $(PROOF_BUILD)/soft_buffer_rate_third.log || \
	  { tail -20 $(PROOF_BUILD)/soft_buffer_rate_third.log; echo "proof-soft-buffer-fail-test: no failed assertion"; exit 1; }
	@awk '$$1 == "$$var" && $$5 == "read_byte" { id = $$4 } $$1 == "b1111" && $$2 == id { found = 1 } END { exit !found }' \
	  $(PROOF_BUILD)/soft_buffer_rate_third/engine_0/trace.vcd || \
	  { echo "proof-soft-buffer-fail-test: the trace never shows read_byte at 15"; exit 1; }
	@grep -E 'failed assertion|DONE' $(PROOF_BUILD)/soft_buffer_rate_third.log
	@echo "proof-soft-buffer-fail-test: failed as it should"
