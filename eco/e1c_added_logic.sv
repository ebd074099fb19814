// logic that the revision adds to the frozen channel; each port is a frozen net that it reads or
// a new net that replaces one at the frozen loads named in flow/scripts/e1c_edit.tcl
module e1c_added_logic (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_sel,
    input  logic        cfg_we,
    input  logic        cfg_re,
    input  logic [9:0]  cfg_addr,
    input  logic [24:0] cfg_wdata,
    input  logic [11:0] ahead_chip,
    input  logic [11:0] set_chip,
    input  logic [11:0] code_len,
    input  logic        arm,
    input  logic        advance,
    input  logic        arm_chip_set,
    input  logic        arm_chip_next,
    input  logic        selected_chip,
    output logic        arm_chip_set_product,
    output logic        arm_chip_next_product_n,
    output logic        selected_product,
    output logic [24:0] read_term
);

    logic [24:0] b1_sec_code;
    logic [4:0]  b1_sec_len;
    logic [4:0]  b1_set_sec;
    logic [4:0]  sec_index;
    logic [4:0]  ahead_index_q;
    logic        sec_chip_q;
    logic [4:0]  arm_index_next_q;
    logic        arm_set_chip_q;
    logic        arm_next_chip_q;
    logic        write;
    logic        read;
    logic        write_code;
    logic        write_len;
    logic        write_set;
    logic [31:0] code_at;
    logic [31:0] code_after;
    logic        set_above;
    logic        set_at_end;
    logic        set_wrap_one;
    logic        last_chip;
    logic        index_at_end;
    logic        ahead_zero;
    logic [4:0]  arm_index;
    logic [4:0]  arm_index_step;
    logic [4:0]  arm_index_next;
    logic        arm_set_chip;
    logic        arm_step_chip;
    logic        arm_next_chip;
    logic [4:0]  ahead_index;
    logic        ahead_step_chip;
    logic        sec_chip;

    // register decode at offsets 0x180 to 0x182 of the channel window
    assign write = cfg_sel & cfg_we & (cfg_addr[9:8] == 2'b01);
    assign read = cfg_sel & cfg_re & (cfg_addr[9:8] == 2'b01);
    assign write_code = write & (cfg_addr[7:0] == 8'h80);
    assign write_len = write & (cfg_addr[7:0] == 8'h81);
    assign write_set = write & (cfg_addr[7:0] == 8'h82);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b1_sec_code <= 25'd0;
            b1_sec_len <= 5'd0;
            b1_set_sec <= 5'd0;
        end else begin
            if (write_code) begin
                b1_sec_code <= cfg_wdata;
            end
            if (write_len) begin
                b1_sec_len <= (cfg_wdata[4:0] > 5'd24) ? 5'd24 : cfg_wdata[4:0];
            end
            if (write_set) begin
                b1_set_sec <= cfg_wdata[4:0];
            end
        end
    end

    // read-back terms
    // each term joins the frozen read multiplexer through an or2 that the edit places at its
    // read_data flip-flop, because the frozen read path has little slack
    always_comb begin
        read_term = 25'd0;
        if (read & (cfg_addr[7:0] == 8'h80)) begin
            read_term = b1_sec_code;
        end
        if (read & (cfg_addr[7:0] == 8'h81)) begin
            read_term = {20'd0, b1_sec_len};
        end
        if (read & (cfg_addr[7:0] == 8'h82)) begin
            read_term = {20'd0, b1_set_sec};
        end
    end

    // secondary index and chips
    // the patched rtl steps the arm index and then selects its chip; here every candidate index
    // and chip is formed from the registers in parallel and the chip-index compares select among
    // them last, which gives the same function for every register value in fewer levels.
    // code_after[i] is chip i + 1, so a step needs no adder ahead of the select
    assign code_at = {7'd0, b1_sec_code};
    assign code_after = {8'd0, b1_sec_code[24:1]};
    assign set_above = b1_set_sec > b1_sec_len;
    assign set_at_end = b1_set_sec >= b1_sec_len;
    assign set_wrap_one = set_above & (b1_sec_len != 5'd0);
    assign last_chip = set_chip == code_len;

    assign arm_index = set_above ? 5'd0 : b1_set_sec;
    assign arm_index_step = set_at_end ? {4'd0, set_wrap_one} : b1_set_sec + 5'd1;
    assign arm_index_next = last_chip ? arm_index_step : arm_index;
    assign arm_set_chip = set_above ? b1_sec_code[0] : code_at[b1_set_sec];
    assign arm_step_chip = set_at_end ? b1_sec_code[set_wrap_one] : code_after[b1_set_sec];
    assign arm_next_chip = last_chip ? arm_step_chip : arm_set_chip;

    assign index_at_end = sec_index >= b1_sec_len;
    assign ahead_zero = ahead_chip == 12'd0;
    assign ahead_index = !ahead_zero ? sec_index : (index_at_end ? 5'd0 : sec_index + 5'd1);
    assign ahead_step_chip = index_at_end ? b1_sec_code[0] : code_after[sec_index];
    assign sec_chip = ahead_zero ? ahead_step_chip : code_at[sec_index];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_index_q <= 5'd0;
            sec_chip_q <= 1'b0;
            arm_index_next_q <= 5'd0;
            arm_set_chip_q <= 1'b0;
            arm_next_chip_q <= 1'b0;
        end else begin
            ahead_index_q <= ahead_index;
            sec_chip_q <= sec_chip;
            arm_index_next_q <= arm_index_next;
            arm_set_chip_q <= arm_set_chip;
            arm_next_chip_q <= arm_next_chip;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sec_index <= 5'd0;
        end else if (arm) begin
            sec_index <= arm_index_next_q;
        end else if (advance) begin
            sec_index <= ahead_index_q;
        end
    end

    // products
    assign arm_chip_set_product = arm_chip_set ^ arm_set_chip_q;
    assign arm_chip_next_product_n = ~(arm_chip_next ^ arm_next_chip_q);
    assign selected_product = selected_chip ^ sec_chip_q;

endmodule
