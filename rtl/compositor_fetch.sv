module compositor_fetch (
  input  logic         clk_core,
  input  logic         rst_core_sync_n,
  input  logic         test_mode,

  input  logic         claim,
  output logic [1:0]   claim_lane,
  output logic         room,
  output logic         none_waiting,

  input  logic         beat_valid,
  input  logic [1:0]   beat_lane,
  input  logic         beat_last,
  input  logic [127:0] beat_data,

  input  logic         release_bursts,
  input  logic [2:0]   release_count,
  output logic [2:0]   first_slot,
  output logic [7:0]   slot_complete,

  input  logic [3:0]   read_step,
  output logic [127:0] bank_pairs
);

  // burst slots in request order
  logic [3:0]   claim_pointer;
  logic [3:0]   release_pointer;
  logic [7:0]   slot_waiting;
  logic [1:0]   slot_lane [8];
  logic [1:0]   lane_beat [4];

  // each FIFO bank reads under its own ID, so the memory can return the
  // banks' bursts in any order while each bank's stay in request order
  assign claim_lane = claim_pointer[1:0];
  assign first_slot = release_pointer[2:0];
  assign room = (claim_pointer - release_pointer) != 4'd8;
  assign none_waiting = slot_waiting == '0;

  always_ff @(posedge clk_core) begin
    if (claim) begin
      slot_lane[claim_pointer[2:0]] <= claim_lane;
    end
  end

  // a beat fills the oldest waiting burst of its window, because the bursts
  // of one window return in request order but those of different windows
  // may overtake one another
  logic [7:0]   match;
  logic [7:0]   match_rotated;
  logic [2:0]   match_offset;
  logic         match_found;
  logic [2:0]   target_slot;
  logic [1:0]   target_word;
  logic         fill;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      match[s] = slot_waiting[s] && (slot_lane[s] == beat_lane);
    end
    for (int i = 0; i < 8; i++) begin
      match_rotated[i] = match[release_pointer[2:0] + 3'(i)];
    end
    match_offset = '0;
    match_found = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      if (match_rotated[i]) begin
        match_offset = 3'(i);
        match_found = 1'b1;
      end
    end
  end

  assign target_slot = release_pointer[2:0] + match_offset;
  assign target_word = lane_beat[beat_lane];
  assign fill = beat_valid && match_found;

  logic [7:0]   release_mask;

  always_comb begin
    release_mask = '0;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < release_count) begin
        release_mask[release_pointer[2:0] + 3'(i)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      claim_pointer <= '0;
      release_pointer <= '0;
      slot_waiting <= '0;
      slot_complete <= '0;
      for (int w = 0; w < 4; w++) begin
        lane_beat[w] <= '0;
      end
    end else begin
      if (claim) begin
        claim_pointer <= claim_pointer + 4'd1;
        slot_waiting[claim_pointer[2:0]] <= 1'b1;
      end
      if (release_bursts) begin
        release_pointer <= release_pointer + 4'(release_count);
        slot_complete <= slot_complete & ~release_mask;
      end
      if (fill && beat_last) begin
        slot_waiting[target_slot] <= 1'b0;
        slot_complete[target_slot] <= 1'b1;
      end
      if (beat_valid) begin
        lane_beat[beat_lane] <= beat_last ? 2'd0 : lane_beat[beat_lane] + 2'd1;
      end
    end
  end

  // four banks by slot mod 4 of two bursts each, entry {slot[2], word}
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic [127:0] entry_data [8];
    logic [1:0]   offset;
    logic [2:0]   slot;
    logic [4:0]   select;
    logic [31:0]  entry_pair [8];
    logic [31:0]  pair;

    for (genvar entry = 0; entry < 8; entry++) begin : gen_entry
      localparam logic [2:0] INDEX = 3'(entry);

      logic         entry_clk;
      logic [127:0] data;

      mvc_clock_gate u_entry_gate (
        .clk         (clk_core),
        .enable      (fill && (target_slot == {INDEX[2], 2'(bank)}) && (target_word == INDEX[1:0])),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= beat_data;
      end

      assign entry_data[entry] = data;
    end

    // the block's burst in this bank is the first of first_slot onwards
    // that falls in it
    assign offset = 2'(bank) - first_slot[1:0];
    assign slot = first_slot + 3'(offset);
    assign select = {slot[2], read_step};

    // pair select first and then an and-or over the entries, which maps to
    // fewer cells than one indexed 32-to-1 select
    always_comb begin
      for (int entry = 0; entry < 8; entry++) begin
        entry_pair[entry] = entry_data[entry][32*select[1:0] +: 32];
      end
      pair = '0;
      for (int entry = 0; entry < 8; entry++) begin
        pair = pair | (entry_pair[entry] & {32{select[4:2] == 3'(entry)}});
      end
    end

    assign bank_pairs[32*bank +: 32] = pair;
  end

endmodule
