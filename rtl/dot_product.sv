module dot_product (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        first,
    input  logic        second,
    input  logic [23:0] multiplicand,
    input  logic [23:0] multiplier,
    output logic [32:0] result
);

    localparam int WIDTH = 49;

    // one constant row stands for the sign extension of all twelve partial products
    localparam logic [WIDTH-1:0] SIGN_CORRECTION = -(49'h555555 << 25);

    logic [24:0]              booth;
    logic [11:0]              negative;
    logic [12:0][WIDTH-1:0]   rows;
    logic [8:0][WIDTH-1:0]    level1;
    logic [5:0][WIDTH-1:0]    level2;
    logic [3:0][WIDTH-1:0]    level3;
    logic [3:0][WIDTH-1:0]    held_rows;
    logic [1:0][WIDTH-1:0]    held_low_rows;
    logic [WIDTH-2:0]         held_third_row;
    logic [WIDTH-1:0]         held_fourth_row;
    logic [2:0][WIDTH-1:0]    level4;
    logic [1:0][WIDTH-1:0]    level5;
    logic [WIDTH-1:0]         first_sum_row;
    logic [WIDTH-1:0]         first_carry_row;
    logic                     stage_b;
    logic                     stage_c;
    logic [3:0][WIDTH-1:0]    merged_rows;
    logic [2:0][WIDTH-1:0]    reduced_rows;
    logic [1:0][WIDTH-1:0]    final_rows;
    logic [24:0]              low_sum;
    logic [24:0]              high_sum_row;
    logic [24:0]              high_carry_row;
    logic [24:0]              high_sum;

    function automatic logic [2*WIDTH-1:0] compress(
        input logic [WIDTH-1:0] a,
        input logic [WIDTH-1:0] b,
        input logic [WIDTH-1:0] c
    );
        logic [WIDTH-1:0] bit_sum;
        logic [WIDTH-2:0] carry;
        bit_sum = a ^ b ^ c;
        carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        return {carry, 1'b0, bit_sum};
    endfunction

    // radix-4 booth partial products
    assign booth = {multiplier, 1'b0};

    always_comb begin
        logic [2:0]  triplet;
        logic        one;
        logic        two;
        logic [25:0] magnitude;
        logic [25:0] selected;
        rows = '0;
        for (int i = 0; i < 12; i++) begin
            triplet = booth[2*i +: 3];
            one = triplet[1] ^ triplet[0];
            two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
            negative[i] = triplet[2];
            magnitude = one ? {{2{multiplicand[23]}}, multiplicand} : (two ? {multiplicand[23], multiplicand, 1'b0} : 26'd0);
            selected = magnitude ^ {26{negative[i]}};
            rows[i] = WIDTH'({~selected[25], selected[24:0]}) << (2 * i);
        end
        rows[12] = SIGN_CORRECTION;
        for (int i = 0; i < 12; i++) begin
            rows[12][2*i] = negative[i];
        end
    end

    // carry-save tree, 13 rows to 2
    assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
    assign {level1[7], level1[6]} = compress(rows[9], rows[10], rows[11]);
    assign level1[8] = rows[12];

    assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    assign {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);

    assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

    // stage a, each product as four rows
    // no partial product reaches bit 48, so the third row takes the sign correction row's 1
    // there for every operand pair, and that bit is a constant that is not held
    always_ff @(posedge clk) begin
        if (first || second) begin
            held_low_rows <= level3[1:0];
            held_third_row <= level3[2][WIDTH-2:0];
            held_fourth_row <= level3[3];
        end
    end

    assign held_rows = {held_fourth_row, 1'b1, held_third_row, held_low_rows};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_b <= 1'b0;
            stage_c <= 1'b0;
        end else begin
            stage_b <= first;
            stage_c <= second;
        end
    end

    // stage b, first product as two rows
    assign {level4[1], level4[0]} = compress(held_rows[0], held_rows[1], held_rows[2]);
    assign level4[2] = held_rows[3];

    assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);

    always_ff @(posedge clk) begin
        if (stage_b) begin
            first_sum_row <= level5[0];
            first_carry_row <= level5[1];
        end
    end

    // stage c, both products to two rows and the low half of their sum
    assign {merged_rows[1], merged_rows[0]} = compress(first_sum_row, first_carry_row, held_rows[0]);
    assign {merged_rows[3], merged_rows[2]} = compress(held_rows[1], held_rows[2], held_rows[3]);

    assign {reduced_rows[1], reduced_rows[0]} = compress(merged_rows[0], merged_rows[1], merged_rows[2]);
    assign reduced_rows[2] = merged_rows[3];

    assign {final_rows[1], final_rows[0]} = compress(reduced_rows[0], reduced_rows[1], reduced_rows[2]);

    always_ff @(posedge clk) begin
        if (stage_c) begin
            low_sum <= {1'b0, final_rows[0][23:0]} + {1'b0, final_rows[1][23:0]};
            high_sum_row <= final_rows[0][48:24];
            high_carry_row <= final_rows[1][48:24];
        end
    end

    // high half with the carry of the low half, in the cycle after stage b
    assign high_sum = high_sum_row + high_carry_row + 25'(low_sum[24]);
    assign result = {high_sum, low_sum[23:16]};

endmodule
