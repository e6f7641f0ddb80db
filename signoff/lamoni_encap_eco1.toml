include = "signoff/lamoni_encap.limits.toml"
design = "design.json"
patience = 4

# ECO 1 on the main flow's routed database: hold margin at FF for flat timing at the top.
# The ECO swaps cell thresholds and nothing else, so the design, its constraints and its
# exceptions are those of lamoni_encap.toml.
[vars]
eco = "build/eco1"
start = "build/pnr"

[files]
synth = "build/synth/lamoni_encap.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# Corners on the approved view, built by make celllist
[[corner]]
name = "SS"
lib = "build/celllist/*_SS_*.lib"

[[corner]]
name = "TT"
lib = "build/celllist/*_TT_*.lib"

[[corner]]
name = "FF"
lib = "build/celllist/*_FF_*.lib"

# fakeram7_64x256 ships only an empty stub, and the kit's other models OR writes into the array
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/lamoni_encap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lamoni_encap_shift.sdc"]

# Descriptor bits that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["in_desc[30]", "in_desc[31]", "in_desc[32]", "in_desc[33]", "in_desc[34]", "in_desc[35]", "in_desc[36]", "in_desc[37]", "in_desc[38]", "in_desc[39]", "in_desc[40]", "in_desc[41]", "in_desc[42]", "in_desc[43]", "in_desc[44]", "in_desc[45]", "in_desc[46]", "in_desc[47]"]
reason = "input descriptor bits 30 to 47 are not used and not carried to the output"

[[allow]]
what = "constant_output"
names = ["out_desc[47]"]
reason = "output descriptor bit 47 is always 0"

# Ring crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_node.ring_reset_flag", "u_ring_cdc.ack", "u_ring_cdc.ack_seq", "u_ring_cdc.core_reset_flag"]
reason = "the four-phase handshake and each domain's reset state cross through lamoni_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_seq", "u_ring_node.req_write", "u_ring_node.command_space", "u_ring_node.command_index", "u_ring_node.req_data"]
reason = "the command is held stable while req is high and copied by the core after the synchronized req rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.ack_data"]
reason = "the read data is held stable while ack is high and copied by the node after the synchronized ack"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low, and the layout gates each scan_out with scan_en, so it is 0 whenever scan_en is low"

# The main flow's routed database is the start: only the swapped cells may differ
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# ECO targets: 6 ps of hold at every endpoint, for the 4 to 6 ps that flat timing at the top
# reads worse inside a block, and setup kept met
[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "setup_slack_ns"
min = 0.0
