// Divide-by-two clock register with a synchronous clear
module ldec_clock_div (
  input  logic clk,
  input  logic clear,
  output logic divided_clk
);

  logic divider;

  always_ff @(posedge clk) begin
    if (clear) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  // The generated clock is defined on this buffer, because the tree builder
  // crashes on one at the register's own output.
  BUFx4_ASAP7_75t_R u_clock_buffer (
    .A (divider),
    .Y (divided_clk)
  );

endmodule
