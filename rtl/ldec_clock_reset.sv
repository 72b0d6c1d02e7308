// Clock divider and reset sequencing for the clk and axil_clk domains.
// Both resets are synchronized on clk and then pass through two more registers.
// When the AXI4-Lite reset is released, the divider and its phase copies are
// cleared for one cycle, and the release reaches the axil_clk domain only after
// that, so the slave sees at least two known axil_clk edges in reset.
module ldec_clock_reset #(
  parameter int COLUMNS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               axil_rst_n,
  input  logic               test_mode,
  output logic               axil_clk,
  output logic               axil_phase,
  output logic               axil_high,
  output logic               core_rst_n,
  output logic [COLUMNS-1:0] slice_rst_n,
  output logic               core_in_reset,
  output logic               axil_domain_rst_n,
  output logic               axil_live
);

  // Core reset
  logic core_sync_n;
  logic core_stage_n;
  logic spine_rst_n;
  logic slice_input_rst_n;

  ldec_reset_sync u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_stage_n <= core_sync_n;
    core_rst_n <= core_stage_n;
    spine_rst_n <= core_rst_n;
  end

  // One register at each column of slices
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    always_ff @(posedge clk) begin
      slice_rst_n[column] <= spine_rst_n;
    end
  end

  // The slices register their rst_n once more, so the status waits for that too
  always_ff @(posedge clk) begin
    slice_input_rst_n <= &slice_rst_n;
    core_in_reset <= !(core_sync_n && core_stage_n && core_rst_n && spine_rst_n
                       && (&slice_rst_n) && slice_input_rst_n);
  end

  // AXI4-Lite reset in the clk domain
  logic axil_sync_n;
  logic axil_seen_n;
  logic axil_known_n;
  logic divider_clear;

  ldec_reset_sync u_axil_sync (
    .clk         (clk),
    .async_rst_n (axil_rst_n),
    .sync_rst_n  (axil_sync_n)
  );

  always_ff @(posedge clk) begin
    axil_seen_n <= axil_sync_n;
  end

  // In test mode the divider runs free, because axil_seen_n is a scan flop
  // and a clear taken from shifted data would disturb the axil_clk chain.
  assign divider_clear = axil_sync_n && !axil_seen_n && !test_mode;

  // Divided clock and its two phase copies
  ldec_clock_div u_clock_div (
    .clk         (clk),
    .clear       (divider_clear),
    .divided_clk (axil_clk)
  );

  always_ff @(posedge clk) begin
    if (divider_clear) begin
      axil_phase <= 1'b0;
      axil_high <= 1'b0;
    end else begin
      axil_phase <= !axil_phase;
      axil_high <= !axil_high;
    end
  end

  // axil_known_n changes only on a falling edge of axil_clk (or at the clear),
  // never on an edge where axil_clk registers sample it. The clear also gives it
  // a known 0 at power-up, when axil_high is still unknown.
  always_ff @(posedge clk) begin
    if (divider_clear) begin
      axil_known_n <= 1'b0;
    end else if (axil_high) begin
      axil_known_n <= axil_seen_n;
    end
  end

  // The core takes commands only once the AXI4-Lite logic has been out of
  // reset for three axil_clk cycles. Until then its registers may hold
  // anything, and a core released first would take that as a command. The
  // chain is cleared while axil_seen_n is low, which is known from power-up
  // and stays low until the divider clear has made axil_known_n known.
  logic [2:0] axil_live_chain;

  always_ff @(posedge clk) begin
    if (!core_rst_n || !axil_seen_n) begin
      axil_live_chain <= '0;
    end else if (axil_high) begin
      axil_live_chain <= {axil_live_chain[1:0], axil_known_n};
    end
  end

  assign axil_live = axil_live_chain[2];

  // AXI4-Lite reset in the axil_clk domain. Taking axil_known_n into the second
  // register as well gives that register a known 0 on the first axil_clk edge
  // after power-up, while the first register still holds an unknown value.
  logic axil_stage_n;

  always_ff @(posedge axil_clk) begin
    axil_stage_n <= axil_known_n;
    axil_domain_rst_n <= axil_stage_n && axil_known_n;
  end

endmodule
