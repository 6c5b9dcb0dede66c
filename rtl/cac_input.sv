module cac_input #(
  parameter int RANGE = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        early_reset,
  input  logic        scan_en,
  input  logic        pipe_en,

  input  logic        pi_valid,
  output logic        pi_ready,
  input  logic [29:0] pi_data,
  input  logic        pi_sof,
  input  logic        pi_eol,
  input  logic        pi_eof,

  input  logic [9:0]  column_low,
  input  logic [9:0]  column_end,
  input  logic        downstream_busy,
  output logic        advance_request,
  output logic        busy,

  output logic        live_valid,
  output logic [29:0] live_pixel,
  output logic [8:0]  live_col,
  output logic        live_write,
  output logic [3:0]  live_bank,
  output logic        out_valid,
  output logic [2:0]  rows_above,
  output logic [2:0]  rows_below,
  output logic [2:0]  cols_left,
  output logic [2:0]  cols_right,
  output logic        out_inside,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_eof,

  output logic        frame_start,
  output logic        frame_active,

  output logic        config_write,
  output logic [3:0]  config_index,
  output logic [23:0] config_data,
  output logic        config_commit,
  output logic        grid_clear,
  output logic        grid_complete,
  output logic        grid_write,
  output logic [7:0]  grid_write_address,
  output logic [31:0] grid_write_data
);

  localparam int LAG = RANGE + 2;
  localparam int BANKS = 2 * RANGE + 3;

  typedef enum logic [3:0] {
    IDLE,
    FRAME,
    LINE_SKIP,
    REPEAT,
    FLUSH,
    DRAIN,
    SETTLE,
    PACKET,
    PACKET_SKIP
  } mode_t;

  // Synthesis keeps the encoding as written. Recoded one-hot, the state would also be held in part
  // in binary for pi_ready, which reads mode_next, and those copies carry no register name.
  (* fsm_encoding = "none" *)
  mode_t       mode;
  mode_t       mode_next;

  logic        transfer;
  logic        take;
  logic        head_valid;
  logic        tail_valid;
  logic        tail_valid_next;
  logic [29:0] head_data;
  logic        head_sof;
  logic        head_eol;
  logic        head_eof;
  logic [29:0] tail_data;
  logic        tail_sof;
  logic        tail_eol;
  logic        tail_eof;
  logic        head_from_port;
  logic        head_from_tail;
  logic        tail_from_port;
  logic        head_clk;
  logic        tail_clk;

  logic        port_open;
  logic        stop;
  logic        stop_next;
  logic        close_transfer;
  logic [8:0]  port_col;
  logic        port_skip;
  logic        port_pixel;
  logic        short_transfer;
  logic        short_hold;
  logic        short_hold_next;
  logic        short_insert;
  logic        repeat_wait_next;
  logic        port_clk;

  logic        insert;
  logic        insert_pixel;
  logic        insert_repeat;
  logic        insert_flush;
  logic        begin_frame;
  logic        drain_done;
  logic        settle_done;
  logic        header_take;
  logic        payload_take;
  logic        repeat_closing;
  logic        repeat_closing_next;
  logic        settle_wait;

  logic [8:0]  next_col;
  logic [8:0]  next_out_col;
  logic [3:0]  next_bank;
  logic [2:0]  lead_rows;
  logic [2:0]  flush_row;
  logic        output_started;
  logic [2:0]  next_rows_above;
  logic [2:0]  next_rows_below;
  logic        column_zero;
  logic        column_last;
  logic        row_end;
  logic        flush_last;
  logic [9:0]  left_distance;
  logic [9:0]  right_distance;
  logic        position_clk;
  logic        tag_valid_clk;
  logic        tag_clk;
  logic        pixel_clk;

  logic        packet_config;
  logic        packet_grid;
  logic [8:0]  last_index;
  logic [8:0]  word_index;
  logic        word_last;
  logic [15:0] held_half;
  logic [8:0]  payload_index;
  logic [23:0] payload_word;
  logic        header_clk;
  logic        word_clk;
  logic        half_clk;
  logic        payload_clk;

  // input buffer
  assign transfer = pi_valid & pi_ready;
  assign head_from_tail = take & tail_valid;
  assign head_from_port = transfer & (!head_valid | (take & !tail_valid));
  assign tail_from_port = transfer & head_valid & !(take & !tail_valid);
  assign tail_valid_next = tail_from_port | (tail_valid & !take);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_from_port | head_from_tail | (head_valid & !take);
      tail_valid <= tail_valid_next;
    end
  end

  cac_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_from_port | head_from_tail),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // a waiting tail word always moves up before a port word
  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      head_data <= tail_data;
      head_sof  <= tail_sof;
      head_eol  <= tail_eol;
      head_eof  <= tail_eof;
    end else begin
      head_data <= pi_data;
      head_sof  <= pi_sof;
      head_eol  <= pi_eol;
      head_eof  <= pi_eof;
    end
  end

  cac_clock_gate tail_gate (
    .clk         (clk),
    .enable      (tail_from_port),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= pi_data;
    tail_sof  <= pi_sof;
    tail_eol  <= pi_eol;
    tail_eof  <= pi_eof;
  end

  // framing seen at the port
  // A word that closes an open frame stops the input at once, before the
  // framing state below has reached it, so that no word is accepted between
  // the close and the end of the drain.
  assign close_transfer = transfer & port_open & (pi_sof | pi_eof);
  assign stop_next = (stop | close_transfer) & !settle_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_open <= 1'b0;
      stop      <= 1'b0;
    end else begin
      if (transfer) begin
        port_open <= pi_sof ? !pi_eof : port_open & !pi_eof;
      end
      stop <= stop_next;
    end
  end

  // column of the next pixel at the port
  assign port_pixel = transfer & (pi_sof ? !pi_eof : port_open & !port_skip);

  cac_clock_gate port_gate (
    .clk         (clk),
    .enable      (transfer | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      port_col  <= 9'd0;
      port_skip <= 1'b0;
    end else if (pi_sof) begin
      port_col  <= pi_eol ? 9'd0 : 9'd1;
      port_skip <= 1'b0;
    end else if (port_pixel) begin
      port_col  <= pi_eol ? 9'd0 : port_col + 9'd1;
      port_skip <= !pi_eol & (port_col == 9'd511);
    end else if (pi_eol) begin
      port_skip <= 1'b0;
    end
  end

  // A word that ends a short line stops the input from its transfer until
  // only the last repeated position is left, so that no later word waits in
  // the input buffer through the repetition.
  assign short_transfer = port_pixel & pi_eol & !pi_eof & (pi_sof | (port_col != 9'd511));
  assign short_insert = insert_pixel & head_eol & !head_eof & !column_last;
  assign short_hold_next = short_hold ? !short_insert : short_transfer;
  assign repeat_wait_next = (mode_next == REPEAT) & (insert ? (next_col != 9'd510) : (next_col != 9'd511));

  always_ff @(posedge clk) begin
    if (rst) begin
      short_hold <= 1'b0;
    end else begin
      short_hold <= short_hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || early_reset) begin
      pi_ready <= 1'b0;
    end else begin
      pi_ready <= !stop_next & !short_hold_next & !repeat_wait_next & !tail_valid_next;
    end
  end

  // framing and packet state
  assign column_zero = next_col == 9'd0;
  assign column_last = next_col == 9'd511;
  assign row_end = next_col == 9'(LAG - 1);
  assign flush_last = (flush_row == 3'(LAG + 1)) & row_end;
  assign word_last = word_index == last_index;

  always_comb begin
    mode_next = mode;
    repeat_closing_next = repeat_closing;
    take = 1'b0;
    insert_pixel = 1'b0;
    insert_repeat = 1'b0;
    insert_flush = 1'b0;
    begin_frame = 1'b0;
    header_take = 1'b0;
    payload_take = 1'b0;
    drain_done = 1'b0;
    settle_done = 1'b0;

    case (mode)
      IDLE: begin
        if (head_valid && head_sof && !head_eof) begin
          take = pipe_en;
          insert_pixel = pipe_en;
          begin_frame = pipe_en;
        end else if (head_valid && head_sof) begin
          take = 1'b1;
          header_take = 1'b1;
          mode_next = PACKET;
        end else if (head_valid) begin
          take = 1'b1;
        end
      end

      FRAME: begin
        if (head_valid && head_sof && column_zero) begin
          mode_next = FLUSH;
        end else if (head_valid && head_sof) begin
          mode_next = REPEAT;
          repeat_closing_next = 1'b1;
        end else if (head_valid) begin
          take = pipe_en;
          insert_pixel = pipe_en;
        end
      end

      LINE_SKIP: begin
        if (head_valid && head_sof) begin
          mode_next = FLUSH;
        end else if (head_valid) begin
          take = 1'b1;
          if (head_eof) begin
            mode_next = FLUSH;
          end else if (head_eol) begin
            mode_next = FRAME;
          end
        end
      end

      REPEAT: begin
        insert_repeat = pipe_en;
        if (pipe_en && column_last && repeat_closing) begin
          mode_next = FLUSH;
        end else if (pipe_en && column_last) begin
          mode_next = FRAME;
        end
      end

      FLUSH: begin
        insert_flush = pipe_en;
        if (pipe_en && flush_last) begin
          mode_next = DRAIN;
        end
      end

      DRAIN: begin
        if (!live_valid && !downstream_busy) begin
          drain_done = 1'b1;
          mode_next = SETTLE;
        end
      end

      // Two cycles with the frame inactive let the line store read pair 0
      // before the next frame inserts column 0.
      SETTLE: begin
        if (settle_wait) begin
          settle_done = 1'b1;
          mode_next = IDLE;
        end
      end

      PACKET: begin
        if (head_valid && head_sof) begin
          mode_next = IDLE;
        end else if (head_valid) begin
          take = 1'b1;
          payload_take = 1'b1;
          if (head_eol) begin
            mode_next = IDLE;
          end else if (word_last) begin
            mode_next = PACKET_SKIP;
          end
        end
      end

      PACKET_SKIP: begin
        if (head_valid && head_sof) begin
          mode_next = IDLE;
        end else if (head_valid) begin
          take = 1'b1;
          if (head_eol) begin
            mode_next = IDLE;
          end
        end
      end

      default: begin
        mode_next = IDLE;
      end
    endcase

    // line end and frame close after a pixel
    if (insert_pixel) begin
      if (head_eof && column_last) begin
        mode_next = FLUSH;
      end else if (head_eof) begin
        mode_next = REPEAT;
        repeat_closing_next = 1'b1;
      end else if (head_eol && !column_last) begin
        mode_next = REPEAT;
        repeat_closing_next = 1'b0;
      end else if (!head_eol && column_last) begin
        mode_next = LINE_SKIP;
      end else begin
        mode_next = FRAME;
      end
    end
  end

  assign insert = insert_pixel | insert_repeat | insert_flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode           <= IDLE;
      repeat_closing <= 1'b0;
      settle_wait    <= 1'b0;
      frame_start    <= 1'b0;
      frame_active   <= 1'b0;
    end else begin
      mode           <= mode_next;
      repeat_closing <= repeat_closing_next;
      settle_wait    <= (mode == SETTLE) & !settle_wait;
      frame_start    <= begin_frame;
      if (begin_frame) begin
        frame_active <= 1'b1;
      end else if (drain_done) begin
        frame_active <= 1'b0;
      end
    end
  end

  // A word accepted in this cycle already requests its advance, so that it
  // reaches IN2 one cycle after the transfer. This puts pi_valid on the path
  // to the pipe_en registers.
  assign advance_request = head_valid | transfer | (mode == REPEAT) | (mode == FLUSH);
  assign busy = live_valid;

  // position of the next insert
  cac_clock_gate position_gate (
    .clk         (clk),
    .enable      (insert | drain_done | rst),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rst || drain_done) begin
      next_col        <= 9'd0;
      next_out_col    <= 9'(512 - LAG);
      next_bank       <= 4'd0;
      lead_rows       <= 3'd0;
      flush_row       <= 3'd1;
      output_started  <= 1'b0;
      next_rows_above <= 3'd0;
      next_rows_below <= 3'(LAG);
    end else begin
      next_col     <= next_col + 9'd1;
      next_out_col <= next_out_col + 9'd1;

      if (column_last) begin
        next_bank <= (next_bank == 4'(BANKS - 1)) ? 4'd0 : next_bank + 4'd1;
        flush_row <= insert_flush ? flush_row + 3'd1 : 3'd1;
        if (lead_rows != 3'(LAG + 1)) begin
          lead_rows <= lead_rows + 3'd1;
        end
      end

      // the next insert starts an output row
      if (row_end) begin
        output_started  <= output_started | (lead_rows == 3'(LAG));
        next_rows_below <= insert_flush ? next_rows_below - 3'd1 : 3'(LAG);
        if (!output_started) begin
          next_rows_above <= 3'd0;
        end else if (next_rows_above != 3'(RANGE + 1)) begin
          next_rows_above <= next_rows_above + 3'd1;
        end
      end
    end
  end

  // tag
  assign left_distance = {1'b0, next_out_col} - column_low;
  assign right_distance = column_end + ~{1'b0, next_out_col};

  cac_clock_gate tag_valid_gate (
    .clk         (clk),
    .enable      (pipe_en | rst),
    .test_enable (scan_en),
    .gated_clk   (tag_valid_clk)
  );

  always_ff @(posedge tag_valid_clk) begin
    if (rst) begin
      live_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      live_valid <= insert;
      out_valid  <= insert & output_started;
    end
  end

  cac_clock_gate tag_gate (
    .clk         (clk),
    .enable      (insert),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    live_col   <= next_col;
    live_write <= !insert_flush;
    live_bank  <= next_bank;
    rows_above <= next_rows_above;
    rows_below <= next_rows_below;
    out_inside <= ({1'b0, next_out_col} >= column_low) & ({1'b0, next_out_col} < column_end);
    cols_left  <= (left_distance > 10'(RANGE + 1)) ? 3'(RANGE + 1) : left_distance[2:0];
    cols_right <= (right_distance > 10'(LAG)) ? 3'(LAG) : right_distance[2:0];
    out_sof    <= (lead_rows == 3'(LAG)) & (next_col == 9'(LAG));
    out_eol    <= output_started & row_end;
    out_eof    <= insert_flush & flush_last;
  end

  cac_clock_gate pixel_gate (
    .clk         (clk),
    .enable      (insert_pixel),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    live_pixel <= head_data;
  end

  // packets
  cac_clock_gate header_gate (
    .clk         (clk),
    .enable      (header_take),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    packet_config <= (head_data[29:26] == 4'd1) & (head_data[8:0] == 9'd9);
    packet_grid   <= (head_data[29:26] == 4'd2) & (head_data[8:0] == 9'd320);
    last_index    <= head_data[8:0] - 9'd1;
  end

  cac_clock_gate word_gate (
    .clk         (clk),
    .enable      (header_take | payload_take),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_index <= header_take ? 9'd0 : word_index + 9'd1;
  end

  // the first word of a grid node waits for the second
  cac_clock_gate half_gate (
    .clk         (clk),
    .enable      (payload_take & !word_index[0]),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    held_half <= head_data[15:0];
  end

  cac_clock_gate payload_gate (
    .clk         (clk),
    .enable      (payload_take),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_index <= word_index;
    payload_word  <= head_data[23:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_write  <= 1'b0;
      config_commit <= 1'b0;
      grid_clear    <= 1'b0;
      grid_complete <= 1'b0;
      grid_write    <= 1'b0;
    end else begin
      config_write  <= payload_take & packet_config;
      config_commit <= payload_take & packet_config & head_eol & word_last;
      grid_clear    <= header_take & (head_data[29:26] == 4'd2);
      grid_complete <= payload_take & packet_grid & head_eol & word_last;
      grid_write    <= payload_take & packet_grid & word_index[0];
    end
  end

  assign config_index = payload_index[3:0];
  assign config_data = payload_word;
  assign grid_write_address = payload_index[8:1];
  assign grid_write_data = {payload_word[15:0], held_half};

endmodule
