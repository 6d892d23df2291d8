// ==========================================================================
// rcm_cluster_builder.v
// Phi and eta run finder for one layer a cycle
// ==========================================================================

module rcm_cluster_builder #(
    parameter PHI_CLUSTERS = 4
) (
    input  wire                        clk,
    input  wire                        reset_n,
    input  wire                        scan_en,

    input  wire                        layer_valid,
    input  wire [127:0]                strips,

    output wire [PHI_CLUSTERS-1:0]     phi_valid,
    output wire [8*PHI_CLUSTERS-1:0]   phi_centre,
    output wire [7*PHI_CLUSTERS-1:0]   phi_width,
    output wire                        phi_overflow,
    output wire [1:0]                  eta_valid,
    output wire [11:0]                 eta_centre,
    output wire [11:0]                 eta_width,
    output wire                        eta_overflow
);

    // ======================================================================
    // Sizes
    // ======================================================================

    localparam PHI_STRIPS      = 96;
    localparam ETA_STRIPS      = 32;
    localparam PHI_PAIRS       = PHI_STRIPS / 2;
    localparam ETA_PAIRS       = ETA_STRIPS / 2;
    localparam PAIRS           = PHI_PAIRS + ETA_PAIRS;
    localparam ETA_CLUSTERS    = 2;
    localparam PHI_COUNT_WIDTH = PHI_CLUSTERS + 1;
    localparam ETA_COUNT_WIDTH = ETA_CLUSTERS + 1;
    localparam PHI_RANK_WIDTH  = $clog2(PHI_CLUSTERS);
    localparam PREFIX_LEVELS   = 6;

    // Run counts are thermometer codes: bit j set means at least j+1 runs
    // started at or below the strip pair.
    function [PHI_COUNT_WIDTH-1:0] join_counts;
        input [PHI_COUNT_WIDTH-1:0] low;
        input [PHI_COUNT_WIDTH-1:0] high;
        integer j;
        integer a;
        begin
            for (j = 0; j < PHI_COUNT_WIDTH; j = j + 1) begin
                join_counts[j] = low[j] | high[j];
                for (a = 0; a < j; a = a + 1)
                    join_counts[j] = join_counts[j] | (low[a] & high[j-1-a]);
            end
        end
    endfunction

    // Pairs whose index has a given bit set
    function [PHI_PAIRS-1:0] index_bit_set;
        input integer index_bit;
        integer p;
        begin
            for (p = 0; p < PHI_PAIRS; p = p + 1)
                index_bit_set[p] = ((p >> index_bit) & 1) == 1;
        end
    endfunction

    genvar level;
    genvar pair;
    genvar cluster;
    genvar index_bit;

    // ======================================================================
    // Stage 1: run edges, rank prefix
    // ======================================================================

    // The strip capture masks the strips on their way into its register.
    wire [127:0] fired = strips;

    // Neighbours within the same view, so phi 95 and eta 0 never touch
    wire [127:0] below = {fired[126:96], 1'b0, fired[94:0], 1'b0};
    wire [127:0] above = {1'b0, fired[127:97], 1'b0, fired[95:1]};

    wire [127:0] run_start = fired & ~below;
    wire [127:0] run_end   = fired & ~above;

    // A strip pair holds at most one run start and one run end, and when it
    // holds both they belong to the same run. The prefix therefore runs over
    // pairs and gives one run number a pair.
    wire [PAIRS-1:0] pair_start;
    wire [PAIRS-1:0] pair_start_odd;
    wire [PAIRS-1:0] pair_end;
    wire [PAIRS-1:0] pair_end_odd;

    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
            assign pair_start[pair]     = run_start[2*pair] | run_start[2*pair+1];
            assign pair_start_odd[pair] = run_start[2*pair+1];
            assign pair_end[pair]       = run_end[2*pair] | run_end[2*pair+1];
            assign pair_end_odd[pair]   = run_end[2*pair+1];
        end
    endgenerate

    // Sklansky prefix over the pairs
    generate
        for (level = 0; level <= PREFIX_LEVELS; level = level + 1) begin : g_level
            wire [PHI_COUNT_WIDTH-1:0] count [0:PAIRS-1];

            for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_node
                localparam SPAN       = (level == 0) ? 1 : 1 << (level - 1);
                localparam LOWER      = ((pair / SPAN) * SPAN) - 1;
                localparam CROSSES    = (pair >= PHI_PAIRS) && (LOWER < PHI_PAIRS);
                localparam VIEW_WIDTH = (pair < PHI_PAIRS) ? PHI_COUNT_WIDTH : ETA_COUNT_WIDTH;
                // Count bits beyond what the window can hold are tied to 0.
                localparam KEEP_WIDTH = (2 * SPAN < VIEW_WIDTH) ? 2 * SPAN : VIEW_WIDTH;
                localparam [PHI_COUNT_WIDTH-1:0] KEEP = (1 << KEEP_WIDTH) - 1;

                if (level == 0) begin : g_leaf
                    assign count[pair] = {{(PHI_COUNT_WIDTH-1){1'b0}}, pair_start[pair]};
                end else if (((pair / SPAN) % 2 == 1) && !CROSSES) begin : g_join
                    assign count[pair] = join_counts(g_level[level-1].count[LOWER], g_level[level-1].count[pair]) & KEEP;
                end else begin : g_pass
                    assign count[pair] = g_level[level-1].count[pair];
                end
            end
        end
    endgenerate

    // Keep edges of the first runs only, with the run number in binary
    wire [PAIRS-1:0]                    keep_start;
    wire [PAIRS-1:0]                    keep_end;
    wire [PHI_PAIRS*PHI_RANK_WIDTH-1:0] phi_rank;
    wire [ETA_PAIRS-1:0]                eta_rank;

    generate
        for (pair = 0; pair < PHI_PAIRS; pair = pair + 1) begin : g_phi_rank
            wire [PHI_COUNT_WIDTH-1:0] total = g_level[PREFIX_LEVELS].count[pair];
            wire [PHI_CLUSTERS-1:0]    rank_is;

            for (cluster = 0; cluster < PHI_CLUSTERS; cluster = cluster + 1) begin : g_decode
                if (cluster == PHI_CLUSTERS - 1) begin : g_top
                    assign rank_is[cluster] = total[cluster];
                end else begin : g_inner
                    assign rank_is[cluster] = total[cluster] & ~total[cluster+1];
                end
            end

            for (index_bit = 0; index_bit < PHI_RANK_WIDTH; index_bit = index_bit + 1) begin : g_encode
                localparam [PHI_PAIRS-1:0] SELECT = index_bit_set(index_bit);
                assign phi_rank[pair*PHI_RANK_WIDTH + index_bit] = |(rank_is & SELECT[PHI_CLUSTERS-1:0]);
            end

            assign keep_start[pair] = pair_start[pair] & ~total[PHI_CLUSTERS];
            assign keep_end[pair]   = pair_end[pair] & ~total[PHI_CLUSTERS];
        end

        for (pair = 0; pair < ETA_PAIRS; pair = pair + 1) begin : g_eta_rank
            wire [ETA_COUNT_WIDTH-1:0] total = g_level[PREFIX_LEVELS].count[PHI_PAIRS+pair][ETA_COUNT_WIDTH-1:0];

            // With two eta clusters the run number is the second count bit.
            assign eta_rank[pair] = total[1];

            assign keep_start[PHI_PAIRS+pair] = pair_start[PHI_PAIRS+pair] & ~total[ETA_CLUSTERS];
            assign keep_end[PHI_PAIRS+pair]   = pair_end[PHI_PAIRS+pair] & ~total[ETA_CLUSTERS];
        end
    endgenerate

    wire phi_more = g_level[PREFIX_LEVELS].count[PHI_PAIRS-1][PHI_CLUSTERS];
    wire eta_more = g_level[PREFIX_LEVELS].count[PAIRS-1][ETA_CLUSTERS];

    // Stage 1 register
    wire stage1_clk;

    rcm_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (layer_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    reg [PAIRS-1:0]                     start_stage1;
    reg [PAIRS-1:0]                     start_odd_stage1;
    reg [PAIRS-1:0]                     end_stage1;
    reg [PAIRS-1:0]                     end_odd_stage1;
    reg [PHI_PAIRS*PHI_RANK_WIDTH-1:0]  phi_rank_stage1;
    reg [ETA_PAIRS-1:0]                 eta_rank_stage1;
    reg                                 phi_more_stage1;
    reg                                 eta_more_stage1;

    always @(posedge stage1_clk) begin
        start_stage1     <= keep_start;
        start_odd_stage1 <= pair_start_odd;
        end_stage1       <= keep_end;
        end_odd_stage1   <= pair_end_odd;
        phi_rank_stage1  <= phi_rank;
        eta_rank_stage1  <= eta_rank;
        phi_more_stage1  <= phi_more;
        eta_more_stage1  <= eta_more;
    end

    reg valid_stage1;
    reg valid_stage2;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            valid_stage1 <= 1'b0;
            valid_stage2 <= 1'b0;
        end else begin
            valid_stage1 <= layer_valid;
            valid_stage2 <= valid_stage1;
        end
    end

    // ======================================================================
    // Stage 2: select run starts and ends
    // ======================================================================

    wire [PHI_CLUSTERS-1:0]   phi_found;
    wire [7*PHI_CLUSTERS-1:0] phi_first;
    wire [7*PHI_CLUSTERS-1:0] phi_last;
    wire [ETA_CLUSTERS-1:0]   eta_found;
    wire [5*ETA_CLUSTERS-1:0] eta_first;
    wire [5*ETA_CLUSTERS-1:0] eta_last;

    generate
        for (cluster = 0; cluster < PHI_CLUSTERS; cluster = cluster + 1) begin : g_phi_select
            wire [PHI_PAIRS-1:0] start_hit;
            wire [PHI_PAIRS-1:0] end_hit;

            for (pair = 0; pair < PHI_PAIRS; pair = pair + 1) begin : g_hit
                wire rank_match = (phi_rank_stage1[pair*PHI_RANK_WIDTH +: PHI_RANK_WIDTH] == cluster);
                assign start_hit[pair] = start_stage1[pair] & rank_match;
                assign end_hit[pair]   = end_stage1[pair] & rank_match;
            end

            // Strip index as {pair, odd}
            assign phi_first[cluster*7] = |(start_hit & start_odd_stage1[PHI_PAIRS-1:0]);
            assign phi_last[cluster*7]  = |(end_hit & end_odd_stage1[PHI_PAIRS-1:0]);

            for (index_bit = 0; index_bit < 6; index_bit = index_bit + 1) begin : g_encode
                localparam [PHI_PAIRS-1:0] SELECT = index_bit_set(index_bit);
                assign phi_first[cluster*7 + index_bit + 1] = |(start_hit & SELECT);
                assign phi_last[cluster*7 + index_bit + 1]  = |(end_hit & SELECT);
            end

            assign phi_found[cluster] = |start_hit;
        end

        for (cluster = 0; cluster < ETA_CLUSTERS; cluster = cluster + 1) begin : g_eta_select
            wire [ETA_PAIRS-1:0] start_hit;
            wire [ETA_PAIRS-1:0] end_hit;

            for (pair = 0; pair < ETA_PAIRS; pair = pair + 1) begin : g_hit
                wire rank_match = (eta_rank_stage1[pair] == cluster);
                assign start_hit[pair] = start_stage1[PHI_PAIRS+pair] & rank_match;
                assign end_hit[pair]   = end_stage1[PHI_PAIRS+pair] & rank_match;
            end

            // Strip index as {pair, odd}
            assign eta_first[cluster*5] = |(start_hit & start_odd_stage1[PAIRS-1:PHI_PAIRS]);
            assign eta_last[cluster*5]  = |(end_hit & end_odd_stage1[PAIRS-1:PHI_PAIRS]);

            for (index_bit = 0; index_bit < 4; index_bit = index_bit + 1) begin : g_encode
                localparam [PHI_PAIRS-1:0] SELECT = index_bit_set(index_bit);
                assign eta_first[cluster*5 + index_bit + 1] = |(start_hit & SELECT[ETA_PAIRS-1:0]);
                assign eta_last[cluster*5 + index_bit + 1]  = |(end_hit & SELECT[ETA_PAIRS-1:0]);
            end

            assign eta_found[cluster] = |start_hit;
        end
    endgenerate

    // Stage 2 register
    wire stage2_clk;

    rcm_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (valid_stage1),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    reg [PHI_CLUSTERS-1:0]   phi_found_stage2;
    reg [7*PHI_CLUSTERS-1:0] phi_first_stage2;
    reg [7*PHI_CLUSTERS-1:0] phi_last_stage2;
    reg [ETA_CLUSTERS-1:0]   eta_found_stage2;
    reg [5*ETA_CLUSTERS-1:0] eta_first_stage2;
    reg [5*ETA_CLUSTERS-1:0] eta_last_stage2;
    reg                      phi_more_stage2;
    reg                      eta_more_stage2;

    always @(posedge stage2_clk) begin
        phi_found_stage2 <= phi_found;
        phi_first_stage2 <= phi_first;
        phi_last_stage2  <= phi_last;
        eta_found_stage2 <= eta_found;
        eta_first_stage2 <= eta_first;
        eta_last_stage2  <= eta_last;
        phi_more_stage2  <= phi_more_stage1;
        eta_more_stage2  <= eta_more_stage1;
    end

    // ======================================================================
    // Stage 3: centre, width, valid, overflow
    // ======================================================================

    // Held stage registers of a layer that was not accepted read as empty.
    generate
        for (cluster = 0; cluster < PHI_CLUSTERS; cluster = cluster + 1) begin : g_phi_cluster
            wire [6:0] first = phi_first_stage2[cluster*7 +: 7];
            wire [6:0] last  = phi_last_stage2[cluster*7 +: 7];
            wire       found = phi_found_stage2[cluster] & valid_stage2;

            assign phi_valid[cluster]         = found;
            assign phi_centre[cluster*8 +: 8] = {8{found}} & ({1'b0, first} + {1'b0, last});
            assign phi_width[cluster*7 +: 7]  = {7{found}} & (last - first + 7'd1);
        end

        for (cluster = 0; cluster < ETA_CLUSTERS; cluster = cluster + 1) begin : g_eta_cluster
            wire [4:0] first = eta_first_stage2[cluster*5 +: 5];
            wire [4:0] last  = eta_last_stage2[cluster*5 +: 5];
            wire       found = eta_found_stage2[cluster] & valid_stage2;

            assign eta_valid[cluster]         = found;
            assign eta_centre[cluster*6 +: 6] = {6{found}} & ({1'b0, first} + {1'b0, last});
            assign eta_width[cluster*6 +: 6]  = {6{found}} & ({1'b0, last} - {1'b0, first} + 6'd1);
        end
    endgenerate

    assign phi_overflow = phi_more_stage2 & valid_stage2;
    assign eta_overflow = eta_more_stage2 & valid_stage2;

endmodule
