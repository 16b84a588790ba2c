module settings_transfer #(
  parameter int               WIDTH = 124,
  parameter logic [WIDTH-1:0] DEFAULTS = '0
) (
  input  logic             scan_en,

  input  logic             reg_clk,
  input  logic             reg_rst,
  input  logic             commit_send,
  input  logic [WIDTH-1:0] working,
  output logic             commit_idle,
  output logic             core_in_reset,
  output logic             core_wants_settings,
  output logic             core_pending,

  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             frame_start,
  output logic [WIDTH-1:0] shadow,
  output logic             shadow_reload,
  output logic             shadow_ready
);

  // register side
  logic             commit_toggle;
  logic             commit_ack_sync;
  logic             handshake_open;
  logic             resend;
  logic [WIDTH-1:0] transfer;

  assign handshake_open = commit_toggle ^ commit_ack_sync;
  assign commit_idle = ~handshake_open;
  assign resend = core_wants_settings & ~core_in_reset & ~handshake_open & ~commit_send;

  // A register reset closes the handshake by copying the core's acknowledge, so no commit is left
  // open and none is made up. The transfer register survives it, unless the register side sees
  // the core in reset, as when both domains are reset together.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      commit_toggle <= commit_ack_sync;
    end else if ((commit_send || resend) && !handshake_open) begin
      commit_toggle <= ~commit_toggle;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      if (core_in_reset && !handshake_open) begin
        transfer <= DEFAULTS;
      end
    end else if (commit_send && !handshake_open) begin
      transfer <= working;
    end
  end

  assert property (@(posedge reg_clk) disable iff (reg_rst) handshake_open |=> $stable(transfer));

  // The acknowledge stays low through a register reset, so a reset of both domains always finds
  // the core in reset and returns the transfer register to its defaults.
  logic reset_ack;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reset_ack <= 1'b0;
    end else begin
      reset_ack <= core_in_reset;
    end
  end

  // core side
  logic             commit_sync;
  logic             commit_ack;
  logic             new_commit;
  logic             reset_held;
  logic             reset_ack_sync;
  logic             settings_wanted;
  logic             pending_valid;
  logic [WIDTH-1:0] pending;
  logic             pending_clk;
  logic             shadow_clk;

  sync_bit u_sync_commit (
    .clk (core_clk),
    .d   (commit_toggle),
    .q   (commit_sync)
  );

  sync_bit u_sync_commit_ack (
    .clk (reg_clk),
    .d   (commit_ack),
    .q   (commit_ack_sync)
  );

  sync_bit u_sync_reset_held (
    .clk (reg_clk),
    .d   (reset_held),
    .q   (core_in_reset)
  );

  sync_bit u_sync_reset_ack (
    .clk (core_clk),
    .d   (reset_ack),
    .q   (reset_ack_sync)
  );

  sync_bit u_sync_settings_wanted (
    .clk (reg_clk),
    .d   (settings_wanted),
    .q   (core_wants_settings)
  );

  sync_bit u_sync_pending (
    .clk (reg_clk),
    .d   (pending_valid),
    .q   (core_pending)
  );

  // After its own reset the core holds its reset indication until the register side has seen
  // it, and takes no commit meanwhile. It then adopts the toggle as it stands, since its own
  // acknowledge was reset and a stale difference is no commit. The register side sends the
  // transfer register again once the indication has fallen.
  assign new_commit = (commit_sync ^ commit_ack) & ~reset_held;

  // The core holds the defaults and asks for the transfer register again. Any commit answers
  // that, since the transfer register always holds the latest one. The answer always goes straight
  // into the shadow: frames may have started since the reset, but no unit has started a row, so
  // the rows of those frames take the answer again in the next cycle (shadow_reload), and units
  // start only once that is done (shadow_ready).
  logic direct;
  logic pending_load;
  logic shadow_load;

  assign direct = new_commit & settings_wanted;
  assign pending_load = new_commit & ~settings_wanted;
  assign shadow_load = direct | (frame_start & pending_valid);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      commit_ack <= 1'b0;
      reset_held <= 1'b1;
      settings_wanted <= 1'b1;
      pending_valid <= 1'b0;
      shadow_reload <= 1'b0;
      shadow_ready <= 1'b0;
    end else begin
      if (reset_held && reset_ack_sync) begin
        reset_held <= 1'b0;
        commit_ack <= commit_sync;
      end
      if (new_commit) begin
        commit_ack <= commit_sync;
        settings_wanted <= 1'b0;
      end
      pending_valid <= pending_load | (pending_valid & ~frame_start);
      shadow_reload <= direct;
      shadow_ready <= shadow_ready | shadow_reload;
    end
  end

  clock_gate u_pending_gate (
    .clk         (core_clk),
    .enable      (pending_load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  clock_gate u_shadow_gate (
    .clk         (core_clk),
    .enable      (shadow_load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (core_rst) begin
      pending <= DEFAULTS;
    end else begin
      pending <= transfer;
    end
  end

  always_ff @(posedge shadow_clk) begin
    if (core_rst) begin
      shadow <= DEFAULTS;
    end else if (direct) begin
      shadow <= transfer;
    end else begin
      shadow <= pending;
    end
  end

endmodule
