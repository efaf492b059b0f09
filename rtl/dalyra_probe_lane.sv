// Read lane with its replaying request register, the outstanding tags and the return registers.
module dalyra_probe_lane
  import dalyra_probe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 offer_valid,
  input  logic [4:0]           offer_slot,
  input  logic [6:0]           offer_word,
  input  logic [TAG_WIDTH-1:0] offer_tag,
  output logic                 offer_issue,
  output logic                 lane_req_valid,
  input  logic                 lane_req_ready,
  output logic [4:0]           lane_req_slot,
  output logic [6:0]           lane_req_word,
  input  logic                 lane_ret_valid,
  input  logic [31:0]          lane_ret_data,
  output logic                 return_valid,
  output logic [TAG_WIDTH-1:0] return_tag,
  output logic [31:0]          return_data
);

  localparam int OUTSTANDING = 8;

  logic                 ready_seen;
  logic [TAG_WIDTH-1:0] request_tag;
  logic                 held_valid;
  logic [4:0]           held_slot;
  logic [6:0]           held_word;
  logic [TAG_WIDTH-1:0] held_tag;
  logic                 accepted;
  logic                 replay;
  logic [3:0]           outstanding;
  logic                 arrival_valid;
  logic [31:0]          arrival_data;

  // REQUEST REGISTER
  // Ready reaches a register before it is looked at, so the outcome of a request is known one
  // cycle after it was shown. The request shown in the meantime is a different one, and a request
  // that was not taken is shown again, so nothing is sent twice. Tags queue in the order taken.
  assign accepted = held_valid && ready_seen;
  assign replay = held_valid && !ready_seen;
  assign offer_issue = offer_valid && !replay && (outstanding != 4'(OUTSTANDING));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_seen <= 1'b0;
      lane_req_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      ready_seen <= lane_req_ready;
      lane_req_valid <= replay || offer_issue;
      held_valid <= lane_req_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (replay) begin
      lane_req_slot <= held_slot;
      lane_req_word <= held_word;
      request_tag <= held_tag;
    end else if (offer_issue) begin
      lane_req_slot <= offer_slot;
      lane_req_word <= offer_word;
      request_tag <= offer_tag;
    end
    held_slot <= lane_req_slot;
    held_word <= lane_req_word;
    held_tag <= request_tag;
  end

  // OUTSTANDING COUNT
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outstanding <= 4'd0;
    end else if (offer_issue && !arrival_valid) begin
      outstanding <= outstanding + 4'd1;
    end else if (!offer_issue && arrival_valid) begin
      outstanding <= outstanding - 4'd1;
    end
  end

  // TAG QUEUE
  logic [TAG_WIDTH-1:0] tags [OUTSTANDING];
  logic [2:0]           tag_write;
  logic [2:0]           tag_read;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_write <= 3'd0;
      tag_read <= 3'd0;
    end else begin
      if (accepted) begin
        tag_write <= tag_write + 3'd1;
      end
      if (arrival_valid) begin
        tag_read <= tag_read + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accepted) begin
      tags[tag_write] <= held_tag;
    end
  end

  // RETURN REGISTERS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arrival_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      arrival_valid <= lane_ret_valid;
      return_valid <= arrival_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    arrival_data <= lane_ret_data;
    return_data <= arrival_data;
    return_tag <= tags[tag_read];
  end

endmodule
