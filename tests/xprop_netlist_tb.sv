module xprop_netlist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF = 0.481;
  localparam real VIDEO_HALF = 3.367;
  localparam real REG_HALF = 10.0;
  localparam int RESET_EDGES = 4;
  localparam int ACK_TIMEOUT = 100;
  localparam real TIME_LIMIT = 60000.0;
  localparam real AFTER_UNKNOWN = 2000.0;

  localparam logic [7:0] ADDRESS_GAIN0 = 8'h00;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h10;
  localparam logic [7:0] ADDRESS_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_ID = 8'h13;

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

  // power-up sequence and clock phases
  string core_reset = "rule";
  int    core_release_edge = 4;
  int    reg_release_edge = 4;
  real   core_phase = 0.0;
  real   video_phase = 0.0;

  initial begin
    void'($value$plusargs("core_reset=%s", core_reset));
    void'($value$plusargs("core_release_edge=%d", core_release_edge));
    void'($value$plusargs("reg_release_edge=%d", reg_release_edge));
    void'($value$plusargs("core_phase_ns=%f", core_phase));
    void'($value$plusargs("video_phase_ns=%f", video_phase));
    if (core_reset != "rule" && core_reset != "short") begin
      $fatal(1, "+core_reset must be rule or short, not %s", core_reset);
    end
  end

  // every clock runs from time 0, the core and video clocks with their first edge delayed by the phase
  initial begin
    #(core_phase);
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #(video_phase);
    forever #(VIDEO_HALF) video_clk = ~video_clk;
  end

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

  // rising edges of each clock since time 0
  int unsigned core_edge = 0;
  int unsigned video_edge = 0;
  int unsigned reg_edge = 0;

  always @(posedge core_clk) core_edge++;
  always @(posedge video_clk) video_edge++;
  always @(posedge reg_clk) reg_edge++;

  // unknown samples of each output
  int unsigned unknown_panel_valid = 0;
  int unsigned unknown_panel_frame_start = 0;
  int unsigned unknown_panel_line_start = 0;
  int unsigned unknown_panel_data = 0;
  int unsigned unknown_reg_ack = 0;
  int unsigned unknown_reg_rdata = 0;
  int unsigned pixels = 0;
  int unsigned core_samples = 0;
  int unsigned reg_samples = 0;
  int unsigned errors = 0;
  bit          unknown_seen = 0;

  task automatic report_unknown(input string signal, input string clock, input int unsigned edge_number);
    $display("UNKNOWN %s at %0.3f ns, after %s edge %0d", signal, $realtime, clock, edge_number);
    unknown_seen = 1;
  endtask

  // The first edge samples each reset low, so a domain is in reset from its edge 3 and its
  // registered outputs are known after that edge. Outputs are sampled at the falling edge because
  // the netlist has no delays and its clock tree would race a sample taken at the rising edge.
  localparam int JUDGED_FROM = 3;

  always @(negedge core_clk) begin
    if (core_edge >= JUDGED_FROM) begin
      core_samples++;
      if ($isunknown(panel_valid) && unknown_panel_valid++ == 0) begin
        report_unknown("panel_valid", "core_clk", core_edge);
      end
      if ($isunknown(panel_frame_start) && unknown_panel_frame_start++ == 0) begin
        report_unknown("panel_frame_start", "core_clk", core_edge);
      end
      if ($isunknown(panel_line_start) && unknown_panel_line_start++ == 0) begin
        report_unknown("panel_line_start", "core_clk", core_edge);
      end
      if (panel_valid === 1'b1 && $isunknown(panel_data) && unknown_panel_data++ == 0) begin
        report_unknown("panel_data with panel_valid", "core_clk", core_edge);
      end
      if (panel_valid === 1'b1) begin
        pixels++;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edge >= JUDGED_FROM) begin
      reg_samples++;
      if ($isunknown(reg_ack) && unknown_reg_ack++ == 0) begin
        report_unknown("reg_ack", "reg_clk", reg_edge);
      end
      if ($isunknown(reg_rdata) && unknown_reg_rdata++ == 0) begin
        report_unknown(reg_ack === 1'b1 ? "reg_rdata with reg_ack" : "reg_rdata", "reg_clk", reg_edge);
      end
    end
  end

  // resets, all low from time 0
  task automatic release_after(input int clock, input int edges);
    case (clock)
      0: begin repeat (edges) @(posedge core_clk); @(negedge core_clk); core_rst_n = 1'b1; end
      1: begin repeat (edges) @(posedge video_clk); @(negedge video_clk); video_rst_n = 1'b1; end
      2: begin repeat (edges) @(posedge reg_clk); @(negedge reg_clk); reg_rst_n = 1'b1; end
    endcase
  endtask

  // under the rule the core reset ends at the first falling core edge after the given register edge
  task automatic release_core();
    if (core_reset == "short") begin
      release_after(0, RESET_EDGES);
    end else begin
      repeat (core_release_edge) @(posedge reg_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end
    $display("core_rst_n released at %0.3f ns, after core edge %0d and register edge %0d", $realtime, core_edge,
             reg_edge);
  endtask

  task automatic release_register();
    release_after(2, reg_release_edge);
    $display("reg_rst_n released at %0.3f ns, after register edge %0d", $realtime, reg_edge);
  endtask

  // register accesses, driven at the falling edge
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int unsigned waited = 0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    read_data = 'x;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("ERROR no reg_ack for %s of address 0x%02h within %0d register cycles", write ? "a write" : "a read",
               address, ACK_TIMEOUT);
    end else begin
      read_data = reg_rdata;
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    repeat (2) @(negedge reg_clk);
  endtask

  task automatic read_known(input logic [7:0] address, input string name);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    $display("%s read 0x%08h at %0.3f ns", name, value, $realtime);
    if ($isunknown(value)) begin
      errors++;
      $display("ERROR %s read an unknown value", name);
    end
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

  task automatic finish(input string reason);
    $display("judged %0d core and %0d register samples", core_samples, reg_samples);
    $display("FIGURE unknown_panel_valid %0d", unknown_panel_valid);
    $display("FIGURE unknown_panel_frame_start %0d", unknown_panel_frame_start);
    $display("FIGURE unknown_panel_line_start %0d", unknown_panel_line_start);
    $display("FIGURE unknown_panel_data %0d", unknown_panel_data);
    $display("FIGURE unknown_reg_ack %0d", unknown_reg_ack);
    $display("FIGURE unknown_reg_rdata %0d", unknown_reg_rdata);
    errors += unknown_panel_valid + unknown_panel_frame_start + unknown_panel_line_start + unknown_panel_data
            + unknown_reg_ack + unknown_reg_rdata;
    if (core_samples == 0 || reg_samples == 0) begin
      errors++;
      $display("ERROR no output was judged");
    end
    if (errors == 0 && reason == "") begin
      $display("XPROP NETLIST PASS");
    end else begin
      $display("XPROP NETLIST FAIL: %0d unknown samples or errors%s", errors, reason);
    end
    $finish;
  endtask

  // Everything after the first unknown output is spoiled, and a netlist full of unknowns simulates
  // slowly, so the run ends a little after it.
  initial begin
    wait (unknown_seen);
    #(AFTER_UNKNOWN);
    finish(", ended after the first unknown output");
  end

  initial begin
    #(TIME_LIMIT);
    $display("ERROR the run passed %0.0f ns", TIME_LIMIT);
    finish(", time limit");
  end

  initial begin
    logic [31:0] ignored;
    #0;
    $display("power-up with the %s core reset, core phase %0.3f ns, video phase %0.3f ns", core_reset, core_phase,
             video_phase);
    fork
      release_core();
      release_after(1, RESET_EDGES);
      release_register();
    join
    repeat (20) @(negedge reg_clk);
    read_known(ADDRESS_ID, "ID");
    read_known(ADDRESS_STATUS, "STATUS");

    // the first frame, with the register reset values
    send_row(1'b1, 64);
    send_row(1'b0, 64);
    send_row(1'b1, 1);
    #16000;
    $display("FIGURE panel_pixels %0d", pixels);
    if (pixels != 2 * 7680) begin
      errors++;
      $display("ERROR the frame after power-up gave %0d pixels, not %0d", pixels, 2 * 7680);
    end

    // a commit, and the status after it
    register_access(1'b1, ADDRESS_GAIN0, 32'h0000_0011, ignored);
    register_access(1'b1, ADDRESS_COMMIT, '0, ignored);
    read_known(ADDRESS_STATUS, "STATUS");
    repeat (20) @(negedge reg_clk);
    finish("");
  end

endmodule
