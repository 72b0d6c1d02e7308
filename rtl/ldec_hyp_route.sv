// Hyperprior port: per-slice credits and the pipeline along the spine.
// The port registers sit at the west end. A beat is counted against the credit
// of the slice in its tag in the cycle after it arrives, dropped with OVERRUN
// when that slice has no room, and then passes one register stage per column.
module ldec_hyp_route (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,

  input  logic [255:0]      s_hyp_data,
  input  logic [2:0]        s_hyp_tag,
  input  logic              s_hyp_valid,
  output logic [7:0]        s_hyp_ready,

  output logic [7:0]        hyp_valid,
  output logic [3:0][255:0] hyp_data,
  input  logic [7:0]        hyp_free,

  output logic              overrun
);

  // Port registers
  logic         port_valid;
  logic [2:0]   port_tag;
  logic [255:0] port_data;
  logic         enabled;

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
      port_valid <= s_hyp_valid;
      enabled <= enable;
      ready_seen <= s_hyp_ready;
      granted <= ready_seen;
    end
  end

  always_ff @(posedge clk) begin
    port_tag <= s_hyp_tag;
    port_data <= s_hyp_data;
  end

  // Credits
  logic [7:0] hit;
  logic [7:0] room;
  logic [7:0] take;
  logic [7:0] returned_free;

  for (genvar slice = 0; slice < 8; slice++) begin : g_credit
    assign hit[slice] = port_valid && (enabled || granted[slice]) &&
                         (port_tag == 3'(slice));

    ldec_credit #(
      .DEPTH (8)
    ) u_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (enabled),
      .request   (4'd1),
      .reserve   ({3'b000, take[slice]}),
      .give_back (4'd0),
      .free      (returned_free[slice]),
      .fits      (room[slice]),
      .ready     (s_hyp_ready[slice])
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
    .WIDTH       (256),
    .VALIDS      (1),
    .FROM_CENTRE (1'b0)
  ) u_forward (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (take),
    .in_data     (port_data),
    .slice_valid (hyp_valid),
    .column_data (hyp_data)
  );

  ldec_spine_return #(
    .VALIDS    (1),
    .TO_CENTRE (1'b0)
  ) u_return (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_pulse (hyp_free),
    .returned    (returned_free)
  );

endmodule
