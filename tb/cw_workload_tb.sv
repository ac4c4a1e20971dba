`timescale 1ns/1ps

import dds_model_pkg::*;

module cw_workload_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real ADC_HALF = 20.0;
  localparam real TWO_PI = 6.283185307179586;

  localparam bit [6:0] REG_CTRL = 7'h01;
  localparam bit [6:0] REG_START0 = 7'h08;
  localparam bit [6:0] REG_AMPL = 7'h1B;
  localparam bit [6:0] REG_TBLSEL = 7'h20;
  localparam bit [6:0] REG_TBLDATA = 7'h22;
  localparam bit [2:0] TABLE_SINES = 7;

  localparam bit [47:0] FREQUENCY = 48'h1234_5678_9ABD;   // about 14.2 MHz at 200 MSa/s
  localparam bit [15:0] AMPL = 16'hFFFF;

  logic        clk = 0;
  logic        rst_n = 1;
  logic        trig = 0;
  logic        spi_sck = 0;
  logic        spi_csn = 0;
  logic        spi_mosi = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic        adc_clk = 0;
  logic [11:0] adc_data = 12'h800;   // mid-scale, the ADC input is idle
  wire         spi_miso;
  wire  [27:0] dac_data;
  wire         dac_clk;

  shannon_dds dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .trig      (trig),
    .spi_sck   (spi_sck),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .adc_clk   (adc_clk),
    .adc_data  (adc_data),
    .dac_data  (dac_data),
    .dac_clk   (dac_clk)
  );

  dds_model model = new();

  // CLOCKS
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // adc_clk edges sit 50 ps off the 100 ps grid of every other pin change.
  initial begin
    #3.35;
    forever begin
      adc_clk = 1;
      #(ADC_HALF);
      adc_clk = 0;
      #(ADC_HALF);
    end
  end

  always @(posedge adc_clk) model.adc_edge(adc_data);

  // MODEL AND DAC CHECK
  int     cycles = 4000;
  longint edge_count = 0;
  longint window_first = -1;
  longint window_last = -1;
  longint words_checked = 0;
  longint window_words = 0;
  int     lane_low = 16383;
  int     lane_high = 0;
  int     error_count = 0;
  bit     check_enable = 0;
  string  saif_file = "cw_workload.saif";

  task automatic finish_bench();
    $display("cw: %0d DAC words checked, %0d in the window, %0d errors", words_checked, window_words, error_count);
    $display("FIGURE lane0_code_low %0d", lane_low);
    $display("FIGURE lane0_code_high %0d", lane_high);
    // A full-scale sine reaches within 256 codes of both ends of the range.
    if (error_count == 0 && window_words == 2 * longint'(cycles) && lane_low < 256 && lane_high > 16127)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk) begin
    edge_count++;
    model.clk_edge(edge_count, trig);
  end

  always @(negedge clk) begin
    if (check_enable) begin
      if (dac_data !== model.dac_word) begin
        error_count++;
        if (error_count <= 20)
          $display("ERROR cycle %0d: expected lane0 %04h lane1 %04h, seen lane0 %04h lane1 %04h", edge_count,
                   model.dac_word[13:0], model.dac_word[27:14], dac_data[13:0], dac_data[27:14]);
      end else begin
        words_checked += 2;
        if (window_first >= 0 && edge_count >= window_first && edge_count <= window_last) begin
          window_words += 2;
          if (int'(dac_data[13:0]) < lane_low) lane_low = int'(dac_data[13:0]);
          if (int'(dac_data[13:0]) > lane_high) lane_high = int'(dac_data[13:0]);
        end
      end
    end

    // The window opens at the falling edge before its first sample edge and
    // closes at the falling edge after its last, so it holds whole cycles.
    if (window_first >= 0 && edge_count == window_first - 1) begin
      $display("FIGURE window_start_ns %.1f", $realtime);
      $dumpfile(saif_file);
      $dumpvars(0, dut);
    end
    if (window_last >= 0 && edge_count == window_last) begin
      $display("FIGURE window_end_ns %.1f", $realtime);
      $display("FIGURE window_cycles %0d", cycles);
      finish_bench();
    end

    if (error_count >= 20 || edge_count > 400000) begin
      if (error_count < 20)
        $display("ERROR watchdog at cycle %0d", edge_count);
      error_count++;
      finish_bench();
    end
  end

  // SPI HOST
  // Mode 0 at 20 MHz. Frames start 2.4 ns off the clk edges so that no
  // spi_sck edge meets a clk edge.
  task automatic spi_frame(bit bits [$]);
    longint now_ps;
    longint start_ps;
    now_ps = longint'($realtime * 1000.0);
    start_ps = ((now_ps - 2400 + 24999) / 25000) * 25000 + 2400;
    #(real'(start_ps - now_ps) / 1000.0);
    spi_csn = 0;
    foreach (bits[i]) begin
      spi_mosi = bits[i];
      #25.0;
      spi_sck = 1;
      #25.0;
      spi_sck = 0;
    end
    #25.0;
    spi_csn = 1;
    spi_mosi = 0;
    #50.0;
  endtask

  task automatic spi_write(bit [6:0] address, bit [15:0] words [$]);
    bit bits [$];
    for (int i = 7; i >= 0; i--)
      bits.push_back(i == 7 ? 1'b0 : address[i]);
    foreach (words[w])
      for (int i = 15; i >= 0; i--)
        bits.push_back(words[w][i]);
    spi_frame(bits);
  endtask

  // SINE TABLES
  function automatic int sine_sample(int index);
    return int'($floor(65535.0 * $sin(TWO_PI * real'(index) / 4096.0) + 0.5));
  endfunction

  // Both lanes take the same quarter wave in one frame (TBLSEL 7).
  task automatic load_sine_tables();
    bit [15:0] words [$];
    bit [31:0] entry;
    for (int i = 0; i < 1024; i++) begin
      entry = {16'(sine_sample(i)), 16'(sine_sample(i + 1) - sine_sample(i))};
      model.sine_table[0][i] = entry;
      model.sine_table[1][i] = entry;
      words.push_back(entry[15:0]);
      words.push_back(entry[31:16]);
    end
    spi_write(REG_TBLSEL, '{16'(TABLE_SINES), 16'h0000});
    spi_write(REG_TBLDATA, words);
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4000;
    if (!$value$plusargs("saif=%s", saif_file))
      saif_file = "cw_workload.saif";

    // From a random start an asynchronous clear acts only on its edge, so
    // spi_csn and rst_n fall after time 0, and an empty frame after the
    // release clears the SPI bit counter.
    #0.5;
    spi_csn = 1;
    #0.5;
    rst_n = 0;
    #200;
    rst_n = 1;
    #100;
    spi_csn = 0;
    #50;
    spi_csn = 1;
    repeat (6) @(negedge clk);
    check_enable = 1;
    repeat (100) @(negedge clk);

    load_sine_tables();

    // linear mode at a fixed frequency, no modulation, full scale
    spi_write(REG_START0, '{FREQUENCY[15:0], FREQUENCY[31:16], FREQUENCY[47:32]});
    spi_write(REG_AMPL, '{AMPL, 16'h0000});
    model.ctrl = 0;
    model.start_word = FREQUENCY;
    model.rate_word = 0;
    model.ampl = AMPL;
    model.offset = 0;

    spi_write(REG_CTRL, '{16'h0002});
    repeat (6) @(negedge clk);

    // trig rises half a cycle before edge t, and the run starts at S = t + 3
    @(negedge clk);
    trig = 1;
    model.start_run(edge_count + 4);
    repeat (3) @(negedge clk);
    trig = 0;

    // The window starts once the pipeline holds only samples of the run.
    window_first = model.first_output_edge() + 64;
    window_last = window_first + longint'(cycles) - 1;
  end

endmodule
