// Motion vector port: per-slice credits and the pipeline along the spine.
// The port registers sit at the west end. A beat is counted against its slice's
// credit in the cycle after it arrives, dropped with OVERRUN when that slice has
// no room, and then passes one register stage per column to its slice.
module ldec_mv_route (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  input  logic [63:0]      s_mv_data,
  input  logic             s_mv_valid,
  output logic [7:0]       s_mv_ready,

  output logic [7:0]       mv_valid,
  output logic [3:0][63:0] mv_data,
  input  logic [7:0]       mv_free,

  output logic             overrun
);

  // Port registers
  logic        port_valid;
  logic [63:0] port_data;
  logic        enabled;

  // A beat is taken when READY granted it, even if ENABLE has fallen since,
  // because READY follows ENABLE two cycles late. granted lines up with the
  // port register and holds READY from the cycle before the beat came.
  logic [7:0] ready_seen;
  logic [7:0] granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      enabled <= 1'b0;
      ready_seen <= '0;
      granted <= '0;
    end else begin
      port_valid <= s_mv_valid;
      enabled <= enable;
      ready_seen <= s_mv_ready;
      granted <= ready_seen;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= s_mv_data;
  end

  // Credits
  logic [7:0] hit;
  logic [7:0] room;
  logic [7:0] take;
  logic [7:0] returned_free;

  for (genvar slice = 0; slice < 8; slice++) begin : g_credit
    assign hit[slice] = port_valid && (enabled || granted[slice]) &&
                         (port_data[14:12] == 3'(slice));

    ldec_credit u_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (enabled),
      .request   (3'd1),
      .reserve   ({2'b00, take[slice]}),
      .give_back (3'd0),
      .free      (returned_free[slice]),
      .fits      (room[slice]),
      .ready     (s_mv_ready[slice])
    );
  end

  assign take = hit & room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= |(hit & ~room);
    end
  end

  // Spine
  ldec_spine_forward #(
    .WIDTH       (64),
    .VALIDS      (1),
    .FROM_CENTRE (1'b0)
  ) u_forward (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (take),
    .in_data     (port_data),
    .slice_valid (mv_valid),
    .column_data (mv_data)
  );

  ldec_spine_return #(
    .VALIDS    (1),
    .TO_CENTRE (1'b0)
  ) u_return (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_pulse (mv_free),
    .returned    (returned_free)
  );

endmodule
