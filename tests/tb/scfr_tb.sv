`timescale 1ns/1ps

module scfr_tb;

  // LIMITS AND GOALS
  localparam int  WORDS_PER_BLOCK     = 124;
  localparam int  SYMBOLS_PER_WORD    = 8;
  localparam int  LATENCY_LIMIT       = 600;
  localparam int  THROUGHPUT_GOAL     = 7750;   // payload symbols per 1,000 cycles
  localparam int  THROUGHPUT_FIRST    = 6;      // block whose first word opens the window
  localparam int  THROUGHPUT_LAST     = 16;     // block whose first word closes it

  // SCHEDULE
  localparam int  FIRST_EDGE          = -20;
  localparam int  RESET_RELEASE_EDGE  = -3;
  localparam int  DRAIN_CYCLES        = 700;
  localparam int  WATCHDOG_MARGIN     = 3000;
  localparam real DRIVE_DELAY_NS      = 0.1;
  localparam real TX_PERIOD_NS        = 1.0;
  localparam real TX_PHASE_NS         = 0.3;

  // The synchronizer asserts and releases its output at a clock edge, two plain flops after
  // its cleared pair, and registers reset from a pipelined copy of it, so the checks of
  // outputs held in reset start a few edges after the pin falls.
  localparam int  RX_FIRST_WORD_DELAY = 5;      // words accepted from release edge r + 5
  localparam int  RX_RESET_GRACE      = 5;      // out_valid 0 after edge a + 4
  localparam int  CFG_RESET_GRACE     = 4;      // AXI ready and valid 0 after the third cfg edge
  localparam int  TX_RESET_GRACE      = 4;      // pt_out 0 after edge a + 3
  localparam int  TX_RELEASE_WINDOW   = 6;      // pt_out 0 until after edge r + 6
  localparam int  CFG_FIRST_HANDSHAKE = 6;      // cfg edges from r to the first handshake
  localparam int  CFG_CLEAR_FIRST     = 3;      // cfg registers cleared from cfg edge a + 3
  localparam int  INITIAL_GRACE       = 8;

  // With +power_up=pulse the pins are high from the start and every register runs from
  // the simulator's start values until one pulse asserts all three resets between two
  // edges (a = r), the shortest reset allowed. Nothing is judged before the reset acts.
  localparam real PULSE_WIDTH_NS      = 0.2;
  localparam int  PULSE_FIRST_EDGE    = RESET_RELEASE_EDGE - 1;   // two edges run on the start values
  localparam int  CFG_IDLE_LAST       = 5;      // AXI ready and valid 0 up to cfg edge r + 5

  // AXI
  localparam int  AXI_TIMEOUT_EDGES   = 128;
  localparam int  AXI_ACCEPT_EDGES    = 8;      // four cfg_clk cycles
  localparam int  AXI_SETTLED_EDGES   = 12;
  localparam int  PROBE_CLEAR_EDGES   = 48;
  localparam int  RESPONSE_STALL      = 2;
  localparam logic [11:0] ID_ADDRESS       = 12'h000;
  localparam logic [11:0] UNMAPPED_ADDRESS = 12'hFF0;
  localparam logic [23:0] ID_PREFIX        = 24'h5CF000;

  // REPORTING
  localparam int  ERROR_PRINT_LIMIT   = 12;
  localparam int  ERROR_STOP_LIMIT    = 200;
  localparam int  MISMATCH_SEARCH     = 600;

  // OUTPUT CONSTELLATION
  // A transmitted level x (-3, -1, +1, +3) leaves near 16 x, so the output is sliced at
  // -32, 0 and +32 onto the transmitted grid.
  localparam int  GRID_UNIT           = 16;
  localparam int  WEAK_MAJORITY_PERCENT = 50;
  localparam int  EDGE_SYMBOLS        = 24;     // a block's last decisions that the next block is aligned to
  localparam int  EDGE_AGREE          = 22;

  // OPCODES
  localparam logic [7:0] OP_WRITE     = 8'h01;
  localparam logic [7:0] OP_READ      = 8'h02;
  localparam logic [7:0] OP_READ_END  = 8'h03;
  localparam logic [7:0] OP_RX_RESET  = 8'h10;
  localparam logic [7:0] OP_CFG_RESET = 8'h11;
  localparam logic [7:0] OP_TX_RESET  = 8'h12;

  localparam int DOMAIN_RX  = 0;
  localparam int DOMAIN_CFG = 1;
  localparam int DOMAIN_TX  = 2;

  // DUT PORTS
  logic         rx_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [239:0] in_data = '0;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_phase_restart;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = 4'hF;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [319:0] pt_in = '0;
  logic [319:0] pt_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [55:0]  scan_in = '0;
  logic [55:0]  scan_out;

  scfr_top dut (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_phase_restart (out_phase_restart),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string test_name = "";
  real   rx_period_ns = 0.0;
  int    rx_edge = FIRST_EDGE - 1;      // number of the last rising rx_clk edge
  real   rx_edge_time = 0.0;            // and its time

  int    error_count = 0;
  string first_error = "";
  bit    finished = 1'b0;

  // VECTORS
  int            in_cycles = 0;
  int            op_count = 0;
  int            expect_count = 0;
  int            section_a_count = 0;
  int            section_lines[$];    // sections.hex
  logic [243:0]  in_lines[$];
  logic [127:0]  op_lines[$];
  logic [191:0]  expect_lines[$];     // [191:160] completing input edge, [159:128] first symbol's input edge, [127:0] out_data
  bit            restart_words[int];  // expect.hex indices that must follow the word before without a gap
  bit            phase_marks[int];    // expect.hex indices that leave with out_phase_restart
  logic [31:0]   sent_lines[$];       // transmitted points of each expected word, 4 bits a symbol
  logic [255:0]  file_lines[$];
  int            last_op_edge = 0;
  int            last_input_edge = -1;
  bit            first_symbol_limit = 1'b1;  // no input pauses: the limit also holds from the first symbol

  // PARTS OF A JOINED RUN
  // parts.hex gives the section that opens each part. Input pauses are then found part by part,
  // and the first-symbol limit is lifted only in a part that pauses.
  int            part_firsts[$];      // first section of each part
  int            part_starts[$];      // edge of each part's first word
  bit            part_limits[$];      // first-symbol limit held in the part

  // MID-RUN RX RESETS
  // Section k of expect.hex holds the words after the k-th rx reset op (section A before the first).
  int rx_reset_edges[$];               // edge a of each op
  int rx_release_edges[$];             // edge r, equal to a for a pulse between two edges
  int section_starts[$];               // expect.hex index of each section's first word
  int section_bases[$];                // added to a section's input edges when they count from its restart
  int section_words[$];                // words taken in each section
  int current_section = 0;             // section of the words that leave now
  int words_after_reset_edge = 0;      // words of the section that left after edge a of its reset

  // OUTPUT STREAM
  int mismatch_count = 0;
  int max_latency = -1;                // from the first symbol's input edge
  int max_latency_word = -1;
  int max_complete_latency = -1;       // from the edge at which the word's data are complete
  int max_complete_word = -1;
  int latency_violations = 0;
  int last_word_edge = 0;
  int last_word_index = -1;
  int restart_checks = 0;
  int stream_edges[$];                 // output edge of every word after the last rx reset
  bit stream_complete = 1'b0;

  // PHASE RESTARTS AND ROTATION AGAINST THE TRANSMITTED POINTS
  int marks_seen = 0;
  int mark_errors = 0;
  int turn_count[4];                   // matches of the block so far for each quarter turn
  int head_count[4];                   // the same over the block's first EDGE_SYMBOLS symbols
  int tail_count[4];                   // and over its last EDGE_SYMBOLS
  int previous_tail = 0;               // the judged block's last symbols that match at its turn
  bit block_marked = 1'b0;
  int reference_turn = -1;             // turn of the last judged block since the last mark
  int blocks_judged = 0;
  int turn_changes_marked = 0;
  int turn_changes_unmarked = 0;
  int turn_changes_unjudged = 0;
  int weakest_match = -1;
  int weakest_block = -1;
  string weakest_section = "";

  // POWER-UP PULSE
  bit power_up_pulse = 1'b0;
  bit pulse_done = 1'b0;
  int rx_pulse_edge = 0;               // a = r in rx edges
  int cfg_edges = 0;
  int cfg_pulse_fall = 0;              // a and r in cfg edges
  int cfg_pulse_rise = 0;
  int tx_pulse_fall = 0;               // a and r in tx edges
  int tx_pulse_rise = 0;

  // RESET PINS SEEN BY THE MONITORS
  int rx_low_edges = 0;
  int cfg_low_edges = 0;
  int tx_low_edges = 0;
  int tx_high_edges = 0;
  bit rx_initial = 1'b1;
  bit cfg_initial = 1'b1;
  bit tx_initial = 1'b1;

  // AXI STATE
  bit axi_busy = 1'b0;
  int write_handshake_edge = 0;
  int data_handshake_edge = 0;
  int read_handshake_edge = 0;
  bit ops_done = 1'b0;
  int resets_pending = 0;
  int probes_pending = 0;
  int cfg_release_edge = RESET_RELEASE_EDGE;
  int cfg_assert_edge = RESET_RELEASE_EDGE;
  int cfg_reset_fall = 0;              // a and r of the last cfg reset op, in cfg edges
  int cfg_reset_rise = 0;
  bit cfg_reset_seen = 1'b0;

  // PASS-THROUGH STATE
  logic [319:0] pt_history1 = '0;
  logic [319:0] pt_history2 = '0;
  int           tx_edges = 0;
  int           pt_checked = 0;

  // SECTIONS
  function automatic int rx_resets();
    return rx_reset_edges.size();
  endfunction

  function automatic string section_name(int number);
    if (rx_resets() == 0) begin
      return "-";
    end
    if (number >= 26) begin
      return $sformatf("%c%c", 8'("A") + 8'(number / 26 - 1), 8'("A") + 8'(number % 26));
    end
    return $sformatf("%c", 8'("A") + 8'(number));
  endfunction

  function automatic int part_of(int section);
    int part;
    part = 0;
    for (int p = 1; p < part_firsts.size(); p++) begin
      if (section >= part_firsts[p]) begin
        part = p;
      end
    end
    return part;
  endfunction

  function automatic bit first_symbol_held(int section);
    if (part_firsts.size() == 0) begin
      return first_symbol_limit;
    end
    return part_limits[part_of(section)];
  endfunction

  function automatic string part_sections(int part);
    int last;
    last = (part + 1 < part_firsts.size()) ? part_firsts[part + 1] - 1 : rx_resets();
    return $sformatf("sections %s to %s", section_name(part_firsts[part]), section_name(last));
  endfunction

  function automatic int section_end(int number);
    return (number + 1 < section_starts.size()) ? section_starts[number + 1] : expect_count;
  endfunction

  function automatic int words_after_last();
    return (section_words.size() > rx_resets()) ? section_words[rx_resets()] : 0;
  endfunction

  function automatic int words_before_last();
    int count;
    count = 0;
    for (int k = 0; k < rx_resets() && k < section_words.size(); k++) begin
      count += section_words[k];
    end
    return count;
  endfunction

  // ERRORS AND VERDICT
  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("SUMMARY test %s: %0d words after the last rx reset, %0d before it, %0d mismatches, max latency %0d cycles (word %0d) from the first symbol, %0d (word %0d) from completion, %0d block starts checked for a gap, %0d pass-through words checked",
             test_name, words_after_last(), words_before_last(), mismatch_count, max_latency, max_latency_word,
             max_complete_latency, max_complete_word, restart_checks, pt_checked);
    $display("SUMMARY rotation: %0d blocks judged against the transmitted points, %0d phase restarts seen (%0d wrong), %0d turn changes at a mark, %0d without one, %0d not judged, weakest majority %0d per %0d symbols (block %0d of section %s)",
             blocks_judged, marks_seen, mark_errors, turn_changes_marked, turn_changes_unmarked, turn_changes_unjudged,
             weakest_match, WORDS_PER_BLOCK * SYMBOLS_PER_WORD, weakest_block, weakest_section);
    if (rx_edge > 0) begin
      $display("FIGURE cycles %0d", rx_edge);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s, first: %s", error_count, test_name, first_error);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR at rx edge %0d: %s", rx_edge, message);
    end
    if (error_count >= ERROR_STOP_LIMIT) begin
      $display("ERROR limit of %0d reached, stopping", ERROR_STOP_LIMIT);
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE at rx edge %0d: %s", rx_edge, message);
  endfunction

  // RANDOM FILL
  function automatic logic [319:0] random_bits();
    logic [319:0] value;
    for (int i = 0; i < 10; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // VECTOR FILES
  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9") begin
      return int'(character) - int'("0");
    end
    if (character >= "a" && character <= "f") begin
      return int'(character) - int'("a") + 10;
    end
    if (character >= "A" && character <= "F") begin
      return int'(character) - int'("A") + 10;
    end
    return -1;
  endfunction

  // Comment lines (// to the end of a line) and blank lines are skipped, so the
  // generator may put its first-line comment into every file.
  task automatic load_hex(input string path, input int digits, output bit ok);
    int    descriptor;
    string line;
    int    line_number;
    file_lines.delete();
    ok = 1'b1;
    line_number = 0;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("vector file %s cannot be opened", path));
      ok = 1'b0;
      return;
    end
    while ($fgets(line, descriptor) > 0) begin
      logic [255:0] value;
      int           count;
      bit           bad;
      value = '0;
      count = 0;
      bad = 1'b0;
      line_number++;
      for (int i = 0; i < line.len(); i++) begin
        byte character;
        character = line[i];
        if (character == "/" && i + 1 < line.len() && line[i+1] == "/") begin
          break;
        end
        if (character == " " || character == "\t" || character == "\n" || character == "\r" || character == "_") begin
          continue;
        end
        if (hex_digit(character) < 0) begin
          bad = 1'b1;
          break;
        end
        value = (value << 4) | 256'(hex_digit(character));
        count++;
      end
      if (bad || (count != 0 && count != digits)) begin
        fail($sformatf("vector file %s line %0d is not %0d hex digits", path, line_number, digits));
        ok = 1'b0;
      end else if (count != 0) begin
        file_lines.push_back(value);
      end
    end
    $fclose(descriptor);
  endtask

  task automatic load_vectors(output bit ok);
    string folder;
    string sent_path;
    bit    file_ok;
    int    rx_reset_ops;
    int    descriptor;
    folder = {"tests/cases/", test_name, "/"};
    ok = 1'b1;

    load_hex({folder, "counts.hex"}, 32, file_ok);
    if (!file_ok || file_lines.size() != 1) begin
      fail($sformatf("%scounts.hex must hold one line of 32 hex digits", folder));
      ok = 1'b0;
      return;
    end
    in_cycles       = int'(file_lines[0][127:96]);
    op_count        = int'(file_lines[0][95:64]);
    expect_count    = int'(file_lines[0][63:32]);
    section_a_count = int'(file_lines[0][31:0]);

    load_hex({folder, "in.hex"}, 61, file_ok);
    ok &= file_ok;
    foreach (file_lines[i]) begin
      in_lines.push_back(file_lines[i][243:0]);
    end
    load_hex({folder, "ops.hex"}, 32, file_ok);
    ok &= file_ok;
    foreach (file_lines[i]) begin
      op_lines.push_back(file_lines[i][127:0]);
    end
    load_hex({folder, "expect.hex"}, 48, file_ok);
    ok &= file_ok;
    foreach (file_lines[i]) begin
      expect_lines.push_back(file_lines[i][191:0]);
    end

    if (in_lines.size() != in_cycles) begin
      fail($sformatf("in.hex holds %0d lines, counts.hex says %0d", in_lines.size(), in_cycles));
      ok = 1'b0;
    end
    if (op_lines.size() != op_count) begin
      fail($sformatf("ops.hex holds %0d lines, counts.hex says %0d", op_lines.size(), op_count));
      ok = 1'b0;
    end

    // Runs with more than one rx reset list the sections in sections.hex
    rx_reset_ops = 0;
    foreach (op_lines[i]) begin
      rx_reset_ops += int'(op_code(i) == OP_RX_RESET);
    end
    if (rx_reset_ops > 1) begin
      load_hex({folder, "sections.hex"}, 8, file_ok);
      ok &= file_ok;
      foreach (file_lines[i]) begin
        section_lines.push_back(int'(file_lines[i][31:0]));
      end
    end
    // A run joined from several runs lists its parts in parts.hex
    descriptor = $fopen({folder, "parts.hex"}, "r");
    if (descriptor != 0) begin
      $fclose(descriptor);
      load_hex({folder, "parts.hex"}, 8, file_ok);
      ok &= file_ok;
      foreach (file_lines[i]) begin
        part_firsts.push_back(int'(file_lines[i][31:0]));
      end
      if (file_ok && part_firsts.size() == 0) begin
        fail($sformatf("%sparts.hex names no part", folder));
        ok = 1'b0;
      end
    end
    load_hex({folder, "restarts.hex"}, 8, file_ok);
    ok &= file_ok;
    foreach (file_lines[i]) begin
      int index;
      index = int'(file_lines[i][31:0]);
      if (index < 1 || index >= expect_lines.size()) begin
        fail($sformatf("restarts.hex names word %0d, outside expect.hex", index));
        ok = 1'b0;
      end
      restart_words[index] = 1'b1;
    end

    if (expect_lines.size() != expect_count) begin
      fail($sformatf("expect.hex holds %0d lines, counts.hex says %0d", expect_lines.size(), expect_count));
      ok = 1'b0;
    end

    load_hex({folder, "phase_restarts.hex"}, 8, file_ok);
    ok &= file_ok;
    foreach (file_lines[i]) begin
      int index;
      index = int'(file_lines[i][31:0]);
      if (index < 0 || index >= expect_lines.size()) begin
        fail($sformatf("phase_restarts.hex names word %0d, outside expect.hex", index));
        ok = 1'b0;
      end
      phase_marks[index] = 1'b1;
    end
    // The rotation check's self-test takes a planted file instead
    if (!$value$plusargs("sent_file=%s", sent_path)) begin
      sent_path = {folder, "sent.hex"};
    end
    load_hex(sent_path, 8, file_ok);
    ok &= file_ok;
    foreach (file_lines[i]) begin
      sent_lines.push_back(file_lines[i][31:0]);
    end
    if (sent_lines.size() != expect_lines.size()) begin
      fail($sformatf("sent.hex holds %0d lines, expect.hex %0d", sent_lines.size(), expect_lines.size()));
      ok = 1'b0;
    end
    $display("NOTE vectors %s: %0d input cycles, %0d ops, %0d expected words (%0d before an rx reset)",
             folder, in_cycles, op_count, expect_count, section_a_count);
  endtask

  // VECTOR CHECKS
  function automatic int op_edge(int index);
    return int'($signed(op_lines[index][127:96]));
  endfunction

  function automatic logic [7:0] op_code(int index);
    return op_lines[index][95:88];
  endfunction

  function automatic int op_param(int index);
    return int'(op_lines[index][87:64]);
  endfunction

  // An rx pulse between two edges may place its pin's fall after edge a and give its width,
  // in ps (data [15:0] and [31:16]); 0 keeps the default
  function automatic real pulse_fall_ns(int index);
    int picoseconds;
    picoseconds = int'(op_lines[index][15:0]);
    return (picoseconds == 0) ? DRIVE_DELAY_NS : real'(picoseconds) / 1000.0;
  endfunction

  function automatic real pulse_width_ns(int index);
    int picoseconds;
    picoseconds = int'(op_lines[index][31:16]);
    return (picoseconds == 0) ? PULSE_WIDTH_NS : real'(picoseconds) / 1000.0;
  endfunction

  function automatic bit is_axi_op(int index);
    return op_code(index) == OP_WRITE || op_code(index) == OP_READ || op_code(index) == OP_READ_END;
  endfunction

  function automatic bit input_valid_at(int edge_number);
    if (edge_number < 0 || edge_number >= in_cycles) begin
      return 1'b0;
    end
    return in_lines[edge_number][240];
  endfunction

  function automatic int first_cfg_edge_after(int release_edge);
    return (release_edge % 2 == 0) ? release_edge + 2 : release_edge + 1;
  endfunction

  // An AXI op at the first cfg_clk edge after a cfg reset op's edge a is shown at cfg edge
  // a + 1 and held through the reset
  function automatic bit held_through_cfg_reset(int edge_number);
    for (int i = 0; i < op_count; i++) begin
      if (op_code(i) == OP_CFG_RESET && first_cfg_edge_after(op_edge(i)) == edge_number) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_vectors();
    int previous_edge;
    int gap;
    int longest_gap;
    int longest_gap_edge;
    int first_valid;
    int part;
    int part_gap;
    int part_first_valid;
    int part_longest[$];
    int part_longest_edges[$];

    previous_edge = -1000000;
    for (int i = 0; i < op_count; i++) begin
      int edge_number;
      edge_number = op_edge(i);
      if (edge_number < previous_edge) begin
        fail($sformatf("vectors: op %0d at edge %0d is out of edge order", i, edge_number));
      end
      previous_edge = edge_number;
      if (edge_number > last_op_edge) begin
        last_op_edge = edge_number;
      end
      if (op_lines[i][63:44] != '0) begin
        fail($sformatf("vectors: op %0d address %h is wider than 12 bits", i, op_lines[i][63:32]));
      end
      case (op_code(i))
        OP_WRITE, OP_READ, OP_READ_END: begin
          if (edge_number % 2 != 0 || edge_number < 0) begin
            fail($sformatf("vectors: AXI op %0d at edge %0d is not on a cfg_clk edge", i, edge_number));
          end
          // Only a read and the write after it share an edge, and they are shown together
          if (i > 0 && is_axi_op(i - 1) && op_edge(i - 1) == edge_number
              && !(op_code(i - 1) == OP_READ && op_code(i) == OP_WRITE && (i < 2 || op_edge(i - 2) != edge_number))) begin
            fail($sformatf("vectors: AXI op %0d at edge %0d shares its edge with op %0d, and only a read and the write after it may",
                           i, edge_number, i - 1));
          end
        end
        OP_RX_RESET, OP_CFG_RESET, OP_TX_RESET: begin
          // An rx reset of length 0 is a pulse between edges a and a + 1
          if (op_param(i) < 1 && op_code(i) != OP_RX_RESET) begin
            fail($sformatf("vectors: reset op %0d has no length", i));
          end
          if (edge_number < 0) begin
            fail($sformatf("vectors: reset op %0d at edge %0d precedes traffic", i, edge_number));
          end
          if (op_lines[i][31:0] != '0 && (op_code(i) != OP_RX_RESET || op_param(i) != 0)) begin
            fail($sformatf("vectors: reset op %0d places its pin, which only an rx pulse between two edges may", i));
          end else if (op_lines[i][31:0] != '0 && pulse_fall_ns(i) + pulse_width_ns(i) >= rx_period_ns) begin
            fail($sformatf("vectors: the pulse of reset op %0d ends %0.3f ns after edge %0d, not before the next edge",
                           i, pulse_fall_ns(i) + pulse_width_ns(i), edge_number));
          end
        end
        default: begin
          fail($sformatf("vectors: op %0d has unknown opcode %h", i, op_code(i)));
        end
      endcase
      if (op_code(i) == OP_RX_RESET) begin
        if (rx_resets() > 0 && edge_number < rx_release_edges[rx_resets() - 1] + RX_FIRST_WORD_DELAY) begin
          fail($sformatf("vectors: rx reset op %0d at edge %0d starts before the words after the one before", i, edge_number));
        end
        rx_reset_edges.push_back(edge_number);
        rx_release_edges.push_back(edge_number + op_param(i));
      end
    end
    if (rx_resets() == 0 && section_a_count != 0) begin
      fail($sformatf("vectors: counts.hex gives %0d words before an rx reset, but no rx reset op", section_a_count));
    end

    section_starts.push_back(0);
    if (rx_resets() > 1) begin
      if (section_lines.size() != rx_resets()) begin
        fail($sformatf("vectors: sections.hex must hold one line for each of the %0d rx reset ops", rx_resets()));
      end else if (section_lines[0] != section_a_count) begin
        fail($sformatf("vectors: sections.hex starts at word %0d, counts.hex gives %0d words in section A",
                       section_lines[0], section_a_count));
      end
      foreach (section_lines[i]) begin
        section_starts.push_back(section_lines[i]);
      end
    end else if (rx_resets() == 1) begin
      section_starts.push_back(section_a_count);
    end
    for (int k = 0; k < section_starts.size(); k++) begin
      if (section_starts[k] > section_end(k)) begin
        fail($sformatf("vectors: section %s starts at word %0d, after the next one or the end of expect.hex",
                       section_name(k), section_starts[k]));
      end
    end

    // Input edges after a reset are absolute, so they cannot precede its restart; a file that
    // counts them from the restart instead is taken as such.
    for (int k = 0; k < section_starts.size(); k++) begin
      int restart_edge;
      section_words.push_back(0);
      section_bases.push_back(0);
      if (k == 0 || section_starts[k] >= expect_count) begin
        continue;
      end
      restart_edge = rx_release_edges[k - 1] + RX_FIRST_WORD_DELAY;
      if (int'(expect_lines[section_starts[k]][159:128]) < restart_edge) begin
        section_bases[k] = restart_edge;
        $display("NOTE vectors: section %s input edges count from the restart edge %0d", section_name(k), restart_edge);
      end
    end
    stream_complete = rx_resets() == 0 && expect_count == 0;

    // An access and an input word in the first cycle after each reset ends
    for (int i = 0; i < op_count; i++) begin
      int release_edge;
      int word_edge;
      int access_edge;
      bit covered;
      if (is_axi_op(i)) begin
        continue;
      end
      release_edge = op_edge(i) + op_param(i);
      word_edge = (op_code(i) == OP_RX_RESET) ? release_edge + RX_FIRST_WORD_DELAY : release_edge + 1;
      if (!input_valid_at(word_edge)) begin
        fail($sformatf("vectors: no input word at edge %0d, the first cycle after the reset of op %0d ends", word_edge, i));
      end
      access_edge = first_cfg_edge_after(release_edge);
      covered = 1'b0;
      for (int j = 0; j < op_count; j++) begin
        if (is_axi_op(j) && (op_edge(j) == access_edge
                             || (op_code(i) == OP_CFG_RESET && op_edge(j) == first_cfg_edge_after(op_edge(i))))) begin
          covered = 1'b1;
        end
      end
      for (int j = 0; j < op_count; j++) begin
        if (!is_axi_op(j)) begin
          continue;
        end
        if (!covered && op_edge(j) > access_edge && op_edge(j) <= access_edge + PROBE_CLEAR_EDGES && op_code(j) != OP_READ_END) begin
          fail($sformatf("vectors: AXI op %0d at edge %0d leaves no room for the access at edge %0d after the reset of op %0d",
                         j, op_edge(j), access_edge, i));
        end
        if (op_code(i) == OP_CFG_RESET && op_edge(j) >= op_edge(i) && op_edge(j) < access_edge
            && op_edge(j) != first_cfg_edge_after(op_edge(i))) begin
          fail($sformatf("vectors: AXI op %0d at edge %0d starts inside the cfg reset of op %0d", j, op_edge(j), i));
        end
      end
      if (covered) begin
        $display("NOTE vectors: the AXI access at edge %0d after the reset of op %0d is an op of the run or held through the reset",
                 access_edge, i);
      end
    end

    // Input word in the first cycle after the power-up pulse
    if (power_up_pulse && !input_valid_at(RESET_RELEASE_EDGE + RX_FIRST_WORD_DELAY)) begin
      fail($sformatf("vectors: no input word at edge %0d, the first cycle after the power-up pulse",
                     RESET_RELEASE_EDGE + RX_FIRST_WORD_DELAY));
    end

    // Parts of a joined run, each from the first word after the rx reset that opens it
    for (int p = 0; p < part_firsts.size(); p++) begin
      if (p == 0 ? part_firsts[p] != 0 : (part_firsts[p] <= part_firsts[p - 1] || part_firsts[p] > rx_resets())) begin
        fail($sformatf("vectors: parts.hex line %0d names section %0d, which does not follow the part before or is not a section of the run",
                       p + 1, part_firsts[p]));
        part_starts.push_back(0);
      end else begin
        part_starts.push_back((p == 0) ? 0 : rx_release_edges[part_firsts[p] - 1] + RX_FIRST_WORD_DELAY);
      end
      part_limits.push_back(1'b1);
      part_longest.push_back(0);
      part_longest_edges.push_back(0);
    end
    foreach (part_firsts[p]) begin
      $display("NOTE vectors: part %0d holds %s and starts at edge %0d", p, part_sections(p), part_starts[p]);
    end

    // Pauses in the input stream stretch the latency of the word that spans them
    longest_gap = 0;
    longest_gap_edge = 0;
    gap = 0;
    first_valid = -1;
    part = 0;
    part_gap = 0;
    part_first_valid = -1;
    for (int c = 0; c < in_cycles; c++) begin
      bit in_rx_reset;
      in_rx_reset = 1'b0;
      if (part + 1 < part_starts.size() && c == part_starts[part + 1]) begin
        part++;
        part_gap = 0;
        part_first_valid = -1;
      end
      for (int k = 0; k < rx_resets(); k++) begin
        if (c >= rx_reset_edges[k] && c < rx_release_edges[k] + RX_FIRST_WORD_DELAY) begin
          in_rx_reset = 1'b1;
        end
      end
      if (in_lines[c][243:241] != '0) begin
        fail($sformatf("vectors: in.hex line %0d has bits above the valid bit", c));
      end
      if (in_lines[c][240]) begin
        if (first_valid >= 0 && gap > longest_gap) begin
          longest_gap = gap;
          longest_gap_edge = c - gap;
        end
        if (first_valid < 0) begin
          first_valid = c;
        end
        gap = 0;
        last_input_edge = c;
        if (part_firsts.size() > 0) begin
          if (part_first_valid >= 0 && part_gap > part_longest[part]) begin
            part_longest[part] = part_gap;
            part_longest_edges[part] = c - part_gap;
          end
          if (part_first_valid < 0) begin
            part_first_valid = c;
          end
          part_gap = 0;
        end
      end else if (first_valid >= 0 && !in_rx_reset) begin
        gap++;
      end
      if (!in_lines[c][240] && part_first_valid >= 0 && !in_rx_reset) begin
        part_gap++;
      end
    end
    if (part_firsts.size() > 0) begin
      foreach (part_firsts[p]) begin
        if (part_longest[p] > 1 && test_name != "workload" && test_name != "overflow") begin
          part_limits[p] = 1'b0;
          $display("NOTE vectors: part %0d (%s): input pause of %0d cycles from edge %0d, so the %0d-cycle limit is applied from each word's completing input edge only in that part",
                   p, part_sections(p), part_longest[p], part_longest_edges[p], LATENCY_LIMIT);
        end
      end
    end else if (longest_gap > 1 && test_name != "workload" && test_name != "overflow") begin
      first_symbol_limit = 1'b0;
      $display("NOTE vectors: input pause of %0d cycles from edge %0d, so the %0d-cycle limit is applied from each word's completing input edge only",
               longest_gap, longest_gap_edge, LATENCY_LIMIT);
    end
  endfunction

  // OUTPUT WORD REPORTS
  function automatic string symbols_text(logic [127:0] word);
    string text;
    text = "";
    for (int k = 0; k < 8; k++) begin
      text = {text, $sformatf(" (%0d,%0d)", $signed(word[16*k +: 8]), $signed(word[16*k+8 +: 8]))};
    end
    return text;
  endfunction

  function automatic logic [127:0] rotate_word(logic [127:0] word, int quarter_turns);
    logic [127:0] result;
    result = word;
    for (int r = 0; r < quarter_turns; r++) begin
      for (int k = 0; k < 8; k++) begin
        logic [7:0] real_part;
        logic [7:0] imaginary_part;
        real_part = result[16*k +: 8];
        imaginary_part = result[16*k+8 +: 8];
        result[16*k +: 8] = -imaginary_part;
        result[16*k+8 +: 8] = real_part;
      end
    end
    return result;
  endfunction

  function automatic void report_mismatch(int index, int section_base, int section_size, logic [127:0] got, string section);
    logic [127:0] expected;
    string        hint;
    int           local_index;
    expected = expect_lines[index][127:0];
    local_index = index - section_base;
    hint = "";
    for (int d = 1; d < 4; d++) begin
      if (rotate_word(expected, d) === got) begin
        hint = $sformatf(", got is the expected word turned by %0d degrees", 90 * d);
      end
    end
    for (int j = section_base; j < section_base + section_size && error_count < ERROR_PRINT_LIMIT; j++) begin
      if (hint == "" && j != index && j >= index - MISMATCH_SEARCH && j <= index + MISMATCH_SEARCH
          && expect_lines[j][127:0] === got) begin
        hint = $sformatf(", got equals expected word %0d of section %s (offset %0d)", j - section_base, section, j - index);
      end
    end
    fail($sformatf("output mismatch at word %0d of section %s (block %0d, word %0d in block), out edge %0d: expected %h got %h%s",
                   local_index, section, local_index / WORDS_PER_BLOCK, local_index % WORDS_PER_BLOCK, rx_edge,
                   expected, got, hint));
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("  expected symbols (I,Q):%s", symbols_text(expected));
      $display("  got symbols (I,Q):     %s", symbols_text(got));
    end
  endfunction

  // ROTATION AGAINST THE TRANSMITTED POINTS
  // Each output symbol is sliced onto the 16-QAM grid on its own, and each block's quarter
  // turn is the one that maps most of its sliced symbols onto the transmitted points. The
  // turn must stay the same from one out_phase_restart mark to the next. Neither the
  // model's nor the collector's alignment rule takes part.
  function automatic int slice_level(logic [7:0] component);
    int value;
    value = int'($signed(component));
    if (value < -2 * GRID_UNIT) begin
      return -3;
    end
    if (value < 0) begin
      return -1;
    end
    if (value < 2 * GRID_UNIT) begin
      return 1;
    end
    return 3;
  endfunction

  function automatic int sent_level(logic [1:0] code);
    return 2 * int'(code) - 3;
  endfunction

  function automatic void count_turns(logic [127:0] word, logic [31:0] sent, int word_in_block);
    for (int k = 0; k < SYMBOLS_PER_WORD; k++) begin
      int position;
      int real_part;
      int imaginary_part;
      int sent_real;
      int sent_imaginary;
      real_part = slice_level(word[16*k +: 8]);
      imaginary_part = slice_level(word[16*k+8 +: 8]);
      sent_real = sent_level(sent[4*k +: 2]);
      sent_imaginary = sent_level(sent[4*k+2 +: 2]);
      position = SYMBOLS_PER_WORD * word_in_block + k;
      for (int d = 0; d < 4; d++) begin
        if (real_part == sent_real && imaginary_part == sent_imaginary) begin
          turn_count[d]++;
          if (position < EDGE_SYMBOLS) begin
            head_count[d]++;
          end
          if (position >= WORDS_PER_BLOCK * SYMBOLS_PER_WORD - EDGE_SYMBOLS) begin
            tail_count[d]++;
          end
        end
        begin
          int turned;
          turned = -imaginary_part;      // rot(1, (I, Q)) = (-Q, I)
          imaginary_part = real_part;
          real_part = turned;
        end
      end
    end
  endfunction

  function automatic void judge_block(int block, string section, int symbols);
    int best;
    best = 0;
    for (int d = 1; d < 4; d++) begin
      if (turn_count[d] > turn_count[best]) begin
        best = d;
      end
    end
    blocks_judged++;
    if (weakest_match < 0 || turn_count[best] * WORDS_PER_BLOCK * SYMBOLS_PER_WORD < weakest_match * symbols) begin
      weakest_match = turn_count[best] * WORDS_PER_BLOCK * SYMBOLS_PER_WORD / symbols;
      weakest_block = block;
      weakest_section = section;
    end
    if (turn_count[best] * 100 < symbols * WEAK_MAJORITY_PERCENT) begin
      note($sformatf("block %0d of section %s matches the transmitted points at %0d degrees in only %0d of %0d symbols (%0d, %0d, %0d, %0d for 0 to 270)",
                     block, section, 90 * best, turn_count[best], symbols,
                     turn_count[0], turn_count[1], turn_count[2], turn_count[3]));
    end
    if (block_marked || reference_turn < 0) begin
      if (reference_turn >= 0 && best != reference_turn) begin
        turn_changes_marked++;
        note($sformatf("block %0d of section %s, marked by out_phase_restart, turns from %0d to %0d degrees against the transmitted points (%0d of %0d symbols match)",
                       block, section, 90 * reference_turn, 90 * best, turn_count[best], symbols));
      end
    end else if (best != reference_turn && previous_tail >= EDGE_AGREE && head_count[best] >= EDGE_AGREE) begin
      turn_changes_unmarked++;
      fail($sformatf("block %0d of section %s comes out turned by %0d degrees against the transmitted points (%0d of %0d symbols match, %0d of its first %0d), the block before by %0d (%0d of its last %0d match), and out_phase_restart did not mark it",
                     block, section, 90 * best, turn_count[best], symbols, head_count[best], EDGE_SYMBOLS,
                     90 * reference_turn, previous_tail, EDGE_SYMBOLS));
    end else if (best != reference_turn) begin
      // The alignment holds only where both blocks decide right at their common symbols
      turn_changes_unjudged++;
      note($sformatf("block %0d of section %s turns from %0d to %0d degrees without a mark, not judged: %0d of the last %0d symbols before it and %0d of its first %0d match the transmitted points, below %0d",
                     block, section, 90 * reference_turn, 90 * best, previous_tail, EDGE_SYMBOLS,
                     head_count[best], EDGE_SYMBOLS, EDGE_AGREE));
    end
    reference_turn = best;
    previous_tail = tail_count[best];
  endfunction

  function automatic void check_phase(int index, int section_base, int section_size, string section, logic [127:0] got);
    int local_index;
    int block;
    bit expected_mark;
    local_index = index - section_base;
    block = local_index / WORDS_PER_BLOCK;
    expected_mark = phase_marks.exists(index);

    if (out_phase_restart === 1'b1) begin
      marks_seen++;
    end
    if (out_phase_restart !== expected_mark) begin
      mark_errors++;
      fail($sformatf("out_phase_restart is %b on word %0d of section %s (block %0d, word %0d in block), expected %b",
                     out_phase_restart, local_index, section, block, local_index % WORDS_PER_BLOCK, expected_mark));
    end

    if (local_index % WORDS_PER_BLOCK == 0) begin
      turn_count = '{0, 0, 0, 0};
      head_count = '{0, 0, 0, 0};
      tail_count = '{0, 0, 0, 0};
      block_marked = out_phase_restart === 1'b1;
    end
    count_turns(got, sent_lines[index], local_index % WORDS_PER_BLOCK);
    if (local_index % WORDS_PER_BLOCK == WORDS_PER_BLOCK - 1 || local_index == section_size - 1) begin
      judge_block(block, section, SYMBOLS_PER_WORD * (local_index % WORDS_PER_BLOCK + 1));
    end
  endfunction

  // OUTPUT MONITOR
  task automatic take_word();
    int          index;
    int          section_base;
    int          section_size;
    int          input_edge;
    int          complete_edge;
    int          latency;
    int          complete_latency;
    string       section;
    logic [127:0] got;
    got = out_data;

    section_base = section_starts[current_section];
    section_size = section_end(current_section) - section_base;
    section = section_name(current_section);
    if (section_words[current_section] >= section_size) begin
      if (current_section < rx_resets()) begin
        fail($sformatf("extra output word %h before the rx reset at edge %0d takes effect: section %s holds %0d words",
                       got, rx_reset_edges[current_section], section, section_size));
      end else begin
        fail($sformatf("extra output word %h after the last expected word (%0d words expected)", got, section_size));
      end
      section_words[current_section]++;
      return;
    end
    index = section_base + section_words[current_section];
    section_words[current_section]++;
    if (current_section < rx_resets() && rx_edge > rx_reset_edges[current_section]) begin
      words_after_reset_edge++;
    end
    input_edge = int'(expect_lines[index][159:128]) + section_bases[current_section];
    complete_edge = int'(expect_lines[index][191:160]) + section_bases[current_section];
    if (current_section == rx_resets()) begin
      stream_edges.push_back(rx_edge);
      if (section_words[current_section] == section_size) begin
        stream_complete = 1'b1;
      end
    end

    // A block start named in restarts.hex must leave in the cycle after the previous
    // block's last word, because its own first word was written well before that one.
    if (restart_words.exists(index) && last_word_index == index - 1) begin
      restart_checks++;
      if (rx_edge != last_word_edge + 1) begin
        fail($sformatf("word %0d of section %s starts a block at edge %0d, %0d cycles after the previous block's last word, expected the next cycle",
                       index - section_base, section, rx_edge, rx_edge - last_word_edge));
      end
    end
    last_word_edge = rx_edge;
    last_word_index = index;

    if (got !== expect_lines[index][127:0]) begin
      mismatch_count++;
      report_mismatch(index, section_base, section_size, got, section);
    end
    check_phase(index, section_base, section_size, section, got);

    // Latency rule: a word fails when it leaves more than LATENCY_LIMIT cycles after its
    // data are complete (the later of its first symbol's and its completing word's input
    // edges), and in runs without input pauses also when it leaves more than
    // LATENCY_LIMIT cycles after its first symbol's input edge.
    if (complete_edge < input_edge) begin
      complete_edge = input_edge;
    end
    latency = rx_edge - input_edge;
    complete_latency = rx_edge - complete_edge;
    if (latency > max_latency) begin
      max_latency = latency;
      max_latency_word = index;
    end
    if (complete_latency > max_complete_latency) begin
      max_complete_latency = complete_latency;
      max_complete_word = index;
    end
    if (complete_latency < 0) begin
      fail($sformatf("word %0d of section %s left at edge %0d, before its completing input edge %0d",
                     index - section_base, section, rx_edge, complete_edge));
    end
    if (complete_latency > LATENCY_LIMIT || (first_symbol_held(current_section) && latency > LATENCY_LIMIT)) begin
      latency_violations++;
      if (latency_violations == 1) begin
        fail($sformatf("latency %0d cycles from the first symbol and %0d from completion exceeds %0d at word %0d of section %s (input edges %0d and %0d, out edge %0d)",
                       latency, complete_latency, LATENCY_LIMIT, index - section_base, section,
                       input_edge, complete_edge, rx_edge));
      end
    end
  endtask

  function automatic bit rx_judged();
    if (power_up_pulse) begin
      return pulse_done && rx_edge >= rx_pulse_edge + RX_RESET_GRACE;
    end
    return rx_edge >= FIRST_EDGE + INITIAL_GRACE;
  endfunction

  // SECTIONS AT A RECEIVE RESET
  // Words of the stream before a reset may leave up to edge a + 4, whatever its length, so
  // the reset's section opens at a + 5. From there to edge r + 5, where the new stream's
  // word 0 is accepted, out_valid must stay 0.
  function automatic void open_section();
    int a;
    int given;
    a = rx_reset_edges[current_section];
    given = section_words[current_section];
    if (given > 0) begin
      note($sformatf("rx reset at edge %0d, r = a + %0d: section %s gave %0d of its %0d words, %0d of them at edges a + 1 to a + 4, the last (block %0d, word %0d in block) at edge %0d",
                     a, rx_release_edges[current_section] - a, section_name(current_section), given,
                     section_end(current_section) - section_starts[current_section], words_after_reset_edge,
                     (given - 1) / WORDS_PER_BLOCK, (given - 1) % WORDS_PER_BLOCK, last_word_edge));
    end else begin
      note($sformatf("rx reset at edge %0d, r = a + %0d: section %s gave no word",
                     a, rx_release_edges[current_section] - a, section_name(current_section)));
    end
    current_section++;
    words_after_reset_edge = 0;
    reference_turn = -1;
    if (current_section == rx_resets() && section_end(current_section) == section_starts[current_section]) begin
      stream_complete = 1'b1;
    end
  endfunction

  function automatic bit rx_quiet();
    return current_section > 0 && rx_edge <= rx_release_edges[current_section - 1] + RX_FIRST_WORD_DELAY;
  endfunction

  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_low_edges++;
    end else begin
      rx_low_edges = 0;
      rx_initial = 1'b0;
    end

    while (!finished && current_section < rx_resets() && rx_edge >= rx_reset_edges[current_section] + RX_RESET_GRACE) begin
      open_section();
    end

    if (rx_judged() && !finished) begin
      if ($isunknown(out_valid)) begin
        fail("out_valid is unknown");
      end
      if (power_up_pulse && rx_edge <= rx_pulse_edge + RX_FIRST_WORD_DELAY && out_valid !== 1'b0) begin
        fail($sformatf("out_valid is %b at edge %0d, after the power-up pulse took effect and before any input word was accepted",
                       out_valid, rx_edge));
      end
      if (out_valid !== 1'b1 && out_phase_restart !== 1'b0) begin
        fail($sformatf("out_phase_restart is %b while out_valid is %b", out_phase_restart, out_valid));
      end
      if (rx_initial) begin
        if (!rx_rst_n && rx_low_edges >= INITIAL_GRACE && out_valid !== 1'b0) begin
          fail($sformatf("out_valid is high %0d cycles into an rx reset", rx_low_edges));
        end else if (out_valid === 1'b1) begin
          fail("out_valid is high before the first rx reset has ended");
        end
        if (!rx_rst_n && $isunknown(out_data)) begin
          fail("out_data is unknown during rx reset");
        end
      end else if (rx_quiet()) begin
        if (out_valid !== 1'b0) begin
          fail($sformatf("out_valid is %b at edge %0d, after edge a + 4 of the rx reset at edge %0d and before the first word after it is accepted at edge %0d",
                         out_valid, rx_edge, rx_reset_edges[current_section - 1],
                         rx_release_edges[current_section - 1] + RX_FIRST_WORD_DELAY));
        end
        if (!rx_rst_n && $isunknown(out_data)) begin
          fail("out_data is unknown during rx reset");
        end
      end else if (out_valid === 1'b1) begin
        take_word();
      end
    end
  end

  // AXI READY DURING CFG RESET
  always @(posedge cfg_clk) begin
    cfg_edges++;
    if (power_up_pulse && pulse_done && !finished
        && cfg_edges >= cfg_pulse_fall + CFG_RESET_GRACE && cfg_edges <= cfg_pulse_rise + CFG_IDLE_LAST) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b00000
          || $isunknown({s_axi_bresp, s_axi_rresp})) begin
        fail($sformatf("AXI outputs not idle at cfg edge a + %0d of the power-up pulse (awready %b wready %b arready %b bvalid %b rvalid %b bresp %b rresp %b)",
                       cfg_edges - cfg_pulse_fall, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                       s_axi_bresp, s_axi_rresp));
      end
    end
    // The port clears from edge a + 3 of a cfg reset op, so every READY must be 0 from there
    // until the first handshake at r + 6, and BVALID and RVALID from a + 4 to r + 6.
    if (cfg_reset_seen && !finished && cfg_edges >= cfg_reset_fall + CFG_CLEAR_FIRST
        && cfg_edges <= cfg_reset_rise + CFG_FIRST_HANDSHAKE) begin
      if (cfg_edges < cfg_reset_rise + CFG_FIRST_HANDSHAKE
          && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) begin
        fail($sformatf("AXI ready at cfg edge a + %0d of the cfg reset after rx edge %0d (awready %b wready %b arready %b, awvalid %b wvalid %b arvalid %b), none before r + %0d",
                       cfg_edges - cfg_reset_fall, cfg_assert_edge, s_axi_awready, s_axi_wready, s_axi_arready,
                       s_axi_awvalid, s_axi_wvalid, s_axi_arvalid, CFG_FIRST_HANDSHAKE));
      end
      if (cfg_edges > cfg_reset_fall + CFG_CLEAR_FIRST && {s_axi_bvalid, s_axi_rvalid} !== 2'b00) begin
        fail($sformatf("AXI response at cfg edge a + %0d of the cfg reset after rx edge %0d (bvalid %b rvalid %b), none from a + %0d to r + %0d",
                       cfg_edges - cfg_reset_fall, cfg_assert_edge, s_axi_bvalid, s_axi_rvalid, CFG_CLEAR_FIRST + 1,
                       CFG_FIRST_HANDSHAKE));
      end
    end
    if (!cfg_rst_n) begin
      cfg_low_edges++;
    end else begin
      cfg_low_edges = 0;
      cfg_initial = 1'b0;
    end
    if (!cfg_rst_n && cfg_low_edges >= (cfg_initial ? INITIAL_GRACE / 2 : CFG_RESET_GRACE) && !finished) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
        fail($sformatf("AXI ready is not low %0d cfg cycles into a cfg reset (awready %b wready %b arready %b)",
                       cfg_low_edges, s_axi_awready, s_axi_wready, s_axi_arready));
      end
    end
  end

  // PASS-THROUGH MONITOR
  // pt_out sampled at a tx edge must carry pt_in sampled two tx edges earlier.
  always @(posedge tx_clk) begin
    logic [319:0] expected;
    expected = pt_history2;
    tx_edges++;
    if (!tx_rst_n) begin
      tx_low_edges++;
      tx_high_edges = 0;
    end else begin
      tx_high_edges++;
      tx_low_edges = 0;
      tx_initial = 1'b0;
    end

    if (power_up_pulse && !finished && (!pulse_done || tx_edges < tx_pulse_fall + TX_RESET_GRACE)) begin
      // pt_out is not judged before the pulse has acted
    end else if (power_up_pulse && !finished && tx_edges <= tx_pulse_rise + TX_RELEASE_WINDOW) begin
      if (pt_out !== '0) begin
        fail($sformatf("pt_out is %h at tx edge a + %0d of the power-up pulse, expected 0 up to edge r + %0d",
                       pt_out, tx_edges - tx_pulse_fall, TX_RELEASE_WINDOW));
      end
    end else if (tx_edges >= 3 && !finished) begin
      if (!tx_rst_n) begin
        if (tx_low_edges >= (tx_initial ? INITIAL_GRACE : TX_RESET_GRACE)) begin
          if (pt_out !== '0) begin
            fail($sformatf("pt_out is %h, not 0, %0d tx cycles into a tx reset", pt_out, tx_low_edges));
          end
        end else if (!tx_initial && pt_out !== expected) begin
          fail($sformatf("pt_out is %h %0d tx cycles into a tx reset, expected the pass-through value %h until the reset takes effect",
                         pt_out, tx_low_edges, expected));
        end
      end else if (tx_high_edges <= TX_RELEASE_WINDOW) begin
        if (pt_out !== '0) begin
          fail($sformatf("pt_out is %h %0d tx cycles after a tx reset ends, expected 0 until after edge r + %0d",
                         pt_out, tx_high_edges, TX_RELEASE_WINDOW));
        end
      end else begin
        pt_checked++;
        if (pt_out !== expected) begin
          fail($sformatf("pass-through mismatch at tx edge %0d: pt_out %h, expected pt_in of two tx cycles before %h",
                         tx_edges, pt_out, expected));
        end
      end
    end
    pt_history2 = pt_history1;
    pt_history1 = pt_in;
  end

  // CLOCKS
  task automatic run_rx_clock();
    int first;
    first = power_up_pulse ? PULSE_FIRST_EDGE : FIRST_EDGE;
    for (int n = first; ; n++) begin
      real rise;
      rise = (n - first + 1) * rx_period_ns;
      #(rise - $realtime);
      rx_edge = n;
      rx_edge_time = $realtime;
      rx_clk = 1'b1;
      cfg_clk = (n % 2 == 0);
      #(rise + rx_period_ns / 2.0 - $realtime);
      rx_clk = 1'b0;
    end
  endtask

  task automatic run_tx_clock();
    for (int k = 0; ; k++) begin
      real rise;
      rise = TX_PHASE_NS + k * TX_PERIOD_NS;
      #(rise - $realtime);
      tx_clk = 1'b1;
      #(rise + TX_PERIOD_NS / 2.0 - $realtime);
      tx_clk = 1'b0;
    end
  endtask

  // STIMULUS
  task automatic drive_inputs();
    forever begin
      int next_edge;
      @(posedge rx_clk);
      #(DRIVE_DELAY_NS);
      next_edge = rx_edge + 1;
      if (next_edge >= 0 && next_edge < in_cycles) begin
        in_valid = in_lines[next_edge][240];
        in_data = in_lines[next_edge][239:0];
      end else begin
        logic [319:0] filler;
        filler = random_bits();
        in_valid = 1'b0;
        in_data = filler[239:0];
      end
    end
  endtask

  task automatic drive_passthrough();
    forever begin
      @(posedge tx_clk);
      #(DRIVE_DELAY_NS);
      pt_in = random_bits();
    end
  endtask

  task automatic release_initial_resets();
    while (rx_edge < RESET_RELEASE_EDGE) begin
      @(posedge rx_clk);
    end
    #(DRIVE_DELAY_NS);
    if (!power_up_pulse) begin
      rx_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      tx_rst_n = 1'b1;
      return;
    end

    // POWER-UP PULSE
    rx_pulse_edge = rx_edge;
    cfg_pulse_fall = cfg_edges;
    tx_pulse_fall = tx_edges;
    rx_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    #(PULSE_WIDTH_NS);
    rx_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    cfg_pulse_rise = cfg_edges;
    tx_pulse_rise = tx_edges;
    pulse_done = 1'b1;
    if (rx_edge != rx_pulse_edge) begin
      fail($sformatf("the power-up pulse spans rx edges %0d to %0d", rx_pulse_edge, rx_edge));
    end
    note($sformatf("power-up pulse between rx edges %0d and %0d, cfg edges %0d and %0d, tx edges %0d and %0d",
                   rx_pulse_edge, rx_pulse_edge + 1, cfg_pulse_fall, cfg_pulse_rise + 1, tx_pulse_fall, tx_pulse_rise + 1));
  endtask

  // AXI TRANSFERS
  task automatic wait_edge(int edge_number);
    while (rx_edge < edge_number) begin
      @(posedge rx_clk);
    end
  endtask

  // Returns 100 ps after an rx edge; what is driven then is first sampled at shown_edge.
  // An op reached at an edge itself, as one right after a reset op, can still be shown at
  // the next cfg_clk edge.
  task automatic wait_drive_slot(input int show_edge, output int shown_edge);
    if (rx_edge < show_edge - 2) begin
      wait_edge(show_edge - 2);
    end else if (rx_edge < show_edge && $realtime < rx_edge_time + DRIVE_DELAY_NS / 2.0) begin
      shown_edge = show_edge;
      #(rx_edge_time + DRIVE_DELAY_NS - $realtime);
      return;
    end else begin
      @(posedge rx_clk);
      while (rx_edge % 2 != 0) begin
        @(posedge rx_clk);
      end
    end
    shown_edge = rx_edge + 2;
    #(DRIVE_DELAY_NS);
  endtask

  // An access shown in the first cycle after a cfg reset, or held through it from cfg edge
  // a + 1, is taken at cfg edge r + 6
  function automatic void check_first_cfg_access(int shown_edge, int handshake_edge, string label);
    int expected_edge;
    int fall_edge;
    if (cfg_release_edge <= RESET_RELEASE_EDGE) begin
      return;
    end
    if (shown_edge != first_cfg_edge_after(cfg_release_edge) && shown_edge != first_cfg_edge_after(cfg_assert_edge)) begin
      return;
    end
    expected_edge = cfg_release_edge - (cfg_release_edge % 2) + 2 * CFG_FIRST_HANDSHAKE;
    fall_edge = cfg_assert_edge - (cfg_assert_edge % 2);
    if (handshake_edge != expected_edge) begin
      fail($sformatf("%s: access shown at cfg edge a + %0d of the cfg reset after rx edge %0d taken at cfg edge a + %0d (rx edge %0d), expected r + %0d = a + %0d",
                     label, (shown_edge - fall_edge) / 2, cfg_assert_edge, (handshake_edge - fall_edge) / 2, handshake_edge,
                     CFG_FIRST_HANDSHAKE, (expected_edge - fall_edge) / 2));
    end else begin
      note($sformatf("%s: access shown at cfg edge a + %0d of the cfg reset taken at cfg edge r + %0d = a + %0d (rx edge %0d)",
                     label, (shown_edge - fall_edge) / 2, CFG_FIRST_HANDSHAKE, (handshake_edge - fall_edge) / 2,
                     handshake_edge));
    end
  endfunction

  function automatic bit cfg_settled(int edge_number);
    return cfg_rst_n && edge_number - cfg_release_edge >= AXI_SETTLED_EDGES;
  endfunction

  // Called 100 ps after an rx edge; AWVALID and WVALID are first sampled at shown_edge.
  task automatic axi_write(input int shown_edge, input logic [11:0] address, input logic [31:0] data,
                           input bit stall_response, input bit check_acceptance, input string label,
                           output logic [1:0] response, output bit ok);
    bit           address_done;
    bit           data_done;
    bit           response_done;
    int           address_edge;
    int           data_edge;
    int           stall_edges;
    logic [1:0]   held_response;
    logic [319:0] filler;

    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = !stall_response;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    address_edge = 0;
    data_edge = 0;
    stall_edges = 0;
    held_response = '0;
    response = 2'b11;
    ok = 1'b1;

    while (!response_done) begin
      @(posedge cfg_clk);
      if (s_axi_bvalid === 1'b1 && !(address_done && data_done)) begin
        fail($sformatf("%s: BVALID before the write address and data were both accepted", label));
        ok = 1'b0;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        address_edge = rx_edge;
        write_handshake_edge = rx_edge;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
        data_edge = rx_edge;
        data_handshake_edge = rx_edge;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        response_done = 1'b1;
        response = s_axi_bresp;
      end else if (s_axi_bvalid === 1'b1) begin
        if (stall_edges > 0 && s_axi_bresp !== held_response) begin
          fail($sformatf("%s: BRESP changed while BVALID waited for BREADY", label));
          ok = 1'b0;
        end
        held_response = s_axi_bresp;
        stall_edges++;
      end else if (stall_edges > 0) begin
        fail($sformatf("%s: BVALID fell before BREADY", label));
        ok = 1'b0;
      end
      if (rx_edge - shown_edge > AXI_TIMEOUT_EDGES) begin
        fail($sformatf("%s: write to %h not finished %0d cycles after edge %0d (address %0s, data %0s)",
                       label, address, AXI_TIMEOUT_EDGES, shown_edge,
                       address_done ? "accepted" : "pending", data_done ? "accepted" : "pending"));
        ok = 1'b0;
        response_done = 1'b1;
        address_done = 1'b1;
        data_done = 1'b1;
      end
      #(DRIVE_DELAY_NS);
      filler = random_bits();
      if (address_done && s_axi_awvalid) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = filler[11:0];
      end
      if (data_done && s_axi_wvalid) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = filler[63:32];
      end
      if (stall_edges >= RESPONSE_STALL) begin
        s_axi_bready = 1'b1;
      end
    end
    s_axi_bready = 1'b1;

    if (check_acceptance && ok && (address_edge > shown_edge + AXI_ACCEPT_EDGES || data_edge > shown_edge + AXI_ACCEPT_EDGES)) begin
      fail($sformatf("%s: write shown at edge %0d accepted only at edges %0d (address) and %0d (data), over four cfg cycles",
                     label, shown_edge, address_edge, data_edge));
      ok = 1'b0;
    end
  endtask

  task automatic axi_read(input int shown_edge, input logic [11:0] address, input bit stall_response, input string label,
                          output logic [31:0] data, output logic [1:0] response, output bit ok);
    bit           address_done;
    bit           response_done;
    int           stall_edges;
    logic [33:0]  held;
    logic [319:0] filler;

    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = !stall_response;
    address_done = 1'b0;
    response_done = 1'b0;
    stall_edges = 0;
    held = '0;
    data = '0;
    response = 2'b11;
    ok = 1'b1;

    while (!response_done) begin
      @(posedge cfg_clk);
      if (s_axi_rvalid === 1'b1 && !address_done) begin
        fail($sformatf("%s: RVALID before the read address was accepted", label));
        ok = 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_done = 1'b1;
        read_handshake_edge = rx_edge;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        response_done = 1'b1;
        data = s_axi_rdata;
        response = s_axi_rresp;
        if (stall_edges > 0 && {s_axi_rresp, s_axi_rdata} !== held) begin
          fail($sformatf("%s: RDATA or RRESP changed while RVALID waited for RREADY", label));
          ok = 1'b0;
        end
      end else if (s_axi_rvalid === 1'b1) begin
        if (stall_edges > 0 && {s_axi_rresp, s_axi_rdata} !== held) begin
          fail($sformatf("%s: RDATA or RRESP changed while RVALID waited for RREADY", label));
          ok = 1'b0;
        end
        held = {s_axi_rresp, s_axi_rdata};
        stall_edges++;
      end else if (stall_edges > 0) begin
        fail($sformatf("%s: RVALID fell before RREADY", label));
        ok = 1'b0;
      end
      if (rx_edge - shown_edge > AXI_TIMEOUT_EDGES) begin
        fail($sformatf("%s: read of %h not finished %0d cycles after edge %0d (address %0s)",
                       label, address, AXI_TIMEOUT_EDGES, shown_edge, address_done ? "accepted" : "pending"));
        ok = 1'b0;
        response_done = 1'b1;
        address_done = 1'b1;
      end
      #(DRIVE_DELAY_NS);
      if (address_done && s_axi_arvalid) begin
        filler = random_bits();
        s_axi_arvalid = 1'b0;
        s_axi_araddr = filler[11:0];
      end
      if (stall_edges >= RESPONSE_STALL) begin
        s_axi_rready = 1'b1;
      end
    end
    s_axi_rready = 1'b1;
  endtask

  // ACCESS IN THE FIRST CYCLE AFTER A RESET
  // A write to an unmapped address and a read of ID are shown at the first cfg_clk
  // edge after the pin rises, with the responses held off for two cycles.
  task automatic probe_write(input int shown_edge, input string label);
    logic [1:0] response;
    bit         ok;
    axi_write(shown_edge, UNMAPPED_ADDRESS, 32'hA5C3_0F96, 1'b1, 1'b0, label, response, ok);
    if (ok && response !== 2'b00) begin
      fail($sformatf("%s: unmapped write answered BRESP %b, not OKAY", label, response));
    end else if (ok) begin
      note($sformatf("%s: unmapped write done", label));
    end
  endtask

  task automatic probe_read(input int shown_edge, input string label);
    logic [31:0] data;
    logic [1:0]  response;
    bit          ok;
    axi_read(shown_edge, ID_ADDRESS, 1'b1, label, data, response, ok);
    if (ok && (response !== 2'b00 || data[31:8] !== ID_PREFIX || data[7:0] < 2 || data[7:0] > 5)) begin
      fail($sformatf("%s: ID read %h with RRESP %b, expected %h0N (N = 2..5) and OKAY", label, data, response, ID_PREFIX));
    end else if (ok) begin
      note($sformatf("%s: ID read %h", label, data));
    end
  endtask

  task automatic first_cycle_access(input int assert_edge, input int release_edge, input string domain_name);
    int    access_edge;
    int    expected_edge;
    string label;
    access_edge = first_cfg_edge_after(release_edge);
    for (int j = 0; j < op_count; j++) begin
      if (is_axi_op(j) && op_edge(j) == access_edge) begin
        return;
      end
      // Held through a cfg reset, it is still waiting in the first cycle after it
      if (is_axi_op(j) && domain_name == "cfg" && op_edge(j) == first_cfg_edge_after(assert_edge)) begin
        return;
      end
    end
    label = $sformatf("access after %s reset at edge %0d", domain_name, access_edge);
    if (axi_busy) begin
      fail($sformatf("%s: an op's AXI transfer is still running", label));
      return;
    end
    probes_pending++;
    fork
      probe_write(access_edge, label);
      probe_read(access_edge, label);
    join
    probes_pending--;

    // After a cfg reset the first handshake is at cfg edge r + 6, otherwise an idle
    // channel takes the access two cfg edges after it is shown.
    if (domain_name == "cfg") begin
      expected_edge = release_edge - (release_edge % 2) + 2 * CFG_FIRST_HANDSHAKE;
    end else begin
      expected_edge = access_edge + 4;
    end
    if (write_handshake_edge != expected_edge || read_handshake_edge != expected_edge) begin
      fail($sformatf("%s: handshakes at edges %0d (write) and %0d (read), expected %0d",
                     label, write_handshake_edge, read_handshake_edge, expected_edge));
    end
  endtask

  // RESET OPS
  task automatic reset_pulse(input int domain, input int assert_edge, input int cycles, input real fall_ns,
                             input real width_ns);
    int release_edge;
    release_edge = assert_edge + cycles;
    wait_edge(assert_edge);
    #(fall_ns);
    case (domain)
      DOMAIN_RX:  rx_rst_n = 1'b0;
      DOMAIN_CFG: begin
        cfg_rst_n = 1'b0;
        cfg_assert_edge = assert_edge;
        cfg_reset_fall = cfg_edges;
        cfg_reset_rise = 1 << 30;
        cfg_reset_seen = 1'b1;
      end
      default:    tx_rst_n = 1'b0;
    endcase
    if (cycles == 0) begin
      #(width_ns);
      if (rx_edge != assert_edge) begin
        fail($sformatf("the rx reset pulse after edge %0d spans edge %0d", assert_edge, rx_edge));
      end else if (fall_ns != DRIVE_DELAY_NS || width_ns != PULSE_WIDTH_NS) begin
        note($sformatf("rx reset pin low from %0.3f to %0.3f ns after edge %0d", fall_ns, fall_ns + width_ns, assert_edge));
      end
    end else begin
      wait_edge(release_edge);
      #(DRIVE_DELAY_NS);
    end
    case (domain)
      DOMAIN_RX:  rx_rst_n = 1'b1;
      DOMAIN_CFG: begin
        cfg_rst_n = 1'b1;
        cfg_release_edge = release_edge;
        cfg_reset_rise = cfg_edges;
      end
      default: tx_rst_n = 1'b1;
    endcase
    first_cycle_access(assert_edge, release_edge, domain == DOMAIN_RX ? "rx" : domain == DOMAIN_CFG ? "cfg" : "tx");
    resets_pending--;
  endtask

  // OP SEQUENCER
  task automatic write_op(input int index, input int shown_edge);
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0]  response;
    bit          ok;
    string       label;
    address = op_lines[index][43:32];
    data = op_lines[index][31:0];
    label = $sformatf("op %0d write %h <= %h", index, address, data);
    axi_write(shown_edge, address, data, 1'b0, cfg_settled(shown_edge) && !held_through_cfg_reset(shown_edge), label,
              response, ok);
    check_first_cfg_access(shown_edge, write_handshake_edge, label);
    if (ok && data_handshake_edge != write_handshake_edge) begin
      fail($sformatf("%s: address taken at edge %0d and data at edge %0d", label, write_handshake_edge, data_handshake_edge));
    end
    if (ok && response !== 2'b00) begin
      fail($sformatf("%s: BRESP %b, not OKAY", label, response));
    end
  endtask

  task automatic read_op(input int index, input int shown_edge);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  response;
    bit          ok;
    string       label;
    address = op_lines[index][43:32];
    data = op_lines[index][31:0];
    label = $sformatf("op %0d read %h", index, address);
    axi_read(shown_edge, address, op_code(index) == OP_READ_END, label, read_data, response, ok);
    check_first_cfg_access(shown_edge, read_handshake_edge, label);
    if (ok && (response !== 2'b00 || read_data !== data)) begin
      fail($sformatf("%s at edge %0d: got %h (RRESP %b), expected %h", label, shown_edge, read_data, response, data));
    end
  endtask

  task automatic run_ops();
    for (int i = 0; i < op_count && !finished; i++) begin
      int           edge_number;
      int           shown_edge;
      logic [7:0]   code;
      logic [11:0]  address;
      logic [31:0]  data;

      edge_number = op_edge(i);
      code = op_code(i);
      address = op_lines[i][43:32];
      data = op_lines[i][31:0];

      case (code)
        OP_RX_RESET, OP_CFG_RESET, OP_TX_RESET: begin
          if (rx_edge > edge_number) begin
            fail($sformatf("reset op %0d at edge %0d reached only at edge %0d", i, edge_number, rx_edge));
          end
          wait_edge(edge_number);
          resets_pending++;
          // The copies are made when the fork starts, before the loop moves on
          fork
            automatic int domain = (code == OP_RX_RESET) ? DOMAIN_RX : (code == OP_CFG_RESET) ? DOMAIN_CFG : DOMAIN_TX;
            automatic int assert_edge = edge_number;
            automatic int cycles = op_param(i);
            automatic real fall_ns = pulse_fall_ns(i);
            automatic real width_ns = pulse_width_ns(i);
            reset_pulse(domain, assert_edge, cycles, fall_ns, width_ns);
          join_none
        end

        OP_WRITE: begin
          wait_drive_slot(edge_number, shown_edge);
          if (shown_edge != edge_number) begin
            note($sformatf("op %0d (write %h) shown at edge %0d, scheduled for %0d", i, address, shown_edge, edge_number));
          end
          axi_busy = 1'b1;
          write_op(i, shown_edge);
          axi_busy = 1'b0;
        end

        OP_READ, OP_READ_END: begin
          if (code == OP_READ_END) begin
            wait (stream_complete || finished);
            wait_edge(rx_edge + 16);
          end
          wait_drive_slot(edge_number, shown_edge);
          if (shown_edge != edge_number && code == OP_READ) begin
            note($sformatf("op %0d (read %h) shown at edge %0d, scheduled for %0d", i, address, shown_edge, edge_number));
          end
          axi_busy = 1'b1;
          // A read and the write after it at one edge are shown together
          if (code == OP_READ && i + 1 < op_count && op_code(i + 1) == OP_WRITE && op_edge(i + 1) == edge_number) begin
            fork
              read_op(i, shown_edge);
              write_op(i + 1, shown_edge);
            join
            i++;
          end else begin
            read_op(i, shown_edge);
          end
          axi_busy = 1'b0;
        end

        default: ;
      endcase
    end
    ops_done = 1'b1;
  endtask

  // THROUGHPUT AND LATENCY FIGURES
  function automatic void report_figures();
    int first_word;
    int last_word;
    int cycles;
    int symbols;
    int throughput;

    $display("FIGURE max_latency_cycles %0d", max_latency);
    $display("FIGURE max_latency_from_complete_cycles %0d", max_complete_latency);
    if (!first_symbol_limit) begin
      $display("NOTE the first-symbol latency is not held to %0d cycles in this run because of input pauses", LATENCY_LIMIT);
    end
    foreach (part_firsts[p]) begin
      if (!part_limits[p]) begin
        $display("NOTE the first-symbol latency is not held to %0d cycles in part %0d (%s) because of input pauses",
                 LATENCY_LIMIT, p, part_sections(p));
      end
    end
    if (test_name != "workload") begin
      return;
    end
    first_word = THROUGHPUT_FIRST * WORDS_PER_BLOCK;
    last_word = THROUGHPUT_LAST * WORDS_PER_BLOCK;
    if (stream_edges.size() <= last_word) begin
      fail($sformatf("workload gave %0d words, the throughput window needs word %0d", stream_edges.size(), last_word));
      return;
    end
    cycles = stream_edges[last_word] - stream_edges[first_word];
    symbols = SYMBOLS_PER_WORD * (last_word - first_word);
    if (cycles <= 0) begin
      fail("throughput window has no length");
      return;
    end
    throughput = symbols * 1000 / cycles;
    $display("NOTE throughput window: words %0d to %0d, edges %0d to %0d, %0d symbols in %0d cycles",
             first_word, last_word, stream_edges[first_word], stream_edges[last_word], symbols, cycles);
    $display("FIGURE payload_symbols_per_kcycle %0d", throughput);
    if (throughput < THROUGHPUT_GOAL) begin
      fail($sformatf("throughput %0d payload symbols per 1,000 cycles is below the goal of %0d", throughput, THROUGHPUT_GOAL));
    end
    if (max_latency > LATENCY_LIMIT) begin
      fail($sformatf("max latency %0d cycles exceeds the goal of %0d", max_latency, LATENCY_LIMIT));
    end
  endfunction

  // WATCHDOG
  task automatic run_watchdog(int limit_edge);
    wait_edge(limit_edge);
    fail($sformatf("watchdog at edge %0d: %0d of %0d words after the last rx reset, %0d before it, ops %0s, %0d resets and %0d accesses pending",
                   limit_edge, words_after_last(), expect_count - section_starts[rx_resets()], words_before_last(),
                   ops_done ? "done" : "running", resets_pending, probes_pending));
    finish_run();
  endtask

  // MAIN
  initial begin : main
    bit    ok;
    int    end_edge;
    int    watchdog_edge;
    string power_up;

    ok = 1'b1;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=<run> plusarg");
      ok = 1'b0;
    end
    if (!$value$plusargs("period_ns=%f", rx_period_ns) || rx_period_ns <= 0.2) begin
      fail("no usable +period_ns plusarg");
      ok = 1'b0;
    end
    if ($value$plusargs("power_up=%s", power_up)) begin
      if (power_up == "pulse") begin
        power_up_pulse = 1'b1;
        rx_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        tx_rst_n = 1'b1;
      end else begin
        fail($sformatf("+power_up=%s is not a power-up this bench knows", power_up));
        ok = 1'b0;
      end
    end
    if (ok) begin
      load_vectors(ok);
    end
    if (ok) begin
      check_vectors();
      ok = error_count == 0;
    end

    if (ok) begin
      watchdog_edge = ((in_cycles > last_op_edge) ? in_cycles : last_op_edge) + WATCHDOG_MARGIN;
      fork
        run_rx_clock();
        run_tx_clock();
        drive_inputs();
        drive_passthrough();
        release_initial_resets();
        run_watchdog(watchdog_edge);
      join_none

      run_ops();
      wait (resets_pending == 0 && probes_pending == 0);
      wait_edge(in_cycles);
      if (!stream_complete) begin
        wait (stream_complete);
      end

      // Watch for extra words until any word of the last input has had time to leave
      end_edge = ((last_input_edge > last_word_edge) ? last_input_edge : last_word_edge) + DRAIN_CYCLES;
      wait_edge(end_edge);

      if (current_section < rx_resets()) begin
        fail($sformatf("the rx reset op at edge %0d never released", rx_reset_edges[current_section]));
      end
      if (pt_checked == 0) begin
        fail("no pass-through word was checked");
      end
      report_figures();
    end
    finish_run();
  end

endmodule
