// Credit count for one input queue of a slice
module ldec_credit #(
  parameter int DEPTH = 4,
  parameter int NEED = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic [2:0] request,
  input  logic [2:0] reserve,
  input  logic [2:0] give_back,
  input  logic       free,
  output logic       fits,
  output logic       ready
);

  logic [2:0] used;
  logic [2:0] used_next;

  assign fits = ({1'b0, used} + {1'b0, request}) <= 4'(DEPTH);
  assign used_next = used + reserve - give_back - {2'b00, free};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      ready <= 1'b0;
    end else begin
      used <= used_next;
      ready <= enable && (used_next <= 3'(DEPTH - NEED));
    end
  end

endmodule
