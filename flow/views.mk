# HAND-OFF VIEWS
# Everything is written from the final routed database into $(BUILD)/views, beside a link to the GDS.
.PHONY: views signoff signoff-run
VIEW_DIR := $(BUILD)/views
VIEW_DB := $(BUILD)/14_eco.odb
VIEW_DB_STAMP := $(SUMS)/14_eco.out
VIEW_GDS := $(FINAL_GDS)
VIEW_CORNERS := slow typ fast
PHYSICAL_VIEWS := $(addprefix $(VIEW_DIR)/$(TOP),.v _physical.v .sdc .lef $(VIEW_CORNERS:%=_%.spef))
TIMING_VIEWS := $(VIEW_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib)

STDCELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP := $(foreach macro,$(MACROS),$(MACRO_LIB_DIR)/$(macro)_typ_1p20V_25C.lib)

$(PHYSICAL_VIEWS) &: $(VIEW_DB_STAMP) flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEW_DIR) $(LOGS)
	@echo "== views"
	@STAGE_IN=$(VIEW_DB) VIEW_DIR=$(VIEW_DIR) $(PNR_RUN) flow/views.tcl > $(LOGS)/views.log 2>&1 \
		|| { tail -20 $(LOGS)/views.log; exit 1; }

# Each corner's Liberty is written in a session of its own, from its own libraries and extraction.
define timing_view
$(VIEW_DIR)/$(TOP)_$(1).lib: $(VIEW_DIR)/$(TOP)_$(1).spef $(2) flow/timing_view.tcl flow/settings.tcl $(SDC)
	@echo "== timing view, $(1)"
	@STAGE_IN=$(VIEW_DB) VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_SPEF=$$< VIEW_OUT=$$@ VIEW_SDC=1 \
		$(PNR_RUN) flow/timing_view.tcl > $(LOGS)/timing_view_$(1).log 2>&1 \
		|| { tail -20 $(LOGS)/timing_view_$(1).log; exit 1; }
endef
$(eval $(call timing_view,slow,$(STDCELL_LIB) $(MACRO_LIBS)))
$(eval $(call timing_view,typ,$(STDCELL_LIB_TYP) $(MACRO_LIBS_TYP)))
$(eval $(call timing_view,fast,$(STDCELL_LIB_FAST) $(MACRO_LIBS_FAST)))

$(VIEW_DIR)/$(TOP).gds: $(VIEW_GDS)
	@ln -f $< $@

# Every corner's Liberty is read back by OpenROAD beside the abstract, and their pins must match.
views: $(PHYSICAL_VIEWS) $(TIMING_VIEWS) $(VIEW_DIR)/$(TOP).gds scripts/check_views.tcl
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
		echo "== view check, $$corner"; \
		VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner $(VIEW_CHECK_RUN) scripts/check_views.tcl \
			> $(LOGS)/check_view_$$corner.log 2>&1 || failed=1; \
		grep -E '^(FIGURE|CHECK|view) ' $(LOGS)/check_view_$$corner.log; \
	done; \
	exit $$failed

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
	echo "release: both revisions passed"
