module tap_sum #(
    parameter int SAMPLE_DIGITS = 6,
    parameter int CUBE_DIGITS = 7,
    parameter int COEFFICIENT_BITS = 18,
    parameter int WIDTH = 34,
    parameter int SHIFT = 16,
    parameter int STAGE_ROWS = 8
) (
    input  logic                                clk,
    input  logic                                enable,
    input  logic [4:0][COEFFICIENT_BITS-1:0]    weight_i,
    input  logic [4:0][COEFFICIENT_BITS-1:0]    weight_q,
    input  logic [2:0][3*SAMPLE_DIGITS-1:0]     sample_i,
    input  logic [2:0][3*SAMPLE_DIGITS-1:0]     sample_q,
    input  logic [1:0][3*CUBE_DIGITS-1:0]       cube_i,
    input  logic [1:0][3*CUBE_DIGITS-1:0]       cube_q,
    output logic signed [WIDTH-SHIFT-1:0]       sum_i,
    output logic signed [WIDTH-SHIFT-1:0]       sum_q
);

    localparam int SAMPLE_ROWS = SAMPLE_DIGITS + 1;
    localparam int CUBE_ROWS = CUBE_DIGITS + 1;
    localparam int ROWS = 6 * SAMPLE_ROWS + 4 * CUBE_ROWS + 1;

    // bias of the inverted sign bits over all ten products, and the rounding
    // half of the output shift
    function automatic logic [WIDTH-1:0] bias(input int digits);
        logic [WIDTH-1:0] total;
        total = '0;
        for (int j = 0; j < digits; j++) begin
            total = total + (WIDTH'(1) << (COEFFICIENT_BITS + 2 * j));
        end
        return total;
    endfunction

    localparam logic [WIDTH-1:0] CORRECTION = (WIDTH'(1) << (SHIFT - 1))
        - (WIDTH'(6) * bias(SAMPLE_DIGITS) + WIDTH'(4) * bias(CUBE_DIGITS));

    // partial products: part 0 sums w_i u_i - w_q u_q, part 1 w_i u_q + w_q u_i
    logic [1:0][5:0][SAMPLE_ROWS-1:0][WIDTH-1:0] sample_rows;
    logic [1:0][3:0][CUBE_ROWS-1:0][WIDTH-1:0]   cube_rows;

    // samples and cubes arrive as radix-4 digits {negative, two, one}
    for (genvar k = 0; k < 3; k++) begin : sample_taps
        localparam int D = SAMPLE_DIGITS;

        booth_rows #(COEFFICIENT_BITS, D, WIDTH, 1'b0) u_ii (
            .multiplicand (weight_i[k]),
            .one          (sample_i[k][D-1:0]),
            .two          (sample_i[k][2*D-1:D]),
            .negative     (sample_i[k][3*D-1:2*D]),
            .rows         (sample_rows[0][2*k])
        );
        booth_rows #(COEFFICIENT_BITS, D, WIDTH, 1'b1) u_qq (
            .multiplicand (weight_q[k]),
            .one          (sample_q[k][D-1:0]),
            .two          (sample_q[k][2*D-1:D]),
            .negative     (sample_q[k][3*D-1:2*D]),
            .rows         (sample_rows[0][2*k+1])
        );
        booth_rows #(COEFFICIENT_BITS, D, WIDTH, 1'b0) u_iq (
            .multiplicand (weight_i[k]),
            .one          (sample_q[k][D-1:0]),
            .two          (sample_q[k][2*D-1:D]),
            .negative     (sample_q[k][3*D-1:2*D]),
            .rows         (sample_rows[1][2*k])
        );
        booth_rows #(COEFFICIENT_BITS, D, WIDTH, 1'b0) u_qi (
            .multiplicand (weight_q[k]),
            .one          (sample_i[k][D-1:0]),
            .two          (sample_i[k][2*D-1:D]),
            .negative     (sample_i[k][3*D-1:2*D]),
            .rows         (sample_rows[1][2*k+1])
        );
    end

    for (genvar k = 0; k < 2; k++) begin : cube_taps
        localparam int D = CUBE_DIGITS;

        booth_rows #(COEFFICIENT_BITS, D, WIDTH, 1'b0) u_ii (
            .multiplicand (weight_i[3+k]),
            .one          (cube_i[k][D-1:0]),
            .two          (cube_i[k][2*D-1:D]),
            .negative     (cube_i[k][3*D-1:2*D]),
            .rows         (cube_rows[0][2*k])
        );
        booth_rows #(COEFFICIENT_BITS, D, WIDTH, 1'b1) u_qq (
            .multiplicand (weight_q[3+k]),
            .one          (cube_q[k][D-1:0]),
            .two          (cube_q[k][2*D-1:D]),
            .negative     (cube_q[k][3*D-1:2*D]),
            .rows         (cube_rows[0][2*k+1])
        );
        booth_rows #(COEFFICIENT_BITS, D, WIDTH, 1'b0) u_iq (
            .multiplicand (weight_i[3+k]),
            .one          (cube_q[k][D-1:0]),
            .two          (cube_q[k][2*D-1:D]),
            .negative     (cube_q[k][3*D-1:2*D]),
            .rows         (cube_rows[1][2*k])
        );
        booth_rows #(COEFFICIENT_BITS, D, WIDTH, 1'b0) u_qi (
            .multiplicand (weight_q[3+k]),
            .one          (cube_i[k][D-1:0]),
            .two          (cube_i[k][2*D-1:D]),
            .negative     (cube_i[k][3*D-1:2*D]),
            .rows         (cube_rows[1][2*k+1])
        );
    end

    logic [1:0][WIDTH-SHIFT-1:0] rounded;
    logic [1:0]                  tie;

    for (genvar part = 0; part < 2; part++) begin : parts
        logic [ROWS-1:0][WIDTH-1:0]       rows;
        logic [STAGE_ROWS-1:0][WIDTH-1:0] staged;
        logic [STAGE_ROWS-1:0][WIDTH-1:0] staged_q;
        logic [1:0][WIDTH-1:0]            pair;

        // rows of equal offset side by side and the sparse last rows at the
        // end, an order that assumes cubes two bits wider than samples
        for (genvar j = 0; j < SAMPLE_ROWS - 1; j++) begin : dense
            for (genvar p = 0; p < 6; p++) begin : sample_products
                assign rows[10*j+p] = sample_rows[part][p][j];
            end
            for (genvar p = 0; p < 4; p++) begin : cube_products
                assign rows[10*j+6+p] = cube_rows[part][p][j];
            end
        end

        for (genvar p = 0; p < 4; p++) begin : cube_top
            assign rows[10*(SAMPLE_ROWS-1)+p] = cube_rows[part][p][CUBE_ROWS-2];
            assign rows[10*(SAMPLE_ROWS-1)+10+p] = cube_rows[part][p][CUBE_ROWS-1];
        end

        for (genvar p = 0; p < 6; p++) begin : sample_top
            assign rows[10*(SAMPLE_ROWS-1)+4+p] = sample_rows[part][p][SAMPLE_ROWS-1];
        end

        assign rows[ROWS-1] = CORRECTION;

        carry_save_tree #(WIDTH, ROWS, STAGE_ROWS) u_first (
            .rows (rows),
            .sums (staged)
        );

        always_ff @(posedge clk) begin
            if (enable) begin
                staged_q <= staged;
            end
        end

        carry_save_tree #(WIDTH, STAGE_ROWS, 2) u_second (
            .rows (staged_q),
            .sums (pair)
        );

        assign rounded[part] = (WIDTH-SHIFT)'((pair[0] + pair[1]) >> SHIFT);

        // the low SHIFT bits of pair[0] + pair[1] are all zero, so the sum
        // before the rounding half was a tie; a + b is 0 modulo 2^n exactly
        // when a ^ b equals (a | b) << 1 modulo 2^n, which needs no carry
        assign tie[part] = ((pair[0][SHIFT-1:0] ^ pair[1][SHIFT-1:0])
            ^ SHIFT'({pair[0][SHIFT-2:0] | pair[1][SHIFT-2:0], 1'b0})) == '0;
    end

    // Rounding is to nearest with ties away from zero. The rounded value is
    // one too high only for a negative tie, which is a tie with a rounded
    // value of zero or less; it is taken one lower after the register.
    logic signed [WIDTH-SHIFT-1:0] rounded_i;
    logic signed [WIDTH-SHIFT-1:0] rounded_q;
    logic                          tie_i;
    logic                          tie_q;

    always_ff @(posedge clk) begin
        if (enable) begin
            rounded_i <= rounded[0];
            rounded_q <= rounded[1];
            tie_i     <= tie[0];
            tie_q     <= tie[1];
        end
    end

    assign sum_i = rounded_i - (WIDTH-SHIFT)'(tie_i && rounded_i <= 0);
    assign sum_q = rounded_q - (WIDTH-SHIFT)'(tie_q && rounded_q <= 0);

endmodule
