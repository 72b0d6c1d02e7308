// Per lane: turns the fused scale into a CDF row index, queues the symbol's
// context, reads the row from the lane's CDF table and holds it in the lane
// register together with the frequencies derived from it. A context that
// arrives at an empty queue goes straight to the table address.
module slice_scale_quant #(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         job_start,

  input  logic [LANES-1:0]             ctx_valid,
  input  logic [LANES-1:0][7:0]        ctx_scale,
  input  logic [LANES-1:0][7:0]        ctx_mean,
  output logic [LANES-1:0][5:0]        ctx_free,

  input  logic                         table_write,
  input  logic [1:0]                   table_select,
  input  logic [5:0]                   table_row,
  input  logic [255:0]                 table_data,

  output logic [LANES-1:0]             row_valid,
  input  logic [LANES-1:0]             row_ready,
  output logic [LANES-1:0][251:0]      row_cdf,
  output logic [LANES-1:0][251:0]      row_freq,
  output logic [LANES-1:0][7:0]        row_mean
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // Scale index

    logic [7:0] scale;
    logic [5:0] index;

    assign scale = ctx_scale[lane];

    always_comb begin
      if (scale < 8'd32) begin
        index = {2'b00, scale[4:1]};
      end else if (scale < 8'd96) begin
        index = 6'd16 + {2'b00, 4'(scale - 8'd32 >> 2)};
      end else if (scale < 8'd224) begin
        index = 6'd32 + {2'b00, 4'(scale - 8'd96 >> 3)};
      end else begin
        index = 6'd48 + {2'b00, scale[4:1]};
      end
    end

    // Context queue

    logic [13:0] queue_entry [32];
    logic [4:0] write_pointer;
    logic [4:0] read_pointer;
    logic [5:0] queue_count;
    logic queue_empty;
    logic queue_push;
    logic queue_pop;
    logic bypass;

    // Read stage and lane register

    logic [5:0] free_count;
    logic [251:0] lane_cdf;
    logic [251:0] lane_freq;
    logic [7:0] lane_mean;
    logic read_valid;
    logic [5:0] read_index;
    logic [7:0] read_mean;
    logic lane_valid;
    logic lane_take;
    logic read_hold;
    logic issue;
    logic [5:0] issue_index;
    logic [7:0] issue_mean;
    logic table_ce;
    logic table_we;
    logic [5:0] table_address;
    logic [255:0] table_rdata;

    assign queue_empty = (queue_count == 6'd0);

    // The read stage can take a new context when its row moves on this cycle
    assign lane_take = read_valid && (!lane_valid || row_ready[lane]);
    assign read_hold = read_valid && !lane_take;
    assign issue = !read_hold && (!queue_empty || ctx_valid[lane]);
    assign bypass = queue_empty && ctx_valid[lane] && !read_hold;
    assign queue_pop = issue && !queue_empty;
    assign queue_push = ctx_valid[lane] && !bypass;

    always_comb begin
      if (queue_empty) begin
        issue_index = index;
        issue_mean = ctx_mean[lane];
      end else begin
        issue_index = queue_entry[read_pointer][13:8];
        issue_mean = queue_entry[read_pointer][7:0];
      end
    end

    always_ff @(posedge clk) begin
      if (queue_push) begin
        queue_entry[write_pointer] <= {index, ctx_mean[lane]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        queue_count <= '0;
        free_count <= 6'd32;
      end else if (job_start) begin
        write_pointer <= '0;
        read_pointer <= '0;
        queue_count <= '0;
        free_count <= 6'd32;
      end else begin
        if (queue_push) begin
          write_pointer <= write_pointer + 5'd1;
        end
        if (queue_pop) begin
          read_pointer <= read_pointer + 5'd1;
        end
        queue_count <= queue_count + {5'd0, queue_push} - {5'd0, queue_pop};
        free_count <= 6'd32 - (queue_count + {5'd0, queue_push} - {5'd0, queue_pop});
      end
    end

    // Table access
    //
    // While the lane register is full and not taken, the read stage reads its
    // address again every cycle, because read data is valid only in the cycle
    // after a read.

    assign table_we = table_write && (table_select == lane);
    assign table_ce = table_we || read_hold || issue;
    assign table_address = table_we ? table_row : (read_hold ? read_index : issue_index);

    ldec_sram_64x256 u_table (
      .clk   (clk),
      .ce    (table_ce),
      .we    (table_we),
      .addr  (table_address),
      .wdata (table_data),
      .rdata (table_rdata)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_valid <= 1'b0;
      end else if (job_start) begin
        read_valid <= 1'b0;
      end else if (!read_hold) begin
        read_valid <= issue;
      end
    end

    always_ff @(posedge clk) begin
      if (!read_hold) begin
        read_index <= issue_index;
        read_mean <= issue_mean;
      end
    end

    // Lane register with the frequencies F[i] = C[i] - C[i-1]

    logic [251:0] freq_derived;

    always_comb begin
      freq_derived[11:0] = table_rdata[11:0];
      for (int k = 1; k < 21; k++) begin
        freq_derived[12*k +: 12] = table_rdata[12*k +: 12] - table_rdata[12*(k-1) +: 12];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid <= 1'b0;
      end else if (job_start) begin
        lane_valid <= 1'b0;
      end else if (lane_take) begin
        lane_valid <= 1'b1;
      end else if (row_ready[lane]) begin
        lane_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_take) begin
        lane_cdf <= table_rdata[251:0];
        lane_freq <= freq_derived;
        lane_mean <= read_mean;
      end
    end

    assign ctx_free[lane] = free_count;
    assign row_valid[lane] = lane_valid;
    assign row_cdf[lane] = lane_cdf;
    assign row_freq[lane] = lane_freq;
    assign row_mean[lane] = lane_mean;

  end

endmodule
