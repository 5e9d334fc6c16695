// The term clear of the stamp write in fre_bank, against the mutant that stamps a slot
// only when a fragment opens or refreshes it. The clearing sweep runs only while the bank
// is empty, and the timer sweep reads a stamp only for a valid slot, so the two give the
// sweep the same nominations. The mutant's stamps are kept beside the bank, and a second
// sweep runs on them.
module fre_bank_stamp_check (
  input wire         clk,
  input wire         rst_n,
  input wire [5:0]   watch,
  input wire         clear,
  input wire [5:0]   clear_slot,
  input wire [2:0]   epoch,
  input wire         epoch_step,
  input wire         frag_valid,
  input wire [5:0]   frag_slot,
  input wire [23:0]  issue_key,
  input wire [30:0]  issue_desc,
  input wire [11:0]  issue_end_bytes,
  input wire [8:0]   issue_units,
  input wire [8:0]   issue_end_units,
  input wire [255:0] issue_mask,
  input wire [255:0] issue_above,
  input wire         record_free,
  input wire         enable,
  input wire [2:0]   timeout_ticks,
  input wire         pressure,
  input wire         pass_step,
  input wire         expire_all
);

  wire        nominate;
  wire [5:0]  nominate_slot;
  wire [2:0]  nominate_reason;
  wire        nominate_take;
  wire        pass_done;
  wire [63:0] slot_valid;
  wire [191:0] slot_stamp;

  fre_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (1'b0),
    .clear           (clear),
    .clear_slot      (clear_slot),
    .epoch           (epoch),
    .frag_valid      (frag_valid),
    .frag_slot       (frag_slot),
    .frag_take       (),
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
    .record_enable   (),
    .record_valid    (),
    .record_punt     (),
    .record_reason   (),
    .record_key      (),
    .record_total    (),
    .record_count    (),
    .record_desc     (),
    .slot_valid      (slot_valid),
    .slot_stamp      (slot_stamp),
    .busy            ()
  );

  fre_sweep u_sweep (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .slot_valid      (slot_valid),
    .slot_stamp      (slot_stamp),
    .epoch           (epoch),
    .epoch_step      (epoch_step),
    .timeout_ticks   (timeout_ticks),
    .pressure        (pressure),
    .pass_step       (pass_step),
    .expire_all      (expire_all),
    .taken           (nominate_take),
    .nominate        (nominate),
    .nominate_slot   (nominate_slot),
    .nominate_reason (nominate_reason),
    .pass_done       (pass_done)
  );

  // Stamps as the mutant writes them
  reg [191:0] mutant_stamp;
  integer entry;

  always @(posedge clk) begin
    for (entry = 0; entry < 64; entry = entry + 1) begin
`ifdef FRE_CHECK_BAD
      // bad input: also misses the refresh of a slot that stays open
      if (dut.open_slot && !dut.execute_held && dut.update_slot == entry[5:0]) begin
`else
      if (dut.open_slot && dut.update_slot == entry[5:0]) begin
`endif
        mutant_stamp[3 * entry +: 3] <= epoch;
      end
    end
  end

  wire       mutant_nominate;
  wire [5:0] mutant_slot;
  wire [2:0] mutant_reason;
  wire       mutant_pass_done;

  fre_sweep u_mutant_sweep (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .slot_valid      (slot_valid),
    .slot_stamp      (mutant_stamp),
    .epoch           (epoch),
    .epoch_step      (epoch_step),
    .timeout_ticks   (timeout_ticks),
    .pressure        (pressure),
    .pass_step       (pass_step),
    .expire_all      (expire_all),
    .taken           (mutant_nominate & dut.can_start),
    .nominate        (mutant_nominate),
    .nominate_slot   (mutant_slot),
    .nominate_reason (mutant_reason),
    .pass_done       (mutant_pass_done)
  );

  // Neither stamp array is reset, and both start with the same content
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
      assume (mutant_stamp == slot_stamp);
    end
  end

  // The slice clears its slots only after its reset, before any operation
  always @(*) begin
    if (clear) begin
      assume (slot_valid == 64'd0 && !dut.execute && !dut.wb_fresh && !dut.wb_write);
    end
  end

  reg [191:0] valid_bits;
  integer slot;

  always @(*) begin
    for (slot = 0; slot < 64; slot = slot + 1) begin
      valid_bits[3 * slot +: 3] = {3{slot_valid[slot]}};
    end
  end

  always @(*) begin
    if (started) begin
      assert (((mutant_stamp ^ slot_stamp) & valid_bits) == 192'd0);
      assert (u_mutant_sweep.pointer == u_sweep.pointer);
      assert (u_mutant_sweep.level == u_sweep.level);
      assert (u_mutant_sweep.pass_end == u_sweep.pass_end);
      assert (mutant_pass_done == pass_done);
      assert (mutant_nominate == nominate);
      if (nominate) begin
        assert (mutant_slot == nominate_slot && mutant_reason == nominate_reason);
      end
    end
  end

endmodule
