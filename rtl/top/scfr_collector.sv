// Block reordering, rotation alignment and output of the equalized symbols.
module scfr_collector (
  input  logic             clk,
  input  logic [3:0]       column_rst_n,
  input  logic             sequencer_rst_n,
  input  logic             chain_rst_n,
  input  logic             rotation_rst_n,
  input  logic             output_rst_n,
  input  logic             scan_en,
  input  logic             block_valid,
  input  logic             block_dropped,
  input  logic [3:0]       col_valid,
  input  logic [3:0]       col_first,
  input  logic [3:0][31:0] col_data,
  output logic             out_valid,
  output logic [127:0]     out_data,
  output logic             out_phase_restart
);

  // COLUMNS
  // One write control and two lane writers with their SRAMs per partition
  logic [3:0][3:0]        slot_enable;
  logic [3:0]             write_enable;
  logic [3:0][6:0]        write_address;
  logic [3:0][1:0]        started;
  logic [3:0][7:0]        written;
  logic [3:0]             code_valid;
  logic [3:0]             code_tail;
  logic [3:0][1:0][5:0]   code_zones;
  logic [3:0]             read_enable;
  logic [3:0][6:0]        read_address;
  logic [3:0][1:0][63:0]  read_data;

  for (genvar p = 0; p < 4; p++) begin : g_column
    scfr_write_control u_write_control (
      .clk           (clk),
      .rst_n         (column_rst_n[p]),
      .col_valid     (col_valid[p]),
      .col_first     (col_first[p]),
      .slot_enable   (slot_enable[p]),
      .write_enable  (write_enable[p]),
      .write_address (write_address[p]),
      .started       (started[p]),
      .written       (written[p]),
      .code_valid    (code_valid[p]),
      .code_tail     (code_tail[p])
    );

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      scfr_lane_writer u_lane_writer (
        .clk           (clk),
        .rst_n         (column_rst_n[p]),
        .scan_en       (scan_en),
        .col_symbol    (col_data[p][16*lane +: 16]),
        .slot_enable   (slot_enable[p]),
        .write_enable  (write_enable[p]),
        .write_address (write_address[p]),
        .read_enable   (read_enable[p]),
        .read_address  (read_address[p]),
        .read_data     (read_data[p][lane]),
        .code_zones    (code_zones[p][lane])
      );
    end
  end

  // READ SEQUENCER
  logic       request_valid;
  logic [1:0] request_partition;
  logic [6:0] request_word;
  logic       request_first;
  logic       compare_valid;
  logic       compare_keep;
  logic [1:0] compare_partition;

  scfr_read_sequencer u_read_sequencer (
    .clk               (clk),
    .rst_n             (sequencer_rst_n),
    .block_valid       (block_valid),
    .block_dropped     (block_dropped),
    .started           (started),
    .written           (written),
    .request_valid     (request_valid),
    .request_partition (request_partition),
    .request_word      (request_word),
    .request_first     (request_first),
    .compare_valid     (compare_valid),
    .compare_keep      (compare_keep),
    .compare_partition (compare_partition)
  );

  // SELECT CHAIN
  logic         word_valid;
  logic         word_first;
  logic [127:0] word_data;

  scfr_select_chain u_select_chain (
    .clk               (clk),
    .rst_n             (chain_rst_n),
    .scan_en           (scan_en),
    .request_valid     (request_valid),
    .request_partition (request_partition),
    .request_word      (request_word),
    .request_first     (request_first),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .word_valid        (word_valid),
    .word_first        (word_first),
    .word_data         (word_data)
  );

  // ROTATION
  logic [1:0] rho_head;
  logic       restart_head;
  logic       rho_pop;

  scfr_rotation u_rotation (
    .clk               (clk),
    .rst_n             (rotation_rst_n),
    .scan_en           (scan_en),
    .code_valid        (code_valid),
    .code_tail         (code_tail),
    .code_zones        (code_zones),
    .compare_valid     (compare_valid),
    .compare_keep      (compare_keep),
    .compare_partition (compare_partition),
    .rho_pop           (rho_pop),
    .rho_head          (rho_head),
    .restart_head      (restart_head)
  );

  // OUTPUT
  scfr_collector_output u_output (
    .clk               (clk),
    .rst_n             (output_rst_n),
    .scan_en           (scan_en),
    .word_valid        (word_valid),
    .word_first        (word_first),
    .word_data         (word_data),
    .rho_head          (rho_head),
    .restart_head      (restart_head),
    .rho_pop           (rho_pop),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_phase_restart (out_phase_restart)
  );

endmodule
