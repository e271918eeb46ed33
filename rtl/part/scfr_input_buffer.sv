// Input buffer of one lane: four register-file banks holding two blocks.
module scfr_input_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [6:0]   write_word,        // input word index in the block
  input  logic         write_slot,
  input  logic [119:0] write_symbols,     // four lane symbols, earliest in the low bits
  input  logic         read_issue,
  input  logic [7:0]   read_word,         // buffer word index in the block
  input  logic         read_slot,
  output logic         read_valid,
  output logic [59:0]  read_data
);

  logic reset_active;

  assign reset_active = !rst_n;

  // WRITE STAGE
  // Input word i fills buffer words 2i and 2i+1, which sit in banks 0 and 1 for even i
  // and in banks 2 and 3 for odd i, at the same bank address.
  logic [3:0]       write_enable_q;
  logic [6:0]       write_address_q;
  logic [1:0][59:0] write_data_q;      // even buffer word, then odd
  logic             write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 4'b0000;
    end else if (!write_valid) begin
      write_enable_q <= 4'b0000;
    end else if (write_word[0]) begin
      write_enable_q <= 4'b1100;
    end else begin
      write_enable_q <= 4'b0011;
    end
  end

  scfr_clock_gate u_write_gate (
    .clk          (clk),
    .enable       (write_valid),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_q <= {write_slot, write_word[6:1]};
    write_data_q <= write_symbols;
  end

  // READ ADDRESS
  logic [3:0] read_enable_q;
  logic [6:0] read_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 4'b0000;
    end else begin
      for (int index = 0; index < 4; index++) begin
        read_enable_q[index] <= read_issue && (read_word[1:0] == 2'(index));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_address_q <= {read_slot, read_word[7:2]};
    end
  end

  // BANKS
  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0][63:0] bank_data;           // bits 63:60 are written as zero
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [63:0] macro_data;

    scfr_rf128x64 u_bank (
      .clk           (clk),
      .write_enable  (write_enable_q[bank]),
      .write_address (write_address_q),
      .write_data    ({4'b0000, write_data_q[bank % 2]}),
      .read_enable   (read_enable_q[bank]),
      .read_address  (read_address_q),
      .read_data     (macro_data)
    );

    assign bank_data[bank] = macro_data;
  end

  // BANK SELECT AND READ REGISTER
  logic [3:0]  bank_select_q;
  logic [59:0] selected_data;
  logic        select_active;
  logic        read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_select_q <= 4'b0000;
      read_valid <= 1'b0;
    end else begin
      bank_select_q <= read_enable_q;
      read_valid <= select_active;
    end
  end

  assign select_active = |bank_select_q;

  assign selected_data = ({60{bank_select_q[0]}} & bank_data[0][59:0])
                       | ({60{bank_select_q[1]}} & bank_data[1][59:0])
                       | ({60{bank_select_q[2]}} & bank_data[2][59:0])
                       | ({60{bank_select_q[3]}} & bank_data[3][59:0]);

  scfr_clock_gate u_read_gate (
    .clk          (clk),
    .enable       (select_active),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gated_clk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= selected_data;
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

  // READ LATENCY
  // Data reaches the read register exactly two edges after the address register loads. The
  // look-back stays out of reset: a read issued before a reset is discarded by it.
  read_two_cycles: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !($past(rst_n, 1) && $past(rst_n, 2)) || (read_valid == $past(|read_enable_q, 2)));
  select_one_hot: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) $onehot0(bank_select_q));

endmodule
