# OWN CHECKS
# Each prints FIGURE and CHECK lines and fails unless its log holds a PASS line from a clean exit.
.PHONY: tests turnaround xcheck xcheck-rtl xcheck-netlist scan-shift outline-shapes layout-nets gate-duty \
	internal-rules internal-rules-rtl internal-rules-netlist ring-reset
tests: turnaround xcheck scan-shift outline-shapes layout-nets gate-duty internal-rules ring-reset check-final

TESTS := $(BUILD)/tests
TEST_SECONDS := 300

PDK_ROOT ?= /opt/pdk
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(foreach macro,$(MACROS),$(KIT_MODELS)/sg13g2_sram/verilog/$(macro).v) \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v
MODEL_DEFINES := FUNCTIONAL

BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Title, command, log, result name, and further lines that the log must hold. A crash, a time-out
# or a lost line fails the check as surely as a FAIL line does.
define run_check
	@echo "== $(1)"
	@mkdir -p $(dir $(3))
	@timeout $(TEST_SECONDS) sh -c '$(2)' > $(3) 2>&1; status=$$?; \
	grep -E '^(FIGURE|CHECK) ' $(3); \
	missing=""; \
	for line in 'CHECK $(4) PASS' $(5); do grep -q "^$$line" $(3) || missing="$$missing, no '$$line'"; done; \
	if [ $$status -ne 0 ] || [ -n "$$missing" ]; then \
		grep -q '^CHECK $(4) FAIL' $(3) || echo "CHECK $(4) FAIL (exit $$status$$missing)"; \
		echo "   see $(3)"; exit 1; \
	fi
endef

# INTRA TURNAROUND
# The bench's intra run, watched from a wrapper, in both simulators.
TURNAROUND_SOURCES := $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(BENCH_FILES) tests/turnaround_tb.sv
TURNAROUND_ARGS := +test=intra +period_ns=$(CORE_PERIOD_NS)

$(TESTS)/turnaround/sim: $(TURNAROUND_SOURCES)
	@mkdir -p $(@D)
	@timeout $(TEST_SECONDS) $(call two_state_build,$(@D),turnaround_tb,$(TURNAROUND_SOURCES),$(MODEL_DEFINES)) \
		> $(TESTS)/turnaround_build.log 2>&1 \
		|| { tail -20 $(TESTS)/turnaround_build.log; echo "CHECK intra_turnaround FAIL (build)"; exit 1; }

TURNAROUND_TWO_STATE = $(call two_state_run,$(TESTS)/turnaround,,,,$(TURNAROUND_ARGS))
TURNAROUND_FOUR_STATE = $(call four_state_run,$(TESTS)/turnaround_four_state,turnaround_tb,$(TURNAROUND_SOURCES),\
	$(MODEL_DEFINES),$(TURNAROUND_ARGS))

turnaround: $(TESTS)/turnaround/sim
	$(call run_check,intra turnaround two-state,$(TURNAROUND_TWO_STATE),$(TESTS)/turnaround.log,intra_turnaround,'BENCH PASS')
	$(call run_check,intra turnaround four-state,$(TURNAROUND_FOUR_STATE),$(TESTS)/turnaround_four_state.log,intra_turnaround,'BENCH PASS')

# FOUR-STATE RESET CHECK
# The testbench watches every clock gate cell and must find as many as a count of its own view gives: Yosys
# elaborates the RTL with the Liberty cells as black boxes, and the netlist's cell lines are counted.
GATE_CELLS := sg13g2_slgcp
XCHECK_LIBS := $(STDCELL_LIB) $(MACRO_LIBS)

# Plusargs with the gate count of RTL files or of a netlist. Arguments: files, result name.
define rtl_gate_count
	@mkdir -p $(@D)
	@rm -f $@.txt
	@yosys -p 'read_liberty -lib $(XCHECK_LIBS); read_slang --top $(TOP) $(1); hierarchy -top $(TOP); flatten; \
		tee -q -o $@.txt select -count t:$(GATE_CELLS)*' > $@.log 2>&1 \
		|| { tail -20 $@.log; echo "CHECK $(2) FAIL (RTL not elaborated)"; exit 1; }
	@sed -n 's/^\([0-9][0-9]*\) objects\.$$/+gates=\1/p' $@.txt > $@
	@grep -q '^+gates=' $@ || { echo "CHECK $(2) FAIL (no gate count)"; rm -f $@; exit 1; }
endef
define netlist_gate_count
	@mkdir -p $(@D)
	@echo "+gates=$$(grep -c '^ *$(GATE_CELLS)' $(1))" > $@
endef

$(TESTS)/xcheck_rtl_gates: $(XCHECK_LIBS) FORCE
	$(call rtl_gate_count,$(RTL_FILES),xcheck_rtl)

$(TESTS)/xcheck_netlist_gates: $(SUMS)/synth.out FORCE
	$(call netlist_gate_count,$(NETLIST))

XCHECK_RTL = $(call four_state_run,$(TESTS)/xcheck_rtl,xcheck_tb,\
	$(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) tests/xcheck_tb.sv,$(MODEL_DEFINES),\
	+view=rtl $(shell cat $(TESTS)/xcheck_rtl_gates))
XCHECK_NETLIST = $(call four_state_gates,$(TESTS)/xcheck_netlist,xcheck_tb,\
	$(NETLIST) $(SRAM_MODELS) $(CELL_MODELS) tests/xcheck_tb.sv,$(MODEL_DEFINES),\
	+view=netlist $(shell cat $(TESTS)/xcheck_netlist_gates))

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(TESTS)/xcheck_rtl_gates
	$(call run_check,four-state reset check on the RTL,$(XCHECK_RTL),$(TESTS)/xcheck_rtl.log,xcheck_rtl)

xcheck-netlist: $(TESTS)/xcheck_netlist_gates
	$(call run_check,four-state reset check on the synthesized netlist,$(XCHECK_NETLIST),$(TESTS)/xcheck_netlist.log,xcheck_netlist)

# SCAN SHIFT
# The netlist is written from the last database after stitching. Chain lengths come from the stitch
# report, and the scan flops of the netlist must add up to them.
SCAN_DB := $(BUILD)/14_eco.odb
SCAN_NETLIST := $(TESTS)/$(TOP)_scan.v
SCAN_CHAINS := 9
SCAN_CELLS := sg13g2_sdf

$(SCAN_NETLIST): $(SUMS)/14_eco.out scripts/write_netlist.tcl
	@mkdir -p $(@D) $(LOGS)
	@STAGE_IN=$(SCAN_DB) NETLIST_OUT=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(LOGS)/write_netlist.log 2>&1 \
		|| { tail -20 $(LOGS)/write_netlist.log; echo "CHECK scan_shift FAIL (no netlist)"; exit 1; }

# Plusargs of the scan check from a log's chain lines. Arguments: log, netlist.
define chain_lengths
	@sed -n 's/^scan: chain \([0-9]*\), \([0-9]*\) flops$$/+length_\1=\2/p' $(1) > $@ \
		|| { echo "CHECK scan_shift FAIL (no chain report)"; rm -f $@; exit 1; }
	@if [ $$(wc -l < $@) -ne $(SCAN_CHAINS) ]; then \
		echo "CHECK scan_shift FAIL ($(1) lists $$(wc -l < $@) chains, not $(SCAN_CHAINS))"; \
		rm -f $@; exit 1; \
	fi
	@echo "+flops=$$(grep -c '^ *$(SCAN_CELLS)' $(2))" >> $@
endef

$(TESTS)/scan_lengths: $(SCAN_NETLIST)
	$(call chain_lengths,$(LOGS)/scan_stitch.log,$(SCAN_NETLIST))

SCAN_SHIFT = $(call four_state_gates,$(TESTS)/scan,scan_tb,\
	$(SCAN_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) tests/scan_tb.sv,$(MODEL_DEFINES),$(shell cat $(TESTS)/scan_lengths))

scan-shift: $(TESTS)/scan_lengths
	$(call run_check,scan shift through every chain and one capture,$(SCAN_SHIFT),$(TESTS)/scan.log,scan_shift,'CHECK scan_capture PASS')

# OUTLINE
# Every shape of the routed DEF, the abstract and the merged GDS lies inside the DEF's die, and a shape
# on the edge counts as inside. Arguments: DEF and abstract, or GDS and DEF.
OUTLINE_LAYOUT = OUTLINE_DEF=$(1) OUTLINE_LEF=$(2) $(VIEW_CHECK_RUN) scripts/check_outline.tcl
OUTLINE_GDS = klayout -zz -rd design=$(TOP) -rd gds_file=$(1) -rd def_file=$(2) \
	-rd layer_file=$(PLATFORM_DIR)/sg13g2.lyp -r scripts/check_outline_gds.py

# The abstract is the hand-off package's, which flow/views.mk writes.
OUTLINE_ABSTRACT := $(BUILD)/views/$(TOP).lef

outline-shapes: $(FINAL_DEF) $(FINAL_GDS) $(OUTLINE_ABSTRACT)
	$(call run_check,DEF and abstract inside the die,$(call OUTLINE_LAYOUT,$(FINAL_DEF),$(OUTLINE_ABSTRACT)),$(TESTS)/outline_layout.log,outline_shapes)
	$(call run_check,GDS inside the die,$(call OUTLINE_GDS,$(FINAL_GDS),$(FINAL_DEF)),$(TESTS)/outline_gds.log,outline_shapes)

# NETS OF THE LAYOUT
# The final database holds a load on every driven net and a wire on every net of two or more pins, and
# its extraction annotates every driver. The hand-off package's read-back shares these procedures, so a
# fault shows here before a package is written. Arguments: database, folder for the extraction.
LAYOUT_NETS = STAGE_IN=$(1) CHECK_DIR=$(2) $(PNR_RUN) scripts/check_layout_nets.tcl

layout-nets: $(SUMS)/14_eco.out
	$(call run_check,nets of the final layout,$(call LAYOUT_NETS,$(BUILD)/14_eco.odb,$(TESTS)),$(TESTS)/layout_nets.log,layout_nets)

# RUNS OF A DESIGN FILE
# Its plusargs entries, and the test that each one names. Both read the file when a recipe is expanded, so
# the ECO revision's file is written first. An entry other than +test=NAME leaves the test list empty, and
# a check given no run fails.
design_plusargs = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))
design_tests = $(shell python3 -c 'import json, re, sys; \
	print(" ".join(re.fullmatch(r"\+test=(\w+)", entry)[1] for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))

# CLOCK GATE COVERAGE
# Every run of the design file with a counter bound into every clock gate. Each gate's enable must be seen
# at 1 and at 0 at a clk edge out of core reset over all runs together, every run must pass, and each must
# report as many gates as the reset check counts in the RTL. The ECO revision has its own rules with
# these calls.
DUTY_SOURCES := $(RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(BENCH_FILES) tests/gate_duty.sv

# Arguments: folder, sources.
define duty_build
	@mkdir -p $(1)
	@timeout $(TEST_SECONDS) $(call two_state_build,$(1),mbrec_tb,$(2),$(MODEL_DEFINES)) \
		> $(1)_build.log 2>&1 || { tail -20 $(1)_build.log; echo "CHECK gate_duty FAIL (build)"; exit 1; }
endef

# Runs are numbered in the order of the design file, and each log ends with the run's exit status.
# Arguments: folder, design file, gate count file.
duty_check = rm -f $(1)/run_*.log; run=0; \
	for arguments in $(call design_plusargs,$(2)); do \
		run=$$((run + 1)); \
		$(call two_state_run,$(1),,,,$$arguments +period_ns=$(CORE_PERIOD_NS)) > $(1)/run_$$run.log 2>&1; \
		echo "exit $$?" >> $(1)/run_$$run.log; \
	done; \
	tclsh tests/gate_duty.tcl $(2) $(3) $(1)/run_*.log

$(TESTS)/duty/sim: $(DUTY_SOURCES)
	$(call duty_build,$(@D),$(DUTY_SOURCES))

DUTY_CHECK = $(call duty_check,$(TESTS)/duty,design.json,$(TESTS)/xcheck_rtl_gates)

gate-duty: $(TESTS)/duty/sim $(TESTS)/xcheck_rtl_gates
	$(call run_check,clock gate coverage over every run,$(DUTY_CHECK),$(TESTS)/gate_duty.log,gate_duty)

# INTERNAL RULES
# Line words and the ring reset release, watched inside the design on the kit's SRAM model and mux cell,
# so the RTL and the flat netlist are judged alike. Every run of the design file runs in both views, each
# with a log of its own that ends with its exit status, and the merge wants every run passed.

# Arguments: simulator call (four_state_run or four_state_gates), view, folder, design sources, bench
# sources, runs. The subshell keeps each run's change of folder to itself.
internal_rules = rm -f $(3)/*.log; mkdir -p $(3); \
	for run in $(6); do \
		( $(call $(1),$(3)/$$run,internal_rules_tb,$(4) $(SRAM_MODELS) $(CELL_MODELS) $(5) tests/internal_rules_tb.sv,\
			$(MODEL_DEFINES),+test=$$run +period_ns=$(CORE_PERIOD_NS)) ) > $(3)/$$run.log 2>&1; \
		echo "exit $$?" >> $(3)/$$run.log; \
	done; \
	tclsh tests/internal_rules.tcl $(2) $(3) $(6)

RULES_RTL = $(call internal_rules,four_state_run,rtl,$(TESTS)/rules_rtl,$(RTL_FILES),$(BENCH_FILES),\
	$(call design_tests,design.json))
RULES_NETLIST = $(call internal_rules,four_state_gates,netlist,$(TESTS)/rules_netlist,$(NETLIST),$(BENCH_FILES),\
	$(call design_tests,design.json))

internal-rules: internal-rules-rtl internal-rules-netlist

internal-rules-rtl:
	$(call run_check,internal rules on the RTL,$(RULES_RTL),$(TESTS)/internal_rules_rtl.log,internal_rules)

internal-rules-netlist: $(SUMS)/synth.out
	$(call run_check,internal rules on the synthesized netlist,$(RULES_NETLIST),$(TESTS)/internal_rules_netlist.log,internal_rules)

# RING RESETS
# The ring node alone, picked from a list of RTL files, with each reset reaching one flop or bit group of
# a handshake some hundred picoseconds late, at a clk edge or at the ring_clk edge of a configuration send.
# Arguments: RTL files, folder.
ring_unit = $(filter %/mbrec_sync.sv %/mbrec_reset_sync.sv %/mbrec_clocked_reset_sync.sv %/mbrec_ring.sv,$(1))
ring_reset = $(call four_state_run,$(2),ring_reset_tb,$(call ring_unit,$(1)) $(CELL_MODELS) tests/ring_reset_tb.sv,\
	$(MODEL_DEFINES),+period_ns=$(CORE_PERIOD_NS))

ring-reset:
	$(call run_check,ring resets at the handshakes,$(call ring_reset,$(RTL_FILES),$(TESTS)/ring_reset),$(TESTS)/ring_reset.log,ring_reset)
