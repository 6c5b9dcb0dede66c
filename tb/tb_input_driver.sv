`timescale 1ns/1ps

module tb_input_driver
  import tb_vectors_pkg::*;
(
  input  logic        clk,
  input  logic        start,
  output logic        rst_n,
  output logic        pi_valid,
  output logic [29:0] pi_data,
  output logic        pi_sof,
  output logic        pi_eol,
  output logic        pi_eof,
  input  logic        pi_ready,
  input  logic        po_valid,
  input  logic        po_ready,
  input  int          idle_marks,
  input  int          pause_marks,
  input  int          drain_mark,
  output int          overlap_mark,
  output logic        done
);

  localparam int STALL_NONE = 0;
  localparam int STALL_ALTERNATE = 1;
  localparam int STALL_RANDOM = 2;

  localparam int RESET_PHASE_PERCENT = 37;
  localparam int IDLE_GRACE_CYCLES = 16;

  // words that the input buffer may take after a line or frame ends
  localparam int HOLDOFF_SLACK_WORDS = 2;

  int stall_mode = STALL_NONE;
  int stall_percent = 0;
  int idle_count = 0;
  int pause_count = 0;

  vector_item_t history[$];

  int unsigned last_transfer = 0;
  int unsigned holdoff_end = 0;
  int          holdoff_words = 0;

  // drain point that the output must have reached when the next word is taken
  int          drain_due = 0;

  // cycles from the last transfer within which the next word must be taken, no upper bound at 0
  bit          gap_due = 0;
  int          gap_low = 0;
  int          gap_high = 0;

  logic        valid_next = 1'b0;
  logic [29:0] data_next = '0;
  logic [2:0]  markers_next = '0;

  // inputs change a fifth of a period after the edge, away from any race with the clock
  always @(posedge clk) begin
    #(period_ns * DRIVE_SKEW);
    pi_valid = valid_next;
    pi_data = data_next;
    {pi_sof, pi_eol, pi_eof} = markers_next;
  end

  task automatic present(vector_item_t item);
    valid_next <= 1'b1;
    data_next <= item.data;
    markers_next <= item.flags[2:0];
  endtask

  task automatic withdraw();
    valid_next <= 1'b0;
    markers_next <= '0;
  endtask

  task automatic gap(int cycles);
    withdraw();
    repeat (cycles) begin
      @(posedge clk);
      note_progress();
    end
  endtask

  function automatic void check_gap(int cycles);
    gap_checks++;
    if (gap_high == 0 && cycles < gap_low)
      fail($sformatf("word taken %0d cycles after the one before, expected at least %0d", cycles, gap_low));
    else if (gap_high > 0 && (cycles < gap_low || cycles > gap_high))
      fail($sformatf("word taken %0d cycles after the one before, expected %0d to %0d", cycles, gap_low,
                     gap_high));
  endfunction

  task automatic send(vector_item_t item);
    present(item);
    do
      @(posedge clk);
    while (pi_ready !== 1'b1);

    note_progress();
    if (gap_due) begin
      check_gap(int'(cycle - last_transfer));
      gap_due = 0;
    end
    last_transfer = cycle;
    if (item.flags[4])
      timed_cycles.push_back(cycle);
    if (item.flags[3]) begin
      if (load_start_ns == 0.0)
        load_start_ns = $realtime;
      input_cycles.push_back(cycle);
    end

    // the scoreboard counts the output transfers of this edge first
    if (drain_due > 0) begin
      fork
        automatic int due = drain_due;
        begin
          #(period_ns * DRIVE_SKEW / 2.0);
          if (drain_mark < due)
            fail($sformatf("word taken before the output reached drain point %0d, %s", due,
                           "with more than four words of the closed frame outstanding"));
        end
      join_none
      drain_due = 0;
    end

    if (cycle <= holdoff_end) begin
      holdoff_words++;
      if (holdoff_words == HOLDOFF_SLACK_WORDS + 1)
        fail($sformatf("%0d words accepted while a line or frame was completed, until cycle %0d",
                       holdoff_words, holdoff_end));
    end

    withdraw();
    case (stall_mode)
      STALL_ALTERNATE: gap(1);
      STALL_RANDOM: if ($urandom_range(99) < stall_percent) gap($urandom_range(8, 1));
      default: ;
    endcase
  endtask

  // the hold words stay offered while rst_n is low, and the caller offers its next word
  // in the first cycle after rst_n rises
  task automatic pulse_reset(int cycles, int phase_percent, vector_list_t hold);
    real phase_ns;
    int next;
    int accepted;

    phase_ns = period_ns * phase_percent / 100.0;
    next = 0;
    holdoff_end = 0;
    if (hold.size() > 0)
      present(hold[0]);
    else
      withdraw();

    #(phase_ns);
    if (ready_hold > 0 && !(po_valid === 1'b1 && po_ready === 1'b0))
      fail($sformatf("no stalled output word as rst_n falls: po_valid %b po_ready %b", po_valid, po_ready));
    rst_n = 1'b0;
    accepted = 0;
    repeat (cycles) begin
      @(posedge clk);
      note_progress();
      if (pi_valid && pi_ready === 1'b1) begin
        accepted++;
        if (next + 1 < hold.size()) begin
          next++;
          present(hold[next]);
        end
      end
    end
    $display("reset at cycle %0d: %0d words taken after rst_n fell", cycle, accepted);

    #(phase_ns);
    rst_n = 1'b1;
    @(posedge clk);
    note_progress();
    withdraw();
  endtask

  task automatic idle(int cycles);
    bit reported;

    idle_count++;
    withdraw();
    while (idle_marks < idle_count)
      @(posedge clk);

    repeat (IDLE_GRACE_CYCLES) begin
      @(posedge clk);
      note_progress();
    end

    reported = 0;
    repeat (cycles) begin
      @(posedge clk);
      note_progress();
      if (!reported && (pi_ready !== 1'b1 || po_valid !== 1'b0)) begin
        fail($sformatf("idle upstream: pi_ready %b po_valid %b", pi_ready, po_valid));
        reported = 1;
      end
    end
  endtask

  // the scoreboard counts transfers at the edge, so the count is read half a cycle later,
  // and the next word is then presented at an edge like after any other gap
  task automatic pause(int cycles);
    pause_count++;
    withdraw();
    while (cycle < last_transfer + cycles) begin
      @(posedge clk);
      note_progress();
    end

    @(negedge clk);
    if (pause_marks < pause_count)
      fail($sformatf("upstream pause %0d: output not caught up %0d cycles after the last transfer", pause_count,
                     cycles));
    @(posedge clk);
  endtask

  task automatic replay(int count);
    vector_item_t item;

    if (count > history.size()) begin
      fail($sformatf("repeat of %0d words with %0d sent", count, history.size()));
      count = history.size();
    end

    history = history[history.size() - count:$];
    for (int j = 0; j < count; j++) begin
      item = history[j];
      item.flags[2] = 1'b0;
      send(item);
      history.push_back(item);
    end
  endtask

  initial begin
    vector_list_t hold;
    vector_item_t item;
    int k;

    rst_n = 1'b0;
    pi_valid = 1'b0;
    pi_data = '0;
    pi_sof = 1'b0;
    pi_eol = 1'b0;
    pi_eof = 1'b0;
    overlap_mark = 0;
    done = 1'b0;

    // power-on reset
    wait (start);
    repeat (8) @(posedge clk);
    #(period_ns * RESET_PHASE_PERCENT / 100.0);
    rst_n = 1'b1;
    @(posedge clk);

    k = 0;
    while (k < stimulus.size()) begin
      item = stimulus[k];
      k++;
      case (item.op)
        "w": begin
          send(item);
          history.push_back(item);
        end

        "y": replay(item.first);

        "g": gap(item.first);

        "s": begin
          stall_mode = item.first;
          stall_percent = item.second;
        end

        "h": begin
          holdoff_end = last_transfer + item.first;
          holdoff_words = 0;
        end

        "i": idle(item.first);

        "c": pause(item.first);

        "d": drain_due = item.first;

        "o": overlap_mark = item.first;

        "z": ready_hold = item.first;

        "t": begin
          gap_due = 1;
          gap_low = item.first;
          gap_high = item.second;
        end

        "r": begin
          hold.delete();
          while (k < stimulus.size() && stimulus[k].op == "w") begin
            hold.push_back(stimulus[k]);
            k++;
          end
          if (k < stimulus.size() && stimulus[k].op == "e")
            k++;
          else
            fail("reset hold words not closed by e");
          pulse_reset(item.first, item.second, hold);
        end

        default: fail($sformatf("unknown stimulus directive %c", item.op));
      endcase
    end

    withdraw();
    done = 1'b1;
  end

endmodule
