// =============================================================================
// edr_internal_checks.sv : read flags and row selects inside the block
// =============================================================================

// -----------------------------------------------------------------------------
// Gather read flags
// -----------------------------------------------------------------------------

module edr_read_flag_check (
  input logic clk,
  input logic reset,
  input logic valid_11,
  input logic row_first_read,
  input logic row_last_read,
  input logic stripe_last_read
);

  logic       armed = 1'b0;
  logic       row_active;
  logic [8:0] reads;
  logic [8:0] column;
  logic       in_row;
  logic       last_expected;

  // Column of the pixel whose reads fall on the next edge
  assign in_row        = row_first_read || row_active;
  assign column        = row_first_read ? 9'd0 : reads;
  assign last_expected = valid_11 && in_row && (column == 9'd255);

  initial $display("internal check %m");

  always_ff @(posedge clk) begin
    if (reset) begin
      armed      <= 1'b1;
      row_active <= 1'b0;
      reads      <= '0;
    end else if (valid_11 && in_row) begin
      row_active <= (column != 9'd255);
      reads      <= column + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (armed && !reset) begin
      if (row_first_read && !valid_11)
        $error("read flags: first read of a row without a read");
      if (row_first_read && row_active)
        $error("read flags: row restarted after %0d reads", reads);
      if (row_active && !valid_11)
        $error("read flags: reads of a row stopped after %0d reads", reads);
      if (row_last_read && stripe_last_read)
        $error("read flags: row and stripe last read together");
      if ((row_last_read || stripe_last_read) != last_expected)
        $error("read flags: last read %0b at column %0d of the row (row active %0b, read %0b)",
               row_last_read || stripe_last_read, column, in_row, valid_11);
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Slot row selects
// -----------------------------------------------------------------------------

// The window register also loads while reset is high, so the selects are
// checked in every clock and not only at slots.
module edr_row_select_check (
  input logic       clk,
  input logic       reset,
  input logic       slot_valid,
  input logic [3:0] slot_y,
  input logic       slot_first_row,
  input logic       slot_second_row
);

  logic armed = 1'b0;

  initial $display("internal check %m");

  always_ff @(posedge clk) begin
    if (reset)
      armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (armed) begin
      if (slot_first_row && (slot_y != 4'd0))
        $error("row selects: first-row select with slot row %0d", slot_y);
      if (slot_second_row && (slot_y != 4'd1))
        $error("row selects: second-row select with slot row %0d", slot_y);
      if (slot_valid && (slot_y == 4'd0) && !slot_first_row)
        $error("row selects: slot of row 0 without the first-row select");
      if (slot_valid && (slot_y == 4'd1) && !slot_second_row)
        $error("row selects: slot of row 1 without the second-row select");
    end
  end

endmodule

// -----------------------------------------------------------------------------
// Binds
// -----------------------------------------------------------------------------

// Sign-off refuses a bench that reaches inside the design, so this file is
// kept out of its file list. A netlist has neither module, so a bind there
// finds nothing and the checks do not run.
bind edr_gather edr_read_flag_check u_read_flag_check (
  .clk              (clk),
  .reset            (reset),
  .valid_11         (valid_11),
  .row_first_read   (row_first_read),
  .row_last_read    (row_last_read),
  .stripe_last_read (stripe_last_read)
);

bind edr_stripe_control edr_row_select_check u_row_select_check (
  .clk             (clk),
  .reset           (reset),
  .slot_valid      (slot_valid),
  .slot_y          (slot_y),
  .slot_first_row  (slot_first_row),
  .slot_second_row (slot_second_row)
);
