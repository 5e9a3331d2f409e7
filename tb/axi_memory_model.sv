`timescale 1ns/1ps

module axi_memory_model
  import mvc_tb_pkg::*;
#(
  parameter int ADDRESS_BITS = 20,
  parameter int REGIONS = 512
) (
  input  logic         clk_mem,
  input  logic         rst_mem_n,

  input  logic         mem_arvalid,
  output logic         mem_arready,
  input  logic [4:0]   mem_arid,
  input  logic [31:0]  mem_araddr,
  input  logic [7:0]   mem_arlen,
  input  logic [2:0]   mem_arsize,
  input  logic [1:0]   mem_arburst,

  output logic         mem_rvalid,
  input  logic         mem_rready,
  output logic [4:0]   mem_rid,
  output logic [127:0] mem_rdata,
  output logic [1:0]   mem_rresp,
  output logic         mem_rlast,

  input  logic         mem_awvalid,
  output logic         mem_awready,
  input  logic [4:0]   mem_awid,
  input  logic [31:0]  mem_awaddr,
  input  logic [7:0]   mem_awlen,
  input  logic [2:0]   mem_awsize,
  input  logic [1:0]   mem_awburst,

  input  logic         mem_wvalid,
  output logic         mem_wready,
  input  logic [127:0] mem_wdata,
  input  logic [15:0]  mem_wstrb,
  input  logic         mem_wlast,

  output logic         mem_bvalid,
  input  logic         mem_bready,
  output logic [4:0]   mem_bid,
  output logic [1:0]   mem_bresp
);

  localparam int WORDS = 1 << (ADDRESS_BITS - 4);
  localparam int IDS = 32;
  localparam int ID_DEPTH = 16;
  localparam int READS_MAX = 64;
  localparam int AW_DEPTH = 16;
  localparam int W_DEPTH = 16;
  localparam int B_DEPTH = 64;
  localparam int AW_LOG = 256;
  localparam int STUCK_LIMIT = 1000;
  localparam int READY_LIMIT = 3;
  localparam int FIELD_BURSTS = 3;
  localparam int HISTORY_BURSTS = 2;
  localparam int WINDOW_BEATS = 32;

  // master outputs are taken at the rising edge, before it acts, and the
  // slave outputs change at the falling edge, inside the 5.0 ns budget

  logic [127:0] dram [0:WORDS-1];

  logic [31:0] region_words [0:4*REGIONS-1];
  int region_count;

  // settings written by the program. Interleave 0 takes the IDs with data
  // due in turn beat by beat and 1 at random. 2 and 3 send each burst whole,
  // 2 the one that came due first and 3 one at random.
  int latency = 16;
  int stall_percent = 0;
  int write_stall_percent = 0;
  int interleave = 0;

  // channels held until a time, arready low for bit EVENT_AR and no R beat
  // for bit EVENT_R
  int hold_channels = 0;
  realtime hold_end = 0.0;

  // per-ID read queues
  logic [31:0] read_addr [IDS][ID_DEPTH];
  longint      read_due  [IDS][ID_DEPTH];
  logic        read_err  [IDS][ID_DEPTH];
  int read_head [IDS];
  int read_fill [IDS];
  int read_beat [IDS];
  int reads_outstanding;
  int window_beats;
  int r_current;
  int r_rotate;
  int r_burst;

  // write queues
  logic [4:0]  aw_id   [AW_DEPTH];
  logic [31:0] aw_addr [AW_DEPTH];
  logic        aw_err  [AW_DEPTH];
  int aw_head, aw_fill;
  logic [127:0] w_data [W_DEPTH];
  logic [15:0]  w_strb [W_DEPTH];
  int w_head, w_fill;
  int w_beat;
  longint aw_total, w_bursts;
  logic [4:0] aw_log [AW_LOG];
  logic [4:0]  b_id   [B_DEPTH];
  logic [31:0] b_addr [B_DEPTH];
  logic [1:0]  b_resp [B_DEPTH];
  longint      b_due  [B_DEPTH];
  int b_head, b_fill;

  // sampled master outputs
  logic         s_arvalid, s_rready, s_awvalid, s_wvalid, s_bready;
  logic [4:0]   s_arid, s_awid;
  logic [31:0]  s_araddr, s_awaddr;
  logic [7:0]   s_arlen, s_awlen;
  logic [2:0]   s_arsize, s_awsize;
  logic [1:0]   s_arburst, s_awburst;
  logic [127:0] s_wdata;
  logic [15:0]  s_wstrb;
  logic         s_wlast;

  // slave outputs as driven
  logic         d_arready, d_rvalid, d_awready, d_wready, d_bvalid;
  logic [4:0]   d_rid, d_bid;
  logic [127:0] d_rdata;
  logic [1:0]   d_rresp, d_bresp;
  logic         d_rlast;

  // handshake obligations of the master
  logic         ar_waiting, aw_waiting, w_waiting;
  logic [49:0]  ar_held, aw_held;
  logic [144:0] w_held;

  longint cycle;
  int r_stuck, b_stuck, aw_alone, w_alone;
  int since_release;
  logic was_in_reset, ready_seen;

  // events of the last rising edge, read by the program at the falling edge
  logic [4:0] event_seen;
  logic [4:0] event_id [5];
  int event_beat [5];

  // one event filter, counted for the program
  int count_kind;
  logic [4:0] count_mask, count_value;
  int count_seen;

  // line starts of one write ID, and the last AW of every ID since the
  // marks were started
  int mark_id;
  logic [31:0] mark_base;
  int mark_pitch;
  realtime mark_time [$];
  realtime last_write [IDS];

  function automatic void drive();
    mem_arready = d_arready;
    mem_rvalid = d_rvalid;
    mem_rid = d_rid;
    mem_rdata = d_rdata;
    mem_rresp = d_rresp;
    mem_rlast = d_rlast;
    mem_awready = d_awready;
    mem_wready = d_wready;
    mem_bvalid = d_bvalid;
    mem_bid = d_bid;
    mem_bresp = d_bresp;
  endfunction

  task automatic load(input string directory);
    for (int i = 0; i < WORDS; i++)
      dram[i] = '0;
    for (int i = 0; i < 4 * REGIONS; i++)
      region_words[i] = '0;
    $readmemh({directory, "/dram.hex"}, dram);
    $readmemh({directory, "/regions.hex"}, region_words);
    region_count = 0;
    while (region_count < REGIONS && region_words[4 * region_count + 1] != 0)
      region_count++;
    if (region_count == 0)
      fail($sformatf("no buffer regions in %s/regions.hex", directory));
  endtask

  function automatic void set_count(input int kind, input logic [4:0] mask,
                                    input logic [4:0] value);
    count_kind = kind;
    count_mask = mask;
    count_value = value;
    count_seen = 0;
  endfunction

  function automatic void start_marks(input logic [4:0] id, input logic [31:0] base,
                                      input int pitch);
    mark_id = int'(id);
    mark_base = base;
    mark_pitch = pitch;
    mark_time.delete();
    for (int i = 0; i < IDS; i++)
      last_write[i] = -1.0;
  endfunction

  // a region is four words, the base, the size, the attributes (bit 0 read,
  // 1 write, 2 error response, 3 read as zero, allowed past the memory) and
  // the ID (value in bits 4:0, mask in 12:8)
  function automatic int find_region(input logic [31:0] addr, input logic [4:0] id,
                                     input bit write);
    for (int i = 0; i < region_count; i++) begin
      logic [31:0] base, size, attr, match;
      base = region_words[4 * i];
      size = region_words[4 * i + 1];
      attr = region_words[4 * i + 2];
      match = region_words[4 * i + 3];
      if (attr[write ? 1 : 0] && ((id & match[12:8]) == match[4:0])
          && addr >= base && {32'd0, addr} + 64 <= {32'd0, base} + {32'd0, size})
        return i;
    end
    return -1;
  endfunction

  function automatic bit region_error(input int index);
    return index >= 0 && region_words[4 * index + 2][2];
  endfunction

  function automatic bit region_zero(input int index);
    return index >= 0 && region_words[4 * index + 2][3];
  endfunction

  function automatic bit stall();
    return stall_percent > 0 && $urandom_range(99) < stall_percent;
  endfunction

  function automatic bit held(input int kind);
    return hold_channels[kind] && $realtime < hold_end;
  endfunction

  function automatic bit write_stall();
    if (write_stall_percent == 0)
      return stall();
    return $urandom_range(99) < write_stall_percent;
  endfunction

  function automatic void note_event(input int kind, input logic [4:0] id, input int beat);
    event_seen[kind] = 1'b1;
    event_id[kind] = id;
    event_beat[kind] = beat;
    if (kind == count_kind && (id & count_mask) == count_value)
      count_seen++;
  endfunction

  function automatic void flush();
    for (int i = 0; i < IDS; i++) begin
      read_head[i] = 0;
      read_fill[i] = 0;
      read_beat[i] = 0;
    end
    reads_outstanding = 0;
    window_beats = 0;
    r_current = -1;
    r_burst = -1;
    aw_head = 0;
    aw_fill = 0;
    w_head = 0;
    w_fill = 0;
    w_beat = 0;
    aw_total = 0;
    w_bursts = 0;
    b_head = 0;
    b_fill = 0;
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
    r_stuck = 0;
    b_stuck = 0;
    aw_alone = 0;
    w_alone = 0;
    d_arready = 0;
    d_rvalid = 0;
    d_awready = 0;
    d_wready = 0;
    d_bvalid = 0;
    d_rid = '0;
    d_rdata = '0;
    d_rresp = '0;
    d_rlast = 0;
    d_bid = '0;
    d_bresp = '0;
  endfunction

  initial begin
    cycle = 0;
    was_in_reset = 0;
    event_seen = '0;
    count_kind = -1;
    count_mask = '0;
    count_value = '0;
    count_seen = 0;
    mark_id = -1;
    mark_pitch = 0;
    r_rotate = 0;
    since_release = 0;
    ready_seen = 1;
    {s_arvalid, s_rready, s_awvalid, s_wvalid, s_bready} = '0;
    flush();
    drive();
  end

  // slave outputs drop at once when the memory reset is asserted
  always @(negedge rst_mem_n) begin
    flush();
    drive();
  end

  always @(negedge clk_mem)
    if (rst_mem_n)
      drive();

  function automatic void sample();
    s_arvalid = mem_arvalid;
    s_arid = mem_arid;
    s_araddr = mem_araddr;
    s_arlen = mem_arlen;
    s_arsize = mem_arsize;
    s_arburst = mem_arburst;
    s_rready = mem_rready;
    s_awvalid = mem_awvalid;
    s_awid = mem_awid;
    s_awaddr = mem_awaddr;
    s_awlen = mem_awlen;
    s_awsize = mem_awsize;
    s_awburst = mem_awburst;
    s_wvalid = mem_wvalid;
    s_wdata = mem_wdata;
    s_wstrb = mem_wstrb;
    s_wlast = mem_wlast;
    s_bready = mem_bready;
  endfunction

  function automatic void check_request(input string channel, input logic [4:0] id,
                                        input logic [31:0] addr, input logic [7:0] len,
                                        input logic [2:0] size, input logic [1:0] burst);
    if (len != 8'd3 || size != 3'd4 || burst != 2'd1)
      fail($sformatf("%s burst of ID %0d at 0x%08h: len %0d size %0d burst %0d, expected 3, 4 and 1",
                     channel, id, addr, len, size, burst));
    if (addr[5:0] != 6'd0)
      fail($sformatf("%s address 0x%08h of ID %0d is not 64-byte aligned", channel, addr, id));
  endfunction

  function automatic void check_inside(input string channel, input logic [4:0] id,
                                       input logic [31:0] addr, input int region);
    if ({32'd0, addr} + 64 > (64'd1 << ADDRESS_BITS) && !region_zero(region))
      fail($sformatf("%s address 0x%08h of ID %0d lies past the memory", channel, addr, id));
  endfunction

  // a read and a write of one 64-byte burst are never outstanding together:
  // a read from AR to its last R beat, a write from AW to its B
  function automatic int read_of(input logic [31:0] addr);
    for (int id = 0; id < IDS; id++)
      for (int k = 0; k < read_fill[id]; k++)
        if (read_addr[id][(read_head[id] + k) % ID_DEPTH][31:6] == addr[31:6])
          return id;
    return -1;
  endfunction

  function automatic int write_of(input logic [31:0] addr);
    for (int k = 0; k < aw_fill; k++)
      if (aw_addr[(aw_head + k) % AW_DEPTH][31:6] == addr[31:6])
        return aw_id[(aw_head + k) % AW_DEPTH];
    for (int k = 0; k < b_fill; k++)
      if (b_addr[(b_head + k) % B_DEPTH][31:6] == addr[31:6])
        return b_id[(b_head + k) % B_DEPTH];
    return -1;
  endfunction

  function automatic void take_read();
    int region;
    logic [4:0] id;
    id = s_arid;
    check_request("AR", id, s_araddr, s_arlen, s_arsize, s_arburst);
    if (id >= 20)
      fail($sformatf("AR with unassigned ID %0d", id));
    region = find_region(s_araddr, id, 0);
    if (region < 0)
      fail($sformatf("read of ID %0d at 0x%08h outside every buffer the case programmed", id, s_araddr));
    check_inside("AR", id, s_araddr, region);
    if (write_of(s_araddr) >= 0)
      fail($sformatf("read of ID %0d at 0x%08h while a write of ID %0d there is outstanding",
                     id, s_araddr, write_of(s_araddr)));
    if (read_fill[id] == ID_DEPTH) begin
      fail($sformatf("more than %0d reads outstanding on ID %0d", ID_DEPTH, id));
      return;
    end
    begin
      int slot;
      slot = (read_head[id] + read_fill[id]) % ID_DEPTH;
      read_addr[id][slot] = s_araddr;
      read_due[id][slot] = cycle + latency - 1;
      read_err[id][slot] = region_error(region);
      read_fill[id]++;
      reads_outstanding++;
    end

    // A stream asks for a burst only while its depth less four words are
    // held or outstanding, 8 of 12 for a field and 2 of 6 for the history.
    // Its oldest burst can then be partly in, so a field ID may have three
    // bursts outstanding here and a history ID two. The arbiter caps the
    // windows at 32 beats.
    if (id < 16) begin
      window_beats += 4;
      if (read_fill[id] > (id[1:0] == 2'd3 ? HISTORY_BURSTS : FIELD_BURSTS))
        fail($sformatf("%0d read bursts outstanding on window ID %0d, more than its stream buffer holds",
                       read_fill[id], id));
      if (window_beats > WINDOW_BEATS)
        fail($sformatf("%0d window read beats outstanding, more than the arbiter's cap of %0d",
                       window_beats, WINDOW_BEATS));
    end
    note_event(EVENT_AR, id, 0);
  endfunction

  function automatic void take_write_address();
    int region;
    logic [4:0] id;
    id = s_awid;
    check_request("AW", id, s_awaddr, s_awlen, s_awsize, s_awburst);
    if (id[4] || id[1])
      fail($sformatf("AW with unassigned ID %0d", id));
    region = find_region(s_awaddr, id, 1);
    if (region < 0)
      fail($sformatf("write of ID %0d at 0x%08h outside every buffer the case programmed", id, s_awaddr));
    check_inside("AW", id, s_awaddr, -1);
    if (read_of(s_awaddr) >= 0)
      fail($sformatf("write of ID %0d at 0x%08h while a read of ID %0d there has beats to come",
                     id, s_awaddr, read_of(s_awaddr)));
    if (aw_fill == AW_DEPTH) begin
      fail("AW queue overflow in the memory model");
      return;
    end
    aw_id[(aw_head + aw_fill) % AW_DEPTH] = id;
    aw_addr[(aw_head + aw_fill) % AW_DEPTH] = s_awaddr;
    aw_err[(aw_head + aw_fill) % AW_DEPTH] = region < 0 || region_error(region);
    aw_fill++;
    aw_log[aw_total % AW_LOG] = id;
    aw_total++;
    last_write[id] = $realtime;
    if (int'(id) == mark_id && mark_pitch > 0 && s_awaddr >= mark_base
        && (s_awaddr - mark_base) % mark_pitch == 0)
      mark_time.push_back($realtime);
    note_event(EVENT_AW, id, 0);
  endfunction

  function automatic void take_write_beat();
    logic [4:0] id;
    if (s_wlast != (w_beat == 3))
      fail($sformatf("WLAST %b on W beat %0d of a burst", s_wlast, w_beat));
    if (w_fill == W_DEPTH) begin
      fail("W queue overflow in the memory model");
      return;
    end
    w_data[(w_head + w_fill) % W_DEPTH] = s_wdata;
    w_strb[(w_head + w_fill) % W_DEPTH] = s_wstrb;
    w_fill++;
    id = w_bursts < aw_total ? aw_log[w_bursts % AW_LOG] : 5'h1f;
    note_event(EVENT_W, id, w_beat);
    if (w_beat == 3 || s_wlast) begin
      w_beat = 0;
      w_bursts++;
    end else
      w_beat++;
  endfunction

  // a write is made once its address and four beats are in
  function automatic bit commit_writes();
    bit made;
    made = 0;
    while (aw_fill > 0 && w_fill >= 4) begin
      logic [31:0] word;
      word = aw_addr[aw_head] >> 4;
      for (int beat = 0; beat < 4; beat++) begin
        logic [127:0] data;
        logic [15:0] strb;
        data = w_data[w_head];
        strb = w_strb[w_head];
        if (word + beat < WORDS && !aw_err[aw_head])
          for (int b = 0; b < 16; b++)
            if (strb[b])
              dram[word + beat][8*b +: 8] = data[8*b +: 8];
        w_head = (w_head + 1) % W_DEPTH;
        w_fill--;
      end
      if (b_fill == B_DEPTH)
        fail("B queue overflow in the memory model");
      else begin
        b_id[(b_head + b_fill) % B_DEPTH] = aw_id[aw_head];
        b_addr[(b_head + b_fill) % B_DEPTH] = aw_addr[aw_head];
        b_resp[(b_head + b_fill) % B_DEPTH] = aw_err[aw_head] ? RESP_SLVERR : RESP_OKAY;
        b_due[(b_head + b_fill) % B_DEPTH] = cycle + latency - 1;
        b_fill++;
      end
      aw_head = (aw_head + 1) % AW_DEPTH;
      aw_fill--;
      made = 1;
    end
    return made;
  endfunction

  function automatic int pick_read();
    int eligible [IDS];
    int count, oldest;
    if (interleave >= 2 && r_burst >= 0)
      return r_burst;
    count = 0;
    oldest = -1;
    for (int k = 0; k < IDS; k++) begin
      int id;
      id = (r_rotate + k) % IDS;
      if (read_fill[id] > 0 && read_due[id][read_head[id]] <= cycle) begin
        eligible[count] = id;
        count++;
        if (oldest < 0 || read_due[id][read_head[id]] < read_due[oldest][read_head[oldest]])
          oldest = id;
      end
    end
    if (count == 0)
      return -1;
    case (interleave)
      1: return eligible[$urandom_range(count - 1)];
      2: r_burst = oldest;
      3: r_burst = eligible[$urandom_range(count - 1)];
      default: begin
        r_rotate = (eligible[0] + 1) % IDS;
        return eligible[0];
      end
    endcase
    return r_burst;
  endfunction

  function automatic void check_held();
    if (ar_waiting && (!s_arvalid || {s_arid, s_araddr, s_arlen, s_arsize, s_arburst} != ar_held))
      fail($sformatf("AR changed before ARREADY: valid %b, ID %0d address 0x%08h, was ID %0d address 0x%08h",
                     s_arvalid, s_arid, s_araddr, ar_held[49:45], ar_held[44:13]));
    if (aw_waiting && (!s_awvalid || {s_awid, s_awaddr, s_awlen, s_awsize, s_awburst} != aw_held))
      fail($sformatf("AW changed before AWREADY: valid %b, ID %0d address 0x%08h, was ID %0d address 0x%08h",
                     s_awvalid, s_awid, s_awaddr, aw_held[49:45], aw_held[44:13]));
    if (w_waiting && (!s_wvalid || {s_wdata, s_wstrb, s_wlast} != w_held))
      fail($sformatf("W changed before WREADY: valid %b", s_wvalid));
    ar_waiting = s_arvalid && !d_arready;
    ar_held = {s_arid, s_araddr, s_arlen, s_arsize, s_arburst};
    aw_waiting = s_awvalid && !d_awready;
    aw_held = {s_awid, s_awaddr, s_awlen, s_awsize, s_awburst};
    w_waiting = s_wvalid && !d_wready;
    w_held = {s_wdata, s_wstrb, s_wlast};
  endfunction

  always @(posedge clk_mem) begin
    cycle++;
    event_seen = '0;
    sample();
    if (!rst_mem_n) begin
      if (was_in_reset && (s_arvalid || s_awvalid || s_wvalid || s_rready || s_bready))
        fail($sformatf("memory port active in rst_mem_n: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                       s_arvalid, s_awvalid, s_wvalid, s_rready, s_bready));
      flush();
      was_in_reset = 1;
      since_release = 0;
      ready_seen = 0;
    end else begin
      logic r_taken, b_taken;
      was_in_reset = 0;

      // mem_rready and mem_bready after the reset
      if (!ready_seen) begin
        since_release++;
        if (s_rready && s_bready)
          ready_seen = 1;
        else if (since_release > READY_LIMIT) begin
          fail($sformatf("mem_rready %b, mem_bready %b %0d cycles after rst_mem_n",
                         s_rready, s_bready, since_release - 1));
          ready_seen = 1;
        end
      end

      // handshakes at this edge
      r_taken = d_rvalid && s_rready;
      b_taken = d_bvalid && s_bready;
      check_held();
      if (r_taken) begin
        int id;
        id = r_current;
        note_event(EVENT_R, d_rid, read_beat[id]);
        read_beat[id]++;
        if (id < 16)
          window_beats--;
        if (read_beat[id] == 4) begin
          if (id == r_burst)
            r_burst = -1;
          read_beat[id] = 0;
          read_head[id] = (read_head[id] + 1) % ID_DEPTH;
          read_fill[id]--;
          reads_outstanding--;
        end
        r_current = -1;
        r_stuck = 0;
      end else if (d_rvalid) begin
        r_stuck++;
        if (r_stuck == STUCK_LIMIT)
          fail($sformatf("R beat of ID %0d not taken in %0d cycles", d_rid, STUCK_LIMIT));
      end
      if (b_taken) begin
        note_event(EVENT_B, d_bid, 0);
        b_head = (b_head + 1) % B_DEPTH;
        b_fill--;
        b_stuck = 0;
      end else if (d_bvalid) begin
        b_stuck++;
        if (b_stuck == STUCK_LIMIT)
          fail($sformatf("B of ID %0d not taken in %0d cycles", d_bid, STUCK_LIMIT));
      end
      if (s_arvalid && d_arready)
        take_read();
      if (s_awvalid && d_awready)
        take_write_address();
      if (s_wvalid && d_wready)
        take_write_beat();
      if (commit_writes() || aw_fill == 0)
        aw_alone = 0;
      else
        aw_alone++;

      // an AW must get its four beats, and beats need an AW
      w_alone = w_fill > 0 && aw_fill == 0 ? w_alone + 1 : 0;
      if (aw_alone == STUCK_LIMIT)
        fail($sformatf("AW of ID %0d at 0x%08h has %0d of its W beats after %0d cycles",
                       aw_id[aw_head], aw_addr[aw_head], w_fill, STUCK_LIMIT));
      if (w_alone == STUCK_LIMIT)
        fail($sformatf("%0d W beats without an AW for %0d cycles", w_fill, STUCK_LIMIT));

      // next R beat
      if (!d_rvalid || r_taken) begin
        int id;
        id = stall() || held(EVENT_R) ? -1 : pick_read();
        if (id >= 0) begin
          logic [31:0] word;
          word = (read_addr[id][read_head[id]] >> 4) + read_beat[id];
          r_current = id;
          d_rvalid = 1;
          d_rid = id[4:0];
          d_rdata = word < WORDS ? dram[word] : '0;
          d_rresp = read_err[id][read_head[id]] ? RESP_SLVERR : RESP_OKAY;
          d_rlast = read_beat[id] == 3;
        end else begin
          d_rvalid = 0;
          d_rlast = 0;
        end
      end

      // next B
      if (!d_bvalid || b_taken) begin
        if (b_fill > 0 && b_due[b_head] <= cycle && !stall()) begin
          d_bvalid = 1;
          d_bid = b_id[b_head];
          d_bresp = b_resp[b_head];
        end else
          d_bvalid = 0;
      end

      d_arready = reads_outstanding < READS_MAX && !stall() && !held(EVENT_AR);
      d_awready = aw_fill < AW_DEPTH && !write_stall();
      d_wready = w_fill < W_DEPTH && !write_stall();
    end
  end

endmodule
