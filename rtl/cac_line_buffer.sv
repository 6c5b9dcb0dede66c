module cac_line_buffer #(
  parameter int RANGE = 3,
  localparam int BANKS = 2 * RANGE + 3,
  localparam int LANES = 2 * RANGE + 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                pipe_en,
  input  logic                frame_active,
  input  logic                live_valid,
  input  logic [29:0]         live_pixel,
  input  logic [8:0]          live_col,
  input  logic                live_write,
  input  logic [3:0]          live_bank,
  output logic [LANES*30-1:0] column
);

  logic       advance;
  logic       even_insert;
  logic       odd_write;
  logic       idle_read;
  logic       read;
  logic [7:0] address;
  logic       primed;

  // access schedule
  assign advance = pipe_en & live_valid;
  assign even_insert = advance & ~live_col[0];
  assign odd_write = advance & live_col[0] & live_write;
  assign idle_read = ~frame_active & ~primed & ~advance & ~rst;
  assign read = even_insert | idle_read;

  assign address = idle_read ? 8'd0 : live_col[8:1] + {7'd0, ~live_col[0]};

  // pair 0 for the next frame
  logic primed_clk;

  cac_clock_gate u_primed_gate (
    .clk(clk),
    .enable(rst | idle_read | (frame_active & primed)),
    .test_enable(scan_en),
    .gated_clk(primed_clk)
  );

  always_ff @(posedge primed_clk) begin
    if (rst) begin
      primed <= 1'b0;
    end else begin
      primed <= idle_read;
    end
  end

  // held even live pixel
  logic        held_clk;
  logic [29:0] held_pixel;

  cac_clock_gate u_held_gate (
    .clk(clk),
    .enable(even_insert),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_pixel <= live_pixel;
  end

  // line macros
  for (genvar m = 0; m < BANKS; m++) begin : g_bank
    logic        write;
    logic [59:0] staged;
    logic        odd_clk;
    logic [29:0] odd_pixel;

    assign write = odd_write & (live_bank == 4'(m));

    cac_line_ram u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .read(read),
      .write(write),
      .address(address),
      .write_data({live_pixel, held_pixel}),
      .read_data(staged)
    );

    // the next read overwrites the staging register before the odd column
    // is inserted, so the odd pixel is moved out at the even insert
    cac_clock_gate u_odd_gate (
      .clk(clk),
      .enable(even_insert),
      .test_enable(scan_en),
      .gated_clk(odd_clk)
    );

    always_ff @(posedge odd_clk) begin
      odd_pixel <= staged[59:30];
    end

    assign column[m*30 +: 30] = live_col[0] ? odd_pixel : staged[29:0];
  end

  assign column[(LANES-1)*30 +: 30] = live_pixel;

endmodule
