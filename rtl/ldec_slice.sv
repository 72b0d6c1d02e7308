// One slice of the decoder: the reference cache, gather, interpolation and
// fusion in front, one context queue, CDF table, rANS lane and half-beat packer
// per lane behind. Every input is registered here, and every output leaves
// from a register, so one placed master meets timing in all positions.
module ldec_slice #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_valid,
  input  logic         cfg_select,
  input  logic [1:0]   cfg_op,
  input  logic [1:0]   cfg_table,
  input  logic [6:0]   cfg_row,
  input  logic [1:0]   cfg_word,
  input  logic [63:0]  cfg_data,

  input  logic [1:0]   bs_valid,
  input  logic         bs_last,
  input  logic [255:0] bs_data,
  output logic [1:0]   bs_free,

  input  logic         mv_valid,
  input  logic [63:0]  mv_data,
  output logic         mv_free,

  input  logic         hyp_valid,
  input  logic [255:0] hyp_data,
  output logic         hyp_free,

  input  logic         ref_valid,
  input  logic [8:0]   ref_tag,
  input  logic [255:0] ref_data,
  output logic         ref_free,

  output logic         lat_valid,
  output logic [13:0]  lat_tag,
  output logic [255:0] lat_data,
  input  logic         lat_ready,

  output logic         sts_busy,
  output logic [3:0]   sts_error,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Boundary input registers

  logic         rst_n_q;
  logic         cfg_valid_q;
  logic         cfg_select_q;
  logic [1:0]   cfg_op_q;
  logic [1:0]   cfg_table_q;
  logic [6:0]   cfg_row_q;
  logic [1:0]   cfg_word_q;
  logic [63:0]  cfg_data_q;
  logic [1:0]   bs_valid_q;
  logic         bs_last_q;
  logic [255:0] bs_data_q;
  logic         mv_valid_q;
  logic [63:0]  mv_data_q;
  logic         hyp_valid_q;
  logic [255:0] hyp_data_q;
  logic         ref_valid_q;
  logic [8:0]   ref_tag_q;
  logic [255:0] ref_data_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cfg_valid_q <= 1'b0;
      bs_valid_q <= '0;
      mv_valid_q <= 1'b0;
      hyp_valid_q <= 1'b0;
      ref_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      bs_valid_q <= bs_valid;
      mv_valid_q <= mv_valid;
      hyp_valid_q <= hyp_valid;
      ref_valid_q <= ref_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_select_q <= cfg_select;
    cfg_op_q <= cfg_op;
    cfg_table_q <= cfg_table;
    cfg_row_q <= cfg_row;
    cfg_word_q <= cfg_word;
    cfg_data_q <= cfg_data;
    bs_last_q <= bs_last;
    bs_data_q <= bs_data;
    mv_data_q <= mv_data;
    hyp_data_q <= hyp_data;
    ref_tag_q <= ref_tag;
    ref_data_q <= ref_data;
  end

  // Scan chains are stitched in the layout flow
  logic test_enable;

  assign test_enable = scan_en || test_mode;
  assign scan_out = '0;

  // Control

  logic                  job_start;
  logic                  job_busy;
  logic [7:0]            job_rows;
  logic                  job_done;
  logic                  table_write;
  logic [1:0]            table_select;
  logic [5:0]            table_row;
  logic [255:0]          table_data;
  logic                  coef_write;
  logic [6:0]            coef_row;
  logic [63:0]           coef_data;
  logic [LANES-1:0]      bits_error;
  logic [LANES-1:0]      state_error;
  logic                  mv_error;
  logic                  ref_error;

  slice_ctrl #(.LANES(LANES)) u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .cfg_valid    (cfg_valid_q),
    .cfg_select   (cfg_select_q),
    .cfg_op       (cfg_op_q),
    .cfg_table    (cfg_table_q),
    .cfg_row      (cfg_row_q),
    .cfg_word     (cfg_word_q),
    .cfg_data     (cfg_data_q),
    .job_start    (job_start),
    .job_busy     (job_busy),
    .job_rows     (job_rows),
    .job_done     (job_done),
    .table_write  (table_write),
    .table_select (table_select),
    .table_row    (table_row),
    .table_data   (table_data),
    .coef_write   (coef_write),
    .coef_row     (coef_row),
    .coef_data    (coef_data),
    .bits_error   (bits_error),
    .state_error  (state_error),
    .mv_error     (mv_error),
    .ref_error    (ref_error),
    .sts_busy     (sts_busy),
    .sts_error    (sts_error)
  );

  // Front end

  logic                  mv_pop;
  logic                  hyp_pop;
  logic                  ref_pop;
  logic                  hyp_ready;
  logic                  group_issue;
  logic [7:0]            rows_filled;
  logic [7:0]            gather_request;
  logic [7:0][7:0]       gather_address;
  logic [7:0]            gather_row;
  logic [7:0][63:0]      bank_rdata;
  logic                  coef_read;
  logic [6:0]            coef_channel;
  logic [LANES-1:0]      select_valid;
  logic [LANES-1:0][2:0] select_index;
  logic [LANES-1:0]      warp_valid;
  logic [LANES-1:0][7:0] warped;
  logic [LANES-1:0]      ctx_valid;
  logic [LANES-1:0][7:0] ctx_scale;
  logic [LANES-1:0][7:0] ctx_mean;
  logic [LANES-1:0][5:0] ctx_free;

  slice_ref_cache u_ref_cache (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .test_enable    (test_enable),
    .job_start      (job_start),
    .job_busy       (job_busy),
    .job_rows       (job_rows),
    .ref_valid      (ref_valid_q),
    .ref_tag        (ref_tag_q),
    .ref_data       (ref_data_q),
    .ref_pop        (ref_pop),
    .ref_error      (ref_error),
    .gather_request (gather_request),
    .gather_address (gather_address),
    .gather_row     (gather_row),
    .bank_rdata     (bank_rdata),
    .rows_filled    (rows_filled)
  );

  slice_gather #(.LANES(LANES)) u_gather (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .job_start      (job_start),
    .job_busy       (job_busy),
    .job_rows       (job_rows),
    .mv_valid       (mv_valid_q),
    .mv_data        (mv_data_q),
    .mv_pop         (mv_pop),
    .mv_error       (mv_error),
    .hyp_ready      (hyp_ready),
    .group_issue    (group_issue),
    .rows_filled    (rows_filled),
    .ctx_free       (ctx_free),
    .ctx_push       (ctx_valid),
    .gather_request (gather_request),
    .gather_address (gather_address),
    .gather_row     (gather_row),
    .bank_rdata     (bank_rdata),
    .coef_read      (coef_read),
    .coef_channel   (coef_channel),
    .select_valid   (select_valid),
    .select_index   (select_index),
    .warp_valid     (warp_valid),
    .warped         (warped)
  );

  slice_fuse #(.LANES(LANES)) u_fuse (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .test_enable  (test_enable),
    .hyp_valid    (hyp_valid_q),
    .hyp_data     (hyp_data_q),
    .hyp_pop      (hyp_pop),
    .hyp_ready    (hyp_ready),
    .group_issue  (group_issue),
    .coef_write   (coef_write),
    .coef_row     (coef_row),
    .coef_data    (coef_data),
    .coef_read    (coef_read),
    .coef_channel (coef_channel),
    .select_valid (select_valid),
    .select_index (select_index),
    .warp_valid   (warp_valid),
    .warped       (warped),
    .ctx_valid    (ctx_valid),
    .ctx_scale    (ctx_scale),
    .ctx_mean     (ctx_mean)
  );

  // Back end

  logic [LANES-1:0]        row_valid;
  logic [LANES-1:0]        row_ready;
  logic [LANES-1:0][251:0] row_cdf;
  logic [LANES-1:0][251:0] row_freq;
  logic [LANES-1:0][7:0]   row_mean;
  logic [LANES-1:0]        sym_valid;
  logic [LANES-1:0]        sym_ready;
  logic [LANES-1:0][5:0]   sym_residual;
  logic [LANES-1:0][7:0]   sym_mean;
  logic [LANES-1:0]        lane_done;
  logic [LANES-1:0]        lane_bs_free;
  logic [128*LANES-1:0]    pack_data;

  slice_scale_quant #(.LANES(LANES)) u_scale_quant (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .job_start    (job_start),
    .ctx_valid    (ctx_valid),
    .ctx_scale    (ctx_scale),
    .ctx_mean     (ctx_mean),
    .ctx_free     (ctx_free),
    .table_write  (table_write),
    .table_select (table_select),
    .table_row    (table_row),
    .table_data   (table_data),
    .row_valid    (row_valid),
    .row_ready    (row_ready),
    .row_cdf      (row_cdf),
    .row_freq     (row_freq),
    .row_mean     (row_mean)
  );

  // With more than two lanes the third lane shares lane 0's bitstream port;
  // that size is only built for cell counts.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    slice_rans_lane u_rans (
      .clk          (clk),
      .rst_n        (rst_n_q),
      .test_enable  (test_enable),
      .job_start    (job_start),
      .job_rows     (job_rows),
      .bs_valid     (bs_valid_q[l % 2]),
      .bs_last      (bs_last_q),
      .bs_data      (bs_data_q),
      .bs_free      (lane_bs_free[l]),
      .row_valid    (row_valid[l]),
      .row_ready    (row_ready[l]),
      .row_cdf      (row_cdf[l]),
      .row_freq     (row_freq[l]),
      .row_mean     (row_mean[l]),
      .sym_valid    (sym_valid[l]),
      .sym_ready    (sym_ready[l]),
      .sym_residual (sym_residual[l]),
      .sym_mean     (sym_mean[l]),
      .done         (lane_done[l]),
      .bits_error   (bits_error[l]),
      .state_error  (state_error[l])
    );
  end

  // Beats leave from the packer's output register. lat_ready is the one input
  // that is not registered first: a beat is taken in the cycle in which valid
  // and ready are both high, and a registered copy of ready would let the spine
  // take the same beat twice. It only feeds the packer's pop logic.
  slice_out_pack #(.LANES(LANES)) u_out_pack (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .test_enable  (test_enable),
    .job_start    (job_start),
    .job_rows     (job_rows),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_residual (sym_residual),
    .sym_mean     (sym_mean),
    .lat_valid    (lat_valid),
    .lat_ready    (lat_ready),
    .lat_tag      (lat_tag),
    .lat_data     (pack_data),
    .job_done     (job_done)
  );

  // Lanes beyond two fold onto the 256-bit port
  always_comb begin
    lat_data = '0;
    for (int l = 0; l < LANES; l++) begin
      lat_data[128*(l%2) +: 128] = lat_data[128*(l%2) +: 128] ^ pack_data[128*l +: 128];
    end
  end

  // Queue entry returns

  logic [1:0] bs_free_next;

  always_comb begin
    bs_free_next = '0;
    for (int l = 0; l < LANES; l++) begin
      bs_free_next[l % 2] = bs_free_next[l % 2] | lane_bs_free[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bs_free <= '0;
      mv_free <= 1'b0;
      hyp_free <= 1'b0;
      ref_free <= 1'b0;
    end else begin
      bs_free <= bs_free_next;
      mv_free <= mv_pop;
      hyp_free <= hyp_pop;
      ref_free <= ref_pop;
    end
  end

endmodule
