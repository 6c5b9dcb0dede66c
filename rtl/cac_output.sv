module cac_output #(
  parameter int BUFFER_DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        early_reset,
  input  logic        scan_en,
  input  logic        pipe_en,

  input  logic        dt_valid,
  input  logic        dt_inside,
  input  logic        dt_sof,
  input  logic        dt_eol,
  input  logic        dt_eof,
  input  logic [9:0]  red_sample,
  input  logic [11:0] red_detail,
  input  logic [9:0]  red_min,
  input  logic [9:0]  red_max,
  input  logic [9:0]  blue_sample,
  input  logic [11:0] blue_detail,
  input  logic [9:0]  blue_min,
  input  logic [9:0]  blue_max,
  input  logic [29:0] centre_pixel,
  input  logic [9:0]  margin,

  output logic        busy,
  output logic        out2_valid,
  output logic [2:0]  buffer_level,

  output logic        po_valid,
  input  logic        po_ready,
  output logic [29:0] po_data,
  output logic        po_sof,
  output logic        po_eol,
  output logic        po_eof
);

  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(BUFFER_DEPTH - 1);

  typedef struct packed {
    logic       under;
    logic       over;
    logic [9:0] low;
    logic [9:0] high;
    logic [9:0] sum;
  } clamp_t;

  logic        out1_valid;
  logic        out1_inside;
  logic        out1_sof;
  logic        out1_eol;
  logic        out1_eof;
  clamp_t      out1_red;
  clamp_t      out1_blue;
  logic [29:0] out1_centre;
  logic [32:0] out2_word;
  logic        valid_clk;
  logic        out1_clk;
  logic        out2_clk;

  logic [32:0]             stored_word [BUFFER_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;
  logic                    push;
  logic                    load;
  logic                    marker_clk;
  logic                    transfer;
  logic                    transfer_last;
  logic [32:0]             port_word;
  logic                    port_clk;

  // Each limit test is a single sum of the operands, so that no comparator
  // waits for an adder. The 0..1023 clamp is folded into the two limits.
  function automatic clamp_t clamp_terms(
    input logic [9:0]  sample,
    input logic [11:0] detail,
    input logic [9:0]  minimum,
    input logic [9:0]  maximum,
    input logic [9:0]  allowance
  );
    logic signed [12:0] sum;
    logic signed [12:0] detail_wide;
    logic signed [10:0] low_wide;
    logic [10:0]        high_wide;
    clamp_t             terms;

    detail_wide = $signed({detail[11], detail});
    sum = $signed({3'b000, sample}) + detail_wide;
    low_wide = $signed({1'b0, minimum}) - $signed({1'b0, allowance});
    high_wide = {1'b0, maximum} + {1'b0, allowance};

    terms.under = sum[12]
                  | ($signed({3'b000, sample}) + detail_wide - $signed({3'b000, minimum}) + $signed({3'b000, allowance})
                     < 13'sd0);
    terms.over = (!sum[12] & (sum[11:10] != 2'b00))
                 | ($signed({3'b000, maximum}) + $signed({3'b000, allowance}) - $signed({3'b000, sample}) - detail_wide
                    < 13'sd0);
    terms.low = low_wide[10] ? 10'd0 : low_wide[9:0];
    terms.high = high_wide[10] ? 10'd1023 : high_wide[9:0];
    terms.sum = sum[9:0];
    return terms;
  endfunction

  function automatic logic [9:0] clamped(input clamp_t terms);
    if (terms.under) begin
      return terms.low;
    end else if (terms.over) begin
      return terms.high;
    end else begin
      return terms.sum;
    end
  endfunction

  // stage valid bits
  cac_clock_gate valid_gate (
    .clk         (clk),
    .enable      (pipe_en | rst),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      out1_valid <= 1'b0;
      out2_valid <= 1'b0;
    end else begin
      out1_valid <= dt_valid;
      out2_valid <= out1_valid;
    end
  end

  assign busy = out1_valid | out2_valid;

  // sum and clamp limits
  cac_clock_gate out1_gate (
    .clk         (clk),
    .enable      (pipe_en & dt_valid),
    .test_enable (scan_en),
    .gated_clk   (out1_clk)
  );

  always_ff @(posedge out1_clk) begin
    out1_red    <= clamp_terms(red_sample, red_detail, red_min, red_max, margin);
    out1_blue   <= clamp_terms(blue_sample, blue_detail, blue_min, blue_max, margin);
    out1_centre <= centre_pixel;
    out1_inside <= dt_inside;
    out1_sof    <= dt_sof;
    out1_eol    <= dt_eol;
    out1_eof    <= dt_eof;
  end

  // clamp and pass-through
  cac_clock_gate out2_gate (
    .clk         (clk),
    .enable      (pipe_en & out1_valid),
    .test_enable (scan_en),
    .gated_clk   (out2_clk)
  );

  always_ff @(posedge out2_clk) begin
    if (out1_inside) begin
      out2_word <= {out1_sof, out1_eol, out1_eof, clamped(out1_red), out1_centre[19:10], clamped(out1_blue)};
    end else begin
      out2_word <= {out1_sof, out1_eol, out1_eof, out1_centre};
    end
  end

  // output buffer
  // Every pushed pixel is written to the buffer. When the buffer is empty the
  // port register takes the pixel directly, and the read pointer steps past
  // the copy in the same cycle.
  assign push = pipe_en & out2_valid;
  assign load = (!po_valid | po_ready) & ((stored != '0) | push);
  assign transfer = po_valid & po_ready;

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : buffer_entry
    logic entry_clk;

    cac_clock_gate entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [32:0] word;

    always_ff @(posedge entry_clk) begin
      word <= out2_word;
    end

    assign stored_word[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      buffer_level  <= 3'd0;
      transfer_last <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      stored        <= stored + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(load);
      buffer_level  <= buffer_level + 3'(push) - 3'(transfer_last);
      transfer_last <= transfer;
    end
  end

  // port registers
  assign port_word = (stored != '0) ? stored_word[read_pointer] : out2_word;

  cac_clock_gate port_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    po_data <= port_word[29:0];
  end

  // markers are reset so that no control output is unknown after reset
  cac_clock_gate marker_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk) begin
    if (rst) begin
      po_sof <= 1'b0;
      po_eol <= 1'b0;
      po_eof <= 1'b0;
    end else begin
      po_sof <= port_word[32];
      po_eol <= port_word[31];
      po_eof <= port_word[30];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || early_reset) begin
      po_valid <= 1'b0;
    end else begin
      po_valid <= load | (po_valid & !po_ready);
    end
  end

endmodule
