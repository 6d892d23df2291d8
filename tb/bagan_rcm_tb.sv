`timescale 1ns/1ps
// ==========================================================================
// bagan_rcm_tb.sv
// Self-checking top-level testbench of bagan_rcm
// ==========================================================================

module bagan_rcm_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LINE_DEPTH     = 65536;
  localparam int CONFIG_DEPTH   = 8192;
  localparam int LIBRARY_DEPTH  = 8192;
  localparam int QUEUE_DEPTH    = 64;
  localparam int FRAME_DEPTH    = 32;
  localparam int TABLE_ENTRIES  = 3072;
  localparam int LATENCY        = 10;
  localparam int FORWARD_DELAY  = 6;
  localparam int REPLY_TIMEOUT  = 400;
  localparam int REPORT_LIMIT   = 60;

  // A reply already on its way when rst_n falls may still be done: two
  // synchronizer stages and the sender's register, plus one cycle of margin
  localparam real REPLY_WINDOW  = 4.0;

  localparam logic [7:0]  BLOCK_ADDRESS        = 8'h2C;
  localparam logic [31:0] ID_VALUE             = 32'h5243_4D01;
  localparam logic [31:0] ALL_ONES             = 32'hFFFF_FFFF;
  localparam logic [15:0] ADDRESS_ID           = 16'h0000;
  localparam logic [15:0] ADDRESS_CROSSINGS    = 16'h0002;
  localparam logic [15:0] ADDRESS_STRIP_ERRORS = 16'h0003;
  localparam logic [15:0] ADDRESS_SEG_DROPS    = 16'h0004;
  localparam logic [15:0] ADDRESS_OVERFLOWS    = 16'h0005;
  localparam logic [15:0] ADDRESS_MASK         = 16'h0010;
  localparam logic [15:0] ADDRESS_RING_STATUS  = 16'hF000;

  localparam logic [1:0] OP_READ          = 2'd0;
  localparam logic [1:0] OP_WRITE         = 2'd1;
  localparam logic [1:0] STATUS_REQUEST   = 2'd0;
  localparam logic [1:0] STATUS_DONE      = 2'd1;
  localparam logic [1:0] STATUS_NOT_READY = 2'd2;
  localparam logic [1:0] STATUS_REFUSED   = 2'd3;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         strip_valid;
  logic         strip_first;
  logic [11:0]  strip_bx;
  logic [255:0] strip_word;
  logic         seg_valid;
  logic         seg_first;
  logic [11:0]  seg_bx;
  logic [127:0] seg_word;
  wire          match_valid;
  wire          match_first;
  wire  [11:0]  match_bx;
  wire  [191:0] match_word;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [15:0]  ring_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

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
  // Run settings and clocks
  // ==========================================================================

  // Guards every always block until the main sequence has set the bench up,
  // because gate-level runs start uninitialised variables at random.
  bit bench_ready = 1'b0;

  string test_name;
  string cases_dir;
  string source_name;
  real   clk_period;
  real   clk_high;
  real   clk_low;
  real   ring_period;
  real   ring_high;
  real   ring_low;
  real   ring_offset;
  real   normal_ring_period;
  real   watchdog_limit;
  logic [31:0] random_state;

  initial begin
    clk = 1'b0;
    #1;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1;
    #(ring_offset);
    forever begin
      #(ring_low) ring_clk = 1'b1;
      #(ring_high) ring_clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #1;
    forever begin
      #10000;
      if ($realtime > watchdog_limit) begin
        $display("BENCH FAIL watchdog: run still going at %0.1f ns", $realtime);
        $finish;
      end
    end
  end

  // ==========================================================================
  // Reporting and pseudo-random numbers
  // ==========================================================================

  int    error_count;
  string case_label;

  task automatic report_error(input string text);
    error_count = error_count + 1;
    if (error_count <= REPORT_LIMIT)
      $display("MISMATCH %0.3f ns [%s] %s", $realtime, case_label, text);
    else if (error_count == REPORT_LIMIT + 1)
      $display("MISMATCH further reports suppressed");
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic string record_difference(input logic [47:0] expected, input logic [47:0] seen);
    string text;
    text = "";
    if (expected[3:0]   !== seen[3:0])   text = {text, $sformatf(" errors %h/%h", expected[3:0], seen[3:0])};
    if (expected[9:4]   !== seen[9:4])   text = {text, $sformatf(" eta_width %0d/%0d", expected[9:4], seen[9:4])};
    if (expected[15:10] !== seen[15:10]) text = {text, $sformatf(" eta_centre %0d/%0d", expected[15:10], seen[15:10])};
    if (expected[16]    !== seen[16])    text = {text, $sformatf(" eta_found %b/%b", expected[16], seen[16])};
    if (expected[27:17] !== seen[27:17]) text = {text, $sformatf(" phi_distance %h/%h", expected[27:17], seen[27:17])};
    if (expected[34:28] !== seen[34:28]) text = {text, $sformatf(" phi_width %0d/%0d", expected[34:28], seen[34:28])};
    if (expected[42:35] !== seen[42:35]) text = {text, $sformatf(" phi_centre %0d/%0d", expected[42:35], seen[42:35])};
    if (expected[43]    !== seen[43])    text = {text, $sformatf(" phi_found %b/%b", expected[43], seen[43])};
    if (expected[46:44] !== seen[46:44]) text = {text, $sformatf(" quality %0d/%0d", expected[46:44], seen[46:44])};
    if (expected[47]    !== seen[47])    text = {text, $sformatf(" valid %b/%b", expected[47], seen[47])};
    return text;
  endfunction

  function automatic string word_difference(input logic [191:0] expected, input logic [191:0] seen,
                                            input int position);
    string text;
    text = "";
    for (int record = 0; record < 4; record++) begin
      if (expected[48*record +: 48] !== seen[48*record +: 48])
        text = {text, $sformatf(" [layer %0d slot %0d (expected/seen):", 2 * position + record / 2, record % 2),
                record_difference(expected[48*record +: 48], seen[48*record +: 48]), "]"};
    end
    return text;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [415:0] stim_memory      [0:LINE_DEPTH];
  logic [239:0] expect_memory    [0:LINE_DEPTH];
  logic [239:0] alternate_memory [0:LINE_DEPTH];
  logic [47:0]  config_memory    [0:CONFIG_DEPTH];
  logic [47:0]  midway_memory    [0:CONFIG_DEPTH];
  logic [31:0]  count_memory     [0:4];
  int           stim_count;
  int           expect_count;
  int           config_count;
  int           midway_count;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Count line of a case file
  function automatic int file_count(input string path);
    int           handle;
    int           status;
    string        text;
    logic [415:0] value;
    value = '0;
    handle = $fopen(path, "r");
    if (handle != 0) begin
      text = "//";
      while (text.substr(0, 1) == "//" && !$feof(handle))
        status = $fgets(text, handle);
      status = $sscanf(text, "%h", value);
      $fclose(handle);
    end
    return int'(value[31:0]);
  endfunction

  function automatic int entry_line(input logic [239:0] entry);
    return int'(entry[239:208]);
  endfunction

  task automatic load_case(input string name, input bit with_midway, output bit loaded);
    string base;
    string missing;
    int    previous;
    base = {cases_dir, "/", name};
    missing = "";
    if (!file_exists({base, ".cfg"}))  missing = {missing, " ", base, ".cfg"};
    if (!file_exists({base, ".stim"})) missing = {missing, " ", base, ".stim"};
    if (!file_exists({base, ".exp"}))  missing = {missing, " ", base, ".exp"};
    if (!file_exists({base, ".cnt"}))  missing = {missing, " ", base, ".cnt"};
    if (with_midway && !file_exists({base, ".mid"})) missing = {missing, " ", base, ".mid"};
    if (with_midway && !file_exists({base, ".alt"})) missing = {missing, " ", base, ".alt"};
    loaded = (missing == "");
    if (!loaded)
      report_error({"case files missing:", missing});

    if (loaded) begin
      config_count = file_count({base, ".cfg"});
      stim_count   = file_count({base, ".stim"});
      expect_count = file_count({base, ".exp"});
      midway_count = with_midway ? file_count({base, ".mid"}) : 0;
      if (config_count <= CONFIG_DEPTH && midway_count <= CONFIG_DEPTH && stim_count <= LINE_DEPTH &&
          expect_count <= LINE_DEPTH) begin
        $readmemh({base, ".cfg"}, config_memory, 0, config_count);
        $readmemh({base, ".stim"}, stim_memory, 0, stim_count);
        $readmemh({base, ".exp"}, expect_memory, 0, expect_count);
        $readmemh({base, ".cnt"}, count_memory, 0, 4);
        if (with_midway) begin
          $readmemh({base, ".mid"}, midway_memory, 0, midway_count);
          $readmemh({base, ".alt"}, alternate_memory, 0, expect_count);
          if (int'(alternate_memory[0]) != expect_count) begin
            report_error("case .alt and .exp differ in length");
            loaded = 0;
          end
        end
      end
      if (config_count > CONFIG_DEPTH || midway_count > CONFIG_DEPTH || stim_count > LINE_DEPTH ||
          expect_count > LINE_DEPTH || count_memory[0] !== 32'd4 || int'(config_memory[0]) != config_count ||
          int'(stim_memory[0]) != stim_count || int'(expect_memory[0]) != expect_count) begin
        report_error($sformatf("case %s: counts out of range (cfg %0d, stim %0d, exp %0d)",
                               name, config_count, stim_count, expect_count));
        loaded = 0;
      end
    end

    // Expected words in stimulus order, inside the stimulus
    if (loaded) begin
      previous = -1;
      for (int i = 1; i <= expect_count; i++) begin
        if (entry_line(expect_memory[i]) <= previous || entry_line(expect_memory[i]) >= stim_count) begin
          report_error($sformatf("case %s: expected word %0d has in_cycle %0d out of order", name, i - 1,
                                 entry_line(expect_memory[i])));
          loaded = 0;
        end
        if (with_midway && alternate_memory[i][239:192] !== expect_memory[i][239:192]) begin
          report_error($sformatf("case %s: .alt word %0d differs from .exp outside match_word", name, i - 1));
          loaded = 0;
        end
        previous = entry_line(expect_memory[i]);
      end
      $display("INFO case %s: %0d writes, %0d lines, %0d expected words, %0d mid-traffic writes",
               name, config_count, stim_count, expect_count, midway_count);
    end
  endtask

  // ==========================================================================
  // Core traffic and output checks
  // ==========================================================================

  localparam int MODE_IDLE    = 0;
  localparam int MODE_LINES   = 1;
  localparam int MODE_LIBRARY = 2;
  localparam int MODE_FLOOD   = 3;

  // Flood crossing: strip words 0 and 1 with more runs than are kept in
  // every view, no strip word 2, and a segment word out of place at each
  // position. Each one counts once in CROSSINGS, STRIP_ERRORS and OVERFLOWS
  // and three times in SEG_DROPS.
  localparam logic [11:0]  FLOOD_BX     = 12'h5A5;
  localparam logic [255:0] FLOOD_WORD   = {64{4'h5}};
  localparam logic [47:0]  FLOOD_RECORD = 48'hF;
  localparam logic [47:0]  FLOOD_EMPTY  = 48'h3;

  int  core_mode;
  bit  core_check_on;
  int  core_cycle;
  int  line_index;
  int  expect_pointer;
  int  push_position;
  real crossing_start_time;
  int  crossing_start_line;
  int  edges_since_release;
  bit  use_alternate;

  // Library of clean crossings, replayed by the reset runs
  int  library_line     [0:LIBRARY_DEPTH-1];
  int  library_expect   [0:LIBRARY_DEPTH-1];
  bit  library_overflow [0:LIBRARY_DEPTH-1];
  int  library_count;
  int  flood_left;
  int  flood_position;
  bit  traffic_on;
  bit  library_active;
  int  library_next;
  int  library_position;
  int  library_line_base;
  int  library_expect_base;
  bit  library_overflow_now;
  int  position_driven;
  bit  crossing_open;

  // Counters predicted for library traffic
  int  predicted_crossings;
  int  predicted_strip_errors;
  int  predicted_seg_drops;
  int  predicted_overflows;

  // Expected words in flight
  int           queue_cycle     [0:QUEUE_DEPTH-1];
  logic         queue_first     [0:QUEUE_DEPTH-1];
  logic [11:0]  queue_bx        [0:QUEUE_DEPTH-1];
  logic [191:0] queue_word      [0:QUEUE_DEPTH-1];
  logic [191:0] queue_alternate [0:QUEUE_DEPTH-1];
  int           queue_line      [0:QUEUE_DEPTH-1];
  int           queue_position  [0:QUEUE_DEPTH-1];
  real          queue_time      [0:QUEUE_DEPTH-1];
  int           queue_head;
  int           queue_tail;

  // Measurements
  int  latency_max;
  int  words_seen;
  int  run_firsts;
  int  run_first_cycle;
  int  run_last_first_cycle;
  int  best_run_firsts;
  int  best_run_span;

  // Crossing judgement against .exp and .alt
  bit  judge_active;
  bit  judge_expect;
  bit  judge_alternate;
  real judge_time;
  int  judge_line;
  bit  switched;
  bit  midway_started;
  bit  midway_done;
  real midway_start_time;
  real midway_reply_time;
  int  crossings_old;
  int  crossings_new;
  int  crossings_either;

  task automatic push_expectation(input logic [239:0] entry, input logic [239:0] alternate, input int line,
                                  input real sample_time);
    int slot;
    slot = queue_tail % QUEUE_DEPTH;
    if (entry[204]) begin
      push_position = 0;
      crossing_start_time = sample_time;
      crossing_start_line = line;
    end else begin
      push_position = push_position + 1;
    end
    queue_cycle[slot]     = core_cycle;
    queue_first[slot]     = entry[204];
    queue_bx[slot]        = entry[203:192];
    queue_word[slot]      = entry[191:0];
    queue_alternate[slot] = alternate[191:0];
    queue_line[slot]      = line;
    queue_position[slot]  = push_position;
    queue_time[slot]      = crossing_start_time;
    queue_tail = queue_tail + 1;
  endtask

  task automatic close_valid_run();
    if (run_firsts > best_run_firsts) begin
      best_run_firsts = run_firsts;
      best_run_span = run_last_first_cycle - run_first_cycle;
    end
    run_firsts = 0;
  endtask

  task automatic judge_crossing();
    if (judge_active) begin
      if (!judge_expect && !judge_alternate) begin
        report_error($sformatf("crossing at line %0d matches neither .exp nor .alt", judge_line));
      end else if (judge_alternate && !judge_expect) begin
        crossings_new = crossings_new + 1;
        if (!midway_started || judge_time < midway_start_time)
          report_error($sformatf("crossing at line %0d uses the new configuration before its write was sent",
                                 judge_line));
        switched = 1;
      end else if (judge_expect && !judge_alternate) begin
        crossings_old = crossings_old + 1;
        if (switched)
          report_error($sformatf("crossing at line %0d returns to the old configuration", judge_line));
        if (midway_done && judge_time > midway_reply_time)
          report_error($sformatf("crossing at line %0d uses the old configuration after the reply left the node",
                                 judge_line));
      end else begin
        crossings_either = crossings_either + 1;
      end
    end
    judge_active = 0;
  endtask

  function automatic string word_place(input int slot);
    return $sformatf("cycle %0d, word for line %0d (position %0d, bx %h)", core_cycle, queue_line[slot],
                     queue_position[slot], queue_bx[slot]);
  endfunction

  task automatic check_core_outputs();
    int    slot;
    int    latency;
    bit    same_expect;
    bit    same_alternate;
    slot = queue_head % QUEUE_DEPTH;

    if (match_valid === 1'b1) begin
      words_seen = words_seen + 1;
      if (match_first === 1'b1) begin
        if (run_firsts == 0)
          run_first_cycle = core_cycle;
        run_last_first_cycle = core_cycle;
        run_firsts = run_firsts + 1;
      end

      if (queue_head == queue_tail) begin
        report_error($sformatf("cycle %0d: match word with none expected (first %b bx %h word %h)",
                               core_cycle, match_first, match_bx, match_word));
      end else begin
        latency = core_cycle - queue_cycle[slot];
        if (latency > latency_max)
          latency_max = latency;
        if (latency != LATENCY)
          report_error($sformatf("%s: latency %0d cycles, expected %0d", word_place(slot), latency, LATENCY));
        if (match_first !== queue_first[slot])
          report_error($sformatf("%s: match_first expected %b seen %b", word_place(slot), queue_first[slot], match_first));
        if (match_bx !== queue_bx[slot])
          report_error($sformatf("%s: match_bx expected %h seen %h", word_place(slot), queue_bx[slot], match_bx));

        same_expect = (match_word === queue_word[slot]);
        same_alternate = use_alternate && (match_word === queue_alternate[slot]);
        if (use_alternate) begin
          if (queue_first[slot]) begin
            judge_crossing();
            judge_active = 1;
            judge_expect = 1;
            judge_alternate = 1;
            judge_time = queue_time[slot];
            judge_line = queue_line[slot];
          end
          judge_expect = judge_expect && same_expect;
          judge_alternate = judge_alternate && same_alternate;
        end
        if (!same_expect && !same_alternate) begin
          report_error($sformatf("%s: match_word differs%s", word_place(slot),
                                 word_difference(queue_word[slot], match_word, queue_position[slot])));
          if (error_count <= 8)
            $display("         expected %h\n         seen     %h", queue_word[slot], match_word);
        end
        queue_head = queue_head + 1;
      end
    end else begin
      close_valid_run();
      if (match_valid !== 1'b0)
        report_error($sformatf("cycle %0d: match_valid is %b", core_cycle, match_valid));
      if (match_first !== 1'b0 || match_bx !== 12'h000 || match_word !== 192'h0)
        report_error($sformatf("cycle %0d: match outputs not zero while match_valid is low (first %b bx %h word %h)",
                               core_cycle, match_first, match_bx, match_word));
      if (queue_head != queue_tail && core_cycle - queue_cycle[slot] >= LATENCY) begin
        report_error($sformatf("cycle %0d: match word for line %0d (position %0d, bx %h) missing",
                               core_cycle, queue_line[slot], queue_position[slot], queue_bx[slot]));
        queue_head = queue_head + 1;
      end
    end
  endtask

  task automatic drive_core_line();
    logic [415:0] line;
    bit           accepted;
    real          sample_time;
    line = '0;
    position_driven = -1;
    sample_time = $realtime + clk_low;
    accepted = (rst_n === 1'b1) && (edges_since_release >= 2);

    // Case lines
    if (core_mode == MODE_LINES && line_index < stim_count) begin
      line = stim_memory[1 + line_index];
      while (expect_pointer < expect_count && entry_line(expect_memory[1 + expect_pointer]) == line_index) begin
        push_expectation(expect_memory[1 + expect_pointer], alternate_memory[1 + expect_pointer], line_index,
                         sample_time);
        expect_pointer = expect_pointer + 1;
      end
      line_index = line_index + 1;
    end

    // Library crossings
    if (core_mode == MODE_LIBRARY) begin
      if (library_position == 0) begin
        library_active = traffic_on && library_count > 0;
        if (library_active) begin
          library_line_base = library_line[library_next];
          library_expect_base = library_expect[library_next];
          library_overflow_now = library_overflow[library_next];
          library_next = (library_next + 1) % library_count;
        end
      end
      if (library_active) begin
        line = stim_memory[1 + library_line_base + library_position];
        position_driven = library_position;
        if (library_position == 0) begin
          crossing_open = accepted;
          if (accepted) begin
            predicted_crossings = predicted_crossings + 1;
            if (library_overflow_now)
              predicted_overflows = predicted_overflows + 1;
          end
        end else if (accepted && !crossing_open) begin
          predicted_strip_errors = predicted_strip_errors + 1;
          if (line[141])
            predicted_seg_drops = predicted_seg_drops + 1;
        end
        if (accepted && crossing_open)
          push_expectation(expect_memory[library_expect_base + library_position], '0,
                           library_line_base + library_position, sample_time);
        library_position = (library_position + 1) % 3;
      end
    end

    // Flood crossings
    if (core_mode == MODE_FLOOD && (flood_left > 0 || flood_position != 0)) begin
      case (flood_position)
        0: line = {4'h0, 1'b1, 1'b1, FLOOD_BX, FLOOD_WORD, 1'b1, 1'b0, FLOOD_BX, 128'h0};
        1: line = {4'h0, 1'b1, 1'b0, FLOOD_BX, FLOOD_WORD, 1'b1, 1'b1, FLOOD_BX, 128'h0};
        default: line = {4'h0, 1'b0, 1'b0, 12'h0, 256'h0, 1'b1, 1'b0, FLOOD_BX, 128'h0};
      endcase
      if (flood_position == 0) begin
        crossing_open = accepted;
        flood_left = flood_left - 1;
      end
      if (accepted && crossing_open)
        push_expectation({32'h0, 3'b000, flood_position == 0, FLOOD_BX,
                          flood_position == 2 ? {4{FLOOD_EMPTY}} : {4{FLOOD_RECORD}}}, '0, flood_position,
                         sample_time);
      flood_position = (flood_position + 1) % 3;
    end

    strip_valid = line[411];
    strip_first = line[410];
    strip_bx    = line[409:398];
    strip_word  = line[397:142];
    seg_valid   = line[141];
    seg_first   = line[140];
    seg_bx      = line[139:128];
    seg_word    = line[127:0];
  endtask

  always @(negedge clk) begin
    if (bench_ready) begin
      // Crossings that entered before a reset produce no words
      if (rst_n !== 1'b1) begin
        queue_head = queue_tail;
        crossing_open = 0;
        predicted_crossings = 0;
        predicted_strip_errors = 0;
        predicted_seg_drops = 0;
        predicted_overflows = 0;
      end
      if (core_check_on)
        check_core_outputs();
      drive_core_line();
      core_cycle = core_cycle + 1;
    end
  end

  always @(posedge clk) begin
    if (bench_ready) begin
      if (rst_n !== 1'b1)
        edges_since_release = 0;
      else if (edges_since_release < 3)
        edges_since_release = edges_since_release + 1;
    end
  end

  // ==========================================================================
  // Register ring
  // ==========================================================================

  int          ring_edge;
  real         ring_edge_time;
  bit          ring_check_on;
  int          out_count;
  logic [15:0] out_words [0:3];
  int          out_first_edge;
  real         out_first_time;
  int          frames_cut;

  logic [15:0] frame_words      [0:4*FRAME_DEPTH-1];
  int          frame_edge       [0:FRAME_DEPTH-1];
  int          frame_before     [0:FRAME_DEPTH-1];
  int          last_out_edge;
  real         frame_first_time [0:FRAME_DEPTH-1];
  int          frame_head;
  int          frame_tail;

  logic [15:0] send_words [0:7];
  logic [15:0] received   [0:3];
  int          received_edge;
  int          received_before;
  real         received_first_time;
  real         received_last_time;
  int          sent_edge;
  real         sent_time;

  always @(posedge ring_clk) begin
    if (bench_ready) begin
      ring_edge = ring_edge + 1;
      ring_edge_time = $realtime;
    end
  end

  // Output frames, sampled where the next node samples them
  always @(negedge ring_clk) begin
    int slot;
    if (bench_ready && ring_check_on) begin
      if (ring_out_valid === 1'b1) begin
        if (ring_rst_n !== 1'b1)
          report_error("ring_out_valid high while ring_rst_n is low");
        if (out_count == 0) begin
          out_first_edge = ring_edge + 1;
          out_first_time = $realtime + ring_low;
        end
        if (out_count < 4)
          out_words[out_count] = ring_out_data;
        if (out_count == 4)
          report_error("ring frame longer than four words");
        out_count = out_count + 1;
      end else begin
        if (ring_out_valid !== 1'b0)
          report_error($sformatf("ring_out_valid is %b", ring_out_valid));
        if (ring_out_data !== 16'h0000)
          report_error($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
        if (out_count == 4) begin
          slot = frame_tail % FRAME_DEPTH;
          for (int i = 0; i < 4; i++)
            frame_words[4 * slot + i] = out_words[i];
          frame_edge[slot] = out_first_edge;
          frame_before[slot] = last_out_edge;
          last_out_edge = out_first_edge;
          frame_first_time[slot] = out_first_time;
          frame_tail = frame_tail + 1;
        end else if (out_count > 0 && out_count < 4) begin
          if (ring_rst_n === 1'b1)
            report_error($sformatf("ring frame of %0d words", out_count));
          else
            frames_cut = frames_cut + 1;
        end
        out_count = 0;
      end
    end
  end

  // An immediate send drives the first word now and holds it through the
  // next rising edge, for frames that must meet the first edge after a release.
  task automatic ring_send(input int length, input bit immediate);
    if (!immediate)
      @(negedge ring_clk);
    for (int i = 0; i < length; i++) begin
      if (i > 0)
        @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = send_words[i];
      if (i == 0) begin
        sent_edge = ring_edge + 1;
        sent_time = $realtime;
        if (immediate)
          @(posedge ring_clk);
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
  endtask

  task automatic take_frame();
    int slot;
    slot = frame_head % FRAME_DEPTH;
    for (int i = 0; i < 4; i++)
      received[i] = frame_words[4 * slot + i];
    received_edge = frame_edge[slot];
    received_before = frame_before[slot];
    received_first_time = frame_first_time[slot];
    received_last_time = frame_first_time[slot] + 3.0 * ring_period;
    frame_head = frame_head + 1;
  endtask

  task automatic ring_receive(input int timeout_cycles, output bit got);
    int deadline;
    deadline = ring_edge + timeout_cycles;
    while (frame_head == frame_tail && ring_edge < deadline)
      @(posedge ring_clk);
    got = (frame_head != frame_tail);
    if (got)
      take_frame();
  endtask

  // Frame or ring reset
  task automatic ring_receive_or_reset(input int timeout_cycles, output bit got);
    int deadline;
    deadline = ring_edge + timeout_cycles;
    while (frame_head == frame_tail && ring_edge < deadline && ring_rst_n === 1'b1)
      @(posedge ring_clk);
    if (frame_head == frame_tail && ring_rst_n !== 1'b1)
      repeat (2) @(posedge ring_clk);
    got = (frame_head != frame_tail);
    if (got)
      take_frame();
  endtask

  task automatic ring_expect_silence(input int cycles, input string what);
    repeat (cycles) @(posedge ring_clk);
    while (frame_head != frame_tail) begin
      take_frame();
      report_error($sformatf("%s: unexpected ring frame %h %h %h %h", what, received[0], received[1],
                             received[2], received[3]));
    end
  endtask

  // A forwarded frame starts six cycles after it entered, unless the sender
  // was still busy with the frame before it, which ends with an idle cycle
  task automatic check_forward_delay(input int entered_edge, input string what);
    int due;
    due = entered_edge + FORWARD_DELAY;
    if (received_before + 5 > due) begin
      if (received_edge < received_before + 5 || received_edge > received_before + 6)
        report_error($sformatf("%s: forwarded at ring cycle %0d, sender free from %0d", what, received_edge,
                               received_before + 5));
    end else if (received_edge != due) begin
      report_error($sformatf("%s: forwarded after %0d ring cycles", what, received_edge - entered_edge));
    end
  endtask

  function automatic logic [15:0] request_header(input logic [1:0] operation);
    logic [31:0] reserved;
    reserved = next_random();
    return {operation, STATUS_REQUEST, reserved[3:0], BLOCK_ADDRESS};
  endfunction

  task automatic load_request(input logic [1:0] operation, input logic [15:0] address, input logic [31:0] data);
    send_words[0] = request_header(operation);
    send_words[1] = address;
    send_words[2] = data[15:0];
    send_words[3] = data[31:16];
  endtask

  // Reply header and address
  task automatic check_reply_frame(input string what, output logic [1:0] status, output logic [31:0] data);
    status = received[0][13:12];
    data = {received[3], received[2]};
    if (received[0][15:14] !== send_words[0][15:14] || received[0][11:0] !== send_words[0][11:0])
      report_error($sformatf("%s: reply header %h for request header %h", what, received[0], send_words[0]));
    if (received[1] !== send_words[1])
      report_error($sformatf("%s: reply address %h for request address %h", what, received[1], send_words[1]));
    if (status == STATUS_REQUEST)
      report_error($sformatf("%s: reply with request status", what));
  endtask

  // Executed request
  task automatic ring_request(input logic [1:0] operation, input logic [15:0] address, input logic [31:0] data,
                              input string what, output logic [1:0] status, output logic [31:0] reply_data);
    bit got;
    load_request(operation, address, data);
    ring_send(4, 0);
    ring_receive(REPLY_TIMEOUT, got);
    status = 2'bxx;
    reply_data = 'x;
    if (!got)
      report_error($sformatf("%s: no reply", what));
    else
      check_reply_frame(what, status, reply_data);
  endtask

  task automatic ring_read_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [1:0]  status;
    logic [31:0] data;
    ring_request(OP_READ, address, next_random(), what, status, data);
    if (status !== STATUS_DONE)
      report_error($sformatf("%s: read of %h answered status %0d", what, address, status));
    else if (data !== expected)
      report_error($sformatf("%s: read of %h returned %h, expected %h", what, address, data, expected));
  endtask

  task automatic ring_read(input logic [15:0] address, input string what, output logic [31:0] data);
    logic [1:0] status;
    ring_request(OP_READ, address, next_random(), what, status, data);
    if (status !== STATUS_DONE)
      report_error($sformatf("%s: read of %h answered status %0d", what, address, status));
  endtask

  task automatic ring_write_check(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [1:0]  status;
    logic [31:0] data;
    ring_request(OP_WRITE, address, value, what, status, data);
    if (status !== STATUS_DONE)
      report_error($sformatf("%s: write of %h answered status %0d", what, address, status));
    else if (data !== value)
      report_error($sformatf("%s: write of %h returned data %h, expected %h", what, address, data, value));
  endtask

  // Forwarded frame
  task automatic ring_pass_through(input logic [15:0] word0, input string what);
    bit got;
    send_words[0] = word0;
    send_words[1] = next_random();
    send_words[2] = next_random();
    send_words[3] = next_random();
    ring_send(4, 0);
    ring_receive(REPLY_TIMEOUT, got);
    if (!got)
      report_error($sformatf("%s: frame %h not forwarded", what, word0));
    else begin
      for (int i = 0; i < 4; i++)
        if (received[i] !== send_words[i])
          report_error($sformatf("%s: forwarded word %0d is %h, sent %h", what, i, received[i], send_words[i]));
      check_forward_delay(sent_edge, what);
    end
  endtask

  // ==========================================================================
  // Configuration held by the bench
  // ==========================================================================

  localparam int ENTRY_UNKNOWN = 0;
  localparam int ENTRY_EXACT   = 1;
  localparam int ENTRY_EITHER  = 2;

  logic [31:0] table_value     [0:TABLE_ENTRIES-1];
  logic [31:0] table_other     [0:TABLE_ENTRIES-1];
  int          table_state     [0:TABLE_ENTRIES-1];
  bit          table_in_config [0:TABLE_ENTRIES-1];
  logic [31:0] mask_value      [0:23];
  int          scratch_entry   [0:23];
  int          scratch_count;

  function automatic bit is_table(input logic [15:0] address);
    return address >= 16'h1000 && address <= 16'h6FFF;
  endfunction

  function automatic bit is_mask(input logic [15:0] address);
    return address >= ADDRESS_MASK && address < ADDRESS_MASK + 16'd24;
  endfunction

  function automatic int table_index(input logic [15:0] address);
    return (int'(address[15:12]) - 1) * 512 + int'(address[8:0]);
  endfunction

  function automatic logic [15:0] table_address(input int index);
    logic [15:0] address;
    address = 16'h1000 * (index / 512 + 1) + index % 512;
    return address;
  endfunction

  task automatic clear_shadow();
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      table_state[i] = ENTRY_UNKNOWN;
      table_in_config[i] = 0;
      table_value[i] = '0;
      table_other[i] = '0;
    end
    for (int i = 0; i < 24; i++)
      mask_value[i] = ALL_ONES;
  endtask

  task automatic shadow_write(input logic [15:0] address, input logic [31:0] value);
    if (is_table(address)) begin
      table_value[table_index(address)] = value;
      table_state[table_index(address)] = ENTRY_EXACT;
    end
    if (is_mask(address))
      mask_value[address - ADDRESS_MASK] = value;
  endtask

  // Entry holding either value
  task automatic shadow_either(input int index, input logic [31:0] new_value);
    if (table_state[index] == ENTRY_EXACT && table_value[index] !== new_value) begin
      table_other[index] = new_value;
      table_state[index] = ENTRY_EITHER;
    end else begin
      table_value[index] = new_value;
      table_state[index] = ENTRY_EXACT;
    end
  endtask

  task automatic config_write(input logic [15:0] address, input logic [31:0] value, input string what);
    ring_write_check(address, value, what);
    shadow_write(address, value);
  endtask

  task automatic apply_config();
    logic [15:0] address;
    for (int i = 1; i <= config_count; i++) begin
      address = config_memory[i][47:32];
      config_write(address, config_memory[i][31:0], $sformatf("configuration write %0d", i - 1));
      if (is_table(address))
        table_in_config[table_index(address)] = 1;
    end
  endtask

  task automatic check_entry(input int index, input string what);
    logic [31:0] data;
    if (table_state[index] != ENTRY_UNKNOWN) begin
      ring_read(table_address(index), what, data);
      if (table_state[index] == ENTRY_EXACT && data !== table_value[index])
        report_error($sformatf("%s: table %0d entry %0d reads %h, expected %h", what, index / 512, index % 512,
                               data, table_value[index]));
      if (table_state[index] == ENTRY_EITHER) begin
        if (data !== table_value[index] && data !== table_other[index])
          report_error($sformatf("%s: table %0d entry %0d reads %h, expected %h or %h", what, index / 512,
                                 index % 512, data, table_value[index], table_other[index]));
        else begin
          table_value[index] = data;
          table_state[index] = ENTRY_EXACT;
        end
      end
    end
  endtask

  task automatic check_tables(input string what);
    int checked;
    checked = 0;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (table_state[i] != ENTRY_UNKNOWN) begin
        check_entry(i, what);
        checked = checked + 1;
      end
    end
    $display("INFO %s: %0d table entries read back", what, checked);
  endtask

  task automatic check_masks(input string what);
    for (int i = 0; i < 24; i++)
      ring_read_check(ADDRESS_MASK + i, mask_value[i], $sformatf("%s, MASK layer %0d word %0d", what, i / 4, i % 4));
  endtask

  task automatic check_counters(input logic [31:0] crossings, input logic [31:0] strip_errors,
                                input logic [31:0] seg_drops, input logic [31:0] overflows, input string what);
    ring_read_check(ADDRESS_CROSSINGS, crossings, {what, ", CROSSINGS"});
    ring_read_check(ADDRESS_STRIP_ERRORS, strip_errors, {what, ", STRIP_ERRORS"});
    ring_read_check(ADDRESS_SEG_DROPS, seg_drops, {what, ", SEG_DROPS"});
    ring_read_check(ADDRESS_OVERFLOWS, overflows, {what, ", OVERFLOWS"});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Moves a release time away from any ring_clk rising edge, to keep the
  // first ring cycle after the release unambiguous.
  function automatic real clear_of_ring_edge(input real at_time);
    real phase;
    phase = at_time - ring_edge_time;
    while (phase >= ring_period)
      phase = phase - ring_period;
    if (phase < 1.0)
      return at_time + (1.0 - phase) + 0.2;
    if (ring_period - phase < 1.0)
      return at_time + (ring_period - phase) + 1.2;
    return at_time;
  endfunction

  // Release with word 0 of a crossing at rising edge 1, 2 or 3 after it
  task automatic release_core_aligned(input int crossing_edge);
    int  wanted;
    real release_time;
    wanted = (3 - (crossing_edge - 1)) % 3;
    @(posedge clk);
    while (position_driven != (wanted + 2) % 3)
      @(posedge clk);
    release_time = clear_of_ring_edge($realtime + 0.6 * clk_period);
    #(release_time - $realtime);
    rst_n = 1'b1;
  endtask

  task automatic release_core_plain();
    real release_time;
    @(posedge clk);
    release_time = clear_of_ring_edge($realtime + 0.6 * clk_period);
    #(release_time - $realtime);
    rst_n = 1'b1;
  endtask

  task automatic release_ring();
    @(negedge ring_clk);
    #(0.3 * ring_period);
    ring_rst_n = 1'b1;
  endtask

  task automatic reset_both_at_start();
    real hold;
    hold = 40.0 * clk_period;
    if (hold < 8.0 * ring_period)
      hold = 8.0 * ring_period;
    #2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(hold / 2.0);
    core_check_on = 1;
    ring_check_on = 1;
    #(hold / 2.0);
    release_ring();
    release_core_plain();
    repeat (6) @(posedge ring_clk);
    repeat (6) @(posedge clk);
  endtask

  // ==========================================================================
  // Library of clean crossings
  // ==========================================================================

  // A clean crossing opens a frame, brings three strip words of one bx and
  // produces three words without framing flags, so its result depends on its
  // own three lines only.
  task automatic build_library();
    logic [415:0] line0;
    logic [415:0] line1;
    logic [415:0] line2;
    int           start;
    bit           clean;
    bit           overflow;
    library_count = 0;
    for (int j = 1; j + 2 <= expect_count; j++) begin
      start = entry_line(expect_memory[j]);
      clean = expect_memory[j][204] && !expect_memory[j+1][204] && !expect_memory[j+2][204] &&
              entry_line(expect_memory[j+1]) == start + 1 && entry_line(expect_memory[j+2]) == start + 2;
      if (clean) begin
        line0 = stim_memory[1 + start];
        line1 = stim_memory[2 + start];
        line2 = stim_memory[3 + start];
        clean = line0[411] && line0[410] && line1[411] && !line1[410] && line2[411] && !line2[410] &&
                line1[409:398] == line0[409:398] && line2[409:398] == line0[409:398] && !line2[141];
      end
      overflow = 0;
      for (int k = 0; k < 3 && clean; k++) begin
        for (int record = 0; record < 4; record++) begin
          if (expect_memory[j+k][48*record +: 2] != 2'b00)
            clean = 0;
          if (expect_memory[j+k][48*record+2 +: 2] != 2'b00)
            overflow = 1;
        end
      end
      if (clean && library_count < LIBRARY_DEPTH) begin
        library_line[library_count] = start;
        library_expect[library_count] = j;
        library_overflow[library_count] = overflow;
        library_count = library_count + 1;
      end
    end
    $display("INFO library of %0d clean crossings from case %s", library_count, source_name);
  endtask

  task automatic start_library_traffic();
    core_mode = MODE_LIBRARY;
    traffic_on = 1;
  endtask

  task automatic pause_traffic();
    traffic_on = 0;
    @(posedge clk);
    while (library_active || library_position != 0)
      @(posedge clk);
    repeat (LATENCY + 8) @(posedge clk);
    if (queue_head != queue_tail)
      report_error("expected match words still pending after the traffic stopped");
  endtask

  // Source case, library and scratch entries
  task automatic prepare_source(output bit ready);
    load_case(source_name, 0, ready);
    if (ready) begin
      build_library();
      if (library_count < 16) begin
        report_error($sformatf("case %s gives only %0d clean crossings", source_name, library_count));
        ready = 0;
      end
      for (int i = 1; i <= config_count; i++) begin
        if (is_mask(config_memory[i][47:32]) && config_memory[i][31:0] !== ALL_ONES) begin
          report_error($sformatf("case %s changes MASK, so it can't be replayed across a reset", source_name));
          ready = 0;
        end
      end
    end
    if (ready) begin
      ring_read_check(ADDRESS_ID, ID_VALUE, "ID");
      apply_config();
      scratch_count = 0;
      for (int layer = 0; layer < 6; layer++) begin
        for (int k = 0; k < 512 && scratch_count < 4 * (layer + 1); k++) begin
          if (!table_in_config[layer * 512 + (97 * k + 13 * layer + 5) % 512]) begin
            scratch_entry[scratch_count] = layer * 512 + (97 * k + 13 * layer + 5) % 512;
            scratch_count = scratch_count + 1;
          end
        end
      end
      for (int i = 0; i < scratch_count; i++)
        config_write(table_address(scratch_entry[i]), next_random(), "scratch entry set-up");
    end
  endtask

  // Request span
  task automatic measure_request_span(output real span);
    int index;
    index = scratch_entry[0];
    @(negedge ring_clk);
    ring_read_check(table_address(index), table_value[index], "span measurement");
    span = received_last_time - sent_time;
    $display("INFO table read takes %0.1f ns (%0.1f ring cycles) from request to reply", span, span / ring_period);
  endtask

  // ==========================================================================
  // Model cases
  // ==========================================================================

  task automatic finish_lines(input string name);
    int last_cycle;
    wait (line_index >= stim_count);
    last_cycle = core_cycle;
    while (core_cycle < last_cycle + LATENCY + 12)
      @(posedge clk);
    close_valid_run();
    if (use_alternate)
      judge_crossing();
    if (expect_pointer != expect_count || queue_head != queue_tail)
      report_error($sformatf("case %s: %0d expected words never checked", name,
                             expect_count - expect_pointer + queue_tail - queue_head));
    core_mode = MODE_IDLE;
  endtask

  // Reads during traffic
  task automatic read_during_traffic(output int reads);
    int layer_entries [0:5][0:511];
    int layer_sizes   [0:5];
    int round;
    int index;
    reads = 0;
    for (int layer = 0; layer < 6; layer++) begin
      layer_sizes[layer] = 0;
      for (int entry = 0; entry < 512; entry++) begin
        if (table_in_config[512 * layer + entry]) begin
          layer_entries[layer][layer_sizes[layer]] = 512 * layer + entry;
          layer_sizes[layer] = layer_sizes[layer] + 1;
        end
      end
    end
    round = 0;
    while (line_index < stim_count) begin
      for (int layer = 0; layer < 6 && line_index < stim_count; layer++) begin
        if (layer_sizes[layer] > 0) begin
          index = layer_entries[layer][(round * 7) % layer_sizes[layer]];
          ring_read_check(table_address(index), table_value[index], "table read during traffic");
          reads = reads + 1;
        end
      end
      if (line_index < stim_count) begin
        ring_read_check(ADDRESS_MASK + (round % 24), mask_value[round % 24], "MASK read during traffic");
        reads = reads + 1;
      end
      round = round + 1;
    end
  endtask

  task automatic write_midway();
    wait (line_index >= stim_count / 3);
    @(negedge ring_clk);
    midway_start_time = $realtime;
    midway_started = 1;
    for (int i = 1; i <= midway_count; i++)
      config_write(midway_memory[i][47:32], midway_memory[i][31:0], $sformatf("mid-traffic write %0d", i - 1));
    midway_reply_time = received_last_time;
    midway_done = 1;
    $display("INFO mid-traffic writes from %0.1f ns, last reply left the node at %0.1f ns (line %0d)",
             midway_start_time, midway_reply_time, line_index);
  endtask

  task automatic run_model_case(input string name);
    bit ready;
    int reads;
    load_case(name, name == "mask", ready);
    if (ready) begin
      ring_read_check(ADDRESS_ID, ID_VALUE, "ID");
      apply_config();
      use_alternate = (name == "mask");
      @(posedge clk);
      line_index = 0;
      expect_pointer = 0;
      core_mode = MODE_LINES;
      if (name == "workload") begin
        fork
          finish_lines(name);
          read_during_traffic(reads);
        join
        $display("INFO %0d ring reads during traffic", reads);
      end else if (name == "mask") begin
        fork
          finish_lines(name);
          write_midway();
        join
        $display("INFO crossings: %0d old configuration, %0d new, %0d same under both",
                 crossings_old, crossings_new, crossings_either);
        if (crossings_old == 0 || crossings_new == 0)
          report_error("mask case did not show both configurations");
      end else begin
        finish_lines(name);
      end
      check_counters(count_memory[1], count_memory[2], count_memory[3], count_memory[4], {"case ", name});
      check_masks("after traffic");
    end
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  int done_after_release;
  int not_ready_after_release;

  // Reply under a core reset
  task automatic judge_reset_reply(input logic [1:0] status, input logic [31:0] data, input logic [1:0] operation,
                                   input logic [31:0] sent_data, input logic [31:0] read_value,
                                   input real request_complete, input real reply_time, input real fall_time,
                                   input string what, output bit performed);
    performed = 0;
    if (fall_time <= request_complete) begin
      if (status !== STATUS_NOT_READY)
        report_error($sformatf("%s: reset fell %0.1f ns before the request completed, reply status %0d",
                               what, request_complete - fall_time, status));
    end else if (fall_time < reply_time - REPLY_WINDOW * ring_period) begin
      if (status !== STATUS_NOT_READY)
        report_error($sformatf("%s: reset fell %0.1f ns before the reply while the request was outstanding, status %0d",
                               what, reply_time - fall_time, status));
    end else if (fall_time >= reply_time) begin
      if (status !== STATUS_DONE)
        report_error($sformatf("%s: reset fell after the reply started, reply status %0d", what, status));
    end else if (status !== STATUS_DONE && status !== STATUS_NOT_READY) begin
      report_error($sformatf("%s: reply status %0d", what, status));
    end
    if (status === STATUS_DONE) begin
      performed = 1;
      if (operation == OP_WRITE && data !== sent_data)
        report_error($sformatf("%s: done write returned %h, wrote %h", what, data, sent_data));
      if (operation == OP_READ && data !== read_value)
        report_error($sformatf("%s: done read returned %h, expected %h", what, data, read_value));
    end
    if (status === STATUS_NOT_READY && data !== sent_data)
      report_error($sformatf("%s: not-ready reply changed the data words to %h from %h", what, data, sent_data));
  endtask

  // Frame after the core release
  task automatic first_frame_after_core_release(input int episode, input int offset);
    logic [1:0]  status;
    logic [31:0] data;
    logic [31:0] sent_data;
    logic [31:0] expected;
    logic [15:0] address;
    bit          got;
    int          index;
    if (episode % 2 == 0) begin
      address = ADDRESS_MASK + (episode * 11) % 24;
      expected = ALL_ONES;
    end else begin
      index = library_table_entry(episode);
      address = table_address(index);
      expected = table_value[index];
    end
    sent_data = next_random();
    load_request(OP_READ, address, sent_data);
    if (offset > 0) begin
      repeat (offset) @(posedge ring_clk);
      #(0.25 * ring_period);
    end
    ring_send(4, 1);
    ring_receive(REPLY_TIMEOUT, got);
    if (!got)
      report_error($sformatf("episode %0d: no reply to the frame after the release", episode));
    else begin
      check_reply_frame("frame after release", status, data);
      if (status === STATUS_DONE) begin
        done_after_release = done_after_release + 1;
        if (data !== expected)
          report_error($sformatf("episode %0d: read of %h after the release returned %h, expected %h",
                                 episode, address, data, expected));
      end else if (status === STATUS_NOT_READY) begin
        not_ready_after_release = not_ready_after_release + 1;
        if (data !== sent_data)
          report_error($sformatf("episode %0d: not-ready reply changed the data words", episode));
      end else begin
        report_error($sformatf("episode %0d: frame after the release answered status %0d", episode, status));
      end
    end
  endtask

  function automatic int library_table_entry(input int pick);
    int count;
    int chosen;
    count = 0;
    chosen = scratch_entry[0];
    for (int i = 0; i < TABLE_ENTRIES; i++)
      if (table_in_config[i])
        count = count + 1;
    if (count > 0) begin
      pick = (pick * 37 + 11) % count;
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        if (table_in_config[i]) begin
          if (pick == 0)
            chosen = i;
          pick = pick - 1;
        end
      end
    end
    return chosen;
  endfunction

  task automatic reset_core_episode(input int episode, input int episodes, input real span);
    int          kind;
    int          crossing_edge;
    int          index;
    int          mask_word;
    real         delay;
    real         hold;
    real         request_time;
    real         fall_time;
    real         reply_time;
    bit          request_finished;
    bit          got;
    bit          performed;
    logic [1:0]  operation;
    logic [15:0] address;
    logic [31:0] sent_data;
    logic [31:0] read_value;
    logic [1:0]  status;
    logic [31:0] data;
    string       what;

    kind = episode % 4;
    crossing_edge = (episode % 4 == 3) ? ((episode / 4) % 2 == 0 ? 2 : 1) : 3;
    delay = -ring_period + (span + 3.0 * ring_period) * episode / (episodes - 1);
    hold = 24.0 * ring_period + (episode % 5) * 3.1;
    what = $sformatf("core reset episode %0d", episode);
    index = scratch_entry[episode % scratch_count];
    mask_word = (episode * 5) % 24;
    read_value = 'x;

    // Request under test
    case (kind)
      0: begin
        index = library_table_entry(episode);
        operation = OP_READ;
        address = table_address(index);
        sent_data = next_random();
        read_value = table_value[index];
      end
      1: begin
        operation = OP_WRITE;
        address = table_address(index);
        sent_data = next_random();
      end
      2: begin
        operation = OP_WRITE;
        address = ADDRESS_MASK + mask_word;
        sent_data = ALL_ONES;
      end
      default: begin
        operation = OP_READ;
        address = ADDRESS_MASK + mask_word;
        sent_data = next_random();
        read_value = ALL_ONES;
      end
    endcase

    start_library_traffic();
    repeat (24 + episode % 7) @(posedge clk);
    request_finished = 0;
    fall_time = 0.0;
    @(negedge ring_clk);
    request_time = $realtime + 2.0 * ring_period;

    fork
      begin
        @(negedge ring_clk);
        @(negedge ring_clk);
        load_request(operation, address, sent_data);
        ring_send(4, 1);
        ring_receive(REPLY_TIMEOUT, got);
        reply_time = received_first_time;
        if (!got)
          report_error($sformatf("%s: no reply", what));
        else
          check_reply_frame(what, status, data);
        request_finished = 1;
      end
      begin
        #(2.0 * ring_period + delay);
        rst_n = 1'b0;
        fall_time = $realtime;
        #(hold);
        wait (request_finished);
        release_core_aligned(crossing_edge);
      end
      begin
        @(posedge rst_n);
        first_frame_after_core_release(episode, 0);
      end
    join

    // Reply of the request under test
    $display("INFO %s: rst_n fell %0.1f ns after the request started and %0.1f ns before its reply, status %0d, crossing at edge %0d",
             what, fall_time - request_time, reply_time - fall_time, status, crossing_edge);
    if (got) begin
      judge_reset_reply(status, data, operation, sent_data, read_value,
                        request_time + ring_low + 3.0 * ring_period, reply_time, fall_time, what, performed);
      if (kind == 1) begin
        if (performed)
          shadow_write(address, sent_data);
        else
          shadow_either(index, sent_data);
      end
    end else if (kind == 1) begin
      shadow_either(index, sent_data);
    end

    // Configuration after the reset
    if (kind == 1)
      check_entry(index, what);
    ring_read_check(ADDRESS_MASK + mask_word, ALL_ONES, {what, ", MASK after reset"});
    ring_read_check(ADDRESS_MASK + (episode * 13 + 7) % 24, ALL_ONES, {what, ", MASK after reset"});

    // Matching and counters after the release
    pause_traffic();
    check_counters(predicted_crossings, predicted_strip_errors, predicted_seg_drops, predicted_overflows, what);
  endtask

  task automatic core_reset_status_episode();
    logic [1:0]  status;
    logic [31:0] data;
    logic [31:0] sent_data;
    int          index;
    start_library_traffic();
    repeat (20) @(posedge clk);
    #(0.37 * clk_period);
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_request(OP_READ, ADDRESS_RING_STATUS, next_random(), "RING_STATUS in core reset", status, data);
    if (status !== STATUS_DONE || data[16] !== 1'b1 || data[15:0] !== 16'h0000)
      report_error($sformatf("RING_STATUS in core reset: status %0d data %h", status, data));

    index = library_table_entry(3);
    sent_data = next_random();
    ring_request(OP_READ, table_address(index), sent_data, "table read in core reset", status, data);
    if (status !== STATUS_NOT_READY || data !== sent_data)
      report_error($sformatf("table read in core reset: status %0d data %h", status, data));

    sent_data = 32'h0000_0000;
    ring_request(OP_WRITE, ADDRESS_MASK + 3, sent_data, "MASK write in core reset", status, data);
    if (status !== STATUS_NOT_READY || data !== sent_data)
      report_error($sformatf("MASK write in core reset: status %0d data %h", status, data));

    ring_pass_through({OP_READ, STATUS_REQUEST, 4'h5, 8'h2D}, "frame for another block in core reset");
    release_core_aligned(3);
    repeat (12) @(posedge ring_clk);
    ring_request(OP_READ, ADDRESS_RING_STATUS, next_random(), "RING_STATUS after core reset", status, data);
    if (status !== STATUS_DONE || data[16] !== 1'b0)
      report_error($sformatf("RING_STATUS after core reset: status %0d data %h", status, data));
    ring_read_check(ADDRESS_MASK + 3, ALL_ONES, "MASK after a write refused in reset");
    pause_traffic();
    check_counters(predicted_crossings, predicted_strip_errors, predicted_seg_drops, predicted_overflows,
                   "after the status episode");
  endtask

  // Frame a few ring cycles after the release
  task automatic reset_core_offset_episode(input int offset);
    string what;
    what = $sformatf("core reset with the frame %0d ring cycles after the release", offset);
    start_library_traffic();
    repeat (30 + offset) @(posedge clk);
    #(0.29 * clk_period);
    rst_n = 1'b0;
    #(24.0 * ring_period + offset * 1.7);
    fork
      release_core_aligned(3);
      begin
        @(posedge rst_n);
        first_frame_after_core_release(offset + 1, offset);
      end
    join
    pause_traffic();
    check_counters(predicted_crossings, predicted_strip_errors, predicted_seg_drops, predicted_overflows, what);
  endtask

  task automatic run_reset_core();
    bit  ready;
    real span;
    int  episodes;
    episodes = 28;
    prepare_source(ready);
    if (ready) begin
      measure_request_span(span);
      for (int episode = 0; episode < episodes; episode++)
        reset_core_episode(episode, episodes, span);
      for (int offset = 1; offset <= 8; offset++)
        reset_core_offset_episode(offset);
      core_reset_status_episode();
      $display("INFO frames after the release: %0d done, %0d not ready",
               done_after_release, not_ready_after_release);
      check_masks("end of run");
      check_tables("end of run");
      ring_read_check(ADDRESS_ID, ID_VALUE, "ID at end of run");
    end
  endtask

  // ==========================================================================
  // Ring reset
  // ==========================================================================

  task automatic reset_ring_episode(input int episode, input int episodes, input real span);
    int          kind;
    int          first_kind;
    int          index;
    int          later_index;
    int          mask_word;
    real         delay;
    real         hold;
    real         request_time;
    real         fall_time;
    bit          request_finished;
    bit          got;
    bit          later_got;
    logic [1:0]  operation;
    logic [15:0] address;
    logic [31:0] sent_data;
    logic [31:0] read_value;
    logic [1:0]  status;
    logic [31:0] data;
    logic [15:0] later_sent [0:3];
    logic [15:0] request_reply [0:3];
    string       what;

    kind = episode % 4;
    first_kind = (episode / 2) % 4;
    delay = -ring_period + (span + 3.0 * ring_period) * episode / (episodes - 1);
    hold = 20.0 * ring_period + (episode % 4) * 2.9;
    what = $sformatf("ring reset episode %0d", episode);
    index = library_table_entry(episode);
    later_index = library_table_entry(episode + 5);
    if (table_value[later_index] === table_value[index])
      later_index = library_table_entry(episode + 9);
    mask_word = (episode * 7) % 24;
    read_value = 'x;
    operation = OP_READ;
    address = table_address(index);
    sent_data = next_random();

    case (kind)
      0: read_value = table_value[index];
      1: begin
        index = scratch_entry[episode % scratch_count];
        operation = OP_WRITE;
        address = table_address(index);
      end
      2: ;
      default: begin
        address = ADDRESS_MASK + mask_word;
        read_value = mask_value[mask_word];
      end
    endcase

    request_finished = 0;
    fall_time = 0.0;
    repeat (5 + episode % 3) @(posedge clk);
    @(negedge ring_clk);
    request_time = $realtime + 2.0 * ring_period;

    fork
      begin
        @(negedge ring_clk);
        @(negedge ring_clk);
        if (kind == 2) begin
          send_words[0] = {OP_WRITE, STATUS_REQUEST, 4'hA, 8'h2D};
          send_words[1] = address;
          send_words[2] = sent_data[15:0];
          send_words[3] = sent_data[31:16];
        end else begin
          load_request(operation, address, sent_data);
        end
        ring_send(4, 1);
        ring_receive_or_reset(REPLY_TIMEOUT, got);
        for (int i = 0; i < 4; i++)
          request_reply[i] = received[i];
        request_finished = 1;
      end
      begin
        #(2.0 * ring_period + delay);
        ring_rst_n = 1'b0;
        fall_time = $realtime;
        #(hold);
        wait (request_finished);
        release_ring();
      end
      begin
        @(posedge ring_rst_n);

        // Dropped: the first word meets the first edge after the release.
        // Runs of six and seven words leave four valid words after a
        // two- or three-stage synchronizer, which the node must still drop
        // because it has not seen ring_in_valid low.
        case (first_kind)
          0: begin
            load_request(OP_READ, table_address(index), next_random());
            ring_send(4, 1);
          end
          1: begin
            send_words[0] = {OP_READ, STATUS_REQUEST, 4'h3, 8'h2B};
            send_words[1] = next_random();
            send_words[2] = next_random();
            send_words[3] = next_random();
            ring_send(4, 1);
          end
          2: begin
            load_request(OP_WRITE, ADDRESS_MASK + mask_word, ~(32'd1 << (episode % 32)));
            for (int i = 3; i >= 0; i--)
              send_words[i + 2] = send_words[i];
            send_words[0] = send_words[2];
            send_words[1] = send_words[3];
            ring_send(6, 1);
          end
          default: begin
            send_words[3] = {OP_WRITE, STATUS_REQUEST, 4'h6, 8'h2A};
            send_words[4] = next_random();
            send_words[5] = next_random();
            send_words[6] = next_random();
            send_words[0] = send_words[3];
            send_words[1] = send_words[4];
            send_words[2] = send_words[5];
            ring_send(7, 1);
          end
        endcase

        // Answered: a later frame
        repeat (episode % 3) @(negedge ring_clk);
        if (episode % 2 == 0)
          load_request(OP_READ, table_address(later_index), next_random());
        else
          load_request(OP_READ, ADDRESS_MASK + mask_word, next_random());
        for (int i = 0; i < 4; i++)
          later_sent[i] = send_words[i];
        ring_send(4, 0);
        ring_receive(REPLY_TIMEOUT, later_got);
        if (!later_got) begin
          report_error($sformatf("%s: no reply to the frame after the dropped one", what));
        end else begin
          for (int i = 0; i < 4; i++)
            send_words[i] = later_sent[i];
          check_reply_frame({what, ", frame after the dropped one"}, status, data);
          if (status !== STATUS_DONE)
            report_error($sformatf("%s: frame after the dropped one answered status %0d", what, status));
          else if (episode % 2 == 0 && data !== table_value[later_index])
            report_error($sformatf("%s: read after the release returned %h, expected %h", what, data,
                                   table_value[later_index]));
          else if (episode % 2 == 1 && data !== mask_value[mask_word])
            report_error($sformatf("%s: MASK read after the release returned %h, expected %h", what, data,
                                   mask_value[mask_word]));
        end
      end
    join

    // Request under test
    if (got)
      $display("INFO %s: ring_rst_n fell %0.1f ns after the request started, reply seen", what,
               fall_time - request_time);
    else
      $display("INFO %s: ring_rst_n fell %0.1f ns after the request started, no reply", what,
               fall_time - request_time);
    for (int i = 0; i < 4; i++)
      received[i] = request_reply[i];
    if (got) begin
      if (kind == 2) begin
        if (received[0] !== {OP_WRITE, STATUS_REQUEST, 4'hA, 8'h2D} || received[1] !== address ||
            {received[3], received[2]} !== sent_data)
          report_error($sformatf("%s: forwarded frame changed", what));
      end else begin
        load_request(operation, address, sent_data);
        send_words[0] = received[0];
        check_reply_frame(what, status, data);
        if (status !== STATUS_DONE)
          report_error($sformatf("%s: reply status %0d", what, status));
        else if (operation == OP_READ && data !== read_value)
          report_error($sformatf("%s: read returned %h, expected %h", what, data, read_value));
        else if (operation == OP_WRITE && data !== sent_data)
          report_error($sformatf("%s: write returned %h, expected %h", what, data, sent_data));
      end
    end else if (fall_time > request_time + span + 4.0 * ring_period) begin
      report_error($sformatf("%s: reset fell after the reply was due, but no reply was seen", what));
    end
    if (kind == 1) begin
      if (got)
        shadow_write(address, sent_data);
      else
        shadow_either(index, sent_data);
      check_entry(index, what);
    end
    ring_expect_silence(30, what);
  endtask

  // Table accesses during traffic
  task automatic table_accesses_during_traffic(input int count);
    int          index;
    logic [31:0] value;
    start_library_traffic();
    for (int i = 0; i < count; i++) begin
      repeat (next_random() % 5) @(negedge ring_clk);
      case (i % 3)
        0: begin
          index = library_table_entry(i);
          ring_read_check(table_address(index), table_value[index], "table read during traffic");
        end
        1: begin
          index = scratch_entry[i % scratch_count];
          value = next_random();
          config_write(table_address(index), value, "scratch write during traffic");
        end
        default: begin
          index = scratch_entry[(i + 7) % scratch_count];
          ring_read_check(table_address(index), table_value[index], "scratch read during traffic");
        end
      endcase
    end
    pause_traffic();
  endtask

  // ==========================================================================
  // Table access timing
  // ==========================================================================

  // A table access takes its table's next free slot. Back-to-back crossings
  // read every table in two cycles of three, so traffic may delay a table
  // reply by two clk cycles at most. Each span also carries up to one clk
  // cycle of spread from the request's crossing into clk and one ring_clk
  // cycle from the reply's crossing back, so the ring runs at 1 ns here to
  // keep that spread small. No reset happens at this rate.
  localparam real FAST_RING_PERIOD = 1.0;

  real timing_idle_least [0:5];
  real timing_busy_most  [0:5];

  function automatic int layer_table_entry(input int layer, input int pick);
    int count;
    int chosen;
    count = 0;
    chosen = scratch_entry[0];
    for (int i = 512 * layer; i < 512 * (layer + 1); i++)
      if (table_in_config[i])
        count = count + 1;
    if (count > 0) begin
      pick = pick % count;
      for (int i = 512 * layer; i < 512 * (layer + 1); i++) begin
        if (table_in_config[i]) begin
          if (pick == 0)
            chosen = i;
          pick = pick - 1;
        end
      end
    end
    return chosen;
  endfunction

  task automatic table_span(input int layer, input int pick, output real span);
    int index;
    index = layer_table_entry(layer, pick);
    repeat (next_random() % 13) @(negedge ring_clk);
    ring_read_check(table_address(index), table_value[index], "table read for its span");
    span = received_first_time - sent_time;
  endtask

  task automatic table_access_timing(input int samples);
    real span;
    real limit;
    set_ring_period(FAST_RING_PERIOD);
    for (int layer = 0; layer < 6; layer++) begin
      timing_idle_least[layer] = 1.0e9;
      timing_busy_most[layer] = 0.0;
    end

    // Spans without traffic, then with back-to-back crossings
    for (int i = 0; i < 6 * samples; i++) begin
      table_span(i % 6, i / 6, span);
      if (span < timing_idle_least[i % 6])
        timing_idle_least[i % 6] = span;
    end
    start_library_traffic();
    for (int i = 0; i < 6 * samples; i++) begin
      table_span(i % 6, i / 6, span);
      if (span > timing_busy_most[i % 6])
        timing_busy_most[i % 6] = span;
    end
    pause_traffic();
    set_ring_period(normal_ring_period);

    limit = 3.0 * clk_period + 2.5 * FAST_RING_PERIOD;
    for (int layer = 0; layer < 6; layer++) begin
      $display("INFO layer %0d table read: %0.1f ns at least without traffic, %0.1f ns at most with traffic",
               layer, timing_idle_least[layer], timing_busy_most[layer]);
      if (timing_busy_most[layer] > timing_idle_least[layer] + limit)
        report_error($sformatf("layer %0d: traffic delays a table read by %0.1f ns, more than its free slot allows",
                               layer, timing_busy_most[layer] - timing_idle_least[layer]));
    end
  endtask

  task automatic run_reset_ring();
    bit          ready;
    real         span;
    int          episodes;
    logic [31:0] data;
    episodes = 28;
    prepare_source(ready);
    if (ready) begin
      measure_request_span(span);
      table_accesses_during_traffic(150);
      table_access_timing(16);
      start_library_traffic();
      for (int episode = 0; episode < episodes; episode++)
        reset_ring_episode(episode, episodes, span);
      pause_traffic();
      check_counters(predicted_crossings, predicted_strip_errors, predicted_seg_drops, predicted_overflows,
                     "after ring resets");
      ring_read(ADDRESS_RING_STATUS, "RING_STATUS after ring resets", data);
      if (data[16] !== 1'b0)
        report_error($sformatf("RING_STATUS after ring resets reads %h", data));
      $display("INFO RING_STATUS after the last ring reset: %0d frames dropped", data[15:0]);
      check_masks("end of run");
      check_tables("end of run");
      ring_read_check(ADDRESS_ID, ID_VALUE, "ID at end of run");
    end
  endtask

  // ==========================================================================
  // Core reset during table writes
  // ==========================================================================

  // Burst records, kept at module level because Icarus fails on real arrays
  // inside automatic tasks
  int          burst_entry      [0:95];
  logic [31:0] burst_value      [0:95];
  logic [1:0]  burst_status     [0:95];
  logic [31:0] burst_data       [0:95];
  real         burst_time       [0:95];
  real         burst_reply      [0:95];
  real         burst_fall_time  [0:3];
  real         burst_rise_time  [0:3];
  int          burst_started;
  int          burst_target;

  task automatic burst_writes();
    bit          got;
    logic [1:0]  status;
    logic [31:0] data;
    for (int k = 0; k < 96; k++) begin
      load_request(OP_WRITE, table_address(burst_entry[k]), burst_value[k]);
      @(negedge ring_clk);
      burst_time[k] = $realtime;
      burst_started = k;
      ring_send(4, 1);
      ring_receive(REPLY_TIMEOUT, got);
      burst_status[k] = 2'bxx;
      burst_reply[k] = $realtime;
      if (!got)
        report_error($sformatf("burst write %0d: no reply", k));
      else begin
        check_reply_frame($sformatf("burst write %0d", k), status, data);
        burst_status[k] = status;
        burst_data[k] = data;
        burst_reply[k] = received_first_time;
      end
    end
  endtask

  task automatic burst_resets(input real span);
    for (int r = 0; r < 4; r++) begin
      burst_target = 10 + 22 * r;
      wait (burst_started == burst_target);
      #((0.13 + 0.31 * r) * span);
      rst_n = 1'b0;
      burst_fall_time[r] = $realtime;
      #(16.0 * ring_period + r * 4.3);
      release_core_plain();
      burst_rise_time[r] = $realtime;
    end
  endtask

  task automatic run_reset_table();
    bit          ready;
    real         span;
    bit          performed;
    int          not_ready;
    logic [1:0]  allowed;
    bit          either;
    real         complete;
    string       what;

    prepare_source(ready);
    if (ready) begin
      measure_request_span(span);
      for (int k = 0; k < 96; k++) begin
        burst_entry[k] = 512 * (k / 16) + ((k % 16) * 31 + (k / 16) * 7 + 3) % 512;
        if (table_state[burst_entry[k]] == ENTRY_UNKNOWN)
          config_write(table_address(burst_entry[k]), next_random(), "burst entry set-up");
        burst_value[k] = next_random();
        if (burst_value[k] === table_value[burst_entry[k]])
          burst_value[k] = ~burst_value[k];
      end
      burst_started = -1;
      for (int r = 0; r < 4; r++) begin
        burst_fall_time[r] = 1.0e12;
        burst_rise_time[r] = 1.0e12;
      end

      fork
        burst_writes();
        burst_resets(span);
      join

      // Replies against the reset pulses
      not_ready = 0;
      for (int k = 0; k < 96; k++) begin
        what = $sformatf("burst write %0d", k);
        complete = burst_time[k] + ring_low + 3.0 * ring_period;
        allowed = STATUS_DONE;
        either = 0;
        for (int r = 0; r < 4; r++) begin
          if (burst_fall_time[r] <= complete && complete <= burst_rise_time[r])
            allowed = STATUS_NOT_READY;
          else if (burst_fall_time[r] > complete && burst_fall_time[r] < burst_reply[k] - REPLY_WINDOW * ring_period)
            allowed = STATUS_NOT_READY;
          else if (burst_fall_time[r] > complete && burst_fall_time[r] < burst_reply[k])
            either = 1;
          else if (complete > burst_rise_time[r] && complete < burst_rise_time[r] + 8.0 * ring_period)
            either = 1;
        end
        if (allowed == STATUS_NOT_READY)
          either = 0;
        if (either) begin
          if (burst_status[k] !== STATUS_DONE && burst_status[k] !== STATUS_NOT_READY)
            report_error($sformatf("%s: status %0d", what, burst_status[k]));
        end else if (burst_status[k] !== allowed) begin
          report_error($sformatf("%s: status %0d, expected %0d", what, burst_status[k], allowed));
        end
        if (burst_status[k] === STATUS_DONE) begin
          if (burst_data[k] !== burst_value[k])
            report_error($sformatf("%s: done write returned %h", what, burst_data[k]));
          shadow_write(table_address(burst_entry[k]), burst_value[k]);
        end else begin
          not_ready = not_ready + 1;
          if (burst_status[k] === STATUS_NOT_READY && burst_data[k] !== burst_value[k])
            report_error($sformatf("%s: not-ready reply changed the data words", what));
          shadow_either(burst_entry[k], burst_value[k]);
        end
      end
      $display("INFO burst of 96 table writes under 4 core resets: %0d not done", not_ready);

      // Read-back: old or new, never anything else
      for (int k = 0; k < 96; k++)
        check_entry(burst_entry[k], "read-back after the burst");

      // Restore, traffic and full check
      for (int i = 1; i <= config_count; i++)
        if (is_table(config_memory[i][47:32]) &&
            table_value[table_index(config_memory[i][47:32])] !== config_memory[i][31:0])
          config_write(config_memory[i][47:32], config_memory[i][31:0], "restore");
      start_library_traffic();
      repeat (900) @(posedge clk);
      pause_traffic();
      check_counters(predicted_crossings, predicted_strip_errors, predicted_seg_drops, predicted_overflows,
                     "traffic after the burst");
      check_masks("end of run");
      check_tables("end of run");
    end
  endtask

  // ==========================================================================
  // Ring protocol
  // ==========================================================================

  // Counter lines
  task automatic build_counter_lines();
    logic [415:0] idle;
    int           line;
    int           word;
    logic [11:0]  bx;
    idle = '0;
    line = 0;
    word = 0;
    for (int i = 0; i < 64; i++)
      stim_memory[1 + i] = idle;
    for (int crossing = 0; crossing < 4; crossing++) begin
      bx = 12'hDE0 + crossing;
      line = 2 + 6 * crossing;
      stim_memory[1 + line]     = {4'h0, 1'b1, 1'b1, bx, 256'h0, 1'b0, 1'b0, 12'h0, 128'h0};
      stim_memory[1 + line + 1] = {4'h0, 1'b1, 1'b0, bx, 256'h0, 1'b0, 1'b0, 12'h0, 128'h0};
      if (crossing != 2)
        stim_memory[1 + line + 2] = {4'h0, 1'b1, 1'b0, bx, 256'h0, 1'b0, 1'b0, 12'h0, 128'h0};
      for (int k = 0; k < 3; k++) begin
        expect_memory[1 + word] = {32'(line + k), 3'b000, k == 0, bx,
                                   crossing == 2 ? {4{48'h1}} : 192'h0};
        word = word + 1;
      end
    end
    // Stray words
    stim_memory[1 + 6] = {4'h0, 1'b1, 1'b0, 12'h123, {8{32'hA5A5_0F0F}}, 1'b0, 1'b0, 12'h0, 128'h0};
    stim_memory[1 + 23] = {4'h0, 1'b1, 1'b0, 12'hDE3, 256'h1, 1'b0, 1'b0, 12'h0, 128'h0};
    stim_memory[1 + 11] = {4'h0, 1'b0, 1'b0, 12'h0, 256'h0, 1'b1, 1'b1, 12'hDE1, {4{32'h0200_0000}}};
    stim_count = 40;
    expect_count = word;
  endtask

  // Counter saturation: 65,538 flood crossings while the ring brings as
  // many runs of one valid word, then every saturating count reads 65,535
  task automatic counter_saturation();
    localparam int CROSSINGS = 65538;
    logic [31:0] data;
    ring_write_check(ADDRESS_CROSSINGS, 32'h0, "CROSSINGS clear");
    ring_write_check(ADDRESS_STRIP_ERRORS, 32'h0, "STRIP_ERRORS clear");
    ring_write_check(ADDRESS_SEG_DROPS, 32'h0, "SEG_DROPS clear");
    ring_write_check(ADDRESS_OVERFLOWS, 32'h0, "OVERFLOWS clear");
    ring_write_check(ADDRESS_RING_STATUS, 32'h0, "RING_STATUS clear");
    @(posedge clk);
    flood_left = CROSSINGS;
    core_mode = MODE_FLOOD;
    send_words[0] = {OP_READ, STATUS_REQUEST, 4'h0, BLOCK_ADDRESS};
    for (int i = 0; i < CROSSINGS; i++)
      ring_send(1, 0);
    wait (flood_left == 0 && flood_position == 0);
    repeat (LATENCY + 8) @(posedge clk);
    core_mode = MODE_IDLE;
    if (queue_head != queue_tail)
      report_error("flood: expected match words still pending");
    ring_expect_silence(10, "single-word runs");
    check_counters(CROSSINGS, 32'd65535, 32'd65535, 32'd65535, "after the flood");
    ring_read_check(ADDRESS_RING_STATUS, 32'h0000_FFFF, "RING_STATUS after the single-word runs");
    ring_write_check(ADDRESS_STRIP_ERRORS, 32'h0, "STRIP_ERRORS clear");
    ring_write_check(ADDRESS_SEG_DROPS, 32'h0, "SEG_DROPS clear");
    ring_write_check(ADDRESS_OVERFLOWS, 32'h0, "OVERFLOWS clear");
    ring_write_check(ADDRESS_RING_STATUS, 32'h0, "RING_STATUS clear");
    ring_read(ADDRESS_CROSSINGS, "CROSSINGS after the flood", data);
    check_counters(data, 32'd0, 32'd0, 32'd0, "saturated counts cleared");
    ring_read_check(ADDRESS_RING_STATUS, 32'h0, "RING_STATUS cleared after saturating");
  endtask

  task automatic run_ring();
    logic [1:0]  status;
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] header;
    logic [15:0] stream [0:47];
    logic [15:0] address;
    logic [15:0] first_sent  [0:3];
    logic [15:0] second_sent [0:3];
    bit          got;
    bit          first_seen;
    bit          second_seen;
    int          second_edge;
    real         second_complete;
    real         first_reply_time;
    int          refusals;
    logic [1:0]  second_status;
    int          index;
    int          forwarded;
    int          expected_edge;
    int          previous_last;
    bit          reply_seen;

    // Identity and pass-through
    ring_read_check(ADDRESS_ID, ID_VALUE, "ID");
    ring_write_check(ADDRESS_ID, 32'h0BAD_F00D, "write to ID");
    ring_read_check(ADDRESS_ID, ID_VALUE, "ID after a write");
    for (int i = 0; i < 16; i++) begin
      case (i % 8)
        0: header = {OP_READ,  STATUS_REQUEST, 4'h0, 8'h00};
        1: header = {OP_WRITE, STATUS_REQUEST, 4'hF, 8'h2D};
        2: header = {2'd2,     STATUS_REQUEST, 4'h9, 8'h2B};
        3: header = {2'd3,     STATUS_REQUEST, 4'h6, 8'hAC};
        4: header = {OP_READ,  STATUS_DONE,    4'h1, BLOCK_ADDRESS};
        5: header = {OP_WRITE, STATUS_NOT_READY, 4'hC, BLOCK_ADDRESS};
        6: header = {OP_READ,  STATUS_REFUSED, 4'h7, BLOCK_ADDRESS};
        default: header = {2'(i / 8), STATUS_REQUEST, 4'(i), 8'hFF};
      endcase
      ring_pass_through(header, $sformatf("pass-through %0d", i));
    end

    // Back-to-back pass-through, one idle cycle apart
    for (int i = 0; i < 12; i++) begin
      stream[4 * i] = {2'(i), 2'(i + 1), 4'(i), 8'h40 + 8'(i)};
      for (int w = 1; w < 4; w++)
        stream[4 * i + w] = next_random();
    end
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          for (int w = 0; w < 4; w++)
            send_words[w] = stream[4 * i + w];
          ring_send(4, 0);
          if (i == 0)
            expected_edge = sent_edge + FORWARD_DELAY;
        end
      end
      begin
        for (int i = 0; i < 12; i++) begin
          ring_receive(REPLY_TIMEOUT, got);
          if (!got)
            report_error($sformatf("stream frame %0d not forwarded", i));
          else begin
            for (int w = 0; w < 4; w++)
              if (received[w] !== stream[4 * i + w])
                report_error($sformatf("stream frame %0d word %0d is %h, sent %h", i, w, received[w],
                                       stream[4 * i + w]));
            check_forward_delay(expected_edge - FORWARD_DELAY + 5 * i, $sformatf("stream frame %0d", i));
          end
        end
      end
    join

    // Reserved operations are refused
    for (int operation = 2; operation < 4; operation++) begin
      value = next_random();
      load_request(2'(operation), ADDRESS_MASK + 1, value);
      ring_send(4, 0);
      ring_receive(REPLY_TIMEOUT, got);
      if (!got)
        report_error($sformatf("reserved operation %0d: no reply", operation));
      else begin
        check_reply_frame("reserved operation", status, data);
        if (status !== STATUS_REFUSED || data !== value)
          report_error($sformatf("reserved operation %0d: status %0d data %h", operation, status, data));
      end
    end
    ring_read_check(ADDRESS_MASK + 1, ALL_ONES, "MASK after reserved operations");

    // Masks and tables
    for (int i = 0; i < 24; i++)
      config_write(ADDRESS_MASK + i, next_random(), "MASK write");
    check_masks("MASK read-back");
    for (int i = 0; i < 24; i++)
      config_write(ADDRESS_MASK + i, ALL_ONES, "MASK restore");
    for (int layer = 0; layer < 6; layer++) begin
      config_write(table_address(512 * layer), next_random(), "table write");
      config_write(table_address(512 * layer + 511), next_random(), "table write");
      config_write(table_address(512 * layer + 170 + layer), next_random(), "table write");
    end
    check_tables("table read-back");

    // Bits 11:9 of a table address are ignored
    value = next_random();
    config_write(16'h3000 + 16'h0A00 + 16'd77, value, "table write through an alias");
    ring_read_check(16'h3000 + 16'd77, value, "table read of the aliased entry");
    ring_read_check(16'h3000 + 16'h0E00 + 16'd77, value, "table read through another alias");
    table_value[2 * 512 + 77] = value;
    table_state[2 * 512 + 77] = ENTRY_EXACT;

    // Unmapped addresses
    for (int i = 0; i < 14; i++) begin
      case (i)
        0: address = 16'h0001;
        1: address = 16'h0006;
        2: address = 16'h000F;
        3: address = 16'h0028;
        4: address = 16'h002F;
        5: address = 16'h0100;
        6: address = 16'h0FFF;
        7: address = 16'h7000;
        8: address = 16'h8000;
        9: address = 16'hEFFF;
        10: address = 16'hF001;
        11: address = 16'hFFFF;
        12: address = 16'h0030;
        default: address = 16'hF800;
      endcase
      ring_write_check(address, next_random(), $sformatf("write to unmapped %h", address));
      ring_read_check(address, 32'h0, $sformatf("read of unmapped %h", address));
    end
    check_masks("after unmapped writes");
    check_tables("after unmapped writes");

    // Counters, then a write clears them
    core_mode = MODE_LINES;
    build_counter_lines();
    line_index = 0;
    expect_pointer = 0;
    finish_lines("counter lines");
    check_counters(32'd4, 32'd3, 32'd1, 32'd0, "counter lines");
    ring_write_check(ADDRESS_CROSSINGS, 32'h1234_5678, "CROSSINGS clear");
    ring_write_check(ADDRESS_STRIP_ERRORS, 32'h0, "STRIP_ERRORS clear");
    ring_write_check(ADDRESS_SEG_DROPS, ALL_ONES, "SEG_DROPS clear");
    ring_write_check(ADDRESS_OVERFLOWS, 32'h5, "OVERFLOWS clear");
    check_counters(32'd0, 32'd0, 32'd0, 32'd0, "counters after clearing");

    // A second request while one is outstanding is refused. The last two
    // trials run the ring clock faster than clk, so that the first request
    // is surely still outstanding when the second one completes.
    refusals = 0;
    for (int trial = 0; trial < 4; trial++) begin
      if (trial == 2)
        set_ring_period(ring_period / 3.0);
      index = 512 * trial + 511;
      load_request(OP_READ, table_address(index), next_random());
      for (int i = 0; i < 4; i++)
        first_sent[i] = send_words[i];
      value = next_random();
      if (trial % 2 == 0)
        load_request(OP_WRITE, table_address(512 * trial), value);
      else
        send_words[0] = {OP_READ, STATUS_REQUEST, 4'h2, 8'h77};
      for (int i = 0; i < 4; i++)
        second_sent[i] = send_words[i];
      for (int i = 0; i < 4; i++)
        send_words[i] = first_sent[i];
      ring_send(4, 0);
      for (int i = 0; i < 4; i++)
        send_words[i] = second_sent[i];
      ring_send(4, 0);
      second_edge = sent_edge;
      second_complete = sent_time + ring_low + 3.0 * ring_period;
      first_seen = 0;
      second_seen = 0;
      first_reply_time = 0.0;
      second_status = 2'bxx;
      for (int n = 0; n < 2; n++) begin
        ring_receive(REPLY_TIMEOUT, got);
        if (!got) begin
          report_error($sformatf("outstanding trial %0d: only %0d frames came back", trial, n));
        end else if (received[1] === first_sent[1] && received[0][11:0] === first_sent[0][11:0] && !first_seen) begin
          first_seen = 1;
          first_reply_time = received_first_time;
          for (int i = 0; i < 4; i++)
            send_words[i] = first_sent[i];
          check_reply_frame("outstanding request", status, data);
          if (status !== STATUS_DONE || data !== table_value[index])
            report_error($sformatf("outstanding trial %0d: first request status %0d data %h", trial, status, data));
        end else if (!second_seen) begin
          second_seen = 1;
          for (int i = 0; i < 4; i++)
            send_words[i] = second_sent[i];
          if (trial % 2 == 0) begin
            check_reply_frame("second request", second_status, data);
            if (second_status !== STATUS_REFUSED && second_status !== STATUS_DONE)
              report_error($sformatf("outstanding trial %0d: second request answered status %0d", trial, second_status));
            if (second_status === STATUS_REFUSED)
              refusals = refusals + 1;
            if (second_status === STATUS_REFUSED && data !== value)
              report_error($sformatf("outstanding trial %0d: refused frame changed its data", trial));
            if (second_status === STATUS_DONE)
              table_value[512 * trial] = value;
          end else begin
            for (int i = 0; i < 4; i++)
              if (received[i] !== second_sent[i])
                report_error($sformatf("outstanding trial %0d: pass-through word %0d changed", trial, i));
            check_forward_delay(second_edge, $sformatf("outstanding trial %0d: pass-through", trial));
          end
        end else begin
          report_error($sformatf("outstanding trial %0d: unexpected frame %h %h", trial, received[0], received[1]));
        end
      end

      // Refusal
      if (trial % 2 == 0 && first_seen && second_seen) begin
        $display("INFO outstanding trial %0d: second frame complete %0.1f ns before the first reply, status %0d",
                 trial, first_reply_time - second_complete, second_status);
        if (second_status === STATUS_DONE && first_reply_time > second_complete + 3.0 * ring_period)
          report_error($sformatf("outstanding trial %0d: second request executed while the first was outstanding",
                                 trial));
      end
      ring_expect_silence(20, "outstanding trial");
      check_entry(512 * trial, "entry after a refused write");
    end
    set_ring_period(normal_ring_period);
    $display("INFO %0d of 2 second requests refused", refusals);

    // Runs of other lengths are dropped whole
    for (int trial = 0; trial < 6; trial++) begin
      load_request(OP_WRITE, ADDRESS_MASK + 5, 32'h0000_FFFF);
      send_words[4] = request_header(OP_WRITE);
      send_words[5] = ADDRESS_MASK + 5;
      send_words[6] = 16'h0;
      send_words[7] = 16'h0;
      if (trial == 5)
        send_words[0] = {OP_WRITE, STATUS_REQUEST, 4'h0, 8'h31};
      case (trial)
        0: ring_send(1, 0);
        1: ring_send(2, 0);
        2: ring_send(3, 0);
        3: ring_send(5, 0);
        4: ring_send(8, 0);
        default: ring_send(5, 0);
      endcase
      ring_expect_silence(24, $sformatf("run of the wrong length, trial %0d", trial));
    end
    ring_read_check(ADDRESS_MASK + 5, ALL_ONES, "MASK after dropped runs");
    ring_read(ADDRESS_RING_STATUS, "RING_STATUS after dropped runs", data);
    if (data[16] !== 1'b0)
      report_error($sformatf("RING_STATUS after dropped runs reads %h", data));
    $display("INFO RING_STATUS counts %0d dropped frames after six dropped runs", data[15:0]);
    ring_write_check(ADDRESS_RING_STATUS, ALL_ONES, "RING_STATUS clear");
    ring_read_check(ADDRESS_RING_STATUS, 32'h0, "RING_STATUS after clearing");

    // Outstanding request inside a stream of pass-through frames
    for (int i = 0; i < 10; i++) begin
      stream[4 * i] = {2'(i), 2'(i), 4'(i), 8'h80 + 8'(i)};
      for (int w = 1; w < 4; w++)
        stream[4 * i + w] = next_random();
    end
    load_request(OP_READ, table_address(511), next_random());
    for (int i = 0; i < 4; i++)
      first_sent[i] = send_words[i];
    forwarded = 0;
    reply_seen = 0;
    previous_last = -10;
    fork
      begin
        ring_send(4, 0);
        for (int i = 0; i < 10; i++) begin
          for (int w = 0; w < 4; w++)
            send_words[w] = stream[4 * i + w];
          ring_send(4, 0);
        end
      end
      begin
        for (int n = 0; n < 11; n++) begin
          ring_receive(REPLY_TIMEOUT, got);
          if (!got)
            report_error($sformatf("stream with a request: frame %0d missing", n));
          else if (received[1] === first_sent[1] && received[0][7:0] === BLOCK_ADDRESS && !reply_seen) begin
            reply_seen = 1;
            if (received[0] !== {first_sent[0][15:14], STATUS_DONE, first_sent[0][11:0]} ||
                {received[3], received[2]} !== table_value[511])
              report_error($sformatf("stream with a request: reply %h %h %h %h", received[0], received[1],
                                     received[2], received[3]));
          end else begin
            for (int w = 0; w < 4; w++)
              if (forwarded < 10 && received[w] !== stream[4 * forwarded + w])
                report_error($sformatf("stream with a request: frame %0d word %0d is %h, sent %h", forwarded, w,
                                       received[w], stream[4 * forwarded + w]));
            forwarded = forwarded + 1;
          end
          if (received_edge < previous_last + 2)
            report_error("stream with a request: frames without an idle cycle between them");
          previous_last = received_edge + 3;
        end
      end
    join
    ring_expect_silence(20, "stream with a request");
    ring_read_check(ADDRESS_RING_STATUS, 32'h0, "RING_STATUS after the stream");

    // Counts up to saturation
    counter_saturation();

    // Core reset: own register answered, core registers not ready
    @(posedge clk);
    #(0.4 * clk_period);
    rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_request(OP_READ, ADDRESS_RING_STATUS, next_random(), "RING_STATUS in core reset", status, data);
    if (status !== STATUS_DONE || data !== 32'h0001_0000)
      report_error($sformatf("RING_STATUS in core reset: status %0d data %h", status, data));
    value = next_random();
    ring_request(OP_READ, ADDRESS_ID, value, "ID in core reset", status, data);
    if (status !== STATUS_NOT_READY || data !== value)
      report_error($sformatf("ID read in core reset: status %0d data %h", status, data));
    value = 32'h0F0F_0F0F;
    ring_request(OP_WRITE, ADDRESS_MASK + 9, value, "MASK write in core reset", status, data);
    if (status !== STATUS_NOT_READY || data !== value)
      report_error($sformatf("MASK write in core reset: status %0d data %h", status, data));
    ring_pass_through({OP_WRITE, STATUS_REQUEST, 4'h1, 8'h2E}, "pass-through in core reset");
    release_core_plain();
    repeat (10) @(posedge ring_clk);
    ring_read_check(ADDRESS_RING_STATUS, 32'h0, "RING_STATUS after core reset");
    ring_read_check(ADDRESS_MASK + 9, ALL_ONES, "MASK after a write in core reset");

    // Forwarding in test mode, where the SRAMs are held disabled, so a table
    // write is answered but changes no entry
    scan_mode = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_pass_through({OP_READ, STATUS_REQUEST, 4'h9, 8'h51}, "pass-through with scan_mode high");
    ring_read_check(ADDRESS_RING_STATUS, 32'h0, "RING_STATUS with scan_mode high");
    for (int layer = 0; layer < 6; layer++) begin
      index = 512 * layer + 170 + layer;
      ring_request(OP_WRITE, table_address(index), ~table_value[index], "table write with scan_mode high", status,
                   data);
    end
    scan_mode = 1'b0;
    repeat (4) @(posedge ring_clk);
    check_tables("end of run");
    ring_read_check(ADDRESS_ID, ID_VALUE, "ID at end of run");
  endtask

  task automatic set_ring_period(input real period);
    @(negedge ring_clk);
    ring_high = $rtoi(period * 500.0) / 1000.0;
    ring_low = $rtoi(period * 1000.0 + 0.5) / 1000.0 - ring_high;
    ring_period = ring_high + ring_low;
    repeat (2) @(negedge ring_clk);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    // Inputs idle
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    strip_valid = 1'b0;
    strip_first = 1'b0;
    strip_bx = '0;
    strip_word = '0;
    seg_valid = 1'b0;
    seg_first = 1'b0;
    seg_bx = '0;
    seg_word = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Settings
    test_name = "workload";
    cases_dir = "tests/cases";
    source_name = "reset";
    clk_period = 8.3167;
    ring_period = 50.0;
    random_state = 32'h1B2A_6C01;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("source=%s", source_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("ring_ns=%f", ring_period));
    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0)
      random_state = 32'h1B2A_6C01;
    if (clk_period < 2.0)
      clk_period = 8.3167;
    if (ring_period < 2.0)
      ring_period = 50.0;
    clk_high = $rtoi(clk_period * 500.0) / 1000.0;
    clk_low = $rtoi(clk_period * 1000.0 + 0.5) / 1000.0 - clk_high;
    ring_high = $rtoi(ring_period * 500.0) / 1000.0;
    ring_low = $rtoi(ring_period * 1000.0 + 0.5) / 1000.0 - ring_high;
    ring_period = ring_high + ring_low;
    clk_period = clk_high + clk_low;
    ring_offset = 0.31 * ring_period;
    normal_ring_period = ring_period;
    watchdog_limit = 2.0e6;
    case_label = test_name;

    // Bench state
    error_count = 0;
    core_mode = MODE_IDLE;
    core_check_on = 0;
    core_cycle = 0;
    line_index = 0;
    stim_count = 0;
    expect_count = 0;
    config_count = 0;
    midway_count = 0;
    expect_pointer = 0;
    push_position = 0;
    crossing_start_time = 0.0;
    crossing_start_line = 0;
    edges_since_release = 0;
    use_alternate = 0;
    library_count = 0;
    flood_left = 0;
    flood_position = 0;
    traffic_on = 0;
    library_active = 0;
    library_next = 0;
    library_position = 0;
    library_line_base = 0;
    library_expect_base = 0;
    library_overflow_now = 0;
    position_driven = -1;
    crossing_open = 0;
    predicted_crossings = 0;
    predicted_strip_errors = 0;
    predicted_seg_drops = 0;
    predicted_overflows = 0;
    queue_head = 0;
    queue_tail = 0;
    latency_max = 0;
    words_seen = 0;
    run_firsts = 0;
    run_first_cycle = 0;
    run_last_first_cycle = 0;
    best_run_firsts = 0;
    best_run_span = 0;
    judge_active = 0;
    judge_expect = 0;
    judge_alternate = 0;
    judge_time = 0.0;
    judge_line = 0;
    switched = 0;
    midway_started = 0;
    midway_done = 0;
    midway_start_time = 0.0;
    midway_reply_time = 0.0;
    crossings_old = 0;
    crossings_new = 0;
    crossings_either = 0;
    ring_edge = 0;
    ring_edge_time = 0.0;
    ring_check_on = 0;
    out_count = 0;
    out_first_edge = 0;
    out_first_time = 0.0;
    last_out_edge = -100;
    received_before = -100;
    frames_cut = 0;
    frame_head = 0;
    frame_tail = 0;
    sent_edge = 0;
    sent_time = 0.0;
    received_edge = 0;
    received_first_time = 0.0;
    received_last_time = 0.0;
    scratch_count = 0;
    done_after_release = 0;
    not_ready_after_release = 0;
    clear_shadow();
    bench_ready = 1'b1;

    $display("INFO test %s, clk %0.4f ns, ring_clk %0.3f ns, cases in %s", test_name, clk_period, ring_period,
             cases_dir);
    reset_both_at_start();

    if (test_name == "workload" || test_name == "framing" || test_name == "edges" || test_name == "mask" ||
        test_name == "random" || test_name == "reset")
      run_model_case(test_name);
    else if (test_name == "reset_core")
      run_reset_core();
    else if (test_name == "reset_ring")
      run_reset_ring();
    else if (test_name == "reset_table")
      run_reset_table();
    else if (test_name == "ring")
      run_ring();
    else
      report_error({"unknown test ", test_name});

    // Nothing left over on either side
    ring_expect_silence(10, "end of run");
    repeat (LATENCY + 4) @(posedge clk);
    if (queue_head != queue_tail)
      report_error("expected match words still pending at the end");

    // Figures and verdict
    if (words_seen > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (test_name == "workload") begin
      if (best_run_firsts >= 2) begin
        $display("INFO longest sustained output run: %0d crossings over %0d cycles", best_run_firsts,
                 best_run_span);
        $display("FIGURE cycles_per_crossing %0.3f", best_run_span / (best_run_firsts - 1.0));
      end else begin
        report_error("no sustained run of crossings seen at the outputs");
      end
    end
    $display("INFO %0d match words checked at %0.1f ns", words_seen, $realtime);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", error_count);
    $finish;
  end

endmodule
