`timescale 1ns/1ps

module tb_ready_generator
  import tb_vectors_pkg::*;
(
  input  logic clk,
  input  int   mode,
  input  int   percent,
  output logic po_ready
);

  localparam int READY_BURSTS = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_SINGLE = 3;

  localparam int BURST_MAX = 40;

  int   burst = 0;
  logic ready_next = 1'b1;

  initial po_ready = 1'b1;

  always @(posedge clk) begin
    #(period_ns * DRIVE_SKEW);
    po_ready = ready_next;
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
