// Shannon-DDS logic inside the pad ring.
module dds_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trig,
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  input  logic        test_mode,
  // Reaches the scan flops at scan insertion.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        adc_clk,
  input  logic [11:0] adc_data,
  output logic        spi_miso,
  output logic [27:0] dac_data,
  output logic        dac_clk
);

  // CLOCKS
  logic spi_clk;
  logic adc_clk_int;
  logic bist_clk;
  logic bist_clock_en;

  clock_mux u_spi_clock_mux (
    .clk0    (spi_sck),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (spi_clk)
  );

  clock_mux u_adc_clock_mux (
    .clk0    (adc_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (adc_clk_int)
  );

  clock_forward u_dac_clock (
    .clk     (clk),
    .clk_out (dac_clk)
  );

  // RESETS
  // Soft reset pulses are kept off the resets in test mode, so the scan
  // flops see rst_n alone.
  logic soft_reset_core;
  logic soft_reset_adc;
  logic soft_reset_spi;
  logic core_source_n;
  logic adc_source_n;
  logic spi_source_n;
  logic handshake_rst_n;                 // clk domain, rst_n alone
  // The SRAM wrappers also sample core_rst_n, only to hold off their guard
  // assertion during reset.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;                      // clk domain, core soft reset included
  /* verilator lint_on SYNCASYNCNET */
  logic adc_rst_n;                       // adc_clk domain, ADC soft reset included
  logic adc_drop_rst_n;                  // adc_clk domain, rst_n alone
  logic spi_rst_n;                       // spi_sck domain, SPI soft reset included
  logic spi_handshake_rst_n;             // spi_sck domain, rst_n alone

  assign core_source_n = rst_n & ~(soft_reset_core & ~test_mode);
  assign adc_source_n = rst_n & ~(soft_reset_adc & ~test_mode);
  assign spi_source_n = rst_n & ~(soft_reset_spi & ~test_mode);

  reset_sync u_handshake_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (handshake_rst_n)
  );

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (core_source_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_adc_reset (
    .clk        (adc_clk_int),
    .rst_n      (adc_source_n),
    .test_mode  (test_mode),
    .rst_sync_n (adc_rst_n)
  );

  reset_sync u_adc_drop_reset (
    .clk        (adc_clk_int),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (adc_drop_rst_n)
  );

  spi_reset_latch u_spi_reset (
    .spi_csn       (spi_csn),
    .rst_n         (spi_source_n),
    .test_mode     (test_mode),
    .rst_latched_n (spi_rst_n)
  );

  spi_reset_latch u_spi_handshake_reset (
    .spi_csn       (spi_csn),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .rst_latched_n (spi_handshake_rst_n)
  );

  // SPI AND REGISTERS
  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [15:0] req_wdata;
  logic        ack_toggle;
  logic [15:0] rdata;

  logic        start;
  logic        running;
  logic        table_read_en;
  logic        trig_level;
  logic        trig_rise;

  logic [1:0]  cfg_fmode;
  logic [1:0]  cfg_endmode;
  logic        cfg_pwm;
  logic        cfg_listtrig;
  logic [1:0]  cfg_fmsrc;
  logic [1:0]  cfg_pmsrc;
  logic [1:0]  cfg_amsrc;
  logic [47:0] cfg_start;
  logic [47:0] cfg_stop;
  logic [47:0] cfg_rate;
  logic [31:0] cfg_dwell;
  logic [7:0]  cfg_list_first;
  logic [7:0]  cfg_list_last;
  logic [7:0]  cfg_fsk_a;
  logic [7:0]  cfg_fsk_b;
  logic [31:0] cfg_oscfreq;
  logic [31:0] cfg_fmdepth;
  logic [15:0] cfg_pmdepth;
  logic [15:0] cfg_amdepth;
  logic [15:0] cfg_ampl;
  logic [13:0] cfg_offset;
  logic [31:0] cfg_duty;

  logic        fifo_discard;
  logic        fifo_repeat;
  logic        fifo_drop_toggle;

  logic [5:0]  acc_en;                   // hop, log0, log1, shape, sine0, sine1
  logic        acc_write;
  logic [9:0]  acc_addr;
  logic [47:0] acc_wdata;
  logic [47:0] hop_acc_rdata;
  logic [31:0] log0_acc_rdata;
  logic [31:0] log1_acc_rdata;
  logic [15:0] shape_acc_rdata;
  logic [31:0] sine0_acc_rdata;
  logic [31:0] sine1_acc_rdata;

  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [5:0]  bist_fail;

  spi_slave u_spi (
    .spi_sck         (spi_clk),
    .rst_n           (spi_rst_n),
    .handshake_rst_n (spi_handshake_rst_n),
    .test_mode       (test_mode),
    .spi_csn         (spi_csn),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_toggle      (ack_toggle),
    .rdata           (rdata)
  );

  reg_file u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .handshake_rst_n  (handshake_rst_n),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack_toggle       (ack_toggle),
    .rdata            (rdata),
    .trig             (trig),
    .start            (start),
    .running          (running),
    .table_read_en    (table_read_en),
    .trig_level       (trig_level),
    .trig_rise        (trig_rise),
    .cfg_fmode        (cfg_fmode),
    .cfg_endmode      (cfg_endmode),
    .cfg_pwm          (cfg_pwm),
    .cfg_listtrig     (cfg_listtrig),
    .cfg_fmsrc        (cfg_fmsrc),
    .cfg_pmsrc        (cfg_pmsrc),
    .cfg_amsrc        (cfg_amsrc),
    .cfg_start        (cfg_start),
    .cfg_stop         (cfg_stop),
    .cfg_rate         (cfg_rate),
    .cfg_dwell        (cfg_dwell),
    .cfg_list_first   (cfg_list_first),
    .cfg_list_last    (cfg_list_last),
    .cfg_fsk_a        (cfg_fsk_a),
    .cfg_fsk_b        (cfg_fsk_b),
    .cfg_oscfreq      (cfg_oscfreq),
    .cfg_fmdepth      (cfg_fmdepth),
    .cfg_pmdepth      (cfg_pmdepth),
    .cfg_amdepth      (cfg_amdepth),
    .cfg_ampl         (cfg_ampl),
    .cfg_offset       (cfg_offset),
    .cfg_duty         (cfg_duty),
    .fifo_discard     (fifo_discard),
    .fifo_repeat      (fifo_repeat),
    .fifo_drop_toggle (fifo_drop_toggle),
    .soft_reset_core  (soft_reset_core),
    .soft_reset_adc   (soft_reset_adc),
    .soft_reset_spi   (soft_reset_spi),
    .acc_en           (acc_en),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .hop_rdata        (hop_acc_rdata),
    .log0_rdata       (log0_acc_rdata),
    .log1_rdata       (log1_acc_rdata),
    .shape_rdata      (shape_acc_rdata),
    .sine0_rdata      (sine0_acc_rdata),
    .sine1_rdata      (sine1_acc_rdata),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // MEMORY BIST
  // The controller's clock also runs during reset, so that its SRAM pin
  // flops, which have no asynchronous reset, are cleared.
  logic       bist_en;
  logic       bist_men_large;
  logic       bist_men_small;
  logic       bist_wen;
  logic       bist_ren;
  logic [9:0] bist_addr;
  logic       bist_data;
  logic       bist_check_large;
  logic       bist_check_small;
  logic       bist_expect;
  logic [5:0] bist_mismatch;

  assign bist_clock_en = bist_start | bist_busy | ~core_rst_n;

  clock_gate u_bist_clock_gate (
    .clk         (clk),
    .enable      (bist_clock_en),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  bist_ctrl u_bist (
    .clk              (bist_clk),
    .rst_n            (core_rst_n),
    .start            (bist_start),
    .busy             (bist_busy),
    .done             (bist_done),
    .fail             (bist_fail),
    .bist_en          (bist_en),
    .bist_men_large   (bist_men_large),
    .bist_men_small   (bist_men_small),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check_large (bist_check_large),
    .bist_check_small (bist_check_small),
    .bist_expect      (bist_expect),
    .mismatch         (bist_mismatch)
  );

  // ON-THE-FLY CTRL FIELDS
  // A CTRL write during a run may change FMSRC, PMSRC, AMSRC, PWM, ENDMODE
  // and FMODE at once, and every path must take the whole write at one
  // sample. Each path therefore reads these fields through one delay line,
  // tapped so that all its reads for sample n see CTRL as it stood at edge
  // T[n] - 8, where the sweep accumulator holds sample n in log sweep, list
  // and FSK. In linear sweep T[n] - 8 lies five edges before the sweep holds
  // the sample, so ENDMODE is read five edges later there. The reads for
  // sample n are at:
  //   ENDMODE  the step after n, S + n: T[n] - 8 (table modes), T[n] - 3 (linear)
  //   FMODE    FSK key into the hop index T[n] - 6, lane source T[n] - 2
  //   FMSRC    T[n] - 4;  PMSRC T[n] - 2;  AMSRC and PWM T[n] + 3
  // While the engine is stopped the line loads CTRL in parallel at every
  // edge, the start edge included, so from the start edge on every tap holds
  // the CTRL that started the run, also for a start one edge after a stop.
  // The hop index is the one read made at the start edge itself, so it takes
  // CTRL directly while the engine is stopped.
  localparam int CtrlDepth = 11;

  typedef struct packed {
    logic [1:0] fmode;
    logic [1:0] endmode;
    logic       pwm;
    logic [1:0] fmsrc;
    logic [1:0] pmsrc;
    logic [1:0] amsrc;
  } ctrl_fields_t;

  ctrl_fields_t ctrl_line [CtrlDepth + 1];  // entry k holds CTRL of k edges ago

  assign ctrl_line[0] = '{fmode: cfg_fmode, endmode: cfg_endmode, pwm: cfg_pwm,
                          fmsrc: cfg_fmsrc, pmsrc: cfg_pmsrc, amsrc: cfg_amsrc};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int k = 1; k <= CtrlDepth; k++)
        ctrl_line[k] <= '0;
    end else begin
      for (int k = 1; k <= CtrlDepth; k++)
        ctrl_line[k] <= running ? ctrl_line[k - 1] : ctrl_line[0];
    end
  end

  logic [1:0] step_endmode;
  logic [1:0] index_fmode;
  logic [1:0] lane_fmode;
  logic       amp_pwm;
  logic [1:0] fm_source;
  logic [1:0] pm_source;
  logic [1:0] am_source;

  assign step_endmode = cfg_fmode == 2'd0 ? ctrl_line[5].endmode : ctrl_line[0].endmode;
  assign index_fmode = running ? ctrl_line[2].fmode : ctrl_line[0].fmode;
  assign lane_fmode = ctrl_line[6].fmode;
  assign fm_source = ctrl_line[4].fmsrc;
  assign pm_source = ctrl_line[6].pmsrc;
  assign am_source = ctrl_line[11].amsrc;
  assign amp_pwm = ctrl_line[11].pwm;

  // FREQUENCY
  logic [47:0] lane0;
  logic [47:0] lane1;
  logic [47:0] log_freq0;
  logic [47:0] log_freq1;
  logic [47:0] hop_freq;
  logic        hop_rd_en;
  logic [7:0]  hop_rd_addr;
  logic [47:0] hop_rd_data;
  logic        log0_rd_en;
  logic [7:0]  log0_rd_addr;
  logic [31:0] log0_rd_data;
  logic        log1_rd_en;
  logic [7:0]  log1_rd_addr;
  logic [31:0] log1_rd_data;

  sweep_unit u_sweep (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (start),
    .running     (running),
    .cfg_start   (cfg_start),
    .cfg_stop    (cfg_stop),
    .cfg_rate    (cfg_rate),
    .cfg_endmode (step_endmode),
    .lane0       (lane0),
    .lane1       (lane1)
  );

  log_interp u_log0 (
    .clk      (clk),
    .lane     (lane0),
    .rd_en_in (table_read_en),
    .rd_en    (log0_rd_en),
    .rd_addr  (log0_rd_addr),
    .rd_data  (log0_rd_data),
    .freq     (log_freq0)
  );

  log_interp u_log1 (
    .clk      (clk),
    .lane     (lane1),
    .rd_en_in (table_read_en),
    .rd_en    (log1_rd_en),
    .rd_addr  (log1_rd_addr),
    .rd_data  (log1_rd_data),
    .freq     (log_freq1)
  );

  hop_unit u_hop (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (start),
    .running        (running),
    .cfg_fmode      (index_fmode),
    .cfg_listtrig   (cfg_listtrig),
    .cfg_dwell      (cfg_dwell),
    .cfg_list_first (cfg_list_first),
    .cfg_list_last  (cfg_list_last),
    .cfg_fsk_a      (cfg_fsk_a),
    .cfg_fsk_b      (cfg_fsk_b),
    .trig_level     (trig_level),
    .trig_rise      (trig_rise),
    .rd_en          (hop_rd_en),
    .rd_addr        (hop_rd_addr),
    .rd_data        (hop_rd_data),
    .freq           (hop_freq)
  );

  // MODULATION
  logic [11:0] adc_sample;
  logic        fifo_rd_rst_n;
  logic [3:0]  fifo_level;
  logic [11:0] fifo_word;
  logic [11:0] fifo_next_word;
  logic        fifo_pop;
  logic        fifo_skip;
  logic        fifo_drain;
  logic [11:0] slot_sample;
  logic [1:0]  slot_phase;
  // Only the datapath testbench reads adc_sample_read, to measure latency.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        adc_sample_read;          // high in the cycle that ends with E0
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] adc_mod0;
  logic [15:0] adc_mod1;
  logic        shape_rd_en;
  logic [9:0]  shape_rd_addr;
  logic [15:0] shape_rd_data;
  logic [15:0] osc_mod;
  logic [47:0] fm0;
  logic [47:0] fm1;
  logic [31:0] pm0;
  logic [31:0] pm1;
  logic [15:0] gain0;
  logic [15:0] gain1;

  adc_capture u_adc_capture (
    .adc_clk  (adc_clk_int),
    .adc_data (adc_data),
    .sample   (adc_sample)
  );

  async_fifo u_fifo (
    .adc_clk          (adc_clk_int),
    .wr_rst_n         (adc_rst_n),
    .drop_rst_n       (adc_drop_rst_n),
    .wr_data          (adc_sample),
    .fifo_drop_toggle (fifo_drop_toggle),
    .clk              (clk),
    .rd_rst_n         (core_rst_n),
    .test_mode        (test_mode),
    .rd_side_rst_n    (fifo_rd_rst_n),
    .rd_level         (fifo_level),
    .rd_word          (fifo_word),
    .rd_next_word     (fifo_next_word),
    .rd_pop           (fifo_pop),
    .rd_skip          (fifo_skip),
    .rd_drain         (fifo_drain)
  );

  fifo_reader u_fifo_reader (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fifo_rst_n      (fifo_rd_rst_n),
    .start           (start),
    .running         (running),
    .level           (fifo_level),
    .word            (fifo_word),
    .next_word       (fifo_next_word),
    .pop             (fifo_pop),
    .skip            (fifo_skip),
    .drain           (fifo_drain),
    .sample          (slot_sample),
    .slot_phase      (slot_phase),
    .adc_sample_read (adc_sample_read),
    .fifo_discard    (fifo_discard),
    .fifo_repeat     (fifo_repeat)
  );

  polyphase_interp u_interp (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (start),
    .running    (running),
    .slot_phase (slot_phase),
    .sample     (slot_sample),
    .mod0       (adc_mod0),
    .mod1       (adc_mod1)
  );

  mod_osc u_osc (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (start),
    .running     (running),
    .cfg_oscfreq (cfg_oscfreq),
    .rd_en       (shape_rd_en),
    .rd_addr     (shape_rd_addr),
    .rd_data     (shape_rd_data),
    .mod         (osc_mod)
  );

  mod_depth u_depth (
    .clk         (clk),
    .cfg_fmsrc   (fm_source),
    .cfg_pmsrc   (pm_source),
    .cfg_amsrc   (am_source),
    .cfg_fmdepth (cfg_fmdepth),
    .cfg_pmdepth (cfg_pmdepth),
    .cfg_amdepth (cfg_amdepth),
    .osc_mod     (osc_mod),
    .adc_mod0    (adc_mod0),
    .adc_mod1    (adc_mod1),
    .fm0         (fm0),
    .fm1         (fm1),
    .pm0         (pm0),
    .pm1         (pm1),
    .gain0       (gain0),
    .gain1       (gain1)
  );

  // PHASE AND AMPLITUDE
  logic [47:0] phase0;
  logic [47:0] phase1;
  logic        phase_valid;
  logic        sine0_rd_en;
  logic [9:0]  sine0_rd_addr;
  logic [31:0] sine0_rd_data;
  logic        sine1_rd_en;
  logic [9:0]  sine1_rd_addr;
  logic [31:0] sine1_rd_data;
  logic [16:0] amp0;
  logic [16:0] amp1;
  logic        amp_valid;

  phase_unit u_phase (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (start),
    .running     (running),
    .cfg_fmode   (lane_fmode),
    .lane0       (lane0),
    .lane1       (lane1),
    .log_freq0   (log_freq0),
    .log_freq1   (log_freq1),
    .hop_freq    (hop_freq),
    .fm0         (fm0),
    .fm1         (fm1),
    .phase0      (phase0),
    .phase1      (phase1),
    .phase_valid (phase_valid)
  );

  phase_to_amp u_p2a0 (
    .clk       (clk),
    .phase     (phase0),
    .pm        (pm0),
    .cfg_pwm   (amp_pwm),
    .cfg_duty  (cfg_duty),
    .running   (running),
    .valid_in  (phase_valid),
    .rd_en_in  (table_read_en),
    .rd_en     (sine0_rd_en),
    .rd_addr   (sine0_rd_addr),
    .rd_data   (sine0_rd_data),
    .amp       (amp0),
    .amp_valid (amp_valid)
  );

  // Lane 1 runs in step with lane 0, whose valid flag serves both.
  /* verilator lint_off PINCONNECTEMPTY */
  phase_to_amp u_p2a1 (
    .clk       (clk),
    .phase     (phase1),
    .pm        (pm1),
    .cfg_pwm   (amp_pwm),
    .cfg_duty  (cfg_duty),
    .running   (running),
    .valid_in  (phase_valid),
    .rd_en_in  (table_read_en),
    .rd_en     (sine1_rd_en),
    .rd_addr   (sine1_rd_addr),
    .rd_data   (sine1_rd_data),
    .amp       (amp1),
    .amp_valid ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  output_stage u_output (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .running    (running),
    .amp0       (amp0),
    .amp1       (amp1),
    .amp_valid  (amp_valid),
    .gain0      (gain0),
    .gain1      (gain1),
    .cfg_ampl   (cfg_ampl),
    .cfg_offset (cfg_offset),
    .dac_data   (dac_data)
  );

  // TABLE SRAMS
  sram_256x48 u_sram_hop (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rd_en         (hop_rd_en),
    .rd_addr       (hop_rd_addr),
    .rd_data       (hop_rd_data),
    .acc_en        (acc_en[0]),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr[7:0]),
    .acc_wdata     (acc_wdata),
    .acc_rdata     (hop_acc_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men_small),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[7:0]),
    .bist_data     (bist_data),
    .bist_check    (bist_check_small),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[0])
  );

  sram_256x32 u_sram_log0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rd_en         (log0_rd_en),
    .rd_addr       (log0_rd_addr),
    .rd_data       (log0_rd_data),
    .acc_en        (acc_en[1]),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr[7:0]),
    .acc_wdata     (acc_wdata[31:0]),
    .acc_rdata     (log0_acc_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men_small),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[7:0]),
    .bist_data     (bist_data),
    .bist_check    (bist_check_small),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[1])
  );

  sram_256x32 u_sram_log1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rd_en         (log1_rd_en),
    .rd_addr       (log1_rd_addr),
    .rd_data       (log1_rd_data),
    .acc_en        (acc_en[2]),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr[7:0]),
    .acc_wdata     (acc_wdata[31:0]),
    .acc_rdata     (log1_acc_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men_small),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[7:0]),
    .bist_data     (bist_data),
    .bist_check    (bist_check_small),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[2])
  );

  sram_1024x16 u_sram_shape (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rd_en         (shape_rd_en),
    .rd_addr       (shape_rd_addr),
    .rd_data       (shape_rd_data),
    .acc_en        (acc_en[3]),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata[15:0]),
    .acc_rdata     (shape_acc_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men_large),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check_large),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[3])
  );

  sram_1024x32 u_sram_sine0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rd_en         (sine0_rd_en),
    .rd_addr       (sine0_rd_addr),
    .rd_data       (sine0_rd_data),
    .acc_en        (acc_en[4]),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata[31:0]),
    .acc_rdata     (sine0_acc_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men_large),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check_large),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[4])
  );

  sram_1024x32 u_sram_sine1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rd_en         (sine1_rd_en),
    .rd_addr       (sine1_rd_addr),
    .rd_data       (sine1_rd_data),
    .acc_en        (acc_en[5]),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata[31:0]),
    .acc_rdata     (sine1_acc_rdata),
    .bist_en       (bist_en),
    .bist_men      (bist_men_large),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check_large),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[5])
  );

endmodule
