include = "signoff/pollino_mos.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pollino_mos/synth/pollino_mos.v"
def = "build/pollino_mos/final/pollino_mos.def"
gds = "build/pollino_mos/final/pollino_mos.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = false

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["tile_req_tdata[22]", "tile_req_tdata[23]"]
reason = "the request word pads the 22-bit tile index to three bytes with zeros, as the interface specifies"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "scan_mode bypasses both reset synchronizers in test, and both resets are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.request", "u_config_ring.acknowledge", "u_config_ring.want", "u_config_ring.status_request", "u_config_ring.status_acknowledge"]
reason = "request and acknowledge levels of the two four-phase handshakes between the ring and core clocks"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset.stage*", "u_config_ring.ring_reset.stage*", "u_config_ring.status_reset.stage*"]
reason = "both resets are asserted asynchronously and released through two-stage reset synchronizers, rst_n in the clk domain and ring_rst_n in the ring_clk domain and, for the core's side of the status handshake, in the clk domain"

[[crossing]]
scheme = "reset"
from = ["u_config_ring.ring_reset.stage2"]
reason = "the core watches the ring's synchronized reset through a synchronizer of its own, to drop its valid settings while the ring is in reset"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
to = ["u_config_ring.core_reset_sync.stage*"]
reason = "the core's synchronized reset clears the ring's watch of it, a two-stage reset synchronizer on ring_clk, at once and is released through it, so that the ring sees every core reset, however short against ring_clk. The watch reaches the ring's transfer logic only through two more ring_clk stages (core_live_stages), so no flip-flop of that logic takes the reset as data between its edges"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.holding", "u_config_ring.status_hold"]
reason = "neither word has a reset, and each is held still from before its request rises until the handshake ends: the status word until its acknowledge has returned and fallen, since a core reset alone leaves the status handshake running, and the settings word until its acknowledge returns or, while the ring sees the core in reset, until a ring_clk cycle after the ring has dropped its request"

[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM view's load limit on A_DOUT lies below the one short wire to the capture register under the pin"
