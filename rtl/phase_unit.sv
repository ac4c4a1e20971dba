// Lane frequency selection, FM and the phase accumulator.
module phase_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        running,
  input  logic [1:0]  cfg_fmode,
  input  logic [47:0] lane0,
  input  logic [47:0] lane1,
  input  logic [47:0] log_freq0,
  input  logic [47:0] log_freq1,
  input  logic [47:0] hop_freq,
  input  logic [47:0] fm0,
  input  logic [47:0] fm1,
  output logic [47:0] phase0,
  output logic [47:0] phase1,
  output logic        phase_valid
);

  // SAMPLE TIMING
  // A sample belongs to the run if the engine ran in the cycle in which the
  // sweep accumulator held it. The table modes reach the phase unit five
  // cycles after the linear sweep. A stop clears every flag, so that none of
  // the stopped run reaches a run that starts soon after.
  logic [5:0] run_delay;
  logic       load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delay <= '0;
      load <= 1'b0;
      phase_valid <= 1'b0;
    end else if (!running) begin
      run_delay <= '0;
      load <= 1'b0;
      phase_valid <= 1'b0;
    end else begin
      run_delay <= {run_delay[4:0], !start};
      load <= cfg_fmode == 2'd0 ? run_delay[0] : run_delay[5];
      phase_valid <= load;
    end
  end

  // LANE FREQUENCIES WITH FM
  logic [47:0] source0;
  logic [47:0] source1;
  logic [47:0] frequency0;
  logic [47:0] frequency1;

  always_comb begin
    case (cfg_fmode)
      2'd0: begin
        source0 = lane0;
        source1 = lane1;
      end
      2'd1: begin
        source0 = log_freq0;
        source1 = log_freq1;
      end
      default: begin
        source0 = hop_freq;
        source1 = hop_freq;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    frequency0 <= source0 + fm0;
    frequency1 <= source1 + fm1;
  end

  // PHASE LOOP
  // One carry-save stage and a single carry chain close the loop. The
  // accumulator is held at 0 until the first sample so that P starts at 0.
  logic [47:0] partial_sum;
  logic [47:0] partial_carry;

  assign partial_sum = phase1 ^ frequency0 ^ frequency1;
  assign partial_carry = {(phase1[46:0] & frequency0[46:0])
                          | (phase1[46:0] & frequency1[46:0])
                          | (frequency0[46:0] & frequency1[46:0]), 1'b0};

  always_ff @(posedge clk) begin
    phase0 <= phase1 + frequency0;
    phase1 <= load ? partial_sum + partial_carry : '0;
  end

endmodule
