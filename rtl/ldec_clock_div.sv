// Divide-by-two clock register with a synchronous clear
module ldec_clock_div (
  input  logic clk,
  input  logic clear,
  output logic divided_clk
);

  always_ff @(posedge clk) begin
    if (clear) begin
      divided_clk <= 1'b0;
    end else begin
      divided_clk <= !divided_clk;
    end
  end

endmodule
