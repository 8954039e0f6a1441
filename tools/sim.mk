# Command lines of the simulators behind the project's own checks. tests/tests.mk names only these.
# Arguments: build or work folder, top module, source files, defines, plusargs.

# Two-state: Verilator, as the sign-off bench runs. The first call builds, the second runs.
TWO_STATE_TOOL := verilator
two_state_build = $(TWO_STATE_TOOL) --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
	--Mdir $(1) -o sim --top-module $(2) $(addprefix -D,$(4)) $(3)
two_state_run = $(1)/sim $(5)

# Four-state: Poppy compiles and runs in one call, starts every variable at X, and exits 1 on an
# error task or a failed assertion. It runs in the work folder, so whatever it leaves stays there.
FOUR_STATE_TOOL := poppy
four_state_run = mkdir -p $(1) && cd $(1) && $(FOUR_STATE_TOOL) sim --threads $(THREADS) --timescale 1ns/1ps \
	--top $(2) $(addprefix -D,$(4)) $(abspath $(3)) $(5)

# Netlists take the kit's cell models without their specify blocks, so cells switch in zero time.
four_state_gates = $(call four_state_run,$(1),$(2),$(3),$(4),-nospecify $(5))

SIM_VERSIONS = $(TWO_STATE_TOOL) --version; $(FOUR_STATE_TOOL) --version
