module nlss_diff_linebuf (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         advance,
  input  wire         pass_active,

  input  wire [7:0]   read_address,
  input  wire         read_tag,
  input  wire         capture_tag,
  input  wire         write_tag,
  input  wire         write_input_tag,
  input  wire         first_row_tag,
  input  wire         pair_start_tag,
  input  wire         write_update_tag,
  input  wire         update_start_tag,

  input  wire [63:0]  input_pair,
  input  wire [63:0]  update_pair,
  output wire [383:0] read_words
);

  reg  [7:0]   shift_count;
  reg  [7:0]   update_count;

  wire [383:0] read_data;
  wire [5:0]   write_request;
  wire [5:0]   chip_enable;
  wire [383:0] write_data;
  wire [47:0]  address;
  wire [5:0]   capture_clk;
  wire         shift_count_clk;
  wire         update_count_clk;

  // write addresses restart with the first pair of every row
  wire [7:0] shift_address = pair_start_tag ? 8'd0 : shift_count;
  wire [7:0] update_address = update_start_tag ? 8'd0 : update_count;

  wire read_request = advance & read_tag;
  wire shift_write = advance & write_tag;
  wire input_write = advance & write_input_tag;
  wire update_write = advance & write_update_tag;
  wire first_row_write = shift_write & first_row_tag;

  // buffer 0 takes the input row
  assign write_request[0] = input_write;
  assign write_data[63:0] = input_pair;
  assign address[7:0] = write_input_tag ? shift_address : read_address;

  // buffers 1, 2, 4 and 5 take the row read from the buffer before them
  // the first row of a pass goes into every buffer, which replicates it above the image
  genvar j;
  generate
    for (j = 1; j < 6; j = j + 1) begin : g_shift
      if (j != 3) begin : g_plain
        assign write_request[j] = shift_write;
        assign write_data[64*j+63:64*j] = first_row_tag ? input_pair : read_words[64*j-1:64*j-64];
        assign address[8*j+7:8*j] = write_tag ? shift_address : read_address;
      end
    end
  endgenerate

  // buffer 3 takes row y-3 with its new conductance, 16 slots after reading it
  assign write_request[3] = first_row_write | update_write;
  assign write_data[255:192] = write_update_tag ? update_pair : input_pair;
  assign address[31:24] = write_update_tag ? update_address : (write_tag & first_row_tag) ? shift_address : read_address;

  generate
    for (j = 0; j < 6; j = j + 1) begin : g_buffer
      reg [63:0] captured;

      assign chip_enable[j] = read_request | write_request[j];

      nlss_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (chip_enable[j]),
        .we    (write_request[j]),
        .addr  (address[8*j+7:8*j]),
        .wdata (write_data[64*j+63:64*j]),
        .rdata (read_data[64*j+63:64*j])
      );

      nlss_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (advance & capture_tag | reset),
        .test_enable (scan_en),
        .gated_clk   (capture_clk[j])
      );

      // the macro holds its read data until the next read, so a stall before the capture loses nothing
      always @(posedge capture_clk[j]) begin
        captured <= read_data[64*j+63:64*j];
      end

      assign read_words[64*j+63:64*j] = captured;
    end
  endgenerate

  nlss_clock_gate u_shift_count_gate (
    .clk         (clk),
    .enable      (shift_write | reset),
    .test_enable (scan_en),
    .gated_clk   (shift_count_clk)
  );

  nlss_clock_gate u_update_count_gate (
    .clk         (clk),
    .enable      (update_write | reset),
    .test_enable (scan_en),
    .gated_clk   (update_count_clk)
  );

  always @(posedge shift_count_clk) begin
    shift_count <= shift_address + 8'd1;
  end

  always @(posedge update_count_clk) begin
    update_count <= update_address + 8'd1;
  end

  // one port: a read and a write never meet, and the buffers rest outside a pass. The checks wait
  // for a first reset, since the control flops hold any value before it.
  reg checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
    if (checks_armed === 1'b1 && !reset) begin
      assert ((write_request & {6{read_request}}) == 6'd0);
      assert (!(first_row_write & update_write));
      assert (pass_active | chip_enable == 6'd0);
    end
  end

endmodule
