// Timer sweep of one bank. A pointer walks the slots one per cycle and stops on a
// slot that must expire, offering it to the bank until the bank takes it or the slot
// no longer qualifies. Under buffer pressure the sweep makes passes of all 64 slots at
// an age threshold that starts at 7. It reports each finished pass, and the top steps
// the threshold of every bank of every slice down together once all have finished, so
// the oldest slots of the whole engine go first however long one bank's pass takes.
// The threshold is an age, so it rises with every age at the edge at which the epoch
// advances. At 7 it cannot rise, and the slots that reach 7 there need a new pass.
module fre_sweep (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         enable,
  input  wire [63:0]  slot_valid,
  input  wire [191:0] slot_stamp,
  input  wire [2:0]   epoch,
  input  wire         epoch_step,
  input  wire [2:0]   timeout_ticks,
  input  wire         pressure,
  input  wire         pass_step,
  input  wire         expire_all,
  input  wire         taken,
  output wire         nominate,
  output wire [5:0]   nominate_slot,
  output wire [2:0]   nominate_reason,
  output reg          pass_done
);

  localparam [2:0] REASON_POWER = 3'd1;
  localparam [2:0] REASON_TIMEOUT = 3'd6;
  localparam [2:0] REASON_PRESSURE = 3'd7;

  reg [5:0] pointer;
  reg [2:0] level;
  reg [5:0] pass_end;

  // Slot under the pointer
  wire valid = slot_valid[pointer];
  wire [2:0] stamp = slot_stamp[3 * pointer +: 3];
  wire [2:0] age = epoch - stamp;

  // A TICKS value of 7 would never be exceeded by a 3-bit age, so it counts as 6
  wire [2:0] limit = (timeout_ticks == 3'd7) ? 3'd6 : timeout_ticks;
  wire timed_out = (timeout_ticks != 3'd0) & (age > limit);
  wire pressed = pressure & (age >= level);

  // The bank reads at the end of this cycle, and no write-back can change these flops
  // before its execute cycle, so this test is also the recheck of the expiry
  assign nominate = enable & valid & (expire_all | timed_out | pressed);
  assign nominate_slot = pointer;
  assign nominate_reason = expire_all ? REASON_POWER : timed_out ? REASON_TIMEOUT : REASON_PRESSURE;

  wire advance = !nominate | taken;

  // Threshold after this cycle's tick: every age rises by one at the edge where
  // epoch_step is high, so the threshold does too, up to 7 (ages count modulo 8)
  wire [2:0] level_aged = (epoch_step && level != 3'd7) ? level + 3'd1 : level;

  // A new pass covers every slot from the one that the pointer shows in its first
  // cycle, so it ends on the slot before that one
  wire [5:0] pass_last = advance ? pointer : pointer - 6'd1;

  // Pointer and pressure threshold
  always @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 6'd0;
      level <= 3'd7;
      pass_end <= 6'd63;
      pass_done <= 1'b0;
    end else begin
      if (advance) begin
        pointer <= pointer + 6'd1;
      end
      if (!pressure) begin
        level <= 3'd7;
        pass_end <= pass_last;
        pass_done <= 1'b0;
      end else if (epoch_step && level == 3'd7) begin
        pass_end <= pass_last;
        pass_done <= 1'b0;
      end else if (pass_step) begin
        level <= (level_aged != 3'd0) ? level_aged - 3'd1 : level_aged;
        pass_end <= pass_last;
        pass_done <= 1'b0;
      end else begin
        level <= level_aged;
        if (advance && pointer == pass_end) begin
          pass_done <= 1'b1;
        end
      end
    end
  end

endmodule
