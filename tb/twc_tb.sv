// ============================================================================
// twc_tb.sv    Self-checking top-level testbench of twc_top
// ============================================================================

`timescale 1ns/1ps

module twc_tb;

  // --------------------------------------------------------------------------
  // Case storage
  // --------------------------------------------------------------------------

  localparam int CASE_WORDS   = 131072;
  localparam int MAX_RECIPES  = 4096;
  localparam int MAX_DEFECTS  = 65536;
  localparam int MAX_BURSTS   = 4096;
  localparam int MAX_RESETS   = 256;
  localparam int MAX_FRAMES   = 4096;
  localparam int MAX_RECORDS  = 2048;
  localparam int MAX_POOL     = 65536;
  localparam int NO_MARK      = 32'hFFFF;
  localparam int SUMMARY_GAP  = 516;

  localparam int CODE_HEADER    = 8'h01;
  localparam int CODE_PRINT     = 8'h02;
  localparam int CODE_RECIPE    = 8'h03;
  localparam int CODE_CAPTURE   = 8'h10;
  localparam int CODE_REFERENCE = 8'h11;
  localparam int CODE_RESET     = 8'h20;
  localparam int CODE_RING      = 8'h30;
  localparam int CODE_LINE      = 8'h40;
  localparam int CODE_END       = 8'h7F;

  localparam int RING_CHECK     = 0;
  localparam int RING_DROPPED   = 1;
  localparam int RING_UNCHECKED = 2;

  logic [31:0] words [0:CASE_WORDS-1];

  // Header
  int unsigned window;
  int unsigned latency;
  int unsigned end_cycle;
  int unsigned figures;
  int unsigned case_seed;
  int unsigned expected_lines;

  // Print
  int unsigned print_seed;
  int          print_base;
  int unsigned column_mask;
  int unsigned row_mask;
  int          edge_count = 0;
  int          edge_column [0:7];
  int          edge_step   [0:7];

  // Recipes
  int          recipe_row          [0:MAX_RECIPES-1];
  int          recipe_shift        [0:MAX_RECIPES-1];
  int          recipe_noise        [0:MAX_RECIPES-1];
  int unsigned recipe_noise_seed   [0:MAX_RECIPES-1];
  int          recipe_defect_first [0:MAX_RECIPES-1];
  int          recipe_defect_count [0:MAX_RECIPES-1];
  int          defect_start        [0:MAX_DEFECTS-1];
  int          defect_length       [0:MAX_DEFECTS-1];
  int          defect_delta        [0:MAX_DEFECTS-1];
  int          defect_total = 0;

  // Streams
  int          capture_count = 0;
  int          capture_start  [0:MAX_BURSTS-1];
  int          capture_beats  [0:MAX_BURSTS-1];
  int          capture_sol    [0:MAX_BURSTS-1];
  int          capture_recipe [0:MAX_BURSTS-1];
  int          reference_count = 0;
  int          reference_start  [0:MAX_BURSTS-1];
  int          reference_beats  [0:MAX_BURSTS-1];
  int          reference_sol    [0:MAX_BURSTS-1];
  int          reference_recipe [0:MAX_BURSTS-1];

  // Resets
  int          reset_count = 0;
  int          reset_kind   [0:MAX_RESETS-1];
  int          reset_start  [0:MAX_RESETS-1];
  int          reset_length [0:MAX_RESETS-1];

  // Ring frames
  int          frame_count = 0;
  int          frame_cycle         [0:MAX_FRAMES-1];
  logic [7:0]  frame_header        [0:MAX_FRAMES-1];
  logic [7:0]  frame_data          [0:MAX_FRAMES-1];
  logic [7:0]  frame_status        [0:MAX_FRAMES-1];
  int          frame_mode          [0:MAX_FRAMES-1];
  logic [7:0]  frame_return_header [0:MAX_FRAMES-1];
  logic [7:0]  frame_return_status [0:MAX_FRAMES-1];
  int          frame_value_first   [0:MAX_FRAMES-1];
  int          frame_value_count   [0:MAX_FRAMES-1];

  // Expected lines, one record for each alternative
  int          record_count = 0;
  int unsigned record_number   [0:MAX_RECORDS-1];
  int          record_start    [0:MAX_RECORDS-1];
  int          record_dm_start [0:MAX_RECORDS-1];
  int          record_tag      [0:MAX_RECORDS-1];
  int          record_choice   [0:MAX_RECORDS-1];
  logic [31:0] record_word     [0:MAX_RECORDS-1][0:3];
  logic [31:0] record_crc      [0:MAX_RECORDS-1];
  int          record_mark     [0:MAX_RECORDS-1][0:3];
  int          record_flag_first [0:MAX_RECORDS-1];
  int          record_flag_count [0:MAX_RECORDS-1];

  // Lines grouped by defect-map start
  int          group_count = 0;
  int          group_first [0:MAX_RECORDS-1];
  int          group_size  [0:MAX_RECORDS-1];
  logic [31:0] group_crc   [0:MAX_RECORDS-1];
  int          tag_choice  [0:MAX_RECORDS-1];

  int unsigned pool [0:MAX_POOL-1];
  int          pool_total = 0;

  // --------------------------------------------------------------------------
  // Arithmetic shared with the model
  // --------------------------------------------------------------------------

  function automatic int unsigned twc_hash(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = a * 32'h9E3779B1 + b * 32'h85EBCA6B + c * 32'hC2B2AE35;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic logic [7:0] pixel(int recipe, int x);
    int shifted;
    int value;
    int span;
    int k;
    shifted = x - recipe_shift[recipe];
    if (shifted < 0) shifted = 0;
    if (shifted > 4095) shifted = 4095;
    value = print_base;
    value += int'(twc_hash(32'h51, shifted >> 2, print_seed) & column_mask);
    value += int'(twc_hash(recipe_row[recipe], shifted >> 4, print_seed ^ 32'h5A5A) & row_mask);
    for (k = 0; k < edge_count; k++)
      if (shifted >= edge_column[k]) value += edge_step[k];
    if (recipe_noise[recipe] != 0) begin
      span = 2 * recipe_noise[recipe] + 1;
      value += int'(twc_hash(recipe_noise_seed[recipe], x, 32'h77) % span) - recipe_noise[recipe];
    end
    for (k = recipe_defect_first[recipe]; k < recipe_defect_first[recipe] + recipe_defect_count[recipe]; k++)
      if (x >= defect_start[k] && x < defect_start[k] + defect_length[k]) value += defect_delta[k];
    if (value < 0) value = 0;
    if (value > 255) value = 255;
    return value[7:0];
  endfunction

  function automatic logic [63:0] beat_data(int recipe, int beat);
    logic [63:0] data;
    for (int tap = 0; tap < 4; tap++) begin
      data[16*tap +: 8]     = pixel(recipe, 1024 * tap + 2 * beat);
      data[16*tap + 8 +: 8] = pixel(recipe, 1024 * tap + 2 * beat + 1);
    end
    return data;
  endfunction

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  // --------------------------------------------------------------------------
  // Failure report
  // --------------------------------------------------------------------------

  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;

  task automatic fail(string reason);
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clocks and design
  // --------------------------------------------------------------------------

  real         period_ns = 10.0;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_frame = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  wire  [3:0]  scan_out;
  logic [63:0] cap_data = 64'd0;
  logic        cap_valid = 1'b0;
  logic        cap_sol = 1'b0;
  logic [63:0] ref_data = 64'd0;
  logic        ref_valid = 1'b0;
  logic        ref_sol = 1'b0;
  wire  [63:0] dm_data;
  wire         dm_valid;
  wire         dm_sol;
  wire  [31:0] sum_data;
  wire         sum_valid;
  wire         sum_sol;

  twc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .cap_data       (cap_data),
    .cap_valid      (cap_valid),
    .cap_sol        (cap_sol),
    .ref_data       (ref_data),
    .ref_valid      (ref_valid),
    .ref_sol        (ref_sol),
    .dm_data        (dm_data),
    .dm_valid       (dm_valid),
    .dm_sol         (dm_sol),
    .sum_data       (sum_data),
    .sum_valid      (sum_valid),
    .sum_sol        (sum_sol)
  );

  // ring_clk is four clk periods with its first edge at 1.75 periods, so it
  // never shares an edge with clk and the case timing holds for any period.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(1.75 * period_ns);
        forever begin
          ring_clk = ~ring_clk;
          #(2.0 * period_ns);
        end
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // --------------------------------------------------------------------------
  // Case loading
  // --------------------------------------------------------------------------

  string test_name = "workload";
  string case_path;
  int    seed = 1;

  task automatic load_case();
    int position;
    int code;
    int length;
    int next;
    int id;
    int ended;
    position = 0;
    ended = 0;
    while (!ended) begin
      if (position >= CASE_WORDS) fail("case file has no end record");
      code   = int'(words[position][31:24]);
      length = int'(words[position][23:0]);
      next   = position + 1 + length;
      case (code)
        CODE_HEADER: begin
          window    = words[position + 1];
          latency   = words[position + 2];
          end_cycle = words[position + 3];
          figures   = words[position + 4];
          case_seed = words[position + 5];
        end
        CODE_PRINT: begin
          print_seed  = words[position + 1];
          print_base  = int'(words[position + 2]);
          column_mask = words[position + 3];
          row_mask    = words[position + 4];
          edge_count  = int'(words[position + 5]);
          for (int k = 0; k < edge_count; k++) begin
            edge_column[k] = int'(words[position + 6 + 2 * k]);
            edge_step[k]   = int'(words[position + 7 + 2 * k]);
          end
        end
        CODE_RECIPE: begin
          id = int'(words[position + 1]);
          recipe_row[id]          = int'(words[position + 2]);
          recipe_shift[id]        = int'(words[position + 3]);
          recipe_noise[id]        = int'(words[position + 4]);
          recipe_noise_seed[id]   = words[position + 5];
          recipe_defect_count[id] = int'(words[position + 6]);
          recipe_defect_first[id] = defect_total;
          for (int k = 0; k < recipe_defect_count[id]; k++) begin
            defect_start[defect_total]  = int'(words[position + 7 + 3 * k]);
            defect_length[defect_total] = int'(words[position + 8 + 3 * k]);
            defect_delta[defect_total]  = int'(words[position + 9 + 3 * k]);
            defect_total++;
          end
        end
        CODE_CAPTURE: begin
          capture_start[capture_count]  = int'(words[position + 1]);
          capture_beats[capture_count]  = int'(words[position + 2]);
          capture_sol[capture_count]    = int'(words[position + 3]);
          capture_recipe[capture_count] = int'(words[position + 4]);
          capture_count++;
        end
        CODE_REFERENCE: begin
          reference_start[reference_count]  = int'(words[position + 1]);
          reference_beats[reference_count]  = int'(words[position + 2]);
          reference_sol[reference_count]    = int'(words[position + 3]);
          reference_recipe[reference_count] = int'(words[position + 4]);
          reference_count++;
        end
        CODE_RESET: begin
          reset_kind[reset_count]   = int'(words[position + 1]);
          reset_start[reset_count]  = int'(words[position + 2]);
          reset_length[reset_count] = int'(words[position + 3]);
          reset_count++;
        end
        CODE_RING: begin
          frame_cycle[frame_count]         = int'(words[position + 1]);
          frame_header[frame_count]        = words[position + 2][7:0];
          frame_data[frame_count]          = words[position + 3][7:0];
          frame_status[frame_count]        = words[position + 4][7:0];
          frame_mode[frame_count]          = int'(words[position + 5]);
          frame_return_header[frame_count] = words[position + 6][7:0];
          frame_return_status[frame_count] = words[position + 7][7:0];
          frame_value_count[frame_count]   = int'(words[position + 8]);
          frame_value_first[frame_count]   = pool_total;
          for (int k = 0; k < frame_value_count[frame_count]; k++)
            pool[pool_total++] = words[position + 9 + k];
          frame_count++;
        end
        CODE_LINE: begin
          record_number[record_count]   = words[position + 1];
          record_start[record_count]    = int'(words[position + 2]);
          record_dm_start[record_count] = int'(words[position + 3]);
          record_tag[record_count]      = int'(words[position + 4]);
          record_choice[record_count]   = int'(words[position + 5]);
          for (int k = 0; k < 4; k++) record_word[record_count][k] = words[position + 6 + k];
          record_crc[record_count] = words[position + 10];
          for (int k = 0; k < 4; k++) record_mark[record_count][k] = int'(words[position + 11 + k]);
          record_flag_count[record_count] = int'(words[position + 15]);
          record_flag_first[record_count] = pool_total;
          for (int k = 0; k < record_flag_count[record_count]; k++)
            pool[pool_total++] = words[position + 16 + k];
          record_count++;
        end
        CODE_END: begin
          expected_lines = words[position + 1];
          ended = 1;
        end
        default: fail($sformatf("case file has an unknown record %0h at word %0d", code, position));
      endcase
      position = next;
    end

    // Alternatives of one line share its defect-map start
    group_count = 0;
    for (int k = 0; k < record_count; k++) begin
      if (group_count > 0 && record_dm_start[group_first[group_count - 1]] == record_dm_start[k]) begin
        group_size[group_count - 1]++;
      end else begin
        group_first[group_count] = k;
        group_size[group_count]  = 1;
        group_count++;
      end
    end
    for (int k = 0; k < MAX_RECORDS; k++) tag_choice[k] = -1;
    if (group_count != int'(expected_lines))
      fail($sformatf("case file lists %0d lines, end record says %0d", group_count, expected_lines));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_path = {"tests/cases/", test_name, ".hex"};
    $readmemh(case_path, words);
    load_case();
    $display("case %s (seed %0d): window %0d, %0d lines, %0d ring frames, %0d resets, %0d cycles",
             test_name, case_seed, window, group_count, frame_count, reset_count, end_cycle);
    if (window != twc_pkg::WINDOW)
      fail($sformatf("case is made for WINDOW %0d, the design has %0d", window, twc_pkg::WINDOW));
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // --------------------------------------------------------------------------
  // Defect map and summary monitor state
  // --------------------------------------------------------------------------

  int          dm_group = 0;
  int          dm_beat = -1;
  logic [31:0] dm_crc;
  int          dm_flag_count;
  int unsigned dm_flags [0:4095];
  int          mark_seen [0:3] = '{default: -1};
  int          sum_group = 0;
  int          sum_word = -1;
  logic [31:0] sum_words [0:3];

  int          latency_worst [0:3] = '{default: 0};
  int          latency_best  [0:3] = '{default: 0};
  int          latency_lines [0:3] = '{default: 0};
  int          first_dm_start = -1;
  int          last_dm_start = -1;
  int          measured_lines = 0;

  // --------------------------------------------------------------------------
  // Stream driver state
  // --------------------------------------------------------------------------

  int capture_next = 0;
  int capture_index = -1;
  int capture_beat = 0;
  int reference_next = 0;
  int reference_index = -1;
  int reference_beat = 0;

  // --------------------------------------------------------------------------
  // Line checks
  // --------------------------------------------------------------------------

  task automatic start_group_checks();
    dm_crc = 32'hFFFFFFFF;
    dm_flag_count = 0;
    for (int lane = 0; lane < 4; lane++) mark_seen[lane] = -1;
  endtask

  task automatic check_beat();
    logic [7:0] value;
    for (int i = 0; i < 8; i++) begin
      value = dm_data[8*i +: 8];
      dm_crc = crc_step(dm_crc, value);
      if (value[7]) dm_flags[dm_flag_count++] = (((dm_beat << 3) | i) << 8) | value;
    end
    for (int lane = 0; lane < 4; lane++)
      if (mark_seen[lane] < 0 && dm_data[16*lane + 7] && dm_data[16*lane + 15])
        mark_seen[lane] = int'(cycle);
  endtask

  task automatic report_flags(int record);
    int count;
    int limit;
    count = record_flag_count[record];
    limit = count < dm_flag_count ? count : dm_flag_count;
    for (int k = 0; k < limit; k++)
      if (pool[record_flag_first[record] + k] != dm_flags[k]) begin
        $display("  first flagged difference: expected beat %0d byte %0d value %02h, seen beat %0d byte %0d value %02h",
                 pool[record_flag_first[record] + k] >> 11, (pool[record_flag_first[record] + k] >> 8) & 7,
                 pool[record_flag_first[record] + k] & 8'hFF, dm_flags[k] >> 11, (dm_flags[k] >> 8) & 7,
                 dm_flags[k] & 8'hFF);
        return;
      end
    $display("  flagged bytes: expected %0d, seen %0d", count, dm_flag_count);
  endtask

  task automatic finish_dm_line();
    int first;
    int matched;
    int measured;
    first = group_first[dm_group];
    dm_crc = ~dm_crc;
    group_crc[dm_group] = dm_crc;
    matched = 0;
    for (int k = 0; k < group_size[dm_group]; k++)
      if (record_crc[first + k] == dm_crc) matched = 1;
    if (!matched) begin
      $display("BENCH FAIL cycle %0d: defect map of line %0d (capture start %0d) differs, crc %08h, expected %08h",
               cycle, record_number[first], record_start[first], dm_crc, record_crc[first]);
      report_flags(first);
      $finish;
    end

    // Latency of each lane's own marked pixel
    for (int lane = 0; lane < 4; lane++) begin
      if (record_mark[first][lane] == NO_MARK) continue;
      if (mark_seen[lane] < 0) fail($sformatf("mark of lane %0d in line %0d not seen", lane, record_number[first]));
      measured = mark_seen[lane] - (record_start[first] + record_mark[first][lane]);
      if (latency_lines[lane] == 0 || measured > latency_worst[lane]) latency_worst[lane] = measured;
      if (latency_lines[lane] == 0 || measured < latency_best[lane]) latency_best[lane] = measured;
      latency_lines[lane]++;
    end
    if (first_dm_start < 0) first_dm_start = record_dm_start[first];
    last_dm_start = record_dm_start[first];
    measured_lines++;
  endtask

  task automatic finish_summary();
    int first;
    int chosen;
    int tag;
    int fits;
    first = group_first[sum_group];
    chosen = -1;
    for (int k = 0; k < group_size[sum_group]; k++) begin
      tag = record_tag[first + k];
      fits = record_crc[first + k] == group_crc[sum_group];
      for (int w = 0; w < 4; w++) if (record_word[first + k][w] != sum_words[w]) fits = 0;
      if (tag != 0 && tag_choice[tag] >= 0 && tag_choice[tag] != record_choice[first + k]) fits = 0;
      if (fits && chosen < 0) chosen = first + k;
    end
    if (chosen < 0) begin
      $display("BENCH FAIL cycle %0d: summary of line %0d differs: seen %08h %08h %08h %08h, expected %08h %08h %08h %08h%s",
               cycle, record_number[first], sum_words[0], sum_words[1], sum_words[2], sum_words[3],
               record_word[first][0], record_word[first][1], record_word[first][2], record_word[first][3],
               group_size[sum_group] > 1 ? " (or its alternative: lanes did not change on one line)" : "");
      $finish;
    end
    tag = record_tag[chosen];
    if (tag != 0) tag_choice[tag] = record_choice[chosen];
  endtask

  // --------------------------------------------------------------------------
  // Main clock: check outputs, then drive inputs and resets
  // --------------------------------------------------------------------------

  task automatic check_defect_map();
    if (dm_beat >= 0) begin
      if (!dm_valid || dm_sol)
        fail($sformatf("defect-map beat %0d of line %0d: valid %0b sol %0b", dm_beat,
                       record_number[group_first[dm_group]], dm_valid, dm_sol));
      check_beat();
      dm_beat++;
      if (dm_beat == 512) begin
        finish_dm_line();
        dm_beat = -1;
        dm_group++;
      end
    end else if (dm_group < group_count && record_dm_start[group_first[dm_group]] == int'(cycle)) begin
      if (!dm_valid || !dm_sol)
        fail($sformatf("line %0d (capture start %0d): no defect-map start at cycle %0d",
                       record_number[group_first[dm_group]], record_start[group_first[dm_group]], cycle));
      dm_beat = 0;
      start_group_checks();
      check_beat();
      dm_beat = 1;
    end else if (dm_valid || dm_sol) begin
      fail($sformatf("defect-map beat outside a line (valid %0b sol %0b), next line starts at %0d",
                     dm_valid, dm_sol,
                     dm_group < group_count ? record_dm_start[group_first[dm_group]] : -1));
    end

  endtask

  task automatic check_summary();
    int expected_start;
    expected_start = sum_group < group_count ? record_dm_start[group_first[sum_group]] + SUMMARY_GAP : -1;
    if (sum_word >= 0) begin
      if (!sum_valid || sum_sol)
        fail($sformatf("summary word %0d: valid %0b sol %0b", sum_word, sum_valid, sum_sol));
      sum_words[sum_word] = sum_data;
      sum_word++;
      if (sum_word == 4) begin
        finish_summary();
        sum_word = -1;
        sum_group++;
      end
    end else if (sum_group < group_count && expected_start == int'(cycle)) begin
      if (!sum_valid || !sum_sol)
        fail($sformatf("line %0d: no summary record at cycle %0d", record_number[group_first[sum_group]], cycle));
      if (sum_group >= dm_group)
        fail("summary record before its defect-map line ended");
      sum_words[0] = sum_data;
      sum_word = 1;
    end else if (sum_valid || sum_sol) begin
      fail($sformatf("summary word outside a record (valid %0b sol %0b)", sum_valid, sum_sol));
    end

  endtask

  // Outputs are judged from the end of the first reset, because flops that
  // start random only clear on the first clk edge inside it.
  logic judged = 1'b0;

  always @(negedge clk) begin
    // Outputs
    if (judged) begin
      check_defect_map();
      check_summary();
    end

    // Capture stream
    if (capture_index >= 0 && capture_beat >= capture_beats[capture_index]) capture_index = -1;
    if (capture_next < capture_count && capture_start[capture_next] == int'(cycle)) begin
      capture_index = capture_next;
      capture_beat = 0;
      capture_next++;
    end
    if (capture_index >= 0) begin
      cap_valid = 1'b1;
      cap_sol   = capture_beat == 0 && capture_sol[capture_index] != 0;
      cap_data  = beat_data(capture_recipe[capture_index], capture_beat);
      capture_beat++;
    end else begin
      cap_valid = 1'b0;
      cap_sol   = 1'b0;
      cap_data  = {$urandom, $urandom};
    end

    // Reference stream
    if (reference_index >= 0 && reference_beat >= reference_beats[reference_index]) reference_index = -1;
    if (reference_next < reference_count && reference_start[reference_next] == int'(cycle)) begin
      reference_index = reference_next;
      reference_beat = 0;
      reference_next++;
    end
    if (reference_index >= 0) begin
      ref_valid = 1'b1;
      ref_sol   = reference_beat == 0 && reference_sol[reference_index] != 0;
      ref_data  = beat_data(reference_recipe[reference_index], reference_beat);
      reference_beat++;
    end else begin
      ref_valid = 1'b0;
      ref_sol   = 1'b0;
      ref_data  = {$urandom, $urandom};
    end

    // Resets, asserted and released between clk edges
    for (int k = 0; k < reset_count; k++) begin
      if (reset_start[k] == int'(cycle)) begin
        if (reset_kind[k] != 2) begin
          rst_n = 1'b0;
          // Lines in flight are cut and give no further output
          if (dm_beat >= 0) begin
            dm_beat = -1;
            dm_group++;
          end
          while (dm_group < group_count && record_dm_start[group_first[dm_group]] <= int'(cycle)) dm_group++;
          if (sum_word >= 0) sum_word = -1;
          while (sum_group < dm_group) sum_group++;
        end
        if (reset_kind[k] != 1) ring_rst_n = 1'b0;
      end
      if (reset_start[k] + reset_length[k] == int'(cycle)) begin
        if (reset_kind[k] != 2) begin
          rst_n = 1'b1;
          judged = 1'b1;
        end
        if (reset_kind[k] != 1) ring_rst_n = 1'b1;
      end
    end

    // End of the case
    if (int'(cycle) == int'(end_cycle)) finish_case();
  end

  // The reset clears the output registers asynchronously, so they are
  // checked a quarter period after it falls, before the next clk edge.
  always @(negedge rst_n) begin
    #(period_ns / 4.0);
    if (judged && (dm_valid || dm_sol || sum_valid || sum_sol))
      fail($sformatf("outputs not cleared by rst_n: dm_valid %0b dm_sol %0b sum_valid %0b sum_sol %0b",
                     dm_valid, dm_sol, sum_valid, sum_sol));
  end

  // The ring reset clears the frame bit of every stop asynchronously. Some
  // reset_sweep points fall while a returning header is on ring_out.
  always @(negedge ring_rst_n) begin
    #(period_ns / 4.0);
    if (judged && ring_out_frame)
      fail($sformatf("ring_out_frame not cleared by ring_rst_n at ring cycle %0d", ring_cycle));
  end

  // --------------------------------------------------------------------------
  // Ring: check ring_out, then drive ring_in
  // --------------------------------------------------------------------------

  logic [8:0] ring_history [0:7] = '{default: 9'h100};
  int         ring_blind_until = 0;
  int         frame_drive_next = 0;
  int         frame_drive_byte = 0;
  int         frame_check_next = 0;
  int         frame_check_byte = -1;
  int         frames_checked = 0;

  task automatic check_frame_byte();
    int frame;
    int found;
    frame = frame_check_next;
    case (frame_check_byte)
      0: begin
        if (!ring_out_frame || ring_out_data != frame_return_header[frame])
          fail($sformatf("ring frame sent at ring cycle %0d (header %02h): return header %0b/%02h, expected %02h",
                         frame_cycle[frame], frame_header[frame], ring_out_frame, ring_out_data,
                         frame_return_header[frame]));
      end
      1: begin
        found = 0;
        for (int k = 0; k < frame_value_count[frame]; k++)
          if (ring_out_data == pool[frame_value_first[frame] + k][7:0]) found = 1;
        if (ring_out_frame || !found)
          fail($sformatf("ring frame sent at ring cycle %0d (header %02h): data %02h, expected %02h%s",
                         frame_cycle[frame], frame_header[frame], ring_out_data,
                         pool[frame_value_first[frame]][7:0],
                         frame_value_count[frame] > 1 ? " or another sampled value" : ""));
      end
      default: begin
        if (ring_out_frame || ring_out_data != frame_return_status[frame])
          fail($sformatf("ring frame sent at ring cycle %0d (header %02h): status %02h, expected %02h",
                         frame_cycle[frame], frame_header[frame], ring_out_data, frame_return_status[frame]));
      end
    endcase
  endtask

  always @(negedge ring_clk) begin
    logic [8:0] sent;
    int         blind;

    blind = !rst_n || !ring_rst_n || int'(ring_cycle) <= ring_blind_until;
    sent = ring_history[(ring_cycle - 6) % 8];

    // Returned frames and passed bytes
    if (frame_check_byte >= 0) begin
      check_frame_byte();
      frame_check_byte++;
      if (frame_check_byte == 3) begin
        frame_check_byte = -1;
        frame_check_next++;
        frames_checked++;
      end
    end else if (frame_check_next < frame_count && frame_cycle[frame_check_next] + 6 == int'(ring_cycle)) begin
      case (frame_mode[frame_check_next])
        RING_CHECK: begin
          frame_check_byte = 0;
          check_frame_byte();
          frame_check_byte = 1;
        end
        RING_DROPPED: begin
          if (ring_out_frame)
            fail($sformatf("ring frame sent at ring cycle %0d, first after a reset, was not dropped",
                           frame_cycle[frame_check_next]));
          frame_check_next++;
          frames_checked++;
        end
        default: begin
          frame_check_next++;
          frames_checked++;
        end
      endcase
    end else if (!blind && ring_cycle >= 6) begin
      if (ring_out_frame) fail("ring frame mark that no frame sent");
      if (!sent[8] && ring_out_data != sent[7:0])
        fail($sformatf("byte outside a frame changed on the ring: sent %02h, returned %02h", sent[7:0], ring_out_data));
    end

    // Reset releases blind the ring until frames sent after them come back
    if (!rst_n || !ring_rst_n) ring_blind_until = ring_cycle + 12;

    // Frames and idle bytes
    if (frame_drive_byte == 0 && frame_drive_next < frame_count && frame_cycle[frame_drive_next] == int'(ring_cycle)) begin
      ring_in_frame = 1'b1;
      ring_in_data  = frame_header[frame_drive_next];
      frame_drive_byte = 1;
      sent[8] = 1'b1;
    end else if (frame_drive_byte == 1) begin
      ring_in_frame = 1'b0;
      ring_in_data  = frame_data[frame_drive_next];
      frame_drive_byte = 2;
      sent[8] = 1'b1;
    end else if (frame_drive_byte == 2) begin
      ring_in_frame = 1'b0;
      ring_in_data  = frame_status[frame_drive_next];
      frame_drive_byte = 0;
      frame_drive_next++;
      sent[8] = 1'b1;
    end else begin
      ring_in_frame = 1'b0;
      ring_in_data  = $urandom;
      sent[8] = 1'b0;
    end
    sent[7:0] = ring_in_data;
    ring_history[ring_cycle % 8] = sent;
  end

  // --------------------------------------------------------------------------
  // End of case and watchdog
  // --------------------------------------------------------------------------

  task automatic finish_case();
    int worst;
    int best;
    int with_first;
    int with_next;
    with_first = 0;
    with_next = 0;
    if (dm_group != group_count || sum_group != group_count)
      fail($sformatf("only %0d of %0d defect-map lines and %0d summary records seen", dm_group, group_count, sum_group));
    if (frame_check_next != frame_count)
      fail($sformatf("only %0d of %0d ring frames returned", frame_check_next, frame_count));
    if (figures != 0) begin
      worst = 0;
      best = 1 << 30;
      for (int lane = 0; lane < 4; lane++) begin
        if (latency_lines[lane] < 4) fail($sformatf("lane %0d has %0d measured lines", lane, latency_lines[lane]));
        if (latency_worst[lane] > worst) worst = latency_worst[lane];
        if (latency_worst[lane] < best) best = latency_worst[lane];
        $display("lane %0d latency %0d to %0d cycles over %0d lines", lane, latency_best[lane],
                 latency_worst[lane], latency_lines[lane]);
      end
      $display("FIGURE cycles_per_line %0d", (last_dm_start - first_dm_start) / (measured_lines - 1));
      $display("FIGURE latency_cycles %0d", worst);
      $display("FIGURE latency_spread_cycles %0d", worst - best);
    end
    for (int k = 1; k < MAX_RECORDS; k++) begin
      if (tag_choice[k] == 0) with_first++;
      if (tag_choice[k] == 1) with_next++;
    end
    if (with_first + with_next > 0)
      $display("commits near a line start: %0d applied with it, %0d with the next one", with_first, with_next);
    $display("%0d lines, %0d ring frames checked", dm_group, frames_checked);
    $display("BENCH PASS");
    $finish;
  endtask

  // The case ends itself at end_cycle, so only a hang of the simulator
  // kernel reaches this.
  initial begin
    #(1ns);
    #((end_cycle + 10000) * period_ns);
    $display("BENCH FAIL cycle %0d: watchdog expired", cycle);
    $finish;
  end

endmodule
