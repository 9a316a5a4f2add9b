# The macros, crossings and settings that every configuration of the layout judges alike

# register files, typical views only
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["dp_rst_n", "core_rst_n", "phy_rst_n", "ring_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

# crossings between clock domains
[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_core_mux.u_fast_enable", "u_clocks.u_core_mux.u_slow_enable"]
gated_by = ["u_core.u_config.core_rate"]
reason = "each core clock asks to run only while the other one's enable is low, and the request passes two flops on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_config.core_rate"]
gated_by = ["u_clocks.u_core_mux.u_fast_enable", "u_clocks.u_core_mux.u_slow_enable"]
reason = "the rate select reaches the idle clock's enable through the same two flops, combined with the running clock's enable, which changes only after the select"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_queue.write_count_gray", "u_core.u_packetizer.release_count_gray", "u_core.u_packetizer.line_release_count_gray", "u_core.u_lanes.write_count_gray", "u_core.u_lanes.u_phy.read_count_gray"]
reason = "free-running Gray counts of queued lines, released words and lane FIFO words, each bit through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.dp_apply_req", "u_ring.core_apply_req", "u_ingest.u_config.apply_ack", "u_core.u_config.apply_ack", "u_ingest.u_config.layout_req", "u_core.u_config.layout_ack"]
reason = "apply and layout request toggles and their acknowledges, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_config.configured", "u_core.u_config.configured", "u_ingest.u_tracker.drained", "u_ingest.event_toggle", "u_core.u_scheduler.g_model*.u_model.event_high", "u_core.u_scheduler.g_model*.u_model.event_low", "u_core.u_lanes.u_phy.event_underrun"]
reason = "status toggles and the configured and drained levels reach the ring through two flops"

[[crossing]]
scheme = "reset"
from = ["u_clocks.u_dp_reset.u_second", "u_clocks.u_core_reset.u_second", "u_clocks.u_phy_reset.u_second", "u_clocks.u_ring_reset.u_second", "u_clocks.u_core_ring_reset_sync.q"]
reason = "a synchronized reset holds the other datapath domains in their flush, and the ring reset holds off the apply receivers, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_*"]
reason = "staged fields hold still from an apply request until both domains acknowledge, and a domain loads them only when its synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_config.chunk_size", "u_ingest.u_config.lines_per_frame", "u_ingest.u_config.region_base", "u_ingest.u_config.region_size", "u_ingest.u_config.slices_per_line"]
reason = "the dp layout holds still behind the layout toggle, and the core loads it only when the synchronized toggle flips"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_queue.entry_end"]
reason = "a line queue entry type holds still until the entry is released, and the core reads it only after the synchronized write count has passed it"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

[power]
workload = "test=workload48"

# branches that only an open clock gate can reach
[[coverage.exclude]]
module = "itchen_rate_model"
text = ["end else if (beat) begin"]
reason = "the level registers are clocked through u_level_gate, enabled by clear || refresh || beat, the three conditions of this if chain, so with scan_en low every edge finds one of them true and the implied else never runs; scan_en opens the gate only in shift, where the flops take their scan inputs. The taken arm on this line, which every run reaches, is left out with it"

[[coverage.exclude]]
module = "itchen_slice_reader"
text = ["end else if (issue && bytes_to_read != 9'd0) begin"]
reason = "the packet registers are clocked through u_packet_gate, enabled by start_take || (issue && bytes_to_read != 0), exactly the two conditions of this if, so with scan_en low the implied else never runs; scan_en opens the gate only in shift, where the flops take their scan inputs. The taken arm on this line, which every run reaches, is left out with it"
