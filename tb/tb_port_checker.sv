`timescale 1ns/1ps

module tb_port_checker
  import tb_vectors_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pi_ready,
  input  logic        po_valid,
  input  logic [29:0] po_data,
  input  logic        po_sof,
  input  logic        po_eol,
  input  logic        po_eof,
  input  logic        po_ready
);

  localparam int FALL_EDGES = 4;
  localparam int RISE_EDGES_MIN = 4;
  localparam int RISE_EDGES_MAX = 8;

  // rst_n starts low, so the power-on reset counts like any other
  int  edges_since_fall = 0;
  int  edges_since_rise = 0;
  bit  released = 1;
  bit  defined = 0;
  bit  markers_cleared = 0;

  bit          holding = 0;
  logic [33:0] held = '0;

  always @(negedge rst_n) begin
    edges_since_fall = 0;
    holding = 0;
  end

  always @(posedge rst_n) begin
    edges_since_rise = 0;
    released = 0;
  end

  // reset timing
  always @(posedge clk) begin
    if (!rst_n) begin
      if (edges_since_fall >= FALL_EDGES) begin
        if (pi_ready !== 1'b0 || po_valid !== 1'b0)
          fail($sformatf("%0d edges after rst_n fell: pi_ready %b po_valid %b", edges_since_fall, pi_ready,
                         po_valid));
        defined = 1;
        markers_cleared = 1;
      end
      edges_since_fall++;
    end else if (!released) begin
      if (edges_since_rise < RISE_EDGES_MIN && pi_ready !== 1'b0) begin
        fail($sformatf("pi_ready %b %0d edges after rst_n rose", pi_ready, edges_since_rise));
        released = 1;
      end else if (pi_ready === 1'b1) begin
        released = 1;
      end else if (edges_since_rise >= RISE_EDGES_MAX) begin
        fail($sformatf("pi_ready %b %0d edges after rst_n rose", pi_ready, edges_since_rise));
        released = 1;
      end
      if (po_valid !== 1'b0)
        fail($sformatf("po_valid %b %0d edges after rst_n rose", po_valid, edges_since_rise));
      edges_since_rise++;
    end
  end

  // no unknowns after reset
  always @(posedge clk) begin
    if (defined) begin
      if ($isunknown({pi_ready, po_valid}))
        fail($sformatf("unknown handshake: pi_ready %b po_valid %b", pi_ready, po_valid));
      else if (po_valid && $isunknown({po_data, po_sof, po_eol, po_eof}))
        fail($sformatf("unknown output word %h markers %b%b%b", po_data, po_sof, po_eol, po_eof));
    end
  end

  // markers low from reset to the first output
  always @(posedge clk) begin
    if (po_valid === 1'b1)
      markers_cleared = 0;
    if (markers_cleared && {po_sof, po_eol, po_eof} !== 3'b000)
      fail($sformatf("markers %b%b%b after reset before the first output", po_sof, po_eol, po_eof));
  end

  // stalled output holds
  always @(posedge clk) begin
    if (holding && rst_n && held !== {po_valid, po_sof, po_eol, po_eof, po_data})
      fail($sformatf("stalled output changed: %s, valid %b, was %s", describe(po_data, {po_sof, po_eol, po_eof}),
                     po_valid, describe(held[29:0], held[32:30])));
    holding = rst_n && po_valid === 1'b1 && po_ready === 1'b0;
    held = {1'b1, po_sof, po_eol, po_eof, po_data};
  end

endmodule
