// AXI4-Lite register port with the staged set, the commit and the committed set on rx_clk.
module scfr_config #(
  parameter int FIR_TAPS = 2
) (
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   cfg_early_rst_n,
  input  logic                   rx_clk,
  input  logic                   rx_cfg_rst_n,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  // WSTRB and the unassigned data bits have no function: every write is a full word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [20*FIR_TAPS-1:0] committed_coef,
  output logic [9:0]             committed_iunit,
  output logic [7:0]             committed_funit,
  output logic [7:0]             committed_thresh,
  output logic [3:0]             counter_clear,
  input  logic [31:0]            count_symerr,
  input  logic [31:0]            count_saturate,
  input  logic [31:0]            count_anchor,
  input  logic [31:0]            count_drop,
  input  logic                   scan_en
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCALE = 12'h010;
  localparam logic [11:0] ADDR_THRESH = 12'h014;
  localparam logic [11:0] ADDR_COEF = 12'h020;
  localparam logic [11:0] ADDR_COMMIT = 12'h040;
  localparam logic [11:0] ADDR_COUNT_SYMERR = 12'h100;
  localparam logic [11:0] ADDR_COUNT_SATURATE = 12'h104;
  localparam logic [11:0] ADDR_COUNT_ANCHOR = 12'h108;
  localparam logic [11:0] ADDR_COUNT_DROP = 12'h10C;

  localparam logic [31:0] ID_VALUE = 32'h5CF0_0000 + 32'(FIR_TAPS);
  localparam int MAIN_TAP = (FIR_TAPS - 1) / 2;
  localparam logic [9:0] DEFAULT_IUNIT = 10'd20;
  localparam logic [7:0] DEFAULT_FUNIT = 8'd72;
  localparam logic [7:0] DEFAULT_THRESH = 8'd12;
  localparam logic [19:0] UNIT_COEF = 20'h00100;
  localparam logic [20*FIR_TAPS-1:0] DEFAULT_COEFS = (20 * FIR_TAPS)'(UNIT_COEF) << (20 * MAIN_TAP);

  // Cfg cycles from the COMMIT handshake to its response. The toggle flips with two left
  // and BVALID rises with one left, which places the rx load on edge c0 + 17 and keeps the
  // staged set still until then.
  localparam logic [2:0] COMMIT_CYCLES = 3'd6;

  logic cfg_reset_active;
  logic rx_reset_active;

  assign cfg_reset_active = !cfg_rst_n;
  assign rx_reset_active = !rx_cfg_rst_n;

  // INPUT REGISTERS
  // No reset, so that nothing stands between pin and flop. The reset channel state below
  // decides whether a registered VALID is used. BREADY and RREADY are the exception, see
  // the response flops.
  logic [11:0] write_address;
  logic [9:0]  write_low;
  logic [9:0]  write_high;
  logic        awvalid_seen;
  logic        wvalid_seen;
  logic [11:0] read_address;
  logic        arvalid_seen;

  always_ff @(posedge cfg_clk) begin
    write_address <= s_axi_awaddr;
    write_low <= s_axi_wdata[9:0];
    write_high <= s_axi_wdata[25:16];
    awvalid_seen <= s_axi_awvalid;
    wvalid_seen <= s_axi_wvalid;
    read_address <= s_axi_araddr;
    arvalid_seen <= s_axi_arvalid;
  end

  // WRITE CHANNEL
  // READY is raised for one cycle after both VALIDs are registered, so the handshake is
  // certain at the edge that ends it, and the write takes effect at that edge. The VALIDs
  // registered at that edge still belong to the finished transfer, so the channel is not
  // idle again until its response has gone.
  // BREADY and RREADY reach the response flops through one gate, the only logic after an
  // input pin of this port. Registered, they could end a response only one cycle after
  // its handshake, and a master that keeps READY high would take a second response. The
  // gate fits easily in the 818 ps that the 1,000 ps input delay leaves.
  // READY is set only while cfg_early_rst_n, the reset one edge ahead of cfg_rst_n, is
  // high, so it is 0 at every edge at which the reset clears the port (cfg_clk edges a+3
  // to r+4); the VALIDs registered before a reset are then taken after it.
  logic       write_ready;
  logic       write_idle;
  logic       write_is_commit;
  logic       write_response_due;
  logic [2:0] commit_count;
  logic       commit_toggle;

  assign write_idle = !write_ready && !s_axi_bvalid && commit_count == 3'd0;
  assign write_is_commit = write_address == ADDR_COMMIT;
  assign write_response_due = (write_ready && !write_is_commit) || commit_count == 3'd1;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      commit_count <= 3'd0;
      commit_toggle <= 1'b0;
    end else begin
      write_ready <= write_idle && awvalid_seen && wvalid_seen && cfg_early_rst_n;
      s_axi_bvalid <= write_response_due || (s_axi_bvalid && !s_axi_bready);
      if (write_ready && write_is_commit)
        commit_count <= COMMIT_CYCLES;
      else if (commit_count != 3'd0)
        commit_count <= commit_count - 3'd1;
      if (commit_count == 3'd2)
        commit_toggle <= !commit_toggle;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_bresp = 2'b00;

  // READ CHANNEL
  logic read_ready;
  logic read_idle;

  assign read_idle = !read_ready && !s_axi_rvalid;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_ready <= read_idle && arvalid_seen && cfg_early_rst_n;
      s_axi_rvalid <= read_ready || (s_axi_rvalid && !s_axi_rready);
    end
  end

  assign s_axi_arready = read_ready;
  assign s_axi_rresp = 2'b00;

  // STAGED SET
  logic                   scale_write;
  logic                   thresh_write;
  logic                   scale_clk;
  logic [9:0]             staged_iunit;
  logic [7:0]             staged_funit;
  logic [7:0]             staged_thresh;
  logic [20*FIR_TAPS-1:0] staged_coef;

  assign scale_write = write_ready && write_address == ADDR_SCALE;
  assign thresh_write = write_ready && write_address == ADDR_THRESH;

  scfr_clock_gate u_scale_gate (
    .clk          (cfg_clk),
    .enable       (scale_write),
    .reset_active (cfg_reset_active),
    .scan_en      (scan_en),
    .gated_clk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!cfg_rst_n) begin
      staged_iunit <= DEFAULT_IUNIT;
      staged_funit <= DEFAULT_FUNIT;
    end else begin
      staged_iunit <= write_low;
      staged_funit <= write_high[7:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      staged_thresh <= DEFAULT_THRESH;
    else if (thresh_write)
      staged_thresh <= write_low[7:0];
  end

  for (genvar k = 0; k < FIR_TAPS; k++) begin : g_tap
    localparam logic [19:0] DEFAULT_TAP = (k == MAIN_TAP) ? UNIT_COEF : 20'd0;

    logic        tap_write;
    logic        tap_clk;
    logic [19:0] tap;

    assign tap_write = write_ready && write_address == ADDR_COEF + 12'(4 * k);

    scfr_clock_gate u_tap_gate (
      .clk          (cfg_clk),
      .enable       (tap_write),
      .reset_active (cfg_reset_active),
      .scan_en      (scan_en),
      .gated_clk    (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (!cfg_rst_n)
        tap <= DEFAULT_TAP;
      else
        tap <= {write_high, write_low};
    end

    assign staged_coef[20*k +: 20] = tap;
  end

  // COUNTER CLEARS
  // Each clear is a one-cycle request, so that a cfg reset, which drives the requests to
  // zero, never looks like a clear to the rx side.
  logic [3:0] clear_write;

  assign clear_write[0] = write_ready && write_address == ADDR_COUNT_SYMERR;
  assign clear_write[1] = write_ready && write_address == ADDR_COUNT_SATURATE;
  assign clear_write[2] = write_ready && write_address == ADDR_COUNT_ANCHOR;
  assign clear_write[3] = write_ready && write_address == ADDR_COUNT_DROP;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      counter_clear <= 4'd0;
    else
      counter_clear <= clear_write;
  end

  // READ DATA
  // Counters are sampled straight from their rx_clk registers, a synchronous crossing.
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (read_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_SCALE: read_value = {8'd0, staged_funit, 6'd0, staged_iunit};
      ADDR_THRESH: read_value = {24'd0, staged_thresh};
      ADDR_COUNT_SYMERR: read_value = count_symerr;
      ADDR_COUNT_SATURATE: read_value = count_saturate;
      ADDR_COUNT_ANCHOR: read_value = count_anchor;
      ADDR_COUNT_DROP: read_value = count_drop;
      default: read_value = 32'd0;
    endcase
    for (int k = 0; k < FIR_TAPS; k++) begin
      if (read_address == ADDR_COEF + 12'(4 * k))
        read_value = {6'd0, staged_coef[20*k+10 +: 10], 6'd0, staged_coef[20*k +: 10]};
    end
  end

  scfr_clock_gate u_read_gate (
    .clk          (cfg_clk),
    .enable       (read_ready),
    .reset_active (cfg_reset_active),
    .scan_en      (scan_en),
    .gated_clk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!cfg_rst_n)
      s_axi_rdata <= 32'd0;
    else
      s_axi_rdata <= read_value;
  end

  // COMMITTED SET
  // The toggle flips at a cfg edge and is first seen by the rx edge after it, one rx cycle
  // into the cfg cycle. Three rx samples put the load on the rx edge c0 + 17.
  logic [2:0] commit_seen;
  logic       commit_load;
  logic       commit_clk;

  always_ff @(posedge rx_clk) begin
    if (!rx_cfg_rst_n)
      commit_seen <= 3'd0;
    else
      commit_seen <= {commit_seen[1:0], commit_toggle};
  end

  assign commit_load = commit_seen[2] ^ commit_seen[1];

  scfr_clock_gate u_commit_gate (
    .clk          (rx_clk),
    .enable       (commit_load),
    .reset_active (rx_reset_active),
    .scan_en      (scan_en),
    .gated_clk    (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!rx_cfg_rst_n) begin
      committed_coef <= DEFAULT_COEFS;
      committed_iunit <= DEFAULT_IUNIT;
      committed_funit <= DEFAULT_FUNIT;
      committed_thresh <= DEFAULT_THRESH;
    end else begin
      committed_coef <= staged_coef;
      committed_iunit <= staged_iunit;
      committed_funit <= staged_funit;
      committed_thresh <= staged_thresh;
    end
  end

endmodule
