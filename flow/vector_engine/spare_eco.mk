# ----------------------------------------------------------------------------
# spare_eco.mk
# Metal-only change of the routed 1.2 top from spares
# ----------------------------------------------------------------------------

ECO_VE             := $(BUILD)/vector_engine_eco_dspsf
ECO_DSPSF_SUMS     := eco/dspsf/base.md5
ECO_DSPSF_STAGE    := $(VE_FLOW)/spare_eco.tcl
ECO_DSPSF_ENV      := $(VE_BACK_ENV) VE_BUILD=$(ECO_VE) ECO_BASE=$(VE_BUILD) ECO_BASE_SUMS=$(ECO_DSPSF_SUMS)
ECO_DSPSF_BASE     := $(VE_BUILD)/12_fill.odb $(VE_BUILD)/final/vector_engine.def $(VE_BUILD)/final/vector_engine.spef

.PHONY: eco-dspsf-layout eco-dspsf-final eco-dspsf-base-fail-test eco-dspsf-layers-fail-test \
        eco-dspsf-logic-fail-test

# ----------------------------------------------------------------------------
# Change on the routed top
# ----------------------------------------------------------------------------

# The stage opens the released database with its parasitics, and stops unless the released
# DEF and the DEF written again from the opened database match the recorded sum
$(ECO_VE)/12_fill.odb: $(ECO_DSPSF_STAGE) $(VE_CORNERS) $(ECO_DSPSF_SUMS) $(ECO_DSPSF_BASE)
	$(call layout_stage,$<,$(ECO_DSPSF_ENV))

$(ECO_VE)/reports/spare_pins.txt $(ECO_VE)/reports/spare_eco.rpt: $(ECO_VE)/12_fill.odb ;

eco-dspsf-layout: $(ECO_VE)/12_fill.odb

# ----------------------------------------------------------------------------
# Final views of the changed top
# ----------------------------------------------------------------------------

$(ECO_VE)/reports/final.rpt: $(VE_FLOW)/final.tcl $(VE_CORNERS) $(ECO_VE)/12_fill.odb
	$(call layout_stage,$<,$(VE_BACK_ENV) VE_BUILD=$(ECO_VE))

$(ECO_VE)/final/vector_engine.odb $(ECO_VE)/final/vector_engine.def $(ECO_VE)/final/vector_engine.v \
$(ECO_VE)/final/vector_engine.spef: $(ECO_VE)/reports/final.rpt ;

ECO_DSPSF_GDS := $(subst GDS_DEF=$(VE_BUILD)/,GDS_DEF=$(ECO_VE)/,$(VE_GDS))

$(ECO_VE)/final/vector_engine.gds: $(VE_FLOW)/gds_merge.py $(ECO_VE)/final/vector_engine.def \
                                   $(LP_VIEWS)/lane_pair.lef $(LP_BUILD)/stream/lane_pair.gds
	$(call content_step,$(ECO_DSPSF_GDS) GDS_OUT=$@ GDS_EMPTY="^fake" \
	  GDS_PARTITION_STREAM=$(LP_BUILD)/stream/lane_pair.gds klayout -zz -r $<)

$(ECO_VE)/final/vector_engine_top.gds: $(VE_FLOW)/gds_merge.py $(ECO_VE)/final/vector_engine.def $(LP_VIEWS)/lane_pair.lef
	$(call content_step,$(ECO_DSPSF_GDS) GDS_OUT=$@ GDS_EMPTY="^(fake|lane_pair)" klayout -zz -r $<)

# The grid and its bumps are those of the released top
$(ECO_VE)/power_sources_%.csv: $(VE_BUILD)/2_power_grid.odb
	mkdir -p $(dir $@)
	cp $(VE_BUILD)/power_sources_$*.csv $@

$(ECO_VE)/reports/ir_drop.rpt: $(VE_FLOW)/ir_drop.tcl $(VE_CORNERS) $(ECO_VE)/final/vector_engine.odb \
                               $(ECO_VE)/power_sources_VDD.csv $(ECO_VE)/power_sources_VSS.csv
	$(call layout_stage,$<,$(VE_BACK_ENV) VE_BUILD=$(ECO_VE) VE_REPORT=$@)

# The spare flops stay off scan, so the chains are those of the released top
$(ECO_VE)/5_scan_stitch.chains: $(VE_BUILD)/5_scan_stitch.chains
	mkdir -p $(dir $@)
	cp $< $@

eco-dspsf-final: $(ECO_VE)/reports/final.rpt $(ECO_VE)/final/vector_engine.gds $(ECO_VE)/final/vector_engine_top.gds \
                 $(ECO_VE)/reports/ir_drop.rpt $(ECO_VE)/5_scan_stitch.chains

# ----------------------------------------------------------------------------
# Bad-input tests of the stage's own checks
# ----------------------------------------------------------------------------

ECO_DSPSF_FAULT := $(ECO_VE)/fault

# Two bad bases must stop the stage before any change: a recorded sum that differs in its
# first digit (on the first line that is not a comment), and a database that is not the one
# whose DEF was recorded (the route before fill, beside the released DEF and parasitics)
eco-dspsf-base-fail-test: $(ECO_DSPSF_STAGE) $(ECO_DSPSF_SUMS) $(ECO_DSPSF_BASE) $(VE_BUILD)/11_eco.odb
	@rm -rf $(ECO_DSPSF_FAULT)/base && mkdir -p $(ECO_DSPSF_FAULT)/base/sums $(ECO_DSPSF_FAULT)/base/database/final
	@awk '!done && !/^#/ { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2); done = 1 } { print }' $(ECO_DSPSF_SUMS) \
	  > $(ECO_DSPSF_FAULT)/base/sums/base.md5
	@! cmp -s $(ECO_DSPSF_SUMS) $(ECO_DSPSF_FAULT)/base/sums/base.md5 || \
	  { echo "$@: the sums were not changed"; exit 1; }
	@ln -s $(abspath $(VE_BUILD)/11_eco.odb) $(ECO_DSPSF_FAULT)/base/database/12_fill.odb
	@ln -s $(abspath $(VE_BUILD)/final/vector_engine.def) $(abspath $(VE_BUILD)/final/vector_engine.spef) \
	  $(ECO_DSPSF_FAULT)/base/database/final/
	@for case in sums database; do \
	  if [ $$case = sums ]; then inputs="ECO_BASE_SUMS=$(ECO_DSPSF_FAULT)/base/sums/base.md5"; \
	  else inputs="ECO_BASE=$(ECO_DSPSF_FAULT)/base/database"; fi; \
	  log=$(ECO_DSPSF_FAULT)/base/$$case/stage.log; \
	  if env $(ECO_DSPSF_ENV) VE_BUILD=$(ECO_DSPSF_FAULT)/base/$$case $$inputs $(PNR) $(PNR_FLAGS) $< > $$log 2>&1; then \
	    echo "$@: the stage ran on a base with bad $$case"; exit 1; fi; \
	  grep -m1 'does not match' $$log || { echo "$@: bad $$case stopped the stage for another reason"; tail -5 $$log; exit 1; }; \
	done
	@echo "$@: failed as it should"

# With M2 taken off the layers that may change, the stage's layer check must fail
eco-dspsf-layers-fail-test: $(ECO_DSPSF_STAGE) $(ECO_DSPSF_SUMS) $(ECO_DSPSF_BASE)
	@rm -rf $(ECO_DSPSF_FAULT)/layers && mkdir -p $(ECO_DSPSF_FAULT)/layers
	@if $(ECO_DSPSF_ENV) VE_BUILD=$(ECO_DSPSF_FAULT)/layers ECO_LAYERS="M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6" \
	    $(PNR) $(PNR_FLAGS) $< > $(ECO_DSPSF_FAULT)/layers/stage.log 2>&1; then \
	  echo "$@: the stage passed a change on a held layer"; exit 1; fi
	@grep -m1 'held layers changed' $(ECO_DSPSF_FAULT)/layers/stage.log || \
	  { echo "$@: the stage failed for another reason"; tail -5 $(ECO_DSPSF_FAULT)/layers/stage.log; exit 1; }
	@echo "$@: failed as it should"

# An XOR in place of the XNOR that compares sf bit 1 must fail the check of the new logic
eco-dspsf-logic-fail-test: $(ECO_DSPSF_STAGE) $(ECO_DSPSF_SUMS) $(ECO_DSPSF_BASE)
	@rm -rf $(ECO_DSPSF_FAULT)/logic && mkdir -p $(ECO_DSPSF_FAULT)/logic
	@if $(ECO_DSPSF_ENV) VE_BUILD=$(ECO_DSPSF_FAULT)/logic ECO_SF1_COMPARE="XOR2x1_*" \
	    $(PNR) $(PNR_FLAGS) $< > $(ECO_DSPSF_FAULT)/logic/stage.log 2>&1; then \
	  echo "$@: the stage passed a wrong sf compare"; exit 1; fi
	@grep -m1 'does not give its function' $(ECO_DSPSF_FAULT)/logic/stage.log || \
	  { echo "$@: the stage failed for another reason"; tail -5 $(ECO_DSPSF_FAULT)/logic/stage.log; exit 1; }
	@echo "$@: failed as it should"
