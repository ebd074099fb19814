`timescale 1ns / 1ps

module scan_tb;
  localparam int MAX_CHAINS = 4;

  logic       clock = 0;
  logic       rst_n = 0;
  logic       scan_en = 1;
  logic [3:0] scan_in = 4'h0;
  wire  [3:0] scan_out;

  // counted by the flip-flop models whenever a reset or set pin leaves 1 while watching is set
  int         resets = 0;
  bit         watching = 0;

  int         chains;
  int         lengths [MAX_CHAINS];
  bit         inverted [MAX_CHAINS];
  int         longest;
  int         shortest;
  int         mismatches [MAX_CHAINS];
  int         checked [MAX_CHAINS];

`ifdef LEVEL_CHANNEL
  logic test_mode;

  // the top's test mode latch, which drives the channel's test_mode pin
  always_latch
    if (!rst_n)
      test_mode = scan_en;

  assign scan_out[3:1] = 3'b000;

  channel dut (
    .core_clk  (clock),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0]),
    .scan_out  (scan_out[0]),
    .bc_valid  (1'b0),
    .bc_l1     (2'b00),
    .bc_l5     (2'b00),
    .bc_epoch  (1'b0),
    .cfg_sel   (1'b0),
    .cfg_we    (1'b0),
    .cfg_re    (1'b0),
    .cfg_addr  (10'd0),
    .cfg_wdata (64'd0),
    .cfg_rdata (),
    .dmp_sel   (1'b0),
    .dmp_addr  (4'd0),
    .dmp_data  ()
  );
`else
  // pad inputs are inout in the kit's pad models, so they are driven through nets
  wire       clock_pad = clock;
  wire       rst_n_pad = rst_n;
  wire       scan_en_pad = scan_en;
  wire [3:0] scan_in_pad = scan_in;
  wire [7:0] smp_data_pad = 8'h00;
  wire       pps_in_pad = 1'b0;
  wire       spi_cs_n_pad = 1'b1;
  wire       spi_mosi_pad = 1'b0;

  // the tester pulses all three clocks in phase
  raindrop dut (
    .smp_data   (smp_data_pad),
    .smp_clk    (clock_pad),
    .core_clk   (clock_pad),
    .pps_in     (pps_in_pad),
    .spi_sck    (clock_pad),
    .spi_cs_n   (spi_cs_n_pad),
    .spi_mosi   (spi_mosi_pad),
    .spi_miso   (),
    .irq        (),
    .rst_n      (rst_n_pad),
    .strobe     (),
    .strobe_clk (),
    .scan_en    (scan_en_pad),
    .scan_in    (scan_in_pad),
    .scan_out   (scan_out)
  );
`endif

  // flush stream: 0s, 1s, alternating bits, a pattern of its own in each chain, 0s
  function automatic logic flush_bit(int chain, int cycle);
    case (cycle / longest)
      0: return 1'b0;
      1: return 1'b1;
      2: return cycle[0];
      3: return ((cycle / (chain + 1)) % 2) != 0;
      default: return 1'b0;
    endcase
  endfunction

  // after the capture cycle: 1s, alternating bits, 0s
  function automatic logic unload_bit(int chain, int cycle);
    case (cycle / longest)
      0: return 1'b1;
      1: return !cycle[0];
      default: return 1'b0;
    endcase
  endfunction

  // one 40 ns tester cycle: inputs move in the low phase, outputs are read just before the next edge
  task automatic tester_cycle;
    #10 clock = 1;
    #20 clock = 0;
    #10;
  endtask

  task automatic compare(int chain, int cycle, logic expected);
    logic seen;
    seen = scan_out[chain];
    expected ^= inverted[chain];
    checked[chain]++;
    if (seen !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 5)
        $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen, expected);
    end
  endtask

  initial begin
    int cycles;

    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("SCAN FAIL: no chain count given");
      $finish;
    end
    longest = 0;
    shortest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      string key;
      int length;
      int polarity;
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, length) || length < 1) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      lengths[chain] = length;
      key = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(key, polarity)) begin
        $display("SCAN FAIL: no inversion given for chain %0d", chain);
        $finish;
      end
      inverted[chain] = polarity != 0;
      if (lengths[chain] > longest)
        longest = lengths[chain];
      if (shortest == 0 || lengths[chain] < shortest)
        shortest = lengths[chain];
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    // test mode is latched from scan_en while rst_n is low
    rst_n = 0;
    scan_en = 1;
    repeat (4) tester_cycle();
    rst_n = 1;
    #20;
    watching = 1;

    // flush
    cycles = 5 * longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < chains; chain++)
        scan_in[chain] = flush_bit(chain, cycle);
      tester_cycle();
      for (int chain = 0; chain < chains; chain++)
        if (cycle >= lengths[chain] - 1)
          compare(chain, cycle, flush_bit(chain, cycle - lengths[chain] + 1));
    end

    // one capture cycle with scan_en low, with every chain holding 0s
    scan_en = 0;
    tester_cycle();
    scan_en = 1;

    // unload the captured bits, then a second stream
    cycles = 3 * longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < chains; chain++)
        scan_in[chain] = unload_bit(chain, cycle);
      tester_cycle();
      for (int chain = 0; chain < chains; chain++)
        if (cycle >= lengths[chain] - 1)
          compare(chain, cycle, unload_bit(chain, cycle - lengths[chain] + 1));
    end
    watching = 0;

    begin
      int failed;
      failed = resets != 0;
      for (int chain = 0; chain < chains; chain++) begin
        $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches", chain, lengths[chain], checked[chain],
                 mismatches[chain]);
        if (mismatches[chain] != 0)
          failed = 1;
      end
      $display("reset or set pins leaving 1 after reset release: %0d", resets);
      if (failed)
        $display("SCAN FAIL: %0d chains, %0d resets during shift and capture", chains, resets);
      else
        $display("SCAN PASS: %0d chains of %0d to %0d flops, no reset during shift and capture", chains, shortest,
                 longest);
    end
    $finish;
  end
endmodule
