// Adds each lane's residual to its mean, collects sixteen latents per lane
// into half beats and sends a beat when every lane has finished the same half.
// Each lane has two half-beat buffers, which also take up the cycle by which
// the lanes are apart. The beat waits in an output register with one skid
// entry behind it, so the lanes keep decoding while lat_ready is low.
module slice_out_pack #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     job_start,
  input  logic [7:0]               job_rows,

  input  logic [LANES-1:0]         sym_valid,
  output logic [LANES-1:0]         sym_ready,
  input  logic [LANES-1:0][5:0]    sym_residual,
  input  logic [LANES-1:0][7:0]    sym_mean,

  output logic                     lat_valid,
  input  logic                     lat_ready,
  output logic [13:0]              lat_tag,
  output logic [128*LANES-1:0]     lat_data,

  output logic                     job_done
);

  logic send_select;
  logic [LANES-1:0] half_done;
  logic [LANES-1:0][127:0] half_data;
  logic form;

  // Half beats

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0][127:0] buffer;
    logic [1:0] full;
    logic fill_select;
    logic [3:0] fill_count;
    logic accept;
    logic [8:0] sum;
    logic [7:0] latent;
    logic [1:0] full_next;
    logic fill_select_next;
    logic ready;

    assign accept = sym_valid[lane] && ready;
    assign sum = {{3{sym_residual[lane][5]}}, sym_residual[lane]} + {sym_mean[lane][7], sym_mean[lane]};

    always_comb begin
      if (sum[8] && !sum[7]) begin
        latent = 8'h80;
      end else if (!sum[8] && sum[7]) begin
        latent = 8'h7F;
      end else begin
        latent = sum[7:0];
      end
    end

    always_ff @(posedge clk) begin
      for (int half = 0; half < 2; half++) begin
        for (int position = 0; position < 16; position++) begin
          if (accept && fill_select == 1'(half) && fill_count == 4'(position)) begin
            buffer[half][8*position +: 8] <= latent;
          end
        end
      end
    end

    always_comb begin
      full_next = full;
      fill_select_next = fill_select;
      if (form) begin
        full_next[send_select] = 1'b0;
      end
      if (accept && (fill_count == 4'd15)) begin
        full_next[fill_select] = 1'b1;
        fill_select_next = !fill_select;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full <= '0;
        fill_select <= 1'b0;
        fill_count <= '0;
        ready <= 1'b0;
      end else if (job_start) begin
        full <= '0;
        fill_select <= 1'b0;
        fill_count <= '0;
        ready <= 1'b1;
      end else begin
        full <= full_next;
        fill_select <= fill_select_next;
        if (accept) begin
          fill_count <= fill_count + 4'd1;
        end
        ready <= !full_next[fill_select_next];
      end
    end

    assign sym_ready[lane] = ready;
    assign half_done[lane] = full[send_select];
    assign half_data[lane] = buffer[send_select];
  end

  // Beat count and tag

  logic [13:0] beat_count;
  logic [13:0] beat_final;
  logic beat_last;
  logic [13:0] beat_tag;

  assign beat_tag = {beat_count[2:0], beat_count[5:3], beat_count[13:6]};
  assign beat_last = (beat_count == beat_final);

  // Output register and skid entry

  logic out_valid;
  logic out_last;
  logic [13:0] out_tag;
  logic [128*LANES-1:0] out_data;
  logic skid_valid;
  logic skid_last;
  logic [13:0] skid_tag;
  logic [128*LANES-1:0] skid_data;
  logic out_pop;
  logic out_load;
  logic skid_load;
  logic out_clk;
  logic skid_clk;

  assign out_pop = out_valid && lat_ready;
  assign form = (&half_done) && !skid_valid;
  assign out_load = (form && (!out_valid || out_pop)) || (out_pop && skid_valid);
  assign skid_load = form && out_valid && !out_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_select <= 1'b0;
      beat_count <= '0;
      beat_final <= '0;
    end else if (job_start) begin
      send_select <= 1'b0;
      beat_count <= '0;
      beat_final <= {job_rows, 6'd0} - 14'd1;
    end else if (form) begin
      send_select <= !send_select;
      beat_count <= beat_count + 14'd1;
    end
  end

  ldec_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  ldec_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
      out_tag <= skid_tag;
      out_last <= skid_last;
    end else begin
      out_data <= half_data;
      out_tag <= beat_tag;
      out_last <= beat_last;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= half_data;
    skid_tag <= beat_tag;
    skid_last <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      job_done <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= 1'b1;
      end else if (out_pop) begin
        out_valid <= 1'b0;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (out_pop) begin
        skid_valid <= 1'b0;
      end
      job_done <= out_pop && out_last;
    end
  end

  assign lat_valid = out_valid;
  assign lat_tag = out_tag;
  assign lat_data = out_data;

endmodule
