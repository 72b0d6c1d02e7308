// Sangeang-LDEC top: eight slices on a spine with the stream ports, the latent
// merge, the AXI4-Lite registers and the clock and reset logic. Slice s sits in
// column s/2 (column 0 at the west end), in the north row when s is even. Every
// bus has one register stage at each column, and so do the configuration
// commands, the status coming back and the slices' reset.
module ldec_top #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               axil_rst_n,

  input  logic [255:0]       s_bits_tdata,
  input  logic               s_bits_tvalid,
  input  logic               s_bits_tlast,
  output logic               s_bits_tready,
  output logic [8*LANES-1:0] s_bits_lane_ready,

  input  logic [63:0]        s_mv_data,
  input  logic               s_mv_valid,
  output logic [7:0]         s_mv_ready,

  input  logic [255:0]       s_hyp_data,
  input  logic [2:0]         s_hyp_tag,
  input  logic               s_hyp_valid,
  output logic [7:0]         s_hyp_ready,

  input  logic [255:0]       s_ref_data,
  input  logic [11:0]        s_ref_tag,
  input  logic               s_ref_valid,
  output logic [7:0]         s_ref_ready,

  output logic [255:0]       m_lat_data,
  output logic [16:0]        m_lat_tag,
  output logic               m_lat_valid,
  input  logic               m_lat_ready,

  input  logic [11:0]        s_axil_awaddr,
  input  logic               s_axil_awvalid,
  output logic               s_axil_awready,
  input  logic [31:0]        s_axil_wdata,
  input  logic [3:0]         s_axil_wstrb,
  input  logic               s_axil_wvalid,
  output logic               s_axil_wready,
  output logic [1:0]         s_axil_bresp,
  output logic               s_axil_bvalid,
  input  logic               s_axil_bready,
  input  logic [11:0]        s_axil_araddr,
  input  logic               s_axil_arvalid,
  output logic               s_axil_arready,
  output logic [31:0]        s_axil_rdata,
  output logic [1:0]         s_axil_rresp,
  output logic               s_axil_rvalid,
  input  logic               s_axil_rready,
  output logic               s_axil_phase,

  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [33:0]        scan_in,
  output logic [33:0]        scan_out
);

  localparam int COLUMNS = 4;
  localparam int SLICES = 2 * COLUMNS;

  // Clocks and resets
  logic               axil_clk;
  logic               axil_high;
  logic               core_rst_n;
  logic [COLUMNS-1:0] slice_rst_n;
  logic               core_in_reset;
  logic               axil_domain_rst_n;
  logic               axil_live;

  ldec_clock_reset #(
    .COLUMNS (COLUMNS)
  ) u_clock_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .axil_rst_n        (axil_rst_n),
    .test_mode         (test_mode),
    .axil_clk          (axil_clk),
    .axil_phase        (s_axil_phase),
    .axil_high         (axil_high),
    .core_rst_n        (core_rst_n),
    .slice_rst_n       (slice_rst_n),
    .core_in_reset     (core_in_reset),
    .axil_domain_rst_n (axil_domain_rst_n),
    .axil_live         (axil_live)
  );

  // AXI4-Lite slave
  logic                   command_valid;
  logic [2:0]             command_kind;
  logic [SLICES-1:0]      command_select;
  logic [1:0]             command_table;
  logic [6:0]             command_row;
  logic [1:0]             command_word;
  logic [63:0]            command_data;
  logic                   snapshot_core_reset;
  logic                   snapshot_enable;
  logic [2:0]             snapshot_errors;
  logic [31:0]            snapshot_symbols;
  logic [31:0]            snapshot_cycles;
  logic [SLICES-1:0]      snapshot_busy;
  logic [SLICES-1:0][3:0] snapshot_slice_error;

  ldec_axil_regs #(
    .LANES  (LANES),
    .SLICES (SLICES)
  ) u_axil_regs (
    .axil_clk       (axil_clk),
    .rst_n          (axil_domain_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .core_in_reset  (snapshot_core_reset),
    .enabled        (snapshot_enable),
    .errors         (snapshot_errors),
    .symbols        (snapshot_symbols),
    .cycles         (snapshot_cycles),
    .busy           (snapshot_busy),
    .slice_error    (snapshot_slice_error),
    .command_valid  (command_valid),
    .command_kind   (command_kind),
    .command_select (command_select),
    .command_table  (command_table),
    .command_row    (command_row),
    .command_word   (command_word),
    .command_data   (command_data)
  );

  // Core-domain registers
  logic                   enable;
  logic                   bits_lane_error;
  logic                   bits_frame_error;
  logic                   bits_overrun;
  logic                   mv_overrun;
  logic                   hyp_overrun;
  logic                   ref_overrun;
  logic                   latent_taken;
  logic [SLICES-1:0]      slice_busy;
  logic [SLICES-1:0][3:0] slice_error;
  logic                   cfg_valid;
  logic [1:0]             cfg_op;
  logic [SLICES-1:0]      cfg_select;
  logic [1:0]             cfg_table;
  logic [6:0]             cfg_row;
  logic [1:0]             cfg_word;
  logic [63:0]            cfg_data;

  logic command_live;

  assign command_live = command_valid && axil_live;

  ldec_core_regs #(
    .SLICES (SLICES)
  ) u_core_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .axil_high            (axil_high),
    .core_in_reset        (core_in_reset),
    .command_valid        (command_live),
    .command_kind         (command_kind),
    .command_select       (command_select),
    .command_table        (command_table),
    .command_row          (command_row),
    .command_word         (command_word),
    .command_data         (command_data),
    .bits_lane_error      (bits_lane_error),
    .bits_frame_error     (bits_frame_error),
    .overrun              (bits_overrun || mv_overrun || hyp_overrun || ref_overrun),
    .latent_taken         (latent_taken),
    .slice_busy           (slice_busy),
    .slice_error          (slice_error),
    .enable               (enable),
    .cfg_valid            (cfg_valid),
    .cfg_op               (cfg_op),
    .cfg_select           (cfg_select),
    .cfg_table            (cfg_table),
    .cfg_row              (cfg_row),
    .cfg_word             (cfg_word),
    .cfg_data             (cfg_data),
    .snapshot_core_reset  (snapshot_core_reset),
    .snapshot_enable      (snapshot_enable),
    .snapshot_errors      (snapshot_errors),
    .snapshot_symbols     (snapshot_symbols),
    .snapshot_cycles      (snapshot_cycles),
    .snapshot_busy        (snapshot_busy),
    .snapshot_slice_error (snapshot_slice_error)
  );

  // Stream ports
  logic [SLICES-1:0][LANES-1:0] bs_valid;
  logic [COLUMNS-1:0]           bs_last;
  logic [COLUMNS-1:0][255:0]    bs_data;
  logic [SLICES-1:0][LANES-1:0] bs_free;
  logic [SLICES-1:0]            mv_valid;
  logic [COLUMNS-1:0][63:0]     mv_data;
  logic [SLICES-1:0]            mv_free;
  logic [SLICES-1:0]            hyp_valid;
  logic [COLUMNS-1:0][255:0]    hyp_data;
  logic [SLICES-1:0]            hyp_free;
  logic [SLICES-1:0]            ref_valid;
  logic [COLUMNS-1:0][8:0]      ref_tag;
  logic [COLUMNS-1:0][255:0]    ref_data;
  logic [SLICES-1:0]            ref_free;

  ldec_bits_split #(
    .LANES (LANES)
  ) u_bits_split (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enable            (enable),
    .s_bits_tdata      (s_bits_tdata),
    .s_bits_tvalid     (s_bits_tvalid),
    .s_bits_tlast      (s_bits_tlast),
    .s_bits_tready     (s_bits_tready),
    .s_bits_lane_ready (s_bits_lane_ready),
    .bs_valid          (bs_valid),
    .bs_last           (bs_last),
    .bs_data           (bs_data),
    .bs_free           (bs_free),
    .lane_error        (bits_lane_error),
    .frame_error       (bits_frame_error),
    .overrun           (bits_overrun)
  );

  ldec_mv_route u_mv_route (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .enable     (enable),
    .s_mv_data  (s_mv_data),
    .s_mv_valid (s_mv_valid),
    .s_mv_ready (s_mv_ready),
    .mv_valid   (mv_valid),
    .mv_data    (mv_data),
    .mv_free    (mv_free),
    .overrun    (mv_overrun)
  );

  ldec_hyp_route u_hyp_route (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .enable      (enable),
    .s_hyp_data  (s_hyp_data),
    .s_hyp_tag   (s_hyp_tag),
    .s_hyp_valid (s_hyp_valid),
    .s_hyp_ready (s_hyp_ready),
    .hyp_valid   (hyp_valid),
    .hyp_data    (hyp_data),
    .hyp_free    (hyp_free),
    .overrun     (hyp_overrun)
  );

  ldec_ref_route u_ref_route (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .enable      (enable),
    .s_ref_data  (s_ref_data),
    .s_ref_tag   (s_ref_tag),
    .s_ref_valid (s_ref_valid),
    .s_ref_ready (s_ref_ready),
    .ref_valid   (ref_valid),
    .ref_tag     (ref_tag),
    .ref_data    (ref_data),
    .ref_free    (ref_free),
    .overrun     (ref_overrun)
  );

  // Latent merge
  logic [SLICES-1:0]         lat_valid;
  logic [SLICES-1:0][13:0]   lat_tag;
  logic [SLICES-1:0][255:0]  lat_data;
  logic [SLICES-1:0]         lat_ready;

  ldec_lat_merge u_lat_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .lat_valid    (lat_valid),
    .lat_tag      (lat_tag),
    .lat_data     (lat_data),
    .lat_ready    (lat_ready),
    .m_lat_data   (m_lat_data),
    .m_lat_tag    (m_lat_tag),
    .m_lat_valid  (m_lat_valid),
    .m_lat_ready  (m_lat_ready),
    .latent_taken (latent_taken)
  );

  // Column stages for commands and status, and the slices
  logic [SLICES-1:0]      slice_busy_raw;
  logic [SLICES-1:0][3:0] slice_error_raw;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic        column_cfg_valid;
    logic [1:0]  column_cfg_select;
    logic [1:0]  column_cfg_op;
    logic [1:0]  column_cfg_table;
    logic [6:0]  column_cfg_row;
    logic [1:0]  column_cfg_word;
    logic [63:0] column_cfg_data;
    logic [1:0]      column_busy;
    logic [1:0][3:0] column_error;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        column_cfg_valid <= 1'b0;
        column_busy <= '0;
        column_error <= '0;
      end else begin
        column_cfg_valid <= cfg_valid;
        column_busy <= {slice_busy_raw[2*column+1], slice_busy_raw[2*column]};
        column_error <= {slice_error_raw[2*column+1], slice_error_raw[2*column]};
      end
    end

    always_ff @(posedge clk) begin
      if (cfg_valid) begin
        column_cfg_select <= cfg_select[2*column+1:2*column];
        column_cfg_op <= cfg_op;
        column_cfg_table <= cfg_table;
        column_cfg_row <= cfg_row;
        column_cfg_word <= cfg_word;
        column_cfg_data <= cfg_data;
      end
    end

    assign slice_busy[2*column+1:2*column] = column_busy;
    assign slice_error[2*column+1:2*column] = column_error;

    for (genvar row = 0; row < 2; row++) begin : g_row
      localparam int SLICE = 2 * column + row;

      ldec_slice u_slice (
        .clk        (clk),
        .rst_n      (slice_rst_n[column]),
        .cfg_valid  (column_cfg_valid),
        .cfg_select (column_cfg_select[row]),
        .cfg_op     (column_cfg_op),
        .cfg_table  (column_cfg_table),
        .cfg_row    (column_cfg_row),
        .cfg_word   (column_cfg_word),
        .cfg_data   (column_cfg_data),
        .bs_valid   (bs_valid[SLICE]),
        .bs_last    (bs_last[column]),
        .bs_data    (bs_data[column]),
        .bs_free    (bs_free[SLICE]),
        .mv_valid   (mv_valid[SLICE]),
        .mv_data    (mv_data[column]),
        .mv_free    (mv_free[SLICE]),
        .hyp_valid  (hyp_valid[SLICE]),
        .hyp_data   (hyp_data[column]),
        .hyp_free   (hyp_free[SLICE]),
        .ref_valid  (ref_valid[SLICE]),
        .ref_tag    (ref_tag[column]),
        .ref_data   (ref_data[column]),
        .ref_free   (ref_free[SLICE]),
        .lat_valid  (lat_valid[SLICE]),
        .lat_tag    (lat_tag[SLICE]),
        .lat_data   (lat_data[SLICE]),
        .lat_ready  (lat_ready[SLICE]),
        .sts_busy   (slice_busy_raw[SLICE]),
        .sts_error  (slice_error_raw[SLICE]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[4*SLICE+3:4*SLICE]),
        .scan_out   (scan_out[4*SLICE+3:4*SLICE])
      );
    end
  end

  // The top's own chains are stitched in the layout flow
  assign scan_out[33:32] = 2'b00;

  logic unused_scan;

  assign unused_scan = ^scan_in[33:32];

endmodule
