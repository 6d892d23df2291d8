// ==========================================================================
// rcm_ring_node.v
// Register ring framing, forwarding and request crossing
// ==========================================================================

module rcm_ring_node (
    input  wire        ring_clk,
    input  wire        ring_reset_n,
    input  wire        core_reset_ring_n,
    input  wire        scan_en,
    input  wire        ring_in_valid,
    input  wire [15:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [15:0] ring_out_data,
    output reg         req_toggle,
    output reg         req_write,
    output reg  [15:0] req_address,
    output reg  [31:0] req_data,
    input  wire        ack_toggle,
    input  wire [31:0] ack_data
);

    localparam [7:0]  BLOCK_ADDRESS    = 8'h2C;
    localparam [15:0] STATUS_ADDRESS   = 16'hF000;
    localparam [1:0]  STATUS_REQUEST   = 2'd0;
    localparam [1:0]  STATUS_DONE      = 2'd1;
    localparam [1:0]  STATUS_NOT_READY = 2'd2;
    localparam [1:0]  STATUS_REFUSED   = 2'd3;
    localparam [2:0]  RUN_BROKEN       = 3'd5;

    genvar k;

    // ======================================================================
    // Input register and run framing
    // ======================================================================

    // The valid register has no reset, so the idle cycle sampled at the
    // second edge after ring_rst_n rises already counts as seen low.
    reg        in_valid;
    reg [15:0] in_data;

    always @(posedge ring_clk) begin
        in_valid <= ring_in_valid;
        in_data  <= ring_in_data;
    end

    // Run length 5 marks a run that is too long or began before an idle
    // cycle was seen after reset. It holds until valid goes low.
    reg [2:0] run_length;

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n)
            run_length <= RUN_BROKEN;
        else if (!in_valid)
            run_length <= 3'd0;
        else if (run_length != RUN_BROKEN)
            run_length <= run_length + 3'd1;
    end

    wire frame_complete = !in_valid && run_length == 3'd4;

    // A run of another length than four is dropped and counted
    reg in_valid_last;

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n)
            in_valid_last <= 1'b0;
        else
            in_valid_last <= in_valid;
    end

    wire run_dropped = in_valid_last && !in_valid && run_length != 3'd4;

    // Frame words
    wire [63:0] frame;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_frame_word
            wire       word_clk;
            reg [15:0] word;

            rcm_clock_gate u_gate (
                .clk         (ring_clk),
                .enable      (in_valid && run_length == k),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk)
                word <= in_data;

            assign frame[16*k +: 16] = word;
        end
    endgenerate

    wire [15:0] header        = frame[15:0];
    wire [15:0] frame_address = frame[31:16];
    wire [31:0] frame_data    = frame[63:32];
    wire [1:0]  operation     = header[15:14];

    // ======================================================================
    // Frame decision
    // ======================================================================

    reg         outstanding;
    reg         reply_ready;
    reg  [15:0] dropped_count;
    reg         core_active;

    // The core reset indicator asserts asynchronously, so it is registered
    // once before it fans out, and every flop below sees it at the same edge.
    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n)
            core_active <= 1'b0;
        else
            core_active <= core_reset_ring_n;
    end

    wire core_in_reset      = !core_active;
    wire for_block          = header[7:0] == BLOCK_ADDRESS && header[13:12] == STATUS_REQUEST;
    wire reserved_operation = operation[1];
    wire local_register     = frame_address == STATUS_ADDRESS;

    wire execute          = frame_complete && for_block;
    wire refuse           = execute && (reserved_operation || !local_register && outstanding);
    wire local_access     = execute && !reserved_operation && local_register;
    wire core_access      = execute && !reserved_operation && !local_register && !outstanding;
    wire answer_not_ready = core_access && core_in_reset;
    wire issue            = core_access && !core_in_reset;

    wire local_read   = local_access && !operation[0];
    wire status_clear = local_access && operation[0];

    // Frame returned from the input side
    wire [1:0] returned_status = refuse           ? STATUS_REFUSED   :
                                 answer_not_ready ? STATUS_NOT_READY :
                                                    STATUS_DONE;

    wire [15:0] returned_header = execute    ? {operation, returned_status, header[11:0]} : header;
    wire [31:0] returned_data   = local_read ? {15'd0, core_in_reset, dropped_count}      : frame_data;
    wire [63:0] returned_frame  = {returned_data, frame_address, returned_header};

    // ======================================================================
    // Request and reply crossing
    // ======================================================================

    // Reply detector
    wire ack_sync;
    reg  ack_seen;

    rcm_sync u_ack_sync (
        .clk      (ring_clk),
        .reset_n  (ring_reset_n),
        .data_in  (ack_toggle),
        .data_out (ack_sync)
    );

    // The previous value follows the synchronizer on every edge, so an edge
    // that arrives while no request is outstanding, or while the core is in
    // reset, is consumed without effect.
    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n)
            ack_seen <= 1'b0;
        else
            ack_seen <= ack_sync;
    end

    wire reply_taken     = ack_sync != ack_seen && outstanding && core_active;
    wire reply_abandoned = outstanding && core_in_reset;

    // Request toggle
    // Cleared while the core is in reset, so the core finds it at 0 when
    // its own synchronizer comes out of reset.
    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n)
            req_toggle <= 1'b0;
        else if (core_in_reset)
            req_toggle <= 1'b0;
        else if (issue)
            req_toggle <= !req_toggle;
    end

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n)
            outstanding <= 1'b0;
        else if (issue)
            outstanding <= 1'b1;
        else if (reply_taken || reply_abandoned)
            outstanding <= 1'b0;
    end

    // Held request fields
    reg [3:0] req_reserved;
    wire      request_clk;
    wire      request_data_clk;
    wire      load_reply_data = reply_taken && !req_write;

    rcm_clock_gate u_request_gate (
        .clk         (ring_clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    rcm_clock_gate u_request_data_gate (
        .clk         (ring_clk),
        .enable      (issue || load_reply_data),
        .test_enable (scan_en),
        .gated_clk   (request_data_clk)
    );

    always @(posedge request_clk) begin
        req_write    <= operation[0];
        req_reserved <= header[11:8];
        req_address  <= frame_address;
    end

    // Read data replaces the held data once the core has answered, since
    // the core copied the request before it toggled its reply.
    always @(posedge request_data_clk)
        req_data <= issue ? frame_data : ack_data;

    // Reply waiting for the sender
    // A frame from the input side goes first and the reply waits a cycle.
    // An issued frame sends nothing, so a waiting reply leaves at that same
    // edge, built from the held fields before the new request loads them.
    reg [1:0] reply_status;

    wire input_send = frame_complete && !issue;
    wire reply_send = reply_ready && !input_send;

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n)
            reply_ready <= 1'b0;
        else if (reply_taken || reply_abandoned)
            reply_ready <= 1'b1;
        else if (reply_send)
            reply_ready <= 1'b0;
    end

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n)
            reply_status <= STATUS_DONE;
        else if (reply_taken)
            reply_status <= STATUS_DONE;
        else if (reply_abandoned)
            reply_status <= STATUS_NOT_READY;
    end

    wire [15:0] reply_header = {1'b0, req_write, reply_status, req_reserved, BLOCK_ADDRESS};
    wire [63:0] reply_frame  = {req_data, req_address, reply_header};

    // ======================================================================
    // Sender and one-frame buffer
    // ======================================================================

    reg  [2:0]  send_left;
    reg  [47:0] send_words;
    reg         buffer_full;
    reg  [63:0] buffer;
    reg  [15:0] send_word;

    wire        completion      = input_send || reply_send;
    wire [63:0] completed_frame = input_send ? returned_frame : reply_frame;

    wire sender_free       = send_left == 3'd0;
    wire start             = sender_free && (buffer_full || completion);
    wire start_from_buffer = sender_free && buffer_full;
    wire buffer_load       = completion && (start_from_buffer || !sender_free && !buffer_full);
    wire frame_dropped     = completion && !sender_free && buffer_full;

    wire [63:0] next_frame = buffer_full ? buffer : completed_frame;

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n)
            buffer_full <= 1'b0;
        else if (buffer_load)
            buffer_full <= 1'b1;
        else if (start_from_buffer)
            buffer_full <= 1'b0;
    end

    wire buffer_clk;
    wire send_clk;

    rcm_clock_gate u_buffer_gate (
        .clk         (ring_clk),
        .enable      (buffer_load),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    rcm_clock_gate u_send_gate (
        .clk         (ring_clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (send_clk)
    );

    always @(posedge buffer_clk)
        buffer <= completed_frame;

    always @(posedge send_clk)
        send_words <= next_frame[63:16];

    // Words 1 to 3, then one idle cycle
    always @(*) begin
        case (send_left)
            3'd4:    send_word = send_words[15:0];
            3'd3:    send_word = send_words[31:16];
            3'd2:    send_word = send_words[47:32];
            default: send_word = 16'd0;
        endcase
    end

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n)
            send_left <= 3'd0;
        else if (start)
            send_left <= 3'd4;
        else if (!sender_free)
            send_left <= send_left - 3'd1;
    end

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 16'd0;
        end else if (start) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= next_frame[15:0];
        end else if (!sender_free) begin
            ring_out_valid <= send_left != 3'd1;
            ring_out_data  <= send_word;
        end
    end

    // ======================================================================
    // RING_STATUS drop count
    // ======================================================================

    // Badly framed runs and frames lost to a full buffer share one count.
    // Frames are at least five cycles apart, the sender needs exactly five,
    // and a reply follows a request that sent nothing, so legal traffic never
    // finds the buffer full while the sender is busy.
    wire [15:0] count_base = status_clear ? 16'd0 : dropped_count;
    wire        count_step = (frame_dropped || run_dropped) && count_base != 16'hFFFF;

    always @(posedge ring_clk or negedge ring_reset_n) begin
        if (!ring_reset_n)
            dropped_count <= 16'd0;
        else
            dropped_count <= count_base + {15'd0, count_step};
    end

endmodule
