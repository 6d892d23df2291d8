`timescale 1ns/1ps
// ==========================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// ==========================================================================

module scan_shift_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  CHAINS       = 8;
  localparam int  RING_CHAIN   = 7;
  localparam int  MAX_BITS     = 16384;
  localparam int  WALK_BITS    = 16;
  localparam real SHIFT_PERIOD = 40.0;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  wire          match_valid;
  wire          match_first;
  wire  [11:0]  match_bx;
  wire  [191:0] match_word;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;

  bagan_rcm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .strip_valid    (1'b0),
    .strip_first    (1'b0),
    .strip_bx       (12'd0),
    .strip_word     (256'd0),
    .seg_valid      (1'b0),
    .seg_first      (1'b0),
    .seg_bx         (12'd0),
    .seg_word       (128'd0),
    .match_valid    (match_valid),
    .match_first    (match_first),
    .match_bx       (match_bx),
    .match_word     (match_word),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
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

  // Both clocks shift at the scan_shift period, in phase. Chains 0 to 6
  // run on clk and chain 7 on ring_clk.
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2.0);
      clk = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  int length [CHAINS];
  int inverted [CHAINS];
  int pattern_bits [CHAINS];
  int margin;
  int cycles;
  bit pattern [CHAINS][MAX_BITS];
  bit observed [CHAINS][MAX_BITS];

  // A walking one and a walking zero find an off-by-one, and the
  // pseudo-random rest differs between chains, so a crossed chain fails.
  task automatic make_pattern(input int chain);
    logic [30:0] lfsr;
    lfsr = 31'h2545_F491 ^ (31'(chain + 1) * 31'h0019_660D);
    for (int i = 0; i < pattern_bits[chain]; i++) begin
      if (i < WALK_BITS) begin
        pattern[chain][i] = (i == chain + 2);
      end else if (i < 2 * WALK_BITS) begin
        pattern[chain][i] = (i != WALK_BITS + chain + 2);
      end else begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        pattern[chain][i] = lfsr[0];
      end
    end
  endtask

  // Mismatches when the output trails the input by delay edges
  function automatic int mismatches(input int chain, input int delay);
    int count;
    count = 0;
    for (int i = 0; i < pattern_bits[chain]; i++) begin
      if (i + delay - 1 >= cycles) begin
        count++;
      end else if (observed[chain][i + delay - 1] != (pattern[chain][i] ^ inverted[chain][0])) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    int longest;
    int failed;
    int errors;
    int measured;

    margin = 64;
    void'($value$plusargs("margin=%d", margin));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      inverted[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]));
      if (length[chain] < 1) begin
        $display("chain %0d: no length given", chain);
        $fatal(1, "scan shift: missing +length%0d", chain);
      end
      pattern_bits[chain] = length[chain] + margin;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + margin + longest + 8;
    if (cycles > MAX_BITS) begin
      $fatal(1, "scan shift: %0d cycles exceed MAX_BITS", cycles);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
    end

    // Reset pulse in test mode
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 8'd0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge clk);

    // Input changes and output is sampled at the falling edge, so
    // observed[n] is the output after rising edge n.
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (n < pattern_bits[chain]) ? pattern[chain][n] : 1'b0;
      end
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][n] = scan_out[chain];
      end
    end

    // Results by chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, length[chain]);
      measured = 0;
      for (int delay = 1; delay <= cycles - pattern_bits[chain] + 1; delay++) begin
        if (mismatches(chain, delay) == 0) begin
          measured = delay;
          break;
        end
      end
      if (errors != 0) begin
        failed++;
      end
      $display("chain %0d  %s  length %5d  pattern %5d bits  %s  %s",
               chain, (chain == RING_CHAIN) ? "ring_clk" : "clk     ", length[chain], pattern_bits[chain],
               (measured == 0) ? "no shift matches" : $sformatf("returned after %0d", measured),
               (errors == 0) ? "pass" : $sformatf("FAIL (%0d bits wrong)", errors));
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
