module compositor_fetch (
  input  logic         clk_core,
  input  logic         rst_core_sync_n,
  input  logic         test_mode,

  input  logic         line_load,
  input  logic [10:0]  line_row,
  input  logic [6:0]   line_bursts,
  input  logic [1:0]   line_last_beat,
  input  logic [25:0]  pitch,
  input  logic [25:0]  base,
  input  logic         multiply_step,
  input  logic         multiply_final,

  input  logic         fetch_enable,
  output logic         fetch_want,
  input  logic         fetch_grant,
  output logic [25:0]  fetch_block,

  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [127:0] beat_data,

  input  logic [1:0]   pair,
  input  logic         pop,
  output logic         head_valid,
  output logic [31:0]  head_pair
);

  localparam int DEPTH = 13;

  logic [25:0]  block;
  logic [10:0]  row_bits;
  logic [6:0]   bursts_left;
  logic [1:0]   last_beat;

  logic [1:0]   keep_ring [4];
  logic [1:0]   ring_write;
  logic [1:0]   ring_read;
  logic [1:0]   beat_index;
  logic         beat_keep;

  logic [3:0]   held;
  logic [3:0]   waiting;
  logic [3:0]   outstanding;
  logic [3:0]   write_pointer;
  logic [3:0]   head_pointer;
  logic         fifo_write;
  logic [127:0] entry_data [DEPTH];

  // row address and burst walk
  always_ff @(posedge clk_core) begin
    if (line_load) begin
      block <= '0;
      row_bits <= line_row;
      last_beat <= line_last_beat;
    end else if (multiply_step) begin
      block <= {block[24:0], 1'b0} + (row_bits[10] ? pitch : 26'd0);
      row_bits <= {row_bits[9:0], 1'b0};
    end else if (multiply_final) begin
      block <= block + base;
    end else if (fetch_grant) begin
      block <= block + 26'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      bursts_left <= '0;
    end else if (line_load) begin
      bursts_left <= line_bursts;
    end else if (fetch_grant) begin
      bursts_left <= bursts_left - 7'd1;
    end
  end

  assign fetch_block = block;

  // the word being composed is not counted, so the fifo holds twelve
  // counted words and one more entry for the head
  assign waiting = (held == 4'd0) ? 4'd0 : held - 4'd1;
  assign fetch_want = fetch_enable && (bursts_left != 7'd0) && (5'(waiting) + 5'(outstanding) <= 5'd8);

  // beats kept per burst; only the last burst of a line can be short
  always_ff @(posedge clk_core) begin
    if (fetch_grant) begin
      keep_ring[ring_write] <= (bursts_left == 7'd1) ? last_beat : 2'd3;
    end
  end

  assign beat_keep = beat_index <= keep_ring[ring_read];
  assign fifo_write = beat_valid && beat_keep;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      ring_write <= '0;
      ring_read <= '0;
      beat_index <= '0;
    end else begin
      if (fetch_grant) begin
        ring_write <= ring_write + 2'd1;
      end
      if (beat_valid && beat_last) begin
        ring_read <= ring_read + 2'd1;
        beat_index <= '0;
      end else if (beat_valid) begin
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  // word fifo
  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic         entry_clk;
    logic [127:0] data;

    mvc_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (fifo_write && (write_pointer == 4'(k))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat_data;
    end

    assign entry_data[k] = data;
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      held <= '0;
      outstanding <= '0;
      write_pointer <= '0;
      head_pointer <= '0;
    end else begin
      held <= held + 4'(fifo_write) - 4'(pop);
      outstanding <= outstanding + (fetch_grant ? 4'd4 : 4'd0) - 4'(beat_valid);
      if (fifo_write) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        head_pointer <= (head_pointer == 4'(DEPTH - 1)) ? 4'd0 : head_pointer + 4'd1;
      end
    end
  end

  assign head_valid = held != 4'd0;
  assign head_pair = entry_data[head_pointer][32*pair +: 32];

endmodule
