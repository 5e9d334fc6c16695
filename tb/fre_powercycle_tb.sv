`timescale 1ps/1ps

// Power-cycle testbench of fre_top, with the slice rail switched off and on under traffic
module fre_powercycle_tb;

  `include "fre_config.vh"

  // Punt reasons
  localparam int REASON_NONE = 0;
  localparam int REASON_POWER = 1;
  localparam int REASON_LENGTH = 2;

  // Registers
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_TIMEOUT = 8'h08;
  localparam bit [7:0] ADDR_STATUS = 8'h0C;
  localparam bit [7:0] ADDR_FRAGS_IN = 8'h10;
  localparam bit [7:0] ADDR_FRAMES_OUT = 8'h14;
  localparam bit [7:0] ADDR_PUNTS_OUT = 8'h18;
  localparam bit [7:0] ADDR_DROPPED_BEATS = 8'h20;
  localparam bit [31:0] ID_VALUE = 32'h46524501;
  localparam int STATE_OFF = 0;
  localparam int STATE_ON = 2;

  // 32 KB of 32-byte cells
  localparam int BUFFER_CELLS = 1024;

  // TICKS 4 at PRESCALE 0 expires a slot within about 1536 cycles of its last fragment
  localparam bit [31:0] TIMEOUT_VALUE = 32'h00040000;

  // The request passes a two-flop synchronizer before new fragments punt, so the testbench
  // requires POWER only for fragments taken from this many cycles after pwr_off_req rises
  localparam int POWER_MARGIN = 16;

  // Fragment table
  localparam int MAX_FRAGMENTS = 1 << 16;
  localparam int SENT = 1;
  localparam int ACCEPTED = 2;
  localparam int LEFT = 3;
  localparam int RULE_ANY = 0;
  localparam int RULE_LENGTH = 1;
  localparam int RULE_POWER = 2;

  // Every fragment starts with its serial number and this mark, so the egress names it
  localparam bit [7:0] MARK = 8'hA5;

  // Frames in progress, up to five fragments each
  localparam int POOL = 8;
  localparam int PIECES = 5;

  // Run settings
  int seed = 1;
  int power_cycles = 2;
  int cycles_on = 3000;
  int cycles_off = 1500;
  int watchdog_cycles = 200000;
  int max_errors = 200;
  string fault = "none";
  bit drop_fragment = 1'b0;
  bit keep_state = 1'b0;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  wire          in_ready;
  logic         in_first = 1'b0;
  logic [255:0] in_data = '0;
  logic [7:0]   in_tunnel = '0;
  logic [15:0]  in_frag_id = '0;
  logic [12:0]  in_offset = '0;
  logic [11:0]  in_length = '0;
  logic         in_last = 1'b0;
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
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         pwr_off_req = 1'b0;
  wire          pwr_off_ack;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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

  // Clocks: 1111 ps core, 4000 ps register port at an unrelated phase
  always begin
    #556 clk = 1'b1;
    #555 clk = 1'b0;
  end

  initial begin
    #1370;
    forever #2000 reg_clk = ~reg_clk;
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Error reporting
  int errors = 0;
  int unknown_errors = 0;
  int clamp_errors = 0;
  int board_errors = 0;
  int stream_errors = 0;

  task automatic note_error(inout int kind_count);
    errors++;
    kind_count++;
  endtask

  // The run stops at the next falling edge, once every count has been written back
  always @(negedge clk) begin
    if (errors >= max_errors) begin
      finish_run();
    end
  end

  // Random streams, one for traffic and one for the egress ready
  logic [31:0] traffic_state;
  logic [31:0] ready_state;

  function automatic int traffic_random(input int limit);
    traffic_state = traffic_state ^ (traffic_state << 13);
    traffic_state = traffic_state ^ (traffic_state >> 17);
    traffic_state = traffic_state ^ (traffic_state << 5);
    return int'(traffic_state % limit);
  endfunction

  function automatic int ready_random(input int limit);
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    return int'(ready_state % limit);
  endfunction

  // Fragments
  logic [7:0]  fragment_tunnel [0:MAX_FRAGMENTS-1];
  logic [15:0] fragment_id [0:MAX_FRAGMENTS-1];
  logic [12:0] fragment_offset [0:MAX_FRAGMENTS-1];
  logic [11:0] fragment_length [0:MAX_FRAGMENTS-1];
  logic        fragment_last [0:MAX_FRAGMENTS-1];
  logic [1:0]  fragment_state [0:MAX_FRAGMENTS-1];
  logic [1:0]  fragment_rule [0:MAX_FRAGMENTS-1];
  int fragment_count = 0;
  int accepted_count = 0;
  int outstanding = 0;
  int dropped_sequence = -1;

  function automatic bit fails_ingress(input int offset, input int length, input bit last);
    return (length == 0) || (8 * offset + length > 2048) || (!last && (length % 8 != 0));
  endfunction

  function automatic logic [7:0] payload_byte(input int serial, input int index);
    int mixed;
    case (index)
      0: return serial[7:0];
      1: return serial[15:8];
      2: return serial[23:16];
      3: return MARK;
      default: begin
        mixed = serial * 131 + index * 29 + (index >> 7) * 7;
        return mixed[7:0] ^ mixed[15:8];
      end
    endcase
  endfunction

  function automatic logic [255:0] beat_data(input int serial, input int beat);
    logic [255:0] data;
    int index;
    for (int lane = 0; lane < 32; lane++) begin
      index = 32 * beat + lane;
      if (index < fragment_length[serial]) begin
        data[8 * lane +: 8] = payload_byte(serial, index);
      end else begin
        data[8 * lane +: 8] = 8'hC3 ^ lane[7:0];
      end
    end
    return data;
  endfunction

  // Frame pool
  int pool_tunnel [0:POOL-1];
  int pool_id [0:POOL-1];
  int pool_pieces [0:POOL-1];
  int pool_sent [0:POOL-1];
  int pool_offset [0:POOL*PIECES-1];
  int pool_length [0:POOL*PIECES-1];
  int pool_last [0:POOL*PIECES-1];
  int pool_order [0:POOL*PIECES-1];
  int next_frame_id = 0;

  task automatic new_frame(input int slot);
    int total;
    int units;
    int pieces;
    int size;
    int cuts [0:PIECES];
    int candidate;
    int unique_cut;
    int swap;
    int pick;

    size = traffic_random(10);
    if (size < 3) begin
      total = 1 + traffic_random(128);
    end else if (size < 8) begin
      total = 129 + traffic_random(384);
    end else begin
      total = 513 + traffic_random(1536);
    end
    units = (total + 7) / 8;
    pieces = 1 + traffic_random(4);
    if (traffic_random(20) == 0) begin
      pieces = PIECES;
    end
    if (pieces > units) begin
      pieces = units;
    end

    // Cut points on 8-byte units, sorted
    cuts[0] = 0;
    for (int piece = 1; piece < pieces; piece++) begin
      do begin
        candidate = 1 + traffic_random(units - 1);
        unique_cut = 1;
        for (int other = 1; other < piece; other++) begin
          if (cuts[other] == candidate) begin
            unique_cut = 0;
          end
        end
      end while (!unique_cut);
      cuts[piece] = candidate;
    end
    for (int first = 1; first < pieces; first++) begin
      for (int second = first + 1; second < pieces; second++) begin
        if (cuts[second] < cuts[first]) begin
          swap = cuts[first];
          cuts[first] = cuts[second];
          cuts[second] = swap;
        end
      end
    end

    pool_tunnel[slot] = traffic_random(256);
    pool_id[slot] = next_frame_id;
    next_frame_id = (next_frame_id + 1) % 65536;
    pool_pieces[slot] = pieces;
    pool_sent[slot] = 0;
    for (int piece = 0; piece < pieces; piece++) begin
      pool_offset[slot * PIECES + piece] = cuts[piece];
      if (piece == pieces - 1) begin
        pool_length[slot * PIECES + piece] = total - 8 * cuts[piece];
        pool_last[slot * PIECES + piece] = 1;
      end else begin
        pool_length[slot * PIECES + piece] = 8 * (cuts[piece + 1] - cuts[piece]);
        pool_last[slot * PIECES + piece] = 0;
      end
      pool_order[slot * PIECES + piece] = piece;
    end

    // Fragments of a frame leave in random order
    for (int piece = pieces - 1; piece > 0; piece--) begin
      pick = traffic_random(piece + 1);
      swap = pool_order[slot * PIECES + piece];
      pool_order[slot * PIECES + piece] = pool_order[slot * PIECES + pick];
      pool_order[slot * PIECES + pick] = swap;
    end
  endtask

  task automatic next_fragment(output int serial);
    int kind;
    int slot;
    int piece;
    int offset;
    int length;
    int last;

    if (fragment_count >= MAX_FRAGMENTS) begin
      $display("[%0d] ERROR bench: fragment table full", cycle);
      note_error(stream_errors);
      finish_run();
    end
    serial = fragment_count;
    fragment_count++;

    kind = traffic_random(100);
    slot = traffic_random(POOL);
    if (kind < 3) begin
      // Ingress length errors: empty, past 2 KB, and a short non-last fragment
      case (traffic_random(4))
        0: begin
          offset = traffic_random(256);
          length = 0;
          last = traffic_random(2);
        end
        1: begin
          offset = 200 + traffic_random(56);
          length = 2049 - 8 * offset + traffic_random(64);
          last = 1;
        end
        2: begin
          offset = 0;
          length = 2049 + traffic_random(100);
          last = 1;
        end
        default: begin
          offset = traffic_random(200);
          length = 8 * traffic_random(16) + 1 + traffic_random(7);
          last = 0;
        end
      endcase
      fragment_tunnel[serial] = traffic_random(256);
      fragment_id[serial] = traffic_random(65536);
    end else begin
      if (kind < 6 && pool_sent[slot] > 0) begin
        // A repeat of a fragment already sent for this frame
        piece = pool_order[slot * PIECES + traffic_random(pool_sent[slot])];
      end else begin
        piece = pool_order[slot * PIECES + pool_sent[slot]];
        pool_sent[slot]++;
      end
      offset = pool_offset[slot * PIECES + piece];
      length = pool_length[slot * PIECES + piece];
      last = pool_last[slot * PIECES + piece];
      fragment_tunnel[serial] = pool_tunnel[slot];
      fragment_id[serial] = pool_id[slot];
      if (pool_sent[slot] == pool_pieces[slot]) begin
        new_frame(slot);
      end
    end
    fragment_offset[serial] = offset;
    fragment_length[serial] = length;
    fragment_last[serial] = last;
    fragment_state[serial] = SENT;
    fragment_rule[serial] = RULE_ANY;
  endtask

  // Power phases, seen by the scoreboard
  bit traffic_on = 1'b0;
  bit ingress_idle = 1'b1;
  bit power_window = 1'b0;
  bit rail_off = 1'b0;
  bit backpressure = 1'b0;
  bit check_unknown = 1'b0;
  int window_accepted = 0;

  // A fragment counts once its final beat is taken
  task automatic accept(input int serial);
    if (drop_fragment && dropped_sequence < 0 && power_window) begin
      dropped_sequence = serial;
      $display("[%0d] fault: fragment %0d left out of the expectations", cycle, serial);
      return;
    end
    fragment_state[serial] = ACCEPTED;
    accepted_count++;
    outstanding++;
    if (fails_ingress(fragment_offset[serial], fragment_length[serial], fragment_last[serial])) begin
      fragment_rule[serial] = RULE_LENGTH;
    end else if (power_window) begin
      fragment_rule[serial] = RULE_POWER;
      window_accepted++;
    end
  endtask

  task automatic send_fragment(input int serial);
    int beats;
    beats = (fragment_length[serial] == 0) ? 1 : (fragment_length[serial] + 31) / 32;
    for (int beat = 0; beat < beats; beat++) begin
      in_valid <= 1'b1;
      in_first <= (beat == 0);
      in_data <= beat_data(serial, beat);
      in_tunnel <= fragment_tunnel[serial];
      in_frag_id <= fragment_id[serial];
      in_offset <= fragment_offset[serial];
      in_length <= fragment_length[serial];
      in_last <= fragment_last[serial];
      @(posedge clk);
      while (in_ready !== 1'b1) begin
        @(posedge clk);
      end
    end
    accept(serial);
    in_valid <= 1'b0;
  endtask

  // Ingress load while traffic runs
  int traffic_cycles = 0;
  int beats_taken = 0;

  always @(posedge clk) begin
    if (traffic_on) begin
      traffic_cycles <= traffic_cycles + 1;
      beats_taken <= beats_taken + (in_valid === 1'b1 && in_ready === 1'b1);
    end
  end

  // Ingress traffic, mostly back to back
  initial begin : ingress
    int serial;
    int gap;
    wait (traffic_on);
    ingress_idle = 1'b0;
    while (traffic_on) begin
      next_fragment(serial);
      gap = (traffic_random(10) == 0) ? 1 + traffic_random(4) : 0;
      repeat (gap) @(posedge clk);
      send_fragment(serial);
    end
    ingress_idle = 1'b1;
  end

  // Egress ready, with stretches of backpressure
  always @(posedge clk) begin
    if (backpressure) begin
      out_ready <= (ready_random(4) != 0) && (ready_random(64) > 8);
    end else begin
      out_ready <= 1'b1;
    end
  end

  // Egress items
  bit          item_open = 1'b0;
  logic        item_punt;
  logic [2:0]  item_reason;
  logic [7:0]  item_tunnel;
  logic [15:0] item_frag_id;
  logic [12:0] item_offset;
  logic [11:0] item_length;
  logic        item_last;
  int          item_size;
  int          item_beats;
  logic [7:0]  item_bytes [0:4095];
  int frames_seen = 0;
  int punts_seen = 0;
  int punts_by_reason [0:7];
  int power_window_punts = 0;

  function automatic bit payload_matches(input int serial, input int start);
    for (int index = 0; index < fragment_length[serial]; index++) begin
      if (item_bytes[start + index] !== payload_byte(serial, index)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The serial number in the first four bytes, or a search for shorter fragments
  function automatic int name_fragment(input int start, input int size, input bit frame);
    int serial;
    if (size >= 4 && item_bytes[start + 3] === MARK) begin
      serial = {8'd0, item_bytes[start + 2], item_bytes[start + 1], item_bytes[start]};
      return (serial < fragment_count) ? serial : -1;
    end
    for (serial = 0; serial < fragment_count; serial++) begin
      if (fragment_state[serial] == ACCEPTED
          && fragment_tunnel[serial] == item_tunnel
          && fragment_id[serial] == item_frag_id
          && fragment_length[serial] == size
          && (frame ? (8 * fragment_offset[serial] == start && fragment_last[serial])
                    : (fragment_offset[serial] == item_offset))
          && payload_matches(serial, start)) begin
        return serial;
      end
    end
    return -1;
  endfunction

  task automatic report_unmatched(input int serial, input string what);
    string state;
    if (serial < 0) begin
      state = "unknown";
    end else if (fragment_state[serial] == LEFT) begin
      state = "already left";
    end else if (fragment_state[serial] == SENT) begin
      state = "never accepted";
    end else begin
      state = "payload or sideband differs";
    end
    $display("[%0d] ERROR scoreboard: %s tunnel %0d id %0d offset %0d length %0d last %0d reason %0d (fragment %0d, %s)",
             cycle, what, item_tunnel, item_frag_id, item_offset, item_length, item_last,
             item_reason, serial, state);
    note_error(stream_errors);
  endtask

  task automatic leave(input int serial);
    fragment_state[serial] = LEFT;
    outstanding--;
  endtask

  task automatic check_punt;
    int serial;
    serial = name_fragment(0, item_length, 1'b0);
    if (serial < 0
        || fragment_state[serial] != ACCEPTED
        || fragment_tunnel[serial] != item_tunnel
        || fragment_id[serial] != item_frag_id
        || fragment_offset[serial] != item_offset
        || fragment_length[serial] != item_length
        || fragment_last[serial] != item_last
        || !payload_matches(serial, 0)) begin
      report_unmatched(serial, "punted fragment matches no outstanding fragment:");
      return;
    end
    if ((fragment_rule[serial] == RULE_LENGTH) != (item_reason == REASON_LENGTH)
        || (fragment_rule[serial] == RULE_POWER && item_reason != REASON_POWER)
        || item_reason == REASON_NONE) begin
      $display("[%0d] ERROR scoreboard: fragment %0d punted with reason %0d, rule %0d",
               cycle, serial, item_reason, fragment_rule[serial]);
      note_error(stream_errors);
    end
    leave(serial);
    punts_seen++;
    punts_by_reason[item_reason]++;
    power_window_punts += (fragment_rule[serial] == RULE_POWER);
  endtask

  task automatic check_frame;
    int position;
    int serial;
    int pieces;
    int members [0:PIECES-1];
    bit done;

    if (item_reason != REASON_NONE || item_offset != 0 || item_last != 1'b1) begin
      $display("[%0d] ERROR scoreboard: frame tunnel %0d id %0d with reason %0d offset %0d last %0d",
               cycle, item_tunnel, item_frag_id, item_reason, item_offset, item_last);
      note_error(stream_errors);
    end
    position = 0;
    pieces = 0;
    done = 1'b0;
    while (!done) begin
      serial = name_fragment(position, item_length - position, 1'b1);
      if (serial < 0
          || pieces == PIECES - 1
          || fragment_state[serial] != ACCEPTED
          || fragment_rule[serial] != RULE_ANY
          || fragment_tunnel[serial] != item_tunnel
          || fragment_id[serial] != item_frag_id
          || 8 * fragment_offset[serial] != position
          || position + fragment_length[serial] > item_length
          || !payload_matches(serial, position)
          || (!fragment_last[serial] && position + fragment_length[serial] == item_length)) begin
        $display("[%0d] ERROR scoreboard: frame tunnel %0d id %0d length %0d does not tile at byte %0d (fragment %0d)",
                 cycle, item_tunnel, item_frag_id, item_length, position, serial);
        note_error(stream_errors);
        return;
      end
      members[pieces] = serial;
      pieces++;
      position = position + fragment_length[serial];
      done = fragment_last[serial];
    end
    if (position != item_length) begin
      $display("[%0d] ERROR scoreboard: frame tunnel %0d id %0d length %0d ends at byte %0d",
               cycle, item_tunnel, item_frag_id, item_length, position);
      note_error(stream_errors);
      return;
    end
    for (int member = 0; member < pieces; member++) begin
      leave(members[member]);
    end
    frames_seen++;
  endtask

  // Egress monitor: beat framing, held beats and the scoreboard
  logic         held = 1'b0;
  logic [329:0] held_beat;

  wire [329:0] egress_beat = {out_data, out_first, out_end, out_bytes, out_punt, out_reason,
                              out_tunnel, out_frag_id, out_offset, out_length, out_last};

  always @(posedge clk) begin
    int expected_beats;
    if (held && (out_valid !== 1'b1 || egress_beat !== held_beat)) begin
      $display("[%0d] ERROR egress: a beat changed before it was taken", cycle);
      note_error(stream_errors);
    end
    held <= check_unknown && out_valid === 1'b1 && out_ready !== 1'b1;
    held_beat <= egress_beat;

    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      if (!item_open) begin
        if (out_first !== 1'b1) begin
          $display("[%0d] ERROR egress: first beat without out_first", cycle);
          note_error(stream_errors);
        end
        item_open = 1'b1;
        item_punt = out_punt;
        item_reason = out_reason;
        item_tunnel = out_tunnel;
        item_frag_id = out_frag_id;
        item_offset = out_offset;
        item_length = out_length;
        item_last = out_last;
        item_size = 0;
        item_beats = 0;
      end else if (out_first !== 1'b0
                   || {item_punt, item_reason, item_tunnel, item_frag_id, item_offset, item_length, item_last}
                      !== {out_punt, out_reason, out_tunnel, out_frag_id, out_offset, out_length, out_last}) begin
        $display("[%0d] ERROR egress: out_first or sideband changed inside an item", cycle);
        note_error(stream_errors);
      end
      expected_beats = (item_length == 0) ? 1 : (item_length + 31) / 32;
      item_beats++;
      if ((out_end === 1'b1) != (item_beats == expected_beats)
          || out_bytes != ((item_beats < expected_beats) ? 32 : item_length - 32 * (expected_beats - 1))) begin
        $display("[%0d] ERROR egress: beat %0d of %0d has out_end %b out_bytes %0d for length %0d",
                 cycle, item_beats, expected_beats, out_end, out_bytes, item_length);
        note_error(stream_errors);
      end
      for (int lane = 0; lane < 32; lane++) begin
        if (lane < out_bytes && item_size < 4096) begin
          item_bytes[item_size] = out_data[8 * lane +: 8];
          item_size++;
        end
      end
      if (out_end === 1'b1 || item_beats == expected_beats) begin
        item_open = 1'b0;
        if (item_punt) begin
          check_punt();
        end else begin
          check_frame();
        end
      end
    end
  end

  // Unknown values at the top ports, reported once for each port
  bit [31:0] unknown_seen = '0;

  task automatic check_port(input int index, input string name, input bit unknown);
    string phase;
    if (unknown) begin
      if (!unknown_seen[index]) begin
        if (rail_off) begin
          phase = "slices off";
        end else if (pwr_off_ack === 1'b1) begin
          phase = "off with the rail good";
        end else begin
          phase = "on or in sequence";
        end
        $display("[%0d] ERROR unknown: %s is X or Z, %s", cycle, name, phase);
      end
      unknown_seen[index] = 1'b1;
      note_error(unknown_errors);
    end
  endtask

  function automatic bit unknown_valid_bytes;
    for (int lane = 0; lane < 32; lane++) begin
      if (lane < out_bytes && $isunknown(out_data[8 * lane +: 8])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Bytes beyond out_bytes, or with out_valid low, carry no data, but they must still be
  // known once reset has acted
  bit strict_data = 1'b1;
  int unspecified_unknown = 0;
  int unspecified_first = -1;
  int unspecified_last = -1;

  always @(negedge clk) begin
    if (check_unknown) begin
      check_port(0, "in_ready", $isunknown(in_ready));
      check_port(1, "out_valid", $isunknown(out_valid));
      check_port(2, "out_first", $isunknown(out_first));
      check_port(3, "out_end", $isunknown(out_end));
      check_port(4, "out_bytes", $isunknown(out_bytes));
      check_port(5, "out_punt", $isunknown(out_punt));
      check_port(6, "out_reason", $isunknown(out_reason));
      check_port(7, "out_tunnel", $isunknown(out_tunnel));
      check_port(8, "out_frag_id", $isunknown(out_frag_id));
      check_port(9, "out_offset", $isunknown(out_offset));
      check_port(10, "out_length", $isunknown(out_length));
      check_port(11, "out_last", $isunknown(out_last));
      check_port(12, "reg_ack", $isunknown(reg_ack));
      check_port(13, "reg_rdata", $isunknown(reg_rdata));
      check_port(14, "pwr_off_ack", $isunknown(pwr_off_ack));
      check_port(15, "scan_out", $isunknown(scan_out));
      if (out_valid === 1'b1) begin
        check_port(16, "out_data (valid bytes)", unknown_valid_bytes());
      end
      if ($isunknown(out_data) && !(out_valid === 1'b1 && unknown_valid_bytes())) begin
        check_port(17, "out_data (unspecified bytes)", strict_data);
        if (unspecified_first < 0) begin
          unspecified_first = cycle;
        end
        unspecified_last = cycle;
        unspecified_unknown++;
      end
    end
  end

  // Slice resets while the rail is off
  always @(negedge clk) begin
    if (check_unknown && rail_off
        && {dut.u_slice3.rst_n, dut.u_slice2.rst_n, dut.u_slice1.rst_n, dut.u_slice0.rst_n} !== 4'b0000) begin
      if (clamp_errors < 8) begin
        $display("[%0d] ERROR clamp: a slice reset is released while the rail is off", cycle);
      end
      note_error(clamp_errors);
    end
  end

  // Slice rail off: every output pin of every slice goes unknown. Only the clamps can then keep
  // the top known, and the bad inputs with a clamp taken out show that the forces reach them.
  `define SLICE_RAIL_OFF(slice) \
    force slice.scan_out = {4{1'bx}}; \
    force slice.dsp_credit = 1'bx; \
    force slice.cpl_valid = 1'bx; \
    force slice.cpl_punt = 1'bx; \
    force slice.cpl_reason = {3{1'bx}}; \
    force slice.cpl_tunnel = {8{1'bx}}; \
    force slice.cpl_frag_id = {16{1'bx}}; \
    force slice.cpl_total = {12{1'bx}}; \
    force slice.cpl_count = {3{1'bx}}; \
    force slice.cpl_desc = {155{1'bx}}; \
    force slice.slice_ready = 1'bx; \
    force slice.slice_idle = 1'bx;

  `define SLICE_RAIL_ON(slice) \
    release slice.scan_out; \
    release slice.dsp_credit; \
    release slice.cpl_valid; \
    release slice.cpl_punt; \
    release slice.cpl_reason; \
    release slice.cpl_tunnel; \
    release slice.cpl_frag_id; \
    release slice.cpl_total; \
    release slice.cpl_count; \
    release slice.cpl_desc; \
    release slice.slice_ready; \
    release slice.slice_idle;

  // Every flop, latch, clock gate and macro of the four slices, listed by the run script from
  // the RTL or netlist under test: lose_slice_state, slice_state_kept and slice_rows_unknown
  `include "fre_powercycle_state.vh"

  // A real power-down loses all slice state, so every element in the list is made unknown. In a
  // netlist this uses the kit's own X path: a cell model's state goes unknown on any change of
  // its timing-check notifier, which Icarus never drives, so each loss flips the phase. RTL regs
  // and macro rows are written unknown directly. The slices keep running in simulation while the
  // rail is off, so the state is lost again as the rail comes back, and each time every flop
  // must read unknown unless its own reset or set is asserted.
  logic loss_phase = 1'b0;

  task automatic lose_state(input string step);
    int kept;
    @(negedge clk);
    loss_phase = !loss_phase;
    if (!keep_state) begin
      lose_slice_state(loss_phase);
    end
    #1;
    kept = slice_state_kept();
    if (kept != 0) begin
      $display("[%0d] ERROR bench: %0d slice flops still known %s", cycle, kept, step);
      note_error(board_errors);
    end
  endtask

  task automatic switch_rail_off;
    `SLICE_RAIL_OFF(dut.u_slice0)
    `SLICE_RAIL_OFF(dut.u_slice1)
    `SLICE_RAIL_OFF(dut.u_slice2)
    `SLICE_RAIL_OFF(dut.u_slice3)
    rail_off = 1'b1;
    lose_state("after the rail went off");
  endtask

  task automatic switch_rail_on;
    lose_state("as the rail came back");
    `SLICE_RAIL_ON(dut.u_slice0)
    `SLICE_RAIL_ON(dut.u_slice1)
    `SLICE_RAIL_ON(dut.u_slice2)
    `SLICE_RAIL_ON(dut.u_slice3)
    rail_off = 1'b0;
  endtask

  // Register port
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 200) begin
        $display("[%0d] ERROR board: no reg_ack for address 0x%02h", cycle, address);
        note_error(board_errors);
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    @(posedge reg_clk);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      $display("[%0d] ERROR board: %s reads %0d, expected %0d", cycle, name, value, expected);
      note_error(board_errors);
    end
  endtask

  task automatic expect_status(input int state, input bit clamps, input bit acknowledge, input string step);
    logic [31:0] status;
    register_read(ADDR_STATUS, status);
    // Slices ready reads the clamped slice_ready, so it is 0 while the clamps are on
    if (status[2:0] !== state || status[3] !== clamps || status[4] !== acknowledge
        || (state == STATE_ON && status[11:8] !== 4'hF) || (clamps && status[11:8] !== 4'h0)) begin
      $display("[%0d] ERROR board: STATUS 0x%08h %s (expected state %0d, clamps %0d, ack %0d, slices ready %0h)",
               cycle, status, step, state, clamps, acknowledge, clamps ? 4'h0 : 4'hF);
      note_error(board_errors);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits for pwr_off_ack at a clock edge, and fails after the limit
  task automatic wait_acknowledge(input bit level, input int limit, input string step);
    int waited;
    waited = 0;
    while (pwr_off_ack !== level) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        $display("[%0d] ERROR board: pwr_off_ack not %0d %0d cycles after %s", cycle, level, limit, step);
        note_error(board_errors);
        finish_run();
      end
    end
  endtask

  // Traffic must reassemble again after each power cycle
  int frames_after_power_up = 0;

  task automatic power_cycle(input int round);
    int request_cycle;
    int accepted_before;

    // Drain under traffic
    @(posedge clk);
    #370 pwr_off_req = 1'b1;
    request_cycle = cycle;
    $display("[%0d] power cycle %0d: pwr_off_req high", cycle, round);
    wait_cycles(POWER_MARGIN);
    power_window = 1'b1;
    accepted_before = window_accepted;
    wait_acknowledge(1'b1, 50000, "pwr_off_req rose");
    $display("[%0d] power cycle %0d: pwr_off_ack high after %0d cycles", cycle, round, cycle - request_cycle);
    expect_status(STATE_OFF, 1'b1, 1'b1, "after pwr_off_ack rose");

    // Rail off under traffic
    switch_rail_off();
    $display("[%0d] power cycle %0d: slice rail off, %0d slice state elements lost, %0d fragments outstanding",
             cycle, round, SLICE_STATE_ELEMENTS, outstanding);
    wait_cycles(cycles_off / 2);
    expect_status(STATE_OFF, 1'b1, 1'b1, "with the rail off");
    wait_cycles(cycles_off - cycles_off / 2);
    switch_rail_on();
    $display("[%0d] power cycle %0d: slice rail good, slice state lost again", cycle, round);
    wait_cycles(8);

    // Power-up and clearing sweep
    @(posedge clk);
    #810 pwr_off_req = 1'b0;
    power_window = 1'b0;
    request_cycle = cycle;
    wait_acknowledge(1'b0, 2000, "pwr_off_req fell");
    $display("[%0d] power cycle %0d: pwr_off_ack low after %0d cycles, %0d fragments taken since the request",
             cycle, round, cycle - request_cycle, window_accepted - accepted_before);
    expect_status(STATE_ON, 1'b0, 1'b0, "after pwr_off_ack fell");
    if (slice_rows_unknown() != 0) begin
      $display("[%0d] ERROR board: %0d slice macro rows still unknown after the clearing sweep",
               cycle, slice_rows_unknown());
      note_error(board_errors);
    end
    if (window_accepted == accepted_before) begin
      $display("[%0d] ERROR bench: no fragment taken while the slices were off", cycle);
      note_error(board_errors);
    end
    frames_after_power_up = frames_seen;
  endtask

  // Reassembly after the last power-up
  task automatic expect_frames(input string step);
    if (frames_seen == frames_after_power_up) begin
      $display("[%0d] ERROR board: no frame reassembled %s", cycle, step);
      note_error(board_errors);
    end
  endtask

  task automatic finish_run;
    $display("power cycles %0d, fragments accepted %0d, frames %0d, punted %0d, outstanding %0d",
             power_cycles, accepted_count, frames_seen, punts_seen, outstanding);
    $display("ingress beats %0d in %0d cycles of traffic", beats_taken, traffic_cycles);
    $display("punts by reason 1 to 7: %0d %0d %0d %0d %0d %0d %0d, %0d of them required to be POWER",
             punts_by_reason[1], punts_by_reason[2], punts_by_reason[3], punts_by_reason[4],
             punts_by_reason[5], punts_by_reason[6], punts_by_reason[7], power_window_punts);
    $display("errors: unknown %0d, clamp %0d, board %0d, stream %0d", unknown_errors, clamp_errors,
             board_errors, stream_errors);
    if (unspecified_unknown != 0) begin
      $display("note: out_data held unknown unspecified bytes in %0d cycles, from cycle %0d to %0d",
               unspecified_unknown, unspecified_first, unspecified_last);
    end
    if (errors == 0) begin
      $display("POWERCYCLE PASS");
      $finish;
    end else begin
      $display("POWERCYCLE FAIL (%0d errors)", errors);
      $fatal(1, "power-cycle simulation failed");
    end
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("[%0d] ERROR bench: watchdog expired", cycle);
      errors++;
      finish_run();
    end
  end

  // Sequence
  initial begin : control
    logic [31:0] value;
    int waited;
    int shown;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", power_cycles));
    void'($value$plusargs("on=%d", cycles_on));
    void'($value$plusargs("off=%d", cycles_off));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("max_errors=%d", max_errors));
    drop_fragment = (fault == "drop_fragment");
    keep_state = (fault == "keep_state");
    if (fault != "none" && !drop_fragment && !keep_state) begin
      $display("ERROR bench: unknown fault %s", fault);
      $fatal(1, "bad plusarg");
    end
    for (int reason = 0; reason < 8; reason++) begin
      punts_by_reason[reason] = 0;
    end
    traffic_state = 32'h9E3779B9 ^ seed;
    ready_state = 32'h7F4A7C15 ^ (seed * 17);
    for (int slot = 0; slot < POOL; slot++) begin
      new_frame(slot);
    end
    $display("power-cycle run: seed %0d, %0d cycles, %0d on, %0d off, fault %s", seed, power_cycles,
             cycles_on, cycles_off, fault);

    // Both resets, longer than their minimum
    wait_cycles(40);
    @(posedge clk);
    #200 rst_n = 1'b1;
    reg_rst_n = 1'b1;
    check_unknown = 1'b1;

    waited = 0;
    while (in_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 64) begin
        $display("[%0d] ERROR board: in_ready low 64 cycles after reset", cycle);
        note_error(board_errors);
        finish_run();
      end
    end
    expect_register(ADDR_ID, ID_VALUE, "ID");
    register_write(ADDR_TIMEOUT, TIMEOUT_VALUE);
    expect_register(ADDR_TIMEOUT, TIMEOUT_VALUE, "TIMEOUT");

    // First power-up after reset
    waited = 0;
    do begin
      register_read(ADDR_STATUS, value);
      waited++;
      if (waited > 200) begin
        $display("[%0d] ERROR board: slices not on after reset", cycle);
        note_error(board_errors);
        finish_run();
      end
    end while (value[2:0] !== STATE_ON);

    traffic_on = 1'b1;
    for (int round = 1; round <= power_cycles; round++) begin
      backpressure = (round % 2 == 0);
      wait_cycles(cycles_on);
      if (round > 1) begin
        expect_frames($sformatf("after power cycle %0d", round - 1));
      end
      power_cycle(round);
      backpressure = 1'b0;
    end
    wait_cycles(cycles_on);
    expect_frames($sformatf("after power cycle %0d", power_cycles));

    // Every accepted fragment must leave, through the timeout at the latest
    traffic_on = 1'b0;
    wait (ingress_idle);
    waited = 0;
    while (outstanding > 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(50);
    if (outstanding != 0 || item_open) begin
      $display("[%0d] ERROR scoreboard: %0d accepted fragments never left", cycle, outstanding);
      note_error(stream_errors);
      shown = 0;
      for (int serial = 0; serial < fragment_count; serial++) begin
        if (fragment_state[serial] == ACCEPTED && shown < 10) begin
          $display("  lost fragment %0d: tunnel %0d id %0d offset %0d length %0d last %0d rule %0d",
                   serial, fragment_tunnel[serial], fragment_id[serial], fragment_offset[serial],
                   fragment_length[serial], fragment_last[serial], fragment_rule[serial]);
          shown++;
        end
      end
    end

    // Counters agree with the scoreboard
    expect_register(ADDR_FRAGS_IN, accepted_count + (dropped_sequence >= 0), "FRAGS_IN");
    expect_register(ADDR_FRAMES_OUT, frames_seen, "FRAMES_OUT");
    expect_register(ADDR_PUNTS_OUT, punts_seen, "PUNTS_OUT");
    expect_register(ADDR_DROPPED_BEATS, 0, "DROPPED_BEATS");

    // Every buffer cell back on the free list
    register_read(ADDR_STATUS, value);
    $display("free cells %0d of %0d at the end", value[26:16], BUFFER_CELLS);
    if (value[26:16] !== BUFFER_CELLS) begin
      $display("[%0d] ERROR board: STATUS 0x%08h, free cells %0d instead of %0d", cycle, value,
               value[26:16], BUFFER_CELLS);
      note_error(board_errors);
    end
    finish_run();
  end

endmodule
