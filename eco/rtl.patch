# deliberate ECO revision (E1C pilot): band-1 secondary code, applied by make to a copy of rtl/
diff --git a/rtl/band1_code.sv b/rtl/band1_code.sv
index f801e90..0a82805 100644
--- a/rtl/band1_code.sv
+++ b/rtl/band1_code.sv
@@ -9,6 +9,9 @@ module band1_code (
     input  logic        setup_write,
     input  logic [11:0] code_len,
     input  logic [11:0] set_chip,
+    input  logic [24:0] sec_code,
+    input  logic [4:0]  sec_len,
+    input  logic [4:0]  set_sec,
     output logic        arm_ready,
     output logic        fetch_request,
     output logic [7:0]  fetch_address,
@@ -46,11 +49,33 @@ module band1_code (
     logic        chip_minus;
     logic        chip_zero;
     logic        chip_plus;
+    logic [4:0]  eco_sec_index;
+    logic [4:0]  eco_ahead_index;
+    logic        eco_sec_chip;
+    logic [4:0]  arm_index;
+    logic [4:0]  arm_index_next;
+    logic [4:0]  ahead_index;
+    logic        arm_chip_set_product;
+    logic        arm_chip_next_product;
+    logic [4:0]  eco_arm_index_next;
+    logic        eco_arm_set_chip;
+    logic        eco_arm_next_chip;
 
     function automatic logic [11:0] next_chip(input logic [11:0] chip, input logic [11:0] last);
         next_chip = (chip == last) ? 12'd0 : chip + 12'd1;
     endfunction
 
+    // secondary code index steps: 0 from an index at or above the length
+    function automatic logic [4:0] sec_step(input logic [4:0] index, input logic [4:0] last);
+        sec_step = (index >= last) ? 5'd0 : index + 5'd1;
+    endfunction
+
+    function automatic logic sec_chip(input logic [24:0] code, input logic [4:0] index);
+        logic [31:0] code_extended;
+        code_extended = {7'd0, code};
+        sec_chip = code_extended[index];
+    endfunction
+
     // chip indices
     assign set_next = next_chip(set_chip, code_len);
     assign set_after_next = next_chip(set_next, code_len);
@@ -121,10 +146,47 @@ module band1_code (
         end
     end
 
+    // secondary code
+    // eco_sec_index belongs to the window's leading chip; chip 0 entering the window takes the next index.
+    // the secondary chips of the arm and of the chip that enters next are registered every cycle from the
+    // registers, so that an arm or an entering chip takes the registers of the cycle before it and the
+    // arm pulse sees no new logic; advances are at least four samples apart, also after an arm
+    assign arm_index = (set_sec > sec_len) ? 5'd0 : set_sec;
+    assign arm_index_next = (set_chip == code_len) ? sec_step(arm_index, sec_len) : arm_index;
+    assign ahead_index = (ahead_chip == 12'd0) ? sec_step(eco_sec_index, sec_len) : eco_sec_index;
+    assign arm_chip_set_product = arm_chip_set ^ eco_arm_set_chip;
+    assign arm_chip_next_product = arm_chip_next ^ eco_arm_next_chip;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            eco_ahead_index <= 5'd0;
+            eco_sec_chip <= 1'b0;
+            eco_arm_index_next <= 5'd0;
+            eco_arm_set_chip <= 1'b0;
+            eco_arm_next_chip <= 1'b0;
+        end else begin
+            eco_ahead_index <= ahead_index;
+            eco_sec_chip <= sec_chip(sec_code, ahead_index);
+            eco_arm_index_next <= arm_index_next;
+            eco_arm_set_chip <= sec_chip(sec_code, arm_index);
+            eco_arm_next_chip <= sec_chip(sec_code, arm_index_next);
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            eco_sec_index <= 5'd0;
+        end else if (arm) begin
+            eco_sec_index <= eco_arm_index_next;
+        end else if (advance) begin
+            eco_sec_index <= eco_ahead_index;
+        end
+    end
+
     // replica window
-    assign chip_minus = arm ? arm_chip_set : window_minus;
-    assign chip_zero = arm ? arm_chip_set : window_zero;
-    assign chip_plus = arm ? arm_chip_next : window_plus;
+    assign chip_minus = arm ? arm_chip_set_product : window_minus;
+    assign chip_zero = arm ? arm_chip_set_product : window_zero;
+    assign chip_plus = arm ? arm_chip_next_product : window_plus;
 
     assign prompt = chip_zero ^ (boc_en & half);
     assign early = (half ? chip_plus : chip_zero) ^ (boc_en & ~half);
@@ -138,14 +200,14 @@ module band1_code (
             window_plus <= 1'b0;
         end else if (arm) begin
             ahead_chip <= set_after_next;
-            window_minus <= arm_chip_set;
-            window_zero <= arm_chip_set;
-            window_plus <= arm_chip_next;
+            window_minus <= arm_chip_set_product;
+            window_zero <= arm_chip_set_product;
+            window_plus <= arm_chip_next_product;
         end else if (advance) begin
             ahead_chip <= ahead_next;
             window_minus <= window_zero;
             window_zero <= window_plus;
-            window_plus <= code_word[ahead_chip[3:0]];
+            window_plus <= code_word[ahead_chip[3:0]] ^ eco_sec_chip;
         end
     end
 
diff --git a/rtl/channel.sv b/rtl/channel.sv
index 53631cc..8de6cd4 100644
--- a/rtl/channel.sv
+++ b/rtl/channel.sv
@@ -45,6 +45,9 @@ module channel (
     logic [31:0]      b1_carrier_word;
     logic [31:0]      b1_code_word;
     logic [11:0]      b1_set_chip;
+    logic [24:0]      eco_b1_sec_code;
+    logic [4:0]       eco_b1_sec_len;
+    logic [4:0]       eco_b1_set_sec;
     logic             b1_setup_write;
     logic [31:0]      b2_carrier_word;
     logic [31:0]      b2_code_word;
@@ -184,6 +187,9 @@ module channel (
         .setup_write      (b1_setup_write | (host_access & cfg_we_q)),
         .code_len         (b1_code_len),
         .set_chip         (b1_set_chip),
+        .sec_code         (eco_b1_sec_code),
+        .sec_len          (eco_b1_sec_len),
+        .set_sec          (eco_b1_set_sec),
         .arm_ready        (b1_arm_ready),
         .fetch_request    (fetch_request),
         .fetch_address    (fetch_address),
@@ -334,6 +340,9 @@ module channel (
         .b2_set_b          (b2_set_b),
         .b2_set_secondary  (b2_set_secondary),
         .b2_setup_write    (b2_setup_write),
+        .b1_sec_code       (eco_b1_sec_code),
+        .b1_sec_len        (eco_b1_sec_len),
+        .b1_set_sec        (eco_b1_set_sec),
         .model             (model)
     );
 
diff --git a/rtl/channel_regs.sv b/rtl/channel_regs.sv
index 788d279..1490ede 100644
--- a/rtl/channel_regs.sv
+++ b/rtl/channel_regs.sv
@@ -39,6 +39,9 @@ module channel_regs (
     output logic [13:0]      b2_set_b,
     output logic [4:0]       b2_set_secondary,
     output logic             b2_setup_write,
+    output logic [24:0]      b1_sec_code,
+    output logic [4:0]       b1_sec_len,
+    output logic [4:0]       b1_set_sec,
     output logic [47:0]      model
 );
 
@@ -64,6 +67,9 @@ module channel_regs (
     localparam logic [7:0] MODEL_LO = 8'h1e;
     localparam logic [7:0] MODEL_HI = 8'h1f;
     localparam logic [7:0] EPOCH_COUNT = 8'h20;
+    localparam logic [7:0] B1_SEC_CODE = 8'h80;
+    localparam logic [7:0] B1_SEC_LEN = 8'h81;
+    localparam logic [7:0] B1_SET_SEC = 8'h82;
 
     logic             register_space;
     logic [7:0]       index;
@@ -512,6 +518,42 @@ module channel_regs (
         end
     end
 
+    // band-1 secondary code (ECO revision)
+    // plain enabled registers on the channel's clock; a length above 24 is stored as 24
+    logic [24:0] eco_b1_sec_code;
+    logic [4:0]  eco_b1_sec_len;
+    logic [4:0]  eco_b1_set_sec;
+    logic        eco_read_sec_code;
+    logic        eco_read_sec_len;
+    logic        eco_read_set_sec;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            eco_b1_sec_code <= 25'd0;
+            eco_b1_sec_len <= 5'd0;
+            eco_b1_set_sec <= 5'd0;
+        end else begin
+            if (write & (index == B1_SEC_CODE)) begin
+                eco_b1_sec_code <= cfg_wdata[24:0];
+            end
+            if (write & (index == B1_SEC_LEN)) begin
+                eco_b1_sec_len <= (cfg_wdata[4:0] > 5'd24) ? 5'd24 : cfg_wdata[4:0];
+            end
+            if (write & (index == B1_SET_SEC)) begin
+                eco_b1_set_sec <= cfg_wdata[4:0];
+            end
+        end
+    end
+
+    assign b1_sec_code = eco_b1_sec_code;
+    assign b1_sec_len = eco_b1_sec_len;
+    assign b1_set_sec = eco_b1_set_sec;
+
+    // read back, one term a bit beside the frozen read multiplexer, whose value is 0 at these offsets
+    assign eco_read_sec_code = read & register_space & (index == B1_SEC_CODE);
+    assign eco_read_sec_len = read & register_space & (index == B1_SEC_LEN);
+    assign eco_read_set_sec = read & register_space & (index == B1_SET_SEC);
+
     // register read
     always_comb begin
         read_value = 32'd0;
@@ -557,7 +599,9 @@ module channel_regs (
             cfg_rdata <= 32'd0;
         end else begin
             if (read) begin
-                read_data <= read_value;
+                read_data <= read_value | {7'd0, {25{eco_read_sec_code}} & eco_b1_sec_code}
+                                        | {27'd0, {5{eco_read_sec_len}} & eco_b1_sec_len}
+                                        | {27'd0, {5{eco_read_set_sec}} & eco_b1_set_sec};
             end else if (sram_read_done) begin
                 read_data <= {16'd0, sram_data};
             end
