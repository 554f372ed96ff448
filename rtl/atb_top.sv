// Feeder top of the attention backward engine: stream, memories, post-processing and eight tiles.
module atb_top
  import atb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   te_req_valid,
  output logic                   te_req_ready,
  input  logic [7:0]             te_req_row,
  input  logic [1:0]             te_req_pair,
  input  logic                   te_req_bank,
  input  logic                   te_req_block_last,
  input  logic                   te_req_first,
  input  logic                   te_req_last,
  input  logic [63:0]            te_req_score,
  input  logic [63:0]            te_req_dprob,
  output logic                   te_ds_valid,
  output logic [31:0]            te_ds_data,
  input  logic                   fab_in_valid,
  output logic                   fab_in_ready,
  input  logic                   fab_in_first,
  input  logic                   fab_in_last,
  input  logic [255:0]           fab_in_data,
  output logic                   fab_out_valid,
  input  logic                   fab_out_ready,
  output logic                   fab_out_last,
  output logic [255:0]           fab_out_data,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int COLUMNS = TILES / 2;

  // RESET
  logic core_rst_n;
  logic tile_rst_n;
  logic ports_enable;

  atb_reset_ctrl u_reset_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .tile_rst_n   (tile_rst_n),
    .ports_enable (ports_enable)
  );

  // STREAM CONTROL
  logic       row_hold;
  logic [1:0] bank_held;
  logic [1:0] bank_filling;
  logic       drain_done;
  logic       beat_accept;
  logic       beat_accumulate;
  logic       beat_first;
  logic       beat_last;
  logic [1:0] bank_start;
  logic       pass_overrun;
  logic       pass_unclosed;
  logic       drain_close;
  logic       drain_bank;
  logic [1:0] drain_pair;
  logic       drain_block_last;
  logic       drain_busy;
  logic       stream_discard;

  atb_stream_ctrl u_stream_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .stream_enable     (ports_enable & ~row_hold),
    .te_req_valid      (te_req_valid),
    .te_req_ready      (te_req_ready),
    .te_req_first      (te_req_first),
    .te_req_last       (te_req_last),
    .te_req_bank       (te_req_bank),
    .te_req_pair       (te_req_pair),
    .te_req_block_last (te_req_block_last),
    .bank_held         (bank_held),
    .drain_done        (drain_done),
    .beat_accept       (beat_accept),
    .beat_accumulate   (beat_accumulate),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .bank_start        (bank_start),
    .pass_overrun      (pass_overrun),
    .pass_unclosed     (pass_unclosed),
    .drain_close       (drain_close),
    .drain_bank        (drain_bank),
    .drain_pair        (drain_pair),
    .drain_block_last  (drain_block_last),
    .drain_busy        (drain_busy),
    .stream_discard    (stream_discard)
  );

  // PROBABILITY PIPELINE
  logic        stat_read;
  logic [7:0]  stat_address;
  logic [63:0] stat_read_data;
  logic        query_read;
  logic [7:0]  query_address;
  logic        broadcast_accumulate;
  logic        broadcast_first;
  logic        broadcast_last;
  logic [31:0] broadcast_ds;
  logic        ds_valid;
  logic        prob_special;
  logic        stat_busy;
  logic        query_busy;

  atb_prob_pipe u_prob_pipe (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .beat_accept          (beat_accept),
    .beat_accumulate      (beat_accumulate),
    .beat_first           (beat_first),
    .beat_last            (beat_last),
    .beat_row             (te_req_row),
    .beat_score           (te_req_score),
    .beat_dprob           (te_req_dprob),
    .stat_read            (stat_read),
    .stat_address         (stat_address),
    .stat_read_data       (stat_read_data),
    .query_read           (query_read),
    .query_address        (query_address),
    .broadcast_accumulate (broadcast_accumulate),
    .broadcast_first      (broadcast_first),
    .broadcast_last       (broadcast_last),
    .broadcast_ds         (broadcast_ds),
    .te_ds_valid          (ds_valid),
    .te_ds_data           (te_ds_data),
    .prob_special         (prob_special),
    .stat_busy            (stat_busy),
    .query_busy           (query_busy)
  );

  assign te_ds_valid = ds_valid & ports_enable;

  // FABRIC
  logic [3:0]       query_write;
  logic             stat_write;
  logic [7:0]       row_address;
  logic [255:0]     row_data;
  logic [3:0]       slot_loaded;
  logic             drain_table_read;
  logic             fabric_table_write;
  logic [7:0]       fabric_table_address;
  logic [31:0]      fabric_table_data;
  logic [3:0]       slot_load;
  logic [1:0]       drain_bank_claim;
  logic [1:0]       fabric_bank_enable;
  logic [1:0]       fabric_bank_write;
  logic [7:0]       fabric_bank_address;
  logic [1:0][63:0] bank_read_data;
  logic [1:0]       fabric_bank_busy;
  logic [1:0]       bank_clear;
  logic [31:0]      status_word;
  logic [5:0]       status_clear;
  logic             frame_error;

  atb_fabric u_fabric (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ports_enable     (ports_enable),
    .scan_en          (scan_en),
    .fab_in_valid     (fab_in_valid),
    .fab_in_ready     (fab_in_ready),
    .fab_in_first     (fab_in_first),
    .fab_in_last      (fab_in_last),
    .fab_in_data      (fab_in_data),
    .fab_out_valid    (fab_out_valid),
    .fab_out_ready    (fab_out_ready),
    .fab_out_last     (fab_out_last),
    .fab_out_data     (fab_out_data),
    .stat_busy        (stat_busy),
    .query_busy       (query_busy),
    .row_hold         (row_hold),
    .query_write      (query_write),
    .stat_write       (stat_write),
    .row_address      (row_address),
    .row_data         (row_data),
    .slot_loaded      (slot_loaded),
    .table_busy       (drain_table_read),
    .table_write      (fabric_table_write),
    .table_address    (fabric_table_address),
    .table_write_data (fabric_table_data),
    .slot_load        (slot_load),
    .bank_filling     (bank_filling),
    .drain_bank_claim (drain_bank_claim),
    .bank_enable      (fabric_bank_enable),
    .bank_write       (fabric_bank_write),
    .bank_address     (fabric_bank_address),
    .bank_read_data   (bank_read_data),
    .bank_busy        (fabric_bank_busy),
    .bank_clear       (bank_clear),
    .status_word      (status_word),
    .status_clear     (status_clear),
    .frame_error      (frame_error)
  );

  // ROW MEMORIES
  // Row writes take the port only while the beat pipeline is empty and the stream is held.
  logic [COLUMNS-1:0][255:0] query_read_data;

  atb_sram_stat u_sram_stat (
    .clk        (clk),
    .enable     (stat_read | stat_write),
    .write      (stat_write),
    .address    (stat_write ? row_address : stat_address),
    .write_data (row_data[63:0]),
    .read_data  (stat_read_data)
  );

  atb_sram_query u_sram_query_0 (
    .clk        (clk),
    .enable     (query_read | query_write[0]),
    .write      (query_write[0]),
    .address    (query_write[0] ? row_address : query_address),
    .write_data (row_data),
    .read_data  (query_read_data[0])
  );

  atb_sram_query u_sram_query_1 (
    .clk        (clk),
    .enable     (query_read | query_write[1]),
    .write      (query_write[1]),
    .address    (query_write[1] ? row_address : query_address),
    .write_data (row_data),
    .read_data  (query_read_data[1])
  );

  atb_sram_query u_sram_query_2 (
    .clk        (clk),
    .enable     (query_read | query_write[2]),
    .write      (query_write[2]),
    .address    (query_write[2] ? row_address : query_address),
    .write_data (row_data),
    .read_data  (query_read_data[2])
  );

  atb_sram_query u_sram_query_3 (
    .clk        (clk),
    .enable     (query_read | query_write[3]),
    .write      (query_write[3]),
    .address    (query_write[3] ? row_address : query_address),
    .write_data (row_data),
    .read_data  (query_read_data[3])
  );

  // COLUMNS
  logic [COLUMNS-1:0]        bc_valid;
  logic [COLUMNS-1:0]        bc_first;
  logic [COLUMNS-1:0]        bc_last;
  logic [COLUMNS-1:0][31:0]  bc_ds;
  logic [TILES-1:0]          drain_tile_req;
  logic [3:0]                drain_tile_lane;
  logic [TILES-1:0]          dr_req;
  logic [COLUMNS-1:0][3:0]   dr_lane;
  logic [TILES-1:0]          dr_valid;
  logic [TILES-1:0][31:0]    dr_data;
  logic [COLUMNS-1:0]        column_valid;
  logic [COLUMNS-1:0][31:0]  column_data;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    atb_column u_column (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .beat_accumulate (broadcast_accumulate),
      .beat_first      (broadcast_first),
      .beat_last       (broadcast_last),
      .beat_ds         (broadcast_ds),
      .bc_valid        (bc_valid[c]),
      .bc_first        (bc_first[c]),
      .bc_last         (bc_last[c]),
      .bc_ds           (bc_ds[c]),
      .drain_req       (drain_tile_req[2*c+1:2*c]),
      .drain_lane      (drain_tile_lane),
      .dr_req          (dr_req[2*c+1:2*c]),
      .dr_lane         (dr_lane[c]),
      .dr_valid        (dr_valid[2*c+1:2*c]),
      .dr_data_even    (dr_data[2*c]),
      .dr_data_odd     (dr_data[2*c+1]),
      .column_valid    (column_valid[c]),
      .column_data     (column_data[c])
    );
  end

  // TILES
  atb_tile u_tile_0 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .bc_valid (bc_valid[0]),
    .bc_first (bc_first[0]),
    .bc_last  (bc_last[0]),
    .bc_ds    (bc_ds[0]),
    .bc_q     (query_read_data[0][127:0]),
    .dr_req   (dr_req[0]),
    .dr_lane  (dr_lane[0]),
    .dr_valid (dr_valid[0]),
    .dr_data  (dr_data[0]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7:0]),
    .scan_out (scan_out[7:0])
  );

  atb_tile u_tile_1 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .bc_valid (bc_valid[0]),
    .bc_first (bc_first[0]),
    .bc_last  (bc_last[0]),
    .bc_ds    (bc_ds[0]),
    .bc_q     (query_read_data[0][255:128]),
    .dr_req   (dr_req[1]),
    .dr_lane  (dr_lane[0]),
    .dr_valid (dr_valid[1]),
    .dr_data  (dr_data[1]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[15:8]),
    .scan_out (scan_out[15:8])
  );

  atb_tile u_tile_2 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .bc_valid (bc_valid[1]),
    .bc_first (bc_first[1]),
    .bc_last  (bc_last[1]),
    .bc_ds    (bc_ds[1]),
    .bc_q     (query_read_data[1][127:0]),
    .dr_req   (dr_req[2]),
    .dr_lane  (dr_lane[1]),
    .dr_valid (dr_valid[2]),
    .dr_data  (dr_data[2]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[23:16]),
    .scan_out (scan_out[23:16])
  );

  atb_tile u_tile_3 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .bc_valid (bc_valid[1]),
    .bc_first (bc_first[1]),
    .bc_last  (bc_last[1]),
    .bc_ds    (bc_ds[1]),
    .bc_q     (query_read_data[1][255:128]),
    .dr_req   (dr_req[3]),
    .dr_lane  (dr_lane[1]),
    .dr_valid (dr_valid[3]),
    .dr_data  (dr_data[3]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[31:24]),
    .scan_out (scan_out[31:24])
  );

  atb_tile u_tile_4 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .bc_valid (bc_valid[2]),
    .bc_first (bc_first[2]),
    .bc_last  (bc_last[2]),
    .bc_ds    (bc_ds[2]),
    .bc_q     (query_read_data[2][127:0]),
    .dr_req   (dr_req[4]),
    .dr_lane  (dr_lane[2]),
    .dr_valid (dr_valid[4]),
    .dr_data  (dr_data[4]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[39:32]),
    .scan_out (scan_out[39:32])
  );

  atb_tile u_tile_5 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .bc_valid (bc_valid[2]),
    .bc_first (bc_first[2]),
    .bc_last  (bc_last[2]),
    .bc_ds    (bc_ds[2]),
    .bc_q     (query_read_data[2][255:128]),
    .dr_req   (dr_req[5]),
    .dr_lane  (dr_lane[2]),
    .dr_valid (dr_valid[5]),
    .dr_data  (dr_data[5]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[47:40]),
    .scan_out (scan_out[47:40])
  );

  atb_tile u_tile_6 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .bc_valid (bc_valid[3]),
    .bc_first (bc_first[3]),
    .bc_last  (bc_last[3]),
    .bc_ds    (bc_ds[3]),
    .bc_q     (query_read_data[3][127:0]),
    .dr_req   (dr_req[6]),
    .dr_lane  (dr_lane[3]),
    .dr_valid (dr_valid[6]),
    .dr_data  (dr_data[6]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[55:48]),
    .scan_out (scan_out[55:48])
  );

  atb_tile u_tile_7 (
    .clk      (clk),
    .rst_n    (tile_rst_n),
    .bc_valid (bc_valid[3]),
    .bc_first (bc_first[3]),
    .bc_last  (bc_last[3]),
    .bc_ds    (bc_ds[3]),
    .bc_q     (query_read_data[3][255:128]),
    .dr_req   (dr_req[7]),
    .dr_lane  (dr_lane[3]),
    .dr_valid (dr_valid[7]),
    .dr_data  (dr_data[7]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[63:56]),
    .scan_out (scan_out[63:56])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

  // DRAIN AND POST-PROCESSING
  logic [7:0]  drain_table_address;
  logic [31:0] table_read_data;
  logic [1:0]  drain_bank_select;
  logic        drain_bank_enable;
  logic        drain_bank_write;
  logic [7:0]  drain_bank_address;
  logic [63:0] drain_bank_data;
  logic [3:0]  slot_release;
  logic [1:0]  bank_hold;
  logic        drain_special;
  logic        post_special;

  atb_drain_ctrl u_drain_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .drain_close      (drain_close),
    .drain_bank       (drain_bank),
    .drain_pair       (drain_pair),
    .drain_block_last (drain_block_last),
    .slot_loaded      (slot_loaded),
    .bank_busy        (fabric_bank_busy),
    .tile_req         (drain_tile_req),
    .tile_lane        (drain_tile_lane),
    .column_valid     (column_valid),
    .column_data      (column_data),
    .table_read       (drain_table_read),
    .table_address    (drain_table_address),
    .table_read_data  (table_read_data),
    .bank_claim       (drain_bank_claim),
    .bank_select      (drain_bank_select),
    .bank_enable      (drain_bank_enable),
    .bank_write       (drain_bank_write),
    .bank_address     (drain_bank_address),
    .bank_write_data  (drain_bank_data),
    .bank_read_data   (bank_read_data),
    .drain_done       (drain_done),
    .slot_release     (slot_release),
    .bank_hold        (bank_hold),
    .drain_special    (drain_special),
    .post_special     (post_special)
  );

  // TABLE AND BANK MEMORIES
  // The drain owns a bank while it runs on it, and the fabric writes the table in the cycles the drain leaves free.
  atb_sram_table u_sram_table (
    .clk        (clk),
    .enable     (drain_table_read | fabric_table_write),
    .write      (fabric_table_write),
    .address    (drain_table_read ? drain_table_address : fabric_table_address),
    .write_data (fabric_table_data),
    .read_data  (table_read_data)
  );

  atb_sram_psum u_sram_psum_0 (
    .clk        (clk),
    .enable     (drain_bank_select[0] ? drain_bank_enable : fabric_bank_enable[0]),
    .write      (drain_bank_select[0] ? drain_bank_write : fabric_bank_write[0]),
    .address    (drain_bank_select[0] ? drain_bank_address : fabric_bank_address),
    .write_data ({64{drain_bank_select[0]}} & drain_bank_data),
    .read_data  (bank_read_data[0])
  );

  atb_sram_psum u_sram_psum_1 (
    .clk        (clk),
    .enable     (drain_bank_select[1] ? drain_bank_enable : fabric_bank_enable[1]),
    .write      (drain_bank_select[1] ? drain_bank_write : fabric_bank_write[1]),
    .address    (drain_bank_select[1] ? drain_bank_address : fabric_bank_address),
    .write_data ({64{drain_bank_select[1]}} & drain_bank_data),
    .read_data  (bank_read_data[1])
  );

  // STATUS
  atb_status u_status (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .prob_special   (prob_special),
    .drain_special  (drain_special),
    .post_special   (post_special),
    .pass_overrun   (pass_overrun),
    .pass_unclosed  (pass_unclosed),
    .frame_error    (frame_error),
    .clear_mask     (status_clear),
    .bank_start     (bank_start),
    .bank_hold      (bank_hold),
    .bank_clear     (bank_clear),
    .slot_load      (slot_load),
    .slot_release   (slot_release),
    .drain_busy     (drain_busy),
    .stream_discard (stream_discard),
    .status_word    (status_word),
    .bank_held      (bank_held),
    .bank_filling   (bank_filling),
    .slot_loaded    (slot_loaded)
  );

endmodule
