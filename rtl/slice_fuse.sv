// Fusion of the warped reference with the hyperprior into each symbol's mean
// and scale. Hyperprior beats wait in an eight-entry queue; a beat is claimed by
// the group issued for it, read by lane l at symbols 8*l to 8*l+7 and freed
// after the last lane's eighth symbol. The coefficient word of a channel is
// read once for lane 0 and passed down one register per lane.
module slice_fuse #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  hyp_valid,
  input  logic [255:0]          hyp_data,
  output logic                  hyp_pop,
  output logic                  hyp_ready,
  input  logic                  group_issue,

  input  logic                  coef_write,
  input  logic [6:0]            coef_row,
  input  logic [63:0]           coef_data,
  input  logic                  coef_read,
  input  logic [6:0]            coef_channel,

  input  logic [LANES-1:0]      select_valid,
  input  logic [LANES-1:0][2:0] select_index,
  input  logic [LANES-1:0]      warp_valid,
  input  logic [LANES-1:0][7:0] warped,

  output logic [LANES-1:0]      ctx_valid,
  output logic [LANES-1:0][7:0] ctx_scale,
  output logic [LANES-1:0][7:0] ctx_mean
);

  // Hyperprior queue

  // Eight entries cover the credit loop through the spine, so that the
  // hyperprior port can stream to a slice at its full rate of a beat in
  // eight cycles while the top still reserves three entries.
  localparam int ENTRIES = 8;

  logic [255:0] entry_data [ENTRIES];
  logic [3:0]   write_pointer;
  logic [3:0]   claim_pointer;
  logic [LANES-1:0][3:0] read_pointer;
  logic [LANES-1:0]      read_done;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    ldec_clock_gate u_gate (
      .clk         (clk),
      .enable      (hyp_valid && write_pointer[2:0] == 3'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [255:0] stored_data;

    always_ff @(posedge entry_clk) begin
      stored_data <= hyp_data;
    end

    assign entry_data[e] = stored_data;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_done
    assign read_done[l] = select_valid[l] && select_index[l] == 3'd7;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      claim_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (hyp_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (group_issue) begin
        claim_pointer <= claim_pointer + 4'd1;
      end
      for (int l = 0; l < LANES; l++) begin
        if (read_done[l]) begin
          read_pointer[l] <= read_pointer[l] + 4'd1;
        end
      end
    end
  end

  assign hyp_ready = write_pointer != claim_pointer;
  assign hyp_pop = read_done[LANES-1];

  // Symbol of each lane's token

  logic [LANES-1:0][7:0] hyp_mean;
  logic [LANES-1:0][7:0] hyp_scale;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [255:0] beat;
      logic [3:0]   symbol;
      beat = entry_data[read_pointer[l][2:0]];
      symbol = 4'(8 * l) + {1'b0, select_index[l]};
      {hyp_scale[l], hyp_mean[l]} <= beat[16*symbol +: 16];
    end
  end

  // Coefficient table

  logic        table_ce;
  logic        table_we;
  logic [6:0]  table_address;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
    end else begin
      table_ce <= coef_read || coef_write;
      table_we <= coef_write && !coef_read;
    end
  end

  always_ff @(posedge clk) begin
    table_address <= coef_read ? coef_channel : coef_row;
    table_wdata <= coef_data;
  end

  ldec_sram_128x64 u_coef (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_address),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  logic [47:0]             coef_read_word;
  logic [LANES-1:0][47:0]  coef_word;
  logic [LANES-1:0][47:0]  coef_early;

  always_ff @(posedge clk) begin
    coef_read_word <= table_rdata[47:0];
    coef_word[0] <= coef_read_word;
    for (int l = 1; l < LANES; l++) begin
      coef_word[l] <= coef_word[l-1];
    end
  end

  always_comb begin
    coef_early[0] = coef_read_word;
    for (int l = 1; l < LANES; l++) begin
      coef_early[l] = coef_word[l-1];
    end
  end

  // Fusion in three steps: the hyperprior products while the warped latent is
  // still being interpolated, then the warped products, then the final sums,
  // shift and clamp. The warped latent is split at bit 4, so that each warped
  // product in the second step has four rows and its high nibble's product is
  // added in the last step. The distance term is formed as bs*(w-hm), and the
  // last step sums both signs and picks one by w < hm after the clamp, so that
  // no product waits for the absolute value and the sign is off the adder.

  function automatic logic [7:0] clamp_mean(input logic signed [17:0] sum);
    logic signed [11:0] shifted;
    shifted = 12'(sum >>> 6);
    if (shifted < -12'sd128) begin
      return 8'h80;
    end else if (shifted > 12'sd127) begin
      return 8'h7f;
    end
    return shifted[7:0];
  endfunction

  function automatic logic [7:0] clamp_scale(input logic signed [18:0] sum);
    logic signed [12:0] shifted;
    shifted = 13'(sum >>> 6);
    if (shifted < 13'sd0) begin
      return 8'd0;
    end else if (shifted > 13'sd255) begin
      return 8'd255;
    end
    return shifted[7:0];
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_fuse
    logic signed [7:0]  am;
    logic signed [7:0]  cm;
    logic signed [7:0]  as;
    logic signed [7:0]  cs;
    logic signed [7:0]  bm;
    logic signed [7:0]  bs;
    logic signed [7:0]  hm;
    logic signed [8:0]  hs;
    logic signed [7:0]  w;
    logic signed [4:0]  w_low;
    logic signed [3:0]  w_high;
    logic signed [17:0] mean_part;
    logic signed [17:0] scale_part;
    logic signed [17:0] mean_part_q;
    logic signed [17:0] scale_part_q;
    logic signed [7:0]  hm_q;
    logic signed [15:0] bs_hm;
    logic signed [15:0] bs_hm_q;
    logic               negative_q;
    logic               valid1;
    logic signed [17:0] mean_low_q;
    logic signed [11:0] mean_high_q;
    logic signed [18:0] scale_plus_q;
    logic signed [18:0] scale_minus_q;
    logic signed [11:0] scale_high_q;
    logic signed [17:0] mean_sum;
    logic signed [18:0] scale_plus;
    logic signed [18:0] scale_minus;

    logic signed [7:0]  bs_early;

    assign am = coef_early[l][7:0];
    assign cm = coef_early[l][23:16];
    assign as = coef_early[l][31:24];
    assign cs = coef_early[l][47:40];
    assign bs_early = coef_early[l][39:32];
    assign hm = hyp_mean[l];
    assign hs = $signed({1'b0, hyp_scale[l]});
    assign mean_part = am * hm + 18'(cm) * 18'sd64 + 18'sd32;
    assign scale_part = as * hs + 18'(cs) * 18'sd64 + 18'sd32;
    assign bs_hm = bs_early * hm;

    always_ff @(posedge clk) begin
      mean_part_q <= mean_part;
      scale_part_q <= scale_part;
      hm_q <= hm;
      bs_hm_q <= bs_hm;
    end

    assign bm = coef_word[l][15:8];
    assign bs = coef_word[l][39:32];
    assign w = warped[l];
    assign w_low = $signed({1'b0, w[3:0]});
    assign w_high = w[7:4];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid1 <= 1'b0;
      end else begin
        valid1 <= warp_valid[l];
      end
    end

    // Warped products
    always_ff @(posedge clk) begin
      mean_low_q <= mean_part_q + bm * w_low;
      mean_high_q <= bm * w_high;
      scale_plus_q <= 19'(scale_part_q) + 19'(bs * w_low) - 19'(bs_hm_q);
      scale_minus_q <= 19'(scale_part_q) - 19'(bs * w_low) + 19'(bs_hm_q);
      scale_high_q <= bs * w_high;
      negative_q <= w < hm_q;
    end

    // Final sums and clamps
    assign mean_sum = mean_low_q + (18'(mean_high_q) <<< 4);
    assign scale_plus = scale_plus_q + (19'(scale_high_q) <<< 4);
    assign scale_minus = scale_minus_q - (19'(scale_high_q) <<< 4);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctx_valid[l] <= 1'b0;
      end else begin
        ctx_valid[l] <= valid1;
      end
    end

    always_ff @(posedge clk) begin
      ctx_mean[l] <= clamp_mean(mean_sum);
      ctx_scale[l] <= negative_q ? clamp_scale(scale_minus) : clamp_scale(scale_plus);
    end
  end

endmodule
