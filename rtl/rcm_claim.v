// ==========================================================================
// rcm_claim.v
// Phi order matrices, claim loop and records per layer
// ==========================================================================

module rcm_claim #(
    parameter PHI_CLUSTERS = 4
) (
    input  wire                       clk,
    input  wire                       reset_n,
    input  wire                       scan_en,

    // Distance stage register
    input  wire                       stage_valid,
    input  wire [21:0]                stage_predicted,
    input  wire [2*PHI_CLUSTERS-1:0]  stage_in_window,
    input  wire [8*PHI_CLUSTERS-1:0]  stage_phi_centre,
    input  wire [7*PHI_CLUSTERS-1:0]  stage_phi_width,
    input  wire [3:0]                 stage_eta_choice,
    input  wire [11:0]                stage_eta_centre,
    input  wire [11:0]                stage_eta_width,
    input  wire [1:0]                 stage_seg_valid,
    input  wire [5:0]                 stage_seg_quality,
    input  wire                       stage_first_slot,
    input  wire [3:0]                 stage_errors,

    // Records of slot 0 (bits 47:0) and slot 1 (bits 95:48)
    output wire [95:0]                record
);

    localparam PAIRS = PHI_CLUSTERS * (PHI_CLUSTERS - 1) / 2;

    genvar s;
    genvar c;
    genvar i;
    genvar j;

    integer index;

    // ======================================================================
    // Order matrices, cycle k+5
    // ======================================================================
    // Bit (i, j) with i < j is set when cluster i goes before cluster j.
    // Valid phi clusters come in ascending centre order, so cluster i is
    // nearer to the prediction p exactly when p < 2 (ci + cj), and the two
    // are level when p equals it.
    wire [2*PAIRS-1:0] order;

    generate
        for (i = 0; i < PHI_CLUSTERS; i = i + 1) begin : row
            for (j = i + 1; j < PHI_CLUSTERS; j = j + 1) begin : column
                localparam integer BIT = i*PHI_CLUSTERS - i*(i + 1)/2 + j - i - 1;

                wire [9:0] midpoint = {({1'b0, stage_phi_centre[8*i +: 8]} + {1'b0, stage_phi_centre[8*j +: 8]}), 1'b0};

                for (s = 0; s < 2; s = s + 1) begin : segment
                    wire [10:0] predicted = stage_predicted[11*s +: 11];
                    wire        nearer    = predicted < {1'b0, midpoint};
                    wire        level     = predicted == {1'b0, midpoint};

                    // Level pairs go to the lower number
                    assign order[PAIRS*s + BIT] = nearer | level;
                end
            end
        end
    endgenerate

    // Order stage register
    reg  [2*PAIRS-1:0] order_held;
    wire               order_clk;

    rcm_clock_gate u_order_gate (
        .clk         (clk),
        .enable      (stage_valid),
        .test_enable (scan_en),
        .gated_clk   (order_clk)
    );

    always @(posedge order_clk) begin
        order_held <= order;
    end

    // ======================================================================
    // Claim loop, cycles k+6 and k+7
    // ======================================================================
    reg                    claim_first;
    reg                    claim_second;
    reg [PHI_CLUSTERS-1:0] claimed;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            claim_first  <= 1'b0;
            claim_second <= 1'b0;
        end else begin
            claim_first  <= stage_valid;
            claim_second <= claim_first;
        end
    end

    // Segment of this cycle
    wire [PHI_CLUSTERS-1:0] candidate  = claim_second ? stage_in_window[PHI_CLUSTERS +: PHI_CLUSTERS] : stage_in_window[0 +: PHI_CLUSTERS];
    wire [PAIRS-1:0]        rank       = claim_second ? order_held[PAIRS +: PAIRS] : order_held[0 +: PAIRS];
    wire [8:0]              prediction = claim_second ? stage_predicted[19:11] : stage_predicted[8:0];

    // Masked nearest select
    wire [PHI_CLUSTERS-1:0]              eligible = candidate & ~claimed;
    wire [PHI_CLUSTERS*PHI_CLUSTERS-1:0] beats;
    wire [PHI_CLUSTERS-1:0]              take;

    generate
        for (c = 0; c < PHI_CLUSTERS; c = c + 1) begin : select
            for (j = 0; j < PHI_CLUSTERS; j = j + 1) begin : rival
                if (j < c) begin : earlier
                    localparam integer BIT = j*PHI_CLUSTERS - j*(j + 1)/2 + c - j - 1;
                    assign beats[PHI_CLUSTERS*c + j] = ~eligible[j] | ~rank[BIT];
                end else if (j > c) begin : later
                    localparam integer BIT = c*PHI_CLUSTERS - c*(c + 1)/2 + j - c - 1;
                    assign beats[PHI_CLUSTERS*c + j] = ~eligible[j] | rank[BIT];
                end else begin : itself
                    assign beats[PHI_CLUSTERS*c + j] = eligible[c];
                end
            end

            assign take[c] = &beats[PHI_CLUSTERS*c +: PHI_CLUSTERS];
        end
    endgenerate

    // Claimed mask holds the first segment's cluster for the second claim
    // and is empty again by the next crossing's first claim.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            claimed <= {PHI_CLUSTERS{1'b0}};
        else
            claimed <= take & {PHI_CLUSTERS{claim_first}};
    end

    // ======================================================================
    // Claimed cluster fields
    // ======================================================================
    reg [7:0] phi_centre;
    reg [6:0] phi_width;

    always @(*) begin
        phi_centre = 8'd0;
        phi_width  = 7'd0;
        for (index = 0; index < PHI_CLUSTERS; index = index + 1) begin
            phi_centre = phi_centre | ({8{take[index]}} & stage_phi_centre[8*index +: 8]);
            phi_width  = phi_width | ({7{take[index]}} & stage_phi_width[7*index +: 7]);
        end
    end

    wire phi_found = |take;

    // Distance of the claimed cluster. Nine bits hold every distance inside
    // the widest window.
    wire [8:0] phi_offset   = {phi_centre[6:0], 2'b00} - prediction;
    wire [8:0] phi_distance = phi_offset & {9{phi_found}};

    // Eta cluster chosen ahead of the loop
    wire [1:0] eta_choice = claim_second ? stage_eta_choice[3:2] : stage_eta_choice[1:0];
    wire [1:0] eta_take   = eta_choice & {2{phi_found}};
    wire       eta_found  = |eta_take;
    wire [5:0] eta_centre = ({6{eta_take[0]}} & stage_eta_centre[5:0]) | ({6{eta_take[1]}} & stage_eta_centre[11:6]);
    wire [5:0] eta_width  = ({6{eta_take[0]}} & stage_eta_width[5:0]) | ({6{eta_take[1]}} & stage_eta_width[11:6]);

    // Segment fields
    wire       seg_valid   = claim_second ? stage_seg_valid[1] : stage_seg_valid[0];
    wire [2:0] seg_quality = {3{seg_valid}} & (claim_second ? stage_seg_quality[5:3] : stage_seg_quality[2:0]);

    wire [41:0] result = {seg_valid, seg_quality, phi_found, phi_centre, phi_width, phi_distance, eta_found, eta_centre, eta_width};

    // ======================================================================
    // Result registers, one per station slot
    // ======================================================================
    // The first segment in claim order has slot stage_first_slot and the
    // second takes the other one, so both halves load once a crossing.
    // The formatter reads them in cycle k+9, three cycles after the first
    // claim, which is the longest that a once-a-crossing register holds.
    wire load_slot0 = (claim_first & ~stage_first_slot) | (claim_second & stage_first_slot);
    wire load_slot1 = (claim_first & stage_first_slot) | (claim_second & ~stage_first_slot);

    reg  [41:0] slot0_result;
    reg  [41:0] slot1_result;
    reg  [3:0]  errors;
    wire        slot0_clk;
    wire        slot1_clk;

    rcm_clock_gate u_slot0_gate (
        .clk         (clk),
        .enable      (load_slot0),
        .test_enable (scan_en),
        .gated_clk   (slot0_clk)
    );

    rcm_clock_gate u_slot1_gate (
        .clk         (clk),
        .enable      (load_slot1),
        .test_enable (scan_en),
        .gated_clk   (slot1_clk)
    );

    always @(posedge slot0_clk) begin
        slot0_result <= result;
        errors       <= stage_errors;
    end

    always @(posedge slot1_clk) begin
        slot1_result <= result;
    end

    // Records, distance widened to eleven bits
    assign record[47:0]  = {slot0_result[41:22], {2{slot0_result[21]}}, slot0_result[21:0], errors};
    assign record[95:48] = {slot1_result[41:22], {2{slot1_result[21]}}, slot1_result[21:0], errors};

endmodule
