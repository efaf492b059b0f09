// One 25 x 25 probe window with its inside masks, alignment settings and fill count.
module dalyra_probe_window
  import dalyra_probe_pkg::*;
#(
  parameter bit WINDOW = 1'b0
) (
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       load,
  input  logic [11:0]                load_x,
  input  logic [15:0]                load_y,
  input  logic [5:0]                 load_frame,
  input  logic [1:0]                 load_lane_base,
  input  logic [5:0]                 load_shift_first,
  input  logic [5:0]                 load_shift_second,
  input  logic [SPAN-1:0]            load_mask_first,
  input  logic [SPAN-1:0]            load_row_inside,
  input  logic [SPAN-1:0]            load_column_inside,
  input  logic [5:0]                 load_count,
  input  logic                       report,
  input  logic                       ray_start,
  input  logic [LANES-1:0]           write_valid,
  input  logic [TAG_WIDTH*LANES-1:0] write_tag,
  input  logic [SPAN*LANES-1:0]      write_data,
  output logic                       free,
  output logic                       complete,
  output logic                       full,
  output logic [PIXELS-1:0]          pixels,
  output logic [SPAN-1:0]            row_inside,
  output logic [SPAN-1:0]            column_inside,
  output logic [11:0]                probe_x,
  output logic [15:0]                probe_y,
  output logic [5:0]                 probe_frame,
  output logic [5:0]                 shift_first,
  output logic [5:0]                 shift_second
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] FULL = 2'd2;

  logic [1:0]       state;
  logic [LANES-1:0] class_lane [LANES];    // one-hot lane of each row class
  logic [SPAN-1:0]  mask_first;
  logic [5:0]       remaining;
  logic [2:0]       written;

  // STATE
  // The rays copy the window when they start, so it is free again from that edge on.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= FREE;
    end else begin
      case (state)
        FREE: begin
          if (load) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (report) begin
            state <= FULL;
          end
        end
        default: begin
          if (ray_start) begin
            state <= FREE;
          end
        end
      endcase
    end
  end

  assign free = state == FREE;
  assign complete = state == FILL && remaining == 6'd0;
  assign full = state == FULL;

  // SETTINGS
  always_ff @(posedge core_clk) begin
    if (load) begin
      probe_x <= load_x;
      probe_y <= load_y;
      probe_frame <= load_frame;
      for (int c = 0; c < LANES; c++) begin
        class_lane[c] <= LANES'(1) << 2'(load_lane_base + 2'(c));
      end
      shift_first <= load_shift_first;
      shift_second <= load_shift_second;
      mask_first <= load_mask_first;
      row_inside <= load_row_inside;
      column_inside <= load_column_inside;
    end
  end

  // ROW CLASSES
  // Row r always comes from lane (slot + r) mod 4, so the lanes are first steered to the four
  // row classes r mod 4 and each row then picks from its own class alone.
  logic [LANES-1:0] class_valid;
  logic [4:0]       class_row [LANES];
  logic [SPAN-1:0]  class_data [LANES];
  logic [SPAN-1:0]  class_mask [LANES];
  logic [LANES-1:0] lane_here;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_here[l] = write_valid[l] && write_tag[TAG_WIDTH*l + TAG_WINDOW] == WINDOW;
  end

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      class_valid[c] = 1'b0;
      class_row[c] = '0;
      class_data[c] = '0;
      class_mask[c] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (class_lane[c][l]) begin
          class_valid[c] = class_valid[c] | lane_here[l];
          class_row[c] = class_row[c] | write_tag[TAG_WIDTH*l + TAG_ROW +: 5];
          class_data[c] = class_data[c] | write_data[SPAN*l +: SPAN];
          class_mask[c] = class_mask[c] | (write_tag[TAG_WIDTH*l + TAG_HALF] ? ~mask_first : mask_first);
        end
      end
    end
  end

  // PIXELS
  for (genvar r = 0; r < SPAN; r++) begin : g_row
    logic row_write;

    assign row_write = class_valid[r % LANES] && class_row[r % LANES] == 5'(r);

    for (genvar j = 0; j < SPAN; j++) begin : g_column
      if (READ_MASK[r*SPAN + j]) begin : g_stored
        always_ff @(posedge core_clk) begin
          if (row_write && class_mask[r % LANES][j]) begin
            pixels[r*SPAN + j] <= class_data[r % LANES][j];
          end
        end
      end else begin : g_unread
        assign pixels[r*SPAN + j] = 1'b0;
      end
    end
  end

  // FILL COUNT
  // The count of words written is applied one edge late, so a zero count means every word is in.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      written <= 3'd0;
      remaining <= 6'd0;
    end else begin
      written <= 3'(lane_here[0]) + 3'(lane_here[1]) + 3'(lane_here[2]) + 3'(lane_here[3]);
      if (load) begin
        remaining <= load_count;
      end else begin
        remaining <= remaining - {3'b000, written};
      end
    end
  end

endmodule
