// Pressure passes across the partition boundary: fre_passctl with four slices, each
// with the slice's port registers, its epoch and two real sweeps on free slot contents.
// The claim is that a step reaches a bank only when that bank has finished its pass,
// so every bank has visited all its slots at the threshold before any bank goes lower.
// Slices are reset only with the top here, since a slice reset comes only in a power
// cycle, with the clamps on and the slots drained.
module fre_passctl_check (
  input wire          clk,
  input wire          rst_n,
  input wire          pressure,
  input wire          tick,
  input wire [3:0]    iso_n,
  input wire [3:0]    enable,
  input wire [3:0]    expire_all,
  input wire [2:0]    timeout_ticks,
  input wire [511:0]  slot_valid,
  input wire [1535:0] slot_stamp,
  input wire [7:0]    taken
);

  wire [3:0] pressure_done;
  wire pressure_step;

  fre_passctl dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pressure      (pressure),
    .tick          (tick),
    .pressure_done (pressure_done),
    .pressure_step (pressure_step)
  );

  genvar s;
  genvar b;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      reg tick_q;
      reg pressure_q;
      reg step_q;
      reg expire_all_q;
      reg [2:0] epoch;
      wire [1:0] pass_done;

      always @(posedge clk) begin
        if (!rst_n) begin
          tick_q <= 1'b0;
          pressure_q <= 1'b0;
          step_q <= 1'b0;
          expire_all_q <= 1'b0;
          epoch <= 3'd0;
        end else begin
          tick_q <= tick;
          pressure_q <= pressure;
          step_q <= pressure_step;
          expire_all_q <= expire_all[s];
          if (tick_q) begin
            epoch <= epoch + 3'd1;
          end
        end
      end

      for (b = 0; b < 2; b = b + 1) begin : g_bank
        wire nominate;

        fre_sweep u_sweep (
          .clk             (clk),
          .rst_n           (rst_n),
          .enable          (enable[s]),
          .slot_valid      (slot_valid[64 * (2 * s + b) +: 64]),
          .slot_stamp      (slot_stamp[192 * (2 * s + b) +: 192]),
          .epoch           (epoch),
          .epoch_step      (tick_q),
          .timeout_ticks   (timeout_ticks),
          .pressure        (pressure_q),
          .pass_step       (step_q),
          .expire_all      (expire_all_q),
          .taken           (taken[2 * s + b] & nominate),
          .nominate        (nominate),
          .nominate_slot   (),
          .nominate_reason (),
          .pass_done       (pass_done[b])
        );
      end

      // The clamp holds the output low while the slices are off
`ifdef FRE_CHECK_BAD
      // bad input: one more register on the way out of the slice
      reg done_late;

      always @(posedge clk) begin
        done_late <= &pass_done;
      end

      assign pressure_done[s] = done_late & iso_n[s];
`else
      assign pressure_done[s] = (&pass_done) & iso_n[s];
`endif
    end
  endgenerate

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

`ifdef FRE_CHECK_START
  // A first pass takes 64 cycles or more from reset, so the bad input starts under
  // pressure with every pass finished and nothing in flight
  always @(*) begin
    if (!started) begin
      assume (rst_n && pressure && !tick);
      assume (dut.hold == 2'd0 && dut.done_q == 4'b1111 && !dut.pressure_step);
      assume (iso_n == 4'b1111);
    end
  end

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_start
      always @(*) begin
        if (!started) begin
          assume (g_slice[s].pressure_q && !g_slice[s].step_q && !g_slice[s].tick_q);
          assume (g_slice[s].pass_done == 2'b11);
          assume (g_slice[s].g_bank[0].u_sweep.level == 3'd5);
          assume (g_slice[s].g_bank[1].u_sweep.level == 3'd5);
        end
      end
    end
  endgenerate
`else
  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end
`endif

  // Every bank of every slice sees the step with its pass finished, and all of them
  // keep one threshold
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_claim
      always @(*) begin
        if (started && rst_n) begin
          if (g_slice[s].step_q) begin
            assert (g_slice[s].pass_done == 2'b11);
          end
          assert (g_slice[s].g_bank[0].u_sweep.level == g_slice[0].g_bank[0].u_sweep.level);
          assert (g_slice[s].g_bank[1].u_sweep.level == g_slice[0].g_bank[0].u_sweep.level);
        end
      end
    end
  endgenerate

endmodule
