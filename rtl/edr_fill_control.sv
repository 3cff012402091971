// =============================================================================
// edr_fill_control.sv : reference fill port and window controller
// =============================================================================

module edr_fill_control (
  input  logic         clk,
  input  logic         reset,

  // Fill port
  input  logic         fill_valid,
  input  logic         fill_sof,
  input  logic         fill_sol,
  input  logic [127:0] fill_data,

  // Stripe and read state
  input  logic         prefill_open,
  input  logic         read_next,
  input  logic         stripe_first_read,
  input  logic         row_first_read,
  input  logic         row_last_read,
  input  logic         stripe_last_read,
  input  logic         quiet,

  // Write request for the edge after the beat
  output logic         write_enable,
  output logic         write_slot_odd,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,

  // Errors
  output logic         beat_error,
  output logic         short_error
);

  typedef enum logic [1:0] {
    QUIET   = 2'd0,
    PREFILL = 2'd1,
    LINES   = 2'd2,
    WAIT    = 2'd3
  } state_t;

  // Row -8 of a prefill is kept in slot 8
  localparam logic [8:0] PREFILL_FIRST = {4'd8, 5'd0};
  localparam logic [8:0] PREFILL_LAST  = {4'd7, 5'd31};

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic beat_valid;
  logic beat_sof;
  logic beat_sol;

  always_ff @(posedge clk) begin
    beat_valid <= fill_valid;
    beat_sof   <= fill_sof;
    beat_sol   <= fill_sol;
    write_data <= fill_data;
  end

  // ---------------------------------------------------------------------------
  // Beat check
  // ---------------------------------------------------------------------------

  state_t     state;
  logic [3:0] slot;
  logic [4:0] beat;
  logic       window_full;
  logic       line_open;

  logic       starts;
  logic       in_window;
  logic       ignored;
  logic [8:0] index;
  logic       window_last;
  logic       accept;

  // A sof beat begins the prefill when the block allows it, or restarts it
  assign starts = beat_sof & ((state == PREFILL) | (prefill_open & (state != LINES)));

  assign in_window = ~read_next &
                     (starts | (~beat_sof & ~window_full & ((state == PREFILL) | ((state == LINES) & line_open))));

  // Beats without sof are dropped silently while quiet
  assign ignored = (state == QUIET) & ~(starts & ~read_next);

  // Slot and word pair of the beat
  assign index       = starts ? PREFILL_FIRST : {slot, beat};
  assign window_last = (state == LINES) ? (beat == 5'd31) : (index == PREFILL_LAST);

  // A beat is written only if its sol matches its place in the window line.
  // A sof beat counts as a sol beat.
  assign accept = ~reset & beat_valid & in_window & ((beat_sol | beat_sof) == (starts | (beat == 5'd0)));

  assign write_enable   = accept;
  assign write_slot_odd = index[5];
  assign write_address  = {index[8:6], index[4:0]};

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  assign beat_error  = ~reset & beat_valid & ~accept & ~ignored;
  // A stripe that reads first while no prefill has begun is short as well
  assign short_error = ~reset &
                       ((stripe_first_read & ((state == QUIET) | (state == WAIT))) |
                        (stripe_first_read & (state == PREFILL) & ~window_full) |
                        (row_first_read & (state == LINES) & line_open & ~window_full));

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= QUIET;
      slot        <= '0;
      beat        <= '0;
      window_full <= 1'b0;
      line_open   <= 1'b0;
    end else begin
      if (accept) begin
        {slot, beat} <= index + 9'd1;
        window_full  <= window_last;
      end

      case (state)
        QUIET, WAIT: begin
          if (accept)
            state <= PREFILL;
        end
        PREFILL: begin
          if (stripe_first_read) begin
            state     <= LINES;
            line_open <= 1'b0;
          end
        end
        LINES: begin
          if (row_last_read) begin
            line_open   <= 1'b1;
            window_full <= 1'b0;
          end
          if (row_first_read)
            line_open <= 1'b0;
          if (stripe_last_read)
            state <= WAIT;
        end
      endcase

      // Either port's error or a dropped stripe stops both ports
      if (quiet)
        state <= QUIET;
    end
  end

endmodule
