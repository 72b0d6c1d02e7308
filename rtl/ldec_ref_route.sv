// Reference fill port: per-slice credits and the pipeline along the spine.
// The port comes down from the north edge to the centre of the spine, so the
// port registers and credits sit there and beats go west and east, one register
// stage per column: columns 1 and 2 first, then 0 and 3.
module ldec_ref_route (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,

  input  logic [255:0]      s_ref_data,
  input  logic [11:0]       s_ref_tag,
  input  logic              s_ref_valid,
  output logic [7:0]        s_ref_ready,

  output logic [7:0]        ref_valid,
  output logic [3:0][8:0]   ref_tag,
  output logic [3:0][255:0] ref_data,
  input  logic [7:0]        ref_free,

  output logic              overrun
);

  // Port registers
  logic         port_valid;
  logic [11:0]  port_tag;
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
      port_valid <= s_ref_valid;
      enabled <= enable;
      ready_seen <= s_ref_ready;
      granted <= ready_seen;
    end
  end

  always_ff @(posedge clk) begin
    port_tag <= s_ref_tag;
    port_data <= s_ref_data;
  end

  // Credits
  logic [7:0] hit;
  logic [7:0] room;
  logic [7:0] take;
  logic [7:0] returned_free;

  for (genvar slice = 0; slice < 8; slice++) begin : g_credit
    assign hit[slice] = port_valid && (enabled || granted[slice]) &&
                         (port_tag[2:0] == 3'(slice));

    ldec_credit u_credit (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (enabled),
      .request   (3'd1),
      .reserve   ({2'b00, take[slice]}),
      .give_back (3'd0),
      .free      (returned_free[slice]),
      .fits      (room[slice]),
      .ready     (s_ref_ready[slice])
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

  // Spine: beat and row slot go on, the slice index stays behind
  logic [3:0][264:0] column_beat;

  ldec_spine_forward #(
    .WIDTH       (265),
    .VALIDS      (1),
    .FROM_CENTRE (1'b1)
  ) u_forward (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (take),
    .in_data     ({port_tag[11:3], port_data}),
    .slice_valid (ref_valid),
    .column_data (column_beat)
  );

  for (genvar column = 0; column < 4; column++) begin : g_column
    assign ref_tag[column] = column_beat[column][264:256];
    assign ref_data[column] = column_beat[column][255:0];
  end

  ldec_spine_return #(
    .VALIDS    (1),
    .TO_CENTRE (1'b1)
  ) u_return (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_pulse (ref_free),
    .returned    (returned_free)
  );

endmodule
