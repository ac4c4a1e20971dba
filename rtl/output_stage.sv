// Amplitude, AM gain, offset and clip of both lanes, ending in the DAC pad registers.
module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic [16:0] amp0,
  input  logic [16:0] amp1,
  input  logic        amp_valid,
  input  logic [15:0] gain0,
  input  logic [15:0] gain1,
  input  logic [15:0] cfg_ampl,
  input  logic [13:0] cfg_offset,
  output logic [27:0] dac_data
);

  localparam logic signed [16:0] CODE_MAX = 17'sd8191;
  localparam logic signed [16:0] CODE_MIN = -17'sd8192;

  logic signed [16:0] ampl;
  logic signed [16:0] offset;
  logic [13:0]        offset_code;
  logic [16:0]        amp [2];
  logic [15:0]        gain [2];
  logic [13:0]        dac_code [2];
  logic [7:5]         valid;             // sample at T + 5 to T + 7

  assign ampl = signed'({1'b0, cfg_ampl});
  assign offset = 17'(signed'(cfg_offset));
  assign offset_code = {~cfg_offset[13], cfg_offset[12:0]};
  assign amp[0] = amp0;
  assign amp[1] = amp1;
  assign gain[0] = gain0;
  assign gain[1] = gain1;

  // SAMPLE VALID
  // A stop clears every valid flag here and in the units before, so a run
  // that starts soon after a stop shows no sample of the stopped run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid[5] <= amp_valid && running;
      valid[6] <= valid[5] && running;
      valid[7] <= valid[6] && running;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [33:0] amp_product;
    logic signed [16:0] scaled;
    logic signed [33:0] gain_product;
    logic signed [18:0] modulated;
    logic signed [16:0] level;
    logic [13:0]        code;

    // AMPLITUDE AND GAIN
    assign amp_product = signed'(amp[lane]) * ampl;
    assign gain_product = scaled * signed'({1'b0, gain[lane]});

    always_ff @(posedge clk) begin
      scaled <= 17'(amp_product >>> 16);
      modulated <= 19'(gain_product >>> 15);
    end

    // OFFSET AND CLIP
    assign level = 17'(modulated >>> 3) + offset;

    always_ff @(posedge clk) begin
      if (level > CODE_MAX) begin
        code <= 14'h3fff;
      end else if (level < CODE_MIN) begin
        code <= '0;
      end else begin
        code <= {~level[13], level[12:0]};
      end
    end

    // DAC PAD REGISTERS
    always_ff @(posedge clk) begin
      if (valid[7] && running) begin
        dac_code[lane] <= code;
      end else begin
        dac_code[lane] <= offset_code;
      end
    end
  end

  assign dac_data = {dac_code[1], dac_code[0]};

endmodule
