`timescale 1ps/1ps
// Unit testbench of the configuration port, the event counters and the pass-through.
module scfr_config_tb #(
  parameter int FIR_TAPS  // run.sh passes the value of rtl/top/scfr_top.sv
);

  // EXPECTED TIMING, in rx edges from the edge c0 at which VALID is first sampled
  localparam int WRITE_ACCEPT = 4;
  localparam int WRITE_RESPONSE = 6;
  localparam int COMMIT_RESPONSE = 18;
  localparam int READ_ACCEPT = 4;
  localparam int READ_RESPONSE = 6;
  localparam int CLEAR_EDGE = 5;
  localparam int COUNT_LATENCY = 3;

  // RESET TIMING, in edges of the domain's own clock
  // With a the last edge before a reset pin falls and r the last before it rises, every
  // register reset straight from its synchronizer is cleared at edges a+3 to r+4, and the AXI
  // handshake of a VALID held through the release is at cfg edge r+6 (SCFR interface, section
  // Resets).
  localparam int RESET_CLEAR_FIRST = 3;
  localparam int RESET_CLEAR_LAST = 4;
  localparam int RELEASE_HANDSHAKE = 6;

  // The pins start low without a falling edge, so the synchronizers first clear at their first
  // clock edge, as after a fall at edge 0. Power-up is therefore taken as a = 0, and a register
  // is judged only after edge a+3, the first at which its reset is certain. The AXI monitor
  // samples at cfg edges, so it starts at cfg edge 4 (rx edge 8), and the pass-through monitor
  // at tx edge 4.
  localparam int PORT_CHECK_FIRST = 2 * (RESET_CLEAR_FIRST + 1);
  localparam int PT_CHECK_FIRST = RESET_CLEAR_FIRST + 1;

  localparam logic [31:0] ID_VALUE = 32'h5CF0_0000 + 32'(FIR_TAPS);
  localparam int MAIN_TAP = (FIR_TAPS - 1) / 2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCALE = 12'h010;
  localparam logic [11:0] ADDR_THRESH = 12'h014;
  localparam logic [11:0] ADDR_COEF = 12'h020;
  localparam logic [11:0] ADDR_COMMIT = 12'h040;
  localparam logic [11:0] ADDR_COUNT = 12'h100;

  localparam longint COUNT_MAX = 64'hFFFF_FFFF;

  // Set to 16 by +wrong_commit_edge, which must make the run fail.
  int commit_offset = 17;
  int errors = 0;

  // CLOCKS
  // cfg_clk rises with every even rx edge. pre_rx_edge fires 1 ps before each rx edge and
  // next_edge holds that edge's number, so a sample there is what the flops see.
  logic rx_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tx_clk = 1'b0;
  int   rx_edge = -1;
  int   next_edge = 0;
  int   tx_edge = -1;
  int   next_tx_edge = 0;
  event pre_rx_edge;
  event pre_tx_edge;

  initial begin
    forever begin
      #453;
      next_edge = rx_edge + 1;
      ->pre_rx_edge;
      #1;
      rx_edge = rx_edge + 1;
      rx_clk = 1'b1;
      cfg_clk = (rx_edge % 2 == 0);
      #455;
      rx_clk = 1'b0;
    end
  end

  initial begin
    #137;
    forever begin
      #499;
      next_tx_edge = tx_edge + 1;
      ->pre_tx_edge;
      #1;
      tx_edge = tx_edge + 1;
      tx_clk = 1'b1;
      #500;
      tx_clk = 1'b0;
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %s (rx edge %0d)", message, rx_edge);
    errors = errors + 1;
  endtask

  initial begin
    #200_000_000;
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // RESETS
  logic cfg_rst_pin = 1'b0;
  logic rx_rst_pin = 1'b0;
  logic tx_rst_pin = 1'b0;
  logic cfg_rst_n;
  logic cfg_early_rst_n;
  logic rx_cfg_rst_n;
  logic rx_rst_n;
  logic tx_rst_n;

  scfr_reset_sync u_cfg_sync (.clk(cfg_clk), .async_rst_n(cfg_rst_pin), .test_mode(1'b0), .sync_rst_n(cfg_rst_n),
                              .early_rst_n(cfg_early_rst_n));
  scfr_reset_sync u_rx_cfg_sync (.clk(rx_clk), .async_rst_n(cfg_rst_pin), .test_mode(1'b0), .sync_rst_n(rx_cfg_rst_n),
                                 .early_rst_n());
  scfr_reset_sync u_rx_sync (.clk(rx_clk), .async_rst_n(rx_rst_pin), .test_mode(1'b0), .sync_rst_n(rx_rst_n),
                             .early_rst_n());
  scfr_reset_sync u_tx_sync (.clk(tx_clk), .async_rst_n(tx_rst_pin), .test_mode(1'b0), .sync_rst_n(tx_rst_n),
                             .early_rst_n());

  // RESET WINDOWS
  // Entry i of a domain holds a and r of its i-th reset, in that domain's clock edges (cfg edge n
  // is rx edge 2n). Entry 0 is power-up.
  localparam int RX = 0;      // rx_rst_n on rx_clk
  localparam int RX_CFG = 1;  // cfg_rst_n on rx_clk
  localparam int CFG = 2;     // cfg_rst_n on cfg_clk
  localparam int TX = 3;      // tx_rst_n on tx_clk
  localparam int STILL_LOW = 1 << 30;

  int reset_fall [4][16];
  int reset_rise [4][16];
  int reset_count [4];

  initial begin
    for (int d = 0; d < 4; d++) begin
      reset_fall[d][0] = 0;
      reset_rise[d][0] = STILL_LOW;
      reset_count[d] = 1;
    end
  end

  // A reset beyond the table is counted, and the end of the run fails on it.
  task automatic mark_reset(input int domain, input int edge_number, input logic level);
    if (!level && reset_count[domain] < 16) begin
      reset_fall[domain][reset_count[domain]] = edge_number;
      reset_rise[domain][reset_count[domain]] = STILL_LOW;
    end else if (level && reset_count[domain] <= 16) begin
      reset_rise[domain][reset_count[domain]-1] = edge_number;
    end
    if (!level)
      reset_count[domain] = reset_count[domain] + 1;
  endtask

  task automatic set_rx_reset(input logic level);
    rx_rst_pin = level;
    mark_reset(RX, rx_edge, level);
  endtask

  task automatic set_cfg_reset(input logic level);
    cfg_rst_pin = level;
    mark_reset(RX_CFG, rx_edge, level);
    mark_reset(CFG, rx_edge / 2, level);
  endtask

  task automatic set_tx_reset(input logic level);
    tx_rst_pin = level;
    mark_reset(TX, tx_edge, level);
  endtask

  function automatic int last_fall(input int domain);
    return reset_fall[domain][reset_count[domain] > 16 ? 15 : reset_count[domain]-1];
  endfunction

  function automatic int last_rise(input int domain);
    return reset_rise[domain][reset_count[domain] > 16 ? 15 : reset_count[domain]-1];
  endfunction

  // 1 if registers reset straight from the domain's synchronizer are cleared at this edge, x
  // before power-up has certainly reached them
  function automatic logic cleared_at(input int domain, input int edge_number);
    logic cleared;
    cleared = (edge_number < RESET_CLEAR_FIRST) ? 1'bx : 1'b0;
    for (int i = 0; i < reset_count[domain] && i < 16; i++) begin
      if (edge_number >= reset_fall[domain][i] + RESET_CLEAR_FIRST
          && edge_number <= reset_rise[domain][i] + RESET_CLEAR_LAST)
        cleared = 1'b1;
    end
    return cleared;
  endfunction

  // DESIGN
  logic [11:0]  s_axi_awaddr = 12'd0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = 32'd0;
  logic [3:0]   s_axi_wstrb = 4'd0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [11:0]  s_axi_araddr = 12'd0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [20*FIR_TAPS-1:0] committed_coef;
  logic [9:0]   committed_iunit;
  logic [7:0]   committed_funit;
  logic [7:0]   committed_thresh;
  logic [3:0]   counter_clear;
  logic [31:0]  count_symerr;
  logic [31:0]  count_saturate;
  logic [31:0]  count_anchor;
  logic [31:0]  count_drop;
  logic [7:0]   symerr_events = 8'd0;
  logic [7:0]   sat_events = 8'd0;
  logic [3:0]   anchor_events = 4'd0;
  logic         drop_event = 1'b0;
  logic [319:0] pt_in = 320'd0;
  logic [319:0] pt_out;

  scfr_config #(
    .FIR_TAPS (FIR_TAPS)
  ) dut_config (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .cfg_early_rst_n  (cfg_early_rst_n),
    .rx_clk           (rx_clk),
    .rx_cfg_rst_n     (rx_cfg_rst_n),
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
    .scan_en          (1'b0)
  );

  // The top resets the counters one flop after the synchronizer (counters_rst_n), this bench straight from it
  scfr_counters dut_counters (
    .rx_clk         (rx_clk),
    .rst_n          (rx_rst_n),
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

  scfr_passthrough dut_passthrough (
    .tx_clk (tx_clk),
    .rst_n  (tx_rst_n),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // DEFAULTS AND STAGED SET
  localparam logic [20*FIR_TAPS-1:0] DEFAULT_COEF = (20*FIR_TAPS)'(20'h00100) << (20 * MAIN_TAP);

  function automatic logic [19:0] tap_field(input logic [31:0] word);
    return {word[25:16], word[9:0]};
  endfunction

  // AXI MONITOR
  int write_accepts = 0;
  int write_responses = 0;
  int read_accepts = 0;
  int read_responses = 0;
  int abandoned_writes = 0;
  int abandoned_reads = 0;
  logic cfg_port_cleared = 1'b1;
  logic b_waiting = 1'b0;
  logic r_waiting = 1'b0;
  logic [31:0] r_waiting_data = 32'd0;

  // Icarus misreads $isunknown of a concatenation, so every output is tested alone.
  function automatic logic axi_unknown();
    return $isunknown(s_axi_awready) || $isunknown(s_axi_wready) || $isunknown(s_axi_bvalid) || $isunknown(s_axi_bresp)
           || $isunknown(s_axi_arready) || $isunknown(s_axi_rvalid) || $isunknown(s_axi_rresp) || $isunknown(s_axi_rdata);
  endfunction

  // Checks start once the reset has reached the port flops.
  always @(pre_rx_edge) begin
    if (next_edge % 2 == 0 && next_edge >= PORT_CHECK_FIRST) begin
      if (axi_unknown())
        fail("AXI output unknown after the reset reached the port");
      if (s_axi_awready !== s_axi_wready)
        fail("AWREADY and WREADY differ");
      if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid))
        fail("AWREADY without AWVALID and WVALID");
      if (s_axi_arready && !s_axi_arvalid)
        fail("ARREADY without ARVALID");
      // A response still waiting at the first edge that clears the port is lost (SCFR
      // interface, Resets), so its fall is judged only outside the reset.
      if (b_waiting && !s_axi_bvalid && !cfg_port_cleared)
        fail("BVALID fell before BREADY");
      if (r_waiting && (!s_axi_rvalid || s_axi_rdata !== r_waiting_data) && !cfg_port_cleared)
        fail("RVALID fell or RDATA changed before RREADY");
      b_waiting = s_axi_bvalid && !s_axi_bready;
      r_waiting = s_axi_rvalid && !s_axi_rready;
      r_waiting_data = s_axi_rdata;
      if (s_axi_bresp !== 2'b00 || s_axi_rresp !== 2'b00)
        fail("response not OKAY");
      if (s_axi_awready)
        write_accepts = write_accepts + 1;
      if (s_axi_arready)
        read_accepts = read_accepts + 1;
      if (s_axi_bvalid && s_axi_bready)
        write_responses = write_responses + 1;
      if (s_axi_rvalid && s_axi_rready)
        read_responses = read_responses + 1;
      if (write_responses > write_accepts || read_responses > read_accepts)
        fail("response without a transfer");
      if (cfg_port_cleared && (s_axi_awready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("AXI activity with cfg reset active");
      if (cleared_at(CFG, next_edge / 2) === 1'b1 && (s_axi_awready || s_axi_arready))
        fail("READY at a cfg edge that clears the port");
      cfg_port_cleared = cleared_at(CFG, next_edge / 2);
    end
  end

  // COMMIT MONITOR
  logic [20*FIR_TAPS+25:0] committed_last = '0;
  int          commit_loads = 0;
  int          commit_load_edge = -1;
  logic        committed_known = 1'b0;

  always @(pre_rx_edge) begin
    if (committed_known && !cleared_at(RX_CFG, next_edge)
        && {committed_coef, committed_iunit, committed_funit, committed_thresh} != committed_last) begin
      commit_loads = commit_loads + 1;
      commit_load_edge = next_edge - 1;
    end
    committed_last = {committed_coef, committed_iunit, committed_funit, committed_thresh};
    committed_known = !cleared_at(RX_CFG, next_edge);
  end

  // EVENT DRIVER AND COUNTER MODEL
  // The model adds the events sampled at each rx edge; an rx reset at that edge zeroes it,
  // and a clear at that edge leaves only that edge's events.
  int     event_mode = 0;
  longint model_count [4];
  longint model_history [4][0:COUNT_LATENCY];
  int     model_clear_edge [4];
  int     check_counts_after = 1 << 30;
  int     rx_reset_last = 0;
  logic   rx_cleared;

  always @(posedge rx_clk) begin
    #100;
    if (event_mode == 0) begin
      symerr_events = 8'd0;
      sat_events = 8'd0;
      anchor_events = 4'd0;
      drop_event = 1'b0;
    end else begin
      symerr_events = 8'($urandom);
      sat_events = 8'($urandom);
      anchor_events = 4'($urandom);
      drop_event = 1'($urandom);
      if (event_mode == 2) begin
        symerr_events[0] = 1'b1;
        sat_events[3] = 1'b1;
        anchor_events[2] = 1'b1;
        drop_event = 1'b1;
      end
    end
  end

  function automatic int event_total(input int index);
    case (index)
      0: return $countones(symerr_events);
      1: return $countones(sat_events);
      2: return $countones(anchor_events);
      default: return $countones(drop_event);
    endcase
  endfunction

  function automatic logic [31:0] count_output(input int index);
    case (index)
      0: return count_symerr;
      1: return count_saturate;
      2: return count_anchor;
      default: return count_drop;
    endcase
  endfunction

  initial begin
    for (int i = 0; i < 4; i++) begin
      model_count[i] = 0;
      model_clear_edge[i] = -1;
    end
  end

  always @(pre_rx_edge) begin
    rx_cleared = cleared_at(RX, next_edge);
    if (rx_cleared !== 1'b0)
      rx_reset_last = next_edge;
    for (int i = 0; i < 4; i++) begin
      for (int d = COUNT_LATENCY; d > 0; d--) begin
        model_history[i][d] = model_history[i][d-1];
      end
      if (rx_cleared !== 1'b0) begin
        model_count[i] = 0;
      end else begin
        if (model_clear_edge[i] == next_edge)
          model_count[i] = 0;
        model_count[i] = model_count[i] + longint'(event_total(i));
        if (model_count[i] > COUNT_MAX)
          model_count[i] = COUNT_MAX;
      end
      model_history[i][0] = model_count[i];
      // Output seen before edge e holds the events sampled up to edge e - COUNT_LATENCY.
      if (next_edge > check_counts_after && next_edge > rx_reset_last + COUNT_LATENCY + 1) begin
        if (longint'(count_output(i)) != model_history[i][COUNT_LATENCY])
          fail($sformatf("counter %0d is %0d, model %0d", i, count_output(i), model_history[i][COUNT_LATENCY]));
      end
    end
  end

  // PASS-THROUGH MONITOR
  logic [319:0] pt_sampled [0:1];

  always @(posedge tx_clk) begin
    #100;
    for (int w = 0; w < 10; w++) begin
      pt_in[32*w +: 32] = $urandom;
    end
  end

  always @(pre_tx_edge) begin
    if (next_tx_edge >= PT_CHECK_FIRST) begin
      if (pt_out !== ((!cleared_at(TX, next_tx_edge - 1) && !cleared_at(TX, next_tx_edge - 2)) ? pt_sampled[1] : 320'd0))
        fail($sformatf("pt_out wrong at tx edge %0d", next_tx_edge));
    end
    pt_sampled[1] = pt_sampled[0];
    pt_sampled[0] = pt_in;
  end

  // AXI MASTER
  task automatic wait_until(input int edge_number);
    while (rx_edge < edge_number) begin
      @(posedge rx_clk);
    end
    if (rx_edge != edge_number)
      fail($sformatf("schedule passed edge %0d", edge_number));
    #100;
  endtask

  // Returns 100 ps after an odd rx edge; signals driven then are first sampled at rx_edge + 1.
  task automatic align_to_odd();
    @(posedge rx_clk);
    if (rx_edge % 2 == 0)
      @(posedge rx_clk);
    #100;
  endtask

  task automatic issue_write(input logic [11:0] address, input logic [31:0] data, output int accepted);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'($urandom);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      @(pre_rx_edge);
    end while (!(next_edge % 2 == 0 && s_axi_awready));
    accepted = next_edge;
    @(posedge rx_clk);
    #100;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'($urandom);
    s_axi_wdata = $urandom;
  endtask

  task automatic wait_write_response(output int responded);
    do begin
      @(pre_rx_edge);
    end while (!(next_edge % 2 == 0 && s_axi_bvalid && s_axi_bready));
    responded = next_edge;
    @(posedge rx_clk);
    #100;
  endtask

  task automatic issue_read(input logic [11:0] address, output int accepted);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(pre_rx_edge);
    end while (!(next_edge % 2 == 0 && s_axi_arready));
    accepted = next_edge;
    @(posedge rx_clk);
    #100;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
  endtask

  task automatic wait_read_response(output logic [31:0] data, output int responded);
    do begin
      @(pre_rx_edge);
    end while (!(next_edge % 2 == 0 && s_axi_rvalid && s_axi_rready));
    data = s_axi_rdata;
    responded = next_edge;
    @(posedge rx_clk);
    #100;
  endtask

  // A whole write from an idle port, with its timing checked.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int shown;
    int accepted;
    int responded;
    align_to_odd();
    shown = rx_edge + 1;
    issue_write(address, data, accepted);
    wait_write_response(responded);
    if (accepted != shown + WRITE_ACCEPT || responded != shown + WRITE_RESPONSE)
      fail($sformatf("write 0x%03h shown at %0d accepted at %0d, response at %0d", address, shown, accepted, responded));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int shown;
    int accepted;
    int responded;
    align_to_odd();
    shown = rx_edge + 1;
    issue_read(address, accepted);
    wait_read_response(data, responded);
    if (accepted != shown + READ_ACCEPT || responded != shown + READ_RESPONSE)
      fail($sformatf("read 0x%03h shown at %0d accepted at %0d, response at %0d", address, shown, accepted, responded));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("read 0x%03h returned 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic check_committed(input logic [9:0] iunit, input logic [7:0] funit, input logic [7:0] thresh,
                                 input logic [20*FIR_TAPS-1:0] coef, input string label);
    if (committed_iunit !== iunit || committed_funit !== funit || committed_thresh !== thresh || committed_coef !== coef)
      fail($sformatf("%s: committed set %03h %02h %02h %015h", label, committed_iunit, committed_funit,
                     committed_thresh, committed_coef));
  endtask

  // Counter clear written from an idle port; the model clears at c0 + CLEAR_EDGE.
  task automatic clear_counter(input int index);
    int shown;
    int accepted;
    int responded;
    align_to_odd();
    shown = rx_edge + 1;
    model_clear_edge[index] = shown + CLEAR_EDGE;
    issue_write(ADDR_COUNT + 12'(4 * index), $urandom, accepted);
    wait_write_response(responded);
  endtask

  task automatic check_counts_by_read();
    logic [31:0] data;
    for (int i = 0; i < 4; i++) begin
      read_register(ADDR_COUNT + 12'(4 * i), data);
      if (longint'(data) != model_count[i])
        fail($sformatf("counter %0d read 0x%08h, model 0x%08h", i, data, model_count[i]));
    end
  endtask

  task automatic pulse_cfg_reset(input int edges);
    set_cfg_reset(1'b0);
    repeat (edges) @(posedge rx_clk);
    #100;
    set_cfg_reset(1'b1);
  endtask

  // Returns 100 ps after cfg edge r+4, the last that clears the port.
  task automatic wait_cfg_release();
    wait_until(2 * (last_rise(CFG) + RESET_CLEAR_LAST));
  endtask

  // MAIN SEQUENCE
  logic [31:0] data;
  logic [31:0] scale_word;
  logic [31:0] thresh_word;
  logic [31:0] tap_word [3];
  int          shown;
  int          accepted;
  int          responded;
  int          second_accepted;
  int          second_responded;
  int          read_accepted;
  int          read_responded;
  int          handshake_edge;
  int          bready_edge;

  // Committed taps after the commit test: the three words written there, and tap 3 from the field-mask test
  function automatic logic [20*FIR_TAPS-1:0] written_taps();
    logic [20*FIR_TAPS-1:0] taps = '0;
    for (int k = 0; k < FIR_TAPS && k < 3; k++)
      taps[20*k +: 20] = tap_field(tap_word[k]);
    if (FIR_TAPS > 3)
      taps[60 +: 20] = tap_field(32'hFFFF_FFFF);
    return taps;
  endfunction

  // PORT TRACE
  // The AXI outputs and BREADY/RREADY as sampled at cfg edges trace_first to
  // trace_first + TRACE_EDGES - 1, judged once the reset edges a and r are known
  localparam int TRACE_EDGES = 24;
  localparam int TRACE_AWREADY = 0;
  localparam int TRACE_ARREADY = 1;
  localparam int TRACE_B_TAKEN = 2;
  localparam int TRACE_R_TAKEN = 3;
  localparam int TRACE_BVALID = 4;
  localparam int TRACE_RVALID = 5;

  int          trace_first = 0;
  logic        trace_awready [TRACE_EDGES];
  logic        trace_arready [TRACE_EDGES];
  logic        trace_bvalid [TRACE_EDGES];
  logic        trace_bready [TRACE_EDGES];
  logic        trace_rvalid [TRACE_EDGES];
  logic        trace_rready [TRACE_EDGES];
  logic [31:0] trace_rdata [TRACE_EDGES];

  task automatic trace_port(input int first);
    trace_first = first;
    if (rx_edge >= 2 * first)
      fail($sformatf("trace from cfg edge %0d started late", first));
    for (int j = 0; j < TRACE_EDGES; j++) begin
      do begin
        @(pre_rx_edge);
      end while (next_edge < 2 * (first + j));
      trace_awready[j] = s_axi_awready;
      trace_arready[j] = s_axi_arready;
      trace_bvalid[j] = s_axi_bvalid;
      trace_bready[j] = s_axi_bready;
      trace_rvalid[j] = s_axi_rvalid;
      trace_rready[j] = s_axi_rready;
      trace_rdata[j] = s_axi_rdata;
    end
    @(posedge rx_clk);
    #100;
  endtask

  function automatic logic traced(input int kind, input int cfg_edge);
    int j;
    j = cfg_edge - trace_first;
    if (j < 0 || j >= TRACE_EDGES)
      return 1'bx;
    case (kind)
      TRACE_AWREADY: return trace_awready[j];
      TRACE_ARREADY: return trace_arready[j];
      TRACE_B_TAKEN: return trace_bvalid[j] && trace_bready[j];
      TRACE_R_TAKEN: return trace_rvalid[j] && trace_rready[j];
      TRACE_BVALID: return trace_bvalid[j];
      default: return trace_rvalid[j];
    endcase
  endfunction

  // First traced cfg edge at or after from with the event, -1 if none
  function automatic int first_traced(input int kind, input int from);
    for (int e = from; e < trace_first + TRACE_EDGES; e++) begin
      if (traced(kind, e) !== 1'b0)
        return e;
    end
    return -1;
  endfunction

  function automatic int count_traced(input int kind, input int from, input int to);
    int count = 0;
    for (int e = from; e <= to; e++) begin
      if (traced(kind, e) !== 1'b0)
        count = count + 1;
    end
    return count;
  endfunction

  // A traced cfg edge named from an origin edge, as in a+2
  function automatic string edge_name(input int cfg_edge, input int origin, input string label = "a");
    if (cfg_edge < 0)
      return "none";
    return $sformatf("%s%s%0d", label, cfg_edge < origin ? "-" : "+",
                     cfg_edge < origin ? origin - cfg_edge : cfg_edge - origin);
  endfunction

  // One row a signal, one character a cfg edge, so that a failure shows the cycles
  task automatic show_trace(input int fall, input int rise);
    string rows [6];
    string names [6];
    names[0] = "AWREADY";
    names[1] = "ARREADY";
    names[2] = "BVALID ";
    names[3] = "BREADY ";
    names[4] = "RVALID ";
    names[5] = "RREADY ";
    for (int i = 0; i < 6; i++) begin
      rows[i] = "";
    end
    for (int j = 0; j < TRACE_EDGES; j++) begin
      rows[0] = {rows[0], $sformatf("%b", trace_awready[j])};
      rows[1] = {rows[1], $sformatf("%b", trace_arready[j])};
      rows[2] = {rows[2], $sformatf("%b", trace_bvalid[j])};
      rows[3] = {rows[3], $sformatf("%b", trace_bready[j])};
      rows[4] = {rows[4], $sformatf("%b", trace_rvalid[j])};
      rows[5] = {rows[5], $sformatf("%b", trace_rready[j])};
    end
    $display("  trace from cfg edge %s (a = %0d, r = a+%0d), one column a cfg edge", edge_name(trace_first, fall),
             fall, rise - fall);
    for (int i = 0; i < 6; i++) begin
      $display("  %s %s", names[i], rows[i]);
    end
  endtask

  // VALIDs first seen at rx edge shown and held until READY, or dropped at rx edge last
  task automatic offer_write(input logic [11:0] address, input logic [31:0] data, input int shown, input int last);
    wait_until(shown - 1);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'($urandom);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do begin
      @(pre_rx_edge);
    end while (!(next_edge % 2 == 0 && (s_axi_awready || next_edge >= last)));
    @(posedge rx_clk);
    #100;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'($urandom);
    s_axi_wdata = $urandom;
  endtask

  task automatic offer_read(input logic [11:0] address, input int shown, input int last);
    wait_until(shown - 1);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(pre_rx_edge);
    end while (!(next_edge % 2 == 0 && (s_axi_arready || next_edge >= last)));
    @(posedge rx_clk);
    #100;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
  endtask

  // BVALID and RVALID must be 0 at cfg edges a+4 to r+6 (SCFR interface, Resets).
  task automatic check_responses_cleared(input int fall, input int rise, input string label);
    int edge_seen;
    edge_seen = -1;
    for (int e = fall + RESET_CLEAR_FIRST + 1; e <= rise + RELEASE_HANDSHAKE; e++) begin
      if (edge_seen < 0 && (traced(TRACE_BVALID, e) !== 1'b0 || traced(TRACE_RVALID, e) !== 1'b0))
        edge_seen = e;
    end
    if (edge_seen >= 0) begin
      fail($sformatf("%s: BVALID %b, RVALID %b at cfg edge %s, inside a+4 to r+6", label,
                     traced(TRACE_BVALID, edge_seen), traced(TRACE_RVALID, edge_seen), edge_name(edge_seen, fall)));
      show_trace(fall, rise);
    end
  endtask

  // CFG RESET CASES
  // The pin falls, a write is shown before the reset reaches the port, READY never rises,
  // and the master abandons the write. A read waits through the reset.
  task automatic cfg_reset_ahead_of_write();
    int shown;
    int read_accepted;
    int read_responded;
    int handshake_edge;
    logic [31:0] data;

    align_to_odd();
    set_cfg_reset(1'b0);

    // VALID is first seen at cfg edge a+2, so READY would rise at a+3, the first edge that
    // clears the port. The committed set on rx_clk is cleared from rx edge a+3.
    shown = 2 * (last_fall(CFG) + RESET_CLEAR_FIRST - 1);
    fork
      begin
        wait_until(shown - 1);
        s_axi_awaddr = ADDR_SCALE;
        s_axi_wdata = 32'h0022_0222;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        wait_until(2 * (last_fall(CFG) + RESET_CLEAR_FIRST));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      begin
        wait_until(last_fall(RX_CFG) + RESET_CLEAR_FIRST - 1);
        check_committed(10'h077, 8'h11, 8'h5A, written_taps(), "before cfg reset reached the committed set");
        wait_until(last_fall(RX_CFG) + RESET_CLEAR_FIRST);
        check_committed(10'd20, 8'd72, 8'd12, DEFAULT_COEF, "in cfg reset");
      end
    join
    s_axi_araddr = ADDR_SCALE;
    s_axi_arvalid = 1'b1;
    wait_until(rx_edge + 16);
    set_cfg_reset(1'b1);
    wait_cfg_release();
    do begin
      @(pre_rx_edge);
    end while (!(next_edge % 2 == 0 && s_axi_arready));
    read_accepted = next_edge;
    @(posedge rx_clk);
    #100;
    s_axi_arvalid = 1'b0;
    wait_read_response(data, read_responded);
    handshake_edge = 2 * (last_rise(CFG) + RELEASE_HANDSHAKE);
    if (read_accepted != handshake_edge || data !== 32'h0048_0014)
      fail($sformatf("read held through cfg reset accepted at %0d (expected %0d), data 0x%08h",
                     read_accepted, handshake_edge, data));
  endtask

  // VALIDs first seen at cfg edge a+1, where READY would rise at a+2 and the handshakes
  // fall at a+3, the first edge that clears the port. READY stays low through the reset,
  // and the VALIDs held through it are taken together at r+6 with their responses. The read
  // returns the reset value, and the write then takes effect. With VALID first seen at cfg
  // edge k, the pin falls after k-1.
  task automatic cfg_reset_as_ready_rises();
    int shown;
    int accepted;
    int read_accepted;
    int responded;
    int read_responded;
    int handshake_edge;
    logic [31:0] data;

    align_to_odd();
    shown = rx_edge + 5;
    fork
      begin
        wait_until(2 * (shown / 2 + 2 - RESET_CLEAR_FIRST) + 1);
        set_cfg_reset(1'b0);
        wait_until(rx_edge + 8);
        set_cfg_reset(1'b1);
      end
      begin
        wait_until(shown - 1);
        issue_write(ADDR_THRESH, 32'h0000_0055, accepted);
      end
      begin
        wait_until(shown - 1);
        issue_read(ADDR_THRESH, read_accepted);
      end
    join
    fork
      wait_write_response(responded);
      wait_read_response(data, read_responded);
    join
    handshake_edge = 2 * (last_rise(CFG) + RELEASE_HANDSHAKE);
    if (accepted != handshake_edge || read_accepted != handshake_edge
        || responded != handshake_edge + WRITE_RESPONSE - WRITE_ACCEPT
        || read_responded != handshake_edge + READ_RESPONSE - READ_ACCEPT || data !== 32'h0000_000C)
      fail($sformatf("VALIDs held from cfg edge a+1 taken at %0d and %0d (expected r+6, %0d), responses at %0d and %0d, data 0x%08h",
                     accepted, read_accepted, handshake_edge, responded, read_responded, data));
    check_register(ADDR_THRESH, 32'h0000_0055);
  endtask

  // Reset reaching the port one cfg cycle after READY: the handshakes at cfg edge a+2 take
  // place, their responses are taken at a+3, and the reset then returns THRESH to its reset
  // value. With VALID first seen at cfg edge k, the handshakes are at k+2, so the pin falls
  // after k.
  task automatic cfg_reset_after_handshake();
    int shown;
    int accepted;
    int read_accepted;
    int responded;
    int read_responded;
    logic [31:0] data;

    write_register(ADDR_THRESH, 32'h0000_0021);
    align_to_odd();
    shown = rx_edge + 5;
    fork
      begin
        wait_until(2 * (shown / 2 + 3 - RESET_CLEAR_FIRST) + 1);
        set_cfg_reset(1'b0);
      end
      begin
        wait_until(shown - 1);
        issue_write(ADDR_THRESH, 32'h0000_0044, accepted);
      end
      begin
        wait_until(shown - 1);
        issue_read(ADDR_THRESH, read_accepted);
      end
    join
    fork
      wait_write_response(responded);
      wait_read_response(data, read_responded);
    join
    if (accepted != shown + WRITE_ACCEPT || read_accepted != accepted || responded != shown + WRITE_RESPONSE
        || read_responded != responded || data !== 32'h0000_0021)
      fail($sformatf("handshakes ahead of the cfg reset at c0+%0d and c0+%0d, responses at c0+%0d and c0+%0d, data 0x%08h",
                     accepted - shown, read_accepted - shown, responded - shown, read_responded - shown, data));
    wait_until(rx_edge + 8);
    set_cfg_reset(1'b1);
    wait_cfg_release();
    wait_until(rx_edge + 1);
    check_register(ADDR_THRESH, 32'h0000_000C);
  endtask

  // Reset reaching the port one cfg cycle after the responses: VALIDs first seen at cfg edge
  // k = a-1 keep the timing of SCFR interface, Configuration port, with handshakes at a+1 and
  // responses at a+2, ahead of the first clearing edge a+3. The read returns the old value, and
  // the reset then returns THRESH to its reset value.
  task automatic cfg_reset_after_response();
    int shown;
    int first;
    int fall;
    int rise;
    int last;
    logic [31:0] data;

    write_register(ADDR_THRESH, 32'h0000_0031);
    align_to_odd();
    shown = rx_edge + 5;
    first = shown / 2;
    last = 2 * (first + TRACE_EDGES - 1);

    // The pin falls after cfg edge a = k+1.
    fork
      begin
        wait_until(2 * (first + 1) + 1);
        set_cfg_reset(1'b0);
        wait_until(rx_edge + 8);
        set_cfg_reset(1'b1);
      end
      offer_write(ADDR_THRESH, 32'h0000_0046, shown, last);
      offer_read(ADDR_THRESH, shown, last);
      trace_port(first);
    join
    fall = last_fall(CFG);
    rise = last_rise(CFG);
    if (fall != first + 1)
      fail($sformatf("schedule: cfg reset fell after cfg edge %0d, VALIDs first seen at %0d", fall, first));

    if (first_traced(TRACE_AWREADY, first) != fall + 1 || first_traced(TRACE_ARREADY, first) != fall + 1) begin
      fail($sformatf("k = a-1: write handshake at %s, read handshake at %s, expected a+1",
                     edge_name(first_traced(TRACE_AWREADY, first), fall),
                     edge_name(first_traced(TRACE_ARREADY, first), fall)));
      show_trace(fall, rise);
    end
    if (first_traced(TRACE_B_TAKEN, first) != fall + 2 || first_traced(TRACE_R_TAKEN, first) != fall + 2) begin
      fail($sformatf("k = a-1: write response taken at %s, read response at %s, expected a+2",
                     edge_name(first_traced(TRACE_B_TAKEN, first), fall),
                     edge_name(first_traced(TRACE_R_TAKEN, first), fall)));
      show_trace(fall, rise);
    end
    if (traced(TRACE_R_TAKEN, fall + 2) === 1'b1 && trace_rdata[fall + 2 - first] !== 32'h0000_0031)
      fail($sformatf("k = a-1: read with the write at a+1 returned 0x%08h, old value 0x00000031",
                     trace_rdata[fall + 2 - first]));
    if (count_traced(TRACE_AWREADY, first, first + TRACE_EDGES - 1) != 1
        || count_traced(TRACE_ARREADY, first, first + TRACE_EDGES - 1) != 1
        || count_traced(TRACE_B_TAKEN, first, first + TRACE_EDGES - 1) != 1
        || count_traced(TRACE_R_TAKEN, first, first + TRACE_EDGES - 1) != 1) begin
      fail($sformatf("k = a-1: AWREADY at %0d, ARREADY at %0d cfg edges, %0d and %0d responses taken, expected one each",
                     count_traced(TRACE_AWREADY, first, first + TRACE_EDGES - 1),
                     count_traced(TRACE_ARREADY, first, first + TRACE_EDGES - 1),
                     count_traced(TRACE_B_TAKEN, first, first + TRACE_EDGES - 1),
                     count_traced(TRACE_R_TAKEN, first, first + TRACE_EDGES - 1)));
      show_trace(fall, rise);
    end
    check_responses_cleared(fall, rise, "k = a-1");

    read_register(ADDR_THRESH, data);
    if (data !== 32'h0000_000C)
      fail($sformatf("k = a-1: THRESH after the release 0x%08h, reset value 0x0000000C", data));
  endtask

  // Responses lost to the reset: VALIDs first seen at cfg edge k = a are taken at a+2, and
  // BREADY and RREADY stay 0 through a+3, so neither response is taken before the port is
  // cleared. They rise for a+4, where a response that survived the reset would be taken.
  task automatic cfg_reset_loses_response();
    int shown;
    int first;
    int fall;
    int rise;
    int last;

    write_register(ADDR_THRESH, 32'h0000_0027);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    align_to_odd();
    shown = rx_edge + 5;
    first = shown / 2;
    last = 2 * (first + TRACE_EDGES - 1);

    // The pin falls after cfg edge a = k.
    fork
      begin
        wait_until(2 * first + 1);
        set_cfg_reset(1'b0);
        wait_until(rx_edge + 8);
        set_cfg_reset(1'b1);
      end
      begin
        wait_until(2 * (first + 3));
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
      offer_write(ADDR_THRESH, 32'h0000_0044, shown, last);
      offer_read(ADDR_THRESH, shown, last);
      trace_port(first);
    join
    abandoned_writes = abandoned_writes + 1;
    abandoned_reads = abandoned_reads + 1;
    fall = last_fall(CFG);
    rise = last_rise(CFG);
    if (fall != first)
      fail($sformatf("schedule: cfg reset fell after cfg edge %0d, VALIDs first seen at %0d", fall, first));

    if (first_traced(TRACE_AWREADY, first) != fall + 2 || first_traced(TRACE_ARREADY, first) != fall + 2) begin
      fail($sformatf("k = a, responses not taken: write handshake at %s, read handshake at %s, expected a+2",
                     edge_name(first_traced(TRACE_AWREADY, first), fall),
                     edge_name(first_traced(TRACE_ARREADY, first), fall)));
      show_trace(fall, rise);
    end
    if (traced(TRACE_BVALID, fall + 3) !== 1'b1 || traced(TRACE_RVALID, fall + 3) !== 1'b1
        || trace_rdata[fall + 3 - first] !== 32'h0000_0027) begin
      fail($sformatf("k = a, responses not taken: BVALID %b, RVALID %b, RDATA 0x%08h at a+3, expected 1, 1, 0x00000027",
                     traced(TRACE_BVALID, fall + 3), traced(TRACE_RVALID, fall + 3), trace_rdata[fall + 3 - first]));
      show_trace(fall, rise);
    end
    check_responses_cleared(fall, rise, "k = a, responses not taken");
    if (count_traced(TRACE_AWREADY, fall + 3, first + TRACE_EDGES - 1) != 0
        || count_traced(TRACE_ARREADY, fall + 3, first + TRACE_EDGES - 1) != 0
        || count_traced(TRACE_B_TAKEN, first, first + TRACE_EDGES - 1) != 0
        || count_traced(TRACE_R_TAKEN, first, first + TRACE_EDGES - 1) != 0) begin
      fail($sformatf("k = a, responses not taken: AWREADY again at %s, ARREADY again at %s, write response taken at %s, read response at %s",
                     edge_name(first_traced(TRACE_AWREADY, fall + 3), fall),
                     edge_name(first_traced(TRACE_ARREADY, fall + 3), fall),
                     edge_name(first_traced(TRACE_B_TAKEN, first), fall),
                     edge_name(first_traced(TRACE_R_TAKEN, first), fall)));
      show_trace(fall, rise);
    end

    // Port after the release: a write and a read of THRESH shown together follow the table,
    // and the read sees the reset value, since the reset undid the write taken at a+2.
    align_to_odd();
    shown = rx_edge + 1;
    first = shown / 2;
    last = 2 * (first + TRACE_EDGES - 1);
    fork
      offer_write(ADDR_THRESH, 32'h0000_0019, shown, last);
      offer_read(ADDR_THRESH, shown, last);
      trace_port(first);
    join
    if (first_traced(TRACE_AWREADY, first) != first + 2 || first_traced(TRACE_ARREADY, first) != first + 2
        || first_traced(TRACE_B_TAKEN, first) != first + 3 || first_traced(TRACE_R_TAKEN, first) != first + 3
        || trace_rdata[3] !== 32'h0000_000C) begin
      fail($sformatf("after lost responses: handshakes at %s and %s, responses at %s and %s, RDATA 0x%08h, expected k+2, k+3 and 0x0000000C",
                     edge_name(first_traced(TRACE_AWREADY, first), first, "k"),
                     edge_name(first_traced(TRACE_ARREADY, first), first, "k"),
                     edge_name(first_traced(TRACE_B_TAKEN, first), first, "k"),
                     edge_name(first_traced(TRACE_R_TAKEN, first), first, "k"), trace_rdata[3]));
      show_trace(fall, rise);
    end
    check_register(ADDR_THRESH, 32'h0000_0019);
  endtask

  initial begin
    if ($test$plusargs("wrong_commit_edge"))
      commit_offset = 16;

    // Power-up: every reset pin low for 16 rx cycles.
    wait_until(16);
    set_cfg_reset(1'b1);
    set_rx_reset(1'b1);
    set_tx_reset(1'b1);
    wait_cfg_release();
    wait_until(rx_edge + 4);
    check_counts_after = rx_edge;
    check_committed(10'd20, 8'd72, 8'd12, DEFAULT_COEF, "after power-up");
    if (axi_unknown() || $isunknown(counter_clear) || $isunknown(pt_out)
        || $isunknown(committed_coef) || $isunknown(committed_iunit) || $isunknown(committed_funit)
        || $isunknown(committed_thresh) || $isunknown(count_symerr) || $isunknown(count_saturate)
        || $isunknown(count_anchor) || $isunknown(count_drop))
      fail("unknown output after power-up");
    if (s_axi_awready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || s_axi_rdata != 32'd0 || counter_clear != 4'd0)
      fail("AXI outputs after power-up");

    // Register map defaults and unused addresses
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_SCALE, 32'h0048_0014);
    check_register(ADDR_THRESH, 32'h0000_000C);
    for (int k = 0; k < 5; k++) begin
      check_register(ADDR_COEF + 12'(4 * k), k == MAIN_TAP ? 32'h0000_0100 : 32'h0000_0000);
    end
    check_register(ADDR_COMMIT, 32'h0000_0000);
    for (int i = 0; i < 4; i++) begin
      check_register(ADDR_COUNT + 12'(4 * i), 32'h0000_0000);
    end

    // Field masks, ignored writes, WSTRB ignored
    write_register(ADDR_SCALE, 32'hFFFF_FFFF);
    write_register(ADDR_THRESH, 32'hFFFF_FFFF);
    write_register(ADDR_COEF, 32'hFFFF_FFFF);
    write_register(ADDR_COEF + 12'h00C, 32'hFFFF_FFFF);
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(12'h011, 32'hFFFF_FFFF);
    write_register(12'h800, 32'hFFFF_FFFF);
    check_register(ADDR_SCALE, 32'h00FF_03FF);
    check_register(ADDR_THRESH, 32'h0000_00FF);
    check_register(ADDR_COEF, 32'h03FF_03FF);
    check_register(ADDR_COEF + 12'h00C, FIR_TAPS > 3 ? 32'h03FF_03FF : 32'h0000_0000);
    check_register(ADDR_ID, ID_VALUE);
    check_register(12'h011, 32'h0000_0000);
    check_register(12'h800, 32'h0000_0000);
    check_register(ADDR_COUNT + 12'h010, 32'h0000_0000);
    check_committed(10'd20, 8'd72, 8'd12, DEFAULT_COEF, "staged writes before commit");

    // COMMIT TIMING
    // Stage a set, commit it and, right after the COMMIT handshake, start a SCALE write
    // that must wait for the commit and must not reach the committed set.
    scale_word = 32'h0033_0123;
    thresh_word = 32'h0000_005A;
    tap_word[0] = 32'h0155_02AA;
    tap_word[1] = 32'h0001_0003;
    tap_word[2] = 32'h03FF_0200;
    write_register(ADDR_SCALE, scale_word);
    write_register(ADDR_THRESH, thresh_word);
    for (int k = 0; k < 3; k++) begin
      write_register(ADDR_COEF + 12'(4 * k), tap_word[k]);
    end
    check_committed(10'd20, 8'd72, 8'd12, DEFAULT_COEF, "staged set before commit");
    commit_loads = 0;
    align_to_odd();
    shown = rx_edge + 1;
    issue_write(ADDR_COMMIT, $urandom, accepted);
    fork
      issue_write(ADDR_SCALE, 32'h0011_0077, second_accepted);
      wait_write_response(responded);
    join
    wait_write_response(second_responded);
    $display("commit: c0 %0d, accepted c0+%0d, response c0+%0d, load c0+%0d, next write accepted c0+%0d, response c0+%0d",
             shown, accepted - shown, responded - shown, commit_load_edge - shown, second_accepted - shown,
             second_responded - shown);
    if (commit_loads != 1 || commit_load_edge != shown + commit_offset)
      fail($sformatf("commit shown at %0d loaded %0d times, last at %0d", shown, commit_loads, commit_load_edge));
    if (accepted != shown + WRITE_ACCEPT || responded != shown + COMMIT_RESPONSE)
      fail("COMMIT handshake timing");
    if (second_accepted != responded + 4 || second_responded != second_accepted + 2)
      fail("write behind COMMIT timing");
    check_committed(10'h123, 8'h33, 8'h5A, written_taps(), "after commit");

    // A second commit takes the later SCALE write.
    commit_loads = 0;
    align_to_odd();
    shown = rx_edge + 1;
    issue_write(ADDR_COMMIT, 32'd0, accepted);
    wait_write_response(responded);
    if (commit_loads != 1 || commit_load_edge != shown + commit_offset)
      fail($sformatf("second commit shown at %0d loaded at %0d", shown, commit_load_edge));
    check_committed(10'h077, 8'h11, 8'h5A, written_taps(), "after second commit");

    // Read and write of one register accepted at the same edge: the read returns the old value.
    align_to_odd();
    shown = rx_edge + 1;
    fork
      issue_write(ADDR_THRESH, 32'h0000_0077, accepted);
      issue_read(ADDR_THRESH, read_accepted);
    join
    fork
      wait_write_response(responded);
      wait_read_response(data, read_responded);
    join
    if (accepted != shown + WRITE_ACCEPT || read_accepted != accepted)
      fail("same-edge read and write not accepted together");
    if (data !== thresh_word)
      fail($sformatf("same-edge read returned 0x%08h", data));
    check_register(ADDR_THRESH, 32'h0000_0077);

    // AWVALID two cfg cycles ahead of WVALID
    align_to_odd();
    shown = rx_edge + 1;
    s_axi_awaddr = ADDR_THRESH;
    s_axi_awvalid = 1'b1;
    wait_until(shown + 3);
    issue_write(ADDR_THRESH, 32'h0000_0042, accepted);
    wait_write_response(responded);
    if (accepted != shown + 4 + WRITE_ACCEPT)
      fail($sformatf("late WVALID accepted at c0+%0d", accepted - shown));
    check_register(ADDR_THRESH, 32'h0000_0042);

    // BREADY and RREADY held low until VALID has waited two cfg cycles, then high for one
    // cycle only: the response waits, ends at the first edge with READY, and is not repeated.
    s_axi_bready = 1'b0;
    align_to_odd();
    shown = rx_edge + 1;
    issue_write(ADDR_THRESH, 32'h0000_0033, accepted);
    wait_until(rx_edge + 3);
    if (!s_axi_bvalid)
      fail("BVALID not waiting for BREADY");
    bready_edge = rx_edge + 1;
    s_axi_bready = 1'b1;
    wait_write_response(responded);
    s_axi_bready = 1'b0;
    if (accepted != shown + WRITE_ACCEPT || responded != bready_edge)
      fail($sformatf("B with late BREADY at %0d, BREADY shown at %0d", responded, bready_edge));
    wait_until(rx_edge + 5);
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b0;
    align_to_odd();
    shown = rx_edge + 1;
    issue_read(ADDR_THRESH, read_accepted);
    wait_until(rx_edge + 5);
    if (!s_axi_rvalid)
      fail("RVALID not waiting for RREADY");
    bready_edge = rx_edge + 1;
    s_axi_rready = 1'b1;
    wait_read_response(data, read_responded);
    s_axi_rready = 1'b0;
    if (read_accepted != shown + READ_ACCEPT || read_responded != bready_edge || data !== 32'h0000_0033)
      fail($sformatf("R with late RREADY at %0d, RREADY shown at %0d", read_responded, bready_edge));
    wait_until(rx_edge + 5);
    s_axi_rready = 1'b1;

    // COUNTERS
    event_mode = 1;
    wait_until(rx_edge + 300);
    event_mode = 0;
    wait_until(rx_edge + 8);
    check_counts_by_read();

    // Clears against dense events, each counter in turn, twice for SYMERR
    event_mode = 2;
    wait_until(rx_edge + 20);
    for (int i = 0; i < 4; i++) begin
      clear_counter(i);
      wait_until(rx_edge + 9);
    end
    clear_counter(0);
    wait_until(rx_edge + 40);
    event_mode = 0;
    wait_until(rx_edge + 8);
    check_counts_by_read();

    // A read started right after a clear's response sees the cleared counter.
    clear_counter(2);
    check_register(ADDR_COUNT + 12'h008, 32'h0000_0000);

    // Saturation: preload SATURATE just below the limit while idle
    check_counts_after = 1 << 30;
    force dut_counters.g_counter[1].high = 16'hFFFF;
    force dut_counters.g_counter[1].low = 16'hFFF0;
    wait_until(rx_edge + 2);
    release dut_counters.g_counter[1].high;
    release dut_counters.g_counter[1].low;
    model_count[1] = 64'hFFFF_FFF0;
    for (int d = 0; d <= COUNT_LATENCY; d++) begin
      model_history[1][d] = 64'hFFFF_FFF0;
    end
    wait_until(rx_edge + 4);
    check_counts_after = rx_edge;
    event_mode = 2;
    wait_until(rx_edge + 30);
    event_mode = 0;
    wait_until(rx_edge + 8);
    if (count_saturate !== 32'hFFFF_FFFF)
      fail($sformatf("SATURATE did not saturate: 0x%08h", count_saturate));
    check_counts_by_read();
    event_mode = 2;
    clear_counter(1);
    wait_until(rx_edge + 20);
    event_mode = 0;
    wait_until(rx_edge + 8);
    check_counts_by_read();

    // RX RESET ALONE, IN MID-TRAFFIC
    event_mode = 2;
    wait_until(rx_edge + 30);
    set_rx_reset(1'b0);
    wait_until(rx_edge + 6);
    check_register(ADDR_COUNT, 32'h0000_0000);
    check_register(ADDR_THRESH, 32'h0000_0033);
    set_rx_reset(1'b1);
    wait_until(rx_edge + 40);
    event_mode = 0;
    wait_until(rx_edge + 8);
    check_counts_by_read();
    check_committed(10'h077, 8'h11, 8'h5A, written_taps(), "after rx reset");

    // TX RESET ALONE, IN MID-TRAFFIC (the pass-through monitor checks every tx edge)
    @(posedge tx_clk);
    #100;
    set_tx_reset(1'b0);
    repeat (5) @(posedge tx_clk);
    #100;
    set_tx_reset(1'b1);
    wait_until(rx_edge + 10);

    // CFG RESET ALONE, IN MID-TRAFFIC (the counters keep counting through it)
    clear_counter(3);
    clear_counter(2);
    clear_counter(0);
    if (counter_clear != 4'd0)
      fail($sformatf("clear requests %b after the writes", counter_clear));
    event_mode = 2;
    wait_until(rx_edge + 20);
    cfg_reset_ahead_of_write();
    wait_until(rx_edge + 30);
    event_mode = 0;
    wait_until(rx_edge + 8);
    check_counts_by_read();
    check_register(ADDR_SCALE, 32'h0048_0014);
    check_register(ADDR_THRESH, 32'h0000_000C);
    check_register(ADDR_COEF + 12'(4 * MAIN_TAP), 32'h0000_0100);
    check_committed(10'd20, 8'd72, 8'd12, DEFAULT_COEF, "after cfg reset");

    // Write in the first cfg cycle after a cfg reset
    // The pin rises after an odd rx edge, so VALID is first seen at cfg edge r+1 and is held
    // until its handshake at r+6.
    wait_until(rx_edge + 1 + (rx_edge % 2));
    pulse_cfg_reset(6);
    shown = rx_edge + 1;
    issue_write(ADDR_THRESH, 32'h0000_0066, accepted);
    wait_write_response(responded);
    handshake_edge = 2 * (last_rise(CFG) + RELEASE_HANDSHAKE);
    if (accepted != handshake_edge || responded != handshake_edge + WRITE_RESPONSE - WRITE_ACCEPT)
      fail($sformatf("first write after cfg reset accepted at c0+%0d, response at c0+%0d", accepted - shown,
                     responded - shown));
    check_register(ADDR_THRESH, 32'h0000_0066);

    cfg_reset_after_response();

    cfg_reset_loses_response();

    cfg_reset_as_ready_rises();

    cfg_reset_after_handshake();

    // Commit cut by a cfg reset: the committed set stays at its defaults.
    // The pulse clears the committed set from rx edge c0+12 to c0+17, the edge of the load,
    // and the port from rx edge c0+14, before BVALID would rise at c0+16.
    commit_loads = 0;
    align_to_odd();
    shown = rx_edge + 1;
    issue_write(ADDR_COMMIT, 32'd0, accepted);
    abandoned_writes = abandoned_writes + 1;
    wait_until(shown + 9);
    pulse_cfg_reset(4);
    wait_cfg_release();
    wait_until(rx_edge + 24);
    if (commit_loads != 0)
      fail("commit cut by cfg reset still loaded");
    check_committed(10'd20, 8'd72, 8'd12, DEFAULT_COEF, "after commit cut by cfg reset");
    check_register(ADDR_THRESH, 32'h0000_000C);

    // END
    wait_until(rx_edge + 10);
    for (int d = 0; d < 4; d++) begin
      if (reset_count[d] > 16)
        fail($sformatf("%0d resets in domain %0d, more than the reset table holds", reset_count[d], d));
    end
    if (write_responses != write_accepts - abandoned_writes || read_responses != read_accepts - abandoned_reads)
      fail($sformatf("transfers %0d/%0d writes, %0d/%0d reads", write_accepts, write_responses, read_accepts,
                     read_responses));
    $display("rx edges %0d, writes %0d, reads %0d, commit loads checked at c0+%0d", rx_edge, write_accepts, read_accepts,
             commit_offset);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
