`timescale 1ns / 1ps

module raindrop_tb;
  import correlator_model_pkg::*;
  import track_model_pkg::*;
  import observable_model_pkg::*;
  import raindrop_model_pkg::*;
  import timebase_model_pkg::*;
  import signal_source_pkg::*;
  import stream_model_pkg::*;

  // global registers
  localparam logic [14:0] ID = 15'h0000;
  localparam logic [14:0] CTRL = 15'h0001;
  localparam logic [14:0] STATUS = 15'h0002;
  localparam logic [14:0] IRQ_STATUS = 15'h0003;
  localparam logic [14:0] IRQ_ENABLE = 15'h0004;
  localparam logic [14:0] CHAN_RESET = 15'h0005;
  localparam logic [14:0] TRACK_EN = 15'h0006;
  localparam logic [14:0] EPOCH_WORDS = 15'h0008;
  localparam logic [14:0] EPOCHS_PER_SEC = 15'h0009;
  localparam logic [14:0] STROBE_WORDS = 15'h000A;
  localparam logic [14:0] TIMEBASE_LOAD = 15'h000B;
  localparam logic [14:0] TRACK_SECONDS = 15'h000C;
  localparam logic [14:0] HATCH_SHIFT = 15'h000D;
  localparam logic [14:0] FIFO_OVERFLOWS = 15'h0010;
  localparam logic [14:0] FIFO_UNDERFLOWS = 15'h0011;
  localparam logic [14:0] EPOCH_SAMPLES = 15'h0012;
  localparam logic [14:0] SECOND_COUNT = 15'h0013;
  localparam logic [14:0] TRACK_SECOND = 15'h0014;
  localparam logic [14:0] PPS_TAG = 15'h0018;
  localparam logic [14:0] KC1 = 15'h0020;
  localparam logic [14:0] KC2 = 15'h0021;
  localparam logic [14:0] KL1 = 15'h0022;
  localparam logic [14:0] KL2 = 15'h0023;
  localparam logic [14:0] ALPHA = 15'h0024;
  localparam logic [14:0] BETA = 15'h0025;
  localparam logic [14:0] IFC1 = 15'h0026;
  localparam logic [14:0] IFC2 = 15'h0027;
  localparam logic [14:0] WORD_TU = 15'h0028;
  localparam logic [14:0] FIT_R0 = 15'h0029;
  localparam logic [14:0] FIT_SHIFT = 15'h002C;
  localparam logic [14:0] LOOP_ADDR = 15'h0030;
  localparam logic [14:0] LOOP_WDATA_LO = 15'h0031;
  localparam logic [14:0] LOOP_WDATA_HI = 15'h0032;
  localparam logic [14:0] LOOP_CMD = 15'h0033;
  localparam logic [14:0] LOOP_RDATA_LO = 15'h0034;
  localparam logic [14:0] LOOP_RDATA_HI = 15'h0035;
  localparam logic [14:0] OBS_ADDR = 15'h0038;
  localparam logic [14:0] OBS_WDATA_LO = 15'h0039;
  localparam logic [14:0] OBS_WDATA_HI = 15'h003A;
  localparam logic [14:0] OBS_CMD = 15'h003B;
  localparam logic [14:0] OBS_RDATA_LO = 15'h003C;
  localparam logic [14:0] OBS_RDATA_HI = 15'h003D;

  // channel window offsets
  localparam int CH_CTRL = 'h100;
  localparam int B1_CODE_LEN = 'h101;
  localparam int B1_CARR_FREQ = 'h102;
  localparam int B1_CODE_FREQ = 'h103;
  localparam int B2_CARR_FREQ = 'h104;
  localparam int B2_CODE_FREQ = 'h105;
  localparam int B2_CODE_LEN = 'h106;
  localparam int B2_A_CFG = 'h107;
  localparam int B2_A_INIT = 'h108;
  localparam int B2_A_LEN = 'h109;
  localparam int B2_B_CFG = 'h10A;
  localparam int B2_B_INIT = 'h10B;
  localparam int B2_SEC_CODE = 'h10C;
  localparam int B2_SEC_LEN = 'h10D;
  localparam int B1_SET_CHIP = 'h10E;
  localparam int B2_SET_CHIP = 'h10F;
  localparam int B2_SET_A = 'h110;
  localparam int B2_SET_B = 'h111;
  localparam int B2_SET_SEC = 'h112;
  localparam int B1_NCO = 'h114;
  localparam int MODEL_LO = 'h11E;
  localparam int MODEL_HI = 'h11F;
  localparam int EPOCH_COUNT = 'h120;
  localparam int DUMP_LO = 'h140;

  // irq bits
  localparam int IRQ_SECOND = 0;
  localparam int IRQ_TRACK = 1;
  localparam int IRQ_OVERFLOW = 2;
  localparam int IRQ_UNDERFLOW = 3;
  localparam int IRQ_REFUSED = 4;
  localparam int IRQ_PPS_MISSING = 5;
  localparam int IRQ_PPS_DOUBLE = 6;
  localparam int IRQ_EPOCH = 7;

  localparam real SPI_HALF = 25.0;
  localparam real SPI_GAP = 60.0;
  localparam int FRAME_WORDS = 232;
  localparam int MARK_MARGIN = 120;
  localparam int REFUSED_VALUE = 32'hFFFFFFFF;

  string test;
  int seed;
  bit debug;
  real core_period;
  real smp_half;
  real smp_half_now;
  real pps_delay;

  logic       core_clk;
  logic       smp_clk;
  logic [7:0] smp_data;
  logic       pps_in;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       irq;
  logic       rst_n;
  logic       strobe;
  logic       strobe_clk;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // pad inputs are inout in the kit's pad models, so the bench drives them through nets
  wire [7:0] smp_data_pad = smp_data;

  raindrop dut (
    .smp_data(smp_data_pad),
    .smp_clk(smp_clk),
    .core_clk(core_clk),
    .pps_in(pps_in),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .rst_n(rst_n),
    .strobe(strobe),
    .strobe_clk(strobe_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors;
  int checks;
  int channels;
  raindrop_model model;
  timebase_model timebase;
  if_source source;

  // clocks; smp_clk edges fall on core_clk falling edges at exactly 2:1, a free phase that adds no time steps
  initial begin
    core_clk = 0;
    #(0.7);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    smp_clk = 0;
    #(0.7);
    #(core_period);
    forever begin
      smp_half_now = (burst_left > 0) ? smp_half * 0.9 : smp_half;
      if (burst_left > 0)
        burst_left--;
      smp_clk = 1;
      #(smp_half_now);
      smp_clk = 0;
      smp_data = source.next_word();
      #(smp_half_now);
    end
  end

  // sample port and strobe receiver
  realtime    edge_time[$];
  longint     edge_count;
  bit         strobe_last;
  bit         strobe_unknown_seen;
  bit         strobe_armed;
  longint     strobe_rise_edge;
  int         strobe_width_expected;
  bit         expect_restart;
  bit         restart_seen;
  longint     restart_origin;
  int         strobes_seen;
  longint     next_second_expected;
  bit         strobe_checking;

  always @(posedge smp_clk) begin
    stream.captured.push_back(smp_data);
    edge_time.push_back($realtime);
    edge_count = stream.captured.size();
  end

  // the strobe is followed by its changes and not sampled at every edge, which costs far more in Verilator;
  // a change launched by the edge of word k is captured by the receiver with word k + 1
  always @(strobe or rst_n or strobe_armed) begin
    if (strobe_armed) begin
      if ((strobe !== 1'b0 && strobe !== 1'b1) && !strobe_unknown_seen) begin
        strobe_unknown_seen = 1;
        fail($sformatf("strobe unknown at word %0d", edge_count));
      end
      if (!rst_n && strobe === 1'b1 && !strobe_last)
        fail($sformatf("strobe rises during rst_n at word %0d", edge_count));
      if (strobe === 1'b1 && !strobe_last)
        strobe_rise(edge_count);
      if (strobe !== 1'b1 && strobe_last && strobe_checking)
        check(edge_count - strobe_rise_edge == strobe_width_expected,
              $sformatf("strobe width %0d words, expected %0d", edge_count - strobe_rise_edge,
                        strobe_width_expected));
    end
    strobe_last = strobe_armed && strobe === 1'b1;
  end

  // the strobe rises two edges after the mark's capture, so it is seen at the third
  function automatic void strobe_rise(longint at_word);
    longint mark;
    int i;
    mark = at_word - 3;
    if (debug)
      $display("strobe rise at word %0d, %0.3f ns, expect_restart %b", at_word, $realtime, expect_restart);
    strobe_rise_edge = at_word;
    strobes_seen++;
    if (expect_restart) begin
      expect_restart = 0;
      restart_seen = 1;
      restart_origin = mark;
      timebase.restart(mark, pending_epoch_words, pending_epochs, pending_strobe);
      strobe_width_expected = pending_strobe;
      next_second_expected = timebase.next_second(mark);
      strobe_checking = 1;
      return;
    end
    if (!strobe_checking)
      return;
    i = timebase.second_of(mark);
    check(i >= 0 && timebase.seconds[i].start == mark,
          $sformatf("strobe of word %0d is not at a second mark", mark));
    check(mark == next_second_expected,
          $sformatf("strobe of word %0d, expected the second mark of word %0d", mark, next_second_expected));
    if (i >= 0)
      strobe_width_expected = timebase.seconds[i].strobe_words;
    next_second_expected = timebase.next_second(mark);
  endfunction

  int pending_epoch_words;
  int pending_epochs;
  int pending_strobe;

  // checks
  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("ERROR at %0.1f ns, word %0d: %s", $realtime, edge_count, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  task automatic finish_run();
    $display("checks %0d, errors %0d, %0.1f us", checks, errors, $realtime / 1000.0);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    if ($test$plusargs("progress"))
      forever begin
        #(10000.0);
        $display("progress %0.1f ns, word %0d", $realtime, edge_count);
      end
  end

  initial begin
    real limit_ns;
    limit_ns = 30.0e6;
    #(limit_ns);
    fail("watchdog: run did not finish");
    finish_run();
  end

  // spi master, mode 0, 64-bit frames
  longint frame_read_edge;
  longint frame_end_edge;
  realtime frame_end_time;
  bit     miso_checking;
  int     end_mode;
  real    spi_tail;

  // frame whose edge 63 comes at a given time
  task automatic frame_at(realtime edge_63, bit write, logic [14:0] address, logic [31:0] data,
                          output logic [31:0] read_data);
    realtime start;
    start = edge_63 - SPI_HALF - 63 * 2 * SPI_HALF;
    if (start > $realtime)
      #(start - $realtime);
    spi_frame(write, address, data, read_data);
  endtask

  // spi_miso is followed by its changes, for the same reason as the strobe
  logic miso_now;

  always @(spi_miso or rst_n)
    miso_now = spi_miso;

  // one master process carries out every frame, so its code stands once
  bit          request_valid;
  bit          request_write;
  int          request_edges;
  logic [14:0] request_address;
  logic [31:0] request_data;
  logic [31:0] request_result;

  initial begin
    request_valid = 0;
    request_edges = 64;
    forever begin
      logic [63:0] frame;
      logic [31:0] read_data;
      wait (request_valid);
      frame = {request_write, request_address, 16'h0000, request_write ? request_data : 32'h0};
      read_data = 0;
      spi_cs_n = 0;
      for (int k = 0; k < request_edges; k++) begin
        spi_mosi = (k < 64) ? frame[63 - k] : 1'b1;
        #(SPI_HALF);
        if (k >= 32 && k < 64 && !request_write)
          read_data[63 - k] = miso_now;
        else if (miso_checking)
          check(miso_now === 1'b0, $sformatf("spi_miso %b outside read data, edge %0d", miso_now, k));
        spi_sck = 1;
        if (k == 15)
          frame_read_edge = edge_count;
        if (k == 63) begin
          frame_end_edge = edge_count;
          frame_end_time = $realtime;
          if (end_mode >= 0) begin
            source.mode = end_mode;
            end_mode = -1;
          end
        end
        #(SPI_HALF);
        spi_sck = 0;
      end
      #(spi_tail);
      spi_cs_n = 1;
      spi_mosi = 0;
      #(SPI_GAP);
      if (miso_checking)
        check(miso_now === 1'b0, "spi_miso not 0 while spi_cs_n is high");
      request_result = read_data;
      request_valid = 0;
    end
  end

  task automatic spi_frame(input bit write, input logic [14:0] address, input logic [31:0] data,
                           output logic [31:0] read_data);
    request_write = write;
    request_address = address;
    request_data = data;
    request_valid = 1;
    wait (!request_valid);
    read_data = request_result;
  endtask

  // a frame of another length than 64 edges
  task automatic spi_frame_edges(input bit write, input logic [14:0] address, input logic [31:0] data, input int edges,
                                 output logic [31:0] read_data);
    request_edges = edges;
    spi_frame(write, address, data, read_data);
    request_edges = 64;
  endtask

  // host stream.events in word order, carried out by the model
  word_stream stream;

  function automatic void add_event(int kind, logic [14:0] address, logic [63:0] data);
    stream.add_event(frame_end_edge, kind, address, data);
  endfunction

  function automatic void model_sync_to(longint limit);
    stream.sync_to(limit);
  endfunction

  function automatic void model_sync();
    model_sync_to(edge_count);
  endfunction

  // register access
  function automatic logic [14:0] channel_address(int n, int offset);
    return 15'(32'h1000 + n * 'h400 + offset);
  endfunction

  task automatic reg_write(logic [14:0] address, logic [31:0] data);
    logic [31:0] unused;
    spi_frame(1, address, data, unused);
    add_event(0, address, {32'd0, data});
    if (address >= LOOP_ADDR && address <= LOOP_WDATA_HI) begin
      loop_setup[address - LOOP_ADDR] = data;
      loop_setup_known[address - LOOP_ADDR] = 1;
    end
  endtask

  task automatic reg_read(logic [14:0] address, output logic [31:0] data);
    spi_frame(0, address, 0, data);
  endtask

  task automatic check_reg(logic [14:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    check(data === expected, $sformatf("%s: register 0x%04h read 0x%08h, expected 0x%08h", what, address, data,
                                       expected));
  endtask

  task automatic channel_write(int n, int offset, logic [31:0] data);
    reg_write(channel_address(n, offset), data);
  endtask

  task automatic channel_read(int n, int offset, output logic [31:0] data);
    reg_read(channel_address(n, offset), data);
  endtask

  // a delay covers most of the wait and the falling edges of smp_clk the last words, after edge_count has
  // been updated; Verilator inlines every call, so a wait on an expression of the target would add a trigger
  // per call site, checked in every scheduler pass
  task automatic wait_edge(longint target);
    if (target - edge_count > 4)
      #(real'(target - edge_count - 3) * 2.0 * 0.9 * smp_half);
    while (edge_count < target)
      @(negedge smp_clk);
  endtask

  task automatic wait_words(longint count);
    wait_edge(edge_count + count);
  endtask

  task automatic wait_status_clear(int bit_index);
    logic [31:0] status;
    for (int i = 0; i < 8; i++) begin
      reg_read(STATUS, status);
      if (!status[bit_index])
        return;
    end
    fail($sformatf("STATUS[%0d] stays set", bit_index));
  endtask

  // the last values written to LOOP_ADDR and LOOP_WDATA, so that a frame that would not change one is left out
  logic [31:0] loop_setup[3];
  bit          loop_setup_known[3];

  always @(negedge rst_n)
    loop_setup_known = '{0, 0, 0};

  task automatic loop_setup_write(int index, logic [31:0] value);
    if (loop_setup_known[index] && loop_setup[index] === value)
      return;
    reg_write(LOOP_ADDR + 15'(index), value);
  endtask

  task automatic loop_write(int word, logic [63:0] data);
    logic [31:0] unused;
    loop_setup_write(0, word);
    loop_setup_write(1, data[31:0]);
    loop_setup_write(2, data[63:32]);
    spi_frame(1, LOOP_CMD, 2, unused);
    add_event(1, 15'(word), data);
  endtask

  task automatic loop_read(int word, output logic [63:0] data);
    logic [31:0] unused;
    loop_setup_write(0, word);
    spi_frame(1, LOOP_CMD, 1, unused);
    wait_status_clear(2);
    reg_read(LOOP_RDATA_LO, data[31:0]);
    reg_read(LOOP_RDATA_HI, data[63:32]);
  endtask

  task automatic obs_read(int word, output logic [63:0] data);
    logic [31:0] unused;
    reg_write(OBS_ADDR, word);
    spi_frame(1, OBS_CMD, 1, unused);
    wait_status_clear(3);
    reg_read(OBS_RDATA_LO, data[31:0]);
    reg_read(OBS_RDATA_HI, data[63:32]);
  endtask

  // keep the next frames inside one epoch, clear of both marks
  task automatic wait_window(int frames);
    forever begin
      longint start;
      longint next;
      model_sync();
      start = timebase.epoch_start(edge_count);
      next = timebase.next_epoch(edge_count);
      if (edge_count - start >= MARK_MARGIN && next - edge_count >= frames * FRAME_WORDS + 30)
        return;
      if (edge_count - start < MARK_MARGIN)
        wait_edge(start + MARK_MARGIN);
      else
        wait_edge(next + MARK_MARGIN);
    end
  endtask

  task automatic wait_epochs(int count);
    for (int i = 0; i < count; i++)
      wait_edge(timebase.next_epoch(edge_count) + MARK_MARGIN);
  endtask

  task automatic wait_seconds(int count);
    for (int i = 0; i < count; i++)
      wait_edge(timebase.next_second(edge_count) + MARK_MARGIN);
  endtask

  // dump word k of channel n against the model of the epoch being read
  task automatic check_dump(int n, int k, string what);
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] expected;
    longint read_edge;
    correlator_model c;
    int needed;
    channel_read(n, DUMP_LO + 2 * k, low);
    read_edge = frame_read_edge;
    channel_read(n, DUMP_LO + 2 * k + 1, high);
    model_sync_to(timebase.next_epoch(read_edge) - 1);
    c = (k == 0 || k == 1 || k == 4 || k == 5) ? model.channel[n].band1 : model.channel[n].band2;
    needed = (k < 4) ? 2 : 1;
    if (k < 8 && c.dumps_since_arm < needed)
      return;
    expected = model.channel[n].dump_word(k);
    check({high[15:0], low} === expected && high[31:16] === 16'd0,
          $sformatf("%s: channel %0d dump word %0d is 0x%04h_%08h, model 0x%012h", what, n, k, high, low,
                    expected));
  endtask

  task automatic check_nco(int n, string what);
    logic [31:0] value;
    int offsets[4] = '{B1_CARR_FREQ, B1_CODE_FREQ, B2_CARR_FREQ, B2_CODE_FREQ};
    for (int i = 0; i < 4; i++) begin
      channel_read(n, offsets[i], value);
      model_sync_to(timebase.next_epoch(frame_read_edge) - 1);
      check(value === model.channel_read(n, offsets[i]),
            $sformatf("%s: channel %0d NCO register 0x%03h is 0x%08h, model 0x%08h", what, n, offsets[i],
                      value, model.channel_read(n, offsets[i])));
    end
  endtask

  task automatic check_loop_word(int word, string what);
    logic [63:0] value;
    loop_read(word, value);
    model_sync_to(timebase.next_epoch(frame_read_edge) - 1);
    check(value === model.loop_memory[word],
          $sformatf("%s: loop word %0d is 0x%016h, model 0x%016h", what, word, value, model.loop_memory[word]));
  endtask

  task automatic check_obs_word(int word, string what);
    logic [63:0] value;
    obs_read(word, value);
    model_sync_to(timebase.next_second(frame_read_edge) - 1);
    check(value === model.observables.memory[word],
          $sformatf("%s: observable word %0d is 0x%016h, model 0x%016h", what, word, value,
                    model.observables.memory[word]));
  endtask

  // reset and timebase start
  longint reset_rule_edge;

  task automatic release_reset();
    longint rise_edge;
    @(negedge smp_clk);
    #(1.0);
    rst_n = 1;
    rise_edge = edge_count;
    reset_rule_edge = rise_edge + 2;
  endtask

  task automatic power_on();
    // a simulator acts on an asynchronous reset's edge alone, and spi_sck is still, so rst_n falls
    // from high once with the master selected, where the frame logic's own reset follows it
    spi_cs_n = 0;
    rst_n = 1;
    #(1.0);
    rst_n = 0;
    #(1.0);
    spi_cs_n = 1;
    wait_words(6);
    check(strobe === 1'b0, $sformatf("strobe %b during rst_n", strobe));
    expect_restart = 1;
    pending_epoch_words = 70000;
    pending_epochs = 1000;
    pending_strobe = 7000000;
    stream.hold_edge = -1;
    release_reset();
    wait_edge(reset_rule_edge + 8);
    check(restart_seen && restart_origin == reset_rule_edge,
          $sformatf("first second mark after rst_n at word %0d, expected word %0d", restart_origin, reset_rule_edge));
    stream.model_pos = reset_rule_edge;
    miso_checking = 1;
  endtask

  task automatic read_channels();
    logic [31:0] id;
    reg_read(ID, id);
    check(id[31:8] === 24'h524401, $sformatf("ID reads 0x%08h", id));
    channels = id[7:0];
    if (channels < 1 || channels > 10) begin
      fail($sformatf("NUM_CHANNELS %0d out of range", channels));
      channels = 8;
    end
    model = new(channels);
    stream.model = model;
    model.reset_core();
  endtask

  // new timebase settings through SMP_RESET, which restarts it at once
  task automatic restart_timebase(int epoch_words, int epochs, int strobe_words);
    reg_write(EPOCH_WORDS, epoch_words);
    reg_write(EPOCHS_PER_SEC, epochs);
    reg_write(STROBE_WORDS, strobe_words);
    smp_reset_pulse(epoch_words, epochs, strobe_words);
  endtask

  task automatic smp_reset_pulse(int epoch_words, int epochs, int strobe_words);
    logic [31:0] ctrl;
    ctrl = model.observe_enable ? 32'h4 : 32'h0;
    strobe_checking = 0;
    reg_write(CTRL, ctrl | 32'h1);
    model_sync();
    stream.hold_edge = frame_end_edge;
    pending_epoch_words = epoch_words;
    pending_epochs = epochs;
    pending_strobe = strobe_words;
    restart_seen = 0;
    strobe_checking = 0;
    expect_restart = 1;
    reg_write(CTRL, ctrl);
    wait_words(40);
    check(restart_seen, "no second mark after SMP_RESET");
    model_sync_to(stream.hold_edge);
    model.cut_epoch();
    stream.model_pos = restart_origin;
    stream.hold_edge = -1;
    stream.carried_epoch = 0;
    stream.carried_second = 0;
  endtask

  task automatic bring_up(int epoch_words, int epochs, int strobe_words);
    power_on();
    read_channels();
    restart_timebase(epoch_words, epochs, strobe_words);
  endtask

  // channel set-ups
  task automatic write_code(int n, int words, logic [15:0] code[]);
    for (int i = 0; i < words; i++)
      channel_write(n, i, code[i]);
  endtask

  task automatic random_channel(int n);
    logic [15:0] code[];
    int length2;
    code = new[2];
    foreach (code[i])
      code[i] = 16'($urandom);
    write_code(n, 2, code);
    channel_write(n, B1_CODE_LEN, 31);
    channel_write(n, B1_SET_CHIP, $urandom_range(31, 0));
    length2 = $urandom_range(400, 200);
    channel_write(n, B2_CODE_LEN, length2 - 1);
    channel_write(n, B2_A_CFG, {2'b00, 14'($urandom) | 14'h1000, 2'b00, 14'($urandom) | 14'h2000});
    channel_write(n, B2_A_INIT, $urandom_range(16383, 1));
    channel_write(n, B2_A_LEN, $urandom_range(length2 - 20, 100));
    channel_write(n, B2_B_CFG, {2'b00, 14'($urandom), 2'b00, 14'($urandom) | 14'h2000});
    channel_write(n, B2_B_INIT, $urandom_range(16383, 1));
    channel_write(n, B2_SEC_CODE, 20'($urandom));
    channel_write(n, B2_SEC_LEN, $urandom_range(19, 0));
    channel_write(n, B2_SET_CHIP, $urandom_range(length2 - 1, length2 - 40));
    channel_write(n, B2_SET_A, $urandom_range(16383, 0));
    channel_write(n, B2_SET_B, $urandom_range(16383, 0));
    void'($urandom);
    // distinct per channel, bit 22 clear in channels 0, 1, 4 and 5
    channel_write(n, MODEL_LO, 32'h8B3D_2C69 ^ (32'h0104_0941 * (n + 1)) ^ (32'(n & 2) << 21));
    channel_write(n, MODEL_HI, 32'h0000_A53C ^ (32'h0000_1357 * n));
  endtask

  // a short fixed band-1 code, because the code SRAM holds no defined value until the host writes it
  task automatic fixed_code(int n);
    logic [15:0] code[];
    code = new[2];
    code[0] = 16'hC3A5;
    code[1] = 16'h0F96;
    write_code(n, 2, code);
    channel_write(n, B1_CODE_LEN, 31);
  endtask

  task automatic arm_channel(int n, bit boc);
    channel_write(n, CH_CTRL, {29'd0, 1'b1, 1'b1, boc});
  endtask

  // quiet channel: every chip +1 and the NCO words 0, so the sums are those of the samples alone
  task automatic quiet_channel(int n);
    logic [15:0] code[];
    code = new[1];
    code[0] = 0;
    write_code(n, 1, code);
    channel_write(n, B1_CODE_LEN, 15);
    channel_write(n, B1_CARR_FREQ, 0);
    channel_write(n, B1_CODE_FREQ, 0);
    channel_write(n, B2_CARR_FREQ, 0);
    channel_write(n, B2_CODE_FREQ, 0);
    channel_write(n, B2_A_CFG, 0);
    channel_write(n, B2_B_CFG, 0);
    channel_write(n, B2_SEC_CODE, 0);
    channel_write(n, B1_SET_CHIP, 0);
    channel_write(n, B2_SET_CHIP, 0);
    arm_channel(n, 0);
  endtask

  task automatic noise_source(int satellites);
    source.sats.delete();
    source.mode = 0;
    source.noise = 1.0;
    source.threshold = 1.0;
    for (int i = 0; i < satellites; i++) begin
      satellite s;
      s = new(i % 2);
      s.amplitude = 0.3;
      s.carrier_freq = 0.02 + 0.2 * real'($urandom_range(1000, 0)) / 1000.0;
      s.code_rate = 0.007 + 0.2 * real'($urandom_range(1000, 0)) / 1000.0;
      s.code = new[127];
      foreach (s.code[k])
        s.code[k] = $urandom_range(1, 0);
      source.sats.push_back(s);
    end
  endtask

  function automatic logic [31:0] all_correlators();
    return (channels >= 16) ? 32'hFFFFFFFF : (32'd1 << (2 * channels)) - 1;
  endfunction

  task automatic clear_irq();
    reg_write(IRQ_STATUS, 32'hFF);
  endtask

  // a second arm while the code phase runs: the arm sample starts from phi 0 and cannot advance the chip, even
  // when the running phase would carry there, and the replica restarts with chips c and c + 1; each channel is
  // armed again in turn, and the epoch after its second arm is checked
  int rearm_words[4] = '{0, 2, 4, 6};

  task automatic rearm_channels(int epoch_words);
    logic [31:0] fast_code;
    // with an even epoch length the samples from an arm to any later mark are a multiple of 4, so phi there is
    // 2^32 less their count, and this word carries at the mark sample
    fast_code = 32'h3FFF_FFFF;
    check(epoch_words % 2 == 0, "re-arm check needs an even epoch length");
    for (int n = 0; n < channels; n++) begin
      channel_write(n, B1_CARR_FREQ, $urandom);
      channel_write(n, B1_CODE_FREQ, fast_code);
      channel_write(n, B2_CARR_FREQ, $urandom);
      channel_write(n, B2_CODE_FREQ, fast_code);
      arm_channel(n, $urandom_range(1, 0));
    end
    wait_epochs(1);
    for (int k = 0; k < channels + 2; k++) begin
      int n;
      n = k - 2;
      wait_window(n >= 0 ? 11 : 1);
      if (k < channels)
        arm_channel(k, $urandom_range(1, 0));
      if (n >= 0) begin
        foreach (rearm_words[i])
          check_dump(n, rearm_words[i], "second arm");
        check_dump(n, (n % 2 == 0) ? 5 : 7, "second arm");
      end
      wait_epochs(1);
    end
  endtask

  // workload: every correlator against the model, all loops closed
  task automatic run_workload();
    logic [31:0] value;
    longint samples_integrated;
    longint samples_driven;
    int epoch_words;
    int checked;
    epoch_words = 3072;
    samples_integrated = 0;
    samples_driven = 0;
    noise_source(4);
    bring_up(epoch_words, 4, 64);

    for (int n = 0; n < channels; n++)
      random_channel(n);
    // gains first, so that LOOP_WDATA_HI is written once for them
    for (int j = 0; j < 2 * channels; j++)
      loop_write(3 * j + 1, gain_word($urandom_range(20, 13), $urandom_range(24, 17), $urandom_range(20, 13),
                                      $urandom_range(24, 17)));
    // the two code words of a channel are complements in bits 29:0, so the engine's writes carry each bit of the
    // upper half of cfg_wdata at both values into every channel
    for (int n = 0; n < channels; n++) begin
      logic [31:0] code_word;
      code_word = 32'($urandom_range(32'h1FFF_FFFF, 32'h0800_0000));
      loop_write(6 * n, {code_word, 32'h1000_0000 + 32'($urandom_range(32'h0FFF_FFFF, 0))});
      loop_write(6 * n + 3, {32'h3FFF_FFFF - code_word, 32'h1000_0000 + 32'($urandom_range(32'h0FFF_FFFF, 0))});
    end
    rearm_channels(epoch_words);
    for (int n = 0; n < channels; n++)
      arm_channel(n, $urandom_range(1, 0));

    // phases dumped at the arm mark itself, read before the next mark: kappa, theta, x and phi all 0
    wait_epochs(1);
    wait_window(10);
    model_sync();
    check(model.channel[0].band1.dumps_since_arm == 1 && model.channel[0].band2.dumps_since_arm == 1,
          "arm mark: channel 0 not armed at the last mark");
    for (int k = 4; k < 8; k++)
      check_dump(0, k, "arm mark");
    reg_write(TRACK_EN, all_correlators());
    reg_write(CTRL, 32'h4);
    wait_epochs(1);

    // five dump words an epoch: every word of the even channels, the sums and MODEL of the odd ones
    checked = 0;
    while (checked < 9 * channels) begin
      int errors_before;
      errors_before = errors;
      wait_window(11);
      for (int i = 0; i < 5 && checked < 9 * channels; checked++)
        if ((checked / 9) % 2 == 0 || checked % 9 < 4 || checked % 9 == 8) begin
          check_dump(checked / 9, checked % 9, "workload");
          i++;
        end
      reg_read(EPOCH_SAMPLES, value);
      model_sync_to(timebase.next_epoch(frame_read_edge) - 1);
      check(value === model.epoch_samples && model.epoch_samples == 2 * epoch_words,
            $sformatf("EPOCH_SAMPLES %0d, model %0d", value, model.epoch_samples));
      if (errors == errors_before)
        samples_integrated += value;
      samples_driven += 2 * epoch_words;
      wait_epochs(1);
    end

    for (int third = 0; third < 3; third++) begin
      wait_window(channels / 3 * 4 + 1);
      for (int n = third * channels / 3; n < (third + 1) * channels / 3; n++)
        check_nco(n, "workload");
    end
    wait_window(channels);
    for (int n = 0; n < channels; n++) begin
      channel_read(n, EPOCH_COUNT, value);
      model_sync_to(timebase.next_epoch(frame_read_edge) - 1);
      check(value === {16'd0, model.channel[n].epoch_count},
            $sformatf("channel %0d EPOCH_COUNT %0d, model %0d", n, value, model.channel[n].epoch_count));
    end
    wait_window(10);
    check_loop_word(0, "workload");
    check_loop_word(3 * (2 * channels - 1) + 2, "workload");

    reg_read(FIFO_OVERFLOWS, value);
    check(value === 0, $sformatf("FIFO_OVERFLOWS %0d at exact 2:1", value));
    $display("FIGURE fifo_overflows %0d", value);
    reg_read(FIFO_UNDERFLOWS, value);
    check(value === 0, $sformatf("FIFO_UNDERFLOWS %0d at exact 2:1", value));
    $display("FIGURE sample_rate_pct %0.3f", 100.0 * real'(samples_integrated) / real'(samples_driven));
    $display("FIGURE cycles %0d", longint'($realtime / core_period));
  endtask

  // track: loops close on synthetic satellites, NCO words bit for bit
  satellite track_sats[3];
  longint   track_origin[3];

  real      track_phase[3];

  // the satellite joins at the next word that the source forms, with the given code phase at the arm mark
  task automatic add_satellite(int index, satellite s, real phase_at_arm, longint arm_mark);
    @(posedge smp_clk);
    #(5.0);
    track_origin[index] = edge_count;
    s.code_phase = phase_at_arm - 2.0 * s.code_rate * real'(arm_mark - track_origin[index]);
    track_phase[index] = s.code_phase;
    track_sats[index] = s;
    source.sats.push_back(s);
  endtask

  // code phase of satellite i at the first sample of word w
  function automatic real true_code_phase(int i, longint word);
    return track_phase[i] + 2.0 * track_sats[i].code_rate * real'(word - track_origin[i]);
  endfunction

  function automatic real replica_code_phase(logic [47:0] phase_word, int set_chip, int band);
    real fraction;
    if (band == 0)
      fraction = real'(phase_word[15:0]) / 65536.0;
    else
      fraction = real'(phase_word[14:0]) / 32768.0;
    if (band == 0)
      return real'(set_chip) + real'(phase_word[47:16]) + fraction;
    return real'(set_chip) + real'(phase_word[47:15]) + fraction;
  endfunction

  function automatic real wrapped(real x, real length);
    real y;
    y = x - length * $floor(x / length);
    if (y > length / 2.0)
      y = y - length;
    return y;
  endfunction

  localparam logic [19:0] NH20 = 20'b0111_0010_1011_0010_0000;

  task automatic run_track();
    satellite l1;
    satellite l5;
    satellite e1;
    bit ca[];
    bit l5_code[];
    logic [13:0] a_states[];
    logic [13:0] b_states[];
    logic [15:0] code_words[];
    logic [31:0] value;
    longint arm_mark;
    int epoch_words;
    int l5_set_chip;
    int l5_set_sec;
    int e1_length;
    logic [31:0] l1_word;
    logic [31:0] l5_word;
    logic [31:0] e1_word;
    logic [31:0] l1_code_word;
    logic [31:0] l5_code_word;
    logic [31:0] e1_code_word;
    int prompt_i[3];
    int prompt_q[3];
    epoch_words = 2048;
    source.sats.delete();
    source.mode = 0;
    source.noise = 1.0;
    source.threshold = 1.0;
    bring_up(epoch_words, 8, 64);

    // band-1 C/A code, band-2 L5 I5 with NH20, E1-like BOC(1,1) code
    gps_ca_code(2, 6, ca);
    register_code(14'h1B00, 14'h1000, 14'h1FFF, 8189, 14'h18ED, 14'h1000, 14'h0A5C, 10230, l5_code, a_states,
                  b_states);
    code_words = new[64];
    foreach (code_words[w])
      for (int b = 0; b < 16; b++)
        code_words[w][b] = (16 * w + b < 1023) ? ca[16 * w + b] : 1'b0;
    write_code(0, 64, code_words);
    e1_length = 255;
    code_words = new[16];
    foreach (code_words[w])
      code_words[w] = 16'($urandom);
    write_code(1, 16, code_words);
    channel_write(1, B1_CODE_LEN, e1_length - 1);

    l5_set_chip = 10229 - 320;
    l5_set_sec = 0;
    for (int s = 0; s < 19; s++)
      if (NH20[s] != NH20[s + 1]) begin
        l5_set_sec = s;
        break;
      end
    channel_write(0, B2_CODE_LEN, 10229);
    channel_write(0, B2_A_CFG, {2'b00, 14'h1000, 2'b00, 14'h1B00});
    channel_write(0, B2_A_INIT, 14'h1FFF);
    channel_write(0, B2_A_LEN, 8189);
    channel_write(0, B2_B_CFG, {2'b00, 14'h1000, 2'b00, 14'h18ED});
    channel_write(0, B2_B_INIT, 14'h0A5C);
    channel_write(0, B2_SEC_CODE, NH20);
    channel_write(0, B2_SEC_LEN, 19);
    channel_write(0, B2_SET_CHIP, l5_set_chip);
    channel_write(0, B2_SET_A, a_states[l5_set_chip]);
    channel_write(0, B2_SET_B, b_states[l5_set_chip]);
    channel_write(0, B2_SET_SEC, l5_set_sec);
    channel_write(0, B1_SET_CHIP, 100);
    channel_write(1, B1_SET_CHIP, 10);

    // start words a little off the satellites, so the loops must pull in
    l1 = new(0);
    l1.code = ca;
    l1.amplitude = 0.6;
    l1.carrier_freq = 0.1071234;
    l1.code_rate = 1.023 / 140.0 * 1.0000031;
    l5 = new(1);
    l5.code = l5_code;
    l5.secondary = new[20];
    foreach (l5.secondary[s])
      l5.secondary[s] = NH20[s];
    l5.amplitude = 0.6;
    l5.carrier_freq = 0.0832117;
    l5.code_rate = 10.23 / 140.0 * 1.0000024;
    e1 = new(0);
    e1.code = new[e1_length];
    foreach (e1.code[k])
      e1.code[k] = code_words[k / 16][k % 16];
    e1.boc = 1;
    e1.amplitude = 0.6;
    e1.carrier_freq = 0.1422231;
    e1.code_rate = 1.023 / 140.0 * 0.9999987;
    l1_word = 32'($rtoi(l1.carrier_freq * 4294967296.0)) + 32'd6000;
    l5_word = 32'($rtoi(l5.carrier_freq * 4294967296.0)) - 32'd5000;
    e1_word = 32'($rtoi(e1.carrier_freq * 4294967296.0)) + 32'd4000;
    l1_code_word = 32'($rtoi(1.023 / 140.0 * 4294967296.0));
    l5_code_word = 32'($rtoi(10.23 / 140.0 * 4294967296.0));
    e1_code_word = l1_code_word;
    channel_write(0, B1_CARR_FREQ, l1_word);
    channel_write(0, B1_CODE_FREQ, l1_code_word);
    channel_write(0, B2_CARR_FREQ, l5_word);
    channel_write(0, B2_CODE_FREQ, l5_code_word);
    channel_write(1, B1_CARR_FREQ, e1_word);
    channel_write(1, B1_CODE_FREQ, e1_code_word);
    loop_write(0, {l1_code_word, l1_word});
    loop_write(1, gain_word(TRACK_KP_C, TRACK_KI_C, TRACK_KP_D, TRACK_KI_D));
    loop_write(3, {l5_code_word, l5_word});
    loop_write(4, gain_word(TRACK_KP_C, TRACK_KI_C, TRACK_KP_D_L5, TRACK_KI_D_L5));
    loop_write(6, {e1_code_word, e1_word});
    loop_write(7, gain_word(TRACK_KP_C, TRACK_KI_C, TRACK_KP_D, TRACK_KI_D));

    // satellites placed so that the true phase at the arm mark is known
    wait_window(3);
    arm_mark = timebase.next_epoch(edge_count);
    add_satellite(0, l1, 1023.0 * 64 + 100.0 + 0.30, arm_mark);
    add_satellite(1, l5, 10230.0 * 20 * 4 + 10230.0 * l5_set_sec + l5_set_chip + 0.25, arm_mark);
    add_satellite(2, e1, 255.0 * 256 + 10.0 + 0.12, arm_mark);
    channel_write(0, CH_CTRL, 32'h6);
    channel_write(1, CH_CTRL, 32'h3);

    // the dump taken at the arm mark holds sums from before the arm, so the first pass must be the next one
    check(edge_count < arm_mark, "arm written after its mark");
    wait_edge(arm_mark + MARK_MARGIN);
    wait_window(1);
    check(timebase.epoch_start(edge_count) == arm_mark, "track enable missed the epoch after the arm");
    reg_write(TRACK_EN, 32'h7);

    for (int e = 0; e < TRACK_EPOCHS; e++) begin
      wait_epochs(1);
      if (e % 2 == 0) begin
        wait_window(5);
        for (int i = 0; i < 2; i++) begin
          int offsets[2] = '{B1_CARR_FREQ, B1_CODE_FREQ};
          int offsets2[2] = '{B2_CARR_FREQ, B2_CODE_FREQ};
          channel_read(0, offsets[i], value);
          model_sync_to(timebase.next_epoch(frame_read_edge) - 1);
          check(value === model.channel_read(0, offsets[i]),
                $sformatf("track epoch %0d: channel 0 word 0x%03h is 0x%08h, model 0x%08h", e, offsets[i], value,
                          model.channel_read(0, offsets[i])));
          channel_read(0, offsets2[i], value);
          model_sync_to(timebase.next_epoch(frame_read_edge) - 1);
          check(value === model.channel_read(0, offsets2[i]),
                $sformatf("track epoch %0d: channel 0 word 0x%03h is 0x%08h, model 0x%08h", e, offsets2[i],
                          value, model.channel_read(0, offsets2[i])));
          channel_read(1, offsets[i], value);
          model_sync_to(timebase.next_epoch(frame_read_edge) - 1);
          check(value === model.channel_read(1, offsets[i]),
                $sformatf("track epoch %0d: channel 1 word 0x%03h is 0x%08h, model 0x%08h", e, offsets[i], value,
                          model.channel_read(1, offsets[i])));
        end
      end else begin
        wait_window(5);
        check_dump(0, 0, "track");
        check_dump(0, 2, "track");
        check_dump(1, 0, "track");
      end
    end

    // lock, judged against the satellites themselves
    wait_window(8);
    for (int i = 0; i < 3; i++) begin
      int n;
      int k;
      logic [31:0] low;
      logic [31:0] high;
      n = (i == 2) ? 1 : 0;
      k = (i == 1) ? 2 : 0;
      channel_read(n, DUMP_LO + 2 * k, low);
      channel_read(n, DUMP_LO + 2 * k + 1, high);
      prompt_i[i] = $signed(low[23:0]);
      prompt_q[i] = $signed({high[15:0], low[31:24]});
      check(prompt_i[i] * prompt_i[i] > 9 * prompt_q[i] * prompt_q[i] && (prompt_i[i] > 500 || prompt_i[i] < -500),
            $sformatf("correlator %0d not in carrier lock: prompt I %0d, Q %0d", i, prompt_i[i], prompt_q[i]));
    end
    for (int i = 0; i < 3; i++) begin
      int n;
      int k;
      int band;
      int set_chip;
      real length;
      real error;
      logic [31:0] low;
      logic [31:0] high;
      longint mark;
      n = (i == 2) ? 1 : 0;
      band = (i == 1) ? 1 : 0;
      k = (i == 1) ? 6 : 4;
      set_chip = (i == 0) ? 100 : (i == 1) ? l5_set_chip : 10;
      length = (i == 0) ? 1023.0 : (i == 1) ? 10230.0 : real'(e1_length);
      wait_window(2);
      channel_read(n, DUMP_LO + 2 * k, low);
      mark = timebase.epoch_start(frame_read_edge);
      channel_read(n, DUMP_LO + 2 * k + 1, high);
      error = wrapped(replica_code_phase({high[15:0], low}, set_chip, band) - true_code_phase(i, mark), length);
      check(error < 0.25 && error > -0.25,
            $sformatf("correlator %0d not in code lock: replica off by %0.3f chips", i, error));
      $display("track: correlator %0d prompt I %0d Q %0d, code error %0.3f chips", i, prompt_i[i], prompt_q[i],
               error);
    end
    wait_window(8);
    for (int w = 0; w < 9; w++)
      if (w inside {0, 2, 3, 8}) begin
        check_loop_word(w, "track");
        wait_window(4);
      end

    // tracking enable during loading: the engine leaves a correlator alone once its bit is clear
    wait_window(4);
    reg_write(TRACK_EN, 32'h3);
    channel_write(1, B1_CARR_FREQ, e1_word + 32'd1234);
    channel_write(1, B1_CODE_FREQ, e1_code_word + 32'd77);
    channel_write(1, CH_CTRL, 32'h3);
    wait_epochs(1);
    wait_window(4);
    check_nco(1, "track enable cleared");
    loop_write(6, {e1_code_word + 32'd77, e1_word + 32'd1234});
    reg_write(TRACK_EN, 32'h7);
    wait_epochs(2);
    wait_window(4);
    check_nco(1, "track enable set again");
    check_dump(1, 0, "track enable set again");
  endtask

  localparam int TRACK_EPOCHS = 16;
  localparam int TRACK_KP_C = 12;
  localparam int TRACK_KI_C = 15;
  localparam int TRACK_KP_D = 8;
  localparam int TRACK_KI_D = 11;
  localparam int TRACK_KP_D_L5 = 8;
  localparam int TRACK_KI_D_L5 = 11;

  // observables over two short tracks
  task automatic run_observe();
    int epoch_words;
    int seconds_per_track;
    logic [31:0] value;
    epoch_words = 1536;
    seconds_per_track = 3;
    noise_source(4);
    bring_up(epoch_words, 5, 64);

    reg_write(TRACK_SECONDS, seconds_per_track);
    reg_write(HATCH_SHIFT, 2);
    reg_write(IFC1, 32'h0123_4567);
    reg_write(IFC2, 32'h00AB_CDEF);
    // 1/M, 3/(M(M^2 - 1)) and 5/(4M(M^2 - 1)(M^2 - 4)) for M = 3
    reg_write(FIT_R0, 24'h55_5555);
    reg_write(FIT_R0 + 1, 24'h40_0000);
    reg_write(FIT_R0 + 2, 24'hAA_AAAA);
    reg_write(FIT_SHIFT, {10'd0, 6'd30, 2'd0, 6'd25, 2'd0, 6'd24});
    for (int n = 0; n < channels; n++) begin
      channel_write(n, B1_CARR_FREQ, 32'h0D00_0000 + 32'($urandom_range(32'hFFFFF, 0)));
      channel_write(n, B1_CODE_FREQ, 32'h01F0_0000 + 32'($urandom_range(32'hFFFFF, 0)));
      channel_write(n, B2_CARR_FREQ, 32'h0A00_0000 + 32'($urandom_range(32'hFFFFF, 0)));
      channel_write(n, B2_CODE_FREQ, 32'h12B0_0000 + 32'($urandom_range(32'hFFFFF, 0)));
      channel_write(n, MODEL_LO, $urandom);
      channel_write(n, MODEL_HI, $urandom_range(255, 0));
      arm_channel(n, 0);
    end
    wait_epochs(1);
    clear_irq();
    reg_write(CTRL, 32'h4);

    for (int s = 0; s < 2 * seconds_per_track; s++) begin
      longint mark;
      int n;
      int t;
      int rotating[4] = '{0, 3, 4, 5};
      mark = timebase.next_second(edge_count);
      pps_pulse(mark + $urandom_range(40, 0) - 20);
      // OBS_EN cleared and set again while a pass runs: that pass completes, and the track restarts after it
      t = -1;
      if (s == 3) begin
        logic [31:0] unused;
        frame_at(edge_time[edge_count - 1] + real'(mark + 61 - edge_count) * 2.0 * core_period, 1, CTRL, 0,
                 unused);
        add_event(0, CTRL, 0);
        model_sync_to(mark + 1);
        t = (model.observables.track_second + seconds_per_track - 1) % seconds_per_track;
        reg_write(CTRL, 32'h4);
      end
      wait_edge(mark + 1700);
      model_sync();
      if (t < 0)
        t = (model.observables.track_second + seconds_per_track - 1) % seconds_per_track;
      n = s % channels;
      reg_read(IRQ_STATUS, value);
      check(value[IRQ_SECOND] === 1'b1, "IRQ_STATUS.SECOND not set after an observable pass");
      check(value[IRQ_TRACK] === (t == seconds_per_track - 1),
            $sformatf("IRQ_STATUS.TRACK %b after the pass of track second %0d", value[IRQ_TRACK], t));
      reg_write(IRQ_STATUS, 32'h3);
      reg_read(TRACK_SECOND, value);
      model_sync();
      check(value === model.observables.track_second,
            $sformatf("TRACK_SECOND %0d, model %0d", value, model.observables.track_second));

      // three words of one channel a second; the fit terms after a track's last second
      if (t == seconds_per_track - 1) begin
        for (int w = 3; w < 6; w++)
          check_obs_word(6 * n + w, "observe fit");
      end else begin
        check_obs_word(6 * n + 1, "observe");
        check_obs_word(6 * n + 2, "observe");
        check_obs_word(6 * n + rotating[s % 4], "observe");
      end
      if (s == 2)
        channel_write(n, MODEL_LO, $urandom);
    end
  endtask

  // 1PPS pulse whose rising edge is first sampled at word at_word
  longint pps_rise_edge;
  task automatic pps_pulse(longint at_word);
    timebase.pps_edges.push_back(at_word);
    pps_rise_edge = at_word;
    fork
      begin
        wait_edge(at_word);
        pps_in = 1;
        wait_edge(at_word + 8);
        pps_in = 0;
      end
    join_none
  endtask

  // register map: reset values, read-write fields, W1C, refusal
  typedef struct {
    logic [14:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  // low bits distinct between the registers of a channel and between channels; arm bits never set
  function automatic logic [31:0] channel_pattern(int n, int i, logic [14:0] offset);
    logic [31:0] value;
    value = 32'h9E37_79B9 * 32'(37 * n + i + 1);
    value[4:0] = 5'(i + 7 * n);
    if (offset == 15'(CH_CTRL))
      value = 32'(n & 1);
    return value;
  endfunction

  task automatic run_registers();
    register_t globals[$];
    register_t locals[$];
    logic [31:0] value;
    logic [63:0] word;
    source.mode = 1;
    power_on();
    read_channels();

    // global reset values, read before anything is written
    globals = '{
      '{CTRL, 0, 32'h4}, '{IRQ_ENABLE, 0, 32'hFF}, '{CHAN_RESET, 0, 0}, '{TRACK_EN, 0, 0},
      '{EPOCH_WORDS, 70000, 32'hFFFFF}, '{EPOCHS_PER_SEC, 1000, 32'hFFFF}, '{STROBE_WORDS, 7000000, 32'h7FFFFFF},
      '{TRACK_SECONDS, 780, 32'h7FF}, '{HATCH_SHIFT, 7, 32'hF},
      '{15'h0020, 4003910, 32'hFFFFFF}, '{15'h0021, 400391, 32'hFFFFFF}, '{15'h0022, 5324680, 32'hFFFFFF},
      '{15'h0023, 7130442, 32'hFFFFFF}, '{15'h0024, 148151, 32'hFFFFFF}, '{15'h0025, 32'(-82615) & 32'hFFFFFF, 32'hFFFFFF},
      '{IFC1, 0, 32'hFFFFFFFF}, '{IFC2, 0, 32'hFFFFFFFF}, '{15'h0028, 936229, 32'hFFFFFF},
      '{FIT_R0, 0, 32'hFFFFFF}, '{15'h002A, 0, 32'hFFFFFF}, '{15'h002B, 0, 32'hFFFFFF},
      '{FIT_SHIFT, 0, 32'h3F3F3F}, '{LOOP_ADDR, 0, 32'h3F}, '{LOOP_WDATA_LO, 0, 32'hFFFFFFFF},
      '{LOOP_WDATA_HI, 0, 32'hFFFFFFFF}, '{OBS_ADDR, 0, 32'h3F}, '{OBS_WDATA_LO, 0, 32'hFFFFFFFF},
      '{OBS_WDATA_HI, 0, 32'hFFFFFFFF}};
    check_reg(ID, 32'h52440100 | channels, "ID");
    reg_read(IRQ_STATUS, value);
    check(value[6:0] === 7'd0, $sformatf("IRQ_STATUS 0x%02h after rst_n, only EPOCH may be set", value[7:0]));
    foreach (globals[i])
      check_reg(globals[i].address, globals[i].reset_value & (globals[i].mask == 0 ? 32'hFFFFFFFF : 32'hFFFFFFFF),
                "reset value");
    check_reg(FIFO_OVERFLOWS, 0, "reset value");
    check_reg(FIFO_UNDERFLOWS, 0, "reset value");
    check_reg(EPOCH_SAMPLES, 0, "reset value");
    check_reg(SECOND_COUNT, 1, "second marks after rst_n");
    check_reg(TRACK_SECOND, 0, "reset value");
    check_reg(PPS_TAG, 0, "reset value");
    check_reg(LOOP_RDATA_LO, 0, "reset value");
    check_reg(LOOP_RDATA_HI, 0, "reset value");
    check_reg(OBS_RDATA_LO, 0, "reset value");
    check_reg(OBS_RDATA_HI, 0, "reset value");
    check_reg(TIMEBASE_LOAD, 0, "write-only reads 0");
    check_reg(LOOP_CMD, 0, "write-only reads 0");
    check_reg(OBS_CMD, 0, "write-only reads 0");
    reg_read(STATUS, value);
    check(value[1:0] === 2'b00 && value[4] === 1'b1, $sformatf("STATUS 0x%08h after rst_n", value));
    for (int k = 0; k < 4; k++) begin
      logic [14:0] unmapped[8] = '{15'h0007, 15'h000E, 15'h0015, 15'h0019, 15'h002D, 15'h0036, 15'h003E, 15'h0FFF};
      check_reg(unmapped[2 * k], 0, "unmapped");
      check_reg(unmapped[2 * k + 1], 0, "unmapped");
    end
    check_reg(15'h7FFF, 0, "unmapped");
    if (channels < 12)
      check_reg(channel_address(channels, B1_CODE_LEN), 0, "window past the last channel");

    // channel reset values
    locals = '{
      '{15'(CH_CTRL), 0, 32'h1}, '{15'(B1_CODE_LEN), 1022, 32'hFFF}, '{15'(B1_CARR_FREQ), 0, 32'hFFFFFFFF},
      '{15'(B1_CODE_FREQ), 0, 32'hFFFFFFFF}, '{15'(B2_CARR_FREQ), 0, 32'hFFFFFFFF},
      '{15'(B2_CODE_FREQ), 0, 32'hFFFFFFFF}, '{15'(B2_CODE_LEN), 10229, 32'h3FFF},
      '{15'(B2_A_CFG), 0, 32'h3FFF3FFF}, '{15'(B2_A_INIT), 0, 32'h3FFF}, '{15'(B2_A_LEN), 16383, 32'h3FFF},
      '{15'(B2_B_CFG), 0, 32'h3FFF3FFF}, '{15'(B2_B_INIT), 0, 32'h3FFF}, '{15'(B2_SEC_CODE), 0, 32'hFFFFF},
      '{15'(B2_SEC_LEN), 0, 32'h1F}, '{15'(B1_SET_CHIP), 0, 32'hFFF}, '{15'(B2_SET_CHIP), 0, 32'h3FFF},
      '{15'(B2_SET_A), 0, 32'h3FFF}, '{15'(B2_SET_B), 0, 32'h3FFF}, '{15'(B2_SET_SEC), 0, 32'h1F},
      '{15'(MODEL_LO), 0, 32'hFFFFFFFF}, '{15'(MODEL_HI), 0, 32'hFFFF}};
    for (int pass = 0; pass < 2; pass++) begin
      int n;
      n = pass == 0 ? 0 : channels - 1;
      foreach (locals[i])
        if (pass == 1 || i % 4 == 1)
          check_reg(channel_address(n, locals[i].address), locals[i].reset_value, "channel reset value");
      check_reg(channel_address(n, 'h180), 0, "reserved channel register");
      check_reg(channel_address(n, 'h200 + B1_CODE_LEN), 0, "cfg_addr[9] selects nothing");
      check_reg(channel_address(n, B1_NCO), 0, "B1_NCO reads 0");
      if (pass == 0)
        continue;

      // read-write fields, on the last channel
      foreach (locals[i]) begin
        logic [31:0] pattern;
        pattern = (i % 2 == 0) ? 32'hA5C3_5A3C : 32'h5A3C_A5C3;
        // arm bits read back set until an epoch mark applies them
        if (locals[i].address == CH_CTRL)
          pattern = pattern & 32'h1;
        channel_write(n, locals[i].address, pattern);
        check_reg(channel_address(n, locals[i].address), pattern & locals[i].mask, "channel read-write");
        if (locals[i].address != CH_CTRL) begin
          channel_write(n, locals[i].address, ~pattern);
          check_reg(channel_address(n, locals[i].address), ~pattern & locals[i].mask, "channel read-write");
        end
      end
      channel_write(n, B1_CARR_FREQ, 32'h1234_5678);
      channel_write(n, B1_NCO, 32'hDEAD_BEEF);
      check_reg(channel_address(n, B1_CARR_FREQ), 32'h1234_5678, "host write to B1_NCO dropped");
      channel_write(n, 5, 16'hC0DE);
      channel_write(n, 255, 16'h1357);
      check_reg(channel_address(n, 5), 16'hC0DE, "code memory");
      check_reg(channel_address(n, 255), 16'h1357, "code memory");
      channel_write(n, 'h200 + 5, 16'hFFFF);
      check_reg(channel_address(n, 5), 16'hC0DE, "cfg_addr[9] write ignored");
    end

    // distinct values in every channel, then every register of every channel read back
    for (int n = 0; n < channels; n++)
      foreach (locals[i])
        channel_write(n, locals[i].address, channel_pattern(n, i, locals[i].address));
    for (int n = 0; n < channels; n++)
      foreach (locals[i])
        check_reg(channel_address(n, locals[i].address), channel_pattern(n, i, locals[i].address) & locals[i].mask,
                  $sformatf("channel %0d distinct value", n));

    foreach (globals[i]) begin
      logic [31:0] pattern;
      logic [31:0] mask;
      mask = globals[i].mask;
      if (globals[i].address == CHAN_RESET)
        mask = (32'd1 << channels) - 1;
      if (globals[i].address == TRACK_EN)
        mask = all_correlators();
      pattern = (i % 2 == 0) ? 32'hA5C3_5A3C : 32'h5A3C_A5C3;
      // the reset bits of CTRL are read back during the resets below
      if (globals[i].address == CTRL) begin
        reg_write(CTRL, 32'h4);
        check_reg(CTRL, 32'h4, "read-write");
        reg_write(CTRL, 32'hFFFF_FFF8);
        check_reg(CTRL, 32'h0, "read-write");
        continue;
      end
      reg_write(globals[i].address, pattern);
      check_reg(globals[i].address, pattern & mask, "read-write");
      reg_write(globals[i].address, ~pattern);
      check_reg(globals[i].address, ~pattern & mask, "read-write");
      if (globals[i].address inside {IRQ_ENABLE, CHAN_RESET, TRACK_EN, EPOCH_WORDS, EPOCHS_PER_SEC, STROBE_WORDS, 15'h0021})
        reg_write(globals[i].address, globals[i].reset_value);
    end
    check_reg(IRQ_ENABLE, 0, "IRQ_ENABLE restored");

    // frame length: one edge short is discarded, edges after the 64th are ignored
    spi_frame_edges(1, IRQ_ENABLE, 32'h5A, 63, value);
    check_reg(IRQ_ENABLE, 0, "write frame of 63 edges discarded");
    spi_frame_edges(1, IRQ_ENABLE, 32'hA5, 67, value);
    check_reg(IRQ_ENABLE, 32'hA5, "write frame of 67 edges");
    spi_frame_edges(0, IRQ_ENABLE, 0, 67, value);
    check(value === 32'hA5, $sformatf("read frame of 67 edges: 0x%08h", value));
    spi_frame_edges(0, ID, 0, 40, value);
    check_reg(IRQ_ENABLE, 32'hA5, "after a read frame of 40 edges");
    reg_write(IRQ_ENABLE, 0);

    // refusal during CORE_RESET, and an access in the first frame after it
    clear_irq();
    reg_write(IRQ_ENABLE, 1 << IRQ_REFUSED);
    check(irq === 1'b0, "irq high with nothing pending");
    channel_write(0, 7, 16'h2468);
    loop_write(10, 64'h0123_4567_89AB_CDEF);
    wait_status_clear(2);
    reg_write(CTRL, 32'h2);
    reg_read(STATUS, value);
    check(value[1] === 1'b1, $sformatf("STATUS[1] is %b during CORE_RESET", value[1]));
    check_reg(CTRL, 32'h2, "CTRL during CORE_RESET");
    check_reg(FIFO_OVERFLOWS, REFUSED_VALUE, "refused during CORE_RESET");
    check_reg(EPOCH_SAMPLES, REFUSED_VALUE, "refused during CORE_RESET");
    check_reg(SECOND_COUNT, REFUSED_VALUE, "refused during CORE_RESET");
    check_reg(TRACK_SECOND, REFUSED_VALUE, "refused during CORE_RESET");
    check_reg(channel_address(0, 7), REFUSED_VALUE, "refused during CORE_RESET");
    check_reg(channel_address(channels - 1, B1_CODE_LEN), REFUSED_VALUE, "refused during CORE_RESET");
    check_reg(15'h0021, 400391, "global register during CORE_RESET");
    reg_read(IRQ_STATUS, value);
    check(value[IRQ_REFUSED] === 1'b1, "IRQ_STATUS.REFUSED not set by a refused read");
    check(irq === 1'b1, "irq low with REFUSED pending and enabled");
    reg_write(IRQ_STATUS, 0);
    reg_read(IRQ_STATUS, value);
    check(value[IRQ_REFUSED] === 1'b1, "writing 0 cleared IRQ_STATUS.REFUSED");
    reg_write(IRQ_STATUS, 1 << IRQ_REFUSED);
    reg_read(IRQ_STATUS, value);
    check(value[IRQ_REFUSED] === 1'b0, "W1C did not clear IRQ_STATUS.REFUSED");
    check(irq === 1'b0, "irq high after W1C");
    channel_write(0, 7, 16'hFFFF);
    reg_write(LOOP_WDATA_LO, 32'hFFFF_FFFF);
    reg_write(LOOP_CMD, 2);
    reg_read(IRQ_STATUS, value);
    check(value[IRQ_REFUSED] === 1'b1, "IRQ_STATUS.REFUSED not set by a refused write");
    check(irq === 1'b1, "irq low after a refused write");
    reg_write(CTRL, 32'h0);
    check_reg(channel_address(0, 7), 16'h2468, "code word written during CORE_RESET must be dropped");
    reg_write(IRQ_STATUS, 32'hFF);
    loop_read(10, word);
    check(word === 64'h0123_4567_89AB_CDEF, $sformatf("loop word 10 is 0x%016h after a refused LOOP_CMD", word));
    check_reg(channel_address(0, B1_CODE_LEN), 1022, "channel reset by CORE_RESET");

    // SMP_RESET reads back and shows in STATUS; the timebase restarts with the register file's settings
    strobe_checking = 0;
    restart_seen = 0;
    expect_restart = 1;
    pending_epoch_words = 70000;
    pending_epochs = 1000;
    pending_strobe = 7000000;
    reg_write(CTRL, 32'h1);
    reg_read(STATUS, value);
    check(value[0] === 1'b1 && value[1] === 1'b0, $sformatf("STATUS 0x%08h during SMP_RESET", value));
    check_reg(CTRL, 32'h1, "CTRL during SMP_RESET");
    reg_write(CTRL, 32'h0);
    wait_words(40);
    check(restart_seen, "no second mark after SMP_RESET");

    // refusal during CHAN_RESET of one channel
    channel_write(1, 7, 16'h5B7D);
    reg_write(CHAN_RESET, 32'h2);
    check_reg(channel_address(1, 7), REFUSED_VALUE, "refused during CHAN_RESET");
    channel_write(1, 7, 16'h1111);
    check_reg(channel_address(0, 7), 16'h2468, "other channel during CHAN_RESET");
    reg_write(CHAN_RESET, 0);
    check_reg(channel_address(1, 7), 16'h5B7D, "write during CHAN_RESET");
    reg_read(IRQ_STATUS, value);
    check(value[IRQ_REFUSED] === 1'b1, "IRQ_STATUS.REFUSED not set during CHAN_RESET");

    // CHAN_RESET held through a CORE_RESET: the channel stays refused after the core leaves reset
    reg_write(CHAN_RESET, 32'h2);
    reg_write(CTRL, 32'h2);
    reg_write(CTRL, 32'h0);
    check_reg(channel_address(1, 7), REFUSED_VALUE, "CHAN_RESET held through CORE_RESET");
    check_reg(channel_address(0, 7), 16'h2468, "other channel after CORE_RESET with CHAN_RESET held");
    reg_write(CHAN_RESET, 0);
    check_reg(channel_address(1, 7), 16'h5B7D, "first frame after CHAN_RESET held through CORE_RESET");
    check_reg(channel_address(1, B1_CODE_LEN), 1022, "channel reset by CHAN_RESET and CORE_RESET");
    reg_write(IRQ_ENABLE, 0);
  endtask

  // timebase: marks, strobe, TIMEBASE_LOAD from the next second mark
  task automatic run_timebase();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] epochs_before;
    int strobes_before;
    longint mark;
    int epoch_words;
    source.mode = 1;
    power_on();
    read_channels();
    check(strobe === 1'b1, "strobe low in the first second after rst_n");
    epoch_words = 1536;
    restart_timebase(epoch_words, 3, 100);
    reg_write(IRQ_ENABLE, 1 << IRQ_EPOCH);

    // one epoch pass raises irq, W1C lowers it
    clear_irq();
    mark = timebase.next_epoch(edge_count);
    wait_edge(mark + 200);
    check(irq === 1'b1, "irq low after an epoch with EPOCH enabled");
    clear_irq();
    check(irq === 1'b0, "irq high after W1C of EPOCH");
    reg_write(IRQ_ENABLE, 0);

    wait_window(4);
    reg_read(SECOND_COUNT, previous);
    channel_read(0, EPOCH_COUNT, epochs_before);
    reg_read(EPOCH_SAMPLES, value);
    check(value === 2 * epoch_words, $sformatf("EPOCH_SAMPLES %0d", value));
    strobes_before = strobes_seen;
    wait_seconds(2);
    wait_window(4);
    reg_read(SECOND_COUNT, value);
    check(value === previous + 2, $sformatf("SECOND_COUNT went from %0d to %0d over two seconds", previous, value));
    // a strobe that never falls also never rises again, which the width check alone can't see
    check(strobes_seen == strobes_before + 2, $sformatf("%0d strobes over two seconds", strobes_seen - strobes_before));
    channel_read(0, EPOCH_COUNT, value);
    model_sync_to(timebase.next_epoch(frame_read_edge) - 1);
    check(value === {16'd0, model.channel[0].epoch_count},
          $sformatf("EPOCH_COUNT %0d, %0d epoch marks since rst_n", value, model.channel[0].epoch_count));

    // load mid-second; the new lengths start at the next second mark, and an odd epoch length ends inside
    // an aligned group of eight word counts
    wait_edge(timebase.next_second(edge_count) + 1600);
    reg_write(EPOCH_WORDS, 1601);
    reg_write(EPOCHS_PER_SEC, 2);
    reg_write(STROBE_WORDS, 37);
    reg_write(TIMEBASE_LOAD, 1);
    timebase.load(frame_end_edge, 1601, 2, 37);
    check(strobes_seen > 0, "no strobe seen");
    strobes_before = strobes_seen;
    wait_seconds(3);
    check(strobes_seen == strobes_before + 3,
          $sformatf("%0d strobes over three seconds", strobes_seen - strobes_before));
    wait_window(2);
    reg_read(EPOCH_SAMPLES, value);
    check(value === 3202, $sformatf("EPOCH_SAMPLES %0d after the load", value));
    check(timebase.seconds[$].epoch_words == 1601, "bench timebase did not take the load");

    // strobe_clk is smp_clk
    for (int i = 0; i < 20; i++) begin
      @(posedge smp_clk);
      #(1.0);
      check(strobe_clk === 1'b1, "strobe_clk low after a rising edge of smp_clk");
      @(negedge smp_clk);
      #(1.0);
      check(strobe_clk === 1'b0, "strobe_clk high after a falling edge of smp_clk");
    end

    // a restart with the reset lengths, again from the register file
    restart_timebase(1536, 4, 1);
    wait_seconds(1);
  endtask

  // 1PPS tags: near the mark on both sides, missing, double, both ends of the window
  task automatic run_pps_tag();
    int epoch_words;
    int epochs;
    int second_words;
    longint first_mark;
    logic [31:0] value;
    epoch_words = 1536;
    epochs = 2;
    second_words = epoch_words * epochs;
    source.mode = 1;
    bring_up(epoch_words, epochs, 64);
    first_mark = timebase.next_second(edge_count) + second_words;
    wait_edge(first_mark - epoch_words + 60);
    clear_irq();
    reg_write(IRQ_ENABLE, (1 << IRQ_PPS_MISSING) | (1 << IRQ_PPS_DOUBLE));

    // the window of mark M is [M - 1536, M + 1535]; every pulse is scheduled ahead of its window
    pps_pulse(first_mark - 3);
    pps_pulse(first_mark + second_words);
    pps_pulse(first_mark + 3 * second_words + 5);
    pps_pulse(first_mark + 4 * second_words - 1);
    pps_pulse(first_mark + 4 * second_words + 40);
    pps_pulse(first_mark + 5 * second_words + 1400);
    pps_pulse(first_mark + 6 * second_words - epoch_words);
    pps_pulse(first_mark + 7 * second_words + 1);
    pps_pulse(first_mark + 8 * second_words - epoch_words - 1);
    pps_pulse(first_mark + 8 * second_words + 100);
    pps_pulse(first_mark + 8 * second_words - 100);
    for (int s = 0; s < 9; s++) begin
      longint mark;
      int i;
      tag_t tag;
      mark = first_mark + s * second_words;
      wait_edge(mark + epoch_words + 60);
      i = timebase.second_of(mark);
      check(timebase.seconds[i].start == mark, $sformatf("second %0d: bench timebase has no mark at word %0d", s, mark));
      tag = timebase.tag_of(i);
      reg_read(PPS_TAG, value);
      check(value === {tag.valid, tag.double_edge, 3'd0, tag.offset},
            $sformatf("second %0d: PPS_TAG 0x%08h, expected valid %b double %b offset %0d", s, value, tag.valid,
                      tag.double_edge, $signed(tag.offset)));
      reg_read(IRQ_STATUS, value);
      check(value[IRQ_PPS_MISSING] === tag.missing && value[IRQ_PPS_DOUBLE] === tag.double_edge,
            $sformatf("second %0d: IRQ_STATUS 0x%02h, missing %b double %b expected", s, value[7:0], tag.missing,
                      tag.double_edge));
      check(irq === (tag.missing || tag.double_edge), $sformatf("second %0d: irq %b", s, irq));
      clear_irq();
    end
  endtask

  // residual over a track in which S passes 2^48 tu, with the range written modulo 2^48 tu
  task automatic run_residual_wrap();
    logic [63:0] smoothed[$];
    logic [63:0] word;
    logic [63:0] result;
    logic [47:0] range;
    logic [47:0] latched;
    logic [31:0] value;
    logic signed [31:0] residual;
    longint mark;
    int epoch_words;
    int seconds_per_track;
    epoch_words = 1536;
    seconds_per_track = 40;
    source.mode = 1;
    bring_up(epoch_words, 2, 64);

    // code alone, at the largest weights and the fastest code word, so S grows by about 2^45.6 tu a second
    reg_write(KC1, 24'hFF_FFFF);
    reg_write(KC2, 0);
    reg_write(KL1, 0);
    reg_write(KL2, 0);
    reg_write(ALPHA, 24'h7F_FFFF);
    reg_write(BETA, 0);
    reg_write(WORD_TU, 0);
    reg_write(HATCH_SHIFT, 0);
    reg_write(TRACK_SECONDS, seconds_per_track);
    channel_write(0, B1_CODE_FREQ, 32'h3FFF_FFFF);
    arm_channel(0, 0);
    wait_epochs(1);
    clear_irq();
    reg_write(CTRL, 32'h4);

    // twelve frames fill most of a 3,072-word second and leave no room to clear the SECOND interrupt, so the host
    // writes MODEL during the pass, two seconds ahead, and queues its reads behind the pass with OBS_CMD
    range = 0;
    latched = 0;
    for (int t = 0; t < seconds_per_track; t++) begin
      mark = timebase.next_second(edge_count);
      wait_edge(mark + MARK_MARGIN);
      // the track's last pass is the longest, and no pass of this track uses a range written then
      if (t >= 2 && t < seconds_per_track - 1) begin
        range = 48'(smoothed[$] + 2 * (smoothed[$] - smoothed[$ - 1]));
        channel_write(0, MODEL_LO, range[31:0]);
        channel_write(0, MODEL_HI, {16'd0, range[47:32]});
      end

      obs_read(2, result);
      model_sync_to(timebase.next_second(frame_read_edge) - 1);
      check(result === model.observables.memory[2],
            $sformatf("residual_wrap second %0d: word 2 is 0x%016h, model 0x%016h", t, result,
                      model.observables.memory[2]));
      obs_read(1, word);
      model_sync_to(timebase.next_second(frame_read_edge) - 1);
      check(word === model.observables.memory[1],
            $sformatf("residual_wrap second %0d: S 0x%016h, model 0x%016h", t, word, model.observables.memory[1]));
      smoothed.push_back(word);

      // the rule from the chip's own S and the range latched at this mark
      residual = residual_of(smoothed[$], latched, 0);
      check(result[31:0] === residual,
            $sformatf("residual_wrap second %0d: r 0x%08h, the rule gives 0x%08h from S 0x%016h and MODEL 0x%012h", t,
                      result[31:0], residual, smoothed[$], latched));
      if (t >= 3)
        check(result[31:0] !== 32'h7FFF_FFFF && result[31:0] !== 32'h8000_0000,
              $sformatf("residual_wrap second %0d: r 0x%08h saturated with S 0x%016h and MODEL 0x%012h", t,
                        result[31:0], smoothed[$], latched));
      if (debug)
        $display("residual_wrap: second %0d, S 0x%016h, r %0d, host done %0d words after the mark", t, smoothed[$],
                 $signed(result[31:0]), edge_count - mark);
      // the last pass also forms the fit terms, so its reads may end after the next mark; their commands, which
      // the model comparison covers, still come before it
      if (t < seconds_per_track - 1)
        check(edge_count < mark + 2 * epoch_words - MARK_MARGIN,
              $sformatf("residual_wrap second %0d: host steps end %0d words after the mark", t, edge_count - mark));
      latched = range;
    end
    check(smoothed[$][63:48] !== 16'd0, $sformatf("residual_wrap: S 0x%016h never passed 2^48 tu", smoothed[$]));
    reg_read(IRQ_STATUS, value);
    check(value[IRQ_SECOND] === 1'b1 && value[IRQ_TRACK] === 1'b1,
          $sformatf("residual_wrap: IRQ_STATUS 0x%02h after the track's last pass", value[7:0]));
  endtask

  task automatic count_strobes(int seconds, string what);
    int strobes_before;
    strobes_before = strobes_seen;
    wait_seconds(seconds);
    check(strobes_seen == strobes_before + seconds,
          $sformatf("%s: %0d strobes over %0d seconds", what, strobes_seen - strobes_before, seconds));
  endtask

  task automatic check_epoch_samples(int expected, string what);
    logic [31:0] value;
    wait_epochs(2);
    reg_read(EPOCH_SAMPLES, value);
    check(value === expected, $sformatf("%s: EPOCH_SAMPLES %0d, expected %0d", what, value, expected));
  endtask

  // CORE_RESET alone: the timebase runs on with the loaded settings, and only TIMEBASE_LOAD changes them
  task automatic run_core_timebase();
    logic [31:0] value;
    source.mode = 1;
    bring_up(1600, 2, 40);
    // the model is not followed through the resets
    stream.hold_edge = edge_count;

    // a load written during CORE_RESET acts from the next second mark
    wait_edge(timebase.next_second(edge_count) + 200);
    reg_write(EPOCH_WORDS, 1536);
    reg_write(STROBE_WORDS, 20);
    reg_write(CTRL, 32'h2);
    reg_write(TIMEBASE_LOAD, 1);
    timebase.load(frame_end_edge, 1536, 2, 20);
    reg_write(CTRL, 32'h0);
    count_strobes(3, "load during CORE_RESET");
    check_epoch_samples(3072, "load during CORE_RESET");

    // settings written without a load, before and during CORE_RESET, stay out
    wait_edge(timebase.next_second(edge_count) + 200);
    reg_write(STROBE_WORDS, 100);
    reg_write(EPOCH_WORDS, 2000);
    reg_write(CTRL, 32'h2);
    reg_write(STROBE_WORDS, 50);
    reg_read(STATUS, value);
    check(value[1:0] === 2'b10, $sformatf("STATUS 0x%08h during CORE_RESET alone", value));
    reg_write(CTRL, 32'h0);
    check_reg(EPOCH_WORDS, 2000, "EPOCH_WORDS after CORE_RESET");
    check_reg(STROBE_WORDS, 50, "STROBE_WORDS after CORE_RESET");
    count_strobes(3, "settings without a load through CORE_RESET");
    check_epoch_samples(3072, "settings without a load through CORE_RESET");

    // the next load takes them
    wait_edge(timebase.next_second(edge_count) + 200);
    reg_write(TIMEBASE_LOAD, 1);
    timebase.load(frame_end_edge, 2000, 2, 50);
    count_strobes(3, "load after CORE_RESET");
    check_epoch_samples(4000, "load after CORE_RESET");
  endtask

  // CORE_RESET alone across a tag window's close, with one edge, none and two: the tag is published as usual,
  // and the first pass after the reset uses it
  task automatic run_core_tag();
    logic [31:0] value;
    logic [31:0] earlier;
    logic [63:0] word;
    longint first;
    int epoch_words;
    int second_words;
    epoch_words = 1536;
    second_words = 2 * epoch_words;
    source.mode = 1;
    bring_up(epoch_words, 2, 64);
    // the model is not followed through the resets
    stream.hold_edge = edge_count;
    reg_write(CTRL, 32'h4);
    first = timebase.next_second(edge_count) + 2 * second_words;

    // the window of mark M is [M - 1536, M + 1535], and each trial takes three seconds
    for (int c = 0; c < 3; c++) begin
      longint mark;
      longint close;
      realtime close_time;
      logic [31:0] unused;
      tag_t tag;
      string what;
      what = $sformatf("core_tag with %0d edges", c == 0 ? 1 : c == 1 ? 0 : 2);
      mark = first + 3 * c * second_words;
      close = mark + epoch_words;
      pps_pulse(mark - second_words + 3 + c);
      if (c == 0)
        pps_pulse(close - 200);
      if (c == 2) begin
        pps_pulse(mark - 700);
        pps_pulse(close - 236);
      end

      wait_edge(mark - epoch_words + 60);
      tag = timebase.tag_of(timebase.second_of(mark - second_words));
      reg_read(PPS_TAG, earlier);
      check(earlier === tag_register(tag) && tag.valid,
            $sformatf("%s: PPS_TAG 0x%08h before the trial, expected 0x%08h", what, earlier, tag_register(tag)));
      clear_irq();

      wait_edge(close - 600);
      reg_write(CTRL, 32'h6);
      reg_read(PPS_TAG, value);
      check(value === earlier, $sformatf("%s: PPS_TAG 0x%08h before the close, expected 0x%08h", what, value,
                                         earlier));
      close_time = edge_time[edge_count - 1] + real'(close - edge_count + 1) * 2.0 * core_period;
      frame_at(close_time + 12.0 * core_period + 48.0 * 2.0 * SPI_HALF, 0, PPS_TAG, 0, value);
      tag = timebase.tag_of(timebase.second_of(mark));
      check(value === tag_register(tag) && value !== earlier,
            $sformatf("%s: PPS_TAG 0x%08h 12 cycles after the close during CORE_RESET, expected 0x%08h", what, value,
                      tag_register(tag)));
      reg_read(IRQ_STATUS, value);
      check(value[IRQ_PPS_MISSING] === tag.missing && value[IRQ_PPS_DOUBLE] === tag.double_edge,
            $sformatf("%s: IRQ_STATUS 0x%02h during CORE_RESET, missing %b double %b expected", what, value[7:0],
                      tag.missing, tag.double_edge));
      reg_write(CTRL, 32'h4);
      check(edge_count < mark + second_words - MARK_MARGIN, $sformatf("%s: CORE_RESET cleared at word %0d of the second",
                                                                     what, edge_count - mark));

      // the channels left reset with every phase and MODEL at 0, so S is 0 and r is the tag alone
      wait_edge(mark + second_words + 1700);
      obs_read(2, word);
      check(word === {16'd0, 15'd0, tag.valid,
                      residual_of(0, 0, mul(tag.valid ? 64'($signed(tag.offset)) : 64'sd0, 25'd936229, 0))},
            $sformatf("%s: observable word 2 is 0x%016h after the pass of the next mark, tag valid %b offset %0d",
                      what, word, tag.valid, $signed(tag.offset)));
    end
  endtask

  // CTRL frames at the least spacing
  // a frame that clears SMP_RESET restarts the timebase after the frame's crossing and execution, the 12-cycle
  // handshake, and the sample side's synchronizer and first word, so the mark is captured within this bound
  localparam int RESTART_CYCLES = 28;

  int last_ctrl;

  task automatic ctrl_frames(int frames[$], output realtime release_time);
    release_time = -1.0;
    foreach (frames[i]) begin
      if (frames[i][0] && !last_ctrl[0]) begin
        strobe_checking = 0;
        restart_seen = 0;
        expect_restart = 1;
        pending_epoch_words = 1536;
        pending_epochs = 2;
        pending_strobe = 64;
      end
      reg_write(CTRL, frames[i]);
      if (!frames[i][0] && last_ctrl[0])
        release_time = frame_end_time;
      last_ctrl = frames[i];
    end
  endtask

  task automatic check_restart(realtime release_time, string what);
    int cycles;
    // the strobe of the restart's mark rises three words after its capture
    if (release_time + real'(RESTART_CYCLES + 8) * core_period > $realtime)
      #(release_time + real'(RESTART_CYCLES + 8) * core_period - $realtime);
    check(restart_seen, $sformatf("%s: no second mark after SMP_RESET was cleared", what));
    if (!restart_seen)
      return;
    cycles = int'((edge_time[restart_origin] - release_time) / core_period);
    check(cycles > 0 && cycles <= RESTART_CYCLES,
          $sformatf("%s: second mark captured %0d core cycles after the frame that clears SMP_RESET, at most %0d", what,
                    cycles, RESTART_CYCLES));
    if (debug)
      $display("%s: second mark captured %0d core cycles after the frame", what, cycles);
  endtask

  // SECOND_COUNT just after the core leaves reset, then the core's counts after the next mark
  task automatic check_core_after(int seconds, string what);
    logic [31:0] value;
    reg_read(SECOND_COUNT, value);
    check(value === seconds, $sformatf("%s: SECOND_COUNT %0d after the core left reset, expected %0d", what, value,
                                       seconds));
    wait_seconds(1);
    reg_read(SECOND_COUNT, value);
    check(value === seconds + 1, $sformatf("%s: SECOND_COUNT %0d after the next mark, expected %0d", what, value,
                                           seconds + 1));
    check_epoch_samples(3072, what);
    check_reg(FIFO_OVERFLOWS, 0, what);
    check_reg(FIFO_UNDERFLOWS, 0, what);
    reg_read(IRQ_STATUS, value);
    check(value[IRQ_OVERFLOW] === 1'b0 && value[IRQ_UNDERFLOW] === 1'b0 && value[IRQ_REFUSED] === 1'b0,
          $sformatf("%s: IRQ_STATUS 0x%02h", what, value[7:0]));
  endtask

  task automatic run_smp_release();
    logic [31:0] value;
    logic [31:0] seconds_before;
    realtime release_time;
    source.mode = 1;
    bring_up(1536, 2, 64);
    // the model is not followed through the resets
    stream.hold_edge = edge_count;
    last_ctrl = 0;
    clear_irq();

    // SMP_RESET cleared while CORE_RESET stays: the sample domain leaves reset at once, the core at CTRL = 0
    for (int first = 1; first <= 2; first++) begin
      string what;
      what = $sformatf("CTRL %0d, 3, 2", first);
      wait_edge(timebase.next_second(edge_count) + 200);
      ctrl_frames('{first, 3, 2}, release_time);
      reg_read(STATUS, value);
      check(value === 32'h2, $sformatf("%s: STATUS 0x%08h, expected 0x2", what, value));
      check_restart(release_time, what);
      count_strobes(1, what);
      wait_edge(timebase.next_second(edge_count) + 200);
      ctrl_frames('{0}, release_time);
      reg_read(STATUS, value);
      check(value[1:0] === 2'b00, $sformatf("%s, 0: STATUS 0x%08h", what, value));
      check_core_after(0, $sformatf("%s, 0", what));
    end

    // the reverse order: the core leaves reset first, and sees the restart's mark
    wait_edge(timebase.next_second(edge_count) + 200);
    ctrl_frames('{2, 3, 1}, release_time);
    reg_read(STATUS, value);
    check(value[1:0] === 2'b01, $sformatf("CTRL 2, 3, 1: STATUS 0x%08h", value));
    ctrl_frames('{0}, release_time);
    check_restart(release_time, "CTRL 2, 3, 1, 0");
    check_core_after(1, "CTRL 2, 3, 1, 0");

    // each alone, and both set and cleared together
    wait_edge(timebase.next_second(edge_count) + 200);
    reg_read(SECOND_COUNT, seconds_before);
    ctrl_frames('{1}, release_time);
    reg_read(STATUS, value);
    check(value[1:0] === 2'b01, $sformatf("SMP_RESET alone: STATUS 0x%08h", value));
    ctrl_frames('{0}, release_time);
    check_restart(release_time, "SMP_RESET alone");
    check_core_after(seconds_before + 1, "SMP_RESET alone");

    wait_edge(timebase.next_second(edge_count) + 200);
    ctrl_frames('{2}, release_time);
    reg_read(STATUS, value);
    check(value === 32'h2, $sformatf("CORE_RESET alone: STATUS 0x%08h, expected 0x2", value));
    ctrl_frames('{0}, release_time);
    check_core_after(0, "CORE_RESET alone");
    count_strobes(1, "after CORE_RESET alone");

    wait_edge(timebase.next_second(edge_count) + 200);
    ctrl_frames('{3}, release_time);
    reg_read(STATUS, value);
    check(value[1:0] === 2'b11, $sformatf("both resets: STATUS 0x%08h", value));
    ctrl_frames('{0}, release_time);
    check_restart(release_time, "both resets");
    check_core_after(1, "both resets");
  endtask

  // a run may name several tests, separated by commas, which follow one another
  string tests[$];

  // the bench state that one test of a run leaves to the next
  task automatic next_test();
    strobe_checking = 0;
    expect_restart = 0;
    restart_seen = 0;
    miso_checking = 0;
    source.sats.delete();
    source.mode = 0;
    smp_half = core_period;
    burst_left = 0;
    end_mode = -1;
    spi_tail = SPI_HALF;
    stream.events.delete();
    stream.drops.delete();
    stream.hold_edge = -1;
    stream.carried_epoch = 0;
    stream.carried_second = 0;
    timebase.pps_edges.delete();
    wait_words(20);
  endtask

  // FIFO underflow: smp_clk slightly slow
  task automatic run_fifo_underflow();
    logic [31:0] value;
    int epoch_words;
    epoch_words = 1536;
    source.mode = 1;
    bring_up(epoch_words, 4, 64);
    fixed_code(0);
    channel_write(0, B1_CARR_FREQ, 32'h1357_9BDF);
    channel_write(0, B1_CODE_FREQ, 32'h0123_4567);
    channel_write(0, B2_CARR_FREQ, 32'h2468_ACE0);
    channel_write(0, B2_CODE_FREQ, 32'h0765_4321);
    arm_channel(0, 1);
    wait_epochs(1);
    clear_irq();
    reg_write(IRQ_ENABLE, 1 << IRQ_UNDERFLOW);
    check_reg(FIFO_UNDERFLOWS, 0, "no underflow at exact 2:1");
    check(irq === 1'b0, "irq with no underflow");

    smp_half = core_period * 1.004;
    wait_epochs(4);
    check(irq === 1'b1, "irq low after underflows");
    reg_read(FIFO_UNDERFLOWS, value);
    check(value > 0, "FIFO_UNDERFLOWS 0 with smp_clk slow");
    reg_read(IRQ_STATUS, value);
    check(value[IRQ_UNDERFLOW] === 1'b1, "IRQ_STATUS.UNDERFLOW not set");
    for (int e = 0; e < 3; e++) begin
      wait_window(5);
      check_dump(0, 0, "underflow");
      check_dump(0, 2, "underflow");
      reg_read(EPOCH_SAMPLES, value);
      check(value === 2 * epoch_words, $sformatf("EPOCH_SAMPLES %0d with underflows", value));
      wait_epochs(1);
    end
    check_reg(FIFO_OVERFLOWS, 0, "no overflow with smp_clk slow");
    smp_half = core_period;
  endtask

  // sums of a quiet correlator over words [first, first + count), band 0 or 1
  function automatic logic [47:0] quiet_sums(longint first, longint count, int band);
    int total;
    logic [23:0] i_sum;
    logic [23:0] q_sum;
    total = 0;
    for (longint w = first; w < first + count; w++) begin
      logic [7:0] data;
      data = stream.captured[w];
      if (band == 0)
        total += sample_value(data[1:0]) + sample_value(data[3:2]);
      else
        total += sample_value(data[5:4]) + sample_value(data[7:6]);
    end
    i_sum = 24'(2 * total);
    q_sum = 24'(-total);
    return {q_sum, i_sum};
  endfunction

  task automatic read_dump(int n, int k, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    channel_read(n, DUMP_LO + 2 * k, low);
    channel_read(n, DUMP_LO + 2 * k + 1, high);
    value = {high[15:0], low};
  endtask

  // both bands of a quiet channel carry the same samples, a stale word does not
  task automatic check_no_stale(int n, string what);
    logic [47:0] band1;
    logic [47:0] band2;
    wait_window(4);
    read_dump(n, 0, band1);
    read_dump(n, 2, band2);
    check(band1 === band2, $sformatf("%s: channel %0d sums differ between bands (0x%012h, 0x%012h), a word from before the reset reached it",
                                     what, n, band1, band2));
  endtask

  task automatic check_resumed(string what, int quiet_channels);
    logic [31:0] value;
    wait_epochs(1);
    for (int n = 0; n < quiet_channels; n++) begin
      wait_window(4);
      check_dump(n, 0, what);
      check_dump(n, 2, what);
    end
    wait_window(1);
    reg_read(EPOCH_SAMPLES, value);
    model_sync_to(timebase.next_epoch(frame_read_edge) - 1);
    check(value === model.epoch_samples, $sformatf("%s: EPOCH_SAMPLES %0d, model %0d", what, value,
                                                   model.epoch_samples));
    reg_read(FIFO_OVERFLOWS, value);
    check(value === 0, $sformatf("%s: FIFO_OVERFLOWS %0d", what, value));
    reg_read(FIFO_UNDERFLOWS, value);
    check(value === 0, $sformatf("%s: FIFO_UNDERFLOWS %0d", what, value));
    reg_read(IRQ_STATUS, value);
    check(value[IRQ_OVERFLOW] === 1'b0 && value[IRQ_UNDERFLOW] === 1'b0 && value[IRQ_REFUSED] === 1'b0,
          $sformatf("%s: IRQ_STATUS 0x%02h", what, value[7:0]));
    for (int n = 0; n < quiet_channels; n++) begin
      wait_window(1);
      channel_read(n, EPOCH_COUNT, value);
      model_sync_to(timebase.next_epoch(frame_read_edge) - 1);
      check(value === {16'd0, model.channel[n].epoch_count},
            $sformatf("%s: channel %0d EPOCH_COUNT %0d, model %0d", what, n, value, model.channel[n].epoch_count));
    end
  endtask

  // the model waits at the reset; returns once the stream is known again
  task automatic resume_model(bit restarted);
    if (restarted) begin
      stream.model_pos = restart_origin;
    end else begin
      stream.model_pos = timebase.next_epoch(edge_count);
      wait_edge(stream.model_pos + 8);
    end
    stream.hold_edge = -1;
    stream.carried_epoch = 0;
    stream.carried_second = 0;
    model.cut_epoch();
  endtask

  // a quiet channel out of reset is in a known state
  function automatic void quiet_known(int n);
    model.channel[n].band1.dumps_since_arm = 0;
    model.channel[n].band2.dumps_since_arm = 0;
  endfunction

  // each reset alone in mid-traffic
  task automatic run_reset_alone();
    logic [31:0] value;
    logic [47:0] partial;
    longint last_mark;
    longint stream_cut;
    int epoch_words;
    epoch_words = 1536;
    source.mode = 3;
    bring_up(epoch_words, 2, 64);
    quiet_channel(0);
    quiet_channel(1);
    clear_irq();
    check_resumed("before the resets", 2);

    // SMP_RESET: the partial epoch must be a prefix of the words since its mark
    wait_window(5);
    last_mark = timebase.epoch_start(edge_count);
    strobe_checking = 0;
    reg_write(CTRL, 32'h1);
    model_sync();
    stream.hold_edge = frame_end_edge;
    stream_cut = frame_end_edge;
    pending_epoch_words = epoch_words;
    pending_epochs = 2;
    pending_strobe = 64;
    restart_seen = 0;
    expect_restart = 1;
    reg_write(CTRL, 32'h0);
    reg_read(FIFO_UNDERFLOWS, value);
    check(value === 0, $sformatf("first frame after SMP_RESET: FIFO_UNDERFLOWS 0x%08h", value));
    reg_read(FIFO_OVERFLOWS, value);
    check(value === 0, $sformatf("after SMP_RESET: FIFO_OVERFLOWS 0x%08h", value));
    check(restart_seen, "no second mark after SMP_RESET");
    model_sync_to(stream.hold_edge);
    resume_model(1);
    wait_window(3);
    reg_read(EPOCH_SAMPLES, value);
    check(value === 2 * epoch_words,
          $sformatf("EPOCH_SAMPLES %0d after SMP_RESET, expected %0d of the last complete epoch", value,
                    2 * epoch_words));
    read_dump(0, 0, partial);
    begin
      int total;
      bit found;
      total = 0;
      found = 0;
      // the words in the FIFO at the reset may be lost, those after the frame can't reach the correlators
      for (longint w = last_mark; w < restart_origin; w++) begin
        logic [7:0] data;
        data = stream.captured[w];
        total += sample_value(data[1:0]) + sample_value(data[3:2]);
        if (w >= stream_cut - 24 && w <= stream_cut + 8 && partial === {24'(-total), 24'(2 * total)})
          found = 1;
      end
      check(found, $sformatf("epoch cut by SMP_RESET: sums 0x%012h are not those of the words from its mark to the reset",
                             partial));
    end
    check_resumed("after SMP_RESET", 2);

    // CORE_RESET: words stream.captured before it are all 0xF5, so a stale one shows
    wait_window(5);
    source.mode = 2;
    source.fixed_word = 8'hF5;
    wait_words(60);
    model_sync();
    end_mode = 3;
    strobe_checking = 0;
    restart_seen = 0;
    expect_restart = 1;
    reg_write(CTRL, 32'h2);
    stream.hold_edge = frame_end_edge;
    model_sync_to(stream.hold_edge);
    model.reset_core();
    quiet_known(0);
    quiet_known(1);
    reg_write(CTRL, 32'h0);
    channel_write(0, MODEL_LO, 32'h0BAD_F00D);
    check_reg(channel_address(0, MODEL_LO), 32'h0BAD_F00D, "first frame after CORE_RESET");
    wait_words(40);
    if (!restart_seen) begin
      expect_restart = 0;
      strobe_checking = 1;
    end
    $display("CORE_RESET %s the timebase", restart_seen ? "restarted" : "kept");
    resume_model(restart_seen);
    check_no_stale(0, "CORE_RESET");
    check_no_stale(1, "CORE_RESET");
    check_resumed("after CORE_RESET", 2);

    // CHAN_RESET of channel 1 alone
    wait_window(5);
    source.mode = 2;
    wait_words(60);
    end_mode = 3;
    reg_write(CHAN_RESET, 32'h2);
    stream.events.push_back('{frame_end_edge, 3, 15'd1, 64'd0});
    reg_write(CHAN_RESET, 32'h0);
    channel_write(1, MODEL_LO, 32'h0000_7777);
    check_reg(channel_address(1, MODEL_LO), 32'h0000_7777, "first frame after CHAN_RESET");
    check_no_stale(1, "CHAN_RESET");
    check_dump(0, 0, "channel 0 during CHAN_RESET of channel 1");
    check_resumed("after CHAN_RESET", 2);

    // rst_n in mid-traffic, then a frame at once; irq is held high by a pending EPOCH bit beforehand
    reg_write(IRQ_ENABLE, 1 << IRQ_EPOCH);
    wait_window(2);
    source.mode = 2;
    wait_words(60);
    check(irq === 1'b1, "irq low with EPOCH pending and enabled");
    // this is a falling edge of core_clk, half a period from the next rising one
    rst_n = 0;
    #(1.0);
    check(irq === 1'b0, "irq still high 1 ns after rst_n fell");
    model_sync();
    stream.hold_edge = edge_count;
    source.mode = 3;
    strobe_checking = 0;
    wait_words(3);
    expect_restart = 1;
    restart_seen = 0;
    pending_epoch_words = 70000;
    pending_epochs = 1000;
    pending_strobe = 7000000;
    release_reset();
    #(SPI_GAP);
    check_reg(ID, 32'h52440100 | channels, "first frame after rst_n");
    channel_write(0, MODEL_LO, 32'h0000_1234);
    check_reg(channel_address(0, MODEL_LO), 32'h0000_1234, "channel access after rst_n");
    check(restart_seen && restart_origin == reset_rule_edge, "first mark after rst_n not at the first word");
    model_sync_to(stream.hold_edge);
    model.reset_settings();
    model.reset_core();
    stream.model_pos = restart_origin;
    stream.hold_edge = -1;
    stream.events.delete();
    restart_timebase(epoch_words, 2, 64);
    check_no_stale(0, "rst_n");
    quiet_channel(0);
    quiet_channel(1);
    wait_epochs(1);
    check_resumed("after rst_n", 2);
    test_mode_release();
  endtask

  // scan_en high as rst_n rises latches test mode, which bypasses the reset synchronizers, so the sample
  // domain captures its first word, with both marks, at the first edge; rst_n with scan_en low leaves it
  task automatic test_mode_release();
    longint rise_edge;
    prepare_rst_n();
    rst_n = 0;
    scan_en = 1;
    wait_words(3);
    expect_restart = 1;
    @(negedge smp_clk);
    #(1.0);
    rst_n = 1;
    rise_edge = edge_count;
    #(0.5);
    scan_en = 0;
    wait_words(8);
    check(restart_seen && restart_origin == rise_edge,
          $sformatf("test mode: first mark at word %0d, expected %0d", restart_origin, rise_edge));
    check_reg(ID, 32'h52440100 | channels, "first frame in test mode");

    prepare_rst_n();
    rst_n = 0;
    wait_words(3);
    expect_restart = 1;
    release_reset();
    wait_words(8);
    check(restart_seen && restart_origin == reset_rule_edge,
          $sformatf("after test mode: first mark at word %0d, expected %0d", restart_origin, reset_rule_edge));
    check_reg(ID, 32'h52440100 | channels, "first frame after test mode");
  endtask

  // rst_n for its minimum of two smp_clk periods, starting at a given time
  task automatic rst_pulse_at(realtime start);
    fork
      begin
        if (start > $realtime)
          #(start - $realtime);
        rst_n = 0;
        // a regular second mark may come between the set-up and the pulse
        expect_restart = 1;
        restart_seen = 0;
        #(4.0 * core_period);
        rst_n = 1;
        reset_rule_edge = edge_count + 2;
        if (debug)
          $display("rst_n pulse %0.3f to %0.3f ns, word %0d", $realtime - 4.0 * core_period, $realtime, edge_count);
      end
    join_none
  endtask

  task automatic prepare_rst_n();
    model_sync();
    stream.hold_edge = edge_count;
    strobe_checking = 0;
    expect_restart = 0;
    restart_seen = 0;
    pending_epoch_words = 70000;
    pending_epochs = 1000;
    pending_strobe = 7000000;
  endtask

  task automatic after_rst_n(string what);
    wait_words(8);
    check(rst_n === 1'b1, "rst_n pulse still low");
    check(restart_seen && restart_origin == reset_rule_edge,
          $sformatf("%s: first mark at word %0d, expected %0d", what, restart_origin, reset_rule_edge));
    model_sync_to(stream.hold_edge);
    model.reset_settings();
    model.reset_core();
    stream.model_pos = restart_origin;
    stream.hold_edge = -1;
    stream.events.delete();
  endtask

  function automatic logic [31:0] tag_register(tag_t tag);
    return {tag.valid, tag.double_edge, 3'd0, tag.offset};
  endfunction

  // minimum-length resets, alone and together, in each cycle of a crossing
  task automatic run_reset_min();
    logic [31:0] value;
    logic [31:0] unused;
    int epoch_words;
    int first;
    epoch_words = 1536;
    first = (seed % 2 == 1) ? 0 : 1;
    source.mode = 1;
    bring_up(epoch_words, 2, 64);

    // random start state
    random_channel(0);
    for (int n = 0; n < 2; n++) begin
      channel_write(n, B1_CARR_FREQ, $urandom);
      channel_write(n, B1_CODE_FREQ, $urandom_range(32'h3FFF_FFFF, 0));
      arm_channel(n, $urandom_range(1, 0));
    end
    for (int j = 0; j < 2; j++) begin
      loop_write(3 * j, {$urandom_range(32'h3FFF_FFFF, 0), 32'($urandom)});
      loop_write(3 * j + 1, gain_word($urandom_range(31, 10), $urandom_range(31, 10), $urandom_range(31, 10),
                                      $urandom_range(31, 10)));
    end
    reg_write(TRACK_EN, $urandom_range(3, 0));
    reg_write(CTRL, $urandom_range(1, 0) ? 32'h4 : 32'h0);
    wait_words($urandom_range(1000, 10));

    // rst_n across the SPI frame crossing: the write is never carried out after it, the next frame is
    spi_tail = 1.0;
    for (int k = first; k < 12; k += 2) begin
      realtime edge_63;
      edge_63 = $realtime + 200.0 + 63 * 2 * SPI_HALF + SPI_HALF;
      prepare_rst_n();
      rst_pulse_at(edge_63 + real'(k) * core_period);
      frame_at(edge_63, 1, IRQ_ENABLE, 32'hA5, unused);
      wait_words(4);
      check_reg(IRQ_ENABLE, 0, $sformatf("rst_n %0d cycles after the frame: no write after the reset", k));
      reg_write(IRQ_ENABLE, 32'h0F);
      check_reg(IRQ_ENABLE, 32'h0F, $sformatf("rst_n %0d cycles after a frame: next frame", k));
      after_rst_n("rst_n after a frame");
    end

    // rst_n across a timebase load; the next load after it is taken
    for (int k = first; k < 10; k += 2) begin
      realtime edge_63;
      restart_timebase(epoch_words, 2, 64);
      reg_write(EPOCH_WORDS, 1600);
      edge_63 = $realtime + 200.0 + 63 * 2 * SPI_HALF + SPI_HALF;
      prepare_rst_n();
      rst_pulse_at(edge_63 + real'(k) * core_period);
      frame_at(edge_63, 1, TIMEBASE_LOAD, 1, unused);
      after_rst_n("rst_n after a timebase load");
      check_reg(EPOCH_WORDS, 70000, "EPOCH_WORDS after rst_n");
    end

    // rst_n together with SMP_RESET and CORE_RESET, across the write that sets them and their handshake
    for (int k = first; k < 14; k += 2) begin
      realtime edge_63;
      string what;
      what = $sformatf("rst_n %0d cycles after SMP_RESET and CORE_RESET", k);
      edge_63 = $realtime + 200.0 + 63 * 2 * SPI_HALF + SPI_HALF;
      prepare_rst_n();
      rst_pulse_at(edge_63 + real'(k) * core_period);
      frame_at(edge_63, 1, CTRL, 32'h3, unused);
      after_rst_n(what);
      check_reg(CTRL, 0, what);
      check_reg(channel_address(channels - 1, B1_CODE_LEN), 1022, what);
      reg_read(STATUS, value);
      check(value[1:0] === 2'b00, $sformatf("%s: STATUS 0x%08h", what, value));
    end
    spi_tail = SPI_HALF;
    restart_timebase(epoch_words, 2, 64);
    wait_window(5);
    reg_write(EPOCH_WORDS, 1700);
    reg_write(TIMEBASE_LOAD, 1);
    timebase.load(frame_end_edge, 1700, 2, 64);
    wait_seconds(1);
    wait_epochs(1);
    wait_window(1);
    check_reg(EPOCH_SAMPLES, 3400, "load after the rst_n trials");

    // load toggle parity, then SMP_RESET, then a load must still be taken
    for (int i = 0; i <= first; i++)
      reg_write(TIMEBASE_LOAD, 1);
    wait_seconds(1);
    restart_timebase(epoch_words, 2, 64);
    wait_window(5);
    reg_write(EPOCH_WORDS, 1650);
    reg_write(TIMEBASE_LOAD, 1);
    timebase.load(frame_end_edge, 1650, 2, 64);
    wait_seconds(1);
    wait_epochs(1);
    wait_window(1);
    check_reg(EPOCH_SAMPLES, 3300, $sformatf("load after %0d loads and SMP_RESET", first + 1));
    restart_timebase(epoch_words, 2, 64);

    // SMP_RESET, CORE_RESET and both, across the 1PPS tag crossing; the two seeds share out the cycles:
    // SMP_RESET in every smp_clk cycle (even k), CORE_RESET in the odd ones, both together in two
    for (int kind = 0; kind < 3; kind++)
      for (int k = (kind == 2) ? 4 * first + 2 : 2 * first + kind; k < 8; k += (kind == 2) ? 8 : 4) begin
        longint mark;
        longint close;
        realtime close_time;
        logic [31:0] earlier;
        logic [31:0] ctrl;
        tag_t tag;
        bit restarted;
        string what;
        what = $sformatf("%s reset %0d cycles into the tag crossing", kind == 0 ? "SMP" : kind == 1 ? "CORE" :
                         "SMP and CORE", k);
        ctrl = kind == 0 ? 32'h1 : kind == 1 ? 32'h2 : 32'h3;
        mark = timebase.next_second(edge_count);
        close = mark + epoch_words;
        pps_pulse(mark + 3);
        wait_edge(mark + 60);
        reg_read(PPS_TAG, earlier);
        wait_edge(close - 300);
        close_time = edge_time[close - 301] + real'(301) * 2.0 * core_period;
        model_sync();
        stream.hold_edge = close - 300;
        strobe_checking = 0;
        restart_seen = 0;
        expect_restart = kind != 1;
        pending_epoch_words = epoch_words;
        pending_epochs = 2;
        pending_strobe = 64;
        frame_at(close_time + real'(k - 2) * core_period, 1, CTRL, ctrl, unused);
        add_event(0, CTRL, {32'd0, ctrl});
        reg_write(CTRL, 32'h0);
        tag = timebase.tag_of(timebase.second_of(mark));
        reg_read(PPS_TAG, value);
        check(value === earlier || value === tag_register(tag) || (kind != 1 && value === 0),
              $sformatf("%s: PPS_TAG 0x%08h is neither the old 0x%08h nor the new 0x%08h", what, value, earlier,
                        tag_register(tag)));
        wait_words(40);
        restarted = restart_seen;
        check(restarted == (kind != 1) || kind == 1, $sformatf("%s: timebase restart %b", what, restarted));
        if (!restarted) begin
          expect_restart = 0;
          strobe_checking = 1;
        end
        model_sync_to(stream.hold_edge);
        if (kind != 0)
          model.reset_core();
        resume_model(restarted);

        // the next tag, with both ends of its window after the reset
        mark = timebase.next_second(edge_count);
        if (mark - edge_count < (restarted ? epoch_words : 300))
          mark = mark + 2 * epoch_words;
        pps_pulse(mark - 5);
        wait_words(100);
        reg_read(PPS_TAG, earlier);
        check(earlier === value || timebase.seconds[$].start + epoch_words <= frame_read_edge,
              $sformatf("%s: PPS_TAG changed to 0x%08h with no window closing", what, earlier));
        wait_edge(mark - 100);
        clear_irq();
        wait_edge(mark + epoch_words + 60);
        tag = timebase.tag_of(timebase.second_of(mark));
        reg_read(PPS_TAG, value);
        check(value === tag_register(tag) && tag.valid,
              $sformatf("%s: next PPS_TAG 0x%08h, expected 0x%08h", what, value, tag_register(tag)));
        reg_read(IRQ_STATUS, value);
        check(value[IRQ_PPS_MISSING] === 1'b0 && value[IRQ_PPS_DOUBLE] === 1'b0,
              $sformatf("%s: IRQ_STATUS 0x%02h after the next tag", what, value[7:0]));
      end
  endtask

  // cycles from a word's capture to the EPOCH irq of the pass of its mark
  task automatic measure_pass_end(output int cycles);
    longint mark;
    realtime start;
    reg_write(IRQ_ENABLE, 1 << IRQ_EPOCH);
    wait_window(1);
    clear_irq();
    mark = timebase.next_epoch(edge_count);
    wait_edge(mark + 1);
    start = edge_time[mark];
    while (irq !== 1'b1 && edge_count < mark + 400)
      @(posedge core_clk);
    cycles = int'(($realtime - start) / core_period);
    check(irq === 1'b1, "no EPOCH irq after a tracking pass");
    reg_write(IRQ_ENABLE, 0);
    clear_irq();
  endtask

  // one host loop command at a given cycle from the pass end; reads on odd cycles, writes on even ones
  task automatic loop_contention(int offset, int n, int j, logic [63:0] gains, int pass_end, output bit host_first);
    longint mark;
    logic [31:0] host_w;
    logic [31:0] value;
    logic [31:0] unused;
    logic [63:0] word;
    logic [63:0] old_word;
    bit is_write;
    correlator_model c;
    loop_result_t before_pass;
    is_write = (offset % 2) == 0;
    host_first = 0;
    // far from the integrator, so that the two orders give different NCO words
    host_w = 32'h0010_0000 + 32'(offset & 255) * 32'h1000;
    wait_window(2);
    if (is_write)
      loop_setup_write(1, host_w);
    mark = timebase.next_epoch(edge_count);
    wait_edge(mark - 300);
    model_sync_to(mark);
    stream.hold_edge = mark + 1;
    frame_at(edge_time[mark - 301] + 301.0 * 2.0 * core_period + real'(offset) * core_period, 1, LOOP_CMD,
             is_write ? 2 : 1, unused);
    old_word = model.loop_memory[3 * j];
    wait_edge(mark + 8);
    model_sync_to(mark + 1);
    c = model.correlator(j);
    before_pass = loop_update(c.dump_prompt, c.dump_early_late, {32'd0, host_w}, gains);
    wait_window(3);
    if (is_write) begin
      channel_read(n, B2_CARR_FREQ, value);
      host_first = value === before_pass.carrier_word;
      if (host_first) begin
        model.loop_memory[3 * j] = before_pass.integrators;
        model.loop_memory[3 * j + 2] = before_pass.discriminators;
        c.schedule_nco(before_pass.carrier_word, before_pass.code_word, nco_sample(j));
      end else begin
        model.loop_memory[3 * j] = {32'd0, host_w};
      end
      stream.hold_edge = -1;
      model_sync();
      check(value === model.channel_read(n, B2_CARR_FREQ),
            $sformatf("loop write %0d cycles from the pass end: NCO word %0d is from neither order", offset -
                      pass_end, value));
    end else begin
      wait_status_clear(2);
      reg_read(LOOP_RDATA_LO, word[31:0]);
      reg_read(LOOP_RDATA_HI, word[63:32]);
      check(word === old_word || word === model.loop_memory[3 * j],
            $sformatf("loop read %0d cycles from the pass end: 0x%016h is neither 0x%016h nor 0x%016h",
                      offset - pass_end, word, old_word, model.loop_memory[3 * j]));
      stream.hold_edge = -1;
    end
  endtask

  // host write of the NCO word that the engine writes, at a given cycle from the pass end
  task automatic nco_contention(int offset, int n, int j, int pass_end, output bit host_won);
    longint mark;
    logic [31:0] host_word;
    logic [31:0] code_word;
    logic [31:0] value;
    logic [31:0] unused;
    wait_window(1);
    mark = timebase.next_epoch(edge_count);
    wait_edge(mark - 300);
    // close to the word in use, so that the sample at which the model takes the host's word hardly matters
    model_sync();
    host_word = model.correlator(j).carrier_word + 32'h100 + 32'(offset & 63);
    frame_at(edge_time[mark - 301] + 301.0 * 2.0 * core_period + real'(offset) * core_period, 1,
             channel_address(n, B2_CARR_FREQ), host_word, unused);
    wait_window(2);
    model_sync();
    channel_read(n, B2_CARR_FREQ, value);
    channel_read(n, B2_CODE_FREQ, code_word);
    host_won = value === host_word;
    if (host_won)
      model.correlator(j).carrier_word = host_word;
    else
      check(value === model.channel_read(n, B2_CARR_FREQ),
            $sformatf("NCO contention %0d: carrier word %0d, engine's %0d, host's %0d", offset - pass_end,
                      value, model.channel_read(n, B2_CARR_FREQ), host_word));
    check(code_word === model.channel_read(n, B2_CODE_FREQ),
          $sformatf("NCO contention %0d: code word 0x%08h, model 0x%08h", offset - pass_end, code_word,
                    model.channel_read(n, B2_CODE_FREQ)));
  endtask

  // host against engines and correlators on shared resources

  task automatic run_contention();
    logic [31:0] value;
    logic [31:0] unused;
    logic [63:0] word;
    int epoch_words;
    int pass_end;
    int j;
    int n;
    int host_wins_from;
    logic [63:0] gains;
    epoch_words = 1536;
    source.mode = 1;
    bring_up(epoch_words, 2, 64);
    n = channels - 1;
    j = 2 * n + 1;

    // quiet band 2 of the last channel, tracked with tiny gains
    channel_write(n, B2_CARR_FREQ, 100);
    channel_write(n, B2_CODE_FREQ, 0);
    channel_write(n, CH_CTRL, 32'h4);
    gains = gain_word(31, 31, 31, 31);
    loop_write(3 * j, {32'd0, 32'd100});
    loop_write(3 * j + 1, gains);
    wait_epochs(1);
    reg_write(TRACK_EN, 32'd1 << j);
    wait_epochs(1);
    measure_pass_end(pass_end);
    $display("contention: EPOCH irq %0d cycles after the mark's capture", pass_end);

    // host loop command over a pass: writes in coarse steps, then reads and writes in every cycle around the
    // change of order
    reg_write(LOOP_ADDR, 3 * j);
    reg_write(LOOP_WDATA_HI, 0);
    begin
      int last_first;
      int first_after;
      bit host_first;
      last_first = pass_end - 200;
      first_after = pass_end + 8;
      for (int offset = pass_end - 150 + (pass_end % 2); offset <= pass_end + 4; offset += 20) begin
        loop_contention(offset, n, j, gains, pass_end, host_first);
        if (offset % 2 == 0 && host_first)
          last_first = offset;
        if (offset % 2 == 0 && !host_first && offset < first_after)
          first_after = offset;
      end
      check(first_after > last_first, $sformatf("loop write order: host first at %0d cycles, after the pass at %0d",
                                                last_first - pass_end, first_after - pass_end));
      check(last_first >= pass_end - 150, "no host loop write before the pass was used by it");
      if (last_first < pass_end - 150)
        last_first = first_after - 20;

      // halve the interval on even cycles, then every cycle across the change
      while (first_after - last_first > 2) begin
        int middle;
        middle = last_first + ((first_after - last_first) / 4) * 2;
        loop_contention(middle, n, j, gains, pass_end, host_first);
        if (host_first)
          last_first = middle;
        else
          first_after = middle;
      end
      for (int offset = last_first - 2; offset <= first_after + 2; offset++)
        loop_contention(offset, n, j, gains, pass_end, host_first);
    end
    check_loop_word(3 * j, "after the loop sweep");
    check_loop_word(3 * j + 2, "after the loop sweep");

    // host and engine on the same NCO word: the host's write stays from one cycle on; coarse steps, then every
    // cycle before the first coarse step that the host won
    begin
      bit host_won[int];
      int first_coarse;
      first_coarse = pass_end + 4;
      for (int offset = pass_end - 40; offset <= pass_end + 4; offset += 9) begin
        nco_contention(offset, n, j, pass_end, host_won[offset]);
        if (host_won[offset] && offset < first_coarse)
          first_coarse = offset;
      end
      for (int offset = first_coarse - 8; offset < first_coarse; offset++)
        nco_contention(offset, n, j, pass_end, host_won[offset]);
      host_wins_from = 1 << 30;
      foreach (host_won[offset])
        if (host_won[offset] && offset < host_wins_from)
          host_wins_from = offset;
      foreach (host_won[offset])
        check(host_won[offset] == (offset >= host_wins_from),
              $sformatf("NCO contention %0d: the engine's word stayed %0d cycles after the host's had", offset - pass_end,
                        offset - host_wins_from));
    end
    check(host_wins_from < pass_end + 4, "the host's NCO write never stayed");
    check(host_wins_from > pass_end - 40, "the engine's NCO write never came after the host's");
    $display("contention: host NCO write stays from %0d cycles before the EPOCH irq", pass_end - host_wins_from);

    // host and correlator on a code memory: fast chips, so reads are every few cycles
    begin
      logic [15:0] code[];
      code = new[32];
      foreach (code[i])
        code[i] = 16'($urandom);
      write_code(1, 32, code);
      channel_write(1, B1_CODE_LEN, 511);
      channel_write(1, B1_CARR_FREQ, 32'h2345_6789);
      channel_write(1, B1_CODE_FREQ, 32'h3FFF_F000);
      channel_write(1, B1_SET_CHIP, 0);
      channel_write(1, CH_CTRL, 32'h2);
      wait_epochs(1);
      for (int i = 0; i < 8; i++) begin
        int chip;
        int target;
        logic [15:0] data;
        model_sync();
        chip = model.channel[1].band1.chip;
        target = ((chip / 16) + 14) % 32;
        data = 16'($urandom);
        channel_write(1, target, data);
        channel_read(1, target, value);
        check(value === {16'd0, data}, $sformatf("code word %0d reads 0x%04h after writing 0x%04h", target, value,
                                                 data));
      end
      for (int e = 0; e < 3; e++) begin
        wait_window(4);
        check_dump(1, 0, "code memory contention");
        check_dump(1, 1, "code memory contention");
        wait_epochs(1);
      end
    end

    // host accesses that meet a fetch: a one-chip code at the fastest code word fetches in every fourth cycle, so
    // frames stepped by one core cycle meet it; words 1 to 8 are outside the code and never reach the replica
    begin
      realtime spacing;
      realtime first;
      logic [15:0] data[8];
      logic [31:0] unused;
      channel_write(1, B1_CODE_LEN, 0);
      channel_write(1, B1_CODE_FREQ, 32'h3FFF_FFFF);
      channel_write(1, CH_CTRL, 32'h2);
      wait_epochs(1);
      spacing = 480.0 * core_period;
      first = $realtime + 200.0 + 64.0 * 2.0 * SPI_HALF;
      for (int i = 0; i < 8; i++) begin
        realtime edge_63;
        edge_63 = first + real'(2 * i) * spacing + real'(i) * core_period;
        data[i] = 16'($urandom);
        frame_at(edge_63, 1, channel_address(1, 1 + i), {16'd0, data[i]}, unused);
        add_event(0, channel_address(1, 1 + i), {48'd0, data[i]});
        frame_at(edge_63 + spacing, 0, channel_address(1, 1 + i), 0, value);
        check(value === {16'd0, data[i]}, $sformatf("code word %0d reads 0x%04h after writing 0x%04h, step %0d",
                                                   1 + i, value, data[i], i));
      end

      // arms whose chip prefetch competes with the fetches; each code write makes the arm chips stale
      for (int r = 0; r < 3; r++) begin
        wait_window(2);
        channel_write(1, 9 + r, 16'($urandom));
        channel_write(1, CH_CTRL, 32'h2);
        wait_epochs(1);
      end
      for (int e = 0; e < 2; e++) begin
        wait_window(4);
        check_dump(1, 0, "code memory fetch contention");
        check_dump(1, 1, "code memory fetch contention");
        wait_epochs(1);
      end
    end

    // host and observable engine on channel 0's smoothed code, coarse steps over the pass
    begin
      logic [63:0] snapshot[64];
      int snapshot_second;
      channel_write(0, B1_CARR_FREQ, 32'h0D00_1234);
      channel_write(0, B1_CODE_FREQ, 32'h01F0_5678);
      channel_write(0, B2_CARR_FREQ, 32'h0A00_9ABC);
      channel_write(0, B2_CODE_FREQ, 32'h12B0_DEF0);
      arm_channel(0, 0);
      reg_write(TRACK_SECONDS, 2047);
      reg_write(CTRL, 32'h4);
      wait_seconds(1);
      reg_write(OBS_ADDR, 1);
      reg_write(OBS_WDATA_HI, 32'h0000_0001);
      for (int offset = pass_end - 60; offset < pass_end + 3200; offset += 1087) begin
        longint mark;
        logic [63:0] host_s;
        bit finished;
        host_s = {32'h0000_0001, 32'($urandom)};
        wait_window(2);
        reg_write(OBS_WDATA_LO, host_s[31:0]);
        mark = timebase.next_second(edge_count);
        wait_edge(mark - 300);
        model_sync_to(mark);
        snapshot = model.observables.memory;
        snapshot_second = model.observables.track_second;
        stream.hold_edge = mark + 1;
        frame_at(edge_time[mark - 301] + 301.0 * 2.0 * core_period + real'(offset) * core_period, 1, OBS_CMD, 2,
                 unused);
        model_sync_to(mark + 1);
        wait_edge(mark + 2 * epoch_words - 700);
        obs_read(1, word);
        if (word !== host_s) begin
          model.observables.memory = snapshot;
          model.observables.memory[1] = host_s;
          model.observables.track_second = snapshot_second;
          model.observable_pass();
        end else begin
          model.observables.memory[1] = host_s;
        end
        check(word === model.observables.memory[1],
              $sformatf("observable write %0d cycles from the tracking pass end: word 0x%016h from neither order",
                        offset - pass_end, word));
        stream.hold_edge = -1;
      end
    end
  endtask

  // dumps of one channel at the next two marks after first, with word drop left out
  function automatic void replay(channel_model start, longint first, longint drop, output logic [47:0] at_mark,
                                 output logic [47:0] at_next, output longint mark_word);
    channel_model c;
    bit carry;
    int marks;
    c = start.clone();
    carry = 0;
    marks = 0;
    mark_word = -1;
    for (longint w = first; marks < 2; w++) begin
      bit epoch_mark;
      epoch_mark = timebase.is_epoch_mark(w) || carry;
      if (w == drop || stream.dropped(w)) begin
        carry = epoch_mark;
        continue;
      end
      carry = 0;
      c.step(stream.captured[w], epoch_mark, 0);
      if (epoch_mark) begin
        if (marks == 0) begin
          at_mark = c.band1.dump_prompt;
          mark_word = w;
        end else begin
          at_next = c.band1.dump_prompt;
        end
        marks++;
      end
    end
  endfunction

  int burst_left;

  // one extra word in ten short smp_clk periods; finds the word that the full FIFO dropped
  task automatic extra_word(longint burst, longint mark, output longint found, output longint mark_word);
    channel_model snapshot;
    logic [47:0] first_dump;
    logic [47:0] second_dump;
    logic [31:0] earlier;
    logic [31:0] after;
    longint next;
    int match_count;
    next = timebase.next_epoch(mark);
    reg_read(FIFO_OVERFLOWS, earlier);
    wait_edge(burst - 50);
    model_sync_to(burst - 60);
    check(stream.model_pos == burst - 60, $sformatf("model at word %0d for the snapshot at word %0d", stream.model_pos,
                                                     burst - 60));
    stream.hold_edge = burst - 60;
    snapshot = model.channel[0].clone();
    wait_edge(burst - 1);
    burst_left = 10;
    wait_edge(mark + MARK_MARGIN);
    read_dump(0, 0, first_dump);
    reg_read(FIFO_OVERFLOWS, after);
    check(after === earlier + 1, $sformatf("FIFO_OVERFLOWS went from %0d to %0d for one extra word", earlier, after));
    wait_edge(next + MARK_MARGIN);
    read_dump(0, 0, second_dump);
    found = -1;
    match_count = 0;
    for (longint d = burst - 10; d < burst + 30 && found < 0; d++) begin
      logic [47:0] at_mark;
      logic [47:0] at_next;
      longint word;
      replay(snapshot, burst - 60, d, at_mark, at_next, word);
      if (at_mark === first_dump && at_next === second_dump) begin
        if (found < 0) begin
          found = d;
          mark_word = word;
        end
        match_count++;
      end
    end
    check(found >= 0, $sformatf("no single dropped word near word %0d explains the sums", burst));
    if (found >= 0)
      stream.drops.push_back(found);
    stream.hold_edge = -1;
  endtask

  task automatic run_fifo_overflow();
    logic [31:0] value;
    logic [31:0] overflows;
    logic [31:0] seconds_before;
    longint offset;
    longint found;
    longint mark_word;
    int epoch_words;
    int epochs;
    epoch_words = 1536;
    epochs = 2;
    source.mode = 1;
    bring_up(epoch_words, epochs, 64);
    fixed_code(0);
    channel_write(0, B1_CARR_FREQ, 32'h1357_9BDF);
    channel_write(0, B1_CODE_FREQ, 32'h0123_4567);
    channel_write(0, B2_CARR_FREQ, 32'h2468_ACE0);
    channel_write(0, B2_CODE_FREQ, 32'h0765_4321);
    arm_channel(0, 0);
    wait_epochs(1);
    clear_irq();
    reg_write(IRQ_ENABLE, 1 << IRQ_OVERFLOW);

    // smp_clk 0.2% fast until the FIFO is full and stream.drops words
    smp_half = core_period * 0.998;
    wait_words(6000);
    smp_half = core_period;
    wait_window(3);
    check(irq === 1'b1, "irq low after overflows");
    reg_read(IRQ_STATUS, value);
    check(value[IRQ_OVERFLOW] === 1'b1, "IRQ_STATUS.OVERFLOW not set");
    reg_read(FIFO_OVERFLOWS, overflows);
    check(overflows > 0 && overflows <= 12, $sformatf("FIFO_OVERFLOWS %0d after about 12 extra words", overflows));
    clear_irq();

    // the stream.drops of the fast stretch are unknown, so the model starts again from an arm
    arm_channel(0, 0);
    wait_epochs(2);

    // calibrate where the drop falls after a burst, then aim it at an epoch mark and a second mark
    offset = 0;
    for (int trial = 0; trial < 6; trial++) begin
      longint mark;
      longint target;
      wait_window(2);
      mark = timebase.next_epoch(edge_count);
      if (trial == 0)
        target = mark - 500;
      else if (trial < 4)
        target = mark;
      else
        target = timebase.next_second(edge_count);
      if (target - edge_count < 400)
        target = target + 2 * epoch_words * epochs;
      if (trial > 0 && trial < 4 && timebase.is_second_mark(target))
        target = target + epoch_words;
      mark = timebase.next_epoch(target);
      if (target == timebase.epoch_start(target))
        mark = target;
      reg_read(SECOND_COUNT, seconds_before);
      extra_word(target - offset, mark, found, mark_word);
      if (found >= 0)
        offset = found - (target - offset);
      $display("fifo_overflow: extra word aimed at %0d, dropped %0d, mark of that epoch on word %0d", target, found,
               mark_word);
      // every burst leaves the clocks in the phase it found and the full FIFO at the same level, so once the
      // first trial has set the offset, the drop must not move with the pointer values
      if (trial > 0)
        check(found == target, $sformatf("extra word aimed at word %0d dropped word %0d", target, found));
      if (trial > 0 && found == target) begin
        check(mark_word == target + 1, $sformatf("mark of dropped word %0d went to word %0d", target, mark_word));
        wait_window(3);
        reg_read(EPOCH_SAMPLES, value);
        check(value === 2 * (epoch_words - 1), $sformatf("EPOCH_SAMPLES %0d after a dropped mark word", value));
        if (timebase.is_second_mark(target)) begin
          $display("fifo_overflow: dropped the first word of a second");
          reg_read(SECOND_COUNT, value);
          check(value === seconds_before + 1, $sformatf("SECOND_COUNT %0d after %0d across a dropped second mark",
                                                       value, seconds_before));
        end
      end
    end
    check_dump(0, 0, "after overflows");
    check_dump(0, 2, "after overflows");
    reg_read(FIFO_OVERFLOWS, value);
    check(value === overflows + 6, $sformatf("FIFO_OVERFLOWS %0d, expected %0d", value, overflows + 6));
    channel_read(0, EPOCH_COUNT, value);
    model_sync_to(timebase.next_epoch(frame_read_edge) - 1);
    check(value === {16'd0, model.channel[0].epoch_count}, $sformatf("EPOCH_COUNT %0d, model %0d", value,
                                                                    model.channel[0].epoch_count));
  endtask


  initial begin
    errors = 0;
    checks = 0;
    edge_count = 0;
    strobe_last = 0;
    strobe_unknown_seen = 0;
    strobe_armed = 0;
    strobe_checking = 0;
    strobe_rise_edge = 0;
    strobe_width_expected = 0;
    strobes_seen = 0;
    expect_restart = 0;
    restart_seen = 0;
    restart_origin = -1;
    next_second_expected = 0;
    miso_checking = 0;
    burst_left = 0;
    pps_rise_edge = 0;
    end_mode = -1;
    spi_tail = SPI_HALF;
    frame_end_time = 0;
    frame_read_edge = 0;
    frame_end_edge = 0;
    reset_rule_edge = 0;
    pending_epoch_words = 70000;
    pending_epochs = 1000;
    pending_strobe = 7000000;
    channels = 8;
    scan_en = 0;
    scan_in = 0;
    pps_in = 0;
    spi_sck = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
    smp_data = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    tests.delete();
    tests.push_back("");
    foreach (test[k])
      if (test[k] == ",")
        tests.push_back("");
      else
        tests[$] = {tests[$], test.substr(k, k)};
    debug = $test$plusargs("debug");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    smp_half = core_period;
    pps_delay = core_period;
    void'($urandom(seed));
    timebase = new();
    source = new();
    model = new(8);
    stream = new();
    stream.model = model;
    stream.timebase = timebase;

    // power-on reset is a level, but an asynchronous reset only acts on an edge in simulation, so rst_n rises
    // until every reset synchronizer has released and then falls
    rst_n = 1;
    #(10.0 * core_period);
    rst_n = 0;
    #(2.0);
    strobe_armed = 1;
    foreach (tests[i]) begin
      test = tests[i];
      if (i > 0)
        next_test();
      case (test)
        "workload": run_workload();
        "track": run_track();
        "observe": run_observe();
        "reset_alone": run_reset_alone();
        "reset_min": run_reset_min();
        "contention": run_contention();
        "fifo_overflow": run_fifo_overflow();
        "fifo_underflow": run_fifo_underflow();
        "residual_wrap": run_residual_wrap();
        "core_timebase": run_core_timebase();
        "core_tag": run_core_tag();
        "smp_release": run_smp_release();
        "pps_tag": run_pps_tag();
        "registers": run_registers();
        "timebase": run_timebase();
        default: fail($sformatf("unknown test %s", test));
      endcase
    end
    finish_run();
  end

endmodule
