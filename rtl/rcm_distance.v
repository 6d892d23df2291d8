// ==========================================================================
// rcm_distance.v
// Phi prediction, window tests and eta choice per layer
// ==========================================================================

module rcm_distance #(
    parameter PHI_CLUSTERS = 4
) (
    input  wire                       clk,
    input  wire                       reset_n,
    input  wire                       scan_en,

    // Slice bus, stable in cycle k+4
    input  wire                       pair_start,
    input  wire                       pair_strip_error,
    input  wire                       pair_seg_error,
    input  wire [PHI_CLUSTERS-1:0]    phi_valid,
    input  wire [8*PHI_CLUSTERS-1:0]  phi_centre,
    input  wire [7*PHI_CLUSTERS-1:0]  phi_width,
    input  wire                       phi_overflow,
    input  wire [1:0]                 eta_valid,
    input  wire [11:0]                eta_centre,
    input  wire [11:0]                eta_width,
    input  wire                       eta_overflow,
    input  wire [1:0]                 seg_valid,
    input  wire [5:0]                 seg_quality,
    input  wire [1:0]                 seg_slot,
    input  wire [11:0]                seg_phi_low,
    input  wire [63:0]                seg_entry,

    // Distance stage register, loaded at the end of cycle k+4
    output reg                        stage_valid,
    output reg  [21:0]                stage_predicted,
    output reg  [2*PHI_CLUSTERS-1:0]  stage_in_window,
    output reg  [8*PHI_CLUSTERS-1:0]  stage_phi_centre,
    output reg  [7*PHI_CLUSTERS-1:0]  stage_phi_width,
    output reg  [3:0]                 stage_eta_choice,
    output reg  [11:0]                stage_eta_centre,
    output reg  [11:0]                stage_eta_width,
    output reg  [1:0]                 stage_seg_valid,
    output reg  [5:0]                 stage_seg_quality,
    output reg                        stage_first_slot,
    output reg  [3:0]                 stage_errors
);

    genvar s;
    genvar c;
    genvar e;

    wire [21:0]               predicted;
    wire [2*PHI_CLUSTERS-1:0] in_window;
    wire [3:0]                eta_choice;

    // Eta cluster 0 is the nearer one (or tied) exactly when twice the
    // window centre is at most the sum of both centres. This holds because
    // the builder numbers eta clusters in ascending strip order.
    wire [6:0] eta_sum = {1'b0, eta_centre[5:0]} + {1'b0, eta_centre[11:6]};

    // ======================================================================
    // Per segment, in claim order
    // ======================================================================
    generate
        for (s = 0; s < 2; s = s + 1) begin : segment

            // Table entry
            wire [7:0] extrap     = seg_entry[32*s +: 8];
            wire [5:0] window     = seg_entry[32*s + 8 +: 6];
            wire [5:0] eta_middle = seg_entry[32*s + 14 +: 6];
            wire [4:0] eta_half   = seg_entry[32*s + 20 +: 5];

            // Offset within the bin, (phi[5:0] * 3) >> 4 eighth strips
            wire [5:0] low          = seg_phi_low[6*s +: 6];
            wire [7:0] triple       = {2'b00, low} + {1'b0, low, 1'b0};
            wire [3:0] offset       = triple[7:4];
            wire [1:0] offset_floor = offset[3:2];
            wire [2:0] offset_ceil  = {1'b0, offset[3:2]} + {2'b00, |offset[1:0]};

            // Predicted phi in eighth strips
            assign predicted[11*s +: 11] = {1'b0, extrap, 2'b00} + {7'b0000000, offset};

            // Phi window bounds in centre units. A centre c is inside when
            // |4c - 4E - f| <= 4W, that is E - W + ceil(f/4) <= c <= E + W + floor(f/4),
            // so no distance is formed per cluster.
            wire        [8:0] upper = {1'b0, extrap} + {3'b000, window} + {7'b0000000, offset_floor};
            wire signed [9:0] lower = $signed({2'b00, extrap}) - $signed({4'b0000, window}) + $signed({7'b0000000, offset_ceil});

            // Phi window tests
            for (c = 0; c < PHI_CLUSTERS; c = c + 1) begin : cluster
                wire [7:0] centre      = phi_centre[8*c +: 8];
                wire       below_upper = {1'b0, centre} <= upper;
                wire       above_lower = $signed({2'b00, centre}) >= lower;

                assign in_window[PHI_CLUSTERS*s + c] = seg_valid[s] & phi_valid[c] & below_upper & above_lower;
            end

            // Eta window bounds
            wire        [6:0] eta_upper = {1'b0, eta_middle} + {2'b00, eta_half};
            wire signed [7:0] eta_lower = $signed({2'b00, eta_middle}) - $signed({3'b000, eta_half});
            wire        [1:0] eta_in_window;

            for (e = 0; e < 2; e = e + 1) begin : eta
                wire [5:0] centre = eta_centre[6*e +: 6];
                assign eta_in_window[e] = eta_valid[e] & ({1'b0, centre} <= eta_upper) & ($signed({2'b00, centre}) >= eta_lower);
            end

            // Eta choice, lower number on a tie
            wire eta_first_nearer = {eta_middle, 1'b0} <= eta_sum;

            assign eta_choice[2*s]     = eta_in_window[0] & (~eta_in_window[1] | eta_first_nearer);
            assign eta_choice[2*s + 1] = eta_in_window[1] & ~(eta_in_window[0] & eta_first_nearer);
        end
    endgenerate

    // ======================================================================
    // Distance stage register
    // ======================================================================
    wire stage_clk;

    rcm_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (pair_start),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // The second segment in claim order always has the other slot, so
    // seg_slot[1] is not kept.
    always @(posedge stage_clk) begin
        stage_predicted   <= predicted;
        stage_in_window   <= in_window;
        stage_phi_centre  <= phi_centre;
        stage_phi_width   <= phi_width;
        stage_eta_choice  <= eta_choice;
        stage_eta_centre  <= eta_centre;
        stage_eta_width   <= eta_width;
        stage_seg_valid   <= seg_valid;
        stage_seg_quality <= seg_quality;
        stage_first_slot  <= seg_slot[0];
        stage_errors      <= {eta_overflow, phi_overflow, pair_seg_error, pair_strip_error};
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            stage_valid <= 1'b0;
        else
            stage_valid <= pair_start;
    end

endmodule
