`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 300;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        po_ready = 1'b0;
  logic        pi_ready;
  logic        po_valid;
  logic [29:0] po_data;
  logic        po_sof;
  logic        po_eol;
  logic        po_eof;
  logic [7:0]  scan_out;

  chert_cac dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .scan_in  (8'd0),
    .scan_out (scan_out),
    .pi_valid (1'b0),
    .pi_ready (pi_ready),
    .pi_data  (30'd0),
    .pi_sof   (1'b0),
    .pi_eol   (1'b0),
    .pi_eof   (1'b0),
    .po_valid (po_valid),
    .po_ready (po_ready),
    .po_data  (po_data),
    .po_sof   (po_sof),
    .po_eol   (po_eol),
    .po_eof   (po_eof)
  );

  always #0.5 clk = !clk;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // downstream stalls for the first half, so that an unknown port register cannot be emptied
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      po_ready = cycle >= CHECK_CYCLES / 2;
      @(negedge clk);
      $display("sample %0d %b %b %b %b %b %b", cycle, pi_ready, po_valid, po_sof, po_eol, po_eof, scan_out);
    end
    $finish;
  end

endmodule
