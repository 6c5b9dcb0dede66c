module cac_window #(
  parameter int RANGE = 3,
  localparam int LANES = 2 * RANGE + 4,
  localparam int SLOTS = LANES
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      pipe_en,
  input  logic                      live_valid,
  input  logic [LANES*30-1:0]       column,
  output logic [LANES*SLOTS*30-1:0] window
);

  logic insert;

  assign insert = pipe_en & live_valid;

  // one clock gate per lane
  for (genvar m = 0; m < LANES; m++) begin : g_lane
    logic                  lane_clk;
    logic [SLOTS*30-1:0]   slots;

    cac_clock_gate u_lane_gate (
      .clk(clk),
      .enable(insert),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      slots <= {column[m*30 +: 30], slots[SLOTS*30-1:30]};
    end

    assign window[m*SLOTS*30 +: SLOTS*30] = slots;
  end

endmodule
