// Bitstream port: chunk parsing, per-lane credits and the pipeline along the spine.
// The beat after a port register is parsed as a header or a payload beat. A good
// header reserves its payload length against the lane's credit, and its payload
// beats go down the spine to the slice, the last one of a marked chunk with
// bs_last. A framing fault drops beats up to and including the next tlast and
// returns the credit that the rest of the chunk had reserved.
module ldec_bits_split #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          enable,

  input  logic [255:0]                  s_bits_tdata,
  input  logic                          s_bits_tvalid,
  input  logic                          s_bits_tlast,
  output logic                          s_bits_tready,
  output logic [8*LANES-1:0]            s_bits_lane_ready,

  output logic [7:0][LANES-1:0]         bs_valid,
  output logic [3:0]                    bs_last,
  output logic [3:0][255:0]             bs_data,
  input  logic [7:0][LANES-1:0]         bs_free,

  output logic                          lane_error,
  output logic                          frame_error,
  output logic                          overrun
);

  localparam int LANE_COUNT = 8 * LANES;
  localparam int MAX_LENGTH = 4;

  // Port registers
  // The header fields have a register of their own beside the beat's for the
  // parser, and one more copy of the lane and length for every four lanes, so
  // that no header bit loads the spine's data or all sixteen credits.
  localparam int GROUPS = LANE_COUNT / 4;

  logic         port_valid;
  logic         port_last;
  logic [255:0] port_data;
  logic [11:0]  port_header;
  logic [GROUPS-1:0][10:0] group_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      s_bits_tready <= 1'b0;
    end else begin
      port_valid <= s_bits_tvalid && s_bits_tready;
      s_bits_tready <= enable;
    end
  end

  always_ff @(posedge clk) begin
    port_last <= s_bits_tlast;
    port_data <= s_bits_tdata;
    port_header <= s_bits_tdata[11:0];
    for (int group = 0; group < GROUPS; group++) begin
      group_header[group] <= s_bits_tdata[10:0];
    end
  end

  // Parser state
  logic       in_chunk;
  logic       resync;
  logic [7:0] chunk_lane;
  logic [2:0] remaining;
  logic       chunk_keep;
  logic       chunk_final;

  // Header fields
  logic [7:0] header_lane;
  logic [2:0] header_length;
  logic       length_bad;
  logic       lane_bad;
  logic       header_good;

  assign header_lane = port_header[7:0];
  assign header_length = port_header[10:8];
  assign length_bad = (header_length == 3'd0) || (header_length > 3'(MAX_LENGTH));
  assign lane_bad = header_lane >= 8'(LANE_COUNT);
  assign header_good = port_valid && !resync && !in_chunk && !port_last && !length_bad;

  // Per-lane credits
  // A lane's count takes the reservation, the give-back of a faulted chunk
  // and the slice's returned entry in one step. The counts with and without
  // the header's reservation are formed side by side, and the reservation,
  // which comes last, picks one. The ready is set from the count after the
  // current beat when the lane has room for a whole chunk.
  logic [LANE_COUNT-1:0] header_for_lane;
  logic [LANE_COUNT-1:0] reserve_lane;
  logic [LANE_COUNT-1:0] give_back_lane;
  logic [LANE_COUNT-1:0] returned_free;
  logic                  give_back_valid;
  logic [7:0][LANES-1:0] returned_bs_free;

  assign returned_free = returned_bs_free;

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    logic [7:0] lane_field;
    logic [2:0] length;
    logic [2:0] used;
    logic [2:0] give_back;
    logic [2:0] used_keep;
    logic [2:0] used_take;
    logic       fits;
    logic       ready;

    assign lane_field = group_header[lane / 4][7:0];
    assign length = group_header[lane / 4][10:8];
    assign fits = ({1'b0, used} + {1'b0, length}) <= 4'(MAX_LENGTH);
    assign header_for_lane[lane] = header_good && (lane_field == 8'(lane));
    assign reserve_lane[lane] = header_for_lane[lane] && fits;
    assign give_back_lane[lane] = give_back_valid && (chunk_lane == 8'(lane));
    assign give_back = give_back_lane[lane] ? remaining : 3'd0;
    assign used_keep = used - give_back - 3'(returned_free[lane]);
    assign used_take = used_keep + length;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used <= '0;
        ready <= 1'b0;
      end else if (reserve_lane[lane]) begin
        used <= used_take;
        ready <= s_bits_tready && (used_take == 3'd0);
      end else begin
        used <= used_keep;
        ready <= s_bits_tready && (used_keep == 3'd0);
      end
    end

    assign s_bits_lane_ready[lane] = ready;
  end

  // Parser
  logic       in_chunk_next;
  logic       resync_next;
  logic [2:0] remaining_next;
  logic       deliver;
  logic       last_stated;
  logic       lane_fault;
  logic       frame_fault;
  logic       overrun_fault;

  always_comb begin
    in_chunk_next = in_chunk;
    resync_next = resync;
    remaining_next = remaining;
    deliver = 1'b0;
    give_back_valid = 1'b0;
    lane_fault = 1'b0;
    frame_fault = 1'b0;
    overrun_fault = 1'b0;

    if (port_valid) begin
      if (resync) begin
        resync_next = !port_last;
      end else if (!in_chunk) begin
        lane_fault = lane_bad;
        if (port_last) begin
          frame_fault = 1'b1;
        end else if (length_bad) begin
          frame_fault = 1'b1;
          resync_next = 1'b1;
        end else begin
          in_chunk_next = 1'b1;
          remaining_next = header_length;
          overrun_fault = !lane_bad && !(|reserve_lane);
        end
      end else if (port_last != last_stated) begin
        frame_fault = 1'b1;
        give_back_valid = chunk_keep;
        in_chunk_next = 1'b0;
        resync_next = !port_last;
      end else begin
        deliver = chunk_keep;
        remaining_next = remaining - 3'd1;
        in_chunk_next = !last_stated;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_chunk <= 1'b0;
      resync <= 1'b0;
      lane_error <= 1'b0;
      frame_error <= 1'b0;
      overrun <= 1'b0;
    end else begin
      in_chunk <= in_chunk_next;
      resync <= resync_next;
      lane_error <= lane_fault;
      frame_error <= frame_fault;
      overrun <= overrun_fault;
    end
  end

  // last_stated is remaining == 1, registered beside the count so that the
  // framing check and the give-back start from a flop
  always_ff @(posedge clk) begin
    remaining <= remaining_next;
    last_stated <= remaining_next == 3'd1;
    if (header_good) begin
      chunk_lane <= header_lane;
      chunk_keep <= |reserve_lane;
      chunk_final <= port_header[11];
    end
  end

  // Spine
  logic [7:0][LANES-1:0] deliver_lane;
  logic [3:0][256:0]     column_beat;

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_deliver
    assign deliver_lane[lane / LANES][lane % LANES] = deliver && (chunk_lane == 8'(lane));
  end

  ldec_spine_forward #(
    .WIDTH       (257),
    .VALIDS      (LANES),
    .FROM_CENTRE (1'b0)
  ) u_forward (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (deliver_lane),
    .in_data     ({last_stated && chunk_final, port_data}),
    .slice_valid (bs_valid),
    .column_data (column_beat)
  );

  for (genvar column = 0; column < 4; column++) begin : g_column
    assign bs_last[column] = column_beat[column][256];
    assign bs_data[column] = column_beat[column][255:0];
  end

  ldec_spine_return #(
    .VALIDS    (LANES),
    .TO_CENTRE (1'b0)
  ) u_return (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_pulse (bs_free),
    .returned    (returned_bs_free)
  );

endmodule
