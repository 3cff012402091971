// =============================================================================
// edr_stripe_control.sv : stripe sequence, line timing and stream errors
// =============================================================================

module edr_stripe_control (
  input  logic        clk,
  input  logic        reset,

  // Input register (stage 0)
  input  logic        beat_valid,
  input  logic        beat_sof,
  input  logic        beat_sol,
  input  logic        beat_frame_start,

  input  logic [11:0] cfg_frame_lines,
  input  logic        fill_drop,
  output logic        take_set,
  output logic [4:0]  line_errors,
  output logic        stripe_drop,
  output logic        prefill_open,

  // Line-buffer macros
  output logic        read_enable,
  output logic [7:0]  read_address,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic        read_bank,
  output logic        data_bank,
  output logic        column_enable,

  // Slot record (stage 1)
  output logic        slot_valid,
  output logic [7:0]  slot_x,
  output logic [3:0]  slot_y,
  output logic        slot_sof,
  output logic        slot_sol,
  output logic        slot_frame_start,
  output logic        slot_first_column,
  output logic        slot_second_column,
  output logic        slot_second_last_column,
  output logic        slot_last_column,
  output logic        slot_first_row,
  output logic        slot_second_row,
  output logic        slot_second_last_row,
  output logic        slot_last_row
);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    LINES  = 2'd1,
    FLUSH1 = 2'd2,
    FLUSH2 = 2'd3
  } stripe_state_t;

  // Position is that of the beat in the input register, valid unless that beat
  // starts a line. It rests at 288 while a line waits for the next in_sol.
  localparam logic [8:0] WAITING = 9'd288;

  stripe_state_t state;
  logic          resync;
  logic [8:0]    position;
  logic [12:0]   line;
  logic          last_line;
  logic          frame_start;
  logic          open;
  logic [7:0]    column;

  logic idle;
  logic input_line;
  logic flush_line;
  logic line_body;
  logic line_tail;
  logic waiting;
  logic line_end;
  logic checking;

  assign idle       = (state == IDLE);
  assign input_line = (state == LINES);
  assign flush_line = (state == FLUSH1) || (state == FLUSH2);
  assign line_body  = !position[8];
  assign waiting    = (position == WAITING);
  assign line_tail  = position[8] && !waiting;
  assign line_end   = (position == 9'd287) || waiting;
  assign checking   = !reset && !resync;

  // ---------------------------------------------------------------------------
  // Beat checks
  // ---------------------------------------------------------------------------

  logic beat_start;
  logic stripe_beat;
  logic line_beat;
  logic start_stripe;
  logic start_line;
  logic line_short;
  logic line_long;
  logic gap_short;
  logic sof_early;
  logic stray_beat;
  logic line_error;
  logic drop;

  // An in_sof beat counts as a line start in every check
  assign beat_start   = beat_sol || beat_sof;
  assign stripe_beat  = idle && beat_valid && beat_sof;
  assign line_beat    = !resync && input_line && waiting && beat_valid && beat_sol && !beat_sof;
  assign start_stripe = stripe_beat && !reset;
  assign start_line   = line_beat && !reset;

  assign line_short = checking && input_line && line_body && (!beat_valid || beat_start);
  assign line_long  = checking && input_line && position[8] && beat_valid && !beat_start;
  assign gap_short  = checking && input_line && line_tail && beat_valid && beat_start;
  assign sof_early  = checking && !idle && beat_valid && beat_sof;
  assign stray_beat = checking && (idle || flush_line) && beat_valid && !beat_sof;

  assign line_error = line_short || line_long || gap_short || sof_early || stray_beat;
  assign drop       = line_error || (fill_drop && !reset);

  assign take_set = start_stripe && beat_frame_start;

  // ---------------------------------------------------------------------------
  // Stripe sequence
  // ---------------------------------------------------------------------------

  logic accept_line;
  logic flush_next;

  // A fill error reported with an in_sol beat stops that line from starting.
  assign accept_line = start_line && !fill_drop;
  assign flush_next  = !resync && ((input_line && last_line) || (state == FLUSH1));

  // Open marks where a prefill may begin: idle, or lines 0 and 1 of a stripe
  // that is not dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= IDLE;
      resync      <= 1'b1;
      position    <= WAITING;
      line        <= '0;
      last_line   <= 1'b0;
      frame_start <= 1'b0;
      open        <= 1'b1;
    end else if (start_stripe) begin
      state       <= LINES;
      resync      <= 1'b0;
      position    <= 9'd1;
      line        <= '0;
      last_line   <= 1'b0;
      frame_start <= beat_frame_start;
      open        <= 1'b1;
    end else begin
      if (drop) begin
        resync <= 1'b1;
      end

      if (accept_line) begin
        position  <= 9'd1;
        line      <= line + 13'd1;
        last_line <= (line + 13'd2 == {1'b0, cfg_frame_lines});
        open      <= open && (line == 13'd0);
      end else if (!idle && line_end) begin
        if (resync || drop || state == FLUSH2) begin
          state    <= IDLE;
          position <= WAITING;
          open     <= 1'b1;
        end else if (flush_next) begin
          state    <= (state == FLUSH1) ? FLUSH2 : FLUSH1;
          position <= 9'd0;
          line     <= line + 13'd1;
        end else begin
          position <= WAITING;
        end
      end else if (!idle) begin
        position <= position + 9'd1;
        open     <= open && !drop;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Errors and prefill window
  // ---------------------------------------------------------------------------

  // Error pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      line_errors <= '0;
      stripe_drop <= 1'b0;
    end else begin
      line_errors <= {stray_beat, sof_early, gap_short, line_long, line_short};
      stripe_drop <= line_error;
    end
  end

  // The edge whose beat starts line 2 already belongs to line 2, so that beat
  // closes the window at once.
  assign prefill_open = open && !(start_line && line == 13'd1);

  // ---------------------------------------------------------------------------
  // Line-buffer addressing
  // ---------------------------------------------------------------------------

  // Column is the address read at the next edge when no line starts. It sits
  // at 0 between lines, so column 0 is always read at the edge of a line
  // start, and the read of column 1 is then chosen from the beat itself.
  // Reset gates the start, because a beat sampled in the last clock of reset
  // would otherwise write column 0 and shift the window.
  logic start_any;

  assign start_any = (stripe_beat || line_beat) && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      column <= '0;
    end else if (start_any) begin
      column <= 8'd2;
    end else if (!idle && position == 9'd287 && flush_next) begin
      column <= 8'd1;
    end else if (column != 8'd0) begin
      column <= column + 8'd1;
    end
  end

  // Macro controls
  assign read_address  = start_any ? 8'd1 : column;
  assign read_enable   = start_any || !idle;
  assign write_enable  = start_any || (!idle && line_body);
  assign column_enable = start_any || !idle;

  // Banks swap once the last write of a line is issued, so the reads between
  // lines already come from the macro that the next line reads.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank <= 1'b0;
    end else if (!idle && position == 9'd255) begin
      read_bank <= !read_bank;
    end
  end

  // Write follows the read one clock later
  always_ff @(posedge clk) begin
    write_address <= read_address;
    data_bank     <= read_bank;
  end

  // ---------------------------------------------------------------------------
  // Slot record
  // ---------------------------------------------------------------------------

  logic pixel_slot;
  logic first_slot;

  // Pixel slots are positions 2 to 257 of lines 2 and later
  assign pixel_slot = !idle && (line >= 13'd2) && (position >= 9'd2) && (position <= 9'd257);
  assign first_slot = (position == 9'd2);

  // Valid and start flags
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid       <= 1'b0;
      slot_sof         <= 1'b0;
      slot_sol         <= 1'b0;
      slot_frame_start <= 1'b0;
      slot_last_row    <= 1'b0;
    end else begin
      slot_valid       <= pixel_slot;
      slot_sof         <= pixel_slot && first_slot && line == 13'd2;
      slot_sol         <= pixel_slot && first_slot;
      slot_frame_start <= pixel_slot && first_slot && line == 13'd2 && frame_start;
      slot_last_row    <= pixel_slot && state == FLUSH2;
    end
  end

  // Pixel place and replication selects
  always_ff @(posedge clk) begin
    slot_x                  <= position[7:0] - 8'd2;
    slot_y                  <= line[3:0] - 4'd2;
    slot_first_column       <= first_slot;
    slot_second_column      <= (position == 9'd3);
    slot_second_last_column <= (position == 9'd256);
    slot_last_column        <= (position == 9'd257);
    slot_first_row          <= (line == 13'd2);
    slot_second_row         <= (line == 13'd3);
    slot_second_last_row    <= (state == FLUSH1);
  end

endmodule
