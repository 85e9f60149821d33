include = "signoff/tag_top.limits.toml"
design = "designs/tag_top.json"
# sixteen tiles flat in the decks and the gate-level runs
patience = 4

[files]
synth = "build/tag_top/synth.v"
odb = "build/tag_top/final.odb"
gds = "build/tag_top/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# power over the sustained stream of the workload run, after configuration
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/tag_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tag_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flop but the reset synchronizers' for its scan flop and stitches chains 8 to 10 after global placement"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_n", "u_core_reset.stage2_n"]
modes = ["func"]
reason = "core reset synchronizer, asserted by the pin and released on core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1_n", "u_ring_reset.stage2_n"]
modes = ["func"]
reason = "ring reset synchronizer, asserted by the pin and released on ring_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_config.u_core.u_ring_reset_sync.first_stage"]
modes = ["func"]
reason = "the core samples the ring reset pin through a two-stage synchronizer of its own, so that it executes no request and withdraws a pending swap while the ring is in reset"

# handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_ring.request"]
to = ["u_config.u_core.u_request_sync.first_stage"]
reason = "request of the four-phase handshake, a ring register into a two-stage core synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_core.acknowledge"]
to = ["u_config.u_ring.u_acknowledge_sync.first_stage"]
reason = "acknowledge of the four-phase handshake, a core register into a two-stage ring synchronizer"

# held request
[[crossing]]
scheme = "qualified"
from = ["u_config.u_ring.request_command", "u_config.u_ring.request_address"]
to = ["u_config.u_core.response_refused", "u_config.u_core.sram_addr", "u_config.u_core.sram_en", "u_config.u_core.sram_we", "u_config.u_core.step_respond", "u_config.u_core.swap_pending", "u_config.u_core.u_word_gate.u_icg.ENA"]
gated_by = ["u_config.u_core.u_request_sync.sync_out"]
reason = "the ring changes the command only on the edge that raises the request and rejects address writes while a command is in flight, and the core decodes and loads them only on a start, which needs the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_ring.u_buffer.g_byte*.stored"]
to = ["u_config.u_core.response_word"]
gated_by = ["u_config.u_core.u_request_sync.sync_out"]
reason = "the ring rejects buffer writes while a command is in flight, and the core's word register takes the SRAM write buffer only when a write starts on the synchronized request"

# held response
[[crossing]]
scheme = "qualified"
from = ["u_config.u_core.response_refused", "u_config.u_core.response_status", "u_config.u_core.response_dropped_headers", "u_config.u_core.response_dropped_constituents", "u_config.u_core.response_ignored_boundaries"]
to = ["u_config.u_ring.refused", "u_config.u_ring.core_status", "u_config.u_ring.dropped_headers", "u_config.u_ring.dropped_constituents", "u_config.u_ring.ignored_boundaries", "u_config.u_ring.u_shadow.written", "u_config.u_ring.u_shadow.u_marks_gate.u_icg.ENA", "u_config.u_ring.u_buffer.g_byte*.stored", "u_config.u_ring.u_buffer.g_byte*.u_gate.u_icg.ENA"]
gated_by = ["u_config.u_ring.u_acknowledge_sync.sync_out"]
reason = "the core writes the outcome, status and counters no later than the edge that raises the acknowledge and keeps them until the next request starts, and the ring copies them only on a capture, which needs the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_core.response_word"]
to = ["u_config.u_ring.u_buffer.g_byte*.stored"]
gated_by = ["u_config.u_ring.u_acknowledge_sync.sync_out"]
reason = "the core writes the read word on the edge that raises the acknowledge and keeps it until the next request starts, and the ring loads it into the buffer only on the capture of a read response"

# shadow parameters
[[crossing]]
scheme = "qualified"
from = ["u_config.u_ring.u_shadow.g_byte*.stored"]
to = ["u_broadcast.active_conv", "u_frontend.shift_pt", "u_frontend.shift_eta", "u_frontend.shift_phi", "u_head.u_decide.threshold", "u_head.u_dense.head4", "u_head.u_dense.head5"]
gated_by = ["u_config.u_core.u_request_sync.sync_out"]
reason = "the active registers load only with the swap token, which needs a pending swap that only an arm started on the synchronized request sets, and the ring rejects shadow writes from the arm until a response shows the swap neither pending nor running"

# the hardened tile, by the views of its routed layout
[[macro]]
name = "tag_tile"
gds = "build/tag_tile/final.gds"
lef = "build/tag_tile/abstract/tag_tile.lef"
lib = { slow = "build/tag_tile/abstract/tag_tile_slow.lib", typical = "build/tag_tile/abstract/tag_tile_typical.lib", fast = "build/tag_tile/abstract/tag_tile_fast.lib" }
