// ==========================================================================
// rcm_segment_capture.v
// Segment input, framing, quality order and table reads
// ==========================================================================

module rcm_segment_capture (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,

    // Segment port
    input  wire          seg_valid,
    input  wire          seg_first,
    input  wire [11:0]   seg_bx,
    input  wire [127:0]  seg_word,

    // Frame position of the strip input register
    input  wire          frame_start,
    input  wire          frame_second,
    input  wire          frame_third,
    input  wire [11:0]   frame_bx,

    // Table reads, per layer
    output wire [5:0]    read_first,
    output wire [5:0]    read_second,
    output wire [53:0]   first_index,
    output wire [53:0]   second_index,

    // Slice bus, per layer in claim order
    output wire [2:0]    pair_seg_error,
    output wire [11:0]   layer_seg_valid,
    output wire [35:0]   layer_seg_quality,
    output wire [11:0]   layer_seg_slot,
    output wire [71:0]   layer_seg_phi_low,

    output reg           event_seg_drop
);

    genvar slot;
    genvar station;
    genvar layer;

    // ======================================================================
    // Input registers
    // ======================================================================

    // The pins are at frame position 1 while frame_start is high and at
    // position 2 while frame_second is high. A word register loads only at a
    // position where its word can be accepted, so a dropped word never
    // overwrites the segments of a crossing whose tables are still read.
    wire word0_load = seg_valid & seg_first & ~(frame_start | frame_second);
    wire word1_load = seg_valid & ~seg_first & frame_start;

    wire word0_clk;
    wire word1_clk;
    wire input_clk;

    rcm_clock_gate u_word0_gate (
        .clk         (clk),
        .enable      (word0_load),
        .test_enable (scan_en),
        .gated_clk   (word0_clk)
    );

    rcm_clock_gate u_word1_gate (
        .clk         (clk),
        .enable      (word1_load),
        .test_enable (scan_en),
        .gated_clk   (word1_clk)
    );

    rcm_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (seg_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    // Only the fields in use are kept: {valid, quality, bend[9:7], phi}
    wire [75:0] seg_fields;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            assign seg_fields[slot*19 +: 19] = {seg_word[slot*32+19 +: 7], seg_word[slot*32 +: 12]};
        end
    endgenerate

    reg [75:0] word0;
    reg [75:0] word1;
    reg [11:0] input_bx;

    always @(posedge word0_clk) begin
        word0 <= seg_fields;
    end

    always @(posedge word1_clk) begin
        word1 <= seg_fields;
    end

    always @(posedge input_clk) begin
        input_bx <= seg_bx;
    end

    reg input_valid;
    reg input_first;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
            input_first <= 1'b0;
        end else begin
            input_valid <= seg_valid;
            input_first <= seg_first;
        end
    end

    // ======================================================================
    // Segment framing
    // ======================================================================

    wire bx_match = (input_bx == frame_bx);
    wire word0_ok = frame_start & input_valid & input_first & bx_match;
    wire word1_ok = frame_second & input_valid & ~input_first & bx_match;
    wire dropped  = input_valid & ~word0_ok & ~word1_ok;

    reg word0_accepted;
    reg word1_accepted;
    reg drop_pending;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            word0_accepted <= 1'b0;
            word1_accepted <= 1'b0;
            drop_pending   <= 1'b0;
            event_seg_drop <= 1'b0;
        end else begin
            if (frame_start)
                word0_accepted <= word0_ok;
            if (frame_second)
                word1_accepted <= word1_ok;
            drop_pending   <= (frame_start | frame_second) & (dropped | (frame_second & drop_pending));
            event_seg_drop <= dropped;
        end
    end

    // ======================================================================
    // Quality order and table index
    // ======================================================================

    wire [151:0] words = {word1, word0};
    wire [87:0]  station_fields;
    wire [35:0]  station_first_index;
    wire [35:0]  station_second_index;

    generate
        for (station = 0; station < 4; station = station + 1) begin : g_station
            wire [18:0] slot0    = words[station*38 +: 19];
            wire [18:0] slot1    = words[station*38+19 +: 19];
            wire        accepted = (station < 2) ? word0_accepted : word1_accepted;

            // Slot 1 claims first only with a strictly larger {valid, quality}.
            wire        swap     = slot1[18:15] > slot0[18:15];
            wire [8:0]  index0   = {slot0[11:6], slot0[14:12]};
            wire [8:0]  index1   = {slot1[11:6], slot1[14:12]};
            wire [9:0]  leader   = swap ? {slot1[18:15], slot1[5:0]} : {slot0[18:15], slot0[5:0]};
            wire [9:0]  follower = swap ? {slot0[18:15], slot0[5:0]} : {slot1[18:15], slot1[5:0]};
            wire        valid0   = leader[9] & accepted;
            wire        valid1   = follower[9] & accepted;

            assign station_first_index[station*9 +: 9]  = swap ? index1 : index0;
            assign station_second_index[station*9 +: 9] = swap ? index0 : index1;

            // Fields in claim order: valid, quality, slot, phi[5:0]
            assign station_fields[station*22 +: 22] = {{6{valid1}} & follower[5:0], {6{valid0}} & leader[5:0], ~swap, swap, {3{valid1}} & follower[8:6], {3{valid0}} & leader[8:6], valid1, valid0};
        end
    endgenerate

    // ======================================================================
    // Read schedule
    // ======================================================================

    // Stations 1 and 2 read at the edges that end input-register positions
    // 0 and 1, stations 3 and 4 at those that end positions 1 and 2.
    assign read_first  = {frame_second, frame_second, {4{frame_start}}};
    assign read_second = {frame_third, frame_third, {4{frame_second}}};

    // ======================================================================
    // Station registers
    // ======================================================================

    wire station_clk;

    rcm_clock_gate u_station_gate (
        .clk         (clk),
        .enable      (frame_third),
        .test_enable (scan_en),
        .gated_clk   (station_clk)
    );

    reg [87:0] station_register;
    reg        crossing_seg_error;

    always @(posedge station_clk) begin
        station_register   <= station_fields;
        crossing_seg_error <= drop_pending | dropped;
    end

    assign pair_seg_error = {3{crossing_seg_error}};

    // ======================================================================
    // Per-layer outputs
    // ======================================================================

    generate
        for (layer = 0; layer < 6; layer = layer + 1) begin : g_layer
            localparam STATION = (layer < 4) ? layer / 2 : layer - 2;

            wire [21:0] fields = station_register[STATION*22 +: 22];

            assign first_index[layer*9 +: 9]       = station_first_index[STATION*9 +: 9];
            assign second_index[layer*9 +: 9]      = station_second_index[STATION*9 +: 9];
            assign layer_seg_valid[layer*2 +: 2]   = fields[1:0];
            assign layer_seg_quality[layer*6 +: 6] = fields[7:2];
            assign layer_seg_slot[layer*2 +: 2]    = fields[9:8];
            assign layer_seg_phi_low[layer*12 +: 12] = fields[21:10];
        end
    endgenerate

endmodule
