// The term last of 'beyond_total | last' in the slot rules of fre_bank, against the
// mutant with that term at 0. Once a slot knows its total, the stored last fragment
// covers the last unit, so a second last fragment that does not end beyond the total
// ends on a covered unit or below one, and the other terms of contradict catch it.
module fre_bank_last_check (
  input wire         clk,
  input wire         rst_n,
  input wire [5:0]   watch,
  input wire         frag_valid,
  input wire [5:0]   frag_slot,
  input wire         nominate,
  input wire [5:0]   nominate_slot,
  input wire [2:0]   nominate_reason,
  input wire [23:0]  issue_key,
  input wire [30:0]  issue_desc,
  input wire         record_free,
  input wire [2:0]   epoch
);

  // Issue decode as the slice's issue register makes it from one descriptor
  wire [7:0]  offset = issue_desc[29:22];
  wire [11:0] length = issue_desc[21:10];
  wire [8:0]  units = (length + 12'd7) >> 3;
  wire [8:0]  end_units = {1'b0, offset} + units;
  wire [11:0] end_bytes = {1'b0, offset, 3'b000} + length;
  reg  [255:0] mask;
  reg  [255:0] above;
  integer u;

  always @(*) begin
    for (u = 0; u < 256; u = u + 1) begin
      mask[u] = (u >= offset) && (u < end_units);
      above[u] = (u >= end_units);
    end
  end

  // Two reset cycles, then the clearing sweep's write of the watched row, then operation.
  // The sweep writes the other rows too, but their content is free here anyway.
  reg [1:0] phase = 2'd0;
  wire clear = (phase == 2'd2);
  wire running = (phase == 2'd3);

  always @(posedge clk) begin
    if (!running) begin
      phase <= phase + 2'd1;
    end
  end

  always @(*) begin
    assume (rst_n == phase[1]);
  end

  always @(posedge clk) begin
    if (phase != 2'd0) begin
      assume (watch == $past(watch));
    end
  end

  fre_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (1'b0),
    .clear           (clear),
    .clear_slot      (watch),
    .epoch           (epoch),
    .frag_valid      (frag_valid),
    .frag_slot       (frag_slot),
    .frag_take       (),
    .nominate        (nominate),
    .nominate_slot   (nominate_slot),
    .nominate_reason (nominate_reason),
    .nominate_take   (),
    .issue_key       (issue_key),
    .issue_desc      (issue_desc),
    .issue_end_bytes (end_bytes),
    .issue_units     (units),
    .issue_end_units (end_units),
    .issue_mask      (mask),
    .issue_above     (above),
    .record_free     (record_free),
    .record_enable   (),
    .record_valid    (),
    .record_punt     (),
    .record_reason   (),
    .record_key      (),
    .record_total    (),
    .record_count    (),
    .record_desc     (),
    .slot_valid      (),
    .slot_stamp      (),
    .busy            ()
  );

  // Every fragment that reaches a bank passed the ingress length checks
  wire fragment = dut.execute && !dut.execute_expiry;

  always @(*) begin
    if (fragment) begin
      assume (length != 12'd0);
      assume ({2'b00, offset, 3'b000} + {1'b0, length} <= 13'd2048);
    end
  end

  // A row that knows its total has its last unit covered
  function automatic bit row_sound(input [181:0] header, input [255:0] coverage);
    bit [11:0] total;
    bit [8:0] total_units;
    total = header[147:136];
    total_units = header[156:148];
    row_sound = !header[157] ||
                (total != 12'd0 && total <= 12'd2048 &&
                 total_units == 9'((total + 12'd7) >> 3) &&
                 coverage[total_units - 9'd1]);
  endfunction

`ifdef FRE_CHECK_BAD
  // bad input: also drops the term that covers a last fragment ending below the total
  wire contradict_mutant = dut.hit_cover | (dut.old_known & dut.beyond_total);
`else
  wire contradict_mutant = dut.hit_cover | (dut.old_known & dut.beyond_total) | (dut.last & dut.hit_above);
`endif

  always @(*) begin
    if (running) begin
      // the stored row, a row on its way back, and a row just read
      assert (row_sound(dut.u_header.row[181:0], dut.u_cover.row));
      if ((dut.wb_fresh || dut.wb_write) && dut.wb_slot == watch) begin
        assert (row_sound(dut.wb_header, dut.wb_cover));
      end
      if (fragment && dut.execute_slot == watch && !dut.execute_bypass) begin
        assert (row_sound(dut.header_rdata[181:0], dut.cover_rdata));
      end
      assert (!(dut.execute && dut.wb_fresh));
      if (dut.execute && dut.execute_bypass) begin
        assert (dut.wb_write && dut.wb_slot == dut.execute_slot);
      end

      // the mutant decides every fragment for the watched slot as the design does
      if (fragment && dut.execute_slot == watch) begin
        assert (dut.contradict == contradict_mutant);
      end
    end
  end

endmodule
