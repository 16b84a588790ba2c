module panel_output (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [29:0] in_data,
  input  logic        in_line_start,
  input  logic        in_frame_start,

  output logic        panel_valid,
  input  logic        panel_ready,
  output logic [29:0] panel_data,
  output logic        panel_frame_start,
  output logic        panel_line_start
);

  // The skid entry catches the pixel accepted in the cycle the panel stops, so in_ready can come
  // from a flop. panel_ready only decides whether the output flops load.
  logic        skid_valid;
  logic [31:0] skid_word;
  logic        output_load;
  logic        accept;

  assign skid_valid = ~in_ready;
  assign output_load = ~panel_valid | panel_ready;
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      panel_valid <= 1'b0;
      in_ready <= 1'b1;
    end else if (output_load) begin
      panel_valid <= skid_valid | accept;
      in_ready <= 1'b1;
    end else if (accept) begin
      in_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      panel_frame_start <= 1'b0;
      panel_line_start <= 1'b0;
    end else if (output_load) begin
      if (skid_valid) begin
        {panel_frame_start, panel_line_start} <= skid_word[31:30];
      end else begin
        {panel_frame_start, panel_line_start} <= {in_frame_start, in_line_start} & {2{accept}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      if (skid_valid) begin
        panel_data <= skid_word[29:0];
      end else if (accept) begin
        panel_data <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!output_load && accept) begin
      skid_word <= {in_frame_start, in_line_start, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (panel_valid) begin
      assert (!$isunknown({panel_frame_start, panel_line_start, panel_data}));
    end
  end

endmodule
