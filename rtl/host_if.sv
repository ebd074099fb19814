module host_if #(
  parameter int NUM_CHANNELS = 8
) (
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      host_rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,

  input  logic                      spi_sck,
  input  logic                      spi_cs_n,
  input  logic                      spi_mosi,
  output logic                      spi_miso,
  output logic                      irq,

  output logic                      ctrl_smp_reset,
  output logic                      ctrl_core_reset,
  output logic [NUM_CHANNELS-1:0]   chan_reset,
  input  logic                      core_in_reset,
  input  logic                      smp_in_reset,

  output logic [19:0]               epoch_words,
  output logic [15:0]               epochs_per_sec,
  output logic [26:0]               strobe_words,
  output logic                      timebase_load,

  input  logic                      tag_valid,
  input  logic                      tag_double,
  input  logic [26:0]               tag_offset,
  input  logic                      pps_missing,
  input  logic                      pps_double,

  input  logic                      fifo_reading,
  input  logic [15:0]               fifo_overflows,
  input  logic                      overflow_event,
  input  logic [15:0]               fifo_underflows,
  input  logic                      underflow_event,
  input  logic [21:0]               epoch_samples,
  input  logic [31:0]               second_count,

  output logic                      obs_en,
  output logic [2*NUM_CHANNELS-1:0] track_en,
  input  logic                      track_busy,
  input  logic                      epoch_done,
  input  logic                      eng_cfg_valid,
  input  logic [3:0]                eng_cfg_chan,
  input  logic [9:0]                eng_cfg_addr,
  input  logic [63:0]               eng_cfg_wdata,
  output logic                      loop_cmd_valid,
  output logic                      loop_cmd_write,
  output logic [5:0]                loop_addr,
  output logic [63:0]               loop_wdata,
  input  logic                      loop_pending,
  input  logic [63:0]               loop_rdata,
  input  logic                      loop_done,

  output logic [23:0]               kc1,
  output logic [23:0]               kc2,
  output logic [23:0]               kl1,
  output logic [23:0]               kl2,
  output logic [23:0]               alpha,
  output logic [23:0]               beta,
  output logic [31:0]               ifc1,
  output logic [31:0]               ifc2,
  output logic [23:0]               word_tu,
  output logic [23:0]               fit_r0,
  output logic [23:0]               fit_r1,
  output logic [23:0]               fit_r2,
  output logic [5:0]                fit_shift0,
  output logic [5:0]                fit_shift1,
  output logic [5:0]                fit_shift2,
  output logic [10:0]               track_seconds,
  output logic [3:0]                hatch_shift,
  input  logic [10:0]               track_second,
  input  logic                      obs_busy,
  input  logic                      second_done,
  input  logic                      track_done,
  output logic                      obs_cmd_valid,
  output logic                      obs_cmd_write,
  output logic [5:0]                obs_addr,
  output logic [63:0]               obs_wdata,
  input  logic                      obs_pending,
  input  logic [63:0]               obs_rdata,
  input  logic                      obs_done,

  output logic [NUM_CHANNELS-1:0]   cfg_sel,
  output logic                      cfg_we,
  output logic                      cfg_re,
  output logic [9:0]                cfg_addr,
  output logic [63:0]               cfg_wdata,
  output logic [3:0]                cfg_read_chan,
  input  logic [31:0]               cfg_rdata
);

  localparam logic [5:0] ADDR_ID              = 6'h00;
  localparam logic [5:0] ADDR_CTRL            = 6'h01;
  localparam logic [5:0] ADDR_STATUS          = 6'h02;
  localparam logic [5:0] ADDR_IRQ_STATUS      = 6'h03;
  localparam logic [5:0] ADDR_IRQ_ENABLE      = 6'h04;
  localparam logic [5:0] ADDR_CHAN_RESET      = 6'h05;
  localparam logic [5:0] ADDR_TRACK_EN        = 6'h06;
  localparam logic [5:0] ADDR_EPOCH_WORDS     = 6'h08;
  localparam logic [5:0] ADDR_EPOCHS_PER_SEC  = 6'h09;
  localparam logic [5:0] ADDR_STROBE_WORDS    = 6'h0A;
  localparam logic [5:0] ADDR_TIMEBASE_LOAD   = 6'h0B;
  localparam logic [5:0] ADDR_TRACK_SECONDS   = 6'h0C;
  localparam logic [5:0] ADDR_HATCH_SHIFT     = 6'h0D;
  localparam logic [5:0] ADDR_FIFO_OVERFLOWS  = 6'h10;
  localparam logic [5:0] ADDR_FIFO_UNDERFLOWS = 6'h11;
  localparam logic [5:0] ADDR_EPOCH_SAMPLES   = 6'h12;
  localparam logic [5:0] ADDR_SECOND_COUNT    = 6'h13;
  localparam logic [5:0] ADDR_TRACK_SECOND    = 6'h14;
  localparam logic [5:0] ADDR_PPS_TAG         = 6'h18;
  localparam logic [5:0] ADDR_KC1             = 6'h20;
  localparam logic [5:0] ADDR_KC2             = 6'h21;
  localparam logic [5:0] ADDR_KL1             = 6'h22;
  localparam logic [5:0] ADDR_KL2             = 6'h23;
  localparam logic [5:0] ADDR_ALPHA           = 6'h24;
  localparam logic [5:0] ADDR_BETA            = 6'h25;
  localparam logic [5:0] ADDR_IFC1            = 6'h26;
  localparam logic [5:0] ADDR_IFC2            = 6'h27;
  localparam logic [5:0] ADDR_WORD_TU         = 6'h28;
  localparam logic [5:0] ADDR_FIT_R0          = 6'h29;
  localparam logic [5:0] ADDR_FIT_R1          = 6'h2A;
  localparam logic [5:0] ADDR_FIT_R2          = 6'h2B;
  localparam logic [5:0] ADDR_FIT_SHIFT       = 6'h2C;
  localparam logic [5:0] ADDR_LOOP_ADDR       = 6'h30;
  localparam logic [5:0] ADDR_LOOP_WDATA_LO   = 6'h31;
  localparam logic [5:0] ADDR_LOOP_WDATA_HI   = 6'h32;
  localparam logic [5:0] ADDR_LOOP_CMD        = 6'h33;
  localparam logic [5:0] ADDR_LOOP_RDATA_LO   = 6'h34;
  localparam logic [5:0] ADDR_LOOP_RDATA_HI   = 6'h35;
  localparam logic [5:0] ADDR_OBS_ADDR        = 6'h38;
  localparam logic [5:0] ADDR_OBS_WDATA_LO    = 6'h39;
  localparam logic [5:0] ADDR_OBS_WDATA_HI    = 6'h3A;
  localparam logic [5:0] ADDR_OBS_CMD         = 6'h3B;
  localparam logic [5:0] ADDR_OBS_RDATA_LO    = 6'h3C;
  localparam logic [5:0] ADDR_OBS_RDATA_HI    = 6'h3D;

  localparam logic [9:0] OFFSET_B1_NCO = 10'h114;
  localparam logic [9:0] OFFSET_B2_NCO = 10'h115;

  // a channel read answers 7 cycles after its grant: bus register, 5 cycles
  // in the channel, and the return register in raindrop_core
  localparam logic [2:0] RETURN_WAIT = 3'd6;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_EXECUTE,
    STATE_ANSWER,
    STATE_CHANNEL,
    STATE_RETURN
  } state_t;

  logic        frame_toggle;
  logic        frame_write;
  logic [14:0] frame_addr;
  logic [31:0] frame_wdata;
  logic        frame_sync;
  logic        frame_seen;
  logic        frame_new;
  logic        answer_toggle;
  logic [31:0] answer_data;

  state_t      state;
  logic [2:0]  return_count;
  logic        request_write;
  logic [14:0] request_addr;
  logic [31:0] request_wdata;

  logic        global_hit;
  logic        window_hit;
  logic [4:0]  window_index;
  logic        window_valid;
  logic        window_held;
  logic        starred_hit;
  logic        core_blocked;
  logic        nco_write;
  logic        decode_global;
  logic        decode_window;
  logic        decode_refused;
  logic        decode_drop;
  logic [3:0]  decode_chan;

  logic        execute;
  logic        channel_access;
  logic        register_write;
  logic        refused_event;
  logic        host_grant;
  logic        answer_now;
  logic        answer_return;
  logic        answer_load;
  logic        loop_issue;
  logic        obs_issue;
  logic [5:0]  register;
  logic [3:0][31:0] global_group;
  logic [3:0][31:0] group_held;

  logic        ctrl_obs_en;
  logic [7:0]  irq_status;
  logic [7:0]  irq_enable;
  logic [7:0]  irq_set;
  logic [7:0]  irq_clear;
  logic [31:0] loop_wdata_low;
  logic [31:0] loop_wdata_high;
  logic [31:0] obs_wdata_low;
  logic [31:0] obs_wdata_high;
  logic [63:0] loop_rdata_held;
  logic [63:0] obs_rdata_held;

  logic        request_clk;
  logic        decode_clk;
  logic        answer_clk;
  logic        group_clk;
  logic        loop_rdata_clk;
  logic        obs_rdata_clk;
  logic        ctrl_clk;
  logic        irq_enable_clk;
  logic        chan_reset_clk;
  logic        track_en_clk;
  logic        epoch_words_clk;
  logic        epochs_per_sec_clk;
  logic        strobe_words_clk;
  logic        track_seconds_clk;
  logic        hatch_shift_clk;
  logic        kc1_clk;
  logic        kc2_clk;
  logic        kl1_clk;
  logic        kl2_clk;
  logic        alpha_clk;
  logic        beta_clk;
  logic        ifc1_clk;
  logic        ifc2_clk;
  logic        word_tu_clk;
  logic        fit_r0_clk;
  logic        fit_r1_clk;
  logic        fit_r2_clk;
  logic        fit_shift_clk;
  logic        loop_addr_clk;
  logic        loop_wdata_low_clk;
  logic        loop_wdata_high_clk;
  logic        obs_addr_clk;
  logic        obs_wdata_low_clk;
  logic        obs_wdata_high_clk;

  // spi domain
  spi_slave u_spi_slave (
    .spi_sck       (spi_sck),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .frame_toggle  (frame_toggle),
    .frame_write   (frame_write),
    .frame_addr    (frame_addr),
    .frame_wdata   (frame_wdata),
    .answer_toggle (answer_toggle),
    .answer_data   (answer_data)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_frame_sync (
    .clk   (core_clk),
    .rst_n (host_rst_n),
    .d     (frame_toggle),
    .q     (frame_sync)
  );

  // frame capture; a frame that arrives while busy waits for idle
  assign frame_new = (state == STATE_IDLE) & (frame_sync != frame_seen);

  clock_gate u_request_gate (
    .clk     (core_clk),
    .en      (frame_new),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      frame_seen <= 1'b0;
      request_write <= 1'b0;
      request_addr <= 15'd0;
      request_wdata <= 32'd0;
    end else begin
      frame_seen <= frame_sync;
      request_write <= frame_write;
      request_addr <= frame_addr;
      request_wdata <= frame_wdata;
    end
  end

  // address decode
  assign core_blocked = ctrl_core_reset | core_in_reset;
  assign global_hit = request_addr[14:6] == 9'd0;
  assign window_hit = request_addr[14:12] != 3'd0;
  assign window_index = request_addr[14:10] - 5'd4;
  assign window_valid = window_hit & (window_index < 5'(NUM_CHANNELS));

  always_comb begin
    window_held = 1'b0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      if (window_index == 5'(n)) begin
        window_held = chan_reset[n];
      end
    end
  end

  always_comb begin
    case (request_addr[5:0])
      ADDR_FIFO_OVERFLOWS,
      ADDR_FIFO_UNDERFLOWS,
      ADDR_EPOCH_SAMPLES,
      ADDR_SECOND_COUNT,
      ADDR_TRACK_SECOND,
      ADDR_LOOP_CMD,
      ADDR_OBS_CMD: starred_hit = global_hit;
      default: starred_hit = 1'b0;
    endcase
  end

  assign nco_write = request_write & ((request_addr[9:0] == OFFSET_B1_NCO) | (request_addr[9:0] == OFFSET_B2_NCO));

  clock_gate u_decode_gate (
    .clk     (core_clk),
    .en      (state == STATE_DECODE),
    .test_en (scan_en),
    .gclk    (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      decode_global <= 1'b0;
      decode_window <= 1'b0;
      decode_refused <= 1'b0;
      decode_drop <= 1'b0;
      decode_chan <= 4'd0;
    end else begin
      decode_global <= global_hit;
      decode_window <= window_valid;
      decode_refused <= (window_valid & (core_blocked | window_held)) | (starred_hit & core_blocked);
      decode_drop <= window_valid & nco_write;
      decode_chan <= window_index[3:0];
    end
  end

  // execute
  assign execute = state == STATE_EXECUTE;
  assign channel_access = decode_window & ~decode_refused & ~decode_drop;
  assign register_write = execute & request_write & decode_global & ~decode_refused;
  assign refused_event = execute & decode_refused;
  assign register = request_addr[5:0];

  always_ff @(posedge core_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      state <= STATE_IDLE;
      return_count <= 3'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (frame_new) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          state <= STATE_EXECUTE;
        end
        STATE_EXECUTE: begin
          if (channel_access) begin
            state <= STATE_CHANNEL;
          end else if (!request_write) begin
            state <= STATE_ANSWER;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_ANSWER: begin
          state <= STATE_IDLE;
        end
        STATE_CHANNEL: begin
          if (host_grant && request_write) begin
            state <= STATE_IDLE;
          end else if (host_grant) begin
            state <= STATE_RETURN;
            return_count <= RETURN_WAIT;
          end
        end
        STATE_RETURN: begin
          if (return_count == 3'd0) begin
            state <= STATE_IDLE;
          end else begin
            return_count <= return_count - 3'd1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // answer to the spi domain; writes are answered too, so that the toggles
  // stay equal between frames
  assign answer_return = (state == STATE_RETURN) & (return_count == 3'd0);
  assign answer_now = (execute & ~channel_access & request_write) | (state == STATE_ANSWER) | ((state == STATE_CHANNEL) & host_grant & request_write) | answer_return;
  assign answer_load = (state == STATE_ANSWER) | answer_return;

  always_ff @(posedge core_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      answer_toggle <= 1'b0;
    end else if (answer_now) begin
      answer_toggle <= ~answer_toggle;
    end
  end

  clock_gate u_answer_gate (
    .clk     (core_clk),
    .en      (answer_load),
    .test_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      answer_data <= 32'd0;
    end else if (answer_return) begin
      answer_data <= cfg_rdata;
    end else if (decode_refused) begin
      answer_data <= 32'hFFFF_FFFF;
    end else if (decode_global) begin
      answer_data <= group_held[register[5:4]];
    end else begin
      answer_data <= 32'd0;
    end
  end

  // configuration bus
  cfg_arbiter #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_cfg_arbiter (
    .core_clk      (core_clk),
    .rst_n         (host_rst_n),
    .eng_cfg_valid (eng_cfg_valid),
    .eng_cfg_chan  (eng_cfg_chan),
    .eng_cfg_addr  (eng_cfg_addr),
    .eng_cfg_wdata (eng_cfg_wdata),
    .host_req      (state == STATE_CHANNEL),
    .host_write    (request_write),
    .host_chan     (decode_chan),
    .host_addr     (request_addr[9:0]),
    .host_wdata    (request_wdata),
    .host_grant    (host_grant),
    .cfg_sel       (cfg_sel),
    .cfg_we        (cfg_we),
    .cfg_re        (cfg_re),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata)
  );

  assign cfg_read_chan = decode_chan;

  // control registers
  clock_gate u_ctrl_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_CTRL)),
    .test_en (scan_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      ctrl_smp_reset <= 1'b0;
      ctrl_core_reset <= 1'b0;
      ctrl_obs_en <= 1'b0;
    end else begin
      ctrl_smp_reset <= request_wdata[0];
      ctrl_core_reset <= request_wdata[1];
      ctrl_obs_en <= request_wdata[2];
    end
  end

  clock_gate u_irq_enable_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_IRQ_ENABLE)),
    .test_en (scan_en),
    .gclk    (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      irq_enable <= 8'd0;
    end else begin
      irq_enable <= request_wdata[7:0];
    end
  end

  clock_gate u_chan_reset_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_CHAN_RESET)),
    .test_en (scan_en),
    .gclk    (chan_reset_clk)
  );

  always_ff @(posedge chan_reset_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      chan_reset <= '0;
    end else begin
      chan_reset <= request_wdata[NUM_CHANNELS-1:0];
    end
  end

  clock_gate u_track_en_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_TRACK_EN)),
    .test_en (scan_en),
    .gclk    (track_en_clk)
  );

  always_ff @(posedge track_en_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      track_en <= '0;
    end else begin
      track_en <= request_wdata[2*NUM_CHANNELS-1:0];
    end
  end

  assign obs_en = ctrl_obs_en;

  // timebase settings
  clock_gate u_epoch_words_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_EPOCH_WORDS)),
    .test_en (scan_en),
    .gclk    (epoch_words_clk)
  );

  always_ff @(posedge epoch_words_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      epoch_words <= 20'd70000;
    end else begin
      epoch_words <= request_wdata[19:0];
    end
  end

  clock_gate u_epochs_per_sec_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_EPOCHS_PER_SEC)),
    .test_en (scan_en),
    .gclk    (epochs_per_sec_clk)
  );

  always_ff @(posedge epochs_per_sec_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      epochs_per_sec <= 16'd1000;
    end else begin
      epochs_per_sec <= request_wdata[15:0];
    end
  end

  clock_gate u_strobe_words_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_STROBE_WORDS)),
    .test_en (scan_en),
    .gclk    (strobe_words_clk)
  );

  always_ff @(posedge strobe_words_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      strobe_words <= 27'd7000000;
    end else begin
      strobe_words <= request_wdata[26:0];
    end
  end

  clock_gate u_track_seconds_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_TRACK_SECONDS)),
    .test_en (scan_en),
    .gclk    (track_seconds_clk)
  );

  always_ff @(posedge track_seconds_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      track_seconds <= 11'd780;
    end else begin
      track_seconds <= request_wdata[10:0];
    end
  end

  clock_gate u_hatch_shift_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_HATCH_SHIFT)),
    .test_en (scan_en),
    .gclk    (hatch_shift_clk)
  );

  always_ff @(posedge hatch_shift_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      hatch_shift <= 4'd7;
    end else begin
      hatch_shift <= request_wdata[3:0];
    end
  end

  // observable coefficients
  clock_gate u_kc1_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_KC1)),
    .test_en (scan_en),
    .gclk    (kc1_clk)
  );

  always_ff @(posedge kc1_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      kc1 <= 24'd4003910;
    end else begin
      kc1 <= request_wdata[23:0];
    end
  end

  clock_gate u_kc2_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_KC2)),
    .test_en (scan_en),
    .gclk    (kc2_clk)
  );

  always_ff @(posedge kc2_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      kc2 <= 24'd400391;
    end else begin
      kc2 <= request_wdata[23:0];
    end
  end

  clock_gate u_kl1_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_KL1)),
    .test_en (scan_en),
    .gclk    (kl1_clk)
  );

  always_ff @(posedge kl1_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      kl1 <= 24'd5324680;
    end else begin
      kl1 <= request_wdata[23:0];
    end
  end

  clock_gate u_kl2_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_KL2)),
    .test_en (scan_en),
    .gclk    (kl2_clk)
  );

  always_ff @(posedge kl2_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      kl2 <= 24'd7130442;
    end else begin
      kl2 <= request_wdata[23:0];
    end
  end

  clock_gate u_alpha_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_ALPHA)),
    .test_en (scan_en),
    .gclk    (alpha_clk)
  );

  always_ff @(posedge alpha_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      alpha <= 24'd148151;
    end else begin
      alpha <= request_wdata[23:0];
    end
  end

  clock_gate u_beta_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_BETA)),
    .test_en (scan_en),
    .gclk    (beta_clk)
  );

  always_ff @(posedge beta_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      beta <= -24'sd82615;
    end else begin
      beta <= request_wdata[23:0];
    end
  end

  clock_gate u_ifc1_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_IFC1)),
    .test_en (scan_en),
    .gclk    (ifc1_clk)
  );

  always_ff @(posedge ifc1_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      ifc1 <= 32'd0;
    end else begin
      ifc1 <= request_wdata;
    end
  end

  clock_gate u_ifc2_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_IFC2)),
    .test_en (scan_en),
    .gclk    (ifc2_clk)
  );

  always_ff @(posedge ifc2_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      ifc2 <= 32'd0;
    end else begin
      ifc2 <= request_wdata;
    end
  end

  clock_gate u_word_tu_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_WORD_TU)),
    .test_en (scan_en),
    .gclk    (word_tu_clk)
  );

  always_ff @(posedge word_tu_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      word_tu <= 24'd936229;
    end else begin
      word_tu <= request_wdata[23:0];
    end
  end

  clock_gate u_fit_r0_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_FIT_R0)),
    .test_en (scan_en),
    .gclk    (fit_r0_clk)
  );

  always_ff @(posedge fit_r0_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      fit_r0 <= 24'd0;
    end else begin
      fit_r0 <= request_wdata[23:0];
    end
  end

  clock_gate u_fit_r1_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_FIT_R1)),
    .test_en (scan_en),
    .gclk    (fit_r1_clk)
  );

  always_ff @(posedge fit_r1_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      fit_r1 <= 24'd0;
    end else begin
      fit_r1 <= request_wdata[23:0];
    end
  end

  clock_gate u_fit_r2_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_FIT_R2)),
    .test_en (scan_en),
    .gclk    (fit_r2_clk)
  );

  always_ff @(posedge fit_r2_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      fit_r2 <= 24'd0;
    end else begin
      fit_r2 <= request_wdata[23:0];
    end
  end

  clock_gate u_fit_shift_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_FIT_SHIFT)),
    .test_en (scan_en),
    .gclk    (fit_shift_clk)
  );

  always_ff @(posedge fit_shift_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      fit_shift0 <= 6'd0;
      fit_shift1 <= 6'd0;
      fit_shift2 <= 6'd0;
    end else begin
      fit_shift0 <= request_wdata[5:0];
      fit_shift1 <= request_wdata[13:8];
      fit_shift2 <= request_wdata[21:16];
    end
  end

  // indirect memory access
  clock_gate u_loop_addr_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_LOOP_ADDR)),
    .test_en (scan_en),
    .gclk    (loop_addr_clk)
  );

  always_ff @(posedge loop_addr_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      loop_addr <= 6'd0;
    end else begin
      loop_addr <= request_wdata[5:0];
    end
  end

  clock_gate u_loop_wdata_low_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_LOOP_WDATA_LO)),
    .test_en (scan_en),
    .gclk    (loop_wdata_low_clk)
  );

  always_ff @(posedge loop_wdata_low_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      loop_wdata_low <= 32'd0;
    end else begin
      loop_wdata_low <= request_wdata;
    end
  end

  clock_gate u_loop_wdata_high_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_LOOP_WDATA_HI)),
    .test_en (scan_en),
    .gclk    (loop_wdata_high_clk)
  );

  always_ff @(posedge loop_wdata_high_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      loop_wdata_high <= 32'd0;
    end else begin
      loop_wdata_high <= request_wdata;
    end
  end

  assign loop_wdata = {loop_wdata_high, loop_wdata_low};

  clock_gate u_obs_addr_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_OBS_ADDR)),
    .test_en (scan_en),
    .gclk    (obs_addr_clk)
  );

  always_ff @(posedge obs_addr_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      obs_addr <= 6'd0;
    end else begin
      obs_addr <= request_wdata[5:0];
    end
  end

  clock_gate u_obs_wdata_low_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_OBS_WDATA_LO)),
    .test_en (scan_en),
    .gclk    (obs_wdata_low_clk)
  );

  always_ff @(posedge obs_wdata_low_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      obs_wdata_low <= 32'd0;
    end else begin
      obs_wdata_low <= request_wdata;
    end
  end

  clock_gate u_obs_wdata_high_gate (
    .clk     (core_clk),
    .en      (register_write & (register == ADDR_OBS_WDATA_HI)),
    .test_en (scan_en),
    .gclk    (obs_wdata_high_clk)
  );

  always_ff @(posedge obs_wdata_high_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      obs_wdata_high <= 32'd0;
    end else begin
      obs_wdata_high <= request_wdata;
    end
  end

  assign obs_wdata = {obs_wdata_high, obs_wdata_low};

  // command pulses; a command while one is pending, or with a value other
  // than 1 or 2, is dropped
  assign loop_issue = register_write & (register == ADDR_LOOP_CMD) & (request_wdata[1] ^ request_wdata[0]) & ~loop_pending;
  assign obs_issue = register_write & (register == ADDR_OBS_CMD) & (request_wdata[1] ^ request_wdata[0]) & ~obs_pending;

  always_ff @(posedge core_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      timebase_load <= 1'b0;
      loop_cmd_valid <= 1'b0;
      obs_cmd_valid <= 1'b0;
    end else begin
      timebase_load <= register_write & (register == ADDR_TIMEBASE_LOAD);
      loop_cmd_valid <= loop_issue;
      obs_cmd_valid <= obs_issue;
    end
  end

  always_ff @(posedge core_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      loop_cmd_write <= 1'b0;
      obs_cmd_write <= 1'b0;
    end else begin
      if (loop_issue) begin
        loop_cmd_write <= request_wdata[1];
      end
      if (obs_issue) begin
        obs_cmd_write <= request_wdata[1];
      end
    end
  end

  // read data is held here so that it is kept through CORE_RESET
  clock_gate u_loop_rdata_gate (
    .clk     (core_clk),
    .en      (loop_done & ~loop_cmd_write),
    .test_en (scan_en),
    .gclk    (loop_rdata_clk)
  );

  always_ff @(posedge loop_rdata_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      loop_rdata_held <= 64'd0;
    end else begin
      loop_rdata_held <= loop_rdata;
    end
  end

  clock_gate u_obs_rdata_gate (
    .clk     (core_clk),
    .en      (obs_done & ~obs_cmd_write),
    .test_en (scan_en),
    .gclk    (obs_rdata_clk)
  );

  always_ff @(posedge obs_rdata_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      obs_rdata_held <= 64'd0;
    end else begin
      obs_rdata_held <= obs_rdata;
    end
  end

  // interrupt
  assign irq_set = {epoch_done, pps_double, pps_missing, refused_event, underflow_event, overflow_event, track_done, second_done};
  assign irq_clear = (register_write && register == ADDR_IRQ_STATUS) ? request_wdata[7:0] : 8'd0;

  always_ff @(posedge core_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      irq_status <= 8'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // register read
  // the registers lie across the whole die, so the read is taken in two steps: each group of
  // sixteen addresses is selected by address[3:0] and held in the execute cycle, and
  // address[5:4] picks the held group in the answer cycle
  always_comb begin
    global_group = '0;
    case (register[3:0])
      ADDR_ID[3:0]: global_group[0] = {24'h524401, 8'(NUM_CHANNELS)};
      ADDR_CTRL[3:0]: global_group[0] = {29'd0, ctrl_obs_en, ctrl_core_reset, ctrl_smp_reset};
      ADDR_STATUS[3:0]: global_group[0] = {25'd0, obs_busy, track_busy, fifo_reading, obs_pending, loop_pending, core_in_reset, smp_in_reset};
      ADDR_IRQ_STATUS[3:0]: global_group[0] = {24'd0, irq_status};
      ADDR_IRQ_ENABLE[3:0]: global_group[0] = {24'd0, irq_enable};
      ADDR_CHAN_RESET[3:0]: global_group[0] = 32'(chan_reset);
      ADDR_TRACK_EN[3:0]: global_group[0] = 32'(track_en);
      ADDR_EPOCH_WORDS[3:0]: global_group[0] = {12'd0, epoch_words};
      ADDR_EPOCHS_PER_SEC[3:0]: global_group[0] = {16'd0, epochs_per_sec};
      ADDR_STROBE_WORDS[3:0]: global_group[0] = {5'd0, strobe_words};
      ADDR_TRACK_SECONDS[3:0]: global_group[0] = {21'd0, track_seconds};
      ADDR_HATCH_SHIFT[3:0]: global_group[0] = {28'd0, hatch_shift};
      default: global_group[0] = 32'd0;
    endcase
    case (register[3:0])
      ADDR_FIFO_OVERFLOWS[3:0]: global_group[1] = {16'd0, fifo_overflows};
      ADDR_FIFO_UNDERFLOWS[3:0]: global_group[1] = {16'd0, fifo_underflows};
      ADDR_EPOCH_SAMPLES[3:0]: global_group[1] = {10'd0, epoch_samples};
      ADDR_SECOND_COUNT[3:0]: global_group[1] = second_count;
      ADDR_TRACK_SECOND[3:0]: global_group[1] = {21'd0, track_second};
      ADDR_PPS_TAG[3:0]: global_group[1] = {tag_valid, tag_double, 3'd0, tag_offset};
      default: global_group[1] = 32'd0;
    endcase
    case (register[3:0])
      ADDR_KC1[3:0]: global_group[2] = {8'd0, kc1};
      ADDR_KC2[3:0]: global_group[2] = {8'd0, kc2};
      ADDR_KL1[3:0]: global_group[2] = {8'd0, kl1};
      ADDR_KL2[3:0]: global_group[2] = {8'd0, kl2};
      ADDR_ALPHA[3:0]: global_group[2] = {8'd0, alpha};
      ADDR_BETA[3:0]: global_group[2] = {8'd0, beta};
      ADDR_IFC1[3:0]: global_group[2] = ifc1;
      ADDR_IFC2[3:0]: global_group[2] = ifc2;
      ADDR_WORD_TU[3:0]: global_group[2] = {8'd0, word_tu};
      ADDR_FIT_R0[3:0]: global_group[2] = {8'd0, fit_r0};
      ADDR_FIT_R1[3:0]: global_group[2] = {8'd0, fit_r1};
      ADDR_FIT_R2[3:0]: global_group[2] = {8'd0, fit_r2};
      ADDR_FIT_SHIFT[3:0]: global_group[2] = {10'd0, fit_shift2, 2'd0, fit_shift1, 2'd0, fit_shift0};
      default: global_group[2] = 32'd0;
    endcase
    case (register[3:0])
      ADDR_LOOP_ADDR[3:0]: global_group[3] = {26'd0, loop_addr};
      ADDR_LOOP_WDATA_LO[3:0]: global_group[3] = loop_wdata[31:0];
      ADDR_LOOP_WDATA_HI[3:0]: global_group[3] = loop_wdata[63:32];
      ADDR_LOOP_RDATA_LO[3:0]: global_group[3] = loop_rdata_held[31:0];
      ADDR_LOOP_RDATA_HI[3:0]: global_group[3] = loop_rdata_held[63:32];
      ADDR_OBS_ADDR[3:0]: global_group[3] = {26'd0, obs_addr};
      ADDR_OBS_WDATA_LO[3:0]: global_group[3] = obs_wdata[31:0];
      ADDR_OBS_WDATA_HI[3:0]: global_group[3] = obs_wdata[63:32];
      ADDR_OBS_RDATA_LO[3:0]: global_group[3] = obs_rdata_held[31:0];
      ADDR_OBS_RDATA_HI[3:0]: global_group[3] = obs_rdata_held[63:32];
      default: global_group[3] = 32'd0;
    endcase
  end

  clock_gate u_group_gate (
    .clk     (core_clk),
    .en      (execute & ~channel_access & ~request_write),
    .test_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      group_held <= '0;
    end else begin
      group_held <= global_group;
    end
  end

endmodule
