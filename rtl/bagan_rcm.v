// ==========================================================================
// bagan_rcm.v
// RPC phi-eta cluster matcher, top level
// ==========================================================================

module bagan_rcm #(
    parameter PHI_CLUSTERS = 3
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          ring_clk,
    input  wire          ring_rst_n,

    // Strip words, west edge
    input  wire          strip_valid,
    input  wire          strip_first,
    input  wire [11:0]   strip_bx,
    input  wire [255:0]  strip_word,

    // Segment words, north edge
    input  wire          seg_valid,
    input  wire          seg_first,
    input  wire [11:0]   seg_bx,
    input  wire [127:0]  seg_word,

    // Match words, east edge
    output wire          match_valid,
    output wire          match_first,
    output wire [11:0]   match_bx,
    output wire [191:0]  match_word,

    // Register ring, south edge
    input  wire          ring_in_valid,
    input  wire [15:0]   ring_in_data,
    output wire          ring_out_valid,
    output wire [15:0]   ring_out_data,

    // Test
    input  wire          scan_en,
    input  wire          scan_mode,
    input  wire [7:0]    scan_in,
    output wire [7:0]    scan_out
);

    genvar layer;

    // ======================================================================
    // Resets
    // ======================================================================

    // Each domain also sees the other domain's reset through a synchronizer
    // of its own clock, so that either reset clears both ends of the ring
    // handshake without one domain's flops being reset by the other's pin.
    wire reset_n;
    wire ring_reset_n;
    wire ring_reset_core_n;
    wire core_reset_ring_n;

    rcm_reset_sync u_core_reset (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (reset_n)
    );

    rcm_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .reset_in_n  (ring_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (ring_reset_n)
    );

    rcm_reset_sync u_ring_reset_core (
        .clk         (clk),
        .reset_in_n  (ring_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (ring_reset_core_n)
    );

    rcm_reset_sync u_core_reset_ring (
        .clk         (ring_clk),
        .reset_in_n  (rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (core_reset_ring_n)
    );

    // ======================================================================
    // Strip capture and cluster builders
    // ======================================================================

    wire [767:0]                mask;
    wire                        crossing_boundary;
    wire                        event_crossing;
    wire                        event_strip_error;
    wire                        event_overflow;
    wire                        event_seg_drop;

    wire                        frame_start;
    wire                        frame_second;
    wire                        frame_third;
    wire [11:0]                 frame_bx;

    wire [2:0]                  pair_start;
    wire [35:0]                 pair_bx;
    wire [2:0]                  pair_strip_error;
    wire [2:0]                  pair_seg_error;
    wire [6*PHI_CLUSTERS-1:0]   phi_valid;
    wire [48*PHI_CLUSTERS-1:0]  phi_centre;
    wire [42*PHI_CLUSTERS-1:0]  phi_width;
    wire [5:0]                  phi_overflow;
    wire [11:0]                 eta_valid;
    wire [71:0]                 eta_centre;
    wire [71:0]                 eta_width;
    wire [5:0]                  eta_overflow;

    rcm_strip_capture #(
        .PHI_CLUSTERS (PHI_CLUSTERS)
    ) u_strip_capture (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .strip_valid       (strip_valid),
        .strip_first       (strip_first),
        .strip_bx          (strip_bx),
        .strip_word        (strip_word),
        .mask              (mask),
        .crossing_boundary (crossing_boundary),
        .event_crossing    (event_crossing),
        .event_strip_error (event_strip_error),
        .event_overflow    (event_overflow),
        .frame_start       (frame_start),
        .frame_second      (frame_second),
        .frame_third       (frame_third),
        .frame_bx          (frame_bx),
        .pair_start        (pair_start),
        .pair_bx           (pair_bx),
        .pair_strip_error  (pair_strip_error),
        .phi_valid         (phi_valid),
        .phi_centre        (phi_centre),
        .phi_width         (phi_width),
        .phi_overflow      (phi_overflow),
        .eta_valid         (eta_valid),
        .eta_centre        (eta_centre),
        .eta_width         (eta_width),
        .eta_overflow      (eta_overflow)
    );

    // ======================================================================
    // Segment capture and geometry lookups
    // ======================================================================

    wire [5:0]    read_first;
    wire [5:0]    read_second;
    wire [53:0]   first_index;
    wire [53:0]   second_index;
    wire [11:0]   layer_seg_valid;
    wire [35:0]   layer_seg_quality;
    wire [11:0]   layer_seg_slot;
    wire [71:0]   layer_seg_phi_low;

    rcm_segment_capture u_segment_capture (
        .clk               (clk),
        .reset_n           (reset_n),
        .scan_en           (scan_en),
        .seg_valid         (seg_valid),
        .seg_first         (seg_first),
        .seg_bx            (seg_bx),
        .seg_word          (seg_word),
        .frame_start       (frame_start),
        .frame_second      (frame_second),
        .frame_third       (frame_third),
        .frame_bx          (frame_bx),
        .read_first        (read_first),
        .read_second       (read_second),
        .first_index       (first_index),
        .second_index      (second_index),
        .pair_seg_error    (pair_seg_error),
        .layer_seg_valid   (layer_seg_valid),
        .layer_seg_quality (layer_seg_quality),
        .layer_seg_slot    (layer_seg_slot),
        .layer_seg_phi_low (layer_seg_phi_low),
        .event_seg_drop    (event_seg_drop)
    );

    wire          table_request;
    wire          table_write;
    wire [2:0]    table_layer;
    wire [8:0]    table_index;
    wire [31:0]   table_write_data;
    wire [5:0]    table_done;
    wire [191:0]  table_read_data;
    wire [383:0]  seg_entry;

    generate
        for (layer = 0; layer < 6; layer = layer + 1) begin : g_lookup
            rcm_geometry_lookup #(
                .LAYER (layer)
            ) u_lookup (
                .clk              (clk),
                .reset_n          (reset_n),
                .scan_en          (scan_en),
                .scan_mode        (scan_mode),
                .read_first       (read_first[layer]),
                .read_second      (read_second[layer]),
                .first_index      (first_index[layer*9 +: 9]),
                .second_index     (second_index[layer*9 +: 9]),
                .entry            (seg_entry[layer*64 +: 64]),
                .table_request    (table_request),
                .table_write      (table_write),
                .table_layer      (table_layer),
                .table_index      (table_index),
                .table_write_data (table_write_data),
                .table_read_data  (table_read_data[layer*32 +: 32]),
                .table_done       (table_done[layer])
            );
        end
    endgenerate

    // ======================================================================
    // Distances and claims, one slice a layer
    // ======================================================================

    wire [575:0] record;

    generate
        for (layer = 0; layer < 6; layer = layer + 1) begin : g_match
            wire                       stage_valid;
            wire [21:0]                stage_predicted;
            wire [2*PHI_CLUSTERS-1:0]  stage_in_window;
            wire [8*PHI_CLUSTERS-1:0]  stage_phi_centre;
            wire [7*PHI_CLUSTERS-1:0]  stage_phi_width;
            wire [3:0]                 stage_eta_choice;
            wire [11:0]                stage_eta_centre;
            wire [11:0]                stage_eta_width;
            wire [1:0]                 stage_seg_valid;
            wire [5:0]                 stage_seg_quality;
            wire                       stage_first_slot;
            wire [3:0]                 stage_errors;

            rcm_distance #(
                .PHI_CLUSTERS (PHI_CLUSTERS)
            ) u_distance (
                .clk               (clk),
                .reset_n           (reset_n),
                .scan_en           (scan_en),
                .pair_start        (pair_start[layer/2]),
                .pair_strip_error  (pair_strip_error[layer/2]),
                .pair_seg_error    (pair_seg_error[layer/2]),
                .phi_valid         (phi_valid[layer*PHI_CLUSTERS +: PHI_CLUSTERS]),
                .phi_centre        (phi_centre[layer*8*PHI_CLUSTERS +: 8*PHI_CLUSTERS]),
                .phi_width         (phi_width[layer*7*PHI_CLUSTERS +: 7*PHI_CLUSTERS]),
                .phi_overflow      (phi_overflow[layer]),
                .eta_valid         (eta_valid[layer*2 +: 2]),
                .eta_centre        (eta_centre[layer*12 +: 12]),
                .eta_width         (eta_width[layer*12 +: 12]),
                .eta_overflow      (eta_overflow[layer]),
                .seg_valid         (layer_seg_valid[layer*2 +: 2]),
                .seg_quality       (layer_seg_quality[layer*6 +: 6]),
                .seg_slot          (layer_seg_slot[layer*2 +: 2]),
                .seg_phi_low       (layer_seg_phi_low[layer*12 +: 12]),
                .seg_entry         (seg_entry[layer*64 +: 64]),
                .stage_valid       (stage_valid),
                .stage_predicted   (stage_predicted),
                .stage_in_window   (stage_in_window),
                .stage_phi_centre  (stage_phi_centre),
                .stage_phi_width   (stage_phi_width),
                .stage_eta_choice  (stage_eta_choice),
                .stage_eta_centre  (stage_eta_centre),
                .stage_eta_width   (stage_eta_width),
                .stage_seg_valid   (stage_seg_valid),
                .stage_seg_quality (stage_seg_quality),
                .stage_first_slot  (stage_first_slot),
                .stage_errors      (stage_errors)
            );

            rcm_claim #(
                .PHI_CLUSTERS (PHI_CLUSTERS)
            ) u_claim (
                .clk               (clk),
                .reset_n           (reset_n),
                .scan_en           (scan_en),
                .stage_valid       (stage_valid),
                .stage_predicted   (stage_predicted),
                .stage_in_window   (stage_in_window),
                .stage_phi_centre  (stage_phi_centre),
                .stage_phi_width   (stage_phi_width),
                .stage_eta_choice  (stage_eta_choice),
                .stage_eta_centre  (stage_eta_centre),
                .stage_eta_width   (stage_eta_width),
                .stage_seg_valid   (stage_seg_valid),
                .stage_seg_quality (stage_seg_quality),
                .stage_first_slot  (stage_first_slot),
                .stage_errors      (stage_errors),
                .record            (record[layer*96 +: 96])
            );
        end
    endgenerate

    // ======================================================================
    // Output formatter
    // ======================================================================

    rcm_output_formatter u_output_formatter (
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .pair_start  (pair_start),
        .crossing_bx (pair_bx[11:0]),
        .record      (record),
        .match_valid (match_valid),
        .match_first (match_first),
        .match_bx    (match_bx),
        .match_word  (match_word)
    );

    // ======================================================================
    // Register ring and configuration
    // ======================================================================

    wire          req_toggle;
    wire          req_write;
    wire [15:0]   req_address;
    wire [31:0]   req_data;
    wire          ack_toggle;
    wire [31:0]   ack_data;

    rcm_ring_node u_ring_node (
        .ring_clk          (ring_clk),
        .ring_reset_n      (ring_reset_n),
        .core_reset_ring_n (core_reset_ring_n),
        .scan_en           (scan_en),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data),
        .req_toggle        (req_toggle),
        .req_write         (req_write),
        .req_address       (req_address),
        .req_data          (req_data),
        .ack_toggle        (ack_toggle),
        .ack_data          (ack_data)
    );

    rcm_config u_config (
        .clk               (clk),
        .reset_n           (reset_n),
        .ring_reset_core_n (ring_reset_core_n),
        .scan_en           (scan_en),
        .req_toggle        (req_toggle),
        .req_write         (req_write),
        .req_address       (req_address),
        .req_data          (req_data),
        .ack_toggle        (ack_toggle),
        .ack_data          (ack_data),
        .crossing_boundary (crossing_boundary),
        .mask              (mask),
        .table_request     (table_request),
        .table_write       (table_write),
        .table_layer       (table_layer),
        .table_index       (table_index),
        .table_write_data  (table_write_data),
        .table_done        (table_done),
        .table_read_data   (table_read_data),
        .event_crossing    (event_crossing),
        .event_strip_error (event_strip_error),
        .event_seg_drop    (event_seg_drop),
        .event_overflow    (event_overflow)
    );

    // ======================================================================
    // Scan chains
    // ======================================================================

    // The chains are stitched in the layout flow, which rewires these
    // outputs; scan_in is read only by the stitched netlist.
    assign scan_out = 8'd0;

endmodule
