# ----------------------------------------------------------------------------
# eco_xcheck.mk
# Four-state reset check of the DESPREAD stream ECO
# ----------------------------------------------------------------------------

ECO_VE ?= $(BUILD)/vector_engine_eco_dspsf

XCHECK_DSPSF           := $(BUILD)/xcheck_dspsf
XCHECK_DSPSF_TOP       ?= $(ECO_VE)/final/vector_engine.v
XCHECK_DSPSF_SPARES    ?= $(ECO_VE)/reports/spare_pins.txt
XCHECK_DSPSF_PARTITION ?= $(LP_BUILD)/final/lane_pair.v
XCHECK_DSPSF_SCRIPT    := tests/xcheck/spare_xcheck.py
XCHECK_DSPSF_BENCH     := $(XCHECK_DSPSF_SCRIPT) tests/scan/scan_sequence.py tb/reset_xcheck_tb.sv \
                          tb/reset_xcheck_tb.f tb/models/fakeregfile_64x64.sv tb/models/fakeram7_256x32.sv

# Registers of the change, and whether the core reset defines them. A used spare flop is
# matched to its register by the register's name in its function words in the spare list.
XCHECK_DSPSF_REGISTERS := u_sequencer.open_valid_q:reset u_sequencer.open_sf_q[0]:none \
                          u_sequencer.open_sf_q[1]:none
XCHECK_DSPSF_RESET     := u_core_reset_sync.sync_q

xcheck_dspsf_registers = $(foreach register,$(XCHECK_DSPSF_REGISTERS),--register '$(register)')

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

$(XCHECK_DSPSF)/rtl/passed: eco/dspsf/rtl.patch $(RTL) $(XCHECK_DSPSF_BENCH)
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	@cp -r rtl $(dir $@)rtl && patch -s -d $(dir $@) -p1 < eco/dspsf/rtl.patch
	python3 $(XCHECK_DSPSF_SCRIPT) rtl --rtl $(dir $@)rtl --out $(dir $@) $(xcheck_dspsf_registers)
	$(call reset_xcheck,$(dir $@)files.f)

.PHONY: eco-dspsf-reset-xcheck-rtl
eco-dspsf-reset-xcheck-rtl: $(XCHECK_DSPSF)/rtl/passed

# ----------------------------------------------------------------------------
# Routed top with the partition's routed netlist
# ----------------------------------------------------------------------------

# Probes and file list: top netlist, folder
xcheck_dspsf_files = python3 $(XCHECK_DSPSF_SCRIPT) netlist --netlist $(1) \
  --partition-netlist $(XCHECK_DSPSF_PARTITION) --spares $(XCHECK_DSPSF_SPARES) --out $(2) $(xcheck_dspsf_registers)

$(XCHECK_DSPSF)/netlist/passed: $(XCHECK_DSPSF_TOP) $(XCHECK_DSPSF_SPARES) $(XCHECK_DSPSF_PARTITION) \
                                $(XCHECK_DSPSF_BENCH)
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(call xcheck_dspsf_files,$(XCHECK_DSPSF_TOP),$(dir $@))
	$(call reset_xcheck_gates,$(dir $@)files.f,$(dir $@)reset_xcheck.log) || \
	  { tail -20 $(dir $@)reset_xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' $(dir $@)reset_xcheck.log || { tail -20 $(dir $@)reset_xcheck.log; exit 1; }
	@grep '^XCHECK' $(dir $@)reset_xcheck.log
	@touch $@

.PHONY: eco-dspsf-reset-xcheck
eco-dspsf-reset-xcheck: $(XCHECK_DSPSF)/netlist/passed

# ----------------------------------------------------------------------------
# Bad input: the open flag without its reset gating
# ----------------------------------------------------------------------------

# The copy ties the reset input of the gate in front of each listed flop with reset to the
# level at which that input no longer decides the gate's output. The check must then
# reach its verdict and fail.
XCHECK_DSPSF_FAULT := $(XCHECK_DSPSF)/fault

.PHONY: eco-dspsf-reset-xcheck-fail-test
eco-dspsf-reset-xcheck-fail-test: $(XCHECK_DSPSF_TOP) $(XCHECK_DSPSF_SPARES) $(XCHECK_DSPSF_PARTITION) \
                                  $(XCHECK_DSPSF_BENCH)
	@rm -rf $(XCHECK_DSPSF_FAULT) && mkdir -p $(XCHECK_DSPSF_FAULT)
	python3 $(XCHECK_DSPSF_SCRIPT) fault --netlist $(XCHECK_DSPSF_TOP) --spares $(XCHECK_DSPSF_SPARES) \
	  --reset-source $(XCHECK_DSPSF_RESET) --out $(XCHECK_DSPSF_FAULT)/vector_engine.v $(xcheck_dspsf_registers)
	$(call xcheck_dspsf_files,$(XCHECK_DSPSF_FAULT)/vector_engine.v,$(XCHECK_DSPSF_FAULT)/check)
	@log=$(XCHECK_DSPSF_FAULT)/check/reset_xcheck.log; \
	if $(call reset_xcheck_gates,$(XCHECK_DSPSF_FAULT)/check/files.f,$$log) && grep -q '^XCHECK PASS' $$log; then \
	  echo "eco-dspsf-reset-xcheck-fail-test: the check passed without the reset gating"; exit 1; \
	elif ! grep -q '^XCHECK FAIL' $$log; then \
	  tail -20 $$log; echo "eco-dspsf-reset-xcheck-fail-test: the check did not reach its verdict"; exit 1; \
	else \
	  grep '^XCHECK' $$log | sed -E 's/ at [0-9]+$$//' | awk '!seen[$$0]++'; \
	  echo "eco-dspsf-reset-xcheck-fail-test: failed as it should"; \
	fi
