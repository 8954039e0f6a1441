# ECO REVISION
# The frozen RTL and bench stay as they are. The ECO's changes to them are patches, applied here to a copy
# with a design file of its own, and the ECO itself is a script on the base revision's routed database.
.PHONY: eco-src
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

$(ECO_SRC)/design.json: $(ECO_PATCHES) design.json $(RTL_FILES) $(BENCH_FILES)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb design.json $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	@python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[1])); \
		design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
		design["bench"]["files"] = [sys.argv[2] + "/" + name for name in design["bench"]["files"]]; \
		design["model"] = sys.argv[2] + "/" + design["model"]; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(ECO_SRC)
	@echo "eco sources: $(ECO_SRC)"

eco-src: $(ECO_SRC)/design.json
