`timescale 1ns/1ps

module four_state_tb;

  // SEQUENCE IN CORE CYCLES
  localparam int UNKNOWN_CYCLES = 8;
  localparam int POWER_RESET_CYCLES = 32;
  localparam int IDLE_CYCLES = 120;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int RECOVER_CYCLES = 40;
  localparam int TOTAL_CYCLES = POWER_RESET_CYCLES + IDLE_CYCLES + CORE_RESET_CYCLES
                                + AXI_RESET_CYCLES + 2 * RECOVER_CYCLES;

  localparam real PERIOD_NS = 12.0;
  localparam real DRIVE_NS = 1.0;

  // RULES
  localparam int ZERO_IN_CORE_RESET = 1;
  localparam int ZERO_IN_AXI_RESET = 2;
  localparam int QUALIFIED = 4;
  localparam int ROWS = 64;

  // PORTS
  // Every input but the clock and the resets starts unknown.
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pix_valid;
  wire pix_ready;
  logic [31:0] pix_data;
  logic pix_sol;
  logic pix_sof;
  wire viol_valid;
  logic viol_ready;
  wire [47:0] viol_data;
  logic axi_clk_phase;
  logic axi_rst_n = 1'b0;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  logic s_axi_bready;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr;
  wire s_axi_rvalid;
  logic s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic scan_en;
  logic scan_mode;
  logic [19:0] scan_in;
  wire [19:0] scan_out;

  dalyra_rpc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_sol       (pix_sol),
    .pix_sof       (pix_sof),
    .viol_valid    (viol_valid),
    .viol_ready    (viol_ready),
    .viol_data     (viol_data),
    .axi_clk_phase (axi_clk_phase),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PARTITION HANDSHAKES, PROBE p AT [4p+3:4p] OR BIT p
  wire [15:0] lane_req_valid = {dut.u_probe_3.lane_req_valid, dut.u_probe_2.lane_req_valid,
                                dut.u_probe_1.lane_req_valid, dut.u_probe_0.lane_req_valid};
  wire [15:0] lane_req_ready = {dut.u_probe_3.lane_req_ready, dut.u_probe_2.lane_req_ready,
                                dut.u_probe_1.lane_req_ready, dut.u_probe_0.lane_req_ready};
  wire [15:0] lane_ret_valid = {dut.u_probe_3.lane_ret_valid, dut.u_probe_2.lane_ret_valid,
                                dut.u_probe_1.lane_ret_valid, dut.u_probe_0.lane_ret_valid};
  wire [3:0] edge_valid = {dut.u_probe_3.edge_valid, dut.u_probe_2.edge_valid,
                           dut.u_probe_1.edge_valid, dut.u_probe_0.edge_valid};
  wire [3:0] edge_ready = {dut.u_probe_3.edge_ready, dut.u_probe_2.edge_ready,
                           dut.u_probe_1.edge_ready, dut.u_probe_0.edge_ready};
  wire [3:0] rpt_valid = {dut.u_probe_3.rpt_valid, dut.u_probe_2.rpt_valid,
                          dut.u_probe_1.rpt_valid, dut.u_probe_0.rpt_valid};
  wire [3:0] rpt_ready = {dut.u_probe_3.rpt_ready, dut.u_probe_2.rpt_ready,
                          dut.u_probe_1.rpt_ready, dut.u_probe_0.rpt_ready};
  wire [3:0] rule_wr_en = {dut.u_probe_3.rule_wr_en, dut.u_probe_2.rule_wr_en,
                           dut.u_probe_1.rule_wr_en, dut.u_probe_0.rule_wr_en};
  wire [3:0] stat_done = {dut.u_probe_3.stat_done, dut.u_probe_2.stat_done,
                          dut.u_probe_1.stat_done, dut.u_probe_0.stat_done};
  wire [3:0] stat_idle = {dut.u_probe_3.stat_idle, dut.u_probe_2.stat_idle,
                          dut.u_probe_1.stat_idle, dut.u_probe_0.stat_idle};

  // CLOCKS
  // axi_clk_phase is high in the core cycle that ends at every even core edge, once it is driven.
  int core_edges = 0;
  logic phase_driven = 1'b0;
  logic axi_edge = 1'b0;

  always #(PERIOD_NS / 2.0) core_clk = !core_clk;

  // RESET STATE AT THE SYNCHRONIZERS
  // A synchronizer output counts as low once the pin has been low for two edges of a known clock.
  // The pins change DRIVE_NS after an edge, so each edge sees the pin of the cycle before it.
  int core_low_edges = 0;
  int axi_low_edges = 0;
  logic core_reset_seen;
  logic axi_reset_seen;

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    axi_edge = axi_clk_phase === 1'b1;
    if (phase_driven) begin
      axi_clk_phase <= #(DRIVE_NS) core_edges % 2 == 1;
    end

    core_low_edges = core_rst_n === 1'b0 ? core_low_edges + 1 : 0;
    if (axi_rst_n !== 1'b0) begin
      axi_low_edges = 0;
    end else if (axi_edge) begin
      axi_low_edges = axi_low_edges + 1;
    end
  end

  assign core_reset_seen = core_rst_n === 1'b0 && core_low_edges >= 2;
  assign axi_reset_seen = axi_rst_n === 1'b0 && axi_low_edges >= 2;

  // RESULTS
  string row_name [ROWS];
  int row_rule [ROWS];
  int row_samples [ROWS];
  int row_unknown [ROWS];
  int row_nonzero [ROWS];
  int row_masked [ROWS];
  real row_first_ns [ROWS];
  int row_first_edge [ROWS];
  string row_first_value [ROWS];
  int rows_used = 0;
  int core_reset_samples = 0;
  int axi_reset_samples = 0;
  int samples = 0;
  logic checking = 1'b0;

  initial begin
    for (int i = 0; i < ROWS; i++) begin
      row_name[i] = "";
      row_samples[i] = 0;
      row_unknown[i] = 0;
      row_nonzero[i] = 0;
      row_masked[i] = 0;
      row_first_edge[i] = -1;
    end
  end

  // A qualified data output may be unknown while its valid is low, so those samples are only
  // counted. Every other row must be known at every sample.
  task automatic track(input int id, input string name, input logic [63:0] value, input int rule,
                       input logic qualifier);
    logic bad;
    row_name[id] = name;
    row_rule[id] = rule;
    if (id >= rows_used) begin
      rows_used = id + 1;
    end
    row_samples[id] = row_samples[id] + 1;
    bad = 1'b0;
    if ($isunknown(value)) begin
      if ((rule & QUALIFIED) != 0 && qualifier !== 1'b1) begin
        row_masked[id] = row_masked[id] + 1;
      end else begin
        row_unknown[id] = row_unknown[id] + 1;
        bad = 1'b1;
      end
    end
    if (((rule & ZERO_IN_CORE_RESET) != 0 && core_reset_seen)
        || ((rule & ZERO_IN_AXI_RESET) != 0 && axi_reset_seen)) begin
      if (value !== 64'd0) begin
        row_nonzero[id] = row_nonzero[id] + 1;
        bad = 1'b1;
      end
    end
    if (bad && row_first_edge[id] < 0) begin
      row_first_ns[id] = $realtime;
      row_first_edge[id] = core_edges;
      row_first_value[id] = $sformatf("%0h", value);
      $display("FAIL at %0.1f ns (core edge %0d): %s = %0h%s", $realtime, core_edges, name, value,
               core_reset_seen || axi_reset_seen ? " in reset" : "");
    end
  endtask

  // SAMPLING
  // Outputs are sampled at the falling edge, well clear of the cell delays after the rising edge.
  always @(negedge core_clk) begin
    if (!checking && core_reset_seen && axi_reset_seen) begin
      checking = 1'b1;
      $display("checking from %0.1f ns (core edge %0d), both synchronizers in reset", $realtime,
               core_edges);
    end
    if (checking) begin
      samples = samples + 1;
      if (core_reset_seen) begin
        core_reset_samples = core_reset_samples + 1;
      end
      if (axi_reset_seen) begin
        axi_reset_samples = axi_reset_samples + 1;
      end

      track(0, "pix_ready", pix_ready, ZERO_IN_CORE_RESET, 1'b0);
      track(1, "viol_valid", viol_valid, ZERO_IN_CORE_RESET, 1'b0);
      track(2, "s_axi_awready", s_axi_awready, ZERO_IN_CORE_RESET | ZERO_IN_AXI_RESET, 1'b0);
      track(3, "s_axi_wready", s_axi_wready, ZERO_IN_CORE_RESET | ZERO_IN_AXI_RESET, 1'b0);
      track(4, "s_axi_bvalid", s_axi_bvalid, ZERO_IN_AXI_RESET, 1'b0);
      track(5, "s_axi_bresp", s_axi_bresp, 0, 1'b0);
      track(6, "s_axi_arready", s_axi_arready, ZERO_IN_CORE_RESET | ZERO_IN_AXI_RESET, 1'b0);
      track(7, "s_axi_rvalid", s_axi_rvalid, ZERO_IN_AXI_RESET, 1'b0);
      track(8, "s_axi_rresp", s_axi_rresp, 0, 1'b0);
      track(9, "scan_out", scan_out, 0, 1'b0);
      track(10, "viol_data", viol_data, QUALIFIED, viol_valid);
      track(11, "s_axi_rdata", s_axi_rdata, QUALIFIED, s_axi_rvalid);

      for (int p = 0; p < 4; p++) begin
        track(12 + 10 * p, $sformatf("u_probe_%0d.lane_req_valid", p), lane_req_valid[4*p +: 4],
              ZERO_IN_CORE_RESET, 1'b0);
        track(13 + 10 * p, $sformatf("u_probe_%0d.lane_req_ready", p), lane_req_ready[4*p +: 4],
              0, 1'b0);
        track(14 + 10 * p, $sformatf("u_probe_%0d.lane_ret_valid", p), lane_ret_valid[4*p +: 4],
              ZERO_IN_CORE_RESET, 1'b0);
        track(15 + 10 * p, $sformatf("u_probe_%0d.edge_valid", p), edge_valid[p],
              ZERO_IN_CORE_RESET, 1'b0);
        track(16 + 10 * p, $sformatf("u_probe_%0d.edge_ready", p), edge_ready[p], 0, 1'b0);
        track(17 + 10 * p, $sformatf("u_probe_%0d.rpt_valid", p), rpt_valid[p],
              ZERO_IN_CORE_RESET, 1'b0);
        track(18 + 10 * p, $sformatf("u_probe_%0d.rpt_ready", p), rpt_ready[p], 0, 1'b0);
        track(19 + 10 * p, $sformatf("u_probe_%0d.rule_wr_en", p), rule_wr_en[p],
              ZERO_IN_CORE_RESET, 1'b0);
        track(20 + 10 * p, $sformatf("u_probe_%0d.stat_done", p), stat_done[p],
              ZERO_IN_CORE_RESET, 1'b0);
        track(21 + 10 * p, $sformatf("u_probe_%0d.stat_idle", p), stat_idle[p], 0, 1'b0);
      end
    end
  end

  // REPORT
  function automatic string rule_text(input int rule);
    if ((rule & QUALIFIED) != 0) begin
      return "known while valid";
    end
    if ((rule & ZERO_IN_CORE_RESET) != 0 && (rule & ZERO_IN_AXI_RESET) != 0) begin
      return "known, 0 in either reset";
    end
    if ((rule & ZERO_IN_CORE_RESET) != 0) begin
      return "known, 0 in core reset";
    end
    if ((rule & ZERO_IN_AXI_RESET) != 0) begin
      return "known, 0 in axi reset";
    end
    return "known";
  endfunction

  task automatic report();
    int failed;
    failed = 0;
    $display("");
    $display("%-28s %-26s %7s %7s %7s %7s  %s", "output", "rule", "samples", "unknown", "nonzero",
             "masked", "result");
    for (int i = 0; i < rows_used; i++) begin
      if (row_unknown[i] + row_nonzero[i] > 0 || row_samples[i] == 0) begin
        failed = failed + 1;
        $display("%-28s %-26s %7d %7d %7d %7d  FAIL first at %0.1f ns (core edge %0d) value %s",
                 row_name[i], rule_text(row_rule[i]), row_samples[i], row_unknown[i],
                 row_nonzero[i], row_masked[i], row_first_ns[i], row_first_edge[i],
                 row_first_value[i]);
      end else begin
        $display("%-28s %-26s %7d %7d %7d %7d  PASS", row_name[i], rule_text(row_rule[i]),
                 row_samples[i], row_unknown[i], row_nonzero[i], row_masked[i]);
      end
    end
    $display("");
    $display("samples %0d, in core reset %0d, in axi reset %0d", samples, core_reset_samples,
             axi_reset_samples);
    if (core_reset_samples == 0 || axi_reset_samples == 0) begin
      $display("FAIL: a reset window was never sampled");
      failed = failed + 1;
    end
    if (failed == 0) begin
      $display("FOUR-STATE RESULT: PASS, %0d rows", rows_used);
    end else begin
      $display("FOUR-STATE RESULT: FAIL, %0d of %0d rows", failed, rows_used);
    end
  endtask

  // STIMULUS
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  // With +x_data the data inputs stay unknown after power-up, as their valids are low.
  task automatic drive_idle();
    pix_valid = 1'b0;
    viol_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    if (!$test$plusargs("x_data")) begin
      pix_data = '0;
      pix_sol = 1'b0;
      pix_sof = 1'b0;
      s_axi_awaddr = '0;
      s_axi_wdata = '0;
      s_axi_wstrb = '0;
      s_axi_araddr = '0;
      scan_in = '0;
    end
  endtask

  initial begin
    $display("power-up: resets low, other inputs unknown for %0d core cycles", UNKNOWN_CYCLES);
    cycles(UNKNOWN_CYCLES);
    drive_idle();
    axi_clk_phase = core_edges % 2 == 1;
    phase_driven = 1'b1;
    cycles(POWER_RESET_CYCLES - UNKNOWN_CYCLES);

    $display("release both resets at %0.1f ns (core edge %0d)", $realtime, core_edges);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    cycles(IDLE_CYCLES);

    $display("core reset alone at %0.1f ns for %0d core cycles", $realtime, CORE_RESET_CYCLES);
    core_rst_n = 1'b0;
    cycles(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    cycles(RECOVER_CYCLES);

    $display("axi reset alone at %0.1f ns for %0d core cycles", $realtime, AXI_RESET_CYCLES);
    axi_rst_n = 1'b0;
    cycles(AXI_RESET_CYCLES);
    axi_rst_n = 1'b1;
    cycles(RECOVER_CYCLES);

    report();
    $display("FOUR-STATE END");
    $finish;
  end

  initial begin
    #((TOTAL_CYCLES + 20) * PERIOD_NS);
    $display("FOUR-STATE TIMEOUT at %0.1f ns", $realtime);
    $finish;
  end

endmodule
