module input_stage (
  input  logic         scan_en,

  input  logic         video_clk,
  input  logic         video_rst,
  input  logic         video_valid,
  input  logic         video_frame_start,
  input  logic         video_line_start,
  input  logic [29:0]  video_rgb,
  input  logic [7:0]   video_depth,

  input  logic         core_clk,
  input  logic         core_rst,

  output logic         row_start,
  output logic         row_frame_start,
  input  logic         accept_line,
  input  logic         accept_frame,
  input  logic [1:0]   alloc_entry,
  input  logic         alloc_buffer,
  output logic         row_complete,
  output logic [1:0]   row_complete_entry,
  output logic         input_busy,
  output logic         input_flushing,

  output logic         write_valid,
  output logic [1:0]   write_entry,
  output logic         write_buffer,
  output logic [7:0]   write_addr,
  output logic [239:0] write_color,
  output logic [63:0]  write_depth
);

  localparam logic [10:0] LAST_PIXEL = 11'd1919;
  localparam logic [7:0]  LAST_WORD = 8'd239;

  // video capture
  logic        video_flushing;
  logic        capture_valid;
  logic [39:0] capture_word;

  always_ff @(posedge video_clk) begin
    if (video_rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= video_valid & ~video_flushing;
    end
  end

  always_ff @(posedge video_clk) begin
    capture_word <= {video_frame_start, video_line_start, video_rgb, video_depth};
  end

  // clock crossing
  logic        pixel_valid;
  logic [39:0] pixel_word;
  logic        pixel_take;

  async_fifo #(
    .WIDTH (40)
  ) u_fifo (
    .scan_en        (scan_en),
    .write_clk      (video_clk),
    .write_rst      (video_rst),
    .write_valid    (capture_valid),
    .write_data     (capture_word),
    .write_flushing (video_flushing),
    .read_clk       (core_clk),
    .read_rst       (core_rst),
    .read_valid     (pixel_valid),
    .read_data      (pixel_word),
    .read_ready     (pixel_take),
    .read_flushing  (input_flushing)
  );

  logic        pixel_frame_start;
  logic        pixel_line_start;
  logic [29:0] pixel_color;
  logic [7:0]  pixel_depth;

  assign pixel_frame_start = pixel_word[39];
  assign pixel_line_start = pixel_word[38];
  assign pixel_color = pixel_word[37:8];
  assign pixel_depth = pixel_word[7:0];

  // row state
  // The flags describe row_x and are kept in flops, so the write decisions below start from flops.
  logic        row_open;
  logic [10:0] row_x;
  logic [10:0] row_x_next;
  logic [1:0]  row_entry;
  logic        row_buffer;
  logic        row_partial;
  logic        row_word_full;
  logic        row_last_word;
  logic        row_last_pixel;
  logic [6:0]  keep_mask;
  logic        pad_active;
  logic [7:0]  pad_addr;
  logic [1:0]  pad_entry;
  logic        pad_buffer;

  // row closing
  // A row that ends short has its partial word filled with its last pixel and written at once.
  // The padder then fills the remaining words in cycles the packer leaves free. Only a second
  // short row arriving while the padder still works holds the pixel stream.
  logic row_begin;
  logic close_pads;
  logic stall;
  logic row_accept;
  logic closing;
  logic store;

  assign row_begin = pixel_frame_start | pixel_line_start;
  assign close_pads = ~(row_partial & row_last_word);
  assign stall = pixel_valid & row_begin & row_open & close_pads & pad_active;

  assign pixel_take = pixel_valid & ~stall;
  assign row_start = pixel_take & row_begin;
  assign row_frame_start = pixel_frame_start;
  assign row_accept = row_start & (pixel_frame_start ? accept_frame : accept_line);
  assign closing = row_start & row_open;
  assign store = pixel_take & ~row_begin & row_open;

  always_comb begin
    row_x_next = row_x;
    if (row_start) begin
      row_x_next = 11'd1;
    end else if (store) begin
      row_x_next = row_x + 11'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || input_flushing) begin
      row_open <= 1'b0;
    end else if (row_start) begin
      row_open <= row_accept;
    end else if (store && row_last_pixel) begin
      row_open <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      row_x <= '0;
      row_partial <= 1'b0;
      row_word_full <= 1'b0;
      row_last_word <= 1'b0;
      row_last_pixel <= 1'b0;
      keep_mask <= '0;
      row_entry <= '0;
      row_buffer <= 1'b0;
    end else begin
      row_x <= row_x_next;
      row_partial <= row_x_next[2:0] != 3'd0;
      row_word_full <= row_x_next[2:0] == 3'd7;
      row_last_word <= row_x_next[10:3] == LAST_WORD;
      row_last_pixel <= row_x_next == LAST_PIXEL;
      for (int slot = 0; slot < 7; slot++) begin
        keep_mask[slot] <= 3'(slot) < row_x_next[2:0];
      end
      if (row_accept) begin
        row_entry <= alloc_entry;
        row_buffer <= alloc_buffer;
      end
    end
  end

  // word writes
  // A pixel that fills a word or closes a short row takes the write port, and the padder takes the
  // cycles left over. bus_claim is that claim, worked out from flops alone.
  logic write_full;
  logic write_close;
  logic write_pad;
  logic write_next;
  logic bus_claim;
  logic pad_last;
  logic complete_next;

  assign bus_claim = pixel_valid & row_open & (row_begin ? (row_partial & row_last_word) : row_word_full);
  assign pad_last = pad_addr == LAST_WORD;
  assign write_full = store & row_word_full;
  assign write_close = closing & row_partial;
  assign write_pad = pad_active & ~bus_claim;
  assign write_next = write_full | write_close | write_pad;
  assign complete_next = (write_full & row_last_pixel)
                       | (write_close & row_last_word)
                       | (write_pad & pad_last);

  // padder
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pad_active <= 1'b0;
    end else if (closing && close_pads) begin
      pad_active <= 1'b1;
    end else if (write_pad && pad_last) begin
      pad_active <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pad_addr <= '0;
      pad_entry <= '0;
      pad_buffer <= 1'b0;
    end else if (closing) begin
      pad_addr <= row_partial ? row_x[10:3] + 8'd1 : row_x[10:3];
      pad_entry <= row_entry;
      pad_buffer <= row_buffer;
    end else if (write_pad) begin
      pad_addr <= pad_addr + 8'd1;
    end
  end

  // packer inputs
  // The packers stand beside the memories, far from the FIFO. Their inputs are registered here so
  // that the long wires run from flop to flop, and the packers work one cycle behind the row state.
  logic        pack_take;
  logic        pack_closing;
  logic        pack_write;
  logic        pack_complete;
  logic [29:0] pack_color;
  logic [7:0]  pack_depth;
  logic [2:0]  pack_slot;
  logic [6:0]  pack_keep;
  logic        pack_use_pad;
  logic        pack_use_last;
  logic [7:0]  pack_addr;
  logic [1:0]  pack_entry;
  logic        pack_buffer;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pack_take <= 1'b0;
      pack_closing <= 1'b0;
      pack_write <= 1'b0;
      pack_complete <= 1'b0;
    end else begin
      pack_take <= pixel_take;
      pack_closing <= closing;
      pack_write <= write_next;
      pack_complete <= complete_next;
    end
  end

  // Slots that hold pixels of the word are kept, the rest take the fill pixel: the incoming eighth
  // pixel of a full word, the last pixel of a short row, or the padder's pixel.
  always_ff @(posedge core_clk) begin
    pack_color <= pixel_color;
    pack_depth <= pixel_depth;
    pack_slot <= row_begin ? 3'd0 : row_x[2:0];
    pack_keep <= {7{~write_pad}} & (row_begin ? keep_mask : 7'h7f);
    pack_use_pad <= write_pad;
    pack_use_last <= row_begin;
    pack_addr <= write_pad ? pad_addr : row_x[10:3];
    pack_entry <= write_pad ? pad_entry : row_entry;
    pack_buffer <= write_pad ? pad_buffer : row_buffer;
  end

  // packers
  logic        color_packer_clk;
  logic        depth_packer_clk;
  logic [29:0] slot_color [7];
  logic [7:0]  slot_depth [7];
  logic [29:0] last_color;
  logic [7:0]  last_depth;
  logic [29:0] pad_color;
  logic [7:0]  pad_depth;

  clock_gate u_color_packer_gate (
    .clk         (core_clk),
    .enable      (pack_take | core_rst),
    .test_enable (scan_en),
    .gated_clk   (color_packer_clk)
  );

  clock_gate u_depth_packer_gate (
    .clk         (core_clk),
    .enable      (pack_take | core_rst),
    .test_enable (scan_en),
    .gated_clk   (depth_packer_clk)
  );

  always_ff @(posedge color_packer_clk) begin
    for (int slot = 0; slot < 7; slot++) begin
      if (pack_slot == 3'(slot)) begin
        slot_color[slot] <= pack_color;
      end
    end
    last_color <= pack_color;
    if (pack_closing) begin
      pad_color <= last_color;
    end
  end

  always_ff @(posedge depth_packer_clk) begin
    for (int slot = 0; slot < 7; slot++) begin
      if (pack_slot == 3'(slot)) begin
        slot_depth[slot] <= pack_depth;
      end
    end
    last_depth <= pack_depth;
    if (pack_closing) begin
      pad_depth <= last_depth;
    end
  end

  // word assembly
  logic [29:0]  fill_color;
  logic [7:0]   fill_depth;
  logic [239:0] word_color;
  logic [63:0]  word_depth;

  always_comb begin
    fill_color = pack_color;
    fill_depth = pack_depth;
    if (pack_use_pad) begin
      fill_color = pad_color;
      fill_depth = pad_depth;
    end else if (pack_use_last) begin
      fill_color = last_color;
      fill_depth = last_depth;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 7; slot++) begin
      word_color[30*slot +: 30] = pack_keep[slot] ? slot_color[slot] : fill_color;
      word_depth[8*slot +: 8] = pack_keep[slot] ? slot_depth[slot] : fill_depth;
    end
    word_color[239:210] = fill_color;
    word_depth[63:56] = fill_depth;
  end

  // write register
  logic write_register_clk;

  clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (pack_write | core_rst),
    .test_enable (scan_en),
    .gated_clk   (write_register_clk)
  );

  always_ff @(posedge write_register_clk) begin
    write_color <= word_color;
    write_depth <= word_depth;
    write_addr <= pack_addr;
    write_entry <= pack_entry;
    write_buffer <= pack_buffer;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
      row_complete <= 1'b0;
    end else begin
      write_valid <= pack_write;
      row_complete <= pack_complete;
    end
  end

  assign row_complete_entry = write_entry;
  assign input_busy = row_open | pad_active | pack_write | write_valid;

endmodule
