# ----------------------------------------------------------------------------
# equivalence.mk
# Routed netlists of both levels against their RTL
# ----------------------------------------------------------------------------

# Another build is proved by naming its netlist, file list and synthesis, for example
# EQUIV_TOP_NETLIST, EQUIV_TOP_SOURCES and EQUIV_TOP_SYNTH. The synthesis stages beside
# the synthesized netlist guide the search.
EQUIV_BUILD       ?= $(BUILD)/rtl_equivalence
EQUIV_TOP_NETLIST ?= $(VE_BUILD)/final/vector_engine.v
EQUIV_TOP_SOURCES ?= $(VE_FLOW)/sources.f
EQUIV_TOP_SYNTH   ?= $(VE_NETLIST)
EQUIV_LP_NETLIST  ?= $(LP_BUILD)/final/lane_pair.v
EQUIV_LP_SOURCES  ?= $(LP_FLOW)/sources.f
EQUIV_LP_SYNTH    ?= $(LP_NETLIST)

EQUIV_TOP := $(EQUIV_BUILD)/vector_engine
EQUIV_LP  := $(EQUIV_BUILD)/lane_pair

.PHONY: top-rtl-equivalence top-rtl-equivalence-fail-test \
        lane_pair-rtl-equivalence lane_pair-rtl-equivalence-fail-test

# Spare cell instances of a netlist
spare_cells = $$(grep -cE '^ *[A-Za-z0-9_]+ spare_[0-9]+_[0-9]+_[a-z0-9]+_[0-9]+ ' $(1) || true)

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# The partitions are black boxes on both sides, compared at their pins
$(EQUIV_TOP)/proof/passed: $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_SOURCES) $(EQUIV_TOP_SYNTH) $(RTL)
	$(call equivalence,vector_engine,$(EQUIV_TOP_SOURCES),$(EQUIV_TOP_NETLIST),$(dir $(EQUIV_TOP_SYNTH))stages,lane_pair,ring_clk,rst_n ring_rst_n)
	@echo "top-rtl-equivalence: $(call spare_cells,$(EQUIV_TOP_NETLIST)) spare cells proved with the netlist"

$(EQUIV_LP)/proof/passed: $(EQUIV_LP_NETLIST) $(EQUIV_LP_SOURCES) $(EQUIV_LP_SYNTH) $(RTL)
	$(call equivalence,lane_pair,$(EQUIV_LP_SOURCES),$(EQUIV_LP_NETLIST),$(dir $(EQUIV_LP_SYNTH))stages)
	@echo "lane_pair-rtl-equivalence: $(call spare_cells,$(EQUIV_LP_NETLIST)) spare cells proved with the netlist"

top-rtl-equivalence:       $(EQUIV_TOP)/proof/passed
lane_pair-rtl-equivalence: $(EQUIV_LP)/proof/passed

# ----------------------------------------------------------------------------
# Fail tests
# ----------------------------------------------------------------------------

# Registers of the BIST controller and, in the partition, clear_s1, which starts the
# accumulator clear some stages ahead of the bank write data. The first of each list whose
# output an inverter reads is taken, since the layout may buffer the others.
EQUIV_TOP_FAULT_REGISTER ?= u_bist.clear_q u_bist.bist_en_q u_bist.addr_q[0]
EQUIV_LP_FAULT_REGISTER  ?= clear_s1

# Copy of a netlist whose inverter on a register's output is a buffer: netlist, registers, copy
define buffered_inverter_copy
	@rm -rf $(dir $(3)) && mkdir -p $(dir $(3))
	@for register in $(2); do \
	  output=$$(grep -A8 -F " \\$$register\$$" $(1) | grep -m1 -o '\.QN([A-Za-z0-9_]*)' | sed 's/^\.QN(//; s/)$$//'); \
	  inverter=$$(test -n "$$output" && grep -m1 -E "^ *INVx[0-9]+_ASAP7_75t_[RLS]+ [A-Za-z0-9_]+ +\(\.A\($$output\)" $(1)); \
	  test -n "$$inverter" && break; \
	done; \
	test -n "$$inverter" || { echo "$@: no inverter reads any of the registers $(2)"; exit 1; }; \
	set -- $$inverter; \
	sed "s/^ *$$1 $$2 / BUFx2_ASAP7_75t_R $$2 /" $(1) > $(3); \
	test "$$(diff $(1) $(3) | grep -c '^>')" -eq 1 || { echo "$@: the copy differs in more than one gate"; exit 1; }; \
	echo "$@: inverter $$2 on register $$register made a buffer"
endef

# The proof of the copy must end in a difference, not in a refusal or no answer: its folder
define expect_difference
	@if $(MAKE) --no-print-directory $(1)/proof/passed > $(1)/make.log 2>&1; then \
	  echo "$@: the proof passed a faulty netlist"; exit 1; fi
	@$(call equivalence_differs,$(1)/proof/) || \
	  { tail -5 $(1)/make.log; echo "$@: the proof ended without a difference"; exit 1; }
	@echo "$@: failed as it should"
endef

top-rtl-equivalence-fail-test: $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_SOURCES) $(EQUIV_TOP_SYNTH) $(RTL)
	$(call buffered_inverter_copy,$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_FAULT_REGISTER),$(EQUIV_TOP)/fault/vector_engine.v)
	$(call expect_difference,$(EQUIV_TOP)/fault)

lane_pair-rtl-equivalence-fail-test: $(EQUIV_LP_NETLIST) $(EQUIV_LP_SOURCES) $(EQUIV_LP_SYNTH) $(RTL)
	$(call buffered_inverter_copy,$(EQUIV_LP_NETLIST),$(EQUIV_LP_FAULT_REGISTER),$(EQUIV_LP)/fault/lane_pair.v)
	$(call expect_difference,$(EQUIV_LP)/fault)

$(EQUIV_TOP)/fault/proof/passed:
	$(call equivalence,vector_engine,$(EQUIV_TOP_SOURCES),$(EQUIV_TOP)/fault/vector_engine.v,$(dir $(EQUIV_TOP_SYNTH))stages,lane_pair,ring_clk,rst_n ring_rst_n)

$(EQUIV_LP)/fault/proof/passed:
	$(call equivalence,lane_pair,$(EQUIV_LP_SOURCES),$(EQUIV_LP)/fault/lane_pair.v,$(dir $(EQUIV_LP_SYNTH))stages)
