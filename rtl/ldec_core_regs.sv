// Core-domain registers behind the AXI4-Lite slave.
// Commands from the slave are taken only on the clk edge in the middle of an
// axil_clk cycle (axil_high set), so each acts exactly once, and table writes,
// job starts and flag clears leave here for the slices. Everything that the slave
// reads is copied into a snapshot on that same edge, so no value that an
// axil_clk register samples changes on the edge where it is sampled.
module ldec_core_regs #(
  parameter int SLICES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axil_high,
  input  logic                   core_in_reset,

  // Commands from the slave
  input  logic                   command_valid,
  input  logic [2:0]             command_kind,
  input  logic [SLICES-1:0]      command_select,
  input  logic [1:0]             command_table,
  input  logic [6:0]             command_row,
  input  logic [1:0]             command_word,
  input  logic [63:0]            command_data,

  // Events from the spine
  input  logic                   bits_lane_error,
  input  logic                   bits_frame_error,
  input  logic                   overrun,
  input  logic                   latent_taken,
  input  logic [SLICES-1:0]      slice_busy,
  input  logic [SLICES-1:0][3:0] slice_error,

  // Core controls
  output logic                   enable,
  output logic                   cfg_valid,
  output logic [1:0]             cfg_op,
  output logic [SLICES-1:0]      cfg_select,
  output logic [1:0]             cfg_table,
  output logic [6:0]             cfg_row,
  output logic [1:0]             cfg_word,
  output logic [63:0]            cfg_data,

  // Snapshot for the slave
  output logic                   snapshot_core_reset,
  output logic                   snapshot_enable,
  output logic [2:0]             snapshot_errors,
  output logic [31:0]            snapshot_symbols,
  output logic [31:0]            snapshot_cycles,
  output logic [SLICES-1:0]      snapshot_busy,
  output logic [SLICES-1:0][3:0] snapshot_slice_error
);

  // Command kinds; the low two bits of a slice command are its cfg_op
  localparam logic [2:0] KIND_JOB = 3'd1;
  localparam logic [2:0] KIND_CTRL = 3'd4;
  localparam logic [2:0] KIND_ERROR = 3'd5;

  logic command_taken;

  assign command_taken = command_valid && axil_high;

  // Control and error flags
  logic [2:0] errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      errors <= '0;
    end else begin
      if (command_taken && command_kind == KIND_CTRL) begin
        enable <= command_data[0];
      end
      if (command_taken && command_kind == KIND_ERROR) begin
        errors <= (errors & ~command_data[2:0]) | {overrun, bits_frame_error, bits_lane_error};
      end else begin
        errors <= errors | {overrun, bits_frame_error, bits_lane_error};
      end
    end
  end

  // Slice status coming back along the spine
  logic [SLICES-1:0]      returned_busy;
  logic [SLICES-1:0][3:0] returned_error;
  logic [SLICES-1:0]      start_pending;
  logic [SLICES-1:0]      busy;

  assign busy = start_pending | returned_busy;

  // A started slice stays pending until its own busy flag has come back, which
  // covers the trip of the command out and of the flag back along the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_busy <= '0;
      returned_error <= '0;
      start_pending <= '0;
    end else begin
      returned_busy <= slice_busy;
      returned_error <= slice_error;
      if (command_taken && command_kind == KIND_JOB) begin
        start_pending <= (start_pending & ~returned_busy) | command_select;
      end else begin
        start_pending <= start_pending & ~returned_busy;
      end
    end
  end

  // Counters
  // Each counter is split into a low and a high part. A flag registered one
  // increment ahead tells that the low part is all ones, so the high part
  // steps in the same cycle as the low part wraps and the carry never ripples
  // through all 32 bits. SYMBOLS steps by 32, so its bits [4:0] stay 0.
  logic [31:0] symbols;
  logic [31:0] cycles;
  logic        symbols_low_full;
  logic        cycles_low_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols <= '0;
      cycles <= '0;
      symbols_low_full <= 1'b0;
      cycles_low_full <= 1'b0;
    end else begin
      if (latent_taken) begin
        symbols[17:5] <= symbols[17:5] + 13'd1;
        if (symbols_low_full) begin
          symbols[31:18] <= symbols[31:18] + 14'd1;
        end
        symbols_low_full <= symbols[17:5] == 13'h1ffe;
      end
      if (|busy) begin
        cycles[15:0] <= cycles[15:0] + 16'd1;
        if (cycles_low_full) begin
          cycles[31:16] <= cycles[31:16] + 16'd1;
        end
        cycles_low_full <= cycles[15:0] == 16'hfffe;
      end
    end
  end

  // Configuration commands to the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= command_taken && !command_kind[2];
    end
  end

  always_ff @(posedge clk) begin
    if (command_taken) begin
      cfg_op <= command_kind[1:0];
      cfg_select <= command_select;
      cfg_table <= command_table;
      cfg_row <= command_row;
      cfg_word <= command_word;
      cfg_data <= command_data;
    end
  end

  // Snapshot
  always_ff @(posedge clk) begin
    if (axil_high) begin
      snapshot_core_reset <= core_in_reset;
      snapshot_enable <= enable;
      snapshot_errors <= errors;
      snapshot_symbols <= symbols;
      snapshot_cycles <= cycles;
      snapshot_busy <= busy;
      snapshot_slice_error <= returned_error;
    end
  end

endmodule
