module async_fifo #(
  parameter int WIDTH = 40
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_flushing,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready,
  output logic             read_flushing
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // flush handshake
  // A reset on either side raises that side's request until the other side has acknowledged it.
  // Each side holds its pointer at zero until requests and acknowledges have all fallen again. A
  // request also falls when the other side requests a flush itself, since that side has then just
  // cleared its own pointer. This lets two resets from power-up settle even while one side still
  // samples the other before its reset has taken hold.
  logic write_request;
  logic write_ack;
  logic read_request;
  logic read_ack;
  logic write_request_sync;
  logic write_ack_sync;
  logic read_request_sync;
  logic read_ack_sync;

  sync_bit u_sync_read_request (
    .clk (write_clk),
    .d   (read_request),
    .q   (read_request_sync)
  );

  sync_bit u_sync_read_ack (
    .clk (write_clk),
    .d   (read_ack),
    .q   (read_ack_sync)
  );

  sync_bit u_sync_write_request (
    .clk (read_clk),
    .d   (write_request),
    .q   (write_request_sync)
  );

  sync_bit u_sync_write_ack (
    .clk (read_clk),
    .d   (write_ack),
    .q   (write_ack_sync)
  );

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_request <= 1'b1;
      write_ack <= 1'b0;
    end else begin
      write_request <= write_request & ~read_ack_sync & ~read_request_sync;
      write_ack <= read_request_sync;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_request <= 1'b1;
      read_ack <= 1'b0;
    end else begin
      read_request <= read_request & ~write_ack_sync & ~write_request_sync;
      read_ack <= write_request_sync;
    end
  end

  assign write_flushing = write_rst | write_request | write_ack | read_request_sync | read_ack_sync;
  assign read_flushing = read_rst | read_request | read_ack | write_request_sync | write_ack_sync;

  // pointers
  // The pointers cross through three stages and the flush signals through two, so that a pointer
  // cleared by a reset is never seen before the flush request that explains it.
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] write_gray_sync;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] read_gray_sync;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    sync_bit #(
      .STAGES (3)
    ) u_sync_write_gray (
      .clk (read_clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_sync[bit_index])
    );

    sync_bit #(
      .STAGES (3)
    ) u_sync_read_gray (
      .clk (write_clk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_sync[bit_index])
    );
  end

  // write side
  logic       full;
  logic       push;
  logic [3:0] write_pointer_next;

  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign push = write_valid & ~full & ~write_flushing;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_flushing) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_flushing) begin
      assert ($countones(write_gray ^ (push ? to_gray(write_pointer_next) : write_gray)) <= 1);
    end
  end

  // storage
  // Each word has its own clock gate, since a word is written once every eight pixels.
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic             word_enable;
    logic             word_clk;
    logic [WIDTH-1:0] word_data;

    assign word_enable = (push & (write_pointer[2:0] == 3'(word))) | write_rst;

    clock_gate u_word_gate (
      .clk         (write_clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= write_data;
    end

    assign storage[word] = word_data;
  end

  // read side
  logic       empty;
  logic       pop;
  logic [3:0] read_pointer_next;
  logic [3:0] read_count;

  assign empty = read_gray == write_gray_sync;
  assign pop = ~empty & ~read_flushing & (~read_valid | read_ready);
  assign read_pointer_next = read_pointer + 4'd1;
  assign read_count = from_gray(write_gray_sync) - read_pointer;

  always_ff @(posedge read_clk) begin
    if (read_flushing) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_flushing) begin
      read_valid <= 1'b0;
    end else if (pop) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (pop) begin
      read_data <= storage[read_pointer[2:0]];
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_flushing) begin
      assert (read_count <= 4'(DEPTH));
      assert ($countones(read_gray ^ (pop ? to_gray(read_pointer_next) : read_gray)) <= 1);
    end
  end

endmodule
