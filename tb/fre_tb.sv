`timescale 1ns/1ps

// Self-checking testbench of fre_top
module fre_tb;

  `include "fre_config.vh"

  // slots of all four slices, and banks of all four slices
  localparam int NSLOTS = 4 << SLOT_BITS;
  localparam int NBANKS = 4 * BANKS;
  localparam int KEY_SHIFT = 2 + SLOT_BITS;

  // punt reasons
  localparam int R_NONE     = 0;
  localparam int R_POWER    = 1;
  localparam int R_LENGTH   = 2;
  localparam int R_CONFLICT = 3;
  localparam int R_OVERLAP  = 4;
  localparam int R_FRAGS    = 5;
  localparam int R_TIMEOUT  = 6;
  localparam int R_PRESSURE = 7;

  // register map
  localparam bit [7:0] A_ID       = 8'h00;
  localparam bit [7:0] A_CONTROL  = 8'h04;
  localparam bit [7:0] A_TIMEOUT  = 8'h08;
  localparam bit [7:0] A_STATUS   = 8'h0C;
  localparam bit [7:0] A_FRAGS_IN = 8'h10;
  localparam bit [7:0] A_FRAMES   = 8'h14;
  localparam bit [7:0] A_PUNTS    = 8'h18;
  localparam bit [7:0] A_EXPIRIES = 8'h1C;
  localparam bit [7:0] A_DROPPED  = 8'h20;
  localparam bit [7:0] A_CLEAR    = 8'h24;

  localparam bit [31:0] ID_VALUE      = 32'h46524501;
  localparam bit [31:0] CONTROL_RESET = 32'h00000001;
  localparam bit [31:0] TIMEOUT_RESET = 32'h000403FF;

  // power states in STATUS
  localparam int P_OFF   = 0;
  localparam int P_UP    = 1;
  localparam int P_ON    = 2;
  localparam int P_DRAIN = 3;

  // ports
  logic         clk;
  logic         rst_n = 1'b0;
  logic         reg_clk;
  logic         reg_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  wire          in_ready;
  logic         in_first;
  logic [255:0] in_data;
  logic [7:0]   in_tunnel;
  logic [15:0]  in_frag_id;
  logic [12:0]  in_offset;
  logic [11:0]  in_length;
  logic         in_last;
  wire          out_valid;
  logic         out_ready = 1'b1;
  wire  [255:0] out_data;
  wire          out_first;
  wire          out_end;
  wire  [5:0]   out_bytes;
  wire          out_punt;
  wire  [2:0]   out_reason;
  wire  [7:0]   out_tunnel;
  wire  [15:0]  out_frag_id;
  wire  [12:0]  out_offset;
  wire  [11:0]  out_length;
  wire          out_last;
  logic         reg_req = 1'b0;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         pwr_off_req;
  wire          pwr_off_ack;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'd0;
  wire  [15:0]  scan_out;

  fre_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_first    (in_first),
    .in_data     (in_data),
    .in_tunnel   (in_tunnel),
    .in_frag_id  (in_frag_id),
    .in_offset   (in_offset),
    .in_length   (in_length),
    .in_last     (in_last),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_first   (out_first),
    .out_end     (out_end),
    .out_bytes   (out_bytes),
    .out_punt    (out_punt),
    .out_reason  (out_reason),
    .out_tunnel  (out_tunnel),
    .out_frag_id (out_frag_id),
    .out_offset  (out_offset),
    .out_length  (out_length),
    .out_last    (out_last),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .pwr_off_req (pwr_off_req),
    .pwr_off_ack (pwr_off_ack),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run control
  string       test_name;
  int unsigned seed;
  real         period_ns;
  int unsigned cyc;
  int          errors;
  bit          verdict_given;
  int unsigned watchdog_cycles;
  int unsigned last_progress;

  // Own generator, so that a reseeded $urandom changes no stimulus
  longint unsigned rng_state;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int urange(int lo, int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int pct);
    return (rnd() % 100) < pct;
  endfunction

  function automatic void fail(string msg);
    if (!verdict_given) begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %s", cyc, msg);
      if (errors >= 12) begin
        verdict_given = 1;
        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
        $finish;
      end
    end
  endfunction

  function automatic void fail_now(string msg);
    if (!verdict_given) begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %s", cyc, msg);
      verdict_given = 1;
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    if (!verdict_given) begin
      $display("note cycle %0d: %s", cyc, msg);
    end
  endfunction

  // payload byte at absolute frame position
  function automatic bit [7:0] pbyte(bit [7:0] tunnel, bit [15:0] frag_id, int unsigned pos);
    int unsigned v;
    v = 32'(tunnel) * 7 + 32'(frag_id) * 13 + pos * 31 + (pos >> 8) * 17;
    return v[7:0];
  endfunction

  function automatic int beats_of(int length);
    if (length == 0) begin
      return 1;
    end
    return (length + 31) / 32;
  endfunction

  function automatic bit length_bad(int offset, int length, bit last);
    return (length == 0) || (8 * offset + length > 2048) || (!last && (length % 8 != 0));
  endfunction

  function automatic int slot_of(bit [7:0] tunnel, bit [15:0] frag_id);
    bit [15:0] h;
    h = frag_id ^ {tunnel, tunnel};
    return int'(h) % NSLOTS;
  endfunction

  // fragment ID of tunnel 0 for a slice, bank and slot index, with high bits above the slot
  function automatic bit [15:0] key_at(int slice, int bank, int index, int high);
    return 16'((high << KEY_SHIFT) | (index << (2 + BANK_BITS)) | ((bank % BANKS) << 2) | slice);
  endfunction

  // clocks

  initial begin
    clk = 1'b0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // reg_clk is 4.0 ns with a seeded phase and a few picoseconds of jitter
  longint unsigned jitter_state;
  int unsigned     reg_seed;

  initial begin
    real half;
    reg_clk = 1'b0;
    reg_seed = 1;
    void'($value$plusargs("seed=%d", reg_seed));
    jitter_state = 64'h9E3779B97F4A7C15 ^ {32'd0, reg_seed};
    for (int i = 0; i < 4; i++) begin
      jitter_state = jitter_state ^ (jitter_state << 13);
      jitter_state = jitter_state ^ (jitter_state >> 7);
      jitter_state = jitter_state ^ (jitter_state << 17);
    end
    #(0.137 + 0.001 * real'(jitter_state[11:0] % 3800));
    forever begin
      jitter_state = jitter_state ^ (jitter_state << 13);
      jitter_state = jitter_state ^ (jitter_state >> 7);
      jitter_state = jitter_state ^ (jitter_state << 17);
      half = 2.0 + 0.001 * (real'(jitter_state[7:0] % 41) - 20.0);
      #(half);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  // ingress sender

  typedef struct packed {
    bit [1:0]  kind;      // 0 fragment, 1 beats with in_first low
    bit [7:0]  tunnel;
    bit [15:0] frag_id;
    bit [12:0] offset;
    bit [11:0] length;
    bit        last;
    bit [15:0] gap;
    bit [7:0]  count;
  } tx_t;

  tx_t txq[$];
  tx_t drv_cur;
  bit  drv_loaded;
  bit  drv_busy;
  int  drv_beat;
  int  drv_nbeats;
  int  drv_gap;
  int  bubble_pct;
  bit  hold_ingress;
  bit  sender_abort_on_reset;
  bit  in_reset_seen;

  function automatic bit [255:0] beat_data(tx_t x, int k);
    bit [255:0] d;
    for (int j = 0; j < 32; j++) begin
      int unsigned b;
      b = 32 * k + j;
      if (x.kind == 0 && b < x.length) begin
        d[8*j +: 8] = pbyte(x.tunnel, x.frag_id, 8 * x.offset + b);
      end else begin
        d[8*j +: 8] = rnd();
      end
    end
    return d;
  endfunction

  task automatic push_frag(bit [7:0] tunnel, bit [15:0] frag_id, int offset, int length, bit last, int gap);
    tx_t x;
    x.kind = 0;
    x.tunnel = tunnel;
    x.frag_id = frag_id;
    x.offset = 13'(offset);
    x.length = 12'(length);
    x.last = last;
    x.gap = 16'(gap);
    x.count = 0;
    txq.push_back(x);
  endtask

  task automatic push_stray(int count, int gap);
    tx_t x;
    x.kind = 1;
    x.tunnel = rnd();
    x.frag_id = rnd();
    x.offset = rnd();
    x.length = rnd();
    x.last = rnd();
    x.gap = 16'(gap);
    x.count = 8'(count);
    txq.push_back(x);
  endtask

  function automatic bit sender_idle();
    return txq.size() == 0 && !drv_loaded && !drv_busy;
  endfunction

  always @(negedge rst_n) begin
    in_reset_seen = 1;
  end

  always @(posedge clk) begin
    bit taken;
    taken = (in_valid === 1'b1) && (in_ready === 1'b1);
    if (taken) begin
      drv_beat = drv_beat + 1;
      if (drv_beat >= drv_nbeats) begin
        drv_busy = 0;
        drv_loaded = 0;
      end
    end
    if (in_reset_seen && sender_abort_on_reset) begin
      drv_busy = 0;
      drv_loaded = 0;
      drv_gap = 0;
    end
    in_reset_seen = 0;

    if (in_valid === 1'b1 && !taken && drv_busy) begin
      // hold the beat until it is taken
    end else begin
      if (!drv_loaded && !hold_ingress && txq.size() > 0) begin
        drv_cur = txq.pop_front();
        drv_loaded = 1;
        drv_busy = 0;
        drv_gap = int'(drv_cur.gap);
        drv_beat = 0;
        drv_nbeats = drv_cur.kind == 0 ? beats_of(int'(drv_cur.length)) : int'(drv_cur.count);
      end
      if (drv_loaded && drv_gap > 0) begin
        drv_gap = drv_gap - 1;
        in_valid <= 1'b0;
        in_first <= rnd();
        in_data <= {8{rnd()}};
      end else if (drv_loaded && (bubble_pct == 0 || !chance(bubble_pct))) begin
        drv_busy = 1;
        in_valid <= 1'b1;
        in_first <= (drv_cur.kind == 0) && (drv_beat == 0);
        in_data <= beat_data(drv_cur, drv_beat);
        in_tunnel <= drv_cur.tunnel;
        in_frag_id <= drv_cur.frag_id;
        in_offset <= drv_cur.offset;
        in_length <= drv_cur.length;
        in_last <= drv_cur.last;
      end else begin
        in_valid <= 1'b0;
        in_first <= rnd();
        in_data <= {8{rnd()}};
        in_tunnel <= rnd();
        in_frag_id <= rnd();
        in_offset <= rnd();
        in_length <= rnd();
        in_last <= rnd();
      end
    end
  end

  // egress ready control

  int out_ready_pct;
  bit out_ready_force_low;
  int out_ready_period;

  always @(posedge clk) begin
    if (out_ready_force_low) begin
      out_ready <= 1'b0;
    end else if (out_ready_period > 0) begin
      out_ready <= (cyc % out_ready_period) == 0;
    end else if (out_ready_pct >= 100) begin
      out_ready <= 1'b1;
    end else begin
      out_ready <= chance(out_ready_pct);
    end
  end

  // scoreboard

  bit exact_mode;
  bit need_power;
  bit [7:0] allow_mask;
  int unsigned timeout_min_age;
  int unsigned timeout_max_age;

  // slot model for exact mode
  bit         sl_valid      [0:NSLOTS-1];
  bit [7:0]   sl_tunnel     [0:NSLOTS-1];
  bit [15:0]  sl_frag       [0:NSLOTS-1];
  bit         sl_total_known[0:NSLOTS-1];
  int         sl_total      [0:NSLOTS-1];
  bit [255:0] sl_cov        [0:NSLOTS-1];
  int         sl_count      [0:NSLOTS-1];
  int         sl_doff       [0:NSLOTS-1][0:3];
  int         sl_dlen       [0:NSLOTS-1][0:3];
  bit         sl_dlast      [0:NSLOTS-1][0:3];
  int         model_cells;

  int exp_items[bit [63:0]];
  int exp_count;
  bit case_active;
  bit case_draining;
  int case_items[bit [63:0]];
  int case_count;

  // outstanding fragments for checking by conservation
  typedef struct packed {
    bit [12:0] offset;
    bit [11:0] length;
    bit        last;
    bit [2:0]  need;
    bit [3:0]  tag;
    bit [31:0] accepted;
  } rec_t;
  typedef rec_t rec_q_t[$];
  rec_q_t outk[bit [23:0]];
  int weak_count;
  bit [3:0] accept_tag;

  // counters as seen at the ports since the last clear or core reset
  int unsigned cnt_frags;
  int unsigned cnt_frames;
  int unsigned cnt_punts;
  int unsigned cnt_dropped;
  int unsigned cnt_expiries;
  int unsigned cnt_r67;
  int unsigned cnt_r1;
  bit counters_known;
  bit expiries_known;

  // statistics
  int unsigned stat_reason[0:7];
  int unsigned stat_frames;
  int unsigned stat_accepted;
  int unsigned beats_in;
  int unsigned beats_out;

  // latency probe
  bit [23:0]   probe_key;
  int unsigned probe_accept;
  int unsigned probe_out;
  bit          probe_seen;

  // event logs for the counter-clear checks
  bit          log_events;
  int unsigned log_accept[$];
  int unsigned log_drop[$];
  int unsigned log_punt[$];
  int unsigned log_stalls;

  // tags of PRESSURE punts, by bank
  int unsigned pressure_tag_count[0:NBANKS-1][0:15];

  // punts out of age order, counted for a case instead of failing each one
  bit          pressure_order_tally;
  int unsigned pressure_order_faults;

  function automatic bit [63:0] item_key(bit punt, int reason, bit [7:0] tunnel, bit [15:0] frag_id, int offset, int length, bit last);
    return {10'd0, punt, 3'(reason), tunnel, frag_id, 13'(offset), 12'(length), last};
  endfunction

  function automatic string item_str(bit [63:0] k);
    return $sformatf("%s reason %0d tunnel %0d frag_id %0d offset %0d length %0d last %0d",
                     k[53] ? "punt" : "frame", k[52:50], k[49:42], k[41:26], k[25:13], k[12:1], k[0]);
  endfunction

  function automatic void exp_add(bit [63:0] k);
    if (exp_items.exists(k)) begin
      exp_items[k] = exp_items[k] + 1;
    end else begin
      exp_items[k] = 1;
    end
    exp_count = exp_count + 1;
  endfunction

  function automatic bit exp_take(bit [63:0] k);
    if (exp_items.exists(k)) begin
      exp_items[k] = exp_items[k] - 1;
      if (exp_items[k] == 0) begin
        exp_items.delete(k);
      end
      exp_count = exp_count - 1;
      return 1;
    end
    return 0;
  endfunction

  function automatic bit case_take(bit [63:0] k);
    if (case_items.exists(k)) begin
      case_items[k] = case_items[k] - 1;
      if (case_items[k] == 0) begin
        case_items.delete(k);
      end
      case_count = case_count - 1;
      return 1;
    end
    return 0;
  endfunction

  function automatic void model_clear_slot(int s);
    sl_valid[s] = 0;
    sl_total_known[s] = 0;
    sl_total[s] = 0;
    sl_cov[s] = 0;
    sl_count[s] = 0;
  endfunction

  function automatic int cells_of(int length);
    return beats_of(length);
  endfunction

  function automatic void model_punt_slot(int s, int reason);
    for (int i = 0; i < sl_count[s]; i++) begin
      exp_add(item_key(1, reason, sl_tunnel[s], sl_frag[s], sl_doff[s][i], sl_dlen[s][i], sl_dlast[s][i]));
      model_cells = model_cells - cells_of(sl_dlen[s][i]);
    end
    model_clear_slot(s);
  endfunction

  // slot rules, applied in the order in which final beats are taken
  function automatic void model_accept(bit [7:0] tunnel, bit [15:0] frag_id, int offset, int length, bit last);
    int s;
    int units;
    int fin;
    bit [255:0] mask;
    if (length_bad(offset, length, last)) begin
      exp_add(item_key(1, R_LENGTH, tunnel, frag_id, offset, length, last));
      return;
    end
    s = slot_of(tunnel, frag_id);
    units = (length + 7) / 8;
    fin = offset + units;
    mask = ((256'd1 << units) - 256'd1) << offset;
    if (!sl_valid[s]) begin
      sl_valid[s] = 1;
      sl_tunnel[s] = tunnel;
      sl_frag[s] = frag_id;
      sl_count[s] = 0;
      sl_cov[s] = 0;
      sl_total_known[s] = 0;
    end else if (sl_tunnel[s] != tunnel || sl_frag[s] != frag_id) begin
      exp_add(item_key(1, R_CONFLICT, tunnel, frag_id, offset, length, last));
      return;
    end else if ((sl_cov[s] & mask) != 0) begin
      exp_add(item_key(1, R_OVERLAP, tunnel, frag_id, offset, length, last));
      return;
    end else if (sl_total_known[s] && 8 * offset + length > sl_total[s]) begin
      exp_add(item_key(1, R_OVERLAP, tunnel, frag_id, offset, length, last));
      return;
    end else if (last && sl_total_known[s]) begin
      exp_add(item_key(1, R_OVERLAP, tunnel, frag_id, offset, length, last));
      return;
    end else if (last && (sl_cov[s] >> fin) != 0) begin
      exp_add(item_key(1, R_OVERLAP, tunnel, frag_id, offset, length, last));
      return;
    end else if (sl_count[s] == 4) begin
      model_punt_slot(s, R_FRAGS);
      exp_add(item_key(1, R_FRAGS, tunnel, frag_id, offset, length, last));
      return;
    end

    // store
    sl_doff[s][sl_count[s]] = offset;
    sl_dlen[s][sl_count[s]] = length;
    sl_dlast[s][sl_count[s]] = last;
    sl_count[s] = sl_count[s] + 1;
    sl_cov[s] = sl_cov[s] | mask;
    model_cells = model_cells + cells_of(length);
    if (last) begin
      sl_total_known[s] = 1;
      sl_total[s] = 8 * offset + length;
    end

    // completion
    if (sl_total_known[s]) begin
      int total_units;
      total_units = (sl_total[s] + 7) / 8;
      if ($countones(sl_cov[s]) == total_units && (sl_cov[s] >> total_units) == 0) begin
        exp_add(item_key(0, R_NONE, tunnel, frag_id, 0, sl_total[s], 1));
        for (int i = 0; i < sl_count[s]; i++) begin
          model_cells = model_cells - cells_of(sl_dlen[s][i]);
        end
        model_clear_slot(s);
      end
    end
  endfunction

  function automatic int model_expire_all(int reason);
    int n;
    n = 0;
    for (int s = 0; s < NSLOTS; s++) begin
      if (sl_valid[s]) begin
        model_punt_slot(s, reason);
        n = n + 1;
      end
    end
    return n;
  endfunction

  function automatic int model_open_slots();
    int n;
    n = 0;
    for (int s = 0; s < NSLOTS; s++) begin
      if (sl_valid[s]) begin
        n = n + 1;
      end
    end
    return n;
  endfunction

  function automatic void sb_accept(bit [7:0] tunnel, bit [15:0] frag_id, int offset, int length, bit last);
    stat_accepted = stat_accepted + 1;
    if ({tunnel, frag_id} == trace_key || slot_of(tunnel, frag_id) == trace_slot ||
        slot_of(tunnel, frag_id) % NBANKS == trace_bank) begin
      $display("trace cycle %0d: taken tunnel %0d frag_id %0d offset %0d length %0d last %0d",
               cyc, tunnel, frag_id, offset, length, last);
    end
    cnt_frags = cnt_frags + 1;
    last_progress = cyc;
    if (log_events) begin
      log_accept.push_back(cyc);
    end
    if ({tunnel, frag_id} == probe_key) begin
      probe_accept = cyc;
    end
    if (exact_mode) begin
      model_accept(tunnel, frag_id, offset, length, last);
    end else begin
      rec_t r;
      r.offset = 13'(offset);
      r.length = 12'(length);
      r.last = last;
      r.need = length_bad(offset, length, last) ? 3'(R_LENGTH) : (need_power ? 3'(R_POWER) : 3'd0);
      r.tag = accept_tag;
      r.accepted = cyc;
      outk[{tunnel, frag_id}].push_back(r);
      weak_count = weak_count + 1;
    end
  endfunction

  // find the accepted fragments that make up a reassembled frame: at most four,
  // tiling units 0 to ceil(total/8) - 1, ending with the last fragment
  function automatic bit weak_take_frame(bit [23:0] key, int total);
    rec_q_t q;
    int n;
    int units;
    int depth;
    int pick[0:3];
    int pos[0:4];
    bit used[];
    bit done;
    if (!outk.exists(key)) begin
      return 0;
    end
    q = outk[key];
    n = q.size();
    used = new[n];
    units = (total + 7) / 8;
    depth = 0;
    pos[0] = 0;
    pick[0] = -1;
    done = 0;
    while (depth >= 0 && !done) begin
      int found;
      int next_pos;
      found = -1;
      next_pos = 0;
      for (int i = pick[depth] + 1; i < n && found < 0; i++) begin
        if (!used[i] && q[i].need == 0 && int'(q[i].offset) == pos[depth]) begin
          if (q[i].last) begin
            if (8 * int'(q[i].offset) + int'(q[i].length) == total) begin
              found = i;
            end
          end else if (depth < 3) begin
            next_pos = int'(q[i].offset) + int'(q[i].length) / 8;
            if (next_pos < units) begin
              found = i;
            end
          end
        end
      end
      if (found < 0) begin
        depth = depth - 1;
        if (depth >= 0) begin
          used[pick[depth]] = 0;
        end
      end else begin
        pick[depth] = found;
        used[found] = 1;
        if (q[found].last) begin
          done = 1;
        end else begin
          depth = depth + 1;
          pos[depth] = next_pos;
          pick[depth] = -1;
        end
      end
    end
    if (!done) begin
      return 0;
    end
    for (int i = n - 1; i >= 0; i--) begin
      if (used[i]) begin
        q.delete(i);
        weak_count = weak_count - 1;
      end
    end
    if (q.size() == 0) begin
      outk.delete(key);
    end else begin
      outk[key] = q;
    end
    return 1;
  endfunction

  function automatic void weak_take_punt(bit [23:0] key, int reason, int offset, int length, bit last);
    rec_q_t q;
    int found;
    found = -1;
    if (outk.exists(key)) begin
      q = outk[key];
      for (int pass = 0; pass < 2 && found < 0; pass++) begin
        for (int i = 0; i < q.size() && found < 0; i++) begin
          if (int'(q[i].offset) == offset && int'(q[i].length) == length && q[i].last == last) begin
            if ((pass == 0 && int'(q[i].need) == reason) || (pass == 1 && q[i].need == 0)) begin
              found = i;
            end
          end
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("punted fragment not accepted, already sent, or with a wrong reason: %s",
                     item_str(item_key(1, reason, key[23:16], key[15:0], offset, length, last))));
      return;
    end
    if (q[found].need == 0) begin
      if (reason == R_LENGTH) begin
        fail($sformatf("fragment that passes the ingress checks punted for LENGTH: %s",
                       item_str(item_key(1, reason, key[23:16], key[15:0], offset, length, last))));
      end else if (!allow_mask[reason]) begin
        fail($sformatf("punt reason not expected in this test: %s",
                       item_str(item_key(1, reason, key[23:16], key[15:0], offset, length, last))));
      end
    end
    if (reason == R_TIMEOUT && timeout_min_age != 0 && cyc - q[found].accepted < timeout_min_age) begin
      fail($sformatf("slot expired %0d cycles after the fragment was taken, below the %0d of TICKS: %s",
                     cyc - q[found].accepted, timeout_min_age,
                     item_str(item_key(1, reason, key[23:16], key[15:0], offset, length, last))));
    end

    // The slot was last refreshed no later than the newest fragment of its key still inside
    if (reason == R_TIMEOUT && timeout_max_age != 0) begin
      int unsigned newest;
      newest = q[found].accepted;
      foreach (q[i]) begin
        if (q[i].need == 0 && q[i].accepted > newest) begin
          newest = q[i].accepted;
        end
      end
      if (cyc - newest > timeout_max_age) begin
        fail($sformatf("slot expired %0d cycles after its newest fragment was taken, above the %0d of TICKS + 1 tick periods and a sweep: %s",
                       cyc - newest, timeout_max_age,
                       item_str(item_key(1, reason, key[23:16], key[15:0], offset, length, last))));
      end
    end

    // Oldest first: no slot of an older group may still be inside its bank
    if (reason == R_PRESSURE) begin
      int bank;
      bank = slot_of(key[23:16], key[15:0]) % NBANKS;
      pressure_tag_count[bank][q[found].tag] = pressure_tag_count[bank][q[found].tag] + 1;
      if (q[found].tag > 1) begin
        foreach (outk[k]) begin
          if (slot_of(k[23:16], k[15:0]) % NBANKS == bank) begin
            foreach (outk[k][i]) begin
              if (outk[k][i].tag != 0 && outk[k][i].tag < q[found].tag) begin
                if (pressure_order_tally) begin
                  pressure_order_faults = pressure_order_faults + 1;
                end else begin
                  fail($sformatf("PRESSURE expired a slot of group %0d while tunnel %0d frag_id %0d of the older group %0d stays in bank %0d",
                                 q[found].tag, k[23:16], k[15:0], outk[k][i].tag, bank));
                end
              end
            end
          end
        end
      end
    end
    q.delete(found);
    weak_count = weak_count - 1;
    if (q.size() == 0) begin
      outk.delete(key);
    end else begin
      outk[key] = q;
    end
  endfunction

  function automatic void sb_egress(bit punt, int reason, bit [7:0] tunnel, bit [15:0] frag_id, int offset, int length, bit last);
    bit [63:0] k;
    k = item_key(punt, reason, tunnel, frag_id, offset, length, last);
    last_progress = cyc;
    if ({tunnel, frag_id} == trace_key || slot_of(tunnel, frag_id) == trace_slot ||
        slot_of(tunnel, frag_id) % NBANKS == trace_bank) begin
      $display("trace cycle %0d: sent %s", cyc, item_str(k));
    end
    stat_reason[reason] = stat_reason[reason] + 1;
    if (punt) begin
      cnt_punts = cnt_punts + 1;
      if (reason == R_TIMEOUT || reason == R_PRESSURE) begin
        cnt_r67 = cnt_r67 + 1;
      end
      if (reason == R_POWER) begin
        cnt_r1 = cnt_r1 + 1;
      end
      if (log_events) begin
        log_punt.push_back(cyc);
      end
    end else begin
      cnt_frames = cnt_frames + 1;
      stat_frames = stat_frames + 1;
    end
    if (exact_mode) begin
      bit in_model;
      in_model = exp_take(k);
      if (case_active) begin
        if (!case_take(k) && !case_draining) begin
          fail($sformatf("egress item not in the reference model's expected list: %s", item_str(k)));
        end
      end
      if (!in_model) begin
        fail($sformatf("unexpected egress item: %s", item_str(k)));
      end
    end else if (punt) begin
      weak_take_punt({tunnel, frag_id}, reason, offset, length, last);
    end else begin
      if (!weak_take_frame({tunnel, frag_id}, length)) begin
        fail($sformatf("reassembled frame does not match the accepted fragments: %s", item_str(k)));
      end
    end
  endfunction

  function automatic void sb_core_reset();
    exp_items.delete();
    exp_count = 0;
    outk.delete();
    weak_count = 0;
    for (int s = 0; s < NSLOTS; s++) begin
      model_clear_slot(s);
    end
    model_cells = 0;
    cnt_frags = 0;
    cnt_frames = 0;
    cnt_punts = 0;
    cnt_dropped = 0;
    cnt_expiries = 0;
    cnt_r67 = 0;
    cnt_r1 = 0;
    log_accept.delete();
    log_drop.delete();
    log_punt.delete();
  endfunction

  function automatic void counters_cleared();
    cnt_frags = 0;
    cnt_frames = 0;
    cnt_punts = 0;
    cnt_dropped = 0;
    cnt_expiries = 0;
    cnt_r67 = 0;
    cnt_r1 = 0;
  endfunction

  function automatic bit sb_empty();
    return exact_mode ? (exp_count == 0) : (weak_count == 0);
  endfunction

  function automatic void dump_outstanding();
    int shown;
    shown = 0;
    if (exact_mode) begin
      foreach (exp_items[k]) begin
        if (shown < 8) begin
          $display("  expected but not seen (%0d): %s", exp_items[k], item_str(k));
        end
        shown = shown + 1;
      end
    end else begin
      foreach (outk[k]) begin
        foreach (outk[k][i]) begin
          if (shown < 8) begin
            $display("  accepted at cycle %0d and never sent: tunnel %0d frag_id %0d offset %0d length %0d last %0d",
                     outk[k][i].accepted, k[23:16], k[15:0], outk[k][i].offset, outk[k][i].length, outk[k][i].last);
          end
          shown = shown + 1;
        end
      end
    end
    $display("  %0d outstanding in all", shown);
  endfunction

  // ingress monitor and reset assertions

  bit          mon_expect_first;
  bit [7:0]    mon_tunnel;
  bit [15:0]   mon_frag_id;
  int          mon_offset;
  int          mon_length;
  bit          mon_last;
  int          mon_beats;
  int          mon_beat;
  bit          rst_fell;
  int unsigned release_edges;
  int unsigned ready_edges;
  bit          await_in_ready;
  bit          booted;
  int unsigned reset_edges;
  bit [23:0]   trace_key;
  int          trace_slot;
  int          trace_bank;

  always @(negedge rst_n) begin
    rst_fell = 1;
    mon_expect_first = 1;
    sb_core_reset();
  end

  // A reset that is low from time zero has no falling edge, so the logic
  // behind it acts only at the first clock edge; outputs are judged from the
  // edge after that, or from a falling edge.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (rst_fell || reset_edges > 0) begin
        if (in_ready !== 1'b0) begin
          fail("in_ready is not low while rst_n is low");
        end
        if (out_valid !== 1'b0) begin
          fail("out_valid is not low while rst_n is low");
        end
      end
      reset_edges = reset_edges + 1;
      if (booted && pwr_off_ack !== 1'b0) begin
        fail($sformatf("pwr_off_ack is not low at edge %0d of rst_n low", reset_edges));
      end
      release_edges = 0;
      await_in_ready = 1;
    end else begin
      reset_edges = 0;
      if (booted) begin
        if ($isunknown(in_ready) || $isunknown(out_valid) || $isunknown(pwr_off_ack)) begin
          fail("unknown value on in_ready, out_valid or pwr_off_ack after reset");
        end
      end
      if (await_in_ready) begin
        release_edges = release_edges + 1;
        if (in_ready === 1'b1) begin
          ready_edges = release_edges;
          await_in_ready = 0;
        end else if (release_edges > 16) begin
          fail("in_ready still low 16 cycles after the release of rst_n");
          await_in_ready = 0;
        end
      end
      if (log_events && in_valid === 1'b1 && in_ready !== 1'b1) begin
        log_stalls = log_stalls + 1;
      end
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        beats_in = beats_in + 1;
        last_progress = cyc;
        if (mon_expect_first) begin
          if (in_first === 1'b1) begin
            mon_tunnel = in_tunnel;
            mon_frag_id = in_frag_id;
            mon_offset = int'(in_offset);
            mon_length = int'(in_length);
            mon_last = in_last;
            mon_beats = beats_of(mon_length);
            mon_beat = 1;
            mon_expect_first = 0;
          end else begin
            cnt_dropped = cnt_dropped + 1;
            if (log_events) begin
              log_drop.push_back(cyc);
            end
          end
        end else begin
          mon_beat = mon_beat + 1;
        end
        if (!mon_expect_first && mon_beat == mon_beats) begin
          mon_expect_first = 1;
          sb_accept(mon_tunnel, mon_frag_id, mon_offset, mon_length, mon_last);
        end
      end
    end
  end

  // egress monitor

  wire [317:0] out_bundle = {out_data, out_first, out_end, out_bytes, out_punt, out_reason, out_tunnel,
                             out_frag_id, out_offset, out_length, out_last};

  bit          eg_in_item;
  bit          eg_punt;
  int          eg_reason;
  bit [7:0]    eg_tunnel;
  bit [15:0]   eg_frag_id;
  int          eg_offset;
  int          eg_length;
  bit          eg_last;
  int          eg_beat;
  int          eg_beats;
  bit          eg_pending;
  bit [317:0]  eg_saved;
  int unsigned eg_idle;

  always @(posedge clk) begin
    if (rst_fell) begin
      eg_pending = 0;
      eg_in_item = 0;
      rst_fell = 0;
    end
    if (rst_n === 1'b1) begin
      if (eg_pending && (out_valid !== 1'b1 || out_bundle !== eg_saved)) begin
        fail("egress beat changed or withdrawn before it was taken");
      end
      eg_pending = 0;
      if (out_valid === 1'b1) begin
        eg_idle = 0;
        if (out_ready === 1'b1) begin
          egress_beat();
        end else begin
          eg_pending = 1;
          eg_saved = out_bundle;
        end
      end else begin
        eg_idle = eg_idle + 1;
      end
    end else begin
      eg_pending = 0;
      eg_in_item = 0;
      eg_idle = eg_idle + 1;
    end
  end

  function automatic void egress_beat();
    int expect_bytes;
    int base;
    beats_out = beats_out + 1;
    last_progress = cyc;
    if ($isunknown({out_first, out_end, out_bytes, out_punt, out_reason, out_tunnel, out_frag_id,
                    out_offset, out_length, out_last})) begin
      fail("unknown value on the egress sideband");
    end
    if (!eg_in_item) begin
      if (out_first !== 1'b1) begin
        fail("egress beat without out_first at the start of a frame or punted fragment");
      end
      eg_in_item = 1;
      eg_punt = out_punt;
      eg_reason = int'(out_reason);
      eg_tunnel = out_tunnel;
      eg_frag_id = out_frag_id;
      eg_offset = int'(out_offset);
      eg_length = int'(out_length);
      eg_last = out_last;
      eg_beat = 0;
      eg_beats = beats_of(eg_length);
      if (!eg_punt && (eg_reason != 0 || eg_offset != 0 || !eg_last || eg_length == 0 || eg_length > 2048)) begin
        fail($sformatf("reassembled frame with wrong sideband: reason %0d offset %0d length %0d last %0d",
                       eg_reason, eg_offset, eg_length, eg_last));
      end
      if (eg_punt && eg_reason == 0) begin
        fail("punted fragment with reason 0");
      end
      if (!eg_punt && {eg_tunnel, eg_frag_id} == probe_key && !probe_seen) begin
        probe_out = cyc;
        probe_seen = 1;
      end
    end else begin
      if (out_first === 1'b1) begin
        fail("out_first inside a frame or punted fragment");
      end
      if (out_punt !== eg_punt || int'(out_reason) != eg_reason || out_tunnel !== eg_tunnel ||
          out_frag_id !== eg_frag_id || int'(out_offset) != eg_offset || int'(out_length) != eg_length ||
          out_last !== eg_last) begin
        fail("egress sideband changed inside a frame or punted fragment");
      end
    end
    expect_bytes = (eg_beat == eg_beats - 1) ? eg_length - 32 * (eg_beats - 1) : 32;
    if (int'(out_bytes) != expect_bytes) begin
      fail($sformatf("out_bytes %0d on beat %0d of %0d, expected %0d (length %0d)",
                     out_bytes, eg_beat, eg_beats, expect_bytes, eg_length));
    end
    if (out_end !== (eg_beat == eg_beats - 1)) begin
      fail($sformatf("out_end %0d on beat %0d of %0d (length %0d)", out_end, eg_beat, eg_beats, eg_length));
    end
    base = eg_punt ? 8 * eg_offset : 0;
    for (int j = 0; j < expect_bytes && j < 32; j++) begin
      bit [7:0] want;
      want = pbyte(eg_tunnel, eg_frag_id, base + 32 * eg_beat + j);
      if (out_data[8*j +: 8] !== want) begin
        fail($sformatf("egress data byte %0d of beat %0d is %h, expected %h (%s tunnel %0d frag_id %0d offset %0d length %0d)",
                       j, eg_beat, out_data[8*j +: 8], want, eg_punt ? "punt" : "frame",
                       eg_tunnel, eg_frag_id, eg_offset, eg_length));
        break;
      end
    end
    eg_beat = eg_beat + 1;
    if (out_end === 1'b1 || eg_beat >= eg_beats) begin
      eg_in_item = 0;
      sb_egress(eg_punt, eg_reason, eg_tunnel, eg_frag_id, eg_offset, eg_length, eg_last);
    end
  endfunction

  // register port requester and monitor

  bit          reg_ack_prev;
  int unsigned reg_acks;
  bit [31:0]   reg_ack_data;
  int unsigned reg_req_edges;
  bit          reg_booted;

  bit          reg_rst_fell;
  int unsigned reg_reset_edges;

  bit          reg_hold_in_reset;

  always @(negedge reg_rst_n) begin
    if (!reg_hold_in_reset) begin
      reg_req = 1'b0;
    end
    reg_rst_fell = 1;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      if ((reg_rst_fell || reg_reset_edges > 0) && reg_ack !== 1'b0) begin
        fail("reg_ack is not low while reg_rst_n is low");
      end
      reg_reset_edges = reg_reset_edges + 1;
      reg_ack_prev = 0;
    end else begin
      if (reg_booted && $isunknown(reg_ack)) begin
        fail("unknown value on reg_ack");
      end
      if (reg_ack === 1'b1) begin
        reg_acks = reg_acks + 1;
        reg_ack_data = reg_rdata;
        if (reg_req !== 1'b1) begin
          fail("reg_ack without a request");
        end
        if (reg_ack_prev) begin
          fail("reg_ack high for more than one cycle");
        end
        if ($isunknown(reg_rdata)) begin
          fail("unknown value on reg_rdata in an acknowledge cycle");
        end
      end
      reg_ack_prev = (reg_ack === 1'b1);
    end
    if (reg_req === 1'b1) begin
      reg_req_edges = reg_req_edges + 1;
    end
  end

  // One access: returns ok = 0 when reg_rst_n abandoned it. Inputs change 0.3 ns
  // after a reg_clk edge, and the acknowledge is taken from the monitor, so that
  // nothing depends on the order of processes at a clock edge.
  task automatic reg_xfer(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                          output bit [31:0] rdata, output bit ok);
    int waited;
    int unsigned acks_before;
    ok = 0;
    rdata = 0;
    @(posedge reg_clk);
    #0.3;
    while (reg_rst_n !== 1'b1) begin
      @(posedge reg_clk);
      #0.3;
    end
    acks_before = reg_acks;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      #0.3;
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_acks != acks_before) begin
        rdata = reg_ack_data;
        ok = 1;
        reg_req = 1'b0;
        return;
      end
      waited = waited + 1;
      if (waited > 4000) begin
        fail($sformatf("register access to %h not acknowledged", addr));
        reg_req = 1'b0;
        return;
      end
    end
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] data);
    bit ok;
    reg_xfer(0, addr, 0, data, ok);
    if (!ok) begin
      fail($sformatf("register read of %h abandoned", addr));
    end
  endtask

  task automatic reg_write_word(input bit [7:0] addr, input bit [31:0] data);
    bit ok;
    bit [31:0] unused;
    reg_xfer(1, addr, data, unused, ok);
    if (!ok) begin
      fail($sformatf("register write of %h abandoned", addr));
    end
  endtask

  task automatic reg_expect(input bit [7:0] addr, input bit [31:0] mask, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
    end
  endtask

  task automatic read_status(output int state, output bit clamps, output bit ack, output int ready, output int free);
    bit [31:0] data;
    reg_read(A_STATUS, data);
    state = int'(data[2:0]);
    clamps = data[3];
    ack = data[4];
    ready = int'(data[11:8]);
    free = int'(data[26:16]);
  endtask

  task automatic wait_power_state(input int want, input int max_cycles, input string what);
    int state;
    bit clamps;
    bit ack;
    int ready;
    int free;
    int unsigned start;
    start = cyc;
    forever begin
      read_status(state, clamps, ack, ready, free);
      if (state == want) begin
        if (want == P_ON && (ready != 15 || clamps)) begin
          fail($sformatf("%s: power state on with slices ready %h and clamps %0d", what, ready, clamps));
        end
        return;
      end
      if (cyc - start > max_cycles) begin
        fail($sformatf("%s: power state %0d not reached in %0d cycles (reads %0d)", what, want, max_cycles, state));
        return;
      end
    end
  endtask

  task automatic set_timeout(input bit enable, input int prescale, input int ticks);
    reg_write_word(A_TIMEOUT, {13'd0, 3'(ticks), 16'(prescale)});
    reg_write_word(A_CONTROL, {31'd0, enable});
    if (enable && ticks != 0) begin
      timeout_min_age = (ticks == 7 ? 6 : ticks) * (prescale + 1) * 256;
    end else begin
      timeout_min_age = 0;
    end
  endtask

  task automatic count_clear_quiet();
    reg_write_word(A_CLEAR, 32'hFFFFFFFF);
    counters_cleared();
    counters_known = 1;
    expiries_known = exact_mode;
  endtask

  task automatic check_counters(input string what);
    bit [31:0] frags;
    bit [31:0] frames;
    bit [31:0] punts;
    bit [31:0] expiries;
    bit [31:0] dropped;
    if (!counters_known) begin
      return;
    end
    reg_read(A_FRAGS_IN, frags);
    reg_read(A_FRAMES, frames);
    reg_read(A_PUNTS, punts);
    reg_read(A_EXPIRIES, expiries);
    reg_read(A_DROPPED, dropped);
    if (frags != cnt_frags) begin
      fail($sformatf("%s: FRAGS_IN %0d, %0d fragments taken", what, frags, cnt_frags));
    end
    if (frames != cnt_frames) begin
      fail($sformatf("%s: FRAMES_OUT %0d, %0d frames sent", what, frames, cnt_frames));
    end
    if (punts != cnt_punts) begin
      fail($sformatf("%s: PUNTS_OUT %0d, %0d punted fragments sent", what, punts, cnt_punts));
    end
    if (dropped != cnt_dropped) begin
      fail($sformatf("%s: DROPPED_BEATS %0d, %0d beats dropped", what, dropped, cnt_dropped));
    end
    if (expiries_known) begin
      if (expiries != cnt_expiries) begin
        fail($sformatf("%s: EXPIRIES %0d, %0d slots expired", what, expiries, cnt_expiries));
      end
    end else if (expiries < (cnt_r67 + 3) / 4 || expiries > cnt_r67 + cnt_r1) begin
      fail($sformatf("%s: EXPIRIES %0d with %0d TIMEOUT or PRESSURE and %0d POWER punts",
                     what, expiries, cnt_r67, cnt_r1));
    end
  endtask

  // common steps

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_sender_idle(input int max_cycles);
    int unsigned start;
    start = cyc;
    while (!sender_idle()) begin
      @(posedge clk);
      if (cyc - start > max_cycles) begin
        fail_now($sformatf("sender still busy after %0d cycles (in_ready stuck low?)", max_cycles));
      end
    end
  endtask

  task automatic wait_egress_idle(input int quiet);
    while (!(eg_idle > quiet && !eg_in_item)) begin
      @(posedge clk);
    end
  endtask

  // wait until every accepted fragment has left
  task automatic wait_drained(input int max_cycles, input string what);
    int unsigned start;
    start = cyc;
    wait_sender_idle(max_cycles);
    while (!sb_empty() || !(eg_idle > 20 && !eg_in_item)) begin
      @(posedge clk);
      if (cyc - start > max_cycles) begin
        fail($sformatf("%s: fragments still inside after %0d cycles", what, max_cycles));
        dump_outstanding();
        // forget them, so that later checks are not buried under the same miss
        exp_items.delete();
        exp_count = 0;
        outk.delete();
        weak_count = 0;
        counters_known = 0;
        return;
      end
    end
  endtask

  // Empty every slot by expiry. Under egress backpressure a descriptor can wait
  // inside for hundreds of cycles, and an expiry handled before it is legal, so
  // the timeout is enabled only once every expected item has left and the
  // egress has been idle long enough for queued descriptors to reach their slots.
  task automatic drain_by_timeout(input int max_cycles, input string what);
    int unsigned start;
    wait_sender_idle(max_cycles);
    if (exact_mode) begin
      start = cyc;
      while (exp_count != 0 || !(eg_idle > 100 && !eg_in_item)) begin
        @(posedge clk);
        if (cyc - start > max_cycles) begin
          fail($sformatf("%s: expected egress missing before the drain", what));
          dump_outstanding();
          exp_items.delete();
          exp_count = 0;
          counters_known = 0;
          break;
        end
      end
      cnt_expiries = cnt_expiries + model_expire_all(R_TIMEOUT);
    end
    set_timeout(1, 0, 1);
    wait_drained(max_cycles, what);
    set_timeout(0, 0, 1);
  endtask

  task automatic boot(input bit power_request);
    real phase;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    pwr_off_req = power_request;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = 0;
    in_tunnel = 0;
    in_frag_id = 0;
    in_offset = 0;
    in_length = 0;
    in_last = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 0;
    reg_wdata = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 0;
    sb_core_reset();
    mon_expect_first = 1;
    repeat (24) @(posedge clk);
    phase = 0.05 + 0.001 * real'(rnd() % 3900);
    #(phase);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    phase = 0.05 + 0.001 * real'(rnd() % 1000);
    #(phase * period_ns);
    rst_n = 1'b1;
    @(posedge clk);
    booted = 1;
    reg_booted = 1;
    counters_known = 1;
    expiries_known = exact_mode;
  endtask

  // core reset pulse, asserted at a random phase
  task automatic core_reset_pulse(input real low_cycles);
    real phase;
    phase = 0.05 + 0.001 * real'(rnd() % 900);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    #(low_cycles * period_ns);
    rst_n = 1'b1;
    counters_known = 1;
    expiries_known = exact_mode;
  endtask

  task automatic reg_reset_pulse(input real low_cycles);
    real phase;
    phase = 0.1 + 0.001 * real'(rnd() % 3800);
    @(posedge reg_clk);
    #(phase);
    reg_rst_n = 1'b0;
    #(low_cycles * 4.0);
    reg_rst_n = 1'b1;
  endtask

  // traffic generators

  // split a frame into pieces at 8-byte boundaries
  int sp_n;
  int sp_off[0:7];
  int sp_len[0:7];
  bit sp_last[0:7];

  function automatic void split_frame(int total, int pieces);
    int units;
    int cuts[0:7];
    int ncut;
    units = (total + 7) / 8;
    if (pieces > units) begin
      pieces = units;
    end
    if (pieces > 8) begin
      pieces = 8;
    end
    ncut = 0;
    while (ncut < pieces - 1) begin
      int c;
      bit dup;
      c = urange(1, units - 1);
      dup = 0;
      for (int i = 0; i < ncut; i++) begin
        if (cuts[i] == c) begin
          dup = 1;
        end
      end
      if (!dup) begin
        cuts[ncut] = c;
        ncut = ncut + 1;
      end
    end
    for (int i = 0; i < ncut; i++) begin
      for (int j = i + 1; j < ncut; j++) begin
        if (cuts[j] < cuts[i]) begin
          int t;
          t = cuts[i];
          cuts[i] = cuts[j];
          cuts[j] = t;
        end
      end
    end
    sp_n = pieces;
    for (int i = 0; i < pieces; i++) begin
      int lo;
      int hi;
      lo = (i == 0) ? 0 : cuts[i - 1];
      hi = (i == pieces - 1) ? units : cuts[i];
      sp_off[i] = lo;
      sp_len[i] = (i == pieces - 1) ? total - 8 * lo : 8 * (hi - lo);
      sp_last[i] = (i == pieces - 1);
    end
  endfunction

  function automatic void shuffle_pieces();
    for (int i = sp_n - 1; i > 0; i--) begin
      int j;
      int to;
      int tl;
      bit tb;
      j = urange(0, i);
      to = sp_off[i];
      tl = sp_len[i];
      tb = sp_last[i];
      sp_off[i] = sp_off[j];
      sp_len[i] = sp_len[j];
      sp_last[i] = sp_last[j];
      sp_off[j] = to;
      sp_len[j] = tl;
      sp_last[j] = tb;
    end
  endfunction

  // eight lanes, one per bank, each with one frame in progress
  bit        lanes_on;
  bit        lanes_finishing;
  int        lane_kind;
  bit [7:0]  lane_tunnel;
  int        lane_rr;
  int        lane_seq  [0:7];
  int        lane_left [0:7];
  int        lane_next [0:7];
  bit [15:0] lane_frag [0:7];
  int        lane_off  [0:7][0:3];
  int        lane_len  [0:7][0:3];
  bit        lane_last [0:7][0:3];

  function automatic void lane_new_frame(int lane);
    lane_frag[lane] = 16'(lane_seq[lane] * 8 + lane);
    lane_seq[lane] = lane_seq[lane] + 1;
    if (lane_kind == 0) begin
      sp_n = urange(2, 4);
      for (int i = 0; i < sp_n; i++) begin
        sp_off[i] = 8 * i;
        sp_len[i] = 64;
        sp_last[i] = (i == sp_n - 1);
      end
    end else begin
      sp_n = 2;
      if (chance(50)) begin
        sp_off[0] = 0;
        sp_len[0] = 40;
        sp_last[0] = 0;
        sp_off[1] = 5;
        sp_len[1] = 64;
        sp_last[1] = 1;
      end else begin
        sp_off[0] = 0;
        sp_len[0] = 64;
        sp_last[0] = 0;
        sp_off[1] = 8;
        sp_len[1] = 40;
        sp_last[1] = 1;
      end
    end
    shuffle_pieces();
    lane_left[lane] = sp_n;
    lane_next[lane] = 0;
    for (int i = 0; i < sp_n; i++) begin
      lane_off[lane][i] = sp_off[i];
      lane_len[lane][i] = sp_len[i];
      lane_last[lane][i] = sp_last[i];
    end
  endfunction

  always @(posedge clk) begin
    if (lanes_on && txq.size() < 8) begin
      int lane;
      int i;
      lane = lane_rr;
      lane_rr = (lane_rr + 1) % 8;
      if (lane_left[lane] == 0 && !lanes_finishing) begin
        lane_new_frame(lane);
      end
      if (lane_left[lane] != 0) begin
        i = lane_next[lane];
        push_frag(lane_tunnel, lane_frag[lane], lane_off[lane][i], lane_len[lane][i], lane_last[lane][i], 0);
        lane_next[lane] = i + 1;
        lane_left[lane] = lane_left[lane] - 1;
      end
    end
  end

  // stop the lanes once every lane has finished its frame
  task automatic lanes_stop();
    int busy;
    lanes_finishing = 1;
    forever begin
      busy = 0;
      for (int i = 0; i < 8; i++) begin
        if (lane_left[i] != 0) begin
          busy = 1;
        end
      end
      if (!busy) begin
        break;
      end
      @(posedge clk);
    end
    lanes_on = 0;
    lanes_finishing = 0;
  endtask

  // background frames for the runs checked by conservation
  bit bg_on;
  int bg_hole_pct;
  int bg_gap_max;

  task automatic push_random_frame(input bit [7:0] tunnel, input bit [15:0] frag_id, input int total,
                                   input int pieces, input bit hole, input int gap_max);
    split_frame(total, pieces);
    shuffle_pieces();
    for (int i = 0; i < sp_n; i++) begin
      if (!(hole && i == 0 && sp_n > 1)) begin
        push_frag(tunnel, frag_id, sp_off[i], sp_len[i], sp_last[i], gap_max > 0 ? urange(0, gap_max) : 0);
      end
    end
  endtask

  always @(posedge clk) begin
    if (bg_on && txq.size() < 6) begin
      int total;
      total = chance(70) ? urange(1, 256) : urange(257, 2048);
      push_random_frame(8'(urange(0, 15)), 16'(rnd()), total, urange(1, 4), chance(bg_hole_pct), bg_gap_max);
    end
  end

  // runs

  // sustained minimum-fragment traffic over the four slices
  task automatic run_workload();
    int unsigned start_cycle;
    int unsigned start_beats;
    int unsigned window;
    real gbps;
    exact_mode = 1;
    boot(0);
    wait_power_state(P_ON, 3000, "power-up after reset");
    set_timeout(0, 0, 1);
    lane_kind = 0;
    lane_tunnel = 8'd3;
    lanes_on = 1;
    wait_cycles(1000);
    start_cycle = cyc;
    start_beats = beats_in;
    window = 20000;
    wait_cycles(window);
    gbps = 256.0 * real'(beats_in - start_beats) / (real'(cyc - start_cycle) * period_ns);
    $display("FIGURE ingress_gbps %0.2f", gbps);
    $display("workload: %0d beats in %0d cycles, %0d frames out", beats_in - start_beats, cyc - start_cycle, stat_frames);
    lanes_stop();
    wait_drained(20000, "workload");
    drain_by_timeout(8000, "workload drain");
  endtask

  // no-contention latency for first beats that need one to four cells
  int lat_n;
  int lat_off  [0:3];
  int lat_len  [0:3];
  bit lat_last [0:3];

  task automatic lat_pattern(input int cells, input int pattern);
    lat_n = 0;
    case (cells * 10 + pattern)
      10: begin lat_n = 2; lat_off[0] = 0; lat_len[0] = 64; lat_last[0] = 0; lat_off[1] = 8; lat_len[1] = 64; lat_last[1] = 1; end
      11: begin lat_n = 2; lat_off[0] = 8; lat_len[0] = 64; lat_last[0] = 1; lat_off[1] = 0; lat_len[1] = 64; lat_last[1] = 0; end
      12: begin lat_n = 1; lat_off[0] = 0; lat_len[0] = 100; lat_last[0] = 1; end
      13: begin lat_n = 2; lat_off[0] = 0; lat_len[0] = 32; lat_last[0] = 0; lat_off[1] = 4; lat_len[1] = 40; lat_last[1] = 1; end
      20: begin lat_n = 2; lat_off[0] = 0; lat_len[0] = 16; lat_last[0] = 0; lat_off[1] = 2; lat_len[1] = 48; lat_last[1] = 1; end
      21: begin lat_n = 2; lat_off[0] = 2; lat_len[0] = 48; lat_last[0] = 1; lat_off[1] = 0; lat_len[1] = 16; lat_last[1] = 0; end
      22: begin lat_n = 2; lat_off[0] = 0; lat_len[0] = 24; lat_last[0] = 0; lat_off[1] = 3; lat_len[1] = 9; lat_last[1] = 1; end
      23: begin lat_n = 2; lat_off[0] = 0; lat_len[0] = 8; lat_last[0] = 0; lat_off[1] = 1; lat_len[1] = 200; lat_last[1] = 1; end
      30: begin lat_n = 3; lat_off[0] = 0; lat_len[0] = 8; lat_last[0] = 0; lat_off[1] = 1; lat_len[1] = 8; lat_last[1] = 0;
                lat_off[2] = 2; lat_len[2] = 48; lat_last[2] = 1; end
      31: begin lat_n = 3; lat_off[0] = 2; lat_len[0] = 48; lat_last[0] = 1; lat_off[1] = 1; lat_len[1] = 8; lat_last[1] = 0;
                lat_off[2] = 0; lat_len[2] = 8; lat_last[2] = 0; end
      32: begin lat_n = 3; lat_off[0] = 0; lat_len[0] = 16; lat_last[0] = 0; lat_off[1] = 3; lat_len[1] = 20; lat_last[1] = 1;
                lat_off[2] = 2; lat_len[2] = 8; lat_last[2] = 0; end
      33: begin lat_n = 3; lat_off[0] = 0; lat_len[0] = 8; lat_last[0] = 0; lat_off[1] = 2; lat_len[1] = 100; lat_last[1] = 1;
                lat_off[2] = 1; lat_len[2] = 8; lat_last[2] = 0; end
      40: begin lat_n = 4; lat_off[0] = 0; lat_len[0] = 8; lat_last[0] = 0; lat_off[1] = 1; lat_len[1] = 8; lat_last[1] = 0;
                lat_off[2] = 2; lat_len[2] = 8; lat_last[2] = 0; lat_off[3] = 3; lat_len[3] = 8; lat_last[3] = 1; end
      41: begin lat_n = 4; lat_off[0] = 3; lat_len[0] = 8; lat_last[0] = 1; lat_off[1] = 2; lat_len[1] = 8; lat_last[1] = 0;
                lat_off[2] = 1; lat_len[2] = 8; lat_last[2] = 0; lat_off[3] = 0; lat_len[3] = 8; lat_last[3] = 0; end
      42: begin lat_n = 4; lat_off[0] = 1; lat_len[0] = 8; lat_last[0] = 0; lat_off[1] = 3; lat_len[1] = 40; lat_last[1] = 1;
                lat_off[2] = 0; lat_len[2] = 8; lat_last[2] = 0; lat_off[3] = 2; lat_len[3] = 8; lat_last[3] = 0; end
      43: begin lat_n = 4; lat_off[0] = 0; lat_len[0] = 8; lat_last[0] = 0; lat_off[1] = 2; lat_len[1] = 8; lat_last[1] = 0;
                lat_off[2] = 3; lat_len[2] = 300; lat_last[2] = 1; lat_off[3] = 1; lat_len[3] = 8; lat_last[3] = 0; end
      default: lat_n = 0;
    endcase
  endtask

  task automatic run_latency();
    int worst;
    int worst_cells[1:4];
    int measured;
    int trial;
    exact_mode = 1;
    boot(0);
    wait_power_state(P_ON, 3000, "power-up after reset");
    set_timeout(0, 0, 1);
    worst = 0;
    measured = 0;
    trial = 0;
    for (int c = 1; c <= 4; c++) begin
      worst_cells[c] = 0;
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int cells = 1; cells <= 4; cells++) begin
        for (int pattern = 0; pattern < 4; pattern++) begin
          bit [15:0] frag_id;
          int latency;
          int unsigned start;
          lat_pattern(cells, pattern);
          trial = trial + 1;
          frag_id = 16'(trial * 8 + bank);
          for (int i = 0; i < lat_n - 1; i++) begin
            push_frag(8'd0, frag_id, lat_off[i], lat_len[i], lat_last[i], 0);
          end
          wait_sender_idle(2000);
          wait_cycles(30);
          wait_egress_idle(10);
          probe_key = {8'd0, frag_id};
          probe_seen = 0;
          push_frag(8'd0, frag_id, lat_off[lat_n - 1], lat_len[lat_n - 1], lat_last[lat_n - 1], 0);
          start = cyc;
          while (!probe_seen && cyc - start < 500) begin
            @(posedge clk);
          end
          if (!probe_seen) begin
            fail($sformatf("latency: frame %0d (%0d cells) never left", frag_id, cells));
          end else begin
            latency = int'(probe_out - probe_accept);
            measured = measured + 1;
            if (latency > worst) begin
              worst = latency;
            end
            if (latency > worst_cells[cells]) begin
              worst_cells[cells] = latency;
            end
            if (latency > 12) begin
              fail($sformatf("latency %0d cycles for a first beat of %0d cells (bank %0d, pattern %0d)",
                             latency, cells, bank, pattern));
            end
          end
          probe_key = 24'hFFFFFF;
          wait_egress_idle(20);
        end
      end
    end
    for (int c = 1; c <= 4; c++) begin
      $display("latency: worst %0d cycles for a first beat of %0d cells", worst_cells[c], c);
    end
    $display("FIGURE latency_cycles %0d", worst);
    wait_drained(5000, "latency");
    drain_by_timeout(5000, "latency drain");
  endtask

  // random orders, lengths, errors and collisions, drained by expiry in rounds
  task automatic random_round(input int frames);
    typedef struct packed {
      bit [7:0]  tunnel;
      bit [15:0] frag_id;
      bit [12:0] offset;
      bit [11:0] length;
      bit        last;
    } pf_t;
    pf_t pool[$];
    pf_t late[$];
    pf_t x;
    for (int fr = 0; fr < frames; fr++) begin
      bit [7:0] tunnel;
      bit [15:0] frag_id;
      int kind;
      int total;
      tunnel = 8'(urange(0, 3));
      frag_id = 16'(rnd());
      kind = urange(0, 99);
      total = chance(60) ? urange(1, 320) : urange(321, 2048);
      x.tunnel = tunnel;
      x.frag_id = frag_id;
      if (kind < 40) begin
        // plain frame
        split_frame(total, urange(1, 4));
        for (int i = 0; i < sp_n; i++) begin
          x.offset = 13'(sp_off[i]); x.length = 12'(sp_len[i]); x.last = sp_last[i]; pool.push_back(x);
        end
      end else if (kind < 48) begin
        // with a duplicate
        split_frame(total, urange(1, 4));
        for (int i = 0; i < sp_n; i++) begin
          x.offset = 13'(sp_off[i]); x.length = 12'(sp_len[i]); x.last = sp_last[i]; pool.push_back(x);
        end
        begin
          int d;
          d = urange(0, sp_n - 1);
          x.offset = 13'(sp_off[d]); x.length = 12'(sp_len[d]); x.last = sp_last[d]; pool.push_back(x);
        end
      end else if (kind < 56) begin
        // with an overlapping piece
        split_frame(total, urange(2, 4));
        for (int i = 0; i < sp_n; i++) begin
          x.offset = 13'(sp_off[i]); x.length = 12'(sp_len[i]); x.last = sp_last[i]; pool.push_back(x);
        end
        if (sp_n > 1) begin
          int units;
          units = (total + 7) / 8;
          x.offset = 13'(urange(0, units - 1));
          x.length = 12'(8 * urange(1, units - int'(x.offset) > 8 ? 8 : units - int'(x.offset)));
          x.last = 0;
          pool.push_back(x);
        end
      end else if (kind < 63) begin
        // five or six pieces
        if (total < 48) begin
          total = 48 + total;
        end
        split_frame(total, urange(5, 6));
        for (int i = 0; i < sp_n; i++) begin
          x.offset = 13'(sp_off[i]); x.length = 12'(sp_len[i]); x.last = sp_last[i]; pool.push_back(x);
        end
      end else if (kind < 71) begin
        // a hole
        split_frame(total < 16 ? 16 : total, urange(2, 4));
        for (int i = 1; i < sp_n; i++) begin
          x.offset = 13'(sp_off[i]); x.length = 12'(sp_len[i]); x.last = sp_last[i]; pool.push_back(x);
        end
      end else if (kind < 76) begin
        // a hole with a last fragment, then a piece past the total
        x.offset = 0; x.length = 64; x.last = 0; pool.push_back(x);
        x.offset = 16; x.length = 64; x.last = 1; pool.push_back(x);
        x.offset = 24; x.length = 64; x.last = 0; pool.push_back(x);
        if (chance(50)) begin
          x.offset = 8; x.length = 64; x.last = 0; late.push_back(x);
        end
      end else if (kind < 80) begin
        // a second last fragment with another end
        split_frame(total < 64 ? 64 : total, urange(1, 3));
        for (int i = 0; i < sp_n; i++) begin
          x.offset = 13'(sp_off[i]); x.length = 12'(sp_len[i]); x.last = sp_last[i]; pool.push_back(x);
        end
        x.offset = 13'(sp_off[sp_n - 1]); x.length = 12'(sp_len[sp_n - 1] + 8); x.last = 1; pool.push_back(x);
      end else if (kind < 84) begin
        // a stray fragment of an older frame after it completed
        split_frame(total, urange(1, 4));
        for (int i = 0; i < sp_n; i++) begin
          x.offset = 13'(sp_off[i]); x.length = 12'(sp_len[i]); x.last = sp_last[i]; pool.push_back(x);
        end
        begin
          int d;
          d = urange(0, sp_n - 1);
          x.offset = 13'(sp_off[d]); x.length = 12'(sp_len[d]); x.last = sp_last[d]; late.push_back(x);
        end
      end else if (kind < 92) begin
        // two keys on one slot
        split_frame(total, urange(1, 4));
        for (int i = 0; i < sp_n; i++) begin
          x.offset = 13'(sp_off[i]); x.length = 12'(sp_len[i]); x.last = sp_last[i]; pool.push_back(x);
        end
        x.frag_id = frag_id ^ 16'(urange(1, (1 << (16 - KEY_SHIFT)) - 1) << KEY_SHIFT);
        split_frame(urange(1, 512), urange(1, 3));
        for (int i = 0; i < sp_n; i++) begin
          x.offset = 13'(sp_off[i]); x.length = 12'(sp_len[i]); x.last = sp_last[i]; pool.push_back(x);
        end
      end else begin
        // ingress check failures
        case (urange(0, 4))
          0: begin x.offset = 13'(urange(0, 255)); x.length = 0; x.last = chance(50); end
          1: begin x.offset = 13'(urange(200, 255)); x.length = 12'(urange(8 * (256 - int'(x.offset)) + 1, 2048)); x.last = 1; end
          2: begin x.offset = 13'(urange(256, 8191)); x.length = 12'(urange(1, 64)); x.last = chance(50); end
          3: begin x.offset = 0; x.length = 12'(urange(1, 255) * 8 + urange(1, 7)); x.last = 0; end
          default: begin x.offset = 0; x.length = 12'(urange(2049, 4095)); x.last = 1; end
        endcase
        pool.push_back(x);
      end
    end

    // interleave: take from a sliding window of the pool
    while (pool.size() > 0) begin
      int pick;
      pick = urange(0, pool.size() > 12 ? 11 : pool.size() - 1);
      x = pool[pick];
      pool.delete(pick);
      push_frag(x.tunnel, x.frag_id, x.offset, x.length, x.last, chance(80) ? 0 : urange(1, 30));
      while (txq.size() > 16) begin
        @(posedge clk);
      end
    end
    wait_sender_idle(50000);
    wait_cycles(50);
    while (late.size() > 0) begin
      x = late.pop_front();
      push_frag(x.tunnel, x.frag_id, x.offset, x.length, x.last, urange(0, 5));
    end
  endtask

  task automatic run_random();
    int rounds;
    exact_mode = 1;
    boot(0);
    wait_power_state(P_ON, 3000, "power-up after reset");
    set_timeout(0, 0, 1);
    rounds = 0;
    while (cyc < 150000 && rounds < 30) begin
      case (urange(0, 3))
        0: out_ready_pct = 100;
        1: out_ready_pct = 85;
        2: out_ready_pct = 60;
        default: out_ready_pct = 30;
      endcase
      bubble_pct = urange(0, 3) == 0 ? urange(5, 30) : 0;
      random_round(urange(40, 90));
      wait_sender_idle(50000);
      note($sformatf("random round %0d: %0d open slots, %0d cells held, out_ready %0d%%",
                     rounds, model_open_slots(), model_cells, out_ready_pct));
      drain_by_timeout(12000, $sformatf("random round %0d", rounds));
      rounds = rounds + 1;
    end
    out_ready_pct = 100;
    bubble_pct = 0;
    for (int r = 0; r < 8; r++) begin
      $display("random: reason %0d punted %0d times", r, stat_reason[r]);
    end
    $display("random: %0d rounds, %0d fragments taken, %0d frames reassembled", rounds, stat_accepted, stat_frames);
    if (stat_frames == 0 || stat_reason[R_CONFLICT] == 0 || stat_reason[R_OVERLAP] == 0 ||
        stat_reason[R_FRAGS] == 0 || stat_reason[R_LENGTH] == 0 || stat_reason[R_TIMEOUT] == 0) begin
      fail("random: some outcome never happened");
    end
  endtask

  // directed cases from the reference model
  bit [31:0] case_in  [0:65535];
  bit [31:0] case_exp [0:65535];

  // read a case; nin and nexp are the word counts, nin = 0 when a file is missing or malformed
  task automatic load_case(input string name, output int nin, output int nexp);
    string in_file;
    string exp_file;
    in_file = {"tests/cases/", name, ".in.hex"};
    exp_file = {"tests/cases/", name, ".exp.hex"};
    nin = 0;
    nexp = 0;
    for (int i = 0; i < 65536; i++) begin
      case_in[i] = 32'hA5A5A5A5;
      case_exp[i] = 32'hA5A5A5A5;
    end
    $readmemh(in_file, case_in);
    $readmemh(exp_file, case_exp);
    if (case_in[0] == 32'hA5A5A5A5) begin
      fail($sformatf("cases: %s is missing or empty", in_file));
      return;
    end
    if (case_exp[0] == 32'hA5A5A5A5) begin
      fail($sformatf("cases: %s is missing or empty", exp_file));
      return;
    end
    while (nin < 65535 && case_in[nin] != 32'hFFFFFFFF && case_in[nin] != 32'hA5A5A5A5) begin
      nin = nin + 1;
    end
    while (nexp < 65535 && case_exp[nexp] != 32'hFFFFFFFF && case_exp[nexp] != 32'hA5A5A5A5) begin
      nexp = nexp + 1;
    end
    if (case_in[nin] != 32'hFFFFFFFF || nin % 6 != 0 || nin == 0) begin
      fail($sformatf("cases: %s is not six words a fragment ended by ffffffff", in_file));
      nin = 0;
      return;
    end
    if (case_exp[nexp] != 32'hFFFFFFFF || nexp % 7 != 0) begin
      fail($sformatf("cases: %s is not seven words an item ended by ffffffff", exp_file));
      nin = 0;
      return;
    end
  endtask

  task automatic send_case(input int nin);
    for (int i = 0; i < nin; i += 6) begin
      push_frag(case_in[i][7:0], case_in[i + 1][15:0], int'(case_in[i + 2]), int'(case_in[i + 3]),
                case_in[i + 4][0], int'(case_in[i + 5]));
      while (txq.size() > 32) begin
        @(posedge clk);
      end
    end
  endtask

  // compare the egress of a case with the reference model's list and the bench's own slot model
  task automatic run_one_case(input string name, input int ready_pct);
    int nin;
    int nexp;
    int unsigned start;
    load_case(name, nin, nexp);
    if (nin == 0) begin
      return;
    end
    case_items.delete();
    case_count = 0;
    for (int i = 0; i < nexp; i += 7) begin
      bit [63:0] k;
      k = item_key(case_exp[i][0], int'(case_exp[i + 1]), case_exp[i + 2][7:0], case_exp[i + 3][15:0],
                   int'(case_exp[i + 4]), int'(case_exp[i + 5]), case_exp[i + 6][0]);
      if (case_items.exists(k)) begin
        case_items[k] = case_items[k] + 1;
      end else begin
        case_items[k] = 1;
      end
      case_count = case_count + 1;
    end
    case_active = 1;
    out_ready_pct = ready_pct;
    send_case(nin);
    wait_sender_idle(200000);
    start = cyc;
    while (exp_count > 0 || case_count > case_timeouts()) begin
      @(posedge clk);
      if (cyc - start > 20000) begin
        fail($sformatf("cases: %s: expected egress missing", name));
        dump_outstanding();
        exp_items.delete();
        exp_count = 0;
        break;
      end
    end
    wait_cycles(300);
    out_ready_pct = 100;
    if (case_count != case_timeouts()) begin
      fail($sformatf("cases: %s: %0d items of the reference model not seen", name, case_count - case_timeouts()));
      foreach (case_items[k]) begin
        $display("  reference item not seen (%0d): %s", case_items[k], item_str(k));
      end
    end
    note($sformatf("cases: %s: %0d fragments, %0d expected items, %0d slots left open",
                   name, nin / 6, nexp / 7, model_open_slots()));
    case_draining = 1;
    drain_by_timeout(8000, {"cases ", name});
    case_draining = 0;
    if (case_count != 0) begin
      fail($sformatf("cases: %s: %0d TIMEOUT items of the reference model not seen", name, case_count));
    end
    case_active = 0;
    case_items.delete();
    case_count = 0;
  endtask

  function automatic int case_timeouts();
    int n;
    n = 0;
    foreach (case_items[k]) begin
      if (k[52:50] == 3'(R_TIMEOUT)) begin
        n = n + case_items[k];
      end
    end
    return n;
  endfunction

  task automatic run_cases();
    exact_mode = 1;
    boot(0);
    wait_power_state(P_ON, 3000, "power-up after reset");
    set_timeout(0, 0, 1);
    run_one_case("errors", 100);
    run_one_case("dr3", 100);
    run_one_case("collisions", 100);
    run_one_case("random1", 100);
    run_one_case("mc_bypass", 100);
    run_one_case("mc_spacing", 100);
    run_one_case("mc_lone_last", 100);
    run_one_case("mc_record", 100);
    run_one_case("mc_record", 40);
    unit_sweep();
  endtask

  // Overlaps of exactly one unit at every unit u of every bank, so that each outcome rests on
  // a single coverage bit. A fragment is stored at u, and the probes that follow overlap it
  // at u alone or are last fragments ending below u, so every one of them must be punted
  // OVERLAP. The stored fragment starts or ends in the block of 16 units of u or next to it,
  // since the unit masks are decoded in such blocks. The stored fragments expire at the end
  // of each round, and the rounds of long fragments are short enough to stay clear of
  // buffer pressure.
  task automatic unit_sweep();
    for (int shape = 0; shape < 3; shape++) begin
      int span;
      span = shape == 0 ? 64 : 16;
      for (int round = 0; round < 256 / span; round++) begin
        for (int part = 0; part < 6; part++) begin
          for (int j = 0; j < span; j++) begin
            for (int b = 0; b < NBANKS; b++) begin
              int u;
              int block;
              bit [15:0] frag_id;
              u = span * round + j;
              block = 16 * (u / 16);
              frag_id = key_at(b % 4, b / 4, u % 64, 100 + shape);
              case (shape * 10 + part)
                // one unit at u, then probes from u - 1, from u, and last ones ending at u and below its block
                0: push_frag(8'd0, frag_id, u, 8, 0, 0);
                1: if (u >= 1) push_frag(8'd0, frag_id, u - 1, 16, 0, 0);
                2: if (u <= 254) push_frag(8'd0, frag_id, u, 16, 0, 0);
                3: if (u >= 1) push_frag(8'd0, frag_id, u - 1, 8, 1, 0);
                4: if (block >= 16) push_frag(8'd0, frag_id, block - 9, 8, 1, 0);
                // from u into the next block, then a probe from u - 1
                10: push_frag(8'd0, frag_id, u, 8 * ((block + 24 > 256 ? 256 : block + 24) - u), 0, 0);
                11: if (u >= 1) push_frag(8'd0, frag_id, u - 1, 16, 0, 0);
                // from the previous block to u, then a probe from u
                20: push_frag(8'd0, frag_id, block >= 16 ? block - 8 : 0, 8 * (u + 1 - (block >= 16 ? block - 8 : 0)), 0, 0);
                21: if (u <= 254) push_frag(8'd0, frag_id, u, 16, 0, 0);
                default: ;
              endcase
            end
            while (txq.size() > 32) begin
              @(posedge clk);
            end
          end
        end
        wait_sender_idle(20000);
        note($sformatf("unit sweep %0d round %0d: %0d slots left open", shape, round, model_open_slots()));
        drain_by_timeout(8000, $sformatf("unit sweep %0d round %0d", shape, round));
      end
    end
  endtask

  // fragments for one slot every two cycles
  task automatic run_sameslot();
    bit [7:0] tunnel;
    bit [15:0] frag_id;
    int unsigned start_cycle;
    int unsigned start_beats;
    real rate;
    exact_mode = 1;
    boot(0);
    wait_power_state(P_ON, 3000, "power-up after reset");
    set_timeout(0, 0, 1);
    tunnel = 8'd5;

    // one key reused frame after frame
    hold_ingress = 1;
    frag_id = 16'h0128;
    for (int fr = 0; fr < 60; fr++) begin
      sp_n = 4;
      for (int i = 0; i < 4; i++) begin
        sp_off[i] = 8 * i;
        sp_len[i] = 64;
        sp_last[i] = (i == 3);
      end
      shuffle_pieces();
      for (int i = 0; i < 4; i++) begin
        push_frag(tunnel, frag_id, sp_off[i], sp_len[i], sp_last[i], 0);
      end
    end
    wait_cycles(2);
    start_cycle = cyc;
    start_beats = beats_in;
    hold_ingress = 0;
    wait_sender_idle(20000);
    rate = real'(beats_in - start_beats) / real'(cyc - start_cycle);
    $display("sameslot: one slot, %0d beats in %0d cycles", beats_in - start_beats, cyc - start_cycle);
    if (rate < 0.95) begin
      fail($sformatf("sameslot: one bank took %0.3f beats a cycle for one slot, below 0.95", rate));
    end

    // two slots of one bank alternating
    hold_ingress = 1;
    for (int fr = 0; fr < 40; fr++) begin
      for (int i = 0; i < 4; i++) begin
        push_frag(tunnel, 16'h0128 + 16'(fr % 2) * 16'h0040 + 16'(fr / 2) * 16'h0400, 8 * i, 64, i == 3, 0);
        push_frag(tunnel, 16'h0168 + 16'(fr % 2) * 16'h0040 + 16'(fr / 2) * 16'h0400, 8 * i, 64, i == 3, 0);
      end
    end
    wait_cycles(2);
    start_cycle = cyc;
    start_beats = beats_in;
    hold_ingress = 0;
    wait_sender_idle(20000);
    rate = real'(beats_in - start_beats) / real'(cyc - start_cycle);
    $display("sameslot: two slots, %0d beats in %0d cycles", beats_in - start_beats, cyc - start_cycle);
    if (rate < 0.95) begin
      fail($sformatf("sameslot: one bank took %0.3f beats a cycle for two slots, below 0.95", rate));
    end

    // collisions, duplicates, fifth fragments and a hole with a last fragment
    for (int rep = 0; rep < 20; rep++) begin
      bit [15:0] other;
      frag_id = 16'h0128 + 16'(rep) * 16'h0800;
      other = frag_id ^ 16'h0400;
      push_frag(tunnel, frag_id, 0, 64, 0, 0);
      push_frag(tunnel, other, 0, 64, 0, 0);
      push_frag(tunnel, frag_id, 0, 64, 0, 0);
      push_frag(tunnel, frag_id, 8, 64, 0, 0);
      push_frag(tunnel, other, 8, 64, 1, 0);
      push_frag(tunnel, frag_id, 4, 64, 0, 0);
      push_frag(tunnel, frag_id, 16, 64, 0, 0);
      push_frag(tunnel, frag_id, 24, 64, 0, 0);
      push_frag(tunnel, frag_id, 32, 64, 0, 0);
      push_frag(tunnel, frag_id, 40, 64, 1, 0);
      push_frag(tunnel, other, 0, 64, 0, 0);
      push_frag(tunnel, other, 16, 64, 1, 0);
      push_frag(tunnel, other, 24, 64, 0, 0);
      push_frag(tunnel, other, 8, 64, 0, 0);
      push_frag(tunnel, other, 0, 64, 0, 0);
      push_frag(tunnel, frag_id, 0, 320, 0, 0);
      push_frag(tunnel, frag_id, 0, 64, 0, 0);
      push_frag(tunnel, frag_id, 16, 64, 1, 0);
      push_frag(tunnel, frag_id, 24, 64, 0, 0);
      push_frag(tunnel, frag_id, 8, 64, 0, 0);
    end
    wait_sender_idle(20000);
    wait_cycles(200);
    drain_by_timeout(8000, "sameslot drain");
  endtask

  // expiry against same-slot traffic, and a completion and an expiry on one edge
  task automatic run_timeout();
    int nslots;
    int slot_frame [0:63];
    int slot_piece [0:63];
    int unsigned slot_due [0:63];
    int unsigned stop_at;
    int rr;
    exact_mode = 0;
    boot(0);
    wait_power_state(P_ON, 3000, "power-up after reset");
    set_timeout(1, 0, 1);
    allow_mask = 8'b0100_1000;

    // 48 slots of bank 0 in slice 0 with fragments spaced across the expiry window
    nslots = 48;
    for (int i = 0; i < nslots; i++) begin
      slot_frame[i] = 0;
      slot_piece[i] = 0;
      slot_due[i] = cyc + 2 * i;
    end
    stop_at = cyc + 14000;
    rr = 0;
    while (cyc < stop_at) begin
      if (txq.size() < 2) begin
        for (int n = 0; n < nslots; n++) begin
          int i;
          i = (rr + n) % nslots;
          if (slot_due[i] <= cyc) begin
            int gap;
            bit [15:0] frag_id;
            frag_id = key_at(0, 0, i, slot_frame[i]);
            push_frag(8'd0, frag_id, 8 * slot_piece[i], 64, slot_piece[i] == 3, 0);
            slot_piece[i] = slot_piece[i] + 1;
            if (slot_piece[i] == 4) begin
              slot_piece[i] = 0;
              slot_frame[i] = slot_frame[i] + 1;
            end
            case (urange(0, 9))
              0, 1, 2, 3, 4: gap = urange(2, 40);
              5, 6, 7: gap = urange(230, 290);
              default: gap = urange(480, 560);
            endcase
            slot_due[i] = cyc + gap;
            rr = i + 1;
            break;
          end
        end
      end
      @(posedge clk);
    end
    wait_sender_idle(20000);
    wait_drained(20000, "timeout same-slot");
    $display("timeout: same-slot part, %0d TIMEOUT and %0d CONFLICT punts, %0d frames",
             stat_reason[R_TIMEOUT], stat_reason[R_CONFLICT], stat_frames);
    if (stat_reason[R_TIMEOUT] == 0 || stat_frames == 0) begin
      fail("timeout: no expiry or no frame in the same-slot part");
    end

    // slots of bank 1 opened, then frames of bank 0 in the same slice completed
    // at spread delays, all while out_ready is low
    allow_mask = 8'b0100_0000;
    begin
      int unsigned opened;
      opened = cyc;
      for (int i = 0; i < 64; i++) begin
        for (int s = 0; s < 4; s++) begin
          while (cyc - opened < 4 * i + s) begin
            @(posedge clk);
          end
          push_frag(8'd0, key_at(s, 1, i, 1), 0, 32, 0, 0);
        end
      end
      while (cyc - opened < 200) begin
        @(posedge clk);
      end
      out_ready_force_low = 1;
      for (int i = 0; i < 64; i++) begin
        for (int s = 0; s < 4; s++) begin
          while (cyc - opened < 256 + 8 * i + s) begin
            @(posedge clk);
          end
          push_frag(8'd0, key_at(s, 0, i, 2), 0, 32, 1, 0);
        end
      end
      while (cyc - opened < 900) begin
        @(posedge clk);
      end
      out_ready_force_low = 0;
      wait_sender_idle(20000);
    end
    wait_drained(20000, "timeout alignment");

    // the model-check case of slots left open for one to two tick periods
    allow_mask = 8'b0111_1000;
    begin
      int nin;
      int nexp;
      load_case("mc_expiry", nin, nexp);
      send_case(nin);
    end
    wait_sender_idle(20000);
    wait_drained(20000, "mc_expiry");

    // Slots opened in every bank over twelve tick periods, so that every age stamp value is
    // used, must each expire between TICKS and TICKS + 1 periods after they were opened. The
    // upper bound allows a sweep pass and the way to the egress (128 cycles).
    allow_mask = 8'b0100_0000;
    set_timeout(1, 0, 2);
    timeout_max_age = 3 * 256 + 128;
    begin
      int unsigned start;
      start = cyc;
      for (int k = 0; k < 48; k++) begin
        while (cyc - start < 64 * k) begin
          @(posedge clk);
        end
        for (int b = 0; b < NBANKS; b++) begin
          push_frag(8'd0, key_at(b % 4, b / 4, k, 120), 0, 32, 0, 0);
        end
      end
    end
    wait_sender_idle(20000);
    wait_drained(20000, "expiry window");

    // Stale slots of a bank must expire while fragments for another slot of that bank
    // arrive every two cycles, since a nomination goes ahead of a waiting fragment
    set_timeout(1, 0, 1);
    timeout_max_age = 2 * 256 + 128;
    for (int b = 0; b < NBANKS; b++) begin
      int unsigned start;
      for (int k = 0; k < 6; k++) begin
        push_frag(8'd0, key_at(b % 4, b / 4, 5 + 11 * k, 121), 0, 32, 0, 0);
      end
      start = cyc;
      while (cyc - start < 900) begin
        if (txq.size() < 4) begin
          for (int i = 0; i < 4; i++) begin
            push_frag(8'd0, key_at(b % 4, b / 4, 0, 122), 8 * i, 64, i == 3, 0);
          end
        end
        @(posedge clk);
      end
      wait_sender_idle(5000);
      wait_drained(20000, $sformatf("expiry under traffic to bank %0d", b));
    end

    // TICKS of 7 acts as 6
    set_timeout(1, 0, 7);
    timeout_max_age = 7 * 256 + 128;
    for (int b = 0; b < NBANKS; b++) begin
      push_frag(8'd0, key_at(b % 4, b / 4, 7, 123), 0, 32, 0, 0);
    end
    wait_sender_idle(5000);
    wait_drained(20000, "expiry with TICKS of 7");
    timeout_max_age = 0;
    $display("timeout: %0d TIMEOUT punts and %0d frames in all", stat_reason[R_TIMEOUT], stat_frames);
  endtask

  // out_ready low for 2,000 cycles under traffic
  task automatic run_backpressure();
    int unsigned low_start;
    int unsigned low_beats;
    bit in_ready_fell;
    exact_mode = 1;
    boot(0);
    wait_power_state(P_ON, 3000, "power-up after reset");
    set_timeout(0, 0, 1);

    // open frames that will never complete
    for (int i = 0; i < 100; i++) begin
      push_frag(8'd9, 16'(4096 + i * 3), 0, 64, 0, 0);
    end
    wait_sender_idle(5000);
    lane_kind = 0;
    lane_tunnel = 8'd3;
    lanes_on = 1;
    wait_cycles(500);
    out_ready_force_low = 1;
    low_start = cyc;
    low_beats = beats_in;
    in_ready_fell = 0;
    while (cyc - low_start < 2000) begin
      @(posedge clk);
      if (in_ready !== 1'b1) begin
        in_ready_fell = 1;
      end
    end
    low_beats = beats_in - low_beats;
    out_ready_force_low = 0;
    $display("backpressure: %0d beats taken while out_ready was low for 2000 cycles", low_beats);
    if (!in_ready_fell) begin
      fail("backpressure: in_ready never fell while out_ready was low");
    end
    wait_cycles(2000);
    lanes_stop();
    wait_drained(20000, "backpressure");
    if (stat_reason[R_PRESSURE] != 0) begin
      fail("backpressure: slots punted for PRESSURE under egress backpressure alone");
    end
    drain_by_timeout(8000, "backpressure drain");

    // A pop every 7 or 9 cycles puts the walker back on the macro just after the second
    // of two writes there; faster or even rates miss that cycle
    link_queue_fill(7);
    link_queue_fill(9);
  endtask

  // A 2 KB frame waits at the egress while open fragments fill the three data macros
  // that the walker does not address. Once the egress moves, the fragments that waited
  // can go only to the macro that the walker left, and the freed cells of the frame
  // open the others again one at a time. That is where two cells of one fragment land
  // in one macro with the walker back on it at the next write, so that the link queue
  // of that macro holds two entries. Each release pattern rebuilds the state.
  task automatic link_queue_fill(input int period);
    bit [15:0] frame_id;
    int unsigned start;
    frame_id = 16'(16'hA000 + 16'(period) * 16'h0100);
    out_ready_force_low = 1;
    push_frag(8'd21, frame_id, 0, 2048, 1, 0);
    wait_sender_idle(5000);
    for (int i = 0; i < 50; i++) begin
      push_frag(8'd22, 16'(frame_id + 16'(i) * 16'd7 + 16'd1), 0, 512, 0, 0);
    end
    start = cyc;
    while (in_ready === 1'b1 || cyc - start < 1000) begin
      @(posedge clk);
      if (cyc - start > 5000) begin
        fail("link queue: the buffer never filled while the egress waited");
        break;
      end
    end
    if (sender_idle()) begin
      fail("link queue: every fragment was taken while the egress waited");
    end
    out_ready_period = period;
    out_ready_force_low = 0;
    wait_sender_idle(20000);
    wait_drained(20000, "link queue frame");
    out_ready_period = 0;
    drain_by_timeout(20000, "link queue drain");
  endtask

  // buffer pressure from frames that never complete
  task automatic run_pressure();
    // the pressure order cases take about 860,000 cycles
    watchdog_cycles = 930000;
    exact_mode = 0;
    boot(0);
    wait_power_state(P_ON, 3000, "power-up after reset");
    // ages advance every 512 cycles, expiry by age stays off
    set_timeout(1, 1, 0);
    allow_mask = 8'b1100_1000;
    for (int b = 0; b < NBANKS; b++) begin
      for (int t = 0; t < 16; t++) begin
        pressure_tag_count[b][t] = 0;
      end
    end

    // Older slots on odd and younger ones on even slot indices of every bank, so that a
    // sweep that ignored age would reach a younger slot before the last older one
    accept_tag = 1;
    for (int i = 0; i < 50; i++) begin
      push_frag(8'd0, key_at(i % 4, (i / 4) % 2, 2 * (i / 8) + 1, 0), 0, 256, 0, urange(0, 10));
    end
    wait_sender_idle(5000);
    wait_cycles(1600);

    // younger slots past the pressure mark, with complete frames among them
    accept_tag = 2;
    for (int i = 0; i < 150; i++) begin
      push_frag(8'd0, key_at(i % 4, (i / 4) % 2, 2 * (i / 8), 0), 0, 256, 0, 0);
      if (i % 3 == 0) begin
        push_frag(8'd0, key_at(i % 4, (i / 4) % 2, 40 + i / 24, 1), 0, 64, 0, 0);
        push_frag(8'd0, key_at(i % 4, (i / 4) % 2, 40 + i / 24, 1), 8, 64, 1, 0);
      end
    end
    wait_sender_idle(20000);
    wait_cycles(500);
    accept_tag = 0;
    $display("pressure: %0d PRESSURE punts, %0d frames, %0d fragments still inside",
             stat_reason[R_PRESSURE], stat_frames, weak_count);
    if (stat_reason[R_PRESSURE] == 0) begin
      fail("pressure: no slot punted for PRESSURE");
    end

    // in each bank, every older slot must go before a younger one does
    for (int b = 0; b < NBANKS; b++) begin
      int older;
      older = 0;
      for (int i = 0; i < 50; i++) begin
        if (i % 8 == b) begin
          older = older + 1;
        end
      end
      if (pressure_tag_count[b][2] != 0 && pressure_tag_count[b][1] != older) begin
        fail($sformatf("pressure: bank %0d expired %0d younger slots while %0d of %0d older slots stayed",
                       b, pressure_tag_count[b][2], older - pressure_tag_count[b][1], older));
      end
    end
    allow_mask = 8'b1100_1000;
    drain_by_timeout(8000, "pressure drain");

    // Pressure from one bank alone, every bank in turn. Ages stand still, so the slots can
    // only go once the sweep has stepped its threshold down to age 0.
    for (int b = 0; b < NBANKS; b++) begin
      int unsigned punts_before;
      set_timeout(0, 16'hFFFF, 0);
      punts_before = stat_reason[R_PRESSURE];
      for (int k = 0; k < 20; k++) begin
        push_frag(8'd0, key_at(b % 4, b / 4, 3 * k, 6), 0, 2048, 0, 0);
      end
      wait_sender_idle(6000);
      wait_cycles(300);
      if (stat_reason[R_PRESSURE] == punts_before) begin
        fail($sformatf("pressure: 20 fragments of 2 KB in bank %0d expired no slot", b));
      end
      drain_by_timeout(8000, $sformatf("pressure in bank %0d", b));
    end
    pressure_tick_order();
    pressure_walk_phases();
    pressure_stalled_expiry();
    pressure_crowded_bank();
    pressure_held_record();
    pressure_tick_restart();
  endtask

  // Core reset with a TIMEOUT write held through it, of PRESCALE 0 and TICKS 0 unless
  // another word is given. The write lands a fixed number of cycles after the release, so
  // the ticks, the sweep walk and the ingress keep one phase relation from case to case.
  // With PRESCALE 0, a fragment sent up to 256 cycles after base is stamped in the first
  // tick period, and each period after that starts 256 cycles later.
  bit pressure_write_done;

  task automatic pressure_phase_reset(output int unsigned base, input bit [31:0] timeout_word = 32'h0000_0000);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    pressure_write_done = 0;
    fork
      begin
        reg_write_word(A_TIMEOUT, timeout_word);
        pressure_write_done = 1;
      end
    join_none
    wait (reg_req === 1'b1);
    repeat (8) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    @(negedge clk);
    base = cyc;
    counters_known = 1;
    expiries_known = exact_mode;
    wait (pressure_write_done);
  endtask

  task automatic pressure_phase_wait(input int unsigned base, input int unsigned when, input string what);
    if (cyc - base > when) begin
      fail($sformatf("pressure order: %s at cycle %0d after the release, planned for %0d", what, cyc - base, when));
    end
    while (cyc - base < when) begin
      @(negedge clk);
    end
  endtask

  function automatic int pressure_punts(int tag);
    int n;
    n = 0;
    for (int b = 0; b < NBANKS; b++) begin
      n = n + int'(pressure_tag_count[b][tag]);
    end
    return n;
  endfunction

  task automatic at_cycle(input int unsigned when);
    while (cyc < when) begin
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  // Oldest first while a tick ages every slot during the pressure passes. A sweep may count
  // its passes from its restart at power-up or from the pressure onset, so each case powers
  // the slices up and raises the pressure one cycle earlier than the case before, against
  // ticks that keep their phase.
  //
  // We take the pressure to reach the sweeps 2 to 14 cycles after its trigger, because the
  // first beat goes in two cycles later and a completing fragment reaches the egress within
  // 12 cycles. The ticks run from the TIMEOUT write, which lands in the core before the write
  // returns, at most 28 cycles after it started. So the onset leads the tick by the trigger's
  // distance less 2 to 42 cycles. From the onset, the pass at threshold 2 (the oldest slot's
  // age) runs 320 to 383 cycles, and first triggers 322 to 425 cycles before the tick cover
  // each of its offsets. Counted from the restart, that pass can begin up to 63 cycles sooner,
  // and the second trigger, 64 cycles closer to the next tick with the next two slots then
  // the oldest, covers those offsets.
  task automatic pressure_tick_order();
    int unsigned tick;
    int unsigned origin;
    int unsigned handshake;
    int cases;
    int shortest;
    int lag_min;
    int lag_max;
    int errors_before;
    int counted [1:4];
    int punted [1:4];
    int sizes [1:4];
    bit [15:0] oldest;
    bit [15:0] older [0:1];
    bit [15:0] rest [0:11];
    bit [15:0] newest;
    bit [15:0] oversize;
    string failures [$];

    cases = 104;
    shortest = 322;
    lag_min = 2;
    lag_max = 14 + 28;

    // fragments in each group: the oldest slot, the next two, twelve younger, the youngest
    sizes = '{1, 2, 24, 1};
    allow_mask = 8'b1000_0110;

    // Ages advance every 512 cycles, the shortest tick period that holds the six passes from
    // 7 down to 2. Expiry by age stays off.
    reg_write_word(A_CONTROL, 32'd1);
    origin = cyc;
    reg_write_word(A_TIMEOUT, 32'h0000_0001);
    tick = cyc;
    handshake = tick - origin;
    if (handshake > 28) begin
      fail($sformatf("pressure tick: the TIMEOUT write took %0d cycles, so the cases may miss offsets of the pass",
                     handshake));
    end
    timeout_min_age = 0;
    set_power_request(1'b1);
    wait_ack(1, 3000, "pressure tick drain");
    wait_drained(5000, "pressure tick drain");
    pressure_order_tally = 1;

    for (int n = 0; n < cases; n++) begin
      int distance;
      bit [15:0] high;
      bit late;
      bit order_ok;
      distance = shortest + n;
      high = 16'(40 + n);

      // Slots of slice 0 bank 0 lie next to each other in sweep order, the oldest in the
      // middle. The other younger slots fill the buffer to 960 cells.
      oldest = key_at(0, 0, 31, high);
      older[0] = key_at(0, 0, 30, high);
      older[1] = key_at(0, 0, 32, high);
      rest[0] = key_at(0, 0, 29, high);
      rest[1] = key_at(0, 0, 33, high);
      rest[2] = key_at(0, 0, 8, high);
      rest[3] = key_at(0, 0, 56, high);
      for (int i = 4; i < 8; i++) begin
        rest[i] = key_at(i % 4, 1, 31, high);
      end
      for (int i = 8; i < 12; i++) begin
        rest[i] = key_at(1 + (i - 8) % 3, 0, 31 + (i - 8) / 3, high);
      end
      newest = key_at(2, 1, 40, high);
      oversize = key_at(3, 1, 50, high);

      // slices on one cycle earlier against the ticks than in the case before
      while (tick < cyc + 3 * 512 + 110 + n + 8) begin
        tick = tick + 512;
      end
      for (int t = 1; t <= 4; t++) begin
        counted[t] = pressure_punts(t);
      end
      errors_before = errors;
      pressure_order_faults = 0;
      late = 0;
      at_cycle(tick - 3 * 512 - 110 - n);
      power_up("pressure tick power-up");

      // the oldest slot three tick periods before the tick, the next two one period later,
      // the rest opened between them and written again in the last period
      at_cycle(tick - 3 * 512 + 16);
      accept_tag = 1;
      push_frag(8'd0, oldest, 0, 2048, 0, 0);
      wait_sender_idle(2000);
      accept_tag = 3;
      for (int i = 0; i < 12; i++) begin
        push_frag(8'd0, rest[i], 0, 1952, 0, 0);
      end
      wait_sender_idle(3000);
      at_cycle(tick - 2 * 512 + 16);
      accept_tag = 2;
      push_frag(8'd0, older[0], 0, 2048, 0, 0);
      push_frag(8'd0, older[1], 0, 2048, 0, 0);
      wait_sender_idle(2000);
      late = late || cyc + 16 > tick - 512;
      at_cycle(tick - 512 + 16);
      accept_tag = 3;
      for (int i = 0; i < 12; i++) begin
        push_frag(8'd0, rest[i], 244, 96, 0, 0);
      end
      wait_sender_idle(2000);

      // first pressure: a fragment of 4095 bytes needs 128 cells with 64 free
      late = late || cyc >= tick - distance;
      accept_tag = 0;
      at_cycle(tick - distance);
      push_frag(8'd0, oversize, 0, 4095, 0, 0);
      wait_sender_idle(3000);

      // second pressure before the next tick, with the next two slots now the oldest
      accept_tag = 4;
      push_frag(8'd0, newest, 0, 2048, 0, 0);
      wait_sender_idle(2000);
      late = late || cyc >= tick + 512 + 64 - distance;
      accept_tag = 0;
      at_cycle(tick + 512 + 64 - distance);
      push_frag(8'd0, oversize, 0, 4095, 0, 0);
      wait_sender_idle(3000);

      // Both pressures must have expired a slot. A younger group may go only once every
      // slot of each older group has gone, and the scoreboard counts the punts out of order.
      set_power_request(1'b1);
      wait_ack(1, 3000, "pressure tick drain");
      wait_drained(5000, "pressure tick drain");
      for (int t = 1; t <= 4; t++) begin
        punted[t] = pressure_punts(t) - counted[t];
      end
      order_ok = !late && punted[1] == 1 && punted[2] >= 1 && pressure_order_faults == 0 &&
                 errors == errors_before;
      for (int t = 2; t <= 4; t++) begin
        for (int o = 1; o < t; o++) begin
          if (punted[t] > 0 && punted[o] != sizes[o]) begin
            order_ok = 0;
          end
        end
      end
      $display("pressure tick: case %0d, pressure raised %0d and %0d cycles before a tick, tick at offset %0d to %0d of the age-2 pass counted from the first onset",
               n, distance, distance - 64, distance - lag_max - 320, distance - lag_min - 320);
      if (!order_ok) begin
        string timing;
        timing = "";
        if (late) begin
          timing = ", and the fragments were not in on time";
        end
        failures.push_back($sformatf("pressure tick: case %0d (pressure %0d and %0d cycles before the tick at cycle %0d) fails, PRESSURE punted %0d of 1 fragment of the oldest slot, %0d of 2 of the next two, %0d of 24 of the 12 younger and %0d of 1 of the youngest, %0d punts out of order%s",
                                     n, distance, distance - 64, tick, punted[1], punted[2], punted[3], punted[4],
                                     pressure_order_faults, timing));
      end
    end
    pressure_order_tally = 0;
    power_up("pressure tick power-up");
    $display("pressure tick: %0d of %0d cases fail, TIMEOUT handshake %0d cycles", failures.size(), cases, handshake);
    foreach (failures[i]) begin
      fail(failures[i]);
    end
    timeout_min_age = 0;
    accept_tag = 0;
  endtask

  // An age-7 slot must go for PRESSURE before the age-6 slots of its bank, wherever the
  // walk stands when pressure begins. Every bank holds one older slot and one to four
  // younger ones, and the trigger moves by one cycle per case over 64 cases. Triggers
  // from about 1785 to 2000 cycles after base keep the older slots at age 7 until the
  // sweep has taken them, and the 64 triggers from 1860 on sit in the middle of that.
  task automatic pressure_walk_phases();
    int older[0:7] = '{63, 0, 40, 1, 33, 62, 20, 48};
    int younger_bank[0:13] = '{0, 1, 2, 3, 3, 4, 4, 4, 4, 5, 6, 6, 6, 7};
    int younger_index[0:13] = '{0, 40, 0, 0, 2, 32, 34, 0, 63, 63, 10, 30, 50, 16};
    int unsigned base;
    bit [7:0] saved_mask;
    string failed[$];
    int state;
    bit clamps;
    bit ack;
    int ready;
    int free;

    saved_mask = allow_mask;
    allow_mask = 8'b1000_0000;
    accept_tag = 0;
    for (int offset = 0; offset < 64; offset++) begin
      int unsigned punts_before;
      int unsigned trigger;
      bit [15:0] older_key[0:7];
      bit older_gone[0:7];
      int first_index[0:7];
      int gone;
      string line;

      pressure_phase_reset(base);
      punts_before = stat_reason[R_PRESSURE];
      for (int b = 0; b < 8; b++) begin
        older_key[b] = key_at(b % 4, b / 4, older[b], 1);
        older_gone[b] = 0;
        first_index[b] = -1;
      end

      // older slots in tick period 0, younger ones in period 1
      pressure_phase_wait(base, 140, "older slots");
      for (int b = 0; b < 8; b++) begin
        push_frag(8'd0, older_key[b], 0, 32, 0, 0);
      end
      pressure_phase_wait(base, 396, "younger slots");
      for (int i = 0; i < 14; i++) begin
        push_frag(8'd0, key_at(younger_bank[i] % 4, younger_bank[i] / 4, younger_index[i], 1), 0, 32, 0, 0);
      end

      // 960 cells held, 64 free, from period 2 on
      pressure_phase_wait(base, 530, "buffer fill");
      for (int j = 0; j < 15; j++) begin
        push_frag(8'd0, key_at(j % 4, (j / 4) % 2, 44 + j / 8, 1), 0, j < 14 ? 2048 : 32 * (960 - 8 - 14 - 14 * 64), 0, 0);
      end
      wait_sender_idle(3000);
      read_status(state, clamps, ack, ready, free);
      if (state != P_ON || free != 64) begin
        fail($sformatf("pressure order: power state %0d and %0d free cells before the trigger, expected %0d and 64",
                       state, free, P_ON));
      end

      // Eight more cells in tick period 7 leave 56 free, so every older slot must go
      pressure_phase_wait(base, 1860 + offset, "trigger");
      push_frag(8'd0, key_at(0, 0, 46, 1), 0, 256, 0, 0);
      trigger = cyc;
      if (stat_reason[R_PRESSURE] != punts_before) begin
        failed.push_back($sformatf("pressure order, trigger offset %0d: PRESSURE punts before the trigger", offset));
        continue;
      end
      gone = 0;
      while (gone < 8 && cyc - trigger < 250) begin
        @(posedge clk);
        if (out_valid === 1'b1 && out_ready === 1'b1 && out_first === 1'b1 && out_punt === 1'b1 &&
            out_reason === 3'(R_PRESSURE)) begin
          int b;
          b = slot_of(out_tunnel, out_frag_id) % NBANKS;
          if (first_index[b] < 0) begin
            first_index[b] = (int'(out_frag_id) >> (2 + BANK_BITS)) % 64;
          end
          if (out_frag_id == older_key[b] && !older_gone[b]) begin
            older_gone[b] = 1;
            gone = gone + 1;
          end
        end
      end

      line = "";
      for (int b = 0; b < 8; b++) begin
        if (first_index[b] >= 0 && first_index[b] != older[b]) begin
          line = {line, $sformatf(", bank %0d took slot %0d before its older slot %0d", b, first_index[b], older[b])};
        end
        if (!older_gone[b]) begin
          line = {line, $sformatf(", bank %0d kept its older slot %0d", b, older[b])};
        end
      end
      if (line != "") begin
        failed.push_back($sformatf("pressure order, trigger offset %0d%s", offset, line));
      end
    end

    pressure_phase_reset(base);
    wait_power_state(P_ON, 3000, "power-up after the last pressure order case");
    set_timeout(0, 0, 1);
    allow_mask = saved_mask;
    $display("pressure order: %0d of 64 trigger offsets failed", failed.size());
    foreach (failed[i]) begin
      fail(failed[i]);
    end
  endtask

  // Oldest first when pressure begins while an expiry waits at a stalled egress. Two slots
  // of every bank are one tick older than the rest and time out with tick 7 (TICKS 6). Before
  // that tick the egress stops and completed frames fill it, the record queues and every
  // bank's record register, so the sweep of each bank waits on the first older slot that it
  // reaches. Pressure begins during that wait, and then the egress runs again. The other
  // older slot must leave, and no younger slot of its bank may go for PRESSURE before it.
  // Each round turns the slots of every bank to another place against the sweep, so that
  // the 64 cases put the older slots at every slot index.
  task automatic pressure_stalled_expiry();
    int younger[0:5] = '{1, 16, 31, 33, 48, 63};
    int unsigned base;
    bit [7:0] saved_mask;
    string failed[$];
    int state;
    bit clamps;
    bit ack;
    int ready;
    int free;

    saved_mask = allow_mask;
    allow_mask = 8'b1100_0000;
    accept_tag = 0;
    for (int round = 0; round < 8; round++) begin
      int turn[0:7];
      int first_out[0:7];
      int early_index[0:7];
      int early_older[0:7];
      bit older_gone[0:7][0:1];
      int pressure_seen;
      int high;
      bit [15:0] oversize;

      // ticks every 512 cycles with TICKS 6 and expiry by age on
      pressure_phase_reset(base, 32'h0006_0001);
      high = 2 + round;
      oversize = key_at(0, 0, 0, 64 + round);
      pressure_seen = 0;
      for (int b = 0; b < 8; b++) begin
        turn[b] = 8 * round + b;
        first_out[b] = -1;
        early_index[b] = -1;
        early_older[b] = -1;
        older_gone[b][0] = 0;
        older_gone[b][1] = 0;
      end

      // older slots in tick period 0, younger ones in period 1
      pressure_phase_wait(base, 140, "older slots");
      for (int b = 0; b < 8; b++) begin
        for (int k = 0; k < 2; k++) begin
          push_frag(8'd0, key_at(b % 4, b / 4, (turn[b] + 32 * k) % 64, high), 0, 32, 0, 0);
        end
      end
      pressure_phase_wait(base, 652, "younger slots");
      for (int i = 0; i < 6; i++) begin
        for (int b = 0; b < 8; b++) begin
          push_frag(8'd0, key_at(b % 4, b / 4, (turn[b] + younger[i]) % 64, high), 0, 32, 0, 0);
        end
      end

      // 896 cells held, which leaves 96 free
      pressure_phase_wait(base, 1164, "buffer fill");
      for (int j = 0; j < 14; j++) begin
        push_frag(8'd0, key_at(j % 4, (j / 4) % 2, (turn[j % 8] + 8 + 32 * (j / 8)) % 64, high), 0,
                  j < 13 ? 2048 : 1024, 0, 0);
      end
      wait_sender_idle(3000);
      read_status(state, clamps, ack, ready, free);
      if (state != P_ON || free != 96) begin
        fail($sformatf("pressure stalled expiry: power state %0d and %0d free cells after the fill, expected %0d and 96",
                       state, free, P_ON));
      end

      // Four completed frames for each bank while the egress is stopped, 32 more cells
      pressure_phase_wait(base, 3200, "egress stop");
      out_ready_force_low = 1;
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 8; b++) begin
          push_frag(8'd0, key_at(b % 4, b / 4, (turn[b] + 4 + k) % 64, high), 0, 32, 1, 0);
        end
      end
      wait_sender_idle(400);

      // Tick 7 comes at about 3600, and every sweep stops within a pass. A fragment of
      // 4095 bytes then takes the 64 free cells and waits for more.
      pressure_phase_wait(base, 3720, "trigger");
      push_frag(8'd0, oversize, 0, 4095, 0, 0);
      pressure_phase_wait(base, 3800, "egress release");
      if (sender_idle()) begin
        fail($sformatf("pressure stalled expiry: round %0d, the fragment of 4095 bytes went in before the egress ran, so pressure never began",
                       round));
      end
      out_ready_force_low = 0;

      // The ticks count from the TIMEOUT write, which lands after base, so tick 8 comes
      // after 4096. Order is judged up to there, since the older slots are then 8 ticks old.
      while (cyc - base < 4160) begin
        @(posedge clk);
        if (out_valid === 1'b1 && out_ready === 1'b1 && out_first === 1'b1 && out_punt === 1'b1 &&
            int'(out_frag_id) >> KEY_SHIFT == high) begin
          int b;
          int index;
          int place;
          b = slot_of(out_tunnel, out_frag_id) % NBANKS;
          index = (int'(out_frag_id) >> (2 + BANK_BITS)) % 64;
          place = (index - turn[b] + 64) % 64;
          if (first_out[b] < 0) begin
            first_out[b] = index;
          end
          if (out_reason === 3'(R_PRESSURE)) begin
            pressure_seen = pressure_seen + 1;
          end
          if (place == 0 || place == 32) begin
            older_gone[b][place / 32] = 1;
          end else if (out_reason === 3'(R_PRESSURE) && early_index[b] < 0 && cyc - base < 4096 &&
                     !(older_gone[b][0] && older_gone[b][1])) begin
            early_index[b] = index;
            early_older[b] = (turn[b] + (older_gone[b][0] ? 32 : 0)) % 64;
          end
        end
      end
      wait_sender_idle(2000);

      for (int b = 0; b < 8; b++) begin
        string line;
        line = "";
        if (early_index[b] >= 0) begin
          line = $sformatf(", slot %0d went for PRESSURE before the older slot %0d", early_index[b], early_older[b]);
        end
        for (int k = 0; k < 2; k++) begin
          if (!older_gone[b][k]) begin
            line = {line, $sformatf(", older slot %0d never left", (turn[b] + 32 * k) % 64)};
          end
        end
        if (line != "") begin
          failed.push_back($sformatf("case %0d, bank %0d: slot %0d went first%s", turn[b], b, first_out[b], line));
        end
      end
      if (pressure_seen == 0) begin
        fail($sformatf("pressure stalled expiry: round %0d, pressure expired no slot", round));
      end
    end

    pressure_phase_reset(base);
    wait_power_state(P_ON, 3000, "power-up after the last stalled expiry case");
    set_timeout(0, 0, 1);
    allow_mask = saved_mask;
    $display("pressure stalled expiry: %0d of 64 cases fail", failed.size());
    foreach (failed[i]) begin
      $display("pressure stalled expiry: %s", failed[i]);
    end
    if (failed.size() > 0) begin
      fail($sformatf("pressure stalled expiry: %0d of 64 cases fail, first %s", failed.size(), failed[0]));
    end
  endtask

  // Oldest first across banks when one bank has many old slots to take at one threshold.
  // The oldest group lies in one bank alone: slot A of 64 cells on index i and 40 one-cell
  // slots on the indices just before it. A younger group of twelve 64-cell slots sits in
  // the other seven banks one tick later, and the youngest group brings on pressure one
  // more tick later, with 8 cells free. The one-cell slots give back 40 of the 56 cells
  // needed, so A must go too, and no slot of a younger group may go for PRESSURE before
  // the whole oldest group. Each case moves the delay less the index of A by one cycle
  // modulo 64, so that over the 64 cases the passes start at every place against A.
  task automatic pressure_crowded_bank();
    int unsigned base;
    bit [7:0] saved_mask;
    string failed[$];
    int kept_a;
    int kept_older;
    int state;
    bit clamps;
    bit ack;
    int ready;
    int free;

    saved_mask = allow_mask;
    allow_mask = 8'b1000_0000;
    accept_tag = 0;
    kept_a = 0;
    kept_older = 0;
    for (int n = 0; n < 64; n++) begin
      int crowded;
      int index;
      int delay;
      int others[0:6];
      bit gone[0:40];
      int left;
      int first_oldest;
      int younger_punts;
      int unsigned punts_before;
      string line;

      crowded = n % 8;
      index = (5 + 23 * n) % 64;
      delay = (n + index) % 64 + 64 * (n % 2);
      for (int m = 0; m < 7; m++) begin
        others[m] = (crowded + 1 + m) % 8;
      end
      for (int k = 0; k <= 40; k++) begin
        gone[k] = 0;
      end
      left = 41;
      first_oldest = -1;
      younger_punts = 0;
      line = "";

      // Ticks every 1024 cycles with TICKS 6, so no slot times out here. The write lands
      // before it returns, and tick 2 must come before the youngest group.
      pressure_phase_reset(base, 32'h0006_0003);
      if (cyc - base > 60) begin
        fail($sformatf("pressure crowded bank: case %0d, the TIMEOUT write returned at %0d", n, cyc - base));
      end
      punts_before = stat_reason[R_PRESSURE];

      // oldest group in tick period 0
      pressure_phase_wait(base, 140, "oldest group");
      push_frag(8'd0, key_at(crowded % 4, crowded / 4, index, 1), 0, 2040, 0, 0);
      for (int k = 1; k <= 40; k++) begin
        push_frag(8'd0, key_at(crowded % 4, crowded / 4, (index - k + 64) % 64, 1), 0, 8, 0, 0);
      end

      // younger group in period 1, 872 cells held
      pressure_phase_wait(base, 1100, "younger group");
      for (int k = 0; k < 12; k++) begin
        push_frag(8'd0, key_at(others[k % 7] % 4, others[k % 7] / 4, 5 * k + k % 5, 2), 0, 2040, 0, 0);
      end
      wait_sender_idle(3000);
      read_status(state, clamps, ack, ready, free);
      if (state != P_ON || free != 152) begin
        fail($sformatf("pressure crowded bank: case %0d, power state %0d and %0d free cells before the youngest group, expected %0d and 152",
                       n, state, free, P_ON));
      end

      // youngest group in period 2, which leaves 8 cells free
      pressure_phase_wait(base, 2110 + delay, "youngest group");
      if (stat_reason[R_PRESSURE] != punts_before) begin
        line = {line, ", PRESSURE punts before the youngest group"};
      end
      push_frag(8'd0, key_at(others[0] % 4, others[0] / 4, 60, 3), 0, 2040, 0, 0);
      push_frag(8'd0, key_at(others[1] % 4, others[1] / 4, 61, 3), 0, 2040, 0, 0);
      push_frag(8'd0, key_at(others[2] % 4, others[2] / 4, 62, 3), 0, 512, 0, 0);

      // PRESSURE punts as they leave
      while (cyc - base < 3000) begin
        @(posedge clk);
        if (out_valid === 1'b1 && out_ready === 1'b1 && out_first === 1'b1 && out_punt === 1'b1 &&
            out_reason === 3'(R_PRESSURE)) begin
          int group;
          int bank;
          int slot;
          group = int'(out_frag_id) >> KEY_SHIFT;
          bank = slot_of(out_tunnel, out_frag_id) % NBANKS;
          slot = (int'(out_frag_id) >> (2 + BANK_BITS)) % 64;
          if (group == 1) begin
            int place;
            place = (index - slot + 64) % 64;
            if (first_oldest < 0) begin
              first_oldest = slot;
            end
            if (!gone[place]) begin
              gone[place] = 1;
              left = left - 1;
            end
          end else begin
            if (younger_punts == 0 && left > 0) begin
              line = {line, $sformatf(", bank %0d slot %0d of group %0d went at cycle %0d with %0s and %0d of the 40 one-cell slots still inside",
                                      bank, slot, group, cyc - base, gone[0] ? "A gone" : "A", left - (gone[0] ? 0 : 1))};
              if (!gone[0]) begin
                kept_a = kept_a + 1;
              end else begin
                kept_older = kept_older + 1;
              end
            end
            younger_punts = younger_punts + 1;
          end
        end
      end
      if (!gone[0]) begin
        line = {line, ", A never went for PRESSURE"};
      end

      $display("pressure crowded bank: case %0d, bank %0d, A on slot %0d, youngest group at %0d, first oldest slot out %0d (%0d after A), %0d oldest and %0d younger PRESSURE punts",
               n, crowded, index, 2110 + delay, first_oldest, first_oldest < 0 ? -1 : (first_oldest - index + 64) % 64,
               41 - left, younger_punts);
      if (line != "") begin
        failed.push_back($sformatf("case %0d, bank %0d, A on slot %0d%s", n, crowded, index, line));
      end
    end

    pressure_phase_reset(base);
    wait_power_state(P_ON, 3000, "power-up after the last crowded bank case");
    set_timeout(0, 0, 1);
    allow_mask = saved_mask;
    $display("pressure crowded bank: %0d of 64 cases fail, A kept in %0d, one-cell slots kept in %0d",
             failed.size(), kept_a, kept_older);
    foreach (failed[i]) begin
      $display("pressure crowded bank: %s", failed[i]);
    end
    if (failed.size() > 0) begin
      fail($sformatf("pressure crowded bank: %0d of 64 cases fail, first %s", failed.size(), failed[0]));
    end
  endtask

  // Oldest first while one bank's record register is held full by a stalled egress. That
  // bank holds four older 64-cell slots, and the banks of the other slices ten younger ones.
  // With out_ready low, eight completed one-cell frames for the older bank fill the egress,
  // the top's two records of its slice and its record register, with some left in its input
  // queue. Two more open fragments then bring on pressure, which lasts while the egress is
  // stopped, since the older bank cannot take its slots and no other bank may go below
  // their age. Once the egress runs, no younger slot may go for PRESSURE while an older one
  // is inside, and one older slot at least must go.
  task automatic pressure_held_record();
    int unsigned base;
    bit [7:0] saved_mask;
    string failed[$];
    int state;
    bit clamps;
    bit ack;
    int ready;
    int free;

    saved_mask = allow_mask;
    allow_mask = 8'b1000_0000;
    accept_tag = 0;
    for (int n = 0; n < 8; n++) begin
      int held;
      int first;
      int others[0:5];
      int slice;
      bit gone[0:3];
      int left;
      int younger_punts;
      int unsigned trigger;
      int unsigned release_at;
      int unsigned punts_before;
      string line;

      held = n;
      first = (5 * n + 2) % 16;
      slice = 0;
      for (int s = 0; s < 4; s++) begin
        if (s != held % 4) begin
          others[2 * slice] = s;
          others[2 * slice + 1] = s + 4;
          slice = slice + 1;
        end
      end
      for (int k = 0; k < 4; k++) begin
        gone[k] = 0;
      end
      left = 4;
      younger_punts = 0;
      line = "";

      pressure_phase_reset(base, 32'h0006_0003);
      if (cyc - base > 60) begin
        fail($sformatf("pressure held record: case %0d, the TIMEOUT write returned at %0d", n, cyc - base));
      end
      punts_before = stat_reason[R_PRESSURE];

      // older slots in tick period 0, younger ones in period 1, 896 cells held
      pressure_phase_wait(base, 140, "older slots");
      for (int k = 0; k < 4; k++) begin
        push_frag(8'd0, key_at(held % 4, held / 4, first + 16 * k, 1), 0, 2040, 0, 0);
      end
      pressure_phase_wait(base, 1100, "younger slots");
      for (int k = 0; k < 10; k++) begin
        push_frag(8'd0, key_at(others[k % 6] % 4, others[k % 6] / 4, 6 * k + 1, 2), 0, 2040, 0, 0);
      end
      wait_sender_idle(3000);
      read_status(state, clamps, ack, ready, free);
      if (state != P_ON || free != 128) begin
        fail($sformatf("pressure held record: case %0d, power state %0d and %0d free cells after the fill, expected %0d and 128",
                       n, state, free, P_ON));
      end

      // egress stopped, completed frames for the older bank only
      pressure_phase_wait(base, 1880, "egress stop");
      out_ready_force_low = 1;
      for (int m = 0; m < 8; m++) begin
        push_frag(8'd0, key_at(held % 4, held / 4, (first + 16 * (m / 2) + 4 + 4 * (m % 2)) % 64, 4), 0, 32, 1, 0);
      end
      wait_sender_idle(400);

      // 80 cells in period 2 leave 40 free
      pressure_phase_wait(base, 2110 + 9 * n, "trigger");
      if (stat_reason[R_PRESSURE] != punts_before) begin
        line = {line, ", PRESSURE punts before the trigger"};
      end
      trigger = cyc;
      push_frag(8'd0, key_at(others[0] % 4, others[0] / 4, 62, 3), 0, 2040, 0, 0);
      push_frag(8'd0, key_at(others[1] % 4, others[1] / 4, 63, 3), 0, 512, 0, 0);
      wait_sender_idle(400);

      // Every sweep has passed the older slots' age well before the egress runs again
      release_at = trigger - base + 700;
      pressure_phase_wait(base, release_at, "egress release");
      out_ready_force_low = 0;

      // PRESSURE punts as they leave
      while (cyc - base < release_at + 460) begin
        @(posedge clk);
        if (out_valid === 1'b1 && out_ready === 1'b1 && out_first === 1'b1 && out_punt === 1'b1 &&
            out_reason === 3'(R_PRESSURE)) begin
          int group;
          int bank;
          int slot;
          group = int'(out_frag_id) >> KEY_SHIFT;
          bank = slot_of(out_tunnel, out_frag_id) % NBANKS;
          slot = (int'(out_frag_id) >> (2 + BANK_BITS)) % 64;
          if (group == 1) begin
            if (!gone[(slot - first) / 16]) begin
              gone[(slot - first) / 16] = 1;
              left = left - 1;
            end
          end else begin
            if (younger_punts == 0 && left > 0) begin
              line = {line, $sformatf(", bank %0d slot %0d of group %0d went at cycle %0d with %0d older slots inside",
                                      bank, slot, group, cyc - base, left)};
            end
            younger_punts = younger_punts + 1;
          end
        end
      end
      if (left == 4) begin
        line = {line, ", no older slot went for PRESSURE"};
      end

      $display("pressure held record: case %0d, bank %0d, older slots from %0d, trigger at %0d, egress released at %0d, %0d older and %0d younger PRESSURE punts",
               n, held, first, trigger - base, release_at, 4 - left, younger_punts);
      if (line != "") begin
        failed.push_back($sformatf("case %0d, bank %0d, older slots %0d, %0d, %0d and %0d%s",
                                   n, held, first, first + 16, first + 32, first + 48, line));
      end
    end

    pressure_phase_reset(base);
    wait_power_state(P_ON, 3000, "power-up after the last held record case");
    set_timeout(0, 0, 1);
    allow_mask = saved_mask;
    $display("pressure held record: %0d of 8 cases fail", failed.size());
    foreach (failed[i]) begin
      $display("pressure held record: %s", failed[i]);
    end
    if (failed.size() > 0) begin
      fail($sformatf("pressure held record: %0d of 8 cases fail, first %s", failed.size(), failed[0]));
    end
  endtask

  // Oldest first when a tick comes during the first pass at threshold 7. Slice 1 bank 1
  // holds 64 one-cell slots, one on every index, that reach age 7 with the tick, and the
  // other seven banks hold 16 one-cell slots each, one tick younger. Pressure begins 16 to
  // 56 cycles before the tick and needs 48 cells back, so 48 to 52 older slots go, the
  // count recovers before their bank has visited all 64, and no younger slot may go at
  // all. The older bank takes its slots one at a time, so it is the last to finish the
  // pass that the tick starts, and a pass that ended early would let the other banks step
  // down to age 6 while older slots are still inside. Each case writes TIMEOUT four cycles
  // later than the case before, which moves the ticks against the sweep walk, so the 16
  // cases put the tick at every fourth place of the walk.
  task automatic pressure_tick_restart();
    int others[0:6] = '{0, 1, 2, 3, 4, 6, 7};
    int unsigned base;
    bit [7:0] saved_mask;
    string failed[$];
    int state;
    bit clamps;
    bit ack;
    int ready;
    int free;

    saved_mask = allow_mask;
    allow_mask = 8'b1000_0000;
    accept_tag = 0;
    for (int n = 0; n < 16; n++) begin
      int unsigned start;
      int unsigned handshake;
      int unsigned trigger;
      bit gone[0:63];
      int older_punts;
      int younger_punts;
      int last_older;
      int unsigned punts_before;
      string line;

      for (int i = 0; i < 64; i++) begin
        gone[i] = 0;
      end
      older_punts = 0;
      younger_punts = 0;
      last_older = -1;
      line = "";

      // No tick until the second TIMEOUT write, which starts period 0 with PRESCALE 1
      pressure_phase_reset(base, 32'h0000_FFFF);
      punts_before = stat_reason[R_PRESSURE];
      pressure_phase_wait(base, 100 + 4 * n, "TIMEOUT write");
      start = cyc - base;
      reg_write_word(A_TIMEOUT, 32'h0000_0001);
      handshake = cyc - base - start;
      if (handshake > 28) begin
        fail($sformatf("pressure tick restart: case %0d, the TIMEOUT write took %0d cycles", n, handshake));
      end

      // older slots in period 0
      pressure_phase_wait(base, start + 40, "older slots");
      for (int i = 0; i < 64; i++) begin
        push_frag(8'd0, key_at(1, 1, i, 1), 0, 32, 0, 0);
      end
      wait_sender_idle(1000);

      // younger slots in period 1, on every fourth index of the other banks
      pressure_phase_wait(base, start + 512 + 40, "younger slots");
      for (int j = 0; j < 16; j++) begin
        for (int m = 0; m < 7; m++) begin
          push_frag(8'd0, key_at(others[m] % 4, others[m] / 4, 4 * j, 2), 0, 32, 0, 0);
        end
      end
      wait_sender_idle(1000);

      // 784 cells more in periods 2 and 3 hold 960 in all
      pressure_phase_wait(base, start + 1024 + 40, "buffer fill");
      for (int f = 0; f < 13; f++) begin
        push_frag(8'd0, key_at(others[f % 7] % 4, others[f % 7] / 4, 1 + 4 * (f / 7), 3), 0, f < 12 ? 2048 : 512, 0, 0);
      end
      wait_sender_idle(3000);
      read_status(state, clamps, ack, ready, free);
      if (state != P_ON || free != 64) begin
        fail($sformatf("pressure tick restart: case %0d, power state %0d and %0d free cells after the fill, expected %0d and 64",
                       n, state, free, P_ON));
      end

      // Tick 7 comes 30 to 58 cycles after the trigger, and 48 cells leave 16 free
      pressure_phase_wait(base, start + 7 * 512 - 30, "trigger");
      if (stat_reason[R_PRESSURE] != punts_before) begin
        line = {line, ", PRESSURE punts before the trigger"};
      end
      trigger = cyc - base;
      push_frag(8'd0, key_at(others[0] % 4, others[0] / 4, 2, 4), 0, 1536, 0, 0);

      // Order is judged up to tick 8, which comes after start + 4096
      while (cyc - base < start + 8 * 512 - 16) begin
        @(posedge clk);
        if (out_valid === 1'b1 && out_ready === 1'b1 && out_first === 1'b1 && out_punt === 1'b1 &&
            out_reason === 3'(R_PRESSURE)) begin
          int group;
          int slot;
          group = int'(out_frag_id) >> KEY_SHIFT;
          slot = (int'(out_frag_id) >> (2 + BANK_BITS)) % 64;
          if (group == 1) begin
            if (!gone[slot]) begin
              gone[slot] = 1;
              older_punts = older_punts + 1;
              last_older = cyc - base;
            end
          end else begin
            if (younger_punts == 0) begin
              line = {line, $sformatf(", bank %0d slot %0d of group %0d went at cycle %0d after %0d older slots",
                                      slot_of(out_tunnel, out_frag_id) % NBANKS, slot, group, cyc - base, older_punts)};
            end
            younger_punts = younger_punts + 1;
          end
        end
      end
      if (older_punts < 48) begin
        line = {line, $sformatf(", only %0d older slots went for PRESSURE", older_punts)};
      end

      $display("pressure tick restart: case %0d, TIMEOUT written at %0d in %0d cycles, trigger at %0d, %0d older slots out by %0d, %0d younger PRESSURE punts",
               n, start, handshake, trigger, older_punts, last_older, younger_punts);
      if (line != "") begin
        failed.push_back($sformatf("case %0d, TIMEOUT written at %0d%s", n, start, line));
      end
    end

    pressure_phase_reset(base);
    wait_power_state(P_ON, 3000, "power-up after the last tick restart case");
    set_timeout(0, 0, 1);
    allow_mask = saved_mask;
    $display("pressure tick restart: %0d of 16 cases fail", failed.size());
    foreach (failed[i]) begin
      $display("pressure tick restart: %s", failed[i]);
    end
    if (failed.size() > 0) begin
      fail($sformatf("pressure tick restart: %0d of 16 cases fail, first %s", failed.size(), failed[0]));
    end
  endtask

  // power sequence
  int unsigned ack_rises;
  int unsigned ack_falls;
  bit          ack_prev;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && booted) begin
      if (pwr_off_ack === 1'b1 && !ack_prev) begin
        ack_rises = ack_rises + 1;
      end
      if (pwr_off_ack === 1'b0 && ack_prev) begin
        ack_falls = ack_falls + 1;
      end
      ack_prev = (pwr_off_ack === 1'b1);
    end else begin
      ack_prev = 0;
    end
  end

  task automatic set_power_request(input bit level);
    @(negedge clk);
    pwr_off_req = level;
  endtask

  task automatic wait_ack(input bit level, input int max_cycles, input string what);
    int unsigned start;
    start = cyc;
    while (pwr_off_ack !== level) begin
      @(posedge clk);
      if (cyc - start > max_cycles) begin
        fail($sformatf("%s: pwr_off_ack not %0d after %0d cycles", what, level, max_cycles));
        return;
      end
    end
  endtask

  // Power-up from the off state: the slice resets are held for 16 cycles and the slices then
  // clear their slots (about 70 cycles) before pwr_off_ack may fall. Half of the clearing
  // time is taken as the least that can pass for it.
  task automatic power_up(input string what);
    int unsigned start;
    set_power_request(1'b0);
    start = cyc;
    wait_ack(0, 3000, what);
    if (cyc - start < 16 + 35) begin
      fail($sformatf("%s: pwr_off_ack fell %0d cycles after pwr_off_req, too soon for the slice reset and the clearing of the slots",
                     what, cyc - start));
    end
  endtask

  task automatic expect_status(input int state, input bit clamps, input bit ack, input string what);
    int s;
    bit c;
    bit a;
    int ready;
    int free;
    read_status(s, c, a, ready, free);
    if (s != state || c != clamps || a != ack) begin
      fail($sformatf("%s: STATUS state %0d clamps %0d ack %0d, expected %0d %0d %0d", what, s, c, a, state, clamps, ack));
    end
  endtask

  // poll STATUS until it shows the state; returns 0 if the state was not caught
  task automatic catch_state(input int want, input int max_cycles, output bit caught);
    int s;
    bit c;
    bit a;
    int ready;
    int free;
    int unsigned start;
    start = cyc;
    caught = 0;
    while (cyc - start < max_cycles) begin
      read_status(s, c, a, ready, free);
      if (s == want) begin
        caught = 1;
        return;
      end
    end
  endtask

  task automatic fill_open_slots(input int count, input bit [7:0] tunnel);
    for (int i = 0; i < count; i++) begin
      push_frag(tunnel, 16'(i), 0, 32, 0, 0);
    end
  endtask

  // A power-down raised 0 to 29 cycles after a fragment for bank 1 of an otherwise empty
  // engine is offered, so that the drain meets that bank in each cycle of the descriptor's
  // way in: the ingress check, dispatch, the slice's input register, the read and the
  // execute cycle, the write-back and the record. The fragment opens a slot or completes
  // alone, is punted at the ingress or reaches its bank, and in every case it must leave
  // before the slice is reset.
  task automatic power_drain_alignment();
    for (int delay = 0; delay < 30; delay++) begin
      for (int alone = 0; alone < 2; alone++) begin
        @(negedge clk);
        push_frag(8'd0, key_at(delay % 4, 1, 10 + delay, 2 + alone), 0, 64, alone == 1, 0);
        repeat (delay) @(posedge clk);
        set_power_request(1'b1);
        wait_ack(1, 2000, $sformatf("drain %0d cycles after a fragment for bank 1", delay));
        wait_drained(2000, $sformatf("drain %0d cycles after a fragment for bank 1", delay));
        power_up($sformatf("power-up after the drain %0d cycles after a fragment for bank 1", delay));
        wait_power_state(P_ON, 2000, "power-up after a drain at bank 1");
      end
    end
  endtask

  task automatic run_power();
    int unsigned frames_before;
    bit caught;
    exact_mode = 0;
    allow_mask = 8'b0101_1010;
    bg_hole_pct = 0;
    bg_gap_max = 0;

    // boot with the rail off
    boot(1);
    wait_ack(1, 500, "boot with pwr_off_req high");
    expect_status(P_OFF, 1, 1, "boot with pwr_off_req high");

    // test mode holds the clamps off, and STATUS shows the clamp enable as applied
    @(negedge clk);
    test_mode = 1'b1;
    expect_status(P_OFF, 0, 1, "test_mode high while off");
    @(negedge clk);
    test_mode = 1'b0;
    expect_status(P_OFF, 1, 1, "test_mode low again while off");
    need_power = 1;
    bg_on = 1;
    wait_cycles(600);
    bg_on = 0;
    wait_drained(20000, "traffic while off after boot");
    if (stat_frames != 0) begin
      fail("power: frame reassembled while the slices were off");
    end
    need_power = 0;

    // power-up
    power_up("power-up");
    wait_power_state(P_ON, 2000, "power-up");
    frames_before = stat_frames;
    bg_hole_pct = 20;
    bg_on = 1;
    wait_cycles(1500);
    if (stat_frames == frames_before) begin
      fail("power: no frame reassembled after power-up");
    end

    // drain with fragments in every stage
    set_power_request(1'b1);
    wait_cycles(20);
    need_power = 1;
    wait_ack(1, 20000, "drain under traffic");
    wait_cycles(300);
    bg_on = 0;
    bg_hole_pct = 0;
    wait_drained(20000, "drain under traffic");
    expect_status(P_OFF, 1, 1, "after the drain");

    // traffic while off
    bg_on = 1;
    wait_cycles(400);
    bg_on = 0;
    wait_drained(20000, "traffic while off");
    need_power = 0;

    // a request that falls during a drain gives a full power-up after it
    power_up("second power-up");
    wait_power_state(P_ON, 2000, "second power-up");
    fill_open_slots(200, 8'd1);
    wait_sender_idle(5000);
    out_ready_force_low = 1;
    set_power_request(1'b1);
    catch_state(P_DRAIN, 2000, caught);
    if (!caught) begin
      fail("power: drain not seen in STATUS");
    end
    set_power_request(1'b0);
    ack_rises = 0;
    ack_falls = 0;
    wait_cycles(50);
    out_ready_force_low = 0;
    wait_ack(1, 20000, "drain with pwr_off_req fallen");
    wait_ack(0, 3000, "power-up after the drain");
    wait_power_state(P_ON, 2000, "power-up after the drain");
    if (ack_rises != 1 || ack_falls != 1) begin
      fail($sformatf("power: pwr_off_ack rose %0d and fell %0d times for a request that fell during a drain",
                     ack_rises, ack_falls));
    end
    wait_drained(20000, "request fallen during a drain");

    // a request that rises during power-up is served after it
    set_power_request(1'b1);
    wait_ack(1, 20000, "third drain");
    set_power_request(1'b0);
    catch_state(P_UP, 500, caught);
    if (!caught) begin
      fail("power: power-up not seen in STATUS");
    end
    set_power_request(1'b1);
    ack_rises = 0;
    ack_falls = 0;
    wait_ack(0, 3000, "power-up with pwr_off_req risen");
    wait_ack(1, 20000, "drain after a power-up with pwr_off_req risen");
    expect_status(P_OFF, 1, 1, "after the drain that followed the power-up");

    // core reset while off with the request high: stays off, acknowledges without a drain
    bg_on = 1;
    wait_cycles(100);
    core_reset_pulse(4.0);
    wait_ack(1, 500, "reset while off");
    expect_status(P_OFF, 1, 1, "reset while off");
    bg_on = 0;
    wait_drained(20000, "reset while off");

    // core reset during power-up
    set_power_request(1'b0);
    catch_state(P_UP, 500, caught);
    if (!caught) begin
      fail("power: power-up not seen in STATUS before the reset");
    end
    core_reset_pulse(4.0);
    wait_power_state(P_ON, 3000, "power-up after a reset during power-up");
    if (pwr_off_ack !== 1'b0) begin
      fail("power: pwr_off_ack high after power-up");
    end

    // core reset while on under traffic
    bg_on = 1;
    wait_cycles(300);
    core_reset_pulse(4.0 + real'(urange(0, 20)));
    wait_power_state(P_ON, 3000, "power-up after a reset while on");
    wait_cycles(300);
    bg_on = 0;
    drain_by_timeout(8000, "reset while on");

    // core reset during a drain held by backpressure
    fill_open_slots(200, 8'd2);
    wait_sender_idle(5000);
    out_ready_force_low = 1;
    set_power_request(1'b1);
    catch_state(P_DRAIN, 2000, caught);
    if (!caught) begin
      fail("power: drain not seen in STATUS before the reset");
    end
    core_reset_pulse(4.0);
    out_ready_force_low = 0;
    wait_ack(1, 500, "reset during a drain");
    expect_status(P_OFF, 1, 1, "reset during a drain");
    wait_drained(20000, "reset during a drain");

    // the model-check burst to one slice, with a power-down raised in it
    power_up("power-up before the burst");
    wait_power_state(P_ON, 2000, "power-up before the burst");
    allow_mask = 8'b0111_1010;
    begin
      int nin;
      int nexp;
      int unsigned taken_before;
      load_case("mc_drain", nin, nexp);
      taken_before = stat_accepted;
      fork
        send_case(nin);
        begin
          while (stat_accepted - taken_before < nin / 12 && cyc < watchdog_cycles) begin
            @(posedge clk);
          end
          set_power_request(1'b1);
        end
      join
    end
    wait_sender_idle(20000);
    wait_ack(1, 20000, "drain during the burst");
    wait_drained(20000, "drain during the burst");
    expect_status(P_OFF, 1, 1, "after the drain during the burst");

    // back on, and drains that meet one fragment on its way into bank 1
    power_up("final power-up");
    wait_power_state(P_ON, 2000, "final power-up");
    power_drain_alignment();
    bg_on = 1;
    wait_cycles(500);
    bg_on = 0;
    allow_mask = 8'b0101_1010;
    drain_by_timeout(8000, "power final drain");
  endtask

  // resets
  task automatic port_access_after_release(input string what);
    bit [31:0] data;
    reg_read(A_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("%s: first access after the release read ID %h", what, data));
    end
  endtask

  // A request raised as the reset falls and held through it. The reset lasts exactly its
  // minimum low time and ends at a chosen time after a reg_clk edge, so the first access
  // is the one already waiting in the first reg_clk cycle after the release. No reg_ack
  // may come while the reset is low (the monitor checks that), and the access must then
  // complete once. Returns the reg_clk edges from the release to reg_ack.
  task automatic held_request_across_reset(input int which, input real release_phase, input bit write,
                                           input bit [31:0] value, output int ack_edges);
    int unsigned acks_before;
    int unsigned release_edge;
    bit [31:0] data;
    int waited;
    ack_edges = -1;
    @(posedge reg_clk);
    #(release_phase);
    acks_before = reg_acks;
    reg_hold_in_reset = 1;
    reg_write = write;
    reg_addr = write ? A_TIMEOUT : A_ID;
    reg_wdata = value;
    reg_req = 1'b1;
    if (which != 1) begin
      rst_n = 1'b0;
    end
    if (which != 0) begin
      reg_rst_n = 1'b0;
    end
    if (which == 0) begin
      #(4.0 * period_ns);
      rst_n = 1'b1;
    end else begin
      // four reg_clk periods, so the release falls at the same phase after an edge
      #(4.0 * period_ns);
      if (which == 2) begin
        rst_n = 1'b1;
      end
      #(16.0 - 4.0 * period_ns);
      reg_rst_n = 1'b1;
    end
    release_edge = reg_req_edges;
    if (reg_acks != acks_before) begin
      fail($sformatf("resets: held request acknowledged during reset %0d", which));
    end
    waited = 0;
    while (reg_acks == acks_before && waited < 4000) begin
      @(posedge reg_clk);
      #0.3;
      waited = waited + 1;
    end
    data = reg_ack_data;
    reg_req = 1'b0;
    reg_hold_in_reset = 0;
    if (reg_acks == acks_before) begin
      fail($sformatf("resets: request held through reset %0d never acknowledged", which));
      return;
    end
    ack_edges = int'(reg_req_edges - release_edge);
    @(posedge reg_clk);
    #0.3;
    if (reg_acks != acks_before + 1) begin
      fail($sformatf("resets: request held through reset %0d acknowledged %0d times", which, reg_acks - acks_before));
    end
    if (!write && data !== ID_VALUE) begin
      fail($sformatf("resets: read of ID held through reset %0d returned %h", which, data));
    end
    if (write) begin
      reg_read(A_TIMEOUT, data);
      if (data !== value) begin
        fail($sformatf("resets: write held through reset %0d left TIMEOUT %h, wrote %h", which, data, value));
      end
    end
  endtask

  // dropped beats every cycle, so that the clear cycle can be told from DROPPED_BEATS
  bit drop_stream;

  always @(posedge clk) begin
    if (drop_stream && txq.size() < 2) begin
      push_stray(4, 0);
    end
  end

  task automatic run_resets();
    bit [31:0] data;
    bit ok;
    int xfer_cycles;
    exact_mode = 0;
    allow_mask = 8'b0101_1010;
    bg_hole_pct = 0;
    bg_gap_max = 2;
    boot(0);
    wait_power_state(P_ON, 3000, "power-up after reset");
    set_timeout(0, 0, 1);

    // core reset alone mid-traffic, the sender going on with its fragment
    bg_on = 1;
    for (int rep = 0; rep < 6; rep++) begin
      wait_cycles(urange(100, 600));
      sender_abort_on_reset = (rep % 2 == 1);
      core_reset_pulse(rep < 3 ? 4.0 : 4.0 + real'(urange(0, 40)));
      port_access_after_release("rst_n mid-traffic");
      wait_power_state(P_ON, 3000, "power-up after rst_n mid-traffic");
    end
    sender_abort_on_reset = 0;

    // register reset alone mid-traffic and mid-access
    for (int rep = 0; rep < 6; rep++) begin
      fork
        begin
          bit [31:0] d;
          bit k;
          reg_xfer(0, A_STATUS, 0, d, k);
        end
        begin
          repeat (urange(0, 8)) @(posedge reg_clk);
          reg_reset_pulse(rep < 3 ? 4.0 : 4.0 + real'(urange(0, 10)));
        end
      join
      port_access_after_release("reg_rst_n mid-traffic");
    end

    // both together
    for (int rep = 0; rep < 4; rep++) begin
      wait_cycles(urange(50, 300));
      fork
        core_reset_pulse(4.0);
        reg_reset_pulse(4.0);
      join
      port_access_after_release("both resets");
      wait_power_state(P_ON, 3000, "power-up after both resets");
    end
    bg_on = 0;
    drain_by_timeout(8000, "resets mid-traffic");
    check_counters("counters after the resets mid-traffic");

    // Test mode passes both resets straight through their synchronizers, so the ingress is
    // back sooner after the release of rst_n than in functional operation
    begin
      int unsigned functional;
      int unsigned bypassed;
      core_reset_pulse(4.0);
      wait_power_state(P_ON, 3000, "power-up after rst_n");
      functional = ready_edges;
      @(negedge clk);
      test_mode = 1'b1;
      core_reset_pulse(4.0);
      wait_cycles(20);
      bypassed = ready_edges;
      reg_reset_pulse(4.0);
      port_access_after_release("reg_rst_n in test mode");
      wait_power_state(P_ON, 3000, "power-up after rst_n in test mode");
      @(negedge clk);
      test_mode = 1'b0;
      note($sformatf("in_ready rose %0d edges after the release of rst_n, %0d in test mode", functional, bypassed));
      if (bypassed >= functional) begin
        fail($sformatf("resets: in_ready rose %0d edges after rst_n in test mode and %0d in functional operation, so the synchronizer was not bypassed",
                       bypassed, functional));
      end
    end

    // transfer length without a reset
    reg_write_word(A_TIMEOUT, 32'h00020005);
    begin
      int unsigned start;
      start = reg_req_edges;
      reg_read(A_TIMEOUT, data);
      xfer_cycles = int'(reg_req_edges - start);
      if (data !== 32'h00020005) begin
        fail($sformatf("resets: TIMEOUT reads %h after a write of 00020005", data));
      end
    end
    note($sformatf("a register access holds reg_req for %0d reg_clk cycles", xfer_cycles));

    // each reset at its minimum length in each cycle of a write
    for (int which = 0; which < 3; which++) begin
      for (int k = 0; k <= xfer_cycles + 1; k++) begin
        for (int phase = 0; phase < 2; phase++) begin
          bit [31:0] old_value;
          bit [31:0] value;
          bit [31:0] read_back;
          bit [31:0] read_again;
          bit acked;
          reg_read(A_TIMEOUT, old_value);
          value = {13'd0, 3'(urange(1, 6)), 16'(rnd())};
          if (value == old_value) begin
            value = value ^ 32'h1;
          end
          fork
            begin
              bit [31:0] d;
              reg_xfer(1, A_TIMEOUT, value, d, acked);
            end
            begin
              repeat (k) @(posedge reg_clk);
              @(posedge clk);
              #((phase == 0 ? 0.3 : 0.9) * period_ns);
              if (which == 0 || which == 2) begin
                rst_n = 1'b0;
              end
              if (which == 1 || which == 2) begin
                reg_rst_n = 1'b0;
              end
              if (which == 0) begin
                #(4.0 * period_ns);
                rst_n = 1'b1;
              end else if (which == 1) begin
                #(16.0);
                reg_rst_n = 1'b1;
              end else begin
                #(4.0 * period_ns);
                rst_n = 1'b1;
                #(16.0 - 4.0 * period_ns);
                reg_rst_n = 1'b1;
              end
            end
          join
          if (which == 0 && !acked) begin
            fail($sformatf("resets: write in reg cycle %0d not acknowledged across rst_n", k));
          end
          reg_read(A_TIMEOUT, read_back);
          reg_read(A_TIMEOUT, read_again);
          if (read_back !== read_again) begin
            fail($sformatf("resets: TIMEOUT changed from %h to %h after the transfer ended", read_back, read_again));
          end
          if (which == 0 && read_back !== value && read_back !== TIMEOUT_RESET) begin
            fail($sformatf("resets: rst_n in reg cycle %0d: TIMEOUT %h, wrote %h", k, read_back, value));
          end
          if (which == 1 && read_back !== value && read_back !== old_value) begin
            fail($sformatf("resets: reg_rst_n in reg cycle %0d: TIMEOUT %h, was %h, wrote %h", k, read_back, old_value, value));
          end
          if (which == 1 && acked && read_back !== value) begin
            fail($sformatf("resets: acknowledged write lost at reg_rst_n in reg cycle %0d", k));
          end
          if (which == 2 && read_back !== value && read_back !== old_value && read_back !== TIMEOUT_RESET) begin
            fail($sformatf("resets: both resets in reg cycle %0d: TIMEOUT %h, wrote %h", k, read_back, value));
          end
          if (which != 1) begin
            wait_power_state(P_ON, 3000, "power-up after rst_n in a transfer");
          end
        end
      end
    end

    // requests held through each reset at its minimum length, released at phases that
    // put the release just after, between and just before reg_clk edges
    begin
      real phases[6] = '{0.05, 0.3, 1.2, 2.5, 3.6, 3.95};
      int normal_edges;
      int edges;
      begin
        int unsigned start;
        start = reg_req_edges;
        reg_read(A_ID, data);
        normal_edges = int'(reg_req_edges - start);
      end
      for (int which = 0; which < 3; which++) begin
        int least;
        int most;
        least = 1000;
        most = 0;
        for (int p = 0; p < 6; p++) begin
          for (int write = 0; write < 2; write++) begin
            held_request_across_reset(which, phases[p], write == 1, {13'd0, 3'(1 + p % 6), 16'(rnd())}, edges);
            if (edges >= 0) begin
              least = edges < least ? edges : least;
              most = edges > most ? edges : most;
            end
            if (which != 1) begin
              wait_power_state(P_ON, 3000, "power-up after a request held through rst_n");
            end
          end
        end
        note($sformatf("a request held through %s is acknowledged %0d to %0d reg_clk edges after the release, %0d without a reset",
                       which == 0 ? "rst_n" : which == 1 ? "reg_rst_n" : "both resets", least, most, normal_edges));
      end
    end

    // a write acknowledged just before rst_n falls
    for (int rep = 0; rep < 4; rep++) begin
      bit [31:0] value;
      value = {13'd0, 3'd3, 16'(rnd())};
      begin
        bit [31:0] d;
        bit k;
        reg_xfer(1, A_TIMEOUT, value, d, k);
        #(0.05 + 0.15 * real'(rep));
        rst_n = 1'b0;
        #(4.0 * period_ns);
        rst_n = 1'b1;
      end
      reg_read(A_TIMEOUT, data);
      if (data !== TIMEOUT_RESET) begin
        fail($sformatf("resets: write acknowledged before rst_n fell left TIMEOUT %h", data));
      end
      wait_power_state(P_ON, 3000, "power-up after a reset that followed an acknowledge");
    end

    // reg_rst_n just before a core edge during a COUNT_CLEAR must not clear twice;
    // from k = 1 the request is already raised when the reset falls
    for (int k = 1; k <= xfer_cycles + 1; k++) begin
      for (int d = 0; d < 3; d++) begin
        int unsigned req_edge;
        int unsigned fall_edge;
        bit acked;
        bit [31:0] value;
        int total;
        count_clear_quiet();
        log_drop.delete();
        log_events = 1;
        drop_stream = 1;
        wait_cycles(20);
        req_edge = cyc;
        fork
          begin
            bit [31:0] r;
            reg_xfer(1, A_CLEAR, 32'h1, r, acked);
          end
          begin
            repeat (k) @(posedge reg_clk);
            @(posedge clk);
            #(period_ns - (d == 0 ? 0.03 : d == 1 ? 0.15 : 0.4));
            reg_rst_n = 1'b0;
            fall_edge = cyc;
            #(24.0);
            reg_rst_n = 1'b1;
          end
        join
        port_access_after_release("reg_rst_n during COUNT_CLEAR");
        wait_cycles(30);
        drop_stream = 0;
        wait_sender_idle(2000);
        wait_cycles(30);
        log_events = 0;
        reg_read(A_DROPPED, value);
        total = log_drop.size();
        if (int'(value) == total) begin
          if (acked) begin
            fail("resets: acknowledged COUNT_CLEAR not performed");
          end
        end else if (int'(value) > total) begin
          fail($sformatf("resets: DROPPED_BEATS %0d with %0d beats dropped", value, total));
        end else begin
          int unsigned first_counted;
          if (value == 0) begin
            first_counted = cyc;
          end else begin
            int index;
            index = total - int'(value);
            first_counted = log_drop[index];
          end
          if (first_counted > fall_edge + 12) begin
            fail($sformatf("resets: COUNT_CLEAR in reg cycle %0d performed at about cycle %0d, after reg_rst_n fell at %0d",
                           k, first_counted, fall_edge));
          end
          if (first_counted + 4 < req_edge) begin
            fail("resets: counters cleared before the request");
          end
        end
        counters_known = 0;
      end
    end

    // random starts
    bg_on = 1;
    for (int rep = 0; rep < 6; rep++) begin
      wait_cycles(urange(20, 400));
      case (urange(0, 2))
        0: core_reset_pulse(4.0 + real'(urange(0, 8)));
        1: reg_reset_pulse(4.0 + real'(urange(0, 3)));
        default: begin
          fork
            core_reset_pulse(4.0 + real'(urange(0, 8)));
            begin
              #(0.001 * real'(urange(0, 8000)));
              reg_reset_pulse(4.0);
            end
          join
        end
      endcase
      port_access_after_release("random reset");
      wait_power_state(P_ON, 3000, "power-up after a random reset");
    end
    bg_on = 0;
    drain_by_timeout(8000, "random resets");
    count_clear_quiet();
    bg_on = 1;
    wait_cycles(500);
    bg_on = 0;
    drain_by_timeout(8000, "resets final drain");
  endtask

  // every register
  task automatic run_registers();
    bit [31:0] data;
    exact_mode = 1;
    boot(0);

    // reset values
    reg_expect(A_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    reg_expect(A_CONTROL, 32'hFFFFFFFF, CONTROL_RESET, "CONTROL reset value");
    reg_expect(A_TIMEOUT, 32'h0007FFFF, TIMEOUT_RESET, "TIMEOUT reset value");
    reg_expect(A_FRAGS_IN, 32'hFFFFFFFF, 0, "FRAGS_IN reset value");
    reg_expect(A_FRAMES, 32'hFFFFFFFF, 0, "FRAMES_OUT reset value");
    reg_expect(A_PUNTS, 32'hFFFFFFFF, 0, "PUNTS_OUT reset value");
    reg_expect(A_EXPIRIES, 32'hFFFFFFFF, 0, "EXPIRIES reset value");
    reg_expect(A_DROPPED, 32'hFFFFFFFF, 0, "DROPPED_BEATS reset value");
    reg_expect(A_CLEAR, 32'hFFFFFFFF, 0, "COUNT_CLEAR reads 0");
    wait_power_state(P_ON, 3000, "power-up after reset");
    reg_expect(A_STATUS, 32'h07FF0F1F, {5'd0, 11'd1024, 4'd0, 4'hF, 3'd0, 1'b0, 1'b0, 3'(P_ON)}, "STATUS when on and idle");

    // low address bits ignored, unmapped addresses read 0
    reg_expect(8'h01, 32'hFFFFFFFF, ID_VALUE, "ID at 01");
    reg_expect(8'h06, 32'hFFFFFFFF, CONTROL_RESET, "CONTROL at 06");
    reg_expect(8'h0B, 32'h0007FFFF, TIMEOUT_RESET, "TIMEOUT at 0B");
    for (int a = 8'h28; a < 256; a += 4) begin
      reg_write_word(8'(a), 32'hFFFFFFFF);
      reg_expect(8'(a), 32'hFFFFFFFF, 0, $sformatf("unmapped %h", a));
    end

    // read-write and read-only
    reg_write_word(A_CONTROL, 32'hFFFFFFFF);
    reg_expect(A_CONTROL, 32'hFFFFFFFF, 32'h1, "CONTROL after writing ffffffff");
    reg_write_word(A_CONTROL, 32'hFFFFFFFE);
    reg_expect(A_CONTROL, 32'hFFFFFFFF, 32'h0, "CONTROL after writing fffffffe");
    reg_write_word(A_TIMEOUT, 32'hFFFFFFFF);
    reg_expect(A_TIMEOUT, 32'h0007FFFF, 32'h0007FFFF, "TIMEOUT after writing ffffffff");
    reg_write_word(A_TIMEOUT, 32'h00035A5A);
    reg_expect(A_TIMEOUT, 32'h0007FFFF, 32'h00035A5A, "TIMEOUT after writing 00035a5a");
    reg_write_word(A_ID, 32'h0);
    reg_expect(A_ID, 32'hFFFFFFFF, ID_VALUE, "ID after a write");
    reg_write_word(A_STATUS, 32'h0);
    reg_expect(A_STATUS, 32'h0000001F, 32'h2, "STATUS after a write");
    reg_expect(A_CONTROL, 32'hFFFFFFFF, 32'h0, "CONTROL after the unmapped and read-only writes");
    reg_expect(A_TIMEOUT, 32'h0007FFFF, 32'h00035A5A, "TIMEOUT after the unmapped and read-only writes");
    set_timeout(0, 0, 1);

    // counters from known traffic
    for (int i = 0; i < 10; i++) begin
      push_frag(8'd1, 16'(i), 0, 64, 0, 0);
      push_frag(8'd1, 16'(i), 8, 40, 1, 0);
    end
    for (int i = 0; i < 5; i++) begin
      push_frag(8'd1, 16'(100 + i), 0, 0, 1, 0);
    end
    push_stray(3, 2);
    for (int i = 0; i < 3; i++) begin
      push_frag(8'd1, 16'(200 + i), 0, 64, 0, 0);
    end
    wait_drained(5000, "registers traffic");
    check_counters("counters after traffic");
    for (int a = 8'h10; a <= 8'h20; a += 4) begin
      reg_write_word(8'(a), 32'h0);
    end
    check_counters("counters after writes to read-only counters");
    drain_by_timeout(5000, "registers expiry");
    check_counters("counters after expiry");
    count_clear_quiet();
    check_counters("counters after COUNT_CLEAR");

    // COUNT_CLEAR in the cycle of an event
    clear_in_event_cycle();
    exact_mode = 1;
    count_clear_quiet();
    wait_power_state(P_ON, 3000, "power state after the clear trials");
    for (int i = 0; i < 4; i++) begin
      push_frag(8'd1, 16'(300 + i), 0, 100, 1, 0);
    end
    wait_drained(5000, "registers final traffic");
  endtask

  // Counter edges against the port edges: DROPPED_BEATS counts one edge after the dropped
  // beat is taken, FRAGS_IN one edge after the final beat (later if the buffer holds the
  // write) and PUNTS_OUT at the final egress handshake. An event on the clear edge counts
  // after the clear, so every counter restarts at one edge, and the offsets between the
  // port edges of the first counted events follow from the counting edges alone.
  localparam int EDGE_DROPPED = 1;
  localparam int EDGE_FRAGS   = 1;
  localparam int EDGE_PUNTS   = 0;

  // A write held by the buffer keeps the beat in the port register, so while the sender
  // goes on offering beats it shows as in_ready low. Each such edge in a trial widens the
  // FRAGS_IN window by one edge, and trials without one must pin both offsets exactly.
  task automatic clear_in_event_cycle();
    int want_fd;
    int want_fp;
    int want_dp;
    int lo_fd;
    int hi_fd;
    int lo_fp;
    int hi_fp;
    int lo_dp;
    int hi_dp;
    int trials;
    int stalled;
    want_fd = EDGE_FRAGS - EDGE_DROPPED;
    want_fp = EDGE_FRAGS - EDGE_PUNTS;
    want_dp = EDGE_DROPPED - EDGE_PUNTS;
    lo_fd = -1000;
    hi_fd = 1000;
    lo_fp = -1000;
    hi_fp = 1000;
    lo_dp = -1000;
    hi_dp = 1000;
    trials = 0;
    stalled = 0;
    for (int trial = 0; trial < 24; trial++) begin
      bit [31:0] frags;
      bit [31:0] dropped;
      bit [31:0] punts;
      int f_lo;
      int f_hi;
      int d_lo;
      int d_hi;
      int p_lo;
      int p_hi;
      int fd_lo;
      int fd_hi;
      int fp_lo;
      int fp_hi;
      int dp_lo;
      int dp_hi;
      bit ok;
      log_accept.delete();
      log_drop.delete();
      log_punt.delete();
      log_stalls = 0;
      log_events = 1;
      exact_mode = 1;

      // one-beat fragments that fail the length check and dropped beats, mixed, one beat a cycle
      for (int i = 0; i < 120; i++) begin
        if (chance(50)) begin
          push_frag(8'd7, 16'(i), 0, 0, 1, 0);
        end else begin
          push_stray(1, 0);
        end
      end
      wait_cycles(40 + trial % 7);
      reg_write_word(A_CLEAR, 32'h1);
      wait_sender_idle(5000);
      wait_drained(5000, "clear trial");
      log_events = 0;
      reg_read(A_FRAGS_IN, frags);
      reg_read(A_DROPPED, dropped);
      reg_read(A_PUNTS, punts);
      ok = 1;

      // window of the clear edge less the counter's offset, for each counter
      edge_range(log_accept, int'(frags), f_lo, f_hi, ok);
      edge_range(log_drop, int'(dropped), d_lo, d_hi, ok);
      edge_range(log_punt, int'(punts), p_lo, p_hi, ok);
      if (!ok) begin
        fail($sformatf("registers: counters after a COUNT_CLEAR under traffic: FRAGS_IN %0d of %0d, DROPPED_BEATS %0d of %0d, PUNTS_OUT %0d of %0d",
                       frags, log_accept.size(), dropped, log_drop.size(), punts, log_punt.size()));
      end else if (f_lo > -1000000 && d_lo > -1000000 && p_lo > -1000000) begin
        // the offset A - B of two counters lies in [b_lo - a_hi, b_hi - a_lo]
        fd_lo = d_lo - f_hi;
        fd_hi = d_hi - f_lo;
        fp_lo = p_lo - f_hi;
        fp_hi = p_hi - f_lo;
        dp_lo = p_lo - d_hi;
        dp_hi = p_hi - d_lo;
        if (dp_lo > want_dp || dp_hi < want_dp) begin
          fail($sformatf("registers: COUNT_CLEAR trial %0d: DROPPED_BEATS - PUNTS_OUT offset in [%0d, %0d], expected %0d",
                         trial, dp_lo, dp_hi, want_dp));
        end
        if (fd_lo > want_fd + int'(log_stalls) || fd_hi < want_fd) begin
          fail($sformatf("registers: COUNT_CLEAR trial %0d: FRAGS_IN - DROPPED_BEATS offset in [%0d, %0d], expected %0d to %0d",
                         trial, fd_lo, fd_hi, want_fd, want_fd + int'(log_stalls)));
        end
        if (fp_lo > want_fp + int'(log_stalls) || fp_hi < want_fp) begin
          fail($sformatf("registers: COUNT_CLEAR trial %0d: FRAGS_IN - PUNTS_OUT offset in [%0d, %0d], expected %0d to %0d",
                         trial, fp_lo, fp_hi, want_fp, want_fp + int'(log_stalls)));
        end
        if (dp_lo > lo_dp) lo_dp = dp_lo;
        if (dp_hi < hi_dp) hi_dp = dp_hi;
        if (log_stalls == 0) begin
          if (fd_lo > lo_fd) lo_fd = fd_lo;
          if (fd_hi < hi_fd) hi_fd = fd_hi;
          if (fp_lo > lo_fp) lo_fp = fp_lo;
          if (fp_hi < hi_fp) hi_fp = fp_hi;
          trials = trials + 1;
        end else begin
          stalled = stalled + 1;
        end
      end
      counters_known = 0;
    end
    log_events = 0;
    note($sformatf("COUNT_CLEAR trials %0d without and %0d with in_ready low: FRAGS_IN - DROPPED_BEATS offset in [%0d, %0d], FRAGS_IN - PUNTS_OUT in [%0d, %0d], DROPPED_BEATS - PUNTS_OUT in [%0d, %0d]",
                   trials, stalled, lo_fd, hi_fd, lo_fp, hi_fp, lo_dp, hi_dp));
    if (lo_fd != want_fd || hi_fd != want_fd || lo_fp != want_fp || hi_fp != want_fp || lo_dp != want_dp || hi_dp != want_dp) begin
      fail($sformatf("registers: COUNT_CLEAR trials do not pin the counter offsets to FRAGS_IN - DROPPED_BEATS %0d and FRAGS_IN - PUNTS_OUT %0d",
                     want_fd, want_fp));
    end
    if (trials < 12) begin
      fail("registers: too few COUNT_CLEAR trials landed inside the traffic without in_ready low");
    end
  endtask

  // edges e(0) < e(1) < ... ; a counter that reads v counted the last v events, so the
  // clear landed after e(n-v-1) and at or before e(n-v)
  task automatic edge_range(input int unsigned log_q[$], input int value, output int lo, output int hi, inout bit ok);
    int n;
    n = log_q.size();
    if (value > n) begin
      ok = 0;
      lo = 0;
      hi = 0;
      return;
    end
    if (value == n || value == 0) begin
      // clear outside the traffic: no information
      lo = -2000000;
      hi = 2000000;
      return;
    end
    lo = int'(log_q[n - value - 1]) + 1;
    hi = int'(log_q[n - value]);
  endtask

  // 104-byte frames as 40- and 64-byte fragments at full rate
  task automatic run_unaligned();
    int unsigned start_cycle;
    int unsigned start_in;
    int unsigned start_out;
    real rate_in;
    real rate_out;
    exact_mode = 1;
    boot(0);
    wait_power_state(P_ON, 3000, "power-up after reset");
    set_timeout(0, 0, 1);
    lane_kind = 1;
    lane_tunnel = 8'd4;
    lanes_on = 1;
    wait_cycles(1000);
    start_cycle = cyc;
    start_in = beats_in;
    start_out = beats_out;
    wait_cycles(10000);
    rate_in = real'(beats_in - start_in) / real'(cyc - start_cycle);
    rate_out = real'(beats_out - start_out) / real'(cyc - start_cycle);
    $display("unaligned: ingress %0.3f and egress %0.3f beats a cycle", rate_in, rate_out);
    if (rate_in < 0.95) begin
      fail($sformatf("unaligned: ingress took %0.3f beats a cycle, below 95%% of the offered rate", rate_in));
    end
    if (rate_out < 0.95 * rate_in) begin
      fail($sformatf("unaligned: egress %0.3f beats a cycle against ingress %0.3f", rate_out, rate_in));
    end
    lanes_stop();
    wait_drained(20000, "unaligned");
    drain_by_timeout(8000, "unaligned drain");
  endtask

  // main

  initial begin : watchdog
    forever begin
      @(posedge clk);
      if (cyc > watchdog_cycles) begin
        fail_now($sformatf("watchdog: test %s ran past %0d cycles", test_name, watchdog_cycles));
      end
      if (booted && cyc - last_progress > 40000) begin
        fail_now($sformatf("watchdog: no transfer at ingress or egress for 40000 cycles (in_valid %b in_ready %b out_valid %b out_ready %b, %0d fragments to send, %0d items expected, %0d fragments inside)",
                           in_valid, in_ready, out_valid, out_ready, txq.size(), exp_count, weak_count));
      end
    end
  end

  initial begin : main
    test_name = "";
    seed = 1;
    errors = 0;
    verdict_given = 0;
    cyc = 0;
    last_progress = 0;
    watchdog_cycles = 400000;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_key = 24'hFFFFFF;
    void'($value$plusargs("trace_key=%h", trace_key));
    trace_slot = -1;
    void'($value$plusargs("trace_slot=%h", trace_slot));
    trace_bank = -1;
    void'($value$plusargs("trace_bank=%d", trace_bank));
    reset_edges = 0;
    rng_state = 64'h2545F4914F6CDD1D ^ {32'd0, seed};
    for (int i = 0; i < test_name.len(); i++) begin
      rng_state = (rng_state ^ 64'(test_name[i])) * 64'h100000001B3;
    end
    void'(rnd());
    txq.delete();
    drv_loaded = 0;
    drv_busy = 0;
    drv_beat = 0;
    drv_nbeats = 0;
    drv_gap = 0;
    bubble_pct = 0;
    hold_ingress = 0;
    sender_abort_on_reset = 0;
    in_reset_seen = 0;
    out_ready = 1'b1;
    out_ready_pct = 100;
    out_ready_force_low = 0;
    out_ready_period = 0;
    exact_mode = 1;
    need_power = 0;
    allow_mask = 8'hFE;
    timeout_min_age = 0;
    timeout_max_age = 0;
    case_active = 0;
    case_draining = 0;
    case_count = 0;
    accept_tag = 0;
    pressure_order_tally = 0;
    pressure_order_faults = 0;
    counters_known = 0;
    expiries_known = 0;
    for (int r = 0; r < 8; r++) begin
      stat_reason[r] = 0;
    end
    stat_frames = 0;
    stat_accepted = 0;
    beats_in = 0;
    beats_out = 0;
    probe_key = 24'hFFFFFF;
    probe_accept = 0;
    probe_out = 0;
    probe_seen = 0;
    log_events = 0;
    log_stalls = 0;
    mon_expect_first = 1;
    mon_beat = 0;
    mon_beats = 0;
    rst_fell = 0;
    release_edges = 0;
    ready_edges = 0;
    await_in_ready = 0;
    booted = 0;
    reg_booted = 0;
    eg_in_item = 0;
    eg_pending = 0;
    eg_idle = 0;
    reg_ack_prev = 0;
    reg_acks = 0;
    reg_hold_in_reset = 0;
    reg_req_edges = 0;
    lanes_on = 0;
    lanes_finishing = 0;
    lane_kind = 0;
    lane_tunnel = 0;
    lane_rr = 0;
    for (int i = 0; i < 8; i++) begin
      lane_seq[i] = 0;
      lane_left[i] = 0;
      lane_next[i] = 0;
    end
    bg_on = 0;
    bg_hole_pct = 0;
    bg_gap_max = 0;
    drop_stream = 0;
    ack_rises = 0;
    ack_falls = 0;
    ack_prev = 0;
    sb_core_reset();

    $display("test %s seed %0d core period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "random":       run_random();
      "cases":        run_cases();
      "sameslot":     run_sameslot();
      "timeout":      run_timeout();
      "backpressure": run_backpressure();
      "pressure":     run_pressure();
      "power":        run_power();
      "resets":       run_resets();
      "registers":    run_registers();
      "unaligned":    run_unaligned();
      default:        fail_now($sformatf("unknown test '%s'", test_name));
    endcase

    // final checks
    out_ready_force_low = 0;
    out_ready_period = 0;
    out_ready_pct = 100;
    wait_drained(30000, "end of test");
    if (!sb_empty()) begin
      fail("fragments left inside at the end of the test");
    end
    check_counters("counters at the end of the test");
    if (stat_accepted == 0 && test_name != "registers") begin
      fail("no fragment was taken");
    end
    $display("%s: %0d fragments taken, %0d frames and %0d punts sent, %0d cycles",
             test_name, stat_accepted, stat_frames, cnt_punts, cyc);
    if (!verdict_given) begin
      verdict_given = 1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      end
    end
    $finish;
  end

endmodule
