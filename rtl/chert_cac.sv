module chert_cac #(
  parameter int RANGE = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        pi_valid,
  output logic        pi_ready,
  input  logic [29:0] pi_data,
  input  logic        pi_sof,
  input  logic        pi_eol,
  input  logic        pi_eof,
  output logic        po_valid,
  input  logic        po_ready,
  output logic [29:0] po_data,
  output logic        po_sof,
  output logic        po_eol,
  output logic        po_eof
);

  localparam int LANES = 2 * RANGE + 4;
  localparam int SLOTS = LANES;
  localparam int OUTPUT_DEPTH = 3;

  logic        reset_synced_n;
  logic        reset_early;
  logic        reset_centre;
  logic        reset_east;
  logic        reset_south;
  logic        pipe_en_centre;
  logic        pipe_en_south;

  logic        input_request;
  logic        input_busy;
  logic        gather_busy;
  logic        resample_busy;
  logic        detail_busy;
  logic        output_busy;
  logic        downstream_busy;
  logic        out2_valid;
  logic [2:0]  buffer_level;

  logic        live_valid;
  logic [29:0] live_pixel;
  logic [8:0]  live_col;
  logic        live_write;
  logic [3:0]  live_bank;
  logic        out_valid;
  logic [2:0]  rows_above;
  logic [2:0]  rows_below;
  logic [2:0]  cols_left;
  logic [2:0]  cols_right;
  logic        out_inside;
  logic        out_sof;
  logic        out_eol;
  logic        out_eof;
  logic        frame_start;
  logic        frame_active;

  logic          config_write;
  logic [3:0]    config_index;
  logic [23:0]   config_data;
  logic          config_commit;
  logic          grid_clear;
  logic          grid_complete;
  logic          grid_write;
  logic [7:0]    grid_write_address;
  logic [31:0]   grid_write_data;
  logic [12:0]   x0;
  logic [9:0]    column_low;
  logic [9:0]    column_end;
  logic [127:0]  weight_table;
  logic [3:0]    shift;
  logic [9:0]    margin;
  logic          grid_valid;

  logic [LANES*30-1:0]       column;
  logic [LANES*SLOTS*30-1:0] window;

  logic        offset_valid;
  logic        offset_pop;
  logic [6:0]  red_dx;
  logic [6:0]  red_dy;
  logic [6:0]  blue_dx;
  logic [6:0]  blue_dy;
  logic        ram_read;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;

  logic         g2_valid;
  logic         g2_inside;
  logic         g2_sof;
  logic         g2_eol;
  logic         g2_eof;
  logic [159:0] g2_red_window;
  logic [159:0] g2_blue_window;
  logic [249:0] g2_green_window;
  logic [15:0]  g2_red_fx;
  logic [3:0]   g2_red_fy;
  logic [15:0]  g2_blue_fx;
  logic [3:0]   g2_blue_fy;
  logic [29:0]  g2_centre_pixel;

  logic        rs_valid;
  logic        rs_inside;
  logic        rs_sof;
  logic        rs_eol;
  logic        rs_eof;
  logic [89:0] rs_red_patch;
  logic [89:0] rs_blue_patch;
  logic [89:0] rs_green_patch;
  logic [9:0]  rs_green_low;
  logic [29:0] rs_centre_pixel;

  logic        dt_valid;
  logic        dt_inside;
  logic        dt_sof;
  logic        dt_eol;
  logic        dt_eof;
  logic [9:0]  dt_red_sample;
  logic [11:0] dt_red_detail;
  logic [9:0]  dt_red_min;
  logic [9:0]  dt_red_max;
  logic [9:0]  dt_blue_sample;
  logic [11:0] dt_blue_detail;
  logic [9:0]  dt_blue_min;
  logic [9:0]  dt_blue_max;
  logic [29:0] dt_centre_pixel;

  assign scan_out = 8'd0;

  // reset
  cac_sync reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (reset_synced_n)
  );

  assign reset_early = !reset_synced_n;

  // one copy for each region, kept apart through synthesis
  (* keep *)
  always_ff @(posedge clk) begin
    reset_centre <= reset_early;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_east <= reset_early;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_south <= reset_early;
  end

  // stream control
  cac_pipe_ctrl #(
    .BUFFER_DEPTH (OUTPUT_DEPTH)
  ) pipe_ctrl (
    .clk             (clk),
    .rst             (reset_centre),
    .input_request   (input_request),
    .input_busy      (input_busy),
    .gather_busy     (gather_busy),
    .resample_busy   (resample_busy),
    .detail_busy     (detail_busy),
    .output_busy     (output_busy),
    .out2_valid      (out2_valid),
    .buffer_level    (buffer_level),
    .downstream_busy (downstream_busy),
    .pipe_en_centre  (pipe_en_centre),
    .pipe_en_south   (pipe_en_south)
  );

  cac_input #(
    .RANGE (RANGE)
  ) input_unit (
    .clk                (clk),
    .rst                (reset_centre),
    .early_reset        (reset_early),
    .scan_en            (scan_en),
    .pipe_en            (pipe_en_centre),
    .pi_valid           (pi_valid),
    .pi_ready           (pi_ready),
    .pi_data            (pi_data),
    .pi_sof             (pi_sof),
    .pi_eol             (pi_eol),
    .pi_eof             (pi_eof),
    .column_low         (column_low),
    .column_end         (column_end),
    .downstream_busy    (downstream_busy),
    .advance_request    (input_request),
    .busy               (input_busy),
    .live_valid         (live_valid),
    .live_pixel         (live_pixel),
    .live_col           (live_col),
    .live_write         (live_write),
    .live_bank          (live_bank),
    .out_valid          (out_valid),
    .rows_above         (rows_above),
    .rows_below         (rows_below),
    .cols_left          (cols_left),
    .cols_right         (cols_right),
    .out_inside         (out_inside),
    .out_sof            (out_sof),
    .out_eol            (out_eol),
    .out_eof            (out_eof),
    .frame_start        (frame_start),
    .frame_active       (frame_active),
    .config_write       (config_write),
    .config_index       (config_index),
    .config_data        (config_data),
    .config_commit      (config_commit),
    .grid_clear         (grid_clear),
    .grid_complete      (grid_complete),
    .grid_write         (grid_write),
    .grid_write_address (grid_write_address),
    .grid_write_data    (grid_write_data)
  );

  cac_config config_unit (
    .clk           (clk),
    .rst           (reset_centre),
    .scan_en       (scan_en),
    .config_write  (config_write),
    .config_index  (config_index),
    .config_data   (config_data),
    .config_commit (config_commit),
    .grid_clear    (grid_clear),
    .grid_complete (grid_complete),
    .x0            (x0),
    .column_low    (column_low),
    .column_end    (column_end),
    .weight_table  (weight_table),
    .shift         (shift),
    .margin        (margin),
    .grid_valid    (grid_valid)
  );

  // line store and window
  cac_line_buffer #(
    .RANGE (RANGE)
  ) line_buffer (
    .clk          (clk),
    .rst          (reset_centre),
    .scan_en      (scan_en),
    .pipe_en      (pipe_en_centre),
    .frame_active (frame_active),
    .live_valid   (live_valid),
    .live_pixel   (live_pixel),
    .live_col     (live_col),
    .live_write   (live_write),
    .live_bank    (live_bank),
    .column       (column)
  );

  cac_window #(
    .RANGE (RANGE)
  ) window_unit (
    .clk        (clk),
    .scan_en    (scan_en),
    .pipe_en    (pipe_en_centre),
    .live_valid (live_valid),
    .column     (column),
    .window     (window)
  );

  // grid
  cac_grid_interp #(
    .RANGE (RANGE)
  ) grid_interp (
    .clk                (clk),
    .rst                (reset_east),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .frame_active       (frame_active),
    .x0                 (x0),
    .grid_valid         (grid_valid),
    .grid_write         (grid_write),
    .grid_write_address (grid_write_address),
    .grid_write_data    (grid_write_data),
    .offset_pop         (offset_pop),
    .ram_read_data      (ram_read_data),
    .offset_valid       (offset_valid),
    .red_dx             (red_dx),
    .red_dy             (red_dy),
    .blue_dx            (blue_dx),
    .blue_dy            (blue_dy),
    .ram_read           (ram_read),
    .ram_write          (ram_write),
    .ram_address        (ram_address),
    .ram_write_data     (ram_write_data)
  );

  cac_grid_ram grid_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (ram_read),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // datapath
  cac_gather #(
    .RANGE (RANGE)
  ) gather (
    .clk           (clk),
    .rst           (reset_centre),
    .scan_en       (scan_en),
    .pipe_en       (pipe_en_centre),
    .tag_valid     (live_valid),
    .tag_out_valid (out_valid),
    .tag_live_bank (live_bank),
    .rows_above    (rows_above),
    .rows_below    (rows_below),
    .cols_left     (cols_left),
    .cols_right    (cols_right),
    .tag_inside    (out_inside),
    .tag_sof       (out_sof),
    .tag_eol       (out_eol),
    .tag_eof       (out_eof),
    .offset_valid  (offset_valid),
    .red_dx        (red_dx),
    .red_dy        (red_dy),
    .blue_dx       (blue_dx),
    .blue_dy       (blue_dy),
    .window        (window),
    .offset_pop    (offset_pop),
    .busy          (gather_busy),
    .g2_valid      (g2_valid),
    .g2_inside     (g2_inside),
    .g2_sof        (g2_sof),
    .g2_eol        (g2_eol),
    .g2_eof        (g2_eof),
    .red_window    (g2_red_window),
    .blue_window   (g2_blue_window),
    .green_window  (g2_green_window),
    .red_fx        (g2_red_fx),
    .red_fy        (g2_red_fy),
    .blue_fx       (g2_blue_fx),
    .blue_fy       (g2_blue_fy),
    .centre_pixel  (g2_centre_pixel)
  );

  cac_resample #(
    .RANGE (RANGE)
  ) resample (
    .clk              (clk),
    .rst              (reset_centre),
    .scan_en          (scan_en),
    .pipe_en          (pipe_en_centre),
    .g2_valid         (g2_valid),
    .g2_inside        (g2_inside),
    .g2_sof           (g2_sof),
    .g2_eol           (g2_eol),
    .g2_eof           (g2_eof),
    .red_window       (g2_red_window),
    .blue_window      (g2_blue_window),
    .green_window     (g2_green_window),
    .red_fx           (g2_red_fx),
    .red_fy           (g2_red_fy),
    .blue_fx          (g2_blue_fx),
    .blue_fy          (g2_blue_fy),
    .centre_pixel     (g2_centre_pixel),
    .busy             (resample_busy),
    .rs_valid         (rs_valid),
    .rs_inside        (rs_inside),
    .rs_sof           (rs_sof),
    .rs_eol           (rs_eol),
    .rs_eof           (rs_eof),
    .red_patch        (rs_red_patch),
    .blue_patch       (rs_blue_patch),
    .green_patch      (rs_green_patch),
    .green_low        (rs_green_low),
    .rs_centre_pixel  (rs_centre_pixel)
  );

  cac_detail detail (
    .clk             (clk),
    .rst             (reset_centre),
    .scan_en         (scan_en),
    .pipe_en         (pipe_en_centre),
    .rs_valid        (rs_valid),
    .rs_inside       (rs_inside),
    .rs_sof          (rs_sof),
    .rs_eol          (rs_eol),
    .rs_eof          (rs_eof),
    .red_patch       (rs_red_patch),
    .blue_patch      (rs_blue_patch),
    .green_patch     (rs_green_patch),
    .green_low       (rs_green_low),
    .rs_centre_pixel (rs_centre_pixel),
    .weight_table    (weight_table),
    .shift           (shift),
    .busy            (detail_busy),
    .dt_valid        (dt_valid),
    .dt_inside       (dt_inside),
    .dt_sof          (dt_sof),
    .dt_eol          (dt_eol),
    .dt_eof          (dt_eof),
    .red_sample      (dt_red_sample),
    .red_detail      (dt_red_detail),
    .red_min         (dt_red_min),
    .red_max         (dt_red_max),
    .blue_sample     (dt_blue_sample),
    .blue_detail     (dt_blue_detail),
    .blue_min        (dt_blue_min),
    .blue_max        (dt_blue_max),
    .centre_pixel    (dt_centre_pixel)
  );

  // output
  cac_output #(
    .BUFFER_DEPTH (OUTPUT_DEPTH)
  ) output_unit (
    .clk          (clk),
    .rst          (reset_south),
    .early_reset  (reset_early),
    .scan_en      (scan_en),
    .pipe_en      (pipe_en_south),
    .dt_valid     (dt_valid),
    .dt_inside    (dt_inside),
    .dt_sof       (dt_sof),
    .dt_eol       (dt_eol),
    .dt_eof       (dt_eof),
    .red_sample   (dt_red_sample),
    .red_detail   (dt_red_detail),
    .red_min      (dt_red_min),
    .red_max      (dt_red_max),
    .blue_sample  (dt_blue_sample),
    .blue_detail  (dt_blue_detail),
    .blue_min     (dt_blue_min),
    .blue_max     (dt_blue_max),
    .centre_pixel (dt_centre_pixel),
    .margin       (margin),
    .busy         (output_busy),
    .out2_valid   (out2_valid),
    .buffer_level (buffer_level),
    .po_valid     (po_valid),
    .po_ready     (po_ready),
    .po_data      (po_data),
    .po_sof       (po_sof),
    .po_eol       (po_eol),
    .po_eof       (po_eof)
  );

endmodule
