module smp_frontend (
  input  logic        smp_clk,
  input  logic        smp_chip_rst_n,
  input  logic        smp_rst_n,
  input  logic        core_clk,
  input  logic        host_rst_n,
  input  logic        smp_in_reset,
  input  logic [7:0]  smp_data,
  input  logic        pps_in,
  input  logic [19:0] epoch_words,
  input  logic [15:0] epochs_per_sec,
  input  logic [26:0] strobe_words,
  input  logic        timebase_load,
  output logic        word_valid,
  output logic [7:0]  word_data,
  output logic        word_epoch,
  output logic        word_second,
  output logic        strobe,
  output logic        tag_valid,
  output logic        tag_double,
  output logic [26:0] tag_offset,
  output logic        tag_publish,
  output logic        pps_missing,
  output logic        pps_double
);

  logic        load_toggle;
  logic        load_toggle_seen;
  logic        load_toggle_last;
  logic        load;
  logic        pending_valid;
  logic [19:0] pending_words;
  logic [15:0] pending_epochs;
  logic [26:0] pending_strobe;
  logic [19:0] active_words;
  logic [15:0] active_epochs;
  logic [26:0] active_strobe;
  logic [19:0] word_count;
  logic [15:0] epoch_count;
  logic [19:0] word_count_next;
  logic [15:0] epoch_count_next;
  logic        epoch_start;
  logic        second_start;
  logic        word_wrap;
  logic        epoch_wrap;
  logic        window_last;
  logic        word_window_last;
  logic        strobe_start;
  logic [26:0] strobe_count;
  logic        pps_seen;
  logic        pps_last;
  logic        pps_rise;
  logic        tag_second;
  logic        tag_window_last;
  logic [26:0] since_second;
  logic        window_open;
  logic        second_passed;
  logic        first_seen;
  logic        first_before_second;
  logic        second_seen;
  logic [26:0] first_offset;
  logic        close_valid;
  logic        close_double;
  logic [26:0] close_offset;
  logic        held_valid;
  logic        held_double;
  logic [26:0] held_offset;
  logic        tag_toggle;
  logic        tag_toggle_seen;
  logic        tag_toggle_last;
  logic        tag_arrived;

  // timebase load toggle, core side
  // both crossings of this unit are cleared by the chip reset alone, so that neither soft reset
  // loses a load or a tag

  always_ff @(posedge core_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      load_toggle <= 1'b0;
    end else if (timebase_load) begin
      load_toggle <= ~load_toggle;
    end
  end

  // timebase settings, sample side
  // the register file holds the settings static while a load is in flight, so they are copied
  // directly

  sync_2ff #(
    .WIDTH (1)
  ) u_load_sync (
    .clk   (smp_clk),
    .rst_n (smp_chip_rst_n),
    .d     (load_toggle),
    .q     (load_toggle_seen)
  );

  always_ff @(posedge smp_clk or negedge smp_chip_rst_n) begin
    if (!smp_chip_rst_n) begin
      load_toggle_last <= 1'b0;
    end else begin
      load_toggle_last <= load_toggle_seen;
    end
  end

  assign load = load_toggle_seen ^ load_toggle_last;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      pending_valid <= 1'b0;
      pending_words <= '0;
      pending_epochs <= '0;
      pending_strobe <= '0;
    end else if (load || !word_valid) begin
      pending_valid <= 1'b1;
      pending_words <= epoch_words;
      pending_epochs <= epochs_per_sec;
      pending_strobe <= strobe_words;
    end else if (word_second) begin
      pending_valid <= 1'b0;
    end
  end

  // settings act from the edge after a second mark's capture, where the first
  // comparison that uses them is still far ahead
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      active_words <= '0;
      active_epochs <= '0;
      active_strobe <= '0;
    end else if (word_second && pending_valid) begin
      active_words <= pending_words;
      active_epochs <= pending_epochs;
      active_strobe <= pending_strobe;
    end
  end

  // capture and word count

  assign word_count_next = word_count + 20'd1;
  assign epoch_count_next = epoch_count + 16'd1;
  assign epoch_start = word_count == 20'd0;
  assign second_start = epoch_start & (epoch_count == 16'd0);
  assign word_wrap = word_valid & (word_count_next == active_words);
  assign epoch_wrap = epoch_count_next == active_epochs;
  assign window_last = word_wrap & (epoch_count_next == {1'b0, active_epochs[15:1]});

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      word_valid <= 1'b0;
      word_data <= '0;
      word_epoch <= 1'b0;
      word_second <= 1'b0;
      word_count <= '0;
      epoch_count <= '0;
      word_window_last <= 1'b0;
    end else begin
      word_valid <= 1'b1;
      word_data <= smp_data;
      word_epoch <= epoch_start;
      word_second <= second_start;
      word_window_last <= window_last;
      if (word_wrap) begin
        word_count <= '0;
        epoch_count <= epoch_wrap ? 16'd0 : epoch_count_next;
      end else begin
        word_count <= word_count_next;
      end
    end
  end

  // strobe

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      strobe_start <= 1'b0;
      strobe <= 1'b0;
      strobe_count <= '0;
    end else begin
      strobe_start <= word_second;
      if (strobe_start) begin
        strobe <= 1'b1;
        strobe_count <= active_strobe;
      end else if (strobe) begin
        strobe <= strobe_count != 27'd1;
        strobe_count <= strobe_count - 27'd1;
      end
    end
  end

  // 1pps edge, aligned with its word one edge after capture

  sync_2ff #(
    .WIDTH (1)
  ) u_pps_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (pps_in),
    .q     (pps_seen)
  );

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      pps_last <= 1'b0;
      tag_second <= 1'b0;
      tag_window_last <= 1'b0;
      since_second <= '0;
    end else begin
      pps_last <= pps_seen;
      tag_second <= word_second;
      tag_window_last <= word_window_last;
      since_second <= word_second ? 27'd0 : since_second + 27'd1;
    end
  end

  assign pps_rise = pps_seen & ~pps_last;

  // tag window

  assign close_valid = first_seen | pps_rise;
  assign close_double = second_seen | (first_seen & pps_rise);
  assign close_offset = first_seen ? first_offset : (pps_rise ? since_second : 27'd0);

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      window_open <= 1'b0;
      second_passed <= 1'b0;
      first_seen <= 1'b0;
      first_before_second <= 1'b0;
      second_seen <= 1'b0;
      first_offset <= '0;
    end else if (tag_window_last) begin
      window_open <= 1'b1;
      second_passed <= 1'b0;
      first_seen <= 1'b0;
      first_before_second <= 1'b0;
      second_seen <= 1'b0;
      first_offset <= '0;
    end else begin
      if (tag_second) begin
        second_passed <= 1'b1;
      end
      if (pps_rise && !first_seen) begin
        first_seen <= 1'b1;
        first_before_second <= ~(second_passed | tag_second);
        first_offset <= (second_passed | tag_second) ? since_second : 27'd0;
      end else if (first_before_second) begin
        first_before_second <= ~tag_second;
        first_offset <= first_offset - 27'd1;
      end
      if (pps_rise && first_seen) begin
        second_seen <= 1'b1;
      end
    end
  end

  // tag publish toggle, sample side

  always_ff @(posedge smp_clk or negedge smp_chip_rst_n) begin
    if (!smp_chip_rst_n) begin
      held_valid <= 1'b0;
      held_double <= 1'b0;
      held_offset <= '0;
      tag_toggle <= 1'b0;
    end else if (tag_window_last && window_open) begin
      held_valid <= close_valid;
      held_double <= close_double;
      held_offset <= close_offset;
      tag_toggle <= ~tag_toggle;
    end
  end

  // tag, core side

  sync_2ff #(
    .WIDTH (1)
  ) u_tag_sync (
    .clk   (core_clk),
    .rst_n (host_rst_n),
    .d     (tag_toggle),
    .q     (tag_toggle_seen)
  );

  always_ff @(posedge core_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      tag_toggle_last <= 1'b0;
    end else begin
      tag_toggle_last <= tag_toggle_seen;
    end
  end

  // nothing is published while the sample domain is in reset
  assign tag_arrived = (tag_toggle_seen ^ tag_toggle_last) & ~smp_in_reset;

  always_ff @(posedge core_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      tag_valid <= 1'b0;
      tag_double <= 1'b0;
      tag_offset <= '0;
      tag_publish <= 1'b0;
      pps_missing <= 1'b0;
      pps_double <= 1'b0;
    end else begin
      tag_publish <= tag_arrived;
      pps_missing <= tag_arrived & ~held_valid;
      pps_double <= tag_arrived & held_double;
      if (smp_in_reset) begin
        tag_valid <= 1'b0;
        tag_double <= 1'b0;
        tag_offset <= '0;
      end else if (tag_arrived) begin
        tag_valid <= held_valid;
        tag_double <= held_double;
        tag_offset <= held_offset;
      end
    end
  end

endmodule
