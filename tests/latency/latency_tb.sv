// Cycles from a motion vector in the slice's input register to its lane register, without conflict
module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LIMIT_CYCLES = 12;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int FILL_BEATS = 64;
  localparam int HYP_BEATS = 8;

  localparam logic [1:0] OP_TABLE = 2'd0;
  localparam logic [1:0] OP_START = 2'd1;
  localparam logic [1:0] COEF_TABLE = 2'd3;

  logic clk = 1'b0;
  logic rst_n;

  logic         cfg_valid;
  logic         cfg_select;
  logic [1:0]   cfg_op;
  logic [1:0]   cfg_table;
  logic [6:0]   cfg_row;
  logic [1:0]   cfg_word;
  logic [63:0]  cfg_data;
  logic [1:0]   bs_valid;
  logic         bs_last;
  logic [255:0] bs_data;
  logic [1:0]   bs_free;
  logic         mv_valid;
  logic [63:0]  mv_data;
  logic         mv_free;
  logic         hyp_valid;
  logic [255:0] hyp_data;
  logic         hyp_free;
  logic         ref_valid;
  logic [8:0]   ref_tag;
  logic [255:0] ref_data;
  logic         ref_free;
  logic         lat_valid;
  logic [13:0]  lat_tag;
  logic [255:0] lat_data;
  logic         sts_busy;
  logic [3:0]   sts_error;
  logic [3:0]   scan_out;

  always #0.65 clk = ~clk;

  ldec_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_valid  (cfg_valid),
    .cfg_select (cfg_select),
    .cfg_op     (cfg_op),
    .cfg_table  (cfg_table),
    .cfg_row    (cfg_row),
    .cfg_word   (cfg_word),
    .cfg_data   (cfg_data),
    .bs_valid   (bs_valid),
    .bs_last    (bs_last),
    .bs_data    (bs_data),
    .bs_free    (bs_free),
    .mv_valid   (mv_valid),
    .mv_data    (mv_data),
    .mv_free    (mv_free),
    .hyp_valid  (hyp_valid),
    .hyp_data   (hyp_data),
    .hyp_free   (hyp_free),
    .ref_valid  (ref_valid),
    .ref_tag    (ref_tag),
    .ref_data   (ref_data),
    .ref_free   (ref_free),
    .lat_valid  (lat_valid),
    .lat_tag    (lat_tag),
    .lat_data   (lat_data),
    .lat_ready  (1'b1),
    .sts_busy   (sts_busy),
    .sts_error  (sts_error),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // Probes inside the slice: the motion vector input register and each
  // lane register of the scale quantizer

  logic mv_in_register;
  logic [1:0] lane_holds;

  assign mv_in_register = dut.mv_valid_q;
  assign lane_holds[0] = dut.u_scale_quant.g_lane[0].lane_valid;
  assign lane_holds[1] = dut.u_scale_quant.g_lane[1].lane_valid;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Cycle numbers as seen after each rising edge: the vector of lane l is
  // the (l+1)th one that reaches the input register.
  int arrival [2] = '{-1, -1};
  int held [2] = '{-1, -1};
  int vectors_seen = 0;

  always @(posedge clk) begin
    #0.1;
    if (mv_in_register && vectors_seen < 2) begin
      arrival[vectors_seen] = cycle;
      vectors_seen = vectors_seen + 1;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_holds[lane] && held[lane] < 0 && arrival[lane] >= 0) begin
        held[lane] = cycle;
      end
    end
  end

  // Credits of the slice's input queues, returned by the free pulses

  int ref_credits = 4;
  int hyp_credits = 8;

  always @(posedge clk) begin
    if (ref_free) begin
      ref_credits = ref_credits + 1;
    end
    if (hyp_free) begin
      hyp_credits = hyp_credits + 1;
    end
  end

  task automatic idle_inputs();
    cfg_valid = 1'b0;
    cfg_select = 1'b0;
    cfg_op = '0;
    cfg_table = '0;
    cfg_row = '0;
    cfg_word = '0;
    cfg_data = '0;
    bs_valid = '0;
    bs_last = 1'b0;
    bs_data = '0;
    mv_valid = 1'b0;
    mv_data = '0;
    hyp_valid = 1'b0;
    hyp_data = '0;
    ref_valid = 1'b0;
    ref_tag = '0;
    ref_data = '0;
  endtask

  task automatic configure(input logic [1:0] op, input logic [1:0] table_number, input logic [6:0] row,
                           input logic [1:0] word, input logic [63:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_select = 1'b1;
    cfg_op = op;
    cfg_table = table_number;
    cfg_row = row;
    cfg_word = word;
    cfg_data = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_select = 1'b0;
  endtask

  // One CDF row for every scale: f(v) = 100 except f(0) = 96, so
  // C[i] = 100 * (i + 1) for i up to 19 and C[20] = 2096.
  function automatic logic [255:0] cdf_row();
    logic [255:0] row = '0;
    for (int i = 0; i < 20; i++) begin
      row[12*i +: 12] = 12'(100 * (i + 1));
    end
    row[12*20 +: 12] = 12'd2096;
    return row;
  endfunction

  // Mean and scale taken as they come: am = as = 1.0, all else 0
  localparam logic [63:0] COEFFICIENT = {16'd0, 8'd0, 8'd0, 8'd64, 8'd0, 8'd0, 8'd64};

  initial begin
    logic [255:0] row;

    idle_inputs();
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // tables
    row = cdf_row();
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < 64; index++) begin
        for (int word = 0; word < 4; word++) begin
          configure(OP_TABLE, 2'(lane), 7'(index), 2'(word), row[64*word +: 64]);
        end
      end
    end
    for (int channel = 0; channel < 128; channel++) begin
      configure(OP_TABLE, COEF_TABLE, 7'(channel), 2'd0, COEFFICIENT);
    end

    // a job of one row
    configure(OP_START, 2'd0, 7'd0, 2'd0, 64'd1);

    // row 0 of the reference, slot 0, and the first hyperprior beats
    for (int beat = 0; beat < FILL_BEATS; beat++) begin
      while (ref_credits == 0) begin
        @(negedge clk);
      end
      @(negedge clk);
      ref_credits = ref_credits - 1;
      ref_valid = 1'b1;
      ref_tag = {6'(beat), 3'd0};
      ref_data = {4{64'(beat)}};
      @(negedge clk);
      ref_valid = 1'b0;
    end
    for (int beat = 0; beat < HYP_BEATS; beat++) begin
      while (hyp_credits == 0) begin
        @(negedge clk);
      end
      @(negedge clk);
      hyp_credits = hyp_credits - 1;
      hyp_valid = 1'b1;
      for (int symbol = 0; symbol < 16; symbol++) begin
        hyp_data[16*symbol +: 16] = {8'd40, 8'(symbol)};
      end
      @(negedge clk);
      hyp_valid = 1'b0;
    end

    // Everything else is in place before the vectors, so that nothing
    // but the pipeline itself sets the latency.
    repeat (100) @(posedge clk);
    if (!sts_busy) begin
      $fatal(1, "FAIL pipeline latency: the job is not running");
    end
    if (lane_holds != 2'b00) begin
      $fatal(1, "FAIL pipeline latency: a lane register is full before any vector");
    end

    // the pair of column 0 and 1, back to back as the port carries them
    @(negedge clk);
    mv_valid = 1'b1;
    mv_data = 64'd0;
    @(negedge clk);
    mv_data = 64'd1;
    @(negedge clk);
    mv_valid = 1'b0;

    repeat (TIMEOUT_CYCLES) @(posedge clk);
    #0.2;

    begin
      bit passed;
      int cycles;
      passed = 1'b1;
      for (int lane = 0; lane < 2; lane++) begin
        if (arrival[lane] < 0) begin
          $display("FAIL pipeline_latency_lane%0d_cycles: the vector never reached the input register", lane);
          passed = 1'b0;
        end else if (held[lane] < 0) begin
          $display("FAIL pipeline_latency_lane%0d_cycles: the lane register stayed empty for %0d cycles",
                   lane, TIMEOUT_CYCLES);
          passed = 1'b0;
        end else begin
          cycles = held[lane] - arrival[lane] + 1;
          $display("FIGURE pipeline_latency_lane%0d_cycles %0d", lane, cycles);
          if (cycles > LIMIT_CYCLES) begin
            $display("FAIL pipeline_latency_lane%0d_cycles %0d, limit <= %0d", lane, cycles, LIMIT_CYCLES);
            passed = 1'b0;
          end else begin
            $display("PASS pipeline_latency_lane%0d_cycles %0d <= %0d", lane, cycles, LIMIT_CYCLES);
          end
        end
      end
      if (sts_error != 4'd0) begin
        $display("note: slice error flags %b", sts_error);
      end
      if (!passed) begin
        $fatal(1, "FAIL pipeline latency");
      end
    end
    $finish;
  end

endmodule
