// ==========================================================================
// rcm_strip_capture.v
// Strip input, crossing framing, cluster builders and registers
// ==========================================================================

module rcm_strip_capture #(
    parameter PHI_CLUSTERS = 4
) (
    input  wire                         clk,
    input  wire                         reset_n,
    input  wire                         scan_en,

    // Strip port
    input  wire                         strip_valid,
    input  wire                         strip_first,
    input  wire [11:0]                  strip_bx,
    input  wire [255:0]                 strip_word,

    // Configuration and counters
    input  wire [767:0]                 mask,
    output wire                         crossing_boundary,
    output reg                          event_crossing,
    output reg                          event_strip_error,
    output reg                          event_overflow,

    // Frame position of the word in the input register
    output wire                         frame_start,
    output wire                         frame_second,
    output wire                         frame_third,
    output wire [11:0]                  frame_bx,

    // Slice bus
    output wire [2:0]                   pair_start,
    output wire [35:0]                  pair_bx,
    output wire [2:0]                   pair_strip_error,
    output wire [6*PHI_CLUSTERS-1:0]    phi_valid,
    output wire [48*PHI_CLUSTERS-1:0]   phi_centre,
    output wire [42*PHI_CLUSTERS-1:0]   phi_width,
    output wire [5:0]                   phi_overflow,
    output wire [11:0]                  eta_valid,
    output wire [71:0]                  eta_centre,
    output wire [71:0]                  eta_width,
    output wire [5:0]                   eta_overflow
);

    localparam CLUSTER_BITS = 16 * PHI_CLUSTERS + 28;

    genvar pair;
    genvar layer;

    // ======================================================================
    // Input register
    // ======================================================================

    wire input_clk;

    rcm_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (strip_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    reg [255:0] input_word;
    reg [11:0]  input_bx;
    wire [255:0] input_mask;

    // The word is masked on its way in, so builder stage 1 starts from a
    // register (run r09: a shared mask select register drove 256 mask
    // gates ahead of stage 1).
    always @(posedge input_clk) begin
        input_word <= strip_word & input_mask;
        input_bx   <= strip_bx;
    end

    // The framing registers steer the SRAM reads, so they take a synchronous
    // clear and never an asynchronous reset.
    reg input_valid;
    reg input_first;

    always @(posedge clk) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
            input_first <= 1'b0;
        end else begin
            input_valid <= strip_valid;
            input_first <= strip_first;
        end
    end

    // ======================================================================
    // Crossing framing
    // ======================================================================

    // Position of the word in the input register, free-running while idle
    reg        frame_open;
    reg [1:0]  position;
    reg        missing_pending;
    reg [11:0] open_bx;

    wire bx_match   = (input_bx == open_bx);
    wire word_taken = frame_open & input_valid & ~input_first & bx_match;
    wire missing    = frame_open & ~word_taken;
    wire stray_word = input_valid & ~input_first & ~frame_open;
    wire layer_present;

    assign frame_start   = input_valid & input_first & ~frame_open;
    assign frame_second  = frame_open & (position == 2'd1);
    assign frame_third   = frame_open & (position == 2'd2);
    assign frame_bx      = frame_start ? input_bx : open_bx;
    assign layer_present = frame_start | word_taken;

    // The phase runs on without traffic and realigns to an accepted word 0.
    always @(posedge clk) begin
        if (!reset_n) begin
            frame_open      <= 1'b0;
            position        <= 2'd0;
            missing_pending <= 1'b0;
        end else begin
            frame_open      <= frame_start | frame_second;
            missing_pending <= frame_second & missing;
            if (frame_start)
                position <= 2'd1;
            else if (position == 2'd2)
                position <= 2'd0;
            else
                position <= position + 2'd1;
        end
    end

    wire open_clk;

    rcm_clock_gate u_open_gate (
        .clk         (clk),
        .enable      (frame_start),
        .test_enable (scan_en),
        .gated_clk   (open_clk)
    );

    always @(posedge open_clk) begin
        open_bx <= input_bx;
    end

    // A mask word committed at the end of this cycle is used by every
    // crossing whose word 0 is on the pins after this cycle, and no
    // crossing is open across the boundary.
    assign crossing_boundary = (position == 2'd2) & ~frame_start;

    // ======================================================================
    // Layer masks
    // ======================================================================

    // Masks of the word on the pins, by the position that it takes if it is
    // accepted. The position follows from the open frame alone: a word that
    // is not accepted may take any mask, because its layers are cleared at
    // builder stage 3. A word takes the mask words of the cycle in which it
    // is on the pins, so a mask word committed at a crossing boundary
    // reaches a word 0 that is on the pins in that cycle one crossing
    // later; a commit changes one word, so every crossing still sees each
    // mask word old or new for all its layers.
    wire [2:0] select_next = {frame_second, frame_start, ~frame_start & ~frame_second};

    assign input_mask[127:0]   = ({128{select_next[0]}} & mask[0*128 +: 128]) | ({128{select_next[1]}} & mask[2*128 +: 128]) | ({128{select_next[2]}} & mask[4*128 +: 128]);
    assign input_mask[255:128] = ({128{select_next[0]}} & mask[1*128 +: 128]) | ({128{select_next[1]}} & mask[3*128 +: 128]) | ({128{select_next[2]}} & mask[5*128 +: 128]);

    // ======================================================================
    // Cluster builders
    // ======================================================================

    wire [CLUSTER_BITS-1:0] clusters_a;
    wire [CLUSTER_BITS-1:0] clusters_b;

    rcm_cluster_builder #(
        .PHI_CLUSTERS (PHI_CLUSTERS)
    ) u_builder_a (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .layer_valid  (layer_present),
        .strips       (input_word[127:0]),
        .phi_valid    (clusters_a[0 +: PHI_CLUSTERS]),
        .phi_centre   (clusters_a[PHI_CLUSTERS +: 8*PHI_CLUSTERS]),
        .phi_width    (clusters_a[9*PHI_CLUSTERS +: 7*PHI_CLUSTERS]),
        .phi_overflow (clusters_a[16*PHI_CLUSTERS]),
        .eta_valid    (clusters_a[16*PHI_CLUSTERS+1 +: 2]),
        .eta_centre   (clusters_a[16*PHI_CLUSTERS+3 +: 12]),
        .eta_width    (clusters_a[16*PHI_CLUSTERS+15 +: 12]),
        .eta_overflow (clusters_a[16*PHI_CLUSTERS+27])
    );

    rcm_cluster_builder #(
        .PHI_CLUSTERS (PHI_CLUSTERS)
    ) u_builder_b (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .layer_valid  (layer_present),
        .strips       (input_word[255:128]),
        .phi_valid    (clusters_b[0 +: PHI_CLUSTERS]),
        .phi_centre   (clusters_b[PHI_CLUSTERS +: 8*PHI_CLUSTERS]),
        .phi_width    (clusters_b[9*PHI_CLUSTERS +: 7*PHI_CLUSTERS]),
        .phi_overflow (clusters_b[16*PHI_CLUSTERS]),
        .eta_valid    (clusters_b[16*PHI_CLUSTERS+1 +: 2]),
        .eta_centre   (clusters_b[16*PHI_CLUSTERS+3 +: 12]),
        .eta_width    (clusters_b[16*PHI_CLUSTERS+15 +: 12]),
        .eta_overflow (clusters_b[16*PHI_CLUSTERS+27])
    );

    // ======================================================================
    // Crossing pipeline
    // ======================================================================

    // Word position of the layers in builder stages 1, 2 and 3
    reg [2:0] position_stage1;
    reg [2:0] position_stage2;
    reg [2:0] position_stage3;
    reg       overflow_pending;

    wire pair_overflow = clusters_a[16*PHI_CLUSTERS] | clusters_a[16*PHI_CLUSTERS+27] | clusters_b[16*PHI_CLUSTERS] | clusters_b[16*PHI_CLUSTERS+27];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            position_stage1   <= 3'b000;
            position_stage2   <= 3'b000;
            position_stage3   <= 3'b000;
            overflow_pending  <= 1'b0;
            event_crossing    <= 1'b0;
            event_strip_error <= 1'b0;
            event_overflow    <= 1'b0;
        end else begin
            position_stage1   <= {frame_third, frame_second, frame_start};
            position_stage2   <= position_stage1;
            position_stage3   <= position_stage2;
            overflow_pending  <= (position_stage2[0] | position_stage2[1]) & (pair_overflow | (position_stage2[1] & overflow_pending));
            event_crossing    <= frame_start;
            event_strip_error <= stray_word | (frame_third & (missing_pending | missing));
            event_overflow    <= position_stage2[2] & (pair_overflow | overflow_pending);
        end
    end

    // Crossing number and strip error, held for the three pairs
    wire crossing_clk;

    rcm_clock_gate u_crossing_gate (
        .clk         (clk),
        .enable      (frame_third),
        .test_enable (scan_en),
        .gated_clk   (crossing_clk)
    );

    reg [11:0] crossing_bx;
    reg        crossing_strip_error;

    always @(posedge crossing_clk) begin
        crossing_bx          <= open_bx;
        crossing_strip_error <= missing_pending | missing;
    end

    assign pair_start       = position_stage3;
    assign pair_bx          = {3{crossing_bx}};
    assign pair_strip_error = {3{crossing_strip_error}};

    // ======================================================================
    // Layer cluster registers
    // ======================================================================

    wire [6*CLUSTER_BITS-1:0] layer_clusters;

    generate
        for (pair = 0; pair < 3; pair = pair + 1) begin : g_pair
            wire                   pair_clk;
            reg [CLUSTER_BITS-1:0] even_clusters;
            reg [CLUSTER_BITS-1:0] odd_clusters;

            rcm_clock_gate u_pair_gate (
                .clk         (clk),
                .enable      (position_stage2[pair]),
                .test_enable (scan_en),
                .gated_clk   (pair_clk)
            );

            always @(posedge pair_clk) begin
                even_clusters <= clusters_a;
                odd_clusters  <= clusters_b;
            end

            assign layer_clusters[2*pair*CLUSTER_BITS +: CLUSTER_BITS]     = even_clusters;
            assign layer_clusters[(2*pair+1)*CLUSTER_BITS +: CLUSTER_BITS] = odd_clusters;
        end

        for (layer = 0; layer < 6; layer = layer + 1) begin : g_layer
            wire [CLUSTER_BITS-1:0] clusters = layer_clusters[layer*CLUSTER_BITS +: CLUSTER_BITS];

            assign phi_valid[layer*PHI_CLUSTERS +: PHI_CLUSTERS]      = clusters[0 +: PHI_CLUSTERS];
            assign phi_centre[layer*8*PHI_CLUSTERS +: 8*PHI_CLUSTERS] = clusters[PHI_CLUSTERS +: 8*PHI_CLUSTERS];
            assign phi_width[layer*7*PHI_CLUSTERS +: 7*PHI_CLUSTERS]  = clusters[9*PHI_CLUSTERS +: 7*PHI_CLUSTERS];
            assign phi_overflow[layer]                                = clusters[16*PHI_CLUSTERS];
            assign eta_valid[layer*2 +: 2]                            = clusters[16*PHI_CLUSTERS+1 +: 2];
            assign eta_centre[layer*12 +: 12]                         = clusters[16*PHI_CLUSTERS+3 +: 12];
            assign eta_width[layer*12 +: 12]                          = clusters[16*PHI_CLUSTERS+15 +: 12];
            assign eta_overflow[layer]                                = clusters[16*PHI_CLUSTERS+27];
        end
    endgenerate

endmodule
