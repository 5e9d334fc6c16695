// Pressure pass control. Every bank's sweep reports when it has finished its pass at
// the present threshold, and one step, sent to all four slices at once, starts the next
// pass one age lower. So no bank expires a slot below the threshold while another bank
// may still hold an unvisited slot at it.
module fre_passctl (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       pressure,
  input  wire       tick,
  input  wire [3:0] pressure_done,
  output reg        pressure_step
);

  reg [3:0] done_q;
  reg [1:0] hold;

  // A slice lowers pressure_done at the second edge after it receives a step, the end
  // of pressure or a tick, and done_q follows one edge later. So the done bits are
  // stale for three cycles after each of these, and hold keeps the step back until
  // they are fresh. A step never comes with a tick, since at threshold 7 the tick
  // starts a new pass in every bank.
  wire step = pressure & !tick & (hold == 2'd0) & (&done_q);

  always @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 4'b0000;
      hold <= 2'd3;
      pressure_step <= 1'b0;
    end else begin
      done_q <= pressure_done;
      pressure_step <= step;
      if (!pressure || tick || step) begin
        hold <= 2'd3;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
    end
  end

endmodule
