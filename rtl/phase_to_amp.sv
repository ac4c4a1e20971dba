// Quarter-wave table lookup with interpolation, or PWM, for one lane.
module phase_to_amp (
  input  logic        clk,
  // The low 16 phase bits are below the fraction and take no carry from PM.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pm,
  input  logic        cfg_pwm,
  input  logic        running,
  input  logic [31:0] cfg_duty,
  input  logic        valid_in,
  input  logic        rd_en_in,
  output logic        rd_en,
  output logic [9:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic [16:0] amp,
  output logic        amp_valid
);

  // PM ADD AND QUADRANT FOLD
  logic [31:0] modulated;  // q[47:16]
  logic        mirror;
  logic [9:0]  fraction;

  assign modulated = phase[47:16] + pm;
  assign mirror = modulated[30];
  assign fraction = modulated[19:10] ^ {10{mirror}};

  assign rd_en = rd_en_in;
  assign rd_addr = modulated[29:20] ^ {10{mirror}};

  // ALONG THE READ
  logic [9:0] fraction_read;
  logic [9:0] fraction_data;
  logic       negative_read;
  logic       negative_data;
  logic       negative_sum;
  logic       duty_high_read;
  logic       duty_high_data;
  logic       duty_high_sum;

  always_ff @(posedge clk) begin
    fraction_read <= fraction;
    negative_read <= modulated[31];
    duty_high_read <= modulated < cfg_duty;
    fraction_data <= fraction_read;
    negative_data <= negative_read;
    duty_high_data <= duty_high_read;
    negative_sum <= negative_data;
    duty_high_sum <= duty_high_data;
  end

  // SLOPE TIMES FRACTION AND SUM
  // The sample is added at 2^10 inside the product so that synthesis merges
  // it into the partial products ahead of the single final adder.
  logic signed [17:0] interpolated;

  always_ff @(posedge clk)
    interpolated <= 18'(($signed({2'b00, rd_data[31:16], 10'd0})
                         + $signed(rd_data[15:0]) * $signed({1'b0, fraction_data})) >>> 10);

  // CLIP, SIGN AND PWM
  logic        below_zero;
  logic        above_full;
  logic [15:0] magnitude;

  assign below_zero = interpolated[17];
  assign above_full = !interpolated[17] && interpolated[16];
  assign magnitude = below_zero ? 16'd0 : above_full ? 16'hffff : interpolated[15:0];

  always_ff @(posedge clk) begin
    if (cfg_pwm)
      amp <= duty_high_sum ? 17'sd65535 : -17'sd65535;
    else if (negative_sum)
      amp <= -{1'b0, magnitude};
    else
      amp <= {1'b0, magnitude};
  end

  // VALID
  // A stop clears the flags, so that none of the stopped run reaches a run
  // that starts soon after.
  logic [2:0] valid_delay;

  always_ff @(posedge clk) begin
    if (!running) begin
      valid_delay <= '0;
      amp_valid <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[1:0], valid_in};
      amp_valid <= valid_delay[2];
    end
  end

endmodule
