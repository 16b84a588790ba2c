module sram_model_tb;

  logic         clk;
  logic         ce_in;
  logic         we_in;
  logic [7:0]   addr_in;
  logic [255:0] wd_in;
  logic [255:0] color_out;
  logic [127:0] disparity_out;
  logic [63:0]  depth_out;
  int           errors = 0;

  localparam logic [255:0] PATTERN = {8{32'h5a3c_96e1}};

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  fakeram7_256x256 u_color (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (color_out)
  );

  fakeram_256x128 u_disparity (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in[127:0]),
    .rd_out  (disparity_out)
  );

  fakeram_256x64 u_depth (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in[63:0]),
    .rd_out  (depth_out)
  );

  task automatic access(input logic enable, input logic write, input logic [7:0] address,
                        input logic [255:0] data);
    @(negedge clk);
    ce_in = enable;
    we_in = write;
    addr_in = address;
    wd_in = data;
    @(posedge clk);
    #1;
  endtask

  task automatic expect_word(input logic [255:0] expected, input string what);
    if (color_out !== expected || disparity_out !== expected[127:0] || depth_out !== expected[63:0]) begin
      $display("FAIL %s: %h / %h / %h", what, color_out, disparity_out, depth_out);
      errors++;
    end
  endtask

  task automatic expect_unknown(input string what);
    if (color_out !== 'x || disparity_out !== 'x || depth_out !== 'x) begin
      $display("FAIL %s: %h / %h / %h", what, color_out, disparity_out, depth_out);
      errors++;
    end
  endtask

  initial begin
    ce_in = 1'b0;
    we_in = 1'b0;
    addr_in = '0;
    wd_in = '0;

    // a write replaces the word
    access(1'b1, 1'b1, 8'h5a, '1);
    access(1'b1, 1'b1, 8'h5a, '0);
    access(1'b1, 1'b0, 8'h5a, 'x);
    expect_word('0, "ones then zeros");

    // neighbours stay apart
    access(1'b1, 1'b1, 8'h5b, PATTERN);
    access(1'b1, 1'b0, 8'h5b, 'x);
    expect_word(PATTERN, "pattern");
    access(1'b1, 1'b0, 8'h5a, 'x);
    expect_word('0, "neighbour");

    // no enable, no output
    access(1'b0, 1'b0, 8'h5b, 'x);
    expect_unknown("read after a cycle without enable");
    access(1'b1, 1'b0, 8'h5b, 'x);
    expect_word(PATTERN, "read after the gap");

    // an unknown write enable spoils the word
    access(1'b1, 1'bx, 8'h5b, PATTERN);
    access(1'b1, 1'b0, 8'h5b, 'x);
    expect_unknown("word after an unknown write enable");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

endmodule
