// SCFR block top: distributor, four partitions, collector, configuration and pass-through.
module scfr_top (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         in_valid,
  input  logic [239:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_phase_restart,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic [319:0] pt_in,
  output logic [319:0] pt_out,
  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains 48 to 55 are stitched on the netlist and have no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [55:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [55:0]  scan_out
);

  // Must equal the default of scfr_part, which is instantiated without an override
  localparam int FIR_TAPS = 2;

  // RESET SYNCHRONIZERS
  logic rx_sync_rst_n;
  logic rx_cfg_sync_rst_n;
  logic cfg_sync_rst_n;
  logic cfg_early_rst_n;
  logic tx_sync_rst_n;

  scfr_reset_sync u_rx_reset_sync (
    .clk         (rx_clk),
    .async_rst_n (rx_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rx_sync_rst_n),
    .early_rst_n ()
  );

  // The configuration reset also clears the rx-domain copy of the committed set
  scfr_reset_sync u_rx_cfg_reset_sync (
    .clk         (rx_clk),
    .async_rst_n (cfg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rx_cfg_sync_rst_n),
    .early_rst_n ()
  );

  scfr_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (cfg_sync_rst_n),
    .early_rst_n (cfg_early_rst_n)
  );

  scfr_reset_sync u_tx_reset_sync (
    .clk         (tx_clk),
    .async_rst_n (tx_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (tx_sync_rst_n),
    .early_rst_n ()
  );

  // RX RESET COPIES
  // Every rx register of the top and every partition resets from one of these flops, all
  // loaded from the synchronizer at the same edge. Each unit has its own copy, placed with
  // it: from one flop the reset net spanned the block and missed the far clock gates'
  // enable setup. The partitions' copies are the top side of their rst_n ports, which they
  // register once more. Words are accepted from the edge that loads the copies high, and the
  // partitions' registers leave reset two edges later. Synthesis would merge equal flops,
  // so each one is kept.
  logic [3:0] part_rst_n;
  logic [3:0] column_rst_n;
  logic       distributor_rst_n;
  logic       sequencer_rst_n;
  logic       chain_rst_n;
  logic       rotation_rst_n;
  logic       output_rst_n;
  logic       counters_rst_n;

  for (genvar p = 0; p < 4; p++) begin : g_reset_copy
    (* keep *) always_ff @(posedge rx_clk) part_rst_n[p] <= rx_sync_rst_n;
    (* keep *) always_ff @(posedge rx_clk) column_rst_n[p] <= rx_sync_rst_n;
  end

  (* keep *) always_ff @(posedge rx_clk) distributor_rst_n <= rx_sync_rst_n;
  (* keep *) always_ff @(posedge rx_clk) sequencer_rst_n <= rx_sync_rst_n;
  (* keep *) always_ff @(posedge rx_clk) chain_rst_n <= rx_sync_rst_n;
  (* keep *) always_ff @(posedge rx_clk) rotation_rst_n <= rx_sync_rst_n;
  (* keep *) always_ff @(posedge rx_clk) output_rst_n <= rx_sync_rst_n;
  (* keep *) always_ff @(posedge rx_clk) counters_rst_n <= rx_sync_rst_n;

  // DISTRIBUTOR
  logic [3:0]                  dist_valid;
  logic [3:0]                  dist_first;
  logic [3:0][239:0]           dist_data;
  logic [3:0]                  dist_busy;
  logic [3:0][20*FIR_TAPS-1:0] part_coef;
  logic [3:0][9:0]             part_iunit;
  logic [3:0][7:0]             part_funit;
  logic [3:0][7:0]             part_thresh;
  logic [20*FIR_TAPS-1:0]      committed_coef;
  logic [9:0]                  committed_iunit;
  logic [7:0]                  committed_funit;
  logic [7:0]                  committed_thresh;
  logic                        block_valid;
  logic                        block_dropped;
  logic                        drop_event;

  scfr_distributor #(
    .FIR_TAPS (FIR_TAPS)
  ) u_distributor (
    .clk              (rx_clk),
    .rst_n            (distributor_rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .committed_coef   (committed_coef),
    .committed_iunit  (committed_iunit),
    .committed_funit  (committed_funit),
    .committed_thresh (committed_thresh),
    .part_busy        (dist_busy),
    .part_valid       (dist_valid),
    .part_first       (dist_first),
    .part_data        (dist_data),
    .part_coef        (part_coef),
    .part_iunit       (part_iunit),
    .part_funit       (part_funit),
    .part_thresh      (part_thresh),
    .block_valid      (block_valid),
    .block_dropped    (block_dropped),
    .drop_event       (drop_event)
  );

  // PARTITIONS
  logic [3:0][1:0]  sts_symerr;
  logic [3:0][1:0]  sts_sat;
  logic [3:0]       sts_anchor;
  logic [3:0]       col_valid;
  logic [3:0]       col_first;
  logic [3:0][31:0] col_data;

  scfr_part u_part0 (
    .rx_clk     (rx_clk),
    .rst_n      (part_rst_n[0]),
    .dist_valid (dist_valid[0]),
    .dist_first (dist_first[0]),
    .dist_data  (dist_data[0]),
    .dist_busy  (dist_busy[0]),
    .cfg_coef   (part_coef[0]),
    .cfg_iunit  (part_iunit[0]),
    .cfg_funit  (part_funit[0]),
    .cfg_thresh (part_thresh[0]),
    .sts_symerr (sts_symerr[0]),
    .sts_sat    (sts_sat[0]),
    .sts_anchor (sts_anchor[0]),
    .col_valid  (col_valid[0]),
    .col_first  (col_first[0]),
    .col_data   (col_data[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:0]),
    .scan_out   (scan_out[11:0])
  );

  scfr_part u_part1 (
    .rx_clk     (rx_clk),
    .rst_n      (part_rst_n[1]),
    .dist_valid (dist_valid[1]),
    .dist_first (dist_first[1]),
    .dist_data  (dist_data[1]),
    .dist_busy  (dist_busy[1]),
    .cfg_coef   (part_coef[1]),
    .cfg_iunit  (part_iunit[1]),
    .cfg_funit  (part_funit[1]),
    .cfg_thresh (part_thresh[1]),
    .sts_symerr (sts_symerr[1]),
    .sts_sat    (sts_sat[1]),
    .sts_anchor (sts_anchor[1]),
    .col_valid  (col_valid[1]),
    .col_first  (col_first[1]),
    .col_data   (col_data[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:12]),
    .scan_out   (scan_out[23:12])
  );

  scfr_part u_part2 (
    .rx_clk     (rx_clk),
    .rst_n      (part_rst_n[2]),
    .dist_valid (dist_valid[2]),
    .dist_first (dist_first[2]),
    .dist_data  (dist_data[2]),
    .dist_busy  (dist_busy[2]),
    .cfg_coef   (part_coef[2]),
    .cfg_iunit  (part_iunit[2]),
    .cfg_funit  (part_funit[2]),
    .cfg_thresh (part_thresh[2]),
    .sts_symerr (sts_symerr[2]),
    .sts_sat    (sts_sat[2]),
    .sts_anchor (sts_anchor[2]),
    .col_valid  (col_valid[2]),
    .col_first  (col_first[2]),
    .col_data   (col_data[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[35:24]),
    .scan_out   (scan_out[35:24])
  );

  scfr_part u_part3 (
    .rx_clk     (rx_clk),
    .rst_n      (part_rst_n[3]),
    .dist_valid (dist_valid[3]),
    .dist_first (dist_first[3]),
    .dist_data  (dist_data[3]),
    .dist_busy  (dist_busy[3]),
    .cfg_coef   (part_coef[3]),
    .cfg_iunit  (part_iunit[3]),
    .cfg_funit  (part_funit[3]),
    .cfg_thresh (part_thresh[3]),
    .sts_symerr (sts_symerr[3]),
    .sts_sat    (sts_sat[3]),
    .sts_anchor (sts_anchor[3]),
    .col_valid  (col_valid[3]),
    .col_first  (col_first[3]),
    .col_data   (col_data[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[47:36]),
    .scan_out   (scan_out[47:36])
  );

  // Chains 48 to 55 are the top's own, stitched on the netlist
  assign scan_out[55:48] = 8'd0;

  // STATUS EVENTS
  // Top side of the partitions' sts_* ports, cleared with the counters: the partitions
  // leave reset two edges after the counters, so until then their ports still carry the
  // events of the stream before the reset.
  logic [7:0] symerr_events;
  logic [7:0] sat_events;
  logic [3:0] anchor_events;

  always_ff @(posedge rx_clk) begin
    if (!counters_rst_n) begin
      symerr_events <= 8'd0;
      sat_events <= 8'd0;
      anchor_events <= 4'd0;
    end else begin
      symerr_events <= sts_symerr;
      sat_events <= sts_sat;
      anchor_events <= sts_anchor;
    end
  end

  // COLLECTOR
  scfr_collector u_collector (
    .clk               (rx_clk),
    .column_rst_n      (column_rst_n),
    .sequencer_rst_n   (sequencer_rst_n),
    .chain_rst_n       (chain_rst_n),
    .rotation_rst_n    (rotation_rst_n),
    .output_rst_n      (output_rst_n),
    .scan_en           (scan_en),
    .block_valid       (block_valid),
    .block_dropped     (block_dropped),
    .col_valid         (col_valid),
    .col_first         (col_first),
    .col_data          (col_data),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_phase_restart (out_phase_restart)
  );

  // COUNTERS
  logic [3:0]  counter_clear;
  logic [31:0] count_symerr;
  logic [31:0] count_saturate;
  logic [31:0] count_anchor;
  logic [31:0] count_drop;

  scfr_counters u_counters (
    .rx_clk         (rx_clk),
    .rst_n          (counters_rst_n),
    .symerr_events  (symerr_events),
    .sat_events     (sat_events),
    .anchor_events  (anchor_events),
    .drop_event     (drop_event),
    .clear_toggle   (counter_clear),
    .count_symerr   (count_symerr),
    .count_saturate (count_saturate),
    .count_anchor   (count_anchor),
    .count_drop     (count_drop)
  );

  // CONFIGURATION
  scfr_config #(
    .FIR_TAPS (FIR_TAPS)
  ) u_config (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_sync_rst_n),
    .cfg_early_rst_n  (cfg_early_rst_n),
    .rx_clk           (rx_clk),
    .rx_cfg_rst_n     (rx_cfg_sync_rst_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .committed_coef   (committed_coef),
    .committed_iunit  (committed_iunit),
    .committed_funit  (committed_funit),
    .committed_thresh (committed_thresh),
    .counter_clear    (counter_clear),
    .count_symerr     (count_symerr),
    .count_saturate   (count_saturate),
    .count_anchor     (count_anchor),
    .count_drop       (count_drop),
    .scan_en          (scan_en)
  );

  // PASS-THROUGH
  scfr_passthrough u_passthrough (
    .tx_clk (tx_clk),
    .rst_n  (tx_sync_rst_n),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

endmodule
