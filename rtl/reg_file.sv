// Register map, SPI request execution, run control and table window.
module reg_file (
  input  logic        clk,
  input  logic        rst_n,             // core reset, soft reset included
  input  logic        handshake_rst_n,   // rst_n alone

  // SPI REQUESTS
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [6:0]  req_addr,
  input  logic [15:0] req_wdata,
  output logic        ack_toggle,
  output logic [15:0] rdata,

  // RUN CONTROL
  input  logic        trig,
  output logic        start,
  output logic        running,
  output logic        table_read_en,
  output logic        trig_level,
  output logic        trig_rise,

  // CONFIGURATION
  output logic [1:0]  cfg_fmode,
  output logic [1:0]  cfg_endmode,
  output logic        cfg_pwm,
  output logic        cfg_listtrig,
  output logic [1:0]  cfg_fmsrc,
  output logic [1:0]  cfg_pmsrc,
  output logic [1:0]  cfg_amsrc,
  output logic [47:0] cfg_start,
  output logic [47:0] cfg_stop,
  output logic [47:0] cfg_rate,
  output logic [31:0] cfg_dwell,
  output logic [7:0]  cfg_list_first,
  output logic [7:0]  cfg_list_last,
  output logic [7:0]  cfg_fsk_a,
  output logic [7:0]  cfg_fsk_b,
  output logic [31:0] cfg_oscfreq,
  output logic [31:0] cfg_fmdepth,
  output logic [15:0] cfg_pmdepth,
  output logic [15:0] cfg_amdepth,
  output logic [15:0] cfg_ampl,
  output logic [13:0] cfg_offset,
  output logic [31:0] cfg_duty,

  // STATUS EVENTS
  input  logic        fifo_discard,
  input  logic        fifo_repeat,
  input  logic        fifo_drop_toggle,

  // SOFT RESETS
  output logic        soft_reset_core,
  output logic        soft_reset_adc,
  output logic        soft_reset_spi,

  // TABLE WINDOW
  output logic [5:0]  acc_en,            // hop, log0, log1, shape, sine0, sine1
  output logic        acc_write,
  output logic [9:0]  acc_addr,
  output logic [47:0] acc_wdata,
  input  logic [47:0] hop_rdata,
  input  logic [31:0] log0_rdata,
  input  logic [31:0] log1_rdata,
  input  logic [15:0] shape_rdata,
  input  logic [31:0] sine0_rdata,
  input  logic [31:0] sine1_rdata,

  // BIST
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [5:0]  bist_fail
);

  localparam logic [6:0] ADDR_ID         = 7'h00;
  localparam logic [6:0] ADDR_CTRL       = 7'h01;
  localparam logic [6:0] ADDR_STATUS     = 7'h02;
  localparam logic [6:0] ADDR_BIST       = 7'h03;
  localparam logic [6:0] ADDR_SOFT_RESET = 7'h04;
  localparam logic [6:0] ADDR_START0     = 7'h08;
  localparam logic [6:0] ADDR_START1     = 7'h09;
  localparam logic [6:0] ADDR_START2     = 7'h0A;
  localparam logic [6:0] ADDR_STOP0      = 7'h0B;
  localparam logic [6:0] ADDR_STOP1      = 7'h0C;
  localparam logic [6:0] ADDR_STOP2      = 7'h0D;
  localparam logic [6:0] ADDR_RATE0      = 7'h0E;
  localparam logic [6:0] ADDR_RATE1      = 7'h0F;
  localparam logic [6:0] ADDR_RATE2      = 7'h10;
  localparam logic [6:0] ADDR_DWELL0     = 7'h11;
  localparam logic [6:0] ADDR_DWELL1     = 7'h12;
  localparam logic [6:0] ADDR_LIST       = 7'h13;
  localparam logic [6:0] ADDR_FSK        = 7'h14;
  localparam logic [6:0] ADDR_OSCFREQ0   = 7'h15;
  localparam logic [6:0] ADDR_OSCFREQ1   = 7'h16;
  localparam logic [6:0] ADDR_FMDEPTH0   = 7'h17;
  localparam logic [6:0] ADDR_FMDEPTH1   = 7'h18;
  localparam logic [6:0] ADDR_PMDEPTH    = 7'h19;
  localparam logic [6:0] ADDR_AMDEPTH    = 7'h1A;
  localparam logic [6:0] ADDR_AMPL       = 7'h1B;
  localparam logic [6:0] ADDR_OFFSET     = 7'h1C;
  localparam logic [6:0] ADDR_DUTY0      = 7'h1D;
  localparam logic [6:0] ADDR_DUTY1      = 7'h1E;
  localparam logic [6:0] ADDR_TBLSEL     = 7'h20;
  localparam logic [6:0] ADDR_TBLADDR    = 7'h21;
  localparam logic [6:0] ADDR_TBLDATA    = 7'h22;

  localparam logic [15:0] CHIP_ID = 16'hDD53;

  // REQUEST CAPTURE
  // The SPI side holds address and data until the acknowledge, so they are
  // sampled once the synchronized toggle differs from it. The toggle pair
  // and the detector see rst_n alone, so a request that meets a core soft
  // reset waits and is executed afterwards.
  logic        req_seen;
  logic        pending;
  logic        cmd_valid;
  logic        cmd_write;
  logic [6:0]  cmd_addr;
  logic [15:0] cmd_wdata;
  logic        exec;
  logic        complete;
  logic [2:0]  table_wait;               // table read in the SRAM pipeline
  logic        table_read;

  synchronizer u_req_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  assign pending = req_seen ^ ack_toggle;

  always_ff @(posedge clk) begin
    if (pending && !cmd_valid) begin
      cmd_write <= req_write;
      cmd_addr <= req_addr;
      cmd_wdata <= req_wdata;
    end
  end

  assign exec = cmd_valid & ~(|table_wait);
  assign complete = (exec & ~table_read) | table_wait[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      table_wait <= '0;
    end else begin
      if (complete) begin
        cmd_valid <= 1'b0;
      end else if (pending) begin
        cmd_valid <= 1'b1;
      end
      table_wait <= {table_wait[1:0], table_read};
    end
  end

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (complete) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // DECODE
  logic write_en;
  logic read_en;

  assign write_en = exec & cmd_write;
  assign read_en = exec & ~cmd_write;

  // TRIGGER
  // The edge detector keeps the raw synchronized level and applies the
  // polarity to both samples, so a write of TRIGPOL is never seen as an edge.
  logic trig_sync;
  logic trig_last;
  logic cfg_trigpol;

  synchronizer u_trig_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (trig),
    .q     (trig_sync)
  );

  assign trig_level = trig_sync ^ cfg_trigpol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_last <= 1'b0;
      trig_rise <= 1'b0;
    end else begin
      trig_last <= trig_sync;
      trig_rise <= trig_level & ~(trig_last ^ cfg_trigpol);
    end
  end

  // RUN CONTROL
  // A CTRL write that stops or re-arms wins over a trigger in the same cycle.
  // A write of RUN while armed and a trigger in the same cycle give one run.
  logic ctrl_write;
  logic ctrl_reject;
  logic ctrl_accept;
  logic stop_write;
  logic armed;
  logic run_request;

  assign ctrl_write = write_en & (cmd_addr == ADDR_CTRL);
  assign ctrl_reject = ctrl_write & bist_busy & (cmd_wdata[0] | cmd_wdata[1]);
  assign ctrl_accept = ctrl_write & ~ctrl_reject;
  assign stop_write = ctrl_accept & ~cmd_wdata[0];
  assign start = (run_request | (armed & trig_rise)) & ~stop_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      armed <= 1'b0;
      run_request <= 1'b0;
    end else begin
      run_request <= ctrl_accept & cmd_wdata[0] & ~running & ~start;
      if (start) begin
        running <= 1'b1;
      end else if (stop_write) begin
        running <= 1'b0;
      end
      if (ctrl_accept) begin
        armed <= cmd_wdata[1] & ~cmd_wdata[0];
      end else if (start) begin
        armed <= 1'b0;
      end
    end
  end

  // The readers' SRAM enables follow this flop, so it has no asynchronous
  // reset. It is high from the start edge to one cycle after the stop.
  always_ff @(posedge clk) begin
    table_read_en <= start | running;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_fmode <= '0;
      cfg_endmode <= '0;
      cfg_pwm <= 1'b0;
      cfg_listtrig <= 1'b0;
      cfg_fmsrc <= '0;
      cfg_pmsrc <= '0;
      cfg_amsrc <= '0;
      cfg_trigpol <= 1'b0;
    end else if (ctrl_accept) begin
      cfg_fmode <= cmd_wdata[3:2];
      cfg_endmode <= cmd_wdata[5:4];
      cfg_pwm <= cmd_wdata[6];
      cfg_listtrig <= cmd_wdata[7];
      cfg_fmsrc <= cmd_wdata[9:8];
      cfg_pmsrc <= cmd_wdata[11:10];
      cfg_amsrc <= cmd_wdata[13:12];
      cfg_trigpol <= cmd_wdata[14];
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_start <= '0;
      cfg_stop <= '0;
      cfg_rate <= '0;
      cfg_dwell <= '0;
      cfg_list_first <= '0;
      cfg_list_last <= '0;
      cfg_fsk_a <= '0;
      cfg_fsk_b <= '0;
      cfg_oscfreq <= '0;
      cfg_fmdepth <= '0;
      cfg_pmdepth <= '0;
      cfg_amdepth <= '0;
      cfg_ampl <= '0;
      cfg_offset <= '0;
      cfg_duty <= '0;
    end else if (write_en) begin
      case (cmd_addr)
        ADDR_START0:   cfg_start[15:0] <= cmd_wdata;
        ADDR_START1:   cfg_start[31:16] <= cmd_wdata;
        ADDR_START2:   cfg_start[47:32] <= cmd_wdata;
        ADDR_STOP0:    cfg_stop[15:0] <= cmd_wdata;
        ADDR_STOP1:    cfg_stop[31:16] <= cmd_wdata;
        ADDR_STOP2:    cfg_stop[47:32] <= cmd_wdata;
        ADDR_RATE0:    cfg_rate[15:0] <= cmd_wdata;
        ADDR_RATE1:    cfg_rate[31:16] <= cmd_wdata;
        ADDR_RATE2:    cfg_rate[47:32] <= cmd_wdata;
        ADDR_DWELL0:   cfg_dwell[15:0] <= cmd_wdata;
        ADDR_DWELL1:   cfg_dwell[31:16] <= cmd_wdata;
        ADDR_LIST: begin
          cfg_list_first <= cmd_wdata[7:0];
          cfg_list_last <= cmd_wdata[15:8];
        end
        ADDR_FSK: begin
          cfg_fsk_a <= cmd_wdata[7:0];
          cfg_fsk_b <= cmd_wdata[15:8];
        end
        ADDR_OSCFREQ0: cfg_oscfreq[15:0] <= cmd_wdata;
        ADDR_OSCFREQ1: cfg_oscfreq[31:16] <= cmd_wdata;
        ADDR_FMDEPTH0: cfg_fmdepth[15:0] <= cmd_wdata;
        ADDR_FMDEPTH1: cfg_fmdepth[31:16] <= cmd_wdata;
        ADDR_PMDEPTH:  cfg_pmdepth <= cmd_wdata;
        ADDR_AMDEPTH:  cfg_amdepth <= cmd_wdata;
        ADDR_AMPL:     cfg_ampl <= cmd_wdata;
        ADDR_OFFSET:   cfg_offset <= cmd_wdata[13:0];
        ADDR_DUTY0:    cfg_duty[15:0] <= cmd_wdata;
        ADDR_DUTY1:    cfg_duty[31:16] <= cmd_wdata;
        default: ;
      endcase
    end
  end

  // BIST START
  logic bist_write;
  logic bist_reject;

  assign bist_write = write_en & (cmd_addr == ADDR_BIST) & cmd_wdata[0];
  assign bist_start = bist_write & ~running & ~armed & ~bist_busy;
  assign bist_reject = bist_write & ~bist_start;

  // SOFT RESETS
  // The pulses run on rst_n alone and start at the edge that sends the
  // acknowledge, so the core reset never cuts its own handshake.
  logic       soft_write;
  logic [2:0] soft_pulse;
  logic [3:0] soft_count;

  assign soft_write = write_en & (cmd_addr == ADDR_SOFT_RESET);

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      soft_pulse <= '0;
      soft_count <= '0;
    end else if (soft_write) begin
      soft_pulse <= cmd_wdata[2:0];
      soft_count <= '0;
    end else if (soft_pulse != 3'b000) begin
      soft_count <= soft_count + 4'd1;
      if (soft_count == 4'd15) begin
        soft_pulse <= '0;
      end
    end
  end

  assign soft_reset_core = soft_pulse[0];
  assign soft_reset_adc = soft_pulse[1];
  assign soft_reset_spi = soft_pulse[2];

  // TABLE WINDOW
  // An entry is one to three words. A table access is dropped while the
  // engine runs or is armed or a BIST runs, but still advances the word and
  // the address so the host stays in step.
  logic [2:0]  table_select;
  logic [9:0]  table_addr;
  logic [1:0]  table_word;
  logic [47:0] staging;
  logic        table_access;
  logic        table_blocked;
  logic        table_accept;
  logic        table_drop;
  logic        last_word;
  logic [5:0]  table_mask;
  logic [47:0] table_entry;

  assign table_access = exec & (cmd_addr == ADDR_TBLDATA);
  assign table_blocked = running | armed | bist_busy;
  assign table_accept = table_access & ~table_blocked;
  assign table_drop = table_access & table_blocked;
  assign table_read = table_accept & ~cmd_write & (table_word == 2'd0);

  always_comb begin
    case (table_select)
      3'd0:    last_word = (table_word == 2'd2);
      3'd3:    last_word = 1'b1;
      default: last_word = (table_word == 2'd1);
    endcase
  end

  always_comb begin
    case (table_select)
      3'd0:    table_mask = 6'b000001;
      3'd1:    table_mask = 6'b000010;
      3'd2:    table_mask = 6'b000100;
      3'd3:    table_mask = 6'b001000;
      3'd4:    table_mask = 6'b010000;
      3'd5:    table_mask = 6'b100000;
      3'd6:    table_mask = cmd_write ? 6'b000110 : 6'b000010;
      default: table_mask = cmd_write ? 6'b110000 : 6'b010000;
    endcase
  end

  always_comb begin
    case (table_select)
      3'd0:       table_entry = hop_rdata;
      3'd1, 3'd6: table_entry = {16'h0000, log0_rdata};
      3'd2:       table_entry = {16'h0000, log1_rdata};
      3'd3:       table_entry = {32'h0000_0000, shape_rdata};
      3'd5:       table_entry = {16'h0000, sine1_rdata};
      default:    table_entry = {16'h0000, sine0_rdata};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_select <= '0;
      table_addr <= '0;
      table_word <= '0;
    end else if (write_en && cmd_addr == ADDR_TBLSEL) begin
      table_select <= cmd_wdata[2:0];
      table_word <= '0;
    end else if (write_en && cmd_addr == ADDR_TBLADDR) begin
      table_addr <= cmd_wdata[9:0];
      table_word <= '0;
    end else if (table_access) begin
      if (last_word) begin
        table_word <= '0;
        table_addr <= table_addr + 10'd1;
      end else begin
        table_word <= table_word + 2'd1;
      end
    end
  end

  // The staging register also drives the SRAM data pins, so it has no reset.
  always_ff @(posedge clk) begin
    if (table_accept && cmd_write) begin
      case (table_word)
        2'd0:    staging[15:0] <= cmd_wdata;
        2'd1:    staging[31:16] <= cmd_wdata;
        default: staging[47:32] <= cmd_wdata;
      endcase
    end else if (table_wait[2]) begin
      staging <= table_entry;
    end
  end

  assign acc_wdata = staging;

  // SRAM access flops have no asynchronous reset. A reset clears cmd_valid,
  // which clears the enables at the next edge.
  always_ff @(posedge clk) begin
    acc_en <= (table_accept & (table_read | (cmd_write & last_word))) ? table_mask : 6'b000000;
    if (table_accept) begin
      acc_write <= cmd_write;
      acc_addr <= table_addr;
    end
  end

  // STATUS
  logic       drop_seen;
  logic       drop_last;
  logic [5:0] sticky;                    // STATUS[13:8]
  logic [5:0] sticky_set;
  logic [5:0] sticky_clear;

  synchronizer u_drop_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (fifo_drop_toggle),
    .q     (drop_seen)
  );

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      drop_last <= 1'b0;
    end else begin
      drop_last <= drop_seen;
    end
  end

  assign sticky_set = {drop_seen ^ drop_last, fifo_repeat, fifo_discard,
                       ctrl_reject, bist_reject, table_drop};
  assign sticky_clear = (write_en && cmd_addr == ADDR_STATUS) ? cmd_wdata[13:8] : 6'b000000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // READ DATA
  // Held from the acknowledge until the SPI side loads it, so no reset.
  logic [15:0] read_value;

  always_comb begin
    case (cmd_addr)
      ADDR_ID:       read_value = CHIP_ID;
      ADDR_CTRL:     read_value = {1'b0, cfg_trigpol, cfg_amsrc, cfg_pmsrc, cfg_fmsrc, cfg_listtrig, cfg_pwm,
                                   cfg_endmode, cfg_fmode, armed, running};
      ADDR_STATUS:   read_value = {2'b00, sticky, 5'b00000, bist_busy, armed, running};
      ADDR_BIST:     read_value = {6'b000000, bist_busy, bist_done, 2'b00, bist_fail};
      ADDR_START0:   read_value = cfg_start[15:0];
      ADDR_START1:   read_value = cfg_start[31:16];
      ADDR_START2:   read_value = cfg_start[47:32];
      ADDR_STOP0:    read_value = cfg_stop[15:0];
      ADDR_STOP1:    read_value = cfg_stop[31:16];
      ADDR_STOP2:    read_value = cfg_stop[47:32];
      ADDR_RATE0:    read_value = cfg_rate[15:0];
      ADDR_RATE1:    read_value = cfg_rate[31:16];
      ADDR_RATE2:    read_value = cfg_rate[47:32];
      ADDR_DWELL0:   read_value = cfg_dwell[15:0];
      ADDR_DWELL1:   read_value = cfg_dwell[31:16];
      ADDR_LIST:     read_value = {cfg_list_last, cfg_list_first};
      ADDR_FSK:      read_value = {cfg_fsk_b, cfg_fsk_a};
      ADDR_OSCFREQ0: read_value = cfg_oscfreq[15:0];
      ADDR_OSCFREQ1: read_value = cfg_oscfreq[31:16];
      ADDR_FMDEPTH0: read_value = cfg_fmdepth[15:0];
      ADDR_FMDEPTH1: read_value = cfg_fmdepth[31:16];
      ADDR_PMDEPTH:  read_value = cfg_pmdepth;
      ADDR_AMDEPTH:  read_value = cfg_amdepth;
      ADDR_AMPL:     read_value = cfg_ampl;
      ADDR_OFFSET:   read_value = {2'b00, cfg_offset};
      ADDR_DUTY0:    read_value = cfg_duty[15:0];
      ADDR_DUTY1:    read_value = cfg_duty[31:16];
      ADDR_TBLSEL:   read_value = {13'h0000, table_select};
      ADDR_TBLADDR:  read_value = {6'b000000, table_addr};
      ADDR_TBLDATA: begin
        case (table_word)
          2'd1:    read_value = table_blocked ? 16'h0000 : staging[31:16];
          2'd2:    read_value = table_blocked ? 16'h0000 : staging[47:32];
          default: read_value = 16'h0000;
        endcase
      end
      default:       read_value = 16'h0000;
    endcase
  end

  always_ff @(posedge clk) begin
    if (table_wait[2]) begin
      rdata <= table_entry[15:0];
    end else if (read_en && !table_read) begin
      rdata <= read_value;
    end
  end

endmodule
