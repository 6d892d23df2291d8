# ==========================================================================
# pin_order.tcl
# Frozen pin order of bagan_rcm, edge by edge
# ==========================================================================

# Each list runs along its edge in the order given: the west edge from
# north to south, the north and south edges from west to east, the east
# edge from north to south. The base and final revisions share this file.

proc bits {name msb lsb} {
    set names {}
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
        lappend names "${name}\[$bit\]"
    }
    return $names
}

proc ascending {name msb lsb} {
    return [lreverse [bits $name $msb $lsb]]
}

# West edge: builder A's half of the strip words, the frame fields, then
# builder B's half
set pin_order(west) [concat \
    [ascending strip_word 127 0] \
    [list strip_valid strip_first] \
    [ascending strip_bx 11 0] \
    [ascending strip_word 255 128]]

# North edge, west strip
set pin_order(north) [concat \
    [list seg_valid seg_first] \
    [ascending seg_bx 11 0] \
    [ascending seg_word 127 0]]

# East edge between the table rows, bits 95:0 in the north half
set pin_order(east) [concat \
    [ascending match_word 95 0] \
    [list match_valid match_first] \
    [ascending match_bx 11 0] \
    [ascending match_word 191 96]]

# South edge, west strip: test, clocks and resets, then the ring
set pin_order(south) [concat \
    [ascending scan_in 7 0] \
    [ascending scan_out 7 0] \
    [list scan_en scan_mode rst_n clk ring_clk ring_rst_n ring_in_valid] \
    [ascending ring_in_data 15 0] \
    [list ring_out_valid] \
    [ascending ring_out_data 15 0]]
