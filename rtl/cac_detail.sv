module cac_detail (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pipe_en,
  input  logic         rs_valid,
  input  logic         rs_inside,
  input  logic         rs_sof,
  input  logic         rs_eol,
  input  logic         rs_eof,
  input  logic [89:0]  red_patch,
  input  logic [89:0]  blue_patch,
  input  logic [89:0]  green_patch,
  input  logic [9:0]   green_low,
  input  logic [29:0]  rs_centre_pixel,
  input  logic [127:0] weight_table,
  input  logic [3:0]   shift,
  output logic         busy,
  output logic         dt_valid,
  output logic         dt_inside,
  output logic         dt_sof,
  output logic         dt_eol,
  output logic         dt_eof,
  output logic [9:0]   red_sample,
  output logic [11:0]  red_detail,
  output logic [9:0]   red_min,
  output logic [9:0]   red_max,
  output logic [9:0]   blue_sample,
  output logic [11:0]  blue_detail,
  output logic [9:0]   blue_min,
  output logic [9:0]   blue_max,
  output logic [29:0]  centre_pixel
);

  logic valid_clock;
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic advance_1;
  logic advance_2;
  logic advance_3;
  logic advance_4;

  logic [89:0] colour_patch [2];
  logic [9:0]  colour_sample [2];
  logic [11:0] colour_detail [2];
  logic [9:0]  colour_min [2];
  logic [9:0]  colour_max [2];

  logic [11:0] overflow_mask;

  logic               shared_clock_1;
  logic               shared_clock_2;
  logic               shared_clock_3;
  logic               shared_clock_4;
  logic signed [10:0] detail_1;
  logic signed [10:0] detail_2;
  logic signed [12:0] triple_next;
  logic [11:1]        triple_2;
  logic signed [12:0] triple;
  logic [29:0]        centre_1;
  logic [29:0]        centre_2;
  logic [29:0]        centre_3;
  logic [3:0]         marks_1;
  logic [3:0]         marks_2;
  logic [3:0]         marks_3;
  logic [3:0]         marks_4;

  // three rows to a sum row and a carry row
  function automatic logic [37:0] compress(input logic [18:0] first, input logic [18:0] second, input logic [18:0] third);
    logic [17:0] carry;
    carry = (first[17:0] & second[17:0]) | (first[17:0] & third[17:0]) | (second[17:0] & third[17:0]);
    return {carry, 1'b0, first ^ second ^ third};
  endfunction

  // first + second - third - fourth, as first + second + ~third + ~fourth + 2 with the two ones
  // in the free bit 0 of the carry rows
  function automatic logic [11:0] difference(input logic [9:0] first, input logic [9:0] second,
                                             input logic [9:0] third, input logic [9:0] fourth);
    logic [37:0] partial;
    logic [37:0] reduced;
    partial = compress(19'(first), 19'(second), ~19'(third));
    reduced = compress(partial[18:0], partial[37:19] | 19'd1, ~19'(fourth));
    return 12'(reduced[18:0] + (reduced[37:19] | 19'd1));
  endfunction

  // |first + second - third - fourth|, both signs summed in parallel
  function automatic logic [10:0] difference_magnitude(input logic [9:0] first, input logic [9:0] second,
                                                       input logic [9:0] third, input logic [9:0] fourth);
    logic [11:0] forward;
    logic [11:0] backward;
    forward = difference(first, second, third, fourth);
    backward = difference(third, fourth, first, second);
    return 11'(forward[11] ? backward : forward);
  endfunction

  function automatic logic [7:0] pick_weight(input logic [15:0] select, input logic [127:0] table_entries);
    logic [7:0] weight;
    weight = 8'd0;
    for (int t = 0; t < 16; t++)
      weight = weight | (table_entries[8 * t +: 8] & {8{select[t]}});
    return weight;
  endfunction

  // one radix-4 digit of the weight times the detail
  function automatic logic signed [12:0] digit_product(input logic [1:0] digit, input logic signed [10:0] detail,
                                                       input logic signed [12:0] triple);
    case (digit)
      2'd0: return 13'sd0;
      2'd1: return 13'(detail);
      2'd2: return 13'(detail) <<< 1;
      default: return triple;
    endcase
  endfunction

  function automatic logic [9:0] lesser(input logic [9:0] a, input logic [9:0] b);
    return (b < a) ? b : a;
  endfunction

  function automatic logic [9:0] greater(input logic [9:0] a, input logic [9:0] b);
    return (b > a) ? b : a;
  endfunction

  // stage valid bits
  assign advance_1 = pipe_en & rs_valid;
  assign advance_2 = pipe_en & valid_1;
  assign advance_3 = pipe_en & valid_2;
  assign advance_4 = pipe_en & valid_3;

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
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= rs_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  assign busy = valid_1 | valid_2 | valid_3 | valid_4;
  assign dt_valid = valid_4;

  // mismatch bits that saturate the table index
  assign overflow_mask = 12'hfff << (5'(shift) + 5'd4);

  // red and blue
  assign colour_patch[0] = red_patch;
  assign colour_patch[1] = blue_patch;

  for (genvar channel = 0; channel < 2; channel++) begin : g_colour
    logic        colour_clock_1;
    logic        colour_clock_2;
    logic        colour_clock_3;
    logic        colour_clock_4;
    logic [9:0]  patch [9];
    logic [9:0]  green [9];
    logic [10:0] across_1;
    logic [10:0] down_1;
    logic [9:0]  sample_1;
    logic [39:0] lower_1;
    logic [39:0] upper_1;
    logic [11:0] mismatch;
    logic [3:0]  index;
    logic        saturated;
    logic [15:0] select_2;
    logic [9:0]  sample_2;
    logic [19:0] lower_2;
    logic [19:0] upper_2;
    logic [7:0]  weight;
    logic signed [12:0] digit [4];
    logic signed [14:0] product_low;
    logic signed [14:0] product_high;
    logic signed [14:0] product_low_3;
    logic signed [14:0] product_high_3;
    logic [9:0]  sample_3;
    logic [9:0]  lower_3;
    logic [9:0]  upper_3;
    logic [37:0] product_rows;
    logic signed [18:0] product_rounded;
    logic [11:0] detail_4;
    logic [9:0]  sample_4;
    logic [9:0]  lower_4;
    logic [9:0]  upper_4;

    for (genvar k = 0; k < 9; k++) begin : g_tap
      assign patch[k] = colour_patch[channel][10 * k +: 10];
      assign green[k] = green_patch[10 * k +: 10];
    end

    // gradients against green and the first range level
    // The centre sample joins the minimum and the maximum only in DT4, so that it is held once.
    cac_clock_gate u_gate_1 (
      .clk(clk),
      .enable(advance_1),
      .test_enable(scan_en),
      .gated_clk(colour_clock_1)
    );

    always_ff @(posedge colour_clock_1) begin
      across_1 <= difference_magnitude(patch[5], green[3], patch[3], green[5]);
      down_1 <= difference_magnitude(patch[7], green[1], patch[1], green[7]);
      sample_1 <= patch[4];

      lower_1[9:0] <= lesser(patch[0], patch[1]);
      lower_1[19:10] <= lesser(patch[2], patch[3]);
      lower_1[29:20] <= lesser(patch[5], patch[6]);
      lower_1[39:30] <= lesser(patch[7], patch[8]);

      upper_1[9:0] <= greater(patch[0], patch[1]);
      upper_1[19:10] <= greater(patch[2], patch[3]);
      upper_1[29:20] <= greater(patch[5], patch[6]);
      upper_1[39:30] <= greater(patch[7], patch[8]);
    end

    // mismatch and table index
    // The index is registered one-hot and the weight is selected in DT3, because the mismatch add,
    // the shift and a binary table mux do not fit one stage together.
    assign mismatch = 12'(across_1) + 12'(down_1);
    assign index = 4'(mismatch >> shift);
    assign saturated = |(mismatch & overflow_mask);

    cac_clock_gate u_gate_2 (
      .clk(clk),
      .enable(advance_2),
      .test_enable(scan_en),
      .gated_clk(colour_clock_2)
    );

    always_ff @(posedge colour_clock_2) begin
      for (int t = 0; t < 16; t++)
        select_2[t] <= saturated ? (t == 15) : (index == 4'(t));

      sample_2 <= sample_1;
      lower_2[9:0] <= lesser(lower_1[9:0], lower_1[19:10]);
      lower_2[19:10] <= lesser(lower_1[29:20], lower_1[39:30]);
      upper_2[9:0] <= greater(upper_1[9:0], upper_1[19:10]);
      upper_2[19:10] <= greater(upper_1[29:20], upper_1[39:30]);
    end

    // weight and the product, one half of the weight each
    assign weight = pick_weight(select_2, weight_table);

    for (genvar d = 0; d < 4; d++) begin : g_digit
      assign digit[d] = digit_product(weight[2 * d +: 2], detail_2, triple);
    end

    assign product_low = 15'(digit[0]) + (15'(digit[1]) <<< 2);
    assign product_high = 15'(digit[2]) + (15'(digit[3]) <<< 2);

    cac_clock_gate u_gate_3 (
      .clk(clk),
      .enable(advance_3),
      .test_enable(scan_en),
      .gated_clk(colour_clock_3)
    );

    always_ff @(posedge colour_clock_3) begin
      product_low_3 <= product_low;
      product_high_3 <= product_high;
      sample_3 <= sample_2;
      lower_3 <= lesser(lower_2[9:0], lower_2[19:10]);
      upper_3 <= greater(upper_2[9:0], upper_2[19:10]);
    end

    // rounding
    assign product_rows = compress(19'(product_low_3), 19'(product_high_3) <<< 4, 19'sd64);
    assign product_rounded = product_rows[18:0] + product_rows[37:19];

    cac_clock_gate u_gate_4 (
      .clk(clk),
      .enable(advance_4),
      .test_enable(scan_en),
      .gated_clk(colour_clock_4)
    );

    always_ff @(posedge colour_clock_4) begin
      detail_4 <= 12'(product_rounded >>> 7);
      sample_4 <= sample_3;
      lower_4 <= lesser(lower_3, sample_3);
      upper_4 <= greater(upper_3, sample_3);
    end

    assign colour_detail[channel] = detail_4;
    assign colour_sample[channel] = sample_4;
    assign colour_min[channel] = lower_4;
    assign colour_max[channel] = upper_4;
  end

  assign red_sample = colour_sample[0];
  assign red_detail = colour_detail[0];
  assign red_min = colour_min[0];
  assign red_max = colour_max[0];
  assign blue_sample = colour_sample[1];
  assign blue_detail = colour_detail[1];
  assign blue_min = colour_min[1];
  assign blue_max = colour_max[1];

  // green detail and pass-through
  cac_clock_gate u_shared_gate_1 (
    .clk(clk),
    .enable(advance_1),
    .test_enable(scan_en),
    .gated_clk(shared_clock_1)
  );

  always_ff @(posedge shared_clock_1) begin
    detail_1 <= $signed({1'b0, green_patch[49:40]}) - $signed({1'b0, green_low});
    centre_1 <= rs_centre_pixel;
    marks_1 <= {rs_inside, rs_sof, rs_eol, rs_eof};
  end

  // Three times the detail for the radix-4 digits. Its low bit and its sign are those of the
  // detail, so only bits 11:1 are held.
  assign triple_next = 13'(detail_1) + (13'(detail_1) <<< 1);
  assign triple = {detail_2[10], triple_2, detail_2[0]};

  cac_clock_gate u_shared_gate_2 (
    .clk(clk),
    .enable(advance_2),
    .test_enable(scan_en),
    .gated_clk(shared_clock_2)
  );

  always_ff @(posedge shared_clock_2) begin
    detail_2 <= detail_1;
    triple_2 <= triple_next[11:1];
    centre_2 <= centre_1;
    marks_2 <= marks_1;
  end

  cac_clock_gate u_shared_gate_3 (
    .clk(clk),
    .enable(advance_3),
    .test_enable(scan_en),
    .gated_clk(shared_clock_3)
  );

  always_ff @(posedge shared_clock_3) begin
    centre_3 <= centre_2;
    marks_3 <= marks_2;
  end

  cac_clock_gate u_shared_gate_4 (
    .clk(clk),
    .enable(advance_4),
    .test_enable(scan_en),
    .gated_clk(shared_clock_4)
  );

  always_ff @(posedge shared_clock_4) begin
    centre_pixel <= centre_3;
    marks_4 <= marks_3;
  end

  assign {dt_inside, dt_sof, dt_eol, dt_eof} = marks_4;

endmodule
