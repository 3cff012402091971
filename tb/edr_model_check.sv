// =============================================================================
// edr_model_check.sv : hand-computed checks of the reference model
// =============================================================================

module edr_model_check;

  import edr_model::*;

  int failures = 0;

  task automatic expect_value(string name, longint got, longint expected);
    if (got != expected) begin
      failures++;
      $display("ERROR %s: got %0d, expected %0d", name, got, expected);
    end
  endtask

  function automatic window_t make_window(int values [25]);
    window_t window;
    foreach (values[i])
      window[i] = values[i];
    return window;
  endfunction

  initial begin
    reg_set_t    set;
    window_t     window;
    edge_t       found;
    taps_t       taps;
    fetch_t      fetch;
    int          values [25];
    block_model  model;
    edge_input_t sampled;
    output_t     result;
    int          first_edge;
    int          starts [6];
    int          beat;
    int          outputs;
    int          first_out;
    int          last_out;
    int          dot_luma;
    logic [127:0] data;

    // -------------------------------------------------------------------------
    // Rounding
    // -------------------------------------------------------------------------

    expect_value("rne(5,1)", rne(5, 1), 2);
    expect_value("rne(7,1)", rne(7, 1), 4);
    expect_value("rne(-3,1)", rne(-3, 1), -2);
    expect_value("rne(-1,1)", rne(-1, 1), 0);
    expect_value("rne(1023,1)", rne(1023, 1), 512);
    expect_value("rne(-1024,1)", rne(-1024, 1), -512);
    expect_value("rne(12,3)", rne(12, 3), 2);
    expect_value("rne(20,3)", rne(20, 3), 2);
    expect_value("rne(21,3)", rne(21, 3), 3);
    expect_value("rne(-12,3)", rne(-12, 3), -2);
    expect_value("rne(-13,3)", rne(-13, 3), -2);
    expect_value("rne(-11,3)", rne(-11, 3), -1);

    // -------------------------------------------------------------------------
    // Interpolator
    // -------------------------------------------------------------------------

    set  = reset_set();
    taps = '{100, 200, 300, 400, 0, 0, 0, 0};
    expect_value("phase 0", interpolate(taps, 0, 0, set), 200);
    expect_value("phase 2,2", interpolate(taps, 2, 2, set), 125);
    taps = '{512, 512, 512, 512, 512, 512, 512, 512};
    expect_value("phase 1,0 flat", interpolate(taps, 1, 0, set), 512);
    taps = '{0, 0, 1000, 0, 0, 0, 0, 0};
    expect_value("phase 1 tap 2", interpolate(taps, 1, 0, set), 250);
    taps = '{0, 0, 0, 0, 0, 800, 0, 0};
    expect_value("phase 0,3 row 1", interpolate(taps, 0, 3, set), 600);

    set.hcoef[31:0] = 32'h7F7F7F7F;
    taps = '{1023, 1023, 1023, 1023, 0, 0, 0, 0};
    expect_value("saturate high", interpolate(taps, 0, 0, set), 1023);
    set.hcoef[31:0] = 32'h00000080;
    taps = '{1000, 0, 0, 0, 0, 0, 0, 0};
    expect_value("saturate low", interpolate(taps, 0, 0, set), 0);

    // -------------------------------------------------------------------------
    // Blender and median
    // -------------------------------------------------------------------------

    expect_value("blend w32", blend(500, 600, 701, 32), 575);
    expect_value("blend w64", blend(500, 600, 701, 64), 650);
    expect_value("blend w0", blend(500, 600, 701, 0), 500);
    expect_value("blend w1", blend(500, 600, 701, 1), 502);
    expect_value("blend tie", blend(500, 503, 503, 32), 502);
    expect_value("blend clamp", blend(1020, 1023, 1023, 64), 1023);
    expect_value("median", median5(5, -3, 9, 0, 2), 2);
    expect_value("median equal", median5(-1024, 1023, -1024, 1023, 7), 7);

    // -------------------------------------------------------------------------
    // Edge detector
    // -------------------------------------------------------------------------

    set = reset_set();

    // Isolated dot: all scores equal, broken edge
    foreach (values[i])
      values[i] = 300;
    values[12] = 700;
    found = detect_edge(make_window(values), 8, set);
    expect_value("dot orient", found.orient, 0);
    expect_value("dot score", found.score_min, 800);
    expect_value("dot broken", found.broken, 1);
    expect_value("dot weight", found.weight, 64);

    // Flat
    values[12] = 300;
    found = detect_edge(make_window(values), 8, set);
    expect_value("flat weight", found.weight, 0);

    // One-pixel vertical lines: a4 wins with 0, thin line
    foreach (values[i])
      values[i] = ((i % 5) % 2 == 1) ? 512 : 0;
    found = detect_edge(make_window(values), 8, set);
    expect_value("lines orient", found.orient, 1);
    expect_value("lines max", found.score_max, 4096);
    expect_value("lines thin", found.thin, 1);
    expect_value("lines weight", found.weight, 32);
    found = detect_edge(make_window(values), 4, set);
    expect_value("lines weight n4", found.weight, 32);
    set.gain = 1;
    found = detect_edge(make_window(values), 8, set);
    expect_value("lines weight gain 1", found.weight, 8);

    // Horizontal step below the centre row
    foreach (values[i])
      values[i] = (i / 5 > 2) ? 400 : 100;
    set.gain = 32;
    found = detect_edge(make_window(values), 8, set);
    expect_value("step orient", found.orient, 0);
    expect_value("step max", found.score_max, 900);
    expect_value("step thin", found.thin, 0);
    expect_value("step weight", found.weight, 64);
    set.gain = 8;
    found = detect_edge(make_window(values), 8, set);
    expect_value("step weight gain 8", found.weight, 28);
    set.gain = 5;
    found = detect_edge(make_window(values), 8, set);
    expect_value("step weight gain 5", found.weight, 18);
    set.enable = 0;
    found = detect_edge(make_window(values), 8, set);
    expect_value("step weight disabled", found.weight, 0);
    set = reset_set();

    // -------------------------------------------------------------------------
    // Gather positions
    // -------------------------------------------------------------------------

    fetch = fetch_position(0, 512, -512, PREV);
    expect_value("prev column", fetch.column, 1);
    expect_value("prev phase x", fetch.phase_x, 0);
    expect_value("prev row", fetch.row, 14);
    expect_value("prev phase y", fetch.phase_y, 3);
    fetch = fetch_position(0, 512, -512, NEXT);
    expect_value("next column", fetch.column, 192);
    expect_value("next row", fetch.row, 0);
    expect_value("next phase y", fetch.phase_y, 0);
    fetch = fetch_position(255, 5, 0, PREV);
    expect_value("prev column 255", fetch.column, 317);
    expect_value("prev phase 255", fetch.phase_x, 3);
    fetch = fetch_position(255, 512, 0, NEXT);
    expect_value("next column clamp", fetch.column, 381);
    expect_value("next phase clamp", fetch.phase_x, 3);

    // -------------------------------------------------------------------------
    // Whole stripe of four lines
    // -------------------------------------------------------------------------

    // Flat input of 300 with a dot of 700 at (100, 1), zero vectors, previous
    // reference equal to its window column and next reference 10 above it.
    model = new();
    model.num_orient = 8;
    sampled = '0;
    sampled.reset = 1'b1;
    model.step(1, sampled);
    sampled.reset = 1'b0;
    for (int e = 2; e < 10; e++)
      model.step(e, sampled);
    void'(model.reg_write(ADDR_FRAME_LINES, 4));
    void'(model.reg_write(ADDR_CTRL, 3));

    first_edge = 600;
    for (int n = 0; n < 4; n++)
      starts[n] = first_edge + 288 * n;
    starts[4] = starts[3] + 288;
    starts[5] = starts[3] + 576;
    outputs   = 0;
    first_out = 0;
    last_out  = 0;
    dot_luma  = -1;

    for (int e = 10; e < first_edge + 2400; e++) begin
      result = model.output_at(e);
      if (result.valid) begin
        outputs++;
        if (result.sof)
          first_out = e;
        last_out = e;
        if (result.pixel.x == 100 && result.pixel.y == 1)
          dot_luma = result.pixel.luma;
        else if (result.pixel.y > 3 || result.pixel.x < 98 || result.pixel.x > 102) begin
          if (result.pixel.luma != 300) begin
          failures++;
            $display("ERROR pixel (%0d, %0d) luma %0d", result.pixel.x, result.pixel.y, result.pixel.luma);
          end
        end
      end

      sampled = '0;
      for (int n = 0; n < 4; n++)
        if (e >= starts[n] && e < starts[n] + 256) begin
          sampled.in_valid       = 1'b1;
          sampled.in_sol         = (e == starts[n]);
          sampled.in_sof         = (e == starts[n] && n == 0);
          sampled.in_frame_start = sampled.in_sof;
          sampled.in_luma        = (n == 1 && e - starts[n] == 100) ? 10'd700 : 10'd300;
        end

      // Prefill while idle, then every line window from its first clock
      beat = -1;
      if (e >= 20 && e < 20 + 512)
        beat = e - 20;
      for (int y = 0; y <= 2; y++)
        if (e >= starts[y + 2] + 269 && e < starts[y + 2] + 269 + 32)
          beat = 512 + 32 * y + (e - starts[y + 2] - 269);
      if (beat >= 0) begin
        for (int port = 0; port < 2; port++) begin
          for (int i = 0; i < 12; i++)
            data[10 * (i % 6) + 64 * (i / 6) +: 10] = 10'(12 * (beat % 32) + i + 10 * port);
          data[63:60]   = 4'hF;
          data[127:124] = 4'hF;
          sampled.fill_valid[port] = 1'b1;
          sampled.fill_sof[port]   = (beat == 0);
          sampled.fill_sol[port]   = (beat % 32 == 0);
          sampled.fill_data[port]  = data;
        end
      end
      model.step(e, sampled);
    end

    expect_value("outputs", outputs, 1024);
    expect_value("first output", first_out, starts[2] + 2 + 24);
    expect_value("last output", last_out, starts[5] + 257 + 24);
    expect_value("dot luma", dot_luma, 169);
    expect_value("status", model.status, 0);
    expect_value("idle", model.idle, 1);

    if (failures == 0)
      $display("MODEL CHECK PASS");
    else
      $display("MODEL CHECK FAIL (%0d)", failures);
    $finish;
  end

endmodule
