module reset_ctrl #(
  parameter int NUM_CHANNELS = 8
) (
  input  logic                    core_clk,
  input  logic                    smp_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    ctrl_smp_reset,
  input  logic                    ctrl_core_reset,
  input  logic [NUM_CHANNELS-1:0] chan_reset,
  output logic                    test_mode,
  output logic                    host_rst_n,
  output logic                    core_rst_n,
  output logic [NUM_CHANNELS-1:0] chan_rst_n,
  output logic                    core_crossing_rst_n,
  output logic                    core_crossing_stop,
  output logic                    smp_chip_rst_n,
  output logic                    smp_rst_n,
  output logic                    smp_crossing_rst_n,
  output logic                    core_in_reset,
  output logic                    smp_in_reset
);

  logic                    core_por_n;
  logic                    smp_por_n;
  logic                    core_hold;
  logic [NUM_CHANNELS-1:0] chan_hold;
  logic                    crossing_request;
  logic                    crossing_acknowledge;
  logic                    core_reset_alone;
  logic                    smp_core_reset_alone;
  logic                    smp_crossing_request;
  logic                    smp_reset_seen;
  logic                    smp_hold;
  logic                    smp_running;
  logic                    smp_running_seen;

  // test mode and chip reset

  test_mode_latch u_test_mode_latch (
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_por_n)
  );

  reset_sync u_smp_reset_sync (
    .clk       (smp_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_por_n)
  );

  assign host_rst_n = core_por_n;
  assign smp_chip_rst_n = smp_por_n;

  // core and channel soft resets

  always_ff @(posedge core_clk or negedge core_por_n) begin
    if (!core_por_n) begin
      core_hold <= 1'b0;
      chan_hold <= '0;
    end else begin
      core_hold <= ctrl_core_reset;
      chan_hold <= chan_reset | {NUM_CHANNELS{ctrl_core_reset}};
    end
  end

  assign core_rst_n = core_por_n & (~core_hold | test_mode);
  assign chan_rst_n = {NUM_CHANNELS{core_por_n}} & (~chan_hold | {NUM_CHANNELS{test_mode}});
  assign core_in_reset = core_hold;

  // crossing handshake, core side
  // the request rises only while the acknowledge is low and falls only while it is high,
  // so the sample side sees every phase of the four-phase exchange

  always_ff @(posedge core_clk or negedge core_por_n) begin
    if (!core_por_n) begin
      crossing_request <= 1'b0;
    end else if (crossing_request == crossing_acknowledge) begin
      crossing_request <= ctrl_smp_reset | ctrl_core_reset;
    end
  end

  // a request held up by the core reset alone must not keep the sample domain in reset;
  // one registered bit tells the sample side, so a write of both bits never shows it a false state
  always_ff @(posedge core_clk or negedge core_por_n) begin
    if (!core_por_n) begin
      core_reset_alone <= 1'b0;
    end else begin
      core_reset_alone <= ctrl_core_reset & ~ctrl_smp_reset;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_por_n),
    .d     (smp_crossing_request),
    .q     (crossing_acknowledge)
  );

  assign core_crossing_stop = ctrl_smp_reset | ctrl_core_reset | crossing_request | crossing_acknowledge;

  // the core ends clear only after the sample side has acknowledged, so the sample side never sees a
  // cleared read pointer or toggle while it still runs
  assign core_crossing_rst_n = core_por_n & (~crossing_acknowledge | test_mode);

  // crossing handshake and soft reset, sample side

  sync_2ff #(
    .WIDTH (3)
  ) u_request_sync (
    .clk   (smp_clk),
    .rst_n (smp_por_n),
    .d     ({crossing_request, ctrl_smp_reset, core_reset_alone}),
    .q     ({smp_crossing_request, smp_reset_seen, smp_core_reset_alone})
  );

  assign smp_crossing_rst_n = smp_por_n & (~smp_crossing_request | test_mode);

  // the sample domain leaves its soft reset one edge after the write side of the crossings,
  // so its first word, which carries both marks, is written; while the core reset alone holds
  // the crossings, it leaves at once and the write side follows when the core reset ends
  always_ff @(posedge smp_clk or negedge smp_por_n) begin
    if (!smp_por_n) begin
      smp_hold <= 1'b0;
    end else begin
      smp_hold <= smp_reset_seen | (smp_hold & smp_crossing_request & ~smp_core_reset_alone);
    end
  end

  assign smp_rst_n = smp_por_n & (~smp_hold | test_mode);

  // sample domain status

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_running <= 1'b0;
    end else begin
      smp_running <= 1'b1;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_running_sync (
    .clk   (core_clk),
    .rst_n (core_por_n),
    .d     (smp_running),
    .q     (smp_running_seen)
  );

  always_ff @(posedge core_clk or negedge core_por_n) begin
    if (!core_por_n) begin
      smp_in_reset <= 1'b1;
    end else begin
      smp_in_reset <= ctrl_smp_reset | ~smp_running_seen;
    end
  end

endmodule
