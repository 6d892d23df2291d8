# ==========================================================================
# bagan_rcm_metal.toml
# Sign-off configuration of the metal-change revision
# ==========================================================================

# Sign-off reads design.json's sources and the bench's test cases from the
# folder it runs in, so this file is run from inside the metal-change
# revision's tree (make metal-tree), where design.json is the patched one.
include = "signoff/bagan_rcm.limits.toml"
design  = "design.json"
patience = 4

# The metal-change layout run folder, and the production (final) revision's
# run folder whose routed database it starts from
[vars]
flow       = "../../metal_flow"
production = "../../final_flow"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# --------------------------------------------------------------------------
# Frozen base layers, outline and pins
# --------------------------------------------------------------------------

[frozen]
start  = "$production/final.odb"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the metal-change revision is the production revision's routed database changed on Metal1 to Metal4 and their vias only, with spare cells, so its base layers, ports, pins, pin order and outline are held to the production database"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# --------------------------------------------------------------------------
# Scan, added after synthesis
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties scan_out low"

# --------------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node/req_toggle*", "u_config/ack_toggle*"]
reason = "request and reply toggles of the ring handshake, each taken through rcm_sync (u_config/u_req_sync, u_ring_node/u_ack_sync) in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node/req_write*", "u_ring_node/req_address*", "u_ring_node/req_data*"]
reason = "held from before the request toggle flips until the reply; the core copies them only on the edge that leaves u_config/u_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_config/ack_data*"]
reason = "held from before the reply toggle flips; the node loads them only on the edge that leaves u_ring_node/u_ack_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through rcm_reset_sync in each domain (u_core_reset, u_core_reset_ring, u_ring_reset, u_ring_reset_core)"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["scan_shift"]
reason = "scan_mode hands both reset pins past their synchronizers to the registers, and the tester holds them inactive while the chains shift"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

# Each segment slot's bend bits 6:0 and reserved bits 31:26. The table
# index takes only bend[9:7], and the interface ignores the reserved bits.
[[allow]]
what   = "unread_input"
names  = [
    "seg_word[12]", "seg_word[13]", "seg_word[14]", "seg_word[15]", "seg_word[16]", "seg_word[17]", "seg_word[18]",
    "seg_word[26]", "seg_word[27]", "seg_word[28]", "seg_word[29]", "seg_word[30]", "seg_word[31]", "seg_word[44]",
    "seg_word[45]", "seg_word[46]", "seg_word[47]", "seg_word[48]", "seg_word[49]", "seg_word[50]", "seg_word[58]",
    "seg_word[59]", "seg_word[60]", "seg_word[61]", "seg_word[62]", "seg_word[63]", "seg_word[76]", "seg_word[77]",
    "seg_word[78]", "seg_word[79]", "seg_word[80]", "seg_word[81]", "seg_word[82]", "seg_word[90]", "seg_word[91]",
    "seg_word[92]", "seg_word[93]", "seg_word[94]", "seg_word[95]", "seg_word[108]", "seg_word[109]", "seg_word[110]",
    "seg_word[111]", "seg_word[112]", "seg_word[113]", "seg_word[114]", "seg_word[122]", "seg_word[123]", "seg_word[124]",
    "seg_word[125]", "seg_word[126]", "seg_word[127]"
]
reason = "bend bits 6:0 and reserved bits 31:26 of every segment slot are not used by the matching rules"
