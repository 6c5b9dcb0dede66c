`timescale 1ns/1ps

module chert_cac_tb;

  import tb_vectors_pkg::*;

  localparam int QUIET_CYCLES = 3000;
  localparam int QUIET_GRACE_CYCLES = 16;
  localparam int STALL_LIMIT_CYCLES = 20000;
  localparam int CYCLE_LIMIT = 2000000;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        start = 1'b0;

  logic        pi_valid;
  logic        pi_ready;
  logic [29:0] pi_data;
  logic        pi_sof;
  logic        pi_eol;
  logic        pi_eof;

  logic        po_valid;
  logic        po_ready;
  logic [29:0] po_data;
  logic        po_sof;
  logic        po_eol;
  logic        po_eof;

  logic [7:0]  scan_out;

  int          ready_mode;
  int          ready_percent;
  int          idle_marks;
  int          pause_marks;
  int          drain_mark;
  int          overlap_mark;
  logic        driver_done;
  logic        scoreboard_done;

  chert_cac dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .scan_in  (8'd0),
    .scan_out (scan_out),
    .pi_valid (pi_valid),
    .pi_ready (pi_ready),
    .pi_data  (pi_data),
    .pi_sof   (pi_sof),
    .pi_eol   (pi_eol),
    .pi_eof   (pi_eof),
    .po_valid (po_valid),
    .po_ready (po_ready),
    .po_data  (po_data),
    .po_sof   (po_sof),
    .po_eol   (po_eol),
    .po_eof   (po_eof)
  );

  tb_input_driver driver (
    .clk          (clk),
    .start        (start),
    .rst_n        (rst_n),
    .pi_valid     (pi_valid),
    .pi_data      (pi_data),
    .pi_sof       (pi_sof),
    .pi_eol       (pi_eol),
    .pi_eof       (pi_eof),
    .pi_ready     (pi_ready),
    .po_valid     (po_valid),
    .po_ready     (po_ready),
    .idle_marks   (idle_marks),
    .pause_marks  (pause_marks),
    .drain_mark   (drain_mark),
    .overlap_mark (overlap_mark),
    .done         (driver_done)
  );

  tb_output_scoreboard scoreboard (
    .clk           (clk),
    .start         (start),
    .rst_n         (rst_n),
    .po_valid      (po_valid),
    .po_data       (po_data),
    .po_sof        (po_sof),
    .po_eol        (po_eol),
    .po_eof        (po_eof),
    .po_ready      (po_ready),
    .ready_mode    (ready_mode),
    .ready_percent (ready_percent),
    .idle_marks    (idle_marks),
    .pause_marks   (pause_marks),
    .drain_mark    (drain_mark),
    .overlap_mark  (overlap_mark),
    .done          (scoreboard_done)
  );

  tb_ready_generator ready_generator (
    .clk      (clk),
    .mode     (ready_mode),
    .percent  (ready_percent),
    .po_valid (po_valid),
    .po_eof   (po_eof),
    .po_ready (po_ready)
  );

  tb_port_checker port_checker (
    .clk      (clk),
    .rst_n    (rst_n),
    .pi_ready (pi_ready),
    .po_valid (po_valid),
    .po_data  (po_data),
    .po_sof   (po_sof),
    .po_eol   (po_eol),
    .po_eof   (po_eof),
    .po_ready (po_ready)
  );

  // clock
  initial begin
    real high_ns;

    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("no +period_ns, using %0.3f ns", period_ns);
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;

    forever begin
      #(period_ns - high_ns);
      cycle++;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle - last_progress > STALL_LIMIT_CYCLES || cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no progress since cycle %0d, stimulus done %b, expected stream done %b",
                     last_progress, driver_done, scoreboard_done));
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    string test;
    int seed;
    bit reported;

    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test given");
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    stimulus = load({"tb/vectors/", test, ".in"});
    expected = load({"tb/vectors/", test, ".out"});
    $display("test %s: %0d stimulus and %0d expected items", test, stimulus.size(), expected.size());
    start = 1'b1;

    wait (driver_done && scoreboard_done);

    // quiet and ready at the end
    repeat (QUIET_GRACE_CYCLES) @(posedge clk);
    reported = 0;
    repeat (QUIET_CYCLES) begin
      @(posedge clk);
      note_progress();
      if (!reported && (po_valid !== 1'b0 || pi_ready !== 1'b1)) begin
        fail($sformatf("after the last expected word: po_valid %b pi_ready %b", po_valid, pi_ready));
        reported = 1;
      end
    end

    if (input_cycles.size() != 0)
      fail($sformatf("%0d measured input pixels never came out", input_cycles.size()));
    if (timed_cycles.size() != 0)
      fail($sformatf("%0d timed input words never met their outputs", timed_cycles.size()));
    if (timed_words > 0)
      $display("timed %0d output words, %0d to %0d cycles after their input words", timed_words, timed_min,
               timed_max);
    if (gap_checks > 0)
      $display("%0d transfer gaps checked", gap_checks);
    if (measured_frames > 0) begin
      $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle_min);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE load_start_ns %0.3f", load_start_ns);
      $display("FIGURE load_end_ns %0.3f", load_end_ns);
    end
    $display("test %s: %0d cycles, %0d output words checked, %0d errors", test, cycle, checked_words, error_count);

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
