module nlss_skid_buffer #(
  parameter WIDTH = 32
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             scan_en,
  input  wire [WIDTH-1:0] in_data,
  input  wire             in_valid,
  output reg              in_ready,
  output reg  [WIDTH-1:0] out_data,
  output reg              out_valid,
  input  wire             out_ready
);

  reg [WIDTH-1:0] skid_data;
  reg             skid_valid;

  wire main_clk;
  wire skid_clk;
  wire state_clk;

  wire in_fire = in_valid & in_ready;
  wire out_fire = out_valid & out_ready;

  // the skid register takes a beat only while the output is stalled
  wire load_skid = in_fire & out_valid & !out_fire;
  wire load_main = skid_valid ? out_fire : in_fire & (!out_valid | out_fire);
  wire [WIDTH-1:0] main_next = skid_valid ? skid_data : in_data;
  wire valid_next = skid_valid | in_fire | out_valid & !out_fire;
  wire skid_next = skid_valid ? !out_fire : load_skid;

  // ready stays low during reset and rises in the first cycle after it
  wire state_enable = reset | !in_ready | in_fire | out_fire;

  nlss_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (load_main | reset),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  nlss_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  nlss_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always @(posedge main_clk) begin
    out_data <= main_next;
  end

  always @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  always @(posedge state_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= valid_next;
      skid_valid <= skid_next;
      in_ready <= !skid_next;
    end
  end

endmodule
