// Top-side strip beside one partition edge: buffers and registers for every partition port.
module dalyra_strip (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Partition side
  input  logic [3:0]   lane_req_valid,
  output logic [3:0]   lane_req_ready,
  input  logic [19:0]  lane_req_slot,
  input  logic [27:0]  lane_req_word,
  output logic [3:0]   lane_ret_valid,
  output logic [127:0] lane_ret_data,
  output logic         edge_valid,
  input  logic         edge_ready,
  output logic [11:0]  edge_x,
  output logic [15:0]  edge_y,
  output logic [4:0]   edge_slot,
  output logic [3:0]   edge_above,
  output logic [3:0]   edge_below,
  output logic [5:0]   edge_frame,
  input  logic         rpt_valid,
  output logic         rpt_ready,
  input  logic [47:0]  rpt_data,
  output logic         rule_wr_en,
  output logic [3:0]   rule_wr_addr,
  output logic [7:0]   rule_wr_data,
  input  logic         stat_done,
  input  logic         stat_idle,

  // Read port side
  output logic [3:0]   request_valid,
  output logic [3:0]   request_high,     // for bank l + 4, else bank l
  output logic [35:0]  request_address,  // 9 bits a lane
  input  logic [3:0]   request_ready,    // ready of the bank-side buffers
  input  logic [3:0]   return_valid,
  input  logic [127:0] return_data,

  // Scanner side
  input  logic         deal_valid,       // a probe for this partition
  output logic         deal_ready,
  input  logic [11:0]  deal_x,
  input  logic [15:0]  deal_y,
  input  logic [6:0]   deal_line,        // free-running line of the probe
  input  logic [3:0]   deal_above,
  input  logic [3:0]   deal_below,
  input  logic [5:0]   deal_frame,

  // Merger side
  output logic         report_valid,
  output logic [47:0]  report_data,
  input  logic         report_ready,

  // Register file side
  input  logic         rule_write,
  input  logic [3:0]   rule_write_addr,
  input  logic [7:0]   rule_write_data,

  // Status
  output logic         dealt_valid,      // a dealt probe is not done yet
  output logic [6:0]   dealt_line,       // center line of the oldest one
  output logic         idle
);

  localparam int DealtDepth = 16;

  logic        edge_in_ready;
  logic        edge_push;
  logic        stat_done_seen;
  logic        stat_idle_seen;
  logic [6:0]  dealt_store [DealtDepth];
  logic [3:0]  dealt_read;
  logic [3:0]  dealt_write;
  logic [4:0]  dealt_count;
  logic [4:0]  dealt_count_next;
  logic        dealt_room;

  // LANE REQUESTS
  for (genvar l = 0; l < 4; l++) begin : g_lane
    dalyra_skid_buffer #(
      .WIDTH (10)
    ) u_request_buffer (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .in_valid   (lane_req_valid[l]),
      .in_ready   (lane_req_ready[l]),
      .in_data    ({lane_req_slot[5*l + 2], lane_req_slot[5*l + 3 +: 2], lane_req_word[7*l +: 7]}),
      .out_valid  (request_valid[l]),
      .out_ready  (request_ready[l]),
      .out_data   ({request_high[l], request_address[9*l +: 9]})
    );
  end

  // LANE RETURNS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_ret_valid <= 4'b0;
    end else begin
      lane_ret_valid <= return_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    lane_ret_data <= return_data;
  end

  // EDGE BUFFER
  assign deal_ready = edge_in_ready && dealt_room;
  assign edge_push = deal_valid && deal_ready;

  dalyra_skid_buffer #(
    .WIDTH (47)
  ) u_edge_buffer (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (deal_valid && dealt_room),
    .in_ready   (edge_in_ready),
    .in_data    ({deal_x, deal_y, deal_line[4:0], deal_above, deal_below, deal_frame}),
    .out_valid  (edge_valid),
    .out_ready  (edge_ready),
    .out_data   ({edge_x, edge_y, edge_slot, edge_above, edge_below, edge_frame})
  );

  // REPORT BUFFER
  dalyra_skid_buffer #(
    .WIDTH (48)
  ) u_report_buffer (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (rpt_valid),
    .in_ready   (rpt_ready),
    .in_data    (rpt_data),
    .out_valid  (report_valid),
    .out_ready  (report_ready),
    .out_data   (report_data)
  );

  // RULE WRITES AND STATUS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rule_wr_en <= 1'b0;
      stat_done_seen <= 1'b0;
      stat_idle_seen <= 1'b1;
    end else begin
      rule_wr_en <= rule_write;
      stat_done_seen <= stat_done;
      stat_idle_seen <= stat_idle;
    end
  end

  always_ff @(posedge core_clk) begin
    rule_wr_addr <= rule_write_addr;
    rule_wr_data <= rule_write_data;
  end

  // DEALT LINES
  // Center lines of the probes dealt here and not yet done, oldest first.
  // The partition reports stat_done in dealt order.
  assign dealt_count_next = dealt_count + 5'(edge_push) - 5'(stat_done_seen);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dealt_read <= 4'd0;
      dealt_write <= 4'd0;
      dealt_count <= 5'd0;
      dealt_room <= 1'b1;
    end else begin
      if (edge_push) begin
        dealt_write <= dealt_write + 4'd1;
      end
      if (stat_done_seen) begin
        dealt_read <= dealt_read + 4'd1;
      end
      dealt_count <= dealt_count_next;
      dealt_room <= dealt_count_next != 5'(DealtDepth);
    end
  end

  always_ff @(posedge core_clk) begin
    if (edge_push) begin
      dealt_store[dealt_write] <= deal_line;
    end
  end

  assign dealt_valid = dealt_count != 5'd0;
  assign dealt_line = dealt_store[dealt_read];

  assign idle = !edge_valid && !report_valid && stat_idle_seen && !dealt_valid;

  // LANE CHECK
  // Lane l carries only slots s with s mod 4 = l, so the two low bits of the
  // slot go no further than this check. Until the first reset the partition's
  // registers hold whatever a netlist simulation starts them with, and the
  // synchronized reset may read high, so the check waits for a reset.
`ifndef SYNTHESIS
  bit lane_check_armed = 1'b0;

  always @(negedge core_rst_n) begin
    lane_check_armed <= 1'b1;
  end

  always @(posedge core_clk) begin
    for (int l = 0; l < 4; l++) begin
      assert (!lane_check_armed || !core_rst_n || !lane_req_valid[l] || lane_req_slot[5*l +: 2] == 2'(l))
        else $error("%m: lane %0d requests slot %0d", l, lane_req_slot[5*l +: 5]);
    end
  end
`endif

endmodule
