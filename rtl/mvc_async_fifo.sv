module mvc_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_drop,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,

  input  logic             test_mode
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDR_BITS + 1;
  localparam logic [POINTER_BITS-1:0] FULL_MASK = POINTER_BITS'(3) << (POINTER_BITS - 2);

  logic [WIDTH-1:0]        storage [DEPTH];

  logic [POINTER_BITS-1:0] wr_binary;
  logic [POINTER_BITS-1:0] wr_binary_step;
  logic [POINTER_BITS-2:0] wr_gray_low;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] wr_gray_step;
  logic [POINTER_BITS-1:0] rd_gray_seen;
  logic                    wr_store;
  logic                    wr_room_hold;
  logic                    wr_room_step;
  logic                    wr_room_clear;

  logic [POINTER_BITS-1:0] rd_binary;
  logic [POINTER_BITS-1:0] rd_binary_step;
  logic [POINTER_BITS-2:0] rd_gray_low;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] rd_gray_step;
  logic [POINTER_BITS-1:0] wr_gray_seen;
  logic                    rd_take;
  logic                    rd_filled_hold;
  logic                    rd_filled_step;
  logic                    rd_filled_clear;

  // A Gray count's top bit equals the binary count's, so only the binary
  // register holds it. Synthesis would merge two copies into one register
  // and the synchronizer's source would lose its name.
  assign wr_gray = {wr_binary[POINTER_BITS-1], wr_gray_low};
  assign rd_gray = {rd_binary[POINTER_BITS-1], rd_gray_low};

  // write side

  assign wr_store       = wr_valid && wr_ready && !wr_drop && !wr_clear;
  assign wr_binary_step = wr_binary + 1'b1;
  assign wr_gray_step   = wr_binary_step ^ (wr_binary_step >> 1);
  assign wr_room_hold   = (wr_gray ^ rd_gray_seen) != FULL_MASK;
  assign wr_room_step   = (wr_gray_step ^ rd_gray_seen) != FULL_MASK;
  assign wr_room_clear  = rd_gray_seen != FULL_MASK;

  // the owner gates the flags with the far side's synchronized state and
  // realigns with a clear, because a pointer passes through false values
  // when the far side resets
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray_low <= '0;
      wr_ready  <= 1'b0;
    end else if (wr_clear) begin
      wr_binary <= '0;
      wr_gray_low <= '0;
      wr_ready  <= wr_drop || wr_room_clear;
    end else if (wr_store) begin
      wr_binary <= wr_binary_step;
      wr_gray_low <= wr_gray_step[POINTER_BITS-2:0];
      wr_ready  <= wr_drop || wr_room_step;
    end else begin
      wr_ready  <= wr_drop || wr_room_hold;
    end
  end

  // one clock gate per entry
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    mvc_clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (wr_store && (wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(k))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= wr_data;
    end

    assign storage[k] = entry;
  end

  // pointer synchronizers

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_pointer_sync
    mvc_sync u_rd_gray_sync (
      .clk      (wr_clk),
      .rst_n    (wr_rst_n),
      .async_in (rd_gray[i]),
      .sync_out (rd_gray_seen[i])
    );

    mvc_sync u_wr_gray_sync (
      .clk      (rd_clk),
      .rst_n    (rd_rst_n),
      .async_in (wr_gray[i]),
      .sync_out (wr_gray_seen[i])
    );
  end

  // read side

  assign rd_take         = rd_valid && rd_ready && !rd_clear;
  assign rd_binary_step  = rd_binary + 1'b1;
  assign rd_gray_step    = rd_binary_step ^ (rd_binary_step >> 1);
  assign rd_filled_hold  = rd_gray != wr_gray_seen;
  assign rd_filled_step  = rd_gray_step != wr_gray_seen;
  assign rd_filled_clear = wr_gray_seen != '0;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray_low <= '0;
      rd_valid  <= 1'b0;
    end else if (rd_clear) begin
      rd_binary <= '0;
      rd_gray_low <= '0;
      rd_valid  <= rd_filled_clear;
    end else if (rd_take) begin
      rd_binary <= rd_binary_step;
      rd_gray_low <= rd_gray_step[POINTER_BITS-2:0];
      rd_valid  <= rd_filled_step;
    end else begin
      rd_valid  <= rd_filled_hold;
    end
  end

  // and-or form of the read mux, which maps to fewer cells than a tree of
  // 2:1 muxes
  always_comb begin
    rd_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      rd_data = rd_data | (storage[k] & {WIDTH{rd_binary[ADDR_BITS-1:0] == ADDR_BITS'(k)}});
    end
  end

endmodule
