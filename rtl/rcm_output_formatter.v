// ==========================================================================
// rcm_output_formatter.v
// Match word transport and output register
// ==========================================================================

module rcm_output_formatter (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    // Slice bus, pair k in cycle k+4
    input  wire [2:0]   pair_start,
    input  wire [11:0]  crossing_bx,

    // Claim unit records, layer L in bits 96L+95:96L
    input  wire [575:0] record,

    output reg          match_valid,
    output reg          match_first,
    output reg  [11:0]  match_bx,
    output reg  [191:0] match_word
);

    // ======================================================================
    // Pair timing
    // ======================================================================
    // Group d (bits 3d+2:3d) is pair_start delayed by d+1 cycles, so the
    // last group marks pair k in cycle k+9.
    reg  [14:0] start_delay;
    wire [2:0]  transport = start_delay[14:12];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            start_delay <= 15'd0;
        else
            start_delay <= {start_delay[11:0], pair_start};
    end

    // ======================================================================
    // Crossing number
    // ======================================================================
    // Taken from pair 0 in cycle 4 and copied in cycle 7, because a
    // register loaded once a crossing is overwritten three cycles later.
    reg  [11:0] bx_captured;
    reg  [11:0] bx_forward;
    wire        bx_capture_clk;
    wire        bx_forward_clk;

    rcm_clock_gate u_bx_capture_gate (
        .clk         (clk),
        .enable      (pair_start[0]),
        .test_enable (scan_en),
        .gated_clk   (bx_capture_clk)
    );

    rcm_clock_gate u_bx_forward_gate (
        .clk         (clk),
        .enable      (start_delay[6]),
        .test_enable (scan_en),
        .gated_clk   (bx_forward_clk)
    );

    always @(posedge bx_capture_clk) begin
        bx_captured <= crossing_bx;
    end

    always @(posedge bx_forward_clk) begin
        bx_forward <= bx_captured;
    end

    // ======================================================================
    // Output register, cycle k+9
    // ======================================================================
    // With no pair selected every term is 0, so idle outputs are 0.
    wire [191:0] word = ({192{transport[0]}} & record[191:0])
                      | ({192{transport[1]}} & record[383:192])
                      | ({192{transport[2]}} & record[575:384]);

    wire [11:0] bx = ({12{transport[0]}} & bx_forward)
                   | ({12{transport[1] | transport[2]}} & match_bx);

    wire output_load = |transport | match_valid;
    wire output_clk;

    rcm_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk or negedge reset_n) begin
        if (!reset_n) begin
            match_first <= 1'b0;
            match_bx    <= 12'd0;
            match_word  <= 192'd0;
        end else begin
            match_first <= transport[0];
            match_bx    <= bx;
            match_word  <= word;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            match_valid <= 1'b0;
        else
            match_valid <= |transport;
    end

endmodule
