package dds_model_pkg;

  import interp_coef_pkg::*;

  localparam int TAPS = INTERP_TAPS;
  localparam int HISTORY = 64;

  // CTRL fields
  localparam int CTRL_RUN = 0;
  localparam int CTRL_ARM = 1;
  localparam int CTRL_PWM = 6;
  localparam int CTRL_LISTTRIG = 7;
  localparam int CTRL_TRIGPOL = 14;

  localparam int SOURCE_OSC = 1;
  localparam int SOURCE_ADC = 2;

  class dds_model;

    // CONFIGURATION
    bit [15:0] ctrl;
    bit [47:0] start_word;
    bit [47:0] stop_word;
    bit [47:0] rate_word;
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

    // TABLES
    bit [47:0] hop_table [256];
    bit [31:0] log_table [2][256];
    bit [15:0] shape_table [1024];
    bit [31:0] sine_table [2][1024];

    // FIFO WRITE SIDE
    bit [11:0]   capture;
    bit          capture_valid;
    bit [11:0]   fifo_mem [16];          // by write count modulo 16
    int unsigned write_count;
    int unsigned read_sync1;
    int unsigned read_sync2;

    // FIFO READ SIDE
    int unsigned read_count;
    int unsigned write_sync1;
    int unsigned write_sync2;
    bit          filled;
    bit [11:0]   last_sample;
    bit [11:0]   delay_line [TAPS];
    shortint     adc_mod [2][HISTORY];

    // STICKY EVENTS
    bit flag_discard;
    bit flag_repeat;
    bit flag_drop;

    // RUN STATE
    bit     running;
    longint start_edge;
    bit     trig_pin [HISTORY];          // as sampled, before TRIGPOL
    bit     trig_key [HISTORY];          // with the TRIGPOL of its edge
    longint step_edges [$];

    // CTRL WRITE DURING A RUN
    bit [15:0] next_ctrl;
    longint    next_ctrl_sample;         // first sample with next_ctrl, or -1
    longint    ctrl_sample;              // sample that took the last next_ctrl

    // SAMPLE STATE
    longint    sample_count;
    bit [47:0] sweep_acc;
    bit [47:0] sweep_rate;
    bit        sweep_reverse;
    bit [7:0]  list_index;
    bit [31:0] dwell_count;
    bit [47:0] phase;
    bit [27:0] dac_word;

    function new();
      ctrl = 0;
      start_word = 0;
      stop_word = 0;
      rate_word = 0;
      dwell = 0;
      list_first = 0;
      list_last = 0;
      fsk_a = 0;
      fsk_b = 0;
      osc_freq = 0;
      fm_depth = 0;
      pm_depth = 0;
      am_depth = 0;
      ampl = 0;
      offset = 0;
      duty = 0;
      foreach (hop_table[i]) hop_table[i] = 0;
      foreach (log_table[l, i]) log_table[l][i] = 0;
      foreach (shape_table[i]) shape_table[i] = 0;
      foreach (sine_table[l, i]) sine_table[l][i] = 0;
      capture = 0;
      capture_valid = 0;
      foreach (fifo_mem[i]) fifo_mem[i] = 0;
      write_count = 0;
      read_sync1 = 0;
      read_sync2 = 0;
      read_count = 0;
      write_sync1 = 0;
      write_sync2 = 0;
      filled = 0;
      last_sample = 0;
      foreach (delay_line[i]) delay_line[i] = 0;
      foreach (adc_mod[l, i]) adc_mod[l][i] = 0;
      flag_discard = 0;
      flag_repeat = 0;
      flag_drop = 0;
      running = 0;
      start_edge = 0;
      foreach (trig_pin[i]) trig_pin[i] = 0;
      foreach (trig_key[i]) trig_key[i] = 0;
      next_ctrl = 0;
      next_ctrl_sample = -1;
      ctrl_sample = -1;
      sample_count = 0;
      sweep_acc = 0;
      sweep_rate = 0;
      sweep_reverse = 0;
      list_index = 0;
      dwell_count = 0;
      phase = 0;
      dac_word = offset_word();
    endfunction

    // RUN CONTROL

    // The caller gives S before edge S is processed.
    function void start_run(longint start);
      running = 1;
      start_edge = start;
      sample_count = 0;
      step_edges.delete();
    endfunction

    function void stop_run();
      running = 0;
      next_ctrl_sample = -1;
    endfunction

    function bit active(longint edge_index);
      return running && edge_index >= start_edge;
    endfunction

    function int fm_mode();
      return int'(ctrl[3:2]);
    endfunction

    function int end_mode();
      return int'(ctrl[5:4]);
    endfunction

    function int fm_source();
      return int'(ctrl[9:8]);
    endfunction

    function int pm_source();
      return int'(ctrl[11:10]);
    endfunction

    function int am_source();
      return int'(ctrl[13:12]);
    endfunction

    // Edges from S to T[0]
    function int sample_delay();
      return (fm_mode() == 0) ? 3 : 8;
    endfunction

    // Edge at which the pads show sample 0
    function longint first_output_edge();
      return start_edge + sample_delay() + 8;
    endfunction

    // CLOCK EDGES

    function void adc_edge(bit [11:0] data);
      if (capture_valid) begin
        if (((write_count - read_sync2) & 15) == 8) begin
          flag_drop = 1;
        end else begin
          fifo_mem[write_count % 16] = capture;
          write_count++;
        end
      end
      capture = {~data[11], data[10:0]};
      capture_valid = 1;
      read_sync2 = read_sync1;
      read_sync1 = read_count;
    endfunction

    function void clk_edge(longint edge_index, bit trig);
      longint sample;
      bit     polarity;
      bit     level;

      // The polarity of this edge applies to both samples, so a TRIGPOL
      // change alone is no step.
      polarity = ctrl[CTRL_TRIGPOL];
      level = trig ^ polarity;
      trig_pin[edge_index % HISTORY] = trig;
      trig_key[edge_index % HISTORY] = level;
      if (active(edge_index) && level && !(trig_pin[(edge_index - 1) % HISTORY] ^ polarity))
        step_edges.push_back(edge_index);

      fifo_read_side(edge_index);

      dac_word = offset_word();
      if (active(edge_index)) begin
        sample = edge_index - first_output_edge();
        if (sample >= 0) begin
          if (sample != sample_count)
            $fatal(1, "model skipped a sample (%0d, %0d)", sample, sample_count);
          dac_word = next_sample();
        end
      end
    endfunction

    // FIFO READ SIDE AND INTERPOLATOR

    function void fifo_read_side(longint edge_index);
      int unsigned seen;
      int unsigned level;

      seen = write_sync2;
      if (!active(edge_index) || edge_index == start_edge)
        read_count = seen;

      if (active(edge_index) && edge_index == start_edge) begin
        filled = 0;
        last_sample = 0;
        foreach (delay_line[i]) delay_line[i] = 0;
        foreach (adc_mod[l, i]) adc_mod[l][i] = 0;
        interpolate(edge_index);
      end else if (active(edge_index) && ((edge_index - start_edge) % 4) == 0) begin
        level = (seen - read_count) & 15;
        if (!filled) begin
          if (level >= 4) begin
            filled = 1;
            last_sample = fifo_mem[read_count % 16];
            read_count++;
          end
        end else if (level >= 6) begin
          last_sample = fifo_mem[(read_count + 1) % 16];
          read_count += 2;
          flag_discard = 1;
        end else if (level == 0) begin
          flag_repeat = 1;
        end else begin
          last_sample = fifo_mem[read_count % 16];
          read_count++;
        end
        for (int i = TAPS - 1; i > 0; i--)
          delay_line[i] = delay_line[i - 1];
        delay_line[0] = last_sample;
        interpolate(edge_index);
      end

      write_sync2 = write_sync1;
      write_sync1 = write_count;
    endfunction

    function void interpolate(longint slot_edge);
      longint acc;
      longint value;

      for (int k = 0; k < 4; k++) begin
        for (int lane = 0; lane < 2; lane++) begin
          acc = 0;
          for (int i = 0; i < TAPS; i++)
            acc += longint'(INTERP_COEF[8 * i + 2 * k + lane]) * longint'($signed(delay_line[i]));
          value = (acc + 1024) >>> 11;
          if (value > 32767) value = 32767;
          if (value < -32768) value = -32768;
          adc_mod[lane][(slot_edge + 3 + k) % HISTORY] = shortint'(value);
        end
      end
    endfunction

    // MODULATION VALUES

    function longint oscillator(longint edge_index);
      bit [63:0] product;
      bit [31:0] osc_phase;

      product = 64'(edge_index - start_edge - 3) * 64'(osc_freq);
      osc_phase = product[31:0];
      return longint'($signed(shape_table[osc_phase[31:22]]));
    endfunction

    function longint modulation(int source, int lane, longint edge_index);
      if (edge_index < start_edge + 3) return 0;
      case (source)
        SOURCE_OSC: return oscillator(edge_index);
        SOURCE_ADC: return longint'(adc_mod[lane][edge_index % HISTORY]);
        default:    return 0;
      endcase
    endfunction

    // FREQUENCY SOURCES

    function bit [47:0] log_frequency(int lane, bit [47:0] x);
      bit [5:0]   exponent;
      bit [7:0]   index;
      bit [9:0]   fraction;
      bit [31:0]  entry;
      bit [20:0]  mantissa;
      bit [127:0] wide;

      exponent = x[47:42];
      index = x[41:34];
      fraction = x[33:24];
      entry = log_table[lane][index];
      mantissa = 21'(entry[31:12]) + 21'((32'(entry[11:0]) * 32'(fraction)) >> 9);
      wide = 128'(mantissa) + (128'(1) << 20);
      wide = wide << exponent;
      return wide[67:20];
    endfunction

    function bit [7:0] next_index(bit [7:0] index);
      return (index == list_last) ? list_first : index + 8'd1;
    endfunction

    function void sweep_step();
      longint acc;
      longint rate;
      longint next;
      longint bound;
      bit     passes;

      acc = longint'({16'd0, sweep_acc});
      rate = longint'($signed(sweep_rate));
      next = acc + 2 * rate;
      bound = longint'({16'd0, sweep_reverse ? start_word : stop_word});
      passes = (rate > 0 && next > bound) || (rate < 0 && next < bound);
      if (!passes) begin
        sweep_acc = next[47:0];
      end else begin
        case (end_mode())
          0: sweep_acc = start_word;
          1: begin
            sweep_rate = -sweep_rate;
            sweep_reverse = !sweep_reverse;
          end
          default: sweep_rate = 0;
        endcase
      end
    endfunction

    // PHASE TO AMPLITUDE AND OUTPUT STAGE

    function longint amplitude(int lane, bit [47:0] q);
      bit [1:0]  quadrant;
      bit [19:0] fold;
      bit [31:0] entry;
      longint    slope;
      longint    value;

      if (ctrl[CTRL_PWM])
        return (q[47:16] < duty) ? 65535 : -65535;

      quadrant = q[47:46];
      fold = q[45:26];
      if (quadrant[0]) fold = ~fold;
      entry = sine_table[lane][fold[19:10]];
      slope = longint'($signed(entry[15:0]));
      value = longint'(entry[31:16]) + ((slope * longint'(fold[9:0])) >>> 10);
      if (value < 0) value = 0;
      if (value > 65535) value = 65535;
      return quadrant[1] ? -value : value;
    endfunction

    function longint am_gain(longint m);
      return 32768 + ((m * longint'(am_depth)) >>> 16);
    endfunction

    function bit [13:0] output_code(longint w, longint gain);
      longint b;
      longint c;
      longint y;

      b = (w * longint'(ampl)) >>> 16;
      c = (b * gain) >>> 15;
      y = (c >>> 3) + longint'($signed(offset));
      if (y > 8191) y = 8191;
      if (y < -8192) y = -8192;
      return 14'(y + 8192);
    endfunction

    function bit [27:0] offset_word();
      bit [13:0] code;
      code = offset ^ 14'h2000;
      return {code, code};
    endfunction

    // ONE SAMPLE PER EDGE

    function bit [27:0] next_sample();
      longint    t;
      bit [47:0] f [2];
      bit [47:0] freq [2];
      bit [47:0] p [2];
      bit [47:0] q [2];
      bit [13:0] code [2];
      longint    m;

      if (next_ctrl_sample >= 0 && sample_count >= next_ctrl_sample) begin
        ctrl = next_ctrl;
        ctrl_sample = sample_count;
        next_ctrl_sample = -1;
      end

      t = start_edge + sample_count + sample_delay();

      if (sample_count == 0) begin
        sweep_acc = start_word;
        sweep_rate = rate_word;
        sweep_reverse = 0;
        list_index = list_first;
        dwell_count = 0;
        phase = 0;
      end

      // list steps on trig
      if (fm_mode() == 2 && ctrl[CTRL_LISTTRIG]) begin
        while (step_edges.size() > 0 && step_edges[0] + 9 <= t) begin
          list_index = next_index(list_index);
          void'(step_edges.pop_front());
        end
      end else begin
        step_edges.delete();
      end

      // lane frequencies
      case (fm_mode())
        0: begin
          f[0] = sweep_acc;
          f[1] = sweep_acc + sweep_rate;
        end
        1: begin
          f[0] = log_frequency(0, sweep_acc);
          f[1] = log_frequency(1, sweep_acc + sweep_rate);
        end
        2: begin
          f[0] = hop_table[list_index];
          f[1] = f[0];
        end
        default: begin
          f[0] = trig_key[(t - 7) % HISTORY] ? hop_table[fsk_b] : hop_table[fsk_a];
          f[1] = f[0];
        end
      endcase

      // FM
      for (int lane = 0; lane < 2; lane++) begin
        m = modulation(fm_source(), lane, t - 4);
        freq[lane] = f[lane] + 48'(m * longint'(fm_depth));
      end

      // phase loop
      p[0] = phase + freq[0];
      p[1] = phase + freq[0] + freq[1];
      phase = p[1];

      // PM, amplitude, AM and output
      for (int lane = 0; lane < 2; lane++) begin
        m = modulation(pm_source(), lane, t - 2);
        q[lane] = p[lane] + 48'((m * longint'(pm_depth)) <<< 16);
        m = modulation(am_source(), lane, t + 3);
        code[lane] = output_code(amplitude(lane, q[lane]), am_gain(m));
      end

      // state for the next sample
      sweep_step();
      if (fm_mode() == 2 && !ctrl[CTRL_LISTTRIG]) begin
        dwell_count++;
        if (dwell_count >= ((dwell < 4) ? 32'd4 : dwell)) begin
          dwell_count = 0;
          list_index = next_index(list_index);
        end
      end
      sample_count++;

      return {code[1], code[0]};
    endfunction

  endclass

endpackage
