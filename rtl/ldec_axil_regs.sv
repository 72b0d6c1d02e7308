// AXI4-Lite slave and register map on axil_clk.
// Addresses and write data are held until a whole transaction is there, and one
// transaction runs at a time; a complete write waiting beside a read goes first.
// A write's command reaches the core domain on the next clk edge, and its
// response is held back SETTLE_CYCLES cycles so that the core, and the slices'
// status coming back along the spine, show its effect before the next access.
module ldec_axil_regs #(
  parameter int LANES = 2,
  parameter int SLICES = 8,
  parameter int SETTLE_CYCLES = 6
) (
  input  logic                   axil_clk,
  input  logic                   rst_n,

  // AXI4-Lite slave
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  // Core-domain snapshot
  input  logic                   core_in_reset,
  input  logic                   enabled,
  input  logic [2:0]             errors,
  input  logic [31:0]            symbols,
  input  logic [31:0]            cycles,
  input  logic [SLICES-1:0]      busy,
  input  logic [SLICES-1:0][3:0] slice_error,

  // Commands to the core domain
  output logic                   command_valid,
  output logic [2:0]             command_kind,
  output logic [SLICES-1:0]      command_select,
  output logic [1:0]             command_table,
  output logic [6:0]             command_row,
  output logic [1:0]             command_word,
  output logic [63:0]            command_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ERROR = 10'h003;
  localparam logic [9:0] ADDR_JOB_ROWS = 10'h004;
  localparam logic [9:0] ADDR_JOB_START = 10'h005;
  localparam logic [9:0] ADDR_TBL_ADDR = 10'h006;
  localparam logic [9:0] ADDR_TBL_DATA = 10'h007;
  localparam logic [9:0] ADDR_SYMBOLS = 10'h008;
  localparam logic [9:0] ADDR_CYCLES = 10'h009;
  localparam logic [9:0] ADDR_SLICE_STS = 10'h010;

  localparam logic [2:0] KIND_TABLE = 3'd0;
  localparam logic [2:0] KIND_JOB = 3'd1;
  localparam logic [2:0] KIND_CLEAR_SLICE = 3'd2;
  localparam logic [2:0] KIND_CTRL = 3'd4;
  localparam logic [2:0] KIND_ERROR = 3'd5;

  localparam logic [1:0] TABLE_COEFFICIENTS = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  // Request capture
  logic        write_address_full;
  logic [9:0]  write_address;
  logic        write_data_full;
  logic [31:0] write_data;
  logic        read_address_full;
  logic [9:0]  read_address;
  logic        write_address_taken;
  logic        write_data_taken;
  logic        read_address_taken;

  assign write_address_taken = s_axil_awvalid && s_axil_awready;
  assign write_data_taken = s_axil_wvalid && s_axil_wready;
  assign read_address_taken = s_axil_arvalid && s_axil_arready;

  state_t     state;
  state_t     state_next;
  logic [2:0] settle_count;
  logic       write_start;
  logic       read_start;

  assign write_start = state == IDLE && write_address_full && write_data_full;
  assign read_start = state == IDLE && read_address_full && !write_address_full && !write_data_full;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (write_start) begin
          state_next = SETTLE;
        end else if (read_start) begin
          state_next = READ_RESPONSE;
        end
      end
      SETTLE: begin
        if (settle_count == 3'd0) begin
          state_next = WRITE_RESPONSE;
        end
      end
      WRITE_RESPONSE: begin
        if (s_axil_bready) begin
          state_next = IDLE;
        end
      end
      READ_RESPONSE: begin
        if (s_axil_rready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  logic write_address_full_next;
  logic write_data_full_next;
  logic read_address_full_next;

  assign write_address_full_next = (write_address_full && !write_start) || write_address_taken;
  assign write_data_full_next = (write_data_full && !write_start) || write_data_taken;
  assign read_address_full_next = (read_address_full && !read_start) || read_address_taken;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      read_address_full <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      state <= state_next;
      write_address_full <= write_address_full_next;
      write_data_full <= write_data_full_next;
      read_address_full <= read_address_full_next;
      s_axil_awready <= state_next == IDLE && !write_address_full_next;
      s_axil_wready <= state_next == IDLE && !write_data_full_next;
      s_axil_arready <= state_next == IDLE && !read_address_full_next;
      s_axil_bvalid <= state_next == WRITE_RESPONSE;
      s_axil_rvalid <= state_next == READ_RESPONSE;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (write_address_taken) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (write_data_taken) begin
      write_data <= s_axil_wdata;
    end
    if (read_address_taken) begin
      read_address <= s_axil_araddr[11:2];
    end
    if (write_start) begin
      settle_count <= 3'(SETTLE_CYCLES - 1);
    end else if (state == SETTLE) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  // Registers held in this domain
  logic [7:0]  job_rows;
  logic [6:0]  table_row;
  logic [1:0]  table_select;
  logic [2:0]  table_word;
  logic [31:0] table_staging;
  logic        refused;

  // Write decode
  logic       slice_window;
  logic       core_refuses;
  logic       job_refused;
  logic       table_refused;
  logic       row_last_word;
  logic [1:0] write_response;
  logic       refuse;
  logic       issue;
  logic [2:0] issue_kind;

  assign slice_window = write_address[9:3] == ADDR_SLICE_STS[9:3];
  assign core_refuses = core_in_reset;
  assign job_refused = core_in_reset || !enabled || job_rows == 8'd0
                       || (|(busy & write_data[SLICES-1:0]));
  assign table_refused = core_in_reset || (|busy) || table_select == 2'd2
                         || (table_select != TABLE_COEFFICIENTS && table_row[6]);
  assign row_last_word = table_select == TABLE_COEFFICIENTS ? table_word[0] : table_word == 3'd7;

  always_comb begin
    write_response = RESP_OKAY;
    refuse = 1'b0;
    issue = 1'b0;
    issue_kind = KIND_CTRL;
    if (slice_window) begin
      issue = 1'b1;
      issue_kind = KIND_CLEAR_SLICE;
    end else begin
      case (write_address)
        ADDR_ID, ADDR_STATUS, ADDR_JOB_ROWS, ADDR_TBL_ADDR, ADDR_SYMBOLS, ADDR_CYCLES: begin
          write_response = RESP_OKAY;
        end
        ADDR_CTRL: begin
          refuse = core_refuses;
          issue = !core_refuses;
          issue_kind = KIND_CTRL;
        end
        ADDR_ERROR: begin
          issue = 1'b1;
          issue_kind = KIND_ERROR;
        end
        ADDR_JOB_START: begin
          refuse = job_refused;
          issue = !job_refused && (|write_data[SLICES-1:0]);
          issue_kind = KIND_JOB;
        end
        ADDR_TBL_DATA: begin
          refuse = table_refused;
          issue = !table_refused && table_word[0];
          issue_kind = KIND_TABLE;
        end
        default: begin
          write_response = RESP_DECERR;
        end
      endcase
    end
    if (refuse) begin
      write_response = RESP_SLVERR;
    end
  end

  // Write effects
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      job_rows <= 8'd135;
      table_row <= '0;
      table_select <= '0;
      table_word <= '0;
      refused <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      command_valid <= write_start && issue;
      if (write_start) begin
        if (refuse) begin
          refused <= 1'b1;
        end else if (write_address == ADDR_ERROR && write_data[3]) begin
          refused <= 1'b0;
        end
        if (write_address == ADDR_JOB_ROWS) begin
          job_rows <= write_data[7:0];
        end
        if (write_address == ADDR_TBL_ADDR) begin
          table_row <= write_data[6:0];
          table_select <= write_data[9:8];
          table_word <= write_data[18:16];
        end
        if (write_address == ADDR_TBL_DATA && !table_refused) begin
          table_word <= row_last_word ? 3'd0 : table_word + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (write_start) begin
      s_axil_bresp <= write_response;
      if (write_address == ADDR_TBL_DATA && !table_refused && !table_word[0]) begin
        table_staging <= write_data;
      end
    end
  end

  // Command contents
  always_ff @(posedge axil_clk) begin
    if (write_start && issue) begin
      command_kind <= issue_kind;
      command_table <= table_select;
      command_row <= table_row;
      command_word <= table_select == TABLE_COEFFICIENTS ? 2'd0 : table_word[2:1];
      case (issue_kind)
        KIND_TABLE: begin
          command_select <= '1;
          command_data <= {write_data, table_staging};
        end
        KIND_JOB: begin
          command_select <= write_data[SLICES-1:0];
          command_data <= {56'd0, job_rows};
        end
        KIND_CLEAR_SLICE: begin
          command_select <= SLICES'(1) << write_address[2:0];
          command_data <= {59'd0, write_data[4:1], 1'b0};
        end
        default: begin
          command_select <= '0;
          command_data <= {32'd0, write_data};
        end
      endcase
    end
  end

  // Read data
  logic [31:0] read_value;
  logic [1:0]  read_response;

  always_comb begin
    read_value = '0;
    read_response = RESP_OKAY;
    if (read_address[9:3] == ADDR_SLICE_STS[9:3]) begin
      read_value = {27'd0, slice_error[read_address[2:0]], busy[read_address[2:0]]};
    end else begin
      case (read_address)
        ADDR_ID: read_value = {16'h4C44, 8'h01, 8'(LANES)};
        ADDR_CTRL: read_value = {31'd0, enabled};
        ADDR_STATUS: read_value = {16'd0, busy, 6'd0, enabled, core_in_reset};
        ADDR_ERROR: read_value = {28'd0, refused, errors};
        ADDR_JOB_ROWS: read_value = {24'd0, job_rows};
        ADDR_JOB_START: read_value = '0;
        ADDR_TBL_ADDR: read_value = {13'd0, table_word, 6'd0, table_select, 1'b0, table_row};
        ADDR_TBL_DATA: read_value = '0;
        ADDR_SYMBOLS: read_value = symbols;
        ADDR_CYCLES: read_value = cycles;
        default: read_response = RESP_DECERR;
      endcase
    end
  end

  always_ff @(posedge axil_clk) begin
    if (read_start) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= read_response;
    end
  end

  logic unused_inputs;

  assign unused_inputs = ^{s_axil_wstrb, s_axil_awaddr[1:0], s_axil_araddr[1:0]};

endmodule
