module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF = 0.481;
  localparam real VIDEO_HALF = 3.367;
  localparam real REG_HALF = 10.0;
  localparam int RESET_EDGES = 4;
  localparam int ACK_TIMEOUT = 400;

  localparam logic [7:0] ADDRESS_GAIN0 = 8'h00;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h12;
  localparam logic [7:0] ADDRESS_ID = 8'h13;

  localparam int CORE = 0;
  localparam int VIDEO = 1;
  localparam int REGISTER = 2;

  logic        core_clk = 1'b0;
  logic        video_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        video_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        panel_valid;
  logic        panel_ready = 1'b1;
  logic [29:0] panel_data;
  logic        panel_frame_start;
  logic        panel_line_start;
  logic [15:0] scan_out;
  logic        video_valid = 1'b0;
  logic        video_frame_start = 1'b0;
  logic        video_line_start = 1'b0;
  logic [29:0] video_rgb = '0;
  logic [7:0]  video_depth = '0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(VIDEO_HALF) video_clk = ~video_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  // the panel always ready and scan off
  view_renderer dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .video_clk(video_clk),
    .video_rst_n(video_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .video_valid(video_valid),
    .video_frame_start(video_frame_start),
    .video_line_start(video_line_start),
    .video_rgb(video_rgb),
    .video_depth(video_depth),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .panel_valid(panel_valid),
    .panel_ready(panel_ready),
    .panel_data(panel_data),
    .panel_frame_start(panel_frame_start),
    .panel_line_start(panel_line_start),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // edges of each clock, and the first judged edge of its domain
  int unsigned core_edge = 0;
  int unsigned reg_edge = 0;
  bit          core_judged = 0;
  bit          reg_judged = 0;
  int unsigned core_from = 0;
  int unsigned reg_from = 0;

  always @(posedge core_clk) core_edge <= core_edge + 1;
  always @(posedge reg_clk) reg_edge <= reg_edge + 1;

  // unknown samples of each output group
  int unsigned unknown_panel_valid = 0;
  int unsigned unknown_panel_marks = 0;
  int unsigned unknown_panel_data = 0;
  int unsigned unknown_reg_ack = 0;
  int unsigned unknown_reg_rdata = 0;
  int unsigned pixels = 0;
  int unsigned core_samples = 0;
  int unsigned reg_samples = 0;
  int unsigned errors = 0;

  // The domain's logic is in reset from edge j + 2, so its registered outputs are known from edge j + 3.
  always @(posedge core_clk) begin
    if (core_judged && core_edge >= core_from) begin
      core_samples++;
      if ($isunknown(panel_valid)) begin
        if (unknown_panel_valid++ == 0) $error("panel_valid unknown at core edge %0d", core_edge + 1);
      end
      if ($isunknown({panel_frame_start, panel_line_start})) begin
        if (unknown_panel_marks++ == 0) $error("panel_frame_start or panel_line_start unknown at core edge %0d", core_edge + 1);
      end
      if (panel_valid === 1'b1) begin
        pixels++;
      end
      if (panel_valid === 1'b1 && $isunknown(panel_data)) begin
        if (unknown_panel_data++ == 0) $error("panel_data unknown with panel_valid at core edge %0d", core_edge + 1);
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_judged && reg_edge >= reg_from) begin
      reg_samples++;
      if ($isunknown(reg_ack)) begin
        if (unknown_reg_ack++ == 0) $error("reg_ack unknown at register edge %0d", reg_edge + 1);
      end
      if ($isunknown(reg_rdata)) begin
        if (unknown_reg_rdata++ == 0) $error("reg_rdata unknown at register edge %0d", reg_edge + 1);
      end
    end
  end

  // A reset is held for its minimum of four edges, counted from the first edge that samples it low.
  // At power-up the reset inputs are low from the start.
  task automatic pulse_reset(input int domain);
    case (domain)
      CORE: begin
        if (core_rst_n) begin
          @(negedge core_clk);
          core_rst_n = 1'b0;
        end
        @(posedge core_clk);
        if (!core_judged) begin
          core_from = core_edge + 3;
          core_judged = 1;
        end
        repeat (RESET_EDGES - 1) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      VIDEO: begin
        if (video_rst_n) begin
          @(negedge video_clk);
          video_rst_n = 1'b0;
        end
        repeat (RESET_EDGES) @(posedge video_clk);
        @(negedge video_clk);
        video_rst_n = 1'b1;
      end
      REGISTER: begin
        if (reg_rst_n) begin
          @(negedge reg_clk);
          reg_rst_n = 1'b0;
        end
        @(posedge reg_clk);
        if (!reg_judged) begin
          reg_from = reg_edge + 3;
          reg_judged = 1;
        end
        repeat (RESET_EDGES - 1) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    endcase
  endtask

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    int unsigned waited;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      errors++;
      $error("no reg_ack for %s of address 0x%02h within %0d cycles", write ? "a write" : "a read", address, ACK_TIMEOUT);
    end
    reg_req <= 1'b0;
    reg_write <= 1'b0;
    repeat (2) @(posedge reg_clk);
  endtask

  // rows of 64 pixels, padded to 1,920 by the input stage; a frame start of one more pixel closes the frame
  task automatic send_row(input logic frame_start, input int length);
    for (int x = 0; x < length; x++) begin
      @(negedge video_clk);
      video_valid = 1'b1;
      video_frame_start = frame_start && x == 0;
      video_line_start = x == 0;
      video_rgb = {10'(37 * x), 10'(1023 - 5 * x), 10'(x * x)};
      video_depth = 8'(x * 11);
    end
    @(negedge video_clk);
    video_valid = 1'b0;
    repeat (300) @(negedge video_clk);
  endtask

  task automatic accesses();
    register_access(1'b0, ADDRESS_ID, '0);
    register_access(1'b0, ADDRESS_STATUS, '0);
    register_access(1'b1, ADDRESS_GAIN0, 32'h0000_0011);
    register_access(1'b1, ADDRESS_COMMIT, '0);
    register_access(1'b0, ADDRESS_FRAME_COUNT, '0);
  endtask

  initial begin
    // power-up from unknown state, the three resets together
    fork
      pulse_reset(CORE);
      pulse_reset(VIDEO);
      pulse_reset(REGISTER);
    join
    #500;

    // a frame without any COMMIT: the transfer register, which has no reset of its own, must hold the reset values
    send_row(1'b1, 64);
    send_row(1'b0, 64);
    send_row(1'b1, 1);
    #16000;
    $display("FIGURE xprop_frame_pixels %0d", pixels);
    if (pixels != 2 * 7680) begin
      errors++;
      $error("the frame after power-up gave %0d pixels, not %0d", pixels, 2 * 7680);
    end
    accesses();

    // each reset alone, again at its minimum
    pulse_reset(CORE);
    #300;
    accesses();
    pulse_reset(VIDEO);
    #300;
    accesses();
    pulse_reset(REGISTER);
    #300;
    accesses();
    #200;

    $display("judged %0d core and %0d register edges, each domain from edge j + 3 of its first reset",
             core_samples, reg_samples);
    $display("FIGURE xprop_unknown_panel_valid %0d", unknown_panel_valid);
    $display("FIGURE xprop_unknown_panel_marks %0d", unknown_panel_marks);
    $display("FIGURE xprop_unknown_panel_data %0d", unknown_panel_data);
    $display("FIGURE xprop_unknown_reg_ack %0d", unknown_reg_ack);
    $display("FIGURE xprop_unknown_reg_rdata %0d", unknown_reg_rdata);
    errors += unknown_panel_valid + unknown_panel_marks + unknown_panel_data + unknown_reg_ack + unknown_reg_rdata;
    if (core_samples == 0 || reg_samples == 0) begin
      errors++;
      $error("no output was judged");
    end
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown samples or errors", errors);
    end
    $finish;
  end

endmodule
