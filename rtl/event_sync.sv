module event_sync #(
  parameter int STAGES = 3
) (
  input  logic source_clk,
  input  logic source_rst,
  input  logic source_pulse,

  input  logic dest_clk,
  input  logic dest_rst,
  input  logic dest_mask,
  output logic dest_pulse
);

  logic source_toggle;
  logic toggle_sync;
  logic toggle_seen;

  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      source_toggle <= 1'b0;
    end else begin
      source_toggle <= source_toggle ^ source_pulse;
    end
  end

  sync_bit #(
    .STAGES (STAGES)
  ) u_sync_event (
    .clk (dest_clk),
    .d   (source_toggle),
    .q   (toggle_sync)
  );

  // the seen copy follows the toggle through resets, so a reset on either side raises no event
  always_ff @(posedge dest_clk) begin
    toggle_seen <= toggle_sync;
  end

  assign dest_pulse = (toggle_sync ^ toggle_seen) & ~dest_mask & ~dest_rst;

endmodule
