// Probe setup and the request generators of the four read lanes.
module dalyra_probe_fetch
  import dalyra_probe_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          head_valid,
  input  logic [EDGE_WIDTH-1:0]         head_entry,
  output logic                          head_pop,
  input  logic [1:0]                    window_free,
  output logic [1:0]                    window_load,
  output logic [11:0]                   load_x,
  output logic [15:0]                   load_y,
  output logic [5:0]                    load_frame,
  output logic [1:0]                    load_lane_base,
  output logic [5:0]                    load_shift_first,
  output logic [5:0]                    load_shift_second,
  output logic [SPAN-1:0]               load_mask_first,
  output logic [SPAN-1:0]               load_row_inside,
  output logic [SPAN-1:0]               load_column_inside,
  output logic [5:0]                    load_count,
  output logic [LANES-1:0]              offer_valid,
  output logic [5*LANES-1:0]            offer_slot,
  output logic [7*LANES-1:0]            offer_word,
  output logic [TAG_WIDTH*LANES-1:0]    offer_tag,
  input  logic [LANES-1:0]              offer_issue,
  output logic                          empty
);

  // HEAD FIELDS
  logic [11:0] head_x;
  logic [15:0] head_y;
  logic [4:0]  head_slot;
  logic [3:0]  head_above;
  logic [3:0]  head_below;
  logic [5:0]  head_frame;

  assign head_x = head_entry[EDGE_X +: 12];
  assign head_y = head_entry[EDGE_Y +: 16];
  assign head_slot = head_entry[EDGE_SLOT +: 5];
  assign head_above = head_entry[EDGE_ABOVE +: 4];
  assign head_below = head_entry[EDGE_BELOW +: 4];
  assign head_frame = head_entry[EDGE_FRAME +: 6];

  // SETUP FIRST STAGE
  logic        first_valid;
  logic [11:0] first_x;
  logic [15:0] first_y;
  logic [5:0]  first_frame;
  logic [1:0]  first_lane_base;
  logic [3:0]  first_below;
  logic [4:0]  first_offset;     // (x - 12) mod 32
  logic        first_borrow;
  logic        first_left;       // window crosses x = 0
  logic        first_right;      // window crosses x = 4095
  logic [4:0]  first_slot_top;
  logic [4:0]  first_row_top;
  logic [4:0]  first_rows;
  logic        first_move;

  logic        second_valid;
  logic        load;

  assign first_move = first_valid && (!second_valid || load);
  assign head_pop = head_valid && (!first_valid || first_move);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      first_valid <= 1'b0;
    end else if (head_pop) begin
      first_valid <= 1'b1;
    end else if (first_move) begin
      first_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_pop) begin
      first_x <= head_x;
      first_y <= head_y;
      first_frame <= head_frame;
      first_lane_base <= head_slot[1:0];
      first_below <= head_below;
      first_offset <= head_x[4:0] - 5'd12;
      first_borrow <= head_x[4:0] < 5'd12;
      first_left <= head_x < 12'd12;
      first_right <= head_x > 12'd4083;
      first_slot_top <= head_slot - {1'b0, head_above};
      first_row_top <= 5'd12 - {1'b0, head_above};
      first_rows <= {1'b0, head_above} + {1'b0, head_below} + 5'd1;
    end
  end

  // SETUP SECOND STAGE
  logic        second_two;
  logic [6:0]  second_word_low;
  logic [6:0]  second_word_high;
  logic [4:0]  second_row_start [LANES];
  logic [4:0]  second_slot_start [LANES];
  logic [2:0]  second_more [LANES];
  logic [LANES-1:0] second_active;
  logic        next_two;
  logic [1:0]  lane_offset [LANES];
  logic [4:0]  lane_remainder [LANES];

  assign next_two = !first_left && !first_right && (first_offset >= 5'd8);

  for (genvar l = 0; l < LANES; l++) begin : g_lane_start
    assign lane_offset[l] = 2'(l) - first_slot_top[1:0];
    assign lane_remainder[l] = first_rows - 5'd1 - {3'b000, lane_offset[l]};
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      second_valid <= 1'b0;
    end else if (first_move) begin
      second_valid <= 1'b1;
    end else if (load) begin
      second_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (first_move) begin
      load_x <= first_x;
      load_y <= first_y;
      load_frame <= first_frame;
      load_lane_base <= first_lane_base;
      second_two <= next_two;
      second_word_low <= first_left ? 7'd0 : first_x[11:5] - {6'd0, first_borrow};
      second_word_high <= first_x[11:5] + {6'd0, !first_borrow};
      load_shift_second <= {1'b0, first_offset} - 6'd8;
      load_shift_first <= first_left ? {1'b0, first_offset} - 6'd8 : {1'b0, first_offset} + 6'd24;
      load_count <= next_two ? {first_rows, 1'b0} : {1'b0, first_rows};
      for (int j = 0; j < SPAN; j++) begin
        load_mask_first[j] <= first_left || ({1'b0, first_offset} + 6'(j) <= 6'd31);
        load_column_inside[j] <= (!first_left || ({2'b00, first_x[3:0]} + 6'(j) >= 6'd12))
                                 && (!first_right || ({1'b0, first_x[4:0]} + 6'(j) <= 6'd43));
        load_row_inside[j] <= (5'(j) >= first_row_top)
                              && (5'(j) <= 5'd12 + {1'b0, first_below});
      end
      for (int l = 0; l < LANES; l++) begin
        second_active[l] <= {3'b000, lane_offset[l]} < first_rows;
        second_row_start[l] <= first_row_top + {3'b000, lane_offset[l]};
        second_slot_start[l] <= first_slot_top + {3'b000, lane_offset[l]};
        second_more[l] <= lane_remainder[l][4:2];
      end
    end
  end

  // WINDOW LOAD
  logic             fill_window;
  logic [LANES-1:0] lane_active;

  assign load = second_valid && (lane_active == '0) && window_free[fill_window];
  assign window_load = {load && fill_window, load && !fill_window};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_window <= 1'b0;
    end else if (load) begin
      fill_window <= !fill_window;
    end
  end

  // LANE GENERATORS
  logic             request_two;
  logic             request_window;
  logic [6:0]       request_word_low;
  logic [6:0]       request_word_high;
  logic [4:0]       lane_row [LANES];
  logic [4:0]       lane_slot [LANES];
  logic [2:0]       lane_more [LANES];
  logic [LANES-1:0] lane_half;

  always_ff @(posedge core_clk) begin
    if (load) begin
      request_two <= second_two;
      request_window <= fill_window;
      request_word_low <= second_word_low;
      request_word_high <= second_word_high;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_generator
    logic step_row;

    assign step_row = !request_two || lane_half[l];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        lane_active[l] <= 1'b0;
        lane_half[l] <= 1'b0;
      end else if (load) begin
        lane_active[l] <= second_active[l];
        lane_half[l] <= 1'b0;
      end else if (offer_issue[l]) begin
        lane_half[l] <= !step_row;
        if (step_row && lane_more[l] == 3'd0) begin
          lane_active[l] <= 1'b0;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (load) begin
        lane_row[l] <= second_row_start[l];
        lane_slot[l] <= second_slot_start[l];
        lane_more[l] <= second_more[l];
      end else if (offer_issue[l] && step_row) begin
        lane_row[l] <= lane_row[l] + 5'd4;
        lane_slot[l] <= lane_slot[l] + 5'd4;
        lane_more[l] <= lane_more[l] - 3'd1;
      end
    end

    assign offer_valid[l] = lane_active[l];
    assign offer_slot[5*l +: 5] = lane_slot[l];
    assign offer_word[7*l +: 7] = lane_half[l] ? request_word_high : request_word_low;
    assign offer_tag[TAG_WIDTH*l +: TAG_WIDTH] = {request_window, lane_row[l], lane_half[l]};
  end

  assign empty = !first_valid && !second_valid;

endmodule
