`timescale 1ns/1ps

module power_ratio_tb;

  import tb_vectors_pkg::*;

  localparam int SETTLE_CYCLES = 32;

  string       window;
  string       path;
  int unsigned first_cycle = 0;
  int unsigned released_cycles = 0;
  logic        image_started = 1'b0;
  logic        output_started = 1'b0;
  logic        input_closed = 1'b0;
  logic        output_closed = 1'b0;
  logic        dumping = 1'b0;
  logic        finished = 1'b0;
  logic        opening;
  logic        closing;

  chert_cac_tb bench ();

  initial begin
    if (!$value$plusargs("window=%s", window))
      $fatal(1, "no +window given");
    if (!$value$plusargs("vcd=%s", path))
      $fatal(1, "no +vcd given");
    if (!(window inside {"idle", "load", "steady", "flush"}))
      $fatal(1, "unknown window %s", window);
  end

  // first image word, a start of frame without an end of frame, and the first frame's ends
  always @(posedge bench.clk) begin
    if (bench.pi_valid === 1'b1 && bench.pi_ready === 1'b1) begin
      if (bench.pi_sof === 1'b1 && bench.pi_eof === 1'b0)
        image_started = 1'b1;
      else if (image_started && bench.pi_sof === 1'b0 && bench.pi_eof === 1'b1)
        input_closed = 1'b1;
    end
    if (image_started && bench.po_valid === 1'b1 && bench.po_ready === 1'b1) begin
      if (bench.po_sof === 1'b1)
        output_started = 1'b1;
      if (output_started && bench.po_eof === 1'b1)
        output_closed = 1'b1;
    end
  end

  // The window opens and closes on falling edges, so it holds whole cycles. An idle window starts
  // once reset has settled and ends as the first word is offered. A loaded window runs from the
  // first image word until the last expected output word has been taken. A steady window runs
  // from the first frame's first output word to its last input word, the only part of a frame in
  // which input and output both move at the offered rate. A flush window runs from that last
  // input word to the frame's last output word.
  always @(negedge bench.clk) begin
    if (bench.rst_n === 1'b1)
      released_cycles++;
    else
      released_cycles = 0;

    if (window == "idle") begin
      opening = released_cycles == SETTLE_CYCLES && bench.pi_valid === 1'b0;
      closing = bench.pi_valid !== 1'b0;
    end else if (window == "steady") begin
      opening = output_started;
      closing = input_closed;
    end else if (window == "flush") begin
      opening = input_closed;
      closing = output_closed;
    end else begin
      opening = image_started;
      closing = bench.scoreboard_done;
    end

    if (!dumping && !finished && opening) begin
      $dumpfile(path);
      $dumpvars;
      $display("POWER window_start_ns %0.3f", $realtime);
      first_cycle = cycle;
      dumping = 1'b1;
    end else if (dumping && closing) begin
      $display("POWER window_end_ns %0.3f", $realtime);
      $display("POWER window_cycles %0d", cycle - first_cycle);
      dumping = 1'b0;
      finished = 1'b1;
    end
  end

endmodule
