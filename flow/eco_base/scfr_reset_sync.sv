// Reset synchronizer: asynchronous clear, release and assertion both at a clock edge.
module scfr_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // These two flops keep their asynchronous clear and stay off the scan chains
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // stage2 falls at any time when the pin is asserted, so the output is taken two plain
  // flops later. Its loads are synchronous resets and clock-gate enables, which must see
  // the fall at a clock edge like the rise.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // Scan takes direct control of the reset
  assign sync_rst_n = test_mode ? async_rst_n : stage4;

endmodule
