`timescale 1ns/1ps

module input_buffer_tb;

  // TIMING
  localparam int  READ_LATENCY     = 2;    // address register to read register
  localparam int  WRITE_TO_READ    = 10;   // a word is read at least this many cycles after its write
  localparam int  RANDOM_READS     = 600;
  localparam int  WATCHDOG_CYCLES  = 20000;
  localparam real DRIVE_DELAY_NS   = 0.1;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         write_valid = 1'b0;
  logic [6:0]   write_word = '0;
  logic         write_slot = 1'b0;
  logic [119:0] write_symbols = '0;
  logic         read_issue = 1'b0;
  logic [7:0]   read_word = '0;
  logic         read_slot = 1'b0;
  logic         read_valid;
  logic [59:0]  read_data;

  scfr_input_buffer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .write_slot    (write_slot),
    .write_symbols (write_symbols),
    .read_issue    (read_issue),
    .read_word     (read_word),
    .read_slot     (read_slot),
    .read_valid    (read_valid),
    .read_data     (read_data)
  );

  // STATE
  real          period_ns = 0.909;
  int           cycle = 0;                   // number of the last rising edge
  int           error_count = 0;
  string        first_error = "";
  logic [119:0] contents [2][128];            // input words by slot
  int           written_at [2][128];
  int           reads_checked = 0;
  int           min_latency = 1000;
  int           max_latency = -1;
  bit           reset_sampled = 1'b0;          // rst_n as the last edge sampled it
  bit           released = 1'b0;
  int           discarded[$];                 // issue edges of reads that a reset discarded
  int           reads_discarded = 0;

  typedef struct {
    int          issue_edge;
    logic        slot;
    logic [7:0]  word;
    logic [59:0] expected;
  } read_request_t;

  read_request_t pending[$];

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= 12) begin
      $display("ERROR at edge %0d: %s", cycle, message);
    end
  endfunction

  function automatic void finish_run();
    $display("SUMMARY %0d reads checked, read latency from %0d to %0d cycles (address sampled to data registered), %0d reads discarded by resets",
             reads_checked, min_latency, max_latency, reads_discarded);
    if (error_count == 0 && reads_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, reads_checked > 0 ? first_error : "no read was checked");
    end
    $finish;
  endfunction

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + (clk ? 0 : 1);
      clk = !clk;
    end
  end

  initial begin
    #(WATCHDOG_CYCLES * period_ns);
    fail("watchdog");
    finish_run();
  end

  // READ MONITOR
  // A read issued at edge c must load read_data at edge c + 2, which the bench samples at edge c + 3.
  // The read register is judged by the reset that the edge loading it sampled.
  always @(posedge clk) begin
    foreach (discarded[i]) begin
      if (read_valid === 1'b1 && reset_sampled && discarded[i] + READ_LATENCY == cycle - 1
          && (pending.size() == 0 || pending[0].issue_edge + READ_LATENCY != cycle - 1)) begin
        fail($sformatf("the read issued at edge %0d, which the reset discarded, returned at edge %0d", discarded[i], cycle - 1));
      end
    end
    if (released && !reset_sampled && read_valid !== 1'b0) begin
      fail($sformatf("read_valid is %b after the cleared edge %0d", read_valid, cycle - 1));
    end
    if (reset_sampled && read_valid === 1'b1) begin
      if (pending.size() == 0) begin
        fail("read_valid with no read outstanding");
      end else begin
        read_request_t request;
        int            latency;
        request = pending.pop_front();
        latency = (cycle - 1) - request.issue_edge;
        if (latency < min_latency) begin
          min_latency = latency;
        end
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (latency != READ_LATENCY) begin
          fail($sformatf("read of slot %0d word %0d issued at edge %0d registered at edge %0d: latency %0d, not %0d",
                         request.slot, request.word, request.issue_edge, cycle - 1, latency, READ_LATENCY));
        end
        if (read_data !== request.expected) begin
          fail($sformatf("read of slot %0d word %0d: read_data %h, expected %h", request.slot, request.word, read_data, request.expected));
        end
        reads_checked++;
      end
    end else if (reset_sampled && read_valid !== 1'b0) begin
      fail("read_valid is unknown");
    end
    if (pending.size() > 0 && cycle - 1 - pending[0].issue_edge > READ_LATENCY) begin
      fail($sformatf("no read_valid %0d cycles after the read of slot %0d word %0d issued at edge %0d",
                     READ_LATENCY, pending[0].slot, pending[0].word, pending[0].issue_edge));
      void'(pending.pop_front());
    end
    reset_sampled = rst_n;
    released |= rst_n;
  end

  // STIMULUS
  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  function automatic logic [119:0] random_word();
    logic [127:0] value;
    value = {$urandom, $urandom, $urandom, $urandom};
    return value[119:0];
  endfunction

  // Drives the write for the next edge, or idles the write port
  function automatic void set_write(bit enable, logic slot, int word);
    write_valid = enable;
    write_slot = slot;
    write_word = 7'(word);
    write_symbols = random_word();
    if (enable) begin
      contents[slot][word] = write_symbols;
      written_at[slot][word] = cycle + 1;
    end
  endfunction

  function automatic void set_read(bit enable, logic slot, int word);
    read_issue = enable;
    read_slot = slot;
    read_word = 8'(word);
    if (enable) begin
      read_request_t request;
      request.issue_edge = cycle + 1;
      request.slot = slot;
      request.word = 8'(word);
      request.expected = contents[slot][word >> 1][60 * (word & 1) +: 60];
      if (cycle + 1 - written_at[slot][word >> 1] < WRITE_TO_READ) begin
        fail($sformatf("bench error: slot %0d word %0d read too soon after its write", slot, word));
      end
      pending.push_back(request);
    end
  endfunction

  task automatic fill_slot(logic slot);
    for (int word = 0; word < 128; word++) begin
      set_write(1'b1, slot, word);
      next_cycle();
    end
    set_write(1'b0, 1'b0, 0);
  endtask

  // Reads of slot 1 every two cycles, the last one issued lead edges before the first edge that
  // samples rst_n low, which it does at exactly two edges. A read whose read register would
  // load at a cleared edge is discarded, and so is one issued at a cleared edge. The first
  // edge after the reset issues a read of a word written before it, since the banks have no
  // reset, and starts rewriting slot 0.
  task automatic short_reset(int lead, int first_word);
    int first_cleared;
    for (int word = first_word; word < first_word + 16; word += 2) begin
      set_read(1'b1, 1'b1, word);
      next_cycle();
      set_read(1'b0, 1'b0, 0);
      if (word < first_word + 14) begin
        next_cycle();
      end
    end
    repeat (lead - 1) begin
      next_cycle();
    end
    first_cleared = cycle + 1;
    rst_n = 1'b0;
    while (pending.size() > 0 && pending[pending.size() - 1].issue_edge + READ_LATENCY >= first_cleared) begin
      discarded.push_back(pending[pending.size() - 1].issue_edge);
      void'(pending.pop_back());
      reads_discarded++;
    end
    next_cycle();
    if (lead > 1) begin
      // issued at the second cleared edge
      read_issue = 1'b1;
      read_slot = 1'b1;
      read_word = 8'(first_word);
      discarded.push_back(cycle + 1);
      reads_discarded++;
    end
    next_cycle();
    rst_n = 1'b1;
    $display("NOTE rst_n low at edges %0d and %0d, the last read before them issued at edge %0d, %0d reads discarded",
             first_cleared, first_cleared + 1, first_cleared - lead, discarded.size());
    set_read(1'b1, 1'b1, first_word + 1);
    set_write(1'b1, 1'b0, 0);
    next_cycle();
    set_read(1'b0, 1'b0, 0);

    // Slot 0 rewritten at the full rate while slot 1 is read on, then slot 0 read in order
    for (int word = 1; word < 128 + 2 * WRITE_TO_READ; word++) begin
      set_write(word < 128, 1'b0, word & 127);
      set_read(word % 2 == 1, 1'b1, (first_word + 1 + word) & 255);
      next_cycle();
    end
    set_write(1'b0, 1'b0, 0);
    drain();
    for (int word = 0; word < 256; word++) begin
      set_read(word % 2 == 0, 1'b0, word);
      next_cycle();
    end
    drain();
    discarded.delete();
  endtask

  task automatic drain();
    set_read(1'b0, 1'b0, 0);
    repeat (READ_LATENCY + 4) begin
      next_cycle();
    end
    if (pending.size() != 0) begin
      fail($sformatf("%0d reads never returned", pending.size()));
      pending.delete();
    end
  endtask

  initial begin : main
    foreach (written_at[slot, word]) begin
      written_at[slot][word] = -1000;
    end

    // Reset
    repeat (8) begin
      next_cycle();
    end
    rst_n = 1'b1;
    repeat (4) begin
      next_cycle();
    end

    // Both slots filled at the full input rate
    fill_slot(1'b0);
    fill_slot(1'b1);
    repeat (WRITE_TO_READ) begin
      next_cycle();
    end

    // Every word of slot 0 in order, one read every two cycles as the partition issues them
    for (int word = 0; word < 256; word++) begin
      set_read(1'b1, 1'b0, word);
      next_cycle();
      set_read(1'b0, 1'b0, 0);
      next_cycle();
    end
    drain();

    // Random words and slots with gaps of two to five cycles
    for (int i = 0; i < RANDOM_READS; i++) begin
      int gap;
      set_read(1'b1, 1'($urandom_range(1)), $urandom_range(255));
      next_cycle();
      set_read(1'b0, 1'b0, 0);
      gap = $urandom_range(4, 1);
      repeat (gap) begin
        next_cycle();
      end
    end
    drain();

    // Slot 1 rewritten at the full rate while slot 0 is read in order
    for (int word = 0; word < 256; word++) begin
      set_write(word < 128, 1'b1, word & 127);
      set_read(word % 2 == 0, 1'b0, word);
      next_cycle();
    end
    set_write(1'b0, 1'b0, 0);
    drain();
    repeat (WRITE_TO_READ) begin
      next_cycle();
    end
    for (int word = 0; word < 256; word += 2) begin
      set_read(1'b1, 1'b1, word);
      next_cycle();
      set_read(1'b0, 1'b0, 0);
      next_cycle();
    end
    drain();

    // Two-edge resets in mid-read, with the last read issued at the edge before the first
    // cleared edge and then one edge earlier
    short_reset(1, 40);
    short_reset(2, 100);

    finish_run();
  end

endmodule
