// Reference latent cache: eight 256x64 banks holding the rows y-3 to y+4 of
// the job, one slot per row, and a four-entry queue of fill beats. The head
// beat's words are written into the free cycles of their banks, because a
// gather always wins its banks. A row is filled only once no gather of the row
// that last used its slot can still reach the banks.
module slice_ref_cache (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             job_start,
  input  logic             job_busy,
  input  logic [7:0]       job_rows,

  input  logic             ref_valid,
  input  logic [8:0]       ref_tag,
  input  logic [255:0]     ref_data,
  output logic             ref_pop,
  output logic             ref_error,

  input  logic [7:0]       gather_request,
  input  logic [7:0][7:0]  gather_address,
  input  logic [7:0]       gather_row,
  output logic [7:0][63:0] bank_rdata,
  output logic [7:0]       rows_filled
);

  // Fill queue, one gated register per entry

  logic [255:0] entry_data [4];
  logic [8:0]   entry_tag [4];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   entry_count;
  logic         head_pop;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic entry_clk;

    ldec_clock_gate u_gate (
      .clk         (clk),
      .enable      (ref_valid && write_pointer == 2'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [255:0] stored_data;
    logic [8:0]   stored_tag;

    always_ff @(posedge entry_clk) begin
      stored_data <= ref_data;
      stored_tag <= ref_tag;
    end

    assign entry_data[e] = stored_data;
    assign entry_tag[e] = stored_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entry_count <= '0;
    end else begin
      if (ref_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      entry_count <= entry_count + {2'b00, ref_valid} - {2'b00, head_pop};
    end
  end

  // Fill row and beat count

  logic [7:0] fill_row;
  logic [5:0] beat_count;
  logic [3:0] word_done;
  logic       fill_allowed;
  logic       settle;

  assign rows_filled = fill_row;

  // Allowed is registered, so the cycle after a pop or a job start, when the
  // fill row may just have moved, writes nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_allowed <= 1'b0;
      settle <= 1'b1;
    end else begin
      fill_allowed <= job_busy && fill_row < job_rows &&
                      {1'b0, fill_row} <= {1'b0, gather_row} + 9'd4;
      settle <= head_pop || job_start;
    end
  end

  logic [255:0] head_data;
  logic [2:0]   head_slot;
  logic [5:0]   head_beat;
  logic         head_present;
  logic         head_finished;
  logic         head_open;
  logic         head_mismatch;

  assign head_data = entry_data[read_pointer];
  assign {head_beat, head_slot} = entry_tag[read_pointer];
  assign head_present = entry_count != 3'd0;
  assign head_finished = word_done == 4'hf;
  assign head_pop = head_present && head_finished;
  assign head_open = head_present && !head_finished && fill_allowed && !settle;
  assign head_mismatch = head_slot != fill_row[2:0];

  // Word choice per bank parity: words 0 and 2 go to the even group bank,
  // words 1 and 3 to the odd one
  logic [2:0] even_bank;
  logic [2:0] odd_bank;
  logic [1:0] even_word;
  logic [1:0] odd_word;
  logic       even_write;
  logic       odd_write;

  assign even_bank = {fill_row[0], head_beat[2], 1'b0};
  assign odd_bank = {fill_row[0], head_beat[2], 1'b1};
  assign even_word = word_done[0] ? 2'd2 : 2'd0;
  assign odd_word = word_done[1] ? 2'd3 : 2'd1;
  assign even_write = head_open && !head_mismatch && !word_done[even_word] &&
                      !gather_request[even_bank];
  assign odd_write = head_open && !head_mismatch && !word_done[odd_word] &&
                     !gather_request[odd_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_done <= '0;
      fill_row <= '0;
      beat_count <= '0;
      ref_error <= 1'b0;
    end else begin
      ref_error <= head_open && head_mismatch;
      if (head_pop) begin
        word_done <= '0;
      end else if (head_open && head_mismatch) begin
        word_done <= 4'hf;
      end else begin
        if (even_write) begin
          word_done[even_word] <= 1'b1;
        end
        if (odd_write) begin
          word_done[odd_word] <= 1'b1;
        end
      end
      if (job_start) begin
        fill_row <= '0;
        beat_count <= '0;
      end else if (head_pop) begin
        beat_count <= beat_count + 6'd1;
        if (beat_count == 6'd63) begin
          fill_row <= fill_row + 8'd1;
        end
      end
    end
  end

  assign ref_pop = head_pop;

  // Bank ports, all driven from registers

  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_address;
  logic [63:0]      even_wdata;
  logic [63:0]      odd_wdata;
  logic [7:0]       even_address;
  logic [7:0]       odd_address;

  assign even_address = {fill_row[2:1], head_beat[5:3], head_beat[1:0], even_word[1]};
  assign odd_address = {fill_row[2:1], head_beat[5:3], head_beat[1:0], odd_word[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        logic fill_here;
        fill_here = b[0] ? (odd_write && odd_bank == 3'(b)) : (even_write && even_bank == 3'(b));
        bank_ce[b] <= gather_request[b] || fill_here;
        bank_we[b] <= fill_here;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (gather_request[b]) begin
        bank_address[b] <= gather_address[b];
      end else begin
        bank_address[b] <= b[0] ? odd_address : even_address;
      end
    end
    even_wdata <= head_data[64*even_word +: 64];
    odd_wdata <= head_data[64*odd_word +: 64];
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    ldec_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_address[b]),
      .wdata ((b % 2 == 1) ? odd_wdata : even_wdata),
      .rdata (bank_rdata[b])
    );
  end

endmodule
