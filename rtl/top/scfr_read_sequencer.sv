// Block order, word availability and read issue of the collector SRAMs.
module scfr_read_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            block_valid,
  input  logic            block_dropped,
  input  logic [3:0][1:0] started,
  input  logic [3:0][7:0] written,
  output logic            request_valid,
  output logic [1:0]      request_partition,
  output logic [6:0]      request_word,
  output logic            request_first,
  output logic            compare_valid,
  output logic            compare_keep,
  output logic [1:0]      compare_partition
);

  localparam logic [6:0] FIRST_WORD = 7'd4;
  localparam logic [6:0] LAST_WORD = 7'd127;

  // BLOCK QUEUE
  // One entry per block in stream order, written at its first word, with its drop flag.
  // The head is kept in registers so that the decision below starts from flops.
  logic [7:0] queue_dropped;
  logic [2:0] queue_write_pointer;
  logic [2:0] queue_read_pointer;
  logic [3:0] queue_count;
  logic       queue_pop;
  logic       head_present;
  logic       head_dropped;
  logic       head_kept;
  logic       second_dropped;

  assign head_kept = head_present && !head_dropped;
  assign second_dropped = queue_dropped[queue_read_pointer + 3'd1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer <= 3'd0;
      queue_count <= 4'd0;
      head_present <= 1'b0;
      head_dropped <= 1'b0;
    end else begin
      if (block_valid) begin
        queue_write_pointer <= queue_write_pointer + 3'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 3'd1;
      end
      if (block_valid && !queue_pop) begin
        queue_count <= queue_count + 4'd1;
      end
      if (queue_pop && !block_valid) begin
        queue_count <= queue_count - 4'd1;
      end
      if (queue_pop) begin
        head_present <= (queue_count > 4'd1) || block_valid;
        head_dropped <= (queue_count > 4'd1) ? second_dropped : block_dropped;
      end else if (!head_present) begin
        head_present <= block_valid;
        head_dropped <= block_dropped;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_valid) begin
      queue_dropped[queue_write_pointer] <= block_dropped;
    end
  end

  // Registers power up with any value, and so does the reset's own pipeline for its first few edges, so the
  // checks start once the reset has been low for eight edges in a row.
  logic [3:0] reset_edges = 4'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (!reset_edges[3]) begin
      reset_edges <= rst_n ? 4'd0 : reset_edges + 4'd1;
    end
  end

  assign checks_armed = reset_edges[3];

  queue_room: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(block_valid && queue_count[3]));

  // SEQUENCER STATE
  // While running, words 4 to 127 of the current block are issued in order. Between
  // blocks, the head of the queue is skipped if dropped or started once its rotation
  // event has gone out: a compare with the block before it, or a keep.
  logic            running;
  logic [1:0]      partition;           // current block, or the last one passed
  logic [6:0]      word;
  logic [3:0][1:0] generation;          // blocks started per partition
  logic            predecessor_kept;    // the block before the queue head was delivered
  logic            compare_sent;        // the queue head's compare has gone out
  logic [1:0]      candidate;
  logic [1:0]      following;
  logic            advance;

  assign candidate = partition + 2'd1;
  assign following = partition + 2'd2;

  // WRITE PROGRESS
  // Columns of the current block and of the one after it, registered a cycle behind the
  // columns, which keeps every read at least three edges after the write of its word.
  // The selection follows the partition as it advances.
  logic [1:0] current_started;
  logic [7:0] current_written;
  logic [1:0] current_generation;
  logic [1:0] candidate_started;
  logic [7:0] candidate_written;
  logic [1:0] candidate_generation;

  always_ff @(posedge clk) begin
    current_started <= advance ? started[candidate] : started[partition];
    current_written <= advance ? written[candidate] : written[partition];
    candidate_started <= advance ? started[following] : started[candidate];
    candidate_written <= advance ? written[following] : written[candidate];
    candidate_generation <= advance ? generation[following] : generation[candidate];
  end

  // The column has moved on to the next block when its started count is one ahead
  logic current_block_open;
  logic current_block_closed;
  logic word_written;
  logic block_written;
  logic lead_written;

  assign current_block_open = (current_started == current_generation);
  assign current_block_closed = (current_started == current_generation + 2'd1);
  assign word_written = (current_block_open && (current_written > {1'b0, word})) || current_block_closed;
  assign block_written = (current_block_open && current_written[7]) || current_block_closed;
  assign lead_written = (candidate_started == candidate_generation + 2'd1) && (candidate_written >= 8'd4);

  // DECISION
  logic issue;
  logic last_issue;
  logic compare_ready;
  logic rotation_settled;
  logic direct_start;
  logic idle_start;
  logic idle_skip;
  logic keep_event;
  logic block_start;

  assign issue = running && word_written;
  assign last_issue = issue && (word == LAST_WORD);
  assign compare_ready = !compare_sent && head_kept && lead_written && (running ? block_written : predecessor_kept);
  assign rotation_settled = compare_sent || compare_ready;
  assign direct_start = last_issue && head_kept && rotation_settled;
  assign idle_start = !running && head_kept && (!predecessor_kept || rotation_settled);
  assign idle_skip = !running && head_present && head_dropped;
  assign keep_event = idle_start && !predecessor_kept;
  assign block_start = direct_start || idle_start;
  assign advance = block_start || idle_skip;
  assign queue_pop = advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      partition <= 2'd3;
      word <= FIRST_WORD;
      generation <= '0;
      current_generation <= 2'd0;
      predecessor_kept <= 1'b0;
      compare_sent <= 1'b0;
    end else begin
      if (issue) begin
        word <= word + 7'd1;
      end
      if (advance) begin
        partition <= candidate;
      end
      if (block_start) begin
        running <= 1'b1;
        word <= FIRST_WORD;
        generation[candidate] <= generation[candidate] + 2'd1;
        current_generation <= generation[candidate] + 2'd1;
        predecessor_kept <= 1'b1;
        compare_sent <= 1'b0;
      end else begin
        if (last_issue) begin
          running <= 1'b0;
          predecessor_kept <= 1'b1;
        end
        if (idle_skip) begin
          predecessor_kept <= 1'b0;
        end
        if (compare_ready) begin
          compare_sent <= 1'b1;
        end
      end
    end
  end

  // A word of the current block must not be rewritten by the block after it
  no_overwrite: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(running && current_block_closed && (current_written > {1'b0, word})));

  // REQUEST AND ROTATION EVENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      request_valid <= issue;
      compare_valid <= compare_ready || keep_event;
    end
  end

  always_ff @(posedge clk) begin
    request_partition <= partition;
    request_word <= word;
    request_first <= (word == FIRST_WORD);
    compare_keep <= keep_event;
    compare_partition <= candidate;
  end

endmodule
