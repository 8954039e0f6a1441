include = "signoff/mbrec.limits.toml"
name = "mbrec_eco"
design = "$build/eco/src/design.json"

[vars]
build = "build/mbrec"

[files]
synth = "$build/eco/synth/mbrec.v"
def = "$build/eco/mbrec_final.def"
gds = "$build/eco/mbrec.gds"

# The base revision's routed layout is the start. Macros, pins, the outline, the clock tree, every placed
# cell and the top grid layer stay as they are.
[frozen]
start = "$build/mbrec_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia1"]
# The ten offset flops join existing clock leaves, and the old index logic that the new cone replaces is
# removed. Both lists are what the ECO stage reports.
except = [
    "u_threshold.offset_alpha*",
    "u_threshold.offset_beta*",
    "rebuffer4828",
    "rebuffer5557",
    "u_threshold._309_",
    "u_threshold._310_",
    "u_threshold._397_",
    "u_threshold._398_",
    "u_threshold._399_",
    "u_threshold._400_",
    "u_threshold._401_",
    "u_threshold._402_",
    "u_threshold._403_",
    "u_threshold._404_",
    "u_threshold._405_",
    "u_threshold._406_",
    "u_threshold._407_",
    "u_threshold._408_",
    "u_threshold._409_",
    "u_threshold._410_",
    "u_threshold._411_",
    "u_threshold._412_",
    "u_threshold._413_",
    "u_threshold._414_",
    "u_threshold._415_",
    "u_threshold._416_",
]
reason = "functional ECO on the routed base revision: the offset flops are new clock sinks, and the cells removed are the threshold index logic that the offsets replace"

[[goal]]
figure = "eco_cells"               # cells added or moved by the ECO, at most 250
value = "cells_added + cells_moved"
max = 250

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mbrec.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "scan"
sdc = ["constraints/mbrec.sdc"]
vars = { MODE = "scan" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout flow"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "core reset port, asserted asynchronously and released through the two-stage reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_link_reset_sync.stage1", "u_ring.u_link_reset_sync.stage2", "u_ring.u_node_reset_sync.stage1", "u_ring.u_node_reset_sync.stage2"]
modes = ["func"]
reason = "ring reset port, released through its own synchronizer on ring_clk for the node and on clk for the core half of the handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_ack", "u_ring.cfg_req", "u_ring.fresh_request", "u_ring.stat_ack", "u_ring.stat_req"]
reason = "toggles of the configuration and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_copy"]
to = ["u_ring.cfg_deblock_off", "u_ring.cfg_enable", "u_ring.cfg_pix_base", "u_ring.cfg_valid", "u_ring.last_tag"]
reason = "configuration copy, held stable by the ring side while its request toggle is in flight and taken by the core when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.stat_copy"]
to = ["u_ring.status_busy", "u_ring.status_param_error", "u_ring.status_pic_count"]
reason = "status copy, held stable by the core side while its request toggle is in flight and taken by the ring node when the synchronized toggle changes"
