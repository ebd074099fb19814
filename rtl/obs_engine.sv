module obs_engine #(
    parameter int NUM_CHANNELS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        obs_start,
    input  logic        obs_en,
    output logic        obs_dmp_req,
    output logic [3:0]  obs_dmp_chan,
    output logic [3:0]  obs_dmp_addr,
    input  logic        obs_dmp_grant,
    input  logic        obs_dmp_rvalid,
    input  logic [47:0] obs_dmp_rdata,
    input  logic [23:0] kc1,
    input  logic [23:0] kc2,
    input  logic [23:0] kl1,
    input  logic [23:0] kl2,
    input  logic [23:0] alpha,
    input  logic [23:0] beta,
    input  logic [23:0] word_tu,
    input  logic [23:0] fit_r0,
    input  logic [23:0] fit_r1,
    input  logic [23:0] fit_r2,
    input  logic [31:0] ifc1,
    input  logic [31:0] ifc2,
    input  logic [5:0]  fit_shift0,
    input  logic [5:0]  fit_shift1,
    input  logic [5:0]  fit_shift2,
    input  logic [10:0] track_seconds,
    input  logic [3:0]  hatch_shift,
    input  logic        tag_valid,
    input  logic [26:0] tag_offset,
    input  logic        obs_cmd_valid,
    input  logic        obs_cmd_write,
    input  logic [5:0]  obs_addr,
    input  logic [63:0] obs_wdata,
    output logic        obs_pending,
    output logic [63:0] obs_rdata,
    output logic        obs_done,
    output logic        pass_busy,
    output logic        second_done,
    output logic        track_done,
    output logic [10:0] track_second
);

    localparam logic [3:0] LAST_CHANNEL = 4'(NUM_CHANNELS - 1);

    typedef enum logic [4:0] {
        IDLE,
        TAG,
        LENGTH_SQUARE,
        INDEX_SQUARE,
        CODE1,
        CODE1_SCALE,
        CODE2,
        CODE2_SCALE,
        PHASE_READ,
        CARRIER1,
        CARRIER1_SCALE,
        CARRIER2,
        CARRIER2_SCALE,
        SMOOTH_READ,
        HATCH_PREDICT,
        HATCH_ERROR,
        HATCH_SHIFT,
        HATCH_UPDATE,
        SMOOTH_WRITE,
        RESIDUAL,
        RESIDUAL_LIMIT,
        RESIDUAL_WRITE,
        SUM_READ,
        SUM_ADD,
        SUM_WRITE,
        SUM_FIT,
        SUM_NEXT,
        PASS_END
    } state_t;

    typedef enum logic [2:0] {
        SOURCE_PHASES,
        SOURCE_CODE,
        SOURCE_RESIDUAL,
        SOURCE_PRODUCT,
        SOURCE_HOST
    } source_t;

    state_t      state;
    state_t      state_next;
    logic        ready;
    logic        settle;
    logic        settle_long;
    logic [1:0]  settled;
    logic        advance;
    logic [3:0]  channel;
    logic [1:0]  sum_index;
    logic        first;
    logic        last;
    logic        obs_en_delayed;
    logic        restart;
    logic [11:0] second_count;
    logic [3:0]  second_log2;
    logic [3:0]  smoothing_shift;
    logic [12:0] u;
    logic        coefficient_load;
    logic [23:0] kc1_pass;
    logic [23:0] kc2_pass;
    logic [23:0] kl1_pass;
    logic [23:0] kl2_pass;
    logic [23:0] alpha_pass;
    logic [23:0] beta_pass;
    logic [23:0] word_tu_pass;
    logic [23:0] fit_r0_pass;
    logic [23:0] fit_r1_pass;
    logic [23:0] fit_r2_pass;
    logic [31:0] ifc1_pass;
    logic [31:0] ifc2_pass;
    logic [5:0]  fit_shift0_pass;
    logic [5:0]  fit_shift1_pass;
    logic [5:0]  fit_shift2_pass;
    logic [10:0] track_seconds_pass;
    logic [3:0]  hatch_shift_pass;
    logic [24:0] q;
    logic        tag_valid_pass;
    logic [50:0] tag;
    logic [31:0] y1;
    logic [63:0] code;
    logic [63:0] carrier;
    logic [63:0] memory_word;

    logic        fetch_active;
    logic [3:0]  fetch_channel;
    logic [2:0]  fetch_word;
    logic        fetch_outstanding;
    logic        dump_full;
    logic [47:0] dump_word;
    logic        consume;
    logic [31:0] phase_new;
    logic [31:0] phase_old;
    logic [31:0] phase_nominal;
    logic [31:0] phase_change;
    logic [31:0] phase_change_held;
    logic [31:0] phase_nominal_held;
    logic [31:0] phase_difference;

    logic        mul_start;
    logic        mul_shift_only;
    logic [63:0] mul_multiplicand;
    logic [24:0] mul_multiplier;
    logic [5:0]  mul_shift;
    logic        mul_busy;
    logic [63:0] product;

    logic [63:0] alu_x;
    logic [63:0] alu_y;
    logic        alu_subtract;
    logic [63:0] alu_augend;
    logic [63:0] alu_addend;
    logic        alu_carry;
    logic [64:0] alu_total;
    logic [63:0] alu_sum;
    logic [31:0] residual;
    logic        code_load;
    logic        carrier_load;

    logic        pass_read;
    logic        pass_write;
    logic [2:0]  pass_offset;
    source_t     pass_source;
    logic        memory_read;
    logic        memory_write;
    logic [5:0]  memory_address;
    source_t     memory_source;
    logic        memory_return;
    logic        memory_idle;
    logic [63:0] memory_din;
    logic [63:0] memory_dout;

    logic        host_write;
    logic [5:0]  host_address;
    logic [63:0] host_data;
    logic        host_launch;
    logic        host_access;
    logic        host_return;

    // coefficients of the pass
    // copied in every idle cycle up to the start, so the host registers reach no operand directly
    assign coefficient_load = state == IDLE && !obs_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kc1_pass <= 24'd0;
            kc2_pass <= 24'd0;
            kl1_pass <= 24'd0;
            kl2_pass <= 24'd0;
            alpha_pass <= 24'd0;
            beta_pass <= 24'd0;
            word_tu_pass <= 24'd0;
            fit_r0_pass <= 24'd0;
            fit_r1_pass <= 24'd0;
            fit_r2_pass <= 24'd0;
            ifc1_pass <= 32'd0;
            ifc2_pass <= 32'd0;
            fit_shift0_pass <= 6'd0;
            fit_shift1_pass <= 6'd0;
            fit_shift2_pass <= 6'd0;
            track_seconds_pass <= 11'd0;
            hatch_shift_pass <= 4'd0;
        end else if (coefficient_load) begin
            kc1_pass <= kc1;
            kc2_pass <= kc2;
            kl1_pass <= kl1;
            kl2_pass <= kl2;
            alpha_pass <= alpha;
            beta_pass <= beta;
            word_tu_pass <= word_tu;
            fit_r0_pass <= fit_r0;
            fit_r1_pass <= fit_r1;
            fit_r2_pass <= fit_r2;
            ifc1_pass <= ifc1;
            ifc2_pass <= ifc2;
            fit_shift0_pass <= fit_shift0;
            fit_shift1_pass <= fit_shift1;
            fit_shift2_pass <= fit_shift2;
            track_seconds_pass <= track_seconds;
            hatch_shift_pass <= hatch_shift;
        end
    end

    // track second
    assign first = track_second == 11'd0;
    assign second_count = {1'b0, track_second} + 12'd1;

    always_comb begin
        second_log2 = 4'd0;
        for (int i = 1; i < 12; i++) begin
            if (second_count[i]) begin
                second_log2 = 4'(i);
            end
        end
    end

    // end of track, index and smoothing shift
    // they follow the track second and the length one cycle late, well before the pass reads them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last <= 1'b0;
            u <= 13'd0;
            smoothing_shift <= 4'd0;
        end else begin
            last <= second_count >= {1'b0, track_seconds_pass};
            u <= {1'b0, track_second, 1'b0} - {2'b00, track_seconds_pass} + 13'd1;
            smoothing_shift <= second_log2 < hatch_shift_pass ? second_log2 : hatch_shift_pass;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            obs_en_delayed <= 1'b0;
            restart <= 1'b0;
            track_second <= 11'd0;
        end else begin
            obs_en_delayed <= obs_en;
            if (state == PASS_END) begin
                restart <= 1'b0;
                if (restart || last || (obs_en && !obs_en_delayed)) begin
                    track_second <= 11'd0;
                end else begin
                    track_second <= track_second + 11'd1;
                end
            end else if (obs_en && !obs_en_delayed) begin
                restart <= pass_busy;
                track_second <= pass_busy ? track_second : 11'd0;
            end
        end
    end

    // dump word prefetch, in the order 4, 6, 5, 7, 8 of each channel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_channel <= 4'd0;
            fetch_word <= 3'd0;
            fetch_outstanding <= 1'b0;
            dump_full <= 1'b0;
            obs_dmp_req <= 1'b0;
            obs_dmp_chan <= 4'd0;
            obs_dmp_addr <= 4'd0;
        end else begin
            if (state == IDLE && obs_start) begin
                fetch_active <= 1'b1;
                fetch_channel <= 4'd0;
                fetch_word <= 3'd0;
            end else if (obs_dmp_grant) begin
                obs_dmp_req <= 1'b0;
                fetch_outstanding <= 1'b1;
                if (fetch_word == 3'd4) begin
                    fetch_word <= 3'd0;
                    fetch_channel <= fetch_channel + 4'd1;
                    fetch_active <= fetch_channel != LAST_CHANNEL;
                end else begin
                    fetch_word <= fetch_word + 3'd1;
                end
            end else if (fetch_active && !obs_dmp_req && !fetch_outstanding && !dump_full) begin
                obs_dmp_req <= 1'b1;
                obs_dmp_chan <= fetch_channel;
                case (fetch_word)
                    3'd0: obs_dmp_addr <= 4'd4;
                    3'd1: obs_dmp_addr <= 4'd6;
                    3'd2: obs_dmp_addr <= 4'd5;
                    3'd3: obs_dmp_addr <= 4'd7;
                    default: obs_dmp_addr <= 4'd8;
                endcase
            end
            if (obs_dmp_rvalid) begin
                fetch_outstanding <= 1'b0;
                dump_full <= 1'b1;
            end else if (consume && advance) begin
                dump_full <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (obs_dmp_rvalid) begin
            dump_word <= obs_dmp_rdata;
        end
    end

    // carrier phase step of the band in turn
    assign phase_new = dump_word[42:11];
    assign phase_old = state == CARRIER2 ? memory_word[63:32] : memory_word[31:0];
    assign phase_nominal = state == CARRIER2 ? ifc2_pass : ifc1_pass;
    assign phase_change = phase_new - phase_old;

    // pass sequence
    always_comb begin
        ready = 1'b1;
        settle = 1'b0;
        settle_long = 1'b0;
        state_next = state;
        consume = 1'b0;
        mul_start = 1'b0;
        mul_shift_only = 1'b0;
        mul_multiplicand = product;
        mul_multiplier = 25'($signed(alpha_pass));
        mul_shift = 6'd16;
        alu_x = 64'd0;
        alu_y = product;
        alu_subtract = 1'b0;
        code_load = 1'b0;
        carrier_load = 1'b0;
        pass_read = 1'b0;
        pass_write = 1'b0;
        pass_offset = 3'd0;
        pass_source = SOURCE_CODE;
        case (state)
            IDLE: begin
                ready = obs_start;
                state_next = TAG;
                mul_start = 1'b1;
                mul_multiplicand = tag_valid ? 64'($signed(tag_offset)) : 64'd0;
                mul_multiplier = {1'b0, word_tu_pass};
                mul_shift = 6'd0;
            end
            TAG: begin
                ready = !mul_busy;
                state_next = LENGTH_SQUARE;
                mul_start = 1'b1;
                mul_multiplicand = 64'(track_seconds_pass);
                mul_multiplier = 25'(track_seconds_pass);
                mul_shift = 6'd0;
            end
            LENGTH_SQUARE: begin
                ready = !mul_busy;
                state_next = INDEX_SQUARE;
                mul_start = 1'b1;
                mul_multiplicand = 64'($signed(u));
                mul_multiplier = 25'($signed(u));
                mul_shift = 6'd0;
            end
            INDEX_SQUARE: begin
                ready = !mul_busy;
                state_next = CODE1;
            end
            CODE1: begin
                ready = dump_full;
                state_next = CODE1_SCALE;
                consume = 1'b1;
                mul_start = 1'b1;
                mul_multiplicand = 64'(dump_word);
                mul_multiplier = {1'b0, kc1_pass};
                mul_shift = 6'd12;
            end
            CODE1_SCALE: begin
                ready = !mul_busy;
                state_next = CODE2;
                mul_start = 1'b1;
            end
            CODE2: begin
                settle = 1'b1;
                ready = !mul_busy && dump_full;
                state_next = CODE2_SCALE;
                consume = 1'b1;
                code_load = 1'b1;
                mul_start = 1'b1;
                mul_multiplicand = 64'(dump_word);
                mul_multiplier = {1'b0, kc2_pass};
                mul_shift = 6'd11;
            end
            CODE2_SCALE: begin
                ready = !mul_busy;
                state_next = PHASE_READ;
                mul_start = 1'b1;
                mul_multiplier = 25'($signed(beta_pass));
            end
            PHASE_READ: begin
                settle = 1'b1;
                ready = !mul_busy;
                state_next = CARRIER1;
                alu_x = code;
                code_load = 1'b1;
                pass_read = 1'b1;
            end
            CARRIER1: begin
                settle = 1'b1;
                settle_long = 1'b1;
                ready = memory_idle && dump_full;
                state_next = CARRIER1_SCALE;
                consume = 1'b1;
                mul_start = 1'b1;
                mul_multiplicand = 64'($signed(phase_difference));
                mul_multiplier = 25'($signed(kl1_pass));
                mul_shift = 6'd12;
            end
            CARRIER1_SCALE: begin
                ready = !mul_busy;
                state_next = CARRIER2;
                mul_start = 1'b1;
            end
            CARRIER2: begin
                settle = 1'b1;
                settle_long = 1'b1;
                // the next dump word cannot arrive before this write has taken dump_word
                ready = !mul_busy && dump_full;
                state_next = CARRIER2_SCALE;
                consume = 1'b1;
                carrier_load = 1'b1;
                mul_start = 1'b1;
                mul_multiplicand = 64'($signed(phase_difference));
                mul_multiplier = 25'($signed(kl2_pass));
                mul_shift = 6'd12;
                pass_write = 1'b1;
                pass_source = SOURCE_PHASES;
            end
            CARRIER2_SCALE: begin
                ready = !mul_busy;
                state_next = SMOOTH_READ;
                mul_start = 1'b1;
                mul_multiplier = 25'($signed(beta_pass));
            end
            SMOOTH_READ: begin
                settle = 1'b1;
                ready = !mul_busy;
                state_next = HATCH_PREDICT;
                alu_x = carrier;
                carrier_load = 1'b1;
                pass_read = 1'b1;
                pass_offset = 3'd1;
            end
            HATCH_PREDICT: begin
                settle = !first;
                ready = memory_idle;
                if (first) begin
                    state_next = SMOOTH_WRITE;
                end else begin
                    state_next = HATCH_ERROR;
                end
                alu_x = memory_word;
                alu_y = carrier;
                carrier_load = !first;
            end
            HATCH_ERROR: begin
                settle = 1'b1;
                state_next = HATCH_SHIFT;
                alu_x = code;
                alu_y = carrier;
                alu_subtract = 1'b1;
                code_load = 1'b1;
            end
            HATCH_SHIFT: begin
                state_next = HATCH_UPDATE;
                mul_start = 1'b1;
                mul_shift_only = 1'b1;
                mul_multiplicand = code;
                mul_shift = 6'(smoothing_shift);
            end
            HATCH_UPDATE: begin
                settle = 1'b1;
                ready = !mul_busy;
                state_next = SMOOTH_WRITE;
                alu_x = carrier;
                code_load = 1'b1;
            end
            SMOOTH_WRITE: begin
                settle = 1'b1;
                state_next = RESIDUAL;
                alu_x = code;
                alu_y = 64'($signed(tag));
                alu_subtract = 1'b1;
                carrier_load = 1'b1;
                pass_write = 1'b1;
                pass_offset = 3'd1;
            end
            RESIDUAL: begin
                settle = 1'b1;
                ready = dump_full;
                state_next = RESIDUAL_LIMIT;
                consume = 1'b1;
                alu_x = carrier;
                alu_y = 64'(dump_word);
                alu_subtract = 1'b1;
                carrier_load = 1'b1;
            end
            RESIDUAL_LIMIT: begin
                state_next = RESIDUAL_WRITE;
                carrier_load = 1'b1;
            end
            RESIDUAL_WRITE: begin
                state_next = SUM_READ;
                pass_write = 1'b1;
                pass_offset = 3'd2;
                pass_source = SOURCE_RESIDUAL;
            end
            SUM_READ: begin
                ready = !mul_busy;
                state_next = SUM_ADD;
                pass_read = 1'b1;
                pass_offset = 3'd3 + 3'(sum_index);
            end
            SUM_ADD: begin
                settle = 1'b1;
                ready = memory_idle;
                state_next = SUM_WRITE;
                alu_x = first ? 64'd0 : memory_word;
                alu_y = sum_index == 2'd0 ? carrier : product;
                code_load = 1'b1;
            end
            SUM_WRITE: begin
                if (last) begin
                    state_next = SUM_FIT;
                end else begin
                    state_next = SUM_NEXT;
                end
                mul_start = last;
                mul_multiplicand = code;
                pass_write = !last;
                pass_offset = 3'd3 + 3'(sum_index);
                case (sum_index)
                    2'd0: begin
                        mul_multiplier = {1'b0, fit_r0_pass};
                        mul_shift = fit_shift0_pass;
                    end
                    2'd1: begin
                        mul_multiplier = {1'b0, fit_r1_pass};
                        mul_shift = fit_shift1_pass;
                    end
                    default: begin
                        mul_multiplier = {1'b0, fit_r2_pass};
                        mul_shift = fit_shift2_pass;
                    end
                endcase
            end
            SUM_FIT: begin
                ready = !mul_busy;
                state_next = SUM_NEXT;
                pass_write = 1'b1;
                pass_offset = 3'd3 + 3'(sum_index);
                pass_source = SOURCE_PRODUCT;
            end
            SUM_NEXT: begin
                if (sum_index == 2'd2) begin
                    if (channel == LAST_CHANNEL) begin
                        state_next = PASS_END;
                    end else begin
                        state_next = CODE1;
                    end
                end else begin
                    state_next = SUM_READ;
                    mul_start = 1'b1;
                    mul_multiplicand = carrier;
                    mul_multiplier = sum_index == 2'd0 ? 25'($signed(u)) : q;
                    mul_shift = 6'd0;
                end
            end
            PASS_END: begin
                state_next = IDLE;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // operands of the adder are registered one cycle ahead, and the phase step two
    assign advance = ready && (!settle || settled == {settle_long, !settle_long});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            channel <= 4'd0;
            sum_index <= 2'd0;
            pass_busy <= 1'b0;
            second_done <= 1'b0;
            track_done <= 1'b0;
            tag_valid_pass <= 1'b0;
            settled <= 2'd0;
        end else begin
            settled <= ready && settle && !advance ? settled + 2'd1 : 2'd0;
            second_done <= state == PASS_END;
            track_done <= state == PASS_END && last;
            if (advance) begin
                state <= state_next;
                if (state == IDLE) begin
                    pass_busy <= 1'b1;
                    channel <= 4'd0;
                    tag_valid_pass <= tag_valid;
                end
                if (state == PASS_END) begin
                    pass_busy <= 1'b0;
                end
                if (state == RESIDUAL_WRITE) begin
                    sum_index <= 2'd0;
                end
                if (state == SUM_NEXT) begin
                    sum_index <= sum_index + 2'd1;
                    if (sum_index == 2'd2) begin
                        channel <= channel + 4'd1;
                    end
                end
            end
        end
    end

    // shared multiplier
    serial_multiplier u_multiplier (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (mul_start && advance),
        .shift_only   (mul_shift_only),
        .multiplicand (mul_multiplicand),
        .multiplier   (mul_multiplier),
        .shift        (mul_shift),
        .busy         (mul_busy),
        .product      (product)
    );

    // shared adder
    always_ff @(posedge clk) begin
        if (settle && settled == 2'd0) begin
            alu_augend <= alu_x;
            alu_addend <= alu_y ^ {64{alu_subtract}};
            alu_carry <= alu_subtract;
            phase_change_held <= phase_change;
            phase_nominal_held <= phase_nominal;
        end
        if (settle_long && settled == 2'd1) begin
            phase_difference <= phase_change_held - phase_nominal_held;
        end
    end

    assign alu_total = {alu_augend, 1'b1} + {alu_addend, alu_carry};
    assign alu_sum = alu_total[64:1];

    // the range is modelled modulo 2^48 tu, so the difference is taken as a signed 48-bit value
    always_comb begin
        if (carrier[47:31] == {17{carrier[47]}}) begin
            residual = carrier[31:0];
        end else begin
            residual = carrier[47] ? 32'h8000_0000 : 32'h7fff_ffff;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && code_load) begin
            code <= alu_sum;
        end
        if (advance && carrier_load) begin
            carrier <= state == RESIDUAL_LIMIT ? 64'($signed(residual)) : alu_sum;
        end
        if (advance && state == CARRIER1) begin
            y1 <= phase_new;
        end
        if (state == TAG && !mul_busy) begin
            tag <= product[50:0];
        end
        if (state == LENGTH_SQUARE && !mul_busy) begin
            q <= product[24:0];
        end
        if (state == INDEX_SQUARE && !mul_busy) begin
            q <= (product[24:0] << 1) + product[24:0] - q + 25'd1;
        end
        if (memory_return) begin
            memory_word <= memory_dout;
        end
    end

    // observable memory port
    assign host_launch = obs_pending && !host_access && !host_return && !pass_busy && !obs_start;
    assign memory_idle = !memory_read && !memory_return;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_read <= 1'b0;
            memory_write <= 1'b0;
            memory_address <= 6'd0;
            memory_source <= SOURCE_CODE;
            memory_return <= 1'b0;
        end else begin
            memory_read <= (advance && pass_read) || (host_launch && !host_write);
            memory_write <= (advance && pass_write) || (host_launch && host_write);
            memory_return <= memory_read && !host_access;
            if (host_launch) begin
                memory_address <= host_address;
                memory_source <= SOURCE_HOST;
            end else begin
                memory_address <= {channel, 2'b00} + {1'b0, channel, 1'b0} + 6'(pass_offset);
                memory_source <= pass_source;
            end
        end
    end

    always_comb begin
        case (memory_source)
            SOURCE_PHASES: memory_din = {dump_word[42:11], y1};
            SOURCE_RESIDUAL: memory_din = {5'd0, track_second, 15'd0, tag_valid_pass, carrier[31:0]};
            SOURCE_PRODUCT: memory_din = product;
            SOURCE_HOST: memory_din = host_data;
            default: memory_din = code;
        endcase
    end

    sram_64x64 u_obs_sram (
        .clk  (clk),
        .men  (memory_read | memory_write),
        .wen  (memory_write),
        .ren  (memory_read),
        .addr (memory_address),
        .din  (memory_din),
        .dout (memory_dout)
    );

    // host indirect access, only between passes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            obs_pending <= 1'b0;
            host_write <= 1'b0;
            host_address <= 6'd0;
            host_data <= 64'd0;
            host_access <= 1'b0;
            host_return <= 1'b0;
            obs_done <= 1'b0;
            obs_rdata <= 64'd0;
        end else begin
            host_access <= host_launch;
            host_return <= host_access;
            obs_done <= host_return;
            if (obs_cmd_valid && !obs_pending) begin
                obs_pending <= 1'b1;
                host_write <= obs_cmd_write;
                host_address <= obs_addr;
                host_data <= obs_wdata;
            end else if (host_return) begin
                obs_pending <= 1'b0;
            end
            if (host_return && !host_write) begin
                obs_rdata <= memory_dout;
            end
        end
    end

endmodule
