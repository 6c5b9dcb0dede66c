`timescale 1ns/1ps

module tb_output_scoreboard
  import tb_vectors_pkg::*;
(
  input  logic        clk,
  input  logic        start,
  input  logic        rst_n,
  input  logic        po_valid,
  input  logic [29:0] po_data,
  input  logic        po_sof,
  input  logic        po_eol,
  input  logic        po_eof,
  input  logic        po_ready,
  output int          ready_mode,
  output int          ready_percent,
  output int          idle_marks,
  output int          pause_marks,
  output int          drain_mark,
  input  int          overlap_mark,
  output logic        done
);

  int  pointer = 0;
  bit  in_prefix = 0;
  int  resets_seen = 0;

  // expected position
  int  frame = -1;
  int  row = 0;
  int  column = 0;

  // remaining words of a line checked by markers and checksum
  int          unchecked = 0;
  logic [31:0] line_crc;

  // edges at which the word on the port was stalled
  int  stalled_edges = 0;

  int unsigned frame_first_cycle = 0;
  int          frame_transfers = 0;

  // cycles from a timed input word's transfer within which its output must leave
  int  timed_low = 1;
  int  timed_high = 0;

  initial begin
    ready_mode = 0;
    ready_percent = 0;
    idle_marks = 0;
    pause_marks = 0;
    drain_mark = 0;
    done = 1'b0;
  end

  function automatic void settle();
    while (pointer < expected.size() && !(expected[pointer].op inside {"w", "x", "r"})) begin
      case (expected[pointer].op)
        "p": in_prefix = 1;
        "i": idle_marks++;
        "c": pause_marks++;
        "d": drain_mark = expected[pointer].first;
        "o": begin
          if (overlap_mark < expected[pointer].first)
            fail($sformatf("%s: the last word of the frame left before the input took the words of overlap %0d",
                           position(), expected[pointer].first));
        end
        "m": begin
          ready_mode = expected[pointer].first;
          ready_percent = expected[pointer].second;
        end
        "l": begin
          timed_low = expected[pointer].first;
          timed_high = expected[pointer].second;
        end
        default: fail($sformatf("unknown expected directive %c", expected[pointer].op));
      endcase
      pointer++;
    end
    done = pointer >= expected.size();
  endfunction

  function automatic string position();
    return $sformatf("frame %0d row %0d column %0d (expected item %0d)", frame, row, column, pointer);
  endfunction

  function automatic void measure(vector_item_t item);
    real rate;

    if (input_cycles.size() == 0) begin
      fail("measured output without a measured input pixel");
      return;
    end
    if (cycle - input_cycles[0] > latency_max)
      latency_max = cycle - input_cycles[0];
    void'(input_cycles.pop_front());
    load_end_ns = $realtime;

    if (item.flags[2]) begin
      frame_first_cycle = cycle;
      frame_transfers = 0;
    end
    frame_transfers++;
    if (item.flags[0]) begin
      rate = real'(frame_transfers) / real'(cycle - frame_first_cycle + 1);
      if (rate < pixels_per_cycle_min)
        pixels_per_cycle_min = rate;
      measured_frames++;
    end
  endfunction

  function automatic void check_timing();
    int cycles;

    if (timed_cycles.size() == 0) begin
      fail($sformatf("%s: timed output without a timed input word", position()));
      return;
    end
    cycles = int'(cycle - timed_cycles.pop_front());
    if (cycles < timed_low || cycles > timed_high)
      fail($sformatf("%s: left %0d cycles after its input word, expected %0d to %0d", position(), cycles,
                     timed_low, timed_high));

    if (timed_words == 0 || cycles < timed_min)
      timed_min = cycles;
    if (timed_words == 0 || cycles > timed_max)
      timed_max = cycles;
    timed_words++;
  endfunction

  function automatic void check_transfer();
    vector_item_t item;
    logic [2:0] markers;

    markers = {po_sof, po_eol, po_eof};
    checked_words++;
    if (pointer >= expected.size()) begin
      fail($sformatf("output after the end of the expected stream: %s", describe(po_data, markers)));
      return;
    end

    item = expected[pointer];
    if (item.op == "r") begin
      fail($sformatf("output beyond the last word computed before reset: %s", describe(po_data, markers)));
      return;
    end

    if (item.op == "x") begin
      if (unchecked == 0) begin
        unchecked = item.first;
        line_crc = '1;
      end
      if (markers !== {1'b0, column == 511, 1'b0} || $isunknown(po_data))
        fail($sformatf("%s: expected a pixel with eol %0b, got %s", position(), column == 511,
                       describe(po_data, markers)));
      line_crc = fold_crc(line_crc, po_data);
      advance(markers[1]);
      unchecked--;
      if (unchecked == 0) begin
        if (~line_crc !== item.second)
          fail($sformatf("frame %0d: the %0d words that end row %0d have checksum %08h, expected %08h",
                         frame, item.first, row - 1, ~line_crc, item.second));
        pointer++;
        settle();
      end
      return;
    end

    if (item.flags[2]) begin
      frame++;
      row = 0;
      column = 0;
    end

    if (po_data !== item.data || markers !== item.flags[2:0])
      fail($sformatf("%s: expected %s, got %s", position(), describe(item.data, item.flags[2:0]),
                     describe(po_data, markers)));

    if (item.flags[3])
      measure(item);

    if (item.flags[4])
      check_timing();

    if (ready_mode == READY_LAST && item.flags[0] && stalled_edges == 0)
      fail($sformatf("%s: the last pixel was taken in its first cycle, without the stall of READY_LAST", position()));

    advance(item.flags[1]);
    pointer++;
    settle();
  endfunction

  function automatic void advance(logic end_of_line);
    if (end_of_line) begin
      row++;
      column = 0;
    end else begin
      column++;
    end
  endfunction

  initial begin
    wait (start);
    settle();
    forever begin
      @(posedge clk);
      if (resets_seen > 0 && po_valid === 1'b1 && po_ready === 1'b1) begin
        note_progress();
        check_transfer();
        stalled_edges = 0;
      end else if (po_valid === 1'b1) begin
        stalled_edges++;
      end
    end
  end

  // a reset cuts the frame in progress, so its undelivered words are skipped
  always @(posedge rst_n) begin
    int skipped;

    if (start)
      resets_seen++;
    if (resets_seen > 1) begin
      if (!in_prefix)
        fail($sformatf("reset before the expected stream reached its reset section, at %s", position()));
      skipped = 0;
      while (pointer < expected.size() && expected[pointer].op != "r") begin
        skipped += int'(expected[pointer].op == "w");
        pointer++;
      end
      $display("reset at cycle %0d: %0d words of the frame in progress never delivered", cycle, skipped);
      if (pointer >= expected.size())
        fail("reset without a reset section in the expected stream");
      else
        pointer++;
      in_prefix = 0;
      unchecked = 0;
      stalled_edges = 0;
      settle();
    end
  end

endmodule
