// Credit count for one input queue of a slice
module ldec_credit #(
  parameter int DEPTH = 4,
  parameter int NEED = 3,
  localparam int WIDTH = $clog2(DEPTH + 1)
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] reserve,
  input  logic [WIDTH-1:0] give_back,
  input  logic       free,
  output logic       fits,
  output logic       ready
);

  logic [WIDTH-1:0] used;
  logic [WIDTH-1:0] used_next;

  assign fits = ({1'b0, used} + {1'b0, request}) <= (WIDTH + 1)'(DEPTH);
  assign used_next = used + reserve - give_back - WIDTH'(free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      ready <= 1'b0;
    end else begin
      used <= used_next;
      ready <= enable && (used_next <= WIDTH'(DEPTH - NEED));
    end
  end

endmodule
