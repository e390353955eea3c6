module equalizer (
    input  logic         clk,
    input  logic         rst,
    input  logic         eq_advance,

    input  logic         word_valid,
    input  logic         word_flush,
    input  logic         word_first,
    input  logic [11:0]  word_i,
    input  logic [11:0]  word_q,
    input  logic         word_pilot,
    input  logic [1:0]   word_code,
    input  logic [29:0]  word_llr,
    input  logic [1:0]   word_pass,

    input  logic [3:0]   mu,
    input  logic [1:0]   modulation,
    input  logic [383:0] table_i,
    input  logic [383:0] table_q,

    output logic         y_valid,
    output logic [11:0]  y_i,
    output logic [11:0]  y_q,
    output logic [29:0]  y_llr,
    output logic         y_last,
    output logic [1:0]   y_pass,
    output logic         busy
);

    localparam int SAMPLE_LIMIT = 2047;
    localparam int COEFFICIENT_LIMIT = 131071;
    localparam int CENTRE_TAP = 65536;
    localparam int PILOT_LEVEL = 724;

    typedef struct packed {
        logic        pilot;
        logic [1:0]  code;
        logic [1:0]  pass;
        logic [29:0] llr;
    } word_info_t;

    typedef struct packed {
        logic signed [11:0] next_i;
        logic signed [11:0] next_q;
        logic signed [11:0] current_i;
        logic signed [11:0] current_q;
        logic signed [11:0] previous_i;
        logic signed [11:0] previous_q;
        logic signed [13:0] cube_i;
        logic signed [13:0] cube_q;
        logic signed [13:0] previous_cube_i;
        logic signed [13:0] previous_cube_q;
    } regressor_t;

    logic advance;

    assign advance = eq_advance;

    // input register, where the flush enters as a zero sample
    logic               input_event;
    logic               input_word;
    logic               input_first;
    word_info_t         input_info;
    logic signed [11:0] input_i;
    logic signed [11:0] input_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            input_event <= 1'b0;
            input_word <= 1'b0;
            input_first <= 1'b0;
        end else if (advance) begin
            input_event <= word_valid || word_flush;
            input_word <= word_valid;
            input_first <= word_first;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            input_info <= {word_pilot, word_code, word_pass, word_llr};
            input_i <= word_flush ? '0 : word_i;
            input_q <= word_flush ? '0 : word_q;
        end
    end

    // cubic term, two stages ahead of the window
    logic               power_event;
    logic               power_word;
    logic               power_first;
    word_info_t         power_info;
    logic               product_event;
    logic               product_word;
    logic               product_first;
    word_info_t         product_info;
    logic signed [11:0] product_i;
    logic signed [11:0] product_q;
    logic signed [13:0] cube_i;
    logic signed [13:0] cube_q;

    cubic_term u_cubic_term (
        .clk       (clk),
        .enable    (advance),
        .sample_i  (input_i),
        .sample_q  (input_q),
        .delayed_i (product_i),
        .delayed_q (product_q),
        .cube_i    (cube_i),
        .cube_q    (cube_q)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            power_event <= 1'b0;
            power_word <= 1'b0;
            power_first <= 1'b0;
            product_event <= 1'b0;
            product_word <= 1'b0;
            product_first <= 1'b0;
        end else if (advance) begin
            power_event <= input_event;
            power_word <= input_word;
            power_first <= input_first;
            product_event <= power_event;
            product_word <= power_word;
            product_first <= power_first;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            power_info <= input_info;
            product_info <= power_info;
        end
    end

    // window of x(n + 1), x(n), x(n - 1) with v(n + 1), v(n), v(n - 1)
    logic signed [11:0] window_i [3];
    logic signed [11:0] window_q [3];
    logic signed [13:0] window_cube_i [3];
    logic signed [13:0] window_cube_q [3];
    logic               next_word;
    word_info_t         next_info;
    logic               compute_valid;
    logic               compute_last;
    word_info_t         compute_info;

    always_ff @(posedge clk) begin
        if (advance && product_event) begin
            window_i[0] <= product_i;
            window_q[0] <= product_q;
            window_cube_i[0] <= cube_i;
            window_cube_q[0] <= cube_q;
            for (int k = 1; k < 3; k++) begin
                window_i[k] <= product_first ? '0 : window_i[k-1];
                window_q[k] <= product_first ? '0 : window_q[k-1];
                window_cube_i[k] <= product_first ? '0 : window_cube_i[k-1];
                window_cube_q[k] <= product_first ? '0 : window_cube_q[k-1];
            end
            next_info <= product_info;
            compute_info <= next_info;
        end
    end

    // the multipliers take the window as radix-4 digits {negative, two, one},
    // encoded on the way in to keep the encoder out of the first multiplier
    // stage
    logic [17:0] sample_digits_i [3];
    logic [17:0] sample_digits_q [3];
    logic [20:0] cube_digits_i [2];
    logic [20:0] cube_digits_q [2];
    logic [17:0] entering_digits_i;
    logic [17:0] entering_digits_q;
    logic [20:0] shifting_digits_i;
    logic [20:0] shifting_digits_q;

    booth_encoder #(
        .BITS (12)
    ) u_entering_i (
        .value    (product_i),
        .one      (entering_digits_i[5:0]),
        .two      (entering_digits_i[11:6]),
        .negative (entering_digits_i[17:12])
    );

    booth_encoder #(
        .BITS (12)
    ) u_entering_q (
        .value    (product_q),
        .one      (entering_digits_q[5:0]),
        .two      (entering_digits_q[11:6]),
        .negative (entering_digits_q[17:12])
    );

    booth_encoder #(
        .BITS (14)
    ) u_shifting_i (
        .value    (window_cube_i[0]),
        .one      (shifting_digits_i[6:0]),
        .two      (shifting_digits_i[13:7]),
        .negative (shifting_digits_i[20:14])
    );

    booth_encoder #(
        .BITS (14)
    ) u_shifting_q (
        .value    (window_cube_q[0]),
        .one      (shifting_digits_q[6:0]),
        .two      (shifting_digits_q[13:7]),
        .negative (shifting_digits_q[20:14])
    );

    always_ff @(posedge clk) begin
        if (advance && product_event) begin
            sample_digits_i[0] <= entering_digits_i;
            sample_digits_q[0] <= entering_digits_q;
            for (int k = 1; k < 3; k++) begin
                sample_digits_i[k] <= product_first ? '0 : sample_digits_i[k-1];
                sample_digits_q[k] <= product_first ? '0 : sample_digits_q[k-1];
            end
            cube_digits_i[0] <= product_first ? '0 : shifting_digits_i;
            cube_digits_q[0] <= product_first ? '0 : shifting_digits_q;
            cube_digits_i[1] <= product_first ? '0 : cube_digits_i[0];
            cube_digits_q[1] <= product_first ? '0 : cube_digits_q[0];
        end
    end

    // a word is equalized when the next word or the flush enters
    always_ff @(posedge clk) begin
        if (rst) begin
            next_word <= 1'b0;
            compute_valid <= 1'b0;
            compute_last <= 1'b0;
        end else if (advance) begin
            if (product_event) begin
                next_word <= product_word;
            end
            compute_valid <= product_event && !product_first && next_word;
            compute_last <= product_event && !product_word;
        end
    end

    regressor_t regressor;

    always_comb begin
        regressor.next_i = window_i[0];
        regressor.next_q = window_q[0];
        regressor.current_i = window_i[1];
        regressor.current_q = window_q[1];
        regressor.previous_i = window_i[2];
        regressor.previous_q = window_q[2];
        regressor.cube_i = window_cube_i[1];
        regressor.cube_q = window_cube_q[1];
        regressor.previous_cube_i = window_cube_i[2];
        regressor.previous_cube_q = window_cube_q[2];
    end

    // coefficients
    logic [4:0][17:0]   weight_i;
    logic [4:0][17:0]   weight_q;
    logic signed [17:0] sum_i;
    logic signed [17:0] sum_q;

    tap_sum u_tap_sum (
        .clk      (clk),
        .enable   (advance),
        .weight_i (weight_i),
        .weight_q (weight_q),
        .sample_i ({sample_digits_i[2], sample_digits_i[1], sample_digits_i[0]}),
        .sample_q ({sample_digits_q[2], sample_digits_q[1], sample_digits_q[0]}),
        .cube_i   ({cube_digits_i[1], cube_digits_i[0]}),
        .cube_q   ({cube_digits_q[1], cube_digits_q[0]}),
        .sum_i    (sum_i),
        .sum_q    (sum_q)
    );

    // word state along the sum pipeline
    logic       sum_valid;
    logic       sum_last;
    word_info_t sum_info;
    logic       output_valid;
    logic       output_last;
    logic       output_adapt;
    word_info_t output_info;

    always_ff @(posedge clk) begin
        if (rst) begin
            sum_valid <= 1'b0;
            output_valid <= 1'b0;
        end else if (advance) begin
            sum_valid <= compute_valid;
            output_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            sum_last <= compute_last;
            sum_info <= compute_info;
            output_last <= sum_last;
            output_info <= sum_info;
            output_adapt <= sum_info.pilot || sum_info.pass != 2'd1;
        end
    end

    // reference, pilot point or the centroid of the prior label
    logic [4:0]         label;
    logic signed [11:0] point_i;
    logic signed [11:0] point_q;
    logic signed [11:0] reference_i;
    logic signed [11:0] reference_q;

    logic [4:0] prior_sign;

    for (genvar l = 0; l < 5; l++) begin : signs
        assign prior_sign[l] = sum_info.llr[6*l+5];
    end

    always_comb begin
        case (modulation)
            2'd0: label = {2'b00, prior_sign[0], prior_sign[1], prior_sign[2]};
            2'd1: label = {1'b0, prior_sign[0], prior_sign[1], prior_sign[2], prior_sign[3]};
            default: label = {prior_sign[0], prior_sign[1], prior_sign[2], prior_sign[3], prior_sign[4]};
        endcase
    end

    always_comb begin
        if (sum_info.pilot) begin
            point_i = 12'(PILOT_LEVEL);
            point_q = 12'(PILOT_LEVEL);
        end else begin
            point_i = table_i[12*label +: 12];
            point_q = table_q[12*label +: 12];
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            case (sum_info.code)
                2'd0: begin
                    reference_i <= point_i;
                    reference_q <= point_q;
                end
                2'd1: begin
                    reference_i <= -point_q;
                    reference_q <= point_i;
                end
                2'd2: begin
                    reference_i <= -point_i;
                    reference_q <= -point_q;
                end
                default: begin
                    reference_i <= point_q;
                    reference_q <= -point_i;
                end
            endcase
        end
    end

    // output, error signs and descrambling
    function automatic logic signed [11:0] limit_output(input logic signed [17:0] rounded);
        if (rounded > 18'(SAMPLE_LIMIT)) begin
            return 12'(SAMPLE_LIMIT);
        end else if (rounded < -18'(SAMPLE_LIMIT)) begin
            return -12'(SAMPLE_LIMIT);
        end
        return rounded[11:0];
    endfunction

    logic signed [11:0] equalized_i;
    logic signed [11:0] equalized_q;
    logic signed [11:0] descrambled_i;
    logic signed [11:0] descrambled_q;

    assign equalized_i = limit_output(sum_i);
    assign equalized_q = limit_output(sum_q);

    always_comb begin
        case (output_info.code)
            2'd0: begin
                descrambled_i = equalized_i;
                descrambled_q = equalized_q;
            end
            2'd1: begin
                descrambled_i = equalized_q;
                descrambled_q = -equalized_i;
            end
            2'd2: begin
                descrambled_i = -equalized_i;
                descrambled_q = -equalized_q;
            end
            default: begin
                descrambled_i = -equalized_q;
                descrambled_q = equalized_i;
            end
        endcase
    end

    // y_valid is a single pulse and the data hold until the next data symbol
    logic send;

    assign send = advance && output_valid && !output_info.pilot;

    always_ff @(posedge clk) begin
        if (rst) begin
            y_valid <= 1'b0;
        end else begin
            y_valid <= send;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            y_i <= descrambled_i;
            y_q <= descrambled_q;
            y_llr <= output_info.llr;
            y_last <= output_last;
            y_pass <= output_info.pass;
        end
    end

    // update pipeline, whose length sets the adaptation latency of seven
    // active cycles from the coefficient read to the write
    localparam int SIGN_STAGES = 3;
    localparam int REGRESSOR_STAGES = 5;

    regressor_t pipe_regressor [REGRESSOR_STAGES];
    logic       update [SIGN_STAGES];
    logic       sign_i [SIGN_STAGES];
    logic       sign_q [SIGN_STAGES];

    always_ff @(posedge clk) begin
        if (advance) begin
            pipe_regressor[0] <= regressor;
            for (int s = 1; s < REGRESSOR_STAGES; s++) begin
                pipe_regressor[s] <= pipe_regressor[s-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int s = 0; s < SIGN_STAGES; s++) begin
                update[s] <= 1'b0;
            end
        end else if (advance) begin
            update[0] <= output_valid && output_adapt;
            for (int s = 1; s < SIGN_STAGES; s++) begin
                update[s] <= update[s-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            sign_i[0] <= (equalized_i <= reference_i);
            sign_q[0] <= (equalized_q <= reference_q);
            for (int s = 1; s < SIGN_STAGES; s++) begin
                sign_i[s] <= sign_i[s-1];
                sign_q[s] <= sign_q[s-1];
            end
        end
    end

    // coefficient steps csgn(e) conj(u) 2^-mu, taken from a = u_i + u_q and
    // b = u_i - u_q (dw_i is s_i a or s_i b, dw_q is s_q b or s_q a)
    logic signed [14:0] regressor_i [5];
    logic signed [14:0] regressor_q [5];
    logic signed [14:0] step_i [5];
    logic signed [14:0] step_q [5];
    logic               step_valid;
    logic               last_sign_i;
    logic               last_sign_q;
    logic               same_sign;
    logic signed [16:0] half_step;
    logic signed [16:0] low_step;

    regressor_t update_regressor;

    assign update_regressor = pipe_regressor[REGRESSOR_STAGES-1];

    always_comb begin
        regressor_i[0] = 15'($signed(update_regressor.next_i));
        regressor_i[1] = 15'($signed(update_regressor.current_i));
        regressor_i[2] = 15'($signed(update_regressor.previous_i));
        regressor_i[3] = 15'($signed(update_regressor.cube_i));
        regressor_i[4] = 15'($signed(update_regressor.previous_cube_i));
        regressor_q[0] = 15'($signed(update_regressor.next_q));
        regressor_q[1] = 15'($signed(update_regressor.current_q));
        regressor_q[2] = 15'($signed(update_regressor.previous_q));
        regressor_q[3] = 15'($signed(update_regressor.cube_q));
        regressor_q[4] = 15'($signed(update_regressor.previous_cube_q));
    end

    assign last_sign_i = sign_i[SIGN_STAGES-1];
    assign last_sign_q = sign_q[SIGN_STAGES-1];
    assign same_sign = last_sign_i == last_sign_q;
    assign half_step = (mu == 4'd0) ? 17'sd0 : 17'sd1 <<< (mu - 4'd1);
    assign low_step = (mu == 4'd0) ? 17'sd0 : half_step - 17'sd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            step_valid <= 1'b0;
        end else if (advance) begin
            step_valid <= update[SIGN_STAGES-1];
        end
    end

    // The step a = s v is rounded to nearest with ties away from zero,
    // (a + half - [a < 0]) >> mu, and is a itself for mu of 0. With -v taken
    // as ~v + 1, one adder with a carry-in forms both signs:
    //   s = +1: v + (half - 1) + [v >= 0]
    //   s = -1: ~v + half + [v < 0]
    // and for mu of 0 the carry-in is [s = -1] alone.
    function automatic logic step_carry(input logic sign, input logic negative_value, input logic [3:0] shift);
        return (shift == 4'd0) ? !sign : (sign ^ negative_value);
    endfunction

    always_ff @(posedge clk) begin
        if (advance) begin
            for (int k = 0; k < 5; k++) begin
                logic signed [14:0] sum;
                logic signed [14:0] difference;
                logic signed [16:0] value_i;
                logic signed [16:0] value_q;

                sum = regressor_i[k] + regressor_q[k];
                difference = regressor_i[k] - regressor_q[k];
                value_i = 17'(same_sign ? sum : difference);
                value_q = 17'(same_sign ? difference : sum);

                step_i[k] <= 15'(((last_sign_i ? value_i : ~value_i) + (last_sign_i ? low_step : half_step)
                    + $signed({16'd0, step_carry(last_sign_i, value_i[16], mu)})) >>> mu);
                step_q[k] <= 15'(((last_sign_q ? value_q : ~value_q) + (last_sign_q ? low_step : half_step)
                    + $signed({16'd0, step_carry(last_sign_q, value_q[16], mu)})) >>> mu);
            end
        end
    end

    // coefficient bank, a one-cycle loop, so the limits are decoded from the
    // top bits of the sum instead of compared
    function automatic logic signed [17:0] add_step(input logic signed [17:0] weight,
                                                    input logic signed [14:0] step);
        logic signed [18:0] total;
        logic               above;
        logic               below;
        total = 19'(weight) + 19'(step);
        above = !total[18] && total[17];
        below = total[18] && (!total[17] || total[16:0] == '0);
        if (above) begin
            return 18'(COEFFICIENT_LIMIT);
        end else if (below) begin
            return -18'(COEFFICIENT_LIMIT);
        end
        return total[17:0];
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int k = 0; k < 5; k++) begin
                weight_i[k] <= (k == 1) ? 18'(CENTRE_TAP) : '0;
                weight_q[k] <= '0;
            end
        end else if (advance && step_valid) begin
            for (int k = 0; k < 5; k++) begin
                weight_i[k] <= add_step($signed(weight_i[k]), step_i[k]);
                weight_q[k] <= add_step($signed(weight_q[k]), step_q[k]);
            end
        end
    end

    assign busy = input_event || power_event || product_event || compute_valid || sum_valid
        || output_valid || update[0] || update[1] || update[2] || step_valid;

    // one entry per active cycle, word_first only with a word
    assert property (@(posedge clk) disable iff (rst) !(eq_advance && word_valid && word_flush));
    assert property (@(posedge clk) disable iff (rst) !(eq_advance && word_first && !word_valid));

endmodule
