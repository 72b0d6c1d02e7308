// Self-checking top-level testbench of ldec_top, replaying the reference model's cases
module ldec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_JOB_ROWS = 12'h010;
  localparam logic [11:0] REG_JOB_START = 12'h014;
  localparam logic [11:0] REG_TBL_ADDR = 12'h018;
  localparam logic [11:0] REG_TBL_DATA = 12'h01C;
  localparam logic [11:0] REG_SYMBOLS = 12'h020;
  localparam logic [11:0] REG_CYCLES = 12'h024;
  localparam logic [11:0] REG_SLICE_STS = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4C44_0102;
  localparam logic [31:0] JOB_ROWS_RESET = 32'd135;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [31:0] ERROR_BITS_LANE = 32'h1;
  localparam logic [31:0] ERROR_BITS_FRAME = 32'h2;
  localparam logic [31:0] ERROR_REFUSED = 32'h8;
  localparam logic [31:0] SLICE_FLAGS = 32'h1E;

  // Case storage and run limits

  localparam int MAX_ROWS = 16;
  localparam int MAX_BEATS = 2048;
  localparam int MV_STRIDE = 16 * MAX_ROWS;
  localparam int HYP_STRIDE = 128 * MAX_ROWS;
  localparam int REF_STRIDE = 64 * MAX_ROWS;
  localparam int LAT_STRIDE = 64 * MAX_ROWS;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_CYCLES = 400000;
  localparam int MAX_FAILURES = 10;
  localparam int PROBE_ROWS = 12;
  localparam int WORKLOAD_JOBS = 9;

  // Ports of the block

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

  // Run settings

  string test_name = "random";
  string case_name = "";
  string case_override = "";
  real period_ns = 1.2987;
  int seed = 0;
  int cycle = 0;
  int failures = 0;
  bit stop_requested = 1'b0;

  // Failures are counted and printed, and the run ends at the tenth
  function automatic void fail(input string text);
    failures = failures + 1;
    $display("%t ERROR cycle %0d: %s", $realtime, cycle, text);
    if (failures >= MAX_FAILURES) begin
      stop_requested = 1'b1;
    end
  endfunction

  // The verdict line goes before $error, because a simulator may stop there
  task automatic end_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in test %s", failures, test_name);
    end
    $finish;
  endtask

  // Clock

  initial begin : clock
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.2987;
    end
    high_ns = period_ns / 2.0;
    clk = 1'b0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // Sampling point
  //
  // Every bench process runs at the falling edge of clk: it reads the outputs
  // that the block launched at the rising edge before, and drives inputs that
  // the block registers at the next rising edge. Cycle c of the block is the
  // one that ends at rising edge c+1, and tick c falls in its middle.

  typedef struct packed {
    logic awready;
    logic wready;
    logic bvalid;
    logic [1:0] bresp;
    logic arready;
    logic rvalid;
    logic [1:0] rresp;
    logic [31:0] rdata;
  } axil_out_t;

  event tick;
  logic phase_now = 1'b0;
  logic phase_before = 1'b0;
  axil_out_t axil_now = '0;
  axil_out_t axil_before = '0;
  int axil_edge_cycle = -1;

  always @(negedge clk) begin : sampler
    cycle = cycle + 1;
    phase_before = phase_now;
    phase_now = s_axil_phase;
    axil_before = axil_now;
    axil_now = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                s_axil_rvalid, s_axil_rresp, s_axil_rdata};
    if (phase_before === 1'b0 && phase_now === 1'b1) begin
      axil_edge_cycle = cycle;
    end
    check_phase();
    check_axil_outputs();
    check_stream_readies();
    -> tick;
  end

  // Divided clock phase
  //
  // s_axil_phase is high for one cycle and low for one, except for a single low
  // phase of two cycles shortly after each release of axil_rst_n.

  bit axil_released_once = 1'b0;
  bit phase_checking = 1'b0;
  int phase_run = 0;
  int stretch_left = 0;
  int stretch_until = -1;

  function automatic void check_phase();
    if (!phase_checking) begin
      if (axil_released_once && axil_edge_cycle == cycle) begin
        phase_checking = 1'b1;
        phase_run = 1;
      end
      return;
    end
    if (phase_now !== 1'b0 && phase_now !== 1'b1) begin
      fail("s_axil_phase is unknown");
    end else if (phase_now === phase_before) begin
      phase_run = phase_run + 1;
      if (phase_now == 1'b1) begin
        fail($sformatf("s_axil_phase high for %0d cycles", phase_run));
      end else if (phase_run > 2) begin
        fail($sformatf("s_axil_phase low for %0d cycles", phase_run));
      end else if (stretch_left > 0 && cycle <= stretch_until) begin
        stretch_left = stretch_left - 1;
      end else begin
        fail("s_axil_phase low for two cycles away from an AXI4-Lite reset release");
      end
    end else begin
      phase_run = 1;
    end
  endfunction

  // AXI4-Lite outputs
  //
  // They change only at clk edges where s_axil_phase rises. Tick c shows the
  // outputs launched at rising edge c, and axil_rst_n driven at tick c changes
  // in the middle of cycle c, so edge c+1 is the first to see it. The power-up
  // assertion has no falling edge, so the synchronizer may take it only at
  // edge 1, and it counts as tick 1. The readies and response valids are judged
  // low from the tick of the sixth edge after the assertion through the tick
  // of the release. The slave leaves reset at an edge that the bench cannot
  // see, at most 16 edges after the release, so from the tick after the
  // release a response must answer a request accepted after the release.

  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  int axil_reset_cycle = 1;
  int axil_release_cycle = -1;
  int axil_low_samples = 0;

  function automatic void check_axil_outputs();
    if (phase_checking && axil_now !== axil_before && !(phase_before === 1'b0 && phase_now === 1'b1)) begin
      fail($sformatf("AXI4-Lite outputs changed at a clk edge where s_axil_phase did not rise (%h to %h)",
                     axil_before, axil_now));
    end
    if (axil_rst_n !== 1'b1) begin
      if (cycle >= axil_reset_cycle + 6) begin
        axil_low_samples = axil_low_samples + 1;
        if (axil_now.awready !== 1'b0 || axil_now.wready !== 1'b0 || axil_now.arready !== 1'b0 ||
            axil_now.bvalid !== 1'b0 || axil_now.rvalid !== 1'b0) begin
          fail($sformatf("AXI4-Lite readies or response valids not low %0d edges after axil_rst_n fell (awready %b wready %b arready %b bvalid %b rvalid %b)",
                         cycle - axil_reset_cycle, axil_now.awready, axil_now.wready, axil_now.arready,
                         axil_now.bvalid, axil_now.rvalid));
        end
      end
    end else begin
      if (axil_now.bvalid === 1'b1 && !write_outstanding) begin
        fail($sformatf("s_axil_bvalid high with no write accepted since the AXI4-Lite reset (released in cycle %0d)",
                       axil_release_cycle));
      end
      if (axil_now.rvalid === 1'b1 && !read_outstanding) begin
        fail($sformatf("s_axil_rvalid high with no read accepted since the AXI4-Lite reset (released in cycle %0d)",
                       axil_release_cycle));
      end
    end
  endfunction

  // Stream readies
  //
  // From four cycles after rst_n falls until software sets CTRL.ENABLE, every
  // stream ready is low. Some cycles after ENABLE is set, s_bits_tready is high.

  bit ready_low_required = 1'b1;
  int ready_check_cycle = 4;
  bit ready_fail_reported = 1'b0;
  bit tready_required = 1'b0;
  int tready_check_cycle = 0;

  function automatic void check_stream_readies();
    logic [40:0] readies;
    readies = {s_mv_ready, s_hyp_ready, s_ref_ready, s_bits_tready, s_bits_lane_ready};
    if (ready_low_required && cycle >= ready_check_cycle && readies !== '0 && !ready_fail_reported) begin
      ready_fail_reported = 1'b1;
      fail($sformatf("stream ready high while the core is in reset or not enabled (mv %b hyp %b ref %b tready %b lane %b)",
                     s_mv_ready, s_hyp_ready, s_ref_ready, s_bits_tready, s_bits_lane_ready));
    end
    if (tready_required && cycle >= tready_check_cycle && s_bits_tready !== 1'b1) begin
      tready_required = 1'b0;
      fail("s_bits_tready low while the core is enabled");
    end
  endfunction

  // Case files

  logic [31:0] params [0:31];
  logic [255:0] cdf_mem [0:127];
  logic [63:0] coef_mem [0:127];
  logic [63:0] mv_mem [0:8*MV_STRIDE-1];
  logic [255:0] hyp_mem [0:8*HYP_STRIDE-1];
  logic [267:0] ref_mem [0:8*REF_STRIDE-1];
  logic [255:0] bits_mem [0:16*MAX_BEATS-1];
  logic [272:0] lat_mem [0:8*LAT_STRIDE-1];
  int rows = 0;
  logic [7:0] mask = '0;
  bit exact = 1'b1;
  int lat_expected = 0;

  task automatic load_case(input string name);
    string folder;
    int handle;
    folder = {"tests/cases/", name, "/"};
    handle = $fopen({folder, "params.hex"}, "r");
    if (handle == 0) begin
      fail({"case file ", folder, "params.hex not found"});
      end_run();
    end
    $fclose(handle);
    $readmemh({folder, "params.hex"}, params);
    rows = int'(params[0]);
    mask = params[1][7:0];
    lat_expected = int'(params[18]);
    exact = params[28][0];
    if (rows < 1 || rows > MAX_ROWS) begin
      fail($sformatf("case %s has %0d rows, the bench holds 1 to %0d", name, rows, MAX_ROWS));
      end_run();
    end
    for (int lane = 0; lane < 16; lane++) begin
      if (params[2+lane] > MAX_BEATS) begin
        fail($sformatf("case %s lane %0d has %0d beats, the bench holds %0d", name, lane, params[2+lane], MAX_BEATS));
        end_run();
      end
    end
    $readmemh({folder, "cdf0.hex"}, cdf_mem, 0, 63);
    $readmemh({folder, "cdf1.hex"}, cdf_mem, 64, 127);
    $readmemh({folder, "coef.hex"}, coef_mem);
    for (int s = 0; s < 8; s++) begin
      $readmemh($sformatf("%smv_%0d.hex", folder, s), mv_mem, s * MV_STRIDE);
      $readmemh($sformatf("%shyp_%0d.hex", folder, s), hyp_mem, s * HYP_STRIDE);
      $readmemh($sformatf("%sref_%0d.hex", folder, s), ref_mem, s * REF_STRIDE);
      $readmemh($sformatf("%slat_%0d.hex", folder, s), lat_mem, s * LAT_STRIDE);
    end
    for (int lane = 0; lane < 16; lane++) begin
      $readmemh($sformatf("%sbits_%02d.hex", folder, lane), bits_mem, lane * MAX_BEATS);
    end
    case_name = name;
    $display("%t BENCH case %s: %0d rows, slices 0x%02h, %0d latent beats, error 0x%0h, exact %0d",
             $realtime, name, rows, mask, lat_expected, params[19], exact);
  endtask

  function automatic string pick_case(input string default_case);
    return (case_override != "") ? case_override : default_case;
  endfunction

  // Job bookkeeping shared by the port models

  int mv_total [8];
  int hyp_total [8];
  int ref_total [8];
  int lat_total [8];
  int bits_total [16];
  int mv_sent [8];
  int hyp_sent [8];
  int ref_sent [8];
  int bits_sent [16];
  int lat_got [8];
  int lat_got_all = 0;
  int lat_first_cycle [8];
  int lat_last_cycle [8];
  int lat_cycles [$];
  real lat_times [$];
  int symbols_expected = 0;
  int last_progress = 0;
  bit job_active = 1'b0;
  int chunk_lane = -1;
  int chunk_left = 0;

  bit mv_on = 1'b0;
  bit hyp_on = 1'b0;
  bit ref_on = 1'b0;
  bit bits_on = 1'b0;
  int mv_stall = 0;
  int hyp_stall = 0;
  int ref_stall = 0;
  int bits_stall = 0;
  int lat_ready_pct = 100;
  bit idle_junk = 1'b0;
  bit ref_early = 1'b0;

  int ref_hold_slice = -1;
  int ref_hold_beat = 0;
  int ref_hold_cycles = 0;
  int ref_hold_start = -1;
  bit ref_hold_over = 1'b0;

  // Out-of-range dy sent for one slice in place of -48 and +47, and one fill
  // beat of a slice sent with a wrong row slot; each adds its slice's flag
  int mv_widen_slice = -1;
  int ref_bad_slice = -1;
  int ref_bad_beat = 0;
  logic [31:0] slice_flags_added [8];

  // One lane's chunks held back once, after a number of its beats
  int bits_hold_lane = -1;
  int bits_hold_beat = 0;
  int bits_hold_cycles = 0;
  int bits_hold_start = -1;
  bit bits_hold_over = 1'b0;

  // Beats of the next job that the producers may send behind this job's own.
  // The next arm_job keeps what they sent beyond this job's totals.
  int mv_ahead [8];
  int hyp_ahead [8];
  int bits_ahead [16];
  bit ahead_open = 1'b0;

  // Lines at the end of a lane's substream that are never sent, or sent only
  // once the lane's slice has sent its last latent beat
  int bits_withheld [16];
  int bits_late [16];

  // Bitstream producer left running from one job into the next, so that no
  // chunk is cut at the job boundary
  bit bits_through = 1'b0;

  // Junk beats that READY did not grant, presented on the motion vector,
  // hyperprior and fill ports while no beat is due, each for the slices in
  // turn; counted per port and slice
  bit ungranted_on = 1'b0;
  int ungranted_turn = 0;
  int ungranted_sent [3][8];

  // Port use in the current job: beats sent, and cycles in which beats were
  // waiting but no destination was allowed
  int port_beats [4];
  int port_blocked [4];

  function automatic bit stall(input int percent);
    return (percent > 0) && ($urandom_range(99, 0) < percent);
  endfunction

  function automatic logic [255:0] junk256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic arm_job();
    for (int s = 0; s < 8; s++) begin
      mv_sent[s] = ahead_open ? mv_sent[s] - mv_total[s] : 0;
      hyp_sent[s] = ahead_open ? hyp_sent[s] - hyp_total[s] : 0;
      mv_ahead[s] = 0;
      hyp_ahead[s] = 0;
      mv_total[s] = mask[s] ? 16 * rows : 0;
      hyp_total[s] = mask[s] ? 128 * rows : 0;
      ref_total[s] = mask[s] ? 64 * rows : 0;
      lat_total[s] = mask[s] ? 64 * rows : 0;
      ref_sent[s] = 0;
      lat_got[s] = 0;
      lat_first_cycle[s] = -1;
      lat_last_cycle[s] = -1;
    end
    for (int lane = 0; lane < 16; lane++) begin
      bits_sent[lane] = ahead_open ? bits_sent[lane] - bits_total[lane] : 0;
      bits_ahead[lane] = 0;
      bits_total[lane] = int'(params[2+lane]) - bits_withheld[lane];
    end
    ahead_open = 1'b0;
    lat_got_all = 0;
    lat_cycles.delete();
    lat_times.delete();
    for (int port = 0; port < 4; port++) begin
      port_beats[port] = 0;
      port_blocked[port] = 0;
    end
    ref_hold_start = -1;
    ref_hold_over = 1'b0;
    bits_hold_start = -1;
    bits_hold_over = 1'b0;
    for (int s = 0; s < 8; s++) begin
      slice_flags_added[s] = '0;
    end
    if (!bits_through) begin
      chunk_lane = -1;
      chunk_left = 0;
    end
  endtask

  // Motion vector producer
  //
  // A beat for slice s goes out only if s_mv_ready[s] was high in the cycle
  // before, and the same rule holds for the hyperprior and fill producers.
  // Slices are served round-robin among those allowed.

  logic [7:0] mv_ready_before = '0;
  int mv_last = 7;

  always @(tick) begin : mv_port
    int pick;
    pick = -1;
    if (mv_on && !stall(mv_stall)) begin
      for (int i = 1; i <= 8; i++) begin
        int s;
        s = (mv_last + i) % 8;
        if (pick < 0 && mv_ready_before[s] === 1'b1 && mv_sent[s] < mv_total[s] + mv_ahead[s]) begin
          pick = s;
        end
      end
    end
    if (pick >= 0) begin
      s_mv_valid = 1'b1;
      s_mv_data = mv_mem[pick * MV_STRIDE + mv_sent[pick]];
      if (pick == mv_widen_slice
          && ($signed(s_mv_data[35:26]) == 10'sd47 || $signed(s_mv_data[35:26]) == -10'sd48)) begin
        s_mv_data[35:26] = s_mv_data[35:26] + (s_mv_data[35] ? -10'sd64 : 10'sd64);
        slice_flags_added[pick] = slice_flags_added[pick] | 32'h8;
      end
      mv_sent[pick] = mv_sent[pick] + 1;
      mv_last = pick;
      port_beats[0] = port_beats[0] + 1;
    end else begin
      if (mv_on && mv_sent != mv_total) begin
        port_blocked[0] = port_blocked[0] + 1;
      end
      s_mv_valid = 1'b0;
      s_mv_data = idle_junk ? {$urandom, $urandom} : '0;
      if (ungranted_on && mv_ready_before[ungranted_turn % 8] !== 1'b1) begin
        s_mv_valid = 1'b1;
        s_mv_data = {$urandom, $urandom};
        s_mv_data[14:12] = 3'(ungranted_turn % 8);
        ungranted_sent[0][ungranted_turn % 8] = ungranted_sent[0][ungranted_turn % 8] + 1;
      end
    end
    mv_ready_before = s_mv_ready;
  end

  // Hyperprior producer

  logic [7:0] hyp_ready_before = '0;
  int hyp_last = 7;

  always @(tick) begin : hyp_port
    int pick;
    pick = -1;
    if (hyp_on && !stall(hyp_stall)) begin
      for (int i = 1; i <= 8; i++) begin
        int s;
        s = (hyp_last + i) % 8;
        if (pick < 0 && hyp_ready_before[s] === 1'b1 && hyp_sent[s] < hyp_total[s] + hyp_ahead[s]) begin
          pick = s;
        end
      end
    end
    if (pick >= 0) begin
      s_hyp_valid = 1'b1;
      s_hyp_tag = 3'(pick);
      s_hyp_data = hyp_mem[pick * HYP_STRIDE + hyp_sent[pick]];
      hyp_sent[pick] = hyp_sent[pick] + 1;
      hyp_last = pick;
      port_beats[1] = port_beats[1] + 1;
    end else begin
      if (hyp_on && hyp_sent != hyp_total) begin
        port_blocked[1] = port_blocked[1] + 1;
      end
      s_hyp_valid = 1'b0;
      s_hyp_tag = idle_junk ? 3'($urandom) : '0;
      s_hyp_data = idle_junk ? junk256() : '0;
      if (ungranted_on && hyp_ready_before[(ungranted_turn + 3) % 8] !== 1'b1) begin
        s_hyp_valid = 1'b1;
        s_hyp_tag = 3'((ungranted_turn + 3) % 8);
        s_hyp_data = junk256();
        ungranted_sent[1][(ungranted_turn + 3) % 8] = ungranted_sent[1][(ungranted_turn + 3) % 8] + 1;
      end
    end
    hyp_ready_before = s_hyp_ready;
  end

  // Fill producer, with one slice's fills held back for a while in the
  // starvation run

  logic [7:0] ref_ready_before = '0;
  int ref_last = 7;

  function automatic bit ref_held(input int s);
    if (s != ref_hold_slice || ref_hold_over || ref_sent[s] != ref_hold_beat) begin
      return 1'b0;
    end
    if (ref_hold_start < 0) begin
      ref_hold_start = cycle;
      $display("%t BENCH slice %0d fills held from beat %0d for %0d cycles", $realtime, s, ref_hold_beat, ref_hold_cycles);
    end
    if (cycle - ref_hold_start >= ref_hold_cycles) begin
      ref_hold_over = 1'b1;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(tick) begin : ref_port
    int pick;
    logic [267:0] beat;
    pick = -1;
    if (ref_on && !stall(ref_stall)) begin
      for (int i = 1; i <= 8; i++) begin
        int s;
        s = (ref_last + i) % 8;
        if (pick < 0 && ref_ready_before[s] === 1'b1 && ref_sent[s] < ref_total[s] && !ref_held(s)) begin
          pick = s;
        end
      end
    end
    if (pick >= 0) begin
      beat = ref_mem[pick * REF_STRIDE + ref_sent[pick]];
      s_ref_valid = 1'b1;
      s_ref_tag = beat[267:256];
      s_ref_data = beat[255:0];
      if (pick == ref_bad_slice && ref_sent[pick] == ref_bad_beat) begin
        s_ref_tag[5:3] = s_ref_tag[5:3] + 3'd1;
        slice_flags_added[pick] = slice_flags_added[pick] | 32'h10;
      end
      ref_sent[pick] = ref_sent[pick] + 1;
      ref_last = pick;
      port_beats[2] = port_beats[2] + 1;
    end else begin
      if (ref_on && ref_sent != ref_total) begin
        port_blocked[2] = port_blocked[2] + 1;
      end
      s_ref_valid = 1'b0;
      s_ref_tag = idle_junk ? 12'($urandom) : '0;
      s_ref_data = idle_junk ? junk256() : '0;
      if (ungranted_on && ref_ready_before[(ungranted_turn + 6) % 8] !== 1'b1) begin
        s_ref_valid = 1'b1;
        s_ref_tag = 12'($urandom);
        s_ref_tag[2:0] = 3'((ungranted_turn + 6) % 8);
        s_ref_data = junk256();
        ungranted_sent[2][(ungranted_turn + 6) % 8] = ungranted_sent[2][(ungranted_turn + 6) % 8] + 1;
      end
    end
    ref_ready_before = s_ref_ready;
  end

  // Bitstream producer
  //
  // A chunk for lane L starts only if s_bits_lane_ready[L] and s_bits_tready
  // were high in the cycle before and lane L's last header went out at least
  // three cycles earlier. Beats of a chunk follow in order, with stalls in
  // between. Injected fault groups go out whole between two chunks.

  typedef struct packed {
    logic [255:0] data;
    logic last;
  } inject_beat_t;

  int header_cycle [16];
  int bits_last = 15;
  logic [15:0] lane_ready_before = '0;
  logic tready_before = 1'b0;
  bit bits_held = 1'b0;
  int bits_kind = 0;
  int bits_lane = 0;
  inject_beat_t inject_queue [$];
  int inject_group_lane [$];
  int inject_group_size [$];
  int inject_left = 0;
  int inject_lane = -1;
  bit inject_first = 1'b0;
  int inject_done = 0;

  function automatic bit bits_held_back(input int lane);
    if (lane != bits_hold_lane || bits_hold_over || bits_sent[lane] < bits_hold_beat) begin
      return 1'b0;
    end
    if (bits_hold_start < 0) begin
      bits_hold_start = cycle;
      $display("%t BENCH lane %0d chunks held from beat %0d for %0d cycles", $realtime, lane, bits_sent[lane],
               bits_hold_cycles);
    end
    if (cycle - bits_hold_start >= bits_hold_cycles) begin
      bits_hold_over = 1'b1;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit bits_held_late(input int lane);
    return bits_late[lane] > 0 && bits_sent[lane] >= bits_total[lane] - bits_late[lane]
           && lat_got[lane / 2] < lat_total[lane / 2];
  endfunction

  function automatic bit header_allowed(input int lane);
    return lane_ready_before[lane] === 1'b1 && tready_before === 1'b1 && (cycle - header_cycle[lane]) >= 3
           && !bits_held_back(lane) && !bits_held_late(lane);
  endfunction

  always @(tick) begin : bits_port
    if (!bits_on) begin
      bits_held = 1'b0;
      bits_kind = 0;
      chunk_lane = -1;
      inject_left = 0;
      s_bits_tvalid = 1'b0;
      s_bits_tlast = 1'b0;
      s_bits_tdata = idle_junk ? junk256() : '0;
    end else if (!bits_held) begin
      bits_kind = 0;
      if (inject_left > 0) begin
        bits_kind = 3;
      end else if (chunk_lane >= 0) begin
        if (!stall(bits_stall)) begin
          bits_kind = 2;
          bits_lane = chunk_lane;
        end
      end else if (inject_group_lane.size() > 0 &&
                   (inject_group_lane[0] > 15 || header_allowed(inject_group_lane[0]))) begin
        inject_lane = inject_group_lane.pop_front();
        inject_left = inject_group_size.pop_front();
        inject_first = 1'b1;
        bits_kind = 3;
      end else if (!stall(bits_stall)) begin
        for (int i = 1; i <= 16; i++) begin
          int lane;
          lane = (bits_last + i) % 16;
          if (bits_kind == 0 && bits_sent[lane] < bits_total[lane] + bits_ahead[lane] && header_allowed(lane)) begin
            bits_kind = 1;
            bits_lane = lane;
          end
        end
      end
      case (bits_kind)
        1: begin
          s_bits_tvalid = 1'b1;
          s_bits_tdata = bits_mem[bits_lane * MAX_BEATS + bits_sent[bits_lane]];
          s_bits_tlast = 1'b0;
        end
        2: begin
          s_bits_tvalid = 1'b1;
          s_bits_tdata = bits_mem[bits_lane * MAX_BEATS + bits_sent[bits_lane]];
          s_bits_tlast = (chunk_left == 1);
        end
        3: begin
          s_bits_tvalid = 1'b1;
          s_bits_tdata = inject_queue[0].data;
          s_bits_tlast = inject_queue[0].last;
        end
        default: begin
          if (bits_sent != bits_total) begin
            port_blocked[3] = port_blocked[3] + 1;
          end
          s_bits_tvalid = 1'b0;
          s_bits_tlast = idle_junk ? 1'($urandom) : 1'b0;
          s_bits_tdata = idle_junk ? junk256() : '0;
        end
      endcase
    end
    if (bits_on && s_bits_tvalid === 1'b1) begin
      if (s_bits_tready === 1'b1) begin
        bits_held = 1'b0;
        case (bits_kind)
          1: begin
            port_beats[3] = port_beats[3] + 1;
            header_cycle[bits_lane] = cycle;
            chunk_lane = bits_lane;
            chunk_left = int'(s_bits_tdata[10:8]);
            bits_sent[bits_lane] = bits_sent[bits_lane] + 1;
            bits_last = bits_lane;
          end
          2: begin
            port_beats[3] = port_beats[3] + 1;
            bits_sent[bits_lane] = bits_sent[bits_lane] + 1;
            chunk_left = chunk_left - 1;
            if (chunk_left == 0) begin
              chunk_lane = -1;
            end
          end
          3: begin
            if (inject_first && inject_lane >= 0 && inject_lane < 16) begin
              header_cycle[inject_lane] = cycle;
            end
            inject_first = 1'b0;
            void'(inject_queue.pop_front());
            inject_left = inject_left - 1;
            if (inject_left == 0) begin
              inject_done = inject_done + 1;
            end
          end
          default: ;
        endcase
      end else begin
        bits_held = 1'b1;
      end
    end
    lane_ready_before = s_bits_lane_ready;
    tready_before = s_bits_tready;
  end

  // Latent consumer
  //
  // Beats are compared per slice, in order, against lat_S.hex. In drain mode
  // beats are taken and ignored (around a core reset), and in idle mode
  // m_lat_valid must stay low.

  localparam int LAT_IDLE = 0;
  localparam int LAT_CHECK = 1;
  localparam int LAT_DRAIN = 2;

  int lat_mode = LAT_IDLE;
  int lat_quiet_cycle = 8;
  bit lat_quiet_reported = 1'b0;

  task automatic take_beat();
    int s;
    logic [272:0] expected;
    s = int'(m_lat_tag[2:0]);
    if (!mask[s]) begin
      fail($sformatf("m_lat_ beat for slice %0d, which runs no job (tag %h)", s, m_lat_tag));
    end else if (lat_got[s] >= lat_total[s]) begin
      fail($sformatf("m_lat_ beat %0d for slice %0d, which sends only %0d", lat_got[s], s, lat_total[s]));
    end else begin
      expected = lat_mem[s * LAT_STRIDE + lat_got[s]];
      if (exact && {m_lat_tag, m_lat_data} !== expected) begin
        fail($sformatf("m_lat_ slice %0d beat %0d: expected tag %05h data %064h, seen tag %05h data %064h",
                       s, lat_got[s], expected[272:256], expected[255:0], m_lat_tag, m_lat_data));
      end
      if (lat_first_cycle[s] < 0) begin
        lat_first_cycle[s] = cycle;
      end
      lat_last_cycle[s] = cycle;
      lat_got[s] = lat_got[s] + 1;
    end
    lat_got_all = lat_got_all + 1;
    lat_cycles.push_back(cycle);
    lat_times.push_back($realtime);
    last_progress = cycle;
  endtask

  always @(tick) begin : lat_port
    m_lat_ready = (lat_ready_pct >= 100) || ($urandom_range(99, 0) < lat_ready_pct);
    if (lat_mode == LAT_CHECK) begin
      if (m_lat_valid !== 1'b0 && m_lat_valid !== 1'b1) begin
        fail("m_lat_valid is unknown");
      end else if (m_lat_valid && m_lat_ready) begin
        take_beat();
      end
    end else if (lat_mode == LAT_IDLE && cycle >= lat_quiet_cycle && m_lat_valid !== 1'b0 && !lat_quiet_reported) begin
      lat_quiet_reported = 1'b1;
      fail($sformatf("m_lat_valid is %b with no job running", m_lat_valid));
    end
  end

  // Watchdog

  always @(tick) begin : watchdog
    if (job_active && cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no latent beat for %0d cycles", WATCHDOG_CYCLES));
      report_progress();
      end_run();
    end
    if (cycle > MAX_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d cycles", MAX_CYCLES));
      report_progress();
      end_run();
    end
    if (stop_requested) begin
      end_run();
    end
  end

  task automatic report_progress();
    for (int s = 0; s < 8; s++) begin
      $display("  slice %0d: mv %0d/%0d hyp %0d/%0d ref %0d/%0d lat %0d/%0d, lanes %0d/%0d %0d/%0d",
               s, mv_sent[s], mv_total[s], hyp_sent[s], hyp_total[s], ref_sent[s], ref_total[s],
               lat_got[s], lat_total[s], bits_sent[2*s], bits_total[2*s], bits_sent[2*s+1], bits_total[2*s+1]);
    end
    $display("  readies: mv %b hyp %b ref %b tready %b lanes %b", s_mv_ready, s_hyp_ready, s_ref_ready,
             s_bits_tready, s_bits_lane_ready);
  endtask

  // AXI4-Lite master
  //
  // The master acts only at ticks right after a rising edge of s_axil_phase.
  // A handshake at that edge is judged from the outputs seen in the tick
  // before it, which held for the whole axil_clk cycle. Its own reset acts at
  // its first edge after axil_rst_n falls, so a valid that is high at the fall
  // is still seen by the slave at that edge.

  bit axil_abort = 1'b0;
  bit axil_master_reset_done = 1'b1;
  bit axil_reset_readies = 1'b0;
  int axil_busy = 0;
  bit axil_random = 1'b0;
  int axil_launch_cycle = -1;
  int axil_accept_cycle = -1;
  int axil_address_cycle = -1;
  int axil_aborted = 0;

  task automatic axil_wait_edge();
    do begin
      @(tick);
    end while (axil_edge_cycle != cycle);
  endtask

  // In reset from the master's first edge after the tick of the assertion
  function automatic bit axil_master_in_reset();
    return axil_abort && cycle > axil_reset_cycle;
  endfunction

  task automatic axil_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic axil_access(
    input bit do_write,
    input logic [11:0] write_address,
    input logic [31:0] write_data,
    input bit do_read,
    input logic [11:0] read_address,
    input bit hold_response,
    output logic [1:0] write_resp,
    output logic [31:0] read_data,
    output logic [1:0] read_resp
  );
    bit aw_open;
    bit w_open;
    bit b_open;
    bit ar_open;
    bit r_open;
    bit accepted;
    int aw_wait;
    int w_wait;
    int ar_wait;
    int edges;
    bit aborted;
    axil_busy = axil_busy + 1;
    write_resp = 2'bxx;
    read_data = 'x;
    read_resp = 2'bxx;
    if (axil_edge_cycle != cycle || cycle <= axil_release_cycle) begin
      axil_wait_edge();
    end
    aw_open = do_write;
    w_open = do_write;
    b_open = do_write;
    ar_open = do_read;
    r_open = do_read;
    accepted = 1'b0;
    aw_wait = axil_random ? $urandom_range(2, 0) : 0;
    w_wait = axil_random ? $urandom_range(2, 0) : 0;
    ar_wait = axil_random ? $urandom_range(2, 0) : 0;
    axil_launch_cycle = cycle;
    edges = 0;
    aborted = 1'b0;
    while (aw_open || w_open || b_open || ar_open || r_open) begin
      s_axil_awvalid = aw_open && aw_wait == 0;
      s_axil_awaddr = write_address;
      s_axil_wvalid = w_open && w_wait == 0;
      s_axil_wdata = write_data;
      s_axil_wstrb = axil_random ? 4'($urandom) : 4'hF;
      s_axil_bready = b_open && !hold_response && (!axil_random || $urandom_range(3, 0) != 0);
      s_axil_arvalid = ar_open && ar_wait == 0;
      s_axil_araddr = read_address;
      s_axil_rready = r_open && !hold_response && (!axil_random || $urandom_range(3, 0) != 0);
      axil_wait_edge();
      if (axil_master_in_reset()) begin
        aborted = 1'b1;
        break;
      end
      if (axil_before.bvalid === 1'b1 && (aw_open || w_open) && do_write) begin
        fail("s_axil_bvalid before the write address and data were taken");
      end
      if (axil_before.rvalid === 1'b1 && ar_open && do_read) begin
        fail("s_axil_rvalid before the read address was taken");
      end
      if (s_axil_awvalid && axil_before.awready === 1'b1) begin
        aw_open = 1'b0;
      end
      if (s_axil_wvalid && axil_before.wready === 1'b1) begin
        w_open = 1'b0;
      end
      if (do_write && !aw_open && !w_open && !accepted) begin
        accepted = 1'b1;
        axil_accept_cycle = cycle;
        write_outstanding = 1'b1;
      end
      if (s_axil_bready && axil_before.bvalid === 1'b1) begin
        b_open = 1'b0;
        write_resp = axil_before.bresp;
        write_outstanding = 1'b0;
      end
      if (s_axil_arvalid && axil_before.arready === 1'b1) begin
        ar_open = 1'b0;
        axil_address_cycle = cycle;
        read_outstanding = 1'b1;
      end
      if (s_axil_rready && axil_before.rvalid === 1'b1) begin
        r_open = 1'b0;
        read_data = axil_before.rdata;
        read_resp = axil_before.rresp;
        read_outstanding = 1'b0;
      end
      aw_wait = (aw_wait > 0) ? aw_wait - 1 : 0;
      w_wait = (w_wait > 0) ? w_wait - 1 : 0;
      ar_wait = (ar_wait > 0) ? ar_wait - 1 : 0;
      edges = edges + 1;
      if (edges > 400 && !hold_response) begin
        fail($sformatf("AXI4-Lite timeout: write %0d at 0x%03h, read %0d at 0x%03h", do_write, write_address,
                       do_read, read_address));
        break;
      end
    end
    if (aborted) begin
      axil_aborted = axil_aborted + 1;
    end else begin
      axil_idle();
    end
    if (edges > 400) begin
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
    end
    axil_busy = axil_busy - 1;
  endtask

  function automatic string resp_name(input logic [1:0] resp);
    case (resp)
      OKAY: return "OKAY";
      2'b01: return "EXOKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      default: return "unknown";
    endcase
  endfunction

  task automatic reg_write_resp(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp);
    logic [31:0] unused_data;
    logic [1:0] unused_resp;
    if (address == REG_CTRL && data[0]) begin
      ready_low_required = 1'b0;
    end
    // ENABLE may fall before the response to a clear comes back
    if (address == REG_CTRL && !data[0]) begin
      tready_required = 1'b0;
    end
    axil_access(1'b1, address, data, 1'b0, '0, 1'b0, resp, unused_data, unused_resp);
    if (address == REG_CTRL) begin
      if (resp === OKAY && data[0]) begin
        tready_required = 1'b1;
        tready_check_cycle = cycle + 8;
      end else begin
        ready_low_required = 1'b1;
        ready_check_cycle = cycle + (resp === OKAY ? 8 : 0);
        ready_fail_reported = 1'b0;
        tready_required = 1'b0;
      end
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expect_resp);
    logic [1:0] resp;
    reg_write_resp(address, data, resp);
    if (resp !== expect_resp) begin
      fail($sformatf("write 0x%08h to 0x%03h answered %s, expected %s", data, address, resp_name(resp),
                     resp_name(expect_resp)));
    end
  endtask

  task automatic reg_read_resp(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] unused_resp;
    axil_access(1'b0, '0, '0, 1'b1, address, 1'b0, unused_resp, data, resp);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    reg_read_resp(address, data, resp);
    if (resp !== OKAY) begin
      fail($sformatf("read of 0x%03h answered %s", address, resp_name(resp)));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] field,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & field) !== (expected & field)) begin
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h", what, data, address,
                     expected, field));
    end
  endtask

  // Resets
  //
  // Each is asserted and released in the middle of a cycle, so a reset of
  // length n covers n rising edges of clk.

  int core_reset_cycle = -1;
  int cycles_low = 0;
  int cycles_high = 0;
  logic [31:0] cycles_read = '0;

  task automatic stop_inputs();
    mv_on = 1'b0;
    hyp_on = 1'b0;
    ref_on = 1'b0;
    bits_on = 1'b0;
    s_mv_valid = 1'b0;
    s_hyp_valid = 1'b0;
    s_ref_valid = 1'b0;
    s_bits_tvalid = 1'b0;
    inject_queue.delete();
    inject_group_lane.delete();
    inject_group_size.delete();
  endtask

  task automatic assert_core_reset();
    stop_inputs();
    job_active = 1'b0;
    rst_n = 1'b0;
    core_reset_cycle = cycle;
    ready_low_required = 1'b1;
    ready_check_cycle = cycle + 4;
    ready_fail_reported = 1'b0;
    tready_required = 1'b0;
    lat_mode = LAT_DRAIN;
    symbols_expected = 0;
    cycles_low = 0;
    cycles_high = 0;
    cycles_read = '0;
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    lat_mode = LAT_IDLE;
    lat_quiet_cycle = cycle;
    lat_quiet_reported = 1'b0;
  endtask

  // The master drops its valids at its first edge in reset, and holds BREADY
  // and RREADY at axil_reset_readies until the release.
  task automatic axil_master_reset();
    axil_wait_edge();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = axil_reset_readies;
    s_axil_rready = axil_reset_readies;
    axil_master_reset_done = 1'b1;
  endtask

  task automatic assert_axil_reset();
    axil_rst_n = 1'b0;
    axil_abort = 1'b1;
    axil_reset_cycle = cycle;
    axil_low_samples = 0;
    axil_master_reset_done = 1'b0;
    fork
      axil_master_reset();
    join_none
  endtask

  task automatic release_axil_reset();
    axil_rst_n = 1'b1;
    axil_release_cycle = cycle;
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    stretch_left = 1;
    stretch_until = cycle + 24;
    axil_released_once = 1'b1;
  endtask

  task automatic finish_axil_reset();
    while (axil_busy > 0 || !axil_master_reset_done) begin
      @(tick);
    end
    axil_idle();
    axil_abort = 1'b0;
  endtask

  task automatic core_reset_pulse(input int length);
    assert_core_reset();
    repeat (length) @(tick);
    release_core_reset();
  endtask

  task automatic axil_reset_pulse(input int length);
    assert_axil_reset();
    repeat (length) @(tick);
    release_axil_reset();
    finish_axil_reset();
  endtask

  // Both asserted together, each released after its own length
  task automatic both_reset_pulse(input int core_length, input int axil_length);
    assert_axil_reset();
    assert_core_reset();
    for (int ticks = 1; ticks <= core_length || ticks <= axil_length; ticks++) begin
      @(tick);
      if (ticks == core_length) begin
        release_core_reset();
      end
      if (ticks == axil_length) begin
        release_axil_reset();
      end
    end
    finish_axil_reset();
  endtask

  // Bring-up and common steps

  task automatic drive_idle_inputs();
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
    m_lat_ready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_araddr = '0;
    axil_idle();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  task automatic power_up(input int length);
    repeat (length) @(tick);
    axil_rst_n = 1'b1;
    rst_n = 1'b1;
    stretch_left = 1;
    stretch_until = cycle + 24;
    axil_released_once = 1'b1;
    axil_release_cycle = cycle;
    lat_quiet_cycle = cycle;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls = polls + 1;
    end while (status[0] !== 1'b0 && polls < 64);
    if (status[0] !== 1'b0) begin
      fail($sformatf("STATUS.CORE_RESET still set after %0d reads (STATUS 0x%08h)", polls, status));
    end
  endtask

  task automatic check_id();
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
  endtask

  function automatic logic [31:0] table_address(input int table_id, input int row, input int word);
    return {13'd0, 3'(word), 6'd0, 2'(table_id), 1'b0, 7'(row)};
  endfunction

  task automatic write_table_row(input int table_id, input int row, input logic [255:0] value, input int words);
    reg_write(REG_TBL_ADDR, table_address(table_id, row, 0), OKAY);
    for (int word = 0; word < words; word++) begin
      reg_write(REG_TBL_DATA, value[32*word +: 32], OKAY);
    end
  endtask

  task automatic load_cdf_tables();
    for (int table_id = 0; table_id < 2; table_id++) begin
      for (int row = 0; row < 64; row++) begin
        write_table_row(table_id, row, cdf_mem[64*table_id + row], 8);
      end
    end
  endtask

  task automatic load_coef_rows(input int first, input int last, input bit garbage);
    for (int row = first; row <= last; row++) begin
      write_table_row(3, row, {192'd0, garbage ? ~coef_mem[row] : coef_mem[row]}, 2);
    end
  endtask

  task automatic load_tables();
    load_cdf_tables();
    load_coef_rows(0, 127, 1'b0);
  endtask

  task automatic enable_core();
    reg_write(REG_CTRL, 32'h1, OKAY);
    reg_expect(REG_STATUS, 32'h2, 32'h3, "STATUS after CTRL.ENABLE");
  endtask

  task automatic bring_up(input string default_case);
    power_up(10);
    check_id();
    wait_core_ready();
    check_counters_cleared("after the core reset");
    load_case(pick_case(default_case));
    load_tables();
    enable_core();
  endtask

  // Jobs

  int job_accept_cycle = 0;
  int job_start_cycle = 0;

  task automatic start_job();
    arm_job();
    reg_write(REG_JOB_ROWS, rows, OKAY);
    if (ref_early) begin
      ref_on = 1'b1;
    end
    lat_mode = LAT_CHECK;
    reg_write(REG_JOB_START, {24'd0, mask}, OKAY);
    job_accept_cycle = axil_accept_cycle;
    job_start_cycle = cycle;
    mv_on = 1'b1;
    hyp_on = 1'b1;
    ref_on = 1'b1;
    bits_on = 1'b1;
    last_progress = cycle;
    job_active = 1'b1;
  endtask

  task automatic wait_beats(input int count);
    while (lat_got_all < count) begin
      @(tick);
    end
  endtask

  task automatic check_status_in_job(input logic [31:0] status, input int got_before [8]);
    if (status[1:0] !== 2'b10) begin
      fail($sformatf("STATUS 0x%08h during a job: CORE_RESET or ENABLED wrong", status));
    end
    for (int s = 0; s < 8; s++) begin
      if (!mask[s] && status[8+s] !== 1'b0) begin
        fail($sformatf("STATUS shows slice %0d busy, which runs no job", s));
      end
      if (mask[s] && got_before[s] < lat_total[s] - 24 && status[8+s] !== 1'b1) begin
        fail($sformatf("STATUS shows slice %0d idle with %0d of %0d beats out", s, got_before[s], lat_total[s]));
      end
    end
  endtask

  // Address cycles of the last STATUS read that showed a slice busy, and of
  // the first read after it that showed every slice idle
  int busy_read = -1;
  int idle_read = -1;

  function automatic void note_busy(input logic [31:0] status);
    if (status[15:8] !== 8'd0) begin
      busy_read = axil_address_cycle;
      idle_read = -1;
    end else if (idle_read < 0) begin
      idle_read = axil_address_cycle;
    end
  endfunction

  task automatic finish_job(input logic [31:0] extra_error);
    logic [31:0] status;
    int got_before [8];
    int polls;
    busy_read = -1;
    idle_read = -1;
    while (lat_got_all < lat_expected) begin
      got_before = lat_got;
      reg_read(REG_STATUS, status);
      check_status_in_job(status, got_before);
      note_busy(status);
    end
    polls = 0;
    while (idle_read < 0 && polls < 100) begin
      reg_read(REG_STATUS, status);
      polls = polls + 1;
      note_busy(status);
    end
    if (idle_read < 0) begin
      fail($sformatf("slices 0x%02h still busy after their last latent beat", status[15:8]));
      idle_read = axil_address_cycle;
    end
    job_active = 1'b0;
    $display("%t BENCH job of case %s ended: %0d latent beats checked, %0d cycles from JOB_START to the last beat",
             $realtime, case_name, lat_got_all, lat_last_cycle_all() - job_start_cycle);
    mv_on = 1'b0;
    hyp_on = 1'b0;
    ref_on = 1'b0;
    bits_on = bits_through;
    repeat (40) @(tick);
    lat_mode = LAT_IDLE;
    lat_quiet_cycle = cycle;
    lat_quiet_reported = 1'b0;

    // inputs all taken
    for (int s = 0; s < 8; s++) begin
      if (mv_sent[s] < mv_total[s] || mv_sent[s] > mv_total[s] + mv_ahead[s] || hyp_sent[s] < hyp_total[s]
          || hyp_sent[s] > hyp_total[s] + hyp_ahead[s] || ref_sent[s] != ref_total[s]) begin
        fail($sformatf("slice %0d took mv %0d/%0d hyp %0d/%0d ref %0d/%0d", s, mv_sent[s], mv_total[s],
                       hyp_sent[s], hyp_total[s], ref_sent[s], ref_total[s]));
      end
    end
    for (int lane = 0; lane < 16; lane++) begin
      if (bits_sent[lane] < bits_total[lane] || bits_sent[lane] > bits_total[lane] + bits_ahead[lane]) begin
        fail($sformatf("lane %0d took %0d of %0d bitstream beats", lane, bits_sent[lane], bits_total[lane]));
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (lat_got[s] != lat_total[s]) begin
        fail($sformatf("slice %0d sent %0d of %0d latent beats", s, lat_got[s], lat_total[s]));
      end
    end

    // flags
    reg_expect(REG_ERROR, params[19] | extra_error, 32'hF, "ERROR after the job");
    for (int s = 0; s < 8; s++) begin
      reg_expect(REG_SLICE_STS + 12'(4 * s), (params[20+s] | slice_flags_added[s]) & SLICE_FLAGS, 32'h1F,
                 $sformatf("SLICE_STS[%0d] after the job", s));
    end

    check_job_counters();
    clear_flags();
  endtask

  // Status counters
  //
  // A STATUS read shows the busy flags of the cycle in which its address was
  // taken, and CYCLES starts counting START_DELAY cycles after JOB_START is
  // accepted, once the command has reached the core. Each job's share of CYCLES
  // is therefore bounded by the last read that showed a slice busy and the
  // first that showed all idle.

  localparam int START_DELAY = 3;

  task automatic check_counters_cleared(input string when);
    reg_expect(REG_SYMBOLS, 32'h0, 32'hFFFF_FFFF, {"SYMBOLS ", when});
    reg_expect(REG_CYCLES, 32'h0, 32'hFFFF_FFFF, {"CYCLES ", when});
  endtask

  task automatic check_job_counters();
    logic [31:0] value;
    int job_low;
    int job_high;
    int job_cycles;
    symbols_expected = symbols_expected + 32 * lat_expected;
    reg_expect(REG_SYMBOLS, symbols_expected, 32'hFFFF_FFFF, "SYMBOLS after the job");
    if (busy_read < 0) begin
      fail("no STATUS read showed a slice busy in the job, so CYCLES has no lower bound");
    end
    job_low = (busy_read < 0) ? 0 : busy_read + 1 - (job_accept_cycle + START_DELAY);
    job_high = idle_read - (job_accept_cycle + START_DELAY);
    cycles_low = cycles_low + job_low;
    cycles_high = cycles_high + job_high;
    reg_read(REG_CYCLES, value);
    job_cycles = int'(value - cycles_read);
    $display("%t BENCH CYCLES %0d, %0d for the job, which the STATUS reads bound to %0d to %0d", $realtime, value,
             job_cycles, job_low, job_high);
    if (job_cycles < job_low || job_cycles > job_high || int'(value) < cycles_low || int'(value) > cycles_high)
    begin
      fail($sformatf("CYCLES reads %0d (%0d for the job), expected %0d to %0d (%0d to %0d for the job)", value,
                     job_cycles, cycles_low, cycles_high, job_low, job_high));
    end
    cycles_read = value;
  endtask

  function automatic int lat_last_cycle_all();
    int last;
    last = job_start_cycle;
    for (int s = 0; s < 8; s++) begin
      if (lat_last_cycle[s] > last) begin
        last = lat_last_cycle[s];
      end
    end
    return last;
  endfunction

  task automatic clear_flags();
    reg_write(REG_ERROR, 32'hF, OKAY);
    reg_expect(REG_ERROR, 32'h0, 32'hF, "ERROR after clearing");
    for (int s = 0; s < 8; s++) begin
      reg_write(REG_SLICE_STS + 12'(4 * s), SLICE_FLAGS, OKAY);
      reg_expect(REG_SLICE_STS + 12'(4 * s), 32'h0, 32'h1F, $sformatf("SLICE_STS[%0d] after clearing", s));
    end
  endtask

  task automatic set_stalls(input int mv, input int hyp, input int reference, input int bits, input int ready);
    mv_stall = mv;
    hyp_stall = hyp;
    ref_stall = reference;
    bits_stall = bits;
    lat_ready_pct = ready;
  endtask

  // Sustained rate
  //
  // The window runs from the first latent beat of the last slice to start
  // sending to the last beat of the first slice to finish, so every slice is
  // decoding throughout it. Sixteen lanes at one symbol a cycle give 16
  // symbols a cycle, which fills half of the output port's cycles.

  task automatic report_rate();
    int window_start;
    int window_end;
    int beats;
    real rate;
    real occupancy;
    real window_from_ns;
    real window_to_ns;
    window_from_ns = 0.0;
    window_to_ns = 0.0;
    window_start = 0;
    window_end = 1 << 30;
    for (int s = 0; s < 8; s++) begin
      if (mask[s]) begin
        if (lat_first_cycle[s] > window_start) begin
          window_start = lat_first_cycle[s];
        end
        if (lat_last_cycle[s] < window_end) begin
          window_end = lat_last_cycle[s];
        end
      end
    end
    beats = 0;
    foreach (lat_cycles[i]) begin
      if (lat_cycles[i] >= window_start && lat_cycles[i] <= window_end) begin
        beats = beats + 1;
      end
      if (lat_cycles[i] == window_start) begin
        window_from_ns = lat_times[i];
      end
      if (lat_cycles[i] == window_end) begin
        window_to_ns = lat_times[i];
      end
    end
    if (window_end <= window_start) begin
      fail("no steady-state window: slices did not overlap");
      return;
    end
    rate = 100.0 * (32.0 * beats) / (16.0 * (window_end - window_start + 1));
    occupancy = 100.0 * beats / (window_end - window_start + 1);
    $display("FIGURE sustained_rate_pct %0.1f", rate);
    $display("FIGURE lat_occupancy_pct %0.1f", occupancy);
    $display("FIGURE window_cycles %0d", window_end - window_start + 1);
    $display("FIGURE window_from_ns %0.1f", window_from_ns);
    $display("FIGURE window_to_ns %0.1f", window_to_ns);
    $display("FIGURE cycles %0d", lat_last_cycle_all() - job_start_cycle);
    $display("BENCH input ports over the job: mv %0d beats %0d blocked, hyp %0d beats %0d blocked, ref %0d beats %0d blocked, bits %0d beats %0d blocked",
             port_beats[0], port_blocked[0], port_beats[1], port_blocked[1], port_beats[2], port_blocked[2],
             port_beats[3], port_blocked[3]);
  endtask

  // Runs

  task automatic run_random();
    axil_random = 1'b1;
    idle_junk = 1'b1;
    ref_early = 1'b1;
    bring_up("random");
    set_stalls(40, 40, 40, 40, 60);
    start_job();
    finish_job(0);
    // the second job refills the same rows into the same slots, so a beat
    // that is counted but not written leaves the cache as it was
    set_stalls(80, 10, 60, 20, 30);
    ref_bad_slice = 0;
    ref_bad_beat = 5;
    start_job();
    finish_job(0);
    ref_bad_slice = -1;
  endtask

  task automatic run_workload();
    bring_up("workload");
    set_stalls(0, 0, 0, 0, 100);
    start_job();
    finish_job(0);
    report_rate();

    // more jobs until the low halves of SYMBOLS and CYCLES have carried
    for (int job = 1; job < WORKLOAD_JOBS; job++) begin
      start_job();
      finish_job(0);
    end
  endtask

  task automatic probe_table_row(input int row, input bit first_refused);
    logic [1:0] resp;
    int tries;
    int refused;
    bit accepted;
    refused = 0;
    accepted = 1'b0;
    for (int word = 0; word < 2; word++) begin
      tries = 0;
      do begin
        reg_write_resp(REG_TBL_DATA, coef_mem[row][32*word +: 32], resp);
        tries = tries + 1;
        if (resp === SLVERR) begin
          refused = refused + 1;
          if (accepted) begin
            fail($sformatf("table write refused after an earlier one was taken (row %0d word %0d)", row, word));
          end
          if (first_refused && tries == 1 && word == 0) begin
            $display("%t BENCH first table write after the core reset refused", $realtime);
          end
        end else if (resp === OKAY) begin
          accepted = 1'b1;
          if (first_refused && tries == 1 && word == 0) begin
            fail("table write in the first cycle after rst_n rose was answered OKAY");
          end
        end else begin
          fail($sformatf("table write answered %s", resp_name(resp)));
        end
      end while (resp !== OKAY && tries < 64);
    end
    if (refused > 0) begin
      reg_expect(REG_ERROR, ERROR_REFUSED, ERROR_REFUSED, "ERROR.REFUSED after refused table writes");
      reg_write(REG_ERROR, ERROR_REFUSED, OKAY);
    end
  endtask

  task automatic check_core_cleared();
    reg_expect(REG_STATUS, 32'h0, 32'hFF03, "STATUS after the core reset");
    reg_expect(REG_ERROR, 32'h0, 32'h7, "core flags of ERROR after the core reset");
    check_counters_cleared("after the core reset");
    for (int s = 0; s < 8; s++) begin
      reg_expect(REG_SLICE_STS + 12'(4 * s), 32'h0, 32'h1F, $sformatf("SLICE_STS[%0d] after the core reset", s));
    end
  endtask

  // STATUS.CORE_RESET reads clear from a fixed read launch after rst_n rises,
  // since the core leaves reset on the fourth edge and the slices two edges
  // later. A reset of 4 + p cycles that starts right after a read puts the
  // rise in axil_clk phase p, and the first read launch that sees the flag
  // clear is then RELEASE_READ_CYCLES[p] cycles after the rise.
  localparam int RELEASE_READ_CYCLES [2] = '{6, 7};
  localparam int RELEASE_DELAYS = 12;

  task automatic check_core_release();
    logic [31:0] status;
    int rise_cycle;
    int launch;
    int first_clear;
    int last_set;
    for (int phase = 0; phase < 2; phase++) begin
      first_clear = 1 << 30;
      last_set = -1;
      for (int delay = 0; delay < RELEASE_DELAYS; delay++) begin
        core_reset_pulse(4 + phase);
        rise_cycle = cycle;
        repeat (delay) @(tick);
        reg_read(REG_STATUS, status);
        launch = axil_launch_cycle - rise_cycle;
        if (status[0] === 1'b0 && launch < first_clear) begin
          first_clear = launch;
        end
        if (status[0] === 1'b1 && launch > last_set) begin
          last_set = launch;
        end
        wait_core_ready();
      end
      $display("%t BENCH core release, phase %0d: last read with CORE_RESET set launched %0d cycles after rst_n rose, first clear %0d",
               $realtime, phase, last_set, first_clear);
      if (last_set >= first_clear) begin
        fail($sformatf("STATUS.CORE_RESET set in a read launched %0d cycles after rst_n rose, clear at %0d", last_set,
                       first_clear));
      end
      if (first_clear != RELEASE_READ_CYCLES[phase]) begin
        fail($sformatf("first read with STATUS.CORE_RESET clear launched %0d cycles after rst_n rose, expected %0d",
                       first_clear, RELEASE_READ_CYCLES[phase]));
      end
    end
  endtask

  task automatic run_reset_core();
    bring_up("random");
    set_stalls(20, 20, 20, 20, 80);
    start_job();
    wait_beats(lat_expected / 3);
    reg_write(REG_TBL_ADDR, table_address(3, 0, 0), OKAY);

    // rst_n alone at its minimum length, then a table write at the first edge
    core_reset_pulse(4);
    probe_table_row(0, 1'b1);
    wait_core_ready();
    check_core_cleared();

    // spoil the first coefficient rows, then rewrite each one right after a
    // core reset, starting one cycle later every time
    load_coef_rows(0, PROBE_ROWS - 1, 1'b1);
    for (int delay = 0; delay < PROBE_ROWS; delay++) begin
      reg_write(REG_TBL_ADDR, table_address(3, delay, 0), OKAY);
      core_reset_pulse(4);
      repeat (delay) @(tick);
      probe_table_row(delay, delay == 0);
      wait_core_ready();
    end

    // refusals while the core is held in reset
    assert_core_reset();
    repeat (8) @(tick);
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.CORE_RESET while rst_n is low");
    reg_write(REG_CTRL, 32'h1, SLVERR);
    reg_write(REG_JOB_START, {24'd0, mask}, SLVERR);
    reg_write(REG_TBL_DATA, 32'hDEAD_BEEF, SLVERR);
    reg_expect(REG_ERROR, ERROR_REFUSED, 32'hF, "ERROR after writes refused in reset");
    reg_expect(REG_STATUS, 32'h1, 32'h3, "STATUS after a refused CTRL write");
    release_core_reset();
    wait_core_ready();
    reg_expect(REG_STATUS, 32'h0, 32'hFF03, "STATUS after a refused CTRL write");
    reg_write(REG_ERROR, ERROR_REFUSED, OKAY);

    // release edge, from one STATUS read after each core reset, placed one
    // cycle later each time and with the release in both axil_clk phases
    check_core_release();

    // reload the rest and run again
    load_cdf_tables();
    load_coef_rows(PROBE_ROWS, 127, 1'b0);
    enable_core();
    start_job();
    finish_job(0);
  endtask

  task automatic wait_response(input bit write);
    int waited;
    waited = 0;
    while ((write ? axil_now.bvalid : axil_now.rvalid) !== 1'b1 && waited < 100) begin
      @(tick);
      waited = waited + 1;
    end
    if (waited >= 100) begin
      fail("no response to hold over the AXI4-Lite reset");
    end
  endtask

  task automatic check_axil_cleared();
    reg_expect(REG_JOB_ROWS, JOB_ROWS_RESET, 32'hFF, "JOB_ROWS after the AXI4-Lite reset");
    reg_expect(REG_TBL_ADDR, 32'h0, 32'h0007_03FF, "TBL_ADDR after the AXI4-Lite reset");
  endtask

  // Reset with a write or read response held (BREADY or RREADY low when
  // axil_rst_n falls), falling in the cycle that the response appears or in
  // the next, so in either clk cycle of an axil_clk cycle
  task automatic reset_response_held(input bit write, input int delay, input bit core_too);
    logic [1:0] unused_resp;
    logic [31:0] unused_data;
    logic [1:0] unused_read_resp;
    fork
      axil_access(write, REG_JOB_ROWS, 32'd7, !write, REG_STATUS, 1'b1, unused_resp, unused_data,
                  unused_read_resp);
    join_none
    wait_response(write);
    repeat (delay) @(tick);
    axil_reset_readies = 1'b0;
    if (core_too) begin
      both_reset_pulse(4, 8);
    end else begin
      axil_reset_pulse(8);
    end
  endtask

  // Reset placed in each cycle of a write or a read, one cycle later each
  // time, until the transfer finishes before it. The master holds BREADY and
  // RREADY high through its reset, and after_reset starts with an access at
  // the first edge after the release.
  task automatic reset_each_cycle(input bit write, input bit core_too);
    logic [1:0] unused_resp;
    logic [31:0] unused_data;
    logic [1:0] unused_read_resp;
    int placed;
    bit finished;
    string what;
    string transfer;
    axil_aborted = 0;
    placed = 0;
    finished = 1'b0;
    for (int delay = 0; delay < 64 && !finished; delay++) begin
      int aborted_before;
      aborted_before = axil_aborted;
      axil_launch_cycle = -1;
      fork
        axil_access(write, REG_JOB_ROWS, 32'h55, !write, REG_ID, 1'b0, unused_resp, unused_data,
                    unused_read_resp);
      join_none
      wait (axil_launch_cycle >= 0);
      while (cycle < axil_launch_cycle + delay) begin
        @(tick);
      end
      axil_reset_readies = 1'b1;
      if (core_too) begin
        both_reset_pulse(4, 8);
      end else begin
        axil_reset_pulse(8);
      end
      placed = placed + 1;
      finished = (axil_aborted == aborted_before);
      after_reset(core_too);
    end
    what = core_too ? "both resets" : "AXI4-Lite reset";
    transfer = write ? "write" : "read";
    $display("%t BENCH %s placed in %0d cycles of a %s, %0d of them with the transfer under way", $realtime,
             what, placed, transfer, axil_aborted);
    if (!finished || axil_aborted < 4) begin
      fail("the resets did not cover the whole transfer");
    end
  endtask

  task automatic after_reset(input bit core_too);
    if (core_too) begin
      fork
        check_phase_toggles();
        check_after_both();
      join
    end else begin
      check_id();
      check_axil_cleared();
    end
  endtask

  task automatic run_reset_axil();
    bring_up("random");
    set_stalls(20, 20, 20, 20, 80);
    start_job();
    wait_beats(lat_expected / 4);

    // AXI4-Lite state that the reset must clear
    reg_write(REG_TBL_DATA, 32'h0, SLVERR);
    reg_write(REG_TBL_ADDR, 32'h0003_0105, OKAY);
    reg_write(REG_JOB_ROWS, 32'd5, OKAY);
    reg_expect(REG_ERROR, ERROR_REFUSED, 32'hF, "ERROR.REFUSED before the AXI4-Lite reset");

    // held write and read responses
    for (int held = 0; held < 4; held++) begin
      reset_response_held(held < 2, held % 2, 1'b0);
      check_id();
      if (axil_low_samples == 0) begin
        fail("AXI4-Lite outputs not judged in the reset");
      end
      check_axil_cleared();
      if (held == 0) begin
        reg_expect(REG_ERROR, 32'h0, 32'hF, "ERROR after the AXI4-Lite reset");
        reg_expect(REG_STATUS, 32'h2, 32'h3, "STATUS after the AXI4-Lite reset");
      end
    end
    reg_write(REG_JOB_ROWS, 32'd9, OKAY);
    reg_expect(REG_JOB_ROWS, 32'd9, 32'hFF, "JOB_ROWS written after the AXI4-Lite resets");

    // transfers cut in each cycle
    reset_each_cycle(1'b1, 1'b0);
    reset_each_cycle(1'b0, 1'b0);

    finish_job(0);
  endtask

  task automatic check_phase_toggles();
    int rises;
    rises = 0;
    repeat (16) begin
      @(tick);
      if (axil_edge_cycle == cycle) begin
        rises = rises + 1;
      end
    end
    if (rises < 4) begin
      fail($sformatf("s_axil_phase rose %0d times in 16 cycles after the resets", rises));
    end
  endtask

  task automatic check_after_both();
    logic [31:0] value;
    check_id();
    check_axil_cleared();
    value = 32'($urandom_range(255, 1));
    reg_write(REG_JOB_ROWS, value, OKAY);
    reg_expect(REG_JOB_ROWS, value, 32'hFF, "JOB_ROWS written after both resets");
    wait_core_ready();
    reg_expect(REG_STATUS, 32'h0, 32'hFF03, "STATUS after both resets");
    check_counters_cleared("after both resets");
  endtask

  task automatic run_reset_both();
    // minimum lengths from the start state, the core released half-way, with
    // the master holding BREADY and RREADY high through its reset
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    fork
      begin
        repeat (4) @(tick);
        release_core_reset();
      end
    join_none
    power_up(8);
    axil_idle();
    after_reset(1'b1);

    // held responses, then transfers cut in each cycle
    for (int held = 0; held < 4; held++) begin
      reset_response_held(held < 2, held % 2, 1'b1);
      after_reset(1'b1);
    end
    reset_each_cycle(1'b1, 1'b1);
    reset_each_cycle(1'b0, 1'b1);
  endtask

  task automatic check_refused_table_write(input int table_id, input int row, input string what);
    logic [31:0] address;
    address = table_address(table_id, row, 0);
    reg_write(REG_TBL_ADDR, address, OKAY);
    reg_write(REG_TBL_DATA, 32'h1234_5678, SLVERR);
    reg_expect(REG_TBL_ADDR, address, 32'h0007_03FF, {"TBL_ADDR after a refused write to ", what});
    reg_expect(REG_ERROR, ERROR_REFUSED, 32'hF, {"ERROR after a refused write to ", what});
    reg_write(REG_ERROR, ERROR_REFUSED, OKAY);
    reg_expect(REG_ERROR, 32'h0, 32'hF, "ERROR after clearing REFUSED");
  endtask

  task automatic run_tables();
    logic [1:0] write_resp;
    logic [31:0] read_data;
    logic [1:0] read_resp;
    power_up(10);
    check_id();
    wait_core_ready();
    check_counters_cleared("after the core reset");
    load_case(pick_case("r10"));

    // register map
    reg_expect(REG_JOB_ROWS, JOB_ROWS_RESET, 32'hFF, "JOB_ROWS reset value");
    reg_expect(REG_TBL_ADDR, 32'h0, 32'h0007_03FF, "TBL_ADDR reset value");
    reg_expect(REG_CTRL, 32'h0, 32'h1, "CTRL reset value");
    reg_expect(REG_JOB_START, 32'h0, 32'hFFFF_FFFF, "read of JOB_START");
    reg_expect(REG_TBL_DATA, 32'h0, 32'hFFFF_FFFF, "read of TBL_DATA");
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h028 : (i == 1) ? 12'h03C : (i == 2) ? 12'h060 : 12'hFFC;
      reg_read_resp(address, read_data, read_resp);
      if (read_resp !== DECERR) begin
        fail($sformatf("read of unmapped 0x%03h answered %s", address, resp_name(read_resp)));
      end
      reg_write(address, 32'hFFFF_FFFF, DECERR);
    end
    reg_write(REG_TBL_ADDR, 32'h0005_0317, OKAY);
    reg_expect(REG_TBL_ADDR, 32'h0005_0317, 32'h0007_03FF, "TBL_ADDR written");

    // window faults
    check_refused_table_write(2, 0, "table 2");
    check_refused_table_write(0, 64, "CDF table 0 row 64");
    check_refused_table_write(1, 127, "CDF table 1 row 127");

    // load, following the word field through one row of each table
    for (int table_id = 0; table_id < 2; table_id++) begin
      for (int row = 0; row < 64; row++) begin
        reg_write(REG_TBL_ADDR, table_address(table_id, row, 0), OKAY);
        for (int word = 0; word < 8; word++) begin
          reg_write(REG_TBL_DATA, cdf_mem[64*table_id + row][32*word +: 32], OKAY);
          if (row == 63) begin
            reg_expect(REG_TBL_ADDR, table_address(table_id, row, (word + 1) % 8), 32'h0007_03FF,
                       "TBL_ADDR word field while loading");
          end
        end
      end
    end
    for (int row = 0; row < 128; row++) begin
      reg_write(REG_TBL_ADDR, table_address(3, row, 0), OKAY);
      for (int word = 0; word < 2; word++) begin
        reg_write(REG_TBL_DATA, coef_mem[row][32*word +: 32], OKAY);
        if (row == 127) begin
          reg_expect(REG_TBL_ADDR, table_address(3, row, (word + 1) % 2), 32'h0007_03FF,
                     "TBL_ADDR word field while loading");
        end
      end
    end

    // JOB_START refused while disabled, and with no rows
    reg_write(REG_JOB_START, {24'd0, mask}, SLVERR);
    reg_expect(REG_STATUS, 32'h0, 32'hFF03, "STATUS after JOB_START while disabled");
    enable_core();
    reg_write(REG_JOB_ROWS, 32'd0, OKAY);
    reg_write(REG_JOB_START, {24'd0, mask}, SLVERR);
    reg_expect(REG_STATUS, 32'h2, 32'hFF03, "STATUS after JOB_START with no rows");
    reg_write(REG_ERROR, ERROR_REFUSED, OKAY);

    // a read and a write at one edge: the write goes first
    axil_access(1'b1, REG_JOB_ROWS, rows, 1'b1, REG_JOB_ROWS, 1'b0, write_resp, read_data, read_resp);
    if (write_resp !== OKAY || read_resp !== OKAY || read_data[7:0] !== 8'(rows)) begin
      fail($sformatf("write and read of JOB_ROWS at one edge: write %s, read %s of 0x%08h, expected %0d",
                     resp_name(write_resp), resp_name(read_resp), read_data, rows));
    end

    // the job, and refusals while it runs
    set_stalls(10, 10, 10, 10, 90);
    start_job();
    reg_write(REG_JOB_START, {24'd0, mask}, SLVERR);
    reg_expect(REG_ERROR, ERROR_REFUSED, 32'hF, "ERROR after JOB_START for a busy slice");
    reg_write(REG_ERROR, ERROR_REFUSED, OKAY);
    if (mask != 8'hFF) begin
      reg_write(REG_JOB_START, {24'd0, mask | (~mask & (mask + 8'd1))}, SLVERR);
      reg_expect(REG_STATUS, {16'd0, mask, 8'h02}, 32'hFF03, "STATUS after JOB_START for a busy and an idle slice");
      reg_write(REG_ERROR, ERROR_REFUSED, OKAY);
    end
    reg_write(REG_TBL_ADDR, table_address(3, 5, 0), OKAY);
    reg_write(REG_TBL_DATA, 32'hDEAD_BEEF, SLVERR);
    reg_write(REG_TBL_DATA, 32'hDEAD_BEEF, SLVERR);
    reg_expect(REG_TBL_ADDR, table_address(3, 5, 0), 32'h0007_03FF, "TBL_ADDR after writes refused while busy");
    reg_expect(REG_ERROR, ERROR_REFUSED, 32'hF, "ERROR after table writes while busy");
    reg_write(REG_ERROR, ERROR_REFUSED, OKAY);
    finish_job(0);
  endtask

  // Fault groups for s_bits_

  function automatic logic [255:0] chunk_header(input int lane, input int length);
    logic [255:0] value;
    value = junk256();
    value[7:0] = 8'(lane);
    value[10:8] = 3'(length);
    value[11] = 1'b0;
    return value;
  endfunction

  task automatic inject_group(input int rule_lane, input logic [255:0] header, input bit header_last,
                              input int payload, input int last_at);
    inject_queue.push_back({header, header_last});
    for (int i = 1; i <= payload; i++) begin
      inject_queue.push_back({junk256(), 1'(i == last_at)});
    end
    inject_group_lane.push_back(rule_lane);
    inject_group_size.push_back(payload + 1);
  endtask

  task automatic wait_injected(input int groups);
    int waited;
    waited = 0;
    while (inject_done < groups && waited < 20000) begin
      @(tick);
      waited = waited + 1;
    end
    if (inject_done < groups) begin
      fail("injected bitstream beats were not taken");
    end
    repeat (32) @(tick);
  endtask

  task automatic run_errors();
    int lane;
    bring_up("random");
    set_stalls(10, 10, 10, 10, 90);
    start_job();
    inject_done = 0;
    while (bits_sent[0] + bits_sent[1] + bits_sent[2] + bits_sent[3] < int'(params[2])) begin
      @(tick);
    end

    // chunks for lanes that do not exist
    inject_group(16, chunk_header(16, 2), 1'b0, 2, 2);
    inject_group(200, chunk_header(200, 4), 1'b0, 4, 4);
    wait_injected(2);
    reg_expect(REG_ERROR, ERROR_BITS_LANE, 32'hF, "ERROR after chunks for lanes 16 and 200");

    // framing faults on a real lane
    lane = 5;
    inject_group(lane, chunk_header(lane, 0), 1'b0, 1, 1);
    inject_group(lane, chunk_header(lane, 5), 1'b0, 2, 2);
    inject_group(lane, chunk_header(lane, 2), 1'b1, 0, 0);
    inject_group(lane, chunk_header(lane, 3), 1'b0, 1, 1);
    inject_group(lane, chunk_header(lane, 1), 1'b0, 2, 2);
    wait_injected(7);
    reg_expect(REG_ERROR, ERROR_BITS_LANE | ERROR_BITS_FRAME, 32'hF, "ERROR after framing faults");
    finish_job(ERROR_BITS_LANE | ERROR_BITS_FRAME);

    // model cases with flagged endings, each after a core reset
    for (int i = 0; i < 3; i++) begin
      core_reset_pulse(4);
      wait_core_ready();
      check_counters_cleared("after the core reset");
      load_case(i == 0 ? "corrupt" : i == 1 ? "truncated" : "truncated_all");
      load_tables();
      enable_core();
      start_job();
      finish_job(0);
    end
  endtask

  task automatic run_motion();
    ref_early = 1'b1;
    bring_up("motion");
    set_stalls(20, 20, 0, 20, 90);
    mv_widen_slice = 0;
    start_job();
    finish_job(0);
  endtask

  task automatic run_starve();
    bring_up("starve");
    set_stalls(0, 0, 0, 0, 100);
    ref_hold_slice = 3;
    ref_hold_beat = 0;
    ref_hold_cycles = 300;
    bits_hold_lane = 1;
    bits_hold_beat = 10;
    bits_hold_cycles = 1500;
    start_job();
    finish_job(0);
    if (!ref_hold_over) begin
      fail("the fills of slice 3 were never held back");
    end
    if (!bits_hold_over) begin
      fail("the chunks of lane 1 were never held back");
    end
  endtask

  task automatic run_r10();
    bring_up("r10");
    set_stalls(10, 10, 10, 10, 90);
    start_job();
    finish_job(0);
  endtask

  // Next job's inputs behind the armed job's own
  //
  // The next case's vectors and hyperprior beats, or its chunks, are placed
  // after the armed job's in the producers' memories, where they go out as
  // READY allows. Only the streams are read, so the case's other files stay
  // those of the armed job until it is loaded itself.

  task automatic load_ahead(input string name, input bit inputs, input bit bits);
    logic [31:0] next_params [0:31];
    string folder;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "params.hex"}, next_params);
    for (int s = 0; s < 8; s++) begin
      if (inputs && next_params[1][s]) begin
        $readmemh($sformatf("%smv_%0d.hex", folder, s), mv_mem, s * MV_STRIDE + mv_total[s]);
        $readmemh($sformatf("%shyp_%0d.hex", folder, s), hyp_mem, s * HYP_STRIDE + hyp_total[s]);
        mv_ahead[s] = 16 * int'(next_params[0]);
        hyp_ahead[s] = 128 * int'(next_params[0]);
      end
    end
    for (int lane = 0; lane < 16; lane++) begin
      if (bits && next_params[2+lane] != 0) begin
        $readmemh($sformatf("%sbits_%02d.hex", folder, lane), bits_mem, lane * MAX_BEATS + bits_total[lane]);
        bits_ahead[lane] = int'(next_params[2+lane]);
      end
    end
    ahead_open = 1'b1;
  endtask

  // First vectors and hyperprior beats of the loaded case's job for one slice,
  // sent by the grant rule while no job runs
  task automatic send_before_start(input int slice, input int vectors, input int beats);
    int waited;
    arm_job();
    for (int s = 0; s < 8; s++) begin
      mv_total[s] = 0;
      hyp_total[s] = 0;
    end
    for (int lane = 0; lane < 16; lane++) begin
      bits_total[lane] = 0;
    end
    mv_ahead[slice] = vectors;
    hyp_ahead[slice] = beats;
    ahead_open = 1'b1;
    mv_on = 1'b1;
    hyp_on = 1'b1;
    waited = 0;
    while ((mv_sent[slice] < vectors || hyp_sent[slice] < beats) && waited < 1000) begin
      @(tick);
      waited = waited + 1;
    end
    mv_on = 1'b0;
    hyp_on = 1'b0;
    if (waited >= 1000) begin
      fail($sformatf("slice %0d took %0d of %0d vectors and %0d of %0d hyperprior beats before JOB_START", slice,
                     mv_sent[slice], vectors, hyp_sent[slice], beats));
    end
  endtask

  // CTRL.ENABLE cleared and set again at spread points of the running job
  task automatic pause_enable(input int pauses);
    for (int i = 0; i < pauses; i++) begin
      wait_beats(lat_expected * (2 * i + 1) / (2 * pauses) + $urandom_range(16, 0));
      repeat ($urandom_range(20, 0)) @(tick);
      reg_write(REG_CTRL, 32'h0, OKAY);
      repeat ($urandom_range(30, 0)) @(tick);
      reg_write(REG_CTRL, 32'h1, OKAY);
    end
  endtask

  // Beats that READY did not grant, sent for every slice on the motion
  // vector, hyperprior and fill ports while CTRL.ENABLE is 0 and every ready
  // has been low for some cycles. Each must be dropped without OVERRUN, so
  // the next job decodes as if none had come.
  task automatic send_ungranted(input int cycles);
    int low_for;
    int waited;
    reg_write(REG_CTRL, 32'h0, OKAY);
    low_for = 0;
    waited = 0;
    while (low_for < 4 && waited < 100) begin
      @(tick);
      waited = waited + 1;
      low_for = ({s_mv_ready, s_hyp_ready, s_ref_ready} === '0) ? low_for + 1 : 0;
    end
    if (low_for < 4) begin
      fail("readies still high 100 cycles after CTRL.ENABLE was cleared");
    end
    for (int port = 0; port < 3; port++) begin
      for (int s = 0; s < 8; s++) begin
        ungranted_sent[port][s] = 0;
      end
    end
    ungranted_on = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      ungranted_turn = i;
      @(tick);
    end
    ungranted_on = 1'b0;
    repeat (8) @(tick);
    for (int port = 0; port < 3; port++) begin
      for (int s = 0; s < 8; s++) begin
        if (ungranted_sent[port][s] == 0) begin
          fail($sformatf("no beat that READY did not grant was sent on port %0d for slice %0d", port, s));
        end
      end
    end
    $display("%t BENCH %0d cycles of beats that READY did not grant, for every slice on the mv, hyp and ref ports",
             $realtime, cycles);
    reg_expect(REG_ERROR, 32'h0, 32'hF, "ERROR after beats that READY did not grant");
    for (int s = 0; s < 8; s++) begin
      reg_expect(REG_SLICE_STS + 12'(4 * s), 32'h0, 32'h1F, $sformatf("SLICE_STS[%0d] after beats that READY did not grant", s));
    end
    enable_core();
  endtask

  task automatic restart_core();
    core_reset_pulse(4);
    wait_core_ready();
    check_counters_cleared("after the core reset");
    enable_core();
  endtask

  task automatic run_flow_control();
    bring_up("early_next");
    set_stalls(0, 0, 0, 0, 100);

    // first job after power-up, and after a core reset, with two vectors and
    // a hyperprior beat of slice 0 queued before JOB_START
    for (int i = 0; i < 2; i++) begin
      if (i > 0) begin
        restart_core();
      end
      send_before_start(0, 2, 1);
      repeat (200) @(tick);
      start_job();
      finish_job(0);
    end

    // ENABLE cleared while the producers send every beat that READY allows
    load_case("early");
    start_job();
    pause_enable(6);
    finish_job(0);

    // beats that READY did not grant, sent while ENABLE is 0, ahead of the
    // next job on every slice
    send_ungranted(48);

    // the next job's vectors and hyperprior beats behind a job of other rows
    start_job();
    load_ahead("early_next", 1'b1, 1'b0);
    finish_job(0);
    load_case("early_next");
    start_job();
    finish_job(0);
  endtask

  task automatic set_lane0_lines(input int withheld, input int late);
    for (int s = 0; s < 4; s++) begin
      bits_withheld[2*s] = withheld;
      bits_late[2*s] = late;
    end
  endtask

  // Lane 0 of slices 0 to 3 ends its needed words on the last word of a beat,
  // and its substream then has one more chunk of one beat, marked last
  localparam int EXTRA_LINES = 2;

  task automatic run_lane_end();
    bring_up("lane_end");
    set_stalls(0, 0, 0, 0, 100);

    // extra chunk sent as soon as the rules allow
    start_job();
    finish_job(0);

    // extra chunk sent only after the slice's last latent beat; the beat it
    // leaves queued is cleared by the core reset that follows
    restart_core();
    set_lane0_lines(0, EXTRA_LINES);
    bits_through = 1'b1;
    start_job();
    finish_job(0);
    bits_through = 1'b0;
    set_lane0_lines(0, 0);

    // extra chunk never sent
    restart_core();
    set_lane0_lines(EXTRA_LINES, 0);
    start_job();
    finish_job(0);

    // the next job's chunks in place of the extra one, and that job decoded
    // from the beat that the first left queued
    bits_through = 1'b1;
    start_job();
    load_ahead("lane_next", 1'b0, 1'b1);
    finish_job(0);
    set_lane0_lines(0, 0);
    load_case("lane_next");
    start_job();
    finish_job(0);
    bits_through = 1'b0;

    // every lane of the eight slices takes its last word, word 15 of a beat
    // not marked last, at or before symbol 989, and its extra chunk is never
    // sent, so its last symbols retire with no word queued
    restart_core();
    load_case("lane_tail");
    for (int lane = 0; lane < 16; lane++) begin
      bits_withheld[lane] = EXTRA_LINES;
    end
    start_job();
    finish_job(0);
    for (int lane = 0; lane < 16; lane++) begin
      bits_withheld[lane] = 0;
    end
  endtask

  // Main sequence

  initial begin : main
    drive_idle_inputs();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    for (int lane = 0; lane < 16; lane++) begin
      header_cycle[lane] = -100;
    end
    for (int s = 0; s < 8; s++) begin
      mv_total[s] = 0;
      hyp_total[s] = 0;
      ref_total[s] = 0;
      lat_total[s] = 0;
      mv_sent[s] = 0;
      hyp_sent[s] = 0;
      ref_sent[s] = 0;
      lat_got[s] = 0;
    end
    for (int lane = 0; lane < 16; lane++) begin
      bits_total[lane] = 0;
      bits_sent[lane] = 0;
      bits_ahead[lane] = 0;
      bits_withheld[lane] = 0;
      bits_late[lane] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      mv_ahead[s] = 0;
      hyp_ahead[s] = 0;
    end
    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("case=%s", case_override)) begin
      case_override = "";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("BENCH test %s, clk period %0.4f ns", test_name, period_ns);
    case (test_name)
      "random": run_random();
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_axil": run_reset_axil();
      "reset_both": run_reset_both();
      "tables": run_tables();
      "errors": run_errors();
      "motion": run_motion();
      "starve": run_starve();
      "r10": run_r10();
      "flow_control": run_flow_control();
      "lane_end": run_lane_end();
      default: fail({"unknown test ", test_name});
    endcase
    end_run();
  end

endmodule
