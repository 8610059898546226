include = "signoff/aizpute_nhc.limits.toml"
design = "design.json"

[files]
synth = "build/aizpute_nhc/1_synth.v"
odb = "build/aizpute_nhc/6_final.odb"
gds = "build/aizpute_nhc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aizpute_nhc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aizpute_nhc.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "nhc_port"
lef = "build/nhc_port/nhc_port.lef"
gds = "build/nhc_port/6_final.gds"
lib = { slow = "build/nhc_port/nhc_port_ss.lib", typical = "build/nhc_port/nhc_port_tt.lib", fast = "build/nhc_port/nhc_port_ff.lib" }

# Scan chains are stitched after placement. The RTL passes each scan_in
# straight to its scan_out, and the clock gates already take scan_en.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[coverage.exclude]]
module = "nhc_queue_engine"
text = ["if (overrun) begin"]
reason = "no descriptor from the top finds every slot busy: drive_limit is at most QUEUE_DEPTH and the top counts a unit as held until its slot is free"

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# second review of the plan, cases 2 and 6
[[fault]]
patch = "tests/faults/head_only_on_match.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lane_gate_by_owner.patch"
fails = "bench"

# second review of the plan, case 5
[[fault]]
patch = "tests/faults/tx_valid_async_reset.patch"
fails = "bench"

# review of the split read path, case 1: far words one cycle late
[[fault]]
patch = "tests/faults/far_path_extra_cycle.patch"
fails = "bench"

# Each partition synchronizes its own resets, which its own crossings check
# proves; at the top its pins are the end of the raw reset.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "p*_rx_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.ring_rst_n", "u_port*.rx_rst_n"]
reason = "raw resets into the partitions, each synchronized inside the partition in every domain that it clears"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "the top's core and ring resets enter their domains through two-flop synchronizers"

# The partition's view times the forwarded bus from its tx_fclk pin, but five
# bits of the bus (tx_data[134] to [138]) are tied low inside the partition,
# so the view gives them a constant function and no arc, and their pins show
# as unclocked sources; they run straight to the top's pins.
[[crossing]]
scheme = "other"
from = ["u_port*.tx_data[134]", "u_port*.tx_data[135]", "u_port*.tx_data[136]", "u_port*.tx_data[137]", "u_port*.tx_data[138]"]
to = ["p*_tx_data[134]", "p*_tx_data[135]", "p*_tx_data[136]", "p*_tx_data[137]", "p*_tx_data[138]"]
reason = "bits of the forwarded bus that the partition ties low, wired straight to the top's pins"

# ring node 8's four-phase handshake, as in the partitions' nodes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_handshake.ring_req_q", "u_ring_node.u_handshake.core_ack_q"]
reason = "request and acknowledge of the four-phase ring handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_handshake.ring_write_q", "u_ring_node.u_handshake.ring_addr_q", "u_ring_node.u_handshake.ring_data_q"]
reason = "ring request held from the request's rise until its acknowledge, taken on core_clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_handshake.core_response_data_q", "u_ring_node.u_handshake.core_response_error_q"]
reason = "response held until the request falls, taken on ring_clk after the synchronized acknowledge"
