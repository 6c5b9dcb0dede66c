module cac_config (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           config_write,
  input  logic [3:0]     config_index,
  input  logic [23:0]    config_data,
  input  logic           config_commit,
  input  logic           grid_clear,
  input  logic           grid_complete,
  output logic [12:0]    x0,
  output logic [9:0]     column_low,
  output logic [9:0]     column_end,
  output logic [127:0]   weight_table,
  output logic [3:0]     shift,
  output logic [9:0]     margin,
  output logic           grid_valid
);

  logic [12:0]     shadow_x0;
  logic [12:0]     shadow_width;
  logic [127:0]    shadow_table;
  logic [7:0]      shadow_last_weight;
  logic            x0_clk;
  logic            width_clk;
  logic            last_weight_clk;
  logic            active_clk;
  logic [13:0]     frame_width;
  logic [15:0]     span;
  logic [9:0]      negative_x0;
  logic [9:0]      low_next;
  logic [9:0]      end_next;

  // shadow words
  cac_clock_gate x0_gate (
    .clk         (clk),
    .enable      (config_write & (config_index == 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (x0_clk)
  );

  always_ff @(posedge x0_clk) begin
    shadow_x0 <= config_data[12:0];
  end

  cac_clock_gate width_gate (
    .clk         (clk),
    .enable      (config_write & (config_index == 4'd1)),
    .test_enable (scan_en),
    .gated_clk   (width_clk)
  );

  always_ff @(posedge width_clk) begin
    shadow_width <= config_data[12:0];
  end

  for (genvar word = 0; word < 5; word++) begin : table_word
    logic word_clk;

    cac_clock_gate word_gate (
      .clk         (clk),
      .enable      (config_write & (config_index == 4'(word + 2))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [23:0] entries;

    always_ff @(posedge word_clk) begin
      entries <= config_data;
    end

    assign shadow_table[word*24 +: 24] = entries;
  end

  // entries 16 and 17 of word 7 do not exist
  cac_clock_gate last_weight_gate (
    .clk         (clk),
    .enable      (config_write & (config_index == 4'd7)),
    .test_enable (scan_en),
    .gated_clk   (last_weight_clk)
  );

  always_ff @(posedge last_weight_clk) begin
    shadow_last_weight <= config_data[7:0];
  end

  assign shadow_table[120 +: 8] = shadow_last_weight;

  // stripe columns lo to hi + 1
  assign frame_width = {shadow_width == 13'd0, shadow_width};
  assign span = $signed({2'b00, frame_width}) - $signed({{3{shadow_x0[12]}}, shadow_x0});
  assign negative_x0 = 10'd0 - shadow_x0[9:0];

  always_comb begin
    if (!shadow_x0[12]) begin
      low_next = 10'd0;
    end else if (shadow_x0[12:9] != 4'b1111) begin
      low_next = 10'd512;
    end else begin
      low_next = negative_x0;
    end

    if (span[15] || span == 16'd0) begin
      end_next = 10'd0;
    end else if (span[14:9] != 6'd0) begin
      end_next = 10'd512;
    end else begin
      end_next = span[9:0];
    end
  end

  // active registers
  cac_clock_gate active_gate (
    .clk         (clk),
    .enable      (config_commit | rst),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      x0           <= 13'd0;
      column_low   <= 10'd0;
      column_end   <= 10'd512;
      weight_table <= '0;
      shift        <= 4'd0;
      margin       <= 10'd0;
    end else begin
      x0           <= shadow_x0;
      column_low   <= low_next;
      column_end   <= end_next;
      weight_table <= shadow_table;
      shift        <= config_data[3:0];
      margin       <= config_data[13:4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || grid_clear) begin
      grid_valid <= 1'b0;
    end else if (grid_complete) begin
      grid_valid <= 1'b1;
    end
  end

endmodule
