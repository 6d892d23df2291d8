// ==========================================================================
// rcm_config.v
// Core-side register file, counters and table access
// ==========================================================================

module rcm_config (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         ring_reset_core_n,
    input  wire         scan_en,
    input  wire         req_toggle,
    input  wire         req_write,
    input  wire [15:0]  req_address,
    input  wire [31:0]  req_data,
    output reg          ack_toggle,
    output reg  [31:0]  ack_data,
    input  wire         crossing_boundary,
    output wire [767:0] mask,
    output reg          table_request,
    output wire         table_write,
    output wire [2:0]   table_layer,
    output wire [8:0]   table_index,
    output wire [31:0]  table_write_data,
    input  wire [5:0]   table_done,
    input  wire [191:0] table_read_data,
    input  wire         event_crossing,
    input  wire         event_strip_error,
    input  wire         event_seg_drop,
    input  wire         event_overflow
);

    localparam [31:0] ID_VALUE = 32'h5243_4D01;

    genvar w;

    // ======================================================================
    // Request detector and command copy
    // ======================================================================

    wire req_sync;
    reg  req_seen;
    reg  busy;
    reg  ring_active;

    rcm_sync u_req_sync (
        .clk      (clk),
        .reset_n  (reset_n),
        .data_in  (req_toggle),
        .data_out (req_sync)
    );

    // The ring reset indicator asserts asynchronously, so it is registered
    // once before it fans out, and every flop below sees it at the same edge.
    // It is low by the second edge after the assertion, one edge before the
    // toggle cleared by that reset can leave the synchronizer.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            ring_active <= 1'b0;
        else
            ring_active <= ring_reset_core_n;
    end

    // While the ring is in reset the previous value follows the
    // synchronizer, so the cleared toggle is never taken as a request. An
    // edge that arrives while busy waits until the command ends.
    wire take = req_sync != req_seen && !busy && ring_active;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            req_seen <= 1'b0;
        else if (!ring_active || take)
            req_seen <= req_sync;
    end

    // Command registers feed the table inputs, so they carry no
    // asynchronous reset.
    reg        command_write;
    reg [15:0] command_address;
    reg [31:0] command_data;
    wire       command_clk;

    rcm_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk) begin
        command_address <= req_address;
        command_data    <= req_data;
    end

    always @(posedge clk) begin
        if (!reset_n)
            command_write <= 1'b0;
        else if (take)
            command_write <= req_write;
    end

    // ======================================================================
    // Address decode
    // ======================================================================

    wire [5:0] mask_offset = command_address[5:0] - 6'd16;

    wire is_id           = command_address == 16'h0000;
    wire is_crossings    = command_address == 16'h0002;
    wire is_strip_errors = command_address == 16'h0003;
    wire is_seg_drops    = command_address == 16'h0004;
    wire is_overflows    = command_address == 16'h0005;
    wire is_mask         = command_address[15:6] == 10'd0 && command_address[5:0] >= 6'd16 && command_address[5:0] <= 6'd39;
    wire is_table        = command_address[15:12] >= 4'd1 && command_address[15:12] <= 4'd6;

    // ======================================================================
    // Command sequence
    // ======================================================================

    reg decode;
    reg answer;
    reg mask_pending;

    wire register_access = decode && !is_table && !(is_mask && command_write);
    wire mask_commit     = mask_pending && crossing_boundary;
    wire table_finish    = table_request && table_done[table_layer];
    wire finish          = register_access || mask_commit || table_finish;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            decode <= 1'b0;
        else
            decode <= take;
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            busy <= 1'b0;
        else if (take)
            busy <= 1'b1;
        else if (finish)
            busy <= 1'b0;
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            mask_pending <= 1'b0;
        else if (decode && is_mask && command_write)
            mask_pending <= 1'b1;
        else if (mask_commit)
            mask_pending <= 1'b0;
    end

    // The request is stopped by the synchronized reset at a clock edge,
    // never asynchronously, so a table write lands whole or not at all.
    always @(posedge clk) begin
        if (!reset_n)
            table_request <= 1'b0;
        else if (decode && is_table)
            table_request <= 1'b1;
        else if (table_finish)
            table_request <= 1'b0;
    end

    assign table_write      = command_write;
    assign table_layer      = command_address[14:12] - 3'd1;
    assign table_index      = command_address[8:0];
    assign table_write_data = command_data;

    // ======================================================================
    // Reply toggle and data
    // ======================================================================

    // A ring reset cancels the reply owed, so a command already taken runs
    // to its end without toggling.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            answer <= 1'b0;
        else if (!ring_active)
            answer <= 1'b0;
        else if (take)
            answer <= 1'b1;
        else if (finish)
            answer <= 1'b0;
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            ack_toggle <= 1'b0;
        else if (!ring_active)
            ack_toggle <= 1'b0;
        else if (finish && answer)
            ack_toggle <= !ack_toggle;
    end

    reg  [31:0] register_value;
    wire [31:0] table_value = table_read_data[32*table_layer +: 32];
    wire        ack_clk;

    rcm_clock_gate u_ack_gate (
        .clk         (clk),
        .enable      (!command_write && (register_access || table_finish)),
        .test_enable (scan_en),
        .gated_clk   (ack_clk)
    );

    always @(posedge ack_clk)
        ack_data <= table_finish ? table_value : register_value;

    // ======================================================================
    // Counters
    // ======================================================================

    reg [31:0] crossings;
    reg [15:0] strip_errors;
    reg [15:0] seg_drops;
    reg [15:0] overflows;

    // A clear in the cycle of an event keeps that event.
    wire counter_write = register_access && command_write;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            crossings <= 32'd0;
        else if (counter_write && is_crossings)
            crossings <= {31'd0, event_crossing};
        else if (event_crossing)
            crossings <= crossings + 32'd1;
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            strip_errors <= 16'd0;
        else if (counter_write && is_strip_errors)
            strip_errors <= {15'd0, event_strip_error};
        else if (event_strip_error && strip_errors != 16'hFFFF)
            strip_errors <= strip_errors + 16'd1;
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            seg_drops <= 16'd0;
        else if (counter_write && is_seg_drops)
            seg_drops <= {15'd0, event_seg_drop};
        else if (event_seg_drop && seg_drops != 16'hFFFF)
            seg_drops <= seg_drops + 16'd1;
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            overflows <= 16'd0;
        else if (counter_write && is_overflows)
            overflows <= {15'd0, event_overflow};
        else if (event_overflow && overflows != 16'hFFFF)
            overflows <= overflows + 16'd1;
    end

    // ======================================================================
    // Masks
    // ======================================================================

    // One gated word per register, written only at a crossing boundary.
    // The words hold the inverted mask, so they reset to 0 like the kit's
    // flops and the all-ones default needs no inverters at the flops.
    generate
        for (w = 0; w < 24; w = w + 1) begin : g_mask_word
            wire       word_clk;
            reg [31:0] disabled;

            rcm_clock_gate u_gate (
                .clk         (clk),
                .enable      (mask_commit && mask_offset == w),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk or negedge reset_n) begin
                if (!reset_n)
                    disabled <= 32'd0;
                else
                    disabled <= ~command_data;
            end

            assign mask[32*w +: 32] = ~disabled;
        end
    endgenerate

    // ======================================================================
    // Register read
    // ======================================================================

    always @(*) begin
        register_value = 32'd0;
        if (is_id)
            register_value = ID_VALUE;
        if (is_crossings)
            register_value = crossings;
        if (is_strip_errors)
            register_value = {16'd0, strip_errors};
        if (is_seg_drops)
            register_value = {16'd0, seg_drops};
        if (is_overflows)
            register_value = {16'd0, overflows};
        if (is_mask)
            register_value = mask[32*mask_offset +: 32];
    end

endmodule
