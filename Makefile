TOP := mbrec
BUILD := build/mbrec
THREADS := 8

include tools/tools.mk
include tools/sim.mk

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
export STDCELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
# The macros' Liberty gives A_DOUT a capacitance limit of 6.4e-14 in picofarads, which repair can never
# meet and so leaves unguarded. The flow reads copies with 0.064 pF, the 64 fF that sign-off holds it to.
MACRO_LIB_DIR := $(BUILD)/lib
export MACRO_LIBS := $(foreach macro,$(MACROS),$(MACRO_LIB_DIR)/$(macro)_slow_1p08V_125C.lib)
export MACRO_LIBS_FAST := $(foreach macro,$(MACROS),$(MACRO_LIB_DIR)/$(macro)_fast_1p32V_m55C.lib)
export SDC := constraints/mbrec.sdc
export MODE := func
export SYNTH_DIR := $(BUILD)/synth
export NETLIST := $(SYNTH_DIR)/$(TOP).v
export SYNTH_SUMMARY := $(SYNTH_DIR)/summary.rpt
export REPORT_DIR := $(BUILD)/reports

SUMS := $(BUILD)/sums
LOGS := $(BUILD)/logs
FLOW_COMMON := flow/load.tcl flow/settings.tcl $(SDC) $(OPTIMIZATION_HOOK)

.DELETE_ON_ERROR:
.PHONY: all ci ci-function ci-flow ci-equiv ci-early synth floorplan place cts global-route route final clocks congestion \
	check-floorplan check-tree check-final def picture early outline clean-flow FORCE
all: place

# CONTENT STAMPS
# A stamp lists the checksums of its inputs and is rewritten only when one of them changes, so a stage
# runs again only when its inputs really changed and not when a file was merely touched. The views and
# settings named on the command line count as inputs too.
stamp_words = $(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS) $(STDCELL_LIB) $(MACRO_LIBS) $(STDCELL_LIB_FAST) \
	$(MACRO_LIBS_FAST) $(THREADS) $(MODE)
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

# MACRO VIEWS
$(MACRO_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	@sed -E 's/max_capacitance *: *"6\.4e-14"/max_capacitance : 0.064/' $< > $@

# SYNTHESIS
$(SUMS)/synth.in: stamp_words += $(RTL_FILES) $(PARAMETERS) $(SYNTH_RUN)
$(SUMS)/synth.in: $(RTL_FILES) tools/synth.tcl $(SDC) $(MACRO_LIBS) $(MACRO_LIBS_FAST) FORCE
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

# CLOCK TREE TO ROUTING
$(eval $(call stage,9_cts,cts,8_detail_place,$(CLOCK_TREE_HOOK) flow/summary.tcl))
$(eval $(call stage,10_global_route,global_route,9_cts,flow/summary.tcl))

$(eval $(call stage,11_detail_route,detail_route,10_global_route))
$(eval $(call stage,12_antenna,antenna,11_detail_route))
$(eval $(call stage,13_fill,fill,12_antenna))
# The last violations are repaired as an ECO on the routed, filled database.
$(eval $(call stage,14_eco,eco,13_fill,flow/summary.tcl))

cts: $(SUMS)/9_cts.out
global-route: $(SUMS)/10_global_route.out
route: $(SUMS)/14_eco.out

# FINAL VIEWS
# The GDS is merged from the final DEF and the kit's cell layouts by KLayout.
FINAL_DEF := $(BUILD)/$(TOP)_final.def
FINAL_GDS := $(BUILD)/$(TOP).gds
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
# Bit-cell frame cells that the SRAM layouts leave empty
EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FINAL_DEF): $(SUMS)/14_eco.out flow/export_def.tcl
	@STAGE_IN=$(BUILD)/14_eco.odb DEF_OUT=$@ $(PNR_RUN) flow/export_def.tcl > $(LOGS)/export_def_final.log 2>&1

# Arguments: DEF, GDS, log.
define merge_gds
	@klayout -zz -rd design=$(TOP) -rd def_file=$(1) -rd gds_file=$(2) -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" \
		-rd cell_gds="$(CELL_GDS)" -rd allow_empty='$(EMPTY_CELLS)' -r scripts/merge_gds.py > $(3) 2>&1 \
		|| { tail $(3); exit 1; }
	@tail -1 $(3)
endef

$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	@echo "== GDS merge"
	$(call merge_gds,$<,$@,$(LOGS)/merge_gds.log)

final: $(FINAL_GDS)

# MEASUREMENTS
# Insertion delay, skew and the macros' early clock, on the tree as built and on the final routes.
$(REPORT_DIR)/clock_cts.rpt: $(SUMS)/9_cts.out scripts/clock_report.tcl
	@STAGE_IN=$(BUILD)/9_cts.odb PARASITICS=-placement CLOCK_REPORT=$@ $(PNR_RUN) scripts/clock_report.tcl \
		> $(LOGS)/clock_cts.log 2>&1 || { tail $(LOGS)/clock_cts.log; exit 1; }
$(REPORT_DIR)/clock_final.rpt: $(SUMS)/14_eco.out scripts/clock_report.tcl
	@STAGE_IN=$(BUILD)/14_eco.odb PARASITICS=extracted CLOCK_REPORT=$@ $(PNR_RUN) scripts/clock_report.tcl \
		> $(LOGS)/clock_final.log 2>&1 || { tail $(LOGS)/clock_final.log; exit 1; }
clocks: $(REPORT_DIR)/clock_cts.rpt
	@cat $(REPORT_DIR)/clock_cts.rpt
	@if [ -f $(BUILD)/14_eco.odb ]; then $(MAKE) --no-print-directory $(REPORT_DIR)/clock_final.rpt; \
		cat $(REPORT_DIR)/clock_final.rpt; fi

# Channel cross-sections, macro pin edges and an overflow map, from the global routes
congestion: $(SUMS)/10_global_route.out scripts/congestion_map.tcl
	@STAGE_IN=$(BUILD)/10_global_route.odb $(PNR_RUN) scripts/congestion_map.tcl > $(LOGS)/congestion.log 2>&1 \
		|| { tail $(LOGS)/congestion.log; exit 1; }
	@cat $(REPORT_DIR)/congestion_map.rpt

# CHECKS
# ci-flow stops after global placement. The floorplan check also fails on unconstrained endpoints and
# unconnected supply pins, while the stages themselves stop on unmatched constraints and illegal macros.
define check_floorplan
	@echo "== floorplan check on $(1)"
	@STAGE_IN=$(1) CHECK_STAGE=$(2) $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_$(2).log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|CHECK)' $(LOGS)/check_$(2).log; exit $$status
endef

GLOBAL_DEF := $(BUILD)/$(TOP)_global.def
$(GLOBAL_DEF): $(SUMS)/6_global_place.out flow/export_def.tcl
	@STAGE_IN=$(BUILD)/6_global_place.odb DEF_OUT=$@ $(PNR_RUN) flow/export_def.tcl > $(LOGS)/export_def_global.log 2>&1

# The floorplan check reads the legalized placement. Before legalization cells outside a fence still
# overlap it, so its density there is not what the fence keeps.
ci-flow: $(SUMS)/8_detail_place.out $(GLOBAL_DEF)
	$(call check_floorplan,$(BUILD)/8_detail_place.odb,detail)

check-floorplan: $(SUMS)/8_detail_place.out
	$(call check_floorplan,$(BUILD)/8_detail_place.odb,detail)

# From the clock tree on, the check also counts the free pins that the ECO's flops can take near the
# threshold fence. The final layout's check is one of the own checks.
check-tree: $(SUMS)/9_cts.out
	$(call check_floorplan,$(BUILD)/9_cts.odb,tree)

check-final: $(SUMS)/14_eco.out
	$(call check_floorplan,$(BUILD)/14_eco.odb,final)

# The testbench, coverage and mutants on the RTL. The list may be narrowed while the bench grows.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
ci-function:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out build/signoff/ci-function

# The netlist of global placement, scan flops swapped in, against the RTL. Everything is written afresh,
# so a pass always belongs to the current RTL and layout.
EQUIV_DIR := $(BUILD)/equiv
ci-equiv: $(SUMS)/6_global_place.out
	@echo "== equivalence of global placement with the RTL"
	@$(MAKE) --no-print-directory equiv-run EQUIV_START=$(BUILD)/6_global_place.odb

# The proof itself, of the netlist of EQUIV_START against the RTL, with the synthesis stages as hints. It
# has no prerequisites, so that a caller can give it other sources and folders.
.PHONY: equiv-run
equiv-run:
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in $(LOGS)
	@STAGE_IN=$(EQUIV_START) NETLIST_OUT=$(EQUIV_DIR)/in/netlist.v $(PNR_RUN) \
		scripts/equiv_netlist.tcl > $(LOGS)/equiv_netlist.log 2>&1 || { tail $(LOGS)/equiv_netlist.log; exit 1; }
	@$(EQUIV_REF_RUN) > $(LOGS)/equiv_reference.log 2>&1 || { tail $(LOGS)/equiv_reference.log; exit 1; }
	@$(EQUIV_HINTS)
	@$(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	@start=$$(date +%s); \
	( $(EQUIV_RUN) ) > $(LOGS)/equiv.log 2>&1; status=$$?; \
	grep -i verdict $(LOGS)/equiv.log | tail -1; \
	echo "   equivalence: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# Constraints in every mode and corner, on the DEF that ci-flow placed
ci-early: $(GLOBAL_DEF)
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $< --out build/signoff/early

# Every part runs, and ci fails if any of them fails.
CI_PARTS := ci-function ci-flow ci-equiv ci-early
ci:
	@passed=0; failed=0; failures=""; \
	for part in $(CI_PARTS); do \
		if $(MAKE) --no-print-directory $$part; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$part"; fi; \
	done; \
	if [ -n "$$failures" ]; then echo "ci failed in:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# VIEWS
$(BUILD)/$(TOP)_placed.def: $(SUMS)/8_detail_place.out
	@STAGE_IN=$(BUILD)/8_detail_place.odb DEF_OUT=$@ $(PNR_RUN) flow/export_def.tcl > $(LOGS)/export_def.log 2>&1
def: $(BUILD)/$(TOP)_placed.def

# Pictures of the routed layout for the README and the floorplan note, drawn at two widths from one
# reading of the DEF, and a larger one of the placement
ROUTED_PICTURES := doc/images/$(TOP)_routed.png doc/images/$(TOP)_routed_large.png
$(ROUTED_PICTURES) &: $(FINAL_DEF) scripts/picture.tcl
	@DEF=$< PICTURES="$(word 1,$(ROUTED_PICTURES)) 800 $(word 2,$(ROUTED_PICTURES)) 2000" \
		$(PICTURE_RUN) scripts/picture.tcl > $(LOGS)/picture_routed.log 2>&1 \
		|| { tail $(LOGS)/picture_routed.log; exit 1; }
	@echo "pictures: $(ROUTED_PICTURES)"

$(BUILD)/$(TOP)_placed.png: $(BUILD)/$(TOP)_placed.def scripts/picture.tcl
	@DEF=$< PICTURES="$@ 2000" $(PICTURE_RUN) scripts/picture.tcl > $(LOGS)/picture_placed.log 2>&1 \
		|| { tail $(LOGS)/picture_placed.log; exit 1; }
	@echo "picture: $@"

picture: $(ROUTED_PICTURES) $(BUILD)/$(TOP)_placed.png

early: $(BUILD)/$(TOP)_placed.def
	signoff run signoff/$(TOP).toml --early $<

# The outline is frozen at RTL freeze by committing the sides that the floorplan computed.
outline: $(SUMS)/1_floorplan.out
	cp $(REPORT_DIR)/outline.tcl flow/outline.tcl

clean-flow:
	rm -rf $(BUILD)
include tests/tests.mk
include flow/views.mk
include eco/eco.mk
