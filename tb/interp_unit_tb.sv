`timescale 1ns/1ps

module interp_unit_tb;

  import interp_coef_pkg::*;

  localparam int TAPS = INTERP_TAPS;
  localparam int DEPTH = 8;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        start = 0;
  logic        running = 0;
  logic [3:0]  level = 0;
  logic [11:0] word = 0;
  logic [11:0] next_word = 0;
  logic        pop;
  logic        skip;
  logic        drain;
  logic [11:0] sample;
  logic [1:0]  slot_phase;
  logic        adc_sample_read;
  logic        fifo_discard;
  logic        fifo_repeat;
  logic [15:0] mod0;
  logic [15:0] mod1;

  fifo_reader u_fifo_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .fifo_rst_n      (rst_n),
    .start           (start),
    .running         (running),
    .level           (level),
    .word            (word),
    .next_word       (next_word),
    .pop             (pop),
    .skip            (skip),
    .drain           (drain),
    .sample          (sample),
    .slot_phase      (slot_phase),
    .adc_sample_read (adc_sample_read),
    .fifo_discard    (fifo_discard),
    .fifo_repeat     (fifo_repeat)
  );

  polyphase_interp u_interp (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .running    (running),
    .slot_phase (slot_phase),
    .sample     (sample),
    .mod0       (mod0),
    .mod1       (mod1)
  );

  always #5 clk = ~clk;

  // REFERENCE STATE
  logic [11:0] fifo_words [$];     // written and not yet read
  logic [11:0] last_sample;        // x
  logic [11:0] delay_line [TAPS];  // z after the last slot edge
  logic [31:0] expected [int];     // {mod1, mod0} by edges after S
  bit          filled;
  bit          engine_running = 0;
  bit          started = 0;
  int          edge_count = 0;
  int          start_edge = 0;
  int          write_wait = 0;
  int          write_fastest = 4;
  int          write_slowest = 4;

  int error_count = 0;
  int read_count = 0;
  int discard_count = 0;
  int repeat_count = 0;
  int mod_checks = 0;

  task automatic check(bit good, string what);
    if (!good) begin
      error_count++;
      if (error_count <= 10) begin
        $display("ERROR edge %0d (S + %0d): %s", edge_count, edge_count - start_edge, what);
      end
    end
  endtask

  function automatic logic [15:0] sat16(longint acc);
    longint value;
    value = (acc + 1024) >>> 11;
    if (value > 32767) begin
      return 16'h7FFF;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  // Shifts x into the line and predicts the four values of this slot
  task automatic slot_values();
    longint acc [2];
    for (int tap = TAPS - 1; tap > 0; tap--) begin
      delay_line[tap] = delay_line[tap - 1];
    end
    delay_line[0] = last_sample;

    for (int k = 0; k < 4; k++) begin
      for (int lane = 0; lane < 2; lane++) begin
        acc[lane] = 0;
        for (int tap = 0; tap < TAPS; tap++) begin
          acc[lane] += longint'(INTERP_COEF[8 * tap + 2 * k + lane]) * longint'($signed(delay_line[tap]));
        end
      end
      expected[edge_count - start_edge + 3 + k] = {sat16(acc[1]), sat16(acc[0])};
    end
  endtask

  // ADC write side, one sample every write_fastest to write_slowest cycles
  task automatic write_side();
    if (write_wait > 0) begin
      write_wait--;
    end else begin
      if (fifo_words.size() < DEPTH) begin
        fifo_words.push_back(12'($urandom));
      end
      write_wait = $urandom_range(write_slowest, write_fastest) - 1;
    end
  endtask

  // One clk edge, with a start or a stop at it
  task automatic tick(bit start_now, bit stop_now);
    bit slot;
    bit read_one;
    bit read_two;
    bit repeat_now;
    bit was_running;
    int after_start;

    // INPUTS
    @(negedge clk);
    write_side();
    was_running = engine_running;
    start = start_now;
    running = engine_running;
    level = 4'(fifo_words.size());
    word = fifo_words.size() > 0 ? fifo_words[0] : 12'($urandom);
    next_word = fifo_words.size() > 1 ? fifo_words[1] : 12'($urandom);

    // SLOT RULES
    slot = engine_running && !start_now && ((edge_count + 1 - start_edge) % 4 == 0);
    read_one = 0;
    read_two = 0;
    repeat_now = 0;
    if (slot) begin
      if (!filled) begin
        read_one = level >= 4;
      end else if (level >= 6) begin
        read_two = 1;
      end else if (level == 0) begin
        repeat_now = 1;
      end else begin
        read_one = 1;
      end
    end

    #4;
    check(drain == (!engine_running || start_now), "drain");
    check(pop == read_one, $sformatf("pop %b at level %0d, filled %b", pop, level, filled));
    check(skip == read_two, $sformatf("skip %b at level %0d, filled %b", skip, level, filled));
    check(adc_sample_read == (read_one || read_two), "adc_sample_read");

    // REFERENCE UPDATE
    @(posedge clk);
    edge_count++;
    if (!engine_running || start_now) begin
      fifo_words.delete();
    end else if (read_one) begin
      last_sample = fifo_words.pop_front();
      filled = 1;
      read_count++;
    end else if (read_two) begin
      void'(fifo_words.pop_front());
      last_sample = fifo_words.pop_front();
      read_count += 2;
      discard_count++;
    end else if (repeat_now) begin
      repeat_count++;
    end

    if (start_now) begin
      start_edge = edge_count;
      started = 1;
      engine_running = 1;
      filled = 0;
      last_sample = '0;
      expected.delete();
      foreach (delay_line[tap]) begin
        delay_line[tap] = '0;
      end
      slot_values();
    end else if (slot) begin
      slot_values();
    end else if (stop_now) begin
      engine_running = 0;
    end

    // OUTPUTS
    #1;
    after_start = edge_count - start_edge;
    check(fifo_discard == read_two, "fifo_discard");
    check(fifo_repeat == repeat_now, "fifo_repeat");
    if (started) begin
      check(sample == last_sample, $sformatf("sample %03h, expected %03h", sample, last_sample));
    end

    // Zero until S + 3, the formula from there to the stop
    if (started && after_start < 3) begin
      check(mod0 == 0 && mod1 == 0, $sformatf("mod %04h %04h before S + 3", mod0, mod1));
      mod_checks++;
    end else if (started && was_running && !stop_now) begin
      check({mod1, mod0} == expected[after_start],
            $sformatf("mod %04h %04h, expected %04h %04h", mod0, mod1,
                      expected[after_start][15:0], expected[after_start][31:16]));
      mod_checks++;
    end
  endtask

  // One run, with the next start the given number of edges after its stop
  task automatic run(int length, int fastest, int slowest, int gap);
    write_fastest = fastest;
    write_slowest = slowest;
    tick(1, 0);
    repeat (length - 2) begin
      tick(0, 0);
    end
    tick(0, 1);
    repeat (gap - 1) begin
      tick(0, 0);
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    repeat (6) begin
      tick(0, 0);
    end

    // RUNS
    // A gap of 1 starts the next run at the edge after the stop, while the
    // products of the stopped run are still in the multiplier registers.
    run(400, 4, 4, 20);
    run(401, 3, 3, 1);
    run(402, 5, 5, 1);
    run(403, 3, 5, 1);
    run(600, 3, 5, 2);
    run(404, 4, 5, 1);
    run(405, 3, 4, 3);
    run(300, 4, 4, 1);
    run(200, 4, 4, 30);

    // The stimulus must have reached every slot rule
    check(discard_count > 0 && repeat_count > 0 && read_count > 500, "slot rules not all reached");

    $display("reads %0d, discards %0d, repeats %0d, modulation values %0d, errors %0d",
             read_count, discard_count, repeat_count, mod_checks, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
