diff --git a/tb/dds_model.sv b/tb/dds_model.sv
index e7eb3d2..d4c438f 100644
--- a/tb/dds_model.sv
+++ b/tb/dds_model.sv
@@ -10,6 +10,7 @@ package dds_model_pkg;
   localparam int CTRL_ARM = 1;
   localparam int CTRL_PWM = 6;
   localparam int CTRL_LISTTRIG = 7;
+  localparam int CTRL_TRIGPOL = 14;
 
   localparam int SOURCE_OSC = 1;
   localparam int SOURCE_ADC = 2;
@@ -65,7 +66,8 @@ package dds_model_pkg;
     // RUN STATE
     bit     running;
     longint start_edge;
-    bit     trig_history [HISTORY];
+    bit     trig_pin [HISTORY];          // as sampled, before TRIGPOL
+    bit     trig_key [HISTORY];          // with the TRIGPOL of its edge
     longint step_edges [$];
 
     // SAMPLE STATE
@@ -117,7 +119,8 @@ package dds_model_pkg;
       flag_drop = 0;
       running = 0;
       start_edge = 0;
-      foreach (trig_history[i]) trig_history[i] = 0;
+      foreach (trig_pin[i]) trig_pin[i] = 0;
+      foreach (trig_key[i]) trig_key[i] = 0;
       sample_count = 0;
       sweep_acc = 0;
       sweep_rate = 0;
@@ -193,11 +196,18 @@ package dds_model_pkg;
       read_sync1 = read_count;
     endfunction
 
-    function void clk_edge(longint edge_index, bit trig_level);
+    function void clk_edge(longint edge_index, bit trig);
       longint sample;
-
-      trig_history[edge_index % HISTORY] = trig_level;
-      if (active(edge_index) && trig_level && !trig_history[(edge_index - 1) % HISTORY])
+      bit     polarity;
+      bit     level;
+
+      // The polarity of this edge applies to both samples, so a TRIGPOL
+      // change alone is no step.
+      polarity = ctrl[CTRL_TRIGPOL];
+      level = trig ^ polarity;
+      trig_pin[edge_index % HISTORY] = trig;
+      trig_key[edge_index % HISTORY] = level;
+      if (active(edge_index) && level && !(trig_pin[(edge_index - 1) % HISTORY] ^ polarity))
         step_edges.push_back(edge_index);
 
       fifo_read_side(edge_index);
@@ -437,7 +447,7 @@ package dds_model_pkg;
           f[1] = f[0];
         end
         default: begin
-          f[0] = trig_history[(t - 7) % HISTORY] ? hop_table[fsk_b] : hop_table[fsk_a];
+          f[0] = trig_key[(t - 7) % HISTORY] ? hop_table[fsk_b] : hop_table[fsk_a];
           f[1] = f[0];
         end
       endcase
diff --git a/tb/shannon_dds_tb.sv b/tb/shannon_dds_tb.sv
index 3795198..1e28caf 100644
--- a/tb/shannon_dds_tb.sv
+++ b/tb/shannon_dds_tb.sv
@@ -375,7 +375,7 @@ class dds_bench;
     value = 0;
     transfer_count++;
     case (address)
-      REG_ID:         value = 16'hDD51;
+      REG_ID:         value = 16'hDD52;
       REG_CTRL:       value = {shadow_ctrl[15:2], shadow_armed, shadow_running};
       REG_STATUS:     known = 0;
       REG_BIST:       known = 0;
@@ -414,7 +414,7 @@ class dds_bench;
         if (shadow_bist && (value[CTRL_RUN] || value[CTRL_ARM])) begin
           expected_sticky[STATUS_RUNREJ] = 1;
         end else begin
-          shadow_ctrl = {2'b00, value[13:2], 2'b00};
+          shadow_ctrl = {1'b0, value[14:2], 2'b00};
           model.ctrl = shadow_ctrl;
           if (value[CTRL_RUN]) begin
             shadow_running = 1;
@@ -779,6 +779,8 @@ class dds_bench;
   endtask
 
   // RUN CONTROL
+  localparam bit [15:0] TRIGPOL = 16'h4000;
+
   function bit [15:0] ctrl_word(int fmode, int endmode = 0, bit pwm = 0, bit listtrig = 0,
                               int fmsrc = 0, int pmsrc = 0, int amsrc = 0);
     return 16'((fmode << 2) | (endmode << 4) | (int'(pwm) << 6) | (int'(listtrig) << 7) |
@@ -859,15 +861,17 @@ class dds_bench;
     wait_cycles(6);
   endtask
 
-  // Raises trig half a cycle before edge t, so S = t + 3
+  // Drives trig to its active level half a cycle before edge t, so S = t + 3
   task trigger_run();
+    bit polarity;
+    polarity = shadow_ctrl[CTRL_TRIGPOL];
     @(negedge pins.clk);
-    pins.trig = 1;
+    pins.trig = !polarity;
     model.start_run(edge_count + 4);
     shadow_running = 1;
     shadow_armed = 0;
     repeat (3) @(negedge pins.clk);
-    pins.trig = 0;
+    pins.trig = polarity;
     repeat (2) @(negedge pins.clk);
   endtask
 
@@ -906,16 +910,18 @@ class dds_bench;
     pins.trig = 0;
   endtask
 
-  // Rising edges of trig from shortest to longest cycles apart
+  // Active edges of trig from shortest to longest cycles apart
   task step_trig(int pulses, int shortest, int longest);
     int high;
     int period;
+    bit polarity;
+    polarity = shadow_ctrl[CTRL_TRIGPOL];
     for (int i = 0; i < pulses; i++) begin
       period = $urandom_range(shortest, longest);
       high = $urandom_range(2, period - 2);
-      pins.trig = 1;
+      pins.trig = !polarity;
       repeat (high) @(negedge pins.clk);
-      pins.trig = 0;
+      pins.trig = polarity;
       repeat (period - high) @(negedge pins.clk);
     end
   endtask
@@ -1954,6 +1960,126 @@ class dds_bench;
       fail($sformatf("%0d of %0d DAC words matched in the measured window", measure_words, 2 * (last - first + 1)));
   endtask
 
+  // TEST TRIGPOL
+  // A write of CTRL that flips TRIGPOL with trig resting at level
+  task flip_polarity(bit level, bit [15:0] request, string what);
+    pins.trig = level;
+    wait_cycles(20);
+    write_reg(REG_CTRL, (shadow_ctrl ^ TRIGPOL) | request);
+    wait_cycles(30);
+    expect_reg(REG_CTRL, {shadow_ctrl[15:2], shadow_armed, shadow_running},
+               $sformatf("CTRL after %s with trig at %0d", what, level));
+  endtask
+
+  // After a reset an armed engine must ignore a falling trig edge and start
+  // on a rising one, as in revision A
+  task check_rising_start(run_config cfg, string what);
+    expect_reg(REG_CTRL, 16'h0000, $sformatf("CTRL after %s", what));
+    write_config(cfg);
+    arm(cfg.ctrl);
+    pins.trig = 0;
+    wait_cycles(30);
+    expect_reg(REG_CTRL, cfg.ctrl | 16'h0002, $sformatf("CTRL after a falling trig edge, %s", what));
+    trigger_run();
+    wait_until_edge(model.first_output_edge() + 100);
+    stop_run();
+  endtask
+
+  task test_trigpol();
+    run_config cfg;
+    bit [15:0] base;
+
+    cycle_budget = 80000;
+
+    // reset value, write and read-back
+    check_registers();
+    write_reg(REG_CTRL, 16'hFFFC);
+    expect_reg(REG_CTRL, 16'h7FFC, "CTRL with every bit written 1");
+    write_reg(REG_CTRL, TRIGPOL);
+    expect_reg(REG_CTRL, TRIGPOL, "CTRL with TRIGPOL alone");
+    write_reg(REG_CTRL, 16'h0000);
+    check_registers();
+
+    load_random_entries(TABLE_HOP, 0, 8);
+    cfg = default_config();
+    cfg.ctrl = ctrl_word(0, 0, 1);
+    set_sweep(cfg, 48'h0100_0000_0000, 48'h0900_0000_0000, 80);
+    cfg.duty = $urandom_range(32'h4000_0000, 32'hC000_0000);
+    cfg.ampl = 16'($urandom_range(20000, 65535));
+    cfg.offset = random_offset(1000);
+    cfg.list_first = 0;
+    cfg.list_last = 7;
+    cfg.fsk_a = 2;
+    cfg.fsk_b = 5;
+    base = cfg.ctrl;
+
+    // start on a rising edge, then on a falling one
+    checked_run(cfg, 200);
+    pins.trig = 1;
+    wait_cycles(10);
+    cfg.ctrl = base | TRIGPOL;
+    checked_run(cfg, 200);
+
+    // TRIGPOL flipped by an arming write and again while armed
+    for (int level = 0; level < 2; level++) begin
+      for (int polarity = 0; polarity < 2; polarity++) begin
+        pins.trig = level;
+        write_reg(REG_CTRL, polarity ? base | TRIGPOL : base);
+        flip_polarity(level, 16'h0002, "an arming write");
+        flip_polarity(level, 16'h0002, "a write while armed");
+        pins.trig = shadow_ctrl[CTRL_TRIGPOL];
+        wait_cycles(4);
+        trigger_run();
+        wait_until_edge(model.first_output_edge() + 100);
+        stop_run();
+      end
+    end
+
+    // list stepped by trig, TRIGPOL flipped between steps
+    pins.trig = 0;
+    wait_cycles(10);
+    cfg.ctrl = ctrl_word(2, 0, 1, 1);
+    start_checked_run(cfg);
+    step_trig(6, 4, 12);
+    flip_polarity(0, 16'h0001, "a write while running");
+    step_trig(6, 4, 12);
+    flip_polarity(1, 16'h0001, "a write while running");
+    step_trig(6, 4, 12);
+    flip_polarity(1, 16'h0001, "a write while running");
+    step_trig(6, 4, 12);
+    flip_polarity(0, 16'h0001, "a write while running");
+    step_trig(6, 4, 12);
+    wait_cycles(40);
+    stop_run();
+
+    // FSK keyed by trig low
+    pins.trig = 1;
+    wait_cycles(10);
+    cfg.ctrl = ctrl_word(3, 0, 1) | TRIGPOL;
+    start_checked_run(cfg);
+    trig_toggling = 1;
+    fork
+      toggle_trig(2, 9);
+    join_none
+    wait_cycles(300);
+    trig_toggling = 0;
+    wait_cycles(40);
+    stop_run();
+
+    // rst_n and the core soft reset clear TRIGPOL
+    cfg.ctrl = base;
+    pins.trig = 1;
+    write_reg(REG_CTRL, base | TRIGPOL);
+    pulse_rst_n();
+    resume_check();
+    check_rising_start(cfg, "rst_n");
+    pins.trig = 1;
+    write_reg(REG_CTRL, base | TRIGPOL);
+    soft_reset(SOFT_CORE);
+    resume_check();
+    check_rising_start(cfg, "a core soft reset");
+  endtask
+
   // MAIN
   function new(virtual dds_pins pins);
     this.pins = pins;
@@ -1981,6 +2107,7 @@ class dds_bench;
       "bist":     test_bist();
       "workload": test_workload();
       "testmode": test_testmode();
+      "trigpol":  test_trigpol();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
