module cac_pipe_ctrl #(
  parameter int BUFFER_DEPTH = 3
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       input_request,
  input  logic       input_busy,
  input  logic       gather_busy,
  input  logic       resample_busy,
  input  logic       detail_busy,
  input  logic       output_busy,
  input  logic       out2_valid,
  input  logic [2:0] buffer_level,
  output logic       downstream_busy,
  output logic       pipe_en_centre,
  output logic       pipe_en_south
);

  logic [3:0] committed;
  logic       room;
  logic       enable_next;

  assign downstream_busy = gather_busy | resample_busy | detail_busy | output_busy;

  // The level sees port transfers one cycle late. The limit leaves room for
  // the pixel entering the buffer now and the one that this enable admits.
  assign committed = {1'b0, buffer_level} + {3'b000, pipe_en_centre & out2_valid};
  assign room = committed <= 4'(BUFFER_DEPTH);

  assign enable_next = !rst & room & (input_request | input_busy | downstream_busy);

  // one copy for each region, kept apart through synthesis
  (* keep *)
  always_ff @(posedge clk) begin
    pipe_en_centre <= enable_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    pipe_en_south <= enable_next;
  end

endmodule
