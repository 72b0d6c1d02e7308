// Spine-to-slice reset check, bound into ldec_top for the RTL runs of tb/ldec_tb.f
module ldec_spine_check (
  input logic        clk,
  input logic        spine_rst_n,
  input logic [3:0]  cfg_valid,
  input logic [15:0] bs_valid,
  input logic [7:0]  mv_valid,
  input logic [7:0]  hyp_valid,
  input logic [7:0]  ref_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  int cycle = 0;
  bit reset_sampled = 1'b0;

  function automatic string valids_seen();
    string text;
    text = "";
    for (int column = 0; column < 4; column++) begin
      if (cfg_valid[column] !== 1'b0) text = {text, $sformatf(" cfg_valid of column %0d", column)};
    end
    for (int slice = 0; slice < 8; slice++) begin
      if (bs_valid[2*slice +: 2] !== 2'b00) text = {text, $sformatf(" bs_valid[%0d]", slice)};
      if (mv_valid[slice] !== 1'b0) text = {text, $sformatf(" mv_valid[%0d]", slice)};
      if (hyp_valid[slice] !== 1'b0) text = {text, $sformatf(" hyp_valid[%0d]", slice)};
      if (ref_valid[slice] !== 1'b0) text = {text, $sformatf(" ref_valid[%0d]", slice)};
    end
    return text;
  endfunction

  // The column registers clear on the first edge that samples the spine's
  // reset low, so a valid seen after that edge is one the reset left behind.
  // Nothing is judged before the first edge, which follows no sample.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (reset_sampled && {cfg_valid, bs_valid, mv_valid, hyp_valid, ref_valid} !== '0) begin
      $display("%t ERROR cycle %0d: valid into a slice while the spine was in reset:%s", $realtime, cycle,
               valids_seen());
      $display("BENCH FAIL");
      $error("valid into a slice while the spine was in reset");
      $finish;
    end
    reset_sampled = spine_rst_n === 1'b0;
  end

endmodule

bind ldec_top ldec_spine_check u_spine_check (
  .clk         (clk),
  .spine_rst_n (core_rst_n),
  .cfg_valid   ({g_column[3].column_cfg_valid, g_column[2].column_cfg_valid, g_column[1].column_cfg_valid,
                 g_column[0].column_cfg_valid}),
  .bs_valid    (bs_valid),
  .mv_valid    (mv_valid),
  .hyp_valid   (hyp_valid),
  .ref_valid   (ref_valid)
);
