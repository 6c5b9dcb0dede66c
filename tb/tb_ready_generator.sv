`timescale 1ns/1ps

module tb_ready_generator
  import tb_vectors_pkg::*;
(
  input  logic clk,
  input  int   mode,
  input  int   percent,
  input  logic po_valid,
  input  logic po_eof,
  output logic po_ready
);

  localparam int BURST_MAX = 40;

  int   burst = 0;
  logic ready_next = 1'b1;
  bit   last_stalled = 0;
  int   last_wait = 0;

  initial po_ready = 1'b1;

  // In READY_LAST mode po_ready falls in the first cycle in which a frame's last pixel is on
  // the port, and stays low for as many cycles as the mode's second value gives.
  always @(posedge clk) begin
    if (po_valid === 1'b1 && po_ready === 1'b1)
      last_stalled = 0;

    #(period_ns * DRIVE_SKEW);
    if (mode == READY_LAST && po_valid === 1'b1 && po_eof === 1'b1 && !last_stalled) begin
      last_stalled = 1;
      last_wait = percent;
    end

    if (ready_hold > 0) begin
      ready_hold--;
      po_ready = 1'b0;
    end else if (last_wait > 0) begin
      last_wait--;
      po_ready = 1'b0;
    end else begin
      po_ready = ready_next;
    end
  end

  always @(posedge clk) begin
    case (mode)
      READY_BURSTS: begin
        if (burst > 0) begin
          burst <= burst - 1;
          ready_next <= 1'b0;
        end else if ($urandom_range(99) < percent) begin
          burst <= $urandom_range(BURST_MAX, 1) - 1;
          ready_next <= 1'b0;
        end else begin
          ready_next <= 1'b1;
        end
      end

      READY_TOGGLE: ready_next <= !ready_next;

      // never two low cycles in a row
      READY_SINGLE: ready_next <= !ready_next || $urandom_range(99) >= percent;

      default: ready_next <= 1'b1;
    endcase
  end

endmodule
