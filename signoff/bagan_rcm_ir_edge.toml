# ==========================================================================
# bagan_rcm_ir_edge.toml
# IR-drop study, supplies at the strap ends
# ==========================================================================

include = "signoff/bagan_rcm.toml"

# The chip feeds the block only where each TopMetal2 strap meets the west
# and the east die edge, so the straps carry the current along their whole
# length. Each point is the centre of a strap end's 2 um pin box.
[power.sources]
VDD = [
    ["TopMetal2",    1.00,   62.74], ["TopMetal2", 1495.64,   62.74],
    ["TopMetal2",    1.00,  138.34], ["TopMetal2", 1495.64,  138.34],
    ["TopMetal2",    1.00,  213.94], ["TopMetal2", 1495.64,  213.94],
    ["TopMetal2",    1.00,  289.54], ["TopMetal2", 1495.64,  289.54],
    ["TopMetal2",    1.00,  365.14], ["TopMetal2", 1495.64,  365.14],
    ["TopMetal2",    1.00,  440.74], ["TopMetal2", 1495.64,  440.74],
    ["TopMetal2",    1.00,  516.34], ["TopMetal2", 1495.64,  516.34],
    ["TopMetal2",    1.00,  591.94], ["TopMetal2", 1495.64,  591.94],
    ["TopMetal2",    1.00,  667.54], ["TopMetal2", 1495.64,  667.54],
    ["TopMetal2",    1.00,  743.14], ["TopMetal2", 1495.64,  743.14],
    ["TopMetal2",    1.00,  818.74], ["TopMetal2", 1495.64,  818.74],
    ["TopMetal2",    1.00,  894.34], ["TopMetal2", 1495.64,  894.34],
    ["TopMetal2",    1.00,  969.94], ["TopMetal2", 1495.64,  969.94],
    ["TopMetal2",    1.00, 1045.54], ["TopMetal2", 1495.64, 1045.54]
]
VSS = [
    ["TopMetal2",    1.00,   24.94], ["TopMetal2", 1495.64,   24.94],
    ["TopMetal2",    1.00,  100.54], ["TopMetal2", 1495.64,  100.54],
    ["TopMetal2",    1.00,  176.14], ["TopMetal2", 1495.64,  176.14],
    ["TopMetal2",    1.00,  251.74], ["TopMetal2", 1495.64,  251.74],
    ["TopMetal2",    1.00,  327.34], ["TopMetal2", 1495.64,  327.34],
    ["TopMetal2",    1.00,  402.94], ["TopMetal2", 1495.64,  402.94],
    ["TopMetal2",    1.00,  478.54], ["TopMetal2", 1495.64,  478.54],
    ["TopMetal2",    1.00,  554.14], ["TopMetal2", 1495.64,  554.14],
    ["TopMetal2",    1.00,  629.74], ["TopMetal2", 1495.64,  629.74],
    ["TopMetal2",    1.00,  705.34], ["TopMetal2", 1495.64,  705.34],
    ["TopMetal2",    1.00,  780.94], ["TopMetal2", 1495.64,  780.94],
    ["TopMetal2",    1.00,  856.54], ["TopMetal2", 1495.64,  856.54],
    ["TopMetal2",    1.00,  932.14], ["TopMetal2", 1495.64,  932.14],
    ["TopMetal2",    1.00, 1007.74], ["TopMetal2", 1495.64, 1007.74]
]
