// Block cutter and south-channel feed of the four partitions.
module scfr_distributor #(
  parameter int FIR_TAPS = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             in_valid,
  input  logic [239:0]                     in_data,
  input  logic [20*FIR_TAPS-1:0]           committed_coef,
  input  logic [9:0]                       committed_iunit,
  input  logic [7:0]                       committed_funit,
  input  logic [7:0]                       committed_thresh,
  input  logic [3:0]                       part_busy,
  output logic [3:0]                       part_valid,
  output logic [3:0]                       part_first,
  output logic [3:0][239:0]                part_data,
  output logic [3:0][20*FIR_TAPS-1:0]      part_coef,
  output logic [3:0][9:0]                  part_iunit,
  output logic [3:0][7:0]                  part_funit,
  output logic [3:0][7:0]                  part_thresh,
  output logic                             block_valid,
  output logic                             block_dropped,
  output logic                             drop_event
);

  logic reset_active;

  assign reset_active = !rst_n;

  // INPUT REGISTER
  // Plain flops at the west edge with nothing between pin and flop. The word is taken
  // only if the cutter below is out of reset at the next edge, which is the same as the
  // synchronizer output having been high at this edge.
  logic         in_valid_q;
  logic [239:0] in_data_q;

  always_ff @(posedge clk) begin
    in_valid_q <= in_valid;
    in_data_q <= in_data;
  end

  // BUSY FLAGS
  // Top side of the partitions' dist_busy ports, cleared with the cutter: the partitions
  // leave reset two edges after the top, so until then their ports still carry the flags
  // of the stream before the reset.
  logic [3:0] busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 4'd0;
    end else begin
      busy <= part_busy;
    end
  end

  // A partition counts as busy only once it has been sent a block since reset.
  logic [3:0] served;

  // BLOCK CUTTER
  logic [6:0] word_index;               // of the next word within its block, 0 to 123
  logic [1:0] block_partition;          // partition of the current block
  logic       block_kept;               // current block is sent
  logic       previous_kept;            // block before it is sent
  logic       block_start;
  logic [1:0] current_partition;
  logic [1:0] previous_partition;
  logic       drop;
  logic       current_kept;
  logic       prior_kept;
  logic       lead_out;
  logic [3:0] send;
  logic [3:0] send_first;

  assign block_start = (word_index == 7'd0);
  assign current_partition = block_start ? block_partition + 2'd1 : block_partition;
  assign previous_partition = current_partition - 2'd1;
  assign drop = block_start && busy[current_partition] && served[current_partition];
  assign current_kept = block_start ? !drop : block_kept;
  assign prior_kept = block_start ? block_kept : previous_kept;
  assign lead_out = (word_index[6:2] == 5'd0);

  // Lead-in words go to the new block's partition and, as words 124 to 127, to the
  // partition of the block before it.
  for (genvar k = 0; k < 4; k++) begin : g_send
    assign send[k] = ((current_partition == 2'(k)) && current_kept) || ((previous_partition == 2'(k)) && lead_out && prior_kept);
    assign send_first[k] = (current_partition == 2'(k)) && block_start && current_kept;
  end

  logic [3:0] cut_valid;
  logic [3:0] cut_first;

  // Block -1 counts as dropped, so that words 0 to 3 go to partition 0 alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= 7'd0;
      block_partition <= 2'd3;
      block_kept <= 1'b0;
      previous_kept <= 1'b0;
      cut_valid <= 4'd0;
      cut_first <= 4'd0;
      block_valid <= 1'b0;
      block_dropped <= 1'b0;
      drop_event <= 1'b0;
      served <= 4'd0;
    end else begin
      if (in_valid_q) begin
        served <= served | send_first;
      end
      cut_valid <= in_valid_q ? send : 4'd0;
      cut_first <= in_valid_q ? send_first : 4'd0;
      block_valid <= in_valid_q && block_start;
      block_dropped <= drop;
      drop_event <= in_valid_q && drop;
      if (in_valid_q) begin
        word_index <= (word_index == 7'd123) ? 7'd0 : word_index + 7'd1;
      end
      if (in_valid_q && block_start) begin
        block_partition <= current_partition;
        block_kept <= !drop;
        previous_kept <= block_kept;
      end
    end
  end

  logic [239:0] cut_data;
  logic         cut_clk;

  scfr_clock_gate u_cut_gate (
    .clk          (clk),
    .enable       (in_valid_q),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (cut_clk)
  );

  always_ff @(posedge cut_clk) begin
    cut_data <= in_data_q;
  end

  // SOUTH CHANNEL STAGE A
  logic [3:0]   channel_valid;
  logic [3:0]   channel_first;
  logic [239:0] channel_data;
  logic         channel_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid <= 4'd0;
      channel_first <= 4'd0;
    end else begin
      channel_valid <= cut_valid;
      channel_first <= cut_first;
    end
  end

  scfr_clock_gate u_channel_gate (
    .clk          (clk),
    .enable       (|cut_valid),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    channel_data <= cut_data;
  end

  // PARTITION STAGES
  // One register set below each partition drives its dist_* ports.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 4'd0;
      part_first <= 4'd0;
    end else begin
      part_valid <= channel_valid;
      part_first <= channel_first;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_part
    logic                   part_clk;
    logic [239:0]           data_q;
    logic                   set_clk;
    logic [20*FIR_TAPS-1:0] coef_q;
    logic [9:0]             iunit_q;
    logic [7:0]             funit_q;
    logic [7:0]             thresh_q;

    scfr_clock_gate u_part_gate (
      .clk          (clk),
      .enable       (channel_valid[k]),
      .reset_active (reset_active),
      .scan_en      (scan_en),
      .gated_clk    (part_clk)
    );

    always_ff @(posedge part_clk) begin
      data_q <= channel_data;
    end

    assign part_data[k] = data_q;

    // BLOCK SET
    // Loaded at the edge after the cutter marks a sent block start, which is edge t+2
    // for a first word accepted at edge t.
    scfr_clock_gate u_set_gate (
      .clk          (clk),
      .enable       (cut_first[k]),
      .reset_active (reset_active),
      .scan_en      (scan_en),
      .gated_clk    (set_clk)
    );

    always_ff @(posedge set_clk) begin
      coef_q <= committed_coef;
      iunit_q <= committed_iunit;
      funit_q <= committed_funit;
      thresh_q <= committed_thresh;
    end

    assign part_coef[k] = coef_q;
    assign part_iunit[k] = iunit_q;
    assign part_funit[k] = funit_q;
    assign part_thresh[k] = thresh_q;
  end

endmodule
