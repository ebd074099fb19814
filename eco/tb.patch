# ECO revision testbench and model change for the band-1 secondary code; make applies it to a copy with patch -p1
diff -ruN a/tb/model/correlator_model.sv b/tb/model/correlator_model.sv
--- a/tb/model/correlator_model.sv	2026-12-23 18:58:15.148522016 +0000
+++ b/tb/model/correlator_model.sv	2026-12-23 18:58:15.152677308 +0000
@@ -32,6 +32,13 @@
     return {state[12:0], parity14(state & taps)};
   endfunction
 
+  // a host write that the channel holds from a given sample position
+  typedef struct {
+    longint      hold_from;
+    int          offset;
+    logic [31:0] data;
+  } timed_write_t;
+
   // one correlator, band 0 (L1/E1) or band 1 (L5/E5a)
   class correlator_model;
     int band;
@@ -56,6 +63,13 @@
     logic [13:0]  set_a;
     logic [13:0]  set_b;
     logic [4:0]   set_sec;
+    logic [24:0]  b1_sec_code;
+    logic [4:0]   b1_sec_len;
+    logic [4:0]   b1_set_sec;
+
+    // band-1 writes placed on the sample positions of the channel cycles
+    timed_write_t timed_writes[$];
+    int           length_write_index;
 
     // state
     logic [31:0]  theta;
@@ -113,6 +127,11 @@
       set_a = 0;
       set_b = 0;
       set_sec = 0;
+      b1_sec_code = 0;
+      b1_sec_len = 0;
+      b1_set_sec = 0;
+      timed_writes.delete();
+      length_write_index = -1;
       theta = 0;
       kappa = 0;
       phi = 0;
@@ -138,8 +157,10 @@
       logic primary;
       if (band == 0) begin
         logic [11:0] index;
+        logic secondary;
         index = lead_chip[11:0];
-        return code_ram[index[11:4]][index[3:0]];
+        secondary = (lead_sec <= 5'd24) ? b1_sec_code[lead_sec] : 1'b0;
+        return code_ram[index[11:4]][index[3:0]] ^ secondary;
       end
       primary = parity14(lead_a & a_output) ^ parity14(lead_b & b_output);
       return primary ^ sec_code[lead_sec];
@@ -151,7 +172,10 @@
         lead_a = a_init;
         lead_b = b_init;
         lead_a_count = 0;
-        lead_sec = (lead_sec == sec_len_m1) ? 5'd0 : lead_sec + 5'd1;
+        if (band == 0)
+          lead_sec = secondary_step(lead_sec);
+        else
+          lead_sec = (lead_sec == sec_len_m1) ? 5'd0 : lead_sec + 5'd1;
         return;
       end
       lead_chip = lead_chip + 14'd1;
@@ -165,6 +189,38 @@
       end
     endfunction
 
+    function logic [4:0] secondary_step(logic [4:0] index);
+      return (index >= b1_sec_len) ? 5'd0 : index + 5'd1;
+    endfunction
+
+    function void secondary_write(int offset, logic [31:0] data);
+      case (offset)
+        'h180: b1_sec_code = data[24:0];
+        'h181: begin
+          b1_sec_len = (data[4:0] > 5'd24) ? 5'd24 : data[4:0];
+          length_write_index = lead_sec;
+        end
+        'h182: b1_set_sec = data[4:0];
+        'h103: code_word = data;
+        default: ;
+      endcase
+    endfunction
+
+    function void schedule_write(int offset, logic [31:0] data, longint hold_from);
+      timed_write_t w;
+      w.offset = offset;
+      w.data = data;
+      w.hold_from = hold_from;
+      timed_writes.push_back(w);
+    endfunction
+
+    function void apply_timed(longint through);
+      while (timed_writes.size() > 0 && timed_writes[0].hold_from <= through) begin
+        secondary_write(timed_writes[0].offset, timed_writes[0].data);
+        void'(timed_writes.pop_front());
+      end
+    endfunction
+
     function void apply_arm();
       theta = 0;
       kappa = 0;
@@ -177,6 +233,8 @@
         lead_b = set_b;
         lead_sec = set_sec;
         lead_a_count = (chip <= a_len_m1) ? chip : chip - a_len_m1 - 14'd1;
+      end else begin
+        lead_sec = (b1_set_sec <= b1_sec_len) ? b1_set_sec : 5'd0;
       end
       window[1] = lead_product();
       lead_step();
@@ -200,8 +258,8 @@
         dumps_since_arm++;
     endfunction
 
-    // index counts samples from the epoch-mark sample (0)
-    function void step(logic [1:0] sample, bit epoch_mark, int index);
+    // index counts samples from the epoch-mark sample (0); position is the sample's place in the stream, two per word
+    function void step(logic [1:0] sample, bit epoch_mark, int index, longint position = -2);
       int v;
       int m_i;
       int m_q;
@@ -214,6 +272,8 @@
       logic [32:0] theta_sum;
       logic [32:0] phi_sum;
 
+      // an arm and a chip that enters both take the registers of the cycle before
+      apply_timed(position - 1);
       if (epoch_mark && arm)
         apply_arm();
       if (epoch_mark)
@@ -294,6 +354,11 @@
       set_a = other.set_a;
       set_b = other.set_b;
       set_sec = other.set_sec;
+      b1_sec_code = other.b1_sec_code;
+      b1_sec_len = other.b1_sec_len;
+      b1_set_sec = other.b1_set_sec;
+      timed_writes = other.timed_writes;
+      length_write_index = other.length_write_index;
       theta = other.theta;
       kappa = other.kappa;
       phi = other.phi;
@@ -341,16 +406,16 @@
       epoch_count = 0;
     endfunction
 
-    function void step(logic [7:0] word, bit epoch_mark, int index);
+    function void step(logic [7:0] word, bit epoch_mark, int index, longint position = -2);
       // first sample of the word carries the mark
       if (epoch_mark) begin
         dump_model = model_range;
         epoch_count = epoch_count + 16'd1;
       end
-      band1.step(word[1:0], epoch_mark, index);
-      band2.step(word[5:4], epoch_mark, index);
-      band1.step(word[3:2], 0, index + 1);
-      band2.step(word[7:6], 0, index + 1);
+      band1.step(word[1:0], epoch_mark, index, position);
+      band2.step(word[5:4], epoch_mark, index, position);
+      band1.step(word[3:2], 0, index + 1, position + 1);
+      band2.step(word[7:6], 0, index + 1, position + 1);
     endfunction
 
     function logic [47:0] dump_word(int k);
diff -ruN a/tb/model/raindrop_model.sv b/tb/model/raindrop_model.sv
--- a/tb/model/raindrop_model.sv	2026-12-23 18:58:15.148636531 +0000
+++ b/tb/model/raindrop_model.sv	2026-12-23 18:58:15.152807131 +0000
@@ -29,6 +29,7 @@
     int          observable_passes;
     int          tracks_finished;
     bit          seen_mark;
+    longint      word_index;
 
     function new(int channels);
       this.channels = channels;
@@ -36,6 +37,7 @@
       foreach (channel[n])
         channel[n] = new();
       observables = new(channels);
+      word_index = -1;
       foreach (loop_memory[i])
         loop_memory[i] = 0;
       reset_settings();
@@ -163,6 +165,7 @@
         'h110: b2.set_a = data[13:0];
         'h111: b2.set_b = data[13:0];
         'h112: b2.set_sec = data[4:0];
+        'h180, 'h181, 'h182: b1.secondary_write(offset, data);
         'h11E: channel[n].model_range[31:0] = data;
         'h11F: channel[n].model_range[47:32] = data[15:0];
         default: ;
@@ -204,6 +207,9 @@
         'h112: return {27'd0, b2.set_sec};
         'h11E: return channel[n].model_range[31:0];
         'h11F: return {16'd0, channel[n].model_range[47:32]};
+        'h180: return {7'd0, b1.b1_sec_code};
+        'h181: return {27'd0, b1.b1_sec_len};
+        'h182: return {27'd0, b1.b1_set_sec};
         'h120: return {16'd0, channel[n].epoch_count};
         default: return 0;
       endcase
@@ -221,7 +227,7 @@
           second_count++;
       end
       foreach (channel[n])
-        channel[n].step(data, epoch_mark, samples_since_mark);
+        channel[n].step(data, epoch_mark, samples_since_mark, word_index < 0 ? -2 : 2 * word_index);
       samples_since_mark += 2;
       if (epoch_mark) begin
         tracking_pass();
diff -ruN a/tb/model/stream_model.sv b/tb/model/stream_model.sv
--- a/tb/model/stream_model.sv	2026-12-23 18:58:15.148737851 +0000
+++ b/tb/model/stream_model.sv	2026-12-23 18:58:15.152949187 +0000
@@ -92,6 +92,7 @@
           carried_epoch = epoch_mark;
           carried_second = second_mark;
         end else begin
+          model.word_index = model_pos;
           model.word(captured[model_pos], epoch_mark, second_mark);
           carried_epoch = 0;
           carried_second = 0;
diff -ruN a/tb/raindrop_tb.sv b/tb/raindrop_tb.sv
--- a/tb/raindrop_tb.sv	2026-12-23 18:58:15.148917277 +0000
+++ b/tb/raindrop_tb.sv	2026-12-23 18:58:15.153096683 +0000
@@ -2967,6 +2967,762 @@
   endtask
 
 
+  // band-1 secondary code
+  localparam int B1_SEC_CODE = 'h180;
+  localparam int B1_SEC_LEN = 'h181;
+  localparam int B1_SET_SEC = 'h182;
+
+  // Galileo E1C secondary code CS25, chip i in bit i
+  localparam logic [24:0] CS25 = 25'b0_1001_1011_0101_0000_0001_1100;
+
+  // sample positions: two per word, the first at the capture edge of its word, one per core_clk cycle
+  function automatic longint last_position();
+    return 2 * (edge_count - 1);
+  endfunction
+
+  function automatic realtime time_of_position(longint position);
+    longint w;
+    w = edge_count - 1;
+    return edge_time[w] + real'(position - 2 * w) * core_period;
+  endfunction
+
+  // cycle of a frame's write on the channel pins, as a sample position, less the position of its edge 63
+  longint pin_latency;
+  bit     pin_latency_known;
+
+  // a code word of 2^16 written at a known edge; the phase in the next dump counts the samples that used it, and
+  // a host NCO word written at the channel pins in cycle p acts from the update of the sample of cycle p + 2
+  task automatic calibrate_pin_cycle(int n);
+    longint edge_position;
+    longint mark;
+    longint first_use;
+    logic [47:0] phase;
+    logic [31:0] unused;
+    channel_write(n, B1_CODE_FREQ, 0);
+    arm_channel(n, 0);
+    wait_epochs(1);
+    wait_window(3);
+    edge_position = last_position() + 600;
+    mark = timebase.next_epoch(edge_count);
+    frame_at(time_of_position(edge_position), 1, channel_address(n, B1_CODE_FREQ), 32'h0001_0000, unused);
+    wait_edge(mark + MARK_MARGIN);
+    read_dump(n, 4, phase);
+    first_use = 2 * mark - longint'(phase[15:0]);
+    pin_latency = first_use - 2 - edge_position;
+    pin_latency_known = 1;
+    check(phase[47:16] === 32'd0 && first_use > edge_position - 200 && first_use < edge_position + 400,
+          $sformatf("pin cycle calibration: phase 0x%012h for an edge at position %0d, mark %0d", phase,
+                    edge_position, 2 * mark));
+    $display("pin cycle at %0d positions from edge 63", pin_latency);
+    channel_write(n, B1_CODE_FREQ, 0);
+    model.channel[n].band1.dumps_since_arm = -1;
+  endtask
+
+  // a band-1 register write on the channel pins in the cycle of the sample position given; the register holds the
+  // new value two cycles later
+  task automatic timed_write(int n, int offset, logic [31:0] data, longint pin_cycle);
+    realtime edge_63;
+    logic [31:0] unused;
+    check(pin_latency_known, "timed write before the calibration");
+    edge_63 = time_of_position(pin_cycle - pin_latency);
+    check(edge_63 - 64.0 * 2.0 * SPI_HALF > $realtime + 1.0,
+          $sformatf("timed write for position %0d set up too late", pin_cycle));
+    model.channel[n].band1.schedule_write(offset, data, pin_cycle + 2);
+    frame_at(edge_63, 1, channel_address(n, offset), data, unused);
+  endtask
+
+
+  // band-1 pilot set-up, kept by the bench for its own replica
+  typedef struct {
+    int          chips;
+    int          set_chip;
+    logic [31:0] code_word;
+    logic [31:0] carrier_word;
+    bit          boc;
+    logic [24:0] sec_code;
+    int          sec_len;
+    int          set_sec;
+    logic [15:0] code[16];
+    longint      arm_word;
+  } pilot_t;
+
+  pilot_t pilots[8];
+
+  function automatic pilot_t random_pilot(int chips, logic [31:0] code_word, bit boc, int sec_len, int set_sec,
+                                          int set_chip);
+    pilot_t p;
+    p.chips = chips;
+    p.code_word = code_word;
+    p.carrier_word = $urandom;
+    p.boc = boc;
+    p.sec_code = 25'($urandom);
+    p.sec_len = sec_len;
+    p.set_sec = set_sec;
+    p.set_chip = set_chip;
+    foreach (p.code[i])
+      p.code[i] = 16'($urandom);
+    p.arm_word = -1;
+    return p;
+  endfunction
+
+  task automatic load_pilot(int n, pilot_t p);
+    logic [15:0] code[];
+    code = new[(p.chips + 15) / 16];
+    foreach (code[i])
+      code[i] = p.code[i];
+    write_code(n, code.size(), code);
+    channel_write(n, B1_CODE_LEN, p.chips - 1);
+    channel_write(n, B1_CARR_FREQ, p.carrier_word);
+    channel_write(n, B1_CODE_FREQ, p.code_word);
+    channel_write(n, B1_SET_CHIP, p.set_chip);
+    channel_write(n, B1_SEC_CODE, {7'd0, p.sec_code});
+    channel_write(n, B1_SEC_LEN, p.sec_len);
+    channel_write(n, B1_SET_SEC, p.set_sec);
+    pilots[n] = p;
+  endtask
+
+  // the arm applies at the first mark after the write
+  task automatic arm_pilot(int n);
+    channel_write(n, CH_CTRL, {30'd0, 1'b1, pilots[n].boc});
+    pilots[n].arm_word = timebase.next_epoch(frame_end_edge);
+  endtask
+
+  // band-1 sums of one epoch formed from the code phase alone: the prompt chip is chip set_chip + x, early and
+  // late are half a chip either side, and the secondary index counts primary periods from the arm
+  function automatic logic [47:0] pilot_sums(pilot_t p, longint first_word, longint words, bit early_late);
+    int s0;
+    logic [23:0] sum_i;
+    logic [23:0] sum_q;
+    s0 = (p.set_sec <= p.sec_len) ? p.set_sec : 0;
+    sum_i = 0;
+    sum_q = 0;
+    for (longint k = 2 * (first_word - p.arm_word); k < 2 * (first_word + words - p.arm_word); k++) begin
+      logic [63:0] total;
+      logic [31:0] theta;
+      longint x;
+      longint prompt_at;
+      longint early_at;
+      longint late_at;
+      bit h;
+      bit prompt_chip;
+      bit early_chip;
+      bit late_chip;
+      logic [7:0] data;
+      int v;
+      int m_i;
+      int m_q;
+      int p_val;
+      int d_val;
+      total = 64'(k) * 64'(p.code_word);
+      theta = 32'(64'(k) * 64'(p.carrier_word));
+      x = longint'(total[63:32]);
+      h = total[31];
+      prompt_at = p.set_chip + x;
+      early_at = prompt_at + h;
+      late_at = (x == 0) ? prompt_at : prompt_at - !h;
+      prompt_chip = pilot_chip(p, s0, prompt_at);
+      early_chip = pilot_chip(p, s0, early_at);
+      late_chip = pilot_chip(p, s0, late_at);
+      if (p.boc) begin
+        prompt_chip = prompt_chip ^ h;
+        early_chip = early_chip ^ !h;
+        late_chip = late_chip ^ !h;
+      end
+      data = stream.captured[p.arm_word + k / 2];
+      v = sample_value((k % 2 == 0) ? data[1:0] : data[3:2]);
+      m_i = v * mix_cos(theta[31:29]);
+      m_q = -v * mix_sin(theta[31:29]);
+      p_val = prompt_chip ? -1 : 1;
+      d_val = (early_chip ? -1 : 1) - (late_chip ? -1 : 1);
+      if (early_late) begin
+        sum_i = sum_i + 24'(d_val * m_i);
+        sum_q = sum_q + 24'(d_val * m_q);
+      end else begin
+        sum_i = sum_i + 24'(p_val * m_i);
+        sum_q = sum_q + 24'(p_val * m_q);
+      end
+    end
+    return {sum_q, sum_i};
+  endfunction
+
+  function automatic bit pilot_chip(pilot_t p, int s0, longint at);
+    int chip;
+    int index;
+    chip = int'(at % p.chips);
+    index = int'((s0 + at / p.chips) % (p.sec_len + 1));
+    return p.code[chip / 16][chip % 16] ^ p.sec_code[index];
+  endfunction
+
+  // band-1 dump word k against the model and, for the sums, against the replica formed from the phase
+  task automatic check_pilot(int n, int k, bit by_phase, string what);
+    logic [47:0] value;
+    logic [47:0] expected;
+    longint read_edge;
+    longint mark;
+    correlator_model c;
+    read_dump(n, k, value);
+    read_edge = frame_read_edge;
+    mark = timebase.epoch_start(read_edge);
+    model_sync_to(timebase.next_epoch(read_edge) - 1);
+    c = model.channel[n].band1;
+    check(c.dumps_since_arm >= ((k < 4) ? 2 : 1), $sformatf("%s: channel %0d dump %0d read too soon after its arm",
+                                                          what, n, k));
+    expected = model.channel[n].dump_word(k);
+    check(value === expected, $sformatf("%s: channel %0d dump word %0d is 0x%012h, model 0x%012h", what, n, k,
+                                        value, expected));
+    if (by_phase && k < 2) begin
+      longint first;
+      first = timebase.epoch_start(mark - 1);
+      expected = pilot_sums(pilots[n], first, mark - first, k == 1);
+      check(value === expected, $sformatf("%s: channel %0d dump word %0d is 0x%012h, replica from the phase 0x%012h",
+                                          what, n, k, value, expected));
+    end
+  endtask
+
+  // every new register: reset value, read-write, the length limit, the reserved offsets and each reset
+  task automatic check_pilot_reset_values(int n, string what);
+    check_reg(channel_address(n, B1_SEC_CODE), 0, what);
+    check_reg(channel_address(n, B1_SEC_LEN), 0, what);
+    check_reg(channel_address(n, B1_SET_SEC), 0, what);
+  endtask
+
+  task automatic write_pilot_registers(int n, logic [31:0] code, logic [31:0] length, logic [31:0] index);
+    channel_write(n, B1_SEC_CODE, code);
+    channel_write(n, B1_SEC_LEN, length);
+    channel_write(n, B1_SET_SEC, index);
+  endtask
+
+  task automatic run_eco_registers();
+    logic [31:0] value;
+    logic [31:0] codes[4] = '{32'hA5C3_5A3C, 32'h5A3C_A5C3, 32'hFFFF_FFFF, 32'h0000_0001};
+    // lengths whose field and whole value lie on the same side of 24
+    logic [31:0] lengths[8] = '{32'd0, 32'd1, 32'd23, 32'd24, 32'd25, 32'd31, 32'hA5C3_5A3C, 32'hFFFF_FFFF};
+    logic [31:0] indices[6] = '{32'd0, 32'd24, 32'd25, 32'd31, 32'hA5C3_5A3C, 32'h5A3C_A5D3};
+    source.mode = 1;
+    power_on();
+    read_channels();
+
+    for (int n = 0; n < channels; n++)
+      check_pilot_reset_values(n, $sformatf("channel %0d reset value", n));
+    for (int pass = 0; pass < 2; pass++) begin
+      int n;
+      n = pass == 0 ? 0 : channels - 1;
+      foreach (codes[i]) begin
+        channel_write(n, B1_SEC_CODE, codes[i]);
+        check_reg(channel_address(n, B1_SEC_CODE), codes[i] & 32'h01FF_FFFF, "B1_SEC_CODE read-write");
+      end
+      foreach (lengths[i]) begin
+        logic [4:0] stored;
+        stored = (lengths[i][4:0] > 5'd24) ? 5'd24 : lengths[i][4:0];
+        channel_write(n, B1_SEC_LEN, lengths[i]);
+        check_reg(channel_address(n, B1_SEC_LEN), {27'd0, stored}, "B1_SEC_LEN read-write");
+      end
+      foreach (indices[i]) begin
+        channel_write(n, B1_SET_SEC, indices[i]);
+        check_reg(channel_address(n, B1_SET_SEC), indices[i] & 32'h1F, "B1_SET_SEC read-write");
+      end
+
+      // the reserved rest of the window, and the frozen registers beside the new ones
+      for (int offset = 'h183; offset < 'h200; offset += (offset < 'h188) ? 1 : 29) begin
+        channel_write(n, offset, 32'hFFFF_FFFF);
+        check_reg(channel_address(n, offset), 0, $sformatf("reserved offset 0x%03h", offset));
+      end
+      check_reg(channel_address(n, 'h200 + B1_SEC_CODE), 0, "cfg_addr[9] selects nothing");
+      channel_write(n, 'h200 + B1_SEC_LEN, 32'd5);
+      check_reg(channel_address(n, B1_SEC_LEN), {27'd0, 5'd24}, "cfg_addr[9] write ignored");
+      check_reg(channel_address(n, B2_SEC_CODE), 0, "B2_SEC_CODE beside the new registers");
+      check_reg(channel_address(n, B2_SEC_LEN), 0, "B2_SEC_LEN beside the new registers");
+      check_reg(channel_address(n, B2_SET_SEC), 0, "B2_SET_SEC beside the new registers");
+      check_reg(channel_address(n, B1_SET_CHIP), 0, "B1_SET_CHIP beside the new registers");
+      check_reg(channel_address(n, 'h13F), 0, "offset below the dump words");
+      channel_write(n, B2_SEC_CODE, 32'h000F_FFFF);
+      channel_write(n, B2_SEC_LEN, 32'd19);
+      check_reg(channel_address(n, B1_SEC_CODE), 32'h0000_0001, "B1_SEC_CODE after band-2 writes");
+      check_reg(channel_address(n, B1_SEC_LEN), 32'd24, "B1_SEC_LEN after band-2 writes");
+    end
+
+    // distinct values in every channel
+    for (int n = 0; n < channels; n++)
+      write_pilot_registers(n, 32'h9E37_79B9 * (n + 1), n + 20, 31 - n);
+    for (int n = 0; n < channels; n++) begin
+      check_reg(channel_address(n, B1_SEC_CODE), (32'h9E37_79B9 * (n + 1)) & 32'h01FF_FFFF,
+                $sformatf("channel %0d distinct B1_SEC_CODE", n));
+      check_reg(channel_address(n, B1_SEC_LEN), (n + 20 > 24) ? 24 : n + 20, $sformatf("channel %0d distinct B1_SEC_LEN", n));
+      check_reg(channel_address(n, B1_SET_SEC), 31 - n, $sformatf("channel %0d distinct B1_SET_SEC", n));
+    end
+
+    // windows past the last channel read 0, whatever the channels hold
+    for (int n = channels; n < 16; n++)
+      check_reg(channel_address(n, B1_SEC_CODE), 0, $sformatf("window of channel %0d past the last one", n));
+
+    // CHAN_RESET of the last channel alone: refused while set, reset values in the first frame after it
+    reg_write(CHAN_RESET, 32'd1 << (channels - 1));
+    check_reg(channel_address(channels - 1, B1_SEC_CODE), REFUSED_VALUE, "B1_SEC_CODE during CHAN_RESET");
+    channel_write(channels - 1, B1_SEC_LEN, 3);
+    check_reg(channel_address(0, B1_SEC_LEN), 20, "other channel during CHAN_RESET");
+    reg_write(CHAN_RESET, 0);
+    check_reg(channel_address(channels - 1, B1_SEC_LEN), 0, "first frame after CHAN_RESET");
+    check_reg(channel_address(channels - 1, B1_SEC_CODE), 0, "after CHAN_RESET");
+    check_reg(channel_address(channels - 1, B1_SET_SEC), 0, "after CHAN_RESET");
+    check_reg(channel_address(0, B1_SEC_CODE), 32'h9E37_79B9 & 32'h01FF_FFFF, "other channel after CHAN_RESET");
+    channel_write(channels - 1, B1_SEC_CODE, 32'h0123_4567);
+    check_reg(channel_address(channels - 1, B1_SEC_CODE), 32'h0123_4567, "write in the first frame after CHAN_RESET");
+
+    // CORE_RESET: every channel, and a write in the first frame after it
+    reg_write(CTRL, 32'h2);
+    check_reg(channel_address(0, B1_SET_SEC), REFUSED_VALUE, "B1_SET_SEC during CORE_RESET");
+    reg_write(CTRL, 32'h0);
+    channel_write(1, B1_SET_SEC, 32'd17);
+    check_reg(channel_address(1, B1_SET_SEC), 32'd17, "write in the first frame after CORE_RESET");
+    for (int n = 0; n < channels; n++) begin
+      check_reg(channel_address(n, B1_SEC_CODE), 0, $sformatf("channel %0d after CORE_RESET", n));
+      check_reg(channel_address(n, B1_SEC_LEN), 0, $sformatf("channel %0d after CORE_RESET", n));
+    end
+    write_pilot_registers(2, 32'h01FF_FFFF, 32'd24, 32'd31);
+
+    // rst_n, and a read in the first frame after it
+    prepare_rst_n();
+    rst_n = 0;
+    wait_words(3);
+    expect_restart = 1;
+    release_reset();
+    #(SPI_GAP);
+    check_reg(channel_address(2, B1_SEC_CODE), 0, "first frame after rst_n");
+    check_pilot_reset_values(2, "after rst_n");
+    check_pilot_reset_values(1, "after rst_n");
+  endtask
+
+  // every set-up checked twice over, one channel an epoch
+  task automatic check_pilots_in_turn(int rounds, bit by_phase[], string what);
+    for (int r = 0; r < rounds; r++)
+      for (int n = 0; n < channels; n++) begin
+        wait_window(5);
+        check_pilot(n, 0, by_phase[n], what);
+        check_pilot(n, 1, by_phase[n], what);
+        if (r == 0)
+          check_pilot(n, 4, 0, what);
+        wait_epochs(1);
+      end
+  endtask
+
+  // early, prompt and late around primary and secondary wraps, down to a one-chip code at the fastest code word
+  task automatic run_eco_wrap();
+    bit by_phase[];
+    source.mode = 1;
+    bring_up(1536, 4, 64);
+    pilots[0] = random_pilot(4, 32'h3FFF_FFFF, 1, 24, 22, 1);
+    pilots[0].sec_code = CS25;
+    pilots[1] = random_pilot(3, 32'h2AAA_AAAB, 0, 6, 6, 0);
+    pilots[2] = random_pilot(16, 32'h3FFF_FFFF, 1, 24, 0, 9);
+    pilots[3] = random_pilot(2, 32'h1555_5555, 1, 1, 1, 1);
+    pilots[4] = random_pilot(1, 32'h3FFF_FFFF, 0, 24, 3, 0);
+    pilots[5] = random_pilot(5, 32'h3A5C_1234, 1, 13, 5, 2);
+    pilots[5].sec_code = 0;
+    by_phase = new[channels];
+    for (int n = 0; n < channels; n++) begin
+      if (n >= 6)
+        pilots[n] = random_pilot(7, 32'h3FFF_FFFF, n % 2, 24, n, n);
+      load_pilot(n, pilots[n]);
+      by_phase[n] = 1;
+    end
+    for (int n = 0; n < channels; n++) begin
+      if (n % 4 == 0)
+        wait_window(4);
+      arm_pilot(n);
+    end
+    wait_epochs(2);
+    check_pilots_in_turn(1, by_phase, "wrap");
+  endtask
+
+  // arms at the last primary chip, B1_SET_SEC above B1_SEC_LEN, a length cut below the running index, and a zero
+  // secondary code with a length and an index
+  task automatic run_eco_arm();
+    bit by_phase[];
+    longint arm_position;
+    longint pin_cycle;
+    int period_samples;
+    source.mode = 1;
+    bring_up(1536, 4, 64);
+    calibrate_pin_cycle(channels - 1);
+    pilots[0] = random_pilot(8, 32'h3FFF_FFFF, 1, 24, 5, 7);
+    pilots[0].sec_code = CS25;
+    pilots[1] = random_pilot(12, 32'h2000_0000, 0, 9, 9, 11);
+    pilots[2] = random_pilot(4, 32'h3FFF_FFFF, 1, 5, 20, 3);
+    pilots[3] = random_pilot(16, 32'h3123_4567, 0, 24, 31, 2);
+    pilots[4] = random_pilot(1, 32'h3FFF_FFFF, 1, 17, 9, 0);
+    pilots[4].sec_code = 0;
+    // 32 samples a chip, so a primary period is 256 samples
+    pilots[5] = random_pilot(8, 32'h0800_0000, 1, 24, 12, 0);
+    by_phase = new[channels];
+    for (int n = 0; n < channels; n++) begin
+      if (n >= 6)
+        pilots[n] = random_pilot(9, 32'h3FFF_FFFF, 0, 4, 4, 8);
+      load_pilot(n, pilots[n]);
+      by_phase[n] = 1;
+    end
+    for (int n = 0; n < channels; n++) begin
+      if (n % 4 == 0)
+        wait_window(4);
+      arm_pilot(n);
+    end
+    wait_epochs(2);
+
+    // channel 5: B1_SEC_LEN 2 written half a period before a wrap, while the index is at 8 or more
+    arm_position = 2 * pilots[5].arm_word;
+    period_samples = 256;
+    pin_cycle = arm_position + period_samples * ((last_position() + 1200 - arm_position) / period_samples) +
+                period_samples / 2;
+    while (((12 + (pin_cycle - arm_position) / period_samples) % 25) < 8)
+      pin_cycle += period_samples;
+    wait_window(2);
+    timed_write(5, B1_SEC_LEN, 2, pin_cycle);
+    by_phase[5] = 0;
+    wait_epochs(1);
+    model_sync();
+    check(model.channel[5].band1.length_write_index > 2,
+          $sformatf("length cut: running index %0d was not above the new length",
+                    model.channel[5].band1.length_write_index));
+    check_pilots_in_turn(1, by_phase, "arm");
+  endtask
+
+  // host writes while the correlator runs, one cycle either side of where each must act; a constant sample
+  // word makes every chip that changes show in the sums
+  task automatic run_eco_write();
+    longint arm_position;
+    longint target;
+    int epoch_words;
+    epoch_words = 1536;
+    source.mode = 2;
+    source.fixed_word = 8'h55;
+    bring_up(epoch_words, 4, 64);
+    calibrate_pin_cycle(channels - 1);
+    for (int n = 0; n < channels; n++) begin
+      // 16 samples a chip and 16 chips, so chip 0 enters with the advance of sample 239 of each 256
+      pilots[n] = random_pilot(16, 32'h1000_0000, 0, 24, 3 * n, 0);
+      pilots[n].carrier_word = 0;
+      pilots[n].sec_code = CS25;
+      load_pilot(n, pilots[n]);
+    end
+    for (int n = 0; n < channels; n++) begin
+      if (n % 4 == 0)
+        wait_window(4);
+      arm_pilot(n);
+    end
+    wait_epochs(2);
+
+    // B1_SEC_CODE on the pins in cycle c - 3 acts on the chip of the advance in cycle c, in cycle c - 2 it does not;
+    // B1_SEC_LEN set to the index in use at a wrap gives 0 at that wrap from cycle c - 3, and at the next one from
+    // c - 2
+    for (int n = 0; n < 4; n++) begin
+      arm_position = 2 * pilots[n].arm_word;
+      wait_window(3);
+      if (n < 2) begin
+        target = arm_position + 16 * ((last_position() + 700 - arm_position) / 16) + 15;
+        timed_write(n, B1_SEC_CODE, {7'd0, ~CS25}, target - 3 + n);
+      end else begin
+        int index;
+
+        // the wrap is moved on until index 0 and the next index carry different chips, since otherwise the
+        // period after it reads the same whether or not the length acted
+        target = arm_position + 256 * ((last_position() + 700 - arm_position) / 256) + 239;
+        index = (3 * n + (target - arm_position) / 256) % 25;
+        while (index == 24 || CS25[index + 1] == CS25[0]) begin
+          target += 256;
+          index = (3 * n + (target - arm_position) / 256) % 25;
+        end
+        timed_write(n, B1_SEC_LEN, index, target - 5 + n);
+      end
+      check_epochs_through(n, target + 256, "write while running");
+    end
+
+    for (int n = 0; n < 4; n++)
+      check_pilot(n, 4, 0, "write while running");
+    check_reg(channel_address(0, B1_SEC_CODE), {7'd0, ~CS25}, "B1_SEC_CODE after the running write");
+
+    // writes on the pins in cycle a - 3 act on the arm of cycle a, in cycle a - 2 they do not; B1_SET_SEC acts at
+    // the next arm only
+    for (int n = 0; n < 6 && n < channels; n++) begin
+      int lead;
+      lead = 3 - n % 2;
+      if (n < 2) begin
+        channel_write(n, B1_SEC_CODE, {7'd0, ~CS25});
+        channel_write(n, B1_SET_SEC, 0);
+        write_before_arm(n, B1_SEC_CODE, {7'd0, CS25}, lead, "B1_SEC_CODE before the arm");
+      end else if (n < 4) begin
+        channel_write(n, B1_SEC_LEN, 24);
+        channel_write(n, B1_SET_SEC, 12);
+        write_before_arm(n, B1_SEC_LEN, 8, lead, "B1_SEC_LEN before the arm");
+      end else begin
+        channel_write(n, B1_SET_SEC, 5'd20 + n);
+        write_before_arm(n, B1_SET_SEC, 5'd7 + n, lead, "B1_SET_SEC before the arm");
+      end
+    end
+  endtask
+
+  // the epoch of the arm is read too, because a code written before the arm shows only in the chips that the
+  // arm itself puts in the window
+  task automatic write_before_arm(int n, int offset, logic [31:0] data, int lead, string what);
+    wait_window(4);
+    arm_pilot(n);
+    timed_write(n, offset, data, 2 * pilots[n].arm_word - lead);
+    wait_edge(pilots[n].arm_word + MARK_MARGIN);
+    check_epochs_through(n, 2 * pilots[n].arm_word + 2, $sformatf("%s, %0d cycles", what, lead));
+    wait_epochs(1);
+    wait_window(4);
+    check_pilot(n, 0, 0, $sformatf("%s, %0d cycles", what, lead));
+    check_pilot(n, 1, 0, $sformatf("%s, %0d cycles", what, lead));
+  endtask
+
+  // prompt and early-minus-late of every epoch up to the one that holds the sample position given
+  task automatic check_epochs_through(int n, longint position, string what);
+    do begin
+      wait_epochs(1);
+      wait_window(4);
+      check_pilot(n, 0, 0, what);
+      check_pilot(n, 1, 0, what);
+    end while (2 * timebase.epoch_start(edge_count) <= position);
+  endtask
+
+  // each reset alone in mid-pilot: the channel registers and index clear, and the first frame after it is carried
+  // out; a code of zeros beyond word 0 and a code word of 2^26 after the reset put the first secondary chip on
+  // every chip that enters, whatever the sample at which the code word starts
+  task automatic pilot_after_reset(int n, string what);
+    logic [31:0] value;
+    channel_read(n, B1_SEC_CODE, value);
+    check(value === 0, $sformatf("%s: first frame read B1_SEC_CODE 0x%08h", what, value));
+    check_reg(channel_address(n, B1_SEC_LEN), 0, what);
+    check_reg(channel_address(n, B1_SET_SEC), 0, what);
+    channel_write(n, B1_SEC_CODE, 32'h0000_0001);
+    channel_write(n, B1_CODE_FREQ, 32'h0400_0000);
+  endtask
+
+  task automatic start_pilots(int count);
+    for (int n = 0; n < count; n++) begin
+      pilots[n] = random_pilot(8, 32'h0800_0000, 1, 24, 3 + 5 * n, 1);
+      pilots[n].sec_code = CS25;
+      pilots[n].code[0][15:8] = 0;
+      load_pilot(n, pilots[n]);
+    end
+    wait_window(count + 1);
+    for (int n = 0; n < count; n++)
+      arm_pilot(n);
+    wait_epochs(2);
+  endtask
+
+  // wait for an index away from 0 and from the wrap of the secondary code
+  task automatic wait_running_index(int n);
+    for (int i = 0; i < 40; i++) begin
+      int index;
+      model_sync();
+      index = model.channel[n].band1.lead_sec;
+      if (index >= 3 && index <= 20)
+        return;
+      wait_words(128);
+    end
+    fail("secondary index stays near 0");
+  endtask
+
+  task automatic run_eco_resets();
+    logic [15:0] zeros[];
+    int epoch_words;
+    epoch_words = 1536;
+    source.mode = 1;
+    bring_up(epoch_words, 2, 64);
+    zeros = new[14];
+    foreach (zeros[i])
+      zeros[i] = 0;
+    for (int n = 0; n < 2; n++)
+      write_code(n, 14, zeros);
+    start_pilots(2);
+    check_pilot(0, 0, 1, "pilot before the resets");
+    check_pilot(1, 0, 1, "pilot before the resets");
+
+    // CHAN_RESET of channel 1 alone
+    wait_running_index(1);
+    wait_window(3);
+    reg_write(CHAN_RESET, 32'h2);
+    stream.events.push_back('{frame_end_edge, 3, 15'd1, 64'd0});
+    reg_write(CHAN_RESET, 32'h0);
+    pilot_after_reset(1, "CHAN_RESET");
+    wait_epochs(3);
+    wait_window(5);
+    check_dump(1, 0, "after CHAN_RESET");
+    check_dump(1, 1, "after CHAN_RESET");
+    check_pilot(0, 0, 1, "channel 0 across CHAN_RESET of channel 1");
+    check_pilot(0, 1, 1, "channel 0 across CHAN_RESET of channel 1");
+    check_reg(channel_address(0, B1_SEC_CODE), {7'd0, CS25}, "channel 0 across CHAN_RESET of channel 1");
+
+    // CORE_RESET
+    start_pilots(2);
+    wait_running_index(0);
+    wait_window(3);
+    strobe_checking = 0;
+    restart_seen = 0;
+    expect_restart = 1;
+    reg_write(CTRL, 32'h2);
+    stream.hold_edge = frame_end_edge;
+    model_sync_to(stream.hold_edge);
+    model.reset_core();
+    quiet_known(0);
+    quiet_known(1);
+    reg_write(CTRL, 32'h0);
+    pilot_after_reset(0, "CORE_RESET");
+    pilot_after_reset(1, "after CORE_RESET");
+    wait_words(40);
+    if (!restart_seen) begin
+      expect_restart = 0;
+      strobe_checking = 1;
+    end
+    resume_model(restart_seen);
+    wait_epochs(3);
+    wait_window(5);
+    check_dump(0, 0, "after CORE_RESET");
+    check_dump(0, 1, "after CORE_RESET");
+    check_dump(1, 0, "after CORE_RESET");
+
+    // rst_n
+    start_pilots(2);
+    wait_running_index(0);
+    wait_window(1);
+    rst_n = 0;
+    #(1.0);
+    model_sync();
+    stream.hold_edge = edge_count;
+    strobe_checking = 0;
+    wait_words(3);
+    expect_restart = 1;
+    restart_seen = 0;
+    pending_epoch_words = 70000;
+    pending_epochs = 1000;
+    pending_strobe = 7000000;
+    release_reset();
+    #(SPI_GAP);
+    check_reg(channel_address(0, B1_SEC_CODE), 0, "first frame after rst_n");
+    check_reg(channel_address(0, B1_SEC_LEN), 0, "after rst_n");
+    check_reg(channel_address(0, B1_SET_SEC), 0, "after rst_n");
+    check(restart_seen && restart_origin == reset_rule_edge, "first mark after rst_n not at the first word");
+    model_sync_to(stream.hold_edge);
+    model.reset_settings();
+    model.reset_core();
+    stream.model_pos = restart_origin;
+    stream.hold_edge = -1;
+    stream.events.delete();
+    restart_timebase(epoch_words, 2, 64);
+    quiet_known(0);
+    pilot_after_reset(0, "after rst_n");
+    wait_epochs(3);
+    wait_window(3);
+    check_dump(0, 0, "after rst_n");
+    check_dump(0, 1, "after rst_n");
+  endtask
+
+  // E1C-like pilot: BOC(1,1) primary code with CS25, loops closed through several primary and secondary wraps; a
+  // second channel without the secondary code, on fixed words, shows what the code removes
+  task automatic run_eco_pilot();
+    satellite e1;
+    longint arm_mark;
+    logic [31:0] value;
+    logic [31:0] carrier_word;
+    logic [31:0] code_word;
+    int chips;
+    int epoch_words;
+    int set_sec;
+    int sign;
+    real with_code;
+    real without_code;
+    epoch_words = 1536;
+    chips = 32;
+    set_sec = 21;
+    source.sats.delete();
+    source.mode = 0;
+    source.noise = 1.0;
+    source.threshold = 1.0;
+    bring_up(epoch_words, 8, 64);
+
+    // 12 samples a chip, so an epoch holds 8 primary periods and the secondary code wraps every 3.125 epochs
+    e1 = new(0);
+    e1.code = new[chips];
+    pilots[0] = random_pilot(chips, 32'h1555_5555, 1, 24, set_sec, 3);
+    pilots[0].sec_code = CS25;
+    foreach (e1.code[k])
+      e1.code[k] = pilots[0].code[k / 16][k % 16];
+    e1.secondary = new[25];
+    foreach (e1.secondary[s])
+      e1.secondary[s] = CS25[s];
+    e1.boc = 1;
+    e1.amplitude = 0.6;
+    e1.carrier_freq = 0.0871234;
+    e1.code_rate = 1.0 / 12.0 * 1.000021;
+    carrier_word = 32'($rtoi(e1.carrier_freq * 4294967296.0)) + 32'd3000;
+    code_word = 32'h1555_5555;
+    pilots[0].carrier_word = carrier_word;
+    pilots[1] = pilots[0];
+    pilots[1].sec_code = 0;
+    pilots[1].carrier_word = 32'($rtoi(e1.carrier_freq * 4294967296.0));
+    pilots[1].code_word = 32'($rtoi(e1.code_rate * 4294967296.0));
+    load_pilot(0, pilots[0]);
+    load_pilot(1, pilots[1]);
+    loop_write(0, {code_word, carrier_word});
+    loop_write(1, gain_word(TRACK_KP_C, TRACK_KI_C, TRACK_KP_D, TRACK_KI_D));
+
+    wait_window(3);
+    arm_mark = timebase.next_epoch(edge_count);
+    add_satellite(0, e1, real'(chips) * 25.0 * 8.0 + real'(chips) * set_sec + 3.0 + 0.10, arm_mark);
+    arm_pilot(0);
+    arm_pilot(1);
+    check(edge_count < arm_mark, "arm written after its mark");
+    wait_edge(arm_mark + MARK_MARGIN);
+    wait_window(1);
+    reg_write(TRACK_EN, 32'h1);
+
+    sign = 0;
+    with_code = 0.0;
+    without_code = 0.0;
+    for (int e = 0; e < 14; e++) begin
+      logic [47:0] prompt;
+      logic [47:0] fixed;
+      int prompt_i;
+      int prompt_q;
+      wait_epochs(1);
+      wait_window(5);
+      read_dump(0, 0, prompt);
+      model_sync_to(timebase.next_epoch(frame_read_edge) - 1);
+      check(prompt === model.channel[0].dump_word(0),
+            $sformatf("pilot epoch %0d: prompt 0x%012h, model 0x%012h", e, prompt, model.channel[0].dump_word(0)));
+      read_dump(1, 0, fixed);
+      channel_read(0, (e % 2 == 0) ? B1_CARR_FREQ : B1_CODE_FREQ, value);
+      model_sync_to(timebase.next_epoch(frame_read_edge) - 1);
+      check(value === model.channel_read(0, (e % 2 == 0) ? B1_CARR_FREQ : B1_CODE_FREQ),
+            $sformatf("pilot epoch %0d: NCO word 0x%08h, model 0x%08h", e, value,
+                      model.channel_read(0, (e % 2 == 0) ? B1_CARR_FREQ : B1_CODE_FREQ)));
+      prompt_i = $signed(prompt[23:0]);
+      prompt_q = $signed(prompt[47:24]);
+      $display("pilot epoch %0d: prompt I %0d Q %0d, without the secondary code I %0d", e, prompt_i, prompt_q,
+               $signed(fixed[23:0]));
+      if (e >= 6) begin
+        if (sign == 0)
+          sign = (prompt_i > 0) ? 1 : -1;
+        check(prompt_i * sign > 0 && prompt_i * prompt_i > 9 * prompt_q * prompt_q,
+              $sformatf("pilot epoch %0d: prompt I %0d Q %0d, lock lost or sign changed", e, prompt_i, prompt_q));
+        with_code += (prompt_i < 0) ? -prompt_i : prompt_i;
+        without_code += ($signed(fixed[23:0]) < 0) ? -$signed(fixed[23:0]) : $signed(fixed[23:0]);
+      end
+    end
+    check(with_code > 2.0 * without_code,
+          $sformatf("pilot: mean |prompt I| %0.0f with the secondary code, %0.0f without", with_code / 8.0,
+                    without_code / 8.0));
+    begin
+      logic [47:0] phase;
+      real error;
+      wait_window(2);
+      read_dump(0, 4, phase);
+      error = wrapped(replica_code_phase(phase, 3, 0) - true_code_phase(0, timebase.epoch_start(frame_read_edge)),
+                      real'(chips));
+      check(error < 0.25 && error > -0.25, $sformatf("pilot not in code lock: replica off by %0.3f chips", error));
+      $display("pilot: code error %0.3f chips", error);
+    end
+  endtask
+
   initial begin
     errors = 0;
     checks = 0;
@@ -3053,6 +3809,12 @@
         "pps_tag": run_pps_tag();
         "registers": run_registers();
         "timebase": run_timebase();
+        "eco_registers": run_eco_registers();
+        "eco_wrap": run_eco_wrap();
+        "eco_arm": run_eco_arm();
+        "eco_write": run_eco_write();
+        "eco_resets": run_eco_resets();
+        "eco_pilot": run_eco_pilot();
         default: fail($sformatf("unknown test %s", test));
       endcase
     end
