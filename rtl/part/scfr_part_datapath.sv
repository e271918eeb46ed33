// Partition datapath: carried-field reconstruction and equalization of two lanes.
module scfr_part_datapath #(
  parameter int FIR_TAPS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic                   in_first,       // pair 0 of a block
  input  logic [29:0]            in_symbol0,     // lane 0, block symbol 2m
  input  logic [29:0]            in_symbol1,     // lane 1, block symbol 2m+1
  input  logic [20*FIR_TAPS-1:0] in_coef,        // the block's set, taken with in_first
  input  logic [9:0]             in_iunit,
  input  logic [7:0]             in_funit,
  input  logic [7:0]             in_thresh,
  output logic                   out_valid,
  output logic                   out_first,
  output logic [31:0]            out_data,
  output logic [1:0]             sat_event,
  output logic [1:0]             symerr_event,
  output logic                   anchor_event
);

  // Symbols that can be the anchor end at 31; its FIR output is pair (31 + c) / 2.
  localparam int CENTER = (FIR_TAPS - 1) / 2;
  localparam int LAST_ANCHOR_PAIR = (31 + CENTER) / 2;
  // Cycles from the FIR output of the anchor pair until the gain register holds the gain.
  localparam int GAIN_LATENCY = 13;
  // The delay line ends where the block's first pair meets its gain.
  localparam int DELAY = LAST_ANCHOR_PAIR + GAIN_LATENCY + 1;
  // Latency from in_valid to out_valid: input 1, ratio 8, look-ahead 6, loop 2, FIR 4,
  // delay line DELAY, output 4; 55 cycles for FIR_TAPS 3 to 5 and 54 for 2.

  // INPUT REGISTERS
  logic        pair_valid;
  logic        pair_first;
  logic [29:0] symbol0;
  logic [29:0] symbol1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
    end else begin
      pair_valid <= in_valid;
      pair_first <= in_valid & in_first;
    end
  end

  always_ff @(posedge clk) begin
    symbol0 <= in_symbol0;
    symbol1 <= in_symbol1;
  end

  // BLOCK SET
  logic                   set_gclk;
  logic [20*FIR_TAPS-1:0] set_coef;
  logic [9:0]             set_iunit;
  logic [15:0]            set_corner;    // 33 U, the corner ring threshold on 2 I
  logic [7:0]             set_funit;
  logic [7:0]             set_thresh;

  scfr_clock_gate u_gate_set (
    .clk          (clk),
    .enable       (in_valid & in_first),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gated_clk    (set_gclk)
  );

  always_ff @(posedge set_gclk) begin
    set_coef <= in_coef;
    set_iunit <= in_iunit;
    set_corner <= {1'b0, in_iunit, 5'b0} + {6'b0, in_iunit};
    set_funit <= in_funit;
    set_thresh <= in_thresh;
  end

  // PREVIOUS INTENSITY
  // Lane 0 divides by the lane-1 intensity of the previous pair.
  logic [9:0] previous_intensity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_intensity <= '0;
    end else if (pair_valid) begin
      previous_intensity <= symbol1[9:0];
    end
  end

  // RATIOS
  logic        ratio_valid;
  logic        ratio_first;
  logic        ratio_first_next;
  logic [31:0] ratio0;
  logic [31:0] ratio1;
  logic        saturated0;
  logic        saturated1;

  scfr_ratio #(
    .UNITY_ON_FIRST (1'b1)
  ) u_ratio0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (pair_valid),
    .in_first         (pair_first),
    .intensity        (previous_intensity),
    .product          (symbol0[29:10]),
    .ratio_valid      (ratio_valid),
    .ratio_first      (ratio_first),
    .ratio_first_next (ratio_first_next),
    .ratio            (ratio0),
    .saturated        (saturated0)
  );

  scfr_ratio #(
    .UNITY_ON_FIRST (1'b0)
  ) u_ratio1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (pair_valid),
    .in_first         (pair_first),
    .intensity        (symbol0[9:0]),
    .product          (symbol1[29:10]),
    .ratio_valid      (),
    .ratio_first      (),
    .ratio_first_next (),
    .ratio            (ratio1),
    .saturated        (saturated1)
  );

  assign sat_event = {saturated1, saturated0};

  // LOOK-AHEAD PRODUCTS
  logic        product_valid;
  logic        product_first;
  logic        product_first_next;
  logic [31:0] product0;
  logic [31:0] product1;

  scfr_lookahead u_lookahead (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .ratio_valid        (ratio_valid),
    .ratio_first        (ratio_first),
    .ratio_first_next   (ratio_first_next),
    .ratio0             (ratio0),
    .ratio1             (ratio1),
    .product_valid      (product_valid),
    .product_first      (product_first),
    .product_first_next (product_first_next),
    .product0           (product0),
    .product1           (product1)
  );

  // START FIELD AND ANCHOR
  logic [8:0] start_amplitude;
  logic       anchor_found;
  logic [5:0] anchor_target;
  logic       anchor_corner;

  scfr_anchor_search #(
    .FIR_TAPS (FIR_TAPS)
  ) u_anchor_search (
    .clk              (clk),
    .rst_n            (rst_n),
    .pair_valid       (pair_valid),
    .pair_first       (pair_first),
    .intensity0       (symbol0[9:0]),
    .intensity1       (symbol1[9:0]),
    .intensity_unit   (set_iunit),
    .corner_threshold (set_corner),
    .field_unit       (set_funit),
    .start_amplitude  (start_amplitude),
    .anchor_found     (anchor_found),
    .anchor_target    (anchor_target),
    .anchor_corner    (anchor_corner),
    .anchor_missing   (anchor_event)
  );

  // CARRIED FIELD
  logic        field_valid;
  logic        field_first;
  logic        field_first_next;
  logic [19:0] field0;
  logic [19:0] field1;

  scfr_carried_field u_field0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .product_first      (product_first),
    .product_first_next (product_first_next),
    .product_valid      (product_valid),
    .product            (product0),
    .start_amplitude    (start_amplitude),
    .field_valid        (field_valid),
    .field_first        (field_first),
    .field_first_next   (field_first_next),
    .field              (field0)
  );

  scfr_carried_field u_field1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .product_first      (product_first),
    .product_first_next (product_first_next),
    .product_valid      (product_valid),
    .product            (product1),
    .start_amplitude    (start_amplitude),
    .field_valid        (),
    .field_first        (),
    .field_first_next   (),
    .field              (field1)
  );

  // FIR
  logic        equalized_valid;
  logic        equalized_first;
  logic [23:0] equalized0;
  logic [23:0] equalized1;

  scfr_fir #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .coefficients     (set_coef),
    .field_valid      (field_valid),
    .field_first      (field_first),
    .field_first_next (field_first_next),
    .field0           (field0),
    .field1           (field1),
    .equalized_valid  (equalized_valid),
    .equalized_first  (equalized_first),
    .equalized0       (equalized0),
    .equalized1       (equalized1)
  );

  // COMMON GAIN
  logic [31:0] gain_next;
  logic        gain_loaded;

  scfr_common_gain u_common_gain (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .equalized_valid (equalized_valid),
    .equalized_first (equalized_first),
    .equalized0      (equalized0),
    .equalized1      (equalized1),
    .anchor_found    (anchor_found),
    .anchor_target   (anchor_target),
    .anchor_corner   (anchor_corner),
    .gain            (gain_next),
    .gain_loaded     (gain_loaded)
  );

  // DELAY LINE
  // A fixed line, so that the gain of a block is known before its first output.
  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_first;
  logic [47:0]      delay_data [DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_first <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], equalized_valid};
      delay_first <= {delay_first[DELAY-2:0], equalized_first};
    end
  end

  always_ff @(posedge clk) begin
    delay_data[0] <= {equalized1, equalized0};
    for (int i = 1; i < DELAY; i++) begin
      delay_data[i] <= delay_data[i-1];
    end
  end

  // GAIN HAND-OVER
  // A block's gain must be complete when its first pair leaves the delay line. This holds
  // while pairs 0 to LAST_ANCHOR_PAIR of a block arrive without a gap.
  logic gain_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_pending <= 1'b0;
    end else begin
      gain_pending <= (gain_pending | gain_loaded) & !delay_first[DELAY-2];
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

  always @(posedge clk) begin
    if (rst_n && checks_armed && delay_first[DELAY-2]) begin
      gain_ready_at_first_output : assert (gain_pending || gain_loaded);
    end
  end

  // OUTPUT
  scfr_output_stage u_output_stage (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .threshold       (set_thresh),
    .gain_next       (gain_next),
    .gain_load       (delay_first[DELAY-2]),
    .equalized_valid (delay_valid[DELAY-1]),
    .equalized_first (delay_first[DELAY-1]),
    .equalized0      (delay_data[DELAY-1][23:0]),
    .equalized1      (delay_data[DELAY-1][47:24]),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_data        (out_data),
    .symerr_event    (symerr_event)
  );

endmodule
