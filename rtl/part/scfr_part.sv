// Partition of two lanes: input buffers, read schedule and field datapath.
module scfr_part #(
  parameter int FIR_TAPS = 2
) (
  input  logic                   rx_clk,
  input  logic                   rst_n,
  input  logic                   dist_valid,
  input  logic                   dist_first,
  input  logic [239:0]           dist_data,
  output logic                   dist_busy,
  input  logic [20*FIR_TAPS-1:0] cfg_coef,
  input  logic [9:0]             cfg_iunit,
  input  logic [7:0]             cfg_funit,
  input  logic [7:0]             cfg_thresh,
  output logic [1:0]             sts_symerr,
  output logic [1:0]             sts_sat,
  output logic                   sts_anchor,
  output logic                   col_valid,
  output logic                   col_first,
  output logic [31:0]            col_data,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_mode,
  input  logic [11:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]            scan_out
);

  // RESET
  logic part_rst_n;
  logic reset_active;

  always_ff @(posedge rx_clk) begin
    part_rst_n <= rst_n;
  end

  assign reset_active = !part_rst_n;

  // INPUT REGISTERS
  logic         word_valid;
  logic         word_first;
  logic [239:0] word_data;
  logic         word_clk;

  always_ff @(posedge rx_clk) begin
    if (!part_rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      word_valid <= dist_valid;
      word_first <= dist_first;
    end
  end

  scfr_clock_gate u_word_gate (
    .clk          (rx_clk),
    .enable       (dist_valid),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= dist_data;
  end

  // READ CONTROL
  logic       write_valid;
  logic [6:0] write_word;
  logic       write_slot;
  logic       read_issue;
  logic [7:0] read_word;
  logic       read_slot;
  logic       read_block_start;

  scfr_read_control u_read_control (
    .clk              (rx_clk),
    .rst_n            (part_rst_n),
    .dist_valid       (dist_valid),
    .dist_first       (dist_first),
    .word_valid       (word_valid),
    .word_first       (word_first),
    .write_valid      (write_valid),
    .write_word       (write_word),
    .write_slot       (write_slot),
    .read_issue       (read_issue),
    .read_word        (read_word),
    .read_slot        (read_slot),
    .read_block_start (read_block_start),
    .dist_busy        (dist_busy)
  );

  // INPUT BUFFERS
  // Lane 0 takes the even symbols of the word and lane 1 the odd ones.
  logic [1:0][119:0] lane_symbols;
  logic [1:0]        lane_valid;
  logic [1:0][59:0]  lane_data;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar slot = 0; slot < 4; slot++) begin : g_symbol
      assign lane_symbols[lane][30*slot +: 30] = word_data[30*(2*slot+lane) +: 30];
    end

    scfr_input_buffer u_input_buffer (
      .clk           (rx_clk),
      .rst_n         (part_rst_n),
      .scan_en       (scan_en),
      .write_valid   (write_valid),
      .write_word    (write_word),
      .write_slot    (write_slot),
      .write_symbols (lane_symbols[lane]),
      .read_issue    (read_issue),
      .read_word     (read_word),
      .read_slot     (read_slot),
      .read_valid    (lane_valid[lane]),
      .read_data     (lane_data[lane])
    );
  end

  // BLOCK SET
  // The configuration inputs are registered only at the first read of a block, so the
  // set stays with that block while the distributor moves on to the next one.
  logic [20*FIR_TAPS-1:0] block_coef;
  logic [9:0]             block_iunit;
  logic [7:0]             block_funit;
  logic [7:0]             block_thresh;
  logic                   set_clk;

  scfr_clock_gate u_set_gate (
    .clk          (rx_clk),
    .enable       (read_block_start),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (set_clk)
  );

  always_ff @(posedge set_clk) begin
    block_coef <= cfg_coef;
    block_iunit <= cfg_iunit;
    block_funit <= cfg_funit;
    block_thresh <= cfg_thresh;
  end

  // SYMBOL PAIRS
  // Each lane word gives two pairs on consecutive cycles, lower symbols first.
  logic [2:0]  block_start_pipe;        // aligned with the read register
  logic        upper_pending;
  logic        symbol_valid;
  logic        symbol_first;
  logic [29:0] symbol0;
  logic [29:0] symbol1;
  logic        symbol_load;
  logic        symbol_clk;

  always_ff @(posedge rx_clk) begin
    if (!part_rst_n) begin
      block_start_pipe <= 3'b000;
      upper_pending <= 1'b0;
      symbol_valid <= 1'b0;
      symbol_first <= 1'b0;
    end else begin
      block_start_pipe <= {block_start_pipe[1:0], read_block_start};
      upper_pending <= lane_valid[0];
      symbol_valid <= symbol_load;
      symbol_first <= block_start_pipe[2];
    end
  end

  assign symbol_load = lane_valid[0] || upper_pending;

  scfr_clock_gate u_symbol_gate (
    .clk          (rx_clk),
    .enable       (symbol_load),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    symbol0 <= lane_valid[0] ? lane_data[0][29:0] : lane_data[0][59:30];
    symbol1 <= lane_valid[0] ? lane_data[1][29:0] : lane_data[1][59:30];
  end

  // Registers power up with any value, and so does the reset's own pipeline for its first few edges, so the
  // checks start once the reset has been low for eight edges in a row.
  logic [3:0] reset_edges = 4'd0;
  logic       checks_armed;

  always_ff @(posedge rx_clk) begin
    if (!reset_edges[3]) begin
      reset_edges <= part_rst_n ? 4'd0 : reset_edges + 4'd1;
    end
  end

  assign checks_armed = reset_edges[3];

  lanes_aligned: assert property (@(posedge rx_clk) disable iff (!part_rst_n || !checks_armed) lane_valid[0] == lane_valid[1]);

  // DATAPATH
  logic        out_valid;
  logic        out_first;
  logic [31:0] out_data;
  logic [1:0]  sat_event;
  logic [1:0]  symerr_event;
  logic        anchor_event;

  scfr_part_datapath #(
    .FIR_TAPS (FIR_TAPS)
  ) u_datapath (
    .clk          (rx_clk),
    .rst_n        (part_rst_n),
    .scan_en      (scan_en),
    .in_valid     (symbol_valid),
    .in_first     (symbol_first),
    .in_symbol0   (symbol0),
    .in_symbol1   (symbol1),
    .in_coef      (block_coef),
    .in_iunit     (block_iunit),
    .in_funit     (block_funit),
    .in_thresh    (block_thresh),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_data     (out_data),
    .sat_event    (sat_event),
    .symerr_event (symerr_event),
    .anchor_event (anchor_event)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge rx_clk) begin
    if (!part_rst_n) begin
      col_valid <= 1'b0;
      col_first <= 1'b0;
      sts_symerr <= 2'b00;
      sts_sat <= 2'b00;
      sts_anchor <= 1'b0;
    end else begin
      col_valid <= out_valid;
      col_first <= out_first;
      sts_symerr <= symerr_event;
      sts_sat <= sat_event;
      sts_anchor <= anchor_event;
    end
  end

  always_ff @(posedge rx_clk) begin
    col_data <= out_data;
  end

  // SCAN
  // Chains are stitched on the netlist.
  assign scan_out = 12'd0;

endmodule
