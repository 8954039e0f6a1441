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
    "rebuffer5507",
    "u_threshold._343_",
    "u_threshold._344_",
    "u_threshold._345_",
    "u_threshold._388_",
    "u_threshold._389_",
    "u_threshold._390_",
    "u_threshold._391_",
    "u_threshold._392_",
    "u_threshold._393_",
    "u_threshold._394_",
    "u_threshold._395_",
    "u_threshold._396_",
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
reason = "core reset port, asserted asynchronously and released through the two-stage reset synchronizer on clk. Its assertion also reaches the ring core half, which is on the ring reset. The status word can change under a status copy, so a copy goes out three edges after its take, and only if core_running, read through a two-flop synchronizer, was the same at the edges before and after the take. The fresh-copy request toggle can resolve either way, and both are valid requests. The crossing search does not follow reset domains, and an own check simulates these"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
to = ["u_ring.u_node_reset_sync.stage1", "u_ring.u_link_reset_sync.stage1"]
modes = ["func"]
reason = "ring reset port, through a two-flop synchronizer without a clear on each side: on ring_clk for the ring node and on clk for the core half of the handshakes. Each side enters and leaves reset at its own clock's edges, so the node's held configuration copy only loads from settled registers and the core half's two toggles clear at one edge. Both reset nets are timed with recovery and removal on their clocks"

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
