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
