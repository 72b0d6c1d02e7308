// One column of the latent merge: a two-entry output buffer fed by round-robin
// grants among the eastward stream and the column's two slices. A grant is
// given a cycle ahead, and only when the buffer will have room for the beat
// whatever happens downstream, so every ready is a register and the inputs need
// no buffers of their own.
module ldec_merge_stage #(
  parameter int WIDTH = 273
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [2:0]            in_valid,
  input  logic [2:0][WIDTH-1:0] in_beat,
  output logic [2:0]            in_ready,

  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_beat,
  input  logic                  out_ready
);

  // Arrival
  logic [2:0]       arrive_select;
  logic             arrive;
  logic [WIDTH-1:0] arrive_beat;

  assign arrive_select = in_ready & in_valid;
  assign arrive = |arrive_select;

  always_comb begin
    arrive_beat = '0;
    for (int source = 0; source < 3; source++) begin
      arrive_beat = arrive_beat | ({WIDTH{arrive_select[source]}} & in_beat[source]);
    end
  end

  // Two-entry buffer, head first
  logic             skid_valid;
  logic [WIDTH-1:0] skid_beat;
  logic             pop;
  logic             head_valid_next;
  logic             skid_valid_next;
  logic             head_from_skid;
  logic             head_from_input;
  logic             skid_from_input;

  assign pop = out_valid && out_ready;

  always_comb begin
    head_valid_next = out_valid;
    skid_valid_next = skid_valid;
    head_from_skid = 1'b0;
    head_from_input = 1'b0;
    skid_from_input = 1'b0;

    if (pop && skid_valid) begin
      head_from_skid = 1'b1;
      skid_valid_next = arrive;
      skid_from_input = arrive;
    end else if (pop || !out_valid) begin
      head_valid_next = arrive;
      head_from_input = arrive;
    end else if (arrive) begin
      skid_valid_next = 1'b1;
      skid_from_input = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_skid) begin
      out_beat <= skid_beat;
    end else if (head_from_input) begin
      out_beat <= arrive_beat;
    end
    if (skid_from_input) begin
      skid_beat <= arrive_beat;
    end
  end

  // Round-robin grant for the next cycle
  logic [1:0] last_grant;
  logic [2:0] grant_next;
  logic [1:0] grant_index;

  always_comb begin
    grant_next = '0;
    grant_index = last_grant;
    if (!(head_valid_next && skid_valid_next)) begin
      for (int offset = 3; offset >= 1; offset--) begin
        if (in_valid[(32'(last_grant) + offset) % 3]) begin
          grant_next = '0;
          grant_next[(32'(last_grant) + offset) % 3] = 1'b1;
          grant_index = 2'((32'(last_grant) + offset) % 3);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= '0;
      last_grant <= '0;
    end else begin
      out_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= grant_next;
      last_grant <= grant_index;
    end
  end

endmodule
