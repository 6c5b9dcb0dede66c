`timescale 1ns/1ps

module scan_shift_tb;

  logic       clk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  int         cycles;

  chert_cac dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .pi_valid (1'b0),
    .pi_ready (),
    .pi_data  (30'd0),
    .pi_sof   (1'b0),
    .pi_eol   (1'b0),
    .pi_eof   (1'b0),
    .po_valid (),
    .po_ready (1'b1),
    .po_data  (),
    .po_sof   (),
    .po_eol   (),
    .po_eof   ()
  );

  // shift clock
  always #5 clk = !clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = $urandom;
      @(posedge clk);
      @(negedge clk);
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
    end
    $finish;
  end

endmodule
