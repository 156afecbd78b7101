module nlss_candidate_fifo (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [33:0] in_data,
  input  wire        in_valid,
  output wire        in_ready,
  output wire [33:0] out_data,
  output wire        out_valid,
  input  wire        out_ready,
  output wire        empty
);

  wire resetting = ~rst_n;

  // words held anywhere in the unit, 0 to 256
  reg  [8:0]  total;
  reg         ram_empty;
  reg  [7:0]  write_pointer;
  reg  [7:0]  read_pointer;
  reg         read_pending;
  reg  [33:0] head_data;
  reg         head_valid;
  reg  [33:0] tail_data;
  reg         tail_valid;
  wire [33:0] ram_rdata;

  assign in_ready = ~total[8];
  assign out_data = head_data;
  assign out_valid = head_valid;
  assign empty = ~|total;

  // port schedule
  wire accept = in_valid & ~total[8];
  wire pop = head_valid & out_ready;
  wire bypass = accept & ram_empty & ~read_pending & ~tail_valid;
  wire ram_write = accept & ~bypass;
  wire read_room = ~tail_valid & ~(head_valid & read_pending);
  wire ram_read = ~ram_write & ~ram_empty & read_room;

  nlss_sram_256x34 u_ram (
    .clk   (clk),
    .ce    (ram_write | ram_read),
    .we    (ram_write),
    .addr  (ram_write ? write_pointer : read_pointer),
    .wdata (in_data),
    .rdata (ram_rdata)
  );

  // output queue
  wire        push = read_pending | bypass;
  wire [33:0] push_data = read_pending ? ram_rdata : in_data;
  wire        head_load = (~head_valid | out_ready) & (head_valid | push);
  wire        tail_fill = push & head_valid & ~out_ready;
  wire        tail_load = tail_fill | (tail_valid & out_ready);

  // pointers, each on its own gate so that the port decision only opens it
  wire write_clk;

  nlss_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (ram_write | resetting),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    if (resetting)
      write_pointer <= 8'd0;
    else
      write_pointer <= write_pointer + 8'd1;
  end

  wire read_clk;

  nlss_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ram_read | resetting),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  wire [7:0] read_pointer_next = read_pointer + 8'd1;

  always @(posedge read_clk) begin
    if (resetting)
      read_pointer <= 8'd0;
    else
      read_pointer <= read_pointer_next;
  end

  // the SRAM's empty flag, kept in a register so that the port decision starts from flops
  wire empty_clk;

  nlss_clock_gate u_empty_gate (
    .clk         (clk),
    .enable      (ram_write | ram_read | resetting),
    .test_enable (scan_en),
    .gated_clk   (empty_clk)
  );

  always @(posedge empty_clk) begin
    if (resetting)
      ram_empty <= 1'b1;
    else if (ram_write)
      ram_empty <= 1'b0;
    else
      ram_empty <= read_pointer_next == write_pointer;
  end

  // read data arrives one cycle after the read
  wire pending_clk;

  nlss_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (ram_read | read_pending | resetting),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always @(posedge pending_clk) begin
    if (resetting)
      read_pending <= 1'b0;
    else
      read_pending <= ram_read;
  end

  // occupancy
  wire total_clk;

  nlss_clock_gate u_total_gate (
    .clk         (clk),
    .enable      ((accept ^ pop) | resetting),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  // both sums ahead of the port, so out_ready only selects
  wire [8:0] total_up = total + 9'd1;
  wire [8:0] total_down = total - 9'd1;

  always @(posedge total_clk) begin
    if (resetting)
      total <= 9'd0;
    else if (accept)
      total <= total_up;
    else
      total <= total_down;
  end

  // head, the boundary register of the candidate link
  wire head_clk;

  nlss_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    if (resetting)
      head_valid <= 1'b0;
    else
      head_valid <= tail_valid | push;
    head_data <= tail_valid ? tail_data : push_data;
  end

  // tail
  wire tail_clk;

  nlss_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always @(posedge tail_clk) begin
    if (resetting)
      tail_valid <= 1'b0;
    else
      tail_valid <= tail_fill;
    tail_data <= push_data;
  end

endmodule
