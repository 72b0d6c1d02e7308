// Control outputs of ldec_top after a power-up reset from an unknown start
module ldec_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 24;
  localparam int RUN_CYCLES = 240;

  logic clk = 1'b0;
  logic rst_n;
  logic axil_rst_n;
  logic [255:0] s_bits_tdata;
  logic s_bits_tvalid;
  logic s_bits_tlast;
  logic s_bits_tready;
  logic [15:0] s_bits_lane_ready;
  logic [63:0] s_mv_data;
  logic s_mv_valid;
  logic [7:0] s_mv_ready;
  logic [255:0] s_hyp_data;
  logic [2:0] s_hyp_tag;
  logic s_hyp_valid;
  logic [7:0] s_hyp_ready;
  logic [255:0] s_ref_data;
  logic [11:0] s_ref_tag;
  logic s_ref_valid;
  logic [7:0] s_ref_ready;
  logic [255:0] m_lat_data;
  logic [16:0] m_lat_tag;
  logic m_lat_valid;
  logic m_lat_ready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic s_axil_phase;
  logic scan_en;
  logic test_mode;
  logic [33:0] scan_in;
  logic [33:0] scan_out;

  ldec_top dut (.*);

  initial begin
    forever begin
      #0.65 clk = 1'b1;
      #0.65 clk = 1'b0;
    end
  end

  // Control outputs, checked at every falling edge once reset has acted

  int cycle = 0;
  int failures = 0;
  bit checking = 1'b0;
  logic [31:0] unknown_seen = '0;

  function automatic void check(input int bit_index, input logic [63:0] value, input int width, input string name);
    string bits;
    if ($isunknown(value) && !unknown_seen[bit_index]) begin
      unknown_seen[bit_index] = 1'b1;
      failures = failures + 1;
      bits = "";
      for (int i = width - 1; i >= 0; i--) begin
        bits = {bits, $sformatf("%b", value[i])};
      end
      $display("XCHECK cycle %0d: %s is %s", cycle, name, bits);
    end
  endfunction

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (checking) begin
      check(0, s_bits_tready, 1, "s_bits_tready");
      check(1, s_bits_lane_ready, 16, "s_bits_lane_ready");
      check(2, s_mv_ready, 8, "s_mv_ready");
      check(3, s_hyp_ready, 8, "s_hyp_ready");
      check(4, s_ref_ready, 8, "s_ref_ready");
      check(5, m_lat_valid, 1, "m_lat_valid");
      check(6, s_axil_awready, 1, "s_axil_awready");
      check(7, s_axil_wready, 1, "s_axil_wready");
      check(8, s_axil_bvalid, 1, "s_axil_bvalid");
      check(9, s_axil_arready, 1, "s_axil_arready");
      check(10, s_axil_rvalid, 1, "s_axil_rvalid");
      check(11, s_axil_phase, 1, "s_axil_phase");
      if (s_axil_bvalid === 1'b1) begin
        check(12, s_axil_bresp, 2, "s_axil_bresp with s_axil_bvalid high");
      end
      if (s_axil_rvalid === 1'b1) begin
        check(13, s_axil_rresp, 2, "s_axil_rresp with s_axil_rvalid high");
        check(14, s_axil_rdata, 32, "s_axil_rdata with s_axil_rvalid high");
      end
    end
  end

  // Write CTRL.ENABLE, then read STATUS. Valids are held for several
  // axil_clk cycles, so the write may be taken more than once, which
  // changes nothing.
  task automatic hold_write(input logic [11:0] address, input logic [31:0] data);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    repeat (16) @(negedge clk);
    wait_phase();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (24) @(negedge clk);
  endtask

  task automatic hold_read(input logic [11:0] address);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    repeat (8) @(negedge clk);
    wait_phase();
    s_axil_arvalid = 1'b0;
    repeat (24) @(negedge clk);
  endtask

  // the falling edge right after a rising edge of axil_clk
  task automatic wait_phase();
    logic phase_before;
    do begin
      phase_before = s_axil_phase;
      @(negedge clk);
    end while (!(phase_before === 1'b0 && s_axil_phase === 1'b1));
  endtask

  initial begin
    s_bits_tdata = '0;
    s_bits_tvalid = 1'b0;
    s_bits_tlast = 1'b0;
    s_mv_data = '0;
    s_mv_valid = 1'b0;
    s_hyp_data = '0;
    s_hyp_tag = '0;
    s_hyp_valid = 1'b0;
    s_ref_data = '0;
    s_ref_tag = '0;
    s_ref_valid = 1'b0;
    m_lat_ready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Both resets at their minimum length. With +core_later, rst_n is
    // released only once the AXI4-Lite logic has left reset. In a netlist the
    // divider stays unknown until axil_rst_n is released, so its domain is
    // cleared only after that, while in RTL an unknown clock still acts.
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    axil_rst_n = 1'b1;
    if ($test$plusargs("core_later")) begin
      repeat (SETTLE_CYCLES) @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1'b1;

    wait_phase();
    hold_write(12'h004, 32'h1);
    hold_read(12'h008);
    repeat (RUN_CYCLES) @(negedge clk);

    // the write must have reached the core, or the readies were never live
    if (s_bits_tready !== 1'b1) begin
      failures = failures + 1;
      $display("XCHECK cycle %0d: s_bits_tready is %b after CTRL.ENABLE was written", cycle, s_bits_tready);
    end

    if (failures == 0) begin
      $display("XCHECK PASS after %0d cycles", cycle);
    end else begin
      $display("XCHECK FAIL: %0d control outputs unknown", failures);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
