module register_port (
  input  logic        scan_en,

  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        frame_start_event,
  input  logic        overrun_event,
  input  logic        frame_aborted_event,
  input  logic        frame_done_event,
  output logic [63:0] set_gain,
  output logic [7:0]  set_depth_zero,
  output logic [3:0]  set_shift,
  output logic [15:0] set_phase,
  output logic [15:0] set_view_step,
  output logic [15:0] set_line_step,
  output logic        set_reload,
  output logic        set_ready
);

  localparam logic [7:0] ADDR_DEPTH_ZERO = 8'h08;
  localparam logic [7:0] ADDR_SHIFT = 8'h09;
  localparam logic [7:0] ADDR_PHASE = 8'h0a;
  localparam logic [7:0] ADDR_VIEW_STEP = 8'h0b;
  localparam logic [7:0] ADDR_LINE_STEP = 8'h0c;
  localparam logic [7:0] ADDR_COMMIT = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h11;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h12;
  localparam logic [7:0] ADDR_ID = 8'h13;
  localparam logic [31:0] ID = 32'h5652_0100;

  localparam int SETTINGS_WIDTH = 124;
  localparam logic [SETTINGS_WIDTH-1:0] SETTINGS_DEFAULTS = {16'h2000, 16'h2000, 16'h0000, 4'd4, 8'd128, 64'd0};

  // working registers
  logic [63:0] gain;
  logic [7:0]  depth_zero;
  logic [3:0]  shift;
  logic [15:0] phase;
  logic [15:0] view_step;
  logic [15:0] line_step;

  // writes carry at most 16 bits
  logic [15:0] unused_wdata;

  assign unused_wdata = reg_wdata[31:16];

  // access sequence
  typedef enum logic [1:0] {
    IDLE,
    COMMIT_WAIT,
    COMMIT_SENT,
    RELEASE
  } access_state_t;

  access_state_t state;
  logic          commit_idle;
  logic          commit_send;
  logic          core_wants_settings;
  logic          access;
  logic          commit_access;
  logic          plain_access;
  logic          register_write;

  assign access = reg_req & (state == IDLE);
  assign commit_access = access & reg_write & (reg_addr == ADDR_COMMIT);
  assign plain_access = access & ~commit_access;
  assign register_write = plain_access & reg_write;
  assign commit_send = (commit_access | (state == COMMIT_WAIT)) & commit_idle;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state <= IDLE;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (plain_access) begin
            state <= RELEASE;
            reg_ack <= 1'b1;
          end else if (commit_access) begin
            state <= commit_send ? COMMIT_SENT : COMMIT_WAIT;
          end
        end
        COMMIT_WAIT: begin
          if (commit_send) begin
            state <= COMMIT_SENT;
          end
        end
        COMMIT_SENT: begin
          // a commit overtaken by a core reset waits until the core has taken the set again
          if (commit_idle && !core_wants_settings) begin
            state <= RELEASE;
            reg_ack <= 1'b1;
          end
        end
        RELEASE: begin
          if (!reg_req) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // register writes
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      gain <= SETTINGS_DEFAULTS[63:0];
      depth_zero <= SETTINGS_DEFAULTS[71:64];
      shift <= SETTINGS_DEFAULTS[75:72];
      phase <= SETTINGS_DEFAULTS[91:76];
      view_step <= SETTINGS_DEFAULTS[107:92];
      line_step <= SETTINGS_DEFAULTS[123:108];
    end else if (register_write) begin
      for (int view = 0; view < 8; view++) begin
        if (reg_addr == 8'(view)) begin
          gain[8*view +: 8] <= reg_wdata[7:0];
        end
      end
      if (reg_addr == ADDR_DEPTH_ZERO) begin
        depth_zero <= reg_wdata[7:0];
      end
      if (reg_addr == ADDR_SHIFT) begin
        shift <= reg_wdata[3:0];
      end
      if (reg_addr == ADDR_PHASE) begin
        phase <= reg_wdata[15:0];
      end
      if (reg_addr == ADDR_VIEW_STEP) begin
        view_step <= reg_wdata[15:0];
      end
      if (reg_addr == ADDR_LINE_STEP) begin
        line_step <= reg_wdata[15:0];
      end
    end
  end

  // settings crossing
  logic                      core_in_reset;
  logic                      core_pending;
  logic [SETTINGS_WIDTH-1:0] shadow;

  settings_transfer #(
    .WIDTH    (SETTINGS_WIDTH),
    .DEFAULTS (SETTINGS_DEFAULTS)
  ) u_settings_transfer (
    .scan_en             (scan_en),
    .reg_clk             (reg_clk),
    .reg_rst             (reg_rst),
    .commit_send         (commit_send),
    .working             ({line_step, view_step, phase, shift, depth_zero, gain}),
    .commit_idle         (commit_idle),
    .core_in_reset       (core_in_reset),
    .core_wants_settings (core_wants_settings),
    .core_pending        (core_pending),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .frame_start         (frame_start_event),
    .shadow              (shadow),
    .shadow_reload       (set_reload),
    .shadow_ready        (set_ready)
  );

  assign set_gain = shadow[63:0];
  assign set_depth_zero = shadow[71:64];
  assign set_shift = shadow[75:72];
  assign set_phase = shadow[91:76];
  assign set_view_step = shadow[107:92];
  assign set_line_step = shadow[123:108];

  // core events
  logic overrun_pulse;
  logic frame_aborted_pulse;
  logic frame_done_pulse;

  event_sync u_overrun_sync (
    .source_clk   (core_clk),
    .source_rst   (core_rst),
    .source_pulse (overrun_event),
    .dest_clk     (reg_clk),
    .dest_rst     (reg_rst),
    .dest_mask    (core_wants_settings),
    .dest_pulse   (overrun_pulse)
  );

  event_sync u_frame_aborted_sync (
    .source_clk   (core_clk),
    .source_rst   (core_rst),
    .source_pulse (frame_aborted_event),
    .dest_clk     (reg_clk),
    .dest_rst     (reg_rst),
    .dest_mask    (core_wants_settings),
    .dest_pulse   (frame_aborted_pulse)
  );

  event_sync u_frame_done_sync (
    .source_clk   (core_clk),
    .source_rst   (core_rst),
    .source_pulse (frame_done_event),
    .dest_clk     (reg_clk),
    .dest_rst     (reg_rst),
    .dest_mask    (core_wants_settings),
    .dest_pulse   (frame_done_pulse)
  );

  logic [15:0] frame_count;

  gray_count_sync #(
    .WIDTH (16)
  ) u_frame_count_sync (
    .source_clk       (core_clk),
    .source_rst       (core_rst),
    .source_increment (frame_done_event),
    .dest_clk         (reg_clk),
    .dest_count       (frame_count)
  );

  // status
  // A core reset that overlaps the register reset is not reported as an aborted frame: the level
  // that shows the core in reset is ignored until it falls, when it was already high at the end of
  // the register reset.
  logic [2:0] sticky;
  logic [2:0] sticky_clear;
  logic       joint_reset;

  assign sticky_clear = (register_write && reg_addr == ADDR_STATUS) ? reg_wdata[2:0] : 3'd0;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      joint_reset <= core_in_reset;
    end else if (!core_in_reset) begin
      joint_reset <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      sticky <= '0;
    end else begin
      sticky[0] <= overrun_pulse | (sticky[0] & ~sticky_clear[0]);
      sticky[1] <= frame_aborted_pulse | (core_in_reset & ~joint_reset) | (sticky[1] & ~sticky_clear[1]);
      sticky[2] <= frame_done_pulse | (sticky[2] & ~sticky_clear[2]);
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int view = 0; view < 8; view++) begin
      if (reg_addr == 8'(view)) begin
        read_value[7:0] = gain[8*view +: 8];
      end
    end
    unique case (reg_addr)
      ADDR_DEPTH_ZERO: read_value[7:0] = depth_zero;
      ADDR_SHIFT: read_value[3:0] = shift;
      ADDR_PHASE: read_value[15:0] = phase;
      ADDR_VIEW_STEP: read_value[15:0] = view_step;
      ADDR_LINE_STEP: read_value[15:0] = line_step;
      ADDR_STATUS: read_value = {22'd0, core_in_reset, core_pending, 5'd0, sticky};
      ADDR_FRAME_COUNT: read_value[15:0] = frame_count;
      ADDR_ID: read_value = ID;
      default: ;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_rdata <= '0;
    end else if (plain_access && !reg_write) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= '0;
    end
  end

endmodule
