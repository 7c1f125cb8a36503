# ----------------------------------------------------------------------------
# ties.mk
# Partition number pins tied at the routed top
# ----------------------------------------------------------------------------

.PHONY: part-id-ties part-id-ties-fail-test

TIES_BUILD := $(BUILD)/ties

# The partitions' constraints take ctl_part_id as a constant, which holds only where the
# top ties every instance's pins to the number that the RTL gives it
part-id-ties: $(VE_TARGET_NETLIST)
	$(PYTHON) scripts/part_id_ties.py --rtl rtl/vector_engine.sv --netlist $(VE_TARGET_NETLIST)

# A pin behind a buffer and a pin tied to the wrong value must each fail
part-id-ties-fail-test: FAIL_BUILD := $(TIES_BUILD)/fail_tests
part-id-ties-fail-test: $(VE_TARGET_NETLIST)
	@mkdir -p $(FAIL_BUILD)
	@net=$$(grep -A1 '\.ctl_part_id({' $(VE_TARGET_NETLIST) | sed -n '1s/.*({\([^,]*\),.*/\1/p'); \
	test -n "$$net" || { echo "part-id-ties-fail-test: no ctl_part_id net found"; exit 1; }; \
	sed -E "s/^( *)TIE(HI|LO)x1_ASAP7_75t_R (\S+) \(\.[HL]\($$net\)\);/\1BUFx2_ASAP7_75t_R \3 (.A(clk), .Y($$net));/" \
	  $(VE_TARGET_NETLIST) > $(FAIL_BUILD)/buffered.v; \
	! cmp -s $(VE_TARGET_NETLIST) $(FAIL_BUILD)/buffered.v || { echo "part-id-ties-fail-test: no tie cell replaced"; exit 1; }; \
	sed -E -e "s/^( *)TIELOx1_ASAP7_75t_R (\S+) \(\.L\($$net\)\);/\1TIEHIx1_ASAP7_75t_R \2 (.H($$net));/" -e t \
	  -e "s/^( *)TIEHIx1_ASAP7_75t_R (\S+) \(\.H\($$net\)\);/\1TIELOx1_ASAP7_75t_R \2 (.L($$net));/" \
	  $(VE_TARGET_NETLIST) > $(FAIL_BUILD)/flipped.v; \
	! cmp -s $(VE_TARGET_NETLIST) $(FAIL_BUILD)/flipped.v || { echo "part-id-ties-fail-test: no tie cell flipped"; exit 1; }
	$(call expect_failure,part_id_buffered,$(PYTHON) scripts/part_id_ties.py --rtl rtl/vector_engine.sv \
	  --netlist $(FAIL_BUILD)/buffered.v,driven by)
	$(call expect_failure,part_id_flipped,$(PYTHON) scripts/part_id_ties.py --rtl rtl/vector_engine.sv \
	  --netlist $(FAIL_BUILD)/flipped.v,the RTL gives)
	$(call expect_failure,part_id_missing,$(PYTHON) scripts/part_id_ties.py --rtl rtl/vector_engine.sv \
	  --netlist $(FAIL_BUILD)/missing.v,FAIL  input)
	@echo "part-id-ties-fail-test: every bad netlist failed"
