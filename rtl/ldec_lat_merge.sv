// Latent output: merges the slices' whole beats eastward along the spine.
// Each column stage arbitrates among the stream from the west and its two
// slices, adds the slice index to the tag, and holds two beats. The stage of the
// last column drives m_lat_ directly.
module ldec_lat_merge (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [7:0]        lat_valid,
  input  logic [7:0][13:0]  lat_tag,
  input  logic [7:0][255:0] lat_data,
  output logic [7:0]        lat_ready,

  output logic [255:0]      m_lat_data,
  output logic [16:0]       m_lat_tag,
  output logic              m_lat_valid,
  input  logic              m_lat_ready,

  output logic              latent_taken
);

  localparam int COLUMNS = 4;
  localparam int WIDTH = 17 + 256;

  logic [COLUMNS-1:0]            stage_valid;
  logic [COLUMNS-1:0][WIDTH-1:0] stage_beat;
  logic [COLUMNS-1:0]            stage_ready;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int NORTH = 2 * column;
    localparam int SOUTH = 2 * column + 1;

    logic [2:0]            in_valid;
    logic [2:0][WIDTH-1:0] in_beat;
    logic [2:0]            in_ready;

    if (column == 0) begin : g_west_end
      logic unused_ready;

      assign in_valid[0] = 1'b0;
      assign in_beat[0] = '0;
      assign unused_ready = in_ready[0];
    end else begin : g_stream
      assign in_valid[0] = stage_valid[column - 1];
      assign in_beat[0] = stage_beat[column - 1];
      assign stage_ready[column - 1] = in_ready[0];
    end

    assign in_valid[1] = lat_valid[NORTH];
    assign in_beat[1] = {lat_tag[NORTH], 3'(NORTH), lat_data[NORTH]};
    assign in_valid[2] = lat_valid[SOUTH];
    assign in_beat[2] = {lat_tag[SOUTH], 3'(SOUTH), lat_data[SOUTH]};
    assign lat_ready[NORTH] = in_ready[1];
    assign lat_ready[SOUTH] = in_ready[2];

    ldec_merge_stage #(
      .WIDTH (WIDTH)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (in_valid),
      .in_beat   (in_beat),
      .in_ready  (in_ready),
      .out_valid (stage_valid[column]),
      .out_beat  (stage_beat[column]),
      .out_ready (stage_ready[column])
    );
  end

  // The last stage is the port
  assign stage_ready[COLUMNS - 1] = m_lat_ready;
  assign m_lat_valid = stage_valid[COLUMNS - 1];
  assign m_lat_tag = stage_beat[COLUMNS - 1][WIDTH-1:256];
  assign m_lat_data = stage_beat[COLUMNS - 1][255:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latent_taken <= 1'b0;
    end else begin
      latent_taken <= m_lat_valid && m_lat_ready;
    end
  end

endmodule
