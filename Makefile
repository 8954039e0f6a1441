TOP := mbrec
BUILD := build/mbrec
THREADS := 4

include tools/tools.mk

# SOURCES
# The file list of design.json wins; without it the package comes first and the rest follow by name.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := rtl/mbrec_pkg.sv $(filter-out rtl/mbrec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
PARAMETERS :=

# KIT
# The views of the installed IHP platform, which sign-off reads too.
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export TOP THREADS RTL_FILES PARAMETERS
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export STDCELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export SDC := constraints/mbrec.sdc
export MODE := func
export SYNTH_DIR := $(BUILD)/synth
export NETLIST := $(SYNTH_DIR)/$(TOP).v
export SYNTH_SUMMARY := $(SYNTH_DIR)/summary.rpt
export REPORT_DIR := $(BUILD)/reports

SUMS := $(BUILD)/sums
LOGS := $(BUILD)/logs
FLOW_COMMON := flow/load.tcl flow/settings.tcl $(SDC)

.DELETE_ON_ERROR:
.PHONY: all ci synth floorplan place ci-flow check-floorplan def picture early outline clean-flow FORCE
all: place

# CONTENT STAMPS
# A stamp lists the checksums of its inputs and is rewritten only when one of them changes, so a stage
# runs again only when its inputs really changed and not when a file was merely touched. The views and
# settings named on the command line count as inputs too.
stamp_words = $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) $(STDCELL_LIB) $(MACRO_LIBS) $(THREADS) $(MODE)
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@echo '$(stamp_words)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage: name, script in flow/, stage before it. Each leaves its own database.
define run_stage
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	STAGE_IN=$(2) STAGE_OUT=$(3) $(PNR_RUN) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
		|| { tail -40 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
	echo "   $(1): $$(( $$(date +%s) - start )) s"
endef

define stage
$(SUMS)/$(1).in: $(SUMS)/$(3).out flow/$(2).tcl $(FLOW_COMMON) $(4) FORCE
	$$(stamp)
$(BUILD)/$(1).odb: $(SUMS)/$(1).in
	$$(call run_stage,$(2),$(BUILD)/$(3).odb,$$@)
$(SUMS)/$(1).out: $(BUILD)/$(1).odb FORCE
	$$(stamp)
endef

# SYNTHESIS
$(SUMS)/synth.in: stamp_words += $(RTL_FILES) $(PARAMETERS) $(SYNTH_RUN)
$(SUMS)/synth.in: $(RTL_FILES) tools/synth.tcl $(SDC) FORCE
	$(stamp)

$(NETLIST) $(SYNTH_SUMMARY) &: $(SUMS)/synth.in
	@mkdir -p $(LOGS)
	@echo "== synthesis"
	@{ $(TOOL_VERSIONS); } > $(LOGS)/versions.log 2>&1
	@start=$$(date +%s); \
	$(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }; \
	echo "   synthesis: $$(( $$(date +%s) - start )) s"
	@cat $(SYNTH_SUMMARY)

$(SUMS)/synth.out: stamp_words =
$(SUMS)/synth.out: $(NETLIST) $(SYNTH_SUMMARY) FORCE
	$(stamp)

synth: $(SUMS)/synth.out

# FLOORPLAN TO PLACEMENT
# The scan flops go in after the pins and ahead of the grid, so the grid's global connections reach them.
$(SUMS)/1_floorplan.in: $(SUMS)/synth.out flow/floorplan.tcl $(FLOW_COMMON) $(wildcard flow/outline.tcl) FORCE
	$(stamp)
$(BUILD)/1_floorplan.odb: $(SUMS)/1_floorplan.in
	$(call run_stage,floorplan,,$@)
$(SUMS)/1_floorplan.out: $(BUILD)/1_floorplan.odb FORCE
	$(stamp)

$(eval $(call stage,2_macros,macros,1_floorplan))
$(eval $(call stage,3_pins,pins,2_macros,flow/pin_order.txt))
$(eval $(call stage,4_scan,scan_swap,3_pins))
$(eval $(call stage,5_grid,grid,4_scan))
$(eval $(call stage,6_global_place,global_place,5_grid))
$(eval $(call stage,7_scan_stitch,scan_stitch,6_global_place))
$(eval $(call stage,8_detail_place,detail_place,7_scan_stitch))

floorplan: $(SUMS)/5_grid.out
place: $(SUMS)/8_detail_place.out

# CHECKS
# ci-flow stops after global placement. The floorplan check also fails on unconstrained endpoints and
# unconnected supply pins, while the stages themselves stop on unmatched constraints and illegal macros.
define check_floorplan
	@echo "== floorplan check on $(1)"
	@STAGE_IN=$(1) CHECK_STAGE=$(2) $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_$(2).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|CHECK)' $(LOGS)/check_$(2).log; exit $$status
endef

ci: ci-flow

ci-flow: $(SUMS)/6_global_place.out
	$(call check_floorplan,$(BUILD)/6_global_place.odb,global)
	@STAGE_IN=$(BUILD)/6_global_place.odb DEF_OUT=$(BUILD)/$(TOP)_global.def $(PNR_RUN) flow/export_def.tcl \
		> $(LOGS)/export_def_global.log 2>&1

check-floorplan: $(SUMS)/8_detail_place.out
	$(call check_floorplan,$(BUILD)/8_detail_place.odb,detail)

# VIEWS
$(BUILD)/$(TOP)_placed.def: $(SUMS)/8_detail_place.out
	@STAGE_IN=$(BUILD)/8_detail_place.odb DEF_OUT=$@ $(PNR_RUN) flow/export_def.tcl > $(LOGS)/export_def.log 2>&1
def: $(BUILD)/$(TOP)_placed.def

$(BUILD)/$(TOP)_placed.png: $(BUILD)/$(TOP)_placed.def scripts/picture.tcl
	@DEF=$< PICTURE=$@ $(PICTURE_RUN) scripts/picture.tcl > $(LOGS)/picture.log 2>&1
	@echo "picture: $@"
picture: $(BUILD)/$(TOP)_placed.png

early: $(BUILD)/$(TOP)_placed.def
	signoff run signoff/$(TOP).toml --early $<

# The outline is frozen at RTL freeze by committing the sides that the floorplan computed.
outline: $(SUMS)/1_floorplan.out
	cp $(REPORT_DIR)/outline.tcl flow/outline.tcl

clean-flow:
	rm -rf $(BUILD)
