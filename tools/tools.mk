# Command lines of the tools behind each step. The Makefile names only these variables.

# Synthesis: gatesyn, with the script in this folder. Settings come from the environment.
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Floorplan, placement and the databases: laypnr, which takes the OpenROAD scripts in flow/.
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -exit

# Layout pictures: laypnr draws none, so OpenROAD's GUI renders them from a DEF without a display.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit

# Versions, for the build logs
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version

# Equivalence: gatesyn writes the RTL as a flat reference without the scan outputs, and eqcheck proves a
# netlist of the layout against it, with the synthesis stages as hints. eqcheck refuses paths through a
# link and inputs in its own folder, so it runs in the real folder with its inputs in in/, and the job
# names every library by its real path.
EQUIV_TOOL := eqcheck
EQUIV_REF_RUN = $(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(STDCELL_LIB) $(MACRO_LIBS),--lib $(lib)) \
	$(foreach parameter,$(PARAMETERS),-G $(parameter)) --remove-port scan_out \
	--findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES)
EQUIV_LIBERTY = $(subst ' ','$(comma) ',$(foreach lib,$(STDCELL_LIB) $(MACRO_LIBS),'$(realpath $(lib))'))
EQUIV_JOB = sed -e 's|@TOP@|$(TOP)|' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" tools/equiv.yaml
EQUIV_HINTS = cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
EQUIV_RUN = cd $$(readlink -f $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml
comma := ,

# Layout hooks: the steps whose options are laypnr's own, sourced by the stages in flow/.
export CLOCK_TREE_HOOK := tools/hooks/clock_tree.tcl
export OPTIMIZATION_HOOK := tools/hooks/optimization.tcl

# View checks: OpenROAD reads the package's abstract, Liberty, netlists, SDC, DEF and SPEF back, as the
# chip's flow will.
VIEW_CHECK_RUN = openroad -exit -no_init
