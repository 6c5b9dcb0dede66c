module cac_gather #(
  parameter int RANGE = 3,
  localparam int BANKS = 2 * RANGE + 3,
  localparam int LANES = 2 * RANGE + 4,
  localparam int SLOTS = LANES
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      pipe_en,

  input  logic                      tag_valid,
  input  logic                      tag_out_valid,
  input  logic [3:0]                tag_live_bank,
  input  logic [2:0]                rows_above,
  input  logic [2:0]                rows_below,
  input  logic [2:0]                cols_left,
  input  logic [2:0]                cols_right,
  input  logic                      tag_inside,
  input  logic                      tag_sof,
  input  logic                      tag_eol,
  input  logic                      tag_eof,

  input  logic                      offset_valid,
  input  logic signed [6:0]         red_dx,
  input  logic signed [6:0]         red_dy,
  input  logic signed [6:0]         blue_dx,
  input  logic signed [6:0]         blue_dy,

  // green is read only in the five centre slots
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*SLOTS*30-1:0] window,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                      offset_pop,
  output logic                      busy,
  output logic                      g2_valid,
  output logic                      g2_inside,
  output logic                      g2_sof,
  output logic                      g2_eol,
  output logic                      g2_eof,
  output logic [16*10-1:0]          red_window,
  output logic [16*10-1:0]          blue_window,
  output logic [25*10-1:0]          green_window,
  // one copy of each horizontal fraction for each of the four tap rows, row r in bits 4r+3:4r
  output logic [15:0]               red_fx,
  output logic [3:0]                red_fy,
  output logic [15:0]               blue_fx,
  output logic [3:0]                blue_fy,
  output logic [29:0]               centre_pixel
);

  localparam int CENTRE = RANGE + 1;
  localparam int GREEN_FIRST = CENTRE - 2;

  // true when clamp(base + shift, -low, high) equals value
  // the base is compared with constants and the clamp limits are decoded
  // directly, which keeps the head of the offset queue a few gates from
  // the win registers
  function automatic logic clamp_hit(
    input logic signed [2:0] base,
    input int                shift,
    input int                value,
    input logic [2:0]        low,
    input logic [2:0]        high
  );
    int target;

    target = value - shift;
    clamp_hit = (int'(base) == target && int'(low) > -value && int'(high) > value)
              || (int'(low) == -value && int'(base) <= target)
              || (int'(high) == value && int'(base) >= target);
  endfunction

  // lane m holds row offset i-R-1 when the output row bank is (m-i) mod BANKS
  function automatic logic [LANES-1:0] rotate_rows(
    input logic [LANES-1:0] rows,
    input logic [BANKS-1:0] bank
  );
    rotate_rows = '0;
    for (int m = 0; m < BANKS; m++) begin
      for (int i = 0; i < BANKS; i++) begin
        rotate_rows[m] = rotate_rows[m] | (rows[i] & bank[(m - i + BANKS) % BANKS]);
      end
    end
    rotate_rows[LANES-1] = rows[LANES-1];
  endfunction

  logic advance;
  logic win_load;
  logic g1_load;
  logic g2_load;
  logic win_valid;
  logic g1_valid;

  assign advance = pipe_en & tag_valid;
  assign win_load = advance & tag_out_valid;
  assign g1_load = pipe_en & win_valid;
  assign g2_load = pipe_en & g1_valid;

  assign offset_pop = win_load;
  assign busy = win_valid | g1_valid | g2_valid;

  // stage valid bits
  logic valid_clk;

  cac_clock_gate u_valid_gate (
    .clk(clk),
    .enable(pipe_en | rst),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      g1_valid <= 1'b0;
      g2_valid <= 1'b0;
    end else begin
      win_valid <= tag_valid & tag_out_valid;
      g1_valid <= win_valid;
      g2_valid <= g1_valid;
    end
  end

  // output row bank
  // for the first R+2 columns of a line the tag's live_bank already belongs
  // to the new live row, while the output row was inserted under the previous
  // one, so the bank is taken from the tag R+2 advances back, whose live row
  // is always out_row+R+2
  logic                history_clk;
  logic [RANGE:0][3:0] bank_history;
  logic [BANKS-1:0]    row_bank;

  cac_clock_gate u_history_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    bank_history <= {bank_history[RANGE-1:0], tag_live_bank};
    for (int m = 0; m < BANKS; m++) begin
      row_bank[m] <= (bank_history[RANGE] == 4'(m));
    end
  end

  // queue head
  // an empty head reads as zero offsets, like a grid that is not valid
  logic signed [2:0] red_nx;
  logic signed [2:0] red_ny;
  logic signed [2:0] blue_nx;
  logic signed [2:0] blue_ny;
  logic [15:0]       fraction;

  assign red_nx = offset_valid ? red_dx[6:4] : '0;
  assign red_ny = offset_valid ? red_dy[6:4] : '0;
  assign blue_nx = offset_valid ? blue_dx[6:4] : '0;
  assign blue_ny = offset_valid ? blue_dy[6:4] : '0;
  assign fraction = offset_valid ? {blue_dy[3:0], blue_dx[3:0], red_dy[3:0], red_dx[3:0]} : '0;

  // one-hot selects, tap a at [a*LANES +: LANES] and [a*SLOTS +: SLOTS]
  logic [4*LANES-1:0] red_row_next;
  logic [4*LANES-1:0] blue_row_next;
  logic [5*LANES-1:0] green_row_next;
  logic [4*SLOTS-1:0] red_column_next;
  logic [4*SLOTS-1:0] blue_column_next;
  logic [3:0]         green_left_next;
  logic [3:0]         green_right_next;
  logic [LANES-1:0]   red_clamped;
  logic [LANES-1:0]   blue_clamped;
  logic [LANES-1:0]   green_clamped;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int i = 0; i < LANES; i++) begin
        red_clamped[i] = clamp_hit(red_ny, a - 1, i - RANGE - 1, rows_above, rows_below);
        blue_clamped[i] = clamp_hit(blue_ny, a - 1, i - RANGE - 1, rows_above, rows_below);
      end
      red_row_next[a*LANES +: LANES] = rotate_rows(red_clamped, row_bank);
      blue_row_next[a*LANES +: LANES] = rotate_rows(blue_clamped, row_bank);
    end

    for (int a = 0; a < 5; a++) begin
      for (int i = 0; i < LANES; i++) begin
        green_clamped[i] = clamp_hit(3'sd0, a - 2, i - RANGE - 1, rows_above, rows_below);
      end
      green_row_next[a*LANES +: LANES] = rotate_rows(green_clamped, row_bank);
    end

    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        red_column_next[b*SLOTS+s] = clamp_hit(red_nx, b - 1, s - CENTRE, cols_left, cols_right);
        blue_column_next[b*SLOTS+s] = clamp_hit(blue_nx, b - 1, s - CENTRE, cols_left, cols_right);
      end
    end
  end

  // green column limits, bit 0 for a limit of 0, bit 1 for 1, bit 2 for at least 1, bit 3 for at
  // least 2
  assign green_left_next = {cols_left >= 3'd2, cols_left != 3'd0, cols_left == 3'd1, cols_left == 3'd0};
  assign green_right_next = {cols_right >= 3'd2, cols_right != 3'd0, cols_right == 3'd1, cols_right == 3'd0};

  // win registers
  logic               win_row_clk;
  logic               win_column_clk;
  logic [4*LANES-1:0] win_red_row;
  logic [4*LANES-1:0] win_blue_row;
  logic [5*LANES-1:0] win_green_row;
  logic [4*SLOTS-1:0] win_red_column;
  logic [4*SLOTS-1:0] win_blue_column;
  logic [3:0]         win_green_left;
  logic [3:0]         win_green_right;
  logic [15:0]        win_fraction;
  logic [3:0]         win_markers;

  cac_clock_gate u_win_row_gate (
    .clk(clk),
    .enable(win_load),
    .test_enable(scan_en),
    .gated_clk(win_row_clk)
  );

  always_ff @(posedge win_row_clk) begin
    win_red_row <= red_row_next;
    win_blue_row <= blue_row_next;
    win_green_row <= green_row_next;
  end

  cac_clock_gate u_win_column_gate (
    .clk(clk),
    .enable(win_load),
    .test_enable(scan_en),
    .gated_clk(win_column_clk)
  );

  always_ff @(posedge win_column_clk) begin
    win_red_column <= red_column_next;
    win_blue_column <= blue_column_next;
    win_green_left <= green_left_next;
    win_green_right <= green_right_next;
    win_fraction <= fraction;
    win_markers <= {tag_eof, tag_eol, tag_sof, tag_inside};
  end

  // g1 row select, one clock gate per tap row
  // red and blue row a holds slot s at [(a*SLOTS+s)*10 +: 10], and green
  // holds only its five centre slots
  logic [4*SLOTS*10-1:0] g1_red;
  logic [4*SLOTS*10-1:0] g1_blue;
  logic [5*5*10-1:0]     g1_green;

  for (genvar a = 0; a < 4; a++) begin : g_g1_red_blue
    logic                row_clk;
    logic [SLOTS*10-1:0] red_next;
    logic [SLOTS*10-1:0] blue_next;
    logic [SLOTS*10-1:0] red_row;
    logic [SLOTS*10-1:0] blue_row;

    always_comb begin
      red_next = '0;
      blue_next = '0;
      for (int m = 0; m < LANES; m++) begin
        for (int s = 0; s < SLOTS; s++) begin
          red_next[s*10 +: 10] = red_next[s*10 +: 10] | ({10{win_red_row[a*LANES+m]}} & window[(m*SLOTS+s)*30+20 +: 10]);
          blue_next[s*10 +: 10] = blue_next[s*10 +: 10] | ({10{win_blue_row[a*LANES+m]}} & window[(m*SLOTS+s)*30 +: 10]);
        end
      end
    end

    cac_clock_gate u_row_gate (
      .clk(clk),
      .enable(g1_load),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      red_row <= red_next;
      blue_row <= blue_next;
    end

    assign g1_red[a*SLOTS*10 +: SLOTS*10] = red_row;
    assign g1_blue[a*SLOTS*10 +: SLOTS*10] = blue_row;
  end

  for (genvar a = 0; a < 5; a++) begin : g_g1_green
    logic         row_clk;
    logic [49:0]  green_next;
    logic [49:0]  green_row;

    always_comb begin
      green_next = '0;
      for (int m = 0; m < LANES; m++) begin
        for (int s = 0; s < 5; s++) begin
          green_next[s*10 +: 10] = green_next[s*10 +: 10] | ({10{win_green_row[a*LANES+m]}} & window[(m*SLOTS+GREEN_FIRST+s)*30+10 +: 10]);
        end
      end
    end

    cac_clock_gate u_row_gate (
      .clk(clk),
      .enable(g1_load),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      green_row <= green_next;
    end

    assign g1_green[a*50 +: 50] = green_row;
  end

  // g1 centre pixel and carried fields
  // green tap row 2 is offset 0, which no clamp moves, so it also selects
  // the centre pixel
  logic               g1_carry_clk;
  logic [29:0]        centre_next;
  logic [29:0]        g1_centre;
  logic [4*SLOTS-1:0] g1_red_column;
  logic [4*SLOTS-1:0] g1_blue_column;
  logic [3:0]         g1_green_left;
  logic [3:0]         g1_green_right;
  logic [5*5-1:0]     g1_green_column;
  logic [15:0]        g1_fraction;
  logic [3:0]         g1_markers;

  always_comb begin
    centre_next = '0;
    for (int m = 0; m < LANES; m++) begin
      centre_next = centre_next | ({30{win_green_row[2*LANES+m]}} & window[(m*SLOTS+CENTRE)*30 +: 30]);
    end
  end

  cac_clock_gate u_g1_carry_gate (
    .clk(clk),
    .enable(g1_load),
    .test_enable(scan_en),
    .gated_clk(g1_carry_clk)
  );

  always_ff @(posedge g1_carry_clk) begin
    g1_centre <= centre_next;
    g1_red_column <= win_red_column;
    g1_blue_column <= win_blue_column;
    g1_green_left <= win_green_left;
    g1_green_right <= win_green_right;
    g1_fraction <= win_fraction;
    g1_markers <= win_markers;
  end

  // green column selects, tap b at [b*5 +: 5]
  // Green taps have no offset, so their selects follow from the column limits alone. Both left
  // taps move to the centre slot at a left limit of 0, both right taps at a right limit of 0, and
  // the centre tap never moves. Held as 25 selects they would give equal and constant registers,
  // so the limits are held instead.
  assign g1_green_column[4:0] = {2'b00, g1_green_left[0], g1_green_left[1], g1_green_left[3]};
  assign g1_green_column[9:5] = {2'b00, g1_green_left[0], g1_green_left[2], 1'b0};
  assign g1_green_column[14:10] = 5'b00100;
  assign g1_green_column[19:15] = {1'b0, g1_green_right[2], g1_green_right[0], 2'b00};
  assign g1_green_column[24:20] = {g1_green_right[3], g1_green_right[1], g1_green_right[0], 2'b00};

  // g2 column select
  logic [16*10-1:0] red_window_next;
  logic [16*10-1:0] blue_window_next;
  logic [25*10-1:0] green_window_next;

  always_comb begin
    red_window_next = '0;
    blue_window_next = '0;
    green_window_next = '0;

    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < SLOTS; s++) begin
          red_window_next[(a*4+b)*10 +: 10] = red_window_next[(a*4+b)*10 +: 10] | ({10{g1_red_column[b*SLOTS+s]}} & g1_red[(a*SLOTS+s)*10 +: 10]);
          blue_window_next[(a*4+b)*10 +: 10] = blue_window_next[(a*4+b)*10 +: 10] | ({10{g1_blue_column[b*SLOTS+s]}} & g1_blue[(a*SLOTS+s)*10 +: 10]);
        end
      end
    end

    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 5; b++) begin
        for (int s = 0; s < 5; s++) begin
          green_window_next[(a*5+b)*10 +: 10] = green_window_next[(a*5+b)*10 +: 10] | ({10{g1_green_column[b*5+s]}} & g1_green[(a*5+s)*10 +: 10]);
        end
      end
    end
  end

  // g2 registers
  logic g2_red_clk;
  logic g2_blue_clk;
  logic g2_green_clk;
  logic g2_carry_clk;

  cac_clock_gate u_g2_red_gate (
    .clk(clk),
    .enable(g2_load),
    .test_enable(scan_en),
    .gated_clk(g2_red_clk)
  );

  always_ff @(posedge g2_red_clk) begin
    red_window <= red_window_next;
  end

  cac_clock_gate u_g2_blue_gate (
    .clk(clk),
    .enable(g2_load),
    .test_enable(scan_en),
    .gated_clk(g2_blue_clk)
  );

  always_ff @(posedge g2_blue_clk) begin
    blue_window <= blue_window_next;
  end

  cac_clock_gate u_g2_green_gate (
    .clk(clk),
    .enable(g2_load),
    .test_enable(scan_en),
    .gated_clk(g2_green_clk)
  );

  always_ff @(posedge g2_green_clk) begin
    green_window <= green_window_next;
  end

  cac_clock_gate u_g2_carry_gate (
    .clk(clk),
    .enable(g2_load),
    .test_enable(scan_en),
    .gated_clk(g2_carry_clk)
  );

  always_ff @(posedge g2_carry_clk) begin
    centre_pixel <= g1_centre;
    {blue_fy, red_fy} <= {g1_fraction[15:12], g1_fraction[7:4]};
    {g2_eof, g2_eol, g2_sof, g2_inside} <= g1_markers;
  end

  // Each horizontal fraction drives twelve blends in cac_resample, which placement spreads over the
  // whole datapath, so it is held once for each tap row and each copy drives three. The copies are
  // equal registers, which synthesis would merge: keep holds them apart.
  for (genvar row = 0; row < 4; row++) begin : g_fraction_copy
    logic [3:0] red_copy;
    logic [3:0] blue_copy;

    (* keep *)
    always_ff @(posedge g2_carry_clk) begin
      red_copy <= g1_fraction[3:0];
      blue_copy <= g1_fraction[11:8];
    end

    assign red_fx[4 * row +: 4] = red_copy;
    assign blue_fx[4 * row +: 4] = blue_copy;
  end

endmodule
