// Configuration decoding, job control and status of the slice. A CDF row
// arrives as four 64-bit words, of which the first three are staged here and
// the fourth writes the whole row; a coefficient row is one word.
module slice_ctrl #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 cfg_valid,
  input  logic                 cfg_select,
  input  logic [1:0]           cfg_op,
  input  logic [1:0]           cfg_table,
  input  logic [6:0]           cfg_row,
  input  logic [1:0]           cfg_word,
  input  logic [63:0]          cfg_data,

  output logic                 job_start,
  output logic                 job_busy,
  output logic [7:0]           job_rows,
  input  logic                 job_done,

  output logic                 table_write,
  output logic [1:0]           table_select,
  output logic [5:0]           table_row,
  output logic [255:0]         table_data,
  output logic                 coef_write,
  output logic [6:0]           coef_row,
  output logic [63:0]          coef_data,

  input  logic [LANES-1:0]     bits_error,
  input  logic [LANES-1:0]     state_error,
  input  logic                 mv_error,
  input  logic                 ref_error,

  output logic                 sts_busy,
  output logic [3:0]           sts_error
);

  localparam logic [1:0] OP_TABLE = 2'd0;
  localparam logic [1:0] OP_START = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] COEF_TABLE = 2'd3;

  logic command;
  logic cdf_command;
  logic coef_command;

  assign command = cfg_valid && cfg_select;
  assign cdf_command = command && cfg_op == OP_TABLE && !job_busy &&
                       32'(cfg_table) < LANES && !cfg_row[6];
  assign coef_command = command && cfg_op == OP_TABLE && !job_busy &&
                        cfg_table == COEF_TABLE && cfg_word == 2'd0;

  // Table writes

  logic [2:0][63:0] staged_word;

  always_ff @(posedge clk) begin
    if (cdf_command && cfg_word != 2'd3) begin
      staged_word[cfg_word] <= cfg_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      coef_write <= 1'b0;
    end else begin
      table_write <= cdf_command && cfg_word == 2'd3;
      coef_write <= coef_command;
    end
  end

  always_ff @(posedge clk) begin
    table_select <= cfg_table;
    table_row <= cfg_row[5:0];
    table_data <= {cfg_data, staged_word[2], staged_word[1], staged_word[0]};
    coef_row <= cfg_row;
    coef_data <= cfg_data;
  end

  // Job start and busy

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start <= 1'b0;
      job_busy <= 1'b0;
      job_rows <= '0;
    end else begin
      job_start <= 1'b0;
      if (command && cfg_op == OP_START && !job_busy && cfg_data[7:0] != 8'd0) begin
        job_start <= 1'b1;
        job_busy <= 1'b1;
        job_rows <= cfg_data[7:0];
      end else if (job_done) begin
        job_busy <= 1'b0;
      end
    end
  end

  assign sts_busy = job_busy;

  // Sticky error flags; a flag raised in the cycle of its clear stays set

  logic [3:0] raised;
  logic [3:0] cleared;

  assign raised = {ref_error, mv_error, |state_error, |bits_error};
  assign cleared = (command && cfg_op == OP_CLEAR) ? cfg_data[4:1] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_error <= '0;
    end else begin
      sts_error <= (sts_error & ~cleared) | raised;
    end
  end

endmodule
