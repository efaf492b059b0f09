// Control and status registers of the top level, reached through the AXI slave.
module dalyra_regfile (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_clk_phase,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,
  output logic        probe_en,
  output logic [15:0] frame_height,
  output logic        rule_wr_en,
  output logic [3:0]  rule_wr_addr,
  output logic [7:0]  rule_wr_data,
  output logic        mbist_start,
  output logic        mbist_abort,
  input  logic        idle,
  input  logic        scan_pending,
  input  logic        line_error_set,
  input  logic [5:0]  frame,
  input  logic [15:0] drop_count,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_aborted,
  input  logic [7:0]  mbist_fail
);

  // ADDRESS MAP
  localparam logic [11:0] CtrlAddress = 12'h000;
  localparam logic [11:0] StatusAddress = 12'h004;
  localparam logic [11:0] FrameHeightAddress = 12'h008;
  localparam logic [11:0] DropCountAddress = 12'h00C;
  localparam logic [11:0] MbistCtrlAddress = 12'h010;
  localparam logic [11:0] MbistStatusAddress = 12'h014;
  localparam logic [5:0]  RuleBlock = 6'h04;         // 0x100 to 0x13C, address bits 11:6

  logic        execute;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_frame_height;
  logic        hit_drop_count;
  logic        hit_mbist_ctrl;
  logic        hit_mbist_status;
  logic        hit_rule;
  logic        mapped;
  logic        rule_allowed;
  logic        request_error;
  logic        write_enable;
  logic        line_error;
  logic [31:0] read_data;

  // DECODE
  // The request is held for two core cycles, and axi_clk_phase is high in
  // exactly one of them, so it executes at one core edge only.
  assign execute = req_valid && axi_clk_phase;

  assign hit_ctrl = req_addr == CtrlAddress;
  assign hit_status = req_addr == StatusAddress;
  assign hit_frame_height = req_addr == FrameHeightAddress;
  assign hit_drop_count = req_addr == DropCountAddress;
  assign hit_mbist_ctrl = req_addr == MbistCtrlAddress;
  assign hit_mbist_status = req_addr == MbistStatusAddress;
  assign hit_rule = req_addr[11:6] == RuleBlock && req_addr[1:0] == 2'b00;
  assign mapped = hit_ctrl || hit_status || hit_frame_height || hit_drop_count || hit_mbist_ctrl
                  || hit_mbist_status || hit_rule;

  // Rules change only while no probe can be using them
  assign rule_allowed = !probe_en && idle;

  assign request_error = !mapped
                         || (req_write && req_wstrb != 4'hF)
                         || (req_write && hit_rule && !rule_allowed);
  assign write_enable = execute && req_write && !request_error;

  // READ DATA
  always_comb begin
    case (req_addr)
      CtrlAddress:        read_data = {31'b0, probe_en};
      StatusAddress:      read_data = {18'b0, frame, 4'b0, scan_pending, line_error, mbist_running, idle};
      FrameHeightAddress: read_data = {16'b0, frame_height};
      DropCountAddress:   read_data = {16'b0, drop_count};
      MbistStatusAddress: read_data = {16'b0, mbist_fail, 5'b0, mbist_aborted, mbist_done, mbist_running};
      default:            read_data = 32'b0;
    endcase
  end

  // REGISTERS
  // A start is ignored when running is still 1 at the access edge, even if
  // the pass ends at that same edge.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      probe_en <= 1'b0;
      frame_height <= 16'b0;
      line_error <= 1'b0;
      rule_wr_en <= 1'b0;
      mbist_start <= 1'b0;
      mbist_abort <= 1'b0;
      rsp_error <= 1'b1;
      rsp_rdata <= 32'b0;
    end else begin
      if (write_enable && hit_ctrl) begin
        probe_en <= req_wdata[0];
      end
      if (write_enable && hit_frame_height) begin
        frame_height <= req_wdata[15:0];
      end
      line_error <= line_error_set || (line_error && !(write_enable && hit_status && req_wdata[2]));
      rule_wr_en <= write_enable && hit_rule;
      mbist_start <= write_enable && hit_mbist_ctrl && req_wdata[0] && !req_wdata[1] && !mbist_running;
      mbist_abort <= write_enable && hit_mbist_ctrl && req_wdata[1];
      if (execute) begin
        rsp_error <= request_error;
        rsp_rdata <= read_data;
      end
    end
  end

  // Rule word, qualified by rule_wr_en
  always_ff @(posedge core_clk) begin
    if (execute) begin
      rule_wr_addr <= req_addr[5:2];
      rule_wr_data <= req_wdata[7:0];
    end
  end

endmodule
