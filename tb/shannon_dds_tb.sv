`timescale 1ns/1ps

import dds_model_pkg::*;

interface dds_pins;
  logic        clk;
  logic        rst_n = 1;
  logic        trig = 0;
  logic        spi_sck = 0;
  logic        spi_csn = 0;
  logic        spi_mosi = 0;
  logic        spi_miso;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic        adc_clk;
  logic [11:0] adc_data = 12'h800;
  logic [27:0] dac_data;
  logic        dac_clk;
endinterface

// The bench lives in one class so that Verilator builds each SPI and
// bookkeeping method once instead of inlining it at every call.
class dds_bench;

  // REGISTER MAP
  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_CTRL = 7'h01;
  localparam bit [6:0] REG_STATUS = 7'h02;
  localparam bit [6:0] REG_BIST = 7'h03;
  localparam bit [6:0] REG_SOFT_RESET = 7'h04;
  localparam bit [6:0] REG_START0 = 7'h08;
  localparam bit [6:0] REG_START1 = 7'h09;
  localparam bit [6:0] REG_STOP0 = 7'h0B;
  localparam bit [6:0] REG_RATE0 = 7'h0E;
  localparam bit [6:0] REG_DWELL1 = 7'h12;
  localparam bit [6:0] REG_OFFSET = 7'h1C;
  localparam bit [6:0] REG_DUTY0 = 7'h1D;
  localparam bit [6:0] REG_DUTY1 = 7'h1E;
  localparam bit [6:0] REG_TBLSEL = 7'h20;
  localparam bit [6:0] REG_TBLADDR = 7'h21;
  localparam bit [6:0] REG_TBLDATA = 7'h22;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_ARMED = 1;
  localparam int STATUS_BISTBUSY = 2;
  localparam int STATUS_TBLERR = 8;
  localparam int STATUS_BISTREJ = 9;
  localparam int STATUS_RUNREJ = 10;
  localparam int STATUS_DISCARD = 11;
  localparam int STATUS_REPEAT = 12;
  localparam int STATUS_DROP = 13;

  localparam bit [2:0] TABLE_HOP = 0;
  localparam bit [2:0] TABLE_LOG0 = 1;
  localparam bit [2:0] TABLE_LOG1 = 2;
  localparam bit [2:0] TABLE_SHAPE = 3;
  localparam bit [2:0] TABLE_SINE0 = 4;
  localparam bit [2:0] TABLE_SINE1 = 5;
  localparam bit [2:0] TABLE_LOGS = 6;
  localparam bit [2:0] TABLE_SINES = 7;

  localparam bit [2:0] SOFT_CORE = 3'b001;
  localparam bit [2:0] SOFT_ADC = 3'b010;
  localparam bit [2:0] SOFT_SPI = 3'b100;

  localparam real TWO_PI = 6.283185307179586;

  typedef struct {
    bit [15:0] ctrl;
    bit [47:0] start;
    bit [47:0] stop;
    bit [47:0] rate;
    bit [31:0] dwell;
    bit [7:0]  list_first;
    bit [7:0]  list_last;
    bit [7:0]  fsk_a;
    bit [7:0]  fsk_b;
    bit [31:0] osc_freq;
    bit [31:0] fm_depth;
    bit [15:0] pm_depth;
    bit [15:0] am_depth;
    bit [15:0] ampl;
    bit [13:0] offset;
    bit [31:0] duty;
  } run_config;

  virtual dds_pins pins;
  dds_model        model;
  dds_model        alternatives [$];      // other copies that still fit the DAC words

  // RUN BOOKKEEPING
  string  test_name = "";
  int     error_count = 0;
  longint cycle_budget = 0;
  longint edge_count = 0;
  bit     check_enable = 0;
  bit     live_write = 0;
  longint words_checked = 0;
  longint measure_first = -1;
  longint measure_last = -1;
  longint measure_words = 0;

  function void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR %s cycle %0d (%0t): %s", test_name, edge_count, $realtime, message);
  endfunction

  function void finish_bench();
    $display("FIGURE cycles %0d", edge_count);
    $display("%s: %0d DAC words checked, %0d errors", test_name, words_checked, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // ADC SOURCE
  real    adc_half = 20.0;
  int     adc_pattern = 0;
  longint adc_index = 0;

  function bit [11:0] adc_code(longint index);
    int value;
    case (adc_pattern)
      1: value = int'(1300.0 * $sin(TWO_PI * real'(index) / 37.3) + 500.0 * $sin(TWO_PI * real'(index) / 5.3))
                 + int'($urandom_range(0, 96)) - 48;
      2: value = int'($urandom_range(0, 4095)) - 2048;
      3: value = ((index / 13) % 2 == 1) ? 2047 : -2048;
      4: value = ((index % 97) < 3) ? int'($urandom_range(0, 4095)) - 2048
                                      : int'(1800.0 * $sin(TWO_PI * real'(index) / 61.7));
      default: value = 0;
    endcase
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return 12'(value + 2048);
  endfunction

  // CLOCK EDGES AND DAC CHECK
  real clk_period = 10.0;

  function void clk_edge();
    clk_rise_time = $realtime;
    edge_count = edge_count + 1;
    model.clk_edge(edge_count, pins.trig);
    foreach (alternatives[i])
      alternatives[i].clk_edge(edge_count, pins.trig);
    if (cycle_budget > 0 && edge_count > cycle_budget) begin
      fail($sformatf("watchdog: cycle budget %0d spent", cycle_budget));
      finish_bench();
    end
  endfunction

  task adc_source();
    forever begin
      @(posedge pins.adc_clk);
      model.adc_edge(pins.adc_data);
      foreach (alternatives[i])
        alternatives[i].adc_edge(pins.adc_data);
      #(adc_half / 2.0);
      adc_index++;
      pins.adc_data = adc_code(adc_index);
    end
  endtask

  // FORWARDED CLOCK
  // dac_clk is clk through a buffer, so it rises at every clk rising edge
  // and the DAC takes each word one edge after its launch. The bench has no
  // delays, so a tenth of a period is allowed for the buffer.
  localparam real DAC_VALID_NS = 4.5;

  real clk_rise_time = -1.0;
  real dac_clk_rise_time = -1.0;
  int  dac_clk_rises = 0;
  real data_first_change = -1.0;
  real data_last_change = -1.0;

  function void dac_clk_rise();
    dac_clk_rises++;
    dac_clk_rise_time = $realtime;
  endfunction

  function void dac_data_change();
    if (data_first_change < 0.0)
      data_first_change = $realtime;
    data_last_change = $realtime;
  endfunction

  // Called in the middle of every cycle
  function void check_dac_timing();
    if (clk_rise_time >= 0.0) begin
      if (dac_clk_rises != 1 || dac_clk_rise_time < clk_rise_time ||
          dac_clk_rise_time > clk_rise_time + clk_period / 10.0)
        fail($sformatf("dac_clk rose %0d times in the cycle, last at %.2f ns, clk rose at %.2f ns",
                       dac_clk_rises, dac_clk_rise_time, clk_rise_time));
      else if (check_enable && data_first_change >= 0.0 &&
               (data_first_change < dac_clk_rise_time ||
                data_last_change > dac_clk_rise_time + clk_period - DAC_VALID_NS))
        fail($sformatf("dac_data changed from %.2f to %.2f ns, dac_clk rose at %.2f ns",
                       data_first_change, data_last_change, dac_clk_rise_time));
    end
    dac_clk_rises = 0;
    data_first_change = -1.0;
  endfunction

  // Copies of the model whose word differs are dropped, and a failure is
  // reported only when no copy fits.
  function void keep_fitting_models();
    dds_model fitting [$];
    if (pins.dac_data === model.dac_word)
      fitting.push_back(model);
    foreach (alternatives[i])
      if (pins.dac_data === alternatives[i].dac_word)
        fitting.push_back(alternatives[i]);
    if (fitting.size() > 0) begin
      model = fitting.pop_front();
      alternatives = fitting;
    end
  endfunction

  function void check_dac();
    check_dac_timing();
    if (!check_enable) return;
    if (alternatives.size() > 0)
      keep_fitting_models();
    if (pins.dac_data !== model.dac_word) begin
      fail($sformatf("DAC cycle %0d sample %0d: expected lane0 %04h lane1 %04h, seen lane0 %04h lane1 %04h",
                     edge_count, edge_count - model.first_output_edge(),
                     model.dac_word[13:0], model.dac_word[27:14], pins.dac_data[13:0], pins.dac_data[27:14]));
    end else begin
      words_checked += 2;
      if (measure_first >= 0 && edge_count >= measure_first && (measure_last < 0 || edge_count <= measure_last))
        measure_words += 2;
    end
    if (error_count >= 20)
      finish_bench();
  endfunction

  task wait_cycles(int count);
    repeat (count) @(negedge pins.clk);
  endtask

  task wait_until_edge(longint target);
    while (edge_count < target) @(negedge pins.clk);
  endtask

  // SHADOW OF THE REGISTERS AND TABLES
  logic [15:0] shadow_reg [0:127];
  bit [15:0] shadow_ctrl = 0;
  bit        shadow_running = 0;
  bit        shadow_armed = 0;
  bit        shadow_bist = 0;
  bit [2:0]  table_select = 0;
  bit [9:0]  table_address = 0;
  int        table_word = 0;
  bit [47:0] table_stage = 0;
  bit        stage_known [3] = '{0, 0, 0};    // per word of the staging register
  bit [15:0] expected_sticky = 0;
  bit        hop_known [256];
  bit        log_known [2][256];
  bit        shape_known [1024];
  bit        sine_known [2][1024];
  longint    transfer_count = 0;

  function int entry_words(bit [2:0] select);
    case (select)
      TABLE_HOP:   return 3;
      TABLE_SHAPE: return 1;
      default:     return 2;
    endcase
  endfunction

  function bit table_blocked();
    return shadow_running || shadow_armed || shadow_bist;
  endfunction

  function void forget_tables();
    foreach (hop_known[i]) hop_known[i] = 0;
    foreach (log_known[l, i]) log_known[l][i] = 0;
    foreach (shape_known[i]) shape_known[i] = 0;
    foreach (sine_known[l, i]) sine_known[l][i] = 0;
  endfunction

  function void clear_tables();
    foreach (hop_known[i]) begin
      hop_known[i] = 1;
      model.hop_table[i] = 0;
    end
    foreach (log_known[l, i]) begin
      log_known[l][i] = 1;
      model.log_table[l][i] = 0;
    end
    foreach (shape_known[i]) begin
      shape_known[i] = 1;
      model.shape_table[i] = 0;
    end
    foreach (sine_known[l, i]) begin
      sine_known[l][i] = 1;
      model.sine_table[l][i] = 0;
    end
  endfunction

  // Register state after rst_n or a core soft reset
  function void shadow_core_reset();
    foreach (shadow_reg[i]) shadow_reg[i] = 0;
    shadow_ctrl = 0;
    shadow_running = 0;
    shadow_armed = 0;
    shadow_bist = 0;
    table_select = 0;
    table_address = 0;
    table_word = 0;
    stage_known = '{0, 0, 0};
    expected_sticky = 0;
    alternatives.delete();
    model.stop_run();
    model.ctrl = 0;
    model.offset = 0;
    model.flag_discard = 0;
    model.flag_repeat = 0;
    model.flag_drop = 0;
    fifo_sure = 0;
  endfunction

  function void table_lookup(output bit [47:0] value, output bit known);
    bit [7:0] short_address;
    short_address = table_address[7:0];
    case (table_select)
      TABLE_HOP: begin
        value = model.hop_table[short_address];
        known = hop_known[short_address];
      end
      TABLE_LOG0, TABLE_LOGS: begin
        value = 48'(model.log_table[0][short_address]);
        known = log_known[0][short_address];
      end
      TABLE_LOG1: begin
        value = 48'(model.log_table[1][short_address]);
        known = log_known[1][short_address];
      end
      TABLE_SHAPE: begin
        value = 48'(model.shape_table[table_address]);
        known = shape_known[table_address];
      end
      TABLE_SINE1: begin
        value = 48'(model.sine_table[1][table_address]);
        known = sine_known[1][table_address];
      end
      default: begin
        value = 48'(model.sine_table[0][table_address]);
        known = sine_known[0][table_address];
      end
    endcase
  endfunction

  function void table_store(bit [47:0] value);
    bit [7:0] short_address;
    short_address = table_address[7:0];
    case (table_select)
      TABLE_HOP: begin
        model.hop_table[short_address] = value;
        hop_known[short_address] = 1;
      end
      TABLE_SHAPE: begin
        model.shape_table[table_address] = value[15:0];
        shape_known[table_address] = 1;
      end
      default: begin
        for (int lane = 0; lane < 2; lane++) begin
          if (table_select inside {TABLE_LOG0, TABLE_LOGS} && lane == 0 ||
              table_select inside {TABLE_LOG1, TABLE_LOGS} && lane == 1) begin
            model.log_table[lane][short_address] = value[31:0];
            log_known[lane][short_address] = 1;
          end
          if (table_select inside {TABLE_SINE0, TABLE_SINES} && lane == 0 ||
              table_select inside {TABLE_SINE1, TABLE_SINES} && lane == 1) begin
            model.sine_table[lane][table_address] = value[31:0];
            sine_known[lane][table_address] = 1;
          end
        end
      end
    endcase
  endfunction

  function void table_advance();
    table_word++;
    if (table_word == entry_words(table_select)) begin
      table_word = 0;
      table_address = table_address + 10'd1;
    end
  endfunction

  // Returns the read value and whether the bench can predict it
  function void shadow_read(bit [6:0] address, output bit [15:0] value, output bit known);
    bit [47:0] entry;
    bit        entry_known;
    known = 1;
    value = 0;
    transfer_count++;
    case (address)
      REG_ID:         value = 16'hDD53;
      REG_CTRL:       value = {shadow_ctrl[15:2], shadow_armed, shadow_running};
      REG_STATUS:     known = 0;
      REG_BIST:       known = 0;
      REG_SOFT_RESET: value = 0;
      REG_TBLSEL:     value = {13'd0, table_select};
      REG_TBLADDR:    value = {6'd0, table_address};
      REG_TBLDATA: begin
        if (table_blocked()) begin
          expected_sticky[STATUS_TBLERR] = 1;
          value = 0;
        end else begin
          if (table_word == 0) begin
            table_lookup(entry, entry_known);
            table_stage = entry;
            stage_known = '{entry_known, entry_known, entry_known};
          end
          value = table_stage[16 * table_word +: 16];
          known = stage_known[table_word];
        end
        table_advance();
      end
      default: begin
        if (address >= REG_START0 && address <= REG_DUTY1)
          value = shadow_reg[address];
        else
          value = 0;
      end
    endcase
  endfunction

  // Returns 1 when the write ends the frame for the SPI side
  function bit shadow_write(bit [6:0] address, bit [15:0] value);
    transfer_count++;
    case (address)
      REG_CTRL: begin
        if (shadow_bist && (value[CTRL_RUN] || value[CTRL_ARM])) begin
          expected_sticky[STATUS_RUNREJ] = 1;
        end else begin
          shadow_ctrl = {1'b0, value[14:2], 2'b00};
          if (!live_write)
            model.ctrl = shadow_ctrl;
          if (value[CTRL_RUN]) begin
            shadow_running = 1;
            shadow_armed = 0;
          end else begin
            shadow_running = 0;
            shadow_armed = value[CTRL_ARM];
          end
        end
      end
      REG_STATUS: begin
        expected_sticky = expected_sticky & ~(value & 16'h3F00);
        fifo_sure = fifo_sure & ~value[STATUS_DROP:STATUS_DISCARD];
        if (value[STATUS_DISCARD]) model.flag_discard = 0;
        if (value[STATUS_REPEAT]) model.flag_repeat = 0;
        if (value[STATUS_DROP]) model.flag_drop = 0;
      end
      REG_BIST: begin
        if (value[0]) begin
          if (shadow_running || shadow_armed || shadow_bist)
            expected_sticky[STATUS_BISTREJ] = 1;
          else
            shadow_bist = 1;
        end
      end
      REG_SOFT_RESET: begin
        if (value[0]) shadow_core_reset();
        if (value[2]) return 1;
      end
      REG_TBLSEL: begin
        table_select = value[2:0];
        table_word = 0;
      end
      REG_TBLADDR: begin
        table_address = value[9:0];
        table_word = 0;
      end
      REG_TBLDATA: begin
        if (table_blocked()) begin
          expected_sticky[STATUS_TBLERR] = 1;
        end else begin
          table_stage[16 * table_word +: 16] = value;
          stage_known[table_word] = 1;
          if (table_word == entry_words(table_select) - 1)
            table_store(table_stage);
        end
        table_advance();
      end
      default: begin
        if (address >= REG_START0 && address <= REG_DUTY1)
          shadow_reg[address] = (address == REG_OFFSET) ? (value & 16'h3FFF) : value;
      end
    endcase
    return 0;
  endfunction

  function bit [6:0] next_address(bit [6:0] address);
    return (address == REG_TBLDATA) ? address : address + 7'd1;
  endfunction

  // SPI HOST
  real spi_half = 25.0;                  // half a spi_sck period, 20 MHz
  real spi_phase = 2.4;
  real spi_tail = 25.0;
  real spi_gap = 50.0;
  bit  miso_check = 1;
  bit  miso_bits [$];

  // Frames start on a 25 ns grid offset from the clk edges
  task spi_align();
    longint now_ps;
    longint phase_ps;
    longint target_ps;
    now_ps = longint'($realtime * 1000.0);
    phase_ps = longint'(spi_phase * 1000.0);
    target_ps = ((now_ps - phase_ps + 24999) / 25000) * 25000 + phase_ps;
    if (target_ps > now_ps)
      #(real'(target_ps - now_ps) / 1000.0);
  endtask

  // SPI HOST IN TEST MODE
  // In test mode the SPI logic runs on clk. The host changes spi_mosi and
  // spi_csn at the falling edge of clk and samples spi_miso before the
  // rising edge. Each frame sets test_mode with its first bit and clears it
  // with spi_csn high after its last, so the bit counter starts from 0 in
  // every frame whether or not spi_csn clears it in test mode. With
  // leave_test_mode clear the frame ends in test mode, and with
  // release_reset set rst_n rises together with the first bit.
  bit clocked = 0;
  bit leave_test_mode = 1;
  bit release_reset = 0;

  task clocked_frame(input bit mosi_bits [$], input int edges);
    miso_bits.delete();
    @(negedge pins.clk);
    if (release_reset)
      pins.rst_n = 1;
    release_reset = 0;
    pins.spi_csn = 0;
    pins.test_mode = 1;
    for (int k = 1; k <= edges; k++) begin
      if (k > 1)
        @(negedge pins.clk);
      pins.spi_mosi = (k <= mosi_bits.size()) ? mosi_bits[k - 1] : 1'b0;
      miso_bits.push_back(pins.spi_miso);
    end
    @(negedge pins.clk);
    pins.spi_csn = 1;
    pins.spi_mosi = 0;
    if (leave_test_mode)
      pins.test_mode = 0;
  endtask

  task spi_frame(input bit mosi_bits [$], input int edges);
    logic early;
    logic late;
    if (clocked) begin
      clocked_frame(mosi_bits, edges);
      return;
    end
    miso_bits.delete();
    spi_align();
    pins.spi_csn = 0;
    for (int k = 1; k <= edges; k++) begin
      pins.spi_mosi = (k <= mosi_bits.size()) ? mosi_bits[k - 1] : 1'b0;
      #(spi_half - 20.0);
      early = pins.spi_miso;
      #19.9;
      late = pins.spi_miso;
      #0.1;
      pins.spi_sck = 1;
      if (miso_check && k > 1 && early !== late)
        fail($sformatf("MISO changed less than 20 ns before rising edge %0d", k));
      miso_bits.push_back(late);
      #(spi_half);
      pins.spi_sck = 0;
    end
    #(spi_tail);
    pins.spi_csn = 1;
    pins.spi_mosi = 0;
    #(spi_gap);
  endtask

  function bit [15:0] miso_word(int edge_first);
    bit [15:0] value;
    for (int i = 0; i < 16; i++)
      value = {value[14:0], miso_bits[edge_first - 1 + i]};
    return value;
  endfunction

  function void check_miso_low(int first, int last, string where);
    int high;
    high = 0;
    for (int k = first; k <= last; k++)
      if (miso_bits[k - 1] !== 1'b0) high++;
    if (high > 0)
      fail($sformatf("MISO is not 0 at %0d rising edges of %s", high, where));
  endfunction

  // A write frame; cut_bits shortens it by that many edges
  task spi_write(bit [6:0] address, logic [15:0] words [$], int cut_bits = 0, bit shadow = 1);
    bit        bits [$];
    int        edges;
    int        complete;
    bit [6:0]  target;
    bit        dropping;
    for (int i = 7; i >= 0; i--) bits.push_back(i == 7 ? 1'b0 : address[i]);
    foreach (words[w])
      for (int i = 15; i >= 0; i--) bits.push_back(words[w][i]);
    edges = 8 + 16 * words.size() - cut_bits;
    spi_frame(bits, edges);
    if (miso_check)
      check_miso_low(2, edges, "a write frame");
    if (!shadow) return;
    complete = (edges >= 8) ? (edges - 8) / 16 : 0;
    target = address;
    dropping = 0;
    for (int i = 0; i < complete; i++) begin
      if (!dropping)
        dropping = shadow_write(target, words[i]);
      target = next_address(target);
    end
  endtask

  // A read frame of count words; the frame may run longer (extra_bits)
  // or shorter (negative extra_bits) than the words
  task spi_read(bit [6:0] address, int count, output logic [15:0] words [$],
                input bit check = 1, input int extra_bits = 0, input bit shadow = 1);
    bit        bits [$];
    int        edges;
    int        requests;
    bit [6:0]  target;
    bit [15:0] value;
    bit        known;
    bit [15:0] expected [$];
    bit        expected_known [$];
    for (int i = 7; i >= 0; i--) bits.push_back(i == 7 ? 1'b1 : address[i]);
    edges = 16 + 16 * count + extra_bits;
    spi_frame(bits, edges);
    words.delete();
    for (int i = 0; i < count && 32 + 16 * i <= edges; i++)
      words.push_back(miso_word(17 + 16 * i));
    if (miso_check)
      check_miso_low(2, (edges < 16) ? edges : 16, "the command and dummy bytes");
    if (!shadow) return;
    requests = (edges >= 8 ? 1 : 0) + (edges >= 16 ? 1 + (edges - 16) / 16 : 0);
    target = address;
    for (int i = 0; i < requests; i++) begin
      shadow_read(target, value, known);
      expected.push_back(value);
      expected_known.push_back(known);
      target = next_address(target);
    end
    if (check)
      foreach (words[i])
        if (expected_known[i] && words[i] !== expected[i])
          fail($sformatf("read of %02h word %0d: expected %04h, seen %04h", address, i, expected[i], words[i]));
  endtask

  task write_reg(bit [6:0] address, bit [15:0] value);
    spi_write(address, '{value});
  endtask

  task read_reg(bit [6:0] address, output bit [15:0] value, input bit check = 1);
    logic [15:0] words [$];
    spi_read(address, 1, words, check);
    value = words[0];
  endtask

  task expect_reg(bit [6:0] address, bit [15:0] expected, string what);
    bit [15:0] value;
    read_reg(address, value, 0);
    if (value !== expected)
      fail($sformatf("%s: register %02h expected %04h, seen %04h", what, address, expected, value));
  endtask

  // Reads every register from ID to DUTY1 and compares with the shadow
  task check_registers();
    logic [15:0] words [$];
    spi_read(REG_ID, REG_DUTY1 + 1, words);
  endtask

  // FIFO events of the model that the design surely has seen; the model
  // may add events while a read or a stop is on its way to the core
  bit [2:0] fifo_sure = 0;

  function bit [2:0] fifo_flags();
    return {model.flag_drop, model.flag_repeat, model.flag_discard};
  endfunction

  task check_status(string what);
    bit [15:0] value;
    bit [15:0] expected;
    bit [2:0]  sure;
    bit [2:0]  possible;
    sure = model.running ? fifo_flags() : fifo_sure;
    read_reg(REG_STATUS, value, 0);
    possible = fifo_flags();
    expected = expected_sticky;
    expected[STATUS_RUNNING] = shadow_running;
    expected[STATUS_ARMED] = shadow_armed;
    expected[STATUS_BISTBUSY] = shadow_bist;
    expected[STATUS_DROP:STATUS_DISCARD] = value[STATUS_DROP:STATUS_DISCARD];
    if (value !== expected || (sure & ~value[STATUS_DROP:STATUS_DISCARD]) != 0 ||
        (value[STATUS_DROP:STATUS_DISCARD] & ~possible) != 0)
      fail($sformatf("%s: STATUS expected %04h with FIFO bits from %b to %b, seen %04h",
                     what, expected, sure, possible, value));
  endtask

  task clear_status();
    write_reg(REG_STATUS, 16'h3F00);
  endtask

  // TABLE WINDOW
  task select_table(bit [2:0] select, bit [9:0] address);
    spi_write(REG_TBLSEL, '{16'(select), 16'(address)});
  endtask

  task write_entries(bit [2:0] select, bit [9:0] address, bit [47:0] entries [$]);
    logic [15:0] words [$];
    foreach (entries[i])
      for (int w = 0; w < entry_words(select); w++)
        words.push_back(entries[i][16 * w +: 16]);
    select_table(select, address);
    spi_write(REG_TBLDATA, words);
  endtask

  task read_entries(bit [2:0] select, bit [9:0] address, int count);
    logic [15:0] words [$];
    select_table(select, address);
    spi_read(REG_TBLDATA, count * entry_words(select), words);
  endtask

  // TABLE CONTENTS
  function int sine_sample(int index);
    return int'($floor(65535.0 * $sin(TWO_PI * real'(index) / 4096.0) + 0.5));
  endfunction

  // rough adds negative slopes and entries that clip at both ends
  function bit [47:0] sine_entry(int index, bit rough);
    int sample;
    int slope;
    sample = sine_sample(index);
    slope = sine_sample(index + 1) - sample;
    if (rough && $urandom_range(0, 7) == 0) begin
      case ($urandom_range(0, 2))
        0: begin
          sample = 65535 - $urandom_range(0, 40);
          slope = $urandom_range(200, 32767);
        end
        1: begin
          sample = $urandom_range(0, 40);
          slope = -$urandom_range(200, 32768);
        end
        default: slope = int'($urandom_range(0, 65535)) - 32768;
      endcase
    end
    return {16'd0, 16'(sample), 16'(slope)};
  endfunction

  function bit [47:0] log_entry(int index);
    int mantissa;
    int following;
    int slope;
    mantissa = int'($floor(1048576.0 * ($pow(2.0, real'(index) / 256.0) - 1.0) + 0.5));
    following = (index == 255) ? 1048576 : int'($floor(1048576.0 * ($pow(2.0, real'(index + 1) / 256.0) - 1.0) + 0.5));
    slope = (following - mantissa + 1) / 2;
    return {16'd0, 20'(mantissa), 12'(slope)};
  endfunction

  task load_sine_tables(bit rough, int lane1_changes);
    bit [47:0] entries [$];
    bit [9:0]  address;
    for (int i = 0; i < 1024; i++)
      entries.push_back(sine_entry(i, rough));
    write_entries(TABLE_SINES, 0, entries);
    for (int i = 0; i < lane1_changes; i++) begin
      address = 10'($urandom_range(0, 1023));
      write_entries(TABLE_SINE1, address, '{sine_entry(int'(address) ^ 16, 1)});
    end
  endtask

  task load_log_tables(int lane1_changes);
    bit [47:0] entries [$];
    bit [47:0] entry;
    bit [9:0]  address;
    for (int i = 0; i < 256; i++)
      entries.push_back(log_entry(i));
    write_entries(TABLE_LOGS, 0, entries);
    for (int i = 0; i < lane1_changes; i++) begin
      address = 10'($urandom_range(0, 255));
      entry = log_entry(int'(address));
      entry[31:12] = entry[31:12] + 20'($urandom_range(1, 4000));
      write_entries(TABLE_LOG1, address, '{entry});
    end
  endtask

  task load_random_entries(bit [2:0] select, int first, int count);
    bit [47:0] entries [$];
    for (int i = 0; i < count; i++)
      entries.push_back({$urandom, $urandom});
    write_entries(select, 10'(first), entries);
  endtask

  // RUN CONTROL
  localparam bit [15:0] TRIGPOL = 16'h4000;

  function bit [15:0] ctrl_word(int fmode, int endmode = 0, bit pwm = 0, bit listtrig = 0,
                              int fmsrc = 0, int pmsrc = 0, int amsrc = 0);
    return 16'((fmode << 2) | (endmode << 4) | (int'(pwm) << 6) | (int'(listtrig) << 7) |
               (fmsrc << 8) | (pmsrc << 10) | (amsrc << 12));
  endfunction

  function run_config default_config();
    run_config cfg;
    cfg.ctrl = 0;
    cfg.start = 0;
    cfg.stop = 0;
    cfg.rate = 0;
    cfg.dwell = 0;
    cfg.list_first = 0;
    cfg.list_last = 0;
    cfg.fsk_a = 0;
    cfg.fsk_b = 0;
    cfg.osc_freq = 0;
    cfg.fm_depth = 0;
    cfg.pm_depth = 0;
    cfg.am_depth = 0;
    cfg.ampl = 16'hFFFF;
    cfg.offset = 0;
    cfg.duty = 32'h8000_0000;
    return cfg;
  endfunction

  // A sweep from start to stop in about segment samples
  function void set_sweep(ref run_config cfg, input bit [47:0] start, input bit [47:0] stop, input int segment);
    longint span;
    cfg.start = start;
    cfg.stop = stop;
    span = longint'(stop) - longint'(start);
    cfg.rate = 48'(span / (2 * segment));
  endfunction

  function void apply_config(run_config cfg);
    model.ctrl = cfg.ctrl;
    model.start_word = cfg.start;
    model.stop_word = cfg.stop;
    model.rate_word = cfg.rate;
    model.dwell = cfg.dwell;
    model.list_first = cfg.list_first;
    model.list_last = cfg.list_last;
    model.fsk_a = cfg.fsk_a;
    model.fsk_b = cfg.fsk_b;
    model.osc_freq = cfg.osc_freq;
    model.fm_depth = cfg.fm_depth;
    model.pm_depth = cfg.pm_depth;
    model.am_depth = cfg.am_depth;
    model.ampl = cfg.ampl;
    model.offset = cfg.offset;
    model.duty = cfg.duty;
  endfunction

  // The offset code changes at an edge the bench cannot know, so the
  // check pauses while OFFSET is written.
  task write_config(run_config cfg);
    logic [15:0] words [$];
    words = '{cfg.start[15:0], cfg.start[31:16], cfg.start[47:32],
              cfg.stop[15:0], cfg.stop[31:16], cfg.stop[47:32],
              cfg.rate[15:0], cfg.rate[31:16], cfg.rate[47:32],
              cfg.dwell[15:0], cfg.dwell[31:16],
              {cfg.list_last, cfg.list_first}, {cfg.fsk_b, cfg.fsk_a},
              cfg.osc_freq[15:0], cfg.osc_freq[31:16],
              cfg.fm_depth[15:0], cfg.fm_depth[31:16],
              cfg.pm_depth, cfg.am_depth, cfg.ampl, {2'b00, cfg.offset},
              cfg.duty[15:0], cfg.duty[31:16]};
    check_enable = 0;
    spi_write(REG_START0, words);
    apply_config(cfg);
    wait_cycles(4);
    check_enable = 1;
  endtask

  task arm(bit [15:0] ctrl);
    write_reg(REG_CTRL, ctrl | 16'h0002);
    wait_cycles(6);
  endtask

  // Drives trig to its active level half a cycle before edge t, so S = t + 3
  task trigger_run();
    bit polarity;
    polarity = shadow_ctrl[CTRL_TRIGPOL];
    @(negedge pins.clk);
    pins.trig = !polarity;
    model.start_run(edge_count + 4);
    shadow_running = 1;
    shadow_armed = 0;
    repeat (3) @(negedge pins.clk);
    pins.trig = polarity;
    repeat (2) @(negedge pins.clk);
  endtask

  // The model runs on until the stop has surely reached the core
  task stop_run();
    check_enable = 0;
    fifo_sure = fifo_flags();
    write_reg(REG_CTRL, shadow_ctrl & 16'hFFFC);
    alternatives.delete();
    model.stop_run();
    wait_cycles(4);
    check_enable = 1;
  endtask

  task start_checked_run(run_config cfg);
    write_config(cfg);
    arm(cfg.ctrl);
    trigger_run();
  endtask

  // One run checked word by word for the given number of samples
  task checked_run(run_config cfg, int samples);
    start_checked_run(cfg);
    wait_until_edge(model.first_output_edge() + samples);
    stop_run();
  endtask

  // START BY A WRITE
  // A CTRL write with RUN set starts the run at the edge after the core
  // executes it, which the host cannot know to the cycle. The bench follows
  // one copy of the model for each start edge of a window that opens at the
  // word's 23rd spi_sck edge. With trig_cycles 0 or more an active trig edge
  // of width 3 rises that many cycles after the same spi_sck edge.
  localparam int START_WINDOW = 20;

  task start_by_write(bit [15:0] ctrl, int trig_cycles = -1);
    longint   window_edge;
    dds_model copies [$];
    dds_model copy;
    bit       polarity;
    polarity = shadow_ctrl[CTRL_TRIGPOL];
    fork
      write_reg(REG_CTRL, ctrl | 16'h0001);
      begin
        repeat (23) @(posedge pins.spi_sck);
        window_edge = edge_count;
        for (int delay = 1; delay <= START_WINDOW; delay++) begin
          copy = new model;
          copy.ctrl = {1'b0, ctrl[14:2], 2'b00};
          copy.start_run(window_edge + delay);
          copies.push_back(copy);
        end
        model = copies.pop_front();
        alternatives = copies;
        if (trig_cycles >= 0) begin
          repeat (trig_cycles + 1) @(negedge pins.clk);
          pins.trig = !polarity;
          repeat (3) @(negedge pins.clk);
          pins.trig = polarity;
        end
      end
    join
    shadow_running = 1;
    shadow_armed = 0;
    wait_until_edge(window_edge + START_WINDOW + model.sample_delay() + 12);
    $display("start by write: edge %0d after the word's 23rd spi_sck edge, %0d fitting copies",
             model.start_edge - window_edge, alternatives.size() + 1);
    alternatives.delete();
  endtask

  // trig activity during a run: FSK key levels or list steps
  bit trig_toggling = 0;

  task toggle_trig(int shortest, int longest);
    while (trig_toggling) begin
      @(negedge pins.clk);
      pins.trig = ~pins.trig;
      repeat ($urandom_range(shortest, longest) - 1) @(negedge pins.clk);
    end
    pins.trig = 0;
  endtask

  // Active edges of trig from shortest to longest cycles apart
  task step_trig(int pulses, int shortest, int longest);
    int high;
    int period;
    bit polarity;
    polarity = shadow_ctrl[CTRL_TRIGPOL];
    for (int i = 0; i < pulses; i++) begin
      period = $urandom_range(shortest, longest);
      high = $urandom_range(2, period - 2);
      pins.trig = !polarity;
      repeat (high) @(negedge pins.clk);
      pins.trig = polarity;
      repeat (period - high) @(negedge pins.clk);
    end
  endtask

  function bit [47:0] random48();
    return {$urandom, $urandom};
  endfunction

  function bit [13:0] random_offset(int span);
    return 14'($urandom_range(0, 2 * span) - span);
  endfunction

  // START OF EVERY RUN
  task power_on();
    forget_tables();
    shadow_core_reset();
    // From a random start, an asynchronous clear only acts on its edge in
    // simulation, so spi_csn and rst_n fall after time 0, before the first
    // clk edge, and an empty frame follows the release for the bit counter.
    #0.5;
    pins.spi_csn = 1;
    #0.5;
    pins.rst_n = 0;
    #200;
    pins.rst_n = 1;
    #100;
    pins.spi_csn = 0;
    #50;
    pins.spi_csn = 1;
    wait_cycles(6);
    check_enable = 1;
    // the FIFO write side starts after the read side is out of reset
    wait_cycles(100);
  endtask

  // TEST LINEAR
  task test_linear();
    run_config cfg;
    bit [47:0] low;
    bit [47:0] high;

    cycle_budget = 420000;
    load_sine_tables(1, 48);

    // restart, rising
    cfg = default_config();
    cfg.ctrl = ctrl_word(0, 0);
    cfg.ampl = 16'($urandom_range(30000, 65535));
    cfg.offset = random_offset(1500);
    low = random48() >> 2;
    set_sweep(cfg, low, low + (random48() >> 3), 90);
    checked_run(cfg, 500);

    // reverse, falling from a high start
    cfg = default_config();
    cfg.ctrl = ctrl_word(0, 1);
    cfg.ampl = 16'($urandom_range(1000, 65535));
    cfg.offset = random_offset(3000);
    high = random48() | 48'h8000_0000_0000;
    set_sweep(cfg, high, high - (random48() >> 2), 70);
    checked_run(cfg, 600);

    // hold, rising and falling
    cfg = default_config();
    cfg.ctrl = ctrl_word(0, 2);
    set_sweep(cfg, 48'h0100_0000_0000, 48'h3000_0000_0000, 120);
    checked_run(cfg, 400);
    cfg.ctrl = ctrl_word(0, 3);
    set_sweep(cfg, 48'hE000_0000_0000, 48'h9000_0000_0000, 80);
    checked_run(cfg, 300);

    // constant frequency
    cfg = default_config();
    cfg.ctrl = ctrl_word(0, 0);
    cfg.start = random48();
    cfg.stop = 0;
    cfg.rate = 0;
    cfg.ampl = 16'($urandom_range(0, 65535));
    checked_run(cfg, 300);

    // top of the word range: the step beyond 2^48 passes STOP
    cfg = default_config();
    cfg.ctrl = ctrl_word(0, 0);
    cfg.start = 48'hFF00_0000_0000;
    cfg.stop = 48'hFFFF_FFFF_FFFF;
    cfg.rate = 48'h0003_3333_3333;
    checked_run(cfg, 300);

    // the most negative and the most positive RATE, whose double step
    // passes either bound at once
    cfg.ctrl = ctrl_word(0, 1);
    cfg.start = 48'h9000_0000_0000;
    cfg.stop = 48'h2000_0000_0000;
    cfg.rate = 48'h8000_0000_0000;
    checked_run(cfg, 200);
    cfg.ctrl = ctrl_word(0, 0);
    cfg.start = 48'h1000_0000_0000;
    cfg.stop = 48'hC000_0000_0000;
    cfg.rate = 48'h7FFF_FFFF_FFFF;
    checked_run(cfg, 200);

    // reverse with a falling first segment, clipped at the top
    cfg = default_config();
    cfg.ctrl = ctrl_word(0, 1);
    set_sweep(cfg, 48'h4000_0000_0000, 48'h1000_0000_0000, 45);
    cfg.ampl = 16'hFFFF;
    cfg.offset = 14'd6000;
    checked_run(cfg, 400);

    // and clipped at the bottom
    cfg.offset = -14'sd6000;
    cfg.ctrl = ctrl_word(0, 0);
    checked_run(cfg, 200);

    // PWM on a reverse sweep and at constant frequency
    cfg = default_config();
    cfg.ctrl = ctrl_word(0, 1, 1);
    cfg.duty = $urandom;
    cfg.ampl = 16'($urandom_range(0, 65535));
    cfg.offset = random_offset(2000);
    set_sweep(cfg, 48'h0040_0000_0000, 48'h2000_0000_0000, 100);
    checked_run(cfg, 500);
    cfg.ctrl = ctrl_word(0, 0, 1);
    cfg.start = 48'h0123_4567_89AB;
    cfg.rate = 0;
    cfg.duty = 0;
    checked_run(cfg, 100);
    cfg.duty = 32'hFFFF_FFFF;
    checked_run(cfg, 100);
  endtask

  // TEST LOG
  task test_log();
    run_config cfg;

    cycle_budget = 420000;
    load_log_tables(24);
    load_sine_tables(0, 16);

    // every exponent from 4 to 47, up and down
    cfg = default_config();
    cfg.ctrl = ctrl_word(1, 1);
    cfg.ampl = 16'($urandom_range(40000, 65535));
    cfg.offset = random_offset(500);
    set_sweep(cfg, 48'h1000_0000_0000 + (random48() >> 8), 48'hBF00_0000_0000 + (random48() >> 8), 700);
    checked_run(cfg, 1600);

    // falling restart sweep
    cfg.ctrl = ctrl_word(1, 0);
    set_sweep(cfg, 48'h7C00_0000_0000 + (random48() >> 7), 48'h3000_0000_0000 + (random48() >> 7), 150);
    checked_run(cfg, 500);

    // hold at the top, PWM
    cfg.ctrl = ctrl_word(1, 2, 1);
    cfg.duty = $urandom;
    set_sweep(cfg, 48'h8000_0000_0000, 48'hB4FF_0000_0000, 200);
    checked_run(cfg, 600);
  endtask

  // TEST HOP
  task test_hop();
    run_config cfg;

    cycle_budget = 300000;
    load_sine_tables(0, 16);
    load_random_entries(TABLE_HOP, 0, 3);
    load_random_entries(TABLE_HOP, 10, 8);
    load_random_entries(TABLE_HOP, 40, 2);
    load_random_entries(TABLE_HOP, 50, 1);
    load_random_entries(TABLE_HOP, 254, 2);

    // DWELL 6 over FIRST 10 to LAST 17
    cfg = default_config();
    cfg.ctrl = ctrl_word(2);
    cfg.list_first = 10;
    cfg.list_last = 17;
    cfg.dwell = 6;
    cfg.ampl = 16'($urandom_range(20000, 65535));
    cfg.offset = random_offset(1000);
    checked_run(cfg, 400);

    // DWELL below 4, and a list that wraps through 255
    cfg.list_first = 254;
    cfg.list_last = 2;
    for (int dwell = 0; dwell < 4; dwell++) begin
      cfg.dwell = dwell;
      checked_run(cfg, 80);
    end

    // DWELL above 16 bits, and one entry only
    cfg.dwell = 32'h0001_0000;
    cfg.list_first = 12;
    cfg.list_last = 17;
    checked_run(cfg, 200);
    cfg.dwell = 5;
    cfg.list_first = 50;
    cfg.list_last = 50;
    checked_run(cfg, 60);

    // list stepped by trig
    cfg.ctrl = ctrl_word(2, 0, 0, 1);
    cfg.list_first = 10;
    cfg.list_last = 17;
    cfg.dwell = 5;
    start_checked_run(cfg);
    wait_cycles(20);
    step_trig(40, 4, 12);
    step_trig(20, 6, 30);
    wait_cycles(40);
    stop_run();

    // FSK keyed by the trig level
    cfg.ctrl = ctrl_word(3);
    cfg.fsk_a = 40;
    cfg.fsk_b = 41;
    start_checked_run(cfg);
    trig_toggling = 1;
    fork
      toggle_trig(2, 9);
    join_none
    wait_cycles(600);
    trig_toggling = 0;
    wait_cycles(40);
    stop_run();
    cfg.fsk_a = 255;
    cfg.fsk_b = 0;
    cfg.ctrl = ctrl_word(3, 0, 1);
    cfg.duty = $urandom;
    start_checked_run(cfg);
    trig_toggling = 1;
    fork
      toggle_trig(2, 5);
    join_none
    wait_cycles(300);
    trig_toggling = 0;
    wait_cycles(40);
    stop_run();
  endtask

  // TEST MODINT
  task test_modint();
    run_config cfg;
    bit [31:0] slow_up;
    bit [31:0] slow_down;

    cycle_budget = 420000;
    load_sine_tables(1, 16);
    load_random_entries(TABLE_SHAPE, 0, 256);
    load_random_entries(TABLE_SHAPE, 768, 256);

    // The oscillator stays in the loaded shape entries for the run
    slow_up = 32'h0019_0000;
    slow_down = -32'sh0019_0000;

    cfg = default_config();
    set_sweep(cfg, 48'h0800_0000_0000, 48'h2800_0000_0000, 150);
    cfg.ampl = 16'($urandom_range(30000, 65535));
    cfg.offset = random_offset(800);

    // each source alone
    cfg.ctrl = ctrl_word(0, 1, 0, 0, 1, 0, 0);
    cfg.osc_freq = slow_up;
    cfg.fm_depth = $urandom_range(1, 32'h00FF_FFFF) << $urandom_range(0, 8);
    checked_run(cfg, 560);
    cfg.ctrl = ctrl_word(0, 1, 0, 0, 0, 1, 0);
    cfg.osc_freq = slow_down;
    cfg.pm_depth = 16'($urandom_range(1, 65535));
    checked_run(cfg, 560);
    cfg.ctrl = ctrl_word(0, 1, 0, 0, 0, 0, 1);
    cfg.osc_freq = slow_up;
    cfg.am_depth = 16'($urandom_range(1, 65535));
    checked_run(cfg, 560);

    // all three, then full depths, then code 3 as off
    cfg.ctrl = ctrl_word(0, 1, 0, 0, 1, 1, 1);
    cfg.osc_freq = slow_down;
    cfg.fm_depth = $urandom;
    cfg.pm_depth = 16'($urandom);
    cfg.am_depth = 16'($urandom);
    checked_run(cfg, 560);
    cfg.osc_freq = slow_up;
    cfg.fm_depth = 32'hFFFF_FFFF;
    cfg.pm_depth = 16'hFFFF;
    cfg.am_depth = 16'hFFFF;
    cfg.ampl = 16'hFFFF;
    checked_run(cfg, 560);
    cfg.ctrl = ctrl_word(0, 1, 0, 0, 3, 1, 3);
    cfg.osc_freq = slow_down;
    checked_run(cfg, 300);
    cfg.ctrl = ctrl_word(0, 1, 1, 0, 1, 3, 1);
    cfg.duty = $urandom;
    checked_run(cfg, 300);
  endtask

  // TEST MODEXT
  task test_modext();
    run_config cfg;

    cycle_budget = 400000;
    load_sine_tables(1, 16);

    cfg = default_config();
    set_sweep(cfg, 48'h0400_0000_0000, 48'h1C00_0000_0000, 200);
    cfg.ampl = 16'($urandom_range(30000, 65535));
    cfg.offset = random_offset(800);
    cfg.fm_depth = $urandom_range(1, 32'h00FF_FFFF);
    cfg.pm_depth = 16'($urandom_range(1, 65535));
    cfg.am_depth = 16'($urandom_range(1, 65535));

    // each source alone
    adc_pattern = 1;
    cfg.ctrl = ctrl_word(0, 1, 0, 0, 2, 0, 0);
    checked_run(cfg, 700);
    adc_pattern = 2;
    cfg.ctrl = ctrl_word(0, 1, 0, 0, 0, 2, 0);
    checked_run(cfg, 700);
    adc_pattern = 3;
    cfg.ctrl = ctrl_word(0, 1, 0, 0, 0, 0, 2);
    checked_run(cfg, 700);

    // all three, full scale steps that saturate the interpolator
    cfg.ctrl = ctrl_word(0, 1, 0, 0, 2, 2, 2);
    cfg.fm_depth = $urandom;
    cfg.am_depth = 16'hFFFF;
    checked_run(cfg, 900);
    adc_pattern = 4;
    cfg.ctrl = ctrl_word(1, 1, 0, 0, 2, 2, 2);
    load_log_tables(0);
    set_sweep(cfg, 48'h6000_0000_0000, 48'h9000_0000_0000, 300);
    checked_run(cfg, 900);
    adc_pattern = 1;
    cfg.ctrl = ctrl_word(0, 0, 1, 0, 2, 2, 2);
    cfg.duty = $urandom;
    checked_run(cfg, 500);

    // a stop that arms again and a trigger soon after it: the second run
    // starts from a drained FIFO, x at 0 and a clear delay line
    cfg.ctrl = ctrl_word(0, 1, 0, 0, 2, 2, 2);
    start_checked_run(cfg);
    wait_until_edge(model.first_output_edge() + 400);
    check_enable = 0;
    write_reg(REG_CTRL, cfg.ctrl | 16'h0002);
    model.stop_run();
    trigger_run();
    check_enable = 1;
    wait_until_edge(model.first_output_edge() + 400);
    stop_run();
  endtask

  // TEST SPI
  task test_spi();
    logic [15:0] words [$];
    bit [47:0]   entries [$];
    run_config   cfg;
    bit [6:0]    unmapped [7] = '{7'h05, 7'h06, 7'h07, 7'h1F, 7'h23, 7'h40, 7'h7D};
    real         spi_rates [2] = '{100.0, 500.0};

    cycle_budget = 1400000;

    // reset values, then every register with three patterns
    check_registers();
    expect_reg(REG_STATUS, 16'h0000, "STATUS after reset");
    expect_reg(REG_BIST, 16'h0000, "BIST after reset");
    spi_read(REG_TBLSEL, 2, words);
    for (int pattern = 0; pattern < 3; pattern++) begin
      words.delete();
      for (int address = REG_START0; address <= REG_DUTY1; address++)
        words.push_back(pattern == 0 ? 16'hFFFF : pattern == 1 ? 16'h0000 : 16'($urandom));
      check_enable = 0;
      spi_write(REG_START0, words);
      check_registers();
      model.offset = shadow_reg[REG_OFFSET][13:0];
      wait_cycles(4);
      check_enable = 1;
    end
    write_reg(REG_CTRL, 16'h3FFC);
    expect_reg(REG_CTRL, 16'h3FFC, "CTRL fields");
    write_reg(REG_CTRL, 16'h0000);
    write_reg(REG_SOFT_RESET, 16'h0000);
    expect_reg(REG_SOFT_RESET, 16'h0000, "SOFT_RESET reads 0");
    write_reg(REG_ID, 16'h1234);

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 16'($urandom) | 16'h0001);
      spi_read(unmapped[i], 1, words);
    end
    check_registers();

    // addresses above 0x3F leave the registers at their low six bits alone
    spi_write(7'h48, '{16'($urandom), 16'($urandom), 16'($urandom)});
    spi_write(7'h5B, '{16'($urandom), 16'($urandom)});
    spi_write(7'h61, '{16'($urandom) | 16'h0001});
    spi_write(7'h62, '{16'($urandom), 16'($urandom)});
    spi_write(7'h7F, '{16'($urandom)});
    spi_read(7'h48, 3, words);
    spi_read(7'h5B, 2, words);
    spi_read(7'h60, 3, words);
    spi_read(7'h7F, 1, words);
    check_registers();
    spi_read(REG_TBLSEL, 2, words);

    write_reg(REG_STATUS, 16'hFFFF);
    check_status("STATUS after writing ones");

    // every table in full over both-lane writes, read back lane 0
    entries.delete();
    for (int i = 0; i < 1024; i++) entries.push_back(random48());
    write_entries(TABLE_SINES, 0, entries);
    read_entries(TABLE_SINE0, 0, 1024);
    read_entries(TABLE_SINE1, 10'h3F0, 16);
    entries.delete();
    for (int i = 0; i < 256; i++) entries.push_back(random48());
    write_entries(TABLE_LOGS, 0, entries);
    read_entries(TABLE_LOGS, 0, 256);
    read_entries(TABLE_LOG1, 100, 20);
    entries.delete();
    for (int i = 0; i < 1024; i++) entries.push_back(random48());
    write_entries(TABLE_SHAPE, 0, entries);
    read_entries(TABLE_SHAPE, 0, 1024);
    entries.delete();
    for (int i = 0; i < 256; i++) entries.push_back(random48());
    write_entries(TABLE_HOP, 0, entries);
    read_entries(TABLE_HOP, 0, 256);

    // single lanes after a both-lane write
    load_random_entries(TABLE_SINE1, 500, 40);
    load_random_entries(TABLE_SINE0, 520, 40);
    read_entries(TABLE_SINE0, 490, 80);
    read_entries(TABLE_SINE1, 490, 80);
    read_entries(TABLE_SINES, 490, 80);
    load_random_entries(TABLE_LOG1, 250, 6);
    load_random_entries(TABLE_LOG0, 0, 4);
    read_entries(TABLE_LOG0, 248, 12);
    read_entries(TABLE_LOG1, 248, 12);

    // TBLADDR wraps at 1024; the 256-entry tables use bits 7:0
    load_random_entries(TABLE_SHAPE, 1022, 4);
    read_entries(TABLE_SHAPE, 1020, 8);
    load_random_entries(TABLE_HOP, 10'h2FE, 3);
    read_entries(TABLE_HOP, 10'h0FE, 3);
    read_entries(TABLE_HOP, 10'h1FE, 3);
    spi_read(REG_TBLSEL, 2, words);
    load_random_entries(TABLE_LOG0, 10'h3FF, 2);
    read_entries(TABLE_LOG0, 10'h0FF, 2);

    // every kind of entry written after a read, and entries that mix
    // writes and reads, whose later words return the staging register
    for (int select = 0; select < 8; select++) begin
      load_random_entries(3'(select), 600, 4);
      read_entries(3'(select), 600, 1);
      load_random_entries(3'(select), 602, 1);
      read_entries(3'(select), 601, 2);
      for (int written = 1; written < entry_words(3'(select)); written++) begin
        words.delete();
        for (int w = 0; w < written; w++)
          words.push_back(16'($urandom));
        read_entries(3'(select), 603, 1);
        write_reg(REG_TBLADDR, 604);
        spi_write(REG_TBLDATA, words);
        spi_read(REG_TBLDATA, entry_words(3'(select)) - written, words);
      end
    end

    // a TBLADDR or TBLSEL write restarts the entry at its first word
    select_table(TABLE_HOP, 77);
    spi_write(REG_TBLDATA, '{16'hAAAA, 16'hBBBB});
    write_reg(REG_TBLADDR, 78);
    load_random_entries(TABLE_HOP, 78, 1);
    spi_write(REG_TBLDATA, '{16'h1111});
    write_reg(REG_TBLSEL, TABLE_HOP);
    spi_write(REG_TBLDATA, '{16'h2222, 16'h3333, 16'h4444});
    spi_read(REG_TBLADDR, 1, words);
    read_entries(TABLE_HOP, 76, 5);
    select_table(TABLE_LOG0, 30);
    spi_read(REG_TBLDATA, 1, words, 1, -15);
    write_reg(REG_TBLADDR, 31);
    spi_read(REG_TBLDATA, 1, words);
    spi_read(REG_TBLADDR, 1, words);

    // read requests ahead of the shifted words, and cut-short reads
    select_table(TABLE_SHAPE, 200);
    spi_read(REG_TBLDATA, 3, words);
    spi_read(REG_TBLADDR, 1, words);
    select_table(TABLE_SHAPE, 300);
    spi_read(REG_TBLDATA, 2, words, 1, -20);
    spi_read(REG_TBLDATA, 1, words, 1, -25);
    spi_read(REG_TBLDATA, 1, words, 1, 9);
    spi_read(REG_TBLADDR, 1, words);
    spi_read(REG_ID, 1, words, 1, -30);
    spi_read(REG_ID, 3, words, 1, -7);

    // cut-short writes keep only complete words
    spi_write(REG_START0, '{16'h1357, 16'h2468, 16'h9ABC}, 9);
    spi_write(REG_STOP0, '{16'hCAFE}, 1);
    spi_write(REG_RATE0, '{16'h0F0F}, 17);
    spi_write(REG_DWELL1, '{16'h5A5A, 16'hA5A5}, 16);
    check_registers();

    // back-to-back frames with the shortest gap, on several phases
    for (int phase = 0; phase < 6; phase++) begin
      spi_phase = 2.4 + 0.7 * phase;
      for (int address = REG_START0; address <= REG_DUTY1; address += 3)
        if (address != REG_OFFSET)
          write_reg(7'(address), 16'($urandom));
      check_registers();
    end
    spi_phase = 2.4;

    // table access while armed and while running
    cfg = default_config();
    cfg.ctrl = ctrl_word(0, 0, 1);
    cfg.start = random48();
    cfg.duty = $urandom;
    write_config(cfg);
    arm(cfg.ctrl);
    expect_reg(REG_CTRL, cfg.ctrl | 16'h0002, "CTRL while armed");
    check_status("STATUS while armed");
    load_random_entries(TABLE_HOP, 5, 2);
    read_entries(TABLE_HOP, 5, 2);
    check_status("STATUS after a table access while armed");

    // bits 0 to 2 ignore writes, and a sticky bit clears only on a 1
    write_reg(REG_STATUS, 16'h0007);
    check_status("STATUS after writing the state bits");
    write_reg(REG_STATUS, 16'h3E00);
    check_status("STATUS after writing 1 to the other sticky bits");
    write_reg(REG_STATUS, 16'h0100);
    check_status("STATUS after clearing TBLERR");
    trigger_run();
    expect_reg(REG_CTRL, cfg.ctrl | 16'h0001, "CTRL while running");
    check_status("STATUS while running");
    load_random_entries(TABLE_SINES, 64, 3);
    read_entries(TABLE_SINE1, 64, 3);
    read_entries(TABLE_SHAPE, 1023, 2);
    spi_read(REG_TBLADDR, 1, words);
    check_status("STATUS after table accesses while running");
    stop_run();
    read_entries(TABLE_SINES, 60, 10);
    read_entries(TABLE_SHAPE, 1020, 8);
    read_entries(TABLE_HOP, 3, 6);
    check_status("STATUS after the run");
    clear_status();
    check_status("STATUS after clearing");

    // RUN written while armed starts the run, checked from its first sample
    arm(cfg.ctrl);
    start_by_write(cfg.ctrl);
    wait_cycles(100);
    expect_reg(REG_CTRL, cfg.ctrl | 16'h0001, "CTRL after RUN while armed");
    check_status("STATUS after RUN while armed");
    stop_run();
    expect_reg(REG_CTRL, cfg.ctrl, "CTRL after stop");
    check_status("STATUS stopped");

    // RUN written while stopped
    start_by_write(cfg.ctrl);
    wait_cycles(100);
    stop_run();

    // RUN written while armed, with a trig edge from before to after the
    // core executes it: one run starts at the earlier of the two
    for (int cycles = 0; cycles <= 10; cycles++) begin
      arm(cfg.ctrl);
      start_by_write(cfg.ctrl, cycles);
      wait_cycles(60);
      expect_reg(REG_CTRL, cfg.ctrl | 16'h0001, "CTRL after RUN against a trig edge");
      stop_run();
    end

    // a stop written while armed, with a trig edge around it: the engine
    // ends stopped and no sample reaches the pads
    for (int cycles = 0; cycles <= 10; cycles++) begin
      arm(cfg.ctrl);
      fork
        write_reg(REG_CTRL, cfg.ctrl);
        begin
          repeat (23) @(posedge pins.spi_sck);
          repeat (cycles + 1) @(negedge pins.clk);
          pins.trig = 1;
          repeat (3) @(negedge pins.clk);
          pins.trig = 0;
        end
      join
      wait_cycles(40);
      expect_reg(REG_CTRL, cfg.ctrl, "CTRL after a stop against a trig edge");
    end
    check_status("STATUS stopped");

    // frames at 5 MHz and 1 MHz
    foreach (spi_rates[rate]) begin
      spi_half = spi_rates[rate];
      spi_gap = 2.0 * spi_half;
      random_state();
      check_registers();
      load_random_entries(TABLE_HOP, 40, 2);
      read_entries(TABLE_HOP, 40, 2);
    end
    spi_half = 25.0;
    spi_gap = 50.0;
    check_registers();
  endtask

  // TEST RESETS
  task pulse_rst_n();
    check_enable = 0;
    pins.rst_n = 0;
    #100;
    pins.rst_n = 1;
    forget_tables();
    shadow_core_reset();
    transfer_count = 0;
  endtask

  // The SPI soft reset runs for 16 cycles after its frame, and a frame that
  // starts before it ends is ignored, so spi_csn stays high for 400 ns.
  real spi_reset_gap = 400.0;

  task soft_reset(bit [2:0] domains);
    check_enable = 0;
    if (domains[2]) spi_gap = spi_reset_gap;
    write_reg(REG_SOFT_RESET, 16'(domains));
    spi_gap = 50.0;
  endtask

  task resume_check();
    wait_cycles(30);
    check_enable = 1;
  endtask

  task random_state();
    run_config cfg;
    logic [15:0] words [$];
    for (int address = REG_START0; address <= REG_DUTY1; address++)
      words.push_back(16'($urandom));
    check_enable = 0;
    spi_write(REG_START0, words);
    write_reg(REG_TBLSEL, 16'($urandom_range(0, 7)));
    write_reg(REG_TBLADDR, 16'($urandom_range(0, 1023)));
    spi_write(REG_TBLDATA, '{16'($urandom)});
    model.offset = shadow_reg[REG_OFFSET][13:0];
    wait_cycles(4);
    check_enable = 1;
  endtask

  // An ADC-modulated PWM run, so no sine table is needed after rst_n
  function run_config reset_run_config();
    run_config cfg;
    cfg = default_config();
    cfg.ctrl = ctrl_word(0, 1, 1, 0, 2, 2, 2);
    set_sweep(cfg, 48'h0200_0000_0000, 48'h0A00_0000_0000, 60);
    cfg.fm_depth = 32'h0000_4000;
    cfg.pm_depth = 16'h0400;
    cfg.am_depth = 16'hC000;
    cfg.ampl = 16'hF000;
    cfg.offset = random_offset(500);
    cfg.duty = 32'h6000_0000;
    return cfg;
  endfunction

  task make_parity(bit odd);
    if (transfer_count[0] != odd)
      write_reg(7'h05, 16'h0000);
  endtask

  task test_resets();
    run_config   cfg;
    logic [15:0] words [$];
    bit [15:0]   marker;
    real         delay;

    cycle_budget = 600000;
    adc_pattern = 1;

    // a frame that starts during rst_n is ignored, even if rst_n ends inside it
    check_enable = 0;
    pins.rst_n = 0;
    fork
      spi_write(REG_START0, '{16'h1111}, 0, 0);
      begin
        #300;
        pins.rst_n = 1;
      end
    join
    shadow_core_reset();
    forget_tables();
    transfer_count = 0;
    check_registers();
    resume_check();

    // first frame right after rst_n ends, at the minimum length
    for (int odd = 0; odd < 2; odd++) begin
      random_state();
      make_parity(odd);
      spi_align();
      #24.0;
      pulse_rst_n();
      marker = 16'($urandom);
      spi_phase = 2.4;
      write_reg(REG_DUTY0, marker);
      expect_reg(REG_DUTY0, marker, "first frame after rst_n");
      check_registers();
      check_status("STATUS after rst_n");
      resume_check();
    end

    // an SPI soft reset as the first command after rst_n, then after an even count
    for (int even = 0; even < 2; even++) begin
      pulse_rst_n();
      wait_cycles(5);
      if (even) select_table(TABLE_SHAPE, 10'h155);
      soft_reset(SOFT_SPI);
      check_registers();
      spi_read(REG_TBLSEL, 2, words);
      spi_write(REG_TBLDATA, '{16'h7E57});
      read_entries(TABLE_SHAPE, 10'h155, 1);
      resume_check();
    end

    // each soft reset alone and together, after odd and even counts
    for (int kind = 0; kind < 4; kind++) begin
      for (int odd = 0; odd < 2; odd++) begin
        bit [2:0] domains;
        domains = (kind == 0) ? SOFT_CORE : (kind == 1) ? SOFT_ADC : (kind == 2) ? SOFT_SPI : 3'b111;
        random_state();
        load_random_entries(TABLE_SHAPE, 10'($urandom_range(0, 1000)), 3);
        make_parity(odd);
        soft_reset(domains);
        marker = 16'($urandom);
        write_reg(REG_DUTY0, marker);
        expect_reg(REG_DUTY0, marker, $sformatf("first frame after soft reset %b", domains));
        check_registers();
        check_status($sformatf("STATUS after soft reset %b", domains));
        select_table(TABLE_SHAPE, 10'h2A0);
        spi_write(REG_TBLDATA, '{16'($urandom), 16'($urandom)});
        spi_read(REG_TBLADDR, 1, words);
        read_entries(TABLE_SHAPE, 10'h29F, 4);
        resume_check();
      end
    end

    // words after an SPI soft reset in its frame are dropped; after a
    // core soft reset they are executed in order
    write_reg(REG_START0, 16'h0F0F);
    check_enable = 0;
    spi_write(REG_SOFT_RESET, '{16'(SOFT_SPI), 16'h0, 16'h0, 16'h0, 16'hBEEF});
    check_registers();
    spi_write(REG_SOFT_RESET, '{16'(SOFT_CORE), 16'h0, 16'h0, 16'h0, 16'hBEEF});
    check_registers();
    resume_check();

    // rst_n swept over the cycles of one SPI-to-core transfer
    for (int step = 0; step < 28; step++) begin
      delay = 0.3 + 3.7 * step;
      marker = 16'($urandom);
      fork
        spi_write(REG_START1, '{marker}, 0, 0);
        begin
          wait (pins.spi_csn == 0);
          repeat (24) @(posedge pins.spi_sck);
          #(delay);
          pulse_rst_n();
        end
      join
      write_reg(REG_STOP0, marker ^ 16'hFFFF);
      check_registers();
      resume_check();
    end

    // SPI soft reset released at several points of its own transfer
    for (int step = 0; step < 16; step++) begin
      make_parity(step % 2);
      spi_tail = 25.3 + 9.2 * step;
      soft_reset(SOFT_SPI);
      spi_tail = 25.0;
      select_table(TABLE_SHAPE, 10'(step * 3));
      spi_write(REG_TBLDATA, '{16'($urandom)});
      spi_read(REG_TBLADDR, 1, words);
      resume_check();
    end

    // the frame after a core soft reset at several distances
    for (int step = 0; step < 16; step++) begin
      make_parity(step % 2);
      random_state();
      spi_gap = 50.0 + 6.2 * step;
      soft_reset(SOFT_CORE);
      spi_gap = 50.0;
      marker = 16'($urandom);
      spi_phase = 2.4 + 6.2 * step - 25.0 * $floor((2.4 + 6.2 * step) / 25.0);
      write_reg(REG_DUTY1, marker);
      spi_phase = 2.4;
      expect_reg(REG_DUTY1, marker, "frame after core soft reset");
      check_registers();
      resume_check();
    end

    // ADC soft reset during an externally modulated run
    cfg = reset_run_config();
    start_checked_run(cfg);
    wait_cycles(400);
    check_enable = 0;
    write_reg(REG_SOFT_RESET, 16'(SOFT_ADC));
    wait_cycles(800);
    model.stop_run();
    write_reg(REG_CTRL, shadow_ctrl & 16'hFFFC);
    model.flag_discard = 0;
    model.flag_repeat = 0;
    model.flag_drop = 0;
    check_status("STATUS after ADC soft reset in a run");
    resume_check();
    checked_run(cfg, 600);
    check_status("STATUS after the run that follows an ADC soft reset");

    // core soft reset during a run keeps the tables
    load_random_entries(TABLE_HOP, 20, 4);
    load_random_entries(TABLE_SINES, 300, 4);
    load_random_entries(TABLE_LOGS, 90, 4);
    load_random_entries(TABLE_SHAPE, 900, 4);
    cfg = reset_run_config();
    start_checked_run(cfg);
    wait_cycles(300);
    soft_reset(SOFT_CORE);
    wait_cycles(20);
    check_enable = 1;
    wait_cycles(200);
    check_registers();
    check_status("STATUS after core soft reset in a run");
    read_entries(TABLE_HOP, 20, 4);
    read_entries(TABLE_SINE0, 300, 4);
    read_entries(TABLE_SINE1, 300, 4);
    read_entries(TABLE_LOGS, 90, 4);
    read_entries(TABLE_LOG1, 90, 4);
    read_entries(TABLE_SHAPE, 900, 4);
    checked_run(cfg, 500);

    // rst_n during a run with SPI traffic in flight
    cfg = reset_run_config();
    start_checked_run(cfg);
    wait_cycles(300);
    miso_check = 0;
    fork
      spi_read(REG_START0, 8, words, 0, 0, 0);
      begin
        #1030.3;
        pulse_rst_n();
      end
    join
    miso_check = 1;
    wait_cycles(5);
    check_enable = 1;
    wait_cycles(100);
    check_registers();
    check_status("STATUS after rst_n in a run");
    checked_run(cfg, 600);
    check_status("STATUS at the end");
  endtask

  // TEST SLIP
  task test_slip();
    run_config cfg;

    cycle_budget = 350000;
    load_sine_tables(0, 16);
    adc_pattern = 1;

    cfg = default_config();
    cfg.ctrl = ctrl_word(0, 1, 0, 0, 2, 2, 2);
    set_sweep(cfg, 48'h0400_0000_0000, 48'h1400_0000_0000, 300);
    cfg.fm_depth = 32'h0001_0000;
    cfg.pm_depth = 16'h2000;
    cfg.am_depth = 16'h8000;
    cfg.ampl = 16'hF000;

    // 1.5% fast
    adc_half = 19.7;
    start_checked_run(cfg);
    wait_cycles(3000);
    stop_run();
    if (!model.flag_discard && !model.flag_drop)
      fail("the fast ADC gave no slip");
    check_status("STATUS after a fast ADC");
    clear_status();

    // 1.5% slow, then fast again in the same run
    adc_half = 20.3;
    start_checked_run(cfg);
    wait_cycles(4000);
    if (!model.flag_repeat)
      fail("the slow ADC gave no repeat");
    adc_half = 19.7;
    wait_cycles(3000);
    stop_run();
    check_status("STATUS after a slow, then fast ADC");
    clear_status();

    adc_half = 20.0;
    checked_run(cfg, 600);
    check_status("STATUS at the nominal rate");
  endtask

  // TEST BIST
  task wait_bist_done();
    bit [15:0] value;
    int        polls;
    value = 0;
    polls = 0;
    while (!value[8] && polls < 200) begin
      wait_cycles(200);
      read_reg(REG_BIST, value, 0);
      polls++;
    end
    if (value !== 16'h0100)
      fail($sformatf("BIST at the end: expected 0100, seen %04h", value));
    shadow_bist = 0;
    clear_tables();
  endtask

  task test_bist();
    run_config cfg;

    cycle_budget = 300000;

    // rejected while running, output undisturbed
    cfg = default_config();
    cfg.ctrl = ctrl_word(0, 1, 1);
    set_sweep(cfg, 48'h0100_0000_0000, 48'h3000_0000_0000, 50);
    cfg.duty = 32'h5555_5555;
    cfg.ampl = 16'hC000;
    cfg.offset = random_offset(1000);
    start_checked_run(cfg);
    write_reg(REG_BIST, 16'h0001);
    expect_reg(REG_BIST, 16'h0000, "BIST register after a rejected start");
    check_status("STATUS after BIST start while running");
    wait_cycles(200);
    stop_run();
    clear_status();

    // rejected while armed
    arm(cfg.ctrl);
    write_reg(REG_BIST, 16'h0001);
    check_status("STATUS after BIST start while armed");
    write_reg(REG_CTRL, cfg.ctrl);
    clear_status();

    // accepted; tables, RUN, ARM and trig are refused while it runs
    load_random_entries(TABLE_HOP, 0, 4);
    load_random_entries(TABLE_SINES, 1020, 4);
    write_reg(REG_BIST, 16'h0001);
    expect_reg(REG_BIST, 16'h0200, "BIST register while busy");
    check_status("STATUS while BIST runs");
    load_random_entries(TABLE_SHAPE, 12, 2);
    read_entries(TABLE_HOP, 0, 2);
    write_reg(REG_CTRL, ctrl_word(2, 0, 0, 0, 1) | 16'h0001);
    expect_reg(REG_CTRL, cfg.ctrl, "CTRL after a refused RUN");
    write_reg(REG_CTRL, ctrl_word(3) | 16'h0002);
    expect_reg(REG_CTRL, cfg.ctrl, "CTRL after a refused ARM");
    write_reg(REG_BIST, 16'h0001);
    repeat (3) begin
      pins.trig = 1;
      wait_cycles(4);
      pins.trig = 0;
      wait_cycles(4);
    end
    check_status("STATUS after refused requests during BIST");
    wait_bist_done();
    check_status("STATUS after BIST");
    clear_status();
    check_status("STATUS cleared after BIST");

    // every table reads 0
    read_entries(TABLE_HOP, 0, 8);
    read_entries(TABLE_HOP, 248, 8);
    read_entries(TABLE_LOG0, 0, 4);
    read_entries(TABLE_LOG1, 252, 4);
    read_entries(TABLE_SHAPE, 0, 4);
    read_entries(TABLE_SHAPE, 1016, 8);
    read_entries(TABLE_SINE0, 1016, 8);
    read_entries(TABLE_SINE1, 0, 8);
    for (int i = 0; i < 6; i++) begin
      read_entries(TABLE_HOP, 10'($urandom_range(0, 255)), 1);
      read_entries(TABLE_LOG0, 10'($urandom_range(0, 255)), 1);
      read_entries(TABLE_LOG1, 10'($urandom_range(0, 255)), 1);
      read_entries(TABLE_SHAPE, 10'($urandom_range(0, 1023)), 1);
      read_entries(TABLE_SINE0, 10'($urandom_range(0, 1023)), 1);
      read_entries(TABLE_SINE1, 10'($urandom_range(0, 1023)), 1);
    end

    // a run after BIST, and a second BIST
    checked_run(cfg, 300);
    write_reg(REG_BIST, 16'h0001);
    wait_bist_done();
    check_status("STATUS after the second BIST");
  endtask

  // TEST TESTMODE
  task test_testmode();
    logic [15:0] words [$];
    bit [15:0]   marker;
    bit [15:0]   value;

    cycle_budget = edge_count + 20000;
    check_enable = 0;
    pins.scan_en = 0;

    // registers written and read back over frames clocked by clk
    clocked = 1;
    marker = 16'($urandom);
    spi_write(REG_START0, '{marker, ~marker, 16'h5A5A});
    check_registers();
    write_reg(REG_DUTY1, marker ^ 16'h0FF0);
    expect_reg(REG_DUTY1, marker ^ 16'h0FF0, "DUTY1 in test mode");

    // rst_n in test mode resets every domain without the synchronizers. It
    // follows a write at once, with the request toggle set, so a toggle that
    // missed the reset would repeat the write.
    make_parity(0);
    leave_test_mode = 0;
    write_reg(REG_DUTY0, marker);
    pins.rst_n = 0;
    #100;
    shadow_core_reset();
    forget_tables();
    transfer_count = 0;
    release_reset = 1;
    leave_test_mode = 1;
    check_registers();
    spi_read(REG_TBLSEL, 2, words);

    // a run in test mode, where the FIFO write side runs on clk and so
    // writes four samples in every slot of the read side
    leave_test_mode = 0;
    write_reg(REG_CTRL, 16'h0001);
    wait_cycles(200);
    pins.test_mode = 0;
    leave_test_mode = 1;
    clocked = 0;
    stop_run();
    read_reg(REG_STATUS, value, 0);
    if (value[STATUS_DISCARD] !== 1'b1 || value[STATUS_DROP] !== 1'b1 || value[2:0] !== 3'b000)
      fail($sformatf("STATUS after a run in test mode: expected the discard and drop flags, seen %04h", value));
    clear_status();

    // back in operation
    resume_check();
    check_registers();
    write_reg(REG_DUTY0, ~marker);
    expect_reg(REG_DUTY0, ~marker, "DUTY0 after test mode");
  endtask

  // TEST WORKLOAD
  task test_workload();
    run_config cfg;
    bit [47:0] entries [$];
    longint    first;
    longint    last;

    cycle_budget = 560000;

    // every entry of every table
    for (int i = 0; i < 1024; i++)
      entries.push_back(sine_entry(i, 0));
    write_entries(TABLE_SINES, 0, entries);
    entries.delete();
    for (int i = 0; i < 256; i++)
      entries.push_back(log_entry(i));
    write_entries(TABLE_LOGS, 0, entries);
    entries.delete();
    for (int i = 0; i < 1024; i++)
      entries.push_back(48'(16'(int'($floor(32767.0 * $sin(TWO_PI * real'(i) / 1024.0) + 0.5)))));
    write_entries(TABLE_SHAPE, 0, entries);
    load_random_entries(TABLE_HOP, 0, 256);

    // log sweep on both lanes, FM from the ADC, full AM from the oscillator
    adc_pattern = 1;
    cfg = default_config();
    cfg.ctrl = ctrl_word(1, 1, 0, 0, 2, 0, 1);
    set_sweep(cfg, 48'h5000_0000_0000, 48'hB800_0000_0000, 2600);
    cfg.fm_depth = 32'h0100_0000;
    cfg.osc_freq = 32'h0290_0000;
    cfg.am_depth = 16'hFFFF;
    cfg.ampl = 16'hFFFF;
    cfg.offset = 0;
    start_checked_run(cfg);
    first = model.first_output_edge();
    last = first + 10000 - 1;
    measure_first = first;
    measure_last = last;
    $display("FIGURE workload_start_ns %0d", longint'(real'(first) * clk_period - clk_period / 2.0));
    wait_until_edge(last + 1);
    wait_cycles(1);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE sample_rate_msps %.1f", real'(measure_words) / (real'(last - first + 1) * clk_period / 1000.0));
    stop_run();
    if (measure_words != 2 * (last - first + 1))
      fail($sformatf("%0d of %0d DAC words matched in the measured window", measure_words, 2 * (last - first + 1)));
  endtask

  // TEST TRIGPOL
  // A write of CTRL that flips TRIGPOL with trig resting at level
  task flip_polarity(bit level, bit [15:0] request, string what);
    pins.trig = level;
    wait_cycles(20);
    write_reg(REG_CTRL, (shadow_ctrl ^ TRIGPOL) | request);
    wait_cycles(30);
    expect_reg(REG_CTRL, {shadow_ctrl[15:2], shadow_armed, shadow_running},
               $sformatf("CTRL after %s with trig at %0d", what, level));
  endtask

  // After a reset an armed engine must ignore a falling trig edge and start
  // on a rising one, as in revision A
  task check_rising_start(run_config cfg, string what);
    expect_reg(REG_CTRL, 16'h0000, $sformatf("CTRL after %s", what));
    write_config(cfg);
    arm(cfg.ctrl);
    pins.trig = 0;
    wait_cycles(30);
    expect_reg(REG_CTRL, cfg.ctrl | 16'h0002, $sformatf("CTRL after a falling trig edge, %s", what));
    trigger_run();
    wait_until_edge(model.first_output_edge() + 100);
    stop_run();
  endtask

  task test_trigpol();
    run_config cfg;
    bit [15:0] base;

    cycle_budget = 80000;

    // reset value, write and read-back
    check_registers();
    write_reg(REG_CTRL, 16'hFFFC);
    expect_reg(REG_CTRL, 16'h7FFC, "CTRL with every bit written 1");
    write_reg(REG_CTRL, TRIGPOL);
    expect_reg(REG_CTRL, TRIGPOL, "CTRL with TRIGPOL alone");
    write_reg(REG_CTRL, 16'h0000);
    check_registers();

    load_random_entries(TABLE_HOP, 0, 8);
    cfg = default_config();
    cfg.ctrl = ctrl_word(0, 0, 1);
    set_sweep(cfg, 48'h0100_0000_0000, 48'h0900_0000_0000, 80);
    cfg.duty = $urandom_range(32'h4000_0000, 32'hC000_0000);
    cfg.ampl = 16'($urandom_range(20000, 65535));
    cfg.offset = random_offset(1000);
    cfg.list_first = 0;
    cfg.list_last = 7;
    cfg.fsk_a = 2;
    cfg.fsk_b = 5;
    base = cfg.ctrl;

    // start on a rising edge, then on a falling one
    checked_run(cfg, 200);
    pins.trig = 1;
    wait_cycles(10);
    cfg.ctrl = base | TRIGPOL;
    checked_run(cfg, 200);

    // TRIGPOL flipped by an arming write and again while armed
    for (int level = 0; level < 2; level++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        pins.trig = level;
        write_reg(REG_CTRL, polarity ? base | TRIGPOL : base);
        flip_polarity(level, 16'h0002, "an arming write");
        flip_polarity(level, 16'h0002, "a write while armed");
        pins.trig = shadow_ctrl[CTRL_TRIGPOL];
        wait_cycles(4);
        trigger_run();
        wait_until_edge(model.first_output_edge() + 100);
        stop_run();
      end
    end

    // list stepped by trig, TRIGPOL flipped between steps
    pins.trig = 0;
    wait_cycles(10);
    cfg.ctrl = ctrl_word(2, 0, 1, 1);
    start_checked_run(cfg);
    step_trig(6, 4, 12);
    flip_polarity(0, 16'h0001, "a write while running");
    step_trig(6, 4, 12);
    flip_polarity(1, 16'h0001, "a write while running");
    step_trig(6, 4, 12);
    flip_polarity(1, 16'h0001, "a write while running");
    step_trig(6, 4, 12);
    flip_polarity(0, 16'h0001, "a write while running");
    step_trig(6, 4, 12);
    wait_cycles(40);
    stop_run();

    // FSK keyed by trig low
    pins.trig = 1;
    wait_cycles(10);
    cfg.ctrl = ctrl_word(3, 0, 1) | TRIGPOL;
    start_checked_run(cfg);
    trig_toggling = 1;
    fork
      toggle_trig(2, 9);
    join_none
    wait_cycles(300);
    trig_toggling = 0;
    wait_cycles(40);
    stop_run();

    // rst_n and the core soft reset clear TRIGPOL
    cfg.ctrl = base;
    pins.trig = 1;
    write_reg(REG_CTRL, base | TRIGPOL);
    pulse_rst_n();
    resume_check();
    check_rising_start(cfg, "rst_n");
    pins.trig = 1;
    write_reg(REG_CTRL, base | TRIGPOL);
    soft_reset(SOFT_CORE);
    resume_check();
    check_rising_start(cfg, "a core soft reset");
  endtask

  // TEST LIVE
  // A CTRL write during a run shows at one sample that the host cannot know
  // to the cycle. The bench follows one copy of the model for each sample of
  // the window and keeps the copies whose words fit.
  localparam int LIVE_WINDOW = 32;

  task live_ctrl(bit [15:0] fields, string what);
    bit [15:0] value;
    longint    last_edge;
    dds_model  sources [$];
    dds_model  copies [$];
    dds_model  copy;
    value = fields | 16'h0001;
    live_write = 1;
    fork
      write_reg(REG_CTRL, value);
      begin
        repeat (24) @(posedge pins.spi_sck);
        last_edge = edge_count;
        sources = alternatives;
        sources.push_front(model);
        foreach (sources[i])
          for (int delay = 1; delay <= LIVE_WINDOW; delay++) begin
            copy = new sources[i];
            copy.next_ctrl = {1'b0, value[14:2], 2'b00};
            copy.next_ctrl_sample = last_edge + delay - copy.first_output_edge();
            copies.push_back(copy);
          end
        model = copies.pop_front();
        alternatives = copies;
      end
    join
    live_write = 0;
    wait_until_edge(last_edge + LIVE_WINDOW + 2);
    if (check_enable)
      $display("live %s: DAC edge %0d after the word's last spi_sck edge, %0d fitting copies",
               what, model.ctrl_sample + model.first_output_edge() - last_edge, alternatives.size() + 1);

    // Copies that still fit after the window differ in the sample at which
    // a field showed that no word has depended on yet. A later word can
    // still tell them apart: near a zero of the wave an AM switch changes no
    // code, and a new ENDMODE shows only at a later segment end. So the
    // fitting copies are kept until their words differ, one for each state
    // of the sweep, list and phase, since copies in the same state give the
    // same words from here on.
    begin
      dds_model fitting [$];
      bit       seen [string];
      string    key;
      fitting = alternatives;
      fitting.push_front(model);
      alternatives.delete();
      foreach (fitting[i]) begin
        key = $sformatf("%h %h %b %h %h %h %h", fitting[i].sweep_acc, fitting[i].sweep_rate,
                        fitting[i].sweep_reverse, fitting[i].list_index, fitting[i].dwell_count,
                        fitting[i].phase, fitting[i].ctrl);
        if (seen.exists(key)) continue;
        seen[key] = 1;
        if (i == 0) model = fitting[i];
        else alternatives.push_back(fitting[i]);
      end
    end
  endtask

  function run_config live_config(bit [15:0] ctrl);
    run_config cfg;
    cfg = default_config();
    cfg.ctrl = ctrl;
    set_sweep(cfg, 48'h6000_0000_0000, 48'h9000_0000_0000, 700);
    cfg.list_first = 2;
    cfg.list_last = 11;
    cfg.dwell = 23;
    cfg.fsk_a = 4;
    cfg.fsk_b = 13;
    cfg.osc_freq = 32'h0003_0000;
    cfg.fm_depth = $urandom_range(32'h0010_0000, 32'h0080_0000);
    cfg.pm_depth = 16'($urandom_range(8000, 65535));
    cfg.am_depth = 16'($urandom_range(32768, 65535));
    cfg.ampl = 16'hF000;
    cfg.offset = random_offset(600);
    cfg.duty = 32'h5000_0000;
    return cfg;
  endfunction

  task fsk_window(bit [15:0] fields, string what, int cycles);
    trig_toggling = 1;
    fork
      toggle_trig(3, 11);
    join_none
    live_ctrl(fields, what);
    wait_cycles(cycles);
    trig_toggling = 0;
    @(negedge pins.clk);
  endtask

  // A CTRL write with ARM set and RUN clear stops a run, and a trig edge
  // first sampled trig_cycles edges after the word's last spi_sck edge
  // starts the next one. The core executes the write three or four edges
  // after that spi_sck edge, and the check resumes one edge after it: the
  // pads show the offset code from there to the new run's first word. An
  // edge sampled one edge after the spi_sck edge lies two or three edges
  // before the write executes, so it may also be ignored; a copy of the
  // model that stays armed follows that case, and a second edge then
  // starts its run.
  task restart_after_arm(bit [15:0] ctrl, int trig_cycles);
    bit        polarity;
    bit [15:0] value;
    longint    last_edge;
    dds_model  ignored;
    polarity = shadow_ctrl[CTRL_TRIGPOL];
    value = (ctrl & 16'hFFFC) | 16'h0002;
    fifo_sure = fifo_flags();
    live_write = 1;
    fork
      write_reg(REG_CTRL, value);
      begin
        repeat (24) @(posedge pins.spi_sck);
        last_edge = edge_count;
        check_enable = 0;
        alternatives.delete();
        model.stop_run();
        model.ctrl = {1'b0, value[14:2], 2'b00};
        wait_until_edge(last_edge + trig_cycles - 1);
        pins.trig = !polarity;
        if (trig_cycles <= 1) begin
          ignored = new model;
          alternatives.push_back(ignored);
        end
        model.start_run(edge_count + 4);
        fork
          begin
            repeat (3) @(negedge pins.clk);
            pins.trig = polarity;
          end
        join_none
        wait_until_edge(last_edge + 5);
        check_enable = 1;
      end
    join
    live_write = 0;
    shadow_running = 1;
    shadow_armed = 0;
    wait_until_edge(model.first_output_edge() + 40);
    if (!model.running) begin
      $display("restart after ARM: the trig edge %0d edge after the word was ignored", trig_cycles);
      trigger_run();
      wait_until_edge(model.first_output_edge() + 40);
    end
    alternatives.delete();
  endtask

  task test_live();
    run_config cfg;

    cycle_budget = 700000;
    load_sine_tables(1, 16);
    load_log_tables(8);
    load_random_entries(TABLE_SHAPE, 0, 256);
    load_random_entries(TABLE_HOP, 0, 16);
    adc_pattern = 1;

    // log sweep: each source and field switched on and off while running
    cfg = live_config(ctrl_word(1, 0));
    start_checked_run(cfg);
    wait_until_edge(model.first_output_edge() + 150);
    live_ctrl(ctrl_word(1, 0, 0, 0, 1, 0, 0), "FM from the oscillator");
    live_ctrl(ctrl_word(1, 0, 0, 0, 1, 0, 1), "AM from the oscillator");
    live_ctrl(ctrl_word(1, 0, 0, 0, 1, 2, 1), "PM from the ADC");
    live_ctrl(ctrl_word(1, 1, 0, 0, 1, 2, 1), "ENDMODE reverse");
    live_ctrl(ctrl_word(1, 1, 0, 0, 2, 2, 1), "FM from the ADC");
    live_ctrl(ctrl_word(1, 1, 0, 0, 2, 2, 2), "AM from the ADC");
    live_ctrl(ctrl_word(1, 1, 0, 0, 2, 1, 2), "PM from the oscillator");
    live_ctrl(ctrl_word(1, 1, 1, 0, 2, 1, 2), "PWM on");
    wait_cycles(100);
    live_ctrl(ctrl_word(1, 1, 0, 0, 2, 1, 2), "PWM off");
    live_ctrl(ctrl_word(1, 1, 0, 0, 3, 1, 2), "FM off");
    live_ctrl(ctrl_word(1, 1, 0, 0, 3, 1, 0), "AM off");
    live_ctrl(ctrl_word(1, 1, 0, 0, 3, 3, 0), "PM off");
    live_ctrl(ctrl_word(1, 2, 0, 0, 3, 3, 0), "ENDMODE hold");
    wait_cycles(1500);
    stop_run();

    // the list by DWELL left for the sweep, and for FSK and then the sweep
    cfg = live_config(ctrl_word(2, 1, 0, 0, 1, 1, 1));
    start_checked_run(cfg);
    wait_until_edge(model.first_output_edge() + 300);
    live_ctrl(ctrl_word(1, 1, 0, 0, 1, 1, 1), "log sweep in place of the list");
    wait_cycles(300);
    stop_run();
    cfg = live_config(ctrl_word(2, 1, 0, 0, 2, 2, 2));
    start_checked_run(cfg);
    wait_until_edge(model.first_output_edge() + 200);
    fsk_window(ctrl_word(3, 1, 0, 0, 2, 2, 2), "FSK in place of the list", 300);
    live_ctrl(ctrl_word(3, 1, 0, 0, 0, 2, 2), "FM off during FSK");
    fsk_window(ctrl_word(3, 1, 0, 0, 2, 2, 2), "FM from the ADC during FSK", 200);
    live_ctrl(ctrl_word(1, 1, 0, 0, 2, 2, 2), "log sweep in place of FSK");
    wait_cycles(300);
    stop_run();

    // one write that changes several fields at once: every field shows at
    // the same sample, in linear sweep, log sweep and the table modes
    cfg = live_config(ctrl_word(0, 0, 0, 0, 1, 0, 0));
    start_checked_run(cfg);
    wait_until_edge(model.first_output_edge() + 100);
    live_ctrl(ctrl_word(0, 0, 0, 0, 0, 0, 1), "FM off and AM from the oscillator");
    live_ctrl(ctrl_word(0, 0, 1, 0, 0, 2, 0), "AM off, PM from the ADC and PWM on");
    live_ctrl(ctrl_word(0, 0, 0, 0, 2, 0, 2), "PWM off, PM off, FM and AM from the ADC");
    live_ctrl(ctrl_word(0, 0, 1, 0, 1, 1, 0), "PWM on, every source changed");
    live_ctrl(ctrl_word(0, 0, 0, 0, 0, 2, 1), "PWM off, every source changed");
    wait_cycles(300);
    stop_run();
    cfg = live_config(ctrl_word(1, 0, 0, 0, 1, 0, 0));
    start_checked_run(cfg);
    wait_until_edge(model.first_output_edge() + 100);
    live_ctrl(ctrl_word(1, 0, 0, 0, 0, 0, 1), "log sweep: FM off and AM from the oscillator");
    live_ctrl(ctrl_word(1, 0, 1, 0, 2, 1, 0), "log sweep: PWM on, every source changed");
    live_ctrl(ctrl_word(1, 0, 0, 0, 0, 2, 2), "log sweep: PWM off, FM off, PM and AM from the ADC");
    wait_cycles(300);
    stop_run();
    cfg = live_config(ctrl_word(2, 1, 0, 0, 1, 0, 0));
    start_checked_run(cfg);
    wait_until_edge(model.first_output_edge() + 200);
    live_ctrl(ctrl_word(1, 1, 0, 0, 0, 2, 1), "log sweep in place of the list, FM off, PM and AM on");
    wait_cycles(300);
    stop_run();
    cfg = live_config(ctrl_word(2, 1, 0, 0, 0, 0, 0));
    start_checked_run(cfg);
    wait_until_edge(model.first_output_edge() + 200);
    fsk_window(ctrl_word(3, 1, 1, 0, 1, 0, 2), "FSK in place of the list, PWM on, FM and AM on", 300);
    live_ctrl(ctrl_word(1, 0, 0, 0, 2, 1, 0), "log sweep in place of FSK, PWM off, every source changed");
    wait_cycles(300);
    stop_run();

    // ENDMODE with AM in the same write, on sweeps of a few samples a
    // segment, so that a segment end falls near most switch samples
    for (int fmode = 0; fmode < 2; fmode++) begin
      cfg = live_config(ctrl_word(fmode, 1, 0, 0, 0, 0, 0));
      set_sweep(cfg, 48'h6000_0000_0000, 48'h6800_0000_0000, 5 + fmode);
      start_checked_run(cfg);
      wait_until_edge(model.first_output_edge() + 50);
      for (int i = 0; i < 6; i++) begin
        live_ctrl(ctrl_word(fmode, 0, 0, 0, 0, 0, 1), "ENDMODE restart and AM on");
        wait_cycles($urandom_range(0, 11));
        live_ctrl(ctrl_word(fmode, 1, 0, 0, 0, 0, 0), "ENDMODE reverse and AM off");
        wait_cycles($urandom_range(0, 11));
      end
      wait_cycles(100);
      stop_run();
    end

    // ENDMODE from reverse to restart while the sweep runs backward: the
    // rise takes 300 samples and the write shows about 140 samples after it
    // begins, on the way down. The restart keeps R and D, so the sweep then
    // holds at START.
    cfg = live_config(ctrl_word(0, 1, 0, 0, 0, 0, 0));
    cfg.start = 48'h2000_0000_0000 + 48'($urandom_range(0, 999));
    cfg.rate = 48'h10_0000_0000 + 48'($urandom_range(0, 32'hFFFF));
    cfg.stop = cfg.start + 48'(600) * cfg.rate;
    start_checked_run(cfg);
    wait_until_edge(model.first_output_edge() + 320);
    live_ctrl(ctrl_word(0, 0, 0, 0, 0, 0, 0), "ENDMODE restart while the sweep runs backward");
    wait_cycles(400);
    stop_run();
    cfg = live_config(ctrl_word(1, 1, 0, 0, 0, 0, 0));
    set_sweep(cfg, 48'h6000_0000_0000, 48'h6400_0000_0000, 300);
    start_checked_run(cfg);
    wait_until_edge(model.first_output_edge() + 330);
    live_ctrl(ctrl_word(1, 0, 0, 0, 0, 0, 0), "log sweep: ENDMODE restart while backward");
    wait_cycles(400);
    stop_run();

    // a stop by ARM and a trig edge one to a few edges after it, into each
    // table mode: no word of the stopped run reaches the pads
    for (int fmode = 1; fmode < 4; fmode++)
      for (int delay = 3; delay <= 9; delay++) begin
        cfg = live_config(ctrl_word((fmode + delay) % 4, 1, 0, 0, 1, 1, 1));
        start_checked_run(cfg);
        wait_until_edge(model.first_output_edge() + 60);
        restart_after_arm(ctrl_word(fmode, 1, 0, 0, 1, 1, 1), delay);
        stop_run();
      end

    // a list run started by a CTRL write that also leaves FSK and changes
    // every other field: the list starts at FIRST. A RUN write from a
    // stopped and from an armed engine with trig held at either level, and
    // an ARM write that stops a run in FSK with a trig edge sampled one to
    // three edges after the word, which is two edges before to one edge
    // after the core executes it
    for (int level = 0; level < 2; level++)
      for (int armed = 0; armed < 2; armed++) begin
        cfg = live_config(ctrl_word(3, 2, 0, 0, 2, 1, 2));
        cfg.fsk_a = 14;
        cfg.fsk_b = 13;
        cfg.dwell = 20;
        write_config(cfg);
        @(negedge pins.clk);
        pins.trig = level;
        write_reg(REG_CTRL, cfg.ctrl | (armed ? 16'h0002 : 16'h0000));
        wait_cycles(6);
        start_by_write(ctrl_word(2, 1, 1, 0, 1, 2, 1));
        wait_until_edge(model.first_output_edge() + 100);
        stop_run();
        @(negedge pins.clk);
        pins.trig = 0;
      end
    for (int cycles = 1; cycles <= 3; cycles++) begin
      cfg = live_config(ctrl_word(3, 2, 0, 0, 2, 1, 2));
      cfg.fsk_a = 14;
      cfg.fsk_b = 13;
      cfg.dwell = 20;
      start_checked_run(cfg);
      wait_until_edge(model.first_output_edge() + 60);
      restart_after_arm(ctrl_word(2, 1, 1, 0, 1, 2, 1), cycles);
      wait_cycles(60);
      stop_run();
    end

    // SPI and ADC soft resets leave a run from the oscillator as it is
    cfg = live_config(ctrl_word(1, 1, 0, 0, 1, 1, 1));
    start_checked_run(cfg);
    wait_until_edge(model.first_output_edge() + 200);
    spi_gap = spi_reset_gap;
    write_reg(REG_SOFT_RESET, 16'(SOFT_SPI));
    spi_gap = 50.0;
    wait_cycles(200);
    write_reg(REG_SOFT_RESET, 16'(SOFT_ADC));
    wait_cycles(400);
    stop_run();
    model.flag_discard = 0;
    model.flag_repeat = 0;
    model.flag_drop = 0;
    clear_status();

    // an ADC soft reset under AM from the ADC, then AM switched off
    cfg = live_config(ctrl_word(1, 1, 0, 0, 1, 0, 2));
    start_checked_run(cfg);
    wait_until_edge(model.first_output_edge() + 200);
    check_enable = 0;
    write_reg(REG_SOFT_RESET, 16'(SOFT_ADC));
    wait_cycles(100);
    live_ctrl(ctrl_word(1, 1, 0, 0, 1, 0, 0), "AM off after an ADC soft reset");
    check_enable = 1;
    wait_cycles(300);
    stop_run();
    model.flag_discard = 0;
    model.flag_repeat = 0;
    model.flag_drop = 0;
    clear_status();
    checked_run(cfg, 400);

    // a core soft reset stops a run with every source on
    cfg = live_config(ctrl_word(1, 1, 0, 0, 2, 1, 2));
    start_checked_run(cfg);
    wait_until_edge(model.first_output_edge() + 300);
    soft_reset(SOFT_CORE);
    wait_cycles(20);
    check_enable = 1;
    wait_cycles(100);
    check_registers();
    checked_run(cfg, 400);
    check_status("STATUS at the end");
  endtask

  // MAIN
  function new(virtual dds_pins pins);
    this.pins = pins;
    model = new();
    foreach (shadow_reg[i]) shadow_reg[i] = 0;
    forget_tables();
  endfunction

  task run();
    fork
      adc_source();
    join_none
    if (!$value$plusargs("test=%s", test_name))
      test_name = "linear";
    power_on();
    case (test_name)
      "linear":   test_linear();
      "log":      test_log();
      "hop":      test_hop();
      "modint":   test_modint();
      "modext":   test_modext();
      "spi":      test_spi();
      "resets":   test_resets();
      "slip":     test_slip();
      "bist": begin
        test_bist();
        test_testmode();
      end
      "workload": test_workload();
      "trigpol":  test_trigpol();
      "live":     test_live();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_bench();
  endtask

endclass

module shannon_dds_tb;

  dds_pins  pins ();
  dds_bench bench;

  logic        clk = 0;
  logic        rst_n = 1;
  logic        trig = 0;
  logic        spi_sck = 0;
  logic        spi_csn = 0;
  logic        spi_mosi = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic        adc_clk = 0;
  logic [11:0] adc_data = 12'h800;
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

  // PINS
  // Inputs that the bench class writes reach the DUT 1 ps later from a
  // process of this module. Verilator missed a latch update in the SPI
  // reset release when the change came straight through the interface.
  always @(pins.rst_n) rst_n <= #0.001 pins.rst_n;
  always @(pins.trig) trig <= #0.001 pins.trig;
  always @(pins.spi_sck) spi_sck <= #0.001 pins.spi_sck;
  always @(pins.spi_csn) spi_csn <= #0.001 pins.spi_csn;
  always @(pins.spi_mosi) spi_mosi <= #0.001 pins.spi_mosi;
  always @(pins.adc_data) adc_data <= #0.001 pins.adc_data;
  always @(pins.test_mode) test_mode <= #0.001 pins.test_mode;
  always @(pins.scan_en) scan_en <= #0.001 pins.scan_en;

  assign pins.clk = clk;
  assign pins.adc_clk = adc_clk;
  assign pins.spi_miso = spi_miso;
  assign pins.dac_data = dac_data;
  assign pins.dac_clk = dac_clk;

  // CLOCKS
  real clk_period = 10.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 10.0;
    bench = new(pins);
    bench.clk_period = clk_period;
    fork
      bench.run();
    join_none
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Every adc_clk edge falls 50 ps off the 100 ps grid of all other pin
  // changes, and every half period is a whole number of 100 ps, so no
  // adc_clk edge meets an edge of clk or spi_sck at any rate.
  initial begin
    #3.35;
    forever begin
      adc_clk = 1;
      #(bench.adc_half);
      adc_clk = 0;
      #(bench.adc_half);
    end
  end

  always @(posedge clk) bench.clk_edge();

  always @(negedge clk) bench.check_dac();

  always @(posedge dac_clk) bench.dac_clk_rise();

  always @(dac_data) bench.dac_data_change();

`ifdef GATE_BIST_PROBE
  // BIST PROBE
  // Gate-level runs only, on the flattened netlist's names. It counts the
  // cycles in which the controller is out of IDLE and the BIST accesses that
  // each macro takes on its own clock. A span is counted only from an idle
  // cycle, because the phase flops start random before the reset.
  wire    probe_busy = dut.\u_core.u_bist.phase[0]  | dut.\u_core.u_bist.phase[1] ;
  bit     probe_idle = 0;
  longint probe_cycles = 0;
  longint probe_first = 0;
  int     probe_accesses [6];

  always @(posedge clk) begin
    if (!probe_busy) begin
      if (probe_idle && probe_cycles > 0) begin
        $display("FIGURE bist_busy_cycles %0d from cycle %0d", probe_cycles, probe_first);
        $display("FIGURE bist_accesses hop %0d log0 %0d log1 %0d shape %0d sine0 %0d sine1 %0d",
                 probe_accesses[0], probe_accesses[1], probe_accesses[2],
                 probe_accesses[3], probe_accesses[4], probe_accesses[5]);
      end
      probe_idle = 1;
      probe_cycles = 0;
    end else if (probe_idle) begin
      if (probe_cycles == 0) begin
        probe_first = bench.edge_count;
        foreach (probe_accesses[i]) probe_accesses[i] = 0;
      end
      probe_cycles++;
    end
  end

  always @(posedge dut.\u_core.u_sram_hop.u_macro .A_BIST_CLK)
    if (dut.\u_core.u_sram_hop.u_macro .A_BIST_EN && dut.\u_core.u_sram_hop.u_macro .A_BIST_MEN) probe_accesses[0]++;
  always @(posedge dut.\u_core.u_sram_log0.u_macro .A_BIST_CLK)
    if (dut.\u_core.u_sram_log0.u_macro .A_BIST_EN && dut.\u_core.u_sram_log0.u_macro .A_BIST_MEN) probe_accesses[1]++;
  always @(posedge dut.\u_core.u_sram_log1.u_macro .A_BIST_CLK)
    if (dut.\u_core.u_sram_log1.u_macro .A_BIST_EN && dut.\u_core.u_sram_log1.u_macro .A_BIST_MEN) probe_accesses[2]++;
  always @(posedge dut.\u_core.u_sram_shape.u_macro .A_BIST_CLK)
    if (dut.\u_core.u_sram_shape.u_macro .A_BIST_EN && dut.\u_core.u_sram_shape.u_macro .A_BIST_MEN) probe_accesses[3]++;
  always @(posedge dut.\u_core.u_sram_sine0.u_macro .A_BIST_CLK)
    if (dut.\u_core.u_sram_sine0.u_macro .A_BIST_EN && dut.\u_core.u_sram_sine0.u_macro .A_BIST_MEN) probe_accesses[4]++;
  always @(posedge dut.\u_core.u_sram_sine1.u_macro .A_BIST_CLK)
    if (dut.\u_core.u_sram_sine1.u_macro .A_BIST_EN && dut.\u_core.u_sram_sine1.u_macro .A_BIST_MEN) probe_accesses[5]++;
`endif

endmodule
