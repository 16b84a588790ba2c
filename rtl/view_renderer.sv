module view_renderer #(
  parameter int LANES = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        video_clk,
  input  logic        video_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        video_valid,
  input  logic        video_frame_start,
  input  logic        video_line_start,
  input  logic [29:0] video_rgb,
  input  logic [7:0]  video_depth,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        panel_valid,
  input  logic        panel_ready,
  output logic [29:0] panel_data,
  output logic        panel_frame_start,
  output logic        panel_line_start,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_rst;
  logic video_rst;
  logic reg_rst;

  reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  reset_sync u_video_reset_sync (
    .clk   (video_clk),
    .rst_n (video_rst_n),
    .rst   (video_rst)
  );

  reset_sync u_reg_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (reg_rst)
  );

  // register port
  logic        frame_start_event;
  logic        overrun_event;
  logic        frame_aborted_event;
  logic        frame_done_event;
  logic [63:0] set_gain;
  logic [7:0]  set_depth_zero;
  logic [3:0]  set_shift;
  logic [15:0] set_phase;
  logic [15:0] set_view_step;
  logic [15:0] set_line_step;
  logic        set_reload;
  logic        set_ready;

  register_port u_register_port (
    .scan_en             (scan_en),
    .reg_clk             (reg_clk),
    .reg_rst             (reg_rst),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .frame_start_event   (frame_start_event),
    .overrun_event       (overrun_event),
    .frame_aborted_event (frame_aborted_event),
    .frame_done_event    (frame_done_event),
    .set_gain            (set_gain),
    .set_depth_zero      (set_depth_zero),
    .set_shift           (set_shift),
    .set_phase           (set_phase),
    .set_view_step       (set_view_step),
    .set_line_step       (set_line_step),
    .set_reload          (set_reload),
    .set_ready           (set_ready)
  );

  // input stage
  logic         row_start;
  logic         row_frame_start;
  logic         accept_line;
  logic         accept_frame;
  logic [1:0]   alloc_entry;
  logic         alloc_buffer;
  logic         row_complete;
  logic [1:0]   row_complete_entry;
  logic         input_busy;
  logic         input_flushing;
  logic         write_valid;
  logic [1:0]   write_entry;
  logic         write_buffer;
  logic [7:0]   write_addr;
  logic [239:0] write_color;
  logic [63:0]  write_depth;

  input_stage u_input_stage (
    .scan_en            (scan_en),
    .video_clk          (video_clk),
    .video_rst          (video_rst),
    .video_valid        (video_valid),
    .video_frame_start  (video_frame_start),
    .video_line_start   (video_line_start),
    .video_rgb          (video_rgb),
    .video_depth        (video_depth),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .row_start          (row_start),
    .row_frame_start    (row_frame_start),
    .accept_line        (accept_line),
    .accept_frame       (accept_frame),
    .alloc_entry        (alloc_entry),
    .alloc_buffer       (alloc_buffer),
    .row_complete       (row_complete),
    .row_complete_entry (row_complete_entry),
    .input_busy         (input_busy),
    .input_flushing     (input_flushing),
    .write_valid        (write_valid),
    .write_entry        (write_entry),
    .write_buffer       (write_buffer),
    .write_addr         (write_addr),
    .write_color        (write_color),
    .write_depth        (write_depth)
  );

  assign frame_start_event = row_start & row_frame_start;

  // row sequencer
  logic             warp_start;
  logic             warp_first_row;
  logic             warp_set;
  logic             warp_buffer;
  logic [63:0]      lane_gain;
  logic [7:0]       lane_depth_zero;
  logic [3:0]       lane_shift;
  logic [LANES-1:0] lane_busy;
  logic             gather_start;
  logic             gather_first_row;
  logic             gather_set;
  logic             gather_cut;
  logic [1:0]       upper_entry;
  logic [1:0]       lower_entry;
  logic [15:0]      map_phase;
  logic [15:0]      map_view_step;
  logic [15:0]      map_line_step;
  logic             gather_busy;

  row_sequencer #(
    .LANES (LANES)
  ) u_row_sequencer (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .row_start           (row_start),
    .row_frame_start     (row_frame_start),
    .accept_line         (accept_line),
    .accept_frame        (accept_frame),
    .alloc_entry         (alloc_entry),
    .alloc_buffer        (alloc_buffer),
    .row_complete        (row_complete),
    .row_complete_entry  (row_complete_entry),
    .input_busy          (input_busy),
    .input_flushing      (input_flushing),
    .set_gain            (set_gain),
    .set_depth_zero      (set_depth_zero),
    .set_shift           (set_shift),
    .set_phase           (set_phase),
    .set_view_step       (set_view_step),
    .set_line_step       (set_line_step),
    .set_reload          (set_reload),
    .set_ready           (set_ready),
    .warp_start          (warp_start),
    .warp_first_row      (warp_first_row),
    .warp_set            (warp_set),
    .warp_buffer         (warp_buffer),
    .lane_gain           (lane_gain),
    .lane_depth_zero     (lane_depth_zero),
    .lane_shift          (lane_shift),
    .lane_busy           (lane_busy),
    .gather_start        (gather_start),
    .gather_first_row    (gather_first_row),
    .gather_set          (gather_set),
    .gather_cut          (gather_cut),
    .upper_entry         (upper_entry),
    .lower_entry         (lower_entry),
    .map_phase           (map_phase),
    .map_view_step       (map_view_step),
    .map_line_step       (map_line_step),
    .gather_busy         (gather_busy),
    .overrun_event       (overrun_event),
    .frame_aborted_event (frame_aborted_event),
    .frame_done_event    (frame_done_event)
  );

  // depth buffers
  logic [LANES-1:0]   depth_req;
  logic [8*LANES-1:0] depth_addr;
  logic [LANES-1:0]   depth_grant;
  logic [LANES-1:0]   depth_rvalid;
  logic [63:0]        depth_rdata;
  logic               depth_read;
  logic [7:0]         depth_read_addr;
  logic [1:0]         depth_ce;
  logic [1:0]         depth_we;
  logic [7:0]         depth_port_addr [2];
  logic [63:0]        depth_ram_rdata [2];

  depth_arbiter #(
    .LANES (LANES)
  ) u_depth_arbiter (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .depth_req      (depth_req),
    .depth_addr     (depth_addr),
    .depth_grant    (depth_grant),
    .depth_rvalid   (depth_rvalid),
    .depth_rdata    (depth_rdata),
    .buffer         (warp_buffer),
    .read_enable    (depth_read),
    .read_addr      (depth_read_addr),
    .buffer_rdata_0 (depth_ram_rdata[0]),
    .buffer_rdata_1 (depth_ram_rdata[1])
  );

  // The input stage writes only the buffer of a row still arriving and the lanes read only the
  // buffer of a complete row, so one buffer never sees both in a cycle.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_depth_port
    logic buffer_write;
    logic buffer_read;

    assign buffer_write = write_valid & (write_buffer == 1'(buffer));
    assign buffer_read = depth_read & (warp_buffer == 1'(buffer));
    assign depth_ce[buffer] = buffer_write | buffer_read;
    assign depth_we[buffer] = buffer_write;
    assign depth_port_addr[buffer] = buffer_write ? write_addr : depth_read_addr;

    always_ff @(posedge core_clk) begin
      if (!core_rst) begin
        assert (!(buffer_write && buffer_read));
      end
    end
  end

  sram_256x64 u_depth_ram_0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (depth_ce[0]),
    .we        (depth_we[0]),
    .addr      (depth_port_addr[0]),
    .wdata     (write_depth),
    .rdata     (depth_ram_rdata[0])
  );

  sram_256x64 u_depth_ram_1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (depth_ce[1]),
    .we        (depth_we[1]),
    .addr      (depth_port_addr[1]),
    .wdata     (write_depth),
    .rdata     (depth_ram_rdata[1])
  );

  // view lanes
  logic [LANES-1:0]     lane_wr_valid;
  logic [3*LANES-1:0]   lane_wr_view;
  logic [8*LANES-1:0]   lane_wr_addr;
  logic [128*LANES-1:0] lane_wr_data;
  logic                 disp_rd;
  logic [7:0]           disp_addr;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    view_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk            (core_clk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .start          (warp_start),
      .first_row      (warp_first_row),
      .set            (warp_set),
      .set_gain       (lane_gain),
      .set_depth_zero (lane_depth_zero),
      .set_shift      (lane_shift),
      .busy           (lane_busy[lane]),
      .depth_req      (depth_req[lane]),
      .depth_addr     (depth_addr[8*lane +: 8]),
      .depth_grant    (depth_grant[lane]),
      .depth_rvalid   (depth_rvalid[lane]),
      .depth_rdata    (depth_rdata),
      .wr_valid       (lane_wr_valid[lane]),
      .wr_view        (lane_wr_view[3*lane +: 3]),
      .wr_addr        (lane_wr_addr[8*lane +: 8]),
      .wr_data        (lane_wr_data[128*lane +: 128]),
      .wr_ready       (~disp_rd)
    );
  end

  // disparity memories
  // View v is written only by lane v mod LANES. A gather read takes every macro at once and holds
  // the lanes' writes back for that cycle.
  logic [7:0]    disp_ce;
  logic [7:0]    disp_we;
  logic [7:0]    disp_port_addr [8];
  logic [127:0]  disp_wdata [8];
  logic [1023:0] disp_rdata;

  for (genvar view = 0; view < 8; view++) begin : g_disp_port
    localparam int WRITER = view % LANES;
    logic view_write;

    assign view_write = lane_wr_valid[WRITER] & (lane_wr_view[3*WRITER +: 3] == 3'(view)) & ~disp_rd;
    assign disp_ce[view] = disp_rd | view_write;
    assign disp_we[view] = view_write;
    assign disp_port_addr[view] = disp_rd ? disp_addr : lane_wr_addr[8*WRITER +: 8];
    assign disp_wdata[view] = lane_wr_data[128*WRITER +: 128];
  end

  sram_256x128 u_disp_ram_0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (disp_ce[0]),
    .we        (disp_we[0]),
    .addr      (disp_port_addr[0]),
    .wdata     (disp_wdata[0]),
    .rdata     (disp_rdata[127:0])
  );

  sram_256x128 u_disp_ram_1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (disp_ce[1]),
    .we        (disp_we[1]),
    .addr      (disp_port_addr[1]),
    .wdata     (disp_wdata[1]),
    .rdata     (disp_rdata[255:128])
  );

  sram_256x128 u_disp_ram_2 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (disp_ce[2]),
    .we        (disp_we[2]),
    .addr      (disp_port_addr[2]),
    .wdata     (disp_wdata[2]),
    .rdata     (disp_rdata[383:256])
  );

  sram_256x128 u_disp_ram_3 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (disp_ce[3]),
    .we        (disp_we[3]),
    .addr      (disp_port_addr[3]),
    .wdata     (disp_wdata[3]),
    .rdata     (disp_rdata[511:384])
  );

  sram_256x128 u_disp_ram_4 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (disp_ce[4]),
    .we        (disp_we[4]),
    .addr      (disp_port_addr[4]),
    .wdata     (disp_wdata[4]),
    .rdata     (disp_rdata[639:512])
  );

  sram_256x128 u_disp_ram_5 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (disp_ce[5]),
    .we        (disp_we[5]),
    .addr      (disp_port_addr[5]),
    .wdata     (disp_wdata[5]),
    .rdata     (disp_rdata[767:640])
  );

  sram_256x128 u_disp_ram_6 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (disp_ce[6]),
    .we        (disp_we[6]),
    .addr      (disp_port_addr[6]),
    .wdata     (disp_wdata[6]),
    .rdata     (disp_rdata[895:768])
  );

  sram_256x128 u_disp_ram_7 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (disp_ce[7]),
    .we        (disp_we[7]),
    .addr      (disp_port_addr[7]),
    .wdata     (disp_wdata[7]),
    .rdata     (disp_rdata[1023:896])
  );

  // view map and gather
  logic         pos_valid;
  logic [11:0]  pos_x;
  logic         pos_y_odd;
  logic         pos_line_start;
  logic         pos_frame_start;
  logic [8:0]   pos_view;
  logic         pos_last;
  logic         advance;
  logic         color_rd;
  logic [7:0]   color_addr;
  logic [255:0] color_upper_rdata;
  logic [255:0] color_lower_rdata;
  logic         out_valid;
  logic         out_ready;
  logic [29:0]  out_data;
  logic         out_line_start;
  logic         out_frame_start;

  view_map u_view_map (
    .clk             (core_clk),
    .rst             (core_rst),
    .start           (gather_start),
    .first_row       (gather_first_row),
    .abort           (gather_cut),
    .set_phase       (map_phase),
    .set_view_step   (map_view_step),
    .set_line_step   (map_line_step),
    .advance         (advance),
    .pos_valid       (pos_valid),
    .pos_x           (pos_x),
    .pos_y_odd       (pos_y_odd),
    .pos_line_start  (pos_line_start),
    .pos_frame_start (pos_frame_start),
    .pos_view        (pos_view),
    .pos_last        (pos_last)
  );

  gather u_gather (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .start             (gather_start),
    .set               (gather_set),
    .busy              (gather_busy),
    .pos_valid         (pos_valid),
    .pos_x             (pos_x),
    .pos_y_odd         (pos_y_odd),
    .pos_line_start    (pos_line_start),
    .pos_frame_start   (pos_frame_start),
    .pos_view          (pos_view),
    .pos_last          (pos_last),
    .advance           (advance),
    .disp_rd           (disp_rd),
    .disp_addr         (disp_addr),
    .disp_rdata        (disp_rdata),
    .color_rd          (color_rd),
    .color_addr        (color_addr),
    .color_upper_rdata (color_upper_rdata),
    .color_lower_rdata (color_lower_rdata),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_line_start    (out_line_start),
    .out_frame_start   (out_frame_start)
  );

  // color ring
  // Rows are written only while they arrive and read only once complete, so the input stage and
  // the gather never meet on one entry.
  logic [2:0]   color_ce;
  logic [2:0]   color_we;
  logic [7:0]   color_port_addr [3];
  logic [255:0] color_ram_rdata [3];

  for (genvar entry = 0; entry < 3; entry++) begin : g_color_port
    logic entry_write;
    logic entry_read;

    assign entry_write = write_valid & (write_entry == 2'(entry));
    assign entry_read = color_rd & ((upper_entry == 2'(entry)) | (lower_entry == 2'(entry)));
    assign color_ce[entry] = entry_write | entry_read;
    assign color_we[entry] = entry_write;
    assign color_port_addr[entry] = entry_write ? write_addr : color_addr;

    always_ff @(posedge core_clk) begin
      if (!core_rst) begin
        assert (!(entry_write && entry_read));
      end
    end
  end

  sram_256x256 u_color_ram_0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (color_ce[0]),
    .we        (color_we[0]),
    .addr      (color_port_addr[0]),
    .wdata     ({16'd0, write_color}),
    .rdata     (color_ram_rdata[0])
  );

  sram_256x256 u_color_ram_1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (color_ce[1]),
    .we        (color_we[1]),
    .addr      (color_port_addr[1]),
    .wdata     ({16'd0, write_color}),
    .rdata     (color_ram_rdata[1])
  );

  sram_256x256 u_color_ram_2 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (color_ce[2]),
    .we        (color_we[2]),
    .addr      (color_port_addr[2]),
    .wdata     ({16'd0, write_color}),
    .rdata     (color_ram_rdata[2])
  );

  always_comb begin
    color_upper_rdata = color_ram_rdata[2];
    color_lower_rdata = color_ram_rdata[2];
    if (upper_entry == 2'd0) begin
      color_upper_rdata = color_ram_rdata[0];
    end else if (upper_entry == 2'd1) begin
      color_upper_rdata = color_ram_rdata[1];
    end
    if (lower_entry == 2'd0) begin
      color_lower_rdata = color_ram_rdata[0];
    end else if (lower_entry == 2'd1) begin
      color_lower_rdata = color_ram_rdata[1];
    end
  end

  // panel output
  panel_output u_panel_output (
    .clk               (core_clk),
    .rst               (core_rst),
    .in_valid          (out_valid),
    .in_ready          (out_ready),
    .in_data           (out_data),
    .in_line_start     (out_line_start),
    .in_frame_start    (out_frame_start),
    .panel_valid       (panel_valid),
    .panel_ready       (panel_ready),
    .panel_data        (panel_data),
    .panel_frame_start (panel_frame_start),
    .panel_line_start  (panel_line_start)
  );

  // scan
  // The chains are stitched after placement. Until then the scan outputs are tied low.
  logic [15:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

endmodule
