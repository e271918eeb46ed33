// Buffer write indexing, read schedule and busy flag of one partition.
module scfr_read_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       dist_valid,        // port side, for the arrival check
  input  logic       dist_first,
  input  logic       word_valid,        // input register side
  input  logic       word_first,
  output logic       write_valid,
  output logic [6:0] write_word,
  output logic       write_slot,
  output logic       read_issue,
  output logic [7:0] read_word,
  output logic       read_slot,
  output logic       read_block_start,
  output logic       dist_busy
);

  localparam int READY_DELAY = 6;
  localparam logic [8:0] BUSY_LIMIT = 9'd56;
  localparam logic [8:0] BLOCK_READS = 9'd256;

  // WRITE INDEXING
  logic [7:0] write_count;              // words of the block being written
  logic       write_slot_q;

  assign write_valid = word_valid;
  assign write_word = word_first ? 7'd0 : write_count[6:0];
  assign write_slot = word_first ? !write_slot_q : write_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 8'd0;
      write_slot_q <= 1'b1;
    end else if (word_valid) begin
      write_count <= {1'b0, write_word} + 8'd1;
      write_slot_q <= write_slot;
    end
  end

  // READY DELAY
  // A word becomes readable at the edge seven cycles after its input register load, so
  // that a read slot at load edge + 8 is the first to see it.
  logic [READY_DELAY-1:0] ready_valid_pipe;
  logic [READY_DELAY-1:0] ready_first_pipe;
  logic                   ready_valid;
  logic                   ready_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_valid_pipe <= '0;
      ready_first_pipe <= '0;
    end else begin
      ready_valid_pipe <= {ready_valid_pipe[READY_DELAY-2:0], word_valid};
      ready_first_pipe <= {ready_first_pipe[READY_DELAY-2:0], word_valid & word_first};
    end
  end

  assign ready_valid = ready_valid_pipe[READY_DELAY-1];
  assign ready_first = ready_first_pipe[READY_DELAY-1];

  // READABLE WORDS PER SLOT
  logic [1:0][7:0] readable_count;
  logic            readable_slot;
  logic [7:0]      readable_now;
  logic            block_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readable_slot <= 1'b1;
    end else if (ready_first) begin
      readable_slot <= !readable_slot;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_readable
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        readable_count[slot] <= 8'd0;
      end else if (ready_first && (readable_slot != 1'(slot))) begin
        readable_count[slot] <= 8'd1;
      end else if (ready_valid && !ready_first && (readable_slot == 1'(slot))) begin
        readable_count[slot] <= readable_count[slot] + 8'd1;
      end else if (block_done && (read_slot == 1'(slot))) begin
        readable_count[slot] <= 8'd0;
      end
    end
  end

  // READ SCHEDULE
  logic read_phase;                     // high before an even edge

  // A block starts only once its input word 4 is readable too, so that the lead-in and
  // the words the common gain needs are read without a gap.
  logic [6:0] needed_word;

  assign needed_word = (read_word[7:1] < 7'd4) ? 7'd4 : read_word[7:1];
  assign readable_now = read_slot ? readable_count[1] : readable_count[0];
  assign read_issue = read_phase && (readable_now > {1'b0, needed_word});
  assign read_block_start = read_issue && (read_word == 8'd0);
  assign block_done = read_issue && (read_word == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 1'b1;
      read_word <= 8'd0;
      read_slot <= 1'b0;
    end else begin
      read_phase <= !read_phase;
      if (read_issue) begin
        read_word <= read_word + 8'd1;
      end
      if (block_done) begin
        read_slot <= !read_slot;
      end
    end
  end

  // BUSY FLAG
  // The pending count takes a new block one edge after its first word is registered, so
  // the flag lags a block arrival by one edge. The distributor reads the flag only for
  // the next block of this partition, at least 496 words later, where the lag is gone.
  logic [8:0] reads_pending;
  logic       block_arrival;
  logic       block_registered;
  logic       over_limit;

  assign block_arrival = dist_valid && dist_first;
  assign block_registered = word_valid && word_first;
  assign over_limit = read_issue ? (reads_pending > BUSY_LIMIT + 9'd1) : (reads_pending > BUSY_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_pending <= 9'd0;
      dist_busy <= 1'b0;
    end else begin
      reads_pending <= reads_pending + (block_registered ? BLOCK_READS : 9'd0) - {8'd0, read_issue};
      dist_busy <= block_registered || over_limit;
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

  // INTERFACE CHECKS
  arrival_while_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(block_arrival && (block_registered || (reads_pending > BUSY_LIMIT))));
  block_length: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(word_valid && !word_first && write_count[7]));

endmodule
