# ECO REVISION
# The frozen RTL and bench stay as they are. The ECO's changes to them are patches, applied here to a copy
# with a design file of its own, and the ECO itself is a script on the base revision's routed database.
.PHONY: eco-src eco-synth eco
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SUMS := $(ECO_BUILD)/sums
ECO_LOGS := $(ECO_BUILD)/logs
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(ECO_SRC)/design.json $(ECO_RTL_FILES) &: $(ECO_PATCHES) design.json $(RTL_FILES) $(BENCH_FILES)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb design.json $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	@python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[1])); \
		design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
		design["bench"]["files"] = [sys.argv[2] + "/" + name for name in design["bench"]["files"]]; \
		design["model"] = sys.argv[2] + "/" + design["model"]; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC)
	@echo "eco sources: $(ECO_SRC)"

eco-src: $(ECO_SRC)/design.json

# SYNTHESIS OF THE CHANGED RTL
# The same script and settings as the base revision. Its netlist is the reference of the ECO's equivalence
# checks, and the source of the logic that the ECO copies into the layout.
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SUMS)/synth.in: stamp_words += $(PARAMETERS) $(SYNTH_RUN)
$(ECO_SUMS)/synth.in: $(ECO_RTL_FILES) tools/synth.tcl $(SDC) $(MACRO_LIBS) $(MACRO_LIBS_FAST) FORCE
	$(stamp)

$(ECO_NETLIST) &: $(ECO_SUMS)/synth.in
	@mkdir -p $(ECO_LOGS)
	@echo "== synthesis of the ECO revision"
	@start=$$(date +%s); \
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) NETLIST=$@ SYNTH_SUMMARY=$(ECO_SYNTH_DIR)/summary.rpt \
		$(SYNTH_RUN) > $(ECO_LOGS)/synth.log 2>&1 || { tail -40 $(ECO_LOGS)/synth.log; exit 1; }; \
	echo "   synthesis: $$(( $$(date +%s) - start )) s"
	@cat $(ECO_SYNTH_DIR)/summary.rpt

eco-synth: $(ECO_NETLIST)

# THE PATCH
# The base revision's routed database is the start. Its netlist and the changed RTL's are compared
# function by function, and only the logic that the layout lacks is added.
ECO_START := $(BUILD)/14_eco.odb
ECO_REGISTERS = $(shell echo 'source flow/eco_settings.tcl; puts $$::eco_changed_registers' | tclsh)

$(ECO_BUILD)/base_layout.v: $(SUMS)/14_eco.out scripts/write_netlist.tcl
	@mkdir -p $(ECO_LOGS)
	@STAGE_IN=$(ECO_START) NETLIST_OUT=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(ECO_LOGS)/base_layout.log 2>&1 \
		|| { tail $(ECO_LOGS)/base_layout.log; exit 1; }

$(ECO_BUILD)/cones.tcl: $(ECO_NETLIST) $(ECO_BUILD)/base_layout.v scripts/eco_cones.py flow/eco_settings.tcl
	@echo "== ECO logic"
	@python3 scripts/eco_cones.py --netlist $(ECO_NETLIST) --layout $(ECO_BUILD)/base_layout.v \
		--liberty $(STDCELL_LIB) $(MACRO_LIBS) --registers $(ECO_REGISTERS) --out $@

$(ECO_SUMS)/15_patch.in: $(SUMS)/14_eco.out $(ECO_BUILD)/cones.tcl flow/eco_patch.tcl flow/eco_settings.tcl \
		$(FLOW_COMMON) FORCE
	$(stamp)
$(ECO_BUILD)/15_patch.odb: $(ECO_SUMS)/15_patch.in
	@echo "== ECO patch"
	@start=$$(date +%s); \
	STAGE_IN=$(ECO_START) STAGE_OUT=$@ ECO_CONES=$(ECO_BUILD)/cones.tcl REPORT_DIR=$(ECO_BUILD)/reports \
		$(PNR_RUN) flow/eco_patch.tcl > $(ECO_LOGS)/eco_patch.log 2>&1 \
		|| { tail -40 $(ECO_LOGS)/eco_patch.log; echo "ECO patch failed, see $(ECO_LOGS)/eco_patch.log"; exit 1; }; \
	echo "   ECO patch: $$(( $$(date +%s) - start )) s"
	@grep -E '^eco: ' $(ECO_LOGS)/eco_patch.log
$(ECO_SUMS)/15_patch.out: $(ECO_BUILD)/15_patch.odb FORCE
	$(stamp)

# FINAL VIEWS OF THE ECO REVISION
ECO_FINAL := $(ECO_BUILD)/15_patch.odb
ECO_DEF := $(ECO_BUILD)/$(TOP)_final.def
ECO_GDS := $(ECO_BUILD)/$(TOP).gds

$(ECO_DEF): $(ECO_SUMS)/15_patch.out flow/export_def.tcl
	@STAGE_IN=$(ECO_FINAL) DEF_OUT=$@ $(PNR_RUN) flow/export_def.tcl > $(ECO_LOGS)/export_def_final.log 2>&1

$(ECO_GDS): $(ECO_DEF) scripts/merge_gds.py
	@echo "== GDS merge of the ECO revision"
	$(call merge_gds,$<,$@,$(ECO_LOGS)/merge_gds.log)

eco: $(ECO_GDS)

# EQUIVALENCE OF THE ECO LAYOUT WITH THE CHANGED RTL
# The proof runs in a make of its own with the ECO's sources and folders, so that no base stage sees them.
.PHONY: eco-equiv eco-scan-shift eco-xcheck eco-tests
eco-equiv: $(ECO_SUMS)/15_patch.out $(ECO_NETLIST)
	@echo "== equivalence of the ECO layout with the changed RTL"
	@$(MAKE) --no-print-directory equiv-run RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) NETLIST=$(NETLIST) \
		EQUIV_DIR=$(ECO_BUILD)/equiv LOGS=$(ECO_LOGS) EQUIV_START=$(ECO_FINAL)

# OWN CHECKS ON THE ECO REVISION
# The scan shift and the four-state reset check, as for the base, on the patched layout and RTL. The chain
# lengths come from the patch stage's count.
ECO_TESTS := $(ECO_BUILD)/tests
ECO_SCAN_NETLIST := $(ECO_TESTS)/$(TOP)_scan.v

$(ECO_SCAN_NETLIST): $(ECO_SUMS)/15_patch.out scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@STAGE_IN=$(ECO_FINAL) NETLIST_OUT=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(ECO_LOGS)/write_netlist.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/write_netlist.log; echo "CHECK scan_shift FAIL (no netlist)"; exit 1; }

$(ECO_TESTS)/scan_lengths: $(ECO_SCAN_NETLIST)
	$(call chain_lengths,$(ECO_LOGS)/eco_patch.log,$(ECO_SCAN_NETLIST))

ECO_SCAN_SHIFT = $(call four_state_gates,$(ECO_TESTS)/scan,scan_tb,\
	$(ECO_SCAN_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) tests/scan_tb.sv,$(MODEL_DEFINES),$(shell cat $(ECO_TESTS)/scan_lengths))

eco-scan-shift: $(ECO_TESTS)/scan_lengths
	$(call run_check,scan shift of the ECO layout,$(ECO_SCAN_SHIFT),$(ECO_TESTS)/scan.log,scan_shift,'CHECK scan_capture PASS')

ECO_XCHECK_RTL = $(call four_state_run,$(ECO_TESTS)/xcheck_rtl,xcheck_tb,\
	$(ECO_RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) tests/xcheck_tb.sv,$(MODEL_DEFINES),\
	+view=rtl $(shell cat $(ECO_TESTS)/xcheck_rtl_gates))
ECO_XCHECK_NETLIST = $(call four_state_gates,$(ECO_TESTS)/xcheck_netlist,xcheck_tb,\
	$(ECO_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) tests/xcheck_tb.sv,$(MODEL_DEFINES),\
	+view=netlist $(shell cat $(ECO_TESTS)/xcheck_netlist_gates))

$(ECO_TESTS)/xcheck_rtl_gates: $(ECO_RTL_FILES) $(XCHECK_LIBS) FORCE
	$(call rtl_gate_count,$(ECO_RTL_FILES),xcheck_rtl)

$(ECO_TESTS)/xcheck_netlist_gates: $(ECO_NETLIST) FORCE
	$(call netlist_gate_count,$(ECO_NETLIST))

eco-xcheck: $(ECO_TESTS)/xcheck_rtl_gates $(ECO_TESTS)/xcheck_netlist_gates
	$(call run_check,four-state reset check on the changed RTL,$(ECO_XCHECK_RTL),$(ECO_TESTS)/xcheck_rtl.log,xcheck_rtl)
	$(call run_check,four-state reset check on the changed netlist,$(ECO_XCHECK_NETLIST),$(ECO_TESTS)/xcheck_netlist.log,xcheck_netlist)

# The ECO package's abstract comes from the view rules in a make of their own, as for eco-views, asked
# for that one file.
.PHONY: eco-abstract eco-outline-shapes
ECO_VIEW_SETTINGS = VIEW_DIR=$(ECO_BUILD)/views VIEW_DB=$(ECO_FINAL) VIEW_DB_STAMP=$(ECO_SUMS)/15_patch.out \
	VIEW_DEF=$(ECO_DEF) VIEW_GDS=$(ECO_GDS) VIEW_REVISION=eco LOGS=$(ECO_LOGS)
ECO_ABSTRACT := $(ECO_BUILD)/views/$(TOP).lef

eco-abstract: $(ECO_SUMS)/15_patch.out
	@$(MAKE) --no-print-directory $(ECO_ABSTRACT) $(ECO_VIEW_SETTINGS)

eco-outline-shapes: $(ECO_DEF) $(ECO_GDS) eco-abstract
	$(call run_check,DEF and abstract of the ECO revision inside the die,$(call OUTLINE_LAYOUT,$(ECO_DEF),$(ECO_ABSTRACT)),$(ECO_TESTS)/outline_layout.log,outline_shapes)
	$(call run_check,GDS of the ECO revision inside the die,$(call OUTLINE_GDS,$(ECO_GDS),$(ECO_DEF)),$(ECO_TESTS)/outline_gds.log,outline_shapes)

.PHONY: eco-layout-nets
eco-layout-nets: $(ECO_SUMS)/15_patch.out
	$(call run_check,nets of the ECO layout,$(call LAYOUT_NETS,$(ECO_FINAL),$(ECO_TESTS)),$(ECO_TESTS)/layout_nets.log,layout_nets)

# Clock gate coverage over every run of the ECO's design file, on the changed RTL and bench, against the
# gate count of the changed RTL. The bench sources are written by the rule of the design file without being
# its targets, so the design file stands for them.
.PHONY: eco-gate-duty eco-internal-rules eco-internal-rules-rtl eco-internal-rules-netlist
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))

$(ECO_TESTS)/duty/sim: $(ECO_SRC)/design.json $(ECO_RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) tests/gate_duty.sv
	$(call duty_build,$(@D),$(ECO_RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(ECO_BENCH_FILES) tests/gate_duty.sv)

ECO_DUTY_CHECK = $(call duty_check,$(ECO_TESTS)/duty,$(ECO_SRC)/design.json,$(ECO_TESTS)/xcheck_rtl_gates)

eco-gate-duty: $(ECO_TESTS)/duty/sim $(ECO_TESTS)/xcheck_rtl_gates
	$(call run_check,clock gate coverage over every run of the ECO revision,$(ECO_DUTY_CHECK),$(ECO_TESTS)/gate_duty.log,gate_duty)

# Internal rules on the changed RTL and its netlist, over every run of the ECO's design file with its
# bench. The offsets run adds a ring reset in the middle of a picture.
ECO_RULES_RTL = $(call internal_rules,four_state_run,rtl,$(ECO_TESTS)/rules_rtl,$(ECO_RTL_FILES),$(ECO_BENCH_FILES),\
	$(call design_tests,$(ECO_SRC)/design.json))
ECO_RULES_NETLIST = $(call internal_rules,four_state_gates,netlist,$(ECO_TESTS)/rules_netlist,$(ECO_NETLIST),\
	$(ECO_BENCH_FILES),$(call design_tests,$(ECO_SRC)/design.json))

eco-internal-rules: eco-internal-rules-rtl eco-internal-rules-netlist

eco-internal-rules-rtl: $(ECO_SRC)/design.json
	$(call run_check,internal rules on the changed RTL,$(ECO_RULES_RTL),$(ECO_TESTS)/internal_rules_rtl.log,internal_rules)

eco-internal-rules-netlist: $(ECO_SRC)/design.json $(ECO_NETLIST)
	$(call run_check,internal rules on the changed netlist,$(ECO_RULES_NETLIST),$(ECO_TESTS)/internal_rules_netlist.log,internal_rules)

# Ring resets at the handshakes, on the changed RTL's ring node
.PHONY: eco-ring-reset
eco-ring-reset: $(ECO_SRC)/design.json
	$(call run_check,ring resets at the handshakes of the ECO revision,$(call ring_reset,$(ECO_RTL_FILES),$(ECO_TESTS)/ring_reset),$(ECO_TESTS)/ring_reset.log,ring_reset)

eco-tests: eco-scan-shift eco-xcheck eco-outline-shapes eco-layout-nets eco-gate-duty eco-internal-rules eco-ring-reset

# HAND-OFF VIEWS OF THE ECO REVISION
# The base revision's view rules and check, on the patched database and in a folder of its own.
.PHONY: eco-views
eco-views: $(ECO_SUMS)/15_patch.out $(ECO_DEF) $(ECO_GDS)
	@$(MAKE) --no-print-directory views $(ECO_VIEW_SETTINGS)

# SIGN-OFF OF THE ECO REVISION
# The whole sign-off of the patched layout runs beside the base revision's, and the ECO's own proof and
# checks join the own checks of make signoff. CI runs the ECO revision's bench on its patched sources.
.PHONY: eco-signoff-run ci-eco
signoff-build: $(ECO_SRC)/design.json $(ECO_GDS)
eco-signoff-run: $(ECO_SRC)/design.json $(ECO_GDS)
	signoff run signoff/$(TOP)_eco.toml -D build=$(BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
		--out $(SIGNOFF_OUT)/$(TOP)_eco
SIGNOFF_RUNS += eco-signoff-run
SIGNOFF_PARTS += eco-equiv eco-tests

ci-eco: $(ECO_SRC)/design.json
	signoff run signoff/$(TOP)_eco.toml -D build=$(BUILD) -j $(THREADS) --only lock,design,bench \
		--out build/signoff/ci-eco
CI_PARTS += ci-eco
