module nlss_diffusion #(
  parameter CYCLES_PER_PIXEL = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] in_data,
  input  wire        in_valid,
  output wire        in_ready,
  input  wire        in_last,
  input  wire        in_user,
  output wire [31:0] out_data,
  output wire        out_valid,
  input  wire        out_ready,
  output wire        out_last,
  output wire        out_user,
  input  wire [15:0] cfg_step,
  input  wire [15:0] cfg_inv_k2,
  input  wire        cfg_recompute,
  input  wire [9:0]  cfg_width,
  input  wire [8:0]  cfg_height,
  output wire [15:0] grad_data,
  output wire        grad_valid,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  reg reset;

  wire [31:0]  pixel;
  wire         pixel_user;
  wire         pixel_valid;
  wire         pixel_pop;
  wire         out_space;
  wire [31:0]  out_pixel;

  wire [15:0]  step;
  wire [15:0]  inv_k2;
  wire         recompute;
  wire         advance;
  wire         pass_active;

  wire [7:0]   read_address;
  wire         read_tag;
  wire         capture_tag;
  wire         write_tag;
  wire         write_input_tag;
  wire         first_row_tag;
  wire         flush_tag;
  wire         odd_tag;
  wire         pair_start_tag;
  wire         write_update_tag;
  wire         update_start_tag;
  wire         last_tag5;
  wire         first_tag6;
  wire         last_tag6;
  wire         first_tag7;
  wire         last_tag7;
  wire         first_tag9;
  wire         last_tag9;
  wire         gradient_tag13;
  wire         first_tag16;
  wire         last_tag16;
  wire         top_tag16;
  wire         bottom_tag16;
  wire         out_tag21;
  wire         pixel_last;
  wire         pixel_first;

  wire [383:0] read_words;
  wire [63:0]  input_pair;
  wire [139:0] column_levels;
  wire [31:0]  centre_right;
  wire [31:0]  centre;
  wire [31:0]  centre_left;
  wire [31:0]  upper;
  wire [19:0]  lower_level;
  wire [19:0]  lower_level_late;
  wire [11:0]  lower_conductance;

  wire [59:0]  smooth;
  wire [59:0]  edge_left;
  wire [59:0]  edge_right;
  wire [11:0]  conductance;
  wire [11:0]  conductance_late;

  // the chains are stitched after placement
  assign scan_out = 4'd0;

  // the only free-running flop; it opens every gate while reset is held
  always @(posedge clk) begin
    reset <= !rst_n;
  end

  nlss_skid_buffer #(
    .WIDTH (33)
  ) u_input (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_data   ({in_user, in_data}),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .out_data  ({pixel_user, pixel}),
    .out_valid (pixel_valid),
    .out_ready (pixel_pop)
  );

  nlss_diff_control #(
    .CYCLES_PER_PIXEL (CYCLES_PER_PIXEL)
  ) u_control (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .cfg_step         (cfg_step),
    .cfg_inv_k2       (cfg_inv_k2),
    .cfg_recompute    (cfg_recompute),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .step             (step),
    .inv_k2           (inv_k2),
    .recompute        (recompute),
    .pixel_valid      (pixel_valid),
    .pixel_user       (pixel_user),
    .pixel_pop        (pixel_pop),
    .out_space        (out_space),
    .advance          (advance),
    .pass_active      (pass_active),
    .read_address     (read_address),
    .read_tag         (read_tag),
    .capture_tag      (capture_tag),
    .write_tag        (write_tag),
    .write_input_tag  (write_input_tag),
    .first_row_tag    (first_row_tag),
    .flush_tag        (flush_tag),
    .odd_tag          (odd_tag),
    .pair_start_tag   (pair_start_tag),
    .write_update_tag (write_update_tag),
    .update_start_tag (update_start_tag),
    .last_tag5        (last_tag5),
    .first_tag6       (first_tag6),
    .last_tag6        (last_tag6),
    .first_tag7       (first_tag7),
    .last_tag7        (last_tag7),
    .first_tag9       (first_tag9),
    .last_tag9        (last_tag9),
    .gradient_tag13   (gradient_tag13),
    .first_tag16      (first_tag16),
    .last_tag16       (last_tag16),
    .top_tag16        (top_tag16),
    .bottom_tag16     (bottom_tag16),
    .out_tag21        (out_tag21),
    .out_last         (pixel_last),
    .out_user         (pixel_first)
  );

  nlss_diff_linebuf u_linebuf (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .advance          (advance),
    .pass_active      (pass_active),
    .read_address     (read_address),
    .read_tag         (read_tag),
    .capture_tag      (capture_tag),
    .write_tag        (write_tag),
    .write_input_tag  (write_input_tag),
    .first_row_tag    (first_row_tag),
    .pair_start_tag   (pair_start_tag),
    .write_update_tag (write_update_tag),
    .update_start_tag (update_start_tag),
    .input_pair       (input_pair),
    .update_pair      ({conductance, lower_level, conductance_late, lower_level_late}),
    .read_words       (read_words)
  );

  nlss_diff_window u_window (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .advance           (advance),
    .pixel             (pixel),
    .read_words        (read_words),
    .odd_tag           (odd_tag),
    .flush_tag         (flush_tag),
    .input_pair        (input_pair),
    .column_levels     (column_levels),
    .centre_right      (centre_right),
    .centre            (centre),
    .centre_left       (centre_left),
    .upper             (upper),
    .lower_level       (lower_level),
    .lower_level_late  (lower_level_late),
    .lower_conductance (lower_conductance)
  );

  nlss_diff_smooth u_smooth (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .enable        (advance & recompute),
    .column_levels (column_levels),
    .last_tag5     (last_tag5),
    .first_tag6    (first_tag6),
    .last_tag6     (last_tag6),
    .first_tag7    (first_tag7),
    .last_tag7     (last_tag7),
    .smooth        (smooth),
    .edge_left     (edge_left),
    .edge_right    (edge_right)
  );

  nlss_diff_gradient u_gradient (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .advance         (advance),
    .recompute       (recompute),
    .smooth          (smooth),
    .edge_left       (edge_left),
    .edge_right      (edge_right),
    .first_tag9      (first_tag9),
    .last_tag9       (last_tag9),
    .gradient_tag13  (gradient_tag13),
    .gradient_square (grad_data),
    .grad_valid      (grad_valid)
  );

  nlss_diff_conductance u_conductance (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .advance           (advance),
    .recompute         (recompute),
    .gradient_square   (grad_data),
    .inv_k2            (inv_k2),
    .lower_conductance (lower_conductance),
    .conductance       (conductance),
    .conductance_late  (conductance_late)
  );

  nlss_diff_update u_update (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .advance           (advance),
    .step              (step),
    .centre_right      (centre_right),
    .centre            (centre),
    .centre_left       (centre_left),
    .upper             (upper),
    .lower_level       (lower_level),
    .lower_conductance (conductance),
    .first_tag16       (first_tag16),
    .last_tag16        (last_tag16),
    .top_tag16         (top_tag16),
    .bottom_tag16      (bottom_tag16),
    .out_pixel         (out_pixel)
  );

  nlss_skid_buffer #(
    .WIDTH (34)
  ) u_output (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_data   ({pixel_first, pixel_last, out_pixel}),
    .in_valid  (advance & out_tag21),
    .in_ready  (out_space),
    .out_data  ({out_user, out_last, out_data}),
    .out_valid (out_valid),
    .out_ready (out_ready)
  );

endmodule
