# hand-off views
# make handoff writes the views of one revision's routed database into HANDOFF_DIR, for example
# make handoff BUILD_DIR=build/camrose_jd_eco for the ECO revision. It builds nothing of the flow:
# final.odb, final.gds and the sign-off command's SPEF of that database must exist.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_LOG_DIR := $(HANDOFF_DIR)/logs

# The SPEF is the sign-off command's extraction (its parasitics check), one file a corner with
# via resistance and each corner's RC. The flow's own final_extracted.spef has one nominal corner
# and no via resistance, so it is not handed off. The default folder is the sign-off command's:
# build/signoff/camrose_jd for the base, and the ECO build folder's own signoff folder, where
# make signoff-eco writes it. A run with --out elsewhere needs HANDOFF_SPEF_DIR.
HANDOFF_SPEF_DIR ?= $(if $(wildcard $(BUILD_DIR)/signoff/parasitics),$(BUILD_DIR)/signoff/parasitics,$(dir $(BUILD_DIR))signoff/$(notdir $(BUILD_DIR))/parasitics)

# corners
TYP_LIBS ?= $(STDCELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_LIBS_slow_1p08V_125C = $(SLOW_LIBS)
HANDOFF_LIBS_typ_1p20V_25C = $(TYP_LIBS)
HANDOFF_LIBS_fast_1p32V_m40C = $(FAST_LIBS)
HANDOFF_MODES := func shift

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).pg.v \
  $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(c).lib $(HANDOFF_DIR)/$(TOP)_$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP).$(m).sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS
	@ls -l $(HANDOFF_VIEWS)

# source database
# The flow's targets are deliberately not prerequisites here: make would rebuild a stage whose
# scripts changed since the database was routed. The views are redone when the content of the
# database, the GDS, the SPEF or the hand-off scripts changes.
HANDOFF_INPUTS = $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds \
  $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(c).spef) \
  flow/common.tcl flow/handoff_views.tcl flow/handoff_model.tcl flow/handoff_sdc.tcl $(SDC_FILES)

$(HANDOFF_DIR)/inputs.sha: FORCE
	@mkdir -p $(HANDOFF_LOG_DIR)
	@for file in $(HANDOFF_INPUTS); do \
	  [ -f $$file ] || { echo "handoff: $$file is missing" >&2; exit 1; }; \
	done
	@{ sha256sum $(HANDOFF_INPUTS) | cut -d' ' -f1 ; \
	   echo '$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(c)))' ; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_DIR)/inputs.sha
	cp $(BUILD_DIR)/final.gds $@

# abstract and netlists
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).pg.v &: $(HANDOFF_DIR)/inputs.sha
	HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) flow/handoff_views.tcl > $(HANDOFF_LOG_DIR)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOG_DIR)/views.log; exit 1; }

# timing models, one corner a session
# With several corners loaded, the fast model gets the slow corner's clock-to-output, which hides
# hold misses at the chip level.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/inputs.sha
	HANDOFF_CORNER=$* HANDOFF_LIBS='$(HANDOFF_LIBS_$*)' HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$*.spef HANDOFF_OUT=$@ \
	  $(OPENROAD) flow/handoff_model.tcl > $(HANDOFF_LOG_DIR)/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOG_DIR)/model_$*.log; exit 1; }

$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DIR)/inputs.sha
	cp $(HANDOFF_SPEF_DIR)/$*.spef $@

# constraints, one mode a session, as the flow reads them with the tree built
$(HANDOFF_DIR)/$(TOP).%.sdc: $(HANDOFF_DIR)/inputs.sha
	HANDOFF_SDC=constraints/$(TOP).$*.sdc HANDOFF_SPEF_DIR=$(HANDOFF_SPEF_DIR) HANDOFF_OUT=$@ \
	  $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_LOG_DIR)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOG_DIR)/sdc_$*.log; exit 1; }

# The views are read back as a chip's flow reads them: the abstract and the models by OpenROAD, the
# netlist by Yosys against the kit's cell models.
.PHONY: handoff-readback
handoff-readback: $(HANDOFF_VIEWS)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' $(OPENROAD) flow/handoff_readback.tcl \
	  > $(HANDOFF_LOG_DIR)/readback.log 2>&1 || { tail -20 $(HANDOFF_LOG_DIR)/readback.log; exit 1; }
	grep -E '^(lef|liberty|PASS)' $(HANDOFF_LOG_DIR)/readback.log
	yosys -q -p 'read_liberty -lib $(SLOW_LIBS); read_verilog $(HANDOFF_DIR)/$(TOP).v; hierarchy -check -top $(TOP); tee -o $(HANDOFF_LOG_DIR)/readback_netlist.txt stat' \
	  > $(HANDOFF_LOG_DIR)/readback_yosys.log 2>&1 || { tail -20 $(HANDOFF_LOG_DIR)/readback_yosys.log; exit 1; }
	grep -E 'Number of cells|cells$$' $(HANDOFF_LOG_DIR)/readback_netlist.txt | head -2
