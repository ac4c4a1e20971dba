// Sweep accumulator that steps both lane values by its signed rate.
module sweep_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        running,
  input  logic [47:0] cfg_start,
  input  logic [47:0] cfg_stop,
  input  logic [47:0] cfg_rate,
  input  logic [1:0]  cfg_endmode,
  output logic [47:0] lane0,
  output logic [47:0] lane1
);

  localparam int SumWidth = 51;

  logic [47:0] accumulator;
  logic [47:0] rate;
  logic        backward;     // bound is START
  logic        segment_end;  // the step from the present state passes its bound

  // True when base + step passes bound in the direction of step. The sign of
  // base + step + ~bound + step_negative comes from a carry-save stage and a
  // single carry chain.
  function automatic logic passes(
    input logic [SumWidth-1:0] base,
    input logic [SumWidth-1:0] step,
    input logic [47:0]      bound,
    input logic             step_negative,
    input logic             step_nonzero
  );
    logic [SumWidth-1:0] bound_inverted;
    logic [SumWidth-1:0] partial_sum;
    logic [SumWidth-1:0] partial_carry;
    logic [SumWidth-1:0] total;
    bound_inverted = ~{{(SumWidth - 48){1'b0}}, bound};
    partial_sum = base ^ step ^ bound_inverted;
    partial_carry = {(base[SumWidth-2:0] & step[SumWidth-2:0])
                     | (base[SumWidth-2:0] & bound_inverted[SumWidth-2:0])
                     | (step[SumWidth-2:0] & bound_inverted[SumWidth-2:0]),
                     step_negative};
    total = partial_sum + partial_carry;
    return step_nonzero & (total[SumWidth-1] == step_negative);
  endfunction

  // END MODE
  logic restart_mode;
  logic reverse_mode;

  assign restart_mode = cfg_endmode == 2'd0;
  assign reverse_mode = cfg_endmode == 2'd1;

  // OPERANDS
  logic [SumWidth-1:0] accumulator_wide;
  logic [SumWidth-1:0] rate_twice;
  logic [SumWidth-1:0] rate_four;
  logic [SumWidth-1:0] start_wide;
  logic [SumWidth-1:0] config_rate_twice;
  logic             rate_nonzero;
  logic [47:0]      bound;
  logic [47:0]      bound_reversed;

  assign accumulator_wide = {{(SumWidth - 48){1'b0}}, accumulator};
  assign rate_twice = {{(SumWidth - 49){rate[47]}}, rate, 1'b0};
  assign rate_four = {{(SumWidth - 50){rate[47]}}, rate, 2'b00};
  assign start_wide = {{(SumWidth - 48){1'b0}}, cfg_start};
  assign config_rate_twice = {{(SumWidth - 49){cfg_rate[47]}}, cfg_rate, 1'b0};
  assign rate_nonzero = |rate;
  assign bound = backward ? cfg_start : cfg_stop;
  assign bound_reversed = backward ? cfg_stop : cfg_start;

  // SEGMENT END ONE SAMPLE AHEAD
  // The register holds the end test of the present sample. The test of the
  // next sample is prepared for each outcome of the present step and picked
  // by the register. A step that does not pass its bound stays inside
  // 0 .. 2^48-1, so the plain case adds 4R to A with no wrap in between.
  logic first_passes;
  logic plain_passes;
  logic reversed_passes;
  logic segment_end_next;

  // The start takes START + 2 RATE against STOP. A restart returns A to
  // START and keeps R and D, which need not be those of the start once the
  // sweep has reversed, so it takes START + 2R against the present bound.
  logic restart_passes;

  assign first_passes = passes(start_wide, config_rate_twice, cfg_stop, cfg_rate[47], |cfg_rate);
  assign restart_passes = passes(start_wide, rate_twice, bound, rate[47], rate_nonzero);
  assign plain_passes = passes(accumulator_wide, rate_four, bound, rate[47], rate_nonzero);

  // After a reversal the rate is -R and A - 2R meets the other bound. The
  // test is taken as bound + 2R against A, which keeps the negation of R
  // out of the carry-save stage.
  assign reversed_passes = passes({{(SumWidth - 48){1'b0}}, bound_reversed}, rate_twice, accumulator,
                                  rate[47], 1'b1);

  always_comb begin
    if (!segment_end)
      segment_end_next = plain_passes;
    else if (restart_mode)
      segment_end_next = restart_passes;
    else if (reverse_mode)
      segment_end_next = reversed_passes;
    else
      segment_end_next = 1'b0;
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_end <= 1'b0;
      backward <= 1'b0;
    end else if (start) begin
      segment_end <= first_passes;
      backward <= 1'b0;
    end else if (running) begin
      segment_end <= segment_end_next;
      if (segment_end && reverse_mode)
        backward <= !backward;
    end
  end

  // ACCUMULATOR AND RATE
  logic [47:0] accumulator_step;

  assign accumulator_step = accumulator + {rate[46:0], 1'b0};

  // Both follow the configuration while stopped, so that the lanes and the
  // log table addresses are defined before the first run.
  always_ff @(posedge clk) begin
    if (start || !running) begin
      accumulator <= cfg_start;
      rate <= cfg_rate;
    end else begin
      if (!segment_end)
        accumulator <= accumulator_step;
      else if (restart_mode)
        accumulator <= cfg_start;

      if (segment_end && reverse_mode)
        rate <= -rate;
      else if (segment_end && !restart_mode)
        rate <= '0;
    end
  end

  // LANE VALUES
  always_ff @(posedge clk) begin
    lane0 <= accumulator;
    lane1 <= accumulator + rate;
  end

endmodule
