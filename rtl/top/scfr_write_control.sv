// Symbol position and SRAM write control of one partition's collector column.
module scfr_write_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       col_valid,
  input  logic       col_first,
  output logic [3:0] slot_enable,
  output logic       write_enable,
  output logic [6:0] write_address,
  output logic [1:0] started,
  output logic [7:0] written,
  output logic       code_valid,
  output logic       code_tail
);

  // PARTITION OUTPUT REGISTER
  // Cleared with the column: the partition leaves reset two edges after the column, so
  // until then its col_valid still carries the stream before the reset.
  logic symbol_valid;
  logic symbol_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol_first <= 1'b0;
    end else begin
      symbol_valid <= col_valid;
      symbol_first <= col_first;
    end
  end

  // SYMBOL POSITION
  logic [8:0] symbol_count;             // lane symbols of the block so far
  logic [8:0] position;
  logic       lead_position;
  logic       tail_position;

  assign position = symbol_first ? 9'd0 : symbol_count;
  assign lead_position = (position[8:4] == 5'd0) && (position[3:2] != 2'd0);
  assign tail_position = (position[8:4] == 5'h1F) && (position[3:2] != 2'd0);

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign slot_enable[s] = symbol_valid && (position[1:0] == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_count <= 9'd0;
      write_enable <= 1'b0;
      code_valid <= 1'b0;
      code_tail <= 1'b0;
    end else begin
      if (symbol_valid) begin
        symbol_count <= position + 9'd1;
      end
      write_enable <= symbol_valid && (position[1:0] == 2'd3);
      code_valid <= symbol_valid && (lead_position || tail_position);
      code_tail <= tail_position;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= position[8:2];
  end

  // WRITE PROGRESS
  // Updated at the SRAM write edge. The started count tells the read side which block
  // the written count belongs to.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 8'd0;
      started <= 2'd0;
    end else if (write_enable) begin
      written <= {1'b0, write_address} + 8'd1;
      if (write_address == 7'd0) begin
        started <= started + 2'd1;
      end
    end
  end

endmodule
