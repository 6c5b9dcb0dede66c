module cac_resample #(
  // no size here depends on the offset range, but the top sets RANGE on every datapath unit
  /* verilator lint_off UNUSEDPARAM */
  parameter int RANGE = 3
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pipe_en,
  input  logic         g2_valid,
  input  logic         g2_inside,
  input  logic         g2_sof,
  input  logic         g2_eol,
  input  logic         g2_eof,
  input  logic [159:0] red_window,
  input  logic [159:0] blue_window,
  input  logic [249:0] green_window,
  // four copies, one for each tap row, row r in bits 4r+3:4r
  input  logic [15:0]  red_fx,
  input  logic [3:0]   red_fy,
  input  logic [15:0]  blue_fx,
  input  logic [3:0]   blue_fy,
  input  logic [29:0]  centre_pixel,
  output logic         busy,
  output logic         rs_valid,
  output logic         rs_inside,
  output logic         rs_sof,
  output logic         rs_eol,
  output logic         rs_eof,
  output logic [89:0]  red_patch,
  output logic [89:0]  blue_patch,
  output logic [89:0]  green_patch,
  output logic [9:0]   green_low,
  output logic [29:0]  rs_centre_pixel
);

  logic valid_clock;
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic advance_1;
  logic advance_2;
  logic advance_3;

  logic [159:0] colour_window [2];
  logic [15:0]  colour_fx [2];
  logic [3:0]   colour_fy [2];
  logic [89:0]  colour_patch [2];

  logic        green_clock_1;
  logic        green_clock_2;
  logic        green_clock_3;
  logic [69:0] green_rows_1;
  logic [89:0] green_centre_1;
  logic [89:0] green_centre_2;
  logic [22:0] green_sum_2;
  logic [29:0] centre_1;
  logic [29:0] centre_2;
  logic [3:0]  marks_1;
  logic [3:0]  marks_2;
  logic [3:0]  marks_3;

  // three rows to a sum row and a carry row
  function automatic logic [35:0] compress(input logic [17:0] first, input logic [17:0] second, input logic [17:0] third);
    logic [16:0] carry;
    carry = (first[16:0] & second[16:0]) | (first[16:0] & third[16:0]) | (second[16:0] & third[16:0]);
    return {carry, 1'b0, first ^ second ^ third};
  endfunction

  function automatic logic [35:0] compress_five(input logic [89:0] rows);
    logic [35:0] first;
    logic [35:0] second;
    first = compress(rows[17:0], rows[35:18], rows[53:36]);
    second = compress(first[17:0], first[35:18], rows[71:54]);
    return compress(second[17:0], second[35:18], rows[89:72]);
  endfunction

  function automatic logic [35:0] compress_six(input logic [107:0] rows);
    logic [35:0] first;
    logic [35:0] second;
    logic [35:0] third;
    first = compress(rows[17:0], rows[35:18], rows[53:36]);
    second = compress(rows[71:54], rows[89:72], rows[107:90]);
    third = compress(first[17:0], first[35:18], second[17:0]);
    return compress(third[17:0], third[35:18], second[35:18]);
  endfunction

  // left (16 - f) + right f, as one row for each fraction bit
  function automatic logic [13:0] blend_pixel(input logic [9:0] left, input logic [9:0] right, input logic [3:0] fraction);
    logic [89:0] rows;
    logic [35:0] reduced;
    rows[17:0] = 18'(left);
    for (int i = 0; i < 4; i++)
      rows[18 * (i + 1) +: 18] = 18'(fraction[i] ? right : left) << i;
    reduced = compress_five(rows);
    return 14'(reduced[17:0] + reduced[35:18]);
  endfunction

  function automatic logic [13:0] binomial_pixel(input logic [49:0] taps);
    logic [107:0] rows;
    logic [35:0] reduced;
    rows[17:0] = 18'(taps[9:0]);
    rows[35:18] = 18'(taps[19:10]) << 2;
    rows[53:36] = 18'(taps[29:20]) << 2;
    rows[71:54] = 18'(taps[29:20]) << 1;
    rows[89:72] = 18'(taps[39:30]) << 2;
    rows[107:90] = 18'(taps[49:40]);
    reduced = compress_six(rows);
    return 14'(reduced[17:0] + reduced[35:18]);
  endfunction

  // The vertical sums leave RS2 in carry-save form, so that the carry-propagate add falls in RS3.
  // Only bits [17:7] of the two rows are kept, with the carry out of bits [6:0] that rounding needs.
  function automatic logic [22:0] partial_round(input logic [35:0] reduced);
    logic low_carry;
    low_carry = 1'((8'(reduced[6:0]) + 8'(reduced[24:18])) >> 7);
    return {reduced[35:25], reduced[17:7], low_carry};
  endfunction

  function automatic logic [22:0] blend_row(input logic [13:0] upper, input logic [13:0] lower, input logic [3:0] fraction);
    logic [89:0] rows;
    rows[17:0] = 18'(upper);
    for (int i = 0; i < 4; i++)
      rows[18 * (i + 1) +: 18] = 18'(fraction[i] ? lower : upper) << i;
    return partial_round(compress_five(rows));
  endfunction

  function automatic logic [22:0] binomial_row(input logic [69:0] taps);
    logic [107:0] rows;
    rows[17:0] = 18'(taps[13:0]);
    rows[35:18] = 18'(taps[27:14]) << 2;
    rows[53:36] = 18'(taps[41:28]) << 2;
    rows[71:54] = 18'(taps[41:28]) << 1;
    rows[89:72] = 18'(taps[55:42]) << 2;
    rows[107:90] = 18'(taps[69:56]);
    return partial_round(compress_six(rows));
  endfunction

  // rnd(x, 8) = (x[17:7] + 1) >> 1, with the low carry and the one entered as a two-bit row
  function automatic logic [9:0] finish_round(input logic [22:0] partial);
    logic [35:0] reduced;
    reduced = compress(18'(partial[22:12]), 18'(partial[11:1]), {16'd0, partial[0], ~partial[0]});
    return 10'((reduced[17:0] + reduced[35:18]) >> 1);
  endfunction

  // stage valid bits
  assign advance_1 = pipe_en & g2_valid;
  assign advance_2 = pipe_en & valid_1;
  assign advance_3 = pipe_en & valid_2;

  cac_clock_gate u_valid_gate (
    .clk(clk),
    .enable(pipe_en | rst),
    .test_enable(scan_en),
    .gated_clk(valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= g2_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  assign busy = valid_1 | valid_2 | valid_3;
  assign rs_valid = valid_3;

  // red and blue patches
  assign colour_window[0] = red_window;
  assign colour_window[1] = blue_window;
  assign colour_fx[0] = red_fx;
  assign colour_fx[1] = blue_fx;
  assign colour_fy[0] = red_fy;
  assign colour_fy[1] = blue_fy;

  for (genvar channel = 0; channel < 2; channel++) begin : g_colour
    logic         colour_clock_1;
    logic         colour_clock_2;
    logic         colour_clock_3;
    logic [167:0] horizontal_1;
    logic [11:0]  fy_1;
    logic [206:0] vertical_2;
    logic [89:0]  patch_3;

    cac_clock_gate u_gate_1 (
      .clk(clk),
      .enable(advance_1),
      .test_enable(scan_en),
      .gated_clk(colour_clock_1)
    );

    always_ff @(posedge colour_clock_1) begin
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 3; b++) begin
          horizontal_1[14 * (3 * a + b) +: 14] <= blend_pixel(colour_window[channel][10 * (4 * a + b) +: 10],
                                                               colour_window[channel][10 * (4 * a + b + 1) +: 10],
                                                               colour_fx[channel][4 * a +: 4]);
        end
      end
    end

    // the vertical fraction is held once for each of the three output rows that stage 2 blends,
    // so that a register drives three blends rather than nine; keep stops synthesis merging them
    for (genvar row = 0; row < 3; row++) begin : g_fy_copy
      logic [3:0] copy;

      (* keep *)
      always_ff @(posedge colour_clock_1) begin
        copy <= colour_fy[channel];
      end

      assign fy_1[4 * row +: 4] = copy;
    end

    cac_clock_gate u_gate_2 (
      .clk(clk),
      .enable(advance_2),
      .test_enable(scan_en),
      .gated_clk(colour_clock_2)
    );

    always_ff @(posedge colour_clock_2) begin
      for (int a = 0; a < 3; a++) begin
        for (int b = 0; b < 3; b++) begin
          vertical_2[23 * (3 * a + b) +: 23] <= blend_row(horizontal_1[14 * (3 * a + b) +: 14],
                                                          horizontal_1[14 * (3 * a + b + 3) +: 14],
                                                          fy_1[4 * a +: 4]);
        end
      end
    end

    cac_clock_gate u_gate_3 (
      .clk(clk),
      .enable(advance_3),
      .test_enable(scan_en),
      .gated_clk(colour_clock_3)
    );

    always_ff @(posedge colour_clock_3) begin
      for (int k = 0; k < 9; k++)
        patch_3[10 * k +: 10] <= finish_round(vertical_2[23 * k +: 23]);
    end

    assign colour_patch[channel] = patch_3;
  end

  assign red_patch = colour_patch[0];
  assign blue_patch = colour_patch[1];

  // green low-pass, centre patch and pass-through
  cac_clock_gate u_green_gate_1 (
    .clk(clk),
    .enable(advance_1),
    .test_enable(scan_en),
    .gated_clk(green_clock_1)
  );

  always_ff @(posedge green_clock_1) begin
    for (int a = 0; a < 5; a++)
      green_rows_1[14 * a +: 14] <= binomial_pixel(green_window[50 * a +: 50]);

    for (int a = 0; a < 3; a++)
      green_centre_1[30 * a +: 30] <= green_window[50 * (a + 1) + 10 +: 30];

    centre_1 <= centre_pixel;
    marks_1 <= {g2_inside, g2_sof, g2_eol, g2_eof};
  end

  cac_clock_gate u_green_gate_2 (
    .clk(clk),
    .enable(advance_2),
    .test_enable(scan_en),
    .gated_clk(green_clock_2)
  );

  always_ff @(posedge green_clock_2) begin
    green_sum_2 <= binomial_row(green_rows_1);
    green_centre_2 <= green_centre_1;
    centre_2 <= centre_1;
    marks_2 <= marks_1;
  end

  cac_clock_gate u_green_gate_3 (
    .clk(clk),
    .enable(advance_3),
    .test_enable(scan_en),
    .gated_clk(green_clock_3)
  );

  always_ff @(posedge green_clock_3) begin
    green_low <= finish_round(green_sum_2);
    green_patch <= green_centre_2;
    rs_centre_pixel <= centre_2;
    marks_3 <= marks_2;
  end

  assign {rs_inside, rs_sof, rs_eol, rs_eof} = marks_3;

endmodule
