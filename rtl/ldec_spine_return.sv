// Return pipeline for per-slice pulses, one register at each column on the way
// back to the west end or to the centre
module ldec_spine_return #(
  parameter int VALIDS = 1,
  parameter bit TO_CENTRE = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [7:0][VALIDS-1:0] slice_pulse,
  output logic [7:0][VALIDS-1:0] returned
);

  localparam int COLUMNS = 4;

  function automatic int depth(input int column);
    if (!TO_CENTRE) begin
      return column + 1;
    end
    if (column == 0 || column == COLUMNS - 1) begin
      return 2;
    end
    return 1;
  endfunction

  for (genvar slice = 0; slice < 2 * COLUMNS; slice++) begin : g_slice
    localparam int LENGTH = depth(slice / 2);

    logic [LENGTH-1:0][VALIDS-1:0] chain;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain <= '0;
      end else begin
        chain[LENGTH - 1] <= slice_pulse[slice];
        for (int stage = 0; stage < LENGTH - 1; stage++) begin
          chain[stage] <= chain[stage + 1];
        end
      end
    end

    assign returned[slice] = chain[0];
  end

endmodule
