include = "signoff/mbrec.limits.toml"
name = "mbrec_eco"
design = "$build/eco/src/design.json"

[vars]
build = "build/mbrec"

[files]
synth = "$build/eco/synth/mbrec.v"
def = "$build/eco/mbrec_final.def"
gds = "$build/eco/mbrec.gds"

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
