// Block sequencer of the coefficient cache: walks an operation's blocks in
// order and offers one at a time with its position and DRAM block address.
// Each MCU holds, for every component slot, its V x H blocks row by row. The
// address follows the walk by adding, so no multiplier is needed: each
// component keeps the address of its current MCU column and of its MCU row.
module jdec_ccache_seq #(
  parameter bit ADDRESSES = 1'b1
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,

  // walk geometry, held during the operation
  input  logic [1:0]      slot_count,
  input  logic [2:0][1:0] slot_component,
  input  logic [2:0]      slot_wide,
  input  logic [2:0]      slot_tall,
  input  logic [15:0]     columns,
  input  logic [15:0]     rows,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0][32:0] base,
  input  logic [2:0][15:0] stride,
  // verilator lint_on UNUSEDSIGNAL

  // current block
  input  logic            take,
  output logic            valid,
  output logic            finished,
  output logic [1:0]      slot,
  output logic [1:0]      component,
  output logic [2:0]      index,
  output logic            mcu_last,
  output logic            last,
  output logic [32:0]     address
);

  logic [1:0]  walk_slot;
  logic        walk_h;
  logic        walk_v;
  logic [15:0] walk_x;
  logic [15:0] walk_y;
  logic [2:0]  walk_index;
  logic        walk_done;

  logic [1:0]  walk_component;
  logic        wide;
  logic        tall;
  logic [1:0]  next_slot;
  logic [1:0]  next_component;
  logic        next_wide;
  logic        next_tall;
  logic        h_last;
  logic        v_last;
  logic        slot_last;
  logic        x_last;
  logic        y_last;
  logic        component_end;
  logic        mcu_end;
  logic        empty;
  logic        load;

  // position of the walk; the slot's component and sampling are kept in
  // registers, so the address adder starts from flops
  assign next_slot = slot_last ? 2'd0 : walk_slot + 2'd1;

  always_comb begin
    case (next_slot)
      2'd1: begin
        next_component = slot_component[1];
        next_wide = slot_wide[1];
        next_tall = slot_tall[1];
      end
      2'd2: begin
        next_component = slot_component[2];
        next_wide = slot_wide[2];
        next_tall = slot_tall[2];
      end
      default: begin
        next_component = slot_component[0];
        next_wide = slot_wide[0];
        next_tall = slot_tall[0];
      end
    endcase
  end

  assign h_last = !wide || walk_h;
  assign v_last = !tall || walk_v;
  assign slot_last = (walk_slot == slot_count - 2'd1);
  assign x_last = (walk_x == columns - 16'd1);
  assign y_last = (walk_y == rows - 16'd1);
  assign component_end = h_last && v_last;
  assign mcu_end = component_end && slot_last;
  assign empty = (columns == '0) || (rows == '0) || (slot_count == '0);

  assign load = (!valid || take) && !walk_done && !start;
  assign finished = walk_done && !valid;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      walk_slot <= '0;
      walk_h <= 1'b0;
      walk_v <= 1'b0;
      walk_x <= '0;
      walk_y <= '0;
      walk_index <= '0;
      walk_done <= 1'b0;
      valid <= 1'b0;
      walk_component <= slot_component[0];
      wide <= slot_wide[0];
      tall <= slot_tall[0];
    end else if (load && empty) begin
      walk_done <= 1'b1;
    end else if (load) begin
      valid <= 1'b1;
      walk_done <= mcu_end && x_last && y_last;

      if (h_last) begin
        walk_h <= 1'b0;
        walk_v <= !v_last;
      end else begin
        walk_h <= 1'b1;
      end

      if (component_end) begin
        walk_slot <= next_slot;
        walk_component <= next_component;
        wide <= next_wide;
        tall <= next_tall;
      end

      if (mcu_end) begin
        walk_index <= '0;
        walk_x <= x_last ? 16'd0 : walk_x + 16'd1;
        if (x_last) begin
          walk_y <= walk_y + 16'd1;
        end
      end else begin
        walk_index <= walk_index + 3'd1;
      end
    end else if (take) begin
      valid <= 1'b0;
    end
  end

  // offered block
  always_ff @(posedge clk) begin
    if (load && !empty) begin
      slot <= walk_slot;
      component <= walk_component;
      index <= walk_index;
      mcu_last <= mcu_end;
      last <= mcu_end && x_last && y_last;
    end
  end

  if (ADDRESSES) begin : g_address
    logic [2:0][32:0] row_start;
    logic [2:0][32:0] column_start;
    logic [15:0]      step;
    logic [32:0]      row;
    logic [32:0]      column;
    logic [32:0]      row_step;
    logic [32:0]      next_row;
    logic [32:0]      below;

    always_comb begin
      case (walk_component)
        2'd1: begin
          step = stride[1];
          row = row_start[1];
          column = column_start[1];
        end
        2'd2: begin
          step = stride[2];
          row = row_start[2];
          column = column_start[2];
        end
        default: begin
          step = stride[0];
          row = row_start[0];
          column = column_start[0];
        end
      endcase
    end

    assign row_step = tall ? {16'd0, step, 1'b0} : {17'd0, step};
    assign next_row = row + row_step;
    assign below = walk_v ? {17'd0, step} : 33'd0;

    // Both starts move only when the walk leaves the component's last block
    // of an MCU, so a component's next block always sees settled values.
    always_ff @(posedge clk) begin
      if (start) begin
        row_start <= base;
        column_start <= base;
      end else if (load && !empty && component_end) begin
        for (int c = 0; c < 3; c++) begin
          if (walk_component == 2'(c)) begin
            if (x_last) begin
              row_start[c] <= next_row;
              column_start[c] <= next_row;
            end else begin
              column_start[c] <= column + (wide ? 33'd2 : 33'd1);
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load && !empty) begin
        address <= column + below + {32'd0, walk_h};
      end
    end
  end else begin : g_no_address
    assign address = '0;
  end

endmodule
