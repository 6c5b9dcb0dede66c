module cac_grid_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        access;
  logic        macro_clock;
  logic [31:0] macro_data;
  logic        read_delayed;
  logic        staging_clock;

  assign access = read | write;

  cac_clock_gate u_macro_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(macro_clock)
  );

  fakeram7_256x32 u_macro (
    .rd_out(macro_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(macro_clock),
    .ce_in(access)
  );

  // the macro output is valid for one cycle only, so it is captured after every read
  always_ff @(posedge clk) begin
    read_delayed <= read;
  end

  cac_clock_gate u_staging_gate (
    .clk(clk),
    .enable(read_delayed),
    .test_enable(scan_en),
    .gated_clk(staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    read_data <= macro_data;
  end

endmodule
