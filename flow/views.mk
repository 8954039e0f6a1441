# HAND-OFF VIEWS
# Each revision goes to the chip as one folder, written from its final routed database. The folder is
# then read back file by file. check-views runs that check alone, on the folder as it stands, so that a
# package can be checked without make rebuilding a file that has gone missing.
.PHONY: views check-views signoff signoff-run
VIEW_DIR := $(BUILD)/views
VIEW_WORK = $(dir $(VIEW_DIR))view_work
VIEW_DB := $(BUILD)/14_eco.odb
VIEW_DB_STAMP := $(SUMS)/14_eco.out
VIEW_DEF := $(FINAL_DEF)
VIEW_GDS := $(FINAL_GDS)
VIEW_REVISION := base
RUN := unnamed
VIEW_CORNERS := slow typ fast
VIEW_MODES := func scan
REPORT_CORNERS := slow fast
VIEW := $(VIEW_DIR)/$(TOP)

STDCELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP := $(foreach macro,$(MACROS),$(MACRO_LIB_DIR)/$(macro)_typ_1p20V_25C.lib)

VIEW_NETLISTS := $(VIEW).v $(VIEW)_physical.v
VIEW_LAYOUT := $(VIEW).odb $(VIEW).def $(VIEW).gds
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEW)_%.spef)
VIEW_LIBS := $(VIEW_CORNERS:%=$(VIEW)_%.lib)
VIEW_SDCS := $(VIEW_MODES:%=$(VIEW)_%.sdc)
VIEW_TIMING := $(foreach mode,$(VIEW_MODES),$(REPORT_CORNERS:%=$(VIEW)_timing_$(mode)_%.rpt))
VIEW_REPORTS := $(VIEW_TIMING) $(VIEW)_timing.rpt $(VIEW)_clocks.rpt
VIEW_FILES := $(VIEW_NETLISTS) $(VIEW_LAYOUT) $(VIEW).lef $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_REPORTS)
VIEW_MANIFEST := $(VIEW)_manifest.md5

# NETLISTS, ABSTRACT, PARASITICS
$(VIEW_NETLISTS) $(VIEW).lef $(VIEW_SPEFS) &: $(VIEW_DB_STAMP) flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEW_DIR) $(LOGS)
	@echo "== views"
	@STAGE_IN=$(VIEW_DB) VIEW_DIR=$(VIEW_DIR) $(PNR_RUN) flow/views.tcl > $(LOGS)/views.log 2>&1 \
		|| { tail -20 $(LOGS)/views.log; exit 1; }

# LAYOUT
# Copies, so that the folder stands alone and a later build cannot change a file under its checksum.
$(VIEW).odb: $(VIEW_DB_STAMP)
	@mkdir -p $(@D)
	@cp $(VIEW_DB) $@
$(VIEW).def: $(VIEW_DEF)
	@mkdir -p $(@D)
	@cp $< $@
$(VIEW).gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	@cp $< $@

# CONSTRAINTS
# One SDC for each mode, from the sign-off SDC on the final database with the tree built.
$(VIEW)_%.sdc: $(VIEW)_slow.spef $(VIEW)_fast.spef flow/view_sdc.tcl $(SDC)
	@echo "== constraints, $*"
	@STAGE_IN=$(VIEW_DB) VIEW_MODE=$* VIEW_SPEF_SLOW=$(VIEW)_slow.spef VIEW_SPEF_FAST=$(VIEW)_fast.spef SDC_OUT=$@ \
		$(PNR_RUN) flow/view_sdc.tcl > $(LOGS)/view_sdc_$*.log 2>&1 || { tail -20 $(LOGS)/view_sdc_$*.log; exit 1; }

# LIBERTY
# Each corner's Liberty is written in a session of its own, from its own libraries and extraction.
define timing_view
$(VIEW)_$(1).lib: $(VIEW)_$(1).spef $(2) flow/timing_view.tcl flow/settings.tcl $(SDC)
	@echo "== timing view, $(1)"
	@STAGE_IN=$(VIEW_DB) VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_SPEF=$$< VIEW_OUT=$$@ VIEW_SDC=1 \
		$(PNR_RUN) flow/timing_view.tcl > $(LOGS)/timing_view_$(1).log 2>&1 \
		|| { tail -20 $(LOGS)/timing_view_$(1).log; exit 1; }
endef
$(eval $(call timing_view,slow,$(STDCELL_LIB) $(MACRO_LIBS)))
$(eval $(call timing_view,typ,$(STDCELL_LIB_TYP) $(MACRO_LIBS_TYP)))
$(eval $(call timing_view,fast,$(STDCELL_LIB_FAST) $(MACRO_LIBS_FAST)))

# TIMING REPORTS
# Each mode at the slow and the fast corner, one corner a session, with the sign-off SDC and the
# package's own SPEF. Arguments: mode, corner, libraries.
define timing_report
$(VIEW)_timing_$(1)_$(2).rpt: $(VIEW)_$(2).spef $(3) flow/timing_report.tcl $(SDC)
	@echo "== timing report, $(1) at $(2)"
	@STAGE_IN=$(VIEW_DB) REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_LIBS="$(3)" REPORT_SPEF=$$< REPORT_OUT=$$@ \
		$(PNR_RUN) flow/timing_report.tcl > $(LOGS)/timing_report_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(LOGS)/timing_report_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call timing_report,$(mode),slow,$(STDCELL_LIB) $(MACRO_LIBS))))
$(foreach mode,$(VIEW_MODES),$(eval $(call timing_report,$(mode),fast,$(STDCELL_LIB_FAST) $(MACRO_LIBS_FAST))))

$(VIEW)_timing.rpt: $(VIEW_TIMING)
	@{ grep -h -m 1 '^check ' $<; grep -h -E '^(setup|hold) ' $^; } > $@
	@cat $@

# The project's clock script, on the final database. It extracts the routes itself and leaves its SPEFs
# beside its report, so it writes into the work folder and only the report is kept.
$(VIEW)_clocks.rpt: $(VIEW_DB_STAMP) scripts/clock_report.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEW_WORK)
	@echo "== clock report"
	@STAGE_IN=$(VIEW_DB) PARASITICS=extracted CLOCK_REPORT=$(VIEW_WORK)/clocks.rpt $(PNR_RUN) scripts/clock_report.tcl \
		> $(LOGS)/view_clocks.log 2>&1 || { tail -20 $(LOGS)/view_clocks.log; exit 1; }
	@cp $(VIEW_WORK)/clocks.rpt $@
	@rm -f $(VIEW_WORK)/clocks*.spef

# MANIFEST
# Written on every call, so that it names the commit and run of the last make that vouched for the files.
$(VIEW_MANIFEST): $(VIEW_FILES) scripts/write_manifest.tcl FORCE
	@echo "== manifest, run $(RUN)"
	@VIEW_DIR=$(VIEW_DIR) VIEW_REVISION=$(VIEW_REVISION) RUN=$(RUN) tclsh scripts/write_manifest.tcl \
		$(notdir $(VIEW_FILES)) > $@
	@grep '^# ' $@

# CHECK
# Every file is read back by the tool that the chip uses for it: OpenROAD for the netlists, abstract,
# Liberty, SDC, DEF and SPEF, the router for its database and KLayout for the GDS. The last part checks
# the reports and the manifest. A part fails on a non-zero exit or a log without its PASS line, so that
# a crash or a lost line fails it as surely as a FAIL line does.
VIEW_CHECK_SECONDS := 1200
VIEW_CHECK_ENV = VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) STDCELL_LIB_TYP=$(STDCELL_LIB_TYP) \
	MACRO_LIBS_TYP="$(MACRO_LIBS_TYP)" VIEW_FILES="$(notdir $(VIEW_FILES))"

# Arguments: part, its own variables, command.
define view_check
	echo "== view check, $(1)"; \
	$(VIEW_CHECK_ENV) $(2) timeout $(VIEW_CHECK_SECONDS) $(3) > $(VIEW_WORK)/check_$(1).log 2>&1; status=$$?; \
	grep -E '^(FIGURE|CHECK|view)[ _]' $(VIEW_WORK)/check_$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q '^CHECK view_$(1) PASS' $(VIEW_WORK)/check_$(1).log; then \
		grep -q '^CHECK view_$(1) FAIL' $(VIEW_WORK)/check_$(1).log || echo "CHECK view_$(1) FAIL (exit $$status)"; \
		failed="$$failed $(1)"; \
	fi;
endef

define check_views
	@mkdir -p $(VIEW_WORK); rm -f $(VIEW_WORK)/check_*.log; failed=""; \
	$(foreach corner,$(VIEW_CORNERS),$(call view_check,abstract_$(corner),VIEW_CORNER=$(corner),$(VIEW_CHECK_RUN) scripts/check_views.tcl)) \
	$(foreach part,netlist physical,$(call view_check,$(part),VIEW_PART=$(part),$(VIEW_CHECK_RUN) scripts/check_view_netlist.tcl)) \
	$(foreach mode,$(VIEW_MODES),$(call view_check,sdc_$(mode),VIEW_MODE=$(mode),$(VIEW_CHECK_RUN) scripts/check_view_sdc.tcl)) \
	$(call view_check,layout,,$(VIEW_CHECK_RUN) scripts/check_view_layout.tcl) \
	$(call view_check,database,,$(PNR_RUN) scripts/check_view_database.tcl) \
	$(call view_check,gds,,klayout -zz -rd design=$(TOP) -rd gds_file=$(VIEW).gds -r scripts/check_view_gds.py) \
	$(call view_check,package,,tclsh scripts/check_view_package.tcl) \
	if [ -n "$$failed" ]; then echo "view check failed in:$$failed"; exit 1; fi; \
	echo "view check: every part passed"
endef

views: $(VIEW_MANIFEST)
	$(check_views)

check-views: $(MACRO_LIBS) $(MACRO_LIBS_FAST) $(MACRO_LIBS_TYP)
	$(check_views)

# SIGN-OFF
# A clean build to GDS of both revisions, then the two sign-off runs side by side, then the own checks and
# the ECO's proof. The runs take their own thread count, because THREADS is an input of every stage and a
# change to it would rebuild them. Every part runs even when another fails, so that one pass lists every
# miss. The checksums of the databases, netlists, DEFs and GDS are taken after the build and compared at
# the end, so that a pass belongs to exactly the layouts that were built. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_THREADS := 7
SIGNOFF_FLAGS :=
SIGNOFF_OUT := build/signoff
SIGNOFF_SUMS := build/signoff.md5
SIGNOFF_BUILT = $(BUILD)/*.odb $(BUILD)/eco/*.odb $(NETLIST) $(ECO_NETLIST) $(FINAL_DEF) $(ECO_DEF) \
	$(FINAL_GDS) $(ECO_GDS)
SIGNOFF_RUNS := signoff-run
SIGNOFF_PARTS := tests
.PHONY: signoff-build signoff-runs release
signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory signoff-build
	@md5sum $(SIGNOFF_BUILT) > $(SIGNOFF_SUMS)
	@failures=""; \
	$(MAKE) --no-print-directory signoff-runs || failures=" signoff-runs"; \
	for part in $(SIGNOFF_PARTS); do \
		$(MAKE) --no-print-directory $$part || failures="$$failures $$part"; \
	done; \
	md5sum --quiet -c $(SIGNOFF_SUMS) || failures="$$failures checksums"; \
	if [ -n "$$failures" ]; then echo "signoff failed in:$$failures"; exit 1; fi; \
	echo "signoff: every part passed"

signoff-build: final
# The runs go side by side as background jobs, each in a make of its own. Under make -j the sign-off
# command's own builds inherited the jobserver and took its free slot, so the second run never started.
signoff-runs:
	@mkdir -p $(SIGNOFF_OUT)
	@pids=""; \
	for run in $(SIGNOFF_RUNS); do \
		$(MAKE) --no-print-directory $$run > $(SIGNOFF_OUT)/$$run.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(SIGNOFF_RUNS); do echo "== $$run"; cat $(SIGNOFF_OUT)/$$run.log; done; \
	exit $$status

signoff-run:
	signoff run signoff/$(TOP).toml -D build=$(BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)

# RELEASE
# The release bars, on exactly the layouts that make signoff built and checked. A release compares the
# figures with the committed record and can't write it, so the record comes from a plain run before.
release:
	@md5sum --quiet -c $(SIGNOFF_SUMS) || { echo "release: the build is not the one that make signoff checked"; exit 1; }
	@failures=""; \
	$(MAKE) --no-print-directory signoff-runs SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/release \
		|| failures=" signoff-runs"; \
	md5sum --quiet -c $(SIGNOFF_SUMS) || failures="$$failures checksums"; \
	if [ -n "$$failures" ]; then echo "release failed in:$$failures"; exit 1; fi; \
	echo "release: every run passed ($(SIGNOFF_RUNS))"
