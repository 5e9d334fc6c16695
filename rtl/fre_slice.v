// Slice partition: reassembly state of BANKS banks of 64 slots. Descriptors from the
// top pass an input register and a four-entry queue, and the head goes to its bank,
// straight from the input register when the queue is empty. Each bank has its own
// timer sweep and record register, and the records leave through one credit-controlled
// output. After reset every slot is cleared before slice_ready rises.
module fre_slice (
  clk,
  rst_n,
  test_mode,
  scan_en,
  scan_in,
  scan_out,
  dsp_valid,
  dsp_slot,
  dsp_tunnel,
  dsp_frag_id,
  dsp_offset,
  dsp_length,
  dsp_last,
  dsp_head,
  dsp_credit,
  cpl_valid,
  cpl_punt,
  cpl_reason,
  cpl_tunnel,
  cpl_frag_id,
  cpl_total,
  cpl_count,
  cpl_desc,
  cpl_credit,
  tick,
  timeout_ticks,
  pressure,
  pressure_step,
  pressure_done,
  expire_all,
  slice_ready,
  slice_idle
);

  `include "fre_config.vh"

  input  wire                 clk;
  input  wire                 rst_n;
  input  wire                 test_mode;
  input  wire                 scan_en;
  // verilator lint_off UNUSEDSIGNAL
  input  wire [3:0]           scan_in;
  // verilator lint_on UNUSEDSIGNAL
  output wire [3:0]           scan_out;
  input  wire                 dsp_valid;
  input  wire [SLOT_BITS-1:0] dsp_slot;
  input  wire [7:0]           dsp_tunnel;
  input  wire [15:0]          dsp_frag_id;
  input  wire [7:0]           dsp_offset;
  input  wire [11:0]          dsp_length;
  input  wire                 dsp_last;
  input  wire [9:0]           dsp_head;
  output reg                  dsp_credit;
  output wire                 cpl_valid;
  output wire                 cpl_punt;
  output wire [2:0]           cpl_reason;
  output wire [7:0]           cpl_tunnel;
  output wire [15:0]          cpl_frag_id;
  output wire [11:0]          cpl_total;
  output wire [2:0]           cpl_count;
  output wire [154:0]         cpl_desc;
  input  wire                 cpl_credit;
  input  wire                 tick;
  input  wire [2:0]           timeout_ticks;
  input  wire                 pressure;
  input  wire                 pressure_step;
  output wire                 pressure_done;
  input  wire                 expire_all;
  output reg                  slice_ready;
  output reg                  slice_idle;

  // Queue entry: {slot, tunnel, fragment ID, last, offset, length, head}
  localparam integer ENTRY = SLOT_BITS + 55;

  // Record: {punt, reason, key, total, count, five descriptors}
  localparam integer RECORD = 198;
  localparam [1:0] LAST_BANK = BANKS[1:0] - 2'd1;

  assign scan_out = 4'b0000;

  // Reset
  wire reset_n;

  fre_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  // Clearing sweep, which starts in the first cycle after reset and writes every slot once
  reg clearing;
  reg [5:0] clear_slot;

  always @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b0;
      clear_slot <= 6'd0;
      slice_ready <= 1'b0;
    end else if (clearing) begin
      clear_slot <= clear_slot + 6'd1;
      if (clear_slot == 6'd63) begin
        clearing <= 1'b0;
        slice_ready <= 1'b1;
      end
    end else if (!slice_ready) begin
      clearing <= 1'b1;
    end
  end

  // Timer and drain controls, registered at the ports like the dispatch bus
  reg tick_q;
  reg [2:0] timeout_ticks_q;
  reg pressure_q;
  reg pressure_step_q;
  reg expire_all_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      tick_q <= 1'b0;
      timeout_ticks_q <= 3'd0;
      pressure_q <= 1'b0;
      pressure_step_q <= 1'b0;
      expire_all_q <= 1'b0;
    end else begin
      tick_q <= tick;
      timeout_ticks_q <= timeout_ticks;
      pressure_q <= pressure;
      pressure_step_q <= pressure_step;
      expire_all_q <= expire_all;
    end
  end

  // Age epoch
  reg [2:0] epoch;

  always @(posedge clk) begin
    if (!reset_n) begin
      epoch <= 3'd0;
    end else if (tick_q) begin
      epoch <= epoch + 3'd1;
    end
  end

  // Input register
  reg in_valid;
  reg [ENTRY-1:0] in_entry;

  always @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dsp_valid;
    end
  end

  always @(posedge clk) begin
    in_entry <= {dsp_slot, dsp_tunnel, dsp_frag_id, dsp_last, dsp_offset, dsp_length, dsp_head};
  end

  // Input queue
  reg [ENTRY-1:0] queue [0:3];
  reg [1:0] queue_head;
  reg [1:0] queue_tail;
  reg [2:0] queue_count;

  wire queue_empty = (queue_count == 3'd0);
  wire offer_valid = slice_ready & (in_valid | !queue_empty);
  wire [ENTRY-1:0] offer = queue_empty ? in_entry : queue[queue_head];
  wire [BANKS-1:0] frag_take;
  wire offer_taken = |frag_take;
  wire queue_push = in_valid & !(queue_empty & offer_taken);
  wire queue_pop = offer_taken & !queue_empty;

  always @(posedge clk) begin
    if (!reset_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= in_entry;
    end
  end

  // Every descriptor that leaves for a bank frees one entry
  always @(posedge clk) begin
    if (!reset_n) begin
      dsp_credit <= 1'b0;
    end else begin
      dsp_credit <= offer_taken;
    end
  end

  // Bank of the offered descriptor
  reg [1:0] offer_field;
  integer field_bit;

  always @(*) begin
    offer_field = 2'd0;
    for (field_bit = 0; field_bit < BANK_BITS; field_bit = field_bit + 1) begin
      offer_field[field_bit] = offer[61 + field_bit];
    end
  end

  // With three banks the two bank bits can name bank 3, which shares bank 0
  wire [1:0] offer_bank = (BANKS == 3 && offer_field == 2'd3) ? 2'd0 : offer_field;

  // Decode for the execute cycle
  wire [7:0] offer_offset = offer[29:22];
  wire [11:0] offer_length = offer[21:10];
  wire [8:0] offer_units = offer_length[11:3] + {8'd0, |offer_length[2:0]};
  wire [8:0] offer_end_units = {1'b0, offer_offset} + offer_units;
  wire [11:0] offer_end_bytes = {1'b0, offer_offset, 3'b000} + offer_length;

  // Bit u is set for every unit u below the limit (limit up to 256)
  function [255:0] below;
    input [8:0] limit;
    reg [15:0] high_above;
    reg [15:0] high_equal;
    reg [15:0] low_above;
    integer k;
    integer j;
    begin
      for (k = 0; k < 16; k = k + 1) begin
        high_above[k] = limit[8] | (limit[7:4] > k[3:0]);
        high_equal[k] = (limit[7:4] == k[3:0]);
        low_above[k] = (limit[3:0] > k[3:0]);
      end
      for (k = 0; k < 16; k = k + 1) begin
        for (j = 0; j < 16; j = j + 1) begin
          below[16 * k + j] = high_above[k] | (high_equal[k] & low_above[j]);
        end
      end
    end
  endfunction

  wire [255:0] below_start = below({1'b0, offer_offset});
  wire [255:0] below_end = below(offer_end_units);

  // Issue register, loaded on every edge. At most one descriptor is taken per edge
  // and a bank uses these only in the cycle after its read, so no enable is needed.
  reg [23:0] issue_key;
  reg [30:0] issue_desc;
  reg [11:0] issue_end_bytes;
  reg [8:0] issue_units;
  reg [8:0] issue_end_units;
  reg [255:0] issue_mask;
  reg [255:0] issue_above;

  always @(posedge clk) begin
    issue_key <= offer[54:31];
    issue_desc <= offer[30:0];
    issue_end_bytes <= offer_end_bytes;
    issue_units <= offer_units;
    issue_end_units <= offer_end_units;
    issue_mask <= ~below_start & below_end;
    issue_above <= ~below_end;
  end

  // Record output
  reg [BANKS-1:0] record_full;
  reg [RECORD-1:0] record [0:BANKS-1];
  reg [1:0] record_turn;
  reg [1:0] credit;
  reg [BANKS-1:0] record_select;
  reg [1:0] select_index;
  reg [RECORD-1:0] record_out;
  reg found;
  integer step;
  integer search;

  // Round-robin choice among the full record registers
  always @(*) begin
    record_select = {BANKS{1'b0}};
    select_index = 2'd0;
    found = 1'b0;
    for (step = 0; step < BANKS; step = step + 1) begin
      search = {30'd0, record_turn} + step;
      if (search >= BANKS) begin
        search = search - BANKS;
      end
      if (!found && record_full[search]) begin
        record_select[search] = 1'b1;
        select_index = search[1:0];
        found = 1'b1;
      end
    end
  end

  integer index;

  always @(*) begin
    record_out = {RECORD{1'b0}};
    for (index = 0; index < BANKS; index = index + 1) begin
      record_out = record_out | (record[index] & {RECORD{record_select[index]}});
    end
  end

  wire record_pop = (|record_full) & (credit != 2'd0);

  assign cpl_valid = record_pop;
  assign cpl_punt = record_out[197];
  assign cpl_reason = record_out[196:194];
  assign cpl_tunnel = record_out[193:186];
  assign cpl_frag_id = record_out[185:170];
  assign cpl_total = record_out[169:158];
  assign cpl_count = record_out[157:155];
  assign cpl_desc = record_out[154:0];

  always @(posedge clk) begin
    if (!reset_n) begin
      credit <= 2'd2;
      record_turn <= 2'd0;
    end else begin
      credit <= credit + {1'b0, cpl_credit} - {1'b0, record_pop};
      if (record_pop) begin
        record_turn <= (select_index == LAST_BANK) ? 2'd0 : select_index + 2'd1;
      end
    end
  end

  // Banks
  wire [63:0] slot_valid [0:BANKS-1];
  wire [BANKS-1:0] bank_busy;
  wire [BANKS-1:0] bank_occupied;
  wire [BANKS-1:0] pass_done;

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : g_bank
      wire [191:0] slot_stamp;
      wire nominate;
      wire [5:0] nominate_slot;
      wire [2:0] nominate_reason;
      wire nominate_take;
      wire record_free;
      wire record_enable;
      wire record_valid;
      wire record_punt;
      wire [2:0] record_reason;
      wire [23:0] record_key;
      wire [11:0] record_total;
      wire [2:0] record_count;
      wire [154:0] record_desc;

      fre_sweep u_sweep (
        .clk             (clk),
        .rst_n           (reset_n),
        .enable          (slice_ready),
        .slot_valid      (slot_valid[b]),
        .slot_stamp      (slot_stamp),
        .epoch           (epoch),
        .epoch_step      (tick_q),
        .timeout_ticks   (timeout_ticks_q),
        .pressure        (pressure_q),
        .pass_step       (pressure_step_q),
        .expire_all      (expire_all_q),
        .taken           (nominate_take),
        .nominate        (nominate),
        .nominate_slot   (nominate_slot),
        .nominate_reason (nominate_reason),
        .pass_done       (pass_done[b])
      );

      // A bank starts only when its record register is empty at the next write-back
      assign record_free = !record_full[b] | (record_pop & record_select[b]);

      fre_bank u_bank (
        .clk             (clk),
        .rst_n           (reset_n),
        .test_en         (scan_en),
        .clear           (clearing),
        .clear_slot      (clear_slot),
        .epoch           (epoch),
        .frag_valid      (offer_valid & (offer_bank == b)),
        .frag_slot       (offer[60:55]),
        .frag_take       (frag_take[b]),
        .nominate        (nominate),
        .nominate_slot   (nominate_slot),
        .nominate_reason (nominate_reason),
        .nominate_take   (nominate_take),
        .issue_key       (issue_key),
        .issue_desc      (issue_desc),
        .issue_end_bytes (issue_end_bytes),
        .issue_units     (issue_units),
        .issue_end_units (issue_end_units),
        .issue_mask      (issue_mask),
        .issue_above     (issue_above),
        .record_free     (record_free),
        .record_enable   (record_enable),
        .record_valid    (record_valid),
        .record_punt     (record_punt),
        .record_reason   (record_reason),
        .record_key      (record_key),
        .record_total    (record_total),
        .record_count    (record_count),
        .record_desc     (record_desc),
        .slot_valid      (slot_valid[b]),
        .slot_stamp      (slot_stamp),
        .busy            (bank_busy[b])
      );

      // Record register, always empty while its bank has an operation in the execute cycle
      always @(posedge clk) begin
        if (!reset_n) begin
          record_full[b] <= 1'b0;
        end else if (record_enable) begin
          record_full[b] <= record_valid;
        end else if (record_pop && record_select[b]) begin
          record_full[b] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (record_enable) begin
          record[b] <= {record_punt, record_reason, record_key, record_total, record_count, record_desc};
        end
      end

      assign bank_occupied[b] = bank_busy[b] | (|slot_valid[b]);
    end
  endgenerate

  // Every bank has finished its pressure pass
  assign pressure_done = &pass_done;

  // Idle status
  always @(posedge clk) begin
    if (!reset_n) begin
      slice_idle <= 1'b0;
    end else begin
      slice_idle <= slice_ready & !in_valid & queue_empty & !(|bank_occupied) & !(|record_full);
    end
  end

endmodule
