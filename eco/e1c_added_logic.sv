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
    input  logic [24:0] read_next,
    output logic        arm_chip_set_product,
    output logic        arm_chip_next_product_n,
    output logic        selected_product,
    output logic [24:0] read_next_eco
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
    logic [4:0]  arm_index;
    logic [4:0]  arm_index_next;
    logic [4:0]  ahead_index;

    function automatic logic [4:0] sec_step(input logic [4:0] index, input logic [4:0] last);
        sec_step = (index >= last) ? 5'd0 : index + 5'd1;
    endfunction

    function automatic logic sec_bit(input logic [24:0] code, input logic [4:0] index);
        logic [31:0] code_extended;
        code_extended = {7'd0, code};
        sec_bit = code_extended[index];
    endfunction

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

    // read back into the read-data register
    always_comb begin
        read_next_eco = read_next;
        if (read & (cfg_addr[7:0] == 8'h80)) begin
            read_next_eco = read_next | b1_sec_code;
        end
        if (read & (cfg_addr[7:0] == 8'h81)) begin
            read_next_eco = read_next | {20'd0, b1_sec_len};
        end
        if (read & (cfg_addr[7:0] == 8'h82)) begin
            read_next_eco = read_next | {20'd0, b1_set_sec};
        end
    end

    // secondary index and chip
    assign arm_index = (b1_set_sec > b1_sec_len) ? 5'd0 : b1_set_sec;
    assign arm_index_next = (set_chip == code_len) ? sec_step(arm_index, b1_sec_len) : arm_index;
    assign ahead_index = (ahead_chip == 12'd0) ? sec_step(sec_index, b1_sec_len) : sec_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_index_q <= 5'd0;
            sec_chip_q <= 1'b0;
            arm_index_next_q <= 5'd0;
            arm_set_chip_q <= 1'b0;
            arm_next_chip_q <= 1'b0;
        end else begin
            ahead_index_q <= ahead_index;
            sec_chip_q <= sec_bit(b1_sec_code, ahead_index);
            arm_index_next_q <= arm_index_next;
            arm_set_chip_q <= sec_bit(b1_sec_code, arm_index);
            arm_next_chip_q <= sec_bit(b1_sec_code, arm_index_next);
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
