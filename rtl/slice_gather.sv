// Front of the token pipeline: queues motion vectors, issues channel groups,
// generates the reference bank addresses, steers the eight banks' read words
// to each lane's four neighbours and interpolates one channel per cycle and
// lane. A group is issued for lane 0 and repeated for lane l exactly l cycles
// later, so the bank reads of the lanes never meet and no stage ever stalls.
module slice_gather #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  job_start,
  input  logic                  job_busy,
  input  logic [7:0]            job_rows,

  input  logic                  mv_valid,
  input  logic [63:0]           mv_data,
  output logic                  mv_pop,
  output logic                  mv_error,

  input  logic                  hyp_ready,
  output logic                  group_issue,
  input  logic [7:0]            rows_filled,
  input  logic [LANES-1:0][5:0] ctx_free,
  input  logic [LANES-1:0]      ctx_push,

  output logic [7:0]            gather_request,
  output logic [7:0][7:0]       gather_address,
  output logic [7:0]            gather_row,
  input  logic [7:0][63:0]      bank_rdata,

  output logic                  coef_read,
  output logic [6:0]            coef_channel,

  output logic [LANES-1:0]      select_valid,
  output logic [LANES-1:0][2:0] select_index,
  output logic [LANES-1:0]      warp_valid,
  output logic [LANES-1:0][7:0] warped
);

  localparam int PAIRS = (16 + LANES - 1) / LANES;
  localparam int PW = (PAIRS > 1) ? $clog2(PAIRS) : 1;
  localparam int DL = (LANES > 1) ? LANES - 1 : 1;

  // Motion vector queue
  //
  // Entries shift towards entry 0, so the head needs no read pointer. The dy
  // clamp and the integer/fraction split are done on the way in.

  logic [7:0]        mvq_row [4];
  logic [3:0]        mvq_col [4];
  logic signed [2:0] mvq_dy_int [4];
  logic [3:0]        mvq_dy_frac [4];
  logic signed [5:0] mvq_dx_int [4];
  logic [3:0]        mvq_dx_frac [4];
  logic [3:0]        mvq_clamped;
  logic [2:0]        mvq_count;

  logic signed [9:0] in_dy;
  logic signed [6:0] in_dy_clamped;
  logic              in_clamped;

  assign in_dy = mv_data[35:26];

  always_comb begin
    in_clamped = 1'b0;
    in_dy_clamped = in_dy[6:0];
    if (in_dy < -10'sd48) begin
      in_dy_clamped = -7'sd48;
      in_clamped = 1'b1;
    end else if (in_dy > 10'sd47) begin
      in_dy_clamped = 7'sd47;
      in_clamped = 1'b1;
    end
  end

  logic       vector_take;
  logic [2:0] mvq_slot;

  assign mvq_slot = mvq_count - {2'b00, vector_take};

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (mv_valid && mvq_slot == 3'(e)) begin
        mvq_row[e] <= mv_data[11:4];
        mvq_col[e] <= mv_data[3:0];
        mvq_dy_int[e] <= in_dy_clamped[6:4];
        mvq_dy_frac[e] <= in_dy_clamped[3:0];
        mvq_dx_int[e] <= mv_data[25:20];
        mvq_dx_frac[e] <= mv_data[19:16];
        mvq_clamped[e] <= in_clamped;
      end else if (vector_take && e < 3) begin
        mvq_row[e] <= mvq_row[e+1];
        mvq_col[e] <= mvq_col[e+1];
        mvq_dy_int[e] <= mvq_dy_int[e+1];
        mvq_dy_frac[e] <= mvq_dy_frac[e+1];
        mvq_dx_int[e] <= mvq_dx_int[e+1];
        mvq_dx_frac[e] <= mvq_dx_frac[e+1];
        mvq_clamped[e] <= mvq_clamped[e+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mvq_count <= '0;
    end else begin
      mvq_count <= mvq_count + {2'b00, mv_valid} - {2'b00, vector_take};
    end
  end

  assign mv_pop = vector_take;

  // Group sequencer

  logic [7:0]    row;
  logic [PW-1:0] pair;
  logic [3:0]    group;
  logic [1:0]    warm;
  logic          streaming;
  logic [2:0]    stream_index;
  logic [3:0]    stream_group;
  logic          rows_ready;
  logic [7:0]    rows_needed;
  logic          room_ok;
  logic          vectors_ok;
  logic          issue;

  logic [LANES-1:0][5:0] in_flight;

  // A new pair needs lane 0's vector queued and lane l's there l cycles later
  assign vectors_ok = group != 4'd0 ||
                      (mvq_count != 3'd0 && {1'b0, mvq_count} + {3'b000, mv_valid} >= 4'(LANES));

  // No issue in the start cycle: job_busy is already up there while row and
  // the admission checks still hold the previous job's values.
  assign issue = job_busy && !job_start && warm == 2'd0 && row != job_rows &&
                 !streaming && vectors_ok && hyp_ready && rows_ready && room_ok;
  assign group_issue = issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
      pair <= '0;
      group <= '0;
      warm <= '0;
      streaming <= 1'b0;
      stream_index <= '0;
      stream_group <= '0;
    end else if (job_start) begin
      row <= '0;
      pair <= '0;
      group <= '0;
      warm <= 2'd3;
      streaming <= 1'b0;
    end else begin
      if (warm != 2'd0) begin
        warm <= warm - 2'd1;
      end
      if (issue) begin
        group <= group + 4'd1;
        if (group == 4'd15) begin
          if (pair == PW'(PAIRS - 1)) begin
            pair <= '0;
            row <= row + 8'd1;
          end else begin
            pair <= pair + PW'(1);
          end
        end
        streaming <= 1'b1;
        stream_index <= 3'd1;
        stream_group <= group;
      end else if (streaming) begin
        streaming <= stream_index != 3'd7;
        stream_index <= stream_index + 3'd1;
      end
    end
  end

  // Admission checks, registered
  //
  // Their inputs only move against an issue through an issue itself or a job
  // start, and the next issue comes at least eight cycles after either, so a
  // check that lags by two cycles never lets a group through too early.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_needed <= '0;
      rows_ready <= 1'b0;
      room_ok <= 1'b0;
    end else begin
      rows_needed <= ({1'b0, row} + 9'd4 > {1'b0, job_rows}) ? job_rows : row + 8'd4;
      rows_ready <= rows_filled >= rows_needed;
      room_ok <= 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if ({1'b0, in_flight[l]} + 7'd8 > {1'b0, ctx_free[l]}) begin
          room_ok <= 1'b0;
        end
      end
    end
  end

  // Tokens in flight per lane, from issue until the cycle after their push
  // into the context queue

  logic [LANES-1:0] push_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_seen <= '0;
      in_flight <= '0;
    end else if (job_start) begin
      push_seen <= '0;
      in_flight <= '0;
    end else begin
      push_seen <= ctx_push;
      for (int l = 0; l < LANES; l++) begin
        in_flight[l] <= in_flight[l] + (issue ? 6'd8 : 6'd0) - {5'd0, push_seen[l]};
      end
    end
  end

  // Lane tokens at address generation
  //
  // Lane 0 takes the sequencer directly. Lane l sees lane 0's token l cycles
  // later, with the position it was issued for.

  logic [LANES-1:0]          token_valid;
  logic [LANES-1:0]          token_first;
  logic [LANES-1:0][2:0]     token_index;
  logic [LANES-1:0][3:0]     token_group;
  logic [LANES-1:0][PW-1:0]  token_pair;
  logic [LANES-1:0][7:0]     token_row;

  assign token_valid[0] = issue || streaming;
  assign token_first[0] = issue;
  assign token_index[0] = issue ? 3'd0 : stream_index;
  assign token_group[0] = issue ? group : stream_group;
  assign token_pair[0] = pair;
  assign token_row[0] = row;

  for (genvar l = 1; l < LANES; l++) begin : g_delay
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        token_valid[l] <= 1'b0;
        token_first[l] <= 1'b0;
      end else begin
        token_valid[l] <= token_valid[l-1];
        token_first[l] <= token_first[l-1];
      end
    end

    always_ff @(posedge clk) begin
      token_index[l] <= token_index[l-1];
      token_group[l] <= token_group[l-1];
      token_pair[l] <= token_pair[l-1];
      token_row[l] <= token_row[l-1];
    end
  end

  // Row slots of rows y-3 to y+4, clamped to the job
  //
  // The table follows the sequencer's row, but holds while a later lane still
  // gathers for the previous row.

  logic [2:0] row_slot [8];
  logic       table_hold;
  logic [7:0] row_last;

  assign row_last = job_rows - 8'd1;

  always_comb begin
    table_hold = 1'b0;
    for (int l = 1; l < LANES; l++) begin
      table_hold = table_hold | token_first[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!table_hold) begin
      for (int d = 0; d < 8; d++) begin
        logic signed [9:0] target;
        target = $signed({2'b00, row}) + 10'(d - 3);
        if (target < 10'sd0) begin
          row_slot[d] <= 3'd0;
        end else if (target > $signed({2'b00, row_last})) begin
          row_slot[d] <= row_last[2:0];
        end else begin
          row_slot[d] <= target[2:0];
        end
      end
    end
  end

  // Address generation

  logic [LANES-1:0][8:0] pair_vector;
  logic [LANES-1:0][7:0] pair_fraction;

  logic                  gather_active;
  logic [DL-1:0]         gather_lane_late;
  int                    gather_lane;
  logic [3:0]            gather_group;
  logic [7:0]            gather_row_now;
  logic [4:0]            gather_column;
  logic                  gather_pair_first;

  always_comb begin
    gather_active = token_first[0];
    gather_lane = 0;
    gather_lane_late = '0;
    for (int l = 1; l < LANES; l++) begin
      if (token_first[l]) begin
        gather_active = 1'b1;
        gather_lane = l;
        gather_lane_late[l-1] = 1'b1;
      end
    end
  end

  always_comb begin
    gather_group = group;
    gather_row_now = row;
    gather_pair_first = group == 4'd0;
    gather_column = 5'(LANES * int'(pair));
    for (int l = 1; l < LANES; l++) begin
      if (gather_lane_late[l-1]) begin
        gather_group = token_group[l];
        gather_row_now = token_row[l];
        gather_pair_first = token_group[l] == 4'd0;
        gather_column = 5'(LANES * int'(token_pair[l]) + l);
      end
    end
  end

  logic signed [2:0] vec_dy_int;
  logic [3:0]        vec_dy_frac;
  logic signed [5:0] vec_dx_int;
  logic [3:0]        vec_dx_frac;

  always_comb begin
    if (gather_pair_first) begin
      vec_dy_int = mvq_dy_int[0];
      vec_dy_frac = mvq_dy_frac[0];
      vec_dx_int = mvq_dx_int[0];
      vec_dx_frac = mvq_dx_frac[0];
    end else begin
      {vec_dy_int, vec_dx_int} = pair_vector[gather_lane];
      {vec_dy_frac, vec_dx_frac} = pair_fraction[gather_lane];
    end
  end

  assign vector_take = gather_active && gather_pair_first;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (vector_take && gather_lane == l) begin
        pair_vector[l] <= {mvq_dy_int[0], mvq_dx_int[0]};
        pair_fraction[l] <= {mvq_dy_frac[0], mvq_dx_frac[0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mv_error <= 1'b0;
    end else begin
      mv_error <= vector_take && (mvq_clamped[0] || mvq_row[0] != gather_row_now ||
                                  {1'b0, mvq_col[0]} != gather_column);
    end
  end

  logic [2:0]        slot_index;
  logic [2:0]        slot0;
  logic [2:0]        slot1;
  logic signed [6:0] column_sum;
  logic signed [6:0] column_sum1;
  logic [3:0]        column0;
  logic [3:0]        column1;

  assign slot_index = unsigned'(vec_dy_int) + 3'd3;
  assign slot0 = row_slot[slot_index];
  assign slot1 = row_slot[slot_index + 3'd1];
  assign column_sum = $signed({2'b00, gather_column}) + $signed(7'(vec_dx_int));
  assign column_sum1 = column_sum + 7'sd1;

  always_comb begin
    if (column_sum < 7'sd0) begin
      column0 = 4'd0;
    end else if (column_sum > 7'sd15) begin
      column0 = 4'd15;
    end else begin
      column0 = column_sum[3:0];
    end
    if (column_sum1 < 7'sd0) begin
      column1 = 4'd0;
    end else if (column_sum1 > 7'sd15) begin
      column1 = 4'd15;
    end else begin
      column1 = column_sum1[3:0];
    end
  end

  // Bank {row parity, column parity, group parity}; clamped duplicates land
  // on the same bank and word, so they are read once.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic row_parity;
      logic column_parity;
      logic row_hit;
      logic column_hit;
      row_parity = b[2];
      column_parity = b[1];
      row_hit = slot0[0] == row_parity || slot1[0] == row_parity;
      column_hit = column0[0] == column_parity || column1[0] == column_parity;
      gather_request[b] = gather_active && gather_group[0] == b[0] && row_hit && column_hit;
      gather_address[b][7:6] = (slot0[0] == row_parity) ? slot0[2:1] : slot1[2:1];
      gather_address[b][5:3] = (column0[0] == column_parity) ? column0[3:1] : column1[3:1];
      gather_address[b][2:0] = gather_group[3:1];
    end
  end

  // Bank read and read data register

  logic                  read_valid;
  logic [1:0]            read_lane;
  logic                  read_group_parity;
  logic [3:0]            read_parity;
  logic [7:0]            read_fraction;
  logic                  data_valid;
  logic [1:0]            data_lane;
  logic                  data_group_parity;
  logic [3:0]            data_parity;
  logic [7:0]            data_fraction;
  logic [3:0][63:0]      data_word;
  logic [7:0]            row_of_read;
  logic                  steer_valid;
  logic [1:0]            steer_lane;
  logic [3:0]            steer_parity;
  logic [7:0]            steer_fraction;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      steer_valid <= 1'b0;
      gather_row <= '0;
    end else begin
      read_valid <= gather_active;
      data_valid <= read_valid;
      steer_valid <= data_valid;
      if (job_start) begin
        gather_row <= '0;
      end else if (read_valid) begin
        gather_row <= row_of_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= 2'(gather_lane);
    read_group_parity <= gather_group[0];
    read_parity <= {slot0[0], slot1[0], column0[0], column1[0]};
    read_fraction <= {vec_dy_frac, vec_dx_frac};
    row_of_read <= gather_row_now;
    data_lane <= read_lane;
    data_group_parity <= read_group_parity;
    data_parity <= read_parity;
    data_fraction <= read_fraction;
    steer_lane <= data_lane;
    steer_parity <= data_parity;
    steer_fraction <= data_fraction;
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      for (int w = 0; w < 4; w++) begin
        data_word[w] <= data_group_parity ? bank_rdata[2*w+1] : bank_rdata[2*w];
      end
    end
  end

  // Crossbar into the lane's neighbour registers
  //
  // The neighbours are kept as a, b-a, p-a and (q-p)-(b-a) for all eight
  // channels, so that each interpolation step is one small product and a sum:
  // h0 = 16a + fx(b-a) and h1-h0 = 16(p-a) + fx((q-p)-(b-a)).

  logic [3:0][63:0] steered;

  always_comb begin
    logic r0;
    logic r1;
    logic c0;
    logic c1;
    {r0, r1, c0, c1} = steer_parity;
    steered[0] = data_word[{r0, c0}];
    steered[1] = data_word[{r0, c1}];
    steered[2] = data_word[{r1, c0}];
    steered[3] = data_word[{r1, c1}];
  end

  logic [7:0][7:0] steer_a;
  logic [7:0][8:0] steer_ab;
  logic [7:0][8:0] steer_ap;
  logic [7:0][9:0] steer_diagonal;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic signed [9:0] a;
      logic signed [9:0] b;
      logic signed [9:0] p;
      logic signed [9:0] q;
      a = 10'($signed(steered[0][8*n +: 8]));
      b = 10'($signed(steered[1][8*n +: 8]));
      p = 10'($signed(steered[2][8*n +: 8]));
      q = 10'($signed(steered[3][8*n +: 8]));
      steer_a[n] = steered[0][8*n +: 8];
      steer_ab[n] = 9'(b - a);
      steer_ap[n] = 9'(p - a);
      steer_diagonal[n] = q - p - b + a;
    end
  end

  logic [LANES-1:0][7:0][7:0] neighbour_a;
  logic [LANES-1:0][7:0][8:0] neighbour_ab;
  logic [LANES-1:0][7:0][8:0] neighbour_ap;
  logic [LANES-1:0][7:0][9:0] neighbour_diagonal;
  logic [LANES-1:0][7:0]      neighbour_fraction;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (steer_valid && steer_lane == 2'(l)) begin
        neighbour_a[l] <= steer_a;
        neighbour_ab[l] <= steer_ab;
        neighbour_ap[l] <= steer_ap;
        neighbour_diagonal[l] <= steer_diagonal;
        neighbour_fraction[l] <= steer_fraction;
      end
    end
  end

  // Coefficient read for lane 0's token in the read data stage

  logic [LANES-1:0] stage3_valid;
  logic [LANES-1:0] stage4_valid;
  logic [LANES-1:0] stage5_valid;
  logic [LANES-1:0] stage6_valid;
  logic [LANES-1:0] stage7_valid;
  logic [LANES-1:0][2:0] stage3_index;
  logic [LANES-1:0][2:0] stage4_index;
  logic [LANES-1:0][2:0] stage5_index;
  logic [LANES-1:0][2:0] stage6_index;
  logic [3:0] stage3_group;
  logic [3:0] stage4_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= '0;
      stage4_valid <= '0;
      stage5_valid <= '0;
      stage6_valid <= '0;
      stage7_valid <= '0;
    end else begin
      stage3_valid <= token_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_index <= token_index;
    stage4_index <= stage3_index;
    stage5_index <= stage4_index;
    stage6_index <= stage5_index;
    stage3_group <= token_group[0];
    stage4_group <= stage3_group;
  end

  assign coef_read = stage4_valid[0];
  assign coef_channel = {stage4_group, stage4_index[0]};

  assign select_valid = stage6_valid;
  assign select_index = stage6_index;

  // Bilinear interpolation, horizontal then vertical

  for (genvar l = 0; l < LANES; l++) begin : g_interp
    logic signed [7:0]  a;
    logic signed [8:0]  ab;
    logic signed [8:0]  ap;
    logic signed [9:0]  diagonal;
    logic signed [4:0]  fx;
    logic signed [11:0] h0;
    logic signed [12:0] h_step;
    logic signed [11:0] h0_q;
    logic signed [12:0] h_step_q;
    logic [3:0]         fy_q;
    logic signed [4:0]  fy;
    logic signed [15:0] sum;

    assign a = neighbour_a[l][stage6_index[l]];
    assign ab = neighbour_ab[l][stage6_index[l]];
    assign ap = neighbour_ap[l][stage6_index[l]];
    assign diagonal = neighbour_diagonal[l][stage6_index[l]];
    assign fx = $signed({1'b0, neighbour_fraction[l][3:0]});
    assign h0 = 12'(a) * 12'sd16 + 12'(ab * fx);
    assign h_step = 13'(ap) * 13'sd16 + 13'(diagonal * fx);

    always_ff @(posedge clk) begin
      h0_q <= h0;
      h_step_q <= h_step;
      fy_q <= neighbour_fraction[l][7:4];
    end

    assign fy = $signed({1'b0, fy_q});
    assign sum = 16'(h0_q) * 16'sd16 + 16'(h_step_q * fy) + 16'sd128;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        warp_valid[l] <= 1'b0;
      end else begin
        warp_valid[l] <= stage7_valid[l];
      end
    end

    always_ff @(posedge clk) begin
      warped[l] <= 8'(sum >>> 8);
    end
  end

endmodule
