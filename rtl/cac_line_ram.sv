module cac_line_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [59:0] write_data,
  output logic [59:0] read_data
);

  logic        access;
  logic        macro_clk;
  logic [59:0] macro_data;
  logic [3:0]  macro_data_unused;
  logic        read_pending;
  logic        pending_clk;
  logic        staging_clk;

  assign access = read | write;

  // macro
  cac_clock_gate u_macro_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out({macro_data_unused, macro_data}),
    .addr_in(address),
    .we_in(write),
    .wd_in({4'b0000, write_data}),
    .clk(macro_clk),
    .ce_in(access)
  );

  // read delayed by one cycle
  // the flag has no reset port, but it loads while it is set, so an unknown
  // power-up value clears itself within two cycles
  cac_clock_gate u_pending_gate (
    .clk(clk),
    .enable(read | read_pending),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    read_pending <= read;
  end

  // staging register
  // the capture does not wait for pipe_en, because the macro drives its
  // read data for one cycle only
  cac_clock_gate u_staging_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    read_data <= macro_data;
  end

endmodule
