// March C- controller that tests the eight line-buffer banks together.
module dalyra_mbist (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         start,
  input  logic         abort,
  input  logic         idle,
  input  logic         lanes_idle,
  output logic         hold_traffic,
  output logic         collar_select,
  output logic [8:0]   bist_addr,
  output logic [31:0]  bist_wdata,
  output logic         bist_csb0,
  output logic         bist_web0,
  output logic         bist_csb1,
  input  logic [255:0] bank_rdata0,
  input  logic [255:0] bank_rdata1,
  output logic         running,
  output logic         done,
  output logic         aborted,
  output logic [7:0]   fail,
  output logic         buffer_clear
);

  typedef enum logic [2:0] {
    StateWait,     // traffic held until the probes and lanes are empty
    StateEnter,    // last functional cycle before the collars switch
    StateSettle,   // collars on the controller, chip selects still high
    StateMarch,
    StateLeave,    // chip selects high before the collars switch back
    StateRelease   // collars back on the functional side
  } state_t;

  localparam logic [2:0] LastElement = 3'd5;
  localparam logic [1:0] HoldCycles = 2'd3;

  state_t      state;
  logic [1:0]  hold_count;
  logic [2:0]  element;        // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic        second_op;
  logic        data_value;     // word written, or word a read expects
  logic        read_check;
  logic        read_value;
  logic        compare_check;
  logic        compare_value;
  logic        two_ops;
  logic        descending;
  logic        element_end;
  logic        march_end;
  logic        address_step;
  logic [2:0]  next_element;
  logic        next_second;
  logic [8:0]  next_address;
  logic        next_write;
  logic        next_value;
  logic [7:0]  bank_mismatch;

  assign hold_traffic = running;
  assign bist_wdata = {32{data_value}};

  // MARCH SEQUENCE
  assign two_ops = element != 3'd0 && element != LastElement;
  assign descending = element == 3'd3 || element == 3'd4;
  assign element_end = (!two_ops || second_op) && (descending ? bist_addr == 9'd0 : &bist_addr);
  assign march_end = element_end && element == LastElement;

  // An element ends at the address where the next one starts when their
  // directions differ, so the address holds across those two boundaries.
  assign address_step = (!two_ops || second_op) && !(element_end && (element == 3'd2 || element == 3'd4));
  assign next_address = descending ? bist_addr - {8'b0, address_step} : bist_addr + {8'b0, address_step};
  assign next_element = element + {2'b0, element_end};
  assign next_second = two_ops && !second_op;

  always_comb begin
    case (next_element)
      3'd0: begin
        next_write = 1'b1;
        next_value = 1'b0;
      end
      3'd1, 3'd3: begin
        next_write = next_second;
        next_value = next_second;
      end
      3'd2, 3'd4: begin
        next_write = next_second;
        next_value = !next_second;
      end
      default: begin
        next_write = 1'b0;
        next_value = 1'b0;
      end
    endcase
  end

  // CONTROL
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= StateWait;
      hold_count <= 2'd0;
      element <= 3'd0;
      second_op <= 1'b0;
      bist_addr <= 9'd0;
      data_value <= 1'b0;
      bist_csb0 <= 1'b1;
      bist_web0 <= 1'b1;
      bist_csb1 <= 1'b1;
      collar_select <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      buffer_clear <= 1'b0;
    end else begin
      buffer_clear <= 1'b0;
      if (!running) begin
        if (start) begin
          running <= 1'b1;
          done <= 1'b0;
          aborted <= 1'b0;
          state <= StateWait;
          hold_count <= 2'd0;
          element <= 3'd0;
          second_op <= 1'b0;
          bist_addr <= 9'd0;
        end
      // An abort leaves through the guarded switch once the collars are on
      // the controller, and is ignored when the pass is already leaving.
      end else if (abort && state != StateLeave && state != StateRelease) begin
        aborted <= 1'b1;
        bist_csb0 <= 1'b1;
        bist_web0 <= 1'b1;
        bist_csb1 <= 1'b1;
        if (collar_select) begin
          state <= StateLeave;
        end else begin
          running <= 1'b0;
          buffer_clear <= 1'b1;
        end
      end else begin
        case (state)
          // The idle inputs count only after traffic has been held for four
          // cycles, so that a beat the writer took just before the start has
          // reached its bank before the collars switch.
          StateWait: begin
            if (hold_count != HoldCycles) begin
              hold_count <= hold_count + 2'd1;
            end
            if (hold_count == HoldCycles && idle && lanes_idle) begin
              state <= StateEnter;
            end
          end
          StateEnter: begin
            collar_select <= 1'b1;
            state <= StateSettle;
          end
          StateSettle: begin
            bist_csb0 <= 1'b0;
            bist_web0 <= 1'b0;
            data_value <= 1'b0;
            state <= StateMarch;
          end
          StateMarch: begin
            if (march_end) begin
              bist_csb0 <= 1'b1;
              bist_web0 <= 1'b1;
              bist_csb1 <= 1'b1;
              state <= StateLeave;
            end else begin
              element <= next_element;
              second_op <= next_second;
              bist_addr <= next_address;
              bist_web0 <= !next_write;
              bist_csb1 <= next_write;
              data_value <= next_value;
            end
          end
          StateLeave: begin
            collar_select <= 1'b0;
            state <= StateRelease;
          end
          default: begin
            running <= 1'b0;
            done <= !aborted;
            buffer_clear <= 1'b1;
          end
        endcase
      end
    end
  end

  // READ CHECK
  // A read sampled by the banks at edge t is in the capture registers from
  // edge t + 1, and is compared in the cycle after that.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_mismatch[bank] = compare_value ? !(&{bank_rdata0[32 * bank +: 32], bank_rdata1[32 * bank +: 32]})
                                          : |{bank_rdata0[32 * bank +: 32], bank_rdata1[32 * bank +: 32]};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_check <= 1'b0;
      read_value <= 1'b0;
      compare_check <= 1'b0;
      compare_value <= 1'b0;
      fail <= 8'b0;
    end else begin
      read_check <= !bist_csb1;
      read_value <= data_value;
      compare_check <= read_check;
      compare_value <= read_value;
      if (start && !running) begin
        fail <= 8'b0;
      end else if (compare_check) begin
        fail <= fail | bank_mismatch;
      end
    end
  end

endmodule
