// Forward pipeline along the spine, one register stage at each column of slices.
// Beats enter at the west end and pass column 0 first, or enter at the centre and
// reach columns 1 and 2 first and then 0 and 3. Each slice has its own valid
// chain, and a column's data register loads only when a beat passes it.
module ldec_spine_forward #(
  parameter int WIDTH = 64,
  parameter int VALIDS = 1,
  parameter bit FROM_CENTRE = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [7:0][VALIDS-1:0] in_valid,
  input  logic [WIDTH-1:0]      in_data,
  output logic [7:0][VALIDS-1:0] slice_valid,
  output logic [3:0][WIDTH-1:0] column_data
);

  localparam int COLUMNS = 4;
  localparam int SLICES = 2 * COLUMNS;
  localparam int MAX_DEPTH = FROM_CENTRE ? 2 : COLUMNS;

  // Register stages from the entry up to and including a column
  function automatic int depth(input int column);
    if (!FROM_CENTRE) begin
      return column + 1;
    end
    if (column == 0 || column == COLUMNS - 1) begin
      return 2;
    end
    return 1;
  endfunction

  // Column whose register feeds this one, -1 for the entry
  function automatic int source(input int column);
    if (!FROM_CENTRE) begin
      return column - 1;
    end
    if (column == 0) begin
      return 1;
    end
    if (column == COLUMNS - 1) begin
      return COLUMNS - 2;
    end
    return -1;
  endfunction

  // Whether a beat for this slice passes the column
  function automatic bit passes(input int column, input int slice);
    if (!FROM_CENTRE || column >= COLUMNS / 2) begin
      return slice / 2 >= column;
    end
    return slice / 2 <= column;
  endfunction

  logic [MAX_DEPTH-1:0][SLICES-1:0] stage_live;

  // Valid chains
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LENGTH = depth(slice / 2);

    logic [LENGTH-1:0][VALIDS-1:0] chain;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain <= '0;
      end else begin
        chain[0] <= in_valid[slice];
        for (int stage = 1; stage < LENGTH; stage++) begin
          chain[stage] <= chain[stage - 1];
        end
      end
    end

    assign slice_valid[slice] = chain[LENGTH - 1];

    for (genvar stage = 0; stage < MAX_DEPTH; stage++) begin : g_stage
      if (stage < LENGTH) begin : g_live
        assign stage_live[stage][slice] = |chain[stage];
      end else begin : g_beyond
        assign stage_live[stage][slice] = 1'b0;
      end
    end
  end

  // Data registers
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [SLICES-1:0] arriving;
    logic [WIDTH-1:0] held;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_arriving
      if (!passes(column, slice)) begin : g_other
        assign arriving[slice] = 1'b0;
      end else if (depth(column) == 1) begin : g_entry
        assign arriving[slice] = |in_valid[slice];
      end else begin : g_stage
        assign arriving[slice] = stage_live[depth(column) - 2][slice];
      end
    end

    if (source(column) < 0) begin : g_from_entry
      always_ff @(posedge clk) begin
        if (|arriving) begin
          held <= in_data;
        end
      end
    end else begin : g_from_column
      // The source column is a constant of the stage. Called inside the
      // always_ff, the function was evaluated at run time in the simulator's
      // coverage build, and the register then took the new value of its
      // source column.
      localparam int SOURCE = source(column);

      always_ff @(posedge clk) begin
        if (|arriving) begin
          held <= column_data[SOURCE];
        end
      end
    end

    assign column_data[column] = held;
  end

endmodule
