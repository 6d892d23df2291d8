`timescale 1ns/1ps
// ==========================================================================
// four_state_tb.v
// Unknown control outputs after reset, four-state RTL run
// ==========================================================================

module four_state_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_HALF      = 4.15835;
  localparam real RING_HALF     = 25.0;
  localparam real RING_OFFSET   = 3.0;
  localparam real RESET_WIDTH   = 200.0;
  localparam      REPORT_LIMIT  = 20;
  localparam      IDLE_CYCLES   = 30;
  localparam      MATCH_TIMEOUT = 30;
  localparam      REPLY_TIMEOUT = 100;

  localparam [11:0] CROSSING_BX   = 12'h5A3;
  localparam [15:0] READ_ID       = 16'h002C;
  localparam [15:0] REPLY_HEADER  = 16'h102C;
  localparam [31:0] ID_VALUE      = 32'h5243_4D01;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  reg          clk;
  reg          rst_n;
  reg          ring_clk;
  reg          ring_rst_n;
  reg          strip_valid;
  reg          strip_first;
  reg  [11:0]  strip_bx;
  reg  [255:0] strip_word;
  reg          seg_valid;
  reg          seg_first;
  reg  [11:0]  seg_bx;
  reg  [127:0] seg_word;
  wire         match_valid;
  wire         match_first;
  wire [11:0]  match_bx;
  wire [191:0] match_word;
  reg          ring_in_valid;
  reg  [15:0]  ring_in_data;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
  reg          scan_en;
  reg          scan_mode;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

  bagan_rcm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .strip_valid    (strip_valid),
    .strip_first    (strip_first),
    .strip_bx       (strip_bx),
    .strip_word     (strip_word),
    .seg_valid      (seg_valid),
    .seg_first      (seg_first),
    .seg_bx         (seg_bx),
    .seg_word       (seg_word),
    .match_valid    (match_valid),
    .match_first    (match_first),
    .match_bx       (match_bx),
    .match_word     (match_word),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  reg     checking;
  integer unknowns;
  integer nonzero;
  integer failures;
  integer unknown_data_words;

  task report;
    input [8*40-1:0] what;
    begin
      if (unknowns + nonzero <= REPORT_LIMIT)
        $display("FAIL at %0.3f ns: %0s", $realtime, what);
    end
  endtask

  task check_outputs;
    begin
      if (match_valid !== 1'b0 && match_valid !== 1'b1) begin
        unknowns = unknowns + 1;
        report("match_valid is unknown");
      end
      if (match_first !== 1'b0 && match_first !== 1'b1) begin
        unknowns = unknowns + 1;
        report("match_first is unknown");
      end
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        unknowns = unknowns + 1;
        report("ring_out_valid is unknown");
      end
      if (^scan_out === 1'bx) begin
        unknowns = unknowns + 1;
        report("scan_out is unknown");
      end

      // Data outputs are 0 while their valid is low
      if (match_valid === 1'b0) begin
        if (^{match_first, match_bx, match_word} === 1'bx) begin
          unknowns = unknowns + 1;
          report("match data unknown, match_valid low");
        end else if (|{match_first, match_bx, match_word}) begin
          nonzero = nonzero + 1;
          report("match data not 0, match_valid low");
        end
      end else if (match_valid === 1'b1 && ^match_word === 1'bx) begin
        unknown_data_words = unknown_data_words + 1;
      end
      if (ring_out_valid === 1'b0) begin
        if (^ring_out_data === 1'bx) begin
          unknowns = unknowns + 1;
          report("ring_out_data unknown, valid low");
        end else if (|ring_out_data) begin
          nonzero = nonzero + 1;
          report("ring_out_data not 0, valid low");
        end
      end
    end
  endtask

  // Outputs change only at clock edges and at reset assertion, so they are
  // sampled shortly after every edge of either clock.
  always @(clk) begin
    if (checking) begin
      #0.5;
      check_outputs;
    end
  end

  always @(ring_clk) begin
    if (checking) begin
      #0.5;
      check_outputs;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  integer cycle;
  integer words;
  reg [15:0] reply [0:3];

  task idle_inputs;
    begin
      strip_valid   = 1'b0;
      strip_first   = 1'b0;
      strip_bx      = 12'd0;
      strip_word    = 256'd0;
      seg_valid     = 1'b0;
      seg_first     = 1'b0;
      seg_bx        = 12'd0;
      seg_word      = 128'd0;
    end
  endtask

  // Two phi runs and one eta strip in each layer of a strip word
  function [127:0] layer_field;
    input integer number;
    begin
      layer_field = 128'd0;
      layer_field[10 + number] = 1'b1;
      layer_field[11 + number] = 1'b1;
      layer_field[60 - number] = 1'b1;
      layer_field[96 + 4 + number] = 1'b1;
    end
  endfunction

  // Valid slot 0 segments: phi, bend 0, quality 5
  function [63:0] station_field;
    input [11:0] phi;
    begin
      station_field = 64'd0;
      station_field[11:0]  = phi;
      station_field[24:22] = 3'd5;
      station_field[25]    = 1'b1;
    end
  endfunction

  task send_ring_word;
    input        valid;
    input [15:0] data;
    begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = valid;
      ring_in_data  = data;
    end
  endtask

  initial begin
    checking = 1'b0;
    unknowns = 0;
    nonzero = 0;
    failures = 0;
    unknown_data_words = 0;
    idle_inputs;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'd0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = 8'd0;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    // Both resets asserted with the clocks running, from an unknown state
    repeat (3) @(posedge clk);
    #2.0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #1.0;
    checking = 1'b1;
    check_outputs;

    #(RESET_WIDTH);
    rst_n = 1'b1;
    #37.0;
    ring_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // One crossing: three strip words, two segment words
    for (cycle = 0; cycle < 3; cycle = cycle + 1) begin
      #1;
      strip_valid = 1'b1;
      strip_first = (cycle == 0);
      strip_bx    = CROSSING_BX;
      strip_word  = {layer_field(2 * cycle + 1), layer_field(2 * cycle)};
      seg_valid   = (cycle < 2);
      seg_first   = (cycle == 0);
      seg_bx      = (cycle < 2) ? CROSSING_BX : 12'd0;
      seg_word    = (cycle < 2) ? {station_field(12'd1400 - 64 * cycle), station_field(12'd700 + 64 * cycle)}
                                : 128'd0;
      @(posedge clk);
    end
    #1;
    idle_inputs;

    words = 0;
    for (cycle = 0; cycle < MATCH_TIMEOUT; cycle = cycle + 1) begin
      @(negedge clk);
      if (match_valid === 1'b1) begin
        if (words == 0 && (match_first !== 1'b1 || match_bx !== CROSSING_BX)) begin
          failures = failures + 1;
          $display("FAIL: first match word has match_first %b, match_bx %h", match_first, match_bx);
        end
        words = words + 1;
      end
    end
    if (words != 3) begin
      failures = failures + 1;
      $display("FAIL: %0d match words for the crossing, expected 3", words);
    end else begin
      $display("crossing %h: 3 match words", CROSSING_BX);
    end

    // One ring frame: read ID
    send_ring_word(1'b1, READ_ID);
    send_ring_word(1'b1, 16'h0000);
    send_ring_word(1'b1, 16'h0000);
    send_ring_word(1'b1, 16'h0000);
    send_ring_word(1'b0, 16'h0000);

    words = 0;
    for (cycle = 0; cycle < REPLY_TIMEOUT && words < 4; cycle = cycle + 1) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        reply[words] = ring_out_data;
        words = words + 1;
      end
    end
    if (words != 4 || reply[0] !== REPLY_HEADER || {reply[3], reply[2]} !== ID_VALUE) begin
      failures = failures + 1;
      $display("FAIL: ID reply of %0d words, header %h, data %h", words, reply[0], {reply[3], reply[2]});
    end else begin
      $display("ring read of ID: header %h, data %h", reply[0], {reply[3], reply[2]});
    end
    repeat (10) @(posedge ring_clk);

    // Results
    if (unknown_data_words != 0)
      $display("note: match_word held unknown bits in %0d samples while valid (tables not written)",
               unknown_data_words);
    $display("four-state: %0d unknown, %0d not 0 while invalid, %0d other failures", unknowns, nonzero, failures);
    if (unknowns + nonzero + failures == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
