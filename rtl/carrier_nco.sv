module carrier_nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sample_valid,
    input  logic        arm,
    input  logic [31:0] carrier_word,
    output logic [2:0]  phase,
    output logic [47:0] dump_phase
);

    logic [31:0] theta;
    logic [31:0] kappa;
    logic [15:0] theta_now;
    logic [31:0] kappa_now;
    logic [31:0] theta_sum;
    logic        theta_carry;
    logic        carry_pending;

    // arm clears the phase before this sample is mixed
    assign theta_now = arm ? 16'd0 : theta[31:16];
    assign kappa_now = arm ? 32'd0 : kappa + {31'd0, carry_pending};

    assign phase = theta_now[15:13];
    assign dump_phase = {kappa_now, theta_now};

    // update
    // an armed sample starts from theta 0, which cannot carry. the carry out of theta
    // reaches kappa one sample late, so that the phase add and the count increment are
    // not one path; the dump adds a carry still pending
    assign {theta_carry, theta_sum} = {1'b0, theta} + {1'b0, carrier_word};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            theta <= 32'd0;
            kappa <= 32'd0;
            carry_pending <= 1'b0;
        end else if (arm) begin
            theta <= carrier_word;
            kappa <= 32'd0;
            carry_pending <= 1'b0;
        end else if (sample_valid) begin
            theta <= theta_sum;
            kappa <= kappa + {31'd0, carry_pending};
            carry_pending <= theta_carry;
        end
    end

endmodule
