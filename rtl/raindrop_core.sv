module raindrop_core #(
  parameter int NUM_CHANNELS = 6
) (
  input  logic [7:0] smp_data,
  input  logic       smp_clk,
  input  logic       core_clk,
  input  logic       pps_in,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  input  logic       rst_n,
  output logic       strobe,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  logic                      test_mode;
  logic                      host_rst_n;
  logic                      core_rst_n;
  logic [NUM_CHANNELS-1:0]   chan_rst_n;
  logic                      core_crossing_rst_n;
  logic                      core_crossing_stop;
  logic                      smp_chip_rst_n;
  logic                      smp_rst_n;
  logic                      smp_crossing_rst_n;
  logic                      core_in_reset;
  logic                      smp_in_reset;
  logic                      ctrl_smp_reset;
  logic                      ctrl_core_reset;
  logic [NUM_CHANNELS-1:0]   chan_reset;

  logic [19:0]               epoch_words;
  logic [15:0]               epochs_per_sec;
  logic [26:0]               strobe_words;
  logic                      timebase_load;
  logic                      word_valid;
  logic [7:0]                word_data;
  logic                      word_epoch;
  logic                      word_second;
  logic                      tag_valid;
  logic                      tag_double;
  logic [26:0]               tag_offset;
  logic                      pps_missing;
  logic                      pps_double;

  logic                      fifo_read;
  logic                      fifo_empty;
  logic                      fifo_half;
  logic [7:0]                fifo_word;
  logic                      fifo_epoch;
  logic                      fifo_second;
  logic [15:0]               fifo_overflows;
  logic                      overflow_event;
  logic                      fifo_reading;
  logic [15:0]               fifo_underflows;
  logic                      underflow_event;
  logic [21:0]               epoch_samples;
  logic [31:0]               second_count;

  logic                      bc_valid;
  logic [1:0]                bc_l1;
  logic [1:0]                bc_l5;
  logic                      bc_epoch;
  logic                      epoch_early;
  logic                      second_early;

  logic                      obs_en;
  logic [2*NUM_CHANNELS-1:0] track_en;
  logic                      dmp_req_valid;
  logic [3:0]                dmp_req_chan;
  logic [3:0]                dmp_req_addr;
  logic [47:0]               dmp_rdata;
  logic                      eng_cfg_valid;
  logic [3:0]                eng_cfg_chan;
  logic [9:0]                eng_cfg_addr;
  logic [63:0]               eng_cfg_wdata;
  logic                      loop_cmd_valid;
  logic                      loop_cmd_write;
  logic [5:0]                loop_addr;
  logic [63:0]               loop_wdata;
  logic                      loop_pending;
  logic [63:0]               loop_rdata;
  logic                      loop_done;
  logic                      obs_dmp_req;
  logic [3:0]                obs_dmp_chan;
  logic [3:0]                obs_dmp_addr;
  logic                      obs_dmp_grant;
  logic                      obs_dmp_rvalid;
  logic [47:0]               obs_dmp_rdata;
  logic                      obs_start;
  logic                      track_busy;
  logic                      epoch_done;

  logic [23:0]               kc1;
  logic [23:0]               kc2;
  logic [23:0]               kl1;
  logic [23:0]               kl2;
  logic [23:0]               alpha;
  logic [23:0]               beta;
  logic [31:0]               ifc1;
  logic [31:0]               ifc2;
  logic [23:0]               word_tu;
  logic [23:0]               fit_r0;
  logic [23:0]               fit_r1;
  logic [23:0]               fit_r2;
  logic [5:0]                fit_shift0;
  logic [5:0]                fit_shift1;
  logic [5:0]                fit_shift2;
  logic [10:0]               track_seconds;
  logic [3:0]                hatch_shift;
  logic                      obs_cmd_valid;
  logic                      obs_cmd_write;
  logic [5:0]                obs_addr;
  logic [63:0]               obs_wdata;
  logic                      obs_pending;
  logic [63:0]               obs_rdata;
  logic                      obs_done;
  logic                      obs_busy;
  logic                      second_done;
  logic                      track_done;
  logic [10:0]               track_second;

  logic [NUM_CHANNELS-1:0]   cfg_sel;
  logic                      cfg_we;
  logic                      cfg_re;
  logic [9:0]                cfg_addr;
  logic [63:0]               cfg_wdata;
  logic [3:0]                cfg_read_chan;
  logic [31:0]               cfg_return;
  logic [31:0]               chan_cfg_rdata [NUM_CHANNELS];
  logic [31:0]               cfg_return_next;

  logic [NUM_CHANNELS-1:0]   dmp_sel;
  logic [3:0]                dmp_addr;
  logic [3:0]                dmp_chan_pins;
  logic [3:0]                dmp_chan_wait;
  logic [3:0]                dmp_chan_return;
  logic [47:0]               chan_dmp_data [NUM_CHANNELS];
  logic [47:0]               dmp_return_next;

  // scan chains through the channels
  // chain k enters the upper channel of column k and leaves through the lower one; the flow
  // appends the top's flip-flops to these chains and builds the last chain from them alone
  localparam int COLUMNS = NUM_CHANNELS / 2;

  logic [NUM_CHANNELS-1:0]   chan_scan_in;
  logic [NUM_CHANNELS-1:0]   chan_scan_out;

  if (COLUMNS > 3 || 2 * COLUMNS != NUM_CHANNELS) begin : u_chain_check
    $error("the four scan chains take two equal rows of at most three channels");
  end

  for (genvar k = 0; k < COLUMNS; k++) begin : u_column_chain
    assign chan_scan_in[k] = scan_in[k];
    assign chan_scan_in[k + COLUMNS] = chan_scan_out[k];
    assign scan_out[k] = chan_scan_out[k + COLUMNS];
  end

  assign scan_out[3:COLUMNS] = '0;

  // resets
  reset_ctrl #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_reset_ctrl (
    .core_clk            (core_clk),
    .smp_clk             (smp_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .ctrl_smp_reset      (ctrl_smp_reset),
    .ctrl_core_reset     (ctrl_core_reset),
    .chan_reset          (chan_reset),
    .test_mode           (test_mode),
    .host_rst_n          (host_rst_n),
    .core_rst_n          (core_rst_n),
    .chan_rst_n          (chan_rst_n),
    .core_crossing_rst_n (core_crossing_rst_n),
    .core_crossing_stop  (core_crossing_stop),
    .smp_chip_rst_n      (smp_chip_rst_n),
    .smp_rst_n           (smp_rst_n),
    .smp_crossing_rst_n  (smp_crossing_rst_n),
    .core_in_reset       (core_in_reset),
    .smp_in_reset        (smp_in_reset)
  );

  // sample path
  smp_frontend u_smp_frontend (
    .smp_clk             (smp_clk),
    .smp_chip_rst_n      (smp_chip_rst_n),
    .smp_rst_n           (smp_rst_n),
    .core_clk            (core_clk),
    .host_rst_n          (host_rst_n),
    .smp_in_reset        (smp_in_reset),
    .smp_data            (smp_data),
    .pps_in              (pps_in),
    .epoch_words         (epoch_words),
    .epochs_per_sec      (epochs_per_sec),
    .strobe_words        (strobe_words),
    .timebase_load       (timebase_load),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_epoch          (word_epoch),
    .word_second         (word_second),
    .strobe              (strobe),
    .tag_valid           (tag_valid),
    .tag_double          (tag_double),
    .tag_offset          (tag_offset),
    .tag_publish         (),
    .pps_missing         (pps_missing),
    .pps_double          (pps_double)
  );

  smp_fifo u_smp_fifo (
    .smp_clk             (smp_clk),
    .smp_crossing_rst_n  (smp_crossing_rst_n),
    .core_clk            (core_clk),
    .core_crossing_rst_n (core_crossing_rst_n),
    .core_crossing_stop  (core_crossing_stop),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_epoch          (word_epoch),
    .word_second         (word_second),
    .fifo_read           (fifo_read),
    .fifo_empty          (fifo_empty),
    .fifo_half           (fifo_half),
    .fifo_word           (fifo_word),
    .fifo_epoch          (fifo_epoch),
    .fifo_second         (fifo_second),
    .fifo_overflows      (fifo_overflows),
    .overflow_event      (overflow_event)
  );

  sample_broadcast u_sample_broadcast (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .core_crossing_stop (core_crossing_stop),
    .fifo_empty         (fifo_empty),
    .fifo_half          (fifo_half),
    .fifo_word          (fifo_word),
    .fifo_epoch         (fifo_epoch),
    .fifo_second        (fifo_second),
    .fifo_read          (fifo_read),
    .fifo_reading       (fifo_reading),
    .bc_valid           (bc_valid),
    .bc_l1              (bc_l1),
    .bc_l5              (bc_l5),
    .bc_epoch           (bc_epoch),
    .epoch_early        (epoch_early),
    .second_early       (second_early),
    .fifo_underflows    (fifo_underflows),
    .underflow_event    (underflow_event),
    .epoch_samples      (epoch_samples),
    .second_count       (second_count)
  );

  // host interface
  host_if #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_host_if (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .host_rst_n      (host_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .spi_sck         (spi_sck),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .irq             (irq),
    .ctrl_smp_reset  (ctrl_smp_reset),
    .ctrl_core_reset (ctrl_core_reset),
    .chan_reset      (chan_reset),
    .core_in_reset   (core_in_reset),
    .smp_in_reset    (smp_in_reset),
    .epoch_words     (epoch_words),
    .epochs_per_sec  (epochs_per_sec),
    .strobe_words    (strobe_words),
    .timebase_load   (timebase_load),
    .tag_valid       (tag_valid),
    .tag_double      (tag_double),
    .tag_offset      (tag_offset),
    .pps_missing     (pps_missing),
    .pps_double      (pps_double),
    .fifo_reading    (fifo_reading),
    .fifo_overflows  (fifo_overflows),
    .overflow_event  (overflow_event),
    .fifo_underflows (fifo_underflows),
    .underflow_event (underflow_event),
    .epoch_samples   (epoch_samples),
    .second_count    (second_count),
    .obs_en          (obs_en),
    .track_en        (track_en),
    .track_busy      (track_busy),
    .epoch_done      (epoch_done),
    .eng_cfg_valid   (eng_cfg_valid),
    .eng_cfg_chan    (eng_cfg_chan),
    .eng_cfg_addr    (eng_cfg_addr),
    .eng_cfg_wdata   (eng_cfg_wdata),
    .loop_cmd_valid  (loop_cmd_valid),
    .loop_cmd_write  (loop_cmd_write),
    .loop_addr       (loop_addr),
    .loop_wdata      (loop_wdata),
    .loop_pending    (loop_pending),
    .loop_rdata      (loop_rdata),
    .loop_done       (loop_done),
    .kc1             (kc1),
    .kc2             (kc2),
    .kl1             (kl1),
    .kl2             (kl2),
    .alpha           (alpha),
    .beta            (beta),
    .ifc1            (ifc1),
    .ifc2            (ifc2),
    .word_tu         (word_tu),
    .fit_r0          (fit_r0),
    .fit_r1          (fit_r1),
    .fit_r2          (fit_r2),
    .fit_shift0      (fit_shift0),
    .fit_shift1      (fit_shift1),
    .fit_shift2      (fit_shift2),
    .track_seconds   (track_seconds),
    .hatch_shift     (hatch_shift),
    .track_second    (track_second),
    .obs_busy        (obs_busy),
    .second_done     (second_done),
    .track_done      (track_done),
    .obs_cmd_valid   (obs_cmd_valid),
    .obs_cmd_write   (obs_cmd_write),
    .obs_addr        (obs_addr),
    .obs_wdata       (obs_wdata),
    .obs_pending     (obs_pending),
    .obs_rdata       (obs_rdata),
    .obs_done        (obs_done),
    .cfg_sel         (cfg_sel),
    .cfg_we          (cfg_we),
    .cfg_re          (cfg_re),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_read_chan   (cfg_read_chan),
    .cfg_rdata       (cfg_return)
  );

  // engines
  track_engine #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_track_engine (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .epoch_early    (epoch_early),
    .second_early   (second_early),
    .obs_en         (obs_en),
    .track_en       (track_en),
    .dmp_req_valid  (dmp_req_valid),
    .dmp_req_chan   (dmp_req_chan),
    .dmp_req_addr   (dmp_req_addr),
    .dmp_rdata      (dmp_rdata),
    .eng_cfg_valid  (eng_cfg_valid),
    .eng_cfg_chan   (eng_cfg_chan),
    .eng_cfg_addr   (eng_cfg_addr),
    .eng_cfg_wdata  (eng_cfg_wdata),
    .loop_cmd_valid (loop_cmd_valid),
    .loop_cmd_write (loop_cmd_write),
    .loop_addr      (loop_addr),
    .loop_wdata     (loop_wdata),
    .loop_pending   (loop_pending),
    .loop_rdata     (loop_rdata),
    .loop_done      (loop_done),
    .obs_dmp_req    (obs_dmp_req),
    .obs_dmp_chan   (obs_dmp_chan),
    .obs_dmp_addr   (obs_dmp_addr),
    .obs_dmp_grant  (obs_dmp_grant),
    .obs_dmp_rvalid (obs_dmp_rvalid),
    .obs_dmp_rdata  (obs_dmp_rdata),
    .obs_start      (obs_start),
    .pass_busy      (track_busy),
    .epoch_done     (epoch_done)
  );

  obs_engine #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_obs_engine (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .obs_start      (obs_start),
    .obs_en         (obs_en),
    .obs_dmp_req    (obs_dmp_req),
    .obs_dmp_chan   (obs_dmp_chan),
    .obs_dmp_addr   (obs_dmp_addr),
    .obs_dmp_grant  (obs_dmp_grant),
    .obs_dmp_rvalid (obs_dmp_rvalid),
    .obs_dmp_rdata  (obs_dmp_rdata),
    .kc1            (kc1),
    .kc2            (kc2),
    .kl1            (kl1),
    .kl2            (kl2),
    .alpha          (alpha),
    .beta           (beta),
    .word_tu        (word_tu),
    .fit_r0         (fit_r0),
    .fit_r1         (fit_r1),
    .fit_r2         (fit_r2),
    .ifc1           (ifc1),
    .ifc2           (ifc2),
    .fit_shift0     (fit_shift0),
    .fit_shift1     (fit_shift1),
    .fit_shift2     (fit_shift2),
    .track_seconds  (track_seconds),
    .hatch_shift    (hatch_shift),
    .tag_valid      (tag_valid),
    .tag_offset     (tag_offset),
    .obs_cmd_valid  (obs_cmd_valid),
    .obs_cmd_write  (obs_cmd_write),
    .obs_addr       (obs_addr),
    .obs_wdata      (obs_wdata),
    .obs_pending    (obs_pending),
    .obs_rdata      (obs_rdata),
    .obs_done       (obs_done),
    .pass_busy      (obs_busy),
    .second_done    (second_done),
    .track_done     (track_done),
    .track_second   (track_second)
  );

  // dump request to the channel pins
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dmp_sel <= '0;
      dmp_addr <= 4'd0;
      dmp_chan_pins <= 4'd0;
      dmp_chan_wait <= 4'd0;
      dmp_chan_return <= 4'd0;
    end else begin
      for (int k = 0; k < NUM_CHANNELS; k++) begin
        dmp_sel[k] <= dmp_req_valid & (dmp_req_chan == 4'(k));
      end
      dmp_addr <= dmp_req_addr;
      dmp_chan_pins <= dmp_req_chan;
      dmp_chan_wait <= dmp_chan_pins;
      dmp_chan_return <= dmp_chan_wait;
    end
  end

  // dump return
  always_comb begin
    dmp_return_next = 48'd0;
    for (int k = 0; k < NUM_CHANNELS; k++) begin
      if (dmp_chan_return == 4'(k)) begin
        dmp_return_next = chan_dmp_data[k];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dmp_rdata <= 48'd0;
    end else begin
      dmp_rdata <= dmp_return_next;
    end
  end

  // configuration return
  always_comb begin
    cfg_return_next = 32'd0;
    for (int k = 0; k < NUM_CHANNELS; k++) begin
      if (cfg_read_chan == 4'(k)) begin
        cfg_return_next = chan_cfg_rdata[k];
      end
    end
  end

  always_ff @(posedge core_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      cfg_return <= 32'd0;
    end else begin
      cfg_return <= cfg_return_next;
    end
  end

  // channels
  for (genvar k = 0; k < NUM_CHANNELS; k++) begin : u_chan
    channel u_channel (
      .core_clk  (core_clk),
      .rst_n     (chan_rst_n[k]),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .scan_in   (chan_scan_in[k]),
      .scan_out  (chan_scan_out[k]),
      .bc_valid  (bc_valid),
      .bc_l1     (bc_l1),
      .bc_l5     (bc_l5),
      .bc_epoch  (bc_epoch),
      .cfg_sel   (cfg_sel[k]),
      .cfg_we    (cfg_we),
      .cfg_re    (cfg_re),
      .cfg_addr  (cfg_addr),
      .cfg_wdata (cfg_wdata),
      .cfg_rdata (chan_cfg_rdata[k]),
      .dmp_sel   (dmp_sel[k]),
      .dmp_addr  (dmp_addr),
      .dmp_data  (chan_dmp_data[k])
    );
  end

endmodule
