`timescale 1ns/1ps

package tb_vectors_pkg;

  // flags hold sof, eol and eof in bits 2 to 0, and bit 3 marks a pixel that counts for the figures
  typedef struct packed {
    logic [7:0]  op;
    logic [29:0] data;
    logic [3:0]  flags;
    int          first;
    int          second;
  } vector_item_t;

  typedef vector_item_t vector_list_t[$];

  localparam int  ERROR_LIMIT = 10;
  localparam real DRIVE_SKEW = 0.2;

  vector_list_t stimulus;
  vector_list_t expected;

  real         period_ns = 0.889;
  int unsigned cycle = 0;
  int unsigned last_progress = 0;
  int          error_count = 0;
  int          checked_words = 0;

  // figures
  int unsigned input_cycles[$];
  int          latency_max = 0;
  real         pixels_per_cycle_min = 1.0e9;
  int          measured_frames = 0;
  real         load_start_ns = 0.0;
  real         load_end_ns = 0.0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note_progress();
    last_progress = cycle;
  endfunction

  function automatic string describe(logic [29:0] data, logic [2:0] markers);
    return $sformatf("%08h sof %0b eol %0b eof %0b", data, markers[2], markers[1], markers[0]);
  endfunction

  function automatic vector_list_t load(string path);
    vector_list_t items;
    vector_item_t item;
    string line;
    string rest;
    logic [31:0] data;
    logic [31:0] flags;
    int first;
    int second;
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return items;
    end

    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;

      rest = line.substr(1, line.len() - 1);
      data = 0;
      flags = 0;
      first = -1;
      second = -1;
      if (line[0] == "w")
        void'($sscanf(rest, "%h %h", data, flags));
      else
        void'($sscanf(rest, "%d %d", first, second));

      item = '0;
      item.op = line[0];
      item.data = data[29:0];
      item.flags = flags[3:0];
      item.first = first;
      item.second = second;
      items.push_back(item);
    end

    $fclose(handle);
    return items;
  endfunction

endpackage
