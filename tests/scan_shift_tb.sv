module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int DOMAINS = 3;
  localparam int STIMULUS_SPACE = 65536;

  logic        core_clk = 1'b0;
  logic        video_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        panel_valid;
  logic [29:0] panel_data;
  logic        panel_frame_start;
  logic        panel_line_start;

  // shift mode, with every flop on SI, every clock gate open and the SRAMs disabled
  view_renderer dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .video_clk(video_clk),
    .video_rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .video_valid(1'b0),
    .video_frame_start(1'b0),
    .video_line_start(1'b0),
    .video_rgb(30'd0),
    .video_depth(8'd0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .panel_valid(panel_valid),
    .panel_ready(1'b0),
    .panel_data(panel_data),
    .panel_frame_start(panel_frame_start),
    .panel_line_start(panel_line_start),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [15:0] stimulus [STIMULUS_SPACE];
  logic [15:0] observed [STIMULUS_SPACE];
  int          cycles [DOMAINS];
  real         period = 10.0;
  string       stimulus_file;
  string       domain_names [DOMAINS] = '{"core_clk", "video_clk", "reg_clk"};

  task automatic pulse(input int domain);
    case (domain)
      0: begin core_clk = 1'b1; #(period / 2); core_clk = 1'b0; end
      1: begin video_clk = 1'b1; #(period / 2); video_clk = 1'b0; end
      2: begin reg_clk = 1'b1; #(period / 2); reg_clk = 1'b0; end
    endcase
  endtask

  // One domain shifts at a time while the other clocks stand still, so a chain that moves
  // in another domain's phase is clocked from the wrong domain.
  initial begin
    int first;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("core_cycles=%d", cycles[0])
        || !$value$plusargs("video_cycles=%d", cycles[1]) || !$value$plusargs("reg_cycles=%d", cycles[2])) begin
      $fatal(1, "needs +stimulus=FILE +core_cycles=N +video_cycles=N +reg_cycles=N");
    end
    void'($value$plusargs("period_ns=%f", period));
    if (cycles[0] + cycles[1] + cycles[2] > STIMULUS_SPACE) begin
      $fatal(1, "stimulus longer than %0d cycles", STIMULUS_SPACE);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles[0] + cycles[1] + cycles[2] - 1);

    #(period);
    first = 0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      $display("PHASE %0d %s %0d cycles at %0.1f ns", domain, domain_names[domain], cycles[domain], period);
      for (int cycle = first; cycle < first + cycles[domain]; cycle++) begin
        scan_in = stimulus[cycle];
        #(period / 4);
        pulse(domain);
        #(period / 4);
        observed[cycle] = scan_out;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        $write("STREAM %0d %0d ", domain, chain);
        for (int cycle = first; cycle < first + cycles[domain]; cycle++) begin
          $write("%b", observed[cycle][chain]);
        end
        $write("\n");
      end
      first += cycles[domain];
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
