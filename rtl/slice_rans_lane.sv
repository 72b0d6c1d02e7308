// rANS decoder of one lane: bitstream beat queue, two interleaved 32-bit states
// and a two-cycle update. Stage 1 reads state A or B, does the folded compare
// of the slot against the lane register's CDF row and picks the frequency and
// the offset operands; stage 2 does the 12 x 20 multiply-add, renormalizes by
// one word and writes the state back, so the two states alternate and one
// symbol retires per cycle.
module slice_rans_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         job_start,
  input  logic [7:0]   job_rows,

  input  logic         bs_valid,
  input  logic         bs_last,
  input  logic [255:0] bs_data,
  output logic         bs_free,

  input  logic         row_valid,
  output logic         row_ready,
  input  logic [251:0] row_cdf,
  input  logic [251:0] row_freq,
  input  logic [7:0]   row_mean,

  output logic         sym_valid,
  input  logic         sym_ready,
  output logic [5:0]   sym_residual,
  output logic [7:0]   sym_mean,

  output logic         done,
  output logic         bits_error,
  output logic         state_error
);

  localparam logic [31:0] STATE_FINAL = 32'h0001_0000;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_INIT,
    MODE_RUN
  } mode_t;

  mode_t mode;
  logic [1:0] init_count;
  logic [17:0] remaining;
  logic issue_done;
  logic parity;
  logic [31:0] state_a;
  logic [31:0] state_b;

  // Beat queue

  logic [255:0] queue_data [4];
  logic [3:0] queue_last;
  logic [1:0] queue_write_pointer;
  logic [1:0] queue_read_pointer;
  logic [2:0] queue_count;
  logic queue_push;
  logic queue_pop;
  logic queue_ready;

  assign queue_push = bs_valid && (queue_count != 3'd4);
  assign queue_ready = (queue_count != 3'd0);

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic entry_clk;
    logic [255:0] entry_data;
    logic entry_last;

    ldec_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push && (queue_write_pointer == entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= bs_data;
      entry_last <= bs_last;
    end

    assign queue_data[entry] = entry_data;
    assign queue_last[entry] = entry_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      bs_free <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      bs_free <= queue_pop;
    end
  end

  // Current beat and word supply
  //
  // The word taken by a renormalization is known only at the end of stage 2,
  // so the word index is advanced one cycle later from word_taken, and the
  // word for this cycle is looked up at cur_index + word_taken. The next beat
  // is loaded ahead, but it leaves the queue only once its first word has been
  // taken, so a beat that the job ends without using stays queued for the next.

  logic [255:0] cur_data;
  logic cur_last;
  logic cur_valid;
  logic [3:0] cur_index;
  logic word_taken;
  logic ended;
  logic cur_spent;
  logic past_end;
  logic [3:0] word_position;
  logic word_avail;
  logic [15:0] word;
  logic cur_load;
  logic cur_clk;
  logic take_word;
  logic finish;
  logic cur_used;

  assign cur_spent = cur_valid && word_taken && (cur_index == 4'd15);
  assign past_end = ended || (cur_spent && cur_last);
  assign word_position = cur_index + {3'd0, word_taken};

  always_comb begin
    if (past_end) begin
      word_avail = 1'b1;
      word = '0;
    end else if (cur_valid && !cur_spent) begin
      word_avail = 1'b1;
      word = cur_data[16*word_position +: 16];
    end else begin
      word_avail = queue_ready;
      word = queue_data[queue_read_pointer][15:0];
    end
  end

  assign cur_load = !finish && !past_end && queue_ready && (cur_spent || !cur_valid);
  assign cur_used = cur_valid && (cur_index != 4'd0 || word_taken);
  assign queue_pop = cur_valid && cur_index == 4'd0 && word_taken;

  ldec_clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (cur_load),
    .test_enable (test_enable),
    .gated_clk   (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_data <= queue_data[queue_read_pointer];
    cur_last <= queue_last[queue_read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_index <= '0;
      word_taken <= 1'b0;
      ended <= 1'b0;
    end else begin
      word_taken <= take_word;
      if (finish) begin
        cur_valid <= 1'b0;
        cur_index <= '0;
        ended <= 1'b0;
      end else if (cur_load) begin
        cur_valid <= 1'b1;
        cur_index <= '0;
      end else if (cur_spent) begin
        cur_valid <= 1'b0;
        cur_index <= '0;
        ended <= cur_last;
      end else begin
        cur_index <= word_position;
      end
    end
  end

  // Stage 1: folded compare and select

  logic stage2_valid;
  logic fire1;
  logic fire2;
  logic [11:0] slot;
  logic mirror;
  logic [11:0] cdf [21];
  logic [11:0] freq_table [21];
  logic [11:0] base_table [21];
  logic [19:0] plain_le;
  logic [19:0] mirror_le;
  logic [19:0] slot_le;
  logic [4:0] count;
  logic [11:0] freq_pick;
  logic [11:0] base_pick;

  // state_read is a copy of state A or B, whichever the next symbol uses, so
  // that stage 1 starts from a register rather than from a mux
  logic [31:0] state_read;
  logic parity_next;

  assign slot = state_read[11:0];
  assign mirror = slot[11];

  // With s mirrored, C <= 4095 - s is the same test as s <= ~C on 12 bits
  always_comb begin
    for (int k = 0; k < 21; k++) begin
      cdf[k] = row_cdf[12*k +: 12];
      freq_table[k] = row_freq[12*k +: 12];
    end
    for (int k = 0; k < 20; k++) begin
      plain_le[k] = (cdf[k] <= slot);
      mirror_le[k] = (slot <= ~cdf[k]);
    end
    slot_le = mirror ? mirror_le : plain_le;
  end

  // Offset operand: s + C[i] when mirrored, s + ~C[i-1] + 1 otherwise
  always_comb begin
    base_table[0] = mirror ? cdf[0] : 12'hFFF;
    for (int k = 1; k < 21; k++) begin
      base_table[k] = mirror ? cdf[k] : ~cdf[k-1];
    end
  end

  always_comb begin
    count = '0;
    for (int k = 0; k < 20; k++) begin
      count = count + {4'd0, slot_le[k]};
    end
  end

  always_comb begin
    freq_pick = '0;
    base_pick = '0;
    for (int k = 0; k < 21; k++) begin
      if (count == 5'(k)) begin
        freq_pick = freq_table[k];
        base_pick = base_table[k];
      end
    end
  end

  assign fire1 = (mode == MODE_RUN) && row_valid && !issue_done && (!stage2_valid || fire2);
  assign row_ready = fire1;

  logic [19:0] stage2_high;
  logic [11:0] stage2_freq;
  logic [11:0] stage2_slot;
  logic [11:0] stage2_base;
  logic stage2_carry;
  logic [4:0] stage2_count;
  logic stage2_mirror;
  logic [7:0] stage2_mean;
  logic stage2_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (job_start) begin
      stage2_valid <= 1'b0;
    end else if (fire1) begin
      stage2_valid <= 1'b1;
    end else if (fire2) begin
      stage2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire1) begin
      stage2_high <= state_read[31:12];
      stage2_freq <= freq_pick;
      stage2_slot <= slot;
      stage2_base <= base_pick;
      stage2_carry <= !mirror;
      stage2_count <= count;
      stage2_mirror <= mirror;
      stage2_mean <= row_mean;
      stage2_parity <= parity;
    end
  end

  // Stage 2: multiply-add and renormalization

  logic [11:0] offset;
  logic [31:0] product;
  logic renorm;
  logic [31:0] state_next;

  assign offset = stage2_slot + stage2_base + {11'd0, stage2_carry};
  assign product = stage2_freq * stage2_high + {20'd0, offset};
  assign renorm = (product[31:16] == 16'd0);
  assign state_next = renorm ? {product[15:0], word} : product;

  // A symbol that takes no word does not wait for one. Whether it takes one
  // is known late in the cycle, so a symbol held without a word is let
  // through from a register in the cycle after.
  logic skip_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_word <= 1'b0;
    end else begin
      skip_word <= !job_start && stage2_valid && !fire2 && !renorm;
    end
  end

  assign sym_valid = stage2_valid && (word_avail || skip_word);
  assign fire2 = sym_valid && sym_ready;
  assign sym_residual = stage2_mirror ? 6'd20 - {1'b0, stage2_count} : {1'b0, stage2_count} - 6'd20;
  assign sym_mean = stage2_mean;

  // Job control and states

  logic init_take;

  assign init_take = (mode == MODE_INIT) && word_avail;
  assign take_word = init_take || (fire2 && renorm);
  assign finish = (mode == MODE_RUN) && issue_done && !stage2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      init_count <= '0;
      remaining <= '0;
      issue_done <= 1'b0;
      parity <= 1'b0;
    end else if (job_start) begin
      mode <= MODE_INIT;
      init_count <= '0;
      remaining <= {job_rows, 10'd0};
      issue_done <= (job_rows == 8'd0);
      parity <= 1'b0;
    end else begin
      if (init_take) begin
        init_count <= init_count + 2'd1;
        if (init_count == 2'd3) begin
          mode <= MODE_RUN;
        end
      end
      if (fire1) begin
        remaining <= remaining - 18'd1;
        issue_done <= (remaining == 18'd1);
        parity <= !parity;
      end
      if (finish) begin
        mode <= MODE_IDLE;
      end
    end
  end

  logic [31:0] state_a_next;
  logic [31:0] state_b_next;
  logic stage2_writes_read;
  logic [31:0] state_read_held;

  assign parity_next = job_start ? 1'b0 : parity ^ fire1;
  assign stage2_writes_read = fire2 && (stage2_parity == parity_next);
  assign state_read_held = parity_next ? state_b : state_a;

  always_comb begin
    state_a_next = state_a;
    state_b_next = state_b;
    if (init_take) begin
      state_a_next = {state_a[15:0], state_b[31:16]};
      state_b_next = {state_b[15:0], word};
    end else if (fire2) begin
      if (stage2_parity) begin
        state_b_next = state_next;
      end else begin
        state_a_next = state_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_a <= '0;
      state_b <= '0;
      state_read <= '0;
    end else begin
      state_a <= state_a_next;
      state_b <= state_b_next;
      if (init_take) begin
        state_read <= {state_a[15:0], state_b[31:16]};
      end else if (stage2_writes_read) begin
        state_read <= state_next;
      end else begin
        state_read <= state_read_held;
      end
    end
  end

  // Status pulses

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      bits_error <= 1'b0;
      state_error <= 1'b0;
    end else begin
      done <= finish;
      bits_error <= (take_word && past_end) || (finish && !(ended || (cur_used && cur_last)));
      state_error <= finish && ((state_a != STATE_FINAL) || (state_b != STATE_FINAL));
    end
  end

endmodule
