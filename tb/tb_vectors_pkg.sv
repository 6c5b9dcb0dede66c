`timescale 1ns/1ps

package tb_vectors_pkg;

  // flags hold sof, eol and eof in bits 2 to 0, bit 3 marks a pixel that counts for the figures,
  // and bit 4 a word whose transfer an output is timed against
  typedef struct packed {
    logic [7:0]  op;
    logic [29:0] data;
    logic [4:0]  flags;
    int          first;
    int          second;
  } vector_item_t;

  typedef vector_item_t vector_list_t[$];

  localparam int  ERROR_LIMIT = 10;
  localparam real DRIVE_SKEW = 0.2;

  // po_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_BURSTS = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_SINGLE = 3;
  localparam int READY_LAST = 4;

  vector_list_t stimulus;
  vector_list_t expected;

  real         period_ns = 0.889;
  int unsigned cycle = 0;
  int unsigned last_progress = 0;
  int          error_count = 0;
  int          checked_words = 0;

  // cycles for which po_ready is held low on the driver's request
  int          ready_hold = 0;

  // figures
  int unsigned input_cycles[$];
  int          latency_max = 0;
  real         pixels_per_cycle_min = 1.0e9;
  int          measured_frames = 0;
  real         load_start_ns = 0.0;
  real         load_end_ns = 0.0;

  // transfer cycles of the timed input words not yet met by their outputs
  int unsigned timed_cycles[$];
  int          timed_words = 0;
  int          timed_min = 0;
  int          timed_max = 0;
  int          gap_checks = 0;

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

  // CRC-32 of the pixel words taken as 32-bit little-endian words, as zlib computes it
  function automatic logic [31:0] fold_crc(logic [31:0] crc, logic [29:0] data);
    logic [31:0] word;

    word = {2'b00, data};
    for (int index = 0; index < 32; index++)
      crc = (crc >> 1) ^ (32'hedb88320 & {32{crc[0] ^ word[index]}});
    return crc;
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
      else if (line[0] == "x")
        void'($sscanf(rest, "%d %h", first, second));
      else
        void'($sscanf(rest, "%d %d", first, second));

      item = '0;
      item.op = line[0];
      item.data = data[29:0];
      item.flags = flags[4:0];
      item.first = first;
      item.second = second;
      items.push_back(item);
    end

    $fclose(handle);
    return items;
  endfunction

endpackage
